# link_layer out of context, 2026-12-20

`make link-ooc`: yosys `synth_ecp5 -nowidelut` of `link_layer` with the FPGA library cells, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context` with `lane_clk` at 167 MHz and `core_clk` at 80 MHz, a third above 125 MHz and 60 MHz. Seeds 2 and 3 were run by hand with the same netlist and `--seed`.

The lane clock misses its target. The core clock passes with margin on every run.

The first RTL compared the offered packet with the pointers on the way to the PHY and reached 81 MHz. Its worst path ran from `tx_pkt_take` through the pointer increment, the acknowledgment window compare and the next-pointer multiplexer. The fixes, one or two per run, moved one decision per stage into a register, and each change to the transmit selection went into the pipeline model first.

| Run (seed 1) | Lane Fmax | Worst path after the change |
|---|---|---|
| first RTL | 81.39 MHz FAIL | take through pointer increment and window compare into the next pointer |
| offer cleared on acknowledgment and rewind, window check and received sets registered | 82.36 MHz FAIL | link state decode through take into the pointers |
| link state registered for the packet paths, acknowledgment test on the pointer before the take | 89.22 MHz FAIL | pending compare through channel choice and read tag compare into the buffer enable |
| acknowledgment and rewind decisions registered, buffer read in every cycle | 101.54 MHz FAIL | readout level compare through load choice into the block sum |
| buffer read from a channel chosen a cycle earlier | 98.34 MHz FAIL | same |
| readout room registered, readout packets counted a cycle after storing | 133.14 MHz FAIL | session compares through the start-up decision into the offer |
| one loop variable per process | 131.16 MHz FAIL | same |
| priority check registered | 134.26 MHz FAIL | time-out count through the rewind into the offer |
| time-out registered | 112.54 MHz FAIL | STU compares into the resume decision |
| session compares registered with the set | 139.00 MHz FAIL | flush count through load choice into the buffer address |
| buffer write registered | 134.97 MHz FAIL | receive sequence subtraction into the readout register enable |
| receive sequence check registered | 152.49 MHz FAIL | pending compare through channel choice into the selected sequence number |
| channel choice registered | 146.20 MHz FAIL | load choice into the offer |
| trigger and slow-control packets written into their queues without a register | 140.17 MHz FAIL | flush count through load choice and load data into the offer |
| direct-path offer taken from the trigger queue (committed) | 138.97 MHz FAIL | pending compare through the priority and hold decisions into the offer enable |

The last runs are within the spread that nextpnr gives for one netlist, so the last three changes did not help measurably. Routing makes up about three quarters of the worst paths (5.5 ns of 7.2 ns in the committed run).

Final figures from the committed RTL, seed 1:

```
Info:     Total LUT4s:      2271/83640     2%
Info:         logic LUTs:   1253/83640     1%
Info:         carry LUTs:    508/83640     0%
Info:      Total DFFs:      1531/83640     1%
Info: 	              DP16KD:       4/    208     1%
ERROR: Max frequency for clock 'lane_clk': 138.97 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 195.39 MHz (PASS at 80.00 MHz)
```

| Seed | lane_clk | core_clk |
|---|---|---|
| 1 | 138.97 MHz FAIL | 195.39 MHz |
| 2 | 143.78 MHz FAIL | 201.78 MHz |
| 3 | 141.36 MHz FAIL | 211.28 MHz |

Every seed of the committed RTL meets the 125 MHz lane clock itself, but none reaches the 167 MHz out-of-context target. The remaining worst path starts at the pointer registers and runs through the pending compare, the priority and hold decisions to the enable of the offer register. It needs the pending flags kept as registers that are updated with the pointers, which was not done.
