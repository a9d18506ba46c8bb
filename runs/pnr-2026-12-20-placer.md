# Place and route at 45d08c3: static against heap placer

This run placed and routed commit 45d08c3 twice, once with each placer, to choose the placer for the following runs. The commit holds the lane PHY with the faster eye search, the link layer with its registered pending flags, and every unit that `hub_core` instantiates. The trace unit, SDRAM controller and host bridge are not in it.

```
git archive 45d08c3 | tar -x -C build/pnr-45d08c3 && make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json hub_top.json --lpf constraints/hub_top.lpf \
    --placer static|heap --seed 1 --report ..._report.json --detailed-timing-report
```

Both runs ran side by side, one core each. The static run routed in 1162 s and the heap run in 1024 s.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57,035 | 83,640 (68%) |
| TRELLIS_FF | 37,963 | 83,640 (45%) |
| TRELLIS_RAMW | 1,065 | 10,455 (10%) |
| DP16KD | 62 | 208 (29%) |

## Clocks

| Clock | Target | 204ed16, static | 45d08c3, static | 45d08c3, heap |
|---|---|---|---|---|
| lane_clk[0] | 125 MHz | 68.87 | 93.10 | 97.99 |
| lane_clk[1] | 125 MHz | 66.71 | 100.06 | 102.83 |
| core_clk | 60 MHz | 50.48 | 57.28 | 64.51 (meets) |
| gbe_tx_clk | 125 MHz | 143.99 | 151.26 | 129.13 |
| RXC | 125 MHz | 217.34 | 238.95 | 183.12 |

The heap placer gave the better figure on every failing clock, so the following runs use it. No hold violation was printed in either run.

## What still fails

- lane_clk[0] (heap, 10.2 ns): inside a link layer's slow-control receive queue (`lib_fifo_dc`, register storage), from the synchronized read pointer through the level carry chain into the storage write enable. The cells of this one small FIFO were placed over about 20 columns, with 8.2 ns of routing. The fix is registered full and empty flags in the library FIFO.
- lane_clk[1] (heap, 9.7 ns): from the lane PHY's ordered-set data through the link transmitter's selection, 7.7 ns of it routing. The fix is a register-to-register interface between the PHY and the link layer (the link acts on a take one cycle later).
- core_clk (static, 15.5 ns): from a port's link-up synchronizer through a carry chain in the crossbar, 11.9 ns routing. The heap run meets 60 MHz with 7.5% margin, but the plan's port-boundary registers are still missing and are being added.

## Crossings

`flow/check_crossings.py` (written after this run) judged all 35 crossing groups of the heap run against `flow/crossings.tsv`: every group is listed and within its bound. The right side's reset from the edge-clock start sequence into `lane_clk[1]` sits exactly at its 8.0 ns bound, which leaves no margin.

## Not checked

No placement picture was written for these two runs. The bitstream was not packed.
