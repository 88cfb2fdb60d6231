==========================================================================
The DRT-1231 stop, clock lines and two whole runs: clock 9, sign 12 and 13
==========================================================================

Run sign 11 left 63 slew pins over the SDC's 0.5 ns at ss, 33 of them on
three clock lines of the clock stage. The fix of two of them (clock 8)
routed, but its ECO stopped on DRT-1231. This record finds the cause of
that stop, tries the fix again with a third line, and gives two whole
``make signoff`` runs from an empty build folder.

The DRT-1231 stop
=================

Eco 15 stopped twice in the first round's incremental detailed route:

::

   [ERROR DRT-1231] Pin u_apb/snapshot_tinteg\[9\]_reg/RESET_B does not have access point

The router raises this when a pin that a worker takes up has no access
point inside the worker's route box. RESET_B of sdfrtp_1 is a met1 bar
from x = 1976.625 to 1980.355 um at y = 1379.8 um, and its access point is
at 1976.850 um, where a via joins the route stage's wire. The same net
also has a met1 wire along the bar from 1980.070 to 1980.990 um, split at
1980.300 um:

::

   WPT op=5 layer=met1 1980300 1379890
   WPT op=4 layer=met1 1980990 1379890

1980.300 um is 41 times 48.3 um, the edge of a first-iteration worker
(seven global-route tiles of 6.9 um). The split end lies inside the
worker east of the edge and on the RESET_B bar, so that worker takes up
the pin from the wire's end but holds none of its access points, and
stops. Nothing of the repair was involved: the flop, its neighbours and
the net were unchanged, and a fresh session on the database written just
before detailed routing stopped on the same pin.

A probe removed the wires of every net with a wire end on a tile edge
that lies on one of the net's own pin shapes away from the pin's
preferred access point (144 nets on that database) and ran the detailed
route again on the same database (6 threads): it completed, with 2,353
violations after the first iteration and none after the seventh. The ECO
script now does this before every incremental detailed route (0c64ffe).
The rule is wider than the failing case: it compares the end with the
pin's preferred access point only, so a net is also routed again when
another access point of the pin lies inside the tile.

Run sign 12: the closing run of b3ee305
=======================================

``make signoff THREADS=8`` ran on a clean clone of b3ee305 with
``build/`` linked to an empty folder, in 103 minutes (synthesis 34 s,
placement 682 s, clock 292 s, route 886 s, ECO rounds 454, 1,038 and
692 s). Its databases are byte for byte those of sign 11 from the
synthesized netlist to the final database (the GDS differs only in the
time stamps of its library and structure records), the built views equal the committed ones, and the sign-off
run recorded the same figures into runs/signoff.csv:

::

   SIGNOFF OPEN pcc (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

The own checks gave the figures of sign 10: utilization 45.15% at the
floorplan and 49.08% final, 16 cycles of loop latency at 12 of 12
injections on the RTL and the final netlist, scan shift with 0 errors,
four-state clean, and the clock script's misses of clk_smp skew (0.614 ns)
and crossing spread (0.611 ns, shift 0.612 ns) at ss, which stand as
``clock_skew``.

The release run
===============

``signoff run signoff/pcc.toml --release -j 8`` on the build of sign 12
ended ``SIGNOFF FAIL pcc (not signed off): 31 passed; failed: electrical``:
under the release bars the open item fails. The faults check planted all
11 bad inputs, the five release-only ones among them (two of scan shift, the
abstract, the stand-alone SDC, the ss model), and each script failed with
its message; the record check found the 20 figures of runs/signoff.csv.

Clock 9 and run sign 13
=======================

Commit 7fa6d40 gave the clock stage the clock 8 changes again (a
clkbuf_16 every 700 um on the pclk line and on the line of the clk_tx
region above the band, and a copy of the crowded clk_tx root for the far
buffers) and one more: an SRAM clock pin that arrives early on a line
longer than 700 um is delayed by a clkbuf_16 halfway along the line
instead of a clkbuf_4 at its far end, so that gen_bank[3]'s clk1 line
gets a second driver. Commit 0c64ffe added the tile-edge rule to the ECO.
The clock stage's estimate at ss:

================================= ============= =============
Figure (estimate, ss)             Clock 7       Clock 9
================================= ============= =============
clk_tx region above, mean         2.059 ns      2.298 ns
clk_tx registers, mean            1.957 ns      2.174 ns
gen_bank[3] clk1                  3.098 ns      3.069 ns
gen_bank[7] clk1                  2.953 ns      3.164 ns
latest SRAM clk1 (gen_bank[0])    3.307 ns      3.307 ns
================================= ============= =============

``make signoff THREADS=8`` on a clean clone of 0c64ffe (run sign 13)
routed with no violation, and the first ECO round's detailed route, where
eco 15 had stopped, completed (153 nets routed again by the new rule).
The ECO ended with setup +0.069 ns, no antenna net and 33 slew pins on
its own extraction, against 63. The sign-off command then read:

======================================== ================ ================
Check                                    Sign 12          Sign 13
======================================== ================ ================
slew pins at ss / tt / ff                63 / 0 / 0       34 / 3 / 0
worst slew at ss                         0.680 ns         0.908 ns
capacitance pins at ss                   0                1 (27.79 fF)
hold, worst                              +0.032 ns        -0.018 ns
setup, worst (func ss)                   +0.069 ns        +0.070 ns
cell area                                639,765 um2      634,949 um2
rebuilt                                  4 of 4           1 of 4
clk_half insertion, ss (own script)      3.433 ns         3.541 ns
clk_smp skew, ss (own script)            0.614 ns         0.596 ns
crossing spread, ss func / shift         0.611 / 0.612    0.593 / 0.617 ns
======================================== ================ ================

The clk_tx lines left the list, and gen_bank[3]'s clk1 line kept two
pins at 0.52 and 0.54 ns instead of 13, but its clkbuf_16 halfway along
made it the latest clk_half pin at 3.541 ns, over the 3.5 ns limit: on the
estimate it arrived 0.03 ns earlier than with the clkbuf_4, after routing
0.11 ns later. But the pclk line's middle piece,
from the repeater at y = 710 um in channel 3-4 to the one above the
band, 694 um apart, was routed over 2,439 um (1,513 um of met3 and 926 um
of met4) on the clock layers met3 and met4, and reads 0.79 ns at
``clk_pclk_line_2/A``. The pclk registers then arrive later than on the
estimate, and the shift-mode path from ``u_apb/acknowledge_reg`` into its
synchronizer misses hold by 0.018 ns at ff; the hold stage had judged it
on the estimate. A repair-design buffer (``wire37193``, a clkbuf_16 in the
row channel) drives 1,593 um of routed wire to ``wire38002`` 486 um away,
0.91 ns at ss and 0.62 ns at tt, which none of the three ECO rounds
changed. ``gen_bank[5]``'s ``dout1[14]`` carries 27.79 fF against 27.56.
The Liberty models differ from the committed ones, as expected of a new
clock tree.

A failed hold check and a missed insertion limit are worse than the slew
pins that the change removed, so the clock and ECO scripts went back to
those of b3ee305 (544146b), and sign 12 stays the closing run.

The ECO passed over net37123 because the input of ``wire38002``, a buf_8,
lies 5.08 um from the nearest node of the net's decoded wire (its end at
the antenna diode), and the path repeaters take a load only within 5 um;
the diode alone is left, which does not count as the far load, so the
1,615 um path got no repeater.

Probe: clock 10, route 9, eco 19
================================

A probe in a work tree of 0c64ffe, on the scan database of sign 13 at 6
threads, kept the clk_tx line repeaters, the copy of the crowded clk_tx
root and the ECO's tile-edge rule, left the pclk line and the SRAM line
delays as in b3ee305, and let the path repeaters take loads within 20 um
of the wire. Route 9 ended with no violation (global-route overflow 108,
-0.831 ns on the global-route estimate), and the ECO's three rounds
completed (585, 1,268 and 482 s) with setup +0.093 ns and 42 slew pins on
its own extraction. ``signoff run --only slack,electrical,clocks,antenna``
and ``make clock-figures`` on its final database:

======================================== ================ ================
Figure                                   Sign 12          Probe
======================================== ================ ================
slew pins at ss / tt / ff                63 / 0 / 0       42 / 0 / 0
worst slew at ss                         0.680 ns         0.696 ns
capacitance pins                         0                0
setup, worst (func ss)                   +0.069 ns        +0.093 ns
hold, worst                              +0.032 ns        +0.028 ns
clock-pin slew at tt                     104.67 ps        106.29 ps
antenna                                  no net           no net
clk_smp insertion, ss                    3.484 ns         3.489 ns
clk_half insertion, ss                   3.433 ns         3.403 ns
clk_smp skew, ss                         0.614 ns         0.645 ns
clk_tx skew, ss                          0.551 ns         0.606 ns
crossing spread, ss                      0.611 ns         0.645 ns
======================================== ================ ================

Of the 42 pins, 2 are on the pclk line and 13 on gen_bank[3]'s clk1 line,
as in sign 12; the clk_tx lines are gone. The later clk_tx registers now
lead gen_bank[4]'s write port by 0.606 ns (``u_hbuf_wr/wr_en[0]_reg``
against ``clk0``), past the 0.6 ns skew limit, and the clk_smp skew and
crossing spread grew by 0.03 ns. The sign-off run covered only the four
checks named; drc, lvs, the views and the own checks other than the
clock script were not run on the probe. Its scripts were not committed.

For the next attempt: balance the write ports to the later clk_tx
registers (the clock stage brings the registers to the latest write port
only from below); keep the pclk line out of channel 3-4 above the lower
SRAM row or route its pieces before the signal nets; a driver halfway
along gen_bank[3]'s clk1 line only together with a shorter line ahead of
it, since on its own it put the pin at 3.541 ns; the 20 um load rule of
the path repeaters; and hold repair on the routed extraction after any
change of the clock lines.
