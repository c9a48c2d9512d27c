source [file join [file dirname [info script]] setup.tcl]

# one corner a session: with several loaded, every view takes the slow corner's
# clock to output and hides hold misses at the top
set corner $::env(CORNER)
read_stage final $corner
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC_FUNC)

# every arc stays in the view; the top's modes set their own case analysis
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]

# parasitics extracted from the routed partition, at this corner's RC
file mkdir $out/views
read_spef $out/reports/final.$corner.spef

write_timing_model -library_name fhg_link_$corner -cell_name fhg_link $out/views/fhg_link_$corner.lib

# the view's latest hold at the CPRI and scan inputs
set file [open $out/views/fhg_link_$corner.lib]
set holds {}
set pin ""
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {$type eq "hold_rising" && [regexp {values\("([-0-9.]+)"\)} $line -> value]
            && [regexp {^(cpri_rx|scan_in)} $pin]} {
    lappend holds [list $value $pin]
  }
}
close $file
if {![llength $holds]} {
  error "abstract: no hold arc found at the CPRI and scan inputs of fhg_link_$corner.lib"
}
set holds [lsort -real -decreasing -index 0 $holds]
puts [format "abstract: %s CPRI and scan inputs, latest hold %.3f ns after clk at %s" $corner {*}[lindex $holds 0]]

# The abstract gets each pin's gate and diffusion area from the routed
# partition, so that the top's antenna repair and sign-off see them. The odb
# Tcl commands cannot return those areas, so a Python session adds them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/fhg_link_abstract.lef
  set ::env(DB) $out/final.odb
  set ::env(LEF_IN) $out/views/fhg_link_abstract.lef
  set ::env(LEF_OUT) $out/views/fhg_link.lef
  puts [exec openroad -python -no_init -exit [file join [file dirname [info script]] abstract_antenna.py] 2>@1]
}

# The view's clock tree paths count the SRAM clock pins, which are clocked
# ahead of the registers and stop in test mode. The top balances its trees on
# the registers alone, so their earliest, latest and mean clock arrival is
# written beside the view, with the buf_8 that drives clk at the top.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set early 1e9
set late -1e9
set total 0.0
set count 0
set spares 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} continue
  # spare flops have their clock pin tied low and no arrival
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spares
    continue
  }
  set early [expr {min($early, [get_property $pin arrival_min_rise])}]
  set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]
if {![string is double -strict $early] || ![string is double -strict $late] || [string match *inf* "$early $late $mean"]} {
  error "abstract: register arrivals $early, $late and $mean are not all finite"
}
puts "abstract: $spares spare flops left out of the register arrivals, their clock pin tied low"
set file [open $out/views/fhg_link_${corner}_registers.txt w]
puts $file [format "%.4f %.4f %.4f" $early $late $mean]
close $file
puts [format "abstract: %s registers clocked %.3f to %.3f ns after clk, mean %.3f" $corner $early $late $mean]
