#!/usr/bin/env python3
"""Pitch of the top's M7 straps from its static IR-drop share.

The top's M7 straps are its supply pins and cross every partition, meeting the partition's M6 strap pins. A
partition's current enters each of its M6 straps at those crossings, so the top's drop is the M6 run between two M7
straps, fed at both ends (j r L^2 / 8), and the V6 array at a crossing. Over the top's own rows the current runs on
down the M6 and M5 straps to the rails as in a partition. The widest pitch that keeps half the share goes, with at least
the set number of M7 pairs across the narrowest partition."""

import math
import sys

import grid
import plan

LEVEL = "ormara_acl"
CUT = 0.032                 # V6 cut edge


def partition_current(cell, config):
    """Amperes drawn by one partition: its macros at the specification's power and its logic by the estimate."""
    cells = plan.instances(plan.netlist(cell))
    macros = sum(config["macro_mw"].get(master, 0.0) for master, _ in cells)
    logic = config["logic_mw_per_mm2"] * plan.read_plan(cell)["cell_area"] * 1e-6
    return (macros + logic) * 1e-3 / grid.SUPPLY


def main():
    config = plan.settings(LEVEL)["grid"]
    layout = plan.read_plan(LEVEL)
    rc = grid.layer_rc()
    budget = config["ir_drop_pct"] / 100.0 * grid.SUPPLY
    aim = budget / 2

    # cuts in one V6 array where an M7 strap crosses an M6 strap of the same width, a bar counted as one cut
    cuts = 1
    for pitch in config["m7_cut_pitch"]:
        cuts *= math.floor((config["m7_width"] - CUT) / pitch) + 1
    via = rc["V6"] / cuts

    # per partition: current per M6 strap and along it
    feeds = []
    for name, slot in layout["slots"].items():
        own = plan.settings(slot["cell"])["grid"]
        core = plan.read_plan(slot["cell"])["core"]
        straps = (core[3] - core[1]) / own["m6_pitch"]
        per_strap = partition_current(slot["cell"], config) / straps
        resistance = rc["M6"] * grid.WIDTHS["M6"] / own["m6_width"]
        feeds.append((name, per_strap, core[2] - core[0], resistance))

    # the top's own rows, whose logic is small beside the partitions'
    views = plan.masters()
    top_cells = 0.0
    for master, _ in plan.instances(plan.netlist(LEVEL)):
        kind, width, height = views.get(master, ("BLOCK", 0.0, 0.0))
        if kind.startswith("CORE"):
            top_cells += width * height
    region = layout["top_region"]
    rows_area = (region[2] - region[0]) * (region[3] - region[1])
    density = config["logic_mw_per_mm2"] * top_cells * 1e-9 / grid.SUPPLY / rows_area
    m6_top = rc["M6"] * grid.WIDTHS["M6"] / config["m6_width"]
    m5_top = rc["M5"] * grid.WIDTHS["M5"] / config["m5_width"]

    def drop(pitch):
        worst = 0.0
        for _, per_strap, width, resistance in feeds:
            along = per_strap / width
            worst = max(worst, along * resistance * pitch ** 2 / 8 + along * pitch * via)
        own = (density * config["m6_pitch"] * m6_top * pitch ** 2 / 8
               + density * config["m5_pitch"] * m5_top * config["m6_pitch"] ** 2 / 8)
        return max(worst, own)

    if not feeds:
        sys.exit("grid: no partition in the plan")
    widest = min(width for _, _, width, _ in feeds) / config["m7_min_crossings"]
    chosen = None
    for steps in range(1, 40):
        pitch = round(config["m7_step"] * steps, 3)
        if pitch <= widest and drop(pitch) <= aim:
            chosen = pitch
    if chosen is None:
        sys.exit(f"grid: no M7 pitch keeps {1000 * aim:.2f} mV")

    lines = [
        f"set grid_m7_pitch {chosen}",
        f"set grid_m7_width {config['m7_width']}",
        f"set grid_m7_cut_pitch {plan.tcl_value(config['m7_cut_pitch'])}",
        f"set grid_m5_pitch {config['m5_pitch']}",
        f"set grid_m5_width {config['m5_width']}",
        f"set grid_m6_pitch {config['m6_pitch']}",
        f"set grid_m6_width {config['m6_width']}",
    ]
    (plan.plan_dir(LEVEL) / "grid.tcl").write_text("\n".join(lines) + "\n")
    worst = max(feeds, key=lambda feed: feed[1] / feed[2])
    print(f"{LEVEL}: M7 straps every {chosen} um, {cuts} cuts a crossing, drop {1000 * drop(chosen):.3f} mV "
          f"(worst at {worst[0]}, {1000 * worst[1]:.2f} mA per M6 strap) of {1000 * budget:.1f} mV")


if __name__ == "__main__":
    main()
