source flow/pcc/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

stage::open $build/floorplan.odb $views
set reports $build/reports
file mkdir $reports

# parasitics and layers
stage::wire_model $signal_layers $clock_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# constraints, ideal clocks
checks::read_constraints $sdc $reports/sdc_read.txt

# scan flops
scan::swap_flops scan_en
checks::constrained $reports/check_setup.txt $asynchronous_inputs

# cell pairs that break npc.2 side by side
source $views/npc_padding.tcl

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
reports::timing $reports/timing_global_place.txt

# electrical repair and legal placement
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair at both corners, clocks still ideal
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose
checks::macros {R0 MY}

# scan twins and repair cells join the supply nets
stage::connect_supplies
checks::supplies {VDD VSS}

# legal placement, kept apart for debugging the reports
write_db $build/place_legal.odb

# global route for congestion
# CI skips it (CONGESTION=0) and times the placement estimate instead. The
# route stage routes again from the placed cells, so nothing later reads it.
if {![info exists ::env(CONGESTION)] || $::env(CONGESTION)} {
  tee -file $reports/global_route.txt "global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt"
  estimate_parasitics -global_routing
}

reports::timing $reports/timing.txt
reports::utilization $reports/utilization.txt
stage::save $build/place.odb
write_def $build/place.def
