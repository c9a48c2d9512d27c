# The top's last hold repair, on the routed and filled top, against what
# sign-off and the flat check read: the partition views that the top is
# signed off with (the final views, written from sign-off's extraction) and
# the flat design of both levels. The top's flow repairs against the
# abstract's views, which read scan_in[4] into u_link0/scan_in[0] at +0.011 ns
# where sign-off read -0.015 ns on the final views (run 49, shift, fast), and
# flat timing read s_axis_dl_tvalid into s_axis_dl_tready at -0.039 ns where
# both views passed (run 49, func and bist, fast).
#
# Each endpoint that either side reads under the trigger gets one delay cell
# ahead of it, the smallest whose fast delay lifts it to the target, provided
# its slow delay leaves the endpoint's setup slack over the setup guard in
# every mode and on both sides. The cells are legalized among locked cells,
# only the changed nets are routed again, and both sides are measured again on
# the stage's own extraction; the stage fails if any side then misses.
#
# Sessions: OpenSTA holds one mode a session, so every measurement is a
# session of its own, the views side in openroad and the flat side in sta.
#
# Environment: OUT (the stage's folder), IN_DB (the routed top), LINK_VIEWS,
# TOP_SPEF_DIR (sign-off's extraction of IN_DB), LINK_NETLIST,
# LINK_SPEF_DIR (the partition's sign-off run), IN_NETLIST (sign-off's
# export of IN_DB), THREADS.
set script [file normalize [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ne "flat"} {
  source [file join [file dirname $script] setup.tcl]
  set link_views $::env(LINK_VIEWS)
  if {$step eq "views"} { set_thread_count 1 }
}
set trigger 0.005
set target 0.03
set setup_guard 0.2
set modes {func bist shift capture}
set flat_sessions {func: bist: shift: capture:top capture:link0 capture:link1 capture:link2 capture:link3}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc write_lines {path lines} {
  set file [open $path.tmp w]
  puts -nonewline $file [join $lines \n]
  if {[llength $lines]} { puts $file "" }
  close $file
  file rename -force $path.tmp $path
}

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $lines
}

# a pin or port by its full name, which may hold brackets that a pattern
# would read as a character class
proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} { return $pin }
  if {[string first / $name] < 0} { return [get_ports -quiet $name] }
  return ""
}

# The worst path through each candidate pin (ENV CANDIDATES) at this corner,
# or with none given, every endpoint whose hold slack is under 0.1 ns; a pin
# inside a partition is named by the partition pin that the path enters it
# through, when it enters from the top.
proc endpoint_table {side} {
  set lines {}
  if {[info exists ::env(CANDIDATES)]} {
    foreach pin [read_lines $::env(CANDIDATES)] {
      set object [find_object $pin]
      if {$object eq ""} { error "hold_eco: candidate $pin not found on the $side side" }
      foreach delay {max min} {
        set paths [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
          lappend lines [format "%s\t%s\t%.4f" $pin $delay [get_property [lindex $paths 0] slack]]
        }
      }
    }
    return $lines
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set name $endpoint
    if {[regexp {^(u_link[0-3])/} $endpoint -> instance]} {
      set name ""
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp "^$instance/\[^/\]+$" $pin]} { set name $pin; break }
        if {[string match $instance/* $pin]} break
      }
      if {$name eq ""} { set name "inside:$endpoint" }
    }
    lappend lines [format "%s\tmin\t%.4f\t%s" $name $slack $endpoint]
  }
  return $lines
}

if {$step eq "views"} {
  # the top with the final views, one mode and one corner
  set corner $::env(CORNER)
  read_db $::env(ECO_DB)
  read_libraries $corner
  set ::clock_tree_built 1
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(ECO_SPEF)] 1]
  read_spef $::env(ECO_SPEF)
  sta::set_path_divider /
  read_sdc constraints/fhg_top_$::env(MODE).sdc
  write_lines $::env(TABLE) [endpoint_table views]
  puts [format "hold_eco: views %s %s setup %.3f hold %.3f" $::env(MODE) $corner [worst_slack -max] [worst_slack -min]]

} elseif {$step eq "flat"} {
  # both levels' netlists and extractions, as the flat check reads them
  set corner $::env(CORNER)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  proc fail {message} { error "hold_eco: flat $::env(MODE) $::env(CORNER): $message" }
  lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cells macro
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_$macro.lib
  source checks/flat_design.tcl
  if {$::env(CAPTURE_GROUP) ne ""} { set capture_group $::env(CAPTURE_GROUP) }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_lines $::env(TABLE) [endpoint_table flat]
  puts [format "hold_eco: flat %s %s setup %.3f hold %.3f" $::env(MODE) $corner [worst_slack -max] [worst_slack -min]]

} elseif {$step eq "eco"} {
  # one delay cell ahead of each chosen pin, legalized and routed
  read_db $::env(IN_DB)
  read_libraries {slow fast}
  set_dont_use $dont_use
  set_layer_parasitics
  set block [ord::get_db_block]
  set filled 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr filled }
  }
  if {$filled} { remove_fillers }
  set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
  set antennas_before [check_antennas]
  set shapes_before [net_shapes]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_route -start_incremental
  set count 0
  foreach line [read_lines $::env(CHOICES)] {
    lassign [split $line \t] pin cell
    set object [find_object $pin]
    if {$object eq ""} { error "hold_eco: $pin not found" }
    if {[string first / $pin] >= 0} {
      lassign [[sta::sta_to_db_pin $object] getAvgXY] ok x y
      if {!$ok} { error "hold_eco: $pin has no place" }
    } else {
      set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $object] -load_pins $object \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name hold_eco_$count -net_name hold_eco_$count
    puts "hold_eco: $cell hold_eco_$count ahead of $pin"
    incr count
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set drc_report $out/reports/9_hold_drc.rpt
  reroute_changed $shapes_before $drc_report
  set antennas [antenna_rounds $drc_report 4]
  global_connect
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
    close $file
  }
  puts "hold_eco: $count delay cells, $violations routing violations, [expr {$antennas - $antennas_before}] more antenna violations"
  if {$violations > 0 || $antennas > $antennas_before} { error "hold_eco: the route is not clean" }
  write_stage 9_hold
  write_verilog $out/9_hold.v

} else {
  file mkdir $out/reports $out/hold_eco
  set work $out/hold_eco
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

  # sessions run side by side, THREADS at a time, each one thread; a
  # session counts only if its log ends with its figures
  proc sessions {jobs} {
    global threads work
    set lines {}
    foreach job $jobs {
      lassign $job log settings program
      lappend lines "env [join [lmap {name value} $settings {string cat $name = $value}] { }] [join $program { }] > $log 2>&1"
    }
    write_lines $work/jobs.txt $lines
    catch {exec xargs -P $threads -d \n -n 1 sh -c < $work/jobs.txt}
    set failed {}
    foreach job $jobs {
      set log [lindex $job 0]
      if {![file exists $log] || ![regexp {hold_eco: (views|flat) \S+ \S+ setup \S+ hold \S+} [exec cat $log]]} {
        lappend failed $log
      }
    }
    if {[llength $failed]} { error "hold_eco: sessions failed: $failed" }
  }

  # the measurement of one database, its netlist and its extraction (a path
  # in which CORNER stands for slow or fast and LONG for sign-off's name of
  # the corner) at each of corners; candidates names a pin list, or none for
  # every endpoint under the hold bound
  proc measure {label db netlist spefs corners candidates} {
    global work modes flat_sessions corner_names script
    set jobs {}
    foreach corner $corners {
      set spef [string map [list CORNER $corner LONG [dict get $corner_names $corner]] $spefs]
      set extra [expr {$candidates eq "" ? {} : [list CANDIDATES $candidates]}]
      foreach mode $modes {
        lappend jobs [list $work/${label}_views_${mode}_$corner.log \
          [list ECO_STEP views ECO_DB $db ECO_SPEF $spef CORNER $corner MODE $mode LINK_VIEWS $::env(LINK_VIEWS) \
            LEVEL fhg_top OUT $::env(OUT) TABLE $work/${label}_views_${mode}_$corner.tsv {*}$extra] \
          [list openroad -no_init -threads 1 -exit $script]]
      }
      foreach session $flat_sessions {
        lassign [split $session :] mode group
        set name $mode[expr {$group eq "" ? "" : "_$group"}]
        lappend jobs [list $work/${label}_flat_${name}_$corner.log \
          [list ECO_STEP flat MODE $name CAPTURE_GROUP $group CORNER $corner SDC constraints/fhg_top_$mode.sdc \
            TOP_NETLIST $netlist LINK_NETLIST $::env(LINK_NETLIST) TOP_SPEF $spef \
            LINK_SPEF $::env(LINK_SPEF_DIR)/[dict get $corner_names $corner].spef \
            LINK_VIEWS $::env(LINK_VIEWS) LEVEL fhg_top OUT $::env(OUT) TABLE $work/${label}_flat_${name}_$corner.tsv {*}$extra] \
          [list sta -no_init -exit $script]]
      }
    }
    sessions $jobs
    set figures {}
    foreach log [lsort [glob $work/${label}_*.log]] {
      set file [open $log]
      foreach line [split [read $file] \n] {
        if {[regexp {^hold_eco: (views|flat) (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> side mode corner setup hold]} {
          lappend figures [list $side $mode $corner $setup $hold]
        }
      }
      close $file
    }
    return $figures
  }

  # worst slack of each kind for each pin over the tables of a label
  proc pin_slacks {label} {
    global work
    set slacks {}
    foreach table [glob -nocomplain $work/${label}_*.tsv] {
      foreach line [read_lines $table] {
        lassign [split $line \t] pin delay slack endpoint
        if {![dict exists $slacks $pin $delay] || $slack < [dict get $slacks $pin $delay]} {
          dict set slacks $pin $delay $slack
        }
      }
    }
    return $slacks
  }

  # before: every endpoint under the bound at the fast corner
  set before [measure before $::env(IN_DB) $::env(IN_NETLIST) $::env(TOP_SPEF_DIR)/LONG.spef fast ""]
  foreach figure $before { puts "hold_eco: before [join $figure { }]" }
  set slacks [pin_slacks before]
  set inside [lsearch -all -inline [dict keys $slacks] inside:*]
  set candidates {}
  dict for {pin values} $slacks {
    if {[string match inside:* $pin]} continue
    if {[dict get $values min] < $trigger} { lappend candidates $pin }
  }
  # a path that starts and ends inside a partition is the partition's: the
  # stage names the worst and fails on a miss, which the top cannot mend
  foreach pin $inside {
    set slack [dict get $slacks $pin min]
    if {$slack < $trigger} {
      puts [format "hold_eco: %s inside a partition reads %.4f ns, left to the partition" [string range $pin 7 end] $slack]
    }
    if {$slack < 0} {
      error "hold_eco: [string range $pin 7 end] inside a partition misses hold by $slack ns"
    }
  }
  puts "hold_eco: [llength $candidates] pins under $trigger ns: $candidates"

  set choices {}
  if {[llength $candidates]} {
    write_lines $work/candidates.txt $candidates
    # their setup and hold in every mode at both corners, on both sides
    measure room $::env(IN_DB) $::env(IN_NETLIST) $::env(TOP_SPEF_DIR)/LONG.spef {slow fast} $work/candidates.txt
    set room [pin_slacks room]
    # Each cell's delay from the kit's Liberty (cell_rise): the least at the
    # fast corner (input slew 0.0186 ns, load 0.001 pF), derated early, and the
    # most at the slow corner (0.0966 ns, 0.039 pF), derated late.
    foreach pin $candidates {
      set hold [expr {min([dict get $slacks $pin min], [dict get $room $pin min])}]
      set setup [dict get $room $pin max]
      set need [expr {$target - $hold}]
      set chosen ""
      foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        lassign [dict get {
          sg13g2_dlygate4sd1_1 {0.0785 0.395}
          sg13g2_dlygate4sd2_1 {0.1161 0.476}
          sg13g2_dlygate4sd3_1 {0.2404 0.780}
        } $cell] least most
        if {0.95 * $least >= $need && $setup - 1.05 * $most >= $setup_guard} { set chosen $cell; break }
      }
      if {$chosen eq ""} {
        error [format "hold_eco: %s needs %.3f ns of hold and has %.3f ns of setup: no delay cell fits" $pin $need $setup]
      }
      puts [format "hold_eco: %s hold %.3f ns, setup %.3f ns, %s" $pin $hold $setup $chosen]
      lappend choices "$pin\t$chosen"
    }
  }
  write_lines $work/choices.txt $choices

  if {![llength $choices]} {
    file copy -force $::env(IN_DB) $out/9_hold.odb.tmp
    file rename -force $out/9_hold.odb.tmp $out/9_hold.odb
    puts "hold_eco: no pin under $trigger ns; the routed top is taken as it is"
    exit
  }

  exec env ECO_STEP=eco CHOICES=$work/choices.txt openroad -no_init -threads $threads -exit $script >@ stdout 2>@ stderr
  exec env STAGE=9_hold openroad -no_init -threads $threads -exit [file join [file dirname $script] extract.tcl] >@ stdout 2>@ stderr

  # after: every mode at both corners on the stage's own extraction
  file delete {*}[glob -nocomplain $work/after_*]
  set after [measure after $out/9_hold.odb $out/9_hold.v $out/reports/9_hold.CORNER.spef {slow fast} $work/candidates.txt]
  set after_slacks [pin_slacks after]
  set missed {}
  foreach figure $after {
    lassign $figure side mode corner setup hold
    set old [lsearch -inline -index 1 [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $before $side] $corner] $mode]
    puts "hold_eco: after [join $figure { }][expr {$old eq "" ? "" : " (before: hold [lindex $old 4])"}]"
    if {$setup < 0 || $hold < 0} { lappend missed "$side $mode $corner setup $setup hold $hold" }
  }
  foreach pin $candidates {
    puts [format "hold_eco: %s before hold %.3f, after hold %.3f setup %.3f" $pin \
      [expr {min([dict get $slacks $pin min], [dict get $room $pin min])}] \
      [dict get $after_slacks $pin min] [dict get $after_slacks $pin max]]
  }
  if {[llength $missed]} { error "hold_eco: after the repair: [join $missed {; }]" }
  puts "hold_eco: every mode meets setup and hold on both sides at both corners"
}
