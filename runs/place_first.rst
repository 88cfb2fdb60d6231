====================================
First placements of the full design
====================================

Three runs of ``make ci-flow`` on the full RTL (about 43,000 logic cells,
EQ_TAPS = 2) reached placement. Each placement took about 21 minutes at six
threads, most of it in the resizer passes of timing-driven global placement.

Supplies of new cells
=====================

The first run stopped at the supply check after detailed placement::

    Error: place.tcl, 41 supplies: 43840 pins off the grid, first u_apb/place24321/VGND ...

The scan twins, created as new instances, and every buffer that the resizer
had inserted had no supply connection, because the global connection ran
only in the floorplan stage. The placement script now runs ``global_connect``
ahead of the check. The check was right to stop the run.

Marker file
===========

The second run stopped after global routing::

    [ERROR ODB-0269] Unable to open $reports/congestion.rpt to write markers

The routing command was braced, so the report path was never substituted.
It is now quoted, and the legal placement is written to ``place_legal.odb``
before global routing, so a report can be repeated without placing again.

Third run
=========

The third run passed the placement script and the floorplan check.

======================= ============ ============ ============== ===========
Clock                   Second run   Third run    Third run,     Endpoints
                        global place global place global route
======================= ============ ============ ============== ===========
clk_smp                 -1.36        0.11         -0.40, -3.16   5,794
clk_half                3.21         3.50         2.90, 0        1,225
clk_sym                 -1.73        2.74         2.48, 0        1,199
clk_tx                  14.83        14.84        14.72, 0       565
pclk                    4.03         4.23         3.42, 0        1,199
clk_sym_out             26.97        26.86        26.84, 0       32
======================= ============ ============ ============== ===========

Figures are WNS and TNS in ns, at ss with ideal clocks, with SRAM timing from
the typical-only view (est.). The RTL changed between the second and the
third run. In the second run the worst clk_sym path was a ripple of maj3
cells in the lock comparison of ``u_loop``, launched by a clk_smp
configuration register one clk_smp period before the clk_sym edge, and in
the third it met. In the third run the worst clk_smp path runs from the
rotator output (``u_rot/y_q[3]_reg``) to an LMS product register of the
equalizer (``u_eq/wr_yq[0][27]_reg``). The repair at placement found no setup
violation with placement parasitics, and the global-route estimate then
showed the 0.40 ns.

=========================== =========== ===========
Figure                      Floorplan   Placed
=========================== =========== ===========
standard cells              398,715 um2 542,817 um2
taps                        60,602 um2  60,602 um2
utilization on the L        45.2%       47.5%
logic row density           12.7%       16.7%
scan flops                  0           4,770
=========================== =========== ===========

Global routing finished with congestion (GRT-0115). The placement script
did not print the router's table, so the same routing was repeated with
``-verbose`` on ``place_legal.odb`` (the script now asks for it)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            647466        139367           21.52%             1 /  0 / 45
    met2            704288        130467           18.52%             0 /  1 / 25
    met3            723221         94368           13.05%             1 /  0 / 47
    met4            495294         24402            4.93%             0 /  0 /  0
    Total          2570269        388604           15.12%             2 /  1 / 117

The usage is low overall and no gcell is over by more than one track. Of the
100 markers in the congestion report, 68 lie in the row channel, 60 of them
horizontal over column 3, and 29 over column 3's macros, at its pins. That is
where the bottom row's read data, the top row's write bus and the read
multiplexer meet. The spine has 7 markers and channel 3-4 none.

Open after this run: the clk_smp paths of the equalizer, the congestion of
the row channel over column 3, and the scan enable, which reaches 4,772 pins
unbuffered because case analysis holds it in the functional SDC. Hold is not
judged before the clock tree.
