source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries slow
read_verilog $out/synth.v
link_design $level
set_dont_use $dont_use
set block [ord::get_db_block]

# netlist clean-up: abc buffers go, repair_design buffers again after placement
hold_spares floorplan "because buffer removal would take their buffer and tie repair give every tied input a tie cell of its own"
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
release_spares

# placed area: cells now, plus what the scan twins will add
set cell_area 0.0
set scan_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / 1e3}]
set sram_height [expr {[$sram_master getHeight] / 1e3}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# The outline is fixed at RTL freeze, because the top's floorplan counts it.
# At this stage the first synthesis had 90,203 um2 of cells and 15,415 um2
# of scan twins to come, with the four SRAMs (702.83 x 136.97 um each,
# 385,067 um2): 962,127 um2 at 51%. The SRAM column sets the least height:
# four macros, two 60 um channels where each facing pair's pins meet, 10 um
# between the pairs' backs and a north strip for the downlink path at two
# tracks a pin, 808.92 um on the row grid. The width then follows from the
# area, 1190.88 um on the site grid (1.47:1). The tree, the SRAM clock
# buffers and repair add about 2.4 points, so the routed partition ends near
# 53% (53.74% in run 12). The log compares each synthesis with the outline.
set channel 60.0
set back_gap 10.0
set pin_pitch 0.84
set site_width 0.48
set row_height 3.78
set core_width 1190.88
set core_height 808.92
set north_strip [expr {[llength [get_ports {dl_* cfg_* sts_*}]] * $pin_pitch + 15}]
set column_height [expr {4 * $sram_height + 2 * $channel + $back_gap}]
if {$core_height < $column_height + $north_strip} {
  error [format "floorplan: the SRAM column and north strip need %.2f um, more than the fixed %.2f um" \
    [expr {$column_height + $north_strip}] $core_height]
}
puts [format "floorplan: cells %.0f um2, scan twins %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um, aspect %.2f, %.1f%% at synthesis" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $scan_area + $sram_area) / ($core_width * $core_height)}]]

# margin for pin access, on the site and row grid
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM column at the east edge, antenna-carrier 0 at the south.
# Each pair faces its pins into a shared channel: lower MX, upper R0.
# The macros block Metal2 and Metal4 over their whole area, so a 40 um lane
# is left between the column and the east pins: read data from the south
# channel reaches the read mux at the north channel through it, as do the
# clock tree and the channels' links to the north strip. Without it global
# routing overflowed over the SRAMs.
set east_lane 40.0
set sram_x [expr {floor(($core_x1 - $east_lane - $sram_width) / $site_width) * $site_width}]
set srams [lsort -command {apply {{a b} {
  regexp {\d+} [$a getName] index_a
  regexp {\d+} [$b getName] index_b
  expr {$index_a - $index_b}
}}} $srams]
set y $core_y0
set channels {}
foreach {lower upper} $srams {
  place_macro -macro_name [$lower getName] -location [list $sram_x $y] -orientation MX
  set channel_y0 [expr {$y + $sram_height}]
  set channel_y1 [expr {$channel_y0 + $channel}]
  lappend channels [list $channel_y0 $channel_y1]
  place_macro -macro_name [$upper getName] -location [list $sram_x $channel_y1] -orientation R0
  set y [expr {$channel_y1 + $sram_height + $back_gap}]
  foreach inst [list $lower $upper] { $inst setPlacementStatus FIRM }
}
set column_top [expr {$y - $back_gap}]

# keep-out around every SRAM; the rows under it go too
set halo 5.0
foreach inst $srams {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / 1e3 - $halo}] [expr {[$box yMin] / 1e3 - $halo}] \
    [expr {[$box xMax] / 1e3 + $halo}] [expr {[$box yMax] / 1e3 + $halo}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: CPRI on the west edge, the rest on the east, downlink at its north end
set die_y1 [expr {$core_y1 + $margin_y}]
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_name $port] }
  return [lsort -dictionary $names]
}
proc pin_region {side y0 y1 pattern} {
  set_io_pin_constraint -pin_names [port_names $pattern] -region $side:[format %.2f $y0]-[format %.2f $y1] -group -order
}
set middle [expr {$die_y1 / 2}]
pin_region left [expr {$middle - 60}] [expr {$middle + 60}] {cpri_rx_*}
pin_region left [expr {$middle - 180}] [expr {$middle - 70}] {cpri_tx_*}

lassign [lindex $channels 0] south_y0 south_y1
lassign [lindex $channels 1] north_y0 north_y1
pin_region right [expr {$south_y0 + $halo}] [expr {$south_y1 - $halo}] {ul_wr_frame* ul_sync mbist_* test_mode scan_en scan_in* scan_out* clk rst_n}
pin_region right [expr {$north_y0 + $halo}] [expr {$north_y1 - $halo}] {ul_rd_*}
set strip_y0 [expr {$column_top + $halo}]
set strip_split [expr {($strip_y0 + $die_y1) / 2}]
pin_region right $strip_y0 [expr {$strip_split - 1}] {cfg_* sts_*}
pin_region right $strip_split [expr {$die_y1 - 2}] {dl_*}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_pitch -corner_avoidance 2

write_stage 2_floorplan
report_design_area
