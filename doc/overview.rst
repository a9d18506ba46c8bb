Operation
=========

The hub has thirteen identical lane ports. Port 0 is the uplink towards the central trigger system and ports 1 to 12 lead to front-end boards. Each port has a lane PHY and a link layer that run on the lane clock of their side of the device. The crossbar, the sub-event builder and the slow-control endpoint share one 60 MHz core clock, and the sub-event builder feeds the gigabit Ethernet port. The three virtual channels move through the hub independently of each other, so a trigger never waits for readout data or a register access.

.. table:: Work done by the hub on each channel

   ==============  ================================  ==================================  ===================================
   Channel         From the uplink                   From the downstream ports           To the uplink
   ==============  ================================  ==================================  ===================================
   0 trigger       trigger, broadcast                busy-release, one per port          one merged busy-release
   1 readout       readout request, broadcast        event data in blocks                one status transfer per sub-event
   2 slow control  register request, broadcast or    one reply per port                  one merged reply
                   answered locally
   ==============  ================================  ==================================  ===================================

The event data itself leaves through the Ethernet port as sub-events, described in :doc:`formats`.

Trigger and busy-release
------------------------

A trigger arrives on the uplink as a single HDR packet on channel 0. The crossbar forwards it at once to the downstream ports in the active-port mask, and the link layers send it ahead of any readout or slow-control packet. The time from the uplink pins to the downstream pins is bounded in :doc:`latency`.

Sending the trigger opens the busy-release merge for its trigger number. Each front end answers with a busy-release transfer (HDR and TRM) that carries the same trigger number, and it must answer triggers in the order in which it received them. When all ports of the merge have answered, the hub sends one merged busy-release to the uplink. Its TRM holds the OR of the front ends' status bits, bit 15 set when a port is missing, and the missing-port mask. A trigger sent while no downstream port is active closes its merge at once with an empty reply.

The central trigger system normally sends the next trigger only after it has the busy-release of the previous one. A trigger that arrives while a busy-release merge is still open is forwarded without delay all the same, and its merge waits. Up to four merges can wait, and each opens when the one before it closes. A busy-release for a waiting merge is held at its port until that merge opens, so it is not discarded as a reply with the wrong number. A trigger that finds four merges waiting is still forwarded, but gets no merge, and the hub counts it as lost.

Readout and sub-events
----------------------

A readout request arrives on the uplink as HDR and TRM on channel 1, carrying the trigger number and the readout type. The crossbar forwards it to the active downstream ports and starts the sub-event builder with the set of ports that received it. Each front end answers with one transfer of event data for that trigger number, cut into blocks of up to 1 KB by its link layer. The builder takes the blocks from the ports in rotation, as given in :doc:`formats`, writes the sub-event to the Ethernet port and closes it with a trailer. It then sends the uplink a status transfer (HDR and TRM) with the OR of the front ends' TRM status bits, bit 15 set when a port is missing, and the missing-port mask.

The builder works on one sub-event at a time. The hub forwards the next readout request only after the previous sub-event is closed, and later requests wait in the uplink's readout queue meanwhile. A port's transfer can therefore carry the trigger number of the open sub-event or of an older one, but never of a newer one.

Slow control
------------

Slow-control requests reach the hub from two masters, the uplink (channel 2 of port 0) and the host through the USB FIFO bridge. The hub serves one request at a time and returns the merged reply to the master that sent the request. What the hub does with a request depends on the class of its target address.

.. table:: Slow-control address classes

   ===================  ================================  ================================================
   Target               Answered by the hub itself        Forwarded to the active downstream ports
   ===================  ================================  ================================================
   the hub's address    yes                               no
   0x0001 to 0xFEFF     no                                yes
   0xFF00 to 0xFFFE     when the group is the hub's       yes
   0xFFFF               yes                               yes
   0x0000               no                                yes, and no node answers with data
   ===================  ================================  ================================================

A request to the hub's own address touches only the hub's register space and takes no part in a merge. Any other request opens a slow-control merge, since the hub cannot know which port leads to a given node. A front end answers each request it receives, and a node that is not addressed answers with HDR and TRM only. The merged reply carries the hub's own DAT packets (when it answered locally) followed by those of ports 1 to 12 in port order.

Merges
------

A merge collects the replies to one request on one channel. The trigger channel merges busy-releases, the slow-control channel merges register replies, and the sub-event builder is the merge of the readout channel. All merges follow the same rules:

- The merge takes its set of ports from the active-port mask at the moment the request is forwarded, and that set can only shrink.
- It expects exactly one reply from each of its ports. A reply counts only when its number equals the merge's number (the trigger number, or the transfer number on slow control). Any other reply is discarded and counted, so a late reply is never taken as the answer to a later request. A second reply from the same port with the right number is discarded and counted as a protocol error.
- It closes when each port of its set has replied or has been removed, or when its time-out expires. Ports that did not reply are marked in the missing-port mask.
- A port that goes down is removed from the open merges on all channels. A reply that it completed before the removal counts.

.. table:: Merge time-outs

   ===============  ==========================================  =========  ==============================
   Merge            Counted from                                Default    Effect when it expires
   ===============  ==========================================  =========  ==============================
   busy-release     the merge opening                           1 ms       merged reply sent, missing
                                                                           ports flagged
   readout          the request forwarded, then the last        1 ms       port marked missing and skipped
                    block taken from the port whose block the              (trailer flag bit 2)
                    builder waits for
   slow control     the request's HDR forwarded                 100 us     merged reply sent, missing
                                                                           ports flagged
   ===============  ==========================================  =========  ==============================

Each time-out is held in a 16-bit register in microseconds (see :doc:`registers`), so it can be set up to 65.5 ms. It is counted in ticks of 1 us and expires between its value and its value plus 1 us. The readout time-out runs only while the builder is waiting for the port whose block is next, and it starts again with each block taken. It stops while the Ethernet port holds the builder back, so neither a large sub-event nor back-pressure from the event builder marks a port missing. The slow-control time-out runs from the request's HDR, so a request must be forwarded whole within it (up to about 400 accesses at line rate with the default, since an ordered set follows every eight packets), or every source is marked missing, the endpoint included.

In a tree of hubs, set each hub's time-outs longer than those of the hubs below it, by at least the time that a merged reply takes to climb one level. Otherwise a hub would time out a whole subtree in which only one front end is slow. The defaults suit a hub whose downstream ports lead to front ends.

Active-port mask
----------------

The active-port mask has one bit for each of ports 1 to 12. A port's bit is set while its link is up, that is from the end of a successful start-up exchange until the link layer declares the link down. A port whose bit is cleared in the port-enable register counts as down. You can read the mask in the hub's register space.

A port that comes up takes part only in merges opened after it came up. It does not join a merge that is already open, so a rejoining port enters each channel between two merges, and each channel does this on its own.

Port loss
---------

The lane PHY declares lock lost when it has received no valid ordered set (one whose inverted copy matched) for 6.8 us, or 16 consecutive code errors. A healthy lane carries a valid ordered set at least every ten slots (2.2 us), so a single corrupted ordered set does not drop a working port. Random data on a dead lane is very unlikely to form a valid ordered set, so the timer also catches a lane that receives noise after its far end lost power. Lock loss takes the link down, and the crossbar then removes the port from the active-port mask and from all open merges.

.. list-table:: Drop budget at hub level
   :header-rows: 1

   * - Step
     - Bound
   * - lane detection, last valid ordered set to lock lost
     - 6.9 us
   * - link down passed to the core through the PHY and link pipelines and the two-flop synchronizer
     - 0.1 us
   * - removal from the active-port mask and every open merge
     - 1.0 us
   * - margin
     - 2.0 us
   * - total, the specification's limit
     - 10.0 us

The dropped port is flagged in each sub-event and merged reply that it did not complete.

Rejoin
------

A lane that locks again runs the start-up exchange (see :doc:`link`), in which each end gives its session number and the session it holds for its peer. What you see at the hub afterwards depends on whether both ends kept their session.

.. list-table:: Rejoin seen from the hub
   :header-rows: 1

   * - Case
     - Link
     - Data
   * - session kept
     - Both ends resume go-back-N from the exchanged sequence numbers.
     - Nothing is lost. Blocks of a sub-event that was closed meanwhile go out as late data.
   * - new session (a front end power-cycled, or a hub side reset)
     - Both ends clear sequence state, retransmit buffers and partial blocks, and the link layer reports a restart.
     - The transfers in flight on that port are lost. The open sub-event gets trailer flag bit 1 and the port in its missing-port mask, and open merges mark the port missing.

In both cases the other ports keep running undisturbed, and the port returns to the active-port mask as described above.

Late data
---------

Data can reach the hub after its sub-event was closed, for example from a port that timed out or that rejoined with its session kept. A transfer whose HDR carries a trigger number other than that of the open sub-event is not dropped. The builder sends it as a sub-event of its own with the late flag (trailer flag bit 0, fragment-header flag bit 6) and then goes on with the open sub-event. The remaining blocks of a port that was marked missing in the open sub-event wait in the port's readout queue until that sub-event is closed, and then go out in the same way.
