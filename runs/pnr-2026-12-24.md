# Whole chip after the hung-count mend, routed, 2026-12-24

```
make pnr-seeds PNR_COMMIT=7f68302 PNR_SEEDS="2 5 10 7 8"
python3 flow/pnr_summary.py build/export-7f68302/build/flow 2 7 10 --committed 2
python3 flow/report_paths.py build/export-7f68302/build/flow/seedN/report.json
```

7f68302 changes only the hung count of `link_transmit.v` against 1a9145d, whose RTL is that of 4f8a202 (`runs/pnr-2026-12-22d.md`): the `trigger_fresh` register goes, and the try count of the trigger time-outs grows from 4 to 5 bits. The netlist has 69,578 logic cells (83%, 69,598 before), 51,507 flip-flops in the placed design and 132 DP16KD. Every run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, router1), side by side on a 15-core machine with simulations and a local CI run.

## Runs

| Seed | Heap and detail placement | Router1 | Result |
|---|---|---|---|
| 2 | about 15 min | 8,280 s | routed |
| 5 | about 15 min | over 10,500 s | stopped with 4,482 arcs left |
| 7 | about 15 min | 5,188 s | routed |
| 8 | over 1.5 h | | did not leave the heap placer's main pass, stopped |
| 10 | about 15 min | 8,059 s | routed |

## Clocks

| Clock | Target | Seed 2 | Seed 7 | Seed 10 |
|---|---|---|---|---|
| lane_clk[0] | 125.00 MHz | 109.24 (fails) | 109.71 (fails) | 106.95 (fails) |
| lane_clk[1] | 125.00 MHz | 114.72 (fails) | 107.32 (fails) | 111.17 (fails) |
| core_clk | 60.00 MHz | 72.51 | 71.82 | 69.82 |
| gbe_tx_clk | 125.00 MHz | 139.72 | 150.22 | 156.03 |
| rgmii_rxc | 125.00 MHz | 146.03 | 152.95 | 155.84 |
| ft_clkout | 60.00 MHz | 150.67 | 147.19 | 135.52 |
| lane_word_clk[1] | 125.00 MHz | 466.64 | 391.39 | 389.56 |
| sdram_clk_internal | 100.00 MHz | 98.23 (fails) | 109.05 | 100.19 |

```
seed 2:  ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 114.72 MHz (FAIL at 125.00 MHz)
seed 2:  ERROR: Max frequency for clock      '$glbnet$sdram_clk_internal': 98.23 MHz (FAIL at 100.00 MHz)
seed 2:  ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 109.24 MHz (FAIL at 125.00 MHz)
every routed seed: hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
every routed seed: check_crossings: 51 crossing groups, each listed and within its bound
every routed seed: pnr: bitstream packed
pnr_summary: seeds meeting every clock, hold and crossing: none of 2 7 10
```

The committed seed 2 reaches 109.24 and 114.72 MHz on the lane clocks, against 108.33 and 113.47 MHz for 4f8a202 on the same seed, and lane_clk[0] reaches 109.71 MHz on seed 7, the best of any netlist with every unit. Seeds 7 and 10 fall below 4f8a202's seed 10 on lane_clk[1] (107.32 and 111.17 against 113.80 MHz), so the spread between seeds is larger than the change. The lane clocks still miss 125 MHz. On seed 2 the SDRAM clock misses 100 MHz by 0.18 ns, where 4f8a202 met it on seeds 2, 5 and 10. Its worst path starts at a reset synchronizer stage of the trace unit's request FIFO, placed at column 65, row 49, and ends at the trace settings' enable at column 118, row 5, 10.18 ns with 8.52 ns of routing and one net of 4.57 ns across the die. Seeds 7 and 10 meet it. Hold shows no violation and every crossing group is within its bound on every routed seed, and every routed configuration packs into a bitstream.

## Worst lane paths

| Clock | Seed | Path | Delay | Logic / routing |
|---|---|---|---|---|
| lane_clk[1] | 2 | `ports[11].phy.slot.byte_late` to `ports[11].phy.slot.rx_error` | 8.72 ns, 9 logic steps | 2.02 / 6.70 ns, rows 49 to 84 |
| lane_clk[0] | 2 | `ports[2].link.up` to `ports[2].link.transmit.bypass` | 9.15 ns, 6 logic steps | 1.48 / 7.68 ns, rows 59 to 80 |
| lane_clk[1] | 7 | `ports[11].phy.slot.byte_late` to `ports[11].phy.slot.rx_error` | 9.32 ns, 9 logic steps | 2.02 / 7.30 ns, rows 47 to 78 |
| lane_clk[0] | 7 | `ports[0].phy.slot.data` to `ports[0].phy.slot.rx_os_valid` | 9.12 ns, 9 logic steps | 2.02 / 7.10 ns, columns 10 to 45 |
| lane_clk[1] | 10 | `ports[10].phy.slot.byte_late` to `ports[10].phy.slot.rx_os_valid` | 9.00 ns, 8 logic steps | 1.84 / 7.16 ns, rows 45 to 86 |
| lane_clk[0] | 10 | `trace_left.input_packet` to `ports[5].link.receive.readout_eob` | 9.35 ns, 6 logic steps | 1.48 / 7.88 ns, rows 41 to 81 |

The PHY's slot close is still the worst lane path on four of six, placed over 30 rows from its byte register. Two new ones appear: on seed 2 the link-up flag of port 2 into its transmitter's bypass decision, and on seed 10 a trace tap's input register, which shares the PHY's packet register, into port 5's EOB check.

![heap placement of seed 2, 7f68302](pnr-2026-12-24-7f68302-s2.png)

## Not checked

- Seed 5 was stopped after 2.9 h of routing with 4,482 arcs left, and seed 8 did not leave the heap placer, so neither has figures here.
- No simulation of a routed netlist and no four-state run of it.
