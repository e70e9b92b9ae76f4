import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
PROJECT = pathlib.Path(__file__).resolve().parent.parent

# Chain count of each level, from the floorplan and clocking plan
CHAINS = {"bf_lane": 2, "pinedale_bf": 10}

PATTERN_BITS = 64
SIM_SECONDS = 1800

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


# NETLIST READING
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}        # pin -> list of bit names, MSB first
        self.spans = {}       # pin -> (start, end) of its expression in the text


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}       # name -> (direction, bits)
        self.widths = {}      # declared bus name -> bit list
        self.instances = []
        self.assigns = []     # (lhs bit, rhs bit)
        self.statements = []  # (start, end) of each non-instance statement


def bit_name(tokens, position):
    """The bit names of one expression starting at tokens[position]; returns (bits, next position)."""
    text, _, _ = tokens[position]
    if text == "{":
        bits = []
        position += 1
        while tokens[position][0] != "}":
            more, position = bit_name(tokens, position)
            bits += more
            if tokens[position][0] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", text) or text.isdigit():
        return [None], position + 1
    if position + 3 < len(tokens) and tokens[position + 1][0] == "[":
        index = tokens[position + 2][0]
        if tokens[position + 3][0] == "]":
            return [f"{text}[{index}]"], position + 4
        raise Failure(f"part select after {text} is not read")
    return [("bus", text)], position + 1


def expand(module, bits):
    names = []
    for bit in bits:
        if isinstance(bit, tuple):
            names += module.widths.get(bit[1], [bit[1]])
        else:
            names.append(bit)
    return names


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        module = Module(match.group(1), match.group(0))
        read_module(module)
        modules[module.name] = module
    if not modules:
        raise Failure(f"no module found in {path}")
    return modules


def read_module(module):
    tokens = [(found.group(0), found.start(), found.end()) for found in TOKEN.finditer(module.text)]
    position = 0
    while tokens[position][0] != ";":
        position += 1
    position += 1
    pending = []
    while position < len(tokens):
        start = position
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        if position >= len(tokens):
            if tokens[start][0] != "endmodule":
                raise Failure(f"{module.name}: statement without its semicolon")
            break
        statement = tokens[start:position]
        span = (tokens[start][1], tokens[position][2])
        position += 1
        keyword = statement[0][0]
        if keyword in ("input", "output", "inout", "wire"):
            module.statements.append(span)
            rest = statement[1:]
            bits = None
            if rest and rest[0][0] == "[":
                high, low = int(rest[1][0]), int(rest[3][0])
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                rest = rest[5:]
                bits = indices
            for token in rest:
                name = token[0]
                if name == ",":
                    continue
                names = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
                if bits is not None:
                    module.widths[name] = names
                if keyword != "wire":
                    module.ports[name] = (keyword, names)
        elif keyword == "assign":
            module.statements.append(span)
            equal = [token[0] for token in statement].index("=")
            left, _ = bit_name(statement, 1)
            right, _ = bit_name(statement, equal + 1)
            pending.append((left, right))
        elif keyword == "endmodule":
            break
        else:
            instance = Instance(keyword, statement[1][0])
            cursor = 3
            while cursor < len(statement) and statement[cursor][0] == ".":
                pin = statement[cursor + 1][0]
                cursor += 3
                if statement[cursor][0] == ")":
                    instance.pins[pin] = []
                    instance.spans[pin] = (statement[cursor][1], statement[cursor][1])
                    cursor += 1
                else:
                    first = cursor
                    bits, cursor = bit_name(statement, cursor)
                    instance.pins[pin] = bits
                    instance.spans[pin] = (statement[first][1], statement[cursor - 1][2])
                    cursor += 1
                if statement[cursor][0] == ",":
                    cursor += 1
            if len(statement) < 3 or statement[2][0] != "(" or cursor != len(statement) - 1 or statement[cursor][0] != ")":
                raise Failure(f"{module.name}: cannot read the statement of {instance.name}")
            module.instances.append(instance)
    for instance in module.instances:
        for pin in instance.pins:
            instance.pins[pin] = expand(module, instance.pins[pin])
    for left, right in pending:
        left, right = expand(module, left), expand(module, right)
        if len(left) != len(right):
            raise Failure(f"{module.name}: assign of unequal widths")
        module.assigns += list(zip(left, right))


def read_cell_models():
    directions = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        current = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                current = directions.setdefault(found.group(1), {})
                continue
            found = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
            if found and current is not None:
                for pin in found.group(2).split(","):
                    current[pin.strip()] = found.group(1)
            if line.startswith("endmodule"):
                current = None
    if not directions:
        raise Failure(f"no cell models in {CELL_MODELS}")
    return directions


def kit_name(master):
    """Only the RVT models ship with the kit. LVT and SLVT cells have the same function, so they are simulated as RVT."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


# DESIGN VIEW
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.conflicts = []
        for module in modules.values():
            loads, drivers = {}, {}
            for name, (direction, bits) in module.ports.items():
                for bit in bits:
                    (drivers if direction == "input" else loads).setdefault(bit, []).append(("port", bit))
            for instance in module.instances:
                pins = self.pin_directions(instance.master)
                if pins is None:
                    continue
                for pin, bits in instance.pins.items():
                    direction = pins.get(pin)
                    for index, bit in enumerate(bits):
                        if bit is None:
                            continue
                        key = (instance, pin, index)
                        if direction == "output":
                            drivers.setdefault(bit, []).append(key)
                        else:
                            loads.setdefault(bit, []).append(key)
            for left, right in module.assigns:
                if right is not None:
                    loads.setdefault(right, []).append(("assign", left))
                drivers.setdefault(left, []).append(("assign", right))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def pin_directions(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {name: direction for name, (direction, _) in module.ports.items()}
        return self.cells.get(kit_name(master))

    def pin_bit(self, instance, pin, index):
        """The port bit of a module instance's pin, by position in the pin's expression."""
        module = self.modules[instance.master]
        bits = module.ports[pin][1]
        if len(bits) != len(instance.pins[pin]):
            raise Failure(f"{instance.name}: pin {pin} has {len(instance.pins[pin])} bits, the port {len(bits)}")
        return bits[index]


def is_scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


def role(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return None


# CHAIN TRACING
def trace_chains(design, top):
    module = design.modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{top} has no scan_in or scan_out port")
    chains = {}
    for bit in module.ports["scan_in"][1]:
        chains[int(re.search(r"\[(\d+)\]", bit).group(1))] = trace_one(design, top, bit)
    return chains


def trace_one(design, top, start):
    """Every path from a scan_in bit to a scan_out bit, through buffers, inverters, scan flops on SI and module pins."""
    first = ((), start)
    parent = {first: None}
    step = {first: (0, 0, None)}
    stack = [first]
    endings = []
    while stack:
        state = stack.pop()
        context, bit = state
        module = design.modules[top] if not context else design.modules[context[-1].master]
        length, parity, _ = step[state]
        following = []

        if not context and bit.startswith("scan_out["):
            endings.append(state)
        if context and any(("port", bit) == load for load in design.loads[module.name].get(bit, [])):
            instance = context[-1]
            outer = context[:-1]
            name, index = split_port_bit(bit)
            pin_bits = instance.pins.get(name, [])
            port_bits = design.modules[instance.master].ports[name][1]
            outer_bit = pin_bits[port_bits.index(bit)] if len(pin_bits) == len(port_bits) else None
            if outer_bit is not None:
                following.append(((outer, outer_bit), (length, parity, None)))

        for load in design.loads[module.name].get(bit, []):
            if load[0] == "port":
                continue
            if load[0] == "assign":
                following.append(((context, load[1]), (length, parity, None)))
                continue
            instance, pin, index = load
            master = instance.master
            if master in design.modules:
                inner = design.pin_bit(instance, pin, index)
                following.append(((context + (instance,), inner), (length, parity, None)))
                continue
            kind = role(master)
            if kind in ("buffer", "inverter"):
                output = instance.pins.get("Y", [None])[0]
                if output is not None:
                    following.append(((context, output), (length, parity ^ (kind == "inverter"), None)))
            elif is_scan_flop(master) and pin == "SI":
                output = instance.pins.get("QN", [None])[0]
                flipped = 1
                if output is None:
                    output = instance.pins.get("Q", [None])[0]
                    flipped = 0
                path = (tuple(each.name for each in context), instance)
                if output is not None:
                    following.append(((context, output), (length + 1, parity ^ flipped, path)))
                else:
                    endings.append(("dead", path))

        for state_next, info in following:
            if state_next in parent:
                continue
            parent[state_next] = state
            step[state_next] = info
            stack.append(state_next)

    found = []
    for ending in endings:
        if ending[0] == "dead":
            continue
        flops = []
        state = ending
        while state is not None:
            if step[state][2] is not None:
                flops.append(step[state][2])
            state = parent[state]
        length, parity, _ = step[ending]
        found.append({"end": ending[1], "length": length, "inverting": parity, "flops": flops[::-1]})
    return found


def split_port_bit(bit):
    found = re.match(r"(.*)\[(\d+)\]$", bit)
    if found:
        return found.group(1), int(found.group(2))
    return bit, None


# SHIFT CONE
# Only the cells that scan_out depends on in shift are simulated. Flop D pins and clock gate
# enables are left open, so they read X: a flop that does not select SI, or a gate that does
# not open on scan_en, spoils its chain instead of passing by chance.
CUT_PINS = {"SDF": ("D",), "ICG": ("ENA",)}


def cut_pins(master):
    for prefix, pins in CUT_PINS.items():
        if master.startswith(prefix):
            return pins
    return ()


def describe(driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    return f"{driver[0].name} ({driver[0].master})"


def shift_cone(design, name, memo):
    """Instances kept in the module and the input port bits that its scan_out bits depend on."""
    if name in memo:
        return memo[name]
    module = design.modules[name]
    drivers = design.drivers[name]
    kept = set()
    leaves = set()
    seen = set()
    stack = list(module.ports["scan_out"][1]) if "scan_out" in module.ports else []
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        if len(drivers.get(bit, [])) > 1:
            design.conflicts.append((name, bit, [describe(driver) for driver in drivers[bit]]))
        for driver in drivers.get(bit, []):
            if driver[0] == "port":
                leaves.add(bit)
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            instance, pin, index = driver
            kept.add(id(instance))
            if instance.master in design.modules:
                _, inner_leaves = shift_cone(design, instance.master, memo)
                inner = design.modules[instance.master]
                for port, (direction, bits) in inner.ports.items():
                    if direction != "input":
                        continue
                    outer = instance.pins.get(port, [])
                    for position, port_bit in enumerate(bits):
                        if port_bit in inner_leaves and position < len(outer):
                            stack.append(outer[position])
                continue
            directions = design.pin_directions(instance.master)
            skipped = cut_pins(instance.master)
            for other, bits in instance.pins.items():
                if directions.get(other) == "input" and other not in skipped:
                    stack += bits
    memo[name] = (kept, leaves)
    return memo[name]


def write_netlist(design, top, path, whole):
    memo = {}
    order = []

    def visit(name):
        if name in order:
            return
        for instance in design.modules[name].instances:
            if instance.master in design.modules:
                visit(instance.master)
        order.append(name)

    visit(top)
    kept_cells = 0
    all_cells = 0
    with open(path, "w") as stream:
        for name in order:
            module = design.modules[name]
            kept, _ = shift_cone(design, name, memo)
            header = module.text[:module.text.index(";") + 1]
            stream.write(header + "\n")
            for start, end in module.statements:
                stream.write(" " + module.text[start:end] + "\n")
            for instance in module.instances:
                directions = design.pin_directions(instance.master)
                if directions is None:
                    if whole and not re.match(r"(TAPCELL|FILLER|DECAP)", instance.master):
                        raise Failure(f"no model for {instance.master} ({instance.name})")
                    continue
                all_cells += 1
                if not whole and id(instance) not in kept:
                    continue
                kept_cells += 1
                skipped = () if whole else cut_pins(instance.master)
                pins = []
                for pin, (start, end) in instance.spans.items():
                    expression = "" if pin in skipped else module.text[start:end]
                    if expression.startswith("\\"):
                        expression += " "
                    pins.append(f".{pin}({expression})")
                master = instance.master if instance.master in design.modules else kit_name(instance.master)
                label = instance.name + (" " if instance.name.startswith("\\") else "")
                stream.write(f" {master} {label}({', '.join(pins)});\n")
            stream.write("endmodule\n\n")
    return kept_cells, all_cells


def scan_out_bits(design, name):
    return design.modules[name].ports["scan_out"][1]


def count_scan_flops(design, name):
    total = 0
    for instance in design.modules[name].instances:
        if instance.master in design.modules:
            total += count_scan_flops(design, instance.master)
        elif is_scan_flop(instance.master):
            total += 1
    return total


# BENCH
def write_bench(design, top, folder, cycles, patterns):
    module = design.modules[top]
    width = len(module.ports["scan_in"][1])
    connections = []
    for name, (direction, bits) in module.ports.items():
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        value = {"scan_clk": "scan_clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
        connections.append(f".{name}({value.get(name, f'{len(bits)}' + chr(39) + 'b0')})")
    lines = []
    for cycle in range(cycles):
        lines.append("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))))
    (folder / "pattern.mem").write_text("\n".join(lines) + "\n")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg scan_clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut ({", ".join(connections)});

  // scan_in changes on the falling edge, scan_out is sampled 1 ns before the rising edge
  initial begin
    $readmemb("{folder / 'pattern.mem'}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $display("OUT %b", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    (folder / "scan_shift_tb.v").write_text(bench)
    return folder / "scan_shift_tb.v"


def run(command, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# NETLISTS FROM DATABASES
def netlists_from_databases(databases, folder):
    paths = []
    for database in databases:
        if not pathlib.Path(database).is_file():
            raise Failure(f"database {database} does not exist")
        level = pathlib.Path(database).resolve().parent.name
        path = folder / f"{level}_{pathlib.Path(database).stem}.v"
        script = folder / f"write_{level}.tcl"
        script.write_text(f"read_db {pathlib.Path(database).resolve()}\nwrite_verilog {path}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
            folder / f"write_{level}.log", 300)
        if not path.is_file():
            raise Failure(f"openroad wrote no netlist from {database}")
        paths.append(path)
    return paths


def load_design(netlists):
    modules = {}
    for path in netlists:
        if not pathlib.Path(path).is_file():
            raise Failure(f"netlist {path} does not exist")
        modules.update(read_netlist(path))
    return Design(modules, read_cell_models())


# CUT ONE LINK
def cut_link(arguments):
    design = load_design(arguments.netlist)
    if arguments.top not in design.modules:
        raise Failure(f"module {arguments.top} is not in {arguments.netlist[0]}")
    chains = trace_chains(design, arguments.top)
    paths = chains.get(arguments.chain)
    if not paths or len(paths) != 1:
        raise Failure(f"chain {arguments.chain} cannot be traced in the good netlist")
    flops = paths[0]["flops"]
    position = len(flops) // 2 if arguments.position is None else arguments.position
    context, instance = flops[position]
    if context:
        raise Failure(f"{instance.name} is inside {'/'.join(context)}; cut a link in its own module")
    source = pathlib.Path(arguments.netlist[0])
    text = source.read_text()
    module = design.modules[arguments.top]
    if module.text not in text:
        raise Failure(f"{arguments.top} is not in {source}")
    start, end = instance.spans["SI"]
    offset = text.index(module.text)
    text = text[:offset + start] + text[offset + end:]
    pathlib.Path(arguments.output).write_text(text)
    print(f"cut: SI of {instance.name}, flop {position + 1} of {len(flops)} on chain {arguments.chain}, left open")
    print(f"cut: wrote {arguments.output}")


# MAIN CHECK
def check(arguments):
    started = time.time()
    folder = pathlib.Path(arguments.work).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")

    netlists = [pathlib.Path(each) for each in arguments.netlist or []]
    netlists += netlists_from_databases(arguments.odb or [], folder)
    design = load_design(netlists)
    top = arguments.top
    if top not in design.modules:
        raise Failure(f"module {top} is in none of the netlists")
    for module in design.modules.values():
        for instance in module.instances:
            if design.pin_directions(instance.master) is None and not re.match(r"(TAPCELL|FILLER|DECAP)", instance.master):
                if arguments.whole or instance.master.startswith(("SDF", "ICG", "BUF", "INV", "HB", "CKINV")):
                    raise Failure(f"no model or netlist for {instance.master} ({module.name}/{instance.name})")

    # Trace
    chains = trace_chains(design, top)
    expected = CHAINS.get(top)
    if expected is None:
        raise Failure(f"no chain count known for {top}")
    problems = {}
    if len(chains) != expected:
        problems[-1] = f"{len(chains)} scan_in ports, expected {expected} chains"
    for index, paths in sorted(chains.items()):
        if not paths:
            problems[index] = "no path reaches a scan_out port"
        elif len(paths) > 1:
            problems[index] = f"forks into {len(paths)} paths: " + ", ".join(path["end"] for path in paths)
        elif paths[0]["end"] != f"scan_out[{index}]":
            problems[index] = f"ends on {paths[0]['end']}"
        elif paths[0]["length"] == 0:
            problems[index] = "holds no scan flop"

    # Simulate
    reduced = folder / f"{top}_shift.v"
    kept, total = write_netlist(design, top, reduced, arguments.whole)
    # A chain that cannot be traced is still shifted, for as many cycles as the design has scan flops.
    longest = max([paths[0]["length"] for paths in chains.values() if len(paths) == 1] + [0])
    if any(len(paths) != 1 for paths in chains.values()):
        longest = max(longest, count_scan_flops(design, top))
    cycles = longest + PATTERN_BITS + 16
    generator = random.Random(7)
    patterns = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    bench = write_bench(design, top, folder, cycles, patterns)
    models = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    sources = [bench, reduced] + models
    if arguments.whole:
        sources += sorted((PROJECT / "rtl/sram").glob("*.sv"))
    compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(folder / "scan_shift.vvp")] + [str(each) for each in sources],
                       folder / "iverilog.log", 600)
    sim_time = run(["vvp", "-n", str(folder / "scan_shift.vvp")], folder / "vvp.log", SIM_SECONDS)

    outputs = []
    done = False
    for line in (folder / "vvp.log").read_text().splitlines():
        if line.startswith("OUT "):
            outputs.append(line[4:].strip())
        elif line.strip() == "DONE":
            done = True
    if not done or len(outputs) != cycles:
        raise Failure(f"the simulation gave {len(outputs)} of {cycles} cycles, see {folder / 'vvp.log'}")
    width = len(scan_out_bits(design, top))
    if any(len(line) != width for line in outputs):
        raise Failure(f"the simulation printed scan_out lines that are not {width} bits wide")

    print(f"scan shift: {top}, {kept} of {total} cells in the shift cone, {cycles} cycles at 10 ns")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'seen after':>10} {'polarity':>9}  result")
    for index in sorted(chains):
        paths = chains[index]
        length = paths[0]["length"] if len(paths) == 1 else None
        inverting = paths[0]["inverting"] if len(paths) == 1 else None
        stream = [line[width - 1 - index] for line in outputs]
        sent = patterns[index]
        matches = []
        for delay in range(cycles - PATTERN_BITS + 1):
            for flip in (0, 1):
                if all(stream[delay + k] == str(sent[k] ^ flip) for k in range(cycles - delay)):
                    matches.append((delay, flip))
        unknown = sum(1 for value in stream if value not in "01")
        if index not in problems:
            if matches != [(length, inverting)]:
                seen = ", ".join(f"{delay} {'inverted' if flip else 'true'}" for delay, flip in matches) or "never"
                problems[index] = f"pattern seen: {seen}; {unknown} cycles of X or Z at scan_out"
        delay_text = str(matches[0][0]) if len(matches) == 1 else ("-" if not matches else "several")
        polarity = ("inverted" if matches[0][1] else "true") if len(matches) == 1 else "-"
        print(f"{index:>5} {length if length is not None else '-':>6} {('yes' if inverting else 'no') if inverting is not None else '-':>7}"
              f" {delay_text:>10} {polarity:>9}  {'FAIL ' + problems[index] if index in problems else 'ok'}")
    general = [problems.pop(-1)] if -1 in problems else []
    for module, bit, drivers in design.conflicts:
        general.append(f"{module}: {bit} has {len(drivers)} drivers: {', '.join(drivers)}")
    for text in general:
        print(f"FAIL {text}")
    print(f"run time {time.time() - started:.0f} s (compile {compile_time:.0f} s, simulation {sim_time:.0f} s)")
    return sorted(index for index in problems), general


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", help="a scan-stitched Verilog netlist")
    parser.add_argument("--odb", action="append", help="a database to write a netlist from")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--expect-fail", help="chains that must fail, such as 1 or 0,3")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy of the netlist with one link of CHAIN open")
    parser.add_argument("--position", type=int, help="flop whose SI is cut, from the chain's start; default the middle")
    parser.add_argument("--output", help="the cut netlist")
    arguments = parser.parse_args()

    try:
        if arguments.cut is not None:
            if arguments.odb and arguments.work:
                folder = pathlib.Path(arguments.work).resolve()
                folder.mkdir(parents=True, exist_ok=True)
                arguments.netlist = [str(path) for path in netlists_from_databases(arguments.odb, folder)]
            if not arguments.netlist or not arguments.output:
                raise Failure("--cut needs --netlist, or --odb and --work, and --output")
            arguments.chain = arguments.cut
            cut_link(arguments)
            return
        if not arguments.work:
            raise Failure("--work is required")
        failed, general = check(arguments)
    except Failure as error:
        print(f"FAIL scan shift could not run: {error}")
        sys.exit(1)

    # The bad case passes only if the cut chains, and nothing else, fail.
    if arguments.expect_fail is not None:
        wanted = sorted(int(each) for each in arguments.expect_fail.split(","))
        if failed == wanted and not general:
            print(f"the bad netlist failed as it should, on chain {arguments.expect_fail} alone")
            return
        print(f"FAIL expected chain {arguments.expect_fail} alone to fail, got chains {failed} and {len(general)} other findings")
        sys.exit(1)
    if failed or general:
        print(f"FAIL scan shift: {len(failed)} chains broken, {len(general)} other findings")
        sys.exit(1)
    print("scan shift passed")


main()
