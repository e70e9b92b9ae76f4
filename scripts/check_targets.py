import argparse
import json
import os
import pathlib
import re
import sys

import odb

PROJECT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"]

# TARGETS
UTILIZATION = 58.0
UTILIZATION_ABOVE = 2.0
UTILIZATION_BELOW = 5.0
CHANNEL_UM = 12.0
PARTITIONS = 4
SLVT_PCT = 32.0
IR_PCT = 3.0
LEVELS = ("bf_lane", "pinedale_bf")
ITEMS = ("utilization", "channels", "slvt", "ir")


class Failure(Exception):
    pass


def load(path, extra_lefs):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"no database {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for name in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / name))
        for lef in extra_lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def physical_only(master):
    kind = master.getType()
    return kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP") \
        or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


# UTILIZATION
# Standard cells and taps over the core area, fill excluded.
def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        raise Failure("the partition has no core area")
    used = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    if unplaced:
        raise Failure(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    utilization = 100 * used / core_area
    high = UTILIZATION + UTILIZATION_ABOVE
    low = UTILIZATION - UTILIZATION_BELOW
    print(f"utilization: {block.getName()} {utilization:.1f}% ({used:.0f} of {core_area:.0f} um2), "
          f"target {UTILIZATION:.0f}%, allowed {low:.0f}% to {high:.0f}%")
    print(f"utilization: the band is {UTILIZATION_ABOVE:.0f} points over and {UTILIZATION_BELOW:.0f} under the target. "
          "Above it the rows leave too little room for the clock tree and the hold and repair buffers still "
          "to come, below it the partition, and with it the die, is larger than the floorplan plan needs.")
    if utilization > high:
        return [f"utilization {utilization:.1f}% is over {high:.0f}%"]
    if utilization < low:
        return [f"utilization {utilization:.1f}% is under {low:.0f}%"]
    return []


# CHANNELS
# Gaps between the partition boxes along the row, west to east.
def check_channels(block):
    boxes = sorted(((inst.getName(), inst.getBBox()) for inst in block.getInsts()
                    if inst.getMaster().getName() == "bf_lane"), key=lambda entry: entry[1].xMin())
    if len(boxes) != PARTITIONS:
        raise Failure(f"{len(boxes)} bf_lane instances in {block.getName()}, expected {PARTITIONS}")
    findings = []
    for (west, west_box), (east, east_box) in zip(boxes, boxes[1:]):
        gap = microns(block, east_box.xMin() - west_box.xMax())
        overlap_y = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
        print(f"channels: {west} to {east} {gap:.2f} um (at most {CHANNEL_UM:.0f})")
        if overlap_y <= 0:
            findings.append(f"{west} and {east} are not side by side")
        elif gap < 0:
            findings.append(f"{west} and {east} overlap by {-gap:.2f} um")
        elif gap > CHANNEL_UM:
            findings.append(f"channel {west} to {east} is {gap:.2f} um, over {CHANNEL_UM:.0f} um")
    return findings


# SLVT SHARE
def check_slvt(block, level):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
    if not cells:
        raise Failure(f"{level} has no standard cells")
    fast = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = 100 * fast / len(cells)
    print(f"slvt: {level} {fast} of {len(cells)} cells, {share:.1f}% (at most {SLVT_PCT:.0f}%)")
    if share > SLVT_PCT:
        return [f"{level} has {share:.1f}% SLVT cells, over {SLVT_PCT:.0f}%"]
    return []


# IR DROP
# Each level's figure is its worst rail, so their sum bounds the drop on every rail.
def check_ir(folder):
    total = 0.0
    for level in LEVELS:
        path = pathlib.Path(folder) / level / "report.json"
        if not path.is_file():
            raise Failure(f"no sign-off report {path}")
        try:
            figures = json.loads(path.read_text())["figures"]
        except (ValueError, KeyError) as error:
            raise Failure(f"cannot read the figures of {path}: {error}")
        value = figures.get("ir_drop_pct")
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no ir_drop_pct figure")
        print(f"ir: {level} {value:.2f}% (from {path})")
        total += value
    print(f"ir: partition and top together {total:.2f}% (at most {IR_PCT:.0f}% per rail)")
    if total > IR_PCT:
        return [f"summed static IR drop {total:.2f}% is over {IR_PCT:.0f}%"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default=str(PROJECT / "build/flow/bf_lane/6_placed.odb"), help="placed partition, .odb or .def")
    parser.add_argument("--top", default=str(PROJECT / "build/flow/pinedale_bf/6_placed.odb"), help="placed top, .odb or .def")
    parser.add_argument("--signoff", default=str(PROJECT / "build/signoff"), help="folder of the sign-off reports")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF for a .def input")
    parser.add_argument("--only", help="items to check, from " + ", ".join(ITEMS))
    parser.add_argument("--expect-fail", action="store_true", help="every item checked must fail")
    arguments = parser.parse_args()

    items = arguments.only.split(",") if arguments.only else list(ITEMS)
    unknown = [item for item in items if item not in ITEMS]
    if unknown:
        print(f"FAIL unknown item {unknown[0]}")
        sys.exit(1)

    results = {}
    blocks = {}

    def block_of(level):
        if level not in blocks:
            blocks[level] = load(arguments.lane if level == "bf_lane" else arguments.top, arguments.lef)
        return blocks[level]

    unable = set()
    for item in items:
        try:
            if item == "utilization":
                results[item] = check_utilization(block_of("bf_lane"))
            elif item == "channels":
                results[item] = check_channels(block_of("pinedale_bf"))
            elif item == "slvt":
                results[item] = check_slvt(block_of("bf_lane"), "bf_lane") + check_slvt(block_of("pinedale_bf"), "pinedale_bf")
            elif item == "ir":
                results[item] = check_ir(arguments.signoff)
        except Failure as error:
            results[item] = [f"cannot check {item}: {error}"]
            unable.add(item)
        except Exception as error:
            results[item] = [f"cannot check {item}: {type(error).__name__}: {error}"]
            unable.add(item)

    for item in items:
        for finding in results[item]:
            print(f"FAIL {finding}")
    failed = [item for item in items if results[item]]
    # A bad input must be read and measured, so that it fails on its figure and not on a crash.
    if arguments.expect_fail:
        passed = [item for item in items if not results[item]]
        if passed:
            print(f"FAIL the bad input passed {', '.join(passed)}")
            sys.exit(1)
        if unable:
            print(f"FAIL the bad input could not be checked for {', '.join(sorted(unable))}")
            sys.exit(1)
        print(f"the bad input failed as it should: {', '.join(items)}")
        return
    if failed:
        print(f"FAIL targets: {', '.join(failed)}")
        sys.exit(1)
    print("targets passed")


main()
