#!/usr/bin/env python3
"""Endpoints whose logic differs between two mapped netlists of the partition, and the patch that
copies the new netlist's cones of them into the old one."""

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS_LIB = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
ZERO, ONE = 0, 1
KINDS = ("register", "gate", "sram", "port")
STATUSES = ("equal", "changed", "new", "removed")
WIDTH = 4096


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 2 >= len(tokens) or tokens[position + 2] in ("{", "}", "(", ")", ";", ":", ","):
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
            continue
        if following != "(":
            fail(f"{path}: cannot parse near '{token} {following}'")
        end = position + 2
        args, piece = [], ""
        while end < len(tokens) and tokens[end] != ")":
            if tokens[end] == ",":
                args.append(piece)
                piece = ""
            else:
                piece += unquote(tokens[end])
            end += 1
        if end >= len(tokens):
            fail(f"{path}: unclosed group arguments of {token}")
        if piece or args:
            args.append(piece)
        args = [arg.strip() for arg in args]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attrs.setdefault(token, args)
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def compile_function(expression, inputs, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{where}: function '{expression}' ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced function '{expression}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            fail(f"{where}: function '{expression}' names '{token}', not an input pin")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if position != len(tokens):
        fail(f"{where}: cannot parse function '{expression}'")
    return eval(f"lambda M, *v: {body}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.ports = []
        self.inputs, self.outputs = [], []
        self.functions = {}
        self.data_pins = set()
        self.state_output = None


def read_library(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            types = {group.args[0]: group for group in library.find("type")}
            for group in library.find("cell"):
                cell = read_cell(group, types, path)
                cells[cell.name] = cell
    if not cells:
        fail(f"no cells in {', '.join(paths)}")
    return cells


def read_cell(group, types, path):
    cell = Cell(group.args[0])
    where = f"{path}: cell {cell.name}"
    functions = {}
    for pin in group.groups:
        if pin.kind == "pin":
            bits = [pin.args[0]]
        elif pin.kind == "bus":
            bus_type = types.get(pin.attrs.get("bus_type"))
            if bus_type is None:
                fail(f"{where}: bus {pin.args[0]} has no known bus_type")
            first, last = int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])
            step = -1 if first > last else 1
            bits = [f"{pin.args[0]}[{index}]" for index in range(first, last + step, step)]
        else:
            continue
        direction = pin.attrs.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            cell.kind = "other"
            continue
        cell.ports.append((pin.args[0], direction, bits))
        (cell.inputs if direction == "input" else cell.outputs).extend(bits)
        if "function" in pin.attrs:
            functions[pin.args[0]] = pin.attrs["function"]
        if "three_state" in pin.attrs:
            cell.kind = "other"
    flops = group.find("ff")
    if cell.kind == "other":
        pass
    elif "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
    elif group.find("memory"):
        cell.kind = "sram"
    elif len(flops) == 1 and not group.find("latch") and not group.find("statetable"):
        cell.kind = "flop"
        state = flops[0].args[0]
        cell.data_pins = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", flops[0].attrs.get("next_state", "")))
        for output in cell.outputs:
            if functions.get(output) == state:
                cell.state_output = output
    elif flops or group.find("latch") or group.find("statetable"):
        cell.kind = "other"
    elif cell.outputs and all(output in functions for output in cell.outputs):
        cell.kind = "comb"
        for output in cell.outputs:
            cell.functions[output] = compile_function(functions[output], cell.inputs, where)
    else:
        cell.kind = "other"
    return cell


# structural verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+)
  | (?P<number>[0-9]+)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.S | re.X)


def tokenize(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = []
    position, line = 0, 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            tokens.append(("name" if kind == "escaped" else kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def constant_bits(text, where):
    size, _, digits = text.partition("'")
    digits = digits.lstrip("sS")
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        fail(f"{where}: constant {text} has x or z bits")
    value = int(digits, base)
    width = int(size) if size else 32
    return [ONE if value >> index & 1 else ZERO for index in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.port_bits = []
        self.cells = {}
        self.pins = {}
        self.net_names = {ZERO: "1'b0", ONE: "1'b1"}
        self.net_count = 2

    def new_net(self, name):
        net = self.net_count
        self.net_count += 1
        self.net_names[net] = name
        return net


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def parse_netlist(path, library):
    tokens = tokenize(path)
    position = 0

    def where():
        return f"{path}:{tokens[min(position, len(tokens) - 1)][2]}"

    def peek(offset=0):
        return tokens[position + offset][1] if position + offset < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"{where()}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def take_name():
        token = take()
        if token[0] != "name":
            fail(f"{where()}: expected a name, found '{token[1]}'")
        return token[1]

    def take_number():
        token = take()
        if token[0] != "number":
            fail(f"{where()}: expected a number, found '{token[1]}'")
        return int(token[1])

    def take_range():
        take("[")
        first = take_number()
        take(":")
        last = take_number()
        take("]")
        return first, last

    wires = {}

    def indices(name):
        if name not in wires:
            fail(f"{where()}: '{name}' is not declared")
        span = wires[name]
        if span is None:
            return [None]
        first, last = span
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def expression():
        if peek() == "{":
            take("{")
            if tokens[position][0] == "number" and peek(1) == "{":
                count = take_number()
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take(",")
                bits = bits + expression()
            take("}")
            return bits
        token = take()
        if token[0] == "constant":
            return constant_bits(token[1], where())
        if token[0] != "name":
            fail(f"{where()}: unexpected '{token[1]}' in an expression")
        name = token[1]
        span = indices(name)
        if peek() != "[":
            return [(name, index) for index in span]
        take("[")
        first = take_number()
        last = first
        if peek() == ":":
            take(":")
            last = take_number()
        take("]")
        if None in span:
            fail(f"{where()}: '{name}' is a scalar")
        step = -1 if first > last else 1
        selected = list(range(first, last + step, step))
        if any(index not in span for index in selected):
            fail(f"{where()}: {name}[{first}:{last}] is out of range")
        return [(name, index) for index in selected]

    netlist = Netlist()
    take("module")
    netlist.module = take_name()
    header = []
    if peek() == "(":
        take("(")
        while peek() != ")":
            header.append(take_name())
            if peek() == ",":
                take(",")
        take(")")
    take(";")
    directions = {}
    assigns = []
    instances = []
    while True:
        keyword = peek()
        if keyword == "endmodule":
            take()
            break
        if keyword in ("input", "output", "inout", "wire"):
            take()
            if keyword == "inout":
                fail(f"{where()}: inout ports are not supported")
            while peek() in ("wire", "signed"):
                take()
            span = take_range() if peek() == "[" else None
            names = [take_name()]
            while peek() == ",":
                take(",")
                names.append(take_name())
            take(";")
            for name in names:
                if name in wires and wires[name] != span:
                    fail(f"{where()}: '{name}' is declared twice with different ranges")
                wires[name] = span
                if keyword != "wire":
                    directions[name] = keyword
            continue
        if keyword == "assign":
            take()
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                fail(f"{where()}: assign of {len(source)} bits to {len(target)}")
            if any(bit in (ZERO, ONE) for bit in target):
                fail(f"{where()}: assign to a constant")
            assigns.extend(zip(target, source))
            continue
        place = where()
        master = take_name()
        if peek() == "#":
            fail(f"{where()}: parameters on instance of {master} are not supported")
        instance = take_name()
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take_name()
            if pin in connections:
                fail(f"{where()}: pin {pin} of {instance} is connected twice")
            take("(")
            connections[pin] = expression() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances.append((master, instance, connections, place))
    if position != len(tokens):
        fail(f"{where()}: text after endmodule; one module is expected")
    for name in header:
        if name not in directions:
            fail(f"{path}: port {name} has no direction")

    # nets as classes of joined bits
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        root = bit
        while parent[root] != root:
            root = parent[root]
        while parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second in (ZERO, ONE):
                first, second = second, first
            if first in (ZERO, ONE) and second in (ZERO, ONE):
                fail(f"{path}: constant 0 and 1 are joined by assign statements")
            parent[second] = first

    find(ZERO)
    find(ONE)
    for target, source in assigns:
        join(target, source)
    nets = {ZERO: ZERO, ONE: ONE}

    def net_of(bit):
        root = find(bit)
        if root not in nets:
            nets[root] = netlist.new_net(bit_name(*root))
        return nets[root]

    for name in header:
        span = indices(name)
        netlist.ports.append((name, directions[name], wires[name]))
        for index in span:
            netlist.port_bits.append((bit_name(name, index), directions[name], net_of((name, index))))
    for master, instance, connections, place in instances:
        cell = library.get(master)
        if cell is None:
            fail(f"{place}: unknown cell {master} (instance {instance})")
        if instance in netlist.cells:
            fail(f"{place}: instance {instance} appears twice")
        pins = {}
        known = {port[0]: port for port in cell.ports}
        for pin, bits in connections.items():
            if pin not in known:
                fail(f"{place}: {master} has no pin {pin} (instance {instance})")
            _, direction, pin_bits = known[pin]
            if not bits and direction == "output":
                continue
            if len(bits) != len(pin_bits):
                fail(f"{place}: {instance}.{pin} has {len(bits)} bits, {master} has {len(pin_bits)}")
            for pin_bit, bit in zip(pin_bits, bits):
                pins[pin_bit] = net_of(bit)
        for pin in cell.inputs:
            if pin not in pins:
                fail(f"{place}: input {pin} of {instance} ({master}) is not connected")
        netlist.cells[instance] = master
        netlist.pins[instance] = pins
    return netlist


# state cut

class Side:
    def __init__(self, netlist, library, label):
        self.netlist, self.library, self.label = netlist, library, label
        self.cut = {}
        self.comb = {}
        self.endpoints = {}
        self.registers = {}
        self.constants = {ZERO: 0, ONE: 1}
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        for name, direction, net in netlist.port_bits:
            if direction == "input":
                drivers[net].append(f"port {name}")
                self.cut[net] = f"port:{name}"
            else:
                loads[net].append(f"port {name}")
                self.endpoints[("port", name, "-")] = net
        for instance, master in netlist.cells.items():
            cell = library[master]
            pins = netlist.pins[instance]
            if cell.kind == "other":
                fail(f"{label}: {instance} is a {master}, not logic, a flop, a clock gate or an SRAM")
            for pin in cell.outputs:
                if pin in pins:
                    drivers[pins[pin]].append(f"{instance}/{pin}")
            for pin in cell.inputs:
                loads[pins[pin]].append(f"{instance}/{pin}")
            if cell.kind == "comb":
                for pin in cell.outputs:
                    if pin in pins:
                        self.comb[pins[pin]] = instance
                if not cell.inputs:
                    value = cell.functions[cell.outputs[0]](1)
                    self.constants[pins[cell.outputs[0]]] = value
            elif cell.kind == "flop":
                register = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", instance)
                if register in self.registers:
                    fail(f"{label}: register {register} has two cells, "
                         f"{self.registers[register]} and {instance}")
                self.registers[register] = instance
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    if pin != cell.state_output:
                        fail(f"{label}: {instance} uses {pin} of {master}; only the true output is supported")
                    self.cut[pins[pin]] = f"reg:{register}"
                for pin in cell.inputs:
                    self.endpoints[("register", register, pin)] = pins[pin]
            else:
                for pin in cell.outputs:
                    if pin in pins:
                        self.cut[pins[pin]] = f"pin:{instance}/{pin}"
                for pin in cell.inputs:
                    self.endpoints[(cell.kind, instance, pin)] = pins[pin]
        for net in set(drivers) | set(loads):
            if net in (ZERO, ONE):
                if drivers.get(net):
                    fail(f"{label}: a constant is driven by {', '.join(drivers[net])}")
                continue
            if len(drivers.get(net, [])) > 1:
                fail(f"{label}: net {netlist.net_names[net]} has drivers {', '.join(drivers[net])}")
            if loads.get(net) and not drivers.get(net):
                fail(f"{label}: net {netlist.net_names[net]} is read by {loads[net][0]} but has no driver")
        self.order = self.sort_logic()

    def sort_logic(self):
        waiting = {}
        readers = collections.defaultdict(list)
        ready = []
        for net, instance in self.comb.items():
            if instance in waiting:
                continue
            cell = self.library[self.netlist.cells[instance]]
            sources = {self.netlist.pins[instance][pin] for pin in cell.inputs}
            sources = {net for net in sources if net in self.comb}
            waiting[instance] = len(sources)
            for source in sources:
                readers[self.comb[source]].append(instance)
            if not sources:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for reader in readers[instance]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(waiting):
            looped = sorted(instance for instance, count in waiting.items() if count > 0)
            fail(f"{self.label}: combinational loop through {', '.join(looped[:5])}")
        return order

    def simulate(self, inputs, mask):
        values = {ZERO: 0, ONE: mask}
        for net, name in self.cut.items():
            values[net] = inputs[name]
        for instance in self.order:
            cell = self.library[self.netlist.cells[instance]]
            pins = self.netlist.pins[instance]
            arguments = [values[pins[pin]] for pin in cell.inputs]
            for pin, function in cell.functions.items():
                if pin in pins:
                    values[pins[pin]] = function(mask, *arguments)
        return values

    def cone(self, nets):
        cells, seen = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.comb:
                continue
            seen.add(net)
            instance = self.comb[net]
            if instance in cells:
                continue
            cells.add(instance)
            cell = self.library[self.netlist.cells[instance]]
            stack.extend(self.netlist.pins[instance][pin] for pin in cell.inputs)
        return [instance for instance in self.order if instance in cells]


def compared_endpoints(side, other):
    keys = set()
    for key, net in side.endpoints.items():
        kind, register, pin = key
        if kind == "register":
            cell = side.library[side.netlist.cells[side.registers[register]]]
            tied = side.constants.get(net)
            if pin not in cell.data_pins and tied is not None:
                if key not in other.endpoints or other.constants.get(other.endpoints[key]) == tied:
                    continue
        keys.add(key)
    return keys


# proofs

def random_inputs(names, round_number):
    values = {}
    for name in names:
        generator = random.Random(f"{round_number}/{name}")
        draws = [generator.getrandbits(WIDTH) for _ in range(3)]
        if round_number == 2:
            values[name] = draws[0] & draws[1] & draws[2]
        elif round_number == 3:
            values[name] = draws[0] | draws[1] | draws[2]
        else:
            values[name] = draws[0]
    return values


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def cone_module(side, module, keys, inputs, prefix):
    nets = [side.endpoints[key] for key in keys]
    cells = side.cone(nets)

    def name(net):
        if net == ZERO:
            return "1'b0"
        if net == ONE:
            return "1'b1"
        if net in side.cut:
            return f"i{inputs[side.cut[net]]}"
        return f"{prefix}{net}"

    ports = [f"i{index}" for index in range(len(inputs))] + [f"e{index}" for index in range(len(keys))]
    lines = [f"module {module}({', '.join(ports)});"]
    lines += [f"  input i{index};" for index in range(len(inputs))]
    lines += [f"  output e{index};" for index in range(len(keys))]
    for instance in cells:
        for pin in side.library[side.netlist.cells[instance]].outputs:
            if pin in side.netlist.pins[instance]:
                lines.append(f"  wire {prefix}{side.netlist.pins[instance][pin]};")
    for number, instance in enumerate(cells):
        master = side.netlist.cells[instance]
        cell = side.library[master]
        pins = side.netlist.pins[instance]
        connections = ", ".join(f".{pin}({name(pins[pin])})" for pin in cell.inputs + cell.outputs if pin in pins)
        lines.append(f"  {master} {prefix}c{number} ({connections});")
    lines += [f"  assign e{index} = {name(net)};" for index, net in enumerate(nets)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_yosys(script, folder, log_name, timeout):
    script_path = os.path.join(folder, log_name + ".ys")
    with open(script_path, "w") as file:
        file.write(script)
    log_path = os.path.join(folder, log_name + ".log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-s", script_path], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        fail("yosys is not installed")
    except subprocess.TimeoutExpired:
        return None, log_path
    with open(log_path) as file:
        return (result.returncode, file.read()), log_path


def write_cones(old, new, keys, folder):
    names = sorted(set(old.cut.values()) | set(new.cut.values()))
    inputs = {name: index for index, name in enumerate(names)}
    # internal wires are named apart, so equiv_make pairs the ports and nothing else
    for module, side, prefix in (("gold", old, "a"), ("gate", new, "b")):
        with open(os.path.join(folder, f"{module}.v"), "w") as file:
            file.write(cone_module(side, module, keys, inputs, prefix))
    return names


YOSYS_READ = """read_liberty -ignore_miss_func {lib}
read_verilog {folder}/gold.v
read_verilog {folder}/gate.v
flatten
"""


def prove(old, new, keys, folder, timeout):
    """Keys proven equal, failed and undecided by equiv_simple."""
    if not keys:
        return set(), set(), set()
    write_cones(old, new, keys, folder)

    # Without -short, equiv_simple gives the solver each $equiv cell's whole input cone. The
    # selections make sure that cone holds only gates, so an unproven cell is a real difference.
    script = YOSYS_READ.format(lib=CELLS_LIB, folder=folder) + f"""equiv_make gold gate equiv
hierarchy -top equiv
select -assert-none t:* t:$_* %d t:$equiv %d t:$scopeinfo %d
select -assert-none t:$_*FF* t:$_*LATCH* t:$_SR_*
equiv_simple
tee -o {folder}/equiv_status.txt equiv_status
"""
    result, log_path = run_yosys(script, folder, "equiv", timeout)
    if result is None:
        return set(), set(), set(keys)
    code = result[0]
    status_path = os.path.join(folder, "equiv_status.txt")
    if code != 0 or not os.path.isfile(status_path):
        fail(f"yosys equivalence run failed (exit {code}); see {log_path}")
    with open(status_path) as file:
        status = file.read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv", status)
    split = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found or not split:
        fail(f"cannot read {status_path}")
    if int(found[1]) != len(keys) or int(split[1]) + int(split[2]) != len(keys):
        fail(f"{status_path}: {found[1]} $equiv cells for {len(keys)} endpoints")
    unproven = set()
    for line in status.splitlines():
        if "Unproven $equiv" in line:
            match = re.search(r"\\e(\d+)_gold\b", line)
            if not match:
                fail(f"{status_path}: cannot read '{line.strip()}'")
            unproven.add(keys[int(match[1])])
    if len(unproven) != int(split[2]):
        fail(f"{status_path}: {split[2]} unproven cells but {len(unproven)} listed")
    return set(keys) - unproven, unproven, set()


def witnesses(old, new, keys, folder, timeout):
    """Keys equal, changed and undecided by sat on each key's miter output alone."""
    if not keys:
        return set(), set(), set()
    names = write_cones(old, new, keys, folder)
    script = YOSYS_READ.format(lib=CELLS_LIB, folder=folder)
    script += "miter -equiv -flatten -make_outcmp gold gate miter\nhierarchy -top miter\n"
    for index in range(len(keys)):
        script += (f"tee -o {folder}/witness_{index}.txt "
                   f"sat -prove cmp_e{index} 1 -show-inputs -timeout {timeout} miter\n")
    result, log_path = run_yosys(script, folder, "witness", timeout * len(keys) + 60)
    if result is not None and result[0] != 0:
        fail(f"yosys witness run failed (exit {result[0]}); see {log_path}")
    equal, changed, undecided = set(), set(), set()
    for index, key in enumerate(keys):
        path = os.path.join(folder, f"witness_{index}.txt")
        text = ""
        if os.path.isfile(path):
            with open(path) as file:
                text = file.read()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            equal.add(key)
            continue
        shown = re.findall(r"^\s*\\in_i(\d+)\s+\d+\s+\S+\s+([01])\s*$", text, re.M)
        values = {int(number): int(bit) for number, bit in shown}
        if "model found: FAIL!" not in text or len(values) != len(names):
            undecided.add(key)
            continue
        # a counterexample counts only if it separates the two netlists here as well
        inputs = {name: values[index] for index, name in enumerate(names)}
        old_value = old.simulate(inputs, 1)[old.endpoints[key]]
        new_value = new.simulate(inputs, 1)[new.endpoints[key]]
        (changed if old_value != new_value else undecided).add(key)
    return equal, changed, undecided


def confirm_equal(old, new, keys, folder, timeout):
    """Every equal key again, by one sat proof of a miter of all their cones."""
    if not keys:
        return
    write_cones(old, new, keys, folder)
    script = YOSYS_READ.format(lib=CELLS_LIB, folder=folder)
    script += f"""miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -timeout {timeout} miter
"""
    result, log_path = run_yosys(script, folder, "miter", timeout + 60)
    if result is None or result[0] != 0 or "SAT proof finished - no model found: SUCCESS!" not in result[1]:
        fail(f"the miter of the {len(keys)} equal endpoints was not proven; see {log_path}")


# patch

def patch_lines(new, keys, new_registers, old_instances):
    roots = [new.endpoints[key] for key in keys]
    for register in new_registers:
        instance = new.registers[register]
        cell = new.library[new.netlist.cells[instance]]
        roots += [new.netlist.pins[instance][pin] for pin in cell.inputs]
    cells = new.cone(roots)
    numbers = {}

    def reference(net):
        if net == ZERO:
            return "const:0"
        if net == ONE:
            return "const:1"
        if net in new.cut:
            return new.cut[net]
        if net not in new.comb:
            fail(f"new netlist: net {new.netlist.net_names[net]} has no driver")
        numbers.setdefault(net, len(numbers) + 1)
        return f"new:{numbers[net]}"

    names, taken = {}, set(old_instances) | set(new_registers)
    for instance in cells:
        name = base = "eco_" + instance.strip("_\\")
        repeat = 1
        while name in taken:
            name = f"{base}_{repeat}"
            repeat += 1
        names[instance] = name
        taken.add(name)
    for register in new_registers:
        if register in old_instances:
            fail(f"new register {register} has the name of an old instance")
    cell_lines, connect_lines = [], []
    for instance in cells:
        master = new.netlist.cells[instance]
        cell_lines.append(f"cell {names[instance]} {master}")
        cell = new.library[master]
        pins = new.netlist.pins[instance]
        for pin in cell.inputs + cell.outputs:
            if pin in pins:
                connect_lines.append(f"connect {names[instance]} {pin} {reference(pins[pin])}")
    register_lines = []
    for register in new_registers:
        instance = new.registers[register]
        master = new.netlist.cells[instance]
        register_lines.append(f"register {register} {master}")
        cell = new.library[master]
        pins = new.netlist.pins[instance]
        for pin in cell.inputs:
            connect_lines.append(f"connect {register} {pin} {reference(pins[pin])}")
        connect_lines.append(f"connect {register} {cell.state_output} reg:{register}")
    endpoint_lines = [f"endpoint {kind} {name} {pin} {reference(new.endpoints[(kind, name, pin)])}"
                      for kind, name, pin in keys]
    masters = collections.Counter(new.netlist.cells[instance] for instance in cells)
    return cell_lines + register_lines + connect_lines + endpoint_lines, masters, len(numbers)


# compare

def compare(args):
    started = time.time()
    library = read_library([CELLS_LIB, SRAM_LIB])
    old = Side(parse_netlist(args.old, library), library, args.old)
    new = Side(parse_netlist(args.new, library), library, args.new)
    os.makedirs(args.out, exist_ok=True)

    old_keys = compared_endpoints(old, new)
    new_keys = compared_endpoints(new, old)
    common = sorted(old_keys & new_keys)
    status, how = {}, {}
    for key in new_keys - old_keys:
        status[key], how[key] = "new", ""
    for key in old_keys - new_keys:
        status[key], how[key] = "removed", ""

    # random vectors first, then sat on what they did not separate
    names = set(old.cut.values()) | set(new.cut.values())
    mask = (1 << WIDTH) - 1
    differ = set()
    for round_number in range(4):
        inputs = random_inputs(names, round_number)
        old_values, new_values = old.simulate(inputs, mask), new.simulate(inputs, mask)
        for key in common:
            if key not in differ and old_values[old.endpoints[key]] != new_values[new.endpoints[key]]:
                differ.add(key)
    for key in differ:
        status[key], how[key] = "changed", "vectors"
    candidates = [key for key in common if key not in differ]
    folder = os.path.join(args.out, "yosys")
    os.makedirs(folder, exist_ok=True)
    proven, failed, undecided = prove(old, new, candidates, folder, args.timeout)
    late_equal, failed, unreplayed = witnesses(old, new, sorted(failed), folder, args.timeout)
    undecided |= unreplayed
    proven |= late_equal
    confirm_equal(old, new, sorted(proven), folder, args.timeout)
    for key in proven:
        status[key], how[key] = "equal", ""
    for key in failed:
        status[key], how[key] = "changed", "sat"
    for key in undecided:
        status[key], how[key] = "changed", "undecided"

    pin_states = collections.defaultdict(set)
    for key, state in status.items():
        if key[0] == "register":
            pin_states[key[1]].add(state)
    register_status = {}
    for register in set(old.registers) | set(new.registers):
        if register not in new.registers:
            register_status[register] = "removed"
        elif register not in old.registers:
            register_status[register] = "new"
        else:
            register_status[register] = "equal" if pin_states[register] <= {"equal"} else "changed"

    unmade = [key for key in status if status[key] == "new" and key[0] != "register"]
    if unmade:
        fail(f"{len(unmade)} new endpoints of instances the patch cannot create, first {' '.join(unmade[0])}")
    new_registers = sorted(register for register, state in register_status.items() if state == "new")
    patched = sorted(key for key in status if status[key] in ("changed", "new"))
    lines, masters, net_count = patch_lines(new, patched, new_registers, set(old.netlist.cells))

    generated = f"# generated by eco/cone_patch.py from {args.old} and {args.new}"
    counts = collections.Counter((key[0], status[key]) for key in status)
    with open(os.path.join(args.out, "endpoints.txt"), "w") as file:
        file.write(generated + "\n")
        for key in sorted(status, key=lambda key: (KINDS.index(key[0]), key[1], key[2])):
            file.write(" ".join(key + (status[key],) + ((how[key],) if how[key] else ())) + "\n")
        totals = " ".join(f"{state} {sum(counts[(kind, state)] for kind in KINDS)}" for state in STATUSES)
        file.write(f"summary endpoints {totals} undecided {len(undecided)} registers " +
                   " ".join(f"{state} {list(register_status.values()).count(state)}" for state in STATUSES) + "\n")
    with open(os.path.join(args.out, "patch.txt"), "w") as file:
        file.write(generated + "\n")
        file.write("\n".join(lines) + "\n")

    report = [generated, ""]
    report.append(f"{'endpoints':<10}" + "".join(f"{state:>9}" for state in STATUSES))
    for kind in KINDS:
        report.append(f"{kind:<10}" + "".join(f"{counts[(kind, state)]:>9}" for state in STATUSES))
    report.append(f"{'registers':<10}" + "".join(f"{list(register_status.values()).count(state):>9}"
                                                 for state in STATUSES))
    report.append("")
    report.append(f"compared {len(common)}: {len(differ)} changed by random vectors, {len(failed)} changed by "
                  f"sat counterexamples, {len(undecided)} undecided, {len(proven)} equal (equiv_simple, "
                  f"{len(late_equal)} of them by sat alone, and all again by one sat miter)")
    report.append(f"patch: {sum(masters.values())} cells, {len(new_registers)} registers, {net_count} new nets, "
                  f"{len(patched)} endpoints")
    report.append("")
    report.append(f"{'master':<20}{'cells':>6}")
    for master, count in sorted(masters.items()):
        report.append(f"{master:<20}{count:>6}")
    for state in ("changed", "new", "removed"):
        report.append("")
        chosen = sorted(register for register, value in register_status.items() if value == state)
        report.append(f"{state} registers ({len(chosen)})")
        for register in chosen:
            pins = [key[2] for key in status if key[:2] == ("register", register) and status[key] != "equal"]
            report.append(f"  {register}" + (f" {' '.join(sorted(pins))}" if state == "changed" else ""))
    for kind in ("gate", "sram", "port"):
        chosen = sorted(key for key in status if key[0] == kind and status[key] != "equal")
        if chosen:
            report.append("")
            report.append(f"{kind} endpoints not equal ({len(chosen)})")
            report += [f"  {key[1]} {key[2]} {status[key]}" for key in chosen]
    if undecided:
        report.append("")
        report.append("undecided, counted as changed")
        report += [f"  {' '.join(key)}" for key in sorted(undecided)]
    report.append("")
    report.append(f"run time {time.time() - started:.1f} s")
    with open(os.path.join(args.out, "report.txt"), "w") as file:
        file.write("\n".join(report) + "\n")
    table = next(index for index, line in enumerate(report) if line.startswith("master"))
    print("\n".join(report[2:table - 1]))
    print(f"{args.out}: endpoints.txt patch.txt report.txt")
    if undecided:
        print(f"cone_patch: {len(undecided)} endpoints undecided and counted as changed, see report.txt",
              file=sys.stderr)
        sys.exit(2)


# apply

def write_netlist(netlist, library, path):
    def name(net):
        if net == ZERO:
            return "1'b0"
        if net == ONE:
            return "1'b1"
        return f"_net{net}_"

    used = set()
    for pins in netlist.pins.values():
        used.update(pins.values())
    used.update(net for _, _, net in netlist.port_bits)
    ports = ", ".join(verilog_name(port[0]) for port in netlist.ports)
    lines = [f"module {verilog_name(netlist.module)}({ports});"]
    for port, direction, span in netlist.ports:
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {direction}{width} {verilog_name(port)};")
    lines += [f"  wire {name(net)};" for net in sorted(used - {ZERO, ONE})]
    for bit, direction, net in netlist.port_bits:
        port, _, index = bit.partition("[")
        reference = verilog_name(port) + (f"[{index}" if index else "")
        if direction == "input":
            lines.append(f"  assign {name(net)} = {reference};")
        else:
            lines.append(f"  assign {reference} = {name(net)};")
    for instance, master in netlist.cells.items():
        pins = netlist.pins[instance]
        connections = []
        for port, _, bits in library[master].ports:
            if all(bit in pins for bit in bits):
                joined = ", ".join(name(pins[bit]) for bit in bits)
                connections.append(f".{port}({{{joined}}})" if len(bits) > 1 else f".{port}({joined})")
        lines.append(f"  {master} {verilog_name(instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def apply(args):
    library = read_library([CELLS_LIB, SRAM_LIB])
    netlist = parse_netlist(args.old, library)
    old = Side(netlist, library, args.old)
    registers = dict(old.registers)
    created = {}
    input_ports = {bit: net for bit, direction, net in netlist.port_bits if direction == "input"}
    output_ports = {bit: index for index, (bit, direction, _) in enumerate(netlist.port_bits)
                    if direction == "output"}
    register_outputs = {net_name[4:]: net for net, net_name in old.cut.items() if net_name.startswith("reg:")}
    new_nets = {}

    def net_of(reference, where):
        kind, _, name = reference.partition(":")
        if kind == "new":
            if name not in new_nets:
                new_nets[name] = netlist.new_net(f"eco_net_{name}")
            return new_nets[name]
        if kind == "const" and name in ("0", "1"):
            return ONE if name == "1" else ZERO
        if kind == "port" and name in input_ports:
            return input_ports[name]
        if kind == "reg" and name in register_outputs:
            return register_outputs[name]
        if kind == "reg" and name in created:
            register_outputs[name] = netlist.new_net(name)
            return register_outputs[name]
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            if instance in netlist.cells and pin in library[netlist.cells[instance]].outputs:
                return netlist.pins[instance][pin]
        fail(f"{where}: cannot resolve {reference}")

    try:
        with open(args.patch) as file:
            lines = [(number, line.split()) for number, line in enumerate(file, 1)]
    except OSError as error:
        fail(f"cannot read {args.patch}: {error}")
    for number, words in lines:
        where = f"{args.patch}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("cell", "register") and len(words) == 3:
            name, master = words[1:]
            if name in netlist.cells:
                fail(f"{where}: {name} exists already")
            if master not in library:
                fail(f"{where}: unknown cell {master}")
            netlist.cells[name] = master
            netlist.pins[name] = {}
            created[name] = master
            if words[0] == "register":
                registers[name] = name
        elif words[0] == "connect" and len(words) == 4:
            name, pin, reference = words[1:]
            if name not in created or pin not in library[created[name]].inputs + library[created[name]].outputs:
                fail(f"{where}: {name} is no patch cell with pin {pin}")
            netlist.pins[name][pin] = net_of(reference, where)
        elif words[0] == "endpoint" and len(words) == 5:
            kind, name, pin, reference = words[1:]
            net = net_of(reference, where)
            if kind == "port" and name in output_ports:
                index = output_ports[name]
                netlist.port_bits[index] = netlist.port_bits[index][:2] + (net,)
            elif kind == "register" and name in registers and pin in netlist.pins[registers[name]]:
                netlist.pins[registers[name]][pin] = net
            elif kind in ("gate", "sram") and pin in netlist.pins.get(name, {}):
                netlist.pins[name][pin] = net
            else:
                fail(f"{where}: no endpoint {kind} {name} {pin}")
        else:
            fail(f"{where}: cannot read '{' '.join(words)}'")
    for name, master in created.items():
        missing = [pin for pin in library[master].inputs if pin not in netlist.pins[name]]
        if missing:
            fail(f"{args.patch}: {name} has no net on {', '.join(missing)}")
    write_netlist(netlist, library, args.out)
    print(f"{args.out}: {len(netlist.cells)} cells, {len(created)} from the patch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="classify endpoints and write the patch")
    compare_parser.add_argument("old")
    compare_parser.add_argument("new")
    compare_parser.add_argument("out", help="folder for endpoints.txt, patch.txt, report.txt and yosys's files")
    compare_parser.add_argument("--timeout", type=int, default=1800, help="seconds for each yosys run")
    apply_parser = commands.add_parser("apply", help="write the old netlist with a patch applied")
    apply_parser.add_argument("old")
    apply_parser.add_argument("patch")
    apply_parser.add_argument("out")
    args = parser.parse_args()
    try:
        compare(args) if args.command == "compare" else apply(args)
    except Failure as error:
        print(f"cone_patch: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
