#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rttmodel.frames import ACK, PSH, SYN  # noqa: E402
from rttmodel.gen import (IDLE_WAIT, MIN_FRAME_NS, US, CaseWriter, Connection, Filler,  # noqa: E402
                          client_address, data_and_reply, find_key, shortened_aging, write_stimulus)

COMMAND = 0x0002
FORCED_EXPORT = 0x2
START = 100 * US
# A frame of 22 records takes 1,486 byte times with its preamble and the 16
# idle bytes behind it, so 1 Gb/s carries 1.8506 M records per second
EXPORT_FRAME_BYTES = 1486
EXPORT_RATE_MIN = 1820000


# LINE RATE
# Every tap carries data on its even port and acknowledgments on its odd
# port, both back to back with 64-byte frames, so the eight ports together
# carry 11.90 Mpps. Five of every eight flows hash to engine 0, which then
# takes 7.44 Mpps. An acknowledgment covers the data sent 4 us or more before
# it, which is the flow's segment of the round before, so every sample is one
# round of the tap's 32 flows, about 22 us.
ENGINE_PATTERN = [0, 1, 0, 0, 1, 0, 1, 0]


def line_rate_flows(case, flows_per_tap, server_net):
    groups = []
    for tap in range(4):
        server = (f"172.{server_net}.{tap}.1", 443)
        group = []
        for number in range(flows_per_tap):
            engine = ENGINE_PATTERN[number % len(ENGINE_PATTERN)]
            client, _ = find_key(case, engine=engine, server_ip=server[0], server_port=server[1],
                                 exclude={connection.key for connection in group})
            group.append(Connection(case, client, server, tap=tap))
        groups.append(group)
    return groups


# The shortened aging of the short cases makes engine 0 visit its slots
# about a million times a second here, some 12% of its frames. A shift of
# 22, the lowest the registers allow, cuts that by 64 or more, and the
# flows then leave through a forced export.
def case_long_line_rate(case, length_us, aging):
    case.comment("all eight ports back to back with 64-byte frames, 11.90 Mpps in all, with")
    case.comment("five of every eight flows on engine 0, so that engine takes 7.44 Mpps")
    case.comment("tb monitor")
    shortened_aging(case, aging=aging, linger=15 if aging == 16 else aging)
    groups = line_rate_flows(case, 32, 24)
    for tap, group in enumerate(groups):
        for number, connection in enumerate(group):
            connection.handshake(5 * US + number * 2 * US + tap * 400, rtt=10 * US)
    end = START + length_us * US
    for group in groups:
        history = {id(connection): [] for connection in group}
        slot = 0
        time = START
        while time < end:
            connection = group[slot % len(group)]
            data_and_reply(connection, history, time)
            slot += 1
            time += MIN_FRAME_NS
        for number, connection in enumerate(group):
            connection.ack_all(end + 10 * US + number * US, 1)
    if aging > 16:
        case.register(end + 60 * US, "write", COMMAND, FORCED_EXPORT)
        return end + 400 * US
    return end + 60 * US + IDLE_WAIT


# OVERLOAD OF ONE ENGINE
# Every port at line rate, fifteen frames of every sixteen into engine 0 and
# the sixteenth a data segment or acknowledgment of a flow of engine 1. Engine
# 0 gets 11.16 Mpps against the 9.375 M frames per second it can issue.
# The idle shift is that of long_line_rate, with the same forced export at
# the end above 16.
def case_long_overload(case, length_us, aging):
    case.comment("every port at line rate, fifteen of sixteen frames into engine 0, so its")
    case.comment("FIFOs overflow while engine 1's flows on the same ports run untouched")
    case.comment("tb monitor")
    shortened_aging(case, aging=aging, linger=15 if aging == 16 else aging)
    fillers = [Filler(case, port, 0, server=("172.31.9.1", 9)) for port in range(8)]
    for number, filler in enumerate(fillers):
        filler.create(5 * US + number * 1000)
    quiet = []
    for tap in range(4):
        server = (f"172.25.{tap}.1", 80)
        connection = Connection(case, client_address(case, 1, server), server, tap=tap)
        connection.handshake(20 * US + tap * 3 * US, rtt=10 * US)
        quiet.append(connection)
    end = START + length_us * US
    time = START
    slot = 0
    while time < end:
        for tap, connection in enumerate(quiet):
            if slot % 16 == 0:
                connection.send(time, 0, payload=6, flags=ACK | PSH, exact=True)
            else:
                fillers[2 * tap].connection.send(time, 0, exact=True)
            if slot % 16 == 8:
                connection.ack_all(time, 1, exact=True)
            else:
                fillers[2 * tap + 1].connection.send(time, 0, exact=True)
        time += MIN_FRAME_NS
        slot += 1
    for connection in quiet:
        connection.exchange(end + 20 * US, 0, 300, rtt=10 * US)
    case.comment("which descriptors meet a full FIFO depends on cycle timing, so the drop")
    case.comment("counts are compared in the testbench's own count of every descriptor")
    case.comment("inexact counter drop")
    if aging > 16:
        case.register(end + 60 * US, "write", COMMAND, FORCED_EXPORT)
        return end + 400 * US
    return end + 60 * US + IDLE_WAIT


# EXPORT RATE
# 8,192 flows in each engine, opened by one SYN each at 1.25 M per second
# and engine, then one forced export of both engines. Both engines export together, so the record rate is set by
# the management port unless an engine is slower. Every 8 SYNs, 4 to each
# engine, are spread evenly over one step on the four client ports.
EXPORT_SYN_RATE = 1250000


def case_long_export(case, flows, syn_rate=EXPORT_SYN_RATE):
    step = 4 * 10**9 // syn_rate
    case.comment(f"{flows} flows in each engine, then a forced export of both engines, to")
    case.comment("measure the record rate on the management port")
    case.comment("tb monitor")
    case.comment("22 records in 1,486 byte times on the wire are 1.8506 M/s at 1 Gb/s, and a partly")
    case.comment("filled last frame takes less than 0.1% off that over 16,384 records, so the")
    case.comment("threshold lies 1.7% below the port's rate")
    case.comment(f"tb export_rate_min {EXPORT_RATE_MIN}")
    case.comment("frame boundaries and export waits depend on when credit returns")
    case.comment("inexact exportframe")
    case.comment("inexact trace count of types 11")
    case.comment("the engines share the credit, and which one starts first in each round")
    case.comment("follows the record builder's turns, which the model does not time")
    case.comment("inexact record export_time_low")
    case.param("AGING_SHIFT", 22)
    case.param("LINGER_SHIFT", 22)
    case.param("EXPORT_SHIFT", 12)
    case.param("REJOIN_SHIFT", 12)
    seen = set()
    time = 5 * US
    for number in range(2 * flows):
        engine = number % 2
        server = ("172.26.%d.1" % (number % 4), 80)
        while True:
            client, key = find_key(case, engine=engine, client_net=100 + number % 8,
                                   server_ip=server[0], server_port=server[1], exclude=seen)
            if key not in seen:
                break
        seen.add(key)
        connection = Connection(case, client, server, tap=number % 4, client_isn=number * 4096)
        connection.send(time + (number % 8) * step // 8, 0, flags=SYN)
        if number % 8 == 7:
            time += step
    export_at = time + 50 * US
    case.register(export_at, "write", COMMAND, FORCED_EXPORT)
    records_ns = 2 * flows * EXPORT_FRAME_BYTES * 8 / 22
    return export_at + 2 * records_ns + 400 * US


# IDLE SWEEP UNDER LOAD
# 4,096 flows of engine 0, opened by one SYN each at 2 M per second early in
# the run and then left idle, fall due in one idle sweep while every port
# carries the line-rate traffic of long_line_rate. With an idle shift of 21
# slot s falls due every 2^21 ticks (16.8 ms) at s * 1.024 us, so the sweep
# asks for 0.98 M exports per second, twice what an engine exports under
# full load. A shorter shift would let the scan fall more than half a period
# behind its due slot, where it takes itself to be ahead and waits. The
# line-rate flows are opened first and take the slots that fall due before
# the ports come up, so every sweep flow is opened before its slot falls due
# and is visited once in the first period and exported in the second. The
# load starts 0.5 ms before the sweep and lasts 2.6 us per sweep flow, 22%
# more than an export takes under full load, and a forced export then takes
# the line-rate flows.
SWEEP_FLOWS = 4096
SWEEP_SHIFT = 21
SWEEP_START = 16350 * US
SWEEP_LOAD_US = 10650
SYN_NS = 720                            # 70 bytes with the options, preamble and gap


def case_long_sweep_load(case, flows=SWEEP_FLOWS):
    case.comment(f"{flows} idle flows of engine 0 fall due in one sweep while all eight ports")
    case.comment("carry 11.90 Mpps of 64-byte frames, 7.44 Mpps of them into engine 0")
    case.comment("tb monitor")
    case.comment("under full load an engine exports a flow in a visit and three export frames,")
    case.comment("four of its 1.875 M internal frames per second, about 0.47 M records per second")
    case.comment("the records of a frame depend on when each export ends under load, which the")
    case.comment("model places only to within a few frames")
    case.comment("inexact exportframe")
    case.param("AGING_SHIFT", SWEEP_SHIFT)
    case.param("LINGER_SHIFT", 27)
    case.param("EXPORT_SHIFT", 12)
    case.param("REJOIN_SHIFT", 12)
    groups = line_rate_flows(case, 32, 27)
    for group in groups:
        for number, connection in enumerate(group):
            connection.send(US + number * SYN_NS, 0, flags=SYN, exact=True)

    # The sweep's SYNs go before the rest of the handshakes, so that no
    # later frame of a handshake pushes a SYN of the line-rate flows back
    seen = {connection.key for group in groups for connection in group}
    time = US + 32 * SYN_NS
    for number in range(flows):
        port = number % 8
        server = ("172.28.%d.1" % port, 80)
        client, key = find_key(case, engine=0, client_net=110 + port, server_ip=server[0],
                               server_port=server[1], exclude=seen)
        seen.add(key)
        connection = Connection(case, client, server, ports=(port, port ^ 1), client_isn=number * 4096)
        connection.send(time + number * 500, 0, flags=SYN, exact=True)

    for group in groups:
        for connection in group:
            connection.acked[1] = connection.next_seq[0]
            connection.send(connection.last_end + 5 * US, 1, flags=SYN | ACK)
            connection.acked[0] = connection.next_seq[1]
            connection.send(connection.last_end + 5 * US, 0)

    end = SWEEP_START + SWEEP_LOAD_US * US
    for group in groups:
        history = {id(connection): [] for connection in group}
        slot = 0
        time = SWEEP_START
        while time < end:
            connection = group[slot % len(group)]
            data_and_reply(connection, history, time)
            slot += 1
            time += MIN_FRAME_NS
        for number, connection in enumerate(group):
            connection.ack_all(end + 10 * US + number * US, 1)
    case.register(end + 60 * US, "write", COMMAND, FORCED_EXPORT)
    return end + 400 * US


CASES = {
    "long_line_rate": lambda case, options: case_long_line_rate(case, options.length_us, options.aging),
    "long_overload": lambda case, options: case_long_overload(case, options.length_us, options.aging),
    "long_export": lambda case, options: case_long_export(case, options.flows, options.syn_rate),
    "long_sweep_load": lambda case, options: case_long_sweep_load(case),
}


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the full-length stimulus cases")
    parser.add_argument("directory")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--length-us", type=int, default=2000, help="microseconds of line-rate traffic")
    parser.add_argument("--flows", type=int, default=8192, help="flows per engine in long_export")
    parser.add_argument("--syn-rate", type=int, default=EXPORT_SYN_RATE,
                        help="SYNs per second and engine in long_export")
    parser.add_argument("--aging", type=int, default=16, help="idle shift of long_line_rate and long_overload, 16 or 22 and up")
    parser.add_argument("--expect", action="store_true", help="also write the reference model's .expect")
    options = parser.parse_args(arguments)
    os.makedirs(options.directory, exist_ok=True)
    for name in options.cases or sorted(CASES):
        if name not in CASES:
            print(f"gen_long: unknown case {name}", file=sys.stderr)
            return 2
        case = CaseWriter(name, sum(name.encode()))
        end = CASES[name](case, options)
        print(write_stimulus(case, end, options.directory, options.expect))
    return 0


if __name__ == "__main__":
    sys.exit(main())
