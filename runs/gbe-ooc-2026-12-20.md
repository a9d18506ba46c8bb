# gbe_port out of context, 2026-12-20

`make gbe-ooc`: yosys `synth_ecp5 -nowidelut` of `gbe_port` with the FPGA library cells, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context`, with `gbe_tx_clk` and `gbe_rx_clk` constrained to 167 MHz and `core_clk` to 80 MHz.

The first run missed both GbE clocks. In the transmit clock the block RAM read data of the bridge FIFO (4.26 ns clock to output, no output register) went through the framer's tag decode back into the FIFO's read handshake. In the receive clock the end-of-frame checks (CRC residue, length, header compares) fed the enables of the captured ARP and PAUSE fields in the same cycle. The fixes, one per run, were: a register between the FIFO and the framer, the receive checks registered one cycle after the frame ends, the per-frame header fields latched at the frame start, header and ARP reply bytes presented from registers loaded one byte ahead, the MAC's start decision registered before it reaches the sources, the framer's slot-room flag kept in a register, the frame-buffer read data caught in its own register and read one cycle after each word boundary, and the IPv4 checksum summed with one adder per pipeline stage.

| Run (seed 1) | gbe_tx_clk | gbe_rx_clk | core_clk | Worst path |
|---|---|---|---|---|
| first | 89.77 MHz FAIL | 156.01 MHz FAIL | pass | FIFO RAM data to FIFO read enable |
| FIFO register, receive checks staged | 130.58 MHz FAIL | 204 MHz | pass | slot length adder into header multiplexer |
| header fields latched, ARP select | 128.50 MHz FAIL | pass | pass | start decision into frame-buffer read enable |
| registered start, registered header bytes | 157.43 MHz FAIL | pass | pass | slot room into FIFO read |
| slot room registered, RAM data registered | 159.41 MHz FAIL | pass | pass | start pulse into reply byte select |
| select without the start pulse | 153.07 MHz FAIL | pass | pass | five-operand checksum adder |
| checksum pipeline | 171.35 MHz | 226.04 MHz | 229.52 MHz | start into frame-buffer read enable |
| read one cycle after the boundary (committed) | 169.23 MHz | 184.74 MHz | 212.18 MHz | FIFO RAM data to its output register |

Final figures from the committed RTL:

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          TRELLIS_FF:    2210/  83640     2%
Info: 	        TRELLIS_COMB:    2033/  83640     2%
Info: Max frequency for clock   'core_clk': 212.18 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'gbe_rx_clk': 184.74 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'gbe_tx_clk': 169.23 MHz (PASS at 167.00 MHz)
```

Yosys counts 1399 LUT4 and 246 CCU2C. The budget is 3,000 LUTs and 8 block RAMs, and the port uses 2,033 logic cells (TRELLIS_COMB, carry halves included) and 6 DP16KD.

| Seed | gbe_tx_clk | gbe_rx_clk | core_clk |
|---|---|---|---|
| 1 | 169.23 MHz | 184.74 MHz | 212.18 MHz |
| 2 | 172.53 MHz | 247.77 MHz | 227.69 MHz |
| 3 | 168.29 MHz | 201.86 MHz | 218.96 MHz |
| 4 | 167.70 MHz | 189.04 MHz | 227.27 MHz |

The longest cross-domain paths, which nextpnr reports without a constraint, are 5.11 ns from `gbe_rx_clk` to `gbe_tx_clk` (the ARP fields, sampled without a synchronizer) and 1.37 ns from `core_clk` to `gbe_tx_clk` (the configuration snapshot). Both are well inside the 16 ns that the guide allows these unsynchronized fields.

Every seed meets its targets, but `gbe_tx_clk` has under 2% margin. Its worst path is now the block RAM output of the bridge FIFO into the register that follows it (4.10 ns of the 5.91 ns is the RAM's clock to output), which only an output register in the library's block RAM mapping would shorten. No constraint bounds the cross-domain paths in this run, and hold was not checked separately from nextpnr's own router checks. The unit was not placed together with the rest of the design.
