====================
Carry-save products
====================

Place 3 ended global routing with clk_smp at -0.40 ns (TNS -3.18 ns), all
of it in the equalizer, with ideal clocks. The worst path ran from the
rotator output register to a tap product register::

    Startpoint: u_rot/y_q[3]_reg
    Endpoint: u_eq/wr_yq[0][27]_reg
    ... xor3_1 0.83, maj3_2 0.72, xor3_1 0.91, xor3_1 0.90 ...
    11.47 data arrival time, 11.07 data required time, -0.40 slack

The 16 x 12 product spent about 6.6 ns in its partial products and adder
tree and 4.9 ns in the final carry-propagate add. ABC maps each module in
one run and slows every other path of the module to the worst one, so the
LMS products, the squares and the subtractor of u_eq all sat near 10.2 ns
after synthesis.

Each product register now holds a pair product a*b +/- c*d in carry-save
form (radix-4 Booth rows and a 3:2 tree), and the stage after it adds the
sum and carry vectors of all taps ahead of its single carry-propagate add.
The LMS step, the residual and sample squares take the same form, and the
power average needs one add. No register stage was added, so the residual is
bit-exact with the model at the same latency.

================================== ============ ============
Figure (ss, no wires, ideal)       before       after
================================== ============ ============
worst u_eq register path           10.47 ns     9.09 ns
ABC delay of u_eq                  8,978 ps     7,308 ps
u_eq logic cells                   16,397       18,640
total logic cells                  42,977       45,203
================================== ============ ============

The bench passed all nine runs bit-exact, coverage read 98.74% of lines and
98.46% of branches, and 30 of 30 and 20 of 20 mutants were caught. The
placement that followed is the run record "Row channel blockage".
