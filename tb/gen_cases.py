#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rttmodel.frames import ACK, PSH, SYN, build_tcp_frame, finish_frame, ip_value  # noqa: E402
from rttmodel.gen import (AGING, IDLE_WAIT, MIN_FRAME_NS, US, CaseWriter, Connection, Filler,  # noqa: E402
                          client_address, find_key, shortened_aging, write_stimulus)
from rttmodel.hashing import canonical, place  # noqa: E402

RESET_AT = 100 * US + 300
RESET_LENGTH = 3 * US
DOMAINS = ["sys", "eng", "mgmt_rx"] + [f"rx{port}" for port in range(8)]


# TRAFFIC
# Two flows on every tap, one per engine, exchanging data in both directions
# from 20 us to 180 us, so every domain is busy when a reset lands at 100 us.
# The two flows of a tap take turns so that no frame waits for another and
# each acknowledgment leaves before the next segment. A round trip of 3080 ns
# puts every sample 3 ticks or more from a code or bin boundary.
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
            connection.exchange(time + number * 3160, step % 2, 100 + 50 * (step % 5), rtt=3080)
        time += 10 * US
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
    case.pll_unlock(RESET_AT, RESET_LENGTH)
    shortened_aging(case)
    background(case)
    return 220 * US + IDLE_WAIT


def case_pll_unlock_write_phase(case):
    case.comment("PLL lock lost between a write's address and data phases in mid-traffic")
    case.comment("tb align_pll_unlock")
    case.comment("a descriptor published as the lock is lost may miss the flush at the loss, and the")
    case.comment("flush at the release then writes it a record of its own")
    case.comment("inexact trace flush records")
    case.pll_unlock(RESET_AT, RESET_LENGTH)
    shortened_aging(case)
    background(case)
    return 220 * US + IDLE_WAIT


def case_counts_across_flush(case):
    case.comment("bad frames and drops counted on a port, then its link drops at the end of the burst")
    for name in ("drop", "flushed"):
        case.comment(f"inexact counter {name}")
    case.comment("inexact trace flush records")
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


# ENGINE MODEL COUNTEREXAMPLES
# Every port at line rate into one engine from 14 us to 44 us queues about
# 75 descriptors, which take some 8 us to drain. Packets that arrive after
# the fillers stop are younger than every queued descriptor, so once the
# backlog is gone they issue in timestamp order, in consecutive frames when
# each comes from another FIFO.
BACKLOG_START = 14 * US
BACKLOG_END = 44 * US


def backlog(case, engine, start=BACKLOG_START, end=BACKLOG_END):
    fillers = [Filler(case, port, engine, server=("172.31.%d.1" % (engine + 4), 9)) for port in range(8)]
    for number, filler in enumerate(fillers):
        filler.create(5 * US + number * 1000)
    for filler in fillers:
        filler.run(start, end - MIN_FRAME_NS)


# A second key with the same hash: the client port changes by mask and the
# client address by mask << 16, which cancel in the hash's first fold
def same_hash_client(client, mask):
    return (ip_value(client[0]) ^ (mask << 16), client[1] ^ mask)


# A FIFO issues again only some frames after its last head, so a segment
# meant to issue right behind another of its flow comes in on another port
def rotated_send(connection, time, port):
    ports = connection.ports
    connection.ports = (port, ports[1])
    connection.send(time, 0, payload=6, flags=ACK | PSH, exact=True)
    connection.ports = ports


def placement(client, server):
    key, _ = canonical(client[0], client[1], ip_value(server[0]), server[1])
    return place(key)


def case_forward_n2_recreate(case):
    case.comment("two flows picked up mid-stream by back-to-back segments under a backlog, so")
    case.comment("each flow's second operation issues two frames behind its creation")
    shortened_aging(case)
    backlog(case, 0)
    connections = []
    for number, side in enumerate((0, 1)):
        server = ("172.16.70.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, 0, server), server, tap=number)
        connection.acked = [connection.next_seq[1], connection.next_seq[0]]
        connections.append((connection, side))
    # Each flow's segments rotate over four ports to issue every other frame
    time = BACKLOG_END
    for step in range(4):
        for number, (connection, side) in enumerate(connections):
            port = 2 * step + number
            connection.ports = (port, port)
            connection.send(time + step * MIN_FRAME_NS + number * 336, side, payload=6,
                            flags=ACK | PSH, exact=True)
    for number, (connection, side) in enumerate(connections):
        connection.ports = (2 * number, 2 * number + 1)
        connection.ack_all(BACKLOG_END + 30 * US + number * US, 1 - side)
        connection.exchange(BACKLOG_END + 50 * US + number * US, 1 - side, 400, rtt=11150)
        connection.close(BACKLOG_END + 80 * US + number * US, rtt=10 * US)
    return BACKLOG_END + 120 * US + IDLE_WAIT


def case_back_to_back_create(case):
    case.comment("sixteen new flows, six of them in one bucket, created in consecutive frames")
    case.comment("after a backlog, so each creation allocates a slot and an index place")
    case.comment("while the one or two ahead of it are still being written")
    shortened_aging(case)
    backlog(case, 0)
    server = ("172.16.71.1", 443)
    _, first_key = find_key(case, engine=0, server_ip=server[0], server_port=server[1])
    bucket = place(first_key).bucket
    taken = set()
    clients = []
    for number in range(16):
        shared = number % 3 == 0
        client, key = find_key(case, engine=0, bucket=bucket if shared else None,
                               server_ip=server[0], server_port=server[1], exclude=taken)
        taken.add(key)
        clients.append(client)
    connections = [Connection(case, client, server, ports=(number % 8, (number % 8) ^ 1))
                   for number, client in enumerate(clients)]
    for number, connection in enumerate(connections):
        wave, port = divmod(number, 8)
        connection.send(BACKLOG_END + wave * 800 + port * 40, 0, flags=SYN, exact=True)
    time = BACKLOG_END + 20 * US
    for connection in connections:
        connection.acked[1] = connection.next_seq[0]
        connection.send(time, 1, flags=SYN | ACK)
        connection.acked[0] = connection.next_seq[1]
        connection.send(time + 8 * US, 0)
        time += 2 * US
    for number, connection in enumerate(connections):
        connection.exchange(time + 10 * US + number * 3 * US, number % 2, 200, rtt=11000)
    for number, connection in enumerate(connections):
        connection.close(time + 50 * US + number * 2 * US, rtt=10 * US)
    return time + 150 * US + IDLE_WAIT


def case_probe_end_next_frame(case):
    case.comment("a data segment that starts a probe and the acknowledgment that ends it")
    case.comment("issue in consecutive frames after a backlog, once with the peer already")
    case.comment("seen and once with the acknowledgment as the peer's first packet of a")
    case.comment("flow picked up mid-stream")
    case.comment("inexact record rtt_min")
    shortened_aging(case)
    server = ("172.16.72.1", 80)
    seen = Connection(case, client_address(case, 0, server), server, tap=0)
    seen.handshake(3 * US, rtt=10 * US)
    server = ("172.16.72.2", 80)
    fresh = Connection(case, client_address(case, 0, server), server, tap=1)
    fresh.acked = [fresh.next_seq[1], fresh.next_seq[0]]
    backlog(case, 0)
    fresh.send(6 * US, 0, payload=6, flags=ACK | PSH)
    seen.send(BACKLOG_END, 0, payload=6, flags=ACK | PSH, exact=True)
    seen.ack_all(BACKLOG_END + 806, 1, exact=True)

    # An acknowledgment 128 ticks or more younger than the segment in flight
    # would wait for it to leave, so each comes about 100 ticks after its
    # segment. The segment must also be the head of an idle FIFO.
    fresh.send(BACKLOG_END + 2500, 0, payload=6, flags=ACK | PSH, exact=True)
    fresh.acked[1] = fresh.next_seq[0]
    fresh.send(BACKLOG_END + 3306, 1, payload=6, flags=ACK | PSH, exact=True)
    for number, connection in enumerate((seen, fresh)):
        connection.exchange(BACKLOG_END + 40 * US + number * US, 0, 300, rtt=11150)
        connection.close(BACKLOG_END + 70 * US + number * US, rtt=10 * US)
    return BACKLOG_END + 110 * US + IDLE_WAIT


def case_same_fp_retry(case):
    case.comment("two flows with one hash, so the second is tried at the first's index place")
    case.comment("and retried while the first's creation and its own are being written")
    shortened_aging(case)
    backlog(case, 0)
    server = ("172.16.73.1", 80)
    first_client = client_address(case, 0, server)
    second_client = same_hash_client(first_client, 0x35)
    assert placement(first_client, server).hash == placement(second_client, server).hash
    first = Connection(case, first_client, server, tap=0)
    second = Connection(case, second_client, server, tap=0)
    first.acked = [first.next_seq[1], first.next_seq[0]]
    second.acked = [second.next_seq[1], second.next_seq[0]]
    first.send(BACKLOG_END, 0, payload=6, flags=ACK | PSH, exact=True)
    second.send(BACKLOG_END + 300, 1, payload=6, flags=ACK | PSH, exact=True)
    rotated_send(second, BACKLOG_END + MIN_FRAME_NS, 2)
    rotated_send(first, BACKLOG_END + 2 * MIN_FRAME_NS, 4)
    for number, connection in enumerate((first, second)):
        connection.ack_all(BACKLOG_END + 30 * US + 80 + number * US, 1)
        connection.ack_all(BACKLOG_END + 32 * US + number * US, 0)
        connection.exchange(BACKLOG_END + 50 * US + number * US, number, 500, rtt=10900)
        connection.close(BACKLOG_END + 80 * US + number * US, rtt=10 * US)
    return BACKLOG_END + 120 * US + IDLE_WAIT


def case_same_fp_status_leak(case):
    case.comment("flow F0 is created from A, a packet of F1 with the same hash from B is tried")
    case.comment("at F0's slot in the next frame, and F0's next packet from A issues right")
    case.comment("behind it and must not see B as seen")
    shortened_aging(case)
    backlog(case, 0)
    server = ("172.16.74.1", 80)
    first_client = client_address(case, 0, server)
    second_client = same_hash_client(first_client, 0x4B)
    assert placement(first_client, server).hash == placement(second_client, server).hash
    first = Connection(case, first_client, server, tap=0)
    second = Connection(case, second_client, server, tap=0)
    first.acked = [first.next_seq[1], first.next_seq[0]]
    second.acked = [second.next_seq[1], second.next_seq[0]]
    first.send(BACKLOG_END, 0, payload=6, flags=ACK | PSH, exact=True)
    second.send(BACKLOG_END + 300, 1, payload=6, flags=ACK | PSH, exact=True)
    rotated_send(first, BACKLOG_END + MIN_FRAME_NS, 2)
    rotated_send(first, BACKLOG_END + 2 * MIN_FRAME_NS, 4)
    for number, connection in enumerate((first, second)):
        connection.ack_all(BACKLOG_END + 30 * US + number * US, 1 - number)
        connection.ack_all(BACKLOG_END + 32 * US + number * US, number)
        connection.exchange(BACKLOG_END + 50 * US + number * US, 1, 500, rtt=11150)
        connection.close(BACKLOG_END + 80 * US + number * US, rtt=10 * US)
    return BACKLOG_END + 120 * US + IDLE_WAIT


# EXPORT_FIRST_FRAME is the stimulus time at which the first frame of the
# export of slot 0 in its second idle period issues, one frame before its
# first SRAM read at engine clock edge 98,458 in a testbench run of this
# stimulus without the late segments. A descriptor reaches the engine about
# 700 ns after its frame starts, so the late segments arrive 160 ns into the
# export's three frames.
EXPORT_FIRST_FRAME = 1050112
DESCRIPTOR_LATENCY = 700


def export_race(case, recreate):
    shortened_aging(case)
    server = ("172.16.76.1", 80)
    first = Connection(case, client_address(case, 0, server), server, tap=0)
    first.handshake(3 * US, rtt=10 * US)
    first.exchange(20 * US, 0, 400, rtt=11000)

    # The flow's next segment reaches the engine while its export is in
    # flight, and so does the first segment of a new flow in the same bucket
    late = EXPORT_FIRST_FRAME - case.origin - DESCRIPTOR_LATENCY + 160
    first.send(late, 0, payload=6, flags=ACK | PSH, exact=True)

    # The testbench fails the case unless that segment's descriptor reaches
    # the head of its FIFO while an export runs in engine 0
    case.comment(f"tb arrive_during_export 0 {first.ports[0]} {late + case.origin}")
    connections = [first]
    if recreate:
        alternating_burst(case)
        bucket = place(first.key).bucket
        client, _ = find_key(case, engine=0, bucket=bucket, server_ip=server[0], server_port=server[1],
                             exclude={first.key})
        second = Connection(case, client, server, tap=1)
        second.acked = [second.next_seq[1], second.next_seq[0]]
        second.send(late + 40, 0, payload=6, flags=ACK | PSH, exact=True)
        connections.append(second)
    for number, connection in enumerate(connections):
        connection.ack_all(late + 20 * US + number * US, 1)
        connection.exchange(late + 40 * US + number * US, 1, 300, rtt=11000)
        connection.close(late + 70 * US + number * US, rtt=10 * US)
    return late + 110 * US + IDLE_WAIT


# In engine 1, after a backlog, a flow's segments and acknowledgments issue
# in consecutive frames, so every operation has the two ahead of it on its
# slot and each changes the probe state the next one must see: start, end
# and reserve, release, start again. A FIFO issues again only some frames
# after its last head, so the flow's packets rotate over four ports.
def alternating_burst(case):
    server = ("172.16.78.1", 80)
    connection = Connection(case, client_address(case, 1, server), server, tap=0)
    connection.handshake(4 * US, rtt=10 * US)
    backlog(case, 1)
    time = BACKLOG_END
    for step in range(6):
        connection.ports = (2 * step % 4, 2 * step % 4 + 1)
        connection.send(time, 0, payload=6, flags=ACK | PSH, exact=True)
        connection.ack_all(time + 2406, 1, exact=True)
        time += 2406 + MIN_FRAME_NS
    connection.ports = (0, 1)
    connection.close(BACKLOG_END + 40 * US, rtt=10 * US)


# The M6 counterexample with its export step. F1 shares F0's hash, its
# segment from B meets F0's slot just before F0's idle export and is
# rejected there, and its segment from A reaches the engine during the
# export. F0 is set up as in export_race, so its export starts at
# EXPORT_FIRST_FRAME.
def case_same_fp_export(case):
    case.comment("two flows with one hash: the second is rejected at the first's slot from B")
    case.comment("just before the first's idle export, and its segment from A arrives during")
    case.comment("the export")
    shortened_aging(case)
    server = ("172.16.76.1", 80)
    first = Connection(case, client_address(case, 0, server), server, tap=0)
    first.handshake(3 * US, rtt=10 * US)
    first.exchange(20 * US, 0, 400, rtt=11000)
    second = Connection(case, same_hash_client((first.client_ip, first.client_port), 0x35), server, tap=0)
    assert placement((second.client_ip, second.client_port), server).hash == place(first.key).hash
    second.acked = [second.next_seq[1], second.next_seq[0]]
    late = EXPORT_FIRST_FRAME - case.origin - DESCRIPTOR_LATENCY + 160
    second.send(late - 3 * MIN_FRAME_NS, 1, payload=6, flags=ACK | PSH, exact=True)
    second.send(late, 0, payload=6, flags=ACK | PSH, exact=True)
    case.comment(f"tb arrive_during_export 0 {second.ports[0]} {late + case.origin}")
    second.ack_all(late + 20 * US, 1)
    second.exchange(late + 40 * US, 1, 300, rtt=11000)
    second.close(late + 70 * US, rtt=10 * US)
    return late + 110 * US + IDLE_WAIT


def case_export_waiting_packet(case):
    case.comment("a segment of a flow reaches the engine while the flow's idle export is in")
    case.comment("flight, waits for the export's last frame and starts the flow again")
    return export_race(case, recreate=False)


def case_export_recreate(case):
    case.comment("while a flow's idle export is in flight, its next segment and a new flow in")
    case.comment("the same bucket wait, then take the freed index place one frame apart, and")
    case.comment("in the other engine one flow's operations follow each other frame by frame")
    return export_race(case, recreate=True)


def case_export_pending(case):
    case.comment("three flows go idle with an event of A still pending, a retransmission, a")
    case.comment("spurious retransmission and a reorder, so each record carries the pending")
    case.comment("event in its counts")
    shortened_aging(case)
    connections = []
    for number in range(3):
        server = ("172.16.77.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, number % 2, server), server, tap=number)
        connection.handshake(3 * US + number * 2 * US, rtt=10 * US)
        connections.append(connection)
    retransmitted, spurious, reordered = connections
    time = 30 * US

    # Retransmission: B acknowledges only the first of two segments, twice,
    # which frees the probe, and A resends the second
    retransmitted.send(time, 0, payload=300, flags=ACK | PSH)
    covered = retransmitted.next_seq[0]
    retransmitted.send(time + 2 * US, 0, payload=300, flags=ACK | PSH)
    retransmitted.send(time + 12 * US, 1, ack=covered)
    retransmitted.send(time + 14 * US, 1, ack=covered)
    retransmitted.send(time + 36 * US, 0, payload=300, flags=ACK | PSH, seq=covered)

    # Spurious: the resent segment was already acknowledged by B
    start = spurious.next_seq[0]
    spurious.exchange(time + 2 * US, 0, 300, rtt=11000)
    spurious.send(time + 32 * US, 1, payload=200, flags=ACK | PSH)
    spurious.send(time + 38 * US, 0, payload=300, flags=ACK | PSH, seq=start)

    # Reorder: A skips a segment, B's probe goes out, then the missing one arrives
    reordered.send(time + 4 * US, 0, payload=300, flags=ACK | PSH)
    reordered.ack_all(time + 16 * US, 1)
    gap = reordered.next_seq[0]
    reordered.send(time + 20 * US, 0, payload=300, flags=ACK | PSH, seq=(gap + 300) & 0xFFFFFFFF, advance=False)
    reordered.next_seq[0] = (gap + 600) & 0xFFFFFFFF
    reordered.send(time + 34 * US, 1, payload=200, flags=ACK | PSH)
    reordered.send(time + 40 * US, 0, payload=300, flags=ACK | PSH, seq=gap, advance=False)
    return time + 60 * US + IDLE_WAIT


# MANAGEMENT PORT
def case_mdio_access(case):
    case.comment("clause 22 writes and reads through the MDIO register while a flow runs,")
    case.comment("each read checked against the PHY model's register")
    shortened_aging(case)
    server = ("172.16.75.1", 80)
    connection = Connection(case, client_address(case, 1, server), server, tap=2)
    connection.handshake(3 * US, rtt=10 * US)
    accesses = [("write", 1, 4, 0x01E1), ("read", 1, 4, None), ("read", 1, 2, None),
                ("write", 3, 9, 0x0300), ("read", 3, 9, None), ("read", 31, 31, None),
                ("write", 0, 0, 0x1140), ("read", 0, 1, None)]
    for number, (access, phy, register, data) in enumerate(accesses):
        case.mdio(20 * US + number * 50 * US, access, phy, register, data)
    time = 30 * US
    while time < 420 * US:
        connection.exchange(time, 0, 300, rtt=11000)
        time += 40 * US
    connection.close(430 * US, rtt=10 * US)
    return 470 * US + IDLE_WAIT


# Reads of a missing register and writes to read-only ones, every setting
# restated with the value in force, a snapshot and a clear of the trace
# overflow, and then a forced export of both engines while their flows are
# quiet. The flows come back afterwards as new flows.
REGISTER_SCRIPT = [
    ("read", 0x0008, None, 1), ("read", 0x01F5, None, 1), ("write", 0x0000, 0x1, 2),
    ("write", 0x0030, 0x1, 2), ("write", 0x0021, 0x1, 2), ("write", 0x0003, 0x0, 0),
    ("write", 0x0010, 0x0252, 0), ("write", 0x0011, 0x54540001, 0), ("write", 0x0012, 0xC000020A, 0),
    ("write", 0x0013, 0xFFFF, 0), ("write", 0x0014, 0xFFFFFFFF, 0), ("write", 0x0015, 0xC0000201, 0),
    ("write", 0x0016, 0xB798B798, 0), ("write", 0x0017, 0xB799, 0), ("write", 0x0018, 0x0C0F10, 0),
    ("write", 0x0019, 12, 0),
    ("write", 0x0002, 0x1, 0), ("read", 0x0030, None, 0), ("write", 0x0002, 0x4, 0),
    ("read", 0x0300, None, 0), ("read", 0x0020, None, 0),
]


def case_register_commands(case):
    case.comment("register accesses with every command status, settings restated, a snapshot,")
    case.comment("then a forced export of both engines while their flows are quiet")
    shortened_aging(case)
    connections = []
    for number in range(6):
        server = ("172.16.79.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, number % 2, server), server, tap=number % 4)
        connection.handshake(3 * US + number * 2 * US, rtt=10 * US)
        connection.exchange(30 * US + number * 2 * US, number % 2, 300, rtt=11000)
        connections.append(connection)
    for number, (access, address, data, status) in enumerate(REGISTER_SCRIPT):
        case.register(60 * US + number * 4 * US, access, address, data, status)
    case.register(160 * US, "write", 0x0002, 0x2)
    for number, connection in enumerate(connections):
        connection.exchange(220 * US + number * 2 * US, 1 - number % 2, 200, rtt=11000)
        connection.close(250 * US + number * 2 * US, rtt=10 * US)
    return 300 * US + IDLE_WAIT


# OVERLOAD ACCOUNT
# Every port at line rate into engine 0 for 300 us drops descriptors. The
# fillers send pure acknowledgments, so no record depends on which ones are
# dropped, and the testbench's monitor accounts for every descriptor.
def case_overload_account(case):
    case.comment("every port at line rate into engine 0, and each descriptor offered is popped,")
    case.comment("dropped or flushed, and counted")
    case.comment("tb monitor")
    shortened_aging(case)
    fillers = [Filler(case, port, 0, server=("172.31.10.1", 9)) for port in range(8)]
    for number, filler in enumerate(fillers):
        filler.create(5 * US + number * 1000)
    for filler in fillers:
        filler.run(20 * US, 320 * US)
    case.comment("which descriptors meet a full FIFO depends on cycle timing, and the")
    case.comment("testbench accounts for every one")
    case.comment("inexact counter drop")
    return 380 * US + IDLE_WAIT


# Sixteen flows of engine 0 go idle and are exported at the start of their
# second idle period, while fillers on four ports keep heads waiting in
# engine 0. The fillers' own flows are active in every period until the
# traffic ends, so no record depends on where an export falls among them.
def case_export_during_traffic(case):
    case.comment("sixteen idle flows of engine 0 leave while four ports at line rate keep heads")
    case.comment("waiting, so packets are fetched and wait while export frames issue")
    case.comment("tb monitor")
    shortened_aging(case)
    for number in range(16):
        server = ("172.16.80.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, 0, server), server, tap=number % 4)
        connection.handshake(5 * US + number * 2 * US, rtt=10 * US)
        connection.exchange(60 * US + number * 2 * US, 0, 100, rtt=10 * US)
    fillers = [Filler(case, port, 0, server=("172.31.11.1", 9)) for port in (0, 2, 4, 6)]
    for number, filler in enumerate(fillers):
        filler.create(2 * US + number * 1000)
    period = 8 * (1 << AGING)
    for filler in fillers:
        filler.run(2 * period - 100 * US, 2 * period + 40 * US)
    return 2 * period + 80 * US + IDLE_WAIT


# Ninety-six idle flows of engine 0 leave one after another at the start of
# their second idle period, and each export deletes an index entry. Eight
# flows open during that run, each with the hash of a resident flow, at
# phases 93 ns apart across the seven frames of one export, so each first
# lookup finds the resident flow, is rejected and marks its slot. Sixty-four
# half-open flows on two more ports keep heads waiting. With marks that every
# delete clears, the case still passes the rejection part: exports paced by
# export credit leave frames in which a rejected head is looked up again
# before the next delete.
def case_marks_during_export(case):
    case.comment("flows open with the hash of a resident flow while 96 idle flows of their engine")
    case.comment("are exported one after another, so each head is rejected once at the resident")
    case.comment("flow's slot and then creates its flow, and the engine never waits")
    case.comment("tb monitor")
    shortened_aging(case)
    for number in range(96):
        server = ("172.16.81.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, 0, server), server, tap=number % 4)
        connection.handshake(5 * US + number * 2 * US, rtt=10 * US)
    period = 8 * (1 << AGING)
    for number in range(8):
        server = ("172.16.82.%d" % (number + 1), 80)
        first_client = client_address(case, 0, server)
        second_client = same_hash_client(first_client, 0x35)
        assert placement(first_client, server).hash == placement(second_client, server).hash
        first = Connection(case, first_client, server, tap=1)
        second = Connection(case, second_client, server, tap=2)
        first.handshake(250 * US + number * 2 * US, rtt=10 * US)
        first.exchange(2 * period - 120 * US + number * 2 * US, 0, 100, rtt=10 * US)
        second.handshake(2 * period + 20 * US + number * (5 * US + 93), rtt=10 * US)
        first.exchange(2 * period + 200 * US + number * 2 * US, 0, 100, rtt=10 * US)
        second.exchange(2 * period + 230 * US + number * 2 * US, 0, 100, rtt=10 * US)

    # New flows on two more ports keep heads waiting behind the rejected ones
    for number in range(64):
        server = ("172.16.83.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, 0, server), server, tap=1 + 2 * (number % 2))
        connection.send(2 * period + 18 * US + number * 600, 0, flags=SYN)
    return 2 * period + 300 * US + IDLE_WAIT


# SIX FLOWS WITH ONE HASH
# Keys whose x0 collide have one hash: the client address steps by d and the
# server address by rotr(d, 16). Six such SYNs on port 0, 4 us apart, all
# give engine 0, bucket 3431 and fingerprint 124, with checks 6, 5, 0, 3, 10
# and 9. Flow d is rejected at the d flows before it and then created, so
# the sixth meets five false matches. Its first four rejections fill the
# FIFO's marks, and the fifth pops it as untracked. An unrelated SYN of
# engine 0 waits behind it on port 0 and another on port 1, which are then
# created. The longest wait of the engine without a pop is that of flow 4
# or of the sixth, five issues of port 0 about 533 ns apart, so the monitor
# fails a wait beyond 4 us. A forced export then sends every record.
SAME_HASH_WAIT_NS = 4000


def case_same_fp_marks_full(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("six flows with one hash on port 0, so the sixth meets five false matches and")
    case.comment("pops untracked at its fifth rejection, and the two SYNs behind it create")
    case.comment("their flows at once")
    case.comment("tb monitor")
    case.comment(f"tb monitor_stall_ns {SAME_HASH_WAIT_NS}")
    shortened_aging(case)
    connections = []
    for number in range(6):
        client = (ip_value(f"10.112.0.{number}"), 5555)
        server = (f"198.{112 + number}.0.0", 80)
        where = placement(client, server)
        assert (where.engine, where.bucket, where.fingerprint) == (0, 3431, 124)
        assert where.check == (6, 5, 0, 3, 10, 9)[number]
        connections.append(Connection(case, client, server, tap=0))
    for number, connection in enumerate(connections):
        connection.send(5 * US + number * 4 * US, 0, flags=SYN, exact=True)
    server = ("172.16.84.1", 80)
    behind = Connection(case, client_address(case, 0, server), server, tap=0)
    beside = Connection(case, client_address(case, 0, server), server, ports=(1, 0))
    for connection in (behind, beside):
        assert connection.placement.fingerprint != 124
    behind.send(26 * US, 0, flags=SYN, exact=True)
    beside.send(26 * US + 500, 0, flags=SYN, exact=True)
    case.register(40 * US, "write", 0x0002, 0x2)
    return 110 * US


# FORCED EXPORT DURING A SWEEP
# Three flows, then a forced export, whose sweep exports them from word 0 of
# the bitmap and goes on through the other 511 words, about 38 us in all.
# Three new flows open 5 us after the command and take slots 3 to 5, which
# the sweep has passed. A second command 8.8 us after the first is taken
# while the first sweep runs, and the sweep after it exports the new flows.
# Both commands return status 0, and every record leaves in the run, long
# before the idle scan could export a flow.
FORCED_AT = 40 * US
FORCED_AGAIN = 8800


def case_forced_export_during_sweep(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("three flows and a forced export, then three new flows in slots the sweep has")
    case.comment("passed, and a second forced export while the first sweep runs")
    shortened_aging(case)
    server = ("172.16.85.1", 80)
    for number in range(3):
        connection = Connection(case, client_address(case, 0, server), server, tap=number)
        connection.handshake(5 * US + number * 2 * US, rtt=10 * US)
        connection.exchange(20 * US + number * 2 * US, 0, 300, rtt=10 * US)
    case.register(FORCED_AT, "write", 0x0002, 0x2)
    for number in range(3):
        connection = Connection(case, client_address(case, 0, server), server, tap=number + 1)
        connection.handshake(FORCED_AT + 5 * US + number * 300, rtt=1 * US)
    case.register(FORCED_AT + FORCED_AGAIN, "write", 0x0002, 0x2)
    return FORCED_AT + 100 * US


# SCAN FAR BEHIND
# With an idle shift of 15 a period is 262 us and slot s falls due at tick
# 2 s of it, so the slots of 240 flows of engine 0 fall due within 4 us of
# each other, and those of 120 flows of engine 1 with them. The flows are
# exported at the start of their second idle period, seven frames each and
# sharing the export credit, which takes engine 0 about 200 us. The due
# slot then runs up to 12,700 slots ahead of the idle scan, more than half
# a period, and the linger scan falls behind the same way. Consecutive SYNs
# of one engine come 256 ns apart on three ports, so no two of them take
# their slots in either order and every record keeps its own export time.
# The compare lets an export lag the model's decision without a bound, so
# the case bounds the lag by 2,000 ticks. The exports that keep to the model
# lag it by 200 to 1,000 ticks, and a scan that waits for its due slot to
# come round is about half a period (16,384 ticks) late. A linger scan that
# stops makes the exports of that time shorter than seven frames, so they
# come before the model's decision. The run ends 60 us after the model's
# last record is due to leave.
SCAN_LAG_LIMIT = 2000


def case_scan_lag(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("240 new flows of engine 0 and 120 of engine 1 go idle together, so their")
    case.comment("exports put each scan more than half a period behind its due slot")
    case.comment(f"export lag at most {SCAN_LAG_LIMIT}")
    shortened_aging(case, aging=15, linger=14)
    for engine, count, ports in ((0, 240, (0, 2, 4)), (1, 120, (1, 3, 5))):
        for number in range(count):
            server = ("172.16.%d.%d" % (86 + engine * 2 + number // 200, number % 200 + 1), 80)
            connection = Connection(case, client_address(case, engine, server), server,
                                    ports=(ports[number % 3], 6 + engine))
            connection.send(5 * US + number * 256 + engine * 128, 0, flags=SYN, exact=True)
    return 5 * US + 61 * US + 2 * 8 * (1 << 15) + 180 * US


# SNAPSHOT UNDER TRAFFIC
# From 60 us to 100 us every port runs at line rate in slots of one 64-byte
# frame. Every other slot of a tap carries a 6-byte segment, its four flows
# taking turns and each flow changing sides at each turn, and the
# acknowledgment leaves the other port five slots later, which ends the
# probe that the segment started. Both engines thus take about three
# packets and one and a half RTT samples per microsecond. Every other slot
# is filled with a frame that the parser drops (bad FCS, UDP, runt, UDP in
# turn), so every port counts a frame in each 672 ns and steps five of its
# receive counters. The snapshot command goes out at 80 us and the
# statistics are read 80 us later. The flows close from 120 us, because a
# close that ends within a microsecond or two of a linger visit (every
# 262 us) leaves a period earlier or later in the design than in the model.
SNAPSHOT_COMMAND = 80 * US
SNAPSHOT_TRAFFIC = (60 * US, 100 * US)


def snapshot_fillers(case, client):
    udp = build_tcp_frame(client[0], "172.16.95.1", client[1], 53, 0, 0, 0, 0, protocol=17)
    good = build_tcp_frame(client[0], "172.16.95.1", client[1], 80, 1, 1, ACK, 100, payload=bytes(6))
    bad_fcs = good[:-4] + bytes([good[-4] ^ 1]) + good[-3:]
    runt = finish_frame(good[:50])
    return [(bad_fcs, False), (udp, True), (runt, True), (udp, True)]


def case_snapshot_under_traffic(case):
    case.comment("a snapshot taken in dense traffic on every port and both engines, read after")
    case.comment("traffic has gone on, and compared with the model at the design's latch time")
    shortened_aging(case)
    case.writer.sram(0, 31)
    case.writer.sram(1, 32)
    connections = []
    for tap in range(4):
        for number in range(4):
            server = (f"172.16.{90 + tap}.{number + 1}", 80)
            connections.append(Connection(case, client_address(case, number % 2, server), server, tap=tap))
    for number, connection in enumerate(connections):
        connection.handshake(3 * US + number * 1500, rtt=8 * US)

    start, end = SNAPSHOT_TRAFFIC
    for tap in range(4):
        group = connections[4 * tap:4 * tap + 4]
        time = start + tap * 250
        turn = 0
        while time < end:
            group[turn % 4].exchange(time, (turn // 4) % 2, 6, rtt=4 * MIN_FRAME_NS)
            turn += 1
            time += 2 * MIN_FRAME_NS
    fillers = snapshot_fillers(case, client_address(case, 0, ("172.16.95.1", 80)))
    for port in range(8):
        time = start + (port // 2) * 250
        turn = 0
        while time < end:
            frame, fix_fcs = fillers[turn % len(fillers)]
            if case.frame(port, time, frame, fix_fcs=fix_fcs, optional=True) is not None:
                turn += 1
            time += MIN_FRAME_NS
    case.event("snapshot", SNAPSHOT_COMMAND, SNAPSHOT_COMMAND + case.origin,
               SNAPSHOT_COMMAND + 80 * US + case.origin)
    for number, connection in enumerate(connections):
        connection.close(120 * US + number * 1500, rtt=8 * US)
    return 240 * US + IDLE_WAIT


# REGISTER COMMANDS AGAINST THE DOMAINS THEY MEET
# A request acts about 1.3 us after it leaves the host: a PORT_FORCE write
# blocks its port between 1,266 and 1,366 ns, where a 64-byte frame that
# starts 600 to 700 ns after the request offers its descriptor, and a
# COMMAND bit 3 write asserts the engines' reset at 1,693 ns. Each case sweeps the event that must meet the
# command across that point in small steps, so no single cycle decides it.
COMMAND = 0x0002
PORT_FORCE = 0x0003
TRACE_STATUS = 0x0300
TRACE_HI = 0x0302
TRACE_LO = 0x0303
TRACE_TAKE = 0x40


def trace_takes(count):
    commands = []
    for _ in range(count):
        commands += [("write", COMMAND, TRACE_TAKE), ("read", TRACE_HI, None), ("read", TRACE_LO, None)]
    return commands


# The first request with a write also reads the kept number, which takes a
# round trip, so a harmless write goes first
def synchronize(case, time):
    case.request(time, [("write", PORT_FORCE, 0)])


def case_trace_take_meets_store(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("a trace take on an empty ring while a spurious retransmission's record is stored,")
    case.comment("its SFD 400 to 560 ns after the request in 2 ns steps, one request each: every")
    case.comment("take gives the whole record, or zero in both words with the record left")
    shortened_aging(case)
    server = ("172.16.96.1", 80)
    connection = Connection(case, client_address(case, 0, server), server, tap=0)
    connection.handshake(3 * US, rtt=8 * US)
    start = connection.next_seq[1]
    connection.exchange(30 * US, 1, 6, rtt=4 * US)
    case.request(45 * US, trace_takes(42) + [("read", TRACE_STATUS, 0)])
    time = 60 * US
    for sfd in range(400, 561, 2):
        case.request(time, [("write", COMMAND, TRACE_TAKE), ("read", TRACE_HI, None), ("read", TRACE_LO, None),
                            ("read", TRACE_STATUS, None)])
        connection.send(time + sfd - 56, 1, payload=6, flags=ACK | PSH, seq=start, advance=False, exact=True)
        case.request(time + 5 * US, trace_takes(2))
        time += 10 * US
    connection.close(time + 10 * US, rtt=8 * US)
    return time + 40 * US + IDLE_WAIT


# A new flow's SYN on the forced port, timed by its start after the request.
# The default idle time keeps the flows in their engines to the end, so
# which SYNs make a flow shows only in the counters, and the testbench
# accounts for every frame counted.
def port_force_sweep(case, sweeps, server_net):
    time = 20 * US
    synchronize(case, time)
    time += 10 * US
    for number, (port, offset) in enumerate(sweeps):
        server = (f"172.16.{server_net}.{number % 250 + 1}", 80 + number // 250)
        connection = Connection(case, client_address(case, number % 2, server), server, ports=(port, port ^ 1))
        case.request(time, [("write", PORT_FORCE, 1 << port)])
        connection.send(time + offset, 0, flags=SYN, exact=True)
        case.request(time + 4 * US, [("write", PORT_FORCE, 0)])
        time += 8 * US
    return time + 20 * US


def force_directives(case):
    case.param("REJOIN_SHIFT", 8)
    for name in ("frames", "new_flow", "flushed"):
        case.comment(f"inexact counter {name}")
    case.comment("inexact trace flush records")


def case_port_force_frame_end(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("PORT_FORCE = 1 << p while a new flow's SYN ends on port p, the SYN 560 to 720 ns")
    case.comment("after the request in 1 ns steps on port 2 and 600 to 700 ns on port 5: every")
    case.comment("frame counted good offers a descriptor that is served, flushed or dropped and counted")
    case.comment("tb account_frames")
    force_directives(case)
    sweeps = [(2, offset) for offset in range(560, 721)] + [(5, offset) for offset in range(600, 701)]
    return port_force_sweep(case, sweeps, 97)


def case_port_force_flush_records(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("PORT_FORCE = 1 << p with a new flow's SYN on port p 540 to 720 ns after the request")
    case.comment("in 1 ns steps, so its descriptor may be published after the first flush: the")
    case.comment("port's flush records hold every descriptor counted as flushed")
    force_directives(case)
    return port_force_sweep(case, [(3, offset) for offset in range(540, 721)], 98)


# Every engine reset clears the ring, so the host takes the records of each
# reset before the next one
def case_eng_reset_flush_records(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("COMMAND bit 3 first with every descriptor FIFO empty, then with a new flow's SYN on")
    case.comment("port 4 960 to 1,060 ns after the request in 4 ns steps: each port writes a flush")
    case.comment("record at each reset, port 0 included, and the records hold every descriptor")
    case.comment("counted as flushed")
    case.param("REJOIN_SHIFT", 12)
    for name in ("frames", "new_flow", "flushed", "drop"):
        case.comment(f"inexact counter {name}")
    case.comment("inexact trace flush records")
    time = 60 * US
    synchronize(case, time - 10 * US)
    offsets = [None] + list(range(960, 1061, 4))
    for number, offset in enumerate(offsets):
        case.request(time, [("write", COMMAND, 0x8)])
        if offset is not None:
            server = ("172.16.99.%d" % (number + 1), 80)
            connection = Connection(case, client_address(case, number % 2, server), server, ports=(4, 5))
            connection.send(time + offset, 0, flags=SYN, exact=True)
        case.request(time + 20 * US, trace_takes(14))
        time += 40 * US
    return time + 20 * US


def case_sys_reset_command_response(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("a request {write COMMAND = 0x20, read ID} under the kept number + 1, twice: each")
    case.comment("response leaves whole, 70 bytes with a good FCS, before the sys_clk reset")
    shortened_aging(case)
    synchronize(case, 20 * US)
    case.request(40 * US, [("write", COMMAND, 0x20), ("read", 0x0000, 0x52545402)])
    case.request(300 * US + 37, [("write", COMMAND, 0x20), ("read", 0x0000, 0x52545402)])
    return 600 * US


def case_engine_registers_power_on(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("four conversations of engine 0 and a snapshot, which reads 4 flows in use, then")
    case.comment("reset_n low for 1 us: before any snapshot SNAP_COUNT, SNAP_TIME and every")
    case.comment("ENGINE register read 0")
    shortened_aging(case)
    for number in range(4):
        server = ("172.16.100.%d" % (number + 1), 80)
        connection = Connection(case, client_address(case, 0, server), server, tap=number)
        connection.handshake(3 * US + number * 2 * US, rtt=8 * US)
        connection.exchange(30 * US + number * 2 * US, 0, 100, rtt=8 * US)
    case.request(60 * US, [("write", COMMAND, 0x1)])
    case.request(70 * US, [("read", 0x0030, 1), ("read", 0x0200, 4), ("read", 0x0210, 0)])
    case.reset("por", 80 * US, 1 * US)
    case.request(90 * US, [("read", address, 0) for address in (0x0030, 0x0031, 0x0032)]
                 + [("read", 0x0200 + index, 0) for index in range(32)])
    return 200 * US



# LINK CHANGE DURING AN ENGINE RESET
# In the testbench a COMMAND bit 3 request asserts the trace's reset 2,673
# to 2,679 ns after its stimulus time and holds it for 64 to 75 ns, and a
# port's link change record reaches the trace about 1,065 ns after its link
# goes down in the stimulus. A link lost 1,610 to 1,675 ns after the request
# has its record reach the trace while the reset is asserted, one lost up to
# 1,605 ns before it, which the reset clears with the ring, and one lost
# from 1,680 ns after the release. The sweep puts the loss from 1,560 to
# 1,760 ns in 5 ns steps, one reset each, on three ports in turn.
#
# After each reset the ring holds the reset record, one flush record of
# every port and the link change record if it came during the reset or
# after it. TRACE_STATUS is checked where that count is certain: 9 where the
# record comes at least 21 ns before the reset, 10 from 1,625 to 1,720 ns.
# Near the assertion the record may be cleared or kept. From about 1,740 ns
# the port's disable reaches the engines after they enable it again, which
# adds a flush record of the port, so the count may be 10 or 11.
TRACE_LOST = 0x0301
LINK_SWEEP = range(1560, 1761, 5)
LINK_PORTS = (1, 6, 3)
LINK_CLEARED_UNTIL = 1590
LINK_KEPT = (1625, 1720)


def link_sweep_count(offset):
    if offset <= LINK_CLEARED_UNTIL:
        return 9
    if LINK_KEPT[0] <= offset <= LINK_KEPT[1]:
        return 10
    return None


def case_link_change_meets_eng_reset(case):
    case.comment("written by tb/gen_cases.py")
    case.comment("COMMAND bit 3 with every port up and idle, and port p's link lost 1,560 to 1,760 ns")
    case.comment("after the request in 5 ns steps, one reset each on ports 1, 6 and 3 in turn: a link")
    case.comment("change record that reaches the trace during the reset enters the ring after the")
    case.comment("release, TRACE_STATUS counts it where the count is certain, and TRACE_LOST stays 0")
    case.comment("the model's link detection is set so that its loss meets the reset as in the")
    case.comment("testbench, whose management and receive paths both lag the stimulus by about 1 us")
    case.comment("a port lost soon after the release may add a flush record, or be covered by the")
    case.comment("release's one")
    case.comment("inexact trace flush records")
    case.param("REJOIN_SHIFT", 8)
    case.param("LINK_DETECT_NS", 87)
    time = 20 * US
    synchronize(case, time)
    time += 10 * US
    for number, offset in enumerate(LINK_SWEEP):
        port = LINK_PORTS[number % len(LINK_PORTS)]
        case.request(time, [("write", COMMAND, 0x8)])
        case.link(port, time + offset, "down")
        case.request(time + 5 * US, [("read", TRACE_STATUS, link_sweep_count(offset)), ("read", TRACE_LOST, 0)]
                     + trace_takes(11))
        case.link(port, time + 26 * US, "up")
        case.request(time + 32 * US, [("read", TRACE_STATUS, 2), ("read", TRACE_LOST, 0)] + trace_takes(3))
        time += 50 * US
    return time

CASES = {f"reset_{domain}": (lambda case, domain=domain: case_reset_domain(case, domain)) for domain in DOMAINS}
CASES.update({
    "fifo_reset_one_side": case_fifo_reset_one_side,
    "reset_eng_write_phase": case_reset_eng_write_phase,
    "time_base_restart": case_time_base_restart,
    "pll_unlock_write_phase": case_pll_unlock_write_phase,
    "counts_across_flush": case_counts_across_flush,
    "port_offset_drift": case_port_offset_drift,
    "forward_n2_recreate": case_forward_n2_recreate,
    "back_to_back_create": case_back_to_back_create,
    "probe_end_next_frame": case_probe_end_next_frame,
    "same_fp_retry": case_same_fp_retry,
    "same_fp_status_leak": case_same_fp_status_leak,
    "export_waiting_packet": case_export_waiting_packet,
    "same_fp_export": case_same_fp_export,
    "export_recreate": case_export_recreate,
    "export_pending": case_export_pending,
    "mdio_access": case_mdio_access,
    "register_commands": case_register_commands,
    "snapshot_under_traffic": case_snapshot_under_traffic,
    "overload_account": case_overload_account,
    "export_during_traffic": case_export_during_traffic,
    "marks_during_export": case_marks_during_export,
    "same_fp_marks_full": case_same_fp_marks_full,
    "forced_export_during_sweep": case_forced_export_during_sweep,
    "scan_lag": case_scan_lag,
    "trace_take_meets_store": case_trace_take_meets_store,
    "port_force_frame_end": case_port_force_frame_end,
    "port_force_flush_records": case_port_force_flush_records,
    "eng_reset_flush_records": case_eng_reset_flush_records,
    "sys_reset_command_response": case_sys_reset_command_response,
    "engine_registers_power_on": case_engine_registers_power_on,
    "link_change_meets_eng_reset": case_link_change_meets_eng_reset,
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
        print(write_stimulus(case, end, options.directory, options.expect))
    return 0


if __name__ == "__main__":
    sys.exit(main())
