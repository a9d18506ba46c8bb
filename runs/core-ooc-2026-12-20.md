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
