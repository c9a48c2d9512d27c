# five staggered copies of one 25 MHz shift clock from the chip's test clock
# controller, rising 8 ns apart; they are one clock, so every path between
# groups is timed
create_clock -name scan_clk_top -period 40.0 -waveform {0 20} [get_ports scan_clk_top]
create_clock -name scan_clk_link0 -period 40.0 -waveform {8 28} [get_ports scan_clk_link0]
create_clock -name scan_clk_link1 -period 40.0 -waveform {16 36} [get_ports scan_clk_link1]
create_clock -name scan_clk_link2 -period 40.0 -waveform {24 44} [get_ports scan_clk_link2]
create_clock -name scan_clk_link3 -period 40.0 -waveform {32 52} [get_ports scan_clk_link3]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift; test_mode also holds the BIST mode gate and the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the clock muxes select the shift clocks, so the functional clock ports reach
# nothing; they are held for the analysis only
set_case_analysis 0 [get_ports {core_clk axil_aclk}]

# the partitions tie the K flags of bytes 1 to 3 low; only byte 0 carries K28.5
set_case_analysis 0 [get_pins {u_link*/cpri_tx_k[1] u_link*/cpri_tx_k[2] u_link*/cpri_tx_k[3]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk axil_aclk scan_clk_*}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set top_group [at_mean_arrival scan_clk_top]

# scan ports, 16 ns on their group's shift clock: chains 3 to 0 on the top,
# 4N+7 to 4N+4 in partition N
set_input_delay {*}$top_group -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$top_group -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$top_group -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$top_group -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
# Where a partition is read by its views, its registers are reached through
# its clk pin and the views carry the tree inside it in their arcs. Its
# group's budgets then count from the arrival at that pin: at_mean_arrival
# leaves macros out and would count from the ideal edge, some 3 ns ahead of
# any partition register. Read flat, the partition's own registers give the
# mean.
foreach index {0 1 2 3} {
  if {[get_property [get_cells u_link$index] is_hierarchical]} {
    set group [at_mean_arrival scan_clk_link$index]
  } else {
    set group [list -clock scan_clk_link$index -reference_pin [get_pins u_link$index/clk]]
  }
  set bits {}
  foreach bit {4 5 6 7} { lappend bits [expr {4 * $index + $bit}] }
  set group_inputs [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
  set group_outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
  set_input_delay {*}$group -max 16.0 $group_inputs
  set_input_delay {*}$group -min 0.0 $group_inputs
  set_output_delay {*}$group -max 16.0 $group_outputs
  set_output_delay {*}$group -min 0.0 $group_outputs
}

# Functional ports keep their functional budgets on the top's shift clock, the
# base copy that the chip's controller staggers. On a partition's own copy a
# CPRI input counted from its clk pin, and the D-pin hold of the scan flops
# behind it, a check that the kit's Liberty keeps while scan_en selects the
# scan input, needed more delay than the functional setup there allowed.
set cpri_inputs [get_ports cpri*_rx_*]
set cpri_outputs [get_ports cpri*_tx_*]
set_input_delay {*}$top_group -max 2.9 $cpri_inputs
set_input_delay {*}$top_group -min 0.0 $cpri_inputs
set_output_delay {*}$top_group -max 2.9 $cpri_outputs
set_output_delay {*}$top_group -min 0.0 $cpri_outputs
set stream_inputs [get_ports {m_axis_ul_tready s_axis_dl_tdata* s_axis_dl_tkeep* s_axis_dl_tlast s_axis_dl_tuser s_axis_dl_tvalid}]
set stream_outputs [get_ports {m_axis_ul_tdata* m_axis_ul_tkeep* m_axis_ul_tlast m_axis_ul_tvalid s_axis_dl_tready}]
set_input_delay {*}$top_group -max 3.25 $stream_inputs
set_input_delay {*}$top_group -min 0.0 $stream_inputs
set_output_delay {*}$top_group -max 3.25 $stream_outputs
set_output_delay {*}$top_group -min 0.0 $stream_outputs
set_input_delay {*}$top_group -max 7.2 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$top_group -min 0.0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$top_group -max 7.2 [get_ports {s_axil_*} -filter "direction == output"]
set_output_delay {*}$top_group -min 0.0 [get_ports {s_axil_*} -filter "direction == output"]

# asynchronous resets, each into its own two-flop synchronizer: they arrive at
# any time, and the path to the first stage keeps its functional bound
set_input_delay -clock scan_clk_top 0.0 [get_ports {core_rst_n axil_aresetn}]
# the core reset reaches its synchronizer within one core period
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports core_rst_n]
# the AXI4-Lite reset reaches its synchronizer within one AXI4-Lite period
set_max_delay 14.4676 -ignore_clock_latency -from [get_ports axil_aresetn]
# the resets are asynchronous, so their hold check means nothing
set_false_path -hold -from [get_ports {core_rst_n axil_aresetn}]
