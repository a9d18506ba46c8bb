Units and their ports
=====================

The core RTL in ``rtl/core`` is written as chip code. It uses the library cells below for every memory, clock gate, clock divider and synchronizer, and never instantiates an ECP5 primitive. ``rtl/fpga`` maps the library cells onto the device and holds the top level ``hub_top`` with its pins, PLLs and I/O cells. Simulation of the core alone uses the behavioural cells in ``rtl/core/lib``. The FPGA build and the pin-level testbench use ``rtl/fpga/lib`` in their place.

All resets are active low, asserted asynchronously and released synchronously. A stream uses ``valid`` and ``ready``, and a word moves in every cycle in which both are high. A packet inside the core is a 68-bit word ``{type[3:0], payload[63:0]}``. Its channel is given by the stream it travels on and its sequence number exists only on the lane.

Library cells
-------------

.. table:: Library cells

   =================  ==============================================  =============================================
   Cell               Ports                                           FPGA mapping
   =================  ==============================================  =============================================
   lib_sram_sdp       clk, wr_en, wr_addr, wr_data, rd_en, rd_addr,   DP16KD, read data one cycle after rd_en
                      rd_data; parameters WIDTH, DEPTH
   lib_sram_dc        wr_clk, wr_en, wr_addr, wr_data, rd_clk,        DP16KD with two clocks
                      rd_en, rd_addr, rd_data
   lib_fifo_dc        wr_clk, wr_rst_n, wr_valid, wr_ready, wr_data,  Gray pointers, two-flop synchronizers, reset
                      wr_level; rd_clk, rd_rst_n, rd_valid,           handshake; storage in lib_sram_dc or in
                      rd_ready, rd_data, rd_level; WIDTH,             registers when RAM_STYLE is "reg"
                      DEPTH_LOG2, RAM_STYLE
   lib_sync           clk, rst_n, d, q; WIDTH, RESET_VALUE            two flip-flops per bit
   lib_reset_sync     clk, rst_in_n, rst_out_n                        asynchronous assert, two-flop release
   lib_clock_gate     clk, enable, test_enable, gclk                  gclk is clk; the gated logic also keeps the
                                                                      enable in its own code
   lib_clock_divider  clk, rst_n, clk_out, clk_en; parameter DIVIDE   clk_out is clk and clk_en pulses once every
                                                                      DIVIDE cycles; the chip view gives a divided
                                                                      clk_out and a constant clk_en
   =================  ==============================================  =============================================

Logic behind a clock gate or divider is written as ``always @(posedge gclk) if (enable)`` or ``if (clk_en)``, so it is correct in both views and no gated or divided clock reaches a flip-flop clock pin in the FPGA build. The divider's output during its own reset is free (the chip view holds ``clk_out`` low and the FPGA view holds ``clk_en`` high), so logic behind a divider must be reset together with it.

lib_fifo_dc clears both pointers when either side is reset. Each side holds ``wr_ready`` or ``rd_valid`` low from its own reset until it has seen the other side leave reset, so no transfer is accepted while either side is in reset.

Either reset clears both sides of lib_fifo_dc at once, and each side leaves reset two cycles of its own clock after both resets have ended. Whatever the FIFO held is then lost. ``wr_level`` counts the words written and not yet taken as the write side sees them, and ``rd_level`` counts the words the read side can take, including the one shown on ``rd_data``. Both levels are zero while either side is in reset. ``RAM_STYLE`` defaults to ``"block"``. With ``"reg"`` the FPGA build may place the storage in distributed RAM, which keeps the synchronous write and the registered read.

The full and empty decisions and both levels are made one cycle ahead and held in registers. Each is computed for both outcomes of the cycle's own transfer, and the handshake only selects between the two results. ``rd_valid`` and ``wr_ready`` are register outputs, so you can use either in your own logic without an adder, a pointer compare or a reset synchronizer ahead of it. ``wr_ready`` is cleared by the reset and rises at the first write-clock edge after the write side's reset synchronizer releases, and ``make test-lib`` checks on the synthesized FIFO that both outputs come straight from flip-flops. A word written shows on ``rd_valid`` and ``rd_level`` at the fourth read-clock edge after the write at the earliest, and a slot freed by a read raises ``wr_ready`` and lowers ``wr_level`` at the fourth write-clock edge after it at the earliest. ``wr_level`` counts your own write from the next write-clock edge.

A read of the address that is written in the same cycle returns undefined data from both SRAM cells, and the chip view returns unknown bits in simulation.

Lane PHY
--------

``lane_phy`` runs on the lane clock of its side (125 MHz) and connects one port's pins to its link layer. Pins are reached through a 4-bit word each way, bit 0 being the first on the wire, and an abstract delay line.

.. table:: lane_phy ports

   ==============  ===  =====  ===================================================================
   Port            Dir  Width  Meaning
   ==============  ===  =====  ===================================================================
   clk             in   1      lane clock
   rst_n           in   1      lane reset
   rx_bits         in   4      deserialized input, bit 0 received first
   tx_bits         out  4      serializer input, bit 0 sent first
   delay_step      out  1      move the input delay one tap (FPGA: DELAYF MOVE, high for one cycle)
   delay_up        out  1      direction of the step, 1 adds delay
   delay_reset     out  1      return the delay to tap 0 (FPGA: DELAYF LOADN, active high here)
   delay_limit     in   1      the delay is at either end of its range (FPGA: DELAYF CFLAG)
   tx_pkt_valid    in   1      a packet is offered
   tx_pkt          in   80     the offered packet, sequence number filled in
   tx_pkt_take     out  1      the PHY latched tx_pkt at the start of a slot
   tx_os_type      in   8      ordered-set type to send when the PHY sends a set
   tx_os_data      in   32     D0 in bits 31:24 to D3 in bits 7:0
   tx_os_urgent    in   1      send the set at the next slot ahead of any non-trigger packet
   tx_os_take      out  1      the PHY latched the ordered set
   rx_pkt_valid    out  1      one cycle: a packet with good CRC and no code error
   rx_pkt          out  80     the received packet
   rx_os_valid     out  1      one cycle: an ordered set whose inverted copy matched
   rx_os_type      out  8
   rx_os_data      out  32
   rx_error        out  1      one cycle: a slot was discarded (CRC error, code error, copy
                               mismatch or a comma out of place)
   rx_locked       out  1      eye found, slots aligned, lock not lost
   rx_tap          out  7      current delay tap, for status
   ==============  ===  =====  ===================================================================

The link layer offers its best packet and its current ordered set in every cycle and may change them in any cycle. The PHY decides at each slot start, which keeps a late trigger ahead of anything not yet started.

``lane_phy`` has one parameter, ``DELAY_LATENCY`` (0 to 3, default 1): the number of cycles from a cycle in which ``delay_step`` or ``delay_reset`` is high to the first ``rx_bits`` word sampled at the new delay. It must match the delay line and input cells in use, because the PHY times its eye probes to the exact cycle. The default is the latency of the ECP5 lane cells, and ``hub_core`` passes no value, so every lane of the hub runs with 1.

Link layer
----------

``link_layer`` holds one port's channel queues, retransmit buffers and block handshake. Its lane side runs on ``lane_clk`` with ``lane_rst_n``, the side's lane clock and reset, and connects to ``lane_phy`` by the packet, ordered-set, ``rx_error`` and ``rx_locked`` ports above with the directions reversed. Its core side runs on ``core_clk``. Channel c of a flat vector uses bits ``[c*68 +: 68]``.

.. table:: link_layer core-side ports

   =================  ===  ======  ==================================================================
   Port               Dir  Width   Meaning
   =================  ===  ======  ==================================================================
   core_clk           in   1
   core_rst_n         in   1
   core_rx_valid      out  3       per channel, a received packet is waiting
   core_rx_ready      in   3
   core_rx_data       out  3*68
   core_rx_block_end  out  1       readout channel: this packet is the last of its block
   core_rx_block_bad  out  1       readout channel: the block's EOB checksum or count failed, set
                                   only on the last packet, together with core_rx_block_end
   core_tx_valid      in   3       per channel, a packet to send
   core_tx_ready      out  3
   core_tx_data       in   3*68
   core_port_up       out  1       the link is up (start-up exchange complete)
   core_port_restart  out  1       one cycle: the link came up with a new session, transfers in
                                   flight on it were lost
   =================  ===  ======  ==================================================================

Parameter ``READOUT_DEPTH_LOG2`` sets the readout receive queue, 9 (512 packets, four blocks) on downstream ports and 8 (256 packets, two blocks) on the uplink. The receiver acknowledges a block only while room for a whole block of 128 packets remains after it, so no queue may be shorter than two blocks. The link layer inserts EOB on the readout channel after 128 packets or after a TRM, and waits for the ACK before it sends the next block.

Crossbar
--------

``crossbar`` runs on ``core_clk``. It connects to all thirteen link layers' core sides (ports in bits ``[p*3+c]``), broadcasts requests from the uplink to the active downstream ports, merges their replies for the trigger and slow-control channels, and passes the readout request to the sub-event builder. The readout data of ports 1 to 12 goes to the builder directly.

.. table:: crossbar to sub-event builder

   ===============  ===  =====  ====================================================================
   Port             Dir  Width  Meaning
   ===============  ===  =====  ====================================================================
   readout_start    out  1      one cycle: a readout request was broadcast
   readout_number   out  16     its trigger number
   readout_type     out  8      its readout type (HDR bits 31:24)
   readout_ports    out  12     ports 1 to 12 that received it
   readout_done     in   1      one cycle: the sub-event is closed
   readout_missing  in   12     ports that gave no complete transfer
   readout_status   in   16     status bits for the uplink's status transfer
   active_ports     out  12     the active-port mask
   ===============  ===  =====  ====================================================================

Sub-event builder to gigabit port
---------------------------------

.. table:: event stream (core_clk)

   ===========  ===  =====  ==========================================================================
   Port         Dir  Width  Meaning
   ===========  ===  =====  ==========================================================================
   event_valid  out  1
   event_ready  in   1
   event_data   out  64     sub-event words in order
   event_last   out  1      the last word of a sub-event (trailer 1)
   event_late   out  1      the sub-event carries late data, stable for the whole sub-event
   event_seq    out  32     sub-event sequence number, stable for the whole sub-event
   ===========  ===  =====  ==========================================================================

The register block drives the configuration of ``gbe_port`` and reads its status, all in ``core_clk``.

.. table:: gbe_port configuration and status (core_clk)

   =======================  ===  =====  ==========================================================
   Port                     Dir  Width  Meaning
   =======================  ===  =====  ==========================================================
   config_source_mac        in   48     the hub's MAC address
   config_source_ip         in   32     the hub's IPv4 address, answered by ARP
   config_source_port       in   16     UDP source port
   config_destination_mac   in   48     event-builder MAC address
   config_destination_ip    in   32     event-builder IPv4 address
   config_destination_port  in   16     UDP destination port
   config_enable            in   1      send datagrams and ARP replies
   status_frames_sent       out  32     datagram frames sent
   status_pause_frames      out  32     PAUSE frames received
   status_fcs_errors        out  32     received frames dropped for a bad FCS, RX_ER or a short length
   status_arp_replies       out  32     ARP replies sent
   =======================  ===  =====  ==========================================================

``gbe_port`` takes this stream through a dual-clock FIFO into ``gbe_tx_clk``, cuts it into datagrams, and drives RGMII through the I/O cells as rising-edge and falling-edge nibbles (``rgmii_txd_rise``, ``rgmii_txd_fall``, ``rgmii_tx_ctl_rise``, ``rgmii_tx_ctl_fall``, and the same names with ``rx`` on ``gbe_rx_clk``). Its receive side checks the FCS, answers ARP requests for the hub's IP address, and obeys PAUSE frames, which are the event builder's back-pressure.

Host bridge
-----------

``host_bridge`` connects the FT232H synchronous FIFO to the crossbar's host request and reply streams. Its pin side runs on ``host_clk`` (the FT232H CLKOUT) with ``host_rst_n``, and its crossbar side on ``core_clk`` with ``core_rst_n``. ``hub_top`` instantiates it between the pins and ``hub_core``. Its behaviour, parameters and timing are given in :doc:`host`.

.. table:: host_bridge ports

   ====================  ===  =====  ==========================================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ==========================================================
   host_clk              in   1      FT232H CLKOUT
   host_rst_n            in   1      host reset
   ft_data_in            in   8      data bus as received
   ft_data_out           out  8      data bus to drive
   ft_data_out_enable    out  1      drive ``ft_data_out``
   ft_rxf_n              in   1
   ft_txe_n              in   1
   ft_rd_n               out  1
   ft_wr_n               out  1
   ft_oe_n               out  1
   ft_siwu_n             out  1
   core_clk              in   1
   core_rst_n            in   1
   host_request_valid    out  1      to ``host_request_valid`` of ``hub_core``
   host_request_ready    in   1
   host_request_data     out  68
   host_reply_valid      in   1      from ``host_reply_valid`` of ``hub_core``
   host_reply_ready      out  1
   host_reply_data       in   68
   ====================  ===  =====  ==========================================================

Trace unit
----------

``trace_tap`` runs on the lane clock of its side and takes the receive streams of that side's PHYs (``rx_pkt_valid``, ``rx_pkt``, ``rx_error``, port p of the side in bits ``[80*p +: 80]`` and ``[p]``). The left tap (parameters ``FIRST_PORT`` 0, ``PORTS`` 7, ``TIME_SOURCE`` 1) holds the time base, and the right tap (7, 6, 0) takes it. Each tap ends in its own 512-record dual-clock FIFO into ``sdram_clk``. ``trace_capture`` runs on ``sdram_clk``, merges both sides, holds the trace registers and contains ``sdram_ctrl`` (see :doc:`sdram`).

.. table:: trace_tap ports

   =======================  ===  =====  ==============================================================
   Port                     Dir  Width  Meaning
   =======================  ===  =====  ==============================================================
   clk, rst_n               in   1      lane clock and reset of the side
   rx_pkt_valid             in   PORTS  as ``lane_phy``, per port of the side
   rx_pkt                   in   80*P
   rx_error                 in   PORTS
   time_gray                out  32     time base in Gray code (left tap)
   time_running             out  1      the time base is counting (left tap)
   time_gray_in             in   32     ``time_gray`` of the left tap (right tap)
   time_running_in          in   1      ``time_running`` of the left tap (right tap)
   settings_enable          in   1      capture running, from ``trace_capture``
   settings_selectors       in   15     selector s in bits ``[5*s +: 5]``, {enable, port}
   settings_trigger_any     in   1
   settings_trigger_number  in   16
   sdram_clk, sdram_rst_n   in   1      read side of the record FIFO
   record_valid             out  1      a record for ``trace_capture``, in sdram_clk
   record_ready             in   1
   record_data              out  142    {lost count[11:0], trigger candidate, chosen, record[127:0]}
   record_level             out  10     records in the FIFO as the write side sees them
   =======================  ===  =====  ==============================================================

.. table:: trace_capture ports

   ==========================  ===  =====  ===========================================================
   Port                        Dir  Width  Meaning
   ==========================  ===  =====  ===========================================================
   sdram_clk, sdram_rst_n      in   1
   left_valid, left_ready,     --   --     records of the left tap (``record_*``)
   left_data
   right_valid, right_ready,   --   --     records of the right tap
   right_data
   settings_*                  out  --     to both taps, see above
   core_clk, core_rst_n        in   1      register port clock and reset
   register_request_valid      in   1      one access at a time, the next only after the reply
   register_request_ready      out  1
   register_request_write      in   1
   register_request_address    in   4      register address minus 0x0100
   register_request_data       in   32
   register_reply_valid        out  1
   register_reply_ready        in   1
   register_reply_data         out  32     read data, or the data written
   register_reply_status       out  2      bit 0 unknown address, bit 1 write to a read-only register
   sdram_*                     --   --     the pins of ``sdram_ctrl``, see :doc:`sdram`
   ==========================  ===  =====  ===========================================================

Hub core and top level
----------------------

``hub_core`` instantiates the thirteen lane PHYs and link layers, the crossbar, the sub-event builder, the gigabit port and the trace unit (``trace_left`` and ``trace_right`` taps, and ``trace`` with its SDRAM controller ``trace.memory``). Ports 0 to 6 run on ``lane_clk[0]`` (left side) and ports 7 to 12 on ``lane_clk[1]`` (right side). Lane port p uses ``lane_rx_bits[4*p +: 4]`` and the same slice of the other lane vectors. ``hub_top`` adds the pins, the PLLs, each side's ECLKSYNCB and CLKDIVF, DELAYF with IDDRX2F and ODDRX2F on every lane, ODDRX1F and IDDRX1F on RGMII, the reset synchronizers and an output register in the I/O cell of every output.

``hub_core`` also holds the slow-control endpoint ``sc_endpoint``, which drives the configuration of the other units and the domain reset requests. Every bus below without a clock of its own runs on ``core_clk``.

.. table:: hub_core ports

   ==================  ===  =====  ========================================================================
   Port                Dir  Width  Meaning
   ==================  ===  =====  ========================================================================
   lane_clk            in   2      lane clock of the left (0) and right (1) side
   lane_rst_n          in   2      lane reset of each side
   core_clk            in   1
   core_rst_n          in   1      core reset, from the pin, the core PLL lock or a register request
   core_hard_rst_n     in   1      core reset from the pin and the core PLL lock only
   gbe_tx_clk          in   1      Ethernet transmit clock
   gbe_tx_rst_n        in   1
   gbe_rx_clk          in   1      Ethernet receive clock
   gbe_rx_rst_n        in   1
   sdram_clk           in   1      SDRAM controller clock (100 MHz)
   sdram_rst_n         in   1
   lane_rx_bits        in   52     deserialized input of every port. A word sampled at the new tap
                                   arrives one lane cycle after ``lane_delay_step`` or
                                   ``lane_delay_reset`` is high (``DELAY_LATENCY`` 1).
   lane_tx_bits        out  52     serializer input of every port
   lane_delay_step     out  13     per port, as ``delay_step`` of ``lane_phy``
   lane_delay_up       out  13
   lane_delay_reset    out  13
   lane_delay_limit    in   13
   rgmii_txd_rise      out  4      RGMII nibbles on ``gbe_tx_clk`` and ``gbe_rx_clk``, as in ``gbe_port``
   rgmii_txd_fall      out  4
   rgmii_tx_ctl_rise   out  1
   rgmii_tx_ctl_fall   out  1
   rgmii_rxd_rise      in   4
   rgmii_rxd_fall      in   4
   rgmii_rx_ctl_rise   in   1
   rgmii_rx_ctl_fall   in   1
   host_request_valid  in   1      slow-control packets from the host bridge
   host_request_ready  out  1
   host_request_data   in   68
   host_reply_valid    out  1      slow-control replies to the host bridge
   host_reply_ready    in   1
   host_reply_data     out  68
   sdram_cke           out  1      SDRAM command and address on ``sdram_clk``, as in :doc:`sdram`
   sdram_cs_n          out  1
   sdram_ras_n         out  1
   sdram_cas_n         out  1
   sdram_we_n          out  1
   sdram_ba            out  2
   sdram_a             out  13
   sdram_dqm           out  4
   sdram_dq_out        out  32     SDRAM write data, driven while ``sdram_dq_enable`` is high
   sdram_dq_enable     out  1
   sdram_dq_in         in   32     SDRAM read data from the input registers
   soft_reset          out  7      domain reset requests: left lane, right lane, core, GbE transmit,
                                   GbE receive, SDRAM and host, in bits 0 to 6
   ==================  ===  =====  ========================================================================

