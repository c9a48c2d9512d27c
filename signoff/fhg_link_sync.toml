include = "signoff/fhg_link.limits.toml"
name = "fhg_link_sync"
design = "build/eco/sync_1_1/src/designs/fhg_link.json"

# the patched RTL as the release's synthesis script maps it, and the
# partition after the functional ECO on release 1.0.1's routed database
[files]
synth = "build/eco/sync_1_1/fhg_link/synth.v"
odb = "build/eco/sync_1_1/fhg_link/final.odb"
gds = "build/eco/sync_1_1/fhg_link/final.gds"

# Release 1.1 replaces the cones of the deframer registers and clock-gate
# enables whose next state differs, adds its new registers to a scan chain
# and a clock leaf, and routes the changed nets again. Placement, netlist and
# clock tree change with it; the abstract that the top reads does not.
[frozen]
start = "build/fhg_link/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO of the deframer on release 1.0.1's routed partition, whose abstract stays as it is"

# Release 1.1 publishes a link only once its hyperframe is confirmed, one
# hyperframe after its first K28.5, so the window starts where the workload
# prints that every link is in sync and summed.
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
