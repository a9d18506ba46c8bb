// Crossbar drop, enable and reset review testbench

`timescale 1ns/1ps

module xbar_review_tb;

    localparam DAT = 4'd0;
    localparam HDR = 4'd1;
    localparam TRM = 4'd2;
    localparam QUEUE = 2048;
    localparam LOG = 4096;
    localparam HUB = 16'hF000;
    localparam MOVED = 16'hF123;
    localparam MASTER = 16'hA000;
    localparam HOST = 16'hB000;
    localparam REPLY_LIMIT = 3000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg hard_rst_n = 1'b0;
    always #8 clk = !clk;

    // Edge n is at 8 + 16n ns, and a change made 1 ns after edge n is seen at edge n + 1
    function integer edge_now;
        input dummy;
        edge_now = ($time - 8) / 16;
    endfunction

    // Link-layer models, one receive queue and one transmit log per port and channel
    reg  [67:0] rx_queue [0:38][0:QUEUE-1];
    integer     rx_head [0:38];
    integer     rx_tail [0:38];
    integer     rx_header_taken [0:38];
    reg  [38:0] rx_hold = 39'h0;
    reg  [67:0] tx_log [0:38][0:LOG-1];
    integer     tx_edge [0:38][0:LOG-1];
    integer     tx_count [0:38];
    reg  [38:0] tx_stall = 39'h0;
    reg  [12:0] link_up = 13'h0000;
    reg  [12:0] link_restart = 13'h0000;

    wire [38:0]      link_rx_valid;
    wire [38:0]      link_rx_ready;
    wire [39*68-1:0] link_rx_data;
    wire [38:0]      link_tx_valid;
    wire [38:0]      link_tx_ready;
    wire [39*68-1:0] link_tx_data;

    wire [38:0]      core_rx_valid;
    wire [38:0]      core_rx_credit;
    wire [39*68-1:0] core_rx_data;
    wire [38:0]      core_tx_valid;
    wire [38:0]      core_tx_ready;
    wire [39*68-1:0] core_tx_data;
    wire [12:0]      port_up;
    wire [12:0]      port_restart;
    wire [12:0]      port_lock;
    wire [12:0]      port_left;
    wire [38:0]      crossbar_credit;

    // Place a port-end stage on every port, as hub_core does
    genvar s;
    generate
        for (s = 0; s < 13; s = s + 1) begin : port
            xbar_port #(
                .CLOSE_CHANNELS  (s == 0 ? 3'b111 : 3'b110),
                .READOUT_CREDITS (s == 0 ? 2 : 4)
            ) boundary (
                .clk(clk), .rst_n(rst_n),
                .link_rx_valid(link_rx_valid[3*s +: 3]), .link_rx_ready(link_rx_ready[3*s +: 3]),
                .link_rx_data(link_rx_data[3*68*s +: 3*68]),
                .link_rx_block_end(1'b0), .link_rx_block_bad(1'b0),
                .link_tx_valid(link_tx_valid[3*s +: 3]), .link_tx_ready(link_tx_ready[3*s +: 3]),
                .link_tx_data(link_tx_data[3*68*s +: 3*68]),
                .link_up(link_up[s]), .link_restart(link_restart[s]), .link_lock(link_up[s]),
                .link_hung(1'b0), .link_drop(),
                .core_rx_valid(core_rx_valid[3*s +: 3]), .core_rx_credit(core_rx_credit[3*s +: 3]),
                .core_rx_data(core_rx_data[3*68*s +: 3*68]),
                .core_rx_block_end(), .core_rx_block_bad(),
                .core_tx_valid(core_tx_valid[3*s +: 3]), .core_tx_ready(core_tx_ready[3*s +: 3]),
                .core_tx_data(core_tx_data[3*68*s +: 3*68]),
                .port_up(port_up[s]), .port_restart(port_restart[s]), .port_lock(port_lock[s]), .port_hung(),
                .port_drop(1'b0),
                .port_left(port_left[s])
            );
        end
    endgenerate

    // Downstream readout channels belong to the builder, which takes nothing here
    genvar k;
    generate
        for (k = 0; k < 39; k = k + 1) begin : link
            if (k % 3 == 1 && k > 1) begin : readout
                assign core_rx_credit[k] = 1'b0;
            end else begin : other
                assign core_rx_credit[k] = crossbar_credit[k];
            end
            assign link_rx_valid[k] = rx_head[k] != rx_tail[k] && !rx_hold[k] && (k < 3 || link_up[k/3]);
            wire [10:0] head = rx_head[k];
            assign link_rx_data[k*68 +: 68] = rx_queue[k][head];
            assign link_tx_ready[k] = !tx_stall[k];
        end
    endgenerate

    integer q;
    initial begin
        for (q = 0; q < 39; q = q + 1) begin
            rx_head[q] = 0;
            rx_tail[q] = 0;
            rx_header_taken[q] = -1;
            tx_count[q] = 0;
        end
    end

    // Log what each link layer is given, and answer as the front ends do
    reg [15:0] front_source [1:12];
    reg [15:0] front_number [1:12];
    reg [67:0] given;
    integer    front;
    always @(posedge clk) begin
        for (q = 0; q < 39; q = q + 1) begin
            if (link_rx_valid[q] && link_rx_ready[q]) begin
                rx_head[q] <= rx_head[q] + 1;
                if (link_rx_data[q*68+64 +: 4] == HDR)
                    rx_header_taken[q] = edge_now(0);
            end
            if (link_tx_valid[q] && link_tx_ready[q]) begin
                given = link_tx_data[q*68 +: 68];
                tx_log[q][tx_count[q] % LOG] = given;
                tx_edge[q][tx_count[q] % LOG] = edge_now(0);
                tx_count[q] = tx_count[q] + 1;
                front = q / 3;
                if (front > 0 && q % 3 == 0 && given[67:64] == HDR) begin
                    rx_queue[q][rx_tail[q] % QUEUE]       <= {HDR, 16'h0100 + front[15:0], given[63:48], 16'h0000,
                                                              given[15:0]};
                    rx_queue[q][(rx_tail[q] + 1) % QUEUE] <= {TRM, 16'h0100 + front[15:0], given[15:0], 32'h0};
                    rx_tail[q] <= rx_tail[q] + 2;
                end
                if (front > 0 && q % 3 == 2 && given[67:64] == HDR) begin
                    front_source[front] = given[63:48];
                    front_number[front] = given[15:0];
                end
                if (front > 0 && q % 3 == 2 && given[67:64] == TRM) begin
                    rx_queue[q][rx_tail[q] % QUEUE]       <= {HDR, 16'h0100 + front[15:0], front_source[front],
                                                              16'h0000, front_number[front]};
                    rx_queue[q][(rx_tail[q] + 1) % QUEUE] <= {TRM, 16'h0100 + front[15:0], front_number[front],
                                                              32'h0};
                    rx_tail[q] <= rx_tail[q] + 2;
                end
            end
        end
    end

    // Play the host bridge
    reg  [67:0] host_queue [0:255];
    reg  [67:0] host_log [0:1023];
    integer     host_head = 0;
    integer     host_tail = 0;
    integer     host_count = 0;
    integer     host_header_taken = -1;
    wire        host_request_valid = host_head != host_tail;
    wire        host_request_ready;
    wire        host_reply_valid;
    wire [67:0] host_reply_data;
    always @(posedge clk) begin
        if (host_request_valid && host_request_ready) begin
            host_head <= host_head + 1;
            if (host_queue[host_head % 256] >> 64 == HDR)
                host_header_taken = edge_now(0);
        end
        if (host_reply_valid) begin
            host_log[host_count % 1024] = host_reply_data;
            host_count = host_count + 1;
        end
    end

    // Play the builder, closing every readout a few cycles after its start
    wire        readout_start;
    wire [15:0] readout_number;
    wire [11:0] readout_ports;
    reg  [11:0] readout_set [0:65535];
    reg  [15:0] readout_seen = 16'h0000;
    integer     readouts_open = 0;
    integer     readout_wait = 0;
    reg         readout_done = 1'b0;
    always @(posedge clk) begin
        readout_done <= 1'b0;
        if (!rst_n) begin
            readouts_open = 0;
            readout_wait = 0;
        end else begin
            if (readout_start) begin
                readout_set[readout_number] = readout_ports;
                readout_seen = readout_number;
                readouts_open = readouts_open + 1;
            end
            if (readouts_open > 0) begin
                readout_wait = readout_wait + 1;
                if (readout_wait >= 12) begin
                    readout_done <= 1'b1;
                    readouts_open = readouts_open - 1;
                    readout_wait = 0;
                end
            end
        end
    end

    // Gate the endpoint's PORT_ENABLE with the bench's own mask
    wire        local_request_valid;
    wire        local_request_ready;
    wire [67:0] local_request_data;
    wire        local_reply_valid;
    wire        local_reply_ready;
    wire [67:0] local_reply_data;
    wire [15:0] hub_address;
    wire [12:0] endpoint_enable;
    reg  [12:0] enable_mask = 13'h1FFF;
    wire [12:0] port_enable = endpoint_enable & enable_mask;
    wire [15:0] trigger_timeout_us;
    wire [15:0] slow_control_timeout_us;
    wire [11:0] active_trigger;
    wire [11:0] active_slow_control;
    wire [11:0] active_ports;
    wire [12:0] hung_ports;
    wire        hung_drop_event;
    wire        slow_control_idle;
    wire [3:0]  trigger_discard_increment;
    wire        trigger_timeout_event;
    wire        trigger_overlap_event;
    wire        trigger_lost_event;
    wire [3:0]  slow_control_discard_increment;
    wire        slow_control_timeout_event;
    wire        slow_control_overflow_event;

    sc_endpoint registers (
        .clk(clk), .rst_n(rst_n), .hard_rst_n(hard_rst_n),
        .request_valid(local_request_valid), .request_ready(local_request_ready),
        .request_data(local_request_data),
        .reply_valid(local_reply_valid), .reply_ready(local_reply_ready), .reply_data(local_reply_data),
        .port_up(port_up), .port_lock(port_lock),
        .active_trigger(active_trigger), .active_readout(active_ports),
        .active_slow_control(active_slow_control), .slow_control_idle(slow_control_idle),
        .hung_ports(hung_ports),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event),
        .readout_timeout_event(1'b0), .late_event(1'b0), .hung_drop_event(hung_drop_event),
        .hub_address(hub_address), .hub_group(), .port_enable(endpoint_enable),
        .trigger_timeout_us(trigger_timeout_us), .readout_timeout_us(),
        .slow_control_timeout_us(slow_control_timeout_us),
        .source_mac(), .source_ip(), .source_udp_port(), .dest_mac(), .dest_ip(), .dest_udp_port(),
        .ethernet_enable(),
        .trace_request_valid(), .trace_request_write(), .trace_request_address(), .trace_request_data(),
        .trace_reply_ready(), .trace_request_ready(1'b0), .trace_reply_valid(1'b0), .trace_reply_data(32'h0),
        .trace_reply_status(2'b00),
        .soft_reset()
    );

    crossbar switch (
        .clk(clk), .rst_n(rst_n),
        .core_rx_valid(core_rx_valid), .core_rx_credit(crossbar_credit), .core_rx_data(core_rx_data),
        .core_tx_valid(core_tx_valid), .core_tx_ready(core_tx_ready), .core_tx_data(core_tx_data),
        .port_up(port_up), .port_restart(port_restart), .port_hung(13'h0000), .port_drop(),
        .port_left(port_left),
        .host_request_valid(host_request_valid), .host_request_ready(host_request_ready),
        .host_request_data(host_queue[host_head[7:0]]),
        .host_reply_valid(host_reply_valid), .host_reply_ready(1'b1), .host_reply_data(host_reply_data),
        .local_request_valid(local_request_valid), .local_request_ready(local_request_ready),
        .local_request_data(local_request_data),
        .local_reply_valid(local_reply_valid), .local_reply_ready(local_reply_ready),
        .local_reply_data(local_reply_data),
        .readout_start(readout_start), .readout_number(readout_number), .readout_type(),
        .readout_ports(readout_ports),
        .readout_done(readout_done), .readout_missing(12'h000), .readout_status(16'h0000),
        .active_ports(active_ports),
        .hub_address(hub_address), .port_enable(port_enable),
        .trigger_timeout_us(trigger_timeout_us), .slow_control_timeout_us(slow_control_timeout_us),
        .active_trigger(active_trigger), .active_slow_control(active_slow_control),
        .hung_ports(hung_ports), .hung_drop_event(hung_drop_event), .slow_control_idle(slow_control_idle),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event)
    );

    // Count slow-control time-outs, and watch every ready through the core resets
    integer timeouts = 0;
    integer ready_in_reset = 0;
    always @(posedge clk) begin
        if (slow_control_timeout_event)
            timeouts = timeouts + 1;
        if (!rst_n && (host_request_ready || link_rx_ready != 39'h0))
            ready_in_reset = ready_in_reset + 1;
    end

    // Keep the results
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer start [0:38];
    integer host_start;
    integer timeouts_start;
    reg [8*40-1:0] case_id;
    reg [3:0]      seen;

    task error(input [1023:0] text);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("  error: %0s", text);
        end
    endtask

    task begin_case(input [8*40-1:0] id, input [1023:0] title);
        begin
            case_id = id;
            $display("case %0s: %0s", id, title);
            errors = 0;
            seen = 4'b0000;
        end
    endtask

    task finish_case;
        begin
            if (errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", case_id);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d errors)", case_id, errors);
            end
        end
    endtask

    // Mark the logs so that each check reads only what comes after
    task mark;
        begin
            for (q = 0; q < 39; q = q + 1)
                start[q] = tx_count[q];
            host_start = host_count;
            timeouts_start = timeouts;
        end
    endtask

    // A sweep must reach both sides of the point where the outcome changes
    task check_spans(input integer first, input integer second);
        begin
            if (!seen[first] || !seen[second]) begin
                error("the sweep does not reach both outcomes");
                $display("  outcomes seen %b", seen);
            end
        end
    endtask

    // Run every case, only the one named by +case=NAME, or every other case with +part=1 or +part=2
    reg [8*40-1:0] chosen = "";
    integer        part = 0;
    integer        case_index = 0;
    initial begin
        if (!$value$plusargs("case=%s", chosen)) chosen = "";
        if (!$value$plusargs("part=%d", part)) part = 0;
    end
    function selected(input [8*40-1:0] id);
        begin
            case_index = case_index + 1;
            selected = chosen == "" ? part == 0 || case_index % 2 == part - 1 : chosen == id;
        end
    endfunction

    task tick(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
            #1;
        end
    endtask

    function [67:0] logged(input integer index, input integer entry);
        logged = tx_log[index][entry % LOG];
    endfunction

    function [67:0] closing(input [15:0] number);
        closing = {TRM, 16'h0000, number, 16'h8000, 16'h0000};
    endfunction

    task push(input integer index, input [67:0] packet);
        begin
            rx_queue[index][rx_tail[index] % QUEUE] = packet;
            rx_tail[index] = rx_tail[index] + 1;
        end
    endtask

    // Queue requests and their parts
    task push_reads(input integer index, input [15:0] source, input [15:0] target, input [15:0] number,
                    input integer reads, input integer with_trailer);
        integer n;
        begin
            push(index, {HDR, source, target, reads[15:0], number});
            for (n = 0; n < reads; n = n + 1)
                push(index, {DAT, 8'h01, 8'h00, 16'h0000, 32'h0});
            if (with_trailer)
                push(index, {TRM, source, number, 32'h0});
        end
    endtask

    task host_push(input [67:0] packet);
        begin
            host_queue[host_tail % 256] = packet;
            host_tail = host_tail + 1;
        end
    endtask

    task host_read(input [15:0] target, input [15:0] number, input [15:0] register);
        begin
            host_push({HDR, HOST, target, 16'd1, number});
            host_push({DAT, 8'h01, 8'h00, register, 32'h0});
            host_push({TRM, HOST, number, 32'h0});
        end
    endtask

    task readout_request(input [15:0] number, input integer with_trailer);
        begin
            push(1, {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, number});
            if (with_trailer)
                push(1, {TRM, MASTER, number, 32'h0});
        end
    endtask

    // Wait for a TRM with this number in a log, -1 if none comes
    task wait_trailer(input integer index, input [15:0] number, input integer limit, output integer found);
        integer    n;
        integer    waited;
        reg [67:0] packet;
        begin
            found = -1;
            waited = 0;
            n = start[index];
            while (found < 0 && waited < limit) begin
                while (found < 0 && n < tx_count[index]) begin
                    packet = logged(index, n);
                    if (packet[67:64] == TRM && packet[47:32] == number)
                        found = n;
                    n = n + 1;
                end
                if (found < 0) begin
                    tick(1);
                    waited = waited + 1;
                end
            end
        end
    endtask

    task wait_host_trailer(input [15:0] number, input integer limit, output integer found);
        integer n;
        integer waited;
        reg [67:0] packet;
        begin
            found = -1;
            waited = 0;
            n = host_start;
            while (found < 0 && waited < limit) begin
                while (found < 0 && n < host_count) begin
                    packet = host_log[n % 1024];
                    if (packet[67:64] == TRM && packet[47:32] == number)
                        found = n;
                    n = n + 1;
                end
                if (found < 0) begin
                    tick(1);
                    waited = waited + 1;
                end
            end
        end
    endtask

    task wait_count(input integer index, input integer count);
        integer waited;
        begin
            waited = 0;
            while (tx_count[index] - start[index] < count && waited < 5000) begin
                tick(1);
                waited = waited + 1;
            end
            if (waited >= 5000)
                error("a link layer was never given the packets the case waits for");
        end
    endtask

    // Classify one transfer in a log as absent, whole, ended by the closing TRM or broken
    localparam NONE = 0;
    localparam WHOLE = 1;
    localparam CLOSED = 2;
    localparam BROKEN = 3;
    integer transfer_dats;
    integer transfer_end;
    function integer transfer(input integer index, input integer from, input [15:0] source, input [15:0] number,
                              input integer dats);
        integer    n;
        integer    header;
        reg [67:0] packet;
        begin
            header = -1;
            transfer = NONE;
            transfer_dats = 0;
            transfer_end = -1;
            for (n = from; n < tx_count[index] && header < 0; n = n + 1) begin
                packet = logged(index, n);
                if (packet[67:64] == HDR && packet[15:0] == number)
                    header = n;
                else if (packet[67:64] == TRM && packet[47:32] == number)
                    transfer = BROKEN;
            end
            if (header >= 0) begin
                transfer = BROKEN;
                n = header + 1;
                while (n < tx_count[index] && logged(index, n) >> 64 == DAT) begin
                    transfer_dats = transfer_dats + 1;
                    n = n + 1;
                end
                if (n < tx_count[index]) begin
                    packet = logged(index, n);
                    if (packet === {TRM, source, number, 32'h0} && transfer_dats == dats)
                        transfer = WHOLE;
                    else if (packet === closing(number))
                        transfer = CLOSED;
                    transfer_end = n;
                    for (n = n + 1; n < tx_count[index]; n = n + 1) begin
                        packet = logged(index, n);
                        if (packet[67:64] == TRM && packet[47:32] == number)
                            transfer = BROKEN;
                    end
                end
            end
        end
    endfunction

    function [8*8-1:0] outcome(input integer code);
        case (code)
            NONE:    outcome = "nothing";
            WHOLE:   outcome = "whole";
            CLOSED:  outcome = "closed";
            default: outcome = "broken";
        endcase
    endfunction

    // Check that every HDR in a log is followed by its TRM before anything else starts
    task check_closed(input integer index, input integer from);
        integer    n;
        integer    open;
        reg [67:0] packet;
        begin
            open = -1;
            for (n = from; n < tx_count[index]; n = n + 1) begin
                packet = logged(index, n);
                if (packet[67:64] == HDR) begin
                    if (open >= 0) begin
                        error("HDR without its TRM at a far end");
                        $display("  port %0d channel %0d: %h at entry %0d, then %h", index / 3, index % 3,
                                 logged(index, open), open, packet);
                    end
                    open = n;
                end else if (packet[67:64] == TRM) begin
                    if (open < 0) begin
                        error("TRM outside a transfer at a far end");
                        $display("  port %0d channel %0d entry %0d: %h", index / 3, index % 3, n, packet);
                    end
                    open = -1;
                end else if (open < 0) begin
                    error("DAT outside a transfer at a far end");
                    $display("  port %0d channel %0d entry %0d: %h", index / 3, index % 3, n, packet);
                end
            end
            if (open >= 0) begin
                error("HDR still without its TRM at a far end");
                $display("  port %0d channel %0d: %h at entry %0d", index / 3, index % 3, logged(index, open),
                         open);
            end
        end
    endtask

    // Find a merged reply on a log, its HDR and TRM, -1 if none comes
    reg [67:0] reply_header;
    reg [67:0] reply_trailer;
    task merged_reply(input integer index, input [15:0] number, output integer found);
        integer    n;
        reg [67:0] packet;
        begin
            wait_trailer(index, number, REPLY_LIMIT, found);
            reply_header = 68'h0;
            reply_trailer = 68'h0;
            if (found >= 0) begin
                reply_trailer = logged(index, found);
                for (n = start[index]; n < found; n = n + 1) begin
                    packet = logged(index, n);
                    if (packet[67:64] == HDR && packet[15:0] == number)
                        reply_header = packet;
                end
            end
        end
    endtask

    task restart_uplink;
        begin
            rx_head[0] = rx_tail[0];
            rx_head[1] = rx_tail[1];
            rx_head[2] = rx_tail[2];
            link_restart[0] = 1'b1;
            link_up[0] = 1'b1;
            tick(1);
            link_restart[0] = 1'b0;
            for (q = 0; q < 3; q = q + 1)
                start[q] = tx_count[q];
            tick(20);
        end
    endtask

    integer    offset;
    integer    c;
    integer    p;
    integer    i;
    integer    found;
    integer    code;
    integer    edge_ends;
    integer    session;
    integer    edge_restart;
    reg [15:0] number;
    reg [67:0] packet;
    reg        got_header;

    // Disable port 3 (kind 0) or drop it with its session kept (kind 1) at each cycle around a broadcast
    task sweep_control(input integer kind, input integer held, input [15:0] base);
        begin
            for (offset = -4; offset <= 8; offset = offset + 1) begin
                mark;
                number = base + offset[7:0];
                for (c = -5; c <= 12; c = c + 1) begin
                    if (c == offset && kind == 0) enable_mask[3] = 1'b0;
                    if (c == offset && kind == 1) link_up[3] = 1'b0;
                    if (c == -2 && held) tx_stall[11] = 1'b1;
                    if (c == 12) tx_stall[11] = 1'b0;
                    if (c == 0) push_reads(2, MASTER, 16'hFFFF, number, 6, 1);
                    tick(1);
                end
                merged_reply(2, number, found);
                code = transfer(11, start[11], MASTER, number, 6);
                got_header = code != NONE;
                seen[code] = 1'b1;
                $display("  offset %0d: port 3 got %0s, merged TRM %h", offset, outcome(code), reply_trailer);
                if (found < 0) error("no merged reply to the broadcast");
                else begin
                    if (reply_trailer[3] !== got_header && (got_header || offset <= -3))
                        error("port 3's place in the merged reply does not match what it received");
                    if (reply_trailer[15:0] & ~16'h0008) error("a port that stayed is missing");
                    if (reply_header[31:16] != 16'd6) error("merged reply without the hub's six DATs");
                end
                if (code == BROKEN || code == WHOLE) error("port 3 not given the request closed");
                check_closed(11, start[11]);
                for (p = 1; p < 6; p = p + 1)
                    if (p != 3 && transfer(3 * p + 2, start[3 * p + 2], MASTER, number, 6) != WHOLE)
                        error("request not whole at a port that stayed");
                if (timeouts != timeouts_start) error("merge closed by its time-out");

                // Bring port 3 back for the next request
                enable_mask[3] = 1'b1;
                link_up[3] = 1'b1;
                tick(40);
                mark;
                push_reads(2, MASTER, 16'hFFFF, number | 16'h0800, 1, 1);
                merged_reply(2, number | 16'h0800, found);
                if (found < 0 || reply_trailer[3]) error("port 3 not back in the next broadcast");
                if (transfer(11, start[11], MASTER, number | 16'h0800, 1) != WHOLE)
                    error("next request not whole at port 3");
                tick(20);
            end
            check_spans(NONE, CLOSED);
        end
    endtask

    initial begin
        $display("xbar_review_tb: crossbar and port-end stages, drops, disables and resets at the transfer edges");
        link_up = 13'h003F;
        repeat (4) @(posedge clk);
        #1;
        hard_rst_n = 1'b1;
        rst_n = 1'b1;
        tick(30);

        // Cut a readout request at a port that keeps its session
        if (selected("readout-cut-kept")) begin
            begin_case("readout-cut-kept", "port 3 leaves between a readout request's HDR and TRM, session kept");
            mark;
            readout_request(16'h0031, 0);
            wait_count(10, 1);
            tx_stall[10] = 1'b1;
            link_up[3] = 1'b0;
            tick(20);
            push(1, {TRM, MASTER, 16'h0031, 32'h0});
            tick(30);
            link_up[3] = 1'b1;
            tick(10);
            tx_stall[10] = 1'b0;
            tick(30);
            readout_request(16'h0032, 1);
            tick(60);
            code = transfer(10, start[10], MASTER, 16'h0031, 0);
            if (code != CLOSED) begin
                error("cut readout request not ended by the closing TRM at port 3");
                $display("  port 3 readout: %0s", outcome(code));
            end
            if (transfer(10, start[10], MASTER, 16'h0032, 0) != WHOLE) error("next readout request not whole at port 3");
            check_closed(10, start[10]);
            for (p = 1; p < 6; p = p + 1)
                if (p != 3 && transfer(3 * p + 1, start[3 * p + 1], MASTER, 16'h0031, 0) != WHOLE)
                    error("readout request not whole at a port that stayed");
            if (!readout_set[16'h0031][2]) error("port 3 not in the readout set although it received the HDR");
            if (!readout_set[16'h0032][2]) error("port 3 not in the next readout set after its rejoin");
            finish_case;
        end

        // Cut a readout request at a port that restarts while its stage holds the closing TRM
        if (selected("readout-cut-restart")) begin
            begin_case("readout-cut-restart", "port 3 leaves in a readout request and returns with a new session");
            mark;
            readout_request(16'h0033, 0);
            wait_count(10, 1);
            tx_stall[10] = 1'b1;
            link_up[3] = 1'b0;
            tick(20);
            push(1, {TRM, MASTER, 16'h0033, 32'h0});
            tick(30);
            link_restart[3] = 1'b1;
            link_up[3] = 1'b1;
            tick(1);
            link_restart[3] = 1'b0;
            session = tx_count[10];
            tick(10);
            tx_stall[10] = 1'b0;
            tick(30);
            readout_request(16'h0034, 1);
            tick(60);
            code = transfer(10, session, MASTER, 16'h0033, 0);
            if (code != NONE) begin
                error("new session at port 3 gets part of the cut readout request");
                $display("  port 3 readout after the restart: %0s, %0d packets", outcome(code), tx_count[10] - session);
            end
            if (transfer(10, session, MASTER, 16'h0034, 0) != WHOLE) error("next readout request not whole at port 3");
            check_closed(10, session);
            finish_case;
        end

        // Take port 3 out at every cycle around a slow-control broadcast
        if (selected("enable-sweep-control")) begin
            begin_case("enable-sweep-control", "port 3 disabled at each cycle from 4 before to 8 after a broadcast");
            sweep_control(0, 0, 16'h0100);
            finish_case;
        end
        if (selected("enable-sweep-control-held")) begin
            begin_case("enable-sweep-control-held", "the same with port 3's link layer not ready around the broadcast");
            sweep_control(0, 1, 16'h0120);
            finish_case;
        end
        if (selected("drop-sweep-control-held")) begin
            begin_case("drop-sweep-control-held", "port 3 drops, session kept, with its link layer not ready");
            sweep_control(1, 1, 16'h0140);
            finish_case;
        end

        // Disable port 3 around the cycle in which its link layer takes the packet its stage holds
        if (selected("enable-at-take-sweep")) begin
            begin_case("enable-at-take-sweep", "port 3 disabled from 6 cycles before to 6 after its link layer is ready again");
            for (offset = -6; offset <= 6; offset = offset + 1) begin
                mark;
                number = 16'h0160 + offset[7:0];
                tx_stall[11] = 1'b1;
                push_reads(2, MASTER, 16'hFFFF, number, 1, 1);
                for (c = -20; c <= 20; c = c + 1) begin
                    if (c == 0) tx_stall[11] = 1'b0;
                    if (c == offset) enable_mask[3] = 1'b0;
                    tick(1);
                end
                merged_reply(2, number, found);
                code = transfer(11, start[11], MASTER, number, 1);
                seen[code] = 1'b1;
                $display("  offset %0d: port 3 got %0s, merged TRM %h", offset, outcome(code), reply_trailer);
                if (found < 0) error("no merged reply to the broadcast");
                else if (reply_trailer[15:0] & ~16'h0008) error("a port that stayed is missing");
                else if (code == CLOSED && !reply_trailer[3]) error("port 3 given the closing TRM but not missing");
                if (code != WHOLE && code != CLOSED) error("port 3 given the request neither whole nor closed");
                check_closed(11, start[11]);
                if (timeouts != timeouts_start) error("merge closed by its time-out");
                enable_mask[3] = 1'b1;
                tick(40);
            end
            check_spans(WHOLE, CLOSED);
            finish_case;
        end

        // Restart port 3, link up, at each cycle of a broadcast
        if (selected("restart-sweep-control")) begin
            begin_case("restart-sweep-control", "port 3 restarts at each cycle from 2 before to 16 after a broadcast");
            for (offset = -2; offset <= 16; offset = offset + 1) begin
                mark;
                number = 16'h0180 + offset[7:0];
                for (c = -3; c <= 20; c = c + 1) begin
                    if (c == 0) push_reads(2, MASTER, 16'hFFFF, number, 6, 1);
                    if (c == offset) begin
                        link_restart[3] = 1'b1;
                        edge_restart = edge_now(0) + 1;
                    end else
                        link_restart[3] = 1'b0;
                    tick(1);
                end
                merged_reply(2, number, found);

                // The new session starts after the cycle in which the link layer reports the restart
                session = start[11];
                while (session < tx_count[11] && tx_edge[11][session % LOG] <= edge_restart)
                    session = session + 1;
                code = transfer(11, session, MASTER, number, 6);
                $display("  offset %0d: port 3's new session got %0s, %0d packets, merged TRM %h", offset, outcome(code),
                         tx_count[11] - session, reply_trailer);
                if (found < 0) error("no merged reply to the broadcast");
                else if (reply_trailer[15:0] & ~16'h0008) error("a port that stayed is missing");
                if (code != NONE && !(code == WHOLE && found >= 0 && !reply_trailer[3])) begin
                    error("port 3's new session gets part of a transfer of the old one");
                    for (i = session; i < tx_count[11]; i = i + 1)
                        $display("    %h, %0d cycles after the restart", logged(11, i), tx_edge[11][i % LOG] - edge_restart);
                end
                check_closed(11, session);
                if (timeouts != timeouts_start) error("merge closed by its time-out");
                tick(40);
            end
            finish_case;
        end

        // Enable port 3 again at each cycle of a broadcast and of a readout request that it was left out of
        if (selected("rejoin-sweep")) begin
            begin_case("rejoin-sweep", "port 3 enabled again at each cycle of a request it was left out of");
            for (offset = -2; offset <= 24; offset = offset + 2) begin
                mark;
                number = 16'h01C0 + offset[7:0];
                enable_mask[3] = 1'b0;
                tick(10);
                for (c = -3; c <= 30; c = c + 1) begin
                    if (c == 0) push_reads(2, MASTER, 16'hFFFF, number, 8, 1);
                    if (c == 0) readout_request(number, 0);
                    if (c == 20) push(1, {TRM, MASTER, number, 32'h0});
                    if (c == offset) enable_mask[3] = 1'b1;
                    tick(1);
                end
                merged_reply(2, number, found);
                tick(20);
                code = transfer(11, start[11], MASTER, number, 8);
                seen[code] = 1'b1;
                i = transfer(10, start[10], MASTER, number, 0);
                seen[i] = 1'b1;
                $display("  offset %0d: port 3 got %0s of the broadcast and %0s of the readout request", offset,
                         outcome(code), outcome(i));
                if (found < 0) error("no merged reply to the broadcast");
                else if (reply_trailer[15:0] !== 16'h0000 || reply_header[31:16] != 16'd8)
                    error("merged reply with a port missing or without the hub's eight DATs");
                if (code != NONE && code != WHOLE) error("port 3 given part of a broadcast it was left out of");
                if (i != NONE && i != WHOLE) error("port 3 given part of a readout request it was left out of");
                if (readout_seen != number || readout_set[number][2] !== (i == WHOLE))
                    error("readout set does not hold exactly the ports that received the request");
                check_closed(11, start[11]);
                check_closed(10, start[10]);
                for (p = 1; p < 6; p = p + 1)
                    if (p != 3 && transfer(3 * p + 2, start[3 * p + 2], MASTER, number, 8) != WHOLE)
                        error("request not whole at a port that stayed");
                tick(40);
            end
            check_spans(NONE, WHOLE);
            finish_case;
        end

        // Drop port 3 for 1 to 4 cycles, session kept, at each cycle of a broadcast
        if (selected("short-drop-sweep")) begin
            begin_case("short-drop-sweep", "port 3 down for 1 to 4 cycles, session kept, its link layer ready or not");
            for (offset = 0; offset <= 19; offset = offset + 1) begin
                mark;
                number = 16'h1000 + offset[7:0];
                for (c = -3; c <= 40; c = c + 1) begin
                    if (c == 0) push_reads(2, MASTER, 16'hFFFF, number, 12, 1);
                    if (c == offset % 10 + 4) link_up[3] = 1'b0;
                    if (c == offset % 10 + 4) tx_stall[11] = offset % 2;
                    if (c == offset % 10 + 4 + offset / 5 + 1) link_up[3] = 1'b1;
                    if (c == offset % 10 + 4 + offset / 5 + 7) tx_stall[11] = 1'b0;
                    tick(1);
                end
                merged_reply(2, number, found);
                code = transfer(11, start[11], MASTER, number, 12);
                seen[code] = 1'b1;
                if (found < 0) error("no merged reply to the broadcast");
                else if (reply_trailer[3] !== (code != WHOLE) || reply_trailer[15:0] & ~16'h0008) begin
                    error("port 3 missing from the merged reply unless it got the request whole");
                    $display("  offset %0d, %0d cycles down: port 3 got %0s, merged TRM %h", offset % 10 + 4,
                             offset / 5 + 1, outcome(code), reply_trailer);
                end
                if (code != WHOLE && code != CLOSED) begin
                    error("port 3 given the broadcast neither whole nor closed");
                    $display("  offset %0d, %0d cycles down: port 3 got %0s", offset % 10 + 4, offset / 5 + 1,
                             outcome(code));
                end
                check_closed(11, start[11]);
                if (timeouts != timeouts_start) error("merge closed by its time-out");
                tick(30);
            end
            check_spans(CLOSED, CLOSED);
            finish_case;
        end

        // Restart the uplink, link up, at each cycle of its request
        if (selected("uplink-restart-sweep")) begin
            begin_case("uplink-restart-sweep", "the uplink restarts at each cycle of its request");
            for (offset = 0; offset <= 30; offset = offset + 2) begin
                mark;
                number = 16'h1100 + offset[7:0];
                for (c = -3; c <= 40; c = c + 1) begin
                    if (c == 0) push_reads(2, MASTER, 16'h0000, number, 10, 1);
                    if (c == offset) begin
                        rx_head[0] = rx_tail[0];
                        rx_head[1] = rx_tail[1];
                        rx_head[2] = rx_tail[2];
                        link_restart[0] = 1'b1;
                    end else
                        link_restart[0] = 1'b0;
                    tick(1);
                end
                tick(30);
                for (p = 1; p < 6; p = p + 1) begin
                    code = transfer(3 * p + 2, start[3 * p + 2], MASTER, number, 10);
                    if (p == 1) begin
                        seen[code] = 1'b1;
                        $display("  offset %0d: port 1 got %0s", offset, outcome(code));
                    end
                    if (code != NONE && code != CLOSED && code != WHOLE) begin
                        error("request cut by the uplink's restart neither closed nor whole at a front end");
                        $display("  offset %0d: port %0d got %0s", offset, p, outcome(code));
                    end
                    check_closed(3 * p + 2, start[3 * p + 2]);
                end
                mark;
                push_reads(2, MASTER, HUB, number | 16'h0800, 1, 1);
                wait_trailer(2, number | 16'h0800, REPLY_LIMIT, found);
                if (found < 0) error("no reply to the uplink's first request after its restart");
                else if (logged(2, start[2]) !== {HDR, HUB, MASTER, 16'd1, number | 16'h0800}) begin
                    error("uplink's first packet after its restart is not its reply's HDR");
                    $display("  offset %0d: %h", offset, logged(2, start[2]));
                end
                tick(20);
            end
            check_spans(NONE, CLOSED);
            finish_case;
        end

        // Clear PORT_ENABLE at every cycle around a readout broadcast
        if (selected("enable-sweep-readout")) begin
            begin_case("enable-sweep-readout", "port 3 disabled at each cycle from 4 before to 8 after a readout request");
            for (offset = -4; offset <= 8; offset = offset + 1) begin
                mark;
                number = 16'h0200 + offset[7:0];
                for (c = -5; c <= 8; c = c + 1) begin
                    if (c == offset) enable_mask[3] = 1'b0;
                    if (c == 0) readout_request(number, 1);
                    tick(1);
                end
                tick(40);
                code = transfer(10, start[10], MASTER, number, 0);
                got_header = code != NONE;
                seen[code] = 1'b1;
                $display("  offset %0d: port 3 got %0s, readout_ports %h", offset, outcome(code), readout_set[number]);
                if (readout_seen != number) error("readout request not started");
                else if (readout_set[number][2] !== got_header) begin
                    error("readout set does not hold exactly the ports that received the request");
                    $display("  offset %0d: port 3 got %0s, readout_ports %h", offset, outcome(code), readout_set[number]);
                end
                if (code == BROKEN) begin
                    error("disabled port 3 given the readout request broken");
                    $display("  offset %0d: port 3 got %0s", offset, outcome(code));
                end
                check_closed(10, start[10]);
                for (p = 1; p < 6; p = p + 1)
                    if (p != 3 && transfer(3 * p + 1, start[3 * p + 1], MASTER, number, 0) != WHOLE)
                        error("readout request not whole at a port that stayed");
                enable_mask[3] = 1'b1;
                tick(40);
                mark;
                readout_request(number | 16'h0800, 1);
                tick(40);
                if (transfer(10, start[10], MASTER, number | 16'h0800, 0) != WHOLE || !readout_set[number | 16'h0800][2])
                    error("port 3 not back in the next readout request");
            end
            check_spans(NONE, CLOSED);
            finish_case;
        end

        // Drop port 3 at every cycle around a readout broadcast, session kept
        if (selected("drop-sweep-readout")) begin
            begin_case("drop-sweep-readout", "port 3 drops at each cycle from 4 before to 8 after a readout request");
            for (offset = -4; offset <= 8; offset = offset + 1) begin
                mark;
                number = 16'h0300 + offset[7:0];
                for (c = -5; c <= 8; c = c + 1) begin
                    if (c == offset) link_up[3] = 1'b0;
                    if (c == 0) readout_request(number, 1);
                    tick(1);
                end
                tick(30);
                link_up[3] = 1'b1;
                tick(40);
                code = transfer(10, start[10], MASTER, number, 0);
                got_header = code != NONE;
                seen[code] = 1'b1;
                $display("  offset %0d: port 3 got %0s, readout_ports %h", offset, outcome(code), readout_set[number]);
                if (readout_seen != number) error("readout request not started");
                else if (got_header && !readout_set[number][2]) begin
                    error("port 3 received the readout request but is not in its set");
                    $display("  offset %0d: port 3 got %0s, readout_ports %h", offset, outcome(code), readout_set[number]);
                end
                if (code == BROKEN) begin
                    error("port 3 given the readout request broken");
                    $display("  offset %0d: port 3 got %0s", offset, outcome(code));
                end
                check_closed(10, start[10]);
                mark;
                readout_request(number | 16'h0800, 1);
                tick(40);
                if (transfer(10, start[10], MASTER, number | 16'h0800, 0) != WHOLE || !readout_set[number | 16'h0800][2])
                    error("port 3 not back in the next readout request");
            end
            check_spans(NONE, CLOSED);
            finish_case;
        end

        // Drop the uplink in the cycles around the arrival of its request's TRM
        if (selected("uplink-drop-at-trailer-control")) begin
            begin_case("uplink-drop-at-trailer-control", "the uplink drops from 3 cycles before to 3 after its TRM arrives");
            for (offset = -3; offset <= 3; offset = offset + 1) begin
                mark;
                number = 16'h0400 + offset[7:0];
                push_reads(2, MASTER, 16'h0000, number, 4, 0);
                wait_count(17, 5);
                tick(10);
                for (c = -4; c <= 4; c = c + 1) begin
                    if (c == offset) link_up[0] = 1'b0;
                    if (c == 0) push(2, {TRM, MASTER, number, 32'h0});
                    tick(1);
                end
                tick(30);
                host_read(HUB, number | 16'h0800, 16'h0000);
                wait_host_trailer(number | 16'h0800, REPLY_LIMIT, found);
                if (found < 0) error("no reply to the host while the uplink is lost");
                for (p = 1; p < 6; p = p + 1) begin
                    code = transfer(3 * p + 2, start[3 * p + 2], MASTER, number, 4);
                    seen[code] = 1'b1;
                    if (p == 1) $display("  offset %0d: port 1 got %0s", offset, outcome(code));
                    if (code != WHOLE && code != CLOSED || offset <= -2 && code != CLOSED || offset >= 3 && code != WHOLE) begin
                        error("request not closed after the uplink's drop, or not whole before it");
                        $display("  offset %0d: port %0d got %0s", offset, p, outcome(code));
                    end
                    check_closed(3 * p + 2, start[3 * p + 2]);
                end
                restart_uplink;
                push_reads(2, MASTER, HUB, number | 16'h0C00, 1, 1);
                wait_trailer(2, number | 16'h0C00, REPLY_LIMIT, found);
                if (found < 0) error("no reply to the uplink's first request after its return");
                else if (logged(2, start[2]) !== {HDR, HUB, MASTER, 16'd1, number | 16'h0C00}) begin
                    error("uplink's first packet after its return is not its reply's HDR");
                    $display("  offset %0d: %h", offset, logged(2, start[2]));
                end
                for (p = 1; p < 6; p = p + 1)
                    check_closed(3 * p + 2, start[3 * p + 2]);
            end
            check_spans(WHOLE, CLOSED);
            finish_case;
        end

        if (selected("uplink-drop-at-trailer-readout")) begin
            begin_case("uplink-drop-at-trailer-readout", "the uplink drops from 3 cycles before to 3 after its readout TRM arrives");
            for (offset = -3; offset <= 3; offset = offset + 1) begin
                mark;
                number = 16'h0500 + offset[7:0];
                readout_request(number, 0);
                wait_count(16, 1);
                tick(10);
                for (c = -4; c <= 4; c = c + 1) begin
                    if (c == offset) link_up[0] = 1'b0;
                    if (c == 0) push(1, {TRM, MASTER, number, 32'h0});
                    tick(1);
                end
                tick(30);
                for (p = 1; p < 6; p = p + 1) begin
                    code = transfer(3 * p + 1, start[3 * p + 1], MASTER, number, 0);
                    seen[code] = 1'b1;
                    if (p == 1) $display("  offset %0d: port 1 got %0s", offset, outcome(code));
                    if (code != WHOLE && code != CLOSED || offset <= -2 && code != CLOSED || offset >= 3 && code != WHOLE) begin
                        error("readout request not closed after the uplink's drop, or not whole before it");
                        $display("  offset %0d: port %0d got %0s", offset, p, outcome(code));
                    end
                end
                restart_uplink;
                readout_request(number | 16'h0800, 1);
                tick(40);
                for (p = 1; p < 6; p = p + 1) begin
                    if (transfer(3 * p + 1, start[3 * p + 1], MASTER, number | 16'h0800, 0) != WHOLE)
                        error("next readout request not whole after the uplink's return");
                    check_closed(3 * p + 1, start[3 * p + 1]);
                end
                tick(60);
            end
            check_spans(WHOLE, CLOSED);
            finish_case;
        end

        // Drop the uplink while its request waits behind the host's
        if (selected("uplink-drop-while-waiting")) begin
            begin_case("uplink-drop-while-waiting", "the uplink drops while its request waits behind a host broadcast");
            mark;
            host_push({HDR, HOST, 16'hFFFF, 16'd100, 16'h0580});
            for (c = 0; c < 100; c = c + 1)
                host_push({DAT, 8'h01, 8'h00, 16'h0000, 32'h0});
            host_push({TRM, HOST, 16'h0580, 32'h0});
            wait_count(5, 5);
            push_reads(2, MASTER, 16'h0000, 16'h0581, 3, 0);
            tick(20);
            link_up[0] = 1'b0;
            wait_host_trailer(16'h0580, REPLY_LIMIT, found);
            if (found < 0) error("no reply to the host's broadcast");
            tick(60);
            for (p = 1; p < 6; p = p + 1) begin
                if (transfer(3 * p + 2, start[3 * p + 2], HOST, 16'h0580, 100) != WHOLE)
                    error("host request not whole at a front end");
                code = transfer(3 * p + 2, start[3 * p + 2], MASTER, 16'h0581, 3);
                if (p == 1) $display("  port 1 got %0s of the uplink's request", outcome(code));
                if (code != NONE && code != CLOSED) begin
                    error("uplink's cut request neither kept from a front end nor closed");
                    $display("  port %0d got %0s", p, outcome(code));
                end
                check_closed(3 * p + 2, start[3 * p + 2]);
            end
            restart_uplink;
            push_reads(2, MASTER, HUB, 16'h0582, 1, 1);
            wait_trailer(2, 16'h0582, REPLY_LIMIT, found);
            if (found < 0 || logged(2, start[2]) !== {HDR, HUB, MASTER, 16'd1, 16'h0582})
                error("no reply of its own to the uplink's first request after its return");
            finish_case;
        end

        // Drop the uplink while its stages hold a merged busy-release and a readout status
        if (selected("uplink-drop-in-replies")) begin
            begin_case("uplink-drop-in-replies", "the uplink drops while its trigger and readout stages hold reply HDRs");
            mark;
            tx_stall[0] = 1'b1;
            tx_stall[1] = 1'b1;
            push(0, {HDR, MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h05A0});
            readout_request(16'h05A1, 1);
            tick(100);
            link_up[0] = 1'b0;
            tick(30);
            tx_stall[0] = 1'b0;
            tx_stall[1] = 1'b0;
            tick(30);
            if (logged(0, start[0]) !== {HDR, HUB, MASTER, 16'h0000, 16'h05A0} || logged(0, start[0] + 1) !== closing(16'h05A0)
                || tx_count[0] != start[0] + 2) begin
                error("merged busy-release held at the drop not ended by the closing TRM");
                for (i = start[0]; i < tx_count[0]; i = i + 1) $display("    trigger channel %h", logged(0, i));
            end
            if (logged(1, start[1]) !== {HDR, HUB, MASTER, 16'h0000, 16'h05A1} || logged(1, start[1] + 1) !== closing(16'h05A1)
                || tx_count[1] != start[1] + 2) begin
                error("readout status held at the drop not ended by the closing TRM");
                for (i = start[1]; i < tx_count[1]; i = i + 1) $display("    readout channel %h", logged(1, i));
            end
            link_up[0] = 1'b1;
            tick(20);
            mark;
            push(0, {HDR, MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h05A2});
            readout_request(16'h05A3, 1);
            tick(100);
            if (transfer(0, start[0], HUB, 16'h05A2, 0) != WHOLE || tx_count[0] != start[0] + 2)
                error("next merged busy-release not whole after the uplink returns");
            if (transfer(1, start[1], HUB, 16'h05A3, 0) != WHOLE || tx_count[1] != start[1] + 2)
                error("next readout status not whole after the uplink returns");
            finish_case;
        end

        // Take two ports out in one cycle
        if (selected("two-ports-kept")) begin
            begin_case("two-ports-kept", "ports 2 and 4 drop in one cycle in a broadcast, port 4's stage full");
            mark;
            push_reads(2, MASTER, 16'hFFFF, 16'h0601, 100, 1);
            wait_count(8, 21);
            tx_stall[14] = 1'b1;
            tick(5);
            link_up[2] = 1'b0;
            link_up[4] = 1'b0;
            tick(30);
            link_up[2] = 1'b1;
            link_up[4] = 1'b1;
            tick(10);
            tx_stall[14] = 1'b0;
            merged_reply(2, 16'h0601, found);
            if (found < 0) error("no merged reply");
            else if (reply_trailer[15:0] !== 16'h0014) begin
                error("merged reply's missing mask is not ports 2 and 4");
                $display("  merged TRM %h", reply_trailer);
            end
            if (timeouts != timeouts_start) error("merge closed by its time-out");
            for (p = 1; p < 6; p = p + 1) begin
                code = transfer(3 * p + 2, start[3 * p + 2], MASTER, 16'h0601, 100);
                if (code != (p == 2 || p == 4 ? CLOSED : WHOLE)) begin
                    error("request not closed at the ports that left, or not whole at the others");
                    $display("  port %0d got %0s", p, outcome(code));
                end
                check_closed(3 * p + 2, start[3 * p + 2]);
            end
            finish_case;
        end

        if (selected("two-ports-restart-and-kept")) begin
            begin_case("two-ports-restart-and-kept", "port 2 restarts and port 4 drops in one cycle in a broadcast");
            mark;
            push_reads(2, MASTER, 16'hFFFF, 16'h0602, 100, 1);
            wait_count(8, 21);
            tx_stall[14] = 1'b1;
            tick(5);
            link_restart[2] = 1'b1;
            link_up[4] = 1'b0;
            tick(1);
            link_restart[2] = 1'b0;
            session = tx_count[8];
            tick(30);
            link_up[4] = 1'b1;
            tick(10);
            tx_stall[14] = 1'b0;
            merged_reply(2, 16'h0602, found);
            if (found < 0) error("no merged reply");
            else if (reply_trailer[15:0] !== 16'h0014) begin
                error("merged reply's missing mask is not ports 2 and 4");
                $display("  merged TRM %h", reply_trailer);
            end
            if (timeouts != timeouts_start) error("merge closed by its time-out");
            if (transfer(8, session, MASTER, 16'h0602, 100) != NONE) error("port 2's new session gets part of the request");
            if (transfer(14, start[14], MASTER, 16'h0602, 100) != CLOSED) error("port 4 not given the closing TRM");
            check_closed(8, session);
            check_closed(14, start[14]);
            finish_case;
        end

        if (selected("uplink-and-port")) begin
            begin_case("uplink-and-port", "the uplink and port 3 drop in one cycle in a request");
            mark;
            push_reads(2, MASTER, 16'h0000, 16'h0603, 100, 0);
            wait_count(11, 21);
            link_up[0] = 1'b0;
            link_up[3] = 1'b0;
            tick(30);
            link_up[3] = 1'b1;
            tick(30);
            host_read(HUB, 16'h0604, 16'h0000);
            wait_host_trailer(16'h0604, REPLY_LIMIT, found);
            if (found < 0) error("no reply to the host while the uplink is lost");
            for (p = 1; p < 6; p = p + 1) begin
                code = transfer(3 * p + 2, start[3 * p + 2], MASTER, 16'h0603, 100);
                if (code != CLOSED) begin
                    error("request not ended by exactly one closing TRM at a front end");
                    $display("  port %0d got %0s", p, outcome(code));
                end
                check_closed(3 * p + 2, start[3 * p + 2]);
            end
            restart_uplink;
            push_reads(2, MASTER, HUB, 16'h0605, 1, 1);
            wait_trailer(2, 16'h0605, REPLY_LIMIT, found);
            if (found < 0 || logged(2, start[2]) !== {HDR, HUB, MASTER, 16'd1, 16'h0605})
                error("no reply of its own to the uplink's first request after its return");
            finish_case;
        end

        // Move the hub's address and check the merged replies
        if (selected("address-moved")) begin
            begin_case("address-moved", "merged replies carry the hub's address after NETWORK_ADDRESS is written");
            mark;
            host_push({HDR, HOST, HUB, 16'd1, 16'h0701});
            host_push({DAT, 8'h02, 8'h00, 16'h0001, 16'h0000, MOVED});
            host_push({TRM, HOST, 16'h0701, 32'h0});
            wait_host_trailer(16'h0701, REPLY_LIMIT, found);
            if (found < 0) error("no reply to the NETWORK_ADDRESS write");
            else begin
                packet = host_log[found % 1024];
                if (packet[63:48] != MOVED) begin
                    error("reply TRM to the write does not carry the new address");
                    $display("  TRM %h", packet);
                end
                packet = host_log[host_start % 1024];
                if (packet[67:64] != HDR || packet[63:48] != MOVED) begin
                    error("reply HDR to the write does not carry the new address");
                    $display("  HDR %h", packet);
                end
            end
            mark;
            host_read(MOVED, 16'h0702, 16'h0001);
            wait_host_trailer(16'h0702, REPLY_LIMIT, found);
            if (found < 0) error("no reply to a request to the new address");
            else if (host_log[host_start % 1024] !== {HDR, MOVED, HOST, 16'd1, 16'h0702}
                     || host_log[(host_start + 1) % 1024] !== {DAT, MOVED, 16'h0001, 16'h0000, MOVED}
                     || host_log[(host_start + 2) % 1024] >> 48 !== {TRM, MOVED}) begin
                error("reply to a request to the new address");
                $display("  %h %h %h", host_log[host_start % 1024], host_log[(host_start + 1) % 1024],
                         host_log[(host_start + 2) % 1024]);
            end
            for (p = 1; p < 6; p = p + 1)
                if (tx_count[3 * p + 2] != start[3 * p + 2]) error("request to the hub's new address forwarded");
            mark;
            push(0, {HDR, MASTER, 16'hFFFF, 8'h05, 8'h00, 16'h0703});
            merged_reply(0, 16'h0703, found);
            if (found < 0) error("no merged busy-release");
            else if (reply_header >> 32 !== {HDR, MOVED, MASTER} || reply_trailer >> 48 !== {TRM, MOVED}) begin
                error("merged busy-release without the new address");
                $display("  %h %h", reply_header, reply_trailer);
            end
            mark;
            readout_request(16'h0704, 1);
            merged_reply(1, 16'h0704, found);
            if (found < 0) error("no readout status");
            else if (reply_header >> 32 !== {HDR, MOVED, MASTER} || reply_trailer >> 48 !== {TRM, MOVED}) begin
                error("readout status without the new address");
                $display("  %h %h", reply_header, reply_trailer);
            end
            mark;
            push(2, {HDR, MASTER, 16'hFFFF, 16'd1, 16'h0705});
            push(2, {DAT, 8'h02, 8'h00, 16'h0001, 16'h0000, HUB});
            push(2, {TRM, MASTER, 16'h0705, 32'h0});
            merged_reply(2, 16'h0705, found);
            if (found < 0) error("no merged reply to the broadcast write");
            else if (reply_header >> 32 !== {HDR, HUB, MASTER} || reply_trailer >> 48 !== {TRM, HUB}
                     || reply_trailer[15:0] !== 16'h0000) begin
                error("merged reply to the broadcast write without the address written");
                $display("  %h %h", reply_header, reply_trailer);
            end
            finish_case;
        end

        // Offer host and uplink requests at each cycle around the end of a core reset
        if (selected("core-reset-offer-sweep")) begin
            begin_case("core-reset-offer-sweep", "requests offered from 3 cycles before to 3 after a core reset ends");
            ready_in_reset = 0;
            for (offset = -3; offset <= 3; offset = offset + 1) begin
                tick(50);
                mark;
                number = 16'h0800 + offset[7:0];
                rst_n = 1'b0;
                tick(31);
                for (c = -4; c <= 4; c = c + 1) begin
                    if (c == offset - 1) begin
                        host_read(HUB, number, 16'h0000);
                        push_reads(2, MASTER, HUB, number | 16'h0400, 1, 1);
                    end
                    if (c == -1) begin
                        rst_n = 1'b1;
                        edge_ends = edge_now(0) + 1;
                    end
                    tick(1);
                end
                tick(5);
                if (host_header_taken != edge_ends + (offset > 0 ? offset : 0)) begin
                    error("host request not taken in the first cycle it is offered after the reset");
                    $display("  offset %0d: HDR taken %0d cycles after the reset ended", offset,
                             host_header_taken - edge_ends);
                end
                if (rx_header_taken[2] != edge_ends + (offset > 0 ? offset : 0)) begin
                    error("uplink request not taken in the first cycle it is offered after the reset");
                    $display("  offset %0d: HDR taken %0d cycles after the reset ended", offset,
                             rx_header_taken[2] - edge_ends);
                end
                wait_host_trailer(number, REPLY_LIMIT, found);
                if (found < 0) error("no reply to the host request offered around the reset's end");
                wait_trailer(2, number | 16'h0400, REPLY_LIMIT, found);
                if (found < 0) error("no reply to the uplink request offered around the reset's end");
            end
            if (ready_in_reset != 0) begin
                error("a port was ready while the core was in reset");
                $display("  ready at %0d edges in reset", ready_in_reset);
            end
            finish_case;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop at the time limit
    initial begin
        #40_000_000;
        $display("FAIL time-limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
