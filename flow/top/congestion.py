#!/usr/bin/env python3
"""The spine channel's fill along its length, from the global router's guides: tracks that the nets take on the
horizontal layers against those there are, at cuts across the channel, with the kind of net that fills them.

congestion.py GUIDES DEF"""

import collections
import re
import sys

import plan

LEVEL = "ormara_acl"
LAYERS = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
SLICE = 5.7
BUFFERS = re.compile(r"^(BUF|HB|INV)")


def read_def(path):
    """Masters of the components, and the pins of each net."""
    masters, nets, section, current = {}, {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1].replace("\\", "")
                nets[current] = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                nets[current].append((inst.replace("\\", ""), pin))
    return masters, nets


def net_kinds(masters, nets):
    """What each net serves, traced through buffers to the cells at its ends: the partitions' instances it joins,
    the top's own logic, or block pins."""
    parent = {net: net for net in nets}

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    joined = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if BUFFERS.match(masters.get(inst, "")):
                joined[inst].append(net)
    for linked in joined.values():
        for net in linked[1:]:
            parent[find(net)] = find(linked[0])
    ends = collections.defaultdict(set)
    for net, pins in nets.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            if inst == "PIN":
                ends[find(net)].add("pins")
            elif master.startswith("acl_"):
                ends[find(net)].add(inst)
            elif not BUFFERS.match(master):
                ends[find(net)].add("top")
    return {net: " ".join(sorted(ends[find(net)])) or "buffers" for net in nets}


def read_guides(path):
    """Guide boxes in microns by net and layer."""
    guides, net = collections.defaultdict(list), None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0].replace("\\", "")
        elif len(words) == 5 and net:
            x0, y0, x1, y1 = (int(value) / 1000.0 for value in words[:4])
            guides[net].append((words[4], x0, y0, x1, y1))
    return guides


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = plan.read_plan(LEVEL)
    adjustment = plan.settings(LEVEL)["route"]["adjustment"]
    _, south, width, north = layout["spine_channel"]
    masters, nets = read_def(sys.argv[2])
    kinds = net_kinds(masters, nets)
    guides = read_guides(sys.argv[1])

    # Every SLICE um a cut across the channel: each net whose guide runs through it on a horizontal layer takes one
    # of that layer's tracks there. The capacity is every track of the layer across the channel, less the router's
    # adjustment; the supply straps take a few more.
    tracks = {layer: int((north - south) / pitch) * (1 - adjustment) for layer, pitch in LAYERS.items()}
    capacity = sum(tracks.values())
    cuts = [SLICE / 2 + index * SLICE for index in range(int(width // SLICE))]
    used = [collections.defaultdict(set) for _ in cuts]
    for net, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in LAYERS or y1 <= south or y0 >= north:
                continue
            for index in range(max(0, int((x0 - SLICE / 2) // SLICE)), len(cuts)):
                if cuts[index] >= x1:
                    break
                if cuts[index] > x0:
                    used[index][layer].add(net)

    occupants = {name: (slot["origin"][0], slot["origin"][0] + slot["size"][0])
                 for name, slot in layout["slots"].items()}
    print(f"spine channel y {south:.2f} to {north:.2f} um: {capacity:.0f} tracks across it on {', '.join(LAYERS)} "
          f"at adjustment {adjustment} ({', '.join(f'{layer} {count:.0f}' for layer, count in tracks.items())})")
    print(f"{'cut x um':>8} {'nets':>5} {'fill':>5} {'fullest layer':>14}  {'below or above':14}  largest kinds of net")
    worst = (0.0, 0.0)
    for cut, layers in zip(cuts, used):
        nets = set().union(*layers.values())
        fill = sum(len(names) for names in layers.values()) / capacity
        layer, count = max(((layer, len(names)) for layer, names in layers.items()),
                           key=lambda item: item[1] / tracks[item[0]], default=("-", 0))
        beside = [name for name, (left, right) in occupants.items() if left <= cut < right] or ["channel"]
        present = collections.Counter(kinds.get(net, "?") for net in nets)
        largest = ", ".join(f"{kind} {number}" for kind, number in present.most_common(3))
        fullest = f"{layer} {100 * count / tracks[layer]:.0f}%" if count else "-"
        print(f"{cut:8.1f} {len(nets):5d} {100 * fill:4.0f}% {fullest:>14}  {'/'.join(sorted(beside)):14}  {largest}")
        worst = max(worst, (fill, cut))
    print(f"fullest cut: {100 * worst[0]:.0f}% of the horizontal tracks at x {worst[1]:.1f} um")


if __name__ == "__main__":
    main()
