source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]

read_stage 7_place {slow fast}
read_flow_constraints

# the shift clocks run up to 4 mm from the south test ports to their clock
# muxes; freed from their case value they are buffered like any long net
if {$level eq "fhg_top"} {
  unset_case_analysis [get_ports scan_clk_*]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  read_flow_constraints
}

# Liberty's fanout limit of 8 binds the tree too: leaves hold eight sinks at
# most. The root nets get no non-default rule, since repair_timing stops on
# one (ODB-0445). Dummy loads stay out: with two corners loaded the builder
# finds no layout for them (CTS-0118).
# The rms current through a driver's 0.16 um Metal1 pin grows with its load
# and with a faster edge, so buf_16 takes less load than buf_8 within the
# pin's limit (flow/clock_loads.py), and the tree is built of buf_4 and buf_8.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -distance_between_buffers 100 -balance_levels \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The builder can leave more than eight loads on a trunk buffer. Those loads
# get one more level, eight loads a buffer at most, so every branch of that
# net keeps the same depth.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 2 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set name [$inst getName]_split_$index
    set buffer [odb::dbInst_create $block $split_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$inst getName] drove [llength $loads] loads, now $groups buffers"
}

# The builder balances the SRAM clock pins with the registers through delay
# buffers, and they end up to 1 ns after the registers that feed them. Every
# SRAM input then needs hold buffers in the channels, which crowd them, and
# the 5.3 ns read access loses that time. Each SRAM instead takes its clock
# from one strong buffer beside its pins, fed from the tree's root net, so
# the SRAMs are clocked ahead of their registers; the buffers that served
# only SRAM pins go.
set sram_master_name RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master_name} continue
  foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    lappend sram_pins [$inst findITerm $name]
  }
}
set root_net [[lindex $sram_pins 0] getNet]
while {1} {
  set driver [$root_net getFirstOutput]
  if {$driver eq "NULL"} break
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] && ![string match delaybuf_* $driver_name]} break
  set root_net [[[$driver getInst] findITerm A] getNet]
}
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# one buffer beside the root's driver feeds the SRAM buffers, so the root net
# itself gains one short load and keeps its slew
set feeder [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_feeder]
set feeder_net [odb::dbNet_create $block sram_clock_feeder_net]
$feeder_net setSigType CLOCK
[$feeder findITerm A] connect $root_net
[$feeder findITerm X] connect $feeder_net
set root_driver [$root_net getFirstOutput]
if {$root_driver ne "NULL"} {
  $feeder setLocation {*}[[$root_driver getInst] getLocation]
} else {
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  $feeder setLocation [$port_box xMin] [$port_box yMin]
}
$feeder setPlacementStatus PLACED
puts "cts: SRAM clock pins fed from net [$root_net getName] through sram_clock_feeder"
set root_net $feeder_net
set old_nets {}
set index 0
foreach {a_clk a_bist_clk b_clk b_bist_clk} $sram_pins {
  set pins [list $a_clk $a_bist_clk $b_clk $b_bist_clk]
  set sram [$a_clk getInst]
  set box [$sram getBBox]
  set y [expr {[$sram getOrient] eq "MX" ? [$box yMax] + 6000 : [$box yMin] - 6000 - 3780}]
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $branch
  set x 0
  foreach pin $pins {
    dict set old_nets [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
    $pin connect $branch
    set x [expr {$x + ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $pins]}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: $name drives the clock pins of [$sram getName]"
  incr index
}

# clock buffers left without loads, back towards the root
set removed 0
set nets [dict values $old_nets]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend nets $input_net
}
puts "cts: $removed clock buffers removed from the SRAM branches"

# The partition's clk port net ran about 800 um from the pin to the tree's
# root, and its first Via1 carried the whole root load. A buffer at the pin
# takes that wire, so the port sees one buffer input.
if {$level eq "fhg_link"} {
  set port_net [$block findNet clk]
  set port_box [[$block findBTerm clk] getBBox]
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_root_buffer]
  set root_net [odb::dbNet_create $block clock_root_net]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm X] connect $root_net
  $root_buffer setLocation [$port_box xMin] [$port_box yMin]
  $root_buffer setPlacementStatus PLACED
  puts "cts: clock_root_buffer at the clk pin drives [llength [$root_net getITerms]] pins"
}

global_connect
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# The AXI4-Lite tree is short beside the core tree, which the top balances
# against the partitions' insertion, so its registers were clocked 3.8 ns
# ahead of the core registers. That skew lands on the timed paths between the
# two clocks. Delay cells ahead of the AXI4-Lite clock mux, on its functional
# input only, bring its mean to the core tree's. After the mux they also
# delayed the AXI4-Lite registers in shift, where both trees carry
# scan_clk_top, and the top group's sinks spread over 2.3 ns (run 16).
proc clock_mean {clock} {
  set_case_analysis 0 [get_ports test_mode]
  set times {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list fhg_link $::sram]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  unset_case_analysis [get_ports test_mode]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrival at a pin. The flow leaves test_mode free, and a clock mux's
# select then brings that port's data arrival onto every clock pin behind it,
# so the mux is held in its functional setting while the clock is measured.
proc clock_arrival {pin} {
  set_case_analysis 0 [get_ports test_mode]
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  unset_case_analysis [get_ports test_mode]
  return $arrival
}
if {[llength [get_clocks -quiet axil_aclk]]} {
  set mux [$block findInst u_clk_mux_axil.u_mux]
  set count 0
  set missing [expr {[clock_mean core_clk] - [clock_mean axil_aclk]}]
  puts [format "cts: AXI4-Lite tree %.3f ns ahead of the core tree" $missing]
  set step 0.0
  while {$missing >= 0.15 && $missing > 0.5 * $step} {
    set input [get_pins u_clk_mux_axil.u_mux/A0]
    set box [$mux getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
      -buffer_name axil_clock_delay_$count -net_name axil_clock_delay_$count
    incr count
    estimate_parasitics -placement
    set before $missing
    set missing [expr {[clock_mean core_clk] - [clock_mean axil_aclk]}]
    set step [expr {$before - $missing}]
  }
  puts [format "cts: AXI4-Lite tree gets %d delay cells, %.3f ns ahead of the core tree" $count $missing]
  detailed_placement
  estimate_parasitics -placement
}
if {$level eq "fhg_top"} {
  # The partition is closed with a buf_8 driving its clk pin (its SDC), and
  # in run 14 the clock mux alone drove it, so hold inside the partitions
  # missed by 9 ps in flat timing. A buf_8 beside each clk pin restores the
  # driver that the partition was closed with.
  foreach index {0 1 2 3} {
    set box [[[$block findInst u_link$index] findITerm clk] getBBox]
    set pin [get_pins u_link$index/clk]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {[$box xMax] / 1e3 + 4.0}] [expr {[$box yMin] / 1e3}]] \
      -buffer_name link_clock_driver_$index -net_name link_clock_$index
  }
  estimate_parasitics -placement

  # The top's register tree is about 15 levels deep, and in run 14 its
  # registers were clocked 1.2 ns (slow) after the partitions' registers.
  # Flat timing lost that skew on every path into a partition, and took its
  # port budgets from a mean that the top's own sign-off did not see. Delay
  # cells ahead of each partition's clock mux bring the mean register
  # arrival of every partition to the top's mean in the functional clock.
  set file [open $link_views/fhg_link_slow_registers.txt]
  lassign [string trim [read $file]] link_early link_late link_mean
  close $file
  foreach index {0 1 2 3} {
    set mux [$block findInst u_clk_mux_link$index.u_mux]
    set box [$mux getBBox]
    set count 0
    # A cell goes in only while the gap exceeds half a cell. The first step is
    # taken as one cell's 0.6 ns (slow, runs 37 and 41): counted as 0, a gap of
    # 2 ps took a cell (u_link3, run 37), and gaps of 0.11 to 0.22 ns took one
    # at every partition in run 41, whose tree stage then put in 1,211 hold
    # buffers against 626.
    set step 0.6
    set missing [expr {[clock_mean core_clk] - [clock_arrival u_link$index/clk] - $link_mean}]
    puts [format "cts: u_link%d registers %.3f ns ahead of the top's mean" $index $missing]
    while {$missing > 0.5 * $step && $count < 8} {
      set input [get_pins u_clk_mux_link$index.u_mux/A0]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
        -buffer_name link_clock_delay_${index}_$count -net_name link_clock_delay_${index}_$count
      incr count
      estimate_parasitics -placement
      set before $missing
      set missing [expr {[clock_mean core_clk] - [clock_arrival u_link$index/clk] - $link_mean}]
      set step [expr {$before - $missing}]
    }
    puts [format "cts: u_link%d gets %d delay cells, %.3f ns from the top's mean" $index $count $missing]
  }

  # No register may hang on a tree net far from its buffer. In run 14 one
  # register 435 um from a trunk buffer, reached past the playout column,
  # saw 200 ps of clock slew. A buf_8 beside each such sink takes its wire.
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [regexp {buf|dlygate|mux2} [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set distance [expr {(abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])) / 1e3}]
      if {$distance > 150.0} {
        lappend far_sinks [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] \
          [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] $distance [[$driver getInst] getName]]
      }
    }
  }
  set far 0
  foreach sink $far_sinks {
    lassign $sink net_name pin_name x y distance driver_name
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [get_pins $pin_name] \
      -location [list $x [expr {$y + 3.78}]] -buffer_name far_clock_sink_$far -net_name far_clock_sink_$far
    puts [format "cts: %s %.0f um from %s, now behind far_clock_sink_%d" $pin_name $distance $driver_name $far]
    incr far
  }
  detailed_placement
  estimate_parasitics -placement
}

# Each clock driver keeps its net within the load that its output pin's rms
# limit allows (flow/clock_loads.py). Metal2 and Metal4 are blocked over the
# SRAMs, so a net from one channel to another goes round the SRAM stack
# through the east lane or past its west edge. Such a net was routed with
# about three times the capacitance of its placement estimate (run 32), and
# the estimate of any other clock net is doubled, since 1.6 left one net 8%
# over its pin's figure when routed.
set clock_loads [exec python3 [file join [file dirname [info script]] clock_loads.py] --tcl]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master_name} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y [$iterm isOutputSignal] $iterm]
  }
  return $points
}

# an SRAM that lies wholly between two points in y and overlaps them in x
proc sram_between {x0 y0 x1 y1} {
  foreach box $::sram_boxes {
    lassign $box left bottom right top
    if {$bottom > min($y0, $y1) && $top < max($y0, $y1) && max($x0, $x1) > $left && min($x0, $x1) < $right} {
      return $box
    }
  }
  return {}
}

proc clock_net_load {net} {
  set sta_net [get_nets [$net getName]]
  set scene [sta::cmd_scene]
  set points [pin_points $net]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set factor [expr {[llength [sram_between [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]] ? 3.0 : 2.0}]
  expr {([$sta_net pin_capacitance $scene max] + $factor * [$sta_net wire_capacitance $scene max]) * 1e15}
}

proc over_load_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    # the SRAM buffers drive only the pins beside them
    if {$driver eq "NULL" || [string match sram_clock_buffer_* [[$driver getInst] getName]]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $::clock_loads $master]} continue
    set load [clock_net_load $net]
    if {$load > [dict get $::clock_loads $master]} {
      lappend found [list $net $load [dict get $::clock_loads $master]]
    }
  }
  return $found
}

proc new_clock_buffer {name master input loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Loads of an over-load net on the far side of an SRAM go behind a buf_8 in
# the lane that the route takes, half way along it. Other loads are halved
# between the driver and a clone beside it, so no sink gains a level.
set db [ord::get_db]
set buffer_8 [$db findMaster sg13g2_buf_8]
set core_right [[$block getCoreArea] xMax]
set cloned 0
set lane_buffers 0
set repeaters 0
set left {}
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
  set over [over_load_nets]
  puts "cts: round $round, [llength $over] clock nets over their load"
  set changed 0
  set left {}
  foreach item $over {
    lassign $item net load limit
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set points [pin_points $net]
    set driver_point [lsearch -inline -index 2 $points 1]
    lassign $driver_point driver_x driver_y
    set loads [lsearch -all -inline -index 2 $points 0]
    set far {}
    foreach point $loads {
      lassign $point x y
      if {[llength [sram_between $driver_x $driver_y $x $y]]} { lappend far $point }
    }
    if {[llength $far]} {
      set far_x [expr {[tcl::mathop::+ {*}[lmap point $far { lindex $point 0 }]] / [llength $far]}]
      set far_y [expr {[tcl::mathop::+ {*}[lmap point $far { lindex $point 1 }]] / [llength $far]}]
      lassign [lindex $sram_boxes 0] sram_left sram_bottom sram_right
      set west [expr {abs($driver_x - $sram_left) + abs($far_x - $sram_left)}]
      set east [expr {abs($driver_x - $sram_right) + abs($far_x - $sram_right)}]
      set lane_x [expr {$west < $east ? $sram_left - 4000 : ($sram_right + $core_right) / 2}]
      new_clock_buffer clock_lane_$lane_buffers $buffer_8 $net [lmap point $far { lindex $point 3 }] \
        $lane_x [expr {($driver_y + $far_y) / 2}]
      incr lane_buffers
    } elseif {[llength $loads] > 1 && [string match sg13g2_buf_* $master]} {
      set xs [lmap point $loads { lindex $point 0 }]
      set ys [lmap point $loads { lindex $point 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      lassign [$inst getLocation] x y
      new_clock_buffer clock_clone_$cloned [$inst getMaster] [[$inst findITerm A] getNet] \
        [lmap point [lrange $loads [expr {[llength $loads] / 2}] end] { lindex $point 3 }] $x $y
      incr cloned
    } elseif {[llength $loads] == 1 && $level eq "fhg_top"} {
      # One load at the end of a long wire: a buf_8 half way along it. The
      # partition's one such net was under the RMS stand-in once routed, and a
      # repeater on it put a port register 0.519 ns from the mean (run 41).
      lassign [lindex $loads 0] x y
      new_clock_buffer clock_repeater_$repeaters $buffer_8 $net [list [lindex $loads 0 3]] \
        [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
      incr repeaters
    } else {
      lappend left [format "%s %.0f fF (%s, %d loads)" [$net getName] $load $master [llength $loads]]
      continue
    }
    incr changed
  }
  if {!$changed} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $cloned clock buffers cloned, $lane_buffers placed in the lanes and $repeaters repeaters on single loads for their load"
foreach item $left { puts "cts: over its load: $item" }

report_stage "cts before repair"

# setup, then hold with margin at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 15
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "cts after repair"
puts [format "cts: hold buffers %.0f um2 of %.0f um2 cell area (%.1f%%)" [hold_buffer_area] [design_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [design_cell_area]}]]

write_stage 8_cts
