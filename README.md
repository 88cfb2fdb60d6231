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

The picture is the routed GDS of run sign 7 (met1 to met5): the SRAM band
along the south arm, the logic above it and the notch left to the
demodulator.

## Status

The design is **not signed off**. The figures come from run sign 7, a whole
`make signoff THREADS=8` at commit 8b55e73 on a build folder that began
empty in this run series (runs/runs.rst). Synthesis, floorplan and
placement ran at a989beb, the scan, clock and hold stages with the clock
script of 692e11d, and the route and ECO stages with the scripts of
7cf2ef3. No stage input changed after that, so the final `make signoff`
found every stage up to date, rebuilt the hand-off views, ran
`signoff run signoff/pcc.toml -j 8 --record` and the own checks
(runs/eco_rounds.rst).

Sign 7 ended **SIGNOFF OPEN**: 29 checks passed, among them slack (setup
and hold met in both modes at ss, tt and ff, worst setup +0.034 ns at func
ss), clocks (clock-pin slew 105.75 ps at tt against 150 ps), routing,
drc, lvs, ir, equiv, gatesim, mutants, coverage, faults (6 of 6)
and rebuilt (the committed views equal the built ones). Two checks stay
open in `signoff/pending`, each with its figure and cause:

- antenna: one net, `rst_tx_core_n`, breaks the met1 side-area ratio at
  `u_hbuf_wr/wr_full_reg/RESET_B` (628.96 against 400) after the ECO
  stage's antenna rounds;
- electrical: slew over the 0.5 ns limit on 1,108 pins at ss (worst
  1.749 ns, 778 of them antenna diode pins on long SRAM and APB nets); no
  pin is over the capacitance or fanout limit.

The own clock script still misses the insertion and skew targets
(`clock_insertion`, `clock_skew` in `signoff/pending`, three attempts
made). Release 1.0 is not made, since the block is not signed off
(doc/release.rst). CI took 2,169 s at the last landing against an aim of
20 minutes; `.ci/run` on a clean clone of 93d7813 with an empty HOME took
1,219 s on the machine of run sign 7.

The RTL is frozen at commit 8af24f6 (the carry-save equalizer); later RTL
changes need a reason from a report, a review or a failing test, recorded
in their commit.

| Target | Limit | Measured (sign 7) | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | bench 14 of 14 items, gatesim 18 of 18 | bench, gatesim |
| Line and branch coverage | 90% | 98.7% and 98.5% | coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants |
| Logic cells (planned 37,000, ceiling 74,000) | | 47,870 at synthesis, EQ_TAPS = 2 | size |
| Worst setup slack, both modes, ss / tt / ff | 0 | +0.034 ns (func ss, u_interp/product_i[1][53]_reg) | slack |
| Worst hold slack, both modes, ss / tt / ff | 0 | +0.036 ns (ff) | slack |
| Slew (SDC 0.5 ns) | none over | 1,108 / 279 / 52 pins at ss / tt / ff, worst 1.749 ns | electrical (open) |
| Capacitance, fanout | none over | none over | electrical |
| Clock-pin slew at tt | 150 ps | 105.75 ps | clocks |
| Antenna | no net | 1 net (rst_tx_core_n, ratio 628.96 against 400) | antenna (open) |
| Clock insertion at ss (own script) | 3.5 ns | 3.526 / 3.486 / 3.098 ns (clk_smp / clk_half / clk_sym), ff 1.302 ns | `make clock-figures` (open) |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | 0.657 / 0.239 ns (func), 0.250 ns (shift ff) | `make clock-figures` (open) |
| Skew within each clock at ss / ff | 0.6 ns | 0.658 (clk_smp), 0.551 (clk_tx), 0.442 (clk_half), 0.320 (pclk) / 0.246 ns | `make clock-figures` (open) |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections, RTL and final netlist | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 2,018 bits a chain, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | 0.061% (1.1 mV) on VDD and VSS (est.) | ir |
| Power at the workload, tt | | 111.7 mW, of which 64.0 mW in the SRAMs (est.) | power |
| Routing, DRC, LVS | 0 violations, 0 open nets, clean | passed | routing, drc, lvs |
| Utilization on the L | 45% at the start | 45.15% at the floorplan, 49.00% final | `make check-utilization` |

SRAM timing, the SRAM power and every path through the macros rest on the
macro's typical-only view with a 10% derate, so those figures are
estimates. The clock figures of the own script come from its own extraction
with the kit's rules. `runs/signoff.csv` holds the figures that sign 7
recorded. The integration notes (doc/integration.rst) give the pins,
power, clock arrivals and open items of run sign 7.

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
| `make scan`, `clock`, `route`, `eco`, `final`, `gds` | chains, clock trees and hold repair, routing, repair on the extraction and antenna ECO, final database, GDS |
| `make signoff` | every stage to the GDS, then the sign-off command and the own checks |
| `make own-checks`, `own-check-faults` | clock figures, utilization, loop latency, scan shift, four-state; each on its bad input |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists, constraints of both modes |
| `make ci` | the CI checks above |

Every stage saves its database under `build/pcc/` and reruns only when the
content of its inputs changes. `build/` is not committed. In this run series
at 8 threads, synthesis took 36 s, placement 576 s, the clock stage 279 s,
routing 956 s and the two ECO rounds 582 and 1,310 s, so a whole build to
the GDS takes about an hour; the hand-off views take about 7 minutes and
the sign-off run about 25.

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
| doc/integration.rst | integration notes for the modem top: outline, pins, power, clocks, resets, budgets, test, views |
| doc/release.rst | release 1.0: views, sign-off result by check, own checks and open items |
| tb/README.rst | testbench runs and what each checks |
| runs/ | table of flow runs and a record of each run that decided something |
| signoff/pending | what is not met yet, with its figure and cause |
