Packet and wire formats
=======================

Every port of the hub carries the same link protocol. The protocol follows "The HADES DAQ System: Trigger and Readout Board Network", sections V.A to V.D, and this chapter fixes every bit layout that the paper leaves open. Multi-byte fields are sent most significant byte first.

Packets
-------

A packet is 80 bits: a 16-bit header and a 64-bit payload.

.. table:: Packet header

   ======  ========  ==========================================================
   Bits    Field     Meaning
   ======  ========  ==========================================================
   15:12   type      packet type, see below
   11:8    channel   virtual channel, 0 to 2 (3 is reserved for the fourth channel)
   7:0     seq       sequence number of this packet in its channel, set by the link transmitter
   ======  ========  ==========================================================

.. table:: Packet types

   ====  =====  ============================================================
   Code  Name   Use
   ====  =====  ============================================================
   0     DAT    64 bits of transfer data
   1     HDR    first packet of a transfer
   2     TRM    last packet of a transfer
   3     EOB    end of block, link layer only, readout channel only
   4     ACK    block acknowledgment, link layer only, readout channel only
   5-15  --     reserved; a receiver drops the packet and counts a protocol error
   ====  =====  ============================================================

EOB and ACK never leave the link layer. Everything the hub's core sees is a transfer made of HDR, DAT and TRM packets.

CRC
~~~

Each packet is followed on the wire by one CRC-8 byte over its ten bytes (header first). The polynomial is x^8 + x^2 + x + 1 (0x07), the register starts at 0xFF, bits are taken most significant first, and there is no final inversion. A packet whose CRC fails, or that contains a code error, is discarded whole. A running-disparity error alone does not discard it, because a flipped bit can leave that error to the next slot, while the CRC already covers every byte of the packet that holds the bit.

Wire format
-----------

Each lane runs 8b/10b at 500 Mb/s, so a symbol takes 20 ns. Bit ``a`` of each 10-bit code group is sent first. The transmitter sends a continuous sequence of 11-symbol slots with no gap. A slot holds either a packet or an ordered set, so both take 220 ns.

.. table:: Slot contents

   ======  =======================================  ================================================
   Symbol  Packet slot                              Ordered-set slot
   ======  =======================================  ================================================
   0       header[15:8]                             K28.5 (comma)
   1       header[7:0]                              set type T
   2-9     payload[63:56] ... payload[7:0]          D0, D1, D2, D3, then ~T, ~D0, ~D1 (symbols 2 to 8)
   10      CRC-8                                    ~D2 is symbol 9, ~D3 is symbol 10
   ======  =======================================  ================================================

Put differently, an ordered set is the comma followed by the five bytes T, D0, D1, D2, D3 and then the same five bytes inverted. The receiver accepts an ordered set only when every inverted byte matches, so a set hit by a bit error is ignored. K28.5 appears nowhere else. A receiver that is locked keeps its slot boundary and discards a slot that holds a comma anywhere but in symbol 0. It moves the boundary only on the evidence given in :doc:`phy`.

The transmitter sends an ordered set after at most eight consecutive packets. A trigger packet (channel 0) that is waiting when a slot starts is sent even when the ordered set is due, so at most nine packets can run between two sets. An idle lane carries only ordered sets.

.. table:: Ordered sets

   ====  ====  ==================================================================
   T     Name  D0 to D3
   ====  ====  ==================================================================
   0x3C  IDL   next expected sequence number of channels 0, 1 and 2 (cumulative acknowledgment), then flags
   0x5A  RTR   retransmit request: next expected sequence number of channels 0, 1 and 2, then the channel mask and flags
   0x96  RSM   resend marker: the sequence number from which each channel 0 to 3 is replayed
   0xC3  STU   start-up: D0 own session number, D1 peer session number held, D2 flags, D3 zero
   ====  ====  ==================================================================

Field D3 of RSM is kept for channel 3 and is zero. In IDL and RTR, bit 6 of D3 is the receiver's slow-control hold flag, which asks the transmitter to take no new slow-control packet while it is set (see the link chapter), and bits 7 and 5:4 are zero. In RTR, bits 3:0 of D3 hold the mask of the channels that the receiver drops and that the transmitter must rewind: bit n stands for channel n and bit 3 is kept for the fourth channel. In IDL, bits 3:0 are zero. A receiver always names at least one channel, so a mask of zero can only come from a sender that carries no mask, and it asks for every channel. The fourth channel therefore needs another field for its own number in IDL and RTR. In STU, flag bit 0 says that D1 is valid (the sender holds sequence state for that peer session), and flag bit 1 says that the sender is ready to resume. The start-up exchange, session rules and retransmission timers are given in the link chapter.

Transfers
---------

A transfer is an HDR packet, zero or more DAT packets and a TRM packet, all on one channel. The only exception is the trigger, which is a single HDR packet with no TRM, so that a trigger costs exactly one slot.

.. table:: HDR payload

   =====  ===========  ===========================================================
   Bits   Field        Meaning
   =====  ===========  ===========================================================
   63:48  source       network address of the sender
   47:32  target       network address of the destination, or a broadcast address
   31:16  length       number of DAT packets that follow
   15:0   number       trigger number (channels 0 and 1) or transfer number (channel 2)
   =====  ===========  ===========================================================

.. table:: TRM payload

   =====  ===========  ===========================================================
   Bits   Field        Meaning
   =====  ===========  ===========================================================
   63:48  source       network address of the sender
   47:32  number       number of the request this transfer belongs to
   31:16  status       sender status bits, channel specific
   15:0   checksum     sum modulo 2^16 of every 16-bit half-word of the transfer's DAT payloads
   =====  ===========  ===========================================================

Every reply carries the number of the request that caused it. A merge counts only replies whose number equals that of the open merge and discards any other, so a late reply can never be taken for the answer to a later request.

A receiver never gets an HDR without its TRM. When the hub must cut a transfer short, because the master that sends it or the port that carries it is lost, it ends the transfer with a closing TRM of its own instead.

.. table:: Closing TRM

   =====  ===========  ===========================================================
   Bits   Field        Value
   =====  ===========  ===========================================================
   63:48  source       0x0000, which no node uses as its own address
   47:32  number       the number of the cut transfer's HDR
   31:16  status       0x8000 (bit 15, the transfer was cut)
   15:0   checksum     0
   =====  ===========  ===========================================================

The cut transfer holds fewer DATs than its HDR's length field gives, and its checksum is not valid. A node that receives a cut request answers it as any other request. The hub takes that answer only when the request's merge still awaits the node, and discards it otherwise.

Trigger channel (0)
~~~~~~~~~~~~~~~~~~~

.. table:: Trigger channel transfers

   ==========================  =========  ===============================================================
   Transfer                    Direction  Packets
   ==========================  =========  ===============================================================
   trigger                     down       one HDR: target 0xFFFF, number = trigger number, and the
                                          length field replaced by trigger type [31:24] and trigger
                                          information [23:16]
   busy-release                up         HDR (length 0, number = trigger number) then TRM (status)
   merged busy-release         up         HDR (source = hub) then TRM with status = OR of the replies,
                                          bit 15 set when a port is missing, and the missing-port mask
                                          in place of the checksum
   ==========================  =========  ===============================================================

Readout channel (1)
~~~~~~~~~~~~~~~~~~~

The readout request goes down as HDR (target 0xFFFF, number = trigger number, and the length field replaced by the readout type [31:24] and zero [23:16]) followed by TRM. It carries no DAT packets. Each front end answers with one transfer: HDR (source = its address, length = its DAT count, number = trigger number), the DAT packets, and TRM. The link layer cuts this channel into blocks of at most 128 packets (1 KB of payload) and closes each block with an EOB. A sender sends a block only after an ACK. Every session therefore starts with one credit ACK from the receiver, sent once its readout queue has room for a whole block, and after that each ACK answers one EOB. The hub answers the uplink with a two-packet status transfer once the sub-event is built: HDR, then TRM with the missing-port mask in place of the checksum.

.. table:: EOB and ACK payload

   =====  ========  ===========================================================
   Bits   Field     Meaning
   =====  ========  ===========================================================
   63:56  block     block number, counted per channel modulo 256
   55:48  count     packets in the block, 1 to 128 (128 is sent as 0x80)
   47:32  --        zero
   31:0   checksum  EOB: sum modulo 2^32 of every 32-bit half of the block's payloads; ACK: zero
   =====  ========  ===========================================================

An ACK carries the block number and count of the EOB that it answers. The credit ACK at the start of a session answers no EOB, so its block and count fields are zero.

Slow-control channel (2)
~~~~~~~~~~~~~~~~~~~~~~~~

A request is HDR (target = node or broadcast address, number = transfer number), one DAT per register access, and TRM. Every node answers every request it receives with exactly one reply transfer. A node that is not addressed answers with HDR and TRM only.

.. table:: Slow-control DAT payload

   =====  =========  ===================================  ===================================
   Bits   Request    Request meaning                      Reply meaning
   =====  =========  ===================================  ===================================
   63:56  command    0x01 read, 0x02 write                bits 63:48 hold the replying node's address
   55:48  --         zero
   47:32  register   16-bit register address              register address
   31:0   data       write data, zero for a read          read data, or the written data
   =====  =========  ===================================  ===================================

A merged reply is one transfer. Its HDR carries the hub as source. Its DAT packets are those of the hub's own reply followed by those of ports 1 to 12 in order, each tagged with its node address. Its TRM holds the OR of every status and the missing-port mask in place of the checksum.

Network addresses
-----------------

.. table:: Address classes

   ===============  ======================  =====================================================
   Address          Class                   What the hub does with a request to it
   ===============  ======================  =====================================================
   0x0000           unassigned              no node answers with data; the hub forwards it
   hub address      the hub itself          answers locally, does not forward
   0x0001-0xFEFF    other node              forwards to every active downstream port
   0xFF00-0xFFFE    group (low byte)        forwards; also answers locally when the group is the hub's
   0xFFFF           every node              answers locally and forwards
   ===============  ======================  =====================================================

Sub-events
----------

The sub-event builder collects the readout of one trigger from every port that was active when the readout request went out. It reads one block at a time from each port in rotation, so all readout queues drain and refill together. In round r it takes block r of every port in port order, waiting for that block if it has not arrived, and it skips a port whose transfer ended in an earlier round. The order of blocks in a sub-event therefore depends only on the transfers' lengths, never on their timing. A port that drops, restarts, is reported hung or passes the readout time-out is marked missing and skipped from then on. The blocks already taken from it stay in the sub-event.

Up to four readout requests can be outstanding, and each front end answers them in order with one transfer each. Before the sub-event header is written, the builder looks at the first packet waiting from every port of the open readout:

- an HDR with the open sub-event's trigger number starts that port's part of the sub-event;
- an HDR with the trigger number of a later outstanding readout that went to the port means that the port skipped the open one. The port is marked missing in the open sub-event, without the time-out flag, and its transfer is taken whole by the later readout;
- anything else (an HDR with an older or unknown number, or a packet that is not an HDR) belongs to a sub-event already closed. The builder sends it alone as a late sub-event (header, that port's blocks, trailer with the late flag) and then goes on with the open one.

A late sub-event carries the trigger number of its transfer's HDR. When the HDR was already taken in an earlier sub-event (the rest of a transfer that timed out or dropped), it carries the number of the HDR last taken from that port.

A sub-event is a sequence of 64-bit words.

.. table:: Sub-event words

   ==============  =========================================================================
   Word            Contents (bits 63:0)
   ==============  =========================================================================
   header          hub address [63:48], trigger number [47:32], readout type [31:24], version 1 [23:16], zero [15:0]
   block header    0xB10C [63:48], port 1-12 [47:40], flags [39:32], packet count [31:16], zero [15:0]
   block data      the block's packet payloads in order (the front end's HDR, DAT and TRM)
   trailer 0       0xE0F5 [63:48], missing-port mask [47:32], error-port mask [31:16], flags [15:0]
   trailer 1       length of the sub-event in words including header and trailer [63:32], sub-event sequence number [31:0]
   ==============  =========================================================================

Block flags are bit 0 first block of the port's transfer, bit 1 last block (it contains the TRM), and bit 2 checksum error in the EOB. In the port masks, bit p stands for port p. Trailer flags are bit 0 late (the sub-event carries data for a trigger that was already closed), bit 1 a port restarted during the readout and its transfer was lost, bit 2 a port timed out, and bit 3 a port was dropped because it stopped taking packets while its lane stayed locked (a hung front end, see :doc:`core_units`).

UDP datagrams
-------------

Each sub-event is sent as one or more UDP datagrams, each in one Ethernet frame with no IP fragmentation. A datagram holds an 8-byte fragment header and up to 1464 bytes (183 words) of the sub-event, so it never exceeds 1472 bytes of UDP payload. The last datagram of a sub-event carries the trailer.

.. table:: Fragment header

   =====  ========================================================================
   Bytes  Contents
   =====  ========================================================================
   0-3    sub-event sequence number (the value in trailer 1)
   4-5    fragment index, starting at 0
   6      flags: bit 7 last fragment, bit 6 late data
   7      version, 1
   =====  ========================================================================

The IPv4 header has no options, DF set and TTL 64. The UDP checksum is sent as zero.
