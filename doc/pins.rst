Pins and banks
==============

The hub's pins follow the board: lanes and the reference clock on the left and right sides at 2.5 V, the SDRAM and the Ethernet PHY on the top and the host FIFO on the bottom at 3.3 V. The tables below and ``constraints/hub_top.lpf`` are written by ``flow/pinplan.py`` from the Trellis I/O database, and the script stops if a ball is in the wrong bank, is not the true side of a pair, is a configuration pin or is a receive pair without its termination, and if a ball of another port splits the SDRAM, one of its byte lanes, its command and address group, the Ethernet PHY group or the host bus along the edge. To change a pin, you edit the plan in the script and run ``python3 flow/pinplan.py``, never the generated files.

.. table:: Banks

   ====  =====  =====  ====  ============
   Bank  VCCIO  Balls  Used  Interfaces
   ====  =====  =====  ====  ============
   0     3.3 V  32     32    rgmii, sdram
   1     3.3 V  40     39    host, sdram
   2     2.5 V  32     0     spare
   3     2.5 V  48     24    lane
   4     3.3 V  14     14    host
   6     2.5 V  48     30    clock, lane
   7     2.5 V  32     0     spare
   8     3.3 V  13     3     reset, rgmii
   ====  =====  =====  ====  ============

Each lane is one LVDS pair per direction. Transmit pairs are A/B pairs, which have the true LVDS driver, and receive pairs are the C/D pairs of the same row. Every left-side lane sits in bank 6 and every right-side lane in bank 3, so one edge clock per side reaches all of its gearing cells. The reference clock enters on the lower-left PLL input pair. A differential port is named by its true ball, and the complement ball follows it.

Every receive pair, the reference clock included, is terminated on chip by the 100 ohm differential resistor of its side bank (``DIFFRESISTOR=100``, shown as 100 in the settings below), so the board places no termination resistor at these receivers. The resistor exists only in the left and right banks, and the script stops if a receive pair lacks it or sits in a top or bottom bank.

The SDRAM takes one run of 57 balls along the top edge in banks 0 and 1, so its controller reaches all of its I/O registers along one edge. Along the edge the run holds byte lane 0 with its mask, then the clock, clock enable, commands, bank and address, then byte lanes 1 to 3, each with its mask. Only the clock inputs ``rgmii_rxc`` and ``ft_clkout`` sit inside the run, because their PCLK balls are in the middle of the top edge. The Ethernet PHY's data, control and reset pins take the lowest columns of bank 0.

Banks 4 and 8 have no PCLK input, so ``ft_clkout`` stays on its top PCLK ball and reaches the I/O registers of the host pins over the global clock network. The other 14 host pins fill bank 4 in the FT232H's bus order.

The top banks hold 72 balls, one fewer than the 57 SDRAM pins, the 15 Ethernet PHY pins and ``ft_clkout`` need, so the PHY management pair (``mdc``, ``mdio``) is placed in bank 8 on balls that configuration leaves free. MDC is held low and MDIO released until a management master is built, and MDC never runs faster than 2.5 MHz, so the path to the bottom edge is not critical. The reset input is placed in bank 8 too, and the flash keeps its chip select, data and hold balls. That leaves one top ball spare.

The table below gives the span of each interface in the device's columns and rows, where the Trellis I/O database places its balls. The die has columns 0 to 126 and rows 0 to 95, with row 0 at the top.

.. table:: Span of each interface

   ===============  ======  =====  =====  ==========  ========
   Interface        Edge    Banks  Ports  Columns     Rows
   ===============  ======  =====  =====  ==========  ========
   Reference clock  left    6      1      0           92
   Reset            bottom  8      1      6           95
   Left lanes       left    6      14     0           50 to 83
   Right lanes      right   3      12     126         50 to 80
   Ethernet PHY     top     0      13     4 to 65     0
   Ethernet PHY     bottom  8      2      4           95
   Host FIFO        top     1      1      71          0
   Host FIFO        bottom  4      14     107 to 121  95
   SDRAM            top     0, 1   57     18 to 121   0
   ===============  ======  =====  =====  ==========  ========

.. table:: Clock inputs

   =========  ===============  ====
   Port       Frequency (MHz)  Ball
   =========  ===============  ====
   ref_clk_p  125              W2
   rgmii_rxc  125              A12
   ft_clkout  60               D13
   =========  ===============  ====

Reference clock
---------------

.. table:: Reference clock pins

   =========  ====  ==========  ====  ========
   Port       Ball  Complement  Bank  Settings
   =========  ====  ==========  ====  ========
   ref_clk_p  W2    W3          6     LVDS 100
   =========  ====  ==========  ====  ========

Reset
-----

.. table:: Reset pins

   =======  ====  ==========  ====  ===========
   Port     Ball  Complement  Bank  Settings
   =======  ====  ==========  ====  ===========
   reset_n  AC1               8     LVCMOS33 UP
   =======  ====  ==========  ====  ===========

Left lanes
----------

.. table:: Left lanes pins

   ============  ====  ==========  ====  ========
   Port          Ball  Complement  Bank  Settings
   ============  ====  ==========  ====  ========
   lane_tx_p[0]  K2    J1          6     LVDS
   lane_rx_p[0]  K3    L3          6     LVDS 100
   lane_tx_p[1]  L2    M1          6     LVDS
   lane_rx_p[1]  K1    L1          6     LVDS 100
   lane_tx_p[2]  P4    P5          6     LVDS
   lane_rx_p[2]  P6    N4          6     LVDS 100
   lane_tx_p[3]  R4    T5          6     LVDS
   lane_rx_p[3]  R6    T4          6     LVDS 100
   lane_tx_p[4]  V4    U5          6     LVDS
   lane_rx_p[4]  U6    U4          6     LVDS 100
   lane_tx_p[5]  W4    V6          6     LVDS
   lane_rx_p[5]  W5    W6          6     LVDS 100
   lane_tx_p[6]  T3    U3          6     LVDS
   lane_rx_p[6]  R3    P3          6     LVDS 100
   ============  ====  ==========  ====  ========

Right lanes
-----------

.. table:: Right lanes pins

   =============  ====  ==========  ====  ========
   Port           Ball  Complement  Bank  Settings
   =============  ====  ==========  ====  ========
   lane_tx_p[7]   K25   J26         3     LVDS
   lane_rx_p[7]   K24   L24         3     LVDS 100
   lane_tx_p[8]   L25   M26         3     LVDS
   lane_rx_p[8]   K26   L26         3     LVDS 100
   lane_tx_p[9]   P23   P22         3     LVDS
   lane_rx_p[9]   P21   N23         3     LVDS 100
   lane_tx_p[10]  R23   T22         3     LVDS
   lane_rx_p[10]  R21   T23         3     LVDS 100
   lane_tx_p[11]  V23   U22         3     LVDS
   lane_rx_p[11]  U21   U23         3     LVDS 100
   lane_tx_p[12]  W23   V21         3     LVDS
   lane_rx_p[12]  W22   W21         3     LVDS 100
   =============  ====  ==========  ====  ========

Ethernet PHY
------------

.. table:: Ethernet PHY pins

   ============  ====  ==========  ====  ==================
   Port          Ball  Complement  Bank  Settings
   ============  ====  ==========  ====  ==================
   rgmii_rxc     A12               0     LVCMOS33 NONE
   rgmii_rxd[0]  A2                0     LVCMOS33 NONE
   rgmii_rxd[1]  A3                0     LVCMOS33 NONE
   rgmii_rxd[2]  B4                0     LVCMOS33 NONE
   rgmii_rxd[3]  A4                0     LVCMOS33 NONE
   rgmii_rx_ctl  D5                0     LVCMOS33 NONE
   rgmii_txc     C5                0     LVCMOS33 8 FAST
   rgmii_txd[0]  E6                0     LVCMOS33 8 FAST
   rgmii_txd[1]  D6                0     LVCMOS33 8 FAST
   rgmii_txd[2]  C6                0     LVCMOS33 8 FAST
   rgmii_txd[3]  B6                0     LVCMOS33 8 FAST
   rgmii_tx_ctl  A5                0     LVCMOS33 8 FAST
   phy_reset_n   A6                0     LVCMOS33 4 SLOW
   mdc           AA1               8     LVCMOS33 4 SLOW
   mdio          AB1               8     LVCMOS33 4 SLOW UP
   ============  ====  ==========  ====  ==================

Host FIFO
---------

.. table:: Host FIFO pins

   ==========  ====  ==========  ====  ====================
   Port        Ball  Complement  Bank  Settings
   ==========  ====  ==========  ====  ====================
   ft_clkout   D13               1     LVCMOS33 NONE
   ft_data[0]  AA22              4     LVCMOS33 8 FAST NONE
   ft_data[1]  AA23              4     LVCMOS33 8 FAST NONE
   ft_data[2]  AB24              4     LVCMOS33 8 FAST NONE
   ft_data[3]  AA24              4     LVCMOS33 8 FAST NONE
   ft_data[4]  AB25              4     LVCMOS33 8 FAST NONE
   ft_data[5]  AA25              4     LVCMOS33 8 FAST NONE
   ft_data[6]  AE25              4     LVCMOS33 8 FAST NONE
   ft_data[7]  AD25              4     LVCMOS33 8 FAST NONE
   ft_rxf_n    AF25              4     LVCMOS33 UP
   ft_txe_n    AE26              4     LVCMOS33 UP
   ft_rd_n     AD26              4     LVCMOS33 8 FAST
   ft_wr_n     AC26              4     LVCMOS33 8 FAST
   ft_siwu_n   AB26              4     LVCMOS33 8 FAST
   ft_oe_n     AA26              4     LVCMOS33 8 FAST
   ==========  ====  ==========  ====  ====================

SDRAM
-----

.. table:: SDRAM pins

   ============  ====  ==========  ====  ====================
   Port          Ball  Complement  Bank  Settings
   ============  ====  ==========  ====  ====================
   sdram_dq[0]   A8                0     LVCMOS33 8 FAST NONE
   sdram_dq[1]   A9                0     LVCMOS33 8 FAST NONE
   sdram_dq[2]   B8                0     LVCMOS33 8 FAST NONE
   sdram_dq[3]   C8                0     LVCMOS33 8 FAST NONE
   sdram_dq[4]   E8                0     LVCMOS33 8 FAST NONE
   sdram_dq[5]   D8                0     LVCMOS33 8 FAST NONE
   sdram_dq[6]   D9                0     LVCMOS33 8 FAST NONE
   sdram_dq[7]   C9                0     LVCMOS33 8 FAST NONE
   sdram_dqm[0]  E10               0     LVCMOS33 8 FAST
   sdram_clk     D10               0     LVCMOS33 8 FAST
   sdram_cke     C10               0     LVCMOS33 8 FAST
   sdram_cs_n    B10               0     LVCMOS33 8 FAST
   sdram_ras_n   A10               0     LVCMOS33 8 FAST
   sdram_cas_n   A11               0     LVCMOS33 8 FAST
   sdram_we_n    C11               0     LVCMOS33 8 FAST
   sdram_ba[0]   B11               0     LVCMOS33 8 FAST
   sdram_ba[1]   E11               0     LVCMOS33 8 FAST
   sdram_a[0]    D11               0     LVCMOS33 8 FAST
   sdram_a[1]    A13               0     LVCMOS33 8 FAST
   sdram_a[2]    E13               1     LVCMOS33 8 FAST
   sdram_a[3]    E14               1     LVCMOS33 8 FAST
   sdram_a[4]    D14               1     LVCMOS33 8 FAST
   sdram_a[5]    C13               1     LVCMOS33 8 FAST
   sdram_a[6]    C14               1     LVCMOS33 8 FAST
   sdram_a[7]    B13               1     LVCMOS33 8 FAST
   sdram_a[8]    B14               1     LVCMOS33 8 FAST
   sdram_a[9]    A14               1     LVCMOS33 8 FAST
   sdram_a[10]   A15               1     LVCMOS33 8 FAST
   sdram_a[11]   D16               1     LVCMOS33 8 FAST
   sdram_a[12]   E16               1     LVCMOS33 8 FAST
   sdram_dq[8]   B16               1     LVCMOS33 8 FAST NONE
   sdram_dq[9]   C16               1     LVCMOS33 8 FAST NONE
   sdram_dq[10]  A16               1     LVCMOS33 8 FAST NONE
   sdram_dq[11]  A17               1     LVCMOS33 8 FAST NONE
   sdram_dq[12]  B17               1     LVCMOS33 8 FAST NONE
   sdram_dq[13]  C17               1     LVCMOS33 8 FAST NONE
   sdram_dq[14]  D17               1     LVCMOS33 8 FAST NONE
   sdram_dq[15]  E17               1     LVCMOS33 8 FAST NONE
   sdram_dqm[1]  C18               1     LVCMOS33 8 FAST
   sdram_dq[16]  D18               1     LVCMOS33 8 FAST NONE
   sdram_dq[17]  E19               1     LVCMOS33 8 FAST NONE
   sdram_dq[18]  D19               1     LVCMOS33 8 FAST NONE
   sdram_dq[19]  C19               1     LVCMOS33 8 FAST NONE
   sdram_dq[20]  B19               1     LVCMOS33 8 FAST NONE
   sdram_dq[21]  A18               1     LVCMOS33 8 FAST NONE
   sdram_dq[22]  A19               1     LVCMOS33 8 FAST NONE
   sdram_dq[23]  A21               1     LVCMOS33 8 FAST NONE
   sdram_dqm[2]  A22               1     LVCMOS33 8 FAST
   sdram_dq[24]  B21               1     LVCMOS33 8 FAST NONE
   sdram_dq[25]  C21               1     LVCMOS33 8 FAST NONE
   sdram_dq[26]  D21               1     LVCMOS33 8 FAST NONE
   sdram_dq[27]  E21               1     LVCMOS33 8 FAST NONE
   sdram_dq[28]  C22               1     LVCMOS33 8 FAST NONE
   sdram_dq[29]  D22               1     LVCMOS33 8 FAST NONE
   sdram_dq[30]  A23               1     LVCMOS33 8 FAST NONE
   sdram_dq[31]  B23               1     LVCMOS33 8 FAST NONE
   sdram_dqm[3]  A24               1     LVCMOS33 8 FAST
   ============  ====  ==========  ====  ====================
