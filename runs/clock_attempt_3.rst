==========================================
Clock trees, third attempt at the insertion
==========================================

Run sign 2 measured clk_smp at 3.530 ns of insertion on its extraction at
ss, with 0.655 ns of skew and the same 0.655 ns across the crossing flops.
The latest pins hang below the south-east clk_smp quadrant, and the sample
path shows why: the branch buffer drove 165 fF, two clkbuf_4 delays stood
ahead of the quadrant buffer, and the builder's own root buffer and the
level below it drove 298 and 149 fF. The sign-off clocks check also failed
at tt on four clk_tx pins at 201 ps against 150 ps.

Clock 7 reran the clock stage on the scan database of sign 2. Figures come
from ``scripts/clock_figures.tcl`` on the clock-stage database with wire RC
correlated with extraction, and the tt transition from the same estimate
with the tt Liberty. On the sign-2 clock stage this estimate read clk_smp
0.30 ns below the extraction at its latest pin and 0.06 ns at its earliest.

What the trees showed
=====================

* The weight clock gate hung on the branch net 700 um away from the
  centre, so the branch net carried 148 fF and every quadrant paid about
  0.1 ns for it.
* Each quadrant buffer at the centre only drove the wire to the builder's
  root buffer, two clkbuf_16 stages in series that took 0.6 to 1.1 ns.
* One level of the south-east quadrant drove 108 to 229 fF, and the leaves
  below its heaviest buffer held the latest sinks.
* Each clock was balanced on its own by the mean of its trees, so clk_sym
  stayed 0.25 ns ahead of clk_half and the south-east quadrant, lifted by
  its mean, kept a 0.3 ns tail above the others.
* The four clk_tx pins hung on a leaf 530 um away, which the builder left
  without clustering in the region above the band.

Changes
=======

The gate takes a clkbuf_16 of its own beside the branch buffer. The root
buffer below each core quadrant is taken out, and twins of the quadrant
buffer share the first level wherever its load would pass 230 fF, the load
at which the sign-2 extraction reached 0.46 ns of transition. Any tree
buffer of the core clocks above 150 fF shares its loads with a twin beside
it. All trees of clk_smp, clk_half and clk_sym are brought to the middle of
the latest tree's sink arrivals in one group, which replaces the branch
delay. Sinks more than 140 um from their leaf, or left on a branch point more
than 70 um from any leaf, get a leaf buffer of their own fed from the
nearest leaf's parent. SRAM clock lines that need a repeater hang on the
clock root itself. Delay cells are fixed where they are inserted, because
chains of five and six clkbuf_4 that the legaliser spread out ran 0.1 to
0.2 ns slower than when they were measured.

The log of the balancing step::

    clock: clk_half_quadrant_north_west_net at 2.968, latest tree 2.968
    clock: mean arrival at ss clk_smp 2.809
    clock: mean arrival at ss clk_half 2.879
    clock: mean arrival at ss clk_sym 2.784

Results
=======

=========================== ================ ================
Figure (estimate, ss)       Sign 2 clock     Clock 7
=========================== ================ ================
clk_smp insertion           3.232 ns         3.220 ns
clk_smp skew                0.418 ns         0.466 ns
clk_half insertion          3.317 ns         3.138 ns
clk_sym insertion           2.980 ns         3.071 ns
clk_tx skew                 0.394 ns         0.248 ns
crossing spread, func       0.434 ns         0.462 ns
crossing spread, shift      0.450 ns         0.505 ns
clk_tx pin transition, tt   0.183 ns         0.132 ns
=========================== ================ ================

At ff the crossing spread is 0.188 ns in func and 0.218 ns in shift, and
clk_smp reaches 1.249 ns. Setup at the clock stage ends at -0.09 ns, as in
sign 2.

The attempt fixes the clk_tx transition but not the insertion. Taking out
the root buffers lowered the latest tree by 0.3 ns, yet the clk_smp trees
needed chains of up to six clkbuf_4 to reach it, and their spread grew to
0.47 ns, so clk_smp ends where it began. The shift crossing spread misses
0.5 ns already on the estimate. The insertion and skew of clk_smp stay
listed with the figures of sign 2.

Not checked
===========

Hold repair was not run on this tree, and the tree was not routed or
extracted. The SRAM read clocks of the bottom row took antenna diodes in
sign 2's route stage (371 fF on one feed, 0.57 ns of transition), which
the clock stage does not see.

The changes of this attempt were not taken into the flow, because they
leave clk_smp where it was and break the shift crossing spread on the
estimate. The clock stage of the flow is still the one of run sign 2. The
clk_tx leaf rule alone (a leaf buffer of its own for a sink far from its
leaf) is the part to carry into the next clock stage, with hold repair and
a routed extraction to confirm it.
