"""Settings, LEF views and the synthesized netlist, as the floorplan scripts read them."""

import json
import math
import os
import pathlib
import re
import tomllib

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
# the tree that stages read and write: build, or a stepping's own tree beside it
BUILD_ROOT = pathlib.Path(os.environ.get("BUILD_ROOT", "build"))
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = 0.001

# routing tracks of the platform (offset, pitch) across each layer's direction
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
}


def settings(level):
    common = tomllib.loads(pathlib.Path("flow/slots.toml").read_text())
    own = tomllib.loads(pathlib.Path(f"flow/{level}.toml").read_text())
    return {**common, **own}


def build(level):
    return BUILD_ROOT / level


def plan_dir(level):
    folder = build(level) / "plan"
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def netlist(level):
    return build(level) / "synth" / f"{level}.v"


def lef_files():
    files = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    for vt in os.environ.get("VT", "RVT").split():
        files.append(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt.removesuffix('VT')}_1x_220121a.lef")
    files += [PLATFORM / "lef" / f"{master}.lef" for master in MACRO_MASTERS]
    return files


def masters():
    """Class and size of every cell and macro in the LEF views."""
    found = {}
    for path in lef_files():
        name = kind = size = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                found[name] = (kind, *size)
                name = None
    return found


def instances(path):
    """(master, instance) of every cell in a flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def ports(path):
    """Port bits of the netlist's module in declaration order: (direction, name)."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = declaration.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        if msb is None:
            found.append((direction, name))
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            found += [(direction, f"{name}[{bit}]") for bit in range(int(lsb), int(msb) + step, step)]
    return found


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def read_plan(level):
    return json.loads((plan_dir(level) / "plan.json").read_text())


def write_plan(level, plan):
    (plan_dir(level) / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    return "{" + text + "}" if any(c in text for c in " []{}$\\\"") or not text else text


def write_settings(level, config):
    """The level's plain settings as Tcl variables named section_key, for the stage scripts."""
    lines = []
    for section, values in config.items():
        for key, value in values.items():
            if isinstance(value, dict) or (isinstance(value, list) and value and isinstance(value[0], dict)):
                continue
            lines.append(f"set {section}_{key} {tcl_value(value)}")
    (plan_dir(level) / "settings.tcl").write_text("\n".join(lines) + "\n")
