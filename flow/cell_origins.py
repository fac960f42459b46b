#!/usr/bin/env python3
"""Cells of a placed or routed level by kind and by the step that put them in, and the nets whose buffer trees are
largest, each traced back to its driver in the synthesized netlist."""

import argparse
import collections
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PLATFORM_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
                 "fakeram7_256x32.lef")

KINDS = (("flops", ("DFF", "SDF", "DHL", "DLL")), ("clock gates", ("ICG",)), ("buffers", ("BUF", "HB")),
         ("inverters", ("INV", "CKINV")), ("ties", ("TIE",)), ("taps", ("TAPCELL",)), ("fill", ("FILLER",)),
         ("decap", ("DECAP",)))
KIND_ORDER = ("logic", "flops", "clock gates", "buffers", "inverters", "ties", "macros", "partitions", "taps",
              "fill", "decap")
PHYSICAL_KINDS = ("taps", "fill", "decap")
REPEATERS = ("buffers", "inverters")

# Instance names as each step of the flow gives them. The taps stage and the fillers of the route stage name the
# physical cells, the clock tree builder names its buffers clkbuf_ (and the top's delay buffers NAME_delay), the
# placement names the trees of the test controls, the stitch stage the port and scan buffers, and the repairs name
# theirs by the kind of fix.
NAMES = (
    (re.compile(r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW|FILLER)_"), "physical"),
    (re.compile(r"clkbuf_|clkload\d+$|\w+_delay\d*$"), "clock tree"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(scan_en|test_mode)_tree\d+$"), "test control trees"),
    (re.compile(r"(port_buffer|scan_in_buffer|scan_out_buffer)_\d+$"), "port buffers"),
    (re.compile(r"(load_slew|wire|max_cap|max_length|fanout)\d+$"), "design repair"),
    (re.compile(r"(rebuffer|remap|split|clone)\d+$"), "repair"),
    (re.compile(r"_\d+_$|.*[.$]"), "synthesis"),
)
ORIGIN_ORDER = ("synthesis", "ties", "port buffers", "test control trees", "placement repair", "design repair",
                "timing repair", "repair", "clock tree", "hold", "physical")
UNTRACED = ("synthesis", "ties", "test control trees", "clock tree", "physical")


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_lefs(paths):
    """Class, pin directions and whether it came from the platform, for every macro in the LEF files."""
    masters = {}
    for path, platform in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error}")
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"class": None, "pins": {}, "platform": platform}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None and pin is None:
                masters[name]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise Fault("no cells in the LEF files")
    return masters


def read_verilog(path):
    """Instances (name, master, {pin: net}) and port names of a flat netlist."""
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    if not re.search(r"^\s*module\s", text, re.M):
        raise Fault(f"{path}: no module")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    body = re.sub(r"//[^\n]*", "", text)
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = []
    for master, name, pins in statement.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        nets = {pin: plain(net) for pin, net in connection.findall(pins) if net.strip()}
        instances.append((plain(name), master, nets, None))
    if re.search(r"^\s*assign\s", body, re.M):
        raise Fault(f"{path}: assign statements are not followed")
    if not instances:
        raise Fault(f"{path}: no instances")
    return instances, ports


def read_def(path):
    """Instances (name, master, {pin: net}, place) and port names of a DEF with its NETS section."""
    places = {}
    masters = {}
    ports = set()
    pins = collections.defaultdict(dict)
    seen = set()
    units = 1000.0
    section = None
    words = []
    wired = False
    try:
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if section is None:
                    if tokens[0] == "UNITS" and len(tokens) >= 4:
                        units = float(tokens[3])
                    elif tokens[0] in ("COMPONENTS", "NETS", "PINS"):
                        section = tokens[0]
                        seen.add(section)
                    continue
                if tokens[0] == "END" and tokens[1:2] == [section]:
                    section = None
                    continue

                # the routes of a net are skipped: only its pins up to the first option count
                if not wired:
                    if section == "NETS" and "+" in tokens:
                        words += tokens[:tokens.index("+")]
                        wired = True
                    else:
                        words += tokens
                if not line.rstrip().endswith(";"):
                    continue
                statement, words, wired = words, [], False
                if len(statement) < 2 or statement[0] != "-":
                    raise Fault(f"{path}: cannot read the {section} statement '{' '.join(statement[:8])}'")
                name = plain(statement[1])
                if section == "COMPONENTS":
                    masters[name] = statement[2]
                    if "(" in statement:
                        start = statement.index("(")
                        places[name] = (float(statement[start + 1]) / units, float(statement[start + 2]) / units)
                elif section == "PINS":
                    ports.add(name)
                else:
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(statement[2:])):
                        if owner != "PIN":
                            pins[plain(owner)][pin] = name
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise Fault(f"cannot read {path}: {error}")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise Fault(f"{path} has no {section} section")
    if not masters:
        raise Fault(f"{path}: no components")
    return [(name, master, pins.get(name, {}), places.get(name)) for name, master in masters.items()], ports


def read_design(path):
    if str(path).endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def kind_of(name, master, masters):
    view = masters.get(master)
    if view is None:
        raise Fault(f"{name}: no LEF view of {master}")
    if view["class"] == "BLOCK":
        return "macros" if view["platform"] else "partitions"
    if view["class"] != "CORE":
        raise Fault(f"{name}: {master} is of class {view['class']}")
    return next((kind for kind, prefixes in KINDS if master.startswith(prefixes)), "logic")


def origin_of(name, kind, placed):
    if kind in ("macros", "partitions"):
        return "synthesis"
    if kind == "ties":
        return "ties"
    origin = next((origin for pattern, origin in NAMES if pattern.match(name)), None)
    if origin is None:
        raise Fault(f"{name}: no step of the flow gives such a name")
    if (origin == "physical") != (kind in PHYSICAL_KINDS):
        raise Fault(f"{name}: a {kind} cell named as {origin}")
    if origin == "repair" and placed is not None:
        origin = "placement repair" if name in placed else "timing repair"
    return origin


def register_name(name):
    """The register a flop implements, as the RTL names it."""
    return name.split("$")[0]


def group_name(name):
    """A register or net with its bit and generate indices folded, so that a bus reads as one line."""
    return re.sub(r"\[\d+\]", "[*]", name)


class Design:
    def __init__(self, instances, ports, masters, placed):
        self.master = {}
        self.kind = {}
        self.origin = {}
        self.place = {}
        self.inputs = collections.defaultdict(list)
        self.output = {}
        self.driver = {}
        self.driver_pin = {}
        self.loads = collections.defaultdict(list)
        for name, master, pins, place in instances:
            kind = kind_of(name, master, masters)
            self.master[name] = master
            self.kind[name] = kind
            self.origin[name] = origin_of(name, kind, placed)
            self.place[name] = place
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise Fault(f"{name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.output.setdefault(name, net)
                    self.driver[net] = name
                    self.driver_pin[net] = pin
                elif direction == "INPUT":
                    self.inputs[name].append(net)
                    self.loads[net].append(name)
        self.ports = ports

    def inserted_repeater(self, name):
        return self.kind.get(name) in REPEATERS and self.origin[name] not in UNTRACED

    def root(self, name):
        """The net ahead of the inserted repeaters that lead to this one, and the repeaters on the way."""
        seen = set()
        while True:
            if name in seen or len(self.inputs[name]) != 1:
                raise Fault(f"{name}: cannot follow its input")
            seen.add(name)
            net = self.inputs[name][0]
            driver = self.driver.get(net)
            if driver is None or not self.inserted_repeater(driver):
                return net
            name = driver

    def describe(self, net):
        """The RTL register or signal behind a net, through the synthesized buffers and inverters ahead of it."""
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                port = net if net in self.ports else None
                return f"port {port}" if port else f"net {net} (undriven)"
            if self.kind[driver] == "flops":
                inverted ^= self.driver_pin[net] == "QN"
                return ("~" if inverted else "") + register_name(driver)
            if self.kind[driver] not in REPEATERS or len(self.inputs[driver]) != 1:
                return f"{driver} ({self.master[driver]}) of {self.cone(driver)}"
            inverted ^= self.kind[driver] == "inverters"
            net = self.inputs[driver][0]
        raise Fault(f"{net}: a loop of buffers")

    def cone(self, name, depth=6):
        """The register groups that a logic cell's inputs come from, the commonest first."""
        found = collections.Counter()
        frontier, seen = [name], {name}
        for _ in range(depth):
            following = []
            for cell in frontier:
                for net in self.inputs[cell]:
                    driver = self.driver.get(net)
                    if driver is None:
                        if net in self.ports:
                            found[group_name(net)] += 1
                    elif self.kind[driver] == "flops":
                        found[group_name(register_name(driver))] += 1
                    elif driver not in seen:
                        seen.add(driver)
                        following.append(driver)
            frontier = following
        return ", ".join(name for name, _ in found.most_common(2)) or "deeper logic"

    def sinks(self, net):
        """The cells that a net reaches through inserted repeaters."""
        found = set()
        stack = [net]
        while stack:
            for load in self.loads[stack.pop()]:
                if not self.inserted_repeater(load):
                    found.add(load)
                elif load in self.output:
                    stack.append(self.output[load])
        return found


def sink_summary(design, sinks):
    groups = collections.Counter()
    for sink in sinks:
        if design.kind[sink] == "flops":
            groups[group_name(register_name(sink))] += 1
        else:
            groups[design.kind[sink]] += 1
    return ", ".join(f"{name} {count}" for name, count in groups.most_common(2))


def span(design, sinks):
    points = [design.place[sink] for sink in sinks if design.place.get(sink)]
    if len(points) < 2:
        return None
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF with nets (.def) of one level")
    parser.add_argument("--placed", help="the level's placed netlist or DEF: repair cells named there count as "
                        "placement repair, the others as timing repair")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition that the level holds")
    parser.add_argument("--nets", type=int, default=15, help="lines of the net and register tables")
    options = parser.parse_args(arguments)

    try:
        masters = read_lefs([(PLATFORM / "lef" / name, True) for name in PLATFORM_LEFS]
                            + [(path, False) for path in options.lef])
        placed = None
        if options.placed:
            placed = {name for name, *_ in read_design(options.placed)[0]}
        instances, ports = read_design(options.design)
        design = Design(instances, ports, masters, placed)
    except Fault as fault:
        print(f"error: {fault}", file=sys.stderr)
        return 1

    # cells by origin and kind
    table = collections.Counter((design.origin[name], design.kind[name]) for name in design.master)
    kinds = [kind for kind in KIND_ORDER if any(table[origin, kind] for origin in ORIGIN_ORDER)]
    print(f"{'origin':18s}" + "".join(f"{kind:>12s}" for kind in kinds) + f"{'cells':>10s}")
    totals = collections.Counter()
    for origin in ORIGIN_ORDER:
        row = [table[origin, kind] for kind in kinds]
        if not any(row):
            continue
        cells = sum(count for kind, count in zip(kinds, row) if kind not in ("macros", "partitions"))
        totals.update(dict(zip(kinds, row)))
        totals["cells"] += cells
        print(f"{origin:18s}" + "".join(f"{count:12d}" for count in row) + f"{cells:10d}")
    print(f"{'total':18s}" + "".join(f"{totals[kind]:12d}" for kind in kinds) + f"{totals['cells']:10d}")
    physical = sum(totals[kind] for kind in PHYSICAL_KINDS)
    print(f"standard cells without taps, fill and decap: {totals['cells'] - physical}")

    # inserted repeater trees by the net that they carry
    try:
        trees = collections.defaultdict(collections.Counter)
        for name in design.master:
            if design.inserted_repeater(name):
                trees[design.root(name)][design.origin[name]] += 1
        inserted = sum(sum(tree.values()) for tree in trees.values())
        print()
        print(f"inserted buffers and inverters: {inserted} on {len(trees)} nets")
        if not trees:
            return 0
        ranked = sorted(trees.items(), key=lambda item: (-sum(item[1].values()), item[0]))
        print(f"{'cells':>6s} {'sinks':>6s} {'span um':>8s}  driver, and the sinks it feeds")
        for net, tree in ranked[:options.nets]:
            sinks = design.sinks(net)
            length = span(design, sinks)
            width = f"{length:8.1f}" if length is not None else f"{'':8s}"
            print(f"{sum(tree.values()):6d} {len(sinks):6d} {width}  {design.describe(net)}")
            print(f"{'':23s}  to {sink_summary(design, sinks)}; "
                  + ", ".join(f"{origin} {count}" for origin, count in tree.most_common()))

        # the same trees by register group
        groups = collections.defaultdict(lambda: [collections.Counter(), 0, 0])
        for net, tree in trees.items():
            described = design.describe(net)
            key = group_name(described.split(" of ")[-1] if " of " in described else described.lstrip("~"))
            groups[key][0].update(tree)
            groups[key][1] += 1
            groups[key][2] += len(design.sinks(net))
        print()
        print(f"{'cells':>6s} {'nets':>6s} {'sinks':>7s}  driving register group or signal")
        ranked = sorted(groups.items(), key=lambda item: (-sum(item[1][0].values()), item[0]))
        for key, (tree, nets, sinks) in ranked[:options.nets]:
            print(f"{sum(tree.values()):6d} {nets:6d} {sinks:7d}  {key}")
            print(f"{'':22s}  " + ", ".join(f"{origin} {count}" for origin, count in tree.most_common()))
    except Fault as fault:
        print(f"error: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
