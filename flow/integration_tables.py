import argparse
import csv
import decimal
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ["scan_clk_top", "scan_clk_link0", "scan_clk_link1", "scan_clk_link2", "scan_clk_link3"]
MODES = ["func", "bist", "shift", "capture"]
SUPPLY_VOLTS = 1.2


class Missing(Exception):
    pass


def need(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Missing(f"missing {path}")
    return Path(path)


def number(value, digits):
    return f"{value:,.{digits}f}"


def literal(name):
    return f"``{name}``"


def group_name(clock):
    return "top" if clock == "scan_clk_top" else "u_" + clock.removeprefix("scan_clk_")


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        if len(row) != len(header) or any(cell in ("", None) for cell in row):
            raise ValueError(f"table row {row} has a hole or does not fit the header {header}")
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


class Build:
    def __init__(self, arguments):
        self.path = Path(arguments.build)
        self.work = Path(arguments.work)
        self.run = arguments.run
        self.openroad = arguments.openroad
        self.constraints = Path(arguments.constraints)
        self.top = arguments.top
        self.top_signoff = arguments.top_signoff
        self.link = arguments.link
        self.link_signoff = arguments.link_signoff
        self._facts = {}
        self._reports = {}

    def place(self, relative):
        """each level's files lie in its last database's folder and sign-off run"""
        for level, folder, signoff in (("fhg_top", self.top, self.top_signoff),
                                       ("fhg_link", self.link, self.link_signoff)):
            if relative.startswith(f"{level}/"):
                return folder + relative[len(level):]
            if relative.startswith(f"signoff/{level}/"):
                return f"signoff/{signoff}/" + relative[len(f"signoff/{level}/"):]
        return relative

    def file(self, relative):
        return need(self.path / self.place(relative))

    def facts(self, level):
        """records of the level's final database, written by integration_tables.tcl"""
        if level not in self._facts:
            database = self.file(f"{level}/final.odb")
            self.work.mkdir(parents=True, exist_ok=True)
            facts = self.work / f"{level}.facts"
            log = self.work / f"{level}_facts.log"
            facts.unlink(missing_ok=True)
            environment = os.environ | {"LEVEL": level, "DB": str(database), "FACTS": str(facts)}
            with open(log, "w") as stream:
                status = subprocess.run(self.openroad.split() + [str(ROOT / "flow/integration_tables.tcl")],
                                        env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
            failed = [line for line in log.read_text().splitlines() if line.startswith("integration_tables: FAIL")]
            if status or failed or not facts.is_file():
                raise Missing(failed[0].split("FAIL ", 1)[1] if failed else f"the {level} database query stopped, see {log}")
            records = {}
            for line in facts.read_text().splitlines():
                kind, *fields = line.split("\t")
                records.setdefault(kind, []).append(fields)
            self._facts[level] = records
        return self._facts[level]

    def report(self, level):
        if level not in self._reports:
            path = self.file(f"signoff/{level}/report.json")
            report = json.loads(path.read_text())
            if report.get("early") or report.get("not_run"):
                raise Missing(f"{path} is from a partial sign-off run")
            self._reports[level] = report
        return self._reports[level]

    def check(self, level, name):
        checks = self.report(level).get("checks", {})
        if name not in checks:
            raise Missing(f"signoff/{level}/report.json has no check {name}")
        return checks[name]

    def item(self, level, check, name):
        found = [item for item in self.check(level, check)["items"] if item["name"] == name]
        if not found:
            raise Missing(f"signoff/{level}/report.json has no item {check}:{name}")
        return found[0]

    def figure(self, level, name):
        figures = self.report(level).get("figures", {})
        if name not in figures:
            raise Missing(f"signoff/{level}/report.json has no figure {name}")
        return figures[name]


# die edges

def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    if len(edges) != 1:
        raise ValueError(f"pin shape {box} is not on exactly one die edge")
    return edges[0]


def along(box, edge):
    x0, y0, x1, y1 = box
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def ports_of(build):
    facts = build.facts("fhg_top")
    die = [float(value) for value in facts["die"][0]]
    ports = {}
    for name, direction, layer, *box in facts.get("pin", []):
        box = [float(value) for value in box]
        ports.setdefault(name, {"direction": direction.lower(), "shapes": []})["shapes"].append((layer, box))
    return die, ports


# pins

PIN_GROUPS = [
    (["cpri0_*"], None),
    (["cpri1_*"], None),
    (["cpri2_*"], None),
    (["cpri3_*"], None),
    (["core_clk", "core_rst_n"], None),
    (["m_axis_ul_*"], None),
    (["s_axis_dl_*"], None),
    (["axil_aclk", "axil_aresetn", "s_axil_*"], None),
    (["test_mode", "scan_en", "scan_clk_*", "scan_in*", "scan_out*"], ["test_mode", "scan_en", "scan_clk_*", "scan_in", "scan_out"]),
]


def pins_table(build):
    die, ports = ports_of(build)
    claimed = {}
    rows = []
    for patterns, shown in PIN_GROUPS:
        members = [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            raise ValueError(f"no port matches {patterns}")
        for name in members:
            if name in claimed:
                raise ValueError(f"port {name} falls in two groups, {claimed[name]} and {patterns}")
            claimed[name] = patterns
        shapes = [shape for name in members for shape in ports[name]["shapes"]]
        edges = sorted({edge_of(box, die) for layer, box in shapes})
        layers = sorted({layer for layer, box in shapes})
        if len(edges) != 1:
            raise ValueError(f"ports {patterns} stand on the {' and '.join(edges)} edges")
        axis = "y" if edges[0] in ("west", "east") else "x"
        places = sorted({round(along(box, edges[0]), 3) for layer, box in shapes})
        position = f"{axis} {number(places[0], 2)}" if len(places) == 1 else f"{axis} {number(places[0], 2)} to {number(places[-1], 2)}"
        rows.append([", ".join(literal(name) for name in (shown or patterns)), edges[0], " and ".join(layers), position])
    if unclaimed := sorted(set(ports) - set(claimed)):
        raise ValueError(f"ports in no group: {', '.join(unclaimed[:5])}")

    supplies = build.facts("fhg_top").get("supply", [])
    if not supplies:
        raise ValueError("the top has no supply pins")
    edges = sorted({edge_of([float(value) for value in box], die) for name, direction, layer, *box in supplies})
    layers = sorted({layer for name, direction, layer, *box in supplies})
    nets = sorted({name for name, *rest in supplies})
    rows.append([", ".join(literal(name) for name in nets), " and ".join(edges), " and ".join(layers), "section Power"])
    return list_table(["ports", "edge", "layer", "position (um)"], rows, [42, 10, 12, 36]), ["fhg_top/final.odb"]


# supply taps and their currents

def taps_of(build):
    die, ports = ports_of(build)
    taps = []
    for name, direction, layer, *box in build.facts("fhg_top").get("supply", []):
        box = [float(value) for value in box]
        edge = edge_of(box, die)
        if edge not in ("north", "south"):
            raise ValueError(f"{name} tap {box} is on the {edge} edge")
        taps.append({"net": name, "edge": edge, "layer": layer, "box": box})
    if not taps:
        raise ValueError("the top has no supply taps")
    order = {("south", "VDD"): 0, ("south", "VSS"): 1, ("north", "VDD"): 2, ("north", "VSS"): 3}
    return sorted(taps, key=lambda tap: (order[(tap["edge"], tap["net"])], tap["box"][0]))


def signoff_sources(build, net, taps):
    """the source shape of each tap in the top's sign-off IR run, from the script that it ran"""
    script = build.file(f"signoff/fhg_top/ir/{net}.tcl")
    lines = [line for line in script.read_text().splitlines() if line.startswith("set ::so::sources ")]
    if len(lines) != 1:
        raise ValueError(f"{script} sets no sources")
    units = float(build.facts("fhg_top")["units"][0][0])
    shapes = [(layer, [float(value) / units for value in box])
              for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', lines[0])]
    regions = []
    for tap in taps:
        x0, y0, x1, y1 = tap["box"]
        over = [(layer, box) for layer, box in shapes
                if layer == tap["layer"] and box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]]
        if len(over) != 1:
            raise ValueError(f"{script}: {len(over)} sources overlap the {net} tap at x {(x0 + x1) / 2:.1f} um")
        regions.append(over[0])
    if len(shapes) != len(taps):
        raise ValueError(f"{script} has {len(shapes)} sources for {len(taps)} taps")
    return regions


def tap_currents(path, regions, expected_amps):
    """current that each source feeds into the grid, in amperes

    Every source node stands at the supply, the highest voltage of its rail
    (the lowest for VSS), so each segment that leaves a source's nodes carries
    current away from it, and their sum is what the source injects."""
    nodes = {}
    segments = []
    with open(need(path)) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[:1] != ["Node0 Layer"] or len(header) != 7:
            raise ValueError(f"{path} does not begin with the segment header")
        for line, row in enumerate(rows, 2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = float(row[6])
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {line} is not a segment: {','.join(row)}")
            segments.append((first, second, amps))
            for node in (first, second):
                nodes.setdefault(node[0], set()).add(node)
    if not segments:
        raise ValueError(f"{path} holds no segment")

    # a source that covers no node is stretched to the nearest one, as sign-off does
    currents = []
    for layer, (x0, y0, x1, y1) in regions:
        layer_nodes = nodes.get(layer, set())
        inside = {node for node in layer_nodes if x0 - 1e-3 <= node[1] <= x1 + 1e-3 and y0 - 1e-3 <= node[2] <= y1 + 1e-3}
        if not inside and layer_nodes:
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            nearest = min(math.dist(centre, node[1:]) for node in layer_nodes)
            inside = {node for node in layer_nodes if math.dist(centre, node[1:]) <= nearest + 1e-3}
        amps = sum(current for first, second, current in segments if (first in inside) != (second in inside))
        if not inside or amps <= 0:
            raise ValueError(f"{path}: no current leaves the source at x {(x0 + x1) / 2:.1f} um")
        currents.append(amps)
    total = sum(currents)
    if abs(total - expected_amps) > 0.02 * expected_amps:
        raise ValueError(f"{path}: the taps feed {1e3 * total:.2f} mA, where the power gives {1e3 * expected_amps:.2f} mA")
    return currents


def shift_ir_power(build):
    """shift power of the whole block, the top's own cells and each partition, in mW"""
    top_log = build.file("checks/shift_ir/fhg_top.log")
    link_log = build.file("checks/shift_ir/fhg_link.log")
    whole = re.findall(r"^shift_ir: fhg_top shift power ([\d.]+) mW own, ([\d.]+) mW in the partitions, ([\d.]+) mW in all$",
                       top_log.read_text(), re.M)
    partitions = dict(re.findall(r"^shift_ir: fhg_link (u_link[0-3]) shift power ([\d.]+) mW$", link_log.read_text(), re.M))
    if len(whole) != 1:
        raise ValueError(f"{top_log} has no shift power line")
    if sorted(partitions) != [f"u_link{index}" for index in range(4)]:
        raise ValueError(f"{link_log} does not give the shift power of all four partitions")
    own, inside, total = (float(value) for value in whole[0])
    return {"own": own, "partitions": {name: float(value) for name, value in sorted(partitions.items())}, "total": total}


def full_power(build):
    """full-load power of the whole block and of one partition, in mW, as the top's sign-off counted them"""
    total = build.figure("fhg_top", "power_mw")
    partition = build.figure("fhg_link", "power_mw")
    counted = [float(value) for note in build.check("fhg_top", "power")["notes"]
               for value in re.findall(r"^each fhg_link counts with the ([\d.]+) mW of its own run$", note)]
    if len(counted) != 1 or abs(counted[0] - partition) > 0.001 * partition + 0.01:
        raise ValueError(f"the top's sign-off counts each partition with {counted or 'no'} mW, the partition's report gives {partition:.4g} mW")
    return total, partition


def taps_table(build):
    taps = taps_of(build)
    total, partition = full_power(build)
    full = {}
    inputs = ["fhg_top/final.odb", "signoff/fhg_top/report.json", "signoff/fhg_link/report.json"]
    for net in ("VDD", "VSS"):
        rail = [tap for tap in taps if tap["net"] == net]
        path = build.file(f"signoff/fhg_top/ir/{net}.current.csv")
        for tap, amps in zip(rail, tap_currents(path, signoff_sources(build, net, rail), total / 1e3 / SUPPLY_VOLTS)):
            full[id(tap)] = amps
        inputs += [f"signoff/fhg_top/ir/{net}.tcl", f"signoff/fhg_top/ir/{net}.current.csv"]
    rows = []
    for tap in taps:
        x0, y0, x1, y1 = tap["box"]
        rows.append([literal(tap["net"]), tap["edge"], number((x0 + x1) / 2, 1), tap["layer"], f"{x1 - x0:g}", f"{1e3 * full[id(tap)]:.1f}"])
    header = ["rail", "edge", "x (um)", "layer", "width (um)", "full load (mA)"]
    return list_table(header, rows, [14, 14, 18, 16, 16, 22]), inputs


def shift_taps_table(build):
    taps = taps_of(build)
    shift = shift_ir_power(build)
    shifted = {}
    inputs = ["fhg_top/final.odb", "checks/shift_ir/fhg_top.log"]
    for net in ("VDD", "VSS"):
        rail = [tap for tap in taps if tap["net"] == net]
        path = build.path / f"checks/shift_ir/fhg_top_{net}.current.csv"
        if not path.is_file():
            raise Missing(f"missing {path}: the shift IR check of this build wrote no current of the grid")

        # the shift IR check feeds each rail over its tap pins
        pins = [(tap["layer"], tap["box"]) for tap in rail]
        for tap, amps in zip(rail, tap_currents(path, pins, shift["total"] / 1e3 / SUPPLY_VOLTS)):
            shifted[id(tap)] = amps
        inputs.append(f"checks/shift_ir/fhg_top_{net}.current.csv")
    rows = []
    for tap in taps:
        x0, y0, x1, y1 = tap["box"]
        rows.append([literal(tap["net"]), tap["edge"], number((x0 + x1) / 2, 1), f"{1e3 * shifted[id(tap)]:.1f}"])
    header = ["rail", "edge", "x (um)", "shift (mA)"]
    return list_table(header, rows, [20, 20, 30, 30]), inputs


# power and IR drop

def power_table(build):
    total, partition = full_power(build)
    shift = shift_ir_power(build)

    def listed(values, digits, unit):
        texts = [f"{value:.{digits}f}" for value in values]
        return (", ".join(texts[:-1]) + " and " if len(texts) > 1 else "") + f"{texts[-1]} {unit}"

    def row(load, milliwatts, digits):
        return [load, listed(milliwatts, digits, "mW"), listed([value / SUPPLY_VOLTS for value in milliwatts], 1, "mA"),
                listed([1.25 * value / SUPPLY_VOLTS for value in milliwatts], 1, "mA")]

    rows = [
        row("full load, whole block", [total], 1),
        row("full load, top's own cells and SRAMs", [total - 4 * partition], 2),
        row("full load, one partition", [partition], 2),
        row("shift, whole block", [shift["total"]], 3),
        row("shift, top's own", [shift["own"]], 3),
        row("shift, partitions", list(shift["partitions"].values()), 3),
    ]
    header = ["load", "power", "current", "at 1.25 times"]
    return list_table(header, rows, [40, 20, 20, 20]), [
        "signoff/fhg_top/report.json", "signoff/fhg_link/report.json", "checks/shift_ir/fhg_top.log", "checks/shift_ir/fhg_link.log"]


def signoff_drop(build, level, net):
    item = build.item(level, "ir", f"drop/{net}")
    match = re.match(r"^([\d.e+-]+) % \(at most [\d.]+\), ([\d.e+-]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", item["text"])
    if not match:
        raise ValueError(f"unread item ir:drop/{net} of {level}: {item['text']}")
    return decimal.Decimal(match[1]).quantize(decimal.Decimal("0.001"), decimal.ROUND_HALF_UP), match[3], float(match[4]), float(match[5])


def shift_drop(build, level, net):
    log = build.file(f"checks/shift_ir/{level}.log")
    found = re.findall(rf"^shift_ir: (?:PASS|FAIL) {level} {net} drop [\d.]+ mV, [\d.]+% at the shift power, ([\d.]+)% at 1.25 times \(limit ([\d.]+)%\)$",
                       log.read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{log} has no drop line for {net}")
    return float(found[0][0])


def ir_drop_table(build):
    rows = []
    for level, name in (("fhg_top", "top"), ("fhg_link", "partition")):
        full = {net: signoff_drop(build, level, net) for net in ("VDD", "VSS")}
        shift = {net: shift_drop(build, level, net) for net in ("VDD", "VSS")}
        rows.append([name,
                     f"{full['VDD'][0]:.3f}% ``VDD``, {full['VSS'][0]:.3f}% ``VSS``",
                     "; ".join(f"``{net}`` at ``{full[net][1]}`` ({full[net][2]:.2f}, {full[net][3]:.2f} um)" for net in ("VDD", "VSS")),
                     f"{shift['VDD']:.3f}% ``VDD``, {shift['VSS']:.3f}% ``VSS``"])
    header = ["level", "full load, measured power", "worst node, full load", "shift, 1.25 times shift power"]
    return list_table(header, rows, [12, 24, 40, 24]), [
        "signoff/fhg_top/report.json", "signoff/fhg_link/report.json", "checks/shift_ir/fhg_top.log", "checks/shift_ir/fhg_link.log"]


# constraints, read by a Tcl interpreter in which each SDC command records its arguments

SDC_RECORDER = r"""
rename source read_file
set hierarchical 0
proc emit {args} { puts [join $args \t] }
proc unknown {args} {
  puts "sdc: FAIL command [lindex $args 0] is not read"
  exit 1
}
proc objects {value} {
  if {[lindex $value 0] ni {PORTS PINS}} { return [list OTHER $value] }
  return $value
}
proc get_ports {args} {
  set filter ""
  if {[lindex $args 0] eq "-filter"} { set args [lrange $args 2 end] }
  if {[lindex $args end-1] eq "-filter"} {
    set filter [lindex $args end]
    set args [lrange $args 0 end-2]
  }
  if {[llength $args] != 1} { error "get_ports $args" }
  return [list PORTS [lindex $args 0] $filter]
}
proc get_pins {args} { return [list PINS [lindex $args end] ""] }
foreach command {get_clocks get_cells get_nets all_inputs all_outputs all_clocks} {
  proc $command {args} { return [list OTHER $args] }
}
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load set_propagated_clock} {
  proc $command {args} {}
}
proc get_property {object property} {
  switch $property {
    is_hierarchical { return $::hierarchical }
    ref_name { return "" }
  }
  error "get_property $property"
}
proc source {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { error "source $path" }
}
proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin MEAN] }
proc create_clock {args} {
  set waveform {}
  set name ""
  while {[string match -* [lindex $args 0]]} {
    switch -- [lindex $args 0] {
      -name { set name [lindex $args 1] }
      -period { set period [lindex $args 1] }
      -waveform { set waveform [lindex $args 1] }
      default { error "create_clock [lindex $args 0]" }
    }
    set args [lrange $args 2 end]
  }
  emit clock $name $period $waveform
}
proc port_delay {direction args} {
  set clock ""
  set reference ""
  set side both
  while {[string match -* [lindex $args 0]]} {
    switch -- [lindex $args 0] {
      -clock { set clock [lindex $args 1]; set args [lrange $args 2 end] }
      -reference_pin {
        set pin [lindex $args 1]
        set reference [expr {$pin eq "MEAN" ? "mean" : [lindex [objects $pin] 1]}]
        set args [lrange $args 2 end]
      }
      -max { set side max; set args [lrange $args 1 end] }
      -min { set side min; set args [lrange $args 1 end] }
      default { error "set_${direction}_delay [lindex $args 0]" }
    }
  }
  if {[llength $args] != 2} { error "set_${direction}_delay $args" }
  lassign $args value ports
  lassign [objects $ports] kind patterns filter
  if {$kind ne "PORTS"} { error "set_${direction}_delay on $kind" }
  emit delay $direction $side $value $clock $reference $filter {*}$patterns
}
proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }
proc set_max_delay {args} {
  lassign [objects [lindex $args end]] kind patterns
  if {[lindex $args end-1] ne "-from" || $kind ne "PORTS"} { error "set_max_delay $args" }
  emit max_delay [lindex $args 0] {*}$patterns
}
proc set_false_path {args} {
  lassign [objects [lindex $args end]] kind patterns
  if {[lrange $args 0 end-1] ne {-hold -from} || $kind ne "PORTS"} { error "set_false_path $args" }
  emit false_hold {*}$patterns
}
if {[llength $argv] > 1} { set capture_group [lindex $argv 1] }
if {[catch {uplevel #0 [list read_file [lindex $argv 0]]} message]} {
  puts "sdc: FAIL [lindex $argv 0]: $message"
  exit 1
}
"""


def read_sdc(build, path, capture_group=None):
    recorder = build.work / "sdc_recorder.tcl"
    build.work.mkdir(parents=True, exist_ok=True)
    recorder.write_text(SDC_RECORDER)
    command = ["tclsh", str(recorder), str(path)] + ([capture_group] if capture_group else [])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = [line for line in lines if line.startswith("sdc: FAIL")]
    if result.returncode or failed:
        raise ValueError(failed[0] if failed else f"tclsh stopped on {path}: {result.stderr.strip()}")
    records = {"clock": [], "delay": [], "max_delay": [], "false_hold": []}
    for line in lines:
        kind, *fields = line.split("\t")
        if kind not in records:
            raise ValueError(f"unread line from {path}: {line}")
        records[kind].append(fields)
    return records


def matches(port, patterns):
    return any(port == pattern or fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def budgets(records, ports):
    """{port: {side: (value, clock, reference)}} for every port that has a delay"""
    found = {}
    for direction, side, value, clock, reference, port_filter, *patterns in records["delay"]:
        if port_filter and port_filter not in ("direction == input", "direction == output"):
            raise ValueError(f"port filter {port_filter} is not read")
        for port, facts in ports.items():
            if facts["direction"] != direction or not matches(port, patterns):
                continue
            if port_filter and port_filter != f"direction == {direction}":
                continue
            for one in (("min", "max") if side == "both" else (side,)):
                found.setdefault(port, {})[one] = (float(value), clock, reference)
    bounded = {port for value, *patterns in records["max_delay"] for port in ports if matches(port, patterns)}
    no_hold = {port for patterns in records["false_hold"] for port in ports if matches(port, patterns)}
    return found, bounded, no_hold


BUDGET_GROUPS = [
    ("CPRI link N", "``cpriN_rx_*``, ``cpriN_tx_*``", lambda index: [f"cpri{index}_*"]),
    ("AXI4-Stream", "``m_axis_ul_*``, ``s_axis_dl_*``", lambda index: ["m_axis_ul_*", "s_axis_dl_*"]),
    ("AXI4-Lite", "``s_axil_*``", lambda index: ["s_axil_*"]),
    ("scan, top group", "``scan_in[3:0]``, ``scan_out[3:0]``", lambda index: [f"scan_{way}[{bit}]" for way in ("in", "out") for bit in range(4)]),
    ("scan, partition N", "``scan_in`` and ``scan_out`` bits 4N+7 to 4N+4",
     lambda index: [f"scan_{way}[{4 * index + bit}]" for way in ("in", "out") for bit in range(4, 8)]),
    ("resets", "``core_rst_n``, ``axil_aresetn``", lambda index: ["core_rst_n", "axil_aresetn"]),
]
UNBUDGETED = ["core_clk", "axil_aclk", "scan_clk_*", "test_mode", "scan_en"]


def budget_cell(name, members, found, bounded, no_hold, clock_shown=True):
    cells = set()
    for port in members:
        sides = found.get(port, {})
        if name == "resets":
            if port not in bounded or port not in no_hold or sides.get("min") != sides.get("max") or not sides or sides["max"][0] != 0:
                raise ValueError(f"reset port {port} is not constrained as asynchronous")
            cells.add("asynchronous")
            continue
        if set(sides) != {"min", "max"} or sides["min"][1:] != sides["max"][1:]:
            raise ValueError(f"port {port} has no full budget ({sides})")
        low, clock, reference = sides["min"]
        text = f"{low:g} to {sides['max'][0]:g} ns"
        if clock_shown:
            text += f", ``{clock}``" + ("" if reference == "mean" else f" at ``{reference}``")
        cells.add((text, clock))
    if len(cells) != 1:
        raise ValueError(f"the ports of {name} have different budgets: {sorted(map(str, cells))}")
    return cells.pop()


def budgets_table(build):
    die, ports = ports_of(build)
    sdc = {mode: build_sdc(build, mode) for mode in MODES}
    inputs = [f"constraints/fhg_top_{mode}.sdc" for mode in MODES]
    per_mode = {}
    for mode in ("func", "bist", "shift"):
        per_mode[mode] = [budgets(read_sdc(build, sdc[mode]), ports)]
    per_mode["capture"] = [budgets(read_sdc(build, sdc["capture"], group.removeprefix("scan_clk_")), ports) for group in GROUPS]

    for mode, readings in per_mode.items():
        for found, bounded, no_hold in readings:
            for port in ports:
                if matches(port, UNBUDGETED) and port in found:
                    raise ValueError(f"{port} has a budget in {mode}")

    rows = []
    for name, shown, patterns_of in BUDGET_GROUPS:
        indices = range(4) if "N" in name else [None]
        variants = []
        for index in indices:
            members = [port for port in ports if matches(port, patterns_of(index))]
            if not members:
                raise ValueError(f"no port of {name} {index}")
            cells = []
            for mode in MODES:
                readings = per_mode[mode]
                if mode == "capture":
                    texts = set()
                    for group, (found, bounded, no_hold) in zip(GROUPS, readings):
                        cell = budget_cell(name, members, found, bounded, no_hold, clock_shown=False)
                        if cell != "asynchronous" and cell[1] != group:
                            raise ValueError(f"{name} in capture of {group} is timed on {cell[1]}")
                        texts.add(cell if cell == "asynchronous" else cell[0])
                    if len(texts) != 1:
                        raise ValueError(f"{name} has different capture budgets by group: {sorted(texts)}")
                    cells.append(texts.pop())
                else:
                    cell = budget_cell(name, members, *readings[0])
                    cells.append(cell if cell == "asynchronous" else cell[0])
            if index is not None:
                cells = [cell.replace(f"link{index}", "linkN") for cell in cells]
            variants.append(cells)
        if all(cells == variants[0] for cells in variants):
            rows.append([name, shown] + variants[0])
        else:
            for index, cells in zip(indices, variants):
                rows.append([name.replace("N", str(index)), shown.replace("4N+7", str(4 * index + 7)).replace("4N+4", str(4 * index + 4)).replace("N", str(index))]
                            + [cell.replace("linkN", f"link{index}") for cell in cells])

    claimed = {port for name, shown, patterns_of in BUDGET_GROUPS for index in range(4) for port in ports if matches(port, patterns_of(index))}
    if loose := sorted(port for port in ports if port not in claimed and not matches(port, UNBUDGETED)):
        raise ValueError(f"ports in no interface: {', '.join(loose[:5])}")
    header = ["interface", "ports"] + MODES
    return list_table(header, rows, [16, 24, 15, 15, 15, 15]), ["fhg_top/final.odb"] + inputs


def build_sdc(build, mode):
    return need(build.constraints / f"fhg_top_{mode}.sdc")


# clock arrival at the port registers

CORNERS = [("slow", "slow"), ("typ", "typical"), ("fast", "fast")]


def arrival_table(build):
    figures = build.report("fhg_top").get("figures", {})
    means = {}
    for name, value in figures.items():
        match = re.match(r"^clock_arrival_(.+)_(func|bist|shift|capture)_([^_]+?)(?:_.*)?_ns$", name)
        if match:
            corner = next((label for prefix, label in CORNERS if match[3].startswith(prefix)), None)
            if corner is None:
                raise ValueError(f"figure {name} names no known corner")
            means[(match[1], match[2], corner)] = value
    if not means:
        raise Missing("signoff/fhg_top/report.json gives no clock arrival")
    skews = {}
    for item in build.check("fhg_top", "clocks")["items"]:
        match = re.match(r"^port_skew/(\w+)/(slow\w*)/(\S+)$", item["name"])
        if not match:
            continue
        text = re.match(r"^([\d.e+-]+) ns \(at most [\d.e+-]+\), \S+ at [-\d.e+]+, mean [-\d.e+]+; \d+ of (\d+) port registers over$", item["text"])
        if not text:
            raise ValueError(f"unread item clocks:{item['name']}: {item['text']}")
        skews[(match[3], match[1])] = (float(text[1]), int(text[2]))

    rows = []
    first = ["core_clk", "axil_aclk"]
    keys = sorted({(clock, mode) for clock, mode, corner in means},
                  key=lambda key: (MODES.index(key[1]), first.index(key[0]) if key[0] in first else len(first), key[0]))
    for clock, mode in keys:
        cells = []
        for prefix, corner in CORNERS:
            if (clock, mode, corner) not in means:
                raise ValueError(f"no {corner} arrival of {clock} in {mode}")
            cells.append(f"{means[(clock, mode, corner)]:.3f} ns")
        if (clock, mode) in skews:
            off, count = skews[(clock, mode)]
            cells.append(f"{off:.3f} ns, of {count:,} port registers")
        else:
            cells.append("no port register")
        rows.append([literal(clock), mode] + cells)

    # modes that give the same figures share a row
    merged = []
    for row in rows:
        twin = next((other for other in merged if other[0] == row[0] and other[2:] == row[2:]), None)
        if twin:
            twin[1] += f" and {row[1]}"
        else:
            merged.append(row)
    header = ["clock", "mode", "slow", "typical", "fast", "widest port register from the mean (slow)"]
    return list_table(header, merged, [18, 12, 12, 12, 12, 34]), ["signoff/fhg_top/report.json"]


# scan chains

def simulated_lengths(build, folder, chains):
    log = build.file(f"checks/{folder}/simulation.log")
    text = log.read_text()
    if not re.search(r"^scan_shift: simulation done$", text, re.M):
        raise ValueError(f"{log} ends before the simulation is done")
    lengths = {}
    for chain, length, verdict in re.findall(r"^scan_shift: chain (\d+) length (\d+) (PASS|FAIL)", text, re.M):
        if verdict != "PASS":
            raise ValueError(f"{log}: chain {chain} fails its flush")
        lengths[int(chain)] = int(length)
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{log} gives chains {sorted(lengths)}, not 0 to {chains - 1}")
    return lengths


def chain_facts(build, level):
    return {int(chain): {"flops": int(flops), "latches": int(latches), "hops": hops.split(",") if hops else []}
            for chain, flops, latches, hops in build.facts(level).get("chain", [])}


def scan_table(build):
    top = simulated_lengths(build, "scan_top", 20)
    link = simulated_lengths(build, "scan_link", 4)
    top_chains = chain_facts(build, "fhg_top")
    link_chains = chain_facts(build, "fhg_link")
    for chain in range(4):
        if top_chains[chain]["hops"] or top_chains[chain]["flops"] != top[chain]:
            raise ValueError(f"chain {chain}: the database holds {top_chains[chain]['flops']} flops, the scan check shifted {top[chain]}")
        if link_chains[chain]["flops"] != link[chain]:
            raise ValueError(f"partition chain {chain}: the database holds {link_chains[chain]['flops']} flops, the scan check shifted {link[chain]}")
    for chain in range(4, 20):
        index, sub = divmod(chain - 4, 4)
        if top_chains[chain]["hops"] != [f"u_link{index}:{sub}"] or top_chains[chain]["flops"] or top[chain] != link[sub]:
            raise ValueError(f"chain {chain} does not run through u_link{index} chain {sub} alone, or its length differs")

    rows = []
    for chain in range(4):
        rows.append([str(chain), "top", literal("scan_clk_top"), number(top[chain], 0), str(top_chains[chain]["latches"])])
    for sub in range(4):
        rows.append([f"4N+{4 + sub}", "u_linkN", literal("scan_clk_linkN"), number(link[sub], 0), str(link_chains[sub]["latches"])])
    table = list_table(["chain", "group", "shift clock", "flops", "lockup latches"], rows, [14, 16, 20, 12, 14])

    top_flops = int(build.facts("fhg_top")["flops"][0][0])
    link_flops = int(build.facts("fhg_link")["flops"][0][0])
    if top_flops != sum(top[chain] for chain in range(4)) or link_flops != sum(link.values()):
        raise ValueError("the chains do not hold every scan flop")
    period = shift_period(build)
    longest = max(top.values())
    table += [""] + textwrap.wrap(
        f"The top holds {number(top_flops, 0)} flops and each partition {number(link_flops, 0)}, which is "
        f"{number(top_flops + 4 * link_flops, 0)} in all. The longest chain takes {number(longest, 0)} shift cycles, "
        f"{longest * period / 1e3:.2f} us at {period:g} ns.", 84)
    return table, ["checks/scan_top/simulation.log", "checks/scan_link/simulation.log", "fhg_top/final.odb", "fhg_link/final.odb",
                   "constraints/fhg_top_shift.sdc"]


def shift_period(build):
    clocks = {name: float(period) for name, period, waveform in read_sdc(build, build_sdc(build, "shift"))["clock"]}
    periods = {clocks.get(group) for group in GROUPS}
    if len(periods) != 1 or None in periods:
        raise ValueError(f"the shift clocks do not share one period: {clocks}")
    return periods.pop()


def lockup_table(build):
    rows = []
    for level, group in (("fhg_top", "top"), ("fhg_link", "u_linkN")):
        chains = chain_facts(build, level)
        for name, chain, position, flops, before, before_ports, after, after_ports in build.facts(level).get("lockup", []):
            if not before_ports or not after_ports:
                raise ValueError(f"{name}: no port reaches the clock mux {before if not before_ports else after}")
            shown = str(chain) if level == "fhg_top" else f"4N+{4 + int(chain)}"
            rows.append([literal(name), shown, group, f"after flop {number(int(position), 0)} of {number(int(flops), 0)}",
                         ", ".join(literal(port) for port in before_ports.split(",")),
                         ", ".join(literal(port) for port in after_ports.split(","))])
        if sum(chain["latches"] for chain in chains.values()) != len([1 for record in build.facts(level).get("lockup", [])]):
            raise ValueError(f"{level}: the lockup latches of the chains do not add up")
    inputs = ["fhg_top/final.odb", "fhg_link/final.odb"]
    if not rows:
        return ["No chain holds a lockup latch."], inputs
    header = ["latch", "chain", "group", "position", "clock mux before it", "clock mux after it"]
    return list_table(header, rows, [22, 8, 10, 20, 20, 20]), inputs


# stagger

STAGGER_LINES = [
    ("sinks", r"^stagger: (\w+) (scan_clk_\w+) +(\d+) flops, insertion ([-\d.]+) to ([-\d.]+) ns, mean ([-\d.]+), spread ([-\d.]+)$"),
    ("sides", r"^stagger: (\w+) (scan_clk_\w+) +late side ([-\d.]+) ns \(share ([\d.]+)\), early side ([-\d.]+) ns \(share ([\d.]+)\)$"),
    ("means", r"^stagger: (\w+) (scan_clk_\w+) mean ([-\d.]+) ns after (scan_clk_\w+) mean \(share ([\d.]+)\)$"),
    ("terms", r"^stagger: (\w+) (every term within its share|\d+ terms over their shares) \(the rule judged is the gap\)$"),
    ("gap", r"^stagger: (PASS|FAIL) (\w+) gap (scan_clk_\w+) to (scan_clk_\w+) ([-\d.]+) ns \(at least ([\d.]+)\)$"),
    ("verdict", r"^stagger: (\w+) (PASS|FAIL)$"),
    ("spares", r"^stagger: (\d+) spare flops left out, their clock pin tied low and off the chains$"),
]


def stagger(build, corner):
    log = build.file(f"checks/stagger/{corner}.log")
    found = {kind: [] for kind, pattern in STAGGER_LINES}
    for line in log.read_text().splitlines():
        if not line.startswith("stagger:"):
            continue
        for kind, pattern in STAGGER_LINES:
            if match := re.match(pattern, line):
                found[kind].append(match.groups())
                break
        else:
            raise ValueError(f"unread line in {log}: {line}")
    if not found["verdict"]:
        raise ValueError(f"{log} has no result line")
    for kind in ("sinks", "sides", "means", "gap"):
        groups = [fields[2] if kind == "gap" else fields[1] for fields in found[kind]]
        if groups != GROUPS or any(fields[1 if kind == "gap" else 0] != corner for fields in found[kind]):
            raise ValueError(f"{log} does not give the {kind} of the five groups at the {corner} corner")
    return found


def stagger_delays_table(build):
    corners = {corner: stagger(build, corner) for corner in ("slow", "fast")}
    rows = []
    for index, group in enumerate(GROUPS):
        slow = corners["slow"]["sinks"][index]
        fast = corners["fast"]["sinks"][index]
        if slow[2] != fast[2]:
            raise ValueError(f"{group} has {slow[2]} flops at the slow corner and {fast[2]} at the fast one")
        rows.append([literal(group), number(int(slow[2]), 0), f"{slow[3]} to {slow[4]} ns", f"{slow[5]} ns", f"{fast[3]} to {fast[4]} ns", f"{fast[5]} ns"])
    header = ["clock", "flops", "slow, earliest to latest", "slow, mean", "fast, earliest to latest", "fast, mean"]
    return list_table(header, rows, [22, 12, 22, 11, 22, 11]), ["checks/stagger/slow.log", "checks/stagger/fast.log"]


def stagger_gaps_table(build):
    corners = {corner: stagger(build, corner) for corner in ("slow", "fast")}
    rows = []
    for index, group in enumerate(GROUPS):
        cells = [f"{group_name(group)} to {group_name(corners['slow']['gap'][index][3])}"]
        for corner in ("slow", "fast"):
            verdict, name, this, following, gap, least = corners[corner]["gap"][index]
            cells += [f"{gap} ns", f"{float(gap) - float(least):.3f} ns"]
        rows.append(cells)
    header = ["groups", "slow gap", "slow margin", "fast gap", "fast margin"]
    return list_table(header, rows, [28, 18, 18, 18, 18]), ["checks/stagger/slow.log", "checks/stagger/fast.log"]


def stagger_shares_table(build):
    rows = []
    verdicts = {}
    for corner in ("slow", "fast"):
        found = stagger(build, corner)
        if len(found["terms"]) != 1:
            raise ValueError(f"the {corner} stagger log does not count the terms over their shares")
        verdicts[corner] = found["terms"][0][1].replace(" within", " is within").replace(" over", " are over")
        for index, group in enumerate(GROUPS):
            name, clock, late, late_share, early, early_share = found["sides"][index]
            name, clock, difference, following, mean_share = found["means"][index]
            way = "after" if float(difference) >= 0 else "before"
            rows.append([literal(group), corner, f"{late} ns (share {late_share} ns)", f"{early} ns (share {early_share} ns)",
                         f"{abs(float(difference)):.3f} ns {way} ``{following}`` (share {mean_share} ns)"])
    header = ["clock", "corner", "late side", "early side", "mean against the next group's mean"]
    if verdicts["slow"] == verdicts["fast"]:
        summary = f"At both corners {verdicts['slow']}."
    else:
        summary = f"At the slow corner {verdicts['slow']}, and at the fast corner {verdicts['fast']}."
    table = list_table(header, rows, [20, 10, 18, 18, 34]) + ["", summary[0].upper() + summary[1:]]
    return table, ["checks/stagger/slow.log", "checks/stagger/fast.log"]


TABLES = {
    "pins": pins_table,
    "supply_taps": taps_table,
    "shift_taps": shift_taps_table,
    "power": power_table,
    "ir_drop": ir_drop_table,
    "clock_arrival": arrival_table,
    "port_budgets": budgets_table,
    "scan_chains": scan_table,
    "lockup_latches": lockup_table,
    "stagger_delays": stagger_delays_table,
    "stagger_gaps": stagger_gaps_table,
    "stagger_shares": stagger_shares_table,
}


def header_lines(build, inputs):
    built = [build.place(name) for name in inputs if not name.startswith("constraints/")]
    kept = [name for name in inputs if name.startswith("constraints/")]
    words = [f".. generated by flow/integration_tables.py (make doc-tables) from the build {build.path}",
             f"   of {build.run}"]
    if built:
        words.append("   reading " + ", ".join(built))
    if kept:
        words.append("   and the repository's " + ", ".join(kept))
    return words + ["   edit the script, not this file", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True, help="the run that made the build, as the manual names it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -threads 4 -exit")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--top", default="fhg_top", help="the top's last database folder in the build")
    parser.add_argument("--top-signoff", default="fhg_top", help="the sign-off run of that database")
    parser.add_argument("--link", default="fhg_link", help="the partition's last database folder in the build")
    parser.add_argument("--link-signoff", default="fhg_link", help="the sign-off run of that database")
    parser.add_argument("--only", nargs="+", choices=sorted(TABLES))
    arguments = parser.parse_args()
    build = Build(arguments)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not build.path.is_dir():
        print(f"integration_tables: FAIL no build {build.path}")
        return 1
    if not arguments.run.strip():
        print("integration_tables: FAIL no run label")
        return 1

    failures = 0
    for name in arguments.only or TABLES:
        try:
            lines, inputs = TABLES[name](build)
        except (Missing, ValueError) as error:
            print(f"integration_tables: FAIL {name}: {error}")
            failures += 1
            continue
        target = out / f"{name}.rst"
        temporary = target.with_suffix(".rst.tmp")
        temporary.write_text("\n".join(header_lines(build, inputs) + lines) + "\n")
        temporary.replace(target)
        print(f"integration_tables: wrote {target}")

    label = out / "run.rst"
    label.write_text("\n".join(header_lines(build, []) + [f".. |run| replace:: {build.run}"]) + "\n")
    if failures:
        print(f"integration_tables: FAIL {failures} of {len(arguments.only or TABLES)} tables not written")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
