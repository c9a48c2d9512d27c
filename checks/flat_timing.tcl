# MODE, SDC, CORNER (slow or fast), TOP_NETLIST, LINK_NETLIST, TOP_SPEF and
# LINK_SPEF from the environment; CAPTURE_GROUP names the pulsed group of a
# capture session
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  global mode corner
  puts "flat_timing: FAIL $mode $corner $message"
  exit 1
}

foreach name {SDC TOP_NETLIST LINK_NETLIST TOP_SPEF LINK_SPEF} {
  if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}

# kit libraries of the corner
set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
} $corner]
lassign $libraries cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib

source [file join [file dirname [info script]] flat_design.tcl]

if {[info exists ::env(CAPTURE_GROUP)] && $::env(CAPTURE_GROUP) ne ""} {
  set capture_group $::env(CAPTURE_GROUP)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# every driven net carries extracted parasitics; an input port that drives
# nothing has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated 0
set spares 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
  if {[regexp {^Found} $line]} { set listing 0 }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  if {[llength [get_ports -quiet $name]] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  # An unused spare's output is left open, so it has no wire to extract, and
  # so is a spare tie whose inputs an ECO took. A spare output that drives a
  # load is a used spare's, and needs its wire.
  if {[regexp {^(u_link[0-3]/)?spare_[0-9]+_[a-z0-9_]+/(Y|X|Q|Q_N|L_LO|L_HI)$} $name]
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction==input"]]} {
    incr spares
    continue
  }
  incr unannotated
}
puts "flat_timing: $spares open outputs of unused spares left out of the parasitic annotation"
if {$unannotated > 0} {
  puts $annotation
  fail "$unannotated drivers without parasitics"
}

# worst paths, then the figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
# in shift, the worst setup and hold of every pair of stagger groups, for the
# hand-off record; a pair without a timed path prints none
if {$mode eq "shift"} {
  set groups {scan_clk_top scan_clk_link0 scan_clk_link1 scan_clk_link2 scan_clk_link3}
  foreach from $groups {
    foreach to $groups {
      set figures {}
      foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts "flat_pair: $mode $corner $from to $to setup [lindex $figures 0] hold [lindex $figures 1]"
    }
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no constrained path (setup '$setup', hold '$hold')"
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat_timing: %s %s %s setup %.3f ns, hold %.3f ns" $verdict $mode $corner $setup $hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
