include = "signoff/pcc.limits.toml"
design = "design.json"

# 45,000 cells and eight SRAMs on 6 mm2: every tool gets four times its time-out
patience = 4

# the build and the database judged; an earlier stage or another build can
# stand in while the flow is worked on
[vars]
build = "build/pcc"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

# logic power at tt on the workload, 15% below release 1.1's 47.9 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 40.7

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# lockup latches of the scan stage
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins two scan flops of different clocks in one chain, open while the launching clock is low"

# SRAM address and mask inputs
[[timing.macro_pin]]
name = ["gen_bank*.u_sram/u_macro/addr0*", "gen_bank*.u_sram/u_macro/addr1*", "gen_bank*.u_sram/u_macro/wmask0*"]
reason = "the macro's view asks for a 0.04 ns transition, which no sky130hd driver gives at the slow corner; the SDC holds these pins to 0.5 ns"

# clock-domain crossings, from the netlist's search
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_reg", "u_apb.request_reg", "u_hbuf_wr.wp_gray[*]_reg"]
reason = "toggle request and acknowledge of the apb handshakes and the Gray-coded write pointer, each through a two-flop synchronizer; the read side takes FULL and the written count from the synchronized pointer alone"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_tx_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl[*]_reg", "u_apb.delay[*]_reg", "u_apb.gain[*]_reg", "u_apb.map[*]_reg", "u_apb.tap[*]_reg", "u_apb.lock[*]_reg", "u_apb.tinit[*]_reg", "u_apb.tstep[*]_reg", "u_apb.cinit[*]_reg", "u_apb.cfreq[*]_reg", "u_apb.slip[*]_reg", "u_apb.operation[*]_reg", "u_apb.debug_address[*]_reg"]
reason = "apb shadow registers, held while the toggle request crosses; the core loads them when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_*", "u_apb.debug_word[*]_reg", "u_apb.debug_refused_reg"]
reason = "status snapshots and the debug word, held while the toggle acknowledge crosses; the apb side reads them when the synchronized acknowledge changes"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs follow the last flop of each chain and are read only by the tester in shift mode"

# register arrays whose flops synthesis names apart from the RTL's indices
[[retimed]]
registers = ["u_eq.delta_re", "u_eq.delta_im", "u_eq.tap_re", "u_eq.tap_im", "u_eq.gradient_re", "u_eq.gradient_im", "u_eq.w_re", "u_eq.w_im", "u_eq.weight_re", "u_eq.weight_im", "u_eq.echo_sum_re", "u_eq.echo_sum_im", "u_eq.res_square", "u_eq.smp_square", "u_interp.product_i", "u_interp.product_q", "u_interp.partial_i", "u_interp.partial_q"]
reason = "the synthesis front end keeps each of these unpacked arrays as one vector with the elements in another order, and merges equal sign bits, so their flops do not match the RTL's register names bit for bit; equiv proves the final netlist against the synthesised one"

# bad inputs of the own checks
# Each is planted in a copy of the project and its build; the check passes
# on the clean copy and fails here with the message given.
[[fault]]
patch = "tests/faults/loop_latency/late_step.patch"
command = "env OUT=$build/checks/fault_loop_latency python3 scripts/loop_latency.py"
says = "carrier loop latency 20"

[[fault]]
patch = "tests/faults/four_state/pslverr_no_reset.patch"
command = "python3 scripts/four_state.py --out $build/checks/fault_four_state"
says = "unknown pready, pslverr"

[[fault]]
name = "grown_logic"
build = "env DATABASE=$build/floorplan.odb FAULT=tests/faults/utilization/grown_logic.tcl openroad -no_init -exit tests/faults/plant.tcl"
command = "env DATABASE=$build/floorplan.odb FLOW_REPORT= OUT=$build/checks/fault_utilization BUILD=$build openroad -no_init -threads 4 -exit scripts/check_utilization.tcl"
says = "not within"
needs = ["$build/floorplan.odb"]

[[fault]]
name = "delayed_sram_clock"
build = "env DATABASE=$build/final.odb FAULT=tests/faults/clock/delayed_sram_clock.tcl openroad -no_init -exit tests/faults/plant.tcl"
command = "env DATABASE=$build/final.odb MODE=func CORNER=ss JUDGE=clk_half:skew OUT=$build/checks/fault_clock BUILD=$build openroad -no_init -threads 4 -exit scripts/clock_figures.tcl"
says = "clk_half skew"
needs = ["$build/final.odb"]

[[fault]]
name = "cut_link"
build = "python3 tests/faults/scan_shift/cut_link.py $build/final.v $build/final.v"
command = "python3 scripts/scan_shift.py --netlist $build/final.v --out $build/checks/fault_scan_cut"
says = "breaks after"
needs = ["$build/final.v"]
release = true

[[fault]]
name = "enable_stuck"
build = "python3 tests/faults/scan_shift/enable_stuck.py $build/final.v $build/final.v"
command = "python3 scripts/scan_shift.py --netlist $build/final.v --out $build/checks/fault_scan_enable"
says = "mismatch chain"
needs = ["$build/final.v"]
release = true

[[fault]]
name = "sram_flipped"
build = "env DATABASE=$build/place.odb FAULT=tests/faults/sram_flipped.tcl openroad -no_init -exit tests/faults/plant.tcl"
command = "env DATABASE=$build/place.odb BUILD=$build openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl"
says = "column 3 needs MY"
needs = ["$build/place.odb"]

[[fault]]
name = "sram_off_grid"
build = "env DATABASE=$build/place.odb FAULT=tests/faults/sram_off_grid.tcl openroad -no_init -exit tests/faults/plant.tcl"
command = "env DATABASE=$build/place.odb BUILD=$build openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl"
says = "above the 6.9 um grid"
needs = ["$build/place.odb"]

[[fault]]
name = "covered_notch"
build = "tclsh tests/faults/views/covered_notch.tcl $build/handoff/pcc.lef $build/handoff/pcc.lef"
command = "env BUILD=$build THREADS=4 openroad -no_init -threads 4 -exit scripts/check_lef.tcl"
says = "is not the die's outline"
release = true

[[fault]]
name = "mean_arrival_left"
build = "tclsh tests/faults/views/mean_arrival_left.tcl constraints/pcc_func.sdc constraints/pcc_func.sdc"
command = "env MODE=func OUT=$build/checks/fault_sdc BUILD=$build THREADS=4 openroad -no_init -threads 4 -exit flow/handoff_sdc.tcl"
says = "'mean_clock_arrival' is left in"
release = true

[[fault]]
name = "late_residual"
build = "tclsh tests/faults/views/late_residual.tcl $build/handoff/pcc_ss.lib $build/handoff/pcc_ss.lib"
command = "env BUILD=$build OUT=$build/checks/fault_liberty THREADS=4 openroad -no_init -threads 4 -exit scripts/check_liberty.tcl"
says = "res_valid rise: output from the rising edge of clk_smp"
needs = ["$build/handoff/pcc_ss.spef"]
release = true

# committed hand-off views, each equal to the one that make handoff builds
[[rebuilt]]
committed = "views/pcc.lef"
built = "$build/handoff/pcc.lef"

[[rebuilt]]
committed = "views/pcc_*.lib"
built = "$build/handoff/pcc_*.lib"
