# LEVEL, DB, SDC, SHIFT_SDC, SPEF, ACTIVITY and OUT from the environment, and
# LINK_LIB at the top; DATA_NETS sets how many data nets are taken
set level $::env(LEVEL)
set database $::env(DB)
set out_file $::env(OUT)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
set data_count [expr {[info exists ::env(DATA_NETS)] ? $::env(DATA_NETS) : 200}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  global level
  puts "em_signal: FAIL $level $message"
  exit 1
}

# typical corner, as for the workload power
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
if {$level eq "fhg_top"} { lappend libraries $::env(LINK_LIB) }
set supply 1.2
foreach file [concat $libraries [list $database $::env(SDC) $::env(SHIFT_SDC) $activity]] {
  if {![file exists $file]} { fail "missing $file" }
}
foreach library $libraries { read_liberty $library }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$database holds no block $level" }

# A clock reaches some nets only in shift (the top's scan clocks up to their
# muxes), so both modes are timed, each in a scene of its own.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func -mode func -liberty $libraries
define_scene shift -mode shift -liberty $libraries
foreach scene {shift func} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_propagated_clock [all_clocks]
}

# parasitics: sign-off's typical file, or where none is given an extraction
# with the kit's rules. Timing does not see what extract_parasitics keeps in
# the database, so the extraction is written out and read back.
set origin signoff
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file rootname $out_file]_typ.spef
  write_spef $spef
  set origin extracted
  puts "em_signal: $level no typical parasitics given, extracted in this session into $spef"
}
if {![file exists $spef]} { fail "missing $spef" }
# sign-off writes a flat layout's parasitics with | as divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# nets whose driver has no parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# sign-off's activity: one line per pin, toggles per second and duty
namespace eval ::so {}
set stream [open $activity]
set read 0
while {[gets $stream line] >= 0} {
  if {[string match "set *" $line]} {
    eval $line
    incr read
  }
}
close $stream
if {$read == 0} { fail "no activity in $activity" }

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# drivers, and the clocks that reach each driver in each mode
set driver_of {}
set rate_of {}
set clock_of {}
set mode_of {}
foreach scene {func shift} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set drivers [get_pins -hierarchical * -filter "direction == output"]
  foreach port [get_ports -filter "direction == input"] { lappend drivers [sta::get_port_pin $port] }
  foreach driver $drivers {
    if {[$driver is_top_level_port]} {
      set net [[$block findBTerm [get_full_name $driver]] getNet]
    } else {
      set net [[sta::sta_to_db_pin $driver] getNet]
    }
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {$scene eq "func"} { dict lappend driver_of $name $driver }
    foreach clock [get_property $driver clocks] {
      set hertz [expr {1e9 / [get_property $clock period]}]
      if {![dict exists $rate_of $name] || $hertz > [dict get $rate_of $name]} {
        dict set rate_of $name $hertz
        dict set clock_of $name [get_full_name $clock]
        dict set mode_of $name $scene
      }
    }
  }
}

# clock nets counted a second way: the netlist traced from the clocks' source
# ports through the combinational arcs of each cell's Liberty, under neither
# mode's constants
proc combinational {master} {
  global arcs_of
  if {![info exists arcs_of($master)]} {
    set arcs {}
    set cell [get_lib_cells -quiet */$master]
    if {$cell ne ""} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] ne "combinational" || [$arc_set from] eq "NULL"} continue
        dict lappend arcs [get_name [$arc_set from]] [get_name [$arc_set to]]
      }
    }
    set arcs_of($master) $arcs
  }
  return $arcs_of($master)
}
set queue {}
foreach scene {func shift} {
  sta::set_cmd_scene [sta::find_scene $scene]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} { fail "clock [get_full_name $clock] has its source on [get_full_name $source], not on a port" }
      lappend queue [$bterm getNet]
    }
  }
}
set traced {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set arcs [combinational [[$inst getMaster] getName]]
    set from [[$iterm getMTerm] getName]
    if {![dict exists $arcs $from]} continue
    foreach to [dict get $arcs $from] { lappend queue [[$inst findITerm $to] getNet] }
  }
}

# and a third, from the net types the tree builder set; it types only the
# nets it builds, so a clock net of any other origin is missing there
set typed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set typed [$net getName] 1 }
}
set mismatched {}
foreach name [dict keys $rate_of] {
  if {![dict exists $traced $name]} { lappend mismatched "timing_only $name" }
}
foreach name [dict keys $traced] {
  if {![dict exists $rate_of $name]} { lappend mismatched "trace_only $name" }
}
foreach name [dict keys $typed] {
  if {![dict exists $rate_of $name]} { lappend mismatched "typed_only $name" }
}
puts "em_signal: $level clock nets: [dict size $rate_of] reached by a clock in timing, [dict size $traced] in the netlist trace, [dict size $typed] of type CLOCK"

# switched charge of every other signal net; a tie cell's net never switches
# and has no slew, so it is counted apart
sta::set_cmd_scene [sta::find_scene func]
set scene [sta::cmd_scene]
set charges {}
set tied 0
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} continue
  set name [[sta::sta_to_db_net $net] getName]
  if {[dict exists $rate_of $name] || ![dict exists $driver_of $name]} continue
  set driver [lindex [dict get $driver_of $name] 0]
  set port [$driver liberty_port]
  if {$port ne "NULL" && [$port function] in {0 1}} {
    incr tied
    continue
  }
  set farads [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
  set key [activity_key $driver]
  set toggles [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 0] : 0}]
  lappend charges [list $name $farads [expr {$farads * $toggles}]]
}

# the data nets of most charge, and those of most charge times activity
set chosen {}
foreach index {1 2} {
  foreach item [lrange [lsort -real -decreasing -index $index $charges] 0 [expr {$data_count - 1}]] {
    dict set chosen [lindex $item 0] 1
  }
}
set names [concat [lsort [dict keys $rate_of]] [lsort [dict keys $chosen]]]

# a cut layer and its number of cuts, once per via
proc via_cuts {via} {
  global cuts_of
  set name [$via getName]
  if {![info exists cuts_of($name)]} {
    set count 0
    set layer ""
    foreach box [$via getBoxes] {
      set on [$box getTechLayer]
      if {$on ne "NULL" && [$on getType] eq "CUT"} {
        set layer [$on getName]
        incr count
      }
    }
    set cuts_of($name) [list $layer $count]
  }
  return $cuts_of($name)
}

set out [open $out_file.part w]
puts $out "level $level"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "supply $supply"
puts $out "parasitics $spef $origin"
puts $out "activity $activity $read"
puts $out "clocks [dict size $rate_of] [dict size $traced] [dict size $typed]"
puts $out "tied $tied"
foreach item $mismatched { puts $out "mismatch $item" }

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach name $names {
  set net [get_nets $name]
  set db_net [sta::sta_to_db_net $net]
  set kind [expr {[dict exists $rate_of $name] ? "clock" : "data"}]
  set drivers [dict get $driver_of $name]
  if {[llength $drivers] != 1} {
    puts $out "problem $kind $name has [llength $drivers] drivers"
    continue
  }
  set driver [lindex $drivers 0]
  set pin_ff [expr {[$net pin_capacitance $scene max] * 1e15}]
  set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]

  # the driver's slew in the mode whose clock sets the rate: the faster edge
  set mode [expr {$kind eq "clock" ? [dict get $mode_of $name] : "func"}]
  sta::set_cmd_scene [sta::find_scene $mode]
  set slew [expr {min([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
  sta::set_cmd_scene [sta::find_scene func]

  set key [activity_key $driver]
  set toggles [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 0] : "-"}]
  set hertz [expr {$kind eq "clock" ? [dict get $rate_of $name] : "-"}]
  set clock [expr {$kind eq "clock" ? [dict get $clock_of $name] : "-"}]
  set annotated [expr {[dict exists $unannotated [get_full_name $driver]] ? "no" : "yes"}]
  puts $out "net $name $kind [get_full_name $driver] $key $pin_ff $wire_ff $annotated $slew $hertz $clock $mode $toggles"

  # the driver's own shapes, from its cell, macro or block pin
  set shapes {}
  if {[$driver is_top_level_port]} {
    foreach bpin [[$block findBTerm [get_full_name $driver]] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach item [[sta::sta_to_db_pin $driver] getGeometries] {
      lassign $item layer rect
      lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set narrowest {}
  foreach item $shapes {
    lassign $item layer x0 y0 x1 y1
    if {[$layer getRoutingLevel] == 0} continue
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set on [$layer getName]
    if {![dict exists $narrowest $on] || $width < [lindex [dict get $narrowest $on] 0]} {
      dict set narrowest $on [list $width [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  dict for {on item} $narrowest { puts $out "pin $name $on [join $item]" }

  # every segment and via of the routed wire; a via that lands on a driver
  # shape is the driver's first via
  set wire [$db_net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        puts $out "wire $name [[$box getTechLayer] getName] [expr {min($dx, $dy)}] [expr {max($dx, $dy)}] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getVia] }
      lassign [via_cuts $via] cut count
      lassign [$box getViaXY] x y
      set first via
      set ends [list [$via getBottomLayer] [$via getTopLayer]]
      foreach item $shapes {
        lassign $item layer x0 y0 x1 y1
        if {$layer in $ends && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set first first }
      }
      puts $out "$first $name $cut $count [$via getName] $x $y"
    }
  }
}
puts $out "end [dict size $rate_of] [dict size $chosen]"
close $out
file rename -force $out_file.part $out_file
puts "em_signal: $level [dict size $rate_of] clock nets and [dict size $chosen] data nets in $out_file"
