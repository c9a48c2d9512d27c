source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Last routed step of the partition's ECO. The SRAM output pins keep 64 fF
# of load at most, and a rerouted read-data net can grow past it, so each
# such pin gets a buffer beside it as in the release's own flow. Any net left
# without wires is routed again.
read_stage $::env(CLOSE_IN) slow
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
read_spef $out/reports/$::env(CLOSE_IN).slow.spef
set block [ord::get_db_block]

set shapes_before [net_shapes]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
global_route -start_incremental

report_check_types -max_capacitance -violators > $out/reports/close_capacitance.rpt
set file [open $out/reports/close_capacitance.rpt]
set pins {}
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram} continue
  lappend pins [$inst findITerm $pin_name]
}
close $file

set strong [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach pin $pins {
  set net [$pin getNet]
  incr added
  set buffer [odb::dbInst_create $block $strong eco_sync_sram_buffer_$added]
  set branch [odb::dbNet_create $block eco_sync_sram_net_$added]
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin} continue
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  # just outside the macro edge that carries the pin
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$macro yMin] - 6000 : [$macro yMax] + 2000}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "close: [[$pin getInst] getName]/[[$pin getMTerm] getName] drives eco_sync_sram_buffer_$added"
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets with two or more pins and no wires
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    if {$pins >= 2} { lappend found $net }
  }
  return $found
}

puts "close: $added SRAM pins buffered"
reroute_changed $shapes_before $out/reports/close_drc.rpt

# The incremental global route gave no guide to one new net of the patch
# (eco_sync_net_3, 320 um long), so it stayed without wires. A plain global
# route of the routed database routes only the nets that have none.
set unrouted [unrouted_nets]
puts "close: [llength $unrouted] nets without wires: [lmap net $unrouted {$net getName}]"
if {[llength $unrouted]} {
  global_route
  route_bounded $out/reports/close_drc.rpt
}
set left [unrouted_nets]
if {[llength $left]} {
  error "close: [llength $left] nets still without wires: [lmap net $left {$net getName}]"
}
puts "close: [check_antennas] antenna violations"

write_stage $::env(CLOSE_OUT)
