# LEVEL, DB and FACTS from the environment: pins, supply taps, scan chains and
# lockup latches of one routed database, one tab-separated record a line
set level $::env(LEVEL)
set chains [dict get {fhg_top 20 fhg_link 4} $level]

proc fail {message} {
  global level
  puts "integration_tables: FAIL $level: $message"
  exit 1
}

if {![file exists $::env(DB)]} { fail "missing $::env(DB)" }
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$::env(DB) holds no block $level" }
set units [$block getDbUnitsPerMicron]
set facts [open $::env(FACTS) w]

proc record {args} {
  global facts
  puts $facts [join $args \t]
}

proc microns {values} {
  global units
  lmap value $values { format %.3f [expr {double($value) / $units}] }
}

record units $units
set die [$block getDieArea]
record die {*}[microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

# pins and supply taps
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record $kind [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
        {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      incr boxes
    }
  }
  if {$boxes == 0} { fail "port [$bterm getName] has no pin shape" }
}

# clock root of a register: the first cell on its clock path that is not a
# buffer, inverter, delay cell or clock gate, or the port
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[[$iterm getInst] getName] has an unconnected clock" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "clock net [$net getName] has no driver" }
    set driver_inst [$driver getInst]
    switch -regexp -- [[$driver_inst getMaster] getName] {
      {^sg13g2_(slgcp|lgcp)} { set iterm [$driver_inst findITerm CLK] }
      {^sg13g2_(buf|inv|dlygate|dlymux)} { set iterm [$driver_inst findITerm A] }
      default { return [$driver_inst getName] }
    }
  }
}

# ports that reach the data inputs of a clock mux through buffers and delay cells
proc root_ports {root} {
  global block
  if {[$block findBTerm $root] ne "NULL"} { return $root }
  set ports {}
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "S"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  }
  return [join [lsort $ports] ,]
}

proc pin_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName] pin $name is unconnected" }
  return [$iterm getNet]
}

# each chain walked back from its scan output to its scan input
set own_flops 0
foreach inst [$block getInsts] {
  # unused spare flops stay off the chains, with their clock pin tied low
  if {[string match spare_* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} continue
    if {[string match sg13g2_tie* [[[[[$clock getNet] getFirstOutput] getInst] getMaster] getName]]} continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr own_flops }
}
record flops $own_flops
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_out\[$chain\]" }
  set net [$port getNet]
  set elements {}
  set source ""
  while {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> source]} {
          fail "chain $chain reaches port [$bterm getName]"
        }
      }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "chain $chain reaches undriven net [$net getName]" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    switch -regexp -- [$master getName] {
      {^sg13g2_sdf} {
        set elements [linsert $elements 0 [list flop $inst]]
        set net [pin_net $inst SCD]
      }
      {^sg13g2_dll} {
        set elements [linsert $elements 0 [list latch $inst]]
        set net [pin_net $inst D]
      }
      {^sg13g2_(buf|dlygate|inv)} {
        set net [pin_net $inst A]
      }
      default {
        if {[string match scan_out_gate_* [$inst getName]]} {
          set net [pin_net $inst A]
          continue
        }
        if {![$master isBlock] || ![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
          fail "chain $chain ends at [$inst getName] ([$master getName] pin $pin)"
        }
        set elements [linsert $elements 0 [list hop $inst $index]]
        set net [pin_net $inst "scan_in\[$index\]"]
      }
    }
  }
  if {$source != $chain} { fail "chain $chain starts at scan_in\[$source\]" }

  set flops 0
  set latches {}
  set hops {}
  set previous ""
  foreach element $elements {
    lassign $element kind inst index
    switch $kind {
      flop {
        incr flops
        if {[llength $latches] && [lindex $latches end 3] eq ""} {
          lset latches end 3 $inst
        }
        set previous $inst
      }
      latch { lappend latches [list [$inst getName] $flops $previous ""] }
      hop { lappend hops "[$inst getName]:$index" }
    }
  }
  incr traced $flops
  record chain $chain $flops [llength $latches] [join $hops ,]
  foreach latch $latches {
    lassign $latch name position before after
    if {$before eq "" || $after eq ""} { fail "lockup latch $name has no flop on one side in chain $chain" }
    set from [clock_root $before]
    set to [clock_root $after]
    record lockup $name $chain $position $flops $from [root_ports $from] $to [root_ports $to]
  }
}
if {$traced != $own_flops} { fail "the chains hold $traced of the $own_flops scan flops" }
close $facts
puts "integration_tables: $level facts written to $::env(FACTS)"
