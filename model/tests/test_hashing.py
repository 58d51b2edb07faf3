import random

from rttmodel.descriptor import from_segment
from rttmodel.frames import ACK, build_tcp_frame, parse_frame
from rttmodel.hashing import BUCKETS, alternate_hash, canonical, other_bucket, place


def test_both_directions_same_placement():
    generator = random.Random(3)
    for _ in range(500):
        a_ip, b_ip = generator.getrandbits(32), generator.getrandbits(32)
        a_port, b_port = generator.getrandbits(16), generator.getrandbits(16)
        forward = build_tcp_frame(a_ip, b_ip, a_port, b_port, 1, 2, ACK, 10)
        backward = build_tcp_frame(b_ip, a_ip, b_port, a_port, 2, 1, ACK, 10)
        one = from_segment(parse_frame(forward), 0, 0, 0)
        two = from_segment(parse_frame(backward), 1, 0, 0)
        assert one.key == two.key
        assert (one.engine, one.bucket, one.fingerprint, one.check) == \
            (two.engine, two.bucket, two.fingerprint, two.check)
        assert one.dir != two.dir or (a_ip, a_port) == (b_ip, b_port)


def test_canonical_order_compares_ip_then_port():
    key, direction = canonical(5, 9, 5, 7)
    assert (key.ip_lo, key.port_lo, key.ip_hi, key.port_hi, direction) == (5, 7, 5, 9, 1)
    key, direction = canonical(4, 65535, 5, 0)
    assert (key.ip_lo, key.port_lo, direction) == (4, 65535, 0)


def test_ranges():
    generator = random.Random(4)
    engines = [0, 0]
    for _ in range(4000):
        key, _ = canonical(generator.getrandbits(32), generator.getrandbits(16),
                           generator.getrandbits(32), generator.getrandbits(16))
        where = place(key)
        assert 0 <= where.bucket < BUCKETS
        assert 1 <= where.fingerprint < 512
        assert 0 <= where.check < 16
        engines[where.engine] += 1
    assert min(engines) > 1800


def test_alternate_bucket():
    for fingerprint in range(1, 512):
        assert alternate_hash(fingerprint) != 0
        for bucket in (0, 1, 4607, 2304, fingerprint):
            alternate = other_bucket(fingerprint, bucket)
            assert 0 <= alternate < BUCKETS
            assert other_bucket(fingerprint, alternate) == bucket


VECTORS = [
    ("10.0.0.1", 443, "10.0.0.2", 51000, 0x0BB9CD39, 0xF6755408, 0, 3541, 4, 3124, 0xA),
    ("10.1.2.3", 80, "192.168.1.5", 40000, 0x0B545EEB, 0xA38D618D, 1, 1589, 198, 3416, 0xF),
    ("0.0.0.0", 0, "0.0.0.0", 0, 0x00000000, 0x00000000, 0, 0, 1, 515, 0x0),
    ("255.255.255.254", 65535, "255.255.255.255", 65535, 0xFFFFFFFE, 0xCEB5B1C4, 0, 4310, 226, 1263, 0x1),
]


def test_specification_vectors():
    from rttmodel.frames import ip_value
    from rttmodel.hashing import fold
    for a_ip, a_port, b_ip, b_port, x0, value, engine, bucket, fingerprint, second, check in VECTORS:
        key, direction = canonical(ip_value(a_ip), a_port, ip_value(b_ip), b_port)
        assert direction == 0
        assert fold(key.ip_lo, key.ip_hi, key.port_lo, key.port_hi) == x0
        where = place(key)
        assert (where.hash, where.engine, where.bucket, where.fingerprint, where.check) == \
            (value, engine, bucket, fingerprint, check)
        assert other_bucket(where.fingerprint, where.bucket) == second


def test_fingerprint_mod_nine_from_octal_digits():
    for fingerprint in range(1, 512):
        octal = ((fingerprint & 7) - ((fingerprint >> 3) & 7) + (fingerprint >> 6)) % 9
        assert octal == fingerprint % 9
        assert alternate_hash(fingerprint) % 2 == 1
    assert len({alternate_hash(fingerprint) for fingerprint in range(1, 512)}) == 511
