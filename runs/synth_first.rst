====================================
First syntheses of the full RTL
====================================

Synthesis runs with the unit modules kept, sky130hd at ss_100C_1v60, the
delay-driven mapper at 11.904 ns and no adder cells. Two runs decided the
outline: the first on the complete unit set as first written, the second
after the equalizer was reduced to EQ_TAPS = 2.

===================== ========= ================ ================
Unit                  Estimate  First run        Second run
                                (logic / flops)  (logic / flops)
===================== ========= ================ ================
u_clk_rst             150       77 / 24          47 / 24
u_hbuf_wr             900       391 / 113        309 / 113
gen_bank[*].u_sram    400       1,112 / 0        432 / 0
u_hbuf_rd             1,600     2,738 / 343      2,061 / 343
u_symwin              1,900     3,136 / 170      1,055 / 170
u_interp              8,300     13,858 / 581     7,299 / 581
u_rot                 4,500     6,674 / 249      3,660 / 249
u_eq                  13,000    42,969 / 1,421   16,397 / 1,089
u_det                 2,500     6,044 / 353      3,399 / 353
u_loop                2,000     6,830 / 475      4,839 / 475
u_apb                 2,800     6,941 / 1,407    3,447 / 1,343
total                 37,000    90,770 / 5,136   42,945 / 4,740
cell area                       545,927 um2      395,243 um2
run time                        48 s             45 s
===================== ========= ================ ================

Logic excludes buffers, delay cells and ties. The floorplan derives the
outline from the cell area at 45% on the L, so the die went from
3051 x 2565 um after the first run to 3051 x 2429 um after the second,
against the specification's first estimate of about 3050 x 2360 um. The band and the notch
fractions did not change, and no script was edited between the two.

The first run's equalizer, three times its estimate, was the unit owners'
to act on. After the second run the block is 16% above the planned 37,000
cells. A third run, after a change to ``u_loop``, gave 42,977 cells, 4,772
flops and 398,715 um2 in 42 s, and a die of 3051 x 2432 um.
