"""Compares two GDS files of the top layer by layer.

    klayout -zz -r eco/sat_2_1/gds_xor.py -rd before=A.gds -rd after=B.gds -rd report=OUT.txt

The top cell's own shapes and its via cells (VIA_*) are XORed on every layer,
and its other instances (cell and placement) are compared as sets, since a
changed, added or moved cell shows there.
Prints one line a layer that differs and fails on a layer outside the
metal and via layers.
"""

import sys
import pya

before_path = globals().get("before")
after_path = globals().get("after")
report_path = globals().get("report")
if not before_path or not after_path or not report_path:
    print("gds_xor: before, after and report are required")
    sys.exit(1)

# IHP SG13G2 metal and via layers by GDS number
ROUTING = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2",
           19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"}

layouts = []
for path in (before_path, after_path):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
tops = [layout.top_cell() for layout in layouts]
if tops[0].name != tops[1].name:
    print(f"gds_xor: top cells differ, {tops[0].name} and {tops[1].name}")
    sys.exit(1)

lines = []
failed = False
keys = {}
for index, layout in enumerate(layouts):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        keys.setdefault((info.layer, info.datatype), [None, None])[index] = layer
for (number, datatype), (first, second) in sorted(keys.items()):
    regions = []
    for layout, top, layer in zip(layouts, tops, (first, second)):
        if layer is None:
            regions.append(pya.Region())
            continue
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells("VIA_*")
        shapes.select_cells(top.name)
        regions.append(pya.Region(shapes))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    name = ROUTING.get(number, "not a routing layer")
    lines.append(f"gds_xor: layer {number}/{datatype} ({name}) differs, {difference.count()} polygons, {difference.area() * layouts[0].dbu ** 2:.1f} um2")
    if number not in ROUTING:
        failed = True


def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA_"):
            continue
        found.add((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
    return found


placed = [placements(layout, top) for layout, top in zip(layouts, tops)]
removed = placed[0] - placed[1]
added = placed[1] - placed[0]
lines.append(f"gds_xor: {len(placed[0])} instances before, {len(placed[1])} after, {len(removed)} removed or moved, {len(added)} added or moved")
if removed or added:
    failed = True
    for entry in sorted(removed)[:5] + sorted(added)[:5]:
        lines.append(f"gds_xor: instance differs: {entry}")
lines.append(f"gds_xor: {'FAIL' if failed else 'PASS'} only metal and via layers differ" if not failed else "gds_xor: FAIL a layer outside metal and vias, or an instance, differs")
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
