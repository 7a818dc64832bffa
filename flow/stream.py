# klayout -zz -r flow/stream.py -rd design=DEF -rd gds=... -rd top=... -rd tech=... -rd lefs="..." -rd cells="..." -rd empty=REGEX
#
# The LEF paths are given whole: those in the kit's .lyt count from the
# DEF's folder, and a DEF streamed from elsewhere would lose its vias.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# the cells keep their place as instances and take their layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

stream.write(gds)
print(f"stream: wrote {gds} with {stream.cells()} cells")
