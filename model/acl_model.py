from collections import deque
from dataclasses import dataclass, field
from functools import lru_cache

CLASSES = 8
COLUMNS = 4
SLOTS = 1024
RULES = 2048
CRC_POLY = 0x04C11DB7
CUCKOO_MOVES = 16

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


# prefixes and classes

def prefix_mask(length):
    return (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF


def class_length(cls):
    return 4 * (cls + 1)


CLASS_MASKS = [prefix_mask(4 * (cls + 1)) for cls in range(CLASSES)]


def class_mask(cls):
    return CLASS_MASKS[cls]


def class_of_length(length):
    return max(0, (length - 1) // 4)


def expand(prefix, length, cls):
    step = 1 << (32 - class_length(cls))
    return [prefix + i * step for i in range(1 << (class_length(cls) - length))]


def column_of(s):
    return s // 2


def local_tuple(s, d):
    return ((s & 1) << 3) | d


def tuple_number(s, d):
    return 8 * s + d


# crc-32, msb first, zero start, no final inversion

def crc_bits(message, width):
    crc = 0
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (message >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# the crc is linear with a zero start, so a 64-bit message is the xor of its bytes' terms
_crc_byte_terms = [[crc_bits(value << (8 * position), 64) for value in range(256)] for position in range(8)]


def crc64(message):
    crc = 0
    for position in range(8):
        crc ^= _crc_byte_terms[position][(message >> (8 * position)) & 0xFF]
    return crc


@lru_cache(maxsize=None)
def source_crc(s, src):
    return crc64((src & class_mask(s)) << 32)


@lru_cache(maxsize=None)
def destination_crc(d, dst):
    return crc64(dst & class_mask(d))


def tuple_hash(s, d, src, dst):
    return source_crc(s, src) ^ destination_crc(d, dst)


def slot_pair(s, d, src, dst):
    crc = tuple_hash(s, d, src, dst)
    offset = local_tuple(s, d) << 6
    return (crc & 0x3FF) ^ offset, ((crc >> 10) & 0x3FF) ^ offset


def bloom_position(s, d, src, dst):
    return s, source_crc(s, src) >> 24, 4 * d + (destination_crc(d, dst) >> 30)


# sec-ded (128,120)

DATA_BITS = 120
DATA_MASK = (1 << DATA_BITS) - 1
_data_positions = [p for p in range(1, 128) if p & (p - 1)]
_position_bit = {p: i for i, p in enumerate(_data_positions)}
_syndrome_terms = []
for _byte in range(DATA_BITS // 8):
    _terms = []
    for _value in range(256):
        _syndrome = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _syndrome ^= _data_positions[8 * _byte + _bit]
        _terms.append(_syndrome)
    _syndrome_terms.append(_terms)


def check_bits(data):
    syndrome = 0
    for byte in range(DATA_BITS // 8):
        syndrome ^= _syndrome_terms[byte][(data >> (8 * byte)) & 0xFF]
    return syndrome


def encode(data):
    word = (data & DATA_MASK) | check_bits(data) << DATA_BITS
    return word | (bin(word).count("1") & 1) << 127


def decode(word):
    data = word & DATA_MASK
    syndrome = check_bits(data) ^ ((word >> DATA_BITS) & 0x7F)
    parity = bin(word).count("1") & 1
    if not parity:
        return (CLEAN, data) if syndrome == 0 else (UNCORRECTABLE, data)
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, data
    return CORRECTED, data ^ (1 << _position_bit[syndrome])


# table entry fields

@dataclass(frozen=True)
class EntryWord:
    valid: bool
    rule: bool
    marker: bool
    hint: bool
    tuple_number: int
    src: int
    dst: int
    best: int | None


def pack_entry(word):
    data = int(word.valid) | int(word.rule) << 1 | int(word.marker) << 2 | int(word.hint) << 3
    data |= word.tuple_number << 4 | word.dst << 10 | word.src << 42
    if word.best is not None:
        data |= 1 << 74 | word.best << 75
    return data


def unpack_entry(data):
    best = (data >> 75) & 0x7FF if data >> 74 & 1 else None
    return EntryWord(bool(data & 1), bool(data >> 1 & 1), bool(data >> 2 & 1), bool(data >> 3 & 1),
                     (data >> 4) & 0x3F, (data >> 42) & 0xFFFFFFFF, (data >> 10) & 0xFFFFFFFF, best)


# rules and entries

@dataclass(frozen=True)
class Rule:
    number: int
    src: int
    src_len: int
    dst: int
    dst_len: int
    action: int

    def __post_init__(self):
        if not 0 <= self.number < RULES:
            raise ValueError(f"rule number {self.number} out of range")
        if self.src & ~prefix_mask(self.src_len) or self.dst & ~prefix_mask(self.dst_len):
            raise ValueError(f"rule {self.number} has bits below its prefix length")

    @property
    def src_class(self):
        return class_of_length(self.src_len)

    @property
    def dst_class(self):
        return class_of_length(self.dst_len)

    def matches(self, src, dst):
        return (src & prefix_mask(self.src_len)) == self.src and (dst & prefix_mask(self.dst_len)) == self.dst

    def __str__(self):
        return (f"rule {self.number} {format_prefix(self.src, self.src_len)} -> "
                f"{format_prefix(self.dst, self.dst_len)}")


@dataclass
class Entry:
    s: int
    d: int
    src: int
    dst: int
    rule: bool = False
    marker: bool = False
    best: int | None = None
    creators: list = field(default_factory=list)

    @property
    def key(self):
        return (self.s, self.d, self.src, self.dst)

    @property
    def column(self):
        return column_of(self.s)

    @property
    def slots(self):
        return slot_pair(self.s, self.d, self.src, self.dst)

    def __str__(self):
        kind = "+".join(name for name, flag in (("rule", self.rule), ("marker", self.marker)) if flag)
        return (f"{kind} ({self.s},{self.d}) {format_address(self.src)}/{class_length(self.s)} -> "
                f"{format_address(self.dst)}/{class_length(self.d)} from rules {sorted(set(self.creators))}")


def format_address(address):
    return ".".join(str(address >> shift & 0xFF) for shift in (24, 16, 8, 0))


def format_prefix(prefix, length):
    return f"{format_address(prefix)}/{length}"


def entry_keys(rule):
    keys = []
    dsts = expand(rule.dst, rule.dst_len, rule.dst_class)
    for src in expand(rule.src, rule.src_len, rule.src_class):
        for dst in dsts:
            keys.append((rule.src_class, rule.dst_class, src, dst, True))
    for dst in dsts:
        for s in range(rule.src_class):
            keys.append((s, rule.dst_class, rule.src & class_mask(s), dst, False))
    return keys


def compile_entries(rules):
    entries = {}
    for rule in sorted(rules, key=lambda r: r.number):
        for s, d, src, dst, is_rule in entry_keys(rule):
            entry = entries.get((s, d, src, dst))
            if entry is None:
                entry = entries[(s, d, src, dst)] = Entry(s, d, src, dst)
            if is_rule:
                entry.rule = True
            else:
                entry.marker = True
            entry.creators.append(rule.number)

    # best rule of every entry
    by_lengths = {}
    for rule in rules:
        table = by_lengths.setdefault((rule.src_len, rule.dst_len), {})
        key = (rule.src, rule.dst)
        table[key] = min(table.get(key, RULES), rule.number)
    for entry in entries.values():
        best = RULES
        for (src_len, dst_len), table in by_lengths.items():
            if class_of_length(src_len) <= entry.s and class_of_length(dst_len) <= entry.d:
                number = table.get((entry.src & prefix_mask(src_len), entry.dst & prefix_mask(dst_len)))
                if number is not None and number < best:
                    best = number
        entry.best = best if best < RULES else None
    return entries


# two-slot placement with cuckoo moves

class Placement:
    def __init__(self):
        self.tables = [dict() for _ in range(COLUMNS)]
        self.where = {}
        self.moves = 0

    def copy(self, keep=None):
        placement = Placement()
        for key, slot in self.where.items():
            if keep is None or key in keep:
                placement.tables[column_of(key[0])][slot] = key
                placement.where[key] = slot
        return placement

    def load(self, column):
        return len(self.tables[column])

    def insert(self, key):
        table = self.tables[column_of(key[0])]
        first, second = slot_pair(*key)
        for slot in (first, second):
            if slot not in table:
                self._put(table, key, slot)
                return True

        # breadth-first search for the shortest chain of moves that frees a slot
        parent = {first: None, second: None}
        queue = deque([(first, 0), (second, 0)])
        while queue:
            slot, depth = queue.popleft()
            occupant = table[slot]
            pair = slot_pair(*occupant)
            other = pair[1] if slot == pair[0] else pair[0]
            if other == slot or other in parent:
                continue
            parent[other] = slot
            if other not in table:
                while parent[other] is not None:
                    self._put(table, table[parent[other]], other)
                    self.moves += 1
                    other = parent[other]
                self._put(table, key, other)
                return True
            if depth + 1 < CUCKOO_MOVES:
                queue.append((other, depth + 1))
        return False

    def _put(self, table, key, slot):
        table[slot] = key
        self.where[key] = slot

    def in_second_slot(self, key):
        first, second = slot_pair(*key)
        return self.where[key] == second and second != first


# compiled image

class Image:
    def __init__(self, rules, default_action, words, bloom, actions):
        self.rules = sorted(rules, key=lambda r: r.number)
        self.default_action = default_action
        self.words = words
        self.bloom = bloom
        self.actions = actions
        self.entries = {}
        self.placement = None
        self.rejected = []
        self.dropped = []
        self._decoded = {}

    def read(self, column, slot):
        result = self._decoded.get((column, slot))
        if result is None:
            status, data = decode(self.words.get((column, slot), 0))
            result = self._decoded[(column, slot)] = (status, data, unpack_entry(data))
        return result

    def write(self, column, slot, word):
        self.words[(column, slot)] = word
        self._decoded.pop((column, slot), None)

    def action_of(self, number):
        word = self.actions.get((number >> 9, (number >> 1) & 0xFF), 0)
        return (word >> (32 * (number & 1))) & 0xFFFFFFFF

    def column_loads(self):
        return [self.placement.load(column) for column in range(COLUMNS)]

    def second_slot_entries(self):
        return sum(1 for key in self.placement.where if self.placement.in_second_slot(key))


def render(rules, default_action, entries, placement):
    words = {}
    bloom = {}
    actions = {}
    hints = {(column_of(key[0]), slot_pair(*key)[0]) for key in placement.where if placement.in_second_slot(key)}
    for address in hints:
        words[address] = encode(pack_entry(EntryWord(False, False, False, True, 0, 0, 0, None)))
    for key, slot in placement.where.items():
        entry = entries[key]
        word = EntryWord(True, entry.rule, entry.marker, (entry.column, slot) in hints,
                         tuple_number(entry.s, entry.d), entry.src, entry.dst, entry.best)
        words[(entry.column, slot)] = encode(pack_entry(word))
        screen, address, bit = bloom_position(*key)
        bloom[(screen, address)] = bloom.get((screen, address), 0) | 1 << bit
    for rule in rules:
        address = (rule.number >> 9, (rule.number >> 1) & 0xFF)
        actions[address] = actions.get(address, 0) | rule.action << (32 * (rule.number & 1))
    image = Image(rules, default_action, words, bloom, actions)
    image.entries = entries
    image.placement = placement
    return image


def build_image(rules, default_action, previous=None):
    rules = sorted(rules, key=lambda r: r.number)
    rejected = []
    dropped = []
    while True:
        entries = compile_entries(rules)
        if previous is None:
            placement = Placement()
        else:
            placement = previous.copy(keep=entries)
        failed = [key for key in entries if key not in placement.where and not placement.insert(key)]
        if not failed:
            image = render(rules, default_action, entries, placement)
            image.rejected = rejected
            image.dropped = dropped
            return image

        # a rejected entry takes every rule that makes it, so the rest still walk correctly
        hidden = set()
        for key in failed:
            rejected.append(entries[key])
            hidden.update(entries[key].creators)
        dropped.extend(rule for rule in rules if rule.number in hidden)
        rules = [rule for rule in rules if rule.number not in hidden]


# walk and linear search

@dataclass
class Verdict:
    hit: bool
    rule: int
    action: int
    error: bool = False
    probes: list = field(default_factory=lambda: [0] * COLUMNS)
    reads: list = field(default_factory=list)

    def encode(self, tag):
        return (tag << 48 | self.action << 16 | self.rule << 5 | int(self.hit) << 4 | int(self.error) << 3)


def candidate_mask(image, src, dst):
    mask = 0
    for s in range(CLASSES):
        word = image.bloom.get((s, source_crc(s, src) >> 24), 0)
        for d in range(CLASSES):
            if word >> (4 * d + (destination_crc(d, dst) >> 30)) & 1:
                mask |= 1 << tuple_number(s, d)
    return mask


def walk(image, src, dst):
    mask = candidate_mask(image, src, dst)
    verdict = Verdict(False, 0, image.default_action)
    best = None
    s, d = 0, CLASSES - 1
    while True:
        while d >= 0 and not mask >> tuple_number(s, d) & 1:
            d -= 1
        if d < 0:
            break
        hit, entry_best = probe(image, verdict, s, d, src, dst)
        if hit:
            if entry_best is not None and (best is None or entry_best < best):
                best = entry_best
            if s == CLASSES - 1:
                break
            s += 1
        else:
            d -= 1
    if best is not None:
        verdict.hit = True
        verdict.rule = best
        verdict.action = image.action_of(best)
    return verdict


def probe(image, verdict, s, d, src, dst):
    column = column_of(s)
    first, second = slot_pair(s, d, src, dst)
    wanted = (tuple_number(s, d), src & CLASS_MASKS[s], dst & CLASS_MASKS[d])

    def read(slot):
        verdict.probes[column] += 1
        verdict.reads.append((column, slot >> 8))
        status, _, word = image.read(column, slot)
        if status == UNCORRECTABLE:
            verdict.error = True
            return None
        return word

    word = read(first)
    if word is not None and word.valid and (word.tuple_number, word.src, word.dst) == wanted:
        return True, word.best
    if word is not None and word.hint:
        word = read(second)
        if word is not None and word.valid and (word.tuple_number, word.src, word.dst) == wanted:
            return True, word.best
    return False, None


def linear_search(rules, default_action, src, dst):
    for rule in rules:
        if rule.matches(src, dst):
            return Verdict(True, rule.number, rule.action)
    return Verdict(False, 0, default_action)
