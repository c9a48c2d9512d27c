"""Lists the nets of a gate-level netlist that equal a function of a few register outputs.

    python3 eco/sat_2_1/find_nets.py NETLIST LIBERTY --inputs NET... --function NAME=EXPR ...

Every net whose whole fan-in cone ends at the named input nets is simulated over
all their values, and a net is printed under each function (a Python expression
of the inputs, by position: x0, x1, ...) that it equals or equals inverted.
"""

import argparse
import re
import sys


def liberty_functions(path):
    cells = {}
    cell = pin = None
    direction = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": {}, "inputs": []}
                continue
            match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                cells[cell]["outputs"][pin] = match.group(1)
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"pins['\1']", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--module", default="fhg_top")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--function", nargs="+", required=True)
    args = parser.parse_args()

    cells = liberty_functions(args.liberty)
    text = open(args.netlist).read()
    match = re.search(r"(?:^|\n)module " + re.escape(args.module) + r"\b(.*?)\nendmodule", text, re.S)
    if not match:
        print(f"find_nets: no module {args.module}")
        return 1
    drivers = {}
    for instance in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", match.group(1), re.S):
        master, name, body = instance.groups()
        if master not in cells:
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        for output, function in cells[master]["outputs"].items():
            if output in pins and function not in ("IQ", "IQN"):
                drivers[pins[output]] = (name, to_python(function), {p: pins.get(p) for p in cells[master]["inputs"]})

    count = len(args.inputs)
    width = 1 << count
    mask = (1 << width) - 1
    values = {}
    args.inputs = [net.strip() for net in args.inputs]
    for index, net in enumerate(args.inputs):
        pattern = 0
        for row in range(width):
            if (row >> index) & 1:
                pattern |= 1 << row
        values[net] = pattern
    for net in args.inputs:
        if not any(net == n for n in values):
            print(f"find_nets: input {net} missing")
            return 1
    missing = [net for net in args.inputs if not any(net in pins for _, _, pins in [(0, 0, list(d[2].values())) for d in drivers.values()])]
    if missing:
        print(f"find_nets: inputs not in the netlist: {missing}")
        return 1

    # nets whose cone ends at the inputs, by memoised search
    state = {}

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net in state or depth > 40:
            return None
        state[net] = None
        if net not in drivers:
            return None
        name, function, inputs = drivers[net]
        pins = {}
        for pin, source in inputs.items():
            if source in ("1'b0", "1'h0"):
                pins[pin] = 0
                continue
            if source in ("1'b1", "1'h1"):
                pins[pin] = mask
                continue
            value = evaluate(source, depth + 1)
            if value is None:
                return None
            pins[pin] = value
        if not pins:
            return None
        result = eval(function, {"pins": pins}) & mask
        values[net] = result
        return result

    targets = {}
    for entry in args.function:
        label, expression = entry.split("=", 1)
        table = 0
        for row in range(width):
            bits = {f"x{i}": (row >> i) & 1 for i in range(count)}
            if eval(expression, {}, bits):
                table |= 1 << row
        targets[label] = table

    found = {label: [] for label in targets}
    for net in list(drivers):
        value = evaluate(net)
        if value is None or net in args.inputs:
            continue
        for label, table in targets.items():
            if value == table:
                found[label].append((net, "true", drivers[net][0]))
            elif value == (~table & mask):
                found[label].append((net, "inverted", drivers[net][0]))
    for label, nets in found.items():
        print(f"find_nets: {label}: {len(nets)} nets")
        for net, sense, driver in nets:
            print(f"  {net} {sense} driver {driver}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
