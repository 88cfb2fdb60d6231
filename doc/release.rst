========
Releases
========

Release 1.2.1
=============

Release 1.2.1 is the ECO of release 1.2 as it rebuilds from the
repository: the same patches in ``eco/``, the same function and the same
stage, which now makes its leaf buffers in the order of their nets' names
instead of their handles' addresses (runs/eco_repeat.rst). The database of
try eco function 24, from which 1.2 is made, cannot be rebuilt from any
commit, since that order changed from run to run. It is made from run sign
18, one whole ``make signoff`` with no arguments on a clean clone of
commit 92623be with ``build/`` linked to an empty folder (13,722 s, 229 minutes, beside run sign 17 and other runs for most of it). That
run rebuilt release 1.1 and the ECO and ended::

   SIGNOFF PASS pcc: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pcc_eco: 32 passed; not applicable: levels, record

with every own check of both passing. Its release databases, netlists and DEF files equal
those of run sign 15, and its ECO databases, netlists, DEF files and views
those of runs eco function 25, 26 and sign 17, byte for byte (the GDS but
for its time stamps). It recorded the same figures as sign 17.

Run sign 17 is the same ``make signoff`` on a clean clone of commit
2be5491, whose checkout was moved to 92623be at 23:49, while the release's
repair rounds ran. The files that changed between them (the ECO's frozen
list and views, ``flow/eco_frozen.py`` and an added Makefile target) are
read only by the ECO's sign-off, which ran after the move. It took 13,554 s
(226 minutes, beside other runs) and ended as sign 18 did. Its release
databases equal those of run sign 15 byte for byte, its ECO databases
those of runs eco function 25 and 26, and the ``pcc`` figures it recorded
equal sign 15's, so release 1.1 rebuilds. The release run,
``signoff run signoff/pcc_eco.toml --release -j 6`` on its build at commit
0c5f104, ended::

   SIGNOFF PASS pcc_eco: 33 passed; not applicable: levels

Its record check passed 21 of 21 items against the ``pcc_eco`` rows of
``runs/signoff.csv``, and its faults check planted the five bad inputs of
``signoff/pcc_eco.toml``, each of which failed its script with its
message.

The views are under ``views/eco/`` and the figures are the ``pcc_eco`` rows
of ``runs/signoff.csv``. The frozen check names the 148 cells that the ECO
changes (physical implementation, section Functional ECO) and passed with
the figures below.

================================= ================ ================
Figure (ss unless named)          1.2 (try 24)     1.2.1 (sign 18)
================================= ================ ================
setup, func ss                    +0.096 ns        +0.095 ns
hold, worst                       +0.052 ns        +0.048 ns
                                  (shift ff)       (shift ff)
slew pins over 0.5 ns             none, worst      none, worst
                                  0.481 ns         0.481 ns
clock-pin slew at tt              113.11 ps        113.39 ps
insertion, clk_smp / half / sym   3.486 / 3.382 /  3.485 / 3.382 /
                                  3.374 ns         3.374 ns
clk_smp skew                      0.555 ns         0.554 ns
crossing spread, func / shift     0.464 / 0.474 ns 0.463 / 0.473 ns
cell area                         648,297 um2      648,317 um2
power at the workload, tt         112.6 mW         112.6 mW
cells added / removed (frozen)    897 / 95         896 / 95
cells resized / moved (frozen)    41 / 18          41 / 18
utilization on the L, final       49.22%           49.22%
longest scan chain                631 flops        631 flops
workload cancellation             23.18 dB         23.18 dB
================================= ================ ================

The worst setup path is the release's own (``u_interp/phase_3[1]_reg`` to
``u_interp/product_i[0][16]_reg``). The worst hold path is the input
``smp_i[7]`` to ``u_eq/pin_i[7]_reg`` in shift at ff, where 1.2 had the
release's ``u_hbuf_wr/wp_gray[3]_reg`` to its synchronizer. In the
Liberty views, four inputs differ by about 1.2 ns at ss (0.58 ns at tt,
0.40 ns at ff): ``smp_i[7]``,
``smp_i[5]``, ``smp_q[4]`` and ``smp_q[1]`` read 0.0072 pF and a hold
constraint of 2.33 ns at ss (``smp_i[7]``, rise), as in release 1.1 and as
the other sample inputs do, where 1.2 gave them 0.0046 pF and 1.22 ns.
Every other timing entry moves by at most 0.008 ns. The LEF and the constraints
are unchanged.
Release 1.2 stays as committed at 0087e58 with its views, and its record
is kept below.

Release 1.2
===========

Release 1.2 changes the timing detector's midpoint (specification, sections
Detectors and Known limitations) as a functional ECO on the final database
of release 1.1. It is made from try eco function 24: ``make eco-function
eco-handoff THREADS=4`` on a clean clone of commit 2957401, with the build
of run sign 15 copied in as the release's build, so the release's stages
stayed current and only the ECO's ran. It is **signed off**: ``signoff run
signoff/pcc_eco.toml -j 8 --record`` on that build, at commit 86ca380,
ended::

   SIGNOFF PASS pcc_eco: 32 passed; not applicable: levels, record

and ``make eco-own-checks`` passed at commit 57ddfa6. The views of the
ECO's database are under ``views/eco/`` (the rebuilt check found them
equal), and the run's figures are the ``pcc_eco`` rows of
``runs/signoff.csv``. The database of release 1.1 is unchanged, and ``make
signoff`` still rebuilds it (run sign 16).

The release run, ``signoff run signoff/pcc_eco.toml --release -j 6`` on the
same build at commit ef05044, ended::

   SIGNOFF PASS pcc_eco: 33 passed; not applicable: levels

Its record check passed 21 of 21 items against the ``pcc_eco`` rows of
``runs/signoff.csv``, and its faults check planted the five bad
inputs of ``signoff/pcc_eco.toml`` (``covered_notch``, ``late_residual``,
``cut_link``, ``delayed_sram_clock``, ``enable_stuck``), each of which
failed its script with its message.

The first ``make eco-signoff`` on that build failed rebuilt, slack,
electrical and clocks only because nothing failed under the ECO's four
pending rows any more, passed every other check that it reached, and was
stopped. The rows were removed, and the sign-off command and ``make
eco-own-checks`` were then run on their own. The first run of the own
checks stopped on the carrier loop latency check of the ECO's netlist,
which reads only netlists inside the patched sources' tree; the Makefile
now copies the netlist there first, and the second run passed.

Cancellation at EQ_TAPS 2, from the model, and on the workload from the
bench (``FIGURE cancellation_db``, the goal of ``signoff/pcc_eco.toml``):

================ ============ ============
Scenario         1.1 (dB)     1.2 (dB)
================ ============ ============
acquire          20.98        22.41
drift            19.36        23.73
gaps             15.26        19.92
workload         21.13        23.18
================ ============ ============

The loop-frozen scenarios do not use the timing detector and are unchanged.
The bench passes on the patched RTL and on the ECO's final netlist
(gatesim, 18 of 18 items), and each of its four workload runs on the final
netlist (three random starts and all ones) prints ``FIGURE cancellation_db
23.18``. The rtl check holds that netlist to the patched RTL
(93 of 93 outputs proved; 4,688 of 4,909 registers' next states proved and
the rest over 64 random runs of 20,000 cycles).

The ECO adds 897 cells and removes 95 of the release's: 651 cells of the
changed registers' cones, 33 registers, 74 buffers between the release's
nets and the cones, 23 on the added registers' scan pins, 3 isolating
buffers, 2 clock buffers, 105 repair buffers and 6 hold buffers. Its first
routing took 1,021 nets, two repair rounds 120 and 47, and the hold session
12. The layout has no spare cells, so the new cells sit in free sites and
the ECO routes on met1 to met4, the release's signal layers.

================================= ================ ================
Figure (ss unless named)          1.1 (sign 15)    1.2 (try 24)
================================= ================ ================
setup, func ss                    +0.102 ns        +0.096 ns
hold, worst (shift ff)            +0.052 ns        +0.052 ns
slew pins over 0.5 ns             none, worst      none, worst
                                  0.481 ns         0.481 ns
clock-pin slew at tt              104.85 ps        113.11 ps
insertion, clk_smp / half / sym   3.485 / 3.382 /  3.486 / 3.382 /
                                  3.374 ns         3.374 ns
clk_smp skew                      0.555 ns         0.555 ns
crossing spread, func / shift     0.465 / 0.473 ns 0.464 / 0.474 ns
cell area                         641,017 um2      648,297 um2
power at the workload, tt         111.9 mW         112.6 mW
longest scan chain                598 flops        631 flops
================================= ================ ================

The worst setup path of 1.2 is the release's own
(``u_interp/phase_3[1]_reg`` to ``u_interp/product_i[0][16]_reg``), and the
ECO's paths are not among the ten worst on its extraction. The clock-pin
slew at tt is the added ``u_det/blend_base_i[4]_reg``'s. The 33 added
registers join the scan chain of their nearest register, so chain 5 holds
631 flops against 598 on the others, and a scan load takes 33 more shift
cycles.

Release 1.1
===========

Release 1.1 of ``pcc`` is made from run sign 15, one whole ``make signoff
THREADS=8`` on a clean clone of commit b94a9e4 with an empty build folder.
It is **signed off**: the sign-off command ended SIGNOFF PASS and every own
check passed. Its views are the ones that sign 15 built, equal to those
under ``views/`` (the rebuilt check), and its figures are recorded in
``runs/signoff.csv``. ``signoff/pending`` is empty.

Against release 1.0 the flow has a last ECO stage on the routed database
(``flow/pcc/eco_final.tcl``, described in doc/physical.rst and
runs/eco_final.rst): repeaters on the routed path of the slow clock lines,
delays ahead of the early leaf buffers of the three core clocks, fixes of
the slow signal nets (a222oi_1 over 0.44 ns split into an a22o_1 and an
a21oi_1), a copy of the crowded clk_tx root, and hold repair at ff after
it. The RTL, constraints and limits are those of 1.0.

================================ ================ ================
Figure (ss unless named)         1.0 (sign 12)    1.1 (sign 15)
================================ ================ ================
slew pins over 0.5 ns            63, worst 0.680  none, worst 0.481
setup, func ss                   +0.069 ns        +0.102 ns
hold, worst                      +0.032 ns        +0.052 ns
clk_smp skew                     0.614 ns         0.555 ns
crossing spread, func / shift    0.611 / 0.612 ns 0.465 / 0.473 ns
insertion, clk_smp / half / sym  3.484 / 3.433 /  3.485 / 3.382 /
                                 3.104 ns         3.374 ns
clk_tx skew                      0.551 ns         0.527 ns
cell area                        640,941 um2      641,017 um2
power at the workload, tt        111.7 mW         111.9 mW
================================ ================ ================

Sign-off by check
-----------------

Run sign 15, ``signoff run signoff/pcc.toml -j 8 --record`` inside ``make
signoff``::

   SIGNOFF PASS pcc: 31 passed; not applicable: frozen, levels, record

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
rtl                      pass     222 of 15,133 compare points rest on 20,000
                                  random cycles (``u_det`` lane errors)
placement, macros        pass
grid, ir                 pass     static drop 0.061% on each rail (est.)
parasitics               pass
corners                  pass
slack                    pass     setup +0.102 ns (func ss), hold +0.052 ns (shift
                                  ff, ``u_hbuf_wr/wp_gray[3]_reg`` to its
                                  synchronizer)
clocks                   pass     clock-pin slew 104.85 ps at tt
electrical               pass     no pin over 0.5 ns, worst 0.481 ns at ss
                                  (``gen_bank[3]`` ``addr1[0]``)
antenna                  pass     no net
routing                  pass     0 open nets, 0 violations
power                    pass     111.9 mW at tt on the workload
constrained, sdc         pass
exceptions               pass
drc, lvs                 pass
goals                    pass     die area 7.428 mm2 against at most 7.430 mm2
faults                   pass     6 of 6 caught
frozen, levels           n/a      nothing frozen, no hardened level
record                   n/a      figures recorded in runs/signoff.csv
======================== ======== ====================================================

Own checks
----------

``make own-checks`` ran inside ``make signoff`` of run sign 15.

================================ ======== ==============================================
Check                            Result   Figure (run sign 15)
================================ ======== ==============================================
clock insertion, ss              pass     clk_smp 3.485 ns, clk_half 3.382 ns, clk_sym
                                          3.374 ns against 3.5 ns
crossing arrivals, ss            pass     0.465 ns (func), 0.473 ns (shift) against
                                          0.5 ns
skew within each clock, ss       pass     clk_smp 0.555 ns, clk_tx 0.527 ns against
                                          0.6 ns
clock figures, ff                pass     clk_smp 1.290 ns, spread 0.182 ns (func) and
                                          0.194 ns (shift)
utilization                      pass     45.15% at the floorplan, 49.10% final
carrier loop latency             pass     16 cycles, RTL and final netlist
scan shift                       pass     8 chains of 598 flops, 0 errors
four-state reset simulation      pass     0 unknown events in 4 runs
================================ ======== ==============================================

Release run
-----------

After ``make signoff``, ``make handoff`` wrote the views again on the
build of sign 15 (``check_lef`` passed, and ``check_liberty`` found 538
arcs within 2 ps). The first ``signoff run signoff/pcc.toml --release -j
8`` on that build, at b94a9e4, ended::

   SIGNOFF FAIL pcc (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Its two scan-shift faults (``cut_link``, ``enable_stuck``) failed their
clean run with ``scan_shift: netlist build/pcc/final.v not found``: the
project had grown over 3 GB, so the command's copies left out the built
files over 1 MB, and those two entries did not name the final netlist
under ``needs``. Commit 565a154 adds it to both, and changes nothing else.
The release run at 565a154, on the same build, ended::

   SIGNOFF PASS pcc: 32 passed; not applicable: frozen, levels

Every check passed as in sign 15, the record check found the 20 figures of
``runs/signoff.csv`` again, and the faults check planted all 11 bad inputs
of ``signoff/pcc.toml`` (26 minutes). Each own or view script failed on its
bad input with its message:

====================== ============================= ======================================
Fault                  Check                         Message
====================== ============================= ======================================
grown_logic            utilization                   not within
late_step              carrier loop latency          carrier loop latency 20
pslverr_no_reset       four-state reset simulation   unknown pready, pslverr
cut_link               scan shift                    breaks after
enable_stuck           scan shift                    mismatch chain
delayed_sram_clock     clock figures                 clk_half skew
sram_flipped           floorplan                     column 3 needs MY
sram_off_grid          floorplan                     above the 6.9 um grid
covered_notch          abstract LEF                  is not the die's outline
mean_arrival_left      stand-alone SDC               'mean_clock_arrival' is left in
late_residual          ss Liberty model              res_valid rise: output from the
                                                     rising edge of clk_smp
====================== ============================= ======================================

Release 1.0
===========

Release 1.0 of ``pcc`` is made from run sign 12, one whole ``make signoff
THREADS=8`` on a clean clone of commit b3ee305 with an empty build folder.
The flow of the release is that of b3ee305, and its views are the ones that
sign 12 built, as ``views/`` holds them at commit 214cb0c. Release 1.0 is
**not signed off**. Sign 12
ended SIGNOFF OPEN with the electrical check open, the project's own clock
script misses the clk_smp skew and crossing targets, and the release run on
its build, ``signoff run signoff/pcc.toml --release``, fails on the open
item (below). Both items had missed three attempts each when the release
was made, and they stood in ``signoff/pending`` with their figures.
Release 1.1 replaced it (above).

Views
-----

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

In run sign 12 the abstract matched the database (``scripts/check_lef.tcl``),
the ss model matched the block's own timing on 538 arcs within 2 ps
(``scripts/check_liberty.tcl``), and the sign-off command's rebuilt check
found the committed abstract and models equal to the built ones. Each view
script failed on its bad input in the release run of sign 12 (the abstract
over the notch, the stand-alone SDC with the mean arrival left in, the ss
model with a late ``res_valid``), as it did on the views of run sign 11
with ``make check-views-fault``.

Sign-off by check
-----------------

Run sign 12, ``signoff run signoff/pcc.toml -j 8 --record`` inside ``make
signoff``:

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
faults                   pass     6 of 6 caught (11 of 11 in the release run)
frozen, levels           n/a      nothing frozen, no hardened level
record                   n/a      figures recorded in runs/signoff.csv
======================== ======== ====================================================

Own checks
----------

``make own-checks`` ran inside ``make signoff`` of run sign 12.

================================ ======== ==============================================
Check                            Result   Figure (run sign 12)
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

Release run
-----------

``signoff run signoff/pcc.toml --release -j 8`` ran on the build of sign 12
at b3ee305 and ended::

   SIGNOFF FAIL pcc (not signed off): 31 passed; failed: electrical; not applicable: frozen, levels

Under the release bars the open electrical item fails. Every other check
passed as in sign 12, the record check found the 20 figures of
runs/signoff.csv again, and the faults check planted all 11 bad inputs of
``signoff/pcc.toml``, the release ones among them. Each own or view script
failed on its bad input with its message:

====================== ============================= ======================================
Fault                  Check                         Message
====================== ============================= ======================================
grown_logic            utilization                   not within
late_step              carrier loop latency          carrier loop latency 20
pslverr_no_reset       four-state reset simulation   unknown pready, pslverr
cut_link               scan shift                    breaks after
enable_stuck           scan shift                    mismatch chain
delayed_sram_clock     clock figures                 clk_half skew
sram_flipped           floorplan                     column 3 needs MY
sram_off_grid          floorplan                     above the 6.9 um grid
covered_notch          abstract LEF                  is not the die's outline
mean_arrival_left      stand-alone SDC               'mean_clock_arrival' is left in
late_residual          ss Liberty model              res_valid rise: output from the
                                                     rising edge of clk_smp
====================== ============================= ======================================

Open items
----------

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
