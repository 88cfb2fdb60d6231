===========
First route
===========

Route 1 took clock 5 through global routing, antenna repair and detailed
routing in 18 minutes at 14 threads. Detailed routing converged to no
violation. A first attempt stopped at the router's call, since
``-bottom_routing_layer`` is no longer accepted (DRT-0509); the layers come
from ``set_routing_layers`` alone.

The sign-off command's timing and logic checks on the routed database, with
its own extraction, gave::

    fail setup/func/ss_100C_1v60: -1.0074 ns, u_interp/phase_3[1]_reg/Q to
         u_interp/product_i[1][53]_reg/D; 50 of 9992 endpoints miss
    fail hold/shift/ff_n40C_1v95: -0.33337 ns, u_hbuf_wr/wp_gray[4]_reg/Q to
         u_hbuf_rd/u_wp_sync/meta[4]_reg/D; 562 of 9961 endpoints miss
    fail slew/func/ss_100C_1v60: 11827 pins over; worst output36573/A 6.369 ns
    fail slew/func/tt_025C_1v80 (clock pins): 627.62 ps, u_hbuf_wr/sym_index[0]_reg/CLK

Four causes were found:

* The clock stage ran ``repair_design`` before any parasitics were
  estimated, so it saw no long wire. The scan outputs, which join the last
  flop of each chain to a port buffer at the south edge, were left as
  single wires up to 2 mm long (0.44 pF on a sdfxtp_1). The stage now
  estimates placement parasitics first.
* The placement estimate was 1 ns kinder than the extraction on the
  interpolator's ROM-to-product paths, and global routing showed clk_smp at
  -0.05 ns where placement had shown +0.30. The route stage now repairs
  slew, capacitance and setup on global-route parasitics and routes the
  changed nets again.
* Hold in shift mode had never been repaired. The pin clocks are timed
  together there, and a scan flop checks hold on D whatever its enable, so
  the Gray pointer and the other functional crossings from clk_tx missed
  hold into the core. Hold is now repaired in both modes.
* The write side's clock leaves ran along the south channel, and a
  clkbuf_4 drove the wire from the clk_tx pin to the tree's root. The tree
  builder now buffers long clock wires, and the clk_tx delay stages are
  clkbuf_16.

After detailed routing, 85 nets broke the antenna rule again; the ECO stage
repairs them on the routed wires. Equivalence with the synthesised netlist,
structure, crossings, constraints and exceptions passed on this database.
The comparison with the RTL reported register arrays of the equalizer and
the interpolator whose flops synthesis names apart from the RTL's indices;
they are listed as moved registers, so the random runs judge what they feed.
