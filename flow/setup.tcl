set_thread_count 4

set level $::env(LEVEL)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set link_views build/fhg_link/views

# technology and cell views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef]
if {$level eq "fhg_top"} {
  lappend cell_lefs $link_views/fhg_link.lef
}

# corner name as used by signoff, then the kit's file suffixes
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}

proc corner_libraries {corner} {
  global kit sram level link_views corner_files
  lassign [dict get $corner_files $corner] cells macro link
  set libs [list $kit/sg13g2_stdcell/lib/$cells.lib $kit/sg13g2_sram/lib/${sram}_$macro.lib]
  if {$level eq "fhg_top"} {
    lappend libs $link_views/fhg_link_$link.lib
  }
  return $libs
}

# one corner, or several with -corner
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [corner_libraries $corners] { read_liberty $lib }
  }
}

# cells the tools never pick
set dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# routing layers of each level, held to the locked limits by the floorplan check
set routing_top_layer [dict get {fhg_link Metal5 fhg_top TopMetal1} $level]
set supply_top_layer [dict get {fhg_link TopMetal1 fhg_top TopMetal2} $level]

proc set_layer_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# The flow's constraints: the BIST mode's, with scan enable and test mode
# left free so that their nets are buffered and shift paths repaired, and a
# slew limit of 0.75 ns on every net. Under the kit's own limit of 2.51 ns a
# small buffer was left driving a 1 mm detour around the SRAM column.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FLOW)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition 0.75 [current_design]

  # The partitions' read data reach the combiner's receive registers up to
  # 0.21 ns earlier in flat timing than the timing views say (run 09: -0.150 ns
  # flat where the views read hold met), so the flow repairs those registers'
  # hold with 0.25 ns more uncertainty.
  if {$::level eq "fhg_top"} {
    set receivers [get_cells u_combiner.received*]
    set_clock_uncertainty -hold 0.30 [get_pins -of_objects $receivers -filter "is_clock==1"]
  }
}

proc read_stage {name corners} {
  global out dont_use
  read_db $out/$name.odb
  read_libraries $corners
  set_dont_use $dont_use
  set_layer_parasitics
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

# Every SRAM input pin sits at the end of a channel route, often behind a
# detour, and its slew limit is 0.595 ns at the slow corner. A weak buffer
# driving one becomes an sg13g2_buf_4 in place; the caller legalizes.
proc strengthen_sram_drivers {} {
  global sram
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [set net [$pin getNet]] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        [$driver getInst] swapMaster $strong
        incr swapped
      }
    }
  }
  puts "route: $swapped SRAM input drivers made sg13g2_buf_4"
}

# every net with its pins, masters and places, to find what repair changed
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set shapes [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $shapes
}

# Routing is bounded in rounds. In run 10 the top's route stood at one to six
# violations from the 16th round to the 64th, TopMetal1 shorts between two
# playout address and enable nets over g_playout2, so the nets of whatever is
# left lose their wires and are routed again from their guides.
proc route_bounded {report} {
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  for {set retry 0} {$retry < 2} {incr retry} {
    set nets {}
    if {![file exists $report]} break
    set file [open $report]
    foreach line [split [read $file] \n] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name in {VDD VSS}} continue
        dict set nets $name 1
      }
    }
    close $file
    if {[dict size $nets] == 0} break
    puts "route: [dict size $nets] nets with violations routed again: [dict keys $nets]"
    global_route -start_incremental
    foreach name [dict keys $nets] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  }
}

# After an edit on a routed database, begun with global_route
# -start_incremental and the nets' shapes taken by net_shapes: every net whose
# pins changed or moved loses its wires and is routed again.
proc reroute_changed {shapes_before report} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name shape} [net_shapes] {
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shape} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "route: $rerouted nets routed again"
  global_route -end_incremental
  route_bounded $report
}

# diodes where new wires break an antenna rule, then their routes; on a
# detailed route the repair takes one iteration a round
proc antenna_rounds {report rounds} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    route_bounded $report
  }
  check_antennas
}

# spare clusters by name, spare_N, each a list of its cells
proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return [lsort -dictionary -stride 2 $clusters]
}

# A repair step leaves the spares alone while they are don't-touch, and its
# log lists them. The flop must not stay don't-touch, because the tree
# builder stops on a don't-touch register (ODB-0370).
proc hold_spares {step reason} {
  set clusters [spare_clusters]
  if {![dict size $clusters]} {
    puts "$step: no spare clusters"
    return
  }
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
  puts "$step: [dict size $clusters] spare clusters left out, $reason"
  dict for {cluster insts} $clusters {
    puts "$step: $cluster [join [lsort [lmap inst $insts { regsub {^spare_[0-9]+_} [$inst getName] {} }]]]"
  }
}

proc release_spares {} {
  if {[llength [get_cells -quiet spare_*]]} {
    unset_dont_touch [get_cells spare_*]
    unset_dont_touch [get_nets spare_*]
  }
}
