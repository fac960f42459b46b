import random

from acl_model import Placement, Rule, build_image, class_mask, decode, slot_pair, unpack_entry, walk
from rulesets import make_rules

from model_helpers import assert_placement_consistent, assert_walk_matches, biased_keys, find_source, host_key, host_rule

R1_RULE = Rule(7, 0xC0A80100, 24, 0x0A000005, 32, 0x00A1A1A1)


def test_r1_markers_take_different_slots():
    src, dst = R1_RULE.src, R1_RULE.dst
    assert src & class_mask(0) == src & class_mask(1)
    first = slot_pair(0, 7, src, dst)
    second = slot_pair(1, 7, src, dst)
    assert first[0] ^ second[0] == 8 << 6 and first[1] ^ second[1] == 8 << 6

    image = build_image([R1_RULE], 0xDEF)
    slots = [image.placement.where[(s, 7, src & class_mask(s), dst)] for s in (0, 1)]
    assert slots[0] != slots[1]
    assert not image.rejected
    rng = random.Random(8)
    for _ in range(64):
        verdict = walk(image, src | rng.getrandbits(8), dst)
        assert verdict.hit and verdict.rule == 7 and verdict.action == 0x00A1A1A1
        assert verdict.probes[0] == 2


def test_r1_rule_at_load():
    rules = [R1_RULE] + [rule for rule in make_rules("subnet", 30, seed=9) if rule.number != 7]
    image = build_image(rules, 0xDEF)
    assert R1_RULE in image.rules
    rng = random.Random(10)
    for _ in range(64):
        verdict = walk(image, R1_RULE.src | rng.getrandbits(8), R1_RULE.dst)
        assert verdict.hit and verdict.rule == 7


def test_cuckoo_move_and_hints():
    rng = random.Random(11)
    a1, a2, b2 = 0x010, 0x2A5, 0x377
    first = host_key(a1, a2, rng)
    second = host_key(a1, b2, rng)
    third = host_key(a1, b2, rng)
    fourth = host_key(a1, a2, rng)

    placement = Placement()
    assert placement.insert(first) and placement.where[first] == a1
    assert placement.insert(second) and placement.where[second] == b2
    assert placement.insert(third)
    assert placement.where == {first: a2, second: b2, third: a1}
    assert placement.moves == 1
    assert not placement.insert(fourth)
    assert placement.where == {first: a2, second: b2, third: a1}

    # the image drops the rule of the entry that finds both slots taken
    rules = [host_rule(number, key) for number, key in enumerate((first, second, third, fourth), 1)]
    image = build_image(rules, 0xDEF)
    assert [entry.key for entry in image.rejected] == [fourth]
    assert image.dropped == [rules[3]]
    assert [image.placement.where[key] for key in (first, second, third)] == [a2, b2, a1]
    assert unpack_entry(decode(image.words[(3, a1)])[1]).hint
    assert_placement_consistent(image)

    # a hit in the second slot reads the first slot, then follows its hint
    verdict = walk(image, first[2], first[3])
    assert verdict.hit and verdict.rule == 1
    assert verdict.reads[-2:] == [(3, a1 >> 8), (3, a2 >> 8)]
    verdict = walk(image, third[2], third[3])
    assert verdict.hit and verdict.rule == 3 and verdict.reads[-1] == (3, a1 >> 8)
    assert_walk_matches(image, [key[2:] for key in (first, second, third, fourth)])


def test_rejected_marker_hides_its_rule():
    rng = random.Random(12)
    m1, m2 = 0x123, 0x2F0

    # two entries that have one slot each, so they cannot move
    blockers = [host_key(slot, slot, rng) for slot in (m1, m2)]
    dst = rng.getrandbits(32)
    src = find_source(6, 7, dst, m1, m2, rng) | rng.getrandbits(4)
    hidden = Rule(3, src, 32, dst, 32, 0x3333)
    rules = [host_rule(1, blockers[0]), host_rule(2, blockers[1]), hidden]
    image = build_image(rules, 0xDEF)

    assert len(image.rejected) == 1
    rejected = image.rejected[0]
    assert rejected.marker and not rejected.rule and rejected.key == (6, 7, src & class_mask(6), dst)
    assert rejected.creators == [3]
    assert image.dropped == [hidden]
    assert hidden not in image.rules
    assert not walk(image, src, dst).hit
    assert_placement_consistent(image)


def test_placement_invariants_at_load():
    for mix, count in (("host", 200), ("subnet", 40), ("mixed", 140)):
        image = build_image(make_rules(mix, count, seed=13), 0xDEF)
        assert image.placement.moves > 0
        assert image.second_slot_entries() > 0
        assert_placement_consistent(image)
        assert max(image.column_loads()) <= 1024


def test_rejections_over_capacity_drop_rules():
    rules = make_rules("host", 300, seed=14)
    image = build_image(rules, 0xDEF)
    assert image.rejected and image.dropped
    assert {rule.number for rule in image.rules} | {rule.number for rule in image.dropped} == \
        {rule.number for rule in rules}
    assert_placement_consistent(image)
    rng = random.Random(15)
    assert_walk_matches(image, biased_keys(rules, 400, rng))
