// Broadcast fan-out testbench

`timescale 1ns/1ps

module xbar_fanout_tb;

    localparam PORTS = 13;
    localparam WIDTH = 68;
    localparam DEPTH = 4096;
    localparam PACKETS = 3000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8 clk = !clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer seed = 7;

    // Inputs of both fan-outs
    reg              in_valid = 1'b0;
    reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
    reg  [PORTS-1:0] in_ports = {PORTS{1'b0}};
    reg  [PORTS-1:0] port_live = {PORTS{1'b0}};

    // Trigger fan-out (WAIT_ALL 0) and request fan-out (WAIT_ALL 1)
    wire             trigger_in_ready;
    wire [PORTS-1:0] trigger_valid;
    reg  [PORTS-1:0] trigger_ready = {PORTS{1'b1}};
    wire [PORTS*WIDTH-1:0] trigger_data;
    wire [PORTS-1:0] trigger_overflow;
    reg              trigger_select = 1'b0;

    wire             request_in_ready;
    wire [PORTS-1:0] request_valid;
    reg  [PORTS-1:0] request_ready = {PORTS{1'b1}};
    wire [PORTS*WIDTH-1:0] request_data;
    wire [PORTS-1:0] request_overflow;

    xbar_fanout #(.PORTS(PORTS), .WIDTH(WIDTH), .WAIT_ALL(0)) trigger_fanout (
        .clk(clk), .rst_n(rst_n),
        .in_valid(in_valid && trigger_select), .in_ready(trigger_in_ready), .in_data(in_data),
        .in_ports(in_ports), .port_live(port_live),
        .out_valid(trigger_valid), .out_ready(trigger_ready), .out_data(trigger_data),
        .port_overflow(trigger_overflow)
    );

    xbar_fanout #(.PORTS(PORTS), .WIDTH(WIDTH), .WAIT_ALL(1)) request_fanout (
        .clk(clk), .rst_n(rst_n),
        .in_valid(in_valid && !trigger_select), .in_ready(request_in_ready), .in_data(in_data),
        .in_ports(in_ports), .port_live(port_live),
        .out_valid(request_valid), .out_ready(request_ready), .out_data(request_data),
        .port_overflow(request_overflow)
    );

    // Port ends: a register that is empty when ready and busy for one cycle after a take
    reg  [PORTS-1:0] trigger_allow = {PORTS{1'b1}};
    reg  [PORTS-1:0] request_allow = {PORTS{1'b1}};
    reg  [PORTS-1:0] request_slow = {PORTS{1'b0}};
    reg              request_random = 1'b0;
    wire [PORTS-1:0] trigger_take = trigger_valid & trigger_ready;
    wire [PORTS-1:0] request_take = request_valid & request_ready;
    integer p;

    always @(posedge clk) begin
        for (p = 0; p < PORTS; p = p + 1) begin
            trigger_ready[p] <= !trigger_take[p] && trigger_allow[p];
            request_ready[p] <= !request_take[p] && request_allow[p] &&
                                (request_slow[p] ? ($unsigned($random(seed)) % 10 == 0) :
                                 !request_random || ($unsigned($random(seed)) % 4 != 0));
        end
    end

    // Record every packet a port takes
    reg [WIDTH-1:0] trigger_seen [0:PORTS*64-1];
    integer         trigger_count [0:PORTS-1];
    integer         trigger_overflows [0:PORTS-1];
    integer         trigger_loaded;

    reg [WIDTH-1:0] expected [0:PORTS*DEPTH-1];
    integer         expected_tail [0:PORTS-1];
    integer         request_index [0:PORTS-1];
    integer         request_count [0:PORTS-1];
    integer         request_loaded;
    integer         request_mismatches;
    integer         request_overflows;
    integer         stalled_cycles;

    always @(posedge clk) begin
        for (p = 0; p < PORTS; p = p + 1) begin
            if (trigger_take[p]) begin
                trigger_seen[p*64 + trigger_count[p] % 64] = trigger_data[p*WIDTH +: WIDTH];
                trigger_count[p] = trigger_count[p] + 1;
            end
            if (trigger_overflow[p])
                trigger_overflows[p] = trigger_overflows[p] + 1;
            if (request_take[p]) begin
                if (request_index[p] >= expected_tail[p] ||
                    request_data[p*WIDTH +: WIDTH] !== expected[p*DEPTH + request_index[p]]) begin
                    if (request_mismatches < 5)
                        $display("  ERROR at cycle %0d: port %0d took %017h as packet %0d", cycle, p,
                                 request_data[p*WIDTH +: WIDTH], request_index[p]);
                    request_mismatches = request_mismatches + 1;
                end
                request_index[p] = request_index[p] + 1;
                request_count[p] = request_count[p] + 1;
            end
            // Forget what a port that left had not taken
            if (!port_live[p])
                request_index[p] = expected_tail[p];
        end
        if (|request_overflow)
            request_overflows = request_overflows + 1;
        if (in_valid && trigger_select)
            trigger_loaded = trigger_loaded + 1;
        if (in_valid && !trigger_select && !request_in_ready)
            stalled_cycles = stalled_cycles + 1;
        if (in_valid && !trigger_select && request_in_ready) begin
            request_loaded = request_loaded + 1;
            for (p = 0; p < PORTS; p = p + 1)
                if (in_ports[p] && port_live[p]) begin
                    expected[p*DEPTH + expected_tail[p]] = in_data;
                    expected_tail[p] = expected_tail[p] + 1;
                end
        end
    end

    task clear_counts;
        begin
            for (p = 0; p < PORTS; p = p + 1) begin
                trigger_count[p] = 0;
                trigger_overflows[p] = 0;
                request_count[p] = 0;
                request_index[p] = 0;
                expected_tail[p] = 0;
            end
            trigger_loaded = 0;
            request_loaded = 0;
            request_mismatches = 0;
            request_overflows = 0;
            stalled_cycles = 0;
        end
    endtask

    task error;
        input [8*80-1:0] text;
        begin
            $display("  ERROR at cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    task check_value;
        input integer seen;
        input integer wanted;
        input [8*80-1:0] text;
        begin
            if (seen != wanted) begin
                $display("  ERROR at cycle %0d: %0s, seen %0d, expected %0d", cycle, text, seen, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task finish_case;
        input [8*80-1:0] text;
        begin
            if (errors == 0) begin
                $display("PASS %0s", text);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s (%0d errors)", text, errors);
                failed = failed + 1;
            end
            errors = 0;
        end
    endtask

    task cycles;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) @(posedge clk);
        end
    endtask

    // Offer one trigger for one cycle, as the trigger channel never waits
    task send_trigger;
        input [WIDTH-1:0] data;
        begin
            @(negedge clk);
            trigger_select = 1'b1;
            in_valid = 1'b1;
            in_data = data;
            @(negedge clk);
            in_valid = 1'b0;
            trigger_select = 1'b0;
        end
    endtask

    // Offer request packets back to back, each until the fan-out takes it
    reg request_driving = 1'b0;

    task send_request;
        input [WIDTH-1:0] data;
        input [PORTS-1:0] ports;
        begin
            if (!request_driving) @(negedge clk);
            request_driving = 1'b1;
            trigger_select = 1'b0;
            in_valid = 1'b1;
            in_data = data;
            in_ports = ports;
            while (!request_in_ready) @(negedge clk);
            @(negedge clk);
        end
    endtask

    task end_requests;
        begin
            in_valid = 1'b0;
            request_driving = 1'b0;
        end
    endtask

    function [WIDTH-1:0] seen_trigger;
        input integer port;
        input integer index;
        begin
            seen_trigger = trigger_seen[port*64 + index % 64];
        end
    endfunction

    integer i;
    integer start;
    reg [PORTS-1:0] ports;

    initial begin
        clear_counts;
        cycles(3);
        rst_n = 1'b1;
        port_live = 13'h1FFE;
        in_ports = 13'h1FFE;
        cycles(3);

        // Trigger to free ports
        $display("case trigger to twelve free ports");
        clear_counts;
        send_trigger(68'h1_0000_0000_0000_0101);
        if (trigger_valid != 13'h1FFE) error("trigger not shown at every port in the cycle after it was taken");
        cycles(4);
        for (p = 1; p < PORTS; p = p + 1) begin
            check_value(trigger_count[p], 1, "triggers taken by a port");
            if (seen_trigger(p, 0) !== 68'h1_0000_0000_0000_0101) error("wrong trigger at a port");
        end
        check_value(trigger_count[0], 0, "triggers taken at port 0, which is not live");
        check_value(trigger_overflows[5], 0, "overflow of a free port");
        finish_case("trigger shown at every live port one cycle after it is taken");

        // Port 5 takes neither of two triggers, port 7 takes the first as the second arrives
        $display("case port 5 does not take a trigger before the next one arrives");
        clear_counts;
        @(negedge clk);
        trigger_allow[5] = 1'b0;
        trigger_allow[7] = 1'b0;
        send_trigger(68'h1_0000_0000_0000_0102);
        cycles(10);
        @(negedge clk);
        trigger_allow[7] = 1'b1;
        send_trigger(68'h1_0000_0000_0000_0103);
        cycles(3);
        check_value(trigger_overflows[5], 1, "overflow reports of port 5");
        check_value(trigger_overflows[7], 0, "overflow reports of port 7, which took the first trigger in time");
        for (p = 1; p < PORTS; p = p + 1) begin
            if (p != 5) begin
                check_value(trigger_count[p], 2, "triggers taken by a port that keeps up");
                if (seen_trigger(p, 0) !== 68'h1_0000_0000_0000_0102 || seen_trigger(p, 1) !== 68'h1_0000_0000_0000_0103)
                    error("port that keeps up did not get both triggers in order");
            end
        end
        if (trigger_overflows[1] + trigger_overflows[2] + trigger_overflows[12] != 0)
            error("overflow reported for a port that keeps up");
        check_value(trigger_count[5], 0, "triggers taken by port 5 while it is stalled");
        if (!trigger_valid[5]) error("port 5 no longer offered the newer trigger");
        @(negedge clk);
        trigger_allow[5] = 1'b1;
        cycles(4);
        check_value(trigger_count[5], 1, "triggers taken by port 5 after it resumes");
        if (seen_trigger(5, 0) !== 68'h1_0000_0000_0000_0103) error("port 5 did not get the newer trigger");
        check_value(trigger_overflows[5], 1, "overflow reports of port 5 after it resumes");
        finish_case("a port that misses a trigger loses the older one and is reported once");

        // Port 9 leaves with a trigger pending
        $display("case port 9 leaves with a trigger pending");
        clear_counts;
        @(negedge clk);
        trigger_allow[9] = 1'b0;
        send_trigger(68'h1_0000_0000_0000_0104);
        cycles(4);
        @(negedge clk);
        port_live[9] = 1'b0;
        @(negedge clk);
        if (trigger_valid[9]) error("trigger still offered to a port that left");
        send_trigger(68'h1_0000_0000_0000_0105);
        cycles(3);
        check_value(trigger_overflows[9], 0, "overflow reports of a port that left");
        if (trigger_valid[9]) error("trigger offered to a port that is not live");
        @(negedge clk);
        trigger_allow[9] = 1'b1;
        port_live[9] = 1'b1;
        cycles(3);
        check_value(trigger_count[9], 0, "triggers taken by port 9 while it was out");
        send_trigger(68'h1_0000_0000_0000_0106);
        cycles(3);
        check_value(trigger_count[9], 1, "triggers taken by port 9 after it rejoined");
        finish_case("a port that leaves drops its trigger and is not reported");

        // Port 10 leaves in the cycle of the next trigger's broadcast
        $display("case port 10 leaves as the next trigger is broadcast");
        clear_counts;
        @(negedge clk);
        trigger_allow[10] = 1'b0;
        send_trigger(68'h1_0000_0000_0000_0107);
        cycles(4);
        @(negedge clk);
        port_live[10] = 1'b0;
        trigger_select = 1'b1;
        in_valid = 1'b1;
        in_data = 68'h1_0000_0000_0000_0108;
        @(negedge clk);
        in_valid = 1'b0;
        trigger_select = 1'b0;
        cycles(3);
        check_value(trigger_overflows[10], 0, "overflow reports of a port that left as a trigger was broadcast");
        if (trigger_valid[10]) error("trigger offered to a port that is not live");
        check_value(trigger_count[2], 2, "triggers taken by a port that keeps up");
        @(negedge clk);
        trigger_allow[10] = 1'b1;
        port_live[10] = 1'b1;
        cycles(3);
        finish_case("a port that leaves as a trigger is broadcast is not reported");

        // Port 8 holds a trigger when the next one leaves it out
        $display("case port 8 holds a trigger that the next one does not address");
        clear_counts;
        @(negedge clk);
        trigger_allow[8] = 1'b0;
        send_trigger(68'h1_0000_0000_0000_0111);
        cycles(4);
        in_ports = 13'h1FFE & ~13'h0100;
        send_trigger(68'h1_0000_0000_0000_0112);
        cycles(3);
        in_ports = 13'h1FFE;
        check_value(trigger_overflows[8], 1, "overflow reports of port 8, whose trigger was overwritten");
        if (trigger_valid[8]) error("port 8 still offered a trigger after its own was overwritten");
        @(negedge clk);
        trigger_allow[8] = 1'b1;
        cycles(4);
        check_value(trigger_count[8], 0, "triggers taken by port 8, which was left out of the second");
        check_value(trigger_count[2], 2, "triggers taken by a port that keeps up");
        finish_case("a port left out of a trigger loses the older one it held and is reported");

        // Request fan-out with one slow port
        $display("case %0d request packets, port 3 takes one in ten cycles", PACKETS);
        clear_counts;
        @(negedge clk);
        request_slow[3] = 1'b1;
        request_random = 1'b1;
        for (i = 0; i < PACKETS; i = i + 1) begin
            ports = $random(seed);
            ports[0] = 1'b0;
            if (i % 4 == 0) ports = 13'h1FFE;
            send_request({4'h1, 32'h0, i[31:0]}, ports);
        end
        end_requests;
        request_random = 1'b0;
        start = cycle;
        while (request_valid != 0 && cycle - start < 1000) @(posedge clk);
        cycles(3);
        for (p = 1; p < PORTS; p = p + 1)
            check_value(request_count[p], expected_tail[p], "request packets taken by a port");
        check_value(request_loaded, PACKETS, "request packets taken by the fan-out");
        check_value(request_mismatches, 0, "request packets out of order, lost or repeated");
        check_value(request_overflows, 0, "overflow cycles of the request fan-out");
        $display("  port 3 took %0d packets, port 1 took %0d, the fan-out waited %0d cycles",
                 request_count[3], request_count[1], stalled_cycles);
        if (stalled_cycles == 0) error("the slow port never held the fan-out");
        request_slow[3] = 1'b0;
        finish_case("every packet reaches every addressed port with one slow port");

        // Request fan-out with a stalled port that leaves
        $display("case port 4 stalls the request fan-out and then leaves");
        clear_counts;
        @(negedge clk);
        request_allow[4] = 1'b0;
        send_request(68'h1_0000_0000_0000_0201, 13'h1FFE);
        in_data = 68'h1_0000_0000_0000_0202;
        cycles(20);
        @(negedge clk);
        check_value(request_loaded, 1, "request packets taken while port 4 stalls");
        if (!request_valid[4]) error("port 4 not offered the first packet");
        port_live[4] = 1'b0;
        #1;
        if (!request_in_ready) error("the fan-out waits for a port that left");
        @(negedge clk);
        end_requests;
        check_value(request_loaded, 2, "request packets taken after port 4 left");
        if (request_valid[4]) error("request still offered to a port that left");
        cycles(3);
        check_value(request_count[4], 0, "request packets taken by port 4");
        check_value(request_count[1], 2, "request packets taken by port 1");
        @(negedge clk);
        request_allow[4] = 1'b1;
        port_live[4] = 1'b1;
        send_request(68'h1_0000_0000_0000_0203, 13'h1FFE);
        end_requests;
        cycles(4);
        check_value(request_count[4], 1, "request packets taken by port 4 after it rejoined");
        check_value(request_mismatches, 0, "request packets out of order, lost or repeated");
        finish_case("a port that leaves does not hold the request fan-out");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("core-fanout: PASS");
        else $display("core-fanout: FAIL");
        $finish;
    end

    // Stop a bench that hangs
    initial begin
        #2000000;
        $display("  ERROR: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("core-fanout: FAIL");
        $finish;
    end

endmodule
