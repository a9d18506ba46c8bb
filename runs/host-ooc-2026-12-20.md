# host_bridge out of context, 2026-12-20

`make host-ooc`: yosys `synth_ecp5 -nowidelut` of `host_bridge` with the FPGA library cells and the default parameters (`PIN_STAGES` 0, a 512-packet reply queue), then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context`, with `host_clk` and `core_clk` both constrained to 80 MHz.

The first run met both clocks with a wide margin, so nothing was changed for timing. The worst `host_clk` path runs from the request queue's write-side reset synchronizer through the pointer comparison into the write enable, and the worst `core_clk` path from the host-reset synchronizer of the core port through the owed-reply count.

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:     597/  83640     0%
Info: 	        TRELLIS_COMB:     521/  83640     0%
Info: 	        TRELLIS_RAMW:      17/  10455     0%
Info: Max frequency for clock 'core_clk': 220.65 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'host_clk': 180.54 MHz (PASS at 80.00 MHz)
Info: Max delay posedge core_clk -> posedge host_clk: 0.95 ns
Info: Max delay posedge host_clk -> posedge core_clk: 0.94 ns
```

Yosys counts 283 LUT4, 45 CCU2C, 17 TRELLIS_DPR16X4 (the 16-entry request queue) and 2 DP16KD (the reply queue). The bridge shares a budget of 2,500 LUTs and 4 block RAMs with the slow-control endpoint, and takes 521 logic cells (carry halves included) and 2 block RAMs of it.

| Seed | host_clk | core_clk |
|---|---|---|
| 1 | 180.54 MHz | 220.65 MHz |
| 2 | 176.99 MHz | 216.17 MHz |
| 3 | 193.16 MHz | 219.64 MHz |
| 4 | 174.03 MHz | 231.48 MHz |

The longest cross-domain paths are the Gray pointers into the first synchronizer flop, under 1 ns each way. nextpnr does not report the request queue's distributed-RAM read from the core side as a crossing, and no crossing bound was checked in this run. The pin paths do not exist out of context, so the FT232H timing budget in the host guide rests on assumed figures. The bridge was not placed with `PIN_STAGES` 2 or together with the rest of the design, and hold was not checked apart from nextpnr's own router checks.
