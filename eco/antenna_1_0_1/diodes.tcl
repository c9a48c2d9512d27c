source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Release 1.0's routed and filled top, with a diode beside each gate that the
# stricter antenna deck finds over the rule, and only the touched nets routed
# again. Every cell of the start keeps its place.
set_thread_count 8
read_db $::env(START)
read_libraries slow
set_dont_use $dont_use
set_layer_parasitics
set block [ord::get_db_block]
set units [$block getDefUnits]
file mkdir $out/reports

# the filler gives way where a diode goes, and comes back at the end
remove_fillers
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set shapes_before [net_shapes]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental

# A diode starts on the gate's own cell, or for an SRAM just outside the
# macro's edge beside the pin, and legalizing takes it to the nearest free
# site; it joins the net there, on the lowest metal the router gives it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes {}
set file [open $::env(GATES)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  lassign $line name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no connected pin $name/$pin" }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set edge [$inst getBBox]
    set y [expr {abs($y - [$edge yMin]) < abs($y - [$edge yMax]) ? [$edge yMin] - $row_height : [$edge yMax]}]
  }
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[llength $diodes]]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  puts [format "eco: diode [$diode getName] on net %s beside %s/%s" [[$iterm getNet] getName] $name $pin]
}
close $file
global_connect
detailed_placement
foreach diode $diodes {
  lassign [$diode getLocation] x y
  puts [format "eco: [$diode getName] placed at (%.2f, %.2f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

reroute_changed $shapes_before $out/reports/eco_route_drc.rpt
check_antennas

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out/final.odb.tmp
file rename -force $out/final.odb.tmp $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
