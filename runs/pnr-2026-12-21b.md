# Whole chip: routing attempts, 2026-12-21 (second record)

The first record of this date (`runs/pnr-2026-12-21.md`) left the whole chip with every unit placed but not routed: at 84% of the logic cells neither router cleared the congestion of 8eba4dd. The runs below first gave router2 several cores and its congestion maps, then cut the logic cells in three steps and routed with both routers.

```
make pnr-seeds PNR_COMMIT=<commit> PNR_SEEDS="1 2 3" ROUTER=router2 PNR_THREADS=3   # 4 at 3cf4e7c
make pnr-seeds PNR_COMMIT=cb6f91a PNR_SEEDS="4 5" ROUTER=router2 PNR_THREADS=3 PNR_DENSITY=0.8
make -C build/export-e082687/src pnr SEED=3 ROUTER=router1 PNR_BUILD=.../seed3r1
make pnr-seeds PNR_COMMIT=7f857bf PNR_SEEDS="1 2 3" ROUTER=router1
python3 flow/congestion_map.py .../seed3/heatmap_congestion_by_coordinate_10.csv runs/pnr-2026-12-21-e082687-congestion.png
```

Every run is a clean export of its commit, placed by the heap placer with the small control sets pinned (`FLOORPLAN=sets`) and the legalizer's attempt limit lifted. The heap placement of a netlist and seed gave the same timing estimates in every run, so the router1 run on seed 3 of e082687 routes the placement whose router2 map is shown below (nextpnr's checksum also covers the router settings, so it differs between the two). The machine ran up to eight nextpnr jobs and the CI run at once.

## Netlists

| Commit | Change | Logic cells after packing | Flip-flops | CCU2C | LUT sites in synthesis |
|---|---|---|---|---|---|
| 3cf4e7c | as 8eba4dd, with the R46 fix | 71,355 (85%) | 53,507 | 4,880 | 65,733 |
| 3f1d41a | one shared register per broadcast fan-out (be56837), every SDRAM pin on the top edge (60bd0a5) | 68,725 (82%) | 48,654 | 4,873 | 63,107 |
| e082687 | adders and comparators of up to 10 bits mapped onto LUTs | 63,939 (76%) | 48,430 | 1,064 | 62,137 |
| 7f857bf | the link layer's short compares kept off its lane-clock paths (c6a3af5) | 65,333 (78%) | 49,470 | 1,064 | 63,531 |

The fan-out change removed 4,853 flip-flops and about 2,600 LUT4 of per-port copies of the same packet. The carry change removed more packed cells than the synthesis count shows, because nextpnr adds cells to bring each chain's carry in from the fabric and its result out: the packed design held 5,618 cells more than the synthesis count at 3f1d41a and 1,802 at e082687. Limits of 6 and 8 bits were tried on the link layer alone and gave no better lane clock (164.80, 166.94, 162.28 and 153.28, 162.28, 151.33 MHz against 166.42, 162.73, 158.96 MHz at 10 bits on seeds 1 to 3, hand runs on the source of e082687), and the lane PHY keeps 175.69 to 186.32 MHz out of context with the 10-bit limit (`doc/fpga.rst`). The look-ahead registers of c6a3af5 cost 1,394 cells back.

## Router2

| Netlist | Seed | Density | Overused wires by pass |
|---|---|---|---|
| 3cf4e7c | 1 | 0.9 | 111,433, 72,271, 52,431, 42,740, 39,038, 37,725, then 38,014 to 45,092 at pass 10 |
| 3f1d41a | 1 | 0.9 | 99,841 ... 22,088 at pass 8, then 22,168 to 25,094 at pass 12 |
| e082687 | 2 | 0.9 | 99,751 ... 17,231 at pass 9, then 17,693 to 19,362 at pass 12 |
| e082687 | 3 | 0.9 | 100,246 ... 14,814 at pass 10, then 14,939 to 17,582 at pass 14 |
| e082687 | 4 | 0.8 | 100,337 ... 15,885 at pass 9, then 16,024 to 16,627 at pass 12 |
| e082687 | 5 | 0.8 | 100,425 ... 17,921 at pass 10, then 18,915 at pass 11 |

Each run was stopped after its overuse had risen again for one to four passes. Fewer logic cells lowered the floor at which router2 turns, from about 38,000 overused wires at 85% to about 15,000 at 76%, but on no netlist did it fall further. A lower highest density for the heap placer (0.8 against 0.9) gave the same floor.

The congestion map of seed 3 of e082687 at its lowest pass puts the overuse in the upper middle of the die, columns 40 to 90 and rows 8 to 40 (sums over blocks of 8 by 8 tiles from `flow/congestion_map.py`):

```
rows   x32   x40   x48   x56   x64   x72   x80   x88
y8       378   308   327   306   355   402   185    52
y16      241   436   879   662   805   849   750   302
y24      165   725   835   796   674   575   558   463
y32      113   405   724   630   464   459   392   390
```

![router2 congestion, e082687 seed 3, pass 10](pnr-2026-12-21-e082687-congestion.png)

By net name the overuse of that pass falls on the link layers' own nets (27%), the port-boundary buses between the port ends and the crossbar and builder (`ports[p].link_rx_data`, `rx_data`, `tx_data`, `link_tx_data`, the crossbar's downstream queues and the builder's port queues, about 30%), the trace taps' packet inputs from every PHY (`trace_left.input_packet`, `trace_right.input_packet`, `phy_rx_packet`, 11%), and the crossbar's and builder's selection logic. A dump of the same placement (cell positions written by a nextpnr hook before routing) shows what sits there: of the 9,457 logic cells in columns 40 to 89 and rows 8 to 39 (74% of the sites), 50% belong to the crossbar, 28% to the builder, 10% to link layers and 8% to port-end stages. The crossbar and the builder sit between the SDRAM and Ethernet pins on the top edge, and every port's boundary buses and the trace inputs of both sides run to them.

## Router1

Router1 routed seed 3 of e082687, the placement of the router2 map above. It took 7,760 s after 525 s of heap placement and 699 s of detail placement. The count of arcs still to route fell from 303,591 to about 11,000 in 4,900 s, moved between 6,500 and 11,500 for about 2,500 s, and then reached zero within 300 s. This is the first routed whole chip with every unit in it.

```
Info: Max frequency for clock                '$glbnet$core_clk': 70.17 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$gbe_tx_clk': 139.80 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 152.16 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[0]': 93.85 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock      '$glbnet$sdram_clk_internal': 115.18 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock             '$glbnet$lane_clk[1]': 112.79 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock        '$glbnet$lane_word_clk[1]': 419.82 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clkout$TRELLIS_IO_IN': 156.99 MHz (PASS at 60.00 MHz)
hold: 0 violations after routing (nextpnr reports every same-clock path that violates hold)
```

| Clock | Target | Estimate after placement | Routed, e082687 seed 3 | Best routed before (c031c0c, without host, trace and SDRAM) |
|---|---|---|---|---|
| lane_clk[0] | 125 | 68.35 | 93.85 (fails) | 103.75 |
| lane_clk[1] | 125 | 88.22 | 112.79 (fails) | 114.67 |
| core_clk | 60 | 57.17 | 70.17 | 70.20 |
| gbe_tx_clk | 125 | 94.38 | 139.80 | 154.49 |
| rgmii_rxc | 125 | 99.01 | 152.16 | 111.30 (failed) |
| sdram_clk_internal | 100 | 84.05 | 115.18 | not in the netlist |
| ft_clkout (host) | 60 | 106.19 | 156.99 | not in the netlist |

Utilization: 63,939 of 83,640 logic cells (76%), 48,430 flip-flops (58%), 688 distributed-RAM write cells, 132 of 208 DP16KD. Routing raised the estimates by 23% to 54%, so the estimates of the router2 attempts say little about their routed figures.

Hold: `flow/check_timing.py` read the routed report and found no hold violation; `make test-hold` shows on the same nextpnr that a planted violation is reported. Crossings: `flow/check_crossings.py` first failed on seven groups that `flow/crossings.tsv` did not list, because no routed run had held the host bridge, the trace unit and the SDRAM controller, or the port drop request of R30: the host reset into the host FIFOs and back, the SDRAM reset into the trace FIFOs' reset synchronizers, and the drop toggle from the core into each link layer's lane side. They were judged as reset synchronizers and a toggle synchronizer and listed (486edf1), and all 50 groups are then within their bounds, the largest 4.76 ns against 16.6 ns (a PHY lock level into the core clock).

![placement, e082687 seed 3](pnr-2026-12-21-e082687-s3.png)

Worst paths (`flow/report_paths.py` and the detailed report):

| Clock | Path | Delay | Logic / routing | Span | Cause |
|---|---|---|---|---|---|
| lane_clk[0] | `ports[6].phy.slot.data` to `ports[6].link.channel[0].plain.shared.receive_queue.write` | 10.66 ns | 2.38 / 8.28 ns, 11 LUT levels | columns 47 to 48, rows 42 to 63 | the link receiver decodes the PHY's registered packet through eight LUT levels next to the PHY and three more at its receive queue 19 rows away. Neither unit alone times this path: out of context nextpnr leaves a unit's inputs and outputs untimed, so the PHY's output and the link layer's input logic were never seen together |
| lane_clk[1] | `ports[11].phy.slot.byte_late` to `ports[11].phy.slot.rx_error` | 8.87 ns | 1.84 / 7.03 ns, 8 LUT levels | columns 91 to 94, rows 47 to 85 | a path inside one PHY that goes through its lock logic and back. The lock logic sits at row 47, toward the core that reads its status, and the slot logic at row 85 near the lane pins, so two nets of 2.42 and 2.52 ns cross 38 rows |
| core_clk (meets) | `switch.busy_output.advance` to `switch.hung_reported` | 14.25 ns | 3.75 / 10.50 ns, 27 steps | columns 42 to 87 | the busy-release merge reads the busy input queues of several downstream ports (distributed RAM in columns 57 to 87) and feeds a carry chain into the hung-port report |


## Router1 on 7f857bf

The three seeds of 7f857bf (78% of the logic cells, the link layer's look-ahead registers added) were placed and routed with router1 side by side. Their estimates after placement were 65.25 to 74.61 MHz on lane_clk[0], 83.18 to 89.12 MHz on lane_clk[1], 58.08 to 61.65 MHz on the core clock, 99.62 to 104.80 MHz on the gigabit transmit clock, 98.41 to 106.88 MHz on the RGMII receive clock, 67.80 to 72.69 MHz on the SDRAM clock and 109.05 to 113.68 MHz on the host clock. Seed 2 routed after 9,622 s of router1 (538 s heap and 470 s detail placement) and seed 1 after 10,279 s. Seed 3 still had 8,768 arcs to route after 11,547 s, moving by a few hundred in 20 minutes, and was stopped.

| Clock | Target | 7f857bf seed 1 | 7f857bf seed 2 | e082687 seed 3 |
|---|---|---|---|---|
| lane_clk[0] | 125 | 90.71 (fails) | 93.80 (fails) | 93.85 (fails) |
| lane_clk[1] | 125 | 113.55 (fails) | 106.19 (fails) | 112.79 (fails) |
| core_clk | 60 | 72.41 | 74.19 | 70.17 |
| gbe_tx_clk | 125 | 143.08 | 152.11 | 139.80 |
| rgmii_rxc | 125 | 166.00 | 150.76 | 152.16 |
| sdram_clk_internal | 100 | 107.05 | 107.83 | 115.18 |
| ft_clkout (host) | 60 | 160.75 | 148.28 | 156.99 |

Hold: no violation on either seed. Crossings: the export's own table lacked the seven groups listed in 486edf1, so its `make pnr` failed on them; `flow/check_crossings.py` with the table of 486edf1 finds all 51 groups listed and within their bounds on both seeds. Both routed configurations pack (`ecppack --compress`, by hand, since this export predates 6e55f0f).

On both lane clocks of both seeds the worst path now runs from the PHY's packet register into the link receiver, to `ports[6].link.receive.arriving_match` (10.66 and 11.02 ns, 12 logic steps, over 15 to 20 rows) and to `ports[12].link.receive.arriving_data` (9.42 and 8.81 ns, 12 logic steps). Taking the link layer's own compares off its internal paths therefore did not move the lane clocks of the whole chip: the path that limits them crosses from the PHY into the link layer and is timed in neither unit alone. The core clock's worst path (13.48 ns) runs from the control fan-out's shared register through the register file into the host reset synchronizer, whose first flip-flop the floorplan script pins near the middle of the die.

## What limits the whole chip

With every unit in it the whole chip now routes at 76% and 78% of the logic cells, and five of its seven clocks meet on all three routed runs, with at least 17% of margin on the core clock, 12% on the gigabit transmit clock, 21% on the RGMII receive clock, 7% on the SDRAM clock and 147% on the host clock. The SDRAM clock meets because its pins are now on one edge (56 to 58 MHz estimated before the move, 115.18 MHz routed after). Both lane clocks fail, at best 93.85 MHz (25% short) and 113.55 MHz (9% short). Three causes limit them, in this order:

1. Routability. At 82% to 85% of the logic cells neither router finished, and at 76% only router1 did, after more than two hours. The overuse sits in the upper middle of the die, where the core units, every port's boundary buses and both trace taps' packet inputs meet. A denser netlist (the 78% of 7f857bf, above) routes more slowly again.
2. Paths between units that no out-of-context run times. On five of the six routed lane clocks the worst path runs from the PHY's packet register through the link receiver's decode, 11 or 12 LUT levels, and out of context nextpnr times neither the PHY's outputs nor the link layer's inputs.
3. Units spread over the die. A PHY's lock logic is pulled toward the core that reads its status, 38 rows from its slot logic, and each unit spreads over 20 to 40 rows at 76% use, so nets of 1.5 to 2.5 ns appear inside one port.

The changes these point to are a register between the PHY's receive packet and the link receiver's decode (and input and output registers in the out-of-context wrappers, so that such paths are timed), registered PHY status toward the core so that the lock logic stays with the slot logic, narrower port-boundary buses (the control channels need one packet per 13 core cycles, so the three receive channels of a port can share one bus), a trace port selection made at the ports so that only the chosen packet streams cross the die, and the DP16KD output register, on whose clock-to-output time the link layer, the gigabit port and the trace unit all end out of context.

The floorplan was not used: its regions still do not legalize in nextpnr 0.11.1 (`runs/pnr-floorplan-2026-12-20.md`), and two more runs of the lane regions alone on 3cf4e7c (seeds 4 and 5, attempt limit kept) stopped within 20 minutes on a lone flip-flop of a link receiver, `core.ports[10].link.receive.held_data_TRELLIS_FF_Q_9`.

## Not checked

- Three runs were routed, seed 3 of e082687 and seeds 1 and 2 of 7f857bf; seed 3 of 7f857bf was stopped with 8,768 arcs left after 11,547 s. The release requirement, every clock met on the committed seed and on one of three others, is not met.
- The bitstreams of the three routed runs were packed by hand (`ecppack --compress`, 1.66 to 1.68 MB); `make pnr` packs them since 6e55f0f, which no routed run has used yet.
- No simulation of the routed netlist, and no four-state run of it.
- The router2 runs were stopped once their overuse rose, and the router1 run of 3cf4e7c was not tried, so at 82% and 85% it is not known whether router1 would finish given more time.
- The out-of-context figures of the trace unit and the gigabit port were not measured again with the whole-chip synthesis.
- The units inside the congested region were counted on one placement only (seed 3 of e082687, from a pre-route hook that is not in the tree).
