#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LABELLED OBJECTS
# Blocks are found by instance name and master, pins by name. The lane labels every port group on
# its south and north edges, and the groups named under edge_ports must be among them.
DESIGNS = {
    "pinedale_bf": {
        "blocks": [
            ("u_lane0", "bf_lane", "u_lane0 (bf_lane)", "partition"),
            ("u_lane1", "bf_lane", "u_lane1 (bf_lane)", "partition"),
            ("u_lane2", "bf_lane", "u_lane2 (bf_lane)", "partition"),
            ("u_lane3", "bf_lane", "u_lane3 (bf_lane)", "partition"),
            ("u_tracker/u_coeff_ram/u_sram", "fakeram", "coefficient SRAM", "sram"),
            ("g_beam[0].u_beam/u_station_delay/u_station_ram/u_sram", "fakeram", "station delay SRAM, beam 0", "sram"),
            ("g_beam[1].u_beam/u_station_delay/u_station_ram/u_sram", "fakeram", "station delay SRAM, beam 1", "sram"),
        ],
        "pin_groups": [
            ("core_clk", r"core_clk", "clock"),
            ("beam output", r"beam_.*", "output"),
        ],
    },
    "bf_lane": {
        "blocks": [],
        "edge_ports": {"south": ["rx_clk", "rx_valid", "rx_header", "rx_data"], "north": []},
    },
}

STYLE = {
    "partition": {"fill": 0xdce8f5, "frame": 0x1f4e8c},
    "sram": {"fill": 0xfbe0c3, "frame": 0xb35900},
    "clock": {"frame": 0xc62828},
    "output": {"frame": 0x2e7d32},
    "port": {"frame": 0x37474f},
}
ROUTING_COLORS = {"lower": 0xe3e3e3, "upper": 0xbfcad6}

# Size 3 of the view's bitmap font, with its advance and line height in pixels
FONT_SIZE = 3
CHAR_WIDTH = 13
TEXT_HEIGHT = 18

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# READ
# Macros are built from their LEF, because the reader leaves a FOREIGN macro as an empty ghost cell
# without its outline.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_special_routing = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_pins = True
lefdef.pin_property_name = "pin"
lefdef.instance_property_name = "instance"
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"layout_picture: no top cell in {args.def_file}")
design = DESIGNS.get(top.name)
if design is None:
    sys.exit(f"layout_picture: no labels are defined for design {top.name}")
die = top.bbox()
dbu = layout.dbu


def fail(message):
    sys.exit(f"layout_picture: {top.name}: {message}")


# SCALE
side_px = 24
scale = (args.width - 2 * side_px) / die.width()


def px(pixels):
    return int(round(pixels / scale))


# BLOCKS
wanted = {name: (master, text, kind) for name, master, text, kind in design["blocks"]}
blocks = {}
for inst in top.each_inst():
    name = inst.property("instance")
    if name is None:
        continue
    name = name.replace("\\", "")
    if name in wanted:
        blocks[name] = inst
missing = [name for name in wanted if name not in blocks]
if missing:
    fail("instances not found in the DEF: " + ", ".join(missing))
for name, (master, _, _) in wanted.items():
    if not blocks[name].cell.name.startswith(master):
        fail(f"{name} is a {blocks[name].cell.name}, expected a {master}")
    if blocks[name].bbox().empty():
        fail(f"{name} has no outline; is the LEF for {blocks[name].cell.name} given?")

# PINS
pins = {}
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        name = shape.property("pin")
        if name is not None and name not in ("VDD", "VSS"):
            pins[name] = pins.get(name, db.Box()) + shape.bbox()


def pin_edge(box):
    if box.bottom <= die.bottom:
        return "south"
    if box.top >= die.top:
        return "north"
    return None


def bus_name(pin_names):
    bases = {}
    for name in pin_names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bases.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(bases.items()):
        bits = [bit for bit in bits if bit is not None]
        parts.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return ", ".join(parts)


groups = []
if "pin_groups" in design:
    for text, pattern, kind in design["pin_groups"]:
        names = [name for name in pins if re.fullmatch(pattern, name)]
        if not names:
            fail(f"no pin matches {pattern} ({text})")
        edges = {pin_edge(pins[name]) for name in names}
        if len(edges) != 1 or None in edges:
            fail(f"the pins of {text} are not all on the south or the north edge")
        groups.append((text, names, edges.pop(), kind))
else:
    by_bus = {}
    for name, box in pins.items():
        edge = pin_edge(box)
        if edge is not None:
            by_bus.setdefault((edge, re.sub(r"\[\d+\]$", "", name)), []).append(name)
    for edge, required in design["edge_ports"].items():
        found = [base for side, base in by_bus if side == edge]
        missing = [base for base in required if base not in found]
        if missing:
            fail(f"ports not found on the {edge} edge: " + ", ".join(missing))
        if not found:
            fail(f"no ports on the {edge} edge")
    for (edge, _), names in by_bus.items():
        groups.append((bus_name(names), names, edge, "port"))

# OVERLAY SHAPES
overlay_layers = {}


def overlay(role):
    if role not in overlay_layers:
        overlay_layers[role] = layout.layer(db.LayerInfo(1000 + len(overlay_layers), 0, "picture_" + role))
    return top.shapes(overlay_layers[role])


def line(role, points, width_px=2):
    overlay(role).insert(db.Path([db.Point(x, y) for x, y in points], px(width_px)).polygon())


def label_box(center_x, center_y, text, role):
    width = px(len(text) * CHAR_WIDTH + 10)
    height = px(TEXT_HEIGHT + 6)
    box = db.Box(center_x - width // 2, center_y - height // 2, center_x + width // 2, center_y + height // 2)
    overlay("label_fill").insert(box)
    overlay(role + "_frame").insert(box)
    text_shape = db.Text(text, db.Trans(db.Vector(center_x, center_y)))
    text_shape.halign = db.HAlign.HAlignCenter
    text_shape.valign = db.VAlign.VAlignCenter
    overlay("text").insert(text_shape)


for name, inst in blocks.items():
    kind = wanted[name][2]
    overlay(kind + "_fill").insert(inst.bbox())
    overlay(kind + "_frame").insert(inst.bbox())

# PIN MARKERS
# A single pin gets a triangle on the die edge and a group gets a bracket over its span.
callouts = []
for text, names, edge, kind in groups:
    sign = 1 if edge == "north" else -1
    edge_y = die.top if edge == "north" else die.bottom
    low = min(pins[name].left for name in names)
    high = max(pins[name].right for name in names)
    center_x = (low + high) // 2
    if len(names) == 1:
        base = edge_y + sign * px(14)
        overlay(kind + "_line").insert(db.Polygon([db.Point(center_x, edge_y + sign * px(1)),
                                                   db.Point(center_x - px(7), base), db.Point(center_x + px(7), base)]))
    else:
        base = edge_y + sign * px(8)
        line(kind + "_line", [(low, edge_y + sign * px(2)), (low, base), (high, base), (high, edge_y + sign * px(2))])
    callouts.append((edge, center_x, base, text, kind))

# BLOCK LABELS
for name, inst in blocks.items():
    _, text, kind = wanted[name]
    box = inst.bbox()
    if box.width() > px(len(text) * CHAR_WIDTH + 30) and box.height() > px(TEXT_HEIGHT + 20):
        label_box(box.center().x, box.center().y, text, kind)
    elif box.center().y >= die.center().y:
        callouts.append(("north", box.center().x, box.top, text, kind))
    else:
        callouts.append(("south", box.center().x, box.bottom, text, kind))

# LABEL PLACEMENT
# Labels outside the die are set in rows along the north and south margins. A label sits over its
# anchor or beside it on an elbow leader, and no label or leader may cross another. Labels that
# would collide form a cluster, which is placed from both ends inwards with the left half turned
# left and the right half turned right, so each inner leader passes outside the labels already set.
gap = px(8)
row_pitch = px(TEXT_HEIGHT + 12)
left_limit = die.left - px(side_px) + gap
right_limit = die.right + px(side_px) - gap
clearance = px(2)
first_row = px(22)
rows_used = {"north": 0, "south": 0}


def label_width(text):
    return px(len(text) * CHAR_WIDTH + 10)


def free(taken, row, low, high):
    return all(other_row != row or low >= other_high or other_low >= high for other_row, other_low, other_high in taken)


def place(taken, anchor_x, width, turn, pending):
    centered = min(max(anchor_x - width // 2, left_limit), right_limit - width)
    left = anchor_x - gap - width
    right = anchor_x + gap
    order = {"center": (centered, left, right), "left": (left, right, centered), "right": (right, left, centered)}[turn]
    leader = (anchor_x - clearance, anchor_x + clearance)
    for row in range(60):
        for low in order:
            high = low + width
            span = (min(low - gap // 2, leader[0]), max(high + gap // 2, leader[1]))
            if low < left_limit or high > right_limit or not free(taken, row, *span):
                continue
            if any(span[0] <= other <= span[1] for other in pending):
                continue
            if not all(free(taken, lower, *leader) for lower in range(row)):
                continue
            taken.append((row, *span))
            taken.extend((lower, *leader) for lower in range(row))
            return row, low
    return None


for edge in ("north", "south"):
    items = sorted((callout for callout in callouts if callout[0] == edge), key=lambda callout: callout[1])
    clusters = []
    for item in items:
        if clusters:
            previous = clusters[-1][-1]
            reach = (label_width(previous[3]) + label_width(item[3])) // 2 + gap
            if item[1] - previous[1] < reach:
                clusters[-1].append(item)
                continue
        clusters.append([item])
    taken = []
    pending = [item[1] for item in items]
    sign = 1 if edge == "north" else -1
    for cluster in clusters:
        sequence = []
        for index in range((len(cluster) + 1) // 2):
            sequence.append((cluster[index], "left" if len(cluster) > 1 else "center"))
            if len(cluster) - 1 - index > index:
                sequence.append((cluster[len(cluster) - 1 - index], "right"))
        for (_, anchor_x, anchor_y, text, kind), turn in sequence:
            width = label_width(text)
            pending.remove(anchor_x)
            spot = place(taken, anchor_x, width, turn, pending)
            if spot is None:
                fail(f"no room for the label {text}")
            row, low = spot
            rows_used[edge] = max(rows_used[edge], row + 1)
            center_y = (die.top if edge == "north" else die.bottom) + sign * (first_row + row * row_pitch + row_pitch // 2)
            half_height = px(TEXT_HEIGHT + 6) // 2
            if low <= anchor_x <= low + width:
                line(kind + "_line", [(anchor_x, anchor_y), (anchor_x, center_y - sign * half_height)])
            else:
                edge_x = low if low > anchor_x else low + width
                line(kind + "_line", [(anchor_x, anchor_y), (anchor_x, center_y), (edge_x, center_y)])
            label_box(low + width // 2, center_y, text, kind)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(FONT_SIZE))
view.set_config("drawing-workers", "1")
# Standard cells and vias are dropped, since at this scale the view would paint each one as a
# solid box. Routing is drawn from the top cell and the blocks from the overlay.
view.set_config("inst-visible", "false")
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-condition", "1")
view.set_config("drop-small-cells-value", "40")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier_levels = 1


def show(index, fill=None, frame=None, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame if frame is not None else (fill or 0)
    properties.fill_color = fill if fill is not None else properties.frame_color
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def overlay_index(role):
    return overlay_layers.get(role)


# The view draws the later layers on top, so the order below runs from fills to text.
for kind in ("partition", "sram"):
    if overlay_index(kind + "_fill") is not None:
        show(overlay_index(kind + "_fill"), fill=STYLE[kind]["fill"])

# M1 to M3 carry only local wiring, so they are drawn paler than the upper metals.
for index in layout.layer_indexes():
    match = re.fullmatch(r"M(\d+)", layout.get_info(index).name)
    if match:
        show(index, fill=ROUTING_COLORS["lower" if int(match.group(1)) <= 3 else "upper"])

outline = layout.layer(db.LayerInfo(1100, 0, "picture_die"))
top.shapes(outline).insert(die)
show(outline, frame=0x404040, width=2)
for kind in STYLE:
    if overlay_index(kind + "_line") is not None:
        show(overlay_index(kind + "_line"), fill=STYLE[kind]["frame"])
show(overlay_index("label_fill"), fill=0xffffff)
for kind in STYLE:
    if overlay_index(kind + "_frame") is not None:
        show(overlay_index(kind + "_frame"), frame=STYLE[kind]["frame"], width=2)
# The text layer's own frame colour marks each text origin with a dot, so it is kept white.
show(overlay_index("text"), frame=0xffffff)

# SAVE
top_margin = first_row + rows_used["north"] * row_pitch + px(10)
bottom_margin = first_row + rows_used["south"] * row_pitch + px(10)
canvas = db.Box(die.left - px(side_px), die.bottom - bottom_margin, die.right + px(side_px), die.top + top_margin)
height = int(round(canvas.height() * scale))
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, canvas.to_dtype(dbu))
print(f"wrote {args.out} ({args.width} x {height})")
