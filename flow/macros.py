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
        total = height * len(found)
        if total > core[3] - core[1]:
            sys.exit(f"macros: a stack of {len(found)} {found[0]} is taller than the core")
        if stack["align"] == "north":
            y = plan.snap_down(core[3] - total - core[1], plan.ROW_HEIGHT) + core[1]
        else:
            y = core[1]
        slots = [(round(x, 3), round(y + index * height, 3), stack["orientation"]) for index in range(len(found))]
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
