# pin clocks
create_clock -name clk_smp -period 11.904 [get_ports clk_smp]
create_clock -name clk_tx -period 33.333 [get_ports clk_tx]
create_clock -name pclk -period 25.000 [get_ports pclk]

# divided clocks
set half_mux [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *u_half_mux/u_cell]
set sym_mux [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *u_sym_mux/u_cell]
set half_root [get_pins -of_objects $half_mux -filter "direction == output"]
set sym_root [get_pins -of_objects $sym_mux -filter "direction == output"]

# clk_half and clk_sym are defined on the test mux outputs, not on the divider
# flops, so the trees start at one pin in both modes and the divider's
# clock-to-output counts in their latency.
create_generated_clock -name clk_half -source [get_ports clk_smp] -master_clock clk_smp \
  -divide_by 2 $half_root
create_generated_clock -name clk_sym -source [get_ports clk_smp] -master_clock clk_smp \
  -divide_by 4 $sym_root

# forwarded symbol clock
# The status port is timed against the clock that leaves beside it.
create_generated_clock -name clk_sym_out -source $sym_root -master_clock clk_sym \
  -divide_by 1 [get_ports clk_sym_out]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode: the test muxes pass the dividers.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# adc samples and residual
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 5.4 $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs
set res_outputs [get_ports {res_i[*] res_q[*] res_valid}]
set_output_delay {*}[at_mean_arrival clk_smp] -max 6.0 $res_outputs
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $res_outputs

# forwarded symbol clock and status
# The clock leaves as data of clk_sym, so its own port keeps the default
# budget of 30% of the period and is not left unconstrained.
set sym_out_budget [expr {0.30 * 47.616}]
set_output_delay {*}[at_mean_arrival clk_sym] -max $sym_out_budget [get_ports clk_sym_out]
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports clk_sym_out]
set_output_delay {*}[at_mean_arrival clk_sym_out] -max 19.0 [get_ports {status[*]}]
set_output_delay {*}[at_mean_arrival clk_sym_out] -min 0.0 [get_ports {status[*]}]

# uplink
set tx_inputs [get_ports {tx_sym[*] tx_valid}]
set_input_delay {*}[at_mean_arrival clk_tx] -max 15.0 $tx_inputs
set_input_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_inputs
set_output_delay {*}[at_mean_arrival clk_tx] -max 15.0 [get_ports tx_ready]
set_output_delay {*}[at_mean_arrival clk_tx] -min 0.0 [get_ports tx_ready]

# apb
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 11.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 11.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# scan ports, idle in this mode
set scan_budget [expr {0.30 * 11.904}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# Each reset is asserted asynchronously and released through a synchronizer
# in every domain that it clears, so its pin has no clock and no input delay.
# The delay from the pin to the synchronizers is bounded and its hold check
# cut.
set reset_ports [get_ports {rst_n rst_tx_n presetn}]
set_max_delay 11.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings with clk_tx and pclk
# clk_tx and pclk are asynchronous to the core clocks and to each other. Every
# crossing goes through a synchronizer, a Gray-coded pointer or a toggle
# handshake, so it is bounded to the shortest functional period and its hold
# check is cut. clk_smp, clk_half and clk_sym stay fully timed among themselves.
set core_clocks [get_clocks {clk_smp clk_half clk_sym}]
set_max_delay 11.9 -ignore_clock_latency -from [get_clocks clk_tx] -to [concat $core_clocks [get_clocks pclk]]
set_false_path -hold -from [get_clocks clk_tx] -to [concat $core_clocks [get_clocks pclk]]

# apb to the core and to the uplink side
set_max_delay 11.9 -ignore_clock_latency -from [get_clocks pclk] -to [concat $core_clocks [get_clocks clk_tx]]
set_false_path -hold -from [get_clocks pclk] -to [concat $core_clocks [get_clocks clk_tx]]

# core status and debug words to the apb and uplink sides
set_max_delay 11.9 -ignore_clock_latency -from $core_clocks -to [get_clocks {clk_tx pclk}]
set_false_path -hold -from $core_clocks -to [get_clocks {clk_tx pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram macros
# Read data leave on the falling edge of clk_half, as the macro's view
# states, so the read is timed over half a clk_half period with no exception.

# The macro has a typical view only, so its delays and checks carry 10%.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# The run-time view drops the 0.04 ns limit of the macro's address and mask
# inputs, which no driver meets at the slow corner. Its own default of 0.5 ns
# is set on the whole design instead, since an SDC limit cannot name inner pins.
set_max_transition 0.5 [current_design]
