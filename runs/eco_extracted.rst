==========================================
ECO repair on the extracted routed block
==========================================

Run sign 2 missed setup at func ss by 1.455 ns (paddr[9] to
u_apb/prdata[9]_reg) and by 0.615 ns on clk_smp (u_interp/product_i[1][53]),
with 1,948 pins over the 0.5 ns slew limit. The route stage repairs on the
placement estimate, because repair inside an incremental routing session
stalled on the congestion at the spine's mouth (route_congestion), and that
estimate does not see the routed detours. The ECO stage therefore repairs on
the extraction of the routed database. Four tries on the sign-2 route
database led to the stage as committed.

Tries
=====

=============================== ===============================================
Try                             Result
=============================== ===============================================
1: extraction in the session,   repair_timing stopped on its first move with
incremental routing session     GRT-0703 (no routing segment at a resized pin)
opened before the repair
probe: no routing session,      repair_timing crashed in makeBufferedNetGroute
rebuffering on                  (signal 11)
2: rebuffering left out,        repair met setup in the session (+0.05 ns);
session opened after the repair detailed routing stopped with DRT-1010 on
                                diagonal wire pieces into the SRAM pins
3: extraction in a session of   routed and antenna-clean; extracted setup
its own                         -0.656 ns (pclk), 991 slew pins
4: repeater chains removed,     antenna-clean, extracted setup -0.064 ns and
long nets split at 500 um       291 slew pins, but 645 new nets had no route
                                (sign-off routing check of run sign 3)
5: new nets made again inside   see below
the incremental session
=============================== ===============================================

Run sign 3 took the database of try 4 to sign-off, whose routing check
failed on 645 open nets, for example::

    fail opens: 645 of 63042 signal nets open: net40226 (wire40296/X on li1
    at 2290.660 883.505 um does not reach u_apb/wire4476/A), ...

They were the output nets of the repeaters that design repair had added,
and none had guides or wires. The incremental global route takes up only
nets that it knows when the session starts, which are the nets with guides,
so the new nets were dropped silently, and the detailed router routes no
net without guides. Try 5 destroys and creates each new net again inside
the session. A probe on the database of try 4 did the same with its 645 bare
nets and all 645 got guides. The stage now also fails when a signal net of
two or more pins has no wires. The own extraction of try 4 saw those nets
without wire load, so its figures below are optimistic.

DRT-1010 is the failure that stopped sign 1's eco 2. Reading one SRAM clock
net before and after extract_parasitics showed that the extractor rewrites
the database's wires in place (its points come back reordered), so the stage
now writes its SPEF from a separate OpenROAD session (flow/pcc/extract.tcl)
and only reads it.

The recipe without a placement estimate (read the SPEF, open the incremental
session, repair) ran, but the changed nets fell back to wire-load models
(EST-0027): design repair left 757 slew pins against 308 with the calibrated
estimate, and rebuffering failed on every net it tried (RSZ-0075).

Try 3 showed why the APB path did not move. Its a222oi_1 has no stronger
variant and gives 0.44 ns of transition even unloaded, above the 0.4 ns that
the route stage's 20% slew margin asks for. Every design repair therefore
added one more clkbuf_1 behind it, and by sign 2 the path carried 22 of
them, all within 50 um of the gate (5 ns)::

     1    0.003    0.439    0.659   19.409 ^ u_apb/_3534_/Y (sky130_fd_sc_hd__a222oi_1)
     1    0.007    0.141    0.340   19.748 ^ u_apb/wire39478/X (sky130_fd_sc_hd__clkbuf_1)
     ...
     1    0.011    0.224    0.291   24.859 ^ u_apb/wire36746/X (sky130_fd_sc_hd__clkbuf_1)

The route database holds 866 such chained clkbuf_1 repeaters. The stage
removes the ones on failing paths (24 in try 4) before the repair. The
remaining slew pins sat mostly on long nets whose routed resistance the
estimate misses (a 1 mm net behind a buf_16 at 1.97 ns), and about two
thirds of them were antenna diodes on those nets, so try 4 also splits nets
longer than 500 um.

Results
=======

Own extraction of each database at ss (flow/pcc/extract.tcl, max rules),
functional constraints:

==================== ============== ============ ============
Figure               sign-2 route   try 3        try 4 (open)
==================== ============== ============ ============
worst setup          -1.518 ns      -0.656 ns    -0.064 ns
total negative slack -10.50 ns      -0.68 ns     -0.06 ns
pclk worst setup     -1.52 ns       -0.66 ns     +0.87 ns
slew pins over 0.5   1,646          991          291
capacitance pins     2              0            0
nets routed again                   1,784        2,626
antenna nets left                   0            0
==================== ============== ============ ============

A hold check of try 4 with its own ff extraction gave +0.049 ns (func) and
+0.022 ns (shift). The stage took 33 minutes at 8 threads.

Not done
========

In try 4 the last clk_smp endpoint (u_interp/product_i[1][53]_reg,
-0.064 ns) and 291 slew pins were left. Design repair leaves some drivers alone that
the extraction shows over the limit (u_interp/_12139_, a buf_1 on 76 fF at
1.38 ns), so a second round on the new extraction, with the drivers of
those nets upsized directly, is the next step. A probe of that round on the
database of try 4 upsized 16 of 58 such drivers, found 190 slew violations
and reached +0.094 ns in the session, but its legalization left four cells
against their npc padding (DPL-0011), so it was not taken into the stage. The route stage's 20% slew
margin, the cause of the repeater chains, is not changed yet, because that
reruns routing.
