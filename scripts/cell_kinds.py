import argparse
import hashlib
import json
import pathlib
import re
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent

# FLOW STAGES
# The databases in the order that the Makefile writes them. A cell is dated by the first one
# that holds it, and the stage tells which step made it.
STAGES = ("2_floorplan", "3_pdn", "4_scan", "5_global_place", "5_scan_chains", "6_placed", "7_1_cts",
          "7_2_cts", "7_cts", "8_grt", "9_drt", "9_eco_func", "9_eco", "final")
SYNTHESIS = "2_floorplan"
PLACEMENT = "5_global_place"
PORTS = "6_placed"
TREE = "7_1_cts"
ECO = ("9_eco_func", "9_eco")
REPAIR = ("6_placed", "7_2_cts", "7_cts", "8_grt") + ECO

# Hold repair runs in func after the tree, at global route and in the first ECO, and in shift
# in cts_shift.tcl and the second ECO. Each log gives the count that its step inserted.
HOLD_MODE = {"7_2_cts": "func", "8_grt": "func", "9_eco_func": "func", "7_cts": "shift", "9_eco": "shift"}
HOLD_LOG = {"7_2_cts": "7_2_cts_repair.log", "8_grt": "8_grt.log", "9_eco_func": "9_eco_func.log",
            "7_cts": "7_3_cts_shift.log", "9_eco": "9_eco_shift.log"}
CHAIN_LOG = {"pinedale_bf": {"clock_delay": "7_1_balance.log", "scan_delay": "7_1_balance_shift.log"},
             "bf_lane": {"scan_delay": "7_1_cts.log"}}

# KINDS
# In the order of the table. RTL logic comes first, one row a module, ahead of these.
KINDS = (
    "scan flops",
    "flops without scan",
    "clock gates",
    "clock muxes",
    "clock tree buffers",
    "clock tree dummy loads",
    "clock trunk buffers",
    "clock H buffers",
    "delay chain, func (clock_delay)",
    "delay chain, shift (scan_delay)",
    "SRAM clock buffers",
    "clock leaf splits, ECO",
    "port buffers",
    "buffers of timing-driven placement",
    "electrical repair buffers",
    "setup repair buffers",
    "hold buffers, func",
    "hold buffers, shift",
)
NOT_COUNTED = ("fill", "well taps", "decap", "partitions", "SRAMs")
GROUPS = (
    ("RTL logic", ()),
    ("scan flops", ("scan flops", "flops without scan")),
    ("clock cells", ("clock gates", "clock muxes", "clock tree buffers", "clock tree dummy loads",
                     "clock trunk buffers", "clock H buffers", "delay chain, func (clock_delay)",
                     "delay chain, shift (scan_delay)", "SRAM clock buffers", "clock leaf splits, ECO")),
    ("port and repair buffers", ("port buffers", "buffers of timing-driven placement", "electrical repair buffers",
                                 "setup repair buffers")),
    ("hold buffers", ("hold buffers, func", "hold buffers, shift")),
)


class Failure(Exception):
    pass


# RTL HIERARCHY
# Synthesis keeps every module (SYNTH_HIERARCHICAL with no minimum size), so each cell's name
# holds its instance path, and the module at the end of each path comes from the RTL.
def rtl_hierarchy(rtl):
    modules = {}
    files = sorted(rtl.glob("*.sv"))
    if not files:
        raise Failure(f"no RTL in {rtl}")
    for path in files:
        text = re.sub(r"//.*", "", path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(2)
    hierarchy = {}
    for name, body in modules.items():
        children = {}
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S):
            child, instance = match.groups()
            if child in modules or child.startswith("fakeram"):
                children[instance] = child
        hierarchy[name] = children
    return hierarchy


def split_name(name):
    # The database escapes a slash that belongs to a name, as in the tree builder's names.
    parts = re.split(r"(?<!\\)/", name)
    return [part.replace("\\", "") for part in parts]


def module_of(hierarchy, level, path):
    module = level
    for component in path:
        instance = component.split(".")[-1]
        child = hierarchy.get(module, {}).get(instance)
        if child is None:
            return None
        module = child
    return module


# DATABASES
# odb is imported here, because the table step runs in plain Python.
def read_database(path):
    import odb
    if not path.is_file():
        raise Failure(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    return db


def instance_names(path):
    import odb
    db = read_database(path)
    names = [inst.getName() for inst in db.getChip().getBlock().getInsts()]
    odb.dbDatabase.destroy(db)
    return names


def not_counted(inst):
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        return "partitions" if name == "bf_lane" else "SRAMs"
    if kind == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP") or name.startswith("TAPCELL"):
        return "well taps"
    if name.startswith("DECAP"):
        return "decap"
    return None


def origins(build, final_names):
    first = {}
    for stage in STAGES[:-1]:
        for name in instance_names(build / f"{stage}.odb"):
            first.setdefault(name, stage)
    return {name: first.get(name, "final") for name in final_names}


def logged_count(path, pattern):
    if not path.is_file():
        raise Failure(f"no log {path}")
    return sum(int(match.group(1)) for match in re.finditer(pattern, path.read_text()))


# CLASSIFICATION
def classify(name, master, stage, hierarchy, level):
    parts = split_name(name)
    leaf = parts[-1]
    if stage != SYNTHESIS:
        if re.fullmatch(r"hold\d+", leaf) and stage in HOLD_MODE:
            return f"hold buffers, {HOLD_MODE[stage]}"
        if re.fullmatch(r"(input|output)\d+", leaf) and stage == PORTS:
            return "port buffers"
        if re.fullmatch(r"(place|wire|max_length|load_slew|fanout)\d+", leaf):
            if stage == PLACEMENT:
                return "buffers of timing-driven placement"
            if stage in REPAIR:
                return "electrical repair buffers"
        if re.fullmatch(r"(rebuffer|split|clone|gate_clone)\d+", leaf) and stage in REPAIR:
            return "setup repair buffers"
        if len(parts) == 1:
            if stage in ECO and re.fullmatch(r"clkbuf_\w+_split\d+", leaf):
                return "clock leaf splits, ECO"
            if stage == TREE:
                for pattern, kind in (
                        (r"(clkbuf|delaybuf)_\S+", "clock tree buffers"),
                        (r"clkload\d+", "clock tree dummy loads"),
                        (r"(clock|scan)_trunk", "clock trunk buffers"),
                        (r"(clock|scan)_h_(centre|relay\d|arm\d|lane\d)", "clock H buffers"),
                        (r"clock_delay\d+", "delay chain, func (clock_delay)"),
                        (r"scan_delay\d+", "delay chain, shift (scan_delay)"),
                        (r"clock_sram\d+", "SRAM clock buffers")):
                    if re.fullmatch(pattern, leaf):
                        return kind
        return None

    module = module_of(hierarchy, level, parts[:-1])
    if module is None:
        return None
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|DHL|DLL|ASYNC)", master):
        return "flops without scan"
    if module == "bf_clock_gate":
        return "clock gates"
    if module == "bf_clock_mux":
        return "clock muxes"
    return f"logic: {module}"


def count(arguments):
    build = pathlib.Path(arguments.build)
    final = pathlib.Path(arguments.final) if arguments.final else build / "final.odb"
    level = arguments.level
    hierarchy = rtl_hierarchy(pathlib.Path(arguments.rtl))
    if level not in hierarchy:
        raise Failure(f"no module {level} in the RTL")

    block = read_database(final).getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    counted = []
    excluded = {kind: [0, 0.0] for kind in NOT_COUNTED}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        kind = not_counted(inst)
        if kind:
            excluded[kind][0] += 1
            excluded[kind][1] += area
        else:
            if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                raise Failure(f"{inst.getName()} is not placed")
            counted.append((inst.getName(), master.getName(), area))

    stage_of = origins(build, [name for name, _, _ in counted])
    kinds = {}
    failures = []
    unclassified = []
    paths = {}
    for name, master, area in counted:
        if stage_of[name] == SYNTHESIS:
            path = tuple(split_name(name)[:-1])
            paths.setdefault(module_of(hierarchy, level, path), set()).add(path)
        kind = classify(name, master, stage_of[name], hierarchy, level)
        if kind is None:
            unclassified.append(f"{name} ({master}, from {stage_of[name]})")
            continue
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += area
    if unclassified:
        failures.append(f"unclassified cells, {len(unclassified)} in all: {', '.join(unclassified[:10])}")

    # Sum against the total
    total_cells = len(counted)
    total_area = sum(area for _, _, area in counted)
    sum_cells = sum(cells for cells, _ in kinds.values())
    sum_area = sum(area for _, area in kinds.values())
    if sum_cells != total_cells or abs(sum_area - total_area) > 0.01:
        failures.append(f"the kinds sum to {sum_cells} cells and {sum_area:.2f} um2, "
                        f"the database holds {total_cells} and {total_area:.2f} um2")

    # Step counts from the logs
    notes = []
    for stage, log in HOLD_LOG.items():
        placed = sum(1 for name, _, _ in counted
                     if stage_of[name] == stage and re.fullmatch(r"hold\d+", split_name(name)[-1]))
        inserted = logged_count(build / log, r"Inserted (\d+) hold buffers")
        notes.append(f"{stage}: {placed} hold buffers of {inserted} inserted ({log})")
        if placed > inserted:
            failures.append(f"{placed} hold buffers date from {stage}, whose log inserted {inserted}")
    for prefix, log in CHAIN_LOG[level].items():
        placed = sum(1 for name, _, _ in counted if re.fullmatch(rf"{prefix}\d+", name))
        if not placed:
            continue
        chains = re.findall(rf"Clock: (\d+) buffers in the {prefix} chain", (build / log).read_text()) \
            if (build / log).is_file() else []
        if not chains:
            failures.append(f"{placed} {prefix} buffers and no chain length in {log}")
        elif int(chains[-1]) != placed:
            failures.append(f"{placed} {prefix} buffers, and {log} set the chain to {chains[-1]}")
        else:
            notes.append(f"{prefix}: {placed} buffers, as {log} set the chain")

    # Sign-off's own count of the same database
    report_path = pathlib.Path(arguments.signoff) / "report.json"
    if not report_path.is_file():
        raise Failure(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    digest = hashlib.sha256(final.read_bytes()).hexdigest()
    signed = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(f"{level}/final.odb")}
    if list(signed.values()) != [digest]:
        failures.append(f"sign-off report {report_path} judged another {level}/final.odb")
    if figures.get("placed_cells") != total_cells:
        failures.append(f"sign-off counts {figures.get('placed_cells')} placed cells, the database {total_cells}")
    if abs(figures.get("cell_area_um2", -1.0) - total_area) > 0.01:
        failures.append(f"sign-off gives {figures.get('cell_area_um2')} um2 of cells, the database {total_area:.2f}")

    rows = []
    units = sorted((kind for kind in kinds if kind.startswith("logic: ")), key=lambda kind: -kinds[kind][0])
    for kind in units:
        module = kind.split(": ")[1]
        rows.append({"kind": kind, "module": module, "instances": len(paths[module]),
                     "cells": kinds[kind][0], "area": round(kinds[kind][1], 3)})
    for kind in KINDS:
        cells, area = kinds.get(kind, [0, 0.0])
        rows.append({"kind": kind, "cells": cells, "area": round(area, 3)})
    result = {
        "level": level,
        "database": str(final),
        "sha256": digest,
        "cells": total_cells,
        "area": round(total_area, 3),
        "rows": rows,
        "not_counted": [{"kind": kind, "cells": excluded[kind][0], "area": round(excluded[kind][1], 3)}
                        for kind in NOT_COUNTED],
        "notes": notes,
    }

    print(f"{level}: {final} (sha256 {digest[:12]})")
    for row in rows:
        print(f"  {row['kind']:<42} {row['cells']:>7} {row['area']:>10.2f}")
    print(f"  {'placed cells':<42} {total_cells:>7} {total_area:>10.2f}")
    for row in result["not_counted"]:
        print(f"  {'not counted: ' + row['kind']:<42} {row['cells']:>7} {row['area']:>10.2f}")
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    if failures:
        sys.exit(1)
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"{level}: {total_cells} placed cells in {len(units)} modules and {len(KINDS)} other kinds")


# TABLE IN THE SPECIFICATION
START = ".. cell-table start, written by scripts/cell_kinds.py"
END = ".. cell-table end"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def table(arguments):
    lane = json.loads(pathlib.Path(arguments.lane).read_text())
    top = json.loads(pathlib.Path(arguments.top).read_text())
    if lane["level"] != "bf_lane" or top["level"] != "pinedale_bf":
        raise Failure("the counts are not those of bf_lane and pinedale_bf")

    def figures(count, area):
        return [f"{count:,}", f"{area:,.1f}"]

    lines = [START, "", f"Placed cells in {arguments.source}, as ``make cell-table`` counts them "
             f"from each level's routed database (``final.odb``, sha256 {lane['sha256'][:12]} and "
             f"{top['sha256'][:12]}). Area is the cells' footprint in um2."]
    lines.append("")
    group_rows = []
    for group, members in GROUPS:
        counts = []
        for level in (lane, top):
            counts.append(sum(row["cells"] for row in level["rows"]
                              if row["kind"] in members or (members == () and "module" in row)))
        group_rows.append([group, f"{counts[0]:,}", f"{counts[1]:,}", f"{4 * counts[0] + counts[1]:,}"])
    group_rows.append(["**placed cells**", f"**{lane['cells']:,}**", f"**{top['cells']:,}**",
                       f"**{4 * lane['cells'] + top['cells']:,}**"])
    lines.extend(list_table(["Cells", "``bf_lane``", "``pinedale_bf`` own", "Block, four partitions and top"],
                            group_rows))
    lines.append("")
    module_rows = []
    for level in (lane, top):
        for row in level["rows"]:
            if "module" in row:
                module_rows.append([f"``{row['module']}``", level["level"], str(row["instances"]),
                                    *figures(row["cells"], row["area"])])
    lines.extend(list_table(["RTL logic", "Level", "Instances", "Cells", "Area"], module_rows))
    lines.append("")

    lane_rows = {row["kind"]: row for row in lane["rows"]}
    top_rows = {row["kind"]: row for row in top["rows"]}
    kind_rows = []
    for level_rows in (lane_rows, top_rows):
        logic = [row for row in level_rows.values() if "module" in row]
        level_rows["RTL logic, by module above"] = {"cells": sum(row["cells"] for row in logic),
                                          "area": sum(row["area"] for row in logic)}
    for kind in ("RTL logic, by module above",) + KINDS:
        kind_rows.append([kind, *figures(lane_rows[kind]["cells"], lane_rows[kind]["area"]),
                          *figures(top_rows[kind]["cells"], top_rows[kind]["area"])])
    kind_rows.append(["**placed cells**", f"**{lane['cells']:,}**", f"**{lane['area']:,.1f}**",
                      f"**{top['cells']:,}**", f"**{top['area']:,.1f}**"])
    lane_excluded = {row["kind"]: row for row in lane["not_counted"]}
    top_excluded = {row["kind"]: row for row in top["not_counted"]}
    for kind in NOT_COUNTED:
        kind_rows.append([f"not counted: {kind}",
                          *figures(lane_excluded[kind]["cells"], lane_excluded[kind]["area"]),
                          *figures(top_excluded[kind]["cells"], top_excluded[kind]["area"])])
    lines.extend(list_table(["Kind", "``bf_lane`` cells", "Area", "``pinedale_bf`` cells", "Area"], kind_rows))
    lines.append("")
    whole = 4 * lane["cells"] + top["cells"]
    lines.append(END)

    document = pathlib.Path(arguments.document)
    text = document.read_text()
    if text.count(START) != 1 or text.count(END) != 1 or text.index(START) > text.index(END):
        raise Failure(f"{document} has no single cell table between '{START}' and '{END}'")
    head, rest = text.split(START)
    _, tail = rest.split(END)
    document.write_text(head + "\n".join(lines) + tail)
    print(f"cell table written to {document}: {lane['cells']:,} a lane, {top['cells']:,} at the top, {whole:,} in all")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counter = commands.add_parser("count")
    counter.add_argument("--level", required=True, choices=("bf_lane", "pinedale_bf"))
    counter.add_argument("--build", required=True)
    counter.add_argument("--final")
    counter.add_argument("--signoff", required=True)
    counter.add_argument("--rtl", default=str(PROJECT / "rtl"))
    counter.add_argument("--out", required=True)
    writer = commands.add_parser("table")
    writer.add_argument("--lane", required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--source", required=True)
    writer.add_argument("--document", required=True)
    arguments = parser.parse_args()
    try:
        (count if arguments.command == "count" else table)(arguments)
    except Failure as error:
        print(f"FAIL cell kinds: {error}")
        sys.exit(1)


main()
