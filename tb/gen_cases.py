#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rttmodel.frames import ACK, PSH, build_tcp_frame, finish_frame  # noqa: E402
from rttmodel.gen import (IDLE_WAIT, US, CaseWriter, Connection, Filler,  # noqa: E402
                          client_address, shortened_aging)
from rttmodel.sim import run_file  # noqa: E402

RESET_AT = 100 * US + 300
RESET_LENGTH = 3 * US
DOMAINS = ["sys", "eng", "mgmt_rx"] + [f"rx{port}" for port in range(8)]


# TRAFFIC
# Two flows on every tap, one per engine, exchanging data in both directions
# from 20 us to 180 us, so every domain is busy when a reset lands at 100 us.
def background(case, server_net=20):
    case.writer.sram(0, 21)
    case.writer.sram(1, 22)
    connections = []
    for tap in range(4):
        for engine in range(2):
            server = (f"172.16.{server_net + tap}.{engine + 1}", 80)
            client = client_address(case, engine, server)
            connections.append(Connection(case, client, server, tap=tap))
    for number, connection in enumerate(connections):
        connection.handshake(3 * US + number * 1500, rtt=8 * US)
    time = 20 * US
    step = 0
    while time < 180 * US:
        for number, connection in enumerate(connections):
            connection.exchange(time + number * 600, step % 2, 100 + 50 * (step % 5), rtt=5 * US)
        time += 8 * US
        step += 1
    for number, connection in enumerate(connections):
        connection.close(190 * US + number * 1500, rtt=8 * US)
    return connections


# A frame whose preamble starts as the reset ends reaches the port in its
# first cycle out of reset
def first_cycle_frame(case, port, time, tag, exact=True):
    server = "172.16.40.1"
    frame = build_tcp_frame(f"10.99.{port}.{tag}", server, 40000 + tag, 80, 1000 * tag, 0, ACK | PSH, 4096,
                            payload=bytes(64))
    return case.frame(port, time, frame, exact=exact)


def case_reset_domain(case, domain):
    case.comment(f"{domain} reset alone in mid-traffic, with traffic in the first cycle after it ends")
    shortened_aging(case)
    case.reset(domain, RESET_AT, RESET_LENGTH)
    release = RESET_AT + RESET_LENGTH
    if domain.startswith("rx"):
        first_cycle_frame(case, int(domain[2:]), release, 1)
    else:
        for port in range(8):
            first_cycle_frame(case, port, release + port * 8, 1)
    background(case)
    return 220 * US + IDLE_WAIT


def case_fifo_reset_one_side(case):
    case.comment("writer side alone (rx2) and then reader side alone (eng) reset with descriptors queued")
    shortened_aging(case)
    case.reset("rx2", RESET_AT, RESET_LENGTH)
    first_cycle_frame(case, 2, RESET_AT + RESET_LENGTH, 30)
    later = 140 * US + 300
    case.reset("eng", later, RESET_LENGTH)
    for port in range(8):
        first_cycle_frame(case, port, later + RESET_LENGTH + port * 8, 80 + port)

    # A burst on port 2 just before its writer reset leaves descriptors published
    for number in range(12):
        first_cycle_frame(case, 2, RESET_AT - 12 * 700 + number * 700, 10 + number, exact=False)

    # Traffic keeps arriving while the reader is held in reset
    for port in range(8):
        for number in range(4):
            first_cycle_frame(case, port, later + number * 700 + port * 40, 40 + 4 * port + number, exact=False)
    background(case)
    return 220 * US + IDLE_WAIT


def case_reset_eng_write_phase(case):
    case.comment("engine reset landing between a write's address and data phases")
    case.comment("tb align_eng_reset")
    shortened_aging(case)
    background(case)
    case.reset("eng", RESET_AT, 1 * US)
    return 220 * US + IDLE_WAIT


def case_time_base_restart(case):
    case.comment("the time base restarts when the PLL regains lock in mid-traffic")
    case.comment(f"tb pll_unlock {case.origin + RESET_AT} {RESET_LENGTH}")
    shortened_aging(case)
    background(case)
    return 220 * US + IDLE_WAIT


def case_counts_across_flush(case):
    case.comment("bad frames and drops counted on a port, then its link drops at the end of the burst")
    for name in ("drop", "flushed"):
        case.comment(f"inexact counter {name}")
    shortened_aging(case)
    client = client_address(case, 0, ("172.16.50.1", 80))
    connection = Connection(case, client, ("172.16.50.1", 80), tap=1)
    connection.handshake(3 * US, rtt=8 * US)
    good = build_tcp_frame(client[0], "172.16.50.1", client[1], 80, 1, 1, ACK, 100, payload=b"y" * 10)
    time = 30 * US
    for number in range(10):
        case.frame(2, time, good[:-4] + bytes([good[-4] ^ 1]) + good[-3:], fix_fcs=False)
        case.frame(2, time + 700, finish_frame(good[:40]))
        time += 2 * US
    # Every port at line rate into engine 0 overloads it, so ports drop descriptors
    fillers = [Filler(case, port, 0, server=("172.31.1.1", 9)) for port in range(8)]
    for number, filler in enumerate(fillers):
        filler.create(10 * US + number * 1000)
    burst = 60 * US
    end_of_burst = burst + 250 * US
    for filler in fillers:
        filler.run(burst, end_of_burst)
    case.link(2, end_of_burst + 200, "down")
    case.link(2, end_of_burst + 40 * US, "up")
    connection.ack_all(end_of_burst + 90 * US, 1)
    connection.close(end_of_burst + 100 * US, rtt=8 * US)
    return end_of_burst + 140 * US + IDLE_WAIT


def case_port_offset_drift(case):
    case.comment("one flow created on every port, clocks offset and drifting, to measure timestamp offsets")
    case.comment("tb sfd_ports 8")
    shortened_aging(case)
    drifts = [(100, 20), (-100, -20), (50, -40), (-50, 40), (80, 0), (-80, 0), (30, 60), (-30, -60)]
    for port, (ppm, drift) in enumerate(drifts):
        case.writer.clock(port, ppm, drift)
    # Three flows opened from every port, each port's client sending first
    connections = []
    for round_number in range(3):
        for port in range(8):
            server = ("172.16.6%d.%d" % (round_number, port + 1), 80)
            client = client_address(case, port % 2, server)
            connections.append(Connection(case, client, server, ports=(port, port ^ 1)))
    for number, connection in enumerate(connections):
        connection.handshake(5 * US + number * 5 * US + 3 * number, rtt=4 * US)
    for step in range(4):
        for number, connection in enumerate(connections):
            connection.exchange(130 * US + step * 60 * US + number * 2 * US, step % 2, 300, rtt=7 * US)
    for number, connection in enumerate(connections):
        connection.close(380 * US + number * 3 * US, rtt=8 * US)
    return 480 * US + IDLE_WAIT


CASES = {f"reset_{domain}": (lambda case, domain=domain: case_reset_domain(case, domain)) for domain in DOMAINS}
CASES.update({
    "fifo_reset_one_side": case_fifo_reset_one_side,
    "reset_eng_write_phase": case_reset_eng_write_phase,
    "time_base_restart": case_time_base_restart,
    "counts_across_flush": case_counts_across_flush,
    "port_offset_drift": case_port_offset_drift,
})


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the testbench's own stimulus cases")
    parser.add_argument("directory", nargs="?", default="tests/cases")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--expect", action="store_true", help="also write the reference model's .expect")
    options = parser.parse_args(arguments)
    os.makedirs(options.directory, exist_ok=True)
    for name in options.cases or sorted(CASES):
        if name not in CASES:
            print(f"gen_cases: unknown case {name}", file=sys.stderr)
            return 2
        case = CaseWriter(name, sum(name.encode()))
        end = CASES[name](case)
        path = os.path.join(options.directory, name + ".stim")
        with open(path, "w") as handle:
            handle.write(case.text(end))
        if options.expect:
            simulation = run_file(path)
            with open(path[:-5] + ".expect", "w") as handle:
                handle.write("\n".join(simulation.expect_lines()) + "\n")
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
