source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Release 1.0.1's routed and filled partition, with the cones of the registers
# and clock-gate enables whose next state differs in the patched RTL replaced
# by the patched netlist's, and the new registers added as scan flops. Every
# other cell keeps its place and its wires.
read_db $::env(START)
read_libraries slow
set_dont_use $dont_use
set_layer_parasitics
set block [ord::get_db_block]
set units [$block getDefUnits]
set max_fanout 8
file mkdir $out/reports $out/logs

# instances by register or instance name, without escapes or the type suffix
set by_name {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set by_name $name $inst
}

proc find_instance {name} {
  global by_name
  if {![dict exists $by_name $name]} { error "eco: no instance for $name" }
  return [dict get $by_name $name]
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the patch from the two synthesized netlists
set patch_cells {}
set patch_registers {}
set patch_pins {}
set patch_endpoints {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  switch [lindex $line 0] {
    cell { lappend patch_cells [lrange $line 1 2] }
    register { lappend patch_registers [lrange $line 1 2] }
    connect { lappend patch_pins [lrange $line 1 3] }
    endpoint { lappend patch_endpoints [lrange $line 1 4] }
    default { error "eco: unknown patch line: $line" }
  }
}
close $file
puts "eco: patch of [llength $patch_cells] cells, [llength $patch_registers] new registers, [llength $patch_endpoints] endpoints"

set shapes_before [net_shapes]
set cells_before [llength [$block getInsts]]
remove_fillers
set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental

# the released net that carries a register, port or pin of the patch
proc boundary_net {reference} {
  global block
  lassign [split $reference :] kind name
  switch $kind {
    reg {
      set inst [find_instance $name]
      return [[$inst findITerm Q] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      set net [$bterm getNet]
      # an input port drives its input buffer only
      if {[$bterm getIoType] eq "INPUT" && [signal_loads $net] == 2} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
      return [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
  }
  error "eco: unknown reference $reference"
}

# New registers are scan flops named as the patched netlist names them; their
# clock, scan and reset pins are connected below.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set new_registers {}
set new_ties {}
foreach entry $patch_registers {
  lassign $entry name master
  set escaped [string map {[ \\[ ] \\]} $name]
  # the cell takes a suffix, since a cell and a net of one name confuse the
  # parasitics reader
  set inst [odb::dbInst_create $block $scan_master ${escaped}_reg]
  set q [odb::dbNet_create $block $escaped]
  [$inst findITerm Q] connect $q
  set tie [odb::dbInst_create $block $tie_high ${escaped}_tie]
  set reset [odb::dbNet_create $block ${escaped}_reset]
  [$tie findITerm L_HI] connect $reset
  [$inst findITerm RESET_B] connect $reset
  dict set by_name $name $inst
  lappend new_registers $inst
  lappend new_ties $tie
}

# patch cells and nets
proc patch_cell_name {name} {
  regsub {^eco_} $name {} name
  return eco_sync_$name
}
set new_cells {}
set new_nets {}
foreach entry $patch_cells {
  lassign $entry name master
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} { error "eco: no master $master" }
  lappend new_cells [odb::dbInst_create $block $cell_master [patch_cell_name $name]]
}

proc patch_net {reference} {
  global block new_nets
  if {[string match new:* $reference]} {
    set name eco_sync_net_[string range $reference 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend new_nets $net
    }
    return $net
  }
  if {[string match const:* $reference]} {
    error "eco: constant $reference in the patch, which gives tie cells"
  }
  return [boundary_net $reference]
}

# Boundary nets are joined where they stand. Fan-out above the kit's limit
# of eight is buffered by the repair below.
foreach entry $patch_pins {
  lassign $entry cell pin reference
  if {[dict exists $by_name $cell] && [lsearch -exact $new_registers [dict get $by_name $cell]] >= 0} {
    if {$pin in {CLK RESET_B Q}} continue
    set inst [dict get $by_name $cell]
  } else {
    set inst [$block findInst [patch_cell_name $cell]]
    if {$inst eq "NULL"} { error "eco: connect names unknown cell $cell" }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $cell" }
  $iterm connect [patch_net $reference]
}

# changed endpoints leave their released cones
foreach entry $patch_endpoints {
  lassign $entry kind name pin reference
  set inst [find_instance $name]
  if {[lsearch -exact $new_registers $inst] >= 0 && $pin in {CLK RESET_B}} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on endpoint $name" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [patch_net $reference]
}

# The new registers take a tie cell each, as every register of the release
# does, so the patched netlist's shared one is left without loads.
foreach inst $new_cells {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} { set used 1 }
  }
  if {$used} continue
  puts "eco: patch cell [$inst getName] drives nothing and is left out"
  odb::dbInst_destroy $inst
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
}
set new_cells [concat $new_cells $new_ties]

# Sweep the released cells that now drive nothing, with any antenna diode on
# their nets. A swept cell is cut from its nets here and destroyed only after
# the last routing (finish.tcl): a cell created in a destroyed cell's place in
# the tables inherits its pin access, and the detailed router then stopped on
# the old cell's pin (DRT-0106).
set kept_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_slgcp_1 sg13g2_antennanp}
set removed_cells {}
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $kept_masters} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {[string match TAP* [$inst getName]] || [string match eco_sync_* [$inst getName]]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
    if {[llength $outputs] == 0} continue
    set dead 1
    foreach iterm $outputs {
      if {[signal_loads [$iterm getNet]] > 0} { set dead 0 }
    }
    if {!$dead} continue
    foreach iterm $outputs {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend removed_cells [[$load getInst] getName]
          $load disconnect
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    lappend removed_cells [$inst getName]
    set swept 1
  }
}
puts "eco: [llength $removed_cells] released cells swept"

# clock leaves that reach clk through buffers only, with room for a load
proc buffered_from_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  if {![buffered_from_clock $net]} continue
  lappend leaves $net
}
puts "eco: [llength $leaves] clock leaves reach clk through buffers only"

# Each new cell sits where its connections pull it, so that the leaf and the
# chain are chosen near its final place. Nets of more than ten pins and port
# nets (the reset and the scan enable among them) do not pull.
proc pull_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [signal_loads $net] > 9} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      if {[$other getSigType] in {POWER GROUND}} continue
      lassign [location_of $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# placed from the placed neighbours outwards, then drawn together
set patch [concat $new_registers $new_cells]
set unplaced $patch
for {set round 0} {$round < 30 && [llength $unplaced]} {incr round} {
  set still {}
  set placed_now {}
  foreach inst $unplaced {
    set place [pull_location $inst]
    if {$place eq {}} { lappend still $inst; continue }
    lappend placed_now [list $inst $place]
  }
  foreach item $placed_now {
    lassign $item inst place
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] patch cells have no placed neighbour" }
for {set round 0} {$round < 10} {incr round} {
  foreach inst $patch {
    set place [pull_location $inst]
    if {$place ne {}} { $inst setLocation {*}$place }
  }
}

# clock pins on the nearest leaf with room, or on a new leaf buffer
set leaf_buffers 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e12
  foreach net $leaves {
    if {[signal_loads $net] >= $max_fanout} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq {} || $best_distance > 60 * $units} {
    # a leaf buffer on the parent of the nearest leaf
    set nearest {}
    set nearest_distance 1e12
    foreach net $leaves {
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      if {[signal_loads $parent] >= $max_fanout} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest_distance} { set nearest $driver; set nearest_distance $distance }
    }
    if {$nearest eq {}} { error "eco: no clock parent with room near [$inst getName]" }
    incr leaf_buffers
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_leaf_eco_sync_$leaf_buffers]
    set best [odb::dbNet_create $block clknet_leaf_eco_sync_$leaf_buffers]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend leaves $best
    lappend new_cells $buffer
    puts "eco: leaf buffer [$buffer getName] on [[[$nearest findITerm A] getNet] getName]"
  }
  [$inst findITerm CLK] connect $best
  puts "eco: [$inst getName] clocked from [$best getName]"
}

# Scan: the new registers join the chain of the deframer register nearest
# them, right after it, with its scan enable.
proc chain_successor {q_net} {
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  return {}
}

set anchor {}
set anchor_distance 1e12
lassign [[lindex $new_registers 0] getLocation] x y
foreach inst [$block getInsts] {
  if {![string match u_deframer.* [$inst getName]]} continue
  if {[lsearch -exact $new_registers $inst] >= 0} continue
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCD] eq ""} continue
  if {[[$inst findITerm SCE] getNet] eq "NULL"} continue
  if {[chain_successor [[$inst findITerm Q] getNet]] eq {}} continue
  lassign [$inst getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$distance < $anchor_distance} { set anchor $inst; set anchor_distance $distance }
}
if {$anchor eq {}} { error "eco: no deframer register in a chain" }
set successor [chain_successor [[$anchor findITerm Q] getNet]]
set enable [[$anchor findITerm SCE] getNet]
set previous [[$anchor findITerm Q] getNet]
foreach inst $new_registers {
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $enable
  set previous [[$inst findITerm Q] getNet]
}
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect $previous
puts "eco: [llength $new_registers] registers stitched after [$anchor getName], before [$successor getName]"

# chain lengths from the release's stitching log, the anchor's chain longer;
# the chain is followed through buffers to its scan output
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[?(\d+)\]?$} [$bterm getName] -> chain]} { lappend found [list port $chain] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^scan_out_gate_(\d+)$} [$inst getName] -> chain]} {
        # the gate that holds the scan output at 0 out of test mode
        lappend found [list port $chain]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc chain_of {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    set found [scan_loads [[$inst findITerm Q] getNet]]
    if {[llength $found] != 1} { error "eco: [$inst getName] has [llength $found] scan loads: $found" }
    lassign [lindex $found 0] kind next
    if {$kind eq "port"} { return $next }
    set inst $next
  }
  error "eco: chain from [$inst getName] does not end"
}
set chain [chain_of $anchor]
set lengths {}
set file [open $::env(SCAN_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^scan: chain (\d+), (\d+) flops} $line -> index length]} {
    dict set lengths $index $length
  }
}
close $file
if {![dict exists $lengths $chain]} { error "eco: chain $chain not in $::env(SCAN_REPORT)" }
dict incr lengths $chain [llength $new_registers]
# the stitching log that the scan check reads beside the database
set file [open $out/logs/6_scan_chains.log w]
set flops 0
dict for {index length} $lengths { incr flops $length }
puts $file "scan: $flops flops, domains clk"
dict for {index length} $lengths {
  puts $file "scan: chain $index, $length flops"
}
puts $file "scan: 0 lockup latches"
close $file
puts "eco: chain $chain now [dict get $lengths $chain] flops"

# A patch pin on a released net that is now over the fan-out limit moves to
# the net of that net's buffer tree nearest it with room, the reset's tree
# most of all.
proc tree_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $found $output] < 0} { lappend found $output }
    }
  }
  return $found
}

set moved_pins 0
foreach inst $patch {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {![dict exists $shapes_before [$net getName]] || [signal_loads $net] <= $max_fanout} continue
    lassign [location_of $iterm] x y
    set best {}
    set best_distance 1e12
    foreach candidate [tree_nets $net] {
      if {$candidate ne $net && [signal_loads $candidate] >= $max_fanout} continue
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [location_of $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
    if {$best ne {} && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
    }
  }
}
puts "eco: $moved_pins patch pins moved to a nearer net of their buffer tree"

# The four SRAMs stand in a stack across the partition, and no signal layer
# crosses them upright (Metal5, the partition's top signal layer, runs across
# and Metal4 is theirs), so a net from the channel of the reset pin to the
# deframer's goes round the stack: in run 23 the reset term of sync_lost, from
# its gates beside rst_n, was routed 1,121 um for a span of 418 um to reach the
# deframer's channel, where the gates that join it to each bit's next state had
# been drawn by their other inputs, and came back to the output registers in
# the reset pin's channel (-0.160 ns at sign-off on ul_wr_frame[4]). A gate that
# joins the term to a gate driving a register therefore stands beside that gate,
# and reads the term from the root of the term's buffer tree; the term's roots
# are the outputs of the patch's gates one gate and its buffers after the
# reset's input buffer. The gates' other inputs come from registers, early.
proc patch_outputs_reading {nets patch} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $patch $inst] < 0} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
    }
  }
  return [lsort -unique $found]
}
set reset_buffered {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend reset_buffered [[[$iterm getInst] findITerm X] getNet] }
}
set term_roots {}
foreach net [patch_outputs_reading $reset_buffered $patch] {
  lappend term_roots {*}[patch_outputs_reading [tree_nets $net] $patch]
}
set term_roots [lsort -unique $term_roots]
puts "eco: reset term roots: [lmap net $term_roots {$net getName}]"
set joined_gates 0
foreach inst $patch {
  if {[[$inst getMaster] isSequential]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [set out_net [$output getNet]] eq "NULL"} continue
  set loads [lmap iterm [$out_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1 || [llength [$out_net getBTerms]]} continue
  set next [[lindex $loads 0] getInst]
  if {[lsearch -exact $patch $next] < 0 || [$next getFirstOutput] eq "NULL"} continue
  set drives_register 0
  foreach iterm [[[$next getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set drives_register 1 }
  }
  if {!$drives_register} continue
  set term_pin {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach root $term_roots {
      if {[lsearch -exact [tree_nets $root] $net] >= 0} { set term_pin $iterm; set term_root $root }
    }
  }
  if {$term_pin eq {}} continue
  $inst setLocation {*}[$next getLocation]
  if {[$term_pin getNet] ne $term_root} {
    $term_pin disconnect
    $term_pin connect $term_root
  }
  incr joined_gates
  puts "eco: [$inst getName] beside [$next getName], reading the reset term from [$term_root getName]"
}
puts "eco: $joined_gates gates that join the reset term moved beside the gate they feed"

# The term's buffers that fed only the moved gates now drive nothing (in run
# 27, eco_sync_4150 and eco_sync_4042 stood without loads or wires, and the
# flat check found no parasitics on their outputs). Patch cells that drive
# nothing are left out, as before placement, with the patch nets they leave
# empty.
set left_out {}
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst $patch {
    if {[lsearch -exact $left_out $inst] >= 0 || [[$inst getMaster] isSequential]} continue
    set outputs 0
    set used 0
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [set net [$iterm getNet]] eq "NULL"} continue
      lappend nets $net
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {[signal_loads $net] > 0} { set used 1 }
      }
    }
    if {$outputs == 0 || $used} continue
    puts "eco: patch cell [$inst getName] drives nothing after the move and is left out"
    lappend left_out $inst
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if {[lsearch -exact $new_nets $net] >= 0 && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set new_nets [lsearch -all -inline -not -exact $new_nets $net]
        odb::dbNet_destroy $net
      }
    }
    set unloaded 1
  }
}
foreach inst $left_out {
  set patch [lsearch -all -inline -not -exact $patch $inst]
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
}
puts "eco: [llength $left_out] patch cells left out after the move"

# legalize the new cells only
global_connect
detailed_placement

# Fan-out, slew, capacitance and setup are repaired on the new and joined
# nets alone, with buffers where the patch's nets cross the partition (the
# reset term of sync_lost reaches the skew buffers' write enables); every
# other net keeps its cells.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set shapes_patched [net_shapes]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [dict get $shapes_patched $name]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco: repair held off $held unchanged nets"
set masters {}
foreach inst $locked {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -max
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_worst_slack -max
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst isPlaced]} { $inst setPlacementStatus PLACED }
}
check_placement

write_db $out/patch_placed.odb

# Changed nets lose their wires and are routed again. Their antennas are
# repaired in sessions of their own (diodes.tcl): in this one, the detailed
# router stopped on the pin of any diode added after its first run (DRT-0106).
# The incremental global route left one new net of the patch without a guide
# (eco_sync_net_3, 320 um from the reset's input buffer), so its estimate had
# no wire, the repair passed it by, and the detailed router left it open. A
# plain global route of the routed database routes only the nets without
# wires, and is run when any net of two or more pins has neither.
proc guide_missing {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    if {$pins >= 2} { lappend missing [$net getName] }
  }
  puts "eco: [llength $missing] nets without wires or guides: $missing"
  if {[llength $missing]} { global_route }
}

proc destroy_changed_wires {shapes_before} {
  set changed {}
  dict for {name shape} [net_shapes] {
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shape} continue
    lappend changed $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $changed
}
destroy_changed_wires $shapes_before
global_route -end_incremental
guide_missing


# Setup again on the global route: nets that cross the partition read up to
# 0.5 pF there against a much shorter placement estimate, and the routed
# stage after this one only sizes. The margin is 0.5 ns, since with 0.1 ns
# the routed patch read 0.45 ns worse than this estimate (-0.407 ns), and
# sign-off read -0.339 ns where the sized result's own extraction read
# +0.038 ns.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [dict get $shapes_patched $name]} {
    $net setDoNotTouch 1
  }
}
set masters {}
foreach inst $locked {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.5 -repair_tns 100
report_worst_slack -max
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# resized cells move with the new ones
foreach inst $locked {
  if {[$inst isPlaced] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst isPlaced]} { $inst setPlacementStatus PLACED }
}
check_placement
set changed [destroy_changed_wires $shapes_before]
puts "eco: [llength $changed] nets routed again"
global_route -end_incremental
guide_missing
route_bounded $out/reports/eco_route_drc.rpt

set file [open $out/reports/patch_nets.txt w]
puts $file [join $changed \n]
close $file

set file [open $out/reports/eco_patch.txt w]
puts $file "cells before $cells_before"
puts $file "patch cells [llength $new_cells]"
puts $file "new registers [llength $new_registers]"
puts $file "leaf buffers $leaf_buffers"
puts $file "released cells swept [llength $removed_cells]"
close $file
set file [open $out/reports/eco_swept.txt w]
puts $file [join $removed_cells \n]
close $file

write_db $out/patch_routed.odb.tmp
file rename -force $out/patch_routed.odb.tmp $out/patch_routed.odb
