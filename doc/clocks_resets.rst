Clocks and resets
=================

The hub runs on one 125 MHz LVDS reference clock, from which three PLLs make the lane and core clocks. The lanes are mesochronous to the reference, so no lane needs clock compensation, and each receiver finds its own sample phase and word boundary. The Ethernet receive clock and the host clock come from pins.

Clocks
------

.. table:: Clocks

   ==================  ========  ===============================================  ============================================
   Clock               Freq.     Source                                           Logic
   ==================  ========  ===============================================  ============================================
   ref_clk             125 MHz   LVDS pair on the lower-left PLL input (bank 6)   PLL inputs only
   lane_eclk_left      250 MHz   left lane PLL CLKOP through ECLKSYNCB            IDDRX2F and ODDRX2F of the left side
   lane_eclk_right     250 MHz   right lane PLL CLKOP through ECLKSYNCB           IDDRX2F and ODDRX2F of the right side
   lane_clk_left       125 MHz   CLKDIVF of the left edge clock                   PHY, link layer and trace tap of ports 0
                                                                                  to 6, time base
   lane_clk_right      125 MHz   CLKDIVF of the right edge clock                  PHY, link layer and trace tap of ports 7
                                                                                  to 12
   core_clk            60 MHz    core PLL CLKOS, VCO 600 MHz divided by 10        crossbar, sub-event builder, slow control,
                                                                                  register space
   sdram_clk           100 MHz   core PLL CLKOP, VCO divided by 6                 SDRAM controller, trace writer and settings,
                                                                                  SDRAM I/O registers
   sdram_clk_out       100 MHz   core PLL CLKOS2, shifted copy of sdram_clk       SDRAM clock pin only
   gbe_tx_clk          125 MHz   left lane PLL CLKOS                              MAC transmit, UDP framer
   gbe_tx_clk_90       125 MHz   left lane PLL CLKOS2, 90 degrees                 RGMII TXC pin only
   gbe_rx_clk          125 MHz   RGMII RXC pin                                    MAC receive, ARP
   host_clk            60 MHz    FT232H CLKOUT pin (PCLKT1_0, ball D13)           host bridge, FT232H I/O registers
   ==================  ========  ===============================================  ============================================

The device has four PLLs and the hub uses three. Each lane PLL feeds the edge clocks of its own side, and the left one also gives the Ethernet transmit clocks.

.. table:: PLL settings

   ==================  ======================  ======================
   Setting             Lane PLL (each side)    Core PLL
   ==================  ======================  ======================
   input               125 MHz                 125 MHz
   CLKI_DIV            1                       5
   CLKFB_DIV           2                       4
   feedback            CLKOP                   CLKOP
   phase detector      125 MHz                 25 MHz
   VCO                 500 MHz                 600 MHz
   CLKOP               250 MHz (DIV 2)         100 MHz (DIV 6)
   CLKOS               125 MHz (DIV 4)         60 MHz (DIV 10)
   CLKOS2              125 MHz (DIV 4),        100 MHz (DIV 6),
                       one VCO cycle later     shifted in VCO cycles
   ==================  ======================  ======================

One VCO cycle of the lane PLL is 2 ns, which is 90 degrees at 125 MHz. The core PLL shifts the SDRAM pin clock in steps of one VCO cycle (1.67 ns, 60 degrees at 100 MHz), and the step is chosen in the SDRAM timing budget.

Clock-domain crossings
----------------------

A signal that passes from one clock to another uses one of three structures:

- a dual-clock FIFO (lib_fifo_dc) with Gray-coded pointers, two-flop pointer synchronizers and a reset handshake,
- a two-flop synchronizer (lib_sync) on a level, or on a toggle that carries an event,
- the time base, a Gray-coded count through a two-flop synchronizer.

nextpnr treats all clocks of the hub as unrelated and reports the delay of each crossing without judging it. The release flow reads the detailed timing report and fails unless each crossing below is within its bound and no other crossing exists. Each synchronizer is placed next to its destination logic.

.. table:: Crossings

   ====  ===============================  ==================  ======================================================
   No.   Signal                           From, to            Structure
   ====  ===============================  ==================  ======================================================
   1     receive channel queues, three    lane, core          dual-clock FIFO per channel. The readout queue also
         per port                                             carries the block-end and checksum-error bits.
   2     transmit channel queues, three   core, lane          dual-clock FIFO per channel
         per port
   3     link up, per port                lane, core          two-flop synchronizer on a level
   4     link session level, per port     lane, core          two-flop synchronizer on a level, one-cycle pulse on
                                                              its rise on the core side
   5     PHY lock and delay tap, per      lane, core          lock as a level, tap in Gray code (it moves one step
         port, for status                                     at a time), two-flop synchronizers
   6     time base                        left lane, right    Gray-coded count, two-flop synchronizer
                                          lane
   7     left lane reset, for the time    left lane, right    two-flop synchronizer on a level. Its source register
         base                             lane                is the same as every left PHY transmitter's running
                                                              flag, so synthesis merges them and the routed report
                                                              names the crossing after a left port's transmitter.
   8     trace records, per side          lane, SDRAM         dual-clock FIFO, 512 records of 128 bits
   9     trace settings (port selectors,  SDRAM, lane         settings bus qualified by an enable level through a
         trigger source and number)                           two-flop synchronizer
   10    trace register requests and      core, SDRAM and     dual-clock FIFO each way
         replies                          back
   11    event stream                     core, GbE transmit  dual-clock FIFO
   12    ARP requests and PAUSE times     GbE receive, GbE    event as a 2-bit Gray count through a two-flop
                                          transmit            synchronizer. The request fields stay unchanged for
                                                              at least one minimum frame after the event and are
                                                              sampled without synchronizers.
   13    Ethernet settings (addresses     core, GbE transmit  snapshot register copied on a toggle handshake, with
         and UDP ports, enable)                               request and acknowledge through two-flop
                                                              synchronizers, taken only between frames
   14    Ethernet status events (frames   GbE transmit and    each event as a 2-bit Gray count through a two-flop
         sent, ARP replies, PAUSE         receive, core       synchronizer, counted in the core
         frames, FCS errors)
   15    host requests and replies        host, core and      dual-clock FIFO each way
                                          back
   15a   host reset, for the bridge's     host, core          two-flop synchronizer on a level
         core port
   16    SDRAM status and lost-record     SDRAM, core         carried in the replies of crossing 10
         counts
   17    resets                           reset pin and       lib_reset_sync in every domain, asynchronous assert,
                                          requests, every     two-flop release
                                          domain
   18    core reset into the lane side    core, lane          lib_reset_sync in the lane domain on the AND of the
         of each link layer                                   lane and core resets, asynchronous assert, two-flop
                                                              release, so a core reset restarts every link
   19    port drop request, per port      core, lane          two-flop synchronizer on a toggle, one-cycle pulse
                                                              on each change on the lane side
   ====  ===============================  ==================  ======================================================

.. table:: Crossing bounds in the routed design

   ================================  ==================================================================
   Structure                         Bound
   ================================  ==================================================================
   Gray pointer or Gray count bus    bit-to-bit skew under one period of the faster of the two clocks,
                                     and every bit's delay under one destination period
   FIFO storage in registers         write-side register to read-side register under one read period,
                                     since the pointer shows an entry two read cycles after its write
   FIFO storage in block RAM         no crossing path (each port of the RAM is clocked by its own side)
   two-flop synchronizer             source register to first flop under one destination period
   qualified settings bus            under two destination periods. The settings change only while
                                     the enable is low, and the testbench asserts that they never
                                     change while the synchronized enable is high.
   handshake snapshot or held        under one destination period. The source holds the bus
   fields (crossings 12 and 13)      unchanged from before the toggle until the acknowledge, or for
                                     a minimum frame, and the testbench asserts this.
   ================================  ==================================================================

The first-flop bound keeps each synchronizer within the three destination cycles that the latency budget in :doc:`latency` allows.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a lib_reset_sync in that domain. A domain is reset in three ways:

- The reset pin resets every domain.
- A write to SOFT_RESET in the hub's register space (see :doc:`registers`) resets one domain alone for 32 core cycles, through that domain's synchronizer. The request for the core domain is held by a counter that only the reset pin clears, so a core reset always completes.
- A PLL that loses lock holds the domains that it clocks in reset until it locks again. The lane PLLs hold their side's lane domains (and the left one the Ethernet transmit domain), and the core PLL holds the core and SDRAM domains.

.. table:: Reset synchronizers in hub_top

   ================  ===========  ===========================================  ==============
   Instance          Clock        Asynchronous input, all terms ANDed          soft_reset bit
   ================  ===========  ===========================================  ==============
   lane_left_reset   lane_clk[0]  reset_n, left lane PLL lock, gearing start   0
   lane_right_reset  lane_clk[1]  reset_n, right lane PLL lock, gearing start  1
   core_reset        core_clk     reset_n, core PLL lock                       2
   core_hard_reset   core_clk     reset_n, core PLL lock                       none
   gbe_tx_reset      gbe_tx_clk   reset_n, left lane PLL lock                  3
   gbe_rx_reset      gbe_rx_clk   reset_n                                      4
   sdram_reset       sdram_clk    reset_n, core PLL lock                       5
   host_reset        host_clk     reset_n                                      6
   host_hard_reset   host_clk     reset_n                                      none
   phy_reset         gbe_tx_clk   reset_n, left lane PLL lock                  none
   ================  ===========  ===========================================  ==============

The host clock comes from the FT232H and runs only while the FT232H is powered and configured. ``host_reset`` asserts its output at once without a clock, and the FT232H strobes and data enable are preset from it asynchronously, so the pins are idle in a host reset even while CLKOUT is stopped. The release then waits for two CLKOUT edges. The SDRAM I/O registers are cleared or preset asynchronously from ``sdram_rst_n`` in the same way, so the SDRAM pins take the controller's reset levels at once.

A write that resets the core gets no reply, because the reply is lost with the core. A reset of the left lane domain also drops the uplink, so request it from the host.

The Ethernet PHY's reset pin ``phy_reset_n`` is not a domain reset. ``phy_reset`` clears a counter on ``gbe_tx_clk`` and the pin's output register, and the pin rises when the counter has run for ``PHY_RESET_CYCLES`` cycles (10 ms, see :doc:`gbe`). No soft reset reaches it, so a reset of an Ethernet domain leaves the PHY and its link running.

.. table:: Resets and phy_reset_n

   ========================  ================================================
   Reset                     phy_reset_n
   ========================  ================================================
   configuration             low until the reset pin and the lock release it
   reset pin                 low at once, high 10 ms after the release
   left lane PLL lock lost   low at once, high 10 ms after the lock returns
   core PLL lock lost        unchanged
   SOFT_RESET, every bit     unchanged
   ========================  ================================================

Reset of one domain alone
-------------------------

No port accepts a transfer while the logic behind it is in reset. A dual-clock FIFO clears both of its pointers when either side is reset, through its reset handshake, and each side holds its ready or valid signal low until it has seen the other side's reset end. The crossbar's host input (``host_request_ready``) and the receive side of every port-end stage hold their ``ready`` low while the core is in reset. Each is the AND of a register and ``core_rst_n``, so it rises in the first cycle after the reset ends and a transfer offered in that cycle is taken at once. A lane transmitter in reset drives a constant level, so its far end loses lock.

.. table:: Effect of a reset of one domain

   ==============  ==========================================================================================
   Domain          Effect
   ==============  ==========================================================================================
   lane, one side  That side's PHYs and link layers restart and their ports drop from the active-port mask and
                   from every open merge. The far ends lose lock. The ports then rejoin through the start-up
                   exchange with a new session, since the hub side has lost its sequence state, so the
                   transfers in flight on them are flagged. A left reset also restarts the time base
                   (see :doc:`trace`).
   core            Every link restarts with a new session, because the channel queues between the lanes and
                   the core have cleared. Merges and the sub-event in progress are lost. The sub-event's
                   last datagram is never sent, so the event builder sees it incomplete, and the sub-event
                   sequence number restarts at zero. Register values return to their defaults.
   GbE             The Ethernet port stalls. The builder waits on the event stream, the readout queues fill
                   and hold the front ends at block boundaries, and the readout time-out does not run. Words
                   of the sub-event in progress that were in the event FIFO are lost, so after the reset
                   the port skips to the next sub-event and starts it with a new datagram.
   SDRAM           Trace capture stops and its settings return to their defaults (see :doc:`trace`). No
                   other traffic is affected.
   host            The host bridge stalls. A host request that the core has already taken completes, and
                   its reply is discarded.
   ==============  ==========================================================================================

The pin-level testbench resets each domain alone in mid-traffic (see :doc:`testbench`). The unit testbench of the core units (``make unit-core``) checks the first cycle after a reset for the core and lane domains, at the crossbar's ports with the port-end stages in place. It resets the core while a busy-release merge is open and offers a host request, an uplink trigger and an uplink slow-control request through the reset. No port may be ready during the reset, all three must be taken in the first cycle after it, and each must be answered. The trigger goes to no port and its busy-release is sent at once, because it is forwarded in the third cycle after the reset and the active-port masks are formed again from ``port_up`` one cycle later. A lane reset reaches the crossbar only as a drop of that side's ports, with a restart, so the bench drops two ports of the right side for 32 cycles at each cycle around a trigger broadcast. A host request and an uplink trigger offered in the first cycle after the drop's 32 cycles must be taken in that cycle and answered, and the dropped ports must be missing from every merge whose packet they received.

The table gives what is checked for the other domains. The first cycle after a reset is not checked for the lanes of the reset side, nor for the SDRAM and host domains, where only an access that already waits is checked, which is a miss:

.. table:: Accesses checked after a reset of the other domains

   ==============  ========================================================================================
   Domain          Check
   ==============  ========================================================================================
   lane, one side  none at the lanes of the reset side, which rejoin only after the start-up exchange
   GbE transmit    ``make gbe-reset-first`` resets the transmit domain alone while a datagram is on the
                   line and offers the next sub-event in the first cycle after the reset. ``event_ready``
                   stays low through the reset and the first two core cycles after it, the first word is
                   taken within five core cycles, and the sub-event leaves whole with identification 0
                   while the cut frame fails its FCS. An ARP or PAUSE event that reaches the transmit
                   domain in its first cycle after the reset is lost, which is a listed miss.
   GbE receive     ``make gbe-reset-first`` resets the receive domain alone while an ARP request or a
                   PAUSE frame is received, and starts the next one with its first nibble in the first
                   ``rgmii_rxc`` cycle after the reset. Only that frame is answered or obeyed, and the
                   datagrams keep leaving without loss.
   SDRAM           a trace register access that waits when the reset ends is taken within 16 core cycles
   host            OE# must fall within 8 host cycles when a request waits in the FT232H as the reset ends
   ==============  ========================================================================================
