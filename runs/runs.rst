==================
Fengcheng-PCC runs
==================

Every flow run that decided something, newest last. Timing is at ss
(ss_100C_1v60, SRAMs from their typical-only view with a 10% derate, so the
SRAM paths are estimates), with ideal clocks, 5% OCV and 0.36 ns setup
uncertainty. WNS and TNS are the worst clock's, in ns. Hold is not judged
before the clock tree. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Logic cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth 1 (EQ_TAPS 3, first script)
     - synthesis
     - 90,770
     -
     -
     -
     -
     -
     -
     - synth_first
   * - floorplan 1
     - floorplan
     -
     -
     -
     -
     -
     -
     -
     - floorplan_polygon
   * - place 1
     - detailed placement (stopped at the supply check)
     - 42,977
     -
     -
     -
     -
     -
     -
     - place_first
   * - place 2
     - global route (stopped at a report path)
     - 42,977
     - -1.83 (clk_sym, global place)
     - -25.27
     - not judged
     -
     -
     -
     - place_first
   * - place 3
     - global route
     - 42,977
     - -0.40 (clk_smp)
     - -3.18
     - not judged
     - 117
     - not routed
     - 542,817
     - place_first
   * - place 4 (row channel held to 40%)
     - detailed placement (failed, DPL-0036)
     - 42,977
     - -0.19 (clk_smp, global place)
     - -0.92
     - not judged
     -
     -
     -
     - place_row_channel
