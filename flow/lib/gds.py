# ============================================================================
# gds.py : stream out a routed DEF merged with its cells' GDS
# ============================================================================

import re
import sys

import klayout.db as pya

# usage: gds.py TECH.lyt DEF OUT.gds DESIGN --lef LEF... --gds GDS...
tech_file, def_file, out_file, design = sys.argv[1:5]
lefs, gdss = [], []
target = None
for argument in sys.argv[5:]:
    if argument == "--lef":
        target = lefs
    elif argument == "--gds":
        target = gdss
    else:
        target.append(argument)

# The fakeram views have no layout, so their cells stay empty.
allowed_empty = re.compile(r"fakeram.*")

# ----------------------------------------------------------------------------
# DEF with its LEF
# ----------------------------------------------------------------------------

# The technology's own LEF list is relative to a folder that the tool does
# not run from, so the LEF files are given here by their full paths.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for gds in gdss:
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
