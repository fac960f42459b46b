"""GDS of the routed top from its DEF, with each partition's own GDS under its instances. KLayout runs it with the
variable level."""

import os
import pathlib
import sys

import pya

sys.path.insert(0, "flow")
import plan  # noqa: E402

DRAWN = 0
PARTITIONS = ("acl_column", "acl_head")



def fail(message):
    """KLayout drops the message of sys.exit and ends with status 0, so the fault is printed and the status set."""
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


level = globals()["level"]
build = plan.BUILD_ROOT / level
cells = [plan.PLATFORM / "gds" / f"asap7sc7p5t_28_{vt.removesuffix('VT')}_220121a.gds"
         for vt in os.environ["VT"].split()]

technology = pya.Technology()
technology.load(str(plan.PLATFORM / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every view is given by its full path, or the
# vias would be lost with only a warning. The partitions come in as empty cells, filled from their GDS below.
config = options.lefdef_config
views = [plan.BUILD_ROOT / name / "views" / f"{name}.lef" for name in PARTITIONS]
config.lef_files = [str(path.resolve()) for path in plan.lef_files() + views]
config.macro_layout_files = [str(path.resolve()) for path in cells]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(str(build / "final.def"), options)
top = layout.top_cell()
if top.name != level:
    fail(f"the DEF's top cell is {top.name}, not {level}")

# Each partition's cell tree is copied under its cell. The copy names a cell that the top holds already with a
# suffix. Where both are the same layout the copy is dropped for the one cell. A via of the same name but another
# shape stays apart under the partition's name, and a library cell must be the same.
library = set()
for path in cells:
    source = pya.Layout()
    source.read(str(path))
    library.update(cell.name for cell in source.each_cell())
merged = renamed = 0
for name in PARTITIONS:
    target = layout.cell(name)
    if target is None or not target.is_empty():
        fail(f"the top has no empty cell {name} to fill")
    source = pya.Layout()
    source.read(str(plan.BUILD_ROOT / name / "final.gds"))
    if source.cell(name) is None:
        fail(f"{plan.BUILD_ROOT / name}/final.gds has no cell {name}")
    before = {cell.cell_index() for cell in layout.each_cell()}
    target.copy_tree(source.cell(name))
    same = {}
    for cell in [cell for cell in layout.each_cell() if cell.cell_index() not in before]:
        original = layout.cell(cell.name.split("$")[0]) if "$" in cell.name else None
        if original is None or original.cell_index() not in before:
            continue
        if pya.LayoutDiff().compare(original, cell, pya.LayoutDiff.SmartCellMapping):
            same[cell.cell_index()] = original.cell_index()
        elif original.name in library:
            fail(f"{name} holds a library cell {original.name} that differs from the top's")
        else:
            cell.name = f"{name}_{original.name}"
            renamed += 1
    for instance in [instance for instance in target.each_inst() if instance.cell_index in same]:
        instance.cell_index = same[instance.cell_index]
    for index in same:
        if layout.cell(index).parent_cells():
            fail(f"{layout.cell(index).name} is still placed after the merge")
        layout.delete_cell(index)
    merged += len(same)
    placed = sum(1 for _ in target.each_inst())
    if placed != sum(1 for _ in source.cell(name).each_inst()):
        fail(f"{name} holds {placed} instances after the merge, not its GDS's own")

# every placed master needs a layout, but the srams, which have none in the platform
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    fail(f"no layout for {', '.join(missing[:5])}")
apart = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if apart:
    fail(f"cells of one name remain apart: {', '.join(apart[:5])}")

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
print(f"stream: {level}: {top.child_instances()} instances, {len(PARTITIONS)} partitions filled from their GDS, "
      f"{merged} shared cells merged, {renamed} vias renamed, {len(empty)} empty masters ({', '.join(empty)}), "
      f"{copied} pin shapes copied to datatype {DRAWN}")
