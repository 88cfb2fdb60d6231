=====================
Row channel blockage
=====================

Place 5 ran the carry-save equalizer (45,203 logic cells) through the
unchanged flow. Global routing ended with an overflow of 5,011 and clk_smp
at -3.39 ns, against 117 and -0.40 ns in place 3::

    met1   649933  173146  26.64%   4 / 1 / 1651
    met2   705794  166268  23.56%   1 / 3 / 3017
    met3   725136  110896  15.29%   4 / 1 / 225
    met4   496360   33589   6.77%   0 / 1 / 118

The markers lay over the SRAMs of column 3 and its neighbours, each with a
capacity of 0 and a usage of 1, on nets of the interpolator, the read side
and the SRAM wrappers. The unit map showed why: the placer had spread part
of the interpolator along the row channel between the SRAM rows, over
columns 2 to 4, so its nets crossed the macros to reach the logic above.

The floorplan now puts a soft blockage over the whole row channel, as it
already did over the vertical channels. Place 6 keeps the logic above the
band:

=========================== ============ ============
Figure at global route      place 5      place 6
=========================== ============ ============
overflow                    5,011        0
clk_smp WNS, ideal clocks   -3.39 ns     +0.08 ns
utilization on the L        47.6%        47.8%
placement time (6 threads)  30 min       12 min
=========================== ============ ============

The SRAM wrappers' cells still sit beside their macros' pins, since the
detailed placer and the resizer do not read soft blockages.
