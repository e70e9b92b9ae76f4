"""Stream a routed DEF to GDS with the platform's layer map, the cells kept as instances."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="technology with LEF paths counted from the DEF's folder")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="hardened blocks first, then the cell libraries")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
technology = db.Technology()
technology.load(args.lyt)
layout = db.Layout()
layout.read(args.def_file, technology.load_layout_options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Cell and block outlines from the LEFs make way for their layouts. Ghost cells take the first
# layout of their name, so a block's GDS and the libraries can share cells without doubling them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in args.gds:
    layout.read(gds, options)

# CHECKS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
used = set(top.called_cells())
for cell in layout.each_cell():
    if cell.cell_index() not in used:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} stays a black box")
            cell.ghost_cell = False
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1

# OUTPUT
# The library and structure dates are written as zero, so that one database always streams to
# the same bytes and a level that reads this GDS is not judged stale by a new date alone.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(args.out, save_options)
print(f"stream: {args.out}, {len(used)} cells under {args.top}")
sys.exit(1 if errors else 0)
