import zlib


def fcs(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs_bytes(data):
    return fcs(data).to_bytes(4, "little")


def fcs_ok(frame):
    if len(frame) < 4:
        return False
    return fcs_bytes(frame[:-4]) == bytes(frame[-4:])


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF
