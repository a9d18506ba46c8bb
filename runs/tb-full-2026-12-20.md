# Full-length pin-level cases

`make tb-full` runs every case of `tests/cases` marked `"length": "full"` through `tb/run_case.py`, two at a time. Each run below was made from an export of one commit (`git archive <commit>`) into `build/tbfull-<commit>`, so that no uncommitted file of the shared tree took part:

```
python3 tb/run_case.py --build build/tbfull-<commit>/run --jobs 2 --length full
```

The machine ran other work at the same time, at a load of about 23 to 30 on 15 cores. Wall times are those of that load.

## Rate check

The three rate cases give `"rate_check": true`. `hubref check` then takes the `gbe udp` lines that the PHY model writes at the end of every good frame at the RGMII pins, adds the UDP payload of every datagram after the first, and divides by the time from the first line to the last. It fails below 100 MB/s, and it fails when that time is under 2 ms or fewer than two datagrams arrive. `test_rate_check` shows it fail at 99.99 MB/s and on a short span, and two planted model faults (bound ignored, span not required) are caught.

The cases send their readout requests at a fixed spacing, so a passing figure shows that the hub carried that offered rate, with every datagram checked against the reference model, and not the highest rate it can carry.

| Case | Sub-event | Requests |
|---|---|---|
| `rate_twelve_ports_4k` | 12 x 4 KB, 6195 words, 34 datagrams | 6, one every 445 us (line time 417 us plus the 26 us fixed cost and 2 us of response of the rate chapter) |
| `rate_twelve_ports_8k` | 12 x 8 KB, 12387 words, 68 datagrams | 3, one every 860 us |
| `rate_twelve_ports_smallest` | 39 words (HDR and TRM from each port), one datagram | 700, one every 3.1 us, up to four outstanding |

## Run at ec26e94

Commit ec26e94 holds ETHERNET_CONTROL in the register space, but the gigabit port was still enabled from reset, and readout requests waited for the open sub-event. Started at 20:07 UTC, 2738 s for the six cases with the build.

| Case | Result | Checks | Simulated, us | Wall, s | Figure |
|---|---|---|---|---|---|
| `back_to_back_blocks_full` | PASS | 91 of 91 | 3431 | 1258 | 100 blocks from port 1 |
| `ethernet_backpressure_full` | PASS | 95 of 95 | 1232 | 751 | nothing lost or refused under 300 us of PAUSE |
| `rate_twelve_ports_4k` | PASS | 326 of 326 | 3132 | 1391 | 113.14 MB/s over 2629 us, 204 datagrams |
| `rate_twelve_ports_8k` | PASS | 287 of 287 | 2732 | 1052 | 117.05 MB/s over 2541 us, 204 datagrams |
| `subevent_over_66k` | PASS | 103 of 103 | 932 | 349 | 47 datagrams |
| `twelve_ports_8k` | PASS | 124 of 124 | 1332 | 423 | |

```
PASS rate 113.14 MB/s over 2629 us in 204 datagrams
PASS rate 117.05 MB/s over 2541 us in 204 datagrams
```

The reference model gives 113.15 and 117.06 MB/s for the same stimulus, so the hub's datagrams left within a few hundred nanoseconds of the model's.

## Run at 41234c4

Commit 41234c4 gates the gigabit port with ETHERNET_CONTROL, queues up to four readout requests and holds the reference model of the queued requests. At that commit the far ends still sent every readout transfer at its stimulus time. Started at 20:54 UTC, 2794 s for the eight cases with the build.

| Case | Result | Checks | Simulated, us | Wall, s | Figure |
|---|---|---|---|---|---|
| `back_to_back_blocks_full` | PASS | 91 of 91 | 3431 | 598 | |
| `ethernet_backpressure_full` | PASS | 95 of 95 | 1232 | 333 | |
| `rate_twelve_ports_4k` | PASS | 326 of 326 | 3132 | 789 | 113.14 MB/s over 2629 us |
| `rate_twelve_ports_8k` | PASS | 287 of 287 | 2732 | 656 | 117.05 MB/s over 2541 us |
| `rate_twelve_ports_smallest` | PASS | 1431 of 1431 | 2272 | 588 | 103.22 MB/s over 2167 us, 700 datagrams |
| `subevent_over_66k` | PASS | 103 of 103 | 932 | 232 | |
| `twelve_ports_8k` | PASS | 124 of 124 | 1332 | 328 | |
| `trace_capture_full` | FAIL | 88 of 89 | 5032 | 1302 | 792 of 1086 trace records read back |

```
PASS rate 103.22 MB/s over 2167 us in 700 datagrams
FAIL trace_capture_full: 1 testbench errors, first: ERROR ft232h: 270 reply bytes never sent to the host, no SIWU# after them
```

In `rate_twelve_ports_smallest` the datagrams came 3088 to 3288 ns apart, 3100 ns on average, which is the request spacing. `trace_capture_full` belongs to the trace capture and is not traced here.

The smallest-size case did not show the queued requests. Run with the RTL of 5f64f10, the commit before the queue was built, and the testbench and model of 41234c4, it also passed, at 103.22 MB/s. Each far end sent its transfer at the time the model gave it, whether or not the hub had forwarded the request by then, so the old hub's wait for the open sub-event cost nothing. Commit c115a85 therefore makes the far ends of the three rate cases hold each transfer until its request has arrived and the response time of 2 us has passed, and send the transfers in request order.

## Rate cases at d971ef8, far ends waiting for each request

From c115a85 the far ends of the rate cases send each readout transfer no sooner than 2 us after its request's TRM arrived and after their previous transfer left. Commit d971ef8 also has the per-channel drop rule and the hung-port drop in the link layer. Started at 21:43 UTC, 1644 s for the three cases with the build.

| Case | Result | Checks | Simulated, us | Wall, s | Figure |
|---|---|---|---|---|---|
| `rate_twelve_ports_4k` | PASS | 326 of 326 | 3132 | 1087 | 113.15 MB/s over 2629 us |
| `rate_twelve_ports_8k` | PASS | 287 of 287 | 2732 | 964 | 117.06 MB/s over 2540 us |
| `rate_twelve_ports_smallest` | PASS | 1431 of 1431 | 2272 | 666 | 103.21 MB/s over 2167 us, 700 datagrams |

The same smallest-size case with the RTL of 5f64f10, before the queued readout requests, fails as the rate chapter predicts for a hub that forwards one request at a time. Only 532 of the 700 sub-events left by the end of the run, and the rate check failed:

```
FAIL rate 76.56 MB/s over 2219 us in 532 datagrams: under 100 MB/s
```

| Case, smallest sub-event | RTL | UDP payload | Datagrams by 2240 us |
|---|---|---|---|
| far ends at fixed times | 5f64f10 (no queue) | 103.22 MB/s, passes | 700 |
| far ends at fixed times | 41234c4 (queue) | 103.22 MB/s, passes | 700 |
| far ends waiting for each request | 5f64f10 (no queue) | 76.56 MB/s, fails | 532 |
| far ends waiting for each request | d971ef8 (queue) | 103.21 MB/s, passes | 700 |

## What was not run or checked

- No case runs the downstream lanes at line rate while the upstream lanes carry readout at line rate (review row R17). `line_rate_both_directions` reaches 1.36 M packets/s on each downstream lane (see above). `trigger_burst_every_slot`, a short case, sends a trigger in every uplink slot for 12 us and misses the 1200 ns bound on 326 of 720 deliveries.
- The rate figures follow the request spacing that each case offers, so they show that the hub carried that rate, not its highest rate.
- `back_to_back_blocks_full`, `ethernet_backpressure_full`, `subevent_over_66k` and `twelve_ports_8k` were not run again after 41234c4.

## Both directions at once, fd1ffda

`line_rate_both_directions` ran alone on an export of fd1ffda into `build/r17`, with a shortened copy of it (330 us, window 150 to 300 us, not committed) beside it. Started at 22:29 UTC, 87 s for the build and 569 s for the case (2482 us simulated, 4.4 us/s), at a load of about 18 to 26.

| Check | Figure | Result |
|---|---|---|
| downstream slot use, every port, 200 to 2200 us | 2725 packets (1.36 M packets/s) against 8010 (4.04 M/s less EOB, ACK and edge slots) | FAIL on all 12 lanes, model 2725 |
| UDP payload at the RGMII pins | 119.62 MB/s over 2353 us, 193 datagrams (model 119.62) | PASS |
| gigabit line busy | 0.00% idle between the first and the last datagram | PASS |
| trigger latency | 2590 triggers, 31,080 deliveries, worst 832 ns | PASS |
| streams | every downstream stream and the UDP data as the model gives them | PASS |
| uplink readout replies (stream 0/1) | 5 of the 7 expected by 2430 us | FAIL |
| uplink slow-control replies (stream 0/2) | merged reply 0x5000 carries missing mask 0x1ffe, the model 0x003e | FAIL |

```
FAIL lane 1 1.36 M packets/s over 2000 us: 2725 packets, 8010 needed (model 2725)
PASS rate 119.62 MB/s over 2353 us in 193 datagrams
PASS line busy, 0.00% idle
FAIL stream 0/2: item 5 expected HDR f000000100005000 | TRM f00050008000003e, observed HDR f000000100005000 | TRM f000500080001ffe (16 expected, 15 observed, 1 alternatives)
31328 passed, 14 failed
```

The case is a miss. The downstream lanes carry a third of their slots, exactly what the reference model carries for the same stimulus, so the figure is set by the stimulus that the model accepts, not by a hub that drops traffic. The model refuses a request that would wait in the hub, the hub forwards one slow-control request at a time and keeps five busy-release merges, and every slow-control merge of this case ends at its 100 us time-out because the replies wait behind readout on the front ends' lanes. A trigger every 880 ns already costs each front end half of its own lane in busy-release packets.

Readout was not held back only through the block handshake. The far ends' `STATS` show RTRs from the hub on ports 2, 6, 8, 9, 11 and 12 (13 on port 8) and 5 to 39 packets replayed, with no slot error, and the hub's `LINKSTATS` count the same refusals (`refused=13`, `gaps=26` on port 8). Which channel's queue refused was not traced. Ports 1, 3, 4, 5, 7 and 10 were held by the ACK alone (28 blocks sent, 28 ACKs received on port 1). The last readout replies on the uplink came after the checked end, because the hub's sub-events left up to 130 us later than the model's by the end. The shortened copy matched the model on the lane counts (205 packets a lane) and on the UDP data, and failed on the same stream 0/1 tail.

The lane and line-busy checks were seen to fail and pass on changed observations of the shortened copy: 400 added packets on port 1 pass lane 1 at 4.03 M packets/s, and the last datagram moved 10 us later fails the line-busy check at 4.10% idle. Host slow-control traffic was not part of the case.


## Trace of the fd1ffda misses, and the reworked case at 20ac365

The four differences of the run above were traced on its build in `build/r17`. The full stimulus was run again with `+link_trace`, and a copy of the stimulus cut at 430 us ran on a private copy of `hub_tb` with probes on `readout_done`, the crossbar's status transfer and slow-control merge state, and the uplink link layer's block handshake. Three differences came from the reference model or the case. The refused packets come from the hub's own rules and are recorded as review row R38.

Readout status replies. The hub pulsed `readout_done` for readout 1 at 389.5 us and its status left for the uplink at 390.1 us, while the trailer of that sub-event left the line at 495.7 us. Between the builder and the line the hub holds about 1760 words (the builder's four block slots, the gigabit port's 512-word FIFO and its four datagram slots), and the model held 4096. The model therefore closed every sub-event and answered 102 to 157 us before the hub. The case had placed readouts 5 to 9 after the model's replies, so the hub held each of them behind four outstanding readouts (readout 5, sent at 300 us, reached port 1 at 389.9 us), and the status of readout 6 fell after the end. Commit 470f0ca gives the model the hub's 1760 words. Its first reply now comes at 393.6 us, and the generator refuses the fd1ffda case with `readout request 5 held by the open readouts`, which is what the hub did.

Merged slow-control replies. The crossbar takes the sources strictly in port order, and the model took any port whose reply had arrived. For request 0x5000 the reply of port 1 waited behind readout on its lane past the 100 us time-out, so the hub marked every port missing (0x1ffe), while the model had taken ports 6 to 12 (0x003e). With the model in port order (338f906) the same observation matches up to 0x6000 and differs at 0x7000, where the hub took ports 1 to 6 and 6 DATs of port 7 before the time-out and the model took none. Whether a reply beats the time-out depends on when each front end's readout is held back, which the model does not time to the slot, so the case was changed. The model also started the merge time-out at the request's TRM, while the crossbar opens the merge with the HDR (db69843).

Refused packets. The hub refused 46 packets on ports 2, 6, 8, 9, 11 and 12, each a slow-control HDR or DAT, and every one of its 46 RTRs had the mask 0x04 (channel 2 alone). No readout packet was refused, so readout was held back by the block handshake alone, and the paragraph above that says otherwise is wrong. The refused packets belong to the 34-packet replies of the addressed front end, which waited in the port's 16-entry slow-control receive queue while the merge took lower ports:

```
LINKTRACE 1302024001 8 refused header 0220
LINKTRACE 1302248001 8 gap header 0221
LINKTRACE 1302544001 8 RTR sent 15182004
```

Downstream load. The downstream lanes carry only what the uplink sends, and the old case sent one 32-write request every 150 us. Since 20ac365 the uplink sends requests of 500 writes to address 0x0200, which no node holds, back to back from 30 us. Each takes about 170 us to arrive, longer than the time-out, so every merge ends the same way (mask 0x1fff) in the hub and the model, and the next request follows at once. With the model of 470f0ca, before db69843, the merge was timed from the TRM and the endpoint's reply came in time, so the cut copy below failed stream 0/2 on the hub's 0x1fff against 0x1ffe. Readouts 5 to 9 follow the model's status replies by 10 us. The triggers stay at one in four slots, because at one in three the busy-release packets and the readout that the gigabit line needs would exceed a front end's lane.

The case ran on an export of 20ac365 into `build/r17trace` with a copy cut at 500 us (window 200 to 480 us, not committed) beside it:

```
python3 tb/run_case.py --build build/r17trace/run --jobs 2 --case line_rate_both_directions --case line_rate_both_directions_check
```

Started at 23:10 UTC, 87 s for the build and 644 s for the case (2482 us simulated, 3.9 us/s) at a load of about 15.

```
PASS lane 1 4.04 M packets/s over 2000 us
PASS rate 119.62 MB/s over 2353 us in 193 datagrams
PASS line busy, 0.00% idle
31342 passed, 0 failed
```

| Figure | fd1ffda, old case | 20ac365, reworked case |
|---|---|---|
| checks | 31,328 of 31,342 | 31,342 of 31,342 |
| packets on each downstream lane, 200 to 2200 us (bound 8010) | 2725 | 8087 to 8090 (model 8106) |
| slow-control request packets on port 1 in the window | 442 | 5806 |
| UDP payload | 119.62 MB/s | 119.62 MB/s |
| trigger deliveries, worst latency | 31,080, 832 ns | 31,080, 832 ns |
| refused packets and RTRs from the hub | 46, all on channel 2 | none |
| readout status replies by 2430 us | 5 of 6 | 5 of 5 |

The cut copy passed every check but the rate span (6366 of 6367, 1132 packets a lane against 1119), the same on fd1ffda and on 20ac365. Commit b1971b0, which changed the link layer, lies between the two, and the cut copy's observation did not change.

Not run or checked: the other full-length cases on the changed model. Of the 37 cases only `trigger_latency_readout_errors` changes a checked stream with the 1760 words, and it passes 141 of 141 on the fd1ffda build, but `make tb-short` was not run on the new model. The model still forwards a slow-control request only when its TRM has arrived, so its merged reply to a request that outlasts the time-out comes about 70 us after the hub's. The content is the same and the time is not checked. One PHY error that no case planted appeared on port 7 at 2387 us in the `+link_trace` run on fd1ffda (tap 31), without a gap or a replay, and was not traced.
