import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 3.0                     # model arcs against the block's own timing
CORNERS = ("SS", "TT", "FF")
TIMING_MODE = "func"                   # the mode that the timing models are written in
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")

# SDC commands that the timing model leaves out, and those that it keeps. Any other command is refused.
MODEL_DROPS = {"set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
               "set_timing_derate", "set_clock_uncertainty", "set_max_transition", "set_max_capacitance",
               "set_max_fanout"}
MODEL_KEEPS = {"current_design", "create_clock", "create_generated_clock", "set_propagated_clock",
               "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_case_analysis",
               "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing"}

failures = []


# A check that cannot run ends with status 2, apart from the findings' status 1.
def cannot_run(message):
    print(f"check_views: {message}", file=sys.stderr)
    sys.exit(2)


def session(step, views_dir, database, settings):
    environment = dict(os.environ, CHECK_VIEWS_STEP=step, CHECK_VIEWS_DIR=views_dir, CHECK_VIEWS_DB=database,
                       **settings)
    threads = environment.get("THREADS", "1")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, TCL],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        cannot_run(f"the {step} session {settings} failed")
    return [line.split("\t") for line in result.stdout.splitlines() if "\t" in line]


def view_path(views_dir, name):
    path = os.path.join(views_dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        cannot_run(f"{path} is missing or empty")
    return path


def logical_lines(path):
    lines = []
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append((number, pending + line))
            pending = ""
    if pending:
        cannot_run(f"{path} ends inside a continued line")
    return lines


# ABSTRACT
def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    section = None
    for number, line in logical_lines(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY",
                       "SITE", "USE", "SHAPE", "MACRO") or keyword.startswith("ANTENNA"):
            continue
        if keyword == "UNITS":
            section = "units"
        elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and len(words) == 2:
            pin = pins.setdefault(words[1], {"direction": None, "shapes": set()})
            section = "pin"
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) >= 5:
            if section == "port":
                coordinates = [float(word) for word in words[1:5]]
                pin["shapes"].add((layer,) + tuple(coordinates))
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section == "pin" and len(words) > 1:
                pin = None
                section = None
            else:
                section = None
        else:
            cannot_run(f"{path} line {number} cannot be parsed: {line.strip()}")
    if size is None:
        cannot_run(f"{path} gives no SIZE")
    return size, origin, pins


def check_lef(path, layout):
    size, origin, lef_pins = read_lef(path)
    die = [row for row in layout if row[0] == "die"]
    if len(die) != 1:
        cannot_run("the layout session gave no die area")
    units, x_min, y_min, x_max, y_max = (int(value) for value in die[0][1:])
    width, height = (x_max - x_min) / units, (y_max - y_min) / units
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        failures.append(f"LEF outline {size[0]} x {size[1]} um, the database's {width} x {height} um")

    database_pins = {}
    for _, name, direction, layer, *box in (row for row in layout if row[0] == "pin"):
        pin = database_pins.setdefault(name, {"direction": direction, "shapes": set()})
        left, bottom, right, top = (int(value) for value in box)
        pin["shapes"].add((layer, left - x_min, bottom - y_min, right - x_min, top - y_min))
    for name in sorted(set(database_pins) - set(lef_pins)):
        failures.append(f"LEF pin {name} is missing")
    for name in sorted(set(lef_pins) - set(database_pins)):
        failures.append(f"LEF pin {name} is not a port of the database")
    for name in sorted(set(lef_pins) & set(database_pins)):
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != database_pins[name]["direction"]:
            failures.append(f"LEF pin {name} is {lef_pin['direction']}, "
                            f"the database's {database_pins[name]['direction']}")
        shapes = {(layer, *(round((value - offset) * units) for value, offset in zip(box, origin * 2)))
                  for layer, *box in lef_pin["shapes"]}
        if shapes != database_pins[name]["shapes"]:
            extra = sorted(shapes - database_pins[name]["shapes"])
            missing = sorted(database_pins[name]["shapes"] - shapes)
            failures.append(f"LEF pin {name} has {describe(extra, units)} where the database has "
                            f"{describe(missing, units)}")
    return database_pins


def describe(shapes, units):
    if not shapes:
        return "nothing"
    layer, *box = shapes[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} ({', '.join(f'{value / units:g}' for value in box)}){more}"


# TIMING MODELS
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def read_liberty(path):
    root = Group("file", "")
    stack = [root]
    for number, line in logical_lines(path):
        text = line.strip()
        if not text:
            continue
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', text)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if opened:
            group = Group(opened.group(1), opened.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif re.fullmatch(r'\}\s*;?', text):
            if len(stack) == 1:
                cannot_run(f"{path} line {number} closes a group that was never opened")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            cannot_run(f"{path} line {number} cannot be parsed: {text}")
    if len(stack) != 1:
        cannot_run(f"{path} ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text.replace('"', " "))]


def table_value(group, load):
    values = numbers(group.attributes["values"])
    if len(values) == 1:
        return values[0]
    axis = numbers(group.attributes["index_1"])
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError(f"table of {len(values)} values on {len(axis)} loads")
    upper = next((index for index, value in enumerate(axis) if value >= load), len(axis) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (load - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def model_pins(path, corner, design, cell):
    library = [group for group in read_liberty(path).children if group.kind == "library"]
    if len(library) != 1:
        cannot_run(f"{path} holds no single library")
    if library[0].name != f"{design}_{corner}":
        failures.append(f"{corner} model is named {library[0].name}")
    cells = [group for group in library[0].children if group.kind == "cell" and group.name == cell]
    if len(cells) != 1:
        cannot_run(f"{path} holds no cell {cell}, the abstract's macro")
    pins = {}
    groups = list(cells[0].children)
    while groups:
        group = groups.pop()
        if group.kind == "bus":
            groups.extend(group.children)
        if group.kind != "pin":
            continue
        arcs = {}
        for timing in (child for child in group.children if child.kind == "timing"):
            tables = {child.kind: child for child in timing.children}
            arcs[(timing.attributes.get("timing_type"), timing.attributes.get("related_pin"))] = tables
        pins[group.name] = {"direction": group.attributes.get("direction"),
                            "capacitance": float(group.attributes.get("capacitance", "0")), "arcs": arcs}
    return pins


# CONSTRAINTS
def read_commands(views_dir, mode):
    path = view_path(views_dir, f"{mode}.sdc")
    commands = []
    readable = True
    for number, line in logical_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        outside = re.search(r'(?:^|\s)(/[^\s\]}]+)', text)
        if command == "source":
            failures.append(f"{mode}.sdc sources {text.split()[1] if len(text.split()) > 1 else 'a file'}")
            readable = False
        elif outside:
            failures.append(f"{mode}.sdc line {number} names {outside.group(1)}, outside the views")
            readable = False
        elif command not in MODEL_DROPS | MODEL_KEEPS:
            failures.append(f"{mode}.sdc line {number} is not a constraint that the check knows ({command})")
            readable = False
        commands.append((command, text))
    return commands, readable


def check_constraints(mode, rows):
    for row in rows:
        if row[0] == "message":
            failures.append(f"{mode}.sdc does not read cleanly against the netlist view ({row[1]})")
    unconstrained = [row[1] for row in rows if row[0] == "unconstrained"]
    count = max([len(unconstrained)] + [int(row[1]) for row in rows if row[0] == "unconstrained_count"])
    if count:
        failures.append(f"{mode}.sdc leaves {count} endpoints unconstrained, "
                        f"{', '.join(unconstrained[:3]) or 'unnamed'} among them")
    if not any(row[0] == "checked" for row in rows):
        cannot_run(f"the {mode} constraints session ended early")


def sampled_ports(commands, database_pins, model):
    clocks = set()
    skipped = set()
    for command, text in commands:
        named = set()
        for braced, bare in re.findall(r'get_ports (?:\{([^}]*)\}|([^\s\[\]{}]+))', text):
            named |= set((braced or bare).split())
        if command == "create_clock":
            clocks |= named
        if command in ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
                       "set_multicycle_path", "set_disable_timing"):
            skipped |= named
    groups = {}
    for name, pin in database_pins.items():
        if name in clocks | skipped or pin["direction"] == "INOUT":
            continue
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        groups.setdefault(base, []).append((index, name))
    ports = []
    for base, members in sorted(groups.items()):
        members.sort()
        for index in sorted({0, len(members) // 2, len(members) - 1}):
            name = members[index][1]
            pin = model.get(name)
            if pin is None:
                continue
            wanted = ("setup_rising", "hold_rising") if pin["direction"] == "input" else ("rising_edge",)
            related = sorted({clock for kind, clock in pin["arcs"] if kind in wanted})
            if len(related) != 1 or any(kind not in wanted for kind, _ in pin["arcs"]):
                failures.append(f"SS model gives {name} arcs {sorted(pin['arcs'])}, which the check cannot time")
                continue
            ports.append((pin["direction"], name, related[0]))
    return ports


def compare_timing(corner, model, rows, ports):
    measured = {(row[1], row[2], row[3]): row[4] for row in rows if row[0] == "arc"}
    largest = 0.0
    for direction, port, clock in ports:
        pin = model.get(port)
        if pin is None:
            continue
        if direction == "input":
            expected = [(kind, edge, pin["arcs"].get((f"{kind}_rising", clock), {}).get(f"{edge}_constraint"))
                        for kind in ("setup", "hold") for edge in ("rise", "fall")]
        else:
            expected = [("delay", edge, pin["arcs"].get(("rising_edge", clock), {}).get(f"cell_{edge}"))
                        for edge in ("rise", "fall")]
        for kind, edge, table in expected:
            block = measured.get((port, kind, edge))
            if block is None:
                cannot_run(f"the {corner} session gave no {kind} for {port}")
            if table is None or block == "none":
                failures.append(f"{corner} model {kind} {edge} at {port} is "
                                f"{'missing' if table is None else 'there'}, the block has "
                                f"{'no path' if block == 'none' else 'a path'}")
                continue
            value = table_value(table, pin["capacitance"])
            difference = value - float(block)
            largest = max(largest, abs(difference))
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} model {kind} {edge} at {port} is {value:.1f} ps and differs from the "
                                f"block's {float(block):.1f} ps by {difference:+.1f} ps")
    return largest


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: check_views.py VIEWS_DIR DATABASE")
    views_dir, database = sys.argv[1], sys.argv[2]
    design = os.environ.get("DESIGN", "")
    block_dir = os.path.join(os.environ.get("FLOW_DIR", ""), design)
    modes = sorted(name[:-4] for name in os.listdir(block_dir) if name.endswith(".sdc"))
    if not design or not modes:
        cannot_run(f"no constraints found in {block_dir}")
    if not os.path.isfile(database):
        cannot_run(f"{database} is missing")
    for name in (f"{design}.v", f"{design}.spef"):
        view_path(views_dir, name)

    layout = session("layout", views_dir, database, {})
    database_pins = check_lef(view_path(views_dir, f"{design}.lef"), layout)

    # The cell is the abstract's macro, which is the top module's name in every grade.
    with open(view_path(views_dir, f"{design}.lef")) as handle:
        macro = re.search(r"^MACRO (\S+)", handle.read(), re.M)
    if macro is None:
        cannot_run(f"{design}.lef holds no macro")
    models = {corner: model_pins(view_path(views_dir, f"{design}_{corner}.lib"), corner, design, macro.group(1))
              for corner in CORNERS}
    for corner, model in models.items():
        for name in sorted(set(database_pins) - set(model)):
            failures.append(f"{corner} model has no pin {name}")
        for name in sorted(set(model) - set(database_pins)):
            failures.append(f"{corner} model has a pin {name} that the database lacks")

    commands = {}
    readable = {}
    for mode in modes:
        commands[mode], readable[mode] = read_commands(views_dir, mode)
    if TIMING_MODE not in commands:
        cannot_run(f"no {TIMING_MODE} constraints to time the models in")
    ports = sampled_ports(commands[TIMING_MODE], database_pins, models["SS"])

    scratch = tempfile.mkdtemp(prefix="check_views_", dir=os.environ.get("TMPDIR"))
    model_constraints = os.path.join(scratch, "model.sdc")
    with open(model_constraints, "w") as handle:
        handle.writelines(text + "\n" for command, text in commands[TIMING_MODE] if command in MODEL_KEEPS)
    port_list = os.path.join(scratch, "ports.txt")
    with open(port_list, "w") as handle:
        handle.writelines(f"{direction} {{{port}}} {clock}\n" for direction, port, clock in ports)

    jobs = {}
    with ThreadPoolExecutor(max_workers=3) as pool:
        for corner in CORNERS:
            jobs[("timing", corner)] = pool.submit(session, "timing", views_dir, database, {
                "CHECK_VIEWS_CORNER": corner, "CHECK_VIEWS_CONSTRAINTS": model_constraints,
                "CHECK_VIEWS_PORTS": port_list})
        for mode in modes:
            if readable[mode]:
                jobs[("constraints", mode)] = pool.submit(session, "constraints", views_dir, database, {
                    "CHECK_VIEWS_CORNER": "SS", "CHECK_VIEWS_CONSTRAINTS": os.path.join(views_dir, f"{mode}.sdc")})

    largest = {}
    for corner in CORNERS:
        rows = jobs[("timing", corner)].result()
        for row in rows:
            if row[0] == "spef":
                failures.append(f"SPEF does not match the database at {corner} ({row[1]})")
        largest[corner] = compare_timing(corner, models[corner], rows, ports)
    for mode in modes:
        if readable[mode]:
            check_constraints(mode, jobs[("constraints", mode)].result())

    print(f"{len(database_pins)} ports in the abstract, {len(ports)} timed, constraints {', '.join(modes)}")
    for corner in CORNERS:
        print(f"{corner} model against the block: largest difference {largest[corner]:.2f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run(f"{type(error).__name__}: {error}")
