# Trace unit out of context, 2026-12-20

`make trace-ooc`: yosys `synth_ecp5 -nowidelut` of `flow/trace/trace_ooc_top.v` (both taps, `trace_capture` and `sdram_ctrl`, with the FPGA library cells), then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context`, with `lane_clk_left` and `lane_clk_right` constrained to 167 MHz, `sdram_clk` to 133 MHz and `core_clk` to 80 MHz.

The first run missed three clocks. In `sdram_clk` the block RAM read data of the right FIFO (4.26 ns clock to output) went straight into the 32-bit timestamp compare of the merge, then the lost-record adder and the writer's state. In `lane_clk_right` the Gray-to-binary conversion had been written as a 32-stage XOR chain and fed the +2 adder and the slot registers in the same cycle. In `lane_clk_left` the age-order grant selected the record through a 7-to-1 multiplexer into the FIFO's block RAM data input.

The fixes, one or two per run, were: a holding register after each side FIFO and a register between the tap and its FIFO, the conversion as a parity tree with its own register, a merged-record register between the merge and the writer, window counts that run down to a compare with one, a pick stage that copies the chosen slot one cycle after it is granted, a second conversion register (the right side now adds four), slots and the output register refilled only when empty so the FIFO's full flag reaches no wide enable, and the chosen ports registered once in the lane clock.

| Run (seed 1) | lane_clk_left | lane_clk_right | sdram_clk | core_clk | Worst path |
|---|---|---|---|---|---|
| first | 117.83 MHz FAIL | 91.03 MHz FAIL | 69.52 MHz FAIL | 237.14 MHz | FIFO RAM data through the merge into the writer |
| holding and output registers, one conversion register | 118.12 MHz FAIL | 108.79 MHz FAIL | 108.90 MHz FAIL | pass | FIFO full flag into the slot enables |
| merged-record register, slots refilled when empty | 131.29 MHz FAIL | 166.94 MHz FAIL | 138.64 MHz | pass | grant into the output multiplexer |
| pick stage, second conversion register | 148.92 MHz FAIL | 169.26 MHz | 134.95 MHz | pass | chosen-port compare into the slot loads |
| chosen ports registered | 189.36 MHz | 167.59 MHz | 151.70 MHz | 261.92 MHz | slot load into the restart flag |
| restart flag from the registered ports (committed) | 180.21 MHz | 170.04 MHz | 140.27 MHz | 240.73 MHz | holding register through the merge compare |

Final figures from the committed RTL:

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:    3779/  83640     4%
Info: 	        TRELLIS_COMB:    3536/  83640     4%
Info: Max frequency for clock 'lane_clk_right': 170.04 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock       'core_clk': 240.73 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock  'lane_clk_left': 180.21 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock      'sdram_clk': 140.27 MHz (PASS at 133.01 MHz)
```

Yosys counts 2,986 LUT4, 177 CCU2C and 19 TRELLIS_DPR16X4 (the register-path FIFOs). The budget is 4,500 LUTs and 12 block RAMs, and the unit uses 3,536 logic cells (TRELLIS_COMB, carry halves and distributed RAM included) and 8 DP16KD, four for each side's 512-record FIFO.

| Seed | lane_clk_left | lane_clk_right | sdram_clk | core_clk |
|---|---|---|---|---|
| 1 (committed) | 180.21 MHz | 170.04 MHz | 140.27 MHz | 240.73 MHz |
| 2 | 168.15 MHz | 167.76 MHz | 144.32 MHz | 227.84 MHz |
| 3 | 171.70 MHz | 165.78 MHz FAIL | 139.35 MHz | 221.68 MHz |
| 4 | 173.64 MHz | 169.38 MHz | 141.84 MHz | 227.84 MHz |

Seed 3 misses the 167 MHz aim of `lane_clk_right` by 1.2 MHz. Its worst path, like seed 1's, runs from the Gray synchronizer through the 32-input parity tree of the conversion into the first conversion register (5.88 ns on seed 1). At the real lane clock of 125 MHz every seed has over 30% margin. Splitting the parity tree over the two conversion registers would cut this path, at the cost of one more cycle of time-base delay on the right side.

The cross-domain paths that nextpnr reports on seed 1, without a constraint, are 7.90 ns from `sdram_clk` to `lane_clk_left` (the trace settings into the registered chosen-port flags), 2.73 ns from `sdram_clk` to `lane_clk_right`, 1.36 ns from `lane_clk_left` to `lane_clk_right` (the Gray time base and the running flag), and at most 1.12 ns into and out of the FIFO pointer synchronizers. The settings bus is allowed two destination periods (16 ns) and the Gray bus one (8 ns), so each is inside its bound.

No constraint bounds the cross-domain paths in this run, hold was not checked apart from nextpnr's own router checks, and the unit was not placed together with the rest of the design. The SDRAM pins are not timed here, because the I/O registers belong to the top level.
