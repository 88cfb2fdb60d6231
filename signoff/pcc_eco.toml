include = "signoff/pcc.limits.toml"

# the functional ECO of release 1.2: the patched sources and the ECO's
# database, made by make eco-signoff after the release's make signoff
design = "$build/design.json"
patience = 4

[vars]
build = "build/pcc_eco"
release = "build/pcc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Only the timing detector's midpoint changes. Pins, outline and ports stay,
# and every cell of the release keeps its place but those listed.
[frozen]
start = "$release/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except list, written by flow/eco_frozen.py from the ECO stage's change list
except = [
  # removed: dead gates of the changed registers' old cones, swept (90)
  "u_det/_3250_",
  "u_det/_3251_",
  "u_det/_3252_",
  "u_det/_3254_",
  "u_det/_3255_",
  "u_det/_3256_",
  "u_det/_3257_",
  "u_det/_3258_",
  "u_det/_3259_",
  "u_det/_3260_",
  "u_det/_3261_",
  "u_det/_3262_",
  "u_det/_3263_",
  "u_det/_3265_",
  "u_det/_3266_",
  "u_det/_3267_",
  "u_det/_3268_",
  "u_det/_3269_",
  "u_det/_3406_",
  "u_det/_3408_",
  "u_det/_3411_",
  "u_det/_3413_",
  "u_det/_3414_",
  "u_det/_3415_",
  "u_det/_3416_",
  "u_det/_3417_",
  "u_det/_3418_",
  "u_det/_3419_",
  "u_det/_3420_",
  "u_det/_3421_",
  "u_det/_3422_",
  "u_det/_3423_",
  "u_det/_3424_",
  "u_det/_3425_",
  "u_det/_3426_",
  "u_det/_3427_",
  "u_det/_3428_",
  "u_det/_3429_",
  "u_det/_3430_",
  "u_det/_3431_",
  "u_det/_3432_",
  "u_det/_3433_",
  "u_det/_3434_",
  "u_det/_3435_",
  "u_det/_3436_",
  "u_det/_3437_",
  "u_det/_3438_",
  "u_det/_3440_",
  "u_det/_3441_",
  "u_det/_3442_",
  "u_det/_3444_",
  "u_det/_3446_",
  "u_det/_3447_",
  "u_det/_3448_",
  "u_det/_3449_",
  "u_det/_3450_",
  "u_det/_3451_",
  "u_det/_3452_",
  "u_det/_3453_",
  "u_det/_3454_",
  "u_det/_3455_",
  "u_det/_3456_",
  "u_det/_3457_",
  "u_det/_3458_",
  "u_det/_3459_",
  "u_det/_3460_",
  "u_det/_3461_",
  "u_det/_3462_",
  "u_det/_3463_",
  "u_det/_3464_",
  "u_det/_3465_",
  "u_det/_3466_",
  "u_det/_3467_",
  "u_det/_3468_",
  "u_det/_6400_",
  "u_det/_6401_",
  "u_det/_6402_",
  "u_det/_6403_",
  "u_det/_6404_",
  "u_det/_6405_",
  "u_det/_6429_",
  "u_det/_6430_",
  "u_det/_6435_",
  "u_det/_6436_",
  "u_det/_6437_",
  "u_det/place32653",
  "u_det/place32654",
  "u_det/place33227",
  "u_det/place33228",
  "u_det/place35531",
  # moved: changed registers that also drive a cone leaf, one size up, and legalized (21)
  "u_det/hold_mid_i[0]_reg",
  "u_det/hold_mid_i[1]_reg",
  "u_det/hold_mid_i[2]_reg",
  "u_det/hold_mid_i[3]_reg",
  "u_det/hold_mid_i[5]_reg",
  "u_det/hold_mid_i[6]_reg",
  "u_det/hold_mid_i[8]_reg",
  "u_det/hold_mid_q[0]_reg",
  "u_det/hold_mid_q[1]_reg",
  "u_det/hold_mid_q[2]_reg",
  "u_det/hold_mid_q[3]_reg",
  "u_det/hold_mid_q[4]_reg",
  "u_det/hold_mid_q[8]_reg",
  "u_det/stage_s_i[0]_reg",
  "u_det/stage_s_i[2]_reg",
  "u_det/stage_s_i[6]_reg",
  "u_det/stage_s_i[9]_reg",
  "u_det/stage_s_q[1]_reg",
  "u_det/stage_s_q[2]_reg",
  "u_det/stage_s_q[3]_reg",
  "u_det/stage_s_q[4]_reg",
  # clock tree: registers that the patch adds, each on the clock leaf of a neighbour (33)
  "u_det/blend_base_i[0]_reg",
  "u_det/blend_base_i[10]_reg",
  "u_det/blend_base_i[11]_reg",
  "u_det/blend_base_i[12]_reg",
  "u_det/blend_base_i[1]_reg",
  "u_det/blend_base_i[2]_reg",
  "u_det/blend_base_i[3]_reg",
  "u_det/blend_base_i[4]_reg",
  "u_det/blend_base_i[5]_reg",
  "u_det/blend_base_i[6]_reg",
  "u_det/blend_base_i[7]_reg",
  "u_det/blend_base_i[8]_reg",
  "u_det/blend_base_i[9]_reg",
  "u_det/blend_base_q[0]_reg",
  "u_det/blend_base_q[10]_reg",
  "u_det/blend_base_q[11]_reg",
  "u_det/blend_base_q[12]_reg",
  "u_det/blend_base_q[1]_reg",
  "u_det/blend_base_q[2]_reg",
  "u_det/blend_base_q[3]_reg",
  "u_det/blend_base_q[4]_reg",
  "u_det/blend_base_q[5]_reg",
  "u_det/blend_base_q[6]_reg",
  "u_det/blend_base_q[7]_reg",
  "u_det/blend_base_q[8]_reg",
  "u_det/blend_base_q[9]_reg",
  "u_det/blend_base_valid_reg",
  "u_interp/instant_weight[0]_reg",
  "u_interp/instant_weight[1]_reg",
  "u_interp/x_weight[0]_reg",
  "u_interp/x_weight[1]_reg",
  "u_rot/y_weight[0]_reg",
  "u_rot/y_weight[1]_reg",
  # clock tree: copies of a crowded leaf buffer for the added registers (1)
  "*/eco_clock_leaf_*",
]
# end of the written except list
reason = "the dead gates of the changed registers' old cones go, changed registers that drive a cone leaf take the next size, and the added registers join the clk_smp tree, two of them on leaf buffers of their own; the except list names each such cell"

[[goal]]
figure = "bench_cancellation_db"
min = 23.18

# logic power at tt on the workload, 15% below release 1.2's 48.6 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 41.3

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins two scan flops of different clocks in one chain, open while the launching clock is low"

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

# bad inputs of the own checks that judge the ECO's own database, netlist
# and views; those of the sources and constraints are the release's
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
name = "covered_notch"
build = "tclsh tests/faults/views/covered_notch.tcl $build/handoff/pcc.lef $build/handoff/pcc.lef"
command = "env BUILD=$build THREADS=4 openroad -no_init -threads 4 -exit scripts/check_lef.tcl"
says = "is not the die's outline"
release = true

[[fault]]
name = "late_residual"
build = "tclsh tests/faults/views/late_residual.tcl $build/handoff/pcc_ss.lib $build/handoff/pcc_ss.lib"
command = "env BUILD=$build OUT=$build/checks/fault_liberty THREADS=4 openroad -no_init -threads 4 -exit scripts/check_liberty.tcl"
says = "res_valid rise: output from the rising edge of clk_smp"
needs = ["$build/handoff/pcc_ss.spef"]
release = true

# committed views of release 1.2, each equal to the one that make
# eco-handoff builds
[[rebuilt]]
committed = "views/eco/pcc.lef"
built = "$build/handoff/pcc.lef"

[[rebuilt]]
committed = "views/eco/pcc_*.lib"
built = "$build/handoff/pcc_*.lib"
