import random

from acl_model import (CLASSES, class_mask, crc64, crc_bits, destination_crc, local_tuple, slot_pair, source_crc,
                       tuple_hash)


def test_crc_check_value():
    # CRC-32/CKSUM has this polynomial, zero start and no reflection, and inverts its result
    assert crc_bits(int.from_bytes(b"123456789", "big"), 72) ^ 0xFFFFFFFF == 0x765E7680


def test_crc_table_matches_bitwise():
    rng = random.Random(1)
    for _ in range(500):
        message = rng.getrandbits(64)
        assert crc64(message) == crc_bits(message, 64)


def test_crc_linearity():
    rng = random.Random(2)
    assert crc64(0) == 0
    for _ in range(500):
        first, second = rng.getrandbits(64), rng.getrandbits(64)
        assert crc64(first ^ second) == crc64(first) ^ crc64(second)


def test_partial_crc_split():
    rng = random.Random(3)
    for _ in range(300):
        src, dst = rng.getrandbits(32), rng.getrandbits(32)
        for s in range(CLASSES):
            for d in range(CLASSES):
                message = (src & class_mask(s)) << 32 | (dst & class_mask(d))
                assert tuple_hash(s, d, src, dst) == crc_bits(message, 64)
                assert source_crc(s, src) ^ destination_crc(d, dst) == crc_bits(message, 64)


def test_slot_numbers():
    rng = random.Random(4)
    for _ in range(200):
        src, dst = rng.getrandbits(32), rng.getrandbits(32)
        s, d = rng.randrange(CLASSES), rng.randrange(CLASSES)
        crc = crc_bits((src & class_mask(s)) << 32 | (dst & class_mask(d)), 64)
        first, second = slot_pair(s, d, src, dst)
        assert first == (crc & 0x3FF) ^ (local_tuple(s, d) << 6)
        assert second == ((crc >> 10) & 0x3FF) ^ (local_tuple(s, d) << 6)
        assert local_tuple(s, d) == ((s & 1) << 3 | d)
