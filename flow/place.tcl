source [file join [file dirname [info script]] setup.tcl]

read_stage 6_scan_chains slow
# the BIST mode's constraints, a superset of the functional ones, with scan
# enable and test mode left free so that their nets are buffered and shift
# paths repaired; the sign-off modes hold them by case analysis, and the
# resizer leaves a net alone while a case value holds it
read_flow_constraints

# a buffer at every port; at the top the CPRI ones go to the west strip
buffer_ports -inputs -outputs

# new scan and port cells join the placement, then slew, capacitance and
# fanout repair
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Each partition's reset retiming register and its test-mode gate go beside
# the partition's rst_n pin, on the east edge as the clk pin is, so that the
# long wire from the core synchronizer lies on the register's own full cycle.
if {$level eq "fhg_top"} {
  set block [ord::get_db_block]
  foreach index {0 1 2 3} {
    set pin [[$block findInst u_link$index] findITerm rst_n]
    set box [$pin getBBox]
    set x [expr {[$box xMax] + 4000}]
    set y [$box yMin]
    # from the pin back to the retiming register, through placement buffers and
    # inverters on either side of the one test-mode gate
    set first [[[$pin getNet] getFirstOutput] getInst]
    set queue [list [list $first [list $first]]]
    set chain {}
    set register NULL
    while {[llength $queue] && $register eq "NULL"} {
      lassign [lindex $queue 0] inst path
      set queue [lrange $queue 1 end]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string match "g_link_reset*${index}*.retimed*" [$source getName]]
            && [string match "sg13g2_*df*" [[$source getMaster] getName]]} {
          set register $source
          set chain $path
          break
        }
        set gates [llength [lsearch -all -inline -not -regexp [lmap cell [concat $path [list $source]] \
          { [$cell getMaster] getName }] {^sg13g2_(buf|inv)_}]]
        if {$gates <= 1 && [llength $path] < 12} {
          lappend queue [list $source [concat $path [list $source]]]
        }
      }
    }
    if {$register eq "NULL"} {
      error "place: no reset retiming register behind u_link$index/rst_n"
    }
    set moved {}
    foreach inst [concat $chain [list $register]] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
      set y [expr {$y + 3780}]
    }
    puts [format "place: %s beside u_link%d/rst_n at (%.1f, %.1f)" [join $moved " and "] $index \
      [expr {$x / 1e3}] [expr {[$box yMin] / 1e3}]]
  }
}
estimate_parasitics -placement
hold_spares place "because their tie nets need no buffer and their cells no new size"
repair_design -slew_margin 20 -cap_margin 20
release_spares
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 7_place
