# LEVEL and DB from the environment; one database a session
set level $::env(LEVEL)
set database $::env(DB)
set limit 0.10

if {![file exists $database]} {
  puts "hold_buffers: FAIL $level missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "hold_buffers: FAIL $level $database holds no block of that name"
  exit 1
}

# repair_timing -hold names its buffers hold1, hold2 and so on, and the top's
# last hold repair its delay cells hold_eco_0, hold_eco_1 and so on; an
# instance of either name on any other master means the naming has changed,
# so it fails
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+|_eco_[0-9]+)$} [$inst getName]]} {
    if {![regexp {^sg13g2_(buf|dlygate)} $name]} {
      lappend strangers "[$inst getName] ($name)"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "hold_buffers: FAIL $level no standard cells in $database"
  exit 1
}
if {[llength $strangers]} {
  puts "hold_buffers: FAIL $level hold-named instances that are no buffer: [lrange $strangers 0 9]"
  exit 1
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold_buffers: %s %s %d buffers %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit under %.0f%%)" \
  [expr {$share < $limit ? "PASS" : "FAIL"}] $level $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$share < $limit ? 0 : 1}]
