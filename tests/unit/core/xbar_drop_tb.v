// Crossbar drop testbench

`timescale 1ns/1ps

module xbar_drop_tb;

    localparam DAT = 4'd0;
    localparam HDR = 4'd1;
    localparam TRM = 4'd2;
    localparam QUEUE = 1024;
    localparam LOG = 2048;
    localparam HUB = 16'hF000;
    localparam MASTER = 16'hA000;
    localparam HOST = 16'hB000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8 clk = !clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Link-layer models, one queue and one log per port and channel
    reg  [67:0] rx_queue [0:39*QUEUE-1];
    integer     rx_head [0:38];
    integer     rx_tail [0:38];
    reg  [67:0] tx_log [0:39*LOG-1];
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
    wire [12:0]      port_left;
    wire [38:0]      crossbar_credit;

    // Port-end stages as in hub_core
    genvar s;
    generate
        for (s = 0; s < 13; s = s + 1) begin : port
            xbar_port #(
                .READOUT_CREDITS (s == 0 ? 2 : 4),
                .CLOSE_CHANNELS  (s == 0 ? 3'b111 : 3'b110)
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
                .port_up(port_up[s]), .port_restart(port_restart[s]), .port_lock(), .port_hung(),
                .port_drop(1'b0), .port_left(port_left[s])
            );
        end
    endgenerate

    // The readout channels of the front ends go to the builder, which is not here
    reg  [11:0] readout_credit = 12'h000;
    genvar k;
    generate
        for (k = 0; k < 39; k = k + 1) begin : link
            if (k % 3 == 1 && k > 1) begin : readout
                assign core_rx_credit[k] = readout_credit[k/3-1];
            end else begin : other
                assign core_rx_credit[k] = crossbar_credit[k];
            end
            assign link_rx_valid[k] = link_up[k/3] && rx_head[k] != rx_tail[k];
            assign link_rx_data[k*68 +: 68] = rx_queue[k*QUEUE + rx_head[k]];
            assign link_tx_ready[k] = !tx_stall[k];
        end
    endgenerate

    // Take from the queues and log what each link layer is given
    integer q;
    initial begin
        for (q = 0; q < 39; q = q + 1) begin
            rx_head[q] = 0;
            rx_tail[q] = 0;
            tx_count[q] = 0;
        end
        for (q = 0; q < 39 * QUEUE; q = q + 1)
            rx_queue[q] = 68'h0;
    end

    reg [15:0] front_source [1:12];
    reg [15:0] front_number [1:12];
    integer    port_index;
    always @(posedge clk) begin
        for (q = 0; q < 39; q = q + 1) begin
            if (link_rx_valid[q] && link_rx_ready[q])
                rx_head[q] <= rx_head[q] + 1;
            if (link_tx_valid[q] && link_tx_ready[q]) begin
                tx_log[q*LOG + tx_count[q]] = link_tx_data[q*68 +: 68];
                tx_count[q] = tx_count[q] + 1;

                // Answer every slow-control request at its TRM, as a front end does
                port_index = q / 3;
                if (q % 3 == 2 && port_index > 0) begin
                    if (link_tx_data[q*68+64 +: 4] == HDR) begin
                        front_source[port_index] = link_tx_data[q*68+48 +: 16];
                        front_number[port_index] = link_tx_data[q*68 +: 16];
                    end else if (link_tx_data[q*68+64 +: 4] == TRM) begin
                        rx_queue[q*QUEUE + rx_tail[q]] <= {HDR, 16'h0100 + port_index[15:0],
                                                           front_source[port_index], 16'h0000,
                                                           front_number[port_index]};
                        rx_queue[q*QUEUE + rx_tail[q] + 1] <= {TRM, 16'h0100 + port_index[15:0],
                                                               front_number[port_index], 32'h0000_0000};
                        rx_tail[q] <= rx_tail[q] + 2;
                    end
                end
            end
        end
    end

    // Host bridge
    reg  [67:0] host_queue [0:63];
    reg  [67:0] host_log [0:255];
    integer     host_head = 0;
    integer     host_tail = 0;
    integer     host_count = 0;
    wire        host_request_valid = host_head != host_tail;
    wire        host_request_ready;
    wire        host_reply_valid;
    wire [67:0] host_reply_data;
    integer     h;
    initial for (h = 0; h < 64; h = h + 1) host_queue[h] = 68'h0;
    always @(posedge clk) begin
        if (host_request_valid && host_request_ready)
            host_head <= host_head + 1;
        if (host_reply_valid) begin
            host_log[host_count] <= host_reply_data;
            host_count <= host_count + 1;
        end
    end

    // Local endpoint, answering the hub's own accesses with the register address as data
    wire        local_request_valid;
    wire [67:0] local_request_data;
    wire        local_reply_ready;
    reg  [67:0] local_queue [0:1023];
    integer     local_head = 0;
    integer     local_tail = 0;
    reg         local_addressed = 1'b0;
    reg  [15:0] local_number = 16'h0000;
    wire        local_reply_valid = local_head != local_tail;
    wire [67:0] local_reply_data = local_queue[local_head];
    always @(posedge clk) begin
        if (local_reply_valid && local_reply_ready)
            local_head <= local_head + 1;
        if (local_request_valid) begin
            case (local_request_data[67:64])
                HDR: begin
                    local_addressed = local_request_data[47:32] == HUB || local_request_data[47:32] == 16'hFFFF;
                    local_number = local_request_data[15:0];
                    local_queue[local_tail] <= {HDR, HUB, local_request_data[63:48], 16'h0000,
                                                local_request_data[15:0]};
                    local_tail <= local_tail + 1;
                end
                DAT: if (local_addressed) begin
                    local_queue[local_tail] <= {DAT, HUB, local_request_data[47:32], 16'h0000,
                                                local_request_data[47:32]};
                    local_tail <= local_tail + 1;
                end
                TRM: begin
                    local_queue[local_tail] <= {TRM, HUB, local_number, 32'h0000_0000};
                    local_tail <= local_tail + 1;
                end
                default: ;
            endcase
        end
    end

    reg  [12:0] port_enable = 13'h1FFF;
    wire [11:0] active_slow_control;
    wire [11:0] active_ports;

    crossbar switch (
        .clk(clk), .rst_n(rst_n),
        .core_rx_valid(core_rx_valid), .core_rx_credit(crossbar_credit), .core_rx_data(core_rx_data),
        .core_tx_valid(core_tx_valid), .core_tx_ready(core_tx_ready), .core_tx_data(core_tx_data),
        .port_up(port_up), .port_restart(port_restart), .port_hung(13'h0000), .port_drop(),
        .port_left(port_left),
        .host_request_valid(host_request_valid), .host_request_ready(host_request_ready),
        .host_request_data(host_queue[host_head]),
        .host_reply_valid(host_reply_valid), .host_reply_ready(1'b1), .host_reply_data(host_reply_data),
        .local_request_valid(local_request_valid), .local_request_ready(1'b1),
        .local_request_data(local_request_data),
        .local_reply_valid(local_reply_valid), .local_reply_ready(local_reply_ready),
        .local_reply_data(local_reply_data),
        .readout_start(), .readout_number(), .readout_type(), .readout_ports(),
        .readout_done(1'b0), .readout_missing(12'h000), .readout_status(16'h0000), .active_ports(active_ports),
        .hub_address(HUB), .port_enable(port_enable),
        .trigger_timeout_us(16'd100), .slow_control_timeout_us(16'd40),
        .active_trigger(), .active_slow_control(active_slow_control),
        .hung_ports(), .hung_drop_event(), .slow_control_idle(),
        .trigger_discard_increment(), .trigger_timeout_event(), .trigger_overlap_event(),
        .trigger_lost_event(), .slow_control_discard_increment(), .slow_control_timeout_event(),
        .slow_control_overflow_event()
    );

    // Results
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer i;
    integer p;
    integer start [0:38];
    integer host_start;

    task error(input [1023:0] text);
        begin
            errors = errors + 1;
            if (errors <= 8)
                $display("  error: %0s", text);
        end
    endtask

    task begin_case(input [1023:0] name);
        begin
            $display("case %0s", name);
            errors = 0;
            for (q = 0; q < 39; q = q + 1)
                start[q] = tx_count[q];
            host_start = host_count;
        end
    endtask

    task finish_case(input [1023:0] name);
        begin
            if (errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d errors)", name, errors);
            end
        end
    endtask

    function [67:0] logged(input integer index, input integer entry);
        logged = tx_log[index*LOG + entry];
    endfunction

    function [67:0] cut(input [15:0] number);
        cut = {TRM, 16'h0000, number, 16'h8000, 16'h0000};
    endfunction

    // Queue one request of reads on a link's receive channel
    task send_request(input integer index, input [15:0] target, input [15:0] number, input integer reads,
                      input integer with_trailer);
        integer n;
        begin
            rx_queue[index*QUEUE + rx_tail[index]] = {HDR, MASTER, target, reads[15:0], number};
            for (n = 0; n < reads; n = n + 1)
                rx_queue[index*QUEUE + rx_tail[index] + 1 + n] = {DAT, 8'h01, 8'h00, 16'h0000 + n[15:0], 32'h0};
            if (with_trailer)
                rx_queue[index*QUEUE + rx_tail[index] + 1 + reads] = {TRM, MASTER, number, 32'h0};
            rx_tail[index] = rx_tail[index] + 1 + reads + (with_trailer ? 1 : 0);
        end
    endtask

    task send_host(input [15:0] number);
        begin
            host_queue[host_tail]     = {HDR, HOST, HUB, 16'd1, number};
            host_queue[host_tail + 1] = {DAT, 8'h01, 8'h00, 16'h0000, 32'h0};
            host_queue[host_tail + 2] = {TRM, HOST, number, 32'h0};
            host_tail = host_tail + 3;
        end
    endtask

    // Wait for a TRM with this number on a link's log after the case started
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
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
        end
    endtask

    task wait_host_trailer(input [15:0] number, input integer limit, output integer found);
        integer n;
        integer waited;
        begin
            found = -1;
            waited = 0;
            n = host_start;
            while (found < 0 && waited < limit) begin
                while (found < 0 && n < host_count) begin
                    if (host_log[n][67:64] == TRM && host_log[n][47:32] == number)
                        found = n;
                    n = n + 1;
                end
                if (found < 0) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
        end
    endtask

    task wait_count(input integer index, input integer count);
        begin
            while (tx_count[index] - start[index] < count)
                @(posedge clk);
        end
    endtask

    // Every HDR on a link's log from this entry on is followed by a TRM before the next HDR
    task check_closed(input integer index, input integer from, input [1023:0] name);
        integer    n;
        integer    open;
        reg [67:0] packet;
        begin
            open = -1;
            for (n = from; n < tx_count[index]; n = n + 1) begin
                packet = logged(index, n);
                if (packet[67:64] == HDR) begin
                    if (open >= 0) begin
                        error(name);
                        $display("  port %0d channel %0d: HDR %h at entry %0d without a TRM, next HDR %h",
                                 index / 3, index % 3, logged(index, open), open, logged(index, n));
                    end
                    open = n;
                end else if (packet[67:64] == TRM) begin
                    open = -1;
                end
            end
            if (open >= 0) begin
                error(name);
                $display("  port %0d channel %0d: HDR %h at entry %0d still without a TRM",
                         index / 3, index % 3, logged(index, open), open);
            end
        end
    endtask

    task check_entry(input integer index, input integer entry, input [67:0] want, input [1023:0] name);
        begin
            if (entry >= tx_count[index] || logged(index, entry) !== want) begin
                error(name);
                $display("  port %0d channel %0d entry %0d: %h, expected %h", index / 3, index % 3, entry,
                         entry < tx_count[index] ? logged(index, entry) : 68'h0, want);
            end
        end
    endtask

    // Find the first entry from a point that is a given packet, -1 if none
    function integer find_entry(input integer index, input integer from, input [67:0] want);
        integer n;
        begin
            find_entry = -1;
            for (n = tx_count[index] - 1; n >= from; n = n - 1)
                if (logged(index, n) === want)
                    find_entry = n;
        end
    endfunction

    integer    found;
    integer    entry;
    integer    cut_at;
    reg [67:0] packet;

    // Every entry strictly between two entries is a DAT
    task check_dats(input integer index, input integer first, input integer last);
        integer n;
        begin
            for (n = first + 1; n < last; n = n + 1) begin
                packet = logged(index, n);
                if (packet[67:64] != DAT) begin
                    error("packet other than a DAT inside the cut request");
                    $display("  port %0d channel %0d entry %0d: %h", index / 3, index % 3, n, packet);
                end
            end
        end
    endtask

    initial begin
        $display("xbar_drop_tb: crossbar and port-end stages, ports lost in the middle of a transfer");
        link_up = 13'h003F;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);

        // Item: uplink lost in its request
        begin_case("uplink lost in the middle of its request");
        send_request(2, 16'h0000, 16'h0101, 300, 1);
        wait_count(5, 41);
        link_up[0] = 1'b0;
        repeat (20) @(posedge clk);
        send_host(16'h0202);
        wait_host_trailer(16'h0202, 6000, found);
        if (found < 0) error("no reply to the host request while the uplink is lost");
        else if (host_log[host_start][67:64] != HDR || host_log[host_start][15:0] != 16'h0202)
            error("host reply does not start with its HDR");
        for (p = 1; p < 6; p = p + 1) begin
            i = p * 3 + 2;
            check_entry(i, start[i], {HDR, MASTER, 16'h0000, 16'd300, 16'h0101}, "request HDR at a front end");
            cut_at = find_entry(i, start[i], cut(16'h0101));
            if (cut_at < 0) begin
                error("cut request not closed toward a front end");
                $display("  port %0d: no closing TRM, %0d packets", p, tx_count[i] - start[i]);
            end else begin
                check_dats(i, start[i], cut_at);
                if (cut_at - start[i] < 41) error("closing TRM ahead of DATs already forwarded");
            end
            check_closed(i, start[i], "every request closed at a front end");
        end

        // A new session of the uplink sends its next request
        link_restart[0] = 1'b1;
        rx_head[0] = rx_tail[0];
        rx_head[1] = rx_tail[1];
        rx_head[2] = rx_tail[2];
        link_up[0] = 1'b1;
        @(posedge clk);
        link_restart[0] = 1'b0;
        start[2] = tx_count[2];
        repeat (20) @(posedge clk);
        send_request(2, HUB, 16'h0303, 1, 1);
        wait_trailer(2, 16'h0303, 3000, found);
        if (found < 0) error("no reply to the uplink's first request of its new session");
        else begin
            check_entry(2, start[2], {HDR, HUB, MASTER, 16'd1, 16'h0303}, "reply HDR to the new session");
            check_entry(2, start[2] + 1, {DAT, HUB, 16'h0000, 16'h0000, 16'h0000}, "reply DAT to the new session");
        end
        finish_case("host served while the uplink is lost, the uplink's next session answered");

        // Item: front end lost in a request, session kept
        begin_case("port 3 lost in the middle of a request, session kept");
        send_request(2, 16'h0103, 16'h0404, 250, 1);
        wait_count(11, 31);
        link_up[3] = 1'b0;
        wait_trailer(2, 16'h0404, 20000, found);
        if (found < 0) error("no merged reply to the request");
        else begin
            packet = logged(2, found);
            if (!packet[3]) error("port 3 not missing in the merged reply");
        end
        link_up[3] = 1'b1;
        repeat (50) @(posedge clk);
        start[2] = tx_count[2];
        send_request(2, 16'h0103, 16'h0505, 1, 1);
        wait_trailer(2, 16'h0505, 3000, found);
        if (found < 0) error("no merged reply to the request after the rejoin");
        i = 11;
        check_entry(i, start[i], {HDR, MASTER, 16'h0103, 16'd250, 16'h0404}, "request HDR at port 3");
        cut_at = find_entry(i, start[i], cut(16'h0404));
        if (cut_at < 0) error("cut request not closed toward port 3");
        else begin
            check_dats(i, start[i], cut_at);
            if (cut_at - start[i] < 31) error("closing TRM ahead of DATs already forwarded");
            check_entry(i, cut_at + 1, {HDR, MASTER, 16'h0103, 16'd1, 16'h0505}, "next request HDR at port 3");
            check_entry(i, cut_at + 3, {TRM, MASTER, 16'h0505, 32'h0}, "next request TRM at port 3");
        end
        for (p = 1; p < 6; p = p + 1) begin
            i = p * 3 + 2;
            check_closed(i, start[i], "every request closed at a front end");
            if (p != 3 && find_entry(i, start[i], {TRM, MASTER, 16'h0404, 32'h0}) != start[i] + 251)
                error("request not whole at a port that stayed");
        end
        finish_case("port 3 gets the request ended by a TRM, then the next request whole");

        // Item: readout request held in a port-end stage when its port leaves
        begin_case("port 5 lost with a readout request in its port-end stage");
        tx_stall[16] = 1'b1;
        rx_queue[1*QUEUE + rx_tail[1]]     = {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0010};
        rx_queue[1*QUEUE + rx_tail[1] + 1] = {TRM, MASTER, 16'h0010, 32'h0};
        rx_tail[1] = rx_tail[1] + 2;
        repeat (30) @(posedge clk);
        if (tx_count[16] != start[16]) error("port 5 took a packet while stalled");
        link_up[5] = 1'b0;
        repeat (30) @(posedge clk);
        link_up[5] = 1'b1;
        repeat (30) @(posedge clk);
        tx_stall[16] = 1'b0;
        repeat (30) @(posedge clk);
        check_entry(16, start[16], {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0010}, "readout HDR at port 5");
        check_entry(16, start[16] + 1, cut(16'h0010), "closing TRM at port 5");
        if (tx_count[16] != start[16] + 2) error("port 5 readout channel holds more than two packets");
        for (p = 1; p < 5; p = p + 1) begin
            i = p * 3 + 1;
            check_entry(i, start[i] + 1, {TRM, MASTER, 16'h0010, 32'h0}, "readout TRM at a port that stayed");
        end
        finish_case("a readout request cut at a port is ended by a TRM after the rejoin");

        // Item: port disabled in a request
        begin_case("port 2 disabled in the middle of a broadcast request");
        send_request(2, 16'hFFFF, 16'h0606, 100, 1);
        wait_count(8, 21);
        port_enable[2] = 1'b0;
        wait_trailer(2, 16'h0606, 20000, found);
        if (found < 0) error("no merged reply to the request");
        repeat (10) @(posedge clk);
        port_enable[2] = 1'b1;
        repeat (20) @(posedge clk);
        start[2] = tx_count[2];
        send_request(2, 16'hFFFF, 16'h0707, 1, 1);
        wait_trailer(2, 16'h0707, 3000, found);
        if (found < 0) error("no merged reply to the request after the port is enabled");
        cut_at = find_entry(8, start[8], cut(16'h0606));
        if (cut_at < 0) error("cut request not closed toward port 2");
        else check_entry(8, cut_at + 1, {HDR, MASTER, 16'hFFFF, 16'd1, 16'h0707}, "next request HDR at port 2");
        check_closed(8, start[8], "every request closed at port 2");
        finish_case("a disabled port gets the request ended by a TRM");

        // Item: uplink lost in a readout request
        begin_case("uplink lost between a readout request's HDR and TRM");
        rx_queue[1*QUEUE + rx_tail[1]] = {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0020};
        rx_tail[1] = rx_tail[1] + 1;
        repeat (30) @(posedge clk);
        link_up[0] = 1'b0;
        repeat (30) @(posedge clk);
        link_restart[0] = 1'b1;
        link_up[0] = 1'b1;
        @(posedge clk);
        link_restart[0] = 1'b0;
        repeat (20) @(posedge clk);
        rx_queue[1*QUEUE + rx_tail[1]]     = {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0021};
        rx_queue[1*QUEUE + rx_tail[1] + 1] = {TRM, MASTER, 16'h0021, 32'h0};
        rx_tail[1] = rx_tail[1] + 2;
        repeat (40) @(posedge clk);
        for (p = 1; p < 6; p = p + 1) begin
            i = p * 3 + 1;
            check_entry(i, start[i], {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0020}, "cut readout HDR");
            check_entry(i, start[i] + 1, cut(16'h0020), "closing TRM of the cut readout request");
            check_entry(i, start[i] + 2, {HDR, MASTER, 16'hFFFF, 8'h01, 8'h00, 16'h0021}, "next readout HDR");
            check_entry(i, start[i] + 3, {TRM, MASTER, 16'h0021, 32'h0}, "next readout TRM");
            check_closed(i, start[i], "every readout request closed");
        end
        finish_case("a readout request cut by the uplink is ended by a TRM at every port");

        // Item: uplink lost while its reply waits in the port-end stage
        begin_case("uplink lost while its merged reply is sent");
        tx_stall[2] = 1'b1;
        send_request(2, HUB, 16'h0808, 6, 1);
        repeat (100) @(posedge clk);
        link_up[0] = 1'b0;
        repeat (30) @(posedge clk);
        tx_stall[2] = 1'b0;
        repeat (30) @(posedge clk);
        check_entry(2, start[2], {HDR, HUB, MASTER, 16'd6, 16'h0808}, "reply HDR to the uplink");
        cut_at = find_entry(2, start[2], cut(16'h0808));
        if (cut_at < 0) error("cut reply not closed toward the uplink");
        check_closed(2, start[2], "every reply to the uplink closed");
        link_up[0] = 1'b1;
        repeat (20) @(posedge clk);
        start[2] = tx_count[2];
        send_request(2, HUB, 16'h0909, 1, 1);
        wait_trailer(2, 16'h0909, 3000, found);
        if (found < 0) error("no reply after the uplink returns");
        else check_entry(2, start[2], {HDR, HUB, MASTER, 16'd1, 16'h0909}, "next reply HDR to the uplink");
        finish_case("a reply cut by the uplink's drop is ended by a TRM");

        // Guard: a new session gets nothing of the old request
        begin_case("port 4 restarts in the middle of a request");
        send_request(2, 16'hFFFF, 16'h0A0A, 60, 1);
        wait_count(14, 21);
        link_restart[4] = 1'b1;
        @(posedge clk);
        link_restart[4] = 1'b0;
        start[14] = tx_count[14];
        wait_trailer(2, 16'h0A0A, 20000, found);
        if (found < 0) error("no merged reply to the request");
        repeat (20) @(posedge clk);
        start[2] = tx_count[2];
        send_request(2, 16'hFFFF, 16'h0B0B, 1, 1);
        wait_trailer(2, 16'h0B0B, 3000, found);
        if (found < 0) error("no merged reply to the request after the restart");
        if (find_entry(14, start[14], cut(16'h0A0A)) >= 0) error("old request closed in the new session");
        entry = find_entry(14, start[14], {HDR, MASTER, 16'hFFFF, 16'd1, 16'h0B0B});
        if (entry < 0) error("next request missing at port 4");
        else check_entry(14, entry + 2, {TRM, MASTER, 16'h0B0B, 32'h0}, "next request whole at port 4");
        finish_case("a restarted port gets nothing of the cut request in its new session");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time limit
    initial begin
        #20_000_000;
        $display("time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
