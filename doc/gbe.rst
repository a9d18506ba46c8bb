Gigabit event-builder port
==========================

``gbe_port`` sends every sub-event from the sub-event builder to the event-builder computer as UDP datagrams over gigabit Ethernet, through an RGMII PHY. It answers ARP requests for its own IP address and obeys PAUSE frames, which are how the event-builder computer slows the hub down. Outside a reset it drops no data. When the line is held, the port stops taking words from the event stream.

The port has three clock domains. The event stream, the configuration and the status counters are on ``core_clk`` (60 MHz). The transmit path runs on ``gbe_tx_clk`` (125 MHz) and the receive path on ``gbe_rx_clk`` (125 MHz, from the PHY's RXC). A dual-clock FIFO of 512 words of 66 bits carries the sub-events from ``core_clk`` into ``gbe_tx_clk``. Ahead of every sub-event the port writes a start word with the sequence number and the late flag, and the two extra bits mark start, data and last words. The framer cuts the sub-events into datagrams and buffers each one whole in one of four 183-word slots, because the IPv4 and UDP lengths are sent before the data. The MAC sends one buffered datagram while the framer fills the others. Four slots are used rather than two so that a short last fragment does not leave the line idle while the next full datagram is still being written. With two slots the testbench saw a gap after every 184-word sub-event.

The FIFO takes two block RAMs and the four slots (1024 words of 64 bits) take four, six of the eight allowed.

.. table:: Submodules

   =================  ===========  ==================================================================
   Module             Clock        Contents
   =================  ===========  ==================================================================
   gbe_port           all          start-word insertion, bridge FIFO, crossings, status counters
   gbe_framer         gbe_tx_clk   datagram slots in block RAM, Ethernet, IPv4 and UDP header
   gbe_arp            gbe_tx_clk   ARP reply source
   gbe_mac_tx         gbe_tx_clk   arbitration, PAUSE timer, preamble, padding, FCS, gap, RGMII out
   gbe_mac_rx         gbe_rx_clk   RGMII in, SFD search, FCS check, ARP and PAUSE decoding
   gbe_crc32          --           CRC-32 of one byte
   gbe_config_sync    two          toggle handshake for the configuration
   gbe_event_cross    two          event count crossing in Gray code
   =================  ===========  ==================================================================

Ports
-----

The event stream follows the unit port list. The configuration inputs come from the register block and may change at any time. The port copies them whole into ``gbe_tx_clk`` between two frames, so a frame never mixes old and new fields.

.. table:: gbe_port ports besides the event stream

   =======================  ===  =====  ============================================================
   Port                     Dir  Width  Meaning
   =======================  ===  =====  ============================================================
   config_source_mac        in   48     the hub's MAC address
   config_source_ip         in   32     the hub's IPv4 address, also the address ARP answers for
   config_source_port       in   16     UDP source port
   config_destination_mac   in   48     MAC address of the event-builder computer (or its router)
   config_destination_ip    in   32     IPv4 address of the event-builder computer
   config_destination_port  in   16     UDP destination port
   config_enable            in   1      send datagrams and ARP replies
   status_frames_sent       out  32     datagram frames sent
   status_pause_frames      out  32     good PAUSE frames received
   status_fcs_errors        out  32     received frames dropped for a bad FCS, RX_ER or a
                                        length under 64 bytes
   status_arp_replies       out  32     ARP replies sent
   gbe_tx_clk               in   1      transmit clock, 125 MHz
   gbe_tx_rst_n             in   1      transmit reset
   rgmii_txd_rise           out  4      TXD during the high phase of TXC (byte bits 3:0)
   rgmii_txd_fall           out  4      TXD during the low phase of TXC (byte bits 7:4)
   rgmii_tx_ctl_rise        out  1      TX_EN
   rgmii_tx_ctl_fall        out  1      TX_EN xor TX_ER (TX_ER is never asserted)
   gbe_rx_clk               in   1      receive clock (RXC), 125 MHz
   gbe_rx_rst_n             in   1      receive reset
   rgmii_rxd_rise           in   4      RXD sampled on the rising edge of RXC (byte bits 3:0)
   rgmii_rxd_fall           in   4      RXD sampled on the following falling edge (byte bits 7:4)
   rgmii_rx_ctl_rise        in   1      RX_DV
   rgmii_rx_ctl_fall        in   1      RX_DV xor RX_ER
   =======================  ===  =====  ============================================================

The status counters start at zero on ``core_rst_n`` and wrap at 2^32.

With ``config_enable`` low the port starts no frame and takes no new sub-event, and the event stream stalls once the FIFO is full. A sub-event is taken only when ``config_enable`` is high at its first word, and one already started is finished. Datagrams already buffered wait until ``config_enable`` returns. In ``hub_core``, ``config_enable`` is bit 0 of ETHERNET_CONTROL (0x0048), which is 0 after a core reset (see :doc:`registers`), so the port sends nothing until the enable is written.

Datagrams
---------

Every sub-event goes out as one or more datagrams, and every datagram is one Ethernet II frame. A datagram holds an 8-byte fragment header and up to 183 words (1464 bytes) of the sub-event, 1472 bytes of UDP payload at most, so IP fragmentation never happens. A sub-event of n words gives ceil(n / 183) datagrams, all full except the last. Multi-byte fields are sent most significant byte first, and each sub-event word is sent as eight bytes starting with bits 63:56.

.. table:: Frame as the event-builder computer receives it

   ======  =====  =====================  =====================================================
   Offset  Bytes  Field                  Value
   ======  =====  =====================  =====================================================
   0       6      destination MAC        config_destination_mac
   6       6      source MAC             config_source_mac
   12      2      EtherType              0x0800
   14      1      version and IHL        0x45
   15      1      DSCP and ECN           0x00
   16      2      total length           36 + 8 x words
   18      2      identification         counts up by one per datagram from 0 after reset
   20      2      flags and offset       0x4000 (DF set, offset 0)
   22      1      TTL                    64
   23      1      protocol               17 (UDP)
   24      2      header checksum        computed over the 20-byte header
   26      4      source IP              config_source_ip
   30      4      destination IP         config_destination_ip
   34      2      UDP source port        config_source_port
   36      2      UDP destination port   config_destination_port
   38      2      UDP length             16 + 8 x words
   40      2      UDP checksum           0 (not computed)
   42      8      fragment header        see below
   50      8 x n  sub-event words        n from 1 to 183
   ======  =====  =====================  =====================================================

A frame shorter than 60 bytes before the FCS is padded with zero bytes, which happens only for a datagram of one word. The padding is not part of the IPv4 total length.

.. table:: Fragment header

   =====  ============================================================================
   Bytes  Contents
   =====  ============================================================================
   0-3    sub-event sequence number (event_seq, equal to the value in trailer 1)
   4-5    fragment index, 0 for the first datagram of the sub-event
   6      flags: bit 7 last fragment, bit 6 late data, bits 5:0 zero
   7      version, 1
   =====  ============================================================================

To rebuild a sub-event, you collect the datagrams of one source address by sequence number and concatenate their payloads after the fragment header in fragment-index order. The sub-event is complete when you hold the datagram with the last flag and every index below it. Its final word is trailer 1, whose length field must equal the number of words you collected. The hub sends the datagrams of a sub-event in order and does not interleave sub-events, but the network may lose a datagram. There is no retransmission, so a sub-event with a missing index is incomplete and you should discard or flag it. The late flag is the same in every datagram of a sub-event.

A reset of either side of the bridge FIFO clears the FIFO, so the words in it are lost. After a reset of ``core_clk``, the datagrams already in the slots are still sent, and a sub-event cut short goes out with its last buffered datagram marked last but without a trailer. After a reset of ``gbe_tx_clk``, the slots are emptied as well, a frame on the line is cut off and arrives with a bad FCS, and the framer drops words until the next start word. In every case the trailer check above finds the damaged sub-events, and the sub-events that follow are complete.

ARP
---

The port answers an ARP request (EtherType 0x0806, hardware type 1, protocol type 0x0800, lengths 6 and 4, operation 1) whose target protocol address equals ``config_source_ip``. The request must have a good FCS. Its destination MAC is not checked. The reply goes to the requester's MAC address.

.. table:: ARP reply

   ======  =====  ==================================================
   Offset  Bytes  Value
   ======  =====  ==================================================
   0       6      requester's sender hardware address
   6       6      config_source_mac
   12      2      0x0806
   14      8      0x0001, 0x0800, 6, 4, operation 0x0002
   22      6      config_source_mac
   28      4      config_source_ip
   32      6      requester's sender hardware address
   38      4      requester's sender protocol address
   42      18     zero padding
   ======  =====  ==================================================

A reply goes out before any buffered datagram at the next frame boundary. While a reply is being sent a new request is ignored, because the reply reads the requester's address byte by byte. The requester retries after its own time-out.

ARP replies follow ``config_enable`` like datagrams, because the transmitter starts no frame of either kind while it is low. A request that arrives while it is low is kept, a later one replaces it, and the reply to the last one goes out when ``config_enable`` rises.

PAUSE and back-pressure
-----------------------

The port obeys IEEE 802.3 Annex 31B PAUSE frames: destination 01-80-C2-00-00-01, EtherType 0x8808, opcode 0x0001, and a 16-bit quanta value. The PAUSE timer starts when the frame has been received and checked, and runs for quanta x 512 bit times (quanta x 512 ns at 1 Gb/s). A frame already on the line is finished. No new frame, ARP reply included, starts while the timer runs. A new PAUSE frame loads the timer again with its own quanta, and quanta 0 releases the transmitter at once. A PAUSE frame sent to the hub's own MAC address instead of the reserved multicast address is ignored, as is any other MAC Control opcode.

This is how the event-builder computer applies back-pressure, and it reaches the sub-event builder without loss. While the MAC is held, the framer fills its four slots, then the 512-word FIFO fills, and then ``event_ready`` stays low. The port holds up to 4 x 183 + 512 = 1244 words (9952 bytes) before the event stream stops. When the pause ends, transmission resumes from the first buffered datagram.

.. table:: PAUSE timing from the smoke testbench

   ==================================  ========================  ========================
   Case                                Expected release          Next frame started
   ==================================  ========================  ========================
   300 quanta under load               end of PAUSE + 153.6 us   116 ns after release
   400 quanta, then 100 quanta 50 us   second PAUSE + 51.2 us    119 ns after release
   later
   1000 quanta, then 0 quanta 20 us    end of the second PAUSE   115 ns after release
   later
   ==================================  ========================  ========================

The delay of 115 to 119 ns (996a390) is the receive pipeline, the crossing into ``gbe_tx_clk`` with the registers that follow it, and the transmit pipeline, and it varies with the phase between the two 125 MHz clocks. A PAUSE frame goes through the same pipeline before it holds the transmitter, and the testbench fails if any frame starts from 200 ns after the end of a PAUSE frame until its release. In the first case no event word was accepted from 30 us to 150 us into the pause while ``event_valid`` was high.

Rates
-----

A full datagram takes 1538 bytes on the wire: preamble and SFD (8), Ethernet header (14), IPv4 header (20), UDP header (8), fragment header (8), 1464 bytes of sub-event, FCS (4) and the inter-frame gap (12). At 125 MB/s the line therefore carries at most 1472 / 1538 x 125 = 119.6 MB/s of UDP payload, or 1464 / 1538 x 125 = 119.0 MB/s of sub-event data. Each datagram costs 74 bytes of overhead, so a sub-event of n words sent in f datagrams reaches at most 8n / (8n + 74f) x 125 MB/s of sub-event data.

The transmitter sends buffered frames back to back with exactly 12 bytes of gap, and the framer keeps a datagram ready for every sequence of sizes that the testbench ran, so the port reaches this line limit. 100 MB/s of sub-event data needs 8n >= 4 x 74f, which is n >= 37 words for a single datagram. The smallest twelve-port sub-event (a header, three words per port and two trailer words, 39 words) gets 101.0 MB/s. Smaller sub-events cannot reach 100 MB/s on a gigabit line with one datagram per sub-event.

.. table:: Sustained rates from the smoke testbench, back-to-back sub-events

   ===================  ======  ====================  ===================  ======================
   Sub-event size       Frames  Sub-event data, MB/s  UDP payload, MB/s    Frames not back to back
   ===================  ======  ====================  ===================  ======================
   183 words            28      118.99                119.64               0
   512 words (4 KB)     34      118.59                119.28               0
   184 words            38      113.44                114.67               0
   39 words             58      101.04                103.63               0
   3 words              58      30.61                 40.82                0
   3 to 700 words       92      117.61                118.41               0
   ===================  ======  ====================  ===================  ======================

The core side of the FIFO accepts one word per ``core_clk`` cycle (480 MB/s). The transmit side reads it only into an empty register, one word in two ``gbe_tx_clk`` cycles (500 MB/s), so that the FIFO's read handshake starts at a register. Both are about four times the line rate, so the bridge is never the limit.

Clock crossings
---------------

.. table:: Crossings

   ==================  ========================  ===========================================================
   Signal              From, to                  Method
   ==================  ========================  ===========================================================
   sub-event words     core_clk, gbe_tx_clk      lib_fifo_dc with Gray pointers
   configuration       core_clk, gbe_tx_clk      gbe_config_sync. The source holds a snapshot of all 193
                                                 bits, toggles a request through lib_sync, and takes the
                                                 next snapshot only after the acknowledge returns. The
                                                 destination copies the snapshot while the MAC is idle
                                                 or in a gap.
   ARP request fields  gbe_rx_clk, gbe_tx_clk    gbe_event_cross for the event. The 112 field bits are
                                                 copied into ``gbe_tx_clk`` registers every cycle without
                                                 a synchronizer, because they change only at the end of
                                                 a good frame, at least 84 byte times apart. The copy is
                                                 used three or more transmit cycles after the Gray count
                                                 changes.
   PAUSE quanta        gbe_rx_clk, gbe_tx_clk    same as the ARP fields (16 bits)
   status events       gbe_tx_clk or             gbe_event_cross, a 2-bit Gray count through lib_sync. The
                       gbe_rx_clk, to core_clk   core side adds the difference every cycle, which is exact
                                                 while fewer than four events fall in three core cycles.
   ==================  ========================  ===========================================================

No synchronizer output drives decision logic directly. Each one, and the enable bit of the settings copy, is registered once more in the unit that uses it (the request and acknowledge of ``gbe_config_sync``, the event count of ``gbe_event_cross``, the enable in the MAC and the framer, the PAUSE request in the MAC and the ARP request in ``gbe_arp``). This adds latency but no throughput limit.

The unsynchronized fields need a routed delay of less than two destination cycles (16 ns), which the top-level constraints must bound. A reset of ``gbe_tx_rst_n`` or ``gbe_rx_rst_n`` alone can add up to three to a status counter, because the source count returns to zero while the destination keeps its last value. For the same reason a reset of ``gbe_rx_rst_n`` alone can give the transmit side a false ARP or PAUSE event. The ARP target address and the PAUSE quanta therefore keep their reset to zero, so that such an event matches no address and sets no pause, although it ends a pause in progress.

RGMII timing
------------

The port drives and reads RGMII through I/O cells that the top level places. It expects the following from them.

Transmit: one ODDRX1F per TXD bit and for TX_CTL, clocked by ``gbe_tx_clk``, with D0 from the ``_rise`` output and D1 from the ``_fall`` output. The outputs of ``gbe_port`` are registered in ``gbe_tx_clk``. TXC comes from a second ODDRX1F (D0 = 1, D1 = 0) clocked by a copy of ``gbe_tx_clk`` that the PLL shifts by 90 degrees (2 ns), so every TXC edge falls in the middle of its data bit. The PHY's own transmit delay must be off.

Receive: one DELAYG in SCLK_CENTERED mode and one IDDRX1F per RXD bit and for RX_CTL, clocked by ``gbe_rx_clk`` (RXC). In each ``gbe_rx_clk`` cycle, ``rgmii_rxd_rise`` must hold the nibble sampled at a rising edge of RXC and ``rgmii_rxd_fall`` the nibble sampled at the falling edge that follows it. If the I/O cell pairs a falling-edge nibble with the next rising edge instead, the top level delays the rising-edge outputs by one cycle. The PHY's internal receive delay must be on, so that RXC arrives at the FPGA about 2 ns after the data changes.

The budget below uses a 4 ns bit time (125 MHz DDR). Every figure marked "assumed" must be replaced by the PHY data sheet, the board layout and the routed I/O timing before the margins can be trusted. The FPGA input figures are the ones that :doc:`fpga` gives for every input register on a global clock.

.. table:: Transmit budget (FPGA to PHY)

   ==============================================  ===========  =====================
   Item                                            Value, ns    Source
   ==============================================  ===========  =====================
   bit time, 8 ns period with 45/55 duty cycle     3.80         assumed duty cycle
   TXC delay after data from the 90 degree shift   2.00         PLL setting
   PLL phase error of the shifted output           +/-0.10      assumed
   output skew between TXC and TXD pins            +/-0.30      assumed
   board skew between TXC and TXD traces           +/-0.10      assumed
   clock jitter                                    +/-0.15      assumed
   PHY setup time at TXC                           1.00         assumed
   PHY hold time at TXC                            1.00         assumed
   setup margin: 2.00 - 0.65 - 1.00                0.35
   hold margin: 3.80 - 2.00 - 0.65 - 1.00          0.15
   ==============================================  ===========  =====================

.. table:: Receive budget (PHY to FPGA)

   ==============================================  ===========  =====================
   Item                                            Value, ns    Source
   ==============================================  ===========  =====================
   PHY data valid before RXC (internal delay on)   1.20         assumed
   PHY data valid after RXC                        1.20         assumed
   board skew between RXC and RXD traces           +/-0.10      assumed
   spread of the RXC insertion delay               +/-0.30      assumed
   IDDRX1F setup at the ball, SCLK_CENTERED delay  0.70         assumed
   IDDRX1F hold at the ball, SCLK_CENTERED delay   0.50         assumed
   setup margin: 1.20 - 0.10 - 0.30 - 0.70         0.10
   hold margin: 1.20 - 0.10 - 0.30 - 0.50          0.30
   ==============================================  ===========  =====================

RXC reaches the IDDRX1F cells over the global clock network, so without a delay the hold at the ball would be 2.7 ns and the hold margin 1.20 - 0.10 - 0.30 - 2.70 = -1.90 ns. The zero-hold delay would instead leave a setup margin of 1.20 - 0.10 - 0.30 - 1.20 = -0.40 ns. Of the named modes only SCLK_CENTERED meets both, and its setup margin is thin. Once the routed figures are known, a USER_DEFINED delay can move the window in steps of one tap (25 ps).

PHY reset
---------

``hub_top`` holds ``phy_reset_n`` low from configuration until ``PHY_RESET_CYCLES`` cycles of ``gbe_tx_clk`` after the reset pin is released and the left lane PLL has locked. The default of 1,250,000 cycles gives 10 ms, which is an assumed figure for the reset pulse that a gigabit PHY needs after its supplies are up, and it must be checked against the PHY's data sheet. No soft reset reaches the pin, so the PHY keeps its link through a reset of either Ethernet domain (see :doc:`clocks_resets`). ``make test-top`` sets ``PHY_RESET_CYCLES`` to 200 to keep the simulation short. The pin-level testbench keeps the default, because its PHY model does not use the pin.

Verification
------------

``make gbe-smoke`` runs ``tb/unit/gbe/gbe_port_tb.v`` in Icarus. An RGMII receiver model decodes every frame on the transmit pins and checks the preamble, SFD, FCS, minimum length, IPv4 header and checksum, UDP length and ports, the fragment header against the sub-event plan, every data word, and a gap of at least 12 bytes. A sender model drives ARP requests, a bad-FCS frame and PAUSE frames into the receive pins. The testbench checks the cases below and prints the rates.

.. table:: Smoke cases

   ===================================================  =====================================================
   Case                                                 Check
   ===================================================  =====================================================
   sub-event of 3 words                                 one datagram, index 0, last
   sub-event of 183 words                               one datagram of 1472 bytes of UDP payload
   sub-event of 66,000 bytes (8250 words), late, with   46 datagrams, indices 0 to 45, last only on 45, late
   stalls on the event stream                           on every one
   ARP request for the hub                              one reply with the fields above
   ARP request for another address                      no reply
   ARP request with a 2-byte preamble, then a PAUSE     one reply, the PAUSE counted
   frame after the minimum gap of 12 bytes
   ARP request with a bad FCS                           no reply, status_fcs_errors is 1
   ARP request with RX_ER in byte 30                    no reply, status_fcs_errors is 2
   PAUSE cases                                          the release times above, event stream held
   config_enable low for 80 us under load               no frame starts from 13 us after it falls
                                                        until it rises, no word accepted in the
                                                        last 20 us, the next frame within 500 ns
                                                        of the rise, nothing lost
   destination IP and port changed under load           every frame carries the old pair or the new
                                                        one, never a mix, never old after new
   ARP request during 1000-word sub-events              the reply starts at the next frame boundary
                                                        (within 12.5 us), datagrams intact
   rate runs                                            every frame back to back after the first
   status counters                                      equal to what the models saw and sent
   all sub-events                                       every planned word received once, in order
   gbe_tx_rst_n low for 3 us under load                 no event word accepted during the reset, a
                                                        later sub-event whole after it
   gbe_rx_rst_n low for 1 us, then an ARP request       one reply
   core_rst_n low for 1 us under load                   status counters cleared, a later sub-event
                                                        whole after it, status_frames_sent within
                                                        one of the frames seen after the reset
   every cycle outside a reset                          each flag kept a cycle ahead (paused, start window,
                                                        copy window, body, minimum length, fill count,
                                                        frame end, word boundary, header, ARP last byte,
                                                        header capture) equals the state it stands for
   ===================================================  =====================================================

``make gbe-faults`` plants eleven faults in copies of the port, one at a time (CRC polynomial, gap length, the last-gap start decision, PAUSE quantum length, PAUSE reload, datagram size, late flag, checksum constant, ARP address match, FCS check, RX_ER check), and fails unless the smoke testbench catches each one.

``make gbe-lint`` runs Verilator with ``-Wall`` on the port and its library cells. ``make gbe-ooc`` synthesizes the port alone for the LFE5U-85F and places and routes it out of context with ``gbe_tx_clk`` and ``gbe_rx_clk`` at 167 MHz and ``core_clk`` at 80 MHz, and prints the worst path of each clock from nextpnr's report. ``GBE_SEED`` sets the placer seed and ``GBE_BUILD`` the output folder, so you can run several seeds side by side (``make gbe-ooc GBE_SEED=2 GBE_BUILD=build/gbe/seed2``). At 996a390 the transmit clock reaches 168 to 181 MHz on seeds 1 to 3, and on every seed its worst path is a block RAM read (4.26 ns from clock to output, because the library's DP16KD mapping leaves the output register off) into the register that catches it. The receive clock reaches 241 to 277 MHz.

Not covered yet: the content of the datagrams cut short by a reset (the testbench skips them), an access checked in the first cycle after each reset, a frame with a missing SFD, a source MAC or IP change under load, and the RGMII pins through I/O cell models with real delays.
