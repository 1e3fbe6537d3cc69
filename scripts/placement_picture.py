import argparse
import collections
import itertools
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

# UNITS
# Instance names are matched without their escapes, longest prefix first.
UNITS = (
    ("aligner and deskew", "#1f77b4", ("receive[", "aligner.")),
    ("injector", "#ff7f0e", ("injector.",)),
    ("syndrome", "#2ca02c", ("analyzer.syndrome_unit.",)),
    ("key equation", "#d62728", ("analyzer.key_equation_unit.",)),
    ("Chien search", "#9467bd", ("analyzer.chien_unit.",)),
    ("tally and log", "#8c564b", ("analyzer.tally_unit.", "analyzer.logger_unit.")),
    ("configuration", "#e377c2", ("config_unit.",)),
    ("transmit FIFO", "#17becf", ("tx_fifo.",)),
)
CLOCK_ROOTS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk")
TREE_MASTERS = ("BUF", "INV", "CKINV", "ICG")
REPAIR_PREFIXES = ("hold", "eco_hold_", "wire", "load_slew", "rebuffer", "split", "input", "output")
UNMATCHED_SHARE_MAX = 0.05             # of the logic cells

# PICTURE
PICTURE_PIXELS = 900
CORE_TREE_COLOR = "#000000"
LOCAL_TREE_COLOR = "#707070"
LEAF_LINE_COLOR = "#808080"
REPAIR_COLOR = "#b0b0b0"
OTHER_COLOR = "#dcdcdc"
HIGHLIGHT_COLOR = "#ffff00"
HIGHLIGHT_SIZE = 4.0                   # um
LEGEND_TEXT = 3.5                      # um
STROKE_FONT = 2


def plain(name):
    return name.replace("\\", "")


def unit_by_name(name):
    matches = [(len(prefix), index) for index, (_, _, prefixes) in enumerate(UNITS)
               for prefix in prefixes if name.startswith(prefix)]
    return max(matches)[1] if matches else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


# Follows a clock from its port through buffers, inverters and clock gates. Each register is paired with
# the nearest gate above it.
def trace_tree(block, root):
    cells = []
    nets = []
    gate_of = {}
    pending = [(block.findBTerm(root).getNet(), None)]
    while pending:
        net, gate = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if inst.getMaster().getName().startswith(TREE_MASTERS) and iterm.getMTerm().getName() in ("A", "CLK"):
                cells.append(inst)
                below = inst.getName() if inst.getMaster().getName().startswith("ICG") else gate
                pending.extend((output, below) for output in outputs(inst))
            elif gate is not None:
                gate_of[inst.getName()] = gate
    return cells, nets, gate_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--highlight", metavar="NAMES", help="file of instance names, one a line")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() != "CORE_SPACER":
            cells.append(inst)
    names = [inst.getName() for inst in cells]
    logic = [inst.getMaster().getType() == "CORE" for inst in cells]
    registers = [inst.getMaster().isSequential() for inst in cells]

    # CLOCK TREES
    tree_kind = {}
    clock_nets = set()
    gate_of = {}
    for root in CLOCK_ROOTS:
        tree_cells, tree_nets, gates = trace_tree(block, root)
        for inst in tree_cells:
            tree_kind[inst.getName()] = "core" if root == "core_clk" else "local"
        clock_nets.update(net.getName() for net in tree_nets)
        gate_of.update(gates)
        if root == "core_clk":
            core_nets = tree_nets

    # CONNECTIONS
    # Clock, scan enable and scan input pins are left out, so that neither the tree nor the chains carry a
    # unit from one block of logic to another.
    driver_of = {}
    for number, inst in enumerate(cells):
        for net in outputs(inst):
            driver_of[net.getName()] = number

    fanin = [[] for _ in cells]
    fanout = [[] for _ in cells]
    for number, inst in enumerate(cells):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or iterm.getSigType() == "CLOCK":
                continue
            if net.getName() in clock_nets or (registers[number] and iterm.getMTerm().getName() in ("SE", "SI")):
                continue
            driver = driver_of.get(net.getName())
            if driver is not None:
                fanin[number].append(driver)
                fanout[driver].append(number)

    # UNITS BY NAME
    # A register behind a clock gate takes the gate's unit. Synthesis names a register after the wire that
    # it drives, and that can be the input port of the next unit (the syndrome accumulators are named
    # analyzer.key_equation_unit.in_syndromes), but the gate is always inside the register's own unit.
    unit = [None] * len(cells)
    repair = [False] * len(cells)
    for number, name in enumerate(names):
        if not logic[number]:
            continue
        if plain(name).startswith(REPAIR_PREFIXES) and name not in tree_kind:
            repair[number] = True
            continue
        unit[number] = unit_by_name(plain(gate_of.get(name, name)))
    named = [value is not None for value in unit]

    # UNITS BY CONNECTION
    # A register named at the top or analyzer level (aligned_data, analyzer.log_count) takes the unit of the
    # registers in its input cone. Then a logic cell takes the unit of the nearest register, gate or macro
    # that it feeds, and what is left takes the unit of its drivers. Repair buffers pass a unit on but are
    # drawn without one.
    for number in range(len(cells)):
        if not registers[number] or unit[number] is not None or not logic[number] or repair[number]:
            continue
        seen = {number}
        frontier = [number]
        votes = collections.Counter()
        while frontier and not votes:
            following = []
            for current in frontier:
                for other in fanin[current]:
                    if other not in seen:
                        seen.add(other)
                        if named[other]:
                            votes[unit[other]] += 1
                        elif not registers[other]:
                            following.append(other)
            frontier = following
        if votes:
            unit[number] = votes.most_common(1)[0][0]

    for inst in macros:
        macro_unit = unit_by_name(plain(inst.getName()))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getName() in clock_nets:
                continue
            driver = driver_of.get(net.getName())
            if driver is not None and unit[driver] is None and logic[driver] and not registers[driver]:
                unit[driver] = macro_unit

    def spread(neighbours):
        frontier = [number for number in range(len(cells)) if unit[number] is not None]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for number in frontier:
                for other in neighbours[number]:
                    if unit[other] is None and logic[other] and not registers[other]:
                        votes[other][unit[number]] += 1
            for other, counter in votes.items():
                unit[other] = counter.most_common(1)[0][0]
            frontier = list(votes)

    spread(fanin)
    spread(fanout)

    # COUNTS
    by_name = collections.Counter()
    by_connection = collections.Counter()
    unmatched = 0
    for number, name in enumerate(names):
        if not logic[number] or name in tree_kind or repair[number]:
            continue
        if unit[number] is None:
            unmatched += 1
        elif named[number]:
            by_name[unit[number]] += 1
        else:
            by_connection[unit[number]] += 1
    logic_cells = unmatched + sum(by_name.values()) + sum(by_connection.values())

    print(f"{'cells':20} {'by name':>8} {'by net':>8} {'total':>8}")
    for index, (title, _, _) in enumerate(UNITS):
        print(f"{title:20} {by_name[index]:8d} {by_connection[index]:8d} {by_name[index] + by_connection[index]:8d}")
    print(f"{'no unit':20} {'':17} {unmatched:8d}")
    print(f"{'core_clk tree':20} {'':17} {list(tree_kind.values()).count('core'):8d}")
    print(f"{'lane and tx trees':20} {'':17} {list(tree_kind.values()).count('local'):8d}")
    print(f"{'repair buffers':20} {'':17} {sum(repair):8d}")
    print(f"{'taps and ties':20} {'':17} {logic.count(False):8d}")
    if logic_cells == 0 or unmatched > UNMATCHED_SHARE_MAX * logic_cells:
        sys.exit(f"FAIL {unmatched} of {logic_cells} logic cells are in no unit")

    # HIGHLIGHTED CELLS
    highlighted = []
    if args.highlight:
        with open(args.highlight) as handle:
            wanted = [line.strip() for line in handle if line.strip()]
        by_plain_name = {plain(name): number for number, name in enumerate(names)}
        for name in wanted:
            number = by_plain_name.get(plain(name))
            if number is None:
                print(f"highlight: no cell {name}")
            else:
                highlighted.append(cells[number])
        print(f"highlight: {len(highlighted)} of {len(wanted)} cells found")
        if not highlighted:
            sys.exit(f"FAIL no cell of {args.highlight} is in the database")

    # LAYERS
    layout = kdb.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell(block.getName())
    styles = []

    def layer(color, fill=True, width=1, frame=None):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, color, frame or color, fill, width))
        return index

    other_layer = layer(OTHER_COLOR)
    repair_layer = layer(REPAIR_COLOR)
    unit_layers = [layer(color) for _, color, _ in UNITS]
    leaf_line_layer = layer(LEAF_LINE_COLOR, fill=False)
    local_tree_layer = layer(LOCAL_TREE_COLOR)
    core_tree_layer = layer(CORE_TREE_COLOR)
    tree_line_layer = layer(CORE_TREE_COLOR, fill=False)
    macro_layer = layer("#000000", fill=False, width=2)
    highlight_layer = layer(HIGHLIGHT_COLOR, width=2, frame="#000000")
    text_layer = layer("#000000", fill=False)
    die_layer = layer("#000000", fill=False, width=2)

    def box_of(inst):
        box = inst.getBBox()
        return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def label(string, x, y, size, vertical=False, centred=True):
        text = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if vertical else kdb.Trans.R0, x, y))
        text.size = int(size * micron)
        text.font = STROKE_FONT
        text.halign = kdb.Text.HAlignCenter if centred else kdb.Text.HAlignLeft
        text.valign = kdb.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

    # CELLS
    for number, inst in enumerate(cells):
        kind = tree_kind.get(names[number])
        if kind == "core":
            target = core_tree_layer
        elif kind == "local":
            target = local_tree_layer
        elif repair[number]:
            target = repair_layer
        elif unit[number] is not None:
            target = unit_layers[unit[number]]
        else:
            target = other_layer
        top.shapes(target).insert(box_of(inst))

    # CORE CLOCK TREE
    # A net is drawn from its driver to every buffer and gate that it drives. Its registers get a single line
    # to the centre of their bounding box, because a line to each of them would cover the cells.
    for net in core_nets:
        source = None
        for bterm in net.getBTerms():
            placed, x, y = bterm.getFirstPinLocation()
            if placed:
                source = kdb.Point(x, y)
        register_box = kdb.Box()
        sinks = []
        for iterm in net.getITerms():
            point = kdb.Point(*centre(iterm.getInst()))
            if iterm.isOutputSignal():
                source = point
            elif iterm.getInst().getName() in tree_kind:
                sinks.append(point)
            else:
                register_box += point
        if source is None:
            continue
        for point in sinks:
            top.shapes(tree_line_layer).insert(kdb.Edge(source, point))
        if not register_box.empty():
            top.shapes(leaf_line_layer).insert(kdb.Edge(source, register_box.center()))

    root = block.findBTerm("core_clk")
    placed, x, y = root.getFirstPinLocation()
    marker = int(3 * micron)
    top.shapes(core_tree_layer).insert(kdb.Polygon([kdb.Point(x, y - marker), kdb.Point(x + 2 * marker, y),
                                                     kdb.Point(x, y + marker)]))
    label("core_clk", x + 3 * marker, y, LEGEND_TEXT, centred=False)

    # MACROS
    # The name is broken after a dot, in the grouping that allows the largest letters. A letter of the stroke
    # font is about 0.85 of the text size wide, and a line takes 1.5 of it.
    for inst in macros:
        box = box_of(inst)
        top.shapes(macro_layer).insert(box)
        vertical = box.height() > box.width()
        along = max(box.width(), box.height()) / micron
        across = min(box.width(), box.height()) / micron
        parts = [part + "." for part in plain(inst.getName()).split(".")]
        parts[-1] = parts[-1][:-1]
        best = None
        for breaks in itertools.product((False, True), repeat=len(parts) - 1):
            lines = [parts[0]]
            for part, new_line in zip(parts[1:], breaks):
                if new_line:
                    lines.append(part)
                else:
                    lines[-1] += part
            size = min(along / max(map(len, lines)), 0.85 * across / (1.5 * len(lines)), 4.0)
            if best is None or size > best[0]:
                best = (size, lines)
        size, lines = best
        middle = box.center()
        label("\n".join(lines), middle.x, middle.y, size, vertical)

    # HIGHLIGHTS
    half = int(HIGHLIGHT_SIZE * micron / 2)
    for inst in highlighted:
        x, y = centre(inst)
        top.shapes(highlight_layer).insert(kdb.Box(x - half, y - half, x + half, y + half))

    # DIE AND LEGEND
    die = block.getDieArea()
    die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    top.shapes(die_layer).insert(die_box)

    entries = [(unit_layers[index], title) for index, (title, _, _) in enumerate(UNITS)]
    entries += [(core_tree_layer, "core_clk tree"), (local_tree_layer, "lane and tx trees"),
                (repair_layer, "repair buffers"), (other_layer, "taps, ties, no unit"), (macro_layer, "macro")]
    if highlighted:
        entries.append((highlight_layer, "highlighted"))
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    swatch = int(LEGEND_TEXT * micron)
    for position, (target, title) in enumerate(entries):
        x = die_box.left + (position // rows) * die_box.width() // columns
        y = die_box.bottom - (position % rows + 1) * int(1.6 * swatch)
        top.shapes(target).insert(kdb.Box(x, y, x + swatch, y + swatch))
        label(title, x + int(1.5 * swatch), y + swatch // 2, LEGEND_TEXT, centred=False)

    # IMAGE
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color, frame, fill, width in styles:
        info = layout.get_info(index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(color[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = top.bbox().enlarged(int(2 * micron), int(2 * micron))
    view.save_image_with_options(args.picture, PICTURE_PIXELS, PICTURE_PIXELS, 0, 2, 0,
                                 extent.to_dtype(layout.dbu), False)
    print(f"wrote {args.picture}")


if __name__ == "__main__":
    main()
