#!/usr/bin/env python3
"""Holds each level's layout to the SLVT, hold-buffer and cell-count targets, one line a check."""

import argparse
import gzip
import os
import pathlib
import re
import sys

LEVELS = ("acl_column", "acl_head", "ormara_acl")
TOP = "ormara_acl"
SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 8.0
SPECIFIED_CELLS = 125_000
CORRECTED_CELLS = 160_000
CELLS_MARGIN = 1.5

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"fakeram\w*$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CELL_AREA = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.eE+-]+)")
# the router's hold repair names each buffer that it inserts hold<number>
HOLD_BUFFER = re.compile(r"hold\d+$")
HOLD_RULE = "instances named hold<number>, as the router's hold repair names its buffers"


class Fault(Exception):
    pass


def component_statements(path):
    """The text of every component statement in a DEF, one statement a string."""
    found = []
    with open(path) as text:
        inside = False
        statement = ""
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            statement += line
            if ";" in line:
                found.append(statement)
                statement = ""
    raise Fault(f"{path} has no COMPONENTS section")


def components(path):
    """Instance name and master of every component in a DEF."""
    found = []
    for statement in component_statements(path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Fault(f"{path}: cannot read the component '{statement.strip()}'")
        found.append((words[1], words[2]))
    return found


def liberty_areas(flavours):
    """Area of every cell in the kit's typical Liberty files of the given threshold flavours."""
    root = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    areas = {}
    for flavour in sorted(flavours):
        files = sorted(root.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*"))
        if not files:
            raise Fault(f"no {flavour} Liberty file in {root}")
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as library:
                text = library.read()
            for match in CELL_AREA.finditer(text):
                areas[match.group(1)] = float(match.group(2))
    return areas


def flavour_of(master):
    return FLAVOURS[STANDARD_CELL.match(master).group(1)]


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, level, check, message):
        print(f"{'PASS' if ok else 'FAIL'} {level} {check}: {message}")
        if not ok:
            self.failed += 1


def measure(path, areas_of):
    """Standard cells of a level, fill, decap and taps aside, with their areas and the partitions it holds."""
    cells = []
    blocks = []
    for name, master in components(path):
        if STANDARD_CELL.match(master):
            if not PHYSICAL.match(master):
                cells.append((name, master))
        elif master in LEVELS:
            blocks.append(master)
        elif not MACRO.match(master):
            raise Fault(f"unknown master {master} of {name}")
    areas = areas_of({flavour_of(master) for _, master in cells})
    missing = sorted({master for _, master in cells if master not in areas})
    if missing:
        raise Fault(f"no Liberty area of {', '.join(missing[:4])}")
    figures = {"cells": len(cells), "area": sum(areas[master] for _, master in cells), "blocks": blocks,
               "slvt": sum(flavour_of(master) == "SLVT" for _, master in cells)}
    hold = [(name, master) for name, master in cells if HOLD_BUFFER.match(name)]
    figures["hold_cells"] = len(hold)
    figures["hold_area"] = sum(areas[master] for _, master in hold)
    figures["hold_masters"] = sorted({master for _, master in hold})
    return figures


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def check_level(report, level, figures, hold_limit):
    share = percent(figures["slvt"], figures["cells"])
    report.line(share <= SLVT_LIMIT_PCT and figures["cells"] > 0, level, "SLVT share",
                f"{share:.1f}% of {figures['cells']:,} standard cells ({figures['slvt']:,} SLVT, "
                f"limit {SLVT_LIMIT_PCT:g}%)")

    share = percent(figures["hold_area"], figures["area"])
    masters = ", ".join(figures["hold_masters"]) or "none"
    report.line(share < hold_limit and figures["area"] > 0, level, "hold buffers",
                f"{share:.2f}% of {figures['area']:,.1f} um2 standard-cell area ({figures['hold_cells']:,} cells, "
                f"{figures['hold_area']:,.1f} um2, masters {masters}; limit under {hold_limit:g}%; "
                f"rule: {HOLD_RULE})")


def check_block(report, measured):
    missing = [level for level in LEVELS if level not in measured]
    if missing:
        report.line(False, "block", "cells", f"not counted without {', '.join(missing)}")
        report.line(False, "block", "SLVT share", f"not counted without {', '.join(missing)}")
        return
    top = measured[TOP]
    copies = {level: top["blocks"].count(level) for level in LEVELS if level != TOP}
    if not all(copies.values()):
        report.line(False, "block", "cells", f"the top holds {copies}, not every partition")
        report.line(False, "block", "SLVT share", f"the top holds {copies}, not every partition")
        return
    cells = top["cells"] + sum(count * measured[level]["cells"] for level, count in copies.items())
    slvt = top["slvt"] + sum(count * measured[level]["slvt"] for level, count in copies.items())
    terms = " + ".join(f"{count} x {measured[level]['cells']:,} ({level})" for level, count in copies.items())
    # The first estimate was corrected once the column's contexts were set for the worst-case rate (doc/spec.rst,
    # Cell counts); the placed count is held to the same rule against the corrected plan.
    limit = CELLS_MARGIN * CORRECTED_CELLS
    report.line(cells <= limit, "block", "cells",
                f"{terms} + {top['cells']:,} (top's own) = {cells:,} placed standard cells, "
                f"{cells / CORRECTED_CELLS:.2f}x the corrected plan of {CORRECTED_CELLS:,} and "
                f"{cells / SPECIFIED_CELLS:.2f}x the first estimate of {SPECIFIED_CELLS:,} "
                f"(limit {CELLS_MARGIN:g}x the corrected plan, {limit:,.0f})")
    share = percent(slvt, cells)
    report.line(share <= SLVT_LIMIT_PCT, "block", "SLVT share",
                f"{share:.1f}% of {cells:,} standard cells ({slvt:,} SLVT, limit {SLVT_LIMIT_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL[=DEF]",
                        help="a level, from build/LEVEL/final.def (place.def with --placed) or DEF; default all")
    parser.add_argument("--placed", action="store_true", help="read the placed DEF of each level, not the final one")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT, metavar="PCT",
                        help="hold-buffer share of the standard-cell area that each level must stay under")
    args = parser.parse_args()

    cache = {}

    def areas_of(flavours):
        for flavour in flavours - cache.keys():
            cache[flavour] = liberty_areas({flavour})
        return {cell: area for flavour in flavours for cell, area in cache[flavour].items()}

    report = Report()
    measured = {}
    for item in args.levels or LEVELS:
        level, _, path = item.partition("=")
        path = path or f"build/{level}/{'place' if args.placed else 'final'}.def"
        if level not in LEVELS:
            report.line(False, level, "level", "not a level of the block")
            continue
        try:
            measured[level] = measure(path, areas_of)
        except (Fault, OSError, ValueError, EOFError) as error:
            report.line(False, level, "read", f"cannot measure {path}: {error}")
            continue
        check_level(report, level, measured[level], args.hold_limit)
    check_block(report, measured)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
