Lane PHY
========

``lane_phy`` turns one port's serial lane into the packets and ordered sets of :doc:`formats` and back. It runs on the lane clock of its side (125 MHz) and moves 4 bits per cycle in each direction, so an 8b/10b symbol takes 2.5 cycles and an 11-symbol slot takes 27.5 cycles (220 ns). The receiver has one sampler behind an abstract delay line. It finds the eye by sweeping the delay, follows the far end's slowly drifting phase while locked, and aligns symbols and slots on the commas. The ports are listed in :doc:`units`. The design contains no vendor primitive. The FPGA wrapper maps ``delay_step``, ``delay_up`` and ``delay_reset`` onto DELAYF and ``rx_bits`` and ``tx_bits`` onto IDDRX2F and ODDRX2F.

.. table:: Source files in rtl/core

   ==========================  ================================================================
   File                        Contents
   ==========================  ================================================================
   lane_phy.v                  top level, wiring only
   phy_tx.v                    slot choice, byte selection, CRC, 10:4 gearbox
   phy_encode_table.v          8b/10b encoder, table stage (5b/6b and 3b/4b, negative column)
   phy_encode_disparity.v      8b/10b encoder, running-disparity stage
   phy_rx_align.v              4:10 gearbox, comma search, word alignment and bit slip
   phy_decoder.v               8b/10b decoder with disparity and run checks
   phy_rx_slot.v               slot framing, CRC check, inverted-copy check, probe results
   phy_crc8.v                  CRC-8 byte step (polynomial 0x07)
   phy_lock.v                  eye search, drift tracking, delay wraps, lock and lock loss
   ==========================  ================================================================

Delay line
----------

The figures below describe the ECP5 DELAYF fine delay as this design assumes it. They have not been measured on a device, and you must check them against the FPGA wrapper before you rely on any timing in this chapter.

.. table:: Assumed delay-line figures

   ===========================================  ==============  ===================================
   Figure                                       Value           Status
   ===========================================  ==============  ===================================
   taps                                         128 (0 to 127)  assumed, DELAYF fine delay
   step                                         25 ps           assumed, DELAYF fine delay
   bit period at 500 Mb/s                       80 taps         follows from the step
   shortest spacing of two ``delay_step``       2 cycles        assumed DELAYF MOVE rule
   ``delay_up`` (DIRECTION) set up before the   1 cycle         design rule, no DELAYF figure used
   rise of ``delay_step`` (MOVE)
   ``delay_step`` or ``delay_reset`` to the     1 cycle         ECP5 wrapper with the models in
   first ``rx_bits`` word at the new delay                      ``sim/ecp5``, ``DELAY_LATENCY``
   ``delay_reset`` (LOADN) effect               tap 0 at once   assumed
   ===========================================  ==============  ===================================

``DELAY_LATENCY`` counts from the cycle in which ``delay_step`` is high to the first cycle in which ``rx_bits`` carries a word sampled at the new delay. It sets the probe timing to the exact cycle, so you must give the value of the wrapper in use. Values from 0 to 3 are supported, and elaboration fails for any other value. The default of 1 is the latency of the ECP5 lane cells in ``rtl/fpga``. DELAYF moves at the rise of MOVE, and IDDRX2F hands the next four samples, all taken at the new delay, to the lane clock edge that follows.

The PHY changes ``delay_up`` only in a cycle in which ``delay_step`` is low and no step is issued, so DIRECTION is stable for a whole cycle before MOVE rises and never changes at an edge of MOVE. A step that turns the direction therefore comes one cycle later than a step in the same direction.

The PHY keeps its own tap count, shown on ``rx_tap``, and never steps beyond 0 or 127 by that count. As a second guard it registers ``delay_limit`` and does not step toward the nearer end of the range (up from tap 64 or more, down from below 64) while the registered flag is high.

Receive path
------------

Gearbox and alignment
~~~~~~~~~~~~~~~~~~~~~

Each ``rx_bits`` word enters a 20-bit window, oldest bit lowest. The gearbox keeps the count of unread bits (3 to 14, held one-hot and registered after the comma choice) and takes a symbol whenever 10 or more are unread, which gives the 2-3-2-3 rhythm of 2.5 cycles per symbol. Each cycle the window is searched for K28.5 of either disparity at the four positions that end in the newest word. The gearbox also counts the symbols of the slot, so it knows at which position a comma would start slot symbol 0. That position, the position of a stray comma one slot later and whether the next count reaches a symbol are registered a cycle ahead, so the comma choice reads registers only.

While ``rx_locked`` is low, every comma found is taken. It sets the unread count so that the comma is the next symbol, which realigns both the symbol boundary and the slot (the comma is symbol 0). A comma that arrives at another bit position than expected, or at a symbol index other than 0, is a comma out of place, and the eye search counts it as a failure.

While ``rx_locked`` is high, the alignment is kept. A comma that starts slot symbol 0 is the start of an ordered set. Any other comma is a stray comma. It does not move the boundary, and the slot it falls in is discarded with ``rx_error``. A stray comma at a symbol boundary is decoded as a code error of its slot, and one between boundaries damages the symbols it spans. The gearbox realigns to a stray comma only on either of these conditions:

- The comma before it was a stray comma at the same position, a whole number of slots earlier. Any comma at the slot start, a probe, a wrap or a lock loss in between cancels this.
- No valid ordered set has come for 440 cycles (3.5 µs, ``REALIGN_TIMEOUT``).

A bit error that forms a comma inside a packet therefore costs that packet only, and the next slot is decoded at the old alignment. A far end whose slots have moved (for example after its transmitter restarted at another phase) is realigned at its second moved set, or at its first moved set once the sets are overdue. The realignment comes at most 440 cycles plus one set interval (275 cycles at 10 slots) after the last valid set, if at most one set before the move was unusable, and the realigned set is reported valid 27 cycles later. That is 742 cycles at the latest, 108 cycles inside the lock timeout (see `Lock and lock loss`_). The second condition keeps this margin when the last set before the move was probed, because the set timer then already runs from two sets back, and waiting for two moved sets would take the count to three set intervals (825 cycles). To keep this bound, the tracker probes no idle set while the sets are overdue, because a probed set does not count. The cut-short slot at the old alignment is reported with ``rx_error``.

While a probe or a wrap is in progress every comma is ignored, so a comma-like pattern in a probed copy can neither move the boundary nor count as a stray comma.

A bit slip moves the symbol boundary by one bit without losing data. ``slip_skip`` adds one to the unread count (the line lost a bit, so the next boundary lies one bit earlier), and ``slip_repeat`` subtracts one (the line repeated a bit). Only the delay wraps below use them.

Decoding and slots
~~~~~~~~~~~~~~~~~~

The decoder accepts exactly the 256 data codes of each column and K28.5. A code that is in neither column, a run of more than five and a misused alternate D.x.7 are code errors. A code of the other column than the running disparity gives is a disparity error. The decoder then takes the running disparity from the column the received code belongs to, so the error is reported once and the next symbol is checked against the disparity the far end used. K28.5 is accepted in either column and resets the running disparity. The symbol is decoded for both running disparities at once, and the running disparity chooses between the two results in the next cycle, so the disparity loop does not pass through the decoder.

A disparity error alone does not discard a slot. One flipped bit can turn a code into a valid code of the other column, and the disparity error then shows at the next unbalanced sub-block, which may lie in the next slot. The flipped byte is caught by the CRC of its packet or by the inverted copy of its set, so the slot that holds only the disparity error is delivered. Disparity errors still count as errors toward lock loss, in the eye search and in the judgement of a probe.

After a probed slot the running disparity may be wrong, because the probe can decode misaligned symbols. The first unbalanced sub-block after it then gives a disparity error and sets the running disparity again, and the slot is delivered when its CRC or inverted copy passes.

A slot that starts with a comma is an ordered set. The receiver compares every byte of the second copy with the inverse of the byte five symbols earlier. A slot that starts with data is a packet, and its CRC is computed over symbols 0 to 9 and compared with symbol 10. Every slot ends in exactly one of the outcomes below, unless it was probed.

.. table:: Slot outcomes (only while ``rx_locked`` is high)

   ========================================================  ===============================================
   Slot                                                      Output, one cycle
   ========================================================  ===============================================
   packet, CRC good, no code error                           ``rx_pkt_valid``
   packet with a CRC or code error                           ``rx_error``
   set with both copies matching and no code error           ``rx_os_valid``
   set with a code error or a second copy that does not      ``rx_error``
   match
   slot that holds a stray comma (locked)                    ``rx_error``
   slot cut short by a realignment or, while searching, by   ``rx_error``
   a comma out of place
   slot in progress when a downward wrap ends                ``rx_error``
   probed idle set                                           nothing
   ========================================================  ===============================================

``rx_pkt``, ``rx_os_type`` and ``rx_os_data`` are driven from the slot's byte register. They are valid in the cycle of the pulse and hold for at least one more cycle, until the next symbol arrives.

Eye search
~~~~~~~~~~

The eye search runs after reset and after every lock loss. It pulses ``delay_reset`` and measures taps 0 to 80 in turn, one step apart.

1. Wait ``DELAY_LATENCY`` + 8 cycles after the step, so that every symbol counted was sampled at the new tap. If the previous tap passed and a comma out of place arrives in this time, the tap fails at once.
2. If the previous tap passed, the symbol boundary is still known, so count at once. Otherwise wait for a comma, which aligns the gearbox.
3. Count 12 symbols. The tap passes if none has a code error and no comma is out of place. It fails on the first error, or when 330 cycles pass without a result.

Counting without a new comma is what finds the bit boundary on a clean line. A step across the boundary between two bits shifts every symbol by one bit, so the first tap beyond it shows code errors and fails, even where every sample is clean. While the PHY is not locked the gearbox takes every comma, so a comma that arrives while the tap settles would realign the gearbox and hide the shift. Such a comma is out of place, and it fails the tap in step 1. Tap 80 samples the point of tap 0 one bit later, and its result is combined with that of tap 0 (both must pass), so that a boundary between taps 79 and 80 is also seen. The 80 results form a ring of positions, one bit period round. The widest run of passing positions round the ring gives the eye, its first good tap L and its last good tap U. The search restarts if the widest run is shorter than 16 taps. The centre (L + U) / 2 is moved by 80 taps until it lies within taps 16 to 95, and L and U move with it. L or U may then lie outside 0 to 127, where they cannot be reached. The PHY pulses ``delay_reset`` again, walks up to the centre, and sets ``rx_locked`` at the first valid ordered set received there. If none arrives within the lock timeout (see `Lock and lock loss`_), the search starts again.

.. table:: Eye search time on a fully loaded lane (lane cycles of 8 ns, ``DELAY_LATENCY`` of 1)

   ==================================================  ========================================
   Part                                                Longest time
   ==================================================  ========================================
   tap with the boundary known: step, settle, 12       42 cycles
   symbols and the decision
   tap that waits for a comma                          340 cycles (ends by the 330-cycle limit)
   scan of the ring                                    160 cycles
   walk to the centre (one tap every third cycle)      285 cycles
   first valid set at the centre                       303 cycles (one set interval of 10 slots
                                                       and the set itself)
   ==================================================  ========================================

A comma comes at least every 10 slots (275 cycles) at full load, so a tap that waits for a comma and passes needs at most 275 + 31 cycles, within the 330-cycle limit. A tap waits for a comma after reset and after every failing tap. With F failing taps out of 81 the search therefore takes at most 81 × 42 + (F + 1) × 298 + 748 cycles. An eye of W taps has about 81 - W failing taps. With a ``DELAY_LATENCY`` of 3, as in the smoke bench, every tap takes 2 cycles more (162 cycles in all).

.. table:: Longest eye search for some eye widths

   ==============================  ================  ================
   Eye                             Failing taps      Longest search
   ==============================  ================  ================
   79 taps (clean line)            2                 5044 cycles (40.4 µs)
   72 taps (smoke bench)           9                 7130 cycles (57.0 µs)
   71 taps                         10                7428 cycles (59.4 µs)
   40 taps                         41                16,666 cycles (133 µs)
   ==============================  ================  ================

The search stays under 60 µs on a fully loaded lane for every eye of 71 taps or more, and each further tap lost to the eye adds up to 2.4 µs. Before this method the PHY waited for a comma and counted 64 symbols at every one of 128 taps, which took about 250 µs at full load in the smoke bench and about 355 µs in the hub testbench.

.. table:: Measured lock times

   ============================================================  ==================================
   Bench                                                         From the search start to lock
   ============================================================  ==================================
   smoke bench, 72-tap eye, ordered sets only                    3895 to 4417 cycles (31 to 35 µs)
   smoke bench, 72-tap eye, full load                            4280 to 4748 cycles (34 to 38 µs)
   lane-cell bench, clean line, full load                        3753 to 4001 cycles (30 to 32 µs)
   lane-cell bench, clean line, ordered sets only                3506 to 3850 cycles (28 to 31 µs)
   ============================================================  ==================================

Drift tracking
~~~~~~~~~~~~~~

The far end is mesochronous, so its phase drifts slowly in either direction. The only place where a sample outside the eye does no harm is the second copy of an idle (IDL) set, because the set is then discarded and its cumulative acknowledgments come again in the next one. Every probe is therefore placed inside such a copy, and a probed set is never reported. The link layer's acknowledgment time-out waits for that next set, so a probed IDL never causes a replay of packets that the far end already holds (see :doc:`link`).

The second copy lasts 50 bits (12.5 cycles), and a step may come at most every second cycle. A probe can therefore step 3 taps out and 3 back (steps 2 cycles apart, 12 cycles in all). The sampler cannot reach an eye edge from the centre of a 70-tap eye in that time, so the PHY walks the sampler toward the edge first, over ordinary traffic, and probes from 2 or 3 taps inside the last measured edge. A walk moves one tap every third cycle. Packets and the first five bytes of every set are then sampled at least 2 taps (50 ps) inside the last measured edge, and otherwise at the centre. A second sampler would remove this limit, but the port list has one input per lane.

.. table:: Tracking cycle

   ====  ==================================================================================
   Step  Action
   ====  ==================================================================================
   1     Walk to the centre and wait until three idle sets have passed unprobed.
   2     Choose the edge to probe. The high and low edges alternate, and an edge that
         cannot be reached is skipped.
   3     Walk to U - 3 (probe at the edge) or U - 2 (probe beyond it), or to L + 3 or
         L + 2 for the low edge.
   4     At the next idle set, once its type byte is decoded, mark the set as probed and
         hold the alignment.
   5     Step 3 taps outward and 3 back. The first change reaches the receiver at bit 60
         to 63 of the slot. In the smoke bench the probed samples fell at bits 60 to 105.
   6     At the end of the slot, judge the copy. It is clean when every second-copy byte
         matches and no symbol has a code error. A set whose first copy had a code error
         gives no result.
   7     Update the edge as in the table below and return to step 1.
   ====  ==================================================================================

.. table:: Edge update after a probe of the high edge U (the low edge is the mirror image)

   =============  =============  ===========================  ===============
   Probed tap     Copy           U becomes                    Next probe
   =============  =============  ===========================  ===============
   U + 1          clean          U + 1                        U + 1 again
   U + 1          errors         U                            U
   U              clean          U                            U + 1
   U              errors         U - 1                        U again
   =============  =============  ===========================  ===============

An edge that lies outside taps 0 to 127 (or 1 for the low edge, 126 for the high edge) cannot be probed. It then moves together with the other edge, which keeps the measured width.

The tracking rate follows from the probe rate. At most one idle set in four is probed, so the lock timer always sees valid sets in between. At full load, with eight packets between sets, a set comes every 1.98 µs and a probe every 8 µs. The smoke bench measured 11 probes in 88 µs at full load. Each edge moves by one tap per probe of that edge, and the two edges take turns. The PHY is therefore designed to follow a drift of up to 0.05 taps per µs (1.25 ps per µs, one tap in 20 µs) under any traffic in which the sets are idle sets, and by the same reckoning about 0.3 taps per µs on a lane with no packets. The smoke bench drifts at 0.02 taps per µs (0.5 ps per µs) at full load, which is 40% of the design rate. With the eye search used before, a bench copy run by hand at 0.04 and 0.05 taps per µs on seeds 7 and 11 also passed, while at 0.08 taps per µs the downward drift lost lock, so the design rate has little margin. The lane-cell bench drifts at 0.04 and 0.05 taps per µs (1 and 1.25 ps per µs) at full load on a clean line. Sets other than IDL are never probed, so a long run of RTR, RSM or STU sets slows the tracking.

Delay wraps
~~~~~~~~~~~

The centre is kept within taps -16 to 95. When it leaves this range, the sampler moves one bit period to the equivalent position and the gearbox slips one bit, so that no symbol is lost or repeated. A wrap, like a probe, waits for the fourth idle set.

When the centre passes tap 95 the wrap is hitless. At the start of an idle set's second copy the PHY pulses ``delay_reset``, which moves the sampler from tap c to tap 0. This is one bit period plus c - 80 taps, and tap 0 then lies c - 80 taps below the centre of the next bit's eye, inside its guarded range. The line loses exactly one bit, which falls in the second copy, and ``slip_skip`` moves the boundary back one bit before the next slot starts. L and U drop by 80, and the sampler walks up to the new centre. The jump lands inside the guarded eye when L is at most 78 at the wrap, which holds for every eye of about 40 taps or more.

When the centre falls below tap -16 the wrap is not hitless. The delay line can return only to tap 0, so the sampler has to step up by one bit period through the transition. The PHY walks to U - 2, and at the start of an idle set's second copy it steps up every second cycle to L + 82, which is 84 - (U - L) steps. It then repeats one bit with ``slip_repeat``. The sweep would fit in the second copy only for an eye of 79 taps or more. For a 72-tap eye it takes 13 steps (26 cycles) and runs about 14 cycles into the next slot, so the PHY marks the slot in progress bad and reports it with ``rx_error``, and the link layer retransmits. In the smoke bench each downward wrap cost one slot and reported it, and the bench allows up to three.

Transmit path
-------------

The transmitter sends an unbroken sequence of 11-symbol slots. It decides the content of a slot when the slot's first symbol is prepared, which is 3 cycles before the symbol's first bit appears at ``tx_bits``.

.. table:: Slot choice

   ==================================================================  ===============
   Condition at the slot start                                         Slot sent
   ==================================================================  ===============
   first slot after reset                                              ordered set
   no packet offered (``tx_pkt_valid`` low)                            ordered set
   9 packets since the last set                                        ordered set
   8 packets since the last set or ``tx_os_urgent``, and the offered   ordered set
   packet is not a trigger (channel field ``tx_pkt[75:72]`` not 0)
   any other case                                                      packet
   ==================================================================  ===============

At most eight packets therefore run between two sets, or nine when a trigger was waiting when the set became due. No take is given during reset. ``tx_bits`` carries zeros until the first set, whose take comes in the second cycle after ``rst_n`` rises. While the receiver is not locked the transmitter works unchanged, so the link layer's STU set goes out like any other set.

``tx_pkt_take`` or ``tx_os_take`` is high in the cycle in which the slot content is latched. Both are decoded in the same cycle from the offer and the PHY's state, so the link layer sees the take in the cycle in which it offered the packet or set that was taken. The set's type and data are latched whole, and the second copy is formed from the latched bytes.

The transmit pipeline has three stages. In the prepare stage the byte is chosen and looked up in the 6b and 4b tables, and the CRC is updated. In the encode stage the running disparity selects the column, and in the last stage the gearbox appends the code. The byte after the current one is selected a stage ahead from the latched slot registers, and the CRC byte is formed while symbol 9 is prepared.

Lock and lock loss
------------------

``rx_locked`` is high from the first valid set at the centre after an eye search until lock is lost. Lock is lost on either of these conditions:

- 850 cycles (6.8 µs, ``LOCK_TIMEOUT``) pass without a valid ordered set. A set counts only when its second copy matched, and a probed set never counts.
- 16 consecutive symbols have code or disparity errors. Symbols of a probed slot are not counted.

A far end whose slots move by whole bits is realigned within the lock timeout (see `Gearbox and alignment`_) and normally keeps its lock. The decision is registered, and ``rx_locked`` falls in the next cycle. The eye search then starts at once. After a run of 16 code errors, ``rx_locked`` therefore falls at most 10 cycles after the last bit of the 16th symbol reaches ``rx_bits``. That is the 7 cycles that the receive latency budget allows for the symbol's result (see `Latency`_), one cycle to count the symbol, the registered decision and the fall of ``rx_locked``. A set comes 9 slots (247.5 cycles) after the one before it, or 10 slots (275 cycles) when a trigger took the due set's slot (see `Transmit path`_). After two unusable sets in a row, one of them probed or both damaged, the next set therefore counts at most three intervals (825 cycles) after the last valid set, in any order of 9- and 10-slot intervals, and the lane keeps its lock. A third unusable set cannot be a probed one, because the tracker probes no idle set once 440 cycles have passed without a valid set.

.. table:: Lock-loss times measured in the smoke bench

   ===============================================  ==============================================
   Line                                             ``rx_locked`` falls
   ===============================================  ==============================================
   dead (constant 0)                                48 to 71 cycles after the line dies
   every set's second copy equal to its first       853 cycles (6.82 µs) after the last valid set
   random bits                                      50 to 852 cycles after the noise starts (852
                                                    on seeds 7, 11 and 23)
   16 code errors in a row at full load             8 cycles after the last bit of the 16th symbol
                                                    reaches ``rx_bits``, 43 to 118 cycles after the
                                                    last valid set
   ===============================================  ==============================================

The table gives seeds 1 to 40 of the smoke bench with the RTL of 0ba85b8. Of the 10 µs in which the hub must drop a port that loses lock or power, the lane takes at most 6.82 µs to detect it. The link layer and the crossbar have the remaining 3.18 µs, of which the hub's drop budget in :doc:`overview` uses 1.1 µs.

Latency
-------

.. table:: Latency in lane cycles (8 ns)

   =====================================================  =======  =======  =====================
   Path                                                   Budget   Design   Smoke bench
   =====================================================  =======  =======  =====================
   ``tx_*_take`` to the slot's first bit at ``tx_bits``   7        3        3
   last bit of a slot at ``rx_bits`` to                   7        5        5
   ``rx_pkt_valid``, ``rx_os_valid`` or ``rx_error``
   =====================================================  =======  =======  =====================

On the wire a slot takes 27.5 cycles. A trigger packet that arrives while a set is already on the line waits at most one slot, because a waiting trigger goes ahead of any set not yet started.

Parameters
----------

.. table:: phy_lock parameters (only ``DELAY_LATENCY`` is passed through ``lane_phy``)

   =================  =======  ===========================================================
   Parameter          Default  Meaning
   =================  =======  ===========================================================
   DELAY_LATENCY      1        cycles from a delay change to ``rx_bits``, 0 to 3
   LOCK_TIMEOUT       850      cycles without a valid set before lock is lost, and the longest
                               wait for the first valid set at the centre
   REALIGN_TIMEOUT    440      cycles without a valid set after which one stray comma realigns
   MEASURE_SYMBOLS    12       clean symbols a tap needs during the eye search, 2 or more
   MEASURE_TIMEOUT    330      cycles after which a tap fails
   =================  =======  ===========================================================

Verification
------------

``make phy-lint`` runs Verilator's lint with every warning on. ``make phy-smoke`` checks the code tables, runs a four-state reset check in Icarus, runs the two-PHY testbench in ``tb/unit/phy`` in Verilator and then the lane-cell bench. ``make phy-mutants`` plants 24 faults one at a time in a copy of the RTL and fails unless these checks catch each. Every bench also carries the look-ahead assertions described below, and ``make phy-assert-mutants`` plants 21 faults that each assertion must report. All four are in CI. ``make phy-ooc`` is a release target. It synthesizes ``lane_phy`` alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context at 167 MHz, a third above the lane clock, and writes the detailed timing report. ``make phy-ooc-seeds`` runs it on seeds 1 to 4 (``PHY_OOC_SEEDS``), each in its own folder, and fails if any seed misses 167 MHz.

The code-table test encodes every byte and K28.5 from both disparities, decodes them again and checks the disparity rules. It then feeds all 1024 words to the decoder in both columns, which must accept exactly 516 of them (two columns of 256 data codes, and K28.5 in either form from either disparity) with no run over five. A second decoder takes every word from the other disparity, and a word must be a code error for both or neither. A word that is a disparity error for one must be accepted by the other, with the same byte and the same running disparity after it (368 such words over both disparities). Finally it compares the CRC of ten bytes with a bitwise reference.

The four-state reset check holds ``rst_n`` low from power-up for three cycles and runs 3000 cycles on random input and random offers. It then loops ``tx_bits`` back to ``rx_bits``, waits for the PHY to lock and runs 3000 more cycles. It fails if the PHY does not lock within 20,000 cycles or if any control output (``tx_bits``, the delay controls, the takes, the receive pulses, ``rx_locked`` and ``rx_tap``) is ever unknown, after reset, during the search or after lock. While no packet is offered, ``tx_pkt`` is driven unknown, as a link layer reading an unwritten buffer would drive it. The bench itself does not check data outputs such as ``rx_pkt``, because their registers have no reset. The look-ahead assertions check them while their valid is high. ``phy-smoke`` also runs the check once with the set data made unknown 1000 cycles after lock, and fails unless the check then reports unknown values at ``tx_bits``.

The testbench joins two PHYs by two models of the serial line (``phy_line_model.v``). Each model serializes ``tx_bits`` at 2 ns per bit and samples the receiver's bits at the tap delay plus a phase that drifts at a set rate. A sample within 100 ps of a transition between unequal bits returns a random value, which gives an eye of about 72 taps. The model delays ``rx_bits`` by ``DELAY_LATENCY - 1`` words, counts steps that break the two-cycle rule, and can kill the line, fill it with noise, flip a bit, flip the first bit of a slot that forms a comma, overwrite a set's second copy with its first, or replace a run of whole symbols on the sender's symbol boundaries by code errors. A jump of the line phase by whole bits stands for a far end that restarts at another phase. The bench runs on seeds 7, 11 and 23 and checks the cases below. Every bound that follows from the lock timeout is taken from ``tb/unit/phy/phy_timing.vh``, which the look-ahead checker reads too.

For the case of a probed and a damaged set, the bench sends no trigger of its own. Once B has counted two idle sets since its last probe, the next set that A sends is S0, which B counts and after which it probes the next idle set (S1). A then offers a trigger as the ninth packet of every interval that the plan makes 10 slots long, so that the trigger takes the due set's slot, and the line flips bit 85 of the set after S1 (S2), in its second copy. The set after S2 (S3) must count with the lock kept. A try in which B probes another set than S1 is void, and the bench fails after eight void tries. With the RTL of 0ba85b8, S3 counted 770 cycles after S0 in every order with one 10-slot interval and 825 cycles after it with three, on seeds 1 to 40, and no try was void. With ``LOCK_TIMEOUT`` at 750, as in ab671c5, ``rx_locked`` fell 753 cycles after S0 counted in all four runs on seeds 7, 11 and 23.

A run of code errors uses two words, 1011110111 and 0100001000 in wire order. Their 6b sub-blocks are valid in neither column, so each word is a code error whatever the running disparity, and their 4b sub-blocks, one with three ones and one with a single one, leave a known running disparity. For each symbol of the run, the model takes the word that leaves the running disparity that the sender had after the symbol it replaces, so the symbol after the run decodes without a disparity error. Neither word forms a comma, or a run of more than four equal bits, with itself, with the other word or with any valid code next to it. The bench checks the decoder's error flags at B, and a run must show as exactly its own symbols in a row. A run starts at least two slots after a probe or a wrap at B. A try that a probe or a wrap overlaps is void and is moved to a later slot, and the bench fails after eight void tries.

.. table:: Smoke-bench checks

   =============================================  ======================================================
   Case                                           Passes when
   =============================================  ======================================================
   lock from a random phase                       both PHYs lock within 7500 cycles (60 µs)
   400 slots at full load                         every packet arrives in order with exact content, every
                                                  set except probed idle sets arrives, at most one idle
                                                  set in four is probed, no error is reported, the set
                                                  cadence holds
   slot priority, whole run                       no set is sent while a trigger waits and fewer than 9
                                                  packets have passed, no other packet is sent while a
                                                  set is urgent, and at least one trigger went ahead
                                                  of a due or urgent set
   20 bit flips in packets                        every hit packet is lost, every loss is reported, at
                                                  most one extra slot per flip
   10 damaged second copies (5 flipped bits, 5    every damaged set is ignored and reported
   copies equal to the first on balanced bytes)
   latency                                        the figures in the latency table
   sampling margin                                every bit of a packet and of a set's first five bytes
                                                  is sampled more than 112.5 ps from a transition, that
                                                  is half a tap outside the random zone
   probe placement                                every sample taken away from the armed tap during a
                                                  probe lies in bits 60 to 109 of a set
   dead line                                      lock lost within 881 cycles (the lock timeout plus
                                                  0.25 µs)
   drift of 6 taps up at 0.02 taps/µs, full load  at least one upward wrap, no error, no lock loss, no
   from tap 93                                    packet lost, margins as above
   drift of 40 taps down at 0.02 taps/µs          at least one downward wrap, no lock loss, every lost
                                                  packet reported, at most 3 errors per wrap
   comma formed by one flipped bit in symbols 1   the readout packet is lost with exactly one
   to 8 of a readout packet, directly followed    ``rx_error``, the trigger arrives intact 27 or 28
   by a trigger, once between symbol boundaries   cycles after that error, no realignment, no lock
   and once at one (D28.5 turned into K28.5)      loss
   each of the 30 bits of symbols 8 to 10 of a    for every flip the readout packet is lost with exactly
   readout packet flipped in turn, directly       one ``rx_error``, the trigger arrives intact 27 or 28
   followed by a trigger                          cycles after that error, no realignment, no lock
                                                  loss, and at least one flip leaves a disparity error
                                                  to the trigger slot
   slip of 3 bits and of 40 bits at full load     exactly one realignment, a valid set within 850
                                                  cycles of the slip, no lock loss, no error after
                                                  that set, every lost packet reported
   slip of 3 bits at full load while a probe is   as above
   armed
   slip of 3 bits on an idle lane                 realignment within 110 cycles (four slots)
   S0 to S3 at intervals of 9, 10 and 9 slots at  the intervals sent as planned, S0 and S3 counted and
   full load, S1 probed at B, one bit of the      S1 and S2 not, no lock loss until 20 slots after S3,
   second copy of S2 flipped, and the same with   every lost packet reported and at least one error
   intervals of 10, 9 and 9, of 9, 9 and 10 and
   of 10, 10 and 10 slots
   every set's second copy equal to its first     lock lost 850 to 860 cycles after the last valid set
   random bits                                    lock lost within 881 cycles
   relock at full load                            lock within 7500 cycles, then 200 slots of traffic
                                                  pass with no loss and no error
   run of 15 code errors at full load from a      exactly the 15 symbols flagged, 11 clean symbols after
   random symbol of a packet slot                 them, a valid set after the run, no lock loss in 40
                                                  slots, one ``rx_error`` per slot of the run, every lost
                                                  packet reported
   run of 16 code errors from the last symbol of  no lock loss, at least 16 symbols in a row flagged and
   an idle set that B probes                      11 clean symbols after them, every lost packet reported
   run of 16 code errors at full load from a      exactly the 16 symbols flagged, lock lost within 10
   random symbol of a packet slot                 cycles of the run's last bit at ``rx_bits`` and less
                                                  than 850 cycles after the last valid set, then lock
                                                  within 7500 cycles and 200 slots of traffic with no
                                                  loss and no error
   probes and wraps, whole run                    no idle set is marked for a probe or a wrap more than
                                                  442 cycles after the last valid set (440 cycles and
                                                  the registered overdue flag and mark)
   delay steps                                    never two in consecutive cycles
   =============================================  ======================================================

The lane-cell bench (``tb_lane_phy_io.v``) joins two PHYs through the ECP5 cells of the lane wrapper, using the models in ``sim/ecp5``. The sender's ``tx_bits`` go through ODDRX2F onto a wire whose delay drifts, and the receiver takes them through DELAYF and IDDRX2F, all clocked by ECLKSYNCB and CLKDIVF as in ``hub_top``. The cells are connected as the wrapper connects them (LOADN from ``delay_reset`` inverted, MOVE from ``delay_step``, DIRECTION from ``delay_up`` inverted, Q0 first on the wire), and the PHYs run with ``DELAY_LATENCY`` 1. The wire is clean, so only the bit boundary limits the eye, as in the hub testbench. The sender offers packets back to back, or, with ``+idle_search``, sends ordered sets only until the receiver has locked, so that commas come every slot during the eye search. A run fails if the receiver does not lock within 60 µs, reports ``rx_error``, loses or changes a packet, loses lock, sees no valid set or shows fewer delay wraps than asked for. The line is then held low for 10 µs, and the PHY must lose lock and lock again within 60 µs at full load.

.. table:: Lane-cell bench runs in phy-smoke

   ===============  ================  ===============  ===================================================
   Wire phase       Drift             Traffic          Result
   ===============  ================  ===============  ===================================================
   700 ps           -1 ps per µs      300 µs           one upward wrap, 1212 packets, no error
   2575 ps          +1.25 ps per µs   900 µs           one downward wrap, 3636 packets, no error
   0 ps             +1 ps per µs      300 µs           1212 packets, no error
   75 ps            +1 ps per µs      100 µs           sets only during the search, 403 packets, no error
   350 ps           -1 ps per µs      100 µs           sets only during the search, 403 packets, no error
   900 ps           +1 ps per µs      100 µs           sets only during the search, 403 packets, no error
   1725 ps          -1 ps per µs      100 µs           sets only during the search, 403 packets, no error
   ===============  ================  ===============  ===================================================

A sweep run by hand over wire phases 0 to 1975 ps in steps of 25 ps, at +1 and -1 ps per µs, for 200 µs each, with and without ``+idle_search`` (320 runs), passed in every run. Without the settle rule of the eye search, 7 of the 80 phases with ordered sets only during the search at +1 ps per µs failed, among them 75, 350, 900 and 1725 ps. The eye search had missed the bit boundary, and the PHY reported 100 to 121 errors in the first 100 µs.

The same bench with the PHY before the changes above reported 377 errors and lost 31 packets in 300 µs (wire phase 0 ps, drift +1 ps per µs), with the measured eye 93 taps wide, and the PHY took 257 µs to lock.

.. table:: Planted faults (phy-mutants)

   ==========================================  ===============================================
   Fault                                       Caught by
   ==========================================  ===============================================
   CRC polynomial 0x05                         code tables
   one 5b/6b table entry changed               code tables
   probe three cycles late                     align_end assertion, four-state bench (probe
                                               placement before the assertions)
   no slip at an upward wrap                   error while tracking the drift
   lock timeout of 1000 cycles                 lock-loss time with bad second copies
   no inverted-copy check                      damaged sets not ignored
   set due after nine packets                  set cadence
   trigger held behind a due set               slot priority
   urgent set ignored                          slot priority
   transmit buffer without reset               unknown assertion at ``tx_bits``, four-state
                                               bench
   realignment at every stray comma            trigger behind a false comma lost
   slot restarted at every comma               trigger behind a false comma lost
   no realignment on a repeated comma          realignment after a slip too late
   no realignment when sets are overdue        packet at the old alignment delivered wrong
                                               (seed 7)
   slot index ignored for a comma in place     place_hit assertion, four-state bench (slip
                                               of 40 bits not recovered in 6 µs before)
   idle set probed while sets are overdue      idle set marked while sets were overdue
                                               (seed 7)
   comma wait at every tap of the search       no lock within 7500 cycles (seed 7)
   direction turned with the step              no lock within 7500 cycles
   slot discarded on a disparity error         flip in a readout packet cost the trigger
                                               behind it (seed 7)
   running disparity kept from the running     code tables
   value on a disparity error
   comma while a tap settles ignored           lane-cell bench, error without a planted error
                                               (75 ps run, sets only during the search)
   error run held at zero while locked         lock kept after 16 code errors (seed 7)
   symbols of a probed slot counted            lock lost on a run that starts in a probed slot
                                               (seed 7)
   lock timeout of 750 cycles                  lock lost over a probed set and a damaged one
                                               (seed 7)
   ==========================================  ===============================================

.. table:: Out-of-context results at c0e6a32 (nextpnr-ecp5 0.11.1, LFE5U-85F-8, CABGA554)

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Fmax, seed 1                    197.3 MHz (target 167)
   Fmax, seed 2                    189.8 MHz
   Fmax, seed 3                    192.8 MHz
   Fmax, seed 4                    197.0 MHz
   LUT4 before packing             1079 (939 logic, 140 in carry chains)
   logic cells after packing       1149 (TRELLIS_COMB)
   flip-flops                      673
   ==============================  ======================================

Every seed keeps at least 13.6% above 167 MHz. Before the changes of ``runs/phy-ooc-2026-12-21.md`` the same seeds gave 183.7, 186.2, 184.0 and 165.7 MHz with 1146 LUT4.

The budget is about 1100 LUTs per PHY, 14,300 for thirteen. Thirteen PHYs use 14,027 LUT4, which is within the budget, or 14,937 logic cells after packing, which exceeds it by 4.5%.

Look-ahead assertions
~~~~~~~~~~~~~~~~~~~~~

The gearbox and the tracker decide from flags that are registered a cycle ahead of the compare they stand for. ``tb/unit/phy/phy_assert.v`` recomputes each of these compares from the present counts and states, in the form the RTL used before the flags, and compares the flag with it. Every PHY bench places one checker beside each PHY with the ``PHY_ASSERT`` macro of ``phy_assert.vh``, which connects the checker to the PHY's internal signals by hierarchical names. A mismatch prints ``FAIL`` with the simulation time, the checker, the signal, its value, the expected value, the cycle since reset and the tracker state, and the bench then fails. At the end each checker prints one line per assertion with the cycles checked, the cycles in which the flag was high and the mismatches.

.. table:: Look-ahead assertions

   ==============  ==================================  ======================================================
   Assertion       Checked in                          Must hold
   ==============  ==================================  ======================================================
   fill            every cycle                         one-hot, unread count 3 to 14
   emit            every cycle                         high exactly when 10 or more bits are unread
   place_hit       every cycle with ``align_keep``     bit i exactly when i - 4 bits are unread at slot
                   high and ``align_hold`` low         index 0
   candidate_hit   every cycle                         bit i exactly when ``candidate_valid`` is high and
                                                       ``candidate`` is 20 - i
   settle_end      S_SETTLE                            ``timer`` = ``DELAY_LATENCY`` + 7
   measure_end     S_MEASURE                           ``timer`` = 330
   count_end       S_MEASURE                           ``measure_count`` = 11
   scan_end        S_SCAN                              ``scan_count`` = 160
   acquire_end     S_ACQUIRE                           ``timer`` = 850
   out_ready       T_OUT                               ``timer`` = 3
   align_end       T_ALIGN                             ``timer`` = 3 - ``DELAY_LATENCY``
   wait_end        T_WAIT                              ``timer`` = 40
   tap_end         S_RECORD                            ``tap`` = 80
   steps_pending   T_PROBE                             ``steps_left`` is not 0
   moving          every cycle (T_CENTRE reads it)     ``low_delta`` or ``high_delta`` is not 0
   entry_count     first cycle of each state above     ``timer`` 0 (and ``measure_count`` 0 in S_MEASURE),
                   that counts                         ``scan_count`` 1 in S_SCAN, ``settle_left``
                                                       ``DELAY_LATENCY`` + 2 in T_PROBE
   window_late     every cycle that takes a symbol     clocked at least once
   candidate       every cycle with a stray comma      loaded at a comma since reset
                   held while aligned
   measure_count   S_MEASURE                           loaded at the end of S_SETTLE since reset
   scan_registers  S_SCAN and S_PLACE                  loaded in S_RECORD since reset
   run_start       a new best run that started         loaded at the start of a run since reset
                   earlier
   best_start_end  the last cycle of S_SCAN            loaded at a best run since reset
   probe_counts    T_PROBE                             loaded at the end of T_ALIGN since reset
   unknown         every cycle, four-state bench only  no unknown bit in the control outputs, in ``rx_pkt``
                                                       while ``rx_pkt_valid`` is high, in ``rx_os_type``
                                                       and ``rx_os_data`` while ``rx_os_valid`` is high, in
                                                       the tracker's state, mode, timer, taps, edges,
                                                       set timer, error run, idle count and flags, or in
                                                       the gearbox's fill, emit, slot index, masks, symbol
                                                       and comma search
   ==============  ==================================  ======================================================

The checker takes ``DELAY_LATENCY`` as a parameter and the lock timeout from ``phy_timing.vh``. The other compare values are the defaults of ``phy_lock``, and you must change the checker with them. In Verilator the load assertions follow the load conditions that the checker recomputes, so they find a state that reads a register before the state that loads it, not a load that the RTL leaves out. The four-state assertion in Icarus covers the second case.

``phy-smoke`` runs the four-state bench a second time with ``+dead_line``, which holds ``rx_bits`` at 0 for 30,000 cycles, one whole eye search, before the loop-back. A run passes when the bench passes or when every assertion that fails is listed in ``tb/unit/phy/phy_assert_misses.txt``, and such a failure is printed as ``MISS``. After the last run the checked cycles are summed over every checker and run, and ``phy-smoke`` fails if any assertion was never checked or a listed miss no longer fails.

.. table:: Assertion coverage in phy-smoke at 25c19f6, summed over all runs

   ==============  ==========  ===========  =========
   Assertion       Checked     Flag high    Failed
   ==============  ==========  ===========  =========
   fill            2,824,318   (all)        0
   emit            2,824,318   1,129,767    0
   place_hit       2,326,769   84,320       0
   candidate_hit   2,824,318   113          0
   settle_end      33,695      3,473        0
   measure_end     411,953     984          0
   count_end       411,953     5,306        0
   scan_end        6,080       38           0
   acquire_end     7,909       0            0
   out_ready       148,128     143,526      0
   align_end       2,026       1,518        0
   wait_end        5,408       3            0
   tap_end         3,466       38           0
   steps_pending   26,812      18,212       0
   moving          2,824,318   307          0
   entry_count     13,101      (all)        0
   window_late     1,129,767   (all)        0
   candidate       3,292       (all)        0
   measure_count   411,953     (all)        0
   scan_registers  6,227       (all)        0
   run_start       2,173       (all)        0
   best_start_end  38          (all)        7 (listed)
   probe_counts    26,812      (all)        0
   unknown         45,206      (all)        5,384 (listed)
   ==============  ==========  ===========  =========

No bench lets an acquisition time out, so ``acquire_end`` was checked low only. ``wait_end`` was high in 3 probes whose result did not come, and ``candidate_hit`` in 113 cycles, all in the smoke bench.

.. table:: Planted faults (phy-assert-mutants)

   ===============================================  ==============================  ===================
   Fault                                            Reported by                     Bench
   ===============================================  ==============================  ===================
   fill keeps its bit when a comma is taken         fill                            four-state
   emit flag not set by a comma taken               emit                            four-state
   slot-start comma mask one bit off                place_hit                       four-state
   stray-comma mask one bit off                     candidate_hit                   smoke, seed 7
   ``settle_end`` a cycle late                      settle_end                      four-state
   ``measure_end`` a cycle late                     measure_end                     four-state
   ``count_end`` a cycle late                       count_end                       four-state
   ``scan_end`` a cycle late                        scan_end                        four-state
   ``acquire_end`` at ``timer`` 0                   acquire_end                     four-state
   ``out_ready`` a cycle late                       out_ready                       four-state
   ``align_end`` a cycle late                       align_end                       four-state
   ``wait_end`` a cycle late                        wait_end                        smoke, seed 7
   ``tap_end`` at tap 81                            tap_end                         four-state
   ``steps_pending`` a cycle late                   steps_pending                   four-state
   ``moving`` never set                             moving                          four-state
   ``measure_count`` starts at 1                    entry_count                     four-state
   ``scan_count`` starts at 2                       entry_count                     four-state
   ``settle_left`` starts one cycle long            entry_count                     four-state
   T_ARMED goes to T_PROBE without T_ALIGN          probe_counts                    four-state
   ``settle_end`` without reset                     unknown                         four-state
   packet shifted on its CRC symbol                 packet-settled                  four-state
   ===============================================  ==============================  ===================

A late ``tap_end`` cannot be planted, because the tap has settled for several cycles whenever S_RECORD reads the flag, and an ``acquire_end`` a cycle late is never reached in the benches. Both are therefore planted as a wrong compare value.

Fault found by the assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At c0e6a32 ``best_start`` and ``best_end`` had no reset and were loaded only at a passing tap. When the first eye search after reset passed no tap, the last cycle of S_SCAN copied them into ``edge_low`` and ``edge_high`` although neither had been loaded. ``best_start_end`` failed at cycle 27,781 after reset in the lane-cell bench (PHY A on a dead line) and in the four-state bench with ``+dead_line``, where ``edge_low`` and ``edge_high`` then stayed unknown for 5384 cycles. Both registers are now cleared in S_RECORD together with ``best_length``, and the checker counts that as a load. ``phy-smoke``, ``phy-mutants`` and ``phy-assert-mutants`` pass with no listed miss.

Limits
------

- The guard between packet samples and the measured eye edge is 2 taps (50 ps) while the sampler is out for a probe. This is the most that a single sampler allows, and it leaves little margin against jitter on a real lane.
- A downward wrap costs one slot on any eye narrower than 79 taps. On the clean line of the lane-cell bench the sweep ends inside the probed copy and costs nothing.
- The probe timing depends on ``DELAY_LATENCY`` being exact. With the value 3 the first probed sample falls on bit 60, so a delay line one cycle faster than declared would move it into the first copy. The smoke bench checks the probe placement with the value 3 only. The lane-cell bench runs the value 1 and has no placement check. It also passed with the value 3 declared, so it would not show a wrong value.
- The value 1 follows from the ECP5 models in ``sim/ecp5``, not from a device. The real DELAYF and IDDRX2F may take longer.
- The lane-cell bench repeats the wrapper's connections, because ``hub_top`` has no lane module of its own. A change to the wrapper must be copied to the bench by hand.
- The eye search judges a tap by 12 symbols (120 bits), so a tap with a bit error rate below about 1 in 100 can pass. The edge tracking then moves the edge inward, one tap per probe.
- The search time grows by up to 2.4 µs for every tap by which the eye is narrower than 81 taps, and it exceeds 60 µs at full load for an eye under 71 taps.
- The line model has a fixed random zone and no jitter, so the bench shows the tracking logic, not its behaviour on a real eye.
- Tracking uses idle sets only. A far end that sends other sets for long periods is tracked more slowly.
- A false comma still moves the slots when it arrives after 440 cycles without a valid set. At full load that is the case in the last 55 to 110 cycles before the first valid set after a probed set, and likewise after a set lost to an error. The slots are then lost until the next set, as before.
- The bound of 742 cycles for a realignment after a slip leaves 108 cycles against the lock timeout, and it holds only when at most one set before the slip was unusable. When two sets before it were unusable, the realigned set counts up to three set intervals (825 cycles) after the last valid set, 25 cycles inside the timeout. The smoke bench measured at most 532 cycles from a slip to the first valid set (seeds 1 to 40, RTL of 0ba85b8).
- Between a slip and the realignment, the slots at the old alignment are judged by their code checks and CRC alone. After a slip by whole symbols every symbol decodes, so each such packet slot passes its CRC with a probability of 1 in 256. The slots in question last up to two set intervals, where the earlier rule gave one.
- A slip by a few bits turns most symbols at the old alignment into code errors, and 16 in a row still drop the lock before the realignment. The smoke bench did not see this, and its likelihood was not measured.
- The comma of the set after a probed set arrives before the probe's hold ends and is ignored, so on an idle lane a slip just after a probe is realigned one set later (82 cycles instead of 55 in the smoke bench).
- A probe that leaves code errors in the second copy can leave a disparity error to the next slot. That slot was once lost and reported (seed 4 of the smoke bench failed its drift check this way), and a later rule stopped the disparity check after a probed slot. The general rule for disparity errors now covers this case, so that rule and its planted fault were removed. Seed 4 passes its drift checks with the present RTL and still fails the slip checks, as the next item describes.
- In hand runs of seeds 1 to 40 with the RTL of 0ba85b8, only seed 32 failed, and only its slip checks. After its slip of 3 bits at full load a packet at the old alignment passed its code checks and its CRC and was delivered wrong, and the slip of 40 bits after it then failed its count of lost packets. With the RTL of ab671c5 (``LOCK_TIMEOUT`` 750) and the same bench, seeds 4, 17, 27, 29 and 37 also lost the lock on the slip of 3 bits at full load, and seed 32 failed as above. These are the six seeds that failed the slip checks with the RTL of 069e8d0. With the present timeout these five seeds realigned 234 or 235 cycles after the slip, counted the realigned set 27 cycles later and kept the lock. With an earlier RTL, seeds 4, 13 and 14 of seeds 1 to 20 failed the same checks, seeds 4 and 13 by such a lock loss (the realigned set came 10 and 17 cycles after the timeout of 750 cycles) and seed 14 by a packet delivered wrong, as on seed 32.
- The runs of code errors hold code errors only. No bench sends 16 symbols in a row whose only fault is the running disparity, which also counts toward lock loss.
- The word of each replaced symbol is chosen from the sender's running disparity, so that the run ends cleanly. A run of errors on a real lane usually leaves a disparity error in the symbol after it, which adds one to the run.
- The probed-slot case places one symbol of the run in the probed slot and so shows that it is not counted. It does not show whether a run of errors that spans a probed slot goes on counting after it or starts again, which the rule leaves open.
- A slot with a disparity error alone is delivered, so two bit errors in one packet, one that the disparity check would have caught and one the CRC misses, now pass. The CRC-8 catches every error confined to one byte, which covers every single flipped bit, but it does not catch every pair of damaged bytes. The rate of such pairs on a real lane was not measured.
- Before disparity errors were separated from code errors, a flipped bit whose disparity error showed only in the next slot cost that slot, so a trigger directly behind the hit packet could be lost. In a hand run of the bench with random payloads, 13 of 185 comma-forming flips (seeds 7, 11 and 23) cost the trigger behind in this way, and every such flip lay in symbols 8 to 10. With the bench's fixed payload, 6 of the 30 flips in symbols 8 to 10 cost the trigger with the earlier RTL (seed 7), and none does now. The directed case covers one payload, so the smoke bench shows the rule on 5 carried disparity errors per seed, not on every code.
