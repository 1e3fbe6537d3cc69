#!/usr/bin/env python3
"""Writes the counter interval ECO as a Tcl edit of the base layout's netlist.

Usage: counter_eco_edit.py BASE.v PATCHED.v EDIT.tcl REPORT.txt

BASE.v is the netlist of the routed base, PATCHED.v the synthesized netlist of the patched RTL. Both are
simulated on the same random patterns, with registers, ports and macro outputs matched by name, so that
every register's next state, clock gate enable, macro input and output port can be compared.
"""
import gzip
import itertools
import os
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
# Sparse blocks matter most, since the request engine's states are one-hot and most registers rest at zero.
DENSITIES = (0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.01, 0.003, 0.003, 0.001, 0.001, 0.0003)
MASK = (1 << PATTERNS) - 1
LIBERTY_GROUPS = ("SEQ", "SIMPLE", "AO", "OA", "INVBUF")
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128")
HELD_LOW = ("scan_en", "test_mode")
FLAVOR = "L"

HOLD_REGISTER = "config_unit.registers.counter_hold_reg"
CLEAR_REGISTER = "analyzer.counter_clear_reg"
INCREMENT = re.compile(r"^analyzer\.tally_unit\.increment\[(\d+)\]_reg$")
COUNTER = re.compile(r"^analyzer\.tally_unit\.counter\[(\d+)\]_reg$")
COUNTER_GATE = re.compile(r"^analyzer\.tally_unit\.counter_bank\[(\d+)\]\.gate\.gate(_copy\d+)?$")
READ_ENABLE = "analyzer.counter_read_enable_reg"
READ_ADDRESS = "analyzer.counter_read_address[{}]_reg"
COUNTER_ADDRESSES = [0x10 + index for index in range(11)] + [0x20 + bin for bin in range(16)]


# LIBERTY
def base_cell(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


def read_liberty():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        files += [os.path.join(platform, name) for name in sorted(os.listdir(platform))
                  if name.startswith(f"asap7sc7p5t_{group}_{FLAVOR}VT_SS_nldm_2")]
    files += [os.path.join(platform, f"{macro}.lib") for macro in MACROS]
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell = {"outputs": {}, "inputs": [], "kind": "logic"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "register"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            if match.group(1) in [f"{macro}" for macro in MACROS]:
                cell["kind"] = "macro"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                pin_body = re.sub(r"\n\s*\w+\s*\([^)]*\)\s*\{", "{", pin_body)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction:
                    cell["inputs"].append(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
            cells[base_cell(match.group(1))] = cell
    return cells


def group_body(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.start()]
    raise SystemExit("counter ECO: unbalanced Liberty group")


COMPILED = {}


def compile_function(function):
    if function not in COMPILED:
        COMPILED[function] = compile_expression(function)
    return COMPILED[function]


def compile_expression(function):
    if function.strip() in ("0", "1"):
        return [], compile("MASK" if function.strip() == "1" else "0", function, "eval")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    return names, compile(expression, function, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module "):]
        for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        body = module[module.index(";") + 1:]
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+|[^()\s])*)\s*\)", connections):
                pin = pin.lstrip("\\")
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = net.strip().lstrip("\\")
            self.instances[name.lstrip("\\")] = [cell, pins]
        self.aliases = {}
        for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.aliases[left.lstrip("\\")] = right.lstrip("\\")
        self.index()

    def kind(self, name):
        cell = self.cells.get(base_cell(self.instances[name][0]))
        if cell is None:
            return "other"
        return cell["kind"]

    def output_pins(self, name):
        cell = self.cells.get(base_cell(self.instances[name][0]))
        return set(cell["outputs"]) if cell else set()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(set)
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(name)
            for pin, net in pins.items():
                if pin in outputs or any(pin.startswith(bus + "[") or re.match(re.escape(bus) + r"\d", pin)
                                         for bus in outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def connect(self, name, pin, net):
        cell, pins = self.instances[name]
        old = pins.get(pin)
        if old is not None:
            self.loads[old].discard((name, pin))
        pins[pin] = net
        self.loads[net].add((name, pin))

    def add(self, name, cell, pins, output):
        self.instances[name] = [cell, {}]
        for pin, net in pins.items():
            if pin == output:
                self.instances[name][1][pin] = net
                self.driver[net] = (name, pin)
            else:
                self.connect(name, pin, net)

    def remove(self, name):
        cell, pins = self.instances.pop(name)
        for pin, net in pins.items():
            if self.driver.get(net) == (name, pin):
                del self.driver[net]
            self.loads[net].discard((name, pin))


# SIMULATION
class Simulator:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}
        self.aliases = {}

    def source(self, key):
        key = self.aliases.get(key, key)
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            # Blocks of patterns with different densities of ones reach wide compares and decodes.
            block = PATTERNS // len(DENSITIES)
            for number, density in enumerate(DENSITIES):
                bits = 0
                for bit in range(block):
                    if generator.random() < density:
                        bits |= 1 << bit
                value |= bits << (number * block)
            self.values[key] = value
        return self.values[key]


def simulate(netlist, simulator):
    cells = netlist.cells
    compiled = {}
    values = {}
    for port in netlist.inputs:
        values[port] = 0 if port in HELD_LOW else simulator.source("port:" + port)
    values["1'b0"] = 0
    values["1'b1"] = MASK
    for name, (cell_name, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        cell = cells.get(base_cell(cell_name))
        if cell is None:
            continue
        if kind == "register":
            state = simulator.source("register:" + name)
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = MASK ^ state if pin.startswith("QN") else state
        elif kind in ("clock_gate", "macro"):
            for pin, net in pins.items():
                if pin in cell["outputs"] or any(pin.startswith(bus) for bus in cell["outputs"]):
                    values[net] = simulator.source(f"{kind}:{name}/{pin}")
    pending = []
    for name, (cell_name, pins) in netlist.instances.items():
        if netlist.kind(name) == "logic":
            pending.append(name)
    order = topological(netlist, pending, values)
    for name in order:
        cell_name, pins = netlist.instances[name]
        cell = cells[base_cell(cell_name)]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            if pin not in pins or function is None:
                continue
            key = (base_cell(cell_name), pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            names, code = compiled[key]
            values[pins[pin]] = eval(code, {"MASK": MASK}, inputs) & MASK
    for left, right in netlist.aliases.items():
        values[left] = values.get(right, 0)
    return values


def topological(netlist, names, known):
    ready = set(known)
    order = []
    waiting = defaultdict(list)
    missing = {}
    stack = []
    for name in names:
        cell_name, pins = netlist.instances[name]
        outputs = netlist.output_pins(name)
        needed = {net for pin, net in pins.items() if pin not in outputs and net not in ready
                  and not net.startswith("1'b")}
        needed = {net for net in needed if net in netlist.driver}
        missing[name] = len(needed)
        for net in needed:
            waiting[net].append(name)
        if not needed:
            stack.append(name)
    while stack:
        name = stack.pop()
        order.append(name)
        cell_name, pins = netlist.instances[name]
        for pin in netlist.output_pins(name):
            net = pins.get(pin)
            if net is None or net in ready:
                continue
            ready.add(net)
            for other in waiting.pop(net, []):
                missing[other] -= 1
                if missing[other] == 0:
                    stack.append(other)
    if len(order) != len(names):
        raise SystemExit(f"counter ECO: {len(names) - len(order)} gates lie on a combinational loop")
    return order


def endpoints(netlist):
    points = {}
    for name, (cell_name, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "register" and "D" in pins and cell_name.startswith(("DFF", "SDF")):
            points["next " + name] = pins["D"]
        elif kind == "clock_gate" and "ENA" in pins:
            points["enable " + name] = pins["ENA"]
        elif kind == "macro":
            cell = netlist.cells[base_cell(cell_name)]
            for pin, net in pins.items():
                if pin not in cell["outputs"] and not any(pin.startswith(bus) for bus in cell["outputs"]):
                    points[f"macro {name}/{pin}"] = net
    # The chain outputs exist only in the layout, so they are compared by the scan check instead.
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points["output " + port] = netlist.aliases.get(port, port)
    return points


# The clock tree clones some clock gates, and each copy is compared with the patched netlist's one gate.
def counterpart(point, patched_points):
    if point in patched_points:
        return patched_points[point]
    return patched_points.get(re.sub(r"_copy\d+$", "", point))


def compare(base, base_values, patched_points, patched_values):
    differ = []
    for point, net in endpoints(base).items():
        target = counterpart(point, patched_points)
        if target is None:
            continue
        if base_values.get(net, 0) != patched_values.get(target, 0):
            differ.append(point)
    return sorted(differ)


# EDIT
class Edit:
    def __init__(self, base):
        self.base = base
        self.lines = []
        self.count = 0
        self.added = []
        self.removed = []

    def name(self, kind):
        self.count += 1
        return f"eco_counter_{kind}_{self.count}"

    def comment(self, text):
        self.lines.append("")
        self.lines.append("# " + text)

    def cell(self, cell, pins, output, kind="gate"):
        name = self.name(kind)
        net = self.name("net")
        pins = dict(pins)
        pins[output] = net
        self.base.add(name, cell, pins, output)
        self.added.append(name)
        connections = " ".join(f"{pin} {{{value}}}" for pin, value in pins.items())
        self.lines.append(f"eco_net {net}")
        self.lines.append(f"eco_cell {cell} {name} {{{connections}}}")
        return net

    def move(self, loads, net):
        for name, pin in sorted(loads):
            self.base.connect(name, pin, net)
            self.lines.append(f"eco_connect {{{name}}} {pin} {net}")

    def register(self, cell, name, pins):
        self.base.add(name, cell, pins, "QN")
        self.added.append(name)
        connections = " ".join(f"{pin} {{{value}}}" for pin, value in pins.items())
        self.lines.append(f"eco_net {pins['QN']}")
        self.lines.append(f"eco_cell {cell} {{{name}}} {{{connections}}}")

    def remove(self, name):
        self.base.remove(name)
        self.removed.append(name)
        self.lines.append(f"eco_remove {{{name}}}")


def cone(netlist, nets):
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "" or netlist.kind(driver[0]) != "logic":
            continue
        gates.add(driver[0])
        outputs = netlist.output_pins(driver[0])
        for pin, other in netlist.instances[driver[0]][1].items():
            if pin not in outputs:
                stack.append(other)
    return gates


def main():
    base_path, patched_path, edit_path, report_path = sys.argv[1:5]
    cells = read_liberty()
    base = Netlist(base_path, cells)
    patched = Netlist(patched_path, cells)
    simulator = Simulator("karakul counter interval")
    report = []
    match_unnamed(base, patched, simulator, report)
    patched_values = simulate(patched, simulator)
    patched_points = endpoints(patched)
    base_values = simulate(base, simulator)
    first = compare(base, base_values, patched_points, patched_values)
    report.append(f"base against patched RTL: {len(first)} of {len(endpoints(base))} compared points differ")

    def driven(name):
        pins = base.instances[name][1]
        return [pins[pin] for pin in base.output_pins(name) if pin in pins]
    unloaded = {name for name in base.instances if base.kind(name) == "logic" and
                not any(base.loads.get(net) or net in base.outputs for net in driven(name))}

    shift_inputs = {(name, "SI"): pins["SI"] for name, (cell, pins) in base.instances.items() if "SI" in pins}
    shift_before = {pin: base_values.get(net, 0) for pin, net in shift_inputs.items()}

    edit = Edit(base)
    new_registers = sorted(name for name in patched.instances
                           if patched.kind(name) == "register" and name not in base.instances)
    if new_registers != sorted([HOLD_REGISTER, CLEAR_REGISTER]):
        raise SystemExit(f"counter ECO: the patched netlist adds registers {new_registers}")

    # NEW REGISTERS
    # Their data inputs are connected once the cones are copied, and their clocks by the stage script.
    edit.comment("COUNTER_CONTROL registers, clock and scan connected by the stage")
    for name in new_registers:
        output = f"eco_counter_{name.split('.')[-1][:-4]}_n"
        edit.register(f"SDFHx1_ASAP7_75t_{FLAVOR}", name, {"QN": output})
        base_values[output] = MASK ^ simulator.source("register:" + name)
    clear_n = base.instances[CLEAR_REGISTER][1]["QN"]

    # Cones are copied with the patterns of two seeds, since a function that the change alters only in rare
    # states, such as the replay beat count behind the write decode, can look equal on one seed's patterns.
    second = Simulator("karakul counter interval, seed 2")
    second.aliases = dict(simulator.aliases)
    base_values = simulate(base, simulator)
    base_second = simulate(base, second)
    patched_second = simulate(patched, second)
    copier = ConeCopy(base, {net: (value, base_second.get(net, 0)) for net, value in base_values.items()},
                      patched, {net: (value, patched_second.get(net, 0)) for net, value in patched_values.items()},
                      edit)

    # HOLD
    # The increment registers take the next cycle's HOLD, which is the HOLD register's own data input. Each
    # increment register's data passes through an AND with its inverse. A trunk inverter and a driver per
    # counter carry it into the tally, and the stage places the drivers beside their counters' gates.
    edit.comment("HOLD register input from the patched netlist")
    hold_next = copier.copy(patched.instances[HOLD_REGISTER][1]["D"])
    edit.move([(HOLD_REGISTER, "D")], hold_next)
    edit.comment("HOLD blocks every increment register")
    hold_trunk = edit.cell(f"INVx4_ASAP7_75t_{FLAVOR}", {"A": hold_next}, "Y")
    clear_trunk = edit.cell(f"BUFx12f_ASAP7_75t_{FLAVOR}", {"A": clear_n}, "Y")
    local = {}

    def driver(kind, counter):
        if (kind, counter) not in local:
            if kind == "hold_n":
                local[kind, counter] = edit.cell(f"BUFx4_ASAP7_75t_{FLAVOR}", {"A": hold_trunk}, "Y")
            elif kind == "clear":
                local[kind, counter] = edit.cell(f"INVx2_ASAP7_75t_{FLAVOR}", {"A": clear_trunk}, "Y")
            else:
                local[kind, counter] = edit.cell(f"BUFx4_ASAP7_75t_{FLAVOR}", {"A": clear_trunk}, "Y")
        return local[kind, counter]

    increments = sorted((name for name in base.instances if INCREMENT.match(name)),
                        key=lambda name: int(INCREMENT.match(name).group(1)))
    for name in increments:
        data = base.instances[name][1]["D"]
        if data == "1'b0":
            continue
        hold_n = driver("hold_n", int(INCREMENT.match(name).group(1)) // 4)
        gated = edit.cell(f"AND2x2_ASAP7_75t_{FLAVOR}", {"A": data, "B": hold_n}, "Y")
        edit.move([(name, "D")], gated)

    # CLEAR
    # In each counter the nets that carry its read select, as synthesis kept them, take CLEAR as well.
    read_sources = [READ_ENABLE] + [READ_ADDRESS.format(bit) for bit in range(6)]
    counter_points = defaultdict(list)
    for point, net in endpoints(base).items():
        name = point.split(" ", 1)[1]
        match = COUNTER.match(name)
        if match:
            counter_points[int(match.group(1)) // 32].append(point)
            continue
        match = COUNTER_GATE.match(name)
        if match:
            counter_points[int(match.group(1))].append(point)
    base_values = simulate(base, simulator)
    for counter in sorted(counter_points):
        points = counter_points[counter]
        fixed = find_select(base, base_values, patched_points, patched_values, points, read_sources, simulator,
                            edit, counter, lambda: driver("clear", counter), lambda: driver("clear_n", counter))
        report.append(f"counter {counter}: {fixed}")
        base_values = simulate(base, simulator)

    # REMAINING CONES
    # Every point that still differs on the patterns of any seed takes the whole cone of the patched
    # netlist, down to registers, ports and macros.
    remaining = compare(base, base_values, patched_points, patched_values)
    new_points = {f"next {name}": patched_points[f"next {name}"] for name in new_registers if name != HOLD_REGISTER}
    report.append(f"after HOLD and CLEAR: {len(remaining)} points differ, and {len(new_points)} new registers")
    # Five more seeds are tried, as for the copies.
    for seed in range(2, 7):
        other = Simulator(f"karakul counter interval, seed {seed}")
        other.aliases = dict(simulator.aliases)
        other_base = simulate(base, other)
        other_patched = simulate(patched, other)
        remaining = sorted(set(remaining) | set(compare(base, other_base, patched_points, other_patched)))
    # The bits of a register share its update condition, so a register with one differing bit is copied whole.
    def register_of(point):
        return re.sub(r"\[\d+\]_reg$", "_reg", point)
    differing = {register_of(point) for point in remaining}
    remaining = sorted(set(remaining) | {point for point in patched_points if register_of(point) in differing
                                         and point != register_of(point) and counterpart(point, patched_points)
                                         and point in endpoints(base)})
    report.append(f"on six seeds, with whole registers: {len(remaining)} points differ")
    for point in remaining + sorted(new_points):
        target = counterpart(point, patched_points)
        name = point.split(" ", 1)[1]
        if point.startswith("next "):
            pin = (name, "D")
        elif point.startswith("enable "):
            pin = (name, "ENA")
        elif point.startswith("macro "):
            pin = tuple(name.rsplit("/", 1))
        else:
            raise SystemExit(f"counter ECO: output {name} differs, which the edit does not cover")
        edit.comment(f"{point} from the patched netlist")
        net = copier.copy(target)
        edit.move([pin], net)
    report.append(f"cone copies: {copier.gates} gates, {copier.inverters} inverters")

    # DEAD LOGIC
    # Cells without loads in the base, such as the clock tree's dummy loads, stay.
    edit.comment("gates left without loads")
    while True:
        dead = [name for name in base.instances
                if base.kind(name) == "logic" and not name.startswith("eco_") and name not in unloaded and
                not any(base.loads.get(net) or net in base.outputs for net in driven(name))]
        if not dead:
            break
        for name in sorted(dead):
            edit.remove(name)

    # The points to copy were chosen on these patterns, so the result is checked again on two seeds more.
    base_values = simulate(base, simulator)
    last = compare(base, base_values, patched_points, patched_values)
    report.append(f"edited base against patched RTL: {len(last)} compared points differ")
    for seed in (7, 8):
        other = Simulator(f"karakul counter interval, seed {seed}")
        other.aliases = dict(simulator.aliases)
        other_last = compare(base, simulate(base, other), patched_points, simulate(patched, other))
        report.append(f"on patterns of seed {seed}: {len(other_last)} compared points differ")
        last = sorted(set(last) | set(other_last))

    # The shift path must not pass through any edited gate.
    shifted = [f"{name}/SI" for (name, pin), net in shift_inputs.items()
               if base.instances[name][1].get("SI") != net or base_values.get(net, 0) != shift_before[(name, pin)]]
    report.append(f"scan inputs changed by the edit: {len(shifted)}")
    report.extend("  changed: " + pin for pin in shifted)
    last += shifted
    report.extend("  differs: " + point for point in last)
    report.append(f"cells added {len(edit.added)}, removed {len(edit.removed)}")
    with open(edit_path, "w") as handle:
        handle.write("# Generated by scripts/counter_eco_edit.py from the base netlist and the patched RTL's netlist.\n")
        handle.write("\n".join(edit.lines) + "\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:3] + report[-3:]))
    if last:
        sys.exit(1)


# Synthesis leaves a few state registers of the request engine without a name, numbered differently in the two
# netlists. Each is paired with the one of the other netlist whose next state then agrees.
def match_unnamed(base, patched, simulator, report):
    def unnamed(netlist):
        return sorted(name for name in netlist.instances
                      if netlist.kind(name) == "register" and re.fullmatch(r"_\d+_", name))
    base_names = unnamed(base)
    patched_names = unnamed(patched)
    best = None
    for choice in itertools.permutations(patched_names, len(base_names)):
        simulator.aliases = {"register:" + new: "register:" + old for old, new in zip(base_names, choice)}
        base_values = simulate(base, simulator)
        patched_values = simulate(patched, simulator)
        agree = sum(base_values[base.instances[old][1]["D"]] == patched_values[patched.instances[new][1]["D"]]
                    for old, new in zip(base_names, choice))
        if best is None or agree > best[0]:
            best = (agree, choice)
    agree, choice = best
    simulator.aliases = {"register:" + new: "register:" + old for old, new in zip(base_names, choice)}
    report.append(f"unnamed registers: {len(base_names)} in the base, {len(patched_names)} in the patched netlist, "
                  f"{agree} paired with equal next states: " +
                  ", ".join(f"{old} = {new}" for old, new in zip(base_names, choice)))
    if agree != len(base_names):
        raise SystemExit("counter ECO: unnamed registers do not pair up")


def find_select(base, values, patched_points, patched_values, points, read_sources, simulator, edit, counter,
                clear, clear_n):
    """Finds the nets that carry this counter's read select, proves their function and adds CLEAR to them.

    A net qualifies when its support is the seven read registers and at most three other sources, and its
    function, over every assignment of that support, is h(hit, others) with h(1, others) constant. Those nets
    must cut every path from the read registers to the counter's points.
    """
    read_nets = [base.instances[name][1]["QN"] for name in read_sources]
    point_nets = {point: base.instances[point.split(" ", 1)[1]][1]["D" if point.startswith("next") else "ENA"]
                  for point in points}
    address = COUNTER_ADDRESSES[counter]
    support = {}

    def support_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            driver = base.driver.get(current)
            if driver is None or driver[0] == "" or base.kind(driver[0]) != "logic":
                support[current] = frozenset([current]) if not current.startswith("1'b") else frozenset()
                stack.pop()
                continue
            outputs = base.output_pins(driver[0])
            inputs = [other for pin, other in base.instances[driver[0]][1].items() if pin not in outputs]
            waiting = [other for other in inputs if other not in support]
            if waiting:
                stack.extend(waiting)
                continue
            merged = frozenset()
            for other in inputs:
                merged |= support[other]
                if len(merged) > 16:
                    break
            support[current] = merged
            stack.pop()
        return support[net]

    def truth_table(net, variables):
        size = 1 << len(variables)
        full = (1 << size) - 1
        table = {}
        for index, variable in enumerate(variables):
            bits = 0
            for row in range(size):
                if row >> index & 1:
                    bits |= 1 << row
            table[variable] = bits
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table:
                stack.pop()
                continue
            if current.startswith("1'b"):
                table[current] = full if current == "1'b1" else 0
                stack.pop()
                continue
            name, output = base.driver[current]
            cell_name, pins = base.instances[name]
            cell = base.cells[base_cell(cell_name)]
            waiting = [pins[pin] for pin in cell["inputs"] if pins.get(pin) not in table]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: table[pins[pin]] for pin in cell["inputs"]}
            names, code = compile_function(cell["outputs"][output])
            table[current] = eval(code, {"MASK": full}, inputs) & full
            stack.pop()
        return table, full

    def qualifies(net):
        variables = sorted(support_of(net))
        if not set(read_nets) <= set(variables) or len(variables) > len(read_nets) + 3:
            return None
        table, full = truth_table(net, variables)
        hit = full ^ table[read_nets[0]]
        for bit in range(6):
            value = full ^ table[read_nets[1 + bit]]
            hit &= value if address >> bit & 1 else full ^ value
        others = [variable for variable in variables if variable not in read_nets]
        selected = None
        depends = False
        for assignment in range(1 << len(others)):
            rows = full
            for index, variable in enumerate(others):
                rows &= table[variable] if assignment >> index & 1 else full ^ table[variable]
            function = table[net] & rows
            if function == hit & rows:
                when_hit, depends = 1, True
            elif function == (full ^ hit) & rows:
                when_hit, depends = 0, True
            elif function == 0:
                when_hit = 0
            elif function == rows:
                when_hit = 1
            else:
                return None
            if selected is None:
                selected = when_hit
            elif selected != when_hit:
                return None
        return selected if depends else None

    # Nets that the read registers reach
    reached = set(read_nets)
    front = list(read_nets)
    while front:
        net = front.pop()
        for name, pin in base.loads.get(net, ()):
            if base.kind(name) != "logic":
                continue
            for output in base.output_pins(name):
                other = base.instances[name][1].get(output)
                if other is not None and other not in reached:
                    reached.add(other)
                    front.append(other)

    # CUT
    cut = {}
    visited = set()
    stack = list(point_nets.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in read_nets:
            return "the read registers reach the counter outside a proven select net; left to the cone copy"
        driver = base.driver.get(net)
        if driver is None or driver[0] == "" or base.kind(driver[0]) != "logic":
            continue
        if net not in reached:
            continue
        when_hit = qualifies(net)
        if when_hit is not None:
            cut[net] = when_hit
            continue
        visited.add(driver[0])
        outputs = base.output_pins(driver[0])
        stack.extend(other for pin, other in base.instances[driver[0]][1].items() if pin not in outputs)

    # Gates between the cut and the points must feed nothing else, or the change would reach other points.
    own_pins = {(point.split(" ", 1)[1], "D" if point.startswith("next") else "ENA") for point in points}
    for name in visited:
        for pin in base.output_pins(name):
            for load in base.loads.get(base.instances[name][1].get(pin), ()):
                if load[0] not in visited and load not in own_pins:
                    return f"gate {name} also feeds {load[0]}; left to the cone copy"

    edit.comment(f"counter {counter}: its read select also takes CLEAR")
    notes = []
    for net, when_hit in sorted(cut.items()):
        loads = {(name, pin) for name, pin in base.loads[net] if name in visited or (name, pin) in own_pins}
        if when_hit:
            selected = edit.cell(f"OR2x2_ASAP7_75t_{FLAVOR}", {"A": net, "B": clear()}, "Y")
        else:
            selected = edit.cell(f"AND2x2_ASAP7_75t_{FLAVOR}", {"A": net, "B": clear_n()}, "Y")
        edit.move(loads, selected)
        notes.append(f"{'OR' if when_hit else 'AND'} on {net}")
    return ", ".join(notes)


def resimulate(base, order, values, loads, value):
    local = {}
    for name in order:
        cell_name, pins = base.instances[name]
        cell = base.cells[base_cell(cell_name)]
        inputs = {}
        for pin in cell["inputs"]:
            source = pins.get(pin)
            if (name, pin) in loads:
                inputs[pin] = value
            else:
                inputs[pin] = local.get(source, values.get(source, 0))
        for pin, function in cell["outputs"].items():
            if pin in pins and function:
                names, code = compile_function(function)
                local[pins[pin]] = eval(code, {"MASK": MASK}, inputs) & MASK
    return local


def simulate_cone(base, order, values, gates, new_net):
    values = dict(values)
    driver = base.driver[new_net][0]
    cell_name, pins = base.instances[driver]
    cell = base.cells[base_cell(cell_name)]
    names, code = compile_function(cell["outputs"]["Y"])
    values[new_net] = eval(code, {"MASK": MASK}, {pin: values.get(pins[pin], 0) for pin in cell["inputs"]}) & MASK
    for name in order:
        cell_name, pins = base.instances[name]
        cell = base.cells[base_cell(cell_name)]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            if pin in pins and function:
                names, code = compile_function(function)
                values[pins[pin]] = eval(code, {"MASK": MASK}, inputs) & MASK
    return values


class ConeCopy:
    def __init__(self, base, base_values, patched, patched_values, edit):
        self.base = base
        self.patched = patched
        self.patched_values = patched_values
        self.base_values = base_values
        self.edit = edit
        self.known = {}
        self.gates = 0
        self.inverters = 0
        # Only register outputs, ports and macro outputs are reused, so that every copied cone is the patched
        # netlist's own logic and equal to it by construction. A net reused by its simulated function alone
        # once differed from the patched one in states that no random pattern reached.
        for net, value in base_values.items():
            driver = base.driver.get(net)
            if driver is None or (driver[0] and base.kind(driver[0]) == "logic"):
                continue
            # The test ports held low would stand in for any net that these patterns never set.
            if net in HELD_LOW or any(part in (0, MASK) for part in value):
                continue
            self.known.setdefault(value, net)
        self.mapped = {}

    def copy(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            value = self.patched_values.get(current, (0, 0))
            if value in self.known:
                self.mapped[current] = self.known[value]
                stack.pop()
                continue
            complement = tuple(MASK ^ part for part in value)
            if complement in self.known:
                inverted = self.edit.cell(f"INVx1_ASAP7_75t_{FLAVOR}", {"A": self.known[complement]}, "Y")
                self.inverters += 1
                self.known[value] = inverted
                self.mapped[current] = inverted
                stack.pop()
                continue
            driver = self.patched.driver.get(current)
            if driver is None or driver[0] == "" or self.patched.kind(driver[0]) != "logic":
                raise SystemExit(f"counter ECO: patched net {current} has no counterpart in the base")
            name, output = driver
            cell_name, pins = self.patched.instances[name]
            outputs = self.patched.output_pins(name)
            inputs = [other for pin, other in pins.items() if pin not in outputs]
            waiting = [other for other in inputs if other not in self.mapped and not other.startswith("1'b")]
            if waiting:
                stack.extend(waiting)
                continue
            if len([pin for pin in outputs if pin in pins]) != 1:
                raise SystemExit(f"counter ECO: {cell_name} {name} has several outputs in the copied cone")
            connections = {pin: self.mapped.get(other, other) for pin, other in pins.items() if pin not in outputs}
            copied = self.edit.cell(re.sub(r"_ASAP7_75t_[A-Z]+$", f"_ASAP7_75t_{FLAVOR}", cell_name),
                                    connections, output)
            self.gates += 1
            self.mapped[current] = copied
            stack.pop()
        return self.mapped[net]


if __name__ == "__main__":
    main()
