set level $::env(LEVEL)
set limit 200.0

proc fail {message} {
  puts "antenna: FAIL $::level: $message"
  exit 1
}

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set link_block NULL
if {$::env(LINK_DB) ne ""} {
  set link_db [odb::dbDatabase_create]
  odb::read_db $link_db $::env(LINK_DB)
  set link_block [[$link_db getChip] getBlock]
}

# The smallest cell with a connected input whose outline holds a point, in
# database units. Fill and tap cells abut the others and hold no gate.
proc cell_at {block x y} {
  set best NULL
  set area 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set here [expr {double([$box getDX]) * [$box getDY]}]
    if {$best eq "NULL" || $here < $area} {
      set best $inst
      set area $here
    }
  }
  return $best
}

# the input pin of a cell nearest a point of its gate
proc nearest_input {inst x y} {
  set best NULL
  set distance 1e18
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set here [expr {hypot($dx, $dy)}]
    if {$here < $distance} {
      set distance $here
      set best $iterm
    }
  }
  return $best
}

# a point of the top's layout that lies inside a partition, in its own units
proc into_partition {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { fail "partition [$inst getName] stands in orientation [$inst getOrient]" }
  }
}

# Each gate appears once for each layer from the first that breaks the rule
# upward; a net is listed at its lowest such layer with its largest ratio.
# GATES_OUT lists each gate for the diode stage by a cell of this level and
# its pin: the cell and its input, the macro and the pin that reaches the gate,
# or the partition and the edge pin of the gate's net ("-" for its own nets)
set gates_out ""
if {[info exists ::env(GATES_OUT)] && $::env(GATES_OUT) ne ""} {
  set gates_out [open $::env(GATES_OUT) w]
}

set order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set nets {}
set file [open $::env(VIOLATIONS)]
set items 0
while {[gets $file line] >= 0} {
  if {[llength [split $line \t]] != 6} { fail "violation line not understood: $line" }
  lassign [split $line \t] rule layer x y ratio traced
  incr items
  set dbx [expr {round($x * $units)}]
  set dby [expr {round($y * $units)}]
  set inst [cell_at $block $dbx $dby]
  if {$inst eq "NULL"} { fail "no cell holds the gate at ($x, $y) of rule $rule" }
  set where ""
  if {[[$inst getMaster] getName] eq "fhg_link"} {
    if {$link_block eq "NULL"} { fail "gate at ($x, $y) lies in [$inst getName] and no partition database was given" }
    set where "[$inst getName]/"
    lassign [into_partition $inst $dbx $dby] dbx dby
    set inst [cell_at $link_block $dbx $dby]
    if {$inst eq "NULL"} { fail "no cell of the partition holds the gate at ($x, $y) of rule $rule" }
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$traced eq "-"} { fail "the gate at ($x, $y) lies in macro $where[$inst getName] ($master), and the layout trace gave it no pin" }
    set iterm [$inst findITerm $traced]
    if {$iterm eq "NULL"} { fail "macro $where[$inst getName] ($master) has no pin $traced, traced from the gate at ($x, $y)" }
    if {[$iterm getNet] eq "NULL"} { fail "pin $where[$inst getName]/$traced, traced from the gate at ($x, $y), is on no net" }
    set note " (traced in the layout)"
  } else {
    if {$traced ne "-"} { fail "the layout trace put the gate at ($x, $y) inside a macro, but it lies in cell $where[$inst getName] ($master)" }
    set iterm [nearest_input $inst $dbx $dby]
    if {$iterm eq "NULL"} { fail "cell [$inst getName] at ($x, $y) has no connected input" }
    set note ""
  }
  if {$gates_out ne ""} {
    if {$where eq ""} {
      puts $gates_out "[$inst getName]\t[[$iterm getMTerm] getName]"
    } else {
      set edge [lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }]
      puts $gates_out "[string trimright $where /]\t[expr {[llength $edge] ? [lindex $edge 0] : "-"}]"
    }
  }
  set net $where[[$iterm getNet] getName]
  set pin "$where[$inst getName]/[[$iterm getMTerm] getName]$note"
  set rank [lsearch $order $layer]
  set pins [expr {[dict exists $nets $net] ? [dict get $nets $net pins] : {}}]
  if {$pin ni $pins} { lappend pins $pin }
  if {![dict exists $nets $net] || $rank < [dict get $nets $net rank]} {
    dict set nets $net [dict create rank $rank layer $layer rule $rule pins $pins x $x y $y \
      ratio [expr {[dict exists $nets $net] ? max($ratio, [dict get $nets $net ratio]) : $ratio}]]
  } else {
    dict set nets $net ratio [expr {max($ratio, [dict get $nets $net ratio])}]
    dict set nets $net pins $pins
  }
}
close $file
if {$gates_out ne ""} { close $gates_out }

dict for {net fields} $nets {
  dict with fields {
    puts [format "antenna: %s net %s gate %s from %s (%s) ratio %.1f, limit %.0f, at (%.2f, %.2f)" \
      $level $net [join $pins ", "] $layer $rule $ratio $limit $x $y]
  }
}
if {[dict size $nets]} {
  puts "antenna: $level FAIL [dict size $nets] nets break the rule ($items report items)"
  exit 1
}
puts "antenna: $level PASS no net breaks the rule"
