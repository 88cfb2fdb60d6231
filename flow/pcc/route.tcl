source flow/pcc/setup.tcl
source flow/lib/reports.tcl

stage::open $build/clock.odb $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_route.txt
unset_case_analysis [get_ports scan_en]

# The functional SDC holds test_mode, so the resizer skips the nets behind
# it. Sign 1 left 5.1 ns transitions on the SRAM wrappers' test-mode nets.
# Design repair lifts the case analysis and sets it again afterwards.
proc design_repair {slew_margin cap_margin} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
}

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/global_route_final.txt \
  "global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose -congestion_report_file $reports/congestion_final.rpt"
estimate_parasitics -global_routing
reports::timing $reports/timing_route_global.txt

# repair with global-route parasitics
# The first global route ends with a few tiles over capacity at the
# spine's top mouth (overflow 44 of 2.6 million, met3). The resizer's own
# incremental routes stop on them (GRT-0232) unless congestion is allowed
# for the whole incremental session, and with congestion allowed each of
# them runs the congestion iterations again, minutes a net. The session
# therefore allows congestion with no extra iterations, and the detailed
# router, whose tracks are finer than the global tiles, takes the tiles.
# Slew, capacitance and setup are repaired on the routed estimate, which is
# nearer the extracted wires than the placement estimate. The margins cover
# the rest of the way to extraction: in sign 1, SRAM dout1 nets that met
# the 27.6 fF limit here came to 31.6 fF. Changed nets are routed again
# incrementally.
global_route -start_incremental
grt::set_allow_congestion 1
grt::set_congestion_iterations 0
design_repair $slew_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
source $views/npc_padding.tcl
detailed_placement
stage::connect_supplies
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
reports::timing $reports/timing_route_repaired.txt

# antennas
# Layer changes first, diodes only where a net still breaks the rule. The
# SRAM view carries a gate area on its inputs, so nets that end on the
# macros are repaired too. In one pass at a 30% margin, sign 1 took about
# 5,000 diodes, whose load put 3,700 pins over the slew limit.
repair_antennas -jumper_only -iterations 3 -ratio_margin $jumper_margin
repair_antennas -diode_only -iterations 3 -ratio_margin $diode_margin
check_placement -verbose
stage::connect_supplies

# design repair after the diodes
estimate_parasitics -global_routing
global_route -start_incremental
grt::set_allow_congestion 1
grt::set_congestion_iterations 0
design_repair $slew_margin $cap_margin
source $views/npc_padding.tcl
detailed_placement
stage::connect_supplies
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_antenna.rpt
estimate_parasitics -global_routing
reports::timing $reports/timing_route_antenna.txt

# detailed route
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
write_db $build/route_global.odb
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
stage::save $build/route.odb
