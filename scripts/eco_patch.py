#!/usr/bin/env python3
# Functional patch of the routed netlist
import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict

START = time.time()


def say(message):
    print(f"Patch: {message}  [{time.time() - START:.1f} s]", flush=True)


def fail(message, details=()):
    print(f"FAIL patch: {message}")
    for line in details:
        print(f"  {line}")
    sys.exit(1)


class CombinationalLoop(Exception):
    def __init__(self, cells):
        super().__init__("combinational loop")
        self.cells = cells


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def parse_liberty_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attrs[name] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            position = end
        else:
            position += 1
    return root


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def compile_function(expression):
    """Turn a Liberty Boolean function into Python over integer bit vectors."""
    tokens = FUNCTION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"function not understood: {expression}")
    names = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced function: {expression}")
            result = f"({inner})"
        elif token == "!":
            result = f"(M & ~{primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise ValueError(f"function not understood: {expression}")
        while peek() == "'":
            take()
            result = f"(M & ~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def alternatives():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = alternatives()
    if peek() is not None:
        raise ValueError(f"function not understood: {expression}")
    return names, eval(f"lambda v, M: {body}")


class CellType:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state_outputs = {}
        self.next_state = None
        self.clock_pin = None
        self.clear = None
        self.preset = None
        self.latch = False
        self.gate_clock = None
        self.gate_enables = []
        self.gate_output = None
        self.fanout_limit = None

    @property
    def sequential(self):
        return self.next_state is not None or self.latch

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_liberty_text(handle.read())
        for library in root.children:
            widths = {}
            for group in library.children:
                if group.kind == "type":
                    low = int(group.attrs.get("bit_to", 0))
                    high = int(group.attrs.get("bit_from", 0))
                    widths[group.args[0]] = (min(low, high), max(low, high))
            for group in library.children:
                if group.kind == "cell":
                    cells[group.args[0]] = read_cell(group, widths)
                    if "default_max_fanout" in library.attrs:
                        cells[group.args[0]].fanout_limit = int(float(library.attrs["default_max_fanout"]))
    return cells


def read_cell(group, widths):
    cell = CellType(group.args[0])
    state_names = {}
    for child in group.children:
        if child.kind == "pin":
            direction = child.attrs.get("direction", "")
            cell.pins[child.args[0]] = direction
            if "function" in child.attrs:
                cell.functions[child.args[0]] = child.attrs["function"]
            if child.attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = child.args[0]
            if child.attrs.get("clock_gate_enable_pin") == "true" or child.attrs.get("clock_gate_test_pin") == "true":
                cell.gate_enables.append(child.args[0])
            if child.attrs.get("clock_gate_out_pin") == "true":
                cell.gate_output = child.args[0]
        elif child.kind == "bus":
            low, high = widths[child.attrs["bus_type"]]
            for bit in range(low, high + 1):
                cell.pins[f"{child.args[0]}[{bit}]"] = child.attrs.get("direction", "")
        elif child.kind == "ff":
            state_names[child.args[0]] = False
            if len(child.args) > 1:
                state_names[child.args[1]] = True
            cell.next_state = child.attrs["next_state"]
            cell.clock_pin = child.attrs["clocked_on"].strip()
            cell.clear = child.attrs.get("clear")
            cell.preset = child.attrs.get("preset")
        elif child.kind == "latch":
            state_names[child.args[0]] = False
            cell.latch = True
    for pin, function in list(cell.functions.items()):
        if function.strip() in state_names:
            cell.state_outputs[pin] = state_names[function.strip()]
            del cell.functions[pin]
    return cell


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}

    def copy(self):
        other = Netlist()
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        for name, inst in self.instances.items():
            other.instances[name] = Instance(name, inst.master, dict(inst.pins))
        return other


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    ranges = {}
    position = 0

    def bits_of(name, start):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def constant_bits(token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]

    def expression(start):
        """Read a net expression, return its bits MSB first and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            position = start + 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = expression(position)
                bits.extend(more)
            return bits, position + 1
        if "'" in token:
            return constant_bits(token), start + 1
        name = token[1:] if token.startswith("\\") else token
        if not token.startswith("\\") and start + 1 < len(tokens) and tokens[start + 1] == "[":
            high = int(tokens[start + 2])
            if tokens[start + 3] == ":":
                low = int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
            return [f"{name}[{high}]"], start + 4
        return bits_of(name, start), start + 1

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    while tokens[position] != ";":
        position += 1
    position += 1
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    name = name[1:] if name.startswith("\\") else name
                    if span:
                        ranges[name] = span
                    if token in ("input", "output", "inout"):
                        bits = bits_of(name, position)
                        (netlist.inputs if token == "input" else netlist.outputs).extend(bits)
                position += 1
            position += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not read")
        master = token
        name = tokens[position + 1]
        name = name[1:] if name.startswith("\\") else name
        position += 2
        if tokens[position] != "(":
            fail(f"{path}: instance {name} not understood")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: connection of {name} not understood")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            bits, position = expression(position)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        position += 2
        cell = library.get(master)
        if not pins and (cell is None or not cell.pins):
            continue
        if cell is None:
            fail(f"{path}: {name} is a {master}, which no Liberty file describes")
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


def read_def_locations(path):
    """Read the placed location of every component of a DEF."""
    locations = {}
    inside = False
    record = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            record += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
            if found:
                locations[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
            record = ""
    return locations


# Connectivity and simulation

class Graph:
    """Drivers, loads, clock network and evaluation order of a netlist."""

    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, inst in netlist.instances.items():
            cell = library[inst.master]
            for pin, net in inst.pins.items():
                direction = cell.pins.get(pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction is None:
                    fail(f"{name} ({inst.master}) has no pin {pin}")
        self.held = held
        self.find_clock_network()
        self.order_cells()

    def cell(self, name):
        return self.library[self.netlist.instances[name].master]

    def repeater(self, name):
        """Tell whether a cell passes one input to one output unchanged or inverted."""
        cell = self.cell(name)
        if len(cell.functions) != 1 or len(cell.inputs()) != 1:
            return None
        function = list(cell.functions.values())[0].replace(" ", "")
        pin = cell.inputs()[0]
        if function in (pin, f"({pin})"):
            return "buffer"
        if function in (f"!{pin}", f"!({pin})", f"{pin}'", f"({pin}')"):
            return "inverter"
        return None

    def clock_pins(self, name):
        cell = self.cell(name)
        pins = []
        if cell.clock_pin:
            pins.append(cell.clock_pin.strip("!' "))
        if cell.gate_clock:
            pins.append(cell.gate_clock)
        if cell.latch:
            pins.extend(pin for pin in cell.inputs() if "GATE" in pin)
        if not cell.functions and not cell.sequential and not cell.gate_output:
            pins.extend(pin for pin in cell.inputs() if re.search(r"CLK$", pin))
        return pins

    def find_clock_network(self):
        """Mark nets between the clock ports and the clock pins, through repeaters and gates."""
        self.clock_nets = set()
        self.clock_cells = set()
        for name, inst in self.netlist.instances.items():
            for pin in self.clock_pins(name):
                net = inst.pins.get(pin)
                path_nets = []
                path_cells = []
                reached = False
                while net and not net.startswith("1'b") and len(path_nets) < 256:
                    if net in self.clock_nets:
                        reached = True
                        break
                    source = self.driver.get(net)
                    if source is None:
                        break
                    path_nets.append(net)
                    if source[0] == "port":
                        reached = True
                        break
                    driver = source[0]
                    cell = self.cell(driver)
                    if cell.gate_output:
                        net = self.netlist.instances[driver].pins.get(cell.gate_clock)
                    elif self.repeater(driver):
                        net = self.netlist.instances[driver].pins[cell.inputs()[0]]
                    else:
                        break
                    path_cells.append(driver)
                if reached:
                    self.clock_nets.update(path_nets)
                    self.clock_cells.update(path_cells)

    def order_cells(self):
        """Sort the combinational cells so that each comes after its inputs' drivers."""
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, inst in self.netlist.instances.items():
            cell = self.cell(name)
            if cell.sequential or cell.gate_output or not cell.functions or name in self.clock_cells:
                continue
            count = 0
            for pin in cell.inputs():
                net = inst.pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "port" and self.is_combinational(source[0]):
                    count += 1
                    waiting[source[0]].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for follower in waiting[name]:
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(pending):
            raise CombinationalLoop(self.find_loop({name for name, count in pending.items() if count > 0}))
        self.order = order

    def find_loop(self, stuck):
        """Walk back from a stuck cell through stuck drivers until a cell repeats."""
        current = min(stuck)
        path = []
        while current not in path:
            path.append(current)
            inst = self.netlist.instances[current]
            drivers = [self.driver.get(inst.pins.get(pin)) for pin in self.cell(current).inputs()]
            current = min(source[0] for source in drivers if source and source[0] in stuck)
        return list(reversed(path[path.index(current):]))

    def is_combinational(self, name):
        cell = self.cell(name)
        return not (cell.sequential or cell.gate_output or not cell.functions or name in self.clock_cells)


class Patterns:
    """Random words keyed by name, so that both netlists draw the same values."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def word(self, key):
        digest = b""
        counter = 0
        while len(digest) * 8 < 3 * self.width:
            digest += hashlib.blake2b(f"{self.seed}/{key}/{counter}".encode(), digest_size=64).digest()
            counter += 1
        raw = int.from_bytes(digest, "little")
        first = raw & self.mask
        second = (raw >> self.width) & self.mask
        third = (raw >> (2 * self.width)) & self.mask
        # Bias a quarter of the patterns low and a quarter high, so that wide
        # AND and OR terms still toggle.
        quarter = self.width // 4
        low_mask = ((1 << quarter) - 1) << (2 * quarter)
        high_mask = ((1 << quarter) - 1) << (3 * quarter)
        value = first & ~(low_mask | high_mask)
        value |= (first & second & third) & low_mask
        value |= (first | second | third) & high_mask
        return value & self.mask


def evaluate(graph, patterns, zero_registers=(), values=None, register_values=None):
    """Simulate one netlist combinationally; return the value of every net."""
    netlist = graph.netlist
    mask = patterns.mask
    values = {} if values is None else values
    values["1'b0"] = 0
    values["1'b1"] = mask
    for port in netlist.inputs:
        values[port] = 0 if port in graph.held else patterns.word(f"port/{port}")
    for name, inst in netlist.instances.items():
        cell = graph.cell(name)
        if cell.sequential:
            if register_values and name in register_values:
                state = register_values[name]
            else:
                state = 0 if name in zero_registers else patterns.word(f"register/{name}")
            for pin, inverted in cell.state_outputs.items():
                if pin in inst.pins:
                    values[inst.pins[pin]] = (mask & ~state) if inverted else state
            for pin in cell.outputs():
                if pin not in cell.state_outputs and pin in inst.pins:
                    values[inst.pins[pin]] = patterns.word(f"output/{name}/{pin}")
        elif not cell.functions or cell.gate_output or name in graph.clock_cells:
            for pin in cell.outputs():
                if pin in inst.pins:
                    values[inst.pins[pin]] = 0 if inst.pins[pin] in graph.clock_nets else patterns.word(f"output/{name}/{pin}")
    for name in graph.order:
        inst = netlist.instances[name]
        cell = graph.cell(name)
        for pin, function in cell.functions.items():
            if pin not in inst.pins:
                continue
            names, code = compiled(function)
            inputs = [values.get(inst.pins.get(input_pin), 0) for input_pin in names]
            values[inst.pins[pin]] = code(inputs, mask)
    return values


FUNCTION_CACHE = {}


def compiled(function):
    if function not in FUNCTION_CACHE:
        FUNCTION_CACHE[function] = compile_function(function)
    return FUNCTION_CACHE[function]


def clock_path(graph, net):
    """Follow a clock net to its port; return the port and the gates passed."""
    gates = []
    while net:
        source = graph.driver.get(net)
        if source is None:
            return None, gates
        if source[0] == "port":
            return source[1], gates
        cell = graph.cell(source[0])
        inst = graph.netlist.instances[source[0]]
        if cell.gate_output:
            gates.append(source[0])
            net = inst.pins.get(cell.gate_clock)
        elif graph.repeater(source[0]):
            net = inst.pins[cell.inputs()[0]]
        else:
            return None, gates
    return None, gates


def enable_of(graph, values, gates, mask):
    enable = mask
    for gate in gates:
        cell = graph.cell(gate)
        inst = graph.netlist.instances[gate]
        any_pin = 0
        for pin in cell.gate_enables:
            any_pin |= values.get(inst.pins.get(pin), 0)
        enable &= any_pin
    return enable


def observe(graph, values, mask, ignored_ports):
    """Return the value of every observed point: next states, resets, outputs, macro inputs."""
    points = {}
    netlist = graph.netlist
    for name, inst in netlist.instances.items():
        cell = graph.cell(name)
        if cell.next_state is not None:
            state = None
            for pin, inverted in cell.state_outputs.items():
                if not inverted:
                    state = values.get(inst.pins.get(pin))
            names, code = compiled(cell.next_state)
            data = code([values.get(inst.pins.get(pin), 0) for pin in names], mask)
            port, gates = clock_path(graph, inst.pins.get(cell.clock_pin))
            enable = enable_of(graph, values, gates, mask)
            if state is None:
                state = 0
            points[("next", name)] = (enable & data) | (mask & ~enable & state)
            for kind, function in (("clear", cell.clear), ("preset", cell.preset)):
                if function:
                    names, code = compiled(function)
                    points[(kind, name)] = code([values.get(inst.pins.get(pin), 0) for pin in names], mask)
        elif not cell.functions and not cell.sequential and not cell.gate_output and cell.outputs():
            for pin in cell.inputs():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                if net in graph.clock_nets:
                    port, gates = clock_path(graph, net)
                    points[("clock_enable", name, pin)] = enable_of(graph, values, gates, mask)
                else:
                    points[("input", name, pin)] = values.get(net, 0)
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in ignored_ports):
            points[("output", port)] = values.get(port, 0)
    return points


def describe(point):
    kind = point[0]
    if kind == "next":
        return f"next state of {point[1]}"
    if kind in ("clear", "preset"):
        return f"{kind} of {point[1]}"
    if kind == "clock_enable":
        return f"clock enable of {point[1]}/{point[2]}"
    if kind == "input":
        return f"macro input {point[1]}/{point[2]}"
    return f"output port {point[1]}"


# Patch

class Patch:
    def __init__(self, args):
        self.args = args
        self.library = read_liberty(args.liberty)
        say(f"{len(self.library)} cell types from {len(args.liberty)} Liberty files")
        self.held = set(args.hold)
        self.base = read_verilog(args.base, self.library)
        say(f"base netlist {args.base}: {len(self.base.instances)} cells")
        self.new = read_verilog(args.new, self.library)
        say(f"new netlist {args.new}: {len(self.new.instances)} cells")
        self.fanout_limit = args.fanout_limit or min(
            (cell.fanout_limit for cell in self.library.values() if cell.fanout_limit), default=8)
        self.locations = read_def_locations(args.base_def) if args.base_def else {}
        if args.base_def:
            say(f"{len(self.locations)} cell locations from {args.base_def}")
        self.patterns = Patterns(args.patterns, args.seed)
        self.mask = self.patterns.mask
        self.added_cells = []
        self.added_nets = []
        self.removed_cells = []
        self.moves = []
        self.patch_points = []
        self.new_flops = []
        self.counter = {}
        self.port_buffers = {}

        # Note every name the base already uses
        # A base that an earlier late change patched holds cells and nets of
        # the same prefix, so a new name is checked against all of them.
        self.base_nets = set(self.base.inputs) | set(self.base.outputs)
        for inst in self.base.instances.values():
            self.base_nets.update(inst.pins.values())
        self.taken = set(self.base.instances) | set(self.locations) | self.base_nets

    def registers(self, netlist):
        return {name for name, inst in netlist.instances.items() if self.library[inst.master].next_state is not None}

    def fresh_name(self, kind):
        while True:
            self.counter[kind] = self.counter.get(kind, 0) + 1
            name = f"{self.args.prefix}_{kind}_{self.counter[kind]}"
            if name not in self.taken and name not in self.patched.instances:
                return name

    def run(self):
        new_graph = Graph(self.new, self.library, self.held)
        base_graph = Graph(self.base, self.library, self.held)
        base_registers = self.registers(self.base)
        new_registers = self.registers(self.new)
        added = sorted(new_registers - base_registers)
        gone = sorted(base_registers - new_registers)
        if gone:
            fail("registers of the base have no partner in the new netlist", gone[:20])
        say(f"{len(new_registers)} registers in the new netlist, {len(added)} of them new: {', '.join(added)}")

        # Simulate the new netlist with the new registers free and at 0
        self.new_values = evaluate(new_graph, self.patterns)
        self.new_zero = evaluate(new_graph, self.patterns, zero_registers=set(added))
        self.new_points = observe(new_graph, self.new_values, self.mask, self.args.ignore_port)
        base_values = evaluate(base_graph, self.patterns)
        self.base_values = base_values
        base_points = observe(base_graph, base_values, self.mask, self.args.ignore_port)
        zero_points = observe(new_graph, self.new_zero, self.mask, self.args.ignore_port)
        # A change that keeps the base's function with its new registers at 0
        # finds its patch points by counterparts; the rest is mended at the
        # registers that still differ.
        differ = [point for point in base_points if point in zero_points and base_points[point] != zero_points[point]]
        say(f"with the new registers at 0 the netlists differ at {len(differ)} of {len(base_points)} observed points"
            + (f", such as the {describe(differ[0])}" if differ else ""))
        self.new_graph = new_graph
        self.base_graph = base_graph
        self.base_by_value = {value: nets[0] for value, nets in self.representatives(base_graph, base_values).items()}

        # Let new registers stand for the base nets they delay
        # A register added into a path (one more synchronizer stage, say) reads
        # as a changed source at 0. Given the value of its data net instead, the
        # logic behind it matches the base, and the base net it delays names
        # the loads to move onto its output.
        delayed = {}
        if differ:
            delayed, apart, values = self.find_delays(new_graph, added, base_points, len(differ))
            for name, base_net in delayed.items():
                say(f"new register {name} delays base net {base_net}")
            if delayed:
                self.new_zero = values
                say(f"with {len(delayed)} new registers as delays the netlists differ at {apart} observed points")

        # Start the patched base with the new flops, their data still open
        self.patched = self.base.copy()
        self.chains = self.trace_chains(base_graph)
        self.refresh()
        for name in added:
            self.add_flop(name)
        self.refresh()

        # Move the loads of each delayed base net onto its new register
        for name, base_net in delayed.items():
            self.retarget(name, base_net)

        # Walk the changed nets in order and replace each counterpart that still differs
        changed = [net for net in self.net_order(new_graph) if not self.available(net)]
        say(f"{len(changed)} nets of the new netlist have no equal in the base")
        for net in changed:
            if self.available(net):
                continue
            old = self.new_zero.get(net)
            if old in (0, self.mask):
                continue
            counterpart = self.base_by_value.get(old)
            if counterpart is None or counterpart in self.patched.inputs or counterpart not in self.patched_graph.driver:
                continue
            if self.patched_values.get(counterpart) == self.new_values[net]:
                continue
            self.replace(counterpart, net)

        # Connect the new flops' data and rewire any register still apart
        for name in added:
            self.connect_data(name)
        self.refresh()
        self.mend_points()
        self.sweep()
        self.refresh()
        self.verify()
        self.write()

    # Delays

    def data_net(self, name):
        inst = self.new.instances[name]
        function = self.library[inst.master].next_state.strip()
        return inst.pins.get(function)

    def delay_values(self, graph, added, delayed):
        """Simulate with each delayed register holding its data net's value, the rest at 0."""
        states = {name: 0 for name in delayed}
        for _ in range(len(states) + 1):
            values = evaluate(graph, self.patterns, zero_registers=set(added) - set(states), register_values=states)
            following = {name: values.get(self.data_net(name), 0) for name in delayed}
            if following == states:
                break
            states = following
        return values

    def find_delays(self, graph, added, base_points, apart):
        """Take each new register as a delay where that brings the netlists closer."""
        delayed = {}
        values = None
        for name in added:
            net = self.data_net(name)
            if net is None:
                continue
            trial_values = self.delay_values(graph, added, [*delayed, name])
            base_net = self.base_by_value.get(trial_values.get(net))
            if base_net is None:
                continue
            trial = {**delayed, name: base_net}
            points = observe(graph, trial_values, self.mask, self.args.ignore_port)
            count = sum(1 for point in base_points if point in points and base_points[point] != points[point])
            if count < apart:
                delayed, apart, values = trial, count, trial_values
        return delayed, apart, values

    def retarget(self, name, base_net):
        """Move the loads of a base net onto the new register that delays it, where that helps."""
        inst = self.patched.instances[name]
        outputs = [inst.pins[pin] for pin, inverted in self.library[inst.master].state_outputs.items()
                   if not inverted and pin in inst.pins]
        if not outputs:
            say(f"{name} has no true output to take the loads of base net {base_net}")
            return
        output = outputs[0]
        loads = []
        for inst_name, pin in self.patched_graph.loads.get(base_net, []):
            if inst_name in self.added_cells or pin in ("SCD", "SCE"):
                continue
            if pin in self.patched_graph.clock_pins(inst_name):
                continue
            loads.append((inst_name, pin))
        before = self.mismatches()
        saved = self.save()
        for inst_name, pin in loads:
            self.connect(inst_name, pin, output)
        self.refresh()
        after = self.mismatches()
        if loads and len(after) < len(before) and not after - before:
            moved = loads
        else:
            # Move one load at a time and keep each move that lessens the points apart
            self.restore(saved)
            self.refresh()
            moved = []
            for inst_name, pin in loads:
                trial = self.save()
                self.connect(inst_name, pin, output)
                self.refresh()
                now = self.mismatches()
                if now - before or len(now) >= len(before):
                    self.restore(trial)
                    self.refresh()
                else:
                    before = now
                    moved.append((inst_name, pin))
            after = before
        if not moved:
            say(f"no load of base net {base_net} reads {name} in its place")
            return
        self.patch_points.append((base_net, output, len(moved), len(loads)))
        say(f"patch point: {len(moved)} of {len(loads)} loads of base net {base_net} move to new register output "
            f"{output}, observed points apart now {len(after)}")

    # Values and lookups

    def net_order(self, graph):
        order = []
        seen = set()
        for name in graph.order:
            inst = graph.netlist.instances[name]
            for pin in graph.cell(name).functions:
                net = inst.pins.get(pin)
                if net and net not in seen:
                    seen.add(net)
                    order.append(net)
        return order

    def representatives(self, graph, values):
        """Map each value to one net that carries it, the root ahead of repeaters."""

        def depth_of(net):
            hops = 0
            while hops < 64:
                source = graph.driver.get(net)
                if source is None or source[0] == "port" or not graph.repeater(source[0]):
                    break
                net = graph.netlist.instances[source[0]].pins[graph.cell(source[0]).inputs()[0]]
                hops += 1
            return hops

        ranked = defaultdict(list)
        for net, value in values.items():
            if net.startswith("1'b") or net in graph.clock_nets or net not in graph.driver:
                continue
            if value in (0, self.mask):
                continue
            ranked[value].append((net in graph.netlist.inputs, depth_of(net), net))
        return {value: [item[2] for item in sorted(items)] for value, items in ranked.items()}

    def refresh(self):
        self.patched_graph = Graph(self.patched, self.library, self.held)
        self.patched_values = evaluate(self.patched_graph, self.patterns)
        self.patched_all_by_value = self.representatives(self.patched_graph, self.patched_values)
        self.patched_by_value = {value: nets[0] for value, nets in self.patched_all_by_value.items()}
        self.load_count = {net: len(loads) for net, loads in self.patched_graph.loads.items()}

    def refreshed(self):
        """Refresh, or tell that the last edit closed a combinational loop."""
        try:
            self.refresh()
        except CombinationalLoop as loop:
            say(f"an edit would close a combinational loop through {', '.join(loop.cells)}; it is undone")
            return False
        return True

    def available(self, net):
        """Return the patched net that equals a net of the new netlist, if there is one."""
        value = self.new_values.get(net)
        if value is None or value in (0, self.mask):
            return None
        found = self.patched_by_value.get(value)
        if found in self.patched.inputs:
            return self.port_buffer(found)
        return found

    def port_buffer(self, port):
        """Buffer an input port that the base left unread, as every port is buffered."""
        if port in self.port_buffers:
            return self.port_buffers[port]
        name = self.fresh_name("cell")
        output = self.fresh_name("net")
        self.added_nets.append(output)
        cell = self.library[self.args.port_buffer]
        self.patched.instances[name] = Instance(name, self.args.port_buffer,
                                                {cell.inputs()[0]: port, cell.outputs()[0]: output})
        self.added_cells.append(name)
        self.port_buffers[port] = output
        self.patched_by_value[self.new_values.get(port)] = output
        return output

    def tree_nets(self, net):
        """List the nets of the buffer tree that a net belongs to, root first."""
        graph = self.patched_graph
        root = net
        for _ in range(64):
            source = graph.driver.get(root)
            if source is None or source[0] == "port" or graph.repeater(source[0]) != "buffer":
                break
            root = self.patched.instances[source[0]].pins[graph.cell(source[0]).inputs()[0]]
        nets = [root]
        for current in nets:
            for inst_name, pin in graph.loads.get(current, []):
                if graph.repeater(inst_name) == "buffer":
                    output = self.patched.instances[inst_name].pins.get(graph.cell(inst_name).outputs()[0])
                    if output and output not in nets:
                        nets.append(output)
        inside = [item for item in nets if item not in self.patched.inputs]
        return inside or [self.port_buffer(root)]

    def with_room(self, candidates, near=None):
        """Take the first net with room for one more load, the nearest to a given cell first."""
        def closeness(net):
            cells = [load[0] for load in self.patched_graph.loads.get(net, [])]
            if near in self.locations:
                x, y = self.locations[near]
                distances = [abs(self.locations[cell][0] - x) + abs(self.locations[cell][1] - y)
                             for cell in cells if cell in self.locations]
                return -min(distances, default=1 << 40)
            return max((len(common_prefix(near, cell)) for cell in cells), default=0)

        room = [net for net in candidates if self.load_count.get(net, 0) < self.fanout_limit]
        if near is not None:
            room.sort(key=lambda net: -closeness(net))
        chosen = room[0] if room else candidates[0]
        self.load_count[chosen] = self.load_count.get(chosen, 0) + 1
        return chosen

    def spread(self, net):
        """Move a new load off a full net onto another net of its buffer tree."""
        if net not in self.patched_graph.driver:
            self.load_count[net] = self.load_count.get(net, 0) + 1
            return net
        return self.with_room(self.tree_nets(net))

    # Edits

    def connect(self, inst_name, pin, net):
        inst = self.patched.instances[inst_name]
        old = inst.pins.get(pin)
        inst.pins[pin] = net
        if inst_name not in self.added_cells:
            self.moves.append((inst_name, pin, old, net))

    def build(self, net, new_to_patched=None):
        """Rebuild the cone of a new-netlist net in the patched base, down to nets it already has."""
        memo = {} if new_to_patched is None else new_to_patched
        if net in memo:
            return memo[net]
        found = self.available(net)
        if found is not None:
            memo[net] = found
            return found
        source = self.new_graph.driver.get(net)
        if net.startswith("1'b") or source is None:
            fail(f"net {net} of the new netlist has no driver to copy")
        if source[0] == "port":
            memo[net] = net if net in self.held else self.port_buffer(net)
            return memo[net]
        inst = self.new.instances[source[0]]
        cell = self.library[inst.master]
        if cell.sequential or cell.gate_output:
            name = source[0]
            if name in self.patched.instances:
                result = self.patched.instances[name].pins.get(source[1])
                memo[net] = result
                return result
            fail(f"net {net} comes from {name}, which the patched base lacks")
        pins = {}
        for pin in cell.inputs():
            if pin in inst.pins:
                pins[pin] = self.spread(self.build(inst.pins[pin], memo))
        name = self.fresh_name("cell")
        for pin in cell.outputs():
            if pin in inst.pins:
                output = self.fresh_name("net")
                self.added_nets.append(output)
                pins[pin] = output
                memo[inst.pins[pin]] = output
                self.patched_by_value.setdefault(self.new_values.get(inst.pins[pin]), output)
        self.patched.instances[name] = Instance(name, inst.master, pins)
        self.added_cells.append(name)
        return memo[net]

    def replace(self, counterpart, net):
        """Move the loads of a base net onto a rebuilt copy of a new net, where that helps."""
        if counterpart in self.patched.outputs:
            fail(f"base net {counterpart} is an output port, whose loads cannot move")
        before = self.mismatches()
        loads = list(self.patched_graph.loads.get(counterpart, []))
        saved = self.save()
        replacement = self.build(net)
        for inst_name, pin in loads:
            self.connect(inst_name, pin, replacement)
        after = self.mismatches() if self.refreshed() else None
        if after is not None and not after - before:
            self.patch_points.append((counterpart, net, len(loads), len(loads)))
            say(f"patch point: {len(loads)} loads of base net {counterpart} move to a copy of new net {net}, "
                f"observed points apart {len(before)} -> {len(after)}")
            return
        # Moving every load breaks other points: move one load at a time and
        # keep each move that lessens the points apart and breaks none.
        self.restore(saved)
        self.refresh()
        moved = 0
        for inst_name, pin in loads:
            trial = self.save()
            self.connect(inst_name, pin, self.build(net))
            now = self.mismatches() if self.refreshed() else None
            if now is None or now - before or len(now) >= len(before):
                self.restore(trial)
                self.refresh()
            else:
                before = now
                moved += 1
        if moved:
            self.patch_points.append((counterpart, net, moved, len(loads)))
            say(f"patch point: {moved} of {len(loads)} loads of base net {counterpart} move to a copy of new net {net}, "
                f"observed points apart now {len(before)}")

    def save(self):
        return (self.snapshot(), list(self.added_cells), list(self.added_nets), list(self.moves), dict(self.counter),
                dict(self.port_buffers))

    def snapshot(self):
        return {name: Instance(name, inst.master, dict(inst.pins)) for name, inst in self.patched.instances.items()}

    def restore(self, saved):
        instances, cells, nets, moves, counter, port_buffers = saved
        self.patched.instances = instances
        self.added_cells, self.added_nets, self.moves, self.counter = cells, nets, moves, counter
        self.port_buffers = port_buffers

    def mismatches(self):
        points = observe(self.patched_graph, self.patched_values, self.mask, self.args.ignore_port)
        return {point for point, value in self.new_points.items() if points.get(point) != value}

    # New flops

    def add_flop(self, name):
        inst = self.new.instances[name]
        cell = self.library[inst.master]
        twins = dict(zip(self.args.scan_twins[0::2], self.args.scan_twins[1::2]))
        if inst.master not in twins:
            fail(f"{name} is a {inst.master}, which has no scan twin")
        master = twins[inst.master]
        port, gates = clock_path(self.new_graph, inst.pins.get(cell.clock_pin))
        enable = enable_of(self.new_graph, self.new_values, gates, self.mask)
        leaf, sibling, mux = self.choose_leaf(name, port, enable)
        pins = {}
        for pin, net in inst.pins.items():
            if pin in cell.state_outputs:
                if net in self.taken:
                    net = self.fresh_name("net")
                pins[pin] = net
                self.added_nets.append(net)
        scan_cell = self.library[master]
        pins[scan_cell.clock_pin] = self.patched_graph_leaf_net(leaf)
        sibling_inst = self.base.instances[sibling]
        pins["SCE"] = self.with_room(self.tree_nets(sibling_inst.pins["SCE"]), near=sibling)
        self.patched.instances[name] = Instance(name, master, pins)
        self.added_cells.append(name)
        chain, position = self.chain_slot(name, sibling, port)
        self.new_flops.append({"name": name, "master": master, "leaf": leaf, "sibling": sibling, "clock": port,
                               "mux": mux, "chain": chain, "position": position, "enable": enable, "gates": gates})

    def patched_graph_leaf_net(self, leaf):
        cell = self.library[self.base.instances[leaf].master]
        return self.patched.instances[leaf].pins[cell.outputs()[0]]

    def choose_leaf(self, name, port, enable):
        """Pick the reserved leaf whose clock gate enables the flop as synthesis did."""
        graph = self.base_graph
        leaves = []
        for leaf in sorted(self.base.instances):
            if not re.fullmatch(self.args.leaf_pattern.replace("*", ".*"), leaf):
                continue
            inst = self.base.instances[leaf]
            cell = self.library[inst.master]
            source, gates = clock_path(graph, inst.pins.get(cell.inputs()[0]))
            leaf_enable = enable_of(graph, self.base_values, gates, self.mask)
            output = inst.pins[cell.outputs()[0]]
            sinks = [load[0] for load in graph.loads.get(output, [])]
            sinks += [flop["name"] for flop in getattr(self, "new_flops", []) if flop["leaf"] == leaf]
            leaves.append((leaf, source, leaf_enable, sinks))
        base_sinks = {item[0]: [sink for sink in item[3] if sink in self.base.instances] for item in leaves}
        if not leaves:
            fail(f"no leaf matches {self.args.leaf_pattern}")

        def closeness(sinks):
            return max((len(common_prefix(name, sink)) for sink in sinks), default=0)

        room = [item for item in leaves if len(item[3]) < self.args.leaf_limit and item[1] == port]
        exact = [item for item in room if item[2] == enable]
        if exact:
            leaf, _, _, sinks = min(exact, key=lambda item: (len(item[3]), -closeness(item[3]), item[0]))
            sibling = max(base_sinks[leaf], key=lambda sink: (len(common_prefix(name, sink)), sink))
            return leaf, sibling, False
        # No leaf has the flop's gate: take one whose gate covers the flop's enable
        # and build that enable into the data with a multiplexer.
        covering = [item for item in room if (enable & ~item[2] & self.mask) == 0]
        if not covering:
            fail(f"no reserved leaf of {port} with room can clock {name}")
        leaf, _, _, sinks = min(covering, key=lambda item: (len(item[3]), -closeness(item[3]), item[0]))
        sibling = max(base_sinks[leaf], key=lambda sink: (len(common_prefix(name, sink)), sink))
        return leaf, sibling, True

    def connect_data(self, name):
        flop = next(item for item in self.new_flops if item["name"] == name)
        inst = self.new.instances[name]
        cell = self.library[inst.master]
        patched = self.patched.instances[name]
        memo = {}
        for pin in cell.inputs():
            if pin == cell.clock_pin or pin not in inst.pins:
                continue
            net = inst.pins[pin]
            if pin == "RESET_B" or (cell.clear and pin in cell.clear) or (cell.preset and pin in cell.preset):
                sibling_net = self.base.instances[flop["sibling"]].pins.get(pin)
                if sibling_net is not None and self.base_values.get(sibling_net) == self.new_values.get(net):
                    patched.pins[pin] = self.with_room(self.tree_nets(sibling_net), near=flop["sibling"])
                    continue
            patched.pins[pin] = self.spread(self.build(net, memo))
        if flop["mux"]:
            # Hold the flop's value where its gate in the new netlist is closed
            enables = []
            for gate in flop["gates"]:
                gate_cell = self.library[self.new.instances[gate].master]
                for enable_pin in gate_cell.gate_enables:
                    source = self.new.instances[gate].pins.get(enable_pin)
                    if self.new_values.get(source, 0) != 0:
                        enables.append(source)
            if len(enables) != 1:
                fail(f"{name}: its clock passes {len(enables)} enables that are not held off, where one can be built as a multiplexer")
            select = self.spread(self.build(enables[0], memo))
            mux = self.fresh_name("cell")
            output = self.fresh_name("net")
            self.added_nets.append(output)
            q_net = patched.pins["Q"]
            self.patched.instances[mux] = Instance(mux, self.args.mux_cell, {"A0": q_net, "A1": patched.pins["D"], "S": select, "X": output})
            self.added_cells.append(mux)
            patched.pins["D"] = output
        self.insert_in_chain(flop)

    def mend_points(self):
        """Rewire the data pin of any register whose next state still differs."""
        for point in sorted(self.mismatches()):
            if point[0] != "next" or point[1] not in self.base.instances:
                continue
            name = point[1]
            new_inst = self.new.instances[name]
            net = new_inst.pins.get("D")
            if net is None:
                continue
            old = self.patched.instances[name].pins.get("D")
            self.connect(name, "D", self.build(net))
            self.patch_points.append((old, net, 1, 1))
            say(f"patch point: data pin of {name} moves to a copy of {net}")
        self.refresh()

    # Scan chains

    def trace_chains(self, graph):
        """Follow each chain from its scan input to its scan output."""
        chains = []
        for index in range(self.args.chains):
            net = f"scan_in[{index}]"
            members = []
            for _ in range(100000):
                load = self.scan_load(graph, net)
                if load is None:
                    break
                inst_name, pin = load
                cell = graph.cell(inst_name)
                members.append((inst_name, pin))
                output = [p for p in cell.state_outputs if not cell.state_outputs[p]]
                if not output:
                    break
                net = self.base.instances[inst_name].pins.get(output[0])
            chains.append(members)
        lengths = [sum(1 for name, pin in chain if pin == "SCD") for chain in chains]
        if not all(lengths):
            fail("scan chains not found from scan_in", [f"chain {i}: {n} flops" for i, n in enumerate(lengths)])
        say(f"{self.args.chains} scan chains of {min(lengths)} to {max(lengths)} flops")
        return chains

    def scan_load(self, graph, net):
        """Find the next scan element on a net, through buffers and delay cells."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst_name, pin in graph.loads.get(current, []):
                cell = graph.cell(inst_name)
                if pin == "SCD" or (cell.latch and pin == "D"):
                    return inst_name, pin
                if graph.repeater(inst_name) == "buffer":
                    pending.append(self.base.instances[inst_name].pins[cell.outputs()[0]])
        return None

    def chain_slot(self, name, sibling, port):
        """Put a new flop just after its sibling, or just before it at a chain's end."""
        for index, chain in enumerate(self.chains):
            names = [member[0] for member in chain]
            if sibling in names:
                position = names.index(sibling) + 1
                if position >= len(names) and port != self.args.apb_clock:
                    position -= 1
                lengths = [sum(1 for _, pin in c if pin == "SCD") for c in self.chains]
                lengths[index] += 1
                if max(lengths) - min(lengths) > self.args.scan_balance * max(lengths):
                    fail(f"{name} beside {sibling} in chain {index} would put the chains over "
                         f"{100 * self.args.scan_balance:.0f}% apart")
                chain.insert(position, (name, "SCD"))
                return index, position
        fail(f"sibling {sibling} of {name} is on no scan chain")

    def insert_in_chain(self, flop):
        chain = self.chains[flop["chain"]]
        position = [member[0] for member in chain].index(flop["name"])
        patched = self.patched.instances[flop["name"]]
        after = chain[position + 1] if position + 1 < len(chain) else None
        if after is not None:
            next_name, next_pin = after
            next_inst = self.patched.instances[next_name]
            patched.pins["SCD"] = next_inst.pins[next_pin]
            self.connect(next_name, next_pin, patched.pins["Q"])
        else:
            fail(f"{flop['name']} would end chain {flop['chain']}, whose end is not a {self.args.apb_clock} flop")

    # Dead cells

    def sweep(self):
        """Remove cells whose outputs lost every load, repair buffers behind them too."""
        base_graph = self.base_graph
        already_dead = set()
        for name in self.base.instances:
            if self.dead(base_graph, name):
                already_dead.add(name)
        self.refresh()
        while True:
            graph = self.patched_graph
            dead = [name for name in self.patched.instances
                    if name not in already_dead and name not in graph.clock_cells and self.dead(graph, name)]
            if not dead:
                break
            for name in dead:
                del self.patched.instances[name]
                if name in self.added_cells:
                    self.added_cells.remove(name)
                else:
                    self.removed_cells.append(name)
            self.patched_graph = Graph(self.patched, self.library, self.held)
        self.moves = [move for move in self.moves if move[0] in self.patched.instances]

    def dead(self, graph, name):
        cell = graph.cell(name)
        if cell.sequential or cell.gate_output or not cell.outputs():
            return False
        inst = graph.netlist.instances[name]
        for pin in cell.outputs():
            net = inst.pins.get(pin)
            if net is not None and (graph.loads.get(net) or net in graph.netlist.outputs):
                return False
        return True

    # Check and output

    def verify(self):
        """Compare every observed point again on patterns of another seed."""
        patterns = Patterns(self.args.patterns * 2, self.args.seed + 1)
        new_values = evaluate(self.new_graph, patterns)
        patched_graph = Graph(self.patched, self.library, self.held)
        patched_values = evaluate(patched_graph, patterns)
        expected = observe(self.new_graph, new_values, patterns.mask, self.args.ignore_port)
        found = observe(patched_graph, patched_values, patterns.mask, self.args.ignore_port)
        missing = [describe(point) for point in expected if point not in found]
        apart = [describe(point) for point in expected if point in found and found[point] != expected[point]]
        extra = [describe(point) for point in found if point not in expected]
        if missing or apart or extra:
            fail(f"the patched base differs from the new netlist at {len(apart)} points, "
                 f"lacks {len(missing)} and adds {len(extra)}", (apart + missing + extra)[:40])
        say(f"patched base equals the new netlist at all {len(expected)} observed points "
            f"on {patterns.width} patterns of seed {self.args.seed + 1}")
        total = len(self.added_cells)
        moved = len(self.moves)
        if total > self.args.max_added:
            fail(f"{total} cells added, over the limit of {self.args.max_added}")
        if moved > self.args.max_moved:
            fail(f"{moved} pins moved, over the limit of {self.args.max_moved}")

    def write(self):
        clashes = [name for name in self.added_cells if name in self.taken]
        clashes += [net for net in self.added_nets if net in self.taken]
        if clashes:
            fail("the patch reuses names of the base", clashes[:20])
        used_nets = set()
        for name in self.added_cells:
            used_nets.update(self.patched.instances[name].pins.values())
        used_nets.update(move[3] for move in self.moves)
        nets = [net for net in dict.fromkeys(self.added_nets) if net in used_nets]
        flop_names = {flop["name"] for flop in self.new_flops}
        for flop in self.new_flops:
            flops = [member[0] for member in self.chains[flop["chain"]] if member[1] == "SCD"]
            flop["position"] = flops.index(flop["name"])
        with open(self.args.patch, "w") as handle:
            handle.write(f"# Patch from {self.args.base} to {self.args.new}\n")
            handle.write("# Generated by scripts/eco_patch.py; apply with flow/eco.tcl.\n")
            for net in nets:
                handle.write(f"net\t{net}\n")
            for name in self.added_cells:
                inst = self.patched.instances[name]
                if name in flop_names:
                    flop = next(item for item in self.new_flops if item["name"] == name)
                    handle.write(f"flop\t{name}\t{inst.master}\t{flop['leaf']}\t{flop['chain']}\t{flop['position']}\n")
                else:
                    handle.write(f"cell\t{name}\t{inst.master}\n")
            for name in self.added_cells:
                for pin, net in sorted(self.patched.instances[name].pins.items()):
                    if net.startswith("1'b"):
                        fail(f"{name}/{pin} is tied to a literal {net}, which the patch cannot carry")
                    handle.write(f"connect\t{name}\t{pin}\t{net}\n")
            for inst_name, pin, old, net in self.moves:
                handle.write(f"connect\t{inst_name}\t{pin}\t{net}\n")
            for name in self.removed_cells:
                handle.write(f"remove\t{name}\n")
        lines = [
            f"Base netlist: {self.args.base}",
            f"New netlist: {self.args.new}",
            f"Cells added: {len(self.added_cells)} (limit {self.args.max_added}), "
            f"removed: {len(self.removed_cells)}, pins moved: {len(self.moves)} (limit {self.args.max_moved})",
            "",
            "Patch points (base net, new net, loads moved of loads):",
        ]
        lines += [f"  {base} -> {new} ({moved} of {total})" for base, new, moved, total in self.patch_points]
        lines += ["", "New flops:"]
        for flop in self.new_flops:
            lines.append(f"  {flop['name']} ({flop['master']}, {flop['clock']}) on leaf {flop['leaf']} beside {flop['sibling']}"
                         f"{', enable built as a multiplexer' if flop['mux'] else ''}; chain {flop['chain']} position {flop['position']}")
        lengths = [sum(1 for _, pin in chain if pin == "SCD") for chain in self.chains]
        lines += ["", "Chain lengths: " + ", ".join(str(length) for length in lengths)]
        lines += ["", "Cells added:"]
        lines += [f"  {name} {self.patched.instances[name].master}" for name in self.added_cells]
        lines += ["", "Cells removed:"]
        lines += [f"  {name} {self.base.instances[name].master}" for name in self.removed_cells]
        lines += ["", "Pins moved:"]
        lines += [f"  {inst}/{pin}: {old} -> {net}" for inst, pin, old, net in self.moves]
        with open(self.args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines[:8 + len(self.patch_points) + len(self.new_flops) + 3]:
            print(line)
        say(f"wrote {self.args.patch} and {self.args.summary}")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def main():
    parser = argparse.ArgumentParser(description="Compute a functional patch from a routed netlist to a new synthesized one.")
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--base-def", help="DEF of the base layout, to pick nets near a new flop's sibling")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, cells first, macros after")
    parser.add_argument("--patch", required=True, help="patch file to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="input ports held at 0")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"], help="output ports not compared")
    parser.add_argument("--scan-twins", nargs="*", required=True, help="pairs of plain flop and scan twin")
    parser.add_argument("--leaf-pattern", default="config_leaf_*", help="clock leaves reserved for new flops")
    parser.add_argument("--leaf-limit", type=int, default=8, help="sinks a leaf may drive")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-balance", type=float, default=0.01)
    parser.add_argument("--apb-clock", default="pclk", help="clock of the flops at the head of the APB chain")
    parser.add_argument("--mux-cell", default="sg13g2_mux2_1")
    parser.add_argument("--port-buffer", default="sg13g2_buf_1", help="buffer for an input port that the base left unread")
    parser.add_argument("--fanout-limit", type=int, default=0, help="loads a net may drive; default from Liberty")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for matching")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=int, default=400)
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()
    patch = Patch(args)
    try:
        patch.run()
    except CombinationalLoop as loop:
        fail("combinational loop among the cells",
             [f"{name} ({'added' if name in patch.added_cells else 'base'})" for name in loop.cells])


if __name__ == "__main__":
    main()
