// Hub pin-level testbench
`timescale 1ps/1ps

module hub_tb;

  // reference clock and power-on reset
  reg ref_clk = 1'b0;
  always #4000 ref_clk = ~ref_clk;

  reg reset_n = 1'b0;
  initial #500000 reset_n = 1'b1;

  wire [12:0] lane_rx;
  wire [12:0] lane_tx;
  wire        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [3:0]  rgmii_txd, rgmii_rxd;
  wire        mdc, mdio, phy_reset_n;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [31:0] sdram_dq;
  wire [3:0]  sdram_dqm;
  wire [7:0]  ft_data;
  wire        ft_clkout, ft_rxf_n, ft_txe_n;
  wire        ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n;

  pullup (mdio);

  hub_top dut (
    .ref_clk_p    (ref_clk),
    .reset_n      (reset_n),
    .lane_rx_p    (lane_rx),
    .lane_tx_p    (lane_tx),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dq     (sdram_dq),
    .sdram_dqm    (sdram_dqm),
    .ft_clkout    (ft_clkout),
    .ft_data      (ft_data),
    .ft_rxf_n     (ft_rxf_n),
    .ft_txe_n     (ft_txe_n),
    .ft_rd_n      (ft_rd_n),
    .ft_wr_n      (ft_wr_n),
    .ft_oe_n      (ft_oe_n),
    .ft_siwu_n    (ft_siwu_n)
  );

  // scenario start and domain resets
  reg         start = 1'b0;
  wire [12:0] far_link_up;
  reg   [6:0] reset_held = 7'd0;

  // cable delay of each port, the same each way, from the stimulus
  integer cable_ns [0:12];

  // Each far end gets its own phase, drift span and session number.
  genvar port;
  generate
    for (port = 0; port < 13; port = port + 1) begin : far
      wire far_tx, far_rx, cable_to_hub, cable_to_far;

      far_end #(
        .PORT            (port),
        .PHASE_PS        ((port * 1237 + 300) % 8000),
        .DRIFT_PS_PER_MS (1000),
        .DRIFT_SPAN_PS   (3000 + port * 150),
        .SESSION         (16 + port * 11),
        .RTR_REPEAT_NS   (4096),
        .ACK_TIMEOUT_NS  (4096)
      ) lane (
        .ref_clk (ref_clk),
        .start   (start),
        .rx      (far_rx),
        .tx      (far_tx)
      );
      assign far_link_up[port] = lane.link_up;

      // A port without a cable is wired straight through, so its timing stays exactly as before.
      lane_cable #(.PORT(port)) to_hub (.in(far_tx), .delay_ns(cable_ns[port]), .out(cable_to_hub));
      lane_cable #(.PORT(port)) to_far (.in(lane_tx[port]), .delay_ns(cable_ns[port]), .out(cable_to_far));
      assign lane_rx[port] = cable_ns[port] == 0 ? far_tx : cable_to_hub;
      assign far_rx = cable_ns[port] == 0 ? lane_tx[port] : cable_to_far;
    end
  endgenerate

  rgmii_phy phy (
    .txc      (rgmii_txc),
    .txd      (rgmii_txd),
    .tx_ctl   (rgmii_tx_ctl),
    .tx_reset (reset_held[3]),
    .rxc      (rgmii_rxc),
    .rxd      (rgmii_rxd),
    .rx_ctl   (rgmii_rx_ctl)
  );

  // The host purges the FT232H when it resets the host domain.
  ft232h_model host (
    .start      (start),
    .purge      (reset_held[6]),
    .host_reset (reset_held[6] || reset_n !== 1'b1),
    .clkout     (ft_clkout),
    .data       (ft_data),
    .rxf_n      (ft_rxf_n),
    .txe_n      (ft_txe_n),
    .rd_n       (ft_rd_n),
    .wr_n       (ft_wr_n),
    .oe_n       (ft_oe_n),
    .siwu_n     (ft_siwu_n)
  );

  sdram_model memory (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // The SDRAM and FT232H models check their own pins, so the idle checks get idle levels.
  pin_checks checks (
    .reset_n      (reset_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (1'b0),
    .sdram_cs_n   (1'b1),
    .sdram_ras_n  (1'b1),
    .sdram_cas_n  (1'b1),
    .sdram_we_n   (1'b1),
    .sdram_ba     (2'b00),
    .sdram_a      (13'd0),
    .sdram_dqm    (4'b1111),
    .sdram_dq     (32'hzzzzzzzz),
    .ft_rd_n      (1'b1),
    .ft_wr_n      (1'b1),
    .ft_oe_n      (1'b1),
    .ft_siwu_n    (1'b1),
    .ft_data      (8'hzz),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .lane_tx      (lane_tx)
  );

  // ------------------------------------------------------------------
  // Link state as the hub sees it
  // ------------------------------------------------------------------
  reg [12:0] port_up_seen = 13'd0;

  always @(posedge dut.core_clk) begin : link_watch
    integer p;
    for (p = 0; p < 13; p = p + 1)
      if (dut.core.port_up[p] !== port_up_seen[p] && !$isunknown(dut.core.port_up[p])) begin
        port_up_seen[p] = dut.core.port_up[p];
        $display("OBS %0d %0d link %0s", $time / 1000, p, port_up_seen[p] ? "up" : "down");
      end
  end

  // ------------------------------------------------------------------
  // Hub link events, counted per port for diagnosis
  // ------------------------------------------------------------------
  reg link_trace = 1'b0;
  initial link_trace = $test$plusargs("link_trace");

  generate
    for (port = 0; port < 13; port = port + 1) begin : link_monitor
      integer rx_errors = 0, gaps = 0, refused = 0, rtr_sent = 0, rsm_sent = 0, rsm_received = 0, timeouts = 0;

      always @(posedge dut.core.ports[port].link.lane_clk) begin
        if (dut.core.ports[port].rx_error && dut.core.ports[port].rx_locked) begin
          rx_errors = rx_errors + 1;
          if (link_trace)
            $display("LINKTRACE %0t %0d rx_error tap %0d", $time, port, dut.core.ports[port].rx_tap);
        end
        if (dut.core.ports[port].link.receive.packet_valid && dut.core.ports[port].link.receive.in_front
            && dut.core.ports[port].link.receive.arrive) begin
          gaps = gaps + 1;
          if (link_trace)
            $display("LINKTRACE %0t %0d gap header %h", $time, port, dut.core.ports[port].link.receive.packet[79:64]);
        end
        if (dut.core.ports[port].link.receive.arrive && dut.core.ports[port].link.receive.in_sequence
            && dut.core.ports[port].link.receive.stores && !dut.core.ports[port].link.receive.store_ready) begin
          refused = refused + 1;
          if (link_trace)
            $display("LINKTRACE %0t %0d refused header %h", $time, port, dut.core.ports[port].link.receive.packet[79:64]);
        end
        if (dut.core.ports[port].tx_os_take && dut.core.ports[port].tx_os_type == 8'h5A) begin
          rtr_sent = rtr_sent + 1;
          if (link_trace)
            $display("LINKTRACE %0t %0d RTR sent %h", $time, port, dut.core.ports[port].tx_os_data);
        end
        if (dut.core.ports[port].tx_os_take && dut.core.ports[port].tx_os_type == 8'h96)
          rsm_sent = rsm_sent + 1;
        if (dut.core.ports[port].rx_os_valid && dut.core.ports[port].rx_os_type == 8'h96)
          rsm_received = rsm_received + 1;
        if (dut.core.ports[port].link.transmit.timeout != 3'b000) begin
          timeouts = timeouts + 1;
          if (link_trace)
            $display("LINKTRACE %0t %0d time-out of channels %b", $time, port, dut.core.ports[port].link.transmit.timeout);
        end
      end

      final
        $display("LINKSTATS %0d rx_errors=%0d gaps=%0d refused=%0d rtr_sent=%0d rsm_sent=%0d rsm_received=%0d timeouts=%0d",
                 port, rx_errors, gaps, refused, rtr_sent, rsm_sent, rsm_received, timeouts);
    end
  endgenerate

  // Trace the sub-event builder's readouts, blocks and event words.
  reg build_trace = 1'b0;
  reg event_open = 1'b0;
  initial build_trace = $test$plusargs("build_trace");

  always @(posedge dut.core_clk) begin : builder_watch
    integer p;
    if (build_trace) begin
      if (dut.core.builder.readout_start)
        $display("BUILDTRACE %0t readout %0d start", $time, dut.core.builder.readout_number);
      if (dut.core.builder.readout_done)
        $display("BUILDTRACE %0t readout done, missing %h", $time, dut.core.builder.readout_missing);
      if (dut.core.builder.port_restart != 0)
        $display("BUILDTRACE %0t restart of ports %h", $time, dut.core.builder.port_restart);
      for (p = 0; p < 12; p = p + 1)
        // The builder's queues take every packet offered, since the port end
        // sends only against a credit.
        if (dut.core.builder.readout_valid[p] && dut.core.builder.readout_block_end[p])
          $display("BUILDTRACE %0t block end taken from port %0d", $time, p + 1);
      if (dut.core.builder.event_valid && dut.core.builder.event_ready) begin
        if (!event_open)
          $display("BUILDTRACE %0t event first word %h", $time, dut.core.builder.event_data);
        if (dut.core.builder.event_last)
          $display("BUILDTRACE %0t event last word %h", $time, dut.core.builder.event_data);
        event_open = !dut.core.builder.event_last;
      end
    end
  end

  // ------------------------------------------------------------------
  // Domain resets
  // ------------------------------------------------------------------
  // A domain reset forces the input of that domain's reset synchronizer low,
  // so the release goes through the same two flip-flops as a power-on reset.
  reg [63:0] reset_until [0:6];

  function automatic integer domain_index(input [8*16-1:0] domain);
    case (domain)
      "lane_left":  domain_index = 0;
      "lane_right": domain_index = 1;
      "core":       domain_index = 2;
      "gbe_tx":     domain_index = 3;
      "gbe_rx":     domain_index = 4;
      "sdram":      domain_index = 5;
      "host":       domain_index = 6;
      default:      domain_index = -1;
    endcase
  endfunction

  task automatic force_reset(input integer domain);
    case (domain)
      0: force dut.lane_left_reset.rst_in_n = 1'b0;
      1: force dut.lane_right_reset.rst_in_n = 1'b0;
      2: force dut.core_reset.rst_in_n = 1'b0;
      3: force dut.gbe_tx_reset.rst_in_n = 1'b0;
      4: force dut.gbe_rx_reset.rst_in_n = 1'b0;
      5: force dut.sdram_reset.rst_in_n = 1'b0;
`ifdef HUB_HOST_RESET
      default: force dut.host_reset.rst_in_n = 1'b0;
`else
      default: begin
        errors = errors + 1;
        $display("ERROR hub_tb: hub_top has no host reset synchronizer");
      end
`endif
    endcase
  endtask

  task automatic release_reset(input integer domain);
    case (domain)
      0: release dut.lane_left_reset.rst_in_n;
      1: release dut.lane_right_reset.rst_in_n;
      2: release dut.core_reset.rst_in_n;
      3: release dut.gbe_tx_reset.rst_in_n;
      4: release dut.gbe_rx_reset.rst_in_n;
      5: release dut.sdram_reset.rst_in_n;
`ifdef HUB_HOST_RESET
      default: release dut.host_reset.rst_in_n;
`else
      default: ;
`endif
    endcase
  endtask

  // Release each forced reset at its time, checked every nanosecond.
  initial begin : reset_release
    integer domain;
    forever begin
      #1000;
      if (reset_held != 0)
        for (domain = 0; domain < 7; domain = domain + 1)
          if (reset_held[domain] && $time >= reset_until[domain]) begin
            release_reset(domain);
            reset_held[domain] = 1'b0;
            $display("RESET %0t domain %0d released", $time, domain);
          end
    end
  end

  // An SDRAM reset must end with a trace register access waiting at trace_capture's
  // port, and the access must be taken in the first cycles after both sides leave reset.
  localparam integer SDRAM_ACCESS_LIMIT = 16;

  initial begin : sdram_first_access
    integer cycles;
    forever begin
      @(negedge reset_held[5]);
      if (dut.core.trace.register_request_valid !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0t hub_tb: no trace register access waits when the SDRAM reset ends", $time);
      end else begin
        cycles = 0;
        @(posedge dut.core_clk);
        while (!(dut.core.trace.register_request_valid && dut.core.trace.register_request_ready)
               && cycles <= SDRAM_ACCESS_LIMIT + 8) begin
          if (dut.sdram_rst_n === 1'b1)
            cycles = cycles + 1;
          @(posedge dut.core_clk);
        end
        if (cycles > SDRAM_ACCESS_LIMIT) begin
          errors = errors + 1;
          $display("ERROR %0t hub_tb: waiting trace register access not taken %0d core cycles after the SDRAM reset",
                   $time, cycles);
        end else
          $display("NOTE %0t hub_tb: waiting trace register access taken %0d core cycles after the SDRAM domain left reset",
                   $time, cycles);
      end
    end
  end

  // ------------------------------------------------------------------
  // Hub events and the end of the run
  // ------------------------------------------------------------------
  integer errors = 0;
  reg [63:0] end_ps = 0;
  reg [63:0] zero_ps = 0;
  reg [12:0] present = 13'h1fff;
  reg        stimulus_read = 1'b0;

  initial begin : hub_events
    integer file, time_ns, length_ns, index;
    string line, path;
    reg [8*16-1:0] port_name, event_name, word1, word2;
    reg [63:0] at;
    if (!$value$plusargs("stim=%s", path)) begin
      $display("ERROR hub_tb: no +stim= file given");
      $finish;
    end

    // find the end time and the cables first
    for (index = 0; index < 13; index = index + 1)
      cable_ns[index] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR hub_tb: cannot open %0s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      port_name = 0; event_name = 0;
      if ($sscanf(line, "%d %s %s", time_ns, port_name, event_name) != 0 && port_name == "hub" && event_name == "end")
        end_ps = time_ns * 64'd1000;

      // A far end dropped at time 0 is absent from the start.
      if (time_ns == 0 && event_name == "drop" && $sscanf(line, "%d %d", time_ns, index) == 2 && index >= 0
          && index < 13)
        present[index] = 1'b0;

      // A cable is in place from the power-on reset.
      if (event_name == "cable") begin
        if ($sscanf(line, "%d %d %s %d", time_ns, index, event_name, length_ns) == 4 && time_ns == 0
            && index >= 0 && index < 13 && length_ns >= 0) begin
          cable_ns[index] = length_ns;
          $display("CABLE port %0d: %0d ns each way", index, length_ns);
        end else begin
          errors = errors + 1;
          $display("ERROR hub_tb: bad cable line: %0s", line);
        end
      end
    end
    $fclose(file);
    if (end_ps == 0) begin
      $display("ERROR hub_tb: no hub end line in %0s", path);
      $finish;
    end
    stimulus_read = 1'b1;
    wait (start);

    // play the hub lines
    file = $fopen(path, "r");
    while ($fgets(line, file) > 0) begin
      port_name = 0; event_name = 0; word1 = 0; word2 = 0;
      if ($sscanf(line, "%d %s %s %s %s", time_ns, port_name, event_name, word1, word2) == 0) continue;
      if (port_name != "hub") continue;
      at = time_ns;
      at = at * 1000 + zero_ps;
      if (at > $time) #(at - $time);
      case (event_name)
        "config", "end": ;
        "reset": begin
          index = domain_index(word1);
          if (index < 0 || $sscanf(line, "%d %s %s %s %d", time_ns, port_name, event_name, word1, length_ns) != 5) begin
            errors = errors + 1;
            $display("ERROR hub_tb: no reset for this line: %0s", line);
          end else begin
            $display("RESET %0t %0s for %0d ns", $time, word1, length_ns);
            force_reset(index);
            reset_until[index] = $time + length_ns * 64'd1000;
            reset_held[index] = 1'b1;
          end
        end
        default: begin
          errors = errors + 1;
          $display("ERROR hub_tb: unknown hub event: %0s", line);
        end
      endcase
    end
    $fclose(file);
  end

  // ------------------------------------------------------------------
  // Start of the scenario
  // ------------------------------------------------------------------
  // Time zero is the first whole microsecond at which every far end present at
  // the start has its link up, because the lanes' eye search takes an unbounded
  // share of the start.
  initial begin : scenario_start
    reg [63:0] limit_ns;
    reg        late;
    if (!$value$plusargs("start_limit_ns=%d", limit_ns))
      limit_ns = 500000;
    wait (stimulus_read);
    $display("START waiting for links %h, limit %0d us", present, limit_ns / 1000);
    $fflush;

    // poll the far ends every microsecond
    late = 1'b0;
    while ((far_link_up & present) != present && !late) begin
      #1000000;
      late = $time > limit_ns * 1000;
      if ($time % 50000000 == 0) begin
        $display("START %0d us, far-end links %h up", $time / 1000000, far_link_up & present);
        $fflush;
      end
    end

    // fail the case when a link misses the limit
    if (late) begin
      $display("ERROR hub_tb: far-end links %h of %h up after %0d us", far_link_up & present, present,
               $time / 1000000);
      $fflush;
      $finish;
    end else begin
      zero_ps = $time;
      $display("ZERO %0d", zero_ps / 1000);
      $fflush;
      start = 1'b1;
    end
  end

  // progress and end
  initial begin : progress
    integer step;
    wait (start);
    for (step = 1; step <= 10; step = step + 1) begin
      #(end_ps / 10);
      $display("PROGRESS %0d us of %0d us", ($time - zero_ps) / 1000000, end_ps / 1000000);
      $fflush;
    end
    $finish;
  end

endmodule

// Lane cable
module lane_cable #(
  parameter integer PORT = 0
) (
  input  wire        in,
  input  wire [31:0] delay_ns,
  output reg         out
);

  // Every edge is queued with its due time, so pulses shorter than the delay pass
  // as they are. Verilator does not schedule intra-assignment delays one by one.
  localparam integer DEPTH = 1024;
  reg [63:0] due [0:DEPTH-1];
  reg        value [0:DEPTH-1];
  integer    written = 0;
  integer    read = 0;
  reg        overflow = 1'b0;

  always @(posedge in or negedge in) begin
    if (delay_ns != 0) begin
      if (written - read >= DEPTH && !overflow) begin
        overflow = 1'b1;
        $display("ERROR %0t lane_cable %0d: more than %0d edges on the way", $time, PORT, DEPTH);
      end
      due[written % DEPTH] = $time + delay_ns * 64'd1000;
      value[written % DEPTH] = in;
      written = written + 1;
    end
  end

  initial begin
    out = 1'b0;
    forever begin
      wait (read != written);
      if (due[read % DEPTH] > $time) #(due[read % DEPTH] - $time);
      out = value[read % DEPTH];
      read = read + 1;
    end
  end

endmodule
