# Whole chip with every unit at 6b5b0d9: placement does not legalize

This is the first netlist with every unit in it: the host bridge, both trace taps, the trace unit with its SDRAM controller, the link layer's channel queues in block RAM, the credit-counted port boundary, queued readout requests and the hung-port drop. No run of it reached routing, so the SDRAM and host clocks still have no routed figure.

```
git archive 6b5b0d9 | tar -x -C build/pnr-6b5b0d9-base && make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/flow/hub_top.json --lpf constraints/hub_top.lpf \
    --placer heap --seed <n> [--placer-heap-cell-placement-timeout 0] [--pre-place flow/floorplan.py] ...
```

Synthesis reported 65,372 LUTs (78.2%, a carry cell counted as two and distributed RAM as four), 56,722 flip-flops (67.8%) and 132 DP16KD. After packing nextpnr reported TRELLIS_COMB 71,190 of 83,640 (85%), TRELLIS_FF 56,570 (67%) and TRELLIS_RAMW 674.

## Runs

All runs place the same netlist on one core each, side by side.

| Seeds | Setting | Result |
|---|---|---|
| 1, 2, 3, 6, 7, 8 | heap, attempt limit kept (10,000 in nextpnr 0.11.1) | each stopped in legalization after about 8 minutes, on a reset synchronizer flip-flop of the readout receive queue of port 11 (five seeds) or on a head register bit of port 12's trigger and slow-control receive queue (seed 1) |
| 1, 2, 3 | as above, with `flow/floorplan.py` and `FLOORPLAN_REGIONS=0`, which only pins the 55 small control sets into tiles of their own | the synchronizers placed, and each seed stopped on a head register bit of a receive queue of port 11 or 12 (`...plain.shared.receive_queue.head_data[0]_TRELLIS_FF_Q_50`) |
| 4, 5 | heap, attempt limit lifted (`--placer-heap-cell-placement-timeout 0`) | first legalization pass not finished after 73 minutes of CPU time, stopped |
| 1, 2 | limit lifted, with the 55 small control sets pinned (`FLOORPLAN_REGIONS=0`) | first legalization pass not finished after 24 minutes, stopped |

The failing cells are lone flip-flops, as in `runs/pnr-legalize-2026-12-20.md`: a reset synchronizer's first stage (constant D, a clock and LSR net of its own) and the head registers of `link_region_queue`, which load a block RAM's output with a clock enable of their own region and have no LUT to pack with. The credit-counted boundary removed the port-end spare registers that stopped the pinned run at a8791cf, so the next lone flip-flops in line are these. Why every failure is on port 11 or 12 was not looked into.

## Cause and next step

With 85% of the logic cells used, the heap legalizer of nextpnr 0.11.1 cannot place every lone flip-flop within its attempt limit, and without the limit its first pass is far slower than the 560 s that the f10ecf5 netlist took. Two changes would remove the failing cells at their cause: load each region queue's head from the block RAM's own output register (DP16KD with its output register and clock enable) instead of fabric flip-flops, and keep the reset synchronizers of each side's FIFOs on one shared synchronized reset, so that they share a control set. Neither was made in this session.

## Not done

No routed figure, no hold result, no crossing check and no placement picture exist for this netlist. The crossing table gained rows for the new crossings from the netlist's instance names, but they were not judged against a routed report.
