# A bad input for the antenna checks: a plate of metal added to a net's routed
# wire, drawn as side-by-side paths of the layer's width. The plate must touch
# the net's own wire on the same layer and clear every other net's, which the
# caller finds in the layout.
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no routed net $::env(NET)" }
set layer [[[ord::get_db] getTech] findLayer $::env(LAYER)]
if {$layer eq "NULL"} { error "no layer $::env(LAYER)" }
lassign [lmap value $::env(BOX) { expr {round($value * $units)} }] x1 y1 x2 y2
set width [$layer getWidth]

set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
set paths 0
for {set x [expr {$x1 + $width / 2}]} {$x <= $x2 - $width / 2} {incr x [expr {$width / 2}]} {
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$y1 + $width / 2}]
  $encoder addPoint $x [expr {$y2 - $width / 2}]
  incr paths
}
$encoder end
puts [format "stub: %d paths of %s over %.2f um2 on net %s" $paths $::env(LAYER) \
  [expr {double($x2 - $x1) * ($y2 - $y1) / $units / $units}] [$net getName]]
write_db $::env(OUT_DB)
