include = "signoff/fhg_link.limits.toml"
design = "designs/fhg_link.json"

[files]
synth = "build/fhg_link/synth.v"
odb = "build/fhg_link/final.odb"
gds = "build/fhg_link/final.gds"

# Chip integration placed release 1.2's abstract, so release 2.0 keeps its
# pins where release 1.2's floorplan put them.
[frozen]
start = "build/release_1_2/build/fhg_link/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is built again from its sources at every stage, and keeps only the ports, pins, pin order and outline of release 1.2, which chip integration has placed"

# A link is published only once its hyperframe is confirmed, one hyperframe
# after its first K28.5, so the window starts where the workload prints that
# every link is in sync and summed.
[power]
from_ns = "synced_ns"

[[mode]]
name = "func"
sdc = ["constraints/fhg_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhg_link_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fhg_link_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["cpri_tx_k[1]", "cpri_tx_k[2]", "cpri_tx_k[3]"]
reason = "the control word carries its only K character (K28.5) in byte 0, so the K flags of bytes 1 to 3 are always 0 (interface manual, section CPRI basic frame)"

[[allow]]
what = "unread_input"
names = ["cpri_rx_k[1]", "cpri_rx_k[2]", "cpri_rx_k[3]"]
reason = "only byte 0 of a received word can hold K28.5 (interface manual, section CPRI basic frame), so the deframer never reads the K flags of bytes 1 to 3"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "cpri*"
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20
