Trace capture
=============

The trace unit records the packets received on up to three chosen ports, stamps each with the time of its arrival, and writes it as a 16-byte record into a ring in the SDRAM. You set it up and read the records back through the hub's register space, from the uplink or the host.

The unit has a tap on each side of the device in that side's lane clock, one dual-clock FIFO per side into the SDRAM clock, and a writer in the SDRAM clock that owns the ring. In ``hub_core`` the taps are the instances ``trace_left`` (ports 0 to 6, time source) and ``trace_right`` (ports 7 to 12), the writer is ``trace``, and the SDRAM controller sits inside the writer as ``trace.memory``. Its control and status registers also sit in the SDRAM clock and are reached from the register space through a dual-clock FIFO pair, so a core reset leaves a running capture alone.

Records
-------

A tap takes every packet that a chosen port's PHY delivers with a good CRC, before the link layer's sequence check. Replayed packets therefore appear as often as they were received. A slot that the PHY discards (a CRC or code error) gives a record with the error flag and a zero packet. A slot whose only fault is a running-disparity error is delivered by the PHY (see :doc:`formats`), so it gives an ordinary record.

A record is four 32-bit words at consecutive word addresses. Byte n of a record is bits 31 - 8(n mod 4) down to 24 - 8(n mod 4) of word n / 4, so the bytes of each field appear most significant first, as on the wire.

.. table:: Trace record

   ======  ======  ===========  ========================================================
   Word    Bits    Field        Meaning
   ======  ======  ===========  ========================================================
   0       31:0    timestamp    lane cycles of the left side (8 ns), see below
   1       31:28   reserved     zero
   1       27:24   port         port number, 0 to 12
   1       23:16   flags        see below
   1       15:0    header       packet header (type, channel, sequence number)
   2       31:0    payload      packet payload bits 63:32
   3       31:0    payload      packet payload bits 31:0
   ======  ======  ===========  ========================================================

.. table:: Record flags

   ===  ============  ===================================================================
   Bit  Name          Set when
   ===  ============  ===================================================================
   0    trigger       this record is the trigger packet that fired the capture
   1    error         the slot was discarded by the PHY, and header and payload are zero
   2    lost          records of this port were lost between its previous record and this
                      one (FIFO full)
   3    time restart  the time base restarted before this record, so its timestamp cannot
                      be compared with those of earlier records
   7:4  reserved      zero
   ===  ============  ===================================================================

Time base
---------

One 32-bit counter counts the cycles of the left lane clock, 8 ns each, and wraps after 34.4 s. A left-side record carries the count of the cycle in which its PHY delivered the packet. The count reaches the right side in Gray code through a two-flop synchronizer and is converted to binary and corrected in two more registers, and the right side adds four to make up for these four cycles. The two lane clocks come from the same reference at the same frequency, so this delay is constant, except that the synchronizer can take either the old or the new count when a right-side edge falls close to a change.

A right-side stamp is therefore the left count at the moment of stamping or one less. Together with each side's rounding to its own clock cycle this gives an uncertainty of two counts (16 ns) between sides. Two records from opposite sides whose timestamps differ by two counts or more are in timestamp order, and closer ones may be in either order. Records from one side are in exact order, and records with equal timestamps from one side are written in port order.

A reset of the left lane domain restarts the counter at zero when the reset ends. The Gray copy keeps its last value through the reset and changes only after the reset ends. The right side sees the left reset through a two-flop synchronizer and ignores the Gray count from then until four right-side cycles after its end, so it never takes a count that is changing in several bits. Right-side records made in that time carry timestamp zero and the time-restart flag, and the first record of each side after it carries the flag too. Right-side records made in the two cycles before the right side sees the reset still carry the old count. A reset of the right lane domain does not touch the time base. The right side's records resume with correct timestamps once its ports are up again.

Capture
-------

You choose up to three ports with three selectors, each holding an enable bit and a port number from 0 to 12. A selector with a larger number is ignored, and two selectors with the same port record it once. At full load three ports give up to 13.6 million records a second (see :doc:`rates`).

.. table:: Capture modes

   ==========  =======================================================================
   Mode        Behaviour after start
   ==========  =======================================================================
   ring        writes records into the ring, overwriting the oldest, until you stop it
   triggered   writes the pre-trigger window, then arms. When the trigger fires it
               writes the trigger record and the post-trigger window, then stops.
   ==========  =======================================================================

The pre-trigger and post-trigger windows are counted in records of all chosen ports together, and their sum plus one must not exceed the ring size. The ring fills the whole SDRAM (4,194,304 records).

The trigger source is the uplink's trigger channel. The tap of port 0 watches every good HDR packet on channel 0, whether or not port 0 is chosen. With the source set to a chosen trigger number, the capture fires on the first trigger packet whose number field (HDR payload bits 15:0) equals that number once the capture is armed. With the source set to any trigger, it fires on the first trigger after arming. The trigger packet itself is written as a record of port 0 with the trigger flag. If port 0 is chosen, that record replaces its ordinary one.

A capture runs as follows:

1. Stop the capture and wait until the status shows it stopped.
2. Write the port selectors, the mode, the trigger source and number, and the two windows.
3. Start the capture. In triggered mode the status shows the pre-trigger window filling, then armed, then the post-trigger window, then done.
4. Read the status (next write index, index of the trigger record, records written, records lost) and read the records back.

The settings are taken only while the capture is stopped. A write to them while a capture runs leaves them unchanged and sets the sticky status bit for a refused setting.

Record order in the SDRAM
-------------------------

The writer takes the records from the two side FIFOs. When both hold a record it takes the one with the older timestamp, and when only one holds a record it takes that one without waiting. Records from opposite sides that arrive within the FIFO latency of each other can therefore be written out of timestamp order, so sort them by timestamp when you need the exact order. The same applies to right-side records close to the trigger record, which may fall on either side of it.

If the SDRAM is held for longer than a side FIFO can cover, the slots of that side's tap stay full and the tap drops every packet that arrives for a full slot. Each dropped record is counted in TRACE_RECORDS_LOST, and the next record of each port that lost records carries the lost flag. Records that were already waiting when the drops began are written ahead of the gap without the flag, so the flag marks the first record after each gap in a port's sequence. The tap passes its count on with its next record, so records lost after the last record of a side that is written before a stop are not counted.

Host readback
-------------

You read records through a readback window in the register space. It has a record index register and four data registers. A read of data word 0 fetches the whole record at the index from the SDRAM, a read of word 3 returns the last word and advances the index by one, and words 1 and 2 come from the same fetched record. A record read this way is always whole.

Capture has priority on the SDRAM. The controller serves a readback between capture writes and closes and reopens rows as needed, and the side FIFOs cover the time this takes (see :doc:`rates`). Every record is written and read as one 4-word burst, one burst at a time, so a readback of a record that capture is overwriting returns either the whole old record or the whole new one. Which of the two you get is not defined. To read a trace that does not change, stop the capture or wait until a triggered capture shows done.

Registers
---------

The trace registers sit at 0x0100 to 0x010E of the hub's register space. ``sc_endpoint`` forwards every read or write of these addresses to ``trace_capture``'s register port and answers with its reply, holding the rest of the request until the reply is in (see :doc:`registers`). The registers are held in the SDRAM clock and reached through that port, which takes one access at a time and answers each one, a write included. A read of TRACE_READ_DATA waits for the SDRAM, so its reply can take a few hundred nanoseconds while capture runs. An access that is in flight when the SDRAM domain is reset is answered with zero, and the next access waits until both sides of the register path are out of reset.

.. table:: Trace registers

   =======  ======================  ======  ===========  ====================================================
   Address  Name                    Access  Reset value  Meaning
   =======  ======================  ======  ===========  ====================================================
   0x0100   TRACE_CONTROL           RW      0            bit 0 triggered mode (0 ring), bit 1 any trigger
                                                         (0 the chosen number), bits 31:16 trigger number.
                                                         Setting
   0x0101   TRACE_PORTS             RW      0            selector s in bits 8s+4 to 8s: bit 8s+4 enable,
                                                         bits 8s+3:8s port number. Setting
   0x0102   TRACE_PRE_WINDOW        RW      0            pre-trigger window in records [21:0]. Setting
   0x0103   TRACE_POST_WINDOW       RW      0            post-trigger window in records [21:0]. Setting
   0x0104   TRACE_STATUS            RO      0            bits 2:0 state (0 stopped, 1 ring, 2 pre-trigger
                                                         window, 3 armed, 4 post-trigger window, 5 done),
                                                         bit 4 triggered, bit 5 stopped by a command, bit 6
                                                         refused setting (sticky), bit 7 records lost, bit 8
                                                         SDRAM initialized
   0x0105   TRACE_WRITE_POINTER     RO      0            index of the next record to be written [21:0]
   0x0106   TRACE_READ_ADDRESS      RW      0            record index of the readback window [21:0]
   0x0107   TRACE_READ_DATA         RO      --           a read fetches the record at TRACE_READ_ADDRESS and
                                                         returns its word 0
   0x0108   TRACE_READ_DATA_1       RO      0            word 1 of the fetched record
   0x0109   TRACE_READ_DATA_2       RO      0            word 2 of the fetched record
   0x010A   TRACE_READ_DATA_3       RO      0            word 3 of the fetched record. A read advances
                                                         TRACE_READ_ADDRESS by one
   0x010B   TRACE_COMMAND           W       --           bit 0 start, bit 1 stop, bit 2 clear the refused-
                                                         setting bit. Reads as zero
   0x010C   TRACE_TRIGGER_INDEX     RO      0            index of the trigger record [21:0]
   0x010D   TRACE_RECORDS_WRITTEN   RO      0            records written since the start, stops at all ones
   0x010E   TRACE_RECORDS_LOST      RO      0            records lost in the side FIFOs since the start,
                                                         stops at all ones
   =======  ======================  ======  ===========  ====================================================

The four settings registers are written only while the capture is stopped or done. A start clears the write pointer, the trigger index, both counts and the triggered and stopped bits. A start while a capture runs and a stop while none runs are ignored. A write to a read-only register changes nothing and is answered with reply status bit 2, and an address above 0x010E with bit 0 (see :doc:`registers`).

Resets
------

A reset of one domain alone has the following effect on the trace unit:

.. table:: Trace unit and domain resets

   ===============  ========================================================================
   Domain           Effect
   ===============  ========================================================================
   left lane        left taps and the time base restart, left ports drop and their records
                    stop, the left FIFO clears, right records carry the time-restart flag
                    as described above
   right lane       right taps restart, right ports drop and their records stop, the right
                    FIFO clears
   SDRAM            capture stops, settings and status return to their reset values, both
                    FIFOs clear and the taps drop records until the SDRAM side is out of
                    reset. The ring contents are undefined afterwards.
   core             the register path restarts, and a capture in progress goes on
   ===============  ========================================================================
