import re
import sys

import pya

# klayout -zz -r flow/common/write_gds.py -rd design=NAME -rd def=FILE -rd tech=LYT
#   -rd lefs="..." -rd gds="..." -rd allow_empty=REGEX -rd out=FILE

# READ
# The platform's technology gives the layer map. Its LEF paths are relative
# to the DEF's folder, so they are replaced by absolute ones, without which
# the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(design).cell_index()

# CELLS
# The LEF views are emptied and filled again from the cells' GDS. Vias that
# KLayout made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# CHECKS
# A cell without layout fails the stream, unless its name is allowed (the
# SRAM models ship no GDS).
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"wrote {out}, {sum(1 for _ in merged.each_cell())} cells")
