SDRAM controller
================

The trace unit writes its records into a 32-bit single data rate SDRAM of four banks, each of 8192 rows of 512 columns (64 MB). ``sdram_ctrl`` runs on ``sdram_clk`` at 100 MHz and is instantiated inside ``trace_capture``, which is its only user. It moves one record per request as a burst of four words, so a record is always written and read whole. The part has not been chosen, and every figure of the part in this chapter is assumed.

Operation
---------

After its reset the controller raises CKE, sends NOP commands for 100 us, precharges all banks, gives two auto refreshes and loads the mode register. The mode register sets a burst of four, sequential order, write bursts as programmed and the CAS latency of the ``CAS_LATENCY`` parameter (2 or 3). TRACE_STATUS bit 8 shows when this has finished, and until then no request is served.

The controller keeps one row open at a time. It compares the requested row with the open row in a register, so a request to the open row is served from its second cycle on, and back-to-back writes to it still follow each other with no idle cycle, one WRITE command every four cycles, because the next request waits out the burst in progress anyway. A request to any other row closes the open row with a precharge of all banks and opens the new one. The record index maps onto the part as shown below, so the ring fills a row of one bank (128 records), then the same row of the next bank.

.. table:: Record index to SDRAM address

   ==============  ===============
   Record index    SDRAM address
   ==============  ===============
   bits 21:9       row
   bits 8:7        bank
   bits 6:0        column bits 8:2
   ==============  ===============

A refresh is issued every 760 cycles (7.6 us), which keeps every interval under the 7.8 us that 8192 refreshes in 64 ms allow even when the refresh waits for a burst in progress. A due refresh goes ahead of any request. If a row is open, the controller waits for tRAS and tWR, precharges all banks and then refreshes. Because at full load a row fills in about 10.6 us, a refresh cannot wait for the next row change, so it closes the open row, and the next write opens it again.

A read is served between writes. The controller drives the data bus at all times except from a READ until its four words have arrived, and it issues no further command in that time. The bus therefore turns round only next to a read and never under a write burst, and the output enable is not on the timing path of the first write word.

Ports
-----

.. table:: sdram_ctrl ports (sdram_clk)

   ===============  ===  =====  ================================================================
   Port             Dir  Width  Meaning
   ===============  ===  =====  ================================================================
   clk              in   1      sdram_clk
   rst_n            in   1      SDRAM domain reset
   request_valid    in   1      a burst is requested. The request holds request_write,
                                request_address and request_data until request_ready
   request_ready    out  1      the burst is issued in this cycle
   request_write    in   1      1 for a write, 0 for a read
   request_address  in   24     word address {row, bank, column}, bits 1:0 zero
   request_data     in   128    write words, word 0 in bits 127:96
   read_valid       out  1      one cycle: read_data holds the four words read
   read_data        out  128    word 0 in bits 127:96
   initialized      out  1      the power-up sequence is done
   sdram_cke        out  1      pin values, each from a register
   sdram_cs_n       out  1
   sdram_ras_n      out  1
   sdram_cas_n      out  1
   sdram_we_n       out  1
   sdram_ba         out  2
   sdram_a          out  13
   sdram_dqm        out  4
   sdram_dq_out     out  32     write data. Between bursts it shows word 0 of the request
   sdram_dq_enable  out  1      drive sdram_dq with sdram_dq_out, low from a READ until its words
                                are in
   sdram_dq_in      in   32     sdram_dq after the input register of its I/O cell
   ===============  ===  =====  ================================================================

The top level must pass every output through one register in its I/O cell, clocked by ``sdram_clk`` and with the controller's reset values (CKE low, CS_n high, NOP, DQM high, DQ released), and register ``sdram_dq`` once in the input cell. ``hub_top`` does this as follows.

.. table:: SDRAM I/O cells in hub_top

   ==================================  =====================================================================
   Pins                                Cell
   ==================================  =====================================================================
   sdram_cs_n, ras_n, cas_n, we_n,     OFS1P3BX preset by ``sdram_rst_n``
   sdram_dqm
   sdram_cke, sdram_ba, sdram_a        OFS1P3DX cleared by ``sdram_rst_n``
   sdram_dq                            OFS1P3DX on ``sdram_dq_out``, OFS1P3BX on the inverted
                                       ``sdram_dq_enable`` as the tristate register, DELAYG in SCLK_ZEROHOLD
                                       mode into IFS1P3DX, all cleared or preset by ``sdram_rst_n``
   sdram_clk                           ODDRX1F on ``sdram_clk_out`` with D0 high and D1 low
   ==================================  =====================================================================

The reset is asynchronous, so the pins take their reset levels at once in an SDRAM reset, and the release is synchronous to ``sdram_clk``. The ``READ_LATENCY`` parameter (default CAS latency plus 3) counts from the controller's READ register to the cycle in which the first word reaches ``sdram_dq_in``, and it includes both I/O registers. A different I/O arrangement needs a different value.

Assumed timing
--------------

The controller counts every interval in whole cycles of 10 ns. The figures below describe a typical part of the 133 MHz grade at 100 MHz.

.. table:: Assumed SDRAM timing

   ====================================  ===============  =======  ======================
   Parameter                             Assumed          Cycles   Parameter in RTL
   ====================================  ===============  =======  ======================
   activate to read or write (tRCD)      20 ns            2        T_RCD
   precharge to activate (tRP)           20 ns            2        T_RP
   activate to precharge (tRAS)          42 ns to 100 us  5        T_RAS
   activate to activate (tRC)            63 ns            7        T_RAS + T_RP
   last write word to precharge (tWR)    20 ns            2        T_WR
   refresh cycle (tRFC)                  70 ns            7        T_RFC
   mode register to command (tMRD)       2 cycles         2        T_MRD
   refresh interval (tREFI)              7.8 us           781      REFRESH_INTERVAL 760
   power-up wait                         100 us           10,000   INIT_CYCLES
   CAS latency at 100 MHz                2 (3 allowed)    2        CAS_LATENCY
   ====================================  ===============  =======  ======================

The testbench's SDRAM model checks every command against this table and the burst rules and fails on any violation (see `Verification`_).

Interface timing
----------------

The SDRAM clock pin is driven from ``sdram_clk_out``, a copy of ``sdram_clk`` that the core PLL delays by a phase step of one VCO cycle (1.67 ns). The clock pin leaves through an ODDRX1F and every other signal through an I/O register, so the output delays of the clock and of the signals largely cancel. Every SDRAM pin sits in one run along the top edge in banks 0 and 1 (see :doc:`pins`), so the clock and every signal leave through I/O cells of the same edge, and their board traces can be matched. The budget below gives the range of the shift (phi) in which both directions work, with the device and board figures marked as assumed.

.. table:: Assumed figures for the interface budget

   ==================================================  ==========
   Figure                                              Assumed
   ==================================================  ==========
   I/O register clock to pad, LVCMOS33 8 mA FAST       3.5 to 5.0 ns
   skew between clock and signal output paths          0.8 ns
   board trace, each way                               0.6 ns
   FPGA input register setup, with zero-hold delay     1.2 ns
   FPGA input register hold, with zero-hold delay      0 ns
   insertion delay spread of the clock at the inputs   +/-0.3 ns
   SDRAM input setup (tIS) and hold (tIH)              1.5 ns, 0.8 ns
   SDRAM access time from clock (tAC), CAS latency 2   6.0 ns
   SDRAM access time from clock (tAC), CAS latency 3   5.4 ns
   SDRAM output hold (tOH)                             2.5 ns
   ==================================================  ==========

For the commands, addresses and write data, a signal launched at an edge of ``sdram_clk`` must meet the SDRAM edge that follows it by phi:

- setup: phi >= skew + tIS = 0.8 + 1.5 = 2.3 ns,
- hold: phi <= 10 - tIH - skew = 10 - 0.8 - 0.8 = 8.4 ns.

For the read data, the SDRAM clock pin lags ``sdram_clk`` by phi plus the clock's output delay (4.1 to 5.6 ns with the board trace). The input register takes word 0 at the edge CAS latency plus 1 cycles after the READ leaves its I/O register:

- setup: 20 - tSU - spread >= phi + 5.6 + tAC + 0.6, so phi <= 20 - 1.2 - 0.3 - 5.6 - 6.0 - 0.6 = 6.3 ns at CAS latency 2 (6.9 ns at 3),
- hold: 10 + tH + spread <= phi + 4.1 + tOH + 0.6, so phi >= 10 + 0 + 0.3 - 4.1 - 2.5 - 0.6 = 3.1 ns.

Both directions hold for phi from 3.1 to 6.3 ns. Three VCO steps (5.0 ns, CLKOS2_CPHASE 8 against CLKOP_CPHASE 5) sit 1.9 ns inside the read hold limit and 1.3 ns inside the read setup limit, and this is the setting ``hub_top`` uses. Two steps (3.3 ns) leave 0.2 ns of read hold and four (6.7 ns) fail the read setup by 0.4 ns, so the setting must not move once the part and the board delays are known without redoing this budget with their real figures. The input figures assume the zero-hold input delay that ``hub_top`` places on every DQ input, with the values that :doc:`fpga` gives for every input register on a global clock. Without that delay the 2.7 ns hold time of the input register would raise the lower limit to 5.8 ns, above the 5.0 ns in use.

Efficiency
----------

With requests waiting, the controller writes one record every four cycles inside a row. The only lost cycles are these:

- a row change: the precharge waits tWR after the last word, then tRP and tRCD follow, so the next write starts 9 cycles after the previous one instead of 4, which costs 5 cycles every 512 data cycles,
- a refresh in an open row: precharge after tWR, refresh after tRP, activate after tRFC and write after tRCD, 16 cycles instead of 4, which costs 12 cycles every 760 cycles.

The efficiency is therefore 1 / (1 + 5/512 + 12/760) = 97.5%, or 390 MB/s of the 400 MB/s raw. Three ports at full load need 3 x 4.04 M = 12.1 M records a second, 48.5 M data cycles of the 100 M, or 194 MB/s. With every slot of three lanes carrying a packet it would be 13.6 M records and 218 MB/s. Both leave more than 170 MB/s for host readback and row changes that a readback causes.

Trace FIFO depth
----------------

Each side's records wait in a dual-clock FIFO of 512 records while the controller writes nothing. All three chosen ports can sit on one side, so one FIFO may receive a record every 73 ns. The longest time without a capture write starts just after a write, with a refresh due and a host readback in another row waiting.

.. table:: Longest gap between two capture writes

   ============================================================  ========
   Step                                                          Cycles
   ============================================================  ========
   last write burst, then tWR before the precharge               5
   precharge (tRP) then refresh (tRFC)                           9
   activate the readback row (tRCD), READ                        2
   read words in through both I/O registers, CAS latency 2       9
   precharge (tRP), activate the capture row (tRCD)              4
   total, from one WRITE command to the next                     29
   ============================================================  ========

The 290 ns, with about 110 ns from the PHY through the tap, the FIFO and the merge registers before the writer sees a record, cover six records arriving at 73 ns. The FIFO holds 512, so a side drops no record unless the SDRAM stays unavailable for about 37 us, which only an SDRAM reset or a capture started during initialization causes. After a gap the controller drains the backlog at one record per 40 ns against one arriving every 73 ns.

In the testbench the line-rate case (three ports, 2,332 records, 44 row activations, 26 refreshes and host readback running) never had more than one record waiting in either FIFO. A capture started 50 us before the SDRAM was ready filled the left FIFO to 402 records and lost none, and one started 95 us before overflowed it and lost 249 records, all counted and flagged. With ports 1, 2 and 3 of the left side, whose packets arrive in the same cycles, a capture started 98 us before lost 670 records, all counted, and the lost flag was on the first record of each port after its gap and on no other record.

Verification
------------

``make trace-test`` runs the unit testbench ``tests/unit/trace/trace_tb.v`` with the right lane clock 3.1 ns and 7.7 ns behind the left. ``sdram_model`` stands for the part behind the I/O registers, stores the data and checks every command against the assumed timing, the power-up sequence, the mode register, full write bursts, tREFI, tRAS maximum and data bus contention. Two more controllers with their own models are driven with back-to-back writes of 4,096 records and then read every record back, one at CAS latency 2 and one at 3.

.. table:: Controller results of the last run

   ======================================================  ==================================
   Case                                                    Result
   ======================================================  ==================================
   saturated writes, CAS latency 2 and 3                   16,384 words in 16,803 cycles,
                                                           97.5%
   read back of 4,096 records at CAS latency 2 and 3       every record equal
   capture of three ports at line rate                     11.94 M records/s, none lost, 44
                                                           row activations, 26 refreshes
   longest refresh interval seen                           770 cycles
   command timing errors in every model                    none
   ======================================================  ==================================

``make trace-register-test`` runs ``tests/unit/trace/trace_register_tb.v``: ``sc_endpoint`` with ``TRACE_REGISTERS`` 1, ``trace_capture`` and the SDRAM model behind I/O registers. It sends slow-control requests that write and read the trace registers, poll TRACE_STATUS until the part is initialized, read two records placed in the model (under random reply back-pressure), write a read-only register, read 0x010F, address another node, and reset the SDRAM domain under a readback. It checks every reply DAT, its order, the TRM status and checksum, which accesses reached the trace unit, ETHERNET_CONTROL and the enable output, and the model's command timing. It then builds the bench again on an endpoint whose two trace status bits are swapped and fails unless the bench fails. At fe9493c it passed 18 checks and caught the swapped bits.

The testbench fails when a record is written after a record of the other side that is more than 16 counts (128 ns) younger, which is the order that the merge must keep (see :doc:`trace`). It also fails when a request to ``trace.memory`` changes before the controller takes it, and when a tap copies out a slot in the cycle that its restart flag is written. ``make trace-planted`` plants eight faults in copies of the design (every command one cycle early after a wait, which cuts tRFC and the write bursts short, a refresh interval over 7.8 us, a merge that takes the younger record, right-side stamps not corrected for their synchronizer, the data bus driven into a read, one lost record counted per cycle of drops, the lost flag on the record passed on after a drop and the lost flag kept past the port's next record) and fails unless the testbench catches each.

``make trace-ooc`` is a release target. It synthesizes both taps, the writer and the controller with ``flow/trace/trace_ooc_top.v`` and places and routes them out of context, with the lane clocks at 167 MHz and ``sdram_clk`` at 133 MHz, a third above their clocks, and writes the detailed timing report. ``make trace-ooc-seeds`` places one netlist on seeds 1 to 4 (``TRACE_OOC_SEEDS``), ``TRACE_OOC_JOBS`` at a time, each in its own folder, and fails unless every seed reaches 175 MHz on both lane clocks and 145 MHz on ``sdram_clk`` with no more LUT4 than before. At 15733d8 the seeds reach 179.92 to 195.35 MHz on the left lane clock, 180.25 to 199.60 MHz on the right and 168.44 to 173.28 MHz on ``sdram_clk``.

Limits
------

- The budget rests on assumed figures and has not been checked against a routed design or a board. nextpnr does not time the I/O paths to the SDRAM.
- The controller is synthesized and packed inside ``hub_top``, but no simulation has run it behind the pins of ``hub_top`` yet, because the pin-level testbench has no SDRAM model at this point. The DELAYG model passes the pin straight through.
- Only one row is open at a time. A readback in another bank closes the capture row, where a controller with one open row per bank would not.
- An SDRAM-domain reset alone leaves the open row unprecharged through the 100 us power-up wait, beyond tRAS maximum, and refresh stops for that time. The ring contents are undefined after such a reset, as :doc:`trace` states, and the testbench model treats the part as restarted.
