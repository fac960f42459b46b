#!/usr/bin/env python3
"""Holds placed levels and the flow's settings to the floorplan and scan targets, one line a check."""

import argparse
import fnmatch
import glob
import os
import pathlib
import re
import sys
import tomllib

# the specification's targets
UTILIZATION = {"acl_column": 0.54, "acl_head": 0.52}
UTILIZATION_TOLERANCE = 0.01
MAX_LAYER = {"acl_column": "M6", "acl_head": "M6", "ormara_acl": "M7"}
CHAINS = 8
TOP = "ormara_acl"
TOP_ORIENTATION = {"u_head": "FS", "u_col0": "N", "u_col1": "FS", "u_col2": "FS", "u_col3": "FS"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ODB_ORIENTATION = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW",
                   "MYR90": "FE"}

# cells that the placer's repairs add, by the names it gives them
REPAIR_NAMES = re.compile(r"(rebuffer|split|wire|place|input|output|clone|hold|max_length|max_cap|fanout|load_slew)"
                          r"\d+$")
SUPPLY_USES = ("POWER", "GROUND")


class Fault(Exception):
    pass


def platform_lefs():
    root = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    files = [root / "asap7_tech_1x_201209.lef"] + sorted(root.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    files += sorted(root.glob("fakeram*.lef"))
    return files


def read_lefs(paths):
    """Masters (class, width, height, signal pin boxes), via layers and site sizes from LEF files."""
    masters, vias, sites = {}, {}, {}
    for path in paths:
        macro = via = site = pin = name = None
        use = layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                macro = masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif key == "VIA" and macro is None:
                via = vias.setdefault(words[1], set())
            elif key == "SITE" and macro is None:
                site = words[1]
            elif key == "SIZE" and site and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) > 1 and (words[1] == site):
                site = None
            elif key == "LAYER" and via is not None and macro is None:
                via.add(words[1])
            elif key == "END" and via is not None and macro is None:
                via = None
            elif macro is not None:
                if key == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and use not in SUPPLY_USES:
                    macro["pins"].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif key == "END" and pin and words[1:] == [pin]:
                    pin = None
                elif key == "END" and words[1:] == [name]:
                    macro = None
    return masters, vias, sites


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise Fault(f"{path} has no DIEAREA")
    values = [float(value) / units for value in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    design["vias"] = {}
    for words in statements(text, "VIAS"):
        design["vias"][words[1]] = {word for index, word in enumerate(words) if index and words[index - 1] in
                                    ("RECT", "POLYGON")}
        if "LAYERS" in words:
            start = words.index("LAYERS")
            design["vias"][words[1]] |= set(words[start + 1:start + 4])

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(across) * float(step_x) / units,
                               int(up)))

    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5], word)
        design["components"][name] = (master, place)

    design["pins"] = {}
    for words in statements(text, "PINS"):
        name = words[1]
        entry = {"net": None, "use": "SIGNAL", "shapes": []}
        shapes, port = [], []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "PORT":
                shapes.extend(port)
                port = []
            elif word == "LAYER":
                box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
                port.append([words[index + 1], box, None])
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                where = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
                for shape in port:
                    shape[2] = where
            index += 1
        shapes.extend(port)
        for layer, box, where in shapes:
            if where is None:
                continue
            x, y, orientation = where
            corners = [orient_point(box[0], box[1], orientation), orient_point(box[2], box[3], orientation)]
            xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
            entry["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design["pins"][name] = entry

    design["nets"], design["wires"] = {}, []
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for words in statements(text, section):
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            if not special:
                design["nets"][name] = connections
            design["wires"].extend(wires(words, index, units, special, name))
    return design


def orient_point(x, y, orientation):
    """A pin shape's offset turned by its DEF orientation, about the pin's own origin."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
            "FW": (y, x), "FE": (-y, -x)}[orientation]


def wires(words, index, units, special, net):
    """Routed segments and vias of a net as (layer, box, net, via name or None)."""
    found = []
    layer, width = None, 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
            offset = 2 if word == "SHIELD" else 1
            layer = words[index + offset]
            last = None
            index += offset + 1
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = float(words[index]) / units
                index += 1
            continue
        if word == "RECT" and layer and last is not None:
            dx0, dy0, dx1, dy1 = (float(value) / units for value in words[index + 2:index + 6])
            found.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), net, None))
            index += 7
            continue
        if word == "(" and layer:
            x = words[index + 1]
            y = words[index + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            end = index + 3
            if words[end] != ")":
                end += 1
            if last is not None:
                # special wires end at their points; both kinds are as wide as given across their run
                half = width / 2
                across_x, across_y = (half, 0.0) if x == last[0] else (0.0, half)
                box = (min(last[0], x) - across_x, min(last[1], y) - across_y, max(last[0], x) + across_x,
                       max(last[1], y) + across_y)
                found.append((layer, box, net, None))
            last = (x, y)
            index = end + 1
            continue
        if layer and last is not None and re.fullmatch(r"[A-Za-z][\w.]*", word) and word not in (
                "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "FILLWIRE",
                "RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "USE", "SIGNAL", "POWER", "GROUND",
                "CLOCK", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE"):
            found.append((layer, (last[0], last[1], last[0], last[1]), net, word))
        index += 1
    return found


def box_of(design, masters, name):
    master, place = design["components"][name]
    if master not in masters:
        raise Fault(f"no LEF view of {master}")
    if place is None:
        return None
    width, height = masters[master]["size"]
    x, y, orientation, _ = place
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def die_edges(points):
    """Each die edge as (name, axis value, low, high, horizontal): south, north, west, east, or notch."""
    xs, ys = [x for x, _ in points], [y for _, y in points]
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch"
            edges.append((name, y0, min(x0, x1), max(x0, x1), True))
        else:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch"
            edges.append((name, x0, min(y0, y1), max(y0, y1), False))
    return edges


def pin_edge(edges, shapes, tolerance=0.002):
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        for name, value, low, high, horizontal in edges:
            if horizontal and (abs(y0 - value) <= tolerance or abs(y1 - value) <= tolerance) and low - tolerance <= x0 \
                    and x1 <= high + tolerance:
                sides.add(name)
            if not horizontal and (abs(x0 - value) <= tolerance or abs(x1 - value) <= tolerance) \
                    and low - tolerance <= y0 and y1 <= high + tolerance:
                sides.add(name)
    return sides


def facing(box, master, orientation):
    """The side of a placed macro that its signal pins lie on."""
    width, height = master["size"]
    sums = {"west": 0, "east": 0, "south": 0, "north": 0}
    for _, _, (x0, y0, x1, y1) in master["pins"]:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        px, py = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                  "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]
        w, h = box[2] - box[0], box[3] - box[1]
        nearest = min((px, "west"), (w - px, "east"), (py, "south"), (h - py, "north"))[1]
        sums[nearest] += 1
    return max(sums, key=sums.get) if any(sums.values()) else None


def listed(faults, limit=4):
    more = f" and {len(faults) - limit} more" if len(faults) > limit else ""
    return "; ".join(faults[:limit]) + more


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, level, check, message):
        print(f"{'PASS' if ok else 'FAIL'} {level} {check}: {message}")
        if not ok:
            self.failed += 1


def settings(flow, level):
    common = tomllib.loads((flow / "slots.toml").read_text())
    own = tomllib.loads((flow / f"{level}.toml").read_text())
    return {**common, **own}


def check_utilization(report, level, design, masters, config):
    target = UTILIZATION[level]
    setting = config.get("floorplan", {}).get("utilization")
    planned = added = 0.0
    for name, (master, _) in design["components"].items():
        if master not in masters:
            raise Fault(f"no LEF view of {master}")
        width, height = masters[master]["size"]
        if REPAIR_NAMES.match(name):
            added += width * height
        else:
            planned += width * height

    # macros stand in the core without rows under them, so the core is the rows' outline
    core = area(row_bounds(design))
    ratio, total = planned / core, (planned + added) / core
    ok = setting == target and abs(ratio - target) <= UTILIZATION_TOLERANCE
    report.line(ok, level, "utilization",
                f"{100 * ratio:.1f}% of the {core:.0f} um2 core at the floorplan (target {100 * target:.0f}% within "
                f"{100 * UTILIZATION_TOLERANCE:.0f} point, flow setting {setting}), {100 * total:.1f}% placed with "
                f"{added:.0f} um2 added by placement")


def row_bounds(design):
    boxes = [(x, y, x + width, y + design["sites"][site][1] * up) for site, x, y, width, up in design["rows"]]
    if not boxes:
        raise Fault("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def macros_of(design, masters):
    found = {}
    for name, (master, place) in design["components"].items():
        if master not in masters:
            raise Fault(f"no LEF view of {master}")
        if masters[master]["class"].startswith("BLOCK"):
            found[name] = (master, place, box_of(design, masters, name))
    return found


def check_keepouts(report, level, design, masters, config):
    halo_x, halo_y = config.get("macros", {}).get("halo", [0.0, 0.0])
    macros = macros_of(design, masters)
    if not macros:
        report.line(False, level, "keep-outs", "no macro found")
        return

    # cells are judged once they stand in rows; global placement leaves them where the placer's spreading put them
    row_heights = {round(y, 3) for _, _, y, _, _ in design["rows"]}
    cells = [name for name, (master, place) in design["components"].items()
             if place and masters[master]["class"].startswith("CORE") and place[3] != "FIXED"]
    legal = all(round(design["components"][name][1][1], 3) in row_heights for name in cells)

    faults = []
    for name, (_, place, box) in macros.items():
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        grown = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for site, x, y, width, up in design["rows"]:
            if overlaps((x, y, x + width, y + design["sites"][site][1] * up), grown, 0.001):
                faults.append(f"a row at ({x:.3f}, {y:.3f}) enters the keep-out of {name}")
                break
        for cell in cells if legal else []:
            if overlaps(box_of(design, masters, cell), grown, 0.001):
                faults.append(f"cell {cell} stands in the keep-out of {name}")
                break
    cells_note = "and cells" if legal else "(cells not judged before legalization)"
    report.line(not faults, level, "keep-outs",
                listed(faults) if faults else f"{len(macros)} macros keep {halo_x} x {halo_y} um free of rows "
                                                      f"{cells_note}")


def pin_rules(level):
    """(port pattern, allowed edges) in order; the first match rules."""
    if level == "acl_column":
        return [("*", {"south"})]
    if level == "acl_head":
        return [("key_*", {"west"}), ("vrd_*", {"west"}), ("*", {"north"})]
    return [("key_*", {"west"}), ("vrd_*", {"west"}), ("axi_*", {"south"}), ("clk*", {"south"}),
            ("rst_*", {"south"}), ("scan_*", {"south"}), ("test_mode", {"south"})]


def check_pins(report, level, design, masters):
    edges = die_edges(design["die"])
    faults, counts = [], {}
    rules = pin_rules(level)
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no placed shape")
            continue
        sides = pin_edge(edges, pin["shapes"])
        allowed = next((edges for pattern, edges in rules if fnmatch.fnmatchcase(name, pattern)), set())
        if not sides:
            faults.append(f"{name} is on no die edge")
        elif "notch" in sides:
            faults.append(f"{name} is on a notch edge")
        elif not sides <= allowed:
            faults.append(f"{name} is on the {'/'.join(sorted(sides))} edge, not {'/'.join(sorted(allowed)) or 'any'}")
        for side in sides:
            counts[side] = counts.get(side, 0) + 1

    # the top's south pins lie under its own slot, or under a gap of the south row, never under a partition
    if level == TOP and not faults:
        slot = top_slot(design, masters)
        boxes = partition_boxes(design, masters)
        for name, pin in design["pins"].items():
            if pin["use"] in SUPPLY_USES or "south" not in pin_edge(edges, pin["shapes"]):
                continue
            x0, _, x1, _ = pin["shapes"][0][1]
            under = [partition for partition, box in boxes.items()
                     if box[0] < x1 and x0 < box[2] and box[1] < slot_top(slot)]
            if slot is None or under or x1 <= slot[0]:
                faults.append(f"{name} is not under the top's slot or a gap of the south row")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.line(not faults, level, "pin sides", listed(faults) if faults else summary)


def partition_boxes(design, masters):
    return {name: box_of(design, masters, name) for name, (master, place) in design["components"].items()
            if masters[master]["class"].startswith("BLOCK") and place}


def top_slot(design, masters, channel=12.0):
    """The south row's span west of its first partition, less a channel, from the block's west partition edge; None
    where the south row has no room there."""
    boxes = partition_boxes(design, masters)
    if not boxes:
        raise Fault("no partition is placed")
    ys = [y for _, y in design["die"]]
    middle = (min(ys) + max(ys)) / 2
    south = [box for box in boxes.values() if box[3] <= middle + 1e-6]
    if not south:
        return None
    west = min(box[0] for box in boxes.values())
    east = min(box[0] for box in south) - channel
    if east - west <= 0:
        return None
    return (west, min(box[1] for box in south), east, max(box[3] for box in south))


def slot_top(slot):
    return slot[3] if slot else 0.0


def check_top_slot(report, design, masters, config):
    channel = config["slot"]["channel"]
    density = config["place"]["density"]
    slot = top_slot(design, masters, channel)
    if slot is None:
        report.line(False, TOP, "top slot", "the south row has no slot for the top's own logic west of its partitions")
        return
    inside, total, outside = 0.0, 0.0, 0
    for name, (master, place) in design["components"].items():
        kind = masters.get(master, {}).get("class", "")
        if place is None or kind.startswith("BLOCK") or PHYSICAL.match(master):
            continue
        box = box_of(design, masters, name)
        total += area(box)
        if slot[0] <= (box[0] + box[2]) / 2 <= slot[2] and slot[1] <= (box[1] + box[3]) / 2 <= slot[3]:
            inside += area(box)
        else:
            outside += 1
    share = inside / area(slot)
    message = (f"x {slot[0]:.3f} to {slot[2]:.3f} ({slot[2] - slot[0]:.3f} um wide), y {slot[1]:.3f} to "
               f"{slot[3]:.3f}; {inside:.1f} of the top's {total:.1f} um2 of cells in it, {100 * share:.1f}% of its "
               f"area; {outside} cells in the channels and strips")
    report.line(share <= density, TOP, "top slot", message if share <= density
                else f"{message}, over the placement density {density}")


def check_macro_orientation(report, level, design, masters):
    faults = []
    die_xs = [x for x, _ in design["die"]]
    middle = (min(die_xs) + max(die_xs)) / 2
    macros = macros_of(design, masters)
    for name, (master, place, box) in macros.items():
        if place is None:
            continue
        side = facing(box, masters[master], place[2])
        if level == "acl_head":
            wanted = "west"
        else:
            wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
        if side != wanted:
            faults.append(f"{name} ({place[2]}) has its pins facing {side}, not {wanted}")
    rule = "west" if level == "acl_head" else "inward"
    report.line(not faults and bool(macros), level, "macro orientation",
                listed(faults) if faults else f"{len(macros)} macros with pins facing {rule}"
                if macros else "no macro found")


def check_orientations(report, design, masters, config):
    faults = []
    for name, wanted in TOP_ORIENTATION.items():
        if name not in design["components"] or design["components"][name][1] is None:
            faults.append(f"{name} is not placed")
            continue
        actual = design["components"][name][1][2]
        if actual != wanted:
            faults.append(f"{name} is {actual}, not {wanted}")
        setting = config.get("floorplan", {}).get("orientation", {}).get(name)
        if ODB_ORIENTATION.get(setting, setting) != wanted:
            faults.append(f"the flow sets {name} to {setting}")
    summary = ", ".join(f"{name} {value}" for name, value in TOP_ORIENTATION.items())
    report.line(not faults, TOP, "partition orientations", listed(faults) if faults else summary)


def check_layers(report, level, design, config, vias):
    limit = MAX_LAYER[level]
    allowed = set(LAYERS[:LAYERS.index(limit) + 1])
    setting = config.get("place", {}).get("max_layer")
    faults = []
    if setting != limit:
        faults.append(f"the flow routes to {setting}")
    for layer, _, net, via in design["wires"]:
        known = vias.get(via) or design["vias"].get(via, set())
        layers = {layer} if via is None else {name for name in known if name in LAYERS} | {layer}
        high = layers - allowed
        if high:
            faults.append(f"net {net} has a {'via' if via else 'wire'} on {'/'.join(sorted(high))}")
            break
    for name, pin in design["pins"].items():
        high = {layer for layer, _ in pin["shapes"]} - allowed
        if high:
            faults.append(f"pin {name} is on {'/'.join(sorted(high))}")
            break
    report.line(not faults, level, "routing layers",
                "; ".join(faults) if faults else f"wires, vias and pins up to {limit}, flow setting {setting}")


def check_outline(report, design, masters):
    points = design["die"]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    quarter = (min(xs) + width / 2, min(ys) + height / 2, max(xs), max(ys))
    expected = width * height * 3 / 4
    if len(points) != 6 or abs(polygon_area(points) - expected) > 1e-3:
        report.line(False, TOP, "L outline", f"the die has {len(points)} corners and {polygon_area(points):.0f} um2, "
                                             f"not an L of {expected:.0f} um2 without its north-east quarter")
        return
    faults = []
    for name in design["components"]:
        box = box_of(design, masters, name)
        if box and overlaps(box, quarter):
            faults.append(f"cell {name}")
    for name, pin in design["pins"].items():
        if any(overlaps(box, quarter) for _, box in pin["shapes"]):
            faults.append(f"pin {name}")
    for site, x, y, row_width, up in design["rows"]:
        if overlaps((x, y, x + row_width, y + design["sites"][site][1] * up), quarter):
            faults.append(f"a row at ({x:.3f}, {y:.3f})")
    for layer, box, net, via in design["wires"]:
        inside = overlaps(box, quarter) if via is None else (quarter[0] < box[0] < quarter[2]
                                                             and quarter[1] < box[1] < quarter[3])
        if inside:
            faults.append(f"a {'via' if via else 'wire'} of {net} on {layer}")
    summary = (f"{width:.3f} x {height:.3f} um, nothing of the block east of x {quarter[0]:.3f} and north of y "
               f"{quarter[1]:.3f}")
    report.line(not faults, TOP, "L outline", "in the north-east quarter: " + listed(faults) if faults else summary)


def check_channels(report, design, masters, config):
    limit = config["slot"]["channel"]
    boxes = partition_boxes(design, masters)
    channels, faults = [], []
    for a, box_a in boxes.items():
        for b, box_b in boxes.items():
            for axis in (0, 1):
                other = 1 - axis
                if box_b[axis] < box_a[axis + 2] - 1e-6:
                    continue
                low, high = max(box_a[other], box_b[other]), min(box_a[other + 2], box_b[other + 2])
                if high <= low:
                    continue
                gap = box_b[axis] - box_a[axis + 2]
                between = [c for c, box_c in boxes.items() if c not in (a, b) and box_c[axis] >= box_a[axis + 2] - 1e-6
                           and box_c[axis + 2] <= box_b[axis] + 1e-6 and box_c[other] < high and low < box_c[other + 2]]
                if between:
                    continue
                channels.append((a, b, gap))
                if gap > limit + 1e-3:
                    faults.append(f"{a} to {b} is {gap:.3f} um")
    listing = ", ".join(f"{a} to {b} {gap:.3f}" for a, b, gap in channels)
    report.line(not faults and bool(channels), TOP, "channels",
                "; ".join(faults) + f" (limit {limit} um)" if faults else
                f"{len(channels)} gaps between neighbouring partitions, {listing} um (limit {limit} um)"
                if channels else "no two partitions face each other")


def check_chains(report, level, design, masters, config, stitched_required):
    instances = {name: master for name, (master, _) in design["components"].items()}
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    scan_flops = [name for name, master in instances.items() if master.startswith("SDFH")]

    def successors(net, chain, depth=0):
        """The next chain elements behind a net, through buffers, inverters and lockup latches."""
        found = set()
        for inst, pin in design["nets"].get(net, []):
            master = instances.get(inst, "")
            if inst == "PIN" and pin == f"scan_out[{chain}]":
                found.add(("end", pin))
            elif pin == "SI" and master.startswith("SDFH"):
                found.add(("flop", inst))
            elif pin == f"scan_in[{chain}]" and masters.get(master, {}).get("class", "").startswith("BLOCK"):
                found.add(("block", inst))
            elif depth < 64 and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                found |= successors(pins_of.get((inst, "Y")), chain, depth + 1)
            elif depth < 64 and pin == "D" and master.startswith("DLL"):
                found |= successors(pins_of.get((inst, "Q")), chain, depth + 1)
        return found

    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    faults, lengths, visited = [], [], set()
    for chain in range(CHAINS):
        net, count = port_net.get(f"scan_in[{chain}]"), 0
        while True:
            found = successors(net, chain) if net else set()
            if len(found) != 1:
                faults.append(f"chain {chain} {'ends' if not found else 'forks'} after {count} flops")
                break
            kind, name = found.pop()
            if kind == "end":
                break
            if kind == "flop":
                if name in visited:
                    faults.append(f"chain {chain} meets {name} twice")
                    break
                visited.add(name)
                count += 1
                net = pins_of.get((name, "QN"))
            else:
                net = pins_of.get((name, f"scan_out[{chain}]"))
        lengths.append(count)
    # before stitching no chain holds a flop of the level's own
    if not visited:
        report.line(not stitched_required, level, "scan chains",
                    f"not stitched: no chain reaches any of the {len(scan_flops)} scan flops")
        return
    keep_off = config.get("scan", {}).get("keep_off", [])
    missed = [name for name in scan_flops if name not in visited
              and not any(fnmatch.fnmatchcase(name, pattern) for pattern in keep_off)]
    if missed:
        faults.append(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")
    report.line(not faults, level, "scan chains",
                listed(faults) if faults else f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL[=DEF]", help="a level, from build/LEVEL/place.def or DEF")
    parser.add_argument("--stitched", action="store_true", help="fail where the scan chains are not stitched")
    parser.add_argument("--flow", default="flow", help="folder of the levels' settings")
    parser.add_argument("--lef", action="append", help="a LEF file besides the platform's, once per file")
    args = parser.parse_args()

    flow = pathlib.Path(args.flow)
    lefs = platform_lefs() + (args.lef if args.lef is not None else sorted(glob.glob("build/*/views/*.lef")))
    report = Report()
    try:
        masters, vias, sites = read_lefs(lefs)
    except (OSError, ValueError, StopIteration) as error:
        report.line(False, "all", "views", f"cannot read the LEF views: {error}")
        return 1

    for item in args.levels:
        level, _, path = item.partition("=")
        path = path or f"build/{level}/place.def"
        if level not in MAX_LAYER:
            report.line(False, level, "level", "not a level of the block")
            continue
        try:
            config = settings(flow, level)
            design = read_def(path)
            design["sites"] = sites
            if level in UTILIZATION:
                check_utilization(report, level, design, masters, config)
            check_keepouts(report, level, design, masters, config)
            check_pins(report, level, design, masters)
            if level == TOP:
                check_orientations(report, design, masters, config)
            else:
                check_macro_orientation(report, level, design, masters)
            check_chains(report, level, design, masters, config, args.stitched)
            check_layers(report, level, design, config, vias)
            if level == TOP:
                check_outline(report, design, masters)
                check_channels(report, design, masters, config)
                check_top_slot(report, design, masters, config)
        except (Fault, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
            report.line(False, level, "read", f"cannot check {path}: {error!r}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
