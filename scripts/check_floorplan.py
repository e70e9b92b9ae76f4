import argparse
import pathlib
import re
import sys

import odb

PROJECT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")

# Pin sides, routing ceiling and scan chains of each level, from the floorplan plan.
LEVELS = {
    "bf_lane": {
        "sides": [
            (r"rx_(clk|valid|header|data)", "south"),
            (r"core_clk|rst_n|lane_locked|lane_reset|dsk_|ctl_|wt_|epoch_swap|tap_", "north"),
            (r"scan_|test_mode", "west"),
        ],
        "top_layer": 5,
        "chains": 2,
        "utilization_binds": True,
    },
    "pinedale_bf": {
        "sides": [
            (r"rx_(clk|valid|header|data)\d|core_clk|rst_n|beam_", "south"),
            (r"scan_|test_mode", "west"),
        ],
        "top_layer": 7,
        "chains": 2,
        "utilization_binds": False,
    },
}


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.case:
        case = pathlib.Path(arguments.case)
        odb.read_lef(db, str(PLATFORM / "lef/asap7_tech_1x_201209.lef"))
        odb.read_lef(db, str(PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef"))
        odb.read_def(db.getTech(), str(case / "design.def"))
        settings = read_settings(case / "settings.tcl")
    else:
        odb.read_db(db, arguments.odb)
        settings = read_settings(PROJECT / "flow" / arguments.level / "settings.tcl")
    return db.getChip().getBlock(), settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def check_utilization(block, settings, rules, findings):
    core = area(block, block.getCoreArea())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    limit = float(settings["utilization"])
    utilization = used / core if core else 1.0
    print(f"utilization {100 * utilization:.1f}% of {core:.0f} um2 (target {100 * limit:.0f}%)")
    if rules["utilization_binds"] and utilization > limit:
        findings.append(f"utilization {100 * utilization:.1f}% is over {100 * limit:.0f}%")


def check_macros(block, settings, findings):
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if inst.getOrient() != "R0":
            findings.append(f"macro {inst.getName()} is {inst.getOrient()}, not R0")
        lane = master.getName() == "bf_lane"
        halo = float(settings["lane_halo" if lane else "sram_halo"])
        box = inst.getBBox()
        margin = round(halo * block.getDbUnitsPerMicron())
        south = 0 if lane else margin
        keep_out = (box.xMin() - margin, box.yMin() - south, box.xMax() + margin, box.yMax() + margin)
        covered = any(
            blockage.xMin() <= keep_out[0] and blockage.yMin() <= keep_out[1]
            and blockage.xMax() >= keep_out[2] and blockage.yMax() >= keep_out[3]
            for blockage in blockages
        )
        if not covered:
            findings.append(f"macro {inst.getName()} has no placement blockage over its {halo} um halo")
        intruders = 0
        for cell in cells:
            if cell.getPlacementStatus() == "NONE":
                continue
            other = cell.getBBox()
            if (other.xMin() < keep_out[2] and keep_out[0] < other.xMax()
                    and other.yMin() < keep_out[3] and keep_out[1] < other.yMax()):
                intruders += 1
        if intruders:
            findings.append(f"{intruders} cells inside the keep-out of {inst.getName()}")


def check_pins(block, rules, findings):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = None
        for pattern, side in rules["sides"]:
            if re.match(pattern, name):
                expected = side
                break
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            findings.append(f"pin {name} is not placed")
            continue
        box = boxes[0]
        if box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        else:
            side = "inside"
        if expected is None:
            findings.append(f"pin {name} has no side in the plan")
        elif side != expected:
            findings.append(f"pin {name} is on the {side} edge, not the {expected}")


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def follow(net, depth=0):
    nets = [net]
    if depth < 40:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets += follow(output.getNet(), depth + 1)
    return nets


def next_scan_flop(net):
    for each in follow(net):
        for iterm in each.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
                return iterm.getInst()
    return None


def reached_ports(net):
    return [bterm for each in follow(net) for bterm in each.getBTerms()]


def check_scan(block, rules, findings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    if plain:
        findings.append(f"{len(plain)} plain flops are left, such as {plain[0]}")
    stitched = [flop for flop in flops if flop.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"scan: {len(flops)} scan flops, no chains stitched yet")
        return
    chains = 0
    reached = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        length = 0
        last = None
        while net is not None:
            load = next_scan_flop(net)
            if load is None:
                break
            last = load
            length += 1
            net = last.findITerm("QN").getNet()
        if length:
            chains += 1
            reached += length
            ends = [other.getName() for other in reached_ports(net)] if net is not None else []
            if not any(end.startswith("scan_out") for end in ends):
                findings.append(f"chain from {bterm.getName()} does not end on a scan_out port")
            if re.search(r"/stage1\$", last.getName()):
                findings.append(f"chain from {bterm.getName()} ends on a synchronizer first stage")
    print(f"scan: {chains} chains through {reached} of {len(flops)} scan flops")
    if chains != rules["chains"]:
        findings.append(f"{chains} scan chains, expected {rules['chains']}")
    if reached != len(flops):
        findings.append(f"{len(flops) - reached} scan flops are on no chain")


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def check_layers(block, settings, rules, findings):
    ceiling = rules["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        upper = layer_number(settings[key].split("-")[1])
        if upper > ceiling:
            findings.append(f"{key} reach M{upper}, above M{ceiling}")
    routing = block.getMaxRoutingLayer()
    if routing > 0:
        layer = block.getTech().findRoutingLayer(routing)
        if layer_number(layer.getName()) > ceiling:
            findings.append(f"the database routes up to {layer.getName()}, above M{ceiling}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb")
    parser.add_argument("--case", help="a folder with design.def and settings.tcl")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    rules = LEVELS[arguments.level]
    block, settings = load(arguments)
    findings = []
    check_utilization(block, settings, rules, findings)
    check_macros(block, settings, findings)
    check_pins(block, rules, findings)
    check_scan(block, rules, findings)
    check_layers(block, settings, rules, findings)

    for finding in findings:
        print(f"FAIL {finding}")
    if arguments.expect_fail:
        if not findings:
            print("FAIL the bad case passed")
            sys.exit(1)
        print(f"the bad case failed as it should, with {len(findings)} findings")
        sys.exit(0)
    if findings:
        sys.exit(1)
    print("floorplan checks passed")


main()
