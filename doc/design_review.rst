====================================
Fengcheng-PCC design review findings
====================================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case, and the plan or the specification was fixed as
stated. Findings R13 to R18 come from a second reading of the plan after the
specification was written. The last column names the test or run that covers
the finding. Bench runs are named by their plusargs (see the testbench page).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An eight-symbol window serves the four samples of a ``clk_sym`` cycle
       one symbol early when a symbol boundary falls inside the cycle (12 of
       16 start phases), so the residual carries twice the echo power.
     - high
     - The window holds nine symbols, and each sample selects symbols 0 to 7
       or 1 to 8 from the timing NCO's carry in a registered stage ahead of
       the multipliers.
     - ``test=frozen`` (start phases 4/16, 8/16, 12/16 and a walking
       boundary, bit-exact against the model)
   * - R2
     - ``presetn`` alone after one control write clears the ``pclk`` toggle,
       the core sees a request and loads reset shadows. ``rst_n`` alone
       reloads old shadows. ``rst_tx_n`` in a handshake ends a transfer with
       OKAY although nothing happened.
     - high
     - Each end takes its partner's reset through its own synchronizer and
       returns to idle while it is asserted. A transfer that needs the core in
       reset ends with ``pslverr``. The specification says what each reset
       reloads.
     - ``test=resets``
   * - R3
     - ``rst_tx_n`` sets WP to 0 and the pointer distance looks legal, so the
       reader runs through old history. An enable 5,000 symbols after
       ``rst_tx_n`` with DELAY 20,000 reads 15,000 unwritten symbols.
     - high
     - Pointers carry a lap bit, ``rst_tx_n`` reaches ``clk_half`` through a
       synchronizer, the read side counts written symbols, and ``rst_tx_n``
       during a run sets the sticky TX_RESET error.
     - ``test=buffer``
   * - R4
     - In a zero-delay simulation a ``clk_half`` flop takes the new value of a
       ``clk_smp`` register at a common edge, so every fast-to-slow hop is one
       cycle short against the silicon.
     - high
     - A register read by another of the three clocks changes only on edges
       at which the capturing clock does not rise, or the capture order is
       fixed by the phase registers.
     - Every bit-exact run on RTL and gate netlists, since each crossing's
       latency is part of the model's pipeline constants
   * - R5
     - With ``clk_smp`` on the west edge the farthest ``clk_half`` sink lies
       3.5 mm away, and insertion reaches the 3.5 ns limit before leaf levels.
     - high
     - ``clk_smp`` enters on the south edge at the foot of the spine, and the
       clock centre sits at the top of the spine.
     - Floorplan pin check in CI, and the insertion script after the first
       clock tree
   * - R6
     - The spine channel was to carry 277 wires against about 230 usable
       tracks.
     - high
     - The APB bus goes up channel 3-4, the APB path to the SRAMs is dropped
       in favour of the debug read, and every channel has a track budget and
       soft blockages at its mouths.
     - Global route overflow and congestion map at placement
   * - R7
     - Divider flops counted as ``clk_smp`` sinks lead the delayed branch by
       1.5 ns, against a 0.6 ns skew limit.
     - medium
     - The divider flops are measured with the divided clocks and stay off
       the scan chains.
     - The skew script after the clock tree
   * - R8
     - In shift mode the divided trees lead ``clk_smp`` by the divider's
       delay, and short hops miss hold.
     - medium
     - The ``clk_smp`` leg of each test mux carries a matched delay.
     - Shift-mode timing at ss and ff after the clock tree
   * - R9
     - A 100 um row channel puts the row pitch 5.94 um off the 6.9 um grid, and
       MX flips the read pins into the write channel.
     - medium
     - Row pitch 517.5 um, columns 1-2 R0 and 3-4 MY, no MX.
     - ``make check-floorplan`` in CI
   * - R10
     - Two detector samples a symbol give the carrier loop two latencies.
     - medium
     - The phase detector takes only the symbol-instant sample, and the
       carrier loop has one latency of 16 ``clk_smp`` cycles.
     - ``test=acquire`` (bit-exact, with the model applying each carrier
       result 16 cycles after its instant)
   * - R11
     - An asynchronous divider reset 0.3 ns after a ``clk_sym`` edge gives
       runt pulses on ``clk_half`` and ``clk_sym_out``.
     - medium
     - The divider takes a synchronous reset, and the divided clocks stop low
       during ``rst_n``.
     - ``test=resets`` (``rst_n`` asserted in each ``clk_smp`` cycle of a
       ``clk_sym`` period, pulse widths at ``clk_sym_out``)
   * - R12
     - Choosing EQ_TAPS to reach a cell count sizes logic to a number.
     - medium
     - Not adopted. The tap count is chosen within 2 to 4 after synthesis,
       and the model's cancellation is given at the chosen count and one
       fewer, so the choice is seen to serve the echo channel.
     - Cancellation figures in the model reference page
   * - R13
     - With 100 ppm timing drift the symbol instant slides through the four
       slots, a ``clk_sym`` cycle holds zero or two instants, and a loop that
       takes one error a cycle loses or repeats errors and changes latency.
     - high
     - Each error carries its slot and a valid bit, the loop filter runs
       zero, one or two times a cycle, and each result is applied exactly 16
       cycles after its sample.
     - ``test=drift`` (bit-exact)
   * - R14
     - The same DELAY starts the echo on a different symbol at each enable
       when the uplink comes in bursts, and no loop corrects whole symbols.
     - high
     - A slip command moves RP by whole symbols while the canceller runs, and
       software searches RP after each enable, keeping the lowest residual
       power (PRES).
     - ``test=apb`` (slip forward and back)
   * - R15
     - The plan did not say whether echo time advances while ``smp_valid`` is
       low. Holding it makes the echo a whole symbol late after a gap.
     - high
     - Both NCOs, the window and RP advance every ``clk_smp`` cycle. An
       invalid sample makes no LMS or detector update and gives
       ``res_valid`` low.
     - ``test=gaps`` (bit-exact with bursts of invalid samples)
   * - R16
     - A reset flag and a cleared toggle travel through separate
       synchronizers, and the toggle can arrive first.
     - high
     - Partner reset flags assert asynchronously, and each synchronized
       toggle passes two more destination flops.
     - ``test=resets``
   * - R17
     - After ``rst_n`` alone the read side cannot tell a full buffer from a
       nearly empty one once WP has wrapped.
     - medium
     - A sticky FULL flag on ``clk_half``, set from the synchronized WP and
       cleared only by ``rst_tx_n``, gives the written count.
     - ``test=buffer`` (40,000 symbols written, then ``rst_n`` alone and an
       enable with DELAY 16,000; then ``rst_tx_n`` alone)
   * - R18
     - A 16-symbol margin does not cover the packer, the window and the
       prefetch, so the reader can fetch a word that is still being packed.
     - medium
     - RP is the window's first symbol, the read side fetches only words that
       lie wholly below WP, and the margin is derived from window, FIFO,
       packer and read latency (40 symbols).
     - ``test=buffer`` (DELAY 39 to 64 with the uplink at 21 Msym/s, residual
       bit-exact until the error shows)

Clock plan change
=================

Run sign 1 measured 4.55 to 4.66 ns of clock insertion at ss against the
specification's 3.5 ns, so the clock plan was changed: the clk_smp pin moves
from the foot of the spine to the notch's vertical edge near its inner
corner, and the clock centre moves to the centroid of the ``clk_half`` and
``clk_sym`` registers, where the dividers and test muxes are fixed. The
changed plan was read against the sign-1 extraction in the same way, and the
findings below were shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the measured stage delays of sign 1 (0.4 ns a tree level, 0.8 ns
       for the divider), four tree levels below the divided roots still give
       about 4 ns, so moving the pin alone does not meet 3.5 ns.
     - high
     - Larger clusters (16 sinks, 70 um) and the divider, inverter and mux
       fixed at the centre, so that legalization cannot stretch their nets.
     - ``clock_insertion`` (own script) on the closing run
   * - C2
     - The clk_smp quadrants differ in sink count and distance, so one
       delay ahead of the branch root cannot bring every quadrant within
       0.5 ns of the divided clocks at the crossings.
     - high
     - Each quadrant and each ``clk_tx`` region gets delay buffers of its
       own, to within 0.1 ns of the latest tree.
     - ``clock_skew`` and ``crossings``
   * - C3
     - The far SRAM ``clk1`` line of ``clk_half`` runs over a millimetre
       with repeaters 1,050 um apart and arrives late at the outer columns.
     - medium
     - Each SRAM clock pin has a feed of its own from the root driver with
       repeaters at most 700 um apart.
     - ``clock_skew`` (clk_half)
   * - C4
     - The ``clk_tx`` leaves of the south band and the rest form two trees of
       different depth.
     - medium
     - The earlier tree is delayed to within 0.1 ns of the later one.
     - ``clock_skew`` (clk_tx)
   * - C5
     - A clk_smp pin beside ``clk_sym_out`` runs the ADC clock next to the
       forwarded clock at the top.
     - low
     - The clk_smp pin sits 40 um up the vertical edge, 48 um from
       ``clk_sym_out``, so the two wires leave the block on different edges,
       and the integration notes give the block's clock latency for the
       top's own balancing.
     - ``check-floorplan`` (pin sides), integration notes

Timing detector midpoint
========================

Release 1.2 changes the timing detector's midpoint by a functional ECO on
the layout of release 1.1 (see the specification, section Detectors). The
change was read against the requirements and the specification in the same
way, with the model at ``EQ_TAPS`` = 2. M1 is the case that the change
fixes, and M2 to M6 are the faults that the reading showed in the first
draft of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The released rule takes ``s[n'+2]`` as the midpoint. At instant phase
       ``p[n'] = 3`` its zero lies 0.075 symbol early on the echo's main
       path, and the workload's cancellation is 21.13 dB.
     - medium
     - The midpoint moves towards ``s[n'+1]`` by ``min(p[n'], 3)/8`` of the
       difference: zero within 0.021 symbol, workload 23.18 dB.
     - ``test_blended_midpoint_zero_on_echo_timing``,
       ``test_released_midpoint_zero_off_timing``, the ECO's goal on the
       workload's ``FIGURE cancellation_db``
   * - M2
     - The weight is right only at four samples a symbol. At ``TSTEP`` =
       0x3333_3333 the zero lies 0.09 symbol late, where the released rule
       gives 0.01.
     - medium
     - The specification limits ``TSTEP`` to 0.1% around 0x4000_0000, where
       the zero stays within 1/32 symbol, and lists the case as a known
       limitation.
     - specification, sections Detectors and Known limitations
   * - M3
     - With the echo at a fixed timing near the wrap from phase 3 to phase
       0, the released rule's bias parks the loop on one phase and the new
       rule does not: the workload without drift at 4/64 symbol loses 0.9
       dB.
     - medium
     - No change of the rule, since it gains at 13 of 16 timings and in the
       mean. The loss is listed as a known limitation, and the figures
       print the sweep.
     - ``gen_vectors.py --figures`` (16 fixed timings, mean and worst)
   * - M4
     - The first detector test accepted a zero within 1/16 symbol, which
       the released rule also meets at phases 0 to 2.
     - low
     - Both tests hold the zero to 1/32 symbol.
     - the two detector tests
   * - M5
     - Known limitations gave closed-loop figures that no script prints.
     - low
     - Those figures are removed; the sweep's figures come from
       ``--figures``.
     - ``gen_vectors.py --figures``
   * - M6
     - The specification's pipeline and unit tables had no row for the
       carried weight or the held ``s[n'+1]``, and the new names ``m`` and
       ``w`` clashed with the LMS index and the taps.
     - low
     - The values are named ``mid`` and ``weight``, and the tables list the
       new registers with their load edges.
     - specification, sections Detectors and Echo pipeline
