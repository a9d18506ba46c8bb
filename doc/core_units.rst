Crossbar and sub-event builder
==============================

The crossbar, the sub-event builder and the slow-control endpoint run on ``core_clk`` (60 MHz). The crossbar takes requests from the uplink and the host bridge, broadcasts them to the active downstream ports and merges the replies. The builder reads the readout channels of ports 1 to 12 and writes sub-events to the gigabit port. The endpoint holds the hub's own registers (see the register chapter). Their fixed ports are listed in the units chapter, and this chapter gives their behaviour and the ports added to them.

Every register in this chapter is reset by ``core_rst_n``. Time-outs are counted in microsecond ticks, one every 60 core cycles, so a merge with a time-out of T microseconds closes between T and T + 1 microseconds after it opens.

Port boundaries and latency
---------------------------

The crossbar sits in the middle of the device and the link layers sit at its left and right edges (ports 0 to 6 left, 7 to 12 right), so every stream between them is registered at both ends and no path has to cross the device in one cycle.

The receive direction runs on credits. Each receive channel ends at the crossbar or the builder in a queue (``xbar_queue``) with no ``ready``, and the port end keeps one credit for every entry of that queue. The port end takes a packet from the link layer only while it holds a credit, and passes it on through one data register that loads in every cycle and a valid register that marks the packet. The queue returns a credit pulse (``core_rx_credit``) from a register when it hands a packet on, and the port end registers the pulse again before it counts it. A credit therefore comes back 4 cycles after its packet was taken, so a queue of two entries passes one packet every second cycle and a queue of four entries one packet per cycle.

.. table:: Receive queues and credits

   ===========================================  =======  ==========================================
   Channel                                      Entries  Rate
   ===========================================  =======  ==========================================
   uplink trigger, readout request and           2        one packet every second cycle
   slow-control request (crossbar)
   downstream busy-release and slow-control      2        one packet every second cycle
   replies (crossbar)
   downstream readout (builder)                  4        one packet per cycle
   ===========================================  =======  ==========================================

The builder takes a port's blocks one after another, so its queues need the full rate. Every other channel needs far less, because a port moves at most one packet per 13 core cycles. ``xbar_port`` takes the readout channel's credit count as the parameter ``READOUT_CREDITS``, which ``hub_core`` sets to 2 for the uplink and 4 for the downstream ports.

In the transmit direction the three broadcast channels leave the crossbar from their fan-out's shared data register and a pending bit per port (see Broadcast below), and the uplink's three channels leave through a two-entry skid buffer each. The port end holds one register per channel. The register takes a packet only while it is empty and offers it to the link layer's transmit queue, so a channel passes one packet every second cycle. The ``ready`` it gives the crossbar is the empty flag itself, a register with no gate behind it, and the crossbar passes it through at most two LUT levels before a register (see Boundary check below), so a link layer's ``ready`` never reaches the broadcast decision in the same cycle. The host request enters and the host reply leaves the crossbar through a two-entry skid buffer, and the endpoint's reply through a one-entry register.

The port end also registers ``port_up``, ``port_restart``, ``port_hung``, ``port_drop`` and the lock status. ``hub_core`` instantiates it in its port loop as ``ports[p].boundary``, next to ``ports[p].link``, so that a floorplan region for the port can hold both. The crossbar and the builder register ``port_up`` and ``port_restart`` again, and the endpoint registers the port status that it reads.

A restart drops what is in flight on the port. The link layer clears its queues before it reports a restart, so that data belongs to the old session. From the cycle of ``link_restart`` the port end takes nothing from the link layer for 5 cycles and holds its credit counts at the queue sizes, and the crossbar's and the builder's queues of the port are cleared one cycle after the registered restart reaches them. The last credit of the old session therefore arrives while the counts are held, and the first packet of the new session finds empty queues. The transmit registers drop what they hold and what they are offered in the cycle of the restart and in the next.

A port that leaves the masks in the middle of a transfer gets nothing more of it from the fan-out, while its link layer keeps what it already holds and sends it on a kept session, and a disabled port's link stays up. The port end therefore closes such a transfer itself. The crossbar gives it ``port_left``, a register that is high while the port is not eligible (see Active ports below), and for the uplink while ``port_up[0]`` is low, a restart is pulsing or ``port_hung[0]`` is high. It reaches the port end's own register when the fan-out no longer offers the port anything. On the readout and slow-control channels of a downstream port, and on all three channels of the uplink (parameter ``CLOSE_CHANNELS``), the port end follows the packets in its transmit register: an HDR opens a transfer, whose number (bits 15:0) it keeps, and a TRM ends it. The state is read from the register's own packet, and the TRM is owed from a register (``due``), so the crossbar's packet still passes at most 2 LUT levels before a register. When the port end sees ``port_left`` while a transfer is open, it sets ``due``, and from the next cycle it loads the closing TRM of :doc:`formats` (source 0x0000, the HDR's number, status 0x8000, checksum 0) in a cycle its register is empty, or in the cycle the link layer takes the packet it holds. While ``due`` is set the register does not become empty, so no later packet of the crossbar can pass the TRM. A restart clears ``due`` and the open transfer, because both ends of the new session drop the transfer.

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
   ``readout_done``                                      status HDR offered to the uplink's link layer           4
   ====================================================  ======================================================  ======

A trigger therefore spends 4 cycles (67 ns) of its 83 ns crossbar budget (see :doc:`latency`) at every port that can take it, and no port that cannot take it delays the others (see Broadcast below). The smoke testbench and the unit testbench measure the trigger row. The other rows are read from the RTL.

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
- passes more than 2 LUT levels before its first register, or
- is a returned credit that passes any LUT before its register at the port end.

The check also fails unless exactly 39 credit bits, one per port and channel, reach the port-end stages.

The target then applies each fault of ``flow/core/boundary_plants.tsv`` to a copy of the sources and fails unless the check fails on the copy too.

.. table:: Boundary check results

   ===============================================  ============================================================
   Input                                            Result
   ===============================================  ============================================================
   ``hub_core`` with the port-end stages            passes, 6442 net bits with 39 credit bits, at most 2 LUT
                                                    levels to a register
   ``hub_core`` before the stages were added        fails, 6391 findings (link layer wired to the centre units)
   port's transmit ``ready`` ORed into the          fails, reaches the crossbar's event outputs before a register
   broadcast decision (``ready-into-broadcast``)    (7 LUT levels)
   transmit ``ready`` passed straight through a     fails, ``core_tx_ready`` driven by the link layer's
   port-end stage (``ready-through-port-stage``)    ``ready`` and not by a register
   credit taken from the queue's pop without a      fails, ``readout_credit`` driven by logic and not by a
   register (``credit-unregistered-at-sink``)       register
   credit counted at the port end without its own   fails, the credit reaches the port end's
   register (``credit-unregistered-at-port``)       ``link_rx_ready`` before a register
   ===============================================  ============================================================

Active ports
------------

The crossbar keeps one active-port mask per channel. Port p is eligible while ``port_up[p]`` is high, its bit in PORT_ENABLE is set and ``port_restart[p]`` is not pulsing. An eligible port joins a channel's mask only in a cycle in which that channel is idle:

- trigger channel: no busy-release merge open and none queued;
- readout channel: no request being forwarded (from its HDR until its TRM has been forwarded);
- slow-control channel: no request being forwarded and no merge open or sending.

Port p is not eligible either while its bit in ``hung_ports`` is set (see Hung front end below). A port that stops being eligible leaves all three masks in the next cycle. Every open merge stops waiting for it at the same time and marks it missing, and any packet waiting in its transmit register is cleared. The readout mask is the ``active_ports`` output to the builder.

Broadcast
---------

Each broadcast channel has one fan-out (``xbar_fanout``: ``trigger_fanout``, ``readout_fanout`` and ``control_fanout``). It holds the packet once, in a shared data register that drives ``core_tx_data`` of every port, and sets a pending bit for every live port that the packet goes to. The pending bit is the port's ``core_tx_valid`` and clears in the cycle the port end takes the packet. A port that leaves its channel's mask, which includes a restart, has its pending bit cleared in the next cycle and is ignored by the fan-out from the cycle it leaves. Its port end closes the transfer that this cuts (see Port boundaries and latency above).

.. table:: Fan-out registers

   =================  ======================  ==============================================================
   Register           Width                   Meaning
   =================  ======================  ==============================================================
   ``shared_data``    68                      the packet, loaded when the fan-out takes one
   ``pending``        13                      bit p set while port p has not taken the packet
   ``port_overflow``  13 (trigger fan-out)    bit p set for one cycle after port p lost a trigger
   =================  ======================  ==============================================================

Port 0 is the local endpoint on the slow-control channel, which is always live and gets every request, and it is unused on the trigger and readout channels.

Because every port receives the same word, one register replaces the two entries and the multiplexer that each port had before. The crossbar synthesized alone (``synth_ecp5 -nowidelut``, yosys 0.69) shrinks as follows.

.. table:: Crossbar alone, before and after the shared register

   =====================================  ======  =====  ===============  ========
   Commit                                 LUT4    CCU2C  TRELLIS_FF       DPR16X4
   =====================================  ======  =====  ===============  ========
   3cf4e7c, a skid buffer for each port   6,080   46     7,271            422
   be56837, one register for each         3,443   46     2,418            422
   fan-out
   =====================================  ======  =====  ===============  ========

A trigger (an HDR on the uplink's channel 0) is forwarded to every port in the trigger mask in the cycle after it reaches the head of the uplink's input register, and it never waits, neither for a port nor for a merge. A port that takes it while it is shown, or in the cycle the next trigger is broadcast, gets every trigger. A port that has still not taken it when the next trigger is broadcast loses the older trigger, because the shared register now holds the newer one. Its pending bit stays set, and ``port_overflow`` reports it in the next cycle. The crossbar raises ``port_drop`` 2 cycles after the broadcast and takes the port out of the trigger mask a cycle later, so it takes the newer trigger only if its port-end stage has room before then. A live port that a broadcast does not address loses a packet it had not taken in the same way, is reported and has its bit cleared (review row R47), although the crossbar addresses every live port with each trigger. The crossbar then drops the port as a hung port (see Hung front end below). Any other packet on the uplink's channel 0 is dropped.

The older trigger is given up for three reasons. The newer one can still meet the 1.2 us bound at that port, while the older one has already waited there for at least one trigger interval. The port leaves every open and queued busy-release merge three cycles later and is marked missing there, so no reply is awaited from it for either trigger. Keeping the older trigger would also need a copy for each port, which is what the shared register saves.

Up to commit 3cf4e7c every port had a two-entry skid buffer in each fan-out, an output register and a spare entry. A port then lost a trigger only when it had taken neither of the two before, and it lost the newest one and kept the two older ones. A port now loses a trigger, and is dropped, one trigger earlier. The report also comes one cycle later than before, because the port's ``ready`` must pass a register before it reaches the hung-port logic. Taken straight from ``ready``, the report fails ``make core-boundary`` with 4 LUT levels on every trigger channel.

A readout request HDR waits while four readouts are outstanding (see Queued readout requests below). When it is forwarded, ``readout_start`` pulses with the HDR's trigger number, readout type (bits 31:24) and the readout mask as ``readout_ports``. The request's remaining packets go to the same ports. A packet that is not an HDR and arrives outside a request is dropped.

Slow-control requests come from the uplink and from the host bridge, one request at a time. When both have a request waiting, they take turns. A request HDR waits until the previous request's TRM has been forwarded and its merged reply has left the crossbar.

The uplink can drop before its request's TRM arrives. When ``port_up[0]`` is low, ``port_restart[0]`` pulses or ``port_hung[0]`` is high while an uplink request is being forwarded, the crossbar ends the request in the next cycles with the closing TRM of :doc:`formats` (source 0x0000, the request's number, status 0x8000, checksum 0), sent to the endpoint and to every port of the request. The merge then closes as for any other request, its reply is dropped while the uplink is down, and a waiting host request is served next. Whatever arrives later of the cut request is dropped as packets outside a request, so the first HDR of the uplink's next session starts a new request. A readout request cut between its HDR and its TRM is closed in the same way on the readout channel. A host request is closed by the bridge's own TRM at a host reset (see :doc:`interface`). A request whose target is the hub's network address (not 0x0000) goes only to the endpoint. Any other request goes to the endpoint and to every port in the slow-control mask, and the endpoint decides from the address classes whether it answers with data.

On the readout and slow-control channels the fan-out takes a packet only in a cycle in which no live port has its pending bit set, even a port that the packet does not go to. Its ``ready`` is therefore an AND of registers, and neither the port set nor a port's ``ready`` is on that path. Nothing is lost on these channels. When every port takes the packet in the cycle it is shown, a packet moves every second cycle, the rate of the port-end register, and a port that takes it later holds the channel for every port.

Busy-release merge
------------------

Each forwarded trigger queues a merge with its trigger number, the trigger's source address and the trigger mask at that moment. The queue holds the open merge and four waiting behind it. A merge opens when the previous one has sent its reply. It waits for every port in its set that is still active, and ports of the set that left in the meantime are missing from the start.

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

The merge opens with the request HDR. Its sources are the endpoint and the ports the request went to. It takes them strictly in the order endpoint, port 1, ..., port 12 while its DAT buffer has room, and a later source's reply waits in its link layer until its turn. Once the buffer is full, every further DAT is dropped whatever its source, so the merge then takes the lowest waiting source that offers a packet, and a long reply no longer waits for the sources ahead of it. When every source answers before the time-out, the merged reply is the same as strict order gives. A silent source no longer holds back the sources behind it once the buffer is full, so at the time-out only the sources that did not finish are missing, and the statuses of the others are in the OR.

Each source has its own phase. An HDR with the request's transfer number starts the source's reply. Each following DAT is stored with bits 63:48 replaced by the source address of that HDR, and the TRM ORs its status in and finishes the source. An HDR with another number starts a transfer that is discarded and counted, and packets before an HDR are dropped. A source that drops is marked missing at once. At the time-out (SLOW_CONTROL_TIMEOUT) every source not yet finished is marked missing. The DATs already stored from a missing source stay in the reply.

The merged reply goes to the master that sent the request, the uplink's channel 2 or the host reply stream. It is HDR (source the hub, target the request's source, length the number of DATs stored, the transfer number), the DATs, and TRM (source the hub, the transfer number, status the OR of every source's status with bit 15 set when a source is missing and bit 14 set when DATs were dropped, and the missing-port mask in place of the checksum). The HDR and TRM carry the network address that the hub holds when they are sent, so after a request that writes NETWORK_ADDRESS they carry the new address. The DATs are held in a 512-word buffer (``lib_sram_sdp``, 64 bits wide) until every source is finished, because the HDR must carry their count. A DAT that finds the buffer full is dropped and counted in SLOW_CONTROL_OVERFLOWS. A broadcast to the hub and twelve ports fits for requests of up to 39 accesses.

While no slow-control merge is open, the crossbar discards everything that arrives on the downstream slow-control channels and on the endpoint's reply, and counts each discarded HDR.

Readout status
--------------

When the builder pulses ``readout_done``, the crossbar pushes ``readout_status`` and ``readout_missing`` into its status queue. It sends one status transfer at a time on the uplink's channel 1, HDR (source the hub, target the source of the request at the head of its descriptor queue, length 0, that request's trigger number) and TRM (source the hub, the trigger number, the status, and the missing mask shifted so that bit p stands for port p). It pops both queues when the TRM is taken, and only then does the readout stop counting as outstanding.

While the uplink's ``port_up[0]`` is low, the crossbar drops the merged replies and status transfers that it would send to the uplink, so a lost uplink cannot stall the merges and the status queue keeps draining.

Sub-event builder
-----------------

The builder builds one readout at a time. Every ``readout_start`` is pushed into a start queue of four entries, and the idle builder opens the readout at its head (see Queued readout requests below).

It first compares the head of every port in ``readout_ports`` with the readout's trigger number, all ports at once and without taking anything, and compares a head that does not match with the numbers of the readouts still in the start queue. A port whose head is an HDR with the open number passes. A port whose head is an HDR with the number of a queued readout that holds the port has skipped the open one and is marked missing. A port whose head is anything else holds a late transfer, which the builder sends as a late sub-event (lowest such port first) before it compares again. The sub-event header is written only when every port has passed or been marked missing, so the header waits for the slowest port's first packet.

Then the builder takes blocks in rotation, one block per port per round in port order, and skips a port whose transfer has ended or that is missing. It waits for a block that has not arrived. A block ends at the packet marked ``core_rx_block_end``, at a TRM, or after 128 packets. Each block is written whole into one of four 128-word slots of a ``lib_sram_sdp`` block memory and sent with its block header only when it is complete, because the header holds the packet count and the EOB checksum flag.

.. table:: Missing and error ports

   ===========================================================  =======================================================
   Event on a pending port                                      Result
   ===========================================================  =======================================================
   ``port_up`` low or ``port_restart`` pulse                    missing at once, a partly received block is parked
   ``port_restart`` pulse on a port that has not finished,      trailer flag bit 1 and the port's error bit, a parked
   pending or already missing                                   block is discarded
   ``port_hung`` raised while the port is pending or missing    missing, trailer flag bit 3
   first readout time-out while its first HDR is not yet seen   missing, trailer flag bit 2
   later time-out while the builder waits for its block         missing, trailer flag bit 2
   a block with ``core_rx_block_bad``                           error bit, block flag bit 2
   TRM checksum differs from the sum of the DAT half-words       error bit
   ===========================================================  =======================================================

The readout time-out (READOUT_TIMEOUT) starts when the readout opens, which for a queued readout is when the one before it closes. When it first expires, it marks missing the ports that have not yet shown their HDR, and the ports already delivering carry on. From then on the timer runs only while the builder waits for the current port's next block with room to take it, and it restarts whenever the builder is not waiting. When it expires again, only that port is marked missing and the rotation goes on. Back-pressure on the event stream therefore never marks a port missing. READOUT_TIMEOUTS counts each readout in which the time-out marked a port. The blocks already taken from a missing port stay in the sub-event. The packets left of its transfer reach the builder later as a late sub-event.

A block that the builder is taking when its port drops or times out is not sent in the open sub-event. Its packets are parked in a second ``lib_sram_sdp`` of 2048 words, 128 for each port, because the link layer has already acknowledged them and a port that keeps its session sends only the rest of the block after the rejoin. When the builder next takes a block from that port, normally in the late sub-event that follows the rejoin, it first copies the parked packets back into the block slot at one per cycle and then takes the rest. The block therefore leaves whole, with its real packet count and its first-block flag, and the TRM checksum is checked across the drop. A ``port_restart`` pulse discards a parked block, because the far end of a new session drops the transfer as well. A block whose last packet is already staged when its port drops is finished and sent in the open sub-event, after which the port is missing.

A restart means that the transfer is lost, so the builder flags it whenever the pulse arrives while the sub-event is open, even for a port that was marked missing earlier at its drop. It cannot flag a restart that is reported after the sub-event has closed. ``core_port_restart`` pulses when the link comes up with a new session, so after a reset of one lane side the pulse comes only at the rejoin, about 30 us after the drop, and the sub-event open during the reset has closed by then without the flag. The open sub-event gets the flag only when the link layer also pulses ``core_port_restart`` at the drop whenever its own lane side loses the session (its session level falls while the port is up). That change belongs to the link layer and is not yet made, so ``reset_lane_left`` and ``reset_lane_right`` stay listed misses.

When the last pending port is finished or missing, the builder writes trailer 0 and trailer 1 and pulses ``readout_done`` with ``readout_missing`` (bit i for port i + 1) and ``readout_status``, which is the OR of the status fields of the front ends' TRMs with bit 15 set when a port is missing.

Late sub-events
~~~~~~~~~~~~~~~

A late sub-event is sent when a late transfer turns up during the first look at a readout's ports, or when the builder is idle and a port whose link is up holds data. Its header carries the trigger number of the HDR at the port's head, or, for a parked block and for the remainder of a transfer that lost its beginning, the number of the HDR last taken or parked from that port, which the builder keeps for each port. The readout type is 0. It contains that port's blocks up to the one that holds the TRM, and trailer 0 has flag bit 0 set. If the port drops, restarts or passes READOUT_TIMEOUT (counted from the start of the late sub-event) before the TRM, the late sub-event is closed with that port in its missing mask. LATE_SUBEVENTS counts late sub-events.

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
   port_hung                        in   13     the link layers' hung-port levels, bit p for port p
   port_drop                        out  13     one-cycle pulse, bit p tells port p's link layer to take
                                                its link down as for a hung front end
   port_left                        out  13     registered, bit p high while port p is out of the masks
                                                (the uplink while it is down, restarting or hung)
   hung_ports                       out  13     ports dropped by the crossbar or reported hung, bit p for
                                                port p
   hung_drop_event                  out  1      one-cycle event when the crossbar drops one or more ports
   slow_control_idle                out  1      no request being forwarded and no merge open
   trigger_discard_increment        out  4      busy-release replies discarded in this cycle
   slow_control_discard_increment   out  4      slow-control replies discarded in this cycle
   trigger_timeout_event and four   out  1      one-cycle events for the counters in the register chapter
   other ``*_event`` ports
   ===============================  ===  =====  ============================================================

The crossbar drives ``core_rx_ready`` of the downstream readout channels (index p*3+1) low. ``hub_core`` connects those channels to the builder's ``readout_valid``, ``readout_ready`` and ``readout_data`` (bit or slice p - 1 for port p), together with ``core_rx_block_end`` and ``core_rx_block_bad``. The builder also takes ``port_up``, ``port_restart``, ``port_hung``, ``hub_address`` and ``readout_timeout_us``, and gives ``readout_timeout_event`` and ``late_event``. The endpoint takes ``hard_rst_n`` for the core reset stretcher.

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
   port_left                                        in   1      from the crossbar, registered here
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

Fan-out testbench
~~~~~~~~~~~~~~~~~

``make core-fanout`` (in CI, about 30 seconds with its planted faults) runs ``tb/unit/core/xbar_fanout_tb.v`` in Icarus Verilog. It drives a trigger fan-out (WAIT_ALL 0) and a request fan-out (WAIT_ALL 1) of 13 ports, each port played by a register that is empty when ready and busy for one cycle after a take, as in the port-end stage.

.. table:: Fan-out testbench cases

   ==============================================  =======================================================
   Case                                            Checked
   ==============================================  =======================================================
   trigger to twelve free ports                    shown at every live port in the cycle after it is
                                                   taken, one copy each, nothing at port 0
   port 5 takes neither of two triggers, port 7    ports other than 5 get both in order, port 7 not
   takes the first as the second is broadcast      reported, port 5 reported once and given only the
                                                   second when it resumes
   port 9 leaves with a trigger pending            offer withdrawn, no report at the next trigger, the
                                                   trigger after the rejoin taken
   port 10 leaves in the cycle the next trigger    no report for port 10, its offer withdrawn
   is broadcast
   port 8 holds a trigger when the next one        port 8 reported once, its offer withdrawn, neither
   leaves it out                                   trigger taken by it, the other ports get both
   3000 request packets to random port sets,       every port takes exactly the packets sent to it, in
   port 3 ready one cycle in ten, the others       order, the fan-out waits for port 3 and never reports
   three in four                                   an overflow
   port 4 stalls a request and then leaves         the next packet waits while port 4 is live, ``in_ready``
                                                   rises in the cycle port 4 leaves, port 4 gets the
                                                   packet after its rejoin
   ==============================================  =======================================================

The target then runs the bench on eight planted faults in copies of ``xbar_fanout.v`` and fails unless each one fails a case. On the design of commit 3cf4e7c, with two entries for each port, the second and fifth cases fail, because a port loses nothing at the first trigger it does not take and a stalled port does not hold the request fan-out until its spare entry is full.

.. table:: Planted faults of the fan-out testbench

   ======================  =================================================  =============================
   Fault                   Change                                             First case that fails
   ======================  =================================================  =============================
   pending-never-cleared   a pending bit is not cleared by a take             trigger to free ports
   overflow-not-raised     ``port_overflow`` held low                         port 5 misses a trigger
   overflow-when-taken     a port that takes the older trigger in the         port 5 misses a trigger
                           broadcast cycle is reported as well                (port 7)
   wait-all-ignored        ``in_ready`` high on the request fan-out           3000 request packets
   left-port-not-flushed   a port that leaves keeps its pending bit           port 9 leaves
   left-port-holds-ready   ``in_ready`` waits for a port that left            port 4 leaves
   unaddressed-port-       a port left out of a trigger keeps its bit for     port 8 left out of a trigger
   keeps-bit               the overwritten packet
   left-port-reported      a port that leaves as a trigger is broadcast is    port 10 leaves as a trigger
                           reported                                           is broadcast
   ======================  =================================================  =============================

Drop testbench
~~~~~~~~~~~~~~

``make core-drop`` (in CI, about 35 seconds with its planted faults) runs ``tests/unit/core/xbar_drop_tb.v`` in Icarus Verilog. It connects the crossbar to a port-end stage on every port as ``hub_core`` does, with ports 0 to 5 up. Behavioural link layers log every packet that a stage gives them, which is what the far end receives on a kept session, and the front ends answer every slow-control request at its TRM. The endpoint and the host bridge are models. Every case except the last fails on commit fa0e333, with the stages' and the crossbar's new ports left out of the bench.

.. table:: Drop testbench cases

   ==============================================  =======================================================
   Case                                            Checked
   ==============================================  =======================================================
   the uplink drops after 40 of the 300 reads      ports 1 to 5 get the HDR, the DATs forwarded and the
   of its request to 0x0000, the host then reads   closing TRM, the host's reply arrives, and after a
   the hub, the uplink returns with a new          restart the uplink's next request gets its own reply
   session
   port 3 drops after 30 of 250 reads and          port 3 gets the DATs forwarded, the closing TRM and the
   rejoins with its session kept                   next request whole, port 3 missing in the merged
                                                   reply, the other ports get the request whole
   port 5 drops and rejoins while its stage        port 5 gets the HDR and then the closing TRM once its
   holds a readout request HDR                     link layer takes packets again
   port 2 disabled after 20 of 100 reads of a      the closing TRM at port 2, then the next request whole
   broadcast
   the uplink drops between a readout request's    every port gets the HDR and the closing TRM, then the
   HDR and TRM and returns with a new session      next readout request whole
   the uplink drops while its stage holds the      the uplink gets the HDR and the closing TRM, and the
   merged reply's HDR                              next reply whole after it returns
   port 4 restarts in the middle of a request      no closing TRM in port 4's new session, the next
   with its link up                                request whole
   ==============================================  =======================================================

The target then runs the bench on eight planted faults in copies of ``crossbar.v`` and ``xbar_port.v`` and fails unless each one fails a case.

.. table:: Planted faults of the drop testbench

   ========================  ====================================================  ===========================
   Fault                     Change                                                First case that fails
   ========================  ====================================================  ===========================
   uplink-request-kept       an uplink request is never cut                        uplink drops in a request
   uplink-readout-kept       an uplink readout request is never cut                uplink drops in a readout
                                                                                   request
   uplink-not-left           ``port_left`` of the uplink held low                  uplink drops during its
                                                                                   reply
   left-ignored              the port end ignores ``port_left``                    port 3 drops
   owed-not-kept             the owed TRM is forgotten when ``port_left`` falls    port 5 drops with a held
                                                                                   HDR
   restart-keeps-open        a restart does not clear the open transfer            port 4 restarts
   held-packet-overwritten   the closing TRM replaces the packet the register      port 5 drops with a held
                             holds                                                 HDR
   trailer-without-number    the closing TRM carries number 0                      port 3 drops
   ========================  ====================================================  ===========================

Queued readout requests
-----------------------

Up to four readout requests are forwarded ahead (review row R25). The front ends answer them in order, and the builder finds the next sub-event's transfers already in the readout queues when it closes the current one, so sub-events leave back to back and in request order. Without the queue every sub-event would pay the request's trip, the front ends' response and the first block at lane rate before the builder could start. :doc:`rates` derives the sizes for which the queue holds 100 MB/s.

Forwarding and the readout queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A readout is outstanding from the cycle its request HDR is forwarded until its status TRM has been taken by the uplink's link layer. The crossbar forwards a request HDR while fewer than four readouts are outstanding and holds it otherwise. Each forwarded request pulses ``readout_start`` with the readout mask at that moment, and the crossbar pushes the request's source address and trigger number into its descriptor queue. The builder pushes number, type and port mask into its start queue. Both queues are filled in the same order and never overflow, because the crossbar counts outstanding readouts.

.. table:: Readout queues

   ======================  =========  ======  ===================================================
   Queue                   Unit       Depth   Entry
   ======================  =========  ======  ===================================================
   request descriptors     crossbar   4       source address (16), trigger number (16)
   status replies          crossbar   4       ``readout_status`` (16), ``readout_missing`` (12)
   starts                  builder    4       trigger number (16), readout type (8), port mask
                                              (12), restart mask (12)
   ======================  =========  ======  ===================================================

The readout mask is not frozen while readouts are outstanding. A port that becomes eligible joins it in the cycle after a request's TRM has been forwarded, so every request goes to one fixed set of ports and each start entry holds that set. A port that stops being eligible leaves the mask at once.

Matching transfers to readouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A front end answers its requests in order, one transfer each, and every transfer's HDR carries the trigger number of its request. The builder opens the readout at the head of its start queue and compares each pending port's head with three kinds of number:

.. table:: Head of a port's queue while readout N is open

   ============================================================  =========================================
   Head                                                          Result
   ============================================================  =========================================
   HDR with N                                                    the port passes
   HDR with the number of a later entry of the start queue       the port has skipped N. It is marked
   that holds this port                                          missing at once with trailer flag bit 2
                                                                 left clear, and its head is left in
                                                                 place for the later readout
   anything else (HDR with an older or unknown number, or a      late transfer, sent as a late sub-event
   packet that is not an HDR)                                    before the builder compares again
   ============================================================  =========================================

The builder compares every head with N at once, one cycle behind. Only the lowest port whose head is not an HDR with N is then compared with the queued readouts, in one further cycle before the builder decides between a skip and a late sub-event. One comparator for every port and queue entry would cost about 930 LUTs, which the builder's budget does not hold.

A port's transfer for N + 1 arrives behind its TRM for N. The builder stops taking from a port once its TRM for N is staged, so that transfer stays in the builder's input queue and the link layer's readout queue until N closes. The link layer acknowledges no block beyond its four-block queue, so a fast port is held back by its own block handshake and loses nothing. When N closes, the builder pops the start queue and opens N + 1 in the next cycle, and the comparison usually finds every head already waiting.

The idle builder sends a port's data as a late sub-event only while its start queue is empty and no ``readout_start`` has just arrived, so a head that answers a queued readout always waits for that readout.

Time-outs, missing and late transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

READOUT_TIMEOUT starts when a readout opens, not at its ``readout_start``, because a front end answers a queued request only after the earlier ones. A port marked missing by the time-out sends its transfer later. That transfer then meets either a later open readout, which finds an older number or a DAT at the head and sends it as a late sub-event, or the idle builder. A late sub-event keeps the order of sub-events in the event stream, because it is written between two sub-events and never inside one.

The late sub-event of a remainder (a transfer that lost its beginning, or a parked block that does not start with its HDR) carries the trigger number of the HDR last taken or parked from that port (review row R32). The builder keeps that number for each port, because with readouts queued the last request sent to the port can be up to three readouts later than the transfer.

Status replies
~~~~~~~~~~~~~~

The builder pulses ``readout_done`` once per readout in start order, and the crossbar answers them in that order (see Readout status above). ``readout_start`` and its fields, and ``readout_done`` with its fields, keep their meaning and width.

Drop and restart with readouts outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Port events with several readouts outstanding

   ===============================  ========================================================================
   Event                            Result
   ===============================  ========================================================================
   ``port_up`` low, session kept    missing in the open readout at once. Each queued readout that holds
                                    the port marks it missing when it opens unless the port is up again by
                                    then. The link layer replays the requests after the rejoin, so the
                                    port's transfers arrive and are taken either by a readout still queued
                                    or as late sub-events
   ``port_restart`` pulse           missing in the open readout with flag bit 1 and its error bit. The
                                    port's bit is set in the restart mask of every queued entry that holds
                                    it, because the new session has lost those requests. Each such readout
                                    then opens with the port missing, flag bit 1 and its error bit, and no
                                    late data follows for it
   ===============================  ========================================================================

Unit-bench cases
~~~~~~~~~~~~~~~~

``make unit-core`` runs five cases of queued readouts, each of which fails on the RTL before the queue was built (commit 4759ee9, with the new ports left out of the bench). The figures are from commit 38dfd1b.

.. table:: Queued readout cases in the unit bench

   ==============================================  =======================================================
   Case                                            Checked
   ==============================================  =======================================================
   five requests back to back, ports 2, 5 and 9    four ``readout_start`` pulses and four requests at every
                                                   port before any status, the fifth forwarded only after
                                                   the first status TRM is taken, five sub-events word by
                                                   word in order, at most 8 cycles from one trailer to the
                                                   next header while the heads wait (1 measured), status
                                                   transfers in order with their numbers and statuses
   port 5 answers only the second of two           port 5 missing in the first with no flag, closed 146
   readouts                                        cycles after the answers with no time-out, its transfer
                                                   whole in the second, no late sub-event
   port 5 stalls after its first block with        the first closed by the time-out with port 5 cut, the
   four readouts queued (R32)                      remainder as a late sub-event numbered with the first
                                                   readout, then the three later sub-events whole
   port 9 restarts with three readouts             each of the three with port 9 missing, flag bit 1 and
   outstanding                                     its error bit, no late sub-event
   port 5 drops in the middle of its second        the open and both queued sub-events with port 5
   block with three readouts outstanding,          missing, after the rejoin the parked block as a late
   session kept (R32)                              sub-event numbered with the first readout, then the two
                                                   replayed transfers as late sub-events
   ==============================================  =======================================================

The pin-level rate cases of :doc:`testbench` ran on d971ef8 with far ends that wait for each request: 113.15 MB/s of UDP payload with twelve 4 KB fragments, 117.06 MB/s with twelve 8 KB fragments and 103.21 MB/s with the smallest sub-event of 39 words, each over more than 2 ms (``runs/tb-full-2026-12-20.md``).

Hung front end
--------------

A front end whose lane stays locked but which stops taking packets sends no acknowledgment and never loses lock, so the 6.8 us loss timer never drops it (review row R30). Two rules take such a port out, one in its link layer and one in the crossbar, and whichever fires first applies. Neither makes the broadcast wait for the port.

Detection
~~~~~~~~~

.. table:: Hung-port rules

   ======================  =====================================================================  ====================
   Rule                    Condition                                                              Time to drop
   ======================  =====================================================================  ====================
   oldest trigger stalled  in the link layer, the oldest unacknowledged trigger has waited 2048   16.4 us after the
                           lane cycles since its last move or its last try, or the seventeenth    last move or try,
                           try comes without a move. A try is a time-out of the trigger channel   or at the
                           or an RTR that rewinds the channel to that trigger (see :doc:`link`)   seventeenth try
   trigger not taken       in the crossbar, a trigger is broadcast while this port's pending      2 core cycles after
                           bit still holds the trigger before                                     that broadcast (3 to
                                                                                                  leave every mask)
   ======================  =====================================================================  ====================

A front end that takes nothing and sends no RTR is dropped at the seventeenth time-out, 73 to 123 us after the store, whether or not new triggers follow, because a working front end whose every copy of a trigger is damaged shows the hub nothing else. A front end that refuses triggers while more follow sends an RTR for the gap behind each of them. Every such RTR rewinds the trigger channel to the refused trigger and counts as a try, so the front end is dropped at its seventeenth RTR, and ``core_port_up`` falls a few core cycles later (review rows R34 and R54). In ``make link-smoke`` such a front end went down 23.4 to 27.8 us after its oldest trigger last moved, with no time-out in between (seeds 1 to 5, RTL of 0ba85b8). The 2048-cycle limit lies above the longest interval between two restarts of the count while a far end takes the replays of damaged triggers, which :doc:`link` derives, and the specification's 10 us applies to a port that loses lock or power. The crossbar rule catches a front end that acknowledges now and then but takes triggers more slowly than they arrive, whose oldest trigger keeps moving (review row R35).

A port holds 50 triggers before the crossbar rule can fire: 32 in the link layer's trigger window, 16 in its trigger transmit queue, 1 in the port-end stage's transmit register and 1 in the crossbar (the shared register with the port's pending bit). At the highest trigger rate, one trigger in every slot of the uplink (4.55 M/s), a port that takes none and sends no RTR would be given more than 300 triggers before the link rule drops it at its seventeenth time-out, 73 us or more after the first, so at that rate a fully hung port is dropped by the crossbar rule at its 51st trigger, about 11 us after its first. A healthy port takes a trigger within two cycles of its broadcast, because its port-end register empties whenever the link layer's trigger queue has room, and triggers reach the crossbar at most one per uplink slot (13 core cycles).

Trigger latency
~~~~~~~~~~~~~~~

A trigger is written to every port that can take it in the cycle it is broadcast, so a slow or hung port adds nothing to the latency of the others. The crossbar row of :doc:`latency` stays at 4 core cycles (67 ns) of its 5, and the worst case stays at 962 ns, or 1182 ns for a trigger that meets a waiting resend marker on its own downstream lane. A hung port on another lane adds nothing to either figure, where the earlier design with a wait of 10 core cycles would have reached 1349 ns (review row R36). A port that has not yet taken the trigger takes it from the shared register as soon as its port-end stage has room, so the trigger is late only at that port.

Drop and rejoin
~~~~~~~~~~~~~~~

The link-layer rule takes the link down with its session kept, as a loss of lock does. ``core_port_up`` then falls, and the crossbar and builder drop the port as a lost port. The link layer raises ``port_hung`` from the drop until the link is up again. During the hold-off its STU says not ready, so the front end's link stays down as well. ``port_hung`` and ``port_drop`` pass the port-end stage through one register each, like ``port_up``. The link smoke testbench shows both drops, the hold-off and the rejoin with the session kept and nothing lost (see :doc:`link`).

The crossbar rule sets the port's bit in the crossbar register ``hung``, pulses ``port_drop`` for the port and ``hung_drop_event``. The bit makes the port ineligible in the next cycle, so it leaves every mask and every open and queued merge marks it missing, as for a lost port. ``port_drop`` makes the link layer take the link down as on its own detection. The bit is cleared when ``port_up`` is low, so the port rejoins once its link comes up again, through the start-up exchange as a lost port does. A port whose link layer does not take the link down stays out.

After a hung drop the link layer holds the link down for 100 us before it answers the start-up exchange, so a front end that stays hung is dropped about once every 116 us instead of flapping. With the session kept, the unacknowledged triggers are replayed, and their busy-release replies are discarded because their numbers match no open merge.

Flags
~~~~~

A hung port is in the missing-port mask of every busy-release, slow-control and readout reply whose merge or readout it leaves, with bit 15 of the status set, as for a lost port. The sub-event trailer also sets flag bit 3 (see :doc:`formats`) when ``port_hung`` of a port that the sub-event awaits or has marked missing is high while the sub-event is open, and a late sub-event sets it when its port is lost while ``port_hung`` is high, so that the event builder can tell a hung front end from a lost one. The builder sees a crossbar drop only through ``port_hung`` and ``port_up`` from the link layer.

``hung_ports`` is the OR of the crossbar's ``hung`` bits and the registered ``port_hung`` levels. The endpoint shows it in HUNG_PORTS and counts ``hung_drop_event`` in HUNG_DROPS (see :doc:`registers`).

.. table:: Figures of the hung-port design

   ================================================  ==========================
   Quantity                                          Value
   ================================================  ==========================
   triggers held for one port                        32 + 16 + 1 + 1 = 50
   oldest trigger unacknowledged before the drop     2048 lane cycles (16.384 us)
                                                     after its last move or try,
                                                     or 17 tries
   triggers sent to a hung port before the drop      51, at one trigger per uplink slot
   crossbar drop to ``port_drop`` pulse              2 core cycles after the broadcast
   crossbar drop to the port out of every mask       3 core cycles after the broadcast
   added latency at the other ports                  0
   worst trigger latency on the other ports          962 ns, 1182 ns behind a resend marker
   hold-off before the rejoin                        100 us
   ================================================  ==========================

Unit-bench cases
~~~~~~~~~~~~~~~~

``make unit-core`` runs three hung-port cases, each of which fails on the RTL before this design (commit 4759ee9, with the new ports left out of the bench). The bench plays the link layer: after a ``port_drop`` pulse it raises ``port_hung`` and lowers ``port_up``.

.. table:: Hung-port cases in the unit bench

   ==============================================  =======================================================
   Case                                            Checked
   ==============================================  =======================================================
   port 5 takes no triggers, five triggers         ports 2 and 9 get every trigger within 4 cycles, no
                                                   drop for the first two, one ``port_drop`` pulse and
                                                   one ``hung_drop_event`` at the third, port 5 out of
                                                   every mask, ``hung_ports`` set until ``port_hung``
                                                   falls, port 5 missing in the first three merges and
                                                   outside the fourth and fifth, back in the trigger mask
                                                   after the rejoin
   port 9 takes one trigger in 16 cycles,          one ``port_drop`` pulse for port 9, ports 2 and 5 get
   six triggers 3 cycles apart (R35)               all six, port 9 back in the trigger mask after
                                                   ``port_up`` falls and rises, and it gets the next
                                                   trigger
   ``port_hung`` of port 5 raised 2 cycles         port 5 missing and trailer flag bit 3, status bit 15
   after its ``port_up`` falls, readout open
   ==============================================  =======================================================

The pin-level case ``hung_front_end_port9`` and the link smoke phases that go with this design belong to the testbench and the link layer.

Known limits
------------

- A port disabled through PORT_ENABLE during a readout is not marked missing by the builder, which does not see PORT_ENABLE. It waits for the port's data or the readout time-out.
- The busy-release and slow-control merges serialize requests on their channel. Readout requests are queued up to four deep.
- On the readout and slow-control channels a packet moves only when every active port can take it, so a port that stops taking readout requests or slow-control requests holds them for every port until it is dropped. Only the trigger broadcast never waits.
- A trigger that a hung port holds in the port-end stage when its link goes down is not cleared there, because the stage is cleared only on ``port_restart``. It reaches the link layer when the link is up again.
- A port-end stage drops whatever the link layer offers in the cycle of a ``port_restart`` pulse and the next. This relies on the link layer clearing its queues before it reports the restart, and on a new session's first packet arriving at least one slot after the link comes up. A packet in those two cycles would be lost without a count.
- A packet that the crossbar offers to a port in the cycles before it sees that port's restart passes the port-end stage after the stage's drop window and goes into the new session, because the crossbar sees the restart two registers after the stage. ``make core-review`` shows it for a restart at each cycle around a slow-control broadcast (``restart-sweep-control``, a listed miss): the new session receives a lone DAT, the request's TRM without its HDR, or the HDR with its closing TRM. The stage's drop window would have to last until the crossbar has removed the port.
- The event stream to the gigabit port, the host bridge streams and the gigabit port's configuration are registered only at the centre. If those units are placed at an edge, their streams need a stage at that end as well, which the boundary check does not cover.
- The smoke testbench does not reach the reply buffer overflow, a request longer than its HDR length, or a restart during a readout. The unit bench covers queued readout requests and hung ports.
