// Host bridge unit testbench

`timescale 1ns / 1ps

module host_bridge_tb;

    parameter integer PIN_STAGES = 0;
    parameter integer SEED = 1;

    localparam [3:0]  TYPE_DAT = 4'd0;
    localparam [3:0]  TYPE_HDR = 4'd1;
    localparam [3:0]  TYPE_TRM = 4'd2;
    localparam [15:0] HUB = 16'hF000;
    localparam [15:0] HOST = 16'h0001;
    localparam integer RESYNC_LOG2 = 11;
    localparam integer CUT_QUIET_LOG2 = 9;
    localparam [15:0] GROUP = 16'h0002;
    localparam [15:0] SOFT_RESET = 16'h0030;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] message);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("  FAIL: %0s", message);
            end
        end
    endtask

    // clocks and resets
    wire host_clk;
    reg  core_clk = 1'b0;
    reg  host_reset_request_n = 1'b0;
    reg  core_reset_request_n = 1'b0;
    reg  power_request_n = 1'b0;
    wire host_rst_n;
    wire host_hard_rst_n;
    wire core_rst_n;

    // Run the core clock slightly slow so the two clocks drift.
    always #8.35 core_clk = !core_clk;

    lib_reset_sync host_reset (.clk(host_clk), .rst_in_n(host_reset_request_n), .rst_out_n(host_rst_n));
    lib_reset_sync host_hard_reset (.clk(host_clk), .rst_in_n(power_request_n), .rst_out_n(host_hard_rst_n));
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

    host_bridge #(
        .PIN_STAGES            (PIN_STAGES),
        .RESYNC_CYCLES_LOG2    (RESYNC_LOG2),
        .CUT_QUIET_CYCLES_LOG2 (CUT_QUIET_LOG2)
    ) bridge (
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

    // pins, with optional I/O registers on both sides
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

            // Set the strobe registers and clear the drive register with the
            // host reset, as the I/O cells of the top level do.
            always @(posedge host_clk or negedge host_rst_n) begin
                if (!host_rst_n) begin
                    strobes <= 4'hF;
                    drive   <= 1'b0;
                end else begin
                    strobes <= {ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n};
                    drive   <= ft_data_out_enable;
                end
            end

            always @(posedge host_clk) begin
                out     <= ft_data_out;
                data_in <= pin_data;
                rxf_in  <= pin_rxf_n;
                txe_in  <= pin_txe_n;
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

    // Crossbar host port model: a register file that answers every request
    reg  [67:0] request_log [0:8191];
    integer     request_log_count = 0;
    reg  [31:0] crossbar_registers [0:255];
    reg  [67:0] reply_queue [0:8191];
    integer     reply_head = 0;
    integer     reply_tail = 0;
    reg  [67:0] reply_body [0:1023];
    integer     reply_body_count = 0;
    reg  [15:0] open_number = 16'h0000;
    reg  [15:0] open_source = 16'h0000;
    reg  [15:0] reply_sum = 16'h0000;
    integer     request_ready_percent = 100;
    integer     reply_valid_percent = 100;
    integer     reply_delay = 0;
    integer     core_cycle = 0;
    integer     reply_release = 0;
    integer     replies_taken = 0;
    integer     reply_index;
    integer     index;
    reg  [67:0] taken;
    reg  [31:0] value;

    initial begin
        for (reply_index = 0; reply_index < 256; reply_index = reply_index + 1)
            crossbar_registers[reply_index] = 32'h1000_0000 + reply_index;
    end

    function [3:0] taken_type(input [67:0] packet);
        taken_type = packet[67:64];
    endfunction

    // Like the crossbar, drop packets outside a request, and lose the open
    // request and every queued reply in a core reset.
    reg         in_request = 1'b0;
    integer     orphans = 0;
    integer     reserved_seen = 0;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;

        if (!core_rst_n) begin
            in_request = 1'b0;
            reply_head = reply_tail;
        end

        // take a request packet
        if (host_request_valid && host_request_ready && taken_type(host_request_data) > TYPE_TRM)
            reserved_seen = reserved_seen + 1;
        if (host_request_valid && host_request_ready && !in_request && taken_type(host_request_data) != TYPE_HDR) begin
            orphans = orphans + 1;
        end else if (host_request_valid && host_request_ready) begin
            taken = host_request_data;
            request_log[request_log_count % 8192] = taken;
            request_log_count = request_log_count + 1;
            case (taken[67:64])
                TYPE_HDR: begin
                    in_request       = 1'b1;
                    open_number      = taken[15:0];
                    open_source      = taken[63:48];
                    reply_body_count = 0;
                    reply_sum        = 16'h0000;
                end
                TYPE_DAT: begin
                    if (taken[63:56] == 8'h02)
                        crossbar_registers[taken[39:32]] = taken[31:0];
                    value = crossbar_registers[taken[39:32]];
                    reply_body[reply_body_count] = {TYPE_DAT, HUB, taken[47:32], value};
                    reply_sum = reply_sum + HUB + taken[47:32] + value[31:16] + value[15:0];
                    reply_body_count = reply_body_count + 1;
                end
                TYPE_TRM: begin
                    in_request = 1'b0;
                    reply_queue[reply_tail % 8192] = {TYPE_HDR, HUB, open_source, reply_body_count[15:0], open_number};
                    reply_tail = reply_tail + 1;
                    for (reply_index = 0; reply_index < reply_body_count; reply_index = reply_index + 1) begin
                        reply_queue[reply_tail % 8192] = reply_body[reply_index];
                        reply_tail = reply_tail + 1;
                    end
                    reply_queue[reply_tail % 8192] = {TYPE_TRM, HUB, open_number, 16'h0000, reply_sum};
                    reply_tail = reply_tail + 1;
                    reply_release = core_cycle + reply_delay;
                end
                default: ;
            endcase
        end

        // give a reply packet
        if (host_reply_valid && host_reply_ready) begin
            reply_head    = reply_head + 1;
            replies_taken = replies_taken + 1;
        end
        if (!core_rst_n) begin
            host_reply_valid <= 1'b0;
        end else if (!host_reply_valid || host_reply_ready) begin
            if (reply_head != reply_tail && core_cycle >= reply_release &&
                ($urandom % 100) < reply_valid_percent) begin
                host_reply_valid <= 1'b1;
                host_reply_data  <= reply_queue[reply_head % 8192];
            end else begin
                host_reply_valid <= 1'b0;
            end
        end

        host_request_ready <= ($urandom % 100) < request_ready_percent;
    end

    // Host software model
    reg  [31:0] host_registers [0:255];
    reg  [67:0] sent [0:1023];
    integer     sent_count;
    reg  [67:0] expected [0:1023];
    integer     expected_count;
    reg  [15:0] transfer_number = 16'h0100;
    integer     host_read = 0;
    integer     reply_wait = 400000;
    integer     host_trailers = 0;
    integer     log_start;

    initial
        adopt_registers;

    task send_packet(input [67:0] packet);
        integer byte_index;
        begin
            // The channel and sequence bytes carry noise, since the hub ignores them.
            ft.host_send({packet[67:64], 4'($urandom)});
            ft.host_send(8'($urandom));
            for (byte_index = 7; byte_index >= 0; byte_index = byte_index - 1)
                ft.host_send(packet[byte_index*8 +: 8]);
        end
    endtask

    // Build a request access by access, with the reply the host expects.
    reg [15:0] request_sum;
    reg [15:0] expected_sum;

    task start_request;
        begin
            transfer_number = transfer_number + 1;
            sent_count = 1;
            expected_count = 1;
            request_sum = 16'h0000;
            expected_sum = 16'h0000;
        end
    endtask

    task add_access(input [7:0] command, input [15:0] address, input [31:0] data);
        begin
            sent[sent_count] = {TYPE_DAT, command, 8'h00, address, data};
            sent_count = sent_count + 1;
            request_sum = request_sum + {command, 8'h00} + address + data[31:16] + data[15:0];
            if (command == 8'h02)
                host_registers[address[7:0]] = data;
            expected[expected_count] = {TYPE_DAT, HUB, address, host_registers[address[7:0]]};
            expected_count = expected_count + 1;
            expected_sum = expected_sum + HUB + address +
                           host_registers[address[7:0]][31:16] + host_registers[address[7:0]][15:0];
        end
    endtask

    task finish_request;
        reg [15:0] accesses;
        begin
            accesses = sent_count - 1;
            sent[0] = {TYPE_HDR, HOST, HUB, accesses, transfer_number};
            sent[sent_count] = {TYPE_TRM, HOST, transfer_number, 16'h0000, request_sum};
            sent_count = sent_count + 1;
            expected[0] = {TYPE_HDR, HUB, HOST, accesses, transfer_number};
            expected[expected_count] = {TYPE_TRM, HUB, transfer_number, 16'h0000, expected_sum};
            expected_count = expected_count + 1;
        end
    endtask

    // Build a request of random accesses.
    task build_request(input integer accesses, input integer write_percent);
        integer access;
        reg [7:0] command;
        begin
            start_request;
            for (access = 0; access < accesses; access = access + 1) begin
                command = (($urandom % 100) < write_percent) ? 8'h02 : 8'h01;
                add_access(command, {8'h00, 8'($urandom % 64)}, (command == 8'h02) ? $urandom : 32'h0);
            end
            finish_request;
        end
    endtask

    task send_request;
        integer packet;
        begin
            log_start = request_log_count;
            for (packet = 0; packet < sent_count; packet = packet + 1)
                send_packet(sent[packet]);
        end
    endtask

    // Wait for one packet that the host can see, or give up.
    task receive_packet(output [67:0] packet, output ok, input integer cycles);
        integer waited;
        reg [7:0] header;
        integer byte_index;
        begin
            waited = 0;
            while (ft.flushed - host_read < 10 && waited < cycles) begin
                @(posedge host_clk);
                waited = waited + 1;
            end
            ok = (ft.flushed - host_read >= 10);
            packet = 68'd0;
            if (ok) begin
                header = ft.host_stream[host_read % 65536];
                packet[67:64] = header[7:4];
                if (header[3:0] != 4'd2 || ft.host_stream[(host_read + 1) % 65536] != 8'h00)
                    ok = 1'b0;
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                    packet[63 - byte_index*8 -: 8] = ft.host_stream[(host_read + 2 + byte_index) % 65536];
                host_read = host_read + 10;
                if (packet[67:64] == TYPE_TRM)
                    host_trailers = host_trailers + 1;
            end
        end
    endtask

    // Compare the reply with the expected one, and what the crossbar saw with
    // what was sent.
    task check_reply(input [8*40-1:0] name);
        integer packet;
        reg [67:0] received;
        reg ok;
        reg reply_good;
        reg request_good;
        begin
            reply_good = 1'b1;
            for (packet = 0; packet < expected_count && reply_good; packet = packet + 1) begin
                receive_packet(received, ok, reply_wait);
                if (!ok || received !== expected[packet]) begin
                    reply_good = 1'b0;
                    $display("  %0s: reply packet %0d is %h, expected %h%0s", name, packet, received,
                             expected[packet], ok ? "" : " (missing or bad framing)");
                end
            end
            check(reply_good, {name, ": reply"});

            request_good = (request_log_count - log_start == sent_count);
            for (packet = 0; packet < sent_count && request_good; packet = packet + 1)
                if (request_log[(log_start + packet) % 8192] !== sent[packet]) begin
                    request_good = 1'b0;
                    $display("  %0s: request packet %0d at the crossbar is %h, sent %h", name, packet,
                             request_log[(log_start + packet) % 8192], sent[packet]);
                end
            if (request_log_count - log_start != sent_count)
                $display("  %0s: crossbar took %0d packets, host sent %0d", name,
                         request_log_count - log_start, sent_count);
            check(request_good, {name, ": request at the crossbar"});
        end
    endtask

    task run_request(input integer accesses, input integer write_percent, input [8*40-1:0] name);
        begin
            build_request(accesses, write_percent);
            send_request;
            check_reply(name);
        end
    endtask

    task wait_host_cycles(input integer cycles);
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1)
                @(posedge host_clk);
        end
    endtask

    // Take over the crossbar's registers after a reset cut a request short,
    // since the accesses taken before the reset took effect.
    task adopt_registers;
        integer address;
        begin
            for (address = 0; address < 256; address = address + 1)
                host_registers[address] = crossbar_registers[address];
        end
    endtask

    // Hold the host side in reset and check that the pins stay idle.
    reg     pins_idle;
    integer cut_number;
    integer cut_start;

    task host_reset_pulse(input integer cycles, input purge_now);
        integer count;
        begin
            host_reset_request_n = 1'b0;
            if (purge_now)
                ft.purge;
            host_read = ft.flushed;
            pins_idle = 1'b1;
            for (count = 0; count < cycles; count = count + 1) begin
                @(posedge host_clk);
                #1;
                if (!(ft_rd_n && ft_wr_n && ft_oe_n && ft_siwu_n && !ft_data_out_enable))
                    pins_idle = 1'b0;
            end
        end
    endtask

    // Count cycles from the end of a reset to the first OE_N.
    task first_access_after_reset(output integer cycles);
        begin
            cycles = 0;
            @(posedge host_rst_n);
            while (ft_oe_n && cycles < 100) begin
                @(posedge host_clk);
                #1;
                cycles = cycles + 1;
            end
        end
    endtask

    // Find the TRM that closes the cut request among the first packets that
    // the crossbar took after the reset.
    integer closing_index;
    reg     found;

    task find_closing_trailer(input integer first);
        integer waited;
        integer position;
        begin
            found = 1'b0;
            closing_index = first;
            for (waited = 0; waited < 1000 && !found; waited = waited + 1) begin
                @(posedge core_clk);
                for (position = first; position < first + 2 && position < request_log_count && !found;
                     position = position + 1)
                    if (request_log[position % 8192] === {TYPE_TRM, 16'h0000, cut_number[15:0], 32'h0}) begin
                        found = 1'b1;
                        closing_index = position;
                    end
            end
        end
    endtask

    // state of the reset scenarios
    integer orphans_before;
    integer read_before_purge;
    integer cut_log;
    integer cycles;
    integer discarded;
    integer read_start;

    // Follow the rule after a host reset that cut a request: wait 20 us,
    // purge the FT232H and send the next request whole. Nothing of the cut
    // request may reach the crossbar after its closing TRM.
    task send_after_cut(input [8*40-1:0] name, input integer accesses);
        begin
            wait_host_cycles(1200);
            read_before_purge = ft.bytes_read;
            ft.purge;
            host_read = ft.flushed;
            adopt_registers;
            check(request_log_count == closing_index + 1 && orphans == orphans_before,
                  {name, ": nothing of the cut request after its TRM"});
            if (accesses > 0) begin
                build_request(accesses, 50);
            end else begin
                start_request;
                add_access(8'h02, GROUP, 32'h0000_0052);
                add_access(8'h01, GROUP, 32'h0000_0000);
                finish_request;
            end
            send_request;
            reply_wait = 20000;
            check_reply(name);
            reply_wait = 400000;
            check(orphans == orphans_before, {name, ": no packet outside a request"});
        end
    endtask

    // Send a request whose SOFT_RESET write resets the host side once 32 of
    // its first 40 bytes are read, for the 32 core cycles of a soft reset.
    // Packets beyond the first four are left to the caller.
    task own_reset_request(input integer extra_accesses);
        integer packet;
        begin
            adopt_registers;
            start_request;
            add_access(8'h02, SOFT_RESET, 32'h0000_0040);
            add_access(8'h02, GROUP, 32'h0000_0031);
            for (packet = 0; packet < extra_accesses; packet = packet + 1)
                add_access(8'h02, {8'h00, 8'(8 + packet)}, $urandom);
            finish_request;
            cut_number = transfer_number;
            read_start = ft.bytes_read;
            log_start = request_log_count;
            for (packet = 0; packet < 4; packet = packet + 1)
                send_packet(sent[packet]);
            cut_start = log_start;
            wait (ft.bytes_read - read_start >= 32);
            cut_log = request_log_count;
            discarded = replies_taken;
            orphans_before = orphans;
            host_reset_request_n = 1'b0;
            repeat (32) @(posedge core_clk);
            fork
                first_access_after_reset(cycles);
                host_reset_request_n = 1'b1;
            join
            $display("  OE_N %0d cycles after the reset ended", cycles);
            check(cycles <= 3, "own reset: access right after the reset");
            find_closing_trailer(cut_log);
            check(found, "own reset: request closed by a TRM of its number");
        end
    endtask

    // TXE_N back-pressure bursts
    reg txe_bursts = 1'b0;

    always @(posedge host_clk)
        ft.txe_hold <= txe_bursts && (($urandom % 100) < (ft.txe_hold ? 80 : 10));

    // watchdog
    initial begin
        #3_000_000;
        $display("  FAIL: watchdog at %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    integer  seed_value;
    integer  count;
    reg      ok;
    reg [67:0] packet;

    initial begin
        seed_value = SEED;
        if ($value$plusargs("seed=%d", seed_value))
            count = 0;
        count = $urandom(seed_value);
        $display("host bridge testbench, PIN_STAGES %0d, seed %0d", PIN_STAGES, seed_value);

        // Release both resets.
        #100;
        power_request_n = 1'b1;
        core_reset_request_n = 1'b1;
        host_reset_request_n = 1'b1;
        wait_host_cycles(10);
        checks_enable = 1'b1;

        // Write and read back one register.
        $display("single write and read");
        run_request(1, 100, "single write");
        run_request(1, 0, "single read");

        // Read and write many registers in one request.
        $display("request of 24 accesses");
        run_request(24, 50, "24 accesses");

        // Empty request, HDR and TRM only.
        $display("empty request");
        run_request(0, 0, "empty request");

        // Hold TXE_N high in bursts while the replies go out.
        $display("TXE_N back-pressure");
        txe_bursts = 1'b1;
        count = ft.refused_writes;
        for (index = 0; index < 4; index = index + 1)
            run_request(30, 30, "TXE_N back-pressure");
        txe_bursts = 1'b0;
        $display("  %0d writes refused and repeated", ft.refused_writes - count);
        check(ft.refused_writes > count, "TXE_N back-pressure: some writes were refused");

        // Stop the crossbar taking requests, so the bridge must stop reading.
        $display("core back-pressure");
        request_ready_percent = 0;
        count = ft.bytes_read;
        build_request(40, 50);
        send_request;
        wait_host_cycles(3000);
        $display("  %0d of %0d bytes read while the crossbar was stalled", ft.bytes_read - count, sent_count * 10);
        check(ft.bytes_read - count < sent_count * 10, "core back-pressure: reading stopped");
        request_ready_percent = 30;
        check_reply("core back-pressure");
        request_ready_percent = 100;

        // Drop a packet of a reserved type.
        $display("reserved packet type");
        count = reserved_seen;
        send_packet({4'd5, 64'h0123_4567_89AB_CDEF});
        run_request(2, 50, "after a reserved type");
        check(reserved_seen == count, "reserved packet type: never reaches the crossbar");

        // Regain alignment after a partial packet and a silence.
        $display("partial packet and resync");
        for (index = 0; index < 4; index = index + 1)
            ft.host_send(8'h10 + index);
        wait_host_cycles((1 << RESYNC_LOG2) + 20);
        run_request(3, 50, "after resync");

        // Let the host's own request reset the host side after 32 of its 40
        // bytes, as a SOFT_RESET write of bit 6 does.
        $display("host reset by its own request");
        own_reset_request(0);
        send_after_cut("after own reset", 0);
        $display("  %0d bytes of the cut request read after the reset", read_before_purge - read_start - 32);
        check(read_before_purge - read_start == 40, "own reset: rest of the cut request read before the purge");
        check(reply_head == reply_tail, "own reset: crossbar replies all taken");
        check(replies_taken - discarded - expected_count == 2 + (closing_index - cut_start - 1),
              "own reset: cut request's reply discarded");

        // Send the next request 2 us after such a reset, too soon. It must be
        // dropped whole, and the one sent by the rule answered.
        $display("request too soon after a cut");
        own_reset_request(0);
        wait_host_cycles(120);
        count = ft.bytes_read;
        build_request(2, 50);
        send_request;
        wait_host_cycles(1200);
        $display("  %0d of %0d bytes of the early request read", ft.bytes_read - count, sent_count * 10);
        check(ft.bytes_read - count == sent_count * 10 && request_log_count == closing_index + 1 &&
              orphans == orphans_before, "too soon: early request read and dropped whole");
        check(ft.flushed == host_read, "too soon: no reply to the early request");
        send_after_cut("after the early request", 2);

        // Let the rest of a longer cut request reach the FT232H in pieces,
        // 5 us apart, as USB packets can. Every piece must be dropped.
        $display("rest of a cut request in pieces");
        own_reset_request(8);
        for (index = 4; index < sent_count; index = index + 1) begin
            if (index % 2 == 0)
                wait_host_cycles(300);
            send_packet(sent[index]);
        end
        send_after_cut("after the pieces", 2);
        $display("  %0d bytes of the cut request read after the reset", read_before_purge - read_start - 32);
        check(read_before_purge - read_start == 120, "pieces: rest of the cut request read before the purge");

        // Reset the host side while the crossbar is taking a request. The
        // rest of the request still waits in the FT232H when the reset ends.
        $display("host reset in mid-request");
        request_ready_percent = 15;
        build_request(40, 50);
        cut_number = transfer_number;
        send_request;
        cut_start = log_start;
        wait (request_log_count - log_start >= 6);
        count = request_log_count;
        discarded = replies_taken;
        orphans_before = orphans;
        host_reset_pulse(20, 1'b0);
        check(pins_idle, "reset in mid-request: pins idle during reset");
        fork
            first_access_after_reset(cycles);
            host_reset_request_n = 1'b1;
        join
        $display("  OE_N %0d cycles after the reset ended", cycles);
        check(cycles <= 3, "reset in mid-request: access right after the reset");

        // Look for the closing TRM among the packets after the reset.
        find_closing_trailer(count);
        check(found, "reset in mid-request: request closed by a TRM of its number");
        request_ready_percent = 100;
        send_after_cut("after reset in mid-request", 2);
        $display("  %0d reply packets discarded", replies_taken - discarded - expected_count);
        check(reply_head == reply_tail, "reset in mid-request: crossbar replies all taken");
        check(replies_taken - discarded - expected_count == 2 + (closing_index - cut_start - 1),
              "reset in mid-request: cut request's reply discarded");

        // Reset the host side while a reply is on its way.
        $display("host reset in mid-reply");
        adopt_registers;
        reply_valid_percent = 5;
        build_request(30, 0);
        send_request;
        wait (replies_taken - discarded > 0);
        discarded = replies_taken;
        wait (replies_taken - discarded >= 8);
        host_reset_pulse(16, 1'b1);
        check(pins_idle, "reset in mid-reply: pins idle during reset");
        reply_valid_percent = 100;
        build_request(3, 50);
        send_request;
        fork
            first_access_after_reset(cycles);
            host_reset_request_n = 1'b1;
        join
        $display("  OE_N %0d cycles after the reset ended", cycles);
        check(cycles <= 3, "reset in mid-reply: access right after the reset");
        check_reply("after reset in mid-reply");
        check(reply_head == reply_tail, "reset in mid-reply: crossbar replies all taken");

        // Reset the core side while the crossbar is taking a request. The
        // request is lost, and the host sends the next one after its own
        // time-out.
        $display("core reset in mid-request");
        request_ready_percent = 15;
        build_request(40, 50);
        send_request;
        wait (request_log_count - log_start >= 6);
        count = ft.violations;
        orphans = 0;
        core_reset_request_n = 1'b0;
        repeat (20) @(posedge core_clk);
        core_reset_request_n = 1'b1;
        request_ready_percent = 100;
        receive_packet(packet, ok, 20000);
        check(!ok, "core reset in mid-request: no reply to the lost request");
        adopt_registers;
        build_request(3, 50);
        send_request;
        check_reply("after core reset");
        $display("  %0d packets of the lost request dropped outside a request", orphans);
        check(orphans > 0 && ft.violations == count, "core reset in mid-request: bus kept running");

        // Random traffic with every kind of back-pressure.
        $display("random requests");
        request_ready_percent = 60;
        reply_valid_percent = 60;
        txe_bursts = 1'b1;
        for (index = 0; index < 20; index = index + 1)
            run_request($urandom % 13, 50, "random request");
        txe_bursts = 1'b0;

        // Protocol monitors over the whole run
        $display("protocol monitors");
        check(ft.violations == 0, "FT232H protocol: no violation");
        $display("  %0d SIWU_N pulses, %0d reply TRMs seen by the host", ft.flush_pulses, host_trailers);
        check(ft.flush_pulses == host_trailers, "SIWU_N once after every reply TRM");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
