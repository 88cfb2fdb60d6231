==================================
Floorplan on a polygon die
==================================

The first floorplans were run on a scratch top that held every unit written
at the time and the eight SRAM wrappers, then on the full RTL.

Polygon die
===========

The outline was given to ``initialize_floorplan`` as a six-vertex die and
core. Rows, taps, pins and the met4 and met5 straps followed the L, but the
supply check stopped the floorplan::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1827.120um, 1566.480um) - (1827.580um, 1566.960um), layer: met1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_568_28131/VPWR at location (1827.350um, 1566.413um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

All 88 stranded taps sat in the row just below the notch's horizontal edge,
east of the notch's vertical edge. The grid generator leaves out the followpin
rail that lies exactly on the core polygon's inner horizontal edge, so the
top rail of that row was missing there. The fix ends that row at the notch's
vertical edge, which gives up one row of 2.72 um under the notch. The polygon
die was kept, and the fallback (the bounding box with the notch blocked on
every layer) was not needed.

Notch margin and pins
=====================

In the same runs the die's notch corner coincided with the core's, so the
notch pins sat on the core edge, and every pin shape was centred on the die
edge, half outside the die. The die's notch now lies one core margin out on
both axes, and each pin shape lies inside the die against its edge. The
floorplan check found the pin shapes, which no tool had reported.

Tap estimate
============

The outline is derived from the synthesized area with an allowance for taps.
Counting one tap site every 14 um of row gave too large a core.

===================================== ============ ============
Figure                                one in 14 um one in 28 um
===================================== ============ ============
core of the L                         6,525,599    6,392,858 um2
taps inserted                         54,659       52,896
utilization on the L                  44.3%        45.2%
stranded taps (PSM-0039)              88 before the row cut, 0 after
===================================== ============ ============

Not checked here: routing over the notch edges, which the global route after
placement covers.
