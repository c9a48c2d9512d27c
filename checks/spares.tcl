# LEVEL and DB from the environment, REFERENCE optional: the database in
# which the flow placed the spares; one level a session
set level $::env(LEVEL)
set database $::env(DB)
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
set failures 0

proc fail {message} {
  global failures level
  puts "spares: FAIL $level $message"
  incr failures
}

# the cells of one cluster, packed as flow/place_spares.tcl packs them
set roles {
  flop sg13g2_sdfrbp_2 mux2 sg13g2_mux2_2 a21oi sg13g2_a21oi_2
  nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2 nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 xor2 sg13g2_xor2_1 buf sg13g2_buf_4
  tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tiehi sg13g2_tiehi
}
set lower_row {flop mux2 a21oi}
set outputs {Y X Q Q_N}
set fanout_limit 8

# Clusters as the synthesis script adds them, and the reach of each level.
# Neither level keeps 300 um (run 31). Clusters stay out of the SRAM channels,
# whose middles lie up to 394 um from any spot outside the partition's SRAM
# stack, and at the top 300 um took more clusters than the spare area that
# its utilization leaves.
set file [open [file join [file dirname [info script]] .. flow synth.tcl]]
set synthesis [read $file]
close $file
if {![regexp {\nset spare_clusters \[dict get \{([^\}]*)\} \$top\]} $synthesis -> counts]
    || ![dict exists $counts $level]} {
  puts "spares: FAIL $level no spare count for $level in flow/synth.tcl"
  exit 1
}
set expected_clusters [dict get $counts $level]
set reach_limit [dict get {fhg_link 420 fhg_top 450} $level]

# SPARES_TABLE names the spare pins that an ECO has wired and their nets;
# every other pin of every spare must still be as the flow left it
set wired {}
if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  if {![file exists $::env(SPARES_TABLE)]} {
    puts "spares: FAIL $level missing ECO table $::env(SPARES_TABLE)"
    exit 1
  }
  set file [open $::env(SPARES_TABLE)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "pin" && [string match spare_* [lindex $line 1]]} {
      dict set wired [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
  }
  close $file
  if {![dict size $wired]} {
    puts "spares: FAIL $level no spare pin in $::env(SPARES_TABLE)"
    exit 1
  }
}

foreach file [list $database $reference] {
  if {$file ne "" && ![file exists $file]} {
    puts "spares: FAIL $level missing database $file"
    exit 1
  }
}

# positions in the reference database first
set placed {}
if {$reference ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference
  foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  odb::dbDatabase_destroy $reference_db
}
if {[catch {read_db $database} message]} {
  puts "spares: FAIL $level $database not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "spares: FAIL $level $database holds no block of that name"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# every cell of every cluster, of the right master, fixed and packed
set used {}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}
if {[dict size $clusters] != $expected_clusters} {
  fail "[dict size $clusters] clusters, $expected_clusters expected"
}
set centres {}
for {set index 0} {$index < $expected_clusters} {incr index} {
  set cluster spare_$index
  if {![dict exists $clusters $index]} {
    fail "$cluster missing"
    continue
  }
  set cells [dict get $clusters $index]
  foreach role [dict keys $cells] {
    if {![dict exists $roles $role]} { fail "${cluster}_$role is no cell of a cluster" }
  }
  set complete 1
  dict for {role master} $roles {
    if {![dict exists $cells $role]} {
      fail "${cluster}_$role missing"
      set complete 0
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      fail "${cluster}_$role is [[[dict get $cells $role] getMaster] getName], not $master"
      set complete 0
    }
  }
  if {!$complete} continue

  # placement: fixed, abutting in two rows from the flop's corner
  lassign [[dict get $cells flop] getLocation] x0 y0
  set row_height [[[dict get $cells flop] getMaster] getHeight]
  set lower_x $x0
  set upper_x $x0
  dict for {role master} $roles {
    set inst [dict get $cells $role]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$role in $lower_row} {
      set expected [list $lower_x $y0]
      incr lower_x [[$inst getMaster] getWidth]
    } else {
      set expected [list $upper_x [expr {$y0 + $row_height}]]
      incr upper_x [[$inst getMaster] getWidth]
    }
    if {[$inst getLocation] ne $expected} {
      fail [format "%s at (%.2f, %.2f), out of its cluster's rows" $name \
        {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
    }
    if {$reference ne ""} {
      set now [list {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $placed $name]} {
        fail "$name is not in the reference database"
      } elseif {[dict get $placed $name] ne $now} {
        fail [format "%s moved from (%.2f, %.2f) %s to (%.2f, %.2f) %s" $name \
          {*}[lmap value [dict get $placed $name] { expr {[string is integer $value] ? $value / double($dbu) : $value} }] \
          {*}[lmap value $now { expr {[string is integer $value] ? $value / double($dbu) : $value} }]]
      }
    }
  }

  # connections: outputs open, every input on a tie of its own cluster, and
  # each tie net holding its tie and at most eight of the cluster's inputs
  set ties {}
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[dict exists $wired [$inst getName] $pin]} {
        set expected [dict get $wired [$inst getName] $pin]
        set actual [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
        if {$actual ne $expected} {
          fail "[$inst getName]/$pin is on net '$actual', the ECO table gives $expected"
        } elseif {$pin in $outputs && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          fail "[$inst getName]/$pin drives nothing on net $actual"
        } else {
          dict lappend used [$inst getName] "$pin=$actual"
        }
        continue
      }
      if {$pin in $outputs} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "[$inst getName]/$pin drives net [$net getName]"
        }
        continue
      }
      if {$pin in {L_LO L_HI}} continue
      if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
        continue
      }
      set driver [$net getFirstOutput]
      set tie_role [expr {$pin eq "RESET_B" ? "tiehi" : "tielo_*"}]
      if {$driver eq "NULL" || ![string match "${cluster}_$tie_role" [[$driver getInst] getName]]} {
        fail "[$inst getName]/$pin is on net [$net getName], not on a [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}] of $cluster"
        continue
      }
      dict set ties [$net getName] $net
    }
  }
  set tie_names {}
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match ${cluster}_* [$inst getName]]} {
        fail "tie net $name of $cluster reaches [$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[[$iterm getMTerm] getName] ni {L_LO L_HI}} {
        incr loads
      }
    }
    if {[llength [$net getBTerms]]} { fail "tie net $name of $cluster reaches a port" }
    if {$loads > $fanout_limit} { fail "tie net $name of $cluster has $loads inputs, more than $fanout_limit" }
    lappend tie_names "$name ($loads)"
  }
  set centre_x [expr {($x0 + max($lower_x, $upper_x)) / 2.0 / $dbu}]
  set centre_y [expr {($y0 + $row_height) / double($dbu)}]
  lappend centres [list $centre_x $centre_y]
  puts [format "spares: %s at (%.2f, %.2f), %d cells, tie nets %s" $cluster [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [dict size $cells] [join [lsort -dictionary $tie_names] {, }]]
}

if {[dict size $wired]} {
  foreach name [dict keys $wired] {
    if {![dict exists $used $name]} { fail "$name of the ECO table is not wired as the table gives" }
  }
  dict for {name pins} $used {
    puts "spares: used $name [join $pins {, }]"
  }
  puts "spares: [dict size $used] spare cells used by the ECO table, every other spare pin as the flow left it"
}

# Reach: Manhattan distance from each standard cell to the nearest cluster
# centre. Fill, decap and the top's CPRI port buffers, which stand in the
# strip under its soft blockage, are left out.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set worst 0.0
set worst_cell ""
set counted 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set strip 0
  foreach area $soft {
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} { set strip 1 }
  }
  if {$strip} continue
  incr counted
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $reach_limit} { incr beyond }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {!$counted || ![llength $centres]} {
  fail "no standard cell or no cluster to measure the reach"
} elseif {$worst > $reach_limit} {
  fail [format "%d of %d cells lie more than %d um from the nearest cluster, farthest %s at %.0f um" \
    $beyond $counted $reach_limit $worst_cell $worst]
} else {
  puts [format "spares: %d cells within %.0f um of a cluster (limit %d um), farthest %s" $counted $worst $reach_limit $worst_cell]
}

puts "spares: $level $database [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
