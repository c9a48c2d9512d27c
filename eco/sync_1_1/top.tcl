# Release 1.1's top is release 1.0.1's routed top, kept as it is in a database
# of its own, which sign-off checks against release 1.0.1's in [frozen]
read_db $::env(START)
write_db $::env(OUT)/final.odb.tmp
file rename -force $::env(OUT)/final.odb.tmp $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
