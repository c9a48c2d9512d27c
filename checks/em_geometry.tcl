# LEVEL, DB and OUT from the environment
set level $::env(LEVEL)
set database $::env(DB)
set out_file $::env(OUT)

proc fail {message} {
  global level
  puts "em: FAIL $level $message"
  exit 1
}

if {![file exists $database]} { fail "missing $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$database holds no block $level" }
set tech [ord::get_db_tech]

set out [open $out_file.part w]
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} { puts $out "pitch [$layer getName] [$layer getPitch]" }
}

# a master's box in the placed instance
proc place_box {transform box} {
  set orient [$transform getOrient]
  lassign [$transform getOffset] dx dy
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $orient {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    R90 { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
    R270 { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
    MYR90 { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    default { fail "instance orientation $orient" }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set counts {wire 0 via 0 pin 0 ipin 0}

  # special wires, and each via with its cuts and its metal
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts wire
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      set cuts {}
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set x0 [expr {$x + [$shape xMin]}]
        set y0 [expr {$y + [$shape yMin]}]
        set x1 [expr {$x + [$shape xMax]}]
        set y1 [expr {$y + [$shape yMax]}]
        if {[$layer getRoutingLevel] == 0} {
          set cut_layer [$layer getName]
          lappend cuts [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        } else {
          puts $out "metal $net_name [$layer getName] $x0 $y0 $x1 $y1"
        }
      }
      if {$cuts eq ""} { fail "$net_name via at [$box getViaXY] has no cuts" }
      puts $out "via $net_name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts"
      dict incr counts via
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts pin
      }
    }
  }

  # cell and macro supply pins, which the grid model merges with the wires
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        puts $out "ipin $net_name [$layer getName] [place_box $transform $box]"
        dict incr counts ipin
      }
    }
  }
  puts "em: $level $net_name [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] pins, [dict get $counts ipin] instance pin shapes"
}
close $out
file rename -force $out_file.part $out_file
puts "em: $level geometry in $out_file"
