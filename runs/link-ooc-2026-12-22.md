# Link layer out of context after the hung-limit and receive-region changes, 2026-12-22

`make link-ooc-seeds` on a clean export of 3b71799, whose RTL is that of 092ce56 (hung limit of 2048 lane cycles, trigger and slow-control receive regions of 64 packets in the same two block RAMs): `flow/synth.tcl` with TOP=link_layer, nextpnr-ecp5 0.11.1 out of context on seeds 1 to 3 with `lane_clk` at 167 MHz and `core_clk` at 80 MHz, judged by `link-ooc-judge` (at least two seeds must meet both).

| Seed | lane_clk (MHz) | core_clk (MHz) | worst lane path |
|---|---|---|---|
| 1 | 165.45 | 171.29 | 4.26 ns logic, 1.78 ns routing |
| 2 | 166.89 | 156.42 | 4.26 ns logic, 1.73 ns routing |
| 3 | 164.18 | 158.23 | 4.26 ns logic, 1.83 ns routing |

yosys: 2,357 LUT4, 39 CCU2C, 1,902 flip-flops, 8 DP16KD. The target fails on every seed, as at c6a3af5 (160.36, 164.39 and 166.58 MHz, `runs/link-ooc-2026-12-21b.md`). Every worst lane path again holds 4.26 ns of logic, the DP16KD's clock-to-output time of a block RAM read into a region's head register, so the deeper regions did not move the limit. Nothing was changed after this run.
