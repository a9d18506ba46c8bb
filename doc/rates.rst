Rates and depths
================

The hub must carry every lane at line rate in both directions, deliver at least 100 MB/s of UDP payload with all twelve downstream ports contributing, and capture the traffic of three ports into the SDRAM without losing a record.

Lane
----

A lane runs at 500 Mb/s with 8b/10b coding, so a symbol takes 20 ns. Packets and ordered sets both fill an 11-symbol slot of 220 ns, which gives 4.545 million slots a second. The transmitter sends an ordered set after at most eight packets, so at full load eight of every nine slots carry a packet.

.. table:: Lane rates at full load

   ============================================  ==================
   Quantity                                      Value
   ============================================  ==================
   slots                                         4.545 M/s
   packets (8 of 9 slots)                        4.04 M/s
   payload (8 bytes a packet)                    32.3 MB/s
   readout block payload, after EOB and ACK      31.0 MB/s
   ============================================  ==================

A trigger may take the slot of a due ordered set, which stretches one interval to nine packets. Triggers are rare enough that this does not change the figures.

Core merge load
---------------

Each packet that the twelve downstream lanes deliver passes one core path that moves one packet per 60 MHz cycle (the merge path for trigger and slow-control replies, or the sub-event builder for readout data). At full load the lanes deliver 12 x 4.04 M = 48.5 million packets a second, which is 81% of the 60 million cycles. Even if every slot carried a packet, the load would be 12 x 4.545 M = 54.5 million, or 91%. The broadcast path towards the downstream ports is a separate path, so the two directions never compete for a cycle.

Readout queues and block acknowledgment
---------------------------------------

A readout block is at most 128 packets (1 KB of payload) closed by an EOB, and the sender waits for the ACK before it starts the next block. Each downstream port has a readout receive queue of 512 packets, which is four blocks. The uplink's readout receive queue has 256 packets, two blocks, although it only ever holds readout requests.

The receiver acknowledges a block only when, after that block, the queue still has room for one more whole block. An empty downstream queue therefore acknowledges its first three blocks at once and the fourth only when the builder has taken 128 packets. A full queue holds the sender back at a block boundary, and no packet is ever refused in the middle of a block.

The handshake costs each block one acknowledgment round trip, during which the sender's lane carries only ordered sets.

.. table:: Block acknowledgment round trip

   ============================================================  =========
   Step                                                          Time
   ============================================================  =========
   EOB received and checked by the PHY                           48 ns
   link layer, EOB delivered to the ACK offered (10 lane)        80 ns
   slot already on the hub's transmit lane, at most              220 ns
   PHY transmit to the first bit at the pins                     40 ns
   ACK sent whole                                                220 ns
   far end PHY receive                                           48 ns
   far end link layer, ACK to the next readout packet (9 lane)   72 ns
   slot already on the far end's lane, at most                   220 ns
   far end PHY transmit                                          40 ns
   total, plus the cable delay in each direction                 988 ns
   ============================================================  =========

The PHY rows are the design figures of :doc:`latency` (6 lane cycles to receive, 5 to transmit), and the far end is taken to have the hub's PHY and link layer. The two link layer rows are counted in the RTL of 9f365cf. The ACK is a channel 1 packet and reaches the PHY through the retransmit buffer. The EOB is taken a cycle after its delivery and counted two cycles later, and the owed ACK is then chosen, stored, selected, read and offered. At the far end the ACK clears the wait for it, and the next readout packet is chosen, stored and read in the same way. ``make link-smoke`` takes the least of each count over every block of a run and fails when it differs from the table (10 and 9 lane cycles over 57 to 68 blocks per end on seeds 1 to 3 at 9f365cf). No ordered set lies on this path, so the cycle in which a received IDL acts plays no part.

A whole block with its EOB is 129 packets and 16 ordered sets, 145 slots or 31.9 us. With cables of up to 50 ns each way (an assumed figure) the round trip adds 1.09 us, about 3%, and a lane delivers 1024 bytes every 33.0 us, or 31.0 MB/s of block payload.

Sub-event builder
-----------------

The builder takes one block from each port in turn, as given in :doc:`formats`. While it copies a block from one port, the other ports' queues refill at its own lane rate, so all twelve queues refill in parallel. The lanes supply 12 x 32.3 MB/s = 388 MB/s, or 372 MB/s after EOB and ACK, against a line that carries at most 125 MB/s. The builder therefore never waits for a port in the middle of a sub-event while at least four ports still have blocks to send (4 x 31.0 MB/s = 124 MB/s).

When the ports' fragments are of about equal size, all ports have blocks until the last round, and the line limits the rate for any sub-event size. When one port carries much more than the others, the last rounds take blocks from that port only. The blocks already in its queue (up to four) go out at line rate, and the rest at its lane rate of 31.0 MB/s.

A readout that is not queued behind others, such as the first after an idle spell, starts with a fixed cost. The readout request needs about 1.2 us to reach the front ends, the first packet about 0.3 us to come back, and the builder then copies port 1's first block as it arrives, at lane rate. That block takes 33.0 us on the lane against 8.6 us on the line, so such a sub-event costs about 26 us more than its line time, plus the front ends' response time. If every readout paid this cost, then at twelve ports of 4 KB the sub-event is 49,560 bytes and takes 417 us on the line, so it reaches 112 MB/s, and 100 MB/s holds for a front-end response of up to 53 us. With an immediate response, 100 MB/s holds from a sub-event of about 16 KB upwards.

The largest sub-event that the formats allow has twelve transfers of 65,535 DAT packets each. With HDR and TRM each transfer is 65,537 packets in 513 blocks, and the sub-event is 792,603 words (6,340,824 bytes in 4,332 datagrams). The rate holds up to this size, as long as the fragments are of about equal size.

Rate with queued readout requests
---------------------------------

The hub queues up to four readout requests (see :doc:`core_units`). With up to four readouts outstanding, the fixed cost of each sub-event above is paid while earlier sub-events are still leaving, and the rate is set by whichever of the line, the lanes and the builder is slowest for one sub-event.

Gigabit framing
~~~~~~~~~~~~~~~

A sub-event of n words leaves in f = ceil(n / 183) datagrams (see :doc:`gbe`). Each datagram carries 8 bytes of fragment header and takes 74 bytes on the wire beyond its sub-event data: preamble and SFD (8), MAC header (14), IPv4 header (20), UDP header (8), fragment header (8), FCS (4) and the inter-frame gap (12). A frame of two words or more needs no padding. The UDP payload is 8n + 8f bytes and the wire time is 8n + 74f bytes at 125 MB/s, so back-to-back sub-events give

   rate = (8n + 8f) / (8n + 74f) x 125 MB/s.

For a single datagram (f = 1), 100 MB/s needs 8n + 8 >= 0.8 x (8n + 74), that is n >= 32 words (256 bytes of sub-event, 100.0 MB/s). Counted as sub-event data without the fragment header, the bound is n >= 37 words, as :doc:`gbe` gives. A second datagram costs least when n = 184, and even there the rate is 114.8 MB/s, so no larger sub-event falls below 100 MB/s. The smallest twelve-port sub-event, a header, three words per port (block header, HDR, TRM) and two trailer words, is 39 words. It gives 320 bytes of UDP payload in 3.09 us, 103.6 MB/s. The framing therefore allows 100 MB/s for every twelve-port sub-event.

Lanes and block handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port sends its transfer of d DAT packets as d + 2 packets in b = ceil((d + 2) / 128) blocks, each closed by an EOB, with an ordered set after at most eight packets. After each block the sender waits for the ACK. The round trip is 988 ns from the table above plus 50 ns of cable each way, 1.088 us. One port's transfer therefore occupies its lane for

   T_lane = (p + ceil(p / 8)) x 220 ns + b x 1.088 us, with p = d + 2 + b,

and the twelve lanes run in parallel. The ACK comes back at once, because the builder drains each queue at line rate or faster and an empty queue acknowledges three blocks ahead.

.. table:: One sub-event of twelve equal transfers

   ======  ======  ==========  =========  ==========  =========  =========
   d       Words   UDP bytes   Line (us)  Lanes (us)  Builder    UDP rate
                                                      (us)       (MB/s)
   ======  ======  ==========  =========  ==========  =========  =========
   0       39      320         3.09       1.97        1.2        103.6
   1       51      416         3.86       2.19        1.4        107.9
   10      159     1280        10.77      4.39        3.2        118.9
   126     1551    12480       104.6      33.2        26.4       119.3
   1000    12123   97520       815.5      258.8       205.4      119.6
   ======  ======  ==========  =========  ==========  =========  =========

The lanes take at most 64% of the line time at the smallest size and about a third of it from one full block a port upwards, so they never set the rate with equal transfers. The same lanes also carry the trigger (one slot), the busy-release reply (two packets) and the readout request (HDR, TRM and EOB with its own ACK round trip) of each sub-event. On a downstream lane that is 2 + 3 packets and one round trip, 2.4 us per sub-event at the smallest size, and on the uplink 2.0 us each way, both under the 3.09 us of line time.

Builder
~~~~~~~

The builder column counts one cycle per word, two per block for its descriptor and staging, and eight per sub-event for the head compare, the header and the trailer, at 60 MHz. It is read from the state sequence of ``subevent_builder``. The unit bench measures at most 1 cycle between one sub-event's trailer and the next header when the next transfers are already waiting (five queued readouts of three ports, commit 38dfd1b), because the header and trailer descriptors are queued ahead of the words. The builder needs at most 40% of the line time at every size, so it never sets the rate.

Front-end response
~~~~~~~~~~~~~~~~~~

Four outstanding readouts hide the request's trip (about 1.2 us), the front ends' response time and the first packet's return (about 0.3 us), as long as these and the sub-event's own lane time fit into four sub-event periods. At exactly 100 MB/s the smallest sub-event has a period of 3.2 us, so a front end must answer within 4 x 3.2 - 1.2 - 0.3 - 2.0 = 9.3 us. The allowance grows in proportion to the sub-event size. The requests must also arrive at least once per period, 312,500 a second at the smallest size.

Result
~~~~~~

With queued readout requests, the whole chip keeps 100 MB/s of UDP payload from the smallest twelve-port sub-event (39 words, 312 bytes) upwards, by calculation, as long as the fragments are of about equal size, the front ends answer within the allowance above and the event builder sends no PAUSE frames. The gigabit framing alone would allow it from 32 words. A sub-event in which one port carries most of the data is limited by that port's lane in its last rounds, as given above. The pin-level rate cases confirm it on d971ef8 with 103.21 MB/s for the smallest sub-event, and give 113.15 and 117.06 MB/s for twelve fragments of 4 KB and 8 KB (see :doc:`testbench`).

Gigabit Ethernet
----------------

Each datagram is one Ethernet frame. A full frame carries 1472 bytes of UDP payload, of which 8 bytes are the fragment header and 1464 bytes are sub-event data.

.. table:: Bytes on the wire for one full frame

   ====================================  ======
   Part                                  Bytes
   ====================================  ======
   preamble and start delimiter          8
   MAC header                            14
   IPv4 header                           20
   UDP header                            8
   fragment header                       8
   sub-event data                        1464
   frame check sequence                  4
   inter-frame gap                       12
   total                                 1538
   ====================================  ======

At 125 MB/s on the line this is 125 x 1464 / 1538 = 119.0 MB/s of sub-event data, or 119.6 MB/s counted as UDP payload. The 100 MB/s target therefore needs the builder and the MAC to keep the line 84% busy. The short last datagram of each sub-event costs one more frame overhead, which is under 0.2% at twelve ports of 4 KB. PAUSE frames from the event builder stop the line and lower the rate. The target assumes that the event builder sends none.

SDRAM
-----

The SDRAM runs at 100 MHz with 32 data bits, 400 MB/s raw. The controller is sized for 70% of that, 280 MB/s. The controller expects four banks of 8192 rows of 512 columns (64 MB, a row of 2 KB holds 128 trace records), and the timing figures below are assumed until the part is chosen.

.. table:: Assumed SDRAM timing at 100 MHz

   ==========================================  =======  ======
   Parameter                                   Time     Cycles
   ==========================================  =======  ======
   activate to write (tRCD)                    20 ns    2
   write recovery (tWR)                        20 ns    2
   precharge (tRP)                             20 ns    2
   refresh cycle (tRFC)                        70 ns    7
   refresh interval (8192 rows in 64 ms)       7.8 us   781
   ==========================================  =======  ======

Capture writes each record as a burst of four words and keeps a row open while records arrive, closing it only when the row is full. A row of 512 data cycles then costs 5 more cycles for write recovery, precharge and activate. At full load a row fills in about 10.6 us, longer than the 7.8 us refresh interval, so a refresh cannot wait for a row change. It closes the open row, which costs 12 cycles every 760. The controller therefore reaches 97.5% efficiency, and capture can use up to 390 MB/s (see :doc:`sdram`).

Three ports at full load make 3 x 4.04 M = 12.1 million records a second. At 16 bytes a record that is 194 MB/s. If every slot of the three lanes carried a packet, it would be 3 x 4.545 M = 13.6 million records or 218 MB/s, which is the upper bound. Both are within the 280 MB/s of the sizing figure, and the upper bound uses 56% of the raw rate. The rest serves host readback.

Trace FIFO
----------

Each side of the device passes its records to the SDRAM controller through a dual-clock FIFO. All three chosen ports can sit on one side, so one FIFO must take up to 13.6 million records a second, one every 73 ns. The FIFO must cover the longest time in which the controller writes nothing.

.. table:: Longest write stall

   ============================================================  =======
   Cause                                                         Time
   ============================================================  =======
   record being written when the stall starts                    40 ns
   row change (tWR, tRP, tRCD)                                   60 ns
   refresh due at the same row change                            70 ns
   host readback of one record with two row changes              170 ns
   FIFO crossing, write to visible at the controller             40 ns
   total                                                         380 ns
   ============================================================  =======

A refresh plus a row change, with the record in progress and the crossing, takes 210 ns, in which 3 records arrive. With a host readback in the same stall it is 380 ns and 6 records. The controller writes a record in 4 cycles (40 ns) against one arriving every 73 ns, so any backlog drains after the stall. A record is 128 bits wide, and four DP16KD blocks of 36 bits give that width with 512 entries, so each side's FIFO holds 512 records. That is more than 80 times the need, and it lets the controller serve a host readback of a whole row (about 5.5 us, 75 records) while capture runs.

The ring fills the whole SDRAM by default, 4,194,304 records, which holds about 0.35 s of three ports at full load.
