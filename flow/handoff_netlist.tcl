source [file join [file dirname [info script]] setup.tcl]

# the partition's views in this build folder, not the default one
set link_views $::env(LINK_VIEWS)
set handoff $::env(HANDOFF)
read_stage final slow

# physical-only masters the layout holds
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {
      dict incr physical [$master getName]
    }
  }
}
foreach name [lsort [dict keys $physical]] {
  puts "handoff: $level physical-only $name [dict get $physical $name]"
}

write_verilog $handoff/$level/${level}_physical.v
write_verilog -remove_cells [dict keys $physical] $handoff/$level/$level.v
