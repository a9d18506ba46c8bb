# First place and route of hub_top, 2026-12-20

Two runs were made on one seed with the static placer. The first used a stand-in for the link layer, which did not exist yet. The second ran from a clean export of commit 204ed16, which holds every unit that `hub_core` instantiates. The second run is the one that counts, and the first is kept below for comparison.

```
git archive 204ed16 | tar -x -C build/pnr-204ed16
cd build/pnr-204ed16 && nice -n 10 make synth pack pnr SEED=1
```

Synthesis took about 5 minutes and place and route about 30 minutes (router 964 s), one core each. Packing passed the I/O register check (50 driven pins, all registered in their I/O cells).

## Full design, commit 204ed16

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 57,001 | 83,640 | 68% |
| TRELLIS_FF | 34,661 | 83,640 | 41% |
| TRELLIS_RAMW (distributed RAM) | 1,065 | 10,455 | 10% |
| DP16KD | 62 | 208 | 29% |
| EHXPLLL | 3 | 4 | 75% |
| IOLOGIC and SIOLOGIC | 26 and 42 | 224 and 141 | |

The trace unit, the SDRAM controller and the host bridge are not in the design yet.

```
Info: Max frequency for clock        '$glbnet$lane_word_clk[1]': 410.85 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 66.71 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 68.87 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 217.34 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$gbe_tx_clk': 143.99 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 50.48 MHz (FAIL at 60.00 MHz)
```

| Clock | Target | Stand-in link layer | Full design | Result |
|---|---|---|---|---|
| lane_clk[0] | 125 MHz | 81.39 MHz | 68.87 MHz | fails |
| lane_clk[1] | 125 MHz | 76.86 MHz | 66.71 MHz | fails |
| core_clk | 60 MHz | 60.23 MHz | 50.48 MHz | fails |
| gbe_tx_clk (also the left gearing start) | 125 MHz | 136.48 MHz | 143.99 MHz | meets |
| gbe_rx_clk (RXC pin) | 125 MHz | 229.89 MHz | 217.34 MHz | meets |
| right gearing start (lane_word_clk[1]) | 125 MHz | not present | 410.85 MHz | meets |

Both lane clocks fail on paths between the lane PHY and the link layer's transmit side, about 15 ns long with 10 to 11 ns of routing (on the right side from the PHY's slot logic through the ordered-set data into the link transmitter's sequence selection, 43 steps). The core clock fails on the crossbar's slow-control fanout into the transmit queue of port 10 (19.8 ns, 17.8 ns of it routing, 21 steps), a path that crosses the device from the crossbar to a lane on the right edge. The placement picture shows the logic spread evenly over the whole device with no floorplan. A register stage on each port boundary of the crossbar, as planned, and keeping each side's ports against their own edge are the fixes to try first.

The net-level crossing list groups every net that leaves one clock for another. The groups are the channel FIFO pointers, the FIFO reset handshakes, the lock synchronizers, the Ethernet bridge FIFO, the settings snapshot and the ARP and PAUSE events, as listed in the clocks chapter. The longest nets (up to 7.26 ns) feed the FIFO reset synchronizers: synthesis merged the FIFO's AND of its two resets with the link layer's flush term into one look-up table that drives their asynchronous clears. An AND of registered resets can only pulse high for a moment while one input rises as another falls, which the two-flop release absorbs, so this is a listed crossing and not a fault. None of the groups has been judged against its bound.

![placement, full design](pnr-2026-12-20-full.png)

### Floorplan attempt

A pre-place script for nextpnr was tried on the same netlist. It constrained every cell of ports 0 to 6 to columns 1 to 46 and every cell of ports 7 to 12 to columns 80 to 125 (39,285 and 33,037 cells). With `--placer static` the run stayed in strict legalisation for 35 minutes and was stopped. With `--placer heap` it failed in the first analytical placement pass:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1636$CCU2_COMB0' of type 'TRELLIS_COMB'
```

That cell is a carry-chain helper that nextpnr inserts without a port name, so it stays outside the region while the rest of its chain is inside. A floorplan therefore has to constrain whole carry chains, and the script is not in the repository until it does.

## Stand-in link layer

This run was built from the working tree at commit 5a1b9c0, which also held uncommitted edits to the lane PHY and the gigabit framer, with a stand-in link layer (channel FIFOs only, no retransmit buffers and no block handshake). Synthesis took about 4 minutes and place and route about 22 minutes.

### Utilization

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 50,048 | 83,640 | 59% |
| TRELLIS_FF | 25,590 | 83,640 | 30% |
| TRELLIS_RAMW (distributed RAM) | 1,680 | 10,455 | 16% |
| DP16KD | 62 | 208 | 29% |
| EHXPLLL | 3 | 4 | 75% |
| IOLOGIC and SIOLOGIC | 26 and 42 | 224 and 141 | |
| TRELLIS_IO | 115 | 365 | 31% |

The stand-in link layer holds its three receive and three transmit queues only, so the link layers' real LUT and block RAM counts are still to come.

### Clocks

```
ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 76.86 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 81.39 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 229.89 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$gbe_tx_clk': 136.48 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 60.23 MHz (PASS at 60.00 MHz)
```

| Clock | Target | After placement | After routing | Result |
|---|---|---|---|---|
| lane_clk[0] | 125 MHz | 85.38 MHz | 81.39 MHz | fails |
| lane_clk[1] | 125 MHz | 72.68 MHz | 76.86 MHz | fails |
| core_clk | 60 MHz | 43.99 MHz | 60.23 MHz | meets, by 0.4% |
| gbe_tx_clk | 125 MHz | 112.80 MHz | 136.48 MHz | meets |
| gbe_rx_clk (RXC pin) | 125 MHz | 185.60 MHz | 229.89 MHz | meets |

The SDRAM clock, its shifted copy, the 90 degree Ethernet clock and the edge clocks reach only I/O cells, so nextpnr reports no register-to-register figure for them. The FT232H clock drives no logic yet. No hold violation was printed, but nextpnr prints hold results only when a hold check fails, so no hold figure exists for this run.

### Crossings

nextpnr reports the delay of each net that leaves one clock for another and does not judge it. `flow/check_timing.py` groups these nets by the instance that drives them. Every group below belongs to a crossing listed in the clocks chapter (channel FIFO pointers, link-up and reset synchronizers, the Ethernet bridge FIFO, the settings snapshot and the ARP and PAUSE events), and none of them has been checked against its bound yet.

| From | To | Nets | Worst net | Driving instance |
|---|---|---|---|---|
| core_clk | gbe_tx_clk | 10 | 1.30 ns | core.ethernet.bridge |
| core_clk | gbe_tx_clk | 194 | 1.38 ns | core.ethernet.config_crossing |
| core_clk | lane_clk[0] | 153 | 1.40 ns | core.ports[*].link.channels[*].rx |
| core_clk | lane_clk[0] | 126 | 1.33 ns | core.ports[*].link.channels[*].tx |
| core_clk | lane_clk[0] and [1] | 4 each | 1.71 ns | core_reset (FIFO reset handshake) |
| core_clk | lane_clk[1] | 132 | 1.43 ns | core.ports[*].link.channels[*].rx |
| core_clk | lane_clk[1] | 108 | 1.36 ns | core.ports[*].link.channels[*].tx |
| gbe_tx_clk | core_clk | 10 | 1.37 ns | core.ethernet.bridge |
| lane_clk[0] | core_clk | 153 | 1.36 ns | core.ports[*].link.channels[*].rx |
| lane_clk[0] | core_clk | 126 | 1.37 ns | core.ports[*].link.channels[*].tx |
| lane_clk[0] | core_clk | 7 | 1.60 ns | core.ports[*].link.up_sync |
| lane_clk[1] | core_clk | 132 | 1.69 ns | core.ports[*].link.channels[*].rx |
| lane_clk[1] | core_clk | 108 | 1.36 ns | core.ports[*].link.channels[*].tx |
| lane_clk[1] | core_clk | 6 | 1.43 ns | core.ports[*].link.up_sync |
| gbe_rx_clk | gbe_tx_clk | 162 | 6.55 ns | core.ethernet.arp_crossing |
| gbe_rx_clk | gbe_tx_clk | 32 | 3.52 ns | core.ethernet.pause_crossing.gray_sync |
| gbe_rx_clk | gbe_tx_clk | 80 | 1.65 ns | core.ethernet.receiver |

The ARP request fields reach the transmit clock through 6.55 ns of routing. They are held for a minimum frame and sampled without synchronizers, so their bound is one transmit period (8 ns), which this net meets by 1.45 ns before logic delay is counted. The lane and core FIFO pointers come from the stand-in link layer, so their figures will change with the real unit.

### What failed and why

Both lane clocks fail on the lane PHY's transmit path, from the encoder's enable register through the CRC and 8b/10b logic into the code register (13.0 ns on the right side with 35 steps, 9.7 ns of it routing). On the left side the same path starts in the stand-in link layer's transmit channel select, which is combinational in the stand-in, so that part of the path is not representative. The lane PHY needs its transmit path cut by a register, or its ports placed near their pins, to reach 125 MHz with the third of margin that the unit budget asks for (167 MHz).

The core clock meets its target with no margin. Its worst path runs from the crossbar's slow-control merge through a carry chain fed by the stand-in's link-up synchronizer (16.6 ns, 12.9 ns of it routing). The placement picture shows the design spread over the whole device, because the static placer had no floorplan, which makes the core paths long.

![placement](pnr-2026-12-20.png)

## Not checked

The crossing bounds, hold times and the bitstream were not checked, and only one seed was run. The SDRAM controller, the trace unit and the host bridge were in neither design, and the link layer only in the second.
