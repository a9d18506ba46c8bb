// Host bridge reset cases

`timescale 1ns / 1ps

module host_review_tb;

    parameter integer PIN_STAGES = 0;

    localparam [3:0]  TYPE_DAT = 4'd0;
    localparam [3:0]  TYPE_HDR = 4'd1;
    localparam [3:0]  TYPE_TRM = 4'd2;
    localparam [15:0] HUB = 16'hF000;
    localparam [15:0] HOST = 16'h0001;
    localparam integer SOFT_RESET_CYCLES = 32;

    // case results
    integer case_failures;
    integer cases_passed = 0;
    integer cases_failed = 0;
    reg [8*48-1:0] case_name;

    task begin_case(input [8*48-1:0] name);
        begin
            case_name = name;
            case_failures = 0;
        end
    endtask

    task require(input condition, input [8*80-1:0] message);
        begin
            if (!condition) begin
                case_failures = case_failures + 1;
                if (case_failures <= 3)
                    $display("host-review:   %0s: %0s", case_name, message);
            end
        end
    endtask

    task end_case;
        begin
            if (case_failures == 0) begin
                cases_passed = cases_passed + 1;
                $display("host-review: PASS %0s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("host-review: FAIL %0s", case_name);
            end
        end
    endtask

    // clocks and resets
    wire host_clk;
    reg  core_clk = 1'b0;
    reg  host_reset_request_n = 1'b0;
    reg  core_reset_request_n = 1'b0;
    reg  pin_reset_request_n = 1'b0;
    wire host_rst_n;
    wire host_hard_rst_n;
    wire core_rst_n;

    always #8.35 core_clk = !core_clk;

    lib_reset_sync host_reset (.clk(host_clk), .rst_in_n(host_reset_request_n && pin_reset_request_n),
                               .rst_out_n(host_rst_n));
    lib_reset_sync host_hard_reset (.clk(host_clk), .rst_in_n(pin_reset_request_n), .rst_out_n(host_hard_rst_n));
    lib_reset_sync core_reset (.clk(core_clk), .rst_in_n(core_reset_request_n), .rst_out_n(core_rst_n));

    // bridge
    wire [7:0]  ft_data_in;
    wire [7:0]  ft_data_out;
    wire        ft_data_out_enable;
    wire        ft_rxf_n;
    wire        ft_txe_n;
    wire        ft_rd_n;
    wire        ft_wr_n;
    wire        ft_oe_n;
    wire        ft_siwu_n;
    wire        host_request_valid;
    reg         host_request_ready = 1'b0;
    wire [67:0] host_request_data;
    reg         host_reply_valid = 1'b0;
    wire        host_reply_ready;
    reg  [67:0] host_reply_data = 68'd0;

    host_bridge #(.PIN_STAGES(PIN_STAGES)) bridge (
        .host_clk           (host_clk),
        .host_rst_n         (host_rst_n),
        .host_hard_rst_n    (host_hard_rst_n),
        .ft_data_in         (ft_data_in),
        .ft_data_out        (ft_data_out),
        .ft_data_out_enable (ft_data_out_enable),
        .ft_rxf_n           (ft_rxf_n),
        .ft_txe_n           (ft_txe_n),
        .ft_rd_n            (ft_rd_n),
        .ft_wr_n            (ft_wr_n),
        .ft_oe_n            (ft_oe_n),
        .ft_siwu_n          (ft_siwu_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .host_request_valid (host_request_valid),
        .host_request_ready (host_request_ready),
        .host_request_data  (host_request_data),
        .host_reply_valid   (host_reply_valid),
        .host_reply_ready   (host_reply_ready),
        .host_reply_data    (host_reply_data)
    );

    // pins, with the top level's I/O registers when PIN_STAGES is 2
    wire [7:0] pin_data;
    wire       pin_rxf_n;
    wire       pin_txe_n;
    wire       pin_rd_n;
    wire       pin_wr_n;
    wire       pin_oe_n;
    wire       pin_siwu_n;
    wire       pin_drive;
    wire [7:0] pin_out;
    reg        checks_enable = 1'b0;

    generate
        if (PIN_STAGES == 0) begin : direct
            assign {pin_rd_n, pin_wr_n, pin_oe_n, pin_siwu_n} = {ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n};
            assign pin_drive  = ft_data_out_enable;
            assign pin_out    = ft_data_out;
            assign ft_data_in = pin_data;
            assign ft_rxf_n   = pin_rxf_n;
            assign ft_txe_n   = pin_txe_n;
        end else begin : registered
            reg [3:0] strobes = 4'hF;
            reg       drive = 1'b0;
            reg [7:0] out = 8'h00;
            reg [7:0] data_in = 8'h00;
            reg       rxf_in = 1'b1;
            reg       txe_in = 1'b1;

            always @(posedge host_clk or negedge host_rst_n) begin
                if (!host_rst_n) begin
                    strobes <= 4'hF;
                    drive   <= 1'b0;
                    rxf_in  <= 1'b1;
                    txe_in  <= 1'b1;
                end else begin
                    strobes <= {ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n};
                    drive   <= ft_data_out_enable;
                    rxf_in  <= pin_rxf_n;
                    txe_in  <= pin_txe_n;
                end
            end

            always @(posedge host_clk) begin
                out     <= ft_data_out;
                data_in <= pin_data;
            end

            assign {pin_rd_n, pin_wr_n, pin_oe_n, pin_siwu_n} = strobes;
            assign pin_drive  = drive;
            assign pin_out    = out;
            assign ft_data_in = data_in;
            assign ft_rxf_n   = rxf_in;
            assign ft_txe_n   = txe_in;
        end
    endgenerate

    assign pin_data = pin_drive ? pin_out : 8'bz;

    ft232h_model #(.PIN_STAGES(PIN_STAGES)) ft (
        .clkout        (host_clk),
        .data          (pin_data),
        .rxf_n         (pin_rxf_n),
        .txe_n         (pin_txe_n),
        .rd_n          (pin_rd_n),
        .wr_n          (pin_wr_n),
        .oe_n          (pin_oe_n),
        .siwu_n        (pin_siwu_n),
        .hub_drive     (pin_drive),
        .checks_enable (checks_enable)
    );

    // Crossbar model: log every packet taken, answer each request from a
    // register file 2 us after its TRM, as a merge that waits for ports does
    reg  [67:0] taken_log [0:16383];
    integer     taken_count = 0;
    reg  [31:0] registers [0:255];
    reg  [67:0] reply_queue [0:16383];
    integer     reply_head = 0;
    integer     reply_tail = 0;
    reg  [67:0] reply_body [0:255];
    integer     body_count = 0;
    reg  [15:0] open_number = 16'h0000;
    reg  [15:0] open_source = 16'h0000;
    reg  [15:0] reply_sum = 16'h0000;
    reg         in_request = 1'b0;
    integer     core_cycle = 0;
    integer     reply_release = 0;
    reg  [67:0] taken;
    reg  [31:0] value;
    integer     item;

    initial begin
        for (item = 0; item < 256; item = item + 1)
            registers[item] = 32'hA500_0000 + item;
    end

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (!core_rst_n) begin
            in_request = 1'b0;
            reply_head = reply_tail;
        end

        if (host_request_valid && host_request_ready) begin
            taken = host_request_data;
            taken_log[taken_count % 16384] = taken;
            taken_count = taken_count + 1;
            case (taken[67:64])
                TYPE_HDR: begin
                    in_request  = 1'b1;
                    open_number = taken[15:0];
                    open_source = taken[63:48];
                    body_count  = 0;
                    reply_sum   = 16'h0000;
                end
                TYPE_DAT: if (in_request) begin
                    if (taken[63:56] == 8'h02)
                        registers[taken[39:32]] = taken[31:0];
                    value = registers[taken[39:32]];
                    reply_body[body_count % 256] = {TYPE_DAT, HUB, taken[47:32], value};
                    reply_sum = reply_sum + HUB + taken[47:32] + value[31:16] + value[15:0];
                    body_count = body_count + 1;
                end
                TYPE_TRM: if (in_request) begin
                    in_request = 1'b0;
                    reply_queue[reply_tail % 16384] = {TYPE_HDR, HUB, open_source, body_count[15:0], open_number};
                    reply_tail = reply_tail + 1;
                    for (item = 0; item < body_count; item = item + 1) begin
                        reply_queue[reply_tail % 16384] = reply_body[item % 256];
                        reply_tail = reply_tail + 1;
                    end
                    reply_queue[reply_tail % 16384] = {TYPE_TRM, HUB, open_number, 16'h0000, reply_sum};
                    reply_tail = reply_tail + 1;
                    reply_release = core_cycle + 120;
                end
                default: ;
            endcase
        end

        if (host_reply_valid && host_reply_ready)
            reply_head = reply_head + 1;
        if (!host_reply_valid || host_reply_ready) begin
            host_reply_valid <= (reply_head != reply_tail) && core_cycle >= reply_release;
            host_reply_data  <= reply_queue[reply_head % 16384];
        end

        host_request_ready <= ($urandom % 100) < 85;
    end

    // Host software model
    reg  [67:0] sent [0:255];
    integer     sent_count;
    reg  [67:0] expected [0:255];
    integer     expected_count;
    reg  [15:0] number = 16'h0200;
    reg  [15:0] request_sum;
    reg  [15:0] expected_sum;
    integer     host_read = 0;

    task start_request;
        begin
            number = number + 1;
            sent_count = 1;
            expected_count = 1;
            request_sum = 16'h0000;
            expected_sum = 16'h0000;
        end
    endtask

    // Expect the value written, or a register no cut request touches.
    task add_access(input [7:0] command, input [7:0] address, input [31:0] data, input [31:0] reads_as);
        begin
            sent[sent_count] = {TYPE_DAT, command, 8'h00, 8'h00, address, data};
            sent_count = sent_count + 1;
            request_sum = request_sum + {command, 8'h00} + {8'h00, address} + data[31:16] + data[15:0];
            expected[expected_count] = {TYPE_DAT, HUB, 8'h00, address, reads_as};
            expected_count = expected_count + 1;
            expected_sum = expected_sum + HUB + {8'h00, address} + reads_as[31:16] + reads_as[15:0];
        end
    endtask

    task finish_request;
        reg [15:0] accesses;
        begin
            accesses = sent_count - 1;
            sent[0] = {TYPE_HDR, HOST, HUB, accesses, number};
            sent[sent_count] = {TYPE_TRM, HOST, number, 16'h0000, request_sum};
            sent_count = sent_count + 1;
            expected[0] = {TYPE_HDR, HUB, HOST, accesses, number};
            expected[expected_count] = {TYPE_TRM, HUB, number, 16'h0000, expected_sum};
            expected_count = expected_count + 1;
        end
    endtask

    task send_request;
        integer packet;
        integer byte_index;
        begin
            for (packet = 0; packet < sent_count; packet = packet + 1) begin
                ft.host_send({sent[packet][67:64], 4'h2});
                ft.host_send(8'h00);
                for (byte_index = 7; byte_index >= 0; byte_index = byte_index - 1)
                    ft.host_send(sent[packet][byte_index*8 +: 8]);
            end
        end
    endtask

    task wait_host_cycles(input integer cycles);
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1)
                @(posedge host_clk);
        end
    endtask

    task wait_us(input integer microseconds);
        begin
            #(microseconds * 1000);
        end
    endtask

    // Read the expected reply packet by packet from host_read on.
    task check_reply(input integer limit_us);
        integer packet;
        integer byte_index;
        integer waited;
        reg [67:0] received;
        reg        good;
        begin
            good = 1'b1;
            for (packet = 0; packet < expected_count && good; packet = packet + 1) begin
                waited = 0;
                while (ft.flushed - host_read < 10 && waited < limit_us * 60) begin
                    @(posedge host_clk);
                    waited = waited + 1;
                end
                if (ft.flushed - host_read < 10) begin
                    good = 1'b0;
                    $display("host-review:   %0s: reply packet %0d missing", case_name, packet);
                end else begin
                    received[67:64] = ft.host_stream[host_read % 65536][7:4];
                    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                        received[63 - byte_index*8 -: 8] = ft.host_stream[(host_read + 2 + byte_index) % 65536];
                    if (ft.host_stream[host_read % 65536][3:0] != 4'h2 || received !== expected[packet]) begin
                        good = 1'b0;
                        $display("host-review:   %0s: reply packet %0d is %h, expected %h", case_name, packet,
                                 received, expected[packet]);
                    end
                    host_read = host_read + 10;
                end
            end
            require(good, "reply to the request sent by the rule");
        end
    endtask

    // The crossbar must see, from first on: a prefix of the cut request,
    // closed by its own TRM or by the core port's TRM (source 0, status and
    // checksum 0) unless nothing of it was taken, then the next request whole.
    reg  [67:0] rule_sent [0:255];
    integer     rule_count;
    reg  [67:0] cut_sent [0:255];
    integer     cut_count;
    reg  [15:0] cut_number;

    reg closing_required = 1'b1;

    task check_crossbar(input integer first, input integer last);
        integer position;
        integer prefix;
        integer packet;
        reg     good;
        begin
            position = first;
            prefix = 0;
            while (position < taken_count && prefix < cut_count &&
                   taken_log[position % 16384] === cut_sent[prefix]) begin
                position = position + 1;
                prefix = prefix + 1;
            end
            good = 1'b1;
            if (prefix > 0 && prefix < cut_count && closing_required) begin
                if (position < taken_count &&
                    taken_log[position % 16384] === {TYPE_TRM, 16'h0000, cut_number, 32'h0000_0000})
                    position = position + 1;
                else begin
                    good = 1'b0;
                    $display("host-review:   %0s: %0d packets of the cut request taken, no closing TRM", case_name,
                             prefix);
                end
            end
            for (packet = 0; packet < rule_count && good; packet = packet + 1) begin
                if (position >= taken_count || taken_log[position % 16384] !== rule_sent[packet]) begin
                    good = 1'b0;
                    $display("host-review:   %0s: crossbar packet %0d after the cut is %h, expected %h", case_name,
                             position - first, taken_log[position % 16384], rule_sent[packet]);
                end
                position = position + 1;
            end
            if (good && position != last) begin
                good = 1'b0;
                $display("host-review:   %0s: %0d packets at the crossbar after the next request", case_name,
                         last - position);
            end
            require(good, "crossbar saw the cut request's prefix, its TRM and the next request");
        end
    endtask

    // Hold the host side in reset for a soft reset's 32 core cycles and
    // watch the pins.
    reg pins_idle;

    task soft_reset_pulse;
        integer count;
        begin
            host_reset_request_n = 1'b0;
            pins_idle = 1'b1;
            for (count = 0; count < SOFT_RESET_CYCLES; count = count + 1) begin
                @(posedge core_clk);
                if (!host_rst_n && !(pin_rd_n && pin_wr_n && pin_oe_n && pin_siwu_n && !pin_drive))
                    pins_idle = 1'b0;
            end
            host_reset_request_n = 1'b1;
            require(pins_idle, "pins idle in the host reset");
        end
    endtask

    // Follow the documented rule: purge, wait 10 us, send the next request
    // whole. It writes one register, reads it back and reads one more that
    // no cut request touches.
    reg [31:0] next_value;
    integer    written_at_purge;
    integer    log_second;

    task request_by_rule(input integer purge_delay_ns, input purged_in_reset);
        integer replies_bytes;
        begin
            #(purge_delay_ns);
            if (!purged_in_reset) begin
                ft.purge;
                host_read = ft.flushed;
                written_at_purge = ft.written;
            end
            wait_us(10);
            next_value = $urandom;
            start_request;
            add_access(8'h02, 8'h40, next_value, next_value);
            add_access(8'h01, 8'h40, 32'h0, next_value);
            add_access(8'h01, 8'h41, 32'h0, registers[8'h41]);
            finish_request;
            keep_as_rule;
            send_request;
            check_reply(100);
            replies_bytes = expected_count * 10;

            // and the request after it, sent at once
            start_request;
            add_access(8'h01, 8'h40, 32'h0, next_value);
            finish_request;
            log_second = taken_count;
            send_request;
            check_reply(100);
            replies_bytes = replies_bytes + expected_count * 10;
            wait_us(20);
            require(ft.written - written_at_purge == replies_bytes, "nothing but the two replies after the purge");
        end
    endtask

    // Keep the request just built as the one sent by the rule.
    task keep_as_rule;
        integer packet;
        begin
            for (packet = 0; packet < sent_count; packet = packet + 1)
                rule_sent[packet] = sent[packet];
            rule_count = sent_count;
        end
    endtask

    // Keep the request just built as the one a reset cuts.
    task keep_as_cut;
        integer packet;
        begin
            for (packet = 0; packet < sent_count; packet = packet + 1)
                cut_sent[packet] = sent[packet];
            cut_count = sent_count;
            cut_number = number;
        end
    endtask

    // Cut request: HDR, three writes to registers 0x20 to 0x22, TRM.
    task build_cut_request;
        begin
            start_request;
            add_access(8'h02, 8'h20, $urandom, 32'h0);
            add_access(8'h02, 8'h21, $urandom, 32'h0);
            add_access(8'h02, 8'h22, $urandom, 32'h0);
            finish_request;
            keep_as_cut;
        end
    endtask

    // Reset the host side once the FT232H has given the bridge `bytes` bytes
    // of the cut request.
    integer log_mark;
    integer read_mark;

    task cut_at_byte(input integer bytes, input integer purge_delay_ns, input [8*48-1:0] name);
        begin
            begin_case(name);
            wait_us(5);
            log_mark = taken_count;
            read_mark = ft.bytes_read;
            build_cut_request;
            send_request;
            wait (ft.bytes_read - read_mark >= bytes);
            #1;
            soft_reset_pulse;
            request_by_rule(purge_delay_ns, 1'b0);
            check_crossbar(log_mark, log_second);
            end_case;
        end
    endtask

    // Name a cut case by packet, byte and purge delay.
    function [8*48-1:0] cut_name(input integer packet, input integer byte_index, input integer delay);
        reg [8*48-1:0] text;
        begin
            $sformat(text, "cut-%0s-byte-%0d-purge-%0dns", (packet == 0) ? "hdr" : (packet == 4) ? "trm" : "dat",
                     byte_index, delay);
            cut_name = text;
        end
    endfunction

    // Count cycles from the end of the host reset to OE_N low at the bridge.
    // RXF_N passes the bridge's input register, and with PIN_STAGES 2 also an
    // I/O register preset in the reset, so OE_N can fall 2 or 3 cycles after
    // the reset's end and no later.
    task cycles_to_read(output integer cycles);
        begin
            cycles = 0;
            @(posedge host_rst_n);
            while (ft_oe_n && cycles < 1000) begin
                @(posedge host_clk);
                #1;
                cycles = cycles + 1;
            end
        end
    endtask

    // watchdog
    initial begin
        #100_000_000;
        $display("host-review: FAIL watchdog at %0t", $time);
        $display("host-review: %0d passed, %0d failed", cases_passed, cases_failed + 1);
        $finish;
    end

    integer packet_index;
    integer byte_position;
    integer delay_index;
    integer purge_delays [0:2];
    reg [8*48-1:0] case_text;
    integer cycles;
    integer seed;

    initial begin
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            cycles = $urandom(seed);
        $display("host-review: PIN_STAGES %0d, seed %0d", PIN_STAGES, seed);

        purge_delays[0] = 0;
        purge_delays[1] = 300;
        purge_delays[2] = 20000;

        #100;
        pin_reset_request_n = 1'b1;
        core_reset_request_n = 1'b1;
        host_reset_request_n = 1'b1;
        wait_host_cycles(10);
        checks_enable = 1'b1;

        // Cut inside the HDR, a DAT and the TRM, at every byte, with the
        // purge right after the reset, in the drop and 20 us later.
        for (delay_index = 0; delay_index < 3; delay_index = delay_index + 1)
            for (packet_index = 0; packet_index <= 4; packet_index = packet_index + 2)
                for (byte_position = (packet_index == 0) ? 1 : 0; byte_position < 10;
                     byte_position = byte_position + 1)
                    cut_at_byte(10 * packet_index + byte_position, purge_delays[delay_index],
                                cut_name(packet_index, byte_position, purge_delays[delay_index]));

        // Cut at packet boundaries: after the HDR and after the whole request.
        for (delay_index = 0; delay_index < 3; delay_index = delay_index + 1) begin
            $sformat(case_text, "boundary-after-hdr-purge-%0dns", purge_delays[delay_index]);
            cut_at_byte(10, purge_delays[delay_index], case_text);
            $sformat(case_text, "boundary-after-trm-purge-%0dns", purge_delays[delay_index]);
            cut_at_byte(50, purge_delays[delay_index], case_text);
        end

        // Cut a request of 45 writes, 470 bytes in one USB packet, in its
        // third packet.
        for (delay_index = 0; delay_index < 3; delay_index = delay_index + 1) begin
            $sformat(case_text, "cut-long-request-purge-%0dns", purge_delays[delay_index]);
            begin_case(case_text);
            wait_us(5);
            log_mark = taken_count;
            read_mark = ft.bytes_read;
            start_request;
            for (item = 0; item < 45; item = item + 1)
                add_access(8'h02, 8'hC0 + item, $urandom, 32'h0);
            finish_request;
            keep_as_cut;
            send_request;
            wait (ft.bytes_read - read_mark >= 25);
            #1;
            soft_reset_pulse;
            request_by_rule(purge_delays[delay_index], 1'b0);
            check_crossbar(log_mark, log_second);
            end_case;
        end

        // Cut a request with the reset pin, the host purging while the pin
        // is held.
        for (byte_position = 0; byte_position < 10; byte_position = byte_position + 3) begin
            $sformat(case_text, "pin-reset-cut-dat-byte-%0d", byte_position);
            begin_case(case_text);
            wait_us(5);
            log_mark = taken_count;
            read_mark = ft.bytes_read;
            build_cut_request;
            send_request;
            wait (ft.bytes_read - read_mark >= 20 + byte_position);
            #1;
            pin_reset_request_n = 1'b0;
            core_reset_request_n = 1'b0;
            wait_us(1);
            ft.purge;
            host_read = ft.flushed;
            written_at_purge = ft.written;
            wait_us(1);
            pin_reset_request_n = 1'b1;
            core_reset_request_n = 1'b1;
            request_by_rule(0, 1'b1);
            closing_required = 1'b0;
            check_crossbar(log_mark, log_second);
            closing_required = 1'b1;
            end_case;
        end

        // Cut a reply of 60 reads once the host holds 20 of its packets.
        for (delay_index = 0; delay_index < 3; delay_index = delay_index + 1) begin
            $sformat(case_text, "mid-reply-purge-%0dns", purge_delays[delay_index]);
            begin_case(case_text);
            wait_us(5);
            log_mark = taken_count;
            start_request;
            for (item = 0; item < 60; item = item + 1)
                add_access(8'h01, 8'h80 + item, 32'h0, registers[8'h80 + item]);
            finish_request;
            keep_as_cut;
            send_request;
            wait (ft.written - host_read >= 200);
            soft_reset_pulse;
            request_by_rule(purge_delays[delay_index], 1'b0);
            check_crossbar(log_mark, log_second);
            end_case;
        end

        // A reset that cuts nothing, with a request sent during it: read at
        // once and answered without a purge.
        begin_case("waiting-request-idle");
        wait_us(5);
        log_mark = taken_count;
        cut_count = 0;
        host_read = ft.flushed;
        start_request;
        add_access(8'h01, 8'h41, 32'h0, registers[8'h41]);
        add_access(8'h01, 8'h42, 32'h0, registers[8'h42]);
        finish_request;
        keep_as_rule;
        fork
            begin
                host_reset_request_n = 1'b0;
                repeat (8) @(posedge core_clk);
                send_request;
                repeat (SOFT_RESET_CYCLES - 8) @(posedge core_clk);
                host_reset_request_n = 1'b1;
            end
            cycles_to_read(cycles);
        join
        $display("host-review:   OE_N %0d cycles after the reset", cycles);
        require(cycles <= 2 + PIN_STAGES / 2, "OE_N at the first cycle the input registers allow");
        check_reply(100);
        check_crossbar(log_mark, taken_count);
        end_case;

        // The same in mid-reply, the host purging in the reset.
        begin_case("waiting-request-mid-reply");
        wait_us(5);
        log_mark = taken_count;
        start_request;
        for (item = 0; item < 60; item = item + 1)
            add_access(8'h01, 8'h80 + item, 32'h0, registers[8'h80 + item]);
        finish_request;
        keep_as_cut;
        send_request;
        wait (ft.written - host_read >= 200);
        start_request;
        add_access(8'h02, 8'h43, 32'h5A5A_0043, 32'h5A5A_0043);
        add_access(8'h01, 8'h41, 32'h0, registers[8'h41]);
        finish_request;
        keep_as_rule;
        fork
            begin
                host_reset_request_n = 1'b0;
                repeat (8) @(posedge core_clk);
                ft.purge;
                host_read = ft.flushed;
                written_at_purge = ft.written;
                send_request;
                repeat (SOFT_RESET_CYCLES - 8) @(posedge core_clk);
                host_reset_request_n = 1'b1;
            end
            cycles_to_read(cycles);
        join
        $display("host-review:   OE_N %0d cycles after the reset", cycles);
        require(cycles <= 2 + PIN_STAGES / 2, "OE_N at the first cycle the input registers allow");
        check_reply(100);
        wait_us(20);
        require(ft.written - written_at_purge == expected_count * 10, "nothing but the reply after the purge");
        check_crossbar(log_mark, taken_count);
        end_case;

        begin_case("ft232h-protocol");
        require(ft.violations == 0, "no FT232H protocol violation");
        end_case;

        $display("host-review: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

endmodule
