# Release 1.1's top is release 1.0.1's routed top, kept as it is in a database
# of its own that names its release in a block property. Sign-off's frozen
# check compares it with release 1.0.1's database on the netlist, placement,
# clock tree, pins, outline and the wires, vias and fill of every layer (it
# stops on a start database byte for byte equal to the final one).
read_db $::env(START)
set block [ord::get_db_block]
if {[odb::dbStringProperty_find $block release] ne "NULL"} { error "eco: the start database already names a release" }
odb::dbStringProperty_create $block release 1.1
write_db $::env(OUT)/final.odb.tmp
file rename -force $::env(OUT)/final.odb.tmp $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
