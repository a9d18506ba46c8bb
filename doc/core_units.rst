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
   ``port_up`` low or ``port_restart`` pulse                    missing at once, a partly received block is parked
   ``port_restart`` pulse on a port that has not finished,      trailer flag bit 1 and the port's error bit, a parked
   pending or already missing                                   block is discarded
   first readout time-out while its first HDR is not yet seen   missing, trailer flag bit 2
   later time-out while the builder waits for its block         missing, trailer flag bit 2
   a block with ``core_rx_block_bad``                           error bit, block flag bit 2
   TRM checksum differs from the sum of the DAT half-words       error bit
   ===========================================================  =======================================================

The readout time-out (READOUT_TIMEOUT) starts at ``readout_start``. When it first expires, it marks missing the ports that have not yet shown their HDR, and the ports already delivering carry on. From then on the timer runs only while the builder waits for the current port's next block with room to take it, and it restarts whenever the builder is not waiting. When it expires again, only that port is marked missing and the rotation goes on. Back-pressure on the event stream therefore never marks a port missing. READOUT_TIMEOUTS counts each readout in which the time-out marked a port. The blocks already taken from a missing port stay in the sub-event. The packets left of its transfer reach the builder later as a late sub-event.

A block that the builder is taking when its port drops or times out is not sent in the open sub-event. Its packets are parked in a second ``lib_sram_sdp`` of 2048 words, 128 for each port, because the link layer has already acknowledged them and a port that keeps its session sends only the rest of the block after the rejoin. When the builder next takes a block from that port, normally in the late sub-event that follows the rejoin, it first copies the parked packets back into the block slot at one per cycle and then takes the rest. The block therefore leaves whole, with its real packet count and its first-block flag, and the TRM checksum is checked across the drop. A ``port_restart`` pulse discards a parked block, because the far end of a new session drops the transfer as well. A block whose last packet is already staged when its port drops is finished and sent in the open sub-event, after which the port is missing.

A restart means that the transfer is lost, so the builder flags it whenever the pulse arrives while the sub-event is open, even for a port that was marked missing earlier at its drop. It cannot flag a restart that is reported after the sub-event has closed. ``core_port_restart`` pulses when the link comes up with a new session, so after a reset of one lane side the pulse comes only at the rejoin, about 30 us after the drop, and the sub-event open during the reset has closed by then without the flag. The open sub-event gets the flag only when the link layer also pulses ``core_port_restart`` at the drop whenever its own lane side loses the session (its session level falls while the port is up). That change belongs to the link layer and is not yet made, so ``reset_lane_left`` and ``reset_lane_right`` stay listed misses.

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

Queued readout requests (specified, not built)
----------------------------------------------

This section is the design for review row R25. None of it is in the RTL yet. Today a readout request waits until the open sub-event's status TRM is taken, so every sub-event pays the request's trip, the front ends' response and the first block at lane rate before the builder can start. With queued requests the crossbar forwards up to four readout requests ahead, the front ends answer them in order, and the builder finds the next sub-event's transfers already in the readout queues when it closes the current one. Sub-events then leave back to back and in request order. :doc:`rates` derives the sizes for which this holds 100 MB/s.

Forwarding and the readout queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A readout is outstanding from the cycle its request HDR is forwarded until its status TRM has been taken by the uplink's link layer. The crossbar forwards a request HDR while fewer than four readouts are outstanding and holds it otherwise. Each forwarded request pulses ``readout_start`` as today, with the readout mask at that moment, and the crossbar pushes the request's source address and trigger number into its own queue of four entries. The builder pushes number, type and port mask into a start queue of four entries, which replaces the one-entry latch ``start_pending``. Both queues are filled in the same order and can never overflow, because the crossbar counts outstanding readouts.

.. table:: Readout queue

   ======================  =========  ======  ===================================================
   Queue                   Unit       Depth   Entry
   ======================  =========  ======  ===================================================
   request descriptors     crossbar   4       source address (16), trigger number (16)
   status replies          crossbar   4       ``readout_status`` (16), ``readout_missing`` (12)
   starts                  builder    4       trigger number (16), readout type (8), port mask
                                              (12), restart mask (12)
   ======================  =========  ======  ===================================================

The readout mask is no longer frozen while a readout is open. A port that becomes eligible joins it in the cycle after a request's TRM has been forwarded, so every request goes to one fixed set of ports and each start entry holds that set. A port that stops being eligible leaves the mask at once, as today.

Matching transfers to readouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A front end answers its requests in order, one transfer each, and every transfer's HDR carries the trigger number of its request. The builder opens the readout at the head of its start queue and compares each pending port's head HDR with three kinds of number:

.. table:: Head of a port's queue while readout N is open

   ============================================================  =========================================
   Head                                                          Result
   ============================================================  =========================================
   HDR with N                                                    the port passes, as today
   HDR with the number of a later entry of the start queue       the port has skipped N. It is marked
   that holds this port                                          missing at once with trailer flag bit 2
                                                                 left clear, and its head is left in
                                                                 place for the later readout
   anything else (HDR with an older or unknown number, or a      late transfer, sent as a late sub-event
   packet that is not an HDR)                                    before the builder compares again
   ============================================================  =========================================

A port's transfer for N + 1 arrives behind its TRM for N. The builder stops taking from a port once its TRM for N is staged, exactly as today, so that transfer stays in the builder's input queue and the link layer's readout queue until N closes. The link layer acknowledges no block beyond its four-block queue, so a fast port is held back by its own block handshake and loses nothing. When N closes, the builder pops the start queue and opens N + 1 in the next cycle, and the comparison usually finds every head already waiting.

The late-data rule of the idle builder changes in the same way: a port whose head is an HDR that matches a queued readout is not stray and waits for that readout.

Time-outs, missing and late transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

READOUT_TIMEOUT starts when a readout becomes the open one, not at its ``readout_start``, because a front end answers a queued request only after the earlier ones. Its two stages are unchanged: the first expiry marks the ports that have not shown their HDR, and later expiries mark only a port that the builder waits for with room to take its block. A port marked missing by the time-out sends its transfer later. That transfer then meets either a later open readout, which finds an older number at the head and sends it as a late sub-event, or the idle builder, which sends it as today. A late sub-event keeps the order of sub-events in the event stream, because it is written between two sub-events and never inside one.

Status replies
~~~~~~~~~~~~~~

The builder pulses ``readout_done`` once per readout in start order. The crossbar pushes ``readout_status`` and ``readout_missing`` into its status queue and sends the status transfers one at a time on the uplink's channel 1, each with the source address and number of the request descriptor at the head. It pops both heads when the TRM is taken, and only then does the readout stop counting as outstanding. While ``port_up[0]`` is low the status transfers are dropped as today, so the queue keeps draining.

Drop and restart with readouts outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Port events with several readouts outstanding

   ===============================  ========================================================================
   Event                            Result
   ===============================  ========================================================================
   ``port_up`` low, session kept    missing in the open readout at once, as today. Each queued readout that
                                    holds the port marks it missing at its opening unless the port is up
                                    again by then. The link layer replays the requests after the rejoin, so
                                    the port's transfers arrive and are taken either by a readout still
                                    queued or as late sub-events
   ``port_restart`` pulse           missing in the open readout with flag bit 1 and its error bit. The
                                    port's bit is set in the restart mask of every queued entry that holds
                                    it, because the new session has lost those requests. Each such readout
                                    then opens with the port missing, flag bit 1 and its error bit, and no
                                    late data can follow for it
   ===============================  ========================================================================

Crossbar changes
~~~~~~~~~~~~~~~~

The readout merge state ``readout_open`` becomes a count of outstanding readouts (0 to 4), and the channel-idle rule for the readout mask becomes "no request between its HDR and its TRM". The status sender takes its source address and number from the descriptor queue instead of the registers of the one open request. ``readout_start`` and its fields, and ``readout_done`` with its fields, keep their meaning and width.

Tests that would show it
~~~~~~~~~~~~~~~~~~~~~~~~

- Unit bench: four requests sent back to back to three ports that answer after a delay. Every request must be forwarded before the first status TRM, the sub-events must leave in order with no idle cycle between the trailer of one and the header of the next while the heads are waiting, and the status transfers must carry the numbers in order.
- Unit bench: a fifth request held until the first status TRM is taken.
- Unit bench: a port that answers N + 1 while N is open, with no transfer for N. The port must be missing in N at once, without a time-out, and its transfer must be taken whole in N + 1.
- Unit bench: a restart with three readouts outstanding. Every one of them must carry the port missing, flag bit 1 and its error bit, and no late sub-event may follow.
- Pin-level case: twelve ports with transfers of one DAT and requests back to back, in which the reference model checks the sub-event order and a rate check requires at least 100 MB/s of UDP payload over 40 sub-events.

Hung front end (specified, not built)
-------------------------------------

This section is the design for review row R30. None of it is in the RTL yet. A front end whose lane stays locked but which stops taking packets sends no acknowledgment. Its link layer's trigger window of 32 packets fills, then the 16-entry trigger transmit queue, the two entries of the port-end stage and the crossbar's transmit register, so the port holds 51 triggers. After that the crossbar holds every broadcast, because a trigger moves only when every active port can take it. No lock is lost, so the 6 us loss timer never drops the port.

Detection
~~~~~~~~~

Two rules drop such a port, and whichever fires first applies.

.. table:: Hung-port rules

   ======================  =====================================================================  ====================
   Rule                    Condition                                                              Time to drop
   ======================  =====================================================================  ====================
   acknowledgment stall    in the link layer, two acknowledgment time-outs in a row on the        8.2 us after the
                           trigger channel with no acknowledgment of that channel between them,   first unanswered
                           while the lane is locked and the link is up                            trigger, at most
   full trigger register   in the crossbar, a trigger waits and this port's transmit register     16 core cycles
                           for channel 0 has stayed full for 8 core cycles (133 ns)               (267 ns)
   ======================  =====================================================================  ====================

The acknowledgment time-out is 512 lane cycles (4.096 us), so the first rule fires 8.19 us after the last acknowledgment of the trigger channel, and ``core_port_up`` falls 3 core cycles later, within 8.3 us and within the specification's 10 us. A locked lane carries a valid ordered set at least every 6 us, or the loss timer drops it, and every IDL acknowledges every trigger that the far end has taken. Two time-outs without progress therefore mean that the far end took no trigger for 8.2 us. The rule watches only the trigger channel, because a front end may refuse slow-control and readout requests for a while at a full receive queue, and those channels have their own merge time-outs.

At the highest trigger rate, one trigger in every slot of the uplink (4.55 M/s), the port takes 8.3 / 0.22 = 38 triggers before the first rule drops it, against the 51 that it can hold. The broadcast therefore never waits for a hung port at any trigger rate, and the second rule is only a backstop for a front end that acknowledges now and then but too slowly to keep its queue from filling. A healthy port never fills its register, because triggers reach it no faster than its lane sends them. The backstop's wait of 8 cycles and the 2 cycles to clear the port's mask add at most 10 core cycles (167 ns) to a trigger, which takes the worst case of :doc:`latency` from 962 ns to 1129 ns, still within 1200 ns.

Drop and rejoin
~~~~~~~~~~~~~~~

The acknowledgment-stall rule takes the link down in the link layer, with its session kept, as a loss of lock does. ``core_port_up`` then falls, and the crossbar and builder drop the port exactly as a lost port: it leaves every mask in the next cycle, every open merge marks it missing, and the open sub-event marks it missing. The full-register rule sets the port's bit in a new crossbar register ``hung_ports``, which acts on eligibility like a low ``port_up``. The bit is cleared when ``port_up`` is low or the port's PORT_ENABLE bit is cleared.

After a hung drop the link layer holds the link down for 100 us before it answers the start-up exchange, so a front end that stays hung is dropped about once every 108 us instead of flapping. It then rejoins as a lost port does. With the session kept, the unacknowledged triggers are replayed, and their busy-release replies are discarded because their numbers match no open merge.

Flags
~~~~~

A hung port is in the missing-port mask of every busy-release, slow-control and readout reply whose merge or readout it leaves, with bit 15 of the status set, as for a lost port. The sub-event trailer also sets flag bit 3 (see :doc:`formats`), so that the event builder can tell a hung front end from a lost one. The builder takes the flag from a new level ``port_hung`` that the link layer raises from the drop until the link is up again, and from the crossbar's ``hung_ports``.

.. table:: Figures of the hung-port design

   ================================================  ==========================
   Quantity                                          Value
   ================================================  ==========================
   triggers held for one port                        32 + 16 + 2 + 1 = 51
   acknowledgment time-out                           4.096 us
   time-outs without progress before the drop        2 (8.2 us)
   drop to ``core_port_up`` low                      3 core cycles
   triggers sent to the port before the drop         38, at one trigger per uplink slot
   full-register wait before the crossbar drops it   8 core cycles
   worst trigger latency on the other ports          1129 ns (bound 1200 ns)
   hold-off before the rejoin                        100 us
   ================================================  ==========================

Tests that would show it
~~~~~~~~~~~~~~~~~~~~~~~~

- Pin-level case: the far end of port 5 stops taking packets while its lane stays locked, with triggers every 2 us and readout on every port. Port 5 must be down within 10 us, every other port must receive every trigger within 1200 ns, every reply after the drop must carry port 5 missing, and the sub-event open at the drop must carry trailer flag bit 3. The far end then takes packets again and must rejoin after the hold-off.
- The same case with one trigger in every uplink slot, where the broadcast must never wait.
- Unit bench: a port whose transmit register stays full must be dropped by the crossbar after 8 cycles with ``hung_ports`` set, and a trigger offered at the same time must reach the other ports within 16 cycles.
- Link smoke bench: an end that stops taking packets must be taken down after two trigger time-outs, and an end that refuses slow-control packets for 20 us must not.

Known limits
------------

- A request that loses its TRM because the uplink or host drops mid-request keeps its master selected until a TRM arrives. The crossbar does not end the request on ``port_restart[0]``.
- A port disabled through PORT_ENABLE during a readout is not marked missing by the builder, which does not see PORT_ENABLE. It waits for the port's data or the readout time-out.
- The three merges serialize requests on their channel, so a readout request waits for the previous sub-event's status transfer. The design above lifts this for readout requests.
- The crossbar moves a broadcast only when every active port can take it, so a front end that stops taking packets while its lane stays locked holds the triggers of every port. The design above bounds the wait.
- A port-end stage drops whatever the link layer offers in the cycle of a ``port_restart`` pulse and the next. This relies on the link layer clearing its queues before it reports the restart, and on a new session's first packet arriving at least one slot after the link comes up. A packet in those two cycles would be lost without a count.
- A packet that the crossbar offers to a port in the last cycle before it sees that port's restart passes the port-end stage after the stage's drop window and goes into the new session. Before the stages were added, the same held for packets written in the two cycles after the pulse.
- The event stream to the gigabit port, the host bridge streams and the gigabit port's configuration are registered only at the centre. If those units are placed at an edge, their streams need a stage at that end as well, which the boundary check does not cover.
- The smoke testbench does not reach the reply buffer overflow, a request longer than its HDR length, a readout request held behind an open readout, or a restart during a readout.
