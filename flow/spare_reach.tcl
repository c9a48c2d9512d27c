# Clusters needed for a reach on a placed database, and the area they take:
# DB, and REACHES in um. Counts are searched by halving, as the reach
# falls with the count.
source [file join [file dirname [info script]] spare_centres.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cluster_area 0.0
foreach {master count} {sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_mux2_2 1 sg13g2_a21oi_2 1
    sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbp_2 1 sg13g2_tielo 3 sg13g2_tiehi 1} {
  set cell [$db findMaster $master]
  set cluster_area [expr {$cluster_area + $count * [$cell getWidth] * [$cell getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set points [cell_bins $block]
puts [format "reach: %d bins of cells, cluster %.1f um2, core %.0f um2" [llength $points] $cluster_area $core_area]

set measured {}
proc measure {count} {
  global points measured block
  if {![dict exists $measured $count]} {
    dict set measured $count [spare_reach $points [spare_centres $block $points $count]]
    puts [format "reach: %3d clusters, %4.0f um" $count [dict get $measured $count]]
  }
  dict get $measured $count
}
foreach limit $::env(REACHES) {
  set low 1
  set high 8
  while {[measure $high] > $limit} {
    if {$high >= 128} {
      puts "reach: $limit um not reached with $high clusters"
      exit 1
    }
    set low $high
    set high [expr {$high * 2}]
  }
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[measure $middle] > $limit} { set low $middle } else { set high $middle }
  }
  puts [format "reach: %d um needs %d clusters, %.0f um2, %.2f%% of the core" $limit $high \
    [expr {$high * $cluster_area}] [expr {100 * $high * $cluster_area / $core_area}]]
}
