# lane_phy out of context, 2026-12-20

`make phy-ooc`: yosys `synth_ecp5 -nowidelut` of `lane_phy` alone, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --freq 167`, a third above the 125 MHz lane clock. Seeds 2 to 4 were run by hand with the same command and `--seed`.

The first run reached 105.11 MHz with 1067 LUT4 and 160 CCU2C. The worst paths were the receive gearbox (fill count, comma position and symbol multiplexer in one cycle), the transmit byte multiplexer feeding the 8b/10b encoder and its running disparity in one cycle, and the eye tracker, where the edge sum, the centre comparisons, the step decision and the tap counter formed one long chain. The fixes, one or two per run, were: the encoder split into a table stage and a disparity stage, with the slot content latched one cycle earlier (take to first bit went from 2 to 3 cycles); the gearbox fill held one-hot and the comma decision registered; the centre, reachability and wrap flags registered, with decisions held for two cycles after the edges move; edge moves applied from registered amounts through one adder per edge; the symbol flags, the lock-loss decision, the walk comparison and the delay-limit flag registered at the tracker's boundary; and the gearbox's fill count registered after the comma choice, so that the symbol multiplexer reads a register. Area came down by turning the threshold comparisons into bit tests, counting the eye scan in taps, comparing the walk by one subtraction, computing every walk target with one adder, and counting the taps with one adder a cycle after each step.

| Run (seed 1) | Fmax | LUT4 (logic + carry) | Worst path |
|---|---|---|---|
| first | 105.11 MHz FAIL | 1387 | tap register through centre compare into step and tap enable |
| one-hot gearbox, slot_bit removed | 110.67 MHz FAIL | 1080 | transmit byte mux into encoder and disparity |
| encoder in two stages | 106.44 MHz FAIL | 1105 | edge sum into centre compare into walk compare |
| centre and flags registered | 135.80 MHz FAIL | 1089 | lock state into alignment hold into symbol register |
| hold and comma decision registered | 141.00 MHz FAIL | 1063 | transmit byte mux into table stage |
| byte selected a stage ahead | 148.94 MHz FAIL | 1082 | measurement result into step and state |
| lock loss and measurement registered | 162.39 MHz FAIL | 1081 | probe result into edge adder |
| probe result registered first | 150.58 MHz FAIL | 1094 | result and reachability flags into edge adder |
| edge moves from registered amounts | 166.42 MHz FAIL | 1100 | state decode into state enable |
| symbol flags registered | 160.51 MHz FAIL | 1100 | walk compare into step decision |
| walk compare registered | 174.70 MHz | 1096 | gearbox fill into symbol register |
| bit-test thresholds, scan in taps | 168.55 MHz | 1056 | delay-limit flag into step enable |
| delay-limit flag registered | 177.02 MHz | 1064 | gearbox fill into symbol register |
| shift by two bits in the transmit gearbox | 164.47 MHz FAIL | 1060 | comma position through fill into symbol register |
| fill after the comma registered | 184.95 MHz | 1063 | walk comparison into tracker state enable |
| one walk-target adder, bit-level counters, one tap adder fed by the step decision | 185.25 MHz | 1032 | step decision into tap adder (seed 4: 165.62 MHz FAIL) |
| tap counted a cycle late from the registered step, walks every third cycle | 192.20 MHz | 1044 | lock state into eye-scan counter enable |
| signals declared before use, same logic (committed) | 198.14 MHz | 1035 | walk comparison into tracker state enable |

Final figures from the committed RTL:

```
Info:     Total LUT4s:      1035/83640     1%
Info:         logic LUTs:    907/83640     1%
Info:         carry LUTs:    128/83640     0%
Info: 	          TRELLIS_FF:     636/  83640     0%
Info: 	        TRELLIS_COMB:    1097/  83640     1%
Info: Max frequency for clock 'clk': 198.14 MHz (PASS at 167.00 MHz)
```

| Seed | Fmax |
|---|---|
| 1 | 198.14 MHz |
| 2 | 184.74 MHz |
| 3 | 186.78 MHz |
| 4 | 171.67 MHz |

The budget is about 1100 LUTs per PHY, 14,300 for thirteen. The PHY uses 1035 LUT4 before packing (13,455 for thirteen) and 1097 logic cells after packing (TRELLIS_COMB, 14,261 for thirteen), so it is within the budget by either count, with 0.3% to spare on packed cells. Moving three declarations ahead of their use changed yosys's result by 9 LUT4 with the same logic, which shows how much of the last percent is noise. Seed 4 leaves 2.8% timing margin, and the worst paths are in the tracker's state decode.

The unit was not placed with the rest of the design, and the input and output ports are unconstrained in out-of-context mode, so paths to and from the link layer and the I/O cells are not timed here. The takes are decoded in the same cycle from the link layer's offer, so that path runs through both units and must be timed in the full build. Hold was left to nextpnr's own checks.

## Held slot alignment

The receiver now keeps its slot alignment while locked and realigns only on a repeated stray comma or when valid sets are overdue. The first version compared the comma position with the slot start, the candidate position and the overdue flag in the same cycle as the fill update. It failed at 160.46 MHz on seed 1, with the window through the comma compare, the take decision and the candidate adder into the take register. The position compares were then made a cycle ahead from registers, so the take only gates the comma hits with a registered mask. Tracking the slot start as a symbol index beside the existing fill count, instead of a bit counter modulo 110 with its own slip correction, gave 1120 LUT4 against 1126 and 186.81 MHz against 179.21 MHz on seed 1. The last change leaves idle sets unprobed while sets are overdue. It moved seed 1 to 169.69 MHz, with the worst path now in the tracker's step decision (4.42 ns of its 5.89 ns in routing), and that version is committed.

```
Info:     Total LUT4s:      1113/83640     1%
Info:         logic LUTs:    973/83640     1%
Info:         carry LUTs:    140/83640     0%
Info: 	          TRELLIS_FF:     660/  83640     0%
Info: 	        TRELLIS_COMB:    1183/  83640     1%
Info: Max frequency for clock 'clk': 169.69 MHz (PASS at 167.00 MHz)
```

| Figure | Before | After |
|---|---|---|
| Fmax, seed 1 | 198.14 MHz | 169.69 MHz |
| Fmax, seed 2 | 184.74 MHz | 177.59 MHz |
| Fmax, seed 3 | 186.78 MHz | 174.55 MHz |
| Fmax, seed 4 | 171.67 MHz | 173.58 MHz |
| LUT4 (logic + carry) | 1035 (907 + 128) | 1113 (973 + 140) |
| logic cells after packing (TRELLIS_COMB) | 1097 | 1183 |
| flip-flops | 636 | 660 |

Every seed meets 167 MHz, and the least margin is 1.6% on seed 1. The alignment rule costs 78 LUT4 and 86 packed cells, most of it in the candidate position counter and the per-position decision. The PHY is now above the budget of about 1100 LUTs, by 13 LUT4 (1.2%) before packing and by 83 logic cells (7.5%) after packing. Thirteen PHYs use 14,469 LUT4 or 15,379 packed cells against 14,300. The intermediate versions were measured on seed 1 only, and the port timing caveats of the first run still apply.

## Faster eye search, bit boundary and delay direction

The eye search now sweeps taps 0 to 80 once and counts 12 symbols at a tap without waiting for a comma when the tap before it passed. A step across a bit boundary then shows as code errors, which the old search hid by realigning on a fresh comma at every tap. That was why the hub's lanes centred on an arbitrary point of a clean eye and walked across the bit boundary while tracking. The PHY also turns `delay_up` a cycle ahead of the step, because a turn in the same edge as MOVE made the DELAYF model step the old way. After a probed slot, the decoder skips the disparity check until an unbalanced sub-block, and `DELAY_LATENCY` defaults to 1, the latency of the ECP5 lane cells in the models.

The first build of this RTL failed at 161.92 MHz on seed 1, on the comma search (window register, comma compare, stray-comma decision, candidate enable). The comma search now runs on the word on its way into the window and is registered beside it. The next build failed at 159.06 MHz with the new disparity choice in front of the decoder, so the decoder now gives the code error without the disparity checks, and the choice is made at its output. That version reached 182.45 MHz with 1130 LUT4. A last change fails a tap at once when a comma out of place arrives while the tap settles, which the lane-cell bench showed to be needed when only ordered sets arrive during the search. It is the committed version.

```
Info:     Total LUT4s:      1129/83640     1%
Info:         logic LUTs:    989/83640     1%
Info:         carry LUTs:    140/83640     0%
Info: 	          TRELLIS_FF:     666/  83640     0%
Info: 	        TRELLIS_COMB:    1199/  83640     1%
Info: Max frequency for clock 'clk': 186.67 MHz (PASS at 167.00 MHz)
```

| Figure | Before | After |
|---|---|---|
| Fmax, seed 1 | 169.69 MHz | 186.67 MHz |
| Fmax, seed 2 | 177.59 MHz | 170.07 MHz |
| Fmax, seed 3 | 174.55 MHz | 186.46 MHz |
| Fmax, seed 4 | 173.58 MHz | 191.28 MHz |
| LUT4 (logic + carry) | 1113 (973 + 140) | 1129 (989 + 140) |
| logic cells after packing (TRELLIS_COMB) | 1183 | 1199 |
| flip-flops | 660 | 666 |
| eye search at full load, smoke bench | 29,900 to 31,700 cycles | 4280 to 4748 cycles |
| lock at full load, lane-cell bench | 257 µs | 30 to 32 µs |

Every seed meets 167 MHz. Seed 2 leaves only 1.8% margin, on the receive symbol path (nets of the window, the symbol select and the decoded byte in the report, 4.41 ns of its 5.88 ns in routing), which this change did not touch. The PHY uses 16 LUT4 more than before, and is above the budget of about 1100 LUTs by 29 LUT4 (2.6%) before packing and by 99 logic cells (9.0%) after packing. Thirteen PHYs use 14,677 LUT4 or 15,587 packed cells against 14,300. The intermediate builds were run on seed 1 only, and the port timing caveats of the first run still apply.
