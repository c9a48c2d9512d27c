set level $::env(LEVEL)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set failed 0

# Chip integration reads these files without this project's scripts or the
# sign-off command, so a view that sources a file outside the hand-off folder
# fails here even where that file exists.
rename source tcl_source
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {[string first "[file normalize $::handoff]/" $file] != 0} {
    error "sources $file, outside the hand-off folder"
  }
  uplevel 1 [list tcl_source {*}$args]
}

# Runs one read and keeps the tool's messages. A Tcl error or any warning or
# error message counts against the view, because chip integration reads the
# file in the same way and would get the same messages.
proc attempt {command} {
  set text ""
  set status [catch {tee -variable text $command} result]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL) .*$} $text]
  if {$status} {
    lappend problems "[lindex $command 0]: $result"
  }
  return $problems
}

proc verdict {file problems detail} {
  global failed
  if {[llength $problems]} {
    incr failed
    set more [expr {[llength $problems] > 1 ? " and [expr {[llength $problems] - 1}] more" : ""}]
    puts "handoff: read [file tail $file] in OpenROAD: FAIL [lindex $problems 0]$more"
  } else {
    puts "handoff: read [file tail $file] in OpenROAD: PASS $detail"
  }
}

proc missing {file} {
  if {[file exists $file]} { return {} }
  return [list "missing file"]
}

# kit, SRAM and partition views of one corner
proc corner_libraries {corner} {
  global kit sram level handoff
  lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  } $corner] cells macro
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_sram/lib/${sram}_$macro.lib]
  if {$level eq "fhg_top"} {
    lappend libraries $handoff/fhg_link/fhg_link_$corner.lib
  }
  return $libraries
}

proc read_cell_lefs {} {
  global kit sram level handoff
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  if {$level eq "fhg_top"} {
    read_lef $handoff/fhg_link/fhg_link.lef
  }
}

# Reads a netlist and links it. Every master must have a Liberty cell, and
# physical-only cells are counted.
proc read_netlist {file} {
  global level
  set problems [missing $file]
  if {![llength $problems]} {
    lappend problems {*}[attempt [list read_verilog $file]]
    lappend problems {*}[attempt [list link_design $level]]
  }
  set block [ord::get_db_block]
  if {![llength $problems] && ($block eq "NULL" || [$block getName] ne $level)} {
    lappend problems "no block $level after linking"
  }
  set physical 0
  set instances 0
  if {![llength $problems]} {
    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    dict for {name count} $masters {
      incr instances $count
      if {[get_lib_cells -quiet */$name] eq ""} {
        lappend problems "no Liberty cell for $name"
      }
      switch -glob [[[ord::get_db] findMaster $name] getType] {
        CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* { incr physical $count }
      }
    }
  }
  return [list $problems $instances $physical]
}

switch $view {
  abstract {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

    # the macro and its pins
    set lef $handoff/$level/$level.lef
    set problems [missing $lef]
    if {![llength $problems]} {
      lappend problems {*}[attempt [list read_lef $lef]]
    }
    set master [[ord::get_db] findMaster $level]
    set pins {}
    if {![llength $problems]} {
      if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        lappend problems "no BLOCK macro $level"
      } else {
        set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($units)}]
        set height [expr {[$master getHeight] / double($units)}]
        set supplies {}
        foreach term [$master getMTerms] {
          lappend pins [$term getName]
          if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
        }
        if {[llength $supplies] < 2} {
          lappend problems "supply pins [list $supplies], not both power and ground"
        }
      }
    }
    if {[llength $problems]} {
      verdict $lef $problems ""
    } else {
      verdict $lef {} "macro $level $width x $height um, [llength $pins] pins, supplies $supplies"
    }

    # one library a corner, its pins the same as the macro's
    foreach corner {slow typ fast} {
      set lib $handoff/$level/${level}_$corner.lib
      set problems [missing $lib]
      if {![llength $problems]} {
        lappend problems {*}[attempt [list read_liberty $lib]]
      }
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {![llength $problems] && $cell eq ""} {
        lappend problems "no cell $level in library ${level}_$corner"
      }
      if {![llength $pins]} {
        lappend problems "no LEF pins to compare with"
      }
      if {![llength $problems]} {
        set names [lmap port [get_lib_pins ${level}_$corner/$level/*] {
          if {[$port is_bus]} continue
          get_name $port
        }]
        set extra [lmap name $names { if {$name in $pins} continue; set name }]
        set absent [lmap name $pins { if {$name in $names} continue; set name }]
        if {[llength $extra] || [llength $absent]} {
          lappend problems "pins differ from the LEF: [llength $extra] only in the Liberty, [llength $absent] only in the LEF"
        }
        set arcs [llength [$cell timing_arc_sets]]
        if {$arcs == 0} {
          lappend problems "no timing arcs"
        }
      }
      if {[llength $problems]} {
        verdict $lib $problems ""
      } else {
        verdict $lib {} "cell $level, [llength $names] pins as in the LEF, $arcs arc sets"
      }
    }
  }

  netlist {
    read_cell_lefs
    foreach library [corner_libraries typ] { read_liberty $library }

    set netlist $handoff/$level/$level.v
    lassign [read_netlist $netlist] problems instances physical
    if {$physical} {
      lappend problems "$physical physical-only instances"
    }

    # its ports against the macro's signal pins
    set lef $handoff/$level/$level.lef
    if {![llength $problems] && [file exists $lef]} {
      read_lef $lef
      set master [[ord::get_db] findMaster $level]
      set pins [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
      }]
      set ports [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
      if {[lsort $pins] ne [lsort $ports]} {
        lappend problems "ports differ from the signal pins of [file tail $lef]"
      }
    }
    verdict $netlist $problems "linked $level, $instances instances, every master has a Liberty cell, ports as in the LEF"
  }

  sdc {
    # A session a mode: the SDCs' port budgets refuse a second input delay on
    # a port that has one with a reference pin, even in another mode.
    set mode $::env(MODE)
    set sdc $handoff/$level/${level}_$mode.sdc
    if {[string match capture_* $mode]} {
      # Capture files are for the flat design, the top with the partition's
      # netlist in each instance, kept in its hierarchy so that the partitions'
      # pins keep their names. link_design warns that -hier is new (ORD-0011);
      # that warning alone is not held against the file.
      read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
      read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
      read_lef $kit/sg13g2_sram/lef/$sram.lef
      set level fhg_link
      foreach library [corner_libraries typ] { read_liberty $library }
      set level fhg_top
      set netlist "fhg_top.v with fhg_link.v"
      set problems {}
      foreach file [list $handoff/fhg_link/fhg_link.v $handoff/fhg_top/fhg_top.v] {
        lappend problems {*}[missing $file]
        if {![llength $problems]} {
          lappend problems {*}[attempt [list read_verilog $file]]
        }
      }
      if {![llength $problems]} {
        lappend problems {*}[lsearch -all -inline -not [attempt [list link_design -hier fhg_top]] {*ORD-0011*}]
      }
      set block [ord::get_db_block]
      if {![llength $problems] && ($block eq "NULL" || [llength [$block getInsts]] == 0)} {
        lappend problems "the flat netlist did not link"
      }
    } else {
      read_cell_lefs
      foreach library [corner_libraries typ] { read_liberty $library }
      set netlist $handoff/$level/$level.v
      lassign [read_netlist $netlist] problems instances physical
      if {[llength $problems] || !$instances} {
        set problems [list "[file tail $netlist] did not link"]
      }
    }
    lappend problems {*}[missing $sdc]
    set clocks {}
    if {![llength $problems]} {
      lappend problems {*}[attempt [list read_sdc $sdc]]
      set clocks [lmap clock [all_clocks] { get_name $clock }]
      if {![llength $clocks]} {
        lappend problems "no clock in mode $mode"
      }
    }
    verdict $sdc $problems "on [file tail $netlist], clocks $clocks"
  }

  physical {
    read_cell_lefs
    define_corners slow typ fast
    foreach corner {slow typ fast} {
      foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
    }

    set netlist $handoff/$level/${level}_physical.v
    lassign [read_netlist $netlist] problems instances physical
    if {$physical} {
      verdict $netlist $problems "linked $level, $instances instances, $physical of them physical-only"
    } else {
      verdict $netlist [list "no physical-only instances" {*}$problems] ""
    }

    # Only drivers of nets that reach nothing may lack parasitics, such as the
    # partition's unused inputs.
    foreach corner {slow typ fast} {
      set spef $handoff/$level/${level}_$corner.spef
      set problems [missing $spef]
      if {!$instances} {
        lappend problems "[file tail $netlist] did not link"
      }
      if {![llength $problems]} {
        lappend problems {*}[attempt [list read_spef -corner $corner $spef]]
      }
      set dangling 0
      if {![llength $problems]} {
        tee -variable text {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text -> count names partial]} {
          lappend problems "annotation report not understood"
        } else {
          set block [ord::get_db_block]
          foreach name [string trim $names] {
            set term [$block findBTerm $name]
            if {$term eq "NULL"} { set term [$block findITerm $name] }
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
            if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
              lappend problems "no parasitics for $name"
            }
          }
          set dangling [llength $names]
          if {$dangling != $count} {
            lappend problems "annotation report lists [llength $names] of $count unannotated drivers"
          }
          if {$partial} {
            lappend problems "$partial drivers partially annotated"
          }
        }
      }
      verdict $spef $problems "on [file tail $netlist], corner $corner, every driver annotated but $dangling that reach nothing"
    }
  }
}

if {$failed} {
  exit 1
}
