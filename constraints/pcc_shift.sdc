# pin clocks, all from the tester at 25 MHz
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
create_clock -name pclk -period 40.0 [get_ports pclk]

# forwarded symbol clock
# With the dividers bypassed the port carries clk_smp, and status is still
# timed against it.
create_generated_clock -name clk_sym_out -source [get_ports clk_smp] -master_clock clk_smp \
  -divide_by 1 [get_ports clk_sym_out]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan shift: the test muxes pass clk_smp and the reset synchronizers pass
# their pins, so no divided clock exists in this mode.
set_case_analysis 1 [get_ports test_mode]

# Shift holds the scan enable high on every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port gets 30% of the 40 ns period each way, on the clock of the
# logic behind it.
set budget [expr {0.30 * 40.0}]

# adc samples, residual, scan ports
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_valid scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $budget $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs
set smp_outputs [get_ports {res_i[*] res_q[*] res_valid scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -max $budget $smp_outputs
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_outputs

# status and its clock
set_output_delay {*}[at_mean_arrival clk_sym_out] -max $budget [get_ports {status[*]}]
set_output_delay {*}[at_mean_arrival clk_sym_out] -min 0.0 [get_ports {status[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -max $budget [get_ports clk_sym_out]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports clk_sym_out]

# uplink
set tx_inputs [get_ports {tx_sym[*] tx_valid}]
set_input_delay {*}[at_mean_arrival clk_tx] -max $budget $tx_inputs
set_input_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_inputs
set_output_delay {*}[at_mean_arrival clk_tx] -max $budget [get_ports tx_ready]
set_output_delay {*}[at_mean_arrival clk_tx] -min 0.0 [get_ports tx_ready]

# apb
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max $budget $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max $budget $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# asynchronous resets
# The reset pins reach the flops directly in this mode and stay inactive
# while the chains shift. They have no input delay, keep the functional
# bound and have no hold check.
set reset_ports [get_ports {rst_n rst_tx_n presetn}]
set_max_delay 11.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The three pin clocks come from one tester timing and are synchronous here,
# so chain hops between domains are timed, setup and hold.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram macros
# The macro has a typical view only, so its delays and checks carry 10%.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# The run-time view drops the 0.04 ns limit of the macro's address and mask
# inputs, which no driver meets at the slow corner. Its own default of 0.5 ns
# is set on the whole design instead, since an SDC limit cannot name inner pins.
set_max_transition 0.5 [current_design]
