source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Antenna diodes beside the gates of the ECO's rerouted nets that break the
# rule, one round a session.
set script [info script]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]

if {$step eq "round"} {
  set round $::env(ROUND)
  read_stage $::env(ROUND_IN) slow
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
  set file [open $::env(NETS)]
  set changed [split [string trim [read $file]] \n]
  close $file

  set violated {}
  if {[check_antennas] > 0} {
    foreach name $changed {
      if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} { lappend violated $name }
    }
  }
  puts "eco: round $round, [llength $violated] rerouted nets over the antenna rule: $violated"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach name $violated {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      incr diodes
      set diode [odb::dbInst_create $block $diode_master eco_sync_diode_${round}_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  if {$diodes > 0} {
    route_bounded $out/reports/eco_diodes_drc.rpt
  }
  write_stage $::env(ROUND_OUT)
  set file [open $out/reports/$::env(ROUND_OUT).diodes w]
  puts $file $diodes
  close $file

} else {
  proc session {settings} {
    global script
    foreach {name value} $settings { set ::env($name) $value }
    try {
      exec openroad -no_init -threads [thread_count] -exit $script >@ stdout 2>@ stderr
    } finally {
      foreach {name value} $settings { unset ::env($name) }
    }
  }

  set current $::env(DIODES_IN)
  set total 0
  set sessions 0
  for {set round 0} {$round < 3} {incr round} {
    incr sessions
    set next $::env(DIODES_OUT)_$round
    session [list ECO_STEP round ROUND $round ROUND_IN $current ROUND_OUT $next]
    set file [open $out/reports/$next.diodes]
    set diodes [string trim [read $file]]
    close $file
    set current $next
    incr total $diodes
    if {$diodes == 0} break
  }
  file copy -force $out/$current.odb $out/$::env(DIODES_OUT).odb.tmp
  file rename -force $out/$::env(DIODES_OUT).odb.tmp $out/$::env(DIODES_OUT).odb
  read_stage $::env(DIODES_OUT) slow
  puts "eco: $total antenna diodes added in $sessions sessions, [check_antennas] antenna violations left"
}
