source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Release 1.1's routed top with the CPRI strip's VSS strap made whole and
# tied to the region north of the column on TopMetal2. Only supply metal and
# vias are added. Signal nets whose wires the new
# shapes would touch are listed first with their slack and antenna ratio,
# and then routed again.
set step $::env(ECO_STEP)
set link_views $::env(LINK_VIEWS)
set um 1000

read_db $::env(START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
file mkdir $out/reports

# The CPRI strip's VSS strap is drawn in pieces, one beside each partition,
# that end in the channels and at the column's top, while the VDD strap runs
# the full height. Each end stands beside a channel strap or the north
# region's first strap, fed from another TopMetal2 strap, and the two meet
# only through the Metal1 rail that both via stacks land on.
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
set pieces {}
set north {}
foreach swire [[$block findNet VSS] getSWires] {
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
if {[llength $pieces] < 2 || $north eq ""} { error "eco: no strip pieces or north strap of VSS" }
set strip [lindex $pieces end]
if {[lindex $strip 1] > $column_top || [lindex $strip 3] < $column_top} { error "eco: the last strip piece does not reach the column's top" }

# the TopMetal2 strap that feeds the north strap first
set cross {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] < [$box getDY]} continue
    if {[$box xMin] > [lindex $north 0] || [$box xMax] < [lindex $north 2] || [$box yMin] < [lindex $strip 3]} continue
    if {$cross eq "" || [$box yMin] < [lindex $cross 1]} {
      set cross [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$cross eq ""} { error "eco: no VSS TopMetal2 strap over the north strap" }

# The strip strap is made whole across each channel, and at the top goes on
# north under that TopMetal2 strap, which goes on west over it, with a TopVia2
# array as pdngen puts at every other crossing.
set shapes {}
foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
  lassign $lower x0 - x1 y0
  lassign $upper ux0 y1 ux1
  if {$ux0 != $x0 || $ux1 != $x1} { error "eco: strip pieces at different x" }
  if {$y1 <= $y0} continue
  lappend shapes [list $tm1 $x0 [expr {$y0 - $um}] $x1 [expr {$y1 + $um}]]
  puts [format "eco: strip strap gap from y = %.2f to %.2f um" [expr {$y0 / 1e3}] [expr {$y1 / 1e3}]]
}
lassign $strip sx0 sy0 sx1 sy1
lassign $cross cx0 cy0 cx1 cy1
puts [format "eco: strip strap %.2f to %.2f um ends at y = %.2f um; north strap from x = %.2f um; TopMetal2 strap %.2f to %.2f um starts at x = %.2f um" \
  [expr {$sx0 / 1e3}] [expr {$sx1 / 1e3}] [expr {$sy1 / 1e3}] [expr {[lindex $north 0] / 1e3}] [expr {$cy0 / 1e3}] [expr {$cy1 / 1e3}] [expr {$cx0 / 1e3}]]
lappend shapes [list $tm1 $sx0 [expr {$sy1 - $um}] $sx1 $cy1] [list $tm2 $sx0 $cy0 [expr {$cx0 + $um}] $cy1]
set via_x [expr {($sx0 + $sx1) / 2}]
set via_y [expr {($cy0 + $cy1) / 2}]
set tie_via {}
foreach via [$block getVias] {
  if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2
      && [[$via getBBox] getDX] == $sx1 - $sx0 && [[$via getBBox] getDY] == $cy1 - $cy0} {
    set tie_via $via
  }
}
if {$tie_via eq ""} { error "eco: no TopMetal1 to TopMetal2 via of the strap's size" }

# signal wires and vias within a layer's spacing of a new shape
proc touched_nets {shapes} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach item $shapes {
          lassign $item layer x0 y0 x1 y1
          if {$layer ni $layers} continue
          set space [$layer getSpacing]
          if {[$shape xMin] < $x1 + $space && [$shape xMax] > $x0 - $space
              && [$shape yMin] < $y1 + $space && [$shape yMax] > $y0 - $space} {
            dict set found [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# EM_EXTRA_SHAPE=LAYER:X0:Y0:X1:Y1 (um) adds a shape to the sites session
# only, to see the listing and its limits work where signal wires lie
set site_shapes $shapes
if {[info exists ::env(EM_EXTRA_SHAPE)] && $::env(EM_EXTRA_SHAPE) ne ""} {
  lassign [split $::env(EM_EXTRA_SHAPE) :] name x0 y0 x1 y1
  lappend site_shapes [list [$tech findLayer $name] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $um)} }]]
  puts "eco: sites with the extra shape $::env(EM_EXTRA_SHAPE)"
}
set moved [touched_nets [expr {$step eq "sites" ? $site_shapes : $shapes}]]
puts "eco: [llength $moved] signal nets within spacing of the new shapes: $moved"

if {$step eq "sites"} {
  # slack of each moved net in one mode, setup at the slow corner and hold at
  # the fast one, on the routed top's parasitics; OpenSTA reads one mode's
  # constraints a session
  set mode $::env(ECO_MODE)
  read_libraries {slow fast}
  set ::clock_tree_built 1
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  read_sdc constraints/fhg_top_$mode.sdc
  set report [open $out/reports/sites_$mode.txt w]
  puts $report "net setup_ns hold_ns antenna_ratio"
  set failed 0
  foreach name $moved {
    # a net that no path of the mode passes is unconstrained there
    set figures {setup inf hold inf}
    foreach {kind delay} {setup max hold min} {
      foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < [dict get $figures $kind]} { dict set figures $kind $slack }
      }
    }
    set antenna_report $out/reports/antenna_site.rpt
    file delete -force $antenna_report
    check_antennas -verbose -net $name -report_file $antenna_report
    # each ratio that has a limit, scaled to the metal limit of 200, so that a
    # via's 20 counts alike
    set ratio 0.0
    set value {}
    set gates 0
    set file [open $antenna_report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*Pin:} $line]} { incr gates; continue }
      if {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} continue
      if {[regexp {Required ratio:\s+([0-9.]+)} $line -> limit]} {
        if {$value eq {}} { error "eco: unparsed antenna report line for $name: $line" }
        if {$limit > 0 && 200.0 * $value / $limit > $ratio} { set ratio [expr {200.0 * $value / $limit}] }
        set value {}
      }
    }
    close $file
    # A net whose gates lie inside a macro, such as a partition input, gets no
    # ratio from the abstract, so its site cannot be judged.
    if {$gates == 0} {
      puts "eco: FAIL $name has no gate that check_antennas reads, so its antenna ratio is unknown"
      incr failed
    }
    set setup [dict get $figures setup]
    set hold [dict get $figures hold]
    puts $report [format "%s %.3f %.3f %.1f" $name $setup $hold $ratio]
    puts [format "eco: %s net %s setup %.3f ns hold %.3f ns antenna ratio %.1f of 200" $mode $name $setup $hold $ratio]
    if {$setup < 0.050 || $hold < 0.050 || $ratio >= 180.0} {
      puts "eco: FAIL $name would keep less than 50 ps of setup or hold or an antenna ratio of 180 or more"
      incr failed
    }
  }
  close $report
  if {$failed} { exit 1 }
  puts "eco: $mode, [llength $moved] moved nets, each with 50 ps of setup and hold and an antenna ratio under 180"
  exit 0
}

# the shapes, then the moved nets routed again from new guides
read_libraries slow
set_dont_use $dont_use
set_layer_parasitics
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach item $shapes {
  lassign $item layer x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  puts [format "eco: VSS %s %.2f %.2f %.2f %.2f" [$layer getName] [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
}
odb::dbSBox_create $swire $tie_via $via_x $via_y STRIPE
puts [format "eco: VSS %s at (%.2f, %.2f)" [$tie_via getName] [expr {$via_x / 1e3}] [expr {$via_y / 1e3}]]
foreach name $moved {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
if {[llength $moved] > 0} {
  route_bounded $out/reports/eco_route_drc.rpt
}
set violations [check_antennas -report_file $out/reports/eco_antenna.rpt]
if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }
puts "eco: [llength $moved] nets routed again, $violations antenna violations"

set release [odb::dbStringProperty_find $block release]
if {$release eq "NULL" || [$release getValue] ne "1.1"} { error "eco: the start database is not release 1.1's top" }
$release setValue 1.2
write_db $out/final.odb.tmp
file rename -force $out/final.odb.tmp $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
