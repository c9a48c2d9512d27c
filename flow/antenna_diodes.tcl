source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(ANTENNA_IN) slow
set block [ord::get_db_block]
set units [$block getDefUnits]
file mkdir $out/reports

# filler gives way where a diode goes and comes back at the end
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr filled }
}
if {$filled} { remove_fillers }

# every other cell keeps its place while the diodes are legalized
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set shapes_before [net_shapes]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental

# gates the stricter deck found, each once
set gates {}
set file [open $::env(GATES)]
while {[gets $file line] >= 0} {
  if {[llength [split $line \t]] != 2} { error "gate line not understood: $line" }
  dict set gates $line 1
}
close $file
if {![dict size $gates]} { error "no gates in $::env(GATES)" }

# A diode starts on the gate's cell, or just outside a macro's or partition's
# edge beside the pin that reaches the gate, and legalizing takes it to the
# nearest free site.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes {}
foreach line [dict keys $gates] {
  lassign [split $line \t] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  if {$pin eq "-"} { error "a gate inside $name is on one of its own nets, which only its own flow can protect" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no connected pin $name/$pin" }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set edge [$inst getBBox]
    set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$edge xMin] - 2 * $diode_width}] }
      1 { set x [expr {[$edge xMax] + $diode_width}] }
      2 { set y [expr {[$edge yMin] - $row_height}] }
      3 { set y [$edge yMax] }
    }
  }
  set number [llength $diodes]
  while {[$block findInst antenna_diode_$number] ne "NULL"} { incr number }
  set diode [odb::dbInst_create $block $diode_master antenna_diode_$number]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  puts "antenna: diode [$diode getName] on net [[$iterm getNet] getName] beside $name/$pin"
}
global_connect
detailed_placement
foreach diode $diodes {
  lassign [$diode getLocation] x y
  puts [format "antenna: %s placed at (%.2f, %.2f)" [$diode getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set report $out/reports/antenna_route_drc.rpt
reroute_changed $shapes_before $report
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
  close $file
}
puts "antenna: [llength $diodes] diodes, $violations routing violations"
if {$violations} { error "routing violations after the diodes, see $report" }
check_antennas

if {$filled} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}
write_stage $::env(ANTENNA_OUT)
