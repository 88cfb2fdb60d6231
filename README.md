# Fengcheng-PCC

Fengcheng-PCC (block `pcc`) is the paired-carrier echo canceller of a
regenerative-satellite terminal modem. The downlink carries our own uplink
symbols under the far terminal's signal. The block keeps the uplink symbols in
a history buffer of eight SRAMs, rebuilds the echo at the satellite's symbol
timing, carrier offset and channel, and subtracts it from every ADC sample:
one complex sample per `clk_smp` cycle at 84 MHz. It is a flat sky130hd
block, closed at the ss corner (1.60 V, 100 C), with five clocks and two modes
(`func` and scan `shift`).

![placed layout](doc/pcc_place.png)

The picture is the placed database of the run named in the table below.

## Status

The design is **not signed off**. Closed: the specification, the reference
model, the full RTL, the testbench (bench, coverage and mutants pass in
sign-off), the constraints of both modes (the early sign-off run passes) and
the flow through placement and global route. Open: the clock trees, scan
stitching, detailed routing, the GDS and the hand-off views are not built, so
every clock, routed-timing, power and layout target is open. `signoff/pending`
lists each open check with its cause. The RTL is not frozen.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | bench `test=workload` |
| Testbench, bit-exact against the model | every run passes | 9 of 9 runs | `signoff --only bench` |
| Line and branch coverage | 90% | 98.7% and 98.4% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Logic cells (planned 37,000, ceiling 74,000) | | 42,977 at EQ_TAPS = 2 | synthesis, place 3 |
| Setup at ss, placed, ideal clocks | 0 (-0.6 ns allowed at placement) | -0.40 ns (clk_smp) | place 3, global route |
| Hold at ss and ff | 0 | not judged before the clock tree | open |
| Utilization on the L | starts at 45% | 45.2% floorplan, 47.5% placed | place 3 |
| Global route overflow | 0 | 117 (row channel over column 3) | place 3 |
| Clock insertion, crossing arrivals, skew | 3.5, 0.5, 0.6 ns | no clock tree yet | open |
| Carrier loop latency | 16 clk_smp cycles | 16 in every slot | unit bench, and bit-exact top-level runs |
| Static IR drop | 3% per rail | not analysed | open |
| Early sign-off (SDC, exceptions, taps) | pass | pass | `signoff --early` on place 3 |
| DRC, LVS, antennas, routed timing | clean | no routed database yet | open |

The flow figures come from place 3 of `runs/runs.rst`, repeated with equal
results by `make ci` from a clean clone of commit 10baf57, and the function
figures from the sign-off runs of that `make ci`. Later commits change only
documents. SRAM timing rests on
the macro's typical-only view and is an estimate.

## Building and testing

The test command is `make ci`. It checks the vectors against their
generator, runs the model's tests, runs `signoff run signoff/pcc.toml --only
lock,design,bench,mutants`, builds the flow through placement
(`make ci-flow`), runs `signoff run --early` on the placed database, and holds
the placed design to the floorplan targets (`make check-floorplan` and its
bad-input test `make check-floorplan-fault`).

| Target | What it does |
| --- | --- |
| `make synth` | Yosys synthesis to `build/pcc/synth.v` |
| `make floorplan` | outline, SRAM band, pins, taps and power grid |
| `make place` | scan flops, placement, repair at both corners, global route |
| `make ci` | the CI checks above |

Every stage saves its database under `build/pcc/` and reruns only when the
content of its inputs changes. `build/` is not committed.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, and the sky130A PDK (sky130_fd_sc_hd and
sky130_sram_macros) under `$PDK_ROOT`.

## Documents

| File | Contents |
| --- | --- |
| doc/spec.rst | block specification: function, clocks, resets, datapath arithmetic, units, size |
| doc/interface.rst | ports, registers, status word and the outcome of requests that meet |
| doc/model.rst | the reference model and the test vectors |
| doc/physical.rst | floorplan, channels, pins, power grid and clock budgets |
| doc/design_review.rst | design review findings and what covers each |
| tb/README.rst | testbench runs and what each checks |
| runs/ | table of flow runs and a record of each run that decided something |
| signoff/pending | what is not met yet, with its figure and cause |
