# Lock loss on a run of code errors, 2026-12-23

```
make phy-smoke phy-mutants
python3 tb/run_case.py --build <folder> --case code_error_runs
python3 tb/run_case.py --build <folder> --design <copy of rtl/ and sim/ with the fault> --case code_error_runs
```

The PHY chapter drops lock on 16 consecutive symbols with code or disparity errors, apart from symbols of a probed slot. No bench sent such a run while valid sets still arrived behind it, so a `phy_lock` whose error count is cleared while locked instead of while unlocked (the clear condition `!rx_locked || align_hold` inverted) passed every CI target: the 6 us timer still dropped every dead or noisy lane. The PHY smoke bench and a pin-level case now send runs of whole code-error symbols on the sender's symbol boundaries, with words chosen so that the symbol after the run decodes cleanly.

| Check | RTL of 069e8d0 | Clear condition inverted |
|---|---|---|
| `phy-smoke`, run of 16 at full load (seeds 7, 11, 23) | lock lost 8 cycles after the last run bit at `rx_bits` (bound 10), 68, 83 and 88 cycles after the last valid set | lock kept, "lock kept after 16 consecutive code errors" (seeds 7, 11, 23) |
| `phy-smoke`, run of 15 | lock kept, a valid set 135 to 175 cycles after the run, one `rx_error` per slot of the run | not reached |
| `phy-smoke`, run of 16 from the last symbol of a probed set | lock kept, streak of 16 | lock kept |
| `code_error_runs`, port 3 (run of 16 at 23.000 us, bound 24.000 us) | down at 23.482 us, up at 51.966 us with its block whole | never down; FAIL on `drop 3 at 23000`, `rejoin 3 at 23000`, streams 0/0 and 0/1 and `udp` (106 of 111) |
| `code_error_runs`, port 9 (run of 15 at 19.000 us) | up, `rx_errors` 2 | up |

`make phy-mutants` caught 23 of 23 planted faults, the inverted clear condition by "lock kept after 16 consecutive code errors" on seed 7, and a second new fault that counts the symbols of a probed slot by "lock lost on a run that starts in a probed slot". `make tb-short` passed 35 cases with the two listed misses, `code_error_runs` with 113 of 113 checks. Hand runs of the smoke bench on seeds 1 to 40 passed the new phase on every seed, without a try voided by a probe. On the same seeds, 4, 17, 27, 29, 32 and 37 fail the older slip checks, with and without the new phase.

Not checked: a run whose only faults are disparity errors, a run that spans a probed slot and goes on after it, and a run on a lane that carries ordered sets only (the far end starts a run only behind a packet slot).
