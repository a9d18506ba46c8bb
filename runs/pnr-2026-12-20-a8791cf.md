# Place and route at a8791cf: heap placer fails to legalize

This run tried commit a8791cf, which adds to 45d08c3 the registered library FIFO flags, the registered PHY to link interface, the per-channel acknowledgment time-outs, the port-boundary stages of the core clock and the builder's park memory.

```
git archive a8791cf | tar -x -C build/pnr-a8791cf && make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer heap --seed 1..4 ...
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1..2 ...
```

Synthesis reported 61,901 LUTs (74.0%, counting a carry cell as two and distributed RAM as four), 53,869 flip-flops (64.4%) and 62 DP16KD.

## Heap placer

All four seeds stopped in legalization, each on the first flip-flop of a reset synchronizer inside a `lib_fifo_dc`:

```
ERROR: Unable to find legal placement for cell 'core.ethernet.bridge.rd_reset.meta_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'core.ports[11].link.channel[2].plain.receive_queue.rd_reset.meta_TRELLIS_FF_Q' ...
```

A fifth run with `--placer-heap-cell-placement-timeout 100000` stopped the same way after 10001 attempts, so that option did not reach this step. The same placer legalized commit 45d08c3. At commit c031c0c, which already had the registered FIFO flags and the port-boundary stages, seed 1 stopped the same way and seed 2 placed and routed (below), so the failure depends on the seed and its cause is not yet known. The flip-flop count rose by about 16,000 between 45d08c3 and a8791cf, mostly in the port-boundary skid buffers, and each FIFO's reset synchronizers add flip-flops with their own clock and reset nets, which ECP5 slices must share in pairs.

## Commit c031c0c, heap placer, seed 2

This is the best routed result so far. The router took 3214 s, three times as long as at 45d08c3.

| Clock | Target | 45d08c3, heap seed 1 | c031c0c, heap seed 2 |
|---|---|---|---|
| lane_clk[0] | 125 MHz | 97.99 | 103.75 |
| lane_clk[1] | 125 MHz | 102.83 | 114.67 |
| core_clk | 60 MHz | 64.51 | 70.20 (meets) |
| gbe_tx_clk | 125 MHz | 129.13 | 154.49 (meets) |
| RXC | 125 MHz | 183.12 | 111.30 |

TRELLIS_COMB was 68,437 (81%) and TRELLIS_FF 53,839 (64%). No hold violation was printed. The receive clock now fails: its worst path (9.0 ns, 7.5 ns of routing) runs from the Ethernet receiver's frame-end logic across the device and back, from column 19 to 84 and back to 9, so the receive logic was spread out. The crossing check found one group that `flow/crossings.tsv` did not list, the Gray counter of the ARP crossing (`core.ethernet.arp_crossing.gray_sync`, 4 nets). It was added to the table as a Gray counter with an 8.0 ns bound, and all 33 groups are then within bound.

![placement at c031c0c, heap seed 2](pnr-2026-12-20-c031c0c.png)

## Static placer at a8791cf

Seeds 1 and 2 placed. Their estimates after placement are below. Routing had not finished when this record was written, so no routed figure exists for this commit.

| Clock | Target | Seed 1, placed | Seed 2, placed |
|---|---|---|---|
| lane_clk[0] | 125 MHz | 66.90 | 66.43 |
| lane_clk[1] | 125 MHz | 78.57 | 78.83 |
| core_clk | 60 MHz | 33.36 | 38.35 |
| gbe_tx_clk | 125 MHz | 140.55 | 147.02 |
| RXC | 125 MHz | 167.50 | 143.66 |

At 45d08c3 routing raised the static placer's core figure from an estimate in the forties to 57.28 MHz, so these estimates say little about the routed result, but the larger design places worse than 45d08c3 did.

## Next

Find why the heap legalizer rejects the synchronizer flip-flops (their control sets, or a placement constraint inherited from the FIFO change), and make the port-boundary stages lighter, since they cost about 5,700 LUTs and 10,900 flip-flops. The best routed figures remain those of 45d08c3 in `runs/pnr-2026-12-20-placer.md`.
