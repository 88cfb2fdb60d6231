=============================================
ECO stage that repeats, and release 1.2.1
=============================================

A clean-checkout rebuild of commit 2ac3ddb (``make signoff THREADS=8``,
then ``make eco-signoff THREADS=4``, ``build/`` linked to an empty folder)
gave release 1.1 again to the last digit, but not release 1.2. Its ECO
database added 893 cells against 897 in try eco function 24, setup was
+0.092 ns against +0.096 ns, and the rebuilt check of ``pcc_eco`` failed
on ``views/eco/pcc_ss.lib``, ``pcc_tt.lib`` and ``pcc_ff.lib``, 15 or 16
entries each (at ss, ``smp_i[5]`` had a setup constraint of 2.306 ns
against 1.195 ns). Earlier, tries eco function 22 and 23 had parted from
their first antenna round on. The ECO stage did not repeat itself.

Cause
=====

``eco::buffer_leaves`` gives every release net that feeds a cone a buf_2
of its own, named ``eco_leaf_N`` in the order of
``lsort -unique [dict values $leaves]``. The values are SWIG handles, and
a handle spells its object's address, low byte first
(``_d08a778c54560000_p_odb__dbNet``). The addresses move from run to run,
so the order of the leaf nets, the buffers' names and the order in which
the cells were added all changed, and placement, repair and routing
followed them. Sorting all 62,336 nets of the release's final database by
handle in three OpenROAD sessions gave three different orders: 32,915 and
24,474 lines of the second and third list differ from the first.

Fix
===

The leaf nets are now taken in the order of their names, and the changed
registers that drive a leaf are upsized in name order too (that order
changes nothing, but no handle order is left in the stage). No other
``lsort`` in the ECO's scripts sorts handles. The Makefile pins the thread
counts: the release flow at 8 threads, as release 1.1 was made, and the
ECO at 4 (``ECO_THREADS``, which cannot be set from the command line).
Another ``THREADS`` builds the release flow into ``build/pcc_threadsN``.

Two runs of the stage
=====================

Runs eco function 25 and 26 ran ``make eco-function eco-handoff`` at
commit 2be5491 in two clean clones, each with a copy of the final build of
run sign 15 as the release's build, side by side (4 threads each, beside
other runs). They took 4,033 and 4,039 s, 2,745 s of it in the
``eco_function`` session. Their logs agree line for line, apart from
times and memory, and their outputs compare as follows (``cmp``; the GDS
with its BGNLIB and BGNSTR time stamps blanked):

=============================================== =======================
File (``build/pcc_eco/``)                       Runs 25 and 26
=============================================== =======================
eco_edits.tcl                                   equal
eco_function.odb, eco_hold_shift.odb            equal
eco_final.odb, final.odb                        equal
final.def, final.v, final_pg.v                  equal
reports/eco_function_changes.txt                equal
handoff/pcc.lef, pcc_ss.lib, pcc_tt.lib,        equal
pcc_ff.lib, pcc_func.sdc
handoff/pcc_ss.spef                             differs in the DATE line
final.gds                                       equal but for time stamps
=============================================== =======================

Against try eco function 24 (release 1.2) the databases differ, as the
leaf order now differs; the LEF and the constraints are equal, and each
Liberty view differs in the figures of the boundary registers of the
cones. The own extraction inside the stage read:

============================= ================= =================
Figure                        try 24 (1.2)      runs 25, 26
============================= ================= =================
cells added by the stage      761               761
dead cells removed            99                99
setup after routing, ss       +0.095 ns         +0.095 ns
slew pins, each extraction    5, 7, 0           7, 5, 2, 0
hold at ff, shift / func      +0.052 / +0.038   +0.052 / +0.048
frozen: added, removed        897, 95           896, 95
frozen: resized, moved        41, 18            41, 18
============================= ================= =================

Try 24's database cannot be rebuilt from any commit, so the ECO as it now
builds is released as 1.2.1, with the views of run 25 under ``views/eco/``
(doc/release.rst). The patches in ``eco/`` and the function are those of
1.2.

Frozen exceptions
=================

The frozen check of ``signoff/pcc_eco.toml`` excepted ``u_det/*``,
``u_rot/*`` and ``u_interp/*``, about 14,400 cells. The stage now writes
the release cells that it removed, resized or moved, and every cell that
it added, to ``reports/eco_function_changes.txt``, and
``flow/eco_frozen.py`` (``make eco-frozen``) writes the exceptions from
it: the 95 removed gates, the 18 upsized registers that legalization
moved, the 33 added registers and the ECO's clock leaf copies
(``*/eco_clock_leaf_*``, two cells), each group under a comment with its
reason. ``signoff run signoff/pcc_eco.toml --only frozen`` on run 25's
build passed 7 of 7 items, with placement allowing 113 changes and the
clock tree 35. The 23 upsized registers that kept their places are not
listed, since the check counts only places and the clock tree.

Whole runs
==========

Run sign 17 ran ``make signoff`` with no arguments on a clean clone of
2be5491 (moved to 92623be during the release's repair rounds, before any
step that reads the files that changed), and run sign 18 on a clean clone
of 92623be, each with ``build/`` linked to an empty folder. In both, every
release database, netlist and DEF equals sign 15's, and every ECO
database, netlist, DEF and view equals run 25's (the GDS but for its time
stamps). Both ended SIGNOFF PASS at ``pcc`` (31 passed) and ``pcc_eco`` (32
passed), with every own check passing. The ``pcc`` figures that they
recorded equal sign 15's.

Left open
=========

* The change list covers the ``eco_function`` session. The two hold
  sessions after it are held to the frozen check by the command alone.
* OpenROAD still writes the incremental global route's congestion report
  under stray names in the working folder (runs/eco_function.rst), in
  these runs too, one of them a handle (``_b8eb7a037b550000_p_odb__dbInst``).
