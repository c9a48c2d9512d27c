yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# kit cells and the SRAM stay as instantiated
read_liberty -lib $cells_lib
read_liberty -lib $sram_lib

set slang_args [list --top $top --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# a blackboxed partition keeps only its ports: the frontend hands it the
# partition's generate variables as parameters, which its views don't have
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

synth -top $top -flatten -noabc
opt -purge

# register cells take the name of the register they implement
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*} {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cells_lib {*}$dont_use
opt
setundef -zero

# area-oriented mapping: on this kit it also gave the faster logic
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $cells_lib {*}$dont_use -D 7233.8

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

check -assert -mapped
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cells_lib -liberty $sram_lib
set summary [tee -q -s result.string stat -liberty $cells_lib]
regexp {([0-9]+) +\S+ +cells} $summary -> cells
regexp {Chip area for module '\S+': ([0-9.]+)} $summary -> area
regexp {([0-9]+) objects} [tee -q -s result.string select -count t:sg13g2_df*] -> flops
regexp {([0-9]+) objects} [tee -q -s result.string select -count t:sg13g2_buf_*] -> buffers
set report [open $out/synth_cells.txt w]
puts $report "cells $cells"
puts $report "cells_without_buffers [expr {$cells - $buffers}]"
puts $report "flops $flops"
puts $report "cell_area_um2 $area"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp

# Spare clusters go straight into the written netlist, outside synthesis,
# which would remove cells that drive nothing. Each input is tied low but the
# flop's reset, tied high, with at most eight inputs a tie cell. The counts
# are run 31's, the top's held to the spare area that its utilization leaves.
set spare_clusters [dict get {fhg_link 12 fhg_top 30} $top]
set spare_cells {
  nand2_0 sg13g2_nand2_2 {A B} nand2_1 sg13g2_nand2_2 {A B}
  nor2_0 sg13g2_nor2_2 {A B} nor2_1 sg13g2_nor2_2 {A B}
  inv_0 sg13g2_inv_2 {A} inv_1 sg13g2_inv_2 {A}
  mux2 sg13g2_mux2_2 {A0 A1 S} a21oi sg13g2_a21oi_2 {A1 A2 B1}
  xor2 sg13g2_xor2_1 {A B} buf sg13g2_buf_4 {A}
  flop sg13g2_sdfrbp_2 {D SCD SCE CLK}
}
set spare_text {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  set prefix spare_$cluster
  set inputs 0
  set instances {}
  foreach {suffix master pins} $spare_cells {
    set connections {}
    foreach pin $pins {
      lappend connections ".$pin\(${prefix}_low_[expr {$inputs / 8}]\)"
      incr inputs
    }
    if {$master eq "sg13g2_sdfrbp_2"} {
      lappend connections ".RESET_B\(${prefix}_high\)"
    }
    lappend instances "  $master ${prefix}_$suffix ([join $connections {, }]);"
  }
  for {set tie 0} {$tie * 8 < $inputs} {incr tie} {
    append spare_text "  wire ${prefix}_low_$tie;\n"
    append spare_text "  sg13g2_tielo ${prefix}_tielo_$tie (.L_LO(${prefix}_low_$tie));\n"
  }
  append spare_text "  wire ${prefix}_high;\n"
  append spare_text "  sg13g2_tiehi ${prefix}_tiehi (.L_HI(${prefix}_high));\n"
  append spare_text [join $instances \n]\n
}
set file [open $out/synth.v.tmp]
set netlist [read $file]
close $file
if {![regexp -indices "\nmodule $top\\(.*?\nendmodule" $netlist span]} {
  error "no module $top in the written netlist"
}
set end [expr {[lindex $span 1] - [string length endmodule]}]
set file [open $out/synth.v w]
puts -nonewline $file [string range $netlist 0 $end]$spare_text[string range $netlist [expr {$end + 1}] end]
close $file
file delete $out/synth.v.tmp
puts "synth: $spare_clusters spare clusters added to $top"
