=====================================
Functional ECO: the detector midpoint
=====================================

Release 1.2 changes the timing detector's midpoint on the routed database
of release 1.1 (specification, section Detectors; design review M1 to M6).
The RTL change is ``eco/01_midpoint_rtl.patch``. In its first form (tries 1
to 9) 42 registers of ``pcc_det`` changed their next state (``stage_s_i``,
``stage_s_q``, ``stage_s_valid``, ``middle_good``, ``hold_mid_i``,
``hold_mid_q``), and six registers were added (``u_interp/instant_weight``,
``u_interp/x_weight``, ``u_rot/y_weight``, two bits each).
``flow/eco_cones.py`` carried their fan-in cones from the patched RTL's
synthesis: 571 cells, of which 559 lie in ``u_det`` (mostly the two
carry-save sums of the blend), 578 new nets and 78 leaves on registers and
ports that both designs share. The dead gates of the old cones went with
them: 96 cells. From try 10 on the patch changes 41 registers and adds 33
(the weights and ``blend_base``), and the cones hold 652 cells, 686 new
nets and 77 leaves; 95 dead cells go.

The tries below ran the ECO stage at 4 threads on the final database of run
sign 14, whose synthesis equals that of the release, beside other runs.

Try eco function 1
==================

The added cells went to the mean position of their placed neighbours and
were legalized with every other cell locked (average move 7.7 um, largest
117.7 um). The 688 nets with new or changed pins were routed again. The
detailed router's rounds then left::

   [INFO DRT-0199]   Number of violations = 4708.
   [INFO DRT-0199]   Number of violations = 3108.
   [INFO DRT-0199]   Number of violations = 2880.

mostly shorts on met1 and met2, about 20 minutes a round. The run was
stopped in its fourth round. The cones' registers sit within about 200 x 80
um above the band (``u_eq/s_i`` at x 709 to 785 um, ``u_det/stage_s_i``
and ``hold_mid_*`` at x 813 to 977 um, y 1,461 to 1,536 um), so the 571
cells landed in one crowded patch.

Try eco function 2
==================

The 331 nets whose met1 wires crossed an added cell were routed again as
well, to free the new pins' access. The rounds read 5,053, 3,363 and 2,570
violations, no better, and this was dropped.

Try eco function 3
==================

Each added cell took a padding of two sites on either side while it was
legalized (average move 18.9 um, largest 117.7 um, placed HPWL +0.4%). The
router's rounds read 3,206, 1,358, 1,158, 335, 88, 12, 12 and 0. The
antenna repair that follows (39 nets, then 7) reroutes its nets and takes
further rounds of its own; the stage took 53 minutes at 4 threads. The
hold sessions found +0.057 ns (shift) and +0.045 ns (func) at ff before any
repair. But the estimate after routing read a setup miss of 14.3 ns at ss
on ``u_det/hold_mid_q[9]_reg``: the cones keep the sizes of synthesis,
which saw no wires, and the added ``u_rot/y_weight[1]_reg`` drove 11 loads
600 um away with a dfxtp_1 (2.48 ns of slew at its output)::

   u_rot/y_weight[1]_reg/Q (sdfxtp_1)   11 loads  0.171 pF  slew 2.483
   u_det/eco_106/X (buf_1)              11 loads  0.122 pF  slew 2.236
   ...                                  24.713 arrival, -10.770 slack

The tries from here on ran on the final database of run sign 15, whose
synthesis is the same, so the edits are the same.

Try eco function 4
==================

Design and setup repair on the placed estimate, between legalizing and
routing, with every cell and net of the release held by dont_touch but
those of the cones. It stopped at once::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net_210

``eco_net_210`` drives only ``u_det/hold_mid_q[8]_reg``, a changed register
of the release, which was held.

Try eco function 5
==================

The changed registers, the scan successors of the added registers and the
new nets are left free, and so are the added cells; the nets that join the
cones to the release stay held, since buffering one moves loads of held
cells. Design repair resized 438 cells and put 288 buffers on 296 nets.
Setup repair took the worst slack on the estimate from -4.17 to -0.95 ns,
with 41 endpoints still missing, all of them ``hold_mid_*`` and
``stage_s_*``. The run was stopped before routing.

Try eco function 6
==================

The first positions come from the cones' leaves alone, which lie up to 600
um apart (``u_eq/s_i`` at x 709 to 785 um, ``u_rot`` at 1,360 to 1,500
um), so inner cells of a cone sat far from each other and the repair filled
the gaps with wire buffers. Forty passes now move every added cell to the
mean of its neighbours, added ones included, before legalizing. The worst
path after repair still missed by 1.71 ns: it starts at
``u_rot/y_weight[1]_reg``, whose clock leaf in ``u_rot`` arrives 0.53 ns
after that of the capturing register, and runs through 30 cells, the
weight's buffer tree and 25 levels of the six-operand sum and its adder.

Try eco function 7
==================

Each added register now takes the clock leaf and scan position of the
nearest register on its clock once it is placed, instead of a register of
its own unit, which had left ``u_rot/y_weight`` on a leaf 600 um away.
Setup repair then stopped::

   [ERROR ODB-0372] Attempt to disconnect iterm u_det/eco_518/A of dont_touch net s_q[0]

A pin swap on a cone's cell tried to move a pin on a net of the release,
which was held.

Try eco function 8
==================

Each of the 78 nets of the release that feed the cones now drives them
through a buf_2 of its own, so every pin that the repair can touch sits on
a new net. Design repair resized 506 cells and put 321 buffers on 327
nets, and setup repair brought the worst slack on the placed estimate from
-3.03 to -0.12 ns against its 0.3 ns margin. Legalizing the repaired cells
with the padding still on moved them up to 135 um, and the estimate then
read -2.24 ns, the path through ``u_rot/y_weight[1]_reg`` again with wire
buffers between most of its 30 cells. The padding now comes off before
that legalization, and setup is repaired once more on the legal places.

Try eco function 9
==================

With the padding taken off before the second legalization (largest move 65
um) and a second setup repair on the legal places, the estimate after the
last legalization read -1.13 ns on the same path. The launching
``u_rot/y_weight[1]_reg`` still sits on a leaf 0.26 ns later than the
capturing ``u_det/hold_mid_i[8]_reg``, and ten of its cells are wire,
capacitance or slew buffers.

====================== ======== ======== ======== ======== ======== ========
Figure                 Try 1    Try 3    Try 5    Try 6    Try 8    Try 9
====================== ======== ======== ======== ======== ======== ========
cells added            577      577      577      577      655      655
router rounds to 0     >3       8        not run  not run  not run  not run
worst setup, estimate  -14.3    -14.3    -0.95    -1.71    -2.24    -1.13
====================== ======== ======== ======== ======== ======== ========

Tries 1 and 3 were judged after routing, try 5 by setup repair's own
figure (with its 0.3 ns margin), and tries 6 to 9 on the placed estimate
after the last legalization. No try has been routed with setup met, no
hold session has run on a repaired try, and no sign-off run of the ECO has
been made.

Try eco function 10
===================

The blend was a six-operand sum and an adder that synthesis mapped with
little regard for its delay: ``pcc_det`` misses ABC's target on its clk_half
multipliers (12.8 ns against 7.1 ns), so ABC recovers area on every other
path of the unit, and the blend came out as carry chains of maj3 cells
(8.2 ns on the unplaced netlist with ideal clocks). Two changes of the
patch followed.

* The sum is a module of its own, ``pcc_blend``, which ABC maps apart from
  the detector. On its own that gave 8.4 ns, no better, because the sum was
  still six operands deep.
* ``weight s[n'+1] + 4`` is registered a cycle ahead (``blend_base``, 26
  flops, and ``blend_base_valid`` for the validity of ``s[n'+1]``), so the
  midpoint's cycle holds ``(8 - weight) s[n'+2]``, at most two shifted
  copies, and one three-operand add. ``stage_s`` loads on its release edges
  again, and ``stage_s_valid`` is the release's. The patch now changes 41
  registers and adds 33, and the bench stays bit-exact with cancellation
  23.18 dB. The unplaced path fell to 7.6 ns (5.1 ns for the module alone).

With the flow of try 9 the estimate read -0.69 ns on ``hold_mid_q[8]``, and
``blend_base_q[12]`` missed by 0.60 ns although its logic is one small
adder. Its path crossed a 200 um patch eight times, through cells that
legalization had set down wherever a site was free.

Try eco function 11
===================

Global placement of the added cells alone, every other cell locked,
starting from the mean positions, at target densities of 0.7, 0.85 and
0.95. The cluster around ``u_det`` is already at 60 to 70% cell area in
places, so the placer pushed the cells out of it; half-perimeter wire
length rose by 7%, and the estimate read -7.4, -6.2 and -6.9 ns. Dropped.

Try eco function 12
===================

Detailed placement improvement (``improve_placement``) after the first
legalization, with the release's cells locked, shortened the new nets. The
first setup repair then reached -0.06 ns, but the estimate after the last
legalization read -2.89 ns. The worst path held 35 clkbuf_1 repeaters in a
row behind an a222oi_1, the failure that the release's last ECO met on an
APB read path: an a222oi_1 gives 0.44 ns at ss into 3.3 fF and has no
stronger twin, so design repair can only string repeaters behind it.

Try eco function 13
===================

Each of the three added a222oi_1 cells drives its loads through a buf_2,
and the net between them is held during repair. Without the placement
improvement of try 12 the estimate read -0.06 ns on ``stage_s_i[9]``.

Try eco function 14
===================

Isolation and placement improvement together: the worst path on the
estimate was the release's own (``u_interp/product_q[1][52]``, +0.107 ns),
and the ECO's endpoints had +0.44 ns. But legalization had left the
isolating buffers 60 to 85 um from their a222oi_1 (slew 1.04 ns), and leaf
buffers far from their drivers (0.70 ns on ``hold_mid_i[5]_reg/Q``, a net
of the release that repair may not touch).

Try eco function 15
===================

Each leaf buffer is put beside its driver before legalization and locked
during the improvement, and each isolating buffer is put back beside its
cell after it. Setup on the estimate: worst +0.127 ns (the release's path),
``hold_mid_*`` +0.536 ns, ``stage_s_*`` +0.530 ns, ``blend_base_*`` +1.18
ns. Thirteen pins still read 0.51 to 0.53 ns of slew: two release nets
driven by changed registers of the smallest size, and new nets that the
last legalization had stretched. The changed registers that drive a leaf
now take the next size up, and design repair runs once more after the last
setup repair.

Try eco function 16
===================

The placement of try 15, with the changed registers that drive a leaf one
size up and a last design repair, routed. Global routing ended with
congestion (GRT-0115); 1,169 nets were routed again, the detailed router
went from 3,688 violations to 0 in ten iterations, and antenna repair took
32 nets, then 1. The stage took 63 minutes at 4 threads. On the own
extraction at ss (func, after the shift hold session)::

   u_det/blend_base_q[12]_reg/D   -1.006 ns   (u_rot/y_weight[0]_reg, 24 cells)
   u_det/hold_mid_q[8]_reg/D      +0.410 ns
   u_det/stage_s_i[9]_reg/D       +0.163 ns
   max slew: 50 and more pins over 0.5 ns, worst 2.01 ns (u_det/eco_424/Y)

The new nets took detours: ``eco_net_332`` joins two pins 97 um apart and
read 0.115 pF, about seven times its length in wire. The cones sit in the
cluster around ``u_det``, which is at 60 to 70% cell area and whose tracks
the release's routes already fill. The func hold session then stopped on
the placement check::

   [WARNING DPL-0011] Padding check failed (3).
   [ERROR DPL-0033] detailed placement checks failed.

on the three a222oi_1 cells, whose isolating buffers had been put against
their right side, where npc.2 wants one free site. Each isolating buffer
now sits two sites away, and each added cell's padding returns to its
master's npc padding after the first legalization (an instance's padding
hides the master's).

Try eco function 17
===================

The 667 added cells of ``u_det`` go into an inclusive region 200 um wide
west of the changed registers (x 603 to 803 um, y 1,404 to 1,631 um), rows
that the placement had left nearly empty and that border the sample path's
leaves (``u_eq/s_i`` at x 709 to 785 um). The estimate after placement and
repair read +0.127 ns, the release's own path. Routing 1,115 nets started
from 1,049 violations (3,688 in try 16) and reached 0 in eight iterations;
one antenna round took 19 nets, and the stage took 28 minutes. On the own
extraction at ss (func, after the shift hold session)::

   u_det/hold_mid_i[8]_reg/D      +0.036 ns
   u_det/stage_s_i[8]_reg/D       +0.359 ns
   u_det/blend_base_i[12]_reg/D   +1.113 ns
   release's worst path           +0.10 ns (u_eq/delta_im[0][36]_reg)
   max slew: 80 pins over 0.5 ns, worst 1.16 ns (u_det/blend_base_valid_reg/Q)

The routes still ran longer than the estimate, and the scan enable reached
the added flops in the region through the release's held net (0.59 ns at
their SCE pins). The func hold session stopped on the placement check again,
now on a release cell (``u_det/_4434_``) that an added cell abutted on its
padded side.

The stage now gives every new cell one free site on each side (more where
its master's npc padding asks for it), and after routing it extracts the
routes, repairs slew, capacitance and setup once more on that extraction
with the release held, and routes the changed nets again.

Try eco function 18
===================

The flow of commit 9325d9d on a clean clone, with the release's build
folder copied from run sign 15, as the candidate for release 1.2 (``make
eco-function eco-handoff THREADS=4``). Nine nets of the release fed the
scan pins of the added registers (scan enable leaves and predecessors'
outputs), which repair may not touch, so each now drives them through a
buf_2 of its own beside its driver. The first routing of 1,182 nets reached
0 violations, and antenna repair took 24 nets, then 1. On the extraction
of the routes at ss, before the new repair round, setup was met everywhere
(worst +0.10 ns, the release's own paths; the ECO's paths above +0.13
ns), but 97 pins read over 0.5 ns of slew, up to 0.97 ns on the nets
between two a222oi_1 cells and their isolating buffers, which later
legalizations had moved 50 um away. The repair round then stopped in
legalization::

   [WARNING DPL-0011] Padding check failed (30).
   [ERROR DPL-0033] detailed placement checks failed.

The cells that the first pass made were locked there with their extra
free site, and legalization had put newly repaired cells into it: it
honours the padding of the cells that it moves, not that of locked ones.
After routing, only the cells of the new repair now keep the extra site,
and each a222oi_1 stays locked with its buffer from their seating on.

Try eco function 19
===================

The flow of commit 511d51b on the final database of sign 15. The first
routing (2,574 violations at its start) ended clean, and antenna repair
took 27 nets, then 1. On the extraction at ss before the repair round,
setup was met everywhere (worst +0.102 ns, the release's path; none of the
ECO's paths among the ten worst), and the isolating nets no longer missed,
but 120 pins read over 0.5 ns, the worst 0.87 ns at
``u_det/blend_base_i[0]_reg/D``. Design repair on the extraction found 139
slew misses (with its margin) and resized 114 cells and put 14 buffers on
60 nets; setup repair kept the worst slack at +0.102 ns. Legalization then
stopped again::

   [WARNING DPL-0011] Padding check failed (1).
    u_det/_4563_
   [ERROR DPL-0033] detailed placement checks failed.

A resized cell, which had no extra free site, was put against a locked
release cell's padded side. Resized cells now take the extra site as well.

Try eco function 20
===================

The flow of commit 651dfae on the final database of sign 15. Before the
repair round, the extraction at ss read 99 pins over 0.5 ns (worst 0.80
ns). Design repair on it (128 slew misses with its margin) and setup repair
changed 116 cells, legalization passed its check this time, and the 320
changed nets routed clean (2,037 violations at the start, then two antenna
rounds of 7 nets and 1). The stage took 50 minutes. The hold sessions read
+0.052 ns (shift) and +0.040 ns (func) at ff and both passed the placement
check. On the own extraction at ss, func mode, after the shift session::

   u_det/hold_mid_i[8]_reg/D      +1.069 ns
   u_det/stage_s_i[8]_reg/D       +0.926 ns
   u_det/blend_base_i[12]_reg/D   +1.439 ns
   worst of all                   +0.10 ns (u_eq/delta_im[0][36]_reg, the release's)
   max slew: 54 pins over 0.5 ns, worst 0.88 ns (u_det/eco_409/Y)

Setup is met with a margin of about 1 ns on the ECO's paths, and the
placement checks pass, but the routes that the repair round makes still
run longer than its estimate, so slews over 0.5 ns remain. ``make
eco-function`` went on to the final database and the GDS (60 minutes in
all). Its views and a sign-off run of the ECO were not made, since the
slew misses would fail the electrical check.

Timing checks of sign-off on try eco function 20
================================================

``signoff run signoff/pcc_eco.toml --only parasitics,slack,electrical,clocks``
was run on try 20's final database (with ``build`` and ``release`` set to
its build folder and sign 15's). Its figures differ from the own
extraction by far::

   fail setup/func/ss_100C_1v60: -1.6596 ns, u_rot/y_weight[1]_reg/Q to u_det/stage_s_i[9]_reg/D; 10 of 10064 endpoints miss
   fail slew/func/ss_100C_1v60: 114 pins over; worst u_det/u_blend_q/eco_2/A2 1.159 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 179.77 ps (at most 150), u_det/blend_base_i[3]_reg/CLK; 43 of 4823 pins over
   SIGNOFF FAIL pcc_eco (not signed off): 1 passed; failed: clocks; open: slack, electrical

The database keeps the release's module hierarchy, and the ECO's cells
sit in the top module under flat names. The cells of the new ``pcc_blend``
instances were named ``u_det/u_blend_i/eco_N``, two levels deep under a
module instance that the release does not have, and OpenSTA's SPEF reader
did not find them::

   [WARNING STA-1648] .../eco_function_routed.spef line 2022275, instance u_det/u_blend_q/eco_123:A1 not found.

This warning came 996 times in the stage's repair round and in both hold
sessions, and in the own checks above. The 290 blend cells' nets kept the
placement estimate there, so the repair round and the own figures of try
20 never saw the blend's routes. A name one level deep
(``u_det/eco_409``) is found, and so is a cell inside a module of the
release (``u_rot/sine_rom/place27785``). Sign-off flattens the database
before extraction and was not affected.

The clock slew at tt comes from the added registers. Each took the clock
leaf of its nearest neighbour, and 27 of them joined one leaf of 16 sinks
(``clknet_leaf_6_clk_smp_quadrant_south_west_net``, 43 sinks on 444 um of
wire). The release's leaves have at most 17 sinks.

The logic and layout groups (``--only logic,layout``) on the same database
passed size, structure, crossings, equiv, rtl, placement, macros, grid,
routing, antenna, power and ir. The rtl check's proof left 227 of 15,232
compare points to 20,000 random cycles. Frozen failed only on its own
table::

   fail listed: 2 frozen.except names that match no change: FILLER_*, ANTENNA_*

The check leaves fill and diodes out by itself, so the two names went from
``[frozen]``.

Changes for the next try: the ECO's cell names keep one level below the
unit (``u_det/u_blend_q_eco_N``), and the stage stops when a driver on a
net of the ECO's cells is left without extracted parasitics after
``read_spef`` (the check, run on try 20's routed database and its
extraction, stopped on 467 such drivers). A clock leaf that the added
registers take past 21 sinks hands them to new leaf buffers of its own
master on the same parent net, 16 at most on each. The repair after
routing runs in rounds, each on the extraction of the last one's routes,
until setup, slew and capacitance are met or three rounds have run, and
release nets that drive a leaf buffer and miss slew are opened to design
repair.

Try eco function 21
===================

The flow of commits 6eb5e25 to 305f2b2 on a clean clone, with sign 15's
release build copied in (``make eco-function eco-handoff THREADS=4``).

The first start (6eb5e25) stopped at the new check on the first
extraction::

   eco: 1 drivers of the ECO's nets have no extracted parasitics, as u_clk_rst/u_smp_reset_sync_eco_265/X

The cones had copied the reset mux of ``u_smp_reset_sync`` (it was in try
20 too), and nothing read its output. The sweep now takes the new nets as
well, and removed it with three more dead copies. The first start's routed
database, timed on its extraction, showed the other fault: the split clock
leaf hung two clkbuf_16 on the clkbuf_1 that delays the leaf for the
tree's balance, and that net read 1.15 ns of slew. A crowded leaf is now
copied with that clkbuf_1, up to the first net with other loads.

With both fixes (305f2b2), every ECO net carried its extracted parasitics,
and the figures are the real ones::

   eco function: extraction 0, worst setup -2.360 ns, 301 slew and 0 capacitance pins over
   eco function: extraction 1, worst setup -3.292 ns, 267 slew and 1 capacitance pins over
   eco function: extraction 2, worst setup -2.845 ns, 168 slew and 0 capacitance pins over
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_det/place27638/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_det/_2334_

Before routing, the estimate read -0.32 ns on ``hold_mid_i[8]``; on the
first extraction the same path read -2.36 ns. Each repair round met setup
on its estimate (+0.102 ns, the release's path), and the routes that
followed gave -3.29 and -2.85 ns. The nets on the worst path ran 100 to
340 um between pins, and their routes 1.5 to 5 times that
(``u_det/u_blend_i_eco_587/Y``: 117 um between pins, 602 um routed). The
cones lay at the box's east side, in rows at 70 to 90% cell area (x 680 to
880 um), spread over 190 um of height, with 184 of 640 cells outside the
box. The rows west of x 680 um held taps alone. The third round stopped
when design repair tried to buffer a release net that had been opened to
it for its slew; its loads were held. Held nets stay closed now.

Tries eco function 22 and 23
============================

Try 22 is the flow of commit 6f61929 on a clean clone with sign 15's
release build copied in. The cones of ``u_det`` go into a box in the empty
rows, 110 to 240 um west of the changed registers and 60 um above and below
them (x 573 to 703 um, y 1444 to 1591 um), settle there over 40 passes of
the neighbour averaging held to the box, and stay out of the placement
improvement. Try 23 is the same with held release nets closed to design
repair after routing (commit c24a94f), started 45 minutes later beside it.

Before routing, the estimate met setup on the ECO's paths (+0.08 ns on
``hold_mid_i[9]``, against -0.32 ns in try 21). The first routing ended
clean in both, but its antenna rounds took far longer than in try 21 (37
nets, then 4 in try 22 and 2 in try 23, so the two detailed routings of
the same placement did not agree), and try 22 needed 32 stubborn-tile
iterations on one met1 short. The first extraction was no better::

   try 22: eco function: extraction 0, worst setup -2.476 ns, 527 slew and 0 capacitance pins over
   try 23: eco function: extraction 0, worst setup -2.694 ns, 505 slew and 0 capacitance pins over

On try 22's worst path (``u_rot/y_weight[1]_reg`` to
``u_det/stage_s_q[8]_reg``) the nets still run 50 to 176 um between pins
inside the box, and several routes are 2.5 to 4 times that
(``u_det/u_blend_q_eco_609/Y``: 109 um between pins, 423 um routed, 0.094
pF). Where a route follows its pins, the extracted capacitance is about 15%
above the estimate (``load_slew40157/X``: 0.059 pF estimated, 0.068 pF
extracted on 182 um). The detours, not the placement alone, make most of
the 2.5 ns between the estimate and the extraction. They are not the
release's wiring: in sign 15's final database, wires fill 5% of the met1
tracks over the box and 1% or less of met2 to met4, and 15 to 18% of met1
to met3 over the cluster east of it (x 720 to 880 um). The net of
``u_det/u_blend_q_eco_609/Y`` runs from its driver at (702.9, 1536.8) down
to y = 1410 um on met3, 100 um south of the box, and back up to its loads
near (636, 1510). The incremental global route reported no overflow.

A fresh incremental global route of that one net on try 22's routed
database (its wire removed, the release's layer adjustments set) gave the
same guides: met4 down to y = 1407.6 um, met3 along it from x = 627.9 to
759.0 um, and met4 up again. The demand is the ECO's own. After its first
routing, wires fill 29% of the met1 tracks over the box, 49% of met2, 47%
of met3 and 51% of met4 (the release alone: 5%, 0%, 1%, 0%), which with
the layer adjustments and the met4 straps leaves the global router little
room there. The cones' nets run 50 to 176 um between pins, far more than
the adders and multiplexers of the blend need: the neighbour averaging and
legalization that place the cones spread connected cells apart, and the
wiring that this makes is what the routes then detour around.

Try eco function 24
===================

The flow of commit 2957401 on a clean clone with sign 15's release build
copied in, ``make eco-function eco-handoff THREADS=4`` (the ECO stage took
2,747 s). The cones of ``u_det`` are moved into the box and then placed by
the global placer with every other cell fixed::

   [INFO GPL-1002] Placed Cell Area             8555.4875
   eco function: extraction 0, worst setup 0.095 ns, 5 slew and 0 capacitance pins over
   eco function: extraction 1, worst setup 0.095 ns, 7 slew and 0 capacitance pins over
   eco function: extraction 2, worst setup 0.095 ns, 0 slew and 0 capacitance pins over
   eco final hold: shift at ff, worst hold 0.052 ns
   eco final hold: func at ff, worst hold 0.038 ns

The first routing took 1,021 nets (new and changed) and ended clean after
one antenna round of 7 nets. On its extraction the ten worst setup paths
at ss were all the release's own (+0.10 to +0.13 ns), and five pins on
three of the ECO's nets were over 0.5 ns. Two repair rounds routed 120 and
47 nets again, and the third extraction met setup, slew and capacitance.
The shift session at ff needed no repair; the func session repaired hold
on 12 nets. The added registers took one clock leaf past 21 sinks, and it
was copied with its clkbuf_1.

Against the release's final database, the ECO adds 897 cells and removes
95: 651 cells of the cones, 33 registers, 74 leaf buffers, 23 buffers on
the added registers' scan pins, 3 isolating buffers, 2 clock buffers, 105
repair buffers and 6 hold buffers. Its views went to ``views/eco/``.

Sign-off of try eco function 24
===============================

``make eco-signoff`` on try 24's build at commit 1608c68 wrote the views
again and ran the sign-off command, which passed every check that it
reached but failed rebuilt, slack, electrical and clocks on the pending
rows alone::

   fail pending/*: nothing fails under the pending row pcc_eco:slack: remove the row

It was stopped, the rows went (86ca380), and ``signoff run
signoff/pcc_eco.toml -j 8 --record`` ran again on the same build (26
minutes, DRC the longest at 24 minutes)::

   PASS  slack        setup/func/ss_100C_1v60: 0.095713 ns, u_interp/phase_3[1]_reg/Q to u_interp/product_i[0][16]_reg/D
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst gen_bank[3].u_sram/u_macro/addr1[0] 0.4806 ns
   PASS  clocks       slew/func/tt_025C_1v80: 113.11 ps (at most 150), u_det/blend_base_i[4]_reg/CLK
   PASS  frozen       placement: frozen.except allows 113 changes; clock_tree: 35 changes
   PASS  goals        bench_cancellation_db 23.18 (at least 23.18)
   SIGNOFF PASS pcc_eco: 32 passed; not applicable: levels, record

``make eco-own-checks`` beside it failed once::

   FAIL: loop_latency: cannot read the netlist ../../../../../../work/eco24/build/pcc_eco/final.v inside the repository

The latency script reads only netlists inside the tree that it runs in,
and for the ECO that is the patched sources' copy in ``build/pcc_eco/src``.
The Makefile copies the final netlist into that tree first (57ddfa6), and
the second run passed: clock figures at ss and ff in both modes, the
utilization, 16 cycles of carrier loop latency on the patched RTL and on
the final netlist, 0 errors in the scan shift of all eight chains, and the
four-state simulation.

Files written by the router
===========================

Runs of the ECO left files with odd names in the folder they ran from:
`` nets with a wire end on a pin at a tile edge, routed again``,
``sky130_fd_sc_hd__inv_1`` and ``_3044cb5c21560000_p_odb__dbInst``. Each
holds one congestion violation of the incremental global route::

   violation type: Vertical congestion
           srcs: net:u_apb/_3534__ab_net
           comment: capacity:0 usage:1 overflow:1

They are the congestion report that ``route_changes`` asks of
``global_route -end_incremental``, written under a name that is the text of
some other Tcl value of the session (a ``puts`` message, a master name, an
object handle), so the file name that the command keeps is not the one
that it was given. The report's own path under ``reports/`` was never
written. This is seen in OpenROAD 26Q2 and was not worked round, since
``flow/lib/routed.tcl`` belongs to the release's flow; the files are not
part of the build and are deleted by hand.

What is left
============

Release 1.2 is signed off. Left open, and not required by its sign-off:

* The 33 added registers join the chain of their nearest register, so one
  chain holds 631 flops against 598, and the chains are no longer
  balanced.
* The detailed routings of tries 22 and 23, on the same placement and
  flow up to their first routing, did not agree from the first antenna
  round on (37 nets, then 4 and 2). A rebuild did not give try 24's
  database either. The stage made its leaf buffers in the order of the
  nets' handle addresses, which change from run to run; it now takes them
  in name order, and two runs of it give equal databases
  (runs/eco_repeat.rst). Release 1.2.1 is that rebuilt ECO.
* The congestion report's file name, above.
