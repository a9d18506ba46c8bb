// Busy-release merge

module xbar_busy_merge #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [15:0]   hub_address,
    input  wire [15:0]   timeout_us,
    input  wire          tick_us,

    input  wire          trigger_valid,
    input  wire [15:0]   trigger_number,
    input  wire [15:0]   trigger_source,
    input  wire [11:0]   trigger_ports,

    input  wire [11:0]   reply_valid,
    output wire [11:0]   reply_ready,
    input  wire [12*52-1:0] reply_data,
    input  wire [11:0]   port_drop,
    input  wire [11:0]   port_active,

    output reg           out_valid,
    input  wire          out_ready,
    output reg  [67:0]   out_data,

    output wire          busy,
    output wire [3:0]    discard_increment,
    output reg           timeout_event,
    output wire          overlap_event,
    output wire          lost_event
);

    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_OPEN    = 2'd1;
    localparam STATE_HEADER  = 2'd2;
    localparam STATE_TRAILER = 2'd3;

    localparam PHASE_HEADER  = 2'd0;
    localparam PHASE_TRAILER = 2'd1;
    localparam PHASE_DISCARD = 2'd2;

    localparam QUEUE_LOG2 = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
    localparam integer QUEUE_TOP = QUEUE_DEPTH - 1;
    localparam [QUEUE_LOG2-1:0] QUEUE_LAST = QUEUE_TOP[QUEUE_LOG2-1:0];

    reg  [1:0]  state;
    reg  [15:0] number;
    reg  [15:0] requester;
    reg  [11:0] waiting;
    reg  [11:0] missing;
    reg  [15:0] status;
    reg  [15:0] elapsed;
    reg  [1:0]  phase [0:11];

    // Pending trigger queue
    reg  [15:0]           queue_number [0:QUEUE_DEPTH-1];
    reg  [15:0]           queue_source [0:QUEUE_DEPTH-1];
    reg  [11:0]           queue_ports  [0:QUEUE_DEPTH-1];
    reg  [QUEUE_LOG2-1:0] queue_head;
    reg  [QUEUE_LOG2-1:0] queue_tail;
    reg  [QUEUE_LOG2:0]   queue_count;

    wire queue_full = (queue_count == QUEUE_DEPTH);
    wire queue_push = trigger_valid && !queue_full;
    wire queue_pop  = (state == STATE_IDLE) && (queue_count != 0);

    assign busy          = (state != STATE_IDLE) || (queue_count != 0);
    assign overlap_event = trigger_valid && busy;
    assign lost_event    = trigger_valid && queue_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 0;
            queue_tail  <= 0;
            queue_count <= 0;
        end else begin
            if (queue_push)
                queue_tail <= (queue_tail == QUEUE_LAST) ? 0 : queue_tail + 1'b1;
            if (queue_pop)
                queue_head <= (queue_head == QUEUE_LAST) ? 0 : queue_head + 1'b1;
            queue_count <= queue_count + {{QUEUE_LOG2{1'b0}}, queue_push} - {{QUEUE_LOG2{1'b0}}, queue_pop};
        end
    end

    // Store the set as broadcast. A port whose drop rises in the cycle of the
    // broadcast still gets the trigger, so it stays in the set and is marked
    // missing when the merge opens, as is a port that drops while it waits.
    always @(posedge clk) begin
        if (queue_push) begin
            queue_number[queue_tail] <= trigger_number;
            queue_source[queue_tail] <= trigger_source;
            queue_ports[queue_tail]  <= trigger_ports;
        end
    end

    // Per-port reply filter
    wire [11:0] take;
    wire [11:0] accept_header;
    wire [11:0] accept_trailer;
    wire [11:0] discard;
    wire [11:0] pending = waiting & {12{state == STATE_OPEN}};

    genvar p;
    generate
        for (p = 0; p < 12; p = p + 1) begin : port
            wire [3:0]  packet_type = reply_data[p*52+48 +: 4];
            wire [15:0] header_number  = reply_data[p*52 +: 16];
            wire [15:0] trailer_number = reply_data[p*52+32 +: 16];
            wire        is_header  = (packet_type == TYPE_HDR);
            wire        is_trailer = (packet_type == TYPE_TRM);
            wire        at_boundary = (phase[p] == PHASE_HEADER);

            // Hold a reply at a transfer boundary while another merge is due,
            // because it may answer a trigger that is still queued
            wire hold = at_boundary && !pending[p] && busy;

            assign reply_ready[p]    = !hold;
            assign take[p]           = reply_valid[p] && !hold;
            assign accept_header[p]  = take[p] && is_header && pending[p] && header_number == number;
            assign accept_trailer[p] = take[p] && is_trailer && phase[p] == PHASE_TRAILER &&
                                       pending[p] && trailer_number == number;
            assign discard[p] = take[p] && ((is_header && !accept_header[p]) ||
                                            (is_trailer && phase[p] == PHASE_TRAILER && !accept_trailer[p]));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    phase[p] <= PHASE_HEADER;
                else if (port_drop[p])
                    phase[p] <= PHASE_HEADER;
                else if (take[p]) begin
                    if (is_header)
                        phase[p] <= accept_header[p] ? PHASE_TRAILER : PHASE_DISCARD;
                    else if (is_trailer)
                        phase[p] <= PHASE_HEADER;
                end
            end
        end
    endgenerate

    reg [3:0] discard_total;
    integer d;
    always @(*) begin
        discard_total = 4'd0;
        for (d = 0; d < 12; d = d + 1)
            discard_total = discard_total + {3'b000, discard[d]};
    end
    assign discard_increment = discard_total;

    // OR the accepted status fields
    reg [15:0] status_in;
    integer s;
    always @(*) begin
        status_in = 16'h0000;
        for (s = 0; s < 12; s = s + 1)
            if (accept_trailer[s])
                status_in = status_in | reply_data[s*52+16 +: 16];
    end

    // Merge state
    // Close after more than T ticks, so between T and T + 1 microseconds
    wire timed_out = (state == STATE_OPEN) && (elapsed > timeout_us);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            waiting       <= 12'h000;
            missing       <= 12'h000;
            status        <= 16'h0000;
            elapsed       <= 16'h0000;
            number        <= 16'h0000;
            requester     <= 16'h0000;
            out_valid     <= 1'b0;
            out_data      <= 68'h0;
            timeout_event <= 1'b0;
        end else begin
            timeout_event <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (queue_pop) begin
                        number    <= queue_number[queue_head];
                        requester <= queue_source[queue_head];
                        waiting   <= queue_ports[queue_head] & port_active & ~port_drop;
                        missing   <= queue_ports[queue_head] & ~(port_active & ~port_drop);
                        status    <= 16'h0000;
                        elapsed   <= 16'h0000;
                        state     <= STATE_OPEN;
                    end
                end

                STATE_OPEN: begin
                    status <= status | status_in;
                    if (tick_us && elapsed != 16'hFFFF)
                        elapsed <= elapsed + 1'b1;
                    if (timed_out) begin
                        missing       <= missing | (waiting & ~accept_trailer);
                        waiting       <= 12'h000;
                        timeout_event <= 1'b1;
                    end else begin
                        missing <= missing | (waiting & port_drop);
                        waiting <= waiting & ~port_drop & ~accept_trailer;
                    end
                    if (waiting == 12'h000 || timed_out) begin
                        state     <= STATE_HEADER;
                        out_valid <= 1'b1;
                        out_data  <= {TYPE_HDR, hub_address, requester, 16'h0000, number};
                    end
                end

                STATE_HEADER: begin
                    if (out_ready) begin
                        state     <= STATE_TRAILER;
                        out_data  <= {TYPE_TRM, hub_address, number,
                                      status | {missing != 12'h000, 15'h0000}, 3'b000, missing, 1'b0};
                    end
                end

                default: begin
                    if (out_ready) begin
                        state     <= STATE_IDLE;
                        out_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
