import os
import re
import sys

import klayout.db as db

# Arguments: DEF, GDS out, top cell, KLayout technology, then the LEF files,
# a lone "--", and the cell GDS files.
def_file, gds_file, top_name, tech_file, *rest = sys.argv[1:]
split = rest.index("--")
lef_files = [os.path.abspath(path) for path in rest[:split]]
cell_gds_files = rest[split + 1:]

# The macros have no layout in the kit. Their cells stay empty and the
# checks treat them as black boxes.
allowed_empty = re.compile(r"^fake(ram|regfile)_")

# READ DEF
# The technology gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here instead.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# The LEF abstracts of the cells give way to their layouts. Vias that the
# DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# MERGE
output = db.Layout()
output.dbu = layout.dbu
merged = output.create_cell(top_name)
merged.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != merged.cell_index():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

output.write(gds_file)
print(f"gds: wrote {gds_file}")
