source [file join [file dirname [info script]] setup.tcl]

read_stage 3_scan slow
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply nets; the SRAM array supply joins VDD, the partitions bring theirs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply enters from the chip's TopMetal2 ring on the north and south edges
# only, so the grid is sized for the vertical path. TopMetal1 is the only
# vertical layer above Metal5 that the top owns, and over the partition
# column it belongs to the partitions: the current of the whole die runs on
# the top's TopMetal1 straps of the east region, the region north of the
# column and the CPRI strip, 10 um every 50 um a rail. TopMetal2 straps of
# 8 um every 60 um a rail carry it west into the partitions' TopMetal1 pins.
# The specification's power section derives both.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / 1e3}]
set core_y0 [expr {[$core yMin] / 1e3}]
set bar_width 50.0
set bar_space 5.0
set tm2_pitch 60.0
set tm2_width 8.0
set tm2_first [expr {2 * $bar_width + 3 * $bar_space + $tm2_width}]
set tm2_sets [expr {int(($die_height - 2 * $tm2_first - $tm2_pitch / 2) / $tm2_pitch) + 1}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.0 -spacing 15.0 -offset 30.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing [expr {$tm2_pitch / 2 - $tm2_width}] \
  -offset [expr {$tm2_first - $core_y0}] -number_of_straps $tm2_sets

# CPRI buffer strip west of the partitions: one strap a rail
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 100.0 -offset 1.0 -number_of_straps 1 -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 100.0 -offset 12.0 -number_of_straps 1 -nets VSS -extend_to_boundary

# few cuts from the rails up, so the stacks leave Metal2 to Metal5 tracks free
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# playout SRAMs as in the partition: Metal5 straps across both supply bands
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps above
define_pdn_grid -name link -macro -cells fhg_link -voltage_domains CORE
add_pdn_connect -grid link -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Edge bars. Each edge has a bar a rail on TopMetal2 over the full width,
# the outer one at the die edge and the inner one inside it (VDD outer in the
# south, VSS outer in the north). A tap of the outer rail lands on its bar;
# a tap of the inner rail is a 20 um feed through a gap in the outer bar.
# Tap positions follow the load: the vertical current runs down the east
# region's straps, so the south taps stand over the east region, and the
# north taps spread west as well to feed the region north of the column.
# signoff's configuration holds them, as the sources of its IR analysis.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set um 1000
set bar [expr {int($bar_width * $um)}]
set space [expr {int($bar_space * $um)}]
set tap_width [expr {20 * $um}]
set tap_depth [expr {4 * $um}]
set gap [expr {$tap_width / 2 + $space}]
set config [open signoff/fhg_top.toml]
set config_text [read $config]
close $config
set taps {south {VDD {} VSS {}} north {VDD {} VSS {}}}
foreach net_name {VDD VSS} {
  if {![regexp [format {sources\.%s = \[(.*?)\]\s*\n} $net_name] $config_text -> sources]} {
    error "pdn: signoff/fhg_top.toml has no sources.$net_name"
  }
  foreach {all x y} [regexp -all -inline {\["TopMetal2", ([-0-9.]+), ([-0-9.]+)\]} $sources] {
    set edge [expr {$y < $die_height / 2 ? "south" : "north"}]
    dict set taps $edge $net_name [concat [dict get $taps $edge $net_name] $x]
  }
}
set outer_rail {south VDD north VSS}
set bars {}
foreach edge {south north} {
  set outer [dict get $outer_rail $edge]
  set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]
  if {$edge eq "south"} {
    set outer_span [list 0 $bar]
    set inner_span [list [expr {$bar + $space}] [expr {2 * $bar + $space}]]
  } else {
    set outer_span [list [expr {$die_y1 - $bar}] $die_y1]
    set inner_span [list [expr {$die_y1 - 2 * $bar - $space}] [expr {$die_y1 - $bar - $space}]]
  }
  set feeds [lmap x [dict get $taps $edge $inner] { expr {int($x * $um)} }]
  set x0 0
  foreach feed [lsort -integer $feeds] {
    lappend bars [list $outer $x0 [lindex $outer_span 0] [expr {$feed - $gap}] [lindex $outer_span 1]]
    set x0 [expr {$feed + $gap}]
  }
  lappend bars [list $outer $x0 [lindex $outer_span 0] $die_x1 [lindex $outer_span 1]]
  lappend bars [list $inner 0 [lindex $inner_span 0] $die_x1 [lindex $inner_span 1]]
  foreach feed $feeds {
    set feed_span [expr {$edge eq "south" ? [list 0 [expr {[lindex $inner_span 0] + $um}]] : [list [expr {[lindex $inner_span 1] - $um}] $die_y1]}]
    lappend bars [list $inner [expr {$feed - $tap_width / 2}] [lindex $feed_span 0] [expr {$feed + $tap_width / 2}] [lindex $feed_span 1]]
  }
}

# TopMetal2 wider than 30 um needs slits (Slt.c.TM2, broken by run 16's solid
# bars at ten places), so each bar is two strips of 22.5 um with a 5 um slit
set slit [expr {int($bar_space * $um)}]
set strip [expr {($bar - $slit) / 2}]
set shapes {}
foreach shape $bars {
  lassign $shape rail x0 y0 x1 y1
  if {$y1 - $y0 == $bar} {
    lappend shapes [list $rail $x0 $y0 $x1 [expr {$y0 + $strip}] bar] [list $rail $x0 [expr {$y1 - $strip}] $x1 $y1 bar]
  } else {
    lappend shapes [list $rail $x0 $y0 $x1 $y1 feed]
  }
}
set bars $shapes

# the via that the grid puts where a strap of each width meets TopMetal2
proc strap_via {width} {
  global tm1 tm2 tm2_width um
  foreach via [[ord::get_db_block] getVias] {
    if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2 && [[$via getBBox] getDX] == $width \
        && [[$via getBBox] getDY] == int($tm2_width * $um)} {
      return $via
    }
  }
  error "pdn: no TopMetal1 to TopMetal2 via for a strap of [expr {$width / 1e3}] um"
}

# bars, their vias to every strap of the same rail below, and the taps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set vias 0
  foreach shape $bars {
    lassign $shape rail x0 y0 x1 y1 kind
    if {$rail ne $net_name} continue
    odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
    if {$kind ne "bar"} continue
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $x0 || $sx1 > $x1 || $sy0 > $y0 + $um || $sy1 < $y1 - $um} continue
      set via [strap_via [expr {$sx1 - $sx0}]]
      for {set y [expr {$y0 + 6 * $um}]} {$y <= $y1 - 6 * $um} {incr y [expr {10 * $um}]} {
        odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $y STRIPE
        incr vias
      }
    }
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach edge {south north} {
    foreach x [dict get $taps $edge $net_name] {
      set x [expr {int($x * $um)}]
      set y0 [expr {$edge eq "south" ? 0 : $die_y1 - $tap_depth}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm2 [expr {$x - $tap_width / 2}] $y0 [expr {$x + $tap_width / 2}] [expr {$y0 + $tap_depth}]
      $bpin setPlacementStatus FIRM
    }
  }
  puts "pdn: $net_name has [llength [$bterm getBPins]] taps, [llength $straps] TopMetal1 straps, $vias bar vias"
}

# CPRI strip's VSS strap. pdngen draws it in pieces, one beside each
# partition, and its top piece ends short of the north region, so each piece
# would meet the rest of the grid only through one Metal1 rail beside its via
# stack (0.79 of the 105 C limit in release 1.1). The pieces are joined across
# the channels, and the top piece runs north to the first VSS TopMetal2 strap
# above the column, which is carried west over it and tied by one via.
set column_top 0
set column_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fhg_link"} continue
  set box [$inst getBBox]
  if {[$box yMax] > $column_top} {
    set column_top [$box yMax]
    set column_x [$box xMin]
  }
}
set vss [$block findNet VSS]
set pieces {}
set north {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDY] < [$box getDX]} continue
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMax] < $column_x} {
      lappend pieces $rect
    } elseif {[$box yMin] > $column_top && [$box yMin] < $column_top + 20 * $um
              && ($north eq "" || [$box xMin] < [lindex $north 0])} {
      set north $rect
    }
  }
}
set pieces [lsort -integer -index 1 $pieces]
if {[llength $pieces] < 2 || $north eq ""} { error "pdn: no strip pieces or north strap of VSS" }
set strip [lindex $pieces end]
if {[lindex $strip 1] > $column_top || [lindex $strip 3] < $column_top} { error "pdn: the last strip piece does not reach the column's top" }
set cross {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] < [$box getDY]} continue
    if {[$box xMin] > [lindex $north 0] || [$box xMax] < [lindex $north 2] || [$box yMin] < [lindex $strip 3]} continue
    if {$cross eq "" || [$box yMin] < [lindex $cross 1]} {
      set cross [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$cross eq ""} { error "pdn: no VSS TopMetal2 strap over the north strap" }

set joins {}
foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
  lassign $lower x0 - x1 y0
  lassign $upper ux0 y1 ux1
  if {$ux0 != $x0 || $ux1 != $x1} { error "pdn: strip pieces at different x" }
  if {$y1 <= $y0} continue
  lappend joins [list $tm1 $x0 [expr {$y0 - $um}] $x1 [expr {$y1 + $um}]]
}
lassign $strip sx0 sy0 sx1 sy1
lassign $cross cx0 cy0 cx1 cy1
lappend joins [list $tm1 $sx0 [expr {$sy1 - $um}] $sx1 $cy1] [list $tm2 $sx0 $cy0 [expr {$cx0 + $um}] $cy1]
set tie_via {}
foreach via [$block getVias] {
  if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2
      && [[$via getBBox] getDX] == $sx1 - $sx0 && [[$via getBBox] getDY] == $cy1 - $cy0} {
    set tie_via $via
  }
}
if {$tie_via eq ""} { error "pdn: no TopMetal1 to TopMetal2 via of the strip strap's size" }
set swire [odb::dbSWire_create $vss ROUTED]
foreach join $joins {
  lassign $join layer x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  puts [format "pdn: VSS strip join %s %.2f %.2f %.2f %.2f" [$layer getName] [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
}
odb::dbSBox_create $swire $tie_via [expr {($sx0 + $sx1) / 2}] [expr {($cy0 + $cy1) / 2}] STRIPE
puts [format "pdn: VSS strip tie %s at (%.2f, %.2f)" [$tie_via getName] [expr {($sx0 + $sx1) / 2e3}] [expr {($cy0 + $cy1) / 2e3}]]

# TopMetal1 width a rail along the vertical path, at mid-height
foreach net_name {VDD VSS} {
  set width 0
  set middle [expr {$die_y1 / 2}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box yMin] < $middle && [$box yMax] > $middle} {
        incr width [$box getDX]
      }
    }
  }
  puts [format "pdn: %s has %.0f um of top TopMetal1 across mid-height" $net_name [expr {$width / 1e3}]]
}

write_stage 4_pdn
