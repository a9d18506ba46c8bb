// Lane PHY reset check in four-state simulation

`timescale 1ns / 1ps
`include "phy_assert.vh"

module tb_phy_reset;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg  [3:0]  rx_bits = 4'd0;
    reg         tx_pkt_valid = 1'b0;
    reg  [79:0] tx_pkt = 80'd0;
    reg         tx_os_urgent = 1'b0;
    reg  [31:0] os_data = 32'd0;
    wire [3:0]  tx_bits;
    wire        delay_step, delay_up, delay_reset;
    wire        tx_pkt_take, tx_os_take, rx_pkt_valid, rx_os_valid, rx_error, rx_locked;
    wire [79:0] rx_pkt;
    wire [7:0]  rx_os_type;
    wire [31:0] rx_os_data;
    wire [6:0]  rx_tap;

    always #4 clk = !clk;

    lane_phy phy (
        .clk(clk), .rst_n(rst_n), .rx_bits(rx_bits), .tx_bits(tx_bits),
        .delay_step(delay_step), .delay_up(delay_up), .delay_reset(delay_reset), .delay_limit(1'b0),
        .tx_pkt_valid(tx_pkt_valid), .tx_pkt(tx_pkt), .tx_pkt_take(tx_pkt_take),
        .tx_os_type(8'h3C), .tx_os_data(os_data), .tx_os_urgent(tx_os_urgent), .tx_os_take(tx_os_take),
        .rx_pkt_valid(rx_pkt_valid), .rx_pkt(rx_pkt), .rx_os_valid(rx_os_valid), .rx_os_type(rx_os_type),
        .rx_os_data(rx_os_data), .rx_error(rx_error), .rx_locked(rx_locked), .rx_tap(rx_tap));

    // Check the look-ahead flags and look for unknown bits inside the PHY
    `PHY_ASSERT(assert_phy, phy, 1, 1);

    wire [23:0] controls = {tx_bits, delay_step, delay_up, delay_reset, tx_pkt_take, tx_os_take, rx_pkt_valid,
                            rx_os_valid, rx_error, rx_locked, rx_tap, 3'd0};

    integer cycle, unknown = 0, seed = 3, lock_cycle = -1, search_end;
    reg     loopback = 1'b0;
    reg     plant = 1'b0;
    reg     dead_line = 1'b0;

    // Check every control output at each falling edge
    task check_controls(input [8*24-1:0] phase);
        begin
            if (^controls === 1'bx) begin
                if (unknown < 5)
                    $display("phy-reset: unknown control output %b at cycle %0d %0s", controls, cycle, phase);
                unknown = unknown + 1;
            end
        end
    endtask

    // Offer a packet or nothing, with the packet bits unknown while no packet is offered
    task offer;
        begin
            tx_pkt_valid = $random(seed);
            tx_pkt = tx_pkt_valid ? {$random(seed), $random(seed), $random(seed)} : 80'bx;
            tx_os_urgent = ($random(seed) & 7) == 0;
        end
    endtask

    // Loop the transmit words back to the receiver once asked
    always @(posedge clk)
        if (loopback)
            rx_bits <= tx_bits;

    initial begin
        plant = $test$plusargs("plant");
        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // Run on random input after reset, or on a dead line for one whole eye search when asked
        dead_line = $test$plusargs("dead_line");
        for (cycle = 0; cycle < (dead_line ? 30000 : 3000); cycle = cycle + 1) begin
            @(negedge clk);
            check_controls("after reset");
            rx_bits = dead_line ? 4'd0 : $random(seed);
            offer;
        end

        // Lock on its own transmit words, then keep checking
        loopback = 1'b1;
        search_end = cycle;
        for (cycle = search_end; cycle < search_end + 17000 && (lock_cycle < 0 || cycle < lock_cycle + 3000);
             cycle = cycle + 1) begin
            @(negedge clk);
            check_controls(rx_locked ? "after lock" : "while searching");
            if (rx_locked && lock_cycle < 0)
                lock_cycle = cycle;
            offer;
            if (plant && lock_cycle >= 0 && cycle == lock_cycle + 1000)
                os_data = 32'bx;
            else if (tx_os_take)
                os_data = os_data + 32'd1;
        end
        if (lock_cycle < 0)
            $display("phy-reset: no lock on the looped-back line");
        else
            $display("phy-reset: locked on the looped-back line at cycle %0d", lock_cycle);

        assert_phy.report;
        if (unknown == 0 && lock_cycle >= 0 && assert_phy.failures == 0)
            $display("PASS lane_phy four-state reset check, %0d cycles, locked at cycle %0d", cycle, lock_cycle);
        else
            $display("FAILED lane_phy four-state reset check: %0d cycles with unknown controls, %0d assertion failures",
                     unknown, assert_phy.failures);
        $finish;
    end

endmodule
