// Trace lost-record cases

`timescale 1ns / 1ps

// I/O registers of the top level and the SDRAM behind them
module review_memory_side #(
    parameter CAS_LATENCY = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cke,
    input  wire         cs_n,
    input  wire         ras_n,
    input  wire         cas_n,
    input  wire         we_n,
    input  wire [1:0]   ba,
    input  wire [12:0]  a,
    input  wire [3:0]   dqm,
    input  wire [31:0]  dq_out,
    input  wire         dq_enable,
    output reg  [31:0]  dq_in
);

    reg        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_enable;
    reg [1:0]  pin_ba;
    reg [12:0] pin_a;
    reg [3:0]  pin_dqm;
    reg [31:0] pin_dq;
    wire [31:0] part_dq;
    wire        part_dq_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= 5'b01111;
            pin_ba <= 2'd0;
            pin_a <= 13'd0;
            pin_dqm <= 4'hF;
            pin_dq <= 32'd0;
            pin_dq_enable <= 1'b0;
        end else begin
            {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= {cke, cs_n, ras_n, cas_n, we_n};
            pin_ba <= ba;
            pin_a <= a;
            pin_dqm <= dqm;
            pin_dq <= dq_out;
            pin_dq_enable <= dq_enable;
        end
    end

    always @(posedge clk)
        dq_in <= part_dq_enable ? part_dq : 32'hzzzzzzzz;

    sdram_model #(.NAME("review-sdram"), .CAS_LATENCY(CAS_LATENCY)) part (
        .clk (clk), .restart (1'b0),
        .cke (pin_cke), .cs_n (pin_cs_n), .ras_n (pin_ras_n), .cas_n (pin_cas_n), .we_n (pin_we_n),
        .ba (pin_ba), .a (pin_a), .dqm (pin_dqm), .dq_in (pin_dq), .dq_in_enable (pin_dq_enable),
        .dq_out (part_dq), .dq_out_enable (part_dq_enable)
    );

endmodule

module trace_review_tb;

    localparam RING_LOG2 = 11;
    localparam CAS_LATENCY = 2;
    localparam SLOT_CYCLES = 28;

    // case results
    integer case_failures;
    integer cases_passed = 0;
    integer cases_failed = 0;
    reg [8*40-1:0] case_name;

    task begin_case(input [8*40-1:0] name);
        begin
            case_name = name;
            case_failures = 0;
            $display("trace-review: case %0s", name);
        end
    endtask

    task require(input condition, input [8*72-1:0] message);
        begin
            if (!condition) begin
                case_failures = case_failures + 1;
                if (case_failures <= 5)
                    $display("trace-review:   %0s: %0s", case_name, message);
            end
        end
    endtask

    task end_case;
        begin
            if (case_failures == 0) begin
                cases_passed = cases_passed + 1;
                $display("trace-review: PASS %0s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("trace-review: FAIL %0s", case_name);
            end
        end
    endtask

    // clocks
    reg left_clk = 1'b0;
    reg right_clk = 1'b0;
    reg sdram_clk = 1'b0;
    reg core_clk = 1'b0;

    always #4 left_clk = ~left_clk;
    always #5 sdram_clk = ~sdram_clk;
    always #8.333 core_clk = ~core_clk;
    initial begin
        #3.1;
        forever #4 right_clk = ~right_clk;
    end

    reg left_rst_n = 1'b0;
    reg right_rst_n = 1'b0;
    reg sdram_rst_n = 1'b0;
    reg core_rst_n = 1'b0;

    // port stimulus
    reg  [12:0]   rx_valid = 13'd0;
    reg  [1039:0] rx_pkt = 1040'd0;

    // register port
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg         request_write = 1'b0;
    reg  [3:0]  request_address = 4'd0;
    reg  [31:0] request_data = 32'd0;
    wire        reply_valid;
    wire [31:0] reply_data;
    wire [1:0]  reply_status;

    // units
    wire [31:0]  time_gray;
    wire         time_running;
    wire [31:0]  right_time_gray;
    wire         right_time_running;
    wire         settings_enable;
    wire [14:0]  settings_selectors;
    wire         settings_trigger_any;
    wire [15:0]  settings_trigger_number;
    wire         left_valid, left_ready, right_valid, right_ready;
    wire         left_taken, right_taken;
    wire [141:0] left_data, right_data;
    wire [9:0]   left_level, right_level;
    wire         cke, cs_n, ras_n, cas_n, we_n, dq_enable;
    wire [1:0]   ba;
    wire [12:0]  a;
    wire [3:0]   dqm;
    wire [31:0]  dq_out;
    wire [31:0]  dq_in;

    // Hold a side's records back, as an SDRAM that is busy for too long does.
    reg hold_left = 1'b0;
    reg hold_right = 1'b0;

    assign left_ready  = left_taken && !hold_left;
    assign right_ready = right_taken && !hold_right;

    trace_tap #(.FIRST_PORT(0), .PORTS(7), .TIME_SOURCE(1)) left_tap (
        .clk (left_clk), .rst_n (left_rst_n),
        .rx_pkt_valid (rx_valid[6:0]), .rx_pkt (rx_pkt[559:0]), .rx_error (7'd0),
        .time_gray (time_gray), .time_running (time_running), .time_gray_in (32'd0), .time_running_in (1'b1),
        .settings_enable (settings_enable), .settings_selectors (settings_selectors),
        .settings_trigger_any (settings_trigger_any), .settings_trigger_number (settings_trigger_number),
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .record_valid (left_valid), .record_ready (left_ready), .record_data (left_data),
        .record_level (left_level)
    );

    trace_tap #(.FIRST_PORT(7), .PORTS(6), .TIME_SOURCE(0)) right_tap (
        .clk (right_clk), .rst_n (right_rst_n),
        .rx_pkt_valid (rx_valid[12:7]), .rx_pkt (rx_pkt[1039:560]), .rx_error (6'd0),
        .time_gray (right_time_gray), .time_running (right_time_running),
        .time_gray_in (time_gray), .time_running_in (time_running),
        .settings_enable (settings_enable), .settings_selectors (settings_selectors),
        .settings_trigger_any (settings_trigger_any), .settings_trigger_number (settings_trigger_number),
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .record_valid (right_valid), .record_ready (right_ready), .record_data (right_data),
        .record_level (right_level)
    );

    trace_capture #(.RING_LOG2(RING_LOG2), .CAS_LATENCY(CAS_LATENCY)) capture (
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .left_valid (left_valid && !hold_left), .left_ready (left_taken), .left_data (left_data),
        .right_valid (right_valid && !hold_right), .right_ready (right_taken), .right_data (right_data),
        .settings_enable (settings_enable), .settings_selectors (settings_selectors),
        .settings_trigger_any (settings_trigger_any), .settings_trigger_number (settings_trigger_number),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .register_request_valid (request_valid), .register_request_ready (request_ready),
        .register_request_write (request_write), .register_request_address (request_address),
        .register_request_data (request_data),
        .register_reply_valid (reply_valid), .register_reply_ready (1'b1),
        .register_reply_data (reply_data), .register_reply_status (reply_status),
        .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
        .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm), .sdram_dq_out (dq_out), .sdram_dq_enable (dq_enable),
        .sdram_dq_in (dq_in)
    );

    review_memory_side #(.CAS_LATENCY(CAS_LATENCY)) memory (
        .clk (sdram_clk), .rst_n (sdram_rst_n),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .a (a), .dqm (dqm), .dq_out (dq_out), .dq_enable (dq_enable), .dq_in (dq_in)
    );

    // Traffic: ports in `streaming` send one numbered packet every 28 lane
    // cycles, all in the same cycle; `burst` sends one packet on each port of
    // its mask in the next lane cycle of that side.
    reg  [12:0] streaming = 13'd0;
    reg  [12:0] burst = 13'd0;
    reg  [12:0] burst_done = 13'd0;
    integer     sent [0:12];
    integer     left_phase = 0;
    integer     right_phase = 0;

    function [79:0] numbered;
        input integer port;
        input integer serial;
        numbered = {4'h0, 4'h1, serial[7:0], port[7:0], serial[23:0], serial[31:0] ^ 32'h5A5A_0000};
    endfunction

    integer port;
    initial begin
        for (port = 0; port < 13; port = port + 1)
            sent[port] = 0;
    end

    task emit;
        input integer source;
        input         fire;
        begin
            rx_valid[source] = fire;
            if (fire) begin
                rx_pkt[80*source +: 80] = numbered(source, sent[source]);
                sent[source] = sent[source] + 1;
            end
        end
    endtask

    integer left_port;
    always @(posedge left_clk) begin
        #1;
        left_phase = (left_phase + 1) % SLOT_CYCLES;
        for (left_port = 0; left_port < 7; left_port = left_port + 1) begin
            emit(left_port, (streaming[left_port] && left_phase == 0) || (burst[left_port] && !burst_done[left_port]));
            if (burst[left_port])
                burst_done[left_port] = 1'b1;
        end
    end

    integer right_port;
    always @(posedge right_clk) begin
        #1;
        right_phase = (right_phase + 1) % SLOT_CYCLES;
        for (right_port = 7; right_port < 13; right_port = right_port + 1) begin
            emit(right_port, (streaming[right_port] && right_phase == 0) ||
                             (burst[right_port] && !burst_done[right_port]));
            if (burst[right_port])
                burst_done[right_port] = 1'b1;
        end
    end

    // Send one packet on every port of a mask in the same lane cycle of its
    // side, then wait 40 lane cycles.
    reg [12:0] quiet = 13'd0;

    task same_cycle(input [12:0] requested);
        reg [12:0] mask;
        begin
            mask = requested & ~quiet;
            burst_done = 13'd0;
            burst = mask;
            wait ((burst_done & mask) == mask);
            burst = 13'd0;
            repeat (40) @(posedge left_clk);
        end
    endtask

    // one register access
    reg [31:0] access_value;

    task access;
        input        write;
        input [3:0]  address;
        input [31:0] data;
        integer waited;
        begin
            @(posedge core_clk);
            #1;
            request_valid = 1'b1;
            request_write = write;
            request_address = address;
            request_data = data;
            waited = 0;
            @(posedge core_clk);
            while (!request_ready && waited < 20000) begin
                waited = waited + 1;
                @(posedge core_clk);
            end
            #1;
            request_valid = 1'b0;
            while (!reply_valid && waited < 20000) begin
                waited = waited + 1;
                @(posedge core_clk);
            end
            require(waited < 20000, "register access answered");
            access_value = reply_data;
        end
    endtask

    localparam CONTROL = 0, PORTS = 1, PRE_WINDOW = 2, POST_WINDOW = 3, STATUS = 4, WRITE_POINTER = 5,
               READ_ADDRESS = 6, READ_DATA = 7, READ_DATA_1 = 8, READ_DATA_2 = 9, READ_DATA_3 = 10,
               COMMAND = 11, WRITTEN = 13, LOST = 14;

    function [31:0] three_ports;
        input [3:0] first;
        input [3:0] second;
        input [3:0] third;
        three_ports = {11'd0, 1'b1, third, 3'd0, 1'b1, second, 3'd0, 1'b1, first};
    endfunction

    // Stop, set ring mode on three ports and start.
    reg [12:0] chosen;
    integer    sent_at_start [0:12];

    task start_ring(input [3:0] first, input [3:0] second, input [3:0] third);
        integer tries;
        begin
            access(1'b1, COMMAND, 32'd2);
            tries = 0;
            access(1'b0, STATUS, 32'd0);
            while (access_value[2:0] != 3'd0 && tries < 100) begin
                tries = tries + 1;
                access(1'b0, STATUS, 32'd0);
            end
            access(1'b1, CONTROL, 32'd0);
            access(1'b1, PORTS, three_ports(first, second, third));
            access(1'b1, PRE_WINDOW, 32'd0);
            access(1'b1, POST_WINDOW, 32'd0);
            access(1'b1, COMMAND, 32'd1);
            chosen = (13'd1 << first) | (13'd1 << second) | (13'd1 << third);
            for (port = 0; port < 13; port = port + 1)
                sent_at_start[port] = sent[port];
            repeat (20) @(posedge left_clk);
        end
    endtask

    // record in the SDRAM model, cross-checked against the readback window
    function [127:0] stored;
        input integer index;
        integer word;
        begin
            word = ((index[8:7] * 16) + index[21:9]) * 512 + index[6:0] * 4;
            stored = {memory.part.memory[word], memory.part.memory[word + 1],
                      memory.part.memory[word + 2], memory.part.memory[word + 3]};
        end
    endfunction

    task read_back(input integer index, output [127:0] value);
        begin
            access(1'b1, READ_ADDRESS, index);
            access(1'b0, READ_DATA, 32'd0);
            value[127:96] = access_value;
            access(1'b0, READ_DATA_1, 32'd0);
            value[95:64] = access_value;
            access(1'b0, READ_DATA_2, 32'd0);
            value[63:32] = access_value;
            access(1'b0, READ_DATA_3, 32'd0);
            value[31:0] = access_value;
        end
    endtask

    // Stop the traffic, let both FIFOs drain, stop the capture and check
    // the records: each port's serials rise, a record carries the lost flag
    // exactly when serials are missing before it, and TRACE_RECORDS_LOST is
    // the number missing.
    integer written;
    integer lost_register;
    integer last_serial [0:12];
    integer gaps;
    integer flags_set;
    integer flag_errors;
    integer order_errors;
    integer content_errors;
    integer unsent;

    task finish_and_check;
        integer index, serial, missing, record_port;
        reg [127:0] value;
        reg [127:0] window;
        begin
            streaming = 13'd0;
            repeat (5000) @(posedge left_clk);
            access(1'b1, COMMAND, 32'd2);
            repeat (100) @(posedge left_clk);
            access(1'b0, WRITTEN, 32'd0);
            written = access_value;
            access(1'b0, LOST, 32'd0);
            lost_register = access_value;
            access(1'b0, WRITE_POINTER, 32'd0);
            require(access_value == written, "write pointer equals records written");
            access(1'b0, STATUS, 32'd0);
            require(access_value[7] == (lost_register != 0), "records-lost status bit agrees with the count");
            require(written > 0 && written < (1 << RING_LOG2), "ring not wrapped");

            for (port = 0; port < 13; port = port + 1)
                last_serial[port] = sent_at_start[port] - 1;
            gaps = 0;
            flags_set = 0;
            flag_errors = 0;
            order_errors = 0;
            content_errors = 0;
            for (index = 0; index < written; index = index + 1) begin
                value = stored(index);
                if (index == 0 || index == written - 1) begin
                    read_back(index, window);
                    require(window === value, "readback window agrees with the SDRAM model");
                end
                record_port = value[91:88];
                serial = value[55:32];
                if (record_port > 12 || !chosen[record_port] || value[95:92] != 0 ||
                    value[79:64] != {8'h01, serial[7:0]} || value[63:56] != record_port ||
                    value[31:0] != (serial ^ 32'h5A5A_0000) || value[81:80] != 2'd0 || value[87:84] != 4'd0) begin
                    content_errors = content_errors + 1;
                    if (content_errors <= 3)
                        $display("trace-review:   record %0d: %h not a packet that was sent", index, value);
                end else if (serial <= last_serial[record_port]) begin
                    order_errors = order_errors + 1;
                end else begin
                    missing = serial - last_serial[record_port] - 1;
                    gaps = gaps + missing;
                    if (value[82])
                        flags_set = flags_set + 1;
                    if (value[82] != (missing != 0)) begin
                        flag_errors = flag_errors + 1;
                        if (flag_errors <= 5)
                            $display("trace-review:   record %0d, port %0d, serial %0d: lost flag %0d after %0d lost",
                                     index, record_port, serial, value[82], missing);
                    end
                    last_serial[record_port] = serial;
                end
            end
            unsent = 0;
            for (port = 0; port < 13; port = port + 1)
                if (chosen[port])
                    unsent = unsent + (sent[port] - 1 - last_serial[port]);
            $display("trace-review:   %0d written, %0d missing in the stream, %0d flagged, TRACE_RECORDS_LOST %0d",
                     written, gaps, flags_set, lost_register);
            require(content_errors == 0, "every record is a packet sent on a chosen port");
            require(order_errors == 0, "each port's records in the order sent");
            require(unsent == 0, "the last packet of every port recorded");
            require(gaps > 0, "records were lost");
            require(flag_errors == 0, "lost flag on exactly the first record after each gap");
            require(lost_register == gaps, "TRACE_RECORDS_LOST equals the records missing");
        end
    endtask

    // Hold a side until its FIFO and slots are full and drops have begun.
    task fill_held(input right_side);
        begin
            if (right_side)
                hold_right = 1'b1;
            else
                hold_left = 1'b1;
            wait ((right_side ? right_level : left_level) >= 10'd512);
            repeat (10 * SLOT_CYCLES) @(posedge left_clk);
        end
    endtask

    // Drops on one, two and three ports in one cycle, in every combination.
    task drop_patterns(input [3:0] first, input [3:0] second, input [3:0] third);
        reg [12:0] one, two, three;
        begin
            one = 13'd1 << first;
            two = 13'd1 << second;
            three = 13'd1 << third;
            same_cycle(one);
            same_cycle(one | two);
            same_cycle(one | two | three);
            same_cycle(two);
            same_cycle(three);
            same_cycle(two | three);
            same_cycle(one | three);
            same_cycle(one | two | three);
            same_cycle(one | two | three);
        end
    endtask

    task held_case(input [8*40-1:0] name, input [3:0] first, input [3:0] second, input [3:0] third,
                   input hold_both, input [12:0] idle);
        begin
            begin_case(name);
            start_ring(first, second, third);
            quiet = idle;
            streaming = chosen;
            repeat (1500) @(posedge left_clk);
            if (hold_both) begin
                hold_left = 1'b1;
                hold_right = 1'b1;
                fill_held(1'b0);
                fill_held(1'b1);
            end else begin
                streaming = chosen & ~quiet;
                fill_held(first >= 7);
            end
            streaming = 13'd0;
            repeat (2 * SLOT_CYCLES) @(posedge left_clk);
            drop_patterns(first, second, third);
            @(posedge sdram_clk);
            hold_left = 1'b0;
            hold_right = 1'b0;
            streaming = chosen;
            repeat (3000) @(posedge left_clk);
            finish_and_check;
            end_case;
        end
    endtask

    // watchdog
    initial begin
        #20_000_000;
        $display("trace-review: FAIL watchdog at %0t", $time);
        $display("trace-review: %0d passed, %0d failed", cases_passed, cases_failed + 1);
        $finish;
    end

    initial begin
        #100;
        left_rst_n = 1'b1;
        right_rst_n = 1'b1;
        sdram_rst_n = 1'b1;
        core_rst_n = 1'b1;

        // Capture started while the SDRAM initializes, three left ports each
        // sending in every slot.
        begin_case("started-in-initialization");
        start_ring(4'd1, 4'd2, 4'd3);
        access(1'b0, STATUS, 32'd0);
        require(!access_value[8], "SDRAM still initializing at the start");
        streaming = chosen;
        repeat (14000) @(posedge left_clk);
        access(1'b0, STATUS, 32'd0);
        require(access_value[8], "SDRAM initialized");
        finish_and_check;
        end_case;

        held_case("left-held-ports-1-2-3", 4'd1, 4'd2, 4'd3, 1'b0, 13'd0);
        held_case("right-held-ports-7-11-12", 4'd7, 4'd11, 4'd12, 1'b0, 13'd0);
        held_case("both-held-ports-0-6-9", 4'd0, 4'd6, 4'd9, 1'b1, 13'd0);
        held_case("left-held-port-4-silent", 4'd2, 4'd5, 4'd4, 1'b0, 13'h0010);

        $display("trace-review: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

endmodule
