source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage {slow fast}
if {$stage ne "7_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# routed stages: parasitics extracted from the final layout, at each corner's RC
if {$stage eq "final"} {
  read_spef -corner slow $out/reports/final.slow.spef
  read_spef -corner fast $out/reports/final.fast.spef
} else {
  estimate_parasitics -placement
}

puts "timing: $level $stage $mode"
check_setup -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_stage "$stage $mode"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3
report_checks -path_delay min -scenes slow -group_path_count 2 -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3

# the ten tightest pins by slew and by capacitance against their limits
if {$stage eq "final" && $mode eq "func"} {
  puts "timing: tightest slew and capacitance, slow"
  report_check_types -max_slew -max_capacitance -max_count 10 -verbose -digits 4
}
