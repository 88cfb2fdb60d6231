# Provisional values until the RTL fixes them. Every script reads them from here.
START = 0
LAT_RES = 6
L_C = 20
L_T = 30
