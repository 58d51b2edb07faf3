from rttmodel import stim
from rttmodel.frames import ACK, PSH, SYN, build_tcp_frame
from rttmodel.sim import MASK36, Config, Simulation, age_key, checkpoint_operations
from rttmodel.slot import Status
from rttmodel.descriptor import Descriptor
from rttmodel.gen import CaseWriter, find_key

START = 50000


def simulation(lines, end, **params):
    text = "\n".join([f"param {name} {value}" for name, value in params.items()]
                     + lines + [f"end {end}"])
    return Simulation(stim.parse(text)).run()


def frame_line(port, time, client, seq, ack, flags=ACK, payload=0, window=1000,
               reverse=False):
    source, destination = ("10.9.0.1", client), ("10.9.0.2", 80)
    if reverse:
        source, destination = destination, source
    data = build_tcp_frame(source[0], destination[0], source[1], destination[1],
                           seq, ack, flags, window, payload=bytes(payload))
    return f"frame {port} {time} {data.hex()}"


def counters(run):
    values = {}
    for line in run.expect_lines():
        words = line.split()
        if words[0] == "counter":
            values[(words[1], words[2])] = int(words[3])
    return values


def test_ports_start_after_rejoin_time():
    lines = [frame_line(0, 1000, 5000, 1, 0, SYN), frame_line(0, 40000, 5001, 1, 0, SYN)]
    values = counters(simulation(lines, 60000, REJOIN_SHIFT=12))
    assert values[("frames", "0")] == 1
    assert values[("new_flow", "0")] == 1


def test_oldest_head_first_and_port_ties():
    current = (0, 1000)
    early = Descriptor(time=10)
    late = Descriptor(time=20)
    ordered = sorted([(late, 0), (early, 7), (Descriptor(time=10), 2)],
                     key=lambda pair: age_key(pair[0], pair[1], current))
    assert [pair[1] for pair in ordered] == [2, 7, 0]
    old_epoch = Descriptor(time=900, epoch=3)
    assert age_key(old_epoch, 5, (0, 1000)) < age_key(early, 0, (0, 1000))


def test_single_engine_overload_drops():
    lines = []
    time = START
    case = CaseWriter("overload")
    clients = [find_key(case, engine=0, server_ip="10.9.0.2")[0] for _ in range(8)]
    for index in range(600):
        for port, client in enumerate(clients):
            data = build_tcp_frame(client[0], "10.9.0.2", client[1], 80, 1, 1, ACK, 10)
            lines.append(f"frame {port} {time + port * 20} {data.hex()}")
        time += 672
    run = simulation(lines, time + 100000, REJOIN_SHIFT=12)
    values = counters(run)
    dropped = sum(values.get(("drop", str(port)), 0) for port in range(8))
    assert dropped > 0
    assert values[("new_flow", "0")] == 1
    assert sum(values[("frames", str(port))] for port in range(8)) == 4800
    assert all(state.loss[0] is not None and state.loss[1] is None for state in run.ports)


def test_link_loss_flushes_and_sets_loss_time():
    lines = [frame_line(2, START, 7000, 1, 0, SYN), "link 2 60000 down", "link 2 70000 up",
             frame_line(2, 80000, 7000, 2, 0, ACK), frame_line(2, 120000, 7000, 2, 0, ACK)]
    run = simulation(lines, 130000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("frames", "2")] == 2
    assert None not in run.ports[2].loss
    assert run.ports[2].notes["ignored_while_down"] == 1


def test_engine_reset_forgets_flows():
    lines = [frame_line(0, START, 7100, 1, 0, SYN), "reset eng 60000 1000",
             frame_line(0, 70000, 7100, 2, 0, ACK)]
    run = simulation(lines, 110000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("new_flow", "0")] == 1
    assert sum(len(engine.model.status) for engine in run.engines) == 1


# The engines serve again only once their index is clear, 2,304 cycles
def test_engine_waits_for_its_index_after_reset():
    lines = ["reset eng 60000 1000", frame_line(0, 62000, 7100, 1, 0, SYN)]
    early = simulation(lines, 85000, REJOIN_SHIFT=12)
    assert ("new_flow", "0") not in counters(early)
    late = simulation(lines, 87000, REJOIN_SHIFT=12)
    assert counters(late)[("new_flow", "0")] == 1


def test_checkpoint_packing():
    assert checkpoint_operations(Status(probe=3)) == 1
    assert checkpoint_operations(Status(probe=3, stall_a=1, cnt_a=1)) == 1
    assert checkpoint_operations(Status(probe=3, stall_a=1, stall_b=1, cnt_a=1, cnt_b=1)) == 2
    assert checkpoint_operations(Status(stall_a=1, stall_b=1, cnt_a=1, cnt_b=1)) == 1
    assert checkpoint_operations(Status(stall_a=1, stall_b=1)) == 2


def test_idle_flow_exported_between_one_and_two_periods():
    lines = [frame_line(0, START, 7200, 1, 0, SYN)]
    period = 8 * (1 << 16)
    run = simulation(lines, START + 3 * period, REJOIN_SHIFT=12, AGING_SHIFT=16,
                     LINGER_SHIFT=15, EXPORT_SHIFT=10)
    frames = run.exporter.frames
    assert len(frames) == 1
    sent = frames[0][0]
    assert START + period <= sent <= START + 2 * period + 8 * 1024 + 2000


def test_pll_lock_loss_restarts_time_with_next_epoch():
    lines = ["pll_unlock 60000 3000",
             frame_line(0, START, 7300, 1, 0, SYN),
             frame_line(0, 61000, 7300, 2, 0, ACK),
             frame_line(1, 63010, 7301, 2, 0, ACK),
             frame_line(0, 70000, 7300, 2, 0, ACK, payload=10)]
    run = simulation(lines, 110000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("drop", "0")] == 1 and values[("drop", "1")] == 1
    # Flow 7300 is in engine 0 and flow 7301 in engine 1
    assert run.ports[1].loss[0] is None and run.ports[1].loss[1][0] == 1
    assert run.ports[0].loss[0][0] == 0 and run.ports[0].loss[1] is None
    assert values[("new_flow", "0")] == 1
    engine = next(engine.model for engine in run.engines if engine.model.status)
    (slot,) = engine.status
    words = engine.slots[slot]
    assert words.read("OPT", 0)["epoch"] == 1
    assert words.read("FIRST")["time"] == (70000 + 56 - 63000) // 8
    assert any(line.startswith("trace c") for line in run.expect_lines())
    assert any(line.startswith("trace 4") and int(line.split()[1], 16) & (1 << 17)
               for line in run.expect_lines())
    assert "# epoch 1 origin 63000" in run.expect_lines()


def test_stimulus_items_checked():
    for bad in ("pll_unlock 1000 0", "mdio 1000 write 1 4", "mdio 1000 read 32 1",
                "mdio 1000 write 1 4 0x10000", "mdio 1000 erase 1 4"):
        try:
            stim.parse(bad + "\nend 2000")
        except stim.StimulusError:
            continue
        raise AssertionError(bad)
    parsed = stim.parse("mdio 1000 write 1 4 0x01e1\nmdio 2000 read 1 4\npll_unlock 3000 2000\nend 9000")
    assert [item.kind for item in parsed.items] == ["mdio", "mdio", "pll_unlock"]
    assert parsed.items[0].seed == 0x01E1 and parsed.items[2].duration == 2000


def test_register_writes_the_model_cannot_follow_are_refused():
    for bad in ("register 60000 write 0x0002 0x80", "request 60000 write 0x0002 0x100",
                "register 60000 write 0x0012 0xC000020B", "register 60000 write 0x0018 0x0C0F10"):
        try:
            simulation([bad], 80000, REJOIN_SHIFT=12)
        except stim.StimulusError:
            continue
        raise AssertionError(bad)
    simulation(["register 60000 write 0x0018 0x0C0F10", "register 61000 read 0x0008 status=1",
                "register 62000 write 0x0000 0x1 status=2"], 80000,
               REJOIN_SHIFT=12, AGING_SHIFT=16, LINGER_SHIFT=15, EXPORT_SHIFT=12)


def test_register_status_codes_end_at_four():
    parsed = stim.parse("register 60000 write 0x0004 0x0 status=4\nend 80000")
    assert parsed.items[0].port == 4
    try:
        stim.parse("register 60000 write 0x0004 0x0 status=5\nend 80000")
    except stim.StimulusError:
        return
    raise AssertionError("status 5 accepted")


def test_forced_export_takes_every_flow():
    lines = [frame_line(0, START, 7400, 1, 0, SYN), frame_line(0, START + 2000, 7401, 1, 0, SYN),
             "register 70000 write 0x0002 0x2"]
    run = simulation(lines, 90000, REJOIN_SHIFT=12, EXPORT_SHIFT=10)
    records = [line.split()[1] for line in run.expect_lines() if line.startswith("record ")]
    assert len(records) == 2
    assert all(int(record[24:26], 16) >> 6 == 2 for record in records)


def exported_ports(run):
    ports = []
    for _, _, chunk, _ in run.exporter.frames:
        for data in chunk:
            ports.append(int.from_bytes(data[8:10], "big"))
    return ports


def forced_run(lines, end=170000):
    return simulation([frame_line(0, START, 7410, 1, 0, SYN)] + lines, end,
                      REJOIN_SHIFT=12, EXPORT_SHIFT=10)


# A sweep covers the flows in use at its start. A command taken while it
# runs starts one more sweep when it ends, and further commands merge into
# that one, so a flow created after the second sweep began stays.
def test_forced_export_during_a_sweep_sweeps_again():
    from rttmodel.sim import SWEEP_NS
    sweep_end = 70000 + float(SWEEP_NS)
    later = [frame_line(0, 75000, 7411, 1, 0, SYN)]
    once = forced_run(["register 70000 write 0x0002 0x2"] + later)
    assert sorted(exported_ports(once)) == [7410]
    twice = forced_run(["register 70000 write 0x0002 0x2", "register 78800 write 0x0002 0x2",
                        "register 85000 write 0x0002 0x2", frame_line(0, sweep_end + 5000, 7412, 1, 0, SYN)]
                       + later)
    assert sorted(exported_ports(twice)) == [7410, 7411]
    times = {int.from_bytes(data[8:10], "big"): int.from_bytes(data[24:28], "big")
             for _, _, chunk, _ in twice.exporter.frames for data in chunk}
    assert times[7411] * 8 >= sweep_end


def test_forced_export_after_a_sweep_starts_at_once():
    from rttmodel.sim import SWEEP_NS
    again = 70000 + float(SWEEP_NS) + 5000
    run = forced_run(["register 70000 write 0x0002 0x2", frame_line(0, 75000, 7411, 1, 0, SYN),
                      f"register {again:.0f} write 0x0002 0x2"])
    times = {int.from_bytes(data[8:10], "big"): int.from_bytes(data[24:28], "big")
             for _, _, chunk, _ in run.exporter.frames for data in chunk}
    assert sorted(times) == [7410, 7411]
    assert again <= times[7411] * 8 <= again + 1000


# A scan more than half a period behind its due slot still visits every
# flow it has passed, in slot order
def test_scan_far_behind_catches_up():
    run = Simulation(stim.parse("param AGING_SHIFT 15\nparam LINGER_SHIFT 14\nend 1"))
    engine = run.engines[0]
    for slot in (0, 3000, 9000, 12000, 15000):
        engine.model.status[slot] = Status(active=1)
    step = run.scan_step("idle")
    run.now = 8 * step * (16384 + 13000)
    engine.scan_position = {"idle": 16384, "linger": run.current_tick()}
    run.collect_visits(0)
    assert list(engine.visits["idle"]) == [3000, 9000, 12000]
    assert not engine.visits["linger"]


def trace_values(run, kind):
    return [int(line.split()[1], 16) for line in run.expect_lines()
            if line.startswith("trace ") and int(line.split()[1], 16) >> 60 == kind]


# A port reset that begins while a frame is on the wire loses that frame
# uncounted, and one that begins after the frame's end does not
def test_frame_on_wire_at_port_reset_is_lost():
    frame = frame_line(0, START, 7500, 1, 0, SYN, payload=200)
    length = len(frame.split()[3]) // 2
    end = START + 8 * (8 + length)
    during = counters(simulation([frame, f"reset rx0 {end - 100} 1000"], 70000, REJOIN_SHIFT=12))
    assert ("frames", "0") not in during and ("new_flow", "0") not in during
    after = counters(simulation([frame, f"reset rx0 {end + 100} 1000"], 70000, REJOIN_SHIFT=12))
    assert after[("frames", "0")] == 1


# The port leaves and rejoins through its reset, so it writes two link
# change records, disabled and then enabled
def test_port_reset_writes_two_link_records():
    run = simulation(["reset rx3 60000 1000"], 70000, REJOIN_SHIFT=12)
    details = [value & 0x3FFFFF for value in trace_values(run, 2) if (value >> 22) & MASK36 >= 60000 // 8]
    assert details == [(3 << 19) | (1 << 18) | (1 << 17), (3 << 19) | (1 << 18) | (1 << 17) | (1 << 16)]


# During the announcement of an engine reset the FIFOs still take
# descriptors, which the release flush discards, and once the reset is
# asserted they refuse them
def test_engine_reset_announced_before_it_is_asserted():
    frame = frame_line(0, START, 7600, 1, 0, SYN)
    offered = START + 8 * (8 + len(frame.split()[3]) // 2) + Config().offer_latency_ns
    early = counters(simulation([frame, f"reset eng {offered - 100} 3000"], 70000, REJOIN_SHIFT=12))
    assert early.get(("drop", "0"), 0) == 0 and early[("flushed", "0")] == 1
    late = counters(simulation([frame, f"reset eng {offered - 500} 3000"], 70000, REJOIN_SHIFT=12))
    assert late[("drop", "0")] == 1 and late[("flushed", "0")] == 0
    issued = counters(simulation([frame, f"reset eng {offered + 5} 3000"], 70000, REJOIN_SHIFT=12))
    assert ("new_flow", "0") not in issued and issued[("flushed", "0")] == 1


# An aligned engine reset waits for the next SRAM write, here the creation
# of a flow whose frame arrives after the stimulus time, and then clears the
# statistics and refuses the next frame
def test_aligned_engine_reset_waits_for_a_write():
    lines = ["reset eng 55000 3000", frame_line(0, 60000, 7700, 1, 0, SYN),
             frame_line(0, 62000, 7701, 1, 0, SYN)]
    plain = counters(simulation(lines, 100000, REJOIN_SHIFT=12))
    assert plain[("new_flow", "0")] == 2
    run = simulation(["# tb align_eng_reset"] + lines, 100000, REJOIN_SHIFT=12)
    values = counters(run)
    assert ("new_flow", "0") not in values and values[("drop", "0")] == 1
    (reset,) = trace_values(run, 14)
    assert (reset >> 22) & MASK36 > 63000 // 8


# An aligned lock loss waits for the next SRAM write, here the creation of a
# flow whose frame arrives after the stimulus time, and the time base
# restarts a lock interval after that write
def test_aligned_pll_unlock_waits_for_a_write():
    lines = ["pll_unlock 55000 3000", frame_line(0, 60000, 7710, 1, 0, SYN),
             frame_line(0, 62000, 7711, 1, 0, SYN)]
    plain = simulation(lines, 100000, REJOIN_SHIFT=12)
    assert "# epoch 1 origin 58000" in plain.expect_lines()
    assert counters(plain)[("new_flow", "0")] == 2
    run = simulation(["# tb align_pll_unlock"] + lines, 100000, REJOIN_SHIFT=12)
    values = counters(run)
    assert ("new_flow", "0") not in values and values[("drop", "0")] == 1
    (origin,) = [float(line.split()[4]) for line in run.expect_lines() if line.startswith("# epoch 1 origin")]
    assert 60000 + 3000 < origin < 62000 + 3000


# A head visible just before a frame is chosen in that frame, fetched in the
# next and issued in the one after
def test_packet_issues_two_frames_after_its_choice():
    frame = frame_line(0, START, 7800, 1, 0, SYN)
    run = Simulation(stim.parse(f"param REJOIN_SHIFT 12\n{frame}\nend 70000"))
    run.log = []
    run.run()
    config = run.config
    frame_end = START + 8 * (8 + len(frame.split()[3]) // 2)
    visible = run.grid(frame_end + config.offer_latency_ns + config.available_latency_ns)
    (line,) = run.log
    assert abs(float(line.split()[0]) - float(visible + 2 * config.frame_ns)) < 1


# With the scans behind and no packet waiting, each export takes seven
# frames: two visits, the dropped visit, three export frames and the frame
# lost to the slot release
def test_export_takes_seven_frames():
    from rttmodel.frames import RST
    from rttmodel.gen import US, Connection, client_address, shortened_aging
    case = CaseWriter("cadence", 3)
    shortened_aging(case)
    for number in range(8):
        server = ("172.16.16.1", 443)
        connection = Connection(case, client_address(case, 0, server), server, tap=number % 4)
        start = 5 * US + number * 1500
        connection.send(start, 0, flags=SYN)
        connection.send(connection.last_end + 3 * US, 1, flags=RST | ACK,
                        ack=connection.next_seq[0] & 0xFFFFFFFF)
    run = Simulation(stim.parse(case.text(700 * US))).run()
    times = sorted(int.from_bytes(data[24:28], "big") for _, _, chunk, _ in run.exporter.frames
                   for data in chunk)
    assert len(times) == 8
    frame_ticks = run.config.frame_ns / 8
    assert all(abs(later - earlier - 7 * frame_ticks) < 1 for earlier, later in zip(times, times[1:]))


# Two flows whose first heads reach one engine on different ports 8 ns apart
# may take their slots in either order, so both records carry the earlier
# export time, while a flow created later keeps its own
def test_flows_created_together_share_the_first_export_time():
    from rttmodel.frames import RST
    from rttmodel.gen import US, Connection, client_address, shortened_aging
    case = CaseWriter("together", 4)
    shortened_aging(case)
    server = ("172.16.17.1", 443)
    connections = [Connection(case, client_address(case, 0, server), server, tap=tap)
                   for tap in (0, 1, 2)]
    for connection, start in zip(connections, (5 * US, 5 * US + 8, 20 * US)):
        connection.send(start, 0, flags=SYN)
        connection.send(start + 5 * US, 1, flags=RST | ACK, ack=connection.next_seq[0] & 0xFFFFFFFF)
    run = Simulation(stim.parse(case.text(700 * US))).run()
    times = [int.from_bytes(data[24:28], "big") for _, _, chunk, _ in run.exporter.frames
             for data in chunk]
    assert len(times) == 3
    assert times[0] == times[1] < times[2]


# FLUSH RECORDS, COMMANDS AND POWER-ON

def flush_records(run):
    records = {}
    for line in run.expect_lines():
        words = line.split()
        if words[0] == "trace" and int(words[1], 16) >> 60 == 3:
            value = int(words[1], 16)
            records.setdefault((value >> 19) & 7, []).append(value & 0x3F)
    return records


def test_engine_reset_writes_a_flush_record_for_every_port():
    lines = [frame_line(2, 40000 + 700 * number, 6000 + number, 1, 0, SYN) for number in range(3)]
    run = simulation(lines + ["reset eng 41000 3000"], 120000, REJOIN_SHIFT=12)
    records = flush_records(run)
    assert sorted(records) == list(range(8))
    values = counters(run)
    for port in range(8):
        assert len(records[port]) == 1
        assert sum(records[port]) == values.get(("flushed", str(port)), 0)
    kinds = [int(line.split()[1], 16) >> 60 for line in run.expect_lines() if line.startswith("trace ")]
    assert kinds.index(14) < min(index for index, kind in enumerate(kinds) if kind == 3)


# COMMAND bit 3 at 60 us asserts the engines' reset at 61,695 ns and
# releases it at 61,793 ns. A link lost at 61,400 ns reaches the trace
# before the assertion and is cleared with the ring. One lost at 61,520 ns
# reaches it during the reset, waits and enters after the release, and the
# release's flush record is the port's only one.
def test_link_record_during_engine_reset_enters_after_release():
    release_tick = 61793 // 8
    for down, kept in ((61400, False), (61520, True)):
        lines = ["request 60000 write 0x0002 0x8", f"link 2 {down} down"]
        run = simulation(lines, 70000, REJOIN_SHIFT=8)
        details = [(value & 0x3FFFFF, (value >> 22) & MASK36) for value in trace_values(run, 2)
                   if (value >> 19) & 7 == 2]
        lost = [tick for detail, tick in details if detail == (2 << 19) | (1 << 17)]
        assert len(lost) == int(kept)
        assert all(tick >= release_tick for tick in lost)
        assert len(flush_records(run)[2]) == 1


# A port lost just after the release may be disabled before the engines
# enable it again, so its own flush record is not certain
def test_port_lost_after_release_has_an_uncertain_flush_record():
    lines = ["request 60000 write 0x0002 0x8", "link 2 61700 down"]
    run = simulation(lines, 70000, REJOIN_SHIFT=8)
    assert len(flush_records(run)[2]) == 2
    assert "# late flush records of port 2 1" in run.expect_lines()


def test_relock_writes_the_flush_records_before_the_epoch_record():
    lines = ["pll_unlock 60000 3000", frame_line(0, START, 7300, 1, 0, SYN)]
    run = simulation(lines, 110000, REJOIN_SHIFT=12)
    kinds = [int(line.split()[1], 16) >> 60 for line in run.expect_lines() if line.startswith("trace ")]
    assert kinds.count(3) == 8
    assert kinds.index(12) > max(index for index, kind in enumerate(kinds) if kind == 3)


def test_command_bit_three_resets_the_engines():
    lines = [frame_line(0, 1000, 5000, 1, 0, SYN), "request 60000 write 0x0002 0x8"]
    run = simulation(lines, 120000, REJOIN_SHIFT=12)
    assert len(flush_records(run)) == 8
    assert "# engine 0 flows 0" in "\n".join(run.expect_lines())
    assert any(line.startswith("trace e") and line.endswith("1") for line in run.expect_lines())


def test_descriptor_after_the_disable_gets_a_record_of_its_own():
    # The SYN ends before the block and is offered after the disable
    lines = ["request 60000 write 0x0003 0x4", frame_line(2, 60000 + 650, 5000, 1, 0, SYN)]
    run = simulation(lines, 70000, REJOIN_SHIFT=12)
    assert flush_records(run)[2] == [0, 1]
    assert counters(run)[("flushed", "2")] == 1
    assert "# late flush records of port 2 1" in run.expect_lines()


def test_port_force_holds_the_port_out_until_the_stable_time():
    lines = ["request 60000 write 0x0003 0x10", frame_line(4, 65000, 5000, 1, 0, SYN),
             "request 70000 write 0x0003 0x0", frame_line(4, 80000, 5001, 1, 0, SYN),
             frame_line(4, 110000, 5002, 1, 0, SYN)]
    values = counters(simulation(lines, 140000, REJOIN_SHIFT=12))
    assert values[("frames", "4")] == 1
    assert values[("new_flow", "4")] == 1


def test_trace_take_reports_the_oldest_record_first():
    lines = ["request 60000 write 0x0002 0x40 read 0x0302 read 0x0303 read 0x0300=0"]
    run = simulation(lines, 70000, REJOIN_SHIFT=12)
    assert len(run.trace.taken) == 1
    traced = [line for line in run.expect_lines() if line.startswith("trace ")]
    assert traced[0] == f"trace {run.trace.taken[0]:016x}" and len(traced) == 8


def test_power_on_clears_counters_flows_and_trace():
    lines = [frame_line(0, 40000, 5000, 1, 0, SYN), frame_line(1, 41000, 5001, 1, 0, SYN), "reset por 50000 1000"]
    run = simulation(lines, 100000, REJOIN_SHIFT=12)
    values = counters(run)
    assert not any(values.values())
    assert "# engine 0 flows 0" in "\n".join(run.expect_lines())
    assert "# epoch 0 origin 51000" in run.expect_lines()
    traced = [int(line.split()[1], 16) for line in run.expect_lines() if line.startswith("trace ")]
    assert len(traced) == 8 and all(value >> 60 == 2 for value in traced)


def test_request_commands_are_parsed():
    parsed = stim.parse("request 100 write 0x0002 0x40 read 0x0302 read 0x0200=4\nend 200")
    assert parsed.items[0].commands == [("write", 2, 0x40), ("read", 0x302, None), ("read", 0x200, 4)]
    writer = stim.Writer()
    writer.request(100, parsed.items[0].commands)
    assert writer.lines[0] == "request 100 write 0x0002 0x40 read 0x0302 read 0x0200=0x4"
    for bad in ("request 100", "request 100 write 0x0002=1 0x1", "request 100 poke 0x0002"):
        try:
            stim.parse(bad + "\nend 200")
        except stim.StimulusError:
            continue
        raise AssertionError(bad)
