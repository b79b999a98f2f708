# ============================================================================
# scan_shift.py: gate-level scan shift simulation of one level
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from fractions import Fraction

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_MODULE = "shadow_slice"
PERIOD = 10
RESET_CYCLES = 4
THREADS = 4
SEEDS = (1, 2)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
BRACE = re.compile(r"[{}]")
CELL_START = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_files(vt):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")))
    if not files:
        raise Failure(f"no {vt} Liberty files in {lib_dir}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text, names):
    blocks = {}
    for match in CELL_START.finditer(text):
        name = match.group(1)
        if name not in names:
            continue
        depth = 0
        for brace in BRACE.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                blocks[name] = text[match.end():brace.start()]
                break
        else:
            raise Failure(f"Liberty cell {name} is not closed")
    return blocks


def parse_group(tokens, start):
    items = []
    position = start
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            items.append(("attr", name, tokens[position + 2].strip('"')))
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                children, position = parse_group(tokens, position + 1)
                items.append(("group", name, args, children))
                position += 1
            else:
                items.append(("complex", name, args))
        else:
            position += 1
            continue
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    return items, position


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


class Cell:
    def __init__(self, name, items):
        self.name = name
        self.attrs = {item[1]: item[2] for item in items if item[0] == "attr"}
        self.pins = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        for item in items:
            if item[0] != "group":
                continue
            kind, args, children = item[1], item[2], item[3]
            attrs = {child[1]: child[2] for child in children if child[0] == "attr"}
            if kind == "pin":
                for pin in args:
                    self.pins[pin] = attrs
            elif kind == "ff":
                self.ff = (args, attrs)
            elif kind == "latch":
                self.latch = (args, attrs)
            elif kind == "statetable":
                self.statetable = True

    def signal_pins(self, direction):
        return sorted(pin for pin, attrs in self.pins.items() if attrs.get("direction") == direction)

    def is_clock_gate(self):
        return "clock_gating_integrated_cell" in self.attrs

    def is_sequential(self):
        return bool(self.ff or self.latch or self.statetable)

    def is_scan_flop(self):
        return bool(self.ff) and "SI" in self.pins and "SE" in self.pins

    # Inputs that matter in shift mode. A scan flop's data pin is left out,
    # since SE selects SI at every stage that shifts at all.
    def cone_pins(self):
        inputs = self.signal_pins("input")
        if not self.is_scan_flop():
            return inputs
        attrs = self.ff[1]
        control = names_in(attrs["clocked_on"]) | names_in(attrs.get("clear")) | \
            names_in(attrs.get("preset")) | {"SE", "SI"}
        return [pin for pin in inputs if pin in control]


def load_cells(masters):
    wanted = {}
    for master in masters:
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if match:
            wanted.setdefault(VT_NAMES[match.group(1)], set()).add(master)
    cells = {}
    for vt, names in sorted(wanted.items()):
        remaining = set(names)
        for path in liberty_files(vt):
            if not remaining:
                break
            for name, block in cell_blocks(read_text(path), remaining).items():
                block = re.sub(r"/\*.*?\*/", "", block, flags=re.S).replace("\\\n", " ")
                items, _ = parse_group(LIB_TOKEN.findall(block), 0)
                cells[name] = Cell(name, items)
            remaining -= set(cells)
    return cells


# ----------------------------------------------------------------------------
# Liberty expressions
# ----------------------------------------------------------------------------
def verilog_expr(expression):
    expression = expression.strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    if "'" in expression or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", expression):
        raise Failure(f"Liberty expression '{expression}' uses a form this script does not read")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def evaluate(expression, values):
    text = expression.strip()
    if "^" in text or "'" in text:
        raise Failure(f"Liberty expression '{expression}' cannot be evaluated here")
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def stage_inverts(cell):
    if not cell.is_scan_flop():
        raise Failure(f"{cell.name} is listed in a chain but is not a scan flop")
    (state, inverse), attrs = cell.ff
    (output,) = cell.signal_pins("output")
    results = set()
    for data in (False, True):
        for scan in (False, True):
            values = {"D": data, "SE": True, "SI": scan}
            next_state = evaluate(attrs["next_state"], values)
            values.update({state: next_state, inverse: not next_state})
            results.add(evaluate(cell.pins[output]["function"], values) == scan)
    if len(results) != 1:
        raise Failure(f"{cell.name} does not pass SI to its output in shift mode")
    return not results.pop()


def buffer_kind(cell):
    inputs = cell.signal_pins("input")
    outputs = cell.signal_pins("output")
    if cell.is_sequential() or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.pins[outputs[0]].get("function")
    if not function:
        return None
    table = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
    if table == [False, True]:
        return (inputs[0], False)
    if table == [True, False]:
        return (inputs[0], True)
    return None


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def clock_event(expression):
    expression = expression.strip()
    if re.fullmatch(r"\w+", expression):
        return None, f"posedge {expression}"
    if re.fullmatch(r"!\s*\w+", expression):
        return None, f"negedge {expression.lstrip('!').strip()}"
    return f"  wire clocked = {verilog_expr(expression)};", "posedge clocked"


def model_source(cell):
    inputs = cell.signal_pins("input")
    outputs = cell.signal_pins("output")
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.is_clock_gate():
        roles = {}
        for pin, attrs in cell.pins.items():
            for role in ("clock", "enable", "test", "out"):
                if attrs.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if not cell.attrs["clock_gating_integrated_cell"].startswith("latch_posedge") or len(roles) < 3:
            raise Failure(f"clock gate {cell.name} is of a kind this script does not model")
        enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
        lines += ["  reg latched;",
                  f"  always @(*) if (!{roles['clock']}) latched = {enable};",
                  f"  assign {roles['out']} = {roles['clock']} & latched;",
                  "endmodule"]
        return "\n".join(lines)

    if cell.statetable:
        raise Failure(f"{cell.name} has a state table and no model")

    group = cell.ff or cell.latch
    if group:
        state_vars, attrs = group
        state = state_vars[0]
        lines.append(f"  reg {state};")
        asynchronous = [name for name in ("clear", "preset") if name in attrs]
        for name in asynchronous:
            lines.append(f"  wire {name} = {verilog_expr(attrs[name])};")
        if cell.ff:
            declaration, event = clock_event(attrs["clocked_on"])
            if declaration:
                lines.append(declaration)
            events = " or ".join([event] + [f"posedge {name}" for name in asynchronous])
            lines.append(f"  always @({events})")
            assign = "<="
        else:
            lines.append("  always @(*)")
            assign = "="
        both = {"L": "1'b0", "H": "1'b1"}.get(attrs.get("clear_preset_var1"), "1'bx")
        if len(asynchronous) == 2:
            lines.append(f"    if (clear && preset) {state} {assign} {both};")
        for index, name in enumerate(asynchronous):
            keyword = "else if" if index or len(asynchronous) == 2 else "if"
            value = "1'b0" if name == "clear" else "1'b1"
            lines.append(f"    {keyword} ({name}) {state} {assign} {value};")
        prefix = "    else " if asynchronous else "    "
        if cell.ff:
            lines.append(f"{prefix}{state} <= {verilog_expr(attrs['next_state'])};")
        else:
            lines.append(f"{prefix}if ({verilog_expr(attrs['enable'])}) "
                         f"{state} = {verilog_expr(attrs['data_in'])};")
        if len(state_vars) > 1:
            lines.append(f"  wire {state_vars[1]} = ~{state};")

    for pin in outputs:
        function = cell.pins[pin].get("function")
        if not function:
            raise Failure(f"output {cell.name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expr(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))

    def port_of(self, bit):
        if bit in self.ports:
            return bit
        match = BIT.match(bit)
        if match and match.group(1) in self.ports:
            return match.group(1)
        return None


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    return ["'" + bit for bit in bits.rjust(int(width), "0")[-int(width):]]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return [escaped or name or constant or number or other
            for escaped, name, constant, number, other in NET_TOKEN.findall(text)]


def parse_netlist(path):
    tokens = tokenize(path)
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{token}[{first}]"]
        return module.bits(token)

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise Failure(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression(module)
            position += 1
            right = expression(module)
            position += 1
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(left, right))
        else:
            master, name = token, tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise Failure(f"{path}: cannot read instance {name} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = expression(module)
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((master, name, pins))
    return modules


def macro_ports(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    ports = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", text, flags=re.S):
        directions = {}
        direction = None
        for item in body.split(","):
            words = re.findall(r"\[[^\]]*\]|\w+", item)
            for word in words:
                if word in ("input", "output", "inout"):
                    direction = word
            if words and direction:
                directions[words[-1]] = direction
        ports[name] = directions
    return ports


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.driver_maps = {}
        self.pin_maps = {}
        self.trace_cache = {}

    def pins(self, module):
        if module.name not in self.pin_maps:
            self.pin_maps[module.name] = {name: pins for _, name, pins in module.instances}
        return self.pin_maps[module.name]

    def drivers(self, module):
        if module.name in self.driver_maps:
            return self.driver_maps[module.name]
        drivers = defaultdict(list)
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit].append(("port", bit))
        for left, right in module.assigns:
            drivers[left].append(("assign", right))
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if master in self.cells:
                    if self.cells[master].pins.get(pin, {}).get("direction") == "output":
                        for bit in bits:
                            drivers[bit].append(("cell", master, name, pin))
                elif master in self.modules:
                    child = self.modules[master]
                    if child.ports.get(pin) == "output":
                        for bit, child_bit in zip(bits, child.bits(pin)):
                            drivers[bit].append(("child", master, name, pin, child_bit))
                elif self.macros.get(master, {}).get(pin) == "output":
                    for bit in bits:
                        drivers[bit].append(("cell", master, name, pin))
        self.driver_maps[module.name] = drivers
        return drivers

    def child_nets(self, module, name, master, child_bits):
        child = self.modules[master]
        pins = self.pins(module)[name]
        nets = []
        for child_bit in child_bits:
            port = child.port_of(child_bit)
            bits = pins.get(port, [])
            index = child.bits(port).index(child_bit)
            if index < len(bits):
                nets.append(bits[index])
        return nets

    # Walks back from an output bit to the input bit it is shifted from,
    # returning that input, the flops passed, the inverters and children.
    def trace(self, module, start):
        key = (module.name, start)
        if key in self.trace_cache:
            return self.trace_cache[key]
        drivers = self.drivers(module)
        pins = self.pins(module)
        net = start
        flops, inverters, children = [], 0, []
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"{module.name}: scan path from {start} loops at {net}")
            seen.add(net)
            sources = drivers.get(net, [])
            if not sources:
                raise Failure(f"{module.name}: net {net} on the scan path to {start} has no driver")
            if len(sources) > 1:
                raise Failure(f"{module.name}: net {net} on the scan path to {start} "
                              f"has {len(sources)} drivers")
            source = sources[0]
            if source[0] == "port":
                break
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "child":
                _, master, name, _, child_bit = source
                child_input, child_flops, child_inverters, grandchildren = \
                    self.trace(self.modules[master], child_bit)
                flops = [f"{name}/{flop}" for flop in child_flops] + flops
                inverters += child_inverters
                children = [name] + [f"{name}/{child}" for child in grandchildren] + children
                (net,) = self.child_nets(module, name, master, [child_input])
                continue
            _, master, name, pin = source
            cell = self.cells.get(master)
            if cell and cell.is_scan_flop():
                flops.insert(0, name)
                pin = "SI"
            else:
                kind = buffer_kind(cell) if cell else None
                if kind is None:
                    raise Failure(f"{module.name}: scan path to {start} passes through {name} ({master})")
                pin, inverting = kind
                inverters += inverting
            if not pins[name].get(pin):
                raise Failure(f"{module.name}: pin {pin} of {name} on the scan path to {start} is open")
            net = pins[name][pin][0]
        result = (net, flops, inverters, children)
        self.trace_cache[key] = result
        return result


# ----------------------------------------------------------------------------
# Scan cone
# ----------------------------------------------------------------------------
# Only the cells that can reach a scan output in shift mode are simulated:
# the fan-in of every scan-out port and of every flop and clock gate, with
# the data pins of scan flops left open. A stage whose SE is not high fails
# the flush on the full netlist as well, so the cut hides no fault.
class Cone:
    def __init__(self, design):
        self.design = design
        self.kept = defaultdict(set)
        self.shorted = set()
        self.base_inputs = {}
        self.output_inputs = {}

    def sequential(self, module):
        design = self.design
        starts = []
        for master, name, pins in module.instances:
            cell = design.cells.get(master)
            if cell and cell.is_sequential():
                self.kept[module.name].add(name)
                for pin in cell.cone_pins():
                    starts += pins.get(pin, [])
            elif master in design.modules:
                self.kept[module.name].add(name)
                starts += design.child_nets(module, name, master, self.base(design.modules[master]))
        return starts

    def base(self, module):
        if module.name not in self.base_inputs:
            self.base_inputs[module.name] = set()
            self.base_inputs[module.name] = self.search(module, self.sequential(module))
        return self.base_inputs[module.name]

    def output(self, module, bit):
        key = (module.name, bit)
        if key not in self.output_inputs:
            self.output_inputs[key] = set()
            self.output_inputs[key] = self.search(module, [bit])
        return self.output_inputs[key]

    def search(self, module, starts):
        design = self.design
        drivers = design.drivers(module)
        pins = design.pins(module)
        reached, seen, work = set(), set(), list(starts)
        while work:
            net = work.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for source in drivers.get(net, []):
                if source[0] == "port":
                    reached.add(net)
                elif source[0] == "assign":
                    work.append(source[1])
                elif source[0] == "child":
                    _, master, name, _, child_bit = source
                    self.kept[module.name].add(name)
                    child_inputs = self.output(design.modules[master], child_bit)
                    work += design.child_nets(module, name, master, child_inputs)
                else:
                    _, master, name, _ = source
                    self.kept[module.name].add(name)
                    if master in design.cells:
                        inputs = design.cells[master].cone_pins()
                    else:
                        inputs = [pin for pin, way in design.macros[master].items() if way == "input"]
                    for pin in inputs:
                        work += pins[name].get(pin, [])
            if len(drivers.get(net, [])) > 1:
                self.shorted.add(f"{module.name}/{net}")
        return reached


def reference(module, bit):
    if bit.startswith("'"):
        return "1'b" + bit[1]
    match = BIT.match(bit)
    if match and match.group(1) in module.ranges:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(bit)


def escape(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


def write_module(module, design, kept):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name, direction in module.ports.items():
        bounds = "[{}:{}] ".format(*module.ranges[name]) if name in module.ranges else ""
        lines.append(f"  {direction} {bounds}{name};")

    body, used = [], set()
    for master, name, pins in module.instances:
        if name not in kept:
            continue
        cell = design.cells.get(master)
        if cell and cell.is_scan_flop():
            pins = {pin: bits for pin, bits in pins.items()
                    if pin in cell.cone_pins() or pin in cell.signal_pins("output")}
        connections = []
        for pin, bits in sorted(pins.items()):
            used.update(bits)
            refs = [reference(module, bit) for bit in bits]
            text = refs[0] if len(refs) == 1 else "{" + ", ".join(refs) + "}" if refs else ""
            connections.append(f".{pin}({text})")
        body.append(f"  {master} {escape(name)} ({', '.join(connections)});")
    for left, right in module.assigns:
        used.update((left, right))
        body.append(f"  assign {reference(module, left)} = {reference(module, right)};")

    vectors = set()
    for bit in sorted(used):
        if bit.startswith("'") or module.port_of(bit):
            continue
        match = BIT.match(bit)
        if match and match.group(1) in module.ranges:
            vectors.add(match.group(1))
        else:
            lines.append(f"  wire {escape(bit)};")
    for name in sorted(vectors):
        lines.append("  wire [{}:{}] {};".format(*module.ranges[name], escape(name)))
    return "\n".join(lines + body + ["endmodule", ""])


# ----------------------------------------------------------------------------
# Chain lists and shift timing
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise Failure(f"{path}:{number}: expected 5 columns")
            chain, clock, position, instance, master = fields
            entry = chains.setdefault(int(chain), {"clock": clock, "stages": []})
            if entry["clock"] != clock:
                raise Failure(f"{path}:{number}: chain {chain} changes clock")
            if int(position) != len(entry["stages"]):
                raise Failure(f"{path}:{number}: position {position} out of order")
            entry["stages"].append((instance.replace("\\", ""), master))
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


# scan_in changes a quarter period after a rising edge and scan_out is
# sampled 1 ns before the next one, so a chain of n rising-edge flops shows
# input cycle c at output cycle c + n. A falling-edge stage captures half a
# period early, which the same walk over the edges accounts for.
def expected_delay(masters):
    moment = Fraction(1, 4)
    for master in masters:
        offset = Fraction(1, 2) if master.startswith("SDFL") else Fraction(0)
        moment = (moment - offset) // 1 + 1 + offset
    return int((moment - Fraction(9, 10)) // 1 + 1)


def pattern(seed):
    bits = "0" * 8 + "1" * 8 + "01" * 4 + "0011" * 2
    generator = random.Random(seed)
    return bits + "".join(generator.choice("01") for _ in range(32))


def analyse(stimulus, samples, length):
    flipped = stimulus.translate(str.maketrans("01", "10"))
    cycles = len(samples)
    for delay in range(cycles - length + 1):
        window = samples[delay:]
        if window == stimulus[:cycles - delay]:
            return delay, False
        if window == flipped[:cycles - delay]:
            return delay, True
    return None, None


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(module, domains, ports, cycles, work):
    scan_in, scan_out, scan_enable = ports
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, direction in module.ports.items():
        width = module.width(name)
        bounds = f"[{width - 1}:0] " if name in module.ranges else ""
        if direction == "input":
            value = "1'b1" if name == scan_enable else "1'b0"
            value = f"{{{width}{{{value}}}}}" if name in module.ranges else value
            lines.append(f"  reg {bounds}{name} = {value};")
        else:
            lines.append(f"  wire {bounds}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")

    resets = [name for name, direction in module.ports.items()
              if direction == "input" and name.endswith("rst_n")]
    lines.append(f"  initial begin #{RESET_CYCLES * PERIOD};")
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += ["  end", ""]

    half = PERIOD / 2
    for index, clock in enumerate(domains):
        if index:
            lines.append(f"  initial begin #{PERIOD / 4 * index}; forever #{half} {clock} = ~{clock}; end")
        else:
            lines.append(f"  always #{half} {clock} = ~{clock};")
    lines.append("")

    for clock, chains in domains.items():
        inputs = ", ".join(f"{scan_in}[{chain}]" for chain in chains)
        outputs = ", ".join(f"{scan_out}[{chain}]" for chain in chains)
        stimulus = os.path.join(work, f"{clock}.stim")
        lines += [
            f"  reg [{len(chains) - 1}:0] {clock}_stimulus [0:{cycles - 1}];",
            f"  reg {clock}_done = 1'b0;",
            f"  initial begin : {clock}_shift",
            "    integer cycle, log;",
            f"    $readmemb(\"{stimulus}\", {clock}_stimulus);",
            f"    log = $fopen(\"{clock}.out\", \"w\");",
            f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
            f"      @(posedge {clock});",
            f"      #{PERIOD / 4} {{{inputs}}} = {clock}_stimulus[cycle];",
            f"      #{PERIOD * 0.9 - PERIOD / 4} $fwrite(log, \"%b\\n\", {{{outputs}}});",
            "    end",
            "    $fclose(log);",
            f"    {clock}_done = 1'b1;",
            "  end",
            "",
        ]
    done = " && ".join(f"{clock}_done" for clock in domains)
    lines += [f"  initial begin wait ({done}); $finish; end", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def arguments():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a level.")
    parser.add_argument("level", choices=[SLICE_MODULE, "stress_engine"])
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, for the top")
    parser.add_argument("--slice-chains", help="slice scan_chains.txt, for the top")
    parser.add_argument("--model", action="append", help="macro model (default: models/*.sv)")
    parser.add_argument("--work", help="run folder (default: build/scan_sim/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900, help="limit for each tool run, seconds")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()
    if args.level != SLICE_MODULE and not (args.slice_netlist and args.slice_chains):
        parser.error("the top needs --slice-netlist and --slice-chains")
    return args


def require_file(path):
    if not path or not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return os.path.abspath(path)


def execute(command, cwd, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} passed the {timeout} s limit, see {log_path}")
    if status:
        raise Failure(f"{command[0]} failed, see {log_path}")


def run(args):
    started = time.time()
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")

    netlists = [require_file(args.netlist)]
    chain_files = {args.level: require_file(args.chains)}
    if args.level != SLICE_MODULE:
        netlists.append(require_file(args.slice_netlist))
        chain_files[SLICE_MODULE] = require_file(args.slice_chains)
    models = [require_file(path) for path in
              (args.model or sorted(glob.glob(os.path.join(REPO, "models", "*.sv"))))]
    work = os.path.abspath(args.work or os.path.join(REPO, "build", "scan_sim", args.level))
    os.makedirs(work, exist_ok=True)

    # Netlists and cells
    modules = {}
    for path in netlists:
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
    if args.level not in modules:
        raise Failure(f"{args.netlist} has no module {args.level}")
    if args.level != SLICE_MODULE and SLICE_MODULE not in modules:
        raise Failure(f"{args.slice_netlist} has no module {SLICE_MODULE}")
    top = modules[args.level]

    macros = {}
    for path in models:
        macros.update(macro_ports(path))
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    lists = {level: read_chains(path) for level, path in chain_files.items()}
    listed = {master for chains in lists.values() for entry in chains.values()
              for _, master in entry["stages"]}
    cells = load_cells((masters | listed) - set(modules) - set(macros))
    unknown = (masters | listed) - set(modules) - set(macros) - set(cells)
    physical = {master for master in unknown
                if master not in listed and all(not pins for module in modules.values()
                                                for other, _, pins in module.instances if other == master)}
    if unknown - physical:
        raise Failure(f"no model for {', '.join(sorted(unknown - physical))}")
    design = Design(modules, cells, macros)

    # Chains of the level
    slices = []
    if args.level != SLICE_MODULE:
        slices = sorted((name for master, name, _ in top.instances if master == SLICE_MODULE),
                        key=lambda name: [int(part) if part.isdigit() else part
                                          for part in re.split(r"(\d+)", name)])
    chains = {}
    for index, entry in lists[args.level].items():
        chains[index] = {"clock": entry["clock"], "masters": [master for _, master in entry["stages"]]}
    if args.level != SLICE_MODULE:
        for index, entry in lists[SLICE_MODULE].items():
            chain = chains.setdefault(index, {"clock": entry["clock"], "masters": []})
            if chain["clock"] != entry["clock"]:
                raise Failure(f"chain {index} has flops on two clocks")
            chain["masters"] = [master for _ in slices for _, master in entry["stages"]] + chain["masters"]

    width = top.width(args.scan_out) if args.scan_out in top.ports else 0
    if width == 0 or args.scan_in not in top.ports or top.width(args.scan_in) != width:
        raise Failure(f"{args.level} has no matching {args.scan_in} and {args.scan_out} ports")
    domains = {}
    for index in sorted(chains):
        if index >= width:
            raise Failure(f"chain {index} is listed but {args.scan_out} has {width} bits")
        clock = chains[index]["clock"]
        if top.ports.get(clock) != "input":
            raise Failure(f"chain {index} clock {clock} is not an input of {args.level}")
        domains.setdefault(clock, []).append(index)

    # Expected delay and polarity
    for index, chain in chains.items():
        chain["listed"] = len(chain["masters"])
        chain["delay"] = expected_delay(chain["masters"])
        parity = sum(stage_inverts(cells[master]) for master in chain["masters"])
        chain["problem"] = None
        try:
            source, _, inverters, children = design.trace(top, f"{args.scan_out}[{index}]")
            parity += inverters
            passed = [child for child in children if "/" not in child]
            if source != f"{args.scan_in}[{index}]":
                chain["problem"] = f"path starts at {source}"
            elif passed and passed != slices:
                chain["problem"] = f"slice order {' '.join(passed)}"
        except Failure as error:
            chain["problem"] = str(error)
        chain["inverted"] = bool(parity % 2)

    # Scan cone netlist and cell models
    cone = Cone(design)
    cone.base(top)
    for bit in top.bits(args.scan_out):
        cone.output(top, bit)
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write("// Scan cone of the netlists, written by scripts/scan_shift.py.\n")
        for name in cone.kept:
            handle.write(write_module(modules[name], design, cone.kept[name]))
    used = {master for name, module in modules.items() for master, instance, _ in module.instances
            if instance in cone.kept[name]}
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write("// Cell models from the ASAP7 Liberty files, written by scripts/scan_shift.py.\n")
        for name in sorted(used & set(cells)):
            handle.write(model_source(cells[name]) + "\n\n")
    kept = sum(len(instances) for instances in cone.kept.values())
    total = sum(len(module.instances) for module in modules.values())

    # Stimulus
    length = len(pattern(0))
    longest = max(chain["delay"] for chain in chains.values())
    cycles = RESET_CYCLES + longest + length + 64 + longest // 16
    for index, chain in chains.items():
        chain["stimulus"] = ("0" * RESET_CYCLES + pattern(f"{args.level}/{index}")).ljust(cycles, "0")
    for clock, indices in domains.items():
        with open(os.path.join(work, f"{clock}.stim"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(chains[index]["stimulus"][cycle] for index in indices) + "\n")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(top, domains, (args.scan_in, args.scan_out, args.scan_enable), cycles, work))

    # Build
    # Verilator has no X, so the model starts from random state and runs
    # once for each seed. A sample that differs between the runs after the
    # flush depends on an unknown value and counts as X.
    shutil.rmtree(os.path.join(work, "obj_dir"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "-j", str(THREADS), "--threads", "1", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1",
               "-o", "scan_shift_sim", "scan_shift_tb.v", "cells.v"] + models + ["netlist.v"]
    execute(command, work, os.path.join(work, "build.log"), args.timeout)
    built = time.time()

    samples = defaultdict(list)
    for seed in SEEDS:
        folder = os.path.join(work, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        for clock in domains:
            output = os.path.join(folder, f"{clock}.out")
            if os.path.exists(output):
                os.remove(output)
        execute([os.path.join(work, "obj_dir", "scan_shift_sim"), f"+verilator+seed+{seed}",
                 "+verilator+rand+reset+2"], folder, os.path.join(folder, "simulate.log"), args.timeout)
        for clock, indices in domains.items():
            path = os.path.join(folder, f"{clock}.out")
            if not os.path.exists(path):
                raise Failure(f"simulation wrote no {path}")
            with open(path) as handle:
                rows = [row.strip().lower() for row in handle if row.strip()]
            if len(rows) != cycles:
                raise Failure(f"{path} has {len(rows)} of {cycles} cycles")
            for position, index in enumerate(indices):
                samples[index].append("".join(row[position] for row in rows))

    # Results
    summary = f"{args.level}: {len(chains)} chains, {cycles} shift cycles"
    if slices:
        summary += f", {len(slices)} slices"
    print(f"{summary}, {kept} of {total} instances in the scan cone")
    print(f"{'chain':<6} {'clock':<10} {'found':>7} {'listed':>7}  result")
    failed = False
    for index in sorted(chains):
        chain = chains[index]
        first, second = samples[index]
        unstable = sum(a != b or a not in "01"
                       for a, b in zip(first[chain["delay"]:], second[chain["delay"]:]))
        delay, inverted = analyse(chain["stimulus"], first, length)
        reasons = []
        if delay is None:
            found = "-"
            reasons.append("no shifted copy of the input at the output")
        else:
            found = str(delay + chain["listed"] - chain["delay"])
            if delay != chain["delay"]:
                reasons.append(f"delay {delay} cycles, expected {chain['delay']}")
            if inverted != chain["inverted"]:
                reasons.append(("inverted" if inverted else "not inverted") + " against the listed stages")
        if unstable:
            reasons.append(f"{unstable} X samples after the flush")
        if chain["problem"]:
            reasons.append(chain["problem"])
        failed |= bool(reasons)
        result = "PASS" if not reasons else "FAIL (" + "; ".join(reasons) + ")"
        print(f"{index:<6} {chain['clock']:<10} {found:>7} {chain['listed']:>7}  {result}")
    if cone.shorted:
        failed = True
        count = len(cone.shorted)
        print(f"FAIL: more than one driver on {count} scan cone net{'s' if count > 1 else ''}, "
              f"first {sorted(cone.shorted)[0]}")
    for index in range(width):
        if index not in chains:
            failed = True
            print(f"{index:<6} {'-':<10} {'-':>7} {'-':>7}  FAIL (not listed in the chain files)")
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    return 1 if failed else 0


def main():
    args = arguments()
    try:
        return run(args)
    except Failure as error:
        print(f"scan_shift: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
