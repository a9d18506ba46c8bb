// Trace registers through the slow-control endpoint

`timescale 1ns / 1ps

module trace_register_tb;

    localparam [3:0] TYPE_DAT = 4'd0;
    localparam [3:0] TYPE_HDR = 4'd1;
    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [15:0] HUB = 16'hF000;
    localparam [15:0] MASTER = 16'h0001;

    // clocks and resets
    reg core_clk = 1'b0;
    reg sdram_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg sdram_rst_n = 1'b0;
    reg sdram_restart = 1'b0;

    always #8.333 core_clk = ~core_clk;
    always #5.0 sdram_clk = ~sdram_clk;

    // endpoint request and reply streams
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg  [67:0] request_data = 68'd0;
    wire        reply_valid;
    reg         reply_ready = 1'b1;
    wire [67:0] reply_data;
    wire        ethernet_enable;

    wire        trace_request_valid;
    wire        trace_request_ready;
    wire        trace_request_write;
    wire [3:0]  trace_request_address;
    wire [31:0] trace_request_data;
    wire        trace_reply_valid;
    wire        trace_reply_ready;
    wire [31:0] trace_reply_data;
    wire [1:0]  trace_reply_status;

    /* verilator lint_off PINCONNECTEMPTY */
    sc_endpoint #(
        .TRACE_REGISTERS (1)
    ) registers (
        .clk                            (core_clk),
        .rst_n                          (core_rst_n),
        .hard_rst_n                     (core_rst_n),
        .request_valid                  (request_valid),
        .request_ready                  (request_ready),
        .request_data                   (request_data),
        .reply_valid                    (reply_valid),
        .reply_ready                    (reply_ready),
        .reply_data                     (reply_data),
        .port_up                        (13'd0),
        .port_lock                      (13'd0),
        .active_trigger                 (12'd0),
        .active_readout                 (12'd0),
        .active_slow_control            (12'd0),
        .slow_control_idle              (1'b1),
        .trigger_discard_increment      (4'd0),
        .trigger_timeout_event          (1'b0),
        .trigger_overlap_event          (1'b0),
        .trigger_lost_event             (1'b0),
        .slow_control_discard_increment (4'd0),
        .slow_control_timeout_event     (1'b0),
        .slow_control_overflow_event    (1'b0),
        .readout_timeout_event          (1'b0),
        .late_event                     (1'b0),
        .hub_address                    (),
        .hub_group                      (),
        .port_enable                    (),
        .trigger_timeout_us             (),
        .readout_timeout_us             (),
        .slow_control_timeout_us        (),
        .source_mac                     (),
        .source_ip                      (),
        .source_udp_port                (),
        .dest_mac                       (),
        .dest_ip                        (),
        .dest_udp_port                  (),
        .ethernet_enable                (ethernet_enable),
        .trace_request_valid            (trace_request_valid),
        .trace_request_ready            (trace_request_ready),
        .trace_request_write            (trace_request_write),
        .trace_request_address          (trace_request_address),
        .trace_request_data             (trace_request_data),
        .trace_reply_valid              (trace_reply_valid),
        .trace_reply_ready              (trace_reply_ready),
        .trace_reply_data               (trace_reply_data),
        .trace_reply_status             (trace_reply_status),
        .soft_reset                     ()
    );

    // trace writer with no records arriving, and the SDRAM behind I/O registers
    wire        cke, cs_n, ras_n, cas_n, we_n, dq_enable;
    wire [1:0]  ba;
    wire [12:0] a;
    wire [3:0]  dqm;
    wire [31:0] dq_out;
    wire [31:0] dq_in;

    trace_capture trace (
        .sdram_clk                (sdram_clk),
        .sdram_rst_n              (sdram_rst_n),
        .left_valid               (1'b0),
        .left_ready               (),
        .left_data                (142'd0),
        .right_valid              (1'b0),
        .right_ready              (),
        .right_data               (142'd0),
        .settings_enable          (),
        .settings_selectors       (),
        .settings_trigger_any     (),
        .settings_trigger_number  (),
        .core_clk                 (core_clk),
        .core_rst_n               (core_rst_n),
        .register_request_valid   (trace_request_valid),
        .register_request_ready   (trace_request_ready),
        .register_request_write   (trace_request_write),
        .register_request_address (trace_request_address),
        .register_request_data    (trace_request_data),
        .register_reply_valid     (trace_reply_valid),
        .register_reply_ready     (trace_reply_ready),
        .register_reply_data      (trace_reply_data),
        .register_reply_status    (trace_reply_status),
        .sdram_cke                (cke),
        .sdram_cs_n               (cs_n),
        .sdram_ras_n              (ras_n),
        .sdram_cas_n              (cas_n),
        .sdram_we_n               (we_n),
        .sdram_ba                 (ba),
        .sdram_a                  (a),
        .sdram_dqm                (dqm),
        .sdram_dq_out             (dq_out),
        .sdram_dq_enable          (dq_enable),
        .sdram_dq_in              (dq_in)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    trace_memory_side #(.NAME("register-model")) memory (
        .clk (sdram_clk), .rst_n (sdram_rst_n), .restart (sdram_restart),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .a (a), .dqm (dqm), .dq_out (dq_out), .dq_enable (dq_enable), .dq_in (dq_in)
    );

    // count the accesses that reach the trace unit
    integer trace_accesses = 0;

    always @(posedge core_clk)
        if (trace_request_valid && trace_request_ready)
            trace_accesses = trace_accesses + 1;

    // Reply packets, with random back-pressure while the bench asks for it
    reg   [67:0] replies [0:63];
    integer      reply_count = 0;
    reg          pressure = 1'b0;
    integer      seed = 7;

    always @(posedge core_clk) begin
        if (reply_valid && reply_ready) begin
            replies[reply_count] = reply_data;
            reply_count = reply_count + 1;
        end
        reply_ready <= pressure ? ($random(seed) % 3 != 0) : 1'b1;
    end

    // results
    integer passed = 0;
    integer failed = 0;

    task check;
        input        condition;
        input [8*96-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS  %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s", name);
            end
        end
    endtask

    // one request: HDR, DATs from the access list, TRM
    reg [7:0]  access_command [0:15];
    reg [15:0] access_register [0:15];
    reg [31:0] access_data [0:15];
    integer    access_count;

    task send;
        input [67:0] packet;
        begin
            @(negedge core_clk);
            request_valid = 1'b1;
            request_data = packet;
            @(posedge core_clk);
            while (!request_ready) @(posedge core_clk);
            @(negedge core_clk);
            request_valid = 1'b0;
        end
    endtask

    task transfer;
        input [15:0] target;
        input [15:0] number;
        integer index;
        integer wait_cycles;
        begin
            reply_count = 0;
            send({TYPE_HDR, MASTER, target, access_count[15:0], number});
            for (index = 0; index < access_count; index = index + 1)
                send({TYPE_DAT, access_command[index], 8'h00, access_register[index], access_data[index]});
            send({TYPE_TRM, MASTER, number, 32'd0});
            wait_cycles = 0;
            while ((reply_count == 0 || replies[reply_count - 1][67:64] != TYPE_TRM) && wait_cycles < 40000) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles >= 40000)
                $display("      no reply TRM within 40000 cycles");
        end
    endtask

    // reply checks
    function [15:0] reply_checksum;
        input integer count;
        integer index;
        reg [15:0] sum;
        begin
            sum = 16'd0;
            for (index = 1; index <= count; index = index + 1)
                sum = sum + replies[index][63:48] + replies[index][47:32] + replies[index][31:16] + replies[index][15:0];
            reply_checksum = sum;
        end
    endfunction

    function reply_shape_ok;
        input integer dats;
        input [15:0] number;
        integer index;
        reg ok;
        begin
            ok = (reply_count == dats + 2) && replies[0][67:64] == TYPE_HDR &&
                 replies[dats + 1][67:64] == TYPE_TRM && replies[dats + 1][47:32] == number &&
                 replies[dats + 1][15:0] == reply_checksum(dats);
            for (index = 1; index <= dats; index = index + 1)
                ok = ok && replies[index][67:64] == TYPE_DAT && replies[index][63:48] == HUB &&
                     replies[index][47:32] == access_register[index - 1];
            reply_shape_ok = ok;
        end
    endfunction

    function [31:0] dat;
        input integer index;
        dat = replies[index + 1][31:0];
    endfunction

    function [15:0] trm_status;
        input integer dats;
        trm_status = replies[dats + 1][31:16];
    endfunction

    task access;
        input integer index;
        input [7:0]  command;
        input [15:0] register;
        input [31:0] data;
        begin
            access_command[index] = command;
            access_register[index] = register;
            access_data[index] = data;
            access_count = index + 1;
        end
    endtask

    // record contents placed in the part, word address {row, bank, column}
    task place_record;
        input integer record;
        input [127:0] words;
        integer word;
        begin
            word = record * 4;
            {memory.part.memory[word], memory.part.memory[word + 1],
             memory.part.memory[word + 2], memory.part.memory[word + 3]} = words;
            memory.part.known[word] = 1'b1;
            memory.part.known[word + 1] = 1'b1;
            memory.part.known[word + 2] = 1'b1;
            memory.part.known[word + 3] = 1'b1;
        end
    endtask

    integer accesses_before;
    integer polls;
    reg [31:0] value;

    initial begin
        $display("trace_register_tb: trace registers and ETHERNET_CONTROL through sc_endpoint");
        #100;
        core_rst_n = 1'b1;
        sdram_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);

        // Ethernet enable, local register
        $display("case ETHERNET_CONTROL");
        access(0, 8'h01, 16'h0048, 32'd0);
        access(1, 8'h02, 16'h0048, 32'hFFFF_FFFF);
        access(2, 8'h01, 16'h0048, 32'd0);
        transfer(HUB, 16'h0010);
        check(reply_shape_ok(3, 16'h0010), "ETHERNET_CONTROL reply shape and checksum");
        check(dat(0) == 32'd0 && dat(2) == 32'd1 && ethernet_enable, "ETHERNET_CONTROL resets to 0, bit 0 sets the enable");
        access(0, 8'h02, 16'h0048, 32'd0);
        transfer(HUB, 16'h0011);
        check(!ethernet_enable && trm_status(1) == 16'd0, "ETHERNET_CONTROL cleared");

        // settings register through the trace port
        $display("case TRACE_READ_ADDRESS write and read");
        accesses_before = trace_accesses;
        access(0, 8'h02, 16'h0106, 32'h0000_0005);
        access(1, 8'h01, 16'h0106, 32'd0);
        access(2, 8'h01, 16'h0000, 32'd0);
        transfer(HUB, 16'h0020);
        check(reply_shape_ok(3, 16'h0020), "trace reply shape, order and checksum");
        check(dat(0) == 32'd5 && dat(1) == 32'd5 && dat(2) == 32'h0001_0100, "TRACE_READ_ADDRESS holds 5, HUB_ID after it");
        check(trace_accesses - accesses_before == 2, "two accesses reached the trace unit");

        // wait for the SDRAM
        $display("case TRACE_STATUS until the SDRAM is initialized");
        polls = 0;
        value = 32'd0;
        while (!value[8] && polls < 200) begin
            access(0, 8'h01, 16'h0104, 32'd0);
            transfer(HUB, 16'h0030);
            value = dat(0);
            polls = polls + 1;
            repeat (100) @(posedge core_clk);
        end
        check(value[8] && value[2:0] == 3'd0, "TRACE_STATUS shows the SDRAM initialized and the capture stopped");

        // record readback under back-pressure
        $display("case record readback");
        place_record(5, 128'h0000_1234_0500_1001_CAFE_F00D_0123_4567);
        place_record(6, 128'h0000_1235_0600_2001_89AB_CDEF_7654_3210);
        pressure = 1'b1;
        access(0, 8'h01, 16'h0107, 32'd0);
        access(1, 8'h01, 16'h0108, 32'd0);
        access(2, 8'h01, 16'h0109, 32'd0);
        access(3, 8'h01, 16'h010A, 32'd0);
        access(4, 8'h01, 16'h0107, 32'd0);
        access(5, 8'h01, 16'h010A, 32'd0);
        access(6, 8'h01, 16'h0106, 32'd0);
        transfer(HUB, 16'h0040);
        pressure = 1'b0;
        check(reply_shape_ok(7, 16'h0040), "readback reply shape and checksum");
        check({dat(0), dat(1), dat(2), dat(3)} == 128'h0000_1234_0500_1001_CAFE_F00D_0123_4567,
              "record 5 read whole");
        check(dat(4) == 32'h0000_1235 && dat(5) == 32'h7654_3210 && dat(6) == 32'd7,
              "word 3 advances the index, record 6 follows");

        // status bits of the trace unit and of the endpoint
        $display("case refused accesses");
        access(0, 8'h02, 16'h0104, 32'h0000_00FF);
        access(1, 8'h01, 16'h010F, 32'd0);
        accesses_before = trace_accesses;
        transfer(HUB, 16'h0050);
        check(reply_shape_ok(2, 16'h0050), "refused accesses answered in place");
        check(trm_status(2) == 16'h0005 && dat(0) == 32'h0000_00FF && dat(1) == 32'd0,
              "read-only trace register gives bit 2, 0x010F gives bit 0");
        check(trace_accesses - accesses_before == 1, "0x010F is not forwarded");

        // a request for another node never reaches the trace unit
        $display("case request for another node");
        accesses_before = trace_accesses;
        access(0, 8'h02, 16'h0106, 32'd9);
        transfer(16'h1234, 16'h0060);
        check(reply_count == 2 && replies[1][67:64] == TYPE_TRM, "empty reply");
        check(trace_accesses == accesses_before, "no trace access");

        // SDRAM domain reset under a readback
        $display("case SDRAM reset under a readback");
        access(0, 8'h01, 16'h0107, 32'd0);
        access(1, 8'h01, 16'h0104, 32'd0);
        fork
            transfer(HUB, 16'h0070);
            begin
                @(posedge core_clk);
                while (!(trace_request_valid && trace_request_ready)) @(posedge core_clk);
                #1;
                sdram_rst_n = 1'b0;
                sdram_restart = 1'b1;
                repeat (40) @(posedge sdram_clk);
                sdram_restart = 1'b0;
                sdram_rst_n = 1'b1;
            end
        join
        check(reply_shape_ok(2, 16'h0070), "reply complete across the reset");
        value = dat(1);
        check(dat(0) == 32'd0 && trm_status(2) == 16'd0 && value[8] == 1'b0,
              "cut readback answered with zero, next access sees the SDRAM uninitialized");

        check(memory.part.errors == 0, "no SDRAM command timing error");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
