#!/usr/bin/env python3
"""Render a DEF with its LEFs to a PNG, with KLayout in batch mode."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
layout = view.cellview(0).layout()
if layout.top_cell() is None:
    sys.exit("no top cell in " + args.def_file)

# LAYERS
# M1 to M3 and their vias carry only local wiring, which turns the picture into noise at this
# scale, so only the cell outlines and the upper metals are shown.
view.max_hier()
view.add_missing_layers()
hidden = {"M1", "M2", "M3", "V1", "V2", "V3"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.layer_index() >= 0 and layout.get_info(properties.layer_index()).name in hidden:
        properties.visible = False
    layer.next()
view.zoom_fit()

# SAVE
die = layout.top_cell().bbox()
height = max(200, int(args.width * die.height() / max(1, die.width())))
view.save_image(args.out, args.width, height)
print(f"wrote {args.out} ({args.width} x {height})")
