import importlib.util
import os

import pytest

from rttmodel.sim import run_file
from rttmodel.stats import histogram_bin, short_float
from rttmodel.stim import StimulusError

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")

spec = importlib.util.spec_from_file_location("gen_cases", os.path.join(ROOT, "tb", "gen_cases.py"))
gen_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gen_cases)

# Cases of the engine model's counterexamples, the management port and the
# time base restart, written by the generator of the testbench's own cases
CHECKED = ["forward_n2_recreate", "back_to_back_create", "probe_end_next_frame", "same_fp_retry",
           "same_fp_status_leak", "same_fp_export", "export_waiting_packet", "export_recreate", "export_pending",
           "mdio_access", "register_commands", "time_base_restart", "snapshot_under_traffic",
           "overload_account", "same_fp_marks_full", "forced_export_during_sweep", "scan_lag",
           "counts_across_flush", "reset_eng", "trace_take_meets_store",
           "port_force_frame_end", "port_force_flush_records", "eng_reset_flush_records",
           "sys_reset_command_response", "engine_registers_power_on"]


def read(path):
    with open(path) as handle:
        return handle.read()


@pytest.mark.parametrize("name", CHECKED)
def test_case_is_current(name, tmp_path):
    assert gen_cases.main([str(tmp_path), name, "--expect"]) == 0
    for suffix in (".stim", ".expect"):
        assert read(os.path.join(CASES, name + suffix)) == read(os.path.join(tmp_path, name + suffix))


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_samples_clear_of_code_boundaries(name, tmp_path):
    assert gen_cases.main([str(tmp_path), name]) == 0
    simulation = run_file(os.path.join(tmp_path, name + ".stim"), results=True)
    for line in simulation.results:
        kind, value = line.split()[4:6]
        value = int(value)
        if kind == "4":
            assert (value - 2) // 256 == (value + 2) // 256, value
        if kind != "0":
            continue
        nearby = [max(value + step, 0) for step in range(-2, 3)]
        if "inexact record rtt_min" not in simulation.stimulus.directives:
            assert len({short_float(item) for item in nearby}) == 1, value
        assert len({histogram_bin(item) for item in nearby}) == 1, value


def operations(name):
    simulation = run_file(os.path.join(CASES, name + ".stim"), log=True)
    frame = float(simulation.config.frame_ns)
    found = []
    for line in simulation.log:
        words = line.split()
        fields = dict(word.split("=", 1) for word in words if "=" in word)
        found.append((round(float(words[0]) / frame), fields["op"], fields["slot"], words[2]))
    return found


def test_second_operation_two_frames_behind_creation():
    found = operations("forward_n2_recreate")
    created = {(frame, slot) for frame, kind, slot, _ in found if kind == "create"}
    assert any(kind == "data" and (frame - 2, slot) in created for frame, kind, slot, _ in found)


def test_creations_in_consecutive_frames():
    frames = sorted(frame for frame, kind, _, _ in operations("back_to_back_create") if kind == "create")
    run = longest = 1
    for before, after in zip(frames, frames[1:]):
        run = run + 1 if after == before + 1 else 1
        longest = max(longest, run)
    assert longest >= 16


@pytest.mark.parametrize("name", ["probe_end_next_frame"])
def test_probe_ends_in_the_next_frame(name):
    found = operations(name)
    starts = {(frame, slot) for frame, kind, slot, _ in found if kind == "data"}
    ends = [(frame, slot) for frame, kind, slot, _ in found if kind in ("ack", "first") and (frame - 1, slot) in starts]
    assert len(ends) >= 2


@pytest.mark.parametrize("name", ["same_fp_retry", "same_fp_status_leak"])
def test_same_hash_flows_are_distinct(name):
    text = read(os.path.join(CASES, name + ".expect"))
    records = [line for line in text.splitlines() if line.startswith("record ")]
    assert len(records) >= 2
    assert not any(line.split()[1] == "retrans" for line in text.splitlines() if line.startswith("counter"))


def test_export_race_recreates_the_flow():
    from rttmodel.export import unpack_record
    text = read(os.path.join(CASES, "export_recreate.expect"))
    records = [unpack_record(bytes.fromhex(line.split()[1])) for line in text.splitlines()
               if line.startswith("record ")]
    keys = [(record["ip_lo"], record["port_lo"]) for record in records if record["ip_hi"] == 0xAC104C01]
    assert len(keys) == 3 and len(set(keys)) == 2


def test_pending_events_reach_the_records():
    from rttmodel.export import unpack_record
    text = read(os.path.join(CASES, "export_pending.expect"))
    counts = sorted((record["a"]["retrans"], record["a"]["spurious"], record["a"]["reorder"])
                    for record in (unpack_record(bytes.fromhex(line.split()[1]))
                                   for line in text.splitlines() if line.startswith("record ")))
    assert counts == [(0, 0, 1), (0, 1, 0), (1, 0, 0)]


# A FIFO whose head is in flight sits out the choices until the frame after
# its pop, and an acknowledgment on another port 128 ticks or more younger
# than that head waits too, so the second of two back-to-back segments goes first and is
# not taken for a spurious retransmission
def test_ack_waits_behind_head_in_flight(tmp_path):
    from rttmodel.frames import ACK, PSH
    from rttmodel.gen import MIN_FRAME_NS, US, CaseWriter, Connection, client_address
    case = CaseWriter("in_flight", 5)
    gen_cases.shortened_aging(case)
    gen_cases.backlog(case, 0)
    server = ("172.16.72.2", 80)
    connection = Connection(case, client_address(case, 0, server), server, tap=1)
    connection.acked = [connection.next_seq[1], connection.next_seq[0]]
    late = gen_cases.BACKLOG_END + 2500
    connection.send(late, 0, payload=6, flags=ACK | PSH, exact=True)
    connection.send(late + MIN_FRAME_NS, 0, payload=6, flags=ACK | PSH, exact=True)
    connection.acked[1] = connection.next_seq[0]
    connection.send(late + 3000, 1, payload=6, flags=ACK | PSH, exact=True)
    path = tmp_path / "in_flight.stim"
    path.write_text(case.text(late + 200 * US))
    simulation = run_file(str(path), log=True)
    mine = [line for line in simulation.log if " p2 " in line or " p3 " in line][-3:]
    assert [" op=create " in mine[0], " p2 " in mine[1], "results=2:6" in mine[1],
            " p3 " in mine[2]] == [True, True, False, True]


# The model keeps every change of the snapshot window with its time and
# source, each port's and engine's changes numbered in order, and the state
# at the command plus all changes equals its state at the window's end
def test_snapshot_changes_in_order(tmp_path):
    assert gen_cases.main([str(tmp_path), "snapshot_under_traffic"]) == 0
    simulation = run_file(os.path.join(tmp_path, "snapshot_under_traffic.stim"))
    snapshot = simulation.snapshots[0]
    sources = {}
    for line in snapshot.changes:
        words = line.split()
        sources.setdefault((words[3], words[4]), []).append((float(words[2]), int(words[5])))
    assert {kind for kind, _ in sources} == {"port", "engine"}
    assert len([source for source in sources if source[0] == "port"]) == 8
    for changes in sources.values():
        assert changes == sorted(changes)
        numbers = sorted({number for _, number in changes})
        assert numbers == list(range(len(numbers)))
    assert all(snapshot.start * 8 <= ticks * 8 <= snapshot.end * 8 + 8 for changes in sources.values()
               for ticks, _ in changes)

# The model keeps no clear of the statistics among its changes, so an engine
# reset inside the snapshot window is refused
def test_snapshot_window_engine_reset_refused(tmp_path):
    assert gen_cases.main([str(tmp_path), "snapshot_under_traffic"]) == 0
    path = os.path.join(tmp_path, "snapshot_under_traffic.stim")
    lines = read(path).splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("snapshot "))
    taken = int(lines[index].split()[1])
    lines.insert(index + 1, f"reset eng {taken + 1000} 1000")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with pytest.raises(StimulusError, match="engine reset clears"):
        run_file(path)
