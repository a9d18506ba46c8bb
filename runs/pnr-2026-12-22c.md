# Whole chip after the lone-trigger and receive-region mends, routed, 2026-12-22 (third record)

```
make pnr-seeds PNR_COMMIT=97a1f2d PNR_SEEDS="3 2 5 6 8"
python3 flow/report_paths.py build/export-97a1f2d/build/flow/seedN/report.json
```

97a1f2d changes only `link_transmit.v` (the hung count restarts on the time-out of a lone trigger, and the sixteenth time-out drops the port) and `link_layer.v` (trigger and slow-control receive regions of 256 packets in the same two block RAMs) against 690a3e0 of `runs/pnr-2026-12-22b.md`. Its netlist has 69,392 logic cells (82%, 68,489 before), 51,300 flip-flops (50,663) and 132 DP16KD (the same). The growth is mostly the two wider Gray pointers of each link layer's receive pair. Every run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, legalizer attempt limit lifted, router1). The five seeds ran side by side on a 15-core machine, together with one CI run and unit-bench jobs.

## Runs

| Seed | Heap placement | Detail placement | Router1 | Result |
|---|---|---|---|---|
| 2 | 1,829 s | 334 s | 7,044 s | routed |
| 3 | 548 s | 361 s | over 13,600 s | not finished: 7,841 arcs left after 1,144,000 iterations, still running when this record was written |
| 5 | 1,213 s | 440 s | 7,916 s | routed |
| 6 | 878 s | 298 s | 12,584 s | routed |
| 8 | 803 s | 399 s | 9,916 s | routed |

## Clocks

| Clock | Target | Seed 2 | Seed 5 | Seed 6 | Seed 8 |
|---|---|---|---|---|---|
| lane_clk[0] | 125.00 MHz | 103.87 (fails) | 98.98 (fails) | 104.19 (fails) | 95.27 (fails) |
| lane_clk[1] | 125.00 MHz | 108.33 (fails) | 102.87 (fails) | 104.52 (fails) | 99.30 (fails) |
| core_clk | 60.00 MHz | 71.14 | 71.93 | 73.66 | 67.53 |
| gbe_tx_clk | 125.00 MHz | 149.79 | 144.47 | 150.06 | 145.96 |
| rgmii_rxc | 125.00 MHz | 125.08 | 151.01 | 168.12 | 149.81 |
| ft_clkout | 60.00 MHz | 123.18 | 131.06 | 129.55 | 121.60 |
| lane_word_clk[1] | 125.00 MHz | 500.00 | 418.24 | 451.06 | 473.48 |
| sdram_clk_internal | 100.00 MHz | 111.19 | 109.05 | 107.35 | 103.78 |

```
seed 2: ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 108.33 MHz (FAIL at 125.00 MHz)
seed 2: ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 103.87 MHz (FAIL at 125.00 MHz)
seed 2: rgmii_rxc                                  125.08 MHz 125.00 MHz  meets
every routed seed: hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
every routed seed: check_crossings: 51 crossing groups, each listed and within its bound
every routed seed: pnr: bitstream packed
```

Hold shows no violation on any routed seed, every crossing group is within its bound, and every routed configuration packs into a bitstream of 1.71 to 1.72 MB. The lane clocks fail on every routed seed, at best 104.19 MHz (lane_clk[0], seed 6) and 108.33 MHz (lane_clk[1], seed 2), against 108.01 and 110.36 MHz for 690a3e0. The other six clocks meet on every routed seed. The RGMII receive clock meets on seed 2 by 0.08 MHz, on a path from the receive reset synchronizer to the ARP target register with one net of 4.36 ns across the die. The checker reports 51 crossing groups where 690a3e0 had 52. Which group is gone was not traced; no listed row failed and none was unlisted.

The committed seed 3 did not finish routing in this run, so the release rule (the committed seed and one other meet every clock) is not met on that count either. The committed seed stays 3, because the flow's other targets use it and no seed of this netlist meets the lane clocks.

## Worst lane paths

| Clock | Seed | Path | Delay | Logic / routing |
|---|---|---|---|---|
| lane_clk[1] | 2 | `ports[7].phy.slot.data` to `ports[7].link.receive.arriving_match` | 9.23 ns, 10 logic steps | 2.20 / 7.04 ns |
| lane_clk[0] | 2 | `ports[6].lock_sync.d` to `ports[6].phy.slot.rx_os_valid` | 9.63 ns, 9 logic steps | 2.02 / 7.61 ns, rows 47 to 87 |
| lane_clk[0] | 6 | `ports[3].phy.slot.data` to `ports[3].link.channel[0].plain.shared.receive_queue.write` | 9.60 ns, 13 logic steps | 2.74 / 6.86 ns |
| lane_clk[0] | 8 | `ports[1].phy.slot.data` to `ports[1].link.channel[0].plain.shared.receive_queue.write` | 10.50 ns, 12 logic steps | 2.56 / 7.94 ns |

The paths of 690a3e0 remain: the PHY's packet register into the link receiver's decode and a PHY whose lock logic sits far from its slot logic. On seeds 6 and 8 the worst left-lane path now ends at the receive pair's write, whose region compare grew by two bits with the 256-packet regions. The changes that `runs/pnr-2026-12-21b.md` names, a register between the PHY's receive packet and the link receiver's decode first among them, still apply.

![heap placement of seed 2, 97a1f2d](pnr-2026-12-22-97a1f2d-s2.png)

## Not checked

- Seed 3 was not routed to the end, and seed 3's placement was not compared with 690a3e0's.
- No simulation of a routed netlist and no four-state run of it.
