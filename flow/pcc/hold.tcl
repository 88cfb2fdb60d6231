source flow/pcc/setup.tcl
source flow/lib/reports.tcl

# One mode and corner a session, each on the last one's result: functional
# then shift at ff, then both at ss. In shift mode the pin clocks are timed
# together, and a scan flop checks hold on D whatever its enable, so the
# functional crossings from clk_tx and pclk need hold repair there too.
set corner $::env(CORNER)
set mode $::env(MODE)
set source $build/$::env(SOURCE).odb
set target $build/$::env(TARGET).odb

stage::open $source $views $corner
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set ::clock_tree_built 1
checks::read_constraints constraints/pcc_$mode.sdc $reports/sdc_read_hold_${mode}_$corner.txt
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_${mode}_${corner}_before_repair.txt
repair_timing -hold -hold_margin $hold_margin
source $views/npc_padding.tcl
detailed_placement
check_placement -verbose
stage::connect_supplies
checks::supplies {VDD VSS}

estimate_parasitics -placement
reports::timing $reports/timing_hold_${mode}_$corner.txt
report_clock_skew > $reports/clock_skew_${mode}_$corner.txt
reports::utilization $reports/utilization_clock.txt
stage::save $target
