Unit testbenches
================

The unit testbenches in ``tests/unit`` check the library cells, the core-clock units and the gigabit port against this specification. They were written from the chapters on formats, units, clocks and resets, core units, registers, operation, latency and the gigabit port, and they take only the port lists and parameters from the RTL. Every expected value is computed in the testbench from the specification. The designers' smoke testbenches in ``tb/unit`` are separate and are not replaced by these.

Each testbench runs in Icarus Verilog (``iverilog -g2012``) on the chip-view library cells in ``rtl/core/lib``, prints every case as it runs and ends with a line ``N passed, M failed``. The runner ``tests/unit/run_bench.sh`` repeats that line under the target's name and exits non-zero when a case fails, when the summary line is missing or when the simulator stops with an error. A missing source file stops the compile, so it fails the target and is never skipped.

Running
-------

``make unit-tests`` runs every testbench, even after one has failed, and fails if any did. It takes under a minute. You can run one testbench alone with ``make unit-fifo``, ``make unit-cells``, ``make unit-core`` or ``make unit-gbe``. Logs are written to ``build/unit``.

``make unit-planted`` checks that the testbenches catch real faults. For each row of ``tests/unit/plants.tsv`` it copies ``rtl/core`` to ``build/unit/planted/<name>``, replaces one line in the copy, runs the row's target on the copy and requires a case that passes on the clean design to fail. The design files are never edited. It takes about three and a half minutes. Both targets are in ``CI_TARGETS``.

``make core-units-plants`` (in CI, about two minutes) runs only the drop and reset cases and the full-buffer merge cases of ``core_units_tb.v``, through the plusarg ``+drop_and_reset_only``, and then runs them on six planted faults in copies of the busy-release merge, the slow-control merge, the skid buffer and the port-end stage. It fails unless every fault fails a case, and a fault whose row names a case must fail that case. The sixth fault takes the lowest waiting source even when the buffer is full, and must fail the check that ports 2 to 4 finish before port 1 ends.

Five cases fill the 512-word slow-control merge buffer from the endpoint's reply to 200 register reads and from ports 1 to 4. They check that the merged reply holds the first 512 DATs in source order, with the HDR length, status, bit 14, missing mask and SLOW_CONTROL_OVERFLOWS that strict order gives. No later port is taken before the buffer is full, and once it is full ports 2 to 4 are taken whole while port 1 still sends one packet every 40 cycles, so the merged HDR leaves within 24 cycles of port 1's TRM. After the buffer is full, a transfer with another number is discarded and counted once and its TRM finishes nothing, and a port that never sends its TRM is the only one missing at SLOW_CONTROL_TIMEOUT. Order is judged at the crossbar's queues, because each port-end stage takes up to two packets early.

Testbenches
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - What it checks
   * - ``unit-fifo``
     - ``tests/unit/lib/fifo_dc_tb.v``, run with ``RAM_STYLE`` ``"block"`` and ``"reg"`` at depth 16 and with ``"block"`` at depth 512
     - Capacity and both levels when full and empty. Order, no loss and no duplication over about 26,000 words with random stalls on both sides and two clocks whose periods drift independently (write faster, read faster, nearly equal). A reset of each side alone in mid-traffic, with the FIFO full and half full, and both resets overlapping and ending in either order. During every reset no word is accepted on either side and both levels are zero. After it the write side stays not ready for at least two of its own edges, so it cannot take a word before it has seen the other side's reset end. No word written before the reset is ever read, and a write and a read are made in the first cycle the FIFO allows.
   * - ``unit-cells``
     - ``tests/unit/lib/cells_tb.v``
     - ``lib_sync`` reset value and two-edge delay, ``lib_reset_sync`` asynchronous assertion and release on the second edge, ``lib_clock_gate`` edge count against a latched enable and no glitch under random enable changes, ``lib_clock_divider`` period for DIVIDE 2, 3 and 4 and a constant ``clk_en``.
   * - ``unit-core``
     - ``tests/unit/core/core_units_tb.v``
     - ``crossbar``, ``subevent_builder`` and ``sc_endpoint`` connected as in ``hub_core``, with the 13 ports' core-side streams driven through a port-end stage (``xbar_port``) on every port. Register reset values, writes, read-after-write in one request and the four reply status bits. Trigger broadcast to exactly the active ports within 5 core cycles, counted at the link layers' side of the port-end stages. Busy-release merges with old-number replies, a time-out, a port dropped from an open merge and a port re-added only between merges. Slow-control requests to the hub, to 0xFFFF, to the hub's group, to another group, to 0x0000 and to another node, and the slow-control time-out. Sub-events from three and four ports of different lengths checked word by word, a long back-pressure, readout time-outs, a late sub-event, a port restart and a port drop in mid-readout. Every packet is checked to leave exactly once and in order, late sub-events included. The readout and slow-control masks take a port that comes up only between merges. PORT_ENABLE, also while a merge waits for the port, a downstream trigger register held full, the queue of four waiting busy-release merges, COUNTER_CLEAR, requests from the host bridge, also together with one from the uplink, and the SOFT_RESET pulses. A port that drops or restarts at each cycle around a trigger or slow-control broadcast either gets nothing or is missing from the merge. A reset of one lane side and a reset of the core in mid-traffic, with a host request and uplink packets offered in the first cycle after each (see :doc:`clocks_resets`).
   * - ``unit-gbe``
     - ``tests/unit/gbe/gbe_port_unit_tb.v``
     - An RGMII receiver model decodes the transmit pins (rising and falling nibbles through an ODDRX1F model and a TXC shifted by 2 ns) and checks preamble, SFD, FCS, length, gap, every IPv4 and UDP header field, the IPv4 checksum, the fragment header and every word against the event stream. Sub-events of 1, 3, 183 and 8400 words. ARP requests for the hub, for another address, with a bad FCS and with RX_ER, and a PAUSE with a bad FCS. PAUSE of 300 quanta under load and of 1000 quanta ended by quanta 0. Sustained rate and the status counters. A reset of ``gbe_tx_clk`` alone in the middle of a frame, a reset of ``core_clk`` alone in the middle of a sub-event, and a reset of ``gbe_rx_clk`` alone in the middle of a received frame and just before one. ``config_enable`` low for 100 us in the middle of a sub-event, and every address and port changed at once under load, after which each frame carries either all old or all new fields.

Results of the last run
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Passed
     - Failed
   * - ``unit-fifo``, block, depth 16
     - 11
     - 0
   * - ``unit-fifo``, reg, depth 16
     - 11
     - 0
   * - ``unit-fifo``, block, depth 512
     - 11
     - 0
   * - ``unit-cells``
     - 4
     - 0
   * - ``unit-core``
     - 33
     - 0
   * - ``unit-gbe``
     - 18
     - 0

The measured figures were these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Required
   * - trigger, uplink HDR taken from the link layer to the trigger offered to the link layer of every active port
     - 4 core cycles (67 ns)
     - 5 core cycles (83 ns)
   * - port dropped from an open busy-release merge to the merged reply
     - 8 core cycles
     - 1 us
   * - port dropped in mid-readout to ``readout_done``
     - 5 core cycles
     - 1 us
   * - readout time-out of 20 us, ``readout_start`` to ``readout_done``
     - 1245 core cycles (20.75 us)
     - 20 to 21 us
   * - busy-release time-out of 5 us, trigger taken by port 1 to the merged TRM taken
     - 322 core cycles (5.4 us)
     - 5 to 6 us
   * - slow-control time-out of 9 us, 20 cycles after the request to the merged TRM taken
     - 548 core cycles (9.1 us)
     - 9 to 10 us
   * - FIFO write side ready after the last reset ends
     - 2 write-clock edges
     - two cycles of its own clock
   * - UDP payload, back-to-back sub-events of 183 words
     - 119.64 MB/s, 12-byte gaps
     - 100 MB/s
   * - UDP payload, back-to-back sub-events of 39 words
     - 103.63 MB/s
     - 100 MB/s
   * - first frame after a PAUSE of 300 quanta ends
     - 90 ns after the hold
     - no frame during the hold
   * - first frame after a PAUSE with quanta 0
     - 93 ns after its last byte
     - at once

Failing tests
~~~~~~~~~~~~~

The last run has no failing case. Earlier runs of the same cases on older RTL failed the cases below, and the RTL has since been changed so that they pass.

.. list-table::
   :header-rows: 1

   * - Case
     - What was seen
     - Rule broken
   * - busy-release time-out between T and T + 1 us
     - With TRIGGER_TIMEOUT at 5, the merged busy-release was taken 264 cycles (4.4 us) after the trigger was taken by port 1. The slow-control time-out of 9 us closed after about 8.5 us in the same way.
     - A merge with a time-out of T microseconds closes between T and T + 1 microseconds after it opens (core units chapter).
   * - SLOW_CONTROL_TIMEOUTS counts one per merge
     - One merge closed by the time-out raised ``slow_control_timeout_event`` for two cycles, and the counter went from 0 to 2.
     - The register counts slow-control merges closed by the time-out.
   * - back-pressure alone marks no port missing, nothing lost
     - ``event_ready`` was held low for 200 us with READOUT_TIMEOUT at 20. The builder closed the sub-event after four blocks with ports 2, 5 and 9 missing and trailer flag bit 2, and the rest of the data left later as late sub-events.
     - The readout time-out stops while the Ethernet port holds the builder back, so back-pressure never marks a port missing (operation chapter, merges).
   * - readout time-out marks only the silent port
     - Port 5 sent nothing and port 9's whole transfer was waiting from the request on. At the first time-out both ports 5 and 9 were marked missing.
     - The first time-out marks missing only the ports that have not yet shown their HDR (core units chapter).

Assumptions
-----------

Where the documents leave a point open, the testbenches assume the following.

- The FIFO holds exactly 2^DEPTH_LOG2 words. ``wr_level`` may lag the write side's own write by one cycle, ``rd_level`` never exceeds the words written, and both equal the words held once the FIFO is quiet. ``rd_valid`` is never high with ``rd_level`` at zero.
- "No transfer accepted while either side is in reset" and "both levels zero" are checked at every clock edge of either side, with no allowance for a synchronizer. The write side must be ready within five of its edges after the last reset ends.
- The chip view of ``lib_clock_gate`` gates like a latch that is open while ``clk`` is low, with ``gclk`` low while disabled. The chip view of ``lib_clock_divider`` holds ``clk_en`` high. Only the period of an odd divider is checked, not its duty cycle.
- The trigger latency is counted from the clock edge at which the uplink HDR is taken to the edge at which the downstream transmit register is taken, with every downstream ``core_tx_ready`` high.
- The reply to a request for the hub's own address is checked for source, target, length, number, DATs and status. Its TRM checksum field is not checked, because the operation chapter says such a request takes no part in a merge (checksum) and the core units chapter makes the endpoint a merge source (missing-port mask).
- A front end sends its readout transfer only after the request has reached it, so the testbench queues readout data after ``readout_start``. Data that reaches an idle builder earlier is a late sub-event by the specification.
- ``core_rx_block_bad`` is high only on the last packet of a bad block, together with ``core_rx_block_end``. A bad block sets its block flag bit 2 and the error-port mask but not the status sent to the uplink.
- A port restart clears the port's readout queue, because the link layer starts a new session.
- Four busy-release merges can wait behind the open one, as the operation chapter says, so the sixth trigger in a row gets no merge. The core units chapter says only that the queue holds four merges.
- While the merge buffer has room, slow-control sources are taken strictly in port order, so a silent port holds back the replies of every higher port, and the time-out marks all of them missing. The testbench expects this, as specified. Note that it hides the replies of healthy nodes behind one silent node. DATs of a discarded transfer are not counted in SLOW_CONTROL_OVERFLOWS.
- The PAUSE timer starts at the end of the PAUSE frame on the receive pins. A frame may start up to 200 ns after that, while the PAUSE is still in the receive pipeline, and the first frame after the hold must start within 500 ns of its end.
- After a reset of ``gbe_tx_clk`` the first datagram has IPv4 identification 0, because the framer is in that domain. After a reset of ``core_clk`` the event source restarts its sequence numbers at 0, as the builder does, and ``status_frames_sent`` may be up to one below or three above the datagrams seen after the reset.
- The rate is the UDP payload (fragment header included) from the start of the fifth datagram of a run to the start of the last, divided by that time, so that the FIFO is full and only the line limits it.

Planted faults
--------------

Each row below was planted in a copy of the design by ``make unit-planted``, and the testbench caught it.

.. list-table::
   :header-rows: 1

   * - Name
     - Fault
     - Cases that failed
   * - fifo-reset-one-side
     - ``lib_fifo_dc`` clears on the write reset only
     - reset of one side alone, overlapping resets
   * - fifo-pointer-step
     - write pointer steps by two
     - every FIFO case
   * - sync-one-flop
     - ``lib_sync`` with one flip-flop
     - lib_sync two-flop delay and reset value
   * - merge-old-trailer
     - busy-release merge takes a TRM with any number
     - late reply with an old number discarded
   * - register-id-swapped
     - HUB_ID reads version and identifier swapped
     - register reset values, register write, slow-control broadcast, group and unassigned targets
   * - trailer-marker
     - trailer 0 marker 0xE0F6
     - every sub-event case (nine)
   * - pause-half-quantum
     - PAUSE quantum of 256 bit times
     - PAUSE holds for quanta x 512 ns
   * - ipv4-ttl
     - TTL 63
     - every case that sends datagrams (thirteen)
   * - datagram-182-words
     - 182 words per datagram
     - ten cases, among them sub-event of 183 words, sub-event over 66 KB, the PAUSE cases and the sustained rate of 183-word sub-events

A fault that removes the number check on the busy-release HDR alone is not caught, because the merge still refuses the TRM with the old number and the merged status stays right. It is not in the table.

Crossbar port-end cases
-----------------------

``make core-review`` (in CI, under two minutes) runs ``tests/unit/core/xbar_review_tb.v``, written from the contention table of :doc:`interface`, the closing TRM of :doc:`formats`, the reset rule of :doc:`clocks_resets` and the active-port and merge rules of :doc:`overview` and :doc:`core_units`. It connects ``crossbar`` and ``sc_endpoint`` with a port-end stage on every port as ``hub_core`` does, ports 0 to 5 up. The link layers are models that log every packet a stage gives them, which is what the far end receives, and the front ends answer every slow-control request at its TRM and every trigger at once. The bench reads PORT_ENABLE from the endpoint, ANDed with a mask of its own, so that a port can be disabled in any cycle of a broadcast. Each sweep also checks that it reaches both outcomes, so that it cannot pass by missing the cycle where the outcome changes. You can run one case with ``+case=NAME``, and the target runs every other case with ``+part=1`` and the rest with ``+part=2`` side by side.

.. table:: Crossbar port-end cases

   ================================  ===============================================================================
   Case                              Checked
   ================================  ===============================================================================
   readout-cut-kept                  port 3 drops after a readout request's HDR reached it and before the TRM
                                     arrives, and keeps its session. It gets the HDR, the closing TRM and then the
                                     next request whole, and stays in both readout sets
   readout-cut-restart               the same with a restart while its stage holds the closing TRM. The new session
                                     gets nothing of the cut request
   enable-sweep-control,             port 3 disabled (or dropped with its session kept) at each cycle from 4 before
   enable-sweep-control-held,        to 8 after a broadcast of 6 reads, with its link layer ready or not. Port 3
   drop-sweep-control-held           gets nothing or the request closed, is missing exactly when it got the HDR,
                                     the merge closes without its time-out, and port 3 is in the next request
   enable-at-take-sweep              port 3 disabled at each cycle around the one in which its link layer takes
                                     the packet its stage held. A port given the closing TRM is missing
   restart-sweep-control             port 3 restarts with its link up at each cycle of a broadcast. Its new
                                     session gets nothing of the broadcast
   rejoin-sweep                      port 3, disabled, is enabled again at each cycle of a broadcast and of a
                                     readout request whose TRM comes 20 cycles after its HDR. It gets each whole
                                     or not at all, the readout set matches, and no port is missing
   short-drop-sweep                  port 3 down for 1 to 4 cycles with its session kept, at each of 10 cycles of
                                     a broadcast, its link layer not ready from the drop until 6 cycles after it
                                     at every second one. It gets the request whole, or closed and is missing
   uplink-restart-sweep              the uplink restarts with its link up at every second cycle of its request.
                                     Every port gets nothing, the request closed or whole, and the uplink's next
                                     request is answered first
   enable-sweep-readout,             port 3 disabled or dropped at each cycle around a readout request. The
   drop-sweep-readout                readout set holds port 3 exactly when it received the HDR, and port 3 gets
                                     nothing or the request closed or whole
   uplink-drop-at-trailer-control,   the uplink drops from 3 cycles before to 3 after its request's TRM arrives.
   uplink-drop-at-trailer-readout    Every port gets the closing TRM when the drop comes 2 or more cycles first,
                                     the real TRM when it comes 3 or more cycles after, and exactly one TRM in
                                     between. The host is answered, and the uplink's next session is answered
                                     first with its own reply
   uplink-drop-while-waiting         the uplink drops while its request waits behind a host broadcast. The host's
                                     request is whole at every port, the uplink's request closed or never sent
   uplink-drop-in-replies            the uplink drops while its stages hold a merged busy-release HDR and a
                                     readout status HDR. Each is followed by the closing TRM, and the next replies
                                     are whole
   two-ports-kept,                   ports 2 and 4 leave in one cycle, port 4's stage full, both with their
   two-ports-restart-and-kept        sessions kept, or port 2 with a restart. Missing mask exactly 2 and 4, no
                                     time-out, the closing TRM at each kept port, nothing in the new session
   uplink-and-port                   the uplink and port 3 drop in one cycle in a request whose TRM never comes.
                                     Exactly one closing TRM at every port, the host is answered
   address-moved                     after NETWORK_ADDRESS is written, the reply, a merged busy-release, a readout
                                     status and a merged reply carry the new address, a request to the new
                                     address is answered by the hub alone, and a broadcast write sets it back
   core-reset-offer-sweep            a host request and an uplink request offered from 3 cycles before to 3 after
                                     a core reset ends. No port is ready in the reset, both are taken in the first
                                     cycle after it (or the cycle they are offered) and answered
   ================================  ===============================================================================

A failing case fails the target unless it is listed in ``tests/unit/core/xbar_review_misses.txt``, and a listed case that passes fails it too. restart-sweep-control is listed. A port that restarts with its link up while a broadcast passes gets one packet of that transfer in its new session, 3 or 4 cycles after the restart: a DAT, the request's TRM, or the HDR and a closing TRM. This is the known limit of :doc:`core_units` on a packet offered in the last cycle before the crossbar sees the restart, and it breaks the rule of the contention table that the new session receives nothing of the transfer.

The target then runs each of 26 planted faults in copies of ``crossbar.v``, ``xbar_port.v``, ``xbar_skid.v``, ``xbar_sc_merge.v`` and ``xbar_busy_merge.v`` on the case named for it, and fails unless that case, which passes on the design, fails.

Host reset and trace loss cases
-------------------------------

``make host-review`` and ``make trace-review`` (both in CI, each under two minutes) check the host reset rule of :doc:`host` and :doc:`interface` and the lost-record rule of :doc:`trace` with testbenches of their own, written from those chapters alone. Each prints one ``PASS`` or ``FAIL`` line per case and a summary line. A failing case fails the target unless it is listed, with its reason, in the misses file next to the testbench (``tests/unit/host/host_review_misses.txt``, ``tests/unit/trace/trace_review_misses.txt``), and a listed case that passes fails the target too, so a listing is removed with its fix. Both lists are empty.

``tests/unit/host/host_review_tb.v`` runs ``host_bridge`` with ``PIN_STAGES`` 0 and 2, the second with the top level's I/O registers, including the preset of the RXF# and TXE# input registers in the host reset. The FT232H model is the one of ``make host-test``. The crossbar model answers each request 2 us after its TRM and logs every packet that it takes, inside a request or not. A host reset lasts 32 core cycles, as a SOFT_RESET write of bit 6 makes it.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - ``cut-hdr-byte-k``, ``cut-dat-byte-k``, ``cut-trm-byte-k``
     - A request of HDR, three writes and TRM waits whole in the FT232H, and the host reset starts once the FT232H has given k bytes (0 to 9, 1 to 9 in the HDR) of the HDR, the second DAT or the TRM. The host then follows the rule: it purges 0 ns, 300 ns or 20 us after the reset ends, waits 10 us and sends a request that writes a register and reads it back, and then at once a second request. Both replies are exact, nothing else reaches the host after the purge, and the crossbar takes a prefix of the cut request, the closing TRM (source 0, the request's number, status and checksum 0) when the prefix holds the HDR but not the TRM, and then the next request, with no other packet.
   * - ``boundary-after-hdr``, ``boundary-after-trm``
     - As above, with the reset after the whole HDR and after the whole request. After the whole request its reply, owed when the reset starts, must never reach the host.
   * - ``cut-long-request``
     - As above, with a request of 45 writes (470 bytes) cut in its third packet.
   * - ``pin-reset-cut-dat-byte-k``
     - The reset pin cuts the request at byte 0, 3, 6 or 9 of its second DAT, and the host purges while the pin is held. The request sent 10 us after the pin is released is answered.
   * - ``mid-reply``
     - The reset starts once the host has 20 packets of a 62-packet reply. The rest of the reply never reaches the host after the purge, and the request sent by the rule is answered.
   * - ``waiting-request-idle``, ``waiting-request-mid-reply``
     - A reset that cuts no request, while the hub is idle or in mid-reply (the host purging in the reset), with the next request sent into the FT232H during the reset. OE# falls at the bridge 2 cycles after the reset ends (3 with ``PIN_STAGES`` 2, behind the preset input register), and the request is answered without a purge.
   * - ``ft232h-protocol``
     - No FT232H protocol violation in the whole run.

On the bridge of fa0e333 68 of the 106 cases fail with ``PIN_STAGES`` 0 and 64 with 2: every cut with a purge 300 ns or 20 us after the reset, because the rest of the cut request is framed as packets, and a few cases with the purge at once that follow such a cut, because the bridge is still out of step. Each of these faults, planted in a copy of the present bridge, fails cases too: the cut flag never kept, no closing TRM, the owed reply not marked stale, a cut quiet time of 17 us (``CUT_QUIET_CYCLES_LOG2`` 10), OE# low in the reset and three more cycles before the first read after it. A drop that ends at the first sample of an empty FT232H is not caught here, because the rest of every cut request reaches the FT232H whole.

``tests/unit/trace/trace_review_tb.v`` runs both taps, ``trace_capture`` and the SDRAM model in ring mode. Each port sends numbered packets, and the testbench can hold back a side's records between its tap and the writer, as an SDRAM held too long does. Every case stops its traffic, lets the FIFOs drain and stops the capture, then walks the records. For each chosen port the numbers must rise, a record must carry the lost flag exactly when numbers are missing between it and the port's previous record, TRACE_RECORDS_LOST must equal the numbers missing, status bit 7 must agree with it, TRACE_WRITE_POINTER with TRACE_RECORDS_WRITTEN, and the readback window with the SDRAM model for the first and last record.

.. list-table::
   :header-rows: 1

   * - Case
     - Drops
   * - ``started-in-initialization``
     - Ports 1, 2 and 3 send in every slot, all in the same lane cycle, from a start during the SDRAM's 100 us initialization, so the left FIFO fills and every drop takes three ports at once.
   * - ``left-held-ports-1-2-3``, ``right-held-ports-7-11-12``
     - One side is held until its FIFO is full and its slots are loaded, then packets are sent in single lane cycles on one, two and three of its ports, in every combination.
   * - ``both-held-ports-0-6-9``
     - Both sides are held, and the same patterns drop on two left ports and one right port.
   * - ``left-held-port-4-silent``
     - As the left case, with port 4 silent while the side is held. Its records after the hold must carry no flag.

On the trace unit of fa0e333 every case fails the count and the flag rule (the first case counts 268 of 804 lost records and flags one record). A copy of the present tap that keeps the lost flag past the port's next record fails every case. Planted faults in a copy of the present design that hold status bit 7 low, read TRACE_RECORDS_WRITTEN one high, swap the readback words or shift the port number are caught as well.

Gigabit reset cases
-------------------

``make gbe-reset-first`` (in CI, under a minute) resets each gigabit domain of ``gbe_port`` alone in mid-traffic and offers an access in the first cycle of that domain's clock after the reset, with a testbench of its own (``tests/unit/gbe/gbe_reset_tb.v``). Each reset is released just after an edge of its own clock, as the domain's reset synchronizer releases it. A model on the transmit pins checks every frame whole: preamble, SFD, FCS, length and padding, both addresses, every IPv4 field and the header checksum, the UDP ports, length and zero checksum, the fragment header, the payload order and the 12-byte gap. The four status counters are checked exactly, allowing for the step that each reset adds.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - ``no-reset``
     - One sub-event and one ARP request, answered, with no reset.
   * - ``tx-first-word``
     - At six release phases, a transmit reset while the second datagram of a 400-word sub-event is on the line, and the next sub-event offered at the release edge. ``event_ready`` is low through the reset and the first two core edges after it, and the first word is taken within five core edges. The cut frame fails its FCS, the rest of the cut sub-event never appears, and the new sub-events leave whole, the first with IPv4 identification 0.
   * - ``tx-held-builder``
     - The builder is in the middle of a sub-event when the transmit reset starts, and the destination addresses and port change during the reset. No word is taken while the builder is held, the rest of the cut sub-event is taken and dropped, and the next two sub-events leave whole with the new settings.
   * - ``tx-arp-first-cycle``
     - An ARP request whose event reaches the transmit domain in its first, second, third or fourth cycle after a transmit reset is answered each time.
   * - ``tx-pause-first-cycle``
     - A PAUSE of 100 quanta whose event reaches the transmit domain in its first cycle after the reset holds every frame for 51.2 us.
   * - ``rx-arp-first-cycle``, ``rx-pause-first-cycle``
     - Under traffic, a receive reset cuts one ARP request or PAUSE frame, a second arrives whole inside the reset, and the next one's first nibble arrives in the first ``rgmii_rxc`` cycle after the reset. Only that one is answered or obeyed, no datagram is lost, and frames keep leaving during the reset.

``tx-arp-first-cycle`` and ``tx-pause-first-cycle`` fail and are listed in ``tests/unit/gbe/gbe_reset_misses.txt``. The event crossing ``gbe_event_cross`` spends its first three cycles after its reset taking the synchronized count as its starting value, so an event that reaches it in the first cycle is lost (no ARP reply, and a datagram 15.5 us into the pause). ``make gbe-reset-first-plants`` runs five planted faults on the case named for each and fails unless it is caught: a FIFO write ready that ignores the reset, a FIFO reset of one side only, a sub-event start without its start word, an RGMII receive valid preset high, and a receiver without its reset.

Not covered
-----------

- The effect of a SOFT_RESET on the units, because the testbench does not feed ``soft_reset`` back into the resets.
- The FPGA views of the library cells.
