// Region queue testbench

`timescale 1ns/1ps

module tb_link_region_queue;

    parameter WR_PERIOD = 16.667;
    parameter RD_PERIOD = 8.0;
    parameter PACKETS = 3000;
    parameter OWN_HEADS = 1;
    parameter RESET_SYNC = 1;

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

    // Give the queue two resets synchronized apart when it has no
    // synchronizers of its own, as its owner must.
    wire queue_wr_rst_n;
    wire queue_rd_rst_n;

    generate
        if (RESET_SYNC) begin : own_reset
            assign queue_wr_rst_n = wr_rst_n;
            assign queue_rd_rst_n = rd_rst_n;
        end else begin : shared_reset
            lib_reset_sync wr_reset (
                .clk       (wr_clk),
                .rst_in_n  (wr_rst_n & rd_rst_n),
                .rst_out_n (queue_wr_rst_n)
            );

            lib_reset_sync rd_reset (
                .clk       (rd_clk),
                .rst_in_n  (wr_rst_n & rd_rst_n),
                .rst_out_n (queue_rd_rst_n)
            );
        end
    endgenerate

    link_region_queue #(
        .WIDTH         (WIDTH),
        .DEPTH_LOG2    (4),
        .REGIONS       (REGIONS),
        .OWN_HEADS (OWN_HEADS),
        .RESET_SYNC    (RESET_SYNC)
    ) queue (
        .wr_clk   (wr_clk),
        .wr_rst_n (queue_wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst_n (queue_rd_rst_n),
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

    // Time every region 0 word written while region 0 holds no other word,
    // from the write edge to the read edge that shows it, and count the
    // packets of region 2 taken while region 1 is refused throughout. The
    // first synchronizer stage can miss the write edge by almost a read
    // period, so the word is shown at the fourth read edge after the write
    // edge, 3 to 4 read periods after it.
    localparam real LATENCY_LIMIT = 4 * RD_PERIOD + 0.001;
    integer probe_packet = -1;
    realtime probe_start = 0;
    realtime probe_time = 0;
    realtime read_edge_before = 0;
    integer probes = 0;
    realtime worst_time = 0;
    realtime best_time = 1.0e9;
    integer passed_stall = 0;
    reg     region_1_stall = 1'b0;
    always @(posedge rd_clk) region_1_stall <= ($time / 50000) % 5 == 2;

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
                if (accepted && r == 0 && sent[0] == received[0] && probe_packet < 0 && $time > 1000) begin
                    probe_packet = sent[0];
                    probe_start = $realtime;
                end
                if (accepted)
                    sent[r] = sent[r] + 1;
                if (!wr_valid[r] || accepted) begin
                    // pause region 0 now and then, so it drains and its next word is timed
                    if (sent[r] < PACKETS && $random(seed) % 3 == 0 && !(r == 0 && ($time / 400) % 3 != 0)) begin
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
    // With head registers a shown word must stay until it is taken, because
    // the transmitter decides a cycle ahead which word it will take.
    reg  [REGIONS-1:0]       last_valid = 0;
    reg  [REGIONS-1:0]       last_take = 0;
    reg  [REGIONS*WIDTH-1:0] last_data = 0;
    integer withdrawn = 0;

    always @(posedge rd_clk) begin
        for (r = 0; r < REGIONS; r = r + 1)
            if (OWN_HEADS && rd_rst_n && last_valid[r] && !last_take[r] &&
                (!rd_valid[r] || rd_data[r*WIDTH +: WIDTH] !== last_data[r*WIDTH +: WIDTH])) begin
                withdrawn = withdrawn + 1;
                failures = failures + 1;
                if (withdrawn < 10)
                    $display("FAIL region %0d word withdrawn or changed before it was taken at %0t", r, $time);
            end
        last_valid = rd_valid;
        last_take = rd_valid & rd_ready;
        last_data = rd_data;
        if (failures > 20) begin
            $display("FAIL %0d errors, stopped", failures);
            $finish;
        end
        if (probe_packet >= 0 && rd_valid[0] && rd_data[31:0] == probe_packet) begin
            probe_time = read_edge_before - probe_start;
            probes = probes + 1;
            if (probe_time > worst_time)
                worst_time = probe_time;
            if (probe_time < best_time)
                best_time = probe_time;
            probe_packet = -1;
        end
        read_edge_before = $realtime;
        if (rd_rst_n) begin
            if (region_1_stall && rd_valid[2] && rd_ready[2])
                passed_stall = passed_stall + 1;
            for (r = 0; r < REGIONS; r = r + 1) begin
                if (rd_valid[r] && rd_ready[r]) begin
                    if (rd_data[r*WIDTH +: WIDTH] !== {r[3:0], 32'd0, received[r]}) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("FAIL region %0d packet %0d read as %h", r, received[r], rd_data[r*WIDTH +: WIDTH]);
                    end
                    received[r] = received[r] + 1;
                end
                rd_ready[r] <= ($time / 20000) % 4 == 3 ? 1'b0 :
                               (r == 1 && region_1_stall) ? 1'b0 : ($random(seed) % 4 != 0);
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
        $display("link-region-queue: write period %0.3f ns, read period %0.3f ns, head register %0d, own reset synchronizers %0d, seed %0d",
                 WR_PERIOD, RD_PERIOD, OWN_HEADS, RESET_SYNC, seed);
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
        $display("link-region-queue: %0d region 0 words timed, %0.3f to %0.3f ns (limit %0.3f ns), %0d region 2 words taken while region 1 stalls",
                 probes, best_time, worst_time, LATENCY_LIMIT, passed_stall);
        if (probes < 100 || worst_time > LATENCY_LIMIT) begin
            failures = failures + 1;
            $display("FAIL region 0 word shown late or never timed");
        end
        if (passed_stall == 0) begin
            failures = failures + 1;
            $display("FAIL region 2 held up behind a refused region 1");
        end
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
