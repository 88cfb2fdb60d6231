=====================================
Route stage with residual congestion
=====================================

The route stage of run sign 2 was started four times on the same clock
database. Its first global route ended with a few tiles over capacity at
the spine's top mouth, where the read side and the write data cross the
band's upper edge::

    met3            725136        104800           14.45%             2 /  0 / 36
    met4            496360         46541            9.38%             0 /  2 /  7
    Total          2576447        448084           17.39%             2 /  3 / 44
    comment: capacity:16 usage:17 overflow:1
    bbox = (1752.6000, 1062.6000) - (1759.5000, 1069.5000) on Layer -

Sign 1 routed without overflow, with the clock centre at that mouth. The
flow then repaired slew, capacitance and setup in an incremental routing
session on global-route parasitics.

================================= ==============================================
Attempt                           Result
================================= ==============================================
incremental session as in sign 1  repair_timing stopped with GRT-0232 after
                                  20 minutes
congestion allowed in the session repair_design made no visible progress in
                                  20 minutes, each repaired net routed again
                                  through the 20 congestion passes
met3 and met4 derate 0.05         resources up by 1.3% only, overflow 38,
                                  and the same slow repair
no congestion passes in session   no visible progress in 12 minutes
repair on the placement estimate  repair in 4 minutes, global route after it,
                                  overflow 37, detailed route started
================================= ==============================================

The derate change was taken out again. The stage now repairs on the
placement estimate with wire RC correlated with extraction and routes
globally after each repair, and the antenna repair allows the congestion.

That estimate does not see the setup misses that the global route shows.
After repair it found almost nothing to do (9 buffers), and the global
route after it reads::

    clk_smp          -0.830      -46.500       5836
    worst setup slack -0.825 ns, total -46.491 ns

The worst path runs from the rotator's phase register through the
interpolator's ROM to a product register, 11.6 ns of logic, with its
launch clock 0.49 ns later than its capture clock inside one clk_smp
quadrant on the global-route estimate (0.2 ns on the clock-stage estimate).
Repair on global-route parasitics needs the overflow at the spine's mouth
to be cleared first, in placement, or an ECO repair on the extracted
wires after detailed routing. Neither was tried in this run.
