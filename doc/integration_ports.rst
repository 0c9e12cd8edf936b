.. Generated from the layout, do not edit. Written by:
..   python3 scripts/port_table.py --def build/rim_top/final.def --out doc/integration_ports.rst

rim_top port positions
======================

Ports of ``rim_top`` as placed in build/rim_top/final.def. The position is the
centre of the pin shape in um from the die's lower-left corner: x on a north
or south edge, y on an east or west edge. An edge marked notch is an inner
edge of the notch, named by the way it faces.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``clk_adc``
     - in
     - east, notch
     - Metal3
     - 1699.30
   * - ``clk_core``
     - in
     - south
     - Metal4
     - 1773.12
   * - ``clk_reg``
     - in
     - west
     - Metal3
     - 406.98

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``rst_adc_n``
     - in
     - south, notch
     - Metal4
     - 2548.00
   * - ``rst_core_n``
     - in
     - south
     - Metal4
     - 1792.32
   * - ``rst_reg_n``
     - in
     - west
     - Metal3
     - 173.88

ADC capture
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``adc_data[0]``
     - in
     - east, notch
     - Metal3
     - 1693.30
   * - ``adc_data[1]``
     - in
     - east, notch
     - Metal3
     - 1691.30
   * - ``adc_data[2]``
     - in
     - east, notch
     - Metal3
     - 1689.30
   * - ``adc_data[3]``
     - in
     - east, notch
     - Metal3
     - 1687.30
   * - ``adc_data[4]``
     - in
     - east, notch
     - Metal3
     - 1685.30
   * - ``adc_data[5]``
     - in
     - east, notch
     - Metal3
     - 1683.30
   * - ``adc_data[6]``
     - in
     - east, notch
     - Metal3
     - 1681.30
   * - ``adc_data[7]``
     - in
     - east, notch
     - Metal3
     - 1679.30
   * - ``adc_data[8]``
     - in
     - east, notch
     - Metal3
     - 1677.30
   * - ``adc_data[9]``
     - in
     - east, notch
     - Metal3
     - 1675.30
   * - ``adc_data[10]``
     - in
     - east, notch
     - Metal3
     - 1673.30
   * - ``adc_data[11]``
     - in
     - east, notch
     - Metal3
     - 1671.30
   * - ``adc_data[12]``
     - in
     - east, notch
     - Metal3
     - 1669.30
   * - ``adc_data[13]``
     - in
     - east, notch
     - Metal3
     - 1667.30
   * - ``adc_data[14]``
     - in
     - east, notch
     - Metal3
     - 1665.30
   * - ``adc_data[15]``
     - in
     - east, notch
     - Metal3
     - 1663.30
   * - ``adc_data[16]``
     - in
     - east, notch
     - Metal3
     - 1661.30
   * - ``adc_data[17]``
     - in
     - east, notch
     - Metal3
     - 1659.30
   * - ``adc_data[18]``
     - in
     - east, notch
     - Metal3
     - 1657.30
   * - ``adc_data[19]``
     - in
     - east, notch
     - Metal3
     - 1655.30
   * - ``adc_data[20]``
     - in
     - east, notch
     - Metal3
     - 1653.30
   * - ``adc_data[21]``
     - in
     - east, notch
     - Metal3
     - 1651.30
   * - ``adc_data[22]``
     - in
     - east, notch
     - Metal3
     - 1649.30
   * - ``adc_data[23]``
     - in
     - east, notch
     - Metal3
     - 1647.30
   * - ``adc_data[24]``
     - in
     - east, notch
     - Metal3
     - 1645.30
   * - ``adc_data[25]``
     - in
     - east, notch
     - Metal3
     - 1643.30
   * - ``adc_data[26]``
     - in
     - east, notch
     - Metal3
     - 1641.30
   * - ``adc_data[27]``
     - in
     - east, notch
     - Metal3
     - 1639.30
   * - ``adc_data[28]``
     - in
     - east, notch
     - Metal3
     - 1637.30
   * - ``adc_data[29]``
     - in
     - east, notch
     - Metal3
     - 1635.30
   * - ``adc_data[30]``
     - in
     - east, notch
     - Metal3
     - 1633.30
   * - ``adc_data[31]``
     - in
     - east, notch
     - Metal3
     - 1631.30
   * - ``adc_data[32]``
     - in
     - south, notch
     - Metal4
     - 2550.00
   * - ``adc_data[33]``
     - in
     - south, notch
     - Metal4
     - 2552.00
   * - ``adc_data[34]``
     - in
     - south, notch
     - Metal4
     - 2554.00
   * - ``adc_data[35]``
     - in
     - south, notch
     - Metal4
     - 2556.00
   * - ``adc_data[36]``
     - in
     - south, notch
     - Metal4
     - 2558.00
   * - ``adc_data[37]``
     - in
     - south, notch
     - Metal4
     - 2560.00
   * - ``adc_data[38]``
     - in
     - south, notch
     - Metal4
     - 2562.00
   * - ``adc_data[39]``
     - in
     - south, notch
     - Metal4
     - 2564.00
   * - ``adc_data[40]``
     - in
     - south, notch
     - Metal4
     - 2566.00
   * - ``adc_data[41]``
     - in
     - south, notch
     - Metal4
     - 2568.00
   * - ``adc_data[42]``
     - in
     - south, notch
     - Metal4
     - 2570.00
   * - ``adc_data[43]``
     - in
     - south, notch
     - Metal4
     - 2572.00
   * - ``adc_data[44]``
     - in
     - south, notch
     - Metal4
     - 2574.00
   * - ``adc_data[45]``
     - in
     - south, notch
     - Metal4
     - 2576.00
   * - ``adc_data[46]``
     - in
     - south, notch
     - Metal4
     - 2578.00
   * - ``adc_data[47]``
     - in
     - south, notch
     - Metal4
     - 2580.00
   * - ``adc_data[48]``
     - in
     - south, notch
     - Metal4
     - 2582.00
   * - ``adc_data[49]``
     - in
     - south, notch
     - Metal4
     - 2584.00
   * - ``adc_data[50]``
     - in
     - south, notch
     - Metal4
     - 2586.00
   * - ``adc_data[51]``
     - in
     - south, notch
     - Metal4
     - 2588.00
   * - ``adc_data[52]``
     - in
     - south, notch
     - Metal4
     - 2590.00
   * - ``adc_data[53]``
     - in
     - south, notch
     - Metal4
     - 2592.00
   * - ``adc_data[54]``
     - in
     - south, notch
     - Metal4
     - 2594.00
   * - ``adc_data[55]``
     - in
     - south, notch
     - Metal4
     - 2596.00
   * - ``adc_data[56]``
     - in
     - south, notch
     - Metal4
     - 2598.00
   * - ``adc_data[57]``
     - in
     - south, notch
     - Metal4
     - 2600.00
   * - ``adc_data[58]``
     - in
     - south, notch
     - Metal4
     - 2602.00
   * - ``adc_data[59]``
     - in
     - south, notch
     - Metal4
     - 2604.00
   * - ``adc_data[60]``
     - in
     - south, notch
     - Metal4
     - 2606.00
   * - ``adc_data[61]``
     - in
     - south, notch
     - Metal4
     - 2608.00
   * - ``adc_data[62]``
     - in
     - south, notch
     - Metal4
     - 2610.00
   * - ``adc_data[63]``
     - in
     - south, notch
     - Metal4
     - 2612.00
   * - ``adc_first``
     - in
     - east, notch
     - Metal3
     - 1695.30
   * - ``adc_valid``
     - in
     - east, notch
     - Metal3
     - 1697.30

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``out_data[0]``
     - out
     - west
     - Metal3
     - 404.88
   * - ``out_data[1]``
     - out
     - west
     - Metal3
     - 381.78
   * - ``out_data[2]``
     - out
     - west
     - Metal3
     - 358.68
   * - ``out_data[3]``
     - out
     - west
     - Metal3
     - 335.58
   * - ``out_data[4]``
     - out
     - west
     - Metal3
     - 312.48
   * - ``out_data[5]``
     - out
     - west
     - Metal3
     - 289.38
   * - ``out_data[6]``
     - out
     - west
     - Metal3
     - 278.88
   * - ``out_data[7]``
     - out
     - west
     - Metal3
     - 276.78
   * - ``out_data[8]``
     - out
     - west
     - Metal3
     - 274.68
   * - ``out_data[9]``
     - out
     - west
     - Metal3
     - 272.58
   * - ``out_data[10]``
     - out
     - west
     - Metal3
     - 402.78
   * - ``out_data[11]``
     - out
     - west
     - Metal3
     - 400.68
   * - ``out_data[12]``
     - out
     - west
     - Metal3
     - 398.58
   * - ``out_data[13]``
     - out
     - west
     - Metal3
     - 396.48
   * - ``out_data[14]``
     - out
     - west
     - Metal3
     - 394.38
   * - ``out_data[15]``
     - out
     - west
     - Metal3
     - 392.28
   * - ``out_data[16]``
     - out
     - west
     - Metal3
     - 390.18
   * - ``out_data[17]``
     - out
     - west
     - Metal3
     - 388.08
   * - ``out_data[18]``
     - out
     - west
     - Metal3
     - 385.98
   * - ``out_data[19]``
     - out
     - west
     - Metal3
     - 383.88
   * - ``out_data[20]``
     - out
     - west
     - Metal3
     - 379.68
   * - ``out_data[21]``
     - out
     - west
     - Metal3
     - 377.58
   * - ``out_data[22]``
     - out
     - west
     - Metal3
     - 375.48
   * - ``out_data[23]``
     - out
     - west
     - Metal3
     - 373.38
   * - ``out_data[24]``
     - out
     - west
     - Metal3
     - 371.28
   * - ``out_data[25]``
     - out
     - west
     - Metal3
     - 369.18
   * - ``out_data[26]``
     - out
     - west
     - Metal3
     - 367.08
   * - ``out_data[27]``
     - out
     - west
     - Metal3
     - 364.98
   * - ``out_data[28]``
     - out
     - west
     - Metal3
     - 362.88
   * - ``out_data[29]``
     - out
     - west
     - Metal3
     - 360.78
   * - ``out_data[30]``
     - out
     - west
     - Metal3
     - 356.58
   * - ``out_data[31]``
     - out
     - west
     - Metal3
     - 354.48
   * - ``out_data[32]``
     - out
     - west
     - Metal3
     - 352.38
   * - ``out_data[33]``
     - out
     - west
     - Metal3
     - 350.28
   * - ``out_data[34]``
     - out
     - west
     - Metal3
     - 348.18
   * - ``out_data[35]``
     - out
     - west
     - Metal3
     - 346.08
   * - ``out_data[36]``
     - out
     - west
     - Metal3
     - 343.98
   * - ``out_data[37]``
     - out
     - west
     - Metal3
     - 341.88
   * - ``out_data[38]``
     - out
     - west
     - Metal3
     - 339.78
   * - ``out_data[39]``
     - out
     - west
     - Metal3
     - 337.68
   * - ``out_data[40]``
     - out
     - west
     - Metal3
     - 333.48
   * - ``out_data[41]``
     - out
     - west
     - Metal3
     - 331.38
   * - ``out_data[42]``
     - out
     - west
     - Metal3
     - 329.28
   * - ``out_data[43]``
     - out
     - west
     - Metal3
     - 327.18
   * - ``out_data[44]``
     - out
     - west
     - Metal3
     - 325.08
   * - ``out_data[45]``
     - out
     - west
     - Metal3
     - 322.98
   * - ``out_data[46]``
     - out
     - west
     - Metal3
     - 320.88
   * - ``out_data[47]``
     - out
     - west
     - Metal3
     - 318.78
   * - ``out_data[48]``
     - out
     - west
     - Metal3
     - 316.68
   * - ``out_data[49]``
     - out
     - west
     - Metal3
     - 314.58
   * - ``out_data[50]``
     - out
     - west
     - Metal3
     - 310.38
   * - ``out_data[51]``
     - out
     - west
     - Metal3
     - 308.28
   * - ``out_data[52]``
     - out
     - west
     - Metal3
     - 306.18
   * - ``out_data[53]``
     - out
     - west
     - Metal3
     - 304.08
   * - ``out_data[54]``
     - out
     - west
     - Metal3
     - 301.98
   * - ``out_data[55]``
     - out
     - west
     - Metal3
     - 299.88
   * - ``out_data[56]``
     - out
     - west
     - Metal3
     - 297.78
   * - ``out_data[57]``
     - out
     - west
     - Metal3
     - 295.68
   * - ``out_data[58]``
     - out
     - west
     - Metal3
     - 293.58
   * - ``out_data[59]``
     - out
     - west
     - Metal3
     - 291.48
   * - ``out_data[60]``
     - out
     - west
     - Metal3
     - 287.28
   * - ``out_data[61]``
     - out
     - west
     - Metal3
     - 285.18
   * - ``out_data[62]``
     - out
     - west
     - Metal3
     - 283.08
   * - ``out_data[63]``
     - out
     - west
     - Metal3
     - 280.98
   * - ``out_last``
     - out
     - west
     - Metal3
     - 270.48
   * - ``out_ready``
     - in
     - west
     - Metal3
     - 268.38
   * - ``out_valid``
     - out
     - west
     - Metal3
     - 266.28

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``reg_ack``
     - out
     - west
     - Metal3
     - 264.18
   * - ``reg_addr[0]``
     - in
     - west
     - Metal3
     - 262.08
   * - ``reg_addr[1]``
     - in
     - west
     - Metal3
     - 259.98
   * - ``reg_addr[2]``
     - in
     - west
     - Metal3
     - 257.88
   * - ``reg_addr[3]``
     - in
     - west
     - Metal3
     - 255.78
   * - ``reg_addr[4]``
     - in
     - west
     - Metal3
     - 253.68
   * - ``reg_addr[5]``
     - in
     - west
     - Metal3
     - 251.58
   * - ``reg_addr[6]``
     - in
     - west
     - Metal3
     - 249.48
   * - ``reg_addr[7]``
     - in
     - west
     - Metal3
     - 247.38
   * - ``reg_rdata[0]``
     - out
     - west
     - Metal3
     - 245.28
   * - ``reg_rdata[1]``
     - out
     - west
     - Metal3
     - 230.58
   * - ``reg_rdata[2]``
     - out
     - west
     - Metal3
     - 228.48
   * - ``reg_rdata[3]``
     - out
     - west
     - Metal3
     - 226.38
   * - ``reg_rdata[4]``
     - out
     - west
     - Metal3
     - 224.28
   * - ``reg_rdata[5]``
     - out
     - west
     - Metal3
     - 222.18
   * - ``reg_rdata[6]``
     - out
     - west
     - Metal3
     - 220.08
   * - ``reg_rdata[7]``
     - out
     - west
     - Metal3
     - 217.98
   * - ``reg_rdata[8]``
     - out
     - west
     - Metal3
     - 215.88
   * - ``reg_rdata[9]``
     - out
     - west
     - Metal3
     - 213.78
   * - ``reg_rdata[10]``
     - out
     - west
     - Metal3
     - 243.18
   * - ``reg_rdata[11]``
     - out
     - west
     - Metal3
     - 241.08
   * - ``reg_rdata[12]``
     - out
     - west
     - Metal3
     - 238.98
   * - ``reg_rdata[13]``
     - out
     - west
     - Metal3
     - 236.88
   * - ``reg_rdata[14]``
     - out
     - west
     - Metal3
     - 234.78
   * - ``reg_rdata[15]``
     - out
     - west
     - Metal3
     - 232.68
   * - ``reg_req``
     - in
     - west
     - Metal3
     - 211.68
   * - ``reg_wdata[0]``
     - in
     - west
     - Metal3
     - 209.58
   * - ``reg_wdata[1]``
     - in
     - west
     - Metal3
     - 194.88
   * - ``reg_wdata[2]``
     - in
     - west
     - Metal3
     - 192.78
   * - ``reg_wdata[3]``
     - in
     - west
     - Metal3
     - 190.68
   * - ``reg_wdata[4]``
     - in
     - west
     - Metal3
     - 188.58
   * - ``reg_wdata[5]``
     - in
     - west
     - Metal3
     - 186.48
   * - ``reg_wdata[6]``
     - in
     - west
     - Metal3
     - 184.38
   * - ``reg_wdata[7]``
     - in
     - west
     - Metal3
     - 182.28
   * - ``reg_wdata[8]``
     - in
     - west
     - Metal3
     - 180.18
   * - ``reg_wdata[9]``
     - in
     - west
     - Metal3
     - 178.08
   * - ``reg_wdata[10]``
     - in
     - west
     - Metal3
     - 207.48
   * - ``reg_wdata[11]``
     - in
     - west
     - Metal3
     - 205.38
   * - ``reg_wdata[12]``
     - in
     - west
     - Metal3
     - 203.28
   * - ``reg_wdata[13]``
     - in
     - west
     - Metal3
     - 201.18
   * - ``reg_wdata[14]``
     - in
     - west
     - Metal3
     - 199.08
   * - ``reg_wdata[15]``
     - in
     - west
     - Metal3
     - 196.98
   * - ``reg_write``
     - in
     - west
     - Metal3
     - 175.98

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``scan_en``
     - in
     - south
     - Metal4
     - 1989.12
   * - ``scan_in[0]``
     - in
     - south
     - Metal4
     - 1626.72
   * - ``scan_in[1]``
     - in
     - south
     - Metal4
     - 1638.72
   * - ``scan_in[2]``
     - in
     - south
     - Metal4
     - 1641.12
   * - ``scan_in[3]``
     - in
     - south
     - Metal4
     - 1643.52
   * - ``scan_in[4]``
     - in
     - south
     - Metal4
     - 1645.92
   * - ``scan_in[5]``
     - in
     - south
     - Metal4
     - 1648.32
   * - ``scan_in[6]``
     - in
     - south
     - Metal4
     - 1650.72
   * - ``scan_in[7]``
     - in
     - south
     - Metal4
     - 1653.12
   * - ``scan_in[8]``
     - in
     - south
     - Metal4
     - 2526.72
   * - ``scan_in[9]``
     - in
     - south
     - Metal4
     - 2524.32
   * - ``scan_in[10]``
     - in
     - south
     - Metal4
     - 2531.52
   * - ``scan_in[11]``
     - in
     - south
     - Metal4
     - 2529.12
   * - ``scan_in[12]``
     - in
     - south
     - Metal4
     - 1629.12
   * - ``scan_in[13]``
     - in
     - south
     - Metal4
     - 1631.52
   * - ``scan_in[14]``
     - in
     - south
     - Metal4
     - 1633.92
   * - ``scan_in[15]``
     - in
     - south
     - Metal4
     - 1636.32
   * - ``scan_in[16]``
     - in
     - south
     - Metal4
     - 2485.92
   * - ``scan_in[17]``
     - in
     - south
     - Metal4
     - 2488.32
   * - ``scan_in[18]``
     - in
     - south
     - Metal4
     - 2490.72
   * - ``scan_in[19]``
     - in
     - south
     - Metal4
     - 2493.12
   * - ``scan_in[20]``
     - in
     - south
     - Metal4
     - 2495.52
   * - ``scan_out[0]``
     - out
     - south
     - Metal4
     - 2063.52
   * - ``scan_out[1]``
     - out
     - south
     - Metal4
     - 2082.72
   * - ``scan_out[2]``
     - out
     - south
     - Metal4
     - 2085.12
   * - ``scan_out[3]``
     - out
     - south
     - Metal4
     - 2049.12
   * - ``scan_out[4]``
     - out
     - south
     - Metal4
     - 2056.32
   * - ``scan_out[5]``
     - out
     - south
     - Metal4
     - 2075.52
   * - ``scan_out[6]``
     - out
     - south
     - Metal4
     - 2041.92
   * - ``scan_out[7]``
     - out
     - south
     - Metal4
     - 2087.52
   * - ``scan_out[8]``
     - out
     - south
     - Metal4
     - 2065.92
   * - ``scan_out[9]``
     - out
     - south
     - Metal4
     - 2068.32
   * - ``scan_out[10]``
     - out
     - south
     - Metal4
     - 2080.32
   * - ``scan_out[11]``
     - out
     - south
     - Metal4
     - 2051.52
   * - ``scan_out[12]``
     - out
     - south
     - Metal4
     - 2077.92
   * - ``scan_out[13]``
     - out
     - south
     - Metal4
     - 2089.92
   * - ``scan_out[14]``
     - out
     - south
     - Metal4
     - 2061.12
   * - ``scan_out[15]``
     - out
     - south
     - Metal4
     - 2044.32
   * - ``scan_out[16]``
     - out
     - south
     - Metal4
     - 2070.72
   * - ``scan_out[17]``
     - out
     - south
     - Metal4
     - 2058.72
   * - ``scan_out[18]``
     - out
     - south
     - Metal4
     - 2053.92
   * - ``scan_out[19]``
     - out
     - south
     - Metal4
     - 2046.72
   * - ``scan_out[20]``
     - out
     - south
     - Metal4
     - 2073.12
   * - ``test_mode``
     - in
     - south
     - Metal4
     - 1881.12

Supply taps
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - ``VDD``
     - inout
     - north, 5.00 um inside
     - TopMetal2
     - 372.36
   * - ``VDD``
     - inout
     - north, 5.00 um inside
     - TopMetal2
     - 1108.92
   * - ``VDD``
     - inout
     - north, 5.00 um inside
     - TopMetal2
     - 1845.48
   * - ``VDD``
     - inout
     - north, 5.00 um inside
     - TopMetal2
     - 2827.56
   * - ``VDD``
     - inout
     - north, 5.00 um inside
     - TopMetal2
     - 4055.16
   * - ``VSS``
     - inout
     - north, 35.00 um inside
     - TopMetal2
     - 331.44
   * - ``VSS``
     - inout
     - north, 35.00 um inside
     - TopMetal2
     - 1068.00
   * - ``VSS``
     - inout
     - north, 35.00 um inside
     - TopMetal2
     - 1886.40
   * - ``VSS``
     - inout
     - north, 35.00 um inside
     - TopMetal2
     - 2786.64
   * - ``VSS``
     - inout
     - north, 35.00 um inside
     - TopMetal2
     - 4014.24
