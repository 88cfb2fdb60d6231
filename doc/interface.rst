=======================================
Fengcheng-PCC interface specification
=======================================

This page gives what is seen at the ports and registers of ``pcc``: the
signals, the transfers, the registers and the status word, and the outcome
wherever two requests can meet on one register or resource. The function
behind them is in the Fengcheng-PCC block specification.

Ports
=====

All ports are scalars or packed vectors. Input and output delays are given on
the named clock. Minimum delays are 0.

================= ===== ====== ============ =====================================
Port              Dir   Width  Clock        Function
================= ===== ====== ============ =====================================
clk_smp           in    1                   sample clock, 84 MHz
rst_n             in    1      async        core reset (clk_smp, clk_half, clk_sym), low
smp_i, smp_q      in    10     clk_smp      ADC sample, two's complement, input delay 5.4 ns
smp_valid         in    1      clk_smp      sample qualifier
res_i, res_q      out   12     clk_smp      residual, two's complement, output delay 6.0 ns
res_valid         out   1      clk_smp      residual qualifier
status            out   32     clk_sym_out  loop errors and lock, output delay 19 ns
clk_sym_out       out   1                   forwarded symbol clock, 21 MHz
clk_tx            in    1                   uplink clock, 30 MHz
rst_tx_n          in    1      async        uplink reset, low
tx_sym            in    4      clk_tx       uplink symbol index, input delay 15 ns
tx_valid          in    1      clk_tx       symbol offered
tx_ready          out   1      clk_tx       symbol accepted, output delay 15 ns
pclk              in    1                   APB clock, 40 MHz
presetn           in    1      async        APB reset, low
paddr             in    12     pclk         byte address, input delay 11 ns
psel, penable     in    1      pclk         APB3 control
pwrite            in    1      pclk
pwdata            in    32     pclk
prdata            out   32     pclk         output delay 11 ns
pready            out   1      pclk
pslverr           out   1      pclk
test_mode         in    1      static       scan test mode
scan_en           in    1      shift clocks scan shift enable
scan_in           in    8      shift clocks chain inputs
scan_out          out   8      shift clocks chain outputs, low until the chains are stitched
================= ===== ====== ============ =====================================

A transfer on ``tx_*`` takes place on a rising ``clk_tx`` edge with
``tx_valid`` and ``tx_ready`` both high. ``tx_ready`` is low while
``rst_tx_n`` is asserted and for three ``clk_tx`` cycles after its release,
and high otherwise, so the uplink accepts one symbol in every ``clk_tx``
cycle.

A sample is taken on every rising ``clk_smp`` edge. ``res_valid`` follows
``smp_valid`` with the fixed latency ``LAT_RES`` (see Pipeline constants), and
a residual with ``res_valid`` low carries no meaning. The sample taken at the
first rising ``clk_smp`` edge after the release of ``rst_n`` gets
``res_valid`` low, and so may the one taken at the second, as the reset
synchronizer resolves. From the third edge on, every sample is taken.

Reset behaviour at the ports
----------------------------

=========== ==================================================================
Reset       Seen at the ports
=========== ==================================================================
rst_n       ``res_valid`` low (the residual carries no meaning), ``status``
            0, ``clk_sym_out`` low and stopped. A CTRL or CMD write or a
            STATUS or DBG_DATA read during ``rst_n`` ends with ``pslverr``
            and changes nothing, the CTRL shadow included. After release the
            configuration is the reset one.
rst_tx_n    ``tx_ready`` low until three ``clk_tx`` cycles after release. A
            running canceller stops with TX_RESET. APB keeps working.
presetn     ``pready`` low, ``pslverr`` low. The shadows return to their reset
            values. The core keeps running on its loaded configuration.
=========== ==================================================================

These hold from the assertion. ``clk_sym_out`` stops low at the next rising
``clk_smp`` edge. Each reset's minimum length is 200 ns. An APB or uplink
access in the first cycle after a reset's release is served normally.

Registers
=========

APB3, 32-bit, word addresses. Registers up to ``0x0FC`` are shadows in the
``pclk`` domain. Writing ``CTRL`` copies every shadow to the core through a
toggle handshake and holds ``pready`` low until the core acknowledges.
Reading ``STATUS`` takes a snapshot of all status registers in the core; the
other status registers return that snapshot. An access to an address not
listed, or a write to a read-only register, ends with ``pslverr`` and changes
nothing. Bits outside the listed fields read 0 and ignore writes. A read of
``CMD`` returns 0.

======= ========= ====== ============ ===============================================
Address Name      Access Reset        Fields
======= ========= ====== ============ ===============================================
0x000   CTRL      RW     0            0 ENABLE, 1 FREEZE, 2 TLOOP, 3 CLOOP; the write
                                      loads all shadows into the core
0x004   DELAY     RW     0            15:0 delay in symbols
0x008   TSTEP     RW     0x40000000   timing NCO step
0x00C   TINIT     RW     0            timing NCO start phase
0x010   CFREQ     RW     0            carrier NCO step
0x014   CINIT     RW     0            carrier NCO start phase
0x018   GAIN      RW     0            3:0 KP_T, 7:4 KI_T, 11:8 KP_C, 15:12 KI_C, 19:16 MU
0x01C   LOCK      RW     0            15:0 THR_T, 31:16 THR_C
0x020   CMD       W      0            0 SLIP_FWD, 1 SLIP_BACK; handshake with the core
0x040   MAP0..15  RW     0            7:0 I, 15:8 Q; at 0x040 + 4 v
0x080   TAP0..3   RW     see text     15:0 real, 31:16 imaginary; at 0x080 + 4 t
0x100   STATUS    R                   snapshot; fields as the status port
0x104   PTR       R                   15:0 written count, 31:16 RP
0x108   ERR       R                   15:0 e_t, 31:16 e_c (last instant)
0x10C   TINTEG    R                   timing integrator A
0x110   CINTEG    R                   carrier integrator A
0x114   PRES      R                   residual power estimate, 23:0
0x118   PSMP      R                   sample power estimate, 23:0
0x120   DBG_ADDR  RW     0            11:0 word address (bank 11:9, word 8:0)
0x124   DBG_DATA  R                   the word at DBG_ADDR, read through the read port
======= ========= ====== ============ ===============================================

``TAP0`` resets to 0x00004000 (1.0) and the other taps to 0. Taps at or above
``EQ_TAPS`` read 0 and ignore writes. ``DBG_DATA`` and ``CMD`` end with
``pslverr`` while ``rst_n`` is asserted; ``DBG_DATA`` also while the canceller
is enabled, because the read port is then in use.

Requests that meet
------------------

================================================ ======================================
Case                                             Outcome
================================================ ======================================
APB transfer while a CTRL, CMD, STATUS or        Cannot occur, because APB3 holds the
DBG_DATA handshake is in progress                bus with ``pready`` low until the
                                                 handshake ends.
CTRL write with ENABLE = 1 while already enabled The other fields load. The canceller
                                                 keeps running without a restart.
                                                 Each field takes effect at its own
                                                 sample, at most 48 ``clk_smp`` cycles
                                                 after ``pready``, and the order among
                                                 fields is free. A loop gain applies
                                                 from the next error that the loop
                                                 filters. This holds for a write that
                                                 disables too.
CTRL write with ENABLE = 1 after a buffer error, The other fields load. The canceller
without ENABLE = 0 first                         stays stopped with its errors until
                                                 ENABLE is written 0 and then 1.
CTRL write with ENABLE = 0, then ENABLE = 1      A restart: RP0 = WP - DELAY is taken
                                                 again, the NCOs, loops and taps start
                                                 from their start values, and the
                                                 sticky errors clear.
CMD with SLIP_FWD and SLIP_BACK both set         No slip.
CMD while the canceller is not running           The write completes with OKAY and has
                                                 no effect.
DBG_DATA read while the canceller is enabled     ``pslverr``, ``prdata`` 0.
DBG_DATA read of a word that the uplink writes   The read returns the old or the new
in the same ``clk_half`` cycle                   word; which one is not specified.
                                                 Read the buffer while the uplink is
                                                 idle.
``rst_n`` during a CTRL, CMD, STATUS or DBG_DATA The transfer ends with ``pslverr``.
handshake                                        Nothing loads.
``presetn`` during a handshake                   The transfer is abandoned. The core
                                                 end returns to idle without a load,
                                                 snapshot or read.
``rst_tx_n`` while the canceller is enabled      TX_RESET is set and the canceller
                                                 stops.
================================================ ======================================

Status word
===========

``status`` is registered on ``clk_sym`` and timed against ``clk_sym_out``.

====== ===========================================================
Bits   Field
====== ===========================================================
13:0   e_t of the last instant, bits 15:2
27:14  e_c of the last instant, bits 15:2
28     TLOCK
29     CLOCK
30     RUNNING
31     BUF_ERR: UNDERFLOW, OVERFLOW or TX_RESET (sticky)
====== ===========================================================

TLOCK and CLOCK are the lock states after the instant whose errors bits
13:0 and 27:14 show. An invalid error reads 0. While the canceller is not
running, the error fields of ``status`` and ``ERR`` hold the last instant's
values.

The snapshot register ``STATUS`` holds the same bits 28 to 31 and, in bits
0 to 7: 0 UNDERFLOW, 1 OVERFLOW, 2 TX_RESET, 3 FULL, 4 TX_IN_RESET.

