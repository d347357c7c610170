Durazno-BB pads
===============

Durazno-BB has 64 pads, 16 on each side: 36 signal pads, 8 VDD, 8 VSS, 6 IOVDD and 6 IOVSS. The
pads are numbered counter-clockwise from the north end of the west side, and each position is the
pad centre along its side in die coordinates. Every pad stands behind a 70 um bond pad, and supply
pads stand between the signal groups, so that no more than three signal pads stand together.

The bond pad columns give the centre of each 70 um bond pad in die coordinates (um, origin at the
die's lower-left corner), for the package drawing. The die is 2985 um square.

This list is generated from the final database by flow/write_pad_list.tcl (make pad-list).

===== ===== ======== ======== ======== ================= =================== =========================================
Pad   Side  At um    Bond x   Bond y   Signal            Cell                Function
===== ===== ======== ======== ======== ================= =================== =========================================
1     west  2615     105.0    2615.0   ``smp_ant1_i[1]`` sg13g2_IOPadIn      antenna 1 in-phase sample (input)
2     west  2525     105.0    2525.0   ``smp_ant1_i[0]`` sg13g2_IOPadIn      antenna 1 in-phase sample (input)
3     west  2435     105.0    2435.0   VDD               sg13g2_IOPadVdd     core supply, 1.2 V
4     west  2345     105.0    2345.0   ``smp_ant1_q[1]`` sg13g2_IOPadIn      antenna 1 quadrature sample (input)
5     west  2255     105.0    2255.0   ``smp_ant1_q[0]`` sg13g2_IOPadIn      antenna 1 quadrature sample (input)
6     west  2165     105.0    2165.0   VSS               sg13g2_IOPadVss     core ground
7     west  2075     105.0    2075.0   ``smp_clk``       sg13g2_IOPadIn      forwarded sample clock, 8.192 MHz (input)
8     west  1985     105.0    1985.0   VDD               sg13g2_IOPadVdd     core supply, 1.2 V
9     west  1895     105.0    1895.0   ``smp_ant2_i[1]`` sg13g2_IOPadIn      antenna 2 in-phase sample (input)
10    west  1805     105.0    1805.0   ``smp_ant2_i[0]`` sg13g2_IOPadIn      antenna 2 in-phase sample (input)
11    west  1715     105.0    1715.0   VSS               sg13g2_IOPadVss     core ground
12    west  1625     105.0    1625.0   ``smp_ant2_q[1]`` sg13g2_IOPadIn      antenna 2 quadrature sample (input)
13    west  1535     105.0    1535.0   ``smp_ant2_q[0]`` sg13g2_IOPadIn      antenna 2 quadrature sample (input)
14    west  1308     105.0    1308.0   IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
15    west  949      105.0    949.0    IOVSS             sg13g2_IOPadIOVss   IO ground
16    west  590      105.0    590.0    IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
17    south 528      528.0    105.0    ``scan_out[3]``   sg13g2_IOPadOut16mA scan chain output (output)
18    south 618      618.0    105.0    ``scan_out[2]``   sg13g2_IOPadOut16mA scan chain output (output)
19    south 708      708.0    105.0    ``scan_out[1]``   sg13g2_IOPadOut16mA scan chain output (output)
20    south 798      798.0    105.0    VDD               sg13g2_IOPadVdd     core supply, 1.2 V
21    south 888      888.0    105.0    ``scan_out[0]``   sg13g2_IOPadOut16mA scan chain output (output)
22    south 978      978.0    105.0    ``scan_in[3]``    sg13g2_IOPadIn      scan chain input (input)
23    south 1068     1068.0   105.0    ``scan_in[2]``    sg13g2_IOPadIn      scan chain input (input)
24    south 1158     1158.0   105.0    VSS               sg13g2_IOPadVss     core ground
25    south 1248     1248.0   105.0    ``scan_in[1]``    sg13g2_IOPadIn      scan chain input (input)
26    south 1338     1338.0   105.0    ``scan_in[0]``    sg13g2_IOPadIn      scan chain input (input)
27    south 1428     1428.0   105.0    ``scan_en``       sg13g2_IOPadIn      scan shift enable (input)
28    south 1518     1518.0   105.0    IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
29    south 1608     1608.0   105.0    ``test_mode``     sg13g2_IOPadIn      test mode select (input)
30    south 1698     1698.0   105.0    ``rst_n``         sg13g2_IOPadIn      chip reset, active low (input)
31    south 1788     1788.0   105.0    IOVSS             sg13g2_IOPadIOVss   IO ground
32    south 1878     1878.0   105.0    ``clk``           sg13g2_IOPadIn      core clock, 102.4 MHz (input)
33    east  370      2880.0   370.0    VDD               sg13g2_IOPadVdd     core supply, 1.2 V
34    east  460      2880.0   460.0    VSS               sg13g2_IOPadVss     core ground
35    east  550      2880.0   550.0    VDD               sg13g2_IOPadVdd     core supply, 1.2 V
36    east  640      2880.0   640.0    VSS               sg13g2_IOPadVss     core ground
37    east  730      2880.0   730.0    IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
38    east  820      2880.0   820.0    IOVSS             sg13g2_IOPadIOVss   IO ground
39    east  1039     2880.0   1039.0   ``epoch_stb``     sg13g2_IOPadOut16mA epoch strobe (output)
40    east  1129     2880.0   1129.0   ``pps``           sg13g2_IOPadIn      pulse per second (input)
41    east  1219     2880.0   1219.0   VDD               sg13g2_IOPadVdd     core supply, 1.2 V
42    east  1309     2880.0   1309.0   ``irq``           sg13g2_IOPadOut16mA interrupt (output)
43    east  1399     2880.0   1399.0   ``spi_miso``      sg13g2_IOPadOut16mA SPI data out (output)
44    east  1489     2880.0   1489.0   VSS               sg13g2_IOPadVss     core ground
45    east  1579     2880.0   1579.0   ``spi_mosi``      sg13g2_IOPadIn      SPI data in (input)
46    east  1669     2880.0   1669.0   ``spi_cs_n``      sg13g2_IOPadIn      SPI chip select, active low (input)
47    east  1759     2880.0   1759.0   ``spi_sck``       sg13g2_IOPadIn      SPI clock (input)
48    east  1849     2880.0   1849.0   IOVSS             sg13g2_IOPadIOVss   IO ground
49    north 2615     2615.0   2880.0   IOVSS             sg13g2_IOPadIOVss   IO ground
50    north 2318     2318.0   2880.0   IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
51    north 1981     1981.0   2880.0   IOVSS             sg13g2_IOPadIOVss   IO ground
52    north 1645     1645.0   2880.0   IOVDD             sg13g2_IOPadIOVdd   IO supply, 3.3 V
53    north 1360     1360.0   2880.0   VSS               sg13g2_IOPadVss     core ground
54    north 1270     1270.0   2880.0   ``smp_ant4_q[0]`` sg13g2_IOPadIn      antenna 4 quadrature sample (input)
55    north 1180     1180.0   2880.0   ``smp_ant4_q[1]`` sg13g2_IOPadIn      antenna 4 quadrature sample (input)
56    north 1090     1090.0   2880.0   VDD               sg13g2_IOPadVdd     core supply, 1.2 V
57    north 1000     1000.0   2880.0   ``smp_ant4_i[0]`` sg13g2_IOPadIn      antenna 4 in-phase sample (input)
58    north 910      910.0    2880.0   ``smp_ant4_i[1]`` sg13g2_IOPadIn      antenna 4 in-phase sample (input)
59    north 820      820.0    2880.0   VSS               sg13g2_IOPadVss     core ground
60    north 730      730.0    2880.0   ``smp_ant3_q[0]`` sg13g2_IOPadIn      antenna 3 quadrature sample (input)
61    north 640      640.0    2880.0   ``smp_ant3_q[1]`` sg13g2_IOPadIn      antenna 3 quadrature sample (input)
62    north 550      550.0    2880.0   VDD               sg13g2_IOPadVdd     core supply, 1.2 V
63    north 460      460.0    2880.0   ``smp_ant3_i[0]`` sg13g2_IOPadIn      antenna 3 in-phase sample (input)
64    north 370      370.0    2880.0   ``smp_ant3_i[1]`` sg13g2_IOPadIn      antenna 3 in-phase sample (input)
===== ===== ======== ======== ======== ================= =================== =========================================
