# Slow-control broadcast time with the hold and the full-buffer merge, 2026-12-22

```
make broadcast-times
make broadcast-times BROADCAST_SIZES="20 62" BROADCAST_DESIGN=<worktree of ecb6deb>
```

4f8a202 holds a far end's slow-control packets while its receive region is three quarters full and lets the slow-control merge take any waiting source once its 512-word buffer is full. The measurement of `runs/broadcast-time-2026-12-22.md` used cases that were never committed. It is now the target `make broadcast-times`, whose full-length cases come from `tests/cases/generators/slow_control_broadcast_times.py`: the uplink sets SLOW_CONTROL_TIMEOUT (1000 us, 5000 us for 300 and 400 accesses), then reads HUB_ID n times at 0xFFFF, and every front end sends HDR, n DATs and TRM as fixed packets exactly 2.00 us after the request's TRM reached it, without cable delay. Each case passes against the reference model, and the target fails on a failed case, a missing time or an answer that is not 2.00 us.

| n | request | port 1's reply | port 1's TRM to port 12's TRM | to the merged HDR | total | ecb6deb |
|---|---|---|---|---|---|---|
| 20 | 5.89 us | 5.09 us | 0.01 us | 12.71 us | 25.69 us | 25.69 us |
| 62 | 16.23 us | 15.43 us | 0.01 us | 29.64 us | 63.31 us | 69.47 us |
| 84 | 21.73 us | 20.93 us | 0.01 us | 35.37 us | 80.03 us | 92.57 us (earlier record) |
| 150 | 38.01 us | 37.21 us | 0.01 us | 49.66 us | 126.89 us | 161.43 us (earlier record) |
| 300 | 75.19 us | 74.39 us | 77.23 us | 1.04 us | 229.85 us | not run |
| 400 | 100.05 us | 99.25 us | 80.97 us | 1.04 us | 283.31 us | not run |

While 13 x n stays within 512 (n up to 39) the buffer never fills and the link chapter's formula, (n + 2) x 1.045 us + 2.7 us, holds (20, 30 and 39 within 0.17 us; 30 and 39 from scratch runs not kept). Above that, the merge takes the waiting replies at 50 ns a packet until the buffer is full and then alternates between two sources, 25 ns a packet, which a trace of the merge's takes in a scratch copy of the testbench showed. From about 250 accesses on, port 12's reply waits in its far end (held) until the merge reaches it and then crosses the lane, so port 12's TRM comes 77 to 81 us after port 1's and ends the reply. No formula fits that regime within two slots, so the link chapter gives the measured table.

The host case `slow_control_broadcast_400_host` (400 accesses, answers 0.3 to 2 us after the TRM) wrote the merged HDR 279.6 us after the host sent the request, and on ecb6deb its merged TRM reached the host only at 1111 us, with 25 to 286 packets refused per port.

Not checked: cable delay, answers at other times than 2.00 us (a trial with answers 0.22 us earlier gave 282.43 us for 400 accesses), and a merge with fewer ports than twelve.
