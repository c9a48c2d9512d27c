# tclsh: the top's supply taps in signoff's configuration, before any layout.
# Each rail has three taps on the north edge and three on the south edge of
# the fixed outline; the floorplan check holds the drawn taps to the same list.
set config [expr {[llength $argv] ? [lindex $argv 0] : "signoff/fhg_top.toml"}]

proc fail {message} {
  puts "check supply_taps: FAIL $message"
  exit 1
}

# die height from the fixed outline
set file [open flow/floorplan_top.tcl]
set floorplan [read $file]
close $file
if {![regexp {\nset core_height ([0-9.]+)\n} $floorplan -> core_height]
    || ![regexp {\nset row_height ([0-9.]+)\n} $floorplan -> row_height]
    || ![regexp {\nset margin_y \[expr \{([0-9]+) \* \$row_height\}\]\n} $floorplan -> margin_rows]} {
  fail "no fixed outline in flow/floorplan_top.tcl"
}
set die_height [expr {$core_height + 2 * $margin_rows * $row_height}]

set file [open $config]
set text [read $file]
close $file
foreach net_name {VDD VSS} {
  if {![regexp [format {sources\.%s = \[(.*?)\]\s*\n} $net_name] $text -> sources]} {
    fail "$config has no sources.$net_name"
  }
  set north 0
  set south 0
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $sources]
  foreach {all layer x y} $points {
    if {$layer ne "TopMetal2"} { fail "$net_name tap on $layer, not TopMetal2" }
    if {$y <= 4.0} {
      incr south
    } elseif {$y >= $die_height - 4.0} {
      incr north
    } else {
      fail "$net_name tap at y $y is on neither edge of the $die_height um die"
    }
  }
  if {$north != 3 || $south != 3 || [llength $points] != 24} {
    fail "$net_name has $north taps north and $south south, not three and three"
  }
  puts "check supply_taps: $net_name three taps north and three south"
}
puts "check supply_taps: PASS"
