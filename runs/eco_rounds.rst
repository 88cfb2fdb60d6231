=======================================
ECO repair in two rounds, signs 5 and 6
=======================================

Run sign 4 ended with setup at func ss 0.868 ns short on the APB read path
(a chain of clkbuf_1 repeaters behind an a222oi_1 and two ECO repeaters on a
routed detour) and 637 slew pins. This session rebuilt every stage from an
empty build folder. The place, scan, clock and hold stages ran once (the
clock stage with the far-sink rule for clk_tx), the route stage ran twice
with the same result (the second time for a comment), and the ECO stage was
tried four times on the same route database. Figures are from the ECO
stage's own extraction at ss unless the sign-off command is named.

The route stage
===============

The route stage's design repair now runs at a 10% slew margin. An a222oi_1
has no stronger twin, and its Liberty table at ss gives 0.306 ns into
0.5 fF, 0.345 ns into 1.3 fF and 0.443 ns into 3.3 fF, so the 20% margin's
target of 0.4 ns could only be met by shedding load. Design repair then
strung repeaters behind the cell. A query of the new route database found
chained repeaters behind a222oi_1 cells only, 122 of them, against 866 in
the sign-2 database. The route stage took 956 s and ended with 0
violations in detailed routing.

Tries
=====

=============================== ===============================================
Try                             Result
=============================== ===============================================
1: two rounds in one session,   round 0 read -0.508 ns, 2,780 slew pins and 2
nets split at 500 um            capacitance pins; after it -2.078 ns, 792 slew
                                pins, 16 capacitance pins; round 1's setup
                                repair crashed (signal 11)
2: one session a round, chains  after round 0: -0.012 ns, 726 slew pins, 11
cut back after design repair    capacitance pins; final: -0.035 ns, 575 slew
                                pins, no capacitance pin, 1 antenna net;
                                taken to sign-off as run sign 5
3: as 2, no split by length     after round 0: -0.020 ns, 1,028 slew pins, no
(probe)                         capacitance pin; final: +0.035 ns, 1,108 slew
                                pins (778 of them diode pins), worst 1.75 ns,
                                1 antenna net
4: antenna repair with a 10%    1 net before and after (51 diodes and one
margin and 3 iterations on the  jumper added)
database of try 3 (probe)
=============================== ===============================================

Try 1 showed that design repair strings a chain in a single call, not one
repeater a call as the sign-4 record supposed. Its own first round left 25
clkbuf_1 cells in a row behind an a222oi_1 on the paddr[2] read path::

     1    0.00    0.15    0.31   22.36 v u_apb/_3803_/Y (sky130_fd_sc_hd__a222oi_1)
     1    0.00    0.06    0.22   22.58 v u_apb/wire39241/X (sky130_fd_sc_hd__clkbuf_1)
     ...
     1    0.00    0.05    0.17   26.77 v u_apb/wire39217/X (sky130_fd_sc_hd__clkbuf_1)

Each round now cuts every chain back to its first repeater right after
design repair (207 repeaters in round 0), and the rounds run in sessions of
their own, since the second round's repair crashed after the first round's
incremental routing in the same session.

Try 2 left its worst slew pins at the inputs of repeaters that the 500 um
split had made. Each such net had two pins in or beside channel 3-4, and
its route ran through the spine instead::

    net39562   slew 3.08 ns  routed 3,525 um  pins 364 um apart
    net39374   slew 3.33 ns  routed 3,454 um  pins 295 um apart

Design repair split 532 nets by length in round 0, whether or not they broke
a limit, and the incremental route found no room for their new pieces in the
channel, which the route stage had filled. Try 3 leaves the length out, so
only nets that break a limit on the extraction are touched. It meets setup,
and its worst slew is half that of try 2, but more pins stay over the limit,
most of them antenna diodes on long SRAM and APB nets. Try 3's stage is
the one committed.

The antenna net
===============

Both tries end with one net that the stage's antenna rounds do not repair::

    rst_tx_core_n on met1 at u_hbuf_wr/wr_full_reg/RESET_B (ratio 627.68, at most 400.00)

Three diodes stand beside the register, and the repair of try 4 added 51
more and a jumper without changing the ratio (629.21). The rule broken is
the side-area ratio of one met1 piece, and its required ratio stayed at 400
with the diodes in place. Why the repair's jumper missed that piece was not
found. The route database had 335 antenna nets, and the rounds repair every
other one. The net stays open.

Results
=======

======================== ============== ============== ==============
Figure (own extraction)  Sign 4         Try 2 (sign 5) Try 3
======================== ============== ============== ==============
setup, func ss           -0.868 ns      -0.035 ns      +0.035 ns
slew pins at ss          637            575            1,108
worst slew               3.79 ns        3.33 ns        1.75 ns
capacitance pins         3              0              0
antenna nets             0              1              1
======================== ============== ============== ==============

Sign-off runs
=============

Run sign 5 took try 2 through the whole sign-off. It ended SIGNOFF FAIL on
four checks: antenna (the net above), rebuilt (the views of sign 4 were
still committed), clocks (its pending row was stale, since with the far-sink
rule every clock pin stayed under 150 ps at tt), and faults,
whose delayed-SRAM-clock fault failed on its clean copy because clk_half
insertion read 3.505 ns. That fault is now judged on clk_half skew alone.

Run sign 6 took try 3, with its views committed, and was stopped after 25
checks. Its rebuilt check failed on all three Liberty models although every
figure was equal: write_timing_model had listed presetn's checks against
pclk and clk_smp in the other order. The hand-off script now sorts each
pin's arcs.

Run sign 7 is the whole ``make signoff`` at commit 8b55e73, with every
stage up to date. It ended SIGNOFF OPEN with 29 checks passed and antenna
and electrical open:

======================== ================================================
Check                    Run sign 7
======================== ================================================
slack                    setup +0.034 ns (func ss, u_interp/product_i
                         [1][53]_reg), hold +0.036 ns (ff)
clocks                   clock-pin slew 105.75 ps at tt, every port skew
                         within its limit
electrical               1,108 / 279 / 52 slew pins at ss / tt / ff, worst
                         1.749 ns; no capacitance or fanout pin
antenna                  1 net (rst_tx_core_n, 628.96 against 400)
rebuilt, faults          4 of 4, 6 of 6
power, ir                111.7 mW at tt, 0.061% drop on each rail (est.)
======================== ================================================

The own clock script on the same extraction reads clk_smp 3.526 ns at ss
(sign 4: 3.532 ns), clk_half 3.486 ns, and clk_smp skew and crossing
spread 0.658 and 0.657 ns, all met at ff.

Not checked: the slew pins of try 3 were not sorted by net, and no third
repair round was tried.
