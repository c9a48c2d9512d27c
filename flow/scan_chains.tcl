source [file join [file dirname [info script]] setup.tcl]

read_stage 5_global_place slow
set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

# clock root of a register: its clock mux or port, through gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* { set iterm [$driver_inst findITerm CLK] }
      sg13g2_buf_* { set iterm [$driver_inst findITerm A] }
      default { return [$driver_inst getName] }
    }
  }
}

# This level's own flops, with their domains; partitions bring their own
# chains. Spare flops stay off the chains, because their clock pin is tied
# low and a chain through them would not shift.
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend flops $inst
  }
}
puts "scan: [llength $spare_flops] spare flops left off the chains, unclocked: [lsort -dictionary $spare_flops]"

# a synchronizer's first stage is stitched straight into its second stage, so
# that it feeds nothing but that flop and never ends a chain
set second_stage {}
foreach inst $flops {
  if {![string match {*.stage1*} [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match sg13g2_sdf* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      dict set second_stage $inst $load
    }
  }
  if {![dict exists $second_stage $inst]} {
    error "synchronizer stage [$inst getName] has no second stage"
  }
}

# units in snake order over rows of 40 um, one domain after the other
set paired [dict values $second_stage]
set band 40000
set units {}
foreach inst $flops {
  if {$inst in $paired} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set unit [list $inst]
  if {[dict exists $second_stage $inst]} { lappend unit [dict get $second_stage $inst] }
  lappend units [list [clock_root $inst] $row $key $unit]
}
set units [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $units]]]
set domains [lsort -unique [lmap unit $units { lindex $unit 0 }]]
puts "scan: [llength $flops] flops, domains $domains"

# cut into chains of near equal length
set total [llength $flops]
set chain_lists {}
set current {}
set count 0
set index 0
foreach unit $units {
  lassign $unit domain row key members
  foreach member $members { lappend current [list $domain $member] }
  incr count [llength $members]
  if {$count >= ($index + 1) * $total / $chains && $index < $chains - 1} {
    lappend chain_lists $current
    set current {}
    incr index
  }
}
lappend chain_lists $current

set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set previous ""
  foreach entry [lindex $chain_lists $chain] {
    lassign $entry domain inst

    # a lockup latch, open while the launching clock is low, where the chain
    # passes from one clock tree to the other
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }

    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
    set previous_domain $domain
  }

  # The scan output leaves its tie cell for the chain's last flop, through an
  # AND with test_mode, so that it stays low in function as before stitching.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm X] connect $port_net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain, [llength [lindex $chain_lists $chain]] flops"
}
puts "scan: $lockups lockup latches"

# a partition's chains leave on the scan outputs that match its scan inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm {scan_in[0]}] eq "NULL"} continue
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    while {![llength [$net getBTerms]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set port [lindex [$net getBTerms] 0]
    set bit [regsub {^scan_in} [$port getName] {}]
    set port_net [[$block findBTerm "scan_out$bit"] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [[$tie findITerm L_LO] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
      }
    }
    set output [$inst findITerm "scan_out\[$chain\]"]
    if {[$output getNet] ne "NULL"} { $output disconnect }
    $output connect $port_net
    puts "scan: [$inst getName] chain $chain leaves on scan_out$bit"
  }
}

global_connect
write_stage 6_scan_chains
