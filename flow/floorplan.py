#!/usr/bin/env python3
"""Die and core of a partition: the slot height, and a width that puts the cells, macros and taps at the target
utilization."""

import fnmatch
import math
import sys

import plan


def main(level):
    config = plan.settings(level)
    floorplan = config["floorplan"]
    views = plan.masters()
    cells = plan.instances(plan.netlist(level))

    # flops are counted as the scan flops that replace them after the floorplan
    keep_off = config.get("scan", {}).get("keep_off", [])
    cell_area = macro_area = 0.0
    macro_rows = 0
    for master, name in cells:
        kind, width, height = views[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            macro_rows += math.ceil(height / plan.ROW_HEIGHT)
            continue
        if master.startswith("DFFHQNx") and not any(fnmatch.fnmatchcase(name, p) for p in keep_off):
            _, width, height = views[master.replace("DFFHQNx", "SDFHx")]
        cell_area += width * height

    margin = floorplan["core_margin"]
    core_height = plan.snap_down(config["slot"]["height"] - 2 * margin, plan.ROW_HEIGHT)
    rows = round(core_height / plan.ROW_HEIGHT)
    _, tap_width, tap_height = views["TAPCELL_ASAP7_75t_R"]
    distance = config["taps"]["distance"]

    # taps stand every other distance in a row, checkerboarded, with one at each end of a row and beside each macro
    core_width = 0.0
    for _ in range(5):
        taps = rows * (math.ceil(core_width / (2 * distance)) + 2) + 2 * macro_rows
        needed = (cell_area + macro_area + taps * tap_width * tap_height) / floorplan["utilization"]
        core_width = plan.snap_up(needed / core_height, plan.SITE_WIDTH)

    die = [0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3)]
    core = [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)]
    result = {
        "die": die,
        "core": core,
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "tap_estimate": taps,
        "utilization": round((cell_area + macro_area + taps * tap_width * tap_height) / (core_width * core_height), 4),
    }
    plan.write_plan(level, result)
    plan.write_settings(level, config)
    (plan.plan_dir(level) / "floorplan.tcl").write_text(
        f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n"
        f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    print(f"{level}: die {die[2]:.2f} x {die[3]:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"about {taps} taps, utilization {100 * result['utilization']:.1f}%")


if __name__ == "__main__":
    main(sys.argv[1])
