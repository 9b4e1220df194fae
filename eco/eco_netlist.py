#!/usr/bin/env python3
"""Netlist patch of an RTL ECO on the routed partition, and its structural check."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SEQUENTIAL = {"DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "SDFH", "SDFL", "DHL", "DLL", "ICG", "ASYNC_DFFH", "DFFASRHQN"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
SCAN_PORTS = re.compile(r"^scan_(in|out)\[")


def cell_class(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?f?(DC)?|xp\d+)$", "", base)


def plain(name):
    """Name without the escapes of the database, for matching."""
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    """A flat netlist: cells with their pins' nets, and the ports."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.directions = defaultdict(dict)
        self.macros = set()
        self.net_names = {}

    def output(self, master, pin):
        direction = self.directions[master].get(pin)
        if direction is None:
            return pin in OUTPUT_PINS
        return direction == "OUTPUT"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.macros:
            return "macro"
        cls = cell_class(master)
        if cls in SEQUENTIAL:
            return "sequential"
        return cls

    def endpoints(self):
        """Data inputs of flops, clock gates and macros, and output ports, by plain name."""
        found = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "sequential":
                for pin in ("D", "ENA"):
                    if pin in pins:
                        found[(plain(name), pin)] = pins[pin]
            elif kind == "macro":
                for pin, net in pins.items():
                    if not self.output(master, pin) and "clk" not in pin.lower():
                        found[(plain(name), pin)] = net
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not SCAN_PORTS.match(port):
                found[("", port)] = net
        return found


def read_dump(path):
    """The database's netlist as written by the ECO stage."""
    netlist = Netlist()
    cell = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "B":
            netlist.ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "I":
            cell = fields[1]
            netlist.cells[cell] = (fields[2], {})
            if fields[3] == "block":
                netlist.macros.add(fields[2])
        elif fields[0] == "P":
            master, pins = netlist.cells[cell]
            pins[fields[1]] = fields[3]
            netlist.directions[master][fields[1]] = fields[2]
    netlist.index()
    return netlist


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3)
            if constant.group(2) == "h":
                digits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"const{digit}" if digit in "01" else "constx" for digit in digits]
        term = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not term:
            sys.exit(f"eco_netlist: cannot read {expression!r} in {self.name}")
        net = term.group(1).lstrip("\\")
        if term.group(2) is not None:
            high = int(term.group(2))
            low = int(term.group(3)) if term.group(3) is not None else high
        elif net in self.ranges:
            high, low = self.ranges[net]
        else:
            return [net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_verilog(path):
    """Yosys's hierarchical netlist, one pin a line."""
    modules = {}
    module = None
    instance = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("module "):
            module = Module(stripped[len("module "):].split("(")[0].strip().lstrip("\\"))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if stripped == "endmodule":
            module = None
        elif instance is not None:
            pin = re.match(r"\.(\w+)\((.*)\),?$", stripped)
            if pin:
                instance[2][pin.group(1)] = pin.group(2)
            elif stripped == ");":
                module.instances.append(instance)
                instance = None
        elif statement or stripped.startswith("assign "):
            statement += " " + stripped
            if statement.endswith(";"):
                assign = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$", statement)
                module.assigns.append((assign.group(1), assign.group(2)))
                statement = ""
        else:
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;$", stripped)
            if declaration:
                net = declaration.group(4).lstrip("\\")
                if declaration.group(2) is not None:
                    module.ranges[net] = (int(declaration.group(2)), int(declaration.group(3)))
                if declaration.group(1) != "wire":
                    module.directions[net] = declaration.group(1).upper()
                continue
            head = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\($", stripped)
            if head:
                instance = (head.group(1).lstrip("\\"), head.group(2).lstrip("\\"), {})
    return modules


def flatten(modules, directions):
    """Flat netlist of the hierarchy, with the database's names, and each instance's ports."""
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"eco_netlist: expected one top module, found {tops}")
    top = modules[tops[0]]
    parent = {}

    def find(key):
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            parent[second] = first

    cells = {}
    hierarchy = {}

    def walk(module, path, port_map):
        def key(bit):
            if bit.startswith("const"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return f"{path}/{escaped(bit)}" if path else escaped(bit)

        hierarchy[path] = (module, {port: [key(bit) for bit in module.port_bits(port)] for port in module.directions})
        for target, source in module.assigns:
            for target_bit, source_bit in zip(module.bits(target), module.bits(source)):
                union(key(target_bit), key(source_bit))
        for cell, name, pins in module.instances:
            flat_name = f"{path}/{escaped(name)}" if path else escaped(name)
            if cell in modules:
                child = modules[cell]
                child_map = {}
                for pin, expression in pins.items():
                    for child_bit, bit in zip(child.port_bits(pin), module.bits(expression)):
                        child_map[child_bit] = key(bit)
                walk(child, flat_name, child_map)
            else:
                cells[flat_name] = (cell, {pin: key(module.bits(expression)[0]) for pin, expression in pins.items()
                                           if module.bits(expression)})

    walk(top, "", {})
    netlist = Netlist()
    netlist.directions = directions
    netlist.aliases = defaultdict(list)
    for key in parent:
        netlist.aliases[find(key)].append(key)
    for name, (master, pins) in cells.items():
        netlist.cells[name] = (master, {pin: find(net) for pin, net in pins.items()})
    for port, direction in top.directions.items():
        for bit in top.port_bits(port):
            netlist.ports[bit] = (direction, find(escaped(bit)))
    netlist.hierarchy = {path: (module, {port: [find(key) for key in keys] for port, keys in ports.items()})
                         for path, (module, ports) in hierarchy.items()}
    netlist.index()
    return netlist


def net_values(netlist, node_function, substitute=None):
    """A value for every net, computed from the values of its driver's inputs."""
    memo = dict(substitute or {})

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value, pending = node_function(netlist, current, memo)
            if pending:
                stack.extend(pending)
            else:
                memo[current] = value
                stack.pop()
        return memo[net]

    return visit


def driver_inputs(netlist, net, memo):
    """The driver of a net and its inputs, or the inputs that still need a value."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "":
        return driver, None, None
    name, pin = driver
    master, pins = netlist.cells[name]
    inputs = {input_pin: input_net for input_pin, input_net in pins.items() if not netlist.output(master, input_pin)}
    if netlist.kind(name) in ("macro", "sequential", "TIEHI", "TIELO"):
        return driver, {}, []
    return driver, inputs, [input_net for input_net in inputs.values() if input_net not in memo]


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def random_word(key):
    return int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=64).digest() * (WIDTH // 512), "big")


def simulate(netlist, net, memo):
    """Values of a net over WIDTH random states of the registers and ports, the same in every
    netlist for a register or port of the same name."""
    if net.startswith("const"):
        return (MASK if net == "const1" else 0), []
    driver, inputs, pending = driver_inputs(netlist, net, memo)
    if driver is None:
        return random_word(("undriven", net)), []
    if driver[0] == "":
        return random_word(("port", driver[1])), []
    if pending:
        return None, pending
    name, pin = driver
    kind = netlist.kind(name)
    if kind in ("macro", "sequential"):
        return random_word(("leaf", plain(name), pin)), []
    if kind == "TIEHI":
        return MASK, []
    if kind == "TIELO":
        return 0, []
    values = {input_pin: memo[input_net] for input_pin, input_net in inputs.items()}
    if kind in BUFFERS:
        return values["A"], []
    if kind in INVERTERS:
        return values["A"] ^ MASK, []
    simple = re.match(r"^(N?AND|N?OR|XOR|XNOR)\d$", kind)
    if simple:
        operation = simple.group(1)
        words = list(values.values())
        result = words[0]
        for word in words[1:]:
            if operation in ("AND", "NAND"):
                result &= word
            elif operation in ("OR", "NOR"):
                result |= word
            else:
                result ^= word
        return (result ^ MASK if operation in ("NAND", "NOR", "XNOR") else result), []
    compound = re.match(r"^(AO|OA)(I?)\d+$", kind)
    if compound:
        groups = defaultdict(list)
        for input_pin, word in values.items():
            groups[re.sub(r"\d+$", "", input_pin)].append(word)
        result = 0 if compound.group(1) == "AO" else MASK
        for words in groups.values():
            term = MASK if compound.group(1) == "AO" else 0
            for word in words:
                term = term & word if compound.group(1) == "AO" else term | word
            result = result | term if compound.group(1) == "AO" else result & term
        return (result ^ MASK if compound.group(2) else result), []
    if kind == "MAJ":
        return (values["A"] & values["B"]) | (values["A"] & values["C"]) | (values["B"] & values["C"]), []
    return random_word(("unknown", name, pin)), []


class Hasher:
    """Structural identity of nets, shared by all netlists: buffers are transparent, inverter pairs
    cancel, cell sizes and threshold flavours are ignored, and inputs that commute are sorted."""

    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, node):
        number = self.table.get(node)
        if number is None:
            number = len(self.nodes)
            self.table[node] = number
            self.nodes.append(node)
        return number

    def node(self, netlist, net, memo):
        if net.startswith("const"):
            return self.intern(("const", net)), []
        driver = netlist.driver.get(net)
        if driver is None:
            return self.intern(("undriven", net)), []
        name, pin = driver
        if name == "":
            return self.intern(("port", pin)), []
        master, pins = netlist.cells[name]
        kind = netlist.kind(name)
        if kind in ("macro", "sequential"):
            return self.intern(("leaf", plain(name), pin)), []
        if kind == "TIEHI":
            return self.intern(("const", "const1")), []
        if kind == "TIELO":
            return self.intern(("const", "const0")), []
        inputs = {input_pin: input_net for input_pin, input_net in pins.items() if not netlist.output(master, input_pin)}
        pending = [input_net for input_net in inputs.values() if input_net not in memo]
        if pending:
            return None, pending
        if kind in BUFFERS:
            return memo[inputs["A"]], []
        if kind in INVERTERS:
            inner = memo[inputs["A"]]
            if self.nodes[inner][0] == "INV":
                return self.nodes[inner][1], []
            return self.intern(("INV", inner)), []
        groups = defaultdict(list)
        for input_pin, input_net in inputs.items():
            group = "" if SYMMETRIC.match(kind) else re.sub(r"\d+$", "", input_pin)
            groups[group].append(memo[input_net])
        return self.intern(("gate", kind, pin, tuple((group, tuple(sorted(ids))) for group, ids in sorted(groups.items())))), []


class Patch:
    """Edits of the base netlist, kept in step with a copy of it."""

    def __init__(self, base):
        self.base = base
        self.cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
        self.new_cells = {}
        self.new_nets = []
        self.connections = []
        self.removed = []
        self.count = 0

    def fresh(self, path, kind):
        self.count += 1
        return f"{path}/eco_{kind}_{self.count}" if path else f"eco_{kind}_{self.count}"

    def add_cell(self, name, master):
        self.new_cells[name] = master
        self.cells[name] = (master, {})

    def add_net(self, path):
        net = self.fresh(path, "net")
        self.new_nets.append(net)
        return net

    def connect(self, cell, pin, net):
        self.cells[cell][1][pin] = net
        self.connections.append((cell, pin, net))


def path_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def pair_unnamed(eco, base):
    """Registers that synthesis left without a name (a recoded state register) take the base's
    names, in order within their unit. The check then compares their next-state logic."""
    eco_registers = {plain(name): name for name in eco.cells if eco.kind(name) == "sequential"}
    base_registers = {plain(name): name for name in base.cells if base.kind(name) == "sequential"}
    unnamed = defaultdict(lambda: ([], []))
    for side, registers, others in ((0, eco_registers, base_registers), (1, base_registers, eco_registers)):
        for name, full_name in registers.items():
            match = re.match(r"(.*)/_(\d+)_$", name)
            if match and name not in others:
                unnamed[match.group(1)][side].append((int(match.group(2)), full_name))
    renames = {}
    for path, (eco_side, base_side) in unnamed.items():
        if len(eco_side) != len(base_side):
            sys.exit(f"eco_netlist: {len(eco_side)} unnamed registers in {path} against {len(base_side)} in the base")
        for (_, eco_name), (_, base_name) in zip(sorted(eco_side), sorted(base_side)):
            renames[eco_name] = base_name
    eco.cells = {renames.get(name, name): value for name, value in eco.cells.items()}
    eco.index()
    return renames


def read_eco(path, base):
    eco = flatten(read_verilog(path), base.directions)
    eco.macros = base.macros
    eco.renames = pair_unnamed(eco, base)
    return eco


def build(args):
    base = read_dump(args.base)
    eco = read_eco(args.synth, base)
    reference = flatten(read_verilog(args.base_synth), base.directions)
    reference.macros = base.macros
    hasher = Hasher()
    base_visit = net_values(base, hasher.node)
    eco_visit = net_values(eco, hasher.node)
    reference_visit = net_values(reference, hasher.node)
    base_value = net_values(base, simulate)
    eco_value = net_values(eco, simulate)

    base_by_plain = {plain(name): name for name in base.cells}
    eco_registers = {name for name in eco.cells if eco.kind(name) in ("sequential", "macro")}
    base_registers = {plain(name) for name in base.cells if base.kind(name) in ("sequential", "macro")}
    new_registers = sorted(name for name in eco_registers if plain(name) not in base_registers)
    eco_plain = {plain(cell) for cell in eco_registers}
    gone_registers = sorted(name for name in base_registers if name not in eco_plain)
    if gone_registers:
        sys.exit(f"eco_netlist: the ECO removes registers, which this script does not do: {gone_registers[:5]}")

    # Where the change enters: input ports that an instance gains, the outputs of new instances, and
    # new registers. Logic that they reach is the ECO's. Everything else keeps the base's logic,
    # whatever the new synthesis made of it.
    sources = []
    for path, (module, ports) in eco.hierarchy.items():
        if path not in reference.hierarchy:
            if path_of(path) in reference.hierarchy:
                for port, nets in ports.items():
                    if module.directions[port] == "OUTPUT":
                        sources += [(net, "") for net in nets]
            continue
        old_ports = reference.hierarchy[path][0].directions
        for port, nets in ports.items():
            if port not in old_ports and module.directions[port] == "INPUT":
                sources += [(net, path + "/") for net in nets]
    for name in new_registers:
        master, pins = eco.cells[name]
        sources += [(net, "") for pin, net in pins.items() if eco.output(master, pin)]

    affected = set()
    affected_endpoints = set()
    pending = list(sources)
    while pending:
        net, inside = pending.pop()
        if net in affected and not inside:
            continue
        if not inside:
            affected.add(net)
        for cell, pin in eco.loads.get(net, []):
            if not cell.startswith(inside):
                continue
            if cell == "":
                affected_endpoints.add(("", pin))
                continue
            master, pins = eco.cells[cell]
            if eco.kind(cell) in ("sequential", "macro"):
                affected_endpoints.add((plain(cell), pin))
                continue
            pending += [(out, "") for out_pin, out in pins.items() if eco.output(master, out_pin)]
    for name in new_registers:
        for pin in ("D", "ENA"):
            if pin in eco.cells[name][1]:
                affected_endpoints.add((plain(name), pin))
    if any(cell == "" for cell, _ in affected_endpoints):
        sys.exit("eco_netlist: the ECO changes an output port, which this script does not do")

    def root(net):
        """The driver's side of a buffer tree."""
        while driven_by_buffer(base, net):
            net = base.cells[base.driver[net][0]][1]["A"]
        return net

    # Base nets by structure, and by simulated value where that value says enough
    base_by_node = {}
    base_by_value = {}
    for net in base.driver:
        net = root(net)
        base_by_node.setdefault(base_visit(net), net)
        value = base_value(net)
        if informative(value):
            base_by_value.setdefault(value, net)
    base_nets = {plain(net): net for net in base.driver}

    def named_base_net(net):
        """A base net of the same RTL name."""
        for alias in [net] + eco.aliases.get(net, []):
            if not re.search(r"(^|/)_\d+_$", alias) and plain(alias) in base_nets:
                return root(base_nets[plain(alias)])
        return None

    def fanout_endpoints(cell, limit=2000):
        """Endpoints that a base cell reaches through logic, or None past the limit."""
        reached = set()
        seen = {cell}
        pending = [cell]
        while pending:
            current = pending.pop()
            master, pins = base.cells[current]
            for pin, net in pins.items():
                if not base.output(master, pin):
                    continue
                for load, load_pin in base.loads.get(net, []):
                    if load == "":
                        reached.add(("", load_pin))
                    elif base.kind(load) in ("sequential", "macro"):
                        reached.add((plain(load), load_pin))
                    elif load not in seen:
                        seen.add(load)
                        pending.append(load)
                        if len(seen) > limit:
                            return None
        return reached

    patch = Patch(base)
    taken = Counter()
    placed = {}
    realized = {}
    reworked = {}
    new_register_nets = {}
    for name in new_registers:
        master, pins = eco.cells[name]
        patch.add_cell(name, re.sub(r"^DFFHQNx\d+", "SDFHx1", master))
        for pin, net in pins.items():
            if eco.output(master, pin):
                new_register_nets[net] = patch.add_net(path_of(name))
                patch.connect(name, pin, new_register_nets[net])

    def realize(net, hint):
        realized[net] = realize_net(net, hint)
        return realized[net]

    def realize_net(net, hint):
        """A base net with the function of the new synthesis's net. Outside the ECO's logic that
        is a base net of the same structure, or of the same simulated values at the same place, of
        the same name or anywhere. Inside it, the hinted base gate is rewired where it is the same
        cell and feeds only the ECO's endpoints. Otherwise the gate is copied."""
        number = eco_visit(net)
        if number in base_by_node:
            taken["structure"] += 1
            return base_by_node[number]
        if net in new_register_nets:
            return new_register_nets[net]
        if net not in affected:
            # The base gate at the same place may differ where the endpoint does not read it (an
            # RTL don't-care), so it is taken as it is, and the endpoints are simulated below.
            if hint is not None:
                taken["place"] += 1
                placed[net] = hint
                return hint
            value = eco_value(net)
            for how, candidate in (("name", named_base_net(net)), ("value", base_by_value.get(value))):
                if candidate is not None and base_value(candidate) == value:
                    taken[how] += 1
                    return candidate
        driver = eco.driver.get(net)
        if driver is None or driver[0] == "":
            sys.exit(f"eco_netlist: no base net for {net}")
        cell, out_pin = driver
        master, pins = eco.cells[cell]
        kind = eco.kind(cell)
        if kind in BUFFERS:
            return realize(pins["A"], hint)
        inputs = {pin: input_net for pin, input_net in pins.items() if not eco.output(master, pin)}
        if hint is not None and base.driver.get(hint) and base.driver[hint][0]:
            base_cell, base_pin = base.driver[hint]
            if base.kind(base_cell) == kind and base_pin == out_pin:
                if reworked.get(base_cell) == cell:
                    return hint
                if base_cell not in reworked:
                    reach = fanout_endpoints(base_cell)
                    if reach is not None and reach <= affected_endpoints:
                        reworked[base_cell] = cell
                        base_pins = base.cells[base_cell][1]
                        for pin, input_net in inputs.items():
                            current = root(base_pins[pin])
                            replacement = realize(input_net, current)
                            if replacement != current:
                                patch.connect(base_cell, pin, replacement)
                        return hint
        new_cell = patch.fresh(path_of(cell), "cell")
        patch.add_cell(new_cell, master)
        for pin, input_net in inputs.items():
            patch.connect(new_cell, pin, realize(input_net, None))
        output = patch.add_net(path_of(cell))
        patch.connect(new_cell, out_pin, output)
        base_by_node[number] = output
        return output

    eco_endpoints = eco.endpoints()
    for cell, pin in sorted(affected_endpoints):
        net = eco_endpoints.get((cell, pin))
        if net is None:
            continue
        target = base_by_plain.get(cell) or next(name for name in patch.new_cells if plain(name) == cell)
        current = None if target in patch.new_cells else root(base.cells[target][1][pin])
        replacement = realize(net, current)
        if replacement != current:
            patch.connect(target, pin, replacement)

    # Cells left without loads, and the ties and buffers behind them
    loads = defaultdict(set)
    for name, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if not base.output(master, pin):
                loads[net].add(name)
    for port, (direction, net) in base.ports.items():
        if direction == "OUTPUT":
            loads[net].add("")
    candidates = set()
    for cell, pin, net in patch.connections:
        old = base.cells.get(cell, (None, {}))[1].get(pin)
        if old and base.driver.get(old) and base.driver[old][0]:
            candidates.add(base.driver[old][0])
    while candidates:
        cell = candidates.pop()
        if cell in patch.removed or cell in patch.new_cells or base.kind(cell) in ("sequential", "macro"):
            continue
        master, pins = patch.cells[cell]
        if any(loads[net] for pin, net in pins.items() if base.output(master, pin)):
            continue
        patch.removed.append(cell)
        for pin, net in pins.items():
            if not base.output(master, pin):
                loads[net].discard(cell)
                if base.driver.get(net) and base.driver[net][0]:
                    candidates.add(base.driver[net][0])
    for cell in patch.removed:
        del patch.cells[cell]

    # Every endpoint of the ECO, simulated on the edited netlist and on the new synthesis, whose
    # nets that the edits took at the same place carry the base's values
    edited = Netlist()
    edited.cells = patch.cells
    edited.ports = base.ports
    edited.directions = base.directions
    edited.macros = base.macros
    edited.index()
    edited_value = net_values(edited, simulate)
    eco_value = net_values(eco, simulate, {net: edited_value(base_net) for net, base_net in placed.items()})
    differing = []
    for cell, pin in sorted(affected_endpoints):
        target = base_by_plain.get(cell) or next(name for name in patch.new_cells if plain(name) == cell)
        if edited_value(patch.cells[target][1][pin]) != eco_value(eco_endpoints[(cell, pin)]):
            differing.append(f"{cell}/{pin}")
    if differing and args.debug:
        for net, base_net in realized.items():
            if edited_value(base_net) != eco_value(net):
                print("differs", net, base_net, eco.driver.get(net), edited.driver.get(base_net))
                eco_cell, base_cell = eco.driver[net][0], edited.driver[base_net][0]
                for pin, input_net in eco.cells[eco_cell][1].items():
                    base_input = edited.cells[base_cell][1].get(pin)
                    print("   ", pin, input_net, base_input, eco_value(input_net) == edited_value(base_input) if base_input else None)
    if differing:
        sys.exit(f"eco_netlist: {len(differing)} endpoints of the ECO differ in simulation: {differing[:5]}")

    # Endpoints outside the ECO's reach whose logic the two syntheses built differently
    reference_endpoints = reference.endpoints()
    unmatched = [endpoint for endpoint, net in eco_endpoints.items()
                 if endpoint not in affected_endpoints and endpoint in reference_endpoints
                 and eco_visit(net) != reference_visit(reference_endpoints[endpoint])]
    return patch, {
        "new_registers": new_registers,
        "affected_endpoints": sorted(f"{cell}/{pin}" for cell, pin in affected_endpoints),
        "reworked": sorted(reworked),
        "removed": sorted(patch.removed),
        "taken": dict(taken),
        "simulated_endpoints": len(affected_endpoints),
        "unmatched_endpoints": len(unmatched),
        "endpoints": len(eco_endpoints),
        "renamed": eco.renames,
    }


def informative(value):
    ones = bin(value).count("1")
    return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64


def driven_by_buffer(base, net):
    driver = base.driver.get(net)
    return bool(driver and driver[0] and base.kind(driver[0]) in BUFFERS)


def write_patch(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/eco_netlist.py\n")
        for name, master in patch.new_cells.items():
            command = "add_flop" if cell_class(master) in SEQUENTIAL else "add_cell"
            out.write(f"{command} {{{name}}} {master}\n")
        for net in patch.new_nets:
            out.write(f"add_net {{{net}}}\n")
        for cell, pin, net in patch.connections:
            out.write(f"connect_pin {{{cell}}} {pin} {{{net}}}\n")
        for cell in patch.removed:
            out.write(f"remove_cell {{{cell}}}\n")


def write_plan(patch, path):
    """The netlist that the edits should leave, for the check of the edited database."""
    with open(path, "w") as out:
        for name, (master, pins) in sorted(patch.cells.items()):
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"{name} {cell_class(master)} {connections}\n")


def check(args):
    """The edited database's netlist against the plan: every cell with its class and nets."""
    patched = read_dump(args.patched)
    planned = {}
    for line in open(args.plan):
        fields = line.split()
        planned[fields[0]] = (fields[1], dict(field.split("=", 1) for field in fields[2:]))
    found = {name: (cell_class(master), pins) for name, (master, pins) in patched.cells.items()}
    failures = []
    for name in sorted(set(planned) | set(found)):
        if name not in found:
            failures.append(f"{name} is missing")
        elif name not in planned:
            failures.append(f"{name} is not in the plan")
        elif planned[name] != found[name]:
            failures.append(f"{name} differs: planned {planned[name]}, found {found[name]}")
    lines = [f"cells {len(found)}, planned {len(planned)}, differences {len(failures)}"] + failures[:20]
    lines.append("ECO NETLIST CHECK FAIL" if failures else "ECO NETLIST CHECK PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    patch_parser = commands.add_parser("patch", help="write the netlist edits")
    patch_parser.add_argument("--base", required=True, help="netlist dump of the base database")
    patch_parser.add_argument("--base-synth", required=True, help="the base's synthesized netlist")
    patch_parser.add_argument("--synth", required=True, help="the ECO's synthesized netlist")
    patch_parser.add_argument("--tcl", required=True, help="edits, as commands of the ECO stage")
    patch_parser.add_argument("--plan", required=True, help="the netlist that the edits should leave")
    patch_parser.add_argument("--summary", required=True, help="JSON summary of the edits")
    patch_parser.add_argument("--debug", action="store_true", help="list the nets whose values differ")
    check_parser = commands.add_parser("check", help="compare the edited database with the plan")
    check_parser.add_argument("--patched", required=True, help="netlist dump of the edited database")
    check_parser.add_argument("--plan", required=True)
    check_parser.add_argument("--report")
    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    patch, summary = build(args)
    write_patch(patch, args.tcl)
    write_plan(patch, args.plan)
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco_netlist: {len(patch.new_cells)} cells added ({len(summary['new_registers'])} registers), "
          f"{len(patch.connections)} connections, {len(patch.removed)} cells swept, "
          f"{len(summary['reworked'])} base gates rewired, {len(summary['affected_endpoints'])} endpoints of the ECO")
    print("eco_netlist: base nets taken by " + ", ".join(f"{how} {number}" for how, number in sorted(summary["taken"].items())))
    print(f"eco_netlist: {summary['unmatched_endpoints']} of {summary['endpoints']} endpoints outside the ECO "
          f"differ structurally between the two syntheses and keep the base's logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
