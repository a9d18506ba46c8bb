Reference model
===============

The reference model ``hubref`` predicts, transfer by transfer, what the far end of every hub port receives and which UDP datagrams leave the gigabit port. It is written in Python from the formats, operation, crossbar and register chapters and shares no code with the RTL. It reads a scenario (a JSON file in ``tests/cases``), runs the far ends of all thirteen lanes and the hub as one event-driven simulation, and writes two files for the pin-level testbench: the stimulus, which the testbench plays into its far-end models, and the expected result, which the model later compares with the testbench's observation log.

::

   python3 -m hubref generate tests/cases/CASE.json build/refmodel/CASE
   (run the testbench, which reads stim.txt and writes observed.txt)
   python3 -m hubref check build/refmodel/CASE/expected.json build/refmodel/CASE/observed.txt

Run the commands from ``refmodel`` or put ``refmodel`` on ``PYTHONPATH``. ``generate --observe`` also writes ``model_observed.txt``, the observation log that the model itself would produce, which is useful as an example of the format. ``check`` prints one PASS or FAIL line per check and ends with ``N passed, M failed``. Its exit status is 1 when any check fails, when a line of the observation cannot be parsed, or when the files cannot be read.

.. table:: Make targets

   ======================  ========  ==================================================================
   Target                  Set       What it runs
   ======================  ========  ==================================================================
   refmodel-test           CI        the unit tests in ``tests/refmodel`` with pytest
   refmodel-faults         CI        ``tests/refmodel/break_model.py``, which plants each of its listed
                                     faults in a copy of the model and fails unless a unit test catches it
   refmodel-cases          CI        ``generate`` on every short case, then ``check`` of the model's
                                     own observation against the expected file
   refmodel-cases-full     release   the same for the cases marked ``"length": "full"``
   ======================  ========  ==================================================================

The model needs only the Python standard library. The unit tests need pytest, which the targets do not install.

How the model works
-------------------

Each lane is modelled in both directions by a transmitter with three channel queues. It sends one packet or ordered set per 220 ns slot, an ordered set after eight packets unless a trigger waits, the channels in fixed priority, and readout blocks closed by EOB after 128 packets or a TRM, each block held until its ACK. The hub's readout queues hold 512 packets per downstream port, and the ACK for a block is sent only while room for another whole block remains. A corrupted packet stalls its own channel in that direction for one retransmission round trip (1320 ns) and is then sent again, so a bit error changes timing and never content. The other channels go on, because each channel has its own sequence numbers, so a trigger offered behind a corrupted readout packet is sent in the next slot. A cable (``cable_ns``) delays every packet and ACK of its lane by its length and adds twice its length to each retransmission round trip, and the model logs what a far end receives and sends at the hub's pins, as the testbench does. The hub's core follows the operation and crossbar chapters: triggers are forwarded at once, busy-release and slow-control replies are merged, the builder takes blocks in rotation, and the gigabit port sends one datagram at a time and obeys PAUSE frames. Up to four readout requests are outstanding, as the queued readout requests of the crossbar chapter (:doc:`core_units`) give (review row R25). Each sub-event opens when the one before has closed, in request order, and its readout time-out starts then. A port whose first HDR belongs to a later queued readout is missing at once, without a time-out flag, and a restart marks the port in every queued readout as well.

Slow-control replies are merged as the crossbar chapter gives. The merge takes its sources in the order endpoint, port 1, ..., port 12, and a reply that arrives before those of the lower ports waits until each lower port has answered, dropped or been marked missing. Once the DATs taken fill the 512-word buffer, any later source whose reply has arrived is taken. The model takes whole replies, so it sees the buffer full only after the reply that fills it, where the crossbar may take later sources while that reply still arrives. While the buffer has room, a silent port therefore takes the held replies of every higher port with it at the time-out. With port 1 silent and all twelve ports present, the merged reply carries the missing mask 0x1FFE even when ports 2 to 12 answered in time. The time-out (SLOW_CONTROL_TIMEOUT, 100 us unless the case sets ``slow_timeout``) counts from the request's HDR, because the crossbar opens the merge with it. The model starts it when the HDR reaches the hub plus the corner's forward delay. A request that takes longer than the time-out to arrive ends its merge before the endpoint can answer, so every source is missing, the endpoint as bit 0 of the mask, and the reply carries no DAT. The front ends' replies that follow are discarded. With the default time-out and no other traffic on the uplink, this happens from 404 accesses (406 packets) on, in the model at c0adf37.

The builder and the gigabit port hold 1760 words between the builder's input and the line. They are the gigabit port's 512-word FIFO and its four 183-word datagram slots (:doc:`gbe`), and the builder's four block slots of 128 packets, each with its block header (129 words, :doc:`core_units`). The model keeps one count of these words. The builder takes a block only while the block, the two trailer words and one whole datagram still fit, and a datagram leaves the count when its frame has left the line. When the line is the bottleneck, a sub-event therefore closes, and its readout status goes to the uplink, only once the words of it still unsent fit in the 1760. In the unit test of this rule at ac99fe7, a readout at 10 us of twelve ports with 400 DATs each (a sub-event of 4875 words) has its status reach the uplink at 268 us, 152 us after the front ends finished sending, with 1581 words still to go out. The model held 4096 words before 470f0ca and answered the readouts of line_rate_both_directions about 100 us ahead of the hub on fd1ffda.

Every front end in a scenario is a behaviour model. When it receives a trigger it sends a busy-release after its busy time, and it answers every slow-control request from its own register file. It answers readout requests one at a time in the order they arrive, each with its data transfer after its response time. A request that arrives while an earlier transfer is still being sent waits until that transfer's TRM has left, and its response time counts from then. ``generate`` first runs the scenario with these models active, with every rejoin taking the whole rejoin bound, and records every packet they send. A front end behind a rejoining lane therefore answers as late as the hub can make it, and no reply in the stimulus can reach the hub before its request. That record becomes the ``send`` lines of the stimulus, so the testbench's far ends never need to react to what they receive. The model then replays the fixed stimulus five times with different hub timing (the corners below) and keeps every result that occurs as an accepted alternative. This is how outputs that depend on timing the specification leaves free, such as the moment within 10 us at which a dropped port leaves the merges, are accepted either way.

.. table:: Timing corners

   ============  =====================================================================
   Corner        Setting
   ============  =====================================================================
   nominal       lock loss seen 400 ns after a drop and 600 ns after a run of code errors, a hung
                 front end dropped 73.44 us after the first trigger offered to it, 300 ns from
                 packet to forward
   late_detect   lock loss seen 9 us after a drop and 1 us after a run of code errors, a hung front
                 end dropped after 123.1 us
   fast_hub      100 ns from packet to forward and from last reply to merged reply
   slow_hub      600 ns to forward, 2000 ns from last reply to merged reply
   slow_rejoin   the rejoin bound (70 us) from resume, restart or reset end to link up
   ============  =====================================================================

Every scenario starts the same way. At 2 us the uplink writes 1 to ETHERNET_CONTROL (0x0048) in a slow-control request to the hub's own address (transfer number 0xFFF0), and at 6 us the PHY model sends an ARP request. The model's gigabit port starts no frame until that write has reached the hub, and a core reset clears the register again, so a case with a core reset writes it again once the uplink is back (``reset_core`` does so at the rejoin bound plus 30 us). The reply to the write must carry status 0, which holds since the register was added (fe9493c).

A run of code errors (the ``garble`` event) acts by its length. From the sixteenth symbol in a row the hub's lane PHY loses lock (see :doc:`phy`), and the link goes down with the session kept. The lane is clean again right after the run, so the eye search starts at once and the port rejoins as after a short drop, with nothing lost. A block that was partly received at the drop therefore leaves whole in a late sub-event. A shorter run only loses the packets of the slots it covers. The model takes every packet whose slot starts within one slot plus the run after the event, and each one stalls its channel for a retransmission round trip, as a corrupted packet does. No link goes down, and only timing changes. The hub must take the port down within 1 us of the event, far below the 6.8 us of the PHY's loss timer, which alone would not fire at all while valid sets still arrive behind the run. The table derives the bound.

.. table:: Drop after a run of 16 code errors, from its event to ``core_port_up`` low

   ============================================================  =======
   Part                                                          Time
   ============================================================  =======
   far end's wait for a slot start behind a packet slot, at      440 ns
   most two slots on a lane that carries packets
   16 symbols on the wire                                        320 ns
   PHY receive path to the decision (6 lane cycles, see          56 ns
   :doc:`latency`) and ``rx_locked`` low in the next cycle
   link layer down (2 lane cycles, see :doc:`link`)              16 ns
   crossing to ``core_port_up`` at the fourth core edge, and     83 ns
   the port end's register (5 core cycles)
   total                                                         915 ns
   ============================================================  =======

The bound of 1 us leaves 85 ns for the far end's phase (at most 13 ns in the testbench). The rejoin is checked from the event, which makes the rejoin bound stricter by the length of the run. ``generate`` refuses a ``garble`` at a moment when the far end of the behaviour run has no packet to send, because the far end starts its run behind a packet slot.

Every session of a lane starts with both senders waiting for the block credit. Each receiver sends its credit ACK 660 ns after link up, the hub only once its readout queue for that port has room for a whole block, so a front end's first block leaves one ACK later than it would without the credit.

Because replies sit in the stimulus at fixed times, the hub's real latency must stay below the front ends' busy, readout and slow-control delays. ``generate`` refuses a delay under 1500 ns, and the cases use 2000 ns or more. For the same reason it refuses a case in which a readout request has to wait because four readouts are outstanding, or a slow-control request for the previous merge, since that moment depends on the hub's speed. It also refuses a request from the uplink that is sent while a downstream port may still be rejoining (from the resume, restart or reset end up to the rejoin bound), since whether that port takes part depends on its rejoin time. A request sent while the uplink itself rejoins waits for the uplink and is accepted. ``generate`` refuses a case whose traffic is still running within 20 us of its end, unless the case sets ``open_end``, in which case the last 20 us are not checked.

Scenario files
--------------

A scenario is one JSON object. Numbers may be given as integers or as strings such as ``"0xF000"``.

.. table:: Scenario keys

   ==================  =====================================================================================
   Key                 Meaning
   ==================  =====================================================================================
   name                case name, used for the output directory
   description         what the case exercises
   length              ``short`` (run in CI) or ``full`` (run at a release)
   end_ns              end of the run
   open_end            true when traffic may still run at the end, so the last 20 us are left unchecked
   rate_check          true to check the UDP payload rate (see the ``rate`` check)
   reply_latency       list of ``{"port": p, "number": n}``, each a busy-release whose merged reply is held to
                       1200 ns (see the ``reply`` check)
   reactive_readout    true to give every far end a ``respond`` line with its front end's readout_ns
   link_checks         checks of link events that the pin-level runner makes and the model ignores
                       (see :doc:`testbench`)
   connected           ports whose far end exists (default all 13). Others never come up
   hub                 hub settings, the names of the ``config`` table below
   uplink              ``{"address": ...}``, the network address of the trigger system (default 0x0001)
   front_ends          ``default`` and per-port objects with the front-end keys below
   events              list of timed events, see below
   ==================  =====================================================================================

.. table:: Front-end keys

   ===============  =========  ==================================================================
   Key              Default    Meaning
   ===============  =========  ==================================================================
   address          0x0100+p   network address of the front end on port p
   group            0x01       group, so it answers 0xFF00 plus this value
   registers        empty      register file, address to value. Unknown registers read as zero
   busy_ns          3000       delay from trigger received to busy-release sent
   busy_status      0          TRM status of the busy-release
   readout_ns       3000       delay from readout request received to data sent
   data_packets     8          DAT count of the data transfer: a number, a list indexed by the
                               trigger number modulo its length, or an object keyed by trigger
                               number with a ``default``
   readout_status   0          TRM status of the data transfer
   slow_ns          2000       delay from slow-control request received to reply sent
   ignore_triggers  none       trigger numbers it never answers
   ignore_readouts  none       readout numbers it never answers
   cable_ns         0          cable between the hub and the far end, each way, from 0 to 700 ns
   auto             true       false turns the behaviour model off, so only explicit events send
   ===============  =========  ==================================================================

The data transfer is HDR (the front end's address, the request's source, the DAT count, the trigger number), the DAT packets and TRM. DAT k of port p for trigger n carries p in bits 63:56, n in bits 55:40, (k x 0x9E37) modulo 2^16 in bits 31:16 and k in bits 15:0, so a misplaced packet names its origin.

Every event has ``t`` (ns), ``port`` (0 to 12, ``gbe`` or ``hub``, default 0) and ``do``. A time (``t`` or ``end_ns``) can also be written ``"rejoin+N"``, which is N ns after the rejoin bound. Use it for traffic that must find a rejoined port, so that the case follows the bound when the lane PHY's eye search changes. Adding ``repeat`` and ``period_ns`` repeats it, with the number increased by one each time where the event has one.

.. table:: Scenario events

   =============  ==========================================  ==========================================
   do             Further keys                                Effect
   =============  ==========================================  ==========================================
   trigger        number, type, info                          uplink sends a trigger
   readout        number, type                                uplink sends a readout request
   cycle          number, type, info, readout_after_ns        a trigger and, after the gap, its readout
                                                              request
   slow           number, target, accesses, write_run         uplink sends a slow-control request. Each
                                                              access is ``["read", reg]`` or
                                                              ``["write", reg, data]``
   send           channel, packets                            the far end sends raw packets, each
                                                              ``[type, payload_hex]``
   busy_release   number, status                              a downstream far end sends a busy-release
   readout_data   number, count, status                       a downstream far end sends a data transfer
   corrupt        slot, direction, copies                     as the ``corrupt`` stimulus line
   drop           mode                                        as the ``drop`` stimulus line
   garble         symbols                                     as the ``garble`` stimulus line
   hang                                                       as the ``hang`` stimulus line
   resume                                                     as the ``resume`` stimulus line
   restart                                                    as the ``restart`` stimulus line
   power_cycle    off_ns, mode                                the front end stops answering, the lane
                                                              drops, and after ``off_ns`` it restarts
   pause          quanta                                      (port ``gbe``) a PAUSE frame
   reset          domain, length_ns                           (port ``hub``) a reset of one domain
   host           number, target, source, accesses            the host sends a slow-control request
                                                              through the FT232H (source 0x0002 by
                                                              default), accesses as for ``slow``
   readback       number, target, source,                     the host reads back every trace record,
                  records_per_request                         numbering its requests from ``number``
   =============  ==========================================  ==========================================

A ``slow`` event can add ``write_run``, an object ``{"register": r, "count": n, "data": d}``. It appends n writes after the listed accesses, the i-th of them (counting from 0) writing d + i to register r + i, with the register wrapping at 16 bits and the data at 32 bits. Use it for a long request, such as one that outlasts the slow-control time-out, instead of listing every access.

Stimulus file
-------------

``stim.txt`` holds one event per line, sorted by time. Every line is ``<time_ns> <port> <event> <args...>`` with decimal time in nanoseconds. The port is a number from 0 (uplink) to 12, ``gbe`` for the gigabit port's PHY model, or ``hub`` for the hub itself. A line that starts with ``#`` is a comment.

.. table:: Stimulus events

   ======  ===========================================  ==================================================================
   Port    Event and arguments                          What the testbench does at that time
   ======  ===========================================  ==================================================================
   0-12    ``send <channel> <type> <payload_hex16>``     Hands the packet to the far end's link transmitter on that channel.
                                                         The far-end link assigns the sequence number, cuts readout blocks
                                                         and adds EOB, and sends in channel priority. ``type`` is ``HDR``,
                                                         ``DAT`` or ``TRM``.
   0-12    ``corrupt <slot_kind> [in|out]``              Flips one bit in the next slot of that kind. ``in`` (the default)
                                                         is the far end's own transmit direction towards the hub, ``out``
                                                         is the hub's transmit direction, corrupted before the far end's
                                                         receiver. The slot kinds are ``pkt0``, ``pkt1`` and ``pkt2`` (a
                                                         packet of that channel, EOB and ACK count as ``pkt1``) and ``IDL``,
                                                         ``RTR``, ``RSM`` and ``STU`` (an ordered set of that type).
                                                         A planted error that has found no slot of its kind by the end
                                                         of the run is reported as a testbench error.
   0-12    ``corrupt pkt0 out <n>``                      Takes the next packet of that channel from the hub that the far
           ``corrupt pkt2 out <n>``                      end has not yet accepted, by its sequence number, and flips one
                                                         bit in each of its first n copies, replays included. Several
                                                         lines claim packets in their order. A claim that found no packet,
                                                         or copies still owed at the end of the run, are reported as
                                                         testbench errors.
   0-12    ``drop noise`` or ``drop low``                The far end's transmitter stops and the lane into the hub carries
                                                         random bits or a constant low level. The far end keeps its session.
   0-12    ``garble <n>``                                From the next slot start behind a packet slot, the far end sends a
                                                         code error in place of each of its next n symbols and then goes on
                                                         with its stream, with its state kept.
   0-12    ``respond <ns>``                              At time 0 only. From then on the far end holds each readout transfer
                                                         until its request's TRM has arrived and ``ns`` have passed since
                                                         then and since its previous transfer left, so its replies follow
                                                         the hub's real forwarding as the model's front ends do.
   0-12    ``hang``                                      The far end keeps its lane locked and keeps sending ordered sets, but
                                                         from now on it sends no packet, takes no packet, answers no ordered
                                                         set and keeps the acknowledgment numbers it last sent.
   0-12    ``resume``                                    The lane carries the far end's transmitter again, or a hung far end
                                                         goes on, with its session and sequence state kept.
   0-12    ``restart``                                   The far end comes back from a power cycle: new session number, all
                                                         queues and sequence state cleared, then the start-up exchange. If
                                                         the lane was dropped, ``restart`` also ends the drop.
   0-12    ``cable <ns>``                                At time 0 only. Both directions of the lane run through ``ns`` of
                                                         cable from the power-on reset, and the far end logs its times at
                                                         the hub's pins.
   gbe     ``pause <quanta>``                            The PHY model sends one PAUSE frame with that quanta value (one
                                                         quantum is 512 bit times, 512 ns).
   gbe     ``arp``                                       The PHY model sends an ARP request for the hub's IP address.
   hub     ``reset <domain> <length_ns>``                Asserts the reset of that clock domain for ``length_ns`` and then
                                                         releases it. Domains are ``lane_left``, ``lane_right``, ``core``,
                                                         ``gbe_tx``, ``gbe_rx``, ``sdram`` and ``host``.
   host    ``send <type> <payload_hex>``                 The host writes the packet's ten bytes into the FT232H. A request
                                                         at time 0 is written before the power-on reset ends.
   host    ``readback <src> <dst> <number> <n>``         The host waits for its replies, then reads back as many trace
                                                         records as the last TRACE_WRITE_POINTER it read, n a request.
   hub     ``config <name> <value>``                     A hub setting, given at time 0 before any traffic (see below).
   hub     ``end``                                       The last line. The testbench stops at this time.
   ======  ===========================================  ==================================================================

A ``send`` line gives the time at which the far end's application offers the packet, not the time it goes on the wire. Every packet of a transfer usually carries the same time, and the far-end link sends it when the channel priority and the readout block handshake allow. A far end never reacts to what it receives, so every reply in the stimulus was placed by the model at a time that leaves a margin over the hub's worst-case latency.

The far-end link transmitter follows the same rules as the hub's link layer: an ordered set after at most eight packets, a waiting trigger ahead of an ordered set that is due, a readout block closed by EOB after 128 packets or after a TRM, and the next block only after the ACK. It also takes no new slow-control packet while the hub's last IDL or RTR carried the hold flag of the link chapter. When either end starts a new session, the far end drops every transfer of which it has already sent a packet and keeps the transfers it has not started, which it sends once the link is up again. A ``restart`` clears everything the far end held.

Time 0 of the stimulus is the start of the scenario, not the power-on reset. The testbench holds every line back until the link of every far end present at the start is up, and that moment becomes time 0. The specification bounds no start-up time, so the testbench waits up to the start limit (70 us, the same figure as the rejoin bound below) and fails the case after it. The hub's own view of every connected port must then be up before the first ``send`` line. A port without a far end gets a ``drop low`` line at time 0, which is applied from the power-on reset, and it must never come up.

The rejoin bound is the longest eye search of the lane PHY chapter on a loaded lane with an eye of 71 taps or more (60 us, which includes the first valid set at the centre) plus 10 us for the start-up exchange, 70 us in all. The testbench's clean lanes give eyes of about 79 taps. The bound is set in ``constants.py`` as ``REJOIN_BOUND_NS``, and it must follow the PHY chapter whenever the search changes. Note that it does not cover a lane that comes back in the middle of a search, where the PHY may first finish the search that is running.

.. table:: Hub settings in ``config`` lines

   ================  ==================  ====================================================
   Name              Default             Meaning
   ================  ==================  ====================================================
   address           0xf000              hub network address (register NETWORK_ADDRESS)
   group             0x00                hub group (register GROUP)
   mac               02:00:00:00:00:01   hub MAC address
   ip                192.168.1.2         hub IPv4 address
   udp_port          50000               UDP source port
   dest_mac          02:00:00:00:00:02   event builder MAC address
   dest_ip           192.168.1.1         event builder IPv4 address
   dest_udp_port     50000               UDP destination port
   trigger_timeout   1000000             busy-release merge time-out in ns (whole microseconds)
   readout_timeout   1000000             readout time-out in ns
   slow_timeout      100000              slow-control merge time-out in ns
   ================  ==================  ====================================================

The defaults equal the reset values of the hub registers, so a testbench that leaves the registers alone matches a case that sets no ``hub`` key. A case that changes a setting needs the testbench to set the matching parameter or register before traffic starts.

Observation file
----------------

The testbench writes one line per observed event, in time order. Times count from time 0 of the stimulus, and an event before it (a link coming up at the start) is logged at 0. Lines that start with ``#`` and empty lines are ignored. Any other line that does not match the table is an error.

.. table:: Observation lines

   ===========================================  ==================================================================
   Line                                         Written when
   ===========================================  ==================================================================
   ``<t> <port> rx <channel> <type> <hex16>``   The far end of that port accepted a packet from the hub (good CRC,
                                                in sequence, after retransmission is resolved). HDR, DAT and TRM
                                                only, never EOB or ACK. Each packet is logged once.
   ``<t> 0 trig_first <number>``                The uplink far end puts the first bit of a trigger HDR on the wire.
                                                Log the first transmission only.
   ``<t> <port> trig_last <number>``            A downstream far end has received the last bit (the CRC symbol) of
                                                a good trigger HDR. Log the first good reception only.
   ``<t> <port> reply_first <number>``          A downstream far end puts the first bit of the TRM of a busy-release
                                                on the wire. The number is the TRM's request number. Log the first
                                                transmission only.
   ``<t> gbe udp <hex>``                        The PHY model received a good frame that holds a UDP datagram. The
                                                hex string is the whole UDP payload, fragment header included.
   ``<t> gbe frame <hex>``                      Optional. The whole Ethernet frame from destination MAC to the end
                                                of the payload, without preamble, padding and FCS. When present,
                                                the header fields are checked as well.
   ``<t> <port> link up`` or ``link down``      The hub's own view of that port (``core_port_up``) changed.
   ``<t> host rx <type> <hex16>``               The host received a whole reply packet from the FT232H. The type
                                                and payload are given, since the header must be channel 2 and
                                                sequence 0.
   ===========================================  ==================================================================

The number in ``trig_first`` and ``trig_last`` is the trigger number from the HDR payload (bits 15:0) in decimal. Hex strings are written without ``0x``, in either case.

Expected file
-------------

``expected.json`` is written by ``generate`` and read only by ``check``, so you never need to write it. Its top level holds the case name, the end time, the bounds used by the checks and the lists below. ``subevents`` and ``notes`` are there for you to read and are not checked.

.. table:: Expected file keys

   ===============  ======================================================================================
   Key              Contents
   ===============  ======================================================================================
   streams          for each ``"<port>/<channel>"``, a list of alternative sequences, each a list of
                    transfers, each a list of ``"<type> <hex16>"`` strings
   udp              a list of alternative datagram sequences, each a list of hex strings
   frame            the Ethernet, IPv4 and UDP header values the ``frame`` lines must carry
   triggers         for each trigger, its number, the ports that must receive it, the ports that may, the
                    ports exempt from the latency bound, and the model's own latency for reference
   drops            for each drop, the port, the time and the latest time for ``link down``
   rejoins          for each resume, restart or lane reset, the port and the time after which ``link up``
                    must follow
   dead             ports that must never come up
   links_up_by_ns   the time of the case's first ``send`` line, the start-up write not counted
   replies          the busy-releases of ``reply_latency`` with their bound
   rate             for a case with ``rate_check``, the bound (100 MB/s), the least span (2 ms) and the
                    model's own rate
   rejoin_bound_ns  the longest time from a rejoin's cause to its ``link up``
   start_limit_ns   the longest wait of the testbench for the far ends' links at the start
   subevents        the sub-events of the nominal corner (number, sequence, masks, flags, length)
   notes            discarded replies and dropped transfers of the nominal corner
   host             a list of alternative sequences of host replies, each reply a list of packet texts.
                    A ``_`` in a payload matches any hex digit, and ``"*"`` stands for the readback
   trace            for a triggered capture, the chosen ports, both windows, the trigger HDR and each
                    chosen port's packets on each channel from the capture's start
   ===============  ======================================================================================

An item of a sequence can be ``{"optional": transfer}``, which matches that transfer or nothing, or the wildcard ``"*"``, which matches any number of items. Optional items mark deliveries near a reset or a restart, and the wildcard stands for the datagrams of a sub-event that a reset of the core or of the Ethernet transmitter overlaps, because the specification leaves their loss open. A wildcard is also placed at the time of every such reset, even where the model sent nothing, because a sub-event cut by a core reset can still leave its last buffered datagram, marked last and without a trailer (see :doc:`gbe`).

Checks
------

.. table:: Checks made by ``check``

   ==============================  ==================================================================================
   Check                           Passes when
   ==============================  ==================================================================================
   ``parse``                       every line of the observation was understood
   ``stream <port>/<channel>``     the packets the far end received on that channel, in order, equal one of the
                                   alternatives (a port and channel with no expected traffic must receive nothing)
   ``trigger <n> port <p>``        ``trig_last`` of trigger n at port p follows ``trig_first`` of trigger n by at most
                                   1200 ns, or by at most 20000 ns for a port exempt from the bound
   ``trigger <n> first bit``       fails when the uplink never sent trigger n
   ``udp``                         the datagrams, in order, equal one of the alternatives
   ``subevent <n> structure``      the datagrams of sub-event n, rebuilt in fragment order, form a sub-event whose
                                   header, block headers, trailer mark, length, sequence number and late flag agree
                                   with the formats chapter (skipped when a reset in the case may cut a sub-event)
   ``frame <k>``                   the headers of frame k carry the expected addresses and ports, matching IPv4 and
                                   UDP lengths, DF, TTL 64, a valid IPv4 header checksum and a zero UDP checksum,
                                   and its payload equals the k-th ``udp`` line
   ``linkup <port>``               the port's first ``link up`` comes before the first ``send`` line
   ``dead <port>``                 the port never comes up
   ``reply <n> port <p>``          the first ``rx`` of the merged busy-release HDR of request n on the uplink
                                   follows ``reply_first`` of port p by at most 1200 ns
   ``rate <figure>``               the UDP payload of every datagram after the first, divided by the time
                                   from the first ``udp`` line to the last, is at least 100 MB/s, and that
                                   time is at least 2 ms. Fewer than two datagrams fail
   ``drop <port> at <t>``          a ``link down`` for that port lies between t and t + 10000 ns, or t + 1000 ns
                                   for a run of 16 code errors or more
   ``rejoin <port> at <t>``        a ``link up`` for that port follows t by at most the rejoin bound, and
                                   comes before the end of the run
   ``host replies``                the host's replies, in order, equal one of the alternatives. A case
                                   without host requests must see no reply
   ``trace counts``                TRACE_RECORDS_WRITTEN equals TRACE_WRITE_POINTER and the trigger
                                   index plus one plus the post-trigger window, and the trigger index is
                                   at least the pre-trigger window
   ``trace readback``              every record from 0 to the count was read once
   ``trace record fields``         the trigger record is port 0's trigger HDR with the trigger flag alone,
                                   every other record is of a chosen port with no flag but the time
                                   restart on the first record of each side, and EOB and ACK appear only
                                   on channel 1
   ``trace port <p> channel <c>``  the sequence numbers follow each other, and the HDR, DAT and TRM
                                   packets equal the model's packets of that port and channel from the
                                   first one after the start
   ``trace timestamps``            records of one port lie at least 27 counts (one slot) apart, records of
                                   one side are in order, and no record is more than 16 counts older
                                   than one written before it
   ==============================  ==================================================================================

A drop is checked when the lane stays down for more than 10 us, always for a power cycle, because the new session takes the port down even when the lane comes back sooner, and always for a run of 16 code errors or more. A port is exempt from the latency bound for one trigger when that trigger packet was itself corrupted, on the uplink (every port is then exempt) or on that port's downstream lane, or when the model's nominal corner itself needs more than 1200 ns, which happens only behind a link restart. Such a trigger must still arrive within 20 us. A corrupted packet of another channel never exempts the trigger behind it, however close it comes. A port that may still be rejoining when the trigger is sent (within the rejoin bound after its resume, restart or reset end) may miss the trigger and is exempt from the bound, because the trigger can find its link just coming up, behind the resend marker that starts the session.

The latency chapter bounds only the trigger on its way down. The ``reply`` check holds the merged busy-release to the same 1200 ns. Its path has the trigger path's three slots on the wire (the reply's TRM received whole, the slot already on the uplink, the merged HDR sent whole) and the same stages of logic, with the merge's 6 core cycles in place of the broadcast's 5, about 980 ns in all. A busy-release that waits a retransmit round trip (1088 ns) behind a lost readout packet therefore cannot pass.

The ``rate`` check counts only what the PHY model received at the RGMII pins. Each ``udp`` line carries the time of the end of its frame, so the bytes of the first datagram lie before the span and are left out.

Cases
-----

.. table:: Scenario cases in ``tests/cases``

   ======================================  ======  ============================================================
   Case                                    Length  What it exercises
   ======================================  ======  ============================================================
   trigger_latency_readout_errors          short   triggers under line-rate readout from twelve ports with
                                                   readout bit errors (open end)
   trigger_during_readout_replay           short   triggers while a replay runs on the same downstream lane
   back_to_back_blocks                     short   two back-to-back blocks with no downstream traffic
   back_to_back_blocks_full                full    100 back-to-back blocks
   ordered_set_errors                      short   bit errors in IDL, RTR, RSM and STU in both directions
   ethernet_backpressure                   short   30 us of PAUSE during readout
   ethernet_backpressure_full              full    300 us of PAUSE with every readout queue full
   lane_drop_resume                        short   noise for 15 us in the middle of a block, session kept
   code_error_runs                         short   runs of 15 and 16 code errors from ports 9 and 3 in the
                                                   middle of their 60-DAT transfers under readout and
                                                   triggers, port 3 dropped within 1 us and back with its
                                                   block whole while port 9 and the others stay up
   power_cycle_mid_block                   short   a front end power-cycled in the middle of a block
   port_drop_mid_transfer                  short   a lane held low for good during a transfer
   subevent_over_66k                       full    one sub-event of 67,992 bytes in 47 datagrams
   reset_<domain>                          short   a reset of each of the seven domains alone in mid-traffic,
                                                   with a transfer offered as it ends
   late_busy_release                       short   a busy-release with an old trigger number
   readout_request_error_then_trigger      short   a bit error in an uplink readout request and a trigger
                                                   220 ns later
   slow_control_error_then_trigger         short   a bit error in an uplink slow-control request and a
                                                   trigger 220 ns later
   readout_error_then_busy_release_right   short   a bit error in port 10's first readout packet and its
                                                   busy-release 220 ns later, the last reply of the merge,
                                                   held to 1200 ns to the merged reply
   hung_front_end_port9                    short   port 9 stops acknowledging for 25 us under readout load
                                                   and triggers every 2 us, then resumes
   hung_front_end_port9_trigger_burst      short   the same with a trigger in every uplink slot for 12 us
                                                   from the hang (55 triggers)
   trigger_burst_every_slot                short   the same burst with no hung port
   damaged_trigger_loaded_front_ends       short   ports 1 and 2 send two 1500-DAT transfers while 24 lone
                                                   triggers, 22 to 26 us apart, are each damaged once on
                                                   the way to both ports
   damaged_trigger_three_times             short   ports 1 and 12 send two 1500-DAT transfers while 15 lone
                                                   triggers, 42 to 46 us apart, are each damaged on their
                                                   first copy and first two replays to both ports
   two_damaged_triggers_loaded             short   the same on ports 4 and 8 with 16 pairs of triggers 0.5
                                                   to 2 us apart, neither port dropped and three time-out
                                                   resend markers a pair to each
   damaged_trigger_rounds_loaded           short   ports 3 and 10 send one 1500-DAT transfer while six
                                                   rounds of four triggers 3.6 to 4.4 us apart, the rounds
                                                   54 to 58 us apart, lose the first copy and the first two
                                                   replays of every trigger to both ports (``copies`` 3),
                                                   neither port dropped and no RTR
   damaged_trigger_whole_follower          short   ports 3 and 10 send one 1500-DAT transfer while the first
                                                   of two triggers 0.94 us apart loses its first 12 copies to
                                                   both ports and the second arrives whole, so 12 RTR rounds
                                                   recover the first, neither port dropped
   damaged_trigger_whole_follower_cable    short   the same with 700 ns of cable each way to both ports,
                                                   triggers 1.15 us apart and 5 damaged copies, and a whole
                                                   trigger at 110 us held to the latency and reply bounds
   slow_control_broadcast_84_host          short   the host reads 84 hub registers at 0xFFFF with the
                                                   default time-out, front-end replies sent as fixed
                                                   packets 0.3 to 2 us after the request's TRM
   slow_control_broadcast_400_host         short   the same with 400 registers and a 5 ms time-out, so a
                                                   reply of 402 packets that waits for its merge turn is
                                                   held in its far end, with no RTR and no refused packet
   rate_twelve_ports_4k                    full    six sub-events of twelve 4 KB fragments, one every
                                                   445 us, at least 100 MB/s of UDP payload over 2 ms
   rate_twelve_ports_8k                    full    three sub-events of twelve 8 KB fragments, one every
                                                   860 us, the same rate check
   rate_twelve_ports_smallest              full    700 sub-events of 39 words (HDR and TRM from each port),
                                                   one request every 3.1 us, the same rate check
   twelve_ports_short                      short   twelve 512-byte fragments
   twelve_ports_8k                         full    twelve 8 KB fragments
   noisy_dead_lane                         short   a port with noise and no far end from the start
   host_hub_access                         short   host requests to the hub's registers under readout,
                                                   the first one waiting from the power-on reset
   host_front_end_access                   short   host requests to port 3's front end, another front end
                                                   and a missing address under readout
   host_broadcast_access                   short   host requests to 0xFFFF and to the front ends' group
                                                   under readout
   trace_capture_short                     short   a triggered capture of ports 2, 5 and 9 at line rate,
                                                   windows of 8 records, read back over the host port
   trace_capture_full                      full    the same with windows of 256 and 767 records
   ======================================  ======  ============================================================

The short cases run between 50 and 230 us of simulated time after time 0, because the gigabit line needs about 12 us for every full datagram and the cases with a rejoin place their later traffic after the rejoin bound. ``damaged_trigger_loaded_front_ends``, ``damaged_trigger_three_times`` and ``two_damaged_triggers_loaded`` run 830 us, because two long transfers keep their front ends' lanes loaded throughout, and ``damaged_trigger_rounds_loaded`` and ``damaged_trigger_whole_follower`` run 445 us with one, ``damaged_trigger_whole_follower_cable`` 460 us, because every block handshake of its transfer crosses the cable both ways. ``slow_control_broadcast_84_host`` and ``slow_control_broadcast_400_host`` give the front ends' replies as fixed sends, because the model hands a host request to the crossbar only after its last byte and its behaviour run would place the replies after the time-out. ``slow_control_broadcast_400_host`` runs 880 us, because the host port takes about 430 us to pass on its merged reply of 514 packets.

Host port and trace capture
---------------------------

A host request takes the crossbar's slow-control path like an uplink request, and its merged reply goes to the host instead of the uplink. The model reads a request's bytes at two host cycles each and hands it to the crossbar 400 ns later. It writes the reply at five host cycles a byte (``PIN_STAGES`` 2), so a reply of ten packets takes 8.3 us. ``generate`` refuses a case in which the host sends a request less than 2 us after the model's reply to the one before, because the host must wait for each reply. A request for the hub alone may wait for an open merge, because no front end answers it. To place the front ends' replies late enough for a slower hub, the behaviour run reads host bytes at six cycles each and adds 3 us.

A host reset discards every reply owed for a request that the crossbar has already taken, even when the reply arrives after the reset, and a request sent during the reset is read when it ends. ``generate`` refuses a host reset that meets a request being read or a reply being written, since the outcome then depends on the byte in flight.

The trace model holds the trace registers. Settings are taken only while the capture is stopped or done, otherwise the refused-setting bit is set. A start clears the counts and enters the pre-trigger window. The model counts HDR, DAT and TRM packets of the chosen ports as records, fires on the chosen trigger once armed and stops after the post-trigger window. TRACE_WRITE_POINTER, TRACE_READ_DATA to TRACE_READ_DATA_3, TRACE_TRIGGER_INDEX and TRACE_RECORDS_WRITTEN depend on the hub's timing and match any value in the host check, while TRACE_STATUS, TRACE_RECORDS_LOST and the settings must match exactly. The SDRAM is taken to be initialized 80 us after time 0 and 100 us after the end of an SDRAM reset, and ``generate`` refuses a status read within 20 us of that moment. An SDRAM reset returns the registers to their reset values and ends the capture. The host reads back a record in about 6 us (its four words and their share of a request), so ``generate`` refuses a case that leaves less than 6.5 us a record of the model's count between the readback and the end.

The trace chapter does not say whether the capture goes on writing while it is armed. The check therefore reads the trigger index from the hub and requires only that it is at least the pre-trigger window. The power-on reset restarts the time base, so the first record of each side after it carries the time-restart flag.

Decisions the specification leaves open
---------------------------------------

The model decides the following points. Each one is a proposal for the specification, and a testbench failure on one of them should be settled there.

- The HDR of a busy-release, a front end's data transfer and a slow-control reply carries the request's source as its target. The merged busy-release, the readout status transfer and the merged slow-control reply carry the hub as source, the request's source as target and the number of DATs as length.
- Bit 15 of a merged TRM status is set on all three channels when a port is missing.
- A request addressed to the hub alone is answered in the merged form, with a missing-port mask of zero in place of the checksum. The register chapter describes the endpoint's own reply with the checksum of its DATs, which would be the other choice.
- A port that restarts (new session) while the open sub-event still waits for its transfer is set in the missing-port mask and in the error-port mask, and trailer flag bit 1 is set. A port that drops with its session kept is only missing. When the restart is seen after the sub-event has closed, nothing more is flagged, because the port was already missing. The crossbar chapter sets the error bit only for checksum errors, so one of the two chapters must change.
- After a drop with the session kept, nothing the far end sent is lost. The remainder of the transfer, including a block that was partly received at the drop, reaches the builder after the rejoin and leaves as a late sub-event. The crossbar chapter does the same by parking the packets of such a block that the builder had already taken.
- A far end that sees a new session drops the transfers of which it has already sent a packet and keeps the transfers not yet started. The hub's link layer does the same for a far-end restart. A reset of a lane side or of the core clears the hub side completely.
- Sub-event sequence numbers start at 0 after a core reset and are given in the order in which sub-events are sent, late ones included. A late sub-event found while the builder looks at the ports' first packets therefore takes a lower number than the sub-event that found it.
- Datagrams are cut every 183 words with no regard to the trailer, so a sub-event of 183k + 1 words has trailer 0 in its second-to-last datagram and trailer 1 alone in its last.
- A reply that arrives while no merge of its channel is open or queued is discarded at once.
- Four busy-release merges wait besides the open one, as the operation chapter and the unit bench of the core units give, while the crossbar chapter says only that the queue holds four merges. A further trigger is forwarded without a merge. The model first counted the open merge among the four, and hung_front_end_port9 then met the RTL's merged reply for the fifth waiting merge.
- A power cycle always takes the port down, so it is checked against the 10 us drop bound even when the far end returns within 10 us.
- A front end that hangs (keeps its lane but stops acknowledging) is dropped by the link layer's hung rule (see :doc:`link`), with its session kept. It takes nothing and sends no RTR, so every trigger time-out restarts the hung count, and the port is dropped at the seventeenth time-out after the first trigger it leaves unanswered, whether or not more triggers follow. The model assumes that a hung far end sends an ordered set in every slot, as the testbench's does, so no time-out waits for an overdue set. The time-outs then come at least 540 lane cycles (4.32 us) apart, the first 540 to 568 cycles after the trigger is stored, and the model drops the port at the earliest, 17 x 540 lane cycles (73.44 us) after the store, in the nominal corner and 115.9 us after it in the late corner (the link chapter's 878 + 16 x 850 lane cycles, with ``core_port_up`` low by then). The open sub-event gets trailer flag bit 3, and so does a queued one that opens while the port is still down after such a drop, or a late sub-event whose port is dropped this way before its TRM. The link stays down for the 100 us hold-off. What the hub had sent to the port is replayed after the rejoin, and the rest of its transfer leaves as a late sub-event. The drop is checked from the hang to the first trigger offered after it plus one slot, the 1200 ns latency bound and 123.1 us. The earliest drop is 73.44 us after that trigger, and the rejoin is checked from the later of the resume and the earliest drop plus 100 us. The latest drop comes 49.7 us after the earliest, which leaves 20.3 us of the rejoin bound for the start-up exchange. No drop is expected after a resume before the earliest drop, and a resume between the earliest and the latest drop leaves the drop unchecked. In both cases no rejoin is checked. No trigger is required at that port or held to a bound from the hang until the rejoin bound has passed after the later of the resume and the latest drop plus 100 us, or after the resume when no drop is expected. On 7f68302's RTL, ``hung_front_end_port9``, whose front end stays hung until 150 us, saw the trigger replayed every 21 slots (4.62 us) and port 9 taken down 78.7 us after the first bit of its first unanswered trigger, between the two corners. The crossbar's backstop rule, which drops a port whose trigger register stays full, is not modelled, because only ``hung_front_end_port9_trigger_burst``, a listed miss, fills that register.
- A working far end whose trigger copies are damaged is dropped by the same rule only when the hung count gives up. Each damaged copy of the oldest trigger is one try. When a later trigger arrives whole, it shows the far end the gap and an RTR round brings the replay, otherwise a time-out does. The model takes the try at the replay, one retransmission round trip after the damaged copy, and both kinds count and restart the count, as the link layer does since 0ba85b8. A port is therefore dropped at the seventeenth try without a move, with trailer flag bit 3 and the 100 us hold-off, and rejoins with its session kept. The count of 2048 lane cycles (16.384 us) is never reached between tries 1320 ns apart, or 2720 ns behind 700 ns of cable. With 16 damaged copies the seventeenth try can come before the acknowledgment of the whole copy or not (see :doc:`link`), so ``generate`` refuses a case in which a trigger loses 16 or more copies in a row. In ``damaged_trigger_whole_follower`` the model replays the first trigger every 1.32 us from 57.94 us, and on 0ba85b8 far end 3 sends its twelve RTRs every 1.32 us from 57.99 us. Behind 700 ns of cable a round takes 2.72 us in the model and 2.64 us at far end 3. With the planted fault of ``refmodel-faults`` that restores the rule of ab671c5, under which an RTR neither counts nor restarts the count, the model drops port 3 of that case at 73.004 us, and the RTL of ab671c5 at 73.166 us. That model keeps port 3 of the cable case, which the RTL of ab671c5 drops at 74.016 us, because it takes the acknowledgment of the whole copy 660 ns after its arrival, while a loaded far end can send its next set up to 2.2 us later.

Limits of the model
-------------------

- Corrupted ordered sets change neither content nor timing in the model. The checks of those cases rest on content and trigger latency.
- The model does not know the far end's slot boundaries, so a run of fewer than 16 code errors can hit other packets in the model than in the hub, and a run on a lane without packets is refused rather than predicted.
- A bad EOB checksum (block flag bit 2) cannot be injected, since the stimulus has no event for it.
- The hub's status counters (0x0020 to 0x0028), PORT_LOCK and SOFT_RESET are not modelled, and ``generate`` refuses a case that reads or writes them.
- The trace records are not predicted one by one, because which packets fall inside the windows depends on the hub's timing. The check compares them with what crossed the ports instead. The number of records comes from the hub, and only its relation to the windows is checked.
- The host's timing is modelled by fixed byte times, so the time of a host reply is not checked, only its content and order.
- The stimulus places an access at the end of a reset, but which cycle of the hub it reaches depends on the testbench's lane timing. An access in the very first cycle after a reset needs an assertion inside the testbench. The host and SDRAM resets rely on a request that already waits when the reset ends.
- The model forwards a readout or slow-control request only once its TRM has reached the hub, while the crossbar forwards each packet as it arrives. A long request therefore reaches the front ends about one request length later in the model, and their replies are placed that much later in the stimulus. A front end's reply to a request longer than about half the slow-control time-out (49 us with the default, at c0adf37) comes after the time-out in the model, so no case can check that the hub takes such a reply.
- The hub's 256-packet slow-control receive regions and their hold flag are not modelled, so the model takes a reply of any length whole as its lane delivers it. Only the time of a long merged reply can differ from the hub's, and ``check`` compares its content and order.
- The model's lane timing is slot-accurate but approximates the ACK and retransmission round trips with fixed delays. Outputs that depend on finer timing are kept out of the cases rather than predicted.
- Every case has been run through ``generate`` and through ``check`` against the model's own observation, which tests the tools and the cases but not the RTL. The comparison with the RTL happens in the pin-level testbench.
