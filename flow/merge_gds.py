"""Stream a routed DEF out as GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given by its full path instead. Cells come in empty and take their
# layout from the GDS files that follow.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
for gds in args.gds:
    layout.read(gds)

# Every cell that the design places must have a layout, but for the allowed ones
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

# The cell libraries bring every cell they hold; those not placed are dropped
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

layout.write(args.out)
print(f"merge_gds: {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells placed")
