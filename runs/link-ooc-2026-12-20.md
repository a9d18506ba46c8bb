# link_layer out of context, 2026-12-20

`make link-ooc`: yosys `synth_ecp5 -nowidelut` of `link_layer` with the FPGA library cells, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context` with `lane_clk` at 167 MHz and `core_clk` at 80 MHz, a third above 125 MHz and 60 MHz. Seeds 2 and 3 were run by hand with the same netlist and `--seed`.

The lane clock misses its target. The core clock passes with margin on every run.

The first RTL compared the offered packet with the pointers on the way to the PHY and reached 81 MHz. Its worst path ran from `tx_pkt_take` through the pointer increment, the acknowledgment window compare and the next-pointer multiplexer. The fixes, one or two per run, moved one decision per stage into a register, and each change to the transmit selection went into the pipeline model first.

| Run (seed 1) | Lane Fmax | Worst path after the change |
|---|---|---|
| first RTL | 81.39 MHz FAIL | take through pointer increment and window compare into the next pointer |
| offer cleared on acknowledgment and rewind, window check and received sets registered | 82.36 MHz FAIL | link state decode through take into the pointers |
| link state registered for the packet paths, acknowledgment test on the pointer before the take | 89.22 MHz FAIL | pending compare through channel choice and read tag compare into the buffer enable |
| acknowledgment and rewind decisions registered, buffer read in every cycle | 101.54 MHz FAIL | readout level compare through load choice into the block sum |
| buffer read from a channel chosen a cycle earlier | 98.34 MHz FAIL | same |
| readout room registered, readout packets counted a cycle after storing | 133.14 MHz FAIL | session compares through the start-up decision into the offer |
| one loop variable per process | 131.16 MHz FAIL | same |
| priority check registered | 134.26 MHz FAIL | time-out count through the rewind into the offer |
| time-out registered | 112.54 MHz FAIL | STU compares into the resume decision |
| session compares registered with the set | 139.00 MHz FAIL | flush count through load choice into the buffer address |
| buffer write registered | 134.97 MHz FAIL | receive sequence subtraction into the readout register enable |
| receive sequence check registered | 152.49 MHz FAIL | pending compare through channel choice into the selected sequence number |
| channel choice registered | 146.20 MHz FAIL | load choice into the offer |
| trigger and slow-control packets written into their queues without a register | 140.17 MHz FAIL | flush count through load choice and load data into the offer |
| direct-path offer taken from the trigger queue (committed) | 138.97 MHz FAIL | pending compare through the priority and hold decisions into the offer enable |

The last runs are within the spread that nextpnr gives for one netlist, so the last three changes did not help measurably. Routing makes up about three quarters of the worst paths (5.5 ns of 7.2 ns in the committed run).

Final figures from the committed RTL, seed 1:

```
Info:     Total LUT4s:      2271/83640     2%
Info:         logic LUTs:   1253/83640     1%
Info:         carry LUTs:    508/83640     0%
Info:      Total DFFs:      1531/83640     1%
Info: 	              DP16KD:       4/    208     1%
ERROR: Max frequency for clock 'lane_clk': 138.97 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 195.39 MHz (PASS at 80.00 MHz)
```

| Seed | lane_clk | core_clk |
|---|---|---|
| 1 | 138.97 MHz FAIL | 195.39 MHz |
| 2 | 143.78 MHz FAIL | 201.78 MHz |
| 3 | 141.36 MHz FAIL | 211.28 MHz |

Every seed of the committed RTL meets the 125 MHz lane clock itself, but none reaches the 167 MHz out-of-context target. The remaining worst path starts at the pointer registers and runs through the pending compare, the priority and hold decisions to the enable of the offer register. It needs the pending flags kept as registers that are updated with the pointers, which was not done.

## Pending flags, current reads and registered receive decisions

The committed RTL above missed the lane target on every seed. Its worst path ran from the pointer registers through the 8-bit pending compare (a carry chain) and the channel and hold decisions into the enable of the 80-bit offer register. About three quarters of it was routing.

The pending flag of each channel is now a register updated with the pointers. Its next value compares the rewind point, the oldest pointer or the acknowledgment with the write pointer and its successor, which are all registers, and the take and the store only select among the results. The sequence compare at the buffer read is replaced by a mark that travels with the read and is cleared when a take, an acknowledgment or a rewind moves that channel's next pointer. Whether an acknowledgment moves it is tested a cycle early from the sign of the difference, because both lie inside a window of 32. These two changes alter the read rule of the transmit pipeline, so `model/link_pipeline.m` was changed to match and `make model` was run again (see `runs/model-2026-12-20.md`). The trigger's direct path is unchanged, so a trigger is still offered within two lane cycles of leaving its queue.

Each run below used one netlist placed with seeds 1 and 2 side by side, and seed 3 where given, each as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/link-sn` so the runs do not share a build directory.

| Change | Lane Fmax, seeds 1, 2 (3) | Worst path after the change |
|---|---|---|
| pending flags registered, read marks instead of the sequence compare | 143.02, 139.70 (140.43) MHz FAIL | acknowledgment test (subtraction and comparison) into the pending flags and read marks |
| acknowledgment move tested a cycle early, pending flag cleared only by an acknowledgment of every stored packet | 145.75, 144.45 MHz FAIL | the early test itself, and the load choice into the offer enable |
| early test from the sign bit, flush flag registered, direct path decided from its own terms | 150.20, 164.07 MHz FAIL | take through the next-pointer increment, and the buffer output through the offer data multiplexer |
| direct-path packet in its own register, pointer increments ahead of the take | 153.68, 164.10 MHz FAIL | readout queue full flag through the receive accept into the channel 0 queue write |
| readout queue ready flag registered in the receiver | 163.13, 171.17 (162.92) MHz FAIL | channel 0 queue full flag through the accept, and the load choice into the stored data |
| every receive queue ready flag registered, stored data chosen without the link state | 154.92, 160.82 MHz FAIL | registered ready flag through the accept into the readout register enable |
| packet type decoded on the way into the receive register | 141.04, 169.98 (158.48) MHz FAIL | flush flag and link state through the accept into the readout register enable |
| link state registered for the receive packet path | 163.43, 166.22 (163.05) MHz FAIL | load choice into the offer enable, and a queue write inside `lib_fifo_dc` |
| offer data loaded on every current read unless a held offer uses it | 174.00, 155.71 (172.53) MHz, seed 2 FAIL | load choice into a 2-bit adder, read as the block credit counter |
| block credit counter without an adder (committed) | 166.58, 161.92 (160.69) MHz FAIL | buffer output into the offer data register, and the window test into the acknowledgment decision |

The receive changes rest on packets arriving a slot apart. No write can fall between a registered queue flag and its use, so a stale flag only refuses a packet whose queue was full in the cycle before, and the block credit keeps room on the readout queue. The smoke testbench asserts that a registered room flag is never set for a queue that is not ready, that each pending flag equals the compare of its pointers, that a read marked current names the next packet to send, and that the registered flush flag equals its count.

Final figures from the RTL at this change, seed 1:

```
Info:     Total LUT4s:      2369/83640     2%
Info:         logic LUTs:   1375/83640     1%
Info:         carry LUTs:    484/83640     0%
Info:      Total DFFs:      1616/83640     1%
Info: 	              DP16KD:       4/    208     1%
ERROR: Max frequency for clock 'lane_clk': 166.58 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 191.39 MHz (PASS at 80.00 MHz)
```

| Seed | lane_clk before | lane_clk after | core_clk after |
|---|---|---|---|
| 1 | 138.97 MHz FAIL | 166.58 MHz FAIL | 191.39 MHz |
| 2 | 143.78 MHz FAIL | 161.92 MHz FAIL | 193.27 MHz |
| 3 | 141.36 MHz FAIL | 160.69 MHz FAIL | 203.83 MHz |

The lane clock gained 18 to 28 MHz but still misses 167 MHz on every seed, by 0.4 to 6.3 MHz. The netlist before the last change reached 174.00 and 172.53 MHz on seeds 1 and 3 and 155.71 MHz on seed 2, so the placement spread of one netlist is up to 18 MHz, and the seeds above do not rank the last changes against each other. LUT4s grew from 2271 to 2369 and flip-flops from 1531 to 1616.

Three paths remain near the limit:

- the retransmit buffer output into the offer data register. The block RAM's clock to output is 4.26 ns, so routing may use only 1.7 ns. Closing it needs the block RAM's output register or one more read stage, which adds a cycle to every buffer read and has to be modelled first.
- the acknowledgment and rewind window tests (a subtraction and a comparison in series) into the registered decision.
- write paths inside `lib_fifo_dc` from the full flag through the write enable into the distributed RAM of a 16-entry receive queue. They belong to the library cell.

## Registered PHY interface and per-channel time-out

In the first full-chip place and route both lane clocks reached 67 to 69 MHz, on paths of about 15 ns that ran between the lane PHY and the link layer's transmit side, two thirds of them routing. They started in the PHY's slot logic and ran through `tx_pkt_take` or `tx_os_take` into the link transmitter's selection and pointer updates, or started in the link's offer and ran through the 2-to-1 packet multiplexer and the ordered-set choice into the PHY. An out-of-context run times one unit alone, so it never showed these paths.

The link layer now drives `tx_pkt_valid`, `tx_pkt`, `tx_os_type`, `tx_os_data` and `tx_os_urgent` straight from registers and feeds each take only into a register, and it acts on the take one lane cycle later. The acknowledgment time-out became one count per channel in the same change. Both alter the transmit pipeline, so `model/link_pipeline.m` and `model/link_message.m` were changed to match and `make model` was run again (see `runs/model-2026-12-20.md`). The smoke testbench passes on seeds 1 to 3.

The netlists before and after were placed with seeds 1 to 3 side by side, each as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/link-<run>-sn`. "Before" is a clean export of commit 7fbd2bd, which already holds the ACK fields and the registered flags of `lib_fifo_dc`, and "after" is commit 96e72b4.

```
Info:     Total LUT4s:      2543/83640     3%
Info:      Total DFFs:      1862/83640     2%
ERROR: Max frequency for clock 'lane_clk': 162.95 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 201.94 MHz (PASS at 80.00 MHz)
```

| Seed | lane_clk before | lane_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 158.15 MHz FAIL | 162.95 MHz FAIL | 208.94 MHz | 201.94 MHz |
| 2 | 157.70 MHz FAIL | 156.45 MHz FAIL | 234.69 MHz | 217.16 MHz |
| 3 | 151.47 MHz FAIL | 157.60 MHz FAIL | 200.24 MHz | 220.65 MHz |

The lane clock moved by +4.8, -1.3 and +6.1 MHz, within the placement spread of one netlist, and still misses 167 MHz on every seed. LUT4s grew from 2448 to 2543 and flip-flops from 1740 to 1862, most of them the 80-bit packet register and the 41 bits of the set register toward the PHY. The worst lane paths after the change are internal to the link layer, 6.1 to 6.4 ns with 3.7 to 4.7 ns of routing. As far as the merged net names show, they run from the received-set registers through carry chains into the start-up decision (seed 1) and into the transmitter's channel choice (seeds 2 and 3). On top of commit 8fd2ec2, before the ACK fields and the FIFO change, the same link change reached 165.56, 164.20 and 157.21 MHz against 166.58, 161.92 and 160.69 MHz for 8fd2ec2 itself.

Not checked: the full-chip place and route was not run again, so the gain on the paths between the PHY and the link layer is not measured. The PHY still decodes its takes in the cycle of the offer, so one register-to-register path still leaves the link layer, passes the PHY's slot choice and returns to the link layer's take register.

## Channel queues in block RAM

The per-submodule count (`synth_ecp5 -noflatten`) showed that the five 16-entry channel queues of distributed RAM take 85 DPR16X4 per link layer, which nextpnr places as 510 LUT sites (`RAM LUTs` and `RAMW LUTs` in its report, six per cell), about a fifth of the layer. The queues now sit in two block RAM pairs, one for the three transmit queues and one for the trigger and slow-control receive queues, each queue a region of 16 packets (`link_region_queue`). The first step (commit 9ebb495) moved only the receive pair. The second (26ef325) moved the transmit queues as well, behind a 68-bit three-way multiplexer in front of the write port, because the port-end stage hands over each channel on its own bus. Its seed 1 then failed on a new path from the receive accept through the region choice into the block RAM's write address (6.46 ns, 4.78 ns of routing), so the receive pair now chooses its region from the write request alone (`SINGLE_WRITER`), since packets arrive a slot apart and never write both regions at once. The transmit pipeline is unchanged, so the pipeline model was not changed or run again.

"Before" is a clean export of commit ec26e94, whose link layer equals that of 9b93fc1. Each seed ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/link-<run>-sn`, three side by side, at a machine load of 20 to 45.

```
Info:     Total LUT4s:      2196/83640     2%
Info:           RAM LUTs:      0/10455     0%
Info:      Total DFFs:      1862/83640     2%
Info: 	              DP16KD:       8/    208     3%
ERROR: Max frequency for clock 'lane_clk': 153.12 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 172.29 MHz (PASS at 80.00 MHz)
```

| | Before | Receive pair (9ebb495) | Both pairs (26ef325) | Both pairs, single-writer receive |
|---|---|---|---|---|
| Total LUT4s (nextpnr) | 2536 | 2382 | 2189 | 2196 |
| DPR16X4 | 85 | 51 | 0 | 0 |
| Total DFFs | 1862 | 1864 | 1862 | 1862 |
| DP16KD | 4 | 6 | 8 | 8 |
| lane_clk, seed 1 | 162.68 MHz | 150.60 MHz | 154.77 MHz | 153.12 MHz |
| lane_clk, seed 2 | 163.24 MHz | 157.83 MHz | 148.88 MHz | 165.51 MHz |
| lane_clk, seed 3 | 158.35 MHz | 157.21 MHz | 162.84 MHz | 160.80 MHz |
| core_clk, seeds 1 to 3 | 233.0, 218.1, 213.0 MHz | 186.3, 165.8, 162.7 MHz | 194.8, 184.7, 181.9 MHz | 172.3, 178.9, 184.6 MHz |
| lane_clk, seeds 4 and 5 | 157.06, 157.18 MHz | | | 155.55, 159.74 MHz |

Every lane figure fails 167 MHz, as before the change. The last column is 9.6 MHz lower on seed 1 and 2.3 and 2.5 MHz higher on seeds 2 and 3, within the spread of up to 18 MHz that one netlist showed earlier. Seeds 4 and 5 were run afterwards on both netlists to settle it. Over the five seeds the lane clock averages 159.7 MHz before and 158.9 MHz after, so the runs show neither a loss nor a gain. Its worst lane path on seed 1 runs from the readout queue's write-side flags into the transmitter's channel choice (6.53 ns). On the receive-pair netlist seeds 1 and 3 ended on the start-up decision into the ordered-set register (6.64 ns, 4.99 ns of routing) and on the core reset release, paths inside the link layer that the change did not touch. The core clock lost about 40 MHz and still passes 80 MHz by more than twice.

Each layer lost 340 LUT4s as nextpnr counts them, 13% of the layer and 4,420 for the thirteen, and gained four block RAMs. The gap to the estimate of 1,200 LUTs per layer remains.

`make link-smoke` passed seeds 1 to 3 on 26ef325 and on the final RTL. At a load of 45, vvp needed more than the target's 600 s per seed, so those seeds were run with the same bench and sources outside make without the limit. `make link-region-queue` (new, in CI) runs the region queue alone at three clock ratios and catches three planted faults: a write port that follows a full region, two regions fetched in one cycle and a write ready that ignores a lower region.

Not checked: the full chip was not placed and routed with the change, and no seed beyond 5 was run.

## Per-channel drop, masked RTR and hung detection (562bb68)

The receiver now keeps a drop flag per channel and takes in-sequence packets while others drop, the transmitter rewinds only the channels in the RTR's mask and frees the others through the acknowledgment path, and the link layer gained the oldest-trigger stall count, the hold-off count, the drop toggle and the urgent IDL after an RSM. Each seed ran as `make link-ooc LINK_OOC_SEED=n LINK_BUILD=build/link/ooc_562bb68_sn`, two side by side, at a machine load of about 13.

The first build of the change reached only 144.72 and 133.67 MHz on seeds 1 and 2. Its worst path ran from the RTR's registered point through the acknowledgment's sign test and the next-pointer multiplexer into the pending flags, because a channel outside the mask took its new pending flag from the full next-pointer value. The flag of such a channel is now updated as for an IDL (set by a load, cleared by a take or by a point equal to the write pointer), which keeps the window compare off that path. `make link-smoke` checks the flags against the pointers in every cycle and passed seeds 1 to 3 with the change.

```
Info:     Total LUT4s:      2344/83640     2%
Info:      Total DFFs:      1916/83640     2%
ERROR: Max frequency for clock 'lane_clk': 163.48 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 182.08 MHz (PASS at 80.00 MHz)
```

| | 5f64f10 | First build of the change | 562bb68 |
|---|---|---|---|
| Total LUT4s (nextpnr) | 2196 | 2344 | 2344 |
| Total DFFs | 1862 | 1916 | 1916 |
| DP16KD | 8 | 8 | 8 |
| lane_clk, seed 1 | 153.12 MHz | 144.72 MHz | 163.48 MHz |
| lane_clk, seed 2 | 165.51 MHz | 133.67 MHz | 165.02 MHz |
| core_clk, seeds 1 and 2 | 172.3, 178.9 MHz | | 182.1, 173.5 MHz |

Both lane figures still fail 167 MHz, as every run before the change did. The worst lane path on seed 1 now runs from a registered take into the reset of the transmit queue's write-side synchronizer, through the flush flag, and on seed 2 from the trigger channel's oldest pointer into the address of the trigger and slow-control receive queue. Each layer grew by 148 LUT4s and 54 flip-flops, mostly the 14-bit hold-off count, the 10-bit stall count with its compare and the mask handling.

Not checked: seeds 3 to 5, and the full chip with the change.
