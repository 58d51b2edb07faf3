#!/usr/bin/env python3

import argparse
import bisect
import itertools
import re
import sys

TIME_TOLERANCE = 2

# SNAPSHOT TIMING
# Ticks from the model's time of a statistic change to the design's latch
# edge that first sees it, as (low, high), by source. A receive count steps
# in count_stable 2.8 to 5.2 ticks after the frame's end in the model: the
# MAC's end-of-frame decision, the count and its Gray copy on rx_clk and the
# two eng_clk flops, less the time base offset measured from the SFD
# timestamps, which is good to a tick. A result message leaves the engine
# 12 to 39 ticks after the model's issue time, because the model places the
# issue frame up to two frames early under load, and it is counted when it
# reaches the statistics queue at least 8 cycles before the latch edge, as
# the copy waits for an empty queue at phase 2 of its round (4 to 11 ticks),
# so 16 to 50 ticks. A change within its source's span of the latch may fall
# on either side. The spans were measured in the testbench on
# snapshot_under_traffic at four snapshot times, where every port change is
# a frame count.
SNAPSHOT_LAG = {"port": (2, 6), "engine": (12, 52)}
SNAPSHOT_PASS_TICKS = 103               # 77 eng_clk cycles of the receive counter pass
SNAPSHOT_PORTS_IN_PASS = 5
RECEIVE_COUNTERS = {"frames", "bad", "fcs", "runt", "oversize", "rx_er", "preamble", "nontcp", "drop",
                    "flushed"}
MASK36 = (1 << 36) - 1
DETAIL_MASK = 0x3FFFFF
TRACE_FLUSH = 3
FLUSH_COUNT_MASK = 0x3F

# Record fields as (name, word, high bit, low bit)
RECORD_FIELDS = [
    ("ip_lo", 0, 31, 0),
    ("ip_hi", 1, 31, 0),
    ("port_lo", 2, 31, 16),
    ("port_hi", 2, 15, 0),
    ("reason", 3, 31, 30),
    ("incomplete", 3, 29, 29),
    ("rst", 3, 28, 28),
    ("engine", 3, 27, 27),
    ("seen_a", 3, 26, 26),
    ("seen_b", 3, 25, 25),
    ("vlan_present", 3, 24, 24),
    ("port_a", 3, 23, 21),
    ("port_b", 3, 20, 18),
    ("vlan", 3, 17, 6),
    ("stall_a", 3, 5, 5),
    ("stall_b", 3, 4, 4),
    ("a.sack_sent", 3, 3, 3),
    ("b.sack_sent", 3, 2, 2),
    ("a.dsack", 3, 1, 1),
    ("b.dsack", 3, 0, 0),
    ("first_epoch", 4, 31, 30),
    ("export_epoch", 4, 29, 28),
    ("first_time_high", 4, 27, 24),
    ("export_time_high", 4, 23, 20),
    ("zero_4", 4, 19, 14),
    ("slot", 4, 13, 0),
    ("first_time_low", 5, 31, 0),
    ("export_time_low", 6, 31, 0),
    ("rtt_min", 7, 31, 22),
    ("rtt_count", 7, 21, 14),
    ("zero_7", 7, 13, 0),
]
for side, base in (("a", 8), ("b", 12)):
    RECORD_FIELDS += [
        (f"{side}.bytes", base, 31, 0),
        (f"{side}.retrans", base + 1, 31, 18),
        (f"{side}.spurious", base + 1, 17, 8),
        (f"{side}.stalls", base + 1, 7, 0),
        (f"{side}.reorder", base + 2, 31, 20),
        (f"{side}.mss", base + 2, 19, 4),
        (f"{side}.wscale", base + 2, 3, 0),
        (f"{side}.stall_time", base + 3, 31, 4),
        (f"{side}.sack_ok", base + 3, 3, 3),
        (f"{side}.ts_ok", base + 3, 2, 2),
        (f"{side}.syn", base + 3, 1, 1),
        (f"{side}.fin", base + 3, 0, 0),
    ]

FIELD_NAMES = {name for name, _, _, _ in RECORD_FIELDS}

# Fields that are not compared for equality, with the reason
SPECIAL_FIELDS = {
    "slot",                # depends on service order within the crossing latency
    "first_time_high", "first_time_low",    # within the time tolerance
    "export_time_high", "export_time_low",  # not earlier than the decision
    "export_epoch",
}


class FormatError(Exception):
    pass


class Result:
    def __init__(self, path):
        self.path = path
        self.records = []
        self.frames = []
        self.counters = {}
        self.histogram = {}
        self.trace = []
        self.inexact_counters = set()
        self.inexact_fields = set()
        self.inexact_frames = False
        self.export_lag_limit = None
        self.trace_time_free = set()
        self.trace_count_free = set()
        self.trace_count_range = {}
        self.flush_records_free = False
        self.late_flushes = {}
        self.epoch_origins = {}
        self.snap_counters = {}
        self.snap_histogram = {}
        self.snapshot_time = None
        self.snapshot_window = None
        self.snap_changes = []

    # Directives of the form "# inexact counter NAME", "# inexact record FIELD",
    # "# inexact exportframe", "# inexact trace time of types ... and count of types ...",
    # "# inexact trace count of type T engine E from LOW to HIGH",
    # "# export lag at most TICKS", which bounds how far an export time may lag
    # the model's decision
    # and "# inexact trace flush records"
    def directive(self, text, where):
        words = text.split()
        if words == ["inexact", "trace", "flush", "records"]:
            self.flush_records_free = True
        elif words[:2] == ["inexact", "counter"] and len(words) == 3:
            self.inexact_counters.add(words[2])
        elif words[:2] == ["inexact", "record"] and len(words) == 3:
            if words[2] not in FIELD_NAMES:
                raise FormatError(f"{where}: unknown record field {words[2]}")
            self.inexact_fields.add(words[2])
        elif words == ["inexact", "exportframe"]:
            self.inexact_frames = True
        elif words[:5] == ["inexact", "trace", "count", "of", "type"]:
            shape = re.fullmatch(r"inexact trace count of type (\d+) engine ([01]) from (\d+) to (\d+)",
                                 " ".join(words))
            if not shape or int(shape.group(3)) > int(shape.group(4)):
                raise FormatError(f"{where}: unreadable trace count directive")
            key = (int(shape.group(1)), int(shape.group(2)))
            self.trace_count_range[key] = (int(shape.group(3)), int(shape.group(4)))
        elif words[:2] == ["inexact", "trace"]:
            time_types = re.search(r"time of types ([0-9 ]+)", text)
            count_types = re.search(r"count of types ([0-9 ]+)", text)
            if not time_types and not count_types:
                raise FormatError(f"{where}: unreadable trace directive")
            if time_types:
                self.trace_time_free |= {int(value) for value in time_types.group(1).split()}
            if count_types:
                self.trace_count_free |= {int(value) for value in count_types.group(1).split()}
        elif words[:1] == ["inexact"]:
            raise FormatError(f"{where}: unknown directive {text}")
        elif words[:3] == ["export", "lag", "at"]:
            if len(words) != 5 or words[3] != "most" or not words[4].isdigit():
                raise FormatError(f"{where}: unreadable export lag directive")
            self.export_lag_limit = int(words[4])
        elif words[:4] == ["late", "flush", "records", "of"] and len(words) == 7 and words[4] == "port":
            self.late_flushes[int(words[5])] = int(words[6])
        elif words[:2] == ["snapshot", "window"] and len(words) == 4:
            self.snapshot_window = (int(words[2]), int(words[3]))
        elif words[:1] == ["epoch"] and words[2:3] == ["origin"] and len(words) == 4:
            self.epoch_origins[int(words[1])] = float(words[3])


def read_result(path):
    result = Result(path)
    try:
        handle = open(path)
    except OSError as error:
        raise FormatError(f"{path}: cannot read ({error.strerror})")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if line.startswith("#"):
                result.directive(line[1:].strip(), where)
                continue
            if not line:
                continue
            words = line.split()
            try:
                kind = words[0]
                if kind == "snap" and len(words) >= 2:
                    kind = "snap " + words[1]
                    words = [kind] + words[2:]
                if kind == "record" and len(words) == 2:
                    data = bytes.fromhex(words[1])
                    if len(data) != 64:
                        raise ValueError("record is not 64 bytes")
                    result.records.append((data, where))
                elif kind == "exportframe" and len(words) == 3:
                    result.frames.append((int(words[1]), int(words[2]), where))
                elif kind == "counter" and len(words) == 4:
                    key = (words[1], words[2])
                    if key in result.counters:
                        raise ValueError(f"counter {words[1]} {words[2]} given twice")
                    result.counters[key] = int(words[3])
                elif kind == "rtt_hist" and len(words) == 3:
                    result.histogram[int(words[1])] = int(words[2])
                elif kind == "snap counter" and len(words) == 4:
                    key = (words[1], words[2])
                    if key in result.snap_counters:
                        raise ValueError(f"snap counter {words[1]} {words[2]} given twice")
                    result.snap_counters[key] = int(words[3])
                elif kind == "snap rtt_hist" and len(words) == 3:
                    result.snap_histogram[int(words[1])] = int(words[2])
                elif kind == "snap change" and len(words) >= 7 and words[2] in SNAPSHOT_LAG:
                    result.snap_changes.append(snap_change(words))
                elif kind == "snapshot_time" and len(words) == 3:
                    result.snapshot_time = (int(words[1]), int(words[2]))
                elif kind == "trace" and len(words) == 2:
                    if len(words[1]) != 16:
                        raise ValueError("trace record is not 64 bits")
                    result.trace.append((int(words[1], 16), where))
                else:
                    raise ValueError("unknown or malformed line")
            except (ValueError, IndexError) as error:
                raise FormatError(f"{where}: {error}: {line[:80]}")
    return result


def fields(data):
    words = [int.from_bytes(data[4 * i:4 * i + 4], "big") for i in range(16)]
    values = {}
    for name, word, high, low in RECORD_FIELDS:
        values[name] = (words[word] >> low) & ((1 << (high - low + 1)) - 1)
    values["first_time"] = (values["first_time_high"] << 32) | values["first_time_low"]
    values["export_time"] = (values["export_time_high"] << 32) | values["export_time_low"]
    return values


# Signed ticks from b to a within one epoch, None across epochs
def time_difference(epoch_a, time_a, epoch_b, time_b):
    if epoch_a != epoch_b:
        return None
    difference = (time_a - time_b) & MASK36
    if difference >= 1 << 35:
        difference -= 1 << 36
    return difference


def describe(values):
    return (f"{values['ip_lo']:08x}:{values['port_lo']} {values['ip_hi']:08x}:{values['port_hi']} "
            f"first {values['first_epoch']}/{values['first_time']}")


# The time base offset of each epoch, since every restart at PLL lock has its
# own; an epoch without a measurement takes the first epoch's
def epoch_offset(offsets, epoch):
    if epoch in offsets:
        return offsets[epoch]
    return offsets[min(offsets)] if offsets else 0


class Comparison:
    def __init__(self, limit, offsets):
        self.mismatches = []
        self.limit = limit
        self.offsets = offsets
        self.pairs = []

    # Ticks from an expected time to a testbench time, less the time base offset
    def lag(self, got_epoch, got_time, expected_epoch, expected_time):
        offset = epoch_offset(self.offsets, got_epoch)
        return time_difference(got_epoch, (got_time - offset) & MASK36, expected_epoch, expected_time)

    def mismatch(self, text):
        self.mismatches.append(text)

    def records(self, got, expected):
        got_values = [(fields(data), where) for data, where in got.records]
        expected_values = [(fields(data), where) for data, where in expected.records]
        used = [False] * len(got_values)
        by_key = {}
        for index, (other, _) in enumerate(got_values):
            by_key.setdefault((other["ip_lo"], other["ip_hi"], other["port_lo"], other["port_hi"]), []).append(index)

        for values, where in expected_values:
            key = (values["ip_lo"], values["ip_hi"], values["port_lo"], values["port_hi"])
            candidates = []
            for index in by_key.get(key, []):
                other = got_values[index][0]
                offset = self.lag(other["first_epoch"], other["first_time"],
                                  values["first_epoch"], values["first_time"])
                if offset is not None and abs(offset) <= TIME_TOLERANCE:
                    candidates.append(index)
            fresh = [index for index in candidates if not used[index]]
            if not fresh:
                if candidates:
                    self.mismatch(f"record {describe(values)} ({where}) matched only records already used")
                else:
                    self.mismatch(f"record {describe(values)} ({where}) missing")
                continue
            index = fresh[0]
            used[index] = True
            self.pairs.append((got_values[index][0], values))
            self.record_fields(got_values[index], (values, where), expected.inexact_fields,
                               expected.export_lag_limit)

        for index, (values, where) in enumerate(got_values):
            if not used[index]:
                self.mismatch(f"record {describe(values)} ({where}) not expected")

        seen = {}
        for values, where in got_values:
            key = (values["ip_lo"], values["ip_hi"], values["port_lo"], values["port_hi"],
                   values["first_epoch"], values["first_time"])
            if key in seen:
                self.mismatch(f"record {describe(values)} exported twice ({seen[key]}, {where})")
            seen[key] = where

    def record_fields(self, got, expected, inexact, lag_limit=None):
        got_values, got_where = got
        values, where = expected
        label = f"record {describe(values)} ({got_where} against {where})"
        for name, _, _, _ in RECORD_FIELDS:
            if name in SPECIAL_FIELDS or name in inexact:
                continue
            if got_values[name] != values[name]:
                self.mismatch(f"{label}: {name} is {got_values[name]}, expected {values[name]}")

        # The export time may lag the decision, never lead it. A case whose
        # decisions wait on export credit shared by both engines may mark it
        # inexact, because the model does not time the record builder's turns.
        if "export_time_low" in inexact:
            return
        lag = self.lag(got_values["export_epoch"], got_values["export_time"],
                       values["export_epoch"], values["export_time"])
        if lag is None:
            if ((got_values["export_epoch"] - values["export_epoch"]) & 3) not in (1, 2):
                self.mismatch(f"{label}: export epoch {got_values['export_epoch']} is before "
                              f"{values['export_epoch']}")
        elif lag < -TIME_TOLERANCE:
            self.mismatch(f"{label}: export time {got_values['export_time']} is {-lag} ticks before "
                          f"the decision at {values['export_time']}")
        elif lag_limit is not None and lag > lag_limit:
            self.mismatch(f"{label}: export time {got_values['export_time']} is {lag} ticks after "
                          f"the decision at {values['export_time']}, more than {lag_limit}")

    def frames(self, got, expected):
        # The sequence starts at 0 and restarts at 0 after a sys_clk reset
        expected_next = 0
        for sequence, _, where in got.frames:
            if sequence not in (expected_next, 0):
                self.mismatch(f"export frame sequence {sequence} ({where}), expected {expected_next} or 0")
            expected_next = (sequence + 1) & 0xFFFFFFFF
        total = sum(count for _, count, _ in got.frames)
        if total != len(got.records):
            self.mismatch(f"export frames announce {total} records, {len(got.records)} were captured")
        got_counts = [count for _, count, _ in got.frames]
        expected_counts = [count for _, count, _ in expected.frames]
        if not expected.inexact_frames and got_counts != expected_counts:
            self.mismatch(f"export frame record counts {got_counts[:12]} differ from {expected_counts[:12]}")

    def counters(self, got, expected):
        for key, value in sorted(expected.counters.items()):
            if key not in got.counters:
                self.mismatch(f"counter {key[0]} {key[1]} not read (expected {value})")
            elif key[0] in expected.inexact_counters:
                continue
            elif got.counters[key] != value:
                self.mismatch(f"counter {key[0]} {key[1]} is {got.counters[key]}, expected {value}")
        for key, value in sorted(got.counters.items()):
            if key not in expected.counters and value != 0 and key[0] not in expected.inexact_counters:
                self.mismatch(f"counter {key[0]} {key[1]} is {value}, expected 0")

    def histogram(self, got, expected):
        if expected.histogram and not got.histogram:
            self.mismatch(f"rtt histogram empty or not read, {len(expected.histogram)} bins expected")
            return
        for bin_number in sorted(set(got.histogram) | set(expected.histogram)):
            have = got.histogram.get(bin_number, 0)
            want = expected.histogram.get(bin_number, 0)
            if have != want:
                self.mismatch(f"rtt_hist bin {bin_number} is {have}, expected {want}")

    # SNAPSHOT
    # The design's latch time, less the time base offset, says which of the
    # model's changes in the window the snapshot holds. Each port's receive
    # counters are latched in one cycle, and so is the result stream of each
    # engine, so a change that may fall on either side of the latch takes
    # the changes before it of its source along, and one set of changes must
    # explain every statistic of its source at once. Every change outside
    # its source's span of the latch must be counted or not exactly as the
    # model says.
    def snapshot(self, got, expected):
        if expected.snapshot_window is None:
            if got.snapshot_time is not None:
                self.mismatch("a snapshot was read but the model predicts none")
            return
        if got.snapshot_time is None:
            self.mismatch("snapshot not read")
            return
        low, high = expected.snapshot_window
        epoch, time = got.snapshot_time
        offset = self.lag(epoch, time, 0, low)
        earliest = max(lag[1] for lag in SNAPSHOT_LAG.values())
        if offset is None or not earliest <= offset <= high - low:
            self.mismatch(f"snapshot latched at {time} (epoch {epoch}), outside the window {low + earliest}..{high} "
                          f"less the time base offset")
            return
        latch = low + offset
        final_count = expected.counters.get(("rtt_count", "all"))
        if final_count == expected.snap_counters.get(("rtt_count", "all")):
            self.mismatch("the snapshot case is vacuous: the statistics do not change after the snapshot")

        sources = {}
        for change in expected.snap_changes:
            sources.setdefault(change.source, {}).setdefault(change.number, []).append(change)
        spans = {}
        in_pass = set()
        for source, numbered in sources.items():
            lag_low, lag_high = SNAPSHOT_LAG[source[0]]
            changes = [numbered[number] for number in sorted(numbered)]
            counted = sum(1 for items in changes if items[0].ticks + lag_high < latch)
            either = sum(1 for items in changes if items[0].ticks + lag_high >= latch > items[0].ticks + lag_low)
            spans[source] = (changes, counted, counted + either)
            if source[0] == "port" and any(latch <= items[0].ticks + lag_low
                                           and items[0].ticks + lag_high < latch + SNAPSHOT_PASS_TICKS
                                           for items in changes):
                in_pass.add(source[1])
        uncertain = {f"{kind} {number}": high_count - low_count
                     for (kind, number), (_, low_count, high_count) in sorted(spans.items()) if high_count > low_count}
        print(f"snapshot latched {offset} ticks into the window {low}..{high}, "
              f"changes on either side {uncertain or 'none'}, "
              f"receive changes within the pass on ports {sorted(in_pass)}")
        # A snapshot in a quiet window has nothing to latch at a cycle, but
        # one under receive traffic must see counts change within the pass
        receiving = any(kind == "port" for kind, _ in spans)
        if receiving and len(in_pass) < SNAPSHOT_PORTS_IN_PASS:
            self.mismatch(f"the snapshot case is weak: receive counts change within the pass on "
                          f"{len(in_pass)} ports, {SNAPSHOT_PORTS_IN_PASS} needed")

        base = dict(expected.snap_counters)
        for bin_number, value in expected.snap_histogram.items():
            base[("rtt_hist", str(bin_number))] = value
        have = dict(got.snap_counters)
        for bin_number, value in got.snap_histogram.items():
            have[("rtt_hist", str(bin_number))] = value

        # Receive counters port by port, results of both engines together
        chosen = {}
        ports = sorted(number for kind, number in spans if kind == "port")
        for port in ports:
            keys = {key for key in set(base) | set(have) if key[0] in RECEIVE_COUNTERS and key[1] == str(port)}
            cut = self.snapshot_cut(base, have, keys, [spans[("port", port)]], f"port {port}")
            chosen.update(cut)
        engines = [spans[source] for source in sorted(spans) if source[0] == "engine"]
        keys = {key for key in set(base) | set(have) if key[0] not in RECEIVE_COUNTERS}
        chosen.update(self.snapshot_cut(base, have, keys, engines, "result stream"))

        keys = {key for key in set(base) | set(have) if key not in chosen}
        for text in snapshot_problems(base, have, keys):
            self.mismatch(f"snap {text}")

    # The set of changes, one prefix of each source within its span, that
    # explains every key, or the mismatches of the cut with the fewest
    def snapshot_cut(self, base, have, keys, spans, label):
        best = None
        for counts in itertools.product(*[range(low, high + 1) for _, low, high in spans]):
            values = dict(base)
            for (changes, _, _), count in zip(spans, counts):
                for items in changes[:count]:
                    for change in items:
                        change.apply(values)
            problems = snapshot_problems(values, have, keys)
            if not problems:
                if any(high > low for _, low, high in spans):
                    print(f"snapshot {label} takes {list(counts)} of its changes, "
                          f"from {', '.join(f'{low}..{high}' for _, low, high in spans)}")
                return {key: values.get(key, 0) for key in keys}
            if best is None or len(problems) < len(best[1]):
                best = (counts, problems)
        counts, problems = best
        ranges = ", ".join(f"{low}..{high}" for _, low, high in spans)
        for text in problems:
            self.mismatch(f"snap {text} ({label}: no cut of its changes within {ranges} fits, "
                          f"nearest takes {list(counts)})")
        return {key: None for key in keys}

    # Each source writes its records in order, and the ring interleaves the
    # sources cycle by cycle, so records are compared in order per source
    def trace(self, got, expected):
        if expected.trace and not got.trace:
            self.mismatch(f"trace not read, {len(expected.trace)} records expected")
            return
        time_free = expected.trace_time_free
        count_free = expected.trace_count_free

        # Where the flushed counter is inexact, so is the count of descriptors
        # that a port flush record carries in bits 5:0
        masks = {}
        if "flushed" in expected.inexact_counters:
            masks[TRACE_FLUSH] = DETAIL_MASK & ~FLUSH_COUNT_MASK

        # Where flush records are free, each port must have at least the
        # model's number of them, and together they must hold every
        # descriptor counted as flushed, which a saturated record can only
        # undercount
        if expected.flush_records_free:
            self.flush_records(got, expected)

        # Records whose count is free are compared by what they leave behind:
        # the last link state of each port, the set of drop details. Records
        # whose count is given as a range per engine are only counted.
        ranges = expected.trace_count_range

        def streams(records):
            by_source = {}
            counted = {}
            ranged = {}
            for value, where in records:
                kind = value >> 60
                detail = value & DETAIL_MASK
                key = (kind, (detail >> 21) & 1)
                if kind == TRACE_FLUSH and expected.flush_records_free:
                    continue
                if key in ranges:
                    ranged[key] = ranged.get(key, 0) + 1
                elif kind in count_free:
                    if kind == 2:
                        counted.setdefault(kind, {})[detail >> 19] = detail
                    else:
                        counted.setdefault(kind, {})[detail] = detail
                else:
                    by_source.setdefault(trace_source(value), []).append((value, where))
            return by_source, counted, ranged

        got_streams, got_counted, got_ranged = streams(got.trace)
        expected_streams, expected_counted, _ = streams(expected.trace)
        for source in sorted(set(got_streams) | set(expected_streams)):
            have = got_streams.get(source, [])
            want = expected_streams.get(source, [])
            if len(have) != len(want):
                self.mismatch(f"trace {source}: {len(have)} records, expected {len(want)}")
            for (value, where), (other, other_where) in zip(have, want):
                if not trace_match(value, other, time_free, self.offsets, masks):
                    self.mismatch(f"trace {source}: {value:016x} ({where}) against {other:016x} ({other_where})")
                    break
        for key, (low, high) in sorted(ranges.items()):
            have = got_ranged.get(key, 0)
            if not low <= have <= high:
                self.mismatch(f"trace engine {key[1]}: {have} records of type {key[0]}, "
                              f"expected {low} to {high}")
        for kind in sorted(set(got_counted) | set(expected_counted)):
            have = sorted(got_counted.get(kind, {}).values())
            want = sorted(expected_counted.get(kind, {}).values())
            if have != want:
                self.mismatch(f"trace type {kind}: details {[hex(value) for value in have[:8]]} "
                              f"differ from {[hex(value) for value in want[:8]]}")


    def flush_records(self, got, expected):
        def by_port(records):
            ports = {}
            for value, _ in records:
                if value >> 60 == TRACE_FLUSH:
                    ports.setdefault((value >> 19) & 7, []).append(value & FLUSH_COUNT_MASK)
            return ports

        have = by_port(got.trace)
        want = by_port(expected.trace)
        for port in range(8):
            counts = have.get(port, [])
            least = len(want.get(port, [])) - expected.late_flushes.get(port, 0)
            if len(counts) < least:
                self.mismatch(f"trace port {port}: {len(counts)} flush records, expected {least} or more")
            flushed = got.counters.get(("flushed", str(port)))
            if flushed is None and not counts and not want.get(port):
                continue
            if flushed is None:
                self.mismatch(f"counter flushed {port} not read, so its flush records cannot be summed")
                continue
            total = sum(counts)
            saturated = any(count == FLUSH_COUNT_MASK for count in counts)
            if total != flushed and not (saturated and total < flushed):
                self.mismatch(f"trace port {port}: flush records hold {total} descriptors "
                              f"({', '.join(str(count) for count in counts) or 'none'}), "
                              f"the flushed counter {flushed}")


class SnapChange:
    def __init__(self, ticks, source, number, item):
        self.ticks = ticks
        self.source = source
        self.number = number
        self.item = item

    def apply(self, values):
        item = self.item
        if item[0] == "counter":
            key = (item[1], item[2])
            values[key] = values.get(key, 0) + int(item[3])
        elif item[0] == "rtt_hist":
            key = ("rtt_hist", item[1])
            values[key] = values.get(key, 0) + int(item[2])
        else:
            rtt = int(item[1])
            for name, amount in (("rtt_count", 1), ("rtt_sum", rtt), ("rtt_squares", rtt * rtt)):
                values[(name, "all")] = values.get((name, "all"), 0) + amount


# snap change TICKS port|engine NUMBER ORDER counter NAME PORT AMOUNT,
# ... rtt_hist BIN AMOUNT or ... rtt VALUE
def snap_change(words):
    item = words[5:]
    shapes = {"counter": 4, "rtt_hist": 3, "rtt": 2}
    if item[0] not in shapes or len(item) != shapes[item[0]]:
        raise ValueError("unknown snapshot change")
    for word in item[2:] if item[0] == "counter" else item[1:]:
        int(word)
    return SnapChange(float(words[1]), (words[2], int(words[3])), int(words[4]), item)


# A sample's RTT can differ from the model's by the time tolerance, so the
# sum and the sum of squares are checked within what that allows, which is
# less than one sample of the case's RTTs
def snapshot_problems(want, have, keys):
    count = want.get(("rtt_count", "all"), 0)
    total = want.get(("rtt_sum", "all"), 0)
    problems = []
    for key in sorted(keys):
        value = want.get(key, 0)
        if key not in have:
            if key in want:
                problems.append(f"{' '.join(key)} not read (expected {value})")
            continue
        if key[0] == "rtt_sum":
            limit = TIME_TOLERANCE * count
        elif key[0] == "rtt_squares":
            limit = 2 * TIME_TOLERANCE * total + TIME_TOLERANCE ** 2 * count
        else:
            limit = 0
        if abs(have[key] - value) > limit:
            name = f"rtt_hist bin {key[1]}" if key[0] == "rtt_hist" else f"counter {key[0]} {key[1]}"
            problems.append(f"{name} is {have[key]}, expected {value}" + (f" within {limit}" if limit else ""))
    return problems


def trace_source(value):
    kind = value >> 60
    detail = value & DETAIL_MASK
    if kind in (6, 7, 8, 9, 10, 11, 13, 15):
        return f"engine {(detail >> 21) & 1}"
    if kind == 5:
        return f"engine {(detail >> 18) & 1}"
    return "ports and sys"


def trace_match(value, other, time_free, offsets, masks=None):
    kind = value >> 60
    mask = (masks or {}).get(kind, DETAIL_MASK)
    if kind != other >> 60 or (value & mask) != (other & mask):
        return False
    if kind in time_free:
        return True
    epoch = (value >> 58) & 3
    time = (((value >> 22) & MASK36) - epoch_offset(offsets, epoch)) & MASK36
    lag = time_difference(epoch, time, (other >> 58) & 3, (other >> 22) & MASK36)
    return lag is not None and abs(lag) <= TIME_TOLERANCE


def read_sfd(path):
    times = {port: [] for port in range(8)}
    descriptors = []
    try:
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                if len(words) == 3 and words[0] == "sfd":
                    times[int(words[1])].append(int(words[2]))
                elif len(words) == 5 and words[0] == "desc":
                    descriptors.append((int(words[1]), int(words[2]), int(words[3]), int(words[4])))
                else:
                    raise FormatError(f"{path}:{number}: malformed line")
    except OSError as error:
        raise FormatError(f"{path}: cannot read ({error.strerror})")
    except ValueError:
        raise FormatError(f"{path}: malformed number")
    return times, descriptors


def nearest(times, target):
    best = None
    for time in times:
        if best is None or abs(time - target) < abs(best - target):
            best = time
    return best


# A descriptor is offered after its frame's FCS, so its SFD is the port's last
# SFD edge before the descriptor appeared
def sfd_edge(times, port, appeared_ps):
    index = bisect.bisect_right(times[port], appeared_ps)
    return times[port][index - 1] if index else None


# Offset of each SFD timestamp from the SFD edge at the pins, per port. The
# port units' descriptors give one per frame; without them the first-seen
# times of the records are used.
def port_offsets(comparison, sfd, limit_ps, ports_needed):
    times, descriptors = sfd
    offsets = {}
    if descriptors:
        # Each restart of the time base starts a new epoch with its own offset
        source = "descriptors"
        epochs = {}
        for port, epoch, ticks, appeared in descriptors:
            edge = sfd_edge(times, port, appeared)
            if edge is not None:
                epochs.setdefault(epoch, {}).setdefault(port, []).append(ticks * 8000 - edge)
        for epoch in sorted(epochs)[:-1]:
            check_spread(comparison, epochs[epoch], f"descriptors of epoch {epoch}", limit_ps)
        offsets = epochs[max(epochs)] if epochs else {}
        source = f"descriptors of epoch {max(epochs)}" if epochs else source
    else:
        source = "record first-seen times"
        for got, expected in comparison.pairs:
            nominal_ps = expected["first_time"] * 8000
            best = None
            for port in {got["port_a"], got["port_b"]}:
                edge = nearest(times[port], nominal_ps)
                if edge is not None and (best is None or abs(edge - nominal_ps) < abs(best[1] - nominal_ps)):
                    best = (port, edge)
            if best is not None:
                offsets.setdefault(best[0], []).append(got["first_time"] * 8000 - best[1])
    if len(offsets) < ports_needed:
        comparison.mismatch(f"port offset measured on {len(offsets)} ports, {ports_needed} needed")
    check_spread(comparison, offsets, source, limit_ps)


def check_spread(comparison, offsets, source, limit_ps):
    if not offsets:
        return
    for port in sorted(offsets):
        values = offsets[port]
        print(f"port {port} timestamp minus SFD edge {min(values) / 1000:.3f} .. {max(values) / 1000:.3f} ns "
              f"over {len(values)} {source}")
    every = [value for values in offsets.values() for value in values]
    spread = max(every) - min(every)
    print(f"timestamp offset spread across ports {spread / 1000:.3f} ns over {source} "
          f"(limit {limit_ps / 1000:g} ns)")
    if spread > limit_ps:
        comparison.mismatch(f"timestamp offsets spread over {spread / 1000:.3f} ns, above {limit_ps / 1000:g} ns")


# TIME BASE OFFSET
# The reference model counts ticks from stimulus time zero, or from the lock
# that started a later epoch, the design from its own time base start. The constant between them is measured from the
# descriptors' SFD timestamps against the SFD edges at the pins (an edge lies
# 0..8 ns after the model's SFD time, 4 ns on average), or failing that from
# the records' first-seen times matched by key alone.
def estimate_offset(got, expected, sfd):
    if sfd is not None and sfd[1]:
        times, descriptors = sfd
        lags = {}
        for port, epoch, ticks, appeared in descriptors:
            edge = sfd_edge(times, port, appeared)
            if edge is not None:
                lags.setdefault(epoch, []).append(ticks * 8000 - edge)
        offsets = {}
        for epoch, values in lags.items():
            values.sort()
            origin_ps = expected.epoch_origins.get(epoch, 0.0) * 1000
            offsets[epoch] = round((values[len(values) // 2] + origin_ps + 4000) / 8000)
        return offsets, "descriptor timestamps"
    expected_first = {}
    for data, _ in expected.records:
        values = fields(data)
        expected_first[(values["ip_lo"], values["ip_hi"], values["port_lo"], values["port_hi"])] = values
    differences = []
    for data, _ in got.records:
        values = fields(data)
        key = (values["ip_lo"], values["ip_hi"], values["port_lo"], values["port_hi"])
        if key in expected_first:
            difference = time_difference(values["first_epoch"], values["first_time"],
                                         expected_first[key]["first_epoch"], expected_first[key]["first_time"])
            if difference is not None:
                differences.append(difference)
    if not differences:
        return {}, "nothing to measure"
    differences.sort()
    return {0: differences[len(differences) // 2]}, "records matched by key"


def main(arguments=None):
    parser = argparse.ArgumentParser(description="compare a testbench result with the reference model")
    parser.add_argument("result", help="testbench result (.out)")
    parser.add_argument("expect", help="reference model expectation (.expect)")
    parser.add_argument("--limit", type=int, default=40, help="mismatches to print")
    parser.add_argument("--sfd", help="SFD times from the testbench, to measure the port offsets")
    parser.add_argument("--sfd-ports", type=int, default=0, help="ports that must have an offset")
    parser.add_argument("--time-offset", default="0", help="ticks the design's time base leads, or auto")
    options = parser.parse_args(arguments)

    try:
        expected = read_result(options.expect)
        got = read_result(options.result)
        sfd = read_sfd(options.sfd) if options.sfd else None
    except FormatError as error:
        print(f"compare: {error}", file=sys.stderr)
        return 2

    if options.time_offset == "auto":
        offsets, source = estimate_offset(got, expected, sfd)
        for epoch in sorted(offsets):
            print(f"time base offset of epoch {epoch} {offsets[epoch]} ticks, from {source}")
    else:
        offsets = {0: int(options.time_offset)}
    comparison = Comparison(options.limit, offsets)
    if expected.records and not got.records:
        comparison.mismatch(f"no records in {got.path}, {len(expected.records)} expected")
    # Offsets from descriptors come first, those from records need the matching
    if sfd is not None and sfd[1]:
        port_offsets(comparison, sfd, 16000, options.sfd_ports)
    comparison.records(got, expected)
    if sfd is not None and not sfd[1]:
        port_offsets(comparison, sfd, 16000, options.sfd_ports)
    comparison.frames(got, expected)
    comparison.counters(got, expected)
    comparison.histogram(got, expected)
    comparison.snapshot(got, expected)
    comparison.trace(got, expected)

    for text in comparison.mismatches[:options.limit]:
        print(f"MISMATCH {text}")
    if len(comparison.mismatches) > options.limit:
        print(f"... {len(comparison.mismatches) - options.limit} more")
    print(f"compare {got.path}: {len(got.records)} records against {len(expected.records)}, "
          f"{len(comparison.mismatches)} mismatches")
    return 1 if comparison.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
