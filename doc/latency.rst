Trigger latency
===============

A trigger packet must leave every downstream port within 1.2 us of arriving at the uplink, under full readout load. The trigger channel has separate queues, separate sequence numbers and the highest priority at each transmitter, so the only traffic that can delay a trigger is the slot already on the wire ahead of it.

Origin of the bound
-------------------

The specification's figure follows from the reference network, in which a trigger crosses at most ten hops within 5 us at a lane rate of 2 Gb/s ("The HADES DAQ System: Trigger and Readout Board Network", sections V.A and V.C). One hop therefore has 500 ns. A packet with its CRC is 88 bits, or 110 bit times after 8b/10b coding.

.. table:: Per-hop share scaled to the lane rate

   ==============================================  ===========  ===========
   Item                                            2 Gb/s       500 Mb/s
   ==============================================  ===========  ===========
   one packet with CRC (110 bit times)             55 ns        220 ns
   four packet times in a hop                      220 ns       880 ns
   logic, the rest of the 500 ns share             280 ns       280 ns
   hop                                             500 ns       1160 ns
   ==============================================  ===========  ===========

Packet times scale with the lane rate while the logic time does not, so a hop at 500 Mb/s takes 4 x 220 + 280 = 1160 ns. The specification keeps the customer's 1.2 us as the limit.

Measured bound
--------------

The latency of one trigger at one downstream port is measured from the first bit of the trigger packet at the uplink receive pins to the last bit of the same packet at that port's transmit pins. The bound must hold at every downstream port, under full readout load and with bit errors on the readout traffic.

Three slot times of the path are spent on the wire and cannot be shortened.

.. table:: Wire time

   ============================================================  =========
   Part                                                          Time
   ============================================================  =========
   trigger received whole, since its CRC comes last              220 ns
   slot already on the output lane, at most                      220 ns
   trigger sent whole                                            220 ns
   total                                                         660 ns
   ============================================================  =========

The slot already on the output lane costs at most one slot because a trigger that is waiting when a slot starts is sent even when an ordered set is due, and the transmitter holds no packet beyond the one on the wire. That leaves 1200 - 660 = 540 ns for the hub's logic, clock crossings included. The design target for the logic is 320 ns (19 core cycles), so that the four-packet view of a hop also stays within the limit (4 x 220 + 320 = 1200 ns).

.. list-table:: Logic on the trigger path
   :header-rows: 1

   * - Stage
     - Cycles
     - Time
   * - uplink PHY receive, last CRC bit at the pins to good packet out
     - 6 lane
     - 48 ns
   * - link receive, sequence check and write into the trigger queue
     - 2 lane
     - 16 ns
   * - lane-to-core crossing, from the write edge
     - 4 core
     - 67 ns
   * - crossbar broadcast, port stages included
     - 4 core
     - 67 ns
   * - core-to-lane crossing, write cycle included
     - 1 core + 4 lane
     - 49 ns
   * - link transmit select
     - 2 lane
     - 16 ns
   * - downstream PHY transmit, slot start to first bit at the pins
     - 5 lane
     - 40 ns
   * - total
     - 
     - 302 ns

The link transmit row is used in full. The link layer drives the PHY from registers, so a trigger that its transmit queue presents while nothing older waits to be sent is held in the offer register in the next lane cycle and shown to the PHY in the cycle after that (see :doc:`link`). The smoke testbench checks that every such trigger is offered within two lane cycles of leaving its queue, which is one cycle after the queue presents it, so the two cycles from the presentation are shown by the pin-level cases' 832 ns. A lane cycle is 8 ns and a core cycle 16.7 ns. A crossing shows the entry at the fourth destination clock edge after the source edge that writes it, because the first synchronizer stage can miss the write by almost a whole destination period. That is 3 to 4 destination periods after the write edge, whatever the phase of the two clocks, and each crossing row takes 4. The lane-to-core row starts at the write edge, because the link receive row already holds the write cycle, and the core-to-lane row counts the core cycle that writes the entry. ``make link-region-queue`` measures 50.0 to 66.7 ns from lane to core and 24.0 to 32.0 ns from core to lane on the region queue alone, and fails when a trigger word is shown later than 4 reader periods after its write edge. The same figures hold for ports on either side of the device. The path takes 660 + 302 = 962 ns in the worst case, which leaves 18 ns against the design target and 238 ns against the specification's limit.

The crossbar row runs from the uplink's receive queue to a downstream transmit queue. Every stream between the crossbar and a port is registered once at the port and once at the crossbar, so that no path crosses the device in one cycle (see :doc:`core_units`). A trigger therefore passes four registers and takes 4 core cycles (67 ns) when every downstream trigger queue is ready. The row had 5 core cycles until the crossing rows were counted to their fourth destination edge, which needs 8.7 ns more from lane to core and 8 ns more from core to lane, and the crossbar's fifth cycle now pays for both. With the fifth cycle kept, the logic would take 319 ns and the path 979 ns, still 1 ns under the design target and 221 ns under the specification's limit. The port end takes the trigger from the uplink's link layer against a credit of the crossbar's input queue, and it always holds one while triggers arrive no faster than one every second cycle, far above the lane's one per slot, so the credits add no cycle. The two PHY rows give up the time for this. They are budgeted at one and two lane cycles above the PHY's design figures of 5 cycles for receive and 3 for transmit (see :doc:`phy`), where 7 each had been allowed.

.. table:: Change of the budget for the crossbar's port registers

   ===============================  =================  =================
   Stage                            Before             After
   ===============================  =================  =================
   uplink PHY receive               7 lane, 56 ns      6 lane, 48 ns
   crossbar broadcast               3 core, 50 ns      5 core, 83 ns
   downstream PHY transmit          7 lane, 56 ns      5 lane, 40 ns
   logic total                      293 ns             302 ns
   ===============================  =================  =================



Trigger rate and lane capacity
------------------------------

The specification gives no trigger rate, and the reference network is built for event rates of up to 100 kHz ("The HADES DAQ System: Trigger and Readout Board Network", sections III and V.A). The lanes bound the rate that can reach the hub at all. A far end sends an ordered set after at most eight packets, or nine when a trigger is waiting, so the uplink delivers at most 9 triggers in 10 slots, one every 244 ns on average (4.09 million a second, 41 times the reference's rate).

Each downstream PHY follows the same rule, so a downstream lane can also send 9 triggers in 10 slots and nothing else. Against a trigger in every uplink slot it has no spare slot. Every other packet (a readout request, the ACK of a readout block, a slow-control request) and every ordered set beyond the one in 10 slots (an RSM, an RTR, an urgent IDL) then delays every later trigger of the burst by one slot, and the delay is only recovered once the uplink leaves a slot free. The downstream lanes are not in phase with the uplink either. A downstream PHY that has already sent packets since its last set when the burst starts has its set come due while a trigger waits, which costs one slot for the rest of the burst. The budget above holds one such slot (962 + 220 = 1182 ns) but not two (1402 ns).

The reply direction cannot follow such a burst at all. Each trigger is answered by a busy-release of two packets, so a trigger in every slot needs 8.2 million packets a second on every front end's lane, twice what the lane carries (see :doc:`rates`). The replies fall further behind for the whole burst, and the busy-release merge, which holds the open trigger and four more, loses every trigger that finds it full. No readout can run either, because the uplink has no slot for a readout request and each front end's readout data waits behind its replies. A trigger in every uplink slot is therefore outside the rates that the specification requires, and "full readout load" cannot be combined with it.

The pin-level cases ``trigger_burst_every_slot`` and ``hung_front_end_port9_trigger_burst`` still send such a burst for 12 us, because it shows every slot that the hub adds on a downstream lane. With the present link layer every trigger of ``trigger_burst_every_slot`` reaches every port in 832 ns, because nothing else needs a downstream slot during the burst and each downstream set falls into the uplink's free slot. With port 9 hung, its link layer's rule (the seventeenth trigger time-out, see :doc:`link`) does not fire during the burst, and the crossbar's rule drops it at 32.6 us, before triggers 54 to 60 reach it. On 7f68302 no other front end then refuses a packet or sends an RTR, and every delivery to the other ports takes at most 1200 ns. Both cases stay listed misses, also because the busy-release stream on the uplink, and the trigger stream of the hung port, differ from the reference model under the overload (see ``tests/cases/known_misses.txt``).

Acknowledgment time-out
~~~~~~~~~~~~~~~~~~~~~~~

Before commit 725ac6f, up to 326 of the 720 deliveries of the burst took longer than 1200 ns (worst 1932 ns). The cause was the acknowledgment time-out of the trigger channel (see :doc:`link`), traced with probes in a copy of the testbench. A front end that answers every trigger sends an IDL only every 10 slots (2.2 us). The hub's PHY probes up to one IDL in four and delivers nothing of it (see :doc:`phy`), and a far end may send an RSM in place of an IDL. Two acknowledgments then lie 4.4 us apart, which is longer than the 512 lane cycles (4.096 us) of the time-out. The count therefore expired about 300 ns before the next IDL arrived. It rewound the trigger channel to its oldest unacknowledged trigger and sent an RSM, and the next IDL moved the channel forward again. The RSM and the triggers sent in between went out again ahead of the next trigger, so every later trigger of the burst at that port lost two or three slots.

.. table:: Trigger 26 at port 2, commit f0e0c8a (times from the start of the scenario)

   ==============================================================  =========  ========
   Step                                                            Time (ns)  Step (ns)
   ==============================================================  =========  ========
   first bit at the uplink receive pins                            24984
   uplink PHY delivers the packet                                  25256      272
   link receive writes it into the trigger queue                   25264      8
   port end takes it from the link layer (lane to core)            25333      69
   crossbar fan-out                                                25366      33
   port 2's port end hands it to the link layer                    25399      33
   port 2's link transmit stores it (core to lane)                 25432      33
   time-out of port 2's trigger channel (oldest 5, next 24)        25416
   IDL from the front end moves the channel to trigger 24          25496
   PHY takes the RSM in the slot the trigger would have had        25568
   PHY takes the copies of triggers 24 and 25                      25784,
                                                                   26008
   PHY takes trigger 26                                            26224
   last bit at port 2's transmit pins                              26476      1492 in all
   ==============================================================  =========  ========

Every jump in latency during the burst followed a time-out at that port, and seven ports timed out within one lane cycle of each other, because their traffic was identical. The same fault can occur at the specification's rates. A trigger that reaches a downstream transmitter while the RSM and the copy of an earlier trigger wait, because that trigger's acknowledgment fell into a probed IDL, leaves after 962 + 440 = 1402 ns.

A complete time-out count now waits while the far end's next IDL or RTR is overdue, that is, when none has arrived for 290 lane cycles (a set interval of 10 slots and some margin). The time-out then fires only after that set has acted on the pointers, or once none has arrived for 600 lane cycles (see :doc:`link`), so it never ends between two acknowledgments that lie at most two set intervals apart. A channel whose last packet was lost is replayed at most one set interval later than before.

.. table:: Burst cases before and after the fix

   ======================================  ====================  ====================  ====================
   Case                                    f0e0c8a               725ac6f               600-cycle limit
   ======================================  ====================  ====================  ====================
   ``trigger_burst_every_slot``            326 of 720 late,      none late, all        none late, all
                                           worst 1932 ns         832 ns                832 ns
   ``hung_front_end_port9_trigger_burst``  308 of 660 late,      none late, all        27 of 660 late,
                                           worst 3252 ns         832 ns                worst 2812 ns
   ``make link-smoke``                     passes seeds 1 to 3   fails seed 3          passes seeds 1 to 3
   ======================================  ====================  ====================  ====================

Errors on other traffic
-----------------------

Each channel has its own sequence numbers. A readout packet hit by a bit error is discarded, and the readout channel drops its packets from the next one, which shows the gap, until they are replayed. A trigger that arrives intact behind the damaged packet is in sequence on channel 0 and is accepted at once. A bit error on readout traffic therefore does not delay the trigger behind it.

In the other direction, a readout replay on a downstream lane obeys channel priority, so the trigger is sent first and the replay resumes after it. The replay starts with a resend marker, and the link layer offers no packet while the marker waits, so a trigger that reaches the transmitter in that time waits for the marker's slot as well, at most 220 ns more. This is the only retransmit term on the path of an intact trigger. When the trigger channel itself is rewound, because an earlier trigger was damaged or refused, a trigger queued behind the replayed ones waits for them and for the IDL slot that follows their marker (review row R46), one slot more than before ac7ee0a. Such a trigger follows a lost one and is held to the retransmit figures below, not to 1.2 us. A retransmit request rewinds only the channels that the far end drops and acknowledges the others (see :doc:`link`). A trigger that the far end took after it formed the request is therefore not sent again, and no copy of it stands between the marker and the next trigger. Before this rule the copy could add a second slot, 660 + 302 + 220 + 220 = 1402 ns (review row R31).

A bit error that forms a comma inside another packet does not move the slot boundary of a locked receiver. Only the slot that holds the comma is discarded, and a trigger in the next slot is decoded at the old alignment and accepted on time (see :doc:`phy`). The lane PHY's smoke bench shows this for a comma at and away from a symbol boundary in the readout packet directly ahead of a trigger.

A flipped bit can also leave a running-disparity error to the next slot, when every later sub-block of the hit packet is balanced. The PHY delivers a slot whose only fault is a disparity error, because the CRC or the inverted copy covers every byte (see :doc:`phy`), so the trigger behind is not lost this way. The lane PHY's smoke bench flips each bit of symbols 8 to 10 of a readout packet directly ahead of a trigger and requires the trigger in its own slot.

Only a trigger packet that is itself corrupted, and the triggers replayed or queued behind it on its lane, are outside the bound. One case makes a trigger corrupted although the bit error lies in the packet ahead of it. A false comma that arrives after 3.5 us without a valid ordered set still moves the slot boundary until the next set, which at full load can happen shortly before the first valid set after a probed set. The hub discards a corrupted trigger, and the discarded slot alone requests nothing, because it does not name its channel. The next trigger shows the gap, and the hub then requests a retransmission, so the lost trigger arrives again one retransmit round trip after that next trigger. When the far end's own delays equal the hub's, that round trip is 1112 ns plus twice the cable delay, counted from the last bit of the next trigger. When no trigger follows, the far end's acknowledgment time-out of the trigger channel replays it, 4.096 us after its last acknowledgment and one slot for the marker. The reference model allows a corrupted trigger 20 us.

.. table:: Retransmit round trip for a corrupted trigger

   ============================================================  =========
   Step                                                          Time
   ============================================================  =========
   gap found by the uplink PHY and link receive                  64 ns
   retransmit request issued by the link layer                   16 ns
   slot already on the uplink transmit lane, at most             220 ns
   PHY transmit to the first bit at the pins                     40 ns
   retransmit request sent whole                                 220 ns
   far end receive, window test and rewind                       72 ns
   slot already on the far end's lane, at most                   220 ns
   far end PHY transmit                                          40 ns
   resend marker sent whole                                      220 ns
   total, plus the cable delay in each direction                 1112 ns
   ============================================================  =========

The replayed trigger follows the resend marker directly, and from its first bit the 1.2 us bound applies again.

Measurement in the testbench
----------------------------

The top-level testbench measures the latency at the pins of the RTL. The far-end model of the uplink records the time at which it drives the first bit of each trigger packet, and every downstream far-end model records the time at which it receives the last bit of that trigger. The testbench pairs the two times by trigger number and fails the run if any trigger at any port takes longer than 1.2 us or never arrives. It reports the largest latency against the 962 ns of the tables above.

The load during the measurement is as follows:

- All downstream far ends send readout blocks back to back, and the uplink far end sends readout requests and slow-control requests between the triggers.
- Triggers are injected at random offsets to the slot boundaries, so that the wait for the slot on each downstream lane covers its whole range. One case has a readout packet start on a right-side port one lane cycle before the trigger reaches that port's transmitter.
- Bit errors are injected into uplink readout packets directly ahead of a trigger, and into downstream lanes so that readout replays run while triggers are sent.
- Corrupted trigger packets are injected in a separate case, which checks the bound plus one retransmit round trip.

Bound from the routed design
----------------------------

The simulation counts whole clock cycles. Each stage in the table is a whole number of cycles of a clock that meets its period in the routed design, so the routed delays inside a clock domain cannot lengthen it. What the cycle count does not contain is added from the routed timing report:

- the input path from the uplink receive pins to the IDDRX2F and the output path from the ODDRX2F to the transmit pins, with the edge-clock insertion delay of each side,
- the data path of each crossing, which must be shorter than one period of the destination clock so that the one cycle allowed for the synchronizer covers it (see :doc:`clocks_resets`).

The release flow adds the pin delays to the 962 ns and checks both crossings of the trigger path against their bounds. The result must stay under 1.2 us at every downstream port.
