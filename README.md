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

The picture is the routed GDS of run sign 9 (met1 to met5): the SRAM band
along the south arm, the logic above it and the notch left to the
demodulator.

## Status

The design is **not signed off**. The figures come from run sign 9 on the
build folder of this session: synthesis to the hold stage as built in run
sign 7 (commit a989beb and the clock script of 692e11d, no input changed
since), the route stage of commit 7dfd30d (run route 5), the ECO stage of
commit 69d37dc (eco 14), then `make handoff THREADS=8`, the views
committed (c56564b), and `signoff run signoff/pcc.toml -j 8 --record` with
`make own-checks` beside it at commit 1ec0610. That is what
`make signoff` runs, without its second hand-off. No whole `make signoff`
from an empty build folder was run on these scripts (runs/long_nets.rst).

Sign 9 ended **SIGNOFF OPEN**: 29 checks passed, among them
slack (setup and hold met in both modes at ss, tt and ff, worst setup
+0.039 ns at func ss, hold +0.032 ns), clocks (clock-pin slew 104.64 ps
at tt against 150 ps), routing, drc, lvs, ir, equiv, gatesim, mutants,
coverage, faults (6 of 6) and rebuilt (the committed views equal the
built ones). Two checks stay open in `signoff/pending`, each with its figure
and cause:

- electrical: slew over the 0.5 ns limit on 91 pins at ss in each mode and
  none at tt or ff (sign 7: 1,108 / 279 / 52), worst 0.680 ns at
  `clkbuf_0_clk_pclk_port_net/A`. A third of them hang on three clock nets
  of the clock stage, which the ECO leaves alone (the pclk port line, the
  clk_tx region above the band, gen_bank[3]'s clk1 feed line); the rest lie
  on nets that met the limit before the ECO's last round rerouted them or
  gave them diodes, and on short nets of cells that design repair cannot
  make stronger;
- antenna: one net, `gen_bank[3].u_sram/net38433`, breaks the met4
  side-area ratio at the SRAM pin `addr1[2]` (8,994 against 3,313) after
  the ECO's antenna rounds. The net of sign 7 (`rst_tx_core_n`) is clean.

The slew pins went from 1,108 to 91 with two changes: the route stage keeps
repeaters within 600 um, and the ECO puts repeaters on the routed path of
every long net with a slew miss, so that they follow the channels the route
took round the SRAMs (runs/long_nets.rst). Run sign 8, the first run with
them, put repeaters on two clock nets too and lost the clk_half skew; clock
nets are now left alone.

The own clock script now reads clk_smp at 3.483 ns at ss in both modes (sign 7: 3.526),
clk_half at 3.432 and clk_sym at 3.104 ns, so the insertion target of
3.5 ns is met, by 17 ps, on the routes of route 5 and eco 14; the clock
stage itself did not change. clk_smp skew (0.613 ns against 0.6) and the
crossing spread (0.611 ns against 0.5) still miss (`clock_skew` in
`signoff/pending`). Release 1.0 is not made, since the block
is not signed off (doc/release.rst). CI passed in 1,076 s at the last
landing, against an aim of 20 minutes; `.ci/run` on a clean clone of
32533e0 with an empty HOME took 1,035 s on the machine of run sign 9.

The RTL is frozen at commit 8af24f6 (the carry-save equalizer); later RTL
changes need a reason from a report, a review or a failing test, recorded
in their commit.

| Target | Limit | Measured (sign 9) | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | bench 14 of 14 items, gatesim 18 of 18 | bench, gatesim |
| Line and branch coverage | 90% | 98.7% and 98.5% | coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants |
| Logic cells (planned 37,000, ceiling 74,000) | | 47,870 at synthesis, EQ_TAPS = 2 | size |
| Worst setup slack, both modes, ss / tt / ff | 0 | +0.039 ns (func ss, u_interp/product_q[1][34]_reg) | slack |
| Worst hold slack, both modes, ss / tt / ff | 0 | +0.032 ns (shift ff, u_apb/cfg_cfreq[19]_reg) | slack |
| Slew (SDC 0.5 ns) | none over | 91 / 0 / 0 pins at ss / tt / ff, worst 0.680 ns | electrical (open) |
| Capacitance, fanout | none over | none over | electrical |
| Clock-pin slew at tt | 150 ps | 104.64 ps | clocks |
| Antenna | no net | 1 net (gen_bank[3].u_sram/net38433 at the SRAM pin addr1[2], met4 ratio 8,994 against 3,313) | antenna (open) |
| Clock insertion at ss (own script) | 3.5 ns | 3.483 / 3.432 / 3.104 ns (clk_smp / clk_half / clk_sym, func), ff 1.289 ns | `make clock-figures` |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | 0.611 / 0.234 ns (func), 0.612 / 0.246 ns (shift) | `make clock-figures` (open) |
| Skew within each clock at ss / ff | 0.6 ns | 0.613 (clk_smp), 0.552 (clk_tx), 0.381 (clk_half), 0.315 (pclk), 0.194 (clk_sym) / 0.227 ns | `make clock-figures` (open) |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections, RTL and final netlist | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 2,018 bits a chain, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | 0.061% (1.1 mV) on VDD and VSS (est.) | ir |
| Power at the workload, tt | | 111.7 mW, of which 64.0 mW in the SRAMs (est.) | power |
| Routing, DRC, LVS | 0 violations, 0 open nets, clean | passed | routing, drc, lvs |
| Utilization on the L | 45% at the start | 45.15% at the floorplan, 49.07% final | `make check-utilization` |

SRAM timing, the SRAM power and every path through the macros rest on the
macro's typical-only view with a 10% derate, so those figures are
estimates. The clock figures of the own script come from its own extraction
with the kit's rules. `runs/signoff.csv` holds the figures that sign 9
recorded. The integration notes (doc/integration.rst) give the pins,
power, clock arrivals and open items of run sign 9.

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
content of its inputs changes. `build/` is not committed. At 8 threads,
synthesis took 36 s, placement 576 s and the clock stage 279 s (run sign 7),
routing 1,176 s at 7 threads (route 5) and the two ECO rounds 575 and
1,309 s (eco 14), so a whole build to the GDS takes a little over an hour;
the hand-off views take about 10 minutes and the sign-off run about 25.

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
