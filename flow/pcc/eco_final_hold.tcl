source flow/pcc/setup.tcl
source flow/lib/reports.tcl
source flow/lib/routed.tcl

# Hold at ff on the extraction of the last fixes, one mode a session. Shift
# mode times the pin clocks together, and the earlier clk_tx registers
# above the band (the copied root) took the clk_tx to clk_half synchronizer
# paths to -0.08 ns at ff and -0.10 ns at tt in one try. Hold buffers add
# more delay at tt than at ff, so the margin at ff covers both.
set mode $::env(MODE)
set source $build/$::env(SOURCE).odb
set target $build/$::env(TARGET).odb

stage::open $source $views ff
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
set block [ord::get_db_block]
checks::read_constraints constraints/pcc_$mode.sdc $reports/sdc_read_eco_final_hold_$mode.txt
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

set spef $build/eco_final_hold_$mode.spef
exec env DATABASE=$source CORNER=ff SPEF=$spef openroad -no_init -threads 4 -exit \
  -log $build/logs/extract_eco_final_hold_$mode.log flow/pcc/extract.tcl > /dev/null
estimate_parasitics -placement
read_spef $spef

set cells_before [cell_states $block]
set pins_before [net_pins $block]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_eco_final_${mode}_before.txt
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco final hold: %s at ff, worst hold %.3f ns" $mode $worst]
if {$worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  place_changed_cells $block $cells_before $views
  route_and_check $block $pins_before $cells_before $reports eco_final_hold_$mode
}
stage::save $target
