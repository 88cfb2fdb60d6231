======================================================================
Slew on long nets: route 5 and 6, ECO tries 10 to 14, runs sign 8 and 9
======================================================================

Run sign 7 ended with 1,108 slew pins over the SDC's 0.5 ns at ss. This
record finds where they sit, tries global-route settings on the sign-7
route database, and runs the route and ECO stages again from the sign-7
clock database in build folders of their own. Figures are from the ECO
stage's own extraction at ss unless the sign-off command is named.

Where the slew pins sit
=======================

A query of the sign-7 final database with sign-off's ss extraction put
nearly every slew pin on 324 nets whose loads sit 460 to 1,660 um from one
repeater. 71 of them are routed more than 1.5 times their pins' spread,
and most carry ten or more antenna diodes, each of which is a slew pin of
its own:

================================ ========== ======= ======== ====== =======
Net                              Driver     Spread  Routed   Diodes Slew
================================ ========== ======= ======== ====== =======
u_apb/net36314                   clkbuf_16  923 um  2,486 um 11     1.75 ns
net39099                         buf_16     1,143   1,527    22     1.11
gen_bank[4].u_sram/net38302      buf_12     788     1,401    11     1.02
================================ ========== ======= ======== ====== =======

net39099 has 1.27 kohm and 317 fF on its routed wire, 93% of it on met1
and met2, with 0.42 ns at its driver and 1.11 ns at its far load. The
route stage's design repair judges such a net on an estimate that spreads
the wire over met1 to met4 (0.53 ohm/um against 0.89 on met1 and met2) and
along a Steiner tree that runs straight across the SRAMs, while the routes
go round them through the channels. u_apb/net36314 runs 730 um of met1
along the row channel to the spine and back, because channel 3-4 is full
over the top row: at mid-height of that row it holds 109 met2 and 57 met4
crossings, 42 of them APB nets and 76 the write bus and scan-bypass nets of
columns 3 and 4.

Two more causes lie on short nets. A buf_1 behind a ROM's tie cell
(u_interp/_12139_) drove ten loads and a second buf_1 at 1.32 ns; the
resizer leaves both alone, since their input is a constant. And gates
whose output the tie cell's cone holds constant (o21ai_0 into 9 um, 0.54 ns)
are left alone for the same reason.

Global-route probes
===================

Each probe read the sign-7 route stage's database before detailed routing
(route_global.odb), routed it globally with the stage's 20 congestion
iterations and judged it on the global-route estimate:

================================== ======== ========= ========== =========================
Layer adjustments (met1 to met4)   Overflow met1 share Slew pins  Three APB nets, routed um
================================== ======== ========= ========== =========================
0.45 0.35 0.1 0.1 (the flow's)     34       32%       1,681      2,726 / 2,588 / 2,877
the same, -resistance_aware        1        32%       1,681      2,726 / 2,588 / 2,877
0.55 0.35 0.1 0.1                  77                 1,912      1,083 / 2,767 / 1,366
0.6 0.35 0.1 0.1                   63                 2,216      1,173 / 1,097 / 3,974
0.7 0.35 0.1 0.1                   1,279    21%       3,053      1,076 / 1,139 / 1,546
0.7 0.35 0.0 0.0                   26       20%       2,320      980 / 1,063 / 1,359
0.85 0.25 0.05 0.05                18,786   11%       5,695      1,090 / 1,166 / 1,649
================================== ======== ========= ========== =========================

Less met1 takes the APB nets straight up channel 3-4, but more pins break
the limit on the estimate, mostly small misses on logic nets that the ECO
stage repairs. A probe of region adjustments over the channels read a total
capacity 13 times the block's and was not used.

Route 5 and route 6
===================

Both ran the route stage from the sign-7 clock database (commit 5a2f134's
earlier stages) in build folders of their own, at 7 threads each, side by
side. Route 5 gives design repair a longest wire of 600 um
(``-max_wire_length``); route 6 adds the layer adjustments 0.7, 0.35, 0, 0
for the route and ECO stages.

==================================== ============= ============ ============
Figure                               Route 4       Route 5      Route 6
                                     (sign 7)
==================================== ============= ============ ============
buffers of the first design repair   310           547          547
overflow after the last global route 34            40           32
detailed route, violations at end    0             0            0
stage time                           956 s         1,176 s      1,213 s
ECO round 0 input: setup             -0.508 ns     -0.476 ns    -0.639 ns
ECO round 0 input: slew pins         2,780         2,321        3,021
ECO round 1 input: setup             -0.020 ns     -0.038 ns    -0.071 ns
ECO round 1 input: slew pins         1,028         746          758
==================================== ============= ============ ============

Route 6 was stopped in its ECO's first antenna round to free its cores,
since it did no better than route 5 after a round. Route 5's route stage
is the one committed.

On route 5's database the worst pins moved to nets that the 600 um split
made and the routes took round the SRAMs: gen_bank[2].u_sram/net35956 runs
1,727 um from a repeater in the row channel to a gate above the band 488 um
away (1.89 ns). 147 nets with slew misses were routed 1.5 to 5 times their
pins' spread.

ECO tries
=========

======= ================================================== ===================
Try     Stage                                              Result
======= ================================================== ===================
eco 10  route 5's database, the ECO of sign 7 with the     setup +0.030 ns,
        tie-cell buffers given buf_4                       675 slew pins, 0
                                                           antenna nets
                                                           (OpenROAD's check)
eco 11  as eco 10, with repeaters on the routed path       stopped in round 1:
                                                           57 long nets had
                                                           been skipped
eco 12  as eco 11, nodes joined inside pin shapes          stopped in round 1:
                                                           the diodes kept the
                                                           driver's piece long
eco 13  as eco 12, diodes go with their piece              setup +0.016 ns,
                                                           62 slew pins, 0
                                                           antenna nets
                                                           (OpenROAD's check)
======= ================================================== ===================

Repeaters on the routed path: for each net with a slew miss on the
extraction whose routed path from the driver to a load is longer than
700 um, the stage decodes the net's wire, finds the path, and puts a buf_8
on it every 600 um or less, each driving the loads beyond it. Eco 11 read
the wire as a graph of segment ends, and an li1 stub that met the met1 wire
only inside a pin's shape left 57 nets in two pieces; eco 12 joins the nodes
inside each pin's box. In eco 12 the route stage's antenna diodes stayed on
the driver's piece, so that piece still ran to the far end
(gen_bank[2].u_sram/net35956: 28 um between its pins, 1,738 um routed);
eco 13 moves each diode with the loads beyond each repeater.

Eco 13 round by round:

=================================== ============== ==============
Figure                              Eco 10         Eco 13
=================================== ============== ==============
round 0: nets with slew misses                     523
round 0: long paths, repeaters                     239, 354
round 0: time                       662 s          560 s
round 1 input: setup                -0.038 ns      -0.030 ns
round 1 input: slew pins            746            144
round 1: long paths, repeaters                     12, 12
antenna rounds (nets)               307, 5, 2, 0   288, 6, 0
round 1: time                       2,061 s        1,526 s
after: setup                        +0.030 ns      +0.016 ns
after: slew pins, capacitance pins  675, 0         62, 0
=================================== ============== ==============

The 62 pins of eco 13 lie on 27 nets:

- the clock net clknet_0_clk_tx_region_above_net, 18 pins at 0.65 ns: a
  clkbuf_16 of the clock stage drives 17 loads spread over 1,074 um
  (1,477 um routed); the ECO stage does not touch clock nets;
- 13 nets routed 420 to 880 um, most with eleven antenna diodes, at 0.50
  to 0.63 ns: their routed path is under 700 um, or they met the limit at
  the start of the last round and went over it when that round routed
  them again;
- 10 short nets at 0.50 to 0.58 ns: o21ai_0 in a tie cell's cone, whose
  output the resizer takes for a constant (0.54 ns), a222oi_1, which has
  no stronger twin (0.51 ns), and a22oi_4, a31oi_4 and mux2i_4 into 150 to
  170 um of met1 (0.51 to 0.53 ns).

Nets that the path search cannot follow (a driver or load more than 5 um
from the routed wire, or a load that the wire does not reach) are left to
design repair; the stage does not count them.

Run sign 8
==========

``make handoff`` and ``make signoff THREADS=8`` at commit e9d690a on the
database of route 5 and eco 13 (the views of e2d18af committed first).
It ended **SIGNOFF FAIL** with 28 checks passed:

======================== ================================================
Check                    Run sign 8
======================== ================================================
electrical (open)        62 slew pins at ss in each mode, none at tt or
                         ff (sign 7: 1,108 / 279 / 52), worst 0.654 ns at
                         clkbuf_3_2_0_clk_tx_region_above_net_far_0/A;
                         no capacitance or fanout pin
antenna (fail)           0 nets break a rule (sign 7: 1); the check fails
                         only because the pending row pcc:antenna stood
slack                    setup +0.016 ns (func ss), hold +0.009 ns (shift
                         ff)
faults (error)           5 of 6: the delayed-SRAM-clock fault's clean
                         command failed, since clk_half skew was already
                         1.025 ns
drc, lvs, routing        pass
power, ir                111.7 mW at tt, 0.061% drop (est.)
======================== ================================================

The own clock script read clk_half at 4.074 ns on gen_bank[3]'s clk1
against 3.049 ns on gen_bank[7]'s: the ECO had put path repeaters on two
clock nets whose slew was over the limit, three on gen_bank[3]'s clk1 line
and four on the pclk port net, whose mean arrival at ss rose from 2.56 to
3.41 ns. Clock nets are now left to the clock stage (commit 69d37dc; the
comment there names the SRAM clock lines of columns 3 and 4, but only
column 4's gen_bank[3] line had repeaters). The same run read clk_smp at 3.471 ns (sign 7: 3.526),
clk_smp skew 0.606 ns and the crossing spread 0.604 ns. Utilization was
45.15% at the floorplan and 49.07% final, the loop latency 16 cycles, scan
shift 0 errors and the four-state runs clean.

A third repair round on eco 13's database (a probe, with path repeaters
from 450 um, and once also with the drivers of short nets one size up)
stopped both times in legalization: check_placement found six cells
against the npc padding (DPL-0033).

Eco 14 and run sign 9
=====================

Eco 14 is eco 13 with clock nets left out of the path repeaters (commit
69d37dc). Round 0 (575 s) found 237 long nets and put 347 repeaters on
them; round 1 started from -0.046 ns and 181 slew pins on 62 nets (the
clock nets among them now stay), put 12 repeaters on 11 nets, and its
antenna rounds went 284, 4, 1 nets, leaving one (1,309 s). The stage ended
at +0.039 ns, 91 slew pins and no capacitance pin on its own extraction.

Run sign 9 is ``make handoff THREADS=8`` on that database, the views
committed (c56564b), then ``signoff run signoff/pcc.toml -j 8 --record``
and ``make own-checks`` side by side at commit 1ec0610. It ended **SIGNOFF
OPEN** with 29 checks passed:

======================== ================================================
Check                    Run sign 9
======================== ================================================
electrical (open)        91 slew pins at ss in each mode, none at tt or
                         ff; worst 0.680 ns at clkbuf_0_clk_pclk_port_net/A
antenna (open)           1 net: gen_bank[3].u_sram/net38433 on met4 at the
                         SRAM pin addr1[2] (8,994.40 against 3,312.80)
slack                    setup +0.039 ns (func ss,
                         u_interp/product_q[1][34]_reg), hold +0.032 ns
                         (shift ff)
clocks                   clock-pin slew 104.64 ps at tt
faults                   6 of 6
drc, lvs, routing        pass
power, ir                111.7 mW at tt, 0.061% drop (est.)
======================== ================================================

The own checks: clk_smp 3.483 ns at ss in both modes, clk_half 3.432 ns
(func), clk_sym 3.104 ns, so the insertion target is met; clk_smp skew
0.613 ns and the crossing spread 0.611 ns (shift 0.612 ns) still miss;
clk_half skew 0.381 ns, clk_tx 0.552 ns; ff: clk_smp 1.289 ns, spread
0.234 ns. Utilization 45.15% and 49.07%, loop latency 16 cycles, scan shift
0 errors, four-state clean.

The residual pins on the ECO's own extraction lie on 25 nets: 33 pins on
three clock nets of the clock stage (clk_pclk_port_net, 2,624 um routed,
0.68 ns; clknet_0_clk_tx_region_above_net, 17 loads over 1,074 um, 0.66 ns;
gen_bank[3]'s clk1 feed line, 0.60 ns), the rest on nets of 440 to 1,210 um
routed at 0.50 to 0.62 ns that met the limit at the last round's start and
were rerouted or given diodes by its antenna rounds, and on short nets of
a222oi_1 (no stronger twin), a22oi_4, a31oi_4 and o311ai_4 (their family's
largest), and o21ai_0 in a tie cell's cone.

Next steps, not tried here: clock-stage buffering of the three clock lines;
a last repair after the antenna rounds that does not move locked cells into
the npc padding (the third-round probes stopped on DPL-0033); and a diode
or jumper placed on the met4 piece at the SRAM address pin.
