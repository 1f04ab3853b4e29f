# GDS of a routed level
#
# Run by KLayout in batch mode, with the inputs given as -rd variables:
# def_file, out, top, lyt, lefs (space separated, technology first),
# cell_gds (space separated) and empty (a pattern of cells that may stay empty).

import re
import sys

import pya

names = ["def_file", "out", "top", "lyt", "lefs", "cell_gds", "empty"]
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit("stream_gds: missing " + ", ".join(missing))

# Read the DEF with the platform's layer map and every LEF by its full path
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {def_file}")
print(f"stream_gds: read {def_file}")

# Empty every cell but the top and the vias, so the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)
    print(f"stream_gds: merged {path}")

# Keep the top's tree alone, with the cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

allowed = re.compile(empty)
blank = [cell.name for cell in result.each_cell()
         if cell.cell_index() != result_top.cell_index() and cell.bbox().empty() and not allowed.fullmatch(cell.name)]
if blank:
    sys.exit("stream_gds: cells without a layout: " + " ".join(sorted(blank)[:20]))

result.write(out)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
