// Core units smoke testbench

`timescale 1ns/1ps

module core_smoke_tb;

    localparam DAT = 4'd0;
    localparam HDR = 4'd1;
    localparam TRM = 4'd2;
    localparam QUEUE = 1024;
    localparam LOG = 256;
    localparam HUB = 16'hF000;
    localparam MASTER = 16'hA000;
    localparam TRIGGER_BUDGET = 5;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8 clk = !clk;

    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Link-layer models, one queue per port and channel
    reg  [69:0] rx_queue [0:39*QUEUE-1];
    integer     rx_head [0:38];
    integer     rx_tail [0:38];
    reg  [67:0] tx_log [0:39*LOG-1];
    integer     tx_count [0:38];
    reg  [12:0] port_up = 13'h000F;
    reg  [12:0] port_restart = 13'h0000;

    wire [38:0]      core_rx_valid;
    wire [38:0]      core_rx_ready;
    wire [39*68-1:0] core_rx_data;
    wire [38:0]      xbar_rx_credit;
    wire [38:0]      core_tx_valid;
    wire [38:0]      core_tx_ready;
    wire [39*68-1:0] core_tx_data;
    wire [11:0]      readout_credit;
    wire [11:0]      block_end;
    wire [11:0]      block_bad;
    reg  [38:0]      tx_stall = 39'h0;

    // Port-end stages between the link-layer models and the core units, as in hub_core
    wire [38:0]      stage_rx_valid;
    wire [38:0]      stage_rx_credit;
    wire [39*68-1:0] stage_rx_data;
    wire [12:0]      stage_block_end;
    wire [12:0]      stage_block_bad;
    wire [38:0]      stage_tx_valid;
    wire [38:0]      stage_tx_ready;
    wire [39*68-1:0] stage_tx_data;
    wire [12:0]      stage_port_up;
    wire [12:0]      stage_port_restart;
    wire [12:0]      stage_port_lock;
    wire [12:0]      stage_port_left;

    genvar s;
    generate
        for (s = 0; s < 13; s = s + 1) begin : port
            // The uplink's readout channel ends in a two-entry crossbar queue
            xbar_port #(.READOUT_CREDITS(s == 0 ? 2 : 4)) boundary (
                .clk(clk), .rst_n(rst_n),
                .link_rx_valid(core_rx_valid[3*s +: 3]), .link_rx_ready(core_rx_ready[3*s +: 3]),
                .link_rx_data(core_rx_data[3*68*s +: 3*68]),
                .link_rx_block_end(s == 0 ? 1'b0 : block_end[s-1]), .link_rx_block_bad(s == 0 ? 1'b0 : block_bad[s-1]),
                .link_tx_valid(core_tx_valid[3*s +: 3]), .link_tx_ready(core_tx_ready[3*s +: 3]),
                .link_tx_data(core_tx_data[3*68*s +: 3*68]),
                .link_up(port_up[s]), .link_restart(port_restart[s]), .link_lock(port_up[s]),
                .core_rx_valid(stage_rx_valid[3*s +: 3]), .core_rx_credit(stage_rx_credit[3*s +: 3]),
                .core_rx_data(stage_rx_data[3*68*s +: 3*68]),
                .core_rx_block_end(stage_block_end[s]), .core_rx_block_bad(stage_block_bad[s]),
                .core_tx_valid(stage_tx_valid[3*s +: 3]), .core_tx_ready(stage_tx_ready[3*s +: 3]),
                .core_tx_data(stage_tx_data[3*68*s +: 3*68]),
                .port_up(stage_port_up[s]), .port_restart(stage_port_restart[s]), .port_lock(stage_port_lock[s]),
                .port_left(stage_port_left[s])
            );
        end
    endgenerate

    genvar k;
    generate
        for (k = 0; k < 39; k = k + 1) begin : link
            wire [69:0] head = rx_queue[k*QUEUE + rx_head[k]];
            assign core_rx_valid[k] = rx_head[k] != rx_tail[k];
            assign core_rx_data[k*68 +: 68] = head[67:0];
            if (k % 3 == 1 && k > 1) begin : readout
                assign stage_rx_credit[k] = readout_credit[k/3-1];
                assign block_end[k/3-1] = head[68];
                assign block_bad[k/3-1] = head[69];
            end else begin : other
                assign stage_rx_credit[k] = xbar_rx_credit[k];
            end
            assign core_tx_ready[k] = !tx_stall[k];

            always @(posedge clk) begin
                if (core_rx_valid[k] && core_rx_ready[k])
                    rx_head[k] <= rx_head[k] + 1;
                if (core_tx_valid[k] && core_tx_ready[k]) begin
                    tx_log[k*LOG + tx_count[k]] <= core_tx_data[k*68 +: 68];
                    tx_count[k] <= tx_count[k] + 1;
                end
            end
        end
    endgenerate

    // Core units
    wire        readout_start;
    wire [15:0] readout_number;
    wire [7:0]  readout_type;
    wire [11:0] readout_ports;
    wire        readout_done;
    wire [11:0] readout_missing;
    wire [15:0] readout_status;
    wire [11:0] active_ports;
    wire        local_request_valid, local_request_ready, local_reply_valid, local_reply_ready;
    wire [67:0] local_request_data, local_reply_data;
    wire [15:0] hub_address;
    wire [7:0]  hub_group;
    wire [12:0] port_enable;
    wire [15:0] trigger_timeout_us, readout_timeout_us, slow_control_timeout_us;
    wire [11:0] active_trigger, active_slow_control;
    wire        slow_control_idle;
    wire [3:0]  trigger_discard_increment, slow_control_discard_increment;
    wire        trigger_timeout_event, trigger_overlap_event, trigger_lost_event;
    wire        slow_control_timeout_event, slow_control_overflow_event;
    wire        readout_timeout_event, late_event;
    wire        event_valid, event_last, event_late;
    reg         event_ready = 1'b1;
    wire [63:0] event_data;
    wire [31:0] event_seq;
    wire        host_reply_valid;
    wire [67:0] host_reply_data;
    wire        host_request_ready;

    // Host bridge model
    reg  [67:0] host_queue [0:15];
    reg  [67:0] host_log [0:15];
    integer     host_head = 0;
    integer     host_tail = 0;
    integer     host_count = 0;
    wire        host_request_valid = host_head != host_tail;
    wire [67:0] host_request_data = host_queue[host_head];
    always @(posedge clk) begin
        if (host_request_valid && host_request_ready)
            host_head <= host_head + 1;
        if (host_reply_valid) begin
            host_log[host_count] <= host_reply_data;
            host_count <= host_count + 1;
        end
    end
    wire [6:0]  soft_reset;

    crossbar xbar (
        .clk(clk), .rst_n(rst_n),
        .core_rx_valid(stage_rx_valid), .core_rx_credit(xbar_rx_credit), .core_rx_data(stage_rx_data),
        .core_tx_valid(stage_tx_valid), .core_tx_ready(stage_tx_ready), .core_tx_data(stage_tx_data),
        .port_up(stage_port_up), .port_restart(stage_port_restart),
        .port_hung(13'h0000), .port_drop(), .port_left(stage_port_left),
        .host_request_valid(host_request_valid), .host_request_ready(host_request_ready),
        .host_request_data(host_request_data),
        .host_reply_valid(host_reply_valid), .host_reply_ready(1'b1), .host_reply_data(host_reply_data),
        .local_request_valid(local_request_valid), .local_request_ready(local_request_ready),
        .local_request_data(local_request_data),
        .local_reply_valid(local_reply_valid), .local_reply_ready(local_reply_ready),
        .local_reply_data(local_reply_data),
        .readout_start(readout_start), .readout_number(readout_number), .readout_type(readout_type),
        .readout_ports(readout_ports), .readout_done(readout_done), .readout_missing(readout_missing),
        .readout_status(readout_status), .active_ports(active_ports),
        .hub_address(hub_address), .port_enable(port_enable),
        .trigger_timeout_us(trigger_timeout_us), .slow_control_timeout_us(slow_control_timeout_us),
        .active_trigger(active_trigger), .active_slow_control(active_slow_control),
        .hung_ports(), .hung_drop_event(),
        .slow_control_idle(slow_control_idle),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event)
    );

    wire [12*68-1:0] readout_data;
    generate
        for (k = 1; k < 13; k = k + 1) begin : readout_wiring
            assign readout_data[(k-1)*68 +: 68] = stage_rx_data[(k*3+1)*68 +: 68];
        end
    endgenerate
    wire [11:0] readout_valid = {stage_rx_valid[37], stage_rx_valid[34], stage_rx_valid[31], stage_rx_valid[28],
                                 stage_rx_valid[25], stage_rx_valid[22], stage_rx_valid[19], stage_rx_valid[16],
                                 stage_rx_valid[13], stage_rx_valid[10], stage_rx_valid[7], stage_rx_valid[4]};

    subevent_builder builder (
        .clk(clk), .rst_n(rst_n),
        .readout_valid(readout_valid), .readout_credit(readout_credit), .readout_data(readout_data),
        .readout_block_end(stage_block_end[12:1]), .readout_block_bad(stage_block_bad[12:1]),
        .port_up(stage_port_up), .port_restart(stage_port_restart), .port_hung(13'h0000),
        .readout_start(readout_start), .readout_number(readout_number), .readout_type(readout_type),
        .readout_ports(readout_ports), .readout_done(readout_done), .readout_missing(readout_missing),
        .readout_status(readout_status),
        .hub_address(hub_address), .readout_timeout_us(readout_timeout_us),
        .readout_timeout_event(readout_timeout_event), .late_event(late_event),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .event_last(event_last), .event_late(event_late), .event_seq(event_seq)
    );

    sc_endpoint endpoint (
        .clk(clk), .rst_n(rst_n), .hard_rst_n(rst_n),
        .request_valid(local_request_valid), .request_ready(local_request_ready),
        .request_data(local_request_data),
        .reply_valid(local_reply_valid), .reply_ready(local_reply_ready), .reply_data(local_reply_data),
        .port_up(stage_port_up), .port_lock(stage_port_lock),
        .active_trigger(active_trigger), .active_readout(active_ports),
        .active_slow_control(active_slow_control), .slow_control_idle(slow_control_idle),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event),
        .readout_timeout_event(readout_timeout_event), .late_event(late_event),
        .hub_address(hub_address), .hub_group(hub_group), .port_enable(port_enable),
        .trigger_timeout_us(trigger_timeout_us), .readout_timeout_us(readout_timeout_us),
        .slow_control_timeout_us(slow_control_timeout_us),
        .source_mac(), .source_ip(), .source_udp_port(), .dest_mac(), .dest_ip(), .dest_udp_port(),
        .soft_reset(soft_reset)
    );

    // Event stream log with a stalling sink
    reg  [65:0] event_log [0:2047];
    reg  [31:0] event_seq_log [0:2047];
    integer     event_cycle_log [0:2047];
    integer     event_count = 0;
    reg         steady_sink = 1'b0;
    reg  [15:0] lfsr = 16'hACE1;
    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        event_ready <= steady_sink | lfsr[3] | lfsr[7];
        if (event_valid && event_ready) begin
            event_log[event_count] <= {event_last, event_late, event_data};
            event_seq_log[event_count] <= event_seq;
            event_cycle_log[event_count] <= cycle;
            event_count <= event_count + 1;
        end
    end

    // Trigger latency monitor, every trigger to ports 1 to 3
    integer offered [0:63];
    integer worst_latency = 0;
    integer triggers_timed = 0;
    integer m;
    initial for (m = 0; m < 64; m = m + 1) offered[m] = -1;
    always @(posedge clk) begin
        if (core_rx_valid[0] && offered[rx_head[0]] < 0)
            offered[rx_head[0]] = cycle;
        for (m = 1; m < 4; m = m + 1)
            if (core_tx_valid[m*3] && core_tx_ready[m*3]) begin
                triggers_timed = triggers_timed + 1;
                if (cycle - offered[tx_count[m*3]] > worst_latency)
                    worst_latency = cycle - offered[tx_count[m*3]];
            end
    end

    // Credit overrun monitor, every queue that a port end sends to
    integer overruns = 0;
    task note_overrun;
        input [255:0] label;
        begin
            overruns = overruns + 1;
            if (overruns <= 4)
                $display("FAIL credit overrun at %0s, cycle %0d", label, cycle);
        end
    endtask

    always @(posedge clk) begin
        if (xbar.trigger_input.in_valid && xbar.trigger_input.count == xbar.trigger_input.DEPTH)
            note_overrun("uplink trigger");
        if (xbar.readout_input.in_valid && xbar.readout_input.count == xbar.readout_input.DEPTH)
            note_overrun("uplink readout");
        if (xbar.control_input.in_valid && xbar.control_input.count == xbar.control_input.DEPTH)
            note_overrun("uplink slow control");
    end

    generate
        for (k = 1; k < 13; k = k + 1) begin : overrun
            always @(posedge clk) begin
                if (xbar.downstream[k].busy_input.in_valid &&
                    xbar.downstream[k].busy_input.count == xbar.downstream[k].busy_input.DEPTH)
                    note_overrun("busy reply");
                if (xbar.downstream[k].control_reply_input.in_valid &&
                    xbar.downstream[k].control_reply_input.count == xbar.downstream[k].control_reply_input.DEPTH)
                    note_overrun("slow-control reply");
                if (builder.port[k-1].input_stage.in_valid &&
                    builder.port[k-1].input_stage.count == builder.port[k-1].input_stage.DEPTH)
                    note_overrun("builder readout");
            end
        end
    endgenerate

    // Check the checksum of every endpoint reply
    reg [15:0] endpoint_sum = 16'h0000;
    integer    endpoint_trailers = 0;
    always @(posedge clk) begin
        if (local_reply_valid && local_reply_ready) begin
            case (local_reply_data[67:64])
                HDR: endpoint_sum <= 16'h0000;
                DAT: endpoint_sum <= endpoint_sum + half_sum(local_reply_data[63:0]);
                TRM: begin
                    endpoint_trailers = endpoint_trailers + 1;
                    checks = checks + 1;
                    if (local_reply_data[15:0] !== endpoint_sum) begin
                        errors = errors + 1;
                        $display("FAIL endpoint checksum %04h, expected %04h", local_reply_data[15:0],
                                 endpoint_sum);
                    end
                end
                default: ;
            endcase
        end
    end

    // Soft-reset monitor
    integer core_reset_rise = -1;
    integer core_reset_cycles = 0;
    integer lane_reset_cycles = 0;
    always @(posedge clk) begin
        if (soft_reset[2] && core_reset_rise < 0)
            core_reset_rise = cycle;
        if (soft_reset[2])
            core_reset_cycles = core_reset_cycles + 1;
        if (soft_reset[0])
            lane_reset_cycles = lane_reset_cycles + 1;
    end

    // Helpers
    task push;
        input integer port;
        input integer channel;
        input [3:0]   packet_type;
        input [63:0]  payload;
        input         last_in_block;
        input         bad;
        integer index;
        begin
            index = port*3 + channel;
            rx_queue[index*QUEUE + rx_tail[index]] = {bad, last_in_block, packet_type, payload};
            rx_tail[index] = rx_tail[index] + 1;
        end
    endtask

    // Return just after the edge, so stimulus never races the design
    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
            #1;
        end
    endtask

    task expect_equal;
        input [255:0] label;
        input [67:0]  seen;
        input [67:0]  wanted;
        begin
            checks = checks + 1;
            if (seen !== wanted) begin
                errors = errors + 1;
                $display("FAIL %0s: got %017h, expected %017h", label, seen, wanted);
            end
        end
    endtask

    task expect_packet;
        input [255:0] label;
        input integer port;
        input integer channel;
        input integer position;
        input [3:0]   packet_type;
        input [63:0]  payload;
        integer index;
        begin
            index = port*3 + channel;
            if (tx_count[index] <= position) begin
                errors = errors + 1;
                checks = checks + 1;
                $display("FAIL %0s: port %0d channel %0d sent only %0d packets", label, port, channel,
                         tx_count[index]);
            end else
                expect_equal(label, tx_log[index*LOG + position], {packet_type, payload});
        end
    endtask

    task expect_count;
        input [255:0] label;
        input integer port;
        input integer channel;
        input integer wanted;
        begin
            checks = checks + 1;
            if (tx_count[port*3 + channel] != wanted) begin
                errors = errors + 1;
                $display("FAIL %0s: port %0d channel %0d sent %0d packets, expected %0d", label,
                         port, channel, tx_count[port*3 + channel], wanted);
            end
        end
    endtask

    task expect_word;
        input [255:0] label;
        input integer position;
        input         last;
        input         late;
        input [63:0]  word;
        begin
            checks = checks + 1;
            if (event_count <= position) begin
                errors = errors + 1;
                $display("FAIL %0s: only %0d event words", label, event_count);
            end else if (event_log[position] !== {last, late, word}) begin
                errors = errors + 1;
                $display("FAIL %0s: word %0d is %017h, expected %017h", label, position,
                         event_log[position], {last, late, word});
            end
        end
    endtask

    function [15:0] half_sum;
        input [63:0] payload;
        half_sum = payload[63:48] + payload[47:32] + payload[31:16] + payload[15:0];
    endfunction

    // Send a request to the hub's registers
    task hub_write;
        input [15:0] number;
        input [15:0] register;
        input [31:0] data;
        begin
            push(0, 2, HDR, {MASTER, HUB, 16'd1, number}, 0, 0);
            push(0, 2, DAT, {8'h02, 8'h00, register, data}, 0, 0);
            push(0, 2, TRM, {MASTER, number, 16'h0000, 16'h0000}, 0, 0);
        end
    endtask

    task hub_read;
        input [15:0] number;
        input [15:0] register;
        begin
            push(0, 2, HDR, {MASTER, HUB, 16'd1, number}, 0, 0);
            push(0, 2, DAT, {8'h01, 8'h00, register, 32'h0}, 0, 0);
            push(0, 2, TRM, {MASTER, number, 16'h0000, 16'h0000}, 0, 0);
        end
    endtask

    integer i, p, base, uplink_control, sum;
    reg [63:0] payload;

    initial begin
        for (i = 0; i < 39; i = i + 1) begin
            rx_head[i] = 0;
            rx_tail[i] = 0;
            tx_count[i] = 0;
        end
        if ($test$plusargs("vcd")) begin
            $dumpfile("core_smoke.vcd");
            $dumpvars(0, core_smoke_tb);
        end
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(10);

        // Configure short time-outs
        $display("core-smoke: configure time-outs through the hub's registers");
        hub_write(16'd1, 16'h0010, 32'd3);
        hub_write(16'd2, 16'h0011, 32'd5);
        wait_cycles(60);
        expect_count("config replies", 0, 2, 6);
        expect_packet("config HDR", 0, 2, 0, HDR, {HUB, MASTER, 16'd1, 16'd1});
        expect_packet("config DAT", 0, 2, 1, DAT, {HUB, 16'h0010, 32'd3});
        expect_packet("config TRM", 0, 2, 2, TRM, {HUB, 16'd1, 16'h0000, 16'h0000});
        expect_packet("config DAT 2", 0, 2, 4, DAT, {HUB, 16'h0011, 32'd5});
        for (p = 1; p < 13; p = p + 1)
            expect_count("config not forwarded", p, 2, 0);
        uplink_control = 6;

        // Trigger broadcast and busy-release merge
        $display("core-smoke: trigger to ports 1 to 3 and busy-release merge");
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0010}, 0, 0);
        wait_cycles(8);
        for (p = 1; p < 4; p = p + 1)
            expect_packet("trigger forwarded", p, 0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0010});
        for (p = 4; p < 13; p = p + 1)
            expect_count("trigger not on a down port", p, 0, 0);

        push(1, 0, HDR, {16'h0101, HUB, 16'd0, 16'h0010}, 0, 0);
        push(1, 0, TRM, {16'h0101, 16'h0010, 16'h0001, 16'h0000}, 0, 0);
        push(3, 0, HDR, {16'h0103, HUB, 16'd0, 16'h0010}, 0, 0);
        push(3, 0, TRM, {16'h0103, 16'h0010, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(20);
        expect_count("merge waits for port 2", 0, 0, 0);
        push(2, 0, HDR, {16'h0102, HUB, 16'd0, 16'h0010}, 0, 0);
        push(2, 0, TRM, {16'h0102, 16'h0010, 16'h0002, 16'h0000}, 0, 0);
        wait_cycles(20);
        expect_count("busy merge", 0, 0, 2);
        expect_packet("busy HDR", 0, 0, 0, HDR, {HUB, MASTER, 16'd0, 16'h0010});
        expect_packet("busy TRM", 0, 0, 1, TRM, {HUB, 16'h0010, 16'h0003, 16'h0000});

        // Late busy-release reply and merge time-out
        $display("core-smoke: stale reply discarded, port 3 times out");
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0011}, 0, 0);
        wait_cycles(8);
        push(3, 0, HDR, {16'h0103, HUB, 16'd0, 16'h0010}, 0, 0);
        push(3, 0, TRM, {16'h0103, 16'h0010, 16'h0004, 16'h0000}, 0, 0);
        push(1, 0, HDR, {16'h0101, HUB, 16'd0, 16'h0011}, 0, 0);
        push(1, 0, TRM, {16'h0101, 16'h0011, 16'h0000, 16'h0000}, 0, 0);
        push(2, 0, HDR, {16'h0102, HUB, 16'd0, 16'h0011}, 0, 0);
        push(2, 0, TRM, {16'h0102, 16'h0011, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(100);
        expect_count("merge still open", 0, 0, 2);
        wait_cycles(200);
        expect_count("merge after time-out", 0, 0, 4);
        expect_packet("time-out TRM", 0, 0, 3, TRM, {HUB, 16'h0011, 16'h8000, 16'h0008});

        // Slow-control broadcast read, ports answer out of order
        $display("core-smoke: slow-control broadcast and ordered reply merge");
        push(0, 2, HDR, {MASTER, 16'hFFFF, 16'd1, 16'd3}, 0, 0);
        push(0, 2, DAT, {8'h01, 8'h00, 16'h0001, 32'h0}, 0, 0);
        push(0, 2, TRM, {MASTER, 16'd3, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        for (p = 1; p < 4; p = p + 1) begin
            expect_count("request forwarded", p, 2, 3);
            expect_packet("request DAT", p, 2, 1, DAT, {8'h01, 8'h00, 16'h0001, 32'h0});
        end
        for (p = 3; p >= 1; p = p - 1) begin
            push(p, 2, HDR, {16'h0100 + p[15:0], MASTER, 16'd1, 16'd3}, 0, 0);
            push(p, 2, DAT, {16'h0100 + p[15:0], 16'h0001, 32'h0000_0100 + p}, 0, 0);
            push(p, 2, TRM, {16'h0100 + p[15:0], 16'd3, 16'h0000, 16'h0000}, 0, 0);
            wait_cycles(6);
        end
        wait_cycles(40);
        expect_count("merged reply", 0, 2, uplink_control + 6);
        expect_packet("merged HDR", 0, 2, uplink_control, HDR, {HUB, MASTER, 16'd4, 16'd3});
        expect_packet("hub DAT first", 0, 2, uplink_control + 1, DAT, {HUB, 16'h0001, 32'h0000_F000});
        for (p = 1; p < 4; p = p + 1)
            expect_packet("port DAT in order", 0, 2, uplink_control + 1 + p, DAT,
                          {16'h0100 + p[15:0], 16'h0001, 32'h0000_0100 + p});
        expect_packet("merged TRM", 0, 2, uplink_control + 5, TRM, {HUB, 16'd3, 16'h0000, 16'h0000});
        uplink_control = uplink_control + 6;

        // Readout of three ports
        $display("core-smoke: readout of ports 1 to 3 into one sub-event");
        push(0, 1, HDR, {MASTER, 16'hFFFF, 8'h07, 8'h00, 16'h0010}, 0, 0);
        push(0, 1, TRM, {MASTER, 16'h0010, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        for (p = 1; p < 4; p = p + 1)
            expect_count("readout request forwarded", p, 1, 2);
        push(1, 1, HDR, {16'h0101, HUB, 16'd2, 16'h0010}, 0, 0);
        push(1, 1, DAT, 64'h1111_0000_0000_0001, 0, 0);
        push(1, 1, DAT, 64'h1111_0000_0000_0002, 0, 0);
        push(1, 1, TRM, {16'h0101, 16'h0010, 16'h0020, half_sum(64'h1111_0000_0000_0001) +
                                                      half_sum(64'h1111_0000_0000_0002)}, 1, 0);
        push(2, 1, HDR, {16'h0102, HUB, 16'd130, 16'h0010}, 0, 0);
        sum = 0;
        for (i = 0; i < 130; i = i + 1) begin
            payload = {16'h2222, 16'h0000, 16'h0000, i[15:0]};
            sum = sum + half_sum(payload);
            push(2, 1, DAT, payload, i == 126, 0);
        end
        push(2, 1, TRM, {16'h0102, 16'h0010, 16'h0000, sum[15:0]}, 1, 0);
        push(3, 1, HDR, {16'h0103, HUB, 16'd0, 16'h0010}, 0, 0);
        push(3, 1, TRM, {16'h0103, 16'h0010, 16'h0000, 16'h0000}, 1, 0);
        wait_cycles(600);
        base = 0;
        expect_word("sub-event header", base, 0, 0, {HUB, 16'h0010, 8'h07, 8'h01, 16'h0000});
        expect_word("port 1 block", base + 1, 0, 0, {16'hB10C, 8'd1, 8'h03, 16'd4, 16'h0000});
        expect_word("port 1 TRM", base + 5, 0, 0, {16'h0101, 16'h0010, 16'h0020, 16'h2225});
        expect_word("port 2 block 0", base + 6, 0, 0, {16'hB10C, 8'd2, 8'h01, 16'd128, 16'h0000});
        expect_word("port 2 last DAT of block 0", base + 6 + 128, 0, 0, {16'h2222, 32'h0, 16'd126});
        expect_word("port 3 block", base + 135, 0, 0, {16'hB10C, 8'd3, 8'h03, 16'd2, 16'h0000});
        expect_word("port 2 block 1", base + 138, 0, 0, {16'hB10C, 8'd2, 8'h02, 16'd4, 16'h0000});
        expect_word("port 2 block 1 first DAT", base + 139, 0, 0, {16'h2222, 32'h0, 16'd127});
        expect_word("trailer 0", base + 143, 0, 0, {16'hE0F5, 16'h0000, 16'h0000, 16'h0000});
        expect_word("trailer 1", base + 144, 1, 0, {32'd145, 32'd0});
        expect_equal("event_seq", event_seq_log[base], 68'd0);
        expect_count("readout status", 0, 1, 2);
        expect_packet("readout status HDR", 0, 1, 0, HDR, {HUB, MASTER, 16'd0, 16'h0010});
        expect_packet("readout status TRM", 0, 1, 1, TRM, {HUB, 16'h0010, 16'h0020, 16'h0000});

        // Readout with port 3 silent, then its late transfer
        $display("core-smoke: readout time-out and late sub-event");
        push(0, 1, HDR, {MASTER, 16'hFFFF, 8'h07, 8'h00, 16'h0011}, 0, 0);
        push(0, 1, TRM, {MASTER, 16'h0011, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        push(1, 1, HDR, {16'h0101, HUB, 16'd0, 16'h0011}, 0, 0);
        push(1, 1, TRM, {16'h0101, 16'h0011, 16'h0000, 16'h0000}, 1, 0);
        push(2, 1, HDR, {16'h0102, HUB, 16'd0, 16'h0011}, 0, 0);
        push(2, 1, TRM, {16'h0102, 16'h0011, 16'h0000, 16'h0000}, 1, 0);
        wait_cycles(400);
        push(3, 1, HDR, {16'h0103, HUB, 16'd0, 16'h0011}, 0, 0);
        push(3, 1, TRM, {16'h0103, 16'h0011, 16'h0000, 16'h0000}, 1, 0);
        wait_cycles(60);
        base = 145;
        expect_word("second header", base, 0, 0, {HUB, 16'h0011, 8'h07, 8'h01, 16'h0000});
        expect_word("second port 1 block", base + 1, 0, 0, {16'hB10C, 8'd1, 8'h03, 16'd2, 16'h0000});
        expect_word("second port 2 block", base + 4, 0, 0, {16'hB10C, 8'd2, 8'h03, 16'd2, 16'h0000});
        expect_word("second trailer 0", base + 7, 0, 0, {16'hE0F5, 16'h0008, 16'h0000, 16'h0004});
        expect_word("second trailer 1", base + 8, 1, 0, {32'd9, 32'd1});
        expect_packet("second status TRM", 0, 1, 3, TRM, {HUB, 16'h0011, 16'h8000, 16'h0008});
        base = 154;
        expect_word("late header", base, 0, 1, {HUB, 16'h0011, 8'h00, 8'h01, 16'h0000});
        expect_word("late block", base + 1, 0, 1, {16'hB10C, 8'd3, 8'h03, 16'd2, 16'h0000});
        expect_word("late trailer 0", base + 4, 0, 1, {16'hE0F5, 16'h0000, 16'h0000, 16'h0001});
        expect_word("late trailer 1", base + 5, 1, 1, {32'd6, 32'd2});
        expect_equal("late event_seq", event_seq_log[base + 5], 68'd2);
        checks = checks + 1;
        if (event_count != 160) begin
            errors = errors + 1;
            $display("FAIL event words: %0d, expected 160", event_count);
        end

        // Sustained readout, three ports of three blocks each
        $display("core-smoke: sustained readout of ports 1 to 3, three blocks each");
        steady_sink = 1'b1;
        push(0, 1, HDR, {MASTER, 16'hFFFF, 8'h07, 8'h00, 16'h0012}, 0, 0);
        push(0, 1, TRM, {MASTER, 16'h0012, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        for (p = 1; p < 4; p = p + 1) begin
            push(p, 1, HDR, {16'h0100 + p[15:0], HUB, 16'd382, 16'h0012}, 0, 0);
            sum = 0;
            for (i = 0; i < 382; i = i + 1) begin
                payload = {16'h3300 + p[15:0], 16'h0000, 16'h0000, i[15:0]};
                sum = sum + half_sum(payload);
                push(p, 1, DAT, payload, i == 126 || i == 254, 0);
            end
            push(p, 1, TRM, {16'h0100 + p[15:0], 16'h0012, 16'h0000, sum[15:0]}, 1, 0);
        end
        i = 0;
        while (event_count < 160 + 1164 && i < 5000) begin
            wait_cycles(1);
            i = i + 1;
        end
        base = 160;
        expect_word("sustained header", base, 0, 0, {HUB, 16'h0012, 8'h07, 8'h01, 16'h0000});
        expect_word("round 0 port 2", base + 130, 0, 0, {16'hB10C, 8'd2, 8'h01, 16'd128, 16'h0000});
        expect_word("round 1 port 1", base + 388, 0, 0, {16'hB10C, 8'd1, 8'h00, 16'd128, 16'h0000});
        expect_word("round 2 port 3", base + 1033, 0, 0, {16'hB10C, 8'd3, 8'h02, 16'd128, 16'h0000});
        expect_word("sustained trailer 0", base + 1162, 0, 0, {16'hE0F5, 16'h0000, 16'h0000, 16'h0000});
        expect_word("sustained trailer 1", base + 1163, 1, 0, {32'd1164, 32'd3});
        checks = checks + 1;
        if (event_count >= base + 1164) begin
            i = event_cycle_log[base + 1163] - event_cycle_log[base + 200] + 1;
            $display("core-smoke: %0d words in %0d cycles after the first two blocks", 964, i);
            if (i > 974) begin
                errors = errors + 1;
                $display("FAIL builder below one word per cycle");
            end
        end else begin
            errors = errors + 1;
            $display("FAIL sustained sub-event incomplete, %0d words", event_count - base);
        end
        steady_sink = 1'b0;

        // Port 1 drops after its first block, its remainder comes late
        $display("core-smoke: port 1 drops mid-transfer, remainder as a late sub-event");
        push(0, 1, HDR, {MASTER, 16'hFFFF, 8'h07, 8'h00, 16'h0013}, 0, 0);
        push(0, 1, TRM, {MASTER, 16'h0013, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        push(1, 1, HDR, {16'h0101, HUB, 16'd200, 16'h0013}, 0, 0);
        sum = 0;
        for (i = 0; i < 127; i = i + 1) begin
            payload = {16'h4401, 16'h0000, 16'h0000, i[15:0]};
            sum = sum + half_sum(payload);
            push(1, 1, DAT, payload, i == 126, 0);
        end
        for (p = 2; p < 4; p = p + 1) begin
            push(p, 1, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0013}, 0, 0);
            push(p, 1, TRM, {16'h0100 + p[15:0], 16'h0013, 16'h0000, 16'h0000}, 1, 0);
        end
        wait_cycles(400);
        port_up[1] = 1'b0;
        wait_cycles(20);
        base = 1324;
        expect_word("drop header", base, 0, 0, {HUB, 16'h0013, 8'h07, 8'h01, 16'h0000});
        expect_word("drop port 1 block kept", base + 1, 0, 0, {16'hB10C, 8'd1, 8'h01, 16'd128, 16'h0000});
        expect_word("drop port 3 block", base + 133, 0, 0, {16'hB10C, 8'd3, 8'h03, 16'd2, 16'h0000});
        expect_word("drop trailer 0", base + 136, 0, 0, {16'hE0F5, 16'h0002, 16'h0000, 16'h0000});
        expect_word("drop trailer 1", base + 137, 1, 0, {32'd138, 32'd4});
        expect_packet("drop status TRM", 0, 1, 7, TRM, {HUB, 16'h0013, 16'h8000, 16'h0002});
        for (i = 127; i < 200; i = i + 1) begin
            payload = {16'h4401, 16'h0000, 16'h0000, i[15:0]};
            sum = sum + half_sum(payload);
            push(1, 1, DAT, payload, 0, 0);
        end
        push(1, 1, TRM, {16'h0101, 16'h0013, 16'h0000, sum[15:0]}, 1, 0);
        wait_cycles(50);
        checks = checks + 1;
        if (event_count != base + 138) begin
            errors = errors + 1;
            $display("FAIL builder took data from a port that is down");
        end
        port_up[1] = 1'b1;
        wait_cycles(240);
        base = 1462;
        expect_word("remainder header", base, 0, 1, {HUB, 16'h0013, 8'h00, 8'h01, 16'h0000});
        expect_word("remainder block", base + 1, 0, 1, {16'hB10C, 8'd1, 8'h02, 16'd74, 16'h0000});
        expect_word("remainder trailer 0", base + 76, 0, 1, {16'hE0F5, 16'h0000, 16'h0000, 16'h0001});
        expect_word("remainder trailer 1", base + 77, 1, 1, {32'd78, 32'd5});
        checks = checks + 1;
        if (event_count != base + 78) begin
            errors = errors + 1;
            $display("FAIL event words: %0d, expected %0d", event_count, base + 78);
        end

        // Host and uplink requests at the same time
        $display("core-smoke: host and uplink requests serialized");
        host_queue[host_tail] = {4'd1, 16'hB000, HUB, 16'd1, 16'd9};
        host_queue[host_tail + 1] = {4'd0, 8'h01, 8'h00, 16'h0000, 32'h0};
        host_queue[host_tail + 2] = {4'd2, 16'hB000, 16'd9, 16'h0000, 16'h0000};
        host_tail = host_tail + 3;
        hub_read(16'd10, 16'h0001);
        wait_cycles(60);
        checks = checks + 3;
        if (host_count != 3 || host_log[1] !== {DAT, HUB, 16'h0000, 32'h0001_0100} ||
            host_log[0] !== {HDR, HUB, 16'hB000, 16'd1, 16'd9}) begin
            errors = errors + 1;
            $display("FAIL host reply: %0d packets, HDR %017h, DAT %017h", host_count, host_log[0], host_log[1]);
        end
        expect_packet("uplink reply beside host", 0, 2, uplink_control + 1, DAT, {HUB, 16'h0001, 32'h0000_F000});
        expect_count("uplink reply length", 0, 2, uplink_control + 3);
        uplink_control = uplink_control + 3;

        // Second trigger while the first merge is open
        $display("core-smoke: trigger during an open busy-release merge");
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0020}, 0, 0);
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0021}, 0, 0);
        wait_cycles(8);
        for (p = 1; p < 4; p = p + 1)
            expect_packet("second trigger forwarded at once", p, 0, 3, HDR,
                          {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0021});
        for (p = 1; p < 4; p = p + 1) begin
            push(p, 0, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0020}, 0, 0);
            push(p, 0, TRM, {16'h0100 + p[15:0], 16'h0020, 16'h0000, 16'h0000}, 0, 0);
            push(p, 0, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0021}, 0, 0);
            push(p, 0, TRM, {16'h0100 + p[15:0], 16'h0021, 16'h0010, 16'h0000}, 0, 0);
        end
        wait_cycles(40);
        expect_count("two merged replies", 0, 0, 8);
        expect_packet("first merge", 0, 0, 5, TRM, {HUB, 16'h0020, 16'h0000, 16'h0000});
        expect_packet("queued merge", 0, 0, 7, TRM, {HUB, 16'h0021, 16'h0010, 16'h0000});

        // Port 2 drops while a busy-release merge waits for it
        $display("core-smoke: port drop ends the wait of an open merge");
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0030}, 0, 0);
        wait_cycles(8);
        for (p = 1; p < 4; p = p + 2) begin
            push(p, 0, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0030}, 0, 0);
            push(p, 0, TRM, {16'h0100 + p[15:0], 16'h0030, 16'h0000, 16'h0000}, 0, 0);
        end
        wait_cycles(20);
        expect_count("merge waits for port 2", 0, 0, 8);
        port_up[2] = 1'b0;
        wait_cycles(10);
        expect_count("merge closed by the drop", 0, 0, 10);
        expect_packet("drop merge TRM", 0, 0, 9, TRM, {HUB, 16'h0030, 16'h8000, 16'h0004});
        port_up[2] = 1'b1;
        wait_cycles(6);

        // Six triggers in a row fill the merge queue
        $display("core-smoke: six triggers in a row, one merge lost");
        for (i = 0; i < 6; i = i + 1) begin
            push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0040 + i[15:0]}, 0, 0);
            wait_cycles(2);
        end
        wait_cycles(12);
        for (p = 1; p < 4; p = p + 1) begin
            expect_count("six triggers forwarded", p, 0, 11);
            for (i = 0; i < 6; i = i + 1) begin
                push(p, 0, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0040 + i[15:0]}, 0, 0);
                push(p, 0, TRM, {16'h0100 + p[15:0], 16'h0040 + i[15:0], 16'h0000, 16'h0000}, 0, 0);
            end
        end
        wait_cycles(120);
        expect_count("five merged replies", 0, 0, 20);
        expect_packet("last queued merge", 0, 0, 19, TRM, {HUB, 16'h0044, 16'h0000, 16'h0000});

        // Core soft reset waits for the merged reply
        $display("core-smoke: soft reset of lane_left and core");
        hub_write(16'd12, 16'h0030, 32'h0000_0005);
        i = 0;
        while (tx_count[2] < uplink_control + 3 && i < 200) begin
            wait_cycles(1);
            i = i + 1;
        end
        base = cycle;
        wait_cycles(60);
        checks = checks + 3;
        if (core_reset_rise < 0 || core_reset_rise < base) begin
            errors = errors + 1;
            $display("FAIL core reset at cycle %0d, merged reply out at %0d", core_reset_rise, base);
        end
        if (core_reset_cycles != 32) begin
            errors = errors + 1;
            $display("FAIL core reset held %0d cycles", core_reset_cycles);
        end
        if (lane_reset_cycles != 32) begin
            errors = errors + 1;
            $display("FAIL lane_left reset held %0d cycles", lane_reset_cycles);
        end
        uplink_control = uplink_control + 3;

        // Group request with register errors and a silent port
        $display("core-smoke: group request, register errors, slow-control time-out");
        hub_write(16'd15, 16'h0012, 32'd2);
        wait_cycles(40);
        uplink_control = uplink_control + 3;
        push(0, 2, HDR, {MASTER, 16'hFF00, 16'd2, 16'd16}, 0, 0);
        push(0, 2, DAT, {8'h01, 8'h00, 16'h0099, 32'h0}, 0, 0);
        push(0, 2, DAT, {8'h02, 8'h00, 16'h0004, 32'd5}, 0, 0);
        push(0, 2, TRM, {MASTER, 16'd16, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(14);
        expect_count("group request forwarded", 3, 2, 7);
        for (p = 1; p < 3; p = p + 1) begin
            push(p, 2, HDR, {16'h0100 + p[15:0], MASTER, 16'd2, 16'd16}, 0, 0);
            push(p, 2, DAT, {16'h0100 + p[15:0], 16'h0099, 32'h0000_0099}, 0, 0);
            push(p, 2, DAT, {16'h0100 + p[15:0], 16'h0004, 32'd5}, 0, 0);
            push(p, 2, TRM, {16'h0100 + p[15:0], 16'd16, 16'h0000, 16'h0000}, 0, 0);
        end
        wait_cycles(60);
        expect_count("slow-control merge waits for port 3", 0, 2, uplink_control);
        wait_cycles(200);
        expect_count("merged reply after the time-out", 0, 2, uplink_control + 8);
        expect_packet("group HDR", 0, 2, uplink_control, HDR, {HUB, MASTER, 16'd6, 16'd16});
        expect_packet("unknown register", 0, 2, uplink_control + 1, DAT, {HUB, 16'h0099, 32'h0});
        expect_packet("read-only write", 0, 2, uplink_control + 2, DAT, {HUB, 16'h0004, 32'd5});
        expect_packet("port 2 second DAT", 0, 2, uplink_control + 6, DAT, {16'h0102, 16'h0004, 32'd5});
        expect_packet("group TRM", 0, 2, uplink_control + 7, TRM, {HUB, 16'd16, 16'h8005, 16'h0008});
        uplink_control = uplink_control + 8;
        push(3, 2, HDR, {16'h0103, MASTER, 16'd2, 16'd16}, 0, 0);
        push(3, 2, TRM, {16'h0103, 16'd16, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(20);

        // Port 3 restarts while a busy-release merge waits for it
        $display("core-smoke: port restart ends the wait of an open merge");
        push(0, 0, HDR, {MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0050}, 0, 0);
        wait_cycles(8);
        for (p = 1; p < 3; p = p + 1) begin
            push(p, 0, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0050}, 0, 0);
            push(p, 0, TRM, {16'h0100 + p[15:0], 16'h0050, 16'h0000, 16'h0000}, 0, 0);
        end
        wait_cycles(20);
        @(negedge clk) port_restart[3] = 1'b1;
        @(negedge clk) port_restart[3] = 1'b0;
        wait_cycles(8);
        expect_count("merge closed by the restart", 0, 0, 22);
        expect_packet("restart merge TRM", 0, 0, 21, TRM, {HUB, 16'h0050, 16'h8000, 16'h0008});
        wait_cycles(6);

        // Counters
        $display("core-smoke: counters");
        hub_read(16'd4, 16'h0020);
        hub_read(16'd5, 16'h0021);
        hub_read(16'd6, 16'h0027);
        hub_read(16'd7, 16'h0028);
        hub_read(16'd11, 16'h0022);
        hub_read(16'd13, 16'h0023);
        hub_read(16'd14, 16'h0006);
        hub_read(16'd17, 16'h0024);
        hub_read(16'd18, 16'h0025);
        wait_cycles(200);
        expect_packet("discarded busy replies", 0, 2, uplink_control + 1, DAT, {HUB, 16'h0020, 32'd4});
        expect_packet("trigger time-outs", 0, 2, uplink_control + 4, DAT, {HUB, 16'h0021, 32'd1});
        expect_packet("readout time-outs", 0, 2, uplink_control + 7, DAT, {HUB, 16'h0027, 32'd1});
        expect_packet("late sub-events", 0, 2, uplink_control + 10, DAT, {HUB, 16'h0028, 32'd2});
        expect_packet("trigger overlaps", 0, 2, uplink_control + 13, DAT, {HUB, 16'h0022, 32'd6});
        expect_packet("trigger merges lost", 0, 2, uplink_control + 16, DAT, {HUB, 16'h0023, 32'd1});
        expect_packet("trigger mask after rejoin", 0, 2, uplink_control + 19, DAT, {HUB, 16'h0006, 32'h0000_000E});
        expect_packet("slow-control discards", 0, 2, uplink_control + 22, DAT, {HUB, 16'h0024, 32'd1});
        expect_packet("slow-control time-outs", 0, 2, uplink_control + 25, DAT, {HUB, 16'h0025, 32'd1});

        // Port 1 drops in the middle of a block, its session kept
        $display("core-smoke: port 1 drops mid-block, the block comes whole after the rejoin");
        wait_cycles(200);
        base = event_count;
        push(0, 1, HDR, {MASTER, 16'hFFFF, 8'h07, 8'h00, 16'h0061}, 0, 0);
        push(0, 1, TRM, {MASTER, 16'h0061, 16'h0000, 16'h0000}, 0, 0);
        wait_cycles(10);
        push(1, 1, HDR, {16'h0101, HUB, 16'd60, 16'h0061}, 0, 0);
        sum = 0;
        for (i = 0; i < 40; i = i + 1) begin
            payload = {16'h6101, 16'h0000, 16'h0000, i[15:0]};
            sum = sum + half_sum(payload);
            push(1, 1, DAT, payload, 0, 0);
        end
        for (p = 2; p < 4; p = p + 1) begin
            push(p, 1, HDR, {16'h0100 + p[15:0], HUB, 16'd0, 16'h0061}, 0, 0);
            push(p, 1, TRM, {16'h0100 + p[15:0], 16'h0061, 16'h0000, 16'h0000}, 1, 0);
        end
        wait_cycles(200);
        port_up[1] = 1'b0;
        wait_cycles(40);
        expect_word("mid-block header", base, 0, 0, {HUB, 16'h0061, 8'h07, 8'h01, 16'h0000});
        expect_word("mid-block port 2 block", base + 1, 0, 0, {16'hB10C, 8'd2, 8'h03, 16'd2, 16'h0000});
        expect_word("mid-block port 3 block", base + 4, 0, 0, {16'hB10C, 8'd3, 8'h03, 16'd2, 16'h0000});
        expect_word("mid-block trailer 0", base + 7, 0, 0, {16'hE0F5, 16'h0002, 16'h0000, 16'h0000});
        expect_word("mid-block trailer 1", base + 8, 1, 0, {32'd9, event_log[base + 8][31:0]});
        for (i = 40; i < 60; i = i + 1) begin
            payload = {16'h6101, 16'h0000, 16'h0000, i[15:0]};
            sum = sum + half_sum(payload);
            push(1, 1, DAT, payload, 0, 0);
        end
        push(1, 1, TRM, {16'h0101, 16'h0061, 16'h0000, sum[15:0]}, 1, 0);
        wait_cycles(50);
        checks = checks + 1;
        if (event_count != base + 9) begin
            errors = errors + 1;
            $display("FAIL mid-block drop: %0d event words, expected %0d", event_count - base, 9);
        end
        port_up[1] = 1'b1;
        wait_cycles(300);
        base = base + 9;
        expect_word("rejoin header", base, 0, 1, {HUB, 16'h0061, 8'h00, 8'h01, 16'h0000});
        expect_word("rejoin block whole", base + 1, 0, 1, {16'hB10C, 8'd1, 8'h03, 16'd62, 16'h0000});
        expect_word("rejoin HDR kept", base + 2, 0, 1, {16'h0101, HUB, 16'd60, 16'h0061});
        expect_word("rejoin DAT 39 kept", base + 42, 0, 1, {16'h6101, 16'h0000, 16'h0000, 16'd39});
        expect_word("rejoin DAT 40", base + 43, 0, 1, {16'h6101, 16'h0000, 16'h0000, 16'd40});
        expect_word("rejoin trailer 0", base + 64, 0, 1, {16'hE0F5, 16'h0000, 16'h0000, 16'h0001});
        expect_word("rejoin trailer 1", base + 65, 1, 1, {32'd66, event_log[base - 1][31:0] + 32'd1});
        checks = checks + 1;
        if (event_count != base + 66) begin
            errors = errors + 1;
            $display("FAIL event words after the rejoin: %0d, expected %0d", event_count - base, 66);
        end

        $display("core-smoke: worst trigger latency %0d cycles over %0d deliveries", worst_latency, triggers_timed);
        checks = checks + 1;
        if (worst_latency > TRIGGER_BUDGET || triggers_timed < 30) begin
            errors = errors + 1;
            $display("FAIL trigger latency");
        end

        $display("core-smoke: %0d credit overruns", overruns);
        checks = checks + 1;
        if (overruns != 0)
            errors = errors + 1;

        $display("core-smoke: %0d checks, %0d failed", checks, errors);
        if (errors == 0 && checks > 0)
            $display("core-smoke: PASS");
        else
            $display("core-smoke: FAIL");
        $finish;
    end

    // Guard against a hang
    initial begin
        #2000000;
        $display("core-smoke: FAIL time limit");
        $finish;
    end

endmodule
