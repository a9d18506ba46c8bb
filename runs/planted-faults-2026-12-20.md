# Planted faults, first run of the drawn table

`flow/plant_faults.py draw --count 3 --constraints 1 --seed 20261220` drew four lines and their operators from the fixed list, and the table `tests/planted_faults.tsv` was committed before this run. `flow/plant_faults.py run` then planted each fault in an export of the committed tree and ran lint followed by the checks named in the table.

| Fault | Line | Operator | Caught by |
|---|---|---|---|
| F1 | `rtl/core/trace_tap.v` 95 | bit-one-to-zero | trace-test (exit 2) |
| F2 | `rtl/core/sc_endpoint.v` 213 | equal-to-unequal | unit-core (exit 2) |
| F3 | `rtl/core/lib/lib_fifo_dc.v` 166 | bit-one-to-zero | unit-fifo (exit 2); test-lib passed |
| F4 | `mk/flow.mk` 101 | speed-grade-down | check-flow (exit 2) |

```
plant_faults: F3 test-lib exit 0
plant_faults: F3 unit-fifo exit 2
4 passed, 0 failed
```

Every fault was caught, and no row was dropped. F3 shows that the designers' own FIFO smoke test (`test-lib`) does not notice a read count that stops advancing, while the unit test of record does. `planted-faults` is now a CI target.
