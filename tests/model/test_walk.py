import random

from acl_model import Rule, build_image, class_mask, decode, prefix_mask, unpack_entry, walk
from rulesets import make_rules

from model_helpers import assert_walk_matches, biased_keys, host_key, host_rule


def random_rules(rng, count):
    rules = []
    for number in rng.sample(range(2048), count):
        src_len = rng.choice([0, 1, 3, 4, 5, 8, 9, 12, 16, 20, 23, 24, 28, 31, 32])
        dst_len = rng.choice([0, 2, 4, 7, 8, 12, 15, 16, 19, 24, 27, 29, 32])
        # a few networks, so that rules nest and overlap
        src = rng.choice((0x0A000000, 0x0A010000, 0xC0A80000, rng.getrandbits(32))) | rng.getrandbits(16)
        dst = rng.choice((0xAC100000, 0x0A000000, rng.getrandbits(32))) | rng.getrandbits(12)
        rules.append(Rule(number, src & prefix_mask(src_len), src_len, dst & prefix_mask(dst_len), dst_len,
                          rng.getrandbits(32)))
    return rules


def test_walk_matches_linear_search_on_random_rule_sets():
    rng = random.Random(20)
    for _ in range(12):
        rules = random_rules(rng, rng.randint(5, 40))
        image = build_image(rules, rng.getrandbits(32))
        assert_walk_matches(image, biased_keys(image.rules, 300, rng))


def test_walk_matches_linear_search_on_mixes():
    rng = random.Random(21)
    for mix, count in (("host", 150), ("subnet", 30), ("mixed", 120)):
        image = build_image(make_rules(mix, count, seed=22), 0xDEF)
        assert_walk_matches(image, biased_keys(image.rules, 600, rng))


def test_walk_result_fields():
    rule = Rule(1029, 0x0A000000, 8, 0xAC100000, 12, 0xCAFEF00D)
    image = build_image([rule], 0x0D0F0000)
    verdict = walk(image, 0x0A0B0C0D, 0xAC1F0001)
    assert (verdict.hit, verdict.rule, verdict.action, verdict.error) == (True, 1029, 0xCAFEF00D, False)
    assert verdict.encode(0xBEEF) == 0xBEEF << 48 | 0xCAFEF00D << 16 | 1029 << 5 | 1 << 4
    assert image.actions == {(2, 2): 0xCAFEF00D << 32}

    # 11.0.0.0 hits the class-0 marker of 10.0.0.0/8 and then misses
    verdict = walk(image, 0x0B000000, 0xAC100000)
    assert (verdict.hit, verdict.rule, verdict.action) == (False, 0, 0x0D0F0000)
    assert verdict.probes == [1, 0, 0, 0]


def test_ecc_errors_in_walk():
    rule = Rule(5, 0x0A000000, 8, 0xAC100000, 12, 0x55)
    image = build_image([rule], 0x77)
    src, dst = 0x0A000001, 0xAC100001
    key = (1, 2, src & class_mask(1), dst & class_mask(2))
    column, slot = 0, image.placement.where[key]
    word = image.words[(column, slot)]
    assert unpack_entry(decode(word)[1]).rule

    # a single-bit error is corrected and the walk goes on
    for bit in (0, 45, 100, 121, 127):
        image.write(column, slot, word ^ 1 << bit)
        verdict = walk(image, src, dst)
        assert (verdict.hit, verdict.rule, verdict.error) == (True, 5, False)

    # a double error counts as a miss and sets the error flag
    image.write(column, slot, word ^ 1 << 3 ^ 1 << 50)
    verdict = walk(image, src, dst)
    assert (verdict.hit, verdict.rule, verdict.action, verdict.error) == (False, 0, 0x77, True)
    assert verdict.encode(1) & 1 << 3


def test_uncorrectable_word_hint_is_not_used():
    rng = random.Random(23)
    first = host_key(0x040, 0x141, rng)
    second = host_key(0x040, 0x242, rng)
    image = build_image([host_rule(1, first), host_rule(2, second)], 0x77)
    assert image.placement.where[second] == 0x242
    verdict = walk(image, second[2], second[3])
    assert verdict.hit and verdict.rule == 2
    assert verdict.reads[-2:] == [(3, 0), (3, 2)]
    clean_reads = verdict.reads

    image.write(3, 0x040, image.words[(3, 0x040)] ^ 0b11)
    verdict = walk(image, second[2], second[3])
    assert not verdict.hit and verdict.error
    assert verdict.reads == clean_reads[:-1]
