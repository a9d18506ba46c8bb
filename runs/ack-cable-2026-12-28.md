# Acknowledgment time-out behind a long cable, 2026-12-28

The link chapter's longest acknowledgment round trip waited at most 9 slots (1980 ns) for the far end's next set and concluded that the 512-cycle time-out covers 700 ns of cable each way. A far end whose own trigger-channel packet takes the slot of a due set sends its sets 10 slots apart, so a packet that reaches it just after its PHY took a set waits almost 2200 ns. The round trip is then 2848 ns plus twice the cable, and the time-out covers 624 ns.

`make link-ack-cable` (new, `tb/unit/link/tb_link_ack_cable.v`) measures it on two link layers through the smoke bench's stand-in. End B streams readout and slow control and offers a trigger half a slot before each set falls due, and end A sends 120 lone triggers at phases swept against end B's set takes. The RTL is that of b2b559c, and every row was run on the bench as committed.

| Cable, A to B and back | Seed | Time-outs of a whole trigger | Worst margin |
|---|---|---|---|
| 704 / 704 ns | 1, 2, 3 | 12, 10, 10 of 120 | -5 cycles |
| 688 / 688 ns | 1 | 4 | -2 cycles |
| 680 / 680 ns | 1, 2, 3 | 0 | +1 cycle |
| 640 / 640 ns | 1 | 0 | +11 cycles |
| none | 1 | 0 | +171 cycles |
| 664 / 704 ns (608 ns with the PHY's latency) | 1 | 0 | +1 cycle |
| 672 / 712 ns (616 ns with the PHY's latency) | 1 | 4 | -2 cycles |
| 704 / 704 ns, end B sends no trigger (sets 9 slots apart, copy of the bench) | 1 | 0 | +24 cycles |

```
link-ack-cable: end B's set intervals while the triggers ran: 538 of 10 slots, 0 of 9, 0 of 8, 1 of 2 to 7, 0 of one slot, 0 others
link-ack-cable: 12 trigger time-outs at end A after end B took the first copy whole, 12 of them in the first slot of a 10-slot interval, worst margin -5 lane cycles (trigger 12)
link-ack-cable: idle end B caught, FAIL [ack-cable-load] 0 of 10 measured triggers acknowledged after a 10-slot interval, 0 of them taken in its first slot
```

Every early time-out fell in the first slot of a 10-slot interval, and with 9-slot intervals the margin behind 704 ns is +24 cycles, so the 10-slot interval is the cause. The stand-in's slot is 28 cycles and its latency lower than the PHY's. Adding the missing latency as cable puts the start of the time-outs between 608 and 616 ns at 280-cycle intervals, about 628 ns at the PHY's 275, next to the table's 624 ns.

The check is listed as the miss `ack-cable-timeout`. It passed at 640 ns, where the verdict then failed with "passed on every seed, remove it from the list", and a truncated log failed for its missing summary. The mend, a time-out of about 544 lane cycles or a cable limit of 620 ns, is not made (review row R56, README known issue 10). The bench changes none of `make link-smoke`'s files but the verdict script's optional bench name, and `link-smoke` and `link-smoke-plants` passed in the local CI runs of 25a368c (59 of 59 targets in 1721 s) and of 9991f30 (59 of 59 in 2311 s), where both link benches share one verdict recipe.
