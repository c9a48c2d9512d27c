# Static drop of the top's grid before routing, to judge a grid at placement.
# DB is a placed or routed top database, POWER the instances.tsv of an
# earlier whole sign-off run (instance and watts), LINK_MW the partition's own
# power, WORK the folder for the voltage maps.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply 1.2

proc fail {message} {
  puts "ir_estimate: FAIL $message"
  exit 1
}

foreach file [list $::env(DB) $::env(POWER)] {
  if {![file exists $file]} { fail "missing $file" }
}
read_db $::env(DB)
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty build/fhg_link/views/fhg_link_typ.lib

# each instance's power from the earlier run; cells added since then count
# at the mean power of their master there
set file [open $::env(POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "unread header in $::env(POWER): $header"
}
set watts {}
set master_total {}
set master_count {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  dict set watts $name $total
  dict incr master_count $master
  dict set master_total $master [expr {[dict exists $master_total $master] ? [dict get $master_total $master] + $total : $total}]
}
close $file
set matched 0
set estimated 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fhg_link"} {
    set power [expr {$::env(LINK_MW) / 1e3}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set power [expr {[dict get $master_total $master] / [dict get $master_count $master]}]
    incr estimated
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "ir_estimate: %.2f mW, %d instances as in the earlier run, %d at their master's mean" \
  [expr {1e3 * $total}] $matched $estimated]

# the taps feed each rail, as in sign-off
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::env(WORK)
foreach net_name {VDD VSS} {
  if {[catch {tee -quiet -variable log [list analyze_power_grid -net $net_name \
      -voltage_file $::env(WORK)/$net_name.voltage.csv]} message]} {
    fail "analyze_power_grid on $net_name stopped ($message)"
  }
  if {![regexp {Worstcase IR drop: *([-+.0-9eE]+) V} $log -> drop]} {
    puts $log
    fail "no IR report for $net_name"
  }
  puts [format "ir_estimate: %s worst drop %.2f mV, %.3f%% of %.1f V" $net_name [expr {1e3 * $drop}] \
    [expr {100.0 * $drop / $supply}] $supply]
}
