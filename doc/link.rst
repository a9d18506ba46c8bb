Link layer
==========

``link_layer`` carries one port's three virtual channels over its lane. It numbers every packet it sends, keeps each one in a retransmit buffer until the far end acknowledges it, and replays from the first packet the far end is missing. The readout channel is cut into blocks, and the sender waits for the far end's acknowledgment of each block before it starts the next. A start-up exchange decides whether a link that comes back resumes where it stopped or starts a new session. The lane side runs on the lane clock of its side (125 MHz, 8 ns) and the core side on ``core_clk``. The ports are listed in :doc:`units`, and the bit layouts of packets and ordered sets in :doc:`formats`.

.. table:: Source files in rtl/core

   ====================  ==================================================================
   File                  Contents
   ====================  ==================================================================
   link_layer.v          start-up exchange, ordered-set choice, timers, channel queues,
                         block credit, core-side status
   link_transmit.v       sequence pointers, retransmit buffer, packet offer, EOB and ACK
                         insertion, acknowledgment time-out
   link_receive.v        sequence check, error handling, readout block assembly and EOB check
   link_region_queue.v   dual-clock queues of several channels in one block RAM pair
   ====================  ==================================================================

.. table:: Parameters

   ==================  =======  ===============================================================
   Parameter           Default  Meaning
   ==================  =======  ===============================================================
   READOUT_DEPTH_LOG2  9        readout receive queue of 2^n packets, at least 8 (two blocks)
   TIMER_CYCLES        512      lane cycles of the retransmit-request repeat and of each
                                channel's acknowledgment time-out (4.096 us)
   STALL_CYCLES        2048     lane cycles for which the oldest unacknowledged trigger may
                                wait after its last move or its last try (see Hung far end),
                                before the port is taken down as hung (16.384 us), a power
                                of two
   HOLD_CYCLES         12500    lane cycles of the hold-off after a hung drop (100 us)
   ==================  =======  ===============================================================

Channels and sequence numbers
-----------------------------

Each channel has its own 8-bit sequence space, counted per packet of that channel, and its own window of 32 packets. The transmitter keeps three pointers per channel: the oldest unacknowledged packet, the next packet to send and the write pointer behind the last stored packet. A packet enters the retransmit buffer when it leaves the channel's transmit queue, and never more than 32 packets of one channel are stored. The window check is registered and a packet is chosen a cycle before it is stored, so a packet enters only if at most 30 were stored two cycles before. A channel stores at most every second cycle, which keeps the count at 32 or below. Because of that bound the check needs no subtraction: fewer than 31 packets are stored unless the low six bits of the write pointer, or of its successor, equal those of the oldest pointer plus 32.

The retransmit buffer is one ``lib_sram_sdp`` of 256 words of 72 bits (one block RAM), which holds ``{4'b0, type, payload}``. It is split into four regions of 64 words, one per channel, and region 3 is reserved for the fourth channel. A packet is stored at address ``{channel[1:0], seq[5:0]}``. The region is twice the window, so a stored packet is never overwritten before it is acknowledged.

The receiver keeps the next expected sequence number of each channel and takes a packet only when its sequence number equals it. The difference d = (seq - expected) mod 256 decides what happens to every other packet.

.. table:: Received packet with a good CRC, link up

   ==============================  ===========================================================
   Case                            Action
   ==============================  ===========================================================
   d = 0, queue has room           taken, expected number incremented, also while this
                                   or another channel is dropping
   d = 0, channel queue full       discarded without incrementing; the far end replays it
                                   after its acknowledgment time-out (channels 0 and 2 only,
                                   because the block credit keeps room on channel 1)
   d = 0, reserved type, or EOB    discarded, expected number incremented
   or ACK outside channel 1
   1 <= d <= 31 (a gap),           discarded, the channel starts dropping and an RTR
   channel not dropping            is due at once
   1 <= d <= 31, channel           discarded
   dropping
   d >= 32 (a duplicate)           discarded silently
   channel field 3 to 15           discarded
   ==============================  ===========================================================

The test d = 0 alone decides whether a packet is taken, so a channel that lost nothing goes on while the channel that lost a packet waits for its replay. A trigger right behind a damaged readout packet is therefore taken on its first arrival. Each channel has its own drop flag, set only by a gap on that channel. A slot that the PHY discards (``rx_error``) sets nothing, because it does not tell which channel it belonged to. The damaged packet's channel shows a gap with its next packet, and a channel whose last packet was lost is replayed by its own acknowledgment time-out, as a refused packet is. The flags decide only which channels an RTR names and that it is due and repeated, as described below.

The receiver registers each packet together with its sequence check and acts on it in the next lane cycle. A trigger or slow-control packet that it takes is written into its receive queue in that cycle, so the link receive stage takes two lane cycles. The sequence compares, the type and channel decode and the EOB checks are made in every cycle from the PHY's packet register and registered, and the receiver uses the results registered as ``rx_pkt_valid`` rises. The PHY's packet register holds the whole packet from its last payload symbol on, a symbol before the CRC that raises ``rx_pkt_valid``, so those results belong to the packet itself, and the path from the PHY to the queue write holds no compare. Every testbench that drives a link layer must therefore show ``rx_pkt`` unchanged in the cycle before ``rx_pkt_valid``, and the link smoke and PHY testbenches assert it. The ready flag of each receive queue and the link state are registered too, which is safe because packets arrive a slot apart. Every queue write is decided from those same registered terms as the packet is registered, so the write enable and the block RAM address are at most two LUTs from a register. A queue that was full in the cycle before therefore refuses the packet, and a packet that arrives in the cycle the lock is lost is still taken and later discarded as a duplicate of the replay. A duplicate lies at most 32 packets behind. Values of d between 32 and 223 cannot occur on a working link and are treated as duplicates.

Sending order
-------------

The transmitter offers one packet to the PHY in every cycle, and the PHY takes it or sends an ordered set at the next slot start. The offered packet is the next packet of the highest-priority channel that has one to send: trigger, then readout, then slow control. The same order holds during a replay, so a trigger never waits behind a replay of another channel.

The packet to store is chosen one lane cycle before it leaves its queue, from registers only: the queue head flags, the room flags, the owed ACK and the block state. The choice follows the sending order, with the owed ACK and a due EOB ahead of readout data, and it is registered. In the next cycle the packet leaves its queue, the write pointer moves and the packet is registered for the buffer write. A channel that stores in a cycle is not chosen in that cycle, because its queue head and room flag are then a cycle old, so each channel stores at most every second cycle. This is far above the one packet per slot (27.5 lane cycles) that the lane carries, and the transmit queues present a packet at most every third cycle anyway. The choice is thus decoupled from every decision that uses the stored packet, such as the pending flags and the write pointer.

The offer is a register filled from a retransmit-buffer read. The channel to read and its next sequence number are registered in one cycle, straight from the registered pending flags, the buffer is read in the second, and the result enters the offer register in the third. A read enters the offer only if it is still current and no channel of higher priority had a packet waiting in the cycle before. A read is current when no take, acknowledgment or rewind has moved the next pointer of its channel since that pointer was registered, so the offer enable needs no sequence compare. An acknowledgment marks a channel when it is found a cycle early to lie ahead of the next pointer, and a rewind marks every channel. The pending flag of each channel (next packet to send differs from the write pointer) is a register that is updated together with the pointers. A rewind or an acknowledgment takes its new flag from compares of its point and of the oldest pointer with the write pointer, registered in the cycle before it acts, and a take from a compare of the next pointer's successor with the write pointer, registered likewise, so no pointer compare lies in front of the flag. A packet is written into the buffer in the cycle after it leaves its queue, and it cannot be chosen for a read before then.

A trigger that is chosen while the trigger channel has nothing older to send takes the direct path. It enters the offer register at the end of the cycle in which it is chosen, whatever the other channels are reading, and leaves its queue for the buffer in the next cycle, so it never waits for a buffer read. A trigger that was chosen while an older trigger still waited takes the direct path as it leaves its queue, if the older one was taken in between.

The offer register is cleared in every cycle in which an acknowledgment or a rewind acts, and it is refilled from the buffer with the new pointers three cycles later. A valid offer therefore always holds the next packet of its channel, and no stale buffer read reaches the PHY. A trigger chosen in the cycle of an acknowledgment still takes the direct path.

The PHY sends an ordered set after at most 8 packets. A trigger that is waiting at the slot start goes ahead of a due ordered set, so at most 9 packets run between two sets and a set follows at most 10 slots (2.2 us) after the one before. The link layer marks RTR and RSM urgent, and the PHY sends an urgent set at the next slot ahead of any packet other than a trigger. It also marks urgent the first IDL after an RSM, because the RSM took the slot of an acknowledgment. Without it, a far end that sends RTRs faster than every 8 slots (a front end that refuses triggers while more follow) receives only RSMs, its own packets go unacknowledged, and it takes this end for hung. While an RSM waits, the link layer offers no packet at all, so the RSM also goes ahead of a trigger, which then waits at most one slot. Because a trigger goes ahead of the urgent IDL, an RSM that follows a rewind of the trigger channel with triggers in flight would be followed by replayed triggers only, and the same far end would still receive no acknowledgment (review row R46). The link layer therefore hides a replayed trigger for 31 lane cycles after the PHY takes such an RSM, more than one slot and less than two, so the IDL takes the next slot. A trigger sent for the first time is never held back, but one queued behind a replay waits that slot as well.

.. table:: Ordered set offered by the link layer

   ==================================  =====  ============================================  ======
   State                               Set    D0 to D3                                      Urgent
   ==================================  =====  ============================================  ======
   link not up                         STU    session, held peer session, flags, 0          no
   RSM pending                         RSM    replay point of channels 0, 1, 2, and 0       yes
   a channel dropping and RTR due      RTR    next expected of channels 0, 1, 2, and the    yes
                                              mask of dropping channels with the hold flag
                                              in bit 6
   otherwise                           IDL    next expected of channels 0, 1, 2, and the    after
                                              hold flag in bit 6                            an RSM
   ==================================  =====  ============================================  ======

Interface to the PHY
--------------------

Every port toward the PHY is a register, and each take is only registered. This keeps the link's selection and pointer logic out of every path to or from the PHY. Note that the PHY decodes its takes from the offer in the cycle of the offer, so one path still runs from the link's offer registers through the PHY's slot choice into the link's take registers.

.. table:: Registered PHY interface

   ====================================  =============================================================
   Signal                                Register
   ====================================  =============================================================
   ``tx_pkt_valid``, ``tx_pkt``          copy of the offer register, one lane cycle later
   ``tx_os_type``, ``tx_os_data``,       the ordered set chosen from the link state of the cycle
   ``tx_os_urgent``                      before
   ``tx_pkt_take``, ``tx_os_take``       registered with the channel of the packet shown or the type
                                         of the set shown, and acted on one lane cycle later
   ====================================  =============================================================

The PHY takes at most once per slot (27.5 cycles), so the packet it took is still shown for one cycle after the take but cannot be taken again. The registered take advances the next pointer of the channel shown, unless a rewind, or an acknowledgment that lies ahead of that pointer, acted in the cycle of the take. In that case the packet that went out is sent again after the RSM, or it was already acknowledged, so nothing is lost or repeated in sequence order. A packet is shown only when the offer register held it in the cycle before and no take, acknowledgment or rewind moved its channel's next pointer in that cycle, no RSM waits and the link is not going down.

A trigger on the direct path is held in the offer register in the lane cycle after its queue presents it and is shown to the PHY in the cycle after that. The link layer therefore offers it two lane cycles after the queue presents it, which is the link transmit row of :doc:`latency`.

The RSM carries the next pointer of every channel. No take moves these pointers while the RSM waits, but an acknowledgment can, so the RSM is hidden for the cycle after a rewind or an acknowledgment, and an RSM taken in such a cycle is sent again. The RSM that the PHY sends therefore always names the packet from which each channel goes on. RTR and IDL carry the receiver's next expected numbers of the cycle before, which does no harm because they are cumulative.

Acknowledgment
--------------

Every IDL acknowledges, per channel, every packet before the next expected number it carries. The transmitter takes a channel's value only when it lies inside the window, from the oldest unacknowledged packet up to the write pointer. It then frees the packets before it and, when the next packet to send lies behind it, moves that pointer up to it. A value outside the window is ignored, because it can only be a stale or damaged copy. A received IDL or RTR acts on the pointers three lane cycles after the PHY delivers it. Each point is measured from the oldest packet in the first of them and tested against the window in the second, which is safe because ordered sets arrive at least a slot apart, so the oldest pointers hold and the window can only have grown in between. A received RSM acts two lane cycles after delivery.

Retransmit request and resend marker
------------------------------------

A channel starts dropping on a packet that leaves a gap, and the receiver then sends an RTR as the next ordered set. The RTR carries the next expected number of every channel and a mask of the channels that are dropping (field D3, see :doc:`formats`). While any channel drops, the receiver goes on taking every packet with d = 0 on every channel and discards the packets that leave a gap. A gap on a channel that was not yet dropping adds it to the mask and makes a new RTR due at once. A gap on a channel that is already dropping starts nothing. The RTR is repeated every 512 lane cycles (4.096 us), because an RTR or its RSM can be lost. A repeated RTR carries the expected numbers and the mask of its own time. The receiver clears every drop flag when it takes an RSM, when the link goes down and when the sequence state is cleared. Only an RTR with at least one mask bit set is sent.

The transmitter takes an RTR only when every channel's value lies inside its window, and ignores it otherwise. It frees the packets before each value. It rewinds each channel of the mask to its value, and moves the next packet of every other channel up to its value as an IDL would, so a channel that the receiver kept taking is never sent again. An RTR with an empty mask rewinds every channel, because only a far end that sends no mask gives one, and such an end expects the RSM to replay every channel. It then offers the RSM with the next packet of every channel, sends no packet until the PHY has taken the RSM, and replays each rewound channel from its point in priority order. A take that the PHY gives in the cycle of the RTR counts for a channel outside the mask under the acknowledgment rule. The expected numbers only grow and ordered sets keep their order, so on a working link an RTR never lies outside the window.

A trigger right behind a damaged readout packet is therefore taken on arrival and never sent again, even when the RTR that a later readout gap causes was formed before the trigger arrived. A packet of a rewound channel that the receiver took between the RTR and the RSM arrives again after the RSM with d >= 32 and is discarded. The same holds for an EOB or ACK on channel 1: the block state changes only when such a packet is taken with d = 0, so its replay counts nothing twice. A packet refused at a full queue leaves its channel's expected number at its own and sets no flag. The channel's next packet then leaves a gap, which starts an RTR for that channel, and a refused last packet comes back through the time-out. An RSM clears every flag, including that of a channel the RSM does not replay, so a channel that still misses a packet shows a new gap. When the link goes down while the receiver is dropping, the link-up rewind and its RSM take the place of the replay.

Each channel has its own acknowledgment time-out. A channel that has sent packets which are not yet acknowledged, and whose own acknowledgment has not moved for 512 lane cycles, is rewound to its oldest unacknowledged packet, and an RSM is sent. The other channels go on from their next packet, which the RSM names. A receiver that takes an RSM stops dropping, whatever RTR it answers. Packets that it already has arrive again as duplicates and are discarded.

The time-out is the only recovery when a channel's last packet is refused at a full receive queue or lost, because no later packet shows a gap. Its count therefore restarts only on that channel's own acknowledgment (an IDL, or an RTR that frees it without rewinding it), on its own time-out, on an RTR that rewinds it and on the start-up rewind. It waits while an RSM is pending, and it does not run while the channel has no packet in flight, so a channel held back by higher-priority traffic never times out. A complete count also waits while the far end's next IDL or RTR is overdue, that is, when none has arrived for 290 lane cycles, and fires only after that set has acted on the pointers, or once none has arrived for 600 lane cycles. The limit is needed because a far end that answers a stream of RTRs can send RSMs only, and its own triggers, which this end then does not acknowledge, are released by the RSM of this end's time-out before the far end takes this end for hung. A far end sends a set at least every 10 slots (275 cycles), but the PHY delivers no probed IDL (see :doc:`phy`) and no damaged set, and an RSM carries no acknowledgment. Two acknowledgments of a loaded lane can therefore lie 4.4 us apart, and a count that expired between them rewound channels that the far end had taken whole, so every later trigger of a burst waited for the RSM and the copies (see :doc:`latency`). A single count for all channels, restarted by any acknowledgment, never expired while readout traffic was acknowledged, and the refused packet then waited until the readout stopped.

Both timers must exceed one round trip, because the message models assume it. The table derives the longest round trip of an acknowledgment, which is the longer one because an IDL is not urgent. A packet that reaches the far end just after its PHY took a set waits for the next set, which comes 10 slots later when a trigger-channel packet took the due set's slot. The 4.096 us acknowledgment time-out therefore covers cables of up to 624 ns (about 125 m) each way, and the RTR's repeat timer covers longer ones.

.. table:: Longest acknowledgment round trip

   ============================================================  =========
   Step                                                          Time
   ============================================================  =========
   packet sent whole                                             220 ns
   far-end PHY receive and link layer                            72 ns
   wait for the far end's next ordered-set slot, 10 slots        2200 ns
   IDL sent whole, after the far-end PHY transmit                276 ns
   PHY receive, set register, window test, pointer update        80 ns
   total, plus the cable delay in each direction                 2848 ns
   ============================================================  =========

Behind a longer cable, a packet that the far end took whole can time out before its acknowledgment arrives. The time-out sends an RSM and replays the packet and every later one of its channel, which the far end discards as duplicates, and a trigger that follows waits behind the RSM and the replays. A trigger time-out is also one try of the hung count (see `Hung far end`_), and the late acknowledgment then moves the oldest trigger and restarts the count. The testbench, the reference model and the derivation of the hung count allow cables of up to 700 ns. ``make link-ack-cable`` measures the early time-outs behind 704 ns (see `Acknowledgment behind a long cable`_).

Block handshake
---------------

The readout channel is cut into blocks. The transmitter inserts an EOB after the 128th packet of a block or after a TRM, whichever comes first, and then loads no further readout packet until the far end's ACK arrives. The EOB carries the block number, the packet count and the sum of the 32-bit halves of the block's payloads, as given in :doc:`formats`. EOB and ACK take sequence numbers on channel 1 and are retransmitted like any other packet. An ACK may be inserted between the packets of a block that this end sends, and it never counts as part of that block.

The receiver owes one ACK for every EOB it takes and one at the start of every session. It sends an owed ACK only while its readout queue has room for a whole block (at most 2^READOUT_DEPTH_LOG2 - 128 entries used). A sender therefore starts each session waiting for an ACK, and a block always finds room for all of its packets. An empty queue of 512 packets acknowledges the first three blocks at once and the fourth only after the core has taken 128 packets.

The receiver holds the latest packet of a block back until the next packet or the EOB arrives, and writes it into the readout queue in the cycle in which that packet is taken. The last packet of a block enters the readout queue with ``core_rx_block_end`` set, and with ``core_rx_block_bad`` set when the EOB's checksum or count differs from the block as received. The checksum and count are compared as the EOB is registered, because the block state last changed a slot before. A bad block is still acknowledged and kept. The sub-event builder flags the port for it. ``core_rx_block_bad`` is valid only together with ``core_rx_block_end``.

.. table:: Readout receive queue entry (lib_fifo_dc, 72 bits, block RAM)

   ======  ==================================================
   Bits    Contents
   ======  ==================================================
   71:70   zero
   69      block bad, on the last packet of the block
   68      block end, on the last packet of the block
   67:0    packet, type and payload
   ======  ==================================================

Channel queues
--------------

The six channel queues cross between the lane clock and ``core_clk``. The three transmit queues share one ``link_region_queue``, a ``lib_sram_dc`` of 48 words of 68 bits (two block RAMs) in which each channel owns a region of 16 packets with its own Gray-coded pointers. The trigger and slow-control receive queues share a second one with two regions of 256 packets, which takes the same two block RAMs as regions of 16 would. The readout receive queue is a ``lib_fifo_dc`` of 2^READOUT_DEPTH_LOG2 entries (see the entry table above).

.. table:: Channel queues

   ====================  ===========  ===========  ===================================================
   Queue                 Write side   Read side    Output
   ====================  ===========  ===========  ===================================================
   transmit, 3 regions   core_clk     lane clock   one head register per region, which holds a shown
                                                   packet until it is taken
   trigger and slow      lane clock   core_clk     the block RAM's output word, shared by both
   control, 2 regions                              regions
   readout               lane clock   core_clk     ``lib_fifo_dc``
   ====================  ===========  ===========  ===================================================

The transmitter decides a cycle ahead which queue it takes from, so a transmit head must not change before it is taken. Each transmit region therefore fetches its next packet into its own head register once the head is empty. The trigger region compares the synchronized write pointer directly and goes first, so a trigger is shown at the fourth lane-clock edge after the edge that writes it, 3 to 4 lane periods later whatever the phase of the two clocks, as with ``lib_fifo_dc``. The readout and slow-control regions are chosen a cycle ahead from registers, which keeps their pointer compares off the block RAM address and costs them one lane cycle.

The core side of the receive pair needs no copy of each head, because the port end takes a packet in the cycle it sees ``core_rx_valid`` and its ``core_rx_ready``. Both regions are read straight from the block RAM's output word, which holds until the next read, so at most one of ``core_rx_valid[0]`` and ``core_rx_valid[2]`` is high. A trigger is read at once, even over a slow-control packet that is shown, and a packet that the core refuses for one cycle gives way to the other region. A region that gives way is read again from its oldest packet, so on these two channels ``core_rx_valid`` can fall without a take. The compare with the write pointer is registered, so a trigger is still shown at the fourth ``core_clk`` edge after the edge that writes it, 3 to 4 core periods later.

The slow-control merge takes its sources in port order until its 512-word DAT buffer is full, and then takes any waiting source (see :doc:`core_units`). Until then a reply waits in its receive region until every lower source has finished, and the merge takes each waiting reply at one packet every 3 core cycles (50 ns). Once the buffer is full, the merge alternates between two sources that offer packets, 25 ns a packet. A region of 256 packets holds a reply of up to about 159 accesses whole. A longer one is held in its far end once the region is three quarters full (see Slow-control hold below), and the rest follows at the lane's rate when the merge drains the region.

The table gives the time from a broadcast's HDR leaving the uplink's far end to the merged reply's HDR reaching it, for a request of n reads from the uplink to the hub and twelve ports whose front ends answer 2 us after the request's TRM, without cable delay, while the buffer never fills (13 x n up to 512, so n up to 39). A lane carries 8 packets in 9 slots, because the PHY sends an ordered set after at most 8 packets.

.. table:: Slow-control broadcast of n accesses, n up to 39

   ===============================================================  =============================
   Step                                                             Time
   ===============================================================  =============================
   request of n + 2 packets, from its HDR at the uplink to its      (n + 2) x 247.5 ns + 0.45 us
   TRM at the front ends
   front end's answer                                               2 us
   reply of port 1, to its TRM                                      (n + 2) x 247.5 ns - 0.35 us
   the eleven waiting replies taken from their regions, and the     11 x (n + 2) x 50 ns + 0.61 us
   merged reply's HDR sent to the uplink's far end
   total                                                            (n + 2) x 1.045 us + 2.7 us
   ===============================================================  =============================

For larger n the buffer fills while the merge takes the waiting replies, and the rest of them is drained two at a time, so the total stays below the formula. From about 250 accesses on, port 12's reply is held in its far end until the merge reaches it, and its rest crosses the lane after that, so port 12's TRM ends the reply. ``make broadcast-times`` runs the full-length cases of the table below, checked against the reference model, and prints each step.

.. table:: Measured broadcast time at 4f8a202

   =====  ==============  ===================  ===========================  =========
   n      request         port 1's reply       port 1's TRM to the merged   total
                                               HDR at the uplink
   =====  ==============  ===================  ===========================  =========
   20     5.89 us         5.09 us              12.72 us                     25.69 us
   62     16.23 us        15.43 us             29.65 us                     63.31 us
   84     21.73 us        20.93 us             35.38 us                     80.03 us
   150    38.01 us        37.21 us             49.67 us                     126.89 us
   300    75.19 us        74.39 us             78.27 us                     229.85 us
   400    100.05 us       99.25 us             82.01 us                     283.31 us
   =====  ==============  ===================  ===========================  =========

The total of 20 accesses equals the formula, and 62 accesses took 69.47 us with the strict order of ecb6deb. A broadcast of 84 accesses therefore ends within the default SLOW_CONTROL_TIMEOUT of 100 us and one of 150 does not, so a longer broadcast needs a longer time-out, which you can set from the table. The merge buffer keeps only the first 512 reply DATs, so a long broadcast drops and counts the rest as :doc:`core_units` describes.

Slow-control hold
-----------------

A reply that waits for its merge turn must not fill its receive region, because a receiver that refuses a packet at a full queue starts the refusal and RTR loop of review row R38, which repeats every round trip while the reply waits. The receiver therefore asks its far end to hold back slow-control packets while its slow-control region is about three quarters full. The region flags itself from the upper four bits of its write pointer and of the synchronized read pointer alone: the flag is set when the difference of those bits is 6 or more, that is at 161 to 192 packets stored, and cleared below that. The link layer copies the flag into bit 6 of field D3 of every IDL and RTR that it sends (see :doc:`formats`).

A transmitter that receives an IDL or RTR with bit 6 of D3 set takes no new packet from its slow-control transmit queue until an IDL or RTR arrives with the bit clear, or the link goes down. Packets already stored in the retransmit buffer are still sent, replayed and acknowledged as usual, and triggers and readout are never held. The bit is zero in every set of a far end that does not hold, so such a far end is served by the refusal rules as before.

The flag is set with 64 packets of room left, and the table bounds the packets that can still arrive after it is set. Every one of them finds room, so a far end that follows the hold has no slow-control packet refused on a clean lane.

.. table:: Slow-control packets that arrive after the hold flag is set

   ==================================================================  ===================
   Step                                                                Time or packets
   ==================================================================  ===================
   next set slot of this end, 10 slots at most                         2200 ns
   an RSM in that slot, and the urgent IDL behind it                   440 ns
   that IDL probed by the far end's PHY, 9 packets to the next set     1980 ns
   IDL sent whole, far-end PHY receive and link layer                  300 ns
   cable, 700 ns each way                                              1400 ns
   packets that arrive meanwhile, 8 in 9 slots over 6320 ns            26 packets
   packets stored in the far end's window before it held               32 packets
   packets after the flag, at most                                     58 packets
   ==================================================================  ===================

In ``make link-smoke`` (seeds 1 to 3 at 4f8a202) the flag was set at 168 to 188 packets as the lane side saw them, 27 to 30 packets arrived after it, and the region held at most 215. When the merge takes the waiting reply, the region drains below the mark, the next IDL clears the flag, and the far end sends the rest of the reply at the lane's rate.

All three queues share one reset per side. The lane side is a register that the lane reset (which includes ``core_rst_n``) clears and that the flush holds low. The core side is one ``lib_reset_sync`` of ``core_rst_n`` together with the lane side. A reset of either side therefore clears both sides of every queue, and each side leaves reset only after both resets have ended, as each ``lib_fifo_dc`` with its own synchronizers does. The queues are built with ``RESET_SYNC`` set to 0 for this.

``make link-region-queue`` (in CI) runs the region queue alone in both forms at three clock ratios. It checks order and completeness on every region, that a trigger region word is shown within four reader periods of its write edge, that region 2 keeps moving while region 1 is refused for 50 us at a time, and, with head registers, that no shown word changes or disappears before it is taken. Nine planted faults are each caught, among them one more read cycle on the write pointer's crossing in either form, which a bound of five reader periods let pass. ``make link-fifo-reset`` runs ``lib_fifo_dc`` with a reset pair shared by its owner in both views, and catches a bench that resets the write side alone.

Start-up exchange
-----------------

The link layer is down after reset and whenever ``rx_locked`` is low. While it is down it offers no packet, so the PHY sends its STU in every slot. The STU carries the end's own session number (D0), the peer session for which it holds sequence state (D1, zero when it holds none) and two flags in D2: bit 0 (valid) says that it holds state, and bit 1 (ready) says that the last STU it received agreed with it. A received STU agrees when it says valid, its session equals the held one and its held session equals the receiver's own.

An end takes its session number from a free-running lane-cycle counter when its receiver first locks after a reset. Every end must use a new session number after every restart, because the exchange tells a kept session from a new one by the number alone.

.. table:: Received STU

   =====================================================  ==============================================
   Condition                                              Action
   =====================================================  ==============================================
   end holds state, and the STU's session differs from    clear all sequence state, then hold the STU's
   the held one, or its valid flag is 0, or its held      session (a new session)
   session differs from the end's own
   end holds no state                                     hold the STU's session with cleared state
   end down, STU agrees after the above and says ready    link up
   end up, STU agrees and says ready                      rewind every channel to its oldest packet and
                                                          send RSM
   end up, any other STU                                  link down, then the rows above
   =====================================================  ==============================================

An end that is down and agrees also comes up when it receives an RSM, because that is the first ordered set an end sends once it is up. When the link comes up, every channel is rewound to its oldest unacknowledged packet, an RSM with those points is sent, and the receiver stops dropping. If both ends kept their session, go-back-N resumes and nothing is lost.

Clearing the state sets all pointers and expected numbers to zero, drops the partial block and the block state, restores the session's block credit, and holds the lane side of all six channel queues in reset for 7 lane cycles, so a new session starts with empty queues. The link does not come up during those cycles. ``core_port_up`` follows the link state through a two-flop synchronizer and a register, and rises only while the session level below is seen high, so it never rises before the restart of its session is reported. A second level, set when the link comes up and cleared by a clear or a lane reset, rises at the first link-up of every new session at this end. ``core_port_restart`` pulses on each rise except the first after a core reset, because the core then holds nothing of an older session. It also pulses when the level falls while the port is shown up, or was shown up in the cycle before, because the two levels cross in separate synchronizers. A reset of the lane side therefore reaches the sub-event that is open during the reset, and not only the one open at the rejoin. The decision is made in the core domain, so a reset of the lane side alone, which loses the lane-side state, is still reported at the next link-up. The level stays low for at least the 7 lane cycles of the flush and high for at least a slot, so the synchronizer never misses a change. A core reset resets the lane side of the link layer too, so every link restarts with a new session.

.. table:: Other messages while the link is down

   ==========================  ==========================================================
   Message                     Action
   ==========================  ==========================================================
   packet, IDL, RTR            discarded, because the far end may still be up
   RSM                         link up if the last STU agreed, discarded otherwise
   discarded slot              ignored
   ==========================  ==========================================================

Hung far end
------------

A far end whose lane stays locked but which stops taking packets never loses lock, so the loss timer never drops it. The link layer therefore times the oldest unacknowledged trigger. The count runs while the trigger channel has stored packets that are not acknowledged, and restarts whenever the oldest of them moves and at every try without a move. A try is either of two events:

- an acknowledgment time-out of the trigger channel;
- an accepted RTR that rewinds the trigger channel (bit 0 of its mask set, or an empty mask) to the oldest unacknowledged trigger, so its point for channel 0 equals the oldest pointer and lies behind the next trigger to send.

A trigger stored into an empty channel does not count, because the count starts with it. When the count reaches 2048 lane cycles (16.384 us), or at the seventeenth try without a move of the oldest trigger, the link layer takes the link down with the session kept, as a loss of lock does. The specification's 10 us applies to a port that loses lock or power, which the loss timer drops.

Each damaged copy of a trigger is recovered by one try. When a later trigger arrives whole, the far end sees the gap and asks for the damaged trigger with an RTR, which rewinds the trigger channel to it. When every copy is damaged, those of the later triggers included, the far end sees no gap and only the time-outs recover the triggers. On the trigger channel alone such a far end looks exactly like one that takes nothing and asks for nothing, so a far end that acknowledges nothing and sends no RTR is dropped at the seventeenth time-out, whether or not more triggers follow. A far end that refuses triggers while more follow sends an RTR for the gap behind each of them (review row R34). Each of these RTRs rewinds the trigger channel to the refused trigger, so such a far end is dropped at its seventeenth RTR. An RTR that names only other channels, or that arrives before the replay has left and so moves no pointer back, is no try and leaves the count running. A far end that sends nothing but RTRs therefore meets the 2048-cycle limit.

A pulse on ``core_port_drop`` from the crossbar does the same. It crosses to the lane clock as a toggle, because the lane clock can miss a single core cycle.

A working far end must never reach either limit while it takes the replays. It acknowledges a replay in an ordered set that the PHY may probe. The table gives the longest intervals between two restarts of the count from the figures above and those of :doc:`phy`, with 700 ns of cable each way, the longest cable that the testbench and the reference model allow. An RTR round is timed for a far end whose own triggers do not hold back its RTR, which is urgent.

.. table:: Longest intervals between restarts of the hung count

   ==============================================================  ===============
   Step                                                            Lane cycles
   ==============================================================  ===============
   trigger stored until the PHY takes it, behind a waiting RSM     56
   acknowledgment time-out                                         512
   wait for an overdue IDL or RTR, at most 600 - 290               310
   first time-out after the store                                  878
   RSM taken at the next slot start                                28
   replay taken two slots after the RSM (the hidden slot)          56
   replay sent whole, far-end PHY receive and link layer           37
   wait for the far end's next ordered set, 10 slots at most       275
   that IDL probed, so one more set interval                       275
   IDL sent whole, PHY receive, window test, pointer update        45
   move of the oldest trigger registered                           2
   cable delay, 700 ns each way                                    175
   acknowledgment of a replay that arrives whole, after its        893
   time-out
   next time-out after a time-out, 28 + 56 + 512 + 310, because    906
   the count waits until the replay is taken
   RSM taken at the next slot start after an RTR                   28
   replay taken two slots after the RSM (the hidden slot)          56
   later trigger taken in the next slot                            28
   later trigger sent whole, far-end PHY receive and link layer    37
   far end's RTR at its next slot start                            28
   RTR sent whole, PHY receive, window test, pointer update        45
   cable delay, 700 ns each way                                    175
   next RTR after an RTR                                           397
   ==============================================================  ===============

Every interval stays below 2048 cycles, so the count never ends while the tries go on, however many triggers are stored and however far apart they came. Each damaged copy costs one try, a time-out when no later trigger shows the gap and an RTR when one does. An RTR round takes less than the 512 cycles of the time-out, so the rounds cost no time-out. One more time-out can fire before the acknowledgment of the copy that arrives whole, since 893 cycles exceed the at least 540 from one try to the next time-out (512 and the RSM's slot start), but not two, since two intervals take at least 1080 cycles. A trigger whose copies are damaged up to 15 times in a row therefore keeps its port, alone or together with others whose copies are damaged too, whether time-outs or RTR rounds bring the replays. A far end that never takes the triggers it holds and sends no RTR is dropped at the seventeenth time-out, 17 x 540 to 878 + 16 x 906 lane cycles (73.4 to 123.0 us) after the oldest was stored.

In ``make link-smoke`` (seeds 1 to 5, RTL of 0ba85b8), a lone trigger whose every copy is discarded takes end A down 79.4 us after its first copy, 16 ns after its seventeenth time-out, as does a far end that takes none of the 20 triggers sent every 3.5 to 4.5 us. Rounds of four triggers 3.6 to 4.4 us apart whose first copy and first two replays are discarded cost five time-outs each, none of them after the last whole copies, and the count never passes 587 cycles. A trigger whose first copy and next 11 replays are discarded, while a trigger sent about 1 us behind it arrives whole, costs 12 RTR rounds of 1.34 to 1.58 us (168 to 197 lane cycles) and no time-out, and the count never passes 253 cycles. With 704 ns of cable each way the rounds take 2.69 to 2.92 us (336 to 365 cycles) and the count reaches 505 cycles. Sixteen damaged copies cost sixteen rounds and keep the port, because the whole copy is acknowledged before a time-out, and seventeen take end A down within a cycle of the seventeenth RTR, 23.2 to 27.0 us after the first copy. No phase damages an RTR or probes a set during the rounds, so a round that ends in a time-out is not run.

After either drop the link layer holds the link down for 100 us. Meanwhile its STU says not ready and it does not come up on an STU or an RSM, so the far end also stays down. The link then rejoins through the start-up exchange, resumes the kept session and replays the unacknowledged packets, so nothing is lost. ``core_port_hung`` is set in the core domain from the drop until the link is up again, which the crossbar and the sub-event builder use to tell a hung port from a lost one.

.. table:: Hung-port figures

   ============================================  ===================================
   Quantity                                      Value
   ============================================  ===================================
   oldest trigger unacknowledged before the      2048 lane cycles (16.384 us) after
   drop                                          its last move or its last try, or at
                                                 the seventeenth try without a move,
                                                 and two cycles to take the link down
   hold-off before the start-up exchange is      12500 lane cycles (100 us)
   answered again
   ``core_port_up`` low after the drop           3 core cycles (synchronizer and
                                                 register)
   ============================================  ===================================

Smoke testbench
---------------

``make link-smoke`` (in CI) runs ``tb/unit/link/tb_link_smoke.v`` in Icarus on seeds 1 to 3. Two link layers are joined back to back through a slot-level stand-in for the PHY (``link_phy_standin.v``), which follows the PHY's slot choice, delivers each slot one slot later, and can replace a packet slot by a discarded slot, lose a packet slot without a trace, drop an ordered set or lose the lane. For the directed phases it also hits one chosen slot: a packet of a given channel or an ordered set of a given type, discarded with ``rx_error`` or lost unseen, and optionally only when a trigger or a packet of the same channel is taken behind it. Like the PHY, the stand-in shows each packet on ``rx_pkt`` two lane cycles before it sets ``rx_pkt_valid`` and holds it through that cycle, and it can discard each copy of a channel's packets up to a given number of times per sequence number, or only the copies of the first sequence number it hits. It can also delay every delivery by a cable delay, which the bench sets to 88 lane cycles (704 ns) in each direction while the lanes carry ordered sets only. A slot in flight when the delay is shortened is lost. The lane from end B to end A starts at a slot phase drawn from the seed, and one of its slots in 17 is a cycle longer, so the two ends' slots are not in step. The sets that each end receives then act at every phase of its own transmit slot, a full turn every 476 slots (105 us). Both cores send numbered packets on all three channels, with readout transfers of 2 to 301 packets, and take received packets with random stalls. The run passes through these phases:

- clean traffic,
- a lone trigger of end A whose first copy and next four replays end B's PHY discards, with end A's readout on the lane, so that only the trigger channel's time-out recovers each copy,
- two triggers of end A sent 0.5 to 2 us apart with end A's readout on the lane, whose first copies and first two replays end B's PHY discards, so that only the trigger channel's time-outs recover them,
- six rounds of four triggers of end A sent 3.6 to 4.4 us apart, whose first copies and first two replays end B's PHY discards. Both lanes are loaded, so end B sends a set after every 8 packets. Each round starts 20 us after the lanes were drained, which puts the acknowledgment of the first trigger's whole copy late in end B's set interval, 2.2 to 2.5 us after end A sends it,
- a lone trigger of end A whose first fifteen copies end B's PHY discards,
- a trigger of end A whose first copy and next 11 replays end B's PHY discards, while a second trigger sent about 1 us later (0.95 to 1.12 us) arrives whole every time, so end B sees the gap and recovers the first through RTR rounds,
- the same with five damaged copies and 704 ns of cable each way, with fifteen without and with the cable, and with sixteen and seventeen without it,
- end B's ordered sets replaced by an RTR in every slot, which carries end B's expected numbers and a mask of the trigger channel alone and then of the readout channel alone, while end B's PHY discards every copy of a lone trigger of end A,
- a lone trigger of end A every copy of which end B's PHY discards, with nothing behind it,
- a new trigger of end A every 3.5 to 4.5 us, every copy of which end B's PHY discards, so that end B takes no trigger and sends no RTR while it goes on acknowledging the other channels,
- end B's core stops taking slow-control packets while end A sends at least 400 of them, with its readout and triggers taking about two thirds of the lane, and takes them again 60 us after end B's hold flag is set,
- 2% of slots damaged,
- 2% of packets lost without a discarded slot, so the next packet of the channel leaves a gap,
- end B's core stops taking slow-control packets while end A pauses its readout stream, until B's slow-control receive queue is full and 20 us more, so it refuses packets, with end A ignoring the hold flag (its ``peer_hold`` forced low),
- end B's core stops taking slow-control packets again, and end A, ignoring the hold flag, sends them one at a time until one is refused, then sends no more. End B takes packets again 2 us after the refusal. End A's readout and triggers fill about two thirds of the lane throughout and end B sends no readout, so end A's readout is acknowledged at least every few microseconds,
- 20 us of lane loss in one direction,
- a readout packet discarded with a trigger in the next slot,
- a readout packet lost unseen, the next readout packet showing the gap and a trigger in the slot behind it, so that end B forms its RTR before the trigger arrives (repeated until end B's RTR names that trigger, because a trigger that end B sends goes ahead of the RTR),
- a readout TRM lost unseen, so that the EOB shows the gap while end A waits for the block's ACK and sends triggers and slow control, repeated until end B has taken both while its readout channel dropped,
- a readout gap followed by a discarded RSM,
- a discarded IDL,
- end B's slow-control queue filled and kept full while readout TRMs are lost, with end A ignoring the hold flag,
- end B's core stops taking packets while its lane stays up, so that it refuses triggers and sends RTRs for the gaps behind them, and takes packets again 31 us after end A's link went down, then end A's core drops the port,
- a restart of end B with the lanes idle,
- a restart of end B in mid-traffic,
- a reset of end A's lane side alone in mid-traffic.

The run takes about 13 minutes of wall time per seed at a machine load of about 10, and the target allows 1500 s per seed.

.. table:: Smoke testbench checks

   ==============================================================  ==========================================
   Check                                                           Seen to fail on
   ==============================================================  ==========================================
   every packet arrives once and in order on each channel, and     a direct path that sends the readout
   every stream drains after each phase. After the restart in      queue's packet as a trigger, and a
   mid-traffic, each stream may skip forward once.                 receiver that takes a packet one ahead
   block end on every TRM and after 128 packets, no bad block      block end left off the last packet
   the first packet of each channel after an RSM lies between its  an RTR that does not rewind the next
   replay point and the highest acknowledgment since               packet to send, and an RSM that kept the
                                                                   points of its rewind after an
                                                                   acknowledgment moved the next pointer
   no RTR on a clean lane                                          a buffer read used after its pointer moved
   a trigger leaving end A's queue with nothing older to send is   no direct path for triggers
   offered within two lane cycles
   one restart reported at each end at each rejoin after a         a lane-side reset that clears the
   restart of end B or the lane reset of end A, and one more at    restart state, and a port shown up a
   the end whose lane side was reset, as its port falls. None      cycle before its restart
   after lane loss or a hung drop, and none while the port is
   shown up
   each pending flag equals the compare of its pointers            a pending flag not cleared by an
                                                                   acknowledgment of every stored packet
   a buffer read marked current names the next packet to send      a read mark that ignores a pointer move
                                                                   between the read and the offer
   the registered flush flag agrees with its count                 a flush flag that falls a cycle early
   a registered queue room flag is never set for a queue that is   not tried
   not ready
   end B's slow-control queue fills and refuses at least one       a hold with the readout stream running,
   packet, and packets are lost unseen in both directions          which starves the slow-control channel
   the last slow-control packet, refused with no later packet      one time-out for all channels, restarted
   behind it, reaches end B's core within 30 us while at least     by any acknowledgment (the RTL before
   20 readout packets are sent                                     the per-channel time-out)
   every packet with its channel's expected number and room in     the receiver of 5f64f10, which discards
   its queue is written, at either end and in every phase          every packet while it drops
   the trigger behind a discarded readout slot is taken before     the receiver of 5f64f10
   any RSM
   a trigger that end B took after forming its RTR is sent once    the receiver of 5f64f10, which discards
                                                                   it and has it sent again
   end B takes a trigger and a slow-control packet while its       the receiver of 5f64f10
   readout channel drops
   after a discarded RSM, end B repeats its RTR, gets an RSM and   the receiver of 5f64f10
   takes a trigger meanwhile
   a discarded IDL makes no RTR                                    the receiver of 5f64f10, which drops on
                                                                   every discarded slot
   end B refuses a slow-control packet at its full queue and       the receiver of 5f64f10
   takes a trigger while its readout channel drops
   end A goes down no earlier than 2048 lane cycles and at most a  the tries of ab671c5, time-outs alone,
   slot and 40 ns after the last restart of its hung count (the    which take end A down at the 2048-cycle
   last move of its oldest trigger, its last trigger time-out or   limit, 0.7 us after its eleventh RTR on
   its last RTR that rewound the trigger channel to that           seed 1, and RTRs that restart the count
   trigger), or within a slot of its seventeenth try without a     without adding a try, which never take it
   move, reports ``core_port_hung``, comes back after 100 to 130   down
   us and reports no restart, and nothing is lost
   (``hung-limit``)
   a lone trigger whose first five copies are discarded is sent    a hung count that does not restart on the
   six times and reaches end B's core once, and end A neither      time-out, as in the link layer of
   goes down nor reports a hung port (``trigger-replays``)         acdfd05
   two triggers whose first copy and first two replays are         a hung count that restarts on a time-out
   discarded are each sent four times and reach end B's core       only while a single trigger is stored,
   once and in order, and end A neither goes down nor reports a    as in the link layer of 97a1f2d
   hung port (``trigger-pair-replays``)
   in six rounds of four triggers 3.6 to 4.4 us apart whose first  the hung count of 1a9145d, restarted at a
   copy and first two replays are discarded, every trigger         time-out only when no trigger was stored
   reaches end B's core once and in order, end A neither goes      for the first time since its last restart
   down nor reports a hung port, and each round costs at least     or the time-out before, which takes end A
   three trigger time-outs, at most one of them after every        down 16.2 to 16.3 us after the first copy
   stored trigger was sent whole (``trigger-rounds``)              in 6, 4 and 6 of the six rounds on seeds 1
                                                                   to 3
   a lone trigger whose first fifteen copies are discarded         a drop at the fifteenth time-out without a
   reaches end B's core once and is sent once more than the        move
   trigger time-outs that fire, at most one of which comes after
   its whole copy, and end A neither goes down nor reports a hung
   port (``trigger-fifteen-copies``)
   a trigger whose first copy and next 11 replays are discarded    the tries of ab671c5 (end A down 16.2 to
   while a second trigger sent about 1 us later arrives whole      16.4 us after the first copy), tries that
   costs exactly 12 RTRs from end B, each of which rewinds end     do not restart the count, and a stand-in
   A's trigger channel to the unmoved oldest trigger, and no       that discards the copies of every trigger
   trigger time-out, both triggers are sent 13 times and reach
   end B's core once and in order, and end A neither goes down
   nor reports a hung port (``rtr-rounds``)
   the same with five copies discarded and 704 ns of cable each    the tries of ab671c5 (end A down 16.2 us
   way, each RTR round taking at least the cable both ways and     after the first copy), and a cable of one
   three slots (``rtr-rounds-cable``)                              lane cycle
   the same with fifteen copies discarded, without and with the    a drop at the fifteenth try without a move
   cable (``rtr-fifteen-copies``)
   the same with sixteen copies discarded, and with seventeen end  a drop at the sixteenth try, and RTRs that
   A goes down within a slot of the seventeenth RTR and not        restart the count without adding a try
   before, reports ``core_port_hung``, comes back after 100 to
   130 us, and both triggers then reach end B's core once and in
   order (``rtr-tries``)
   while end B sends an RTR in every slot and every copy of end    every accepted RTR counted as a try, an
   A's trigger is discarded, end A goes down as ``hung-limit``     RTR counted that names the trigger channel
   requires, reports ``core_port_hung`` and comes back after 100   without moving its next pointer back or
   to 130 us, and the trigger then reaches end B's core once       names only the readout channel, and a
   (``rtr-every-slot``)                                            count that ends at 1024 cycles
   while end B's core takes no slow-control packet, end B sets     a receiver that never sets D3 bit 6, a
   ``local_hold`` before its region holds 193 packets as its lane  transmitter that ignores ``peer_hold``,
   side sees it, the region never fills, end B refuses nothing     and a hold flag set only when the region
   and sends no RTR, end A stores no slow-control packet while     is full
   its ``peer_hold`` is set (a packet chosen in the cycle before
   excepted), both links stay up, and every packet arrives once
   and in order after end B resumes (``slow-control-hold``)
   every IDL and RTR that an end sends carries its ``local_hold``  IDLs sent without the flag
   of the cycle before in D3 bit 6, and every RSM and STU a zero
   (``hold-field``)
   at each link layer's input, ``rx_pkt`` equals its value of the  a stand-in that changes ``rx_pkt`` in the
   cycle before whenever ``rx_pkt_valid`` is set                   cycle of ``rx_pkt_valid``
   (``packet-settled``)
   a lone trigger every copy of which is discarded takes end A     no drop at the seventeenth time-out, and a
   down within a slot of its seventeenth trigger time-out without  drop at the sixteenth
   a move and not before, end A reports ``core_port_hung``, comes
   back after 100 to 130 us, and the trigger then reaches end B's
   core once (``trigger-tries``)
   while end B takes no trigger and sends no RTR and end A sends   the restart rule of 1a9145d, planted,
   a new trigger every 3.5 to 4.5 us, end A goes down within a     which takes end A down at its third
   slot of its seventeenth trigger time-out without a move,        time-out, 16.2 us after the first copy on
   reports ``core_port_hung`` and comes back after 100 to 130 us,  seed 1
   and end B's core then takes every trigger once and in order
   (``silent-far-end``)
   end A goes down on a ``core_port_drop`` pulse and comes back    the link layer of 5f64f10, which has no
   after 100 to 130 us                                             such input
   at either end, a packet shown and not taken is shown again in   the transmitter of 9f365cf (review row
   the next cycle, unless a rewind acted, its channel's next       R39), in every seed
   pointer moved, the PHY took it a cycle earlier, the link is
   leaving or a channel of higher priority has a packet to send
   (``r39-shown``)
   at either end, a trigger leaves at the first slot start two     the transmitter of 9f365cf (review row
   lane cycles or more after its queue presents it at which no     R39), in every seed
   older trigger is taken, no RSM is due, the PHY forces no set
   and no acknowledgment moved a next pointer from three cycles
   before to one cycle after the slot start, allowing the IDL
   slot after an RSM for a trigger queued behind an older one
   (``r39-trigger-slot``)
   each acknowledgment, or RTR that frees a channel, leaves the    ``ack_next`` that ignores ``behind``
   next pointer at its point or at the pointer after the take,
   whichever lies further from the oldest (``r45-ack-next``)
   ``ack_moves`` is set for every acknowledgment that moves a      ``ack_moves`` without the early compare
   next pointer (``r45-ack-moves``)
   ``left_after_take`` equals the compare of the next pointer's    a flag that ignores a store in the cycle
   successor with the write pointer in every cycle after which     before
   the next pointer held (``r45-left-after-take``)
   the least lane cycles from an EOB delivered to end B until it   the EOB counted a cycle later, and the
   shows that block's ACK, and from the ACK delivered to end A     ACK acted on a cycle later
   until it shows its next readout packet, equal the 10 and 9 of
   the block round trip in :doc:`rates` (``r40-round-trip``)
   each look-ahead register equals the value it stands for: the    a successor that loses the carry into bit
   next pointer's successor when a take acts                       6 (next and expected), a write successor
   (``lookahead-next``), the write pointer's successor in every    that does not advance, and a window test
   cycle (``lookahead-write``), the room flag against the compare  without the successor term
   of the stored count, with at most 32 stored
   (``lookahead-room``), and the successors of the expected
   number and block count on every accept
   (``lookahead-expected``)
   ==============================================================  ==========================================

In the hung-core phase end A went down at the seventeenth RTR that rewound its trigger channel, 23.4 to 27.8 us after its oldest trigger last moved and 23.7 to 28.8 us after end B refused its first trigger, with no trigger time-out since the move (seeds 1 to 5, RTL of 0ba85b8).

The two R39 checks pass on seeds 1 to 3 at 4734705 and a56c9ae. A shown packet of a lower channel still gives way with a cycle in which nothing is shown when a channel of higher priority gets a packet to send, because that packet comes through a buffer read. The bench counts these cycles apart (44 to 66 per end and run at 9f365cf and a56c9ae), and a slot start that falls into one goes to an ordered set. A trigger replaces a shown packet at once, because it takes the direct path. An acknowledgment that moves a next pointer forward, as one does after a lane loss when the far end already holds the replayed triggers, clears the offer, which is refilled through a buffer read and shown four cycles after the move, so a slot start in those cycles also goes to an ordered set. The check that every in-sequence packet is written skips a packet whose receiver a lane reset clears in the next cycle, which seed 3 met at a56c9ae.

A check that fails on the design as it stands is listed with its reason in ``tb/unit/link/link_smoke_misses.txt``. The target reports its failure count and first failure as a listed miss, fails on every other failure and on a run that ends without its summary, and fails when a listed check passes on every seed, so a listing is removed with its fix. No check is listed at ac7ee0a. The check that end A reports its hung port (``hung-report``) failed on seed 2 at 4734705 and a56c9ae, because end B's own trigger stall took the link down first, and this led to review row R46 and its fix. In the hung-core phase the bench also requires end B's oldest trigger to wait less than 512 lane cycles while both ends are up (``hung-ack``), which fails on every seed without the fix. ``make link-smoke-plants`` (in CI) runs seed 1 on a copy of the link layer, or of the PHY stand-in, with each planted fault of the table and the two of R46 (no hidden slot, and a slot hidden after every RSM), and requires its check to fail. Its 37 plants run six at a time (``LINK_PLANT_JOBS``), and three at a time they took 33 minutes at a machine load of about 10. The run stops at the first failure of its check, except for the round trip, which is judged at the end of the run. The four look-ahead plants are caught within 27 us of seed 1.

The rows that name 5f64f10 were run with the present bench on the link layer of that commit, whose receiver and transmitter equal those of 4759ee9. The bench was built without the two new ports for that run, and a second run left out the in-sequence check, which fails there in every phase with errors and would hide the other checks.

Acknowledgment behind a long cable
----------------------------------

``make link-ack-cable`` (in CI, about a minute) connects two link layers through the stand-in of the smoke bench with 704 ns (88 lane cycles) of cable each way. End B sends readout and slow control without pause, and its core offers a trigger half a slot before each set falls due, so the trigger takes the set's slot and end B's sets come 10 slots apart. End A sends 120 lone triggers, each one alone in flight, every second one aimed at the first slot of end B's set interval and the others at slots 1 to 9 in turn. For every trigger that end B takes whole, the bench fails ``ack-cable-timeout`` when end A's trigger channel times out before end B's acknowledging set acts on end A's pointers, and it gives the margin in lane cycles. It fails ``ack-cable-load`` when no trigger reaches end B in the first slot of a 10-slot interval or fewer than half are acknowledged after one, and the target runs a copy whose end B sends nothing, which that check must catch.

``ack-cable-timeout`` fails on the design as it stands and is listed in ``tb/unit/link/link_ack_cable_misses.txt``. The stand-in has a 28-cycle slot and less PHY latency than the PHY of :doc:`phy`, about 6.5 lane cycles less toward end B and 12.5 cycles less back. The runs with a cable that differs by direction add that latency as cable.

.. table:: Trigger time-outs before the acknowledgment of a whole copy (RTL of b2b559c, 120 lone triggers)

   ==================================================  =======  ==============  =============
   Cable, end A to end B and back                      Seeds    Time-outs       Worst margin
   ==================================================  =======  ==============  =============
   704 and 704 ns                                      1, 2, 3  12, 10 and 10   -5 cycles
   688 and 688 ns                                      1        4               -2 cycles
   680 and 680 ns                                      1, 2, 3  0               +1 cycle
   640 and 640 ns                                      1        0               +11 cycles
   none                                                1        0               +171 cycles
   664 and 704 ns, 608 ns with the PHY's latency       1        0               +1 cycle
   672 and 712 ns, 616 ns with the PHY's latency       1        4               -2 cycles
   704 and 704 ns, end B's sets 9 slots apart          1        0               +24 cycles
   ==================================================  =======  ==============  =============

Every early time-out came in the first slot of a 10-slot interval. The last row is a copy of the bench in which end B sends no trigger, so its sets come 9 slots apart. With the stand-in's 280-cycle interval the time-outs start between 608 and 616 ns of cable, and with the PHY's 275 cycles that is about 630 ns, next to the 624 ns of the round-trip table. By the same figures the time-out comes about 19 lane cycles early behind 704 ns with the PHY of :doc:`phy`. End A's readout channel, which carries its ACKs of end B's blocks, also timed out once or twice a run behind 688 ns and more, which the bench counts but does not judge.

Out-of-context timing
---------------------

``make link-ooc`` synthesizes ``link_layer`` alone with ``flow/synth.tcl``, the script of the whole chip, so adders and compares of up to 10 bits become LUTs and synchronous resets stay in logic. It then places and routes the netlist out of context with the lane clock at 167 MHz and ``core_clk`` at 80 MHz, a third above their rates, on the seed in ``LINK_OOC_SEED``, and fails if either clock misses. ``make link-ooc-seeds`` (a release target) routes seeds 1 to 3 (``LINK_OOC_SEEDS``) side by side on one netlist, prints each seed's figures, worst lane path and the lowest seed, and fails unless two seeds (``LINK_OOC_LEAST``) meet both clocks. Every seed writes nextpnr's detailed timing report into its own folder under ``build/link/ooc``.

Under this synthesis an 8-bit subtraction followed by a compare maps onto about eight LUT levels, where a carry chain took one. The lane-clock logic therefore keeps such arithmetic off its register-to-register paths:

- the window check uses the two 6-bit equalities described above;
- the successors of the next and write pointers, of the expected numbers and of the block count are registers, so a take, a store or an accept only selects;
- whether an acknowledgment lies ahead of the next pointer is the sign of a 7-bit difference, which holds the distance of at most 32;
- the receiver compares an arriving sequence number with the expected number of every channel at once and picks the channel's result afterwards;
- the trigger stall count steps its upper half by the carry of its lower half.

None of these moves a cycle. The successor of the next pointer follows the pointer a cycle late, which is enough because a take acts only on a pointer that held for the two cycles before it. The successors of the expected numbers follow a cycle late too, because packets arrive a slot apart and none is taken in the 7 cycles after a clear.

.. table:: Lane clock out of context (seeds 1, 2, 3)

   ==========  ================================  ===========================================================
   Commit      lane_clk                          Worst lane path
   ==========  ================================  ===========================================================
   e082687     155.59, 165.37, 155.33 MHz        window check (seed 1), transmit queue block RAM into a head
                                                 register (seed 2), point against the next pointer (seed 3)
   c6a3af5     160.36, 164.39, 166.58 MHz        transmit queue block RAM into a head register on every seed
   ==========  ================================  ===========================================================

No seed meets 167 MHz at c6a3af5, and the lowest is 160.36 MHz. Every seed now ends on the transmit region queue's block RAM read into a head register, 4.26 ns from clock to output and 1.74 to 1.97 ns of routing, with no logic. The core clock reaches 165.59 to 174.46 MHz. The run record is ``runs/link-ooc-2026-12-21b.md``.

What the models check and leave out
-----------------------------------

Two Murphi models in ``model/`` were written and checked with Rumur before the RTL (``make model``, outside CI). ``link_message.m`` models two link ends over a lane in each direction that can lose any message or deliver it damaged, which the receiver sees as a discarded slot. It has two channels with sequence numbers modulo 4, a window of 2, blocks of two packets closed by an EOB, a readout queue of three packets, lane loss with the sessions kept and one restart with a new session. ``link_pipeline.m`` models the transmit path cycle by cycle: two transmit queues, the registered choice of the packet to store, the selection register, the buffer with its registered write and one-cycle read, the registered priority and window checks, the marks that tell a current buffer read, the three pointers per channel, the offer register and the trigger's direct path, the registers that show the offer to the PHY, and the registered packet and RSM takes. An acknowledgment, a rewind or a time-out of either or both channels is possible in any cycle, including one with a read in flight or a take registered. The PHY may take in any cycle but the one after a take, which covers every slot length. The results are recorded in ``runs/model-2026-12-20.md`` and ``runs/model-2026-12-21.md``.

.. table:: Checks

   ===============  ==============================================================================
   Model            Properties
   ===============  ==============================================================================
   message          every packet taken in order and exactly once per channel within a session;
                    an intact packet that carries its channel's expected number is taken on
                    arrival, also while the receiver is dropping; IDL and RTR points lie inside
                    the window; an acknowledgment or RTR frees only packets the far end has
                    taken; an RTR never sends again a packet taken on a channel that was not
                    dropping; an RSM never skips a packet on a channel that it replays; the readout
                    queue never overflows and a second block never arrives before its ACK; an ACK
                    never arrives with no block waiting; the window is never exceeded; with faults
                    switched off, the link comes up with every packet acknowledged from every
                    reachable state
   pipeline         the packets taken by the PHY on each channel are the stored packets in sequence
                    order after every rewind, with the data stored for that number (no stale read);
                    no packet is taken while an RSM waits; a trigger that is chosen, or leaves its
                    queue, with nothing older to send is offered within two cycles; a chosen queue
                    still holds its packet when it is stored; every stored packet is eventually
                    taken
   ===============  ==============================================================================

The message model is too large to check whole in five minutes, so ``make model`` checks it in four configurations. Each configuration is the model with some of its constants changed by ``mk/model.mk``. A fifth, old-receive-safety, restores the receiver that discards every packet while it is dropping (``DROP_EVERY_CHANNEL``) and passes only when the model stops on the in-sequence check.

.. table:: Message model configurations

   ================  =====================================================================
   Configuration     Contents
   ================  =====================================================================
   data-safety       both channels as plain data, loss and damage, no block handshake,
                     no lane loss, no restart, safety properties only
   session-safety    readout blocks with the handshake, loss, lane loss and one restart,
                     no damaged slots and no trigger traffic, safety properties only
   trigger-progress  trigger traffic with loss and damage, no lane loss or restart,
                     the progress property
   block-progress    readout blocks with loss and damage, starting with the link up,
                     no lane loss or restart, the progress property
   old-receive-      data-safety with the receiver that discards every packet until the
   safety            RSM, which must stop on the in-sequence check
   ================  =====================================================================

The pipeline model is checked twice: for safety with data values counted modulo 4 (pipeline-safety), and for progress with a single data value, without the trigger timer, with sequence numbers modulo 3 and without RTR rewinds (pipeline-progress). In pipeline-progress the time-out of either or both channels is the only rewind, and an IDL may still move a channel's next pointer forward. With the registered interface the safety check with data values modulo 8 did not finish in five minutes, and the progress check with modulo 4 and RTR rewinds needed 12 minutes. The data values serve only to find a stale buffer read, which the safety check still does, and the trigger timer is a safety property. Most of a progress check's time is spent on the progress proof after the search, and that time grows faster than the state count.

What the models leave out:

- the real sizes (sequence numbers modulo 256, windows of 32, blocks of 128 packets, a third channel);
- a lane that holds more than one message in each direction, and the lane timing itself. Timers are modelled as expiring only after everything in flight has arrived, which the timer values above make true;
- session numbers that repeat, which is why every end must use a new session number after each restart;
- more than one restart in a run, lane loss together with trigger traffic, and damaged slots together with lane loss and restarts;
- the progress property with lane loss or a restart, which the safety configurations do not check;
- in the pipeline model, progress after an RTR rewind, and progress with a sequence number outside the window. With sequence numbers modulo 3 and a window of 2 every number lies inside the window. pipeline-safety checks both cases for safety only, so ``make model`` does not find a transmit pipeline that can stall only after an RTR or only with a number outside the window;
- a full channel queue on channels 0 and 2, the channel queues and their clock crossing, the slow-control hold of D3 bit 6, and the core side (the smoke testbench fills the slow-control receive queue and checks the hold). To the protocol, a refused packet is a packet lost without a discarded slot, which the model covers;
- any latency. The in-sequence check shows that a trigger behind a damaged packet is taken on arrival, but the 1200 ns bound is checked only by the pin-level case ``readout_request_error_then_trigger``;
- the EOB checksum, which the smoke testbench covers only for good blocks;
- the time-out count itself. A time-out may fire for any channel with packets in flight once everything in flight has arrived, so the message model cannot show a count that other channels keep restarting, and the smoke testbench covers that case;
- the replay points carried by an RSM in the pipeline model, and their change by an acknowledgment while the RSM waits. The message model checks the points of replayed channels only, through a flag per channel that exists in the model alone, and keeps the points set at the rewind.

Writing the models fixed these rules, and the RTL follows them:

- A new session starts with one owed ACK at the receiver and the sender waiting for it. Without it, the session-safety check finds a receiver that kept complete blocks across a restart and then receives a block with no room for it.
- An end that is up answers an agreeing, ready STU with a rewind to its oldest packet and an RSM, so a far end that is still down comes up. Replying with an STU instead would make two ends that are up answer each other without end.
- An end that is down and ready comes up on an RSM as well as on a ready STU, and an end that comes up sends the RSM before any packet.
- An end that holds state clears it when the peer says it holds none, so an end that restarted is detected even when its session number is reused.
- An RTR also acknowledges the packets before its points, and an RTR with any point outside the window is ignored whole.
- The offer register is cleared on every acknowledgment and rewind instead of comparing the offer with the pointers at the PHY, which shortens the path from ``tx_pkt_take`` to the pointers.
- A registered take is dropped when a rewind, or an acknowledgment that lies ahead of the next pointer, acted in the cycle of the take, and a packet is shown to the PHY only if its pointer did not move in the cycle before. Without the first rule the pipeline and its reference disagree on the next packet, and without the second the PHY takes a packet while an RSM waits.
- A time-out RSM names the next packet of every channel that it does not replay. Those points can lie ahead of what the receiver has, which is harmless because the receiver only stops dropping on an RSM, and a later gap starts an RTR.

The receive rule that takes a packet with d = 0 while the receiver is dropping was checked in the model as well. With the receiver that discarded every packet until the RSM, old-receive-safety stops after 14 to 18 steps on a damaged ordered set at link-up and a trigger that arrives while the receiver drops, because the search on two threads does not always find the shortest trace. Restricted to damaged readout packets, the same search stops after 15 steps on the intact trigger behind one, which is the fault of ``readout_request_error_then_trigger``.

The drop flag per channel and the masked RTR were checked in the message model before the RTL changed. The constant ``REWIND_EVERY_CHANNEL`` restores the single flag started by a discarded slot and the RTR that rewinds every channel. With it, the model stops after 16 steps on the check that an RTR sends again no packet taken on a channel without a gap, and after 17 steps, with only readout packets damaged, on the copy of a trigger behind a damaged readout packet (review row R31). ``make model`` does not yet run this configuration, so it was run by hand. In the pipeline model an RTR rewinds the channels of its mask and acts on the others as an IDL, including the rule for a take in the cycle of the RTR.
