// Region queue testbench

`timescale 1ns/1ps

module tb_link_region_queue;

    parameter WR_PERIOD = 16.667;
    parameter RD_PERIOD = 8.0;
    parameter PACKETS = 3000;

    localparam REGIONS = 3;
    localparam WIDTH = 68;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst_n = 1'b0;
    reg rd_rst_n = 1'b0;
    always #(WR_PERIOD / 2) wr_clk = !wr_clk;
    always #(RD_PERIOD / 2) rd_clk = !rd_clk;

    reg  [REGIONS-1:0]       wr_valid = 0;
    wire [REGIONS-1:0]       wr_ready;
    reg  [REGIONS*WIDTH-1:0] wr_data = 0;
    wire [REGIONS-1:0]       rd_valid;
    reg  [REGIONS-1:0]       rd_ready = 0;
    wire [REGIONS*WIDTH-1:0] rd_data;

    link_region_queue #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (4),
        .REGIONS    (REGIONS)
    ) queue (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    integer sent [0:REGIONS-1];
    integer received [0:REGIONS-1];
    integer failures = 0;
    integer writes_together = 0;
    integer full_seen = 0;
    integer seed = 1;
    integer r;

    // Offer numbered packets on every region at random, holding each until
    // it is taken.
    reg accepted;
    always @(posedge wr_clk) begin
        if (wr_rst_n) begin
            if (wr_valid[0] + wr_valid[1] + wr_valid[2] > 1)
                writes_together = writes_together + 1;
            for (r = 0; r < REGIONS; r = r + 1) begin
                accepted = wr_valid[r] && wr_ready[r];
                if (wr_valid[r] && !wr_ready[r])
                    full_seen = full_seen + 1;
                if (accepted)
                    sent[r] = sent[r] + 1;
                if (!wr_valid[r] || accepted) begin
                    if (sent[r] < PACKETS && $random(seed) % 3 == 0) begin
                        wr_valid[r] <= 1'b1;
                        wr_data[r*WIDTH +: WIDTH] <= {r[3:0], 32'd0, sent[r]};
                    end else begin
                        wr_valid[r] <= 1'b0;
                    end
                end
            end
        end
    end

    // Take packets at random, in bursts and stalls, and check their order.
    always @(posedge rd_clk) begin
        if (rd_rst_n) begin
            for (r = 0; r < REGIONS; r = r + 1) begin
                if (rd_valid[r] && rd_ready[r]) begin
                    if (rd_data[r*WIDTH +: WIDTH] !== {r[3:0], 32'd0, received[r]}) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("FAIL region %0d packet %0d read as %h", r, received[r], rd_data[r*WIDTH +: WIDTH]);
                    end
                    received[r] = received[r] + 1;
                end
                rd_ready[r] <= ($time / 20000) % 4 == 3 ? 1'b0 : ($random(seed) % 4 != 0);
            end
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (r = 0; r < REGIONS; r = r + 1) begin
            sent[r] = 0;
            received[r] = 0;
        end
        $display("link-region-queue: write period %0.3f ns, read period %0.3f ns, seed %0d", WR_PERIOD, RD_PERIOD, seed);
        #100 wr_rst_n = 1'b1;
        #37 rd_rst_n = 1'b1;
        wait (received[0] == PACKETS && received[1] == PACKETS && received[2] == PACKETS || $time > 20000000);
        #1000;
        for (r = 0; r < REGIONS; r = r + 1) begin
            $display("link-region-queue: region %0d sent %0d received %0d", r, sent[r], received[r]);
            if (sent[r] != PACKETS || received[r] != PACKETS) begin
                failures = failures + 1;
                $display("FAIL region %0d incomplete", r);
            end
        end
        $display("link-region-queue: %0d cycles with writes offered on several regions, %0d full refusals",
                 writes_together, full_seen);
        if (writes_together == 0 || full_seen == 0) begin
            failures = failures + 1;
            $display("FAIL the run never offered several writes at once or never filled a region");
        end
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", failures);
        $finish;
    end

endmodule
