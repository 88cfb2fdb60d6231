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

The picture is the routed GDS of run sign 11 (met1 to met5), whose
database run sign 12 rebuilt byte for byte: the SRAM band along the south
arm, the logic above it and the notch left to the demodulator.

## Status

The design is **not signed off**. The figures come from run sign 12, one
whole `make signoff THREADS=8` on a clean clone of commit b3ee305 with
`build/` linked to an empty folder (103 minutes). Later commits change
documents and records only, so the flow is that of b3ee305. Sign 12 rebuilt the
databases of run sign 11 byte for byte, from the synthesized netlist to
the final database, so its figures are those of sign 11.

Sign 12 ended **SIGNOFF OPEN**: 30 checks passed, among them slack (setup
and hold met in both modes at ss, tt and ff, worst setup +0.069 ns at func
ss, hold +0.032 ns), antenna (no net), clocks (clock-pin slew 104.67 ps at
tt against 150 ps), routing, drc, lvs, ir, equiv, gatesim, mutants,
coverage, faults (6 of 6) and rebuilt (the committed views are the ones it
built). One check stays open in `signoff/pending` with its figure and
cause:

- electrical: slew over the 0.5 ns limit on 63 pins at ss in each mode and
  none at tt or ff, worst 0.680 ns at `clkbuf_0_clk_pclk_port_net/A`. 33
  of them hang on three clock lines of the clock stage, which the ECO
  leaves alone (the pclk port line, the root of the clk_tx region above
  the band, gen_bank[3]'s clk1 feed line); the other 30 lie between 0.50
  and 0.60 ns on SRAM address and data pins and on short nets of cells
  that design repair cannot make stronger.

The own checks of sign 12 pass, except the clock script's skew figures:
clk_smp skew 0.614 ns against 0.6 and the crossing spread 0.611 ns
against 0.5 (`clock_skew` in `signoff/pending`, after three clock
attempts). The insertion target of 3.5 ns is met: clk_smp 3.484 ns at ss
in both modes, clk_half 3.433 and clk_sym 3.104 ns.

Run sign 13 tried a clock-stage fix of the pclk and clk_tx lines, with a
mid-line driver on gen_bank[3]'s clk1 line and an ECO rule that routes
round the detailed-routing stop which had blocked the fix before
(DRT-1231, a router fault at the edges of its tiles, found here). It took the slew pins from 63 to 34,
but the pclk line was routed round channel 3-4, the later pclk tree missed
hold by 0.018 ns at shift ff and gen_bank[3]'s clk1 pin reached 3.541 ns,
over the insertion limit, so those scripts were taken back and sign 12
stays the closing run (runs/clock_lines.rst).

Release 1.0 is made from run sign 12, on the flow of b3ee305, with the
views that sign 12 built and `views/` holds. It is **not signed off**: the
electrical check is open, the own clock script misses the clk_smp skew and
crossing targets, and the release run of sign 12 fails on the open item
(doc/release.rst). CI passed in 969 s at the last landing, against
an aim of 20 minutes; `.ci/run` on a clean clone of 33d5e43 with an empty
HOME passed in 925 s on this machine.

The RTL is frozen at commit 8af24f6 (the carry-save equalizer); later RTL
changes need a reason from a report, a review or a failing test, recorded
in their commit.

| Target | Limit | Measured (sign 12) | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | bench 14 of 14 items, gatesim 18 of 18 | bench, gatesim |
| Line and branch coverage | 90% | 98.7% and 98.5% | coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants |
| Logic cells (planned 37,000, ceiling 74,000) | | 47,870 at synthesis, EQ_TAPS = 2 | size |
| Worst setup slack, both modes, ss / tt / ff | 0 | +0.069 ns (func ss, u_interp/product_q[1][52]_reg) | slack |
| Worst hold slack, both modes, ss / tt / ff | 0 | +0.032 ns (shift ff, u_apb/cfg_cfreq[19]_reg) | slack |
| Slew (SDC 0.5 ns) | none over | 63 / 0 / 0 pins at ss / tt / ff, worst 0.680 ns | electrical (open) |
| Capacitance, fanout | none over | none over | electrical |
| Clock-pin slew at tt | 150 ps | 104.67 ps | clocks |
| Antenna | no net | no net | antenna |
| Clock insertion at ss (own script) | 3.5 ns | 3.484 / 3.433 / 3.104 ns (clk_smp / clk_half / clk_sym, func), ff 1.289 ns | `make clock-figures` |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | 0.611 / 0.234 ns (func), 0.612 / 0.246 ns (shift) | `make clock-figures` (open) |
| Skew within each clock at ss / ff | 0.6 ns | 0.614 (clk_smp), 0.551 (clk_tx), 0.381 (clk_half), 0.315 (pclk), 0.194 (clk_sym) / 0.227 ns | `make clock-figures` (open) |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections, RTL and final netlist | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 2,018 bits a chain, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | 0.061% (1.1 mV) on VDD and VSS (est.) | ir |
| Power at the workload, tt | | 111.7 mW, of which 64.0 mW in the SRAMs (est.) | power |
| Routing, DRC, LVS | 0 violations, 0 open nets, clean | passed | routing, drc, lvs |
| Utilization on the L | 45% at the start | 45.15% at the floorplan, 49.08% final | `make check-utilization` |

SRAM timing, the SRAM power and every path through the macros rest on the
macro's typical-only view with a 10% derate, so those figures are
estimates. The clock figures of the own script come from its own extraction
with the kit's rules. `runs/signoff.csv` holds the figures that sign 12
recorded (the same as sign 11's). The integration notes
(doc/integration.rst) give the pins, power, clock arrivals and open items
of run sign 12.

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
synthesis took 34 s, placement 682 s, the clock stage 292 s, routing
886 s and the three ECO rounds 454, 1,038 and 692 s in run sign 12, and
the whole `make signoff` with the hand-off views, the sign-off run and the
own checks 103 minutes.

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
| doc/release.rst | release 1.0 (not signed off): views, sign-off result by check, own checks and open items |
| tb/README.rst | testbench runs and what each checks |
| runs/ | table of flow runs and a record of each run that decided something |
| signoff/pending | what is not met yet, with its figure and cause |
