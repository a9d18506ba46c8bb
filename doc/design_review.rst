Design review
=============

Before any design work the plan of the hub was reviewed by reviewers who had no part in it. They were given only the requirements and the plan, worked concrete cases through it step by step (rates, buffer depths, clock crossings, resources and pins), recomputed its budgets, and reported only faults that they could show with a failing case. Each fault was fixed in the plan, and rows R1 to R11 below come from that review.

Rows from R12 onwards are further failing cases, and changes to the plan found while this specification was written. They have not yet had an independent review of their own. Later work that changes the architecture is reviewed in the same way.

No test named in the table exists yet, apart from the lane PHY smoke-bench cases of R29. The Murphi message model of the link (``model/link_message.m``) is written, but no run of it is recorded.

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
     - Pin-to-pin trigger latency in the top-level testbench under full readout load, including a readout packet that starts on a right-side port one lane cycle before the trigger is ready. Routed-delay bound of the same path in the release flow.
     - test not yet written
   * - R2
     - high
     - With one sequence space per lane, a retransmit request on a downstream lane makes a new trigger wait behind the whole readout replay, up to 32 x 220 ns = 7 us.
     - A sequence space and retransmit window per channel. The retransmit request names the next expected packet of every channel, and the replay obeys channel priority.
     - Trigger latency while a readout replay runs on the same downstream lane. Murphi message model.
     - model written, not yet run. Testbench case not yet written.
   * - R3
     - high
     - A retransmit request or resend marker hit by a bit error is lost, the transmitter fills its window and idles, and the link never recovers while it stays up. A corrupted acknowledgment frees packets that the far end never received.
     - Ordered-set data sent twice, the second copy inverted, and ignored when the copies disagree. Requests repeated every round trip while the receiver drops. Replay on acknowledgment time-out. Acknowledgments outside the window ignored.
     - Testbench cases with errors injected into each ordered-set type. Murphi message model with loss and corruption of every message.
     - model written, not yet run. Testbench cases not yet written.
   * - R4
     - high
     - A front end that is power-cycled comes back with its counters at zero. Go-back-N from the old point resends stale triggers or asks for packets that no longer exist, so the port never rejoins and holds every merge until its time-out.
     - Start-up exchange with session numbers. A kept session resumes without loss. A new session clears both ends and flags the lost transfer. A port rejoins only between merges.
     - Testbench: a lane dropped in mid-block and resumed (no block lost), and a far end power-cycled in mid-block (flagged, other ports undisturbed, dropped within 10 us). Murphi message model with a restart.
     - model written, not yet run. Testbench cases not yet written.
   * - R5
     - high
     - A core reset clears the write pointer of a dual-clock FIFO asynchronously, several Gray bits change at once, and the lane side reads 6 or 23 entries of stale data as triggers.
     - Reset handshake on every dual-clock FIFO. Both pointers clear, and each side stays not-ready until it has seen the other side's reset end. A core reset restarts every link.
     - Each domain reset alone in mid-traffic, and an access in the first cycle after each reset ends.
     - test not yet written
   * - R6
     - high
     - Only the idle set carried a comma. A 1 KB block at line rate runs 28.4 us without one, so a lock-loss rule on commas drops a healthy port during every block.
     - Every ordered set begins with a comma, and every transmitter sends an ordered set after at most eight packets. The lock-loss time is more than twice the longest interval between sets.
     - Testbench: 100 back-to-back blocks with no downstream traffic and no lock loss.
     - test not yet written
   * - R7
     - high
     - An ACK sent as soon as an EOB is accepted lets a two-block queue acknowledge blocks A and B under Ethernet back-pressure, and block C then arrives with no room.
     - ACK only when room for one more whole block remains after the EOB.
     - Sustained back-pressure with full readout queues, checked for no loss and no refused packet.
     - test not yet written
   * - R8
     - high
     - With the builder reading ports in order and two-block queues, the port being read refills at one lane's rate, and twelve ports of 4 KB give about 60 MB/s against the 100 MB/s target.
     - Four blocks of readout queue per downstream port, and the block rotation of R14. The specification states the sub-event sizes for which 100 MB/s holds.
     - Full-length Verilator rate run at twelve ports of 4 KB and at the largest sub-event.
     - test not yet written
   * - R9
     - medium
     - A sub-event over 65,507 bytes does not fit one UDP datagram, and a port that drops after the header went out cannot be flagged in it.
     - Each sub-event goes out as datagrams of one frame each with a fragment header. The trailer in the last datagram carries the length and the missing-port and late flags.
     - Testbench: a sub-event over 66 KB, and a port dropped in mid-transfer.
     - test not yet written
   * - R10
     - medium
     - Each side stamped trace records from its own counter, started at its own reset release, so records from the two sides could not be ordered.
     - One timestamp counter in the left lane clock, passed to the right side in Gray code. The specification gives the cross-side uncertainty and the effect of a side reset (see :doc:`trace`).
     - Trace testbench with one port on each side and a known arrival order.
     - test not yet written
   * - R11
     - medium
     - nextpnr treats every clock as unrelated and only reports the delay of a crossing, so a Gray pointer bus with 9 ns of skew into an 8 ns clock would pass.
     - A release-flow check reads the detailed timing report and fails on a listed crossing over its bound or on an unlisted crossing. Synchronizers are placed next to their destination.
     - The crossing check on every release place-and-route, seen to fail once on a planted skewed crossing.
     - test not yet written
   * - R12
     - high
     - A port that was dropped or timed out during request n answers late, while the merge of request n+1 is open. Without numbers the merge takes that reply as the answer to n+1, and the real answer then counts twice.
     - Every request and reply carries the request's number, and a merge discards and counts any reply with a different number.
     - Testbench: a far end that answers after the time-out, checked that the next merged reply holds that port's correct answer and that the discard count rises.
     - test not yet written
   * - R13
     - high
     - A bit error in an uplink readout packet makes a receiver that drops everything until the resend marker also discard the intact trigger behind it. The trigger then waits a retransmit round trip and misses the 1.2 us bound.
     - A sequence number per channel in every header. Packets of other channels that arrive in order are accepted at once, and only the channel of the lost packet waits for its replay.
     - Trigger latency with an error injected into the uplink readout packet directly ahead of a trigger. Murphi message model.
     - model written, not yet run. Testbench case not yet written.
   * - R14
     - high
     - Reading the ports one after another cannot sustain 100 MB/s once fragments exceed about 6 KB. At twelve ports of 8 KB with four-block queues, 4 KB of each fragment waits in the queue and the rest arrives at 31.1 MB/s, which gives about 62 MB/s.
     - Block rotation. The builder takes one block from each port in turn, so all queues refill in parallel (see :doc:`rates`).
     - Full-length rate run at twelve ports of 4 KB, of 8 KB, and at the largest sub-event.
     - test not yet written
   * - R15
     - high
     - A lane that receives noise after its far end lost power can stay in the merge beyond 10 us. Random data shows the comma pattern often (about 1 in 64 aligned words), and only about 1 in 4 random 10-bit words is a code error, so 16 code errors in sequence almost never occur.
     - The loss timer restarts only on a complete ordered set whose inverted copy matches, and it runs for 6 us.
     - Testbench: a far end that stops and drives random bits, checked for removal from every merge within 10 us.
     - test not yet written
   * - R16
     - high
     - With the trigger allowed to take a due ordered set's slot, valid ordered sets can be ten slots (2.2 us) apart. One corrupted set then leaves 4.4 us without a valid set, and a 4 us loss time drops a healthy port.
     - A loss time of 6 us, more than two of the longest intervals between sets.
     - Testbench: at full readout load, corrupt one ordered set directly after a trigger took a set's slot, and check that the lane stays locked.
     - test not yet written
   * - R17
     - medium
     - Ordered sets fill an 11-symbol slot like packets, so at full load only 8 of 9 slots carry a packet. The 4.4 M packets/s per lane and 53 M/s into the core first assumed were too high.
     - Rates recomputed as 4.04 M packets/s and 32.3 MB/s per lane, and 48.5 M/s or 81% of the 60 MHz core cycles (see :doc:`rates`). The core clock stays at 60 MHz.
     - Full-length rate run with every lane at line rate, packets per lane compared with 4.04 M/s.
     - test not yet written
   * - R18
     - low
     - A short ordered set would have left no room for a fourth channel's sequence number, so the later channel would have needed a new wire format.
     - The 11-symbol ordered set carries a type and four data bytes, each twice. Field D3 is reserved for channel 3 and sent as zero (see :doc:`fourth_channel`).
     - Testbench check that D3 is sent as zero and ignored on receive. Synthesis comparison when the fourth channel is built.
     - test not yet written
   * - R19
     - high
     - The uplink readout queue of 16 packets can never have room for a whole 128-packet block after an EOB, so the hub never acknowledges the first readout request's block, and every later request waits for ever.
     - Uplink readout queue of 256 packets (two blocks).
     - Testbench: a run with more readout requests than one block's acknowledgment covers.
     - test not yet written
   * - R20
     - medium
     - The readout request's HDR had its length field set to zero, while the builder takes the readout type from HDR bits 31:24, so every sub-event header would carry type zero.
     - The readout request carries the readout type in bits 31:24 in place of the length, as the trigger does.
     - Reference-model check of the readout type in every sub-event header.
     - test not yet written
   * - R21
     - low
     - A line limit of 119.6 MB/s counts the 8-byte fragment header as sub-event data.
     - 1464 bytes of sub-event data per 1538 bytes on the wire give 119.0 MB/s. The 100 MB/s target needs 84% of the line either way.
     - Rate run reporting UDP payload and sub-event data separately.
     - test not yet written
   * - R22
     - low
     - A trace rate of 218 MB/s assumes a packet in every slot of three lanes, which the ordered-set rule does not allow.
     - 194 MB/s at full load, with 218 MB/s kept as the upper bound. Both fit the 280 MB/s sizing of the SDRAM.
     - Trace run with three ports at full load and no lost record.
     - test not yet written
   * - R23
     - medium
     - A trigger that arrives while the previous busy-release merge is open would have its replies discarded as carrying the wrong number, and its own merge would then time out.
     - Up to four busy-release merges wait in order. Replies for a waiting merge are held at their port until it opens.
     - Testbench: two triggers closer together than the front ends' busy-release time.
     - test not yet written
   * - R24
     - medium
     - A readout request forwarded while the previous sub-event is open lets front ends send data for the newer trigger, which the builder would treat as late data.
     - The hub forwards the next readout request only after the open sub-event is closed.
     - Testbench: readout requests sent back to back from the uplink.
     - test not yet written
   * - R25
     - medium
     - Each sub-event costs about 26 us beyond its line time, for the request's trip and for the first block, which arrives at lane rate. 100 MB/s is therefore reached only from sub-events of about 16 KB, with front ends that answer at once.
     - No fix in this revision. Overlapping sub-events would need the next readout request before the open sub-event closes, which R24 forbids. The range is stated in :doc:`rates`.
     - Rate run at twelve ports of 4 KB (112 MB/s expected) and at a sub-event below 16 KB.
     - open
   * - R26
     - low
     - In a tree of hubs with equal merge time-outs, an upper hub times out a whole subtree at the moment the hub below times out one slow front end.
     - No hardware fix. Each hub's time-outs are set longer than those below it (see :doc:`overview`).
     - None in the one-hub testbench, because it is a configuration rule.
     - no test
   * - R27
     - medium
     - A reset of the core or Ethernet domain in the middle of a sub-event loses the words in the event FIFO, so a sub-event leaves without its last datagram.
     - The Ethernet port skips to the next sub-event and starts it with a new datagram. The event builder sees the incomplete sub-event by its missing last fragment.
     - Testbench: each of the two resets during a sub-event, checked that the next sub-event is whole.
     - test not yet written
   * - R28
     - medium
     - A left lane reset restarts the time base, and the Gray count then jumps in many bits at once, so the right side could take a torn timestamp.
     - The right side ignores the count from the start of the left reset until four cycles after its end, and flags the records concerned.
     - Trace testbench with a left lane reset during capture.
     - test not yet written
   * - R29
     - medium
     - The receiver aligns its symbols and slots to every comma while it is locked. A bit error that forms a comma inside a readout packet moves the slot boundary until the next ordered set, up to nine slots, and a trigger in those slots is discarded and waits a retransmit round trip, beyond the 1.2 us bound.
     - A locked receiver keeps its slot alignment. A comma away from the slot start discards only the slot it falls in (``rx_error``). The receiver realigns at a comma that repeats at the same new position with no comma at the slot start in between, or at the first such comma after 440 cycles (3.5 us) without a valid ordered set, which keeps a slip just after a probed set inside the 6 us lock timeout (see :doc:`phy`). The wire rule in :doc:`formats` says so. The change has not had an independent review. A false comma after 3.5 us without a valid set still moves the slots (see :doc:`latency`).
     - Lane PHY smoke bench (``make phy-smoke``): a comma formed by one flipped bit in the readout packet directly ahead of a trigger, at and away from a symbol boundary, where the trigger must arrive one slot after the error, and line slips of 3 and 40 bits at full load (once while a probe is armed) and 3 bits on an idle lane, which must realign within the lock timeout. Six planted faults in ``make phy-mutants``. Trigger latency with such an error in the top-level testbench.
     - PHY fixed and tested in its smoke bench. Top-level test not yet written.
