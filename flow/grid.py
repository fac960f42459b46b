#!/usr/bin/env python3
"""M5 strap pitch of a partition's grid from its share of the static drop.

The M6 straps are the partition's supply pins, so the drop is the M5 run between two of them (fed at both ends,
j r L^2 / 8), the via stack down to the rails, and a rail run of one M5 pitch fed at one end only (j r L^2 / 2), as at
the end of a row beside a macro. Logic current is taken as in a packed cluster of cells, where placements put the hot
spots. The largest pitch within half the share is kept."""

import math
import re
import sys

import plan

SUPPLY = 0.70               # volts at the typical corner, at which the drop is judged
WIDTHS = {"M1": 0.018, "M2": 0.018, "M5": 0.024, "M6": 0.032}    # each layer's own width in the platform's RC


def layer_rc():
    """Ohms per um at the layer's own width, and ohms per cut, from the platform's values (kilohms)."""
    found = {}
    text = (plan.PLATFORM / "setRC.tcl").read_text()
    for kind, name, value in re.findall(r"set_layer_rc -(layer|via) (\w+) -resistance ([\d.Ee+-]+)", text):
        found[name] = float(value) * 1000.0
    return found


def main(level):
    config = plan.settings(level)
    grid = config["grid"]
    layout = plan.read_plan(level)
    core = layout["core"]
    views = plan.masters()
    rc = layer_rc()

    budget = grid["ir_drop_pct"] / 100.0 * SUPPLY
    aim = budget / 2
    logic_amps = grid["logic_mw_per_mm2"] * 1e-3 * layout["cell_area"] * 1e-6 / SUPPLY
    density = grid["logic_mw_per_mm2"] * 1e-9 / SUPPLY                      # amperes per um2 of packed rows

    # a VDD rail pair every 0.54 um serves that height of rows
    rail = 1.0 / (1.0 / rc["M1"] + 1.0 / rc["M2"])
    rail_current = density * 2 * plan.ROW_HEIGHT
    stack = rc["V2"] + rc["V3"] + rc["V4"]                  # one cut each, as on an 18 nm rail
    m5 = rc["M5"] * WIDTHS["M5"] / grid["m5_width"]
    m6_pitch = grid["m6_pitch"]

    def logic_drop(pitch):
        strap_current = density * pitch
        return (strap_current * m5 * m6_pitch ** 2 / 8 + rail_current * pitch * stack
                + rail_current * rail * pitch ** 2 / 2)

    chosen = None
    for steps in range(1, 13):
        pitch = round(grid["pitch_step"] * steps, 3)
        if logic_drop(pitch) <= aim:
            chosen = pitch
    if chosen is None:
        sys.exit(f"grid: no M5 pitch keeps {1000 * aim:.2f} mV")

    # each macro's own straps, at least three across its width
    macro_drop = 0.0
    for master, power in grid["macro_mw"].items():
        _, width, height = views[master]
        straps = math.floor(width / grid["macro_pitch"])
        if straps < 3:
            sys.exit(f"grid: {master} gets {straps} straps at {grid['macro_pitch']} um")
        current = power * 1e-3 / SUPPLY / (straps * height)
        macro_drop = max(macro_drop, current * m5 * m6_pitch ** 2 / 8)
    if macro_drop > aim:
        sys.exit(f"grid: the macros drop {1000 * macro_drop:.2f} mV over their straps")

    lines = [
        f"set grid_m5_pitch {chosen}",
        f"set grid_m5_width {grid['m5_width']}",
        f"set grid_m6_pitch {m6_pitch}",
        f"set grid_m6_width {grid['m6_width']}",
        f"set grid_macro_pitch {grid['macro_pitch']}",
    ]
    (plan.plan_dir(level) / "grid.tcl").write_text("\n".join(lines) + "\n")
    print(f"{level}: M5 straps every {chosen} um, logic {1000 * logic_amps:.1f} mA, drop {1000 * logic_drop(chosen):.2f} "
          f"mV and {1000 * macro_drop:.2f} mV at the macros, of {1000 * budget:.1f} mV")


if __name__ == "__main__":
    main(sys.argv[1])
