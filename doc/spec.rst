=====================================
Fengcheng-PCC block specification
=====================================

Fengcheng-PCC (block ``pcc``) is the paired-carrier echo canceller of the
terminal modem. The satellite regenerates the uplink, so the downlink carries
our own symbols under the far terminal's signal, at the satellite's symbol
timing and carrier offset. The block keeps the uplink symbol indices in a
history buffer of eight SRAMs, rebuilds the echo with the satellite's timing,
carrier and channel, and subtracts it from every ADC sample.

The block is flat on sky130hd, closed at 84 MHz at the ss corner (1.60 V,
100 C). Its throughput is one complex sample per ``clk_smp`` cycle: 84 MS/s,
or 21 Msym/s at four samples per symbol, for any tap count.

Normal operation
================

Software writes the constellation map, the initial taps, the NCO steps and the
loop gains, then writes ``CTRL`` with ``ENABLE`` set. The uplink side writes
every accepted symbol into the history buffer. On the enable the read side
takes the read pointer ``RP = WP - DELAY`` and fills the symbol window. When
the window holds nine symbols the canceller starts: every ``clk_smp`` cycle
from then on produces one echo sample, whatever ``smp_valid`` says, and the
residual ``res = smp - echo`` leaves on ``res_i``/``res_q``. The timing and
carrier loops pull the rebuilt echo onto the received one, and the equalizer
taps adapt by delayed LMS. ``status`` reports the loop errors, the lock flags
and the buffer state once per symbol.

The ports, the registers and the status word are specified in the
Fengcheng-PCC interface specification.

Clocks
======

============ ================================ ========== ================================
Clock        Source                           Period     Contains
============ ================================ ========== ================================
clk_smp      pin                              11.904 ns  sample path, interpolator, rotator, equalizer
clk_half     divider /2, then the test mux    23.808 ns  SRAM read port, read side, detectors
clk_sym      divider /4, then the test mux    47.616 ns  symbol window, PI filters, status
clk_sym_out  clk_sym through its own buffer   47.616 ns  status port
clk_tx       pin, asynchronous                33.333 ns  write side, SRAM write port
pclk         pin, asynchronous                25.000 ns  APB
============ ================================ ========== ================================

Divider and phase
-----------------

The divider is a two-bit counter ``div_count`` on ``clk_smp``. ``clk_half`` is
the inverse of bit 0 and ``clk_sym`` the inverse of bit 1, both through a
``sky130_fd_sc_hd__mux2`` test mux behind the wrapper ``pcc_clk_mux``. The
counter value after an edge is the *phase* of the ``clk_smp`` cycle that the
edge starts:

======= =================== ==================
Phase   clk_half rises      clk_sym rises
======= =================== ==================
0       yes                 yes
1       no                  no
2       yes                 no
3       no                  no
======= =================== ==================

A ``clk_half`` cycle is *first* when it starts at phase 0 and *second* when
it starts at phase 2. ``pcc_clk_rst`` gives every domain its phase as a
register of that domain: ``smp_phase[1:0]`` on ``clk_smp`` equals the phase
of the current cycle, and ``half_second`` on ``clk_half`` is 1 in a second
``clk_half`` cycle.

Crossings among clk_smp, clk_half and clk_sym
---------------------------------------------

The three clocks are synchronous, and every path among them is timed. A
register whose output another of the three clocks captures changes only on
edges at which the capturing clock does not rise:

* a ``clk_smp`` register read by ``clk_half`` logic loads only on edges that
  start phase 1 or 3;
* a ``clk_smp`` register read by ``clk_sym`` logic loads only on edges that
  start phase 1, 2 or 3;
* a ``clk_half`` register read by ``clk_sym`` logic loads only on edges that
  start a second ``clk_half`` cycle;
* ``clk_half`` logic captures a ``clk_sym`` register only on edges that start
  a second ``clk_half`` cycle.

A ``clk_smp`` register may capture a ``clk_half`` or ``clk_sym`` register on
any edge, because it takes the value from before the common edge in silicon
and in a zero-delay simulation alike. With these rules a zero-delay simulation
agrees with the silicon at every crossing, and the bench asserts it.

Clock gates
-----------

Registers that hold for most edges take a gated clock from
``pcc_clk_gate``. A gate passes the rising edges of its clock at which its
enable is high, and every edge while ``scan_en`` is high, so scan shift
clocks every register. The four APB gates also pass every edge while their
domain's reset is asserted. A gated register loads exactly where its
ungated form loaded, so a gate changes no function.

============== ======== ====================================== ============================================
Gate           Clock    Enable                                 Registers
============== ======== ====================================== ============================================
shadow_gate    pclk     an APB write is taken: a shadow write,  the shadows ``CTRL`` to ``LOCK``,
                        or a ``CTRL`` or ``CMD`` write          ``MAP0..15``, ``TAP0..3``, ``DBG_ADDR`` and
                        launched to the core                    the slip bits of ``CMD``
config_gate    clk_smp  the configuration loads (a ``CTRL``     the configuration registers (``cfg_*``) and
                        request, in phase 0 or 2)               the tap start values
snapshot_gate  clk_smp  a snapshot is taken (a ``STATUS`` read  the snapshot behind ``STATUS`` to ``PSMP``
                        request)
debug_gate     clk_smp  the debug word is captured or refused  the word behind ``DBG_DATA`` and its
                                                               refusal flag
weight_gate    clk_smp  an equalizer weight update, or the      the tap accumulators ``W_t``
                        canceller not running
============== ======== ====================================== ============================================

The gated trees are balanced to the other registers of their clock in the
clock stage, and the crossing window and skew limits hold for gated and
ungated registers alike.

Resets
======

=========== ===================== =========== =========================================
Reset       Clears                Min length  Effect
=========== ===================== =========== =========================================
rst_n       clk_smp, clk_half,    200 ns      canceller stops, core configuration
            clk_sym logic                     returns to its reset values, divided
                                              clocks stop low, clk_sym_out low
rst_tx_n    clk_tx logic          200 ns      write pointer and written count clear,
                                              tx_ready low, a running canceller
                                              stops with TX_RESET set
presetn     pclk logic            200 ns      APB shadows return to reset values,
                                              the core keeps its loaded configuration
=========== ===================== =========== =========================================

Every reset is asserted asynchronously and released through a two-flop reset
synchronizer (``pcc_reset_sync``) in each domain. The divider takes a
synchronous reset from its own synchronizer, so no divided clock ever has a
pulse shorter than one ``clk_smp`` phase. The first rising edge of ``clk_half``
and ``clk_sym`` after ``rst_n`` is a common one (phase 0).

A reset of one domain clears that domain alone. Each end of a handshake takes
its partner's reset through its own reset synchronizer, so the partner's
reset flag is asserted asynchronously and always arrives ahead of the
partner's cleared toggle. Each synchronized toggle then passes two more
destination flops, so the flag also stays ahead when it is released. While
its partner is in reset an end returns to idle (acknowledge equal to
request) and performs no load, snapshot or read. An APB transfer that needs
the core while ``rst_n`` is asserted ends with ``pslverr``.

The core configuration is not reloaded after ``rst_n``: the core starts from
its reset values and the canceller is disabled until software writes
``CTRL`` again. ``presetn`` clears the APB shadows alone, and the core keeps
running on its loaded configuration. ``rst_tx_n`` clears the written count, so
after it the read side treats the whole buffer as unwritten.

No port accepts a transfer while the logic behind it is in reset:
``tx_ready`` is low during ``rst_tx_n``, and ``pready`` is low during
``presetn``. 200 ns covers four ``clk_sym`` cycles, eight ``pclk`` cycles and
six ``clk_tx`` cycles, which is more than any synchronizer, handshake or
pipeline that a reset must clear.

Echo datapath
=============

The datapath is defined on the sample index ``n``: ``n = 0`` is the first
echo sample after a start, and ``n`` increases by one in every ``clk_smp``
cycle, whether or not ``smp_valid`` is high. Every operation below is exact
two's complement arithmetic. ``>>>`` is an arithmetic shift right (floor),
``sat_W`` saturates to a ``W``-bit signed range, and ``a[k]`` is the mapped
symbol (complex, 8-bit I and Q) at symbol position ``k`` of the history.

Constellation map
-----------------

Symbol index ``v`` (0 to 15) maps to ``MAP[v]``: 8-bit signed I in bits 7:0
and Q in bits 15:8. The map is applied when a symbol enters the window.

Timing NCO
----------

The timing NCO is a 32-bit phase ``theta`` in units of 2^-32 symbol::

    theta[0] = TINIT
    {c[n+1], theta[n+1]} = theta[n] + tstep[n]          (c is the carry out)
    I[0] = 0,  I[n+1] = I[n] + c[n+1]
    tstep[n] = TSTEP + u_t[n]

The nominal ``TSTEP`` is 0x4000_0000, a quarter symbol a sample. Sample ``n``
is a *symbol-instant* sample when ``c[n] = 1`` (``n > 0``). The RRC phase of
sample ``n`` is ``p[n] = theta[n][31:28]``.

Interpolator
------------

Sample ``n`` lies between window symbols 3 and 4, at the fraction ``p/16``.
With ``RP0`` the read pointer at the start::

    acc[n] = sum over k = 0..7 of  h[p[n]][k] * a[RP0 + I[n] + k]      (I and Q alike)
    x[n]   = sat12((acc[n] + 128) >>> 8)

``h[p][k]`` is the RRC ROM: 16 phases of 8 taps, 10-bit signed, generated by
``scripts/gen_rrc.py`` (roll-off 0.20) from ``g((3 + p/16 - k) T)`` scaled so
that the peak tap is 384. The ROM contents are listed in ``tests/cases`` and
are part of this specification.

Carrier NCO and rotator
-----------------------

::

    psi[0] = CINIT
    psi[n+1] = psi[n] + cstep[n]       (mod 2^32)
    cstep[n] = CFREQ + u_c[n]
    q = psi[n][31:22]
    cs = round(2047 cos(2 pi q / 1024)),  sn = round(2047 sin(2 pi q / 1024))
    y_i[n] = sat12((x_i cs - x_q sn + 1024) >>> 11)
    y_q[n] = sat12((x_i sn + x_q cs + 1024) >>> 11)

``round`` rounds half away from zero. The sine and cosine tables are generated
and listed in ``tests/cases``.

Echo equalizer and subtractor
-----------------------------

``EQ_TAPS`` complex taps ``w_t`` (``t = 0 .. EQ_TAPS-1``), 16-bit signed with
1.0 = 16384, are the top 16 bits of 24-bit accumulators ``W_t``::

    e_re = sum_t ( w_t.re * y_i[n-t] - w_t.im * y_q[n-t] )
    e_im = sum_t ( w_t.re * y_q[n-t] + w_t.im * y_i[n-t] )
    echo_i[n] = sat12((e_re + 8192) >>> 14),  echo_q[n] alike
    r[n] = sat12(s[n] - echo[n])                     (s: the sample, sign-extended)

``y[m]`` is 0 for ``m < 0``. While the canceller is not running, or after a
buffer error, ``echo[n]`` is 0 and the residual equals the sample. The
samples already inside the interpolator and the rotator at a stop leave with
their echo, and their steps include the loop results due for them.

Delayed LMS, with ``D = 6``::

    W_t[n+1] = sat24( W_t[n] + d_t[n - D] )
    d_t[m]   = 0 if FREEZE, or if s[m] was not valid
    d_t[m].re = ( r_i[m] y_i[m-t] + r_q[m] y_q[m-t] ) >>> MU
    d_t[m].im = ( r_q[m] y_i[m-t] - r_i[m] y_q[m-t] ) >>> MU

At the start ``W_t = TAPINIT_t << 8``.

Detectors
---------

The detectors take the input sample ``s`` and the rotated echo ``y`` at two
points a symbol: the symbol-instant sample ``n`` and a midpoint ``mid`` half
a symbol after the previous instant ``n'``. The instant sample lies a fraction
``p[n']/16`` of a symbol after the symbol point, so the midpoint is taken
between ``s[n'+1]`` and ``s[n'+2]``, moved towards ``s[n'+1]`` by the
instant's phase. For each instant ``n`` with a previous instant ``n'`` (the
first instant after a start has none)::

    weight = min(p[n'], 3)
    mid_i  = s_i[n'+2] + ((weight (s_i[n'+1] - s_i[n'+2]) + 4) >>> 3)      (mid_q alike)
    e_c[n] = sat16( (s_q[n] y_i[n] - s_i[n] y_q[n]) >>> 6 )
    e_t[n] = sat16( (mid_i (y_i[n] - y_i[n']) + mid_q (y_q[n] - y_q[n'])) >>> 7 )

``mid`` always fits 10 bits, and ``weight`` is that of the previous instant
``n'`` even when the next instant comes at ``n'+3``. ``e_c`` is valid when ``s[n]`` is valid. ``e_t``
is valid when ``s[n'+1]`` and ``s[n'+2]`` are valid and ``n'+2 < n``. An
invalid error is taken as 0 by the loops.

The weight assumes four samples a symbol. It holds the detector's zero
within 1/32 symbol of the echo's main path for ``TSTEP`` within 0.1% of
0x4000_0000, and the block is specified for that range. Releases 1.0 and
1.1 take ``mid = s[n'+2]``, valid when ``s[n'+2]`` is valid.
The midpoint rule above is made on the released layout as a functional ECO
(release 1.2). The reference model gives both rules (``midpoint`` is
``second`` or ``blend``).

Loop filters
------------

Each loop is a PI filter that runs once per error, in order of ``n``::

    A[n] = A[prev] + (e[n] <<< KI)        (32 bits, wrapping)
    u    = A[n] + (e[n] <<< KP)

``u_c`` takes effect with ``cstep`` from sample ``n + L_C`` on and ``u_t``
with ``tstep`` from sample ``n + L_T`` on, for the symbol-instant sample ``n``
that produced it (see Pipeline constants). ``u`` and ``A`` are 0 at the start
and while the loop is off (``CTRL.TLOOP``, ``CTRL.CLOOP``).

The carrier loop has one latency: 16 ``clk_smp`` cycles from the rotator
output register of a symbol-instant sample to the update of the carrier NCO's
step register, for every symbol. With timing drift the instant moves among the
four ``clk_smp`` slots of a ``clk_sym`` cycle, and a ``clk_sym`` cycle can
hold zero, one or two instants, so each error carries its slot and the loop
applies each result at its own cycle.

Lock
----

A lock counter per loop counts symbol instants with ``|e| < THR`` up to 63
and clears on an instant with ``|e| >= THR``. The loop is locked while its
counter is 63.

Power estimates
---------------

For lock search and test, two leaky averages run on valid samples::

    PRES = PRES + ((|r|^2 - PRES) >>> 8),   PSMP alike with |s|^2     (24 bits)

``rst_n`` alone clears ``PRES`` and ``PSMP``. They run on every valid
sample, with ``r = s`` while the canceller is not running, and a start does
not clear them. The model starts them at 0, as after ``rst_n``.

History buffer
==============

The history buffer holds 32,768 symbols in eight SRAMs of 512 words of 32
bits. A symbol count ``a`` (16 bits: 15 address bits and a lap bit) maps to
bank ``a[14:12]``, word ``a[11:3]`` and symbol ``a[2:0]``, which occupies word
bits ``4 a[2:0] + 3`` to ``4 a[2:0]``.

The write side packs eight accepted symbols into a word and writes it on port
0 of its bank. ``WP`` counts the symbols of completely written words since
``rst_tx_n`` was released, so the read side never sees a partly written
word. ``WP`` reaches ``clk_half`` in Gray code through a synchronizer. The
read side sets a sticky flag ``FULL`` when the synchronized ``WP`` first
reaches 32,768 symbols since that release, and only ``rst_tx_n`` clears it.
The written count is ``32768`` when ``FULL`` is set and ``WP`` otherwise, so
it steps from the last ``WP`` to ``32768`` with no other value between.

``RP`` is the window's first symbol. At the enable ``RP0 = WP - DELAY``. While
the canceller runs, ``RP`` advances by the window's advances and by the slip
command. The read side fetches a word only when the whole word lies below
``WP``. A buffer error stops the canceller, forces the echo to zero and sets a
sticky status bit, until the next enable:

============ ========================================================================
Error        Condition
============ ========================================================================
UNDERFLOW    the window needs a symbol that is not in the symbol FIFO, or
             ``WP - RP < MARGIN``, or ``RP0`` lies on a symbol not written since
             ``rst_tx_n`` was released (more than the written count behind ``WP``)
OVERFLOW     ``WP - RP > 32768 - MARGIN``: the writer laps the reader
TX_RESET     ``rst_tx_n`` asserted while the canceller is enabled, filling its window
             or running
============ ========================================================================

Each condition that holds at the check that stops the canceller sets its
bit. The ``WP - RP`` conditions are not checked while ``rst_tx_n`` is in
effect, so ``rst_tx_n`` sets TX_RESET alone.

``MARGIN`` is the window (9), the symbol FIFO (16), the packer (8) and the
read latency, rounded up to 40 symbols.

Slip
----

Writing ``CMD.SLIP_FWD`` or ``CMD.SLIP_BACK`` while the canceller runs moves
``RP`` by one whole symbol at the next ``clk_sym`` cycle: the window advances
by one more, or one fewer, symbol than the timing NCO asks. The right symbol
gives a residual near the far signal's power, and its neighbours leave most
of the echo. While the echo is misaligned, the timing loop can walk by whole
symbols. After each enable, software therefore clears ``CTRL.TLOOP``,
searches ``RP`` over a few symbols either way with at least 3,000 samples at
each position, returns to the position with the lowest ``PRES``, and sets
``TLOOP`` again after about 6,000 samples, once the taps have settled.

Test mode
=========

With ``test_mode`` high the dividers are bypassed and ``clk_half`` and
``clk_sym`` carry ``clk_smp``, the reset synchronizers pass their resets
straight through, every SRAM chip select is held inactive, and each SRAM's
read capture takes that SRAM's write-side signals through a bypass mux, so the
logic on both sides can be observed. Every flop but the two divider flops is
a scan flop in one of eight balanced mux-scan chains, with a lockup latch
where a chain changes clock, as in the lecture on testing (section on
scan-based test). ``scan_out`` is tied low until the chains are stitched.

Pipeline constants
==================

These figures tie the sample index to the ports. They follow from the
registers of the RTL and are tested by the bench. Sample ``m`` is at
``smp_i`` during ``clk_smp`` cycle ``m``. The rising edge that starts cycle
``m`` takes it, and the block captures it at the next edge.

========= ===== ==============================================================
Name      Value Meaning
========= ===== ==============================================================
LAT_RES   5     clk_smp cycles from a sample at smp_i to its residual at res_i
L_C       20    samples from a symbol-instant sample to the first sample whose
                cstep includes its carrier result (16 register cycles, plus 4
                rotator stages, less the cycle in which cstep is read)
L_T       26    the same for the timing result and tstep (16, plus 4 rotator
                and 6 interpolator stages)
LAT_ERR   14    the e_t and e_c fields that status loads at a rising
                clk_sym_out edge belong to the last symbol instant at or
                before m - 14, where m is the sample whose cycle that edge
                starts
START     0     clk_smp cycles from the first rising clk_sym_out edge at which
                status bit 30 (RUNNING) is sampled high to the cycle whose
                sample at smp_i is paired with n = 0
========= ===== ==============================================================

The canceller starts (the window holds ``a[RP0 .. RP0+8]`` and ``n = 0``
enters the timing NCO) 23 or 25 clk_smp cycles after the CTRL write's load
reaches the core, whichever phase the load falls on. RUNNING first shows at
the rising ``clk_sym_out`` edge 36 to 40 ``clk_smp`` cycles after the
``pclk`` edge that ends the setup phase of the enabling CTRL write. ``TSTEP + u_t`` must stay
at or below 0x55555555, so that at most one symbol instant falls in any three
consecutive samples.

Size and tap count
==================

``EQ_TAPS`` is 2. The first synthesis of the whole block (Yosys with Booth
multipliers and Kogge-Stone adders, ABC mapping for delay at 11.904 ns on the
ss library) gave the logic cells below, counted without buffers and ties and
without the SRAMs.

=============== ============= =============
Unit            EQ_TAPS = 3   EQ_TAPS = 2
=============== ============= =============
pcc_eq          23,063        16,233
pcc_interp      7,048         7,048
pcc_loop        4,699         4,699
pcc_apb         3,569         3,428
pcc_det         2,968         2,968
pcc_rot         2,966         2,966
pcc_hbuf_rd     1,663         1,707
pcc_symwin      1,212         1,223
pcc_hbuf_wr     226           226
others          1,272         1,272
total           48,686        41,770
=============== ============= =============

The equalizer's products were later held in carry-save form to meet
clk_smp (see the run record "Carry-save products"). At RTL freeze the
synthesis gives these counts at ``EQ_TAPS`` = 2:

=============== ==============
Unit            logic cells
=============== ==============
pcc_eq          18,640
pcc_interp      7,305
pcc_loop        4,871
pcc_rot         3,660
pcc_apb         3,447
pcc_det         3,399
pcc_hbuf_rd     2,038
pcc_symwin      1,055
pcc_sram x 8    432
pcc_hbuf_wr     309
pcc_clk_rst     47
total           45,203
=============== ==============

Two taps come nearest the planned 37,000 cells. The reference model
(``python3 scripts/gen_vectors.py --figures``, with ``--midpoint blend`` for
the ECO's rule) shows that the second tap is needed and the third gains
little on the modelled channel:

======== =========== =========== ============ ============
EQ_TAPS  acquire     workload    acquire      workload
         1.1 (dB)    1.1 (dB)    1.2 (dB)     1.2 (dB)
======== =========== =========== ============ ============
1        17.42       17.08       18.47        18.61
2        20.98       21.13       22.41        23.18
3        20.83       20.92       22.55        22.72
4        20.13       20.75       21.78        22.47
======== =========== =========== ============ ============

Cancellation is the echo power over the echo left in the residual, on the last
quarter of each scenario. At ``EQ_TAPS`` = 2 the midpoint rule of release 1.2
changes every closed-loop scenario as follows, and leaves the loop-frozen
ones as they are:

========= ============ ============
Scenario  1.1 (dB)     1.2 (dB)
========= ============ ============
acquire   20.98        22.41
drift     19.36        23.73
gaps      15.26        19.92
workload  21.13        23.18
========= ============ ============

Known limitations
=================

* The interpolator's phase step of 1/16 symbol leaves the closed timing loop
  alternating between two neighbouring RRC phases, so closed-loop
  cancellation stays below that of the loop-frozen runs at exact timing.
* Where the echo holds a fixed timing near the wrap from phase 3 of one
  sample to phase 0 of the next, the loop of release 1.2 alternates between
  the two, while the bias of 1.1 parked it on one. In the workload without
  drift at 16 fixed echo timings across one sample (``gen_vectors.py
  --figures``), 1.2 gives 0.90 to 1.02 dB less than 1.1 at 3/64, 4/64 and
  7/64 symbol and more at the other 13. The mean over the 16 rises from
  22.25 to 22.90 dB and the worst from 21.16 to 21.96 dB.
* Far from four samples a symbol the weight is wrong. At ``TSTEP`` =
  0x3333_3333 (five samples a symbol) the zero lies 0.09 symbol late, where
  the rule of 1.1 gives 0.01 to 0.02 (``detector_zero`` of the model tests,
  main path alone, seeds 100 and 101).
* Releases 1.0 and 1.1 take ``s[n'+2]`` as the midpoint, so the detector's
  zero lies up to 0.08 symbol early (0.11 symbol on the modelled channel at
  ``p[n'] = 3``), and the workload's cancellation is 21.1 dB.
* The lock flags compare single-symbol errors with a threshold, so they
  separate a converged loop from a pulling one only coarsely.

Units
=====

Every unit is one module in one file under ``rtl/``. The top ``pcc`` holds
the units and no logic of its own. Inter-unit signals are registers of the
named clock unless marked *comb*.

=============== ========== ===========================================================
Unit            Clock      Function
=============== ========== ===========================================================
pcc_clk_rst     clk_smp    divider, test muxes, clk_sym_out buffer, every reset
                           synchronizer, phase registers
pcc_hbuf_wr     clk_tx     uplink handshake, packer, WP in Gray code, SRAM port 0
pcc_sram        both       one sky130_sram_2kbyte_1rw1r_32x512_8 with its test bypass
pcc_hbuf_rd     clk_half   WP synchronizer, FULL, RP, errors, prefetch, capture,
                           read mux, symbol FIFO, debug read
pcc_symwin      clk_sym    constellation map, nine-symbol window, advance and slip, RUN
pcc_interp      clk_smp    timing NCO, symbol select, RRC ROM, 16 multipliers, sums
pcc_rot         clk_smp    carrier NCO, sine and cosine, complex rotator
pcc_eq          clk_smp    sample input registers, taps, delayed LMS, subtractor,
                           residual port registers, power estimates
pcc_det         clk_half   holding registers on clk_smp, timing and phase detectors
pcc_loop        clk_sym    PI filters, lock, status port register, and the two NCO
                           step registers on clk_smp
pcc_apb         pclk       APB3 slave, shadows, core end of the handshakes on clk_smp,
                           configuration registers, snapshot, debug read
=============== ========== ===========================================================

Wrappers: ``pcc_sram``, ``pcc_clk_gate`` (``sky130_fd_sc_hd__sdlclkp_1``, test
enable on ``scan_en``), ``pcc_clk_mux`` (``sky130_fd_sc_hd__mux2_2``),
``pcc_clk_buf`` (``sky130_fd_sc_hd__clkbuf_4``), ``pcc_reset_sync`` and
``pcc_sync`` (two flops each). ROM contents come from generated modules
``pcc_rrc_rom`` and ``pcc_sin_rom``.

Configuration
-------------

``pcc_apb`` drives the configuration as ``clk_smp`` registers that load only
on edges that start phase 1 or 3, so every domain may read them:

============== ====== ==========================================
Signal         Width  Source field
============== ====== ==========================================
cfg_enable     1      CTRL.ENABLE
cfg_freeze     1      CTRL.FREEZE
cfg_tloop      1      CTRL.TLOOP
cfg_cloop      1      CTRL.CLOOP
cfg_delay      16     DELAY
cfg_tstep      32     TSTEP
cfg_tinit      32     TINIT
cfg_cfreq      32     CFREQ
cfg_cinit      32     CINIT
cfg_kp_t       4      GAIN.KP_T (and cfg_ki_t, cfg_kp_c, cfg_ki_c)
cfg_mu         4      GAIN.MU
cfg_thr_t      16     LOCK.THR_T (and cfg_thr_c)
cfg_map        256    MAP v in bits 16 v + 15 to 16 v ({Q, I})
cfg_tap        128    TAP t in bits 32 t + 31 to 32 t ({imaginary, real})
cmd_slip_fwd   1      high for exactly four clk_smp cycles from an edge that starts phase 1
cmd_slip_back  1      the same
dbg_req        1      debug read request (level), with dbg_addr[11:0]
============== ====== ==========================================

Echo pipeline
-------------

One sample moves down the ``clk_smp`` pipeline every cycle, with two flags:
``active`` (the echo is running, ``n`` counts) and ``instant`` (``c[n] = 1``).

============================= ================ ==========================================
Signal                        From, to         Meaning
============================= ================ ==========================================
win_sym[143:0], run           symwin, interp   window symbols 0..8 as {Q, I}, 16 bits each
                                               (symbol 0 oldest); run high while the window
                                               is valid and no buffer error stands
win_advance[1:0]              interp, symwin   symbols to shift at the next clk_sym edge;
                                               loads only on edges that start phase 1, 2, 3
x_i, x_q, x_active, x_instant interp, rot      x[n] and its flags
y_i, y_q, y_active, y_instant rot, eq/det/loop y[n] at the rotator output register
s_i, s_q, s_valid             eq, det          s[n], aligned with y[n]
x_weight, y_weight            interp, rot, det ``min(p, 3)`` of the last instant, loaded
                                               with ``x_instant`` (``y_instant``), release
                                               1.2 only
tstep, cstep                  loop, interp/rot the NCO step registers
res_*                         eq, ports        residual port registers
============================= ================ ==========================================

From release 1.2 the detector forms ``weight s[n'+1] + 4`` one cycle ahead
(``blend_base``), from the sample before the midpoint, so the midpoint's own
cycle holds only ``(8 - weight) s[n'+2]`` and one add. The weight reaches the
detector two samples after its instant, and the least spacing of three
samples between instants keeps it the same in both cycles. When ``s[n'+2]``
falls in a cycle of phase 1 or 3, the ``stage_s`` registers take the
midpoint in its place. The holding registers that ``clk_half`` captures
still load only on edges that start phase 1 or 3.

While ``run`` is low the NCOs hold their start phases (``TINIT``, ``CINIT``),
the loop integrators and outputs are 0, the taps hold ``TAPINIT`` and the
equalizer's delay line is 0.
