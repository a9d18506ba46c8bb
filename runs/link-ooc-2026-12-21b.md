# link_layer out of context under the whole-chip synthesis, 2026-12-21

`make link-ooc-seeds LINK_BUILD=build/linkalu/<run>`: yosys with `flow/synth.tcl` and `TOP=link_layer` (adders and compares of up to 10 bits mapped onto LUTs, synchronous resets kept in logic), then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --detailed-timing-report` with `lane_clk` at 167 MHz and `core_clk` at 80 MHz on seeds 1 to 3 side by side. Until 198eee7 `make link-ooc` used plain `synth_ecp5 -nowidelut`, whose carry chains gave 175.53, 167.84 and 169.55 MHz at HEAD (`runs/link-ooc-2026-12-21.md`).

## Cause

At e082687 the same RTL under the whole-chip synthesis reached 155.59, 165.37 and 155.33 MHz. The cell names in nextpnr's report are merged net names, so each path's ends were found from the source lines of the flip-flops in the yosys netlist and its LUT levels counted there (`build/linkalu/pathnames.py` and `build/linkalu/deep.py`, not in the tree).

```
link-ooc: seed 1 lane_clk 155.59 MHz, core_clk 162.52 MHz, misses 167 and 80 MHz (2301 LUT4s, 1777 DFFs)
link-ooc: seed 1 worst lane path 1.84 ns logic, 4.59 ns routing
link-ooc: seed 3 lane_clk 155.33 MHz, core_clk 183.52 MHz, misses 167 and 80 MHz (2301 LUT4s, 1777 DFFs)
link-ooc: seed 3 worst lane path 1.84 ns logic, 4.60 ns routing
```

| Seed | Worst lane path at e082687 | LUT levels |
|---|---|---|
| 1 | write and oldest pointers through `stored` (write minus oldest) and the compare with 31 into `room` | 8 |
| 2 | transmit region queue's block RAM into a head register, 4.26 ns clock to output | 0 |
| 3 | `set_data` (the point) through `early_ahead` (next minus point) into `behind` and `ack_moves` | 8 |

Across the netlist 27 register inputs sat behind 8 LUT levels and 40 behind 7. On the lane clock they were the window check, the sign test of an acknowledgment, the take into the next pointer through the 8-bit increment, the receiver's sequence compare and expected-number increment, the trigger stall count and the 10-bit pointers of the readout queue's write side (`lib_fifo_dc`). An 8-bit subtraction with a compare behind it, one level of carry chain before, became six to eight LUTs, and two thirds of each path's delay was routing between them.

## Fix

- The window check compares the low six bits of the write pointer and of its registered successor with the oldest pointer's plus 32. It rests on the bound of 32 stored packets.
- The successors of the write pointers are kept exact beside them. The successors of the next pointers, of the receiver's expected numbers and of its block count follow their registers a cycle late, which is current wherever they are used (a take acts only on a pointer that held for two cycles, and packets arrive a slot apart).
- `early_ahead` is 7 bits wide, and the take case of `behind` tests the next pointer's successor against the point by equality.
- The receiver compares the arriving sequence number with all three expected numbers and picks the channel's results afterwards.
- The trigger stall count steps its upper half by the carry of its lower half.

No port sees a cycle move. The smoke bench checks each look-ahead register against the value it stands for in every cycle it is used (`lookahead-next`, `lookahead-write`, `lookahead-room`, `lookahead-expected`), and `make link-smoke-plants` catches a planted fault in each: a successor that loses the carry into bit 6 (caught at 26316 ns on next and 26548 ns on expected), a write successor that does not advance (2740 ns) and a window test without its successor term (4908 ns). After the change no register input lies behind more than 7 LUT levels, and the only 7-level inputs are the ten stall count bits.

## Figures

| | e082687 (before) | c6a3af5 |
|---|---|---|
| LUT4, CCU2C, flip-flops (yosys) | 2223, 39, 1777 | 2343, 39, 1857 |
| Total LUT4s, DFFs (nextpnr) | 2301, 1777 | 2421, 1857 |
| lane_clk, seed 1 | 155.59 MHz | 160.36 MHz |
| lane_clk, seed 2 | 165.37 MHz | 164.39 MHz |
| lane_clk, seed 3 | 155.33 MHz | 166.58 MHz |
| core_clk, seeds 1 to 3 | 162.52, 166.69, 183.52 MHz | 165.59, 174.28, 174.46 MHz |

```
link-ooc: seed 3 lane_clk 166.58 MHz, core_clk 174.46 MHz, misses 167 and 80 MHz (2421 LUT4s, 1857 DFFs)
link-ooc: seed 3 worst lane path 4.26 ns logic, 1.74 ns routing
link-ooc: lowest lane_clk 160.36 MHz on seed 1
link-ooc: 0 of 3 seeds meet both clocks, at least 2 needed
```

The e082687 column was routed in `build/linkalu/base` from the working tree with only `mk/link.mk` changed. The c6a3af5 column was routed in `build/linkalu/try3` before the bench changes, and the netlist synthesized from a clean export of c6a3af5 is byte for byte the same.

The target is missed. No seed reaches 167 MHz, and the lowest seed rises from 155.33 to 160.36 MHz. Every seed now ends on the transmit region queue's block RAM read into a head register (`link_region_queue.v`, `head_data`), 4.26 ns from clock to output and 1.74, 1.82 and 1.97 ns of routing on seeds 1 to 3, with no logic. Each output bit of that block RAM loads three head registers, one per region. 167 MHz leaves 1.73 ns for that route. The earlier record tried one staging register in front of regions 1 and 2 and dropped it (one lane cycle more on those channels and worse seeds). The block RAM's output register would remove the 4.26 ns but costs a cycle of read latency and is not offered by `lib_sram_dc`.

## Checks

On the working tree that became c6a3af5 (the bench with the reset fix below): `make link-lint`, `make lint-core`, `make link-smoke` (seeds 1 to 3), `make link-smoke-plants`, `make link-region-queue`, `make link-fifo-reset` and the short pin-level cases (`tb/run_case.py --build build/linkalu/tb --jobs 4 --length short --known-misses tests/cases/known_misses.txt`).

Every one passes. `make link-smoke` checked the look-ahead registers on 11,175 to 12,917 takes and 10,544 to 12,558 accepts per end and seed, with 533,579 to 628,362 cycles per end in which 31 or 32 packets of a channel were stored, so the window test was exercised at its edge. The first bench run failed `lookahead-room` on every seed at the lane resets of the restart phases (3,270,716 to 3,587,300 ns), where the asynchronous reset sets the room flag and the check still held the compare of the cycle before. The check now skips the cycles of a reset, and the RTL did not change. The short pin-level cases give 26 passed and the two listed misses with their figures as before: `trigger_burst_every_slot` fails 1 of 784 checks on the uplink's busy-release stream, and `hung_front_end_port9_trigger_burst` fails 29 checks with 27 of 660 deliveries to ports 4, 5 and 12 over 1200 ns, worst 2812 ns (19 at 2592 ns and 8 at 2812 ns). The cases ran from the working tree, in which no file outside the link layer was changed at the time.

## Not run

`make model` was not run, because no rule of the pipeline model changed: the window check, takes and accepts act in the same cycles on the same values. The whole chip was not synthesized or placed with the change. Seeds beyond 3 were not run. The mapping width of `flow/synth.tcl` was not varied on the changed RTL, so whether 8 or 6 bits would serve the link layer better is not measured. The readout queue's write side in `lib_fifo_dc` (10-bit pointers, mapped onto LUTs) kept up to 8 levels at e082687 and up to 6 after the change, by the same count, and was not changed here.
