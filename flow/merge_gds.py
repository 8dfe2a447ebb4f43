# ------------------------------------------------------------------------------
# merge_gds.py  Stream the final DEF with the cells' layouts
# ------------------------------------------------------------------------------
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Cells from the DEF are empty shells named as in the libraries. Reading the
# cells' GDS into the same layout fills those shells, and the macros, which
# have no layout in the kit, stay as empty cells.
defined = {cell.name for cell in layout.each_cell()}
for path in cells.split(","):
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not cell.name.startswith("fakeram")]
if empty:
    print("merge_gds: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.each_cell()):
    if cell.name not in defined and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print(f"merge_gds: {out} with top cell {top.name}")
