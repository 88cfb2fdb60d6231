==========================
First whole sign-off run
==========================

Run sign 1 is ``signoff run signoff/pcc.toml -D build=build/pcc_e -j 10
--record`` on the database of route 3, built by commit efdfe2b: place 7,
then clock 6 (tree and repairs with wire RC correlated with extraction),
hold repair in four sessions, route 3 (repair on global-route parasitics,
antenna repair, detailed route with no violation) and eco 1 (two antenna
rounds on the routed wires, 82 nets then 5 then none). The whole run took
29 minutes, most of it in the DRC deck.

Passed: lock, design, bench, gatesim, coverage, mutants, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, slack, sdc, constrained, exceptions and goals.
Open: drc, clocks and electrical::

    fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ... 0.27um' at (2002.92, 1317.58)
         in pcc, (1145.02, 1407.86) in pcc
    fail slew/tt_025C_1v80: 685.79 ps (at most 150), u_hbuf_wr/wr_data[11]_reg/CLK;
         71 of 4790 pins over
    fail slew/func/ss_100C_1v60: 3692 pins over; worst gen_bank[4].u_sram/_64_/A 5.081 ns
    fail capacitance/func/ss_100C_1v60: 6 pins over; worst pclk 423.6 fF (at most 353.4)

=========================== =============================== ================
Figure                      Route 1 (timing checks only)    Sign 1
=========================== =============================== ================
setup, func ss              -1.007 ns                       +0.115 ns
hold, func ff               -0.075 ns                       +0.033 ns
hold, shift ss              -0.623 ns                       +0.264 ns
slew pins over at ss        11,827                          3,692
clock-pin slew at tt        628 ps                          686 ps
=========================== =============================== ================

The two DRC markers lie where an o21ai_0 abuts an and2_0, the same poly
spacing fault that conb_1 has beside some cells. The open slew pins are
mostly between 0.5 and 1.0 ns on nets that carry antenna diodes, and the
worst on the SRAM wrappers' test-mode nets, which the resizer skips because
case analysis holds test_mode. The write side's clock leaves still reach
their flops slowly: the tree builder's wire repair did not cure them.

The own checks on the same database (``make own-checks
BUILD=build/pcc_e``, extracted parasitics) pass the scan shift through all
eight chains of 598 flops (0 errors in 2,018 bits each), the four-state
runs, the carrier loop latency on the RTL (16 cycles) and the crossing
arrivals (0.45 ns at ss), and miss insertion (4.55 to 4.66 ns at ss
against 3.5 ns), skew of clk_half (0.68 ns) and clk_tx (0.82 ns) at ss, and
the utilization bar (49.07% against 49%). The extracted clock trees are
about 1 ns slower at ss than the placement estimate of clock 5: the trunk,
branch and tree buffers drive 140 to 230 fF each on the routed wires.

An ECO trial (eco 2) repaired slew on the extracted wires with test_mode and
scan_en freed: the resizer found 35 nets and buffered them, but detailed
routing then stopped on non-orthogonal wire pieces left by the resized
cells (DRT-1010), so it was not used.
