import random

from rttmodel.crc import crc32_bitwise, fcs, fcs_bytes, fcs_ok


def test_check_value():
    assert fcs(b"123456789") == 0xCBF43926
    assert crc32_bitwise(b"123456789") == 0xCBF43926


def test_bitwise_matches_table():
    generator = random.Random(5)
    for length in (0, 1, 59, 60, 1514):
        data = bytes(generator.getrandbits(8) for _ in range(length))
        assert crc32_bitwise(data) == fcs(data)


def test_fcs_is_sent_least_significant_byte_first():
    assert fcs_bytes(b"123456789") == bytes.fromhex("2639f4cb")


def test_residue_and_single_bit_errors():
    body = bytes(range(60))
    frame = body + fcs_bytes(body)
    assert fcs_ok(frame)
    assert crc32_bitwise(frame) ^ 0xFFFFFFFF == 0xDEBB20E3
    for bit in range(0, 8 * len(frame), 7):
        damaged = bytearray(frame)
        damaged[bit // 8] ^= 1 << (bit % 8)
        assert not fcs_ok(bytes(damaged))
