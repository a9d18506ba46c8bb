# Whole chip after the port and reset mends, routed, 2026-12-22 (second record)

```
make pnr-seeds PNR_COMMIT=690a3e0 PNR_SEEDS="2 3 5 6 7"
make -C build/export-690a3e0/src pnr SEED=8 BUILD=build/export-690a3e0/build   # and SEED=9
python3 flow/pnr_summary.py build/export-690a3e0/build/flow 2 3 5 6 7 8 9 --committed 3
python3 flow/check_crossings.py build/export-690a3e0/build/flow/seedN/report.json flow/crossings.tsv
```

690a3e0 has the same RTL, constraints and synthesis script as 092ce56, whose runs are in `runs/pnr-2026-12-22.md`, so its netlist is the same: 68,489 logic cells (81%), 50,663 flip-flops, 132 DP16KD. Every run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, legalizer attempt limit lifted, router1). Seeds 1 and 4 were left out, because they had not left the heap placer's first legalization pass in 3.7 h before. The seven jobs ran side by side on a 15-core machine, together with one CI run and two unit-bench jobs.

Seeds 2, 3 and 5 gave the same placement estimates as in the first record, so they are the same placements. Router1 finished them after 950,449, 1,064,205 and 1,018,088 iterations. In the first record, on a machine about half as fast with more jobs, seed 5 had been stopped at 961,000 iterations with 6,084 arcs left. The plateau that the first record describes therefore ends on this netlist, and the earlier stops came too soon.

## Runs

| Seed | Heap placement | Detail placement | Router1 | Result |
|---|---|---|---|---|
| 2 | 558 s | 338 s | 6,525 s | routed |
| 3 | 455 s | 388 s | 7,505 s | routed |
| 5 | 726 s | 404 s | 5,858 s | routed |
| 6 | 1,046 s | 377 s | 7,557 s | routed |
| 7 | 1,091 s | 382 s | 8,070 s | routed |
| 8 | 858 s | 381 s | 10,546 s | routed |
| 9 | 769 s | 459 s | 7,180 s | routed |

## Clocks

| Clock | Target | Seed 2 | Seed 3 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 |
|---|---|---|---|---|---|---|---|---|
| lane_clk[0] | 125.00 MHz | 104.83 (fails) | 108.01 (fails) | 101.18 (fails) | 100.73 (fails) | 96.27 (fails) | 99.55 (fails) | 99.55 (fails) |
| lane_clk[1] | 125.00 MHz | 110.02 (fails) | 107.54 (fails) | 104.65 (fails) | 110.11 (fails) | 104.24 (fails) | 110.36 (fails) | 100.63 (fails) |
| core_clk | 60.00 MHz | 70.87 | 66.49 | 71.19 | 72.99 | 70.54 | 72.11 | 71.75 |
| gbe_tx_clk | 125.00 MHz | 150.85 | 148.99 | 135.85 | 137.65 | 143.72 | 151.47 | 150.04 |
| rgmii_rxc | 125.00 MHz | 151.49 | 168.41 | 156.25 | 148.50 | 147.56 | 147.17 | 153.02 |
| ft_clkout | 60.00 MHz | 129.50 | 138.29 | 146.61 | 147.78 | 114.04 | 125.49 | 141.52 |
| lane_word_clk[1] | 125.00 MHz | 459.77 | 397.61 | 338.64 | 415.97 | 491.16 | 384.76 | 318.88 |
| sdram_clk_internal | 100.00 MHz | 114.16 | 106.81 | 114.76 | 105.97 | 105.51 | 107.96 | 109.24 |

```
seed 3: ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 108.01 MHz (FAIL at 125.00 MHz)
seed 3: ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 107.54 MHz (FAIL at 125.00 MHz)
seed 3: Info: Max frequency for clock                '$glbnet$core_clk': 66.49 MHz (PASS at 60.00 MHz)
every seed: hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
every seed: check_crossings: 52 crossing groups, each listed and within its bound
```

Hold shows no violation on any seed, and every routed configuration packs into a bitstream of about 1.70 MB (`ecppack --compress` in `make pnr`). The lane clocks fail on every seed, as before the mends, at best 108.01 MHz (lane_clk[0], seed 3, 86% of the target) and 110.36 MHz (lane_clk[1], seed 8, 88%). The other six clocks meet on every seed, with the least margin on the core clock (66.49 MHz on seed 3, 11%) and the SDRAM clock (105.51 MHz on seed 7, 5.5%). The release rule (the committed seed and one other meet every clock) is not met.

Seed 3 is now the committed seed (`SEED` in the flow), because seeds 1 and 4 do not place and seed 3 has the best worst lane clock. `make pnr-seeds` runs it with three of seeds 2, 5 and 6.

## Crossings

Every seed first failed `flow/check_crossings.py` on one group that the table did not list:

```
lane_clk[0]      lane_clk[1]         1 nets   1.68 ns  bound      --  UNLISTED --                   core.ports[*].phy.transmit
check_crossings: FAIL unlisted crossing lane_clk[0] -> lane_clk[1] from core.ports[*].phy.transmit
```

The net is the time base's running flag, which goes from the left lane clock into `trace_right.time_copy.source_reset_sync`, crossing 7 of the clocks and resets chapter. Its source register (reset by the left lane reset, set in the first cycle after it) is the same as every left PHY transmitter's `running` flag, so synthesis merged them and the report names the crossing after the transmitter of port 2. The crossing was listed as a level synchronizer with a bound of 8.0 ns, and the chapter's row 7 now says where its name comes from. With that row all 52 groups are within their bounds on every seed. The row matches by the driving instance, so it would also pass another crossing from a left PHY transmitter into the right lane clock, of which this netlist has none.

## Worst paths

From `flow/report_paths.py` on seeds 3 and 6:

| Clock | Seed | Path | Delay | Logic / routing |
|---|---|---|---|---|
| lane_clk[0] | 3 | `ports[3].phy.slot.data` to `ports[3].link.receive.arriving_match` | 9.26 ns, 11 logic steps | 2.38 / 6.88 ns, rows 41 to 54 |
| lane_clk[1] | 3 | `ports[8].phy.slot.data` to `ports[8].link.receive.arriving_match` | 9.30 ns, 12 logic steps | 2.56 / 6.74 ns, rows 57 to 76 |
| lane_clk[0] | 6 | `ports[1].phy.slot.byte_late` to `ports[1].phy.slot.rx_error` | 9.93 ns, 8 logic steps | 1.84 / 8.09 ns, one net of 3.04 ns over 40 rows |
| core_clk | 3 | `builder.port[3].input_stage.read_slot` to `builder.missing` | 15.04 ns, 15 logic steps | 3.10 / 11.94 ns |
| sdram_clk_internal | 3 | `trace.requests.own_reset.rd_reset.meta` to `trace.memory.request_address` | 9.36 ns, 8 logic steps | 1.84 / 7.53 ns, one net of 4.31 ns |

The lane clocks are limited by the same two paths as before the mends: the PHY's packet register into the link receiver's decode, which no out-of-context run times, and a PHY whose lock logic sits far from its slot logic. The causes and the changes they point to are those of `runs/pnr-2026-12-21b.md`.

![heap placement of seed 3, 690a3e0](pnr-2026-12-22-690a3e0-s3.png)

## Not checked

- No simulation of a routed netlist and no four-state run of it.
- The bitstreams were packed but not loaded into a device.
