from dataclasses import dataclass

from .hashing import BUCKETS, other_bucket

WAYS = 4
STASH = 8
SLOTS = 16384


@dataclass
class Entry:
    fingerprint: int
    slot: int

    def pack(self):
        return (1 << 35) | (self.fingerprint << 26) | (self.slot << 12)


@dataclass
class StashEntry:
    bucket: int
    fingerprint: int
    slot: int


class FlowIndex:
    def __init__(self, slots=SLOTS):
        self.buckets = [[None] * WAYS for _ in range(BUCKETS)]
        self.stash = [None] * STASH
        self.used = [False] * slots
        self.pointer = None
        self.where = {}
        self.moves = 0
        self.level_counts = [0, 0, 0]
        self.stashed = 0

    # SLOTS

    def allocate(self):
        count = len(self.used)
        start = 0 if self.pointer is None else self.pointer + 1
        for step in range(count):
            slot = (start + step) % count
            if not self.used[slot]:
                self.used[slot] = True
                self.pointer = slot
                return slot
        return None

    def release(self, slot):
        self.used[slot] = False

    # LOOKUP

    def candidates(self, bucket, fingerprint):
        found = []
        for candidate_bucket in (bucket, other_bucket(fingerprint, bucket)):
            for entry in self.buckets[candidate_bucket]:
                if entry is not None and entry.fingerprint == fingerprint:
                    found.append(entry.slot)
        for entry in self.stash:
            if (entry is not None and entry.fingerprint == fingerprint
                    and entry.bucket == bucket):
                found.append(entry.slot)
        return found

    # INSERT

    def free_way(self, bucket):
        for way, entry in enumerate(self.buckets[bucket]):
            if entry is None:
                return way
        return None

    def place(self, bucket, way, entry):
        self.buckets[bucket][way] = entry
        self.where[entry.slot] = ("bucket", bucket, way)

    def move(self, source, way, target, target_way):
        self.place(target, target_way, self.buckets[source][way])
        self.buckets[source][way] = None
        self.moves += 1

    def insert(self, bucket, fingerprint, slot):
        entry = Entry(fingerprint, slot)
        first = bucket
        second = other_bucket(fingerprint, bucket)
        for candidate in (first, second):
            way = self.free_way(candidate)
            if way is not None:
                self.place(candidate, way, entry)
                self.level_counts[0] += 1
                return ("bucket", candidate, way)

        for candidate in (first, second):
            for way in range(WAYS):
                victim = self.buckets[candidate][way]
                target = other_bucket(victim.fingerprint, candidate)
                target_way = self.free_way(target)
                if target_way is not None:
                    self.move(candidate, way, target, target_way)
                    self.place(candidate, way, entry)
                    self.level_counts[1] += 1
                    return ("moved", candidate, way)

        for candidate in (first, second):
            for way in range(WAYS):
                victim = self.buckets[candidate][way]
                middle = other_bucket(victim.fingerprint, candidate)
                for middle_way in range(WAYS):
                    second_victim = self.buckets[middle][middle_way]
                    target = other_bucket(second_victim.fingerprint, middle)
                    target_way = self.free_way(target)
                    if target_way is not None:
                        self.move(middle, middle_way, target, target_way)
                        self.move(candidate, way, middle, middle_way)
                        self.place(candidate, way, entry)
                        self.level_counts[2] += 1
                        return ("moved twice", candidate, way)

        for position, stash_entry in enumerate(self.stash):
            if stash_entry is None:
                self.stash[position] = StashEntry(bucket, fingerprint, slot)
                self.where[slot] = ("stash", position, None)
                self.stashed += 1
                return ("stash", position, None)
        return None

    # DELETE

    def delete(self, slot):
        kind, where, way = self.where.pop(slot)
        if kind == "stash":
            self.stash[where] = None
            return
        self.buckets[where][way] = None
        for position, entry in enumerate(self.stash):
            if entry is None:
                continue
            if where in (entry.bucket, other_bucket(entry.fingerprint, entry.bucket)):
                self.stash[position] = None
                self.place(where, way, Entry(entry.fingerprint, entry.slot))
                return
