# LEVEL, DB, VCD and WORK from the environment. The partition runs first and
# writes the shift power of each instance to WORK/link_power.txt, which the
# top session puts on its four partition instances.
set level $::env(LEVEL)
set database $::env(DB)
set vcd $::env(VCD)
set work $::env(WORK)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set scope shift_activity_tb/dut
set supply 1.2

proc fail {message} {
  global level
  puts "shift_ir: FAIL $level $message"
  exit 1
}

foreach file [list $database $vcd] {
  if {![file exists $file]} { fail "missing $file" }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$database holds no block $level" }

# Limits at the measured power. The drop of a resistive grid is linear in its
# load, so 1.2% and 0.4% here are 1.5% and 0.5% at 1.25 times the power,
# the levels' shares of 2%.
set limit_pct [dict get {fhg_top 1.2 fhg_link 0.4} $level]

# typical corner, as for the workload power
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "fhg_top"} {
  read_liberty $::env(LINK_LIB)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed layout
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { fail "$database is not routed" }
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Timing does not see what extract_parasitics leaves in the database (8430
# drivers of the partition read without wire), so the extraction is written
# out and read back.
file mkdir $work
write_spef $work/${level}_typ.spef
read_spef $work/${level}_typ.spef
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no parasitic annotation report" }
if {$unannotated > [llength [get_ports *]]} { fail "$unannotated drivers without parasitics" }
puts "shift_ir: $level parasitics read back, $unannotated unannotated drivers (ports that drive nothing)"

# supply taps: the partition's TopMetal1 pins, the top's six TopMetal2 taps a rail
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { fail "no $net_name pin" }
  set north 0
  set south 0
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle > ([$die yMin] + [$die yMax]) / 2} { incr north } else { incr south }
    }
  }
  set layers [lsort -unique $layers]
  if {$level eq "fhg_top"} {
    if {$layers ne "TopMetal2" || $north != 3 || $south != 3} {
      fail "$net_name taps: $north north and $south south on $layers, not three and three on TopMetal2"
    }
  } elseif {$layers ne "TopMetal1"} {
    fail "$net_name pins on $layers, not TopMetal1"
  }
  puts "shift_ir: $level $net_name fed at $north north and $south south pins on $layers"
}

proc read_activity {instance} {
  global scope vcd
  set path [expr {$instance eq "" ? $scope : "$scope/$instance"}]
  tee -quiet -variable log [list read_vcd -scope $path $vcd]
  if {![regexp {Annotated (\d+) pin activities} $log -> count] || $count == 0} {
    fail "no activity for $path in $vcd"
  }
  return $count
}

proc total_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# shift power: each partition instance, then the top with the partitions' figures
set power_file $work/link_power.txt
if {$level eq "fhg_link"} {
  set powers {}
  foreach index {0 1 2 3} {
    read_activity u_link$index
    dict set powers u_link$index [total_power]
  }
  set worst [lindex [lsort -stride 2 -index 1 -real -decreasing $powers] 0]
  read_activity $worst
  file mkdir $work
  set file [open $power_file w]
  dict for {instance power} $powers {
    puts $file "$instance $power"
    puts [format "shift_ir: fhg_link %s shift power %.3f mW" $instance [expr {1e3 * $power}]]
  }
  close $file
  puts "shift_ir: fhg_link grid loaded with $worst, the highest"
} else {
  set pins [read_activity ""]
  set top_power [total_power]
  if {![file exists $power_file]} { fail "missing $power_file from the partition session" }
  set file [open $power_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $lines] != 4} { fail "$power_file holds [llength $lines] lines, not four" }
  set partitions 0.0
  foreach line $lines {
    if {![regexp {^(u_link[0-3]) ([-+.0-9eE]+)$} $line -> instance power]} { fail "unread line in $power_file: $line" }
    set_pdnsim_inst_power -inst $instance -power $power
    set partitions [expr {$partitions + $power}]
  }
  puts [format "shift_ir: fhg_top shift power %.3f mW own, %.3f mW in the partitions, %.3f mW in all" \
    [expr {1e3 * $top_power}] [expr {1e3 * $partitions}] [expr {1e3 * ($top_power + $partitions)}]]
}

# static drop on each rail, with the current of every grid segment for the
# electromigration check
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net_name {VDD VSS} {
  set errors $work/${level}_$net_name.errors
  if {[catch {tee -quiet -variable log [list analyze_power_grid -net $net_name -error_file $errors \
      -voltage_file $work/${level}_$net_name.voltage -enable_em -em_outfile $work/${level}_$net_name.current.csv]} message]} {
    fail "analyze_power_grid on $net_name stopped ($message), see $errors"
  }
  if {![regexp {Worstcase IR drop: *([-+.0-9eE]+) V} $log -> drop]} {
    puts $log
    fail "no IR report for $net_name"
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "shift_ir: %s %s %s drop %.2f mV, %.3f%% at the shift power, %.3f%% at 1.25 times (limit %.2f%%)" \
    $verdict $level $net_name [expr {1e3 * $drop}] $drop_pct [expr {1.25 * $drop_pct}] [expr {1.25 * $limit_pct}]]
}
puts "shift_ir: $level [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
