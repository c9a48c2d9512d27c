import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+|\S")
GROUPS = ["scan_clk_top", "scan_clk_link0", "scan_clk_link1", "scan_clk_link2", "scan_clk_link3"]


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression(module):
        if tokens[position] == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        name = net_name(take())
        if "'" in name:
            width, value = name.split("'")
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * int(width)
            number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(net_name(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    name = net_name(take())
                    if span:
                        module.widths[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                module.aliases += list(zip(left, right))
            else:
                master = net_name(word)
                if tokens[position] == "#":
                    fail(f"parameterized instance of {master} in {path}")
                name = net_name(take())
                take()
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ".":
                        pin = take()
                        take()
                        if tokens[position] == ")":
                            bits = []
                        else:
                            bits = expression(module)
                        take()
                        pins[pin] = bits
                take()
                module.instances[name] = (master, pins)
    return modules


def cell_directions(paths):
    directions = {}
    for path in paths:
        for body in re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", open(path).read(), flags=re.S):
            name, text = body
            ports = {}
            for kind, span, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, flags=re.M):
                for port in names.split(","):
                    ports[port.strip()] = (kind, span)
            directions[name] = ports
    return directions


class Netlist:
    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # a net aliased to a port takes the port name
        for left, right in module.aliases:
            left_root = root(left)
            right_root = root(right)
            if left_root != right_root:
                if right_root.split("[")[0] in module.ports:
                    parent[left_root] = right_root
                else:
                    parent[right_root] = left_root
        self.root = root
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            ports = directions.get(master)
            if ports is None:
                fail(f"no model for cell {master} (instance {name})")
            for pin, bits in pins.items():
                kind = ports.get(pin, ("input", None))[0]
                width = len(bits)
                for index, net in enumerate(bits):
                    bit_pin = pin if width == 1 and ports.get(pin, ("", None))[1] in (None, "") else f"{pin}[{width - 1 - index}]"
                    net = root(net)
                    if kind == "output":
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))

    def pin_net(self, instance, pin):
        master, pins = self.module.instances[instance]
        if pin in pins:
            return self.root(pins[pin][0])
        base, index = pin[:-1].split("[")
        bits = pins[base]
        return self.root(bits[len(bits) - 1 - int(index)])


def trace(netlist, chain, sub_chains):
    """walk back from scan_out[chain]; returns flops, sub-chain hops, inversions and where it began"""
    module = netlist.module
    net = netlist.root(f"scan_out[{chain}]")
    flops = []
    hops = []
    latches = []
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            return None, f"chain {chain} loops at {net}"
        seen.add(net)
        if net.startswith("scan_in["):
            return (flops, hops, latches, inverted, int(net[8:-1])), None
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"chain {chain} reaches undriven net {net} after {len(flops)} flops"
        instance, pin = driver
        master = module.instances[instance][0]
        if master.startswith("sg13g2_sdf") and pin == "Q":
            flops.append(instance)
            net = netlist.pin_net(instance, "SCD")
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = netlist.pin_net(instance, "A")
        elif master.startswith("sg13g2_and2") and instance.startswith("scan_out_gate_"):
            net = netlist.pin_net(instance, "A")
        elif master.startswith("sg13g2_inv"):
            inverted ^= 1
            net = netlist.pin_net(instance, "A")
        elif re.match(r"sg13g2_(dllrq|dlhq|dlhrq|dllr|dlhr)", master):
            latches.append(instance)
            net = netlist.pin_net(instance, "D")
        elif master in sub_chains and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            hops.append((instance, index))
            net = netlist.pin_net(instance, f"scan_in[{index}]")
        else:
            return None, f"chain {chain} ends at {instance} ({master} pin {pin}) after {len(flops)} flops"


def flow_report(path):
    lengths = {}
    if path:
        try:
            for line in open(path):
                match = re.match(r"scan: chain (\d+), (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
        except OSError:
            pass
    return lengths


def check_level(netlist, chains, report, sub_chains, level):
    """trace every chain of one level and hold it to the stitching rules"""
    errors = []
    results = {}
    used_flops = {}
    used_hops = set()
    for chain in range(chains):
        result, error = trace(netlist, chain, sub_chains)
        if error:
            errors.append(error)
            continue
        flops, hops, latches, inverted, source = result
        if source != chain:
            errors.append(f"chain {chain} starts at scan_in[{source}]")
        for flop in flops:
            if flop in used_flops:
                errors.append(f"flop {flop} sits on chains {used_flops[flop]} and {chain}")
            used_flops[flop] = chain
        for hop in hops:
            if hop in used_hops:
                errors.append(f"partition chain {hop} is used twice")
            used_hops.add(hop)
        length = len(flops) + sum(sub_chains[netlist.module.instances[instance][0]][index][0] for instance, index in hops)
        inverted ^= sum(sub_chains[netlist.module.instances[instance][0]][index][1] for instance, index in hops) % 2
        results[chain] = (length, inverted, len(flops), hops, len(latches))
        if chain in report and report[chain] != len(flops):
            errors.append(f"chain {chain} has {len(flops)} flops of this level, the flow reports {report[chain]}")
    scan_flops = [name for name, (master, pins) in netlist.module.instances.items() if master.startswith("sg13g2_sdf")]
    plain_flops = [name for name, (master, pins) in netlist.module.instances.items() if re.match(r"sg13g2_df", master)]
    missing = [name for name in scan_flops if name not in used_flops]
    if len(results) == chains:
        spares = []
        for name in sorted(missing):
            reason = off_chain_reason(netlist, name)
            if reason:
                spares.append(name)
                print(f"scan_shift: {level} flop {name} off the chains: {reason}")
            else:
                print(f"scan_shift: {level} flop {name} off the chains: no reason")
        unexplained = [name for name in missing if name not in spares]
        if unexplained:
            errors.append(f"{len(unexplained)} of {len(scan_flops)} scan flops of {level} are on no chain, first {sorted(unexplained)[0]}")
        print(f"scan_shift: {level} {len(scan_flops) - len(missing)} flops on the chains, {len(spares)} spare flops off them")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops of {level} have no scan input, first {plain_flops[0]}")
    return results, errors


def off_chain_reason(netlist, name):
    """a spare flop may stay off the chains while its clock and data are tied and Q is open"""
    if not re.fullmatch(r"spare_\d+_flop", name):
        return None
    tied = {}
    for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
        driver = netlist.drivers.get(netlist.pin_net(name, pin))
        if driver is None or netlist.module.instances[driver[0]][0] not in ("sg13g2_tielo", "sg13g2_tiehi"):
            return None
        tied[pin] = netlist.module.instances[driver[0]][0]
    if tied["CLK"] != "sg13g2_tielo" or tied["RESET_B"] != "sg13g2_tiehi":
        return None
    for pin in ("Q", "Q_N"):
        pins = netlist.module.instances[name][1]
        if pins.get(pin) and netlist.loads.get(netlist.root(pins[pin][0])):
            return None
    return "spare, clock pin tied low, inputs tied, outputs open"


def break_netlist(path, target, mode, netlist, chain_flops):
    """write a copy of the netlist with one fault on chain 0"""
    text = open(path).read()
    middle = len(chain_flops) // 2
    victim = chain_flops[middle]
    ties = [name for name, (master, pins) in netlist.module.instances.items() if master == "sg13g2_tielo"]
    if not ties:
        fail("no tie-low cell to break the netlist with")
    low = netlist.module.instances[ties[0]][1]["L_LO"][0]

    def escaped(name):
        match = re.match(r"^(\w+)\[\d+\]$", name)
        if match and match.group(1) in netlist.module.widths:
            return name
        return ("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else name

    if mode == "cut":
        pin, net = "SCD", low
    elif mode == "skip":
        # this flop takes the scan input of the flop before it, so one bit drops out
        pin, net = "SCD", netlist.module.instances[chain_flops[middle - 1]][1]["SCD"][0]
    elif mode == "enable":
        pin, net = "SCE", low
    else:
        fail(f"unknown break {mode}")
    header = re.escape(escaped(victim)) + r"\s*\("
    start = re.search(header, text)
    if not start:
        fail(f"instance {victim} not found for the break")
    end = text.index(";", start.end())
    replacement = f".{pin}({escaped(net)})"
    statement = re.sub(r"\." + pin + r"\([^)]*\)", lambda match: replacement, text[start.end():end], count=1)
    open(target, "w").write(text[:start.end()] + statement + text[end:])
    print(f"scan_shift: break {mode}: {victim} pin {pin} now on {net}")


def write_testbench(path, level, top_ports, chains, results):
    longest = max(length for length, *rest in results.values())
    pattern_length = longest + 64
    cycles = longest + pattern_length + 1
    lines = [
        "// generated by checks/scan_shift.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {pattern_length};",
        "",
        "  int length [CHAINS];",
        "  int inverted [CHAINS];",
        "  int group [CHAINS];",
        "  bit pattern [CHAINS][CYCLES];",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [4:0] shift_clk = '0;",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "",
    ]

    # shift clocks, 40 ns, rising at 0, 8, 16, 24 and 32 ns after a first idle period
    groups = 5 if level == "fhg_top" else 1
    for index in range(groups):
        lines.append(f"  initial begin #({40 + 8 * index}); forever begin shift_clk[{index}] = 1'b1; #20; shift_clk[{index}] = 1'b0; #20; end end")
    lines.append("")

    connections = []
    for port, kind in top_ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == "clk":
            connections.append(".clk(shift_clk[0])")
        elif port in GROUPS:
            connections.append(f".{port}(shift_clk[{GROUPS.index(port)}])")
        elif port in ("test_mode", "scan_en", "rst_n", "core_rst_n", "axil_aresetn"):
            connections.append(f".{port}(1'b1)")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    lines.append("  initial begin")
    for chain in range(chains):
        length, inverted, *rest = results[chain]
        group = 0 if level == "fhg_link" or chain < 4 else chain // 4
        lines.append(f"    length[{chain}] = {length}; inverted[{chain}] = {inverted}; group[{chain}] = {group};")
    lines += [
        "  end",
        "",
        "  // pseudo-random pattern per chain",
        "  initial begin",
        "    logic [31:0] state;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h9E3779B9 ^ (chain * 32'h01000193);",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        pattern[chain][cycle] = state[0];",
        "      end",
        "    end",
        "  end",
        "",
    ]

    # each chain is driven just after its own group's edge and read just before the next
    for index in range(groups):
        lines += [
            "  initial begin",
            "    #0;",
            "    for (int chain = 0; chain < CHAINS; chain++) if (group[chain] == %d) scan_in[chain] = pattern[chain][0];" % index,
            "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
            f"      @(posedge shift_clk[{index}]);",
            "      #1;",
            "      for (int chain = 0; chain < CHAINS; chain++) begin",
            f"        if (group[chain] != {index}) continue;",
            "        if (cycle < CYCLES) scan_in[chain] = pattern[chain][cycle];",
            "      end",
            "      #37;",
            "      for (int chain = 0; chain < CHAINS; chain++) begin",
            f"        if (group[chain] != {index}) continue;",
            "        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin",
            "          checked[chain]++;",
            "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin",
            "            if (errors[chain] < 3) $display(\"scan_shift: chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);",
            "            errors[chain]++;",
            "          end",
            "        end",
            "      end",
            "    end",
            "  end",
            "",
        ]

    lines += [
        "  initial begin",
        "    #(40 * (CYCLES + 2));",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0 && checked[chain] == PATTERN)",
        "        $display(\"scan_shift: chain %0d length %0d PASS\", chain, length[chain]);",
        "      else",
        "        $display(\"scan_shift: chain %0d length %0d FAIL, %0d of %0d bits wrong\", chain, length[chain], errors[chain], checked[chain]);",
        "    end",
        "    $display(\"scan_shift: simulation done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fhg_link", "fhg_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--link-netlist")
    parser.add_argument("--report")
    parser.add_argument("--link-report")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--break-mode")
    parser.add_argument("--broken-netlist")
    check(parser.parse_args())


def check(arguments):
    directions = cell_directions(arguments.models)
    errors = []

    # partition chains first, so that the top can hop over them
    sub_chains = {}
    link_path = arguments.netlist if arguments.level == "fhg_link" else arguments.link_netlist
    link_module = parse_netlist(link_path)["fhg_link"]
    link = Netlist(link_module, directions)
    link_results, link_errors = check_level(link, 4, flow_report(arguments.link_report if arguments.level == "fhg_top" else arguments.report), {}, "fhg_link")
    errors += [f"fhg_link: {error}" for error in link_errors]
    sub_chains["fhg_link"] = {chain: (length, inverted) for chain, (length, inverted, *rest) in link_results.items()}
    directions["fhg_link"] = {}
    for port, kind in link_module.ports.items():
        span = link_module.widths.get(port)
        directions["fhg_link"][port] = (kind, f"[{span[0]}:{span[1]}]" if span else None)

    if arguments.level == "fhg_link":
        netlist, results, chains, top_module = link, link_results, 4, link_module
    else:
        top_module = parse_netlist(arguments.netlist)["fhg_top"]
        netlist = Netlist(top_module, directions)
        chains = 20
        results, top_errors = check_level(netlist, chains, flow_report(arguments.report), sub_chains, "fhg_top")
        errors += [f"fhg_top: {error}" for error in top_errors]

        # top chains hold top flops only, and chain 4N+k runs through u_linkN alone
        for chain, (length, inverted, own, hops, latches) in results.items():
            if chain < 4 and hops:
                errors.append(f"fhg_top: chain {chain} enters partition {hops[0][0]}")
            if chain >= 4:
                expected = f"u_link{(chain - 4) // 4}"
                if own or [instance for instance, index in hops] != [expected]:
                    errors.append(f"fhg_top: chain {chain} runs through {own} top flops and {hops}, expected {expected} alone")

    for chain in range(chains):
        if chain in results:
            length, inverted, own, hops, latches = results[chain]
            through = ", ".join(f"{instance} chain {index}" for instance, index in hops)
            print(f"scan_shift: chain {chain} traced: {length} flops ({own} at this level{', ' + through if through else ''}), {latches} lockup latches{', inverted' if inverted else ''}")

    if arguments.break_mode == "length":
        length, *rest = results[0]
        results[0] = (length + 1, *rest)
        print(f"scan_shift: break length: chain 0 expected to shift in {length + 1} cycles, one more than traced")
    elif arguments.break_mode:
        chain_flops = trace(netlist, 0, sub_chains)[0][0][::-1]
        break_netlist(arguments.netlist, arguments.broken_netlist, arguments.break_mode, netlist, chain_flops)

        # the broken copy is traced and simulated exactly as a real netlist
        arguments.netlist = arguments.broken_netlist
        arguments.break_mode = None
        return check(arguments)

    for error in errors:
        print(f"scan_shift: FAIL {error}")
    if len(results) == chains:
        write_testbench(arguments.testbench, arguments.level, top_module.ports, chains, results)
    else:
        print("scan_shift: FAIL not every chain traced, no simulation")
        sys.exit(1)
    sys.exit(2 if errors else 0)


if __name__ == "__main__":
    main()
