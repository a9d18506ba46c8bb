// Trace unit testbench

`timescale 1ns / 1ps

// I/O registers of the top level and the SDRAM behind them
module trace_memory_side #(
    parameter NAME = "sdram-model",
    parameter CAS_LATENCY = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         restart,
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

    // output registers, reset like the controller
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

    // input register
    always @(posedge clk)
        dq_in <= part_dq_enable ? part_dq : 32'hzzzzzzzz;

    sdram_model #(
        .NAME        (NAME),
        .CAS_LATENCY (CAS_LATENCY)
    ) part (
        .clk           (clk),
        .restart       (restart),
        .cke           (pin_cke),
        .cs_n          (pin_cs_n),
        .ras_n         (pin_ras_n),
        .cas_n         (pin_cas_n),
        .we_n          (pin_we_n),
        .ba            (pin_ba),
        .a             (pin_a),
        .dqm           (pin_dqm),
        .dq_in         (pin_dq),
        .dq_in_enable  (pin_dq_enable),
        .dq_out        (part_dq),
        .dq_out_enable (part_dq_enable)
    );

endmodule

// Controller alone under a saturating write stream, then read back
module trace_memory_stream #(
    parameter NAME = "stream",
    parameter CAS_LATENCY = 2,
    parameter RECORDS = 4096
) (
    input  wire clk,
    input  wire rst_n,
    output reg  done,
    output reg  [31:0] stream_cycles,
    output reg  [31:0] read_errors
);

    reg          request_valid;
    wire         request_ready;
    reg          request_write;
    reg  [21:0]  record;
    wire         read_valid;
    wire [127:0] read_data;
    wire         initialized;
    wire         cke, cs_n, ras_n, cas_n, we_n, dq_enable;
    wire [1:0]   ba;
    wire [12:0]  a;
    wire [3:0]   dqm;
    wire [31:0]  dq_out;
    wire [31:0]  dq_in;

    function [127:0] pattern;
        input [21:0] index;
        pattern = {10'h2A5, index, ~index, 10'h15A, index ^ 22'h155555, 32'hC001_0000 | index};
    endfunction

    sdram_ctrl #(.CAS_LATENCY(CAS_LATENCY)) controller (
        .clk (clk), .rst_n (rst_n),
        .request_valid (request_valid), .request_ready (request_ready), .request_write (request_write),
        .request_address ({record, 2'b00}), .request_data (pattern(record)),
        .read_valid (read_valid), .read_data (read_data), .initialized (initialized),
        .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
        .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm), .sdram_dq_out (dq_out), .sdram_dq_enable (dq_enable),
        .sdram_dq_in (dq_in)
    );

    trace_memory_side #(.NAME(NAME), .CAS_LATENCY(CAS_LATENCY)) memory (
        .clk (clk), .rst_n (rst_n), .restart (1'b0),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .a (a), .dqm (dqm), .dq_out (dq_out), .dq_enable (dq_enable), .dq_in (dq_in)
    );

    reg writing;
    reg outstanding;

    // write every record back to back, then read each one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b1;
            writing       <= 1'b1;
            outstanding   <= 1'b0;
            record        <= 22'd0;
            done          <= 1'b0;
            stream_cycles <= 32'd0;
            read_errors   <= 32'd0;
        end else if (initialized && writing) begin
            request_valid <= 1'b1;
            stream_cycles <= stream_cycles + 1'b1;
            if (request_valid && request_ready) begin
                record <= record + 1'b1;
                if (record == RECORDS - 1) begin
                    writing       <= 1'b0;
                    request_valid <= 1'b0;
                    request_write <= 1'b0;
                    record        <= 22'd0;
                end
            end
        end else if (initialized && !done) begin
            if (!outstanding && !request_valid) begin
                request_valid <= 1'b1;
            end else if (request_valid && request_ready) begin
                request_valid <= 1'b0;
                outstanding   <= 1'b1;
            end
            if (read_valid) begin
                if (read_data !== pattern(record))
                    read_errors <= read_errors + 1'b1;
                outstanding <= 1'b0;
                record <= record + 1'b1;
                if (record == RECORDS - 1)
                    done <= 1'b1;
            end
        end
    end

endmodule

module trace_tb;

    localparam RING_LOG2 = 11;
    localparam RING = 1 << RING_LOG2;
    localparam EVENTS = 8192;
    localparam CAS_LATENCY = 2;
    localparam INVERSION_LIMIT = 16;

    integer passed = 0;
    integer failed = 0;

    // clocks, the right lane clock lagging by a set phase
    reg  left_clk = 1'b0;
    reg  right_clk = 1'b0;
    reg  sdram_clk = 1'b0;
    reg  core_clk = 1'b0;
    real right_phase;

    always #4 left_clk = ~left_clk;
    always #5 sdram_clk = ~sdram_clk;
    always #8.333 core_clk = ~core_clk;

    initial begin
        if (!$value$plusargs("right_phase=%f", right_phase))
            right_phase = 3.1;
        #(right_phase);
        forever #4 right_clk = ~right_clk;
    end

    reg left_rst_n = 1'b0;
    reg right_rst_n = 1'b0;
    reg sdram_rst_n = 1'b0;
    reg core_rst_n = 1'b0;
    reg memory_restart = 1'b0;

    // port stimulus
    reg  [12:0]   rx_valid = 13'd0;
    reg  [12:0]   rx_error = 13'd0;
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

    // unit under test
    wire [31:0]  time_gray;
    wire         time_running;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  right_time_gray;
    wire         right_time_running;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         settings_enable;
    wire [14:0]  settings_selectors;
    wire         settings_trigger_any;
    wire [15:0]  settings_trigger_number;
    wire         left_valid, left_ready, right_valid, right_ready;
    wire [141:0] left_data, right_data;
    wire [9:0]   left_level, right_level;
    wire         cke, cs_n, ras_n, cas_n, we_n, dq_enable;
    wire [1:0]   ba;
    wire [12:0]  a;
    wire [3:0]   dqm;
    wire [31:0]  dq_out;
    wire [31:0]  dq_in;

    trace_tap #(.FIRST_PORT(0), .PORTS(7), .TIME_SOURCE(1)) left_tap (
        .clk (left_clk), .rst_n (left_rst_n),
        .rx_pkt_valid (rx_valid[6:0]), .rx_pkt (rx_pkt[559:0]), .rx_error (rx_error[6:0]),
        .time_gray (time_gray), .time_running (time_running), .time_gray_in (32'd0), .time_running_in (1'b1),
        .settings_enable (settings_enable), .settings_selectors (settings_selectors),
        .settings_trigger_any (settings_trigger_any), .settings_trigger_number (settings_trigger_number),
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .record_valid (left_valid), .record_ready (left_ready), .record_data (left_data),
        .record_level (left_level)
    );

    trace_tap #(.FIRST_PORT(7), .PORTS(6), .TIME_SOURCE(0)) right_tap (
        .clk (right_clk), .rst_n (right_rst_n),
        .rx_pkt_valid (rx_valid[12:7]), .rx_pkt (rx_pkt[1039:560]), .rx_error (rx_error[12:7]),
        .time_gray (right_time_gray), .time_running (right_time_running), .time_gray_in (time_gray), .time_running_in (time_running),
        .settings_enable (settings_enable), .settings_selectors (settings_selectors),
        .settings_trigger_any (settings_trigger_any), .settings_trigger_number (settings_trigger_number),
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .record_valid (right_valid), .record_ready (right_ready), .record_data (right_data),
        .record_level (right_level)
    );

    trace_capture #(.RING_LOG2(RING_LOG2), .CAS_LATENCY(CAS_LATENCY)) capture (
        .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
        .left_valid (left_valid), .left_ready (left_ready), .left_data (left_data),
        .right_valid (right_valid), .right_ready (right_ready), .right_data (right_data),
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

    trace_memory_side #(.NAME("sdram-model"), .CAS_LATENCY(CAS_LATENCY)) memory (
        .clk (sdram_clk), .rst_n (sdram_rst_n), .restart (memory_restart),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .a (a), .dqm (dqm), .dq_out (dq_out), .dq_enable (dq_enable), .dq_in (dq_in)
    );

    // saturated controllers for the efficiency figure, CAS latency 2 and 3
    reg         stream_rst_n = 1'b0;
    wire        stream2_done, stream3_done;
    wire [31:0] stream2_cycles, stream3_cycles, stream2_errors, stream3_errors;

    trace_memory_stream #(.NAME("stream-cl2"), .CAS_LATENCY(2)) stream2 (
        .clk (sdram_clk), .rst_n (stream_rst_n), .done (stream2_done),
        .stream_cycles (stream2_cycles), .read_errors (stream2_errors)
    );

    trace_memory_stream #(.NAME("stream-cl3"), .CAS_LATENCY(3)) stream3 (
        .clk (sdram_clk), .rst_n (stream_rst_n), .done (stream3_done),
        .stream_cycles (stream3_cycles), .read_errors (stream3_errors)
    );

    // time base as the specification defines it
    reg [31:0] left_count = 32'd0;

    always @(posedge left_clk or negedge left_rst_n) begin
        if (!left_rst_n)
            left_count <= 32'd0;
        else
            left_count <= left_count + 1'b1;
    end

    // Settings must hold while a tap sees the enable high. An SDRAM reset
    // clears both at once, while the record FIFO is in reset too.
    reg [31:0] settings_held;
    reg        left_enable_seen = 1'b0;
    integer    settings_violations = 0;

    always @(posedge left_clk) begin
        if (left_tap.enabled && left_enable_seen && sdram_rst_n &&
            settings_held != {settings_selectors, settings_trigger_any, settings_trigger_number}) begin
            settings_violations = settings_violations + 1;
            if (settings_violations <= 3)
                $display("trace-test: settings changed under the enable at %0t", $realtime);
        end
        settings_held = {settings_selectors, settings_trigger_any, settings_trigger_number};
        left_enable_seen = left_tap.enabled;
    end

    // A controller request must hold its fields until it is taken, because
    // the controller compares the row a cycle ahead. Write data counts only
    // for a write.
    reg [152:0] request_held;
    reg         request_waiting = 1'b0;
    integer     request_violations = 0;

    always @(posedge sdram_clk) begin
        if (request_waiting && sdram_rst_n &&
            (!capture.memory.request_valid ||
             request_held != {capture.memory.request_write, capture.memory.request_address,
                              capture.memory.request_write ? capture.memory.request_data : 128'd0})) begin
            request_violations = request_violations + 1;
            if (request_violations <= 3)
                $display("trace-test: controller request changed before it was taken at %0t", $realtime);
        end
        request_held = {capture.memory.request_write, capture.memory.request_address,
                        capture.memory.request_write ? capture.memory.request_data : 128'd0};
        request_waiting = sdram_rst_n && capture.memory.request_valid && !capture.memory.request_ready;
    end

    // A tap writes a slot's restart flag a cycle after the slot, so the slot
    // must not be copied out in that cycle.
    integer copy_violations = 0;

    always @(posedge left_clk) begin
        if (left_tap.push && (left_tap.picked_slot & left_tap.loaded) != 0) begin
            copy_violations = copy_violations + 1;
            if (copy_violations <= 3)
                $display("trace-test: left slot copied before its restart flag at %0t", $realtime);
        end
    end

    always @(posedge right_clk) begin
        if (right_tap.push && (right_tap.picked_slot & right_tap.loaded) != 0) begin
            copy_violations = copy_violations + 1;
            if (copy_violations <= 3)
                $display("trace-test: right slot copied before its restart flag at %0t", $realtime);
        end
    end

    // deepest side FIFO
    integer deepest = 0;

    always @(posedge sdram_clk) begin
        if (left_level > deepest)
            deepest = left_level;
        if (right_level > deepest)
            deepest = right_level;
    end

    // log of every slot a port delivers
    reg  [15:0] event_header  [0:13*EVENTS-1];
    reg  [63:0] event_payload [0:13*EVENTS-1];
    reg         event_error   [0:13*EVENTS-1];
    reg         event_restart [0:13*EVENTS-1];
    integer     event_epoch   [0:13*EVENTS-1];
    integer     epoch = 0;
    integer     event_low     [0:13*EVENTS-1];
    integer     event_high    [0:13*EVENTS-1];
    real        event_time    [0:13*EVENTS-1];
    integer     event_count   [0:12];

    // traffic control
    reg  [12:0] line_rate = 13'd0;
    reg  [12:0] error_slots = 13'd0;
    reg  [12:0] pair_mode = 13'd0;
    reg         restart_window = 1'b0;
    reg  [12:0] directed_request = 13'd0;
    reg  [79:0] directed_packet [0:12];
    integer     slot_cycles  [0:12];
    integer     slot_number  [0:12];
    integer     skip_slot    [0:12];
    real        pair_base = 0.0;
    integer     pair_number  [0:12];

    integer p;
    initial begin
        for (p = 0; p < 13; p = p + 1) begin
            event_count[p] = 0;
            slot_cycles[p] = 0;
            slot_number[p] = 0;
            skip_slot[p] = (p * 5) % 9;
            pair_number[p] = 0;
        end
        slot_cycles[5] = 13;
        slot_cycles[9] = 5;
    end

    function [63:0] data_payload;
        input integer port;
        input integer serial;
        data_payload = {port[7:0], serial[23:0], serial[31:0] * 32'h9E37_79B9 ^ {24'd0, port[7:0]}};
    endfunction

    genvar source;
    generate
        for (source = 0; source < 13; source = source + 1) begin : sources
            wire clk = (source < 7) ? left_clk : right_clk;
            integer serial;
            integer entry;
            reg     pending = 1'b0;
            integer pending_entry;
            reg     emit;
            reg     as_error;
            reg [79:0] packet;

            always @(posedge clk) begin
                // stamp bounds at the edge that latches the slot
                if (pending) begin
                    event_time[pending_entry] = $realtime;
                    if (source >= 7) begin
                        event_high[pending_entry] = left_count;
                        event_low[pending_entry] = left_count - 1;
                    end
                    pending = 1'b0;
                end

                #1;
                rx_valid[source] = 1'b0;
                rx_error[source] = 1'b0;
                emit = 1'b0;
                as_error = 1'b0;
                serial = event_count[source];
                packet = {16'h0100 | serial[7:0], data_payload(source, serial)};

                if (directed_request[source]) begin
                    directed_request[source] = 1'b0;
                    emit = 1'b1;
                    packet = directed_packet[source];
                    packet[55:32] = serial[23:0];
                end else if (pair_mode[source]) begin
                    // the right port from 16 ns before to 16 ns after the left one
                    if ($realtime >= pair_base + pair_number[source] * 512.0 +
                                     ((source >= 7) ? ((pair_number[source] % 9) - 4) * 4.0 : 0.0)) begin
                        emit = 1'b1;
                        pair_number[source] = pair_number[source] + 1;
                    end
                end else if (line_rate[source]) begin
                    // slots of 27 and 28 cycles, eight packets in nine slots
                    if (slot_cycles[source] == 0) begin
                        slot_number[source] = slot_number[source] + 1;
                        slot_cycles[source] = (slot_number[source] % 2) ? 27 : 28;
                        if (slot_number[source] % 9 != skip_slot[source]) begin
                            emit = 1'b1;
                            as_error = error_slots[source] && (slot_number[source] % 40 == 7);
                        end
                    end
                    slot_cycles[source] = slot_cycles[source] - 1;
                end

                if (emit) begin
                    entry = source * EVENTS + serial;
                    if (as_error) begin
                        rx_error[source] = 1'b1;
                        event_header[entry] = 16'd0;
                        event_payload[entry] = 64'd0;
                    end else begin
                        rx_valid[source] = 1'b1;
                        rx_pkt[80*source +: 80] = packet;
                        event_header[entry] = packet[79:64];
                        event_payload[entry] = packet[63:0];
                    end
                    event_error[entry] = as_error;
                    event_restart[entry] = restart_window;
                    event_epoch[entry] = epoch;
                    event_low[entry] = left_count;
                    event_high[entry] = left_count;
                    pending = 1'b1;
                    pending_entry = entry;
                    event_count[source] = serial + 1;
                end
            end
        end
    endgenerate

    // checks
    task check;
        input condition;
        input [8*120-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("trace-test: pass  %0s", name);
            end else begin
                failed = failed + 1;
                $display("trace-test: FAIL  %0s", name);
            end
        end
    endtask

    // one register access through the core-clock port
    reg [31:0] access_value;
    reg [1:0]  access_status;
    reg        access_timeout;
    integer    wait_cycles;

    task access;
        input        write;
        input [3:0]  address;
        input [31:0] data;
        begin
            access_timeout = 1'b0;
            @(posedge core_clk);
            #1;
            request_valid = 1'b1;
            request_write = write;
            request_address = address;
            request_data = data;
            wait_cycles = 0;
            @(posedge core_clk);
            while (!request_ready && wait_cycles < 20000) begin
                wait_cycles = wait_cycles + 1;
                @(posedge core_clk);
            end
            #1;
            request_valid = 1'b0;
            while (!reply_valid && wait_cycles < 20000) begin
                wait_cycles = wait_cycles + 1;
                @(posedge core_clk);
            end
            if (wait_cycles >= 20000) begin
                access_timeout = 1'b1;
                $display("trace-test: register access to %0d timed out", address);
            end
            access_value = reply_data;
            access_status = reply_status;
        end
    endtask

    task write_register;
        input [3:0]  address;
        input [31:0] data;
        access(1'b1, address, data);
    endtask

    task read_register;
        input [3:0] address;
        access(1'b0, address, 32'd0);
    endtask

    localparam CONTROL = 0, PORTS = 1, PRE_WINDOW = 2, POST_WINDOW = 3, STATUS = 4, WRITE_POINTER = 5,
               READ_ADDRESS = 6, READ_DATA = 7, READ_DATA_1 = 8, READ_DATA_2 = 9, READ_DATA_3 = 10,
               COMMAND = 11, TRIGGER_INDEX = 12, WRITTEN = 13, LOST = 14;

    function [31:0] three_ports;
        input [3:0] first;
        input [3:0] second;
        input [3:0] third;
        three_ports = {11'd0, 1'b1, third, 3'd0, 1'b1, second, 3'd0, 1'b1, first};
    endfunction

    task wait_state;
        input [2:0] wanted;
        input integer limit;
        integer tries;
        begin
            tries = 0;
            read_register(STATUS);
            while (access_value[2:0] != wanted && tries < limit) begin
                tries = tries + 1;
                read_register(STATUS);
            end
        end
    endtask

    // record in the SDRAM model
    function [127:0] stored;
        input integer index;
        integer word;
        begin
            word = ((index[8:7] * 16) + index[21:9]) * 512 + index[6:0] * 4;
            stored = {memory.part.memory[word], memory.part.memory[word + 1],
                      memory.part.memory[word + 2], memory.part.memory[word + 3]};
        end
    endfunction

    // Walk the ring from its oldest record and check each against the log.
    integer ring_errors;
    integer ring_records;
    integer close_pairs;
    integer gap_total;
    integer flag_misses;
    integer flag_strays;
    integer largest_inversion = 0;
    integer trigger_records;
    integer trigger_position;
    integer restart_flags;
    integer zero_stamps;
    integer error_records;
    integer lost_flags;
    integer first_serial [0:12];
    integer walk_first   [0:12];
    integer last_serial  [0:12];
    integer port_records [0:12];
    integer record_port  [0:RING-1];
    integer record_entry [0:RING-1];
    reg [31:0] record_stamp [0:RING-1];
    reg [7:0]  record_flags [0:RING-1];

    integer walk_port;
    initial begin
        for (walk_port = 0; walk_port < 13; walk_port = walk_port + 1)
            walk_first[walk_port] = -1;
    end

    task ring_error;
        input integer position;
        input [8*64-1:0] message;
        begin
            ring_errors = ring_errors + 1;
            if (ring_errors <= 10)
                $display("trace-test: record %0d: %0s", position, message);
        end
    endtask

    task walk_ring;
        input integer oldest;
        input integer count;
        integer position, index, port, serial, entry, other, side, other_side, search, missing;
        reg [127:0] value;
        reg [7:0]   flags;
        reg [31:0]  stamp;
        reg         judged;
        begin
            ring_errors = 0;
            ring_records = count;
            gap_total = 0;
            flag_misses = 0;
            flag_strays = 0;
            close_pairs = 0;
            trigger_records = 0;
            trigger_position = -1;
            restart_flags = 0;
            zero_stamps = 0;
            error_records = 0;
            lost_flags = 0;
            for (port = 0; port < 13; port = port + 1) begin
                first_serial[port] = -1;
                last_serial[port] = -1;
                port_records[port] = 0;
            end
            for (position = 0; position < count; position = position + 1) begin
                index = (oldest + position) % RING;
                value = stored(index);
                stamp = value[127:96];
                port = value[91:88];
                flags = value[87:80];
                record_port[position] = port;
                record_stamp[position] = stamp;
                record_flags[position] = flags;
                record_entry[position] = -1;
                if (value[95:92] != 0 || flags[7:4] != 0 || port > 12 || ^value === 1'bx) begin
                    ring_error(position, "reserved bits set, bad port or unwritten");
                end else begin
                    if (flags[0]) begin
                        trigger_records = trigger_records + 1;
                        trigger_position = position;
                    end
                    if (flags[3])
                        restart_flags = restart_flags + 1;
                    if (flags[2])
                        lost_flags = lost_flags + 1;
                    if (flags[3] && stamp == 0)
                        zero_stamps = zero_stamps + 1;

                    // find its slot in the log
                    if (flags[1]) begin
                        error_records = error_records + 1;
                        if (value[79:0] != 0)
                            ring_error(position, "error record with a packet");
                        serial = -1;
                        if (last_serial[port] >= 0 && event_error[port * EVENTS + last_serial[port] + 1])
                            serial = last_serial[port] + 1;
                        for (search = 0; serial < 0 && search < event_count[port]; search = search + 1)
                            if (event_error[port * EVENTS + search] && event_low[port * EVENTS + search] <= stamp &&
                                event_high[port * EVENTS + search] >= stamp)
                                serial = search;
                    end else begin
                        serial = value[55:32];
                    end

                    if (serial < 0 || serial >= event_count[port]) begin
                        ring_error(position, "no such slot in the log");
                    end else begin
                        entry = port * EVENTS + serial;
                        record_entry[position] = entry;
                        if (!flags[1] && (value[79:64] != event_header[entry] || value[63:0] != event_payload[entry]))
                            ring_error(position, "header or payload differs");
                        if (flags[1] != event_error[entry])
                            ring_error(position, "error flag differs");
                        if (event_restart[entry]) begin
                            if (stamp == 0 && !flags[3])
                                ring_error(position, "zero stamp without the time-restart flag");
                        end else if (flags[3] && stamp == 0) begin
                            ring_error(position, "zero stamp outside a time-base restart");
                        end else if ($signed(stamp - event_low[entry]) < 0 || $signed(event_high[entry] - stamp) < 0) begin
                            ring_error(position, "timestamp outside its bounds");
                        end
                        // Count the slots missing ahead of this record in its port,
                        // and require the lost flag exactly where some are missing.
                        // A port's first record is judged against walk_first if set.
                        judged = 1'b1;
                        missing = 0;
                        if (last_serial[port] >= 0)
                            missing = serial - last_serial[port] - 1;
                        else if (walk_first[port] >= 0)
                            missing = serial - walk_first[port];
                        else
                            judged = 1'b0;
                        if (judged && missing < 0) begin
                            ring_error(position, "slot repeated or out of order");
                        end else if (judged && missing > 0) begin
                            gap_total = gap_total + missing;
                            if (!flags[2]) begin
                                flag_misses = flag_misses + 1;
                                ring_error(position, "slot missing without the lost flag");
                            end
                        end else if (judged && flags[2]) begin
                            flag_strays = flag_strays + 1;
                            ring_error(position, "lost flag on a record that follows its port's last");
                        end
                        if (first_serial[port] < 0)
                            first_serial[port] = serial;
                        last_serial[port] = serial;
                        port_records[port] = port_records[port] + 1;
                    end

                    // same side in exact order, the other side within two counts
                    side = port >= 7;
                    for (other = position - 1; other >= 0 && other >= position - 24; other = other - 1) begin
                        other_side = record_port[other] >= 7;
                        if (record_flags[other][3] || flags[3] || record_entry[other] < 0 || record_entry[position] < 0) begin
                        end else if (event_epoch[record_entry[other]] != event_epoch[record_entry[position]]) begin
                        end else if (other_side == side) begin
                            if (other == position - 1 || record_port[other] != port) begin
                                if ($signed(stamp - record_stamp[other]) < 0 ||
                                    (stamp == record_stamp[other] && port < record_port[other]))
                                    ring_error(position, "out of order within its side");
                            end
                        end else begin
                            if (event_time[record_entry[other]] - event_time[record_entry[position]] < 16.0 &&
                                event_time[record_entry[position]] - event_time[record_entry[other]] < 16.0)
                                close_pairs = close_pairs + 1;
                            // written later but older by more than the FIFO latency
                            if ($signed(record_stamp[other] - stamp) > largest_inversion)
                                largest_inversion = $signed(record_stamp[other] - stamp);
                            if ($signed(record_stamp[other] - stamp) > INVERSION_LIMIT)
                                ring_error(position, "written after a younger record of the other side");
                            if ($signed(stamp - record_stamp[other]) >= 2 &&
                                event_time[record_entry[position]] <= event_time[record_entry[other]])
                                ring_error(position, "stamps two apart against arrival order");
                            if ($signed(record_stamp[other] - stamp) >= 2 &&
                                event_time[record_entry[other]] <= event_time[record_entry[position]])
                                ring_error(position, "stamps two apart against arrival order");
                        end
                    end
                end
            end
            for (port = 0; port < 13; port = port + 1)
                walk_first[port] = -1;
        end
    endtask

    task reset_domain;
        input integer domain;
        input integer cycles;
        begin
            case (domain)
                0: begin
                    left_rst_n = 1'b0;
                    repeat (cycles) @(posedge left_clk);
                    #0.5 left_rst_n = 1'b1;
                end
                1: begin
                    right_rst_n = 1'b0;
                    repeat (cycles) @(posedge right_clk);
                    #0.5 right_rst_n = 1'b1;
                end
                2: begin
                    core_rst_n = 1'b0;
                    repeat (cycles) @(posedge core_clk);
                    #0.5 core_rst_n = 1'b1;
                end
                default: begin
                    sdram_rst_n = 1'b0;
                    memory_restart = 1'b1;
                    repeat (cycles) @(posedge sdram_clk);
                    #0.5 sdram_rst_n = 1'b1;
                    memory_restart = 1'b0;
                end
            endcase
        end
    endtask

    task traffic;
        input [12:0] ports;
        begin
            line_rate = ports;
        end
    endtask

    task send_trigger;
        input [15:0] number;
        begin
            directed_packet[0] = {16'h1000, 16'h0000, 16'hFFFF, 16'd0, number};
            directed_request[0] = 1'b1;
            wait (directed_request[0] == 1'b0);
        end
    endtask

    task send_data;
        input integer port;
        begin
            directed_packet[port] = {16'h0200, data_payload(port, 0)};
            directed_request[port] = 1'b1;
            wait (directed_request[port] == 1'b0);
        end
    endtask

    // test sequence
    integer    written;
    integer    pointer;
    integer    oldest;
    integer    count;
    integer    earlier;
    integer    index;
    integer    readbacks;
    integer    readback_errors;
    integer    serial;
    integer    port;
    integer    start_count [0:12];
    integer    trigger_serial;
    integer    states_seen;
    real       start_time;
    real       stop_time;
    reg [127:0] fetched;
    reg [127:0] expected;
    reg         ready_during_reset;
    reg         matched;

    initial begin
        $display("trace-test: right lane clock %0.2f ns behind the left", right_phase);

        // power-up
        #50;
        left_rst_n = 1'b1;
        right_rst_n = 1'b1;
        core_rst_n = 1'b1;
        sdram_rst_n = 1'b1;
        stream_rst_n = 1'b1;

        // case: initialization
        $display("trace-test: SDRAM initialization");
        wait_state(3'd0, 10);
        index = 0;
        read_register(STATUS);
        while (!access_value[8] && index < 2000) begin
            index = index + 1;
            read_register(STATUS);
        end
        check(access_value[8] && $realtime >= 100000.0, "SDRAM initialized after the 100 us power-up wait");
        check(memory.part.mode_set && memory.part.errors == 0, "initialization sequence and mode register accepted by the model");

        // case: settings
        $display("trace-test: settings");
        write_register(CONTROL, 32'h0007_0003);
        read_register(CONTROL);
        check(access_value == 32'h0007_0003 && access_status == 2'b00, "TRACE_CONTROL reads back");
        write_register(PORTS, three_ports(4'd2, 4'd5, 4'd9));
        read_register(PORTS);
        check(access_value == three_ports(4'd2, 4'd5, 4'd9), "TRACE_PORTS reads back");
        write_register(PRE_WINDOW, 32'd100);
        write_register(POST_WINDOW, 32'd300);
        read_register(PRE_WINDOW);
        earlier = access_value;
        read_register(POST_WINDOW);
        check(earlier == 100 && access_value == 300, "window registers read back");
        write_register(WRITTEN, 32'd5);
        check(access_status == 2'b10, "write to a read-only register flagged");
        read_register(4'd15);
        check(access_status == 2'b01 && access_value == 0, "unknown register flagged and read as zero");

        // case: cross-side order
        $display("trace-test: cross-side order, ports 2 and 9 in pairs 16 ns either way");
        write_register(CONTROL, 32'd0);
        write_register(COMMAND, 32'd1);
        #1000;
        pair_base = $realtime + 100.0;
        pair_mode = 13'b0_0010_0000_0100;
        #200000;
        pair_mode = 13'd0;
        #2000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(WRITTEN);
        written = access_value;
        walk_ring(0, written);
        $display("trace-test: %0d records, %0d cross-side pairs within 16 ns", written, close_pairs);
        check(written == event_count[2] + event_count[9] && ring_errors == 0,
              "every pair recorded, stamps within bounds and ordered as R10 states");
        check(close_pairs > 100, "stimulus has cross-side pairs closer than 16 ns");

        // case: line rate
        $display("trace-test: ring at line rate, ports 2, 5 and 9, with error slots and readback");
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        error_slots = 13'b0_0000_0010_0000;
        write_register(COMMAND, 32'd1);
        #1000;
        start_time = $realtime;
        earlier = memory.part.activates;
        count = memory.part.refreshes;
        traffic(13'b0_0010_0010_0100);
        #20000;

        // refused setting while running
        write_register(PORTS, three_ports(4'd1, 4'd1, 4'd1));
        read_register(PORTS);
        check(access_value == three_ports(4'd2, 4'd5, 4'd9), "settings write while running leaves TRACE_PORTS unchanged");
        read_register(STATUS);
        check(access_value[6] && access_value[2:0] == 3'd1, "refused setting sets the sticky status bit");
        write_register(COMMAND, 32'd4);
        read_register(STATUS);
        check(!access_value[6], "sticky bit cleared by TRACE_COMMAND bit 2");

        // host readback during capture, near the write pointer
        readbacks = 0;
        readback_errors = 0;
        while ($realtime < start_time + 190000.0) begin
            read_register(WRITE_POINTER);
            index = (access_value + 3) % RING;
            write_register(READ_ADDRESS, index);
            read_register(READ_DATA);
            fetched[127:96] = access_value;
            read_register(READ_DATA_1);
            fetched[95:64] = access_value;
            read_register(READ_DATA_2);
            fetched[63:32] = access_value;
            read_register(READ_DATA_3);
            fetched[31:0] = access_value;
            read_register(READ_ADDRESS);
            if (access_value != (index + 1) % (1 << 22))
                readback_errors = readback_errors + 1;
            // whole old or whole new record
            matched = (fetched === stored(index)) || (fetched === 128'bx);
            if (!matched && fetched[95:92] == 0 && fetched[91:88] <= 12) begin
                port = fetched[91:88];
                serial = fetched[55:32];
                if (!fetched[81] && serial < event_count[port])
                    matched = fetched[79:0] == {event_header[port * EVENTS + serial], event_payload[port * EVENTS + serial]} &&
                              $signed(fetched[127:96] - event_low[port * EVENTS + serial]) >= 0 &&
                              $signed(event_high[port * EVENTS + serial] - fetched[127:96]) >= 0;
                else if (fetched[81])
                    matched = fetched[79:0] == 80'd0;
            end
            if (!matched) begin
                readback_errors = readback_errors + 1;
                $display("trace-test: readback of %0d returned %h", index, fetched);
            end
            readbacks = readbacks + 1;
            #3000;
        end
        traffic(13'd0);
        #3000;
        stop_time = $realtime;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        check(readbacks > 20 && readback_errors == 0, "readback during capture returns whole records and advances the index");

        read_register(WRITTEN);
        written = access_value;
        read_register(LOST);
        earlier = memory.part.activates - earlier;
        count = memory.part.refreshes - count;
        check(access_value == 0, "no record lost at line rate");
        read_register(WRITE_POINTER);
        pointer = access_value;
        check(pointer == written % RING, "write pointer is the record count modulo the ring");
        oldest = (written > RING) ? pointer : 0;
        walk_ring(oldest, (written > RING) ? RING : written);
        $display("trace-test: %0d records in %0.1f us, %0.2f M records/s, %0d row activations, %0d refreshes",
                 written, (stop_time - start_time) / 1000.0, written * 1000.0 / (stop_time - start_time), earlier, count);
        $display("trace-test: deepest side FIFO %0d records, longest refresh gap %0d cycles",
                 deepest, memory.part.longest_refresh_gap);
        check(written > RING && written == (event_count[2] - start_count[2]) + (event_count[5] - start_count[5]) +
              (event_count[9] - start_count[9]), "every slot of the three ports written, ring wrapped");
        check(ring_errors == 0 && last_serial[2] == event_count[2] - 1 && last_serial[5] == event_count[5] - 1 &&
              last_serial[9] == event_count[9] - 1, "ring holds the newest records, each whole and in order");
        check(error_records > 0 && lost_flags == 0, "error slots recorded with the error flag, no lost flag");
        check(written * 1000.0 / (stop_time - start_time) > 11.8, "three ports at 4.04 M packets/s each");
        check(earlier >= 15 && count >= 20, "capture crossed row changes and refreshes");
        check(memory.part.errors == 0, "SDRAM command timing within the assumed figures");

        // case: triggered by number, port 0 not chosen
        $display("trace-test: triggered capture, trigger number 7, pre 100, post 300");
        write_register(CONTROL, 32'h0007_0001);
        write_register(PRE_WINDOW, 32'd100);
        write_register(POST_WINDOW, 32'd300);
        error_slots = 13'd0;
        write_register(COMMAND, 32'd1);
        read_register(STATUS);
        states_seen = (access_value[2:0] == 3'd2);
        traffic(13'b0_0010_0010_0100);
        send_trigger(16'd7);
        wait_state(3'd3, 200);
        states_seen = states_seen + (access_value[2:0] == 3'd3);
        send_trigger(16'd6);
        #2000;
        read_register(STATUS);
        states_seen = states_seen + (access_value[2:0] == 3'd3);
        trigger_serial = event_count[0];
        send_trigger(16'd7);
        wait_state(3'd5, 400);
        states_seen = states_seen + (access_value[2:0] == 3'd5);
        check(states_seen == 4 && access_value[4], "status passes pre-window, armed, done with the trigger bit");
        #5000;
        read_register(WRITTEN);
        written = access_value;
        read_register(TRIGGER_INDEX);
        index = access_value;
        traffic(13'd0);
        #2000;
        read_register(WRITTEN);
        check(access_value == written, "no record written after done");
        walk_ring(0, written);
        check(trigger_records == 1 && trigger_position == index && record_port[index] == 0 &&
              record_entry[index] == trigger_serial, "one trigger record, port 0, the packet numbered 7");
        check(written - index - 1 == 300 && index >= 100, "post-trigger window of 300 records after at least 100");
        check(ring_errors == 0 && port_records[0] == 1, "records whole and ordered, earlier triggers not recorded");

        // case: any trigger with port 0 chosen
        $display("trace-test: triggered capture, any trigger, port 0 chosen, no pre-window");
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        write_register(CONTROL, 32'h0000_0003);
        write_register(PORTS, three_ports(4'd0, 4'd5, 4'd9));
        write_register(PRE_WINDOW, 32'd0);
        write_register(POST_WINDOW, 32'd50);
        write_register(COMMAND, 32'd1);
        read_register(STATUS);
        check(access_value[2:0] == 3'd3, "armed at once with no pre-window");
        traffic(13'b0_0010_0010_0000);
        send_data(0);
        #3000;
        trigger_serial = event_count[0];
        send_trigger(16'd40);
        wait_state(3'd5, 400);
        traffic(13'd0);
        #2000;
        read_register(WRITTEN);
        written = access_value;
        walk_ring(0, written);
        read_register(TRIGGER_INDEX);
        check(trigger_records == 1 && port_records[0] == 2 && record_entry[access_value] == trigger_serial &&
              written - access_value - 1 == 50 && ring_errors == 0,
              "trigger record replaces the ordinary record of port 0");

        // case: stop inside the post-trigger window
        $display("trace-test: stop inside the post-trigger window");
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        write_register(POST_WINDOW, 32'd100000);
        write_register(COMMAND, 32'd1);
        traffic(13'b0_0010_0010_0000);
        send_trigger(16'd41);
        #5000;
        write_register(COMMAND, 32'd2);
        read_register(STATUS);
        check(access_value[2:0] == 3'd0 && access_value[4] && access_value[5], "status shows both trigger and stop");
        traffic(13'd0);

        // case: core reset alone in mid-capture
        $display("trace-test: core reset alone in mid-capture");
        write_register(CONTROL, 32'd0);
        write_register(PORTS, three_ports(4'd2, 4'd5, 4'd9));
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        write_register(COMMAND, 32'd1);
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        reset_domain(2, 16);
        // access in the first cycle after the reset ends
        request_valid = 1'b1;
        request_write = 1'b0;
        request_address = PORTS;
        ready_during_reset = request_ready;
        wait_cycles = 0;
        @(posedge core_clk);
        while (!request_ready && wait_cycles < 1000) begin
            wait_cycles = wait_cycles + 1;
            @(posedge core_clk);
        end
        #1;
        request_valid = 1'b0;
        while (!reply_valid && wait_cycles < 2000) begin
            wait_cycles = wait_cycles + 1;
            @(posedge core_clk);
        end
        check(!ready_during_reset && reply_valid && reply_data == three_ports(4'd2, 4'd5, 4'd9),
              "access in the first core cycle after the reset waits and is answered");
        #20000;
        traffic(13'd0);
        #2000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(WRITTEN);
        written = access_value;
        read_register(LOST);
        walk_ring(0, written);
        check(access_value == 0 && ring_errors == 0 && written == (event_count[2] - start_count[2]) +
              (event_count[5] - start_count[5]) + (event_count[9] - start_count[9]),
              "capture goes on through a core reset without a lost record");

        // case: left lane reset alone in mid-capture
        $display("trace-test: left lane reset alone in mid-capture");
        write_register(COMMAND, 32'd1);
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        traffic(13'b0_0010_0000_0000);
        restart_window = 1'b1;
        epoch = epoch + 1;
        #100;
        reset_domain(0, 64);
        repeat (12) @(posedge right_clk);
        restart_window = 1'b0;
        epoch = epoch + 1;
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        traffic(13'd0);
        #2000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(WRITTEN);
        written = access_value;
        walk_ring(0, written);
        $display("trace-test: %0d records, %0d with the time-restart flag, %0d of them stamped zero",
                 written, restart_flags, zero_stamps);
        check(ring_errors == 0 && zero_stamps > 0 && restart_flags == zero_stamps + 2,
              "right records during the restart stamped zero and flagged, first of each side after it flagged");

        // case: right lane reset alone in mid-capture
        $display("trace-test: right lane reset alone in mid-capture");
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        write_register(COMMAND, 32'd1);
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        traffic(13'b0_0000_0010_0100);
        #100;
        reset_domain(1, 16);
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        traffic(13'd0);
        #2000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(WRITTEN);
        written = access_value;
        walk_ring(0, written);
        check(ring_errors == 0 && restart_flags == 0 && written == (event_count[2] - start_count[2]) +
              (event_count[5] - start_count[5]) + (event_count[9] - start_count[9]),
              "right records resume with correct stamps after a right reset");

        // case: SDRAM reset alone in mid-capture
        $display("trace-test: SDRAM reset alone in mid-capture");
        write_register(COMMAND, 32'd1);
        #1000;
        traffic(13'b0_0010_0010_0100);
        #20000;
        write_register(READ_ADDRESS, 32'd3);
        fork
            begin
                // a fetch outstanding when the reset hits
                access(1'b0, READ_DATA, 32'd0);
            end
            begin
                @(posedge request_valid);
                repeat (4) @(posedge sdram_clk);
                reset_domain(3, 16);
            end
        join
        check(!access_timeout && access_value == 0, "access outstanding across the SDRAM reset answered with zero");
        #2000;
        reset_domain(3, 16);
        stop_time = $realtime;
        request_valid = 1'b1;
        request_write = 1'b0;
        request_address = PORTS;
        wait_cycles = 0;
        @(posedge core_clk);
        while (!request_ready && wait_cycles < 1000) begin
            wait_cycles = wait_cycles + 1;
            @(posedge core_clk);
        end
        #1;
        request_valid = 1'b0;
        while (!reply_valid && wait_cycles < 2000) begin
            wait_cycles = wait_cycles + 1;
            @(posedge core_clk);
        end
        check(reply_valid && reply_data == 0, "access in the first cycle after the SDRAM reset reads the reset value");
        read_register(STATUS);
        check(access_value[2:0] == 3'd0 && !settings_enable, "capture stopped by the SDRAM reset");
        read_register(WRITTEN);
        check(access_value == 0, "status returned to its reset value");
        #5000;
        check(capture.capture_valid == 1'b0 && left_tap.slot_valid == 0 && right_tap.slot_valid == 0,
              "taps drop records while the capture is stopped");
        traffic(13'd0);

        // case: capture started during initialization, FIFOs fill
        $display("trace-test: capture started 50 us before the SDRAM is ready, both FIFOs fill");
        #(stop_time + 50000.0 - $realtime);
        write_register(PORTS, three_ports(4'd2, 4'd5, 4'd9));
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        deepest = 0;
        write_register(COMMAND, 32'd1);
        traffic(13'b0_0010_0010_0100);
        index = 0;
        read_register(STATUS);
        while (!access_value[8] && index < 3000) begin
            index = index + 1;
            read_register(STATUS);
        end
        #10000;
        traffic(13'd0);
        #60000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(WRITTEN);
        written = access_value;
        read_register(LOST);
        walk_ring(0, written);
        $display("trace-test: %0d records, deepest side FIFO %0d records", written, deepest);
        check(access_value == 0 && deepest > 300 && ring_errors == 0 && written == (event_count[2] - start_count[2]) +
              (event_count[5] - start_count[5]) + (event_count[9] - start_count[9]),
              "backlog of both sides written whole, merged within the inversion limit");

        // case: records lost when the FIFO overflows
        $display("trace-test: capture started 95 us before the SDRAM is ready, the left FIFO overflows");
        reset_domain(3, 16);
        stop_time = $realtime;
        #5000;
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        write_register(PORTS, three_ports(4'd2, 4'd5, 4'd9));
        write_register(COMMAND, 32'd1);
        traffic(13'b0_0010_0010_0100);
        index = 0;
        read_register(STATUS);
        while (!access_value[8] && index < 3000) begin
            index = index + 1;
            read_register(STATUS);
        end
        #10000;
        traffic(13'd0);
        #60000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(STATUS);
        earlier = access_value;
        read_register(WRITTEN);
        written = access_value;
        read_register(LOST);
        walk_first[2] = start_count[2];
        walk_first[5] = start_count[5];
        walk_first[9] = start_count[9];
        walk_ring(0, written);
        $display("trace-test: %0d records written, %0d lost, %0d missing from the port sequences, %0d lost flags",
                 written, access_value, gap_total, lost_flags);
        check(access_value > 0 && earlier[7] && lost_flags > 0 && gap_total == access_value && ring_errors == 0 &&
              written + access_value == (event_count[2] - start_count[2]) + (event_count[5] - start_count[5]) +
              (event_count[9] - start_count[9]),
              "lost records counted, flagged on the next record of their port and missing from the ring only");

        // case: three ports of one side losing records in the same cycles
        $display("trace-test: ports 1, 2 and 3 at line rate from 98 us before the SDRAM is ready, the left FIFO overflows");
        reset_domain(3, 16);
        #2000;
        for (port = 0; port < 13; port = port + 1)
            start_count[port] = event_count[port];
        // align the slots of the three ports, so their packets arrive together
        for (port = 1; port < 4; port = port + 1) begin
            slot_cycles[port] = 0;
            slot_number[port] = 0;
        end
        write_register(PORTS, three_ports(4'd1, 4'd2, 4'd3));
        write_register(COMMAND, 32'd1);
        traffic(13'b0_0000_0000_1110);
        index = 0;
        read_register(STATUS);
        while (!access_value[8] && index < 3000) begin
            index = index + 1;
            read_register(STATUS);
        end
        #10000;
        traffic(13'd0);
        #60000;
        write_register(COMMAND, 32'd2);
        wait_state(3'd0, 10);
        read_register(STATUS);
        earlier = access_value;
        read_register(WRITTEN);
        written = access_value;
        read_register(LOST);
        for (port = 1; port < 4; port = port + 1)
            walk_first[port] = start_count[port];
        walk_ring(0, written);
        $display("trace-test: %0d records written, %0d lost, %0d missing from the port sequences, %0d lost flags",
                 written, access_value, gap_total, lost_flags);
        $display("trace-test: %0d records after a gap without the lost flag, %0d with it after none",
                 flag_misses, flag_strays);
        check(access_value > 0 && earlier[7] && gap_total == access_value &&
              written + access_value == (event_count[1] - start_count[1]) + (event_count[2] - start_count[2]) +
              (event_count[3] - start_count[3]),
              "TRACE_RECORDS_LOST counts every record missing from ports 1, 2 and 3");
        check(lost_flags > 0 && flag_misses == 0 && flag_strays == 0 && ring_errors == 0,
              "lost flag on the first record of each port after its gap and on no other record");
        check(memory.part.errors == 0, "SDRAM command timing held through the resets");

        $display("trace-test: largest cross-side write-order inversion %0d counts", largest_inversion);

        // case: settings crossing
        check(settings_violations == 0, "settings never change while a tap sees the enable high");
        check(request_violations == 0, "every controller request held until it was taken");
        check(copy_violations == 0, "no slot copied out before its restart flag was written");

        // case: efficiency with the controller saturated
        wait (stream2_done && stream3_done);
        $display("trace-test: saturated writes, CAS latency 2: %0d words in %0d cycles, %0.1f%%",
                 4 * 4096, stream2_cycles, 100.0 * 4 * 4096 / stream2_cycles);
        $display("trace-test: saturated writes, CAS latency 3: %0d cycles, %0.1f%%",
                 stream3_cycles, 100.0 * 4 * 4096 / stream3_cycles);
        check(4.0 * 4096 / stream2_cycles > 0.95 && 4.0 * 4096 / stream3_cycles > 0.95,
              "write efficiency above 95% with row changes and refresh");
        check(stream2_errors == 0 && stream3_errors == 0, "every record read back at CAS latency 2 and 3");
        check(stream2.memory.part.errors == 0 && stream3.memory.part.errors == 0,
              "saturated controllers within the assumed timing");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // stop a hung run
    initial begin
        #5000000;
        $display("trace-test: FAIL  time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
