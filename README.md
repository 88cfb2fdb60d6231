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

The design is **not signed off**. The figures come from run sign 4: the
route database of run sign 2 (a clean clone of commit 467aacc built with
`make signoff THREADS=8`, clock and route stages rerun up to commit
cae1f30), with the ECO, final and GDS stages rebuilt at commit c2a8e9b, the
hand-off views at 721444d and `signoff run signoff/pcc.toml -j 8 --record`
on that build (runs/eco_extracted.rst). The ECO stage now repairs slew,
capacitance and setup on the extraction of the routed block. Setup at func
ss improved from -1.455 ns on 48 endpoints (sign 2) to -0.868 ns on 5, slew
from 1,948 pins to 637 at ss, and hold is met at every corner. Sign 4
ended SIGNOFF FAIL, with the results below. Run sign 3 (the ECO's fourth
try) failed routing on 645 open nets, the nets of new repeaters that the
incremental global route had dropped, and was stopped.

Open, in `signoff/pending` with figures and causes: slack (setup -0.868 ns
at func ss, paddr[2] to u_apb/prdata[12]_reg), electrical (637 slew pins
and 3 capacitance pins at ss), clocks (191.6 ps clock-pin slew on 4 clk_tx
pins at tt), and the own clock script's clk_smp insertion (3.532 ns against
3.5 ns), clk_smp skew and crossing spread (0.665 ns). The third insertion
attempt (runs/clock_attempt_3.rst) missed on the clock-stage estimate and
was not taken into the flow, so the insertion and skew stay listed with
the best figure. Also open: CI takes about 32 minutes against an aim of 20,
and release 1.0 is not made, since the block is not signed off.

The RTL is frozen at commit 8af24f6 (the carry-save equalizer); later RTL
changes need a reason from a report, a review or a failing test, recorded
in their commit.

| Target | Limit | Measured (sign 4 unless named) | Source |
| --- | --- | --- | --- |
| Throughput, residuals per clk_smp cycle | 1.0 | 1.0 | bench `test=workload` |
| Uplink symbols per clk_tx cycle | at least 0.7 | 1.0 | bench `test=workload` |
| Testbench, RTL and both netlists | every run passes | bench 14 of 14 items, gatesim 18 of 18 | bench, gatesim |
| Line and branch coverage | 90% | 98.7% and 98.5% | coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants |
| Logic cells (planned 37,000, ceiling 74,000) | | 47,870 at synthesis, EQ_TAPS = 2 | size |
| Worst setup slack, func ss | 0 | -0.868 ns, 5 of 10,010 endpoints (sign 2: -1.455 ns, 48) | slack (open) |
| Worst hold slack, both modes, ss / tt / ff | 0 | met at every corner | slack |
| Slew, capacitance (SDC 0.5 ns) | none over | 637 / 3 pins at ss, 226 and 134 slew pins at tt and ff (sign 2: 1,948 / 2) | electrical (open) |
| Clock-pin slew at tt | 150 ps | 191.6 ps on 4 clk_tx pins | clocks (open) |
| Clock insertion at ss (own script) | 3.5 ns | 3.532 / 3.449 / 3.078 ns (clk_smp / clk_half / clk_sym), ff 1.302 ns | `make clock-figures` (open) |
| Crossing-flop arrivals at ss / ff | within 0.5 ns | 0.665 / 0.247 ns | `make clock-figures` (open) |
| Skew within each clock at ss / ff | 0.6 ns | 0.665 (clk_smp), 0.522 (clk_tx), 0.405 (clk_half) / 0.244 ns | `make clock-figures` (open) |
| Carrier loop latency | 16 clk_smp cycles | 16 at 12 of 12 injections, RTL and final netlist | `make loop-latency` |
| Scan shift, 8 chains | no error | 598 flops each, 2,018 bits a chain, 0 errors | `make scan-shift`, final netlist |
| Four-state reset simulation | no unknown control output | 0 unknown events in 4 runs | `make four-state` |
| Static IR drop | 3% per rail | passed | ir |
| Routing, antennas | 0 violations, 0 open nets | passed | routing, antenna |
| DRC, LVS | clean | see the sign-off results below | drc, lvs |
| Utilization on the L | 45% at the start | 45.15% at the floorplan, 49.29% final | `make check-utilization` |

Sign 4's run ended SIGNOFF OPEN: every failed check is on the pending
list. It passed lock, rebuilt (the committed views equal the built ones),
design, size, structure, bench, equiv, coverage, mutants, gatesim, rtl,
crossings, placement, antenna, grid, parasitics, corners, power, macros,
constrained, exceptions, sdc, routing (0 open nets), ir, lvs, drc and
goals. Open: slack, electrical, clocks and faults. In faults the
delayed-SRAM-clock fault now runs on the final database and is caught, but
three database faults found no floorplan or placement database in
sign-off's copy of the build (the build is over 3 GB, so large files are
copied only when listed); they now list them, and a faults run of its own on the same build
(`signoff run --only faults`) caught all six faults, so its pending row is
removed.

SRAM timing, the SRAM power and every path through the macros rest on the
macro's typical-only view with a 10% derate, so those figures are
estimates. The clock figures of the own script come from its own extraction
with the kit's rules. `runs/signoff.csv` holds the figures that sign 4
recorded. The integration notes (doc/integration.rst) give the pins, power,
clock arrivals and SRAM estimates of run sign 2, whose clock trees and
placement sign 4 keeps, and the open items of sign 4.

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
