# written by flow/pcc/handoff.tcl with write_abstract_lef on the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcc
  FOREIGN pcc 0 0 ;
  CLASS BLOCK ;
  SIZE 3051.18 BY 2434.4 ;
  PIN clk_smp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1516.59 1845.98 1516.89 ;
    END
  END clk_smp
  PIN clk_sym_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1871.83 1475.96 1872.11 1476.96 ;
    END
  END clk_sym_out
  PIN clk_tx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1525.45 0 1525.73 1 ;
    END
  END clk_tx
  PIN paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2264.21 0 2264.49 1 ;
    END
  END paddr[0]
  PIN paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2291.81 0 2292.09 1 ;
    END
  END paddr[10]
  PIN paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2294.57 0 2294.85 1 ;
    END
  END paddr[11]
  PIN paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2266.97 0 2267.25 1 ;
    END
  END paddr[1]
  PIN paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2269.73 0 2270.01 1 ;
    END
  END paddr[2]
  PIN paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2272.49 0 2272.77 1 ;
    END
  END paddr[3]
  PIN paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2275.25 0 2275.53 1 ;
    END
  END paddr[4]
  PIN paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2278.01 0 2278.29 1 ;
    END
  END paddr[5]
  PIN paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2280.77 0 2281.05 1 ;
    END
  END paddr[6]
  PIN paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2283.53 0 2283.81 1 ;
    END
  END paddr[7]
  PIN paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2286.29 0 2286.57 1 ;
    END
  END paddr[8]
  PIN paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2289.05 0 2289.33 1 ;
    END
  END paddr[9]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2308.37 0 2308.65 1 ;
    END
  END pclk
  PIN penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2300.09 0 2300.37 1 ;
    END
  END penable
  PIN prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2399.45 0 2399.73 1 ;
    END
  END prdata[0]
  PIN prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2427.05 0 2427.33 1 ;
    END
  END prdata[10]
  PIN prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2429.81 0 2430.09 1 ;
    END
  END prdata[11]
  PIN prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2432.57 0 2432.85 1 ;
    END
  END prdata[12]
  PIN prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2435.33 0 2435.61 1 ;
    END
  END prdata[13]
  PIN prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2438.09 0 2438.37 1 ;
    END
  END prdata[14]
  PIN prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2440.85 0 2441.13 1 ;
    END
  END prdata[15]
  PIN prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2443.61 0 2443.89 1 ;
    END
  END prdata[16]
  PIN prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2446.37 0 2446.65 1 ;
    END
  END prdata[17]
  PIN prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2449.13 0 2449.41 1 ;
    END
  END prdata[18]
  PIN prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2451.89 0 2452.17 1 ;
    END
  END prdata[19]
  PIN prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2402.21 0 2402.49 1 ;
    END
  END prdata[1]
  PIN prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2454.65 0 2454.93 1 ;
    END
  END prdata[20]
  PIN prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2457.41 0 2457.69 1 ;
    END
  END prdata[21]
  PIN prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2460.17 0 2460.45 1 ;
    END
  END prdata[22]
  PIN prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2462.93 0 2463.21 1 ;
    END
  END prdata[23]
  PIN prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2465.69 0 2465.97 1 ;
    END
  END prdata[24]
  PIN prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2468.45 0 2468.73 1 ;
    END
  END prdata[25]
  PIN prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2471.21 0 2471.49 1 ;
    END
  END prdata[26]
  PIN prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2473.97 0 2474.25 1 ;
    END
  END prdata[27]
  PIN prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2476.73 0 2477.01 1 ;
    END
  END prdata[28]
  PIN prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2479.49 0 2479.77 1 ;
    END
  END prdata[29]
  PIN prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2404.97 0 2405.25 1 ;
    END
  END prdata[2]
  PIN prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2482.25 0 2482.53 1 ;
    END
  END prdata[30]
  PIN prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2485.01 0 2485.29 1 ;
    END
  END prdata[31]
  PIN prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2407.73 0 2408.01 1 ;
    END
  END prdata[3]
  PIN prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2410.49 0 2410.77 1 ;
    END
  END prdata[4]
  PIN prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2413.25 0 2413.53 1 ;
    END
  END prdata[5]
  PIN prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2416.01 0 2416.29 1 ;
    END
  END prdata[6]
  PIN prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2418.77 0 2419.05 1 ;
    END
  END prdata[7]
  PIN prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2421.53 0 2421.81 1 ;
    END
  END prdata[8]
  PIN prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2424.29 0 2424.57 1 ;
    END
  END prdata[9]
  PIN pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2487.77 0 2488.05 1 ;
    END
  END pready
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2305.61 0 2305.89 1 ;
    END
  END presetn
  PIN psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2297.33 0 2297.61 1 ;
    END
  END psel
  PIN pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2490.53 0 2490.81 1 ;
    END
  END pslverr
  PIN pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2311.13 0 2311.41 1 ;
    END
  END pwdata[0]
  PIN pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2338.73 0 2339.01 1 ;
    END
  END pwdata[10]
  PIN pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2341.49 0 2341.77 1 ;
    END
  END pwdata[11]
  PIN pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2344.25 0 2344.53 1 ;
    END
  END pwdata[12]
  PIN pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2347.01 0 2347.29 1 ;
    END
  END pwdata[13]
  PIN pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2349.77 0 2350.05 1 ;
    END
  END pwdata[14]
  PIN pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2352.53 0 2352.81 1 ;
    END
  END pwdata[15]
  PIN pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2355.29 0 2355.57 1 ;
    END
  END pwdata[16]
  PIN pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2358.05 0 2358.33 1 ;
    END
  END pwdata[17]
  PIN pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2360.81 0 2361.09 1 ;
    END
  END pwdata[18]
  PIN pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2363.57 0 2363.85 1 ;
    END
  END pwdata[19]
  PIN pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2313.89 0 2314.17 1 ;
    END
  END pwdata[1]
  PIN pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2366.33 0 2366.61 1 ;
    END
  END pwdata[20]
  PIN pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2369.09 0 2369.37 1 ;
    END
  END pwdata[21]
  PIN pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2371.85 0 2372.13 1 ;
    END
  END pwdata[22]
  PIN pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2374.61 0 2374.89 1 ;
    END
  END pwdata[23]
  PIN pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2377.37 0 2377.65 1 ;
    END
  END pwdata[24]
  PIN pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2380.13 0 2380.41 1 ;
    END
  END pwdata[25]
  PIN pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2382.89 0 2383.17 1 ;
    END
  END pwdata[26]
  PIN pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2385.65 0 2385.93 1 ;
    END
  END pwdata[27]
  PIN pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2388.41 0 2388.69 1 ;
    END
  END pwdata[28]
  PIN pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2391.17 0 2391.45 1 ;
    END
  END pwdata[29]
  PIN pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2316.65 0 2316.93 1 ;
    END
  END pwdata[2]
  PIN pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2393.93 0 2394.21 1 ;
    END
  END pwdata[30]
  PIN pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2396.69 0 2396.97 1 ;
    END
  END pwdata[31]
  PIN pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2319.41 0 2319.69 1 ;
    END
  END pwdata[3]
  PIN pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2322.17 0 2322.45 1 ;
    END
  END pwdata[4]
  PIN pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2324.93 0 2325.21 1 ;
    END
  END pwdata[5]
  PIN pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2327.69 0 2327.97 1 ;
    END
  END pwdata[6]
  PIN pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2330.45 0 2330.73 1 ;
    END
  END pwdata[7]
  PIN pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2333.21 0 2333.49 1 ;
    END
  END pwdata[8]
  PIN pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2335.97 0 2336.25 1 ;
    END
  END pwdata[9]
  PIN pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2302.85 0 2303.13 1 ;
    END
  END pwrite
  PIN res_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1563.51 1845.98 1563.81 ;
    END
  END res_i[0]
  PIN res_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1591.39 1845.98 1591.69 ;
    END
  END res_i[10]
  PIN res_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1594.11 1845.98 1594.41 ;
    END
  END res_i[11]
  PIN res_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1566.23 1845.98 1566.53 ;
    END
  END res_i[1]
  PIN res_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1568.95 1845.98 1569.25 ;
    END
  END res_i[2]
  PIN res_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1571.67 1845.98 1571.97 ;
    END
  END res_i[3]
  PIN res_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1575.07 1845.98 1575.37 ;
    END
  END res_i[4]
  PIN res_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1577.79 1845.98 1578.09 ;
    END
  END res_i[5]
  PIN res_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1580.51 1845.98 1580.81 ;
    END
  END res_i[6]
  PIN res_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1583.23 1845.98 1583.53 ;
    END
  END res_i[7]
  PIN res_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1585.95 1845.98 1586.25 ;
    END
  END res_i[8]
  PIN res_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1588.67 1845.98 1588.97 ;
    END
  END res_i[9]
  PIN res_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1596.83 1845.98 1597.13 ;
    END
  END res_q[0]
  PIN res_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1624.71 1845.98 1625.01 ;
    END
  END res_q[10]
  PIN res_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1627.43 1845.98 1627.73 ;
    END
  END res_q[11]
  PIN res_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1599.55 1845.98 1599.85 ;
    END
  END res_q[1]
  PIN res_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1602.27 1845.98 1602.57 ;
    END
  END res_q[2]
  PIN res_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1604.99 1845.98 1605.29 ;
    END
  END res_q[3]
  PIN res_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1607.71 1845.98 1608.01 ;
    END
  END res_q[4]
  PIN res_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1610.43 1845.98 1610.73 ;
    END
  END res_q[5]
  PIN res_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1613.15 1845.98 1613.45 ;
    END
  END res_q[6]
  PIN res_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1615.87 1845.98 1616.17 ;
    END
  END res_q[7]
  PIN res_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1618.59 1845.98 1618.89 ;
    END
  END res_q[8]
  PIN res_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1621.99 1845.98 1622.29 ;
    END
  END res_q[9]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1844.98 1630.15 1845.98 1630.45 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1522.69 0 1522.97 1 ;
    END
  END rst_n
  PIN rst_tx_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1528.21 0 1528.49 1 ;
    END
  END rst_tx_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1517.17 0 1517.45 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1495.09 0 1495.37 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1497.85 0 1498.13 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1500.61 0 1500.89 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1503.37 0 1503.65 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1506.13 0 1506.41 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1508.89 0 1509.17 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1511.65 0 1511.93 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1514.41 0 1514.69 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1547.53 0 1547.81 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1550.29 0 1550.57 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1553.05 0 1553.33 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1555.81 0 1556.09 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1558.57 0 1558.85 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1561.33 0 1561.61 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1564.09 0 1564.37 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1566.85 0 1567.13 1 ;
    END
  END scan_out[7]
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1451.99 1 1452.29 ;
    END
  END smp_i[0]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1454.71 1 1455.01 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1457.43 1 1457.73 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1460.15 1 1460.45 ;
    END
  END smp_i[3]
  PIN smp_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1462.87 1 1463.17 ;
    END
  END smp_i[4]
  PIN smp_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1465.59 1 1465.89 ;
    END
  END smp_i[5]
  PIN smp_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1468.31 1 1468.61 ;
    END
  END smp_i[6]
  PIN smp_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1471.03 1 1471.33 ;
    END
  END smp_i[7]
  PIN smp_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1473.75 1 1474.05 ;
    END
  END smp_i[8]
  PIN smp_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1477.15 1 1477.45 ;
    END
  END smp_i[9]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1479.87 1 1480.17 ;
    END
  END smp_q[0]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1482.59 1 1482.89 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1485.31 1 1485.61 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1488.03 1 1488.33 ;
    END
  END smp_q[3]
  PIN smp_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1490.75 1 1491.05 ;
    END
  END smp_q[4]
  PIN smp_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1493.47 1 1493.77 ;
    END
  END smp_q[5]
  PIN smp_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1496.19 1 1496.49 ;
    END
  END smp_q[6]
  PIN smp_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1498.91 1 1499.21 ;
    END
  END smp_q[7]
  PIN smp_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1501.63 1 1501.93 ;
    END
  END smp_q[8]
  PIN smp_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1504.35 1 1504.65 ;
    END
  END smp_q[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1449.27 1 1449.57 ;
    END
  END smp_valid
  PIN status[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1954.63 1475.96 1954.91 1476.96 ;
    END
  END status[29]
  PIN status[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1935.31 1475.96 1935.59 1476.96 ;
    END
  END status[22]
  PIN status[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1938.07 1475.96 1938.35 1476.96 ;
    END
  END status[23]
  PIN status[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1940.83 1475.96 1941.11 1476.96 ;
    END
  END status[24]
  PIN status[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1943.59 1475.96 1943.87 1476.96 ;
    END
  END status[25]
  PIN status[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1946.35 1475.96 1946.63 1476.96 ;
    END
  END status[26]
  PIN status[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1949.11 1475.96 1949.39 1476.96 ;
    END
  END status[27]
  PIN status[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1913.23 1475.96 1913.51 1476.96 ;
    END
  END status[14]
  PIN status[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1915.99 1475.96 1916.27 1476.96 ;
    END
  END status[15]
  PIN status[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1918.75 1475.96 1919.03 1476.96 ;
    END
  END status[16]
  PIN status[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1921.51 1475.96 1921.79 1476.96 ;
    END
  END status[17]
  PIN status[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1924.27 1475.96 1924.55 1476.96 ;
    END
  END status[18]
  PIN status[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1927.03 1475.96 1927.31 1476.96 ;
    END
  END status[19]
  PIN status[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1929.79 1475.96 1930.07 1476.96 ;
    END
  END status[20]
  PIN status[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1932.55 1475.96 1932.83 1476.96 ;
    END
  END status[21]
  PIN status[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1896.67 1475.96 1896.95 1476.96 ;
    END
  END status[8]
  PIN status[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1899.43 1475.96 1899.71 1476.96 ;
    END
  END status[9]
  PIN status[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1902.19 1475.96 1902.47 1476.96 ;
    END
  END status[10]
  PIN status[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1904.95 1475.96 1905.23 1476.96 ;
    END
  END status[11]
  PIN status[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1907.71 1475.96 1907.99 1476.96 ;
    END
  END status[12]
  PIN status[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1910.47 1475.96 1910.75 1476.96 ;
    END
  END status[13]
  PIN status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1874.59 1475.96 1874.87 1476.96 ;
    END
  END status[0]
  PIN status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1877.35 1475.96 1877.63 1476.96 ;
    END
  END status[1]
  PIN status[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1880.11 1475.96 1880.39 1476.96 ;
    END
  END status[2]
  PIN status[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1882.87 1475.96 1883.15 1476.96 ;
    END
  END status[3]
  PIN status[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1885.63 1475.96 1885.91 1476.96 ;
    END
  END status[4]
  PIN status[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1888.39 1475.96 1888.67 1476.96 ;
    END
  END status[5]
  PIN status[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1891.15 1475.96 1891.43 1476.96 ;
    END
  END status[6]
  PIN status[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1893.91 1475.96 1894.19 1476.96 ;
    END
  END status[7]
  PIN status[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1951.87 1475.96 1952.15 1476.96 ;
    END
  END status[28]
  PIN status[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1957.39 1475.96 1957.67 1476.96 ;
    END
  END status[30]
  PIN status[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1960.15 1475.96 1960.43 1476.96 ;
    END
  END status[31]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1519.93 0 1520.21 1 ;
    END
  END test_mode
  PIN tx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1544.77 0 1545.05 1 ;
    END
  END tx_ready
  PIN tx_sym[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1533.73 0 1534.01 1 ;
    END
  END tx_sym[0]
  PIN tx_sym[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1536.49 0 1536.77 1 ;
    END
  END tx_sym[1]
  PIN tx_sym[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1539.25 0 1539.53 1 ;
    END
  END tx_sym[2]
  PIN tx_sym[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1542.01 0 1542.29 1 ;
    END
  END tx_sym[3]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1530.97 0 1531.25 1 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  19.32 2384.64 1844.38 2386.24 ;
        RECT  19.32 2330.24 1844.38 2331.84 ;
        RECT  19.32 2275.84 1844.38 2277.44 ;
        RECT  19.32 2221.44 1844.38 2223.04 ;
        RECT  19.32 2167.04 1844.38 2168.64 ;
        RECT  19.32 2112.64 1844.38 2114.24 ;
        RECT  19.32 2058.24 1844.38 2059.84 ;
        RECT  19.32 2003.84 1844.38 2005.44 ;
        RECT  19.32 1949.44 1844.38 1951.04 ;
        RECT  19.32 1895.04 1844.38 1896.64 ;
        RECT  19.32 1840.64 1844.38 1842.24 ;
        RECT  19.32 1786.24 1844.38 1787.84 ;
        RECT  19.32 1731.84 1844.38 1733.44 ;
        RECT  19.32 1677.44 1844.38 1679.04 ;
        RECT  19.32 1623.04 1844.38 1624.64 ;
        RECT  19.32 1568.64 1844.38 1570.24 ;
        RECT  19.32 1514.24 1844.38 1515.84 ;
        RECT  19.32 1459.84 3032.66 1461.44 ;
        RECT  19.32 1405.44 3032.66 1407.04 ;
        RECT  19.32 1351.04 3032.66 1352.64 ;
        RECT  19.32 1296.64 3032.66 1298.24 ;
        RECT  19.32 1242.24 3032.66 1243.84 ;
        RECT  19.32 1187.84 3032.66 1189.44 ;
        RECT  19.32 1133.44 3032.66 1135.04 ;
        RECT  19.32 1079.04 3032.66 1080.64 ;
        RECT  19.32 1024.64 3031.86 1026.24 ;
        RECT  19.32 970.24 3031.86 971.84 ;
        RECT  19.32 915.84 3031.86 917.44 ;
        RECT  19.32 861.44 3031.86 863.04 ;
        RECT  19.32 807.04 3031.86 808.64 ;
        RECT  19.32 752.64 3031.86 754.24 ;
        RECT  19.32 698.24 3031.86 699.84 ;
        RECT  19.32 643.84 3031.86 645.44 ;
        RECT  19.32 589.44 3032.66 591.04 ;
        RECT  19.32 535.04 3032.66 536.64 ;
        RECT  19.32 480.64 3031.86 482.24 ;
        RECT  19.32 426.24 3031.86 427.84 ;
        RECT  19.32 371.84 3031.86 373.44 ;
        RECT  19.32 317.44 3031.86 319.04 ;
        RECT  19.32 263.04 3031.86 264.64 ;
        RECT  19.32 208.64 3031.86 210.24 ;
        RECT  19.32 154.24 3031.86 155.84 ;
        RECT  19.32 99.84 3031.86 101.44 ;
        RECT  19.32 45.44 3032.66 47.04 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  19.32 2411.84 1844.38 2413.44 ;
        RECT  19.32 2357.44 1844.38 2359.04 ;
        RECT  19.32 2303.04 1844.38 2304.64 ;
        RECT  19.32 2248.64 1844.38 2250.24 ;
        RECT  19.32 2194.24 1844.38 2195.84 ;
        RECT  19.32 2139.84 1844.38 2141.44 ;
        RECT  19.32 2085.44 1844.38 2087.04 ;
        RECT  19.32 2031.04 1844.38 2032.64 ;
        RECT  19.32 1976.64 1844.38 1978.24 ;
        RECT  19.32 1922.24 1844.38 1923.84 ;
        RECT  19.32 1867.84 1844.38 1869.44 ;
        RECT  19.32 1813.44 1844.38 1815.04 ;
        RECT  19.32 1759.04 1844.38 1760.64 ;
        RECT  19.32 1704.64 1844.38 1706.24 ;
        RECT  19.32 1650.24 1844.38 1651.84 ;
        RECT  19.32 1595.84 1844.38 1597.44 ;
        RECT  19.32 1541.44 1844.38 1543.04 ;
        RECT  19.32 1487.04 1844.38 1488.64 ;
        RECT  19.32 1432.64 3031.86 1434.24 ;
        RECT  19.32 1378.24 3031.86 1379.84 ;
        RECT  19.32 1323.84 3031.86 1325.44 ;
        RECT  19.32 1269.44 3031.86 1271.04 ;
        RECT  19.32 1215.04 3031.86 1216.64 ;
        RECT  19.32 1160.64 3031.86 1162.24 ;
        RECT  19.32 1106.24 3031.86 1107.84 ;
        RECT  19.32 1051.84 3031.86 1053.44 ;
        RECT  19.32 997.44 3031.86 999.04 ;
        RECT  19.32 943.04 3031.86 944.64 ;
        RECT  19.32 888.64 3031.86 890.24 ;
        RECT  19.32 834.24 3031.86 835.84 ;
        RECT  19.32 779.84 3031.86 781.44 ;
        RECT  19.32 725.44 3031.86 727.04 ;
        RECT  19.32 671.04 3031.86 672.64 ;
        RECT  19.32 616.64 3031.86 618.24 ;
        RECT  19.32 562.24 3031.86 563.84 ;
        RECT  19.32 507.84 3031.86 509.44 ;
        RECT  19.32 453.44 3031.86 455.04 ;
        RECT  19.32 399.04 3031.86 400.64 ;
        RECT  19.32 344.64 3031.86 346.24 ;
        RECT  19.32 290.24 3031.86 291.84 ;
        RECT  19.32 235.84 3031.86 237.44 ;
        RECT  19.32 181.44 3031.86 183.04 ;
        RECT  19.32 127.04 3031.86 128.64 ;
        RECT  19.32 72.64 3031.86 74.24 ;
    END
  END VDD
  OBS
    LAYER li1 ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
    LAYER met1 ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
    LAYER met2 ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
    LAYER met3 ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
    LAYER met4 ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
    # The kit's technology LEF has no overlap layer, so a reader may warn
    # and drop this shape. It comes last, so that nothing else is lost.
    LAYER OVERLAP ;
      POLYGON 0 0 0 2434.4 1845.98 2434.4 1845.98 1476.96 3051.18 1476.96 3051.18 0 ;
  END
END pcc
END LIBRARY
