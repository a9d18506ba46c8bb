Crossbar and sub-event builder
==============================

The crossbar, the sub-event builder and the slow-control endpoint run on ``core_clk`` (60 MHz). The crossbar takes requests from the uplink and the host bridge, broadcasts them to the active downstream ports and merges the replies. The builder reads the readout channels of ports 1 to 12 and writes sub-events to the gigabit port. The endpoint holds the hub's own registers (see the register chapter). Their fixed ports are listed in the units chapter, and this chapter gives their behaviour and the ports added to them.

Every register in this chapter is reset by ``core_rst_n``. Time-outs are counted in microsecond ticks, one every 60 core cycles, so a merge with a time-out of T microseconds closes between T and T + 1 microseconds after it opens.

Port boundaries and latency
---------------------------

The crossbar sits in the middle of the device and the link layers sit at its left and right edges (ports 0 to 6 left, 7 to 12 right), so every stream between them is registered at both ends and no path has to cross the device in one cycle.

At the port end, ``xbar_port`` holds a two-entry skid buffer on each of the port's three receive and three transmit channels (the readout channel with its block flags) and registers ``port_up``, ``port_restart`` and the lock status. ``hub_core`` instantiates it in its port loop as ``ports[p].boundary``, next to ``ports[p].link``, so that a floorplan region for the port can hold both.

At the crossbar end, the uplink's three receive channels and the host request each enter a two-entry skid buffer, and the downstream reply channels enter a one-entry register, which takes one packet every second cycle, well above one lane's rate. Every transmit channel and the host reply leave through a two-entry skid buffer, and ``port_up`` and ``port_restart`` are registered. The builder takes each readout channel through its own two-entry queue and registers ``port_up`` and ``port_restart``, and the endpoint registers the port status that it reads. The queue selects its head with a read pointer, so the builder's ``ready`` drives three registers and not the clock enable of every data bit. The ``ready`` that every buffer gives is a register with no gate behind it, so a link layer's ``ready`` never reaches the broadcast decision in the same cycle.

A port-end stage drops what it holds and what it is offered in the cycle of a ``port_restart`` pulse and in the next. The link layer clears its queues before it reports a restart, so that data belongs to the old session. Each of the builder's input queues is cleared one cycle after the registered restart reaches the builder.

The figures below are counted at the link layer's core side, so they include both ends.

.. table:: Latency in core cycles

   ====================================================  ======================================================  ======
   From                                                  To                                                      Cycles
   ====================================================  ======================================================  ======
   uplink trigger HDR taken from the uplink's link       trigger HDR offered to the link layer of every active   4
   layer                                                 downstream port
   uplink readout request HDR taken                      downstream readout channel                              4
   uplink readout request HDR taken                      ``readout_start``                                       3
   slow-control request packet taken                     downstream slow-control channel                         4
   slow-control request packet taken                     ``local_request_valid`` to the endpoint                 3
   ``port_up`` low at the link layer                     port p out of every active mask and every open merge    3
   last busy-release TRM taken from a link layer         merged HDR offered to the uplink's link layer           6
   ``readout_done``                                      status HDR offered to the uplink's link layer           3
   ====================================================  ======================================================  ======

A trigger therefore spends 4 cycles (67 ns) of its 83 ns crossbar budget (see :doc:`latency`), as long as every downstream trigger queue is ready. The smoke testbench and the unit testbench measure the trigger row. The other rows are read from the RTL.

Placement of the port stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A floorplan should keep each port's stage with its link layer at the port's own edge, and the crossbar, the builder and the endpoint between the two edges.

.. table:: Instances for a floorplan

   =============================================  ===================================================
   Instance in ``hub_top``                        Region
   =============================================  ===================================================
   ``core.ports[p].boundary``, p = 0 to 6         left edge, with ``core.ports[p].link`` and ``phy``
   ``core.ports[p].boundary``, p = 7 to 12        right edge, with ``core.ports[p].link`` and ``phy``
   ``core.switch``, ``core.builder``,             middle
   ``core.registers``
   =============================================  ===================================================

The port-end stages hold only registers and their multiplexers and no carry chain, so a region can take all of their cells. The wires between a stage and the middle then run from a register to a register across about half the device. An out-of-context run of the core units cannot time them, so the boundary check below makes sure that each has a register at both ends.

Boundary check
~~~~~~~~~~~~~~

``make core-boundary`` (in CI, about a minute) synthesizes ``hub_core`` in yosys with the hierarchy kept and with the lane PHY, the link layer, the gigabit port and the library cells as black boxes. ``flow/core/boundary_check.py`` then follows every net bit between an instance of a port (``ports[p].*``) and the crossbar, the builder or the endpoint. The check fails when such a bit

- does not start or end at a port-end stage (``xbar_port``),
- is driven by anything but a register or a constant,
- reaches an output of the receiving unit before a register, or
- passes more than 2 LUT levels before its first register.

The target then applies each fault of ``flow/core/boundary_plants.tsv`` to a copy of the sources and fails unless the check fails on the copy too.

.. table:: Boundary check results

   ===============================================  ============================================================
   Input                                            Result
   ===============================================  ============================================================
   ``hub_core`` with the port-end stages            passes, 6390 net bits, at most 2 LUT levels to a register
   ``hub_core`` before the stages were added        fails, 6391 findings (link layer wired to the centre units)
   port's transmit ``ready`` ORed into the          fails, reaches the crossbar's event outputs before a register
   broadcast decision (``ready-into-broadcast``)    (7 LUT levels)
   transmit ``ready`` passed straight through a     fails, ``core_tx_ready`` driven by the link layer's
   port-end stage (``ready-through-port-stage``)    ``ready`` and not by a register
   ===============================================  ============================================================

Active ports
------------

The crossbar keeps one active-port mask per channel. Port p is eligible while ``port_up[p]`` is high, its bit in PORT_ENABLE is set and ``port_restart[p]`` is not pulsing. An eligible port joins a channel's mask only in a cycle in which that channel is idle:

- trigger channel: no busy-release merge open and none queued;
- readout channel: no readout open (from the forwarded request HDR until the status TRM is taken);
- slow-control channel: no request being forwarded and no merge open or sending.

A port that stops being eligible leaves all three masks in the next cycle. Every open merge stops waiting for it at the same time and marks it missing, and any packet waiting in its transmit register is cleared. The readout mask is the ``active_ports`` output to the builder.

Broadcast
---------

A trigger (an HDR on the uplink's channel 0) is forwarded to every port in the trigger mask. It waits only while a downstream trigger register is still full, that is, while a link layer does not take triggers. It never waits for a merge. Any other packet on the uplink's channel 0 is dropped.

A readout request HDR waits while a readout is open. When it is forwarded, ``readout_start`` pulses with the HDR's trigger number, readout type (bits 31:24) and the readout mask as ``readout_ports``. The request's remaining packets go to the same ports. A packet that is not an HDR and arrives outside a request is dropped.

Slow-control requests come from the uplink and from the host bridge, one request at a time. When both have a request waiting, they take turns. A request HDR waits until the previous request's TRM has been forwarded and its merged reply has left the crossbar. A request whose target is the hub's network address (not 0x0000) goes only to the endpoint. Any other request goes to the endpoint and to every port in the slow-control mask, and the endpoint decides from the address classes whether it answers with data.

On every channel a packet moves only when the transmit registers of all active ports on that channel are free, even those of ports that the packet does not go to, which keeps the port set off the ready path.

Busy-release merge
------------------

Each forwarded trigger queues a merge with its trigger number, the trigger's source address and the trigger mask at that moment. The queue holds four merges. A merge opens when the previous one has sent its reply. It waits for every port in its set that is still active, and ports of the set that left in the meantime are missing from the start.

.. table:: Busy-release replies

   =====================================================  ===========================================
   Reply on a port's channel 0                            Result
   =====================================================  ===========================================
   HDR and then TRM, both with the open merge's number    accepted, status ORed, port no longer awaited
   HDR with another number                                the transfer is discarded and counted once
   TRM with another number after an accepted HDR          discarded and counted
   any packet before an HDR                               dropped, not counted
   any reply while no merge is open or queued             discarded, counted at its HDR
   =====================================================  ===========================================

A port that the open merge no longer awaits keeps its next reply in its link layer while any merge is open or queued, because that reply can belong to a queued trigger. The merge closes when no port is awaited, or at the time-out (TRIGGER_TIMEOUT), which marks every awaited port missing and counts once. It then sends HDR (source the hub, target the trigger's source, length 0, the trigger number) and TRM (source the hub, the trigger number, status the OR of the accepted statuses with bit 15 set when a port is missing, and the missing-port mask with bit p for port p in place of the checksum).

A trigger that arrives while a merge is open or queued is forwarded at once, its merge is queued, and TRIGGER_OVERLAPS counts it. When the queue is full, the trigger is still forwarded, its merge is never opened, its replies are later discarded as not matching, and TRIGGER_MERGES_LOST counts it.

Slow-control merge
------------------

The merge opens with the request HDR. Its sources are the endpoint and the ports the request went to. It takes them strictly in the order endpoint, port 1, ..., port 12, and a later source's reply waits in its link layer until its turn.

For the source being taken, an HDR with the request's transfer number starts the reply. Each following DAT is stored with bits 63:48 replaced by the source address of that HDR, and the TRM ORs its status in and finishes the source. An HDR with another number starts a transfer that is discarded and counted, and packets before an HDR are dropped. A source that drops is marked missing at once. At the time-out (SLOW_CONTROL_TIMEOUT) every source not yet finished is marked missing. The DATs already stored from a missing source stay in the reply.

The merged reply goes to the master that sent the request, the uplink's channel 2 or the host reply stream. It is HDR (source the hub, target the request's source, length the number of DATs stored, the transfer number), the DATs, and TRM (source the hub, the transfer number, status the OR of every source's status with bit 15 set when a source is missing and bit 14 set when DATs were dropped, and the missing-port mask in place of the checksum). The DATs are held in a 512-word buffer (``lib_sram_sdp``, 64 bits wide) until every source is finished, because the HDR must carry their count. A DAT that finds the buffer full is dropped and counted in SLOW_CONTROL_OVERFLOWS. A broadcast to the hub and twelve ports fits for requests of up to 39 accesses.

While no slow-control merge is open, the crossbar discards everything that arrives on the downstream slow-control channels and on the endpoint's reply, and counts each discarded HDR.

Readout status
--------------

When the builder pulses ``readout_done``, the crossbar sends HDR (source the hub, target the readout request's source, length 0, the trigger number) and TRM (source the hub, the trigger number, ``readout_status``, and ``readout_missing`` shifted so that bit p stands for port p) on the uplink's channel 1. The readout stays open until that TRM is taken, so the next readout request is held until then.

While the uplink's ``port_up[0]`` is low, the crossbar drops the merged replies and status transfers that it would send to the uplink, so a lost uplink cannot stall the merges.

Sub-event builder
-----------------

The builder takes one readout at a time. A ``readout_start`` that arrives while it is sending a late sub-event is kept and handled next.

It first compares the head of every port in ``readout_ports`` with the readout's trigger number, all ports at once and without taking anything. A port whose head is an HDR with that number passes. A port whose head is anything else holds a late transfer, which the builder sends as a late sub-event (lowest such port first) before it compares again. The sub-event header is written only when every port has passed or been marked missing, so the header waits for the slowest port's first packet.

Then the builder takes blocks in rotation, one block per port per round in port order, and skips a port whose transfer has ended or that is missing. It waits for a block that has not arrived. A block ends at the packet marked ``core_rx_block_end``, at a TRM, or after 128 packets. Each block is written whole into one of four 128-word slots of a ``lib_sram_sdp`` block memory and sent with its block header only when it is complete, because the header holds the packet count and the EOB checksum flag.

.. table:: Missing and error ports

   ===========================================================  =======================================================
   Event on a pending port                                      Result
   ===========================================================  =======================================================
   ``port_up`` low or ``port_restart`` pulse                    missing at once, a partly received block is parked.
                                                                A restart also sets trailer flag bit 1
   first readout time-out while its first HDR is not yet seen   missing, trailer flag bit 2
   later time-out while the builder waits for its block         missing, trailer flag bit 2
   a block with ``core_rx_block_bad``                           error bit, block flag bit 2
   TRM checksum differs from the sum of the DAT half-words       error bit
   ===========================================================  =======================================================

The readout time-out (READOUT_TIMEOUT) starts at ``readout_start``. When it first expires, it marks missing the ports that have not yet shown their HDR, and the ports already delivering carry on. From then on the timer runs only while the builder waits for the current port's next block with room to take it, and it restarts whenever the builder is not waiting. When it expires again, only that port is marked missing and the rotation goes on. Back-pressure on the event stream therefore never marks a port missing. READOUT_TIMEOUTS counts each readout in which the time-out marked a port. The blocks already taken from a missing port stay in the sub-event. The packets left of its transfer reach the builder later as a late sub-event.

A block that the builder is taking when its port drops or times out is not sent in the open sub-event. Its packets are parked in a second ``lib_sram_sdp`` of 2048 words, 128 for each port, because the link layer has already acknowledged them and a port that keeps its session sends only the rest of the block after the rejoin. When the builder next takes a block from that port, normally in the late sub-event that follows the rejoin, it first copies the parked packets back into the block slot at one per cycle and then takes the rest. The block therefore leaves whole, with its real packet count and its first-block flag, and the TRM checksum is checked across the drop. A ``port_restart`` pulse discards a parked block, because the far end of a new session drops the transfer as well. A block whose last packet is already staged when its port drops is finished and sent in the open sub-event, after which the port is missing.

When the last pending port is finished or missing, the builder writes trailer 0 and trailer 1 and pulses ``readout_done`` with ``readout_missing`` (bit i for port i + 1) and ``readout_status``, which is the OR of the status fields of the front ends' TRMs with bit 15 set when a port is missing.

Late sub-events
~~~~~~~~~~~~~~~

A late sub-event is sent when a late transfer turns up during the first look at a readout's ports, or when the builder is idle and a port whose link is up holds data. Its header carries the HDR's trigger number (for a parked block that starts with its HDR, the parked HDR's number), or, for the remainder of a transfer that lost its beginning, the number of the last readout request that went to that port, and readout type 0. It contains that port's blocks up to the one that holds the TRM, and trailer 0 has flag bit 0 set. If the port drops, restarts or passes READOUT_TIMEOUT (counted from the start of the late sub-event) before the TRM, the late sub-event is closed with that port in its missing mask. LATE_SUBEVENTS counts late sub-events.

Event stream
~~~~~~~~~~~~

``event_seq`` starts at 0 after reset, counts every sub-event sent (late ones included) and changes after the handshake of the word with ``event_last``, so it equals the sequence number in trailer 1 for the whole sub-event. ``event_late`` is set on every word of a late sub-event.

The block memory is read while the next block is written, so the builder gives one word per cycle (480 MB/s) as long as the ports deliver. The smoke testbench measures 964 words in 964 cycles over words 200 to 1163 of a sub-event of three ports with three full blocks each. A sub-event made of small blocks, or one that starts from idle, has gaps, because a block is sent only when it is complete.

Added ports
-----------

.. table:: Crossbar ports beyond the units chapter

   ===============================  ===  =====  ============================================================
   Port                             Dir  Width  Meaning
   ===============================  ===  =====  ============================================================
   host_request_valid/ready/data    in   68     slow-control requests from the host bridge (tied off until
                                                the bridge exists)
   host_reply_valid/ready/data      out  68     merged replies to host requests
   local_request_valid/ready/data   out  68     every slow-control request, to ``sc_endpoint``
   local_reply_valid/ready/data     in   68     the endpoint's reply
   hub_address                      in   16     from ``sc_endpoint``
   port_enable                      in   13     from ``sc_endpoint``
   trigger_timeout_us               in   16     from ``sc_endpoint``
   slow_control_timeout_us          in   16     from ``sc_endpoint``
   active_trigger                   out  12     trigger mask, bit i for port i + 1
   active_slow_control              out  12     slow-control mask
   slow_control_idle                out  1      no request being forwarded and no merge open
   trigger_discard_increment        out  4      busy-release replies discarded in this cycle
   slow_control_discard_increment   out  4      slow-control replies discarded in this cycle
   trigger_timeout_event and four   out  1      one-cycle events for the counters in the register chapter
   other ``*_event`` ports
   ===============================  ===  =====  ============================================================

The crossbar drives ``core_rx_ready`` of the downstream readout channels (index p*3+1) low. ``hub_core`` connects those channels to the builder's ``readout_valid``, ``readout_ready`` and ``readout_data`` (bit or slice p - 1 for port p), together with ``core_rx_block_end`` and ``core_rx_block_bad``. The builder also takes ``port_up``, ``port_restart``, ``hub_address`` and ``readout_timeout_us``, and gives ``readout_timeout_event`` and ``late_event``. The endpoint takes ``hard_rst_n`` for the core reset stretcher.

.. table:: Ports of the port-end stage ``xbar_port``

   ===============================================  ===  =====  ===================================================
   Port                                             Dir  Width  Meaning
   ===============================================  ===  =====  ===================================================
   link_rx_valid/ready/data, link_rx_block_end/bad  in   3+204  the link layer's three receive channels
   link_tx_valid/ready/data                         out  3+204  the link layer's three transmit channels
   link_up, link_restart, link_lock                 in   1      the link layer's status and the lock synchronizer
   core_rx_valid/ready/data, core_rx_block_end/bad  out  3+204  to the crossbar and the builder, registered
   core_tx_valid/ready/data                         in   3+204  from the crossbar, ``core_tx_ready`` registered
   port_up, port_restart, port_lock                 out  1      the status, one cycle later
   ===============================================  ===  =====  ===================================================

Smoke testbench
---------------

``make core-smoke`` runs ``tb/unit/core/core_smoke_tb.v`` in Icarus Verilog in under ten seconds. It connects the three units as ``hub_core`` does, through a port-end stage on every port, with behavioural link-layer queues on all thirteen ports (ports 1 to 3 up), a host bridge model and an event sink that stalls at random. Every expected packet and word is written out in the testbench, which prints one line per scenario and ends with the number of checks and PASS or FAIL. The target then rebuilds the testbench three times, each with one planted fault (status OR dropped in the busy-release merge, port number off by one in the block header, source order reversed in the slow-control merge), and fails unless each run fails.

.. table:: Smoke testbench scenarios

   ==================================================  ==========================================================
   Scenario                                            Checked
   ==================================================  ==========================================================
   register writes addressed to the hub                reply content, nothing forwarded
   trigger to ports 1 to 3                             forwarded to exactly those ports, merge waits for the last
                                                       port, status OR
   every trigger of the run                            latency at most 5 cycles on ports 1 to 3 (36 deliveries,
                                                       worst 4)
   stale busy-release reply, silent port               stale reply discarded, time-out, missing mask
   slow-control broadcast answered out of order        hub DAT first, then ports 1 to 3, node tags, length
   readout of three ports, one of two blocks           every block header, block order, trailers, status transfer
   readout with a silent port, then its late reply     missing and time-out flags, late sub-event, ``event_seq``
   three ports of three full blocks, steady sink       964 words in 964 cycles after the first two blocks
   port drop after one block                           block kept, port missing, remainder as a late sub-event
   port drop in the middle of a block, session kept    open sub-event without the block, port missing, after the
                                                       rejoin the whole block (62 packets, first and last flags,
                                                       no error) in a late sub-event
   host and uplink requests together                   each reply to its own master
   second trigger during an open merge                 forwarded at once, queued merge answered in order
   port drop and port restart during a merge           merge closes within 8 cycles, missing mask
   six triggers in a row                               five merged replies, one merge lost
   core and lane_left soft resets                      core reset after the merged reply, both held 32 cycles
   group request, unknown and read-only registers      status bits 0 and 2, slow-control time-out, late reply
                                                       discarded
   counters                                            every counter read back through the registers
   endpoint replies                                    checksum of every endpoint TRM
   ==================================================  ==========================================================

Known limits
------------

- A request that loses its TRM because the uplink or host drops mid-request keeps its master selected until a TRM arrives. The crossbar does not end the request on ``port_restart[0]``.
- A port disabled through PORT_ENABLE during a readout is not marked missing by the builder, which does not see PORT_ENABLE. It waits for the port's data or the readout time-out.
- The three merges serialize requests on their channel, so a readout request waits for the previous sub-event's status transfer.
- A port-end stage drops whatever the link layer offers in the cycle of a ``port_restart`` pulse and the next. This relies on the link layer clearing its queues before it reports the restart, and on a new session's first packet arriving at least one slot after the link comes up. A packet in those two cycles would be lost without a count.
- A packet that the crossbar offers to a port in the last cycle before it sees that port's restart passes the port-end stage after the stage's drop window and goes into the new session. Before the stages were added, the same held for packets written in the two cycles after the pulse.
- The event stream to the gigabit port, the host bridge streams and the gigabit port's configuration are registered only at the centre. If those units are placed at an edge, their streams need a stage at that end as well, which the boundary check does not cover.
- The smoke testbench does not reach the reply buffer overflow, a request longer than its HDR length, a readout request held behind an open readout, or a restart during a readout.
