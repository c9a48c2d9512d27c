# CORNER (slow or fast), TOP_NETLIST, LINK_NETLIST, TOP_SPEF, LINK_SPEF and
# SDC from the environment; the partition is read flat under each instance
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set groups {scan_clk_top scan_clk_link0 scan_clk_link1 scan_clk_link2 scan_clk_link3}
set least_gap 6.0

proc fail {message} {
  global corner
  puts "stagger: FAIL $corner $message"
  exit 1
}

foreach name {TOP_NETLIST LINK_NETLIST TOP_SPEF LINK_SPEF SDC} {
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the SDC must give the staggered edges
set edges {}
foreach group $groups {
  set clock [get_clocks -quiet $group]
  if {$clock eq ""} { fail "no clock $group in $::env(SDC)" }
  dict set edges $group [expr {round([lindex [$clock waveform] 0] * 1e12) / 1e3}]
}
if {[dict values $edges] ne {0.0 8.0 16.0 24.0 32.0}} { fail "shift edges are [dict values $edges], not 0, 8, 16, 24 and 32 ns" }
set period [expr {round([[get_clocks scan_clk_top] period] * 1e12) / 1e3}]

# earliest, latest and every late arrival at the flops of each group, less its edge
set sinks {}
set unclocked {}
set spares {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match *RM_IHPSG13_* $cell]} continue
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {(^|/)spare_[0-9]+_flop$} $instance] && [llength [get_property $pin clocks]] == 0} {
    lappend spares $instance
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group [get_name [lindex $clocks 0]]
  set edge [dict get $edges $group]
  dict lappend sinks $group [list [expr {[get_property $pin arrival_min_rise] - $edge}] \
    [expr {[get_property $pin arrival_max_rise] - $edge}]]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] flops with no single shift clock, for example [lrange $unclocked 0 4]"
}
puts "stagger: [llength $spares] spare flops left out, their clock pin tied low and off the chains"

set figures {}
foreach group $groups {
  if {![dict exists $sinks $group]} { fail "no flop on $group" }
  set pairs [dict get $sinks $group]
  set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
  set lates [lmap pair $pairs { lindex $pair 1 }]
  set late [tcl::mathfunc::max {*}$lates]
  set total 0.0
  foreach value $lates { set total [expr {$total + $value}] }
  set mean [expr {$total / [llength $lates]}]
  set spread [tcl::mathfunc::max {*}[lmap value $lates { expr {abs($value - $mean)} }]]
  dict set figures $group [list $early $late $mean $spread]
  puts [format "stagger: %s %-14s %5d flops, insertion %.3f to %.3f ns, mean %.3f, spread %.3f" \
    $corner $group [llength $pairs] $early $late $mean $spread]
}

# Shares of the 2 ns margin, reported beside the rule: for each group and the
# next, the late side of the first tree (latest sink after its mean), the
# early side of the second (its mean after its earliest sink) and the
# difference of their means add up to what the gap loses from 8 ns. Each tree
# has a share by its extent, each pair's means the rest of 1.8 ns, and 0.2 ns is
# margin. The shares are set at the slow corner and stand at the fast one too.
set late_share [dict create scan_clk_top 0.85 scan_clk_link0 0.35 scan_clk_link1 0.35 scan_clk_link2 0.35 scan_clk_link3 0.35]
set early_share [dict create scan_clk_top 0.85 scan_clk_link0 0.85 scan_clk_link1 0.85 scan_clk_link2 0.85 scan_clk_link3 0.85]
set mean_share [dict create scan_clk_top 0.1 scan_clk_link0 0.6 scan_clk_link1 0.6 scan_clk_link2 0.6 scan_clk_link3 0.6]
set over 0
foreach group $groups {
  lassign [dict get $figures $group] early late mean
  set late_side [expr {$late - $mean}]
  set early_side [expr {$mean - $early}]
  if {$late_side > [dict get $late_share $group]} { incr over }
  if {$early_side > [dict get $early_share $group]} { incr over }
  puts [format "stagger: %s %-14s late side %.3f ns (share %.2f), early side %.3f ns (share %.2f)" \
    $corner $group $late_side [dict get $late_share $group] $early_side [dict get $early_share $group]]
}
foreach this $groups next [concat [lrange $groups 1 end] [lindex $groups 0]] {
  set difference [expr {[lindex [dict get $figures $this] 2] - [lindex [dict get $figures $next] 2]}]
  if {$difference > [dict get $mean_share $this]} { incr over }
  puts [format "stagger: %s %s mean %.3f ns after %s mean (share %.2f)" $corner $this $difference $next [dict get $mean_share $this]]
}
puts "stagger: $corner [expr {$over ? "$over terms over their shares" : "every term within its share"}] (the rule judged is the gap)"

# latest sink of each group to the earliest of the next, the top after link3
set failures 0
foreach this $groups next [concat [lrange $groups 1 end] [lindex $groups 0]] {
  set late [expr {[dict get $edges $this] + [lindex [dict get $figures $this] 1]}]
  set early [expr {[dict get $edges $next] + [lindex [dict get $figures $next] 0]}]
  if {$early <= [dict get $edges $this]} { set early [expr {$early + $period}] }
  set gap [expr {$early - $late}]
  set verdict [expr {$gap >= $least_gap ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "stagger: %s %s gap %s to %s %.3f ns (at least %.1f)" $verdict $corner $this $next $gap $least_gap]
}
puts "stagger: $corner [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
