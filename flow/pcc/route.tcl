source flow/pcc/setup.tcl
source flow/lib/reports.tcl

stage::open $build/clock.odb $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_route.txt
unset_case_analysis [get_ports scan_en]

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/global_route_final.txt \
  "global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose -congestion_report_file $reports/congestion_final.rpt"
estimate_parasitics -global_routing
reports::timing $reports/timing_route_global.txt

# repair with global-route parasitics
# Slew, capacitance and setup are repaired on the routed estimate, which is
# nearer the extracted wires than the placement estimate. Changed nets are
# routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
stage::connect_supplies
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
reports::timing $reports/timing_route_repaired.txt

# antennas
# The SRAM view carries a gate area on its inputs, so nets that end on the
# macros are repaired too. The margin leaves room for the final wires.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
stage::connect_supplies

# detailed route
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
write_db $build/route_global.odb
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
stage::save $build/route.odb
