source [file join [file dirname [info script]] setup.tcl]

set_thread_count [dict get {fhg_link 4 fhg_top 8} $level]
source [file join [file dirname [info script]] figures.tcl]

# The SRAM pins' own limits (0.595 ns of slew at an input, 64 fF at an
# output) are tighter than the flow's, and their nets run through the crowded
# channels, where rerouted nets detour. After the post-route repair, each pin
# still over its limit on the extracted wires gets a buffer beside it, and only
# those nets are routed again.
read_stage $::env(ROUTE_IN) {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
read_spef -corner slow $out/reports/$::env(ROUTE_IN).slow.spef
read_spef -corner fast $out/reports/$::env(ROUTE_IN).fast.spef
report_stage "post-route repair"

set block [ord::get_db_block]
set shapes_before [net_shapes]
global_route -start_incremental
# Sign-off extracts its own parasitics, which read up to 1% over the flow's
# on these pins (run 35: 64.43 fF against 64), so a pin within 5% of its limit
# counts as over it.
set pin_margin 0.05
set violators {}
report_check_types -max_slew -max_capacitance -max_count 1000000 -verbose -digits 5 > $out/reports/sram_pin_limits.rpt
set file [open $out/reports/sram_pin_limits.rpt]
set inst_name {}
set limit {}
foreach line [split [read $file] \n] {
  if {[regexp {^Pin (\S+)/(\S+) [\^v]} $line -> inst_name pin_name]} continue
  if {[regexp {^\s*max (?:slew|capacitance)\s+([-0-9.]+)\s*$} $line -> limit]} continue
  if {$inst_name eq {} || $limit eq {} || ![regexp {^\s*(?:slew|capacitance)\s+([-0-9.]+)\s*$} $line -> value]} continue
  if {$value > (1.0 - $pin_margin) * $limit} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $sram} {
      set pin [$inst findITerm $pin_name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set violators [$pin getNet] $pin 1
      }
    }
  }
  set inst_name {}
  set limit {}
}
close $file

# the pin's place just outside the macro edge that carries it
proc pin_place {pin} {
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
    set y [expr {[$macro yMin] - 6000}]
  } else {
    set y [expr {[$macro yMax] + 2000}]
  }
  return [list $x $y]
}

set strong [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
dict for {net pins} $violators {
  set driver [$net getFirstOutput]
  set sram_driven [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $sram}]

  # An output pin keeps only the buffer as its load. At an input, the pins
  # over the limit on one macro edge share one buffer.
  set groups {}
  if {$sram_driven} {
    dict set groups output [list $driver]
  } else {
    foreach pin [dict keys $pins] {
      lassign [pin_place $pin] x y
      dict lappend groups [list [[$pin getInst] getName] [expr {$y > [[[$pin getInst] getBBox] yMin]}]] $pin
    }
  }
  dict for {key group} $groups {
    incr added
    set buffer [odb::dbInst_create $block $strong sram_pin_buffer_$added]
    set branch [odb::dbNet_create $block sram_pin_net_$added]
    if {$sram_driven} {
      set moved [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $branch
      }
    } else {
      set moved $group
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [pin_place [lindex $group 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "route: [dict size $violators] SRAM pin nets within 5% of their limits, $added buffers added"
global_connect

# only the new buffers and the cells they displace move, and only their nets
# are routed again
detailed_placement
reroute_changed $shapes_before $out/reports/route_drc.rpt
antenna_rounds $out/reports/route_drc.rpt 1

write_stage $::env(ROUTE_OUT)
