// Broadcast and merge crossbar

module crossbar #(
    parameter CLOCK_MHZ          = 60,
    parameter TRIGGER_QUEUE      = 4,
    parameter READOUT_QUEUE      = 4,
    parameter REPLY_DEPTH        = 512,
    parameter REPLY_ADDR_WIDTH   = 9
) (
    input  wire             clk,
    input  wire             rst_n,

    // Link layers, port p channel c at index p*3+c
    input  wire [38:0]      core_rx_valid,
    output wire [38:0]      core_rx_credit,
    input  wire [39*68-1:0] core_rx_data,
    output wire [38:0]      core_tx_valid,
    input  wire [38:0]      core_tx_ready,
    output wire [39*68-1:0] core_tx_data,
    input  wire [12:0]      port_up,
    input  wire [12:0]      port_restart,
    input  wire [12:0]      port_hung,
    output reg  [12:0]      port_drop,
    output reg  [12:0]      port_left,

    // Host bridge, slow-control channel only
    input  wire             host_request_valid,
    output wire             host_request_ready,
    input  wire [67:0]      host_request_data,
    output wire             host_reply_valid,
    input  wire             host_reply_ready,
    output wire [67:0]      host_reply_data,

    // Local slow-control endpoint
    output wire             local_request_valid,
    input  wire             local_request_ready,
    output wire [67:0]      local_request_data,
    input  wire             local_reply_valid,
    output wire             local_reply_ready,
    input  wire [67:0]      local_reply_data,

    // Sub-event builder
    output reg              readout_start,
    output reg  [15:0]      readout_number,
    output reg  [7:0]       readout_type,
    output reg  [11:0]      readout_ports,
    input  wire             readout_done,
    input  wire [11:0]      readout_missing,
    input  wire [15:0]      readout_status,
    output wire [11:0]      active_ports,

    // Configuration and status
    input  wire [15:0]      hub_address,
    input  wire [12:0]      port_enable,
    input  wire [15:0]      trigger_timeout_us,
    input  wire [15:0]      slow_control_timeout_us,
    output wire [11:0]      active_trigger,
    output wire [11:0]      active_slow_control,
    output wire [12:0]      hung_ports,
    output reg              hung_drop_event,
    output wire             slow_control_idle,
    output wire [3:0]       trigger_discard_increment,
    output wire             trigger_timeout_event,
    output wire             trigger_overlap_event,
    output wire             trigger_lost_event,
    output wire [3:0]       slow_control_discard_increment,
    output wire             slow_control_timeout_event,
    output wire             slow_control_overflow_event
);

    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    // Microsecond tick
    reg [7:0] tick_count;
    reg       tick_us;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 8'd0;
            tick_us    <= 1'b0;
        end else begin
            tick_us <= (tick_count == CLOCK_MHZ - 1);
            if (tick_count == CLOCK_MHZ - 1)
                tick_count <= 8'd0;
            else
                tick_count <= tick_count + 1'b1;
        end
    end

    // Register port state
    reg [12:0] up;
    reg [12:0] restarted;
    reg [12:0] hung_reported;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up            <= 13'h0000;
            restarted     <= 13'h0000;
            hung_reported <= 13'h0000;
        end else begin
            up            <= port_up;
            restarted     <= port_restart;
            hung_reported <= port_hung;
        end
    end

    // Hung ports
    // A port that loses a trigger because it had not taken the one before is
    // dropped here and told to take its link down. It stays out until port_up
    // falls, so it rejoins through the start-up exchange as a lost port does.
    wire [12:0] trigger_overflow;
    reg  [11:0] hung;
    wire [11:0] hung_new = trigger_overflow[12:1] & ~hung;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hung            <= 12'h000;
            port_drop       <= 13'h0000;
            hung_drop_event <= 1'b0;
        end else begin
            hung            <= (hung & up[12:1]) | hung_new;
            port_drop       <= {hung_new, 1'b0};
            hung_drop_event <= hung_new != 12'h000;
        end
    end

    assign hung_ports = {hung, 1'b0} | hung_reported;

    wire [11:0] drop     = ~up[12:1] | restarted[12:1] | ~port_enable[12:1] | hung | hung_reported[12:1];
    wire [11:0] eligible = ~drop;
    wire        uplink_up = up[0];
    wire        uplink_drop = ~up[0] | restarted[0] | hung_reported[0];

    // Tell each port end that its port is out, so it closes a cut transfer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_left <= 13'h0000;
        else
            port_left <= {drop, uplink_drop};
    end

    // Active-port masks, one per channel
    reg  [11:0] active [0:2];
    wire [2:0]  channel_idle;
    integer a;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (a = 0; a < 3; a = a + 1)
                active[a] <= 12'h000;
        end else begin
            for (a = 0; a < 3; a = a + 1)
                active[a] <= (active[a] & eligible) | (channel_idle[a] ? eligible : 12'h000);
        end
    end

    assign active_trigger      = active[0];
    assign active_ports        = active[1];
    assign active_slow_control = active[2];

    // Uplink input queues
    // Each returns a credit per packet taken. Two entries against a credit
    // round trip of four cycles give one packet every second cycle, the rate
    // of the port end's transmit registers.
    // A queue is cleared one cycle after a restart reaches the crossbar, when
    // the port end has stopped sending and resets its credits.
    wire        trigger_valid;
    wire        trigger_ready;
    wire [67:0] trigger_data;
    xbar_queue #(.WIDTH(68), .DEPTH(2)) trigger_input (
        .clk(clk), .rst_n(rst_n), .flush(restarted[0]),
        .in_valid(core_rx_valid[0]), .in_data(core_rx_data[0*68 +: 68]),
        .out_valid(trigger_valid), .out_ready(trigger_ready), .out_data(trigger_data),
        .credit(core_rx_credit[0])
    );

    wire        request_valid;
    wire        request_ready;
    wire [67:0] request_data;
    xbar_queue #(.WIDTH(68), .DEPTH(2)) readout_input (
        .clk(clk), .rst_n(rst_n), .flush(restarted[0]),
        .in_valid(core_rx_valid[1]), .in_data(core_rx_data[1*68 +: 68]),
        .out_valid(request_valid), .out_ready(request_ready), .out_data(request_data),
        .credit(core_rx_credit[1])
    );

    wire        uplink_control_valid;
    wire        uplink_control_ready;
    wire [67:0] uplink_control_data;
    xbar_queue #(.WIDTH(68), .DEPTH(2)) control_input (
        .clk(clk), .rst_n(rst_n), .flush(restarted[0]),
        .in_valid(core_rx_valid[2]), .in_data(core_rx_data[2*68 +: 68]),
        .out_valid(uplink_control_valid), .out_ready(uplink_control_ready), .out_data(uplink_control_data),
        .credit(core_rx_credit[2])
    );

    wire        host_control_valid;
    wire        host_control_ready;
    wire [67:0] host_control_data;
    xbar_skid #(.WIDTH(68)) host_input (
        .clk(clk), .rst_n(rst_n), .flush(1'b0),
        .in_valid(host_request_valid), .in_ready(host_request_ready), .in_data(host_request_data),
        .out_valid(host_control_valid), .out_ready(host_control_ready), .out_data(host_control_data)
    );

    // Downstream reply input queues
    wire [11:0]      busy_reply_valid;
    wire [11:0]      busy_reply_ready;
    wire [12*52-1:0] busy_reply_data;
    wire [12:0]      control_reply_valid;
    wire [12:0]      control_reply_ready;
    wire [13*68-1:0] control_reply_data;

    genvar p;
    generate
        for (p = 1; p < 13; p = p + 1) begin : downstream
            xbar_queue #(.WIDTH(52), .DEPTH(2)) busy_input (
                .clk(clk), .rst_n(rst_n), .flush(restarted[p]),
                .in_valid(core_rx_valid[p*3]),
                .in_data({core_rx_data[(p*3)*68+64 +: 4], core_rx_data[(p*3)*68 +: 48]}),
                .out_valid(busy_reply_valid[p-1]), .out_ready(busy_reply_ready[p-1]),
                .out_data(busy_reply_data[(p-1)*52 +: 52]), .credit(core_rx_credit[p*3])
            );

            // Readout data goes to the builder, which returns these credits in hub_core
            assign core_rx_credit[p*3+1] = 1'b0;

            xbar_queue #(.WIDTH(68), .DEPTH(2)) control_reply_input (
                .clk(clk), .rst_n(rst_n), .flush(restarted[p]),
                .in_valid(core_rx_valid[p*3+2]), .in_data(core_rx_data[(p*3+2)*68 +: 68]),
                .out_valid(control_reply_valid[p]), .out_ready(control_reply_ready[p]),
                .out_data(control_reply_data[p*68 +: 68]), .credit(core_rx_credit[p*3+2])
            );
        end
    endgenerate

    xbar_hold #(.WIDTH(68)) local_reply_input (
        .clk(clk), .rst_n(rst_n),
        .in_valid(local_reply_valid), .in_ready(local_reply_ready), .in_data(local_reply_data),
        .out_valid(control_reply_valid[0]), .out_ready(control_reply_ready[0]),
        .out_data(control_reply_data[0 +: 68])
    );

    // Trigger broadcast
    wire        trigger_is_header = (trigger_data[67:64] == TYPE_HDR);
    wire        trigger_fanout_ready;
    wire [12:0] trigger_out_valid;
    wire [13*68-1:0] trigger_out_data;
    wire [12:0] trigger_out_ready;
    wire        trigger_forward = trigger_valid && trigger_is_header;

    // Send every trigger HDR at once and drop anything else on the uplink trigger channel
    assign trigger_ready = 1'b1;

    xbar_fanout #(.PORTS(13), .WIDTH(68), .WAIT_ALL(0)) trigger_fanout (
        .clk(clk), .rst_n(rst_n),
        .in_valid(trigger_forward), .in_ready(trigger_fanout_ready),
        .in_data(trigger_data), .in_ports(13'h1FFE), .port_live({active[0], 1'b0}),
        .out_valid(trigger_out_valid), .out_ready(trigger_out_ready), .out_data(trigger_out_data),
        .port_overflow(trigger_overflow)
    );

    // Busy-release merge
    wire        busy_out_valid;
    wire        busy_stage_ready;
    wire        busy_out_ready = busy_stage_ready || !uplink_up;
    wire [67:0] busy_out_data;
    wire        trigger_busy;

    xbar_busy_merge #(.QUEUE_DEPTH(TRIGGER_QUEUE)) busy_merge (
        .clk(clk), .rst_n(rst_n),
        .hub_address(hub_address), .timeout_us(trigger_timeout_us), .tick_us(tick_us),
        .trigger_valid(trigger_forward), .trigger_number(trigger_data[15:0]),
        .trigger_source(trigger_data[63:48]), .trigger_ports(active[0]),
        .reply_valid(busy_reply_valid), .reply_ready(busy_reply_ready), .reply_data(busy_reply_data),
        .port_drop(drop), .port_active(active[0]),
        .out_valid(busy_out_valid), .out_ready(busy_out_ready), .out_data(busy_out_data),
        .busy(trigger_busy), .discard_increment(trigger_discard_increment),
        .timeout_event(trigger_timeout_event), .overlap_event(trigger_overlap_event),
        .lost_event(trigger_lost_event)
    );

    // Readout request broadcast
    // Up to READOUT_QUEUE readouts are outstanding, each from its forwarded request
    // HDR until its status TRM is taken. The builder answers them in request order.
    localparam [2:0] READOUT_LIMIT = READOUT_QUEUE;

    reg  [2:0]  readout_outstanding;
    reg         readout_forwarding;
    reg         readout_cut;
    reg  [11:0] readout_set;
    wire        readout_room       = (readout_outstanding != READOUT_LIMIT);
    wire        request_is_header  = (request_data[67:64] == TYPE_HDR) && !readout_cut;
    wire        request_is_trailer = (request_data[67:64] == TYPE_TRM) || readout_cut;
    wire        readout_fanout_ready;
    wire        readout_fanout_valid = readout_cut || (request_valid &&
                                       (request_is_header ? readout_room : readout_forwarding));
    wire [67:0] readout_data = readout_cut ? {TYPE_TRM, 16'h0000, readout_number, 16'h8000, 16'h0000} :
                                             request_data;
    wire [12:0] readout_out_valid;
    wire [12:0] readout_out_ready;
    wire [12:0] readout_overflow_unused;
    wire [13*68-1:0] readout_out_data;
    wire        readout_forward = readout_fanout_valid && readout_fanout_ready;
    wire        readout_opened  = readout_forward && request_is_header;

    // Hold a new request while four readouts are outstanding, drop stray packets
    assign request_ready = readout_cut ? 1'b0 :
                           request_is_header ? (readout_room && readout_fanout_ready) :
                           readout_forwarding ? readout_fanout_ready : 1'b1;

    xbar_fanout #(.PORTS(13), .WIDTH(68)) readout_fanout (
        .clk(clk), .rst_n(rst_n),
        .in_valid(readout_fanout_valid), .in_ready(readout_fanout_ready), .in_data(readout_data),
        .in_ports(request_is_header ? {active[1], 1'b0} : {readout_set, 1'b0}),
        .port_live({active[1], 1'b0}),
        .out_valid(readout_out_valid), .out_ready(readout_out_ready), .out_data(readout_out_data),
        .port_overflow(readout_overflow_unused)
    );

    // Request descriptors and status replies, both in request order
    wire        status_pop;
    wire        descriptor_valid;
    wire [31:0] descriptor;
    wire        reply_valid;
    wire [27:0] reply;
    wire [2:0]  descriptor_count;
    wire [2:0]  reply_count;
    core_reg_fifo #(.WIDTH(32), .DEPTH(READOUT_QUEUE), .COUNT_WIDTH(3)) request_queue (
        .clk(clk), .rst_n(rst_n),
        .push(readout_opened), .push_data({request_data[63:48], request_data[15:0]}),
        .out_valid(descriptor_valid), .out_ready(status_pop), .out_data(descriptor), .count(descriptor_count)
    );

    core_reg_fifo #(.WIDTH(28), .DEPTH(READOUT_QUEUE), .COUNT_WIDTH(3)) reply_queue (
        .clk(clk), .rst_n(rst_n),
        .push(readout_done), .push_data({readout_status, readout_missing}),
        .out_valid(reply_valid), .out_ready(status_pop), .out_data(reply), .count(reply_count)
    );

    wire [15:0] status_requester = descriptor[31:16];
    wire [15:0] status_number    = descriptor[15:0];

    // Readout status transfer
    reg         status_valid;
    reg  [67:0] status_data;
    reg         status_trailer;
    wire        status_stage_ready;
    wire        status_ready = status_stage_ready || !uplink_up;
    assign      status_pop   = status_valid && status_ready && status_trailer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_outstanding <= 3'd0;
            readout_forwarding  <= 1'b0;
            readout_cut         <= 1'b0;
            readout_set         <= 12'h000;
            readout_start       <= 1'b0;
            readout_number      <= 16'h0000;
            readout_type        <= 8'h00;
            readout_ports       <= 12'h000;
            status_valid        <= 1'b0;
            status_data         <= 68'h0;
            status_trailer      <= 1'b0;
        end else begin
            readout_start       <= 1'b0;
            readout_outstanding <= readout_outstanding + {2'b00, readout_opened} - {2'b00, status_pop};
            if (readout_forward) begin
                if (request_is_header) begin
                    readout_forwarding <= 1'b1;
                    readout_set        <= active[1];
                    readout_start      <= 1'b1;
                    readout_number     <= request_data[15:0];
                    readout_type       <= request_data[31:24];
                    readout_ports      <= active[1];
                end
            end

            // Close a request cut by an uplink drop
            if (readout_forward && request_is_trailer) begin
                readout_forwarding <= 1'b0;
                readout_cut        <= 1'b0;
            end else if (uplink_drop && (readout_forwarding || readout_opened)) begin
                readout_cut        <= 1'b1;
            end

            if (!status_valid && reply_valid && descriptor_valid) begin
                status_valid   <= 1'b1;
                status_trailer <= 1'b0;
                status_data    <= {TYPE_HDR, hub_address, status_requester, 16'h0000, status_number};
            end else if (status_valid && status_ready) begin
                if (!status_trailer) begin
                    status_trailer <= 1'b1;
                    status_data    <= {TYPE_TRM, hub_address, status_number, reply[27:12],
                                       3'b000, reply[11:0], 1'b0};
                end else begin
                    status_valid <= 1'b0;
                end
            end
        end
    end

    // Slow-control request arbitration, one request at a time
    // An uplink request whose uplink drops before its TRM is closed here with
    // a TRM of source 0 and status bit 15, so that the request cannot hold the
    // other master and the uplink's next session starts with a new request.
    reg         control_forwarding;
    reg         control_from_host;
    reg         control_cut;
    reg         last_from_host;
    reg  [11:0] control_set;
    reg  [15:0] control_number;
    wire        control_merge_busy;
    wire        choose_host   = control_forwarding ? control_from_host :
                                (host_control_valid && (!last_from_host || !uplink_control_valid));
    wire        control_valid = control_cut || (choose_host ? host_control_valid : uplink_control_valid);
    wire [67:0] control_data  = control_cut ? {TYPE_TRM, 16'h0000, control_number, 16'h8000, 16'h0000} :
                                choose_host ? host_control_data : uplink_control_data;
    wire        control_is_header  = (control_data[67:64] == TYPE_HDR) && !control_cut;
    wire        control_is_trailer = (control_data[67:64] == TYPE_TRM) || control_cut;
    wire [15:0] control_target     = control_data[47:32];
    wire        hub_only           = (control_target == hub_address) && (hub_address != 16'h0000);
    wire        control_fanout_ready;
    wire        control_fanout_valid = control_valid &&
                                       (control_is_header ? !control_merge_busy : control_forwarding);
    wire        control_forward = control_fanout_valid && control_fanout_ready;
    wire        control_ready   = control_is_header ? (!control_merge_busy && control_fanout_ready) :
                                  control_forwarding ? control_fanout_ready : 1'b1;
    wire [12:0] control_out_valid;
    wire [12:0] control_out_ready;
    wire [12:0] control_overflow_unused;
    wire [13*68-1:0] control_out_data;

    assign host_control_ready   = choose_host && control_ready && !control_cut;
    assign uplink_control_ready = !choose_host && control_ready && !control_cut;

    // Send every request to the local endpoint at index 0
    xbar_fanout #(.PORTS(13), .WIDTH(68)) control_fanout (
        .clk(clk), .rst_n(rst_n),
        .in_valid(control_fanout_valid), .in_ready(control_fanout_ready), .in_data(control_data),
        .in_ports(control_is_header ? {(hub_only ? 12'h000 : active[2]), 1'b1} : {control_set, 1'b1}),
        .port_live({active[2], 1'b1}),
        .out_valid(control_out_valid), .out_ready(control_out_ready), .out_data(control_out_data),
        .port_overflow(control_overflow_unused)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_forwarding <= 1'b0;
            control_from_host  <= 1'b0;
            control_cut        <= 1'b0;
            last_from_host     <= 1'b0;
            control_set        <= 12'h000;
            control_number     <= 16'h0000;
        end else begin
            if (control_forward && control_is_header) begin
                control_forwarding <= 1'b1;
                control_from_host  <= choose_host;
                last_from_host     <= choose_host;
                control_set        <= hub_only ? 12'h000 : active[2];
                control_number     <= control_data[15:0];
            end

            // Close an uplink request cut by an uplink drop
            if (control_forward && control_is_trailer) begin
                control_forwarding <= 1'b0;
                control_cut        <= 1'b0;
            end else if (uplink_drop && !choose_host && (control_forwarding || control_forward)) begin
                control_cut        <= 1'b1;
            end
        end
    end

    wire        control_uplink_valid;
    wire        control_uplink_ready;
    wire [67:0] control_uplink_data;
    wire        control_host_valid;
    wire        control_host_ready;
    wire [67:0] control_host_data;
    xbar_sc_merge #(.DEPTH(REPLY_DEPTH), .ADDR_WIDTH(REPLY_ADDR_WIDTH)) control_merge (
        .clk(clk), .rst_n(rst_n),
        .hub_address(hub_address), .timeout_us(slow_control_timeout_us), .tick_us(tick_us),
        .open_valid(control_forward && control_is_header), .open_number(control_data[15:0]),
        .open_requester(control_data[63:48]),
        .open_sources({(hub_only ? 12'h000 : active[2]), 1'b1}), .open_host(choose_host),
        .reply_valid(control_reply_valid), .reply_ready(control_reply_ready),
        .reply_data(control_reply_data), .source_drop({drop, 1'b0}),
        .uplink_valid(control_uplink_valid), .uplink_ready(control_uplink_ready || !uplink_up),
        .uplink_data(control_uplink_data),
        .host_valid(control_host_valid), .host_ready(control_host_ready), .host_data(control_host_data),
        .busy(control_merge_busy), .discard_increment(slow_control_discard_increment),
        .timeout_event(slow_control_timeout_event), .overflow_event(slow_control_overflow_event)
    );

    assign slow_control_idle = !control_merge_busy && !control_forwarding;
    assign channel_idle = {slow_control_idle, !readout_forwarding, !trigger_busy};

    // Local endpoint request
    assign local_request_valid  = control_out_valid[0];
    assign local_request_data   = control_out_data[0 +: 68];
    assign control_out_ready[0] = local_request_ready;

    // Uplink transmit registers
    // Drop the uplink's replies while it is down, so a lost uplink cannot stall a merge.
    xbar_skid #(.WIDTH(68)) busy_output (
        .clk(clk), .rst_n(rst_n), .flush(!uplink_up),
        .in_valid(busy_out_valid && uplink_up), .in_ready(busy_stage_ready), .in_data(busy_out_data),
        .out_valid(core_tx_valid[0]), .out_ready(core_tx_ready[0]), .out_data(core_tx_data[0*68 +: 68])
    );

    xbar_skid #(.WIDTH(68)) status_output (
        .clk(clk), .rst_n(rst_n), .flush(!uplink_up),
        .in_valid(status_valid && uplink_up), .in_ready(status_stage_ready), .in_data(status_data),
        .out_valid(core_tx_valid[1]), .out_ready(core_tx_ready[1]), .out_data(core_tx_data[1*68 +: 68])
    );

    xbar_skid #(.WIDTH(68)) control_output (
        .clk(clk), .rst_n(rst_n), .flush(!uplink_up),
        .in_valid(control_uplink_valid && uplink_up), .in_ready(control_uplink_ready),
        .in_data(control_uplink_data),
        .out_valid(core_tx_valid[2]), .out_ready(core_tx_ready[2]), .out_data(core_tx_data[2*68 +: 68])
    );

    // Host reply register
    xbar_skid #(.WIDTH(68)) host_output (
        .clk(clk), .rst_n(rst_n), .flush(1'b0),
        .in_valid(control_host_valid), .in_ready(control_host_ready), .in_data(control_host_data),
        .out_valid(host_reply_valid), .out_ready(host_reply_ready), .out_data(host_reply_data)
    );
    assign trigger_out_ready[0] = 1'b1;
    assign readout_out_ready[0] = 1'b1;

    // Mark inputs that other units take
    wire [11:0] readout_valid_unused;
    wire [12*68-1:0] readout_data_unused;
    wire [12*16-1:0] busy_source_unused;
    generate
        for (p = 1; p < 13; p = p + 1) begin : readout_unused
            assign readout_valid_unused[p-1] = core_rx_valid[p*3+1];
            assign readout_data_unused[(p-1)*68 +: 68] = core_rx_data[(p*3+1)*68 +: 68];
            assign busy_source_unused[(p-1)*16 +: 16] = core_rx_data[(p*3)*68+48 +: 16];
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, readout_valid_unused, trigger_fanout_ready, trigger_overflow[0], readout_overflow_unused,
                    control_overflow_unused, descriptor_count, reply_count, readout_data_unused, busy_source_unused, port_enable[0],
                    trigger_out_valid[0], trigger_out_data[67:0], readout_out_valid[0], readout_out_data[67:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Downstream transmit
    generate
        for (p = 1; p < 13; p = p + 1) begin : transmit
            assign core_tx_valid[p*3]   = trigger_out_valid[p];
            assign core_tx_data[(p*3)*68 +: 68] = trigger_out_data[p*68 +: 68];
            assign trigger_out_ready[p] = core_tx_ready[p*3];

            assign core_tx_valid[p*3+1] = readout_out_valid[p];
            assign core_tx_data[(p*3+1)*68 +: 68] = readout_out_data[p*68 +: 68];
            assign readout_out_ready[p] = core_tx_ready[p*3+1];

            assign core_tx_valid[p*3+2] = control_out_valid[p];
            assign core_tx_data[(p*3+2)*68 +: 68] = control_out_data[p*68 +: 68];
            assign control_out_ready[p] = core_tx_ready[p*3+2];
        end
    endgenerate

endmodule
