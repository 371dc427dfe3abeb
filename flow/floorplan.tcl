# Floorplan and pad ring

source [file join [file dirname [info script]] lib setup.tcl]
set start [clock seconds]

# Read the netlist
read_views
read_libraries
read_verilog $netlist
link_design $top
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure a master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Size the pad ring, pad-limited on the sides with a 5 um filler between pads
set seal_ring_offset 70.0
set io_offset [expr {[lindex [master_size bondpad_70x70] 1] + $seal_ring_offset}]
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
set pad_pitch [expr {$pad_width + 5.0}]
set die_height [expr {2 * ($io_offset + $pad_depth) + 16 * $pad_pitch}]

# Lay out the macro rows
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] macro_width macro_height
set clock_channel 100.0
set south_gap 60.0
set row_length [expr {3 * $macro_width + $clock_channel + $south_gap}]
set north_gap [expr {($row_length - 3 * $macro_width) / 2}]
set outbuf_gap 60.0
set formatter_band 60.0
set min_core_width [expr {$row_length + $outbuf_gap + $macro_height + $formatter_band}]

# Take the outline derived in the specification's floorplan section. The die
# is frozen since the RTL freeze. The core keeps its width and is 296 rows
# high, 52% of it for release 1.2's netlist, centred between the pad rows to
# within a row. Both are stated values, not sized from this netlist's area,
# so a netlist a few cells larger cannot move them.
set site_width 0.48
set row_height 3.78
set core_ring_band 70.0
set die_width 3306.0
set core_x0 390.24
set core_y0 442.26
set core_width 2525.76
set core_height 1118.88
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# Stop on an outline that the pad ring or the macro rows cannot take
if {abs($die_height - 2000.0) > 0.005} {
  utl::error FLW 15 [format "The pad ring needs a die %.2f um high, the frozen outline has 2000 um." $die_height]
}
if {$core_width < $min_core_width} {
  utl::error FLW 16 [format "The macro rows need a core %.2f um wide, the stated core has %.2f um." $min_core_width $core_width]
}
utl::info FLW 10 [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
utl::info FLW 11 [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]
utl::info FLW 12 [format "Starting utilization %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Take the core as the rows left it
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Align the lower tracks with the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad order, north to south on the sides and west to east on the edges
set west_pads {
  u_sup_w0_vdd
  u_pad_adc_data_11 u_pad_adc_data_10 u_pad_adc_data_9
  u_pad_adc_data_8 u_pad_adc_data_7 u_pad_adc_data_6
  u_pad_adc_clk u_pad_adc_ovr
  u_pad_adc_data_5 u_pad_adc_data_4 u_pad_adc_data_3
  u_pad_adc_data_2 u_pad_adc_data_1 u_pad_adc_data_0
  u_sup_w15_vss
}
set east_pads {
  u_sup_e0_iovdd u_sup_e1_iovss
  u_pad_out_data_7 u_pad_out_data_6 u_pad_out_data_5 u_pad_out_data_4
  u_pad_out_valid u_pad_out_clk u_pad_out_sos
  u_pad_out_data_3 u_pad_out_data_2 u_pad_out_data_1 u_pad_out_data_0
  u_sup_e13_iovdd u_sup_e14_iovss u_sup_e15_vss
}
set south_pads {
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_en
  u_pad_test_mode u_pad_rst_n u_pad_clk u_sup_s7_vdd
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_irq u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2
}
set north_pads {}
foreach position {0 4 8 12} {
  lappend north_pads u_sup_n${position}_vdd u_sup_n[expr {$position + 1}]_vss \
    u_sup_n[expr {$position + 2}]_iovdd u_sup_n[expr {$position + 3}]_iovss
}

# Resolve each pad to its kit cell
proc pad_cells {names} {
  return [lmap name $names {[pad_cell $name] getName}]
}

# Connect the pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows inside the bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Place west and east pads evenly, listed south to north
place_pads -row IO_WEST [lreverse [pad_cells $west_pads]]
place_pads -row IO_EAST [lreverse [pad_cells $east_pads]]
place_pads -row IO_NORTH [pad_cells $north_pads]

# Center the clock pad on the channel between L4 and HIST, the rest of the south edge on the same pitch
set channel_center [expr {$core_x0 + $macro_width + $clock_channel / 2}]
set clock_index [lsearch $south_pads u_pad_clk]
set index 0
foreach cell [pad_cells $south_pads] {
  set center [expr {$channel_center + ($index - $clock_index) * $pad_pitch}]
  # Give the pad's west edge, which is what -location takes on this row
  place_pad -row IO_SOUTH -location [expr {$center - $pad_width / 2}] $cell
  incr index
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put a bond pad with its terminal on every pad, outside the pad cell
set all_pads [pad_cells [concat $west_pads $east_pads $south_pads $north_pads]]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $all_pads
remove_io_rows

# Place the macro rows flush with the core edges
set north_y [expr {$core_y1 - $macro_height}]
set north_row {
  u_core.u_tree.u_l3.u_ram.u_macro
  u_core.u_tree.u_l5.u_ram.u_macro
  u_core.u_eq.u_tape.u_macro
}
set south_row {
  u_core.u_tree.u_l4.u_ram.u_macro
  u_core.u_eq.u_hist.u_macro
  u_core.u_eq.u_tapo.u_macro
}
set north_x [list $core_x0 \
  [expr {$core_x0 + $macro_width + $north_gap}] \
  [expr {$core_x0 + 2 * ($macro_width + $north_gap)}]]
set south_x [list $core_x0 \
  [expr {$core_x0 + $macro_width + $clock_channel}] \
  [expr {$core_x0 + 2 * $macro_width + $clock_channel + $south_gap}]]

# Place a macro with its outline's lower left corner at x y, fixed
proc place_block {name x y orientation} {
  set inst [find_instance $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 13 [format "%s %s at (%.2f, %.2f) (%.2f, %.2f)" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

foreach name $north_row x $north_x {
  place_block $name $x $north_y R0
}
foreach name $south_row x $south_x {
  place_block $name $x $core_y0 MX
}

# Stand OUTBUF upright east of the rows, pins facing east
set outbuf_x [expr {$core_x0 + $row_length + $outbuf_gap}]
set outbuf_y [expr {round(($core_y0 + $core_y1 - $macro_width) / 2 / 0.42) * 0.42}]
place_block u_core.u_fmt.u_outbuf.u_macro $outbuf_x $outbuf_y R90

# Put TRAIN in the middle of the equalizer band, where the slicer sits
set train [find_instance u_core.u_eq.u_slicer.u_train.u_macro]
set train_width [expr {double([[$train getMaster] getWidth]) / $dbu}]
set train_height [expr {double([[$train getMaster] getHeight]) / $dbu}]
set eq_center [expr {[lindex $south_x 2] + $macro_width / 2}]
set train_y [expr {round(($core_y0 + $core_y1 - $train_height) / 2 / 0.42) * 0.42}]
place_block [$train getName] [expr {$eq_center - $train_width / 2}] $train_y R0

# Cut rows under the macros with a halo around them
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Cap density in the gaps between macros of a row
set gap_density 30
for {set i 0} {$i < 2} {incr i} {
  set x0 [expr {[lindex $north_x $i] + $macro_width}]
  set x1 [lindex $north_x [expr {$i + 1}]]
  create_blockage -region [list $x0 $north_y $x1 $core_y1] -max_density $gap_density
  set x0 [expr {[lindex $south_x $i] + $macro_width}]
  set x1 [lindex $south_x [expr {$i + 1}]]
  create_blockage -region [list $x0 $core_y0 $x1 [expr {$core_y0 + $macro_height}]] \
    -max_density $gap_density
}

# Connect the core supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

report_design_area
save_stage 2_1_floorplan
stage_done floorplan $start
