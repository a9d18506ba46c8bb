Design review
=============

Before any design work the plan of the hub was reviewed by reviewers who had no part in it. They were given only the requirements and the plan, worked concrete cases through it step by step (rates, buffer depths, clock crossings, resources and pins), recomputed its budgets, and reported only faults that they could show with a failing case. Each fault was fixed in the plan, and rows R1 to R11 below come from that review.

Rows R12 to R30 and R37 are further failing cases, and changes to the plan found while this specification was written. The changes of R13 (the link receiver), R25 (queued readout requests) and R30 (a hung front end) were reviewed before their RTL in the same way, by a reviewer who had no part in them and was given the requirements and the changed chapters. Rows R31 to R36 are that review's findings. The other rows from R12 to R38 have not had an independent review. The lighter port-end stage of the port boundary was not yet on the tree when that review ran, so it was not reviewed. Rows R39 to R45 come from a review of the link layer and channel queue changes from 6f66c8b to 6a08ab4 (f88cd55, 852cbbd, 4841001, 1c3b1fa, 22c100f and fd138b2), by a reviewer who had no part in them. It read the RTL, the pipeline model and the link, latency, rates and port-boundary chapters, and ran benches and probes of its own that are not part of the tree. It did not prove the transmitter and ran no pin-level case.

Each row names the tests that cover it and gives their last recorded result with its commit. Every CI target, the short pin-level cases included, passed on commit b1971b0 (26 cases passed and the two trigger-burst cases missed as listed in ``tests/cases/known_misses.txt``). The full-length cases of ``make tb-full`` are recorded in ``runs/tb-full-2026-12-20.md`` with their commits, and the model results in ``runs/model-2026-12-20.md``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 32 30 25 10

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run that covers it
     - Status
   * - R1
     - high
     - The latency budget counted four packet times (880 ns) and then allowed 500 ns of logic, 1380 ns against the 1.2 us bound. The clock crossings of the planned trigger path alone take about 175 ns.
     - One account of the path: 660 ns on the wire at most, 540 ns for logic, a design target of 320 ns split per stage (see :doc:`latency`). A waiting trigger takes the slot of a due ordered set, and the transmitter holds no packet beyond the one on the wire.
     - ``trigger_latency_readout_errors`` in ``make tb-short``. Triggers come every 8 us while twelve ports send readout at line rate with bit errors on four ports, and every trigger at every port is held to 1200 ns from its first bit at the uplink pins to its last bit at the port's pins. No case places a readout packet on a right-side port one lane cycle before the trigger. For the routed bound, ``make check-crossings`` judges the two crossings of the trigger path, but no script adds the routed pin delays to the cycle count.
     - Passes in CI (``tb-short``, 140 of 140 checks). The right-side case and the routed bound are not yet written.
   * - R2
     - high
     - With one sequence space per lane, a retransmit request on a downstream lane makes a new trigger wait behind the whole readout replay, up to 32 x 220 ns = 7 us.
     - A sequence space and retransmit window per channel. The retransmit request names the next expected packet of every channel, and the replay obeys channel priority.
     - ``trigger_during_readout_replay`` in ``make tb-short``. Bit errors in the slow-control and readout requests to port 3 start replays on that lane while triggers arrive, and every trigger is held to 1200 ns. Murphi message model, check trigger-progress of ``make model`` (outside CI), recorded in ``runs/model-2026-12-20.md``.
     - Passes in CI (``tb-short``, 96 of 96). ``make model``, which is in neither CI nor the release set, passes every check, trigger-progress with 1,148,104 states.
   * - R3
     - high
     - A retransmit request or resend marker hit by a bit error is lost, the transmitter fills its window and idles, and the link never recovers while it stays up. A corrupted acknowledgment frees packets that the far end never received.
     - Ordered-set data sent twice, the second copy inverted, and ignored when the copies disagree. Requests repeated every round trip while the receiver drops. Replay on acknowledgment time-out. Acknowledgments outside the window ignored.
     - ``ordered_set_errors`` in ``make tb-short`` (bit errors in IDL, RTR, RSM and STU in both directions). ``make link-smoke`` (2% damaged slots, lost packets, lane loss). Murphi message model, checks data-safety and trigger-progress of ``make model``.
     - Passes in CI (``tb-short``, 113 of 113, and ``link-smoke``). ``make model`` (outside CI) passes data-safety and trigger-progress. A planted fault that accepts an IDL outside the window was not caught by the model, because the modelled lane never delivers a stale IDL.
   * - R4
     - high
     - A front end that is power-cycled comes back with its counters at zero. Go-back-N from the old point resends stale triggers or asks for packets that no longer exist, so the port never rejoins and holds every merge until its time-out.
     - Start-up exchange with session numbers. A kept session resumes without loss. A new session clears both ends and flags the lost transfer. A port rejoins only between merges.
     - ``lane_drop_resume`` (noise on port 4 for 15 us in mid-block, session kept) and ``power_cycle_mid_block`` in ``make tb-short``. The scenario of a port drop in the middle of a block with the session kept in ``make core-smoke``. Murphi message model, check session-safety of ``make model`` (lane loss and one restart).
     - Passes in CI (``tb-short``). ``lane_drop_resume`` failed on the tree at 17:45 UTC (74 of 75, the partly received block was dropped at the drop). After the builder fix (d96c59e) it passed 76 of 76 on commit a8791cf, and ``power_cycle_mid_block`` passed 51 of 51. ``core-smoke`` passes its mid-block scenario. ``make model`` (outside CI) passes session-safety (1,960,906 states).
   * - R5
     - high
     - A core reset clears the write pointer of a dual-clock FIFO asynchronously, several Gray bits change at once, and the lane side reads 6 or 23 entries of stale data as triggers.
     - Reset handshake on every dual-clock FIFO. Both pointers clear, and each side stays not-ready until it has seen the other side's reset end. A core reset restarts every link. The link layer also pulses ``core_port_restart`` when its session level falls while the port is up (562bb68), so a lane-side reset reaches the sub-event open during the reset.
     - The domain reset cases of ``make tb-short``: ``reset_core``, ``reset_gbe_rx``, ``reset_gbe_tx``, ``reset_sdram``, ``reset_host``, ``reset_lane_left`` and ``reset_lane_right``. The access in the first cycle after a reset is asserted only in unit benches, because the pin-level stimulus cannot place it in a given hub cycle: ``make unit-fifo`` (each side alone and both overlapping, in mid-traffic), ``make unit-gbe``, ``make host-test`` and ``make trace-test``. ``make link-smoke`` counts the restart reported as the port falls at the end whose lane side resets.
     - The pin-level domain reset cases and the unit benches pass in CI (``tb-short``, ``unit-tests``, ``host-test``, ``trace-test``). ``reset_host`` left the listed misses in 6d49306. ``reset_lane_left`` and ``reset_lane_right`` passed 101 of 101 and 92 of 92 on 94ac861, with the far-end model of d971ef8, and are off the listed misses. ``make link-smoke`` passes seeds 1 to 3 and fails on the link layer of 5f64f10, which reports only the rejoin.
   * - R6
     - high
     - Only the idle set carried a comma. A 1 KB block at line rate runs 28.4 us without one, so a lock-loss rule on commas drops a healthy port during every block.
     - Every ordered set begins with a comma, and every transmitter sends an ordered set after at most eight packets. The lock-loss time is more than twice the longest interval between sets.
     - ``back_to_back_blocks`` in ``make tb-short`` (two full blocks from port 1 with nothing sent downstream). ``back_to_back_blocks_full`` in ``make tb-full`` (100 blocks). ``make phy-smoke`` checks the set cadence at full load.
     - The two-block case passes in CI (``tb-short``, 22 of 22 on db49b4c). The 100-block case passed 91 of 91 on ec26e94 and on 41234c4 (``runs/tb-full-2026-12-20.md``).
   * - R7
     - high
     - An ACK sent as soon as an EOB is accepted lets a two-block queue acknowledge blocks A and B under Ethernet back-pressure, and block C then arrives with no room.
     - ACK only when room for one more whole block remains after the EOB.
     - ``ethernet_backpressure`` in ``make tb-short`` (30 us of PAUSE, four ports of 1 KB). ``ethernet_backpressure_full`` in ``make tb-full`` (300 us of PAUSE with every readout queue full). Murphi message model, checks session-safety and block-progress (the readout queue never overflows). ``make unit-core`` (long back-pressure, nothing lost and no port marked missing).
     - The short case passes in CI (``tb-short``, 35 of 35 on db49b4c), and so does ``unit-core``. ``make model`` (outside CI) passes session-safety and block-progress. The full case, the only one that fills every queue, passed 95 of 95 on ec26e94 and on 41234c4 (``runs/tb-full-2026-12-20.md``).
   * - R8
     - high
     - With the builder reading ports in order and two-block queues, the port being read refills at one lane's rate, and twelve ports of 4 KB give about 60 MB/s against the 100 MB/s target.
     - Four blocks of readout queue per downstream port, and the block rotation of R14. The specification states the sub-event sizes for which 100 MB/s holds.
     - ``rate_twelve_ports_4k`` (six sub-events of twelve 4 KB fragments, one every 445 us) and ``rate_twelve_ports_8k`` (three of twelve 8 KB, one every 860 us) in ``make tb-full``. The rate check of ``hubref check`` adds the UDP payload of every datagram after the first at the RGMII pins and divides by the time from the first to the last. It fails under 100 MB/s or under 2 ms (``test_rate_check`` and two planted model faults). The requests come at a fixed spacing, and since c115a85 every far end sends each transfer only 2 us after its request has arrived, so a figure is the offered rate that the hub carried, not its highest. No case loads the downstream lanes at the same time (see R17).
     - Passes: 113.14 MB/s over 2629 us (4 KB) and 117.05 MB/s over 2541 us (8 KB), each with every datagram checked, on ec26e94 and on 41234c4, and 113.15 and 117.06 MB/s with the waiting far ends on d971ef8 (``runs/tb-full-2026-12-20.md``).
   * - R9
     - medium
     - A sub-event over 65,507 bytes does not fit one UDP datagram, and a port that drops after the header went out cannot be flagged in it.
     - Each sub-event goes out as datagrams of one frame each with a fragment header. The trailer in the last datagram carries the length and the missing-port and late flags.
     - ``subevent_over_66k`` in ``make tb-full`` (67,992 bytes in 47 datagrams). ``port_drop_mid_transfer`` in ``make tb-short``. ``make gbe-smoke`` (66,000 bytes in 46 datagrams) and ``make unit-gbe`` (8400 words) at the gigabit port alone.
     - ``port_drop_mid_transfer`` passes in CI (``tb-short``, 83 of 83), and so do ``gbe-smoke`` and ``unit-gbe``. ``subevent_over_66k`` is a release run with no recorded result.
   * - R10
     - medium
     - Each side stamped trace records from its own counter, started at its own reset release, so records from the two sides could not be ordered.
     - One timestamp counter in the left lane clock, passed to the right side in Gray code. The specification gives the cross-side uncertainty and the effect of a side reset (see :doc:`trace`).
     - ``make trace-test``, case cross-side order. Ports 2 and 9 send in pairs 16 ns apart in either order, with the right lane clock 3.1 ns and 7.7 ns behind the left.
     - Passes in CI (``trace-test``).
   * - R11
     - medium
     - nextpnr treats every clock as unrelated and only reports the delay of a crossing, so a Gray pointer bus with 9 ns of skew into an 8 ns clock would pass.
     - A release-flow check reads the detailed timing report and fails on a listed crossing over its bound or on an unlisted crossing. Synchronizers are placed next to their destination.
     - ``make check-crossings`` runs ``flow/check_crossings.py`` on the release place-and-route report against ``flow/crossings.tsv``. ``make test-crossing-check`` plants a skewed Gray pointer and an unlisted crossing.
     - ``test-crossing-check`` passes in CI. ``check-crossings`` is a release run. Its only recorded result was judged after the run on the heap-placer report of commit 45d08c3 (``runs/pnr-2026-12-20-placer.md``): all 35 groups listed and within bound, one at exactly its 8.0 ns. That design held no trace unit, SDRAM controller or host bridge. The placement of synchronizers is checked only through the net delay.
   * - R12
     - high
     - A port that was dropped or timed out during request n answers late, while the merge of request n+1 is open. Without numbers the merge takes that reply as the answer to n+1, and the real answer then counts twice.
     - Every request and reply carries the request's number, and a merge discards and counts any reply with a different number.
     - ``late_busy_release`` in ``make tb-short`` (port 5 answers trigger 1 while the merge of trigger 2 is open). ``make unit-core`` (replies with an old number, planted fault merge-old-trailer). ``make core-smoke`` (stale reply discarded, discard count read back through the registers). The reference model has no status counters, so the pin-level case does not check the count.
     - Passes in CI (``tb-short``, 52 of 52, ``unit-core``, ``core-smoke``).
   * - R13
     - high
     - A bit error in an uplink readout packet makes a receiver that drops everything until the resend marker also discard the intact trigger behind it. The trigger then waits a retransmit round trip and misses the 1.2 us bound.
     - A sequence number per channel in every header. Packets of every channel that arrive in order are taken at once, also while another channel drops. Only a gap starts a channel's drop, a discarded slot starts nothing, and the RTR rewinds only the channels in its mask (5d5dc16 in the model, 562bb68 in the RTL, see R31). The lane PHY delivers a slot whose only fault is a running-disparity error, so a flipped bit that leaves its disparity error to the next slot does not cost the trigger there (see :doc:`phy`).
     - ``readout_request_error_then_trigger``, ``slow_control_error_then_trigger`` and ``readout_error_then_busy_release_right`` in ``make tb-short``. Murphi message model, all checks of ``make model``, and old-receive-safety, which must stop on the in-sequence check. ``make link-smoke``: a trigger in the slot behind a discarded readout slot is taken before any RSM, triggers and slow control are taken while the readout channel drops, and every in-sequence packet with room is written in every phase. Lane PHY smoke bench (``make phy-smoke``) for the disparity carry-over (fails on the PHY before 21331a9).
     - Passes: ``readout_request_error_then_trigger`` 71 of 71, ``slow_control_error_then_trigger`` 93 of 93 and ``readout_error_then_busy_release_right`` 58 of 58 on 94ac861, all three off the listed misses. ``trigger_during_readout_replay``, ``trigger_latency_readout_errors`` and ``ordered_set_errors`` pass as well. ``make model`` passes every check with the model of 5d5dc16 (``runs/model-2026-12-20.md``). ``make link-smoke`` passes seeds 1 to 3, and each new check fails on the link layer of 5f64f10, whose receiver discards every packet while it drops. A corrupted trigger with no trigger behind it now waits for the far end's acknowledgment time-out (4.1 us), within the reference model's 20 us for a corrupted trigger.
   * - R14
     - high
     - Reading the ports one after another cannot sustain 100 MB/s once fragments exceed about 6 KB. At twelve ports of 8 KB with four-block queues, 4 KB of each fragment waits in the queue and the rest arrives at 31.1 MB/s, which gives about 62 MB/s.
     - Block rotation. The builder takes one block from each port in turn, so all queues refill in parallel (see :doc:`rates`).
     - ``rate_twelve_ports_8k`` in ``make tb-full``: three sub-events of twelve 8 KB fragments, whose last 4 KB of each fragment must arrive while the builder rotates, with the rate check of R8. ``twelve_ports_8k`` and ``subevent_over_66k`` check the content of full-size sub-events.
     - Passes: 117.05 MB/s over 2541 us on ec26e94 and on 41234c4 and 117.06 MB/s on d971ef8, with the datagrams equal to the model's block order (``runs/tb-full-2026-12-20.md``).
   * - R15
     - high
     - A lane that receives noise after its far end lost power can stay in the merge beyond 10 us. Random data shows the comma pattern often (about 1 in 64 aligned words), and only about 1 in 4 random 10-bit words is a code error, so 16 code errors in sequence almost never occur.
     - The loss timer restarts only on a complete ordered set whose inverted copy matches, and it runs for 850 lane cycles (6.8 us, R53).
     - ``ordered_set_errors`` (port 6 sends noise for 12 us) and ``lane_drop_resume`` (port 4, 15 us) in ``make tb-short``, each checked for link down within 10 us. ``noisy_dead_lane`` (noise from the start, never up). ``make phy-smoke`` (random bits lose lock within 881 cycles, and a run of 16 code errors at full load within 10 cycles of its last bit while a run of 15 keeps it). ``code_error_runs`` (port 3 dropped within 1 us of a run of 16 while valid sets follow). ``make unit-core`` (a port dropped from an open merge gives the merged reply within 8 core cycles).
     - Passes in CI (``tb-short``, ``ordered_set_errors``, ``noisy_dead_lane`` and ``code_error_runs``, ``phy-smoke``, ``unit-core``). For ``lane_drop_resume`` see R4.
   * - R16
     - high
     - With the trigger allowed to take a due ordered set's slot, valid ordered sets can be ten slots (2.2 us) apart. One corrupted set then leaves 4.4 us without a valid set, and a 4 us loss time drops a healthy port.
     - A loss time of 850 lane cycles (6.8 us), more than three of the longest intervals between sets (825 cycles), because one of two unusable sets in a row can be a probed one (R53).
     - ``make phy-smoke``: sets with a spoiled second copy lose lock 850 to 860 cycles after the last valid set, damaged sets are ignored, and a trigger goes ahead of a due set. Its phase of R53 damages the set directly behind a trigger that took a set's slot, after a probed set, and the lock must be kept.
     - Passes in CI (``phy-smoke`` on seeds 7, 11 and 23, RTL of 0ba85b8).
   * - R17
     - medium
     - Ordered sets fill an 11-symbol slot like packets, so at full load only 8 of 9 slots carry a packet. The 4.4 M packets/s per lane and 53 M/s into the core first assumed were too high.
     - Rates recomputed as 4.04 M packets/s and 32.3 MB/s per lane, and 48.5 M/s or 81% of the 60 MHz core cycles (see :doc:`rates`). The core clock stays at 60 MHz.
     - ``make phy-smoke`` checks the set cadence at full load (at most eight packets between sets, nine behind a trigger). ``line_rate_both_directions`` in ``make tb-full`` holds line-rate readout back at the gigabit port while the uplink sends a trigger every 880 ns and, back to back, slow-control requests of 500 writes that outlast the slow-control time-out, and counts each downstream lane's packets against 8 of 9 slots less its EOB and ACK slots (see :doc:`testbench`). ``trigger_burst_every_slot`` in ``make tb-short`` sends a trigger in every uplink slot for 12 us under readout load.
     - Passes. ``line_rate_both_directions`` on 20ac365: 8087 to 8090 packets on every downstream lane from 200 to 2200 us (4.04 M packets/s) against 8010, 119.62 MB/s of UDP payload with the line never idle, every trigger in 832 ns, no refused packet, 31,342 of 31,342 checks. On fd1ffda the earlier form of the case reached 1.36 M packets/s, limited by a request every 150 us, and its other differences were faults of the reference model (see R38 for its refused slow-control packets). The downstream lanes are full only with slow-control requests longer than the time-out, and triggers cannot take more than about one slot in three without starving readout on the front ends' lanes. ``trigger_burst_every_slot`` is recorded under R37.
   * - R18
     - low
     - A short ordered set would have left no room for a fourth channel's sequence number, so the later channel would have needed a new wire format.
     - The 11-symbol ordered set carries a type and four data bytes, each twice. Field D3 is reserved for channel 3 and sent as zero (see :doc:`fourth_channel`).
     - None. The far-end model checks the reserved fields of EOB and ACK but not D3 of an ordered set.
     - Not yet written.
   * - R19
     - high
     - The uplink readout queue of 16 packets can never have room for a whole 128-packet block after an EOB, so the hub never acknowledges the first readout request's block, and every later request waits for ever.
     - Uplink readout queue of 256 packets (two blocks).
     - Every short case with more than one readout request from the uplink, among them ``ordered_set_errors`` (four requests) and ``port_drop_mid_transfer`` (two) in ``make tb-short``. The uplink far end sends a block only after an ACK, so a withheld ACK stops the later requests and fails the case.
     - Passes in CI (``tb-short``).
   * - R20
     - medium
     - The readout request's HDR had its length field set to zero, while the builder takes the readout type from HDR bits 31:24, so every sub-event header would carry type zero.
     - The readout request carries the readout type in bits 31:24 in place of the length, as the trigger does.
     - The ``udp`` and sub-event structure checks of every short case with a readout, which compare each sub-event header with ``hubref``. ``make refmodel-test`` and ``make refmodel-faults`` (a late header without its readout type). ``make unit-core`` checks every sub-event word. Every pin-level case uses readout type 1.
     - Passes in CI (``tb-short``, ``refmodel-test``, ``refmodel-faults``, ``unit-core``).
   * - R21
     - low
     - A line limit of 119.6 MB/s counts the 8-byte fragment header as sub-event data.
     - 1464 bytes of sub-event data per 1538 bytes on the wire give 119.0 MB/s. The 100 MB/s target needs 84% of the line either way.
     - ``make gbe-smoke`` prints sub-event data and UDP payload apart for back-to-back sub-events (183 words: 118.99 and 119.64 MB/s), at the gigabit port alone.
     - Passes in CI (``gbe-smoke``). The full-length rate cases of R8 and R25 run the gigabit port at 113 to 120 MB/s (``runs/tb-full-2026-12-20.md``).
   * - R22
     - low
     - A trace rate of 218 MB/s assumes a packet in every slot of three lanes, which the ordered-set rule does not allow.
     - 194 MB/s at full load, with 218 MB/s kept as the upper bound. Both fit the 280 MB/s sizing of the SDRAM.
     - ``make trace-test``, case ring at line rate. Ports 2, 5 and 9 send 4.04 M packets/s each with readback during capture (11.94 M records/s, none lost).
     - Passes in CI (``trace-test``).
   * - R23
     - medium
     - A trigger that arrives while the previous busy-release merge is open would have its replies discarded as carrying the wrong number, and its own merge would then time out.
     - Up to four busy-release merges wait in order. Replies for a waiting merge are held at their port until it opens.
     - ``make core-smoke`` (second trigger during an open merge, six triggers in a row) and ``make unit-core`` (queue of four waiting busy-release merges). No pin-level case sends triggers closer together than the busy-release time.
     - Passes in CI (``core-smoke``, ``unit-core``). The pin-level case is not yet written.
   * - R24
     - medium
     - A readout request forwarded while the previous sub-event is open lets front ends send data for the newer trigger, which the builder would treat as late data.
     - Replaced by the queued readout requests of R25. Up to four requests are forwarded ahead, and the builder matches each port's transfer to its readout by trigger number in request order, so data for a newer trigger waits for its own readout and is never taken as late data (see :doc:`core_units`).
     - ``make unit-core``, cases five requests back to back and a port that skips a request. No pin-level case sends readout requests back to back.
     - Passes (``unit-core``, 41 of 41, commit 38c4d67). The pin-level case is not yet written.
   * - R25
     - medium
     - Each sub-event costs about 26 us beyond its line time, for the request's trip and for the first block, which arrives at lane rate. 100 MB/s is therefore reached only from sub-events of about 16 KB, with front ends that answer at once.
     - Queued readout requests: up to four readouts outstanding, a start queue in the builder and a descriptor and status queue in the crossbar, transfers matched to readouts by trigger number in request order, and a port that answers a later request marked missing at once (see :doc:`core_units`). With it the chip keeps 100 MB/s from the smallest twelve-port sub-event of 39 words, for front ends that answer within 9.3 us at that size (see :doc:`rates`, recounted with the block acknowledgment round trip of R40). This replaces the rule of R24.
     - ``make unit-core``: five requests back to back (four outstanding, the fifth held until the first status TRM, sub-events and status transfers in order, at most 1 cycle from one trailer to the next header), a port that skips a request, a remainder with readouts queued, a restart and a mid-block drop with readouts outstanding. Each fails on the RTL of 4759ee9. ``rate_twelve_ports_smallest`` in ``make tb-full``: 700 readout requests 3.1 us apart, each answered by every port with an HDR and a TRM only, 2 us after the request arrives and after the port's previous transfer, so that each sub-event is the smallest of 39 words, with the reference model expecting every sub-event in request order and the rate check of R8.
     - Built. Unit bench passes (``unit-core``, 41 of 41, commit 38c4d67). The pin-level case passes 1431 of 1431 on d971ef8 at 103.21 MB/s over 2167 us (700 datagrams) and fails on the RTL of 5f64f10, before the queue, at 76.56 MB/s with 532 sub-events by the end (``runs/tb-full-2026-12-20.md``). On 41234c4 it had passed at 103.22 MB/s while the far ends still sent at fixed times, which it did on 5f64f10 too. The builder is 64 LUTs over its budget of 4,000 and ``core-ooc`` seed 1 reaches 78.2 MHz against 80 MHz (commit b5c1645), so ``core-ooc`` fails.
   * - R26
     - low
     - In a tree of hubs with equal merge time-outs, an upper hub times out a whole subtree at the moment the hub below times out one slow front end.
     - No hardware fix. Each hub's time-outs are set longer than those below it (see :doc:`overview`).
     - None in the one-hub testbench, because it is a configuration rule.
     - No test.
   * - R27
     - medium
     - A reset of the core or Ethernet domain in the middle of a sub-event loses the words in the event FIFO, so a sub-event leaves without its last datagram.
     - The Ethernet port skips to the next sub-event and starts it with a new datagram. The event builder sees the incomplete sub-event by its missing last fragment.
     - ``reset_core`` and ``reset_gbe_tx`` in ``make tb-short``, in which the datagrams of the cut sub-event may be anything and the next sub-event must be whole. ``make unit-gbe`` and ``make gbe-smoke`` reset ``gbe_tx_clk`` and ``core_clk`` in mid-sub-event.
     - Passes in CI (``tb-short``, 94 of 94 and 93 of 93, ``unit-gbe``, ``gbe-smoke``). The content of the cut datagrams is not checked.
   * - R28
     - medium
     - A left lane reset restarts the time base, and the Gray count then jumps in many bits at once, so the right side could take a torn timestamp.
     - The right side ignores the count from the start of the left reset until four cycles after its end, and flags the records concerned.
     - ``make trace-test``, case left lane reset alone in mid-capture. Right-side records in the window carry timestamp zero and the time-restart flag, and so does the first record of each side after it.
     - Passes in CI (``trace-test``).
   * - R29
     - medium
     - The receiver aligns its symbols and slots to every comma while it is locked. A bit error that forms a comma inside a readout packet moves the slot boundary until the next ordered set, up to nine slots, and a trigger in those slots is discarded and waits a retransmit round trip, beyond the 1.2 us bound.
     - A locked receiver keeps its slot alignment. A comma away from the slot start discards only the slot it falls in (``rx_error``). The receiver realigns at a comma that repeats at the same new position with no comma at the slot start in between, or at the first such comma after 440 cycles (3.5 us) without a valid ordered set, which keeps a slip just after a probed set inside the 6.8 us lock timeout (see :doc:`phy`). The wire rule in :doc:`formats` says so. The change has not had an independent review. A false comma after 3.5 us without a valid set still moves the slots (see :doc:`latency`).
     - Lane PHY smoke bench (``make phy-smoke``). A comma formed by one flipped bit in the readout packet directly ahead of a trigger, at and away from a symbol boundary, and each of the 30 bits of symbols 8 to 10 flipped in turn, where the trigger must arrive one slot after the error. Line slips of 3 and 40 bits at full load (once while a probe is armed) and of 3 bits on an idle lane, which must realign within the lock timeout. Six of the planted faults in ``make phy-mutants``. The far end's planted error flips one bit in symbol 4, and no top-level case is set up so that the flip forms a comma.
     - The PHY part passes in CI (``phy-smoke`` on seeds 7, 11 and 23, ``phy-mutants``), as :doc:`phy` records. In hand runs of seeds 1 to 40 on 0ba85b8 only seed 32 failed the slip checks, by a packet at the old alignment that passed its CRC. Until 21331a9 a flip whose disparity error reached the next slot cost the trigger behind (13 of 185 random comma-forming flips, 6 of the 30 directed flips on seed 7). The PHY now delivers a slot whose only fault is a disparity error. The top-level case is not yet written.
   * - R30
     - high
     - A front end that stops taking packets while its lane stays locked never loses lock, so the 6.8 us loss timer never drops it. Its trigger path fills after 51 triggers, and the crossbar then holds the broadcast to every port, so every trigger misses the 1.2 us bound.
     - The link layer takes the link down when its oldest unacknowledged trigger has not moved for 2048 lane cycles (16.4 us), longer than the recovery of a trigger damaged once (see :doc:`link`). At one trigger per uplink slot a port's 50 places fill first, and the crossbar's rule drops it (R34). The crossbar never waits for a port: a trigger goes to every port with room, and a port that has not taken it when the next trigger is broadcast loses it and is dropped, told to take its link down (``port_drop``) and kept out until ``port_up`` falls (R35, R36). The port rejoins as a lost port does, after a hold-off of 100 us, and trailer flag bit 3 marks it (see :doc:`core_units`).
     - ``make unit-core``: a port whose trigger queue stays full, a port that takes triggers slowly and rejoins, and a hung port's sub-event with flag bit 3, each failing on the RTL of 4759ee9. The link layer's rule belongs to the link smoke bench. Pin-level case ``hung_front_end_port9`` in ``make tb-short``.
     - Built and wired (8e81355). Unit bench passes (``unit-core``, 41 of 41). ``hung_front_end_port9`` passes in CI (271 of 271 on 2f86b0e, and in ``tb-short`` on b1971b0): port 9 is taken down 17.1 us after it stops acknowledging (8.9 us with the limit of 1024 lane cycles) and rejoins after the hold-off. ``hung_front_end_port9_trigger_burst`` is a listed miss (see R37).
   * - R31
     - high
     - A bit error hits a readout request to port 3 and trigger 1 follows in the next slot. The front end takes trigger 1 on arrival, but its RTR, formed before, names trigger 1, so the hub rewinds channel 0 and sends trigger 1 again after the RSM. Trigger 2, reaching port 3 while a readout packet is on the wire and the RSM waits, leaves after the RSM and the copy: 660 + 302 + 220 + 220 = 1402 ns. :doc:`link` states the copy's slot, while :doc:`latency` allows only the RSM's 220 ns (1182 ns).
     - The RTR carries a mask of the channels that drop (field D3, see :doc:`formats`). The transmitter rewinds only those and frees the others as an IDL would, so a trigger that the far end took after it formed the RTR is not sent again, and an intact trigger waits at most for the RSM (1182 ns). An empty mask, which only a far end that sends none gives, rewinds every channel. Message model 5d5dc16, RTL 562bb68, pipeline model 5651c3b.
     - Message model: with ``REWIND_EVERY_CHANNEL`` (the rule of 8d532fb) it stops on ``RTR sends again a packet taken on a channel without a gap``, after 17 steps on the trace of a damaged readout packet with a trigger behind, and the current rule passes (run by hand, ``make model`` has no such check yet). ``make link-smoke``: a readout gap with a trigger in the slot behind, end B's RTR naming that trigger, which must be sent exactly once. ``downstream_error_trigger_pair`` in ``make tb-short`` is not written, and it needs the far-end model to send the mask.
     - Fixed in the link layer. The model and the smoke phase pass, and the smoke phase fails on the link layer of 5f64f10, which sends the trigger twice. No pin-level case exists. The far-end model sends the mask since d971ef8, and the pin-level runs on 94ac861 used it.
   * - R32
     - high
     - Readouts 100 to 103 are outstanding. Port 4 sends its HDR and two of five blocks for 100 and stalls, and the second READOUT_TIMEOUT marks it missing. Readout 101 finds a DAT of 100 at port 4's head, so the rest leaves as a late sub-event numbered with the last request sent to port 4, which is 103. The event builder files data of 100 under 103, and sub-event 103 carries port 4 again. A parked block that does not start with its HDR is numbered the same way after a rejoin.
     - Keep for each port the trigger number of the HDR last taken from it or parked, and number a remainder with it.
     - ``make unit-core``, cases port 5 stalls in the first of four queued readouts (the case above) and port 5 drops in the middle of its second block with three readouts outstanding, session kept. Both fail on the RTL of 4759ee9.
     - Fixed, unit bench passes (``unit-core``, 41 of 41, commit 38c4d67).
   * - R33
     - medium
     - Readouts 7 and 8 are outstanding and port 3 answers 8 without 7. The sub-event rule of :doc:`formats` sends any HDR with another number as a late sub-event, so transfer 8 of port 3 leaves as late data before sub-event 7 and is missing from sub-event 8. :doc:`core_units` marks port 3 missing in 7 and takes its transfer in 8.
     - Give the three head cases of :doc:`core_units` in :doc:`formats` and in the reference model.
     - ``make unit-core``, case port 5 answers only the second of two readouts (missing at once in the first without the time-out flag, its transfer whole in the second), which fails on the RTL of 4759ee9. ``port_skips_request`` in ``make refmodel-test`` is not written.
     - :doc:`formats` and the RTL agree, unit bench passes (``unit-core``, 41 of 41, commit 38c4d67). The reference model is not yet changed.
   * - R34
     - high
     - The front end of port 5 stops taking packets, with triggers every 2 us. Trigger k is refused at its full queue (d = 0) and trigger k + 1 leaves a gap, so the front end sends an RTR. The RTR rewinds every channel and restarts the hub's trigger time-out count, and the replay repeats the refusal and the gap, so an RTR arrives about every 1.5 us. The count never reaches 512 cycles and the 8.2 us rule never fires. Only the backstop drops the port, once 51 triggers wait, about 102 us after trigger k.
     - The link layer times the trigger channel's oldest unacknowledged packet apart from the time-out count and takes the link down when it has not moved for 2048 lane cycles, whatever RTRs arrive (562bb68). Every trigger time-out restarts the count, and the seventeenth time-out without a move also takes the link down (7f68302, R52). An RTR that rewinds the trigger channel to its unmoved oldest trigger restarts the count too and counts as a try, so such a front end is dropped at its seventeenth RTR (0ba85b8, R54). The first smoke run showed that the end answering a stream of RTRs sent only RSMs, so its own triggers went unacknowledged and the far end took it for hung. The IDL after an RSM is therefore urgent.
     - ``make link-smoke``, phase in which end B's core stops taking packets while its lane stays up, so that it refuses triggers and sends RTRs for the gaps: end A must go down within ``STALL_CYCLES`` lane cycles (1024, 2048 since the hung limit was raised) and a slot of the last restart of its count, or within a slot of its seventeenth try, report ``core_port_hung``, come back after 100 to 130 us without a restart and lose nothing. The pin-level case ``hung_front_end_port9``. For the restart on a lone trigger's time-out, the smoke phases ``trigger-replays`` (five copies discarded, the port kept) and ``trigger-tries`` (every copy discarded, the port dropped at the seventeenth time-out), and the pin-level case ``damaged_trigger_three_times`` (the copies of 15 lone triggers to two loaded ports each damaged three times).
     - Link side built. ``make link-smoke`` passes seeds 1 to 3 (end A down 8208 ns after the oldest trigger last moved, 16400 ns with the limit of 2048 cycles, back after 100.2 us), and the phase fails on the link layer of 5f64f10, which stays up. ``hung_front_end_port9`` on 94ac861 drops port 9 and lets it rejoin, but fails 1 of 271 checks: the uplink gets a busy-release for trigger 9 with port 9 missing that the reference model does not expect. It passes 270 of 270 at 97a1f2d. ``damaged_trigger_three_times`` fails on acdfd05 (ports 1 and 12 down 16.9 us after the first trigger) and passes on 5d0fe71 and 97a1f2d, and ``hung_front_end_port9`` fails on 5d0fe71, whose count restarted on every time-out (port 9 kept), and passes on 97a1f2d. ``trigger-replays`` fails on the link layer of acdfd05. ``hung_front_end_port9`` passes on 4f8a202 (270 of 270). With 0ba85b8 end A goes down at the seventeenth RTR, 23.4 to 27.8 us after its oldest trigger last moved (``make link-smoke``, seeds 1 to 5).
   * - R35
     - high
     - The backstop sets ``hung_ports``, which clears only when ``port_up`` falls or PORT_ENABLE is cleared. A front end that takes one trigger every 440 ns while one arrives every 220 ns fills its 51 places in about 22 us and is dropped by the backstop. Its acknowledgments keep moving, so its link stays up, and when it recovers it never rejoins without a register write. The port of R34 ends the same way.
     - A crossbar drop pulses ``port_drop``, which makes the link layer take the link down with the 100 us hold-off. The crossbar's ``hung`` bit clears when ``port_up`` falls, so the port rejoins through the start-up exchange as a lost port does, and no register write is needed.
     - ``make unit-core``, case port 9 takes one trigger in 16 cycles with triggers 3 cycles apart, dropped once and back in the trigger mask after ``port_up`` falls and rises, which fails on the RTL of 4759ee9. ``make link-smoke``, a ``core_port_drop`` pulse that must take end A's link down, report it hung and bring it back after 100 to 130 us with nothing lost. ``slow_trigger_port`` in ``make tb-short`` (port 7 takes triggers at half the rate for 30 us and then at full rate) is not written.
     - Built on both sides. Crossbar unit bench passes (``unit-core``, 41 of 41, commit 38c4d67). The link layer's response to ``port_drop`` (562bb68) passes ``make link-smoke`` and fails on the link layer of 5f64f10, and ``hub_core`` carries ``port_hung`` and ``port_drop`` through the port-end stage (8e81355, ``core-boundary`` passes). No pin-level case covers it.
   * - R36
     - medium
     - A trigger waits the backstop's 10 core cycles for hung port 5 and then meets a waiting RSM on port 3, whose front end saw a bit error: 962 + 167 + 220 = 1349 ns. The 1129 ns of :doc:`core_units` leaves out the RSM wait, which alone leaves 18 ns. The hung-port table also gives the backstop 16 core cycles (267 ns) against 10 in the text, and its unit bench allows 16.
     - The broadcast never waits for a port. A trigger goes to every port with room in the cycle it is broadcast. The crossbar holds it once for all ports, and a port that has not taken it when the next trigger is broadcast loses it and is dropped (be56837; until then each port kept one more trigger in an entry of its own). A hung port adds nothing to the latency of the others, so the worst case stays at 962 ns, or 1182 ns behind a resend marker.
     - ``make unit-core``, case port 5 takes no triggers: ports 2 and 9 get all five triggers within 4 core cycles while port 5 is dropped at the third (at the fifth before be56837), which fails on the RTL of 4759ee9. ``hung_port_with_downstream_replay`` in ``make tb-short`` (port 5 hung, bit error in a readout request to port 3 just before a trigger) is not written.
     - Fixed in the crossbar, unit bench passes (``unit-core``, 41 of 41, commit 38c4d67). The pin-level case is not yet written.
   * - R37
     - high
     - A front end answers every trigger of a burst and sends an IDL only every 10 slots (2.2 us). The hub's PHY probes one of them and delivers nothing of it, or the front end sends an RSM in its place, so two acknowledgments lie 4.4 us apart, longer than the 4.096 us acknowledgment time-out. The time-out rewinds the trigger channel, and the RSM and the copies of the triggers sent since the last acknowledgment go out ahead of the next trigger. ``trigger_burst_every_slot`` had 326 of 720 deliveries late (worst 1932 ns at f0e0c8a). At the specification's rates a trigger that meets the RSM and one copy leaves after 962 + 440 = 1402 ns.
     - A complete time-out count waits while the far end's next IDL or RTR is overdue (none for 290 lane cycles) and fires only after that set has acted on the pointers (725ac6f), or once none has arrived for 600 lane cycles. Without that limit the hung-port phase of ``make link-smoke`` failed on seed 3, because end B, answered only by RSMs, no longer timed out and took end A for hung. A trigger in every uplink slot lies outside the specification's rates, as :doc:`latency` derives, but the downstream lanes can carry it when nothing else needs a slot.
     - ``trigger_burst_every_slot`` and ``hung_front_end_port9_trigger_burst`` in ``make tb-short``, both with late deliveries on f0e0c8a. The link smoke bench cannot lose an ordered set, so no unit phase covers a probed IDL.
     - Partly fixed in the link layer. With the 600-cycle limit every delivery of ``trigger_burst_every_slot`` takes 832 ns, and ``make link-smoke`` passes seeds 1 to 3. In the hung burst 27 of 660 deliveries took up to 2812 ns, where the limit expires. Since the hung limit is 2048 lane cycles, the crossbar's rule drops port 9 there at trigger 56, and until then the other front ends' busy-releases are refused and answered with RTRs. 75 of 660 deliveries then take up to 7212 ns, and why the refusals delay the downstream triggers is not traced. Both cases stay listed misses (see ``tests/cases/known_misses.txt``).
   * - R38
     - high
     - A slow-control reply that waits for a lower port fills its port's slow-control receive queue in the link layer, because the merge takes its sources strictly in port order. The receiver refuses the next packet (d = 0, queue full), the packet behind it leaves a gap, and the hub sends an RTR for channel 2. The front end answers with an RSM and replays from the refused packet, which is refused again, so the loop repeats every round trip (about 2.2 us) while the reply waits, and each RSM takes a slot of the front end's lane ahead of everything but a trigger. ``line_rate_both_directions`` on fd1ffda refused 46 slow-control packets on six ports, and port 8 sent 13 RTRs between 1270 and 1296 us. The loop also costs time, not only slots. When the merge reaches the port, only the 16 packets in the queue are there, the refused packet comes back after one or more round trips, and the rest of the reply follows at one packet per slot. A broadcast read of 45 hub registers from the uplink with the default time-out of 100 us, every front end answering 2 us after the request reached it in the reference model, marked ports 9 to 12 missing on fa0e333 and kept 443 DATs, and one of 60 reads marked ports 6 to 12 missing with 401 DATs (``slow_control_broadcast_long``).
     - The trigger and slow-control receive regions hold 256 packets instead of 16, in the same two block RAMs (64 in 638dd97, 256 in 5d0fe71), and the merge takes a waiting reply at one packet every 3 core cycles once its turn comes. Since 4f8a202 the receiver also holds back its far end's slow-control packets, through bit 6 of D3 in every IDL and RTR, while its slow-control region holds 161 to 192 packets or more, and the merge takes any waiting source once its 512-word buffer is full, because every further DAT is dropped anyway. A reply of any length therefore waits without a refusal, up to about 159 accesses whole in its region and the rest in its far end, and a broadcast whose replies overflow the buffer no longer waits for each reply in turn (see :doc:`link` for the time of n accesses). The receiver that asked for a refused packet only once its queue had room is no longer needed and was never in the tree.
     - ``slow_control_broadcast_long`` in ``make tb-short``: broadcast reads of 45, 60 and 70 hub registers from the uplink with the default time-out, checked against the reference model. The far ends answer 2 us after the request reaches them in the reference model, which forwards a request whole, so in the testbench they answer 11 to 18 us after its TRM reached them. On fa0e333 the three merges mark ports 9 to 12, 6 to 12 and 5 to 12 missing and keep 443, 401 and 377 DATs, and the hub sends 25 to 333 RTRs per downstream port. With the 64-packet regions on fa0e333 every merge keeps 512 DATs with status bit 14 and no port missing, and the ports send 2 to 27 RTRs each (``LINKSTATS`` of ``hub_tb``). ``slow_control_broadcast_84_host`` in ``make tb-short``: the host reads 84 hub registers at 0xFFFF with the default time-out, every front end answering 0.3 to 2 us after the request's TRM. On acdfd05 (64-packet regions) port 12 is marked missing (status 0xC000, mask 0x1000), the hub refuses 3 packets at port 2 up to 48 at port 12, and far end 12 replays 191 packets after 48 RTRs and 15 time-outs.
     - Fixed in 4f8a202, shown in simulation. ``slow_control_broadcast_long`` fails on fa0e333 and passes with 638dd97's regions. ``slow_control_broadcast_84_host`` fails on acdfd05 and passes on 5d0fe71, 97a1f2d and 4f8a202 (HDR, 512 DATs and TRM with status 0x4000, mask 0, no packet refused). ``slow_control_broadcast_400_host`` in ``make tb-short`` (the host reads 400 hub registers at 0xFFFF with SLOW_CONTROL_TIMEOUT 5000, every front end answering 0.3 to 2 us after the request's TRM) fails on ecb6deb, where ports 2 to 12 refuse 25 to 286 packets and send as many RTRs and the merged TRM reaches the host only at 1111 us, and passes on 4f8a202 with no packet refused, no RTR, port 12 held and the merged HDR written 279.6 us after the host sent the request. A far end that ignores the flag makes it fail (ports 8 to 12 refuse 18 to 45 packets). ``make unit-core`` checks the merge's order before and after the buffer is full, and ``make link-smoke`` the hold between two link layers.
   * - R39
     - high
     - An IDL that acts on the transmitter in the lane cycle before a slot start hides the waiting packet from the PHY at that slot start. Every IDL whose points lie inside the window sets ``ack_event``, also when it moves no next pointer, and ``ack_event`` clears the offer register and hides the RSM (``rsm_offered``) in ``link_transmit.v``. The offer is refilled from the buffer a cycle later, so ``tx_pkt_valid`` is low for one cycle, and the PHY sends an ordered set when ``tx_pkt_valid`` is low at the slot start (``send_set`` in ``phy_tx.v``). A trigger that is already shown then leaves one slot (220 ns) later. Behind a waiting RSM, the RSM and the trigger both leave a slot later, 1182 + 220 = 1402 ns, and an RSM taken in the cycle of an acknowledgment is not kept and goes again. An idle far end sends an IDL in every slot, so while its slot phase sits at that cycle the transmitter sends no packet at all, and a stored trigger waits until the hung-trigger rule takes the port down after 8.2 us (this last step by reading). The far end's lane clock is independent of the hub's, so the phase passes through that cycle (about 80 us for each cycle of phase at 100 ppm). The rule is older than the reviewed commits. The transmitter of 6f66c8b stalls in the same way at the phase one cycle earlier.
     - Fixed as proposed in 4734705 and a56c9ae. The offer is cleared, and a buffer read is refused at the offer register, only when ``ack_use`` and ``ack_moves`` of its channel are both set (``ack_moved``), and the RSM is hidden and its take dropped only when they are set for some channel. ``ack_event`` is gone. In a56c9ae an offer that an acknowledgment moves is cleared ahead of the hold, so the load enable of the offer data keeps the terms it had before (4734705 ended seed 1 out of context on that enable at 150.51 MHz). The pipeline model has the new rule, keeps the old one as ``ACK_CLEARS_OFFER``, and asserts that a shown packet stays shown until it is taken unless a rewind acts, its channel's next pointer moves or a packet of a higher-priority channel replaces it, and that a kept RSM carries the next pointers (75f874f). The delivery offset per lane in the smoke bench's PHY stand-in came with the bench commits 4641f62 and 5f25bb0.
     - A bench of ``link_transmit`` alone (not in the tree) with a PHY that takes at the start of 28-cycle slots. An IDL that changes no point, acting 1 to 20 cycles before the slot start, delays a trigger already shown by 28 cycles at one phase (51 instead of 23 cycles from its presentation). With an RSM waiting, the RSM and the trigger go a slot later at two phases (79 instead of 51 cycles). With a full slow-control queue and an IDL in every slot, one phase of 28 carries 0 packets in 100 slots and every other phase 100. ``make link-smoke`` at 4641f62 gives the lane from end B to end A a slot phase drawn from the seed and one slot in 17 a cycle longer, so received sets act at every phase of each end's transmit slot. Its check ``r39-shown`` (a shown packet stays shown until it is taken unless a rewind acts, its channel's next pointer moves or a channel of higher priority has a packet to send) fails at 9f365cf on seeds 1 to 3 (3383, 3774 and 3485 times, first at 3420, 3556 and 7508 ns), and ``r39-trigger-slot`` (a trigger leaves at the first slot start, from the cycle its queue presents it, at which no older trigger is taken, no RSM is due, the PHY forces no set and no acknowledgment moves a next pointer) fails 27, 18 and 28 times (first at 127,564, 275,180 and 423,916 ns, each an ordered set sent at a slot start while the trigger waited). Both pass on seeds 1 to 3 at 4734705 and at a56c9ae, with 2,986 to 3,101 triggers timed per end and run. A lower channel's packet still gives way with a cycle not shown when a higher channel gets a packet to send through a buffer read (44 to 66 times per end and run), which the bench counts apart. At 4734705 and a56c9ae seed 2 fails the existing check that end A reports its hung port, because end B's own trigger stall fires first while its core takes nothing (9 of its triggers unacknowledged for 8.2 us) and takes the link down (listed as ``hung-report``). Why end A's acknowledgments did not reach end B is not traced. After the fix, the same kind of bench (not in the tree, trigger presented at phase 5 of a 28-cycle slot, an IDL at each of the 28 phases) gives at a56c9ae 22 cycles to the take at every phase with one IDL or an IDL in every slot, 50 cycles and one RSM behind an RSM at every phase, and 100 slow-control packets in 100 slots at every phase. At 4841001 it gives 50 cycles at one phase, no trigger within six slots at one phase with an IDL in every slot, none at three phases behind an RSM, and 0 packets at one phase. The pipeline model with ``ACK_CLEARS_OFFER`` stops on the new assertion after 4 steps, and pipeline-safety (333,536 states, 197 s) and pipeline-progress (115,668 states, 130 s) pass (``runs/model-2026-12-21.md``). ``make link-lint``, ``make link-smoke`` seeds 1 to 3 and the pin-level cases readout_request_error_then_trigger, slow_control_error_then_trigger, trigger_during_readout_replay, hung_front_end_port9 and twelve_ports_short pass at a56c9ae. Out of context the lane clock reaches 166.67, 173.01 and 154.11 MHz on seeds 1 to 3 (165.37, 168.46 and 166.78 at 4841001), and no worst path runs through the changed terms (``runs/link-ooc-2026-12-21.md``).
     - Fixed in a56c9ae. Shown in simulation of the transmitter alone, in the pipeline model (``old-offer-safety`` in ``make model`` stops on the old rule) and in ``make link-smoke``, whose lanes now drift in slot phase, so received sets act at every phase: ``r39-shown`` and ``r39-trigger-slot`` fail on every seed at 9f365cf and pass on seeds 1 to 3 at a56c9ae. No proof of the RTL. With the drift, seed 2 fails the older ``hung-report`` check at a56c9ae, listed in ``tb/unit/link/link_smoke_misses.txt``.
   * - R40
     - low
     - The block acknowledgment round trip of :doc:`rates` (932 ns) allows the hub's link layer 24 ns from the EOB to the ACK offered, and the far end 80 ns for its PHY receive and link layer together. The ACK is a channel 1 packet and reaches the PHY through the retransmit buffer. The EOB is taken a cycle after delivery and counted two cycles late, and the owed ACK is then chosen, stored, selected, read and offered, 10 lane cycles (80 ns) in all. The far end needs 9 lane cycles (72 ns) from the ACK delivered to its next readout packet offered, plus its PHY receive. The 8 ns that 053133a added for a set that acts a cycle later do not belong to this path, which carries no ordered set. With the chapter's own PHY rows the round trip is 1036 ns, and with the PHY figures of :doc:`latency` (48 ns receive, 40 ns transmit) it is 988 ns. Each block then costs 0.06 to 0.11 us more than the 1.03 us used for ``T_lane``, and the smallest sub-event's lane time grows from 1.91 to about 2.0 us against 3.09 us of line time, so no rate conclusion changes.
     - Recounted from the RTL of 9f365cf: 80 ns (10 lane cycles) for the hub's link layer from the EOB delivered to the ACK offered, 48 ns of PHY receive and 72 ns (9 lane cycles) of link layer at the far end, and the PHY figures of :doc:`latency` (48 ns receive, 40 ns transmit). The round trip is 48 + 80 + 220 + 40 + 220 + 48 + 72 + 220 + 40 = 988 ns, 1.088 us with 50 ns of cable each way. A block then takes 31.9 + 1.09 = 33.0 us on its lane, 31.0 MB/s of block payload (31.1), and the lane column of the sub-event table is (p + ceil(p / 8)) x 0.22 us + b x 1.088 us: 4 x 0.22 + 1.088 = 1.97 us for d = 0 (1.91), 2.19 (2.13), 4.39 (4.33), 33.2 (33.2) and 1137 x 0.22 + 8 x 1.088 = 258.8 us for d = 1000 (258.4). The smallest sub-event's lanes take 64% of its 3.09 us of line time (62%), the uplink's share per sub-event is 2.0 us each way (1.9), and the front-end allowance at the smallest size becomes 4 x 3.2 - 1.2 - 0.3 - 2.0 = 9.3 us (9.4). No rate conclusion changes.
     - A probe on ``make link-smoke`` (not in the tree) that takes the least number of lane cycles from an EOB delivered to end B to end B's ACK offered, and from the ACK delivered to end A to end A's next readout packet offered: 10 over 64 and 65 blocks, and 9 over 66 and 67, on seeds 1 and 2. A check of the same kind in the smoke bench would hold the table to the RTL. ``make link-smoke`` (check ``r40-round-trip``) takes the least lane cycles from an in-sequence EOB delivered to end B to end B showing that block's ACK, and from the ACK delivered to end A, while it waits for it with nothing of channel 1 to send, to end A showing its next readout packet, and fails when they differ from the 10 and 9 of the table. Seeds 1 to 3 give 10 and 9 over 57 to 68 blocks per count at 9f365cf and over 50 to 69 at a56c9ae. ``make link-smoke-plants`` makes the check fail with the EOB counted a cycle later and with the ACK acted on a cycle later.
     - Fixed in the rates chapter. The link layer counts are held by the smoke bench. The PHY rows are design figures and were not measured for this path.
   * - R41
     - low
     - :doc:`latency` counts each clock crossing as one source cycle to write, two destination cycles for the synchronizer and one to present, and calls that the worst case over every phase. The first synchronizer stage can miss the write by almost a whole destination period, so the word is shown at the fourth destination edge after the write edge, 3 to 4 destination periods later, in both directions. Measured on ``link_region_queue`` alone over 400 phases each, lane to core takes 50.0 to 66.7 ns from the write edge (the table allows 58 ns, and the link receive row already holds the write) and core to lane 24.0 to 32.0 ns (3 lane cycles, 24 ns, after the write cycle). The two rows are together up to 16.7 ns short. The 302 ns total still holds, but only because the crossbar takes 4 of its 5 budgeted core cycles. :doc:`link` says that a trigger is shown at the fourth ``core_clk`` edge after its write "at the earliest", which is in fact always, and ``make link-region-queue`` allows five reader periods, so it would not catch one more cycle.
     - Each crossing row of :doc:`latency` counts the fourth destination edge after the write edge: lane to core 4 core cycles (67 ns) from the write edge, whose cycle is in the link receive row, and core to lane 1 core + 4 lane cycles (49 ns) with the write cycle. The crossbar row is taken at the 4 core cycles (67 ns) it uses. The logic total stays 302 ns and the path 962 ns, 238 ns under 1.2 us (with the crossbar's fifth cycle kept, 319 ns and 979 ns, 221 ns under). :doc:`link` says that a trigger is shown at the fourth edge after the edge that writes it, 3 to 4 destination periods later, in place of "at the earliest". The region queue bench allows four reader periods.
     - A bench of ``link_region_queue`` alone (not in the tree) that writes a lone region 0 word every 37 writer cycles, with the shared output word from lane to core and with head registers from core to lane, and measures the time from the writing edge to the reader edge that shows it. ``make link-region-queue`` times every lone region 0 word from its write edge to the reader edge that shows it (the bench used to read the clock at the edge after that one) and fails above four reader periods. At 9f365cf it measures 24.0 to 32.0 ns with an 8 ns reader, 50.0 to 66.7 ns with a 16.667 ns reader and 40.0 to 53.2 ns with a 13.3 ns reader, in both forms. One more read cycle on the write pointer's crossing, planted in either form, is caught (32.0 to 40.0 ns with the 8 ns reader), as are the eight earlier plants.
     - Fixed in the latency and link chapters and the region queue bench. The crossing figures come from simulation of the region queue alone, and the release flow still adds the routed data path of each crossing.
   * - R42
     - low
     - Since fd138b2 ``core_rx_valid[0]`` and ``[2]`` can fall without a take, when a trigger is read over a shown slow-control packet or a refused packet gives way. The only consumer is ``xbar_port``. Its ``link_rx_ready`` depends on the credits and the restart hold alone, never on ``link_rx_valid`` (``xbar_port.v`` line 89), its take is the AND of both in the same cycle (line 81), and it registers the take and the data of that cycle (lines 98 and 111). A withdrawn packet is therefore never counted, and the queue reads it again from ``rd_count``, which moves only on a take. The crossbar, builder and endpoint see only the registered take pulses against credits. A refused trigger gives way to a waiting slow-control packet and is shown again a core cycle later, which delays a trigger only after a refusal, and the credits rule that out below one trigger every second cycle.
     - None needed. A consumer of these two channels must not act on a valid flag seen in an earlier cycle, which :doc:`core_units` could state at the port-end stage.
     - A bench (not in the tree) of the shared pair with the reset pair of ``link_layer`` and ``xbar_port``, writes to both regions, credits returned after random delays and stalls of 20 to 220 cycles per channel: 4000 packets per channel arrive in order, none lost or repeated, at four clock ratios, with 4132 to 7555 packets withdrawn without a take. A port end that acts on the valid flag of the cycle before fails 7401 checks.
     - Harmless, shown in simulation at 6a08ab4.
   * - R43
     - low
     - Either reset still resets both sides of every queue that shares the pair. ``core_rst_n`` or ``lane_rst_n`` clears ``lane_reset_n`` at once, which clears ``queue_lane_rst_n`` at once, which clears ``queue_core_rst_n`` at once through its synchronizer, and the core side leaves reset two core edges after the lane side, so no side leaves reset while the other holds pointers from before. After a flush the lane side now leaves reset in the cycle the flush flag falls, two lane cycles earlier than with the FIFOs' own synchronizers, and the receiver may write while the core side is still in reset. Those writes cross as ordinary writes once the core side's synchronizers are released. The transmit queue is written from the core side, which is still in reset then. As before the change, the core side's reset is asserted at any point of a ``core_clk`` cycle, so a take in that cycle may be counted by ``xbar_port`` and not by the queue, and the restart hold that follows every flush and lane reset sets the credits again.
     - None needed.
     - A bench of the shared receive pair (not in the tree) that flushes the lane side for 7 lane cycles 40 times in mid-traffic, numbers the packets of each flush anew and checks every take: no packet from before a flush after it, and each new numbering from 0 in order. It passes at four clock ratios, with 31 and 32 packets written while the core side was in reset at the two ratios with the slower core clock. A flush that resets the lane side alone fails 53 checks. The readout FIFO and the transmit queue were covered by reading only.
     - Harmless, shown in simulation for the receive pair at 6a08ab4.
   * - R44
     - low
     - The words without a reset are ``store_data``, ``direct_data``, ``offer_data``, ``shown_data`` and ``counted_data`` in ``link_transmit.v``, ``packet``, ``held_data`` and ``eob_fields`` in ``link_receive.v``, and ``head_data`` in ``link_region_queue.v``. Each is read only under a flag with a reset that is set with or after its load: ``store_valid``, ``direct`` with ``offer_valid``, ``offer_valid``, ``tx_pkt_valid``, ``counted``, ``packet_valid`` with ``open``, ``held_valid`` through ``readout_write``, ``eob_received`` and ``head_valid``. The one control use of ``packet`` is the channel of the gap test, which ``packet_valid`` and ``in_front`` gate. No register was found that is read before its first load.
     - None needed.
     - A probe on ``make link-smoke`` seed 2 (not in the tree) that fails on an unknown bit in every word that reaches the PHY, the buffer write, the block sum, a receive queue write, the EOB fields or a core-side take: 706,158 words checked and none unknown. The same probe fails at once with ``held_data`` never loaded. A four-state simulation treats an unknown condition as false, so the run supports the reading and does not prove it.
     - Harmless, by reading and in simulation at 6a08ab4.
   * - R45
     - medium
     - No fault was found in the transmitter's choice a cycle ahead. A chosen head stays until it is taken, because a region fetches only into an empty head and a channel is not chosen in the cycle it stores. A choice whose store falls in a cycle without ``link_up`` or in the flush is dropped whole (``store_now`` gates the queue take, the write pointer, the EOB and ACK loads and ``counted``), and the direct-path offer of such a trigger is never shown, because the rewind at the next link-up clears it first. A readout packet is chosen at most every third cycle, so a due EOB is seen before the next one, and the EOB fields are taken at the store, after the last count. The pipeline model checks the choice with acknowledgments, masked RTRs and time-outs in any cycle. It leaves out the link going down and the flush between choice and store, the block state (EOB and ACK insertion, count, checksum, ``block_wait``), the third channel, the three stages in which a set acts (the model acts in the cycle of the set), and the registered flags of 852cbbd and 4841001 (``pending`` as a register, ``behind``, ``ack_moves``, ``left_after_take``, ``point_at``, ``oldest_at``, ``grown`` and ``complete``), which it computes from the pointers. Its trigger check, like the smoke bench's, ends at the first cycle in which the trigger is shown, which is why neither found R39.
     - The probe's checks are in ``make link-smoke`` at both ends and in every cycle. ``r45-ack-next`` compares the next pointer that ``ack_next`` leaves on every acknowledgment, and on every channel that an accepted RTR frees, with the point or the pointer after the take, whichever lies further from the oldest. ``r45-ack-moves`` requires ``ack_moves`` on every acknowledgment that moves a next pointer. ``r45-left-after-take`` compares ``left_after_take`` with the compare of the next pointer's successor and the write pointer in every cycle after which the next pointer held. The model's configuration with link loss and a readout channel with its block state is not written.
     - ``make link-smoke`` passes seeds 4, 5 and 6 at 6a08ab4 (run for this review, besides the recorded seeds 1 to 3). A probe on seed 3 (not in the tree) compares, in every cycle in which an acknowledgment or the freed part of an RTR acts, the next pointer that ``ack_next`` leaves with the point or the pointer after the take, and checks that ``ack_moves`` marks every move: 11,263 results and none wrong, but only 5 that moved a next pointer. A ``behind`` flag that never sets fails 8 times. ``make link-smoke`` seeds 1 to 3 pass the three checks at 9f365cf and at a56c9ae, with 5,536 to 7,500 acknowledgment results checked per end and run, 1 to 9 of them moving a next pointer. ``make link-smoke-plants`` makes each fail on seed 1: ``ack_next`` that ignores ``behind`` (first at 394 us), ``ack_moves`` without the early compare (at 2154 us) and ``left_after_take`` that ignores a store in the cycle before (at 2.7 us).
     - Open, as a gap in the model's coverage. The bench checks are in, shown in simulation with few moving acknowledgments per run, no proof.
   * - R46
     - medium
     - End B's core stops taking packets while its lane stays up (the hung-core phase of ``make link-smoke``, seed 2 at a56c9ae). End B refuses end A's trigger at its full queue and sends an RTR for the gap behind it about every five slots. End A answers each with an RSM and marks the next IDL urgent, but the PHY sends an urgent set only ahead of a packet that is not a trigger, and behind every RSM end A has its replayed triggers to send. End A sent no IDL from 2165.1 us until it left at 2174.6 us, so end B's triggers, which end A took, were never acknowledged. End B's own trigger stall fired 704 ns before end A's would have, end B took the link down, and end A left on end B's STU without reporting a hung port. :doc:`link` gives the urgent IDL after an RSM exactly so that a far end sending a stream of RTRs is acknowledged. The loop is older than R39: at 9f365cf end A sent no IDL for 5.8 us of it on seed 2, and one IDL then restarted end B's count, so which end fired first depended on the slot phase.
     - After an RSM that follows a rewind of the trigger channel with packets in flight, the transmitter hides a replayed trigger from the PHY for 31 lane cycles from the RSM's take, more than one slot and less than two, so the IDL takes the next slot and the replay the slot after (ac7ee0a). A trigger sent for the first time is never held back, so a trigger behind an RSM still leaves after 1182 ns. A trigger queued behind a replay waits one slot more.
     - ``make link-smoke``, check ``hung-ack`` (e73c33e): while both ends are up in the hung-core phase, end B's oldest trigger must wait less than 512 lane cycles. It waits 839, 1023 and 867 cycles on seeds 1 to 3 at a56c9ae, 834, 727 and 446 at 9f365cf, and 279, 251 and 300 with the fix. ``hung-report`` fails on seed 2 at a56c9ae and passes on seeds 1 to 6 with the fix. ``make link-smoke-plants`` removes the hidden slot (``hung-ack`` fails on seed 1) and opens it after every RSM (``r39-trigger-slot`` fails at 3891 us on seed 1 at 977b4e1, 278 us before its watch allowed the offer refill after an acknowledgment). The pin-level cases readout_request_error_then_trigger, slow_control_error_then_trigger, trigger_during_readout_replay, hung_front_end_port9 and twelve_ports_short pass with the fix (``runs/link-ooc-2026-12-21.md``).
     - Fixed in ac7ee0a, shown in simulation. The pipeline model does not contain the hidden slot, and the window's fit to the slot length (27 or 28 lane cycles) is by reading. :doc:`link` does not yet describe the rule.
   * - R47
     - low
     - The trigger fan-out (``xbar_fanout`` with WAIT_ALL 0, since be56837) reports a lost packet only for a port that the new packet goes to. A live port outside ``in_ports`` keeps its pending bit while the shared register is overwritten, so it loses its own packet without a ``port_overflow`` report and then takes the new packet, which was not addressed to it. The crossbar gives the trigger fan-out ``in_ports`` 0x1FFE, which covers every live port, so this cannot happen as the crossbar is wired. It would on any never-waiting fan-out given a narrower port set.
     - None needed as wired. A fan-out that never waits must be given a port set that covers every live port, or must end every pending bit at each load and report each port that had not taken its packet. :doc:`core_units` could state the restriction at the fan-out.
     - A bench of ``xbar_fanout`` (not in the tree) with port ends that behave as ``xbar_port``: a trigger to every port while port 8's link layer has no room, then one addressed to ports 1 to 4 only. Port 8 takes the second packet, loses the first and is not reported. The same bench shows that triggers in two consecutive cycles of every four, the highest rate of the uplink's input queue, lose nothing at port ends whose link layer has room, and that two cycles without room lose one trigger with one report.
     - Fixed in the fan-out: at each load every live port that has not taken its packet loses it, is reported in ``port_overflow`` and keeps its bit only if the new packet addresses it. ``make core-fanout`` has a case with port 8 left out of the second trigger, and its plant ``unaddressed-port-keeps-bit`` is caught. The crossbar's behaviour does not change, because its port set covers every live port.
   * - R48
     - low
     - Since c6a3af5 the transmitter's window check compares the write pointer and its successor with ``oldest ^ WINDOW`` on six bits. This equals the compare it replaced (fewer than WINDOW - 1 packets stored) only for WINDOW = 32, where the XOR on bit 5 adds 32 modulo 64, and only while at most 32 packets are stored. Over all 65,536 pairs of 8-bit pointers with no more than WINDOW stored, 256 to 512 pairs give a different result for a WINDOW of 16, 24, 40 or 48, and none for 32. WINDOW is a parameter of ``link_transmit`` with no check on its value. With more than 32 packets stored, which no run has shown, the new check gives room again at 33 to 62, so the channel's 64-entry region of the retransmit buffer would be overwritten where the old compare stopped.
     - None needed at WINDOW = 32, the only value used. An elaboration check that stops on any other WINDOW, or an addition in place of the XOR, would keep a later change of the window from breaking the check without notice. The bound of 32 stored packets is held in every cycle by the look-ahead watch of ``make link-smoke``.
     - A bench (not in the tree) of both window checks over every pointer pair for windows 16 to 48. A lockstep bench (not in the tree) that drives ``link_transmit`` of c6a3af5 and of its parent with the same random inputs: with WINDOW 16 the room flags and ``queue_ready`` differ from cycle 91 on seed 4, and with WINDOW 32 they agree on every output and pointer over 1.5 million cycles on seven seeds.
     - Open, not reachable at WINDOW = 32.
   * - R49
     - medium
     - A transfer toward a far end can be cut by the hub: the uplink drops in the middle of its request, or a port leaves the masks while the fan-out forwards a transfer that its link layer has partly stored. The plan gives the hub no way to end such a transfer, so a far end on a kept session received an HDR with no TRM, and a lost uplink held the slow-control path until its next TRM.
     - The hub ends a transfer that it cuts with a TRM of its own (source 0x0000, the transfer's number, status bit 15, checksum 0, see :doc:`formats`), sent by the crossbar to the endpoint and the request's ports when the uplink drops, and queued by a port's port-end stage behind what it holds when the port leaves (0c6eeba). A far end answers a cut request as usual, and the hub discards that answer if the port has left the merge.
     - ``make core-drop`` (seven cases and eight plants) and ``make core-review`` (21 cases, 26 plants). The reference model does not predict the closing TRM, so no pin-level case checks it.
     - Fixed, shown in simulation at the crossbar's ports. ``restart-sweep-control`` in ``make core-review`` is a listed miss: a packet that the crossbar offers to a port in the cycles before it sees the port's restart passes into the new session (:doc:`core_units`, Known limits).
   * - R50
     - high
     - Two front ends (ports 4 and 8) stream readout toward the hub, and every 42 to 46 us the uplink sends two triggers 0.5 to 2 us apart. The copies of both triggers to those ports are damaged on their first transmission and on their first two replays. With two triggers stored, the hung count of 97a1f2d restarted on no time-out, because a later trigger was taken to show a working far end the gap. Here every copy of both is lost, so only the time-outs recover them, each round adds about 850 lane cycles, and the third round takes a healthy port down 17.5 us after the first trigger and holds it down for 100 us.
     - Every trigger time-out restarts the count (7f68302, R52), and so does an RTR that rewinds the trigger channel to its unmoved oldest trigger (0ba85b8, R54). From 4f8a202 to 1a9145d the count restarted on a time-out only when no trigger had been sent for the first time in its interval, which R52 showed to be wrong.
     - ``two_damaged_triggers_loaded`` in ``make tb-short`` (16 pairs of triggers, each copy to ports 4 and 8 damaged three times, no port may go down, exactly 48 time-out RSMs per port besides the two at start-up). It fails on ecb6deb, where port 8 goes down 17.1 us after the first trigger and port 4 at 168.6 us, and passes on 4f8a202 with triggers to those ports in 12.9 to 16.2 us and every other port in 832 ns. ``make link-smoke`` phase ``trigger-pair-replays``, with a plant of the old rule in ``make link-smoke-plants``. ``hung_front_end_port9``, ``damaged_trigger_three_times`` and ``damaged_trigger_loaded_front_ends`` pass on 4f8a202.
     - Fixed in 4f8a202, shown in simulation.
   * - R51
     - medium
     - The 256-packet receive regions of 97a1f2d widened the region compare behind the receive pair's write by two bits, and the whole chip's lane clocks fell to 104.19 and 108.33 MHz at best, against 108.01 and 110.36 MHz for 690a3e0. On two seeds the worst left-lane path ran from the PHY's packet register through the receiver's sequence compare to that write (12 to 13 logic steps).
     - The receiver registers its sequence compares, type decode and EOB checks from the PHY's packet register in the cycle before the valid flag, which the packet register holds from its last payload symbol on, so the path to the queue write holds no compare and no cycle is added (4f8a202). The core-side lock synchronizer is fed from a copy of the lock flag.
     - ``packet-settled`` in ``make link-smoke`` and ``make phy-smoke`` (the packet register unchanged in the cycle before its valid flag, each with a planted fault). ``make pnr-seeds`` on 4f8a202 (``runs/pnr-2026-12-22d.md``).
     - Fixed as asked: seeds 2, 5 and 10 reach 108.33, 103.99 and 108.92 MHz on lane_clk[0] and 113.47, 110.33 and 113.80 MHz on lane_clk[1]. The lane clocks still miss 125 MHz (README known issue 1).
   * - R52
     - high
     - Two loaded front ends (ports 3 and 10) send an ordered set only every 9 or 10 slots, and the uplink sends rounds of four triggers 3.6 to 4.4 us apart. The first copy of each trigger and its first two replays are damaged toward both ports. The hung count of 4f8a202 restarted on a time-out only when no trigger had been sent for the first time in its interval, on the premise that a new trigger shows a working far end the gap. Here the new triggers' copies are damaged too, the far end sees no gap, and the count runs from the first store through three time-outs to 2048 cycles before the acknowledgment of the whole copies arrives, so a healthy port is dropped 16.4 to 17.5 us after the first trigger of a round and held down for 100 us. The same rule also dropped at the sixteenth time-out, which can come before the acknowledgment of a sixteenth copy that arrived whole.
     - On the trigger channel alone a working far end whose every copy is damaged looks exactly like one that takes nothing and asks for nothing. Every trigger time-out therefore restarts the count, and the link goes down at the seventeenth time-out without a move, since two time-outs take at least 1080 cycles and the acknowledgment of a whole copy comes within 893 cycles of its time-out (7f68302, :doc:`link`, Hung far end). A far end that acknowledges nothing and sends no RTR is now dropped at the seventeenth time-out, 73.4 to 123.0 us after its oldest trigger, also while triggers follow. A far end that refuses triggers with RTRs is dropped at its seventeenth RTR since R54.
     - ``damaged_trigger_rounds_loaded`` in ``make tb-short``, which fails on 1a9145d (ports 3 and 10 down 16.94 us after the first trigger of round 3) and passes on 7f68302 (350 of 350, five time-outs a round, no RTR, ``runs/hung-rounds-2026-12-24.md``). ``make link-smoke`` phases ``trigger-rounds``, ``trigger-fifteen-copies``, ``silent-far-end`` and ``trigger-tries``, with plants of the old restart rule and of the drop at the sixteenth and fifteenth time-outs in ``make link-smoke-plants``. ``hung_front_end_port9`` now keeps its front end hung until 150 us and passes on 7f68302 with port 9 down 78.7 us after its first unanswered trigger.
     - Fixed in 7f68302, shown in simulation. No bench produces a sixteenth time-out before the acknowledgment of a whole sixteenth copy, because the smoke bench's time-out phases have no cable delay and its stand-in probes no set, so the seventeenth-time-out limit rests on the derivation. The RTR rounds of a damaged trigger whose follower arrives whole, which dropped a working far end at its ninth to eleventh damaged copy in a probe (``runs/hung-rounds-2026-12-24.md``), are R54.
   * - R53
     - high
     - A loaded front end (port 5) sends 8 packets between ordered sets, and a busy-release that waits as a set comes due takes that set's slot, so its sets come 9 or 10 slots apart. After a valid set the hub's PHY probes the next IDL, and the IDL after that, 10 slots later, arrives with its second copy damaged by one flipped bit. The lock timer of ab671c5 ran out 750 lane cycles after the valid set, while the three intervals of 9, 10 and 9 slots take 770 cycles, so ``rx_locked`` fell about 22 cycles before the next set would have counted and a healthy port went down. The PHY chapter's bound counted 9-slot intervals only.
     - The lock timeout is 850 lane cycles (6.8 us), above three set intervals of 10 slots (825 cycles), so two unusable sets in a row, one of them probed, keep the lock in any order of 9- and 10-slot intervals (0ba85b8). A lost lane is detected at most 853 cycles (6.82 us) after its last valid set, which leaves 3.18 us of the 10 us to the link layer and the crossbar (:doc:`phy`, Lock and lock loss).
     - ``make phy-smoke``, phase of a probed and a damaged set: at full load the three sets after a valid set S0 come 9, 10 and 9 slots apart (and 10, 9 and 9, 9, 9 and 10, and 10, 10 and 10), a trigger taking the due set's slot in each 10-slot interval, the receiving PHY probes the first, and one bit of the second copy of the second is flipped. The third must count with the lock kept. With ``LOCK_TIMEOUT`` 750, as in ab671c5, ``rx_locked`` falls 753 cycles after S0 counted in all four runs on seeds 7, 11 and 23, and ``make phy-mutants`` plants that value. ``noisy_dead_lane``, ``lane_drop_resume``, ``ordered_set_errors`` and ``code_error_runs`` in ``make tb-short``.
     - Fixed in 0ba85b8, shown in simulation. The third set counts 770 cycles after S0 (825 with three 10-slot intervals) on seeds 1 to 40. The four pin-level cases pass on 0ba85b8, and noise takes ports 4 and 6 down 1.92 and 5.47 us after it starts. No pin-level case damages the set after one that the hub probes, because the far end cannot tell which set the hub will probe.
   * - R54
     - high
     - Two loaded front ends (ports 3 and 10) send 8 packets between sets. The copies of trigger 3f0e toward both ports are damaged on their first send and their next 11 replays, while trigger 3f0f, sent 0.94 us later, arrives whole every time. Each whole 3f0f shows the far end the gap, and its RTR rewinds the trigger channel and restarts its time-out, so an RTR comes every 1.32 us and no time-out fires. The hung count of ab671c5 restarted only on a move or a time-out, so it ran 2048 lane cycles from the store of 3f0e, and the hub dropped port 10 (its STU reached the far end at 73.44 us, before the 13th copy) and port 3 with it. With 700 ns of cable each way five damaged copies were enough: RTRs 2.86 us apart, the sixth copy of trigger 59a8 taken whole at 74.62 us and the STU at 75.94 us.
     - Each damaged copy is recovered by one try, a time-out when no later trigger shows the gap and an RTR when one does. An accepted RTR that rewinds the trigger channel to its unmoved oldest trigger therefore restarts the count and counts as a try, as a time-out does, and the link goes down at the seventeenth try without a move (0ba85b8, :doc:`link`, Hung far end). An RTR round takes at most 397 lane cycles with 700 ns of cable each way, so the rounds cost no time-out, and a trigger damaged up to 15 times in a row keeps its port whether time-outs or RTR rounds bring the replays. A front end that refuses triggers with RTRs (R34) is now dropped at its seventeenth RTR.
     - ``make link-smoke`` phases ``rtr-rounds`` (12 copies discarded while the trigger behind arrives whole, exactly one RTR and no time-out a round), ``rtr-rounds-cable`` (5 copies, 704 ns of cable each way), ``rtr-fifteen-copies`` (15 copies without and with the cable), ``rtr-tries`` (16 copies keep the port, and 17 drop it within a slot of the seventeenth RTR) and ``rtr-every-slot`` (an RTR in every slot, which the 2048-cycle limit drops). ``make link-smoke-plants`` plants the tries of ab671c5, every accepted RTR counted as a try, an RTR counted that moves no pointer back or names only the readout channel, RTRs that restart the count without a try or count without a restart, drops at the fifteenth and sixteenth try, and a count that ends at 1024 cycles.
     - Fixed in 0ba85b8, shown in simulation. With ab671c5's ``link_transmit.v`` end A goes down 16.2 to 16.4 us after the first copy in ``rtr-rounds`` and ``rtr-rounds-cable`` (seed 1, and seeds 2 to 4 in a copy of the bench, not in the tree, that runs these phases alone), and all five phases pass on seeds 1 to 5 with 0ba85b8, with rounds of 1.34 to 1.58 us, or 2.69 to 2.92 us with the cable. No phase damages or probes an RTR during the rounds, so a round that ends in a time-out is not run.
   * - R55
     - high
     - The committed layout of 7f68302 (seed 2) missed the SDRAM clock at 98.23 MHz. Its worst path started at the reset synchronizer that the trace unit's request and reply FIFOs share in the SDRAM domain, placed at column 65, row 49, and ran through the reply FIFO's ``wr_ready``, the AND of that synchronizer's output and the registered room flag, into the request take and the trace settings' enable at column 118, row 5 (10.18 ns, a 4.57 ns net across the die). Nothing kept that net short, so a change elsewhere in the RTL moved it.
     - ``wr_ready`` of ``lib_fifo_dc`` is the registered room flag alone, cleared by the reset and set at the first write-clock edge after the synchronizer releases, so no reset synchronizer output reaches a FIFO handshake through logic, in this FIFO or any other (0ba85b8, :doc:`units`). The committed seed is 10, which meets every clock but the lane clocks with lane figures above those of 4f8a202's committed seed.
     - ``make test-lib`` synthesizes the FIFO in both storage styles and checks that ``wr_ready`` and ``rd_valid`` come straight from flip-flops, and fails on the ready of ab671c5. ``gbe-reset-first-plants`` plants a room flag reset to 1, which ``tx-held-builder`` catches. ``make pnr-seeds`` on 0ba85b8 (``runs/pnr-2026-12-26.md``).
     - Fixed in 0ba85b8. The SDRAM clock meets on seeds 5, 10, 11, 12 and 13 at 114.39 to 117.26 MHz, its worst path now inside the trace unit's record merge, with no hold violation and every crossing group within its bound. The lane clocks still miss 125 MHz (110.67 and 114.55 MHz on seed 10).
   * - R56
     - medium
     - A loaded far end whose own trigger-channel packet takes the slot of a due set sends its sets 10 slots apart. A packet that reaches it just after its PHY took a set waits almost 10 slots (2200 ns) for the set that acknowledges it, where the link chapter's longest acknowledgment round trip allowed 9 slots (1980 ns) and so covered cables of 700 ns each way. The round trip is 2848 ns plus twice the cable, so behind more than 624 ns each way the 512-cycle time-out can fire before the acknowledgment of a packet that the far end took whole. It then sends an RSM and replays packets that the far end discards, a trigger behind them waits for the RSM and the replays, and the time-out is one try of the hung count until the acknowledgment arrives.
     - Not fixed. The link chapter now gives the 10-slot wait and the 624 ns that the time-out covers. A time-out of about 544 lane cycles would cover 700 ns, and a cable limit of 620 ns would keep the time-out. Either changes derived figures of the hung count, the latency chapter and the reference model, and the first also the layout, so neither is made. The testbench and the reference model still accept cables of up to 700 ns.
     - ``make link-ack-cable``: 120 lone triggers behind 704 ns of cable each way while the far end's sets come 10 slots apart, and a copy whose far end sends nothing, which ``ack-cable-load`` must catch.
     - Open, listed miss ``ack-cable-timeout`` of ``make link-ack-cable``: 12, 10 and 10 of 120 triggers time out up to 5 lane cycles before the acknowledgment of their whole copy on seeds 1 to 3, none at 680 ns or with the far end's sets 9 slots apart (RTL of b2b559c, :doc:`link`, Acknowledgment behind a long cable).
