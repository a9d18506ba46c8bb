External interface
==================

The hub is seen from outside through its thirteen lanes and the reference clock on the 2.5 V side banks, and through a reset input and the SDRAM, gigabit Ethernet and USB FIFO interfaces on the 3.3 V banks. The ball of each signal is given in :doc:`pins`, and the register map in :doc:`registers`.

Pins
----

All signals whose names end in ``_n`` are active low. A differential pair is named by its true ball, and the complement ball carries the inverse. Every output is registered in its I/O cell.

.. table:: Lanes, clock and reset

   =================  ===  ======  ===========  ===============================================================
   Signal             Dir  Width   Standard     Use
   =================  ===  ======  ===========  ===============================================================
   lane_rx_p          in   13      LVDS 2.5 V   receive pair of ports 0 to 12, 500 Mb/s 8b/10b, bit a of each
                                                code group first
   lane_tx_p          out  13      LVDS 2.5 V   transmit pair of ports 0 to 12
   ref_clk_p          in   1       LVDS 2.5 V   125 MHz reference, the clock of every lane's far end as well
   reset_n            in   1       LVCMOS33     resets every domain of the hub, with a pull-up
   =================  ===  ======  ===========  ===============================================================

Port 0 is the uplink and ports 1 to 12 lead to front ends. Ports 0 to 6 sit on the left side and ports 7 to 12 on the right. A far end must be clocked from the same 125 MHz reference, because the lanes have no clock compensation. The format on the lanes is given in :doc:`formats` and the link behaviour in :doc:`link` and :doc:`phy`.

.. table:: Gigabit Ethernet PHY

   =================  ===  ======  ===========  ===============================================================
   Signal             Dir  Width   Standard     Use
   =================  ===  ======  ===========  ===============================================================
   rgmii_txc          out  1       LVCMOS33     125 MHz transmit clock, 90 degrees after the data
   rgmii_txd          out  4       LVCMOS33     transmit data, both edges
   rgmii_tx_ctl       out  1       LVCMOS33     transmit enable and error, both edges
   rgmii_rxc          in   1       LVCMOS33     125 MHz receive clock, on a PCLK pin
   rgmii_rxd          in   4       LVCMOS33     receive data, both edges
   rgmii_rx_ctl       in   1       LVCMOS33     receive valid and error, both edges
   mdc                out  1       LVCMOS33     management clock
   mdio               io   1       LVCMOS33     management data, with a pull-up
   phy_reset_n        out  1       LVCMOS33     PHY reset
   =================  ===  ======  ===========  ===============================================================

The hub sends its transmit data with the clock already delayed by 2 ns, and it expects the PHY to delay the receive clock by 2 ns against the receive data. Only 1000 Mb/s full duplex is supported.

.. table:: SDRAM

   =================  ===  ======  ===========  ===============================================================
   Signal             Dir  Width   Standard     Use
   =================  ===  ======  ===========  ===============================================================
   sdram_clk          out  1       LVCMOS33     100 MHz, phase-shifted copy of the controller clock
   sdram_cke          out  1       LVCMOS33     clock enable
   sdram_cs_n         out  1       LVCMOS33     chip select
   sdram_ras_n        out  1       LVCMOS33     row strobe
   sdram_cas_n        out  1       LVCMOS33     column strobe
   sdram_we_n         out  1       LVCMOS33     write enable
   sdram_ba           out  2       LVCMOS33     bank address
   sdram_a            out  13      LVCMOS33     row and column address
   sdram_dq           io   32      LVCMOS33     data
   sdram_dqm          out  4       LVCMOS33     byte masks
   =================  ===  ======  ===========  ===============================================================

The SDRAM is a 32-bit single data rate part of four banks with 8192 rows of 512 columns, used only by the trace unit (see :doc:`trace`). Its assumed timing is listed in :doc:`sdram`.

Every SDRAM output leaves from an I/O register on ``sdram_clk``, and ``sdram_clk`` at the pin is 5 ns later than that clock (three VCO steps of the core PLL). A command or data word therefore changes about half a period before the pin clock edge that takes it. The hub reads ``sdram_dq`` with an I/O register on the internal clock, and takes the first word of a read on the internal edge CAS latency plus one cycles after the edge that launched the READ. From configuration and throughout an SDRAM reset, CKE is low, the part is deselected with a NOP command, the masks are high and DQ is released. After the reset ends, the controller raises CKE and runs the power-up sequence of :doc:`sdram` (100 us of NOP, precharge all, two auto refreshes, mode register with burst length 4, sequential, CAS latency 2), refreshes every 7.6 us from then on, and from the end of that sequence drives DQ at all times except from a READ until its four words are in. Nothing but this sequence and refresh reaches the part until you start a capture or read a record back.

.. table:: FT232H synchronous 245 FIFO

   =================  ===  ======  ===========  ===============================================================
   Signal             Dir  Width   Standard     Use
   =================  ===  ======  ===========  ===============================================================
   ft_clkout          in   1       LVCMOS33     60 MHz clock from the FT232H CLKOUT, on a PCLK pin
   ft_data            io   8       LVCMOS33     data
   ft_rxf_n           in   1       LVCMOS33     the host has written a byte that the hub can read
   ft_txe_n           in   1       LVCMOS33     the hub can write a byte to the host
   ft_rd_n            out  1       LVCMOS33     read strobe
   ft_wr_n            out  1       LVCMOS33     write strobe
   ft_oe_n            out  1       LVCMOS33     data output enable of the FT232H
   ft_siwu_n          out  1       LVCMOS33     send the bytes written so far to the host at once
   =================  ===  ======  ===========  ===============================================================

Host port
---------

The host reaches the slow-control channel through the FIFO, so it can reach the hub's own registers and any node's registers by network address, group and broadcast addresses included, just as the uplink does. It writes a request as the packets of one slow-control transfer (HDR, one DAT per register access, TRM), each packet as 10 bytes with the header first and every field most significant byte first. The channel and sequence fields of the header are ignored. The hub answers with the packets of the merged reply in the same form, with channel 2 and sequence number 0 in every header, and pulses ft_siwu_n low for one clock cycle after the last byte of the reply's TRM so that the host gets it without waiting for the FT232H's buffer to fill. The host must wait for the reply before it sends its next request.

The bridge drops a packet whose type is not HDR, DAT or TRM. Packets have no frame marker, so the bridge counts bytes from its reset on. When a packet is incomplete and no byte arrives for 65,536 cycles of ft_clkout (1.09 ms), its bytes are dropped, and the next byte starts a new packet. A host that has lost count of its bytes therefore pauses for longer than that and sends the request again.

.. table:: Host port when a reset meets a request

   ==========================================  ==================================================================
   Event                                       Outcome
   ==========================================  ==================================================================
   host reset before the core takes the HDR    the request is lost, and no reply comes
   host reset after the core took the HDR and  the bridge closes the request with a TRM of its own (source 0, the
   before the TRM                              request's number, status and checksum 0). The accesses taken before
                                               the reset are carried out, and the reply is discarded.
   host reset after the core took the TRM      the reply, and any part of it not yet sent, is discarded
   host reset that cut a request, a packet or  the bridge reads the rest of the request at once and drops every
   a byte on its way from the FT232H           byte until the FT232H has held no byte for 512 cycles of
                                               ft_clkout (8.5 us). The next byte starts a packet.
   core reset                                  the request in progress and its reply are lost. Bytes of a packet
                                               are still counted, so alignment is kept. A reply packet that was
                                               on its way can reach the host ahead of the next reply, so the host
                                               matches replies to requests by transfer number.
   ==========================================  ==================================================================

The FT232H pins are registered in their I/O cells on ``ft_clkout``: the strobes and the data leave from output registers, the data output enable is registered too, and RXF#, TXE# and the data are taken by input registers behind the zero-hold input delay. The bus sequence with these two register stages (``PIN_STAGES`` 2) is given in :doc:`host`. The strobes are high and the data bus is released from configuration and throughout a host reset, even while ``ft_clkout`` is stopped. The bridge drives ``ft_data`` only while ``ft_oe_n`` is high, and it leaves at least two whole cycles between either side releasing the bus and the other side driving it.

After a host reset the host purges the FT232H's buffers, waits at least 10 us and sends its next request whole. A request that reaches the bridge sooner can be dropped whole, and then no reply comes. A request that writes bit 6 of SOFT_RESET gets no reply, because the reset that it starts discards the reply, so the host takes these steps once it stops waiting for that reply. A reply that the host does not read waits in the bridge's 512-packet queue. When the queue is full, the crossbar's slow-control path waits too, and uplink requests wait with it.

Ethernet port
-------------

The hub sends each sub-event as one or more UDP datagrams in the format given in :doc:`formats`, from the hub's own MAC address, IP address and UDP port to the destination MAC address, IP address and UDP port held in registers. It sends frames, ARP replies included, only while bit 0 of ETHERNET_CONTROL (0x0048) is set. The bit is 0 after reset, so nothing is sent with the default settings. A test, or the host that sets the hub up, must write 0x00000001 to 0x0048 of the hub before it expects a datagram, and a core reset clears the bit again. While the bit is 0, sub-events are held in the hub, and readout stalls once its queues are full.

.. table:: What the Ethernet port answers

   =========================================  ==================================================================
   Received frame                             Outcome
   =========================================  ==================================================================
   ARP request for the hub's IP address       ARP reply, sent at the next frame boundary ahead of any datagram.
                                              While the Ethernet enable is 0 no reply is sent, and the last
                                              request received is answered once the enable is set.
   PAUSE frame                                no frame starts until the pause time has run out. A frame already
                                              on the wire is finished. A new PAUSE frame replaces the time left.
   frame with a bad FCS                       ignored and counted
   any other frame                            ignored
   =========================================  ==================================================================

The hub answers no other protocol, ICMP included.

Registers
---------

The hub's 16-bit register space is reached from the uplink or the host by a slow-control request to the hub's address, a group address that includes the hub, or 0xFFFF (see :doc:`overview`). Every register, its reset value and its access type are listed in :doc:`registers`.

Contention
----------

The table below gives the outcome wherever two requests can meet on one address or resource. Where it says that the order is free, either order can happen, and a test must accept both.

.. list-table:: Outcome when requests meet
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - slow-control requests from the uplink and from the host
     - The hub serves one request at a time, and the other waits in its queue until the merged reply of the first is sent. Each master's requests are served in the order sent. The order between the two masters is free.
   * - a slow-control or readout request from the uplink, and the uplink's drop before the request's TRM
     - The hub ends the request toward every port it went to with the closing TRM given in :doc:`formats`, and drops whatever of the request arrives later. A request of the other master is then served as soon as the cut request's merge has closed, and the uplink's first request after it rejoins gets its own reply.
   * - a transfer toward a far end, and that port's drop or disable before the transfer's TRM
     - The far end receives the packets that its link layer held when the port left, then the closing TRM. After a restart the far end's new session receives nothing of the transfer, except that one packet which the crossbar offered to the port in the cycles before it saw the restart can pass into the new session (a DAT, the transfer's TRM, or its HDR followed by the closing TRM, see the Known limits of :doc:`core_units`). This holds for requests sent down to a front end and for replies sent up to the uplink.
   * - a trigger and a readout replay on one downstream lane
     - The trigger goes first by channel priority, and the replay resumes in the next slot.
   * - a trigger and an ordered set that is due
     - The trigger takes the slot, and the ordered set follows in the next slot.
   * - a trigger and a readout request from the uplink in the same core cycle
     - Both are forwarded. On every downstream lane the trigger goes first.
   * - a readout request while the previous sub-event is still open
     - The request waits in the uplink's readout queue and is forwarded when the sub-event closes.
   * - a reply to a broadcast from a port that is being dropped
     - The port is removed from the merge. A reply that the merge took before the removal counts. A reply after the removal is discarded by the merge rule and counted.
   * - a late reply that carries an old number
     - The merge discards it and counts it, and never takes it as the answer to the open request.
   * - a busy-release reply and the expiry of TRIGGER_TIMEOUT in the same core cycle
     - The reply is taken, so its port is not missing and its status counts. The merge counts as closed by the time-out in TRIGGER_TIMEOUTS.
   * - a trace register access and an SDRAM reset
     - An access in flight when the SDRAM domain is reset is answered with zero and status 0. The next access waits until both sides of the register path are out of reset, and a readback waits for the controller's power-up sequence.
   * - host readback of the SDRAM during capture
     - Capture has priority, and the readback is served between capture writes. A readback of a record that capture is overwriting returns either the whole old record or the whole new one, and which of the two is free.
   * - a write to the trace settings while a capture runs
     - The settings stay unchanged, and a sticky status bit records the refused write.
   * - a write that stops the capture and a capture trigger
     - The order is free. If the trigger was taken first, the post-trigger window is cut short and the status shows both the trigger and the stop. Otherwise the status shows the stop alone and no trigger record is written.
   * - a register write and a hardware update of the same register in one cycle (status counters)
     - The order is free.
   * - an ARP reply and a datagram on the Ethernet transmit side
     - The ARP reply goes first at the next frame boundary.
   * - a request for a domain reset and a transfer through that domain
     - The transfer is lost as described in :doc:`clocks_resets`. A write that resets the core gets no reply.
