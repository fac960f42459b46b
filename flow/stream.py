"""GDS of a routed partition from its DEF: the platform's layer map, the cells' own layouts as instances, and the
port pins on the drawn datatype that the design rule deck reads. KLayout runs it with the variable level."""

import os
import pathlib
import sys

import pya

sys.path.insert(0, "flow")
import plan  # noqa: E402

DRAWN = 0


def fail(message):
    """KLayout drops the message of sys.exit and ends with status 0, so the fault is printed and the status set."""
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


level = globals()["level"]
build = plan.BUILD_ROOT / level
cells = [plan.PLATFORM / "gds" / f"asap7sc7p5t_28_{vt.removesuffix('VT')}_220121a.gds" for vt in os.environ["VT"].split()]

technology = pya.Technology()
technology.load(str(plan.PLATFORM / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every view is given by its full path, or the
# vias would be lost with only a warning. Macros take their cells' GDS, and those with no layout stay empty cells.
config = options.lefdef_config
config.lef_files = [str(path.resolve()) for path in plan.lef_files()]
config.macro_layout_files = [str(path.resolve()) for path in cells]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(str(build / "final.def"), options)
top = layout.top_cell()
if top.name != level:
    fail(f"the DEF's top cell is {top.name}, not {level}")

# every placed master needs a layout, but the srams, which have none in the platform
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    fail(f"no layout for {', '.join(missing[:5])}")

# port pins on the drawn datatype too, which the deck reads
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == config.pins_datatype:
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, DRAWN)).insert(shapes)

# without a time stamp, so that the same layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(str(build / "final.gds"), save)
print(f"stream: {level}: {top.child_instances()} instances, {len(empty)} empty masters ({', '.join(empty)}), "
      f"{copied} pin shapes copied to datatype {DRAWN}")
