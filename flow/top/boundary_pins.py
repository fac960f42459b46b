#!/usr/bin/env python3
"""Top pins: west groups on the tracks of the facing partition's own pins, south groups centred under the top
slot or under a gap of the south row."""

import sys

import plan
import pins

LEVEL = "ormara_acl"


def lef_pins(path):
    """Layer and box of every pin in a LEF abstract: name -> (layer, x0, y0, x1, y1)."""
    found, name, layer = {}, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and name not in found:
            found[name] = (layer, *map(float, words[1:5]))
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
    return found


def placed(slot, x, y):
    """A point of a partition's own frame in the top's frame."""
    width, height = slot["size"]
    ox, oy = slot["origin"]
    flips = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}
    if slot["orientation"] not in flips:
        sys.exit(f"pins: orientation {slot['orientation']} is not handled")
    fx, fy = flips[slot["orientation"]]
    return ox + fx, oy + fy


def main():
    config = plan.settings(LEVEL)
    settings = config["pins"]
    layout = plan.read_plan(LEVEL)
    bits = plan.ports(plan.netlist(LEVEL))
    taken = set()
    lines = []

    # west: each port on the track of the same-named pin of the facing partition
    for group in [group for group in settings["group"] if group["edge"] == "west"]:
        slot = layout["slots"][group["facing"]]
        partition = lef_pins(plan.build(slot["cell"]) / "views" / f"{slot['cell']}.lef")
        for name in pins.expand(group["ports"], bits, taken):
            if name not in partition:
                sys.exit(f"pins: {group['facing']} has no pin {name}")
            layer, x0, y0, x1, y1 = partition[name]
            _, y = placed(slot, (x0 + x1) / 2, (y0 + y1) / 2)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{0.000 {y:.3f}}} "
                         f"-force_to_die_boundary")

    # south: a group given a gap stands centred under the gap between two partitions of the south row
    layer = settings["layer"]
    pitch = plan.TRACKS[layer][1] * settings["pitch_tracks"]
    for group in [group for group in settings["group"] if group["edge"] == "south" and "gap" in group]:
        west_slot, east_slot = (layout["slots"][name] for name in group["gap"])
        west_end = west_slot["origin"][0] + west_slot["size"][0]
        names = pins.expand(group["ports"], bits, taken)
        x = (west_end + east_slot["origin"][0] - (len(names) - 1) * pitch) / 2
        for name in names:
            along = plan.on_track(x, layer)
            if not west_end < along < east_slot["origin"][0]:
                sys.exit(f"pins: {name} does not fit under the gap between {' and '.join(group['gap'])}")
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{along:.3f} 0.000}} "
                         f"-force_to_die_boundary")
            x += pitch

    # the other south groups in order, one pitch apart, centred under the top slot
    groups = [pins.expand(group["ports"], bits, taken) for group in settings["group"]
              if group["edge"] == "south" and "gap" not in group]
    count = sum(len(names) for names in groups) + len(groups) - 1
    west, _, east, _ = layout["top_region"]
    if (count - 1) * pitch > east - west:
        sys.exit(f"pins: {count} south pins do not fit under the top region at {pitch:.3f} um")
    start = x = (west + east - (count - 1) * pitch) / 2
    for names in groups:
        for name in names:
            along = plan.on_track(x, layer)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{along:.3f} 0.000}} "
                         f"-force_to_die_boundary")
            x += pitch
        x += pitch

    missing = [name for _, name in bits if name not in taken]
    if missing:
        sys.exit(f"pins: no group holds {', '.join(missing[:8])}")
    (plan.plan_dir(LEVEL) / "pins.tcl").write_text("\n".join(lines) + "\n")
    print(f"{LEVEL}: {len(lines)} pins, the south ones from x {start:.3f} to {x - 2 * pitch:.3f}")


if __name__ == "__main__":
    main()
