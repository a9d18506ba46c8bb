# First place and route of hub_top, 2026-12-20

This run placed and routed the whole hub for the first time, to find out whether the pins, PLLs, edge clocks and I/O registers are accepted and how far each clock is from its target. The link layer did not exist yet, so a stand-in of the same name was used (channel FIFOs only, no retransmit buffers and no block handshake). It was built from the working tree at commit 5a1b9c0, which also held uncommitted edits to the lane PHY and the gigabit framer. The figures are therefore a first look and not a result for any release.

```
make pnr SEED=1     # nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1
```

Synthesis took about 4 minutes and place and route about 22 minutes (router 484 s), one core each.

## Utilization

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

## Clocks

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

## Crossings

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

## What failed and why

Both lane clocks fail on the lane PHY's transmit path, from the encoder's enable register through the CRC and 8b/10b logic into the code register (13.0 ns on the right side with 35 steps, 9.7 ns of it routing). On the left side the same path starts in the stand-in link layer's transmit channel select, which is combinational in the stand-in, so that part of the path is not representative. The lane PHY needs its transmit path cut by a register, or its ports placed near their pins, to reach 125 MHz with the third of margin that the unit budget asks for (167 MHz).

The core clock meets its target with no margin. Its worst path runs from the crossbar's slow-control merge through a carry chain fed by the stand-in's link-up synchronizer (16.6 ns, 12.9 ns of it routing). The placement picture shows the design spread over the whole device, because the static placer had no floorplan, which makes the core paths long.

![placement](pnr-2026-12-20.png)

## Not checked

The crossing bounds, hold times and the bitstream were not checked. The real link layer, the SDRAM controller, the trace unit and the host bridge were not in the design.
