include = "signoff/fhg_top.limits.toml"
design = "design.json"
patience = 4

# axil_aclk is core_clk divided by two outside the block, with rising edges
# aligned at the ports, and the SDC times the two together
related_clocks = [["core_clk", "axil_aclk"]]

[files]
synth = "build/fhg_top/synth.v"
odb = "build/fhg_top/hold/final.odb"
gds = "build/fhg_top/hold/final.gds"

# Chip integration placed release 1.2's top, so its pins stay where release
# 1.2's floorplan put them.
[frozen]
start = "build/release_1_2/build/fhg_top/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is built again from its sources at every stage, and keeps only the ports, pins, pin order and outline of release 1.2, which chip integration has placed"

[[mode]]
name = "func"
sdc = ["constraints/fhg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhg_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fhg_top_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fhg_link"
lef = "build/fhg_link/final_views/fhg_link.lef"
gds = "build/fhg_link/final.gds"
lib = { slow = "build/fhg_link/final_views/fhg_link_slow.lib", typical = "build/fhg_link/final_views/fhg_link_typ.lib", fast = "build/fhg_link/final_views/fhg_link_fast.lib" }
# The partition's power is its own run's. Named here, a missing report stops
# the check; found by search, a run of only some checks took none and read
# the top's 44.6 mW alone.
report = "build/signoff/fhg_link/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axil_aresetn"]
reason = "outside resets, asynchronous to both clocks; each passes a two-flop synchronizer of its own clock"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cpri*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["m_axis_ul_*", "s_axis_dl_*"]
modes = ["shift"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[allow]]
what = "constant_output"
names = ["m_axis_ul_tkeep[0]", "m_axis_ul_tkeep[1]", "m_axis_ul_tkeep[2]", "m_axis_ul_tkeep[3]", "m_axis_ul_tkeep[4]", "m_axis_ul_tkeep[5]"]
reason = "a message is 150 bytes in 19 beats, so every beat, the last (bytes 144 to 149) included, carries at least six bytes and tkeep[5:0] is always 1 (interface manual, section Packetizer)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (interface manual, section AXI4-Lite), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words decoded on address bits 11:2 (interface manual, section AXI4-Lite), so the byte offset is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where a chain passes from a later to an earlier clock branch; they open on the low phase of the shift clock and are transparent in function"

# A link is published only once its hyperframe is confirmed, one hyperframe
# after its first K28.5, so the window starts where the workload prints that
# every link is in sync and summed. The sources are the six TopMetal2 taps of
# each rail from the chip's ring, three north and three south, at the middle
# of each 20 x 4 um tap as the power grid script draws them; the
# check_floorplan script holds the two lists together.
[power]
from_ns = "synced_ns"
sources.VDD = [["TopMetal2", 1300.0, 2.0], ["TopMetal2", 1650.0, 2.0], ["TopMetal2", 2000.0, 2.0],
               ["TopMetal2", 740.0, 4242.94], ["TopMetal2", 1490.0, 4242.94], ["TopMetal2", 1990.0, 4242.94]]
sources.VSS = [["TopMetal2", 1340.0, 2.0], ["TopMetal2", 1690.0, 2.0], ["TopMetal2", 2040.0, 2.0],
               ["TopMetal2", 700.0, 4242.94], ["TopMetal2", 1450.0, 4242.94], ["TopMetal2", 1950.0, 4242.94]]

# A clipped sample that wins over a write to ALIGN_STATUS in the same cycle is
# no single-bit mutant, so it is planted as a patch, and the registers run
# must fail on it.
[[fault]]
patch = "tests/faults/set_priority.patch"
fails = "bench:run/test=registers"
