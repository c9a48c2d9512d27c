source [file join [file dirname [info script]] .. .. flow setup.tcl]

# the cells that the patch swept, now that routing is done, then fill
read_stage $::env(FINISH_IN) slow
set block [ord::get_db_block]
set file [open $::env(SWEPT)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "finish: no swept cell $name" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      error "finish: swept cell $name is still on net [[$iterm getNet] getName]"
    }
  }
  odb::dbInst_destroy $inst
}
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]]} continue
  odb::dbNet_destroy $net
  incr empty
}
puts "finish: [llength $names] swept cells and $empty empty nets removed"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out/final.odb.tmp
file rename -force $out/final.odb.tmp $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
