==============
Release 1.0
==============

Release 1.0 of ``pcc`` is not made. The block is not signed off: run sign 11,
``signoff run signoff/pcc.toml -j 8 --record`` at commit edbe3fb on the
database of route 5 and eco 17, ended SIGNOFF OPEN with one check
open, and the project's own clock script misses the skew and crossing
targets. The release is made with ``signoff run signoff/pcc.toml
--release`` after ``make signoff`` and ``make handoff`` once a whole run
gives SIGNOFF PASS. This page gives the state of each part of 1.0 at run
sign 11.

Views
=====

Every view is written by ``make handoff`` from the final database, in
``build/pcc/handoff``. The integration notes describe each one.

====================================================== ======================== =================
View                                                   Written by               Committed
====================================================== ======================== =================
``pcc.gds``, with fill                                 ``flow/gds.py``          no
``pcc.lef``, abstract                                  ``flow/pcc/handoff.tcl`` ``views/pcc.lef``
``pcc_ss.lib``, ``pcc_tt.lib``, ``pcc_ff.lib``         ``flow/pcc/handoff.tcl`` ``views/``
``pcc.v``, ``pcc_physical.v``                          ``flow/pcc/handoff.tcl`` no
``pcc_ss.spef``, ``pcc_tt.spef``, ``pcc_ff.spef``      ``flow/pcc/handoff.tcl`` no
``pcc_func.sdc``, ``pcc_shift.sdc``, ``pcc_model.sdc`` ``flow/handoff_sdc.tcl`` no
====================================================== ======================== =================

In run sign 11 the abstract matched the database (``scripts/check_lef.tcl``),
the ss model matched the block's own timing on 538 arcs within 2 ps
(``scripts/check_liberty.tcl``), and the sign-off command's rebuilt check
found the committed abstract and models equal to the built ones. Each view
script failed on its bad input on the views of run sign 11
(``make check-views-fault``: the abstract over the notch, the stand-alone
SDC with the mean arrival left in, the ss model with a late ``res_valid``).
The three view faults of ``signoff/pcc.toml`` are planted only by a release
run, which has not been made.

Sign-off by check
=================

Run sign 11, ``signoff run signoff/pcc.toml -j 8 --record``:

======================== ======== ====================================================
Check                    Result   Figure
======================== ======== ====================================================
lock                     pass     locked limits equal the project's copy
rebuilt                  pass     4 of 4 views equal
design, size             pass     45,203 cells without buffers and ties
structure                pass
bench                    pass     14 of 14 items
equiv                    pass
crossings                pass
coverage                 pass     lines 98.7%, branches 98.5%
mutants                  pass     30 of 30 and 20 of 20 caught
gatesim                  pass     18 of 18 items
rtl                      pass
placement, macros        pass
grid, ir                 pass     static drop 0.061% on each rail (est.)
parasitics               pass
corners                  pass
slack                    pass     setup +0.069 ns (func ss), hold +0.032 ns (shift ff, u_apb/cfg_cfreq[19]_reg)
clocks                   pass     clock-pin slew 104.67 ps at tt
electrical               open     slew on 63 pins at ss in each mode, none at tt or
                                  ff, worst 0.680 ns
antenna                  pass     no net
routing                  pass     0 open nets, 0 violations
power                    pass     111.7 mW at tt on the workload
constrained, sdc         pass
exceptions               pass
drc, lvs                 pass
goals                    pass     die area 7.428 mm2 against at most 7.430 mm2
faults                   pass     6 of 6 caught (the three view faults only at a release)
frozen, levels           n/a      nothing frozen, no hardened level
record                   n/a      figures recorded in runs/signoff.csv
======================== ======== ====================================================

Own checks
==========

``make own-checks`` ran on the same database at commit e728475 (run
sign 10).

================================ ======== ==============================================
Check                            Result   Figure (run sign 11)
================================ ======== ==============================================
clock insertion, ss              pass     clk_smp 3.484 ns, clk_half 3.433 ns, clk_sym
                                          3.104 ns against 3.5 ns
crossing arrivals, ss            miss     0.611 ns against 0.5 ns
skew within each clock, ss       miss     clk_smp 0.614 ns against 0.6 ns
clock figures, ff                pass     clk_smp 1.289 ns, spread 0.234 ns
utilization                      pass     45.15% at the floorplan, 49.08% final
carrier loop latency             pass     16 cycles, RTL and final netlist
scan shift                       pass     8 chains of 598 flops, 0 errors
four-state reset simulation      pass     0 unknown events in 4 runs
================================ ======== ==============================================

Open items
==========

============================== ==================================================
Item                           Figure and cause
============================== ==================================================
electrical                     63 slew pins at ss, worst 0.680 ns. 33 lie on
                               three clock lines of the clock stage, which
                               the ECO leaves alone; the other 30, at 0.50 to
                               0.60 ns, on SRAM address and data pins and on
                               short nets of cells that design repair cannot
                               make stronger.
clock skew, crossing spread    0.614 and 0.611 ns at ss, the latest clk_smp
                               register (``u_loop/cstep[31]_reg``) against the
                               earliest rotator and interpolator registers.
============================== ==================================================
