source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]
read_db $out/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

# targets of each level
set targets [dict get {
  fhg_link {utilization 0.53 aspect 1.5 halo 5.0}
  fhg_top {utilization 0.52 aspect 0.5 halo 5.0}
} $level]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization: cells and macros over the core, fill and taps aside
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - [dict get $targets utilization]) <= 0.03}] \
  [format "%.1f%% (target %.0f%% within 3 points)" [expr {100 * $utilization}] [expr {100 * [dict get $targets utilization]}]]

set aspect [expr {$core_width / $core_height}]
set aspect_target [dict get $targets aspect]
result aspect [expr {abs($aspect / $aspect_target - 1.0) <= 0.1}] \
  [format "core %.1f x %.1f um, width/height %.2f (target %.2f within 10%%)" $core_width $core_height $aspect $aspect_target]

# macros: inside the core, on the grid, fixed, apart
set grid [$tech getManufacturingGrid]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend bad "[$inst getName] off the grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

# keep-outs: no cell inside any macro's halo
set halo [expr {int([dict get $targets halo] * 1000)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within [dict get $targets halo] um of a macro [lrange $intruders 0 4]"

# pins on their sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set misplaced {}
set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend signal_bterms $bterm
}
if {$level eq "fhg_link"} {
  set downlink_low [$die yMax]
  set other_high 0
  foreach bterm $signal_bterms {
    set name [$bterm getName]
    set side [pin_side $bterm]
    set want [expr {[string match cpri_* $name] ? "west" : "east"}]
    if {$side ne $want} { lappend misplaced "$name $side" }
    if {[string match dl_* $name]} {
      set downlink_low [expr {min($downlink_low, [pin_y $bterm])}]
    } elseif {$want eq "east"} {
      set other_high [expr {max($other_high, [pin_y $bterm])}]
    }
  }
  if {$downlink_low < $other_high} { lappend misplaced "downlink not at the north end" }
} else {
  set links {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fhg_link"} { dict set links [$macro getName] $macro }
  }
  set middle_low [expr {[$die yMin] + [$die dy] / 3}]
  set middle_high [expr {[$die yMin] + 2 * [$die dy] / 3}]
  foreach bterm $signal_bterms {
    set name [$bterm getName]
    set side [pin_side $bterm]
    switch -regexp -matchvar match -- $name {
      {^cpri([0-3])_} {
        set want west
        set box [[dict get $links u_link[lindex $match 1]] getBBox]
        if {[pin_y $bterm] < [$box yMin] || [pin_y $bterm] > [$box yMax]} { lappend misplaced "$name not beside u_link[lindex $match 1]" }
      }
      {^(m_axis_ul_|s_axis_dl_)} { set want east }
      {^(s_axil_|axil_)} { set want north }
      {^(test_mode|scan_en|scan_in|scan_out|scan_clk_)} { set want south }
      {^core_(clk|rst_n)$} {
        set want east
        if {[pin_y $bterm] < $middle_low || [pin_y $bterm] > $middle_high} { lappend misplaced "$name not in the middle" }
      }
      default { set want any }
    }
    if {$want ne "any" && $side ne $want} { lappend misplaced "$name $side" }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $signal_bterms] pins [lrange $misplaced 0 9]"

# macro arrangement
set problems {}
set srams {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $sram} { lappend srams $macro }
}
set srams [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $srams]
set column_x [lsort -unique [lmap inst $srams { [$inst getBBox] xMin }]]
if {[llength $column_x] != 1} { lappend problems "SRAMs not in one column" }
set index 0
foreach inst $srams {
  set want [expr {$index % 2 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} { lappend problems "[$inst getName] [$inst getOrient], not $want" }
  incr index
}
if {$level eq "fhg_link"} {
  if {[llength $srams] != 4} { lappend problems "[llength $srams] SRAMs, not 4" }
  foreach inst $srams {
    if {[$core xMax] - [[$inst getBBox] xMax] > 41000} { lappend problems "[$inst getName] not at the east edge, behind its 40 um lane" }
  }
} else {
  if {[llength $srams] != 4} { lappend problems "[llength $srams] playout SRAMs, not 4" }
  set column_low [[lindex $srams 0] getBBox]
  set column_high [[lindex $srams end] getBBox]
  set column_middle [expr {([$column_low yMin] + [$column_high yMax]) / 2}]
  if {$column_middle < $middle_low || $column_middle > $middle_high} { lappend problems "playout column not at mid-height" }
  if {[$core xMax] - [$column_low xMax] > 200000} { lappend problems "playout column not near the east edge" }
  set previous ""
  foreach index {0 1 2 3} {
    set box [[dict get $links u_link$index] getBBox]
    if {[$box xMin] - [$core xMin] > 30000} { lappend problems "u_link$index not on the west edge" }
    if {$previous ne ""} {
      set channel [expr {[$box yMin] - [$previous yMax]}]
      if {$channel <= 0 || $channel > 30000} { lappend problems "channel below u_link$index is [um $channel] um" }
    }
    set previous $box
  }
  if {[[[dict get $links u_link0] getBBox] yMin] > [[[dict get $links u_link1] getBBox] yMin]} { lappend problems "u_link0 not at the south" }
}
result macro_arrangement [expr {![llength $problems]}] [join $problems {, }]

# routing layers: the flow's settings and the pins against the locked limits
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(\w+)"} $text -> limit_layer
regexp {top_supply_layer = "(\w+)"} $text -> limit_supply_layer
set layer_problems {}
if {$routing_top_layer ne $limit_layer} { lappend layer_problems "flow routes to $routing_top_layer, limit $limit_layer" }
if {$supply_top_layer ne $limit_supply_layer} { lappend layer_problems "flow supplies on $supply_top_layer, limit $limit_supply_layer" }
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
foreach bterm $signal_bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend layer_problems "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { lappend layer_problems "[$net getName] wire on [$layer getName]" }
    }
  }
}
result routing_layers [expr {![llength $layer_problems]}] "signals to $limit_layer, supply to $limit_supply_layer [lrange [lsort -unique $layer_problems] 0 5]"

# supply taps: three a rail on each of the north and south edges, on the
# supply layer at the die edge, each where signoff's configuration feeds it
if {$level eq "fhg_top"} {
  set config [open signoff/$level.toml]
  set text [read $config]
  close $config
  set tap_problems {}
  foreach net_name {VDD VSS} {
    set sources {}
    if {![regexp [format {sources\.%s = \[(.*?)\]\s*\n} $net_name] $text -> list_text]} {
      lappend tap_problems "no sources.$net_name in signoff/$level.toml"
    }
    foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} [expr {[info exists list_text] ? $list_text : ""}]] {
      lappend sources [list $layer $x $y]
    }
    unset -nocomplain list_text
    set bterm [$block findBTerm $net_name]
    set edges {north 0 south 0}
    set found 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne $limit_supply_layer} { lappend tap_problems "$net_name tap on $layer" }
          if {[$box yMin] == [$die yMin]} {
            dict incr edges south
          } elseif {[$box yMax] == [$die yMax]} {
            dict incr edges north
          } else {
            lappend tap_problems "$net_name tap at y [um [$box yMin]] not on the north or south edge"
          }
          set fed 0
          foreach source $sources {
            lassign $source source_layer x y
            set x [expr {round($x * 1000)}]
            set y [expr {round($y * 1000)}]
            if {$source_layer eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set fed 1 }
          }
          if {$fed} { incr found } else { lappend tap_problems "$net_name tap at [um [$box xMin]] [um [$box yMin]] has no source in signoff/$level.toml" }
        }
      }
    }
    if {[dict get $edges north] != 3 || [dict get $edges south] != 3} {
      lappend tap_problems "$net_name has [dict get $edges north] north and [dict get $edges south] south taps"
    }
    if {[llength $sources] != $found} { lappend tap_problems "$net_name has [llength $sources] sources for $found taps" }
  }
  result supply_taps [expr {![llength $tap_problems]}] "three taps a rail north and three south on $limit_supply_layer [lrange $tap_problems 0 5]"
}

# scan chains: four per group, each from its scan_in to its scan_out through
# this level's flops, a lockup latch wherever the clock root changes, and never
# ending on a synchronizer's first stage
proc clock_root {inst pin} {
  set iterm [$inst findITerm $pin]
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [[$net getFirstOutput] getInst]
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$driver findITerm CLK] }
      sg13g2_buf_* { set iterm [$driver findITerm A] }
      default { return [$driver getName] }
    }
  }
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return $found
}

# spare flops, clock pin on their cluster's tie, stay off the chains
set scan_flops {}
set spare_flops {}
foreach inst $cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> cluster] && $clock ne "NULL"
      && [string match ${cluster}_tielo_* [[[$clock getFirstOutput] getInst] getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend scan_flops $inst
  }
}
puts "check scan: [llength $spare_flops] spare flops off the chains, clock pin tied low: [lsort -dictionary $spare_flops]"
set seen 0
set chain_problems {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain forks or breaks after $length flops ([llength $loads] loads after [expr {$last eq "" ? "scan_in" : [$last getName]}])"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $next]} {
      lappend chain_problems "chain $chain ends on $next"
      break
    }
    if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
      set domain ""
      set net [[$next findITerm Q] getNet]
      continue
    }
    set root [clock_root $next CLK]
    if {$domain ne "" && $root ne $domain} { lappend chain_problems "chain $chain passes from $domain to $root without a lockup latch" }
    set domain $root
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$last ne "" && [string match {*.stage1*} [$last getName]]} { lappend chain_problems "chain $chain ends on [$last getName]" }
  incr seen $length
  puts "check scan: chain $chain has $length flops"
}
if {$seen != [llength $scan_flops]} { lappend chain_problems "$seen of [llength $scan_flops] scan flops on the chains" }
set plain {}
foreach inst $cells {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { lappend chain_problems "[llength $plain] flops without scan" }
result scan_chains [expr {![llength $chain_problems]}] [join $chain_problems {, }]

if {$failures} {
  puts "FAIL $failures checks of $level $stage"
  exit 1
}
puts "PASS every check of $level $stage"
