"""Write the partition's pin antenna areas into its abstract.

usage: openroad -python -no_init -exit flow/abstract_antenna.py
with DB (the routed partition), LEF_IN (write_abstract_lef's view) and LEF_OUT.
"""
import os
import sys

import odb


def fail(message):
    print(f"abstract: FAIL {message}")
    sys.exit(1)


def total(pairs):
    return sum(area for area, _ in pairs)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()

# gate and diffusion area behind each pin, from the kit's pin models of the
# cells on the pin's net inside the partition
areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate, diffusion, gates, drivers = 0.0, 0.0, 0, 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        # a diode inside counts only from the layer that joins it, which the
        # view cannot say, so it is left out and the top protects the pin itself
        if master.getType() == "CORE_ANTENNACELL":
            continue
        if mterm.getIoType() == "INPUT":
            if not mterm.hasDefaultAntennaModel():
                fail(f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()}) has no gate area")
            gate += total(mterm.getDefaultAntennaModel().getGateArea())
            gates += 1
        elif mterm.getIoType() == "OUTPUT":
            diffusion += total(mterm.getDiffArea())
            drivers += 1
    areas[bterm.getName()] = (bterm.getIoType(), gate, diffusion, gates, drivers)

# the pin's own layer, as the kit's cell views give it
text = open(os.environ["LEF_IN"]).read()
out = []
pin, direction, written = None, None, 0
for line in text.splitlines():
    words = line.split()
    if words[:1] == ["PIN"]:
        pin, direction = words[1], None
    elif pin and words[:1] == ["DIRECTION"]:
        direction = words[1]
    elif pin and words[:1] == ["LAYER"] and direction and pin in areas:
        io_type, gate, diffusion, gates, drivers = areas[pin]
        layer = words[1]
        indent = " " * 4
        block_lines = []
        if diffusion > 0:
            block_lines.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0:
            block_lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            block_lines.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        # above PORT, where the kit's views put them
        port = len(out) - 1
        while out[port].strip() != "PORT":
            port -= 1
        out[port:port] = block_lines
        written += 1
        direction = None
    elif pin and words == ["END", pin]:
        pin = None
    out.append(line)

if written != len(areas):
    fail(f"antenna areas for {written} of {len(areas)} signal pins of the view")
# an input that nothing inside reads has no gate; any other pin without its
# area means the query missed a cell
unread = [name for name, values in areas.items() if values[0] == "INPUT" and values[3] == 0]
missing = [name for name, (io_type, gate, diffusion, gates, drivers) in areas.items()
           if (io_type == "INPUT" and gates and gate == 0) or (io_type == "OUTPUT" and diffusion == 0)]
if missing:
    fail(f"{len(missing)} pins with no gate or driver area behind them: {' '.join(missing[:10])}")
with open(os.environ["LEF_OUT"], "w") as lef:
    lef.write("\n".join(out) + "\n")

inputs = [values for values in areas.values() if values[0] == "INPUT" and values[3]]
outputs = [values for values in areas.values() if values[0] == "OUTPUT"]
print(f"abstract: antenna areas on {written} pins, inputs {min(v[1] for v in inputs):.4f} to "
      f"{max(v[1] for v in inputs):.4f} um2 of gate, outputs {min(v[2] for v in outputs):.4f} to "
      f"{max(v[2] for v in outputs):.4f} um2 of diffusion; inputs read by no cell: {' '.join(unread) or 'none'}")
