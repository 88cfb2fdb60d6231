=====================================
Partial blockage over the row channel
=====================================

Place 3 ended global routing with an overflow of 117, 68 of its 100 markers
in the row channel between the SRAM rows, most of them over column 3. The
channel holds the read multiplexer, the SRAM wrappers and part of the write
side, and carries the bottom row's read data and the top row's write bus. The
trial (place 4) put a partial placement blockage of 40% over the whole row
channel, so that the placer would thin the logic there and leave tracks to
the buses.

Detailed placement then failed::

    [INFO DPL-0034] Detailed placement failed on the following 419 instances:
    [INFO DPL-0035]  gen_bank\[0\].u_sram/_31_
    [ERROR DPL-0036] Detailed placement failed.

Of the 419, 262 are cells of the SRAM wrappers, 37 of the read side, 21 of
the write side and 4 of the clock unit, and the rest are repair buffers. Their
global placement sat in the channel beside the macro pins. The detailed placer
could not fit them under the 40% limit within its search distance.

Timing at global placement was better than in place 3, because the logic
stayed nearer the spine:

=========== =============== ===============
Clock       Place 3         Place 4
=========== =============== ===============
clk_smp     +0.11           -0.19, -0.92
clk_sym     +2.74           +3.04
clk_half    +3.50           +3.12
=========== =============== ===============

The blockage was taken out again, and the flow stays as in place 3. Global
routing was not reached, so this run says nothing about the overflow. The
next trial keeps the wrappers' cells free of the limit and blocks only the
part of the channel over columns 3 and 4, or widens the row pitch to
524.4 um (76 x 6.9 um).
