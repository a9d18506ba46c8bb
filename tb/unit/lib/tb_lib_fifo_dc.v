// Dual-clock FIFO smoke test

`timescale 1ps / 1ps

module tb_lib_fifo_dc;

    parameter DEPTH_LOG2 = 4;
    parameter RAM_STYLE = "reg";
    parameter WR_PERIOD = 8000;
    parameter RD_PERIOD = 16667;
    parameter ROUNDS = 40;
    parameter SEED = 1;
    parameter RESET_SYNC = 1;

    localparam WIDTH = 32;
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam QUEUE_SIZE = 1 << 16;

    reg              wr_clk = 1'b0;
    reg              rd_clk = 1'b0;
    reg              wr_rst_n = 1'b0;
    reg              rd_rst_n = 1'b0;
    reg              wr_valid = 1'b0;
    wire             wr_ready;
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    wire [DEPTH_LOG2:0] wr_level;
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire [DEPTH_LOG2:0] rd_level;

    // Give the FIFO two resets synchronized apart when it has no
    // synchronizers of its own, as its owner must.
    wire fifo_wr_rst_n;
    wire fifo_rd_rst_n;

    generate
        if (RESET_SYNC) begin : own_reset
            assign fifo_wr_rst_n = wr_rst_n;
            assign fifo_rd_rst_n = rd_rst_n;
        end else begin : shared_reset
            lib_reset_sync wr_reset (
                .clk       (wr_clk),
                .rst_in_n  (wr_rst_n & rd_rst_n),
                .rst_out_n (fifo_wr_rst_n)
            );

            lib_reset_sync rd_reset (
                .clk       (rd_clk),
                .rst_in_n  (wr_rst_n & rd_rst_n),
                .rst_out_n (fifo_rd_rst_n)
            );
        end
    endgenerate

    lib_fifo_dc #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2),
        .RAM_STYLE  (RAM_STYLE),
        .RESET_SYNC (RESET_SYNC)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .wr_level (wr_level),
        .rd_clk   (rd_clk),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data),
        .rd_level (rd_level)
    );

    always #(WR_PERIOD / 2) wr_clk = ~wr_clk;
    always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

    // expected words, oldest at head
    reg [WIDTH-1:0] expected [0:QUEUE_SIZE-1];
    integer head = 0;
    integer tail = 0;
    integer errors = 0;
    integer written = 0;
    integer taken = 0;
    integer flushed = 0;
    integer full_seen = 0;
    integer early_writes = 0;
    integer early_reads = 0;
    integer early_write_tries = 0;
    integer early_read_tries = 0;
    integer seed = SEED;

    // traffic knobs
    integer write_percent = 70;
    integer read_percent = 70;
    reg     writer_on = 1'b1;
    reg     wr_reset_ended = 1'b0;
    reg     rd_reset_ended = 1'b0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("%0t ERROR %0s", $time, message);
            if (errors > 10) begin
                $display("FAIL tb_lib_fifo_dc (%0s, depth %0d)", RAM_STYLE, DEPTH);
                $fatal(1);
            end
        end
    endtask

    // Drop everything not yet read when either reset is asserted, because the
    // FIFO clears both pointers.
    always @(negedge wr_rst_n or negedge rd_rst_n) begin
        flushed = flushed + (tail - head);
        head = tail;
    end

    // writer
    always @(posedge wr_clk) begin
        if (!wr_rst_n || !rd_rst_n) begin
            if (wr_ready)
                fail("wr_ready high while a side is in reset");
            if (wr_level != 0)
                fail("wr_level not cleared in reset");
        end
        if (wr_level > DEPTH)
            fail("wr_level above depth");
        if (!wr_ready && wr_rst_n && rd_rst_n && wr_level == DEPTH)
            full_seen = full_seen + 1;

        if (wr_reset_ended && wr_valid)
            early_write_tries = early_write_tries + 1;
        if (wr_valid && wr_ready) begin
            expected[tail % QUEUE_SIZE] = wr_data;
            tail = tail + 1;
            written = written + 1;
            if (wr_reset_ended)
                early_writes = early_writes + 1;
            wr_data <= wr_data + 1'b1;
            wr_valid <= writer_on && (($random(seed) & 127) < write_percent * 128 / 100);
        end else if (!wr_valid) begin
            wr_valid <= writer_on && (($random(seed) & 127) < write_percent * 128 / 100);
        end
        wr_reset_ended <= 1'b0;
    end

    // reader
    always @(posedge rd_clk) begin
        if (!wr_rst_n || !rd_rst_n) begin
            if (rd_valid)
                fail("rd_valid high while a side is in reset");
            if (rd_level != 0)
                fail("rd_level not cleared in reset");
        end
        if (rd_level > DEPTH)
            fail("rd_level above depth");
        if (rd_valid && rd_level == 0)
            fail("rd_valid with rd_level zero");

        if (rd_reset_ended && rd_ready)
            early_read_tries = early_read_tries + 1;
        if (rd_valid && rd_ready) begin
            if (head == tail) begin
                $display("%0t word %0d read with nothing expected", $time, rd_data);
                fail("stale or duplicated word");
            end else if (rd_data !== expected[head % QUEUE_SIZE]) begin
                $display("%0t read %0d, expected %0d", $time, rd_data, expected[head % QUEUE_SIZE]);
                fail("word out of order or lost");
                head = head + 1;
            end else begin
                head = head + 1;
            end
            taken = taken + 1;
            if (rd_reset_ended)
                early_reads = early_reads + 1;
        end
        rd_ready <= ($random(seed) & 127) < read_percent * 128 / 100;
        rd_reset_ended <= 1'b0;
    end

    // Assert a reset between clock edges and release it on an edge of its own
    // clock, with the other side still driving traffic.
    task reset_write_side;
        input integer cycles;
        begin
            #((($random(seed) & 32'h7fffffff) % WR_PERIOD) + 1);
            wr_rst_n = 1'b0;
            repeat (cycles) @(posedge wr_clk);
            wr_valid <= 1'b1;
            @(posedge wr_clk);
            wr_rst_n <= 1'b1;
            wr_reset_ended <= 1'b1;
        end
    endtask

    task reset_read_side;
        input integer cycles;
        begin
            #((($random(seed) & 32'h7fffffff) % RD_PERIOD) + 1);
            rd_rst_n = 1'b0;
            repeat (cycles) @(posedge rd_clk);
            rd_ready <= 1'b1;
            @(posedge rd_clk);
            rd_rst_n <= 1'b1;
            rd_reset_ended <= 1'b1;
        end
    endtask

    integer round;
    integer choice;
    integer drain;

    initial begin
        $display("tb_lib_fifo_dc: RAM_STYLE %0s, depth %0d, write %0d ps, read %0d ps, own reset synchronizers %0d",
                 RAM_STYLE, DEPTH, WR_PERIOD, RD_PERIOD, RESET_SYNC);

        // start both sides
        repeat (3) @(posedge wr_clk);
        wr_rst_n <= 1'b1;
        repeat (3) @(posedge rd_clk);
        rd_rst_n <= 1'b1;

        for (round = 0; round < ROUNDS; round = round + 1) begin
            // vary the load to reach full and empty
            choice = ($random(seed) & 32'h7fffffff) % 4;
            case (choice)
                0: begin write_percent = 95; read_percent = 5; end
                1: begin write_percent = 20; read_percent = 95; end
                2: begin write_percent = 100; read_percent = 100; end
                default: begin write_percent = 60; read_percent = 60; end
            endcase
            repeat (50 + (($random(seed) & 32'h7fffffff) % 200) + (choice == 0 ? 2 * DEPTH : 0)) @(posedge wr_clk);

            // reset one side or both in mid-traffic
            choice = ($random(seed) & 32'h7fffffff) % 3;
            if (choice == 0) begin
                reset_write_side(1 + (($random(seed) & 32'h7fffffff) % 6));
            end else if (choice == 1) begin
                reset_read_side(1 + (($random(seed) & 32'h7fffffff) % 6));
            end else begin
                fork
                    reset_write_side(1 + (($random(seed) & 32'h7fffffff) % 6));
                    reset_read_side(1 + (($random(seed) & 32'h7fffffff) % 6));
                join
            end
            if (round % 10 == 9)
                $display("%0t round %0d: %0d written, %0d read, %0d flushed by resets",
                         $time, round + 1, written, taken, flushed);
        end

        // stop writing and drain
        writer_on = 1'b0;
        read_percent = 100;
        @(posedge wr_clk);
        while (wr_valid) @(posedge wr_clk);
        drain = 0;
        while (head != tail && drain < 20 * DEPTH + 100) begin
            @(posedge rd_clk);
            drain = drain + 1;
        end
        repeat (10) @(posedge rd_clk);

        if (head != tail)
            fail("words left unread after draining");
        if (full_seen == 0)
            fail("FIFO never filled");
        if (taken == 0)
            fail("nothing read");
        if (written != taken + flushed)
            fail("written count does not match read plus flushed");

        if (early_write_tries == 0 || early_read_tries == 0)
            fail("no access in the first cycle after a reset");

        $display("written %0d, read %0d, flushed %0d, full in %0d cycles", written, taken, flushed, full_seen);
        $display("first cycle after a reset: %0d writes tried (%0d accepted), %0d reads tried (%0d accepted)",
                 early_write_tries, early_writes, early_read_tries, early_reads);
        if (errors == 0) begin
            $display("PASS tb_lib_fifo_dc (%0s, depth %0d)", RAM_STYLE, DEPTH);
            $finish;
        end else begin
            $display("FAIL tb_lib_fifo_dc (%0s, depth %0d)", RAM_STYLE, DEPTH);
            $fatal(1);
        end
    end

endmodule
