source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]

set script [info script]
set source_stage $::env(ROUTE_IN)
set target_stage $::env(ROUTE_OUT)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
set hold_margin 0.03

# a routed database on its extracted wires, timed in one mode; the SDC comes
# after the parasitics, as in sign-off, so that its clock arrivals are routed
proc open_mode {stage mode} {
  global out level
  read_stage $stage {slow fast}
  set ::clock_tree_built 1
  read_spef -corner slow $out/reports/$stage.slow.spef
  read_spef -corner fast $out/reports/$stage.fast.spef
  read_sdc constraints/${level}_$mode.sdc
}

# worst setup and hold at each corner, in ns
proc mode_figures {} {
  set figures {}
  foreach corner [sta::scenes] {
    dict set figures $corner setup [expr {1e9 * [sta::worst_slack_scene $corner max]}]
    dict set figures $corner hold [expr {1e9 * [sta::worst_slack_scene $corner min]}]
  }
  return $figures
}

proc print_figures {label figures} {
  dict for {corner values} $figures {
    puts [format "eco: %s %s setup %.3f hold %.3f" $label $corner [dict get $values setup] [dict get $values hold]]
  }
}

proc write_value {path value} {
  set file [open $path.tmp w]
  puts $file $value
  close $file
  file rename -force $path.tmp $path
}

proc read_value {path} {
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  return $value
}

if {$step eq "measure"} {
  open_mode $::env(ECO_DB) $::env(ECO_MODE)
  write_value $out/reports/$::env(ECO_DB)_$::env(ECO_MODE).figures [mode_figures]

} elseif {$step eq "repair"} {
  set mode $::env(ECO_MODE)
  set result $::env(ECO_OUT)
  open_mode $::env(ECO_DB) $mode
  # The partitions' timing views read hold on their outputs better than flat
  # timing does: u_link2/ul_wr_frame[5] into u_align.frame[21] met hold by
  # +0.126 ns on the views and missed by -0.019 ns flat (run 16, fast). Setup
  # too: u_link0/sts_delay_min[8] into reg_rdata[8] read -0.015 ns flat where
  # the views gave the top +0.081 ns (run 42, slow). The top's registers that
  # capture a partition output are repaired against 0.15 ns more uncertainty,
  # setup and hold, in this session; a pin uncertainty replaces the clock's.
  if {$level eq "fhg_top" && $mode in {func bist}} {
    set outputs [get_pins -of_objects [get_cells u_link*] -filter "direction==output"]
    set receivers {}
    foreach path [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      lappend receivers [get_cells -of_objects [get_property $path endpoint]]
    }
    set clock_pins [get_pins -of_objects $receivers -filter "is_clock==1"]
    set_clock_uncertainty -setup 0.37 $clock_pins
    set_clock_uncertainty -hold 0.2 $clock_pins
    puts "eco: $mode [llength $clock_pins] registers capture a partition output"
  }
  set setup [tcl::mathfunc::min {*}[lmap corner [sta::scenes] {expr {1e9 * [sta::worst_slack_scene $corner max]}}]]

  set figures [mode_figures]
  print_figures "$mode before" $figures

  # slew and load limits of the SDC and the Liberty, as sign-off reads them
  report_check_types -max_slew -max_capacitance -violators > $out/reports/${result}_limits.rpt
  set file [open $out/reports/${result}_limits.rpt]
  set limits [llength [lsearch -all [split [read $file] \n] *VIOLATED*]]
  close $file
  set hold [tcl::mathfunc::min {*}[lmap corner [dict keys $figures] {dict get $figures $corner hold}]]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns, %d pins over a slew or load limit" $mode $setup $hold $limits]
  if {$hold >= 0 && $limits == 0 && $setup >= 0} {
    write_value $out/reports/$result.eco {status unchanged}
    exit
  }

  set antennas_before [check_antennas]
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
  set shapes_before [net_shapes]

  # Every placed cell is locked through the repair and the placement after
  # it. Left free, the resizer's own legalizing moved cells beside each new
  # buffer, and 11 buffers at the top changed 292 nets.
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental

  # Sign-off counts no antenna diode as a load, and the diodes put a few nets
  # over the Liberty's fanout of 8, so the fanout limit is lifted here.
  if {$limits > 0} {
    set_max_fanout 1000 [current_design]
    repair_design -slew_margin 0 -cap_margin 0
  }

  # Setup misses on the routed wires are mended by sizing alone, since new
  # buffers need new routes: the broad post-route repair of runs 13 and 16
  # broke setup by the detours of its buffers. In run 18 the detailed route
  # read -0.488 ns at reg_rdata[11], from u_link0/sts_delay_max[11] behind
  # sg13g2_buf_1 placement buffers with up to 0.72 ns of slew on 1 mm wires.
  # In run 18 the sizing ran under a hold-only pin uncertainty, which took the
  # clock's setup uncertainty off those pins, and aimed 0.22 ns short.
  if {$setup < 0} {
    puts [format "eco: %s setup %.3f ns before sizing" $mode [expr {1e9 * [sta::worst_slack_scene slow max]}]]
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -skip_size_down
    puts [format "eco: %s setup %.3f ns after sizing" $mode [expr {1e9 * [sta::worst_slack_scene slow max]}]]
  }

  # Only the endpoints that miss hold are repaired, with the margin; those that
  # meet it are hidden from the repair for this session. On run 14's top a
  # delay cell at u_link1/cpri_rx_valid and u_link2/cpri_rx_valid (shift hold
  # +0.016 ns) took 0.64 ns from their func setup for 14 ps of hold.
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set met [dict keys [dict filter $slacks script {pin slack} {expr {$slack >= 0}}]]
  if {[llength $met] > 0} {
    set_false_path -hold -to $met
  }
  puts "eco: [expr {[dict size $slacks] - [llength $met]}] endpoints miss hold, [llength $met] meet it within the margin"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

  # endpoints left by the repair (RSZ-0064)
  set left [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path $left {
    insert_buffer -load_pins [get_property $path endpoint] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name hold
  }
  puts "eco: [llength $left] endpoints given a delay cell after repair_timing"

  # new and resized cells placed among the locked ones
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set changed {}
  dict for {name shape} [net_shapes] {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
      lappend changed $name
    }
  }
  puts "eco: [llength $changed] nets changed: $changed"

  # An earlier routed ECO moved 635 nets and its routing stopped on congested
  # guides (run 13), so a repair that touches more than 100 nets is dropped.
  if {[llength $changed] > 100} {
    write_value $out/reports/$result.eco [list status "dropped, [llength $changed] nets changed"]
    exit
  }

  # Routing moves some neighbours too. On run 14's top one of them kept its
  # antenna violation after a diode and cleared with a second one, in the
  # third round.
  set drc_report $out/reports/${result}_drc.rpt
  reroute_changed $shapes_before $drc_report
  set antennas [antenna_rounds $drc_report 4]
  global_connect
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
    close $file
  }

  # not extracted in this session: the old extraction, and a global-route
  # estimate of the changed nets
  est::set_parasitics_src global_routing
  foreach name $changed {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
  if {[llength $met] > 0} {
    unset_path_exceptions -hold -to $met
  }
  print_figures "$mode after, estimate" [mode_figures]

  write_stage $result
  write_value $out/reports/$result.eco [list status routed nets [llength $changed] violations $violations \
    antennas [expr {$antennas - $antennas_before}]]

} elseif {$step eq "stagger"} {
  # Stagger on the routed shift clocks, at the slow corner alone. In run 18
  # the top group's latest register was clocked at 5.305 ns and u_link0's
  # earliest at 3.189 ns, a gap of 5.884 ns against 6 (own stagger check):
  # the tree stage balances the groups' means on the placement estimate, and
  # after routing the top's tree spread to 1.64 ns while the partitions came
  # earlier. The partitions' shift clocks (the mux's shift input only) get a
  # delay cell each while the gap into u_link0 is under 6.7 ns here and the
  # gap from u_link3 back to the top would stay over 6.25 ns; the gaps between
  # partitions do not change. Here the partitions count with their views'
  # register latency, and on run 18's routed database this session read
  # 6.307 ns where the flat check read 5.884 ns on the final one, so the
  # target carries 0.45 ns for that difference.
  set result $::env(ECO_OUT)
  read_stage $::env(ECO_DB) slow
  set ::clock_tree_built 1
  read_spef $out/reports/$::env(ECO_DB).slow.spef
  read_sdc constraints/${level}_shift.sdc
  set file [open $link_views/fhg_link_slow_registers.txt]
  lassign [string trim [read $file]] link_early link_late
  close $file

  proc stagger_gaps {} {
    global link_early link_late sram
    set top_early 1e9
    set top_late -1e9
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock scan_clk_top] -filter "is_clock==1"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in [list fhg_link $sram]} continue
      set top_early [expr {min($top_early, [get_property $pin arrival_min_rise])}]
      set top_late [expr {max($top_late, [get_property $pin arrival_max_rise])}]
    }
    set link0_early [expr {[get_property [get_pins u_link0/clk] arrival_min_rise] + $link_early}]
    set link3_late [expr {[get_property [get_pins u_link3/clk] arrival_max_rise] + $link_late}]
    # arrivals count from each clock's own edge time: the top group rises at
    # 0 and 40 ns, u_link0's at 8 ns and u_link3's at 32 ns
    return [list [expr {$link0_early - $top_late}] [expr {40.0 + $top_early - $link3_late}]]
  }

  lassign [stagger_gaps] gap_in gap_out
  puts [format "eco: stagger slow, top group to u_link0 %.3f ns, u_link3 to top group %.3f ns" $gap_in $gap_out]
  set block [ord::get_db_block]
  # one sg13g2_dlygate4sd3_1 takes about 0.55 ns at the slow corner (the
  # AXI4-Lite balance cells of run 18 read 0.540 to 0.560 ns)
  set step_delay 0.55
  if {$gap_in >= 6.7 || $gap_out - $step_delay < 6.25} {
    write_value $out/reports/$result.eco {status unchanged}
    exit
  }
  set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
  set antennas_before [check_antennas]
  set shapes_before [net_shapes]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  set count 0
  while {$gap_in < 6.7 && $gap_out - $step_delay >= 6.25 && $count < 3} {
    foreach index {0 1 2 3} {
      set load [get_pins u_clk_mux_link$index.u_mux/A1]
      set box [[$block findInst u_clk_mux_link$index.u_mux] getBBox]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
        -buffer_name stagger_delay_${index}_$count -net_name stagger_delay_${index}_$count
    }
    incr count
    lassign [stagger_gaps] gap_in gap_out
    puts [format "eco: stagger slow after %d delay cells a partition: %.3f ns in, %.3f ns out" $count $gap_in $gap_out]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  dict for {name shape} [net_shapes] {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
      lappend changed $name
    }
  }
  puts "eco: stagger, [llength $changed] nets changed: $changed"
  set drc_report $out/reports/${result}_drc.rpt
  reroute_changed $shapes_before $drc_report
  set antennas [antenna_rounds $drc_report 4]
  global_connect
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
    close $file
  }
  write_stage $result
  write_value $out/reports/$result.eco [list status routed nets [llength $changed] violations $violations \
    antennas [expr {$antennas - $antennas_before}]]

} else {
  # OpenSTA holds one mode's constraints in a session: a second read_sdc adds
  # to the first, and with a mode each the SDCs' at_mean_arrival stops on the
  # other modes' clocks. Every step is therefore a session of its own.
  proc session {path settings} {
    foreach {name value} $settings {
      set ::env($name) $value
    }
    try {
      exec openroad -no_init -threads [thread_count] -exit $path >@ stdout 2>@ stderr
    } finally {
      foreach {name value} $settings {
        unset ::env($name)
      }
    }
  }

  proc measure {stage mode} {
    global out script
    session $script [list ECO_STEP measure ECO_DB $stage ECO_MODE $mode]
    return [read_value $out/reports/${stage}_$mode.figures]
  }

  # every mode with constraints of its own: func, bist, shift and, at the top, capture
  set modes [lmap path [lsort [glob constraints/${level}_*.sdc]] {
    string range [file rootname [file tail $path]] [string length ${level}_] end
  }]
  set before {}
  foreach mode $modes {
    dict set before $mode [measure $source_stage $mode]
  }

  # Each mode is repaired in turn, the worst hold first, on what the last
  # repair taken left. A repair is taken only if, on its own extraction, no
  # mode reads worse at either corner where it ends under a guard (0.1 ns of
  # setup, the hold margin of hold); 2 ps is left for the coupling that the
  # rerouted nets change on their neighbours. In run 18 the sizing that took
  # func setup from -0.488 ns was dropped for shift setup going from 1.817 to
  # 1.814 ns.
  set tolerance 0.002
  set guard [dict create setup 0.1 hold $hold_margin]
  set order [lsort -real -index 1 [lmap mode $modes {
    list $mode [tcl::mathfunc::min {*}[lmap corner [dict keys [dict get $before $mode]] {dict get $before $mode $corner hold}]]
  }]]
  set current $source_stage
  set figures $before
  set outcome {}

  # the stagger step first, at the top; the modes' repairs follow on its result
  if {$level eq "fhg_top"} {
    set candidate ${target_stage}_stagger
    file delete $out/$candidate.odb
    session $script [list ECO_STEP stagger ECO_DB $current ECO_OUT $candidate]
    set repair [read_value $out/reports/$candidate.eco]
    if {[dict get $repair status] ne "routed"} {
      dict set outcome stagger [dict get $repair status]
    } elseif {[dict get $repair violations] > 0 || [dict get $repair antennas] > 0} {
      dict set outcome stagger "dropped: [dict get $repair violations] routing violations, [dict get $repair antennas] more antenna violations"
    } else {
      session [file join [file dirname $script] extract.tcl] [list STAGE $candidate]
      set current $candidate
      foreach mode $modes {
        dict set figures $mode [measure $candidate $mode]
      }
      dict set outcome stagger "taken, [dict get $repair nets] nets changed"
      set order [lsort -real -index 1 [lmap mode $modes {
        list $mode [tcl::mathfunc::min {*}[lmap corner [dict keys [dict get $figures $mode]] {dict get $figures $mode $corner hold}]]
      }]]
    }
  }

  foreach item $order {
    set mode [lindex $item 0]
    set candidate ${target_stage}_$mode
    file delete $out/$candidate.odb
    session $script [list ECO_STEP repair ECO_DB $current ECO_MODE $mode ECO_OUT $candidate]
    set repair [read_value $out/reports/$candidate.eco]
    if {[dict get $repair status] ne "routed"} {
      dict set outcome $mode [dict get $repair status]
      continue
    }

    session [file join [file dirname $script] extract.tcl] [list STAGE $candidate]
    set after {}
    foreach other $modes {
      dict set after $other [measure $candidate $other]
    }
    dict for {other corners} $after {
      dict for {corner values} $corners {
        puts [format "eco: after %s, %s %s setup %.3f hold %.3f" $mode $other $corner \
          [dict get $values setup] [dict get $values hold]]
      }
    }
    set worse {}
    dict for {other corners} $after {
      dict for {corner values} $corners {
        foreach side {setup hold} {
          set old [dict get $figures $other $corner $side]
          set new [dict get $values $side]
          if {$new < $old - $tolerance && $new < [dict get $guard $side]} {
            lappend worse [format "%s %s %s %.3f to %.3f" $other $corner $side $old $new]
          }
        }
      }
    }
    if {[dict get $repair violations] > 0} {
      lappend worse "[dict get $repair violations] routing violations"
    }
    if {[dict get $repair antennas] > 0} {
      lappend worse "[dict get $repair antennas] more antenna violations"
    }
    if {[llength $worse] == 0} {
      set current $candidate
      set figures $after
      dict set outcome $mode "taken, [dict get $repair nets] nets changed"
    } else {
      dict set outcome $mode "dropped: [join $worse {, }]"
    }
  }

  file copy -force $out/$current.odb $out/$target_stage.odb.tmp
  file rename -force $out/$target_stage.odb.tmp $out/$target_stage.odb
  file delete $out/${target_stage}_stagger.odb
  foreach mode $modes {
    file delete $out/${target_stage}_$mode.odb
    foreach corner {slow typ fast} {
      file delete $out/reports/${target_stage}_$mode.$corner.spef
    }
  }

  dict for {mode text} $outcome {
    puts "eco: $mode $text"
  }
  puts "eco: worst slack in ns of $source_stage and $target_stage, each on its own extraction"
  foreach mode $modes {
    dict for {corner values} [dict get $before $mode] {
      set new [dict get $figures $mode $corner]
      puts [format "eco: %-8s %-5s setup %8.3f %8.3f   hold %8.3f %8.3f" $mode $corner \
        [dict get $values setup] [dict get $new setup] [dict get $values hold] [dict get $new hold]]
    }
  }
}
