import os
import re
import sys

import pya

level = os.environ["LEVEL"]
gds = os.environ["GDS"]
lef = os.environ["LEF"]
name = os.path.basename(gds)


def verdict(problem, detail=""):
    if problem:
        print("handoff: read %s in KLayout: FAIL %s" % (name, problem))
        sys.exit(1)
    print("handoff: read %s in KLayout: PASS %s" % (name, detail))


for path in (gds, lef):
    if not os.path.exists(path):
        verdict("missing " + path)

# the macro's outline as the LEF gives it
with open(lef) as file:
    text = file.read()
macro = re.search(r"^MACRO %s\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(level), text, re.M | re.S)
if not macro:
    verdict("no SIZE of MACRO %s in %s" % (level, os.path.basename(lef)))
width, height = (float(value) for value in macro.groups())

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict(str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    verdict("top cells %s, not %s" % (" ".join(tops), level))
top = layout.top_cell()

# Compare in database units, so that rounding never hides a one-grid offset.
box = top.bbox()
outline = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
if box != outline:
    verdict("bounding box %s, the LEF gives %s" % (top.dbbox(), outline.to_dtype(layout.dbu)))

shapes = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes += cell.shapes(layer).size()
if top.child_instances() == 0 or shapes == 0:
    verdict("empty layout: %d instances, %d shapes" % (top.child_instances(), shapes))

verdict(None, "top cell %s, %g x %g um as the LEF, %d instances, %d shapes on %d layers"
        % (level, width, height, top.child_instances(), shapes, len(layout.layer_indexes())))
