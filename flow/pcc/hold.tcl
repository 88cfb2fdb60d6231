source flow/pcc/setup.tcl
source flow/lib/reports.tcl

# One corner a session: ff first, then ss on its result.
set corner $::env(CORNER)
set source [expr {$corner eq "ff" ? "$build/cts.odb" : "$build/hold_ff.odb"}]
set target [expr {$corner eq "ff" ? "$build/hold_ff.odb" : "$build/clock.odb"}]

stage::open $source $views $corner
set reports $build/reports
stage::wire_model $signal_layers $clock_layers
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_hold_$corner.txt
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_${corner}_before_repair.txt
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
stage::connect_supplies
checks::supplies {VDD VSS}

estimate_parasitics -placement
reports::timing $reports/timing_hold_$corner.txt
report_clock_skew > $reports/clock_skew_$corner.txt
reports::utilization $reports/utilization_clock.txt
stage::save $target
