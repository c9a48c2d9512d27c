#!/usr/bin/env python3
"""Name the macro pin that each violating gate inside a macro is joined to.

usage: antenna_gates.py GDS TOPCELL VIOLATIONS.tsv OUT.tsv MACRO.lef...
"""
import re
import sys
import time

import klayout.db as db

# Metal1 to TopMetal2 with their vias, joined in the antenna deck's order
STACK = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]
PIN_TEXT = 25


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def read_macros(paths):
    macros = {}
    for path in paths:
        name, block, pins = None, False, set()
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, block, pins = words[1], False, set()
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and words[:1] == ["PIN"]:
                    pins.add(words[1])
                elif name and words == ["END", name]:
                    if block:
                        macros[name] = pins
                    name = None
    return macros


class MacroNets:
    """The connectivity of one macro cell's own layout, extracted once."""

    def __init__(self, layout, cell):
        self.layout = layout
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        self.l2n.threads = 4

        def layer(number, datatype=0):
            return self.l2n.make_polygon_layer(layout.layer(number, datatype), f"{number}/{datatype}")

        activ, gatpoly, cont = layer(1), layer(5), layer(6)
        psd, nsd_block = layer(14), layer(7, 21)
        self.gate = activ & gatpoly
        poly_on_field = gatpoly - activ
        diode = ((activ - gatpoly) - (psd + nsd_block)) + ((activ - gatpoly) & psd)
        for name, region in (("gate", self.gate), ("poly_on_field", poly_on_field), ("diode", diode)):
            self.l2n.register(region, name)
        self.metals = {number: layer(number) for number in STACK}

        for region in [self.gate, poly_on_field, diode, cont] + list(self.metals.values()):
            self.l2n.connect(region)
        self.l2n.connect(poly_on_field, self.gate)
        for region in (self.gate, poly_on_field, diode):
            self.l2n.connect(region, cont)
        below = cont
        for number in STACK:
            self.l2n.connect(below, self.metals[number])
            below = self.metals[number]
        self.l2n.extract_netlist()

        # pins are the labels of the macro cell itself; its subcells label
        # internal nodes too
        self.labels = []
        for number in STACK:
            index = layout.find_layer(number, PIN_TEXT)
            if index is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                self.labels.append((number, shape.text_string, shape.text.position()))

    def pins_at(self, point):
        """Labels of the macro pins on the net of the gate at a point of the cell."""
        path = []
        net = self.l2n.probe_net(self.gate, point, path)
        if net is None:
            return None

        # A net inside a subcell has no pin there when nothing above touches
        # it, though a label of the macro cell can still lie on it. The net is
        # followed up while it has pins, and the labels are moved into the
        # circuit where it stops.
        while path:
            pins = list(net.each_pin())
            if not pins:
                break
            net = path.pop().net_for_pin(pins[0].pin_id())
        into_net = db.ICplxTrans()
        for subcircuit in path:
            into_net = into_net * db.ICplxTrans(subcircuit.trans, self.layout.dbu)
        into_net = into_net.inverted()

        found = set()
        shapes = {}
        for number, text, position in self.labels:
            if number not in shapes:
                shapes[number] = self.l2n.shapes_of_net(net, self.metals[number], True)
            spot = db.Box(into_net * position, into_net * position).enlarged(1)
            if not shapes[number].interacting(db.Region(spot)).is_empty():
                found.add(text)
        return sorted(found)


def lef_name(label):
    return re.sub(r"<(\d+)>$", r"[\1]", label)


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    gds, topcell, violations, out_path = sys.argv[1:5]
    start = time.time()
    macros = read_macros(sys.argv[5:])
    if not macros:
        fail(f"no block macro in {' '.join(sys.argv[5:])}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        fail(f"no cell {topcell} in {gds}")
    gatpoly = layout.find_layer(5, 0)
    if gatpoly is None:
        fail(f"no GatPoly in {gds}")

    rows = []
    with open(violations) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"violation line not understood: {line.strip()}")
            rows.append(fields)

    extracted = {}
    traced = {}
    errors = []
    for fields in rows:
        x, y = float(fields[2]), float(fields[3])
        if (x, y) in traced:
            continue
        traced[(x, y)] = None
        point = db.DPoint(x, y).to_itype(layout.dbu)

        # the gate's polygons and the cells that hold them
        holders = set()
        search = db.RecursiveShapeIterator(layout, top, gatpoly, db.Box(point, point).enlarged(1))
        while not search.at_end():
            if search.shape().polygon.transformed(search.trans()).inside(point):
                trans = db.ICplxTrans()
                for element in search.path():
                    trans = trans * element.specific_cplx_trans()
                    cell = layout.cell(element.cell_inst().cell_index)
                    master = re.sub(r"\$\d+$", "", cell.name)
                    if master in macros:
                        holders.add((cell.cell_index(), master, trans.disp.to_dtype(layout.dbu), trans.inverted() * point))
                        break
                else:
                    holders.add(None)
            search.next()
        if not holders:
            errors.append(f"no GatPoly at the gate at ({x}, {y})")
            continue
        if len(holders) > 1:
            errors.append(f"the gate at ({x}, {y}) lies in more than one cell")
            continue
        holder = holders.pop()
        if holder is None:
            traced[(x, y)] = "-"
            continue

        index, master, origin, local = holder
        macro = f"{master} with its origin at ({origin.x:.2f}, {origin.y:.2f})"
        if index not in extracted:
            extracted[index] = MacroNets(layout, layout.cell(index))
        labels = extracted[index].pins_at(local)
        if labels is None:
            errors.append(f"no gate of {macro} at ({x}, {y})")
            continue
        if not labels:
            errors.append(f"the gate at ({x}, {y}) inside {macro} reaches no pin of the macro in its layout")
            continue
        if len(labels) > 1:
            errors.append(f"the gate at ({x}, {y}) inside {macro} reaches {len(labels)} pins of the macro"
                          f" in its layout ({', '.join(labels)}), not one")
            continue
        pin = lef_name(labels[0])
        if pin not in macros[master]:
            errors.append(f"the gate at ({x}, {y}) inside {macro} reaches label {labels[0]}, which is no LEF pin")
            continue
        traced[(x, y)] = pin
        print(f"antenna: gate at ({x}, {y}) inside {macro} is on its pin {pin}")

    for message in errors:
        print(f"antenna: FAIL {message}")
    if errors:
        sys.exit(1)
    # each violation with the traced pin, or "-" outside every macro
    with open(out_path, "w") as out:
        for fields in rows:
            out.write("\t".join(fields + [traced[(float(fields[2]), float(fields[3]))]]) + "\n")
    print(f"antenna: {len(traced)} gates, {sum(pin != '-' for pin in traced.values())} of them inside macros"
          f" traced in {len(extracted)} macro layouts, {time.time() - start:.1f} s")


main()
