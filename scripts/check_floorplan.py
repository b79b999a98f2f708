# ============================================================================
# check_floorplan.py: placed floorplan and scan chains against targets
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

import odb


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.failed = []

    def record(self, rule, problems, note=""):
        if problems:
            self.failed.append(rule)
            print(f"check {rule}: FAIL ({len(problems)})")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... {len(problems) - 20} more")
        else:
            print(f"check {rule}: PASS{' ' + note if note else ''}")


# ----------------------------------------------------------------------------
# Names and geometry
# ----------------------------------------------------------------------------
def glob_regex(pattern):
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def matches(name, patterns):
    return any(glob_regex(pattern).match(name) for pattern in patterns)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def is_placed(inst):
    return inst.getPlacementStatus() not in ("NONE", "UNPLACED")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def is_register(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def load_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def read_settings(paths):
    values = {}
    tcl = re.compile(r"^\s*set\s+(\w+)\s+(\S+)")
    make = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = tcl.match(line) or make.match(line)
                if found:
                    values[found.group(1)] = found.group(2)
    return values


# ----------------------------------------------------------------------------
# Settings and routing layers
# ----------------------------------------------------------------------------
def check_settings(results, targets):
    problems = []
    try:
        values = read_settings(targets.get("settings", []))
    except OSError as error:
        results.record("settings", [f"cannot read settings: {error}"])
        return
    for key, expected in targets.get("expected_settings", {}).items():
        if key not in values:
            problems.append(f"{key} is not set")
        elif str(values[key]) != str(expected):
            problems.append(f"{key} is {values[key]}, target {expected}")
    results.record("settings", problems)


def check_layers(results, block, targets):
    tech = block.getDb().getTech()
    problems = []
    level = block.getMaxRoutingLayer()
    target = tech.findLayer(targets["max_routing_layer"])
    if level <= 0 or level > tech.getRoutingLayerCount() - 1:
        problems.append("no signal routing layers are stored in the database")
    elif tech.findRoutingLayer(level).getName() != target.getName():
        problems.append(f"max routing layer {tech.findRoutingLayer(level).getName()}, "
                        f"target {target.getName()}")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > target.getRoutingLevel():
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")

    supply_top = tech.findLayer(targets["top_supply_layer"])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        highest = 0
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None:
                    highest = max(highest, layer.getRoutingLevel())
        if highest > supply_top.getRoutingLevel():
            problems.append(f"{net.getName()} straps reach {tech.findRoutingLayer(highest).getName()}")
    results.record("routing_layers", problems)


# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------
def check_utilization(results, floorplan_block, targets):
    if "utilization_pct" not in targets:
        return
    if floorplan_block is None:
        results.record("utilization", ["the floorplan database is needed (--floorplan-db)"])
        return
    block = floorplan_block
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts())
    percent = 100.0 * area / (core.dx() * core.dy())
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tol"]
    problems = []
    if abs(percent - target) > tolerance:
        problems.append(f"{percent:.1f}% against {target}% +/- {tolerance}")
    results.record("utilization", problems, f"({percent:.1f}%)")


# ----------------------------------------------------------------------------
# Macros: count, orientation, row, channels and keep-outs
# ----------------------------------------------------------------------------
def macro_sort_key(inst):
    digits = re.findall(r"\d+", inst.getName())
    return (int(digits[-1]) if digits else 0, inst.getName())


def check_macros(results, block, targets):
    rules = targets["macros"]
    macros = sorted((inst for inst in block.getInsts()
                     if inst.getMaster().getName() == rules["master"]), key=macro_sort_key)
    problems = []
    if len(macros) != rules["count"]:
        problems.append(f"{len(macros)} instances of {rules['master']}, target {rules['count']}")
    for inst in macros:
        if not inst.isFixed():
            problems.append(f"{inst.getName()} is not fixed")
        for pattern, orientation in rules["orientations"]:
            if matches(inst.getName(), [pattern]):
                if inst.getOrient() != orientation:
                    problems.append(f"{inst.getName()} is {inst.getOrient()}, target {orientation}")
                break
    results.record("macro_orientation", problems)

    if rules.get("one_row"):
        problems = []
        boxes = [inst.getBBox() for inst in macros]
        if len({box.yMin() for box in boxes}) > 1:
            problems.append("macros do not share one row")
        for left, right, box_left, box_right in zip(macros, macros[1:], boxes, boxes[1:]):
            channel = microns(block, box_right.xMin() - box_left.xMax())
            if channel < 0 or channel > rules["max_channel"]:
                problems.append(f"channel {left.getName()} to {right.getName()} is {channel:.3f} um")
        results.record("macro_row", problems)

    halo = round(rules["halo"] * block.getDbUnitsPerMicron())
    keepouts = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
                for box in (inst.getBBox() for inst in macros)]
    if rules.get("row_keepout") and macros:
        first, last = macros[0].getBBox(), macros[-1].getBBox()
        keepouts.append((first.xMin() - halo, first.yMin() - halo, last.xMax() + halo, first.yMax() + halo))
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not is_placed(inst):
            continue
        box = inst.getBBox()
        if any(overlaps(box, *keepout) for keepout in keepouts):
            problems.append(f"{inst.getName()} lies in a macro keep-out")
    results.record("keepouts", problems)


# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
def pin_edges(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() >= die.yMax():
                edges.add("north")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
    return edges


def pin_x(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return centre(box)[0]


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pins(results, block, targets):
    problems = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        sides = [edge for edge, patterns in targets["pins"].items() if matches(name, patterns)]
        if len(sides) != 1:
            problems.append(f"{name} matches {len(sides)} pin rules")
            continue
        if not bterm.getBPins():
            problems.append(f"{name} has no pin")
            continue
        edges = pin_edges(block, bterm)
        if edges != {sides[0]}:
            problems.append(f"{name} is on {sorted(edges) or 'no edge'}, target {sides[0]}")
    results.record("pin_sides", problems)

    width = block.getDieArea().dx()
    problems = []
    for group in targets.get("pin_groups", []):
        first, last = group.get("range", [None, None])
        for index in ([None] if first is None else range(first, last + 1)):
            patterns = [pattern.replace("{k}", str(index)) for pattern in group["ports"]]
            names = [bterm for bterm in signal_bterms(block) if matches(bterm.getName(), patterns)]
            label = " ".join(patterns)
            if not names:
                problems.append(f"{label} matches no port")
                continue
            positions = [pin_x(bterm) for bterm in names]
            middle = (min(positions) + max(positions)) / 2
            offset_index, divisor = group["centre"]
            expected = ((index or 0) + offset_index) / divisor * width
            offset = microns(block, middle - expected)
            if abs(offset) > group["tolerance"]:
                problems.append(f"{label} centred {offset:+.2f} um from target")
    free = targets.get("pin_free")
    if free:
        limit = width - free["from_east"] * block.getDbUnitsPerMicron()
        for bterm in signal_bterms(block):
            if free["edge"] in pin_edges(block, bterm) and pin_x(bterm) > limit:
                problems.append(f"{bterm.getName()} lies in the free east end of the {free['edge']} edge")
    if "pin_groups" in targets or free:
        results.record("pin_positions", problems)


# ----------------------------------------------------------------------------
# Trace port cells
# ----------------------------------------------------------------------------
def trace_port_cells(block, rules, ports, problems):
    """Port buffer, ready gate and registers of each trace port, as (port, role, inst)."""
    cells = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        if not matches(name, ports) or bterm.getNet() is None:
            continue
        loads = bterm.getNet().getITerms()
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            problems.append(f"{name}: the pin net reaches {len(loads)} cells, not one port buffer")
            continue
        buffer = loads[0].getInst()
        if bterm.getIoType() == "INPUT" and matches(name, rules.get("repeated", [])):
            loads = load_iterms(output_net(buffer))
            if len(loads) != 1 or not is_buffer(loads[0].getInst()):
                problems.append(f"{name}: the repeater drives {len(loads)} cells, not one port buffer")
                continue
            buffer = loads[0].getInst()
        cells.append((name, "buffer", buffer))
        if bterm.getIoType() == "INPUT":
            for iterm in load_iterms(output_net(buffer)):
                if not is_register(iterm.getInst()):
                    problems.append(f"{name}: buffer drives {iterm.getInst().getName()}, not a register")
                cells.append((name, "register", iterm.getInst()))
        else:
            gate = driver(input_nets(buffer)[0])
            if gate is None or isinstance(gate, odb.dbBTerm):
                problems.append(f"{name}: no gate drives the port buffer")
                continue
            cells.append((name, "gate", gate.getInst()))
            for net in input_nets(gate.getInst()):
                source = driver(net)
                if isinstance(source, odb.dbITerm) and is_register(source.getInst()):
                    cells.append((name, "register", source.getInst()))
    return cells


def check_trace_ports(results, block, targets):
    rules = targets.get("trace_ports")
    if not rules:
        return
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    tolerance = rules["tolerance"] * block.getDbUnitsPerMicron()
    macros = [inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()]
    band_top = min(macros) if macros else die.yMax()
    problems = []
    cells = trace_port_cells(block, rules, rules["ports"], problems)
    for port, role, inst in cells:
        x, y = centre(inst.getBBox())
        if abs(x - middle) > tolerance or y > band_top:
            problems.append(f"{port}: {role} {inst.getName()} at "
                            f"({microns(block, x):.1f}, {microns(block, y):.1f}) um")
    count = sum(1 for cell in cells if cell[1] == "buffer")
    results.record("trace_ports", problems, f"({count} port buffers)")


# The ECO moves stream 3's pins to the east end and its cells 15 um at
# most, so every one of them must start east of the cluster's centre.
def check_stream_east(results, block, targets):
    rules = targets.get("stream3_east")
    if not rules:
        return
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    problems = []
    cells = trace_port_cells(block, targets["trace_ports"], rules["ports"], problems)
    ports = {port for port, _, _ in cells}
    if len(ports) != rules["port_count"]:
        problems.append(f"cells found for {len(ports)} ports of {' '.join(rules['ports'])}, "
                        f"target {rules['port_count']}")
    for port, role, inst in cells:
        west = middle - inst.getBBox().xMin()
        if west > 0:
            problems.append(f"{port}: {role} {inst.getName()} reaches {microns(block, west):.2f} um "
                            f"west of the centre")
    results.record("stream3_east", problems, f"({len({cell[2].getName() for cell in cells})} cells)")


# ----------------------------------------------------------------------------
# Request agents over their stops
# ----------------------------------------------------------------------------
def check_agents(results, block, targets):
    rules = targets.get("agents_over_stops")
    if not rules:
        return
    width = block.getDieArea().dx()
    tolerance = rules["tolerance"] * block.getDbUnitsPerMicron()
    macros = [inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    if not macros:
        problems.append("no macro row, so the north band is unknown")
    band_bottom = max(macros, default=0)
    registers = [inst for inst in block.getInsts() if is_register(inst)]
    first, last = rules["range"]
    offset_index, divisor = rules["centre"]
    for index in range(first, last + 1):
        stop = (index + offset_index) / divisor * width
        for template in rules["instances"]:
            pattern = template.replace("{k}", str(index))
            members = [inst for inst in registers if matches(inst.getName(), [pattern])]
            if not members:
                problems.append(f"{pattern}: no registers")
                continue
            positions = sorted(centre(inst.getBBox())[0] for inst in members)
            count = len(positions)
            median = (positions[(count - 1) // 2] + positions[count // 2]) / 2
            if abs(median - stop) > tolerance:
                problems.append(f"{pattern}: median x {microns(block, median):.1f} um, "
                                f"stop {microns(block, stop):.1f} um")
            south = [inst for inst in members if inst.getBBox().yMin() < band_bottom]
            if south:
                problems.append(f"{pattern}: {len(south)} of {count} registers below the north band, "
                                f"e.g. {south[0].getName()}")
    results.record("agents_over_stops", problems)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif is_buffer(cell) or name.startswith("INV"):
            net = input_nets(cell)[0]
        else:
            return None
    return None


def scan_sinks(net, seen=None):
    """SI pins, block pins and output ports that a scan net reaches through buffers."""
    sinks = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            sinks.append(bterm)
    for iterm in load_iterms(net):
        inst = iterm.getInst()
        if is_buffer(inst):
            sinks.extend(scan_sinks(output_net(inst)))
        elif is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
            sinks.append(iterm)
        elif inst.getMaster().isBlock():
            sinks.append(iterm)
    return sinks


def check_scan(results, block, targets):
    rules = targets["scan"]
    problems = []
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        if net is None or driver(net) is None:
            problems.append(f"{inst.getName()}: SI is open")
    results.record("scan_inputs", problems, f"({len(flops)} scan flops)")

    problems = []
    visited = set()
    for index, clock in rules["chains"]:
        start = block.findBTerm(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or start.getNet() is None:
            problems.append(f"chain {index}: scan_in[{index}] drives nothing")
            continue
        net = start.getNet()
        length = 0
        for _ in range(len(flops) + 2):
            sinks = [sink for sink in scan_sinks(net)
                     if isinstance(sink, odb.dbBTerm) or sink.getMTerm().getName() == "SI"]
            if len(sinks) != 1:
                problems.append(f"chain {index}: branches to {len(sinks)} scan inputs after {length} flops")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != end:
                    problems.append(f"chain {index}: ends at {sink.getName()}")
                break
            inst = sink.getInst()
            if inst.getName() in visited:
                problems.append(f"chain {index}: {inst.getName()} is stitched twice")
                break
            visited.add(inst.getName())
            length += 1
            root = clock_root(inst)
            if root != clock:
                problems.append(f"chain {index}: {inst.getName()} is clocked by {root}, chain by {clock}")
            if matches(inst.getName(), rules["reset_synchronizers"]) or \
                    matches(inst.getMaster().getName(), rules["reset_synchronizers"]):
                problems.append(f"chain {index}: reset synchronizer {inst.getName()} is in the chain")
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index}: {inst.getName()} QN is open")
                break
        else:
            problems.append(f"chain {index}: does not reach {end}")
        if length == 0:
            problems.append(f"chain {index}: holds no flops")
        print(f"  chain {index} ({clock}): {length} flops")

    orphans = [inst.getName() for inst in flops if inst.getName() not in visited]
    if orphans:
        problems.append(f"{len(orphans)} scan flops in no chain, e.g. {orphans[0]}")

    # Chains through hardened blocks run from block to block, west to east.
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    for index in rules.get("macro_chains", []):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        for inst in macros + [None]:
            sinks = scan_sinks(net) if net is not None else []
            if inst is None:
                if [sink.getName() for sink in sinks if isinstance(sink, odb.dbBTerm)] != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index}: does not end at scan_out[{index}]")
                break
            expected = inst.findITerm(f"scan_in[{index}]")
            if [sink.getInst().getName() + "/" + sink.getMTerm().getName()
                    for sink in sinks if isinstance(sink, odb.dbITerm)] != \
                    [inst.getName() + "/" + expected.getMTerm().getName()]:
                problems.append(f"chain {index}: does not enter {inst.getName()} next")
                break
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            if net is None:
                problems.append(f"chain {index}: {inst.getName()} scan_out is open")
                break
    results.record("scan_chains", problems)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} is missing")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan-db", help="database at floorplan, for utilization")
    parser.add_argument("--targets", default="scripts/floorplan_targets.toml")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        all_targets = tomllib.load(handle)
    if args.level not in all_targets:
        sys.exit(f"check_floorplan: no targets for {args.level}")
    targets = all_targets[args.level]

    block = open_block(args.db)
    if block.getName() != args.level:
        sys.exit(f"check_floorplan: {args.db} holds {block.getName()}, not {args.level}")
    floorplan_block = open_block(args.floorplan_db) if args.floorplan_db else None

    print(f"floorplan check of {args.level}: {args.db}")
    results = Results()
    check_settings(results, targets)
    check_layers(results, block, targets)
    check_utilization(results, floorplan_block, targets)
    check_macros(results, block, targets)
    check_pins(results, block, targets)
    check_trace_ports(results, block, targets)
    check_stream_east(results, block, targets)
    check_agents(results, block, targets)
    check_scan(results, block, targets)

    if results.failed:
        print(f"floorplan check failed: {' '.join(results.failed)}")
        sys.exit(1)
    print("floorplan check passed")


main()
