# fixed by the RTL: see the pipeline constants of the block specification
START = 0
LAT_RES = 5
L_C = 20
L_T = 26
