# Trace unit out of context on seeds 1 to 4, 2026-12-21

`make trace-ooc-seeds TRACE_BUILD=build/trace2/<run> TRACE_OOC_JOBS=3`: yosys `synth_ecp5 -nowidelut` of `flow/trace/trace_ooc_top.v` (both taps, `trace_capture`, `sdram_ctrl` and the FPGA library cells) once, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --detailed-timing-report` on seeds 1 to 4 from that netlist, each in its own folder `seedN`. The clocks are constrained as before: `lane_clk_left` and `lane_clk_right` at 167 MHz, `sdram_clk` at 133 MHz, `core_clk` at 80 MHz. `flow/trace/ooc_seeds.py` reads every seed's report and fails unless each seed reaches 175 MHz on both lane clocks, 145 MHz on `sdram_clk` and 80 MHz on `core_clk`, and yosys counts no more LUT4 than the 3,259 of c0e6a32.

## Cause

The committed RTL of c0e6a32, built again on all four seeds (`build/trace2/base`), did not match the figures of `runs/trace-ooc-2026-12-20.md`, because the library FIFO has changed since that run. Three seeds missed 175 MHz on the left lane clock and three missed 145 MHz on `sdram_clk`. Every worst path was about three quarters routing.

In both taps the worst path ran from an arrival register through the slot load into the carry chain that picked the lowest chosen port for the time-restart flag (`~chosen_loads + 1'b1`), and on into the flag's slot register:

```
clk-to-q  0.40  0.40 Source left_tap.candidate_now_LUT4_D_Z_TRELLIS_FF_DI.Q
routing   1.36  1.76 Net left_tap.candidate_now_LUT4_D_Z_TRELLIS_FF_DI_Q[0] (54,7) -> (42,17)
routing   1.24  3.17 Net left_tap.load[0] (42,17) -> (52,14)
                          rtl/core/trace_tap.v:302.53-302.73
setup     0.00  5.81 Source left_tap.record_..._CCU2C_S0_S1_LUT4_D_Z_TRELLIS_FF_CE.CE
1.75 ns logic, 4.06 ns routing      (seed 3, lane_clk_left 172.09 MHz)
```

In `sdram_clk` the controller compared the open row with the requested row (a multiplexer of the readback and capture addresses) in the cycle of the command, and the issue decision then chose every pin register. Six LUT levels, two nets of 1.5 to 1.7 ns:

```
clk-to-q  0.40  0.40 Source capture.offer_candidate_..._TRELLIS_FF_CE.Q
routing   1.54  4.98 Net sdram_a_TRELLIS_FF_Q_1_CE_LUT4_Z_C_LUT4_Z_1_C[3] (48,3) -> (33,13)
routing   1.69  6.85 Net sdram_a_TRELLIS_FF_Q_1_CE_LUT4_Z_C_LUT4_Z_1_C_LUT4_Z_C_LUT4_D_Z[3] (33,13) -> (47,2)
setup     0.00  7.15 Source sdram_a_TRELLIS_FF_Q_5.DI
1.48 ns logic, 5.67 ns routing      (seed 3, sdram_clk 139.92 MHz)
```

Seed 1's `sdram_clk` path ran from the settle count through the register-access take into the enable of the readback address.

## Change

No path gained a cycle of latency, and the record format, the record order and the SDRAM command timing are unchanged.

- Taps (`trace_tap.v`). The restart flag of a slot is written a cycle after the slot from registered loads, and the lowest chosen port is found by a plain prefix OR. The pending restart is kept one cycle behind, from the registered loads, so it is exactly the pending state of the loads whose flags are written. A loaded slot is copied out two cycles later at the earliest, so the copy always sees its flag. The picked slot now stays valid until its copy and counts as free in the copy cycle, so the grant no longer reaches the valid flags. The record multiplexer no longer masks the packet of an error slot.
- Writer (`trace_capture.v`). The packet of an error record is zeroed in the capture register by its synchronous reset. The capture register and index follow the merge while the register is empty, so they need no enable from the store decision. The settle count has a registered non-zero flag, and the written-record count a registered saturation flag.
- Controller (`sdram_ctrl.v`). The row compare is registered as a hit flag and a miss flag, valid from a request's second cycle (a request now holds its address, write flag and data until it is taken, which the writer already did). The zero tests of the command wait and the precharge wait are registered flags. Between bursts the write-data register and the burst words follow the request, so the WRITE decision loads no data register. A write burst is still issued every four cycles, and the saturated-write bench gives the same 16,803 cycles for 16,384 words.
- Resets. The slot flags, the age order, the picked slot, the input packet fields, the trigger-seen flag, the capture record and index, the reply word, the open row, the burst words, the write-data register and the read data lost their asynchronous reset. Each is read only with a valid flag that keeps its reset.

The planted fault "write one cycle inside tRCD" (`command_wait <= T_RCD - 2`) can no longer cause a violation, because every command now leaves at least one idle cycle through the registered wait flag and the row flags are cleared by an activate. It was replaced in `TRACE_PLANTS` by "every command one cycle early after a wait" (`command_wait <= 4'd1` to `4'd2` in the wait flag), which cuts tRFC and the write bursts short.

## Result

| Seed | lane_clk_left | lane_clk_right | sdram_clk | core_clk |
|---|---|---|---|---|
| 1, c0e6a32 | 171.94 MHz | 195.05 MHz | 147.93 MHz | 339.90 MHz |
| 2, c0e6a32 | 174.76 MHz | 187.83 MHz | 143.27 MHz | 330.36 MHz |
| 3, c0e6a32 | 172.09 MHz | 183.22 MHz | 139.92 MHz | 316.16 MHz |
| 4, c0e6a32 | 177.43 MHz | 175.07 MHz | 142.59 MHz | 280.11 MHz |
| 1, 15733d8 | 182.65 MHz | 180.25 MHz | 169.43 MHz | 307.98 MHz |
| 2, 15733d8 | 179.92 MHz | 192.01 MHz | 168.44 MHz | 322.48 MHz |
| 3, 15733d8 | 181.19 MHz | 199.60 MHz | 173.28 MHz | 316.56 MHz |
| 4, 15733d8 | 195.35 MHz | 189.72 MHz | 169.64 MHz | 321.96 MHz |

| Size | c0e6a32 | 15733d8 |
|---|---|---|
| yosys LUT4 | 3,259 | 2,846 |
| yosys CCU2C | 174 | 167 |
| TRELLIS_COMB after packing | 3,803 | 3,368 |
| TRELLIS_FF | 4,981 | 5,016 |
| DP16KD | 8 | 8 |

Every seed meets the aims. The seed table's check had failed on the c0e6a32 build, on the LUT4 limit (run against the 3,104 of the earlier record) and on the missed aims. The worst `sdram_clk` path of three seeds is now a block RAM read of a side FIFO into its holding register (5.8 to 5.9 ns, 4.26 ns of it the DP16KD clock to output, because the library's mapping leaves the output register off). The other `sdram_clk` paths reach the register-access reply word through five LUT levels (5.90 ns on seed 4). The worst lane paths are three to five LUT levels, about three quarters routing: the picked slot through the free-slot test and the drop OR into the lost-record count, and the copy flag through the free-slot test and the load into the synchronous clear of the age order. On the right side the Gray-code conversion adder is the worst path of two seeds (5.01 to 5.27 ns).

The 15733d8 figures come from the working tree at that commit, and yosys gives the same 2,846 LUT4 on a clean export of 15733d8. The library FIFO gained a reset option later (1c3b1fa), which adds 11 LUT4 to the unit. `make trace-ooc` on seed 1 at 51d28bf, with that FIFO, reaches 181.88 MHz (left), 188.29 MHz (right), 165.34 MHz (`sdram_clk`) and 294.99 MHz (`core_clk`) with 2,857 LUT4, and `trace-test` passes 47 checks at both phases on a clean export of b0e896c.

Two intermediate builds of the same changes, before the picked slot was freed at the copy and before the input and trigger registers lost their reset, gave 186.36 to 224.97 MHz and 179.50 to 217.16 MHz on the lane clocks and 165.73 to 174.46 MHz on `sdram_clk` (`build/trace2/run2`, `run3`), so the spread between builds is of the same size as the last change.

`make trace-lint`, `make lint-core` and `make trace-test` (45 checks at both lane phases, the same record counts as before the change) pass on 15733d8. The pin-level cases `trace_capture_short` (80 checks), `reset_sdram` (101) and `host_hub_access` (100) pass under Verilator on a clean export of 15733d8 (`python3 tb/run_case.py --build build/trace2/tb --design build/trace2/design --case ... --jobs 2`).

Two checks were added to `trace-test` for the rules that the change relies on: every request to the writer's controller holds its write flag, address and write data until it is taken, and no tap copies out a slot in the cycle that its restart flag is written. On a clean export of d2b65b9 (`git archive`, so that no uncommitted library change in the checkout enters the build), `trace-test` passes 47 checks at both phases, `trace-register-test` passes, and `trace-planted` catches five of five faults, the new one by the model's command timing check among others. Each check was seen to fail on a copy of the design built to break its rule: with the capture register following the merge under a waiting request, "every controller request held until it was taken" failed along with 12 other checks, and with the restart flags written two cycles after their slot, "no slot copied out before its restart flag was written" failed along with 5 others.

The per-phase time-out of `trace-test` was raised from 600 s to 1500 s, because at a machine load of about 50 one phase took about seven minutes and a first run stopped on the time-out with no result.

## Not run

The unit was not placed with the rest of the chip, so the 65 to 72 MHz placement estimate of `sdram_clk` in the whole chip at 6b5b0d9 (static placer) has no new figure. Hold was checked only by nextpnr's router. The cross-domain paths (settings into the lane clocks, the Gray time base, the FIFO pointers) have no constraint, as before. The SDRAM pins are not timed, because their I/O registers belong to `hub_top`.
