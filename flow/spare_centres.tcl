# Where no cluster goes, in database units: blockages, macros, and the
# channels between stacked macros, which carry their pin routes. With 5 of its
# 12 clusters in the SRAM channels, the routed partition of run 31 missed
# setup by 1.73 ns and the SRAM address pins' slew limit.
proc spare_keepouts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros $box
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach lower $macros {
    foreach upper $macros {
      set x0 [expr {max([$lower xMin], [$upper xMin])}]
      set x1 [expr {min([$lower xMax], [$upper xMax])}]
      set gap [expr {[$upper yMin] - [$lower yMax]}]
      if {$x1 > $x0 && $gap > 0 && $gap <= 100 * $dbu} {
        lappend keepouts [list $x0 [$lower yMax] $x1 [$upper yMin]]
      }
    }
  }
  return $keepouts
}

# The open spot nearest a point: out of the keep-out that holds it across
# each of its four edges, and again from there, a few steps deep. Keep-outs
# and core are in um here.
proc open_spot {point keepouts core} {
  lassign $point px py
  lassign $core cx0 cy0 cx1 cy1
  set queue [list $point]
  set best {}
  set best_distance inf
  for {set step 0} {$step < 6 && [llength $queue]} {incr step} {
    set next {}
    foreach spot $queue {
      lassign $spot x y
      set holder {}
      foreach rect $keepouts {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set holder $rect
          break
        }
      }
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$holder eq ""} {
        if {$d < $best_distance} {
          set best $spot
          set best_distance $d
        }
        continue
      }
      lassign $holder x0 y0 x1 y1
      foreach exit [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
        lassign $exit ex ey
        if {$ex < $cx0 || $ex > $cx1 || $ey < $cy0 || $ey > $cy1} continue
        if {abs($ex - $px) + abs($ey - $py) < $best_distance} { lappend next $exit }
      }
    }
    set queue $next
  }
  return $best
}

# Standard cells counted in 20 um bins, spares and the CPRI strip under the
# top's soft blockage left out: the strip holds only the port buffers.
proc cell_bins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bin 20.0
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
  }
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[string match spare_* [$inst getName]] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip 0
    foreach area $soft {
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} { set strip 1 }
    }
    if {$strip} continue
    dict incr bins "[expr {int($x / $dbu / $bin)}] [expr {int($y / $dbu / $bin)}]"
  }
  set points {}
  dict for {key weight} $bins {
    lassign $key column row
    lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $weight]
  }
  return $points
}

# The buffers that repair puts on long nets are not in the estimate, so each
# net longer than 150 um adds a point every 50 um along an L from its driver
# to each load. In the top's trial without them, a repair buffer in the lane
# beside the partitions stood 507 um from the nearest cluster.
proc wire_bins {block points} {
  set dbu [$block getDbUnitsPerMicron]
  set bin 20.0
  set step 50.0
  set bins {}
  foreach point $points {
    lassign $point x y weight
    dict set bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $weight
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found x0 y0
    if {!$found} continue
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock] && ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x1 y1
      if {!$found} continue
      set dx [expr {($x1 - $x0) / double($dbu)}]
      set dy [expr {($y1 - $y0) / double($dbu)}]
      set length [expr {abs($dx) + abs($dy)}]
      if {$length <= 150} continue
      for {set along $step} {$along < $length} {set along [expr {$along + $step}]} {
        if {$along <= abs($dx)} {
          set x [expr {$x0 / double($dbu) + ($dx < 0 ? -$along : $along)}]
          set y [expr {$y0 / double($dbu)}]
        } else {
          set x [expr {$x1 / double($dbu)}]
          set y [expr {$y0 / double($dbu) + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        dict incr bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
      }
    }
  }
  set all {}
  dict for {key weight} $bins {
    lassign $key column row
    lappend all [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $weight]
  }
  return $all
}

proc nearest_centre {point centres} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  list $best $best_distance
}

proc spare_reach {points centres} {
  set worst 0.0
  foreach point $points {
    set worst [expr {max($worst, [lindex [nearest_centre $point $centres] 1])}]
  }
  return $worst
}

# Centres for the least reach in Manhattan distance, each outside the
# keep-outs: first at the densest bin, then at the farthest cell in turn,
# then 30 rounds that move each centre to the middle of its cells. The
# middle is taken in axes turned by 45 degrees, in which the Manhattan ball
# is a square. The centres of the least reach seen are kept.
proc spare_centres {block points count} {
  set dbu [$block getDbUnitsPerMicron]
  set keepouts [lmap rect [spare_keepouts $block] { lmap value $rect { expr {$value / double($dbu)} } }]
  set box [$block getCoreArea]
  set core [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  set densest [lindex [lsort -real -decreasing -index 2 $points] 0]
  set centres [list [open_spot [lrange $densest 0 1] $keepouts $core]]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach point $points {
      set d [lindex [nearest_centre $point $centres] 1]
      if {$d > $far_distance} {
        set far $point
        set far_distance $d
      }
    }
    lappend centres [open_spot [lrange $far 0 1] $keepouts $core]
  }
  set best $centres
  set best_reach inf
  for {set round 0} {$round <= 30} {incr round} {
    set boxes {}
    set worst 0
    foreach point $points {
      lassign $point x y
      lassign [nearest_centre $point $centres] index d
      set worst [expr {max($worst, $d)}]
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      if {[dict exists $boxes $index]} {
        lassign [dict get $boxes $index] u0 v0 u1 v1
        dict set boxes $index [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
      } else {
        dict set boxes $index [list $u $v $u $v]
      }
    }
    if {$worst < $best_reach} {
      set best $centres
      set best_reach $worst
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $boxes $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      lassign [dict get $boxes $index] u0 v0 u1 v1
      set u [expr {($u0 + $u1) / 2}]
      set v [expr {($v0 + $v1) / 2}]
      lappend moved [open_spot [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]] $keepouts $core]
    }
    set centres $moved
  }
  return $best
}
