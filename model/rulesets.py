import random

from acl_model import RULES, Rule, prefix_mask

MIXES = ("host", "subnet", "mixed")


class AddressPlan:
    def __init__(self, rng):
        self.rng = rng
        sites = [0x0A000000 | rng.getrandbits(8) << 16 for _ in range(6)]
        sites += [0xAC100000 | rng.getrandbits(4) << 16 for _ in range(2)]
        sites += [0xC0A80000]
        self.sites = sites
        self.subnets = [rng.choice(sites) | rng.getrandbits(8) << 8 for _ in range(40)]
        self.servers = [rng.choice(self.subnets) | rng.getrandbits(8) for _ in range(60)]
        self.external = [self.public() for _ in range(30)]

    def public(self):
        while True:
            address = self.rng.getrandbits(32)
            if address >> 24 not in (0, 10, 127, 172, 192, 224, 255):
                return address

    def internal_host(self):
        return self.rng.choice(self.subnets) | self.rng.getrandbits(8)

    def any_host(self):
        if self.rng.random() < 0.7:
            return self.internal_host()
        return self.rng.choice(self.external) | self.rng.getrandbits(8)

    def network(self, length):
        if self.rng.random() < 0.6:
            base = self.rng.choice(self.subnets) if length > 16 else self.rng.choice(self.sites)
        else:
            base = self.rng.choice(self.external)
        if length > 24:
            base |= self.rng.getrandbits(8)
        return base & prefix_mask(length)


def host_pair(plan):
    return plan.internal_host(), 32, plan.any_host(), 32


def subnet_pair(plan):
    rng = plan.rng
    src_len = rng.randint(8, 24)
    dst_len = rng.randint(8, 24)
    return plan.network(src_len), src_len, plan.network(dst_len), dst_len


def mixed_pair(plan):
    rng = plan.rng
    kind = rng.choices(range(8), weights=(25, 20, 10, 18, 5, 3, 12, 7))[0]
    if kind == 0:
        return host_pair(plan)
    if kind == 1:
        return plan.network(24), 24, rng.choice(plan.servers), 32
    if kind == 2:
        dst_len = rng.choice((16, 24))
        return plan.internal_host(), 32, plan.network(dst_len), dst_len
    if kind == 3:
        src_len = rng.choice((16, 20, 22, 24))
        dst_len = rng.choice((16, 20, 24))
        return plan.network(src_len), src_len, plan.network(dst_len), dst_len
    if kind == 4:
        return 0, 0, rng.choice(plan.servers), 32
    if kind == 5:
        src_len = rng.choice((8, 12, 16))
        return rng.choice(plan.sites) & prefix_mask(src_len), src_len, 0, 0
    if kind == 6:
        src_len = rng.choice((8, 12, 16, 24))
        dst = rng.choice(plan.servers)
        return rng.choice(plan.external) & prefix_mask(src_len), src_len, dst, 32
    src_len = rng.choice((19, 21, 27, 29, 30, 32))
    dst_len = rng.choice((19, 21, 27, 29, 30, 32))
    return plan.network(src_len), src_len, plan.network(dst_len), dst_len


_pair_makers = {"host": host_pair, "subnet": subnet_pair, "mixed": mixed_pair}


def prefix_stream(mix, rng):
    plan = AddressPlan(rng)
    seen = set()
    make = _pair_makers[mix]
    while True:
        pair = make(plan)
        if pair not in seen:
            seen.add(pair)
            yield pair


def make_rules(mix, count, seed, numbers=None):
    rng = random.Random(seed)
    stream = prefix_stream(mix, rng)
    pairs = [next(stream) for _ in range(count)]

    # narrow rules mostly come first, as in a firewall, with some jitter between them
    pairs.sort(key=lambda pair: -(pair[1] + pair[3]) + rng.uniform(-16, 16))
    if numbers is None:
        numbers = sorted(rng.sample(range(RULES), count))
    return [Rule(number, src, src_len, dst, dst_len, rng.getrandbits(32) or 1)
            for number, (src, src_len, dst, dst_len) in zip(numbers, pairs)]
