import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from em_rule import SCALE, Failure, line_limit  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell")
LIBERTY = os.path.join(KIT, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
LEF = os.path.join(KIT, "lef/sg13g2_stdcell.lef")

# cell, output pin, input pin of the clock arc
CELLS = [
    ("sg13g2_buf_1", "X", "A"),
    ("sg13g2_buf_2", "X", "A"),
    ("sg13g2_buf_4", "X", "A"),
    ("sg13g2_buf_8", "X", "A"),
    ("sg13g2_buf_16", "X", "A"),
    ("sg13g2_slgcp_1", "GCLK", "CLK"),
    ("sg13g2_mux2_1", "X", "A0"),
    ("sg13g2_mux2_2", "X", "A0"),
    ("sg13g2_dlygate4sd3_1", "X", "A"),
]


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as stream:
        return stream.read()


def block(text, start):
    """the braced body that follows position start"""
    depth = 0
    begin = text.index("{", start)
    for index in range(begin, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[begin + 1:index]
    raise Failure("unbalanced braces")


def numbers(text):
    return [float(word) for word in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def transition_tables(liberty, cell, output, related):
    match = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', liberty)
    if not match:
        raise Failure(f"{cell} not in {LIBERTY}")
    body = block(liberty, match.end())
    match = re.search(rf'\bpin\s*\(\s*"?{output}"?\s*\)', body)
    if not match:
        raise Failure(f"{cell} has no pin {output}")
    pin = block(body, match.end())
    tables = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        arc = block(pin, timing.end())
        if not re.search(rf'related_pin\s*:\s*"{related}"', arc):
            continue
        for edge in ("rise", "fall"):
            found = re.search(rf"\b{edge}_transition\s*\([^)]*\)", arc)
            if not found:
                continue
            table = block(arc, found.end())
            slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", table).group(1))
            loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", table).group(1))
            values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
            if len(values) != len(slews) * len(loads):
                raise Failure(f"{cell} {edge}_transition is not {len(slews)} by {len(loads)}")
            rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
            tables[edge] = (slews, loads, rows)
    if set(tables) != {"rise", "fall"}:
        raise Failure(f"{cell} {related} to {output} lacks a transition table")
    return tables


def interpolate(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    slews, loads, rows = table
    row, u = interpolate(slews, slew)
    column, v = interpolate(loads, load)
    low = rows[row][column] * (1 - v) + rows[row][column + 1] * v
    high = rows[row + 1][column] * (1 - v) + rows[row + 1][column + 1] * v
    return low * (1 - u) + high * u


def pin_width(lef, cell, output):
    """the narrowest Metal1 rectangle of the output pin, as the check reads it"""
    match = re.search(rf"^MACRO {cell}\s*$(.*?)^END {cell}\s*$", lef, re.S | re.M)
    if not match:
        raise Failure(f"{cell} not in {LEF}")
    pin = re.search(rf"^\s*PIN {output}\s*$(.*?)^\s*END {output}\s*$", match.group(1), re.S | re.M)
    if not pin:
        raise Failure(f"{cell} has no pin {output} in {LEF}")
    widths = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "Metal1":
            x0, y0, x1, y1 = map(float, words[1:5])
            widths.append(min(x1 - x0, y1 - y0))
    if not widths:
        raise Failure(f"{cell} {output} has no Metal1 shape")
    return min(widths)


def ramp_span(liberty):
    spans = set()
    for edge in ("rise", "fall"):
        lower = float(re.search(rf"slew_lower_threshold_pct_{edge}\s*:\s*([\d.]+)", liberty).group(1))
        upper = float(re.search(rf"slew_upper_threshold_pct_{edge}\s*:\s*([\d.]+)", liberty).group(1))
        spans.add((upper - lower) / 100)
    if len(spans) != 1:
        raise Failure(f"rise and fall slew thresholds differ in {LIBERTY}")
    return spans.pop()


def rms_ma(load_ff, slew_ns, hertz, supply, span):
    charge = load_ff * 1e-15 * supply
    return charge * math.sqrt(2 * hertz / (slew_ns * 1e-9 / span)) * SCALE * 1e3


def solve(holds, low=1.0, high=2000.0):
    """the largest load in fF for which holds is true"""
    if holds(high):
        return high
    while high - low > 0.1:
        middle = (low + high) / 2
        if holds(middle):
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", type=float, default=138.24e6, help="clock rate in Hz")
    parser.add_argument("--input-slew", type=float, default=0.05, help="input slew in ns")
    parser.add_argument("--margin", type=float, default=1.0, help="share of the pin limit taken")
    parser.add_argument("--routed-slew", type=float, default=0.75, help="routed slew over Liberty's at the same load")
    parser.add_argument("--slew-limit", type=float, default=0.15, help="clock slew limit in ns at the typical corner")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tcl", action="store_true", help="print cell and load pairs for the flow")
    arguments = parser.parse_args()
    try:
        liberty = read_text(LIBERTY)
        lef = read_text(LEF)
        span = ramp_span(liberty)
        rows = []
        for cell, output, related in CELLS:
            tables = transition_tables(liberty, cell, output, related)
            width = pin_width(lef, cell, output)
            limit = line_limit("Metal1", width) * arguments.margin

            # The faster edge sets the current, as in the check. Resistive
            # shielding makes the routed slew at the driver faster than
            # Liberty's at the net's whole load, down to 0.74 of it on release
            # 1.2's clock nets over 100 fF, so the table's slew is scaled.
            def slew(load_ff):
                return arguments.routed_slew * min(lookup(tables[edge], arguments.input_slew, load_ff / 1e3)
                                                   for edge in ("rise", "fall"))

            def slowest(load_ff):
                return max(lookup(tables[edge], arguments.input_slew, load_ff / 1e3) for edge in ("rise", "fall"))

            current = solve(lambda load: rms_ma(load, slew(load), arguments.clock, arguments.supply, span) <= limit)
            slewed = solve(lambda load: slowest(load) <= arguments.slew_limit)
            rows.append((cell, output, width, limit, current, slew(current), slewed, min(current, slewed)))
    except (Failure, AttributeError, ValueError) as error:
        print(f"clock_loads: FAIL {error}")
        return 1
    if arguments.tcl:
        for row in rows:
            print(f"{row[0]} {row[-1]:.0f}")
        return 0
    print(f"clock_loads: {arguments.clock / 1e6:.2f} MHz, input slew {arguments.input_slew * 1e3:.0f} ps, "
          f"{arguments.margin:.2f} of the pin limit, {SCALE} times the switched charge, ramp over {span:.0%} of the swing, "
          f"routed slew {arguments.routed_slew:.2f} of Liberty's, slew limit {arguments.slew_limit * 1e3:.0f} ps")
    print(f"{'cell':22} {'pin':5} {'width um':>8} {'limit mA':>8} {'rms fF':>8} {'slew ps':>8} {'slew fF':>8} {'max fF':>8}")
    for cell, output, width, limit, current, slew_ns, slewed, load in rows:
        print(f"{cell:22} {output:5} {width:8.2f} {limit:8.3f} {current:8.0f} {slew_ns * 1e3:8.1f} {slewed:8.0f} {load:8.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
