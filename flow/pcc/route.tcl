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
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $::route_max_wire_length
  set_case_analysis 0 [get_ports test_mode]
}

# Longest wire between repeaters. The estimate spreads a wire over met1 to
# met4 (0.53 ohm/um), but the long nets of the band run in the channels on
# met2 and met1 (0.89 ohm/um) and are routed up to 1.5 times their length.
# Nearly all of the slew pins of run sign 7 lie on 324 nets whose loads sit
# 460 to 1,660 um from one repeater, 253 of them without a detour: net39099
# (buf_16, 1,143 um apart, 1,527 um routed, 93% on met1 and met2) has
# 1.27 kohm and 317 fF, 0.42 ns at its driver and 1.11 ns at its far load.
# At 600 um, such a piece has about 0.7 kohm and 0.18 pF routed.
set route_max_wire_length 600

# The slew margin of this stage's design repair. An a222oi_1 has no
# stronger twin and gives 0.40 ns at ss into 2.3 fF, so at the project's
# 20% (target 0.4 ns) it could meet the target only by shedding load it
# cannot shed. Design repair then strung clkbuf_1 repeaters behind it, and
# the sign-2 route database held 866 of them, 22 in a row (5 ns) on the
# worst APB read path of run sign 4. At 10% (0.45 ns) 122 were left; the
# ECO stage cuts them back.
set route_slew_margin 10

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {report} {
  tee -file $::reports/global_route_$report.txt \
    "global_route -congestion_iterations $::congestion_iterations -allow_congestion -verbose -congestion_report_file $::reports/congestion_$report.rpt"
  estimate_parasitics -global_routing
  reports::timing $::reports/timing_route_$report.txt
}
route_globally global

# repair on the correlated estimate
# The global route ends with a few tiles over capacity at the spine's top
# mouth (overflow 44 of 2.6 million, met3). Repair in an incremental
# routing session stopped on them (GRT-0232), and with congestion allowed
# it routed every repaired net again through the congestion passes, for
# minutes a net. Slew, capacitance and setup are therefore repaired on the
# placement estimate with wire RC correlated with extraction, and the block
# is routed globally again afterwards. The margins cover the step to
# extraction: in sign 1, SRAM dout1 nets that met the 27.6 fF limit on an
# estimate came to 31.6 fF.
estimate_parasitics -placement
design_repair $route_slew_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
source $views/npc_padding.tcl
detailed_placement
stage::connect_supplies
route_globally repaired

# antennas
# Layer changes first, diodes only where a net still breaks the rule. The
# SRAM view carries a gate area on its inputs, so nets that end on the
# macros are repaired too. In one pass at a 30% margin, sign 1 took about
# 5,000 diodes, whose load put 3,700 pins over the slew limit.
repair_antennas -jumper_only -iterations 3 -ratio_margin $jumper_margin -allow_congestion
repair_antennas -diode_only -iterations 3 -ratio_margin $diode_margin -allow_congestion
check_placement -verbose
stage::connect_supplies

# design repair after the diodes
estimate_parasitics -placement
design_repair $route_slew_margin $cap_margin
source $views/npc_padding.tcl
detailed_placement
stage::connect_supplies
route_globally antenna

# detailed route
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
write_db $build/route_global.odb
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
stage::save $build/route.odb
