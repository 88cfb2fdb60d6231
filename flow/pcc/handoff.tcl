source flow/pcc/setup.tcl

# One corner a session, so that each timing view carries its own corner's
# delays. The abstract, the SPEF and the netlist come with the ss session.
set corner $::env(CORNER)
set out $build/handoff
file mkdir $out

stage::open $build/final.odb $views $corner
set ::clock_tree_built 1
read_sdc $sdc

# parasitics, max rules at ss and min rules at ff
set rules [expr {$corner eq "ss" ? "max" : "min"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $out/pcc_$corner.spef
read_spef $out/pcc_$corner.spef

# timing view of the block in functional mode
write_timing_model -library_name pcc_$corner -cell_name pcc $out/pcc_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/pcc.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/pcc.v
}
