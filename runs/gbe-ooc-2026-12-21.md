# gbe_port out of context, 2026-12-21

`make gbe-ooc` for seeds 1, 2 and 3, each with its own `GBE_BUILD` folder, before the change (RTL of d5b670e, run on 6f66c8b) and after it (996a390). The flow is unchanged: yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context`, `gbe_tx_clk` and `gbe_rx_clk` at 167 MHz and `core_clk` at 80 MHz.

## Cause

In the whole chip the transmit clock failed at f10ecf5 on a path from the last flop of the PAUSE event synchronizer through the Gray decode and the MAC's start decision (`choose_arp`), and the receive clock failed at c031c0c from the receiver's frame-end logic into the wide header capture enable. Out of context the same structure left little margin. Before the change seed 1 met 167 MHz with 1.4% to spare and seeds 2 and 3 failed:

```
seed 2: ERROR: Max frequency for clock 'gbe_tx_clk': 162.71 MHz (FAIL at 167.00 MHz)
        framer.fill_count -> framer.fill_count: 6.15 ns, 6 logic steps (fill_close into the slot counters)
seed 3: ERROR: Max frequency for clock 'gbe_tx_clk': 160.72 MHz (FAIL at 167.00 MHz)
        transmitter.state -> transmitter.a_enable: 6.22 ns, 8 logic steps (a carry chain of the sequencer into the output enables)
seed 1: 169.38 MHz, 5.90 ns, five LUTs into a clock enable, 4.61 ns of routing
rx, every seed: receiver.frame_end -> receiver.head: 4.1 to 4.6 ns (position < 42 carry chain into 336 enables)
```

A walk over the synthesized netlist (a script outside the repository, so the counts are indicative) found six LUT levels between registers in the MAC's sequencer, the framer's fill bookkeeping and the ARP responder.

## Change

Every synchronizer output is registered once more where it is used. `gbe_event_cross` gives its count and pulse from registers, `gbe_config_sync` registers the synchronized request and acknowledge before comparing them, and the MAC and the framer each keep their own copy of the enable. The MAC registers the PAUSE request and quanta, and `gbe_arp` copies the receive fields every cycle, compares the target address in the next cycle and accepts the request in the one after.

The MAC decides a frame start from registers only: a start window set one cycle ahead of the idle state or the last gap cycle, a paused flag kept in step with the timer, and registered offers from the ARP responder and the framer. The end of the minimum length, the last byte of each source, the framer's word boundaries and the fill limit are all flags set one byte or word ahead. The receiver captures the header under a flag in place of the position compare, splits its header compares into registers of at most three LUTs, and catches the ARP and PAUSE fields one cycle after the checks. The bridge FIFO is read only into an empty register, so its read handshake starts at a register (one word in two cycles, 500 MB/s). The framer catches the frame-buffer read data in a register with no other load before `next_word`.

Data registers lost their asynchronous reset where the valid flag covers them: the settings except the enable, the slot table, the header fields and checksum pipeline, the data words, the ARP peer and the ARP sender fields. The ARP target address and PAUSE quanta keep their reset, because a receive reset alone makes the event crossings count a false event and the zero values make it harmless. The unit bench found this (`gbe_rx reset drops the frame in progress only` failed on a request in the first cycle after the reset when the target address had no reset).

## Results

| Seed | Commit | LUT4 | CCU2C | DFF | TRELLIS_COMB | gbe_tx_clk | gbe_rx_clk | core_clk |
|---|---|---|---|---|---|---|---|---|
| 1 | before | 1429 | 241 | 2232 | 2049 | 169.38 | 244.62 | 232.07 |
| 2 | before | 1429 | 241 | 2232 | 2049 | 162.71 FAIL | 234.19 | 232.02 |
| 3 | before | 1429 | 241 | 2232 | 2049 | 160.72 FAIL | 216.08 | 230.89 |
| 1 | 996a390 | 1226 | 229 | 2229 | 1898 | 180.70 | 240.96 | 268.67 |
| 2 | 996a390 | 1226 | 229 | 2229 | 1898 | 168.12 | 276.85 | 289.52 |
| 3 | 996a390 | 1226 | 229 | 2229 | 1898 | 178.48 | 258.93 | 283.13 |

Clock figures are in MHz after routing. LUT4, CCU2C and DFF come from yosys, TRELLIS_COMB from nextpnr. Six block RAMs before and after.

After the change every worst transmit path on every seed is a block RAM read into the first register, with no logic between them:

```
seed 1: bridge.block.storage.tiles[1].ram -> framer.word_start: 5.53 ns, 4.26 clock to output, 1.27 routing
seed 2: framer.frame_buffer.storage.tiles[1].ram -> framer.ram_word: 5.95 ns, 4.26 clock to output, 1.68 routing
seed 3: framer.frame_buffer.storage.tiles[2].ram -> framer.ram_word: 5.60 ns, 4.26 clock to output, 1.34 routing
```

The worst receive paths are the split header compares, four logic steps. The same netlist walk finds at most four LUT levels in the MAC and the receiver. The LUT count fell by 203. Several carry-chain compares and the 11-bit length counter were removed, but the saving was not traced further.

The aim of 175 MHz on the transmit clock is met on seeds 1 and 3 and missed on seed 2 (168.12 MHz). The DP16KD is mapped without its output register (`REGMODE_A` and `REGMODE_B` are `NOREG` in the FPGA view of `lib_sram_dc`), so 4.26 ns of the 5.71 ns period is the RAM itself, and the placer put the catching register 14 to 18 rows away from the RAM row. The extra `ram_word` stage, a register with no other load between the RAM and `next_word`, did not move it closer out of context. It is kept because in the whole chip the shift logic sits near the RGMII pins and the stage lets the placer split that distance. A diagnostic run with both output registers turned on in a copy of the library reached 188.15, 201.65 and 199.00 MHz on seeds 1 to 3, limited by the header byte multiplexer and the framer's slot bookkeeping (five LUTs). That copy changes the read latency, so it is not a working design, and it was not simulated.

## Tests of the 996a390 RTL

The smoke testbench with the flag checks is fdb2576. The other benches are unchanged.

| Test | Result |
|---|---|
| `make gbe-lint` | passed |
| `make gbe-smoke` | passed, 666 frames, 263 sub-events, every rate line equal to the run before the change, 7,980,779 flag checks without a mismatch |
| `make unit-gbe` | 18 of 18 cases passed |
| `tests/unit/plant.py` gbe rows | pause-half-quantum, ipv4-ttl and datagram-182-words each caught |
| `make gbe-faults` | 11 of 11 planted faults caught |
| `make tb-gbe-phy` | 17 of 17 checks passed |
| `make tb-loopback` | 41 of 41 checks passed |
| `make lint-core` | passed (on the working tree, which held other units' uncommitted edits) |
| pin-level cases | every short case, as `make tb-short` runs them, built from an export of 996a390: 26 passed, the 2 listed misses failed as listed |

The smoke testbench now checks in every cycle that each flag kept a cycle ahead equals the state it stands for (the paused flag against `pause_left != 0`, the start window against the idle state or last gap cycle, and so on). Each of three wrong updates planted by hand in copies of the port was reported by its own check: `pause_left != 16'h2` for the paused flag, `HEADER_BYTES - 3` for the word boundary and `HEAD_BYTES - 2` for the header capture flag. A first version of the check compared the minimum-length flag with the 6-bit length counter, which wraps, and failed on the clean design. It now counts the body bytes itself.

Three planted faults had to follow the new code, because their edit no longer applied: the last-gap start decision now opens the start window one cycle late, the PAUSE reload acts on the registered request, and the ARP address match acts on the registered target address. With the flag checks, the gap-length, last-gap and datagram-size faults are first reported by a flag check. A run with the testbench of 996a390 caught the first two by the gap check and the idle line. There is no case named gbe_pause, so ethernet_backpressure and the two gigabit reset cases were run instead.

The PAUSE release now starts the next frame 115 to 119 ns after the expected release (91 to 95 ns before), and the enable case 127 ns after the rise (75 ns before). Both stay inside the testbench's bounds of 200 ns and 500 ns.

## Not checked

No whole chip was placed and routed with this port, so the routed figures of c031c0c and f10ecf5 have not been repeated. The ARP and PAUSE field crossings were not judged by `make check-crossings`. Hold was checked only by nextpnr's router.
