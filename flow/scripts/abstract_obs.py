import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the technology LEF")
parser.add_argument("--check", action="store_true", help="check the OBS and leave the files as they are")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()


class LefError(Exception):
    pass


# LEF TEXT
def words(line):
    return re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0])


# Each statement of a block body as a list of words, without its semicolon
def statements(lines):
    tokens = words(" ".join(line.split("#")[0] for line in lines))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


# Kind, name, first and last line of each block at the top of the file
def blocks(lines):
    found = []
    index = 0
    while index < len(lines):
        head = words(lines[index])
        kinds = ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE")
        if len(head) >= 2 and ";" not in head and head[0] in kinds:
            for end in range(index + 1, len(lines)):
                if words(lines[end]) == ["END", head[1]]:
                    break
            else:
                raise LefError(f"{head[0]} {head[1]} has no END")
            found.append((head[0], head[1], index, end))
            index = end
        index += 1
    return found


def database_units(lines):
    for line in lines:
        found = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
        if found:
            return int(found.group(1))
    return None


class Grid:
    def __init__(self, units):
        self.units = units

    def dbu(self, value):
        scaled = float(value) * self.units
        if abs(scaled - round(scaled)) > 1e-6:
            raise LefError(f"{value} is off the {1 / self.units} um grid")
        return round(scaled)

    def box(self, values):
        x1, y1, x2, y2 = (self.dbu(value) for value in values)
        return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def microns(self, value):
        return f"{value / self.units:.6f}".rstrip("0").rstrip(".")


# TECHNOLOGY
# The routing layers in order, each with its direction, width and least spacing. A layer that
# states no plain SPACING takes the first entry of its table (width 0, parallel run 0).
def read_tech(path):
    with open(path) as file:
        lines = file.read().splitlines()
    units = database_units(lines)
    if not units:
        raise LefError(f"{path} has no DATABASE MICRONS")
    grid = Grid(units)
    layers = {}
    vias = {}
    for kind, name, first, last in blocks(lines):
        body = list(statements(lines[first + 1:last]))
        if kind == "LAYER":
            fields = {"type": None, "direction": None, "width": None, "spacing": []}
            for statement in body:
                if statement[0] == "TYPE":
                    fields["type"] = statement[1]
                elif statement[0] == "DIRECTION":
                    fields["direction"] = statement[1]
                elif statement[0] == "WIDTH" and len(statement) == 2:
                    fields["width"] = grid.dbu(statement[1])
                elif statement[0] == "SPACING" and len(statement) == 2:
                    fields["spacing"].append(grid.dbu(statement[1]))
                elif statement[0] == "SPACINGTABLE" and "WIDTH" in statement:
                    fields["spacing"].append(grid.dbu(statement[statement.index("WIDTH") + 2]))
            if fields["type"] == "ROUTING":
                if fields["width"] is None or not fields["spacing"]:
                    raise LefError(f"{path}: layer {name} has no width or spacing")
                layers[name] = fields
        elif kind == "VIA":
            vias[name] = via_shapes(body, grid)
    if not layers:
        raise LefError(f"{path} has no routing layer")
    return grid, layers, vias


# VIAS
# A fixed via lists its shapes, a generated one is built from its cut array and enclosures.
def via_shapes(body, grid):
    shapes = []
    layer = None
    rule = {}
    for statement in body:
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            values = statement[1:] if statement[1] != "MASK" else statement[3:]
            shapes.append((layer, grid.box(values)))
        elif statement[0] == "POLYGON":
            shapes.append((layer, polygon(statement, grid)))
        elif statement[0] in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[statement[0]] = statement[1:]
    if "CUTSIZE" not in rule:
        return shapes

    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (grid.dbu(value) for value in rule["CUTSIZE"])
    space_x, space_y = (grid.dbu(value) for value in rule["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (grid.dbu(value) for value in rule["ENCLOSURE"])
    origin_x, origin_y = (grid.dbu(value) for value in rule.get("ORIGIN", ["0", "0"]))
    offsets = [grid.dbu(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cuts = db.Box(-width // 2, -height // 2, width - width // 2, height - height // 2).moved(origin_x, origin_y)
    bottom, cut, top = rule["LAYERS"]
    return [
        (bottom, cuts.enlarged(bottom_x, bottom_y).moved(offsets[0], offsets[1])),
        (cut, cuts),
        (top, cuts.enlarged(top_x, top_y).moved(offsets[2], offsets[3])),
    ]


def polygon(statement, grid):
    values = statement[1:] if statement[1] != "MASK" else statement[3:]
    points = [db.Point(grid.dbu(values[index]), grid.dbu(values[index + 1])) for index in range(0, len(values), 2)]
    return db.Polygon(points)


# ABSTRACT
# One macro with its size, its pin shapes (vias laid out) and its OBS section. OpenROAD writes one
# statement a line, and any line that is not understood stops the script.
def read_abstract(path, grid, tech_vias):
    with open(path) as file:
        lines = file.read().splitlines()
    units = database_units(lines)
    if units and units != grid.units:
        raise LefError(f"{units} database units, not the technology's {grid.units}")
    vias = dict(tech_vias)
    macros = []
    for kind, name, first, last in blocks(lines):
        if kind == "VIA":
            vias[name] = via_shapes(list(statements(lines[first + 1:last])), grid)
        elif kind == "MACRO":
            macros.append((name, first, last))
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    name, first, last = macros[0]

    macro = {"name": name, "lines": lines, "end": last, "size": None, "pins": {}, "obs": [],
             "obs_lines": None, "layers": set()}
    pin = None
    section = None
    layer = None
    obs_start = None
    for index in range(first + 1, last):
        tokens = words(lines[index])
        if not tokens:
            continue
        if tokens[0] == "PIN" and section is None:
            pin = tokens[1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            section = "pin"
        elif tokens == ["PORT"] and section == "pin":
            section = "port"
        elif tokens == ["OBS"] and section is None:
            section = "obs"
            obs_start = index
        elif tokens == ["END"] and section == "port":
            section = "pin"
        elif tokens == ["END"] and section == "obs":
            macro["obs_lines"] = (obs_start, index)
            section = None
        elif tokens == ["END", pin] and section == "pin":
            section = None
        elif tokens[-1] != ";":
            raise LefError(f"line {index + 1} not understood: {lines[index].strip()}")
        else:
            for statement in statements([lines[index]]):
                layer = geometry(statement, section, macro, pin, layer, vias, grid, index)
    if section is not None:
        raise LefError(f"macro {name} ends inside a {section} section")
    if macro["size"] is None:
        raise LefError(f"macro {name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {name} has no pin")
    return macro


def geometry(statement, section, macro, pin, layer, vias, grid, index):
    keyword = statement[0]
    if section is None:
        if keyword == "SIZE":
            macro["size"] = (grid.dbu(statement[1]), grid.dbu(statement[3]))
        elif keyword == "ORIGIN" and (grid.dbu(statement[1]), grid.dbu(statement[2])) != (0, 0):
            raise LefError(f"line {index + 1}: the origin is not 0 0")
        return layer
    if section == "pin":
        if keyword == "USE":
            macro["pins"][pin]["use"] = statement[1]
        return layer
    shapes = macro["pins"][pin]["shapes"] if section == "port" else macro["obs"]
    if keyword == "LAYER":
        macro["layers"].add(statement[1])
        return statement[1]
    if keyword in ("RECT", "POLYGON"):
        if layer is None:
            raise LefError(f"line {index + 1}: a shape before any LAYER")
        values = statement[1:] if statement[1] != "MASK" else statement[3:]
        shapes.append((layer, grid.box(values) if keyword == "RECT" else polygon(statement, grid)))
    elif keyword == "VIA":
        values = statement[1:] if statement[1] != "MASK" else statement[3:]
        if len(values) != 3 or values[2] not in vias:
            raise LefError(f"line {index + 1}: via not understood")
        x, y = grid.dbu(values[0]), grid.dbu(values[1])
        for via_layer, shape in vias[values[2]]:
            macro["layers"].add(via_layer)
            shapes.append((via_layer, shape.moved(x, y)))
    elif keyword not in ("CLASS", "WIDTH"):
        raise LefError(f"line {index + 1}: {keyword} not understood")
    return layer


# LAYERS AND KEEP-OUTS
# Every routing layer from the lowest up to the highest that the abstract names, pins and OBS alike.
# Each pin shape, supply straps included, keeps the layer's least spacing free around it, so a
# wire can land on it from outside the outline or from the layer above.
def covered_layers(macro, layers):
    order = list(layers)
    named = [order.index(layer) for layer in macro["layers"] if layer in layers]
    if not named:
        raise LefError("no routing layer in the abstract")
    return order[:max(named) + 1]


def keepout(macro, layer, clearance):
    region = db.Region()
    for pin in macro["pins"].values():
        for shape_layer, shape in pin["shapes"]:
            if shape_layer == layer:
                region.insert(shape)
    return region.merged().sized(clearance)


def outline(macro):
    return db.Region(db.Box(0, 0, *macro["size"]))


# COVER
# The OBS is written at the layer's least width. The technology LEF sets USEMINSPACING OBS OFF,
# so a router would otherwise take the OBS as wide metal and keep 0.072 um from it on M4 to M7
# and up to 1 um on M8 and M9, more than the clearance, and no pin could be reached.
def cover(path, macro, layers, grid):
    lines = macro["lines"]
    kept = []
    if macro["obs_lines"]:
        start, end = macro["obs_lines"]
        keep = True
        for line in lines[start + 1:end]:
            tokens = words(line)
            if tokens and tokens[0] == "LAYER":
                keep = tokens[1] not in layers
            if keep:
                kept.append(line)
    else:
        start, end = macro["end"], macro["end"] - 1

    section = ["  OBS", *kept]
    count = 0
    for layer in covered_layers(macro, layers):
        fields = layers[layer]
        region = outline(macro) - keepout(macro, layer, min(fields["spacing"]))
        mode = db.Polygon.TD_htrapezoids if fields["direction"] == "HORIZONTAL" else db.Polygon.TD_vtrapezoids
        section.append(f"    LAYER {layer} DESIGNRULEWIDTH {grid.microns(fields['width'])} ;")
        for piece in region.decompose_trapezoids_to_region(mode).each():
            if not piece.is_box():
                raise LefError(f"{layer}: a piece of the cover is not a rectangle")
            box = piece.bbox()
            section.append("     RECT  " + " ".join(grid.microns(value) for value in
                                                    (box.left, box.bottom, box.right, box.top)) + " ;")
            count += 1
    section.append("  END")
    text = "\n".join(lines[:start] + section + lines[end + 1:]) + "\n"
    with open(path, "w") as file:
        file.write(text)
    return count


# CHECK
# Each routing layer must be covered from edge to edge except within the clearance of a pin shape,
# and no OBS may come nearer a pin or stand outside the outline.
def check(macro, layers, grid):
    failures = []
    names = covered_layers(macro, layers)
    for layer in names:
        clearance = min(layers[layer]["spacing"])
        obs = db.Region()
        for shape_layer, shape in macro["obs"]:
            if shape_layer == layer:
                obs.insert(shape)
        obs.merge()
        free = keepout(macro, layer, clearance)
        for problem, region in (("open", outline(macro) - obs - free),
                                (f"within {grid.microns(clearance)} um of a pin", obs & free),
                                ("outside the outline", obs - outline(macro))):
            if not region.is_empty():
                box = region.bbox()
                failures.append(f"{layer} {problem}: {grid.microns(region.area() / grid.units)} um2 in "
                                f"({grid.microns(box.left)} {grid.microns(box.bottom)}) to "
                                f"({grid.microns(box.right)} {grid.microns(box.top)})")
    return names, failures


def main():
    try:
        grid, layers, tech_vias = read_tech(args.tech)
    except (OSError, LefError) as error:
        print(f"FAIL {args.tech}: {error}")
        return 1
    status = 0
    for path in args.lefs:
        try:
            macro = read_abstract(path, grid, tech_vias)
            if not args.check:
                count = cover(path, macro, layers, grid)
                macro = read_abstract(path, grid, tech_vias)
            names, failures = check(macro, layers, grid)
        except (OSError, LefError, KeyError, IndexError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            status = 1
            continue
        for failure in failures:
            print(f"FAIL {path}: {failure}")
        if failures:
            status = 1
        elif args.check:
            print(f"PASS {path}: {names[0]} to {names[-1]} covered except around {len(macro['pins'])} pins")
        else:
            print(f"Views: {path} covered on {names[0]} to {names[-1]} with {count} rectangles")
    return status


sys.exit(main())
