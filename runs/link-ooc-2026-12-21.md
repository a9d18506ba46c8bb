# link_layer out of context, 2026-12-21

## Transmitter pipelining (2026-12-21)

In every routed whole-chip run the worst lane-clock path ended in the link transmitter's channel choice, for example `ports[6].link.receive.eob_received` to `ports[6].link.transmit.wanted` (10.37 ns, 2.56 ns logic and 7.82 ns routing, `runs/pnr-floorplan-2026-12-20.md`). The merged net names hide the ends. The detailed report shows a register of the transmit region queue's read side as the start and a pending flag as the end. In one lane cycle the path ran from the queue head flags and the flush flag through the load decision (`load`, `load_chan`, `queue_ready`) and an 8-bit compare of the next pointer with the write pointer into the pending flag, eight LUT levels. Out of context the same logic was the worst path of seed 1 at e7d4b9f (`transmit.load` to `transmit.wanted`, 6.15 ns, 7 logic steps), and the oldest trigger pointer through the hung-trigger test was the worst of seed 3 (6.82 ns).

The transmitter now decides nothing in the cycle in which it reads a queue head or a received set (f88cd55, 852cbbd):

- The packet to store is chosen a cycle ahead into a registered one-hot pick, from the queue head flags, the room flags, the owed ACK and the block state only. The queue take, the write pointer, the buffer write and the EOB and ACK loads follow from the pick in the next cycle. A channel that stores in a cycle is not chosen in that cycle, so each channel stores at most every second cycle. The buffer write word is an AND-OR of the one-hot terms.
- A trigger chosen while its channel has nothing older to send enters the offer register in the cycle of the choice, as it did in the cycle of the load before, so the link transmit row of `doc/latency.rst` keeps its 2 lane cycles. A trigger chosen while an older trigger still waited takes the direct path as it leaves its queue, if the older one has gone. Without that second path an earlier step of the change failed the smoke bench's two-cycle check on seeds 1 to 3 (26, 32 and 25 failures, no other failure).
- The pending flags take a rewind's, time-out's or acknowledgment's new value from compares of the set's point and of the oldest pointer with the write pointer, and a take's new value from a compare of the next pointer's successor with the write pointer, each registered a cycle before it is used. A point or oldest pointer never equals the write pointer after a store, so no compare with the incremented write pointer is needed.
- The rewind and acknowledgment events, which nearly every decision reads, are registers of their own, loaded from the same terms as the registers they stand for.
- IDL and RTR points are measured from the oldest packet in the cycle the set arrives and tested against the window in the next, so a set acts three lane cycles after the PHY delivers it instead of two. The acknowledgment round trip of `doc/link.rst` grows from 2620 to 2628 ns and still covers 700 ns of cable each way, and the corrupted-trigger round trip of `doc/latency.rst` from 1104 to 1112 ns against the reference model's 20 us.
- Whether an acknowledgment lies ahead of the next pointer is one registered flag per channel, decided in the cycle before the set acts for the pointer as it stands, as a take leaves it, or after a time-out or start-up rewind. The progress of the time-out and the hung-trigger test use the registered compare of the point with the oldest pointer.
- The select stage reads the registered pending flags directly, so the channel-choice register in front of it is gone and a buffer read reaches the offer a cycle sooner.
- The store, direct-path, offer, counted and shown packet words have no reset. Every control register keeps its reset.

The pipeline model follows the new store rules and passes both checks (`runs/model-2026-12-21.md`). `make link-lint` passes, and `make link-smoke` passes seeds 1 to 3 on both commits, with the bench's checks of the pending flags against the pointers, of the read marks and of the two-cycle trigger offer in every cycle. A form with one more register behind the buffer read was built and dropped, because its routed path from the block RAM was no shorter (5.96 ns against 6.00 ns).

Each seed ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/linktx/ooc-sN`, three side by side, at a machine load of 30 to 80, from clean exports of the commits named. The region queue, receiver and link layer are those of the commits, which equal those of e7d4b9f, so the figures hold none of the work in progress on those files. Running 852cbbd's netlist twice gave the same figures.

```
Info:     Total LUT4s:      2305/83640     2%
Info:      Total DFFs:      1995/83640     2%
Info: Max frequency for clock 'lane_clk': 169.00 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 180.57 MHz (PASS at 80.00 MHz)
```

| | e7d4b9f (before) | 1a65671 (f88cd55) | 852cbbd |
|---|---|---|---|
| Total LUT4s (nextpnr) | 2400 | 2286 | 2305 |
| Total DFFs | 1927 | 2001 | 1995 |
| DP16KD | 8 | 8 | 8 |
| lane_clk, seed 1 | 162.50 MHz | 166.67 MHz | 169.00 MHz |
| lane_clk, seed 2 | 155.86 MHz | 153.70 MHz | 170.24 MHz |
| lane_clk, seed 3 | 146.54 MHz | 162.26 MHz | 165.37 MHz |
| core_clk, seeds 1 to 3 | 189.36, 171.67, 187.37 MHz | 165.34, 184.60, 173.70 MHz | 180.57, 178.76, 193.69 MHz |

| Seed | Worst lane path at e7d4b9f | Worst lane path at 852cbbd |
|---|---|---|
| 1 | transmit load choice into a pending flag, 6.15 ns | transmitter's buffer block RAM into the offer data, 5.92 ns (4.10 ns clock to output) |
| 2 | received-set register through the start-up decision, 6.42 ns | transmit region queue's block RAM into its head register, 5.87 ns |
| 3 | transmit oldest trigger pointer through the hung-trigger test, 6.82 ns | transmit region queue's synchronized write pointer through its fetch choice into the block RAM address, 6.05 ns, 4.58 ns routing |

Seeds 1 and 2 meet 167 MHz and seed 3 misses it by 1.6 MHz on a path inside `link_region_queue.v`. No seed reaches 175 MHz. The two best seeds end on block RAM reads with no logic, whose clock to output alone is 4.10 to 4.26 ns, so 175 MHz (5.71 ns) leaves 1.45 ns for routing from the block RAM to the first flip-flop. The core clock passes on every seed. LUT4s fell by 95 and flip-flops rose by 68, mostly the registered compares and the IDL and RTR offsets.

The transmitter's own paths were also timed by placing `link_transmit` alone (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context` at 167 MHz, by a script in `build/linktx/`, not a make target):

| `link_transmit` alone | e7d4b9f | f88cd55 | 852cbbd |
|---|---|---|---|
| Total LUT4s | 1388 | 1289 | 1289 |
| lane clock, seeds 1, 2, 3 | 153.70, 164.66, 160.08 MHz | 192.31, 181.13, 186.39 MHz | 191.02, 175.38, 169.29 MHz |
| worst path | resume through the rewind into the offer, pending flags through the choice | buffer block RAM into the offer data (seeds 1 and 3), next pointer update (seed 2, 5.52 ns) | buffer block RAM into the offer data on every seed, 0.97 to 1.64 ns of routing |

The levels were counted on the synthesized link layer with a script that walks the netlist from every flip-flop and block RAM input back to the nearest register, a CCU2C counting as one level however long its carry chain (`build/linktx/levels.py`, not a make target). Register inputs in `link_transmit` or fed from it:

| LUT levels | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|
| e7d4b9f | 289 | 120 | 79 | 78 | 1 |
| f88cd55 | 238 | 72 | 26 | 1 | 0 |
| 852cbbd | 200 | 78 | 22 | 0 | 0 |

The aim of about four levels is not reached everywhere. What remains at five or six: the registered take through the next pointer's source into the next pointers (6), the window test into the acknowledgment and rewind decisions (5 and 6), the start-up decision of `link_layer.v` (`resume`) into the rewind event register (6), the pointers through the in-flight compare into the time-out counts (5), and the link state through the choice and the direct path into the offer (5).

Not run or not reached: the whole chip was not placed and routed with the change, so the routed gain on the paths of `runs/pnr-floorplan-2026-12-20.md` is not measured. Seed 3 misses 167 MHz on a region queue path, and no seed reaches 175 MHz, which needs the block RAM's output register on the transmitter's buffer and on the region queues (`lib_sram_sdp` and `lib_sram_dc` offer none). Seeds beyond 3 were not run. The working tree's uncommitted region queue (one output word for all regions, region 0 read over another region's word) withdraws a shown transmit-queue word without a take, which the registered choice cannot follow. With it `make link-smoke` stored a trigger's data as a readout packet, so the transmit pair needs a head that stays until it is taken. The pin-level cases of the brief (readout_request_error_then_trigger, slow_control_error_then_trigger, lane_drop_resume, hung_front_end_port9, twelve_ports_short) pass on both commits with every trigger delivery of a port that is up at 832 ns.
