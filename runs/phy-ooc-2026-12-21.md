# lane_phy out of context on seeds 1 to 4, 2026-12-21

`make phy-ooc-seeds PHY_BUILD=build/phy2`: yosys `synth_ecp5 -nowidelut` of `lane_phy` alone, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --freq 167 --detailed-timing-report` on seeds 1 to 4, each in `build/phy2/sN`. The aim was 180 MHz or more on every seed with no more LUT4 than before.

## Cause

The committed RTL of 6f66c8b, built again on all four seeds, gave 183.69, 186.22, 183.96 and 165.67 MHz. Seed 4 failed 167 MHz. The worst path of every seed ran through six LUT levels, and three quarters of its delay was routing:

```
clk-to-q  0.40  0.40 Source rx_locked_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
routing   0.97  2.40 Net lock.walk_down_LUT4_A_Z[0] (37,4) -> (32,5)
routing   1.08  3.66 Net rx_pkt_valid_TRELLIS_FF_Q_DI_..._LUT4_Z_1_C[2] (32,5) -> (37,3)
routing   0.69  6.04 Net rx_locked_TRELLIS_FF_Q_CE (37,2) -> (38,4)
1.29 ns logic, 4.74 ns routing
ERROR: Max frequency for clock 'clk': 165.67 MHz (FAIL at 167.00 MHz)
```

The register endpoints of the detailed reports were traced back through the synthesized netlist, counting LUT4 levels (a carry-chain sum as one level). The longest lane-clock paths over the four seeds were these:

| Path | Levels | Worst arrival | Seeds |
|---|---|---|---|
| tracker state enable, from the timer, count and tap compares, the delta compares and the step decision | 6 | 6.04 ns | 1, 2, 4 |
| gearbox slot-start and stray-comma positions, through the emit flag, the fill advance and the slip | 7 | 5.44 ns | 1, 3 |
| receive symbol select into the decoded byte | 6 | 5.37 ns | 2 |
| slot outcome (`rx_os_valid`, `rx_pkt_valid`, `rx_error`) from the slot index and comma-start decision | 6 | 5.63 ns | 3, 4 |
| transmit byte ahead, through the index compare and the CRC byte | 6 | 5.41 ns | 1, 2, 3 |

The receive symbol path had a cause of its own. yosys turns the decoder's 6b and 4b tables into ROMs and merges the symbol register into them as a read-address register (`memory_dff`: "merged address FF to cell"). `memory_map` then places the register behind the tables, so the symbol select and the table lookup ran in one cycle.

## Change

No cycle was added on any path, and the lock rules are unchanged.

- Gearbox (`phy_rx_align.v`). The fill advance is an OR of the two one-hot shifts, without the emit select. The emit flag, the slot-start comma positions and the stray-comma positions are registered a cycle ahead as the positions a comma may take. The stray-comma candidate is compared before its step (11 to 14 in place of 7 to 10 after it). A comma that moves the boundary is recognized from one registered bit in place of a compare of the whole fill. The symbol register keeps an asynchronous reset, because yosys merges no register with one into a ROM.
- Decoder and slots (`phy_rx_slot.v`). Two decoder instances decode the symbol for running disparity 0 and 1, and the running disparity chooses between the registered results a cycle later. The slot index keeps registered flags for symbols 0 and 10.
- Transmit (`phy_tx.v`). The slot index keeps a registered flag for symbol 0, the CRC byte is chosen by a flag registered at symbol 8 of a packet, and the byte ahead is selected by the present index instead of index + 1.
- Tracker (`phy_lock.v`). Every timer, count and tap comparison that the state reads is a flag registered a cycle ahead (`settle_end`, `measure_end`, `count_end`, `scan_end`, `acquire_end`, `out_ready`, `align_end`, `wait_end`, `tap_end`). Each is set in the cycle before its count reaches the value, in the state that reads it, and each such state starts its count from 0. The pending steps of a probe (`steps_pending`) and a pending edge move (`moving`) are flags, so the 7-bit and 18-bit compares leave the state logic. The step direction is taken from the state, which has one source of steps.
- Resets. `window_late`, the stray-comma candidate, the symbol count of the eye search, the scan registers and the probe-step counts lost their asynchronous reset. Each is loaded before the state that reads it.

LUT-level count of the register endpoints in the synthesized netlist, same counting as above:

| Levels | 6f66c8b | c0e6a32 |
|---|---|---|
| 7 | 4 | 0 |
| 6 | 84 | 50 |
| 5 | 153 | 47 |

## Result

```
Info:     Total LUT4s:      1079/83640     1%
Info:         logic LUTs:    939/83640     1%
Info:         carry LUTs:    140/83640     0%
Info: Max frequency for clock 'clk': 189.75 MHz (PASS at 167.00 MHz)
1.48 ns logic, 3.80 ns routing
```

| Figure | 6f66c8b | c0e6a32 |
|---|---|---|
| Fmax, seed 1 | 183.69 MHz | 197.28 MHz |
| Fmax, seed 2 | 186.22 MHz | 189.75 MHz |
| Fmax, seed 3 | 183.96 MHz | 192.75 MHz |
| Fmax, seed 4 | 165.67 MHz FAIL | 196.97 MHz |
| LUT4 (logic + carry) | 1146 (1006 + 140) | 1079 (939 + 140) |
| logic cells after packing (TRELLIS_COMB) | 1216 | 1149 |
| flip-flops | 668 | 673 |

The worst path is now the transmit byte ahead on seed 2 (5.27 ns, from the slot-choice inputs through the CRC byte). Fifty endpoints still have six LUT levels, so the aim of about four levels is not reached everywhere. They are the tracker state and timer enables, the probe-step count enable, the walk target, the slot outcome, the decoder's disparity results and the transmit byte ahead and table stage. Two further attempts, a separate step decision for each source and a two-level transmit byte select, gave 178.41 MHz and 187.20 MHz as the worst seed with 956 and 945 logic LUT4, and were not kept.

## Checks

| Check | Result |
|---|---|
| `make phy-lint` | passed at 215406c, 927ff1d and c0e6a32 |
| `make phy-smoke` | passed on the RTL of 215406c, of 927ff1d (before its parameter guard was added) and of c0e6a32, and in each run every line of the smoke bench, the lane-cell bench and the four-state reset check is the same as at 6f66c8b (lock cycles, taps, packet counts, probes, wraps, latency) |
| `make phy-mutants` | passed at c0e6a32, 21 of 21 planted faults caught (two mutant lines follow the renamed signals) |
| `make lint-core` | passed on an export of c0e6a32 |
| `twelve_ports_short`, `lane_drop_resume`, `reset_lane_left` | 3 passed, 0 failed on an export of c0e6a32; trigger latency 832 ns on every delivery of the first two and 832 to 908 ns in `reset_lane_left`; the same case with the PHY files of 6f66c8b gives the same observed output line for line, 908 ns included |
| `make phy-ooc-seeds` | seeds 1 to 4 as in the table; the check was seen to fail with `PHY_OOC_MHZ=250` (seed 1, nextpnr stops at 197.28 MHz FAIL and the loop ends with an error) |

The PHY's latency figures are unchanged (5 lane cycles receive, 3 transmit), so the PHY terms of the latency chapter stay as they are.

## Not run

- No place and route of the whole chip was run, so the PHY's paths in the full device have no new figure.
- The path levels were counted with a script in the build folder that is not part of the project.
- Only the three pin-level cases above were run, not `make tb-short`.

## Assertions

The flags of the change were checked directly in simulation with `tb/unit/phy/phy_assert.v`, which recomputes each replaced compare from the counts and states in every cycle of the state that reads the flag, checks each count on entry to its state and checks that the registers without reset are loaded before they are read. Every PHY bench carries one checker per PHY, and the four-state bench also looks for unknown bits in the outputs and reset registers.

| Check | Result at 25c19f6 (RTL of c0e6a32) |
|---|---|
| `make phy-smoke` | passed with three listed misses; every assertion checked in some run (least: `best_start_end` 38 cycles, `align_end` 2026); `acquire_end` never high |
| `make phy-assert-mutants` | passed, 20 of 20 planted faults reported by their assertion (18 in the four-state bench, 2 in the smoke bench on seed 7) |
| `make phy-mutants` | passed, 21 of 21 caught; the assertions now catch three of them first (probe three cycles late, transmit buffer without reset, slot index ignored for a comma in place) |

Every compare of 215406c and 927ff1d held in every checked cycle, and every count started where its state expects it. One read before load was found. `best_start` and `best_end` lost their reset in c0e6a32 and are loaded only at a passing tap, so an eye search from reset that passes no tap copies them into `edge_low` and `edge_high` at the end of the scan:

```
FAIL at 222310000: phy-assert tb_lane_phy_io.assert_a best_start_end is 'h0, expected 'h1, cycle 27781 after reset, state 3, timer 0
FAIL at 222284000: phy-assert tb_phy_reset.assert_phy unknown in tracker registers, cycle 27782 after reset: ...xxxxxxxx0xxxxxxxx...
```

The first line comes from PHY A of the lane-cell bench, whose receive line is dead, and the second from the four-state bench with `+dead_line`, where the edges stay unknown for 5384 cycles. The eye is too narrow, so S_PLACE restarts the search and no output or state became unknown. The RTL was not changed. The three failures are listed in `tb/unit/phy/phy_assert_misses.txt` and in the PHY chapter as a known fault.

Not checked: an acquisition that times out (`acquire_end` high), a wrap in the four-state bench, and any parameter set other than the defaults of `phy_lock` with `DELAY_LATENCY` 1 and 3.
