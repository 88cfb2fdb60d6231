# klayout -zz -rd design=... -rd lefs=a,b,c -rd gds=a,b -rd map=... -rd top=pcc -rd out=...
import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# The DEF gives cells as LEF outlines: clear them and take their drawn layouts.
# Vias that the reader makes from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        print(f"gds: cell {cell.name} has no drawn layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"gds: {out} with {merged.cells()} cells")
