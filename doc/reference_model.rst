Reference model
===============

The reference model ``hubref`` predicts, packet by packet, what the far end of every hub port receives and which UDP datagrams leave the gigabit port. It is written in Python from the formats chapter and knows nothing of the RTL. It reads a scenario (a JSON file in ``tests/cases``), runs the far ends of all thirteen lanes and the hub as one event-driven simulation, and writes two files for the pin-level testbench: the stimulus, which the testbench plays into the far-end models, and the expected result, which the model later compares with the testbench's observation log.

::

   python3 -m hubref generate tests/cases/CASE.json build/refmodel/CASE
   (run the testbench, which reads stim.txt and writes observed.txt)
   python3 -m hubref check build/refmodel/CASE/expected.json build/refmodel/CASE/observed.txt

Run the commands from ``refmodel`` or put ``refmodel`` on ``PYTHONPATH``. ``check`` prints one PASS or FAIL line per check and ends with ``N passed, M failed``. Its exit status is 1 when any check fails, when a line of the observation cannot be parsed, or when no check ran.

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
   0-12    ``drop noise`` or ``drop low``                The far end's transmitter stops and the lane into the hub carries
                                                         random bits or a constant low level. The far end keeps its session.
   0-12    ``resume``                                    The lane carries the far end's transmitter again, with its session
                                                         and sequence state kept.
   0-12    ``restart``                                   The far end comes back from a power cycle: new session number, all
                                                         queues and sequence state cleared, then the start-up exchange. If
                                                         the lane was dropped, ``restart`` also ends the drop.
   gbe     ``pause <quanta>``                            The PHY model sends one PAUSE frame with that quanta value (one
                                                         quantum is 512 bit times, 512 ns).
   hub     ``reset <domain> <length_ns>``                Asserts the reset of that clock domain for ``length_ns`` and then
                                                         releases it. Domains are ``lane_left``, ``lane_right``, ``core``,
                                                         ``gbe_tx``, ``gbe_rx``, ``sdram`` and ``host``.
   hub     ``config <name> <value>``                     A hub setting, given at time 0 before any traffic (see below).
   hub     ``end``                                       The last line. The testbench stops at this time.
   ======  ===========================================  ==================================================================

A ``send`` line gives the time at which the far end's application offers the packet, not the time it goes on the wire. Every packet of a transfer usually carries the same time, and the far-end link sends it when the channel priority and the readout block handshake allow. A far end never reacts to what it receives, so every reply in the stimulus was placed by the model at a time that leaves a margin over the hub's worst-case latency (see "Timing" below).

The far-end link transmitter follows the same rules as the hub's link layer: an ordered set after at most eight packets, a waiting trigger ahead of an ordered set that is due, a readout block closed by EOB after 128 packets or after a TRM, and the next block only after the ACK.

.. table:: Hub settings in ``config`` lines

   ================  =============  =========================================================
   Name              Default        Meaning
   ================  =============  =========================================================
   address           0xF000         hub network address
   group             0x00           hub group (answers requests to 0xFF00 + group)
   mac               02:00:00:00:00:01  hub MAC address (source of every frame)
   ip                192.168.1.2    hub IPv4 address
   udp_port          50000          UDP source port
   dest_mac          02:00:00:00:00:02  event builder MAC address
   dest_ip           192.168.1.1    event builder IPv4 address
   dest_udp_port     50000          UDP destination port
   trigger_timeout   1000000        trigger merge time-out in ns
   readout_timeout   1000000        readout time-out in ns
   slow_timeout      100000         slow-control merge time-out in ns
   ================  =============  =========================================================

Observation file
----------------

The testbench writes one line per observed event, in time order. Lines that start with ``#`` and empty lines are ignored. Any other line that does not match the table is an error.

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
   ``<t> gbe udp <hex>``                        The PHY model received a good frame that holds a UDP datagram. The
                                                hex string is the whole UDP payload, fragment header included.
   ``<t> gbe frame <hex>``                      Optional. The whole Ethernet frame from destination MAC to the end
                                                of the payload, without preamble and FCS. When present, the header
                                                fields are checked as well.
   ``<t> <port> link up`` or ``link down``      The hub's own view of that port (``core_port_up``) changed.
   ===========================================  ==================================================================

The number in ``trig_first`` and ``trig_last`` is the trigger number from the HDR payload (bits 15:0) in decimal. Hex strings are written without ``0x``, in either case.

Expected file
-------------

``expected.json`` is written by ``generate`` and read only by ``check``, so you never need to write it. Its top level holds the case name, the end time, the bounds used by the checks and the lists below.

.. table:: Expected file keys

   ============  ======================================================================================
   Key           Contents
   ============  ======================================================================================
   streams       for each ``"<port>/<channel>"``, a list of alternative packet sequences, each a list of
                 transfers, each a list of ``"<type> <hex16>"`` strings
   udp           a list of alternative datagram sequences, each a list of hex strings
   frame         the Ethernet, IPv4 and UDP header values the ``frame`` lines must carry
   triggers      for each trigger, its number, the ports that must receive it within the latency bound,
                 the ports whose reception is optional, and whether it is exempt from the bound
   drops         for each ``drop`` or power cycle, the port, the time and the latest time for ``link down``
   rejoins       for each ``resume`` or ``restart``, the port and the time after which ``link up`` must follow
   ============  ======================================================================================

An alternative sequence may contain the wildcard ``"*"`` in place of a transfer or a datagram. It matches any number of observed items (zero or more) and is used only where a reset makes the exact loss unpredictable.

Checks
------

.. table:: Checks made by ``check``

   ==============================  ==================================================================================
   Check                           Passes when
   ==============================  ==================================================================================
   ``stream <port>/<channel>``     the packets the far end received on that channel, in order, equal one of the
                                   alternatives (a port and channel with no expected traffic must receive nothing)
   ``trigger <n> port <p>``        ``trig_last`` of trigger n at port p follows ``trig_first`` of trigger n by at most
                                   1200 ns, or by at most 20000 ns for a trigger exempt from the bound
   ``udp``                         the datagrams, in order, equal one of the alternatives
   ``frame <k>``                   the headers of frame k carry the expected addresses, ports, lengths, DF, TTL 64,
                                   a valid IPv4 header checksum and a zero UDP checksum
   ``drop <port> at <t>``          a ``link down`` for that port lies between t and t + 10000 ns
   ``rejoin <port> at <t>``        a ``link up`` for that port follows t before the end of the run
   ``parse``                       every line of the observation was understood
   ==============================  ==================================================================================

A trigger is exempt from the latency bound when its own slot is corrupted on the uplink or on that downstream lane, or when it is sent within one retransmission of a corrupted packet on the uplink (the receiver drops every packet up to the resend marker, so such a trigger needs a retransmission too).
