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

The design is **not signed off**. Run sign 2 is a clean clone of commit
467aacc built with `make signoff THREADS=8`, whose clock and route stages
were rerun from their changed scripts up to commit cae1f30
(runs/clock_redesign.rst, runs/route_congestion.rst). Its sign-off run
passed lock, design, size, structure, bench, equiv, crossings, coverage,
parasitics, corners, placement, antenna, grid, gatesim, constrained,
exceptions, sdc, macros, power, routing, mutants, ir, rtl and lvs. It
ended SIGNOFF FAIL: slack failed (setup -1.455 ns at func ss on 48 APB
endpoints), drc passed its rules (no npc.2 marker) and failed only on its
pending row, now removed, and faults failed because the delayed-SRAM-clock
fault's clean command already fails; electrical (1,948 slew pins at ss, 2
capacitance pins) and clocks (201 ps on 4 clk_tx pins at tt) stay open. The
own clock script on its extraction gives 3.53 ns (clk_smp), 3.43 ns
(clk_half) and 3.09 ns (clk_sym) of insertion at ss, against 4.55 to
4.66 ns in sign 1, with clk_smp skew and the crossing spread at 0.655 ns.
The other own checks had not finished when this README was written. `signoff/pending` lists every open item with its figure.
`make handoff` built the hand-off views from the sign-2 database (GDS,
abstract LEF, Liberty and SPEF at ss, tt and ff, netlists, stand-alone
constraints of both modes). The LEF and Liberty views are committed under
`views/`, and both view checks passed. The integration notes are not
updated to sign 2, and 1.0 is not released.

Run sign 1 (commit efdfe2b) passed every check but drc (2 npc.2 markers),
clocks (686 ps clock-pin slew at tt) and electrical (3,692 slew pins). The
RTL is frozen at commit 8af24f6 (the carry-save equalizer); later RTL
changes need a reason from a report, a review or a failing test, recorded
in their commit.

Closed: specification, reference model, RTL, testbench, scan chains with
lockup latches, routing on met1 to met4, antennas, equivalence, LVS,
crossings, power and IR drop, hold at every corner, and in sign 2 DRC through the npc
padding rule, the electrical repair after antenna repair and a clock
distribution whose clock-stage estimate meets insertion and skew. Open:
setup at func ss (sign 2), slew on 1,948 pins, clock-pin slew on 4 clk_tx
pins at tt, clk_smp insertion (3.53 ns) and skew, the crossing spread, utilization and gate-level loop
latency on the sign-2 database, the hand-off views and release 1.0, and CI
near 20 minutes (the function checks now run beside the flow). The table
gives sign 1 unless a row names sign 2.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | sign 1, bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | sign 1, bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | 9 of 9, gatesim 4 starts on each netlist | sign 1 |
| Line and branch coverage | 90% | 98.7% and 98.5% | sign 1 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign 1 |
| Logic cells (planned 37,000, ceiling 74,000) | | 45,203 at EQ_TAPS = 2 | sign 1, size |
| Worst setup slack, func ss / tt / ff | 0 | +0.115 / +4.49 / +4.88 ns; sign 2: -1.455 ns at ss | sign 1, sign 2 slack |
| Worst setup slack, shift ss / tt / ff | 0 | +2.18 / +6.92 / +8.85 ns | sign 1 |
| Worst hold slack, func ss / tt / ff | 0 | +0.239 / +0.108 / +0.033 ns | sign 1 |
| Worst hold slack, shift ss / tt / ff | 0 | +0.264 / +0.104 / +0.045 ns | sign 1 |
| Slew, capacitance, fanout (SDC 0.5 ns) | none over | 3,692 / 6 / 0 pins at ss; sign 2: 1,948 / 2 / 0 | sign 1, sign 2 electrical (open) |
| Clock-pin slew at tt | 150 ps | 686 ps, 71 clk_tx pins; sign 2: 201 ps, 4 pins | sign 1, sign 2 clocks (open) |
| Clock insertion at ss / ff (own script) | 3.5 ns | sign 2: 3.53 / 3.43 / 3.09 ns (clk_smp / clk_half / clk_sym), ff 1.30 ns | sign 2 database |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | sign 2: 0.655 / 0.25 ns | sign 2 database |
| Skew within each clock at ss / ff | 0.6 ns | sign 2: 0.655 (clk_smp), 0.54 (clk_tx), 0.40 (clk_half) / 0.24 ns | sign 2 database |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections (RTL) | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | 0.06% (1.1 mV) | sign 1, ir |
| Power at the workload, ss | | 113.1 mW (64.0 mW the SRAMs, est.) | sign 1, power |
| Routed wire length, router violations | 0 violations | 3.17 m, 0 | sign 1, routing |
| DRC, LVS, antennas | clean | sign 2: clean, clean, clean | sign 2 |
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
