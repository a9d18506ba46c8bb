# Heap placer legalization failures, 2026-12-20

Since commit c031c0c the heap placer stopped on most seeds with an error of this form, always on a flip-flop:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'core.ethernet.bridge.rd_reset.meta_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts.
```

## Cause

Two ECP5 rules in nextpnr 0.11.1 decide where a flip-flop may go. The eight flip-flops of a logic tile must share one clock net and one LSR net, with the same clock and LSR inversion and the same asynchronous or synchronous LSR mode. The two flip-flops of a slice must also share one clock-enable net. A flip-flop whose D input comes from a LUT is packed with that LUT into one cluster. Every other flip-flop is placed alone.

The heap placer's strict legalizer runs after each spreading pass. It takes clusters largest first, so the lone flip-flops come last, when most tiles already hold flip-flops. For each cell it tries random tiles around the spread position, widening the search, and binds a free site (or rips up one unclustered cell) only if the tile stays valid. It never rips up a cluster and never empties a tile, so a lone flip-flop can only go to a tile whose flip-flops already share its clock and LSR, next to a partner with its clock enable, or to a tile with no flip-flop at all. The number of tries per cell is meant to be max(10,000, N²/8) for N cells. The square is computed in `int` (`placer_heap.cc`), which overflows above 46,341 cells, so for this design (128,319 cells after packing at a8791cf) the limit is 10,000. The log line above shows that value, and setting `--placer-heap-cell-placement-timeout 100000` changed nothing, because the overflowed term is ignored by the `max`.

The netlist at a8791cf shows how many cells meet this. `flow/floorplan.py` prints the first three figures (commit of this record), and the last one was counted in the synthesized netlist:

| Figure | Count |
|---|---|
| flip-flops | 56,168 |
| not packed with a LUT (D from another flip-flop, from a carry output used elsewhere, or a constant) | 26,752 |
| clock and LSR sets | 145 |
| clock and LSR sets of one or two flip-flops (reset synchronizers, and one sync-reset register per PHY) | 52 |

The first flip-flop of a reset synchronizer has a constant D, a clock and an LSR net that no other flip-flop shares, so it needs a tile with no flip-flop at all, and it was the first cell to run out of tries. It is not the only one: see run 1 below.

## Runs

All runs place the a8791cf netlist (the one whose four heap seeds failed) or the netlist of f10ecf5 (same sources as 86e4aea and 60d6786), with `--placer heap`, one core each on a shared machine.

| Run | Netlist | Seed | Setting | Result |
|---|---|---|---|---|
| earlier | a8791cf | 1 to 4 | none | stopped on a reset synchronizer flip-flop |
| 1 | a8791cf | 1 | small control sets pinned to their own tiles by `flow/floorplan.py` with `FLOORPLAN_REGIONS=0` | the synchronizers placed, then stopped on `core.ports[10].boundary.readout_receive.spare_data_TRELLIS_FF_Q_50`, a lone flip-flop of a port-end stage |
| 2 | f10ecf5 | 2 | first floorplan (86e4aea), limit 10,000 | stopped on `core.switch.downstream[4].busy_input.out_data_TRELLIS_FF_Q_9`, a lone flip-flop in the core region, whose flip-flop sites were 87% used |
| 3 | a8791cf | 1 | `--placer-heap-cell-placement-timeout 0` (no limit), no pre-place script | legalized on every pass; heap placer 970 s, of which strict legalization 648 s |
| 4 | f10ecf5 | 1, 2 | no limit, floorplan of 60d6786 (channel queues in the lane regions, logic sites 87% used) | first legalization pass not finished after 55 minutes on either seed, stopped |
| 5 | f10ecf5 | 1 | no limit, no floorplan | heap placer 560 s |
| 6 | f10ecf5 | 1, 2 | no limit, floorplan of 521deb8 (channel queues left to the placer, logic sites at most 80% used) | first legalization pass not finished after 70 minutes on either seed, stopped |
| 7 | f10ecf5 | 1 | limit 10,000, floorplan of 521deb8 | stopped after 15 minutes on `core.switch.downstream[5].control_reply_input.out_data_TRELLIS_FF_Q_9`, a lone flip-flop in the core region |

Run 1 shows that the synchronizers were only the first victims: any lone flip-flop with a rare clock enable can run out of tries. Runs 3 and 5 show that the legalizer finds a place for every cell once it may keep searching, which is what nextpnr intends for a design of this size.

Run 4 shows the cost of lifting the limit together with dense regions. The legalizer keeps the search for a region's cell within half the region's width of the position that spreading gave it, so a cell near one side of a full region may never reach the free sites on the other side, and without a limit nothing stops the search. This reading of `placer_heap.cc` was not confirmed with a debugger (the installed nextpnr has no symbols). Making the floorplan lighter (run 6) did not help, and with the limit kept (run 7) the core region's lone flip-flops failed as before. The floorplan therefore does not yet place with the heap placer on this design; the floorplan run record gives the state.

## Fix

The flow now lifts the limit (`--placer-heap-cell-placement-timeout 0`, which nextpnr 0.11.1 reads as no limit) when `PLACER=heap` and the floorplan is off, in `mk/flow.mk`. Run 5 and the routed run of the floorplan record (f10ecf5, seed 1) placed this way. With the floorplan on, the limit stays at 10,000, because runs 4 and 6 show that the legalizer does not finish inside the regions without it, and a stop with an error is better than a search without end. The floorplan also places every control set that cannot fill a tile and has no LUT in a tile of its own before the placer starts (37 sets, all reset synchronizers, at f10ecf5), and sizes its regions with headroom for flip-flops. Runs 2 and 7 show that this is not enough for the core region's register stages, so the floorplan does not yet legalize. The library cells were not changed, because the reset synchronizer needs its own asynchronous clear and the lone flip-flops are spread over many units.

The whole-chip runs with the floorplan are recorded in the floorplan run record of this date.

## Not checked

Lifting the limit removes the error but not the cost: strict legalization took 648 s of 970 s in run 3. A design that is truly over-full would now search for much longer before failing, with `Unable to find legal placement for all cells` as the only stop. The port-end stages (10,900 flip-flops, most of them lone) are the largest source of lone flip-flops, and making them smaller is the lasting cure. The static placer was not tried again.
