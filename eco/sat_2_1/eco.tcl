source [file join [file dirname [info script]] .. .. flow setup.tcl]

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

read_db $::env(START)
set block [ord::get_db_block]

# the table, with every named instance, pin and existing net checked first
set new_nets {}
set pins {}
set file [open $::env(TABLE)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    net { lappend new_nets [lindex $line 1] }
    pin { lappend pins [lrange $line 1 3] }
    synth {}
    default { fail "unread table line: $line" }
  }
}
close $file

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [regsub -all {([][])} $name {\\\1}]]
  }
  return $net
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

foreach name $new_nets {
  if {[find_net $name] ne "NULL"} { fail "new net $name already exists" }
}
set changes {}
foreach entry $pins {
  lassign $entry inst_name pin_name net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} { fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { fail "no pin $pin_name on $inst_name" }
  if {$net_name ni $new_nets && [find_net $net_name] eq "NULL"} {
    fail "net $net_name of $inst_name/$pin_name is neither in the database nor created by the table"
  }
  lappend changes [list $inst $iterm $net_name]
}

# spare inputs other than those named stay tied; a spare that the table uses
# must still be where release 2.0 placed it
set used {}
foreach change $changes {
  set name [[lindex $change 0] getName]
  if {[string match spare_* $name]} { dict set used $name 1 }
}
puts "eco: [llength $pins] pins of [dict size $used] spare cells and [expr {[llength [lsort -unique [lmap c $changes { [lindex $c 0] getName }]]] - [dict size $used]}] other cells, [llength $new_nets] new nets"

# every cell locked, so that nothing can move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells [llength [$block getInsts]]
set masters_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]

set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set antennas_before [check_antennas]
set shapes_before [net_shapes]
global_route -start_incremental

foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}
foreach change $changes {
  lassign $change inst iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect [find_net $net_name]
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# only the nets whose pins changed lose their wires
set drc_report $out/reports/eco_drc.rpt
file mkdir $out/reports
reroute_changed $shapes_before $drc_report
set changed {}
dict for {name shape} [net_shapes] {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} { lappend changed $name }
}
puts "eco: [llength $changed] nets routed again: $changed"

# An antenna on a new wire is mended by a jump to a higher layer beside the
# gate, since a diode would change the base layers.
set antennas [check_antennas]
for {set round 0} {$round < 3 && $antennas > $antennas_before} {incr round} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 1
  route_bounded $drc_report
  set antennas [check_antennas]
}
if {$antennas > $antennas_before} { fail "[expr {$antennas - $antennas_before}] antenna violations after the jumpers" }

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
  close $file
}
if {$violations} { fail "$violations routing violations, see $drc_report" }

# no cell added, removed, resized or moved
set masters_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
if {[lsort $masters_before] ne [lsort $masters_after]} { fail "cells changed" }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $cells cells kept in place, none added, removed or resized; [llength $changed] nets routed again, $violations routing violations, $antennas antenna violations"

# The chain that takes the spare flop, followed from its Q through scan data
# pins, lockup latches, buffers and output gates to its scan_out port, and the flow's
# chain report written again with that chain one flop longer
proc chain_of {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set step 0} {$step < 20000} {incr step} {
    # the net and its buffered copies
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        # the chains leave through the scan output gates
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[[$iterm getInst] getMaster] getName]]
            && ![string match scan_out_gate_* [[$iterm getInst] getName]]} continue
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    set successors {}
    foreach candidate $nets {
      foreach bterm [$candidate getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { return $chain }
      }
      foreach iterm [$candidate getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} { lappend successors [$iterm getInst] }
      }
    }
    if {[llength $successors] != 1} { fail "the chain after net [$net getName] has [llength $successors] successors" }
    set net [[[lindex $successors 0] findITerm Q] getNet]
  }
  fail "the chain from [$inst getName] does not end"
}
set flops [lsort -unique [lmap change $changes {
  set inst [lindex $change 0]
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbp_2"} continue
  set inst
}]]
if {[llength $flops] != 1} { fail "the table uses [llength $flops] spare flops, the chain report takes one" }
set flop [lindex $flops 0]
set flop_name [$flop getName]
set chain [chain_of $flop]
set file [open $::env(SCAN_REPORT)]
set report [read $file]
close $file
if {![regexp "scan: chain $chain, (\\d+) flops" $report -> length]} { fail "no length of chain $chain in $::env(SCAN_REPORT)" }
set report [regsub "scan: chain $chain, $length flops" $report "scan: chain $chain, [expr {$length + 1}] flops"]
if {![regexp {scan: ([0-9]+) spare flops left off the chains, unclocked:([^\n]*)} $report line count names]} {
  fail "no spare flop line in $::env(SCAN_REPORT)"
}
set names [lsearch -all -inline -not -exact $names $flop_name]
set report [string map [list $line "scan: [expr {$count - 1}] spare flops left off the chains, unclocked: [join $names]"] $report]
append report "scan: $flop_name joins chain $chain by the saturation status ECO\n"
set file [open $out/reports/scan_chains.log w]
puts -nonewline $file $report
close $file
puts "eco: $flop_name on chain $chain, now [expr {$length + 1}] flops"

write_db $out/final.odb.tmp
file rename -force $out/final.odb.tmp $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
set file [open $out/reports/nets_rerouted.txt w]
puts $file [join $changed \n]
close $file
