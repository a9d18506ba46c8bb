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

| `link_transmit` alone | e7d4b9f | f88cd55 | 852cbbd | 4841001 |
|---|---|---|---|---|
| Total LUT4s | 1388 | 1289 | 1289 | 1299 |
| lane clock, seeds 1, 2, 3 | 153.70, 164.66, 160.08 MHz | 192.31, 181.13, 186.39 MHz | 191.02, 175.38, 169.29 MHz | 192.23, 179.24, 178.48 MHz |
| worst path | resume through the rewind into the offer, pending flags through the choice | buffer block RAM into the offer data (seeds 1 and 3), next pointer update (seed 2, 5.52 ns) | buffer block RAM into the offer data on every seed, 0.97 to 1.64 ns of routing | RTR flag through the point into the selection (seed 1, 5.20 ns), buffer block RAM into the offer data (seeds 2 and 3) |

The levels were counted on the synthesized link layer with a script that walks the netlist from every flip-flop and block RAM input back to the nearest register, a CCU2C counting as one level however long its carry chain (`build/linktx/levels.py`, not a make target). Register inputs in `link_transmit` or fed from it:

| LUT levels | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|
| e7d4b9f | 289 | 120 | 79 | 78 | 1 |
| f88cd55 | 238 | 72 | 26 | 1 | 0 |
| 852cbbd | 200 | 78 | 22 | 0 | 0 |
| 4841001 | 199 | 59 | 45 | 2 | 0 |

The aim of about four levels is not reached everywhere, and the count moves by tens between netlists that differ in one path, because ABC maps wide compares into LUT chains of varying depth. What remains at five or six at 852cbbd: the registered take through the next pointer's source into the next pointers (6), the window test into the acknowledgment and rewind decisions (5 and 6), the start-up decision of `link_layer.v` (`resume`) into the rewind event register (6), the pointers through the in-flight compare into the time-out counts (5), and the link state through the choice and the direct path into the offer (5).

Not run or not reached: the whole chip was not placed and routed with the change, so the routed gain on the paths of `runs/pnr-floorplan-2026-12-20.md` is not measured. Seed 3 misses 167 MHz on a region queue path, and no seed reaches 175 MHz, which needs the block RAM's output register on the transmitter's buffer and on the region queues (`lib_sram_sdp` and `lib_sram_dc` offer none). Seeds beyond 3 were not run. The working tree's uncommitted region queue (one output word for all regions, region 0 read over another region's word) withdraws a shown transmit-queue word without a take, which the registered choice cannot follow. With it `make link-smoke` stored a trigger's data as a readout packet, so the transmit pair needs a head that stays until it is taken. The pin-level cases of the brief (readout_request_error_then_trigger, slow_control_error_then_trigger, lane_drop_resume, hung_front_end_port9, twelve_ports_short) pass on both commits with every trigger delivery of a port that is up at 832 ns.

### Time-out decision (4841001)

With the receive side and region queues of fd138b2 (next section), seed 2 failed on a path inside the transmitter: the time-out count through the all-ones test, the in-flight compare and the time-out decision into the time-out and rewind event registers (6.07 ns, 11 logic steps, 164.80 MHz). The complete count is now a flag kept beside the count and set as the count reaches its last value, and the decision no longer tests the in-flight compare, because whatever empties a channel (an acknowledgment that frees it, a rewind, a time-out, the start-up rewind or a clear) restarts its count in the same cycle, so a complete count always has packets in flight. The count restarts, runs and fires in the same cycles as before. `make link-smoke` passes seeds 1 to 3 and the five pin-level cases pass on 4841001 with every trigger delivery of a port that is up at 832 ns. `make link-lint`, `lint-core` and `link-region-queue` pass on a clean export of 4841001.

| | fd138b2 (852cbbd's transmitter) | 4841001 |
|---|---|---|
| Total LUT4s (nextpnr) | 2291 | 2305 |
| Total DFFs | 1785 | 1788 |
| lane_clk, seeds 1, 2, 3 | 169.78, 164.80, 168.95 MHz | 165.37, 168.46, 166.78 MHz |
| core_clk, seeds 1, 2, 3 | 190.95, 190.33, 199.28 MHz | 197.24, 199.96, 189.25 MHz |
| worst lane path | receive write decision (1), transmitter's time-out decision (2), transmitter's buffer block RAM into the offer data (3) | transmit region queue's block RAM into its head register on every seed, 6.05, 5.94 and 6.00 ns with 1.67 to 1.78 ns of routing |

Each column ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/linktx/ooc-sN` (fd138b2 under `build/linktx/ooc-fd138b2-sN`) from a clean export, and the fd138b2 figures equal those of the next section. Seed 2 now meets 167 MHz, and seeds 1 and 3 miss it by 1.6 and 0.2 MHz on a block RAM read with no logic, whose clock to output alone is 4.26 ns, in `link_region_queue.v`. No path of `link_transmit.v` is the worst on any seed. The lowest seed is 165.37 MHz against 164.80 MHz before, which is within the spread of one netlist over seeds. 175 MHz is not reached on any seed and needs the block RAM's output register on the transmit region queue and on the transmitter's buffer.

## Receive side and region queues (2026-12-21)

The record of 2026-12-20 named four lane paths outside the transmitter: a registered take into the reset of the transmit queue's write-side synchronizer through the flush flag, the trigger channel's oldest pointer into the address of the trigger and slow-control receive queue, the start-up decision into the ordered-set register (6.64 ns, 4.99 ns routing) and the core reset release. At 852cbbd, after the transmitter's pipelining above, the worst path of seed 3 was the transmit region queue's fetch choice into the block RAM address (6.05 ns, 4.58 ns routing). The flush flag reached the LSR nets through a LUT that also combined the lane and core resets. Every queue write of the receiver was decided from the accept, and the region queue chose the region to fetch from its pointer compares and priority in the cycle of the read.

The whole-chip placer stops on lone flip-flops (`runs/pnr-2026-12-20-6b5b0d9.md`). Counted in the yosys netlist of `make link-ooc` at 852cbbd, one link layer holds 1995 flip-flops, of which 1119 have no LUT4 or CCU2C output on their D input, in 33 sets of clock, LSR and clock enable. The largest sets are the head registers of the transmit pair (204, loaded from the block RAM with the landing enable), the head registers of the receive pair (136), the receiver's packet, held-packet and readout-entry words, the transmitter's packet words, and the synchronizer stages.

What changed (1c3b1fa, 22c100f, fd138b2):

- The trigger and slow-control receive pair keeps no head registers. Its core side reads the block RAM's output word, which holds until the next read, so at most one of the two channels is shown at a time. A trigger is read at once, also over a shown slow-control packet, and a packet that the core refuses for a cycle gives way. The compare with the write pointer is registered, so a trigger is still shown at the fourth `core_clk` edge after its write at the earliest.
- The transmit pair keeps one head register per region, because the transmitter chooses a cycle ahead and needs a head that stays until it is taken. A first form that shared one output word there too was dropped before it was committed, for the reason given in the section above. The trigger region keeps its direct compare, and the readout and slow-control regions are chosen a cycle ahead from registers, which costs them one lane cycle.
- The three queues share one reset pair. The lane side is a register that the lane reset clears and the flush holds low, and the core side is one `lib_reset_sync` of `core_rst_n` together with it. `lib_fifo_dc` and `link_region_queue` take such a pair when `RESET_SYNC` is 0 (default 1, which keeps the old cell for every other user).
- The receiver decides the trigger, slow-control and readout writes, the held-packet and EOB-field loads and the EOB checks as the packet is registered, from the same registered link state and ready flags that the accept uses a cycle later. The held packet is written into the readout queue without the readout entry register, and the packet words have no reset.
- The STU's session compares and flags are decoded as the set is registered.

Each seed ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/linkrx/<run>-sN`, three side by side, from clean exports: "before" is 852cbbd, whose link files equal those of the later commits up to 1c3b1fa, and "after" is 1c3b1fa with the working files that became 22c100f and fd138b2. The transmitter in both is that of 852cbbd.

```
Info:     Total LUT4s:      2291/83640     2%
Info:      Total DFFs:      1785/83640     2%
Info: 	              DP16KD:       8/    208     3%
Info: Max frequency for clock 'lane_clk': 169.78 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 190.95 MHz (PASS at 80.00 MHz)
```

| | 852cbbd (before) | after |
|---|---|---|
| Total LUT4s (nextpnr) | 2305 | 2291 |
| Total DFFs | 1995 | 1785 |
| lone flip-flops | 1119 | 909 |
| clock, LSR and CE sets of lone flip-flops (of one or two) | 33 (11) | 27 (7) |
| DP16KD | 8 | 8 |
| lane_clk, seeds 1, 2, 3 | 169.00, 170.24, 165.37 MHz | 169.78, 164.80, 168.95 MHz |
| core_clk, seeds 1, 2, 3 | 180.57, 178.76, 193.69 MHz | 190.95, 190.33, 199.28 MHz |
| lane_clk, seeds 4, 5 | 168.44, 164.37 MHz | 166.83, 166.92 MHz |

The lone flip-flops were counted with `flow/control_sets.py` and grouped by a short script over the same netlist (`build/linkrx/lone_groups.py`, not committed). Of the 210 fewer per layer, 136 are the receive pair's heads, and most of the rest is the readout entry register (70 bits after its two constant bits are trimmed). For the thirteen layers that is 2,730 fewer lone flip-flops in the whole chip, if synthesis there merges as it does here.

| Seed | Worst lane path after the change |
|---|---|
| 1 | PHY packet register through the sequence compare into the registered trigger and slow-control write decision, 5.89 ns, 3.95 ns routing |
| 2 | transmitter's time-out count into its time-out decision, 6.07 ns, 3.98 ns routing, FAIL |
| 3 | transmitter's buffer block RAM into the offer data, 5.92 ns (4.26 ns clock to output) |
| 4, 5 | transmit region queue's block RAM into the region 2 head register, 5.99 ns (4.26 ns clock to output), FAIL by 0.2 MHz |

The intermediate runs, each on seeds 1 to 3:

| Form | lane_clk, seeds 1, 2, 3 | Worst path |
|---|---|---|
| receive pair from the block RAM's output word, shared reset pair, trigger and slow-control writes registered, transmit pair as at 852cbbd | 166.20, 161.42, 157.28 MHz | transmit fetch choice into the block RAM address (seeds 1, 3) |
| readout write and EOB checks registered, transmit readout and slow-control regions chosen a cycle ahead from this cycle's fetch and take | 166.61, 160.08, 165.37 MHz | take through the choice into its register (seed 2), start-up decision into the transmitter's rewind event (seed 3) |
| choice from registers only, STU decoded as registered | 167.98, 167.22, 161.00 MHz | readout queue flags through the accept into the held-packet load enable (seed 3) |
| held-packet and EOB loads decided as registered (final) | 169.78, 164.80, 168.95 MHz | see above |

Two of seeds 1 to 3 meet 167 MHz and none reaches 175 MHz. Seed 2 misses by 2.2 MHz on a path inside `link_transmit.v`, and none of the four paths named above, nor the fetch choice, is the worst on any seed. Seeds 4 and 5 were run afterwards on both netlists and miss by 0.1 to 0.2 MHz on the transmit queue's block RAM read into a head register, which has no logic. Over the five seeds the lane clock averages 167.48 MHz before and 167.46 MHz after, so the change shows no gain in lane Fmax. The lowest seed rises from 164.37 to 164.80 MHz and the core clock gains about 10 MHz. Every remaining worst path is either a block RAM read with no logic, whose clock to output alone is 4.26 ns, or five to seven LUT levels with two thirds of the delay in routing.

`make link-lint`, `link-smoke` (seeds 1 to 3), `link-region-queue`, `link-fifo-reset`, `lint-core`, `test-lib` and `lint-lib` pass on the final RTL. The pin-level cases lane_drop_resume, reset_lane_left, hung_front_end_port9, host_hub_access and twelve_ports_short pass on it (`tb/run_case.py --design` on the same export). reset_lane_left reports 4 replies offered before their request, as it does at 852cbbd.

With the transmitter's time-out change (4841001) on top, the committed RTL at 8fc9f5b reaches 165.37, 168.46 and 166.78 MHz on seeds 1 to 3 (2305 LUT4, 1788 flip-flops), and every seed ends on the transmit queue's block RAM read into the head register of region 1 or 2 (5.93 to 6.04 ns, 4.26 ns of it clock to output). A form that passed the words of regions 1 and 2 through one staging register, so that each block RAM output bit drives two flip-flops instead of three, reached only 166.69, 158.15 and 158.23 MHz on the same seeds, ending on the trigger region's fetch decision into the block RAM address, and was dropped.

The whole chip was synthesized (`make synth`) from clean exports of 852cbbd and ff39fe5 and counted with `flow/control_sets.py`: 30,349 of 57,695 flip-flops are lone at 852cbbd and 26,209 of 53,555 at ff39fe5. The rows of the thirteen link layers go from 13,816 to 10,429 lone flip-flops. Other units changed between the two commits too, and the tool assigns a flip-flop to a unit by its merged net name, so only the total per commit is exact.

Not run: the whole chip was not placed and routed with the change, so the effect on legalization is not measured. The transmit pair's 204 head flip-flops remain lone. Removing them needs the block RAM's output register with its clock enable, which `lib_sram_dc` does not offer and the ECP5 model in `sim/ecp5` does not register on the lower half of a 36-bit read. The receiver's packet and held-packet words (136) and the transmitter's packet words remain lone too. `doc/units.rst` still describes `core_rx_valid` without the rule that channels 0 and 2 may drop it without a take. No seed beyond 5 was run, and the spread of 5 MHz between seeds of one netlist is larger than any difference between the two netlists.

## R39

An IDL whose points lay inside the window set `ack_event`, which cleared the offer register and hid the RSM even when the IDL moved no next pointer. The offer came back from the buffer a cycle later, so `tx_pkt_valid` was low for one cycle, and at a slot start the PHY then sent an ordered set instead of the waiting packet (review row R39). In 4734705 the offer is cleared, and a buffer read refused, only when `ack_use` and `ack_moves` of its channel are both set, and the RSM is hidden and its take dropped only when they are set for some channel. `ack_event` is gone.

Out of context, 4734705 ended seed 1 on the new terms through the hold into the load enable of the 68 offer data flip-flops (150.51 MHz, 1.48 ns logic and 5.17 ns routing). In a56c9ae an offer whose channel an acknowledgment moves is cleared ahead of the hold, and a read of such a channel is refused at the offer register alone, so the data enable keeps the terms it had at 4841001 and may load a word into an offer that is being cleared.

A bench of `link_transmit` alone (`build/r39fix/tb_r39_phase.v`, not committed) takes a packet at the start of every 28-cycle slot when one is shown and a set otherwise, and registers the RSM offer and take as `link_layer` does. An idle far end sends an IDL at one phase of the slot, acknowledging what was taken up to the slot before, and the phase is swept over all 28. The trigger is presented at phase 5.

| Case, IDL at each of 28 phases | 4841001 | a56c9ae |
|---|---|---|
| trigger with one IDL in its slot, cycles from presentation to take | 22 at 27 phases, 50 at one | 22 at every phase |
| trigger with an IDL in every slot | 22 at 27 phases, not sent within six slots at one | 22 at every phase |
| trigger behind an RSM from a start-up rewind, IDL in every slot | 50 and one RSM at 25 phases, not sent within six slots at three (one RSM, none, and six RSMs none of which was kept) | 50 and one RSM at every phase |
| full slow-control queue, packets in 100 slots | 100 at 27 phases, 0 at one | 100 at every phase |

`make link-lint` and `make link-smoke` (seeds 1 to 3) pass on both commits from clean exports with the committed bench, and seeds 4 to 6 pass on a56c9ae, and the five pin-level cases readout_request_error_then_trigger, slow_control_error_then_trigger, trigger_during_readout_replay, hung_front_end_port9 and twelve_ports_short pass on both (`tb/run_case.py --design` on the export). The smoke bench of those commits has no delivery offset between its lanes, so it does not reach the phase of R39.

Each seed ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/r39fix/<run>-sN` from a clean export, up to four side by side at a load of 6 to 19. Seeds 1 to 3 of 4841001 are those of the section on the time-out decision (8fc9f5b and 9f365cf hold the same link files). Seeds 4 to 7 of 4841001 were run on 9f365cf for this comparison.

```
Info:     Total LUT4s:      2312/83640     2%
Info:      Total DFFs:      1787/83640     2%
Info: Max frequency for clock 'lane_clk': 173.01 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 183.65 MHz (PASS at 80.00 MHz)
```

| | 4841001 (before) | 4734705 | a56c9ae |
|---|---|---|---|
| Total LUT4s (nextpnr) | 2305 | 2325 | 2312 |
| Total DFFs | 1788 | 1787 | 1787 |
| lane_clk, seeds 1, 2, 3 | 165.37, 168.46, 166.78 MHz | 150.51, 171.64, 168.46 MHz | 166.67, 173.01, 154.11 MHz |
| lane_clk, seeds 4, 5, 6, 7 | 170.21, 163.53, 164.20, 172.83 MHz | not run | 167.06, 164.10, 160.31, 170.10 MHz |
| lane_clk, mean of the seeds run | 167.34 MHz (7) | 163.54 MHz (3) | 165.05 MHz (7) |
| core_clk, seeds 1 to 7 | 197.24, 199.96, 189.25, 214.59, 202.35, 189.54, 198.85 MHz | 181.29, 176.62, 175.99 MHz | 193.20, 183.65, 173.55, 185.43, 178.73, 173.64, 186.29 MHz |

| Seed | Worst lane path at a56c9ae |
|---|---|
| 1 | transmit region queue's block RAM into a head register, 6.00 ns (4.26 ns clock to output) |
| 2 | transmitter's buffer block RAM into the offer data, 5.78 ns (4.26 ns clock to output) |
| 3 | a next pointer through its increment (a CCU2C chain) and five LUTs into a pointer register, 6.49 ns, 4.38 ns routing |
| 4, 5, 6 | receiver's sequence compare (`link_receive.v` line 43) into a receive queue write or the readout queue's write enable, 5.99 to 6.24 ns |
| 7 | transmit region queue's block RAM into a head register, 5.88 ns |

No worst path at a56c9ae runs through the terms that the change added. Seed 3 loses 12.67 MHz against 4841001 on the take and next pointer path that the change does not touch, and seeds 1 and 2 gain 1.30 and 4.55 MHz. Over the seven seeds the lane clock averages 2.3 MHz less, within the spread of one netlist over seeds (154.11 to 173.01 MHz here), and the core clock about 15 MHz less with every seed far above 80 MHz. The change adds 7 LUT4 and removes one flip-flop.

Not run or not checked: the whole chip was not placed and routed. The smoke bench with a delivery offset per lane was not part of these runs. No proof covers the transmitter. That `ack_moves` marks every move of a next pointer, on which the kept offer now rests as the read marks already did, is checked by reading and by the pipeline model's rule, not in the RTL (review row R45).

## hung-report

In the hung-core phase of `make link-smoke`, end B's core takes nothing while its lane stays up. End B refuses end A's trigger 49 at its full queue, the trigger behind it leaves a gap, and end B sends an RTR for channel 0 about every five slots (1.12 us). End A answers each RTR with an RSM, and the IDL after the RSM is urgent. The PHY sends an urgent set only ahead of a packet that is not a trigger, and behind every RSM end A has the replayed triggers 49 to 53 to send, so the urgent IDL never got a slot. On seed 2 at a56c9ae end A sent its last IDL at 2165.06 us and only RSMs and triggers after that. End A kept taking end B's triggers, but end B saw no acknowledgment, and its own trigger stall fired at 2174.26 us (oldest trigger 27, stored at 2166.07 us). End B took the link down 704 ns before end A's stall would have fired, and end A left 336 ns later on end B's STU without a hung event. The probes were `build/hungdebug/hung_probe.v` (not committed), which prints the sets, packets, pointers and stall counts of both ends from a chosen time and leaves the run's log unchanged up to that time. A probe that watched from time zero moved one drain of the run by a core cycle (1513.331 against 1513.314 us) and with it the rest of the run, because the drain task and the checker that counts received packets wake on the same core clock edge.

```
2166848 ns A TXSET RSM 316d8800 urg 1
2167072 ns A TXPKT ch 0 seq 49 type 1
2167296 ns A TXPKT ch 0 seq 50 type 1
2167520 ns A TXPKT ch 0 seq 51 type 1
2167744 ns A TXPKT ch 0 seq 52 type 1
2167888 ns A REWIND chans 001 value 316d88
2167968 ns A TXSET RSM 316d8800 urg 1
...
2174264 ns B STALLED
2174600 ns A LEAVE hung_event 0 locked 1 stu 1
```

The fault is older than the R39 change. At 9f365cf, on the same seed and bench, end A sent no IDL for 5.8 us of the same loop, until one IDL went out at 2212.32 us and restarted end B's count, so end A's stall fired first. Which end fires first follows from when each count starts, so it moved with the slot phase. This is a fault of the design, because the link chapter requires the urgent IDL after an RSM exactly so that a far end sending a stream of RTRs is acknowledged (review row R46).

The fix (ac7ee0a) is in `link_transmit.v`. A rewind that moves the trigger channel back with packets in flight marks a replay, and when the PHY takes the following RSM, a replayed trigger is hidden from the PHY for 31 lane cycles, more than one slot and less than two. The IDL then takes the next slot and the replay goes a slot later. A trigger sent for the first time is never held back, so the 1182 ns bound behind an RSM stays. With the fix every RSM of the loop is followed by an IDL one slot later (2272.58 and 2272.80 us on seed 2), and end A goes down on its own stall, reports the hung port and comes back after 100.2 us.

A new check, `hung-ack` (e73c33e), requires end B's oldest trigger to wait less than 512 lane cycles while both ends are up in that phase. It catches the fault on every seed, where `hung-report` needed the phase of seed 2. The transmit watch lets the IDL slot after an RSM pass for a trigger that waits behind an older one. Without that allowance the fixed RTL fails `r39-trigger-slot` from 265 us on seed 2.

| Run | 9f365cf | a56c9ae | ac7ee0a and e73c33e |
|---|---|---|---|
| `hung-report`, seeds 1 to 3 | passes | fails on seed 2 | passes, also seeds 4 to 6 |
| `hung-ack`, longest wait of end B's oldest trigger, seeds 1, 2, 3 | 834, 727, 446 lane cycles | 839, 1023, 867 lane cycles | 279, 251, 300 lane cycles |
| IDL slots after an RSM met by a trigger waiting behind a replay, per end and run | | 0 (seeds 1 to 3) | 6 to 18 (seeds 1 to 6) |
| lane_clk out of context, seeds 1, 2, 3 | | 166.67, 173.01, 154.11 MHz | 175.53, 167.84, 169.55 MHz |
| core_clk out of context, seeds 1, 2, 3 | | 193.20, 183.65, 173.55 MHz | 182.98, 178.67, 195.89 MHz |
| Total LUT4s, DFFs (nextpnr) | | 2312, 1787 | 2329, 1793 |

```
Info: Max frequency for clock 'lane_clk': 175.53 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 182.98 MHz (PASS at 80.00 MHz)
```

The worst lane paths of the three seeds run from a block RAM into the offer data or a transmit head register (5.70 to 5.96 ns), not through the new terms. `make link-lint` passes. The pin-level cases readout_request_error_then_trigger, slow_control_error_then_trigger, trigger_during_readout_replay, hung_front_end_port9 and twelve_ports_short pass on the working tree with the fix (`tb/run_case.py --build build/hungdebug/tb`), and `make model MODEL_CHECKS="pipeline-safety pipeline-progress old-offer-safety"` passes (333,536 states in 212 s, 115,668 states in 99 s, and the old rule stops after 4 steps). The two listed pin-level misses fail as before the fix (on an export of 9915893). trigger_burst_every_slot fails the same 1 of 784 checks, and hung_front_end_port9_trigger_burst the same 29 checks with 27 late deliveries, worst 2812 ns, four of which now take 2592 ns in place of 2812 ns. `make link-smoke` passes seeds 1 to 3 with no listed miss left.

Not checked: the pipeline model does not contain the hidden replay slot, so its passes say nothing about it. The window of 31 cycles rests on the slot length of the PHY (27 or 28 lane cycles) and of the smoke bench's stand-in (28 or 29), by reading. The added slot for a trigger queued behind a replay is not in the latency chapter. No proof covers the transmitter.
