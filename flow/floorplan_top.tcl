source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries slow
read_verilog $out/synth.v
link_design $level
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# netlist clean-up: abc buffers go, repair_design buffers again after placement
hold_spares floorplan "because buffer removal would take their buffer and tie repair give every tied input a tie cell of its own"
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
release_spares

# placed area: the top's cells and their scan twins, the playout SRAMs and the
# four partitions at their full outline
set cell_area 0.0
set scan_area 0.0
set srams {}
set links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "fhg_link"} {
    dict set links [$inst getName] $inst
    continue
  }
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set link_master [$db findMaster fhg_link]
set link_width [expr {[$link_master getWidth] / 1e3}]
set link_height [expr {[$link_master getHeight] / 1e3}]
set link_area [expr {4 * $link_width * $link_height}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / 1e3}]
set sram_height [expr {[$sram_master getHeight] / 1e3}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Core at 52% of all of that, twice as tall as wide. It must hold the
# partition column (four outlines, three 30 um channels) and, east of the
# 25 um CPRI buffer strip and the partitions, the playout SRAM column with a
# 100 um lane to the partitions and a 40 um strip for the stream ports. The
# log gives the figures of each run.
set utilization 0.52
set strip 25.0
set link_channel 30.0
set lane 100.0
set stream_strip 40.0
set sram_channel 60.0
set back_gap 10.0
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $scan_area + $sram_area + $link_area) / $utilization}]
puts [format "floorplan: %.0f um2 at 52%% would need %.2f mm2" $core_area [expr {$core_area / 1e6}]]

# the outline is fixed at RTL freeze: 323,816 + 63,301 + 385,067 + 3,844,641 um2 at 52%
# is 8.88 mm2, and at 2:1 that is 2107.20 x 4214.70 um on the site and row grid
set core_width 2107.20
set core_height 4214.70
puts [format "floorplan: cells %.0f um2, scan twins %.0f um2, SRAMs %.0f um2, partitions %.0f um2" \
  $cell_area $scan_area $sram_area $link_area]
puts [format "floorplan: core %.2f x %.2f um, height/width %.2f" $core_width $core_height [expr {$core_height / $core_width}]]

set margin_x [expr {21 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions in one column on the west edge, u_link0 at the south, on the
# site grid and the Metal3 track grid so that their side pins meet the top's
# tracks; the channels come out a little under 30 um
set track_pitch 0.42
set link_x [expr {ceil(($core_x0 + $strip) / $site_width) * $site_width}]
set y $core_y0
foreach index {0 1 2 3} {
  set inst [dict get $links u_link$index]
  place_macro -macro_name u_link$index -location [list $link_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {floor(($y + $link_height + $link_channel) / $track_pitch) * $track_pitch}]
}
set link_column_top [expr {$y - $link_channel}]

# channels between the partitions hold no cells, the CPRI strip only buffers
set halo 5.0
foreach index {0 1 2} {
  set lower [[dict get $links u_link$index] getBBox]
  set upper [[dict get $links u_link[expr {$index + 1}]] getBBox]
  create_blockage -region [list $core_x0 [expr {[$lower yMax] / 1e3}] [expr {[$lower xMax] / 1e3 + $halo}] [expr {[$upper yMin] / 1e3}]]
}
create_blockage -soft -region [list $core_x0 $core_y0 [expr {$link_x - $halo}] $core_y1]

# playout SRAM column at mid-height against the stream strip, facing pairs
# as in the partition: lower MX, upper R0, pins into a shared channel
set sram_x [expr {floor(($core_x1 - $stream_strip - $sram_width) / $site_width) * $site_width}]
set column_height [expr {4 * $sram_height + 2 * $sram_channel + $back_gap}]
set link_east [expr {[[[dict get $links u_link0] getBBox] xMax] / 1e3}]
if {$sram_x - $link_east < $lane} {
  error [format "floorplan: %.1f um between the partitions and the playout column, less than the %.0f um lane" \
    [expr {$sram_x - $link_east}] $lane]
}
puts [format "floorplan: %.1f um lane between the partitions and the playout column" [expr {$sram_x - $link_east}]]
set y [expr {ceil(($core_y0 + ($core_height - $column_height) / 2) / $row_height) * $row_height}]
set column_bottom $y
set srams [lsort -command {apply {{a b} {
  regexp {\d+} [$a getName] index_a
  regexp {\d+} [$b getName] index_b
  expr {$index_a - $index_b}
}}} $srams]
set sram_channels {}
foreach {lower upper} $srams {
  place_macro -macro_name [$lower getName] -location [list $sram_x $y] -orientation MX
  set channel_y0 [expr {$y + $sram_height}]
  set channel_y1 [expr {$channel_y0 + $sram_channel}]
  lappend sram_channels [list $channel_y0 $channel_y1]
  place_macro -macro_name [$upper getName] -location [list $sram_x $channel_y1] -orientation R0
  set y [expr {$channel_y1 + $sram_height + $back_gap}]
  foreach inst [list $lower $upper] { $inst setPlacementStatus FIRM }
}
set column_top [expr {$y - $back_gap}]

# keep-out around every macro; the rows under them go too
foreach inst [concat $srams [dict values $links]] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / 1e3 - $halo}] [expr {[$box yMin] / 1e3 - $halo}] \
    [expr {[$box xMax] / 1e3 + $halo}] [expr {[$box yMax] / 1e3 + $halo}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# each partition clock mux stands fixed beside its partition's clk pin
foreach index {0 1 2 3} {
  set link [dict get $links u_link$index]
  set pin_box [[[$link findITerm clk] getMTerm] getBBox]
  set pin_y [expr {([lindex [$link getOrigin] 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2) / 1e3}]
  set mux_x [expr {ceil(([[$link getBBox] xMax] / 1e3 + $halo + 2) / $site_width) * $site_width}]
  set mux_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
  set mux [$block findInst u_clk_mux_link$index.u_mux]
  # orientation first: setOrient moves a placed cell's box by a row
  $mux setOrient [expr {int(round(($mux_y - $core_y0) / $row_height)) % 2 ? "MX" : "R0"}]
  $mux setLocation [expr {round($mux_x * 1000)}] [expr {round($mux_y * 1000)}]
  $mux setPlacementStatus FIRM
}

# CPRI pins straight across the strip from their partition pins
foreach index {0 1 2 3} {
  set link [dict get $links u_link$index]
  lassign [$link getOrigin] origin_x origin_y
  foreach iterm [$link getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match cpri_* $name]} continue
    set box [[$iterm getMTerm] getBBox]
    set y [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2) / 1e3}]
    place_pin -pin_name [regsub {^cpri_} $name cpri${index}_] -layer Metal3 -location [list 0 $y] \
      -pin_size {0.72 0.2} -force_to_die_boundary
  }
}

# Other pins by interface: lite north, test south, core clock and reset at
# the middle of the east edge. The streams stand on the east edge just north
# of the SRAM column, beside the packetizer and depacketizer: beside the
# column, every stream bit and the ready round trip crossed it.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_name $port] }
  return [lsort -dictionary $names]
}
set middle [expr {$die_y1 / 2}]
set_io_pin_constraint -pin_names [port_names {s_axil_* axil_*}] -region top:[expr {$die_x1 / 2}]-[expr {$die_x1 - 20}] -group -order
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out* scan_clk_*}] -region bottom:[expr {$die_x1 / 2}]-[expr {$die_x1 - 20}] -group -order
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region right:[expr {$middle - 5}]-[expr {$middle + 5}] -group -order
set_io_pin_constraint -pin_names [port_names {m_axis_ul_*}] -region right:[expr {$column_top + 10}]-[expr {$column_top + 110}] -group -order
set_io_pin_constraint -pin_names [port_names {s_axis_dl_*}] -region right:[expr {$column_top + 120}]-[expr {$column_top + 220}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 -corner_avoidance 2

write_stage 2_floorplan
report_design_area
