FPGA build
==========

``hub_top`` is the FPGA top level. It holds the pins, the three PLLs, each side's edge clock and lane clock, the I/O cells and the reset synchronizers, and it instantiates ``hub_core`` with the ports listed in :doc:`units`. The FPGA build reads ``rtl/fpga/lib`` in place of ``rtl/core/lib``, so every library SRAM becomes DP16KD block RAM and every clock gate or divider becomes a clock enable. The balls and I/O standards are given in :doc:`pins`, and the clocks in :doc:`clocks_resets`.

Clock generation
----------------

Each lane PLL multiplies the 125 MHz reference to a 500 MHz VCO. Its CLKOP (250 MHz) feeds the side's ECLKSYNCB, and CLKDIVF divides that edge clock by two into the side's lane clock, so the lane clock and the edge clock keep a fixed phase. The left PLL also gives the Ethernet transmit clock on CLKOS and its 90 degree copy on CLKOS2. The core PLL gives the SDRAM clock on CLKOP, the core clock on CLKOS and the SDRAM pin clock on CLKOS2.

.. table:: Output phase settings

   ==========  ======  ===  ======  =================================
   PLL         Output  DIV  CPHASE  Phase
   ==========  ======  ===  ======  =================================
   lane        CLKOP   2    1       0
   lane        CLKOS   4    3       0
   lane        CLKOS2  4    4       one VCO cycle, 2 ns (90 degrees)
   core        CLKOP   6    5       0
   core        CLKOS   10   9       0
   core        CLKOS2  6    8       three VCO cycles, 5 ns (180 degrees)
   ==========  ======  ===  ======  =================================

After each lane PLL locks, a short sequence on its 125 MHz CLKOS output starts the gearing. The lock is synchronized first, and the sequence then counts 32 cycles: the divider is held in reset for the first 16, the edge clock is stopped through ECLKSYNCB STOP from cycle 8 to cycle 23, and the side's lane reset is released only after cycle 31. The divider therefore leaves reset while the edge clock is stopped, and the divider and every gearing cell start on the same edge.

A CPHASE of DIV - 1 is zero phase, and each step above it delays the output by one VCO cycle. The SDRAM pin clock step of three VCO cycles is the one that the SDRAM timing budget in :doc:`sdram` chose, and it must be worked out again once the part and the board delays are known.

Lane I/O
--------

Each receive pair passes through a DELAYF into an IDDRX2F, and each transmit pair is driven by an ODDRX2F. Both gearing cells run on the side's edge clock and lane clock. The table gives the bit order that ``hub_top`` assumes, which matches ``lane_phy`` (bit 0 first on the wire).

.. table:: Gearing bit order

   ============  ============================  ============================
   Cell          First bit in time             Connected to
   ============  ============================  ============================
   IDDRX2F       Q0, then Q1, Q2, Q3           ``lane_rx_bits[4*p + i]`` = Qi
   ODDRX2F       D0, then D1, D2, D3           Di = ``lane_tx_bits[4*p + i]``
   IDDRX1F       Q0 (rising edge), then Q1     ``rgmii_rxd_rise`` = Q0
   ODDRX1F       D0 (high phase), then D1      D0 = ``rgmii_txd_rise``
   ============  ============================  ============================

The delay line is driven as follows: ``delay_step`` pulses MOVE, DIRECTION is the inverse of ``delay_up`` (DELAYF adds delay while DIRECTION is low), ``delay_reset`` drives LOADN low, and CFLAG returns as ``delay_limit``. The simulation models assume 128 taps of 25 ps. Note that this bit order and the DELAYF direction are the models' assumptions and have not been measured on a device.

Ethernet I/O
------------

RGMII transmit data and control leave through ODDRX1F on ``gbe_tx_clk``, and TXC leaves through an ODDRX1F on the 90 degree clock with D0 high and D1 low, so TXC rises 2 ns after each data change. Receive data and control pass a DELAYG in SCLK_CENTERED mode into IDDRX1F on the receive clock from the RXC pin (see `Input timing`_).

Pins of the SDRAM, host and MDIO
--------------------------------

The SDRAM controller and the host bridge drive their pins through I/O registers, and their bidirectional pins (``sdram_dq``, ``ft_data``) pass through BB buffers with a registered output, a registered output enable and an IFS1P3 input register behind a DELAYG set for zero hold. :doc:`sdram` and :doc:`host` give the I/O cells and timing budgets. The MDIO master is not built, so ``hub_top`` holds its pins at the idle levels below. Each level comes from an output register in the I/O cell (OFS1P3BX for a high level, OFS1P3DX for a low one) that configuration sets or clears, so the pins hold their level from the moment the outputs are enabled, before any PLL locks.

.. table:: Idle levels

   ==================================  ====================================================
   Pins                                Level
   ==================================  ====================================================
   mdio                                released
   mdc                                 low
   phy_reset_n                         low until ``PHY_RESET_CYCLES`` cycles of ``gbe_tx_clk`` after the
                                       reset pin and the left lane PLL lock (see :doc:`gbe`)
   ==================================  ====================================================

Of these registers only the PHY reset has an asynchronous clear, from the ``lib_reset_sync`` instance ``phy_reset``, so the pin goes low at once when the reset pin falls.

The SDRAM pins hold the levels that :doc:`sdram` gives while the SDRAM domain is in reset (CKE low, NOP, DQM high, DQ released), and ``make test-top`` checks them only during that reset, because the controller starts its power-up sequence when the reset ends.

Input timing
------------

The RGMII, FT232H and SDRAM inputs are captured in I/O registers on clocks that reach them over the global clock network: ``rgmii_rxc`` and ``ft_clkout`` from their PCLK balls, ``sdram_clk`` from the core PLL. Each of these inputs passes a DELAYG in front of its register, which delays the data against the clock's insertion delay. The gigabit, host and SDRAM budgets (:doc:`gbe`, :doc:`host`, :doc:`sdram`) all use the figures below. They are assumed for speed grade 8 and must be replaced by the routed I/O timing of ``hub_top``.

.. table:: Assumed ECP5 input timing

   =======================================================  ==========
   Figure                                                   Value
   =======================================================  ==========
   input register setup at the ball, without delay          -1.5 ns
   input register hold at the ball, without delay           2.7 ns
   spread of the clock's insertion delay between I/O cells  +/-0.3 ns
   DELAYG in SCLK_ZEROHOLD mode (59 taps)                   2.7 ns
   DELAYG in SCLK_CENTERED mode (39 taps)                   2.2 ns
   =======================================================  ==========

Setup and hold are referred to the data ball and the clock's ball, so they include the clock's insertion delay, and IDDRX1F is assumed to have the same window as an IFS1P3 register at each of its edges. A delay d moves the window later by d, so the setup becomes -1.5 ns + d and the hold 2.7 ns - d. The zero-hold delay is 2.7 ns because it cancels the hold. The centred delay is assumed 0.5 ns shorter, which is the 20 taps of 25 ps between the tap counts that nextpnr writes for the two modes.

.. table:: Input registers and their delays

   ===========================  ========  =============  ====  ======  ======
   Inputs                       Register  DELAYG mode    Taps  Setup   Hold
   ===========================  ========  =============  ====  ======  ======
   rgmii_rxd, rgmii_rx_ctl      IDDRX1F   SCLK_CENTERED  39    0.7 ns  0.5 ns
   ft_data, ft_rxf_n, ft_txe_n  IFS1P3    SCLK_ZEROHOLD  59    1.2 ns  0 ns
   sdram_dq                     IFS1P3DX  SCLK_ZEROHOLD  59    1.2 ns  0 ns
   ===========================  ========  =============  ====  ======  ======

The Trellis database has no setting for the delay mode. nextpnr writes the mode's tap count into the DELAY.DEL_VALUE setting of the I/O logic, and ``flow/check_io.py`` fails on the packed design unless each of these 47 inputs reaches its I/O register through a delay of exactly the tap count above.

Resets
------

Each domain's reset is released by a lib_reset_sync in that domain. Its asynchronous input is the AND of the reset pin, the lock of the PLL that makes the clock, and the domain's request from the register space.

.. table:: Reset sources

   ==============  ===========  =============================  ===================
   Domain          Clock        PLL lock                       soft_reset bit
   ==============  ===========  =============================  ===================
   left lanes      lane_clk[0]  left lane PLL, gearing start   0
   right lanes     lane_clk[1]  right lane PLL, gearing start  1
   core            core_clk     core PLL                       2
   core, hard      core_clk     core PLL                       none
   GbE transmit    gbe_tx_clk   left lane PLL                  3
   GbE receive     gbe_rx_clk   none (RXC pin)                 4
   PHY reset pin   gbe_tx_clk   left lane PLL                  none
   SDRAM           sdram_clk    core PLL                       5
   host            ft_clkout    none (CLKOUT pin)              6
   ==============  ===========  =============================  ===================

Simulation models
-----------------

The pin-level testbench uses the behavioural models in ``sim/ecp5`` for the primitives that yosys's ``cells_sim.v`` leaves as blackboxes, DP16KD included. ``make test-ecp5`` checks their frequencies, phases, bit order and delay range.

.. table:: ECP5 models

   ==========  =====================================================================================
   Model       Behaviour
   ==========  =====================================================================================
   EHXPLLL     measures CLKI over 64 cycles, then runs every enabled output from the dividers and
               CPHASE/FPHASE, and raises LOCK with the first output edge. RST stops the outputs.
   ECLKSYNCB   passes ECLKI, and STOP takes effect while the clock is low
   CLKDIVF     divides by two only. CDIVX follows CLKI by 1 ps, and a rising ALIGNWD slips one cycle.
   DELAYF      transport delay of 25 ps per tap, 128 taps, DIRECTION low adds delay, CFLAG high at the
               end of the range in the current direction
   IDDRX2F     samples D on both ECLK edges and presents four samples on each SCLK rise, Q0 earliest.
               ALIGNWD is not modelled.
   ODDRX2F     latches D3 to D0 on each SCLK rise and sends D0 first, from half an SCLK period after
               the rise
   IDDRX1F     Q0 is the rising-edge sample and Q1 the falling-edge sample after it
   ODDRX1F     D0 during the high phase of SCLK, D1 during the low phase
   OFS1P3BX    output register that starts set, with an asynchronous preset
   OFS1P3DX    output register that starts clear, with an asynchronous clear
   IFS1P3BX    input register that starts set, with an asynchronous preset
   IFS1P3DX    input register that starts clear, with an asynchronous clear
   DELAYG      passes its input through. The delay offsets the clock network's insertion delay,
               which the models leave out as well.
   BB          bidirectional buffer, driven while T is low
   DP16KD      both ports of one width (1 to 36 bits), NORMAL write mode, chip selects tied low,
               no initial contents
   ==========  =====================================================================================

Floorplan
---------

The floorplan keeps each side's lane logic against its own edge, the gigabit port at its RGMII pins and the core units between the two lane regions, from the top edge down. ``flow/floorplan.py`` applies it as a nextpnr pre-place script, so it sees the packed design, including the carry cells and LUT and flip-flop pairs that packing creates. ``make pnr`` applies the regions when you set ``FLOORPLAN=1``. The default, ``FLOORPLAN=sets``, runs the same script without regions, so that it only pins the control sets too small to share a tile (below), and ``FLOORPLAN=0`` runs no script. Note that the heap placer has not yet legalized the design under the regions: flip-flops that are not packed with a LUT (the crossbar's register stages in the core region, Ethernet registers in the gigabit region) run out of legalization attempts, and without the attempt limit the first pass did not finish in over an hour. ``FLOORPLAN_GROUPS`` (for example ``"lanes_left lanes_right"``) applies only the regions it names. The flow therefore keeps nextpnr's limit when the regions are on and lifts it otherwise. The regions are derived from the pin plan (``constraints/hub_top.lpf`` and the Trellis I/O database give each pin's column and row), so no coordinate is typed in.

.. table:: Regions, in the order they are placed

   ===========  ====================================================================================  ==============================================
   Region       Cells whose names start with                                                          Grows from
   ===========  ====================================================================================  ==============================================
   gigabit      ``core.ethernet.``                                                                    the columns of the RGMII data and control pins
   lanes_left   ``core.ports[0]`` to ``[6]``, then ``.phy.`` or ``.link.``; ``core.trace_left.``      the rows of those ports' lane pins, left edge
   lanes_right  ``core.ports[7]`` to ``[12]``, then ``.phy.`` or ``.link.``; ``core.trace_right.``    the rows of those ports' lane pins, right edge
   core         ``core.switch.``, ``core.builder.``, ``core.registers.``, ``core.trace.``             the middle of the top edge left free
   ===========  ====================================================================================  ==============================================

The link layers' channel queues (``.link.channel[c]``), the port-end stages (``core.ports[p].boundary``), the host bridge (its bus is on the bottom edge), the top-level glue and every block RAM are left to the placer, which may also use the free sites inside a region. The queues and the port-end stages sit between a link layer and the crossbar, and the placer is free to put them between the two.

Region sizes follow from the packed cell counts. A region starts as one column (or row) along the span of its pins and grows one step away from the edge, then one step along it, until its logic and distributed-RAM write sites are at most 80% used and its flip-flop sites at most 68% (``FLOORPLAN_FILL`` and ``FLOORPLAN_FF_FILL`` change these), and until it is one tile wider than its longest carry chain (eight carry halves to a tile, along a row). Flip-flops get more room because the two flip-flops of a slice share a clock enable and the eight of a tile share a clock and an LSR signal. A region never grows along the edge into tiles that an earlier region holds, and the tiles of earlier regions do not count toward its size. The script then checks that the cells left to the placer fit in the sites that the regions leave free.

Control sets
~~~~~~~~~~~~

The eight flip-flops of an ECP5 logic tile share one clock and one LSR net with one reset mode, and the two of a slice share a clock enable. A flip-flop that no LUT feeds is placed alone, late in the heap placer's legalization, and it can only go where its clock, LSR and clock enable already match or where a tile holds no flip-flop at all. The whole-chip synthesis therefore keeps synchronous resets and sets in logic, in front of the flip-flop's D input, instead of on its LSR pin, where each distinct clear would be a control set of its own. At 6a08ab4 this cost 1,935 LUTs and cut the clock and LSR sets after packing from 306 to 90 (``runs/pnr-2026-12-21.md``). ``flow/control_sets.py`` counts the flip-flops, LSR nets and lone flip-flops of a netlist per clock and unit. The units placed alone (``make link-ooc`` and the others) still map synchronous resets onto LSR. The floorplan script pins every clock and LSR set of one or two flip-flops (the first stages of the reset synchronizers) in a tile of its own before placement.

Short carry chains
~~~~~~~~~~~~~~~~~~

yosys maps every adder and comparator onto CCU2C carry cells, and nextpnr adds logic cells to bring each chain's carry in from the fabric and its result out. Most chains of the hub are three to five CCU2C long (pointer, count and window compares of 5 to 10 bits), so these added cells were a large share of the device. At 3f1d41a the packed design held 68,725 logic cells against 63,107 LUT sites in the synthesis count (4,873 CCU2C). The whole-chip synthesis therefore maps adders and comparators of up to 10 bits onto LUTs (``flow/synth.tcl``). At the same source this leaves 1,064 CCU2C and 6,648 more LUT4, and the packed design falls to 63,939 logic cells (76% against 82%), although synthesis counts only 970 LUT sites fewer.

A compare in LUTs is deeper than on a carry chain. Synthesized this way, the link layer alone reached 166.42, 162.73 and 158.96 MHz on seeds 1 to 3 against 175.53, 167.84 and 169.55 MHz with carry chains, and the lane PHY 183.12, 186.32 and 175.69 MHz against 189.75 to 197.28 MHz (hand runs on the source of e082687, ``--out-of-context`` at 167 MHz).

Every packed cell that is tied to another through a carry, through a LUT driving a flip-flop's DI or through a distributed-RAM write port forms a cluster with it, which nextpnr places as one piece. The script constrains each cluster whole, to the region that most of its named cells belong to, so the carry cells that packing adds without a hierarchical name follow their chain. It prints what it constrained per region and how many clusters had members of other names, and it fails if any cluster ends with members in two regions, or in a region and outside. After routing, ``flow/check_floorplan.py`` fails unless every constrained cell lies in a tile of its region.

The script also places every flip-flop control set that cannot fill a tile (fewer than eight flip-flops, none driven by a LUT) in a tile of its own before the placer starts, nearest the middle of its region, or of the free device for cells outside the regions. These are the two flip-flops of each reset synchronizer. An ECP5 tile gives its eight flip-flops one clock and one LSR signal, and the heap placer's legalizer places such single cells last and moves one cell at a time, so it could only use a tile with no flip-flop left and often found none.

.. table:: Regions on the netlist of f10ecf5 (128,410 packed cells)

   ===========  =====  =========  ========  ======================  ======================
   Region       Tiles  Columns    Rows      Logic sites used        Flip-flop sites used
   ===========  =====  =========  ========  ======================  ======================
   gigabit      420    2 to 29    2 to 16   1,869 of 3,136 (60%)    2,089 of 3,136 (67%)
   lanes_left   3,542  2 to 47    17 to 93  20,580 of 26,128 (79%)  12,133 of 26,128 (46%)
   lanes_right  2,960  88 to 124  14 to 93  17,342 of 21,904 (79%)  10,156 of 21,904 (46%)
   core         2,160  48 to 87   2 to 55   9,822 of 16,000 (61%)   10,837 of 16,000 (68%)
   ===========  =====  =========  ========  ======================  ======================

Build flow
----------

The flow is run with make from the repository root. Each stage is redone only when the content of its inputs changes, because a stamp file holds the hash of every input file and the tool version.

.. table:: Flow targets

   ======================  ============  ==========================================================================
   Target                  In CI         What it does
   ======================  ============  ==========================================================================
   lint                    yes           verilator over ``rtl/core`` with ``rtl/core/lib``, and over ``rtl/fpga``
                                         with ``rtl/fpga/lib`` and the yosys ECP5 blackboxes
   lint-lib                yes           every library cell alone, both views
   test-lib                yes           FIFO and divider smoke tests in both views, FIFO outputs from flip-flops
   test-ecp5               yes           the primitive models
   check-pins              yes           regenerates the pin plan, compares it with the committed files and
                                         checks the on-chip termination of every receive pair
   test-flow-checks        yes           plants an unregistered output, a slow clock and a hold violation and
                                         sees the checks fail
   check-clocks            yes           regenerates the constraints from the pin plan and holds their clock
                                         figures and those of the committed constraints to the specification,
                                         then sees the check fail on a halved reference clock
   test-clock-check        yes           sees ``flow/check_timing.py --clocks`` fail on a routed report whose
                                         clocks are derived from a halved reference and met, which the plain
                                         check passes, and ``flow/pnr_summary.py`` apply the release rule
   test-hold               yes           places a 2048-stage shift register twice: on a clock kept off the
                                         global network, where nextpnr must report hold violations and
                                         ``flow/check_timing.py`` must fail, and on a global clock, where both
                                         must pass; then plants a missing clock figure, a missing frequency
                                         constraint and a log cut before routing ends
   test-floorplan          yes           places a 32-bit adder under the floorplan, checks that every
                                         constrained cell lies in its region, and sees the split-cluster and
                                         region checks fail on planted faults
   test-top                yes           runs ``hub_top`` with the ECP5 models under Verilator through PLL lock,
                                         gearing start and reset release, and checks the clock periods, the
                                         idle pin levels from time zero, the PHY reset hold, and that a reset
                                         of the Ethernet transmit domain leaves the PHY reset high
   synth                   yes           yosys ``synth_ecp5 -nowidelut`` with synchronous resets kept in logic and
                                         adders and comparators of up to 10 bits in LUTs, cell counts in
                                         ``build/flow/utilization.txt``
   pack                    yes           nextpnr ``--pack-only``, then ``flow/check_io.py``
   test-input-delay-check  yes           sees ``flow/check_io.py`` fail on copies of the packed chip with
                                         one RGMII input's delay taken out and one FT232H input given the
                                         RGMII inputs' tap count
   check-pll-clocks        yes           holds the clocks that nextpnr derives from the PLLs while packing to
                                         the specification, then sees the check fail on a core clock of 30 MHz
   pnr                     release       full place and route with ``PLACER`` (default heap), ``SEED`` (default
                                         10) and ``FLOORPLAN`` (default ``sets``, or 1 for the regions and
                                         ``flow/check_floorplan.py``), ``PNR_DENSITY`` (the heap placer's
                                         highest local density, default 0.9), ``ROUTER`` (default router1) and
                                         ``PNR_THREADS``, then ``flow/check_timing.py --clocks``,
                                         ``flow/check_crossings.py`` and ``ecppack``, all in
                                         ``build/flow/seedN``. With router2 the congestion map of every
                                         pass is written there too
   pnr-seeds               release       a clean export of ``PNR_COMMIT`` (default HEAD) synthesized once and
                                         placed and routed with every seed of ``PNR_SEEDS`` (default ``SEED``
                                         and three of 2, 5, 7 and 8) side by side, then ``flow/pnr_summary.py``,
                                         which tables every clock of every seed with the hold and crossing
                                         results and passes when ``SEED`` and at least one other seed meet all
   check-crossings         release       ``flow/check_crossings.py`` on the ``pnr`` run, which it needs
   ======================  ============  ==========================================================================

``flow/check_io.py`` fails unless every pin that the packed design drives takes its data from an I/O register (IOLOGIC or SIOLOGIC, which hold the DDR cells and the OFS1P3 registers), and its output enable too where one is used, and unless every RGMII, FT232H and SDRAM input reaches its I/O register through the delay that `Input timing`_ gives.

``flow/check_timing.py`` judges the report that nextpnr writes after routing. It fails unless that report has its critical-path section, every clock meets its constraint, every clock that times a net of the design has a figure, every clock has a frequency in the constraint file or among nextpnr's derived clocks (with ``--lpf``), and no hold violation is reported. The clock list therefore comes from the design, and a clock that is added later is judged without a change to the script. With ``--clocks`` it also holds every constraint in the constraint file, in nextpnr's derived clocks and in the report to the specification's figure in ``flow/clocks.tsv``, because nextpnr derives the PLL clocks from the figures of the pin plan and would meet a wrong figure as readily as the right one. A clock that the table does not name then fails. nextpnr 0.11.1 checks setup and hold only between registers on one clock net, with the clock skew taken from the routed clock net, and treats every pair of different clocks as unrelated. It prints the hold result only when there is a violation (``N Hold/min time violations`` followed by one error per path, and a failing exit status). The same function prints the critical-path section, so a log that has that section and no hold line has no hold violation. ``make test-hold`` shows both cases on one design.

``make planted-faults`` plants each row of ``tests/planted_faults.tsv`` in a clean export of the committed tree and passes only when one of the row's checks fails on it. ``flow/plant_faults.py draw`` draws the rows from the RTL, the constraints, the flow settings and the clock table of the pin plan, each with an operator from its fixed list, and only adds rows to the table. A fault in the clock table is judged by ``make check-clocks``, because ``make check-pins`` would catch it only as long as the committed constraints were not generated again.

When a unit that ``hub_core`` needs is not in ``rtl/core`` yet, the flow builds a stand-in of the same name from ``build/standin`` and prints its name. Stand-ins are never committed, so a clean checkout fails synthesis until every unit exists.
