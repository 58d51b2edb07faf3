from rttmodel.hashing import BUCKETS, other_bucket
from rttmodel.index import FlowIndex


def fill(index, bucket, fingerprints):
    for fingerprint in fingerprints:
        slot = index.allocate()
        assert index.insert(bucket, fingerprint, slot)[0] == "bucket"


def test_first_bucket_then_second():
    index = FlowIndex()
    fill(index, 100, [3, 5, 7, 9])
    assert all(entry is not None for entry in index.buckets[100])
    slot = index.allocate()
    assert slot == 4
    placed = index.insert(100, 11, slot)
    assert other_bucket(11, 100) != 100
    assert placed == ("bucket", other_bucket(11, 100), 0)
    assert index.candidates(100, 11) == [4]


def test_allocation_is_next_fit():
    index = FlowIndex(slots=8)
    slots = [index.allocate() for _ in range(5)]
    assert slots == [0, 1, 2, 3, 4]
    index.release(2)
    assert index.allocate() == 5
    index.release(5)
    assert [index.allocate() for _ in range(3)] == [6, 7, 2]
    assert index.allocate() == 5
    assert index.allocate() is None


def test_relocation_moves_an_entry():
    index = FlowIndex()
    fingerprint = 21
    first = 200
    second = other_bucket(fingerprint, first)
    fill(index, first, [31, 33, 35, 37])
    fill(index, second, [41, 43, 45, 47])
    slot = index.allocate()
    placed = index.insert(first, fingerprint, slot)
    assert placed == ("moved", first, 0)
    assert index.moves == 1
    for bucket, way in ((first, 0), ):
        moved_fingerprint = 31
        assert index.buckets[bucket][way].fingerprint == fingerprint
        assert any(entry and entry.fingerprint == moved_fingerprint
                   for entry in index.buckets[other_bucket(moved_fingerprint, first)])
    for old_slot, fp in enumerate([31, 33, 35, 37]):
        assert index.candidates(first, fp) == [old_slot]


def test_stash_then_untracked():
    index = FlowIndex()
    fingerprint = 8
    first = 9
    second = other_bucket(fingerprint, first)
    fill(index, first, [fingerprint] * 4)
    fill(index, second, [fingerprint] * 4)
    for position in range(8):
        slot = index.allocate()
        assert index.insert(first, fingerprint, slot) == ("stash", position, None)
    slot = index.allocate()
    assert index.insert(first, fingerprint, slot) is None
    assert len(index.candidates(first, fingerprint)) == 16
    index.delete(9)
    assert index.stash[1] is None
    index.delete(2)
    assert index.buckets[first][2].slot == 8
    assert index.stash[0] is None
    assert index.where[8] == ("bucket", first, 2)


def test_second_level_move():
    index = FlowIndex()
    fingerprint, first = 100, 300
    second = other_bucket(fingerprint, first)
    middle_one = other_bucket(7, first)
    middle_two = other_bucket(9, second)
    assert len({first, second, middle_one, middle_two}) == 4
    fill(index, first, [7] * 4)
    fill(index, second, [9] * 4)
    fill(index, middle_one, [11] * 4)
    fill(index, middle_two, [13] * 4)
    target = other_bucket(11, middle_one)
    assert index.free_way(target) == 0
    slot = index.allocate()
    assert index.insert(first, fingerprint, slot) == ("moved twice", first, 0)
    assert index.buckets[first][0].slot == slot
    assert index.buckets[middle_one][0].slot == 0
    assert index.buckets[target][0].slot == 8
    assert index.moves == 2
    for moved in (0, 8):
        kind, bucket, way = index.where[moved]
        assert index.buckets[bucket][way].slot == moved


def test_delete_frees_entry():
    index = FlowIndex()
    fill(index, 4000, [1, 2])
    index.delete(0)
    index.release(0)
    assert index.buckets[4000][0] is None
    assert index.candidates(4000, 1) == []
    assert index.allocate() == 2


def test_sixteen_thousand_entries_fit():
    import random
    generator = random.Random(9)
    index = FlowIndex()
    for _ in range(16384):
        slot = index.allocate()
        placed = index.insert(generator.randrange(BUCKETS), generator.randrange(1, 512), slot)
        assert placed is not None
    assert index.allocate() is None
    assert index.stashed <= 2
    assert index.level_counts[2] > 0
