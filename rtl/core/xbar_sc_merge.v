// Slow-control reply merge

module xbar_sc_merge #(
    parameter DEPTH = 512,
    parameter ADDR_WIDTH = 9
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [15:0]      hub_address,
    input  wire [15:0]      timeout_us,
    input  wire             tick_us,

    input  wire             open_valid,
    input  wire [15:0]      open_number,
    input  wire [15:0]      open_requester,
    input  wire [12:0]      open_sources,
    input  wire             open_host,

    input  wire [12:0]      reply_valid,
    output wire [12:0]      reply_ready,
    input  wire [13*68-1:0] reply_data,
    input  wire [12:0]      source_drop,

    output wire             uplink_valid,
    input  wire             uplink_ready,
    output wire [67:0]      uplink_data,
    output wire             host_valid,
    input  wire             host_ready,
    output wire [67:0]      host_data,

    output wire             busy,
    output wire [3:0]       discard_increment,
    output reg              timeout_event,
    output reg              overflow_event
);

    localparam TYPE_DAT = 4'd0;
    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_COLLECT = 3'd1;
    localparam STATE_HEADER  = 3'd2;
    localparam STATE_BODY    = 3'd3;
    localparam STATE_TRAILER = 3'd4;
    localparam STATE_DRAIN   = 3'd5;

    localparam PHASE_HEADER  = 2'd0;
    localparam PHASE_DATA    = 2'd1;
    localparam PHASE_DISCARD = 2'd2;

    reg  [2:0]            state;
    reg  [25:0]           phases;
    reg  [15:0]           number;
    reg  [15:0]           requester;
    reg                   to_host;
    reg  [12:0]           waiting;
    reg  [12:0]           missing;
    reg  [15:0]           status;
    reg                   overflow;
    reg  [15:0]           elapsed;
    reg  [15:0]           node_address;
    reg  [ADDR_WIDTH:0]   written;
    reg  [ADDR_WIDTH:0]   issued;

    // Register the open request
    // Keep the drops of the cycle of the HDR as well. A source whose drop
    // pulses in that cycle still gets the HDR and must be marked missing.
    reg         open_pending;
    reg  [15:0] open_number_held;
    reg  [15:0] open_requester_held;
    reg  [12:0] open_sources_held;
    reg  [12:0] open_dropped_held;
    reg         open_host_held;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_pending        <= 1'b0;
            open_number_held    <= 16'h0000;
            open_requester_held <= 16'h0000;
            open_sources_held   <= 13'h0000;
            open_dropped_held   <= 13'h0000;
            open_host_held      <= 1'b0;
        end else begin
            open_pending <= open_valid;
            if (open_valid) begin
                open_number_held    <= open_number;
                open_requester_held <= open_requester;
                open_sources_held   <= open_sources;
                open_dropped_held   <= source_drop;
                open_host_held      <= open_host;
            end
        end
    end

    // Pick the lowest waiting source, which keeps hub, then ports 1 to 12, in
    // order. Once the buffer is full every further DAT is dropped, so the
    // order no longer matters and the lowest waiting source with a packet is
    // taken. A reply longer than its link layer's receive region then never
    // waits for the sources ahead of it.
    wire        buffer_full = written[ADDR_WIDTH];
    wire [12:0] offering    = waiting & reply_valid;
    wire [12:0] eligible    = (buffer_full && offering != 13'h0000) ? offering : waiting;
    reg  [3:0]  lowest;
    integer c;
    always @(*) begin
        lowest = 4'd0;
        for (c = 12; c >= 0; c = c - 1)
            if (eligible[c])
                lowest = c[3:0];
    end

    // Register the choice and skip the cycle after every change of waiting,
    // so the source multiplexer is driven from a register
    reg  [3:0]  current;
    reg  [12:0] waiting_before;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current        <= 4'd0;
            waiting_before <= 13'h0000;
        end else begin
            current        <= lowest;
            waiting_before <= waiting;
        end
    end

    // Register the selected packet and handle it in the next cycle. No packet is
    // taken while a TRM waits there, because that TRM may retire the source.
    reg         stage_valid;
    reg  [67:0] current_data;
    reg  [3:0]  stage_source;
    wire        stage_trailer = stage_valid && current_data[67:64] == TYPE_TRM;
    wire        collecting    = (state == STATE_COLLECT) && (waiting != 13'h0000) &&
                                waiting == waiting_before && !stage_trailer;
    wire        pop           = collecting && reply_valid[current];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            current_data <= 68'h0;
            stage_source <= 4'd0;
        end else begin
            stage_valid <= pop;
            if (pop) begin
                current_data <= reply_data[current*68 +: 68];
                stage_source <= current;
            end
        end
    end

    wire [3:0]  current_type  = current_data[67:64];
    wire        take          = stage_valid && (state == STATE_COLLECT);
    wire        is_header     = (current_type == TYPE_HDR);
    wire        is_data       = (current_type == TYPE_DAT);
    wire        is_trailer    = (current_type == TYPE_TRM);
    wire        header_match  = (current_data[15:0] == number);
    wire [1:0]  phase         = phases[stage_source*2 +: 2];
    wire        timed_out     = (state == STATE_COLLECT) && (waiting != 13'h0000) && (elapsed > timeout_us);

    // Drain every source while no merge is open, and only the current one while collecting
    genvar p;
    generate
        for (p = 0; p < 13; p = p + 1) begin : source
            assign reply_ready[p] = (state == STATE_IDLE && !open_pending) || (collecting && current == p);
        end
    endgenerate

    reg [12:0] idle_header;
    integer h;
    always @(*) begin
        for (h = 0; h < 13; h = h + 1)
            idle_header[h] = reply_valid[h] && reply_data[h*68+64 +: 4] == TYPE_HDR;
    end

    // Count each discarded reply once, at its HDR
    wire [12:0] discarded = ((state == STATE_IDLE && !open_pending) ? idle_header : 13'h0000) |
                            ((take && is_header && !header_match) ? (13'h0001 << stage_source) : 13'h0000);
    reg [3:0] discard_total;
    integer d;
    always @(*) begin
        discard_total = 4'd0;
        for (d = 0; d < 13; d = d + 1)
            discard_total = discard_total + {3'b000, discarded[d]};
    end
    assign discard_increment = discard_total;

    // Reply buffer
    wire                  buffer_write = take && is_data && phase == PHASE_DATA && !buffer_full;
    wire [63:0]           buffer_word;
    wire                  buffer_read;
    lib_sram_sdp #(
        .WIDTH(64),
        .DEPTH(DEPTH)
    ) buffer (
        .clk     (clk),
        .wr_en   (buffer_write),
        .wr_addr (written[ADDR_WIDTH-1:0]),
        .wr_data ({node_address, current_data[47:0]}),
        .rd_en   (buffer_read),
        .rd_addr (issued[ADDR_WIDTH-1:0]),
        .rd_data (buffer_word)
    );

    // Output words go through one landing stage so that buffer words and
    // built words reach the FIFO in issue order
    wire [2:0]  fifo_count;
    reg         land_valid;
    reg         land_from_buffer;
    reg  [67:0] land_word;
    wire        room = (fifo_count + land_valid) <= 3'd2;
    wire        issue_header  = (state == STATE_HEADER) && room;
    wire        issue_body    = (state == STATE_BODY) && room && issued != written;
    wire        issue_trailer = (state == STATE_TRAILER) && room;
    assign buffer_read = issue_body;

    wire        fifo_valid;
    wire        fifo_ready = to_host ? host_ready : uplink_ready;
    wire [67:0] fifo_data;
    core_reg_fifo #(
        .WIDTH(68),
        .DEPTH(4),
        .COUNT_WIDTH(3)
    ) output_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (land_valid),
        .push_data (land_from_buffer ? {TYPE_DAT, buffer_word} : land_word),
        .out_valid (fifo_valid),
        .out_ready (fifo_ready),
        .out_data  (fifo_data),
        .count     (fifo_count)
    );

    assign uplink_valid = fifo_valid && !to_host;
    assign uplink_data  = fifo_data;
    assign host_valid   = fifo_valid && to_host;
    assign host_data    = fifo_data;
    assign busy         = (state != STATE_IDLE) || open_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            land_valid       <= 1'b0;
            land_from_buffer <= 1'b0;
            land_word        <= 68'h0;
        end else begin
            land_valid       <= issue_header || issue_body || issue_trailer;
            land_from_buffer <= issue_body;
            if (issue_header)
                land_word <= {TYPE_HDR, hub_address, requester, {{(15-ADDR_WIDTH){1'b0}}, written}, number};
            else
                land_word <= {TYPE_TRM, hub_address, number,
                              status | {missing != 13'h0000, overflow, 14'h0000}, 3'b000, missing};
        end
    end

    // Merge state
    integer r;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            phases         <= {13{PHASE_HEADER}};
            number         <= 16'h0000;
            requester      <= 16'h0000;
            to_host        <= 1'b0;
            waiting        <= 13'h0000;
            missing        <= 13'h0000;
            status         <= 16'h0000;
            overflow       <= 1'b0;
            elapsed        <= 16'h0000;
            node_address   <= 16'h0000;
            written        <= 0;
            issued         <= 0;
            timeout_event  <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            timeout_event  <= 1'b0;
            overflow_event <= take && is_data && phase == PHASE_DATA && written[ADDR_WIDTH];
            case (state)
                STATE_IDLE: begin
                    if (open_pending) begin
                        number    <= open_number_held;
                        requester <= open_requester_held;
                        to_host   <= open_host_held;
                        waiting   <= open_sources_held & ~(source_drop | open_dropped_held);
                        missing   <= open_sources_held & (source_drop | open_dropped_held);
                        status    <= 16'h0000;
                        overflow  <= 1'b0;
                        elapsed   <= 16'h0000;
                        written   <= 0;
                        issued    <= 0;
                        phases    <= {13{PHASE_HEADER}};
                        state     <= STATE_COLLECT;
                    end
                end

                STATE_COLLECT: begin
                    if (tick_us && elapsed != 16'hFFFF)
                        elapsed <= elapsed + 1'b1;

                    if (buffer_write)
                        written <= written + 1'b1;
                    if (take && is_data && phase == PHASE_DATA && written[ADDR_WIDTH])
                        overflow <= 1'b1;

                    if (take) begin
                        case (phase)
                            PHASE_DATA: begin
                                if (is_trailer)
                                    status <= status | current_data[31:16];
                            end
                            default: ;
                        endcase
                        if (is_header) begin
                            phases[stage_source*2 +: 2] <= header_match ? PHASE_DATA : PHASE_DISCARD;
                            node_address <= current_data[63:48];
                        end else if (is_trailer) begin
                            phases[stage_source*2 +: 2] <= PHASE_HEADER;
                        end
                    end

                    // Retire the current source on its trailer, on a drop or at the time-out
                    if (timed_out) begin
                        missing       <= missing | waiting;
                        waiting       <= 13'h0000;
                        timeout_event <= 1'b1;
                        phases        <= {13{PHASE_HEADER}};
                    end else begin
                        missing <= missing | (waiting & source_drop);
                        waiting <= waiting & ~source_drop &
                                   ~((take && is_trailer && phase == PHASE_DATA) ? (13'h0001 << stage_source) : 13'h0000);
                        for (r = 0; r < 13; r = r + 1)
                            if (source_drop[r])
                                phases[r*2 +: 2] <= PHASE_HEADER;
                    end

                    if (waiting == 13'h0000 && !stage_valid)
                        state <= STATE_HEADER;
                end

                STATE_HEADER: begin
                    if (issue_header)
                        state <= STATE_BODY;
                end

                STATE_BODY: begin
                    if (issue_body)
                        issued <= issued + 1'b1;
                    else if (issued == written && room)
                        state <= STATE_TRAILER;
                end

                STATE_TRAILER: begin
                    if (issue_trailer)
                        state <= STATE_DRAIN;
                end

                default: begin
                    if (!land_valid && !fifo_valid)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
