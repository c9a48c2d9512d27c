import argparse
import collections
import csv
import os
import re
import sys
import tomllib

from em_rule import CUT_LIMITS, FACTOR_125C, FACTOR_BOUND, LINE_LIMITS, SCALE, Failure, line_limit, ratios

# the grid model merges nodes closer than this, or ten layer pitches
NODE_PITCH_UM = 10.0
CELL = 50000

# EM_NARROW_TAP=NET:X:WIDTH (um) narrows the top's tap of NET at x = X to WIDTH, to see the check fail
NARROW_TAP = os.environ.get("EM_NARROW_TAP", "")
narrowed = []


class Geometry:
    def __init__(self, path):
        self.boxes = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        self.pins = collections.defaultdict(list)
        self.pitch = {}
        self.cut_of = {}
        self.units = None
        self.die = None
        if not os.path.isfile(path):
            raise Failure(f"missing geometry {path}")
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                kind = words[0] if words else ""
                try:
                    if kind == "units":
                        self.units = int(words[1])
                    elif kind == "die":
                        self.die = tuple(map(int, words[1:5]))
                        if len(self.die) != 4:
                            raise ValueError
                    elif kind == "pitch":
                        self.pitch[words[1]] = int(words[2])
                    elif kind in ("wire", "metal", "pin", "ipin"):
                        box = tuple(map(int, words[3:7]))
                        if len(box) != 4:
                            raise ValueError
                        self.boxes[words[1], words[2]].append(box)
                        if kind == "pin":
                            self.pins[words[1]].append((words[2], box))
                    elif kind == "via":
                        net, cut, bottom, top = words[1:5]
                        box = tuple(map(int, words[5:9]))
                        cuts = list(map(int, words[9:]))
                        if len(box) != 4 or not cuts or len(cuts) % 2:
                            raise ValueError
                        self.vias[net, bottom, top].append((box, list(zip(cuts[::2], cuts[1::2]))))
                        self.cut_of[bottom, top] = cut
                    else:
                        raise ValueError
                except ValueError:
                    raise Failure(f"unread line {number} of {path}: {line.strip()}")
        if not self.units or not self.die:
            raise Failure(f"{path} gives no units or die")
        self.index = {}
        for key, boxes in self.boxes.items():
            grid = collections.defaultdict(list)
            for box in boxes:
                for i in range(box[0] // CELL, box[2] // CELL + 1):
                    for j in range(box[1] // CELL, box[3] // CELL + 1):
                        grid[i, j].append(box)
            self.index[key] = grid

    def node_pitch(self, layer):
        return min(round(NODE_PITCH_UM * self.units), 10 * max(1, self.pitch.get(layer, 1)))

    def at(self, net, layer, point):
        grid = self.index.get((net, layer))
        if grid is None:
            return []
        x, y = point
        return [box for box in grid.get((x // CELL, y // CELL), ()) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def across(box, start, end, reach):
    """Width of box across the direction from start to end. A segment that crosses
    a wire from side to side is given at most the node pitch of the layer, the
    length of wire that one node of the model stands for."""
    if start[1] == end[1]:
        along, width = box[2] - box[0], box[3] - box[1]
    elif start[0] == end[0]:
        along, width = box[3] - box[1], box[2] - box[0]
    else:
        return min(box[2] - box[0], box[3] - box[1])
    return width if width <= along else min(width, max(along, reach))


def segment_width(geometry, net, layer, start, end):
    reach = geometry.node_pitch(layer)
    near = geometry.at(net, layer, start)
    whole = [box for box in near if box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]]
    if whole:
        return max(across(box, start, end, reach) for box in whole)
    far = geometry.at(net, layer, end)
    if not near or not far:
        return None
    # the segment passes from one shape into another: the narrower end
    return min(max(across(box, start, end, reach) for box in near), max(across(box, start, end, reach) for box in far))


def read_segments(path, units):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            raise Failure(f"{path} has no grid model header")
        for number, row in enumerate(reader, 2):
            try:
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                rows.append((row[0], start, row[3], end, float(row[6])))
            except (ValueError, IndexError):
                raise Failure(f"unread line {number} of {path}")
    if not rows:
        raise Failure(f"{path} holds no segments")
    return rows


class Worst:
    """worst ratio of each layer and rail, with where and how it was found"""

    def __init__(self):
        self.items = {}
        self.counts = collections.Counter()
        self.over_bound = []

    def add(self, key, ratio, text):
        self.counts[key] += 1
        if key not in self.items or ratio > self.items[key][0]:
            self.items[key] = (ratio, text)
        if ratio > FACTOR_BOUND:
            self.over_bound.append((key, ratio, text))


def micron(value, units):
    return f"{value / units:.1f}"


def where(point, units):
    return f"({micron(point[0], units)}, {micron(point[1], units)})"


def check_lines(geometry, net, rows, case, worst):
    units = geometry.units
    missing = []
    for layer, start, other, end, current in rows:
        if layer != other:
            continue
        if layer not in LINE_LIMITS:
            raise Failure(f"no current limit for layer {layer}")
        width = segment_width(geometry, net, layer, start, end)
        if width is None:
            missing.append(f"{layer} {where(start, units)} to {where(end, units)}")
            continue
        width_um = width / units
        milliamps = SCALE * current * 1e3
        limit = line_limit(layer, width_um)
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        worst.add((net, layer), milliamps / limit,
                  f"at {where(middle, units)}, {milliamps:.3g} mA in {width_um:.3g} um (limit {limit:.3g} mA), {case}")
    return missing


def box_distance(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def check_vias(geometry, net, rows, case, worst):
    """The grid model merges nodes closer than its node pitch, so one via segment can
    stand for part of a via, a whole via or several. Segments and the vias within a node
    pitch of both their ends are grouped, and the current of a group is shared among
    its cuts."""
    units = geometry.units
    by_pair = collections.defaultdict(list)
    for layer, start, other, end, current in rows:
        if layer != other:
            by_pair[layer, other].append((start, end, current))
    problems = []
    for (bottom, top), segments in by_pair.items():
        cut = geometry.cut_of.get((bottom, top))
        if cut is None:
            problems.append(f"{len(segments)} via segments {bottom} to {top} with no such via in the layout")
            continue
        if cut not in CUT_LIMITS:
            raise Failure(f"no current limit for layer {cut}")
        reach = (geometry.node_pitch(bottom), geometry.node_pitch(top))
        vias = geometry.vias[net, bottom, top]
        grid = collections.defaultdict(list)
        for index, (box, centres) in enumerate(vias):
            for i in range((box[0] - reach[0]) // CELL, (box[2] + reach[0]) // CELL + 1):
                for j in range((box[1] - reach[0]) // CELL, (box[3] + reach[0]) // CELL + 1):
                    grid[i, j].append(index)
        parent = list(range(len(vias)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        owner = []
        bare = []
        for start, end, current in segments:
            near = [index for index in grid.get((start[0] // CELL, start[1] // CELL), ())
                    if box_distance(start, vias[index][0]) <= reach[0] and box_distance(end, vias[index][0]) <= reach[1]]
            if not near:
                owner.append(None)
                if current > 0:
                    bare.append(start)
                continue
            for index in near[1:]:
                parent[root(index)] = root(near[0])
            owner.append(near[0])
        if bare:
            problems.append(f"{len(bare)} {cut} segments with no via near, first {where(bare[0], units)}")
        groups = collections.defaultdict(lambda: [0.0, 0, 0, None, 0.0])
        for index, (box, centres) in enumerate(vias):
            group = groups[root(index)]
            group[1] += len(centres)
            group[2] += 1
        for (start, end, current), index in zip(segments, owner):
            if index is None:
                continue
            group = groups[root(index)]
            group[0] += current
            if group[3] is None or current > group[4]:
                group[3], group[4] = start, current
        for total, cuts, count, point, _ in groups.values():
            if point is None:
                continue
            milliamps = SCALE * total * 1e3
            worst.add((net, cut), milliamps / cuts / CUT_LIMITS[cut],
                      f"at {where(point, units)}, {milliamps:.3g} mA in {cuts} cuts of {count} vias "
                      f"(limit {CUT_LIMITS[cut]:g} mA a cut), {case}")
    return problems


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def feeds(boxes):
    """source boxes grouped where they touch, one group a tap or pin"""
    groups = []
    for box in boxes:
        touching = [group for group in groups if any(overlap(box, other) for other in group)]
        merged = [box] + [other for group in touching for other in group]
        groups = [group for group in groups if group not in touching] + [merged]
    return groups


def feed_currents(rows, layer, groups):
    """Current that each group of source boxes injects. The solver holds every node in
    a source box at the supply, so the current of a source is that of the segments
    that leave its nodes."""
    grid = collections.defaultdict(list)
    for number, group in enumerate(groups):
        for box in group:
            for i in range(box[0] // CELL, box[2] // CELL + 1):
                for j in range(box[1] // CELL, box[3] // CELL + 1):
                    grid[i, j].append((box, number))

    def feed_of(on, point):
        if on != layer:
            return None
        for box, number in grid.get((point[0] // CELL, point[1] // CELL), ()):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return number
        return None

    totals = [0.0] * len(groups)
    for first, start, second, end, current in rows:
        inside = feed_of(first, start), feed_of(second, end)
        if inside[0] is not None and inside[1] is None:
            totals[inside[0]] += current
        elif inside[1] is not None and inside[0] is None:
            totals[inside[1]] += current
    return totals


def read_sources(path):
    """the source boxes of signoff's grid model, from the script of its ir run"""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^set ::so::sources (.*)$", text, re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1) if found else "")
    if not boxes:
        raise Failure(f"{path} gives no sources")
    return [(layer, tuple(map(int, box))) for layer, *box in boxes]


def read_load(folder, net):
    """the current that signoff's grid model draws: the power of the net's ir run over the supply"""
    figures = []
    for name, pattern in ((net, r"^Total power\s*:\s*(\S+) W"), ("VDD", r"^Supply voltage\s*:\s*(\S+) V")):
        path = os.path.join(folder, f"{name}.log")
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        with open(path) as stream:
            found = re.search(pattern, stream.read(), re.M)
        if not found or float(found.group(1)) <= 0:
            raise Failure(f"{path} has no IR report")
        figures.append(float(found.group(1)))
    return figures[0] / figures[1]


def check_feeds(geometry, level, net, rows, case, worst, sources, taps):
    """The top's taps are the 20 x 4 um TopMetal2 pins at the die edge, the partition's
    feeds its TopMetal1 pins. The current of a feed is taken across its width once."""
    units = geometry.units
    problems = []
    layers = {layer for layer, _ in sources}
    if len(layers) != 1:
        return [f"sources on {sorted(layers)}, not on one layer"], 0.0
    layer = layers.pop()
    groups = feeds([box for _, box in sources])
    totals = feed_currents(rows, layer, groups)
    pins = [box for on, box in geometry.pins[net] if on == layer]
    for group, total in zip(groups, totals):
        # the feed's own pin gives its width and place
        pin = max((box for box in pins if any(overlap(box, other) for other in group)),
                  key=lambda box: max(box[2] - box[0], box[3] - box[1]), default=None)
        if pin is None:
            problems.append(f"source at {where(group[0][:2], units)} on no {layer} pin")
            continue
        width_um = min(pin[2] - pin[0], pin[3] - pin[1]) / units
        middle = ((pin[0] + pin[2]) // 2, (pin[1] + pin[3]) // 2)
        kind = "pin"
        if level == "fhg_top":
            kind = "tap"
            matched = [tap for tap in taps if pin[0] <= tap[0] <= pin[2] and pin[1] <= tap[1] <= pin[3]]
            if len(matched) != 1:
                problems.append(f"source at {where(middle, units)} on {len(matched)} taps")
                continue
            middle = matched[0]
            # the current enters from the die edge, so the tap's width is taken along it
            die = geometry.die
            if pin[1] == die[1] or pin[3] == die[3]:
                width_um = (pin[2] - pin[0]) / units
            elif pin[0] == die[0] or pin[2] == die[2]:
                width_um = (pin[3] - pin[1]) / units
            else:
                problems.append(f"tap at {where(middle, units)} off the die edge")
                continue
            if NARROW_TAP:
                narrow_net, narrow_x, narrow_width = NARROW_TAP.split(":")
                if narrow_net == net and abs(float(narrow_x) * units - middle[0]) < units:
                    width_um = float(narrow_width)
                    narrowed.append(case)
        milliamps = SCALE * total * 1e3
        limit = line_limit(layer, width_um)
        worst.add((net, kind), milliamps / limit,
                  f"at {where(middle, units)}, {milliamps:.3g} mA in {width_um:.3g} um (limit {limit:.3g} mA), {case}")
    if level == "fhg_top" and len(groups) != len(taps):
        problems.append(f"{len(groups)} sources for {len(taps)} taps")
    return problems, sum(totals)


ORDER = ["tap", "pin", "TopMetal2", "TopVia2", "TopMetal1", "TopVia1", "Metal5", "Via4", "Metal4", "Via3",
         "Metal3", "Via2", "Metal2", "Via1", "Metal1"]


def check_level(level, geometry_path, load_folder, shift_folder, taps, worst_rows):
    geometry = Geometry(geometry_path)
    units = geometry.units
    worst = Worst()
    problems = []
    for net in ("VDD", "VSS"):
        points = [(round(x * units), round(y * units)) for layer, x, y in taps[net]]
        cases = [("full load", os.path.join(load_folder, f"{net}.current.csv")),
                 ("shift", os.path.join(shift_folder, f"{level}_{net}.current.csv"))]
        for case, path in cases:
            rows = read_segments(path, geometry.units)
            missing = check_lines(geometry, net, rows, case, worst)
            if missing:
                problems.append(f"{net} {case}: width of {len(missing)} segments not found, first {missing[0]}")
            problems += [f"{net} {case}: {text}" for text in check_vias(geometry, net, rows, case, worst)]
            if case == "full load":
                sources = read_sources(os.path.join(load_folder, f"{net}.tcl"))
            else:
                sources = geometry.pins[net]
                if level == "fhg_top":
                    sources = [(layer, box) for layer, box in sources if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)]
            found, total = check_feeds(geometry, level, net, rows, case, worst, sources, points)
            problems += [f"{net} {case}: {text}" for text in found]
            print(f"em: {level} {net} {case} current {SCALE * total * 1e3:.1f} mA at {SCALE} times the power, through the {'taps' if level == 'fhg_top' else 'pins'}")
            if case == "full load":
                load = read_load(load_folder, net)
                if abs(total - load) > 0.01 * load:
                    problems.append(f"{net}: the feeds carry {total * 1e3:.2f} mA, the model's power {load * 1e3:.2f} mA")
    failures = 0
    over_bound = []
    for net in ("VDD", "VSS"):
        layers = sorted({layer for on, layer in worst.items if on == net}, key=lambda name: ORDER.index(name) if name in ORDER else -1)
        for layer in layers:
            ratio, text = worst.items[net, layer]
            at_105, at_125, at_bound = ratios(ratio)
            name = {"tap": "taps", "pin": "TopMetal1 pins"}.get(layer, layer)
            print(f"em: {level} {net} {name} worst {at_105:.2f} at 105 C, {at_125:.2f} at 125 C, {at_bound:.2f} at the bound, "
                  f"{text} ({worst.counts[net, layer]} checked)")
            worst_rows.append((level, net, name, ratio, text, worst.counts[net, layer]))
            if at_125 > 1.0:
                failures += 1
    for (net, layer), ratio, text in sorted(worst.over_bound, key=lambda item: -item[1]):
        name = {"tap": "tap", "pin": "TopMetal1 pin"}.get(layer, layer)
        over_bound.append((level, net, name, ratio, text))
    for text in problems:
        print(f"em: {level} {text}")
    return failures, len(problems), over_bound


def write_parts(path, parts):
    """parts with their three ratios, one a row"""
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "rail", "layer", "ratio_105C", "ratio_125C", "ratio_bound", "where", "checked"])
        for level, net, layer, ratio, text, *checked in parts:
            writer.writerow([level, net, layer, *(f"{value:.3f}" for value in ratios(ratio)), text, *checked])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "GEOMETRY", "LOAD_FOLDER", "SHIFT_FOLDER"))
    parser.add_argument("--sources", required=True, help="sign-off configuration with the top's taps")
    parser.add_argument("--over-bound", required=True, help="CSV of every part over 1 at the bound")
    parser.add_argument("--worst", required=True, help="CSV of the worst part of each layer and rail")
    arguments = parser.parse_args()
    over = problems = 0
    over_bound = []
    worst_rows = []
    print(f"em: limits at 125 C are {FACTOR_125C:.3f} of the 105 C figures, {FACTOR_BOUND:.3f} at the bound; "
          f"currents at {SCALE} times the power")
    try:
        with open(arguments.sources, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
        taps = {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in ("VDD", "VSS")}
        if NARROW_TAP:
            print(f"em: tap narrowed by EM_NARROW_TAP={NARROW_TAP}")
        for level, geometry, load, shift in arguments.level:
            result = check_level(level, geometry, load, shift, taps, worst_rows)
            over += result[0]
            problems += result[1]
            over_bound += result[2]
        write_parts(arguments.over_bound, over_bound)
        write_parts(arguments.worst, worst_rows)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"em: FAIL {error}")
        return 1
    except Exception as error:
        print(f"em: FAIL {type(error).__name__}: {error}")
        raise
    if NARROW_TAP and not narrowed:
        print(f"em: FAIL EM_NARROW_TAP={NARROW_TAP} matches no tap")
        return 1
    counts = collections.Counter((level, net, layer) for level, net, layer, _, _ in over_bound)
    for (level, net, layer), count in sorted(counts.items()):
        worst = max(ratio for part in over_bound if part[:3] == (level, net, layer) for ratio in [part[3]])
        print(f"em: {level} {net} {layer} {count} parts over 1 at the bound, worst {ratios(worst)[2]:.2f}")
    print(f"em: {len(over_bound)} parts over 1 at the bound, listed in {arguments.over_bound}")
    if over or problems:
        print(f"em: FAIL {over} layers over the 125 C limit, {problems} inputs not matched")
        return 1
    print("em: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
