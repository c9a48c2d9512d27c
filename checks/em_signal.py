import argparse
import collections
import csv
import math
import os
import re
import sys

from em_rule import FACTOR_125C, FACTOR_BOUND, SCALE, Failure, cut_limit, line_limit, ratios

# EM_SIGNAL_TOGGLE_SCALE=N multiplies every toggle rate, to see the check fail
TOGGLE_SCALE = os.environ.get("EM_SIGNAL_TOGGLE_SCALE", "")

CELL_LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


def ramp_span():
    """Part of the swing that the Liberty's slew measures. A transition is taken
    as a linear ramp, so it lasts the slew over this span."""
    if not os.path.isfile(CELL_LIBRARY):
        raise Failure(f"missing {CELL_LIBRARY}")
    with open(CELL_LIBRARY) as stream:
        text = stream.read(200000)
    found = {}
    for edge in ("rise", "fall"):
        for end in ("lower", "upper"):
            match = re.search(rf"slew_{end}_threshold_pct_{edge}\s*:\s*([\d.]+)", text)
            if not match:
                raise Failure(f"{CELL_LIBRARY} gives no slew_{end}_threshold_pct_{edge}")
            found[edge, end] = float(match.group(1))
    spans = {(found[edge, "upper"] - found[edge, "lower"]) / 100 for edge in ("rise", "fall")}
    if len(spans) != 1 or not 0 < min(spans) <= 1:
        raise Failure(f"slew thresholds of {CELL_LIBRARY}: {found}")
    return spans.pop()


ORDER = ["driver pin", "driver via", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class Net:
    def __init__(self, words):
        (self.name, self.kind, self.driver, self.key, pin_ff, wire_ff, self.annotated, slew,
         hertz, self.clock, self.mode, toggles) = words
        self.pin_ff = float(pin_ff)
        self.wire_ff = float(wire_ff)
        self.slew_ns = None if slew == "-" else float(slew)
        self.hertz = None if hertz == "-" else float(hertz)
        self.toggles = None if toggles == "-" else float(toggles)
        if self.kind not in ("clock", "data"):
            raise ValueError
        self.elements = []


class Level:
    def __init__(self, path):
        self.header = {}
        self.nets = {}
        self.over_rms = {}
        self.mismatched = []
        self.problems = []
        self.unjudged = collections.Counter()
        self.matched = None
        self.extracted = False
        self.end = None
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                kind = words[0] if words else ""
                try:
                    if kind == "level":
                        self.header[kind] = words[1]
                    elif kind == "parasitics" and words[2] in ("signoff", "extracted"):
                        self.header[kind] = words[1]
                        self.extracted = words[2] == "extracted"
                    elif kind == "tied":
                        self.header[kind] = int(words[1])
                    elif kind in ("units", "supply"):
                        self.header[kind] = float(words[1])
                    elif kind == "activity":
                        self.header[kind] = (words[1], int(words[2]))
                    elif kind == "clocks" and len(words) == 4:
                        self.header[kind] = tuple(map(int, words[1:]))
                    elif kind == "mismatch":
                        self.mismatched.append(" ".join(words[1:3]))
                    elif kind == "problem" and words[1] in ("clock", "data"):
                        self.problems.append(" ".join(words[2:]))
                        self.unjudged[words[1]] += 1
                    elif kind == "net" and len(words) == 13:
                        net = Net(words[1:])
                        if net.name in self.nets:
                            raise ValueError
                        self.nets[net.name] = net
                    elif kind == "pin" and len(words) == 6:
                        self.nets[words[1]].elements.append(("pin", words[2], int(words[3]), (int(words[4]), int(words[5]))))
                    elif kind == "wire" and len(words) == 7:
                        self.nets[words[1]].elements.append(("wire", words[2], int(words[3]), (int(words[5]), int(words[6]))))
                    elif kind in ("via", "first") and len(words) == 7:
                        element = (kind, words[2], int(words[3]), (int(words[5]), int(words[6])), words[4])
                        self.nets[words[1]].elements.append(element)
                    elif kind == "end" and len(words) == 3:
                        self.end = (int(words[1]), int(words[2]))
                    else:
                        raise ValueError
                except (ValueError, KeyError, IndexError):
                    raise Failure(f"unread line {number} of {path}: {line.strip()}")
        missing = [key for key in ("level", "units", "supply", "parasitics", "activity", "clocks", "tied") if key not in self.header]
        if missing or self.end is None:
            raise Failure(f"{path} is cut short (no {', '.join(missing) or 'end line'})")
        self.name = self.header["level"]
        self.units = self.header["units"]
        counts = collections.Counter(net.kind for net in self.nets.values()) + self.unjudged
        if (counts["clock"], counts["data"]) != self.end:
            self.problems.append(f"{counts['clock']} clock and {counts['data']} data nets written, the end line gives {self.end}")
        if not counts["clock"] or not counts["data"]:
            self.problems.append(f"{counts['clock']} clock and {counts['data']} data nets, so nothing of one kind is judged")


def spef_totals(path, names):
    """each named net's total capacitance in fF, as the file gives it"""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    wanted = {name.replace("\\", ""): name for name in names}
    index = {}
    totals = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = index.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    totals[wanted[name]] = float(words[2]) * unit
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    index[words[0]] = words[1]
    if unit is None:
        raise Failure(f"{path} gives no capacitance unit")
    return totals


def window(path):
    """the power check's window, as its sign-off report notes it"""
    report = os.path.join(os.path.dirname(os.path.dirname(path)), "report.json")
    if os.path.isfile(report):
        with open(report) as stream:
            found = re.search(r"activity is counted from [^\"]*", stream.read())
        if found:
            return found.group()
    return "no window noted beside it"


class Worst:
    def __init__(self):
        self.average = {}
        self.rms = {}
        self.counts = collections.Counter()
        self.over = collections.Counter()
        self.nets_over = collections.defaultdict(set)

    def add(self, kind, average, rms):
        self.counts[kind] += 1
        if kind not in self.average or average[0] > self.average[kind][0]:
            self.average[kind] = average
        if kind not in self.rms or rms[0] > self.rms[kind][0]:
            self.rms[kind] = rms


def describe(element, net, units):
    kind, layer, size, (x, y) = element[:4]
    where = f"({x / units:.2f}, {y / units:.2f})"
    if kind == "pin":
        return f"{layer} pin of {net.driver} {size / units:.2f} um wide at {where}"
    if kind == "wire":
        return f"{layer} wire {size / units:.2f} um wide at {where}"
    first = " (the driver's first)" if kind == "first" else ""
    return f"{layer} {element[4]}, {size} cut{'s' if size > 1 else ''}{first} at {where}"


def judge(level, scale, span, rows):
    units = level.units
    supply = level.header["supply"]
    worst = Worst()
    problems = list(level.problems)
    problems += [f"clock net found by {text.replace('_only', ' only:')}" for text in level.mismatched]
    totals = spef_totals(level.header["parasitics"], level.nets)
    level.matched = sum(abs(total - level.nets[name].wire_ff) <= 0.01 * total + 0.01 for name, total in totals.items())
    peak = None
    for net in level.nets.values():
        lost = []
        if net.annotated != "yes" or net.name not in totals:
            lost.append("no parasitics")
        elif abs(totals[net.name] - net.wire_ff) > 0.01 * totals[net.name] + 0.01:
            lost.append(f"wire capacitance {net.wire_ff:.3f} fF in timing, {totals[net.name]:.3f} fF in the parasitics")
        if net.slew_ns is None or net.slew_ns <= 0:
            lost.append("no slew")
        if not any(element[0] in ("wire", "via", "first") for element in net.elements):
            lost.append("no wire")
        if not any(element[0] == "pin" for element in net.elements):
            lost.append("no driver pin shape")
        if net.kind == "clock" and not net.hertz:
            lost.append("no clock rate")
        if net.kind == "data" and net.toggles is None:
            lost.append(f"no activity for {net.key}")
        if lost:
            problems.append(f"{net.name}: {', '.join(lost)}")
            continue

        # a clock rises once a period; a data net's toggles are both edges
        charge = (net.pin_ff + net.wire_ff) * 1e-15 * supply
        transitions = scale * (2 * net.hertz if net.kind == "clock" else net.toggles)
        seconds = net.slew_ns * 1e-9 / span
        average = charge * transitions / 2 * SCALE * 1e3
        rms = charge * math.sqrt(transitions / seconds) * SCALE * 1e3
        spike = charge / seconds * SCALE * 1e3
        if peak is None or spike > peak[0]:
            peak = (spike, net)

        top_average = top_rms = None
        over_rms = level.over_rms
        for element in net.elements:
            kind, layer, size = element[:3]
            if kind in ("pin", "wire"):
                limit = line_limit(layer, size / units)
            else:
                limit = cut_limit(layer) * size
            _, ratio_125, ratio_bound = ratios(average / limit)
            text = describe(element, net, units)
            found = (ratio_125, ratio_bound, net.name, text, average, limit)
            found_rms = (rms / limit, net.name, text, rms, limit)
            kinds = {"pin": ["driver pin"], "first": ["driver via", layer]}.get(kind, [layer])
            for name in kinds:
                worst.add(name, found, found_rms)
            for case, ratio in (("average", ratio_125), ("rms", found_rms[0])):
                if ratio > 1.0:
                    worst.over[case] += 1
                    worst.nets_over[case].add(net.name)
            if top_average is None or ratio_125 > top_average[0]:
                top_average = (ratio_125, ratio_bound, text)
            if top_rms is None or found_rms[0] > top_rms[0]:
                top_rms = (found_rms[0], text)
            if found_rms[0] > 1.0:
                over_rms.setdefault(net.name, {"ratio": 0.0, "pin": False, "elements": 0, "text": ""})
                entry = over_rms[net.name]
                entry["elements"] += 1
                entry["pin"] = entry["pin"] or kind == "pin"
                if found_rms[0] > entry["ratio"]:
                    entry["ratio"], entry["text"] = found_rms[0], text
        rows.append([level.name, net.name, net.kind, net.clock if net.kind == "clock" else "",
                     f"{charge * 1e15:.3f}", f"{transitions:.6g}", f"{net.slew_ns:.4f}", f"{average:.5f}", f"{rms:.5f}",
                     f"{spike:.4f}", top_average[2], f"{top_average[0]:.4f}", f"{top_average[1]:.4f}", top_rms[1], f"{top_rms[0]:.4f}"])
    return worst, peak, problems


def report(level, worst, peak, table):
    counts = collections.Counter(net.kind for net in level.nets.values())
    reached, traced, typed = level.header["clocks"]
    path, pins = level.header["activity"]
    print(f"em_signal: {level.name} {counts['clock']} clock nets ({reached} reached by a clock in timing, {traced} in the "
          f"netlist trace, {typed} of type CLOCK), {counts['data']} data nets, {level.header['tied']} tie cell nets left out")
    rates = collections.Counter((net.clock, net.hertz) for net in level.nets.values() if net.kind == "clock")
    print(f"em_signal: {level.name} clock rates: " + ", ".join(f"{clock} {hertz / 1e6:.2f} MHz on {count} nets"
                                                          for (clock, hertz), count in sorted(rates.items())))
    if level.extracted:
        print(f"em_signal: {level.name} no parasitics from sign-off, extracted in the session with the kit's rules")
    if level.matched is not None:
        print(f"em_signal: {level.name} wire capacitance in timing within 1% of the parasitics' total on {level.matched} "
              f"of {len(level.nets)} nets")
    bare = [net.name for net in level.nets.values() if not any(element[0] == "first" for element in net.elements)]
    if bare:
        print(f"em_signal: {level.name} {len(bare)} nets leave their driver on its own layer, with no via on its shape "
              f"(first {bare[0]}); their wire is judged from there")
    print(f"em_signal: {level.name} activity of {pins} pins from {path} ({window(path)}), parasitics from {level.header['parasitics']}")
    kinds = sorted(worst.average, key=lambda name: ORDER.index(name) if name in ORDER else len(ORDER))
    for kind in kinds:
        ratio_125, ratio_bound, net, text, average, limit = worst.average[kind]
        print(f"em_signal: {level.name} {kind} average {ratio_125:.3f} of the 125 C limit ({ratio_bound:.3f} at the bound) "
              f"on {net}, {text}, {average:.4f} mA against {limit * FACTOR_125C:.4f} mA ({worst.counts[kind]} checked)")
        ratio, net_rms, text, rms, limit = worst.rms[kind]
        print(f"em_signal: {level.name} {kind} rms {ratio:.3f} of the 105 C figure on {net_rms}, {text}, {rms:.4f} mA against {limit:.4f} mA")
        table.append([level.name, kind, f"{ratio_125:.3f}", f"{ratio_bound:.3f}", net, f"{ratio:.3f}", net_rms, worst.counts[kind]])
    if peak:
        spike, net = peak
        print(f"em_signal: {level.name} worst peak {spike:.3f} mA (charge over slew, not judged) on {net.name}, "
              f"{(net.pin_ff + net.wire_ff):.1f} fF, slew {net.slew_ns * 1e3:.1f} ps")
    over = []
    for case, limit in (("average", "the 125 C limit"), ("rms", "the 105 C figure")):
        if worst.over[case]:
            over.append(f"{level.name} {worst.over[case]} elements of {len(worst.nets_over[case])} nets over {limit} for {case} current")
            print(f"em_signal: {over[-1]}")
    return over


def read_listed(path):
    """nets over the rms stand-in that are listed with their figure, by level and name"""
    listed = {}
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        try:
            listed[row["level"], row["net"]] = float(row["rms_ratio"])
        except (KeyError, ValueError):
            raise Failure(f"unread row of {path}: {row}")
    return listed


def write_listed(path, levels):
    with open(path, "w", newline="") as stream:
        stream.write("# written by checks/em_signal.py --write-listed from make check-em-signal's run; the rms\n"
                     "# stand-in is the 105 C DC figure, since the kit gives no rms limit\n")
        writer = csv.writer(stream)
        writer.writerow(["level", "net", "rms_ratio", "elements_over", "worst_element", "reason"])
        for level in levels:
            for name, entry in sorted(level.over_rms.items(), key=lambda item: -item[1]["ratio"]):
                if level.name == "fhg_link":
                    reason = "partition kept as release 1.1"
                elif entry["pin"]:
                    reason = "driver pin over, which is cell metal"
                else:
                    reason = "wires and vias over, not mended in release 1.2"
                writer.writerow([level.name, name, f"{entry['ratio']:.3f}", entry["elements"], entry["text"], reason])


def check_listed(levels, listed):
    """An rms miss passes only where listed with a figure at least as high; a
    listed net that is no longer over fails too, so that the list stays exact."""
    unlisted = []
    for level in levels:
        for name, entry in level.over_rms.items():
            figure = listed.get((level.name, name))
            if figure is None or entry["ratio"] > figure + 0.0005:
                unlisted.append(f"{level.name} {name} rms {entry['ratio']:.3f}" + ("" if figure is None else f" (listed {figure:.3f})"))
        print(f"em_signal: {level.name} {len(level.over_rms)} nets over the rms stand-in, "
              f"{sum((level.name, name) in listed for name in level.over_rms)} of them listed")
    over = {(level.name, name) for level in levels for name in level.over_rms}
    stale = [f"{level} {name}" for level, name in listed if (level, name) not in over]
    return unlisted, stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="a file that em_signal.tcl wrote")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--worst", required=True, help="CSV of the worst element of each kind")
    parser.add_argument("--listed", required=True, help="nets over the rms stand-in, listed with their figure")
    parser.add_argument("--write-listed", help="write the nets over the rms stand-in to this file and stop")
    arguments = parser.parse_args()
    over = []
    problems = []
    rows = []
    levels = []
    unlisted = stale = []
    table = []
    try:
        scale = float(TOGGLE_SCALE) if TOGGLE_SCALE else 1.0
        if scale <= 0:
            raise Failure(f"EM_SIGNAL_TOGGLE_SCALE={TOGGLE_SCALE} is not a positive number")
        if TOGGLE_SCALE:
            print(f"em_signal: every toggle rate scaled by EM_SIGNAL_TOGGLE_SCALE={TOGGLE_SCALE}")
        span = ramp_span()
        print(f"em_signal: each net's whole current in each of its elements, at {SCALE} times the switched charge's; "
              f"average of one direction against the 105 C limit times {FACTOR_125C:.3f} (bound {FACTOR_BOUND:.3f}), "
              f"rms of a rectangle as long as the full swing of the driver's slew (measured over {span:.0%} of it) "
              f"each transition against the 105 C limit, peak not judged")
        for path in arguments.level:
            level = Level(path)
            worst, peak, found = judge(level, scale, span, rows)
            over += report(level, worst, peak, table)
            problems += [f"{level.name} {text}" for text in found]
            levels.append(level)
        if arguments.write_listed:
            write_listed(arguments.write_listed, levels)
            print(f"em_signal: wrote {arguments.write_listed}; the check itself was not judged")
            return 1
        unlisted, stale = check_listed(levels, read_listed(arguments.listed))
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "net", "kind", "clock", "charge_fc", "toggles_per_s", "slew_ns", "iavg_ma", "irms_ma",
                             "ipeak_ma", "worst_average_element", "average_ratio_125c", "average_ratio_bound",
                             "worst_rms_element", "rms_ratio"])
            writer.writerows(rows)
        with open(arguments.worst, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "kind", "average_ratio_125c", "average_ratio_bound", "average_net", "rms_ratio", "rms_net", "checked"])
            writer.writerows(table)
    except (Failure, OSError, ValueError) as error:
        print(f"em_signal: FAIL {error}")
        return 1
    except Exception as error:
        print(f"em_signal: FAIL {type(error).__name__}: {error}")
        raise
    for text in problems[:20]:
        print(f"em_signal: {text}")
    if len(problems) > 20:
        print(f"em_signal: {len(problems) - 20} more problems")
    for text in unlisted:
        print(f"em_signal: over the rms stand-in and not listed: {text}")
    for text in stale:
        print(f"em_signal: listed but no longer over the rms stand-in: {text}")
    average = [text for text in over if "for average current" in text]
    if average or problems or unlisted or stale:
        failed = average + ([f"{len(problems)} nets or inputs not judged"] if problems else [])
        failed += [f"{len(unlisted)} nets over the rms stand-in not listed"] if unlisted else []
        failed += [f"{len(stale)} listed nets no longer over"] if stale else []
        print(f"em_signal: FAIL {', '.join(failed)}")
        return 1
    listed_count = sum(len(level.over_rms) for level in levels)
    print(f"em_signal: PASS, every average under the 125 C limit; {listed_count} nets over the rms stand-in, each listed "
          f"with its figure in {arguments.listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
