"""Applies the saturation status ECO's table to a synthesized netlist.

    python3 eco/sat_2_1/apply_netlist.py TABLE NETLIST OUTPUT

Scan pins stay as synthesis left them. Every instance, pin and existing net
that the table names must be found, or the script fails.
"""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    table, source, target = sys.argv[1:4]
    new_nets, pins, synth = [], [], {}
    for line in open(table):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net" and len(words) == 2:
            new_nets.append(words[1])
        elif words[0] == "pin" and len(words) in (4, 5):
            if len(words) == 5 and words[4] != "scan":
                print(f"apply_netlist: unread table line: {line.strip()}")
                return 1
            if len(words) == 4:
                pins.append(words[1:4])
        elif words[0] == "synth" and len(words) == 3:
            synth[words[1]] = words[2]
        else:
            print(f"apply_netlist: unread table line: {line.strip()}")
            return 1

    text = open(source).read()
    match = re.search(r"(?:^|\n)module fhg_top\b.*?\nendmodule", text, re.S)
    if not match:
        print("apply_netlist: no module fhg_top")
        return 1
    body = match.group(0)
    declared = set(re.findall(r"\n\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", body))
    declared = {name.lstrip("\\") for name in declared}
    for name in new_nets:
        if name in declared:
            print(f"apply_netlist: new net {name} already exists")
            return 1

    for instance, pin, net in pins:
        net = synth.get(net, net)
        if net not in new_nets and net not in declared:
            print(f"apply_netlist: net {net} of {instance}/{pin} is not in {source}")
            return 1
        head = re.compile(r"(\n\s*sg13g2_\w+\s+" + re.escape(escaped(instance)) + r"\s*\()(.*?)(\);)", re.S)
        found = head.search(body)
        if not found:
            print(f"apply_netlist: no instance {instance}")
            return 1
        connections = found.group(2)
        pattern = re.compile(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)")
        if pattern.search(connections):
            connections = pattern.sub(lambda m: f".{pin}({escaped(net)})", connections, count=1)
        else:
            connections = connections.rstrip() + f",\n    .{pin}({escaped(net)})"
        body = body[:found.start(2)] + connections + body[found.end(2):]

    wires = "".join(f"\n  wire {escaped(name)};" for name in new_nets)
    body = re.sub(r"(\nmodule fhg_top\b[^;]*;)", lambda m: m.group(1) + wires, body, count=1) if body.startswith("\n") \
        else re.sub(r"(^module fhg_top\b[^;]*;)", lambda m: m.group(1) + wires, body, count=1)
    with open(target, "w") as file:
        file.write(text[:match.start()] + body + text[match.end():])
    print(f"apply_netlist: {len(pins)} pins and {len(new_nets)} new nets applied to {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
