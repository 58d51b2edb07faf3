import random

import pytest

from rttmodel.engine import (KIND_LOST, KIND_REORDER, KIND_RETRANS, KIND_RTT,
                             KIND_SPURIOUS, KIND_STALL_END, LOST_PENDING_FULL,
                             Engine)
from rttmodel.export import pack_record, unpack_record
from rttmodel.frames import ACK, FIN, PSH, RST, SYN
from rttmodel.slot import PROBE_OUT

from flow import Flow

OLD = {KIND_RETRANS: "retrans", KIND_SPURIOUS: "spurious", KIND_REORDER: "reorder"}


def random_segment(generator, flow_state, side):
    base = flow_state["next"][side]
    choice = generator.random()
    payload = generator.choice([0, 0, 1, 10, 100, 1460])
    if choice < 0.6:
        seq = base
    elif choice < 0.8:
        seq = (base - generator.randrange(1, 3000)) & 0xFFFFFFFF
    else:
        seq = (base + generator.randrange(1, 3000)) & 0xFFFFFFFF
    flags = ACK
    roll = generator.random()
    if roll < 0.03:
        flags |= SYN
    elif roll < 0.06:
        flags |= FIN
    elif roll < 0.07:
        flags = RST | ACK
    elif payload:
        flags |= PSH
    peer_next = flow_state["next"][1 - side]
    ack = (peer_next - generator.choice([0, 0, 0, 1, 500, 2000])) & 0xFFFFFFFF
    window = 0 if generator.random() < 0.15 else generator.randrange(1, 65536)
    if seq == base:
        extra = (1 if flags & SYN else 0) + (1 if flags & FIN else 0)
        flow_state["next"][side] = (base + payload + extra) & 0xFFFFFFFF
    return seq, ack, flags, payload, window


@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_keeps_budget_and_counts(seed):
    generator = random.Random(seed)
    engine = Engine(0, slots=64)
    engine.operations = []
    flows = []
    for number in range(12):
        flow = Flow(engine, a=(0x0A000000 + number, 1000 + number), b=(0x0B000000, 80))
        flow.time = generator.randrange(1 << 20)
        flows.append((flow, {"next": [generator.getrandbits(32), generator.getrandbits(32)]},
                      {"old": 0, "dropped": 0, "samples": 0, "stalls": 0}))
    for step in range(4000):
        flow, state, tally = generator.choice(flows)
        side = generator.randrange(2)
        seq, ack, flags, payload, window = random_segment(generator, state, side)
        flow.time += generator.randrange(1, 5000)
        if generator.random() < 0.02:
            flow.loss = {generator.randrange(2): (0, flow.time - generator.randrange(1, 4000))}
        results = flow.send(side, seq, ack, flags, payload, window, time=flow.time)
        for result in results:
            if result.kind in OLD:
                tally["old"] += 1
            if result.kind == KIND_LOST and result.value == LOST_PENDING_FULL:
                tally["dropped"] += 1
            if result.kind == KIND_RTT:
                tally["samples"] += 1
                assert 0 <= result.value <= 1 << 30
            if result.kind == KIND_STALL_END:
                tally["stalls"] += 1
        slot = flow.slot
        status = engine.status[slot]
        if status.probe in PROBE_OUT:
            engine.slots[slot].read("PRS")
        for endpoint in (0, 1):
            if status.get("stall", endpoint):
                engine.slots[slot].read("STALL", endpoint)
    for operation in engine.operations:
        operation.check()
    for flow, state, tally in flows:
        record = unpack_record(pack_record(engine.export(flow.slot, 2)))
        counted = sum(record[side][name] for side in ("a", "b")
                      for name in ("retrans", "spurious", "reorder"))
        assert counted == tally["old"] - tally["dropped"]
        assert record["a"]["stalls"] + record["b"]["stalls"] == tally["stalls"]
