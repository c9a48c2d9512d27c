# The slews at the partition's inputs as the top's drivers give them, at one
# mode and corner: the top's sign-off database and parasitics with the
# abstract's views, whose pin capacitances the final views keep.
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
} $corner] cells sram
suppress_message STA 1212
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_liberty $::env(VIEW_LIB)
read_db $::env(TOP_DB)

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $::env(TOP_SPEF)
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_parasitics $::env(TOP_SPEF)

set slews [dict create]
foreach pin [get_pins u_link*/* -filter "direction == input"] {
  regexp {^u_link[0-3]/(.*)$} [get_full_name $pin] -> name
  if {$name in {VDD VSS}} continue
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [get_property $pin slew_${side}_$edge]
      if {![string is double -strict $slew] || abs($slew) > 1e6} { error "boundary: no $side $edge slew at [get_full_name $pin]" }
      set key [list $name $edge $side]
      if {![dict exists $slews {*}$key] || ($side eq "min" ? $slew < [dict get $slews {*}$key] : $slew > [dict get $slews {*}$key])} {
        dict set slews {*}$key $slew
      }
    }
  }
}
set file [open $::env(TABLE).tmp w]
dict for {name edges} $slews {
  puts $file [format "%s %.6f %.6f %.6f %.6f" $name [dict get $edges rise min] [dict get $edges rise max] [dict get $edges fall min] [dict get $edges fall max]]
}
close $file
file rename -force $::env(TABLE).tmp $::env(TABLE)
puts "boundary: $::env(MODE) $corner slews of [dict size $slews] partition inputs"
