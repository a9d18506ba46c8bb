// Dual-clock FIFO unit testbench

`timescale 1ps / 1ps

module fifo_dc_tb;

    parameter RAM_STYLE = "block";
    parameter DEPTH_LOG2 = 4;
    parameter SEED = 7;

    localparam WIDTH = 32;
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam QUEUE_SIZE = 1 << 18;

    reg                 wr_clk = 1'b0;
    reg                 rd_clk = 1'b0;
    reg                 wr_rst_n = 1'b0;
    reg                 rd_rst_n = 1'b0;
    reg                 wr_valid = 1'b0;
    wire                wr_ready;
    wire [WIDTH-1:0]    wr_data;
    wire [DEPTH_LOG2:0] wr_level;
    wire                rd_valid;
    reg                 rd_ready = 1'b0;
    wire [WIDTH-1:0]    rd_data;
    wire [DEPTH_LOG2:0] rd_level;

    lib_fifo_dc #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2),
        .RAM_STYLE  (RAM_STYLE)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .wr_level (wr_level),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data),
        .rd_level (rd_level)
    );

    // Drifting clocks
    // Each half period walks between its limits by a small step every cycle, so
    // the phase relation of the two clocks sweeps through every value.
    integer wr_half = 4000;
    integer rd_half = 8333;
    integer wr_half_low = 3000, wr_half_high = 5000, wr_step = 7;
    integer rd_half_low = 7000, rd_half_high = 9000, rd_step = -11;

    always begin
        #(wr_half) wr_clk = 1'b1;
        #(wr_half) wr_clk = 1'b0;
        wr_half = wr_half + wr_step;
        if (wr_half >= wr_half_high || wr_half <= wr_half_low) wr_step = -wr_step;
    end

    always begin
        #(rd_half) rd_clk = 1'b1;
        #(rd_half) rd_clk = 1'b0;
        rd_half = rd_half + rd_step;
        if (rd_half >= rd_half_high || rd_half <= rd_half_low) rd_step = -rd_step;
    end

    // Scoreboard
    reg [WIDTH-1:0] expected [0:QUEUE_SIZE-1];
    integer head = 0;
    integer tail = 0;
    integer written = 0;
    integer taken = 0;
    reg [7:0]  epoch = 8'd0;
    reg [23:0] count = 24'd0;
    assign wr_data = {epoch, count};

    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;
    integer errors_total = 0;
    integer write_percent = 100;
    integer read_percent = 100;
    integer seed = SEED;

    task automatic error(input [8*80-1:0] text);
        begin
            case_errors = case_errors + 1;
            errors_total = errors_total + 1;
            if (errors_total <= 20) $display("  ERROR at %0t ps: %0s", $time, text);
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

    // Write side
    always @(posedge wr_clk) begin
        // Check levels
        // The write side may count its own write one cycle late, never the other way.
        if ((!wr_rst_n || !rd_rst_n) && wr_level != 0) error("wr_level not zero during reset");
        if (wr_level > DEPTH) error("wr_level above depth");
        if (wr_rst_n && rd_rst_n && wr_level + 1 < tail - head) error("wr_level below the words held");

        // Take a write
        if (wr_valid && wr_ready) begin
            if (!wr_rst_n || !rd_rst_n) error("write accepted while a side is in reset");
            expected[tail % QUEUE_SIZE] = wr_data;
            tail = tail + 1;
            written = written + 1;
            count <= count + 1;
        end
    end

    // Read side
    always @(posedge rd_clk) begin
        // Check levels
        if ((!wr_rst_n || !rd_rst_n) && (rd_level != 0 || rd_valid)) error("read side not idle during reset");
        if (rd_valid && rd_level == 0) error("rd_valid with rd_level zero");
        if (rd_level > tail - head) error("rd_level above the words written");

        // Take a read
        if (rd_valid && rd_ready) begin
            if (!wr_rst_n || !rd_rst_n) error("read accepted while a side is in reset");
            if (head == tail) error("word read that was never written, or read twice");
            else begin
                if (rd_data !== expected[head % QUEUE_SIZE]) begin
                    error("read data differs from the next word written");
                    if (errors_total <= 20)
                        $display("    read %h, expected %h", rd_data, expected[head % QUEUE_SIZE]);
                end
                head = head + 1;
            end
            taken = taken + 1;
        end
    end

    // Random stalls
    always @(negedge wr_clk) wr_valid <= ($urandom(seed) % 100) < write_percent;
    always @(negedge rd_clk) rd_ready <= ($urandom(seed) % 100) < read_percent;

    // Reset helpers
    // A side's reset is applied away from both clock edges, and the scoreboard
    // drops whatever the FIFO held because either reset clears it.
    task automatic assert_reset(input integer side);
        begin
            #1300;
            if (side == 0) wr_rst_n = 1'b0; else rd_rst_n = 1'b0;
            head = tail;
            epoch = epoch + 1;
        end
    endtask

    // Release timing
    // Count own-clock edges from the end of the last reset to the first
    // ready (write side) with wr_valid held high.
    task automatic release_and_time(input integer side, output integer edges);
        integer limit;
        begin
            #1700;
            if (side == 0) wr_rst_n = 1'b1; else rd_rst_n = 1'b1;
            edges = 0;
            limit = 0;
            while (!wr_ready && limit < 40) begin
                @(posedge wr_clk);
                #1;
                edges = edges + 1;
                limit = limit + 1;
            end
        end
    endtask

    task automatic wait_wr(input integer cycles);
        repeat (cycles) @(posedge wr_clk);
    endtask

    task automatic wait_rd(input integer cycles);
        repeat (cycles) @(posedge rd_clk);
    endtask

    // Quiet check of the levels
    task automatic check_quiet_levels;
        begin
            write_percent = 0;
            read_percent = 0;
            wait_rd(10);
            wait_wr(20);
            if (wr_level != tail - head) error("wr_level differs from the words held when quiet");
            if (rd_level != tail - head) error("rd_level differs from the words held when quiet");
        end
    endtask

    task automatic traffic(input integer words, input integer wp, input integer rp);
        integer start;
        begin
            write_percent = wp;
            read_percent = rp;
            start = taken;
            while (taken - start < words) @(posedge rd_clk);
        end
    endtask

    task automatic drain;
        begin
            write_percent = 0;
            read_percent = 100;
            wait_rd(4 * DEPTH + 20);
            if (head != tail) error("words lost, never read");
        end
    endtask

    integer edges;
    integer side;
    integer fill;

    initial begin
        $display("fifo_dc_tb: RAM_STYLE %0s, depth %0d", RAM_STYLE, DEPTH);

        // Power-on reset
        write_percent = 0;
        read_percent = 0;
        #50000;
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        wait_rd(8);

        // Fill to capacity
        // The documents give no capacity. The level ports are DEPTH_LOG2 + 1 bits wide,
        // so the testbench expects exactly 2^DEPTH_LOG2 words.
        $display("case capacity: fill with the reader stopped");
        write_percent = 100;
        wait_wr(4 * DEPTH);
        write_percent = 0;
        wait_wr(4);
        if (written != DEPTH) begin
            error("capacity differs from 2^DEPTH_LOG2");
            $display("    accepted %0d words", written);
        end
        wait_rd(10);
        if (wr_level != DEPTH) error("wr_level not at depth when full");
        if (rd_level != DEPTH) error("rd_level not at depth when full");
        if (wr_ready) error("wr_ready high when full");
        drain;
        check_quiet_levels;
        finish_case("capacity and levels when full and empty");

        // Order, loss and duplication under drift and stalls
        $display("case traffic: write clock faster, random stalls");
        traffic(6000, 70, 60);
        drain;
        check_quiet_levels;
        $display("  %0d words through", taken);
        $display("case traffic: read clock faster, random stalls");
        wr_half_low = 9000; wr_half_high = 11000; wr_half = 10000;
        rd_half_low = 3000; rd_half_high = 4500; rd_half = 3500;
        traffic(6000, 80, 40);
        drain;
        $display("case traffic: near-equal clocks, heavy stalls");
        wr_half_low = 3900; wr_half_high = 4300; wr_half = 4000;
        rd_half_low = 3950; rd_half_high = 4200; rd_half = 4100;
        traffic(6000, 50, 50);
        drain;
        traffic(4000, 100, 100);
        drain;
        check_quiet_levels;
        $display("  %0d words through", taken);
        finish_case("order, no loss, no duplication with drifting clocks");

        // Reset of each side alone in mid-traffic
        wr_half_low = 3000; wr_half_high = 5000; wr_half = 4000;
        rd_half_low = 7000; rd_half_high = 9000; rd_half = 8333;
        for (side = 0; side < 2; side = side + 1) begin
            for (fill = 0; fill < 3; fill = fill + 1) begin
                $display("case reset: %0s side alone, %0s", side == 0 ? "write" : "read",
                         fill == 0 ? "mid-traffic" : fill == 1 ? "FIFO full" : "FIFO half full");
                if (fill == 0) traffic(300, 90, 30);
                else begin
                    write_percent = 100;
                    read_percent = 0;
                    wait_wr(fill == 1 ? 4 * DEPTH : DEPTH / 2);
                    write_percent = 90;
                end
                assert_reset(side);

                // Hold the reset while the other side keeps asking
                read_percent = 100;
                write_percent = 100;
                repeat (12) begin
                    @(posedge wr_clk);
                    #1;
                    if (wr_ready) error("wr_ready high while a side is in reset");
                end
                wait_rd(6);

                // Release with wr_valid held, so a write lands in the first ready cycle
                release_and_time(side, edges);
                $display("  wr_ready after %0d write-clock edges", edges);
                if (edges < 2) error("write side ready before it could see the reset end");
                if (edges > 5) error("write side not ready within 5 edges of the reset end");
                traffic(400, 70, 70);
                drain;
                check_quiet_levels;
                finish_case("reset of one side alone");
            end
        end

        // Overlapping resets that end in either order
        for (side = 0; side < 2; side = side + 1) begin
            $display("case reset: both sides, %0s side released last", side == 0 ? "write" : "read");
            traffic(200, 90, 50);
            assert_reset(0);
            assert_reset(1);
            wait_wr(10);
            #1700;
            if (side == 0) rd_rst_n = 1'b1; else wr_rst_n = 1'b1;
            write_percent = 100;
            read_percent = 100;
            repeat (12) begin
                @(posedge wr_clk);
                #1;
                if (wr_ready) error("wr_ready high while the other side is in reset");
            end
            release_and_time(side, edges);
            $display("  wr_ready after %0d write-clock edges", edges);
            if (edges < 2 || edges > 5) error("write side release outside 2 to 5 edges");
            traffic(300, 80, 80);
            drain;
            check_quiet_levels;
            finish_case("overlapping resets");
        end

        // Read access in the first cycle after a reset ends
        $display("case reset: read side takes the first word at once");
        write_percent = 0;
        read_percent = 100;
        assert_reset(1);
        wait_rd(4);
        release_and_time(1, edges);
        write_percent = 100;
        wait_wr(1);
        write_percent = 0;
        wait_rd(10);
        if (head != tail || taken == 0) error("first word after the reset not read");
        check_quiet_levels;
        finish_case("first read after a reset");

        $display("fifo_dc_tb: %0d words written, %0d read", written, taken);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fifo_dc_tb: failures");
        $finish(0);
    end

    // Watchdog
    initial begin
        #20000000000;
        $display("FAIL watchdog: bench did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "fifo_dc_tb: time-out");
    end

endmodule
