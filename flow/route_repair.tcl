source [file join [file dirname [info script]] setup.tcl]

# detailed routing takes most of the top's run: eight threads there, four in
# the partition, pinned so that runs repeat
set_thread_count [dict get {fhg_link 4 fhg_top 8} $level]
source [file join [file dirname [info script]] figures.tcl]

# The routed wires read slower than the global route's estimate, most of all
# on nets that detour between the SRAM channels, so slew, setup and hold are
# repaired once more on extracted parasitics. Nets whose cells were added,
# resized or moved lose their wires and are routed again.
set source_stage $::env(ROUTE_IN)
read_stage $source_stage {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer

# parasitics from the extraction of the routed database
read_spef -corner slow $out/reports/$source_stage.slow.spef
read_spef -corner fast $out/reports/$source_stage.fast.spef
report_stage "detailed route"
# The partition's repair converges, and its sign-off passes with it (run 12).
# At the top it reroutes 800 nets or more, and the new buffers' wires detour
# around the SRAM column: run 13 went from +0.254 ns to -0.895 ns, and run 16
# from -0.024 ns to -1.493 ns with 2.9 ns of slew behind one repeater. The
# top's last misses are mended instead by the ECO stage, on few nets.
set setup_slack [sta::worst_slack_scene slow max]
set hold_slack [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
set repair [expr {$level eq "fhg_link"}]
puts [format "route: setup %.3f ns, hold %.3f ns on the routed wires, repair %s" \
  [expr {1e9 * $setup_slack}] [expr {1e9 * $hold_slack}] [expr {$repair ? "runs" : "skipped"}]]
if {$repair} {
  set shapes_before [net_shapes]
  global_route -start_incremental

  # A weak driver of a wire that detours around the SRAMs gets a strong buffer
  # beside it, which takes over every load. repair_design alone buffers along
  # the straight estimate of the route and leaves these slews as they were.
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  report_check_types -max_slew -violators > $out/reports/route_slew.rpt
  set file [open $out/reports/route_slew.rpt]
  set strengthened 0
  set buffered {}
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} continue
    if {[dict exists $buffered [$net getName]]} continue
    dict set buffered [$net getName] 1
    set inst [$driver getInst]
    incr strengthened
    set buffer [odb::dbInst_create $block $strong strong_buffer_$strengthened]
    set branch [odb::dbNet_create $block strong_net_$strengthened]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      $iterm disconnect
      $iterm connect $branch
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  close $file
  puts "route: $strengthened weak drivers buffered"
  global_connect

  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  # In flat timing (run 17) the top's clock tree drives the partition's clk
  # pin, and hold from g_skew[3].sram_word[1] to ul_rd_data[1] read 21 ps worse
  # than in the partition's own flow (-0.002 against +0.019 ns, fast). The
  # margin here is 0.08 ns so that the partition keeps that much in place.
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 15
  strengthen_sram_drivers
  detailed_placement
  reroute_changed $shapes_before $out/reports/route_drc.rpt
}
antenna_rounds $out/reports/route_drc.rpt 2
puts [format "route: hold buffers %.0f um2 of %.0f um2 cell area (%.1f%%)" [hold_buffer_area] [design_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [design_cell_area]}]]

write_stage $::env(ROUTE_OUT)
