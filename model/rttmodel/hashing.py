from dataclasses import dataclass

BUCKETS = 4608
MASK32 = 0xFFFFFFFF


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def fold(ip_lo, ip_hi, port_lo, port_hi):
    return ip_lo ^ rotate_left(ip_hi, 16) ^ ((port_lo << 16) | port_hi)


def key_hash(ip_lo, ip_hi, port_lo, port_hi):
    value = fold(ip_lo, ip_hi, port_lo, port_hi)
    value ^= value >> 15
    value = (value + (value << 7)) & MASK32
    value ^= value >> 13
    value = (value + (value << 11)) & MASK32
    value ^= value >> 16
    return value


def check_hash(ip_lo, ip_hi):
    value = ip_lo ^ rotate_left(ip_hi, 5)
    check = 0
    for shift in range(0, 32, 4):
        check ^= (value >> shift) & 0xF
    return check


def bucket_of(value):
    upper = (value >> 23) & 0x1FF
    lower = (value >> 14) & 0x1FF
    return (upper % 9) * 512 + lower


def alternate_hash(fingerprint):
    return (fingerprint % 9) * 512 + 2 * (fingerprint % 256) + 1


def other_bucket(fingerprint, bucket):
    return (alternate_hash(fingerprint) - bucket) % BUCKETS


@dataclass(frozen=True)
class FlowKey:
    ip_lo: int
    ip_hi: int
    port_lo: int
    port_hi: int


def canonical(src_ip, src_port, dst_ip, dst_port):
    source = (src_ip << 16) | src_port
    destination = (dst_ip << 16) | dst_port
    if source <= destination:
        return FlowKey(src_ip, dst_ip, src_port, dst_port), 0
    return FlowKey(dst_ip, src_ip, dst_port, src_port), 1


@dataclass(frozen=True)
class Placement:
    hash: int
    engine: int
    bucket: int
    fingerprint: int
    check: int


def place(key):
    value = key_hash(key.ip_lo, key.ip_hi, key.port_lo, key.port_hi)
    fingerprint = (value >> 1) & 0x1FF
    if fingerprint == 0:
        fingerprint = 1
    return Placement(value, value & 1, bucket_of(value), fingerprint,
                     check_hash(key.ip_lo, key.ip_hi))
