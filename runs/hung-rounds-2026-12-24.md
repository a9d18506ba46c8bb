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
