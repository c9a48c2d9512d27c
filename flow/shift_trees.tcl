source [file join [file dirname [info script]] setup.tcl]

# One corner a session, with the shift constraints. The five shift clocks are
# staggered copies of one clock, rising at 0, 8, 16, 24 and 32 ns, and the
# latest sink of one group must lead the earliest sink of the next by 6 ns.
set stage $::env(STAGE)
set corner $::env(CORNER)
read_stage $stage $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
file mkdir $out/reports
if {$stage eq "final"} {
  read_spef $out/reports/final.$corner.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the partition's internal latency, earliest and latest register, as its
# views' session measured it
proc view_latency {corner} {
  global link_views
  set file [open $link_views/fhg_link_${corner}_registers.txt]
  set figures [string trim [read $file]]
  close $file
  return $figures
}
lassign [view_latency $corner] link_early link_late

# earliest and latest sink of each group, in ns
proc group_sinks {} {
  global link_early link_late sram
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    # the partitions count below with their internal latency; the SRAMs
    # are disabled in test mode
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list fhg_link $sram]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  foreach index {0 1 2 3} {
    set pin [get_pins u_link$index/clk]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend sinks $clock [list [expr {[get_property $pin arrival_min_rise] + $link_early}] \
      [expr {[get_property $pin arrival_max_rise] + $link_late}]]
  }
  set figures {}
  dict for {clock pairs} $sinks {
    set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set edge [dict get {scan_clk_top 0 scan_clk_link0 8 scan_clk_link1 16 scan_clk_link2 24 scan_clk_link3 32} $clock]
    dict set figures $clock [list [expr {$early - $edge}] [expr {$late - $edge}] $edge]
  }
  return $figures
}

proc report_groups {figures label} {
  global corner
  set order {scan_clk_top scan_clk_link0 scan_clk_link1 scan_clk_link2 scan_clk_link3}
  foreach clock $order {
    lassign [dict get $figures $clock] early late
    puts [format "shift: %s %s %s insertion %.3f to %.3f ns, mean %.3f, spread %.3f" $label $corner $clock \
      $early $late [expr {($early + $late) / 2}] [expr {$late - $early}]]
  }
  set smallest 1e9
  foreach this $order next [concat [lrange $order 1 end] [lindex $order 0]] {
    lassign [dict get $figures $this] - late edge
    lassign [dict get $figures $next] early - next_edge
    if {$next_edge <= $edge} { set next_edge [expr {$next_edge + 40.0}] }
    set gap [expr {$next_edge + $early - $edge - $late}]
    set smallest [expr {min($smallest, $gap)}]
    puts [format "shift: %s %s gap %s to %s %.3f ns" $label $corner $this $next $gap]
  }
  puts [format "shift: %s %s smallest gap %.3f ns (at least 6)" $label $corner $smallest]
}

set figures [group_sinks]
report_groups $figures measured

# Matched delay: a group whose mean insertion lies more than 0.2 ns below the
# longest gets delay cells on its shift clock just ahead of its clock mux
# (both muxes for the top group), sized at the slow corner.
proc group_mean {clock} {
  lassign [dict get [group_sinks] $clock] early late
  return [expr {($early + $late) / 2}]
}

# Clock pins of the registers behind a clock mux, through the tree's buffers,
# delay cells and clock gates, as STA names them.
proc mux_sinks {mux_name} {
  set block [ord::get_db_block]
  set names {}
  set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|s?lgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[regexp {^sg13g2_s?df} $master]} {
        dict set names [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[dict exists $names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $names]} {
    error "shift: [dict size $names] registers behind $mux_name, [llength $pins] of them found in timing"
  }
  return $pins
}

proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

if {[info exists ::env(BALANCE)] && $::env(BALANCE) && $level eq "fhg_top"} {
  # Inside the top group: the AXI4-Lite tree's functional balance cells stand
  # on its mux's A0, so in shift its registers were clocked ahead of the core
  # tree's (run 17: s_axil_rdata[9] at 2.215 ns against the port registers'
  # mean of 3.617 ns, slow). Delay cells on the mux's shift input A1 bring
  # the mean of its registers to the core tree's.
  set axil_pins [mux_sinks u_clk_mux_axil.u_mux]
  set core_pins [mux_sinks u_clk_mux_core.u_mux]
  set box [[$block findInst u_clk_mux_axil.u_mux] getBBox]
  set count 0
  set step 0.0
  set missing [expr {[pins_mean $core_pins] - [pins_mean $axil_pins]}]
  puts [format "shift: %s AXI4-Lite tree (%d registers) %.3f ns ahead of the core tree (%d registers)" \
    $corner [llength $axil_pins] $missing [llength $core_pins]]
  while {$missing >= 0.15 && $missing > 0.5 * $step} {
    set load [get_pins u_clk_mux_axil.u_mux/A1]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
      -buffer_name shift_delay_axil_$count -net_name shift_delay_axil_$count
    incr count
    estimate_parasitics -placement
    set before $missing
    set missing [expr {[pins_mean $core_pins] - [pins_mean $axil_pins]}]
    set step [expr {$before - $missing}]
  }
  puts [format "shift: AXI4-Lite tree gets %d delay cells, %.3f ns ahead of the core tree" $count $missing]
  set figures [group_sinks]
  report_groups $figures axil_balanced
}

if {[info exists ::env(BALANCE)] && $::env(BALANCE)} {
  set means [dict map {clock values} $figures { expr {([lindex $values 0] + [lindex $values 1]) / 2} }]
  set longest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {clock mean} $means {
    set group [regsub {^scan_clk_} $clock {}]
    set muxes [expr {$group eq "top" ? {u_clk_mux_core.u_mux u_clk_mux_axil.u_mux} : [list u_clk_mux_$group.u_mux]}]
    set count 0
    set missing [expr {$longest - $mean}]
    set step 0.0
    while {$missing >= 0.2 && $missing > 0.5 * $step} {
      foreach mux $muxes {
        set load [get_pins $mux/A1]
        set box [[$block findInst $mux] getBBox]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $load] -load_pins $load \
          -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
          -buffer_name shift_delay_${group}_$count -net_name shift_delay_${group}_$count
        incr count
      }
      estimate_parasitics -placement
      set before $missing
      set missing [expr {$longest - [group_mean $clock]}]
      set step [expr {$before - $missing}]
    }
    puts [format "shift: %s gets %d delay cells, mean %.3f ns short of the longest tree" $clock $count $missing]
  }
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_groups [group_sinks] balanced

  # Hold in shift: the flow's constraints are the bist mode's, so nothing
  # else repairs the CPRI inputs into each partition, whose views hold them
  # against its inner tree, or the AXI4-Lite outputs on scan_clk_top.
  repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
  detailed_placement
  check_placement
  estimate_parasitics -placement
  write_stage $stage
}
