Pins and banks
==============

The hub's pins follow the board: lanes and the reference clock on the left and right sides at 2.5 V, and memory, Ethernet and host on the top and bottom at 3.3 V. The table below and ``constraints/hub_top.lpf`` are written by ``flow/pinplan.py`` from the Trellis I/O database, and the script stops if a ball is in the wrong bank, is not the true side of a pair, or is a configuration pin. To change a pin, you edit the plan in the script and run ``python3 flow/pinplan.py``, never the generated files.

.. table:: Banks

   ====  =====  =====  ====  ============
   Bank  VCCIO  Balls  Used  Interfaces
   ====  =====  =====  ====  ============
   0     3.3 V  32     32    rgmii, sdram
   1     3.3 V  40     40    host, sdram
   2     2.5 V  32     0     spare
   3     2.5 V  48     24    lane
   4     3.3 V  14     14    sdram
   6     2.5 V  48     30    clock, lane
   7     2.5 V  32     0     spare
   8     3.3 V  13     2     reset, sdram
   ====  =====  =====  ====  ============

Each lane is one LVDS pair per direction. Transmit pairs are A/B pairs, which have the true LVDS driver, and receive pairs are the C/D pairs of the same row. Every left-side lane sits in bank 6 and every right-side lane in bank 3, so one edge clock per side reaches all of its gearing cells. The reference clock enters on the lower-left PLL input pair. A differential port is named by its true ball, and the complement ball follows it.

The top and bottom need one ball more than banks 0, 1 and 4 hold, so ``sdram_cke``, the SDRAM signal that changes least often, is placed in bank 8 on a ball that configuration leaves free. The reset input is placed there too. The flash keeps its chip select, data and hold balls.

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
   ref_clk_p  W2    W3          6     LVDS
   =========  ====  ==========  ====  ========

Reset
-----

.. table:: Reset pins

   =======  ====  ==========  ====  ===========
   Port     Ball  Complement  Bank  Settings
   =======  ====  ==========  ====  ===========
   reset_n  AB1               8     LVCMOS33 UP
   =======  ====  ==========  ====  ===========

Left lanes
----------

.. table:: Left lanes pins

   ============  ====  ==========  ====  ========
   Port          Ball  Complement  Bank  Settings
   ============  ====  ==========  ====  ========
   lane_tx_p[0]  K2    J1          6     LVDS
   lane_rx_p[0]  K3    L3          6     LVDS
   lane_tx_p[1]  L2    M1          6     LVDS
   lane_rx_p[1]  K1    L1          6     LVDS
   lane_tx_p[2]  P4    P5          6     LVDS
   lane_rx_p[2]  P6    N4          6     LVDS
   lane_tx_p[3]  R4    T5          6     LVDS
   lane_rx_p[3]  R6    T4          6     LVDS
   lane_tx_p[4]  V4    U5          6     LVDS
   lane_rx_p[4]  U6    U4          6     LVDS
   lane_tx_p[5]  W4    V6          6     LVDS
   lane_rx_p[5]  W5    W6          6     LVDS
   lane_tx_p[6]  T3    U3          6     LVDS
   lane_rx_p[6]  R3    P3          6     LVDS
   ============  ====  ==========  ====  ========

Right lanes
-----------

.. table:: Right lanes pins

   =============  ====  ==========  ====  ========
   Port           Ball  Complement  Bank  Settings
   =============  ====  ==========  ====  ========
   lane_tx_p[7]   K25   J26         3     LVDS
   lane_rx_p[7]   K24   L24         3     LVDS
   lane_tx_p[8]   L25   M26         3     LVDS
   lane_rx_p[8]   K26   L26         3     LVDS
   lane_tx_p[9]   P23   P22         3     LVDS
   lane_rx_p[9]   P21   N23         3     LVDS
   lane_tx_p[10]  R23   T22         3     LVDS
   lane_rx_p[10]  R21   T23         3     LVDS
   lane_tx_p[11]  V23   U22         3     LVDS
   lane_rx_p[11]  U21   U23         3     LVDS
   lane_tx_p[12]  W23   V21         3     LVDS
   lane_rx_p[12]  W22   W21         3     LVDS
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
   mdc           A6                0     LVCMOS33 4 SLOW
   phy_reset_n   A8                0     LVCMOS33 4 SLOW
   mdio          A9                0     LVCMOS33 4 SLOW UP
   ============  ====  ==========  ====  ==================

Host FIFO
---------

.. table:: Host FIFO pins

   ==========  ====  ==========  ====  ====================
   Port        Ball  Complement  Bank  Settings
   ==========  ====  ==========  ====  ====================
   ft_clkout   D13               1     LVCMOS33 NONE
   ft_rxf_n    E13               1     LVCMOS33 UP
   ft_txe_n    E14               1     LVCMOS33 UP
   ft_rd_n     D14               1     LVCMOS33 8 FAST
   ft_wr_n     C13               1     LVCMOS33 8 FAST
   ft_oe_n     C14               1     LVCMOS33 8 FAST
   ft_siwu_n   B13               1     LVCMOS33 8 FAST
   ft_data[0]  B14               1     LVCMOS33 8 FAST NONE
   ft_data[1]  A14               1     LVCMOS33 8 FAST NONE
   ft_data[2]  A15               1     LVCMOS33 8 FAST NONE
   ft_data[3]  D16               1     LVCMOS33 8 FAST NONE
   ft_data[4]  E16               1     LVCMOS33 8 FAST NONE
   ft_data[5]  B16               1     LVCMOS33 8 FAST NONE
   ft_data[6]  C16               1     LVCMOS33 8 FAST NONE
   ft_data[7]  A16               1     LVCMOS33 8 FAST NONE
   ==========  ====  ==========  ====  ====================

SDRAM
-----

.. table:: SDRAM pins

   ============  ====  ==========  ====  ====================
   Port          Ball  Complement  Bank  Settings
   ============  ====  ==========  ====  ====================
   sdram_clk     B8                0     LVCMOS33 8 FAST
   sdram_dqm[0]  C8                0     LVCMOS33 8 FAST
   sdram_dqm[1]  E8                0     LVCMOS33 8 FAST
   sdram_dqm[2]  D8                0     LVCMOS33 8 FAST
   sdram_dqm[3]  D9                0     LVCMOS33 8 FAST
   sdram_dq[0]   C9                0     LVCMOS33 8 FAST NONE
   sdram_dq[1]   E10               0     LVCMOS33 8 FAST NONE
   sdram_dq[2]   D10               0     LVCMOS33 8 FAST NONE
   sdram_dq[3]   C10               0     LVCMOS33 8 FAST NONE
   sdram_dq[4]   B10               0     LVCMOS33 8 FAST NONE
   sdram_dq[5]   A10               0     LVCMOS33 8 FAST NONE
   sdram_dq[6]   A11               0     LVCMOS33 8 FAST NONE
   sdram_dq[7]   C11               0     LVCMOS33 8 FAST NONE
   sdram_dq[8]   B11               0     LVCMOS33 8 FAST NONE
   sdram_dq[9]   E11               0     LVCMOS33 8 FAST NONE
   sdram_dq[10]  D11               0     LVCMOS33 8 FAST NONE
   sdram_dq[11]  A13               0     LVCMOS33 8 FAST NONE
   sdram_dq[12]  A17               1     LVCMOS33 8 FAST NONE
   sdram_dq[13]  B17               1     LVCMOS33 8 FAST NONE
   sdram_dq[14]  C17               1     LVCMOS33 8 FAST NONE
   sdram_dq[15]  D17               1     LVCMOS33 8 FAST NONE
   sdram_dq[16]  E17               1     LVCMOS33 8 FAST NONE
   sdram_dq[17]  C18               1     LVCMOS33 8 FAST NONE
   sdram_dq[18]  D18               1     LVCMOS33 8 FAST NONE
   sdram_dq[19]  E19               1     LVCMOS33 8 FAST NONE
   sdram_dq[20]  D19               1     LVCMOS33 8 FAST NONE
   sdram_dq[21]  C19               1     LVCMOS33 8 FAST NONE
   sdram_dq[22]  B19               1     LVCMOS33 8 FAST NONE
   sdram_dq[23]  A18               1     LVCMOS33 8 FAST NONE
   sdram_dq[24]  A19               1     LVCMOS33 8 FAST NONE
   sdram_dq[25]  A21               1     LVCMOS33 8 FAST NONE
   sdram_dq[26]  A22               1     LVCMOS33 8 FAST NONE
   sdram_dq[27]  B21               1     LVCMOS33 8 FAST NONE
   sdram_dq[28]  C21               1     LVCMOS33 8 FAST NONE
   sdram_dq[29]  D21               1     LVCMOS33 8 FAST NONE
   sdram_dq[30]  E21               1     LVCMOS33 8 FAST NONE
   sdram_dq[31]  C22               1     LVCMOS33 8 FAST NONE
   sdram_a[0]    AA22              4     LVCMOS33 8 FAST
   sdram_a[1]    AA23              4     LVCMOS33 8 FAST
   sdram_a[2]    AB24              4     LVCMOS33 8 FAST
   sdram_a[3]    AA24              4     LVCMOS33 8 FAST
   sdram_a[4]    AB25              4     LVCMOS33 8 FAST
   sdram_a[5]    AA25              4     LVCMOS33 8 FAST
   sdram_a[6]    AE25              4     LVCMOS33 8 FAST
   sdram_a[7]    AD25              4     LVCMOS33 8 FAST
   sdram_a[8]    AF25              4     LVCMOS33 8 FAST
   sdram_a[9]    AE26              4     LVCMOS33 8 FAST
   sdram_a[10]   AD26              4     LVCMOS33 8 FAST
   sdram_a[11]   AC26              4     LVCMOS33 8 FAST
   sdram_a[12]   AB26              4     LVCMOS33 8 FAST
   sdram_ba[0]   AA26              4     LVCMOS33 8 FAST
   sdram_ba[1]   D22               1     LVCMOS33 8 FAST
   sdram_cs_n    A23               1     LVCMOS33 8 FAST
   sdram_ras_n   B23               1     LVCMOS33 8 FAST
   sdram_cas_n   A24               1     LVCMOS33 8 FAST
   sdram_we_n    A25               1     LVCMOS33 8 FAST
   sdram_cke     AA1               8     LVCMOS33 8 FAST
   ============  ====  ==========  ====  ====================
