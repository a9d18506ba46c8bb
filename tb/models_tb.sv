// FT232H and SDRAM model checks
`timescale 1ps/1ps

module models_tb;

  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "none";

  // ------------------------------------------------------------------
  // SDRAM: a controller written out command by command
  // ------------------------------------------------------------------
  reg        clk = 1'b0;
  reg        pin_clk = 1'b0;
  reg        cke = 1'b0, cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  reg [1:0]  ba = 2'd0;
  reg [12:0] a = 13'd0;
  reg [3:0]  dqm = 4'hf;
  reg [31:0] dq_out = 32'd0;
  reg        dq_enable = 1'b1;
  wire [31:0] dq;
  assign dq = dq_enable ? dq_out : 32'hzzzzzzzz;

  // The pin clock runs 5 ns behind the clock of the command registers.
  always #5000 clk = ~clk;
  always @(clk) pin_clk <= #5000 clk;

  sdram_model memory (.clk(pin_clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba),
                      .a(a), .dqm(dqm), .dq(dq));

  localparam [2:0] NOP = 3'b111, ACTIVATE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                   REFRESH = 3'b001, MODE = 3'b000;

  // Put one command on the pins after a clock edge.
  task automatic command(input [2:0] code, input [1:0] bank, input [12:0] address);
    @(posedge clk);
    {ras_n, cas_n, we_n} <= code;
    cs_n <= 1'b0;
    ba <= bank;
    a <= address;
  endtask

  task automatic idle(input integer count);
    repeat (count) command(NOP, 2'd0, 13'd0);
  endtask

  reg [31:0] read_back [0:3];
  reg        sdram_done = 1'b0;

  initial begin : sdram_run
    integer i;
    idle(10);
    cke <= 1'b1;
    idle(plant == "power_up" ? 9000 : 10001);

    // power-up sequence
    command(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    command(REFRESH, 2'd0, 13'd0);
    idle(6);
    command(REFRESH, 2'd0, 13'd0);
    idle(6);
    command(MODE, 2'd0, plant == "burst_length" ? 13'h0023 : 13'h0022);
    idle(1);
    dqm <= 4'h0;

    // write four words
    command(ACTIVATE, 2'd1, 13'd7);
    idle(plant == "trcd" ? 0 : 1);
    command(WRITE, 2'd1, 13'd8);
    dq_out <= 32'h1000_0000;
    for (i = 1; i < 4; i = i + 1) begin
      command(NOP, 2'd0, 13'd0);
      dq_out <= 32'h1000_0000 + i;
    end
    idle(plant == "twr" ? 0 : 1);
    command(PRECHARGE, 2'd0, 13'h0400);
    idle(plant == "trp" ? 0 : 1);

    // read them back, or a column never written
    command(ACTIVATE, 2'd1, 13'd7);
    idle(1);
    command(READ, 2'd1, plant == "unwritten" ? 13'd12 : 13'd8);
    dq_enable <= 1'b0;
    idle(2);
    for (i = 0; i < 4; i = i + 1) begin
      command(NOP, 2'd0, 13'd0);
      read_back[i] = dq;
    end
    idle(1);
    dq_enable <= 1'b1;
    idle(1);
    command(PRECHARGE, 2'd0, 13'h0400);
    idle(2);
    for (i = 0; i < 4; i = i + 1)
      if (plant != "unwritten" && read_back[i] !== 32'h1000_0000 + i)
        $display("ERROR models_tb: word %0d read as %h", i, read_back[i]);

    // refresh on time, or once too late
    for (i = 0; i < 3; i = i + 1) begin
      idle(plant == "refresh" && i == 2 ? 800 : 700);
      command(REFRESH, 2'd0, 13'd0);
      idle(7);
    end
    $display("NOTE %0t models_tb: SDRAM sequence done", $time);
    sdram_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // FT232H: a host bridge written out cycle by cycle
  // ------------------------------------------------------------------
  wire      ft_clk;
  wire      rxf_n, txe_n;
  wire [7:0] data;
  reg       rd_n = 1'b1, wr_n = 1'b1, oe_n = 1'b1, siwu_n = 1'b1;
  reg [7:0] data_out = 8'd0;
  reg       data_enable = 1'b0;
  reg       start = 1'b0;
  assign data = data_enable ? data_out : 8'hzz;

  ft232h_model host (.start(start), .purge(1'b0), .host_reset(1'b0), .clkout(ft_clk), .data(data), .rxf_n(rxf_n),
                     .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n));

  // Strobes change at the clock edge, or 12 ns late for the setup plant.
  task automatic strobes(input r, input w, input o, input s);
    @(posedge ft_clk);
    if (plant == "ft_setup")
      #12000;
    {rd_n, wr_n, oe_n, siwu_n} <= {r, w, o, s};
  endtask

  initial begin : host_run
    integer i;
    reg [7:0] bytes [0:9];
    #1000000;
    start = 1'b1;

    // read the ten bytes of the request
    wait (rxf_n === 1'b0);
    strobes(1'b1, 1'b1, plant == "ft_oe" ? 1'b1 : 1'b0, 1'b1);
    for (i = 0; i < 10; i = i + 1) begin
      strobes(1'b0, 1'b1, plant == "ft_oe" ? 1'b1 : 1'b0, 1'b1);
      @(negedge ft_clk);
      bytes[i] = data;
    end
    strobes(1'b1, 1'b1, 1'b1, 1'b1);
    repeat (4) @(posedge ft_clk);

    // write them back as the reply, then send immediate
    for (i = 0; i < 10; i = i + 1) begin
      @(posedge ft_clk);
      data_enable <= 1'b1;
      data_out <= i == 1 ? 8'h00 : bytes[i];
      wr_n <= 1'b0;
      @(posedge ft_clk);
      wr_n <= 1'b1;
      if (plant == "ft_siwu" && i == 4)
        siwu_n <= 1'b0;
      else
        siwu_n <= 1'b1;
    end
    strobes(1'b1, 1'b1, 1'b1, plant == "ft_siwu" ? 1'b1 : 1'b0);
    strobes(1'b1, 1'b1, 1'b1, 1'b1);
    data_enable <= 1'b0;
    $display("NOTE %0t models_tb: FT232H sequence done", $time);
  end

  initial begin
    wait (sdram_done);
    #1000000;
    $finish;
  end

endmodule
