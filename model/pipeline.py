# provisional until the RTL fixes them, and read by every script from here
START = 0
LAT_RES = 6
L_C = 20
L_T = 30
