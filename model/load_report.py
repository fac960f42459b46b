import argparse
import random
import statistics
import sys

from acl_model import COLUMNS, RULES, SLOTS, Placement, Rule, column_of, entry_keys
from rulesets import MIXES, prefix_stream

TRIALS = 20


def first_rejections(mix, seed):
    """Load and rule count at each column's first rejection, as rules of one mix are added in turn."""
    rng = random.Random(seed)
    stream = prefix_stream(mix, rng)
    placement = Placement()
    present = set()
    rejections = [None] * COLUMNS
    for count in range(1, RULES + 1):
        src, src_len, dst, dst_len = next(stream)
        for key in entry_keys(Rule(0, src, src_len, dst, dst_len, 0)):
            key = key[:4]
            column = column_of(key[0])
            if key in present or rejections[column] is not None:
                continue
            present.add(key)
            if not placement.insert(key):
                rejections[column] = (placement.load(column), count)
        if all(rejection is not None for rejection in rejections):
            break
    return rejections


def study(mix, trials=TRIALS):
    loads = []
    rules = []
    for trial in range(trials):
        rejections = [r for r in first_rejections(mix, 1000 + trial) if r is not None]
        if rejections:
            loads.append(min(load for load, _ in rejections))
            rules.append(min(count for _, count in rejections))
    return loads, rules


def supported_load(mix, trials=TRIALS):
    loads, _ = study(mix, trials)
    return min(loads) if len(loads) == trials else None


def main():
    parser = argparse.ArgumentParser(description="Supported entries per column for the named rule mixes.")
    parser.add_argument("--trials", type=int, default=TRIALS)
    parser.add_argument("mixes", nargs="*", default=list(MIXES))
    args = parser.parse_args()

    print(f"{'mix':8} {'trials':>6} {'supported':>9} {'of 1024':>7} "
          f"{'first rejection min/median/max':>31} {'rules at first rejection':>25}")
    for mix in args.mixes:
        loads, rules = study(mix, args.trials)
        if len(loads) < args.trials:
            print(f"{mix:8} {args.trials:6} only {len(loads)} trials rejected within {RULES} rules")
            sys.exit(1)
        supported = min(loads)
        print(f"{mix:8} {args.trials:6} {supported:9} {100 * supported / SLOTS:6.1f}% "
              f"{min(loads) + 1:>13}/{statistics.median(loads) + 1:g}/{max(loads) + 1:<8} "
              f"{min(rules):>14}/{statistics.median(rules):g}/{max(rules)}")


if __name__ == "__main__":
    main()
