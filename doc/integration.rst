===============================
Fengcheng-PCC integration notes
===============================

The echo canceller ``pcc`` is delivered to the modem top as one hard block on
sky130hd. It is flat, with about 45,000 logic cells and the eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of the history buffer, and it is
closed at the ss corner (1.60 V, 100 C). The die is an L whose north-east
notch is left to the demodulator, which takes the residual, the status word
and the forwarded symbol clock across the notch's two edges. The function is
given in the specification, the ports and registers in the interface
specification, and the floorplan behind these notes in the physical
implementation document.

These notes describe release 1.1, which is signed off. The figures below
come from run sign 15, the whole ``make signoff`` from an empty build
folder that ended SIGNOFF PASS and from which 1.1 is made, except where a
table or paragraph names run sign 2 or sign 7. The committed views are
those of sign 15 (see Views). The items that remain for the top are listed
at the end.

Outline
=======

Coordinates are in um from the die's south-west corner, as in the DEF and the
abstract. The outline has six vertices, listed counter-clockwise:

====== ======== ========
Vertex x        y
====== ======== ========
1      0        0
2      3051.18  0
3      3051.18  1476.96
4      1845.98  1476.96
5      1845.98  2434.40
6      0        2434.40
====== ======== ========

=============================== ======================================
Quantity (runs sign 7 and 9)    Value
=============================== ======================================
die bounding box                3051.18 x 2434.40 um (7.428 mm2)
die area of the L               6.274 mm2
notch                           1205.20 x 957.44 um, inner corner at
                                vertex 4 (39.5% of the width, 39.3% of
                                the height)
core bounding box               3012.54 x 2396.32 um
core area of the L              6.065 mm2
core margin                     19.32 um at vertical edges, 19.04 um at
                                horizontal edges, the notch's included
=============================== ======================================

No cell, wire or pin shape of the block lies in the notch, and the
standard-cell rows stop one core margin short of the notch's edges.

Pins
====

Every signal pin is a shape inside the die against its edge, at a pitch of
about 2.76 um on the routing tracks. On horizontal edges a pin is a
0.28 x 1.0 um met2 shape, and on vertical edges a 1.0 x 0.3 um met3 shape.
The position is the pin's centre, x on a horizontal edge and y on a vertical
one, and each row runs from its first to its last bit, west to east or south
to north. The table is printed from the final DEF by
``python3 scripts/integration_pins.py build/pcc/final.def`` (run sign 7;
the final DEF of run sign 12 gives the same table):

================= ================================== === ===== ======================
Edge              Pins                               Dir Layer Position (um)
================= ================================== === ===== ======================
west              ``smp_valid``                      in  met3  y = 1449.42
west              ``smp_i[0]`` to ``smp_i[9]``       in  met3  y = 1452.14 to 1477.30
west              ``smp_q[0]`` to ``smp_q[9]``       in  met3  y = 1480.02 to 1504.50
notch, vertical   ``clk_smp``                        in  met3  y = 1516.74
notch, vertical   ``res_i[0]`` to ``res_i[11]``      out met3  y = 1563.66 to 1594.26
notch, vertical   ``res_q[0]`` to ``res_q[11]``      out met3  y = 1596.98 to 1627.58
notch, vertical   ``res_valid``                      out met3  y = 1630.30
notch, horizontal ``clk_sym_out``                    out met2  x = 1871.97
notch, horizontal ``status[0]`` to ``status[31]``    out met2  x = 1874.73 to 1960.29
south             ``scan_in[0]`` to ``scan_in[7]``   in  met2  x = 1495.23 to 1514.55
south             ``scan_en``                        in  met2  x = 1517.31
south             ``test_mode``                      in  met2  x = 1520.07
south             ``rst_n``                          in  met2  x = 1522.83
south             ``clk_tx``                         in  met2  x = 1525.59
south             ``rst_tx_n``                       in  met2  x = 1528.35
south             ``tx_valid``                       in  met2  x = 1531.11
south             ``tx_sym[0]`` to ``tx_sym[3]``     in  met2  x = 1533.87 to 1542.15
south             ``tx_ready``                       out met2  x = 1544.91
south             ``scan_out[0]`` to ``scan_out[7]`` out met2  x = 1547.67 to 1566.99
south             ``paddr[0]`` to ``paddr[11]``      in  met2  x = 2264.35 to 2294.71
south             ``psel``                           in  met2  x = 2297.47
south             ``penable``                        in  met2  x = 2300.23
south             ``pwrite``                         in  met2  x = 2302.99
south             ``presetn``                        in  met2  x = 2305.75
south             ``pclk``                           in  met2  x = 2308.51
south             ``pwdata[0]`` to ``pwdata[31]``    in  met2  x = 2311.27 to 2396.83
south             ``prdata[0]`` to ``prdata[31]``    out met2  x = 2399.59 to 2485.15
south             ``pready``                         out met2  x = 2487.91
south             ``pslverr``                        out met2  x = 2490.67
================= ================================== === ===== ======================

``clk_smp`` enters on the notch's vertical edge, 40 um above the inner corner,
and drives a ``clkbuf_16`` beside the pin. The south pins form two groups, one
at the foot of the spine between SRAM columns 2 and 3 and one below the channel
between columns 3 and 4. The north and east edges carry no signal pin.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, which also supplies the
SRAMs. Its supply pins are its met5 straps, 44 for each net, and they are the
only points at which the top's grid connects. The grid inside the block is:

======= ===== ======== ============================= =======================================
Layer   Dir   Width    Pitch                         Extent
======= ===== ======== ============================= =======================================
met1    H     0.48 um  2.72 um (every row)           rails of the standard-cell rows
met4    V     1.6 um   54.28 um a net, VDD and VSS   kept off the SRAMs, whose own met4 rings
                       27.14 um apart                take their place
met5    H     1.6 um   54.4 um a net, VDD and VSS    supply pins, x = 19.32 to 3031.86 (VSS
                       27.2 um apart                 up to 3032.66), or to 1844.38 for the
                                                     straps above the notch
======= ===== ======== ============================= =======================================

The met5 centrelines lie at y = 73.44 + 54.4 k um for ``VDD`` and
y = 46.24 + 54.4 k um for ``VSS`` (k = 0 to 43), from the final DEF of run
sign 7 (the grid did not change in run sign 15). Met5 is the kit's top routing layer, so the top cannot drop vias onto
the straps from above. It joins them on met5 at their ends, with straps of
its own at the same heights or with a met5 ring, across the die margin at
the west edge, at the east edge below the notch and at the notch's vertical
edge above it. The static drop below was analysed with all 44 pin shapes of
each net held at the supply, so each strap must be fed from the top.

=================================== ===================================================
Figure (run sign 15)                Value
=================================== ===================================================
power at the workload, tt           111.9 mW, of which 64.0 mW in the SRAMs (est.)
static IR drop, VDD                 1.1 mV (0.061%), at SRAM bank 3 (est.)
static IR drop, VSS                 1.1 mV (0.061%), at SRAM bank 7 (est.)
left to the top on each rail        2.93% of the supply, 46.9 mV at 1.60 V (est.)
=================================== ===================================================

The specification limits the static drop to 3% on each rail. In a hierarchy
the drops add, so the drop from the top's supply to the block's met5 straps
must stay within 3% less the block's own drop, which is the last row above.
The analysis took the power at tt (1.80 V) with the activity of the workload
run. The share left to the top is taken against the ss supply of 1.60 V, at
which 3% is 48 mV.

Clocks
======

================ ================================== ========= ====== ============================================
Clock            Source                             Frequency Duty   Relation
================ ================================== ========= ====== ============================================
``clk_smp``      pin, from the ADC clock generator  84 MHz    50%    main clock, samples and residual
``clk_half``     divider /2 of ``clk_smp`` on the   42 MHz    50%    synchronous to ``clk_smp``, SRAM read port,
                 block, then a test mux                              read side and detectors
``clk_sym``      divider /4 of ``clk_smp`` on the   21 MHz    50%    synchronous to ``clk_smp``, symbol window,
                 block, then a test mux                              loop filters and ``status``
``clk_sym_out``  ``clk_sym`` through its own        21 MHz    50%    forwarded to the demodulator, ``status``
                 clkbuf_4 beside the pin                             is timed against it
``clk_tx``       pin, from the modulator            30 MHz    50%    asynchronous, write side and SRAM write port
``pclk``         pin, from the APB                  40 MHz    50%    asynchronous, APB registers
================ ================================== ========= ====== ============================================

The constraints assume a 50% duty cycle on every pin clock. The divided
clocks have 50% by construction, whatever the duty cycle of ``clk_smp``,
because each phase lasts one ``clk_smp`` period. The SRAM read is timed from
the falling edge of ``clk_half``. Every clock carries an uncertainty of
0.36 ns for setup and 50 ps for hold, in both modes, and the jitter of the
top's clock sources must fit within it. ``clk_tx`` and ``pclk`` have no
phase relation to ``clk_smp`` or to each other. Inside the block each
crossing with them passes a synchronizer, a Gray-coded pointer or a toggle
handshake.

The ``pclk`` pin drives a single ``clkbuf_16`` placed beside it, which then
drives the ``pclk`` tree. The pin's load in the ss extraction of run sign 2
is about 10 fF (2.3 fF of wire and the buffer's input), well within what the
assumed ``buf_4`` driver may drive.

``status`` is registered on ``clk_sym`` and leaves with ``clk_sym_out``, both
launched by one edge of the ``clk_sym`` tree. It changes after each rising
edge of ``clk_sym_out`` and is stable from 19 ns before the next rising edge
until that edge, as seen at the pins. The minimum output delay is 0, so the
demodulator must capture ``status`` with no hold requirement beyond the
``clk_sym_out`` edge at the pin. Any clock tree between ``clk_sym_out`` and
its capture registers adds to that requirement and must be covered by hold
repair on the demodulator's side (the hold slack at the pin is +0.26 ns at
ff in run sign 15). ``clk_sym_out`` is low and stopped while ``rst_n`` is
asserted, and its first rising edge after the release is a common edge of
``clk_half`` and ``clk_sym``. In the shift mode it carries ``clk_smp``.

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The top should therefore balance its
clock tree to the block's registers, taking these mean arrivals of run
sign 15 as the block's insertion delay:

================ ========= ========= =========
Clock            ss        tt        ff
================ ========= ========= =========
``clk_smp``      3.05 ns   1.71 ns   1.14 ns
``clk_half``     3.12 ns   1.72 ns   1.14 ns
``clk_sym``      3.02 ns   1.65 ns   1.09 ns
``clk_tx``       1.93 ns   1.08 ns   0.72 ns
``pclk``         2.70 ns   1.54 ns   1.03 ns
================ ========= ========= =========

The figures are the means that the sign-off command's clocks check reports
with its port skew items in the functional mode, on its own extraction of
run sign 15. Each is measured from the clock pin to the clock pins of all the
clock's registers, the SRAMs left out, midway between the early and the late
arrival. In the shift mode ``clk_smp`` arrives at 3.04 ns at ss and the other
two pin clocks as above. The latest ``clk_smp`` arrival, which the
specification limits to 3.5 ns, is 3.485 ns at ss in run sign 15 (own
script), 15 ps inside the limit.

Resets
======

All three resets are active low. Each is asserted asynchronously and released
through a two-flop reset synchronizer in every domain that it clears, so the
top may assert and release it at any time relative to the clocks. The path
from the pin to the synchronizers is bounded to 11.9 ns by the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Reset
     - Clears
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk_smp``, ``clk_half`` and ``clk_sym`` logic
     - 200 ns
     - The canceller stops and the core configuration returns to its reset
       values. ``res_valid`` is low (the residual carries no meaning),
       ``status`` is 0, and ``clk_sym_out`` is low and stopped. An APB transfer that needs the
       core ends with ``pslverr``. After the release software must write
       ``CTRL`` again, because the configuration is not reloaded.
   * - ``rst_tx_n``
     - ``clk_tx`` logic
     - 200 ns
     - The write pointer and the written count clear, so the read side treats
       the whole buffer as unwritten. ``tx_ready`` is low until three
       ``clk_tx`` cycles after the release. A running canceller stops with
       ``TX_RESET`` set.
   * - ``presetn``
     - ``pclk`` logic
     - 200 ns
     - The APB shadow registers return to their reset values and ``pready``
       is low. The core keeps running on its loaded configuration.

The minimum lengths hold with the clocks running. ``clk_smp`` must run during
``rst_n``, because the divider takes a synchronous reset. An APB or uplink
access in the first cycle after a release is served normally. The sample taken
at the first rising ``clk_smp`` edge after the release of ``rst_n`` gets
``res_valid`` low, and so may the one taken at the second, as the reset
synchronizer resolves. From the third edge on, every sample is taken. With
``test_mode`` high the synchronizers are bypassed and the resets reach the
flops directly.

Port budgets
============

The budgets are the specification's, given in the interface specification.
Minimum delays are 0 on every port. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output is loaded with 20 fF, in both
modes. The constraints add 5% on-chip variation on cells and nets, and 10%
on the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 12 12 10

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ADC samples
     - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``clk_smp``
     - 5.4 ns
     -
     - func
   * - Residual
     - ``res_i``, ``res_q``, ``res_valid``
     - ``clk_smp``
     -
     - 6.0 ns
     - func
   * - Status
     - ``status``
     - ``clk_sym_out`` at its pin
     -
     - 19 ns
     - func
   * - Symbol clock
     - ``clk_sym_out``
     - ``clk_sym``
     -
     - 14.28 ns (30%)
     - func
   * - Uplink
     - ``tx_sym``, ``tx_valid`` in, ``tx_ready`` out
     - ``clk_tx``
     - 15 ns
     - 15 ns
     - func
   * - APB3
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` in,
       ``prdata``, ``pready``, ``pslverr`` out
     - ``pclk``
     - 11 ns
     - 11 ns
     - func
   * - Scan, idle
     - ``scan_in``, ``scan_out``
     - ``clk_smp``
     - 3.57 ns (30%)
     - 3.57 ns (30%)
     - func
   * - Every data port
     - all but the clock inputs, the resets, ``test_mode`` and ``scan_en``
     - the clock of the logic behind it
     - 12 ns (30%)
     - 12 ns (30%)
     - shift
   * - Resets
     - ``rst_n``, ``rst_tx_n``, ``presetn``
     - none
     - at most 11.9 ns to the synchronizers, no hold check
     -
     - both

``test_mode`` and ``scan_en`` are static in each mode and held by case
analysis, both low in the functional mode and both high in the shift mode. The
``clk_sym_out`` port is also data of ``clk_sym``, so it keeps the default
budget of 30% of its period rather than none.

Stand-alone constraints
-----------------------

The constraints handed off as ``pcc_func.sdc`` and ``pcc_shift.sdc`` are
written by ``flow/handoff_sdc.tcl`` from the block's own constraints, with
one change. Each port budget names its clock alone, so it counts from the
clock edge at the block's clock pin. The block's own sign-off counts the
same budgets from the mean register arrival above, with
``set_input_delay`` and ``set_output_delay`` taking a ``-reference_pin`` at
the register nearest that mean. Clocks, case analysis, exceptions, derates
and limits are the same in both.

A timing run of the block alone with these files therefore moves every port
slack by the clock's insertion delay, as their header states. Input setup
and output hold gain it, while output setup and input hold lose it. This is
a known difference, and not a fault of the block. With ``pcc_func.sdc`` on
the database of run sign 2 and the sign-off extraction (not repeated on
runs sign 7 or 9), OpenROAD reports
hold misses on 490 endpoints at ss (worst -2.32 ns, ``smp_i`` into
``u_eq/pin_i[7]_reg``) and 600 at ff (worst -0.93 ns), all on paths from
input ports, where the sign-off shows none. Setup at ss misses by 0.62 ns
on ``u_interp/product_i[1][53]_reg``. That path runs between two
``clk_smp`` registers and missed by the same amount in the block's own
sign-off of run sign 2, so it was a setup miss of the block and not part of
this difference. In run sign 15 the block meets setup with +0.102 ns.

In a flat run of the top the block's ports are inner pins, and the top's own
constraints time the paths through them, so these port budgets do not apply
there. Such a run takes the clocks, case analysis and exceptions from these
files and meets the budgets by balancing the top's tree to the mean
arrivals under Clocks.

Test
====

The block uses mux scan. Every flop but the two divider flops is a scan flop,
stitched into eight chains of equal length, and a ``sky130_fd_sc_hd__dlxtn_1``
lockup latch joins two flops of different clocks wherever a chain changes
clock. The latch is gated by the launching flop's clock and is open while
that clock is low. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
each scan input enters through a buffer beside its pin. ``scan_en`` is also
the test enable of every clock gate.

For shift, ``test_mode`` and ``scan_en`` are high, the three resets are held
high, and ``clk_smp``, ``clk_tx`` and ``pclk`` are driven by one tester clock
at 25 MHz, in phase. ``test_mode`` bypasses the dividers, so ``clk_half`` and
``clk_sym`` carry ``clk_smp``, and it holds the SRAM chip selects inactive
and feeds each SRAM's read capture from its write-side signals. In the
functional mode the top ties ``test_mode`` and ``scan_en`` low.

========= ================================= ===== ===========================
Chain     Ports                             Flops Clocks along the chain
========= ================================= ===== ===========================
0         ``scan_in[0]``, ``scan_out[0]``   598   ``pclk``, ``clk_tx``
1         ``scan_in[1]``, ``scan_out[1]``   598   ``clk_tx``, ``clk_sym``
2         ``scan_in[2]``, ``scan_out[2]``   598   ``clk_sym``, ``clk_half``
3         ``scan_in[3]``, ``scan_out[3]``   598   ``clk_half``, ``clk_smp``
4 to 7    ``scan_in[4]`` to ``scan_in[7]``  598   ``clk_smp``
          and the outputs alike             each
========= ================================= ===== ===========================

The chains hold 4,784 scan flops and four lockup latches, one in each of chains
0 to 3. A shift simulation on the final netlist of run sign 15 passed every
chain, 2,018 bits each, with no error. The capture
cycle (``test_mode`` high, ``scan_en`` low) is not a mode of the constraints,
and no test patterns are delivered with the block.

SRAM estimates
==============

The SRAM macro has a typical-only timing view, which the flow reads at every
corner with a 10% derate. Its power is that view's 2.0 mW at the workload
plus the specification's 6 mW, for each macro. Figures that rest on the
macro's model are estimates:

============================================== ===============================
Figure (run sign 2)                            Value
============================================== ===============================
setup slack, SRAM read data to capture, ss     +1.58 ns (est.)
setup slack, write side to SRAM port 0, ss     +26.00 ns (est.)
hold slack, into the SRAM pins, ff             +0.33 ns (est.)
SRAM power at the workload, tt, run sign 15    64.0 mW (est.)
============================================== ===============================

The static IR drop above rests on the same power figure, so it is marked as
an estimate too. The read is timed over half a ``clk_half`` period, from the
falling edge at which the macro drives its data.

Known limitations
=================

These come from the specification:

* The timing detector of release 1.1 takes the sample two after the
  previous symbol instant as the midpoint, so its zero lies up to 0.08
  symbol early on the echo, and the workload's cancellation is 21.1 dB.
  Release 1.2, a functional ECO on the database of 1.1, blends the midpoint
  towards the sample before it and gives 23.2 dB (specification, sections
  Detectors and Known limitations). The views of release 1.2.1, the same
  ECO as it rebuilds from the repository, are under ``views/eco/``; its
  ports, pins and outline are those of 1.1 (the frozen check of its
  sign-off), and its longest scan chain holds 631 flops.
* The lock flags compare single-symbol errors with a threshold, so they
  separate a converged loop from a pulling one only coarsely.
* While the echo is misaligned, the timing loop can walk by whole symbols.
  After each enable, software therefore clears ``CTRL.TLOOP``, searches
  ``RP`` over a few symbols either way with the slip commands, with at least
  3,000 samples at each position, returns to the position with the lowest
  ``PRES``, and sets ``TLOOP`` again after about 6,000 samples, once the
  taps have settled.

Views
=====

``make signoff`` rebuilds every stage from a clean checkout to the GDS and
then runs the sign-off command and the project's own checks. ``make
handoff`` writes the views of the database in ``$(BUILD)`` (``build/pcc``
unless set otherwise) into ``$(BUILD)/handoff``, and builds the GDS first if
it is missing or out of date.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``$(BUILD)/handoff``
     - Contents
   * - ``pcc.gds``
     - layout of the routed block with fill, streamed with the drawn layouts
       of the cells and the SRAMs
   * - ``pcc.lef``
     - abstract with the bounding box as the macro's size, the signal pins,
       the met5 supply straps, and obstructions on li1 to met4 drawn on the
       L alone, so that the notch stays free
   * - ``pcc_ss.lib``, ``pcc_tt.lib``, ``pcc_ff.lib``
     - timing models of the functional mode at ss_100C_1v60, tt_025C_1v80
       and ff_n40C_1v95
   * - ``pcc.v``
     - netlist without physical cells, for simulation and timing
   * - ``pcc_physical.v``
     - netlist with the tap and fill cells and the supply connections, for
       LVS
   * - ``pcc_ss.spef``, ``pcc_tt.spef``, ``pcc_ff.spef``
     - parasitics extracted with the kit's max, nominal and min rules
   * - ``pcc_func.sdc``, ``pcc_shift.sdc``
     - stand-alone constraints of the functional and the shift mode, with
       the port budgets counted from the clock pins
   * - ``pcc_model.sdc``
     - the functional constraints with which the Liberty models are written,
       without port environment, budgets, uncertainty, derates and reset
       bounds

The abstract and the three Liberty models are also committed under
``views/`` (``views/pcc.lef``, ``views/pcc_ss.lib``, ``views/pcc_tt.lib``,
``views/pcc_ff.lib``), so the top can be built without a block build. The
committed files equal those that run sign 15 built (the sign-off
command's rebuilt check), and on sign 15 the abstract matched the database
and the ss model matched the block on all 538 arcs within 2 ps. The arcs
of each pin are sorted, so that two runs on one database give the same
file. The Liberty models describe the functional mode
alone. The shift mode can be timed at the top only flat, with
``pcc_shift.sdc``, the netlist and the SPEF.

Open items
==========

Run sign 15 leaves no open item of the block. Setup, hold, slew,
capacitance, clock-pin slew, the insertion delay, the skew and the
crossing window are met. These items are for the top:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Item
     - Figure (run sign 15)
     - At the top
   * - Metal density
     - not checked, because the sign-off DRC ran the kit's deck without its
       density rules
     - checked at the top, with the block included
