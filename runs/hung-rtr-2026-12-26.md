# RTR rounds, the lock timeout and the FIFO ready, 2026-12-26

```
python3 tb/run_case.py --build <dir> --design <export of ab671c5's rtl/ and sim/> --case damaged_trigger_whole_follower damaged_trigger_whole_follower_cable
python3 tb/run_case.py --build <dir> --case damaged_trigger_whole_follower damaged_trigger_whole_follower_cable
make link-smoke link-smoke-plants phy-smoke phy-mutants test-lib
```

## RTR rounds

A working far end whose damaged trigger is followed by a trigger that arrives whole sees the gap and asks for the damaged one with an RTR. Each RTR restarted the trigger channel's time-out, so no time-out fired, and at ab671c5 RTRs never restarted the hung count, which then ran from the store to the 2048-cycle limit through every round. At 0ba85b8 an accepted RTR that rewinds the trigger channel to its unmoved oldest trigger restarts the count and counts as one try, as a time-out does, and the link goes down at the seventeenth try.

| Case | RTL of ab671c5 | RTL of 0ba85b8 |
|---|---|---|
| `damaged_trigger_whole_follower` (ports 3 and 10 stream 1500 DATs, first copy and next 11 replays of one trigger damaged, its follower 0.94 us behind arrives whole) | FAIL 71 of 77 and 3 link checks, both ports down at 73.166 us and up at 173.182 us | PASS 86 of 86, 12 RTRs a port, 12 damaged slots, no time-out, rounds of 1.32 us |
| `damaged_trigger_whole_follower_cable` (700 ns of cable each way on both lanes, 5 damaged copies) | FAIL 81 of 91 and 3 link checks, both ports down at 74.016 us | PASS 100 of 100, 5 RTRs, no time-out, rounds of 2.64 us |

In `make link-smoke` (seeds 1 to 5) the same rounds take 1.34 to 1.58 us, or 2.69 to 2.92 us behind 704 ns of cable, and the hung count never passes 253 and 505 cycles. Sixteen damaged copies keep the port, and with seventeen end A goes down 8 ns after the seventeenth RTR. With ab671c5's `link_transmit.v` end A goes down 16.2 to 16.4 us after the first copy. The refusing far end of review row R34 is now dropped at its seventeenth RTR:

| Seed | 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|
| drop after the oldest trigger last moved | 27.17 us | 27.84 us | 27.62 us | 23.36 us | 25.82 us |

It was 16.40 us at 7f68302. `make link-smoke-plants` catches 37 plants, among them the tries of ab671c5, RTRs counted without a rewind of the unmoved oldest trigger, and RTRs that restart the count without adding a try.

The bench's `r39-trigger-slot` check failed on seed 1 once the new phases moved the traffic. A waveform showed an acknowledgment that moved end B's next pointer one cycle before a slot start, after which the offer took four cycles to refill from the buffer, where the watch allowed two. The watch now allows the refill (977b4e1).

## Lock timeout

At ab671c5 the lock timer ran out 750 lane cycles after the last valid set, while three set intervals of 9, 10 and 9 slots take 770 cycles. A probed set followed by a set with a damaged second copy then lost a healthy lane's lock. At 0ba85b8 the timeout is 850 cycles, above three 10-slot intervals (825 cycles).

| Smoke phase (seeds 7, 11 and 23) | `LOCK_TIMEOUT` 750 | 850 |
|---|---|---|
| S1 probed, S2's second copy damaged, intervals 9-10-9, 10-9-9, 9-9-10, 10-10-10 | lock lost 753 cycles after S0 in all four | kept, S3 counts 770 (825) cycles after S0 |
| every set's second copy equal to its first | 753 cycles | 853 cycles (6.82 us) |

Hand runs of seeds 1 to 40 pass but for seed 32's slip checks. `make phy-mutants` catches 24 of 24, the 750-cycle timeout among them. The lane now takes up to 6.82 us of the 10 us in which a lost port must be dropped, and `noisy_dead_lane`, `lane_drop_resume`, `ordered_set_errors` and `code_error_runs` pass.

## FIFO ready

The SDRAM clock's worst path on 7f68302 seed 2 ran from the reset synchronizer shared by the trace unit's two FIFOs in the SDRAM domain, through `wr_ready = wr_side_rst_n & wr_room` of the reply FIFO, into the request take and the trace settings' enable, 10.18 ns with a 4.57 ns net across the die. At 0ba85b8 `wr_ready` is the room flag alone, cleared by the reset and set at the first write-clock edge after the release, so no synchronizer output reaches a handshake through logic in any FIFO. `make test-lib` checks that `wr_ready` and `rd_valid` are flip-flop outputs and fails on the old ready, and `gbe-reset-first-plants` plants a room flag reset to 1 in its place.

Nothing here was run with the far end's RTR or RSM damaged during the rounds.
