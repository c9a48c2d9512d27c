source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Antenna diodes beside the gates of the ECO's rerouted nets that break the
# rule, one round a session.
set script [info script]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]

# The gates of a net whose partial or cumulative ratio on some layer reaches
# margin times its limit, read from check_antennas -verbose. A net with input
# pins whose report names none of them is an error, not a pass.
proc antenna_pins_near_limit {name margin} {
  set report $::out/reports/antenna_net.rpt
  file delete -force $report
  check_antennas -verbose -net $name -report_file $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set net [[ord::get_db_block] findNet $name]
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr gates }
  }
  set pins {}
  set pin {}
  set seen 0
  set value {}
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { incr seen; continue }
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} continue
    if {[regexp {Required ratio:\s+([0-9.]+)} $line -> limit]} {
      if {$value eq {} || $pin eq {}} { error "eco: unparsed antenna report line for $name: $line" }
      if {$limit > 0 && $value >= $margin * $limit && $pin ni $pins} { lappend pins $pin }
      set value {}
    }
  }
  if {$gates > 0 && [$net getWire] ne "NULL" && $seen == 0} {
    error "eco: check_antennas reported no gate of $name"
  }
  return $pins
}

if {$step eq "round"} {
  set round $::env(ROUND)
  read_stage $::env(ROUND_IN) slow
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-$routing_top_layer -clock Metal3-$routing_top_layer
  set file [open $::env(NETS)]
  set changed [split [string trim [read $file]] \n]
  close $file

  # Every net over the rule, not only the ECO's: the detailed router also
  # moves wires of nets it was not asked to route. In a trial on run 27's
  # build the patch's route left read_select[1], which the ECO had not
  # changed, over the rule, and a round that read only the changed nets kept
  # it.
  set violated {}
  set report $out/reports/antenna_round_$round.rpt
  file delete -force $report
  set count [check_antennas -report_file $report]
  if {$count > 0} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^Net:\s+(\S+)} $line -> name]} { lappend violated $name }
    }
    close $file
    if {[llength $violated] == 0} { error "eco: check_antennas found $count violations and its report names no net" }
  }
  puts "eco: round $round, [llength $violated] nets over the antenna rule: $violated"

  # check_antennas passes a gate up to its limit, and the own check's stricter
  # deck reads some gates a little higher: in run 27 it read eco_sync_net_268
  # at eco_sync_4147/A2 as 200.5 on Metal4, where check_antennas read 199.93
  # against 200. A gate of a rerouted net whose ratio reaches a tenth below
  # its limit gets a diode of its own.
  set near {}
  foreach name $changed {
    if {[$block findNet $name] eq "NULL" || $name in $violated} continue
    foreach pin [antenna_pins_near_limit $name 0.9] { lappend near $name $pin }
  }
  puts "eco: round $round, [expr {[llength $near] / 2}] gates of rerouted nets within a tenth of the antenna limit: $near"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  proc add_diode {net iterm} {
    upvar diodes diodes round round block block diode_master diode_master
    incr diodes
    set diode [odb::dbInst_create $block $diode_master eco_sync_diode_${round}_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
  }
  foreach name $violated {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      add_diode $net $iterm
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {name pin} $near {
    set net [$block findNet $name]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name] || [set inst [$block findInst $inst_name]] eq "NULL"
        || [set iterm [$inst findITerm $mterm_name]] eq "NULL"} {
      error "eco: check_antennas names gate $pin of $name, which the database does not hold"
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    add_diode $net $iterm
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
