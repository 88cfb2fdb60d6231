=================================================
Power attempt 1: APB clock gates and leaf sizes
=================================================

Release 1.1 draws 111.9 mW at tt on the workload (run sign 18, the power
check of the sign-off command), of which 64.0 mW is the SRAMs' fixed
6 mW each. The 47.9 mW of logic splits into the clock network
(13.24 mW), registers (14.93 mW), combinational cells with buffers
(19.72 mW) and leakage (0.14 mW). The target is at most 40.7 mW of logic
at ``pcc`` and 41.3 mW at ``pcc_eco``.

Causes
======

The power check's instance table of sign 18, with the activity that it
simulated, gives three causes that a change can reach:

* ``u_apb`` holds 1,343 flip-flops that draw 4.11 mW, nearly all of it on
  their clock pins. 1,341 of them toggle on fewer than one edge in a
  thousand: the shadows (pclk) change on writes, and the configuration,
  snapshot and debug word (clk_smp) on requests. Gating them should save
  about 3.8 mW of register power and most of the leaf buffers that clock
  them (about 1 mW).
* The tree builder made 441 leaf buffers, every one a clkbuf_16, though a
  leaf net carries 25 to 60 fF (for example 29 fF for nine sinks).
  Swapped on sign 18's final database, clkbuf_8 leaves gave 61.21 mW of
  instance power against 63.91 mW, clkbuf_4 leaves 59.87 mW. With clkbuf_8
  leaves the own clock figures at ss fell from 3.485 to 3.456 ns of
  clk_smp insertion, since the level above carries smaller inputs. With
  clkbuf_4 leaves the clock-pin slew at tt rose to 0.265 ns against the
  0.15 ns limit and the clk_smp skew to 0.648 ns.
* 11,946 buffers named by the placement's repair draw 6.73 mW, of which
  1.92 mW is their own internal power. They come from the timing-driven
  global placement, which repairs the design at an overflow of 0.63 and
  keeps the result. A probe with ``-keep_resize_below_overflow 0`` took
  2,596 s to place against 943 s and still inserted 12,570 buffers in its
  final repair, so this attempt leaves placement as it is.

Changes
=======

* ``pcc_apb`` takes four clock gates behind ``pcc_clk_gate``
  (specification, section Clock gates): the shadows on pclk, enabled by a
  taken write, and the configuration, the snapshot and the debug word on
  clk_smp, enabled by their load. Each enable also holds while its
  domain's reset is asserted, so that a simulation that starts in reset
  sets the reset values. The register loads are unchanged.
* The clock stage sizes each leaf buffer that the builder made to the
  smallest clkbuf whose sinks see at most 0.18 ns of transition at ss on
  the estimate (0.12 ns at tt on sign 18's extraction). The first version
  sized every level this way and made the quadrant trees 0.75 ns later
  (clk_smp latest tree 3.867 ns against 3.072 ns), so only the leaves are
  sized.
* The shadows' gate takes pclk from a clkbuf_16 of its own beside the pin.
  The gated trees are balanced before the clk_smp branch is aligned to the
  divided clocks, against the ungated registers of their clock, and a gated
  tree left more than 0.3 ns away stops the stage.
* The clk_tx alignment now lifts the dont_touch of its region buffers while
  it moves them. The faster clk_tx tree needed that alignment for the first
  time, and the stage had stopped with ODB-0370.

Clock-tree figures
==================

Run power 1 is the flow to the clock tree on the gated RTL before the
reset term was added to the enables. Its power is ``make power-estimate``
(``scripts/power_estimate.tcl``): the placement estimate of the wires, on
the activity that the power check's activity step simulated for that
database's own netlist. The same estimate on sign 18's clock-tree
database read 47.31 mW, against 47.9 mW from the sign-off check of its
final database.

==================== ============ ============
Group, tt (mW)       sign 18      power 1
==================== ============ ============
clock network        13.373       8.019
registers            14.930       11.008
buffers, inverters   7.488        7.774
other combinational  11.515       11.472
logic                47.306       38.273
==================== ============ ============

The leaves came out as 211 clkbuf_8, 133 clkbuf_4 and 97 clkbuf_16. The
own clock figures at ss on the estimate, and the setup and hold of the
stage's report:

==================================== ============ ============
Clock tree, estimate, ss             sign 18      power 1
==================================== ============ ============
clk_smp insertion (latest)           3.228 ns     3.194 ns
clk_half insertion                   3.312 ns     3.303 ns
clk_smp skew                         0.413 ns     0.421 ns
crossing-flop spread (func)          0.433 ns     0.529 ns
worst setup slack                    -0.090 ns    0.000 ns
==================================== ============ ============

The crossing spread is over 0.5 ns on this estimate. On sign 18 the last
ECO stage brought it from its extracted value to 0.465 ns, and that stage
is unchanged.

Review
======

A reviewer who had no part in the change read it against the
requirements and the plan, and ran the released and the gated
``pcc_apb`` side by side on random APB traffic with random resets in
Verilator and Icarus (8 seeds, about 1,500 debug reads a run) without a
mismatch. Its findings were that the gated trees were balanced only after
the branch alignment and only from below, that the sizing of every level
slowed the trees, that a simulation held in reset from time zero left the
gated registers unset, and that the specification's table used names that
the interface does not have. The changes above answer each of them.

Whole runs
==========

Run sign 19 was ``make signoff`` on a clean clone of 5d74846, with
``build/`` linked to an empty folder. Its clock stage stopped after
1,309 s at the new gate window::

  clock: u_apb/config_gate/u_cell registers at 3.400, ungated registers 3.007

The RTL with the reset term in the enables had placed differently from
power 1. The configuration's 520 registers took four tree levels below
their gate, against a quadrant buffer and three levels for the ungated
registers, and the sdlclkp_1 took 0.72 ns to drive the wire to its tree's
root, where a quadrant's clkbuf_16 took 0.58 ns. The clock stage now gives
every clock gate the sdlclkp_4 of the same function (commit 67060a2).

Run sign 20 is ``make signoff`` at 67060a2 on the build folder of sign 19.
Synthesis, placement and scan stitching have the same inputs there, so
make reran from the clock stage. The clock-tree database read 38.12 mW of
logic on the estimate (``make power-estimate``), and setup after the first
ECO round was -0.231 ns against -0.476 ns in sign 18. The third ECO round
then stopped in detailed routing, 40% into its first pass::

  [ERROR DRT-1231] Pin u_apb/tap\[6\]_reg/RESET_B does not have access point

Neither that register nor its reset net had changed in the round: the
register kept its place and its net its wires, but the router tore the net
up to clear a violation nearby and found no access point for the pin. A
retry inside the session was tried and does not work, because the error
ends the OpenROAD process. The round's database before routing, routed
again with that net's wire removed, went past the point where the route had
stopped. ``flow/route_retry.sh`` now runs each session that routes a
changed database again when it stops this way, with the nets of the named
pins routed again (``REROUTE_PINS``, read in ``flow/lib/routed.tcl``).
Rounds 0 and 1 had ended without the error, so they are kept, and round 2
ran again under the wrapper at 05ef05e: its first run stopped on the same
pin, and the second routed the net again and ended with 0 violations
(``stage saved build/pcc/eco.odb after 618 s``). ``make signoff`` then went
on from the last ECO stage, which stopped after 82 s::

  eco final: u_interp/_05263_, sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_1
  [ERROR EST-0104] inconsistent parasitics state

The stage resizes a slow net's driver with ``replace_cell``, outside the
resizer, and the next ``insert_buffer`` (a path repeater on
``gen_bank[0].u_sram/net38231``) refused to start. In sign 18 no
``insert_buffer`` followed a resize this way. Setting the parasitics again
after each resize (estimate, extraction of the unchanged nets, estimate of
the changed ones, as after the stage's other edits in the database) let the
stage run to its end: 29 signal nets over 0.48 ns, 20 with repeaters on
their paths, 4 drivers resized and 5 buffered (commit 9c168aa). That
session ran as a copy of the stage with the fix and with printouts of each
net, and its database was kept. The two hold sessions, the final database
and the GDS then ran as ``make`` runs them, and the GDS was written at
08:59.

Figures
=======

The power check of the sign-off command on sign 20's final database
(``signoff run signoff/pcc.toml --only power,goals``, tt, workload):

==================================== ============ ============
Group, tt, workload (mW)             sign 18      sign 20
==================================== ============ ============
clock network (clock_power_mw)       13.238       7.776
registers (sequential_power_mw)      14.927       11.008
combinational, buffers included      19.721       19.796
leakage                              0.142        0.142
logic (power_mw - macro_power_mw)    47.886       38.579
SRAMs (macro_power_mw, est.)         64.022       64.022
total (power_mw)                     111.908      102.601
==================================== ============ ============

The logic draws 19.4% less than in release 1.1, within the goal of
40.7 mW, and the goal item of that run passed. Nearly all of the saving is
on the clock pins of the gated registers and in the clock network. The
combinational group did not move, since its buffers were left as the
placement's repair made them.

Sign-off of pcc on sign 20
==========================

``make release-signoff`` on sign 20's build (the views, then
``signoff run signoff/pcc.toml -j 8 --record``, then the own checks) ended
**SIGNOFF FAIL**: 28 checks passed, crossings and electrical failed, and
rebuilt is open in ``signoff/pending``. Setup is +0.014 ns and hold
+0.043 ns over both modes and all corners, and the goals passed with
``logic_power_mw=38.579``. The misses:

* crossings: scan stitching put the first stage of clk_tx's reset
  synchronizer (``u_clk_rst.u_tx_reset_sync.rst_meta_n_reg``) last before a
  lockup latch. The clock gates had changed the order of the flops. The
  stitching now keeps a synchronizer's first stage from the last place of a
  clock, and on sign 20's placement the latch then follows the second stage
  (commit 5dfb2c5).
* electrical: three pins of one net read 0.558 ns of slew at ss
  (``u_eq/psmp[16]_reg/SCD`` and ``u_eq/_36310_/A2``), against 0.5 ns.
* own clock figures at func ss on the extraction: clk_smp skew 0.812 ns
  (``u_apb/cfg_tap[2]_reg`` at 2.493 ns, ``u_loop/tstep[21]_reg`` at
  3.305 ns), clk_half insertion 3.522 ns and a crossing spread of 0.999 ns
  (``u_apb/snapshot_pointers[24]_reg`` at 2.522 ns). The configuration's and
  the snapshot's gated registers arrive about 0.8 ns before the other
  clk_smp registers, where the clock stage's estimate had the configuration
  0.13 ns late. On sign 20's extraction the configuration gate takes its
  clock from ``clk_smp_branch_copy`` (0.333 ns) and no longer from the
  branch buffer (0.637 ns in the clock stage): the last ECO stage copies a
  crowded clock driver for part of its loads, and it moved the gates onto
  the lightly loaded copy. The gated trees were not balanced again after
  that. The slew miss follows from the same lead: the scan path from
  ``u_apb/cfg_tap[2]_reg`` to ``u_eq/psmp[16]_reg/SCD`` took a
  dlygate4sd3_1 for hold (1.519 ns), which drives that pin at 0.558 ns.
  The copy must keep the gates with the quadrant buffers, or the gated
  trees must be balanced again after it.

The other own checks passed: utilization 45.16% at the start, the carrier
loop at 16 clk_smp cycles on the RTL and the final netlist, scan shift with
0 errors in every chain, the four-state runs with no unknown control
output, and the clock-gate edge test.

Sign 21 to 23: the gates on the clk_smp branch
==============================================

Sign 21 is one ``make signoff`` on a clean clone of bd742ef, whose last
ECO stage left the clock gates on the branch buffer when it copied it, with
the two RTL mends of runs/full_count_and_stop.rst. The gates were dropped
from the copy's loads after the farther half had been chosen, so the copy
took one load, the delay cell ahead of the snapshot gate, and the branch
buffer kept the rest. On the command's extraction that net carries
0.340 pF at 0.524 ns of slew:

::

    18  340.1646    0.5238    0.7137    1.6712 ^ clk_smp_branch/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.012      0.100    0.579     2.251 ^ u_apb/config_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     ...                                4.017 ^ u_apb/cfg_ki_c[2]_reg/CLK

The configuration gate takes 0.58 ns at that slew, and its registers,
four buffer levels below it, are the latest clk_smp sinks. The own clock
figures of sign 21 at func ss missed clk_smp insertion (4.017 ns), skew
(0.722 ns), the crossing spread (0.786 ns) and clk_half insertion
(3.582 ns), and the command's electrical check found 21 pins of that net
over 0.5 ns (worst 0.5414 ns). One setup endpoint missed by 0.0126 ns, the
timing NCO's add from ``u_loop/tstep[0]_reg`` to ``u_interp/theta[31]_reg``
(10.28 ns of data path). The power goal passed with 39.034 mW of logic
(sign 20: 38.579 mW). The ECO of release 1.2 on that database
(``pcc_eco``) met its goal with 39.785 mW and has the same slew, setup
and clock misses. It also misses hold in the shift mode on one input path
(``smp_i[0]`` to ``u_eq/pin_i[0]_reg``, -0.0208 ns at ff), and 33 clock
pins of the registers that it adds read up to 265 ps at tt against
150 ps.

Two changes to the last ECO stage alone were tried on a copy of sign 21's
build, and both were taken back:

========================================== ========= ========= ========= ========= ========
Own extraction, func ss (ns)               clk_smp   clk_smp   crossing  clk_half  clk_sym
                                           insertion skew      spread    insertion insertion
========================================== ========= ========= ========= ========= ========
sign 21, gates left on the branch buffer   4.017     0.722     0.786     3.582     3.486
sign 22, the copy takes two quadrant       3.716     1.015     0.881     3.581     3.495
buffers and none of the gates
sign 23, the copy takes the gates, then    3.945     0.516     0.555     3.677     3.725
the early leaves are delayed again
limit                                      3.5       0.6       0.5       3.5       3.5
========================================== ========= ========= ========= ========= ========

Sign 22's copy moved two quadrants' trees 1 ns ahead of the configuration's
registers. Its first two sessions stopped with ODB-0370 on a quadrant
buffer's dont_touch, and the third's shift hold session with DPL-0033 on
the padding of ``u_hbuf_rd/_2764_``. Sign 23 ran the window pass again
after the copy, which added 152 delay cells and met the skew limit, but the
pass can only delay, and the loaded branch sets the latest arrival, so
every core clock came out over its insertion limit. The figures of both are
from the stage's database before its hold sessions, which do not change the
clock network. Sign 23 then ran to its GDS, and ``signoff run
signoff/pcc.toml --only electrical,slack,power,goals`` on it read setup
+0.0016 ns, hold +0.051 ns, 39.11 mW of logic, and 20 pins over 0.5 ns of
slew, worst 0.5231 ns at ``clk_gate_delay_0/A`` on the same branch net
(its goals item stopped on figures that only the unrun checks measure).

The four clk_smp gates and two delay cells load the branch net that the
clock stage had balanced for four quadrant buffers. The gates need a
driver of their own off the branch, as the pclk gate has beside its pin,
so that the branch keeps release 1.1's load and the clock stage balances
each gated tree against that driver. That is a change of the clock stage
and reruns the flow from there.

Not yet judged
==============

Sign 20 is not a clean-checkout run: it resumed sign 19's build folder
from the clock stage, ran ECO round 2 and the first session of the last
ECO stage outside make, under the fixes above, and kept rounds 0 and 1.
Signs 22 and 23 are stage tries on a copy of sign 21's build and were not
signed off. Release 1.3 needs the clock stage's change and then one
clean-checkout ``make signoff`` at its commit that passes at both levels.
