#!/usr/bin/env python3
"""The top's L outline: six slots of one height around the spine channel, sized by the partitions' own floorplans."""

import sys

import plan

LEVEL = "ormara_acl"


def main():
    config = plan.settings(LEVEL)
    floorplan = config["floorplan"]
    channel = config["slot"]["channel"]
    step = floorplan["origin_step"]
    margin = floorplan["core_margin"]
    south_row, north_row = floorplan["south_row"], floorplan["north_row"]
    if south_row.count("top") != 1 or "top" in north_row:
        sys.exit("floorplan: the south row needs exactly one top region")

    # partition sizes from their own plans
    cells = {name: master for master, name in plan.instances(plan.netlist(LEVEL))}
    size = {}
    for name in south_row + north_row:
        if name == "top":
            continue
        if name not in cells:
            sys.exit(f"floorplan: {name} is not in the netlist")
        die = plan.read_plan(cells[name])["die"]
        size[name] = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))

    # one row height: the south row hangs from the spine channel and the north row stands on the quarter line
    slot_height = plan.snap_up(max(height for _, height in size.values()), plan.ROW_HEIGHT)
    channel_south = round(margin + slot_height, 3)
    quarter_y = round(plan.snap_down(channel_south + channel, plan.ROW_HEIGHT), 3)
    height = round(2 * quarter_y, 3)

    def row(names, top_width=0.0):
        """West edges of a row's partitions, the row's east end, and the top region's span."""
        places, x, region = {}, floorplan["west_strip"], None
        for index, name in enumerate(names):
            if name == "top":
                region = [round(x + channel, 3), round(x + channel + top_width, 3)]
                x = region[1]
                continue
            if index:
                x = plan.snap_down(x + channel, step)
            places[name] = round(x, 3)
            x += size[name][0]
        return places, round(x, 3), region

    # the top region is a column slot wide, or wider where the north row would reach past the quarter line
    north, north_end, _ = row(north_row)
    top_width = max(width for width, _ in size.values())
    for _ in range(20):
        south, south_end, region = row(south_row, top_width)
        width = round(plan.snap_up(south_end + margin, 2 * plan.GRID), 3)
        short = north_end + margin - width / 2
        if short <= 0:
            break
        top_width += 2 * short
    else:
        sys.exit("floorplan: no width puts the north row west of the quarter line")
    quarter_x = round(width / 2, 3)

    # the top region ends a channel short of its east neighbour
    after = south_row[south_row.index("top") + 1]
    region[1] = round(south[after] - channel, 3)

    slots = {}
    orientation = floorplan["orientation"]
    for name, x in south.items():
        slots[name] = {"cell": cells[name], "origin": [x, round(channel_south - size[name][1], 3)],
                       "size": list(size[name]), "orientation": orientation[name]}
    for name, x in north.items():
        slots[name] = {"cell": cells[name], "origin": [x, quarter_y], "size": list(size[name]),
                       "orientation": orientation[name]}

    # the core keeps the margin from every die edge, the notch's included
    outline = [[0.0, 0.0], [width, 0.0], [width, quarter_y], [quarter_x, quarter_y], [quarter_x, height],
               [0.0, height]]
    inner = [[margin, margin], [width - margin, margin], [width - margin, quarter_y - margin],
             [quarter_x - margin, quarter_y - margin], [quarter_x - margin, height - margin], [margin, height - margin]]
    inner = [[round(x, 3), round(y, 3)] for x, y in inner]
    result = {
        "die": [0.0, 0.0, width, height],
        "outline": outline,
        "core_outline": inner,
        "quarter": [quarter_x, quarter_y],
        "slot_height": slot_height,
        "spine_channel": [0.0, channel_south, width, quarter_y],
        "north_strip": [0.0, round(quarter_y + slot_height, 3), quarter_x, height],
        "top_region": [region[0], margin, region[1], channel_south],
        "slots": slots,
    }
    plan.write_plan(LEVEL, result)
    plan.write_settings(LEVEL, config)

    def flat(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    lines = [f"set die_outline {{{flat(outline)}}}", f"set core_outline {{{flat(inner)}}}",
             f"set notch {{{quarter_x:.3f} {quarter_y:.3f} {width:.3f} {height:.3f}}}",
             f"set spine_channel {{{flat([[0.0, channel_south], [width, quarter_y]])}}}", "set slots {"]
    for name, slot in slots.items():
        lines.append(f"    {{{name} {slot['origin'][0]:.3f} {slot['origin'][1]:.3f} {slot['orientation']}}}")
    lines.append("}")
    (plan.plan_dir(LEVEL) / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"{LEVEL}: bounding box {width:.3f} x {height:.3f} um, quarter lines x {quarter_x:.3f} and y {quarter_y:.3f}")
    print(f"  spine channel y {channel_south:.3f} to {quarter_y:.3f}, top region x {region[0]:.3f} to {region[1]:.3f}, "
          f"north row ends at x {north_end:.3f}")
    for name, slot in slots.items():
        x, y = slot["origin"]
        print(f"  {name:7} {slot['cell']:11} {slot['orientation']:4} at {x:8.3f} {y:8.3f}, "
              f"{slot['size'][0]:.3f} x {slot['size'][1]:.3f} um")


if __name__ == "__main__":
    main()
