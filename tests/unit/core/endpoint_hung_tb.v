// Hung-port registers testbench

`timescale 1ps / 1ps

module endpoint_hung_tb;

    localparam [3:0] DAT = 4'd0;
    localparam [3:0] HDR = 4'd1;
    localparam [3:0] TRM = 4'd2;

    localparam [15:0] HUB    = 16'hF000;
    localparam [15:0] MASTER = 16'h0100;

    localparam [7:0] READ  = 8'h01;
    localparam [7:0] WRITE = 8'h02;

    localparam [15:0] HUNG_PORTS    = 16'h0009;
    localparam [15:0] HUNG_DROPS    = 16'h0029;
    localparam [15:0] COUNTER_CLEAR = 16'h002F;
    localparam [15:0] FIRST_COUNTER = 16'h0020;

    localparam STATUS_READ_ONLY = 2;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8333 clk = ~clk;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Request and reply streams
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg  [67:0] request_data = 68'd0;
    wire        reply_valid;
    reg         reply_ready = 1'b1;
    wire [67:0] reply_data;

    // Status and counter events
    reg  [12:0] hung_ports = 13'd0;
    reg         hung_drop_event = 1'b0;
    reg  [3:0]  trigger_discard_increment = 4'd0;
    reg         trigger_timeout_event = 1'b0;
    reg         trigger_overlap_event = 1'b0;
    reg         trigger_lost_event = 1'b0;
    reg  [3:0]  slow_control_discard_increment = 4'd0;
    reg         slow_control_timeout_event = 1'b0;
    reg         slow_control_overflow_event = 1'b0;
    reg         readout_timeout_event = 1'b0;
    reg         late_event = 1'b0;

    wire [15:0] hub_address;
    wire [7:0]  hub_group;
    wire [12:0] port_enable;
    wire [15:0] trigger_timeout_us;
    wire [15:0] readout_timeout_us;
    wire [15:0] slow_control_timeout_us;
    wire [47:0] source_mac;
    wire [31:0] source_ip;
    wire [15:0] source_udp_port;
    wire [47:0] dest_mac;
    wire [31:0] dest_ip;
    wire [15:0] dest_udp_port;
    wire        ethernet_enable;
    wire        trace_request_valid;
    wire        trace_request_write;
    wire [3:0]  trace_request_address;
    wire [31:0] trace_request_data;
    wire        trace_reply_ready;
    wire [6:0]  soft_reset;

    sc_endpoint endpoint (
        .clk (clk), .rst_n (rst_n), .hard_rst_n (rst_n),
        .request_valid (request_valid), .request_ready (request_ready), .request_data (request_data),
        .reply_valid (reply_valid), .reply_ready (reply_ready), .reply_data (reply_data),
        .port_up (13'h1FFF), .port_lock (13'h1FFF),
        .active_trigger (12'h000), .active_readout (12'h000), .active_slow_control (12'h000),
        .slow_control_idle (1'b1), .hung_ports (hung_ports),
        .trigger_discard_increment (trigger_discard_increment),
        .trigger_timeout_event (trigger_timeout_event), .trigger_overlap_event (trigger_overlap_event),
        .trigger_lost_event (trigger_lost_event),
        .slow_control_discard_increment (slow_control_discard_increment),
        .slow_control_timeout_event (slow_control_timeout_event),
        .slow_control_overflow_event (slow_control_overflow_event),
        .readout_timeout_event (readout_timeout_event), .late_event (late_event),
        .hung_drop_event (hung_drop_event),
        .hub_address (hub_address), .hub_group (hub_group), .port_enable (port_enable),
        .trigger_timeout_us (trigger_timeout_us), .readout_timeout_us (readout_timeout_us),
        .slow_control_timeout_us (slow_control_timeout_us),
        .source_mac (source_mac), .source_ip (source_ip), .source_udp_port (source_udp_port),
        .dest_mac (dest_mac), .dest_ip (dest_ip), .dest_udp_port (dest_udp_port),
        .ethernet_enable (ethernet_enable),
        .trace_request_valid (trace_request_valid), .trace_request_write (trace_request_write),
        .trace_request_address (trace_request_address), .trace_request_data (trace_request_data),
        .trace_reply_ready (trace_reply_ready), .trace_request_ready (1'b0),
        .trace_reply_valid (1'b0), .trace_reply_data (32'd0), .trace_reply_status (2'b00),
        .soft_reset (soft_reset)
    );

    // Results
    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;

    task automatic error(input [8*100-1:0] text);
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 12) $display("  ERROR at cycle %0d: %0s", cycle, text);
        end
    endtask

    task automatic check_value(input [63:0] seen, input [63:0] expected, input [8*60-1:0] text);
        if (seen !== expected) begin
            error(text);
            if (case_errors <= 12) $display("    seen %h, expected %h", seen, expected);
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

    // Send one packet on the request stream
    task automatic send(input [3:0] kind, input [63:0] payload);
        integer waited;
        begin
            request_valid <= 1'b1;
            request_data  <= {kind, payload};
            waited = 0;
            @(negedge clk);
            while (!request_ready && waited < 1000) begin
                waited = waited + 1;
                @(negedge clk);
            end
            if (!request_ready) error("request stream stalled");
            @(posedge clk);
            request_valid <= 1'b0;
        end
    endtask

    // Reply log, filled from the reply stream
    reg [67:0] reply_log [0:15];
    integer    reply_count = 0;
    always @(posedge clk)
        if (reply_valid && reply_ready) begin
            if (reply_count < 16) reply_log[reply_count] <= reply_data;
            reply_count <= reply_count + 1;
        end

    // One register access in its own request, checked for its reply framing
    reg [15:0] transfer_number = 16'h3000;

    task automatic access(input [7:0] command, input [15:0] address, input [31:0] data,
                          output [31:0] value, output [15:0] status);
        integer waited;
        begin
            transfer_number = transfer_number + 1;
            reply_count = 0;
            send(HDR, {MASTER, HUB, 16'd1, transfer_number});
            send(DAT, {command, 8'h00, address, data});
            send(TRM, {MASTER, transfer_number, 16'h0000, 16'h0000});
            waited = 0;
            while (reply_count < 3 && waited < 1000) begin
                waited = waited + 1;
                @(posedge clk);
            end
            value  = 32'hDEADBEEF;
            status = 16'hFFFF;
            if (reply_count != 3) error("reply is not exactly HDR, one DAT and TRM");
            else begin
                check_value(reply_log[0][67:64], HDR, "reply packet 1 is not HDR");
                check_value(reply_log[1][67:64], DAT, "reply packet 2 is not DAT");
                check_value(reply_log[2][67:64], TRM, "reply packet 3 is not TRM");
                check_value(reply_log[1][63:48], HUB, "reply DAT not tagged with the hub address");
                check_value(reply_log[1][47:32], address, "reply DAT register address");
                value  = reply_log[1][31:0];
                status = reply_log[2][31:16];
            end
        end
    endtask

    task automatic read_expect(input [15:0] address, input [31:0] expected, input [8*40-1:0] name);
        reg [31:0] value;
        reg [15:0] status;
        begin
            access(READ, address, 32'd0, value, status);
            if (value !== expected || status !== 16'h0000) begin
                error("register read");
                $display("    %0s (0x%h) read %h status %h, expected %h status 0000",
                         name, address, value, status, expected);
            end
        end
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data, input [15:0] expected_status);
        reg [31:0] value;
        reg [15:0] status;
        begin
            access(WRITE, address, data, value, status);
            check_value(value, data, "write reply does not carry the data written");
            check_value(status, expected_status, "write reply status");
        end
    endtask

    // Pulse a counter event, then leave it low for one cycle
    task automatic drop_events(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                hung_drop_event <= 1'b1;
                @(posedge clk);
                hung_drop_event <= 1'b0;
                @(posedge clk);
            end
        end
    endtask

    task automatic every_counter_event;
        begin
            trigger_discard_increment      <= 4'd1;
            trigger_timeout_event          <= 1'b1;
            trigger_overlap_event          <= 1'b1;
            trigger_lost_event             <= 1'b1;
            slow_control_discard_increment <= 4'd1;
            slow_control_timeout_event     <= 1'b1;
            slow_control_overflow_event    <= 1'b1;
            readout_timeout_event          <= 1'b1;
            late_event                     <= 1'b1;
            hung_drop_event                <= 1'b1;
            @(posedge clk);
            trigger_discard_increment      <= 4'd0;
            trigger_timeout_event          <= 1'b0;
            trigger_overlap_event          <= 1'b0;
            trigger_lost_event             <= 1'b0;
            slow_control_discard_increment <= 4'd0;
            slow_control_timeout_event     <= 1'b0;
            slow_control_overflow_event    <= 1'b0;
            readout_timeout_event          <= 1'b0;
            late_event                     <= 1'b0;
            hung_drop_event                <= 1'b0;
            @(posedge clk);
        end
    endtask

    integer address;

    initial begin
        $display("endpoint_hung_tb: HUNG_PORTS, HUNG_DROPS and COUNTER_CLEAR through sc_endpoint");
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Check the reset values
        $display("case reset_values");
        read_expect(HUNG_PORTS, 32'h0000_0000, "HUNG_PORTS");
        read_expect(HUNG_DROPS, 32'h0000_0000, "HUNG_DROPS");
        finish_case("reset_values");

        // Drop ports 5 and 9 at one broadcast, as the crossbar reports it
        $display("case drop_two_ports");
        hung_ports <= 13'h0220;
        drop_events(1);
        repeat (2) @(posedge clk);
        read_expect(HUNG_PORTS, 32'h0000_0220, "HUNG_PORTS after a drop of ports 5 and 9");
        read_expect(HUNG_DROPS, 32'h0000_0001, "HUNG_DROPS after one drop event");
        finish_case("drop_two_ports");

        // Count each event once, back to back as well
        $display("case count_every_event");
        hung_ports <= 13'h0221;
        hung_drop_event <= 1'b1;
        repeat (2) @(posedge clk);
        hung_drop_event <= 1'b0;
        drop_events(3);
        repeat (2) @(posedge clk);
        read_expect(HUNG_DROPS, 32'h0000_0006, "HUNG_DROPS after six events");
        read_expect(HUNG_PORTS, 32'h0000_0221, "HUNG_PORTS with uplink bit 0 set");
        finish_case("count_every_event");

        // Show every port, with bits 31:13 zero
        $display("case all_ports_hung");
        hung_ports <= 13'h1FFF;
        repeat (2) @(posedge clk);
        read_expect(HUNG_PORTS, 32'h0000_1FFF, "HUNG_PORTS with every bit set");
        hung_ports <= 13'h1000;
        repeat (2) @(posedge clk);
        read_expect(HUNG_PORTS, 32'h0000_1000, "HUNG_PORTS with port 12 only");
        finish_case("all_ports_hung");

        // Follow the crossbar's level down to zero
        $display("case hung_ports_falls");
        hung_ports <= 13'h0000;
        repeat (2) @(posedge clk);
        read_expect(HUNG_PORTS, 32'h0000_0000, "HUNG_PORTS after every port rejoined");
        read_expect(HUNG_DROPS, 32'h0000_0006, "HUNG_DROPS kept after the rejoin");
        finish_case("hung_ports_falls");

        // Refuse writes to both read-only registers
        $display("case read_only");
        hung_ports <= 13'h0040;
        repeat (2) @(posedge clk);
        write_register(HUNG_PORTS, 32'h0000_1FFF, 16'h0001 << STATUS_READ_ONLY);
        write_register(HUNG_DROPS, 32'h0000_0000, 16'h0001 << STATUS_READ_ONLY);
        read_expect(HUNG_PORTS, 32'h0000_0040, "HUNG_PORTS after a write");
        read_expect(HUNG_DROPS, 32'h0000_0006, "HUNG_DROPS after a write");
        finish_case("read_only");

        // Stop at 0xFFFF
        $display("case saturation, %0d more events", 65535 - 6);
        drop_events(65535 - 6 - 1);
        repeat (2) @(posedge clk);
        read_expect(HUNG_DROPS, 32'h0000_FFFE, "HUNG_DROPS one below the limit");
        drop_events(1);
        repeat (2) @(posedge clk);
        read_expect(HUNG_DROPS, 32'h0000_FFFF, "HUNG_DROPS at the limit");
        drop_events(5);
        repeat (2) @(posedge clk);
        read_expect(HUNG_DROPS, 32'h0000_FFFF, "HUNG_DROPS past the limit");
        finish_case("saturation");

        // Clear every counter with one write
        $display("case counter_clear");
        every_counter_event;
        every_counter_event;
        repeat (2) @(posedge clk);
        for (address = FIRST_COUNTER; address < HUNG_DROPS; address = address + 1)
            read_expect(address[15:0], 32'h0000_0002, "counter before the clear");
        read_expect(HUNG_DROPS, 32'h0000_FFFF, "HUNG_DROPS before the clear");
        write_register(COUNTER_CLEAR, 32'h0000_0000, 16'h0000);
        for (address = FIRST_COUNTER; address <= HUNG_DROPS; address = address + 1)
            read_expect(address[15:0], 32'h0000_0000, "counter after the clear");
        read_expect(HUNG_PORTS, 32'h0000_0040, "HUNG_PORTS is no counter and stays");
        finish_case("counter_clear");

        // Count again after the clear
        $display("case count_after_clear");
        drop_events(1);
        repeat (2) @(posedge clk);
        read_expect(HUNG_DROPS, 32'h0000_0001, "HUNG_DROPS after the clear and one event");
        write_register(COUNTER_CLEAR, 32'hFFFF_FFFF, 16'h0000);
        read_expect(HUNG_DROPS, 32'h0000_0000, "HUNG_DROPS after a second clear");
        finish_case("count_after_clear");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20_000_000_000;
        $display("endpoint_hung_tb: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
