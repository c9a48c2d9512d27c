# SIDE is views (openroad: the top's sign-off database with the partition's
# views), flat (sta: both sign-off netlists, as the flat timing check reads
# them) or compare (tclsh: the tables of one mode and corner). The views side
# is timed as the top's sign-off times it, on the standard-cell Liberty named
# by CELL_LIB: the kit's, which the flat side reads, for the comparison, and
# sign-off's own revision for the top's worst slack.
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
  global side mode corner
  puts "view_flat: FAIL $side $mode $corner $message"
  exit 1
}

# Two sides of one endpoint differ by rounding alone by a few fs: the tables
# keep 1 fs and the timer works in single precision. The 0.5 ps allowed is
# far above that and far below any cause found.
set tolerance 0.0005

proc read_table {file} {
  global tables
  if {![file exists $file]} { fail "missing $file" }
  set channel [open $file]
  set ended 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        lassign $fields - class check name slack start
        dict set tables($file) $class $check $name [list $slack $start]
      }
      top { dict set tables($file) top [lindex $fields 1] [lindex $fields 2] }
      end { set ended 1 }
      default { fail "unread line in $file: $line" }
    }
  }
  close $channel
  if {!$ended} { fail "$file ends early" }
  return $tables($file)
}

if {$side eq "compare"} {
  set views [read_table $::env(VIEWS_TABLE)]
  set flat [read_table $::env(FLAT_TABLE)]
  set failed 0
  foreach class {out in} {
    foreach check {setup hold} {
      set ends [expr {[dict exists $flat $class $check] ? [dict get $flat $class $check] : {}}]
      set viewed [expr {[dict exists $views $class $check] ? [dict get $views $class $check] : {}}]
      set worst ""
      set over 0
      set missing {}
      dict for {name figures} $ends {
        if {![dict exists $viewed $name]} {
          lappend missing $name
          continue
        }
        set difference [expr {[lindex [dict get $viewed $name] 0] - [lindex $figures 0]}]
        if {$difference > $tolerance} { incr over }
        if {$worst eq "" || $difference > [lindex $worst 0]} {
          set worst [list $difference $name [lindex [dict get $viewed $name] 0] [lindex $figures 0] [lindex $figures 1]]
        }
      }
      set extra [llength [lmap name [dict keys $viewed] { if {[dict exists $ends $name]} continue; set name }]]
      if {$worst eq ""} {
        puts "view_flat: $mode $corner $class $check: no crossing endpoint"
        continue
      }
      lassign $worst difference name view_slack flat_slack start
      set verdict [expr {$over || [llength $missing] ? "FAIL" : "PASS"}]
      if {$verdict eq "FAIL"} { set failed 1 }
      puts [format "view_flat: %s %s %s %s %s: %d endpoints, largest view minus flat %+.4f ns at %s (views %.4f, flat %.4f from %s), %d over %.1f ps, %d timed flat only, %d with views only" \
        $verdict $mode $corner $class $check [dict size $ends] $difference $name $view_slack $flat_slack $start $over [expr {$tolerance * 1000}] [llength $missing] $extra]
      if {[llength $missing]} { puts "view_flat: $mode $corner $class $check timed flat only: [lrange $missing 0 9]" }
    }
  }
  # the whole top with the views, on the kit's Liberty and on sign-off's own
  set signoff [read_table $::env(SIGNOFF_TABLE)]
  foreach check {setup hold} {
    foreach {label figures} [list kit $views sign-off $signoff] {
      if {![dict exists $figures top $check]} { fail "no worst $check of the top" }
      set slack [dict get $figures top $check]
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      # The top is signed off on sign-off's revision alone, and not in
      # capture, whose budgets count from the partitions' own registers.
      if {$label eq "kit" || [string match capture* $mode]} { set verdict note }
      if {$verdict eq "FAIL"} { set failed 1 }
      puts [format "view_flat: %s %s %s top %s with the views, %s Liberty, %.4f ns" $verdict $mode $corner $check $label $slack]
    }
  }
  exit $failed
}

foreach name [expr {$side eq "views" ? {SDC TOP_DB TOP_SPEF VIEW_LIB CELL_LIB} : {SDC TOP_NETLIST LINK_NETLIST TOP_SPEF LINK_SPEF}}] {
  if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
} $corner] cells sram
if {[info exists ::env(CAPTURE_GROUP)] && $::env(CAPTURE_GROUP) ne ""} {
  set capture_group $::env(CAPTURE_GROUP)
}

proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# views: as the top's sign-off times a mode and corner, parasitics read again
# after the constraints
if {$side eq "views"} {
  suppress_message STA 1212
  read_liberty $::env(CELL_LIB)
  read_liberty $kit/sg13g2_sram/lib/$sram.lib
  read_liberty $::env(VIEW_LIB)
  read_db $::env(TOP_DB)
  read_parasitics $::env(TOP_SPEF)
  set ::clock_tree_built 1
  source $::env(SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics $::env(TOP_SPEF)
}

# flat: as checks/flat_timing.tcl times it
if {$side eq "flat"} {
  read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
  read_liberty $kit/sg13g2_sram/lib/$sram.lib
  source [file join [file dirname [info script]] flat_design.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc name {object} { get_full_name $object }
proc inside {pin} { regexp {^u_link[0-3]/} [name $pin] }
proc finite {slack} { expr {[string is double -strict $slack] && abs($slack) < 1e6} }

# the partitions' pins, the same names at both sides; clk is the clock's
set partition_pins [get_pins -quiet u_link*/*]
if {[llength $partition_pins] == 0} { fail "no partition pin" }
set outputs [get_pins u_link*/* -filter "direction == output"]
set inputs [lmap pin [get_pins u_link*/* -filter "direction == input"] {
  if {[regexp {/clk$} [name $pin]]} continue
  set pin
}]

# the top's leaf pins next to a partition pin, and the partition's own loads
proc next_pins {pin} {
  lmap next [get_fanout -from $pin -pin_levels 1 -flat] {
    if {[get_property $next direction] ne "input"} continue
    set next
  }
}
proc top_driver {pin} {
  foreach net [get_nets -of_objects $pin] {
    foreach other [concat {*}[get_pins -of_objects $net]] {
      if {[get_property $other is_hierarchical] || [inside $other]} continue
      if {[get_property $other direction] eq "output"} { return $other }
    }
  }
  return ""
}

set table [open $::env(TABLE).tmp w]

# Partition output to the top: every top register that a partition output
# reaches, with the worst path through one. Paths to the block's output ports
# count from the port budget's reference register, which is not the same
# register with views as flat, so they are left out.
set through {}
foreach pin $outputs {
  foreach next [next_pins $pin] {
    if {![inside $next]} { lappend through $next }
  }
}
if {[llength $through] == 0} { fail "no top pin after a partition output" }
foreach {delay check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[inside $end] || [llength [get_ports -quiet [name $end]]]} continue
    set slack [get_property $path slack]
    if {![finite $slack]} continue
    if {![dict exists $worst [name $end]] || $slack < [lindex [dict get $worst [name $end]] 0]} {
      dict set worst [name $end] [list $slack [name [get_property $path startpoint]]]
    }
  }
  dict for {end figures} $worst {
    puts $table [join [list slack out $check $end [format %.6f [lindex $figures 0]] [lindex $figures 1]] \t]
  }
}

# Top to partition input: every input pin that a top register reaches. With
# views the pin holds the check; flat, the worst path through it is the least
# slack of the partition's own loads. Inputs that only top ports reach are
# port budgets, left out as above; where ports and registers both reach a pin,
# the paths from the registers are searched for that pin alone.
set registers [lmap pin [all_registers -clock_pins] {
  if {[inside $pin] || [regexp {^u_link[0-3]/clk$} [name $pin]]} continue
  set pin
}]
foreach pin $inputs {
  set driver [top_driver $pin]
  if {$driver eq ""} continue
  set starts [get_fanin -to $driver -startpoints_only -flat]
  set ports [llength [lmap start $starts { if {![llength [get_ports -quiet [name $start]]]} continue; set start }]]
  if {$ports == [llength $starts]} continue
  if {$side eq "views"} {
    set loads [list $pin]
  } else {
    set loads [lmap next [next_pins $pin] { if {![inside $next]} continue; set next }]
  }
  foreach {delay check} {max setup min hold} {
    if {$ports} {
      set to [expr {$side eq "views" ? "-to" : "-through"}]
      set paths [find_timing_paths -from $registers $to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    } else {
      set slack INF
      foreach load $loads {
        set value [get_property $load slack_$delay]
        if {[finite $value] && (![finite $slack] || $value < $slack)} { set slack $value }
      }
    }
    if {![finite $slack]} continue
    puts $table [join [list slack in $check [name $pin] [format %.6f $slack] [name $driver]] \t]
  }
}

# the whole top's worst, for the views' own figures
foreach {delay check} {max setup min hold} {
  set slack [worst_slack -$delay]
  if {![finite $slack]} { fail "no constrained $check path" }
  puts $table [join [list top $check [format %.6f $slack]] \t]
}
puts $table end
close $table
file rename -force $::env(TABLE).tmp $::env(TABLE)
puts "view_flat: $side $mode $corner endpoints written to $::env(TABLE)"
