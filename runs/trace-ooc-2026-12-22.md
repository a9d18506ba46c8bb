# Trace unit out of context after the lost-record mend, 2026-12-22

`make trace-ooc-seeds` on the source of 22ce3ab (the trace taps count every dropped record and flag the first record of a port after its gap), with the flow and aims of `runs/trace-ooc-2026-12-21.md`: one `synth_ecp5 -nowidelut` netlist of both taps, `trace_capture`, `sdram_ctrl` and the FPGA library cells, nextpnr-ecp5 0.11.1 out of context on seeds 1 to 4, judged by `flow/trace/ooc_seeds.py` against 175 MHz on both lane clocks, 145 MHz on `sdram_clk` and 80 MHz on `core_clk`. The netlist of fa0e333 was placed and routed on the same four seeds for comparison. yosys counts 2,900 LUT4 after the mend and 2,849 at fa0e333. The run took 4 min 35 s.

## Result

| Seed | lane_clk_left | lane_clk_right | sdram_clk | core_clk | fa0e333 lane_clk_left | fa0e333 lane_clk_right |
|---|---|---|---|---|---|---|
| 1 | 207.86 | 179.24 | 169.95 | 348.07 | 191.94 | 183.42 |
| 2 | 183.22 | 181.95 | 167.79 | 324.99 | 171.79 | 169.92 |
| 3 | 169.18 | 187.76 | 178.03 | 323.42 | 177.37 | 163.64 |
| 4 | 187.23 | 187.13 | 168.83 | 348.68 | 177.59 | 186.19 |

Figures in MHz. The target fails: seed 3 misses the 175 MHz aim on `lane_clk_left`, while it still meets the 167 MHz constraint. fa0e333's netlist misses the aim on seeds 2 and 3, and its seed 3 right lane misses the constraint as well, so the figures of `runs/trace-ooc-2026-12-21.md` (179.92 to 199.60 MHz, 15733d8) do not hold on these placements.

## Cause

Every worst lane path runs from the picked slot (`picked`, `picked_slot` or `held`) into the age order (`older`), three or four logic steps with 75% to 82% of the delay in routing, for example:

```
seed 3 lane_clk_left: 5.91 ns, 3 logic steps, 79% routing: left_tap.picked_slot -> left_tap.older
seed 3 lane_clk_right: 5.33 ns, 3 logic steps, 82% routing: right_tap.picked_slot -> right_tap.slot_packet[5]
```

The new lost count and flag logic is on none of the worst paths, since the count is added in registered stages. The miss is listed in the README's known issues. The age-order update was not changed here.
