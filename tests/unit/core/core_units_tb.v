// Crossbar, builder and endpoint unit testbench

`timescale 1ps / 1ps

module core_units_tb;

    localparam [3:0] DAT = 4'd0;
    localparam [3:0] HDR = 4'd1;
    localparam [3:0] TRM = 4'd2;

    localparam [15:0] HUB = 16'hF000;
    localparam [15:0] MASTER = 16'h0100;
    localparam QUEUE = 4096;
    localparam LOG = 2048;
    localparam EVENTS = 32768;
    localparam TRIGGER_BUDGET = 5;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8333 clk = ~clk;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Link-layer side of the 13 ports
    reg  [38:0]      rx_valid = 39'd0;
    wire [38:0]      rx_ready;
    reg  [39*68-1:0] rx_data = {39*68{1'b0}};
    reg  [38:0]      rx_block_end = 39'd0;
    reg  [38:0]      rx_block_bad = 39'd0;
    wire [38:0]      crossbar_rx_credit;
    wire [38:0]      tx_valid;
    reg  [38:0]      tx_ready = {39{1'b1}};
    wire [39*68-1:0] tx_data;
    reg  [12:0]      port_up = 13'd0;
    reg  [12:0]      port_restart = 13'd0;
    reg  [12:0]      port_hung = 13'd0;
    wire [12:0]      port_drop;
    wire [12:0]      port_left;
    wire [12:0]      hung_ports;
    wire             hung_drop_event;

    // Builder stream
    wire [11:0]      builder_credit;
    wire [11:0]      readout_valid;
    wire [12*68-1:0] readout_data;
    wire [11:0]      readout_end;
    wire [11:0]      readout_bad;

    // Port-end stages between the link-layer models and the core units, as in hub_core
    wire [38:0]      core_rx_valid;
    wire [38:0]      core_rx_credit;
    wire [39*68-1:0] core_rx_data;
    wire [12:0]      core_block_end;
    wire [12:0]      core_block_bad;
    wire [38:0]      core_tx_valid;
    wire [38:0]      core_tx_ready;
    wire [39*68-1:0] core_tx_data;
    wire [12:0]      core_port_up;
    wire [12:0]      core_port_restart;
    wire [12:0]      core_port_lock;

    genvar g;
    generate
        for (g = 0; g < 13; g = g + 1) begin : route
            // The uplink's readout channel ends in a two-entry crossbar queue
            xbar_port #(.READOUT_CREDITS(g == 0 ? 2 : 4)) boundary (
                .clk (clk), .rst_n (rst_n),
                .link_rx_valid (rx_valid[3*g +: 3]), .link_rx_ready (rx_ready[3*g +: 3]),
                .link_rx_data (rx_data[3*68*g +: 3*68]),
                .link_rx_block_end (rx_block_end[3*g + 1]), .link_rx_block_bad (rx_block_bad[3*g + 1]),
                .link_tx_valid (tx_valid[3*g +: 3]), .link_tx_ready (tx_ready[3*g +: 3]),
                .link_tx_data (tx_data[3*68*g +: 3*68]),
                .link_up (port_up[g]), .link_restart (port_restart[g]), .link_lock (port_up[g]),
                .core_rx_valid (core_rx_valid[3*g +: 3]), .core_rx_credit (core_rx_credit[3*g +: 3]),
                .core_rx_data (core_rx_data[3*68*g +: 3*68]),
                .core_rx_block_end (core_block_end[g]), .core_rx_block_bad (core_block_bad[g]),
                .core_tx_valid (core_tx_valid[3*g +: 3]), .core_tx_ready (core_tx_ready[3*g +: 3]),
                .core_tx_data (core_tx_data[3*68*g +: 3*68]),
                .port_up (core_port_up[g]), .port_restart (core_port_restart[g]), .port_lock (core_port_lock[g]),
                .port_left (port_left[g])
            );

            if (g == 0) begin : uplink
                assign core_rx_credit[2:0] = crossbar_rx_credit[2:0];
            end else begin : downstream
                assign core_rx_credit[3*g]     = crossbar_rx_credit[3*g];
                assign core_rx_credit[3*g + 1] = builder_credit[g - 1];
                assign core_rx_credit[3*g + 2] = crossbar_rx_credit[3*g + 2];
                assign readout_valid[g - 1] = core_rx_valid[3*g + 1];
                assign readout_data[68*(g - 1) +: 68] = core_rx_data[68*(3*g + 1) +: 68];
                assign readout_end[g - 1] = core_block_end[g];
                assign readout_bad[g - 1] = core_block_bad[g];
            end
        end
    endgenerate

    // Host bridge side
    reg         host_valid = 1'b0;
    reg  [67:0] host_data = 68'd0;
    reg  [67:0] host_queue [0:255];
    integer     host_head = 0;
    integer     host_tail = 0;
    reg  [67:0] host_log [0:255];
    integer     host_count = 0;

    // Units under test
    wire        local_request_valid, local_request_ready, local_reply_valid, local_reply_ready;
    wire [67:0] local_request_data, local_reply_data;
    wire        host_request_ready, host_reply_valid;
    wire [67:0] host_reply_data;
    wire        readout_start, readout_done;
    wire [15:0] readout_number, readout_status;
    wire [7:0]  readout_type;
    wire [11:0] readout_ports, readout_missing, active_ports, active_trigger, active_slow_control;
    wire [15:0] hub_address, trigger_timeout_us, readout_timeout_us, slow_control_timeout_us;
    wire [7:0]  hub_group;
    wire [12:0] port_enable;
    wire        slow_control_idle;
    wire [3:0]  trigger_discard_increment, slow_control_discard_increment;
    wire        trigger_timeout_event, trigger_overlap_event, trigger_lost_event;
    wire        slow_control_timeout_event, slow_control_overflow_event;
    wire        readout_timeout_event, late_event;
    wire        event_valid, event_last, event_late;
    reg         event_ready = 1'b1;
    wire [63:0] event_data;
    wire [31:0] event_seq;
    wire [47:0] source_mac, dest_mac;
    wire [31:0] source_ip, dest_ip;
    wire [15:0] source_udp_port, dest_udp_port;
    wire [6:0]  soft_reset;

    crossbar switch (
        .clk (clk), .rst_n (rst_n),
        .core_rx_valid (core_rx_valid), .core_rx_credit (crossbar_rx_credit), .core_rx_data (core_rx_data),
        .core_tx_valid (core_tx_valid), .core_tx_ready (core_tx_ready), .core_tx_data (core_tx_data),
        .port_up (core_port_up), .port_restart (core_port_restart),
        .port_hung (port_hung), .port_drop (port_drop), .port_left (port_left),
        .host_request_valid (host_valid), .host_request_ready (host_request_ready), .host_request_data (host_data),
        .host_reply_valid (host_reply_valid), .host_reply_ready (1'b1), .host_reply_data (host_reply_data),
        .local_request_valid (local_request_valid), .local_request_ready (local_request_ready),
        .local_request_data (local_request_data),
        .local_reply_valid (local_reply_valid), .local_reply_ready (local_reply_ready),
        .local_reply_data (local_reply_data),
        .readout_start (readout_start), .readout_number (readout_number), .readout_type (readout_type),
        .readout_ports (readout_ports), .readout_done (readout_done), .readout_missing (readout_missing),
        .readout_status (readout_status), .active_ports (active_ports),
        .hub_address (hub_address), .port_enable (port_enable),
        .trigger_timeout_us (trigger_timeout_us), .slow_control_timeout_us (slow_control_timeout_us),
        .active_trigger (active_trigger), .active_slow_control (active_slow_control),
        .hung_ports (hung_ports), .hung_drop_event (hung_drop_event),
        .slow_control_idle (slow_control_idle),
        .trigger_discard_increment (trigger_discard_increment), .trigger_timeout_event (trigger_timeout_event),
        .trigger_overlap_event (trigger_overlap_event), .trigger_lost_event (trigger_lost_event),
        .slow_control_discard_increment (slow_control_discard_increment),
        .slow_control_timeout_event (slow_control_timeout_event),
        .slow_control_overflow_event (slow_control_overflow_event)
    );

    subevent_builder builder (
        .clk (clk), .rst_n (rst_n),
        .readout_valid (readout_valid), .readout_credit (builder_credit), .readout_data (readout_data),
        .readout_block_end (readout_end), .readout_block_bad (readout_bad),
        .port_up (core_port_up), .port_restart (core_port_restart), .port_hung (port_hung),
        .readout_start (readout_start), .readout_number (readout_number), .readout_type (readout_type),
        .readout_ports (readout_ports), .readout_done (readout_done), .readout_missing (readout_missing),
        .readout_status (readout_status),
        .hub_address (hub_address), .readout_timeout_us (readout_timeout_us),
        .readout_timeout_event (readout_timeout_event), .late_event (late_event),
        .event_valid (event_valid), .event_ready (event_ready), .event_data (event_data),
        .event_last (event_last), .event_late (event_late), .event_seq (event_seq)
    );

    sc_endpoint registers (
        .clk (clk), .rst_n (rst_n), .hard_rst_n (rst_n),
        .hung_ports (hung_ports), .hung_drop_event (hung_drop_event),
        .request_valid (local_request_valid), .request_ready (local_request_ready),
        .request_data (local_request_data),
        .reply_valid (local_reply_valid), .reply_ready (local_reply_ready), .reply_data (local_reply_data),
        .port_up (core_port_up), .port_lock (core_port_lock),
        .active_trigger (active_trigger), .active_readout (active_ports),
        .active_slow_control (active_slow_control), .slow_control_idle (slow_control_idle),
        .trigger_discard_increment (trigger_discard_increment), .trigger_timeout_event (trigger_timeout_event),
        .trigger_overlap_event (trigger_overlap_event), .trigger_lost_event (trigger_lost_event),
        .slow_control_discard_increment (slow_control_discard_increment),
        .slow_control_timeout_event (slow_control_timeout_event),
        .slow_control_overflow_event (slow_control_overflow_event),
        .readout_timeout_event (readout_timeout_event), .late_event (late_event),
        .hub_address (hub_address), .hub_group (hub_group), .port_enable (port_enable),
        .trigger_timeout_us (trigger_timeout_us), .readout_timeout_us (readout_timeout_us),
        .slow_control_timeout_us (slow_control_timeout_us),
        .source_mac (source_mac), .source_ip (source_ip), .source_udp_port (source_udp_port),
        .dest_mac (dest_mac), .dest_ip (dest_ip), .dest_udp_port (dest_udp_port),
        .soft_reset (soft_reset)
    );

    // Receive queues, one per port and channel
    reg [69:0] rx_queue [0:38][0:QUEUE-1];
    integer    rx_head [0:38];
    integer    rx_tail [0:38];
    integer    rx_taken_cycle [0:38];
    reg [38:0] rx_stall = 39'd0;
    integer    stall_percent = 0;
    integer    seed = 5;

    // Transmit logs
    reg [67:0] tx_log [0:38][0:LOG-1];
    integer    tx_cycle [0:38][0:LOG-1];
    integer    tx_count [0:38];

    // Event stream log
    reg [63:0] event_words [0:EVENTS-1];
    reg        event_lasts [0:EVENTS-1];
    reg        event_lates [0:EVENTS-1];
    reg [31:0] event_seqs [0:EVENTS-1];
    integer    event_cycles [0:EVENTS-1];
    integer    event_count = 0;
    integer    event_last_count = 0;
    integer    event_ready_percent = 100;

    // Local reply log
    reg [67:0] local_log [0:LOG-1];
    integer    local_count = 0;

    integer k, n;
    initial begin
        for (k = 0; k < 39; k = k + 1) begin
            rx_head[k] = 0;
            rx_tail[k] = 0;
            tx_count[k] = 0;
            rx_taken_cycle[k] = -1;
        end
    end

    // Drive and log every channel
    always @(posedge clk) begin
        for (k = 0; k < 39; k = k + 1) begin
            // Count no take beyond a queue that was just flushed
            if (rx_valid[k] && rx_ready[k] && rx_head[k] != rx_tail[k]) begin
                rx_head[k] = rx_head[k] + 1;
                rx_taken_cycle[k] = cycle;
            end
            if (tx_valid[k] && tx_ready[k]) begin
                tx_log[k][tx_count[k] % LOG] = tx_data[k*68 +: 68];
                tx_cycle[k][tx_count[k] % LOG] = cycle;
                tx_count[k] = tx_count[k] + 1;
            end
        end
        for (k = 0; k < 39; k = k + 1) begin
            n = rx_head[k] % QUEUE;
            rx_valid[k] <= rx_head[k] != rx_tail[k] && !rx_stall[k] && (($urandom(seed) % 100) >= stall_percent);
            rx_data[k*68 +: 68] <= rx_queue[k][n][67:0];
            rx_block_end[k] <= rx_queue[k][n][68];
            rx_block_bad[k] <= rx_queue[k][n][69];
        end
        if (event_valid && event_ready) begin
            event_words[event_count % EVENTS] = event_data;
            event_lasts[event_count % EVENTS] = event_last;
            event_lates[event_count % EVENTS] = event_late;
            event_seqs[event_count % EVENTS] = event_seq;
            event_cycles[event_count % EVENTS] = cycle;
            event_count = event_count + 1;
            if (event_last) event_last_count = event_last_count + 1;
        end
        if (host_valid && host_request_ready) host_head = host_head + 1;
        host_valid <= host_head != host_tail;
        host_data <= host_queue[host_head % 256];
        if (host_reply_valid) begin
            host_log[host_count % 256] = host_reply_data;
            host_count = host_count + 1;
        end
        if (local_reply_valid && local_reply_ready) begin
            local_log[local_count % LOG] = local_reply_data;
            local_count = local_count + 1;
        end
        event_ready <= ($urandom(seed) % 100) < event_ready_percent;
    end

    // Count the counter events at the crossbar
    integer slow_control_timeout_pulses = 0;
    integer trigger_timeout_pulses = 0;
    always @(posedge clk) begin
        if (slow_control_timeout_event) slow_control_timeout_pulses <= slow_control_timeout_pulses + 1;
        if (trigger_timeout_event) trigger_timeout_pulses <= trigger_timeout_pulses + 1;
    end

    // Measure soft reset pulses
    integer soft_rise [0:6];
    integer soft_width [0:6];
    integer soft_pulses [0:6];
    integer bit_index;
    initial for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        soft_rise[bit_index] = 0;
        soft_width[bit_index] = 0;
        soft_pulses[bit_index] = 0;
    end
    reg [6:0] soft_previous = 7'd0;
    always @(posedge clk) begin
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
            if (soft_reset[bit_index] && !soft_previous[bit_index]) begin
                soft_rise[bit_index] = cycle;
                soft_pulses[bit_index] = soft_pulses[bit_index] + 1;
            end
            if (!soft_reset[bit_index] && soft_previous[bit_index]) soft_width[bit_index] = cycle - soft_rise[bit_index];
        end
        soft_previous = soft_reset;
    end

    // Results
    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;
    integer errors_total = 0;
    reg [8*200-1:0] failed_names;

    task automatic error(input [8*100-1:0] text);
        begin
            case_errors = case_errors + 1;
            errors_total = errors_total + 1;
            if (case_errors <= 12) $display("  ERROR at cycle %0d: %0s", cycle, text);
        end
    endtask

    task automatic finish_case(input [8*70-1:0] name);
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

    task automatic check(input condition, input [8*100-1:0] text);
        if (!condition) error(text);
    endtask

    task automatic check_value(input [63:0] seen, input [63:0] expected, input [8*60-1:0] text);
        if (seen !== expected) begin
            error(text);
            if (case_errors <= 12) $display("    seen %h, expected %h", seen, expected);
        end
    endtask

    // Packet helpers
    function automatic [63:0] head_payload(input [15:0] source, input [15:0] target, input [15:0] length,
                                           input [15:0] number);
        head_payload = {source, target, length, number};
    endfunction

    function automatic [63:0] tail_payload(input [15:0] source, input [15:0] number, input [15:0] status,
                                           input [15:0] checksum);
        tail_payload = {source, number, status, checksum};
    endfunction

    function automatic [15:0] half_sum(input [63:0] payload);
        half_sum = payload[63:48] + payload[47:32] + payload[31:16] + payload[15:0];
    endfunction

    task automatic push(input integer port, input integer channel, input [3:0] kind, input [63:0] payload,
                        input end_flag, input bad_flag);
        integer index;
        begin
            index = port * 3 + channel;
            rx_queue[index][rx_tail[index] % QUEUE] = {bad_flag, end_flag, kind, payload};
            rx_tail[index] = rx_tail[index] + 1;
        end
    endtask

    task automatic flush(input integer port, input integer channel);
        rx_tail[port * 3 + channel] = rx_head[port * 3 + channel];
    endtask

    task automatic cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // Wait for a transmit count, or fail after a limit
    task automatic wait_tx(input integer index, input integer count, input integer limit, output integer ok);
        integer start;
        begin
            start = cycle;
            while (tx_count[index] < count && cycle - start < limit) @(posedge clk);
            ok = tx_count[index] >= count;
        end
    endtask

    // Find the next TRM on a transmit log from a position
    task automatic wait_trm(input integer index, input integer from, input integer limit, output integer position);
        integer start;
        integer i;
        begin
            start = cycle;
            position = -1;
            i = from;
            while (position < 0 && cycle - start < limit) begin
                while (i < tx_count[index] && position < 0) begin
                    if (tx_log[index][i % LOG][67:64] == TRM) position = i;
                    i = i + 1;
                end
                if (position < 0) @(posedge clk);
            end
        end
    endtask

    function automatic [63:0] payload_of(input integer index, input integer position);
        payload_of = tx_log[index][position % LOG][63:0];
    endfunction

    function automatic [3:0] kind_of(input integer index, input integer position);
        kind_of = tx_log[index][position % LOG][67:64];
    endfunction

    // Slow-control access from the uplink
    reg [15:0] transfer_number = 16'h2000;
    reg [63:0] request_dat [0:255];
    integer    request_length;
    reg [63:0] reply_dat [0:1023];
    integer    reply_length;
    reg [15:0] reply_status;
    reg [15:0] reply_check;
    reg [15:0] reply_source;
    reg [15:0] reply_target;
    reg [15:0] reply_header_length;
    reg [15:0] reply_number;
    integer    reply_ok;

    task automatic send_request(input [15:0] target, input [15:0] length_field);
        integer i;
        reg [15:0] checksum;
        begin
            transfer_number = transfer_number + 1;
            checksum = 16'd0;
            push(0, 2, HDR, head_payload(MASTER, target, length_field, transfer_number), 1'b0, 1'b0);
            for (i = 0; i < request_length; i = i + 1) begin
                push(0, 2, DAT, request_dat[i], 1'b0, 1'b0);
                checksum = checksum + half_sum(request_dat[i]);
            end
            push(0, 2, TRM, tail_payload(MASTER, transfer_number, 16'd0, checksum), 1'b0, 1'b0);
        end
    endtask

    // Collect the reply transfer on the uplink from a log position
    task automatic collect_reply(input integer from, input integer limit);
        integer position;
        integer i;
        begin
            reply_ok = 0;
            reply_length = 0;
            wait_trm(2, from, limit, position);
            if (position < 0) error("no reply TRM on the uplink");
            else if (kind_of(2, from) != HDR) error("reply does not start with HDR");
            else begin
                reply_ok = 1;
                {reply_source, reply_target, reply_header_length, reply_number} = payload_of(2, from);
                for (i = from + 1; i < position; i = i + 1) begin
                    if (kind_of(2, i) != DAT) error("reply holds a packet that is not DAT");
                    reply_dat[reply_length] = payload_of(2, i);
                    reply_length = reply_length + 1;
                end
                // Leave TRM bits 15:0 unchecked for a hub-addressed request. The operation
                // chapter keeps such a request out of any merge (checksum), the core units
                // chapter makes the endpoint a merge source (missing-port mask).
                reply_status = payload_of(2, position) >> 16;
                reply_check = payload_of(2, position);
                check_value(payload_of(2, position) >> 48, HUB, "reply TRM source is not the hub");
                check_value(payload_of(2, position) >> 32 & 16'hFFFF, transfer_number, "reply TRM number");
                check_value(reply_source, HUB, "reply HDR source is not the hub");
                check_value(reply_target, MASTER, "reply HDR target is not the requester");
                check_value(reply_number, transfer_number, "reply HDR number");
                check_value(reply_header_length, reply_length, "reply HDR length differs from its DATs");
            end
        end
    endtask

    task automatic access(input [15:0] target, input integer limit);
        integer from;
        begin
            from = tx_count[2];
            send_request(target, request_length);
            collect_reply(from, limit);
        end
    endtask

    // Single register access to the hub
    task automatic register_access(input [7:0] command, input [15:0] address, input [31:0] data,
                                   output [31:0] value, output [15:0] status);
        begin
            request_length = 1;
            request_dat[0] = {command, 8'h00, address, data};
            access(HUB, 2000);
            value = 32'hDEADBEEF;
            status = 16'hFFFF;
            if (reply_ok && reply_length == 1) begin
                value = reply_dat[0][31:0];
                status = reply_status;
                check_value(reply_dat[0][63:48], HUB, "reply DAT not tagged with the hub address");
                check_value(reply_dat[0][47:32], address, "reply DAT register address");
            end else if (reply_ok) error("register reply without exactly one DAT");
        end
    endtask

    task automatic read_expect(input [15:0] address, input [31:0] expected, input [8*40-1:0] name);
        reg [31:0] value;
        reg [15:0] status;
        begin
            register_access(8'h01, address, 32'd0, value, status);
            if (value !== expected || status[3:0] != 4'd0) begin
                error("register read");
                $display("    %0s (0x%h) read %h status %h, expected %h", name, address, value, status, expected);
            end
        end
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data);
        reg [31:0] value;
        reg [15:0] status;
        begin
            register_access(8'h02, address, data, value, status);
            check_value(value, data, "write reply data");
            check_value(status[3:0], 4'd0, "write reply status");
        end
    endtask

    task automatic read_value(input [15:0] address, output [31:0] value);
        reg [15:0] status;
        register_access(8'h01, address, 32'd0, value, status);
    endtask

    // Let leftover data of a failed case leave as late sub-events
    task automatic settle;
        integer begin_cycle;
        integer last_word;
        integer busy;
        integer port;
        begin
            begin_cycle = cycle;
            last_word = event_count;
            busy = 1;
            while (busy && cycle - begin_cycle < 100000) begin
                busy = 0;
                for (port = 1; port <= 12; port = port + 1)
                    if (rx_head[port * 3 + 1] != rx_tail[port * 3 + 1]) busy = 1;
                cycles(300);
                if (event_count != last_word) busy = 1;
                last_word = event_count;
            end
            if (busy) error("readout queues never drained");
        end
    endtask

    // Busy-release helpers
    reg [15:0] trigger_number = 16'h0040;

    task automatic send_trigger(input [7:0] trigger_type);
        begin
            trigger_number = trigger_number + 1;
            push(0, 0, HDR, head_payload(MASTER, 16'hFFFF, {trigger_type, 8'h5A}, trigger_number), 1'b0, 1'b0);
        end
    endtask

    task automatic busy_reply(input integer port, input [15:0] number, input [15:0] status);
        begin
            push(port, 0, HDR, head_payload(16'h1000 + port, MASTER, 16'd0, number), 1'b0, 1'b0);
            push(port, 0, TRM, tail_payload(16'h1000 + port, number, status, 16'd0), 1'b0, 1'b0);
        end
    endtask

    // Wait for the merged busy-release of the current trigger
    reg [15:0] merged_status;
    reg [15:0] merged_missing;
    integer    merged_cycle;

    task automatic collect_busy(input integer from, input integer limit, output integer ok);
        integer position;
        begin
            ok = 0;
            wait_trm(0, from, limit, position);
            if (position < 0) error("no merged busy-release on the uplink");
            else if (position != from + 1 || kind_of(0, from) != HDR) error("merged busy-release is not HDR then TRM");
            else begin
                ok = 1;
                merged_cycle = tx_cycle[0][position % LOG];
                check_value(payload_of(0, from), head_payload(HUB, MASTER, 16'd0, trigger_number),
                            "merged busy-release HDR");
                check_value(payload_of(0, position) >> 32, {HUB, trigger_number}, "merged TRM source and number");
                merged_status = payload_of(0, position) >> 16;
                merged_missing = payload_of(0, position);
            end
        end
    endtask

    // Sub-event expectation
    reg [67:0] transfer [1:12][0:QUEUE-1];
    integer    transfer_length [1:12];
    reg        transfer_bad [1:12][0:63];
    reg [63:0] expected_words [0:EVENTS-1];
    integer    expected_count;

    // Queue a front end's readout transfer, cut into blocks of 128 packets
    task automatic make_transfer(input integer port, input [15:0] number, input integer dats,
                                 input [15:0] status, input integer bad_block);
        integer i;
        integer total;
        reg [63:0] word;
        reg [15:0] checksum;
        begin
            total = dats + 2;
            checksum = 16'd0;
            transfer[port][0] = {HDR, head_payload(16'h1000 + port, MASTER, dats[15:0], number)};
            for (i = 1; i <= dats; i = i + 1) begin
                word = {port[7:0], number[7:0], i[15:0], $urandom(seed)};
                transfer[port][i] = {DAT, word};
                checksum = checksum + half_sum(word);
            end
            transfer[port][total - 1] = {TRM, tail_payload(16'h1000 + port, number, status, checksum)};
            transfer_length[port] = total;
            for (i = 0; i < 64; i = i + 1) transfer_bad[port][i] = (i == bad_block);
        end
    endtask

    // Mark every packet of a bad block, since the port list does not say which one carries it
    task automatic queue_blocks(input integer port, input integer first_block, input integer last_block);
        integer i;
        begin
            for (i = first_block * 128; i < transfer_length[port] && i < (last_block + 1) * 128; i = i + 1)
                push(port, 1, transfer[port][i][67:64], transfer[port][i][63:0],
                     (i % 128 == 127) || (i == transfer_length[port] - 1), transfer_bad[port][i / 128]);
        end
    endtask

    function automatic integer blocks_of(input integer port);
        blocks_of = (transfer_length[port] + 127) / 128;
    endfunction

    // Build the expected words: header, rotation rounds, trailers
    task automatic expect_subevent(input [15:0] number, input [7:0] readout_kind, input [12:0] ports,
                                   input [12:0] cut, input [12:0] missing, input [12:0] error_ports,
                                   input [15:0] flags, input [31:0] sequence_number);
        integer round;
        integer port;
        integer i;
        integer count;
        integer blocks;
        begin
            expected_count = 0;
            expected_words[expected_count] = {HUB, number, readout_kind, 8'd1, 16'd0};
            expected_count = expected_count + 1;
            for (round = 0; round < 64; round = round + 1)
                for (port = 1; port <= 12; port = port + 1) begin
                    blocks = blocks_of(port);
                    if (cut[port]) blocks = 1;
                    if (ports[port] && round < blocks) begin
                        count = transfer_length[port] - round * 128;
                        if (count > 128) count = 128;
                        expected_words[expected_count] = {16'hB10C, port[7:0],
                            5'd0, transfer_bad[port][round], round == blocks_of(port) - 1, round == 0,
                            count[15:0], 16'd0};
                        expected_count = expected_count + 1;
                        for (i = 0; i < count; i = i + 1) begin
                            expected_words[expected_count] = transfer[port][round * 128 + i][63:0];
                            expected_count = expected_count + 1;
                        end
                    end
                end
            expected_words[expected_count] = {16'hE0F5, 3'd0, missing, 3'd0, error_ports, flags};
            expected_words[expected_count + 1] = {expected_count[31:0] + 32'd2, sequence_number};
            expected_count = expected_count + 2;
        end
    endtask

    // Compare the captured sub-event from a start index
    task automatic compare_subevent(input integer from, input late, input [8*40-1:0] name);
        begin
            if (event_count - from != expected_count) begin
                error("sub-event length differs");
                $display("    %0s: %0d words seen, %0d expected", name, event_count - from, expected_count);
            end
            compare_words(from, late, name);
        end
    endtask

    // Compare one sub-event of the stream word by word, later sub-events may follow
    task automatic compare_words(input integer from, input late, input [8*40-1:0] name);
        integer i;
        integer shown;
        begin
            shown = 0;
            if (from < 0 || from + expected_count > event_count) begin
                error("sub-event not in the stream");
                $display("    %0s: starts at %0d, %0d words expected, %0d logged", name, from, expected_count,
                         event_count);
            end else for (i = 0; i < expected_count && from + i < event_count; i = i + 1) begin
                if (event_words[(from + i) % EVENTS] !== expected_words[i]) begin
                    if (shown < 4) begin
                        error("sub-event word differs");
                        $display("    %0s word %0d: seen %h, expected %h", name, i,
                                 event_words[(from + i) % EVENTS], expected_words[i]);
                    end
                    shown = shown + 1;
                end
                if (event_lates[(from + i) % EVENTS] !== late) begin
                    if (shown < 4) error("event_late wrong on a word");
                    shown = shown + 1;
                end
                if (event_seqs[(from + i) % EVENTS] !== expected_words[expected_count - 1][31:0]) begin
                    if (shown < 4) error("event_seq differs from trailer 1");
                    shown = shown + 1;
                end
                if (event_lasts[(from + i) % EVENTS] !== (i == expected_count - 1)) begin
                    if (shown < 4) error("event_last on the wrong word");
                    shown = shown + 1;
                end
            end
            if (shown > 0) $display("    %0s: %0d word errors", name, shown);
        end
    endtask

    // Wait for a sub-event end
    task automatic wait_subevent(input integer from, input integer limit, output integer ok);
        integer start;
        integer i;
        begin
            start = cycle;
            ok = 0;
            i = from;
            while (!ok && cycle - start < limit) begin
                while (i < event_count && !ok) begin
                    if (event_lasts[i % EVENTS]) ok = 1;
                    i = i + 1;
                end
                if (!ok) @(posedge clk);
            end
        end
    endtask

    // Walk every sub-event from a log position and check that each port's packets
    // appear exactly once and in order, late sub-events included
    task automatic check_delivery(input integer from, input [12:0] ports, input [8*40-1:0] name);
        integer position;
        integer delivered [1:12];
        integer port;
        integer count;
        integer i;
        integer shown;
        integer subevents;
        reg [63:0] word;
        begin
            for (port = 1; port <= 12; port = port + 1) delivered[port] = 0;
            position = from;
            shown = 0;
            subevents = 0;
            while (position < event_count) begin
                position = position + 1;
                word = event_words[position % EVENTS];
                while (position < event_count && word[63:48] == 16'hB10C) begin
                    port = word[47:40];
                    count = word[31:16];
                    for (i = 1; i <= count; i = i + 1) begin
                        if (port < 1 || port > 12 || !ports[port] || delivered[port] >= transfer_length[port]) begin
                            if (shown < 4) error("block word that no port sent");
                            shown = shown + 1;
                        end else begin
                            if (event_words[(position + i) % EVENTS] !== transfer[port][delivered[port]][63:0]) begin
                                if (shown < 4) error("packet out of order, lost or repeated");
                                shown = shown + 1;
                            end
                            delivered[port] = delivered[port] + 1;
                        end
                    end
                    position = position + count + 1;
                    word = event_words[position % EVENTS];
                end
                if (word[63:48] != 16'hE0F5) begin
                    error("sub-event structure not understood");
                    position = event_count;
                end
                position = position + 2;
                subevents = subevents + 1;
            end
            $display("  %0s: %0d sub-events walked", name, subevents);
            for (port = 1; port <= 12; port = port + 1)
                if (ports[port] && delivered[port] != transfer_length[port]) begin
                    error("port packets missing from the event stream");
                    $display("    port %0d: %0d of %0d packets delivered", port, delivered[port], transfer_length[port]);
                end
        end
    endtask

    // Readout request and status check
    reg [15:0] readout_request_number;
    integer    readout_start_cycle;
    integer    readout_done_cycle = 0;
    always @(posedge clk) if (readout_start) readout_start_cycle <= cycle;
    always @(posedge clk) if (readout_done) readout_done_cycle <= cycle;

    task automatic send_readout(input [15:0] number, input [7:0] kind);
        begin
            readout_request_number = number;
            push(0, 1, HDR, head_payload(MASTER, 16'hFFFF, {kind, 8'h00}, number), 1'b0, 1'b0);
            push(0, 1, TRM, tail_payload(MASTER, number, 16'd0, 16'd0), 1'b0, 1'b0);
        end
    endtask

    // Front ends answer only after the request reached them
    task automatic wait_readout_start(input integer limit);
        integer begin_cycle;
        begin
            begin_cycle = cycle;
            @(posedge clk);
            while (!readout_start && cycle - begin_cycle < limit) @(posedge clk);
            if (!readout_start) error("no readout_start for the request");
            cycles(2);
        end
    endtask

    task automatic check_status_transfer(input integer from, input [15:0] number, input [15:0] status,
                                         input [12:0] missing);
        integer position;
        begin
            wait_trm(1, from, 3000, position);
            if (position != from + 1 || kind_of(1, from) != HDR) error("readout status is not HDR then TRM");
            else begin
                check_value(payload_of(1, from), head_payload(HUB, MASTER, 16'd0, number), "status HDR");
                check_value(payload_of(1, position), tail_payload(HUB, number, status, {3'd0, missing}),
                            "status TRM");
            end
        end
    endtask

    // Queued readouts
    integer    counts [0:38];
    reg [67:0] saved_transfer [0:4][1:12][0:299];
    integer    saved_length [0:4][1:12];
    integer    readout_starts = 0;
    integer    first_done_cycle = 0;
    integer    dones = 0;
    always @(posedge clk) begin
        if (readout_start) readout_starts <= readout_starts + 1;
        if (readout_done) dones <= dones + 1;
    end

    // Keep a port's transfer for the sub-event of a readout slot
    task automatic save_transfer(input integer slot, input integer port);
        integer i;
        begin
            for (i = 0; i < transfer_length[port]; i = i + 1) saved_transfer[slot][port][i] = transfer[port][i];
            saved_length[slot][port] = transfer_length[port];
        end
    endtask

    task automatic restore_transfer(input integer slot, input integer port);
        integer i;
        begin
            for (i = 0; i < saved_length[slot][port]; i = i + 1) transfer[port][i] = saved_transfer[slot][port][i];
            transfer_length[port] = saved_length[slot][port];
            for (i = 0; i < 64; i = i + 1) transfer_bad[port][i] = 1'b0;
        end
    endtask

    // Answer a queued readout from one port and keep the transfer
    task automatic answer(input integer slot, input integer port, input [15:0] number, input integer dats,
                          input [15:0] status);
        begin
            make_transfer(port, number, dats, status, -1);
            queue_blocks(port, 0, 63);
            save_transfer(slot, port);
        end
    endtask

    // First word of the sub-event after index sub-event ends from a log position, or -1
    function automatic integer subevent_at(input integer from, input integer index);
        integer i;
        integer seen;
        begin
            subevent_at = -1;
            seen = 0;
            if (index == 0 && from < event_count) subevent_at = from;
            for (i = from; i < event_count && subevent_at < 0; i = i + 1)
                if (event_lasts[i % EVENTS]) begin
                    seen = seen + 1;
                    if (seen == index && i + 1 < event_count) subevent_at = i + 1;
                end
        end
    endfunction

    // Wait for a number of sub-event ends
    task automatic wait_subevents(input integer from, input integer count, input integer limit, output integer ok);
        integer start;
        integer i;
        integer seen;
        begin
            start = cycle;
            seen = 0;
            i = from;
            while (seen < count && cycle - start < limit) begin
                while (i < event_count) begin
                    if (event_lasts[i % EVENTS]) seen = seen + 1;
                    i = i + 1;
                end
                if (seen < count) @(posedge clk);
            end
            ok = seen >= count;
        end
    endtask

    // Expected late sub-event of a transfer's remainder from one of its blocks
    task automatic expect_remainder(input [15:0] number, input integer port, input integer first_block,
                                    input [31:0] sequence_number);
        integer round;
        integer i;
        integer count;
        begin
            expected_count = 0;
            expected_words[0] = {HUB, number, 8'd0, 8'd1, 16'd0};
            expected_count = 1;
            for (round = first_block; round < blocks_of(port); round = round + 1) begin
                count = transfer_length[port] - round * 128;
                if (count > 128) count = 128;
                expected_words[expected_count] = {16'hB10C, port[7:0], 5'd0, 1'b0, round == blocks_of(port) - 1,
                                                  1'b0, count[15:0], 16'd0};
                expected_count = expected_count + 1;
                for (i = 0; i < count; i = i + 1) begin
                    expected_words[expected_count] = transfer[port][round * 128 + i][63:0];
                    expected_count = expected_count + 1;
                end
            end
            expected_words[expected_count] = {16'hE0F5, 32'd0, 16'h0001};
            expected_words[expected_count + 1] = {expected_count[31:0] + 32'd2, sequence_number};
            expected_count = expected_count + 2;
        end
    endtask

    // Compare the status transfer of the n-th readout from a log position on the uplink
    task automatic check_status_at(input integer from, input integer index, input [15:0] number,
                                   input [15:0] status, input [12:0] missing);
        integer position;
        begin
            position = from + 2 * index;
            if (tx_count[1] < position + 2) error("status transfer missing");
            else if (kind_of(1, position) != HDR || kind_of(1, position + 1) != TRM)
                error("readout status is not HDR then TRM");
            else begin
                check_value(payload_of(1, position), head_payload(HUB, MASTER, 16'd0, number), "status HDR");
                check_value(payload_of(1, position + 1), tail_payload(HUB, number, status, {3'd0, missing}),
                            "status TRM");
            end
        end
    endtask

    // Crossbar drops of hung ports
    integer drop_pulses [0:12];
    integer drop_cycle [0:12];
    integer hung_events = 0;
    integer drop_index;
    initial for (drop_index = 0; drop_index < 13; drop_index = drop_index + 1) begin
        drop_pulses[drop_index] = 0;
        drop_cycle[drop_index] = 0;
    end
    always @(posedge clk) begin
        for (drop_index = 0; drop_index < 13; drop_index = drop_index + 1)
            if (port_drop[drop_index]) begin
                drop_pulses[drop_index] = drop_pulses[drop_index] + 1;
                drop_cycle[drop_index] = cycle;
            end
        if (hung_drop_event) hung_events = hung_events + 1;
    end

    // Let a port take triggers only every sixteenth cycle
    reg slow_port_9 = 1'b0;
    always @(posedge clk) if (slow_port_9) tx_ready[27] <= (cycle % 16 == 0);

    // Trigger latency of one trigger on the given ports, counted from the transmit counts
    task automatic trigger_latency(input [12:0] ports, input [15:0] number, inout integer worst);
        integer port;
        integer delay;
        begin
            for (port = 1; port <= 12; port = port + 1) if (ports[port]) begin
                if (tx_count[port * 3] != counts[port * 3] + 1) error("port did not get exactly one trigger");
                else begin
                    check_value(tx_log[port * 3][counts[port * 3] % LOG][15:0], number, "trigger number");
                    delay = tx_cycle[port * 3][counts[port * 3] % LOG] - rx_taken_cycle[0];
                    if (delay > worst) worst = delay;
                end
            end
        end
    endtask

    // Watch the port handshakes through a reset and after it
    integer ready_in_reset = 0;
    integer first_edges = 0;
    reg     reset_before = 1'b0;
    reg     first_host = 1'b0;
    reg     first_trigger = 1'b0;
    reg     first_control = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            if (host_request_ready || rx_ready != 39'd0) ready_in_reset = ready_in_reset + 1;
        end else if (reset_before) begin
            first_edges = first_edges + 1;
            first_host = host_valid && host_request_ready;
            first_trigger = rx_valid[0] && rx_ready[0];
            first_control = rx_valid[2] && rx_ready[2];
        end
        reset_before = !rst_n;
    end

    // Packets the crossbar takes from each slow-control reply queue, seen as its credit pulses
    integer control_taken [1:12];
    integer control_taken_cycle [1:12][0:1023];
    integer control_from [1:12];
    integer overflow_cycles = 0;
    integer discards_seen = 0;
    integer queue_port;
    initial for (queue_port = 1; queue_port <= 12; queue_port = queue_port + 1) begin
        control_taken[queue_port] = 0;
        control_from[queue_port] = 0;
    end
    always @(posedge clk) begin
        for (queue_port = 1; queue_port <= 12; queue_port = queue_port + 1)
            if (crossbar_rx_credit[queue_port * 3 + 2]) begin
                control_taken_cycle[queue_port][control_taken[queue_port] % 1024] = cycle;
                control_taken[queue_port] = control_taken[queue_port] + 1;
            end
        if (slow_control_overflow_event) overflow_cycles = overflow_cycles + 1;
        if (rst_n) discards_seen = discards_seen + slow_control_discard_increment;
    end

    // Cycle in which the crossbar took a port's packet, counted from the start of the case
    function automatic integer taken_at(input integer port, input integer index);
        taken_at = control_taken_cycle[port][(control_from[port] + index) % 1024];
    endfunction

    // Mark the start of a case on the reply queues
    task automatic mark_control_queues;
        integer port;
        for (port = 1; port <= 12; port = port + 1) control_from[port] = control_taken[port];
    endtask

    // Wait until the crossbar has taken a number of a port's packets in this case
    task automatic wait_taken(input integer port, input integer count, input integer limit, output integer ok);
        integer start;
        begin
            start = cycle;
            while (control_taken[port] - control_from[port] < count && cycle - start < limit) @(posedge clk);
            ok = control_taken[port] - control_from[port] >= count;
        end
    endtask

    // Front-end reply packets, with bits 63:48 of each DAT set to be overwritten
    function automatic [63:0] front_end_dat(input integer port, input integer index);
        front_end_dat = {16'h5A5A ^ index[15:0], 16'h0C00 + port[15:0], index[15:0], 16'hD000 + port[15:0]};
    endfunction

    task automatic reply_header(input integer port, input integer dats, input [15:0] number);
        push(port, 2, HDR, head_payload(16'h1000 + port[15:0], MASTER, dats[15:0], number), 1'b0, 1'b0);
    endtask

    task automatic reply_dats(input integer port, input integer first, input integer count);
        integer i;
        for (i = first; i < first + count; i = i + 1) push(port, 2, DAT, front_end_dat(port, i), 1'b0, 1'b0);
    endtask

    task automatic reply_trailer(input integer port, input [15:0] number, input [15:0] status);
        push(port, 2, TRM, tail_payload(16'h1000 + port[15:0], number, status, 16'd0), 1'b0, 1'b0);
    endtask

    // Broadcast a request of register reads and wait until ports 1 to 4 hold all of it
    task automatic broadcast_reads(input integer accesses, output integer ok);
        integer i;
        integer port;
        integer sent [1:4];
        integer whole;
        reg [15:0] address;
        begin
            for (port = 1; port <= 4; port = port + 1) sent[port] = tx_count[port * 3 + 2];
            request_length = accesses;
            for (i = 0; i < accesses; i = i + 1) begin
                address = (i % 2) ? 16'h0040 + (i / 2) % 8 : (i / 2) % 4;
                request_dat[i] = {8'h01, 8'h00, address, 32'd0};
            end
            send_request(16'hFFFF, accesses[15:0]);
            ok = 1;
            for (port = 1; port <= 4; port = port + 1) begin
                wait_tx(port * 3 + 2, sent[port] + accesses + 2, 4 * accesses + 200, whole);
                if (!whole) ok = 0;
            end
        end
    endtask

    // Compare the merged DATs with the endpoint's reply and port 1's DATs, in source order
    task automatic check_first_dats(input integer from_local, input integer endpoint_dats, input integer length);
        integer i;
        reg [63:0] expected;
        begin
            for (i = 0; i < length && i < reply_length; i = i + 1) begin
                if (i < endpoint_dats)
                    expected = {local_log[from_local % LOG][63:48], local_log[(from_local + 1 + i) % LOG][47:0]};
                else begin
                    expected = front_end_dat(1, i - endpoint_dats);
                    expected[63:48] = 16'h1001;
                end
                if (reply_dat[i] !== expected) begin
                    error("merged DAT out of source order or not tagged");
                    if (case_errors <= 12) $display("    DAT %0d seen %h, expected %h", i, reply_dat[i], expected);
                end
            end
        end
    endtask

    // Main sequence
    integer ok;
    integer i, p, from, from_event, from_local, start, latency, worst_latency;
    reg [31:0] value;
    reg [15:0] status;
    reg [12:0] mask;
    reg [15:0] expected_status;
    reg [15:0] number;
    reg [31:0] sequence_before;
    reg [31:0] timeouts_before;
    reg [31:0] lates_before;
    integer    offset, got_count, kept_count, sweep;
    reg [15:0] first_number;
    reg [31:0] overflows_before, discards_before, overflows_after, discards_after;
    integer    overflow_cycles_before, discards_seen_before;
    integer    fill_cycle, last_trailer_cycle, merge_cycle;
    reg [15:0] local_status;
    reg [63:0] expected_dat;

    initial begin
        $display("core_units_tb: crossbar, sub-event builder and slow-control endpoint");
        cycles(10);
        rst_n = 1'b1;
        port_up = 13'h0001;
        cycles(20);

        // Skip to the drop and reset cases with +drop_and_reset_only, for the planted faults
        begin : earlier_cases
        if ($test$plusargs("drop_and_reset_only")) disable earlier_cases;

        // Register reset values
        $display("case register reset values");
        read_expect(16'h0000, 32'h00010100, "HUB_ID");
        read_expect(16'h0001, 32'h0000F000, "NETWORK_ADDRESS");
        read_expect(16'h0002, 32'h00000000, "GROUP");
        read_expect(16'h0003, 32'h00001FFF, "PORT_ENABLE");
        read_expect(16'h0004, 32'h00000001, "PORT_UP");
        read_expect(16'h0006, 32'h00000000, "ACTIVE_TRIGGER");
        read_expect(16'h0007, 32'h00000000, "ACTIVE_READOUT");
        read_expect(16'h0008, 32'h00000000, "ACTIVE_SLOW_CONTROL");
        read_expect(16'h0010, 32'd1000, "TRIGGER_TIMEOUT");
        read_expect(16'h0011, 32'd1000, "READOUT_TIMEOUT");
        read_expect(16'h0012, 32'd100, "SLOW_CONTROL_TIMEOUT");
        for (i = 16'h0020; i <= 16'h0028; i = i + 1) read_expect(i, 32'd0, "counter");
        read_expect(16'h0030, 32'd0, "SOFT_RESET");
        read_expect(16'h0040, 32'h00000200, "SOURCE_MAC_HIGH");
        read_expect(16'h0041, 32'h00000001, "SOURCE_MAC_LOW");
        read_expect(16'h0042, 32'hC0A80102, "SOURCE_IP");
        read_expect(16'h0043, 32'd50000, "SOURCE_UDP_PORT");
        read_expect(16'h0044, 32'h00000200, "DEST_MAC_HIGH");
        read_expect(16'h0045, 32'h00000002, "DEST_MAC_LOW");
        read_expect(16'h0046, 32'hC0A80101, "DEST_IP");
        read_expect(16'h0047, 32'd50000, "DEST_UDP_PORT");
        for (i = 16'h0100; i <= 16'h0107; i = i + 1) read_expect(i, 32'd0, "trace register");
        finish_case("register reset values");

        // Register writes and access errors
        $display("case register write, read back and access errors");
        write_register(16'h0010, 32'd5);
        write_register(16'h0011, 32'd20);
        write_register(16'h0012, 32'd8);
        write_register(16'h0002, 32'h00000034);
        read_expect(16'h0010, 32'd5, "TRIGGER_TIMEOUT after write");
        read_expect(16'h0002, 32'h34, "GROUP after write");
        check_value(trigger_timeout_us, 16'd5, "trigger_timeout_us output");
        check_value(readout_timeout_us, 16'd20, "readout_timeout_us output");
        register_access(8'h02, 16'h0000, 32'h12345678, value, status);
        check(status[2], "write to HUB_ID does not set status bit 2");
        read_expect(16'h0000, 32'h00010100, "HUB_ID after write attempt");
        register_access(8'h01, 16'h000A, 32'd0, value, status);
        check(status[0], "unknown address does not set status bit 0");
        check_value(value, 32'd0, "unknown address does not read zero");
        register_access(8'h07, 16'h0010, 32'd0, value, status);
        check(status[1], "bad command does not set status bit 1");
        request_length = 2;
        request_dat[0] = {8'h02, 8'h00, 16'h0012, 32'd9};
        request_dat[1] = {8'h01, 8'h00, 16'h0012, 32'd0};
        from = tx_count[2];
        send_request(HUB, 16'd2);
        collect_reply(from, 2000);
        check(reply_length == 2 && reply_dat[1][31:0] == 32'd9, "read after write in one request not new value");
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        from = tx_count[2];
        send_request(HUB, 16'd3);
        collect_reply(from, 2000);
        check(reply_status[3], "length mismatch does not set status bit 3");
        for (p = 1; p < 13; p = p + 1) check(tx_count[p * 3 + 2] == 0, "hub-addressed request forwarded to a port");
        finish_case("register write, read back and status bits");

        // Bring ports 1 to 10 up
        port_up = 13'b0011111111111;
        cycles(10);
        read_expect(16'h0006, 32'h000007FE, "ACTIVE_TRIGGER");
        read_expect(16'h0007, 32'h000007FE, "ACTIVE_READOUT");
        read_expect(16'h0008, 32'h000007FE, "ACTIVE_SLOW_CONTROL");
        read_expect(16'h0004, 32'h000007FF, "PORT_UP");
        finish_case("active-port registers");

        // Trigger broadcast and latency
        $display("case trigger broadcast to the active ports, budget %0d core cycles", TRIGGER_BUDGET);
        worst_latency = 0;
        for (i = 0; i < 4; i = i + 1) begin
            for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
            from = tx_count[0];
            send_trigger(8'h10 + i);
            cycles(3 + i);
            wait_tx(3, counts[3] + 1, 200, ok);
            cycles(10);
            for (p = 1; p < 13; p = p + 1) begin
                if (port_up[p]) begin
                    if (tx_count[p * 3] != counts[p * 3] + 1) error("active port did not get exactly one trigger");
                    else begin
                        check_value(tx_log[p * 3][counts[p * 3] % LOG],
                                    {HDR, head_payload(MASTER, 16'hFFFF, {8'h10 + i[7:0], 8'h5A}, trigger_number)},
                                    "forwarded trigger");
                        latency = tx_cycle[p * 3][counts[p * 3] % LOG] - rx_taken_cycle[0];
                        if (latency > worst_latency) worst_latency = latency;
                    end
                end else if (tx_count[p * 3] != counts[p * 3]) error("inactive port got a trigger");
                if (tx_count[p * 3 + 1] != counts[p * 3 + 1] || tx_count[p * 3 + 2] != counts[p * 3 + 2])
                    error("trigger leaked onto another channel");
            end
            for (p = 1; p <= 10; p = p + 1) busy_reply(p, trigger_number, 16'd1 << p);
            collect_busy(from, 2000, ok);
            if (ok) begin
                check_value(merged_status, 16'h07FE, "merged status is not the OR of the replies");
                check_value(merged_missing, 16'd0, "missing mask with every port replying");
            end
        end
        $display("  worst trigger latency %0d core cycles (%0d ns)", worst_latency, worst_latency * 16667 / 1000);
        if (worst_latency > TRIGGER_BUDGET) error("trigger latency over the crossbar budget");
        finish_case("trigger broadcast within the crossbar budget");

        // Late reply with an old number
        $display("case busy-release merge with a late old-number reply");
        from = tx_count[0];
        send_trigger(8'h20);
        cycles(8);
        busy_reply(3, trigger_number - 16'd1, 16'h4000);
        // Port 4 sends a TRM with the old number after a good HDR
        push(4, 0, HDR, head_payload(16'h1004, MASTER, 16'd0, trigger_number), 1'b0, 1'b0);
        push(4, 0, TRM, tail_payload(16'h1004, trigger_number - 16'd1, 16'h2000, 16'd0), 1'b0, 1'b0);
        for (p = 1; p <= 10; p = p + 1) busy_reply(p, trigger_number, 16'h0001);
        collect_busy(from, 2000, ok);
        if (ok) begin
            check_value(merged_status, 16'h0001, "old-number reply status merged");
            check_value(merged_missing, 16'd0, "missing mask");
        end
        read_expect(16'h0020, 32'd2, "TRIGGER_DISCARDS");
        finish_case("late reply with an old number discarded");

        // Missing-port mask on time-out
        $display("case busy-release time-out of 5 us");
        from = tx_count[0];
        send_trigger(8'h21);
        wait_tx(0 * 3 + 3, tx_count[3] + 1, 100, ok);
        start = cycle;
        for (p = 1; p <= 10; p = p + 1) if (p != 5 && p != 8) busy_reply(p, trigger_number, 16'h0002);
        collect_busy(from, 2000, ok);
        if (ok) begin
            check_value(merged_status, 16'h8002, "time-out status bit 15");
            check_value(merged_missing, 16'h0120, "time-out missing mask");
        end
        read_expect(16'h0021, 32'd1, "TRIGGER_TIMEOUTS");
        // Late answers to the closed merge are discarded
        busy_reply(5, trigger_number, 16'h0002);
        busy_reply(8, trigger_number, 16'h0002);
        cycles(20);
        finish_case("missing-port mask on time-out");
        // Merge reply takes 3 cycles after the close, so 5 to 6 us is 300 to 370 cycles
        $display("  merge closed %0d cycles after the trigger reached port 1", merged_cycle - start);
        if (merged_cycle - start < 5 * 60 || merged_cycle - start > 6 * 60 + 10)
            error("5 us time-out outside 5 to 6 us after the merge opened (300 to 370 cycles)");
        finish_case("busy-release time-out between T and T + 1 us");

        // Port dropped from an open merge
        $display("case port dropped from an open merge");
        write_register(16'h0010, 32'd1000);
        from = tx_count[0];
        send_trigger(8'h22);
        cycles(8);
        for (p = 1; p <= 10; p = p + 1) if (p != 6) busy_reply(p, trigger_number, 16'h0004);
        cycles(100);
        check(tx_count[0] == from, "merge closed before the last port replied");
        start = cycle;
        port_up[6] = 1'b0;
        collect_busy(from, 2000, ok);
        if (ok) begin
            $display("  merged reply %0d cycles after the drop", merged_cycle - start);
            if (merged_cycle - start > 60) error("dropped port not removed within 1 us");
            check_value(merged_status, 16'h8004, "dropped port status");
            check_value(merged_missing, 16'h0040, "dropped port missing mask");
        end
        check(active_trigger[5] == 1'b0, "dropped port still in the trigger mask");
        finish_case("port dropped from an open merge within 1 us");

        // Port re-added only between merges
        $display("case port re-added only between merges");
        from = tx_count[0];
        send_trigger(8'h23);
        cycles(8);
        port_up[6] = 1'b1;
        cycles(20);
        check(active_trigger[5] == 1'b0, "port joined the trigger mask while a merge is open");
        counts[18] = tx_count[18];
        number = trigger_number;
        send_trigger(8'h24);
        cycles(10);
        check(tx_count[18] == counts[18], "second trigger sent to the port that came up during a merge");
        for (p = 1; p <= 10; p = p + 1) if (p != 6) busy_reply(p, number, 16'h0008);
        trigger_number = number;
        collect_busy(from, 2000, ok);
        if (ok) check_value(merged_missing, 16'd0, "first merge waited for or flagged the rejoined port");
        from = from + 2;
        trigger_number = number + 1;
        for (p = 1; p <= 10; p = p + 1) if (p != 6) busy_reply(p, trigger_number, 16'h0008);
        collect_busy(from, 2000, ok);
        if (ok) check_value(merged_missing, 16'd0, "queued merge flagged the rejoined port");
        cycles(10);
        check(active_trigger[5] == 1'b1, "port not back in the trigger mask between merges");
        counts[18] = tx_count[18];
        from = tx_count[0];
        send_trigger(8'h25);
        cycles(10);
        check(tx_count[18] == counts[18] + 1, "port not sent the trigger after rejoining");
        for (p = 1; p <= 10; p = p + 1) busy_reply(p, trigger_number, 16'h0008);
        collect_busy(from, 2000, ok);
        if (ok) check_value(merged_missing, 16'd0, "merge after rejoin");
        read_expect(16'h0022, 32'd1, "TRIGGER_OVERLAPS");
        finish_case("port re-added only between merges");

        // Slow-control broadcast with a merged reply
        $display("case slow-control broadcast, merged reply");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        request_length = 2;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        request_dat[1] = {8'h01, 8'h00, 16'h0010, 32'd0};
        from = tx_count[2];
        from_local = local_count;
        send_request(16'hFFFF, 16'd2);
        cycles(20);
        for (p = 1; p <= 12; p = p + 1) begin
            if (port_up[p]) begin
                if (tx_count[p * 3 + 2] != counts[p * 3 + 2] + 4) error("request not forwarded whole to an active port");
                else begin
                    check_value(tx_log[p * 3 + 2][(counts[p * 3 + 2]) % LOG],
                                {HDR, head_payload(MASTER, 16'hFFFF, 16'd2, transfer_number)}, "forwarded HDR");
                    check_value(tx_log[p * 3 + 2][(counts[p * 3 + 2] + 2) % LOG], {DAT, request_dat[1]},
                                "forwarded DAT");
                end
            end else if (tx_count[p * 3 + 2] != counts[p * 3 + 2]) error("request sent to an inactive port");
        end
        // Reply from the ports in scrambled order, one DAT from each, two from port 7
        for (i = 0; i < 10; i = i + 1) begin
            p = 10 - ((i * 3) % 10);
            push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, (p == 7) ? 16'd2 : 16'd1, transfer_number), 1'b0, 1'b0);
            push(p, 2, DAT, {16'h0000, 16'h0000, p[15:0], 16'hAB00 + p[15:0]}, 1'b0, 1'b0);
            if (p == 7) push(p, 2, DAT, {16'h0000, 16'h0001, 32'h77777777}, 1'b0, 1'b0);
            push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'h0100 << (p % 4), 16'd0), 1'b0, 1'b0);
        end
        collect_reply(from, 3000);
        if (reply_ok) begin
            check_value(reply_length, 13, "merged reply DAT count");
            check_value(reply_dat[0], {HUB, 16'h0000, 32'h00010100}, "hub DAT 0 first");
            check_value(reply_dat[1], {HUB, 16'h0010, 32'd1000}, "hub DAT 1 second");
            n = 2;
            for (p = 1; p <= 10; p = p + 1) begin
                check_value(reply_dat[n], {16'h1000 + p[15:0], 16'h0000, p[15:0], 16'hAB00 + p[15:0]},
                            "port DAT in port order, tagged");
                n = n + 1;
                if (p == 7) begin
                    check_value(reply_dat[n], {16'h1007, 16'h0001, 32'h77777777}, "second DAT of port 7");
                    n = n + 1;
                end
            end
            check_value(reply_status, 16'h0F00, "merged status OR");
            check_value(reply_check, 16'd0, "merged missing mask");
        end
        finish_case("slow-control broadcast merged in port order");

        // Request to another node
        $display("case slow-control request to another node");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        from = tx_count[2];
        from_local = local_count;
        send_request(16'h1004, 16'd1);
        cycles(20);
        for (p = 1; p <= 10; p = p + 1)
            check(tx_count[p * 3 + 2] == counts[p * 3 + 2] + 3, "node request not forwarded to every active port");
        for (p = 1; p <= 10; p = p + 1) begin
            push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, (p == 4) ? 16'd1 : 16'd0, transfer_number), 1'b0, 1'b0);
            if (p == 4) push(p, 2, DAT, {16'h0000, 16'h0000, 32'h00C0FFEE}, 1'b0, 1'b0);
            push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'd0, 16'd0), 1'b0, 1'b0);
        end
        collect_reply(from, 3000);
        if (reply_ok) begin
            check_value(reply_length, 1, "only the node's DAT in the merged reply");
            check_value(reply_dat[0], {16'h1004, 16'h0000, 32'h00C0FFEE}, "node DAT tagged");
            check_value(reply_check, 16'd0, "missing mask");
        end
        if (local_count - from_local != 2) error("endpoint reply to another node is not HDR and TRM only");
        else begin
            check_value(local_log[from_local % LOG][67:64], HDR, "endpoint empty reply HDR");
            check_value(local_log[from_local % LOG][31:16], 16'd0, "endpoint empty reply length");
            check_value(local_log[(from_local + 1) % LOG][67:64], TRM, "endpoint empty reply TRM");
        end
        finish_case("request to another node, empty local reply");

        // Group, foreign group and unassigned targets
        $display("case slow-control targets: own group, other group, 0x0000");
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        for (i = 0; i < 3; i = i + 1) begin
            for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
            from = tx_count[2];
            from_local = local_count;
            send_request(i == 0 ? 16'hFF34 : i == 1 ? 16'hFF35 : 16'h0000, 16'd1);
            cycles(20);
            for (p = 1; p <= 10; p = p + 1) begin
                check(tx_count[p * 3 + 2] == counts[p * 3 + 2] + 3, "request not forwarded to every active port");
                push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, 16'd0, transfer_number), 1'b0, 1'b0);
                push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'd0, 16'd0), 1'b0, 1'b0);
            end
            collect_reply(from, 3000);
            if (reply_ok) begin
                if (i == 0) begin
                    check_value(reply_length, 1, "own group: hub DAT count");
                    check_value(reply_dat[0], {HUB, 16'h0000, 32'h00010100}, "own group: hub DAT");
                end else check_value(reply_length, 0, "other group or 0x0000 answered with data");
                check_value(reply_check, 16'd0, "missing mask");
            end
        end
        finish_case("group and unassigned targets");

        // Slow-control merge time-out
        $display("case slow-control time-out of 9 us with port 3 silent");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        read_value(16'h0025, timeouts_before);
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0012, 32'd0};
        from = tx_count[2];
        send_request(16'hFFFF, 16'd1);
        cycles(20);
        start = cycle;
        for (p = 1; p <= 10; p = p + 1) if (p != 3) begin
            push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, 16'd1, transfer_number), 1'b0, 1'b0);
            push(p, 2, DAT, {16'h0000, 16'h0012, 16'h0000, p[15:0]}, 1'b0, 1'b0);
            push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'h0001, 16'd0), 1'b0, 1'b0);
        end
        collect_reply(from, 3000);
        if (reply_ok) begin
            $display("  merged reply %0d cycles after the request", cycle - start);
            // Sources are taken in port order, so the silent port 3 holds back ports 4 to 10
            // and the time-out marks all of them missing.
            check_value(reply_length, 3, "hub DAT and the DATs of ports 1 and 2");
            check_value(reply_dat[0], {HUB, 16'h0012, 32'd9}, "hub DAT first");
            check_value(reply_dat[1], {16'h1001, 16'h0012, 32'd1}, "port 1 DAT");
            check_value(reply_dat[2], {16'h1002, 16'h0012, 32'd2}, "port 2 DAT");
            check_value(reply_status, 16'h8001, "time-out status bit 15");
            check_value(reply_check, 16'h07F8, "time-out missing mask, ports 3 to 10");
            latency = cycle - start;
        end
        finish_case("slow-control time-out marks the silent port and the ports behind it");
        // Request taken 20 cycles before start, reply 5 packets long
        if (reply_ok && latency + 20 < 9 * 60) error("slow-control merge closed before 9 us");
        finish_case("slow-control time-out between T and T + 1 us");
        read_value(16'h0025, value);
        $display("  SLOW_CONTROL_TIMEOUTS %0d before, %0d after, %0d slow_control_timeout_event cycles",
                 timeouts_before, value, slow_control_timeout_pulses);
        check_value(value, timeouts_before + 1, "SLOW_CONTROL_TIMEOUTS did not count once");
        // A late reply from the silent port is discarded
        push(3, 2, HDR, head_payload(16'h1003, MASTER, 16'd1, transfer_number), 1'b0, 1'b0);
        push(3, 2, DAT, {16'h0000, 16'h0012, 32'd3}, 1'b0, 1'b0);
        push(3, 2, TRM, tail_payload(16'h1003, transfer_number, 16'h0001, 16'd0), 1'b0, 1'b0);
        finish_case("SLOW_CONTROL_TIMEOUTS counts one per merge");
        cycles(30);

        // Readout from three ports
        $display("case readout: sub-event from ports 2, 5 and 9");
        port_up = 13'b0001000100101;
        cycles(10);
        check_value(active_ports, 12'b000100010010, "readout mask");
        from = tx_count[1];
        from_event = event_count;
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        make_transfer(2, 16'h0301, 300, 16'h0001, -1);
        make_transfer(5, 16'h0301, 10, 16'h0010, -1);
        make_transfer(9, 16'h0301, 140, 16'h0200, 1);
        send_readout(16'h0301, 8'h0B);
        wait_readout_start(100);
        cycles(8);
        for (p = 1; p <= 12; p = p + 1) begin
            if (port_up[p]) begin
                if (tx_count[p * 3 + 1] != counts[p * 3 + 1] + 2) error("readout request not forwarded whole");
                else check_value(tx_log[p * 3 + 1][counts[p * 3 + 1] % LOG],
                                 {HDR, head_payload(MASTER, 16'hFFFF, 16'h0B00, 16'h0301)}, "forwarded readout HDR");
            end else if (tx_count[p * 3 + 1] != counts[p * 3 + 1]) error("readout request sent to an inactive port");
        end
        // Deliver port 9 first and port 2 last with stalls
        stall_percent = 30;
        queue_blocks(9, 0, 9);
        cycles(200);
        queue_blocks(5, 0, 9);
        cycles(100);
        queue_blocks(2, 0, 9);
        wait_subevent(from_event, 20000, ok);
        stall_percent = 0;
        if (!ok) error("sub-event not closed");
        expect_subevent(16'h0301, 8'h0B, 13'b0001000100100, 13'd0, 13'd0, 13'b0001000000000, 16'd0, 32'd0);
        compare_subevent(from_event, 1'b0, "three-port sub-event");
        check_status_transfer(from, 16'h0301, 16'h0211, 13'd0);
        finish_case("three-port sub-event, every word, block rotation");

        // Back-pressure for longer than the readout time-out
        $display("case event_ready low for 200 us with a 20 us readout time-out");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        make_transfer(2, 16'h0302, 600, 16'h0001, -1);
        make_transfer(5, 16'h0302, 250, 16'h0002, -1);
        make_transfer(9, 16'h0302, 400, 16'h0004, -1);
        event_ready_percent = 0;
        send_readout(16'h0302, 8'h0C);
        wait_readout_start(100);
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        queue_blocks(9, 0, 9);
        cycles(200 * 60);
        event_ready_percent = 50;
        wait_subevent(from_event, 40000, ok);
        event_ready_percent = 100;
        if (!ok) error("sub-event not closed after back-pressure");
        expect_subevent(16'h0302, 8'h0C, 13'b0001000100100, 13'd0, 13'd0, 13'd0, 16'd0, sequence_before);
        compare_subevent(from_event, 1'b0, "back-pressure sub-event");
        check_status_transfer(from, 16'h0302, 16'h0007, 13'd0);
        settle;
        finish_case("back-pressure alone marks no port missing, nothing lost");
        check_delivery(from_event, 13'b0001000100100, "back-pressure");
        finish_case("back-pressure: every packet delivered once, in order");

        // Readout time-out, then the late transfer
        // Readout time-out on a middle port while a later port waits
        $display("case readout time-out on port 5 while port 9 has its data waiting");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        make_transfer(2, 16'h0303, 20, 16'h0001, -1);
        make_transfer(9, 16'h0303, 5, 16'h0004, -1);
        send_readout(16'h0303, 8'h0D);
        wait_readout_start(100);
        queue_blocks(2, 0, 9);
        queue_blocks(9, 0, 9);
        start = cycle;
        wait_subevent(from_event, 40 * 60, ok);
        if (!ok) error("sub-event not closed by the time-out");
        else $display("  closed %0d cycles after the request", cycle - start);
        transfer_length[5] = 0;
        expect_subevent(16'h0303, 8'h0D, 13'b0001000000100, 13'd0, 13'b0000000100000, 13'd0, 16'h0004, sequence_before);
        compare_subevent(from_event, 1'b0, "time-out sub-event");
        check_status_transfer(from, 16'h0303, 16'h8005, 13'b0000000100000);
        settle;
        finish_case("readout time-out marks only the silent port");
        check_delivery(from_event, 13'b1000000100, "time-out on port 5");
        finish_case("time-out on port 5: every packet delivered once, in order");

        // Readout time-out on the last port, then its late transfer
        $display("case readout time-out on port 9, then its late transfer");
        from = tx_count[1];
        from_event = event_count;
        read_value(16'h0027, timeouts_before);
        read_value(16'h0028, lates_before);
        sequence_before = event_last_count;
        make_transfer(2, 16'h0305, 20, 16'h0001, -1);
        make_transfer(5, 16'h0305, 5, 16'h0002, -1);
        send_readout(16'h0305, 8'h0D);
        wait_readout_start(100);
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        start = cycle;
        wait_subevent(from_event, 40 * 60, ok);
        if (!ok) error("sub-event not closed by the time-out");
        else $display("  closed %0d cycles after the request", cycle - start);
        $display("  readout_done %0d cycles after readout_start", readout_done_cycle - readout_start_cycle);
        if (readout_done_cycle - readout_start_cycle < 20 * 60) error("readout closed before the 20 us time-out");
        if (readout_done_cycle - readout_start_cycle > 21 * 60 + 10) error("readout closed more than 21 us after the request");
        transfer_length[9] = 0;
        expect_subevent(16'h0305, 8'h0D, 13'b0000000100100, 13'd0, 13'b1000000000, 13'd0, 16'h0004, sequence_before);
        compare_subevent(from_event, 1'b0, "time-out sub-event");
        check_status_transfer(from, 16'h0305, 16'h8003, 13'b1000000000);
        read_value(16'h0027, value);
        check_value(value, timeouts_before + 1, "READOUT_TIMEOUTS did not count once");
        from_event = event_count;
        make_transfer(9, 16'h0305, 7, 16'h0010, -1);
        queue_blocks(9, 0, 9);
        wait_subevent(from_event, 3000, ok);
        if (!ok) error("late transfer not sent");
        expect_subevent(16'h0305, 8'h00, 13'b1000000000, 13'd0, 13'd0, 13'd0, 16'h0001, sequence_before + 1);
        compare_subevent(from_event, 1'b1, "late sub-event");
        read_value(16'h0028, value);
        check_value(value, lates_before + 1, "LATE_SUBEVENTS did not count once");
        settle;
        finish_case("readout time-out and late sub-event");

        // Port restart in mid-readout
        $display("case port 9 restarts after its first block");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        make_transfer(2, 16'h0304, 300, 16'h0001, -1);
        make_transfer(5, 16'h0304, 10, 16'h0002, -1);
        make_transfer(9, 16'h0304, 140, 16'h0004, -1);
        send_readout(16'h0304, 8'h0E);
        wait_readout_start(100);
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        queue_blocks(9, 0, 0);
        start = cycle;
        while (rx_head[28] != rx_tail[28] && cycle - start < 5000) @(posedge clk);
        // Send part of the next block, then restart
        for (i = 128; i < 138; i = i + 1) push(9, 1, transfer[9][i][67:64], transfer[9][i][63:0], 1'b0, 1'b0);
        cycles(100);
        port_restart[9] = 1'b1;
        cycles(1);
        port_restart[9] = 1'b0;
        // Clear the queue as a new session does
        flush(9, 1);
        wait_subevent(from_event, 5000, ok);
        if (!ok) error("sub-event not closed after the restart");
        expect_subevent(16'h0304, 8'h0E, 13'b0001000100100, 13'b0001000000000, 13'b0001000000000,
                        13'b0001000000000, 16'h0002, sequence_before);
        compare_subevent(from_event, 1'b0, "restart sub-event");
        check_status_transfer(from, 16'h0304, 16'h8003, 13'b0001000000000);
        finish_case("port restart flagged, earlier block kept");

        // Readout mask changes only between a request's HDR and its TRM
        $display("case port 7 comes up while a readout request is forwarded and while its readout is open");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        counts[22] = tx_count[22];
        make_transfer(2, 16'h0306, 30, 16'h0001, -1);
        make_transfer(5, 16'h0306, 40, 16'h0002, -1);
        make_transfer(9, 16'h0306, 50, 16'h0004, -1);
        readout_request_number = 16'h0306;
        push(0, 1, HDR, head_payload(MASTER, 16'hFFFF, 16'h0F00, 16'h0306), 1'b0, 1'b0);
        wait_readout_start(100);
        check_value(readout_ports, 12'b000100010010, "readout_ports");
        port_up[7] = 1'b1;
        cycles(20);
        check(active_ports[6] == 1'b0, "port joined the readout mask between a request's HDR and TRM");
        push(0, 1, TRM, tail_payload(MASTER, 16'h0306, 16'd0, 16'd0), 1'b0, 1'b0);
        cycles(20);
        check(active_ports[6] == 1'b1, "port not in the readout mask after the request's TRM");
        check(tx_count[22] == counts[22], "part of the open request sent to the new port");
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        cycles(20);
        queue_blocks(9, 0, 9);
        wait_subevent(from_event, 5000, ok);
        if (!ok) error("sub-event not closed");
        expect_subevent(16'h0306, 8'h0F, 13'b0001000100100, 13'd0, 13'd0, 13'd0, 16'd0, sequence_before);
        compare_subevent(from_event, 1'b0, "sub-event while port 7 came up");
        check_status_transfer(from, 16'h0306, 16'h0007, 13'd0);
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        make_transfer(2, 16'h0307, 3, 16'h0001, -1);
        make_transfer(5, 16'h0307, 4, 16'h0002, -1);
        make_transfer(7, 16'h0307, 5, 16'h0008, -1);
        make_transfer(9, 16'h0307, 6, 16'h0004, -1);
        send_readout(16'h0307, 8'h0F);
        wait_readout_start(100);
        check_value(readout_ports, 12'b000101010010, "readout_ports after rejoin");
        cycles(8);
        check(tx_count[22] == counts[22] + 2, "next readout request not sent to the rejoined port");
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        queue_blocks(7, 0, 9);
        queue_blocks(9, 0, 9);
        wait_subevent(from_event, 5000, ok);
        if (!ok) error("sub-event not closed");
        expect_subevent(16'h0307, 8'h0F, 13'b0001010100100, 13'd0, 13'd0, 13'd0, 16'd0, sequence_before);
        compare_subevent(from_event, 1'b0, "sub-event with port 7");
        check_status_transfer(from, 16'h0307, 16'h000F, 13'd0);
        finish_case("readout mask changes only between requests");

        // Slow-control mask changes only between merges
        $display("case port 11 comes up during a slow-control merge");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        from = tx_count[2];
        send_request(16'h1002, 16'd1);
        cycles(20);
        port_up[11] = 1'b1;
        cycles(20);
        check(active_slow_control[10] == 1'b0, "port joined the slow-control mask during a merge");
        check(tx_count[35] == counts[35], "open request sent to the new port");
        for (p = 1; p <= 12; p = p + 1) if (p == 2 || p == 5 || p == 7 || p == 9) begin
            push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, 16'd0, transfer_number), 1'b0, 1'b0);
            push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'd0, 16'd0), 1'b0, 1'b0);
        end
        collect_reply(from, 3000);
        if (reply_ok) check_value(reply_check, 16'd0, "missing mask, the new port not awaited");
        cycles(10);
        check(active_slow_control[10] == 1'b1, "port not in the slow-control mask after the merge");
        from = tx_count[2];
        send_request(16'h1002, 16'd1);
        cycles(20);
        check(tx_count[35] == counts[35] + 3, "next request not sent to the rejoined port");
        for (p = 1; p <= 12; p = p + 1) if (p == 2 || p == 5 || p == 7 || p == 9 || p == 11) begin
            push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, 16'd0, transfer_number), 1'b0, 1'b0);
            push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'd0, 16'd0), 1'b0, 1'b0);
        end
        collect_reply(from, 3000);
        if (reply_ok) check_value(reply_check, 16'd0, "missing mask after rejoin");
        finish_case("slow-control mask changes only between merges");

        // Port dropped in mid-readout
        $display("case port 7 drops after its first block");
        port_up[11] = 1'b0;
        cycles(5);
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        make_transfer(2, 16'h0308, 100, 16'h0001, -1);
        make_transfer(5, 16'h0308, 10, 16'h0002, -1);
        make_transfer(7, 16'h0308, 200, 16'h0008, -1);
        make_transfer(9, 16'h0308, 20, 16'h0004, -1);
        send_readout(16'h0308, 8'h10);
        wait_readout_start(100);
        queue_blocks(2, 0, 9);
        queue_blocks(5, 0, 9);
        queue_blocks(7, 0, 0);
        queue_blocks(9, 0, 9);
        start = cycle;
        while (rx_head[22] != rx_tail[22] && cycle - start < 5000) @(posedge clk);
        for (i = 128; i < 140; i = i + 1) push(7, 1, transfer[7][i][67:64], transfer[7][i][63:0], 1'b0, 1'b0);
        cycles(100);
        start = cycle;
        port_up[7] = 1'b0;
        flush(7, 1);
        wait_subevent(from_event, 5000, ok);
        if (!ok) error("sub-event not closed after the drop");
        else begin
            $display("  readout_done %0d cycles after the drop", readout_done_cycle - start);
            if (readout_done_cycle - start > 60) error("dropped port not removed within 1 us");
        end
        expect_subevent(16'h0308, 8'h10, 13'b0001010100100, 13'b0000010000000, 13'b0000010000000, 13'd0,
                        16'h0000, sequence_before);
        compare_subevent(from_event, 1'b0, "drop sub-event");
        check_status_transfer(from, 16'h0308, 16'h8007, 13'b0000010000000);
        finish_case("port drop in mid-readout marked missing within 1 us");

        // Port enable register
        $display("case PORT_ENABLE removes a port at once");
        write_register(16'h0010, 32'd1000);
        register_access(8'h02, 16'h0003, 32'h00001FDE, value, status);
        cycles(3);
        check_value(active_trigger, 12'b000100000010, "trigger mask with port 5 disabled");
        check_value(active_ports, 12'b000100000010, "readout mask with port 5 disabled");
        check_value(active_slow_control, 12'b000100000010, "slow-control mask with port 5 disabled");
        read_expect(16'h0003, 32'h00001FDF, "PORT_ENABLE, bit 0 always 1");
        counts[15] = tx_count[15];
        from = tx_count[0];
        send_trigger(8'h30);
        cycles(10);
        check(tx_count[15] == counts[15], "trigger sent to a disabled port");
        busy_reply(2, trigger_number, 16'd0);
        busy_reply(9, trigger_number, 16'd0);
        collect_busy(from, 2000, ok);
        if (ok) check_value(merged_missing, 16'd0, "disabled port awaited");
        write_register(16'h0003, 32'h00001FFF);
        cycles(3);
        check_value(active_trigger, 12'b000100010010, "trigger mask after enabling port 5 again");
        finish_case("PORT_ENABLE clears and restores the active masks");

        // Port disabled while a merge waits for it
        $display("case PORT_ENABLE clears a port that an open merge waits for");
        from = tx_count[0];
        send_trigger(8'h31);
        cycles(8);
        busy_reply(2, trigger_number, 16'h0010);
        busy_reply(5, trigger_number, 16'h0010);
        cycles(50);
        check(tx_count[0] == from, "merge closed while port 9 was awaited");
        write_register(16'h0003, 32'h00001DFF);
        collect_busy(from, 200, ok);
        if (ok) begin
            check_value(merged_missing, 16'h0200, "disabled port missing mask");
            check_value(merged_status, 16'h8010, "disabled port status");
        end
        write_register(16'h0003, 32'h00001FFF);
        cycles(3);
        check_value(active_trigger, 12'b000100010010, "trigger mask after enabling port 9 again");
        finish_case("PORT_ENABLE removes a port from an open merge");

        // Downstream trigger register held full
        $display("case port 5 takes no triggers for 40 cycles");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        from = tx_count[0];
        tx_ready[15] = 1'b0;
        number = trigger_number + 1;
        send_trigger(8'h32);
        cycles(6);
        send_trigger(8'h33);
        cycles(40);
        tx_ready[15] = 1'b1;
        cycles(20);
        for (p = 2; p <= 9; p = p + 1) if (p == 2 || p == 5 || p == 9) begin
            if (tx_count[p * 3] != counts[p * 3] + 2) error("port did not get exactly two triggers");
            else begin
                check_value(tx_log[p * 3][counts[p * 3] % LOG][15:0], number, "first trigger number");
                check_value(tx_log[p * 3][(counts[p * 3] + 1) % LOG][15:0], number + 16'd1, "second trigger number");
            end
        end
        for (i = 0; i < 2; i = i + 1) begin
            busy_reply(2, number + i, 16'd0);
            busy_reply(5, number + i, 16'd0);
            busy_reply(9, number + i, 16'd0);
        end
        trigger_number = number;
        collect_busy(from, 2000, ok);
        trigger_number = number + 1;
        collect_busy(from + 2, 2000, ok);
        if (ok) check_value(merged_missing, 16'd0, "missing mask after the stall");
        finish_case("triggers wait for a full downstream register, none lost");

        // Merge queue of four
        // The operation chapter lets four merges wait behind the open one, so the
        // sixth trigger in a row gets no merge.
        $display("case six triggers in a row, four merges waiting");
        read_value(16'h0022, timeouts_before);
        read_value(16'h0023, lates_before);
        from = tx_count[0];
        counts[6] = tx_count[6];
        number = trigger_number + 1;
        for (i = 0; i < 6; i = i + 1) send_trigger(8'h40 + i);
        cycles(30);
        check(tx_count[6] == counts[6] + 6, "not every trigger forwarded");
        for (i = 0; i < 6; i = i + 1) begin
            busy_reply(2, number + i, 16'h0001 << i);
            busy_reply(5, number + i, 16'h0001 << i);
            busy_reply(9, number + i, 16'h0001 << i);
        end
        for (i = 0; i < 5; i = i + 1) begin
            trigger_number = number + i;
            collect_busy(from + 2 * i, 2000, ok);
            if (ok) check_value(merged_status, 16'h0001 << i, "queued merge status");
        end
        cycles(200);
        check(tx_count[0] == from + 10, "a merge for the sixth trigger was sent");
        trigger_number = number + 5;
        read_value(16'h0022, value);
        check_value(value - timeouts_before, 32'd5, "TRIGGER_OVERLAPS increase");
        read_value(16'h0023, value);
        check_value(value - lates_before, 32'd1, "TRIGGER_MERGES_LOST increase");
        finish_case("merge queue holds four waiting merges");

        // Counter clear
        $display("case COUNTER_CLEAR");
        write_register(16'h002F, 32'd1);
        for (i = 16'h0020; i <= 16'h0028; i = i + 1) read_expect(i, 32'd0, "counter after COUNTER_CLEAR");
        finish_case("COUNTER_CLEAR clears every counter");

        // Request from the host bridge
        $display("case slow-control request from the host bridge");
        transfer_number = transfer_number + 1;
        host_queue[host_tail % 256] = {HDR, head_payload(16'h0200, HUB, 16'd1, transfer_number)};
        host_queue[(host_tail + 1) % 256] = {DAT, 8'h01, 8'h00, 16'h0000, 32'd0};
        host_queue[(host_tail + 2) % 256] = {TRM, tail_payload(16'h0200, transfer_number, 16'd0, 16'd0)};
        from = host_count;
        counts[2] = tx_count[2];
        host_tail = host_tail + 3;
        cycles(200);
        if (host_count - from != 3) error("host reply is not HDR, DAT and TRM");
        else begin
            check_value(host_log[from % 256], {HDR, head_payload(HUB, 16'h0200, 16'd1, transfer_number)}, "host reply HDR");
            check_value(host_log[(from + 1) % 256], {DAT, HUB, 16'h0000, 32'h00010100}, "host reply DAT");
            check_value(host_log[(from + 2) % 256] >> 32, {TRM, HUB, transfer_number}, "host reply TRM");
        end
        check(tx_count[2] == counts[2], "host reply also sent to the uplink");
        finish_case("host request answered on the host reply stream");

        // Host and uplink requests at the same time
        $display("case host and uplink requests waiting together");
        from = host_count;
        from_local = tx_count[2];
        transfer_number = transfer_number + 1;
        host_queue[host_tail % 256] = {HDR, head_payload(16'h0200, HUB, 16'd1, transfer_number)};
        host_queue[(host_tail + 1) % 256] = {DAT, 8'h01, 8'h00, 16'h0010, 32'd0};
        host_queue[(host_tail + 2) % 256] = {TRM, tail_payload(16'h0200, transfer_number, 16'd0, 16'd0)};
        host_tail = host_tail + 3;
        number = transfer_number;
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0012, 32'd0};
        send_request(HUB, 16'd1);
        cycles(300);
        if (host_count - from != 3) error("host reply missing");
        else check_value(host_log[(from + 1) % 256], {DAT, HUB, 16'h0010, 32'd1000}, "host reply DAT");
        if (tx_count[2] - from_local != 3) error("uplink reply missing");
        else begin
            check_value(tx_log[2][(from_local + 1) % LOG], {DAT, HUB, 16'h0012, 32'd9}, "uplink reply DAT");
            check_value(tx_log[2][(from_local + 2) % LOG][47:32], transfer_number, "uplink reply number");
        end
        finish_case("host and uplink requests each answered on their own stream");

        // Queued readout requests
        $display("case five readout requests back to back, four outstanding");
        port_up = 13'b0001000100101;
        cycles(20);
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        start = readout_starts;
        for (i = 0; i < 5; i = i + 1) send_readout(16'h0401 + i, 8'h20 + i);
        cycles(60);
        check_value(readout_starts - start, 4, "readouts started before any status");
        check(tx_count[7] == counts[7] + 8, "port 2 did not get exactly four requests");
        for (i = 0; i < 4 && tx_count[7] >= counts[7] + 2 * i + 2; i = i + 1)
            check_value(tx_log[7][(counts[7] + 2 * i) % LOG],
                        {HDR, head_payload(MASTER, 16'hFFFF, {8'h20 + i[7:0], 8'h00}, 16'h0401 + i[15:0])},
                        "queued request HDR");
        for (i = 0; i < 4; i = i + 1) begin
            answer(i, 2, 16'h0401 + i, 3 + 2 * i, 16'h0001 << i);
            answer(i, 5, 16'h0401 + i, 7 + i, 16'h0001 << i);
            answer(i, 9, 16'h0401 + i, 12 - i, 16'h0001 << i);
        end
        wait_trm(1, from, 3000, i);
        if (i < 0) error("no status TRM for the first readout");
        else begin
            start = tx_cycle[1][i % LOG];
            wait_tx(7, counts[7] + 10, 200, ok);
            if (!ok) error("fifth request not forwarded after the first status");
            else if (tx_cycle[7][(counts[7] + 8) % LOG] < start)
                error("fifth request forwarded before the first status TRM was taken");
        end
        answer(4, 2, 16'h0405, 5, 16'h0010);
        answer(4, 5, 16'h0405, 6, 16'h0010);
        answer(4, 9, 16'h0405, 7, 16'h0010);
        wait_subevents(from_event, 5, 5000, ok);
        if (!ok) error("five sub-events not closed");
        worst_latency = 0;
        for (i = 0; i < 5; i = i + 1) begin
            restore_transfer(i, 2);
            restore_transfer(i, 5);
            restore_transfer(i, 9);
            expect_subevent(16'h0401 + i, 8'h20 + i, 13'b0001000100100, 13'd0, 13'd0, 13'd0, 16'd0,
                            sequence_before + i);
            start = subevent_at(from_event, i);
            compare_words(start, 1'b0, "queued sub-event");
            if (i >= 1 && i <= 3 && start > 0) begin
                latency = event_cycles[start % EVENTS] - event_cycles[(start - 1) % EVENTS];
                if (latency > worst_latency) worst_latency = latency;
            end
        end
        $display("  at most %0d cycles from a trailer to the next header while the heads wait", worst_latency);
        if (worst_latency > 8) error("gap between queued sub-events over 8 cycles");
        cycles(50);
        check_value(event_last_count - sequence_before, 5, "sub-events sent");
        for (i = 0; i < 5; i = i + 1)
            check_status_at(from, i, 16'h0401 + i, i == 4 ? 16'h0010 : 16'h0001 << i, 13'd0);
        finish_case("four readouts outstanding, fifth held, status replies in order");

        $display("case port 5 answers the second of two queued readouts only");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        start = readout_starts;
        send_readout(16'h0411, 8'h30);
        send_readout(16'h0412, 8'h31);
        cycles(40);
        check_value(readout_starts - start, 2, "readouts started");
        start = cycle;
        answer(0, 2, 16'h0411, 12, 16'h0001);
        answer(0, 9, 16'h0411, 20, 16'h0001);
        answer(1, 5, 16'h0412, 30, 16'h0002);
        answer(1, 2, 16'h0412, 8, 16'h0002);
        answer(1, 9, 16'h0412, 9, 16'h0002);
        wait_subevents(from_event, 2, 3000, ok);
        if (!ok) error("two sub-events not closed");
        else if (cycle - start > 300) error("skipped readout closed by a time-out");
        $display("  both sub-events closed %0d cycles after the answers", cycle - start);
        restore_transfer(0, 2);
        restore_transfer(0, 9);
        expect_subevent(16'h0411, 8'h30, 13'b0001000000100, 13'd0, 13'b0000000100000, 13'd0, 16'd0, sequence_before);
        compare_words(subevent_at(from_event, 0), 1'b0, "skipped sub-event");
        restore_transfer(1, 2);
        restore_transfer(1, 5);
        restore_transfer(1, 9);
        expect_subevent(16'h0412, 8'h31, 13'b0001000100100, 13'd0, 13'd0, 13'd0, 16'd0, sequence_before + 1);
        compare_words(subevent_at(from_event, 1), 1'b0, "following sub-event");
        cycles(200);
        check_value(event_last_count - sequence_before, 2, "sub-events sent, a late one among them");
        check_status_at(from, 0, 16'h0411, 16'h8001, 13'b0000000100000);
        check_status_at(from, 1, 16'h0412, 16'h0002, 13'd0);
        finish_case("skipped request: missing at once, transfer in the next readout");

        $display("case port 5 stalls in the first of four queued readouts (R32)");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        for (i = 0; i < 4; i = i + 1) send_readout(16'h0421 + i, 8'h40 + i);
        cycles(60);
        make_transfer(5, 16'h0421, 600, 16'h0100, -1);
        queue_blocks(5, 0, 0);
        save_transfer(4, 5);
        for (i = 0; i < 4; i = i + 1) begin
            answer(i, 2, 16'h0421 + i, 4 + i, 16'h0001 << i);
            answer(i, 9, 16'h0421 + i, 9 - i, 16'h0001 << i);
        end
        wait_subevent(from_event, 2 * 20 * 60 + 600, ok);
        if (!ok) error("first readout not closed by the time-out");
        restore_transfer(4, 5);
        queue_blocks(5, 1, 63);
        for (i = 1; i < 4; i = i + 1) answer(i, 5, 16'h0421 + i, 10 + i, 16'h0010 << i);
        wait_subevents(from_event, 5, 5000, ok);
        if (!ok) error("late remainder and three sub-events not sent");
        restore_transfer(0, 2);
        restore_transfer(0, 9);
        restore_transfer(4, 5);
        expect_subevent(16'h0421, 8'h40, 13'b0001000100100, 13'b0000000100000, 13'b0000000100000, 13'd0,
                        16'h0004, sequence_before);
        compare_words(subevent_at(from_event, 0), 1'b0, "stalled sub-event");
        expect_remainder(16'h0421, 5, 1, sequence_before + 1);
        compare_words(subevent_at(from_event, 1), 1'b1, "late remainder");
        for (i = 1; i < 4; i = i + 1) begin
            restore_transfer(i, 2);
            restore_transfer(i, 5);
            restore_transfer(i, 9);
            expect_subevent(16'h0421 + i, 8'h40 + i, 13'b0001000100100, 13'd0, 13'd0, 13'd0, 16'd0,
                            sequence_before + 1 + i);
            compare_words(subevent_at(from_event, i + 1), 1'b0, "sub-event after the remainder");
        end
        check_status_at(from, 0, 16'h0421, 16'h8001, 13'b0000000100000);
        for (i = 1; i < 4; i = i + 1) check_status_at(from, i, 16'h0421 + i, (16'h0011 << i), 13'd0);
        settle;
        finish_case("late remainder numbered with the port's last HDR, readouts queued");

        $display("case port 9 restarts with three readouts outstanding");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        for (i = 0; i < 3; i = i + 1) send_readout(16'h0431 + i, 8'h50 + i);
        cycles(60);
        port_restart[9] = 1'b1;
        cycles(1);
        port_restart[9] = 1'b0;
        for (i = 0; i < 3; i = i + 1) begin
            answer(i, 2, 16'h0431 + i, 6, 16'h0001 << i);
            answer(i, 5, 16'h0431 + i, 7, 16'h0001 << i);
        end
        wait_subevents(from_event, 3, 3000, ok);
        if (!ok) error("three sub-events not closed");
        for (i = 0; i < 3; i = i + 1) begin
            restore_transfer(i, 2);
            restore_transfer(i, 5);
            expect_subevent(16'h0431 + i, 8'h50 + i, 13'b0000000100100, 13'd0, 13'b1000000000, 13'b1000000000,
                            16'h0002, sequence_before + i);
            compare_words(subevent_at(from_event, i), 1'b0, "sub-event after the restart");
            check_status_at(from, i, 16'h0431 + i, 16'h8000 | (16'h0001 << i), 13'b1000000000);
        end
        cycles(300);
        check_value(event_last_count - sequence_before, 3, "sub-events sent, a late one among them");
        finish_case("restart marks every outstanding readout, no late data");

        $display("case port 5 drops in mid-block with three readouts outstanding, session kept (R32)");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        for (i = 0; i < 3; i = i + 1) send_readout(16'h0441 + i, 8'h60 + i);
        cycles(60);
        make_transfer(5, 16'h0441, 200, 16'h0100, -1);
        queue_blocks(5, 0, 0);
        for (i = 128; i < 138; i = i + 1) push(5, 1, transfer[5][i][67:64], transfer[5][i][63:0], 1'b0, 1'b0);
        save_transfer(4, 5);
        for (i = 0; i < 3; i = i + 1) begin
            answer(i, 2, 16'h0441 + i, 5, 16'h0001 << i);
            answer(i, 9, 16'h0441 + i, 6, 16'h0001 << i);
        end
        start = cycle;
        while (rx_head[16] != rx_tail[16] && cycle - start < 5000) @(posedge clk);
        cycles(100);
        port_up[5] = 1'b0;
        wait_subevents(from_event, 3, 3000, ok);
        if (!ok) error("three sub-events not closed after the drop");
        restore_transfer(0, 2);
        restore_transfer(0, 9);
        restore_transfer(4, 5);
        expect_subevent(16'h0441, 8'h60, 13'b0001000100100, 13'b0000000100000, 13'b0000000100000, 13'd0,
                        16'd0, sequence_before);
        compare_words(subevent_at(from_event, 0), 1'b0, "sub-event open at the drop");
        for (i = 1; i < 3; i = i + 1) begin
            restore_transfer(i, 2);
            restore_transfer(i, 9);
            expect_subevent(16'h0441 + i, 8'h60 + i, 13'b0001000000100, 13'd0, 13'b0000000100000, 13'd0,
                            16'd0, sequence_before + i);
            compare_words(subevent_at(from_event, i), 1'b0, "queued sub-event with the port down");
            check_status_at(from, i, 16'h0441 + i, 16'h8000 | (16'h0001 << i), 13'b0000000100000);
        end
        cycles(50);
        port_up[5] = 1'b1;
        restore_transfer(4, 5);
        for (i = 138; i < transfer_length[5]; i = i + 1)
            push(5, 1, transfer[5][i][67:64], transfer[5][i][63:0], i == transfer_length[5] - 1, 1'b0);
        for (i = 1; i < 3; i = i + 1) answer(i, 5, 16'h0441 + i, 3 + i, 16'h0010);
        wait_subevents(from_event, 6, 3000, ok);
        if (!ok) error("late sub-events not sent after the rejoin");
        restore_transfer(4, 5);
        expect_remainder(16'h0441, 5, 1, sequence_before + 3);
        compare_words(subevent_at(from_event, 3), 1'b1, "parked block after the rejoin");
        for (i = 1; i < 3; i = i + 1) begin
            restore_transfer(i, 5);
            expect_subevent(16'h0441 + i, 8'h00, 13'b0000000100000, 13'd0, 13'd0, 13'd0, 16'h0001,
                            sequence_before + 3 + i);
            compare_words(subevent_at(from_event, 3 + i), 1'b1, "replayed transfer as late data");
        end
        settle;
        finish_case("drop with readouts outstanding, parked block numbered by its HDR");

        // Hung front ends
        $display("case port 5 takes no triggers, the broadcast never waits for it");
        write_register(16'h0010, 32'd1000);
        tx_ready[15] = 1'b0;
        from = tx_count[0];
        number = trigger_number + 1;
        worst_latency = 0;
        for (i = 0; i < 5; i = i + 1) begin
            for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
            start = drop_pulses[5];
            send_trigger(8'h70 + i);
            cycles(12);
            trigger_latency(13'b1000000100, trigger_number, worst_latency);
            // The port end holds one trigger and the crossbar one, so the third is lost.
            if (i < 2) check_value(drop_pulses[5] - start, 0, "port dropped before it missed a trigger");
        end
        $display("  worst latency %0d cycles on ports 2 and 9", worst_latency);
        if (worst_latency > TRIGGER_BUDGET) error("trigger latency over the crossbar budget");
        check_value(drop_pulses[5], 1, "port_drop pulses of port 5");
        check_value(hung_events, 1, "hung drop events");
        check(hung_ports[5], "hung_ports does not show port 5");
        check(!active_trigger[4] && !active_ports[4] && !active_slow_control[4], "hung port still in a mask");
        for (i = 0; i < 13; i = i + 1) if (i != 5) check_value(drop_pulses[i], 0, "port_drop of another port");
        cycles(3);
        port_hung[5] = 1'b1;
        port_up[5] = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            busy_reply(2, number + i, 16'd0);
            busy_reply(9, number + i, 16'd0);
        end
        for (i = 0; i < 5; i = i + 1) begin
            trigger_number = number + i;
            collect_busy(from + 2 * i, 2000, ok);
            // The fourth and fifth triggers find port 5 already out of the trigger mask.
            if (ok) check_value(merged_missing, (i < 3) ? 16'h0020 : 16'h0000,
                                "hung port not missing in a merge it left");
        end
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        trigger_number = number + 4;
        send_trigger(8'h75);
        cycles(12);
        trigger_latency(13'b1000000100, trigger_number, worst_latency);
        check(tx_count[15] == counts[15], "trigger sent to the hung port");
        busy_reply(2, trigger_number, 16'd0);
        busy_reply(9, trigger_number, 16'd0);
        cycles(300);
        check(hung_ports[5], "hung_ports cleared while the link layer reports the port hung");
        port_hung[5] = 1'b0;
        tx_ready[15] = 1'b1;
        port_up[5] = 1'b1;
        cycles(3000);
        check(!hung_ports[5], "hung_ports still set after the rejoin");
        check(active_trigger[4], "port 5 did not rejoin the trigger mask");
        check_value(drop_pulses[5], 1, "port_drop pulses of port 5 after the rejoin");
        finish_case("full trigger queue: dropped on the third trigger, others never wait");

        $display("case port 9 takes one trigger in 16 cycles, triggers every 3 cycles (R35)");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        from = tx_count[0];
        number = trigger_number + 1;
        slow_port_9 = 1'b1;
        for (i = 0; i < 6; i = i + 1) begin
            send_trigger(8'h78 + i);
            cycles(3);
        end
        cycles(20);
        check_value(drop_pulses[9], 1, "port_drop pulses of port 9");
        check_value(tx_count[6] - counts[6], 6, "triggers at port 2");
        check_value(tx_count[15] - counts[15], 6, "triggers at port 5");
        port_hung[9] = 1'b1;
        port_up[9] = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            busy_reply(2, number + i, 16'd0);
            busy_reply(5, number + i, 16'd0);
        end
        trigger_number = number + 4;
        collect_busy(from + 8, 3000, ok);
        cycles(300);
        slow_port_9 = 1'b0;
        cycles(1);
        tx_ready[27] = 1'b1;
        port_hung[9] = 1'b0;
        port_up[9] = 1'b1;
        cycles(20);
        check(active_trigger[8], "port 9 did not rejoin after port_up rose");
        check(!hung_ports[9], "hung_ports still set after the rejoin");
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        trigger_number = number + 5;
        send_trigger(8'h7F);
        cycles(12);
        check(tx_count[27] > counts[27] && tx_log[27][(tx_count[27] - 1) % LOG][15:0] == trigger_number,
              "rejoined port did not get the next trigger");
        cycles(3000);
        finish_case("slow port dropped and back after port_up falls and rises");

        $display("case port 5 hung with a readout open");
        from = tx_count[1];
        from_event = event_count;
        sequence_before = event_last_count;
        send_readout(16'h0451, 8'h68);
        cycles(40);
        answer(0, 2, 16'h0451, 4, 16'h0001);
        answer(0, 9, 16'h0451, 5, 16'h0001);
        cycles(100);
        port_up[5] = 1'b0;
        cycles(2);
        port_hung[5] = 1'b1;
        wait_subevent(from_event, 500, ok);
        if (!ok) error("sub-event not closed");
        restore_transfer(0, 2);
        restore_transfer(0, 9);
        expect_subevent(16'h0451, 8'h68, 13'b1000000100, 13'd0, 13'b0000000100000, 13'd0, 16'h0008, sequence_before);
        compare_words(subevent_at(from_event, 0), 1'b0, "sub-event with a hung port");
        check_status_at(from, 0, 16'h0451, 16'h8001, 13'b0000000100000);
        check(hung_ports[5], "hung_ports does not follow port_hung");
        port_hung[5] = 1'b0;
        port_up[5] = 1'b1;
        cycles(20);
        finish_case("hung port flagged with trailer bit 3");

        // Soft resets
        $display("case SOFT_RESET pulses");
        for (i = 0; i < 7; i = i + 1) begin
            counts[0] = soft_pulses[i];
            from = tx_count[2];
            write_register(16'h0030, 32'd1 << i);
            cycles(80);
            if (soft_pulses[i] != counts[0] + 1) error("no soft reset pulse");
            else begin
                if (soft_width[i] != 32) begin
                    error("soft reset pulse not 32 core cycles");
                    $display("    bit %0d: %0d cycles", i, soft_width[i]);
                end
                if (i == 2 && soft_rise[2] <= tx_cycle[2][(tx_count[2] - 1) % LOG])
                    error("core reset started before its reply TRM left the crossbar");
                if (i != 2 && soft_rise[i] > tx_cycle[2][(tx_count[2] - 1) % LOG])
                    error("domain reset not asserted at once, only after the reply");
            end
            check(soft_reset == 7'd0, "soft reset still asserted");
        end
        finish_case("SOFT_RESET pulses of 32 cycles, core after its reply");
        end

        // Port leaving in the cycle of a trigger broadcast
        // The drop reaches the crossbar three edges after it is applied, so
        // offsets 0 to 8 pass the broadcast cycle of the trigger. Answer the
        // merge that the cases before leave open first.
        port_up = 13'b0001000100101;
        write_register(16'h0010, 32'd1000);
        busy_reply(2, trigger_number, 16'h0000);
        busy_reply(5, trigger_number, 16'h0000);
        busy_reply(9, trigger_number, 16'h0000);
        cycles(100);
        for (sweep = 0; sweep < 2; sweep = sweep + 1) begin
            $display("case port 9 %0s around a trigger broadcast, swept cycle by cycle",
                     sweep == 0 ? "drops" : "restarts");
            got_count = 0;
            kept_count = 0;
            for (offset = 0; offset < 9; offset = offset + 1) begin
                start = cycle;
                while (!active_trigger[8] && cycle - start < 200) @(posedge clk);
                check(active_trigger[8], "port 9 not back in the trigger mask");
                counts[27] = tx_count[27];
                from = tx_count[0];
                send_trigger(8'h90 + offset[7:0]);
                cycles(offset);
                @(negedge clk);
                if (sweep == 0) port_up[9] = 1'b0;
                else port_restart[9] = 1'b1;
                @(negedge clk);
                port_restart[9] = 1'b0;
                cycles(20);
                busy_reply(2, trigger_number, 16'h0001);
                busy_reply(5, trigger_number, 16'h0001);
                collect_busy(from, 600, ok);
                if (ok) begin
                    if (tx_count[27] != counts[27]) begin
                        got_count = got_count + 1;
                        if (!merged_missing[9]) begin
                            error("port 9 got the trigger and is not in the missing mask");
                            $display("    offset %0d: missing mask %h, status %h", offset, merged_missing,
                                     merged_status);
                        end
                    end else kept_count = kept_count + 1;
                end
                port_up[9] = 1'b1;
                cycles(10);
            end
            $display("  port 9 got the trigger at %0d of 9 offsets", got_count);
            check(got_count > 0 && kept_count > 0, "sweep does not pass the broadcast cycle");
            finish_case(sweep == 0 ? "port dropped as a trigger is broadcast: no trigger, or missing"
                                   : "port restarted as a trigger is broadcast: no trigger, or missing");
        end

        // Port restarting in the cycle of a slow-control request's HDR
        // A restart pulses the drop for one cycle only.
        $display("case port 9 restarts around a slow-control broadcast, swept cycle by cycle");
        write_register(16'h0012, 32'd50);
        got_count = 0;
        kept_count = 0;
        for (offset = 0; offset < 9; offset = offset + 1) begin
            start = cycle;
            while (!active_slow_control[8] && cycle - start < 200) @(posedge clk);
            check(active_slow_control[8], "port 9 not back in the slow-control mask");
            counts[29] = tx_count[29];
            from = tx_count[2];
            timeouts_before = slow_control_timeout_pulses;
            request_length = 1;
            request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
            send_request(16'hFFFF, 16'd1);
            cycles(offset);
            @(negedge clk);
            port_restart[9] = 1'b1;
            @(negedge clk);
            port_restart[9] = 1'b0;
            cycles(20);
            for (p = 2; p <= 5; p = p + 3) begin
                push(p, 2, HDR, head_payload(16'h1000 + p, MASTER, 16'd1, transfer_number), 1'b0, 1'b0);
                push(p, 2, DAT, {16'h0000, 16'h0000, p[15:0], 16'hAB00 + p[15:0]}, 1'b0, 1'b0);
                push(p, 2, TRM, tail_payload(16'h1000 + p, transfer_number, 16'h0000, 16'd0), 1'b0, 1'b0);
            end
            collect_reply(from, 600);
            if (reply_ok) begin
                if (tx_count[29] != counts[29]) begin
                    got_count = got_count + 1;
                    if (!reply_check[9]) begin
                        error("port 9 got the request and is not in the missing mask");
                        $display("    offset %0d: missing mask %h, status %h", offset, reply_check, reply_status);
                    end
                end else kept_count = kept_count + 1;
                check(slow_control_timeout_pulses == timeouts_before, "merge closed by its time-out");
            end else cycles(3500);
            cycles(10);
        end
        $display("  port 9 got the request at %0d of 9 offsets", got_count);
        check(got_count > 0 && kept_count > 0, "sweep does not pass the HDR's cycle");
        finish_case("port restarted as a request is broadcast: no request, or missing");

        // Reset of one lane side
        // The link layers of ports 7 to 12 report a lane reset as a drop with a
        // restart pulse, as on the fall of their session. The reset lasts 32
        // cycles and is swept over a trigger broadcast. The host and the uplink
        // offer a request and a trigger in the first cycle after it ends.
        $display("case right lane side reset over a trigger broadcast, accesses in the first cycle after it");
        port_up = 13'b0101000100101;
        got_count = 0;
        kept_count = 0;
        for (offset = 0; offset < 9; offset = offset + 1) begin
            start = cycle;
            while (active_trigger != 12'b010100010010 && cycle - start < 200) @(posedge clk);
            check_value(active_trigger, 12'b010100010010, "trigger mask before the lane reset");
            for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
            from = tx_count[0];
            send_trigger(8'hB0 + offset[7:0]);
            first_number = trigger_number;
            cycles(offset);
            @(negedge clk);
            port_up[11] = 1'b0;
            port_up[9] = 1'b0;
            port_restart[11] = 1'b1;
            port_restart[9] = 1'b1;
            @(negedge clk);
            port_restart = 13'd0;
            repeat (20) @(negedge clk);
            busy_reply(2, first_number, 16'h0001);
            busy_reply(5, first_number, 16'h0001);
            repeat (11) @(negedge clk);

            // First cycle after the reset ends
            transfer_number = transfer_number + 1;
            host_queue[host_tail % 256] = {HDR, head_payload(16'h0200, HUB, 16'd1, transfer_number)};
            host_queue[(host_tail + 1) % 256] = {DAT, 8'h01, 8'h00, 16'h0000, 32'd0};
            host_queue[(host_tail + 2) % 256] = {TRM, tail_payload(16'h0200, transfer_number, 16'd0, 16'd0)};
            from_local = host_count;
            number = host_head;
            host_tail = host_tail + 3;
            send_trigger(8'hC0 + offset[7:0]);
            @(posedge clk);
            @(posedge clk);
            #1;
            check(host_head > number, "host HDR offered in the first cycle after the lane reset not taken in it");
            check(rx_head[0] == rx_tail[0], "uplink trigger offered in the first cycle after the lane reset not taken in it");
            cycles(10);
            for (p = 9; p <= 11; p = p + 2)
                for (i = counts[p * 3]; i < tx_count[p * 3]; i = i + 1)
                    check_value(tx_log[p * 3][i % LOG][15:0], first_number, "trigger at a port of the reset side");
            check(tx_count[6] == counts[6] + 2 && tx_count[15] == counts[15] + 2, "ports 2 and 5 missed a trigger");
            busy_reply(2, trigger_number, 16'h0002);
            busy_reply(5, trigger_number, 16'h0002);

            // Merged replies of both triggers
            number = trigger_number;
            trigger_number = first_number;
            collect_busy(from, 600, ok);
            if (ok) begin
                if (tx_count[27] != counts[27] || tx_count[33] != counts[33]) begin
                    got_count = got_count + 1;
                    if (merged_missing[9] != (tx_count[27] != counts[27]) ||
                        merged_missing[11] != (tx_count[33] != counts[33])) begin
                        error("a port of the reset side got the trigger and is not in the missing mask");
                        $display("    offset %0d: missing mask %h", offset, merged_missing);
                    end
                end else kept_count = kept_count + 1;
            end
            trigger_number = number;
            collect_busy(from + 2, 600, ok);
            if (ok) begin
                check_value(merged_missing, 16'h0000, "missing mask of the trigger after the lane reset");
                check_value(merged_status, 16'h0002, "status of the trigger after the lane reset");
            end
            start = cycle;
            while (host_count - from_local < 3 && cycle - start < 300) @(posedge clk);
            if (host_count - from_local != 3) error("host request after the lane reset not answered");
            else begin
                check_value(host_log[(from_local + 1) % 256], {DAT, HUB, 16'h0000, 32'h00010100}, "host reply DAT");
                check_value(host_log[(from_local + 2) % 256] >> 32, {TRM, HUB, transfer_number}, "host reply TRM");
            end

            // Rejoin with a new session
            @(negedge clk);
            port_up[11] = 1'b1;
            port_up[9] = 1'b1;
            port_restart[11] = 1'b1;
            port_restart[9] = 1'b1;
            @(negedge clk);
            port_restart = 13'd0;
        end
        start = cycle;
        while (active_trigger != 12'b010100010010 && cycle - start < 200) @(posedge clk);
        check_value(active_trigger, 12'b010100010010, "trigger mask after the rejoin");
        $display("  the reset side got the swept trigger at %0d of 9 offsets", got_count);
        check(got_count > 0 && kept_count > 0, "sweep does not pass the broadcast cycle");
        finish_case("lane reset over a broadcast, host and uplink taken in the cycle after");

        // Core reset in mid-traffic
        // The trigger's merge is open when the reset starts. A host request, an
        // uplink trigger and an uplink request are offered through the reset.
        $display("case core reset in mid-traffic, host and uplink offered through it and in the first cycle after");
        from = tx_count[0];
        send_trigger(8'hD0);
        cycles(20);
        @(negedge clk);
        rst_n = 1'b0;
        ready_in_reset = 0;
        first_edges = 0;
        transfer_number = transfer_number + 1;
        host_queue[host_tail % 256] = {HDR, head_payload(16'h0200, HUB, 16'd1, transfer_number)};
        host_queue[(host_tail + 1) % 256] = {DAT, 8'h01, 8'h00, 16'h0000, 32'd0};
        host_queue[(host_tail + 2) % 256] = {TRM, tail_payload(16'h0200, transfer_number, 16'd0, 16'd0)};
        from_local = host_count;
        host_tail = host_tail + 3;
        send_trigger(8'hD1);
        request_length = 1;
        request_dat[0] = {8'h01, 8'h00, 16'h0000, 32'd0};
        from_event = tx_count[2];
        send_request(HUB, 16'd1);
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
        cycles(3);
        if (ready_in_reset != 0) begin
            error("a port was ready while the core was in reset");
            $display("    ready at %0d of 32 edges in reset", ready_in_reset);
        end
        check(first_edges == 1, "no first edge after the reset seen");
        check(first_host, "host request not taken in the first cycle after the reset");
        check(first_trigger, "uplink trigger not taken in the first cycle after the reset");
        check(first_control, "uplink request not taken in the first cycle after the reset");
        cycles(20);
        mask = 13'd0;
        for (p = 1; p <= 12; p = p + 1) begin
            if (tx_count[p * 3] == counts[p * 3] + 1) begin
                busy_reply(p, trigger_number, 16'h0004);
                mask[p] = 1'b1;
            end else if (tx_count[p * 3] != counts[p * 3]) error("port got more than one trigger");
        end
        $display("  trigger after the reset sent to ports %b", mask);
        collect_busy(from, 600, ok);
        if (ok) begin
            check_value(merged_missing, 16'h0000, "missing mask of the trigger after the core reset");
            check_value(merged_status, mask != 13'd0 ? 16'h0004 : 16'h0000, "status of the trigger after the core reset");
        end
        collect_reply(from_event, 600);
        if (reply_ok && reply_length == 1) check_value(reply_dat[0], {HUB, 16'h0000, 32'h00010100}, "uplink reply DAT");
        else error("uplink request after the core reset not answered with one DAT");
        start = cycle;
        while (host_count - from_local < 3 && cycle - start < 300) @(posedge clk);
        if (host_count - from_local != 3) error("host request after the core reset not answered");
        else begin
            check_value(host_log[(from_local + 1) % 256], {DAT, HUB, 16'h0000, 32'h00010100}, "host reply DAT");
            check_value(host_log[(from_local + 2) % 256] >> 32, {TRM, HUB, transfer_number - 16'd1}, "host reply TRM");
        end
        finish_case("core reset: no port ready in it, host and uplink taken just after it");

        // Slow-control merge with its reply buffer full
        // Ports 1 to 4 answer a broadcast of 200 register reads. The endpoint's
        // 200 DATs and port 1's first 312 fill the 512-word buffer, so every
        // later DAT is dropped and counted.
        $display("case slow-control broadcast overflowing the merge buffer, port 1 slow after it fills");
        tx_ready = {39{1'b1}};
        stall_percent = 0;
        rx_stall = 39'd0;
        port_hung = 13'd0;
        port_up = 13'b0000000011111;
        start = cycle;
        while (active_slow_control != 12'h00F && cycle - start < 400) @(posedge clk);
        check_value(active_slow_control, 12'h00F, "slow-control mask of ports 1 to 4");
        for (p = 1; p <= 4; p = p + 1) flush(p, 2);
        cycles(20);
        write_register(16'h0012, 32'd1000);
        read_value(16'h0026, overflows_before);
        overflow_cycles_before = overflow_cycles;
        mark_control_queues;
        from = tx_count[2];
        from_local = local_count;
        broadcast_reads(200, ok);
        check(ok, "request not forwarded whole to ports 1 to 4");

        // Port 1 up to the full buffer, ports 2 to 4 whole
        reply_header(1, 400, transfer_number);
        reply_dats(1, 0, 312);
        for (p = 2; p <= 4; p = p + 1) begin
            reply_header(p, 200, transfer_number);
            reply_dats(p, 0, 200);
            reply_trailer(p, transfer_number, 16'h0001 << (p * 2));
        end
        wait_taken(1, 313, 4000, ok);
        check(ok, "port 1 DATs up to the full buffer not taken");
        fill_cycle = taken_at(1, 312);

        // Send the rest of port 1 one packet every 40 cycles
        for (i = 312; i < 400; i = i + 1) begin
            cycles(40);
            reply_dats(1, i, 1);
        end
        cycles(40);
        reply_trailer(1, transfer_number, 16'h0002);
        collect_reply(from, 20000);
        wait_taken(1, 402, 100, ok);
        check(ok, "port 1 TRM not taken");
        last_trailer_cycle = taken_at(1, 401);
        if (local_count - from_local != 202) error("endpoint reply is not HDR, 200 DATs and TRM");
        local_status = local_log[(from_local + 201) % LOG][31:16];
        if (reply_ok) begin
            check_value(reply_length, 512, "merged reply length");
            check_first_dats(from_local, 200, 512);
            check_value(reply_status, local_status | 16'h4000 | 16'h0002 | 16'h0010 | 16'h0040 | 16'h0100,
                        "merged status: statuses and bit 14, not bit 15");
            check_value(reply_check, 16'd0, "missing mask");
        end
        read_value(16'h0026, overflows_after);
        $display("  SLOW_CONTROL_OVERFLOWS up by %0d, %0d overflow event cycles",
                 overflows_after - overflows_before, overflow_cycles - overflow_cycles_before);
        check_value(overflows_after - overflows_before, 32'd688, "SLOW_CONTROL_OVERFLOWS increase");
        check_value(overflow_cycles - overflow_cycles_before, 32'd688, "slow_control_overflow_event cycles");
        finish_case("full buffer: first 512 DATs in source order, status, overflows");

        // Strict order up to the full buffer
        for (p = 2; p <= 4; p = p + 1)
            if (taken_at(p, 0) <= fill_cycle) begin
                error("later port taken before the buffer was full");
                $display("    port %0d first taken at %0d, buffer full at %0d", p, taken_at(p, 0), fill_cycle);
            end
        finish_case("full buffer: no later port taken before it fills");

        // Later ports taken while port 1 trickles
        for (p = 2; p <= 4; p = p + 1) begin
            $display("  port %0d taken from cycle %0d to %0d, port 1 TRM at %0d",
                     p, taken_at(p, 0) - fill_cycle, taken_at(p, 201) - fill_cycle, last_trailer_cycle - fill_cycle);
            if (control_taken[p] - control_from[p] != 202) error("later port not taken whole");
            else if (taken_at(p, 201) >= last_trailer_cycle) error("later port not finished before port 1 TRM");
        end
        // The uplink's port-end register passes one packet every second cycle, so the
        // 514 packets of the reply end about 1028 cycles after its HDR.
        if (reply_ok) begin
            merge_cycle = tx_cycle[2][from % LOG];
            $display("  merged HDR %0d cycles and TRM %0d cycles after port 1 TRM taken",
                     merge_cycle - last_trailer_cycle, tx_cycle[2][(from + 513) % LOG] - last_trailer_cycle);
            if (merge_cycle - last_trailer_cycle > 24) error("merged HDR not sent soon after the last TRM");
            if (tx_cycle[2][(from + 513) % LOG] - last_trailer_cycle > 2 * 514 + 24)
                error("merged reply not ended soon after the last TRM");
        end
        finish_case("full buffer: later ports finished before port 1 ends");

        // Strict order while the buffer has room
        $display("case slow-control broadcast with room in the buffer, port 1 TRM late");
        mark_control_queues;
        from = tx_count[2];
        from_local = local_count;
        broadcast_reads(2, ok);
        check(ok, "request not forwarded whole to ports 1 to 4");
        reply_header(1, 3, transfer_number);
        reply_dats(1, 0, 3);
        for (p = 2; p <= 4; p = p + 1) begin
            reply_header(p, 2, transfer_number);
            reply_dats(p, 0, 2);
            reply_trailer(p, transfer_number, 16'h0001 << (p * 2));
        end
        wait_taken(1, 4, 400, ok);
        check(ok, "port 1 HDR and DATs not taken");
        cycles(300);
        for (p = 2; p <= 4; p = p + 1)
            check(control_taken[p] == control_from[p], "later port taken before port 1 finished");
        reply_trailer(1, transfer_number, 16'h0002);
        collect_reply(from, 2000);
        if (local_count - from_local != 4) error("endpoint reply is not HDR, 2 DATs and TRM");
        for (p = 2; p <= 4; p = p + 1) begin
            if (control_taken[p] - control_from[p] != 4) error("later port not taken whole");
            else if (taken_at(p, 0) <= taken_at(p - 1, p == 2 ? 4 : 3)) begin
                error("port taken before the port ahead of it finished");
                $display("    port %0d first taken at %0d, port %0d TRM at %0d",
                         p, taken_at(p, 0), p - 1, taken_at(p - 1, p == 2 ? 4 : 3));
            end
        end
        if (reply_ok) begin
            check_value(reply_length, 11, "merged reply length");
            check_first_dats(from_local, 2, 5);
            for (p = 2; p <= 4; p = p + 1) for (i = 0; i < 2; i = i + 1) begin
                expected_dat = front_end_dat(p, i);
                expected_dat[63:48] = 16'h1000 + p[15:0];
                check_value(reply_dat[5 + (p - 2) * 2 + i], expected_dat, "later port DAT in port order");
            end
            check_value(reply_status, local_log[(from_local + 3) % LOG][31:16] | 16'h0152, "merged status");
            check_value(reply_check, 16'd0, "missing mask");
        end
        finish_case("room in the buffer: sources taken strictly in order");

        // Transfer with another number after the buffer is full
        // Port 3 sends a whole transfer with another number while port 1 holds its
        // TRM back, then its own reply only after port 1 has finished.
        $display("case full buffer, port 3 sends a transfer with another number first");
        read_value(16'h0026, overflows_before);
        read_value(16'h0024, discards_before);
        overflow_cycles_before = overflow_cycles;
        discards_seen_before = discards_seen;
        mark_control_queues;
        from = tx_count[2];
        from_local = local_count;
        broadcast_reads(200, ok);
        check(ok, "request not forwarded whole to ports 1 to 4");
        reply_header(1, 400, transfer_number);
        reply_dats(1, 0, 400);
        for (p = 2; p <= 4; p = p + 2) begin
            reply_header(p, 200, transfer_number);
            reply_dats(p, 0, 200);
            reply_trailer(p, transfer_number, 16'h0001 << (p * 2));
        end
        reply_header(3, 5, transfer_number ^ 16'h0100);
        reply_dats(3, 500, 5);
        reply_trailer(3, transfer_number ^ 16'h0100, 16'h2000);
        wait_taken(3, 7, 4000, ok);
        check(ok, "transfer with another number not taken while port 1 is open");
        wait_taken(1, 401, 2000, ok);
        check(ok, "port 1 DATs not taken");
        for (p = 2; p <= 4; p = p + 2) begin
            wait_taken(p, 202, 2000, ok);
            check(ok, "later port not taken whole while port 1 is open");
        end
        reply_trailer(1, transfer_number, 16'h0002);
        wait_taken(1, 402, 400, ok);
        check(ok, "port 1 TRM not taken");
        cycles(300);
        check(tx_count[2] == from, "merge closed by the TRM with another number");
        reply_header(3, 20, transfer_number);
        reply_dats(3, 0, 20);
        reply_trailer(3, transfer_number, 16'h0040);
        collect_reply(from, 4000);
        if (reply_ok) begin
            check_value(reply_length, 512, "merged reply length");
            check_first_dats(from_local, 200, 512);
            check_value(reply_status, local_log[(from_local + 201) % LOG][31:16] | 16'h4152,
                        "merged status without the other transfer's TRM");
            check_value(reply_check, 16'd0, "missing mask");
        end
        read_value(16'h0026, overflows_after);
        read_value(16'h0024, discards_after);
        check_value(overflows_after - overflows_before, 32'd508, "SLOW_CONTROL_OVERFLOWS increase");
        check_value(overflow_cycles - overflow_cycles_before, 32'd508, "slow_control_overflow_event cycles");
        check_value(discards_after - discards_before, 32'd1, "SLOW_CONTROL_DISCARDS increase");
        check_value(discards_seen - discards_seen_before, 32'd1, "slow_control_discard_increment sum");
        finish_case("full buffer: other transfer discarded once, its TRM ignored");

        // Silent source after the buffer is full
        $display("case full buffer, port 2 never sends its TRM, time-out of 60 us");
        write_register(16'h0012, 32'd60);
        read_value(16'h0026, overflows_before);
        read_value(16'h0025, timeouts_before);
        overflow_cycles_before = overflow_cycles;
        mark_control_queues;
        from = tx_count[2];
        from_local = local_count;
        for (p = 0; p < 39; p = p + 1) counts[p] = tx_count[p];
        broadcast_reads(200, ok);
        check(ok, "request not forwarded whole to ports 1 to 4");
        start = tx_cycle[5][counts[5] % LOG];
        reply_header(1, 400, transfer_number);
        reply_dats(1, 0, 400);
        reply_trailer(1, transfer_number, 16'h0002);
        reply_header(2, 10, transfer_number);
        reply_dats(2, 0, 10);
        for (p = 3; p <= 4; p = p + 1) begin
            reply_header(p, 200, transfer_number);
            reply_dats(p, 0, 200);
            reply_trailer(p, transfer_number, 16'h0001 << (p * 2));
        end
        collect_reply(from, 8000);

        // Count from the request HDR at port 1, a few cycles after the merge opened
        if (reply_ok) begin
            latency = tx_cycle[2][from % LOG] - start;
            $display("  merged HDR %0d cycles after the request HDR reached port 1", latency);
            if (latency < 60 * 60 || latency > 61 * 60 + 24) error("merge not closed between 60 and 61 us");
            check_value(reply_length, 512, "merged reply length");
            check_first_dats(from_local, 200, 512);
            check_value(reply_status, local_log[(from_local + 201) % LOG][31:16] | 16'hC142,
                        "merged status with bits 15 and 14");
            check_value(reply_check, 16'h0004, "missing mask, port 2 alone");
        end
        read_value(16'h0026, overflows_after);
        read_value(16'h0025, value);
        check_value(overflows_after - overflows_before, 32'd498, "SLOW_CONTROL_OVERFLOWS increase");
        check_value(overflow_cycles - overflow_cycles_before, 32'd498, "slow_control_overflow_event cycles");
        check_value(value - timeouts_before, 32'd1, "SLOW_CONTROL_TIMEOUTS increase");
        finish_case("full buffer: silent port missing at the time-out, others finished");
        write_register(16'h0012, 32'd100);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "core_units_tb: failures");
        $finish(0);
    end

    // Watchdog
    initial begin
        #3000000000;
        $display("FAIL watchdog: bench did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "core_units_tb: time-out");
    end

endmodule
