# Trace unit out of context, 2026-12-20

`make trace-ooc`: yosys `synth_ecp5 -nowidelut` of `flow/trace/trace_ooc_top.v` (both taps, `trace_capture` and `sdram_ctrl`, with the FPGA library cells), then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context`, with `lane_clk_left` and `lane_clk_right` constrained to 167 MHz, `sdram_clk` to 133 MHz and `core_clk` to 80 MHz. Seeds 2 to 4 were placed from the same netlist with the same clock file.

The first run missed three clocks. In `sdram_clk` the block RAM read data of the right FIFO (4.26 ns clock to output) went straight into the 32-bit timestamp compare of the merge, then the lost-record adder and the writer's state. In `lane_clk_right` the Gray-to-binary conversion had been written as a 32-stage XOR chain and fed the +2 adder and the slot registers in the same cycle. In `lane_clk_left` the age-order grant selected the record through a 7-to-1 multiplexer into the FIFO's block RAM data input.

The fixes, one or two per run, were: a holding register after each side FIFO and a register between the tap and its FIFO, the conversion as a parity tree with its own register, a merged-record register between the merge and the writer, window counts that run down to a compare with one, a pick stage that copies the chosen slot one cycle after it is granted, a second conversion register (the right side now adds four), slots and the output register refilled only when empty so the FIFO's full flag reaches no wide enable, the chosen ports registered in the lane clock, the conversion split into byte parities and their combination, the PHY outputs registered at each tap with the stamp of their cycle, a registered merge compare, and the trigger-number compare and the arrival decision moved in front of the tap's input register.

| Run (seed 1) | lane_clk_left | lane_clk_right | sdram_clk | core_clk | Worst path |
|---|---|---|---|---|---|
| first | 117.83 MHz FAIL | 91.03 MHz FAIL | 69.52 MHz FAIL | 237.14 MHz | FIFO RAM data through the merge into the writer |
| holding and output registers, one conversion register | 118.12 MHz FAIL | 108.79 MHz FAIL | 108.90 MHz FAIL | pass | FIFO full flag into the slot enables |
| merged-record register, slots refilled when empty | 131.29 MHz FAIL | 166.94 MHz FAIL | 138.64 MHz | pass | grant into the output multiplexer |
| pick stage, second conversion register | 148.92 MHz FAIL | 169.26 MHz | 134.95 MHz | pass | chosen-port compare into the slot loads |
| chosen ports registered | 189.36 MHz | 167.59 MHz | 151.70 MHz | 261.92 MHz | slot load into the restart flag |
| restart flag from the registered ports | 180.21 MHz | 170.04 MHz | 140.27 MHz | 240.73 MHz | parity tree (seed 3: right 165.78 MHz FAIL) |
| conversion in byte parities | 187.83 MHz | 194.55 MHz | 133.90 MHz | 258.46 MHz | merge compare (seed 2: left 159.41 MHz FAIL) |
| PHY outputs and merge compare registered | 156.45 MHz FAIL | 207.73 MHz | 155.57 MHz | 204.62 MHz | trigger-number compare into the slot loads |
| trigger number compared before the input register | 179.89 MHz | 197.16 MHz | 144.59 MHz | 283.53 MHz | arrival into the age-order enables (seeds 3 and 4 FAIL) |
| arrival decided before the input register (committed) | 170.88 MHz | 190.95 MHz | 138.08 MHz | 228.00 MHz | picked slot through the record multiplexer |

Final figures from the committed RTL:

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:    4927/  83640     5%
Info: 	        TRELLIS_COMB:    3654/  83640     4%
Info: Max frequency for clock 'lane_clk_right': 190.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'lane_clk_left': 170.88 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock       'core_clk': 228.00 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock      'sdram_clk': 138.08 MHz (PASS at 133.01 MHz)
```

Yosys counts 3,104 LUT4, 177 CCU2C and 19 TRELLIS_DPR16X4. The budget is 4,500 LUTs and 12 block RAMs, and the unit uses 3,654 logic cells (TRELLIS_COMB, carry halves and the distributed RAM of the register-path FIFOs included) and 8 DP16KD, four for each side's 512-record FIFO.

| Seed | lane_clk_left | lane_clk_right | sdram_clk | core_clk |
|---|---|---|---|---|
| 1 (committed) | 170.88 MHz | 190.95 MHz | 138.08 MHz | 228.00 MHz |
| 2 | 165.67 MHz FAIL | 200.88 MHz | 148.83 MHz | 252.59 MHz |
| 3 | 160.38 MHz FAIL | 186.01 MHz | 140.67 MHz | 234.19 MHz |
| 4 | 175.50 MHz | 196.31 MHz | 140.79 MHz | 229.73 MHz |

The committed seed and seed 4 meet every clock. Seeds 2 and 3 miss the 167 MHz aim of `lane_clk_left` by 0.8% and 4.0%, on paths that are three quarters routing: the picked-slot select fanning out to the 142-bit, 7-input record multiplexer (seed 2) and an arrival into the slot enables (seed 3). At the real lane clock of 125 MHz every seed has over 28% margin. The left tap has seven ports against the right tap's six, which is why only the left clock is short.

The cross-domain paths that nextpnr reports on the committed seed, without a constraint, are 4.06 ns from `sdram_clk` to `lane_clk_left` (the trace settings into the chosen-port and trigger registers), 3.67 ns from `sdram_clk` to `lane_clk_right`, 1.16 ns from `lane_clk_left` to `lane_clk_right` (the Gray time base and the running flag) and at most 1.12 ns into and out of the FIFO pointer synchronizers. The settings bus is allowed two destination periods (16 ns) and the Gray bus one (8 ns), so each is inside its bound, but no constraint enforces these bounds. Hold was not checked apart from nextpnr's own router checks, the unit was not placed together with the rest of the design, and the SDRAM pins are not timed here, because their I/O registers belong to the top level.
