# sourced by global_place.tcl once its constraints are read
source [file join [file dirname [info script]] spare_centres.tcl]
set block [ord::get_db_block]
set clusters [spare_clusters]
set dbu [$block getDbUnitsPerMicron]

# placement estimate
set unplaced {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus NONE }
  if {[$inst getPlacementStatus] eq "NONE"} { lappend unplaced $inst }
}
global_placement -density 0.60 -pad_left 1 -pad_right 1

set points [wire_bins $block [cell_bins $block]]
set obstacles [spare_keepouts $block]
set count [dict size $clusters]
set centres [spare_centres $block $points $count]
puts [format "spares: %d bins of cells, %d centres, estimated reach %.0f um" [llength $points] $count [spare_reach $points $centres]]

# Legal spots: two abutting rows, free of blockages, fixed cells and macros.
# A cluster is packed flop first in the lower row and the small cells above.
set lower_row {flop mux2 a21oi}
set upper_row {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 xor2 buf tielo_0 tielo_1 tielo_2 tiehi}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# free x intervals of a band of rows: the row segments less every obstacle
proc free_intervals {y0 y1 spans obstacles} {
  set free $spans
  foreach rect $obstacles {
    lassign $rect ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    set cut {}
    foreach span $free {
      lassign $span x0 x1
      if {$ox1 <= $x0 || $ox0 >= $x1} {
        lappend cut $span
        continue
      }
      if {$ox0 > $x0} { lappend cut [list $x0 $ox0] }
      if {$ox1 < $x1} { lappend cut [list $ox1 $x1] }
    }
    set free $cut
  }
  return $free
}

set placed_clusters {}
dict for {cluster insts} $clusters {
  set lower [lmap role $lower_row { $block findInst ${cluster}_$role }]
  set upper [lmap role $upper_row { $block findInst ${cluster}_$role }]
  if {"NULL" in [concat $lower $upper] || [llength $insts] != [llength [concat $lower $upper]]} {
    error "spares: $cluster is not a whole cluster"
  }
  set width 0
  foreach group [list $lower $upper] {
    set sum 0
    foreach inst $group { incr sum [[$inst getMaster] getWidth] }
    set width [expr {max($width, $sum)}]
  }
  lassign [lindex $centres [llength $placed_clusters]] centre_x centre_y
  set target_x [expr {round($centre_x * $dbu - $width / 2)}]
  set target_y [expr {round($centre_y * $dbu - $row_height)}]

  set best {}
  set best_cost inf
  dict for {y spans} $segments {
    if {![dict exists $segments [expr {$y + $row_height}]]} continue
    if {abs($y - $target_y) > $best_cost} continue
    set lower_spans [lmap span $spans { lrange $span 0 1 }]
    set upper_spans [lmap span [dict get $segments [expr {$y + $row_height}]] { lrange $span 0 1 }]
    foreach a [free_intervals $y [expr {$y + $row_height}] $lower_spans $obstacles] {
      foreach b [free_intervals [expr {$y + $row_height}] [expr {$y + 2 * $row_height}] $upper_spans $obstacles] {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        set first [expr {int(ceil(double($x0) / $site_width)) * $site_width}]
        set last [expr {int(floor(double($x1 - $width) / $site_width)) * $site_width}]
        if {$last < $first} continue
        set x [expr {min(max(round(double($target_x) / $site_width) * $site_width, $first), $last)}]
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free spot for $cluster"
  }

  lassign $best x y
  foreach group [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
    set orient [lindex [lindex [dict get $segments $row_y] 0] 2]
    set cell_x $x
    foreach inst $group {
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
  lappend placed_clusters [list [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $row_height) / $dbu}]]
  puts [format "spares: %s at (%.2f, %.2f), %.1f um from its centre" $cluster [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$best_cost / double($dbu)}]]
}
puts [format "spares: %d clusters placed, estimated reach %.0f um" [llength $placed_clusters] [spare_reach $points $placed_clusters]]

# the estimate goes, the spares stay
foreach inst $unplaced {
  if {![string match spare_* [$inst getName]]} { $inst setPlacementStatus NONE }
}
