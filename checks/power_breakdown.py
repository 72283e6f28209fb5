"""Break a sign-off power report down by unit and by kind of cell."""

import argparse
import csv
import functools
import glob
import gzip
import itertools
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns", "period_core_clk_ns"]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["register file clock pins", "register files otherwise", "clock tree", "clock gates", "flip-flop clock pins",
         "flip-flops otherwise", "hold buffers", "other logic", "physical", "slices"]
ASSUMED_KINDS = ["register files, assumed", "slices, assumed"]
PHYSICAL_NAME = re.compile(r"(PHY|TAP|FILLER)_")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SYNTHESIS_NAME = re.compile(r"_\d+_")
FLOW_UNATTRIBUTED = "flow, unattributed"
SYNTHESIS_UNATTRIBUTED = "synthesis, unattributed"
SPARES = "spare cells"


class Unreadable(Exception):
    pass


def mw(watts):
    return watts * 1e3


# sign-off report

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path} has no figure {name}")
    try:
        items = report["checks"]["power"]["items"]
        texts = [f"{item['name']}: {item['text']}" for item in items]
    except (KeyError, TypeError):
        raise Unreadable(f"{path} has no items of the power check")
    if not texts:
        raise Unreadable(f"{path} has no items of the power check")
    return report, figures, texts


def read_table(path):
    rows = {}
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Unreadable(f"{path}: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number}: unparsed power values {' '.join(fields[2:])}")
            if any(value != value or value < 0 for value in values):
                raise Unreadable(f"{path} line {number}: power values must be numbers of 0 or more")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-9) + 1e-15:
                raise Unreadable(f"{path} line {number}: total_w is not the sum of the three parts")
            if fields[0] in rows:
                raise Unreadable(f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


# activity: toggles per second and the share of time high, by pin and port

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    code_from = None
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                match = ACTIVITY_LINE.fullmatch(line)
                if not match:
                    raise Unreadable(f"{path} line {number}: unparsed activity {line[:80]}")
                if code_from is not None:
                    raise Unreadable(f"{path} line {number}: activity after the code that starts at line {code_from}")
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Unreadable(f"{path} line {number}: unparsed activity {line[:80]}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
            elif line.strip() and code_from is None:
                # The table is followed by the few lines of Tcl that apply it,
                # which are not read. Any other line fails.
                if not line.startswith("foreach "):
                    raise Unreadable(f"{path} line {number}: unparsed line {line[:80]}")
                code_from = number
    if not activity:
        raise Unreadable(f"{path} has no activity")
    return activity


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def fail(what):
        raise Unreadable(f"{path}: unparsed Liberty near token {position} ({' '.join(tokens[position:position + 6])}): "
                         f"{what}")

    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= count:
            fail("statement cut short")
        following = tokens[position + 1]
        if following == ":":
            if position + 2 >= count:
                fail("attribute without a value")
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end >= count:
                fail("unclosed parenthesis")
            args = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1
        else:
            fail("expected an attribute or a group")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    return root


def unit_of_energy(library, path):
    load = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not load or len(load) != 2 or load[1].lower() not in farads or not voltage:
        raise Unreadable(f"{path}: no capacitive_load_unit or voltage_unit")
    volts = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(m?)V", voltage)
    if not volts:
        raise Unreadable(f"{path}: unparsed voltage_unit {voltage}")
    return float(load[0]) * farads[load[1].lower()] * float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)


def table_middle(group, path):
    values = group.attributes.get("values")
    if not values:
        raise Unreadable(f"{path}: a power table without values")
    numbers = [float(value) for row in values for value in row.split(",") if value.strip()]
    if not numbers:
        raise Unreadable(f"{path}: a power table without values")
    return numbers[len(numbers) // 2]


def read_full_liberty(path, cells, energies=False):
    """Cells with their pins, clock pins, sequential kind and the clock pins' internal energy."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    root = parse_liberty(text, path)
    libraries = root.named("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    energy_unit = unit_of_energy(library, path) if energies else None
    for cell in library.named("cell"):
        name = cell.args[0]
        entry = {"pins": {}, "clock_pins": set(), "sequential": bool(cell.named("ff") or cell.named("latch")),
                 "gate": "clock_gating_integrated_cell" in cell.attributes, "energy": {}}
        for pin in cell.named("pin") + cell.named("bus"):
            pin_name = pin.args[0]
            direction = pin.attributes.get("direction")
            if direction is None:
                continue
            entry["pins"][pin_name] = direction
            if pin.attributes.get("clock") == "true":
                entry["clock_pins"].add(pin_name)
                if energies:
                    groups = []
                    for power in pin.named("internal_power"):
                        tables = [table_middle(table, path) for kind in ("rise_power", "fall_power")
                                  for table in power.named(kind)]
                        if tables:
                            groups.append((power.attributes.get("when"), sum(tables) / len(tables) * energy_unit))
                    entry["energy"][pin_name] = groups
        cells[name] = entry


DIRECTION_SCAN = re.compile(rb'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')


def scan_directions(path, cells):
    """Pin directions alone, for the large combinational libraries."""
    try:
        with gzip.open(path) if path.endswith(".gz") else open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    cell = pin = None
    for match in DIRECTION_SCAN.finditer(data):
        if match.group(1) == b"cell":
            cell = cells.setdefault(match.group(2).decode(), {"pins": {}, "clock_pins": set(), "sequential": False,
                                                              "gate": False, "energy": {}})
            pin = None
        elif match.group(1):
            if b"[" not in match.group(2):
                pin = match.group(2).decode()
        elif cell is not None and pin is not None:
            cell["pins"].setdefault(pin, match.group(3).decode())


THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_liberty(liberty_dir, folder, masters):
    """The kit's TT Liberty of the threshold flavours in use, and the macros' Liberty of the report."""
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            flavours.add(THRESHOLDS.get(match.group(1), match.group(1)))
    paths = [path for path in sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_TT_nldm_*.lib*")))
             if any(f"_{flavour}_" in os.path.basename(path) for flavour in flavours)]
    sequential = [path for path in paths if "_SEQ_" in path]
    if not sequential:
        raise Unreadable(f"no sequential TT Liberty in {liberty_dir}")
    cells = {}
    for path in paths:
        if path in sequential:
            read_full_liberty(path, cells, energies=True)
        else:
            scan_directions(path, cells)
    macros = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "*.lib"))):
        read_full_liberty(path, macros)
    return cells, macros, sequential


# flat netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.aliases = {}


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    netlist = Netlist()
    ranges = {}
    position = 0

    def fail(what):
        near = " ".join(value for _, value in tokens[position:position + 8])
        raise Unreadable(f"{path}: {what} near '{near}'")

    def take(value=None, kind=None):
        nonlocal position
        if position >= len(tokens):
            fail("the netlist ends early")
        token = tokens[position]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            fail(f"expected {value or kind}")
        position += 1
        return token[1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        if peek() == "{":
            take("{")
            if tokens[position][0] == "num" and tokens[position + 1][1] == "{":
                times = int(take(kind="num"))
                inner = expression()
                take("}")
                return inner * times
            result = expression()
            while peek() == ",":
                take(",")
                result += expression()
            take("}")
            return result
        if tokens[position][0] == "const":
            constant = take(kind="const")
            width, _, value = constant.partition("'")
            return ["const"] * (int(width) if width else 1)
        name = take(kind="id")
        if peek() == "[":
            take("[")
            high = int(take(kind="num"))
            if peek() == ":":
                take(":")
                low = int(take(kind="num"))
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits(name)

    take("module")
    netlist.name = take(kind="id")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                high = int(take(kind="num"))
                take(":")
                low = int(take(kind="num"))
                take("]")
                span = (high, low)
            while True:
                name = take(kind="id")
                if span:
                    ranges[name] = span
                if word != "wire":
                    for bit in bits(name):
                        netlist.ports[bit] = word
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("an assign of unequal widths")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif tokens[position - 1][0] == "id":
            cell = word
            instance = take(kind="id")
            if peek() == "#":
                fail("parameters on an instance are not handled")
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take(kind="id")
                take("(")
                nets = expression() if peek() != ")" else []
                take(")")
                if len(nets) == 1:
                    pins.append((pin, nets[0]))
                else:
                    pins += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.cells:
                fail(f"instance {instance} appears twice")
            netlist.cells[instance] = cell
            netlist.connections[instance] = pins
        else:
            fail("unparsed statement")
    if position != len(tokens):
        fail("a second module is not handled")
    return netlist


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


class Connectivity:
    """Drivers and loads of every net, with each pin's direction from Liberty."""

    def __init__(self, netlist, libraries):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = resolve(netlist.aliases, port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for instance, cell in netlist.cells.items():
            library = libraries.get(cell)
            if library is None:
                if netlist.connections[instance]:
                    raise Unreadable(f"no Liberty for {cell} of {instance}")
                continue
            for pin, net in netlist.connections[instance]:
                base = pin.split("[")[0]
                direction = library["pins"].get(pin, library["pins"].get(base))
                if direction is None:
                    raise Unreadable(f"no pin {pin} on {cell} in Liberty, at {instance}")
                if net == "const":
                    continue
                net = resolve(netlist.aliases, net)
                if direction == "output":
                    if net in self.driver:
                        raise Unreadable(f"net {net} has two drivers, {self.driver[net]} and {instance}.{pin}")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)


# units

def own_unit(name, design):
    if "." in name:
        return name.split(".")[0]
    if name.startswith("spare_"):
        return SPARES
    if "$" in name:
        return design
    return None


def attribute(cells, connectivity, start_units):
    """The unit of every cell without one in its name, from the units of what it drives or is driven by."""
    units = dict(start_units)
    forward_memo = {}
    backward_memo = {}

    def forward(instance, seen):
        if instance in forward_memo:
            return forward_memo[instance]
        seen.add(instance)
        found = set()
        for net in connectivity.outputs.get(instance, []):
            for load, _ in connectivity.loads.get(net, []):
                if load is None:
                    continue
                if units.get(load):
                    found.add(units[load])
                elif load not in seen:
                    found |= forward(load, seen)
        forward_memo[instance] = found
        return found

    def backward(instance, seen):
        if instance in backward_memo:
            return backward_memo[instance]
        seen.add(instance)
        found = set()
        for net in connectivity.inputs.get(instance, []):
            source = connectivity.driver.get(net, (None, None))[0]
            if source is None:
                continue
            if units.get(source):
                found.add(units[source])
            elif source not in seen:
                found |= backward(source, seen)
        backward_memo[instance] = found
        return found

    how = defaultdict(int)
    decided = {}
    for instance in cells:
        if units.get(instance):
            continue
        loads = forward(instance, set())
        if len(loads) == 1:
            decided[instance] = next(iter(loads))
            how["by the unit it drives"] += 1
            continue
        sources = backward(instance, set())
        if len(sources) == 1:
            decided[instance] = next(iter(sources))
            how["by the unit that drives it"] += 1
        else:
            decided[instance] = SYNTHESIS_UNATTRIBUTED if SYNTHESIS_NAME.fullmatch(instance) else FLOW_UNATTRIBUTED
            how["unattributed, several units or none"] += 1
    units.update(decided)
    return units, how


# clock network

def trace_clocks(netlist, connectivity, libraries):
    """Buffers and gates on the clock network, and every clock pin it reaches, with the gate above it."""
    tree = {}
    gates = {}
    sinks = []
    strays = []
    roots = []

    def buffer_like(library):
        pins = library["pins"]
        return (not library["sequential"] and not library["gate"] and len(pins) == 2
                and sorted(pins.values()) == ["input", "output"])

    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        start = resolve(netlist.aliases, port)
        queue = [(start, None)]
        visited = set()
        local_tree, local_gates, local_sinks, local_strays = {}, {}, [], []
        while queue:
            net, gate = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in connectivity.loads.get(net, []):
                if instance is None:
                    local_strays.append((f"port {pin}", None))
                    continue
                library = libraries[netlist.cells[instance]]
                if library["gate"] and pin in library["clock_pins"]:
                    local_gates[instance] = gate
                    for out in connectivity.outputs.get(instance, []):
                        queue.append((out, instance))
                elif pin in library["clock_pins"]:
                    local_sinks.append((instance, pin, gate))
                elif buffer_like(library):
                    local_tree[instance] = gate
                    for out in connectivity.outputs.get(instance, []):
                        queue.append((out, gate))
                else:
                    local_strays.append((f"{instance}.{pin}", gate))
        if local_sinks or local_gates:
            roots.append((port, len(local_sinks)))
            tree.update(local_tree)
            gates.update(local_gates)
            sinks += local_sinks
            strays += local_strays
    return roots, tree, gates, sinks, strays


@functools.lru_cache(maxsize=None)
def when_terms(expression):
    """The assignments of its pins that make a when condition true."""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ")
    python = python.replace("|", " or ")
    try:
        code = compile(python, "when", "eval")
        return names, [values for values in itertools.product((False, True), repeat=len(names))
                       if eval(code, {}, {"v": dict(zip(names, values))})]
    except (SyntaxError, NameError, TypeError):
        raise Unreadable(f"unparsed when condition {expression}")


def when_probability(expression, duty_of):
    if not expression:
        return 1.0
    names, terms = when_terms(expression)
    duties = [duty_of(name) for name in names]
    total = 0.0
    for values in terms:
        weight = 1.0
        for duty, value in zip(duties, values):
            weight *= duty if value else 1.0 - duty
        total += weight
    return total


def stem_of(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    head, _, rest = name.partition(".")
    return head + ("." + re.sub(r"\[\d+\]", "[*]", rest) if rest else "")


# report

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table_lines(header, rows, widths):
    lines = ["  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}" for index, (cell, width) in
                       enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}" for index, (cell, width) in
                               enumerate(zip(row, widths))))
    return lines


def parse_pairs(values, option, convert):
    pairs = {}
    for value in values:
        name, equals, text = value.partition("=")
        if not equals or not name:
            raise Unreadable(f"{option} takes CELL=VALUE, not {value}")
        try:
            pairs[name] = convert(text)
        except ValueError:
            raise Unreadable(f"{option} takes CELL=VALUE, not {value}")
    return pairs


def block_power(folder, macro_mw):
    """A block's power_mw and the part of it that its report assumes for its own macros."""
    _, figures, _ = read_report(folder)
    rows = read_table(os.path.join(folder, "power", "instances.tsv"))
    assumed = sum(macro_mw[cell] for cell, *_ in rows.values() if cell in macro_mw)
    table = mw(sum(sum(values) for _, *values in rows.values()))
    if abs(table + assumed - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        raise Unreadable(f"{folder}: its table ({table:.3f} mW) and assumed macro power ({assumed:.3f} mW) do not "
                         f"add up to its power_mw ({figures['power_mw']:.3f} mW)")
    return figures["power_mw"], assumed


def load(args):
    if not os.path.isdir(args.folder):
        raise Unreadable(f"no report folder {args.folder}")
    design = argparse.Namespace(folder=args.folder)
    design.macro_mw = parse_pairs(args.macro_mw, "--macro-mw", float)
    design.block_folders = parse_pairs(args.block, "--block", str)
    design.report, design.figures, design.items = read_report(args.folder)
    design.rows = read_table(os.path.join(args.folder, "power", "instances.tsv"))
    design.activity = read_activity(os.path.join(args.folder, "activity", "activity.tcl"))
    design.netlist = read_netlist(os.path.join(args.folder, "layout", "final.v"))
    cells, design.macros, design.sequential_paths = read_liberty(args.liberty_dir, args.folder,
                                                                 set(design.netlist.cells.values()))
    design.libraries = {**cells, **design.macros}
    design.blocks = {cell: block_power(path, design.macro_mw) for cell, path in design.block_folders.items()}

    # the table against the netlist
    cells_of = design.netlist.cells
    for instance, (cell, *_) in design.rows.items():
        if instance in cells_of:
            if cells_of[instance] != cell:
                raise Unreadable(f"{instance} is {cell} in the table and {cells_of[instance]} in the netlist")
        elif not (PHYSICAL_NAME.match(instance) or PHYSICAL_CELL.match(cell)):
            raise Unreadable(f"{instance} of the table is not in the netlist")
    missing = [instance for instance in cells_of if instance not in design.rows]
    if missing:
        raise Unreadable(f"{len(missing)} instances of the netlist are not in the table, first {missing[0]}")
    design.connectivity = Connectivity(design.netlist, design.libraries)
    return design


def activity_of(design, pin):
    if pin not in design.activity:
        raise Unreadable(f"no activity for {pin}")
    return design.activity[pin]


def assign_units(design, tree):
    netlist, connectivity = design.netlist, design.connectivity
    start = {instance: own_unit(instance, netlist.name) or (instance if cell in design.macros else None)
             for instance, cell in netlist.cells.items()}

    # A clock buffer takes the unit of the clock pins below it, through
    # other buffers, when they lie in one unit.
    below = {}

    def downstream(instance, seen):
        if instance in below:
            return below[instance]
        seen.add(instance)
        found = set()
        for net in connectivity.outputs.get(instance, []):
            for load, _ in connectivity.loads.get(net, []):
                if load is None:
                    continue
                if start.get(load):
                    found.add(start[load])
                elif load in tree and load not in seen:
                    found |= downstream(load, seen)
        below[instance] = found
        return found

    for instance in tree:
        if not start.get(instance):
            found = downstream(instance, set())
            if len(found) == 1:
                start[instance] = next(iter(found))
    units, how = attribute(netlist.cells, connectivity, start)
    for instance in design.rows:
        units.setdefault(instance, "physical")
    return units, how


def clock_pin_power(design, instance, cell, library):
    connected = {pin for pin, net in design.netlist.connections[instance] if net != "const"}
    estimate = 0.0
    for pin in library["clock_pins"] & connected:
        groups = library["energy"].get(pin)
        if not groups:
            raise Unreadable(f"no internal power on pin {pin} of {cell} in the sequential Liberty")
        toggles = activity_of(design, f"{instance}.{pin}")[0]
        energy = sum(when_probability(when, lambda name: activity_of(design, f"{instance}.{name}")[1]) * joules
                     for when, joules in groups)
        estimate += energy * toggles
    return estimate


def tally(design, units, tree):
    result = argparse.Namespace(totals=defaultdict(lambda: [0, 0.0, 0.0, 0.0]), assumed=defaultdict(lambda: [0, 0.0]),
                                macro_counts=defaultdict(int), clock_w={}, flop_w={}, clamped=[], excess=0.0,
                                mixed_physical=[], other=defaultdict(lambda: [0, 0.0]))

    def add(unit, kind, internal=0.0, switching=0.0, leakage=0.0):
        entry = result.totals[(unit, kind)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    def assume(unit, kind, value):
        result.assumed[(unit, kind)][0] += 1
        result.assumed[(unit, kind)][1] += value

    for instance, (cell, internal, switching, leakage) in design.rows.items():
        unit = units[instance]
        library = design.libraries.get(cell)
        named_physical, made_physical = bool(PHYSICAL_NAME.match(instance)), bool(PHYSICAL_CELL.match(cell))
        if named_physical or made_physical:
            if named_physical != made_physical:
                result.mixed_physical.append(f"{instance} ({cell})")
            add("physical", "physical", internal, switching, leakage)
        elif cell in design.macros:
            result.macro_counts[cell] += 1
            if cell in design.blocks:
                add(unit, "slices", internal, switching, leakage)
                assume(unit, "slices, assumed", design.blocks[cell][0])
            elif cell in design.macro_mw:
                add(unit, "register file clock pins", internal)
                add(unit, "register files otherwise", 0.0, switching, leakage)
                assume(unit, "register files, assumed", design.macro_mw[cell])
            else:
                raise Unreadable(f"no assumed power for macro {cell} ({instance}); give --macro-mw or --block")
        elif library is None:
            raise Unreadable(f"no Liberty for {cell} of {instance}")
        elif library["gate"]:
            add(unit, "clock gates", internal, switching, leakage)
        elif library["sequential"]:
            estimate = clock_pin_power(design, instance, cell, library)
            if estimate > internal:
                result.clamped.append(instance)
                result.excess += estimate - internal
                estimate = internal
            result.clock_w[instance] = estimate
            result.flop_w[instance] = internal + switching + leakage
            add(unit, "flip-flop clock pins", estimate)
            add(unit, "flip-flops otherwise", internal - estimate, switching, leakage)
        elif instance in tree:
            add(unit, "clock tree", internal, switching, leakage)
        elif instance.startswith("hold"):
            add(unit, "hold buffers", internal, switching, leakage)
        else:
            add(unit, "other logic", internal, switching, leakage)
            origin = ("named in the hierarchy" if "." in instance else "spare_*" if instance.startswith("spare_")
                      else re.sub(r"\d+", "N", instance))
            result.other[origin][0] += 1
            result.other[origin][1] += internal + switching + leakage
    for cell in design.blocks:
        if cell not in result.macro_counts:
            raise Unreadable(f"a block report is given for {cell}, which the table does not hold")
    return result


def figure_lines(design, result):
    figures = design.figures
    regfiles = sum(value for (_, kind), (_, value) in result.assumed.items() if kind == "register files, assumed")
    regfiles += sum(design.blocks[cell][1] * result.macro_counts[cell] for cell in design.blocks)
    out = [f"power breakdown of {design.report.get('name', '?')} ({design.netlist.name}), from "
           f"{os.path.abspath(design.folder)}", "", "sign-off figures (mW, ns)"]
    periods = sorted(name for name in figures if name.startswith("period_") and name not in FIGURES)
    for name in FIGURES + periods:
        out.append(f"  {name:26} {figures[name]:12.3f}")
    out.append(f"  {'logic power':26} {figures['power_mw'] - regfiles:12.3f}  (power_mw less {regfiles:.3f} mW "
               "assumed for register files)")
    out += [f"  {text}" for text in design.items]
    out.append("")
    return out


def kind_lines(design, result, tolerance):
    totals, assumed = result.totals, result.assumed
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for (_, kind), values in totals.items():
        for index in range(4):
            by_kind[kind][index] += values[index]
    rows = []
    for kind in KINDS:
        if kind in by_kind:
            count, internal, switching, leakage = by_kind[kind]
            rows.append([kind, str(count), f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(leakage):.3f}",
                         f"{mw(internal + switching + leakage):.3f}"])
    for kind in ASSUMED_KINDS:
        values = [value for (_, other), value in assumed.items() if other == kind]
        if values:
            rows.append([kind, str(sum(count for count, _ in values)), "", "", "",
                         f"{sum(value for _, value in values):.3f}"])
    table = mw(sum(sum(values[1:]) for values in totals.values()))
    assumed_mw = sum(value for _, value in assumed.values())
    whole = table + assumed_mw
    power = design.figures["power_mw"]
    result.deviation = (whole - power) / power * 100 if power else float("inf")
    result.physical_mw = mw(sum(by_kind["physical"][1:]))
    rows.append(["sum", "", *(f"{mw(sum(values[index] for values in totals.values())):.3f}" for index in (1, 2, 3)),
                 f"{whole:.3f}"])
    out = ["by kind (mW)"]
    out += ["  " + line for line in table_lines(["kind", "cells", "internal", "switching", "leakage", "total"],
                                                 rows, [26, 7, 9, 9, 9, 9])]
    out.append(f"  table {table:.3f} mW + assumed macro power {assumed_mw:.3f} mW = {whole:.3f} mW against "
               f"power_mw {power:.3f} mW ({result.deviation:+.3f}%, limit {tolerance}%)")
    macros = mw(sum(sum(values[1:]) for (_, kind), values in totals.items()
                    if kind in ("register file clock pins", "register files otherwise", "slices")))
    out.append(f"  macros in the table {macros:.3f} mW + assumed {assumed_mw:.3f} mW = {macros + assumed_mw:.3f} mW "
               f"against macro_power_mw {design.figures['macro_power_mw']:.3f} mW")
    origins = sorted(result.other.items(), key=lambda item: -item[1][1])
    out.append("  other logic by name (N stands for a number)")
    out += [f"    {origin:24} {count:7} cells {mw(power):9.3f} mW" for origin, (count, power) in origins[:8]]
    if len(origins) > 8:
        out.append(f"    {len(origins) - 8} more names, {mw(sum(power for _, (_, power) in origins[8:])):.3f} mW")
    for cell in sorted(result.macro_counts):
        source = (f"{design.blocks[cell][0]:.6f} mW each from {design.block_folders[cell]}" if cell in design.blocks
                  else f"{design.macro_mw[cell]} mW each assumed")
        out.append(f"  {result.macro_counts[cell]} x {cell}, {source}")
    out.append("")
    return out


def unit_lines(result, how):
    totals, assumed = result.totals, result.assumed
    last = (FLOW_UNATTRIBUTED, SYNTHESIS_UNATTRIBUTED, SPARES, "physical")
    units = sorted({unit for unit, _ in totals} | {unit for unit, _ in assumed},
                   key=lambda name: (name in last, natural(name)))
    kinds = [kind for kind in KINDS if any(other == kind for _, other in totals)]
    kinds += [kind for kind in ASSUMED_KINDS if any(other == kind for _, other in assumed)]
    short = {kind: kind.replace("register files", "rfs").replace("register file", "rf").replace("flip-flops", "ffs")
             .replace("flip-flop", "ff").replace("otherwise", "other").replace(", assumed", " assumed")
             for kind in kinds}
    rows = []
    for unit in units:
        row = [unit]
        whole = 0.0
        for kind in kinds:
            value = assumed[(unit, kind)][1] if kind in ASSUMED_KINDS else mw(sum(totals[(unit, kind)][1:]))
            whole += value
            row.append(f"{value:.3f}" if value else "-")
        row.append(f"{whole:.3f}")
        rows.append(row)
    out = ["by unit and kind (mW; rf register file, ff flip-flop)"]
    out += ["  " + line for line in table_lines(["unit"] + [short[kind] for kind in kinds] + ["total"], rows,
                                                 [26] + [max(9, len(short[kind])) for kind in kinds] + [9])]
    out.append("")
    out.append("  Cells without a unit in their name take the unit of the cells they drive, through other such")
    out.append("  cells, when that is one unit, and else the unit of the cells that drive them, when that is one.")
    out.append("  A clock buffer takes the unit of the clock pins below it when that is one unit.")
    for name, count in sorted(how.items()):
        out.append(f"  {count:7} cells {name}")
    out.append("")
    return out


def flop_lines(design, result):
    return [
        "flip-flop clock pins",
        "  The clock pin's share of a flop's internal power is the energy of the clock pin's internal_power",
        f"  groups in the TT Liberty ({', '.join(os.path.basename(path) for path in design.sequential_paths)}),",
        "  at the middle of each table, rise and fall averaged, each group weighted by the probability of",
        "  its when condition from the duties of the flop's own pins, times the clock pin's toggle rate.",
        "  The rest of the flop's internal power, its switching and its leakage are flip-flops otherwise.",
        f"  {len(result.clock_w)} flops, {mw(sum(result.clock_w.values())):.3f} mW at their clock pins; "
        f"{len(result.clamped)} estimates above the flop's own internal power were cut to it, by "
        f"{mw(result.excess):.3f} mW in all" + (f", first {result.clamped[0]}" if result.clamped else ""),
        "",
    ]


def clock_lines(design, result, roots, tree, gates, strays, unclocked):
    named = {instance for instance in design.netlist.cells if instance.startswith("clkbuf_")}
    off_trace = sorted(named - set(tree), key=natural)
    unnamed = sorted(set(tree) - named, key=natural)
    prefixes = defaultdict(int)
    for instance in unnamed:
        prefixes[re.sub(r"[\d_]+$", "", instance.split(".")[0]) or instance] += 1
    tree_mw = mw(sum(sum(design.rows[instance][1:]) for instance in tree))
    out = ["clock network"]
    out += [f"  root {port}: {count} clock pins" for port, count in roots]
    out.append(f"  {len(tree)} buffers and inverters traced, {tree_mw:.3f} mW; {len(gates)} clock gates; "
               f"{len(named)} cells named clkbuf_*")
    out.append(f"  named clkbuf_* but not on the traced network: {len(off_trace)}"
               + (f", {', '.join(off_trace[:6])}" if off_trace else ""))
    out.append(f"  on the traced network but not named clkbuf_*: {len(unnamed)}"
               + (f" ({', '.join(f'{name} {count}' for name, count in sorted(prefixes.items()))})" if unnamed else ""))
    out.append(f"  clock reaching a pin that is not a clock pin: {len(strays)}"
               + (f", first {', '.join(name for name, _ in strays[:4])}" if strays else ""))
    out.append(f"  flops whose clock pin the trace does not reach: {len(unclocked)}"
               + (f", first {', '.join(unclocked[:4])}" if unclocked else ""))
    physical = result.totals.get(("physical", "physical"), [0, 0.0, 0.0, 0.0])
    out.append(f"  physical cells: {physical[0]}, {result.physical_mw:.6f} mW"
               + (f"; named or made physical but not both: {', '.join(result.mixed_physical[:4])}"
                  if result.mixed_physical else ""))
    out.append("")
    return out


def gate_lines(design, result, units, gates, sinks):
    below = defaultdict(list)
    for instance, pin, gate in sinks:
        below[gate].append(instance)
    nested = defaultdict(int)
    for gate, parent in gates.items():
        nested[parent] += 1
    records = []
    for gate in sorted(gates, key=lambda name: (natural(units[name]), natural(name))):
        if "ENA" not in design.libraries[design.netlist.cells[gate]]["pins"]:
            raise Unreadable(f"clock gate {gate} has no ENA pin")
        duty = activity_of(design, f"{gate}.ENA")[1]
        flops = [instance for instance in below[gate] if instance in result.clock_w]
        macro_pins = sum(1 for instance in below[gate] if design.netlist.cells[instance] in design.macros)
        records.append((gate, units[gate], duty, len(flops), macro_pins, nested[gate],
                        mw(sum(result.flop_w[instance] for instance in flops))))
    rows = [[gate, unit, f"{duty:.4f}", str(flops), str(pins), str(inner), f"{power:.4f}"]
            for gate, unit, duty, flops, pins, inner, power in records]
    out = ["clock gates (ENA duty is the share of the workload with the enable high; macro pins are clock pins "
           "of register files or slices)"]
    out += ["  " + line for line in table_lines(["gate", "unit", "ENA duty", "flops", "macro pins", "gates",
                                                  "flop mW"], rows,
                                                 [max([4] + [len(row[0]) for row in rows]), 18, 8, 6, 10, 5, 8])]
    out.append("")
    by_unit = defaultdict(list)
    for record in records:
        by_unit[record[1]].append(record)
    rows = []
    for unit in sorted(by_unit, key=natural):
        group = by_unit[unit]
        flops = sum(record[3] for record in group)
        mean = sum(record[2] * record[3] for record in group) / flops if flops else 0.0
        rows.append([unit, str(len(group)), str(flops), f"{min(r[2] for r in group):.4f}",
                     f"{max(r[2] for r in group):.4f}", f"{mean:.4f}", f"{sum(r[6] for r in group):.3f}"])
    out.append("clock gates by unit (mean duty weighted by the flops behind each gate)")
    out += ["  " + line for line in table_lines(["unit", "gates", "flops", "min duty", "max duty", "mean duty",
                                                  "flop mW"], rows, [18, 6, 6, 8, 8, 9, 8])]
    out.append("")
    return out, records


def free_lines(design, result, units, sinks, rare_share):
    gate_of = {instance: gate for instance, _, gate in sinks}
    gated = [instance for instance in result.clock_w if gate_of.get(instance)]
    free = [instance for instance in result.clock_w if instance in gate_of and not gate_of[instance]]
    spares = [instance for instance in free if units[instance] == SPARES]
    free = [instance for instance in free if units[instance] != SPARES]
    macro_pins = defaultdict(int)
    for instance, _, gate in sinks:
        if design.netlist.cells[instance] in design.macros:
            macro_pins[bool(gate)] += 1

    def power(group):
        return mw(sum(result.flop_w[instance] for instance in group))

    def clock(group):
        return mw(sum(result.clock_w[instance] for instance in group))

    out = ["flops behind a gate and on the free clock"]
    out.append(f"  behind a gate: {len(gated)} flops, {power(gated):.3f} mW ({clock(gated):.3f} mW at their clock "
               f"pins), and {macro_pins[True]} macro clock pins")
    out.append(f"  free clock: {len(free)} flops, {power(free):.3f} mW ({clock(free):.3f} mW at their clock pins), "
               f"{macro_pins[False]} macro clock pins, and {len(spares)} spare flops, {power(spares):.3f} mW")

    # the free flops' D pins on the workload
    groups = defaultdict(lambda: [0, 0, 0, [], 0.0])
    never = rarely = 0
    for instance in free:
        library = design.libraries[design.netlist.cells[instance]]
        if "D" not in library["pins"]:
            raise Unreadable(f"flop {instance} has no D pin")
        cycles = activity_of(design, f"{instance}.{min(library['clock_pins'])}")[0] / 2
        toggles = activity_of(design, f"{instance}.D")[0]
        group = groups[(units[instance], stem_of(instance))]
        group[0] += 1
        if toggles == 0:
            group[1] += 1
            never += 1
        elif cycles and toggles / cycles < rare_share:
            group[2] += 1
            rarely += 1
        else:
            continue
        group[3].append(instance)
    if free:
        out.append(f"  of the free flops, {never} have a D pin that never toggles on the workload and {rarely} one "
                   f"that toggles in fewer than {rare_share:.0%} of the clock's cycles "
                   f"({(never + rarely) / len(free):.1%}), {power([i for g in groups.values() for i in g[3]]):.3f} mW")
    else:
        out.append("  no flop is on the free clock")
    out.append("")
    rows = [[stem, unit, str(count), str(zero), str(few), f"{power(members):.4f}", f"{clock(members):.4f}"]
            for (unit, stem), (count, zero, few, members, _) in sorted(groups.items(),
                                                                      key=lambda item: natural(item[0][1]))
            if members]
    out.append("free registers whose D never or rarely toggles, by unit and name stem (free flops of the stem, "
               "those that never and rarely toggle, and their power in mW)")
    out += ["  " + line for line in table_lines(["register", "unit", "free", "never", "rarely", "mW", "clock mW"],
                                                 rows, [max([8] + [len(row[0]) for row in rows]), 18, 5, 5, 6, 8, 8])]
    return out


def write_files(out_dir, result, records, lines):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "power_breakdown.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["unit", "kind", "source", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for (unit, kind), (count, internal, switching, leakage) in sorted(result.totals.items()):
            writer.writerow([unit, kind, "table", count, f"{mw(internal):.6f}", f"{mw(switching):.6f}",
                             f"{mw(leakage):.6f}", f"{mw(internal + switching + leakage):.6f}"])
        for (unit, kind), (count, value) in sorted(result.assumed.items()):
            writer.writerow([unit, kind, "assumed", count, "", "", "", f"{value:.6f}"])
    with open(os.path.join(out_dir, "clock_gates.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["gate", "unit", "ena_duty", "flops", "macro_clock_pins", "gates_below", "flop_power_mw"])
        for gate, unit, duty, flops, pins, inner, power in records:
            writer.writerow([gate, unit, f"{duty:.6f}", flops, pins, inner, f"{power:.6f}"])
    with open(os.path.join(out_dir, "power_breakdown.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


def run(args):
    design = load(args)
    roots, tree, gates, sinks, strays = trace_clocks(design.netlist, design.connectivity, design.libraries)
    if not roots:
        raise Unreadable("no input port reaches a clock pin")
    units, how = assign_units(design, tree)
    result = tally(design, units, tree)
    clocked = {instance for instance, _, _ in sinks}
    unclocked = sorted((instance for instance in result.clock_w if instance not in clocked), key=natural)

    lines = figure_lines(design, result)
    lines += kind_lines(design, result, args.tolerance_pct)
    lines += unit_lines(result, how)
    lines += flop_lines(design, result)
    lines += clock_lines(design, result, roots, tree, gates, strays, unclocked)
    gate_part, records = gate_lines(design, result, units, gates, sinks)
    lines += gate_part
    lines += free_lines(design, result, units, sinks, args.rare_share)
    write_files(args.out, result, records, lines)

    if not abs(result.deviation) <= args.tolerance_pct:
        return lines, (f"the table and the assumed macro power are {result.deviation:+.3f}% from power_mw "
                       f"{design.figures['power_mw']:.3f} mW")
    if result.physical_mw > 0.001:
        return lines, f"physical cells draw {result.physical_mw:.6f} mW"
    if unclocked:
        return lines, f"{len(unclocked)} flops have a clock pin that no clock reaches, first {unclocked[0]}"
    return lines, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off's report folder of one configuration")
    parser.add_argument("--out", required=True, help="folder for the CSV files and the text report")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that the sign-off assumes for each macro of CELL, beside its table row")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="report folder of a hardened block that stands as a macro of CELL")
    parser.add_argument("--rare-share", type=float, default=0.01,
                        help="a D pin that toggles in fewer than this share of the clock's cycles toggles rarely")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))

    try:
        lines, failure = run(args)
    except Unreadable as error:
        print(f"POWER-BREAKDOWN FAIL: {error}")
        return 1
    print("\n".join(lines))
    if failure:
        print(f"POWER-BREAKDOWN FAIL: {failure}")
        return 1
    print("POWER-BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
