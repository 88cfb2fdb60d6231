=====================================================
Written count at FULL and residuals at a closed stop
=====================================================

Two faults of the RTL of releases 1.1 and 1.2.1 were mended together at
commit 7ae86d0 and laid out in one run (sign 21). Each has a test of its
own that fails on the RTL before the mend, which stands in the tree as the
test's bad input.

Written count at FULL
=====================

The write side set a sticky ``wr_full`` at the clk_tx edge that committed
the 4,096th word, the same edge at which Gray bit 12 of ``wp_gray`` rose.
The two crossed to ``clk_half`` through separate synchronizers and met in
``st_written <= full_sync ? 16'h8000 : {1'b0, wp_decoded[11:0], 3'd0}``. A
full flag that resolved one edge after the pointer bit gave a count of 0 for
one cycle, and a running canceller compared ``WP - RP`` with that count.

The read side now sets ``FULL`` when the synchronized pointer first reaches
4,096 words, so the count and ``FULL`` come from one crossing. ``wr_full``
and its synchronizer are gone, and the crossing entries of both sign-off
configurations name the pointer alone. The other crossings were read for
the same pattern: the APB handshakes take the partner's reset as a level
that is asserted ahead of the partner's cleared toggle, and ``rst_tx_n``
clears the pointer's synchronizer asynchronously, so none of them builds
one value from two synchronizers of one event. The crossing check of the
command does not judge reconvergence.

``make full-count`` (tests/full_count) runs the history buffer alone across
the first ``FULL`` with a stand-in synchronizer that resolves a chosen bit
one ``clk_half`` edge late, at two phases of ``clk_tx``:

============================ ========= ============ ==============================================
RTL                          Late      clk_tx start Result
============================ ========= ============ ==============================================
after the mend               any       both         pass, 135,608 or 135,610 checks
before the mend (bad input)  nothing   both         pass
before the mend              pointer   both         pass, ``FULL`` first, 32,760 to 32,768
before the mend              full flag +0           fail, the count reads 0 for one cycle,
                                                    ``UNDERFLOW`` stays clear
before the mend              full flag +23.808 ns   fail, the count reads 0 for one cycle,
                                                    ``UNDERFLOW`` sets and the canceller stops
============================ ========= ============ ==============================================

::

  late: pcc_full_count_tb.u_hbuf_rd.u_full_sync bits 1 resolve one edge late at 1092744.584 ns
  BENCH FAIL written count went from 32760 to 0 [step running, 1092780.296 ns]
  BENCH FAIL buffer error: UNDERFLOW 1, OVERFLOW 0, TX_RESET 0, buf_err 1, written count 32768, RP 16755 [step full, 1092804.104 ns]

The buffer checks load only on edges that start a second ``clk_half``
cycle, so the wrong count stops the canceller at one of the two phases.
After the mend the case with a late full flag has no such synchronizer to
delay, and the runner says so, and the late pointer bit delays the count
and ``FULL`` together, so neither case can fail on the present RTL. They
guard against a design that takes the two apart again.

Residuals at a stop with the loops closed
=========================================

``pcc_loop`` loaded the nominal steps at the first ``clk_smp`` edge after
``run`` fell, while about eight samples were still in the interpolator and
the rotator. The rotator's carrier NCO advanced the last of them by
``CFREQ`` alone, so they left with ``res_valid`` high and the echo at the
wrong phase. The step registers now return to nominal only when
``y_active`` has fallen too. The loop results registered at the stop
edge are those of the running loops, and a result taken after the last
active sample has passed the NCO is not used.

``make stop-residual`` (tests/stop_residual) runs the block with both loops
closed and ``KP_C`` 15, so that the median ``|u_c|`` is 3.1 steps of the
rotator's angle, and stops it three ways. Every residual with ``res_valid``
high must be the model's running residual or the sample:

=========== ===================================== ==============================================
Stop        After the mend                        Before the mend (bad input)
=========== ===================================== ==============================================
disable     pass, 7 echoes after the stop         fail, 2 residuals neither (n = 1,512, 1,513)
underflow   pass, 11 echoes after the stop        fail, 2 residuals neither (n = 2,188, 2,189)
tx_reset    pass, 11 echoes after the stop        fail, 1 residual neither (n = 1,509)
=========== ===================================== ==============================================

::

  BENCH FAIL n = 1512, 5 cycles after the stop: residual (319, -188) is neither the model's (318, -190) nor the sample (276, -116) [test disable, step disable, 33820.634 ns]

With the stop point swept (``+stop_at``), the mended RTL passed at every
point, and the bad input failed at 100 of 101 disable points, 96 of 101
``rst_tx_n`` points and all 22 underflow points. At the points it passed,
``u_c`` was small enough that the late samples kept the model's residual.
The bound of 64 cycles in which a residual may be either one is the
bench's, not the specification's. OVERFLOW and ``rst_n`` stops and a
restart after the stop are not run.

Sign-off of the RTL
===================

On commit 7ae86d0, ``signoff run signoff/pcc.toml --only
lock,design,bench,coverage,mutants`` passed: bench 14 of 14, coverage 3 of
3, mutants 2 of 2. Its one survivor is the inverted shadow-gate clock that
the clock-gate edge test answers.

Run sign 21 laid the mended RTL out with power attempt 1 (``make signoff``
on a clean clone of bd742ef). At ``pcc`` the checks that judge the RTL
and its netlists passed: bench, coverage, mutants, gatesim 18 of 18,
equiv 6 of 6, structure and rtl. The crossings check found every crossing
listed and structured as declared, ``wp_gray`` with no full flag beside it,
and failed only because sign 20's pending row for a lockup latch no longer
fails. The two new tests and the other own checks passed beside it. The
misses of that run are the layout's (runs/power_attempt_1.rst).
