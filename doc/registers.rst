Hub registers
=============

The hub has its own 16-bit register space of 32-bit registers, served by ``sc_endpoint`` on the core clock. You reach it with a slow-control request (channel 2) from the uplink or from the host bridge. The hub answers a request locally when its target is the hub's network address, the hub's group address (0xFF00 plus the group register) or 0xFFFF. A target of 0x0000 is never answered locally, even when the network address register holds 0x0000.

Access
------

Each DAT packet of the request is one register access, handled in order, so a read placed after a write in the same request returns the new value. The reply has one DAT packet per request DAT. Its bits 63:48 hold the hub's network address as it was when the request's HDR arrived, bits 47:32 the register address, and bits 31:0 the read data or, for a write, the data written. A request that is not addressed to the hub gets an empty reply (HDR and TRM only).

The reply HDR copies the request's length field when the hub is addressed and carries 0 otherwise. The reply TRM carries the request's transfer number, the status bits below and the checksum of the reply's DAT payloads.

.. table:: Reply status bits (TRM bits 31:16)

   ===  =====================================================================
   Bit  Set when
   ===  =====================================================================
   0    an access named an address that is neither a register nor reserved
   1    a DAT carried a command other than 0x01 (read) or 0x02 (write)
   2    a write went to a read-only register
   3    the number of DAT packets differed from the HDR length field
   ===  =====================================================================

A failed access still gets its reply DAT. An unknown address reads as zero, and a write to it or to a read-only register changes nothing. The crossbar ORs these bits into the merged reply together with every port's status, so bit 14 and bit 15 of a merged reply have the meaning given in the crossbar chapter.

Register map
------------

Unused bits read as zero and ignore writes. A write takes effect in the cycle after its DAT is taken, so a new time-out applies to the next merge that opens and a new network address to the next request.

.. table:: Hub registers

   =======  ======================  ======  ==================  ===================================================
   Address  Name                    Access  Reset value         Meaning
   =======  ======================  ======  ==================  ===================================================
   0x0000   HUB_ID                  RO      0x00010100          hub identifier [31:16] and version [15:0], from the
                                                                parameters HUB_ID and VERSION
   0x0001   NETWORK_ADDRESS         RW      0xF000              hub network address [15:0], parameter ADDRESS
   0x0002   GROUP                   RW      0x00                group [7:0], the hub answers 0xFF00 plus this value,
                                                                parameter GROUP
   0x0003   PORT_ENABLE             RW      0x1FFF              bit p enables port p. A cleared bit removes the
                                                                port from every active mask at once. Bit 0 (uplink)
                                                                always reads 1 and ignores writes
   0x0004   PORT_UP                 RO      --                  bit p is ``core_port_up`` of port p
   0x0005   PORT_LOCK               RO      --                  bit p is the lane lock of port p, synchronized to the
                                                                core clock in ``hub_core``
   0x0006   ACTIVE_TRIGGER          RO      0                   active mask of the trigger channel, bit p for port p
   0x0007   ACTIVE_READOUT          RO      0                   active mask of the readout channel
   0x0008   ACTIVE_SLOW_CONTROL     RO      0                   active mask of the slow-control channel
   0x0009   HUNG_PORTS              RO      0                   bit p is set from a crossbar drop of port p until
                                                                its ``port_up`` falls, and while its link layer
                                                                reports it hung (``hung_ports``)
   0x0010   TRIGGER_TIMEOUT         RW      1000                busy-release merge time-out in microseconds [15:0]
   0x0011   READOUT_TIMEOUT         RW      1000                readout time-out in microseconds [15:0]
   0x0012   SLOW_CONTROL_TIMEOUT    RW      100                 slow-control merge time-out in microseconds [15:0]
   0x0020   TRIGGER_DISCARDS        RO      0                   busy-release replies discarded
   0x0021   TRIGGER_TIMEOUTS        RO      0                   busy-release merges closed by the time-out
   0x0022   TRIGGER_OVERLAPS        RO      0                   triggers forwarded while a busy-release merge was
                                                                open or queued
   0x0023   TRIGGER_MERGES_LOST     RO      0                   triggers forwarded with the merge queue full, whose
                                                                merge never opens
   0x0024   SLOW_CONTROL_DISCARDS   RO      0                   slow-control replies discarded
   0x0025   SLOW_CONTROL_TIMEOUTS   RO      0                   slow-control merges closed by the time-out
   0x0026   SLOW_CONTROL_OVERFLOWS  RO      0                   reply DATs dropped because the merge buffer was full
   0x0027   READOUT_TIMEOUTS        RO      0                   readouts in which the time-out marked a port missing
   0x0028   LATE_SUBEVENTS          RO      0                   late sub-events sent
   0x0029   HUNG_DROPS              RO      0                   broadcasts at which the crossbar dropped one or more
                                                                hung ports (``hung_drop_event``)
   0x002F   COUNTER_CLEAR           W       --                  any write clears every counter (0x0020 to 0x0029)
   0x0030   SOFT_RESET              W       --                  one bit per clock domain, see below. Reads as zero
   0x0040   SOURCE_MAC_HIGH         RW      0x0200              hub MAC address bits 47:32, parameter SOURCE_MAC
   0x0041   SOURCE_MAC_LOW          RW      0x00000001          hub MAC address bits 31:0
   0x0042   SOURCE_IP               RW      0xC0A80102          hub IPv4 address (192.168.1.2), parameter SOURCE_IP
   0x0043   SOURCE_UDP_PORT         RW      50000               UDP source port [15:0], parameter SOURCE_UDP_PORT
   0x0044   DEST_MAC_HIGH           RW      0x0200              event builder MAC address bits 47:32, parameter
                                                                DEST_MAC
   0x0045   DEST_MAC_LOW            RW      0x00000002          event builder MAC address bits 31:0
   0x0046   DEST_IP                 RW      0xC0A80101          event builder IPv4 address (192.168.1.1), parameter
                                                                DEST_IP
   0x0047   DEST_UDP_PORT           RW      50000               UDP destination port [15:0], parameter DEST_UDP_PORT
   0x0048   ETHERNET_CONTROL        RW      0                   bit 0 enable: the gigabit port sends datagrams and
                                                                ARP replies only while it is set
   0x0100   TRACE_CONTROL and the   --      --                  the trace capture registers at 0x0100 to 0x010E,
            trace registers after                               listed in :doc:`trace`
            it
   =======  ======================  ======  ==================  ===================================================

Every counter is 16 bits wide and stops at 0xFFFF. A write to COUNTER_CLEAR clears the counters in the cycle after its DAT is taken, and an event in that cycle is not counted. HUNG_PORTS is not a counter and keeps its bits. The endpoint registers ``hung_ports`` once, so HUNG_PORTS follows the crossbar one core cycle late. A time-out register written with 0 closes its merge at the first microsecond tick after it opens, so every port that has not answered by then is missing.

The configuration leaves ``sc_endpoint`` as output ports (``hub_address``, ``hub_group``, ``port_enable``, the three time-outs, the six GbE fields and ``ethernet_enable``), which ``hub_core`` wires to the crossbar, the sub-event builder and the gigabit port. The GbE fields and the enable are core-clock registers, so the gigabit port takes them through its own synchronizer, between two frames.

Ethernet enable
---------------

ETHERNET_CONTROL is 0 after every core reset, so the hub sends nothing on Ethernet until you write 1 to bit 0 of 0x0048, and a core reset stops it again. Set the addresses and UDP ports first and the enable last, because a frame takes the settings that the port holds when it starts. While the enable is 0, the gigabit port starts no frame and takes no new sub-event, so the builder stalls once the event FIFO is full and the readout queues fill behind it. An ARP request that arrives while the enable is 0 is answered once you set it (see :doc:`gbe`).

Trace registers
---------------

The endpoint passes every read or write of 0x0100 to 0x010E to the trace unit's register port and answers with its reply, so the reply DAT carries the trace register's value (for a write, the data written), and the trace unit's refusals become reply status bits 0 and 2. The endpoint holds the next packet of the request until that reply is in, so the replies keep the order of the accesses. A read of TRACE_READ_DATA waits for the SDRAM, which takes a few hundred nanoseconds during capture and up to 100 us after an SDRAM reset, while the controller initializes the part. A DAT with an unknown command to a trace address is answered by the endpoint itself with status bit 1 and never reaches the trace unit. 0x010F and the rest of the block up to 0x01FF are unknown addresses.

``sc_endpoint`` has a parameter ``TRACE_REGISTERS``. ``hub_core`` sets it to 1. With the default 0, used by unit benches that have no trace unit, 0x0100 to 0x0107 read as zero and ignore writes, and the trace port is never used.

Soft resets
-----------

A write to SOFT_RESET with bit d set asserts the reset of clock domain d for 32 core cycles. The reset glue then releases it through that domain's reset synchronizer.

.. table:: SOFT_RESET bits

   ===  ============  ===================================================================
   Bit  Domain        When the reset is asserted
   ===  ============  ===================================================================
   0    lane_left     at once
   1    lane_right    at once
   2    core          after the reply to this request has left the crossbar
   3    gbe_tx        at once
   4    gbe_rx        at once
   5    sdram         at once
   6    host          at once
   ===  ============  ===================================================================

The core reset also resets ``sc_endpoint`` itself. The endpoint therefore waits until its own reply TRM has been taken and the crossbar reports the slow-control path idle (the merged reply has been handed to the uplink link layer or the host bridge), and only then starts the pulse. The pulse is stretched by a counter on ``hard_rst_n``, the power-on reset, so it keeps its full length while the core reset clears the rest of the endpoint. When you send the core reset to 0xFFFF, the merged reply still waits for every active port or for the slow-control time-out before the reset starts.
