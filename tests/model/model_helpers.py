from acl_model import (COLUMNS, Rule, class_length, column_of, decode, destination_crc, linear_search, local_tuple,
                       prefix_mask, slot_pair, source_crc, unpack_entry, walk)


def find_source(s, d, dst, first, second, rng):
    """A source whose tuple (s, d) with this destination gets the given slot numbers, solved over GF(2)."""
    offset = local_tuple(s, d) << 6
    target = (first ^ offset) | (second ^ offset) << 10
    target ^= destination_crc(d, dst) & 0xFFFFF
    length = class_length(s)
    pivots = {}
    for i in range(length):
        vector, combination = source_crc(s, 1 << (31 - i)) & 0xFFFFF, 1 << (31 - i)
        for bit in range(19, -1, -1):
            if not vector >> bit & 1:
                continue
            if bit in pivots:
                vector ^= pivots[bit][0]
                combination ^= pivots[bit][1]
            else:
                pivots[bit] = (vector, combination)
                break
    src = rng.getrandbits(32) & prefix_mask(length)
    remainder = target ^ (source_crc(s, src) & 0xFFFFF)
    for bit in range(19, -1, -1):
        if remainder >> bit & 1:
            remainder ^= pivots[bit][0]
            src ^= pivots[bit][1]
    assert slot_pair(s, d, src, dst) == (first, second)
    return src


def address_in(prefix, length, rng):
    return prefix | rng.getrandbits(32 - length) if length < 32 else prefix


def biased_keys(rules, count, rng):
    keys = []
    for _ in range(count):
        first = rng.choice(rules)
        src, dst = address_in(first.src, first.src_len, rng), address_in(first.dst, first.dst_len, rng)
        kind = rng.randrange(4)
        if kind == 1:
            other = rng.choice(rules)
            dst = address_in(other.dst, other.dst_len, rng)
        elif kind == 2:
            src ^= 1 << rng.randrange(32)
        elif kind == 3:
            src, dst = rng.getrandbits(32), rng.getrandbits(32)
        keys.append((src, dst))
    return keys


def assert_walk_matches(image, keys):
    for src, dst in keys:
        verdict = walk(image, src, dst)
        reference = linear_search(image.rules, image.default_action, src, dst)
        assert verdict.encode(0) == reference.encode(0), f"{src:08x} -> {dst:08x}"
        assert not verdict.error
        assert len(verdict.probes) == COLUMNS


def host_key(first, second, rng):
    dst = rng.getrandbits(32)
    return (7, 7, find_source(7, 7, dst, first, second, rng), dst)


def host_rule(number, key):
    return Rule(number, key[2], 32, key[3], 32, 0x1000 + number)


def assert_placement_consistent(image):
    placement = image.placement
    hinted = set()
    for key, slot in placement.where.items():
        column = column_of(key[0])
        assert placement.tables[column][slot] == key
        assert slot in slot_pair(*key)
        if placement.in_second_slot(key):
            hinted.add((column, slot_pair(*key)[0]))
    assert sum(len(table) for table in placement.tables) == len(placement.where) == len(image.entries)
    for (column, slot), word in image.words.items():
        fields = unpack_entry(decode(word)[1])
        assert fields.hint == ((column, slot) in hinted)
        assert fields.valid == (slot in placement.tables[column])
