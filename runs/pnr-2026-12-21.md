# Whole chip with every unit, 2026-12-21

These runs place the whole chip with every unit in it: the thirteen lane PHYs and link layers, the crossbar with its port ends, the builder, the endpoint, the gigabit port, the host bridge, both trace taps, the trace unit and its SDRAM controller. Two netlists were used. 6b5b0d9 is the first netlist with every unit, from the previous record. 6a08ab4 adds the day's out-of-context work on every lane-clock unit: the link transmitter's choice a cycle ahead and the receive side's shared reset pair and direct block RAM reads (`runs/link-ooc-2026-12-21.md`), the PHY's look-ahead flags (`runs/phy-ooc-2026-12-21.md`), the trace taps and SDRAM writer (`runs/trace-ooc-2026-12-21.md`) and the gigabit port (`runs/gbe-ooc-2026-12-21.md`).

```
make pnr-seeds PNR_COMMIT=6a08ab4 PNR_SEEDS="1 2" PLACER=static
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer heap --seed n --pre-place flow/floorplan.py   # FLOORPLAN_REGIONS=0
nextpnr-ecp5 ... --placer heap --placer-heap-cell-placement-timeout 0 ...
```

## Netlists

| | 6b5b0d9 | 6a08ab4 | 6a08ab4, sync resets in logic |
|---|---|---|---|
| LUTs (synthesis, carry as two, RAM as four) | 65,372 (78.2%) | 63,463 (75.9%) | 65,398 (78.2%) |
| Flip-flops | 56,722 | 53,594 | 53,594 |
| Flip-flops not packed with a LUT | 29,525 | 26,209 | 24,918 |
| LSR nets on lane_clk[0] and [1] | 59 and 53 | 129 and 107 | 13 and 12 |
| Clock and LSR sets after packing | | 306 | 90 |
| TRELLIS_COMB after packing | 71,190 (85%) | 69,029 (82%) | |

The counts come from `flow/control_sets.py` on the synthesized netlist and from the floorplan script's summary after packing. The day's changes removed 3,128 flip-flops and about 1,900 LUTs, mostly in the link layer, but the LSR nets of the lane clocks doubled. yosys maps every synchronous reset or set onto the flip-flop's LSR input, and an ECP5 tile's eight flip-flops must share one LSR net and one reset mode, so each distinct synchronous clear (a flush, a state entry, a start of count) is a control set of its own. At 6a08ab4, 2,304 flip-flops on 216 such nets make up most of the 306 sets. The third column keeps the synchronous resets in logic (yosys `dfflegalize` without the `$_SDFF_` cells, run by hand on a copy of `flow/synth.tcl`), which costs 1,935 LUTs and leaves 90 sets.

## Placement

| Netlist | Placer and setting | Seeds | Result |
|---|---|---|---|
| 6b5b0d9 | static | 1, 2 | placed in 794 s and 784 s |
| 6a08ab4 | static | 1, 2 | placed in 623 s and 408 s |
| 9432dff (day's PHY, gigabit and trace changes, transmitter before its last change) | heap, no attempt limit | 1, 2 | first legalization pass not finished after 45 minutes, stopped |
| 9432dff, sync resets in logic | heap, no attempt limit | 1, 2 | first pass not finished after 30 minutes, stopped |
| 6a08ab4 | heap, limit 10,000, small control sets pinned | 1, 2 | stopped on `core.ports[12].boundary.transmit_data_TRELLIS_FF_Q_105` and `_Q_110` |
| 6a08ab4 | as above with `--placer-heap-beta 0.85` | 1 | stopped on the same cell |
| 6a08ab4, sync resets in logic | heap, limit 10,000, small control sets pinned | 1, 2 | stopped on `core.ports[0].link.receive.eob_fields_TRELLIS_FF_Q_5` and `core.ports[10].boundary.transmit_data_TRELLIS_FF_Q_168` |
| 6a08ab4, sync resets in logic | heap, no attempt limit, small control sets pinned | 1, 2 | placed: heap 1,538 s and 1,097 s (first pass 384 s on seed 2, then about 35 to 70 s a pass), detail placement 629 s and 919 s |
| 8eba4dd (R39 fix, the flow of this record: `make pnr-seeds`, `FLOORPLAN=sets`) | heap, no attempt limit, 35 small control sets pinned | 1, 2, 3 | placed: heap 1,206, 1,365 and 1,166 s, detail placement 750, 750 and 700 s |

Every heap failure with the attempt limit is a lone flip-flop with a clock enable of its own: the port end's transmit register, which loads a crossbar output while empty, and the link receiver's block-end fields. The heap legalizer places the largest clusters first and searches for each lone flip-flop only among tiles whose flip-flops share its clock and LSR and slices whose partner shares its clock enable, and with 82% to 84% of the logic cells used 10,000 tries are not enough. Cutting the control sets from 306 to 90 moved that failure to other cells of the same kind, but it is what let the legalizer finish without the limit: the same setting had not finished its first pass in 30 to 73 minutes on every earlier netlist, and with 90 sets it finished it in 6 to 7 minutes and the whole heap placement in 18 to 26 minutes on all five seeds tried. The flow now keeps synchronous resets in logic (`flow/synth.tcl`) and pins the small sets by default (`FLOORPLAN=sets` in `mk/flow.mk`), and 8eba4dd is the first commit placed that way from a clean export.

Estimates after placement (MHz):

| Clock | Target | 6b5b0d9 static s1 | s2 | 6a08ab4 static s1 | s2 | 6a08ab4 logic resets, heap s1 | s2 | 8eba4dd heap s1 | s2 | s3 |
|---|---|---|---|---|---|---|---|---|---|---|
| lane_clk[0] | 125 | 63.13 | 65.43 | 65.07 | 70.86 | 68.06 | 66.65 | 56.40 | 63.01 | 73.99 |
| lane_clk[1] | 125 | 63.98 | 79.88 | 76.88 | 80.80 | 75.06 | 78.33 | 73.35 | 76.12 | 79.49 |
| core_clk | 60 | 40.47 | 39.98 | 52.78 | 50.17 | 51.14 | 53.50 | 50.80 | 46.95 | 50.32 |
| gbe_tx_clk | 125 | 120.09 | 102.80 | 134.73 | 133.17 | 100.24 | 100.87 | 94.93 | 93.83 | 96.64 |
| rgmii_rxc | 125 | 140.37 | 149.10 | 187.76 | 201.86 | 100.24 | 100.24 | 101.50 | 101.50 | 111.31 |
| sdram_clk_internal | 100 | 65.07 | 72.04 | 74.02 | 74.71 | 59.76 | 58.89 | 57.02 | 56.22 | 57.42 |
| ft_clkout (host) | 60 | 125.75 | 98.79 | 123.82 | 116.66 | 104.81 | 107.60 | 100.87 | 107.61 | 101.50 |

At f10ecf5 routing raised the heap placer's estimates by 12% on the lane clocks and 29% on the core clock, so these estimates bound the routed figures only loosely. Every lane estimate lies far below 125 MHz.

After packing, 8eba4dd uses TRELLIS_COMB 71,068 of 83,640 (84%), TRELLIS_FF 53,429 (63%), RAMW 1,376 LUT sites and 132 DP16KD. Synthesis reports 65,498 LUTs (78.3%) and 53,581 flip-flops.

## Routing

The 6b5b0d9 placements did not route. With router1, seed 2 still had 75,512 of 329,316 arcs to route after 7,920 s, and the count fell by about 1,300 arcs in the last 17 minutes, so the run was stopped. Router2 on the seed 1 placement (same placement, the static placer is deterministic per seed) raised its overused wires from 36,987 at iteration 8 to 49,286 at iteration 14 and was stopped. The static placement is congested at this density.

The 6a08ab4 static placements fared no better with router1: after 3,130 s (seed 1) and 4,052 s (seed 2) 188,578 and 175,203 arcs were still unrouted, and both were stopped to free the machine for the heap placements. The static placer does not give this design a routable placement in the time available.

The heap placements routed no faster with router1. About 330,000 arcs had to be routed per seed. When the runs were stopped to free the machine, 182,297 and 168,336 arcs were left on the two 6a08ab4 seeds after about 3,700 s of routing, and 190,925, 212,993 and 214,510 on the three 8eba4dd seeds after about 2,900 s, with the count falling by about 1,200 arcs a minute and slowing. At that rate no seed would have finished in under two more hours, and none of these placements has a routed figure.

Router2 with 12 threads was then tried on the same netlist and seed (heap placement again, 1,037 s, with the same estimates as seed 3 above, so the placement is repeatable). Its overused wires fell from 110,920 after the first iteration to 72,062, 52,659, 44,303, 40,714 and 39,212 after the sixth, about a minute an iteration, and then flattened, as on the static placement of 6b5b0d9. It was stopped after the sixth iteration. At 84% of the logic cells in use the placements of this netlist are congested beyond what either router clears in the time available, so routability, not the legalizer, is now the first limit of the whole chip, and the next attempt has to use fewer logic cells or spread the congested regions.

![placement of 8eba4dd, heap seed 3](pnr-2026-12-21-8eba4dd.png)

The picture shows every logic tile in use, as in the earlier runs, with no region of the device left for any one unit.
