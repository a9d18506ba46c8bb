// Lane PHY through the ECP5 lane cells

`timescale 1ps / 1ps
`include "phy_assert.vh"

module tb_lane_phy_io;

    // The wrapper gives the PHY its first word at a new delay in the cycle after the step
    parameter integer DELAY_LATENCY = 1;
    localparam [7:0] SET_IDLE = 8'h3C;

    // Edge clock, divided to the lane clock as in the wrapper
    reg fast_clk = 1'b0;
    always #2000 fast_clk = !fast_clk;

    reg  divider_reset = 1'b1;
    wire eclk;
    wire clk;

    ECLKSYNCB edge_sync (.ECLKI(fast_clk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk));

    reg rst_n;
    initial begin
        #1 rst_n = 1'b0;
        #20000 divider_reset = 1'b0;
        #40000 rst_n = 1'b1;
    end

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer failures = 0;
    task fail(input [8*80-1:0] message);
        begin
            failures = failures + 1;
            $display("FAIL at cycle %0d: %0s", cycle, message);
        end
    endtask

    // Sender A, receiver B
    wire [3:0]  a_tx_bits, b_rx_bits, b_tx_bits;
    wire        b_step, b_up, b_reset, b_limit;
    wire        a_step, a_up, a_reset;
    reg  [79:0] a_pkt = {4'd0, 4'd1, 8'd0, 32'd0, 32'h3F0011FF};
    wire        a_pkt_take, a_os_take;
    reg  [31:0] a_os_data = 32'd0;
    wire        b_rx_pkt_valid, b_rx_os_valid, b_rx_error, b_locked;
    wire [79:0] b_rx_pkt;
    wire [7:0]  b_rx_os_type;
    wire [31:0] b_rx_os_data;
    wire [6:0]  b_tap;
    wire [6:0]  a_tap;
    wire        a_rx_pkt_valid, a_rx_os_valid, a_rx_error, a_locked;
    wire [79:0] a_rx_pkt;
    wire [7:0]  a_rx_os_type;
    wire [31:0] a_rx_os_data;
    wire        b_pkt_take, b_os_take;

    lane_phy #(.DELAY_LATENCY(DELAY_LATENCY)) phy_a (
        .clk(clk), .rst_n(rst_n), .rx_bits(4'd0), .tx_bits(a_tx_bits),
        .delay_step(a_step), .delay_up(a_up), .delay_reset(a_reset), .delay_limit(1'b0),
        .tx_pkt_valid(a_offer), .tx_pkt(a_pkt), .tx_pkt_take(a_pkt_take),
        .tx_os_type(SET_IDLE), .tx_os_data(a_os_data), .tx_os_urgent(1'b0), .tx_os_take(a_os_take),
        .rx_pkt_valid(a_rx_pkt_valid), .rx_pkt(a_rx_pkt), .rx_os_valid(a_rx_os_valid),
        .rx_os_type(a_rx_os_type), .rx_os_data(a_rx_os_data), .rx_error(a_rx_error),
        .rx_locked(a_locked), .rx_tap(a_tap));

    lane_phy #(.DELAY_LATENCY(DELAY_LATENCY)) phy_b (
        .clk(clk), .rst_n(rst_n), .rx_bits(b_rx_bits), .tx_bits(b_tx_bits),
        .delay_step(b_step), .delay_up(b_up), .delay_reset(b_reset), .delay_limit(b_limit),
        .tx_pkt_valid(1'b0), .tx_pkt(80'd0), .tx_pkt_take(b_pkt_take),
        .tx_os_type(SET_IDLE), .tx_os_data(32'd0), .tx_os_urgent(1'b0), .tx_os_take(b_os_take),
        .rx_pkt_valid(b_rx_pkt_valid), .rx_pkt(b_rx_pkt), .rx_os_valid(b_rx_os_valid),
        .rx_os_type(b_rx_os_type), .rx_os_data(b_rx_os_data), .rx_error(b_rx_error),
        .rx_locked(b_locked), .rx_tap(b_tap));

    // Check the look-ahead flags of both PHYs
    `PHY_ASSERT(assert_a, phy_a, DELAY_LATENCY, 0);
    `PHY_ASSERT(assert_b, phy_b, DELAY_LATENCY, 0);

    // Serialize A as the wrapper does, D0 first on the wire
    wire a_pin;
    ODDRX2F serializer (
        .SCLK(clk), .ECLK(eclk), .RST(1'b0),
        .D0(a_tx_bits[0]), .D1(a_tx_bits[1]), .D2(a_tx_bits[2]), .D3(a_tx_bits[3]), .Q(a_pin));

    // Carry the bits over a wire whose delay drifts, queued so that every change arrives in order
    real    wire_ps = 10000.0;
    real    drift_ps_per_us = 0.0;
    reg     line = 1'b0;
    reg     line_value [0:15];
    time    line_due [0:15];
    integer line_head = 0;
    integer line_tail = 0;

    always @(a_pin) begin
        line_value[line_tail % 16] = a_pin;
        line_due[line_tail % 16] = $time + $rtoi(wire_ps);
        line_tail = line_tail + 1;
    end

    always begin
        wait (line_head != line_tail);
        if (line_due[line_head % 16] > $time)
            #(line_due[line_head % 16] - $time);
        line = line_value[line_head % 16];
        line_head = line_head + 1;
    end

    always @(posedge clk)
        wire_ps = wire_ps + drift_ps_per_us * 0.008;

    // Receive as the wrapper does, with DELAYF adding delay while DIRECTION is low
    wire delayed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(line), .LOADN(!b_reset), .MOVE(b_step), .DIRECTION(!b_up), .Z(delayed), .CFLAG(b_limit));

    IDDRX2F deserializer (
        .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(b_rx_bits[0]), .Q1(b_rx_bits[1]), .Q2(b_rx_bits[2]), .Q3(b_rx_bits[3]));

    // Offer packets back to back with a serial number, every tenth a trigger. Send sets only until the
    // first lock when asked, so that commas come every slot during the eye search.
    reg [31:0] serial = 32'd0;
    reg        idle_search = 1'b0;
    reg        a_offer = 1'b1;
    always @(posedge clk) begin
        if (a_pkt_take) begin
            serial <= serial + 32'd1;
            a_pkt <= {4'd0, (serial[3:0] == 4'd9) ? 4'd0 : 4'd1, serial[7:0], serial + 32'd1, 32'hC0FFEE00 ^ serial};
        end
        if (a_os_take)
            a_os_data <= a_os_data + 32'd1;
    end

    // Check the packets in order at B, and count errors, lock losses and wraps while locked
    reg        checking = 1'b0;
    reg [31:0] expected = 32'd0;
    reg        expected_known = 1'b0;
    integer    errors = 0, lost = 0, received = 0, sets = 0, drops = 0, wraps_up = 0, wraps_down = 0;
    reg        locked_last = 1'b0;
    always @(posedge clk) begin
        locked_last <= b_locked;
        if (checking) begin
            if (b_rx_error)
                errors = errors + 1;
            if (b_rx_os_valid)
                sets = sets + 1;
            if (locked_last && !b_locked)
                drops = drops + 1;
            if (phy_b.lock.slip_skip)
                wraps_up = wraps_up + 1;
            if (phy_b.lock.slip_repeat)
                wraps_down = wraps_down + 1;
            if (b_rx_pkt_valid) begin
                received = received + 1;
                if (expected_known && b_rx_pkt[63:32] != expected)
                    lost = lost + 1;
                expected = b_rx_pkt[63:32] + 32'd1;
                expected_known = 1'b1;
                if (b_rx_pkt[31:0] != (32'hC0FFEE00 ^ (b_rx_pkt[63:32] - 32'd1)))
                    fail("packet payload wrong");
            end
        end
    end

    // Measure the lock time
    integer start_cycle;
    task wait_lock(input integer limit_us);
        begin
            start_cycle = cycle;
            while (!b_locked && cycle - start_cycle < limit_us * 125)
                @(posedge clk);
            if (!b_locked)
                fail("no lock");
            else
                $display("phy-io: locked after %0d cycles (%0d us), tap %0d", cycle - start_cycle,
                         (cycle - start_cycle) / 125, b_tap);
        end
    endtask

    integer run_us, limit_us, elapsed, up_least, down_least;
    real    phase_ps;

    initial begin
        if (!$value$plusargs("phase=%f", phase_ps))
            phase_ps = 0.0;
        if (!$value$plusargs("drift=%f", drift_ps_per_us))
            drift_ps_per_us = 0.0;
        if (!$value$plusargs("run=%d", run_us))
            run_us = 400;
        idle_search = $test$plusargs("idle_search");
        a_offer = !idle_search;
        if (!$value$plusargs("lock=%d", limit_us))
            limit_us = 60;
        if (!$value$plusargs("up=%d", up_least))
            up_least = 0;
        if (!$value$plusargs("down=%d", down_least))
            down_least = 0;
        wire_ps = 10000.0 + phase_ps;
        $display("phy-io: wire phase %0.0f ps, drift %0.2f ps/us, %0d us of traffic, %0s during the search", phase_ps,
                 drift_ps_per_us, run_us, idle_search ? "sets only" : "full load");
        @(posedge rst_n);
        @(posedge clk);
        wait_lock(limit_us);
        a_offer = 1'b1;

        // Run at full load with drift and no planted error
        checking = 1'b1;
        elapsed = 0;
        while (elapsed < run_us) begin
            repeat (12500) @(posedge clk);
            elapsed = elapsed + 100;
            $display("phy-io: %0d us, tap %0d, edges %0d %0d, %0d packets, %0d sets, %0d errors, %0d lost, wraps %0d up %0d down",
                     elapsed, b_tap, phy_b.lock.edge_low, phy_b.lock.edge_high, received, sets, errors, lost, wraps_up,
                     wraps_down);
        end
        checking = 1'b0;

        if (errors != 0)
            fail("rx_error without a planted error");
        if (lost != 0)
            fail("packet lost without a planted error");
        if (drops != 0)
            fail("lock lost");
        if (received < run_us * 3)
            fail("too few packets");
        if (sets == 0)
            fail("no set received");
        if (wraps_up < up_least || wraps_down < down_least)
            fail("fewer delay wraps than asked for");

        // Lose the line for 10 us, then time the relock at full load
        force line = 1'b0;
        repeat (1250) @(posedge clk);
        if (b_locked)
            fail("lock kept on a dead line");
        release line;
        wait_lock(limit_us);

        assert_a.report;
        assert_b.report;
        if (assert_a.failures + assert_b.failures != 0)
            fail("look-ahead assertions failed");
        if (failures == 0)
            $display("PASS lane_phy through the ECP5 lane cells");
        else
            $display("FAILED lane_phy through the ECP5 lane cells: %0d failures", failures);
        $finish;
    end

endmodule
