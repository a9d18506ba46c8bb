Trace capture
=============

The trace unit records the packets received on up to three chosen ports, stamps each with the time of its arrival, and writes it as a 16-byte record into a ring in the SDRAM. You set it up and read the records back through the hub's register space. The unit is not built yet, and this chapter is its specification.

The unit has a tap on each side of the device in that side's lane clock, one dual-clock FIFO per side into the SDRAM clock, and a writer in the SDRAM clock that owns the ring. Its control and status registers also sit in the SDRAM clock and are reached from the register space through a dual-clock FIFO pair, so a core reset leaves a running capture alone.

Records
-------

A tap takes every packet that a chosen port's PHY delivers with a good CRC, before the link layer's sequence check. Replayed packets therefore appear as often as they were received. A slot that the PHY discards (CRC, code or disparity error) gives a record with the error flag and a zero packet.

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
   2    lost          records of this side were lost before this one (FIFO full)
   3    time restart  the time base restarted before this record, so its timestamp cannot
                      be compared with those of earlier records
   7:4  reserved      zero
   ===  ============  ===================================================================

Time base
---------

One 32-bit counter counts the cycles of the left lane clock, 8 ns each, and wraps after 34.4 s. A left-side record carries the count of the cycle in which its PHY delivered the packet. The count reaches the right side in Gray code through a two-flop synchronizer, and the right side adds two to make up for the synchronizer's delay. The two lane clocks come from the same reference at the same frequency, so this delay is constant, except that the synchronizer can take either the old or the new count when a right-side edge falls close to a change.

A right-side stamp is therefore the left count at the moment of stamping or one less. Together with each side's rounding to its own clock cycle this gives an uncertainty of two counts (16 ns) between sides. Two records from opposite sides whose timestamps differ by two counts or more are in timestamp order, and closer ones may be in either order. Records from one side are in exact order, and records with equal timestamps from one side are written in port order.

A reset of the left lane domain restarts the counter at zero when the reset ends. The right side sees the left reset through a two-flop synchronizer and ignores the Gray count from the start of that reset until four right-side cycles after its end, so it never takes a count that is changing in several bits. Right-side records made in that time carry timestamp zero and the time-restart flag, and the first record of each side after it carries the flag too. A reset of the right lane domain does not touch the time base. The right side's records resume with correct timestamps once its ports are up again.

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

The pre-trigger and post-trigger windows are counted in records of all chosen ports together, and their sum plus one must not exceed the ring size. The ring fills the whole SDRAM by default (4,194,304 records).

The trigger source is the uplink's trigger channel. The tap of port 0 watches every good HDR packet on channel 0, whether or not port 0 is chosen. With the source set to a chosen trigger number, the capture fires on the first trigger packet whose number field (HDR bits 15:0) equals that number once the capture is armed. With the source set to any trigger, it fires on the first trigger after arming. The trigger packet itself is written as a record of port 0 with the trigger flag. If port 0 is chosen, that record replaces its ordinary one.

A capture runs as follows:

1. Stop the capture and wait until the status shows it stopped.
2. Write the port selectors, the mode, the trigger source and number, and the two windows.
3. Start the capture. In triggered mode the status shows the pre-trigger window filling, then armed, then the post-trigger window, then done.
4. Read the status (next write index, index of the trigger record, records written, records lost) and read the records back.

The settings are taken only while the capture is stopped. A write to them while a capture runs leaves them unchanged and sets the sticky status bit for a refused setting.

Record order in the SDRAM
-------------------------

The writer takes the records from the two side FIFOs. When both hold a record it takes the one with the older timestamp, and when only one holds a record it takes that one without waiting. Records from opposite sides that arrive within the FIFO latency of each other can therefore be written out of timestamp order, so sort them by timestamp when you need the exact order. The same applies to right-side records close to the trigger record, which may fall on either side of it.

If the SDRAM is held for longer than a side FIFO can cover, that side drops records, counts them in the lost-record count, and sets the lost flag on its next record that is written.

Host readback
-------------

You read records through a readback window in the register space. It has a record index register and four data registers. A read of data word 0 fetches the whole record at the index from the SDRAM, a read of word 3 returns the last word and advances the index by one, and words 1 and 2 come from the same fetched record. A record read this way is always whole.

Capture has priority on the SDRAM. The controller serves a readback between capture writes and closes and reopens rows as needed, and the side FIFOs cover the time this takes (see :doc:`rates`). Every record is written and read as one 4-word burst, one burst at a time, so a readback of a record that capture is overwriting returns either the whole old record or the whole new one. Which of the two you get is not defined. To read a trace that does not change, stop the capture or wait until a triggered capture shows done.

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
