# Hung count against rounds of damaged triggers, 2026-12-24

```
python3 tb/run_case.py --build <dir> --design <export of 1a9145d's rtl/ and sim/> --case damaged_trigger_rounds_loaded
python3 tb/run_case.py --build <dir> --case damaged_trigger_rounds_loaded hung_front_end_port9
```

The hung count of `link_transmit` restarted at a trigger time-out only when no trigger had been sent for the first time in the interval before it. That assumed a new trigger shows a working far end the gap behind a damaged one, which holds only when the new trigger arrives whole. Rounds of four triggers 3.6 to 4.4 us apart, each copy damaged three times toward a loaded front end, then ran the count from the first store through three time-outs to the 2048-cycle limit. At 7f68302 the count restarts at every trigger time-out, and the link goes down at the seventeenth time-out without a move, because the sixteenth can come before the acknowledgment of a sixteenth copy that arrived whole.

`damaged_trigger_rounds_loaded` (ports 3 and 10 streaming 1500 DATs, six rounds, every trigger's first copy and first two replays damaged at both far ends):

| Design | Ports 3 and 10 | Result |
|---|---|---|
| RTL of 1a9145d | both down at 152.366 us, 16.94 us after the first bit of trigger 18 (the first of round 3) and 490 ns after its whole copy reached them, up again at 252.382 us | FAIL, 320 of 342, 2 far-end errors and 6 link checks |
| RTL of 7f68302 | up throughout, 32 resend markers each (five time-outs a round), 72 damaged slots, no RTR, no duplicate | PASS, 350 of 350 and every link check |

On 1a9145d the uplink's busy-release and readout-status streams, the trigger streams of ports 3 and 10, triggers 20 to 27 at both ports, the UDP stream and the structure of sub-event 1 failed. Triggers 20 and 21 reached the two ports only after the rejoin, 110.4 and 112.8 us after their first bit, and 22 to 27 were sent while the ports were down. Rounds 1 and 2 kept both ports up there as well. On 7f68302 every trigger reached ports 3 and 10 11.4 to 17.6 us after its first bit left the uplink's far end, and every other port in 832 ns.

The new rule drops a far end that takes nothing and sends no RTR at the seventeenth time-out even while triggers follow, so `hung_front_end_port9`, whose front end resumed at 45 us, would no longer see a drop. Its front end now resumes at 150 us. On 7f68302 it passes 271 of 271, with the trigger replayed every 21 slots (4.62 us) and port 9 down 78.7 us after the first bit of its first unanswered trigger. The replay interval is longer than the 540 cycles the link chapter used for the next time-out after a time-out, because the time-out count does not run until the replay has been taken, two slots after the RSM. The chapter's bound is now 28 + 56 + 512 + 310 = 906 cycles, and the latest drop 878 + 16 x 906 cycles (123.0 us).

## Link smoke bench (RTL of 7f68302)

`make link-smoke` now runs the phases `trigger-rounds` (six rounds of four triggers 3.6 to 4.4 us apart, first copy and first two replays of each discarded), `trigger-fifteen-copies` and `silent-far-end`, and judges every hung drop by the 2048-cycle limit or the seventeenth time-out alone. Seeds 1 to 5 pass. Each round costs five time-outs, none after the last whole copies, and the hung count never passes 587 cycles. A lone trigger with every copy discarded, and a far end that takes none of 20 or 21 triggers sent every 3.5 to 4.5 us, take end A down 79.4 us after the first copy, 16 ns after the seventeenth time-out. The refusing far end of review row R34 is dropped 16.40 us after its oldest trigger last moved, with no time-out in between.

With 1a9145d's `link_transmit.v`, `trigger-rounds` fails: end A went down 16.2 to 16.3 us into the round in 6, 4 and 6 of the six rounds on seeds 1 to 3. In the phase's first version, rounds in continuous traffic, only round 1 failed there, because the first trigger's acknowledgment came about 1 us after its whole copy and the old count peaked at 1910 of 2048. Each round now starts 20 us after the lanes are drained, which puts that acknowledgment 2.2 to 2.5 us late, as the loaded far end's set cadence does in the pin-level case.

`make link-smoke-plants` catches all 25 plants, among them the restart rule of 1a9145d (`trigger-rounds`, `silent-far-end`) and the drop at the sixteenth and at the fifteenth time-out (`trigger-tries`, `trigger-fifteen-copies`). The plants now run six at a time, since the new phases lie late in the bench (46 min one after another).

## Probe: a damaged trigger whose follower arrives whole (not in the tree)

A copy of the smoke bench whose stand-in discards the first N copies of one trigger T1 only, with a second trigger T2 0.5 to 1.5 us behind it that always arrives whole, seeds 1 to 3:

| N | 3 | 5 | 7 | 9 | 10 | 11 | 15 |
|---|---|---|---|---|---|---|---|
| end A, RTL of 7f68302 | up | up | up | down on seed 1 | down on seeds 1 and 3 | down | down |
| largest hung count | 848 to 926 | 1189 to 1319 | 1526 to 1712 | 1862 to 2047 | 2031 to 2047 | 2047 | 2047 |

Every drop came at the 2048-cycle limit, 16.2 to 16.4 us after T1's first copy, with no trigger time-out at all. 1a9145d's rule gives the same figures, since no time-out fires. Each whole T2 shows the far end the gap, its RTR names T1, rewinds the channel and restarts its time-out count, and RTRs never restart the hung count, so about 2048 / 196 rounds fit. Counting an RTR that rewinds the unmoved oldest trigger as one try removed every drop in a copy of the RTL, but then dropped the refusing far end of review row R34 24.0 to 27.8 us after its last move instead of 16.4 us. No RTL change was made for it, and README known issue 9 lists it.
