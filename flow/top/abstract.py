#!/usr/bin/env python3
"""The top's abstract as the chip places it: obstructions over the L alone, on the layers up to the top's highest
routing layer, so that the notch stays free for the neighbouring array and the chip's M8 grid can reach the M7 supply
pins. The router's abstract obstructs the whole bounding box on every layer, the notch's keep-out included.

abstract.py LEF"""

import pathlib
import sys

import plan

LEVEL = "ormara_acl"
DEVICE_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell", "Gate", "Active"]


def routing_layers(top):
    """M1 up to the top's highest routing layer, with the cut layers between them."""
    highest = int(top.removeprefix("M"))
    layers = []
    for number in range(1, highest + 1):
        if number > 1:
            layers.append(f"V{number - 1}")
        layers.append(f"M{number}")
    return layers


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.splitlines()[-1])
    path = pathlib.Path(sys.argv[1])
    text = path.read_text()
    config = plan.settings(LEVEL)
    layout = plan.read_plan(LEVEL)
    width, height = layout["die"][2], layout["die"][3]
    quarter_x, quarter_y = layout["quarter"]

    start = text.find("  OBS\n")
    end = text.find("  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"abstract: {path} has no obstruction section")
    size = f"SIZE {width:g} BY {height:g} ;"
    if size not in text:
        sys.exit(f"abstract: {path} does not have the plan's size ({size})")

    # the south half whole, and the north half west of the quarter line
    rectangles = [(0.0, 0.0, width, quarter_y), (0.0, quarter_y, quarter_x, height)]
    lines = ["  OBS"]
    for layer in DEVICE_LAYERS + routing_layers(config["route"]["max_layer"]):
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rectangles:
            lines.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    path.write_text(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"{LEVEL}: abstract obstructs the L on {len(DEVICE_LAYERS)} device layers and "
          f"{len(routing_layers(config['route']['max_layer']))} metal and cut layers up to "
          f"{config['route']['max_layer']}, none in the notch from x {quarter_x:g} and y {quarter_y:g}")


if __name__ == "__main__":
    main()
