Fourth channel
==============

A later revision of the hub adds a fourth virtual channel with a priority between readout and slow control. The present design already reserves its wire fields and its memory, so the addition grows the link layer and the crossbar by under a tenth and uses the same pins.

Channel number and priority
---------------------------

The new channel takes channel number 3 on the wire. Channels 0 to 2 keep their numbers, so a link between a hub with the fourth channel and a node without it still works on the first three channels. The transmit select then follows a priority list instead of the number order.

.. table:: Channels with the fourth channel

   =======  ================  ==========
   Number   Traffic           Priority
   =======  ================  ==========
   0        trigger           1 (first)
   1        readout           2
   3        fourth channel    3
   2        slow control      4 (last)
   =======  ================  ==========

The trigger keeps the highest priority, so the latency budget in :doc:`latency` does not change. The new channel gets a slot only when no trigger or readout packet waits, and slow control only when the new channel has nothing to send. Replays after a retransmit request follow the same order.

What is already reserved
------------------------

The present formats and hardware leave room for channel 3 in every place that the wire or the memory fixes:

- The 4-bit channel field of the packet header already holds the value 3. Until the fourth channel exists, a receiver drops a packet of channel 3 and counts a protocol error.
- An ordered set is 11 symbols like a packet, so it has room for a type byte and four data bytes, each sent twice. Field D3 of RSM is free for channel 3's sequence number. In IDL and RTR, D3 already holds the slow-control hold flag, and in RTR the channel mask as well, so channel 3's expected number needs another place there, for example a second set type that carries channel 3 alone.
- The retransmit RAM of each link layer is organized as four regions of 64 entries, one per channel, and region 3 is unused.
- The link layer's channel queue memories have a region reserved for channel 3 in the same way.

A link uses channel 3 only when both ends announce it. Bit 2 of the STU flags, now zero, will carry that announcement, so a hub with the fourth channel falls back to three channels towards an older node.

What the addition needs
-----------------------

In the link layer, channel 3 needs its queue pointers in the reserved regions, its sequence state, the handling of field D3, and one more input to the transmit priority select. The packet itself comes from the shared retransmit RAM, so the select only switches a read address and no 80-bit data multiplexer grows.

In the crossbar, channel 3 gets a broadcast path and a merge that follows the rules in :doc:`overview` (one reply per active port, numbers must match, a time-out of its own). The per-port channel vectors of the link layer's core side grow from three to four channels.

Resources
---------

The figures below are estimates in LUT4s against the customer's budget of 15,600 LUTs for the thirteen link layers (1,200 each) and 7,500 LUTs for the crossbar.

.. list-table:: Link layer growth per port
   :header-rows: 1

   * - Item
     - LUTs
   * - receive queue pointers for region 3, Gray pointers with synchronizers and full and empty compare
     - 30
   * - transmit pointers for region 3 (write, send and acknowledged) and window compare
     - 30
   * - receive sequence check and field D3 in IDL, RTR and RSM
     - 20
   * - one more request and read address in the transmit priority select
     - 10
   * - total per port
     - 90

.. list-table:: Crossbar growth
   :header-rows: 1

   * - Item
     - LUTs
   * - merge control for channel 3 (open number, port set, replies received, time-out counter)
     - 150
   * - merge path source select, 52 instead of 39 port channels at 68 bits (about 17 instead of 13 LUTs per bit)
     - 270
   * - broadcast path, one more channel per port
     - 30
   * - total
     - 450

.. table:: Growth against the budget

   ==============  ========  ========  ======
   Unit            Budget    Added     Growth
   ==============  ========  ========  ======
   link layers     15,600    1,170     7.5%
   crossbar        7,500     450       6.0%
   together        23,100    1,620     7.0%
   ==============  ========  ========  ======

No block RAM is added, because the regions are reserved already, and no pin is added. When the fourth channel is built, the synthesis report of the link layer and the crossbar must confirm a growth under 10%.
