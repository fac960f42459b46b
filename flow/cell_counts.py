#!/usr/bin/env python3
"""Cell counts and areas of a synthesized or placed netlist, by kind and by threshold flavour."""

import collections
import sys

import plan

KINDS = (("flops", ("DFF", "SDF")), ("clock gates", ("ICG",)), ("buffers", ("BUF", "HB")),
         ("inverters", ("INV",)), ("ties", ("TIE",)), ("taps", ("TAPCELL",)))
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main(path):
    views = plan.masters()
    counts, areas, flavours = collections.Counter(), collections.Counter(), collections.Counter()
    for master, _ in plan.instances(path):
        if master not in views:
            counts["partitions"] += 1
            continue
        kind_class, width, height = views[master]
        if kind_class.startswith("BLOCK"):
            kind = "macros"
        else:
            kind = next((name for name, prefixes in KINDS if master.startswith(prefixes)), "logic")
            flavours[FLAVOURS[master.rsplit("_", 1)[1]]] += 1
        counts[kind] += 1
        areas[kind] += width * height
    cells = sum(counts.values()) - counts["macros"] - counts["partitions"]
    for kind in ("logic", "flops", "buffers", "inverters", "clock gates", "ties", "taps", "macros", "partitions"):
        if counts[kind]:
            print(f"{kind:12s} {counts[kind]:7d} {areas[kind]:10.1f} um2")
    print(f"{'cells':12s} {cells:7d} {sum(areas.values()) - areas['macros']:10.1f} um2")
    print("flavours     " + ", ".join(f"{name} {100 * flavours[name] / cells:.1f}%" for name in FLAVOURS.values()))


if __name__ == "__main__":
    main(sys.argv[1])
