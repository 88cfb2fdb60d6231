source flow/pcc/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

stage::open $build/place.odb $views
set reports $build/reports
stage::wire_model $signal_layers $clock_layers
checks::read_constraints $sdc $reports/sdc_read_scan.txt

# chains
# The uplink and apb flops lead, so each of their small domains sits in one
# chain, and the core clocks follow in tree order.
scan::stitch 8 {scan_in[%d]} {scan_out[%d]} {pclk clk_tx clk_sym clk_half clk_smp} 40000 $reports/scan_chains.txt

# port buffers
# Every port that switches gets its own buffer next to the pin. The resizer
# skips the test inputs, which are held by case analysis in the flow.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {scan_en test_mode} {
  scan::input_buffer [ord::get_db_block] $port ${port}_buffer
}

# The forwarded clock keeps its own clock buffer alone on its port.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_sym_out] getNet]
foreach term [$port_net getITerms] {
  set buffer [$term getInst]
  set inner [[$buffer findITerm A] getNet]
  [$block findBTerm clk_sym_out] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $port_net
  [$block findBTerm clk_sym_out] connect $inner
  break
}

# legal placement of the latches and buffers
source $views/npc_padding.tcl
detailed_placement
check_placement -verbose
stage::connect_supplies
checks::supplies {VDD VSS}

stage::save $build/scan.odb
write_verilog $build/scan.v
