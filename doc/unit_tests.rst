Unit testbenches
================

The unit testbenches in ``tests/unit`` check the library cells, the core-clock units and the gigabit port against this specification. They were written from the chapters on formats, units, clocks and resets, core units, registers, operation, latency and the gigabit port, and they take only the port lists and parameters from the RTL. Every expected value is computed in the testbench from the specification. The designers' smoke testbenches in ``tb/unit`` are separate and are not replaced by these.

Each testbench runs in Icarus Verilog (``iverilog -g2012``) on the chip-view library cells in ``rtl/core/lib``, prints every case as it runs and ends with a line ``N passed, M failed``. The runner ``tests/unit/run_bench.sh`` repeats that line under the target's name and exits non-zero when a case fails, when the summary line is missing or when the simulator stops with an error. A missing source file stops the compile, so it fails the target and is never skipped.

Running
-------

``make unit-tests`` runs every testbench, even after one has failed, and fails if any did. It takes under a minute. You can run one testbench alone with ``make unit-fifo``, ``make unit-cells``, ``make unit-core`` or ``make unit-gbe``. Logs are written to ``build/unit``.

``make unit-planted`` checks that the testbenches catch real faults. For each row of ``tests/unit/plants.tsv`` it copies ``rtl/core`` to ``build/unit/planted/<name>``, replaces one line in the copy, runs the row's target on the copy and requires a case that passes on the clean design to fail. The design files are never edited. It takes about three and a half minutes. Both targets are in ``CI_TARGETS``.

``make core-units-plants`` (in CI, about half a minute) runs only the drop and reset cases of ``core_units_tb.v``, through the plusarg ``+drop_and_reset_only``, and then runs them on five planted faults in copies of the busy-release merge, the slow-control merge, the skid buffer and the port-end stage. It fails unless every fault fails a case.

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
- Slow-control sources are taken strictly in port order, so a silent port holds back the replies of every higher port, and the time-out marks all of them missing. The testbench expects this, as specified. Note that it hides the replies of healthy nodes behind one silent node.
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

Not covered
-----------

- The effect of a SOFT_RESET on the units, because the testbench does not feed ``soft_reset`` back into the resets.
- The FPGA views of the library cells.
