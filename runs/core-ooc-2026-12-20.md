# Core units out of context at 80 MHz

`make core-ooc` synthesizes the crossbar, the sub-event builder and the slow-control endpoint as one block (`flow/core/core_ooc_top.v`, yosys `synth_ecp5 -nowidelut`) and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 80`. The target is 80 MHz, a third above the 60 MHz core clock.

The first build closed at 66.7 MHz. Four rounds of changes each removed the worst path that nextpnr reported, and the fifth build met 80 MHz on seed 1 and seed 2. Two later builds carry behaviour fixes (a slow-control time-out counted twice, and the builder's time-out rules) and still meet 80 MHz. Build 7 is the committed RTL.

| Build | Worst path | Change that followed | Fmax, seed 1 |
|---|---|---|---|
| 1 | slow-control request arbitration, address decode, fan-out ready, merge open | fan-out ready independent of the port set, merge open registered, merge source select registered | 66.7 MHz |
| 2 | endpoint read multiplexer, half-word sum, checksum adder | reply checksum computed two cycles behind the reply word | 68.7 MHz |
| 3 | builder timer compare, abort, take, timer restart | timer compares registered one cycle ahead | 74.3 MHz |
| 4 | slow-control merge source multiplexer into the buffer write and its counter | selected packet registered, builder rotation mask without a subtraction | 73.8 MHz |
| 5 | builder head multiplexer and block control, 13 logic levels, 11.66 ns | slow-control time-out gated by an awaited source | 85.8 MHz (seed 2: 89.6 MHz) |
| 6 | slow-control arbitration into the fan-out data enable, 11.11 ns | builder compares every port's head at once, readout timer rules changed | 90.0 MHz |
| 7 | trigger queue push into the slow-control reply buffer control, 11.32 ns | none | 88.3 MHz (seed 2: 90.3 MHz, seed 3: 84.7 MHz) |

Lines from `make core-ooc` on build 7:

```
core-ooc: clk Fmax 88.3 MHz against 80 MHz, met
core-ooc: placed TRELLIS_COMB 7624 of 83640
core-ooc: placed TRELLIS_FF 7885 of 83640
core-ooc: placed DP16KD 4 of 208
```

The per-unit figures come from synthesizing each unit alone (`flow/core/core_units.ys`), counting a CCU2C as two LUTs.

| Unit | LUT4 | CCU2C | LUTs | Budget | DP16KD | Flip-flops |
|---|---|---|---|---|---|---|
| crossbar | 3106 | 46 | 3198 | 7500 | 2 | 5675 |
| subevent_builder | 2889 | 110 | 3109 | 4000 | 2 | 1603 |
| sc_endpoint | 1090 | 131 | 1352 | 2500 | 0 | 633 |

The crossbar's two block RAMs are the slow-control reply buffer, which the resource table books under slow control. The crossbar's flip-flop count is high because every port boundary is registered in both directions.

Not checked by this run: the paths between the block's ports and the link layers, which an out-of-context run does not time, so the routes across the device to the lane logic on both sides are only seen in the whole-design run. Hold times were not reviewed. Seed 4 was not run. `ooc_summary.py` was seen to fail with a 90 MHz target and with the unit reports missing.

## Port registers at both ends

The first place and route of the whole hub missed 60 MHz on a path from the crossbar's slow-control fan-out into the transmit queue of port 10 (19.8 ns, 17.8 ns of it routing), because the transmit ``ready`` of every port reached the broadcast decision in the same cycle. Every stream between the crossbar and a port now has a register at the port end (``xbar_port``, placed by ``hub_core`` next to each link layer) and one at the crossbar end whose ``ready`` is a register. The out-of-context block contains only the crossbar end, so the figures below cover the added skid buffers of the crossbar and the builder's input queues but not the wire across the device. `make core-boundary` checks that wire's two ends in the netlist instead.

The first build with the stages missed 80 MHz on all three seeds (75.35, 73.98 and 74.41 MHz). In each the worst path ran from the builder's block-slot control through its read decision into the clock enable of an input skid buffer's data register (13.3 ns, 10.7 ns of it routing), because the builder's ``ready`` fanned out to 840 data enables. The builder's inputs were changed to two-entry queues that select their head by a read pointer, and the builder's restart was registered before it clears them.

```
core-ooc: seed 1
core-ooc: clk Fmax 80.6 MHz against 80 MHz, met
core-ooc: seed 2
core-ooc: clk Fmax 83.8 MHz against 80 MHz, met
core-ooc: seed 3
core-ooc: clk Fmax 80.7 MHz against 80 MHz, met
core-ooc: placed TRELLIS_COMB 11926 of 83640
core-ooc: placed TRELLIS_FF 11035 of 83640
core-ooc: crossbar 6088 LUTs (5996 LUT4, 46 CCU2C), 2 DP16KD, budget 7500, within
core-ooc: subevent_builder 3230 LUTs (3010 LUT4, 110 CCU2C), 2 DP16KD, budget 4000, within
core-ooc: sc_endpoint 1301 LUTs (1039 LUT4, 131 CCU2C), 0 DP16KD, budget 2500, within
```

| | Before (build 7) | Stages, first build | Stages, builder queues |
|---|---|---|---|
| Fmax, seed 1 | 88.3 MHz | 75.4 MHz | 80.6 MHz |
| Fmax, seed 2 | 90.3 MHz | 74.0 MHz | 83.8 MHz |
| Fmax, seed 3 | 84.7 MHz | 74.4 MHz | 80.7 MHz |
| TRELLIS_COMB placed | 7624 | | 11926 |
| TRELLIS_FF placed | 7885 | | 11035 |
| crossbar LUTs | 3198 | | 6088 |
| subevent_builder LUTs | 3109 | | 3230 |
| sc_endpoint LUTs | 1352 | | 1301 |

The before column is build 7 from the table above, the same RTL and tools, and was not run again. The three seeds ran side by side with `make core-ooc` (seeds 1 to 3 by default). The worst paths of the last build are the slow-control merge's buffer control (seed 1, 12.41 ns, 9.14 ns of it routing) and the builder's take into its staged packet register (seed 3, 12.39 ns, 9.84 ns of it routing), both inside the block and both met by less than 1%. The crossbar's LUT count nearly doubled, most of it the data multiplexers of the transmit skid buffers, which also spread the block and lengthen its routes.

Not checked: the whole hub was not placed and routed again, so the 60 MHz core clock across the device is not yet shown. Hold times were not reviewed.

## Queued readout requests and the hung-port broadcast

The crossbar now queues up to four readout requests and never holds a trigger for a slow port, and the builder opens readouts from a start queue of four and tells a skipped request from late data. The first build compared every port's head with every queued readout (48 comparators of 16 bits) and met 80 MHz on both seeds, but the builder grew by about 1,060 LUTs, over its budget of 4,000. The compare was cut to the lowest unmatched port's head against the four entries, in one extra state before a late sub-event. Seed 1 of that build misses 80 MHz by 2%, on the builder's existing take path from ``current`` through the head multiplexer and the block-room logic into the staged packet (12.8 ns), and the builder is still 64 LUTs over its budget.

```
core-ooc: seed 1
ERROR: Max frequency for clock 'clk': 78.21 MHz (FAIL at 80.00 MHz)
core-ooc: seed 2
core-ooc: clk Fmax 81.6 MHz against 80 MHz, met
core-ooc: placed TRELLIS_COMB 12807 of 83640
core-ooc: placed TRELLIS_FF 11497 of 83640
core-ooc: crossbar 6138 LUTs (6046 LUT4, 46 CCU2C), 2 DP16KD, budget 7500, within
core-ooc: subevent_builder 4064 LUTs (3820 LUT4, 122 CCU2C), 10 DP16KD, budget 4000, OVER
core-ooc: sc_endpoint 1333 LUTs (1071 LUT4, 131 CCU2C), 0 DP16KD, budget 2500, within
```

| | Before (4759ee9, builder synthesized alone) | Every head against every entry (38c4d67) | Selected head only (b5c1645) |
|---|---|---|---|
| Fmax, seed 1 | | 83.1 MHz | 78.2 MHz |
| Fmax, seed 2 | | 82.0 MHz | 81.6 MHz |
| TRELLIS_COMB placed | | 13519 | 12807 |
| TRELLIS_FF placed | | 11509 | 11497 |
| crossbar LUTs | | 6137 | 6138 |
| subevent_builder LUTs | 3761 (3517 LUT4, 122 CCU2C) | 4821 | 4064 |
| subevent_builder DP16KD | 10 | 10 | 10 |

The before column for the builder is a `synth_ecp5 -nowidelut` run of the 4759ee9 builder alone with the FPGA library cells, as `flow/core/core_units.ys` does, and was not placed. Its 10 DP16KD are the block and park memories, which the earlier rows of this record predate. Taking the hung-port input out of the b5c1645 builder saves 28 LUT4s and taking out the queued-readout compare saves 144, so the start queue and its restart masks account for most of the rest. Seeds 1 and 2 ran side by side with `make core-ooc CORE_OOC_SEEDS="1 2"`, and seed 3 was not run.

Not checked: the whole hub was not placed and routed. `hub_core` does not yet connect `port_hung`, `port_drop`, `hung_ports` and `hung_drop_event`, so the out-of-context block is the only place where the crossbar's hung-port logic is timed. Hold times were not reviewed. `core-ooc` fails at b5c1645, on the builder's budget (both seeds) and on seed 1's frequency.

## Credit-counted port boundary (0df7243)

Commit 0df7243 replaces the port-end skid buffers by credits on receive and one register per transmit channel, and turns the crossbar's uplink and reply inputs into credit queues (`xbar_queue`, two entries) and the builder's inputs into four-entry credit queues. `make core-ooc CORE_OOC_SEEDS="1 2"` ran on an export of 4b62f98 with the files of 0df7243, both seeds side by side.

```
ERROR: Max frequency for clock 'clk': 78.52 MHz (FAIL at 80.00 MHz)
ERROR: Max frequency for clock 'clk': 78.03 MHz (FAIL at 80.00 MHz)
```

| | Selected head only (b5c1645) | Credit boundary (0df7243) |
|---|---|---|
| Fmax, seed 1 | 78.2 MHz | 78.52 MHz |
| Fmax, seed 2 | 81.6 MHz | 78.03 MHz |
| TRELLIS_COMB placed | 12807 | 15392 |
| TRELLIS_FF placed | 11497 | 9911 |

The worst path of seed 1 runs inside the builder, from its head selection over the twelve input queues to the clock enable of `status`, 2.91 ns of logic and 9.82 ns of routing. The queues are now four entries of distributed RAM with an asynchronous read, and the head multiplexer follows that read. The placed LUT count grew because the crossbar's 24 reply queues and 3 uplink queues went into distributed RAM (411 more DPR16X4), while 1,646 of its flip-flops went away.

Not checked: seed 3 was not run, and the path was not worked on. `core-ooc` fails at 0df7243 on both seeds, where it failed on seed 1 only at b5c1645.

## Builder abort and rotation off the head select (a57f50a)

At 42f0063 the builder's worst path ran from `current` through the select of the input queues' valid flags into `starved`, then through the decoded `expired` vector and a second select by `current` into `abort`, `cut` and the clock enable of `status` (seed 2, 14.27 ns, 2.74 ns logic and 11.53 ns routing, 13 logic steps). The rotation's priority search also took the expiry vector, so the same flag reached `current` through the search. Seed 1 of that build failed first on a crossbar path (busy merge `queue_pop` into a busy input queue, 12.85 ns).

The builder now combines each port's terms first (`pending & lost`, `pending & ~queue_valid & ~parked`, `pending & ~checked`) and selects the current port once. The next port is searched on the other ports' registered terms, and whether the current port stays is decided after the search. A yosys `equiv_make` and `equiv_simple -seq 2` run proves the new builder equivalent to the one at 42f0063 (7,579 points), and fails with 5 unproven points when the staged-TRM term is left out of the current port's stay condition. The benches' cycle counts are unchanged.

| Build | Worst path | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 42f0063 | `current` to `status` enable through the queue valid select, `expired` and `abort` (seed 2, 14.27 ns) | none | 77.83 MHz | 70.08 MHz | |
| a57f50a | builder queue 11 `read_slot` through the head's queued-readout compare into `state` (seed 1, 12.28 ns, 9.54 ns routing) | one select per term, current port decided after the rotation search | 81.45 MHz | 84.05 MHz | 87.05 MHz |

```
core-ooc: seed 1
core-ooc: clk Fmax 81.5 MHz against 80 MHz, met
core-ooc: seed 2
core-ooc: clk Fmax 84.0 MHz against 80 MHz, met
core-ooc: seed 3
core-ooc: clk Fmax 87.1 MHz against 80 MHz, met
core-ooc: placed TRELLIS_COMB 15601 of 83640
core-ooc: placed TRELLIS_FF 9940 of 83640
core-ooc: subevent_builder 4228 LUTs (3984 LUT4, 122 CCU2C), 10 DP16KD, budget 4000, OVER
```

| | 42f0063 | a57f50a |
|---|---|---|
| subevent_builder LUTs | 4117 (3873 LUT4, 122 CCU2C) | 4228 (3984 LUT4, 122 CCU2C) |
| subevent_builder DPR16X4 | 216 | 216 |
| TRELLIS_COMB placed | 15560 | 15601 |
| TRELLIS_FF placed | 9940 | 9940 |

The worst paths of a57f50a are the builder's classify decision on seed 1, a crossbar busy-input path into the slow-control buffer on seed 2 (11.90 ns) and the builder's park-memory read enable from `current` on seed 3 (11.49 ns). Seed 1 meets 80 MHz by less than 2%, on the compare of the selected head with the four queued readouts, which is the next path to register.

Both builds ran from `git archive` exports, seeds side by side. The 42f0063 run had seeds 1 and 2 only. The selects cost 111 LUTs, so the builder is 228 LUTs over its estimate of 4,000 (the 216 DPR16X4 of its input queues are not in that count). `core-ooc` still fails at a57f50a, on the builder's size only. The same export passes `unit-core` (41 of 41), `core-smoke` (171 checks), `lint-core`, `core-lint`, `core-boundary`, `synth` (hub_top 64,849 LUTs with distributed RAM as four, 132 DP16KD) and the eleven short pin-level cases that carry readout data (`back_to_back_blocks`, `ethernet_backpressure`, `lane_drop_resume`, `hung_front_end_port9`, `port_drop_mid_transfer`, `power_cycle_mid_block`, `readout_error_then_busy_release_right`, `readout_request_error_then_trigger`, `trigger_during_readout_replay`, `trigger_latency_readout_errors`, `twelve_ports_short`). Hold times were not reviewed.
