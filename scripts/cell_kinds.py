#!/usr/bin/env python3
# Cell counts by unit and kind

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

# Cell classes by name where a cell has no Liberty view
NAME_CLASSES = [("flop", ["DFF*", "SDF*"]), ("clock gate", ["ICG*"]), ("macro", ["fakeram*"])]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Logic cells that compute rather than select, so they never count as enable multiplexers
ARITHMETIC_CELLS = ["FA*", "HA*", "MAJ*", "XOR*", "XNOR*"]
PASS_CELLS = ["INV*", "BUF*"]

# Interpolator groups and kinds. A group is a register's base name, an input port, or a named field of an input
# port. A cell takes the first rule whose groups fit its combinational fan-in and the registers or outputs it
# feeds: "holds" must all be in the fan-in, the fan-in must lie within "within", and one of "feeds" must be fed.
# None leaves that test out. A cell that no rule takes is counted as other.
INTERP_MODULE = "xtc_coeff_interp"
SETTINGS_FIELDS = {"width": (41, 31), "sx": (30, 28), "sy": (27, 24), "gain3": (23, 16), "gain2": (15, 8),
                   "gain1": (7, 0)}
PORT_FIELDS = {"input_set": SETTINGS_FIELDS, "emit_set": SETTINGS_FIELDS}
VERTICAL = {"upper_code", "lower_code", "upper_weight", "lower_weight", "blend_second"}
INTERP_RULES = [
    ("slot read multiplexer", {"slot_value"}, {"slot_value", "left_slot"}, None),
    ("slot read multiplexer", {"slot_value"}, {"slot_value", "right_slot"}, None),
    ("vertical multiply and sum", None, VERTICAL, {"slot_value"}),
    ("blend load shifter", {"emit_set.sx", "slot_value"}, {"emit_set.sx", "slot_value", "left_slot"}, {"blend"}),
    ("slope subtractor", {"slot_value"}, {"slot_value", "left_slot", "right_slot", "single"}, {"slope"}),
    ("step shifter", {"emit_set.sx"}, {"emit_set.sx", "slot_value", "left_slot", "right_slot", "single"}, {"slope"}),
    ("load or step select", {"reinit"}, None, {"blend", "slope"}),
    ("blend adder", {"blend", "slope"}, {"blend", "slope"}, {"blend"}),
    ("rounding adder", {"blend", "slope"}, {"blend", "slope"}, {"coeff"}),
    ("rounding phase select", {"round_phase"}, {"blend", "round_phase"}, {"coeff"}),
    ("rounding shifter", {"shift"}, None, {"coeff"}),
    ("node word select", {"node_data"}, None, {"upper_code", "lower_code"}),
    ("row weights", None, None, {"request_tag"}),
]

# Ports that synthesis adds to a kept module carry a signal moved over its border. Each is traced in the parent
# through buffers and inverters to a named input of the same instance and takes its group; one that leads
# elsewhere is left out of the group sets.
ADDED_PORTS = ["_port*_"]

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[()\[\]{},;:.=\#])
  | (?P<end>\Z)
  | (?P<bad>\S)
)""", re.S | re.X)

LIB_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
LIB_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


class ParseError(Exception):
    pass


def progress(text):
    print(f"cell_kinds: {text}", file=sys.stderr, flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class CellView:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.data_pins = set()
        self.cls = "logic"
        self.by_name = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                opens = line.count("{")
                closes = line.count("}")
                if not opens and not closes and ":" not in line:
                    continue
                group = LIB_GROUP.match(line) if opens else None
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, CellView(name))
                    elif cell and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                        pin = name
                    elif cell and kind == "ff" and cell.cls == "logic":
                        cell.cls = "flop"
                    elif cell and kind == "latch" and cell.cls == "logic":
                        cell.cls = "latch"
                    elif cell and kind == "memory":
                        cell.cls = "macro"
                    opens -= 1
                stack.extend(["?"] * opens)
                attribute = LIB_ATTRIBUTE.match(line)
                if cell and attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "direction" and pin and len(stack) == 3:
                        if value == "output":
                            cell.outputs.add(pin)
                        elif value == "input":
                            cell.inputs.add(pin)
                        else:
                            cell.inputs.add(pin)
                            cell.outputs.add(pin)
                    elif key == "clock_gating_integrated_cell":
                        cell.cls = "clock gate"
                    elif key == "next_state" and stack and stack[-1] == "ff":
                        cell.data_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                for _ in range(closes):
                    if not stack:
                        raise ParseError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                        pin = None
        progress(f"read {path.rsplit('/', 1)[-1]}, {len(cells)} cells so far")
    return cells


def name_view(name, pins):
    view = CellView(name)
    for cls, patterns in NAME_CLASSES:
        if matches(name, patterns):
            view.cls = cls
    view.outputs = {pin for pin in pins if pin in OUTPUT_PINS or pin.endswith("out")}
    view.inputs = set(pins) - view.outputs
    view.data_pins = {"D"} if view.cls == "flop" else set()
    view.by_name = True
    return view


class Instance:
    def __init__(self, type_name, name):
        self.type = type_name
        self.name = name
        self.pins = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as stream:
            self.text = stream.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("comment", "attribute"):
                continue
            if kind == "end":
                break
            if kind == "bad":
                self.position = match.start(kind)
                self.fail(f"unexpected character {match.group(kind)!r}")
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value, match.start(kind)))
        self.index = 0
        self.position = 0

    def fail(self, text):
        line = self.text.count("\n", 0, self.position) + 1
        raise ParseError(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.position = len(self.text)
            self.fail(f"file ends where {expected or kind or 'a token'} was expected")
        token_kind, value, self.position = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        if kind is not None and token_kind != kind:
            self.fail(f"expected a {kind}, found '{value}'")
        self.index += 1
        return value

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
        if not modules:
            self.fail("no module found")
        return modules

    def module(self):
        module = Module(self.take(kind="name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take(kind="name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif self.tokens[self.index - 1][0] == "name":
                self.instance(module, word)
            else:
                self.fail(f"unexpected '{word}' in module {module.name}")

    def declaration(self, module, word):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            self.take(":")
            lsb = int(self.take(kind="number"))
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take(kind="name")
            if span:
                module.ranges[name] = span
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if self.take() == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail("expected ',' or ';' in a declaration")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            module.assigns.append((left, right))
            if self.take() == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail("expected ',' or ';' after an assignment")

    def instance(self, module, type_name):
        if self.peek() == "#":
            self.fail("parameterised instances are not read")
        instance = Instance(type_name, self.take(kind="name"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
                if self.tokens[self.index - 1][1] != ",":
                    self.fail("expected ',' or '}' in a concatenation")
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        name = self.take(kind="name")
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take(kind="number"))
        if self.peek() == ":":
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def base_name(instance_name):
    return re.sub(r"\[[^\]]*\]", "", instance_name.split("$", 1)[0]).rsplit(".", 1)[-1]


def unit_name(module_name):
    return re.sub(r"__[0-9a-f]+$", "", module_name.split("$", 1)[0])


class ModuleGraph:
    """Cells of one module with their nets, for fan-in and fan-out by group"""

    def __init__(self, module, modules, views):
        self.module = module
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                if a is not None and b is not None and root(a) != root(b):
                    alias[root(a)] = root(b)

        self.cells = []
        self.driver = {}
        self.readers = defaultdict(list)
        self.sinks = defaultdict(set)
        self.sources = {}
        for instance in module.instances:
            if instance.type in modules:
                child = modules[instance.type]
                for pin, bits in instance.pins:
                    direction = child.directions.get(pin) or child.directions.get(re.sub(r"\[.*", "", pin))
                    if direction is None:
                        raise ParseError(f"{module.name}: {instance.name} connects {pin}, no port of {child.name}")
                    for bit in bits:
                        if bit is None:
                            continue
                        if direction != "input":
                            self.sources[root(bit)] = instance.name
                        if direction != "output":
                            self.sinks[root(bit)].add(instance.name)
                continue
            view = views.get(instance.type)
            if view is None:
                view = name_view(instance.type, [pin for pin, _ in instance.pins])
                views[instance.type] = view
            index = len(self.cells)
            cell = {"instance": instance, "view": view, "inputs": [], "outputs": [], "data": []}
            self.cells.append(cell)
            for pin, bits in instance.pins:
                pin_base = re.sub(r"\[.*", "", pin)
                nets = [root(bit) for bit in bits if bit is not None]
                is_output = pin_base in view.outputs
                if is_output:
                    cell["outputs"].extend(nets)
                    for net in nets:
                        self.driver[net] = index
                if pin_base in view.inputs or not is_output:
                    cell["inputs"].extend(nets)
                    if pin_base in view.data_pins:
                        cell["data"].extend(nets)
                    for net in nets:
                        self.readers[net].append(index)
        self.port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits[root(bit)] = (port, module.directions.get(port))

    def is_logic(self, index):
        return self.cells[index]["view"].cls == "logic"

    def enable_muxes(self):
        taken = set()
        for cell in self.cells:
            if cell["view"].cls != "flop":
                continue
            own = set(cell["outputs"])
            for _ in range(2):
                for net in list(own):
                    for reader in self.readers.get(net, []):
                        if matches(self.cells[reader]["view"].name, PASS_CELLS):
                            own.update(self.cells[reader]["outputs"])
            candidates = set()
            for net in cell["data"]:
                first = self.driver.get(net)
                if first is None or not self.is_logic(first):
                    continue
                candidates.add(first)
                for inner in self.cells[first]["inputs"]:
                    second = self.driver.get(inner)
                    if second is not None and self.is_logic(second):
                        candidates.add(second)
            for index in candidates:
                name = self.cells[index]["view"].name
                if matches(name, PASS_CELLS) or matches(name, ARITHMETIC_CELLS):
                    continue
                if own.intersection(self.cells[index]["inputs"]):
                    taken.add(index)
        return taken

    def through_pass_cells(self, net):
        for _ in range(4):
            index = self.driver.get(net)
            if index is None or not matches(self.cells[index]["view"].name, PASS_CELLS):
                break
            if not self.cells[index]["inputs"]:
                break
            net = self.cells[index]["inputs"][0]
        return net

    def groups(self, fields, aliases):
        """Fan-in and fan-out group sets of every logic cell, as bit masks over a list of group names"""
        names = []
        ids = {}

        def group_bit(name):
            if name not in ids:
                ids[name] = len(names)
                names.append(name)
            return 1 << ids[name]

        def port_group(net):
            net = aliases.get(net, net)
            match = re.match(r"(.*)\[(\d+)\]$", net)
            port_base = match.group(1) if match else net
            if match:
                bit = int(match.group(2))
                for field, (high, low) in fields.get(port_base, {}).items():
                    if low <= bit <= high:
                        return f"{port_base}.{field}"
            return port_base

        source_mask = {}
        for net, (port, direction) in self.port_bits.items():
            if direction in ("input", "inout"):
                source_mask[net] = group_bit(port_group(net))
        for net, instance_name in self.sources.items():
            source_mask[net] = group_bit(instance_name)
        for cell in self.cells:
            if cell["view"].cls != "logic":
                group = base_name(cell["instance"].name)
                for net in cell["outputs"]:
                    source_mask[net] = group_bit(group)

        # Order the logic cells from their sources
        logic = [i for i in range(len(self.cells)) if self.is_logic(i)]
        waiting = {}
        for i in logic:
            waiting[i] = sum(1 for net in self.cells[i]["inputs"]
                             if net not in source_mask and net in self.driver and self.is_logic(self.driver[net]))
        order = [i for i in logic if waiting[i] == 0]
        for i in order:
            for net in self.cells[i]["outputs"]:
                for reader in self.readers.get(net, []):
                    if reader in waiting and net not in source_mask:
                        waiting[reader] -= 1
                        if waiting[reader] == 0:
                            order.append(reader)
        looped = [i for i in logic if waiting[i] > 0]
        if looped:
            progress(f"{self.module.name}: {len(looped)} cells on combinational loops, ordered as found")
            order.extend(looped)

        fan_in = {}
        for i in order:
            mask = 0
            for net in self.cells[i]["inputs"]:
                if net in source_mask:
                    mask |= source_mask[net]
                elif net in self.driver and self.is_logic(self.driver[net]):
                    mask |= fan_in.get(self.driver[net], 0)
            fan_in[i] = mask

        sink_mask = defaultdict(int)
        for cell in self.cells:
            if cell["view"].cls != "logic":
                group = group_bit(base_name(cell["instance"].name))
                for net in cell["inputs"]:
                    sink_mask[net] |= group
        for net, instance_names in self.sinks.items():
            for instance_name in instance_names:
                sink_mask[net] |= group_bit(instance_name)
        for net, (port, direction) in self.port_bits.items():
            if direction in ("output", "inout"):
                sink_mask[net] |= group_bit(port_group(net))
        feeds = {}
        for i in reversed(order):
            mask = 0
            for net in self.cells[i]["outputs"]:
                mask |= sink_mask.get(net, 0)
                for reader in self.readers.get(net, []):
                    if reader in feeds:
                        mask |= feeds[reader]
            feeds[i] = mask
        return names, fan_in, feeds


def rule_fits(rule, fan_in, feeds):
    _, holds, within, fed = rule
    if not fan_in:
        return False
    if holds and not holds <= fan_in:
        return False
    if within is not None and not fan_in <= within:
        return False
    if fed is not None and not fed & feeds:
        return False
    return True


def rule_text(rule):
    kind, holds, within, fed = rule
    parts = []
    if holds:
        parts.append("fan-in holds " + ", ".join(sorted(holds)))
    if within is not None:
        parts.append("fan-in within " + ", ".join(sorted(within)))
    if fed is not None:
        parts.append("feeds " + " or ".join(sorted(fed)))
    return f"{kind}: " + "; ".join(parts)


def trace_added_ports(modules, views, unit):
    """Named input that each added input port of the unit's modules carries, where all its places agree"""
    found = defaultdict(lambda: defaultdict(set))
    for parent in modules.values():
        places = [i for i in parent.instances if i.type in modules and unit_name(i.type) == unit]
        if not places:
            continue
        graph = ModuleGraph(parent, modules, views)
        for instance in places:
            child = modules[instance.type]
            named = {}
            added = []
            for pin, bits in instance.pins:
                if child.directions.get(pin) != "input":
                    continue
                for child_bit, bit in zip(child.bits(pin), bits):
                    if bit is None:
                        continue
                    source = graph.through_pass_cells(bit)
                    if matches(pin, ADDED_PORTS):
                        added.append((child_bit, source))
                    else:
                        named.setdefault(source, child_bit)
            for child_bit, source in added:
                found[instance.type][child_bit].add(named.get(source))
    aliases = defaultdict(dict)
    for module_name, ports in found.items():
        for port, targets in ports.items():
            if len(targets) == 1 and None not in targets:
                aliases[module_name][port] = targets.pop()
    return aliases


def classify_interp(graph, muxes, others, aliases):
    names, fan_in, feeds = graph.groups(PORT_FIELDS, aliases)
    flop_outputs = {net for cell in graph.cells if cell["view"].cls == "flop" for net in cell["outputs"]}
    counts = defaultdict(int)
    for index, cell in enumerate(graph.cells):
        cls = cell["view"].cls
        if cls != "logic":
            counts[cls + "s" if cls != "latch" else "latches"] += 1
            continue
        if index in muxes:
            counts["enable multiplexers"] += 1
            continue
        if matches(cell["view"].name, PASS_CELLS) and flop_outputs.intersection(cell["inputs"]):
            counts["flop output inverters"] += 1
            continue
        cell_in = {names[b] for b in range(len(names))
                   if fan_in[index] >> b & 1 and not matches(names[b], ADDED_PORTS)}
        cell_feeds = {names[b] for b in range(len(names)) if feeds[index] >> b & 1}
        for rule in INTERP_RULES:
            if rule_fits(rule, cell_in, cell_feeds):
                counts[rule[0]] += 1
                break
        else:
            counts["other"] += 1
            others[(" ".join(sorted(cell_in)) or "-", " ".join(sorted(cell_feeds)) or "-")] += 1
    return counts


def table(headings, rows):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).rjust(widths[i]) if isinstance(value, int) else str(value).ljust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit and kind from a hierarchical netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, plain or .gz; may repeat")
    parser.add_argument("--top", help="top module; by default the one module that no other instantiates")
    parser.add_argument("--interp", default=INTERP_MODULE, help="module whose cells are counted by kind")
    parser.add_argument("--others", type=int, default=0, metavar="N",
                        help="list the N most frequent fan-in and feeds sets of the cells counted as other")
    arguments = parser.parse_args()

    try:
        views = read_liberty(arguments.lib)
        progress(f"reading {arguments.netlist}")
        modules = NetlistParser(arguments.netlist).parse()
    except (ParseError, OSError) as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 1
    progress(f"{len(modules)} modules")

    # Find the top and count the places of every module
    children = {name: defaultdict(int) for name in modules}
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.type in modules:
                children[module.name][instance.type] += 1
                used.add(instance.type)
    tops = [name for name in modules if name not in used]
    top = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        print(f"cell_kinds: no single top module (candidates: {' '.join(tops)})", file=sys.stderr)
        return 1
    places = defaultdict(int)

    def visit(name, count, path):
        if name in path:
            raise ParseError(f"module {name} instantiates itself")
        places[name] += count
        for child, number in children[name].items():
            visit(child, count * number, path | {name})

    try:
        visit(top, 1, frozenset())
    except ParseError as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 1

    # Trace the ports that synthesis added to the interpolator
    try:
        aliases = trace_added_ports(modules, views, arguments.interp)
    except ParseError as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 1
    for name in sorted(aliases):
        for port, target in sorted(aliases[name].items()):
            progress(f"{name}: added port {port} carries {target}")

    # Count each module once, then weight by its places
    columns = ["cells", "flops", "clock gates", "enable muxes", "macros"]
    units = defaultdict(lambda: defaultdict(int))
    interp_kinds = defaultdict(int)
    others = defaultdict(int)
    unknown = set()
    try:
        for name in sorted(places, key=lambda n: (unit_name(n), n)):
            module = modules[name]
            graph = ModuleGraph(module, modules, views)
            unknown.update(cell["view"].name for cell in graph.cells if cell["view"].by_name)
            muxes = graph.enable_muxes()
            count = places[name]
            row = units[unit_name(name)]
            row["instances"] += count
            row["cells"] += count * len(graph.cells)
            row["flops"] += count * sum(1 for cell in graph.cells if cell["view"].cls == "flop")
            row["clock gates"] += count * sum(1 for cell in graph.cells if cell["view"].cls == "clock gate")
            row["macros"] += count * sum(1 for cell in graph.cells if cell["view"].cls == "macro")
            row["enable muxes"] += count * len(muxes)
            progress(f"{name}: {len(graph.cells)} cells, {len(muxes)} enable multiplexers, {count} places")
            if unit_name(name) == arguments.interp:
                for kind, number in classify_interp(graph, muxes, others, aliases[name]).items():
                    interp_kinds[kind] += count * number
    except ParseError as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 1
    if unknown:
        progress("cells without Liberty pins, read by name: " + " ".join(sorted(unknown)))

    # Units, then the whole design
    unit_rows = []
    total = defaultdict(int)
    top_unit = unit_name(top)
    for unit in sorted(units, key=lambda u: (u == top_unit, -units[u]["cells"])):
        row = units[unit]
        label = f"{unit} (rest)" if unit == top_unit else unit
        unit_rows.append([label, row["instances"]] + [row[c] for c in columns])
        for c in columns:
            total[c] += row[c]
    unit_rows.append(["whole design", ""] + [total[c] for c in columns])
    print(f"Cells by unit, {arguments.netlist}")
    print()
    print(table(["unit", "instances"] + columns, unit_rows))
    print()

    if interp_kinds:
        cells = sum(interp_kinds.values())
        kinds = ["flops", "clock gates", "macros", "latches", "enable multiplexers", "flop output inverters"]
        for rule in INTERP_RULES:
            if rule[0] not in kinds:
                kinds.append(rule[0])
        kinds.append("other")
        rule_kinds = {rule[0] for rule in INTERP_RULES} | {"other"}
        kind_rows = [[kind, interp_kinds[kind], f"{100.0 * interp_kinds[kind] / cells:.1f}"]
                     for kind in kinds if kind in interp_kinds or kind in rule_kinds]
        kind_rows.append(["all", cells, "100.0"])
        print(f"Cells of {arguments.interp} by kind, all {units[arguments.interp]['instances']} instances")
        print()
        print(table(["kind", "cells", "%"], kind_rows))
        print()

    print("Rules")
    print("flops, clock gates, macros: by the Liberty view of the cell, else by the names "
          + ", ".join(f"{cls} {' '.join(patterns)}" for cls, patterns in NAME_CLASSES))
    print("enable multiplexers: a logic cell that drives a flop's data pin, or drives a cell that does, and reads"
          " that flop's output or its inverse (through up to two inverters or buffers); every cell counts once;"
          " cells " + " ".join(ARITHMETIC_CELLS) + " never count")
    print("flop output inverters: inverters and buffers that read a flop's output")
    print(f"{arguments.interp} kinds, first fit wins, by the groups of each cell's combinational fan-in and of"
          " the registers and outputs it feeds:")
    for rule in INTERP_RULES:
        print("  " + rule_text(rule))
    print("  other: every logic cell that no rule takes")
    shared = defaultdict(list)
    for port, port_fields in PORT_FIELDS.items():
        shared[tuple(port_fields.items())].append(port)
    for port_fields, ports in shared.items():
        listed = ", ".join(f"{field} [{high}:{low}]" for field, (high, low) in port_fields)
        print(f"  fields, named port.field, of {' and '.join(ports)}: {listed}")
    print("  ports that synthesis added (" + " ".join(ADDED_PORTS) + ") take the group of the named input that"
          " they carry, traced in the parent through buffers and inverters; any other is left out")

    # Most frequent groups among the other cells, to help write rules
    if arguments.others and others:
        print()
        print(f"Most frequent groups of the other cells of {arguments.interp}, all instances")
        print()
        ranked = sorted(others.items(), key=lambda item: -item[1])[:arguments.others]
        print(table(["cells", "fan-in", "feeds"], [[number, fan_in, fed] for (fan_in, fed), number in ranked]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
