source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(FINISH_IN) slow

# plain fill only: the decap cells break M1.b beside routed Metal1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out/final.odb.tmp
file rename -force $out/final.odb.tmp $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
