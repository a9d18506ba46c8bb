# Planted faults with a fault in the pin plan's clock table

The clock figures of the flow were held only by `check-flow`, which compares `DEVICE_OPTIONS` with a fixed string, and by `flow/check_timing.py`, which judged each clock against the constraint that nextpnr reported. nextpnr derives the PLL, edge and divided clocks from the reference frequency in the constraints, which `flow/pinplan.py` generates from its clock table, so a halved reference would have halved every PLL clock and passed both. `flow/check_clocks.py` now holds every constraint to the figure of `flow/clocks.tsv`, in `make check-clocks` (generated and committed constraints), `make check-pll-clocks` (the clocks derived while packing) and `check_timing.py --clocks` for routed runs.

`flow/plant_faults.py draw --count 0 --constraints 0 --clock-table 1 --seed 20261222` drew one line from the clock table with the operator `clock-table-halved`, and the table was committed at 8581cb0 before this run. `make planted-faults` then planted every row in an export of 8581cb0.

| Fault | Line | Operator | Caught by |
|---|---|---|---|
| F1 | `rtl/core/trace_tap.v` 95 | bit-one-to-zero | trace-test (exit 2) |
| F2 | `rtl/core/sc_endpoint.v` 245 | equal-to-unequal | unit-core (exit 2) |
| F3 | `rtl/core/lib/lib_fifo_dc.v` 178 | bit-one-to-zero | unit-fifo (exit 2); test-lib passed |
| F4 | `mk/flow.mk` 118 | speed-grade-down | check-flow (exit 2) |
| F5 | `flow/pinplan.py` 250 | clock-table-halved | check-clocks (exit 2) |

```
plant_faults: F5 planted clock-table-halved at flow/pinplan.py:250 (12a12980)
plant_faults: F5 check-clocks exit 2
5 passed, 0 failed
```

In the copy of F5, `make check-clocks` stops on its first step:

```
check_clocks: FAIL .../flow/clocks/hub_top.lpf: ref_clk_p is constrained to 62.5 MHz, the specification's ref_clk is 125 MHz (Clocks and resets, Clocks table)
```

The run took 642 s. Every fault was caught, and no row was dropped. The clock table has one line, so later draws from it find no free line. A wrong PLL divider in `rtl/fpga/hub_top.v` is judged by `make check-pll-clocks`, which needs the whole-chip synthesis and is not among the checks of the design rows.
