# lib_fifo_dc out of context, 2026-12-20

In the full-chip place and route the lane clocks reached about 98 to 103 MHz against 125 MHz. The worst lane path ran inside a slow-control receive queue of a link layer (`lib_fifo_dc`, `RAM_STYLE` "reg"): from the synchronized read pointer through the subtraction that gave the level and the full flag into the write enable of the storage, 10.2 ns with 8.2 ns of routing. `wr_ready` was the inverted top bit of that subtraction, so the same carry chain also reached every user of the handshake.

The FIFO now decides full and empty, and both levels, one cycle ahead and keeps them in registers. The write side holds a binary copy of the synchronized read pointer and the count after the next write, and it computes the room flag and the level for both outcomes of the write, so `wr_valid` only selects between two register-fed results. The full test is an equality on the pointer bits, with no adder. The read side compares the synchronized Gray write pointer with the fetch pointer and with the fetch pointer after the next fetch in the same way, and `rd_valid` was already a register. `wr_ready` is the AND of the write side's reset synchronizer output and the room flag, which keeps the release at two write-clock edges after the last reset ends.

The binary copy adds one write cycle before a freed slot is seen, so `wr_ready` now rises at the fourth write-clock edge after a read instead of the third. The depth stays at 2^DEPTH_LOG2 words, the read latency is unchanged, and `wr_level` still counts the write side's own write from the next edge, which the link layer's block acknowledgment relies on. `rd_level` counts the write pointer one read cycle later than before and now rises together with `rd_valid`.

## Runs

Each run synthesized a wrapper holding one `lib_fifo_dc` (WIDTH 68, DEPTH_LOG2 4, RAM_STYLE "reg") with the FPGA library cells, using yosys `synth_ecp5 -nowidelut`, and then ran nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --freq 200 --placer heap`, so both clocks were constrained to 200 MHz. The wrapper and the build outputs are under `build/lib-ooc` and are not committed.

| Seed | wr_clk before | wr_clk after | rd_clk before | rd_clk after |
|---|---|---|---|---|
| 1 | 272.55 MHz | 317.97 MHz | 304.23 MHz | 326.80 MHz |
| 2 | 267.74 MHz | 312.50 MHz | 281.53 MHz | 299.67 MHz |
| 3 | 262.67 MHz | 329.27 MHz | 335.35 MHz | 313.68 MHz |

| Resource (seed 1) | Before | After |
|---|---|---|
| TRELLIS_FF | 126 | 157 |
| TRELLIS_COMB | 184 | 232 |
| TRELLIS_RAMW | 17 | 17 |

Before, the write clock's worst path (seed 1) went from the write pointer through the level subtraction into the write enable of the distributed RAM:

```
Info:   clk-to-q  0.40  0.40 Source fifo.wr_count_TRELLIS_FF_Q.Q
Info:      logic  0.33  2.02 Source fifo.wr_full_CCU2C_S0$CCU2_COMB0.F
Info:      logic  0.18  2.70 Source fifo.write_LUT4_Z.F
Info:      setup  0.27  3.67 Source fifo.registers.cells.0.14$DPRAM_COMB3.WRE
Info: 1.58 ns logic, 2.09 ns routing
```

After, the worst path on either clock is three LUTs between two flip-flops with no carry chain. On the write clock it runs from the room flag through the write enable and the pointer compare back into the room flag, and on the read clock from the synchronized write pointer through the Gray compare into the registered empty flag:

```
Info:   clk-to-q  0.40  0.40 Source wr_ready_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.31 Source fifo.write_LUT4_Z.F
Info:      setup  0.00  3.14 Source wr_ready_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 0.94 ns logic, 2.21 ns routing
```

An intermediate version that kept the exact old timing of `wr_ready` computed the registered level straight from the synchronizer output. Its worst write-clock path ran from the synchronizer through the Gray-to-binary conversion and the subtraction into the level register (4.06 ns), and it reached only 246.49 and 220.95 MHz on seeds 1 and 2, below the old figures. That is why the binary copy of the read pointer was kept.

## Checks

The new FIFO was run in lockstep with the previous RTL in a throwaway testbench (not committed), with one extra synchronizer stage added to the previous RTL's read pointer on the write side. Drifting clocks, random stalls and 400 random resets of either side or both were applied, and `wr_ready`, `wr_level`, `rd_valid`, `rd_data` and `rd_level` were compared 100 ps after every clock and reset edge, with `rd_level` compared against the previous write-pointer copy delayed by one read cycle. All four configurations (reg at depth 4 and 16, block at depth 16 and 512) showed 0 mismatches in 355,122 comparisons. With the room flag planted to ignore the write, the same testbench reported 161,853 mismatches.

| Target | Result |
|---|---|
| `make test-lib` | 7 FIFO cases and 6 divider cases pass |
| `make lint-lib` | pass |
| `make unit-tests` | unit-fifo 11/11 in each of the three configurations, unit-cells 4/4, unit-core 33/33, unit-gbe 18/18 |
| `make gbe-smoke` | pass, 666 frames, 263 sub-events |
| `make core-smoke` | pass, every planted fault caught |
| `make host-test` | pass, 83/83 in each run |
| `make trace-test` | pass, 45/45 in each run |
| `make link-smoke` | fails on seed 1 in the shared working tree |
| `make unit-planted` | 9 of 9 planted faults caught, the two FIFO rows included |

The `link-smoke` failure is `FAIL refused slow-control packet 596 not replayed within 30 us while readout flows`. The same bench fails the same check with the previous `lib_fifo_dc` (packet 668), using the uncommitted `link_layer.v`, `link_transmit.v` and `tb_link_smoke.v` in the working tree. With the committed versions of those three files and the new FIFO, seeds 1, 2 and 3 pass.

The `fifo-pointer-step` row of `tests/unit/plants.tsv` named a line that no longer exists. It now plants the same fault (write pointer steps by two) on the line that advances `wr_count_after`.

## Not checked

The full chip was not placed and routed again, so the lane clock figure in the full design is still unknown. The out-of-context runs cover only the "reg" style at depth 16, and no run constrained the crossing paths or checked hold separately. The FPGA view was simulated only through `test-lib`, because it shares the chip view's source.
