import itertools
import random

from acl_model import CLEAN, CORRECTED, UNCORRECTABLE, DATA_MASK, decode, encode


def reference_encode(data):
    positions = [p for p in range(1, 128) if p & (p - 1)]
    check = 0
    for j in range(7):
        bit = 0
        for i, position in enumerate(positions):
            if position >> j & 1:
                bit ^= data >> i & 1
        check |= bit << j
    word = data | check << 120
    return word | (bin(word).count("1") & 1) << 127


def sample_words():
    rng = random.Random(5)
    data = [0, DATA_MASK, 0x8, 1 << 119] + [rng.getrandbits(120) for _ in range(20)]
    return [(value, encode(value)) for value in data]


def test_encoder_matches_definition():
    for data, word in sample_words():
        assert word == reference_encode(data)
        assert decode(word) == (CLEAN, data)
    assert encode(0) == 0


def test_every_single_error_is_corrected():
    for data, word in sample_words():
        for bit in range(128):
            assert decode(word ^ 1 << bit) == (CORRECTED, data), bit


def test_every_double_error_is_detected():
    for data, word in sample_words()[:3]:
        for first, second in itertools.combinations(range(128), 2):
            status, _ = decode(word ^ 1 << first ^ 1 << second)
            assert status == UNCORRECTABLE, (first, second)


def test_random_double_errors_are_detected():
    rng = random.Random(6)
    for data, word in sample_words():
        for _ in range(500):
            first, second = rng.sample(range(128), 2)
            assert decode(word ^ 1 << first ^ 1 << second)[0] == UNCORRECTABLE
