source [file join [file dirname [info script]] setup.tcl]

set_thread_count [dict get {fhg_link 4 fhg_top 8} $level]
source [file join [file dirname [info script]] figures.tcl]

# The post-route repair routes hundreds of nets again, and some come back
# longer than repair assumed. At the top of run 13 a broadcast net to the
# partitions behind an sg13g2_buf_2 read 0.44 pF and 1.4 ns of slew and missed
# setup by 0.89 ns. On the extracted wires, each buffer that drives a net over
# its slew or load limit becomes an sg13g2_buf_8 in place, hold misses are
# repaired, and only the nets that changed are routed again.
read_stage $::env(ROUTE_IN) {slow fast}

# the partition passes sign-off without this stage (run 12), and its views
# serve the top as they are
if {$level eq "fhg_link"} {
  write_stage $::env(ROUTE_OUT)
  exit
}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
read_spef -corner slow $out/reports/$::env(ROUTE_IN).slow.spef
read_spef -corner fast $out/reports/$::env(ROUTE_IN).fast.spef
report_stage "before the routed ECO"

# the same routing resources as the global-route stage
set block [ord::get_db_block]
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
  foreach layer {Metal4 Metal5 TopMetal1} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}
set shapes_before [net_shapes]
global_route -start_incremental

set strong [[ord::get_db] findMaster sg13g2_buf_8]
set resized {}
foreach check {max_slew max_capacitance} {
  report_check_types -$check -violators > $out/reports/eco_$check.rpt
  set file [open $out/reports/eco_$check.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [set pin [$inst findITerm $pin_name]] eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      [$driver getInst] swapMaster $strong
      dict set resized [[$driver getInst] getName] 1
    }
  }
  close $file
}
puts "route: [dict size $resized] buffers on nets over a limit made sg13g2_buf_8"

repair_timing -hold -hold_margin 0.0 -max_buffer_percent 2
detailed_placement
set rerouted 0
dict for {name shape} [net_shapes] {
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shape} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "route: $rerouted nets routed again"
global_route -end_incremental -allow_congestion
if {$rerouted > 0} {
  route_bounded $out/reports/route_drc.rpt
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    route_bounded $out/reports/route_drc.rpt
  }
}
check_antennas

write_stage $::env(ROUTE_OUT)
