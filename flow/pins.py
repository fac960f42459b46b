#!/usr/bin/env python3
"""Pin places from the level's pin groups: each group in port order along its edge, at a pitch of whole tracks,
from a corner or centred between the others."""

import fnmatch
import sys

import plan

# edge: which coordinate runs along it, and whether the pins need a vertical layer
EDGES = {"south": ("x", True), "north": ("x", True), "west": ("y", False), "east": ("y", False)}
LOW_ANCHORS = ("west", "south")
HIGH_ANCHORS = ("east", "north")


def expand(patterns, bits, taken):
    names = []
    for pattern in patterns:
        matched = [name for _, name in bits if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                   and name not in taken]
        if not matched:
            sys.exit(f"pins: {pattern} matches no free port")
        # buses in bit order
        matched.sort(key=lambda name: (name.split("[")[0], int(name.split("[")[1].rstrip("]")) if "[" in name else 0))
        taken.update(matched)
        names += matched
    return names


def main(level):
    config = plan.settings(level)
    pins = config["pins"]
    layout = plan.read_plan(level)
    die = layout["die"]
    bits = plan.ports(plan.netlist(level))
    taken = set()
    lines = []

    for edge in EDGES:
        groups = [group for group in pins["group"] if group["edge"] == edge]
        if not groups:
            continue
        axis, vertical = EDGES[edge]
        layer = pins["layer"] if vertical else pins.get("side_layer", "M4")
        pitch = plan.TRACKS[layer][1] * pins["pitch_tracks"]
        length = die[2] if axis == "x" else die[3]
        corner = pins["corner"]

        # anchored groups first, then the rest centred in the stretch between them
        spans = []
        low_end, high_start = corner, length - corner
        for group in groups:
            names = expand(group["ports"], bits, taken)
            extent = (len(names) - 1) * pitch
            if group["anchor"] in LOW_ANCHORS:
                start = low_end
                low_end = start + extent + pitch
            elif group["anchor"] in HIGH_ANCHORS:
                start = high_start - extent
                high_start = start - pitch
            else:
                start = None
            spans.append([start, extent, names])
        middle = [span for span in spans if span[0] is None]
        if middle:
            total = sum(extent for _, extent, _ in middle) + pitch * (len(middle) - 1)
            start = (low_end + high_start - total) / 2
            for span in middle:
                span[0] = start
                start += span[1] + pitch
        ordered = sorted(spans, key=lambda span: span[0])
        if ordered[0][0] < corner - 1e-6 or ordered[-1][0] + ordered[-1][1] > length - corner + 1e-6 or any(
                a[0] + a[1] >= b[0] for a, b in zip(ordered, ordered[1:])):
            sys.exit(f"pins: the {edge} edge ({length:.2f} um) is too short for its groups at {pitch:.3f} um")

        for start, _, names in spans:
            for index, name in enumerate(names):
                along = plan.on_track(start + index * pitch, layer)
                across = {"south": 0.0, "west": 0.0, "north": die[3], "east": die[2]}[edge]
                x, y = (along, across) if axis == "x" else (across, along)
                lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                             f"-force_to_die_boundary")

    missing = [name for _, name in bits if name not in taken]
    if missing:
        sys.exit(f"pins: no group holds {', '.join(missing[:8])}")
    (plan.plan_dir(level) / "pins.tcl").write_text("\n".join(lines) + "\n")
    print(f"{level}: {len(lines)} pins placed in {len(pins['group'])} groups")


if __name__ == "__main__":
    main(sys.argv[1])
