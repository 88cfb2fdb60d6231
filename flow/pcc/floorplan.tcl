source flow/pcc/setup.tcl

stage::read_physical $views
stage::read_libraries $views
read_verilog $build/synth.v
link_design $top
set_dont_use [kit::dont_use place]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite [kit::site]]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]

# outline
# The band of four SRAM columns sets the core width. The height follows from
# the utilization on the L. Taps stand in a checkerboard, one site every two
# tap distances in each row outside the band.
set core_width [expr {4 * $sram_width + 2 * $column_gap + $spine_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set tap_share [expr {$site_width / (2 * [kit::tap_distance])}]
set band_area [expr {(4 * $sram_width + 2 * $column_gap + $spine_width) * (2 * $sram_height + $row_pitch - $sram_height + $write_channel_target + $sram_halo)}]
set l_area [expr {($cell_area + $macro_area - $tap_share * $band_area) / ($utilization - $tap_share)}]
set core_height [expr {$l_area / ((1 - $notch_fraction * $notch_fraction) * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set notch_x [expr {round((1 - $notch_fraction) * $core_width / $site_width) * $site_width}]
set notch_y [expr {round((1 - $notch_fraction) * $core_height / $row_height) * $row_height}]

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set outline [list \
  0 0 $die_width 0 \
  $die_width [expr {$notch_y + 2 * $margin_y}] \
  [expr {$notch_x + 2 * $margin_x}] [expr {$notch_y + 2 * $margin_y}] \
  [expr {$notch_x + 2 * $margin_x}] $die_height \
  0 $die_height]
set core [list \
  $margin_x $margin_y [expr {$core_width + $margin_x}] $margin_y \
  [expr {$core_width + $margin_x}] [expr {$notch_y + $margin_y}] \
  [expr {$notch_x + $margin_x}] [expr {$notch_y + $margin_y}] \
  [expr {$notch_x + $margin_x}] [expr {$core_height + $margin_y}] \
  $margin_x [expr {$core_height + $margin_y}]]
initialize_floorplan -site [kit::site] -die_area $outline -core_area $core
make_tracks

# The grid generator leaves out the met1 rail that lies on the notch's
# horizontal edge, which strands the cells of the row below it. That row ends
# at the notch's vertical edge instead.
set edge_y [expr {round(($notch_y + $margin_y) * $dbu)}]
set edge_x [expr {round(($notch_x + $margin_x) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $edge_y || [$box xMax] <= $edge_x} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($edge_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
}

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f mm, notch at %.2f, %.2f mm" \
  $cell_area $macro_area [expr {$core_width / 1000}] [expr {$core_height / 1000}] \
  [expr {$notch_x / 1000}] [expr {$notch_y / 1000}]]

# sram band
# Bank k sits in row k / 4 (0 at the south) and column k % 4. Columns 1 and 2
# are R0 and columns 3 and 4 mirrored, so every read port faces the spine.
# The rows are lifted until their top edges lie just above the 6.9 um grid.
set column_x [list 0.0 \
  [expr {$sram_width + $column_gap}] \
  [expr {2 * $sram_width + $column_gap + $spine_width}] \
  [expr {3 * $sram_width + 2 * $column_gap + $spine_width}]]
set grid_lines [expr {round(($write_channel_target + $sram_height - $top_edge_offset) / $grid_step)}]
set bottom_row_y [expr {$grid_lines * $grid_step + $top_edge_offset - $sram_height}]
set row_y [list $bottom_row_y [expr {$bottom_row_y + $row_pitch}]]

foreach inst $macros {
  regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  set x [expr {$margin_x + [lindex $column_x $column]}]
  set y [expr {$margin_y + [lindex $row_y $row]}]
  set orientation [expr {$column < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# halos and taps
tapcell -distance [kit::tap_distance] -tapcell_master [kit::tap_cell] \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# channel mouths
# Soft blockages keep global placement out of the vertical channels and their
# mouths, which carry the buses. Repair buffers may still go there.
set band_bottom [expr {$margin_y + [lindex $row_y 0] - $mouth_depth}]
set band_top [expr {$margin_y + [lindex $row_y 1] + $sram_height + $mouth_depth}]
foreach {left width} [list \
    [expr {$sram_width}] $column_gap \
    [expr {2 * $sram_width + $column_gap}] $spine_width \
    [expr {3 * $sram_width + $column_gap + $spine_width}] $column_gap] {
  create_blockage -region [list [expr {$margin_x + $left}] $band_bottom \
    [expr {$margin_x + $left + $width}] $band_top] -soft
}

# row channel
# A soft blockage keeps global placement out of the channel between the
# rows, which carries the bottom row's read data and the top row's buses.
# Without it the placer spread interpolator logic along the channel and its
# nets crossed the macros.
create_blockage -region [list $margin_x [expr {$margin_y + [lindex $row_y 0] + $sram_height}] \
  [expr {$margin_x + $core_width}] [expr {$margin_y + [lindex $row_y 1]}]] -soft

# pins
source flow/lib/pins.tcl
set spine_x [expr {$margin_x + [lindex $column_x 1] + $sram_width + $spine_width / 2}]
set apb_x [expr {$margin_x + [lindex $column_x 2] + $sram_width + $column_gap / 2}]
set corner_x [expr {2 * $margin_x + $notch_x}]
set corner_y [expr {2 * $margin_y + $notch_y}]

pins::row west $vertical_pin_layer $horizontal_pin_layer 0.0 $corner_y $pin_pitch \
  [concat smp_valid [pins::bus smp_i 10] [pins::bus smp_q 10]]
pins::row notch_vertical $vertical_pin_layer $horizontal_pin_layer $corner_x [expr {$corner_y + 120.0}] $pin_pitch \
  [concat [pins::bus res_i 12] [pins::bus res_q 12] res_valid]
pins::row notch_horizontal $vertical_pin_layer $horizontal_pin_layer [expr {$corner_x + 70.0}] $corner_y $pin_pitch \
  [concat clk_sym_out [pins::bus status 32]]

# clk_smp enters at the notch's inner corner, near the clock centre, and
# 60 um from clk_sym_out, so that the two clocks do not run side by side
pins::row notch_vertical $vertical_pin_layer $horizontal_pin_layer $corner_x [expr {$corner_y + 40.0}] $pin_pitch clk_smp
pins::row south $vertical_pin_layer $horizontal_pin_layer $spine_x 0.0 $pin_pitch \
  [concat [pins::bus scan_in 8] scan_en test_mode rst_n clk_tx rst_tx_n tx_valid [pins::bus tx_sym 4] tx_ready [pins::bus scan_out 8]] \
  clk_tx
pins::row south $vertical_pin_layer $horizontal_pin_layer $apb_x 0.0 $pin_pitch \
  [concat [pins::bus paddr 12] psel penable pwrite presetn pclk [pins::bus pwdata 32] [pins::bus prdata 32] pready pslverr] \
  pclk
pins::check_all_placed

# power grid
source flow/pcc/pdn.tcl

checks::macros {R0 MY}
checks::supplies {VDD VSS}

stage::save $build/floorplan.odb
