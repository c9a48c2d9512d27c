source [file join [file dirname [info script]] setup.tcl]

# the partition's views in this build folder, not the default one
set link_views $::env(LINK_VIEWS)
set handoff $::env(HANDOFF)

# one corner a session: with several loaded, the fast view would take the
# slow corner's clock to output and hide hold misses
set corner $::env(CORNER)
read_stage final $corner
set ::clock_tree_built 1
set ::timing_views 1

# The top's SDCs drive the clock ports from an sg13g2_buf_8 whether or not
# timing_views is set, and write_timing_model would count that buffer into
# every arc. Clock ports are left out of set_driving_cell while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data} { lappend ports $port }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# every arc stays in the view; the chip's modes set their own case analysis
unset_case_analysis [get_ports -quiet {scan_en test_mode mbist_en}]

read_spef $out/reports/final.$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/$level/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level/$level.lef
}
