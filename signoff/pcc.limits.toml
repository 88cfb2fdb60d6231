# Fengcheng-PCC: the specification's limits for the flat block pcc.
# Corners are the kit's defaults: ss_100C_1v60 (sign-off), tt_025C_1v80, ff_n40C_1v95.

kind = "block"
kit = "sky130hd"

# Ceiling of twice the planned 37,000 cells; the planned size is tracked by the project.
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: the shortest functional period.
max_delay_ns = 11.9

# Functional clocks: 84, 42, 21, 30 and 40 MHz.
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 11.904

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 23.808

[[timing.clock]]
name = ["clk_sym", "clk_sym_out"]
modes = ["func"]
period_ns = 47.616

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 33.333

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0

# Scan shift: 25 MHz on every clock pin, dividers bypassed.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# Setup 0.36 ns, hold 50 ps, in both modes.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.36]

# Functional pin timing.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Timed against the forwarded clk_sym_out.
[[timing.port]]
name = ["status*"]
modes = ["func"]
output_ns = [0.0, 19.0]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Every other port, and every port in scan shift: 30% of its clock's period each way.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: one residual per clk_smp cycle, and 21 Msym/s of uplink on a 30 MHz clk_tx.
[[goal]]
figure = "bench_smp_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sym_per_txclk"
min = 0.7

# Outline at RTL freeze: the L of the frozen netlist at the specification's starting utilization of 45%
# (bounding box 3051 x 2432 um with the 19 um core margin); the die does not grow to close timing.
[[goal]]
figure = "die_area_um2"
max = 7430000
