Pin-level testbench
===================

The testbench drives ``hub_top`` only through its pins. Thirteen far-end models sit on the lanes, an RGMII PHY model sits on the Ethernet pins, and a set of pin checks watches the SDRAM, FT232H and management pins. The stimulus comes from the reference model (see :doc:`reference_model`), and the testbench writes an observation log that the reference model then checks. The far ends and the PHY model are written from the formats chapter and the Ethernet, IPv4 and ARP standards. They share no code with the RTL or with ``hubref``.

.. table:: Testbench files

   ==========================  ===========================================================================
   File                        Contents
   ==========================  ===========================================================================
   ``tb/hub_tb.sv``            top level: clocks, power-on reset, ``hub_top``, the models, lane cables,
                               domain resets, the hub's link state, progress and end of run
   ``tb/far_end.sv``           the far-end lane model, one instance per port
   ``tb/far_end_code.sv``      8b/10b encoder tables and CRC-8, included by the far end
   ``tb/rgmii_phy.sv``         the RGMII PHY model
   ``tb/pin_checks.sv``        idle-level and unknown-level checks of the other pins
   ``tb/ft232h_model.sv``      the FT232H model: host requests, replies, bus and pin timing checks
   ``tb/sdram_model.sv``       the SDRAM model: storage, read data, command and pin timing checks
   ``tb/models_tb.sv``         a bench that drives both models through planted faults
   ``tb/models_planted.py``    runs ``models_tb`` once per planted fault
   ``tb/run_case.py``          builds the testbench once and runs cases through ``hubref``
   ``tb/loopback_tb.sv``       two far ends back to back over drifting wires
   ``tb/loopback.py``          stimulus and checks of the loopback bench
   ``tb/loopback_planted.py``  planted faults in copies of the far end
   ``tb/gbe_phy_tb.sv``        the PHY model on ``gbe_port`` and the ECP5 I/O cell models
   ``tb/gbe_phy.py``           stimulus and checks of the PHY model bench
   ==========================  ===========================================================================

Running a case
--------------

You run every short case with ``make tb-short`` and every full-length case with ``make tb-full``. To run chosen cases, call the runner directly::

   python3 tb/run_case.py --build build/tb/hub --jobs 4 --case twelve_ports_short --case reset_core

The runner builds ``hub_tb`` with Verilator once, and then for each case it runs ``hubref generate``, the simulation and ``hubref check``. ``--jobs`` sets how many cases run side by side (and the build threads). ``--design`` takes the RTL from another tree, for example an export of one commit (``git archive HEAD rtl sim``), when the working tree holds edits that you do not want to test. The runner prints progress as the simulation runs, one ``PASS`` or ``FAIL`` line per case with its reason and speed, and ``N passed, M failed`` at the end. It exits with status 1 when any case fails. A case fails when the testbench does not build, the links are not up by the start limit, the simulation exits early or runs past its wall-clock time-out (30 minutes for a short case, 4 hours for a full one), any model reports an ``ERROR`` line, ``hubref check`` fails, or one of the case's own link checks fails. A missing ``hub_top`` or an empty case list also fails the run.

A case can add checks of its link events and counters with the scenario key ``link_checks``, which ``hubref`` ignores. The runner judges them from the observation and from the ``LINKSTATS`` and ``STATS`` lines at the end of ``sim.log`` (see Diagnosis), and prints every value it measures. An unknown key, a counter rule without a source, a counter name or a bound, and a listed port without that counter each fail the case.

.. table:: Link checks of a case

   ====================  ==========================================================================
   Key                   Value and rule
   ====================  ==========================================================================
   ``stay_up``           list of ports. Fails on any ``link down`` of one of them
   ``counters``          list of rules ``{"source", "counter", "ports", "least", "most"}``. The
                         counter of every listed port (all 13 by default) must lie within the
                         bounds. The source ``hub`` reads the ``LINKSTATS`` lines (``rx_errors``,
                         ``gaps``, ``refused``, ``rtr_sent``, ``rsm_sent``, ``rsm_received``,
                         ``timeouts``) and ``far_end`` the far ends' ``STATS`` lines
   ``slow_reply_times``  true to time every host slow-control request whose merged reply reached
                         the host. Fails only when no request can be timed
   ====================  ==========================================================================

With ``slow_reply_times`` the runner runs ``hub_tb`` with ``+trace_lanes`` and keeps only the uplink's slow-control HDR lines of that trace in ``sim.log``. For each request it gives when the host sent it and its TRM reached the far ends, when each front end first sent its reply TRM (the far end's ``NOTE`` line), and when the merged reply reached the host, with its DAT count and TRM status. The FT232H passes the reply on in 512-byte USB packets, so the runner estimates when the hub wrote the merged HDR from the step between the first two of them. It prints the steps of the link chapter's broadcast table beside their formulas for the request's n accesses and writes the lines to ``reply_times.txt``. These figures are not judged.

Start of a case
---------------

The lane PHYs need an eye search after the power-on reset, and the specification does not bound how long it takes. The testbench therefore plays no stimulus line until every far end present at the start reports its link up, polled every microsecond. That moment is time 0 of the scenario. Every stimulus time counts from it, and the runner moves every observation back by it, so that the start-up is logged at time 0. A far end with a ``drop`` line at time 0 is absent: its drop is applied from the power-on reset, and the testbench does not wait for it. If the links are not up by the start limit (70 us, the rejoin bound of :doc:`reference_model`), the testbench reports an ``ERROR`` and the case fails.

The simulation prints ``START`` lines while it waits, ``ZERO <ns>`` at time 0, and ten ``PROGRESS`` lines from there to the end time.

The hub sends nothing on Ethernet until ETHERNET_CONTROL is set, so every stimulus writes 1 to it from the uplink at 2 us, and the PHY model asks for the hub's MAC address at 6 us (see :doc:`reference_model`). A case with a core reset writes it again after the reset.

.. table:: Files of one case in ``build/tb/hub/<case>``

   ===================  =====================================================
   File                 Contents
   ===================  =====================================================
   ``stim.txt``         stimulus from ``hubref generate``
   ``expected.json``    expected result from ``hubref generate``
   ``sim.log``          the simulator output
   ``observed.txt``     the observation lines, sorted by time
   ``check.log``        the output of ``hubref check``
   ``reply_times.txt``  the slow-control reply times of ``slow_reply_times``
   ===================  =====================================================

``build/tb/hub/results.txt`` holds one line per case with its verdict, simulated time, wall time and reason.

.. table:: Make targets

   ========================  ========  ==============================================================
   Target                    Set       What it runs
   ========================  ========  ==============================================================
   ``tb-loopback``           CI        the loopback bench under Verilator
   ``tb-loopback-planted``   CI        the loopback checks on four faulty copies of the far end
   ``tb-gbe-phy``            CI        the PHY model against ``gbe_port``
   ``tb-models-planted``     CI        the FT232H and SDRAM models on a clean run and ten planted faults
   ``tb-short``              CI        every case in ``tests/cases`` with ``"length": "short"``, four at
                                       a time
   ``tb-full``               release   every case with ``"length": "full"``, two at a time
   ``tb-loopback-icarus``    release   the loopback bench under Icarus
   ========================  ========  ==============================================================

Far-end model
-------------

Each far end is a complete link end. Its transmitter builds 11-symbol slots, sends an ordered set after at most eight packets (nine when a trigger is waiting), encodes them in 8b/10b with its own running disparity and serializes bit ``a`` first. Its receiver recovers the bits, aligns to every comma, decodes with a disparity check, discards a slot with a code, disparity or CRC error, and accepts an ordered set only when every inverted byte matches.

The serializer is clocked by the reference clock. Four bits follow every rising edge at 2 ns spacing, delayed by a phase of the far end's own. The phase starts at ``(1237 p + 300) mod 8000`` ps for port p and moves at 1 ps per us, back and forth over a span of 3 ns plus 150 ps per port. This is 80% of the 1.25 ps per us that the PHY chapter guarantees to follow under any load. The deserializer samples ideally. It samples each bit 1 ns after the latest edge, so it follows any phase of the hub's transmitter without errors.

.. table:: Link rules of the far end

   ==============================  ===============================================================
   Rule                            Setting
   ==============================  ===============================================================
   sequence numbers                8 bits per channel, window of 32 unacknowledged packets
   acknowledgment                  every IDL and RTR carries the next expected number of each
                                   channel. An IDL point outside the window is ignored, and an RTR
                                   with any point outside its window is ignored whole
   error in a slot                 the slot is discarded and sets nothing. A packet up to 31 ahead
                                   of its channel's expected number is discarded, sets that
                                   channel's drop flag and makes an RTR due, which is repeated every
                                   4.096 us until the next RSM. A packet with its channel's expected
                                   number is always taken, one further ahead or behind is old
   RTR sent                        the next expected numbers and the mask of dropping channels (D3)
   RTR received                    rewind the channels of its mask to the requested numbers, take
                                   the others as an IDL (an empty mask rewinds every channel) and
                                   send RSM before any replayed packet. The first IDL after an RSM
                                   goes at the next slot
   acknowledgment time-out         no progress for 4.096 us rewinds every channel to its oldest
                                   unacknowledged packet, with an RSM
   readout blocks                  a block only after an ACK, with one credit ACK owed at the start of
                                   every session. EOB after 128 packets or a TRM. ACK and EOB take
                                   the next sequence number of channel 1. An ACK goes ahead of a
                                   blocked block. A received ACK must carry the block number and
                                   count of the EOB it answers, and zero in both for the credit ACK
   ACK as receiver                 sent only while the readout queue still has room for a whole
                                   block after this one (queue of 512 packets, drained at once)
   slow-control hold               no new slow-control packet leaves the queue while the last IDL
                                   or RTR from the hub had bit 6 of D3 set. Stored packets are
                                   still sent and replayed, and a link that goes down ends the hold
   lock loss                       no valid ordered set for 6 us, or 16 code errors in a row
   ==============================  ===============================================================

A far end that hangs keeps its receiver aligned and its lock timer running, so its lane stays up at both ends, and it keeps sending IDL. It sends no packet, and it ignores every packet and ordered set it receives, so its acknowledgment numbers, its block credit and its link state stay as they were. After ``resume`` it goes on from that state. This is a front end whose link logic has stopped while its serializer runs, which the hub can tell from a lost lane only by the missing progress.

The receive and retransmit rules follow the link chapter's per-channel drop flags and masked RTR for review rows R13 and R31 (720a554). Before commit 7e659d1 the far end discarded every packet from a discarded slot until the resend marker, and before d971ef8 it kept one drop flag for all channels and rewound every channel on an RTR. The hub testbench's observations do not depend on these rules, because a trigger is logged at its first good copy and every stream is logged in sequence, and the loopback bench passes all its checks with each of them. No planted fault restores an older rule. An RTR with an empty mask, which ends before 720a554 sent, rewinds every channel, so the far end also works against older commits.

The start-up exchange follows the link message model in ``model/link_message.m``. While the link is down, the far end sends STU with its session number, the session it holds for the peer, bit 0 set when it holds one and bit 1 (ready) set when the peer's last STU showed that the peer holds the far end's own session. On every STU it receives, the far end clears its sequence state, retransmit buffers and partial blocks when it held a session that the STU does not confirm (another peer session, bit 0 clear, or another session held for the far end), and then holds the peer's session. It goes up when a ready STU confirms both sessions, or when an RSM arrives while the peer confirms the far end's session. Going up replays every channel from its oldest unacknowledged packet after an RSM. A far end that is up answers a ready STU that confirms both sessions with the same replay, and goes down on any other STU. A power cycle (``restart``) starts the far end with the next session number and empty queues. After a new session the far end drops the rest of a transfer it had started, so no orphan DAT or TRM is sent.

.. table:: Stimulus events of a far end

   =========================  =================================================================
   Event                      What the far end does
   =========================  =================================================================
   ``send c type payload``    queues the packet on channel c
   ``corrupt kind [in|out]``  flips one bit in symbol 4 of the next slot of that kind, in its
                              own transmit slot (``in``) or in the hub's slot before decoding
                              (``out``)
   ``corrupt kind out n``     claims the next packet of the hub on channel 0 or 2 (``pkt0``,
                              ``pkt2``) whose sequence number is not yet accepted, and flips
                              the same bit in its first n copies, replays included
   ``drop noise|low``         replaces its transmit line by random bits or a low level, and
                              keeps its state
   ``garble n``               replaces the next n symbols of its transmit stream by a code
                              error, from the first slot start behind a packet slot, and keeps
                              its state
   ``hang``                   keeps its lane and sends IDL with the acknowledgment numbers it
                              had, but sends no packet and ignores every slot it receives
   ``respond ns``             holds each readout transfer until its request's TRM has arrived
                              and ns have passed since then and since its last transfer left
   ``resume``                 transmits again, or goes on after a hang with its state kept
   ``restart``                power cycle, which also ends a drop
   ``cable ns``               given at time 0 only. Moves every logged time to the hub's pin,
                              ns earlier for what it receives and ns later for what it sends
                              (see Lane cables)
   =========================  =================================================================

.. table:: Observation lines of a far end

   ==========================  =====================================================================
   Line                        Time
   ==========================  =====================================================================
   ``rx c type payload``       end of the last bit of the packet, once accepted in sequence
   ``trig_first n``            start of the first bit of a trigger HDR at the pin of far end 0,
                               first transmission that reaches the pin (a copy sent into a drop
                               or a garbled run does not), rounded down to the nanosecond
   ``trig_last n``             end of the last bit of the first good copy of trigger n at a
                               downstream far end, whether or not the far end was dropping, rounded
                               up to the nanosecond
   ``reply_first n``           start of the first bit of the TRM of the busy-release for request n
                               at a downstream far end's pin, first transmission that reaches the
                               pin (as for ``trig_first``), rounded down to the nanosecond
   ==========================  =====================================================================

The rounding can only lengthen a measured latency. Besides the observation, a far end reports as ``ERROR`` every hub behaviour that breaks a format rule: a reserved type or channel, EOB or ACK outside channel 1, an EOB with a wrong block number, count or checksum, a block longer than 128 packets, an ACK for a block it is not waiting for, an ACK whose block number and count differ from those of the EOB it answers (or are not zero in the credit ACK), more than nine packets between ordered sets on an error-free stretch, a resend marker that skips packets of a channel waiting for its replay, more than eight unacknowledged blocks, and an unreadable stimulus line. At the end of the run it prints a ``STATS`` line with its counters, among them ``hold_starts``, the number of holds that the hub began, and ``hold_longest_ns``, the longest hold (one still running at the end counts to the end). A downstream far end also prints a ``NOTE`` line when it first sends the TRM of a slow-control reply, which the runner uses for the reply times. The loopback bench runs its far ends with the timers of 3 us (RTR repeat) and 5 us (acknowledgment time-out), and the hub testbench sets both to the link chapter's 4.096 us.

A ``garble`` run replaces whole symbols on the far end's own symbol boundaries, and the far end goes on with its stream after them with its link state untouched, as with ``corrupt``. The word sent is 0011110001 while the running disparity is negative and 1100001110 while it is positive (bit a first). It is in neither column, and it forms no comma, not even the seven-bit comma sequence, with itself or with any valid code next to it. It is balanced, and its sub-blocks end at the disparity it started from, so the far end keeps its running disparity, and the hub's decoder ends the run at the same disparity whether it keeps its own over a code error or takes it from the sub-blocks. The symbol after the run is therefore never a further error, and a run of 15 stays one symbol short of the PHY's lock-loss rule. A copy of the far end that always sends the negative column's word fails ``code_error_runs``, because port 9's run of 15 then leaves a disparity error behind it and the hub drops the port.

The run starts at a slot start behind a packet slot, because the PHY may still hold its alignment for the first symbols after a probed idle set (see :doc:`phy`, Limits) and would not count them. Every slot that the run touches then starts inside it, so no set inside the run can be probed either. On a lane that carries packets the run starts within two slots of its line. The far end reports a run that has not started by the end of the simulation as an ``ERROR``, and its ``STATS`` line counts the symbols it sent as ``garbled``.

Lane cables
~~~~~~~~~~~

A case can put a cable between the hub and a front end with the front-end key ``cable_ns`` (see :doc:`reference_model`), up to 700 ns each way. The acknowledgment time-out of :doc:`link` covers 624 ns, so a cable above that can cost a time-out that the case does not predict. ``hubref`` writes it as a ``cable`` line at time 0, and ``hub_tb`` delays both directions of that port's lane by it from the power-on reset. A port without a cable is wired straight through, so every case without one runs exactly as before. hung_front_end_port9 and damaged_trigger_rounds_loaded gave the same observation, byte for byte, and the same counters with the testbench of 0ba85b8 and with the cables in place.

The delay is a transport delay. The cable queues every edge with its due time and drives it out then, so every pulse passes whatever its width, where an inertial delay would swallow every bit. The queue holds 1024 edges, and 700 ns of lane carry at most 350. A cable whose queue fills reports an ``ERROR``. The usual forms do not work in Verilator 5.046. In a bench of the cable alone (not in the tree), fed a random bit every 2 ns for 10 us, the cable passed 2497 of 2498 edges, the last one still on its way at the end, and matched the input of 700 ns before at every bit. A non-blocking assignment with an intra-assignment delay of 700 ns passed 1174 edges, and a continuous assignment with that delay passed none.

The far end moves every time it logs to the hub's pin: a packet it receives arrived the cable delay earlier, and a trigger or reply it sends reaches the hub that much later. The latency and reply checks therefore stay pin to pin at the hub with any cable.

RGMII PHY model
---------------

The model samples TXD and TX_CTL at both TXC edges (bits 3:0 at the rising edge, bits 7:4 at the falling edge), which is the hub's centre-aligned timing. It drives its own 125 MHz RXC and changes RXD and RX_CTL 2 ns before each RXC edge, as a PHY with its receive delay on. It checks every frame from the hub and reports a failed check as ``ERROR``.

.. table:: Frame checks of the PHY model

   ================  ==================================================================
   Check             Passes when
   ================  ==================================================================
   preamble          seven 0x55 bytes and 0xD5, no transmit error signalled
   length and FCS    64 bytes or more, CRC-32 correct
   source            the hub's MAC address (02:00:00:00:00:01)
   IPv4              version 4 with no options, header checksum, protocol 17, DF set,
                     offset zero, TTL 64, the hub's address as source, 192.168.1.1 as
                     destination, length inside the frame
   UDP               length equal to the IPv4 payload, checksum zero
   ARP               only after a request: operation 2, the hub's MAC and IP as sender,
                     the model's MAC and IP as target and destination
   EtherType         0x0800 or 0x0806 only
   ================  ==================================================================

``tb-gbe-phy`` runs the model on ``gbe_port`` alone, through the same I/O cell models as ``hub_top``. Two sub-events (400 words, then 5 words flagged late) must come back whole from the ``udp`` lines, in four datagrams whose fragment indices, last flags and late flags are correct. The ARP request must be answered and the PAUSE frame counted. With a wrong source IP address given to ``gbe_port``, the model reports every frame and the bench fails.

A reset of the hub's Ethernet transmit domain may cut off the frame on the line, which then arrives with a bad FCS (see :doc:`gbe`). The model marks the frame that is in progress when the testbench asserts that reset. If that frame fails its preamble, length or FCS check, the model prints a ``NOTE`` instead of an ``ERROR`` and does not log it. Any other frame, and a marked frame with a good FCS, gets every check. The reference model expects the datagrams of the sub-event that such a reset overlaps as a wildcard.

A datagram to UDP port 50000 is logged as ``gbe udp`` (the UDP payload) and as ``gbe frame`` (destination MAC to the end of the IPv4 datagram), both at the end of the frame. A ``gbe arp`` line sends an ARP request for 192.168.1.2, and the run fails if no reply arrives within 40 us. Every case has one at 6 us, after the start-up write of ETHERNET_CONTROL. A ``gbe pause q`` line sends one PAUSE frame with that quanta value. The model plays its lines from time 0 of the scenario (``hub_tb.start``), as the far ends do. Until commit 36b8003 it played them from the power-on reset, so every PAUSE frame came about 31 us earlier than the reference model placed it, which the content checks could not see. ``tb-gbe-phy`` gives the model a start at time 0 and its ARP request at 6 us through the ``ARP_AT_NS`` parameter.

Pin checks and resets
---------------------

From 5 us after the power-on reset is released (the PLL models need about 2 us to lock), the pin checks sample every 10 ns.

.. table:: Idle pin checks

   ========================================  ===========================================================
   Check                                     Fails when
   ========================================  ===========================================================
   unknown outputs                           any Ethernet or lane output is X or Z
   released buses (Icarus only)              MDIO not at its pull-up
   ========================================  ===========================================================

A ``reset <domain> <length_ns>`` line forces the input of that domain's reset synchronizer in ``hub_top`` low for the given time and then releases it, so the release passes through the same two flip-flops as a power-on reset. The soft-reset register is not used, because a register write would add slow-control traffic that the reference model does not expect. The domains ``lane_left``, ``lane_right``, ``core``, ``gbe_tx``, ``gbe_rx``, ``sdram`` and ``host`` are supported. The runner defines ``HUB_HOST_RESET`` only when ``hub_top`` holds the ``lib_reset_sync`` instance ``host_reset``. Without it a ``reset host`` line is reported as an error and its case fails. The SDRAM and FT232H pins are checked by their own models (see below), so ``pin_checks`` gets idle levels in their place.

``config`` lines are not applied. The runner accepts a case only when every setting equals the register reset value, and fails it otherwise.

The hub's own link state is read from ``hub_core``'s ``port_up`` at every core clock edge and logged as ``link up`` or ``link down``.

Host port and SDRAM
-------------------

The FT232H model stands for the FT232H and the host software behind it. It makes CLKOUT at 60 MHz and hands it to the hub after 0.5 ns of board trace. RXF#, TXE# and the data bus change at a random delay of 1.0 to 7.15 ns after each of its own CLKOUT edges, plus the trace. It moves a byte at every edge at which RD# and RXF# were low, and takes a byte at every edge at which WR# and TXE# were low. It drives the bus while OE# is low. Written bytes wait in a 1 KB buffer until SIWU# or 512 bytes, and then reach the host at 25 ns each, where the model logs each whole packet as a ``host rx`` line. A host request at time 0 waits in the FIFO from the power-on reset on, so the hub's first cycles after that reset find RXF# low.

The model judges every edge of RD#, WR#, OE# and SIWU#, and of the data bus at edges with WR# low, against the budget in :doc:`host`. A pin change at t reaches the FT232H between t + 1.5 ns and t + 5.9 ns (the assumed ECP5 output delay plus the trace), and it must arrive 8.0 ns before the next CLKOUT edge at the FT232H and no sooner than the edge before. The worst margins of the run are printed in its ``STATS`` line.

.. table:: FT232H model checks

   ========================================  ==========================================================
   Check                                     Fails when
   ========================================  ==========================================================
   strobe and data timing                    setup or hold at the FT232H is negative
   read                                      RD# low without OE# low at the edge before
   write                                     WR# low while OE# is low or in the cycle after it rises
   send immediate                            SIWU# low with WR#, or not right after the last byte of a
                                             TRM, or twice for one TRM
   bus                                       the bus differs from what the FT232H drives, or a written
                                             byte is unknown
   reply packets                             a reply header without channel 2 and sequence 0, a reserved
                                             type, or a reply left inside a packet or without SIWU# at
                                             the end
   reset                                     a strobe low while the host domain is in reset, or OE#
                                             still high 8 cycles after a host reset ends with RXF# low
   ========================================  ==========================================================

A ``reset host`` line also purges both buffers of the FT232H, as host software does. When an SDRAM reset ends, ``hub_tb`` requires a trace register access to be waiting at ``trace_capture``'s register port (``register_request_valid``) and to be taken within 16 core cycles after the SDRAM domain leaves reset, and it prints the number of cycles. A ``host readback`` line reads back every trace record that the capture wrote. The model waits for all replies, takes the record count from the last TRACE_WRITE_POINTER that the host read, and sends one request per group of records (TRACE_READ_ADDRESS, then words 0 to 3 of each record), each after the reply to the one before.

The SDRAM model stands for the part behind the hub's pins. It takes each command at the rising edge of ``sdram_clk`` and checks it against the assumed timing of :doc:`sdram`, which it counts in nanoseconds rather than in cycles. Read data leaves at the clock pin's delay (4.1 to 5.6 ns with the trace), the access time (6.0 ns at CAS latency 2, 5.4 ns at 3) and the trace (0.6 ns), and the bus holds an invalid value from the output hold on (an unknown value under Icarus), so a hub that samples a cycle early or late reads a wrong word. A fall of CKE starts the part again, and every word written before it counts as never written. An edge that finds CKE low is not judged for timing, because a reset of the SDRAM domain clears the output registers at any moment.

.. table:: SDRAM model checks

   ========================================  ==========================================================
   Check                                     Fails when
   ========================================  ==========================================================
   power-up                                  a command before CKE rises, the first PRECHARGE sooner than
                                             100 us after it, a REFRESH before that PRECHARGE, the mode
                                             register before two refreshes, an ACTIVATE before it
   mode register                             not a burst of four, sequential, write bursts as
                                             programmed, or a CAS latency other than 2 or 3
   command timing                            tRCD, tRP, tRAS (42 ns to 100 us), tRC, tWR, tRFC or tMRD
                                             broken, or a bank opened twice or used closed
   refresh                                   more than 7.8 us between refreshes, also at the end
   bursts                                    a command inside a burst, a WRITE while read data is on
                                             the bus, a masked word, auto precharge
   data                                      a read of a word never written, unknown write data, or
                                             the bus differs from the word the part drives
   pin timing                                a command or write-data pin that changes less than 1.5 ns
                                             (tIS) plus 0.8 ns of skew before a clock pin edge or
                                             0.8 ns (tIH) plus the skew after it
   ========================================  ==========================================================

``tb-models-planted`` builds ``models_tb``, which drives both models as a controller and a bridge would, and runs it once clean and once with each planted fault: the power-up wait cut short, a burst of eight, a WRITE inside tRCD, a PRECHARGE inside tWR, an ACTIVATE inside tRP, a read of a column never written and a refresh 8 us late on the SDRAM, and a strobe 12 ns late, RD# without OE# and SIWU# in the middle of a packet on the FT232H. It passes only when the clean run reports no error and each plant reports its own. All eleven runs passed at commit b255cb3.

Loopback bench
--------------

The loopback bench tests the far end against itself before it meets the hub. Two far ends (ports 0 and 2) run over wires whose delay sweeps over 6 ns, with faster drift than in the hub testbench and random single-bit errors from 10 us to 150 us. Port 2 has a 192-packet readout queue drained at one packet per 500 ns, so its ACKs must wait for room. The 360 us scenario sends triggers, readout and slow-control transfers both ways, plants errors in every slot kind in both directions, drops each lane once (noise, then low) with the session kept, power-cycles port 2 while idle and port 1 in mid-traffic.

.. table:: Loopback checks

   ==============================  ===============================================================
   Check                           Passes when
   ==============================  ===============================================================
   streams                         each direction and channel delivers packets in order with no
                                   duplicate. Every transfer arrives whole, except those offered
                                   between 10 us after the quiet power cycle and 10 us after the
                                   busy one
   triggers                        every trigger has a ``trig_first`` and a ``trig_last`` line, no
                                   trigger arrives sooner than one slot (220 ns) after it left, and
                                   at least 80% take one slot plus the wire (220 to 228 ns)
   counters                        both ends sent RTRs, replayed packets, received RSMs, had their
                                   blocks acknowledged, resumed a session, started three sessions,
                                   came up five times and applied every planted error. Port 2
                                   held back at least one ACK
   protocol                        no ``ERROR`` line
   ==============================  ===============================================================

``tb-loopback-planted`` builds four faulty copies of the far end (a duplicate accepted as new data, an EOB checksum over the high halves only, an ACK sent without room, an ACK with zero block and count) and passes only when the loopback checks fail on each.

Diagnosis
---------

At the end of a run the testbench prints a ``LINKSTATS`` line per port with the hub's own link events: slots that the PHY discarded while locked (``rx_error``), packets that left a sequence gap, packets refused by a full queue, the RTR and RSM sets sent and received, and the acknowledgment time-outs of the link transmitter (``timeouts``, one for each cycle in which any channel times out). A far end prints a ``STATS`` line with its counters. Three plusargs, given when you run ``hub_tb`` by hand from a case directory, print traces:

.. table:: Trace options of ``hub_tb``

   ================  ==================================================================================
   Plusarg           Lines printed
   ================  ==================================================================================
   ``+link_trace``   ``LINKTRACE``: each ``rx_error`` with the delay tap, each gap, refused packet, RTR and
                     time-out
   ``+build_trace``  ``BUILDTRACE``: readout start and done, blocks taken, first and last event words
   ``+trace_lanes``  ``TRACE``: every slot a far end sends and receives
   ================  ==================================================================================

For example::

   cd build/tb/hub/readout_request_error_then_trigger
   ../hub_tb +stim=stim.txt +start_limit_ns=70000 +link_trace > trace.log

Simulator
---------

The testbench is built with Verilator 5 (``--binary --timing``), because a case needs hundreds of microseconds of a design with thirteen lanes at 500 Mb/s. With the lane PHYs running, the testbench ran 31 us of simulated time per wall second under Verilator and 2.8 us per second under Icarus (the same 105 us case, the link layer replaced by a placeholder). The loopback bench runs at about 700 us per second.

The models also elaborate and run in Icarus (``-g2012``), for the four-state run, except the far end, whose ``final`` block calls tasks, which Icarus 13 refuses ("final procedures cannot enable/call tasks"), so ``tb-loopback-icarus`` stops at elaboration. Three Verilator behaviours shaped the code. An intra-assignment delay on a non-blocking assignment is not scheduled per assignment, so the serializer and the wires use explicit processes with queues of due times. An ``always @(signal)`` block with a blocking assignment is not run on every change, so edges are written as ``posedge or negedge``. ``$sscanf`` returns -1 on a line with fewer fields than the format, so lines are judged by the fields they filled. The four-state checks of released buses run only under Icarus, because Verilator has no Z level.

Results
-------

The results below come from ``tb/run_case.py --jobs 4 --length short`` with ``--design`` set to an export of the committed tree at 17:45 UTC, which is what ``make tb-short`` runs on a clean checkout.

.. table:: Short cases (committed tree at 17:45 UTC)

   ====================================  ======  ==========  ============================================
   Case                                  Result  Checks      Cause of the miss
   ====================================  ======  ==========  ============================================
   back_to_back_blocks                   PASS    20 of 20
   ethernet_backpressure                 PASS    33 of 33
   lane_drop_resume                      FAIL    74 of 75    partly received block dropped at the drop
   late_busy_release                     PASS    52 of 52
   noisy_dead_lane                       PASS    65 of 65
   ordered_set_errors                    PASS    113 of 113
   port_drop_mid_transfer                PASS    83 of 83
   power_cycle_mid_block                 PASS    51 of 51
   readout_request_error_then_trigger    PASS    69 of 69
   reset_core                            PASS    94 of 94
   reset_gbe_rx                          PASS    88 of 88
   reset_gbe_tx                          PASS    93 of 93
   reset_host                            FAIL    --          no host domain in ``hub_top``
   reset_lane_left                       FAIL    107 of 109  no port restart after a lane reset
   reset_lane_right                      FAIL    98 of 100   no port restart after a lane reset
   reset_sdram                           PASS    100 of 100
   trigger_during_readout_replay         PASS    96 of 96
   trigger_latency_readout_errors        PASS    140 of 140
   twelve_ports_short                    PASS    59 of 59
   ====================================  ======  ==========  ============================================

The misses have the causes below. Each is a fault of the design or of its specification, and none is caused by the testbench as far as the traces show.

.. table:: Design faults seen by the short cases

   ==============================  ======================================================================
   Case                            Cause and evidence
   ==============================  ======================================================================
   lane_drop_resume                The sub-event builder drops the partly received block of a port that
                                   goes down, as the crossbar chapter says, although the session is kept
                                   and the requirements ask for a rejoin without losing a block. Port 4
                                   goes down at 29.8 us and up at 66.0 us. The late sub-event holds a
                                   first block of 85 packets without the first-block flag, starting at
                                   DAT 42 (``b10c040000550000``, then ``04000100f506002a``). HDR and
                                   DAT 0 to 41 of trigger 1, which the hub had acknowledged, are lost.
   reset_lane_left,                After a reset of one lane side, ``core_port_restart`` never pulses for
   reset_lane_right                the ports of that side. The reset clears ``had_traffic``,
                                   ``restart_pending`` and ``restart_toggle`` in ``link_layer``, so the
                                   link comes up with a new session but reports no restart (and a toggle
                                   that was 1 would give its pulse at the reset instead of at link up).
                                   With ``+build_trace`` no restart line appears, although port 8 goes
                                   down at 25.1 us and comes up with a new session at 54.6 us. The
                                   builder's input queue is therefore never flushed. It keeps the first
                                   packets of trigger 1 from every port of the side (HDR and DAT 0 to 2
                                   of port 8, ``0108000100500001``, ``0800010000000000``), starts a late
                                   sub-event with them when the ports come up, and completes it with the
                                   whole transfer of trigger 2 (one block of 26 packets, flags first and
                                   last). Sub-event 2 and its status transfer to the uplink never appear.
                                   For the same reason trailer 0 of sub-event 0 has flags 0 where the
                                   formats chapter asks for bit 1 (a port restarted during the readout).
                                   Its error-port mask is 0 where the model sets the restarted ports,
                                   which is the open point between the crossbar chapter and the model
                                   listed in :doc:`reference_model`.
   reset_host                      ``hub_top`` has no reset synchronizer for the host domain, so the
                                   testbench cannot apply ``reset host`` and reports an error.
   ==============================  ======================================================================

Two more design faults were found and have been dealt with since. The link layer sent every ACK with zero in its block and count fields, so each far end reported ``ACK block and count 0000, expected 0002`` (and so on) once per block. The link layer now answers each EOB with its fields, as :doc:`formats` requires. The lane PHY reported ``rx_error`` on clean lanes while its delay walked towards an eye edge to probe it, and the link layer answered each with an RTR and a replay, as the link chapter requires (the hub's ``LINKSTATS`` showed no sequence gap and no refused packet, only PHY errors). With the PHY of the committed tree at 16:25 UTC, 12 of the 13 ports showed about 100 to 600 such errors in a case, with the tap moving by about one step per three cycles between the errors of one burst (port 0 from 27.8 to 28.3 us after time 0: taps 62, 71, 80 and 81). The first copy of trigger 4 in trigger_latency_readout_errors reached the hub while it was dropping after one of these errors, so trigger 4 took 1272 ns to every port. With the PHY at 16:40 UTC only port 6 still showed them (65 errors at taps 3 to 7 and 20 to 30 in readout_request_error_then_trigger), and with the PHY at 16:54 UTC no case shows an ``rx_error`` that was not planted.

.. table:: The same short cases on successive trees

   ==================================  ============  ===============================  ==========
   Tree                                Time 0        Unplanted ``rx_error`` per port  Passed
   ==================================  ============  ===============================  ==========
   committed at 16:25 UTC              203 us        0 to 617, on 12 ports            1 of 19
   committed at 16:40 UTC, ACK fixed   31 to 32 us   port 6 only                      13 of 19
   committed at 16:54 UTC, ACK fixed   31 to 32 us   none                             15 of 19
   ==================================  ============  ===============================  ==========

The first two rows used the 450 us rejoin bound of the earlier PHY chapter, and the first also the far-end timers of 3 and 5 us. The second and third rows used the ACK fix on an export of the tree, before it was committed.

.. table:: Run times of the run in the first table (19 cases, four at a time, 415 s for the cases and 454 s with the build, on a shared machine at a load of about 30)

   ====================================  ==============  ==========  ==========
   Case                                  Simulated, us   Wall, s     us per s
   ====================================  ==============  ==========  ==========
   back_to_back_blocks                   151             30          5.1
   ethernet_backpressure                 162             36          4.5
   lane_drop_resume                      262             79          3.3
   late_busy_release                     82              27          3.1
   noisy_dead_lane                       92              25          3.7
   ordered_set_errors                    212             57          3.7
   port_drop_mid_transfer                152             41          3.7
   power_cycle_mid_block                 242             54          4.5
   readout_request_error_then_trigger    102             31          3.2
   reset_core                            242             103         2.3
   reset_gbe_rx                          177             53          3.3
   reset_gbe_tx                          177             74          2.4
   reset_host                            177             79          2.2
   reset_lane_left                       242             196         1.2
   reset_lane_right                      242             202         1.2
   reset_sdram                           177             166         1.1
   trigger_during_readout_replay         132             124         1.1
   trigger_latency_readout_errors        122             80          1.5
   twelve_ports_short                    137             77          1.8
   ====================================  ==============  ==========  ==========

The simulated time includes the start-up of 31 to 32 us before time 0. ``make tb-short`` on the working tree at 17:55 UTC, at a lower load, gave the same verdicts in 247 s for the cases and 287 s with the build.

The cut-frame rule of the PHY model was seen to fail without its marking. In a build of ``hub_tb`` whose PHY model input ``tx_reset`` was tied low, reset_gbe_tx reported ``ERROR 87006000 rgmii_phy: bad FCS``. With the marking, the same frame gives ``NOTE 87006000 rgmii_phy: frame cut by a transmit reset: bad FCS`` and the case passes. The far end's ACK field check was seen to fail on the hub before the fix, and ``tb-loopback-planted`` plants an ACK with zero fields in the far end and sees it caught.

``make tb-four-state`` (twelve_ports_short under Icarus) was not run again. In its last run, with the earlier start, the PHY transmit words ``lane_tx_bits`` of all 13 lanes were still unknown 56 us into the run, so every lane output was X and no port came up. The pin checks also saw unknown levels on SDRAM, FT232H and Ethernet outputs at some samples. The source of the unknown values was not traced.

The loopback bench passes all 41 checks under Verilator, each of its four planted faults is caught, and the PHY model bench passes its 17 checks against ``gbe_port``.

Host, trace and SDRAM cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host, trace and SDRAM cases first ran on the working tree after commit b255cb3, with the host bridge, the trace capture, the SDRAM controller and ETHERNET_CONTROL wired into ``hub_top`` but not yet committed. On the committed ``hub_top`` of that time, which holds the FT232H and SDRAM pins idle, host_hub_access fails as it must: ``OE# still high 9 cycles after the host reset ended``, no host reply, and 13 of 100 checks fail.

.. table:: Host, trace and SDRAM cases (working tree after b255cb3)

   =====================  ======  ============  =========================================================
   Case                   Result  Checks        Notes
   =====================  ======  ============  =========================================================
   host_hub_access        PASS    100 of 100    33 reply packets, OE# low 6 cycles after the power-on
                                                reset with the first request waiting
   host_front_end_access  PASS    100 of 100    21 reply packets
   host_broadcast_access  PASS    100 of 100    88 reply packets
   reset_host             PASS    101 of 101    the reply owed at the reset discarded, OE# low 7 cycles
                                                after the reset with the next request waiting
   reset_sdram            PASS    101 of 101    the part restarted at the reset (CKE low), the access
                                                waiting at the reset taken 2 core cycles after it and
                                                answered with the reset values
   trace_capture_short    FAIL    79 of 80      21 records (trigger index 12) read back whole. Port 5's
                                                first record carries the time-restart flag, which the
                                                trace chapter gives only to the first record of a side.
                                                Passes 80 of 80 since e0383ae, which flags each side once
   =====================  ======  ============  =========================================================

Every case showed the same margins at the FT232H, 2.27 ns of setup and 2.0 ns of hold, the figures of the budget in :doc:`host`, and 2.7 ns of setup and 3.4 ns of hold at the SDRAM pins. In trace_capture_short the SDRAM model saw 6 activations, 21 write and 21 read bursts and 29 refreshes with no timing error, the longest refresh interval being 7.68 us. In every case the controller loaded the mode register (CAS latency 2) 100 us after raising CKE. In reset_sdram the reset came before that point, and the part went through its whole power-up sequence again after the reset, which ``make tb-short`` saw with the case run to 185 us and TRACE_STATUS read as initialized at 165 us. No capture write follows the reset. Moving the waiting access in reset_sdram to 2 us after the reset ends gives ``ERROR ... no trace register access waits when the SDRAM reset ends``. Since the host bus moved to the bottom edge (60bd0a5), the FT232H model gives CLKOUT a trace of 0.7 ns against 0.5 ns for the bus (``CLOCK_TRACE_PS``), as the budget now assumes, and host_front_end_access and reset_host show 2.07 ns of setup and 2.2 ns of hold at the FT232H, the budget's new figures (run on the working tree after 3f1d41a). The other cases were not run again with it.

``make tb-short`` on the working tree after commit d62b91d (the host bridge, trace unit and SDRAM controller committed in ``hub_top``) ran all 26 short cases in 982 s with the build: 19 passed, 7 failed as listed misses (trace_capture_short among them), none failed unlisted and no listed miss passed. That run's ``hub_tb`` did not yet hold the SDRAM first-access check, which reset_sdram passed in a run of its own.

trace_capture_full passed all 89 checks on an export of commit f50dfd4 run to 8 ms (``tb/run_case.py --length full``, 2063 s). The capture wrote 1086 records with the trigger record at index 318, the 767 records of the post-trigger window behind it and none lost, and the host read all of them back in 91 requests by 6.76 ms. The SDRAM model saw 219 activations, 1086 write and 1086 read bursts and 1045 refreshes with no error, the longest refresh interval being 7.70 us. The run to 5 ms before it stopped the readback at record 792, because a record takes about 6 us to read, which ``generate`` now checks.

The host and trace checks were each seen to fail on a changed copy of the observation of trace_capture_short: a HUB_ID reply one higher, one record left out of the readback, a sequence number, a payload bit, a timestamp set back and a lost-record count of 1 each failed their check.

Link, hung-port and rate cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below were written against the link and crossbar chapters before the link layer's receive rule for review row R13 and its hung-port rule were built, and each short one was a listed miss until then. ``make tb-short`` on an export of commit db49b4c ran all 26 short cases of that commit in 398 s with the build: 20 passed, 6 failed as listed misses, none failed unlisted and no listed miss passed. On an export of d971ef8, with the per-channel drop rule and the hung-port drop built, it ran 28 short cases in 686 s: 20 passed, 3 failed as listed misses, and the five cases that the link fixes had mended passed while still listed (they were taken off in f2e830e). ``make tb-short`` on an export of e5714af then gave 26 passed and the 2 burst cases as listed misses, none failed unlisted and no listed miss passed, in 390 s for the cases.

.. table:: Link and hung-port cases

   ======================================  ============  ============  ==========================================
   Case                                    Before        d971ef8       Figure on d971ef8
   ======================================  ============  ============  ==========================================
   slow_control_error_then_trigger         81 of 93      93 of 93      trigger 2 at 832 ns at every port, was
                                           (db49b4c)                   1492 ns
   readout_error_then_busy_release_right   57 of 58      58 of 58      merged busy-release 828 ns after the first
                                           (db49b4c)                   bit of port 10's TRM, was 1488 ns
   hung_front_end_port9                    254 of 261    271 of 271    port 9 down 28.9 us (8.9 us after its
                                           (db49b4c)     (see below)   hang), up again 129.0 us after the 100 us
                                                                       hold-off, other ports at 832 ns
   hung_front_end_port9_trigger_burst      417 of 733    423 of 733    listed miss, see below
                                           (41234c4)
   trigger_burst_every_slot                457 of 784    457 of 784    listed miss, see below
                                           (41234c4)
   ======================================  ============  ============  ==========================================

Since 7f68302 the link layer drops a hung far end only at the seventeenth trigger time-out, so hung_front_end_port9's front end now stays hung until 150 us instead of 45 us, and the case ends 400 us after the rejoin bound. On 7f68302's RTL it passes 271 of 271, with port 9 down 78.7 us after the first bit of its first unanswered trigger. hung_front_end_port9_trigger_burst keeps the resume at 45 us and ends 20 us later than before, because the reference model no longer expects the link-layer drop there.

On d971ef8 hung_front_end_port9 first failed 1 of 271 checks, because the hub merged a busy-release for the fifth waiting merge, trigger 9, which the reference model did not expect. The model counted the open merge among the four that the crossbar chapter allows, while the operation chapter and the core units' unit bench let four wait besides the open one, as the RTL does. With the model changed to the second reading, the same observation passes 271 of 271.

The reply check of readout_error_then_busy_release_right was seen to pass without the bit error. With the ``corrupt`` line taken out, on f10ecf5, the merged busy-release reached the uplink 828 ns after the first bit of port 10's busy-release TRM, and the case passed 58 of 58. On f10ecf5 the case had given the same 1488 ns, the hub's ``LINKSTATS`` for port 10 showed one discarded slot and one RTR, and the far end's ``STATS`` a replay of three packets, the busy-release HDR and TRM and the readout HDR.

In hung_front_end_port9_trigger_burst the other ports refuse busy-release packets at their full trigger receive queues, because a reply waits in its link layer while merges are queued, and repeat an RTR about every 2 us (``LINKTRACE``: ``refused header 201b``, ``gap header 101c``, ``RTR sent 1b230000`` on port 4). Each RTR makes the far end send a resend marker at its next ordered-set slot, where it would otherwise send an IDL, so the hub's trigger windows fill. trigger_burst_every_slot shows no refused packet and no RTR, and the cause of its 1932 ns has not been traced.

Runs of code errors
~~~~~~~~~~~~~~~~~~~

``code_error_runs`` checks the PHY's lock-loss rule of 16 code or disparity errors in a row at the pins, with runs short enough that valid sets still arrive behind them, so the lock timer cannot stand in for the rule. With the RTL of 069e8d0 the case passes 113 of 113 checks and all its link checks. Port 3's run started 8 ns after its line at 23.000 us, and the hub took the port down at 23.482 us, 154 ns after the run's last symbol left the far end. The port came up again with its session kept at 51.966 us, and its transfer left whole in a late sub-event. Port 9's run cost the two slots it covered (``rx_errors`` 2 and one RTR), and no other port showed an ``rx_error`` or went down.

.. table:: code_error_runs on the RTL and on planted faults

   ==========================================  ===================  =============  ===============================
   Design                                      Port 3 down          Port 9         Result
   ==========================================  ===================  =============  ===============================
   RTL of 069e8d0                              23.482 us            up             PASS, 113 of 113
   error count held at 0 while locked (its     never                up             FAIL, drop and rejoin of port
   clear condition inverted in ``phy_lock``)                                       3, uplink streams and UDP
   lock lost at the fifteenth error            23.466 us            down at        FAIL, ``stay_up`` and
                                                                    19.499 us      ``rx_errors`` of port 9, its
                                                                                   trigger 4, uplink streams, UDP
   far end sends the negative column's word    23.482 us            down at        FAIL, as the fault above
   at either disparity                                              19.516 us
   far end garbles one symbol fewer            never                up             FAIL, ``garbled`` counts and
                                                                                   drop of port 3
   a further run of 3 symbols on port 5        23.482 us            up             FAIL, ``garbled`` and
   (case copy)                                                                     ``rx_errors`` of port 5
   ==========================================  ===================  =============  ===============================

The planted faults were run by hand on copies of the RTL, the far end or the case, and no target runs them. The short cases on the same tree, run as ``make tb-short`` runs them, gave 35 passed and the two listed misses in 470 s.

Rounds of damaged triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``damaged_trigger_rounds_loaded`` checks the hung rule of :doc:`link` against a working far end whose trigger copies are all damaged while later triggers follow less than a time-out apart. Ports 3 and 10 stream a transfer of 1500 DATs, so their far ends send an ordered set only every 9 or 10 slots. From 25 us, 15 us after the readout request, the uplink sends six rounds of four triggers, the rounds 54 to 58 us apart and the triggers of a round 3.6 to 4.4 us apart. Before each round both far ends get four ``corrupt pkt0 out 3`` lines, so the first copy and the first two replays of every trigger are damaged. The damage is counted by sequence number, because new triggers go out between the time-out replays of older ones, and the next twelve trigger slots would not hit each trigger three times. Every replay sends the older triggers first, and an older trigger has never had fewer copies than a newer one, so the copies that arrive whole come ahead of the damaged ones. The far end therefore sees no gap and sends no RTR, and only the time-outs recover the triggers. The case runs 445 us, as long as the transfer keeps the lanes loaded, and all six rounds fall inside it.

Besides the reference model's checks, the case has these link checks:

.. table:: Link checks of damaged_trigger_rounds_loaded

   ==================================  =====================================================================
   Check                               Passes when
   ==================================  =====================================================================
   ``stay_up``                         no port goes down
   hub ``rsm_sent``                    24 to 44 on ports 3 and 10. A round takes at least one time-out
                                       before its fourth trigger and three after it, and at most three
                                       before, three after and one before the acknowledgment of a whole
                                       copy, with two resend markers at the start
   hub ``refused`` and ``rtr_sent``    0 on every port
   far end ``slot_errors``             exactly 72 on ports 3 and 10
   far end ``rtr_sent``                0 on ports 3 and 10
   ==================================  =====================================================================

The case fails on a link layer whose hung count restarts at a time-out only when no trigger was sent for the first time in its interval, and ``runs/hung-rounds-2026-12-24.md`` gives both runs.

The link checks were seen to fail on copies of the case run on the working tree. Without the ``corrupt`` lines, the hub sent 2 resend markers to each of the two ports and the far ends saw no damaged slot, so 4 link checks failed. With ``copies`` 6, the hub sent 50 and the far ends saw 144 damaged slots, and 48 trigger checks failed with latencies up to 34.5 us, but neither port went down. A far end given a ``copies`` line for channel 1, towards the hub or with an unreadable count reports an ``ERROR``, and so does one whose claim never finds a packet by the end of the run. A claim must never take the whole copy of a packet claimed before. With a fifth claim on port 3 before round 1, run to 60 us, the far end reports that claim as never used and counts 12 damaged slots. A copy of the far end that let the claim take the whole copy of trigger 10 counted 15 damaged slots and sent 3 RTRs, and reported nothing.

RTR rounds of a damaged trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``damaged_trigger_whole_follower`` and ``damaged_trigger_whole_follower_cable`` check the hung rule of :doc:`link` against a working far end that recovers a damaged trigger through RTR rounds. Ports 3 and 10 stream a transfer of 1500 DATs, as in the rounds case, and the uplink sends two triggers. A ``corrupt pkt0 out n`` line on each port, 1 us before the first trigger, claims that trigger, so its first copy and its next n - 1 replays are damaged. No claim is left for the second trigger, and every copy of it arrives whole. Each whole copy shows the far end the gap, so every damaged copy costs one RTR, one resend marker and one replay, and no time-out fires. The first case damages 12 copies of trigger 3f0e, sent at 56.10 us, with trigger 3f0f at 57.04 us and no cable. The second damages 5 copies of trigger 59a8, sent at 57.00 us, with trigger 59a9 at 58.15 us and 700 ns of cable each way on both lanes, and it adds trigger 59aa at 110 us, which arrives whole. Its latency at ports 3 and 10 and the merged busy-release behind their replies are held to 1200 ns, so the cable's shift of the far end's times to the hub's pins is checked as well. The cases run 445 and 460 us.

.. table:: Link checks of the RTR-round cases, for n damaged copies

   ==================================  =====================================================================
   Check                               Passes when
   ==================================  =====================================================================
   ``stay_up``                         no port goes down
   hub ``refused`` and ``rtr_sent``    0 on every port
   hub ``rsm_sent``                    at least n on ports 3 and 10, one for each RTR
   hub ``timeouts``                    0 on ports 3 and 10
   far end ``rtr_sent``                exactly n on ports 3 and 10, one a round
   far end ``slot_errors``             exactly n on ports 3 and 10
   ==================================  =====================================================================

The resend markers are bounded from below only, because the hub repeats the start-up marker in every slot until the far end's answer arrives, twice without a cable and eight times behind 700 ns. The time-out count stands in for an upper bound.

.. table:: RTR-round cases on the RTL before and after the hung count took an RTR round as a try

   ======================================  =======  ============================  ================================
   Case                                    RTL      Ports 3 and 10                Result
   ======================================  =======  ============================  ================================
   damaged_trigger_whole_follower          ab671c5  down at 73.166 us, up at      FAIL, 71 of 77 and 3 link check
                                                    173.182 us                    failures (both ports down, 15
                                                                                  RTRs from the hub to port 3)
   damaged_trigger_whole_follower          0ba85b8  up, 3f0e whole at 73.556 us   PASS, 86 of 86
   damaged_trigger_whole_follower_cable    ab671c5  down at 74.016 us, up at      FAIL, 81 of 91 and the same 3
                                                    174.082 us                    link check failures
   damaged_trigger_whole_follower_cable    0ba85b8  up, 59a8 whole at 71.996 us   PASS, 100 of 100
   ======================================  =======  ============================  ================================

On 0ba85b8 far end 3 sent its RTRs every 1.32 us from 57.99 to 72.51 us without a cable, and every 2.64 us from 59.73 to 70.29 us with it. The hub sent 14 and 13 resend markers to each port and had no time-out. On ab671c5 the hub took both ports down 2048 lane cycles after it stored the damaged trigger, before the thirteenth copy in the first case and after the sixth copy had arrived whole in the second, whose acknowledgment had not yet reached the hub. The times are at the hub's pins.

The cable was measured in the same runs with ``+trace_lanes``. Trigger 59a9 reached far end 3 at 59.715 us and far end 4, which has no cable, at 59.015 us, while both far ends took trigger 3f0f at the same moment in the first case. Far end 3 received the resend marker for each RTR 607 ns after sending it without a cable and 1967 ns after with it. The round trip grows by 1360 ns and not 1400 ns, because the hub sends the marker at its next slot start. Neither the hub nor the far ends saw a slot error on the cabled lanes other than the planted ones.

The link checks and the cable were seen to fail on planted faults, each run on a copy in a build folder, with the RTL of 0ba85b8 unless the table names another.

.. table:: Planted faults of the RTR-round cases and the lane cables

   ===============================================  ====================================  ====================================
   Fault                                            Case                                  Failed checks
   ===============================================  ====================================  ====================================
   every trigger-channel packet refused             damaged_trigger_whole_follower        ``refused`` (283 to 403 a port),
   (``store_ready`` of ``link_receive``)                                                  hub ``rtr_sent``, ``timeouts`` (55
                                                                                          and 52), 28 of 72 reference checks
   case copy without the second trigger             damaged_trigger_whole_follower        ``timeouts`` (12 a port), far end
                                                                                          ``rtr_sent`` (0), trigger 3f0e at
                                                                                          57.6 us over the 20 us bound
   case copy with 13 damaged copies                 damaged_trigger_whole_follower        far end ``rtr_sent`` and
                                                                                          ``slot_errors`` (13)
   case copy without the ``corrupt`` lines          damaged_trigger_whole_follower        ``rsm_sent`` (2), far end
                                                                                          ``rtr_sent`` and ``slot_errors`` (0)
   cable that drops an edge less than 4 ns after    damaged_trigger_whole_follower_cable  ports 3 and 10 never come up
   the one before
   cable queue of 128 edges                         damaged_trigger_whole_follower_cable  ``ERROR`` of a full queue at
                                                                                          0.45 us, ports 3 and 10 never up
   far end that logs at its own pin                 damaged_trigger_whole_follower_cable  trigger 59aa at ports 3 and 10 in
                                                                                          1532 ns, both replies in 1488 ns
   ===============================================  ====================================  ====================================

The hung and damaged-trigger cases before these passed on 0ba85b8 as on 7f68302. hung_front_end_port9 passed 271 of 271 with port 9 down at 98.866 us, 78.7 us after the first bit of its first unanswered trigger, and up again at 198.916 us. damaged_trigger_three_times passed 261 of 261, damaged_trigger_loaded_front_ends 369 of 369, damaged_trigger_rounds_loaded 350 of 350 (32 resend markers to each port, 72 damaged slots, no RTR) and two_damaged_triggers_loaded 465 of 465 (50 resend markers, 96 damaged slots, no RTR). The listed miss hung_front_end_port9_trigger_burst still fails 4 of 731 checks, with port 9 down at 32.566 us by the crossbar's rule and up at 132.699 us, every delivery to the other ports in 832 ns and no refused packet or RTR on them.

Both directions at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``line_rate_both_directions`` (full length, review row R17) loads both directions of every lane at once. Every front end answers queued readout requests with 4 KB fragments, four requests outstanding from the start and one more after each readout status reaches the uplink, so the front ends offer about three times what the gigabit port can take and are held back through the block handshake. From 20 us the uplink sends a trigger every 880 ns (one in four slots), which every front end answers with a busy-release. From 30 us it sends slow-control requests back to back, each of 500 register writes to address 0x0200, which no node holds, so the endpoint and every front end answer with an empty reply. The case runs to 2450 us and leaves its last 20 us unchecked, because readout and slow control are still running at the end.

A request of 500 writes takes about 170 us to arrive, longer than the slow-control time-out of 100 us (the reset value), which the crossbar counts from the request HDR. Every merge therefore ends at its time-out with every source missing (mask 0x1fff) before any reply can arrive, and the next request follows the last one's TRM at once. Shorter requests would leave the outcome to the front ends' lanes. A front end sends its reply at the lowest priority, behind busy-release packets (half of its lane) and readout, which fills the rest until the hub withholds the ACK. A reply can therefore wait longer than the time-out, and whether it arrives in time differs between the hub and the reference model. The requests are given with the scenario key ``write_run`` (first register, count and first data value), which expands into writes to consecutive registers.

Besides the stream, trigger, UDP and rate checks of every case, two checks apply:

.. table:: Checks of line_rate_both_directions

   ============  ===================================================================================
   Check         Passes when
   ============  ===================================================================================
   lane p        far end p logs at least the slot bound below in packets from 200 us to 2200 us
   line busy     the time from the first datagram to the last, less the wire time of every datagram
                 after the first (its UDP payload plus 66 bytes), is at most 2% of that time
   ============  ===================================================================================

The slot bound comes from the lane figures of :doc:`rates`. A window of W = 2000 us holds W / 220 ns = 9090 slots, of which 8 in 9 carry a packet, 8080 packets or 4.04 M packets/s. The far ends log HDR, DAT and TRM only, so the slots that the hub fills with other packets are taken off. Each readout request on the lane costs one EOB (counted from the request TRMs logged in the window), and each block of a front end costs one ACK. A block is at least 129 packets and 17 ordered sets, 146 slots or 32.1 us, so a window holds at most 63 ACKs. Two more slots are allowed for the packets cut by the window edges. The bound is therefore 8080 - 63 - 2 - requests, about 8010 packets.

The line-busy bound follows from the gigabit figures of :doc:`rates`. While the front ends are held back, only the gaps between sub-events may leave the line idle, and the builder needs at most one cycle there, so 2% is a wide margin. No check at the pins tells a withheld ACK from other causes of a held block. The far ends' ``STATS`` lines give ``rtr_received`` and ``replayed`` for each port, and the hub's ``LINKSTATS`` lines give ``refused`` and ``rtr_sent``. A hub that refused readout packets instead of withholding the ACK would show RTRs there. Run ``hub_tb`` with ``+link_trace`` to see the header of every refused packet and the data of every RTR, whose last byte is the mask of the channels it rewinds. These counts are read from ``sim.log`` by hand and are not part of ``hubref check``.

The downstream lanes carry only what the uplink sends them, so the case fills them with slow-control requests. Triggers cannot take more of the slots. Each costs every front end two busy-release packets on its own lane, and the gigabit line needs about 1.25 M readout packets a second from each port, so a trigger in every third slot (1.52 M/s, 3.03 M packets/s of busy-release) would leave a front end less than the readout needs. The hub forwards one slow-control request at a time, and the next HDR waits for the previous TRM and merged reply. With requests longer than the time-out this costs no slot, and the downstream lanes lose only the slots of ordered sets, triggers, ACKs and the readout requests with their EOBs. In the reference model each lane carries 8106 packets in the window, more than 8 in 9 slots, because a trigger may take the slot of a due ordered set.

On an export of 20ac365 the case passes 31,342 of 31,342 checks (``runs/tb-full-2026-12-20.md``). Every downstream lane carried 8087 to 8090 packets in the window (4.04 M packets/s) against the bound of 8010, with 2273 trigger packets, 10 readout request packets and about 5800 slow-control request packets on port 1. The UDP payload reached 119.62 MB/s with the line never idle, all 31,080 trigger deliveries took 830 to 832 ns, every merged slow-control reply carried mask 0x1fff as the model gives, and no port refused a packet or sent an RTR. The earlier form of the case, with 32-write requests to each front end in turn, failed 14 of 31,342 checks on fd1ffda at 1.36 M packets/s a lane. Its differences came from the reference model and the case, and its refused packets were slow-control packets only (review row R38).

Full-length cases
~~~~~~~~~~~~~~~~~

``make tb-full`` ran on exports of commits ec26e94 and 41234c4, two cases at a time, and the rate cases ran again on d971ef8 with far ends that wait for each request (``runs/tb-full-2026-12-20.md`` gives every figure and the run times). Every case of this chapter passed on both commits. The rate cases gave 113.14 MB/s of UDP payload with twelve 4 KB fragments and 117.05 MB/s with twelve 8 KB fragments on both commits, and 103.22 MB/s with the smallest sub-event of 39 words on 41234c4, which holds the queued readout requests. trace_capture_full failed on 41234c4 (792 of 1086 records read back).

The smallest-size case passed on the RTL before the queue as well, because every far end sent its transfer at the time the model gave it, whether or not the hub had forwarded the request. The far ends of the rate cases therefore wait for each request (the ``respond`` stimulus line) since c115a85. With that, the case passes at 103.21 MB/s on d971ef8 and fails at 76.56 MB/s on the RTL of 5f64f10, where only 532 of 700 sub-events leave by the end.

Limits
------

The testbench does not cover the following:

- A rate case sends its readout requests at a fixed spacing, so its figure shows that the hub carried that offered rate, not the highest rate it can carry. Only ``line_rate_both_directions`` loads the downstream lanes, with slow-control requests that outlast the time-out, so no case loads them with merges that complete.
- A hung far end stops its whole link logic at once. A front end that acknowledges now and then, or refuses only some channels, is not modelled.
- A ``garble`` run starts only behind a packet slot, so it cannot be placed on a lane that carries ordered sets only, and no case sends code errors that are separated by single good symbols.

- Far ends never react to what they receive. Every reply is placed in the stimulus by the reference model, so a hub that is much slower than the model makes replies arrive before their requests. The far end then prints a ``NOTE``, and the case usually fails on a later check.
- The far end's start-up and credit rules follow the link message model and the link layer.
- The rejoin bound does not cover a lane that returns in the middle of an eye search.
- The receiver samples ideally, so the hub's transmit jitter and eye are not checked. The far-end drift is within the stated rate only.
- The far end drains its readout queue at once, so in the hub testbench the hub never waits for an ACK from a full far end.
- The far end never sets the hold flag in its own IDL and RTR, so the hub's reaction to a far end's hold is not exercised at the pins.
- The MDIO checks only watch idle levels. There is no MDIO traffic.
- The FT232H and SDRAM models place every pin change at one delay inside the assumed range. They judge the hub's outputs against the budgets but do not sample the hub's inputs at the worst case, so the hub's own input timing is covered only by the budgets.
- A host request reaches the hub at a time that the stimulus fixes, so a case must place it to be waiting when its reset ends. The FT232H model and ``hub_tb`` then confirm that the access was waiting and was taken within their limits (8 host cycles, 16 core cycles), not that it was taken in the very first cycle.
- Under Icarus the models build and run, but the clean run of ``models_tb`` fails, so its planted faults prove nothing there: the bench reads each SDRAM word one edge late and the model finds the bus released before its last read word. The cause has not been traced, and ``tb-four-state`` has not run the models. Two Icarus 13 faults shaped the code: ``$isunknown`` of a concatenation always gives 1, so the models reduce with XOR instead, and a queue inside an automatic task stops ``vvp`` with a segmentation fault.
- The cut-frame path of the PHY model depends on a frame being on the line when the Ethernet transmit reset comes, which depends on the hub's speed.
- Hub settings other than the register reset values cannot be applied.
