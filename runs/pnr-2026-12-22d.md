# Whole chip after the two-trigger, hold and receive-check mends, routed, 2026-12-22 (fourth record)

```
make pnr-seeds PNR_COMMIT=4f8a202 PNR_SEEDS="3 2 5 6 8 9"
make -C build/export-4f8a202/src pnr SEED=7 BUILD=build/export-4f8a202/build   (and SEED=10), started 63 min later
python3 flow/report_paths.py build/export-4f8a202/build/flow/seedN/report.json
python3 flow/check_crossings.py build/export-4f8a202/build/flow/seedN/report.json flow/crossings.tsv
```

4f8a202 changes, against 97a1f2d of `runs/pnr-2026-12-22c.md`: the hung count's restart on a trigger time-out (`link_transmit.v`), the slow-control hold flag and its region mark (`link_layer.v`, `link_region_queue.v`), the merge that takes any waiting source once its buffer is full (`xbar_sc_merge.v`), and two changes for the lane clocks that add no cycle. The receiver registers its sequence compares, type decode and EOB checks from the PHY's packet register in the cycle before the valid flag (`link_receive.v`), which takes them off the path that ended at the receive pair's write or at `arriving_match` on three of the eight worst lane paths of 97a1f2d. The core-side lock synchronizer is fed from a lane-side copy of the lock flag (`hub_core.v`), so that it no longer pulls the PHY's lock register away from the slot logic. The netlist has 69,598 logic cells (83%, 69,392 before), 51,659 flip-flops (51,300) and 132 DP16KD. Every run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, legalizer attempt limit lifted, router1), side by side on a 15-core machine with unit benches, pin-level cases and two CI runs.

## Runs

| Seed | Heap placement | Detail placement | Router1 | Result |
|---|---|---|---|---|
| 2 | 1,142 s | 339 s | 9,803 s | routed |
| 3 | over 3 h | | | did not leave the heap placer's main pass, stopped |
| 5 | 952 s | 346 s | 8,576 s | routed |
| 6 | over 3 h | | | did not leave the heap placer's main pass, stopped |
| 7 | 1,075 s | 423 s | over 8,400 s | not finished when this record was written (5,485 arcs left) |
| 8 | 838 s | 552 s | over 11,900 s | not finished (4,624 arcs left) |
| 9 | 1,206 s | 379 s | over 11,700 s | not finished (7,236 arcs left) |
| 10 | 852 s | 387 s | 6,467 s | routed |

## Clocks

| Clock | Target | Seed 2 | Seed 5 | Seed 10 |
|---|---|---|---|---|
| lane_clk[0] | 125.00 MHz | 108.33 (fails) | 103.99 (fails) | 108.92 (fails) |
| lane_clk[1] | 125.00 MHz | 113.47 (fails) | 110.33 (fails) | 113.80 (fails) |
| core_clk | 60.00 MHz | 73.03 | 72.99 | 66.64 |
| gbe_tx_clk | 125.00 MHz | 149.63 | 157.01 | 145.60 |
| rgmii_rxc | 125.00 MHz | 145.79 | 150.65 | 146.56 |
| ft_clkout | 60.00 MHz | 121.24 | 135.32 | 135.54 |
| lane_word_clk[1] | 125.00 MHz | 386.25 | 357.40 | 354.99 |
| sdram_clk_internal | 100.00 MHz | 104.56 | 110.55 | 112.97 |

```
seed 2:  ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 113.47 MHz (FAIL at 125.00 MHz)
seed 2:  ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 108.33 MHz (FAIL at 125.00 MHz)
seed 10: ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 113.80 MHz (FAIL at 125.00 MHz)
seed 10: ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 108.92 MHz (FAIL at 125.00 MHz)
every routed seed: hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
every routed seed: pnr: bitstream packed
every routed seed, with the row added below: check_crossings: 51 crossing groups, each listed and within its bound
```

The lane clocks reach 108.92 MHz (lane_clk[0]) and 113.80 MHz (lane_clk[1]) at best, against 108.01 and 110.36 MHz for 690a3e0 and 104.19 and 108.33 MHz for 97a1f2d. On the seeds routed for both netlists, seed 2 goes from 103.87 to 108.33 and from 108.33 to 113.47 MHz, and seed 5 from 98.98 to 103.99 and from 102.87 to 110.33 MHz. They still miss 125 MHz. The other six clocks meet on every routed seed, hold shows no violation, and every routed configuration packs into a bitstream.

## Crossing check failed, and the row that followed

Each routed run's crossing check failed on two groups: `unlisted crossing lane_clk[0] -> core_clk from core.ports[*]` and the same for lane_clk[1]. These are the new lock copy `core.ports[N].lock_status`, whose group name is the generate block itself because the register sits directly in it. `flow/crossings.tsv` gains the row `lane_clk[?] core_clk core.ports[?] level synchronizer 16.6`, whose `?` matches only the block itself, and the checker then passes on the same reports (7 and 6 nets at 1.77 to 1.79 ns on seed 5, bound 16.6 ns). The runs were not repeated for the row, since the crossing check only reads the report.

## Committed seed

Seed 3, the committed seed until now, did not leave the heap placer on this netlist in 3 h, nor did seed 6, as seeds 1 and 4 had not on earlier ones. Seed 2, which routed on this netlist and on the two before it, is now the committed seed (`SEED ?= 2` in `mk/flow.mk`), and `make pnr-seeds` draws the others from 5, 10, 7 and 8. The committed seed and seed 10 both reach at least 108.01 and 107.54 MHz on the lane clocks, but no seed meets 125 MHz, so the release rule is still not met.

## Worst lane paths

| Clock | Seed | Path | Delay | Logic / routing |
|---|---|---|---|---|
| lane_clk[1] | 2 | `ports[10].phy.slot.byte_late` to `ports[10].phy.slot.rx_error` | 8.81 ns, 8 logic steps | 1.84 / 6.98 ns, rows 53 to 86 |
| lane_clk[0] | 2 | `ports[4].phy.slot.byte_late` to `ports[4].phy.slot.rx_error` | 9.23 ns, 8 logic steps | 1.84 / 7.40 ns, rows 59 to 83 |
| lane_clk[1] | 5 | `ports[12].phy.slot.data` to `ports[12].link.receive.reads_gap` | 9.06 ns, 11 logic steps | 2.38 / 6.69 ns |
| lane_clk[0] | 5 | `trace_left.time_source.counting` to `ports[0].phy.transmit.set_bytes` | 9.62 ns, 2 logic steps | 0.76 / 8.86 ns, one net of 5.60 ns across the die |
| lane_clk[1] | 10 | `ports[10].phy.slot.byte_late` to `ports[10].phy.slot.rx_error` | 8.79 ns, 8 logic steps | 1.84 / 6.95 ns |
| lane_clk[0] | 10 | `ports[6].phy.slot.data` to `ports[6].link.receive.reads_gap` | 9.18 ns, 11 logic steps | 2.38 / 6.81 ns |

No worst path ends at the receive pair's write or at `arriving_match` any more. Three causes remain. The PHY's slot close (`rx_error`, `rx_os_valid`) is placed up to 33 rows from its byte register. The early gap check (`reads_gap`) still holds an 8-bit subtraction for the window test, which the whole-chip synthesis maps onto LUTs. And on seed 5 the time base's running flag, which synthesis merges with the left PHY transmitters' identical flag, drives both the trace unit and port 0's transmitter from one register across the die.

![heap placement of seed 2, 4f8a202](pnr-2026-12-22-4f8a202-s2.png)

## Not checked

- Seeds 7, 8 and 9 had not finished routing when this record was written, so their figures are not here.
- No simulation of a routed netlist and no four-state run of it.
