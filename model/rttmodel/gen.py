import argparse
import bisect
import importlib
import importlib.util
import os
import random
import sys

from .frames import (ACK, FIN, PSH, RST, SYN, TcpOptions, build_raw_frame,
                     build_tcp_frame, finish_frame, ip_value)
from .hashing import canonical, other_bucket, place
from .stim import Writer

BYTE_NS = 8
GAP_BYTES = 12
PREAMBLE_BYTES = 8
MIN_FRAME_NS = (PREAMBLE_BYTES + 64 + GAP_BYTES) * BYTE_NS
US = 1000
START = 50 * US


def wire_ns(frame):
    return (PREAMBLE_BYTES + len(frame) + GAP_BYTES) * BYTE_NS


class CaseWriter:
    def __init__(self, name, seed=1):
        self.name = name
        self.writer = Writer()
        self.random = random.Random(seed)
        self.intervals = [[] for _ in range(8)]
        self.items = []
        self.frames = 0
        self.origin = START

    def comment(self, text):
        self.writer.comment(text)

    def param(self, name, value):
        self.writer.param(name, value)

    def collision(self, port, start, end):
        intervals = self.intervals[port]
        position = bisect.bisect_left(intervals, (start,))
        for index in (position - 1, position):
            if 0 <= index < len(intervals):
                other_start, other_end = intervals[index]
                if other_start < end and start < other_end:
                    return other_end
        return None

    def frame(self, port, time, data, err_at=None, fix_fcs=True, exact=False,
              optional=False):
        duration = wire_ns(data)
        time += self.origin
        while True:
            blocked = self.collision(port, time, time + duration)
            if blocked is None:
                break
            if exact:
                raise ValueError(f"{self.name}: port {port} busy at {time}")
            if optional:
                return None
            time = blocked
        bisect.insort(self.intervals[port], (time, time + duration))
        self.items.append((time, len(self.items), "frame",
                           (port, time, data, err_at, fix_fcs)))
        self.frames += 1
        return time - self.origin

    def event(self, kind, time, *arguments):
        self.items.append((time + self.origin, len(self.items), kind, arguments))

    def link(self, port, time, state):
        self.event("link", time, port, time + self.origin, state)

    def clockstop(self, port, time):
        self.event("clockstop", time, port, time + self.origin)

    def clockstart(self, port, time):
        self.event("clockstart", time, port, time + self.origin)

    def reset(self, domain, time, duration):
        self.event("reset", time, domain, time + self.origin, duration)

    def export_stall(self, time, duration):
        self.event("export_stall", time, time + self.origin, duration)

    def mdio(self, time, access, phy, register, data=None):
        self.event("mdio", time, time + self.origin, access, phy, register, data)

    def register(self, time, access, address, data=None, status=0):
        self.event("register", time, time + self.origin, access, address, data, status)

    def pll_unlock(self, time, duration):
        self.event("pll_unlock", time, time + self.origin, duration)

    def request(self, time, commands):
        self.event("request", time, time + self.origin, commands)

    def text(self, end):
        end += self.origin
        for _, _, kind, arguments in sorted(self.items, key=lambda item: item[:2]):
            getattr(self.writer, kind)(*arguments)
        self.writer.end(end)
        return self.writer.text()


class Connection:
    def __init__(self, case, client, server, tap=0, vlan=None, mss=1460,
                 wscale=7, sack_permitted=True, timestamps=False,
                 client_isn=None, server_isn=None, ports=None):
        self.case = case
        self.client_ip, self.client_port = ip_value(client[0]), client[1]
        self.server_ip, self.server_port = ip_value(server[0]), server[1]
        self.ports = ports or (2 * tap, 2 * tap + 1)
        self.vlan = vlan
        self.mss = mss
        self.wscale = wscale
        self.sack_permitted = sack_permitted
        self.timestamps = timestamps
        draw = case.random.getrandbits
        self.next_seq = [client_isn if client_isn is not None else draw(32),
                         server_isn if server_isn is not None else draw(32)]
        self.acked = [0, 0]
        self.window = [65535, 65535]
        self.ts_clock = [draw(32), draw(32)]
        self.last_end = 0.0

    @property
    def key(self):
        return canonical(self.client_ip, self.client_port, self.server_ip,
                         self.server_port)[0]

    @property
    def placement(self):
        return place(self.key)

    def endpoints(self, side):
        client = (self.client_ip, self.client_port)
        server = (self.server_ip, self.server_port)
        return (client, server) if side == 0 else (server, client)

    def options(self, side, flags):
        if flags & SYN:
            return TcpOptions(mss=self.mss, wscale=self.wscale,
                              sack_permitted=self.sack_permitted,
                              timestamps=(self.ts_clock[side], 0) if self.timestamps else None)
        if self.timestamps:
            return TcpOptions(timestamps=(self.ts_clock[side], self.ts_clock[1 - side]))
        return None

    # sack adds a SACK option with those (left, right) blocks after the usual
    # options, option_bytes replaces every option, and data_offset sets the
    # header's data offset whatever the options need
    def send(self, time, side, payload=0, flags=ACK, seq=None, ack=None,
             window=None, advance=True, exact=False, optional=False, sack=None,
             option_bytes=None, data_offset=None):
        source, destination = self.endpoints(side)
        if seq is None:
            seq = self.next_seq[side]
        if ack is None:
            ack = self.acked[side]
        if window is None:
            window = self.window[side]
        body = bytes((seq + index) & 0xFF for index in range(payload))
        options = self.options(side, flags)
        if sack:
            options = options or TcpOptions()
            options.sack_blocks = [(left & 0xFFFFFFFF, right & 0xFFFFFFFF) for left, right in sack]
        if option_bytes is not None:
            options = TcpOptions(raw=bytes(option_bytes))
        frame = build_tcp_frame(source[0], destination[0], source[1],
                                destination[1], seq, ack, flags, window,
                                payload=body, options=options, vlan=self.vlan,
                                data_offset=data_offset)
        placed = self.case.frame(self.ports[side], time, frame, exact=exact,
                                 optional=optional)
        if placed is None:
            return None
        self.last_end = placed + wire_ns(frame)
        length = payload + (1 if flags & SYN else 0) + (1 if flags & FIN else 0)
        if advance and seq == self.next_seq[side]:
            self.next_seq[side] = (seq + length) & 0xFFFFFFFF
        self.ts_clock[side] = (self.ts_clock[side] + 1) & 0xFFFFFFFF
        return placed

    def ack_all(self, time, side, window=None, exact=False):
        self.acked[side] = self.next_seq[1 - side]
        return self.send(time, side, window=window, exact=exact)

    def handshake(self, time, rtt=20 * US):
        self.send(time, 0, flags=SYN)
        self.acked[1] = self.next_seq[0]
        self.send(self.last_end + rtt / 2, 1, flags=SYN | ACK)
        self.acked[0] = self.next_seq[1]
        return self.send(self.last_end + rtt / 2, 0)

    def exchange(self, time, side, payload, rtt=20 * US):
        self.send(time, side, payload, flags=ACK | PSH)
        return self.ack_all(self.last_end + rtt, 1 - side)

    def close(self, time, rtt=20 * US):
        self.send(time, 0, flags=FIN | ACK)
        self.acked[1] = self.next_seq[0]
        self.send(self.last_end + rtt / 2, 1, flags=FIN | ACK)
        self.acked[0] = self.next_seq[1]
        return self.send(self.last_end + rtt / 2, 0)


def find_key(case, engine=None, bucket=None, fingerprint=None, client_net=10,
             server_ip="172.16.0.1", server_port=80, exclude=()):
    while True:
        client_ip = (client_net << 24) | case.random.getrandbits(24)
        client_port = case.random.randrange(1024, 65536)
        key, _ = canonical(client_ip, client_port, ip_value(server_ip), server_port)
        where = place(key)
        if engine is not None and where.engine != engine:
            continue
        if bucket is not None and where.bucket != bucket:
            continue
        if fingerprint is not None and where.fingerprint != fingerprint:
            continue
        if key in exclude:
            continue
        return (client_ip, client_port), key


def client_address(case, engine=None, server=("172.16.0.1", 80)):
    client, _ = find_key(case, engine=engine, server_ip=server[0],
                         server_port=server[1])
    return client


# CASES

AGING = 16
LINGER = 15
EXPORT = 12
REJOIN = 12
IDLE_WAIT = 2 * 8 * (1 << AGING) + 100 * US


def drifting_clocks(case):
    for port in range(8):
        case.writer.clock(port, -100 + 28.5 * port, 0.5 if port % 2 else -0.5)
    case.writer.clock("mgmt", 37, 0.2)


def shortened_aging(case, aging=AGING, linger=LINGER):
    case.param("AGING_SHIFT", aging)
    case.param("LINGER_SHIFT", linger)
    case.param("EXPORT_SHIFT", EXPORT)
    case.param("REJOIN_SHIFT", REJOIN)


class Filler:
    def __init__(self, case, port, engine, server=("172.31.0.1", 9)):
        self.case = case
        self.port = port
        client = client_address(case, engine, server)
        self.connection = Connection(case, client, server, ports=(port, port ^ 1))

    def create(self, time):
        return self.connection.send(time, 0)

    def run(self, start, end, spacing=MIN_FRAME_NS):
        time = start
        sent = 0
        while time < end:
            if self.connection.send(time, 0, optional=True) is not None:
                sent += 1
            time += spacing
        return sent


def case_smoke(case):
    case.comment("four flows on four taps and both engines, open, exchange, close")
    shortened_aging(case)
    drifting_clocks(case)
    connections = []
    for tap in range(4):
        client = client_address(case, tap % 2)
        connections.append(Connection(case, client, ("172.16.0.%d" % (tap + 1), 80), tap=tap))
    time = 5 * US
    for number, connection in enumerate(connections):
        start = time + number * 3 * US
        connection.handshake(start, rtt=12 * US)
        connection.exchange(start + 30 * US, 0, 200, rtt=12 * US)
        connection.exchange(start + 60 * US, 1, 1000, rtt=12 * US)
        connection.exchange(start + 90 * US, 1, 1460, rtt=12 * US)
        connection.exchange(start + 120 * US, 0, 100, rtt=12 * US)
        connection.close(start + 150 * US, rtt=12 * US)
    return 200 * US + IDLE_WAIT


# One 6-byte segment, and 400 ns later a reply that acknowledges what the
# flow sent 4 us or more before it
def data_and_reply(connection, history, time):
    connection.send(time, 0, payload=6, flags=ACK | PSH, exact=True)
    history[id(connection)].append((time, connection.next_seq[0]))
    reply = time + 400
    covered = [value for sent, value in history[id(connection)] if sent <= reply - 4 * US]
    if covered:
        connection.acked[1] = covered[-1]
    connection.send(reply, 1, exact=True)


def case_min_frames_line_rate(case):
    case.comment("64-byte frames back to back on all eight ports, 64 flows split evenly over the engines")
    shortened_aging(case)
    drifting_clocks(case)
    connections = []
    for tap in range(4):
        for number in range(16):
            client = client_address(case, number % 2, ("172.16.1.%d" % (tap + 1), 443))
            connections.append(Connection(case, client, ("172.16.1.%d" % (tap + 1), 443), tap=tap))
    time = 2 * US
    for number, connection in enumerate(connections):
        connection.handshake(time + (number % 16) * 1500 + (number // 16) * 300, rtt=10 * US)
    burst = 80 * US
    length = 100 * US
    history = {id(connection): [] for connection in connections}
    for tap in range(4):
        group = connections[16 * tap:16 * tap + 16]
        slot = 0
        time = burst
        while time < burst + length:
            connection = group[slot % 16]
            data_and_reply(connection, history, time)
            slot += 1
            time += MIN_FRAME_NS
    for connection in connections:
        connection.ack_all(history[id(connection)][-1][0] + 10 * US, 1)
    return burst + length + 60 * US + IDLE_WAIT


def case_ping_pong(case):
    case.comment("request and response flows without pure acknowledgments, probes alternate")
    shortened_aging(case)
    drifting_clocks(case)
    connections = []
    for tap in range(2):
        client = client_address(case, tap, ("172.16.2.1", 6379))
        connections.append(Connection(case, client, ("172.16.2.1", 6379), tap=tap))
    for number, connection in enumerate(connections):
        time = 3 * US + number * 1500
        connection.handshake(time, rtt=8 * US)
        time += 20 * US
        for _ in range(12):
            connection.acked[0] = connection.next_seq[1]
            connection.send(time, 0, payload=120, flags=ACK | PSH)
            connection.acked[1] = connection.next_seq[0]
            connection.send(time + 9100, 1, payload=700, flags=ACK | PSH)
            time += 20 * US
        connection.ack_all(time, 0)
    return 300 * US + IDLE_WAIT


def case_zero_window_cover(case):
    case.comment("the acknowledgment that covers the probe also advertises a zero window")
    shortened_aging(case)
    client = client_address(case, 0, ("172.16.3.1", 80))
    connection = Connection(case, client, ("172.16.3.1", 80), tap=0)
    connection.handshake(3 * US, rtt=10 * US)
    connection.send(30 * US, 1, payload=1000, flags=ACK | PSH)
    connection.ack_all(connection.last_end + 2 * US, 0, window=0)
    connection.send(60 * US, 0, window=0)
    connection.window[0] = 8192
    connection.ack_all(90 * US, 0)
    connection.send(110 * US, 1, payload=500, flags=ACK | PSH)
    connection.ack_all(connection.last_end + 6 * US, 0, window=0)
    connection.send(140 * US, 0, payload=10, flags=ACK | PSH, window=4096)
    connection.acked[1] = connection.next_seq[0]
    connection.send(160 * US, 1, payload=300, flags=ACK | PSH)
    connection.acked[0] = connection.next_seq[1]
    connection.send(172 * US, 0, payload=20, flags=ACK | PSH, window=0)
    connection.ack_all(200 * US, 0, window=8192)
    connection.ack_all(210 * US, 1)
    return 240 * US + IDLE_WAIT


def case_mid_stream(case):
    case.comment("flows picked up mid-stream from either side, over random SRAM contents")
    shortened_aging(case)
    case.writer.sram(0, 11)
    case.writer.sram(1, 12)
    connections = []
    for number in range(6):
        client = client_address(case, number % 2, ("172.16.4.1", 22))
        connection = Connection(case, client, ("172.16.4.1", 22), tap=number % 4)
        connection.acked = [connection.next_seq[1], connection.next_seq[0]]
        connections.append(connection)
    for number, connection in enumerate(connections):
        time = 4 * US + number * 2 * US
        first = number % 3
        if first == 0:
            connection.send(time, 0, payload=400, flags=ACK | PSH)
            connection.ack_all(connection.last_end + 6 * US, 1)
        elif first == 1:
            connection.send(time, 1, payload=800, flags=ACK | PSH)
            connection.ack_all(connection.last_end + 6 * US, 0)
        else:
            connection.send(time, 1)
            connection.send(time + 5 * US, 0, payload=300, flags=ACK | PSH)
            connection.ack_all(connection.last_end + 7 * US, 1)
        for step in range(5):
            side = step % 2
            connection.exchange(time + 30 * US + step * 25 * US, side, 200 + 100 * step, rtt=11150)
    return 250 * US + IDLE_WAIT


def case_slot_reuse(case, fillers=16383):
    case.comment("a closed flow is exported, 16,383 more flows advance the next-fit pointer")
    case.comment("around the slots, and a flow picked up mid-stream reuses the first slot")
    case.param("AGING_SHIFT", 22)
    case.param("LINGER_SHIFT", 19)
    case.param("EXPORT_SHIFT", EXPORT)
    case.param("REJOIN_SHIFT", REJOIN)
    server = ("172.16.5.1", 80)
    first = Connection(case, client_address(case, 0, server), server, tap=1)
    first.handshake(5 * US, rtt=10 * US)
    first.exchange(30 * US, 1, 1200, rtt=10 * US)
    first.exchange(60 * US, 0, 300, rtt=10 * US)
    first.close(90 * US, rtt=10 * US)
    clients = full_engine_keys(case, fillers, server=("172.20.0.2", 80))
    spacing = 1000
    for number, client in enumerate(clients):
        connection = Connection(case, client, ("172.20.0.2", 80), tap=number % 4,
                                client_isn=number * 4096)
        connection.send(150 * US + (number // 4) * spacing + (number % 4) * 250, 0, flags=SYN)
    reuse = 8600 * US
    second = Connection(case, client_address(case, 0, ("172.16.5.2", 80)), ("172.16.5.2", 80), tap=2)
    second.acked = [second.next_seq[1], second.next_seq[0]]
    second.send(reuse, 1, payload=600, flags=ACK | PSH)
    second.ack_all(second.last_end + 10 * US, 0)
    second.exchange(reuse + 40 * US, 0, 100, rtt=10 * US)
    second.exchange(reuse + 70 * US, 1, 900, rtt=10 * US)
    second.exchange(reuse + 110 * US, 0, 100, rtt=10 * US)
    return reuse + 200 * US


# Shortened aging and a filler flow of engine 0 on every port
def eight_fillers(case, server=("172.31.0.1", 9)):
    shortened_aging(case)
    fillers = [Filler(case, port, 0, server=server) for port in range(8)]
    for number, filler in enumerate(fillers):
        filler.create(2 * US + number * 1000)
    return fillers


def case_dropped_retransmission(case):
    case.comment("retransmissions whose descriptors are lost to overload and to a flush, then acknowledged")
    fillers = eight_fillers(case)
    overload = Connection(case, client_address(case, 0, ("172.16.6.1", 80)), ("172.16.6.1", 80), tap=0)
    flushed = Connection(case, client_address(case, 0, ("172.16.6.2", 80)), ("172.16.6.2", 80), tap=1)
    overload.handshake(15 * US, rtt=10 * US)
    flushed.handshake(17 * US, rtt=10 * US)
    burst = 60 * US
    for connection in (overload, flushed):
        seq = connection.next_seq[0]
        connection.send(burst - 15 * US, 0, payload=1000, flags=ACK | PSH)
        connection.send(burst + 200 * US, 0, payload=1000, flags=ACK | PSH, seq=seq)
    case.link(2, burst + 210 * US, "down")
    case.link(2, burst + 220 * US, "up")
    for filler in fillers:
        filler.run(burst, burst + 250 * US)
    late = burst + 350 * US
    overload.ack_all(late, 1)
    flushed.ack_all(late + 2 * US, 1)
    for step in range(3):
        for connection, offset in ((overload, 0), (flushed, 2 * US)):
            connection.send(late + 5 * US + 30 * step * US + offset, 1)
            connection.exchange(late + (12 + 30 * step) * US + offset, 0, 500, rtt=10 * US)
    case.comment("which descriptors meet a full FIFO depends on cycle timing: the drop and")
    case.comment("flushed counts, the overload flow's retransmission count and whether its")
    case.comment("probe is cancelled by Karn (code 4, port 0) or by the loss (code 5, port 1)")
    for name in ("drop", "flushed", "retrans", "lost", "lost_code4", "lost_code5"):
        case.comment(f"inexact counter {name}")
    case.comment("inexact record a.retrans")
    case.comment("a descriptor offered as its port is disabled may be discarded by the first")
    case.comment("flush or by a later one with a flush record of its own")
    case.comment("inexact trace flush records")
    return late + 120 * US + IDLE_WAIT


# The FIFOs of engine 0 overflow on every port while a flow of each engine
# has a probe out on tap 0. Engine 1's acknowledgment comes in the middle of
# the drops on both of its flow's ports and must give a sample, and engine
# 0's acknowledgment comes after the burst and must find its probe cancelled.
def case_loss_other_engine(case):
    case.comment("engine 0 drops on every port while flows of both engines have probes out on tap 0,")
    case.comment("engine 1's probe gives its sample and engine 0's is cancelled by the loss (code 5)")
    fillers = eight_fillers(case, ("172.31.20.1", 9))
    own = Connection(case, client_address(case, 0, ("172.16.17.1", 80)), ("172.16.17.1", 80), tap=0)
    other = Connection(case, client_address(case, 1, ("172.16.17.2", 80)), ("172.16.17.2", 80), tap=0)
    own.handshake(15 * US, rtt=10 * US)
    other.handshake(17 * US, rtt=10 * US)
    burst = 60 * US
    own.send(burst - 15 * US, 0, payload=800, flags=ACK | PSH)
    other.send(burst - 13 * US, 0, payload=600, flags=ACK | PSH)
    other.ack_all(burst + 250 * US, 1)
    for filler in fillers:
        filler.run(burst, burst + 300 * US)
    late = burst + 400 * US
    own.ack_all(late, 1)
    for connection, offset in ((own, 0), (other, 2 * US)):
        connection.exchange(late + 20 * US + offset, 0, 300, rtt=10 * US)
        connection.exchange(late + 50 * US + offset, 1, 500, rtt=10 * US)
    case.comment("which descriptors meet a full FIFO depends on cycle timing")
    case.comment("inexact counter drop")
    return late + 100 * US + IDLE_WAIT


def full_engine_keys(case, count, server=("172.20.0.1", 80)):
    keys = []
    seen = set()
    while len(keys) < count:
        client, key = find_key(case, engine=0, client_net=100 + len(keys) % 4,
                               server_ip=server[0], server_port=server[1])
        if key in seen:
            continue
        seen.add(key)
        keys.append(client)
    return keys


def case_full_engine(case, count=16384):
    case.comment("16,384 concurrent flows in engine 0, each opened by its client, then answered")
    case.param("EXPORT_SHIFT", EXPORT)
    case.param("REJOIN_SHIFT", REJOIN)
    clients = full_engine_keys(case, count)
    spacing = 1000
    answer = 50 * US
    for number, client in enumerate(clients):
        connection = Connection(case, client, ("172.20.0.1", 80), tap=number % 4,
                                client_isn=number * 4096, server_isn=number * 8192)
        time = 2 * US + (number // 4) * spacing + (number % 4) * 250
        connection.send(time, 0, flags=SYN)
        connection.acked[1] = connection.next_seq[0]
        connection.send(time + answer + 125, 1, flags=SYN | ACK)
    return 2 * US + (count // 4) * spacing + answer + 50 * US


def case_long_stall(case):
    case.comment("zero-window stall across several checkpoint intervals, kept active by acknowledgments")
    shortened_aging(case, aging=15, linger=14)
    client = client_address(case, 1, ("172.16.7.1", 80))
    connection = Connection(case, client, ("172.16.7.1", 80), tap=3)
    connection.handshake(3 * US, rtt=10 * US)
    connection.send(30 * US, 1, payload=1400, flags=ACK | PSH)
    connection.ack_all(connection.last_end + 3 * US, 0, window=0)
    time = 80 * US
    while time < 1000 * US:
        connection.send(time, 0, window=0)
        connection.send(time + 10 * US, 1)
        time += 60 * US
    connection.window[0] = 16384
    connection.ack_all(1020 * US, 0)
    connection.exchange(1040 * US, 1, 700, rtt=10 * US)
    case.comment("each checkpoint truncates to 256 ticks at a visit whose cycle the model")
    case.comment("cannot place exactly, so the stall time is good to one unit per checkpoint")
    case.comment("inexact record a.stall_time")
    return 1100 * US + 3 * 8 * (1 << 15)


# Fillers of engine 0 on every port but 1, and one flow of engine 0 on tap 0
def backlog_and_flow(case, server):
    shortened_aging(case)
    busy = [0, 2, 3, 4, 5, 6, 7]
    fillers = [Filler(case, port, 0) for port in busy]
    for number, filler in enumerate(fillers):
        filler.create(2 * US + number * 1000)
    connection = Connection(case, client_address(case, 0, server), server, tap=0)
    connection.handshake(12 * US, rtt=10 * US)
    return fillers, connection


def case_ack_before_data(case):
    case.comment("seven busy ports build a backlog, the data waits in it, its ack arrives on the idle port")
    fillers, connection = backlog_and_flow(case, ("172.16.8.1", 80))
    burst = 40 * US
    connection.send(burst + 40 * US, 0, payload=6, flags=ACK | PSH, exact=True)
    connection.ack_all(burst + 43100, 1, exact=True)
    for filler in fillers:
        filler.run(burst, burst + 50 * US)
    connection.exchange(burst + 120 * US, 0, 6, rtt=10 * US)
    return burst + 160 * US + IDLE_WAIT


def case_ack_behind_head_in_flight(case):
    case.comment("seven busy ports build a backlog that ends with a filler on port 0, its data")
    case.comment("segment right behind it and the acknowledgment 64 to 125 ticks later on the")
    case.comment("idle port, so the filler is in flight while both wait and nothing else is older")
    case.comment("inexact record rtt_min")
    fillers, connection = backlog_and_flow(case, ("172.16.8.2", 80))
    for number, delay in enumerate((536, 600, 700, 800, 860, 1000)):
        burst = 40 * US + number * 60 * US
        last = burst + 60 * MIN_FRAME_NS
        for filler in fillers[1:]:
            filler.run(burst, last - MIN_FRAME_NS)
        fillers[0].run(burst, last)
        head = fillers[0].connection.send(last, 0, exact=True)
        data = connection.send(head + MIN_FRAME_NS, 0, payload=6, flags=ACK | PSH, exact=True)
        connection.ack_all(data + delay, 1, exact=True)
    connection.exchange(420 * US, 0, 6, rtt=10 * US)
    return 460 * US + IDLE_WAIT


def case_relocation_full(case):
    case.comment("both candidate buckets of a new flow are full, so its insertion relocates an entry")
    shortened_aging(case)
    server = ("172.16.9.1", 80)
    target_client, target_key = find_key(case, server_ip=server[0], server_port=server[1])
    where = place(target_key)
    alternate = other_bucket(where.fingerprint, where.bucket)
    taken = {target_key}
    clients = []
    for bucket in (where.bucket, alternate):
        for _ in range(4):
            client, key = find_key(case, engine=where.engine, bucket=bucket,
                                   server_ip=server[0], server_port=server[1], exclude=taken)
            taken.add(key)
            clients.append(client)
    connections = [Connection(case, client, server, tap=number % 4) for number, client in enumerate(clients)]
    target = Connection(case, target_client, server, tap=0)
    time = 3 * US
    for connection in connections:
        connection.send(time, 0, flags=SYN)
        time += 2 * US
    target.send(time + 5 * US, 0, flags=SYN)
    time += 30 * US
    for connection in connections + [target]:
        connection.acked[1] = connection.next_seq[0]
        connection.send(time, 1, flags=SYN | ACK)
        connection.acked[0] = connection.next_seq[1]
        connection.send(time + 8 * US, 0)
        time += 3 * US
    target.exchange(time + 20 * US, 0, 300, rtt=10 * US)
    return time + 60 * US + IDLE_WAIT


def case_upload_reservation(case):
    case.comment("server data, client acknowledgments release the reservation, then a client upload")
    shortened_aging(case)
    client = client_address(case, 1, ("172.16.10.1", 21))
    connection = Connection(case, client, ("172.16.10.1", 21), tap=2)
    connection.handshake(3 * US, rtt=10 * US)
    time = 30 * US
    for _ in range(4):
        connection.exchange(time, 1, 1000, rtt=10 * US)
        time += 20 * US
    for _ in range(4):
        connection.exchange(time, 0, 1200, rtt=10 * US)
        time += 20 * US
    server_seq = (connection.next_seq[1] - 1000) & 0xFFFFFFFF
    connection.send(time, 0, payload=1200, flags=ACK | PSH)
    connection.ack_all(connection.last_end + 5 * US, 1)
    connection.send(time + 25 * US, 1, payload=1000, flags=ACK | PSH, seq=server_seq)
    connection.exchange(time + 45 * US, 0, 800, rtt=10 * US)
    connection.exchange(time + 70 * US, 1, 500, rtt=10 * US)
    return time + 100 * US + IDLE_WAIT


def case_reordered_ack(case):
    case.comment("ACK 2000 reaches the tap before ACK 1000, then 1000-1999 is retransmitted: spurious")
    shortened_aging(case)
    client = client_address(case, 0, ("172.16.11.1", 80))
    connection = Connection(case, client, ("172.16.11.1", 80), tap=1, client_isn=999, server_isn=5000)
    connection.handshake(3 * US, rtt=10 * US)
    connection.send(30 * US, 0, payload=1000, flags=ACK | PSH)
    connection.send(connection.last_end + 10 * US, 1, ack=2000)
    connection.send(connection.last_end + 500, 1, ack=1000)
    connection.acked[1] = 2000
    connection.send(70 * US, 0, payload=1000, flags=ACK | PSH, seq=1000)
    connection.send(connection.last_end + 10 * US, 1)
    connection.exchange(100 * US, 0, 100, rtt=10 * US)
    connection.exchange(130 * US, 0, 100, rtt=10 * US)
    return 170 * US + IDLE_WAIT


def case_fcs_errors_runts(case):
    case.comment("bad FCS, runts, oversize frames and RX_ER among good traffic")
    shortened_aging(case)
    client = client_address(case, 0, ("172.16.12.1", 80))
    connection = Connection(case, client, ("172.16.12.1", 80), tap=0)
    connection.handshake(3 * US, rtt=10 * US)
    good = build_tcp_frame(client[0], "172.16.12.1", client[1], 80, 1, 1, ACK, 100, payload=b"x" * 10)
    bad_fcs = good[:-4] + bytes([good[-4] ^ 1]) + good[-3:]
    case.frame(0, 30 * US, bad_fcs, fix_fcs=False)
    runt = finish_frame(good[:50])
    case.frame(0, 32 * US, runt)
    oversize = build_tcp_frame(client[0], "172.16.12.1", client[1], 80, 1, 1, ACK, 100, payload=bytes(1480))
    case.frame(0, 36 * US, oversize)
    case.frame(0, 52 * US, good, err_at=20)
    largest = build_tcp_frame(client[0], "172.16.12.1", client[1] ^ 1, 80, 1, 1, ACK, 100, payload=bytes(1460), vlan=5)
    seq = connection.next_seq[0]
    lost = build_tcp_frame(client[0], "172.16.12.1", client[1], 80, seq,
                           connection.acked[0], ACK | PSH, 65535, payload=bytes(300))
    lost = lost[:-4] + bytes(4)
    case.frame(0, 70 * US, lost, fix_fcs=False)
    connection.send(72 * US, 0, payload=300, flags=ACK | PSH, seq=(seq + 300) & 0xFFFFFFFF, advance=False)
    connection.next_seq[0] = (seq + 600) & 0xFFFFFFFF
    connection.send(84 * US, 1, ack=seq)
    connection.send(86 * US, 1, ack=seq)
    connection.send(90 * US, 0, payload=300, flags=ACK | PSH, seq=seq)
    connection.ack_all(100 * US, 1)
    case.frame(4, 110 * US, largest)
    case.frame(5, 112 * US, finish_frame(largest[:-4] + bytes(1)))
    return 140 * US + IDLE_WAIT


def case_link_loss_rejoin(case):
    case.comment("link loss and clock loss in mid-traffic, then rejoin after the stable time")
    shortened_aging(case)
    drifting_clocks(case)
    connections = []
    for tap in (1, 2):
        client = client_address(case, tap - 1, ("172.16.13.%d" % tap, 80))
        connections.append(Connection(case, client, ("172.16.13.%d" % tap, 80), tap=tap))
    for number, connection in enumerate(connections):
        connection.handshake(3 * US + number * US, rtt=10 * US)
    time = 30 * US
    while time < 260 * US:
        for number, connection in enumerate(connections):
            connection.exchange(time + number * 2 * US, 0, 100, rtt=6050)
        time += 10 * US
    case.link(2, 84 * US, "down")
    case.link(2, 122 * US, "up")
    case.clockstop(5, 154 * US)
    case.clockstart(5, 181 * US)
    return 280 * US + IDLE_WAIT


def non_tcp_frames(case, client):
    server = "172.16.14.1"
    frames = []
    frames.append(("arp", build_raw_frame(0x0806, bytes(28))))
    frames.append(("ipv6", build_raw_frame(0x86DD, bytes(60))))
    frames.append(("udp", build_tcp_frame(client[0], server, client[1], 53, 0, 0, 0, 0, protocol=17)))
    frames.append(("fragment_more", build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10, fragment=(1, 0))))
    frames.append(("fragment_offset", build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10, fragment=(0, 8))))
    frames.append(("version_6", build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10, version=6)))
    service_tag = bytearray(build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10, vlan=7)[:-4])
    service_tag[12:14] = bytes.fromhex("88a8")
    frames.append(("service_tag", finish_frame(service_tag)))
    double = build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10, vlan=7)
    double = double[:12] + bytes.fromhex("81000009") + double[12:-4]
    frames.append(("double_tag", finish_frame(double)))
    short_offset = bytearray(build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10)[:-4])
    short_offset[14 + 20 + 12] = 0x40
    frames.append(("data_offset_4", finish_frame(short_offset)))
    short_ihl = bytearray(build_tcp_frame(client[0], server, client[1], 80, 1, 1, ACK, 10)[:-4])
    short_ihl[14] = 0x44
    frames.append(("ihl_4", finish_frame(short_ihl)))
    return frames


def case_bad_frames(case):
    case.comment("frames the parser must not turn into descriptors, between good segments")
    shortened_aging(case)
    client = client_address(case, 1, ("172.16.14.1", 80))
    connection = Connection(case, client, ("172.16.14.1", 80), tap=3)
    connection.handshake(3 * US, rtt=10 * US)
    time = 30 * US
    for name, frame in non_tcp_frames(case, client):
        case.comment(f"non-TCP {name} at {time:.0f} ns on port 6")
        case.frame(6, time, frame)
        time += 2 * US
    tagged = Connection(case, client_address(case, 0, ("172.16.14.2", 80)), ("172.16.14.2", 80), tap=3, vlan=100)
    tagged.handshake(time, rtt=10 * US)
    connection.exchange(time + 20 * US, 0, 64, rtt=10 * US)
    tagged.exchange(time + 40 * US, 1, 64, rtt=10 * US)
    return time + 80 * US + IDLE_WAIT


def case_domain_resets(case):
    case.comment("a reset of each clock domain alone in mid-traffic, between frames")
    shortened_aging(case)
    connections = []
    for tap, engine in ((0, 0), (2, 1)):
        server = ("172.16.15.%d" % (tap + 1), 80)
        connections.append(Connection(case, client_address(case, engine, server), server, tap=tap))
    for number, connection in enumerate(connections):
        connection.handshake(3 * US + number * US, rtt=10 * US)
    time = 30 * US
    while time < 300 * US:
        for number, connection in enumerate(connections):
            connection.exchange(time + number * 2 * US, 0, 100, rtt=6050)
        time += 10 * US
    case.reset("rx1", 64 * US, 1000)
    case.reset("eng", 125 * US, 1000)
    case.reset("sys", 184 * US, 1000)
    case.reset("mgmt_rx", 244 * US, 1000)
    case.reset("rx4", 275 * US, 1000)
    return 320 * US + IDLE_WAIT


def case_export_stall(case):
    case.comment("eighty flows close while the management transmit is held off, so the")
    case.comment("record FIFO fills, exports wait for credit and flows stay in their slots")
    shortened_aging(case)
    for number in range(80):
        server = ("172.16.16.1", 443)
        connection = Connection(case, client_address(case, number % 2, server), server, tap=number % 4)
        start = 5 * US + number * 1500
        connection.send(start, 0, flags=SYN)
        connection.send(connection.last_end + 3 * US, 1, flags=RST | ACK,
                        ack=(connection.next_seq[0]) & 0xFFFFFFFF)
    case.export_stall(150 * US, 900 * US)
    case.comment("frame boundaries depend on when credit returns")
    case.comment("inexact exportframe")
    return 150 * US + 900 * US + 300 * US


GENERATED_AT_TEST = {"full_engine", "slot_reuse"}

CASES = {
    "smoke": case_smoke,
    "min_frames_line_rate": case_min_frames_line_rate,
    "ping_pong": case_ping_pong,
    "zero_window_cover": case_zero_window_cover,
    "mid_stream": case_mid_stream,
    "slot_reuse": case_slot_reuse,
    "dropped_retransmission": case_dropped_retransmission,
    "loss_other_engine": case_loss_other_engine,
    "full_engine": case_full_engine,
    "long_stall": case_long_stall,
    "ack_before_data": case_ack_before_data,
    "ack_behind_head_in_flight": case_ack_behind_head_in_flight,
    "relocation_full": case_relocation_full,
    "upload_reservation": case_upload_reservation,
    "reordered_ack": case_reordered_ack,
    "fcs_errors_runts": case_fcs_errors_runts,
    "link_loss_rejoin": case_link_loss_rejoin,
    "bad_frames": case_bad_frames,
    "domain_resets": case_domain_resets,
    "export_stall": case_export_stall,
}


def write_stimulus(case, end, directory, expect=False):
    path = os.path.join(directory, case.name + ".stim")
    with open(path, "w") as handle:
        handle.write(case.text(end))
    if expect:
        from .sim import run_file
        simulation = run_file(path)
        with open(path[:-5] + ".expect", "w") as handle:
            handle.write("\n".join(simulation.expect_lines()) + "\n")
    return path


# CASE MODULES
# A module named here holds more cases in a dict CASES of name to writer,
# with the names too large to commit in a set GENERATED_AT_TEST, and
# imports what it needs from this module. It is imported on first use, not
# with this module, because under "python3 -m rttmodel.gen" it would find
# this module half loaded. A module that is not in the tree adds nothing,
# and a name given twice is an error.
CASE_MODULES = ["rttmodel.cases_release2"]
loaded_modules = set()


def load_case_modules():
    for module_name in CASE_MODULES:
        if module_name in loaded_modules or importlib.util.find_spec(module_name) is None:
            continue
        module = importlib.import_module(module_name)
        for name, writer in module.CASES.items():
            if name in CASES:
                raise ValueError(f"{module_name}: case {name} is already defined")
            CASES[name] = writer
        GENERATED_AT_TEST.update(getattr(module, "GENERATED_AT_TEST", ()))
        loaded_modules.add(module_name)
    return CASES


def committed_cases():
    return [name for name in load_case_modules() if name not in GENERATED_AT_TEST]


def generate(name, directory, seed=None, expect=False):
    load_case_modules()
    case = CaseWriter(name, seed if seed is not None else sum(name.encode()))
    end = CASES[name](case)
    return write_stimulus(case, end, directory, expect)


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m rttmodel.gen")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("-d", "--directory", default="tests/cases")
    parser.add_argument("--expect", action="store_true")
    options = parser.parse_args(arguments)
    names = options.cases or committed_cases()
    os.makedirs(options.directory, exist_ok=True)
    for name in names:
        print(generate(name, options.directory, expect=options.expect))
    return 0


if __name__ == "__main__":
    sys.exit(main())
