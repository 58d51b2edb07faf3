import importlib.util
import os

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

spec = importlib.util.spec_from_file_location("compare", os.path.join(ROOT, "tb", "compare.py"))
compare = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compare)


def flush_record(port, discarded, time=5000):
    return f"trace {(3 << 60) | (time << 22) | (port << 19) | discarded:016x}"


def run(tmp_path, got, expected):
    got_path = tmp_path / "case.out"
    expected_path = tmp_path / "case.expect"
    got_path.write_text("\n".join(got) + "\n")
    expected_path.write_text("\n".join(expected) + "\n")
    return compare.main([str(got_path), str(expected_path)])


# The discard count of a flush record is free exactly where the flushed
# counter is, and the rest of the record is still compared
def test_flush_count_free_where_flushed_counter_inexact(tmp_path):
    inexact = ["# inexact counter flushed", "counter flushed 2 3"]
    assert run(tmp_path, ["counter flushed 2 5", flush_record(2, 5)], inexact + [flush_record(2, 3)]) == 0
    assert run(tmp_path, ["counter flushed 2 5", flush_record(3, 5)], inexact + [flush_record(2, 3)]) == 1
    assert run(tmp_path, ["counter flushed 2 5", flush_record(2, 5, 5100)],
               inexact + [flush_record(2, 3)]) == 1
    exact = ["counter flushed 2 3", flush_record(2, 3)]
    assert run(tmp_path, ["counter flushed 2 3", flush_record(2, 5)], exact) == 1
    assert run(tmp_path, ["counter flushed 2 3", flush_record(2, 3)], exact) == 0


# Free flush records must hold every flushed descriptor of their port, and
# each port needs the model's records less its late ones
def test_free_flush_records_sum_to_the_flushed_counter(tmp_path):
    free = ["# inexact trace flush records", "# inexact counter flushed", "counter flushed 2 1",
            flush_record(2, 0), flush_record(2, 1, 5200), "# late flush records of port 2 1"]
    assert run(tmp_path, ["counter flushed 2 1", flush_record(2, 0), flush_record(2, 1)], free) == 0
    assert run(tmp_path, ["counter flushed 2 1", flush_record(2, 1)], free) == 0
    assert run(tmp_path, ["counter flushed 2 1", flush_record(2, 0)], free) == 1
    assert run(tmp_path, ["counter flushed 2 1"], free) == 1
    assert run(tmp_path, ["counter flushed 2 70", flush_record(2, 63)], free) == 0


def export_stall_record(engine, time=6000):
    return f"trace {(11 << 60) | (time << 22) | (engine << 21):016x}"


# A range on the count of export-stall records of one engine takes those
# records out of the ordered comparison, and a count outside it fails
def test_export_stall_count_range(tmp_path):
    ranged = ["# inexact trace count of type 11 engine 0 from 0 to 2"]
    assert run(tmp_path, [export_stall_record(0)], ranged) == 0
    assert run(tmp_path, [export_stall_record(0)] * 2, ranged + [export_stall_record(0)]) == 0
    assert run(tmp_path, [export_stall_record(0)] * 3, ranged) == 1
    assert run(tmp_path, [export_stall_record(1)], ranged) == 1
    assert run(tmp_path, [export_stall_record(0)], []) == 1
    assert run(tmp_path, [], ["# inexact trace count of type 11 engine 0 from 2 to 1"]) == 2


def record_line(word3):
    words = [0x0A000001, 0x0A000002, (1000 << 16) | 80, word3] + [0] * 12
    return "record " + "".join(f"{word:08x}" for word in words)


# Word 3 bits 3:0 carry sack_sent and the D-SACK flags of A and B, and each
# bit is compared
def test_record_sack_bits_compared(tmp_path):
    frame = "exportframe 0 1"
    for bit in range(4):
        assert run(tmp_path, [record_line(1 << bit), frame], [record_line(1 << bit), frame]) == 0
        assert run(tmp_path, [record_line(0), frame], [record_line(1 << bit), frame]) == 1
    names = [name for name, word, high, low in compare.RECORD_FIELDS if word == 3 and high <= 3]
    assert names == ["a.sack_sent", "b.sack_sent", "a.dsack", "b.dsack"]


def dsack_record(engine, code, time=7000):
    return f"trace {(15 << 60) | (time << 22) | (engine << 21) | (3 << 18) | (9 << 4) | code:016x}"


# A D-SACK trace record belongs to its engine's stream, in order with the
# engine's other records, and its code (the sender's dir) is compared
def test_dsack_trace_in_engine_stream(tmp_path):
    spurious = f"trace {(7 << 60) | (6900 << 22) | (1 << 21) | (3 << 18) | (9 << 4):016x}"
    assert compare.trace_source(int(dsack_record(1, 1).split()[1], 16)) == "engine 1"
    expected = [spurious, dsack_record(1, 1)]
    assert run(tmp_path, expected, expected) == 0
    assert run(tmp_path, [spurious, dsack_record(1, 0)], expected) == 1
    assert run(tmp_path, [dsack_record(1, 1), spurious], expected) == 1


def test_dsack_counter_compared(tmp_path):
    assert run(tmp_path, ["counter dsack 3 2"], ["counter dsack 3 2"]) == 0
    assert run(tmp_path, ["counter dsack 3 1"], ["counter dsack 3 2"]) == 1
    assert run(tmp_path, ["counter dsack 3 1"], []) == 1
    assert run(tmp_path, [], ["counter dsack 3 2"]) == 1


def snapshot_expect(changes):
    return ["# snapshot window 1000 1750", "counter rtt_count all 9", "snap counter frames 2 10",
            "snap counter rtt 1 4", "snap rtt_hist 31 4", "snap counter rtt_count all 4",
            "snap counter rtt_sum all 1800", "snap counter rtt_squares all 810000"] + changes


def snapshot_got(time, frames, rtt, samples):
    lines = [f"snapshot_time 0 {time}", f"snap counter frames 2 {frames}", f"snap counter rtt 1 {rtt}",
             f"snap rtt_hist 31 {samples}", f"snap counter rtt_count all {samples}",
             f"snap counter rtt_sum all {450 * samples}", f"snap counter rtt_squares all {202500 * samples}",
             "snap counter frames 3 0", "counter rtt_count all 9"]
    return lines


# A change counts exactly when it lies outside its source's span of the
# latch, either way inside it, and one cut of a source's changes must fit
# every statistic of that source
def test_snapshot_cut_at_latch(tmp_path, monkeypatch):
    monkeypatch.setattr(compare, "SNAPSHOT_PORTS_IN_PASS", 0)
    changes = ["snap change 1400.000 port 2 0 counter frames 2 1",
               "snap change 1500.000 engine 0 0 counter rtt 1 1",
               "snap change 1500.000 engine 0 0 rtt_hist 31 1",
               "snap change 1500.000 engine 0 0 rtt 450",
               "snap change 1520.000 port 2 1 counter frames 2 1"]
    expected = snapshot_expect(changes)
    assert run(tmp_path, snapshot_got(1450, 11, 4, 4), expected) == 0
    assert run(tmp_path, snapshot_got(1450, 10, 4, 4), expected) == 1
    assert run(tmp_path, snapshot_got(1450, 12, 4, 4), expected) == 1
    assert run(tmp_path, snapshot_got(1600, 12, 5, 5), expected) == 0
    assert run(tmp_path, snapshot_got(1600, 12, 4, 4), expected) == 1

    # The result inside its span may fall on either side, but wholly
    assert run(tmp_path, snapshot_got(1520, 11, 4, 4), expected) == 0
    assert run(tmp_path, snapshot_got(1520, 11, 5, 5), expected) == 0
    partial = snapshot_got(1520, 11, 5, 5)
    partial[3] = "snap rtt_hist 31 4"
    assert run(tmp_path, partial, expected) == 1

    # The port change 4 ticks before the latch may fall on either side
    assert run(tmp_path, snapshot_got(1524, 11, 4, 4), expected) == 0
    assert run(tmp_path, snapshot_got(1524, 12, 4, 4), expected) == 0
    assert run(tmp_path, snapshot_got(1527, 11, 4, 4), expected) == 1

    # A latch outside the window, and a counter of another port, fail
    assert run(tmp_path, snapshot_got(1020, 10, 4, 4), expected) == 1
    other = snapshot_got(1450, 11, 4, 4)
    other[-2] = "snap counter frames 3 1"
    assert run(tmp_path, other, expected) == 1
    assert run(tmp_path, snapshot_got(1450, 11, 4, 4), expected[:-1] + ["snap change 1 port 2 2 counter x"]) == 2


# The case must put receive changes inside the pass of enough ports
def test_snapshot_weak_case(tmp_path, monkeypatch):
    changes = ["snap change 1520.000 port 2 0 counter frames 2 1"]
    monkeypatch.setattr(compare, "SNAPSHOT_PORTS_IN_PASS", 1)
    assert run(tmp_path, snapshot_got(1450, 10, 4, 4), snapshot_expect(changes)) == 0
    monkeypatch.setattr(compare, "SNAPSHOT_PORTS_IN_PASS", 2)
    assert run(tmp_path, snapshot_got(1450, 10, 4, 4), snapshot_expect(changes)) == 1


# A snapshot in a quiet window, with no change to latch, is not held to the
# pass rule
def test_snapshot_quiet_window(tmp_path, monkeypatch):
    monkeypatch.setattr(compare, "SNAPSHOT_PORTS_IN_PASS", 5)
    assert run(tmp_path, snapshot_got(1450, 10, 4, 4), snapshot_expect([])) == 0
    assert run(tmp_path, snapshot_got(1450, 11, 4, 4), snapshot_expect([])) == 1


def timed_record(export_time):
    words = [0x0A000001, 0x0A000002, (1000 << 16) | 80, 0, 0, 0, export_time] + [0] * 9
    return "record " + "".join(f"{word:08x}" for word in words)


# An export time before the model's decision fails, unless the case marks
# the export time inexact
def test_export_time_before_decision(tmp_path):
    frame = "exportframe 0 1"
    assert run(tmp_path, [timed_record(5000), frame], [timed_record(5000), frame]) == 0
    assert run(tmp_path, [timed_record(6000), frame], [timed_record(5000), frame]) == 0
    assert run(tmp_path, [timed_record(4000), frame], [timed_record(5000), frame]) == 1
    inexact = ["# inexact record export_time_low"]
    assert run(tmp_path, [timed_record(4000), frame], inexact + [timed_record(5000), frame]) == 0


# A case may bound how far an export time lags the decision
def test_export_lag_bound(tmp_path):
    frame = "exportframe 0 1"
    bound = ["# export lag at most 500"]
    assert run(tmp_path, [timed_record(5500), frame], bound + [timed_record(5000), frame]) == 0
    assert run(tmp_path, [timed_record(5501), frame], bound + [timed_record(5000), frame]) == 1
    assert run(tmp_path, [timed_record(4000), frame], bound + [timed_record(5000), frame]) == 1
    assert run(tmp_path, [frame], ["# export lag at most some"]) == 2
