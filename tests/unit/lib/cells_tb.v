// Library cell unit testbench

`timescale 1ps / 1ps

module cells_tb;

    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;

    task automatic error(input [8*80-1:0] text);
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 10) $display("  ERROR at %0t ps: %0s", $time, text);
        end
    endtask

    task automatic finish_case(input [8*60-1:0] name);
        begin
            if (case_errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d errors)", name, case_errors);
            end
            case_errors = 0;
        end
    endtask

    reg clk = 1'b0;
    always #5000 clk = ~clk;

    // Synchronizer
    reg        sync_rst_n = 1'b0;
    reg  [3:0] sync_d = 4'h0;
    wire [3:0] sync_q;
    lib_sync #(.WIDTH(4), .RESET_VALUE(4'hA)) sync (
        .clk (clk), .rst_n (sync_rst_n), .d (sync_d), .q (sync_q));

    // Reset synchronizer
    reg  reset_in_n = 1'b0;
    wire reset_out_n;
    lib_reset_sync reset_sync (.clk (clk), .rst_in_n (reset_in_n), .rst_out_n (reset_out_n));

    // Clock gate
    reg  gate_enable = 1'b0;
    reg  gate_test = 1'b0;
    wire gclk;
    lib_clock_gate gate (.clk (clk), .enable (gate_enable), .test_enable (gate_test), .gclk (gclk));

    // Dividers
    reg  divider_rst_n = 1'b0;
    wire [2:0] divided;
    wire [2:0] divided_en;
    lib_clock_divider #(.DIVIDE(2)) divide_2 (.clk (clk), .rst_n (divider_rst_n), .clk_out (divided[0]), .clk_en (divided_en[0]));
    lib_clock_divider #(.DIVIDE(3)) divide_3 (.clk (clk), .rst_n (divider_rst_n), .clk_out (divided[1]), .clk_en (divided_en[1]));
    lib_clock_divider #(.DIVIDE(4)) divide_4 (.clk (clk), .rst_n (divider_rst_n), .clk_out (divided[2]), .clk_en (divided_en[2]));

    integer i;
    integer k;
    integer seed = 11;
    integer gclk_edges = 0;
    integer gclk_expected = 0;
    integer last_rise = 0;
    integer last_fall = 0;
    integer divided_rises [0:2];
    integer divided_last [0:2];
    integer divided_period_errors [0:2];
    integer divide_value;
    reg     enable_latched = 1'b0;

    // Count gated edges
    // The expected count follows the enable as a latch that is open while clk is low.
    always @(negedge clk or gate_enable or gate_test) if (!clk) enable_latched = gate_enable | gate_test;
    always @(posedge clk) if (enable_latched) gclk_expected = gclk_expected + 1;
    always @(posedge gclk) begin
        gclk_edges = gclk_edges + 1;
        last_rise = $time;
    end
    always @(negedge gclk) begin
        last_fall = $time;
        if ($time - last_rise < 4900) error("glitch on gclk, high pulse shorter than clk high");
    end

    // Measure divided periods
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : measure
            always @(posedge divided[g]) begin
                if (divider_rst_n && divided_rises[g] > 0 && $time - divided_last[g] != (g + 2) * 10000)
                    divided_period_errors[g] = divided_period_errors[g] + 1;
                divided_rises[g] = divided_rises[g] + 1;
                divided_last[g] = $time;
            end
        end
    endgenerate

    initial begin
        for (i = 0; i < 3; i = i + 1) begin
            divided_rises[i] = 0;
            divided_last[i] = 0;
            divided_period_errors[i] = 0;
        end

        // lib_sync reset value and two-flop delay
        $display("case lib_sync");
        #12000;
        if (sync_q !== 4'hA) error("lib_sync q not at RESET_VALUE in reset");
        sync_rst_n = 1'b1;
        for (i = 0; i < 20; i = i + 1) begin
            @(negedge clk);
            sync_d = sync_d ^ ($urandom(seed) % 15 + 1);
            @(posedge clk);
            #1;
            if (i > 0 && sync_q === sync_d) error("lib_sync q followed d after one edge");
            @(posedge clk);
            #1;
            if (sync_q !== sync_d) error("lib_sync q not equal to d after two edges");
        end
        sync_rst_n = 1'b0;
        #1;
        if (sync_q !== 4'hA) error("lib_sync reset not asynchronous");
        finish_case("lib_sync two-flop delay and reset value");

        // lib_reset_sync asynchronous assert and two-flop release
        $display("case lib_reset_sync");
        reset_in_n = 1'b0;
        #1;
        if (reset_out_n !== 1'b0) error("rst_out_n not low in reset");
        for (k = 0; k < 4; k = k + 1) begin
            @(negedge clk);
            #(1000 * k);
            reset_in_n = 1'b1;
            @(posedge clk);
            #1;
            if (reset_out_n !== 1'b0) error("release after one edge");
            @(posedge clk);
            #1;
            if (reset_out_n !== 1'b1) error("not released after two edges");
            #(2000 + 700 * k);
            reset_in_n = 1'b0;
            #1;
            if (reset_out_n !== 1'b0) error("assert not asynchronous");
            repeat (3) @(posedge clk);
        end
        finish_case("lib_reset_sync asynchronous assert, two-edge release");

        // lib_clock_gate edges and glitches
        $display("case lib_clock_gate");
        gclk_edges = 0;
        gclk_expected = 0;
        @(negedge clk);
        for (i = 0; i < 400; i = i + 1) begin
            #($urandom(seed) % 9000 + 500);
            if (($urandom(seed) % 8) == 0) gate_test = ~gate_test;
            else gate_enable = $urandom(seed);
        end
        gate_test = 1'b0;
        gate_enable = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        $display("  %0d gated edges, %0d expected", gclk_edges, gclk_expected);
        if (gclk_edges != gclk_expected) error("gated edge count differs from enable at each edge");
        if (gclk_edges == 0) error("no gated edges");
        if (gclk !== 1'b0) error("gclk not low while disabled");
        finish_case("lib_clock_gate edges follow the latched enable");

        // lib_clock_divider chip view
        $display("case lib_clock_divider");
        #20000;
        divider_rst_n = 1'b1;
        repeat (120) @(posedge clk);
        for (i = 0; i < 3; i = i + 1) begin
            $display("  DIVIDE %0d: %0d rises, %0d period errors, clk_en %b", i + 2,
                     divided_rises[i], divided_period_errors[i], divided_en[i]);
            if (divided_rises[i] < 120 / (i + 2) - 2) error("divided clock too slow or stopped");
            if (divided_period_errors[i] != 0) error("divided period not DIVIDE clk periods");
        end
        for (i = 0; i < 40; i = i + 1) begin
            @(posedge clk);
            #1;
            if (divided_en !== 3'b111) error("clk_en not constant high in the chip view");
        end
        finish_case("lib_clock_divider period and clk_en");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "cells_tb: failures");
        $finish(0);
    end

endmodule
