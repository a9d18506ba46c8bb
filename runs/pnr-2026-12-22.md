# Whole chip after the port and reset mends, 2026-12-22

```
make pnr-seeds PNR_COMMIT=092ce56 PNR_SEEDS="1 2 3 4"
make -C build/export-092ce56/src pnr SEED=5 BUILD=build/export-092ce56/build
make -C build/export-092ce56/src pnr SEED=1 PLACER=static BUILD=build/export-092ce56/build PNR_BUILD=build/export-092ce56/build/flow/seed1-static
```

092ce56 holds every RTL, constraint and flow change of the port and reset mends: the hung limit of 2048 lane cycles, the host bridge's drop after a cut request, the closing TRM of a cut transfer, the trace taps' loss count and flag, the merge sets kept as broadcast, every port-facing ready low in reset, the 64-packet receive regions, the RGMII input delays, the PHY reset and the on-chip LVDS termination. Later commits change no RTL, constraint or flow file, so these runs place the design of the README's commit. Each run is a clean export with the committed flow settings (heap placer, `FLOORPLAN=sets`, legalizer attempt limit lifted, router1), except the static-placer run of seed 1, which was started as a second placement of the committed seed once seeds 1 and 4 had not left the heap placer's first legalization pass after 30 minutes. Seed 5 was started at the same time as the third seed besides the committed one. The machine ran six nextpnr jobs, two CI runs and the unit benches at once.

## Netlist

| Commit | Logic cells after packing | Flip-flops | DP16KD | LUT sites in synthesis |
|---|---|---|---|---|
| 7f857bf (last routed) | 65,333 (78%) | 49,470 | 132 | 63,531 |
| 092ce56 | 68,489 (81%) | 50,663 | 132 | 66,683 |

The mends added 3,156 logic cells. The size table at 3b71799 (same RTL) puts most of it in the port-end stages, which now follow the open transfer on two channels and can load the closing TRM into their 68-bit transmit register (35 to 120 LUT4 each), in the crossbar (+97 LUT4) and in the link layers' deeper receive regions (about 40 LUTs each).

## Placement

| Seed | Placer | Placement | Estimate after placement, lane_clk[0] / lane_clk[1] / core / gbe_tx / rgmii_rxc / sdram / host (MHz) |
|---|---|---|---|
| 1 | heap | first legalization pass not finished after 3.7 h, stopped | none |
| 2 | heap | 1,579 s heap, 618 s detail | 72.63 / 84.93 / 56.32 / 102.15 / 103.46 / 74.71 / 112.10 |
| 3 | heap | 1,108 s heap, 834 s detail | 84.93 / 88.18 / 61.02 / 99.62 / 104.80 / 74.02 / 112.10 |
| 4 | heap | first legalization pass not finished after 3.7 h, stopped | none |
| 5 | heap | 1,691 s heap, 715 s detail | 79.85 / 84.49 / 65.37 / 94.93 / 102.80 / 77.96 / 112.10 |
| 1 | static | 694 s detail | 75.51 / 86.30 / 59.62 / 109.79 / 102.80 / 85.39 / 112.10 |

![heap placement of seed 5, 092ce56](pnr-2026-12-22-092ce56-s5.png)

Seeds 1 and 4 hung in the same place, after `Running main analytical placer.` with no iteration printed, which is the stall that `runs/pnr-2026-12-21.md` traced to lone flip-flops with a clock enable of their own when the attempt limit is lifted. The mends added flip-flops of that kind, such as the port-end stages' `number` registers with their own enable, but which cells held the legalizer was not traced, because nextpnr prints nothing during that pass.

## Routing

No seed finished routing. Router1's count of arcs still to route (from the logs):

| Seed | after 1,000 s | after 4,000 s | after 7,000 s | last count | routing time at the stop |
|---|---|---|---|---|---|
| 2 | about 187,000 | about 84,600 | about 25,000 | 6,565 | 10,997 s |
| 3 | about 285,000 | about 106,000 | about 44,000 | 10,944 | 11,281 s |
| 5 | about 183,000 | about 37,000 | about 5,800 | 6,084 | 8,698 s |
| 1, static | about 224,000 | about 150,000 | about 101,000 | 75,107 | 9,713 s |

```
seed 5: Info:     961000 |   327063     632676 |  457   543 |      6084|      26.42    8697.89|
seed 2: Info:     929000 |   312348     615432 |  555   445 |      6565|      63.88   10997.28|
```

Seeds 5, 2 and 3 fell below 15,000 arcs after about 5,000, 7,800 and 8,700 s and then gained only a few thousand arcs in the next 2,600 to 3,200 s (seed 5 moved between 4,607 and 9,263), a plateau like the one that e082687's seed 3 left after 2,500 s (`runs/pnr-2026-12-21b.md`). Every run was stopped at that point, so this netlist has no routed timing, hold or crossing report and no bitstream. The static placement of seed 1 routed about three times more slowly than the heap placements.

## What follows

The mends cost the routability that e082687 had gained: at 81% of the logic cells router1 needs more than 3 h, and two of the four committed seeds do not place. The cheapest cells to win back are the port-end stages' closing logic, whose 68-bit multiplexer into the transmit register could load only the type, number and status fields of the closing TRM, and the lone flip-flops it added. Until a routed run of this design exists, the whole-chip figures of the README are those of e082687 and 7f857bf.
