# Whole chip after the lock, hung-try and FIFO-ready mends, routed, 2026-12-26

```
make pnr-seeds PNR_COMMIT=0ba85b8 PNR_SEEDS="2 5 7 10 9 11 12 13"
python3 flow/pnr_summary.py build/export-0ba85b8/build/flow 10 5 11 12 13 --committed 10
python3 flow/report_paths.py build/export-0ba85b8/build/flow/seedN/report.json
```

0ba85b8 changes three things against 7f68302: the PHY's lock timeout (a parameter, 750 to 850 cycles), the hung try of `link_transmit` (an RTR that rewinds the unmoved oldest trigger), and `lib_fifo_dc`'s `wr_ready`, which is now the registered room flag alone instead of its AND with the write side's reset synchronizer output. The last one is the mend for the SDRAM clock of 7f68302's seed 2, whose worst path ran from the synchronizer that the trace unit's two FIFOs share in the SDRAM domain, through the reply FIFO's ready, into the request take and the trace settings' enable (10.18 ns, a 4.57 ns net across the die). The netlist has 69,620 logic cells (83%, 69,578 before), 51,507 flip-flops and 132 DP16KD. Every run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, router1), eight seeds side by side on a 15-core machine with simulations and three local CI runs.

## Runs

| Seed | Placement | Router1 | Result |
|---|---|---|---|
| 5 | about 25 min | 13,930 s | routed |
| 10 | about 25 min | 9,224 s | routed |
| 11 | about 25 min | 8,467 s | routed |
| 12 | about 25 min | 13,875 s | routed |
| 13 | about 25 min | 8,854 s | routed |
| 2 | about 25 min | over 14,400 s | stopped with 7,686 arcs left |
| 7 | about 60 min | over 12,600 s | stopped with 7,211 arcs left |
| 9 | over 1.3 h | | did not leave the heap placer's main pass, stopped |

## Clocks

| Clock | Target | Seed 10 | Seed 5 | Seed 11 | Seed 12 | Seed 13 |
|---|---|---|---|---|---|---|
| lane_clk[0] | 125.00 MHz | 110.67 (fails) | 111.27 (fails) | 103.32 (fails) | 105.83 (fails) | 105.60 (fails) |
| lane_clk[1] | 125.00 MHz | 114.55 (fails) | 104.70 (fails) | 105.30 (fails) | 117.44 (fails) | 115.23 (fails) |
| core_clk | 60.00 MHz | 71.56 | 72.28 | 72.60 | 71.12 | 67.93 |
| gbe_tx_clk | 125.00 MHz | 131.35 | 152.30 | 139.08 | 145.94 | 149.99 |
| rgmii_rxc | 125.00 MHz | 146.24 | 147.91 | 152.35 | 156.72 | 143.33 |
| ft_clkout | 60.00 MHz | 118.06 | 123.23 | 135.67 | 134.14 | 136.11 |
| lane_word_clk[1] | 125.00 MHz | 338.18 | 338.41 | 386.10 | 353.11 | 366.17 |
| sdram_clk_internal | 100.00 MHz | 114.39 | 116.82 | 117.26 | 116.43 | 114.89 |

```
seed 10: ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 114.55 MHz (FAIL at 125.00 MHz)
seed 10: ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 110.67 MHz (FAIL at 125.00 MHz)
every routed seed: hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
every routed seed: check_crossings: 51 crossing groups, each listed and within its bound
every routed seed: pnr: bitstream packed
pnr_summary: seeds meeting every clock, hold and crossing: none of 10 5 11 12 13
```

Seed 10 is now the committed seed (`SEED` in `mk/flow.mk`), the only routed seed whose two lane clocks both reach 4f8a202's committed figures. It meets the SDRAM clock at 114.39 MHz and every other clock but the lane clocks, and its lane clocks, 110.67 and 114.55 MHz, are above the 108.33 and 113.47 MHz of 4f8a202's committed seed and the 109.24 and 114.72 MHz of 7f68302's seed 2 on lane_clk[0]. lane_clk[1] is 0.17 MHz below 7f68302's seed 2, which missed the SDRAM clock. Seed 5 reaches 111.27 MHz on lane_clk[0] and seed 12 117.44 MHz on lane_clk[1], the best of any netlist with every unit, each with the other lane clock near 105 MHz. The SDRAM clock meets on all five routed seeds, at 114.39 to 117.26 MHz, where 7f68302 gave 98.23 to 109.05. Its worst path now runs inside the trace unit's record merge (8.53 to 8.74 ns, 11 to 17 logic steps, no net above 1.13 ns) on every routed seed, no longer from a reset synchronizer. The lane clocks still miss 125 MHz on every seed, and the release rule is not met.

## Worst lane paths

| Clock | Seed | Path | Delay | Logic / routing |
|---|---|---|---|---|
| lane_clk[1] | 10 | `ports[11].phy.slot.byte_late` to `ports[11].phy.slot.rx_error` | 8.73 ns, 9 logic steps | 2.02 / 6.72 ns, rows 52 to 83 |
| lane_clk[0] | 10 | `ports[3].phy.slot.byte_late` to `ports[3].phy.slot.rx_os_valid` | 9.04 ns, 7 logic steps | 1.66 / 7.38 ns, rows 54 to 81 |
| lane_clk[1] | 11 | `ports[8].phy.slot.byte_late` to `ports[8].phy.slot.rx_error` | 9.50 ns, 7 logic steps | 1.66 / 7.84 ns, rows 51 to 81 |
| lane_clk[0] | 11 | `trace_left.input_packet` to `ports[2].link.receive.readout_eob` | 9.68 ns, 6 logic steps | 1.48 / 8.20 ns, rows 42 to 79 |
| lane_clk[1] | 13 | `ports[10].phy.slot.byte_late` to `ports[10].phy.slot.rx_error` | 8.68 ns, 7 logic steps | 1.66 / 7.02 ns, rows 56 to 90 |
| lane_clk[0] | 13 | `ports[5].link.up` to `ports[5].link.transmit_queue.take` | 9.47 ns, 4 logic steps | 1.12 / 8.35 ns, rows 44 to 87 |
| lane_clk[1] | 5 | `ports[11].phy.slot.byte_late` to `ports[11].phy.slot.rx_error` | 9.55 ns, 9 logic steps | 2.02 / 7.54 ns, rows 54 to 88 |
| lane_clk[0] | 5 | `ports[6].link...readout.receive_queue.wr_count` to `ports[6].link.transmit_queue.take` | 8.99 ns, 10 logic steps | 2.20 / 6.79 ns, rows 41 to 45 |
| lane_clk[1] | 12 | `ports[12].phy.slot.byte_late` to `ports[12].phy.slot.rx_error` | 8.52 ns, 8 logic steps | 1.84 / 6.68 ns, rows 60 to 85 |
| lane_clk[0] | 12 | `ports[3].phy.slot.data` to `ports[3].link.receive.reads_gap` | 9.45 ns, 11 logic steps | 2.38 / 7.07 ns, rows 47 to 60 |

The PHY's slot close, placed about 30 rows from its byte register, is still the worst lane path on six of ten. The others run from a trace tap's input register or the PHY's packet register into a receiver, and from a link's up flag or a receive queue's write count into its transmit queue's take. The hung-try change adds one 8-bit compare that `trigger_rewound` already had, and no worst path runs through it.

![heap placement of seed 10, 0ba85b8](pnr-2026-12-26-0ba85b8-s10.png)
