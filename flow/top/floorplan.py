#!/usr/bin/env python3
"""The top's L outline: two rows of slots of one height on either side of the spine channel, sized by the
partitions' own floorplans."""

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
    under = floorplan["under"]
    if south_row[0] != "top" or south_row.count("top") != 1 or "top" in north_row:
        sys.exit("floorplan: the south row must start with the top's slot, and only there")

    # partition sizes from their own plans
    cells = {name: master for master, name in plan.instances(plan.netlist(LEVEL))}
    size = {}
    for name in south_row[1:] + north_row:
        if name not in cells:
            sys.exit(f"floorplan: {name} is not in the netlist")
        die = plan.read_plan(cells[name])["die"]
        size[name] = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))

    # one row height: the south row hangs from the spine channel and the north row stands on the quarter line
    slot_height = plan.snap_up(max(height for _, height in size.values()), plan.ROW_HEIGHT)
    channel_south = round(margin + slot_height, 3)
    quarter_y = round(plan.snap_down(channel_south + channel, plan.ROW_HEIGHT), 3)
    height = round(2 * quarter_y, 3)

    # the north row from the west strip, a channel between neighbours
    north, x = {}, floorplan["west_strip"]
    for index, name in enumerate(north_row):
        if index:
            x = plan.snap_down(x + channel, step)
        north[name] = round(x, 3)
        x += size[name][0]
    north_end = round(x, 3)

    # the south row: a partition named in 'under' stands below its north partner, the rest follow a channel apart;
    # the top's slot takes what is left west of the first partition
    south, x = {}, None
    for name in south_row[1:]:
        if name in under:
            x = north[under[name]]
        elif x is None:
            sys.exit(f"floorplan: {name} follows no partition of the south row")
        else:
            x = plan.snap_down(x + channel, step)
        south[name] = round(x, 3)
        x += size[name][0]
    south_end = round(x, 3)
    region = [floorplan["west_strip"], round(south[south_row[1]] - channel, 3)]
    if region[1] <= region[0]:
        sys.exit("floorplan: no room for the top's slot west of the south row")

    # the box is as wide as the south row, and the north row must end west of the quarter line
    width = round(plan.snap_up(south_end + margin, 2 * plan.GRID), 3)
    quarter_x = round(width / 2, 3)
    if north_end + margin > quarter_x:
        sys.exit(f"floorplan: the north row ends at x {north_end:.3f}, past the quarter line at {quarter_x:.3f}")

    slots = {}
    orientation = floorplan["orientation"]
    for name, x in south.items():
        slots[name] = {"cell": cells[name], "origin": [x, round(channel_south - size[name][1], 3)],
                       "size": list(size[name]), "orientation": orientation[name]}
    for name, x in north.items():
        y = quarter_y
        # Mirrored top to bottom, a partition's M4 pins on its west edge leave the top's tracks unless the origin
        # moves up by part of a track.
        if orientation[name] == "MX":
            offset, pitch = plan.TRACKS["M4"]
            y = round(y + (2 * offset - (y + size[name][1])) % pitch, 3)
        slots[name] = {"cell": cells[name], "origin": [x, y], "size": list(size[name]),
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
    print(f"  spine channel y {channel_south:.3f} to {quarter_y:.3f}, top slot x {region[0]:.3f} to {region[1]:.3f}, "
          f"north row ends at x {north_end:.3f}")
    for name, slot in slots.items():
        x, y = slot["origin"]
        print(f"  {name:7} {slot['cell']:11} {slot['orientation']:4} at {x:8.3f} {y:8.3f}, "
              f"{slot['size'][0]:.3f} x {slot['size'][1]:.3f} um")


if __name__ == "__main__":
    main()
