#!/usr/bin/env python3
"""Holds a level's ECO to its share of changed cells: standard cells added or moved against the routed start, as a
share of the start's standard cells, and no macro moved."""

import argparse
import re
import sys

from check_targets import PHYSICAL, STANDARD_CELL, Fault, component_statements

LIMIT_PCT = 3.0
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    """Master and placement (x, y, orientation) of every component in a DEF."""
    found = {}
    for statement in component_statements(path):
        words = statement.split()
        placed = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-" or not placed:
            raise Fault(f"{path}: cannot read the component '{statement.strip()}'")
        found[words[1]] = (words[2], placed.group(2, 3, 4))
    return found


def compare(start, eco, limit):
    cells = {name: value for name, value in start.items()
             if STANDARD_CELL.match(value[0]) and not PHYSICAL.match(value[0])}
    if not cells:
        raise Fault("the start has no standard cells")
    added = [name for name, value in eco.items()
             if name not in start and STANDARD_CELL.match(value[0]) and not PHYSICAL.match(value[0])]
    removed = [name for name in cells if name not in eco]
    moved = [name for name in cells if name in eco and eco[name][1] != cells[name][1]]
    resized = [name for name in cells if name in eco and eco[name][0] != cells[name][0]]
    macros_moved = [name for name, value in start.items()
                    if not STANDARD_CELL.match(value[0]) and (name not in eco or eco[name][1] != value[1])]
    share = 100.0 * (len(added) + len(moved)) / len(cells)
    lines = [(share <= limit and not removed,
              f"cells added or moved: {len(added)} added and {len(moved)} moved of {len(cells)} standard cells, "
              f"{share:.2f}% (limit {limit:g}%), {len(resized)} resized, {len(removed)} removed"),
             (not macros_moved, f"macros in place: {len(macros_moved)} moved or removed"
              + (f", such as {macros_moved[0]}" if macros_moved else ""))]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("start", help="DEF of the routed start")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, metavar="PCT")
    args = parser.parse_args()
    try:
        lines = compare(components(args.start), components(args.eco), args.limit)
    except (Fault, OSError) as fault:
        print(f"FAIL {args.level} eco: {fault}")
        return 1
    for ok, text in lines:
        print(f"{'PASS' if ok else 'FAIL'} {args.level} {text}")
    return 0 if all(ok for ok, _ in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
