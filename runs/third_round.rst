================================================================================
Clock lines and a third ECO round: clock 8, route 7, eco 15 to 17, runs sign 10 and 11
================================================================================

Run sign 9 left 91 slew pins over the SDC's 0.5 ns at ss on the ECO's own
extraction and one antenna net. 33 of the pins hang on three clock lines
of the clock stage, and most of the other 58 on nets that the second ECO
round's antenna rounds rerouted or gave diodes after its repair. This
record tries the clock lines in the clock stage and adds a third repair
round to the ECO. Figures are from the ECO stage's own extraction at ss
unless the sign-off command is named.

Clock lines (clock 8, route 7, eco 15)
======================================

The estimate of the sign-7 clock database at ss (stage wire model, wire
RC correlated with extraction) already showed two of the three lines:

=================================================== ======== =========== ============
Net                                                 Loads    Estimate    Sign 9 routed
=================================================== ======== =========== ============
clknet_0_clk_tx_region_above_net                    17       0.594 ns    0.66 ns
clk_pclk_port_net                                   1        0.429       0.68
clk_sram_gen_bank_3__u_sram_u_macro_clk1_feed_net   1        0.376       0.60
=================================================== ======== =========== ============

The pclk line runs 1,640 um from the pin's buffer up channel 3-4 to the
tree's root and was routed over 2,615 um (1,318 um of met4, 1,297 um of
met3). The root of the clk_tx region above the band drove its eight leaves
and the nine buffers that the clock stage adds for far clk_tx sinks, which
hang on their leaf's input net: 17 clkbuf_16 over 1,074 um. gen_bank[3]'s
clk1 line was routed down the spine and east along the row channel
(1,950 um against 1,356 um between its ends) and carries 11 diodes; it is
also the latest clk_half pin (3.432 ns against the 3.5 ns limit), so it
was left alone here.

Clock 8 gave the pclk line and the clk_tx line above the band a clkbuf_16
every 700 um of their path, up the pin's channel and across to the
registers' centroid (1,542 and 1,570 um, two repeaters each), and moved the
nine far buffers to a copy of the region's root placed at their centroid.
On the estimate the three nets left the list of the worst clock nets (the
copy's net reads 0.427 ns), and the other clock nets read the same
estimates as before. The latest pclk register's latency on the estimate
rose from 2.37 to 2.80 ns and clk_tx's from 2.10 to 2.32 ns, the write
side's region took five clkbuf_4 delays to match the region above, and
the pclk registers' latencies spread 0.53 ns (0.49 ns before). Route 7 on it ended like route 5
(global-route overflow 44 after the antenna repair, 0 violations after
detailed routing, clk_smp -0.87 ns on the global-route estimate against
-0.84 ns).

Eco 15 on route 7 stopped in the first round's incremental detailed
routing, twice:

::

   [ERROR DRT-1231] Pin u_apb/snapshot_tinteg\[9\]_reg/RESET_B does not have access point

The flop, its neighbours and its reset net (net33283, 13 pins, with its
wires) are as the route stage left them, the pin has an access point in
the database written just before detailed routing, and a fresh session
reading that database stops on the same pin. The
cause was not found in this session, so the clock change was not taken
and the closing run goes on from route 5. The change is kept in this
record only.

Third ECO round (eco 16 and 17)
===============================

The third round repairs on the extraction of the second round's result,
after its antenna rounds, and ends with antenna rounds of its own. Probes
ran it on the eco-14 database (the database of sign 9):

======================================= =======================================
Probe                                   Result
======================================= =======================================
design repair margin 20%                45,732 cells left free, 253 chained
                                        repeaters cut; stopped on a clock
                                        buffer under dont_touch (ODB-0370)
margin 10%, clock cells locked          stopped in legalization (DPL-0033)
as above, diodes free                   completed: 91 to 63 slew pins, antenna
                                        nets 1 to 0, setup +0.039 to +0.069 ns
======================================= =======================================

The legalization stop came from the input, not the repair: OpenROAD's check
of the eco-14 database with the npc padding loaded fails on seven cells
(a222oi_1 and and2_0) that have an antenna diode inside their padding. The
ECO's antenna repair places diodes without the padding, and with those
cells locked the legalizer could not clear them. From the third round on,
antenna diodes and every cell within 12 um of a new or resized cell stay
free (clock cells stay locked), and the nets of every cell that moves are
routed again. In the first round, with 1,934 changed cells, the same rule
freed 26,180 cells, so it applies from the third round only.

Eco 17 ran the ECO stage of commit e728475 on the route-5 database. Its
first two rounds repeated eco 14's log lines, and its third round
repeated the last probe's:

============================== ========== ========== ==========
ECO's own extraction at ss     Eco 14     Eco 17
============================== ========== ==========
setup                          +0.039 ns  +0.069 ns
slew pins                      91         63
of them on clock nets          33         33
capacitance pins               0          0
antenna nets (OpenROAD)        1          0
stage time (8 threads)         1,884 s    2,229 s
============================== ========== ==========

The 30 slew pins left off the clock nets lie between 0.50 and 0.60 ns:
gen_bank[7]'s addr0[0] and addr0[1] (0.60 and 0.56 ns), u_interp/_09645_
(0.58 ns), the two o21ai_0 in the tie cell's cone
(0.54 and 0.53 ns), SRAM din0 and addr1 pins and APB and read-side gates at
0.50 to 0.53 ns.

Runs sign 10 and 11
===================

``make handoff THREADS=8`` ran on the eco-17 database, then
``signoff run signoff/pcc.toml -j 8 --record`` and ``make own-checks``
side by side at commit e728475 (run sign 10). Sign 10 failed two checks
that had nothing to do with the design: rebuilt (1 of 4, the Liberty
models of eco 17 were not committed yet; 31 to 34 port figures differed
by up to 0.09 ns) and antenna ("nothing fails under the pending row
pcc:antenna: remove the row"). It was stopped during drc. The models were
committed and the row removed (edbe3fb), and run sign 11 ran the sign-off
command again on the same build. The own checks of sign 10 ran on the
same database and stand for sign 11.

Sign 11 ended SIGNOFF OPEN, 30 checks passed, electrical open:

========================== =================== ===================
Figure                     Sign 9              Sign 11
========================== =================== ===================
checks passed, open        29, 2               30, 1
setup, worst (func ss)     +0.039 ns           +0.069 ns
hold, worst (shift ff)     +0.032 ns           +0.032 ns
slew pins at ss / tt / ff  91 / 0 / 0          63 / 0 / 0
worst slew                 0.680 ns            0.680 ns
antenna                    1 net               none
clock-pin slew at tt       104.64 ps           104.67 ps
cell area                  639,209 um2         639,765 um2
power at tt                111.7 mW            111.7 mW
clk_smp skew (own, ss)     0.613 ns            0.614 ns
crossing spread (own, ss)  0.611 ns            0.611 ns
utilization, final         49.07%              49.08%
========================== =================== ===================

The sign-off command and the ECO's own extraction agree on the 63 pins
and the worst one. The comment on the neighbour rule in the ECO script, as committed
in e728475, blames the DRT-1231 stop of eco 15 on the freed cells; eco
15 stopped on the same pin with every cell locked, so the comment was
corrected after the run. ``make check-views-fault`` passed on the views
of sign 11: each of the three view scripts rejected its bad input.

Not done: a whole ``make signoff`` from an empty build folder; the
pclk and clk_tx line fix of clock 8, whose ECO stops on DRT-1231; and the
gen_bank[3] clk1 line, which is also the latest clk_half pin (3.433 ns
against 3.5 ns).

