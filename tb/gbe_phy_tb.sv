// PHY model against the gigabit port
`timescale 1ps/1ps

module gbe_phy_tb;

  // clocks
  reg core_clk = 1'b0, tx_clk = 1'b0, tx_clk_90 = 1'b0;
  always #8333 core_clk = ~core_clk;
  always #4000 tx_clk = ~tx_clk;
  initial begin
    #2000;
    forever #4000 tx_clk_90 = ~tx_clk_90;
  end

  reg reset_n = 1'b0;
  initial #200000 reset_n = 1'b1;

  // event stream: 400 words (three datagrams), then 5 words flagged late
  reg         started = 1'b0;
  integer     subevent = 0;
  integer     word = 0;
  wire [31:0] event_seq = subevent == 0 ? 32'd7 : 32'd8;
  wire        event_late = subevent == 1;
  wire        event_valid = started && subevent < 2;
  wire        event_ready;
  wire [63:0] event_data = {event_seq[15:0], 16'hA5A5, word[31:0]};
  wire        event_last = word == (subevent == 0 ? 399 : 4);

  always @(posedge core_clk)
    if (event_valid && event_ready) begin
      $display("SENT %0d %016h", event_seq, event_data);
      if (event_last) begin
        subevent <= subevent + 1;
        word <= 0;
      end else
        word <= word + 1;
    end

  wire [3:0] txd_rise, txd_fall, rxd_rise, rxd_fall, txd, rxd;
  wire       tx_ctl_rise, tx_ctl_fall, rx_ctl_rise, rx_ctl_fall, tx_ctl, rx_ctl, txc, rxc;
  wire [31:0] frames_sent, pause_frames, fcs_errors, arp_replies;

  gbe_port port (
    .core_clk                (core_clk),
    .core_rst_n              (reset_n),
    .event_valid             (event_valid),
    .event_ready             (event_ready),
    .event_data              (event_data),
    .event_last              (event_last),
    .event_late              (event_late),
    .event_seq               (event_seq),
    .config_source_mac       (48'h02_00_00_00_00_01),
    .config_source_ip        (32'hC0A8_0102),
    .config_source_port      (16'd50000),
    .config_destination_mac  (48'h02_00_00_00_00_02),
    .config_destination_ip   (32'hC0A8_0101),
    .config_destination_port (16'd50000),
    .config_enable           (1'b1),
    .status_frames_sent      (frames_sent),
    .status_pause_frames     (pause_frames),
    .status_fcs_errors       (fcs_errors),
    .status_arp_replies      (arp_replies),
    .gbe_tx_clk              (tx_clk),
    .gbe_tx_rst_n            (reset_n),
    .rgmii_txd_rise          (txd_rise),
    .rgmii_txd_fall          (txd_fall),
    .rgmii_tx_ctl_rise       (tx_ctl_rise),
    .rgmii_tx_ctl_fall       (tx_ctl_fall),
    .gbe_rx_clk              (rxc),
    .gbe_rx_rst_n            (reset_n),
    .rgmii_rxd_rise          (rxd_rise),
    .rgmii_rxd_fall          (rxd_fall),
    .rgmii_rx_ctl_rise       (rx_ctl_rise),
    .rgmii_rx_ctl_fall       (rx_ctl_fall)
  );

  // I/O cells as in hub_top
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : cells
      ODDRX1F out (.SCLK(tx_clk), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(txd[i]));
      IDDRX1F in (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
    end
  endgenerate
  ODDRX1F control_out (.SCLK(tx_clk), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(tx_ctl));
  ODDRX1F clock_out (.SCLK(tx_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));
  IDDRX1F control_in (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  // Give the PHY model its scenario start at time 0
  if (1) begin : hub_tb
    wire start = 1'b1;
  end

  rgmii_phy #(.ARP_AT_NS(6000)) phy (.txc(txc), .txd(txd), .tx_ctl(tx_ctl), .tx_reset(1'b0), .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl));

  initial begin
    #5000000;
    @(posedge core_clk);
    started <= 1'b1;
    #110000000;
    $display("STATUS frames_sent=%0d pause_frames=%0d fcs_errors=%0d arp_replies=%0d", frames_sent, pause_frames, fcs_errors, arp_replies);
    $finish;
  end

endmodule
