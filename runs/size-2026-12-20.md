# Unit sizes, 2026-12-20

`make size-table` synthesizes each unit alone (yosys 0.69 `synth_ecp5 -nowidelut` on the FPGA library cells) from a clean export of one commit and writes the tables of the resources chapter. A CCU2C counts as two LUTs and a TRELLIS_DPR16X4 as six, as nextpnr places them (`RAM LUTs` and `RAMW LUTs` in its report). The synthesis report of `make synth` counts distributed RAM as four, which is why its figures below are lower.

The change between the two runs is the link layer's five channel queues moving from distributed RAM into two block RAM pairs (commits 9ebb495, 26ef325, 5f64f10, see `runs/link-ooc-2026-12-20.md`). "Before" is commit f10ecf5 and "after" is commit 07a72b0. Other work landed in between, mostly the host bridge and the trace unit entering `hub_top` and the builder's queued readouts, so only the link layer rows compare one change.

```
size-table: link_layer downstream: 2544 LUTs (1550 LUT4, 242 CCU2C, 85 DPR16X4), 1862 flip-flops, 4 DP16KD
size-table: link_layer downstream: 2180 LUTs (1696 LUT4, 242 CCU2C, 0 DPR16X4), 1862 flip-flops, 8 DP16KD
```

| Unit or row | LUTs before | LUTs after | Flip-flops before | Flip-flops after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|
| link_layer uplink | 2542 | 2166 | 1848 | 1848 | 4 | 8 |
| link_layer downstream | 2544 | 2180 | 1862 | 1862 | 4 | 8 |
| link layer row, 13 layers | 33070 | 28326 | 24192 | 24192 | 52 | 104 |
| xbar_port | 441 | 441 | 835 | 835 | 0 | 0 |
| hub_top | 66529 | 67357 | 56224 | 62329 | 70 | 132 |

The link layer row is 82% over its estimate of 15,600 LUTs after the change, against 112% before. Each layer takes eight block RAMs against the six booked, 104 against 78 for the row.

To see the change in the whole chip alone, `make synth` ran twice on commit 41234c4, once as committed and once with the link layer of ec26e94 and without `link_region_queue.v`:

| `make synth` at 41234c4 | Old link layer | New link layer |
|---|---|---|
| LUT4 | 54467 | 56423 |
| CCU2C | 4747 | 4747 |
| TRELLIS_DPR16X4 | 1320 | 263 |
| LUTs, distributed RAM as four (report) | 69241 (82.8%) | 66969 (80.1%) |
| LUTs, distributed RAM as six | 71881 | 67495 |
| TRELLIS_FF | 62329 | 62329 |
| DP16KD | 80 | 132 |

The chip lost 4,386 LUT sites, 6.1%, and gained 52 block RAMs. The LUT4 count grew by 1,956, which is the transmit pair's write multiplexer and the region queues' control, 150 per layer.

The port-end stage was not changed. A stage of one register per direction (trigger and slow control sharing a receive register, readout and slow control sharing a transmit register, each channel granted only while its consumer or link queue has room) took 238 LUTs and 361 flip-flops per port against 441 and 835, which would be 2,639 LUTs and 6,162 flip-flops for the chip. It failed 18 of 170 checks of `make core-smoke`, whose fixed waits assume one packet per cycle through the stage, and its trigger latency was 6 cycles against the budget of 5 in a burst of six triggers. Per-channel half-rate registers in the transmit direction failed 9 checks, and the readout transmit channel alone at half rate (371 LUTs, 767 flip-flops) failed the rejoin check of `make unit-core`, which expects the two packets of a readout request at the port by `readout_start`. Every stream that a testbench drives at one packet per cycle needs two entries at each end while `ready` is a register, and the skid buffer already holds exactly that, so the stage cannot shrink without slower streams and testbenches that allow for them.

The size script was seen to fail on a bad input: the first run stopped on the `$scopeinfo` cells that yosys leaves in the netlist (12 units reported as not synthesized), and a run on a folder without sources stopped with all 14 units not synthesized. The first version of the glue row assumed which units `hub_top` holds and counted `sdram_ctrl` twice, once alone and once inside `trace_capture`; the script now reads the hierarchy.

Not checked: no place and route of the whole chip after the change, and the builder and crossbar rows were not worked on.

## Credit-counted port boundary

Commit 0df7243 (with 3908b2e, which only adds a constant probe name) replaces the port-end skid buffers. A receive channel takes a packet from the link layer only against a credit of its queue at the crossbar or the builder and passes it through one free-running data register, and each transmit channel is one register that takes a packet while empty. The crossbar's uplink and reply inputs became two-entry credit queues (`xbar_queue`), and the builder's inputs four-entry ones. Both columns below were synthesized from an export of 4b62f98, "after" with the files of 0df7243. The units were run alone with `synth_ecp5 -nowidelut` on the FPGA library cells, and the whole chip with `make synth`.

| Unit | LUT4 before | LUT4 after | CCU2C | DPR16X4 before | DPR16X4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|---|---|---|
| xbar_port, downstream | 441 | 35 | 0 | 0 | 0 | 837 | 436 |
| xbar_port, uplink (`READOUT_CREDITS` 2) | 441 | 34 | 0 | 0 | 0 | 837 | 436 |
| crossbar | 6000 | 6149 | 46 | 11 | 422 | 8917 | 7271 |
| subevent_builder | 3820 | 3873 | 122 | 216 | 216 | 1971 | 2031 |

Counted as nextpnr places them (CCU2C as two, DPR16X4 as six), the crossbar row (crossbar and thirteen stages) goes from 11,891 to 9,227 LUT sites and from 19,798 to 12,939 flip-flops, and the builder from 5,360 to 5,413 LUT sites. The crossbar's new queues are so shallow that yosys maps them into distributed RAM, which costs 2,615 LUT sites there. Forcing them into flip-flops (`ram_style` "registers", tried and not kept) gave the crossbar 7,446 LUT4 and 10,559 flip-flops and the builder 6,405 LUT4 and 5,391 flip-flops, more flip-flops in all than before the change, so the queues stay in distributed RAM as the builder's already were.

| `make synth` | 4b62f98 | 4b62f98 with 0df7243 |
|---|---|---|
| LUT4 | 57100 | 52206 |
| CCU2C | 4896 | 4903 |
| TRELLIS_DPR16X4 | 263 | 674 |
| LUTs, distributed RAM as four (report) | 67944 (81.2%) | 64708 (77.4%) |
| LUTs, distributed RAM as six | 68470 | 66056 |
| TRELLIS_FF | 63086 | 56543 |
| DP16KD | 132 | 132 |

The chip loses 2,414 LUT sites and 6,543 flip-flops. The port-end stages now hold 436 flip-flops each, of which 206 are the receive data registers that load in every cycle and so need no clock enable, and 204 the transmit registers, which share one enable per channel. The lone flip-flops with their own enable (the old spare entries, 204 or 206 per stage) are gone from the port ends.

Not checked: no place and route of the whole chip, so the effect on the heap placer's legalization is not measured. `make size-table` was not rerun, so the resources chapter's table still shows 07a72b0.
