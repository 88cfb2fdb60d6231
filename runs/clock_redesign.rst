======================================
Clock distribution for insertion
======================================

Run sign 1 measured 4.55 ns (clk_smp), 4.60 ns (clk_half) and 4.46 ns
(clk_sym) of insertion at ss on its extracted trees, against the
specification's 3.5 ns. The path from the pin had ten stages: two trunk
stages up the spine (0.74 ns), a branch buffer driving 600 um to the tree
root (0.76 ns) and six levels of the tree builder, each buffer driving 140
to 230 fF. The divided clocks lost another 0.4 ns where legalization had
moved the test muxes 300 um away from the dividers, leaving the inverter
ahead of each mux with 137 fF to drive.

The clock-stage figures below come from the own script
(``scripts/clock_figures.tcl``) on the clock-stage database, with wire RC
correlated with extraction. On sign 1 that estimate was about 0.3 ns below
the extracted figure, so a tree is judged against about 3.2 ns there.

Attempt 1: pin at the notch, centre at the divided registers
=============================================================

The clk_smp pin moved from the foot of the spine to the notch's vertical
edge, 225 um from the clock centre, which moved to the centroid of the
clk_half and clk_sym registers (1791, 1339). The divider, inverters and
muxes were fixed at the centre, the clk_smp branch sinks were split in four
quadrants with a buffer each, and each divided clock kept one tree. The
first clean run (commit 5f35609) stopped in the balancing step, and its
tree database before balancing gave::

    clk_half: 598 sinks mean 3.435 max 3.589 at u_hbuf_rd/storage[83]_reg/CLK
    clk_sym: 601 sinks mean 3.078 max 3.208 at u_loop/st_e_c[2]_reg/CLK
        18    0.323    0.497    0.577    3.042 ^ clkbuf_2_2__f_clk_half/X

clk_half took four tree levels below its mux, and one of them drove 18
leaves and 323 fF. The clk_smp quadrants reached 2.42 to 2.85 ns.

Attempt 2: divided clocks in quadrants
======================================

Each divided clock was split in four quadrants around its own sinks, with
a clkbuf_16 for each beside the mux, which saves a tree level. The SRAM
clock lines took repeaters 1,400 um apart, since with 700 um the far clk1
lines (five clkbuf_16 stages) were the latest clk_half pins. Three faults of
the balancing step came out on the way and were fixed: the target was taken
again after each delay, so the quadrants leapfrogged from 2.85 to 3.39 ns;
the weight clock gate hung on a quadrant leaf, so its registers arrived at
3.54 ns; and the builder left lone sinks on branch points, a level ahead of
their tree, which put the clk_smp skew at 0.67 ns and the crossing spread
at 0.71 ns. The fixed centre cells also overlapped two tap cells (DPL-0033).

=================== ========= ==================== ====================
Figure at ss        Sign 1    Attempt 1 (estimate) Attempt 2 (estimate)
=================== ========= ==================== ====================
clk_smp insertion   4.55 ns   2.90 ns (unbalanced) 3.23 ns
clk_half insertion  4.60 ns   3.59 ns              3.31 ns
clk_sym insertion   4.46 ns   3.21 ns              2.98 ns
clk_smp skew        0.45 ns                        0.41 ns
clk_half skew       0.68 ns                        0.35 ns
clk_tx skew         0.82 ns                        0.39 ns
crossing spread     0.45 ns                        0.43 ns
=================== ========= ==================== ====================

Sign 1's column is extracted, the others are clock-stage estimates. Before
the lone sinks were moved, attempt 2 read 0.67 ns of clk_smp skew and a
crossing spread of 0.71 ns. Attempt 2 is the clock stage of run sign 2,
whose extracted figures are in its own record.
