# Whole chip with the floorplan, 2026-12-20

These runs tried the floorplan of `flow/floorplan.py` on the whole chip with the heap placer and the legalization fix of `runs/pnr-legalize-2026-12-20.md` (attempt limit lifted, small control sets pinned). Only the lane regions alone legalized, and no floorplan run reached routing in the time available. The one routed run of this record is the same netlist and flow without the floorplan, which gives the figures below.

## Netlist and commands

HEAD did not synthesize while these runs were made: since 9ebb495 `rtl/core/link_layer.v` instantiates `link_plain_queue`, which no committed file defines (`ERROR: Module \link_plain_queue' referenced in module \link_layer' ... is not part of the design`). Every run therefore used the netlist of f10ecf5, whose sources equal those of 86e4aea, from a clean export of 86e4aea with the flow files (`flow/floorplan.py`, `flow/check_timing.py`, `flow/check_floorplan.py`, `mk/flow.mk`) of the commit named in each row. The netlist was synthesized once in `build/pnr-86e4aea-s2` and copied with its input hashes, so make did not redo synthesis.

```
git archive 86e4aea | tar -x -C build/pnr-<commit>-<run>
git archive <commit> flow/floorplan.py flow/check_timing.py flow/check_floorplan.py mk/flow.mk | tar -x -C build/pnr-<commit>-<run>
cd build/pnr-<commit>-<run> && nice -n 5 make pnr SEED=<n> PLACER=heap [FLOORPLAN=0]
```

The machine was shared, with a load between 13 and 89 on 15 cores, so the times below are long.

| Run | Flow commit | Seed | Floorplan | Result |
|---|---|---|---|---|
| 86e4aea s2 | 86e4aea | 2 | channel queues in the lane regions, logic sites 88% used, limit 10,000 | legalization stopped on `core.switch.downstream[4].busy_input.out_data_TRELLIS_FF_Q_9` |
| 60d6786 s1, s2 | 60d6786 | 1, 2 | as above, flip-flop sites 75%, limit lifted | first legalization pass not finished after 55 minutes, stopped |
| 521deb8 s1, s2 | 521deb8 | 1, 2 | channel queues left to the placer, logic 80%, flip-flops 68%, limit lifted | first legalization pass not finished after 70 minutes, stopped |
| 521deb8 limit s1 | 521deb8 | 1 | as above, limit 10,000 | legalization stopped on `core.switch.downstream[5].control_reply_input.out_data_TRELLIS_FF_Q_9` |
| 521deb8 static s1 | 521deb8 | 1 | as above, `--placer static` | in strict legalization of 78,996 cells for over an hour when this record was written |
| c335577 s1, s2 | c335577 | 1, 2 | as 521deb8 with `FLOORPLAN_FF_FILL=0.5` (core region 2,964 tiles), limit lifted | first legalization pass not finished after 35 minutes, stopped |
| 33fad27 s1, s2 | 33fad27 | 1, 2 | gigabit and lane regions only (`FLOORPLAN_GROUPS`), limit 10,000 | legalization stopped within 10 minutes, on `core.ethernet.transmitter.choose_arp_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_Q` (seed 1) and on a flip-flop of `core.ethernet.framer` (seed 2), both lone flip-flops in the gigabit region |
| 33fad27 lanes s1, s2 | 33fad27 | 1, 2 | lane regions only (`FLOORPLAN_GROUPS="lanes_left lanes_right"`), limit 10,000 | legalized: heap placer 901 s (seed 1) and 664 s (seed 2); seed 1 placed, routing running when this record was written |
| 60d6786 nofp s1 | 60d6786 | 1 | `FLOORPLAN=0`, limit lifted | placed (heap 560 s) and routed (router 5791 s) |

The floorplan itself was built as designed in every run. The regions of 521deb8 were:

```
floorplan: region gigabit: 420 tiles within columns 2-29, rows 2-16, TRELLIS_COMB 1869/3136, TRELLIS_FF 2089/3136
floorplan: region lanes_left: 3542 tiles within columns 2-47, rows 17-93, TRELLIS_COMB 20580/26128, TRELLIS_FF 12133/26128
floorplan: region lanes_right: 2960 tiles within columns 88-124, rows 14-93, TRELLIS_COMB 17342/21904, TRELLIS_FF 10156/21904
floorplan: region core: 2160 tiles within columns 48-87, rows 2-55, TRELLIS_COMB 9822/16000, TRELLIS_FF 10837/16000
floorplan: left to the placer: TRELLIS_COMB 21051/34027, TRELLIS_FF 20979/48425, TRELLIS_RAMW 1057/10231 free sites
floorplan: pinned 37 small control sets
```

Every failure with the limit kept is a lone flip-flop: twice in the crossbar's register stages in the core region, which holds more flip-flops than logic sites (10,837 against 9,822), and twice in the gigabit region, whose flip-flops run on three clocks (transmit, RXC and core clock) and so need tiles of their own clock in a region of 28 by 15 tiles. With the limit lifted the heap legalizer did not finish its first pass in more than an hour, against 6 to 9 minutes for the whole heap placement without regions. The likely reason, read from `placer_heap.cc` and not confirmed, is that the legalizer searches for a region's cell only within half the region's width of the position that spreading gave it, and widens its search ring over the whole device on every failure. The lane regions alone (left 3,570 tiles in columns 2 to 43, right 2,960 tiles in columns 88 to 124, logic sites 79% used) legalized on both seeds within nextpnr's limit, so the lane logic can be kept against its edges. The gigabit and core regions, whose flip-flops are mostly not packed with a LUT, could not be legalized in any setting tried, so the full floorplan is not yet usable with nextpnr 0.11.1 on this design. After these runs `mk/flow.mk` keeps the attempt limit when the floorplan is on, so `make pnr` with the default `FLOORPLAN=1` stops with the legalization error (about 15 minutes) rather than searching without end, and `make pnr FLOORPLAN=0` gives the routed result below.

Estimates after placement, seed 1 on both sides, so the same netlist and seed with and without the lane regions:

| Clock | Target | no floorplan | lane regions only |
|---|---|---|---|
| lane_clk[0] | 125 MHz | 86.17 | 80.69 |
| lane_clk[1] | 125 MHz | 90.46 | 73.08 |
| core_clk | 60 MHz | 54.97 | 52.61 |
| gbe_tx_clk | 125 MHz | 110.02 | 105.49 |
| RXC | 125 MHz | 111.31 | 101.50 |

The lane regions made every estimate worse on this seed. Keeping each side's logic in a 42- or 37-column strip at 79% logic use packs it densely, and the failing lane paths are inside one port's link layer, where density lengthens nets rather than shortening them. One seed and estimates only, so this is a sign, not a result.

## Routed run without the floorplan (f10ecf5 netlist, seed 1)

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 70,664 | 83,640 | 84% |
| TRELLIS_FF | 56,194 | 83,640 | 67% |
| TRELLIS_RAMW | 1,281 | 10,455 | 12% |
| DP16KD | 70 | 208 | 33% |

```
ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 103.72 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 96.39 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$gbe_tx_clk': 119.39 MHz (FAIL at 125.00 MHz)
```

| Clock | Target | c031c0c, heap seed 2 | f10ecf5, heap seed 1, no floorplan |
|---|---|---|---|
| lane_clk[0] | 125 MHz | 103.75 | 96.39 |
| lane_clk[1] | 125 MHz | 114.67 | 103.72 |
| core_clk | 60 MHz | 70.20 | 71.25 (meets) |
| gbe_tx_clk | 125 MHz | 154.49 | 119.39 |
| RXC | 125 MHz | 111.30 | 151.31 (meets) |
| lane_word_clk[1] | 125 MHz | 344.47 | 383.29 (meets) |

The two columns differ in netlist (f10ecf5 adds the PHY disparity change and later fixes to c031c0c) and seed, so they show the spread between runs more than the effect of any one change. The SDRAM, host and 90 degree clocks time no net in this netlist, and `flow/check_timing.py` lists the clocks it found: core_clk, gbe_tx_clk, lane_clk[0], lane_clk[1], lane_word_clk[1] and rgmii_rxc.

Hold: `flow/check_timing.py` found the routed critical-path section and no hold violation (`hold: 0 violations after routing`). `make test-hold` showed on the same nextpnr that a violation is printed when there is one, so this is a result, not a missing report.

Crossings: `flow/check_crossings.py` judged 33 groups, each listed and within its bound. The largest are the ARP fields from RXC to the transmit clock (5.73 ns of 8.0 ns) and the lock synchronizers of the right side into the core clock (4.13 ns of 16.6 ns).

## Worst paths

From `flow/report_paths.py` and the detailed report of the routed run:

| Clock | Path | Delay | Logic / routing | Span | Cause |
|---|---|---|---|---|---|
| lane_clk[0] | `ports[6].link.receive.eob_received` to `ports[6].link.transmit.wanted` | 10.37 ns | 2.56 / 7.82 ns, 12 steps | columns 34 to 59, rows 49 to 80 | the transmitter's channel choice is computed in the same cycle from the receiver's end-of-block event, the transmit queue's fetch and the load decision, eight LUT levels; one net of 2.03 ns crosses 31 rows |
| lane_clk[1] | `ports[7].link.flushing` to `ports[7].link.transmit.wanted` | 9.64 ns | 2.38 / 7.27 ns, 11 steps | columns 98 to 114, rows 3 to 28 | the same logic: flush, queue fetch, end-of-block and `tx_pkt_take` feed the choice through eight LUT levels |
| gbe_tx_clk | `ethernet.pause_crossing.gray_sync.stable` to `ethernet.transmitter.choose_arp` | 8.38 ns | 1.84 / 6.54 ns, 8 steps | columns 14 to 80 | the synchronized pause and settings outputs sit near the RGMII pins and the transmitter near column 78; one net of 2.95 ns crosses 64 columns |
| core_clk (meets) | `ports[0].boundary.transmit[0].stage.advance` to `ports[3].boundary.port_up` | 14.04 ns | 3.39 / 10.64 ns, 26 steps | columns 36 to 69 | a carry chain over the port-up flags of several ports' port-end stages |

![placement without the floorplan, f10ecf5 heap seed 1](pnr-2026-12-20-f10ecf5-heap1.png)

The picture shows the logic spread evenly over the device, as in the earlier runs.

## Not checked

No floorplan run was routed, and the lane-only runs had no timing estimate yet, so the floorplan's effect on timing is unknown, and `flow/check_floorplan.py` has run only on the adder of `make test-floorplan`. Only one seed was routed. The bitstream was not packed. HEAD's netlist, with the host bridge, trace unit and SDRAM controller wired in (12991c7), was not placed because it does not synthesize.
