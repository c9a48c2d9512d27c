source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]

read_stage 8_cts {slow fast}
set ::clock_tree_built 1
read_flow_constraints
file mkdir $out/reports
if {$level eq "fhg_top"} {
  source [file join [file dirname [info script]] partition_diodes.tcl]
}

# Metal2 and Metal3 keep spare capacity for pin access and the SRAM pins'
# escape. The SRAMs block Metal2 and Metal4 over their whole area, so nets
# between the partition's channels must detour through the east lane, and
# Metal4 and Metal5 keep their full capacity for that: with 0.15 on them the
# router left a few such nets across the SRAMs (310 overflow after 76 rounds).
# At the top, the stream port buffers crowd the strip east of the playout
# column, and 0.5 and 0.4 left overflow after 60 rounds; 0.3 on both routed
# in 19.
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set_global_routing_layer_adjustment Metal2 [dict get {fhg_link 0.5 fhg_top 0.3} $level]
set_global_routing_layer_adjustment Metal3 [dict get {fhg_link 0.4 fhg_top 0.3} $level]
# The SRAM's own Metal4 obstructions are stripes between its supply pins, not
# a full block. At the top the nets from the logic north of the playout column
# crossed g_playout3 on TopMetal1 and came down through those gaps to the pins
# below it, and the router could not clear their shorts to the supply pins
# (runs 11 and 12). Global routing gives the top's signals no capacity over the
# playout SRAMs, so they reach the channels through the lanes beside the column.
if {$level eq "fhg_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
    foreach layer {Metal4 Metal5 TopMetal1} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# slew, capacitance, setup and hold again on the routed estimate; only the
# nets that legalisation touched are routed again
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
strengthen_sram_drivers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
check_placement

# antenna diodes, then the figures that decide on detailed routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas
estimate_parasitics -global_routing
report_stage "global route after repair"
puts [format "route: hold buffers %.0f um2 of %.0f um2 cell area (%.1f%%)" [hold_buffer_area] [design_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [design_cell_area]}]]

# the worst paths in full, for reading when the gate below stops the run
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/reports/global_route_paths.rpt

# Detailed routing only with timing nearly met; global_route itself stops on
# any overflow. Clock-gate enables are listed apart and not held to the gate:
# their gates take the clock up to 1.4 ns ahead of the flops that drive the
# enable (the playout page gates at the top), which repair after routing and
# sign-off judge.
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/reports/global_route_hold.rpt
set setup_slack 1e9
set gate_slack 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
    set gate_slack [expr {min($gate_slack, $slack)}]
  } else {
    set setup_slack [expr {min($setup_slack, $slack)}]
  }
}
set hold_slack [expr {1e9 * min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
puts [format "route: setup %.3f ns at registers and ports, %.3f ns at clock-gate enables, hold %.3f ns at global route" \
  $setup_slack $gate_slack $hold_slack]
# The top reads -1.2 ns at three u_ecpri_rx.input_count registers behind the
# stream inputs on the global route's estimate, and routes on, so that
# repair on extracted parasitics and sign-off judge them.
set setup_floor [dict get {fhg_link -0.2 fhg_top -1.3} $level]
write_stage 9_0_global_route
if {$setup_slack < $setup_floor || $hold_slack < -0.2} {
  file copy -force $out/9_0_global_route.odb $out/9_0_global_route_stopped.odb
  error "global route not ready for detailed routing"
}
