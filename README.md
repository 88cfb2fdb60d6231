# Fengcheng-PCC

Fengcheng-PCC (block `pcc`) is the paired-carrier echo canceller of a
regenerative-satellite terminal modem. The downlink carries our own uplink
symbols under the far terminal's signal. The block keeps the uplink symbols in
a history buffer of eight SRAMs, rebuilds the echo at the satellite's symbol
timing, carrier offset and channel, and subtracts it from every ADC sample:
one complex sample per `clk_smp` cycle at 84 MHz. It is a flat sky130hd
block, closed at the ss corner (1.60 V, 100 C), with five clocks and two modes
(`func` and scan `shift`).

![routed layout](doc/pcc_routed.png)

The picture is the routed GDS of run sign 1 (met1 to met5): the SRAM band
along the south arm, the logic above it and the notch left to the
demodulator.

## Status

The design is **not signed off**. Run sign 1 of `runs/runs.rst`, a whole
`signoff run signoff/pcc.toml -D build=build/pcc_e --record` on the database
that commit efdfe2b builds (its placement is place 7's, kept across edits
to report procedures that the placement stage does not call), passed every
check but three: drc (2
markers), clocks (clock-pin slew at tt on the write side) and electrical
(slew and capacitance). It ended SIGNOFF FAIL only because the pending list
of that time still held rows for checks that then passed, which the command
asks to remove; they are gone from `signoff/pending`, which now lists those
three checks and the project's own misses with their figures and causes. The RTL is frozen
at commit 8af24f6 (the carry-save equalizer); later RTL changes need a
reason from a report, a review or a failing test, recorded in their commit.

Closed: specification, reference model, RTL, testbench, scan chains with
lockup latches, the clock structure of the plan, routing on met1 to met4,
antenna repair, GDS, setup and hold at ss, tt and ff in both modes,
equivalence, LVS, crossings, power and IR drop. Open: DRC (npc.2 at two
cell abutments), clock insertion above 3.5 ns, skew of clk_half and clk_tx
at ss, clock-pin slew at tt on the write side, slew on 3,692 pins at ss,
utilization 0.07 points over the project's bar, and the carrier loop
latency run on a gate netlist.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | sign 1, bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | sign 1, bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | 9 of 9, gatesim 4 starts on each netlist | sign 1 |
| Line and branch coverage | 90% | 98.7% and 98.5% | sign 1 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign 1 |
| Logic cells (planned 37,000, ceiling 74,000) | | 45,203 at EQ_TAPS = 2 | sign 1, size |
| Worst setup slack, func ss / tt / ff | 0 | +0.115 / +4.49 / +4.88 ns | sign 1 |
| Worst setup slack, shift ss / tt / ff | 0 | +2.18 / +6.92 / +8.85 ns | sign 1 |
| Worst hold slack, func ss / tt / ff | 0 | +0.239 / +0.108 / +0.033 ns | sign 1 |
| Worst hold slack, shift ss / tt / ff | 0 | +0.264 / +0.104 / +0.045 ns | sign 1 |
| Slew, capacitance, fanout (SDC 0.5 ns) | none over | 3,692 / 6 / 0 pins at ss | sign 1, electrical (open) |
| Clock-pin slew at tt | 150 ps | 686 ps, 71 clk_tx pins | sign 1, clocks (open) |
| Clock insertion at ss / ff (own script) | 3.5 ns | 4.55 to 4.66 / 1.70 ns | sign 1 database |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | 0.45 / 0.21 ns | sign 1 database |
| Skew within each clock at ss / ff | 0.6 ns | 0.82 (clk_tx), 0.68 (clk_half) / 0.39 ns | sign 1 database |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections (RTL) | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | 0.06% (1.1 mV) | sign 1, ir |
| Power at the workload, ss | | 113.1 mW (64.0 mW the SRAMs, est.) | sign 1, power |
| Routed wire length, router violations | 0 violations | 3.17 m, 0 | sign 1, routing |
| DRC, LVS, antennas | clean | 2 npc.2 markers, clean, clean | sign 1 |
| Die, core, cell area | | 7.43 mm2 box, 6.07 mm2 L core, 0.639 mm2 cells | sign 1, placement |
| Utilization on the L (project bar 49%) | starts at 45% | 45.2% floorplan, 47.8% placed, 49.07% final | own script |

`make handoff BUILD=build/pcc_e` wrote the hand-off views of the sign-1
database: GDS, abstract LEF, Liberty and SPEF at ss and ff (one corner a
session), the netlist and the constraints of both modes. The constraints
read the port-budget helper of the sign-off installation
(`/opt/signoff/sdc.tcl`), which the integrator needs beside them.

Violations by class in sign 1: setup 0, hold 0, slew 3,692 pins at ss (491
at tt, 379 at ff), capacitance 6, fanout 0, clock-pin slew 71, DRC 2,
antenna 0, LVS 0, router 0, unlisted crossings 0. `make own-check-faults
BUILD=build/pcc_e` saw each own check reject its bad input.

SRAM timing, the SRAM power and every path through the macros rest on the
macro's typical-only view with a 10% derate, so those figures are
estimates. The clock figures of the own script come from its own extraction
with the kit's rules on the sign-1 database. `runs/signoff.csv` holds the
figures that sign 1 recorded.

## Building and testing

The test command is `make ci`. It checks the vectors against their
generator, runs the model's tests, runs `signoff run signoff/pcc.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement and
scan stitching (`make ci-flow`), traces and shifts the chains on the scan
netlist, runs `signoff run --early` on the placed database, and holds the
placed design to the floorplan targets (`make check-floorplan`), with the
bad-input tests of the floorplan and chain checks.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | Yosys synthesis, outline, band, pins and grid, placement and global route |
| `make scan`, `clock`, `route`, `eco`, `final`, `gds` | chains, clock trees and hold repair, routing, antenna ECO, final database, GDS |
| `make signoff` | every stage to the GDS, then the sign-off command and the own checks |
| `make own-checks`, `own-check-faults` | clock figures, utilization, loop latency, scan shift, four-state; each on its bad input |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss and ff, netlist, constraints of both modes |
| `make ci` | the CI checks above |

Every stage saves its database under `build/pcc/` and reruns only when the
content of its inputs changes. `build/` is not committed. A whole build to
the GDS takes about 75 minutes at 8 to 12 threads, and the sign-off run
about 30 more.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, and the sky130A PDK (sky130_fd_sc_hd and
sky130_sram_macros) under `$PDK_ROOT`. The own checks stand beside the
command and judge only what it does not measure.

## Documents

| File | Contents |
| --- | --- |
| doc/spec.rst | block specification: function, clocks, resets, datapath arithmetic, units, size |
| doc/interface.rst | ports, registers, status word and the outcome of requests that meet |
| doc/model.rst | the reference model and the test vectors |
| doc/physical.rst | floorplan, channels, pins, power grid, scan chains, clock trees, routing and the flow |
| doc/design_review.rst | design review findings and what covers each |
| tb/README.rst | testbench runs and what each checks |
| runs/ | table of flow runs and a record of each run that decided something |
| signoff/pending | what is not met yet, with its figure and cause |
