Host FIFO bridge
================

``host_bridge`` is the host computer's register port. It connects an FT232H in synchronous 245 FIFO mode to the crossbar's host request and reply streams, so that you reach the hub's registers, and through the hub every node's registers, with the same slow-control transfers that the uplink carries. The pin side runs on ``host_clk``, which is the FT232H's 60 MHz CLKOUT, and the crossbar side on ``core_clk``. Two ``lib_fifo_dc`` queues cross between them, one packet of 68 bits per entry.

.. table:: Submodules

   ================  ========  ==================================================================
   Module            Clock     Contents
   ================  ========  ==================================================================
   host_bridge       both      the two queues and the three parts below
   host_bus          host_clk  FT232H bus sequencer, pin registers, strobe round trip
   host_framer       host_clk  bytes to packets and back, reserved-type filter, realignment
   host_core_port    core_clk  request register toward the crossbar, host-reset recovery
   ================  ========  ==================================================================

The request queue holds 16 packets in registers (distributed RAM in the FPGA build). The reply queue holds 512 packets in ``lib_sram_dc`` (two block RAMs), so a merged reply of up to 510 DAT packets never holds the crossbar while the host reads it.

Ports
-----

.. table:: host_bridge ports

   ====================  ===  =====  ==========================================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ==========================================================
   host_clk              in   1      FT232H CLKOUT, 60 MHz
   host_rst_n            in   1      host reset, released in ``host_clk``
   host_hard_rst_n       in   1      reset from the reset pin alone, released in ``host_clk``
   ft_data_in            in   8      data bus as received
   ft_data_out           out  8      data bus to drive
   ft_data_out_enable    out  1      drive ``ft_data_out`` onto the bus
   ft_rxf_n              in   1      the FT232H holds a byte from the host
   ft_txe_n              in   1      the FT232H can take a byte for the host
   ft_rd_n               out  1      read strobe
   ft_wr_n               out  1      write strobe
   ft_oe_n               out  1      FT232H data output enable
   ft_siwu_n             out  1      send immediate
   core_clk              in   1      core clock, 60 MHz
   core_rst_n            in   1      core reset
   host_request_valid    out  1      request packets to the crossbar
   host_request_ready    in   1
   host_request_data     out  68     ``{type[3:0], payload[63:0]}``
   host_reply_valid      in   1      merged reply packets from the crossbar
   host_reply_ready      out  1
   host_reply_data       in   68
   ====================  ===  =====  ==========================================================

Every pin output comes straight from a flip-flop and every pin input goes straight into one. Both resets are asynchronous and active low.

.. table:: Parameters

   =====================  =======  ==================================================================
   Parameter              Default  Meaning
   =====================  =======  ==================================================================
   PIN_STAGES             0        register stages that the top level adds between the bridge and
                                   the balls, outputs and inputs counted together (2 with an I/O
                                   register each way)
   RESYNC_CYCLES_LOG2     16       silence, in ``host_clk`` cycles as a power of two, after which a
                                   partial packet is dropped
   CUT_QUIET_CYCLES_LOG2  9        silence of the FT232H, in ``host_clk`` cycles as a power of two,
                                   that ends the drop after a host reset that cut a request
   REPLY_DEPTH_LOG2       9        reply queue depth
   =====================  =======  ==================================================================

Byte protocol
-------------

You send a request as the packets of one slow-control transfer (HDR, one DAT per register access, TRM), as given in :doc:`formats`. Each packet is 10 bytes: the two header bytes, then the eight payload bytes most significant first. The bridge ignores the channel nibble and the sequence byte of the header, and it drops a packet whose type is not HDR, DAT or TRM. The reply comes back in the same form with channel 2 and sequence number 0, and ``ft_siwu_n`` is pulsed low for one cycle after the last byte of its TRM so that the FT232H sends the reply at once. You must wait for the reply before you send the next request.

.. table:: Bytes of one packet

   ====  ================================================
   Byte  Contents
   ====  ================================================
   0     type [7:4], channel [3:0] (2 in a reply)
   1     sequence number (0 in a reply)
   2-9   payload bits 63:56 down to 7:0
   ====  ================================================

The packets carry no frame marker, so the bridge counts bytes from its reset. If a packet is left incomplete and no byte follows for 2^16 cycles (1.09 ms), the bridge drops its bytes. A host program that has lost its place therefore waits 2 ms, purges the FT232H and sends its request again.

Writing a register
~~~~~~~~~~~~~~~~~~

This request from host address 0x0001 writes 500 (0x1F4) to TRIGGER_TIMEOUT (0x0010) in the hub at 0xF000, with transfer number 0x0042. The TRM's checksum is 0x0200 + 0x0010 + 0x0000 + 0x01F4 = 0x0404.

.. table:: Write request and reply

   =========  =========================================  =============================================
   Packet     Request bytes                              Reply bytes
   =========  =========================================  =============================================
   HDR        12 00 00 01 F0 00 00 01 00 42              12 00 F0 00 00 01 00 01 00 42
   DAT        02 00 02 00 00 10 00 00 01 F4              02 00 F0 00 00 10 00 00 01 F4
   TRM        22 00 00 01 00 42 00 00 04 04              22 00 F0 00 00 42 00 00 00 00
   =========  =========================================  =============================================

Reading a register
~~~~~~~~~~~~~~~~~~

This request reads HUB_ID (0x0000), which holds 0x00010100 after reset.

.. table:: Read request and reply

   =========  =========================================  =============================================
   Packet     Request bytes                              Reply bytes
   =========  =========================================  =============================================
   HDR        12 00 00 01 F0 00 00 01 00 43              12 00 F0 00 00 01 00 01 00 43
   DAT        02 00 01 00 00 00 00 00 00 00              02 00 F0 00 00 00 00 01 01 00
   TRM        22 00 00 01 00 43 00 00 01 00              22 00 F0 00 00 43 00 00 00 00
   =========  =========================================  =============================================

The reply TRM carries the status bits and, in place of a checksum, the missing-port mask (see :doc:`core_units`). Both examples follow :doc:`formats` and :doc:`registers`. They have not been run through ``hub_core``, because the unit testbench answers with a model of the crossbar.

Bus sequence
------------

The bridge samples ``ft_rxf_n``, ``ft_txe_n`` and the data bus in input registers and drives every strobe from an output register. A strobe therefore takes effect at the FT232H two cycles (plus ``PIN_STAGES``) after the sample that decided it. The FT232H moves a byte at a rising edge of CLKOUT only when its strobe is low and its RXF# or TXE# is low at that edge, and the bridge lines each strobe up with the sample of the same edge to learn whether the byte moved.

To read, the bridge drives ``ft_oe_n`` low, and one cycle later ``ft_rd_n`` low while the last sample of ``ft_rxf_n`` was low. Every edge at which both RXF# and RD# were low delivers a byte. The bridge stops reading while fewer than ``PIN_STAGES`` + 3 byte places are free in its packet assembly, because that many bytes can still arrive after the decision.

To write, the bridge drives the bus and pulses ``ft_wr_n`` low for one cycle, only after a sample of ``ft_txe_n`` low. It then waits until the outcome of that edge is known. A byte refused because TXE# had gone high is written again before any later byte, so the host receives every byte once and in order. A byte within a packet therefore takes ``PIN_STAGES`` + 3 cycles. After the last byte of a packet the bridge leaves the write state and turns the bus round before it takes the next packet, which adds ``PIN_STAGES`` + 5 cycles at each packet boundary. A reply of 10-byte packets with TXE# low throughout streams at the rates below, far more than register traffic needs.

.. table:: Write rate at 60 MHz

   =====================================  ======================  ============
   Figure                                 PIN_STAGES 0 (default)  PIN_STAGES 2
   =====================================  ======================  ============
   cycles per byte within a packet        3                       5
   cycles added at each packet boundary   5                       7
   cycles per 10-byte packet              35                      57
   reply rate                             17.1 MB/s               10.5 MB/s
   =====================================  ======================  ============

Between reading and writing, the bridge raises ``ft_rd_n`` and ``ft_oe_n`` together and waits at least ``PIN_STAGES`` + 3 cycles before it drives the bus. After writing, it releases the bus and waits as long before ``ft_oe_n`` goes low. A reply waiting with TXE# low goes ahead of further reading.

Timing budget
-------------

The budget below is for the pins at 60 MHz (16.67 ns). Every FT232H and board figure is an assumed value, marked (A), and must be checked against the FT232H data sheet and the board. The ECP5 I/O register figures are assumed too, until a routed timing report of ``hub_top`` with the host pins replaces them, and the input figures are the ones that :doc:`fpga` gives for every input register on a global clock. Times are measured from the rising edge of CLKOUT at the FT232H. CLKOUT enters the hub at the top edge and the rest of the bus at the bottom edge (see :doc:`pins`), about 20 mm further across the package, so the CLKOUT trace is assumed 0.2 ns longer than the others. The ECP5 figures include the global clock network from the top PCLK ball to the I/O registers at the bottom.

.. table:: Assumed figures

   ==========================================================  ===============
   Figure                                                      Value
   ==========================================================  ===============
   FT232H output delay after CLKOUT (RXF#, TXE#, data) (A)     1.0 to 7.15 ns
   FT232H input setup before CLKOUT (RD#, WR#, OE#, data) (A)  8.0 ns
   FT232H input hold after CLKOUT (A)                          0 ns
   board trace of the data and strobes, each way (A)           0.5 ns
   board trace of CLKOUT to the hub (A)                        0.7 ns
   ECP5 clock to output through an output register (A)         1.0 to 5.4 ns
   ECP5 input register setup, SCLK_ZEROHOLD delay (A)          1.2 ns
   ECP5 input register hold, SCLK_ZEROHOLD delay (A)           0 ns
   ECP5 input register hold, without input delay (A)           2.7 ns
   spread of the CLKOUT insertion delay at the inputs (A)      +/-0.3 ns
   ==========================================================  ===============

.. table:: Budget

   ===================================  ===========================================  ==========
   Path                                 Arithmetic                                   Margin
   ===================================  ===========================================  ==========
   hub to FT232H, setup                 16.67 - 8.0 - (0.7 + 5.4 + 0.5)              2.07 ns
   hub to FT232H, hold                  0.7 + 1.0 + 0.5 - 0                          2.2 ns
   FT232H to hub, setup                 (16.67 + 0.7) - (7.15 + 0.5) - 1.2 - 0.3     8.22 ns
   FT232H to hub, hold with delay       (1.0 + 0.5) - (0.7 + 0 + 0.3)                0.5 ns
   FT232H to hub, hold without delay    (1.0 + 0.5) - (0.7 + 2.7 + 0.3)              -2.2 ns
   ===================================  ===========================================  ==========

The input registers must therefore use the input delay that zeroes their hold time, and the outputs must leave from I/O registers, which makes ``PIN_STAGES`` 2. The bus turnaround needs no figure of its own, because the bridge leaves at least two whole cycles between one side releasing the bus and the other driving it.

Resets
------

While ``host_rst_n`` is low, ``host_bus`` holds every strobe high and releases the bus, so the FT232H moves no byte, and both queues are cleared through their reset handshake. The core port learns of the host reset through a two-flop synchronizer and then acts on the request in progress.

.. table:: Host reset during a request

   ==========================================  ==================================================================
   State when the host reset starts            Outcome
   ==========================================  ==================================================================
   HDR not yet taken by the core               the request is lost, and no reply comes
   HDR taken, TRM not                          the core port sends a TRM of its own (source 0, the request's
                                               number, status and checksum 0), so the crossbar frees its
                                               slow-control path. The accesses taken before the reset are
                                               carried out.
   request taken whole                         its reply, and the rest of any reply under way, is taken from the
                                               crossbar and discarded
   ==========================================  ==================================================================

The core port counts the replies that it still owes. Every reply owed when the host reset starts is discarded, even when the reset has already ended and the host has sent a new request, so the new request always gets its own reply.

The bridge reads again in the first cycles after the reset ends. OE# falls two cycles after the reset ends when a byte waits, and three in ``hub_top``, whose RXF# input register is preset during the reset. The bridge bench's pin model leaves that preset out and checks two. ``host_framer`` keeps a flag through the host reset (only ``host_hard_rst_n`` resets it) that tells whether the reset cut a request (its HDR framed and its TRM not), a packet, or a byte on its way from the FT232H. After a reset that cut none of these, the first byte read starts a packet, so a request that waits in the FT232H when the reset ends is read at once and answered. After a host reset that cut a request, a packet or a byte on its way from the FT232H, the bridge reads the rest of the request at once and drops every byte until the FT232H has held no byte for 512 cycles of ft_clkout (8.5 us). The next byte starts a packet, so the rest of the cut request never reaches the crossbar as long as it reaches the FT232H without such a pause.

After a host reset the host purges the FT232H's buffers, waits at least 10 us and sends its next request whole. A request that reaches the bridge sooner can be dropped whole, and then no reply comes. A request that writes bit 6 of SOFT_RESET gets no reply, because the reset that it starts discards the reply, so the host takes these steps once it stops waiting for that reply.

A core reset clears both queues and the core port. The request in progress and its reply are lost, but ``host_framer`` keeps counting bytes, so packet alignment survives. The rest of a cut request reaches the crossbar after the reset as packets outside a request, which the crossbar drops. The host sees no reply and must send the request again. When the core reset cuts a reply, the packet that ``host_framer`` is sending is finished, and it reaches the host ahead of the next reply without a TRM, so you match each reply to its request by its transfer number.

Connection in the top level
---------------------------

``hub_core`` carries the crossbar's host ports out as ``host_request_valid``, ``host_request_ready``, ``host_request_data``, ``host_reply_valid``, ``host_reply_ready`` and ``host_reply_data``, all on ``core_clk``. ``hub_top`` instantiates ``host_bridge`` as ``host`` with ``PIN_STAGES`` 2 and connects these by name. It clocks the bridge from ``ft_clkout``, which enters on the PCLK ball D13 at the top edge, and makes ``host_rst_n`` with the ``lib_reset_sync`` instance ``host_reset`` on ``ft_clkout`` from ``reset_n`` and ``soft_reset[6]``, and ``host_hard_rst_n`` with the instance ``host_hard_reset`` from ``reset_n`` alone. A host request reaches the crossbar's host master port, so the host reaches the hub's registers, the trace registers behind them and every node's registers by network address, group and broadcast addresses included.

The other 14 host pins fill bank 4 at the bottom edge. Banks 4 and 8 have no PCLK input, so ``ft_clkout`` stays on the top edge and reaches their I/O registers over the global clock network.

.. table:: I/O cells in hub_top

   =================================  =====================================================================
   Pins                               Cell
   =================================  =====================================================================
   ft_rd_n, ft_wr_n, ft_oe_n,         OFS1P3BX preset by ``host_rst_n``, so the strobe is high from
   ft_siwu_n                          configuration and throughout a host reset
   ft_data                            bidirectional buffer with OFS1P3DX on ``ft_data_out``, OFS1P3BX on
                                      the inverted ``ft_data_out_enable`` as the tristate register (preset,
                                      so the bus is released in reset), and DELAYG in SCLK_ZEROHOLD mode
                                      into IFS1P3DX. All three share ``host_rst_n`` as their reset.
   ft_rxf_n, ft_txe_n                 DELAYG in SCLK_ZEROHOLD mode into IFS1P3BX, preset by ``host_rst_n``
                                      so the bridge sees the FT232H not ready in reset
   =================================  =====================================================================

With these registers ``PIN_STAGES`` is 2. The unit testbench runs with both 0 and 2.

Clock crossings
---------------

.. table:: Crossings of the bridge

   ==============================  ==================  ===========================================
   Signal                          From, to            Structure
   ==============================  ==================  ===========================================
   request packets                 host, core          ``lib_fifo_dc``, 16 entries in registers
   reply packets                   core, host          ``lib_fifo_dc``, 512 entries in block RAM
   host reset, for the core port   host, core          ``lib_sync`` on ``host_rst_n``
   ==============================  ==================  ===========================================

The host reset must stay low for at least two ``core_clk`` cycles so that the synchronizer sees it. Every host reset source meets this, because ``lib_reset_sync`` holds its output low for at least two ``host_clk`` cycles and a soft reset lasts far longer.

Verification
------------

``make host-test`` runs ``tests/unit/host/host_bridge_tb.v`` in Icarus Verilog, once with ``PIN_STAGES`` 0 and once with 2, in about ten seconds. The FT232H model drives RXF# and TXE# and the data bus at a random delay of 1.0 to 7.15 ns after each CLKOUT edge, takes bytes only at edges where the FT232H rules allow it, holds back the host's view of written bytes until SIWU# or 512 bytes, and checks the protocol at every edge. The crossbar model is a register file that answers each request with an HDR, one DAT per access and a TRM. Like the crossbar, it drops packets that arrive outside a request and loses its open request and queued replies in a core reset. The core clock runs at 59.88 MHz against 60 MHz, so the two clocks drift. The bench prints one line per scenario and ends with ``N passed, M failed``.

.. table:: Scenarios

   ==========================================  ==============================================================
   Scenario                                    Checked
   ==========================================  ==============================================================
   single write, single read, empty request    reply bytes, request packets at the crossbar
   request of 24 accesses                      as above
   TXE# held high in random bursts             replies whole, some writes refused and repeated
   crossbar not ready for 3000 cycles          reading stops (190 of 420 bytes read), then the reply
   packet of a reserved type                   dropped before the crossbar
   partial packet and silence                  alignment regained
   host reset by the host's own request        a request of HDR, a SOFT_RESET write, a GROUP write and TRM,
                                               the host reset from its 32nd byte for 32 core cycles, then
                                               20 us, a purge and a request that writes and reads GROUP.
                                               OE# two cycles after the reset ends, the last 8 bytes read
                                               and dropped, closing TRM with the request's number, no
                                               packet of the cut request after it, cut reply discarded,
                                               next request answered
   request too soon after a cut                as above, with a request sent 2 us after the reset: read and
                                               dropped whole, no reply, the request sent by the rule
                                               answered
   rest of a cut request in pieces             as above, with 8 more writes in the cut request, whose last
                                               80 bytes reach the FT232H after the reset in four pieces
                                               5 us apart: all read and dropped, nothing of them at the
                                               crossbar, next request answered
   host reset in mid-request                   pins idle in reset, OE# two cycles after the reset ends, the
                                               rest of the request read and dropped, closing TRM with the
                                               request's number, cut reply discarded, next request (20 us
                                               later, after a purge) answered
   host reset in mid-reply                     pins idle in reset, rest of the reply discarded, OE# two
                                               cycles after the reset ends, next request (sent during the
                                               reset, which cut no request) read at once and answered
   core reset in mid-request                   no reply to the lost request, the rest of it dropped outside
                                               a request, bus undisturbed, next request answered
   20 random requests with back-pressure       replies and requests
   whole run                                   no FT232H protocol violation, one SIWU# per reply TRM
   ==========================================  ==============================================================

The protocol checks in the model are: RD# low only with OE# low since the edge before, RD# and WR# started only on a sample of RXF# or TXE# low, WR# only while the hub drives the bus, the hub never driving while OE# is low or in the cycle after, SIWU# never together with WR#, and no unknown value on a driven bus.

``make host-faults`` plants each fault of ``tests/unit/host/faults.tsv`` in a copy of the bridge under ``build/host/faults`` and fails unless the testbench fails on it. Eight of the nine are caught. The other one (the core port not discarding replies in the first cycle of a host reset) is listed as equivalent, because the stale-reply count takes over one cycle later.

Known limits
------------

- The testbench applies a core reset only in mid-request, never in mid-reply. The bridge is synthesized and packed inside ``hub_top``, but no simulation has run it there yet, because the pin-level testbench has no FT232H model at this point.
- The ECP5 models in ``sim/ecp5`` pass DELAYG straight through, so the simulation shows no input delay.
- A host that stops reading holds the crossbar's slow-control path once the reply queue is full, and uplink requests wait with it.
- The drop after a cut ends at the first silence of 8.5 us. If the rest of the cut request reaches the FT232H only after such a pause, that rest is framed as packets. A request sent in one write of at most 512 bytes travels in one USB packet and is not expected to pause that long.
- The reset pin clears the flag along with everything else, so after a reset from the pin the bridge frames from the first byte that it reads. Purge the FT232H while the pin is held.
- The testbench applies the host reset of a SOFT_RESET write by its timing alone, because its crossbar model has no endpoint.
- The timing budget rests on assumed figures. No routed report of the host pins exists yet.
- Writes to the FT232H use a third of the bus rate, by design.
