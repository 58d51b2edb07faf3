import pytest

from rttmodel.engine import (KIND_LOST, KIND_NEW_FLOW, KIND_REORDER,
                             KIND_RETRANS, KIND_RTT, KIND_SPURIOUS,
                             KIND_STALL_END, KIND_UNTRACKED, LOST_AGE,
                             LOST_DESCRIPTOR, LOST_EPOCH, LOST_KARN,
                             LOST_PENDING_FULL, LOST_STALL_END,
                             LOST_STALL_START, Engine)
from rttmodel.frames import ACK, FIN, PSH, RST, SYN
from rttmodel.slot import Slot, Status, UninitializedRead

from flow import A, B, Flow, kinds

DATA = ACK | PSH


def opened(isn_a=1000, isn_b=5000):
    flow = Flow()
    assert kinds(flow.send(A, isn_a, 0, SYN)) == [KIND_NEW_FLOW]
    assert flow.send(B, isn_b, isn_a + 1, SYN | ACK) == []
    assert flow.send(A, isn_a + 1, isn_b + 1) == []
    return flow


# FLOW CREATION

def test_new_flow_writes_eight_words_blind():
    flow = Flow()
    flow.send(A, 100, 0, SYN, window=0)
    operation = flow.operation
    assert operation.kind == "create" and not operation.reads
    assert len(operation.writes) == 8
    status = flow.status
    assert (status.seen_a, status.seen_b, status.active, status.probe, status.stall_a) == (1, 0, 1, 0, 0)
    assert flow.word("SEQ", A)["seq_high"] == 101
    assert flow.word("INIT", A)["isn"] == 100


def test_second_endpoint_initializes_without_reading_its_words():
    flow = Flow()
    flow.send(A, 100, 0, SYN)
    flow.send(B, 900, 101, SYN | ACK)
    assert flow.operation.kind == "first"
    assert flow.operation.reads == [("TAG", None)]
    assert len(flow.operation.writes) == 4
    assert flow.status.seen_b == 1
    assert flow.word("SEQ", B)["seq_high"] == 901


def test_untracked_when_no_slot():
    engine = Engine(0, slots=1)
    first = Flow(engine)
    second = Flow(engine, a=(0x0B000001, 7))
    assert kinds(first.send(A, 1, 0, SYN)) == [KIND_NEW_FLOW]
    assert kinds(second.send(A, 1, 0, SYN)) == [KIND_UNTRACKED]
    assert engine.counters.untracked == 1


def test_tag_mismatch_retries_then_creates():
    engine = Engine(0)
    first = Flow(engine, a=(0x0A000001, 1000))
    first.send(A, 1, 0, SYN)
    impostor = Flow(engine, a=(0x0A000001, 1001))
    descriptor = impostor.descriptor(A, 1, 0, SYN)
    descriptor.bucket = first.where.bucket
    descriptor.fingerprint = first.where.fingerprint
    results = engine.process(descriptor)
    assert kinds(results) == [KIND_NEW_FLOW]
    assert engine.counters.retries == 1


# Keys whose x0 collide: the client address steps by d and the server
# address by rotr(d, 16), so all six share engine, bucket and fingerprint
def same_hash_flows(engine, count=6):
    return [Flow(engine, a=(0x0A700000 + d, 5555), b=(0xC6700000 + (d << 16), 80))
            for d in range(count)]


def test_four_rejections_then_creates():
    engine = Engine(0)
    flows = same_hash_flows(engine, 5)
    assert len({(flow.where.bucket, flow.where.fingerprint) for flow in flows}) == 1
    for number, flow in enumerate(flows):
        assert kinds(flow.send(A, 1, 0, SYN)) == [KIND_NEW_FLOW]
        assert engine.last_retries == number
    assert engine.counters.retries == 0 + 1 + 2 + 3 + 4


# The fifth rejection finds the four marks in use and pops the head untracked
def test_fifth_rejection_pops_untracked():
    engine = Engine(0)
    flows = same_hash_flows(engine)
    for flow in flows[:5]:
        flow.send(A, 1, 0, SYN)
    retries = engine.counters.retries
    assert kinds(flows[5].send(A, 1, 0, SYN)) == [KIND_UNTRACKED]
    assert engine.last_operation is None and len(engine.status) == 5
    assert engine.counters.untracked == 1 and engine.counters.retries - retries == 5
    assert engine.last_retries == 4
    assert kinds(flows[5].send(A, 2, 0)) == [KIND_UNTRACKED]


# A flow whose own entry lies behind five false matches is untracked too,
# and is found again once one of them leaves
def test_own_entry_behind_five_false_matches():
    engine = Engine(0)
    flows = same_hash_flows(engine)
    for flow in flows[:5]:
        flow.send(A, 1, 0, SYN)
    first = flows[5].descriptor(A, 1, 0, SYN)
    first.bucket = (first.bucket + 1) % 4608
    engine.process(first)
    slot = engine.last_operation.slot
    engine.index.delete(slot)
    where = flows[5].where
    engine.index.insert(where.bucket, where.fingerprint, slot)
    assert engine.index.candidates(where.bucket, where.fingerprint)[-1] == slot
    assert kinds(flows[5].send(A, 2, 0, DATA, payload=10)) == [KIND_UNTRACKED]
    engine.export(flows[0].slot, 0)
    assert flows[5].send(A, 2, 0, DATA, payload=10) == []
    assert engine.last_operation.slot == slot and engine.last_retries == 4


def test_fingerprint_and_tag_collision_is_accepted():
    engine = Engine(0)
    first = Flow(engine, a=(0x0A000001, 1000))
    first.send(A, 1, 0, SYN)
    other = Flow(engine, a=(0x0A000000, 1000))
    descriptor = other.descriptor(A, 2, 0, DATA, payload=10)
    descriptor.bucket = first.where.bucket
    descriptor.fingerprint = first.where.fingerprint
    descriptor.check = first.where.check
    engine.process(descriptor)
    assert engine.counters.new_flows == 1


# CLASSIFICATION

def test_in_order_data_is_new():
    flow = opened()
    assert flow.send(A, 1001, 5001, DATA, payload=100) == []
    assert flow.word("SEQ", A)["seq_high"] == 1101
    assert flow.word("SEQ", A)["hole"] == 0


def test_gap_sets_hole_then_reorder():
    flow = opened()
    flow.send(A, 1101, 5001, DATA, payload=100)
    assert flow.word("SEQ", A)["hole"] == 1
    assert kinds(flow.send(A, 1001, 5001, DATA, payload=100)) == [KIND_REORDER, KIND_LOST]


def test_old_without_hole_is_retransmission():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    flow.send(A, 1101, 5001, DATA, payload=100)
    assert kinds(flow.send(A, 1101, 5001, DATA, payload=100)) == [KIND_RETRANS]


def test_old_with_hole_and_dupack_is_retransmission():
    flow = opened()
    flow.send(A, 1101, 5001, DATA, payload=100)
    flow.send(B, 5001, 1001)
    flow.send(B, 5001, 1001)
    assert flow.word("ACK", B)["dupack"] == 1
    assert kinds(flow.send(A, 1001, 5001, DATA, payload=100)) == [KIND_RETRANS, KIND_LOST]


def test_covered_segment_is_spurious():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    assert kinds(flow.send(A, 1001, 5001, DATA, payload=100)) == [KIND_SPURIOUS]


def test_syn_retransmission_is_never_spurious():
    flow = Flow()
    flow.send(A, 100, 0, SYN)
    flow.send(B, 900, 101, SYN | ACK)
    assert kinds(flow.send(A, 100, 0, SYN)) == [KIND_RETRANS]


def test_hole_cleared_when_peer_acknowledges_everything():
    flow = opened()
    flow.send(A, 1101, 5001, DATA, payload=100)
    flow.send(B, 5001, 1201)
    flow.send(A, 1201, 5001, DATA, payload=10)
    assert flow.word("SEQ", A)["hole"] == 1
    assert kinds(flow.send(A, 1001, 5001, DATA, payload=100)) == [KIND_SPURIOUS]
    assert flow.word("SEQ", A)["hole"] == 1
    flow.send(B, 5001, 1211)
    flow.send(A, 1001, 5001, DATA, payload=100)
    assert flow.word("SEQ", A)["hole"] == 0


def test_sequence_wraps():
    flow = opened(isn_a=0xFFFFFF00)
    flow.send(A, 0xFFFFFF01, 5001, DATA, payload=0x200)
    assert flow.word("SEQ", A)["seq_high"] == 0x101
    assert kinds(flow.send(A, 0xFFFFFF01, 5001, DATA, payload=0x10)) == [KIND_RETRANS, KIND_LOST]


def test_dupack_rules():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    for _ in range(3):
        flow.send(B, 5001, 1001)
        assert flow.word("ACK", B)["dupack"] == 1
    flow.send(B, 5001, 900)
    assert flow.word("ACK", B) == dict(ack=1001, dupack=1, ack_seen=1, sack_hole=0, sack_sent=0)
    flow.send(B, 5001, 1101)
    assert flow.word("ACK", B) == dict(ack=1101, dupack=0, ack_seen=1, sack_hole=0, sack_sent=0)
    flow.send(B, 5001, 1101, DATA, payload=5)
    assert flow.word("ACK", B)["dupack"] == 0


# PROBES

def test_probe_sample_and_reservation():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100, time=20000)
    assert flow.status.probe == 3
    assert flow.word("PRS")["end_seq"] == 1101
    assert flow.send(B, 5001, 1100, time=20500) == []
    results = flow.send(B, 5001, 1101, time=21000)
    assert [(result.kind, result.value, result.port) for result in results] == [(KIND_RTT, 1000, 1)]
    assert flow.status.probe == 2


def test_probe_blocked_by_peer_reservation_and_released_by_pure_ack():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    assert flow.status.probe == 2
    flow.send(A, 1101, 5001, DATA, payload=100)
    assert flow.status.probe == 2
    flow.send(B, 5001, 1201)
    assert flow.status.probe == 0
    flow.send(A, 1201, 5001, DATA, payload=100)
    assert flow.status.probe == 3


def test_reservation_released_by_owner_old_data():
    flow2 = opened()
    flow2.send(B, 5001, 1001, DATA, payload=100)
    flow2.send(A, 1001, 5101)
    flow2.send(A, 1001, 5101, DATA, payload=100)
    flow2.send(B, 5101, 1101)
    assert flow2.status.probe == 2
    assert kinds(flow2.send(B, 5001, 1101, DATA, payload=100)) == [KIND_SPURIOUS]
    assert flow2.status.probe == 0
    assert flow2.status.pend_b == 2


def test_karn_retransmission_cancels():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(A, 1101, 5001, DATA, payload=100)
    results = flow.send(A, 1001, 5001, DATA, payload=100)
    assert [(result.kind, result.value) for result in results] == [(KIND_RETRANS, 100), (KIND_LOST, LOST_KARN)]
    assert flow.status.probe == 0
    assert flow.send(B, 5001, 1201) == []


@pytest.mark.parametrize("loss_port, loss, cancelled", [
    (0, (0, 20100), True), (1, (0, 20100), True), (0, (0, 19000), False),
    (0, (0, 20000), False), (2, (0, 20100), False), (1, (0, 25000), True),
    (0, (1, 5), True), (0, (3, 5), False)])
def test_loss_cancels_probe(loss_port, loss, cancelled):
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100, time=20000)
    flow.loss = {loss_port: loss}
    results = flow.send(B, 5001, 1101, time=21000)
    expected = [(KIND_LOST, LOST_DESCRIPTOR)] if cancelled else [(KIND_RTT, 1000)]
    assert [(result.kind, result.value) for result in results] == expected
    assert flow.status.probe == 2


def test_epoch_change_cancels_probe():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100, time=20000)
    results = flow.send(B, 5001, 1101, time=30, epoch=1)
    assert [(result.kind, result.value) for result in results] == [(KIND_LOST, LOST_EPOCH)]
    assert flow.status.probe == 2


def test_sample_is_modular_and_clamped():
    flow = opened()
    start = (1 << 35) - 100
    flow.send(A, 1001, 5001, DATA, payload=100, time=start)
    results = flow.send(B, 5001, 1101, time=(start + 2 ** 31) & ((1 << 36) - 1))
    assert [(result.kind, result.value) for result in results] == [(KIND_RTT, 1 << 30)]


def test_old_probe_cancelled_by_age():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100, time=100)
    assert flow.engine.checkpoint(flow.slot, 99 + (1 << 34)) == []
    assert flow.status.probe == 3
    results = flow.engine.checkpoint(flow.slot, 100 + (1 << 34))
    assert [(result.kind, result.value, result.port) for result in results] == [(KIND_LOST, LOST_AGE, 0)]
    assert flow.status.probe == 0


def test_sample_of_two_to_the_34_is_cancelled_at_the_ack():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100, time=100)
    results = flow.send(B, 5001, 1101, time=100 + (1 << 34))
    assert [(result.kind, result.value) for result in results] == [(KIND_LOST, LOST_AGE)]


# STALLS

def test_stall_start_and_end():
    flow = opened()
    flow.send(B, 5001, 1001, window=0, time=10000)
    assert flow.status.stall_b == 1
    assert flow.word("STALL", B) == dict(time=10000, epoch=0)
    results = flow.send(B, 5001, 1001, window=100, time=10000 + 5000)
    assert [(result.kind, result.value) for result in results] == [(KIND_STALL_END, 5000)]
    assert flow.word("STT", B) == dict(time=5000 // 256, stalls=1)
    assert flow.status.stall_b == 0


def test_syn_and_rst_do_not_start_a_stall():
    flow = opened()
    flow.send(B, 5001, 1001, flags=RST | ACK, window=0)
    assert flow.status.stall_b == 0 and flow.status.rst == 1


def values(results):
    return [(result.kind, result.value) for result in results]


def test_stall_transitions_on_data_are_dropped():
    flow = opened()
    assert values(flow.send(A, 1001, 5001, DATA, payload=10, window=0)) == [(KIND_LOST, LOST_STALL_START)]
    assert flow.status.stall_a == 0 and flow.status.incomplete == 0
    flow.send(A, 1011, 5001, window=0)
    assert flow.status.stall_a == 1
    assert values(flow.send(A, 1011, 5001, DATA, payload=10, window=50)) == [(KIND_LOST, LOST_STALL_END)]
    assert flow.status.stall_a == 0 and flow.status.incomplete == 1


def test_stall_across_epochs_closes_without_duration():
    flow = opened()
    flow.send(B, 5001, 1001, window=0, time=500)
    results = flow.send(B, 5001, 1001, window=9, time=40, epoch=1)
    assert values(results) == [(KIND_LOST, 3)]
    assert flow.status.stall_b == 0 and flow.status.incomplete == 1


def test_checkpoint_restarts_the_stall_time():
    flow = opened()
    flow.send(B, 5001, 1001, window=0, time=1000)
    flow.engine.checkpoint(flow.slot, 1000 + 700)
    assert flow.status.cnt_b == 1
    assert flow.word("STT", B) == dict(time=2, stalls=0)
    assert flow.word("STALL", B) == dict(time=1700, epoch=0)
    flow.engine.checkpoint(flow.slot, 1000 + 1500)
    results = flow.send(B, 5001, 1001, window=10, time=1000 + 2000)
    assert values(results) == [(KIND_STALL_END, 500)]
    assert flow.word("STT", B) == dict(time=2 + 3 + 1, stalls=1)


# ACCESS BUDGET (review finding 2)

def test_zero_window_on_covering_ack_fits():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    results = flow.send(B, 5001, 1101, window=0)
    assert kinds(results) == [KIND_RTT]
    operation = flow.operation
    assert (len(operation.reads), len(operation.writes)) == (4, 2)
    assert flow.status.stall_b == 1


def test_ping_pong_alternates_probes_within_budget():
    flow = opened()
    a_next, b_next = 1001, 5001
    samples = []
    for round_number in range(6):
        results = flow.send(A, a_next, b_next, DATA, payload=50)
        assert len(flow.operation.reads) + len(flow.operation.writes) <= 8
        samples += [(result.port, result.kind) for result in results]
        a_next += 50
        results = flow.send(B, b_next, a_next, DATA, payload=300)
        assert len(flow.operation.reads) + len(flow.operation.writes) <= 8
        samples += [(result.port, result.kind) for result in results]
        b_next += 300
    assert samples == [(1, KIND_RTT), (0, KIND_RTT)] * 2


def test_named_drop_when_pending_and_peer_probe_out():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    flow.send(B, 5001, 1101, DATA, payload=100)
    assert flow.status.probe == 4
    assert kinds(flow.send(A, 1001, 5001, DATA, payload=100)) == [KIND_SPURIOUS]
    assert flow.status.pend_a == 2
    results = flow.send(A, 1001, 5001, DATA, payload=100)
    assert values(results) == [(KIND_SPURIOUS, 100), (KIND_LOST, LOST_PENDING_FULL)]
    assert flow.status.incomplete == 1 and flow.status.pend_a == 2


def test_pending_applied_by_pure_ack():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    flow.send(A, 1001, 5001, DATA, payload=100)
    flow.send(B, 5001, 1101)
    flow.send(A, 1101, 5001, DATA, payload=10)
    assert flow.status.pend_a == 2 or flow.status.cnt_a == 1
    flow.send(A, 1111, 5001)
    assert flow.status.pend_a == 0 and flow.status.cnt_a == 1
    assert flow.word("CNT", A)["spurious"] == 1


# REVIEW CASES

def test_mid_stream_pickup_reads_no_unwritten_word():
    flow = Flow()
    flow.send(B, 7000, 3000, DATA, payload=500)
    assert flow.status.seen_b == 1 and flow.status.seen_a == 0
    assert flow.send(A, 3000, 7500, DATA, payload=100) == []
    assert flow.send(B, 7500, 3100, DATA, payload=100) == []
    assert flow.status.probe == 4
    assert kinds(flow.send(A, 3100, 7600)) == [KIND_RTT]


def test_slot_reuse_ignores_stale_words():
    engine = Engine(0, slots=2)
    old = Flow(engine)
    old.send(A, 1, 0, SYN)
    old.send(B, 900, 2, SYN | ACK)
    old.send(A, 2, 901, DATA, payload=100)
    old.send(B, 901, 102, window=0)
    slot = old.slot
    Flow(engine, a=(0x0D000001, 5)).send(A, 1, 0, SYN)
    record = engine.export(slot, 1)
    assert record.status.stall_b == 1
    new = Flow(engine, a=(0x0C000001, 5))
    new.send(B, 50, 7000, DATA, payload=10)
    assert new.slot == slot
    assert new.status.seen_a == 0 and new.status.stall_b == 0
    with pytest.raises(UninitializedRead):
        engine.slots[slot].read("SEQ", A)
    assert new.send(A, 7000, 60, DATA, payload=10) == []


def test_reordered_acks_then_spurious():
    flow = opened(isn_a=999)
    flow.send(A, 1000, 5001, DATA, payload=1000)
    flow.send(B, 5001, 2000)
    flow.send(B, 5001, 1000)
    assert flow.word("ACK", B)["ack"] == 2000
    assert kinds(flow.send(A, 1000, 5001, DATA, payload=1000)) == [KIND_SPURIOUS]


def test_upload_after_server_data_uses_released_reservation():
    flow = opened()
    flow.send(B, 5001, 1001, DATA, payload=100)
    assert kinds(flow.send(A, 1001, 5101)) == [KIND_RTT]
    assert flow.status.probe == 1
    flow.send(A, 1001, 5101, DATA, payload=100)
    assert flow.status.probe == 3
    assert kinds(flow.send(B, 5101, 1101)) == [KIND_RTT]


def test_server_samples_not_starved_by_acknowledging_client():
    flow = opened()
    b_next = 5001
    samples = 0
    for _ in range(6):
        flow.send(B, b_next, 1001, DATA, payload=100)
        b_next += 100
        samples += kinds(flow.send(A, 1001, b_next)).count(KIND_RTT)
    assert samples == 3


def test_status_is_eighteen_bits():
    status = Status(seen_a=1, pend_b=3, probe=4, active=1)
    value = status.pack()
    assert value < (1 << 18)
    assert Status.unpack(value) == status
    assert Slot().words == [None] * 32


# PURE ACK BUDGET TABLE

PURE_ACK_TABLE = {
    # (probe end, stall, pending): ((R, W) with cnt_E = 1, (R, W) with cnt_E = 0)
    (False, None, False): ((2, 1), (2, 1)),
    (True, None, False): ((4, 1), (4, 1)),
    (False, "start", False): ((2, 2), (2, 2)),
    (False, "end", False): ((4, 2), (3, 3)),
    (False, None, True): ((3, 2), (2, 3)),
    (True, "start", False): ((4, 2), (4, 2)),
    (True, "end", False): ((6, 2), (5, 3)),
    (True, None, True): ((5, 2), (4, 3)),
    (False, "start", True): ((3, 3), (2, 4)),
    (False, "end", True): ((5, 3), (3, 3)),
    (True, "start", True): ((5, 3), (4, 4)),
    (True, "end", True): ((6, 2), (5, 3)),
}


@pytest.mark.parametrize("items", sorted(PURE_ACK_TABLE, key=str))
@pytest.mark.parametrize("counted", [1, 0])
def test_pure_ack_access_table(items, counted):
    probe_end, stall, pending = items
    flow = opened()
    status = flow.status
    words = flow.engine.slots[flow.slot]
    if counted:
        words.write("CNT", B, retrans=1, spurious=0, reorder=0)
        words.write("STT", B, time=5, stalls=1)
        status.cnt_b = 1
    if pending:
        status.pend_b = 3
    if probe_end:
        flow.send(A, 1001, 5001, DATA, payload=10, time=50000)
        assert status.probe == 3
    if stall == "end":
        words.write("STALL", B, time=40000, epoch=0)
        status.stall_b = 1
    window = 0 if stall == "start" else 100
    results = flow.send(B, 5001, 1011 if probe_end else 1001, window=window, time=60000)
    operation = flow.operation
    expected = PURE_ACK_TABLE[items][0 if counted else 1]
    assert (len(operation.reads), len(operation.writes)) == expected
    stays = probe_end and stall == "end" and pending and counted
    assert status.pend_b == (3 if stays else 0)
    if pending and not stays:
        assert flow.word("CNT", B)["reorder"] == 1
    assert (KIND_RTT in kinds(results)) == probe_end
    assert (KIND_STALL_END in kinds(results)) == (stall == "end")
    assert status.stall_b == (1 if stall == "start" else 0)


def test_data_access_table():
    flow = opened()
    flow.send(A, 1001, 5001, DATA, payload=10)
    assert (flow.operation.kind, len(flow.operation.reads), len(flow.operation.writes)) == ("data", 4, 3)
    flow.send(B, 5001, 1011, DATA, payload=10)
    assert (len(flow.operation.reads), len(flow.operation.writes)) == (6, 2)
    flow.send(A, 1011, 5011, DATA, payload=10)
    assert (len(flow.operation.reads), len(flow.operation.writes)) == (4, 2)
    assert flow.status.probe == 2
    flow.send(A, 1001, 5011, DATA, payload=10)
    assert (len(flow.operation.reads), len(flow.operation.writes)) == (4, 3)
    assert flow.status.cnt_a == 1
    assert [name for name, _ in flow.operation.writes] == ["SEQ", "STT", "CNT"]
    flow.send(A, 1001, 5012, DATA, payload=10)
    assert (len(flow.operation.reads), len(flow.operation.writes)) == (5, 3)
    assert flow.word("CNT", A)["spurious"] == 2
    first = Flow()
    first.send(A, 1, 0, SYN)
    first.send(A, 2, 0, DATA, payload=5)
    first.send(B, 9, 7, SYN | ACK)
    assert (first.operation.kind, len(first.operation.reads), len(first.operation.writes)) == ("first", 3, 4)
    assert kinds(first.send(A, 7, 10)) == []
