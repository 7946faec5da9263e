# GDS of a routed level: the DEF's wires and vias, with the cells' and blocks' own layout merged in
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every LEF is given here by
# its full path. Without that the signal vias are lost with a warning only, and a block's LEF given
# from the project's root was not found (a dummy macro in its place).
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")  # noqa: F821

# LEF views of the cells and blocks are dropped; the DEF's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():  # noqa: F821
    layout.read(path)


# A block's GDS is read on its own and grafted under its cell, so the cells that it shares with
# the level are read once.
def graft(source_layout, source_cell, target_cell):
    for index in source_layout.layer_indexes():
        target_cell.shapes(layout.layer(source_layout.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        target = layout.cell(child.name)
        if target is None:
            target = layout.create_cell(child.name)
            graft(source_layout, child, target)
        array = instance.cell_inst.dup()
        array.cell_index = target.cell_index()
        target_cell.insert(array)


for entry in globals().get("blocks", "").split():
    name, path = entry.split("=", 1)
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        sys.exit(f"stream: block {name} is missing from {path} or from the DEF")
    graft(block_layout, source, target)

# Only the top's tree is written; a cell left empty is an error unless allowed
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)  # noqa: F821
allowed = re.compile(globals().get("allow_empty", "^$"))
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"stream: cell {cell.name} has no layout (black box)")
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
output.write(out)  # noqa: F821
print(f"stream: wrote {out}, {sum(1 for _ in output.each_cell())} cells")  # noqa: F821
sys.exit(1 if errors else 0)
