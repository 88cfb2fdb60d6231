===============
Reference model
===============

The reference model (``model/pcc_model.py``) is a bit-exact rendering of the
echo datapath in the block specification, section Echo datapath. It works on
the sample index ``n`` of that section and computes, for every sample, the
interpolator output ``x``, the rotated echo ``y``, the equalizer output, the
residual, the detector errors of the last instant, both loop integrators, the
NCO steps, both lock flags and the power estimates ``PRES`` and ``PSMP``. It
is plain Python on integers and runs every scenario below in about two
seconds.

The model takes the register values (``Config``, which is also built from a
list of APB writes), the uplink symbol indices ``a[]`` with ``RP0`` indexing
``a[0]``, the samples ``s[n]`` with their valid flags, and optional slip
events. It reads the ROM contents from ``tests/cases/rrc_rom.hex`` and
``tests/cases/sin_rom.hex``, so the committed tables are the ones modelled.

Arithmetic rules
================

The specification leaves some details of the arithmetic open. The model
takes the reading that the hardware implements naturally, and the RTL must
follow the same rules:

* ``tstep = TSTEP + u_t`` and ``cstep = CFREQ + u_c`` are taken modulo 2^32.
  The carry ``c[n+1]`` is bit 32 of the 33-bit sum ``theta + tstep``.
* ``e <<< K`` is the 16-bit error sign-extended to 32 bits and shifted left.
  ``A`` and ``u`` wrap at 32 bits.
* A loop result produced at instant ``n`` replaces the previous one from
  sample ``n + L_C`` (``n + L_T``) on and holds until the next result is due.
* The timing detector's midpoint follows the rule that ``Model(midpoint=)``
  names: ``second`` takes ``s[n'+2]`` as releases 1.0 and 1.1 do, and
  ``blend`` moves it towards ``s[n'+1]`` by ``min(p[n'], 3)/8`` of the
  difference, rounded half up, as the ECO of release 1.2 does. When the next
  instant comes at ``n' + 2`` or earlier, ``e_t`` is invalid.
* An invalid error enters the PI filter and the lock counter as 0, so it
  counts as below a non-zero threshold.
* A lock counter runs only while its loop is on. It is held at 0 while
  ``CTRL.TLOOP`` (``CTRL.CLOOP``) is clear, so a frozen run never reports
  lock. The detector errors are computed in every case.
* The equalizer uses ``w_t = W_t >>> 8``. The update ``d_t[m]`` is formed
  from ``r[m]`` and ``y[m-t]`` and added at sample ``m + 6``. No update is
  formed for ``m < 0``.
* ``x``, ``y``, the echo and the residual are computed for invalid samples
  too. Only the LMS update, the detectors and the power estimates look at
  the valid flag.
* ``rst_n`` alone clears ``PRES`` and ``PSMP``. They run on every valid
  sample, with ``r = s`` while the canceller is not running, and a start
  does not clear them. The model starts them at 0, as after ``rst_n``, and
  updates them on valid samples only. Because the shift rounds toward minus
  infinity, they settle 128 LSB below the mean power.
* ``cs`` and ``sn`` come from the 257-entry quarter-wave table by symmetry:
  the quadrant is ``q[9:8]``, and the index is ``q[7:0]`` in quadrants 0 and
  2 and ``256 - q[7:0]`` in quadrants 1 and 3, negated in quadrants 2 and 3.
  ``cs`` is the sine at ``q + 256``. This equals the rounding formula of the
  specification for all 1,024 angles.
* A slip event ``(m, +1)`` adds one to the window's first symbol from sample
  ``m`` on, so sample ``n >= m`` uses ``a[RP0 + I[n] + 1 + k]``. The bench
  translates a ``CMD`` write into the sample index at which the window moves.

Pipeline constants
==================

``model/pipeline.py`` holds ``START``, ``LAT_RES``, ``L_C`` and ``L_T``, and
every script reads them from there. ``L_C`` and ``L_T`` change the model's
output, so the vectors must be regenerated whenever they change. The values
are those that the RTL fixes:

========= =====
Constant  Value
========= =====
START     0
LAT_RES   5
L_C       20
L_T       26
========= =====

ROM generators
==============

``scripts/gen_rrc.py`` writes the interpolator ROM, ``h[p][k] = round(S g((3
+ p/16 - k) T))`` with ``g`` the root-raised-cosine pulse of roll-off 0.20
(option ``--rolloff``) and ``S`` such that the largest tap, ``h[0][3]``, is
384. Rounding is half away from zero. The ROM is symmetric,
``h[p][k] = h[16-p][7-k]``. ``scripts/gen_sin.py`` writes the sine table,
``round(2047 sin(2 pi i / 1024))`` for ``i = 0..256`` and 0 for the other
indices of the 9-bit address.

============================ ============================================================
File                         Contents
============================ ============================================================
``rtl/pcc_rrc_rom.sv``       ``pcc_rrc_rom``, ``coef[10k+9:10k] = h[phase][k]``
``tests/cases/rrc_rom.hex``  128 taps, phase-major, three hex digits each
``rtl/pcc_sin_rom.sv``       ``pcc_sin_rom``, 12-bit value for a 9-bit index
``tests/cases/sin_rom.hex``  512 entries, three hex digits each
============================ ============================================================

Every generated file starts with a comment line that names its generator.

Test vectors
============

``python3 scripts/gen_vectors.py`` rebuilds every file in ``tests/cases``
from fixed seeds, and ``--check`` regenerates into a temporary folder and
fails on any file that differs, is missing or is stale. The vectors are made
for the ``EQ_TAPS`` of ``pcc_pkg`` and must be regenerated when it changes.
The committed vectors follow the released midpoint rule. ``--midpoint
blend`` makes those of the ECO, which the ECO's build writes into its own
copy of the sources.

Echo channel
------------

The uplink is random 16APSK (4 + 12, ring ratio 2.85, outer ring at 127 LSB)
mapped through the register map. The downlink sample is the sum of four parts,
rounded and clipped to 10 bits:

* The echo is the uplink through a root-raised-cosine pulse of roll-off 0.20,
  cut at 16 symbols either side, at 110 LSB RMS. It carries the scenario's
  timing offset, clock drift, carrier offset and phase.
* One extra echo path arrives 1.5 samples later at 0.16 (-16 dB) and 120
  degrees.
* The far terminal sends QPSK through the same pulse, 10 dB below the echo,
  with its own clock (37 ppm) and carrier (0.0013 cycle a sample).
* White noise lies 20 dB below the echo.

In the scenario ``gaps`` the invalid samples carry random values, which the
datapath must ignore.

The far signal and the noise stay in the residual, so the sample-to-residual
power ratio cannot exceed about 10.4 dB. The echo cancellation is therefore
reported separately, as the echo power over the power of the residual less
the far signal and the noise.

Scenarios
---------

Timing and carrier offsets are those of the echo against the register
settings, in symbols and in cycles a sample.

============ ======= =========== =========== ======= =========== ==========================================
Scenario     Samples TINIT       TSTEP       Loops   Equalizer   Echo channel
============ ======= =========== =========== ======= =========== ==========================================
frozen_ph4   3,000   0x40000000  nominal     off     MU = 1      on the model's timing and carrier
frozen_ph8   3,000   0x80000000  nominal     off     FREEZE      the same, taps preset to the echo path
frozen_ph12  3,000   0xC0000000  nominal     off     MU = 2      the same
frozen_walk  5,200   0x10000000  +0x100000   off     MU = 3      the same, boundary walks 1.27 symbols
acquire      12,000  0x10000000  nominal     on      MU = 2      +0.35 symbol, 2e-6, phase +0.17 cycle
drift        12,000  0           nominal     on      MU = 2      +0.8 symbol, clock +100 ppm, -1.5e-6
gaps         8,000   0x30000000  nominal     on      MU = 2      +0.2 symbol, -40 ppm, 1e-6, invalid bursts
workload     20,000  0x68000000  nominal     on      MU = 2      +0.25 symbol, +30 ppm, -2.5e-6
============ ======= =========== =========== ======= =========== ==========================================

The closed-loop scenarios use ``KP_T = 14``, ``KI_T = 6``, ``KP_C = 12``,
``KI_C = 4``, ``THR_T = 400`` and ``THR_C = 320``. Both lock flags are set
before sample 3,100 and stay set to the end. In ``frozen_walk`` the instant
takes every slot of the symbol clock and the samples take every RRC phase. In
``drift`` the instant moves by more than one symbol, so for any alignment of
``n`` to ``clk_sym`` some cycles hold two instants. The generator prints these
counts for the four alignments.

Files
-----

==================== ======================================================================
File                 Line format
==================== ======================================================================
``NAME_regs.hex``    ``{addr[31:0], data[31:0]}`` for MAP, the taps below ``EQ_TAPS``,
                     DELAY, TSTEP, TINIT, CFREQ, CINIT, GAIN, LOCK and last CTRL with
                     ENABLE, closed by ``FFFFFFFF00000000``
``NAME_sym.hex``     one symbol index, ``a[0]`` first, a multiple of 8 lines in all
                     (equal to DELAY)
``NAME_smp.hex``     ``{3'b0, valid, i[9:0], q[9:0]}`` for ``n = 0 .. S-1``
``NAME_res.hex``     ``{valid, i[11:0], q[11:0]}``, the model's residual (lines with
                     valid low are not compared)
``NAME_info.hex``    32-bit words, listed below
``NAME_err.hex``     ``{n[15:0], e_t[15:0], e_c[15:0]}`` for each symbol instant
``workload_far.hex`` ``{echo_i, echo_q, far_i, far_q}``, 16 bits each in 1/16 LSB, for
                     ``n = 0 .. S-1`` of the workload
``pipeline.hex``     START, LAT_RES, L_C, L_T
==================== ======================================================================

===== ===================================================================
Word  Contents of ``NAME_info.hex``
===== ===================================================================
0     uplink symbols N
1     samples S
2     DELAY
3     lock flags at the end (bit 0 TLOCK, bit 1 CLOCK)
4     minimum suppression in 0.1 dB, 1 dB below the model's figure
5     final PRES
6     final PSMP
7     symbol-instant samples
===== ===================================================================

The suppression is ``10 log10`` of the sum of ``i^2 + q^2`` over the samples
divided by the same sum over the residuals, both taken over the valid samples
with ``n >= S - S/4``. The symbol count leaves at least 64 symbols beyond the
last window, so the read pointer stays clear of the underflow margin.

Cancellation figures
====================

``python3 scripts/gen_vectors.py --figures`` gives, over the last quarter of
each run, for the released midpoint rule and, with ``--midpoint blend``, for
that of the ECO:

======== ======= ================ ================= ================ =================
Scenario EQ_TAPS Suppression (dB) Cancellation (dB) Suppression (dB) Cancellation (dB)
                 second           second            blend            blend
======== ======= ================ ================= ================ =================
acquire  2       9.34             20.98             9.41             22.41
acquire  3       9.32             20.83             9.40             22.55
acquire  4       9.26             20.13             9.36             21.78
workload 2       9.39             21.13             9.48             23.18
workload 3       9.38             20.92             9.45             22.72
workload 4       9.37             20.75             9.44             22.47
======== ======= ================ ================= ================ =================

On this channel a third or fourth tap gives no lasting gain. The
cancellation is limited by effects that the taps cannot remove:

* The eight-symbol interpolator misses the pulse energy outside its window,
  28.5 dB below the echo. The open-loop runs at exact timing reach 23 to
  27.5 dB.
* The timing detector of the released rule settles up to 0.08 symbol off the
  echo's timing. Its instant sample lies 0 to 1/4 symbol after the symbol
  point, and the zero of a midpoint taken at ``s[n'+2]`` moves by about 0.42
  times that fraction. The blended midpoint keeps the zero within 1/32
  symbol of the echo's main path.
* With the zero in place, the interpolator's 1/16-symbol phase step leaves
  the closed loop alternating between two neighbouring phases, about 0.03
  symbol RMS, which costs about 3 dB against the open-loop runs.
* The far signal, 10 dB above the residual echo, drives the LMS gradient,
  and every added tap adds its misadjustment.

The generator also prints the workload's cancellation on the rounded values
of ``workload_far.hex``, the figure that the testbench computes from the
residual at the ports.

Model tests
===========

``python3 -m pytest tests/test_model.py`` runs in about five seconds:

========================================== ===============================================
Test                                       Check
========================================== ===============================================
test_rrc_rom_shape                         peak 384 at ``h[0][3]``, 10-bit range, symmetry
test_rom_files_match_generators            committed ROM files equal the generators' output
test_sine_cosine_from_quarter_table        quarter-wave lookup equals the rounding formula
test_fixed_point_matches_float             open-loop runs against a floating-point rendering
test_loops_converge_on_acquire             timing, phase, frequency, lock and suppression
test_carrier_result_applies_after_latency  step changes only at an instant plus L_C or L_T
test_slip_moves_window_by_one_symbol       slip events move the window and back
test_vectors_are_current                   ``gen_vectors.py --check`` and the 5 MB limit
test_vectors_replay                        committed files replayed through the model
test_pipeline_file                         ``pipeline.hex`` equals ``model/pipeline.py``
test_blended_midpoint_zero_on_echo_timing  zero of the blended rule within 1/32 symbol, each
                                           instant phase 0 to 3
test_released_midpoint_zero_off_timing     zero of the released rule beyond 1/32 symbol at
                                           phase 3, the case that the ECO fixes
========================================== ===============================================

The floating-point rendering uses the unrounded pulse, exact sine and cosine
scaled by 2047/2048, a floating-point LMS and no saturation, with the same
quantized NCO phases. The fixed-point residual must lie within 1.0 LSB RMS
and 3 LSB peak of it, ``e_c`` within 6 LSB, and ``PRES`` plus 128 within 1%.
The measured figures are 0.60 to 0.72 LSB RMS, 1.8 LSB peak and 3.8 LSB.
On ``acquire`` the timing must settle within 0.12 symbol of the echo with
0.01 symbol deviation, the carrier within 0.03 cycle with 0.005 cycle
deviation, the carrier integrator within 25% of the frequency offset, and
both lock flags must hold over the second half.
