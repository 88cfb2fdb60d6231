source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set top pcc
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pcc"}]
set views $build/views
set sdc constraints/pcc_func.sdc
set asynchronous_inputs {rst_n rst_tx_n presetn}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# floorplan
set utilization 0.45
set notch_fraction 0.40
set core_margin {19.32 19.04}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set column_gap 80.0
set spine_width 120.0
set row_pitch 517.5
set sram_halo 10.0
set grid_step 6.9
set top_edge_window {0.8 1.5}
set top_edge_offset 1.0
set write_channel_target 81.0
set mouth_depth 20.0

# pins
set pin_pitch 2.76
set horizontal_pin_layer met3
set vertical_pin_layer met2

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 54.4

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 20
set slew_margin 20
set cap_margin 20
set jumper_margin 30
set diode_margin 10

# placement
set place_density 0.55
set setup_margin 0.0
set repair_tns_percent 0

# clock tree
set hold_margin 0.05
