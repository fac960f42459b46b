#!/usr/bin/env python3
"""Macro slots: stacks at the core's side edges, filled from the south in the order of their instance names, and the
strips beside their pins that placement fills only partly."""

import re
import sys

import plan


def glob_regex(pattern):
    """A Tcl string-match pattern as a regular expression."""
    out, index = "", 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\":
            index += 1
            out += re.escape(pattern[index])
        elif char == "*":
            out += ".*"
        elif char == "?":
            out += "."
        elif char == "[":
            end = pattern.index("]", index)
            out += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            out += re.escape(char)
        index += 1
    return re.compile(out + r"\Z")


def track_phase(master):
    """The pin layer, and the offset modulo its pitch at which the macro's origin puts the pin centres on tracks."""
    text = (plan.PLATFORM / "lef" / f"{master}.lef").read_text()
    for pin, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if pin in ("VDD", "VSS"):
            continue
        layer, y0, y1 = re.search(r"LAYER (\S+) ;\s*RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", body).groups()
        offset, pitch = plan.TRACKS[layer]
        return layer, round((offset - (float(y0) + float(y1)) / 2) % pitch, 3), pitch
    sys.exit(f"macros: {master} has no signal pin")


def main(level):
    config = plan.settings(level)
    macros = config["macros"]
    layout = plan.read_plan(level)
    core = layout["core"]
    views = plan.masters()
    cells = plan.instances(plan.netlist(level))

    stacks = []
    strips = []
    edge = {"west": core[0], "east": core[2]}
    for stack in macros["stack"]:
        match = glob_regex(stack["instances"])
        found = [master for master, name in cells if match.match(name) and views[master][0].startswith("BLOCK")]
        if not found or len(set(found)) != 1:
            sys.exit(f"macros: {stack['instances']} matches {len(found)} macros of {len(set(found))} kinds")
        _, width, height = views[found[0]]

        # stacks step inward from their side edge, each past a channel
        channel = stack.get("channel", 0.0)
        if stack["side"] == "west":
            x = plan.snap_up(edge["west"] + channel - core[0], plan.SITE_WIDTH) + core[0]
            edge["west"] = x + width
        else:
            x = plan.snap_down(edge["east"] - channel - width - core[0], plan.SITE_WIDTH) + core[0]
            edge["east"] = x
        # The router reaches the macro pins only on tracks of their layer. The pins run to the macros' ends, so the
        # macros of a stack stand a gap apart, or a wire to the lowest pin would pass too near the macro below.
        layer, phase, pitch = track_phase(found[0])
        if abs(height / pitch - round(height / pitch)) > 1e-6:
            sys.exit(f"macros: {found[0]} is {height} um tall, off the {pitch} um pitch of {layer}")
        step = height + plan.snap_up(macros["stack_gap"], pitch)
        total = step * (len(found) - 1) + height
        if total > core[3] - core[1]:
            sys.exit(f"macros: a stack of {len(found)} {found[0]} is taller than the core")
        if stack["align"] == "north":
            y = plan.snap_down(core[3] - total - phase, pitch) + phase
        else:
            y = plan.snap_up(core[1] - phase, pitch) + phase
        slots = [(round(x, 3), round(y + index * step, 3), stack["orientation"]) for index in range(len(found))]
        stacks.append((stack["instances"], slots))

        # the pins are on the macro's west edge, which MY turns to the east
        pins_east = stack["orientation"] in ("MY", "R180")
        reach = macros["hold_strip"]
        x0, x1 = (x + width, x + width + reach) if pins_east else (x - reach, x)
        strips.append((round(max(x0, core[0]), 3), round(y, 3), round(min(x1, core[2]), 3), round(y + total, 3)))

    if edge["west"] > edge["east"]:
        sys.exit("macros: the stacks overlap")
    lines = ["set stacks {"]
    for pattern, slots in stacks:
        lines.append(f"    {{{pattern}}} {{{' '.join('{%.3f %.3f %s}' % slot for slot in slots)}}}")
    lines.append("}")
    lines.append(f"set hold_strips {{{' '.join('{%.3f %.3f %.3f %.3f}' % strip for strip in strips)}}}")
    (plan.plan_dir(level) / "macros.tcl").write_text("\n".join(lines) + "\n")

    logic = edge["east"] - edge["west"]
    print(f"{level}: {sum(len(slots) for _, slots in stacks)} macros in {len(stacks)} stacks, "
          f"{logic:.1f} um between the stacks")


if __name__ == "__main__":
    main(sys.argv[1])
