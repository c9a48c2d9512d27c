#!/usr/bin/env python3
import argparse
import csv
import math
from collections import defaultdict

import numpy as np

SUPPLY = 1.2
METAL1 = 0.135
METAL5 = 0.103
TOPMETAL1 = 0.021
TOPMETAL2 = 0.0145
TOPVIA2 = 2.2
TERMINAL = 0.001

DIE = (2127.36, 4244.94)
CORE = (10.08, 15.12, 2117.28, 4229.82)
ROW = 3.78
RAIL = 0.44
BAND = 8

LINK_X = 35.52
LINK_Y = (15.12, 868.98, 1722.84, 2576.70)
LINK_SIZE = (1211.04, 824.04)
LINK_EAST = LINK_X + LINK_SIZE[0]
LINK_TOP = LINK_Y[-1] + LINK_SIZE[1]
RUN14_TAPS = {"VDD": (1380.08, 1680.08, 1980.08), "VSS": (1410.08, 1710.08, 1950.08)}
NEW_TAPS = {"VDD": {"south": (1300.0, 1650.0, 2000.0), "north": (740.0, 1490.0, 1990.0)},
            "VSS": {"south": (1340.0, 1690.0, 2040.0), "north": (700.0, 1450.0, 1950.0)}}
BAR = 50.0
BAR_SPACE = 5.0
# pdn_top.tcl puts a 20-cut TopVia2 every 10 um along a strap under a bar
BAR_CUTS = 4 * 20
SRAM_X = (1374.32, 2077.15)
SRAM_Y = ((1784.16, 1921.13), (1981.13, 2118.10), (2128.10, 2265.07), (2325.07, 2462.04))
TAP_SIZE = 4.0

# a via stack from the cell rail to TopMetal1: one TopVia1 and Via4 to Via1
STACK_RUN14 = 4.0 / 4 + 4 * 20.0 / 10
STACK_NEW = 4.0 / 8 + 4 * 20.0 / 8


# grid geometry

class Strap:
    def __init__(self, layer, center, width, low, high, kind, stack=0.0):
        self.layer = layer
        self.center = center
        self.width = width
        self.low = low
        self.high = high
        self.kind = kind
        self.stack = stack
        self.points = set()


def link_pins(net):
    if net == "VDD":
        shapes = [(47.88 + 50.4 * k, 0.0, LINK_SIZE[1]) for k in range(23)]
        shapes += [(1175.88, 7.34, 155.61), (1175.88, 192.15, 495.81), (1175.88, 539.91, 692.37)]
    else:
        shapes = [(22.68 + 50.4 * k, 0.0, LINK_SIZE[1]) for k in range(24)]
    pins = []
    for index, base in enumerate(LINK_Y):
        for x, low, high in shapes:
            strap = Strap("TopMetal1", LINK_X + x, 2.2, base + low, base + high, "pin")
            strap.link = index
            # the analysis ties a macro pin to its instance at the centre of every pin shape
            if high - low == LINK_SIZE[1]:
                strap.terminals = [base + 0.82, base + LINK_SIZE[1] / 2, base + LINK_SIZE[1] - 0.82]
            else:
                strap.terminals = [base + (low + high) / 2]
            pins.append(strap)
    return pins


def columns(first, pitch, width, stack, channels, north):
    # straps over the east region run the full height; over the partition column
    # pdngen leaves pieces in the channels and north of the column
    straps = []
    x = first
    while x <= CORE[2]:
        if x - width / 2 > LINK_EAST:
            straps.append(Strap("TopMetal1", x, width, 0.0, DIE[1], "east", stack))
        else:
            for low, high in channels:
                straps.append(Strap("TopMetal1", x, width, low, high, "channel", stack))
            straps.append(Strap("TopMetal1", x, width, north, DIE[1], "north", stack))
        x += pitch
    return straps


def run14_grid(net):
    # as pdngen built it in run 14's database
    if net == "VDD":
        strip = [(18.04, low, high) for low, high in ((18.27, 851.13), (857.43, 1705.41), (1711.71, 2559.69),
                                                      (2565.99, 3406.41))]
        straps = columns(60.08, 60.0, 4.0, STACK_RUN14,
                         ((842.44, 858.69), (1696.30, 1712.97), (2558.43, 2573.42)), 3405.15)
    else:
        strip = [(30.08, 0.0, DIE[1])]
        straps = columns(90.08, 60.0, 4.0, STACK_RUN14,
                         ((846.09, 862.47), (1700.37, 1716.75), (2554.65, 2571.03)), 3408.93)
    straps += [Strap("TopMetal1", x, 4.0, low, high, "strip", STACK_RUN14) for x, low, high in strip]

    y = 95.12 if net == "VDD" else 55.12
    while y + 3.0 <= CORE[3]:
        if net == "VDD":
            west = 16.04 if y < LINK_TOP else 58.08
            straps.append(Strap("TopMetal2", y, 6.0, west, 2102.08, "strap"))
        else:
            straps.append(Strap("TopMetal2", y, 6.0, 28.08, 2072.08, "strap"))
        y += 80.0
    if net == "VDD":
        straps.append(Strap("TopMetal2", 842.0, 2.0, 16.04, 1262.08, "strap"))
    else:
        straps.append(Strap("TopMetal2", 1710.0, 3.0, 28.08, 1292.08, "strap"))
        straps.append(Strap("TopMetal2", 2558.0, 6.0, 28.08, 1292.08, "strap"))

    taps = []
    for x in RUN14_TAPS[net]:
        for y in (3.0, DIE[1] - 3.0):
            straps.append(Strap("TopMetal2", y, 6.0, x - 2.0, x + 2.0, "pad"))
            taps.append((x, y, 0.0))
    return straps, taps


def new_grid(net):
    # as flow/pdn_top.tcl builds it on run 14's floorplan
    if net == "VDD":
        strip = [(11.08, 8.0, 0.0, DIE[1])]
        straps = columns(65.08, 50.0, 10.0, STACK_NEW,
                         ((849.87, 860.00), (1704.15, 1717.00), (2549.00, 2567.25)), 3405.15)
    else:
        strip = [(24.60, 10.0, low, high) for low, high in ((14.49, 847.35), (861.21, 1701.63),
                                                            (1715.49, 2555.91), (2569.77, 3410.19))]
        straps = columns(40.08, 50.0, 10.0, STACK_NEW,
                         ((842.44, 862.47), (1699.15, 1716.75), (2554.65, 2571.03)), 3408.93)
    straps += [Strap("TopMetal1", x, width, low, high, "strip", STACK_NEW) for x, width, low, high in strip]

    first = 2 * BAR + 3 * BAR_SPACE + 8.0
    count = int((DIE[1] - 2 * first - 30.0) / 60.0) + 1
    for k in range(count):
        y = first + (30.0 if net == "VDD" else 0.0) + 60.0 * k
        if net == "VDD":
            straps.append(Strap("TopMetal2", y, 8.0, 7.08, 2120.08, "strap"))
        else:
            straps.append(Strap("TopMetal2", y, 8.0, 19.60 if y < LINK_TOP + 10 else 35.08, 2095.08, "strap"))
    if net == "VDD":
        straps.append(Strap("TopMetal2", 858.0, 4.0, 10.08, 1270.08, "strap"))
    else:
        straps.append(Strap("TopMetal2", 1700.15, 2.0, 19.60, 1295.08, "strap"))
        straps.append(Strap("TopMetal2", 2566.0, 2.0, 35.08, 1295.08, "strap"))

    # the outer bar of each edge is cut where the inner rail's taps feed through it
    taps = []
    other = "VSS" if net == "VDD" else "VDD"
    for edge, outer in (("south", "VDD"), ("north", "VSS")):
        source_y = 2.0 if edge == "south" else DIE[1] - 2.0
        if net == outer:
            y = BAR / 2 if edge == "south" else DIE[1] - BAR / 2
            feeds = sorted(NEW_TAPS[other][edge])
            edges = [0.0] + [v for x in feeds for v in (x - 15.0, x + 15.0)] + [DIE[0]]
            for low, high in zip(edges[::2], edges[1::2]):
                straps.append(Strap("TopMetal2", y, BAR, low, high, "bar"))
            spreading = TOPMETAL2 / math.pi * math.log(BAR / TAP_SIZE)
        else:
            y = 1.5 * BAR + BAR_SPACE if edge == "south" else DIE[1] - 1.5 * BAR - BAR_SPACE
            straps.append(Strap("TopMetal2", y, BAR, 0.0, DIE[0], "bar"))
            feed = BAR + BAR_SPACE - 2.0
            spreading = TOPMETAL2 / math.pi * math.log(20.0 / TAP_SIZE) + TOPMETAL2 * feed / 20.0
        taps += [(x, y, spreading) for x in NEW_TAPS[net][edge]]
    return straps, taps


GRIDS = {"run14": run14_grid, "new": new_grid}


# mesh

def cuts(length):
    if length < 1.9:
        return 0
    return int((length - 1.9) // 1.96) + 1


class Mesh:
    def __init__(self, net, straps, taps, tied):
        self.tm1 = [s for s in straps if s.layer == "TopMetal1"] + link_pins(net)
        self.tm2 = [s for s in straps if s.layer == "TopMetal2"]
        self.ids = {}
        self.first = []
        self.second = []
        self.resistance = []
        self.vias = []

        for upper in self.tm2:
            for lower in self.tm1:
                dx = min(lower.center + lower.width / 2, upper.high) - max(lower.center - lower.width / 2, upper.low)
                dy = min(upper.center + upper.width / 2, lower.high) - max(upper.center - upper.width / 2, lower.low)
                count = cuts(dx) * cuts(dy) if dx > 0 and dy > 0 else 0
                if upper.kind == "bar":
                    # the bar vias join only straps that run across the whole bar, never a partition's pins
                    across = lower.low <= upper.center - upper.width / 2 + 1 and lower.high >= upper.center + upper.width / 2 - 1
                    count = BAR_CUTS if lower.kind != "pin" and across and dx == lower.width else 0
                if count == 0:
                    continue
                x = min(max(lower.center, upper.low), upper.high)
                y = min(max(upper.center, lower.low), lower.high)
                lower.points.add(y)
                upper.points.add(x)
                self.vias.append((lower, y, upper, x, TOPVIA2 / count))

        for pin in self.tm1:
            if pin.kind == "pin" and pin.points:
                pin.points.update(pin.terminals)
        self.lateral = []
        self.rails()

        self.sources = []
        for x, y, spreading in taps:
            upper = min((s for s in self.tm2 if s.low <= x <= s.high), key=lambda s: abs(s.center - y))
            upper.points.add(x)
            node = self.node(upper, x)
            if spreading > 0:
                source = len(self.ids)
                self.ids[("tap", x, y)] = source
                self.edge(source, node, spreading)
                node = source
            self.sources.append((x, y, node))

        for strap in self.tm1 + self.tm2:
            sheet = TOPMETAL1 if strap.layer == "TopMetal1" else TOPMETAL2
            points = sorted(strap.points)
            strap.points = np.array(points)
            for a, b in zip(points, points[1:]):
                self.edge(self.node(strap, a), self.node(strap, b), sheet * (b - a) / strap.width)
        for lower, y, upper, x, ohms in self.vias:
            self.edge(self.node(lower, y), self.node(upper, x), ohms)

        for left, right, y, ohms in self.lateral:
            self.edge(self.node(left, y), self.node(right, y), ohms)

        # the analysis ties all pins of a partition to one node; untied, the partition draws
        # its current evenly from the pin shapes, as if its own grid were ideal between them
        self.terminals = []
        for index in range(len(LINK_Y)):
            self.terminals.append([self.node(pin, y) for pin in self.tm1 if pin.kind == "pin" and pin.link == index
                                   and len(pin.points) for y in pin.terminals])
        self.links = []
        for index, terminals in enumerate(self.terminals):
            if tied:
                node = len(self.ids)
                self.ids[("link", index)] = node
                self.links.append([node])
                for terminal in terminals:
                    self.edge(node, terminal, TERMINAL)
            else:
                self.links.append(terminals)

    def rails(self):
        # the cell rails join neighbouring straps in parallel with TopMetal2; one edge stands for
        # the rails of a band of BAND rows, wherever rows run between the two straps
        straps = [s for s in self.tm1 if s.kind != "pin" and len(s.points)]
        for y in CORE[1] + ROW * (BAND / 2 + BAND * np.arange(int((CORE[3] - CORE[1]) / ROW / BAND))):
            crossing = sorted((s for s in straps if s.low <= y <= s.high), key=lambda s: s.center)
            for left, right in zip(crossing, crossing[1:]):
                length = right.center - left.center
                over_sram = SRAM_X[0] <= left.center and right.center <= SRAM_X[1]
                if over_sram and any(low <= y <= high for low, high in SRAM_Y):
                    # the SRAMs' own Metal5 straps, 3 um every 16 um, 12 TopVia1 cuts at each end
                    ohms = (METAL5 * length / 3.0 + 2 * 4.0 / 12) / (BAND * ROW / 16.0)
                elif any(x0 < right.center and left.center < x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked()):
                    continue
                else:
                    ohms = (METAL1 / RAIL * length + left.stack + right.stack) / (BAND / 2)
                self.lateral.append((left, right, y, ohms))
                left.points.add(y)
                right.points.add(y)

    def node(self, strap, position):
        key = (id(strap), round(position, 4))
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def edge(self, a, b, ohms):
        self.first.append(a)
        self.second.append(b)
        self.resistance.append(ohms)

    def solve(self, load):
        count = len(self.ids)
        a = np.array(self.first)
        b = np.array(self.second)
        g = 1.0 / np.array(self.resistance)
        diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
        free = np.ones(count, bool)
        free[[node for _, _, node in self.sources]] = False

        def product(x):
            y = diagonal * x - np.bincount(a, g * x[b], count) - np.bincount(b, g * x[a], count)
            return np.where(free, y, 0.0)

        # conjugate gradients with a diagonal preconditioner; the taps stay at zero drop
        drop = np.zeros(count)
        residual = np.where(free, load, 0.0)
        scaled = residual / diagonal
        direction = scaled.copy()
        rho = residual @ scaled
        limit = 1e-13 * np.linalg.norm(residual)
        for _ in range(50 * count):
            if np.linalg.norm(residual) < limit:
                break
            image = product(direction)
            step = rho / (direction @ image)
            drop += step * direction
            residual -= step * image
            scaled = residual / diagonal
            rho, previous = residual @ scaled, rho
            direction = scaled + rho / previous * direction
        return drop


# current map

def read_loads(net, power_path, pins_path, link_watts):
    power = {}
    masters = {}
    with open(power_path) as table:
        rows = csv.reader(table, delimiter="\t")
        next(rows)
        for row in rows:
            power[row[0]] = float(row[5])
            masters[row[0]] = row[1]

    terminals = defaultdict(list)
    reported = []
    with open(pins_path) as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            name = row[0].replace("\\", "")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            terminals[name].append((x, y))
            reported.append((volts if net == "VSS" else SUPPLY - volts, name, x, y))

    cells = []
    links = np.zeros(len(LINK_Y))
    for name, points in terminals.items():
        master = masters.get(name, "")
        if master == "fhg_link":
            y = points[0][1]
            links[min(range(len(LINK_Y)), key=lambda k: abs(LINK_Y[k] + LINK_SIZE[1] / 2 - y))] = link_watts / SUPPLY
            continue
        amps = power.get(name, 0.0) / SUPPLY / len(points)
        # macros reach TopMetal1 through their own Metal5 straps, not through a cell rail
        rail = 1.0 if master.startswith("sg13g2_") else 0.0
        cells.extend((x, y, amps, rail) for x, y in points)
    return np.array(cells), links, max(reported)


def spread_macros(mesh, cells):
    # an SRAM takes its current through every strap above it
    straps = [s.center for s in mesh.tm1 if s.kind == "east" and SRAM_X[0] <= s.center <= SRAM_X[1]]
    macro = cells[:, 3] == 0
    spread = [(x, y, amps / len(straps), 0.0) for _, y, amps, _ in cells[macro] for x in straps]
    return np.vstack([cells[~macro], np.array(spread).reshape(-1, 4)])


def attach(mesh, cells):
    straps = [s for s in mesh.tm1 if s.kind != "pin" and len(s.points)]
    x, y = cells[:, 0], cells[:, 1]
    left = np.full(len(cells), -1)
    right = np.full(len(cells), -1)
    left_x = np.full(len(cells), -np.inf)
    right_x = np.full(len(cells), np.inf)
    for index, strap in enumerate(straps):
        covers = (y >= strap.low) & (y <= strap.high)
        nearer = covers & (strap.center <= x) & (strap.center > left_x)
        left[nearer] = index
        left_x[nearer] = strap.center
        nearer = covers & (strap.center > x) & (strap.center < right_x)
        right[nearer] = index
        right_x[nearer] = strap.center

    # a partition or an SRAM cuts the rail; the short rails east of the SRAMs keep their nearest strap
    nearest = np.where(x - left_x <= right_x - x, left, right)
    for x0, y0, x1, y1 in blocked():
        inside = (y >= y0) & (y <= y1) & (cells[:, 3] > 0)
        left[inside & (left_x < x1) & (x0 < x)] = -1
        right[inside & (x < x1) & (x0 < right_x)] = -1
    orphan = (left < 0) & (right < 0)
    left[orphan] = nearest[orphan]
    return straps, left, right


def rail_drop(key, position, span, amps):
    # drop along a rail fed at both ends (span) or from one end (infinite span)
    order = np.lexsort((position, key))
    ordered_key = key[order]
    starts = np.r_[0, np.flatnonzero(np.diff(ordered_key)) + 1]
    ends = np.r_[starts[1:], len(order)]
    segment = np.repeat(np.arange(len(starts)), ends - starts)

    def within(values):
        total = np.r_[0.0, np.cumsum(values)]
        before = total[starts][segment]
        return total[1:] - before, total[ends][segment] - before

    p = position[order]
    moment, moment_all = within(amps[order] * p)
    current, current_all = within(amps[order])
    ratio = np.where(np.isinf(span[order]), 0.0, p / span[order])
    drop = np.empty(len(order))
    drop[order] = METAL1 / RAIL * ((1 - ratio) * moment + p * (current_all - current) - ratio * (moment_all - moment))
    return drop


def share_loads(mesh, cells):
    straps, left, right = attach(mesh, cells)
    x, y, amps, on_rail = cells.T
    centre = np.array([s.center for s in straps] + [np.nan])
    stack = np.array([s.stack for s in straps] + [np.nan])
    both = (left >= 0) & (right >= 0)
    span = np.where(both, centre[right] - centre[left], np.inf)
    weight = np.where(both, (x - centre[left]) / span, (left < 0).astype(float))
    near = np.where(left >= 0, left, right)
    position = np.where(both, x - centre[left], np.abs(x - centre[near]))

    rail = np.round((y - CORE[1]) / ROW).astype(int)
    pairs = np.column_stack([np.where(both, left, near), np.where(both, right, -1 - (x > centre[near])), rail])
    _, key = np.unique(pairs, axis=0, return_inverse=True)
    local = rail_drop(key.ravel(), position, span, amps * on_rail)

    # the via stack under each strap carries its share of both rail segments beside it
    stacks = defaultdict(float)
    for strap, row, amps_rail in ((left, rail, amps * on_rail * (1 - weight)), (right, rail, amps * on_rail * weight)):
        for k, r, a in zip(strap, row, amps_rail):
            if k >= 0 and a > 0:
                stacks[(k, r)] += a
    for strap, portion in ((left, 1 - weight), (right, weight)):
        volts = np.array([stacks.get((k, r), 0.0) * stack[k] if k >= 0 else 0.0 for k, r in zip(strap, rail)])
        local += portion * volts
    return straps, left, right, weight, local * on_rail


def blocked():
    links = [(LINK_X, y, LINK_EAST, y + LINK_SIZE[1]) for y in LINK_Y]
    return links + [(SRAM_X[0], low, SRAM_X[1], high) for low, high in SRAM_Y]


# segments

def analyse(grid, net, cells, links, tied):
    straps, taps = GRIDS[grid](net)
    mesh = Mesh(net, straps, taps, tied)
    cells = spread_macros(mesh, cells)
    tm1, left, right, weight, local = share_loads(mesh, cells)

    load = np.zeros(len(mesh.ids))
    grid_drop = np.zeros(len(cells))
    shares = [(index, strap, side, portion) for index, strap in enumerate(tm1)
              for side, portion in ((left, 1 - weight), (right, weight))]
    for index, strap, side, portion in shares:
        mine = side == index
        if not mine.any():
            continue
        position = np.clip(cells[mine, 1], strap.points[0], strap.points[-1])
        upper = np.clip(np.searchsorted(strap.points, position), 1, len(strap.points) - 1)
        low, high = strap.points[upper - 1], strap.points[upper]
        along = (position - low) / np.maximum(high - low, 1e-9)
        nodes_low = np.array([mesh.node(strap, p) for p in low])
        nodes_high = np.array([mesh.node(strap, p) for p in high])
        amps = cells[mine, 2] * portion[mine]
        load += np.bincount(nodes_low, amps * (1 - along), len(load))
        load += np.bincount(nodes_high, amps * along, len(load))
    for nodes, amps in zip(mesh.links, links):
        load[nodes] += amps / len(nodes)
    drop = mesh.solve(load)

    for index, strap, side, portion in shares:
        mine = side == index
        if mine.any():
            values = np.array([drop[mesh.node(strap, p)] for p in strap.points])
            grid_drop[mine] += portion[mine] * np.interp(cells[mine, 1], strap.points, values)
    total = grid_drop + local

    # the path: on either edge the tap nearest the column over the east region, the east strap
    # nearest that tap, the TopMetal2 strap nearest the row, across to the cell's strap
    east = [s for s in mesh.tm1 if s.kind == "east"]
    candidates = []
    for edge in (min, max):
        tap_y = edge(y for _, y, _ in mesh.sources)
        tap_x = min(x for x, y, _ in mesh.sources if y == tap_y and x > LINK_EAST)
        column_side = min(east, key=lambda s: abs(s.center - tap_x))
        feed = min((s for s in mesh.tm2 if s.low <= tap_x <= s.high and s.kind in ("pad", "bar")),
                   key=lambda s: abs(s.center - tap_y))
        entry = drop[mesh.node(feed, tap_x)]
        bar_end = drop[mesh.node(feed, min(max(column_side.center, feed.low), feed.high))]
        top = min(max(feed.center, column_side.low), column_side.high)
        candidates.append((drop[mesh.node(column_side, top)], entry, bar_end, id(column_side), column_side))
    strap_top, tap_entry, bar_end, _, column_side = max(candidates)

    def segments(cell):
        y = cells[cell, 1]
        home = tm1[left[cell] if weight[cell] < 0.5 else right[cell]]
        across = min((s for s in mesh.tm2 if s.kind == "strap" and s.low <= home.center <= s.high
                      and s.low <= column_side.center <= s.high), key=lambda s: abs(s.center - y))
        height = min(max(across.center, column_side.low), column_side.high)
        strap_height = drop[mesh.node(column_side, height)]
        far_end = drop[mesh.node(across, min(max(home.center, across.low), across.high))]
        return [
            ("tap", tap_entry + strap_top - bar_end),
            ("TopMetal2 from tap to strap", bar_end - tap_entry),
            ("TopMetal1 down the strap", strap_height - strap_top),
            ("TopMetal2 across", far_end - strap_height),
            ("entry into the local strap", grid_drop[cell] - far_end),
            ("Metal1 and via stack", local[cell]),
        ]

    link_drop = [drop[nodes].max() for nodes in mesh.links]
    first, second = np.array(mesh.first), np.array(mesh.second)
    amps = (drop[second] - drop[first]) / np.array(mesh.resistance)
    tap_amps = [(x, y, amps[first == node].sum() - amps[second == node].sum()) for x, y, node in mesh.sources]
    return cells, total, segments, link_drop, len(mesh.ids), tap_amps


def report(title, total, cells, cell, segments):
    print(f"  {title}: {total[cell] * 1e3:.3f} mV ({total[cell] / SUPPLY * 100:.3f}%) "
          f"at ({cells[cell, 0]:.1f}, {cells[cell, 1]:.1f} um)")
    for label, volts in segments(cell):
        print(f"    {label:30s} {volts * 1e3:8.3f} mV {volts / SUPPLY * 100:7.3f}%")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's grid by segment")
    parser.add_argument("net", choices=("VDD", "VSS"))
    parser.add_argument("--power", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--pins", required=True, help="the run's NET.voltage.csv, for the pin positions")
    parser.add_argument("--link-watts", type=float, default=0.019684, help="power of one partition")
    parser.add_argument("--grid", choices=sorted(GRIDS) + ["both"], default="both")
    parser.add_argument("--untied", action="store_true", help="spread each partition's current over its pins")
    args = parser.parse_args()

    cells, links, reported = read_loads(args.net, args.power, args.pins, args.link_watts)
    run_drop, run_cell, run_x, run_y = reported
    print(f"{args.net}: {cells[:, 2].sum() * SUPPLY * 1e3 + links.sum() * SUPPLY * 1e3:.1f} mW, "
          f"partitions {'untied' if args.untied else 'tied to their pins'}")
    print(f"run: worst {run_drop * 1e3:.3f} mV ({run_drop / SUPPLY * 100:.3f}%) "
          f"at {run_cell} ({run_x:.1f}, {run_y:.1f} um)")

    grids = list(GRIDS) if args.grid == "both" else [args.grid]
    for grid in grids:
        placed, total, segments, link_drop, nodes, tap_amps = analyse(grid, args.net, cells, links, not args.untied)
        worst = int(np.argmax(total))
        print(f"\n{grid} ({nodes} nodes)")
        report("worst", total, placed, worst, segments)
        if grid == "run14":
            print(f"    model against run {(total[worst] / run_drop - 1) * 100:+.1f}%")
        there = int(np.argmin(np.hypot(placed[:, 0] - run_x, placed[:, 1] - run_y)))
        if there != worst:
            report("at the run's worst point", total, placed, there, segments)
        for index, volts in enumerate(link_drop):
            print(f"  u_link{index} pins {volts * 1e3:8.3f} mV {volts / SUPPLY * 100:7.3f}%")
        for x, y, amps in tap_amps:
            print(f"  tap at ({x:.0f}, {y:.0f} um) {amps * 1e3:7.2f} mA")


if __name__ == "__main__":
    main()
