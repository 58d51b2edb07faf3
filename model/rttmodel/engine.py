from dataclasses import dataclass, field

from .frames import ACK as FLAG_ACK, FIN, RST, SYN
from .index import FlowIndex, SLOTS
from .slot import PROBE_OUT, PROBE_RESERVED, Slot, Status

MASK32 = 0xFFFFFFFF
MASK34 = (1 << 34) - 1
MASK35 = (1 << 35) - 1
MASK36 = (1 << 36) - 1

KIND_RTT = 0
KIND_RETRANS = 1
KIND_SPURIOUS = 2
KIND_REORDER = 3
KIND_STALL_END = 4
KIND_LOST = 5
KIND_UNTRACKED = 6
KIND_NEW_FLOW = 7

LOST_PENDING_FULL = 0
LOST_STALL_START = 1
LOST_STALL_END = 2
LOST_STALL_EPOCH = 3
LOST_KARN = 4
LOST_DESCRIPTOR = 5
LOST_EPOCH = 6
LOST_AGE = 7

DSACK_MARKER = 1 << 16

OUTCOME_NEW = 0
OUTCOME_RETRANS = 1
OUTCOME_SPURIOUS = 2
OUTCOME_REORDER = 3
OUTCOME_KIND = {1: KIND_RETRANS, 2: KIND_SPURIOUS, 3: KIND_REORDER}
COUNT_WIDTH = {"retrans": 14, "spurious": 10, "reorder": 12}
PEND_FIELD = {1: "retrans", 2: "spurious", 3: "reorder"}

# Slots a FIFO can mark as rejected, so a head's fifth rejection pops it
MARKS = 4

RTT_CLAMP = 1 << 30
PROBE_AGE_LIMIT = 1 << 34

READ_LIMIT = 6
WRITE_LIMIT = 4
ACCESS_LIMIT = 8


def seq_le(a, b):
    return ((b - a) & MASK32) < (1 << 31)


def seq_lt(a, b):
    return a != b and seq_le(a, b)


def seq_max(a, b):
    return b if seq_lt(a, b) else a


def saturate(value, width):
    return min(value, (1 << width) - 1)


def data_bearing(descriptor):
    if descriptor.flags & RST:
        return False
    return descriptor.payload_len > 0 or bool(descriptor.flags & (SYN | FIN))


def segment_end(descriptor):
    if not data_bearing(descriptor):
        return descriptor.seq
    extra = (1 if descriptor.flags & SYN else 0) + (1 if descriptor.flags & FIN else 0)
    return (descriptor.seq + descriptor.payload_len + extra) & MASK32


@dataclass
class Result:
    engine: int
    slot: int
    port: int
    kind: int
    value: int = 0


@dataclass
class Operation:
    kind: str
    slot: int = None
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)

    def read(self, name, endpoint=None):
        self.reads.append((name, endpoint))

    def write(self, name, endpoint=None):
        if (name, endpoint) not in self.writes:
            self.writes.append((name, endpoint))

    def fits(self, reads, writes):
        total_reads = len(self.reads) + reads
        total_writes = len(self.writes) + writes
        return (total_reads <= READ_LIMIT and total_writes <= WRITE_LIMIT
                and total_reads + total_writes <= ACCESS_LIMIT)

    def check(self):
        if self.kind == "create":
            assert not self.reads and len(self.writes) <= ACCESS_LIMIT, self
            return
        assert self.fits(0, 0), self


@dataclass
class Counters:
    retries: int = 0
    new_flows: int = 0
    untracked: int = 0
    exports: int = 0
    checkpoints: int = 0
    lost: list = field(default_factory=lambda: [0] * 8)


@dataclass
class ExportRecord:
    engine: int
    slot: int
    reason: int
    status: Status
    words: list
    export_time: int = 0
    export_epoch: int = 0
    rtt_min: int = 0
    rtt_count: int = 0
    dsack_flags: int = 0


class Engine:
    def __init__(self, number, slots=SLOTS):
        self.number = number
        self.index = FlowIndex(slots)
        self.slots = {}
        self.status = {}
        self.counters = Counters()
        self.last_operation = None
        self.last_retries = 0
        self.operations = None
        self.leaving = set()
        self.stall_starts = []

    # HELPERS

    def slot_words(self, slot):
        if slot not in self.slots:
            self.slots[slot] = Slot()
        return self.slots[slot]

    def result(self, slot, port, kind, value=0):
        if kind == KIND_LOST:
            self.counters.lost[value] += 1
        return Result(self.number, slot, port, kind, value)

    def finish(self, operation):
        operation.check()
        self.last_operation = operation
        if self.operations is not None:
            self.operations.append(operation)

    # LOOKUP

    def tag_matches(self, slot, descriptor):
        tag = self.slot_words(slot).read("TAG")
        return (tag["port_lo"] == descriptor.port_lo
                and tag["port_hi"] == descriptor.port_hi
                and tag["check"] == descriptor.check)

    # Whether a lookup of the descriptor reaches the slot before its own
    # entry, through that entry or a false fingerprint match on it
    def lookup_reaches(self, descriptor, slot):
        tried = self.index.candidates(descriptor.bucket, descriptor.fingerprint)[:MARKS + 1]
        for candidate in tried:
            if candidate == slot:
                return True
            if self.tag_matches(candidate, descriptor):
                return False
        return False

    # A packet of a slot under export waits until the export has deleted
    # the slot's entry, so no lookup may reach such a slot. A rejection that
    # finds every mark in use pops the head as untracked, so the slot is
    # None and the retries exceed MARKS.
    def lookup(self, descriptor):
        retries = 0
        for slot in self.index.candidates(descriptor.bucket, descriptor.fingerprint):
            assert slot not in self.leaving, f"packet reached slot {slot} during its export"
            if self.tag_matches(slot, descriptor):
                return slot, retries
            retries += 1
            if retries > MARKS:
                break
        return None, retries

    # PACKET

    def process(self, descriptor, loss_times=None):
        loss_times = loss_times or {}
        self.last_operation = None
        slot, retries = self.lookup(descriptor)
        self.counters.retries += retries
        self.last_retries = min(retries, MARKS)
        if retries > MARKS:
            self.counters.untracked += 1
            return [self.result(0, descriptor.port, KIND_UNTRACKED)]
        if slot is None:
            results = self.create(descriptor)
            if self.last_operation is None:
                return results
            slot = self.last_operation.slot
        else:
            status = self.status[slot]
            status.active = 1
            if not status.get("seen", descriptor.dir):
                results = self.first_packet(slot, status, descriptor, loss_times)
            elif data_bearing(descriptor):
                results = self.data_packet(slot, status, descriptor, loss_times)
            else:
                results = self.pure_ack(slot, status, descriptor, loss_times)
        if descriptor.dsack:
            value = DSACK_MARKER | (descriptor.dir << 15) | descriptor.dsack_len
            results.append(self.result(slot, descriptor.port, KIND_SPURIOUS, value))
        return results

    def create(self, descriptor):
        pointer = self.index.pointer
        slot = self.index.allocate()
        placed = None
        if slot is not None:
            placed = self.index.insert(descriptor.bucket, descriptor.fingerprint, slot)
        if placed is None:
            if slot is not None:
                self.index.release(slot)
                self.index.pointer = pointer
            self.counters.untracked += 1
            return [self.result(0, descriptor.port, KIND_UNTRACKED)]
        self.counters.new_flows += 1
        operation = Operation("create", slot)
        words = self.slot_words(slot)
        words.claim()
        vlan = descriptor.vlan_id
        words.write("TAG", port_lo=descriptor.port_lo, port_hi=descriptor.port_hi,
                    check=descriptor.check)
        words.write("KEY0", ip_lo=descriptor.ip_lo, vlan_low=vlan & 0xF)
        words.write("KEY1", ip_hi=descriptor.ip_hi, vlan_mid=(vlan >> 4) & 0xF)
        words.write("FIRST", time=descriptor.time)
        for name in ("TAG", "KEY0", "KEY1", "FIRST"):
            operation.write(name)
        status = Status(active=1)
        self.status[slot] = status
        self.initialize_endpoint(status, words, descriptor, operation, creator=1)
        self.finish(operation)
        return [self.result(slot, descriptor.port, KIND_NEW_FLOW)]

    def initialize_endpoint(self, status, words, descriptor, operation, creator=0):
        sender = descriptor.dir
        flags = descriptor.flags
        words.write("SEQ", sender, seq_high=segment_end(descriptor),
                    syn=int(bool(flags & SYN)), fin=int(bool(flags & FIN)), hole=0)
        has_ack = bool(flags & FLAG_ACK)
        words.write("ACK", sender, ack=descriptor.ack, dupack=0, ack_seen=int(has_ack),
                    sack_hole=descriptor.sack_above, sack_sent=int(descriptor.sack_blocks > 0))
        words.write("INIT", sender, isn=descriptor.seq,
                    vlan_high=(descriptor.vlan_id >> 8) & 0xF)
        words.write("OPT", sender, mss=descriptor.mss, wscale=descriptor.wscale,
                    ws_present=descriptor.wscale_present,
                    sack_ok=descriptor.sack_permitted, ts_ok=descriptor.ts_present,
                    port=descriptor.port, vlan_present=descriptor.vlan_present,
                    creator=creator, epoch=descriptor.epoch)
        for name in ("SEQ", "ACK", "INIT", "OPT"):
            operation.write(name, sender)
        status.set("seen", sender, 1)
        self.closing_flags(status, descriptor)

    def closing_flags(self, status, descriptor):
        if descriptor.flags & FIN:
            status.set("fin", descriptor.dir, 1)
        if descriptor.flags & RST:
            status.rst = 1

    def first_packet(self, slot, status, descriptor, loss_times):
        operation = Operation("first", slot)
        operation.read("TAG")
        results = []
        if status.probe == PROBE_OUT[1 - descriptor.dir]:
            operation.read("PRS")
            operation.read("PRT")
            results += self.probe_end(slot, status, descriptor, loss_times)
        self.initialize_endpoint(status, self.slot_words(slot), descriptor, operation)
        self.finish(operation)
        return results

    # PROBE

    def probe_end(self, slot, status, descriptor, loss_times):
        if not descriptor.flags & FLAG_ACK:
            return []
        words = self.slot_words(slot)
        head = words.read("PRS")
        tail = words.read("PRT")
        if not seq_le(head["end_seq"], descriptor.ack):
            return []
        status.probe = PROBE_RESERVED[descriptor.dir]
        start = tail["start"]
        probe_port = head["port_low"] | (tail["port_high"] << 2)
        sample = (descriptor.time - start) & MASK35
        if head["epoch"] != descriptor.epoch:
            return [self.result(slot, descriptor.port, KIND_LOST, LOST_EPOCH)]
        for port in sorted({probe_port, descriptor.port}):
            loss = loss_times.get(port)
            if loss is not None and loss_later(loss, head["epoch"], start):
                return [self.result(slot, descriptor.port, KIND_LOST, LOST_DESCRIPTOR)]
        if sample >= PROBE_AGE_LIMIT:
            return [self.result(slot, descriptor.port, KIND_LOST, LOST_AGE)]
        return [self.result(slot, descriptor.port, KIND_RTT, min(sample, RTT_CLAMP))]

    def probe_start(self, slot, status, descriptor, end):
        words = self.slot_words(slot)
        words.write("PRS", end_seq=end, epoch=descriptor.epoch,
                    port_low=descriptor.port & 3)
        words.write("PRT", start=descriptor.time & MASK35,
                    port_high=descriptor.port >> 2)
        status.probe = PROBE_OUT[descriptor.dir]

    # CLASSIFICATION

    # The peer's dupack and sack_hole count only once it has sent an ACK
    def peer_ack(self, slot, status, peer):
        if status.get("seen", peer):
            word = self.slot_words(slot).read("ACK", peer)
            if word["ack_seen"]:
                return word
        return dict(ack=0, dupack=0, sack_sent=0, ack_seen=0, sack_hole=0)

    def classify(self, slot, status, descriptor):
        sender = descriptor.dir
        words = self.slot_words(slot)
        own = words.read("SEQ", sender)
        peer_ack = self.peer_ack(slot, status, 1 - sender)
        start = descriptor.seq
        end = segment_end(descriptor)
        seq_high = own["seq_high"]
        hole = own["hole"]
        if (peer_ack["ack_seen"] and descriptor.payload_len > 0
                and seq_le(end, peer_ack["ack"])):
            outcome = OUTCOME_SPURIOUS
        elif seq_le(seq_high, start):
            outcome = OUTCOME_NEW
            if start != seq_high:
                hole = 1
            seq_high = end
        else:
            reorder = hole and not peer_ack["dupack"] and not peer_ack["sack_hole"]
            outcome = OUTCOME_REORDER if reorder else OUTCOME_RETRANS
            seq_high = seq_max(seq_high, end)
        if peer_ack["ack_seen"] and seq_le(seq_high, peer_ack["ack"]):
            hole = 0
        flags = descriptor.flags
        updated = dict(seq_high=seq_high, hole=hole,
                       syn=own["syn"] | int(bool(flags & SYN)),
                       fin=own["fin"] | int(bool(flags & FIN)))
        return outcome, updated, end

    # Whether the word changed. sack_hole follows the latest acknowledgment,
    # and sack_sent is sticky.
    def update_ack(self, slot, descriptor, pure):
        if not descriptor.flags & FLAG_ACK:
            return False
        words = self.slot_words(slot)
        old = words.read("ACK", descriptor.dir)
        word = dict(old)
        if not word["ack_seen"] or seq_lt(word["ack"], descriptor.ack):
            word.update(ack=descriptor.ack, dupack=0, ack_seen=1, sack_hole=descriptor.sack_above)
        elif descriptor.ack == word["ack"]:
            word["sack_hole"] = descriptor.sack_above
            if pure:
                word["dupack"] = 1
        if descriptor.sack_blocks:
            word["sack_sent"] = 1
        if word == old:
            return False
        words.write("ACK", descriptor.dir, **word)
        return True

    def apply_counts(self, slot, status, endpoint, events):
        words = self.slot_words(slot)
        if status.get("cnt", endpoint):
            counts = words.read("CNT", endpoint)
        else:
            counts = dict(retrans=0, spurious=0, reorder=0)
            words.write("STT", endpoint, time=0, stalls=0)
        for event in events:
            if event:
                name = PEND_FIELD[event]
                counts[name] = saturate(counts[name] + 1, COUNT_WIDTH[name])
        words.write("CNT", endpoint, **counts)
        status.set("cnt", endpoint, 1)
        status.set("pend", endpoint, 0)

    # DATA

    def data_packet(self, slot, status, descriptor, loss_times):
        sender = descriptor.dir
        peer = 1 - sender
        operation = Operation("data", slot)
        operation.read("TAG")
        operation.read("SEQ", sender)
        if status.get("seen", peer):
            operation.read("ACK", peer)
        operation.read("ACK", sender)
        results = []
        outcome, sequence, end = self.classify(slot, status, descriptor)
        self.slot_words(slot).write("SEQ", sender, **sequence)
        operation.write("SEQ", sender)
        if self.update_ack(slot, descriptor, pure=False):
            operation.write("ACK", sender)
        self.closing_flags(status, descriptor)
        if outcome != OUTCOME_NEW:
            results.append(self.result(slot, descriptor.port, OUTCOME_KIND[outcome],
                                       descriptor.payload_len))
        pending = status.get("pend", sender)

        if status.probe == PROBE_OUT[peer]:
            operation.read("PRS")
            operation.read("PRT")
            results += self.probe_end(slot, status, descriptor, loss_times)
            if outcome != OUTCOME_NEW:
                if pending:
                    status.incomplete = 1
                    results.append(self.result(slot, descriptor.port, KIND_LOST,
                                               LOST_PENDING_FULL))
                else:
                    status.set("pend", sender, outcome)
        elif status.probe in (0, PROBE_RESERVED[sender]) and not pending:
            if outcome == OUTCOME_NEW:
                self.probe_start(slot, status, descriptor, end)
                operation.write("PRS")
                operation.write("PRT")
            else:
                status.set("pend", sender, outcome)
                status.probe = 0
        else:
            if outcome != OUTCOME_NEW:
                if status.probe == PROBE_OUT[sender]:
                    status.probe = 0
                    results.append(self.result(slot, descriptor.port, KIND_LOST,
                                               LOST_KARN))
                elif status.probe == PROBE_RESERVED[sender]:
                    status.probe = 0
            events = [pending, outcome]
            if any(events):
                if status.get("cnt", sender):
                    operation.read("CNT", sender)
                else:
                    operation.write("STT", sender)
                operation.write("CNT", sender)
                self.apply_counts(slot, status, sender, events)

        results += self.stall_on_data(slot, status, descriptor)
        self.finish(operation)
        return results

    def stall_on_data(self, slot, status, descriptor):
        sender = descriptor.dir
        if status.get("stall", sender):
            if descriptor.window > 0:
                status.set("stall", sender, 0)
                status.incomplete = 1
                return [self.result(slot, descriptor.port, KIND_LOST, LOST_STALL_END)]
        elif descriptor.window == 0:
            return [self.result(slot, descriptor.port, KIND_LOST, LOST_STALL_START)]
        return []

    # PURE ACK

    def pure_ack(self, slot, status, descriptor, loss_times):
        sender = descriptor.dir
        peer = 1 - sender
        words = self.slot_words(slot)
        operation = Operation("ack", slot)
        operation.read("TAG")
        operation.read("ACK", sender)
        operation.write("ACK", sender)
        self.update_ack(slot, descriptor, pure=True)
        self.closing_flags(status, descriptor)
        results = []
        if status.probe == PROBE_RESERVED[sender]:
            status.probe = 0

        if status.probe == PROBE_OUT[peer]:
            operation.read("PRS")
            operation.read("PRT")
            results += self.probe_end(slot, status, descriptor, loss_times)

        stalled = status.get("stall", sender)
        reset = bool(descriptor.flags & RST)
        merged = False
        if not reset and not stalled and descriptor.window == 0:
            words.write("STALL", sender, epoch=descriptor.epoch,
                        time=descriptor.time & MASK34)
            operation.write("STALL", sender)
            status.set("stall", sender, 1)
            self.stall_starts.append((slot, descriptor.port))
        elif not reset and stalled and descriptor.window > 0:
            results += self.stall_end(slot, status, descriptor, operation)
            merged = ("CNT", sender) in operation.writes

        pending = status.get("pend", sender)
        if pending and not merged:
            if status.get("cnt", sender):
                if operation.fits(1, 1):
                    operation.read("CNT", sender)
                    operation.write("CNT", sender)
                    self.apply_counts(slot, status, sender, [pending])
            elif operation.fits(0, 2):
                operation.write("CNT", sender)
                operation.write("STT", sender)
                self.apply_counts(slot, status, sender, [pending])
        self.finish(operation)
        return results

    def stall_end(self, slot, status, descriptor, operation):
        sender = descriptor.dir
        words = self.slot_words(slot)
        operation.read("STALL", sender)
        start = words.read("STALL", sender)
        status.set("stall", sender, 0)
        if start["epoch"] != descriptor.epoch:
            status.incomplete = 1
            return [self.result(slot, descriptor.port, KIND_LOST, LOST_STALL_EPOCH)]
        duration = (descriptor.time - start["time"]) & MASK34
        if status.get("cnt", sender):
            operation.read("STT", sender)
            totals = words.read("STT", sender)
        else:
            operation.write("CNT", sender)
            self.apply_counts(slot, status, sender, [status.get("pend", sender)])
            totals = dict(time=0, stalls=0)
        totals["time"] = saturate(totals["time"] + duration // 256, 28)
        totals["stalls"] = saturate(totals["stalls"] + 1, 8)
        words.write("STT", sender, **totals)
        operation.write("STT", sender)
        return [self.result(slot, descriptor.port, KIND_STALL_END, duration)]

    # INTERNAL

    def checkpoint(self, slot, now, epoch=0):
        status = self.status[slot]
        words = self.slot_words(slot)
        results = []
        self.counters.checkpoints += 1
        if status.probe in PROBE_OUT:
            head = words.read("PRS")
            tail = words.read("PRT")
            age = (now - tail["start"]) & MASK35
            if age >= PROBE_AGE_LIMIT:
                status.probe = 0
                port = head["port_low"] | (tail["port_high"] << 2)
                results.append(self.result(slot, port, KIND_LOST, LOST_AGE))
        for endpoint in (0, 1):
            if not status.get("stall", endpoint):
                continue
            start = words.read("STALL", endpoint)
            if start["epoch"] == epoch:
                elapsed = (now - start["time"]) & MASK34
            else:
                elapsed = 0
            if status.get("cnt", endpoint):
                totals = words.read("STT", endpoint)
            else:
                totals = dict(time=0, stalls=0)
                counts = dict(retrans=0, spurious=0, reorder=0)
                words.write("CNT", endpoint, **counts)
                status.set("cnt", endpoint, 1)
            totals["time"] = saturate(totals["time"] + elapsed // 256, 28)
            words.write("STT", endpoint, **totals)
            words.write("STALL", endpoint, epoch=epoch, time=now & MASK34)
        return results

    def begin_export(self, slot):
        self.leaving.add(slot)

    def export(self, slot, reason):
        self.leaving.discard(slot)
        status = self.status.pop(slot)
        words = self.slots[slot]
        self.index.delete(slot)
        self.index.release(slot)
        self.counters.exports += 1
        return ExportRecord(self.number, slot, reason, status,
                            [words.current(number) for number in range(32)])

    def flows(self):
        return sorted(self.status)


def loss_later(loss, probe_epoch, start):
    loss_epoch, loss_time = loss
    if loss_epoch == probe_epoch:
        return 1 <= ((loss_time - start) & MASK35) < (1 << 34)
    return ((loss_epoch - probe_epoch) & 3) in (1, 2)


# Words an export frame reads, skipping an unseen endpoint's words and
# counts that are not initialized
def export_reads(status, frame):
    seen_a, seen_b = status.seen_a, status.seen_b
    plan = {
        1: [("TAG", 1), ("KEY0", 1), ("KEY1", 1), ("FIRST", 1), ("SEQ_A", seen_a), ("INIT_A", seen_a)],
        2: [("OPT_A", seen_a), ("CNT_A", status.cnt_a), ("STT_A", status.cnt_a),
            ("SEQ_B", seen_b), ("INIT_B", seen_b), ("OPT_B", seen_b)],
        3: [("CNT_B", status.cnt_b), ("STT_B", status.cnt_b), ("ACK_A", seen_a), ("ACK_B", seen_b)],
    }
    reads = [name for name, wanted in plan[frame] if wanted]
    assert len(reads) <= READ_LIMIT
    return reads
