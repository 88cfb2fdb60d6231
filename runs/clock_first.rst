=================
First clock trees
=================

The clock stage was brought up on the scan database of place 3 (the netlist
before the carry-save equalizer), then run on place 6. Clock figures come
from ``scripts/clock_figures.tcl`` with placement parasitics, at ss unless
stated.

Both corners in one session
===========================

The first tree was built and repaired with ss and ff loaded together. Hold
repair found 1,106 endpoints, the worst at -2.87 ns, and gave up::

    [INFO RSZ-0046] Found 1106 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The expanded paths showed why. At ff the capture clock of clk_half ran
through the trunk with ss delays (0.25 ns a stage against 0.09 at ff), and
at ss the capture clock of clk_sym ran with ff delays, so a clk_smp to
clk_sym path read -0.37 ns with two hold buffers of 1.2 ns in it. The timer
gives a divided clock the other corner's latency up to its divider when
both corners are loaded. From then on the clock stage loads ss alone, and
hold is repaired in one session at ff and then one at ss. On the same tree
hold then needed 221 buffers at ff and none at ss, with setup met at both.

Tree structure
==============

=============================== ======================= =====================
Trial                           Miss                    Change that followed
=============================== ======================= =====================
SRAM clock pins in the build    clk1 at 4.94 ns         pins left out, fed
                                (macro tree, 1.3 mm     after the build
                                average sink wire)
SRAMs on the nearest leaf       clk1 at 3.85 to 3.97 ns feeds from each
                                                        clock's root, with
                                                        repeaters, padded to
                                                        the mean
four-stage trunk, branch buffer clk_smp 3.98 ns         two-stage trunk, early
after it, 0.55 ns branch delay                          tap on the last trunk
                                                        stage, branch delay in
                                                        0.2 ns steps
gated branch on its own tree    clk_smp skew 0.65 ns    buffers ahead of the
                                (gate's registers       clock gate up to the
                                0.6 ns early)           clk_smp mean
write ports 2 mm from the       clk_tx skew 1.32 ns     clk_tx registers
write side                                              delayed to the latest
                                                        write port
test legs in 0.5 ns steps       clk_half 3.59 ns in     last steps of 0.2 ns
                                shift at ss
=============================== ======================= =====================

The skew figure of clk_smp first counted the dividers' reset synchronizer,
which sits on the early tap with the dividers (0.93 ns against 3.98). The
script now sets it apart with them, as the clock plan does for the dividers.
Lockup latches were measured on their falling edge at first, which read
0.3 ns late. The script now measures the rising edge at every sink, the edge
that closes a lockup latch.

On place 3's netlist the tree of the fourth trial met every target in both
modes at ss and ff but one (clk_half insertion 3.59 ns in shift at ss):
insertion 3.43, 3.42 and 3.21 ns, crossing arrivals within 0.32 ns, skew
at most 0.54 ns.

Tree on the carry-save netlist
==============================

Clock 5 ran the stage on place 7. The two outer SRAMs of the bottom row have
their read clocks 1.6 to 1.7 mm from the clock centre, and with a repeater
every 400 um their clk1 pins arrived at 3.75 ns. Buffer delay, not wire RC,
set that figure, so the repeaters now stand 800 um apart, and the pins
arrive at 3.36 ns. Hold repair then took 20 buffers at ff and none at ss.

========================= ========== ========== ========== ==========
Figure (clock 5)          func ss    func ff    shift ss   shift ff
========================= ========== ========== ========== ==========
insertion clk_smp         3.444      1.371      3.444      1.371
insertion clk_half        3.369      1.297      3.413      1.313
insertion clk_sym         3.228      1.247      3.268      1.252
crossing arrival spread   0.386      0.196      0.346      0.191
skew clk_smp              0.280      0.158      0.280      0.158
skew clk_half             0.336      0.138      0.336      0.138
skew clk_sym              0.170      0.073      0.170      0.073
skew clk_tx               0.240      0.123      0.240      0.123
skew pclk                 0.115      0.052      0.115      0.052
========================= ========== ========== ========== ==========

These use placement parasitics. The figures of record are those on the
routed database with extracted parasitics.
