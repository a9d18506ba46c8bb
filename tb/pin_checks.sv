// Idle pin checks
`timescale 1ps/1ps

module pin_checks (
  input wire        reset_n,
  input wire        sdram_clk,
  input wire        sdram_cke,
  input wire        sdram_cs_n,
  input wire        sdram_ras_n,
  input wire        sdram_cas_n,
  input wire        sdram_we_n,
  input wire [1:0]  sdram_ba,
  input wire [12:0] sdram_a,
  input wire [3:0]  sdram_dqm,
  input wire [31:0] sdram_dq,
  input wire        ft_rd_n,
  input wire        ft_wr_n,
  input wire        ft_oe_n,
  input wire        ft_siwu_n,
  input wire [7:0]  ft_data,
  input wire        mdc,
  input wire        mdio,
  input wire        phy_reset_n,
  input wire        rgmii_txc,
  input wire [3:0]  rgmii_txd,
  input wire        rgmii_tx_ctl,
  input wire [12:0] lane_tx
);

  integer failures = 0;
  integer checks = 0;
  parameter integer SETTLE_NS = 5000;

  task automatic pin_error(input string text);
    failures = failures + 1;
    if (failures <= 20)
      $display("ERROR %0t pins: %0s", $time, text);
  endtask

  // Sample every 10 ns once the outputs had time to settle after reset.
  initial begin : watch
    wait (reset_n === 1'b1);
    #(SETTLE_NS * 64'd1000);
    forever begin
      checks = checks + 1;

      // no unknown control output
      if ($isunknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}))
        pin_error("unknown level on an SDRAM output");
      if ($isunknown({ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n}))
        pin_error("unknown level on an FT232H output");
      if ($isunknown({mdc, phy_reset_n, rgmii_txc, rgmii_txd, rgmii_tx_ctl}))
        pin_error("unknown level on an Ethernet output");
      if ($isunknown(lane_tx))
        pin_error("unknown level on a lane output");

      // SDRAM idle: clock disabled, deselected or NOP
      if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
        pin_error("SDRAM command issued while the memory is idle");

      // FIFO bridge idle with no host traffic
      if ({ft_rd_n, ft_wr_n, ft_oe_n} !== 3'b111)
        pin_error("FT232H strobe active with no host traffic");

`ifndef VERILATOR
      // released buses, seen only by a four-state simulator
      if (sdram_dq !== 32'hzzzzzzzz)
        pin_error("SDRAM DQ driven while the memory is idle");
      if (ft_data !== 8'hzz && ft_oe_n === 1'b1)
        pin_error("FT232H data driven by the hub");
      if (mdio !== 1'b1)
        pin_error("MDIO not released to its pull-up");
`endif
      #10000;
    end
  end

  final $display("STATS pins checks=%0d failures=%0d", checks, failures);

endmodule
