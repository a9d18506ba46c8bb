// Sub-event builder

module subevent_builder #(
    parameter CLOCK_MHZ = 60
) (
    input  wire             clk,
    input  wire             rst_n,

    // Readout channels of ports 1 to 12
    input  wire [11:0]      readout_valid,
    output wire [11:0]      readout_credit,
    input  wire [12*68-1:0] readout_data,
    input  wire [11:0]      readout_block_end,
    input  wire [11:0]      readout_block_bad,
    input  wire [12:0]      port_up,
    input  wire [12:0]      port_restart,
    input  wire [12:0]      port_hung,

    // Crossbar
    input  wire             readout_start,
    input  wire [15:0]      readout_number,
    input  wire [7:0]       readout_type,
    input  wire [11:0]      readout_ports,
    output reg              readout_done,
    output reg  [11:0]      readout_missing,
    output reg  [15:0]      readout_status,

    // Configuration and counters
    input  wire [15:0]      hub_address,
    input  wire [15:0]      readout_timeout_us,
    output reg              readout_timeout_event,
    output reg              late_event,

    // Event stream
    output wire             event_valid,
    input  wire             event_ready,
    output wire [63:0]      event_data,
    output wire             event_last,
    output wire             event_late,
    output reg  [31:0]      event_seq
);

    localparam TYPE_DAT = 4'd0;
    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    localparam KIND_HEADER  = 2'd0;
    localparam KIND_BLOCK   = 2'd1;
    localparam KIND_TRAILER = 2'd2;

    localparam STATE_IDLE        = 3'd0;
    localparam STATE_CHECK       = 3'd1;
    localparam STATE_OPEN_HEADER = 3'd2;
    localparam STATE_BLOCK       = 3'd3;
    localparam STATE_CLOSE       = 3'd4;
    localparam STATE_LATE_HEADER = 3'd5;
    localparam STATE_LATE_CLOSE  = 3'd6;
    localparam STATE_CLASSIFY    = 3'd7;

    localparam DESCRIPTOR_WIDTH = 43;
    localparam STARTS = 4;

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
    reg [11:0] up;
    reg [11:0] restarted;
    reg [11:0] hung;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up        <= 12'h000;
            restarted <= 12'h000;
            hung      <= 12'h000;
        end else begin
            up        <= port_up[12:1];
            restarted <= port_restart[12:1];
            hung      <= port_hung[12:1];
        end
    end
    wire [11:0] lost = ~up | restarted | hung;

    // Readout input queues
    // Four entries cover the credit round trip of four cycles, so a port's
    // blocks arrive at one packet per cycle while the builder takes them.
    // Drop what they hold one cycle after a restart reaches the builder. The
    // port end sends nothing from the restart until the queue is empty and its
    // last credit is back, and the registered restart keeps port_restart off
    // any gate at this end.
    wire [11:0]      queue_valid;
    wire [11:0]      queue_ready;
    wire [12*68-1:0] queue_data;
    wire [11:0]      queue_end;
    wire [11:0]      queue_bad;

    genvar q;
    generate
        for (q = 0; q < 12; q = q + 1) begin : port
            xbar_queue #(.WIDTH(70), .DEPTH(4)) input_stage (
                .clk(clk), .rst_n(rst_n), .flush(restarted[q]),
                .in_valid(readout_valid[q]),
                .in_data({readout_block_bad[q], readout_block_end[q], readout_data[q*68 +: 68]}),
                .out_valid(queue_valid[q]), .out_ready(queue_ready[q]),
                .out_data({queue_bad[q], queue_end[q], queue_data[q*68 +: 68]}),
                .credit(readout_credit[q])
            );
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, port_up[0], port_restart[0], port_hung[0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Start queue, entry 0 is the next readout to open
    reg [15:0] start_number  [0:STARTS-1];
    reg [7:0]  start_type    [0:STARTS-1];
    reg [11:0] start_ports   [0:STARTS-1];
    reg [11:0] start_restart [0:STARTS-1];
    reg [2:0]  start_count;

    // Open sub-event
    reg        open;
    reg [15:0] open_number;
    reg [7:0]  open_type;
    reg [11:0] pending;
    reg [11:0] checked;
    reg [11:0] missing;
    reg [11:0] error;
    reg [11:0] session_lost;
    reg        flag_restart;
    reg        flag_timeout;
    reg        flag_hung;
    reg        inactivity;
    reg [15:0] status;
    reg [15:0] elapsed;

    // Late sub-event
    reg        late;
    reg        late_from_open;
    reg [11:0] late_missing;
    reg [11:0] late_error;
    reg        late_restart;
    reg        late_timeout;
    reg        late_hung;
    reg [15:0] late_elapsed;

    reg [2:0]  state;
    reg [3:0]  current;
    reg [11:0] first_block;
    reg [15:0] transfer_sum [0:11];
    reg [15:0] transfer_number [0:11];

    // Parked partial blocks
    // A port that drops or times out in the middle of a block keeps its session,
    // so the rest of the block follows after the rejoin. Park what was already
    // taken and copy it back in front of the rest, to avoid losing packets that
    // the link layer has acknowledged. A restart clears the parked block.
    reg [11:0] parked;
    reg [11:0] parked_first;
    reg [7:0]  parked_count [0:11];
    reg [6:0]  restore_index;
    reg        restore_write;
    reg [6:0]  restore_address;

    // Push every forwarded request, pop when the idle builder opens the head.
    // A restart marks the port in every queued entry that holds it, because
    // the new session has lost those requests.
    wire        start_open   = (state == STATE_IDLE) && (start_count != 3'd0);
    wire [11:0] open_restart = start_restart[0] | (start_ports[0] & restarted);
    wire [2:0]  start_slot   = start_count - {2'b00, start_open};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_count <= 3'd0;
        else
            start_count <= start_count + {2'b00, readout_start} - {2'b00, start_open};
    end

    integer t;
    always @(posedge clk) begin
        for (t = 0; t < STARTS; t = t + 1) begin
            if (start_open && t < STARTS - 1) begin
                start_number[t]  <= start_number[t+1];
                start_type[t]    <= start_type[t+1];
                start_ports[t]   <= start_ports[t+1];
                start_restart[t] <= start_restart[t+1] | (start_ports[t+1] & restarted);
            end else begin
                start_restart[t] <= start_restart[t] | (start_ports[t] & restarted);
            end
            if (readout_start && t == {29'd0, start_slot}) begin
                start_number[t]  <= readout_number;
                start_type[t]    <= readout_type;
                start_ports[t]   <= readout_ports;
                start_restart[t] <= readout_ports & restarted;
            end
        end
    end

    // Selected port
    wire        head_valid = queue_valid[current];
    wire [67:0] head_data  = queue_data[current*68 +: 68];
    wire        head_end   = queue_end[current];
    wire        head_bad   = queue_bad[current];
    wire [3:0]  head_type  = head_data[67:64];
    wire [11:0] current_bit = 12'h001 << current;

    // Staged packet
    reg         stage_valid;
    reg  [67:0] stage_data;
    reg         stage_end;
    reg         stage_bad;
    reg  [7:0]  offset;
    wire [3:0]  stage_type = stage_data[67:64];
    wire        stage_close = stage_valid && (stage_end || stage_type == TYPE_TRM || offset == 8'd127);

    // Block slots and descriptors
    reg  [2:0]  slots_written;
    reg  [2:0]  slots_read;
    wire [2:0]  slots_used = slots_written - slots_read;
    wire [3:0]  descriptor_count;
    reg         descriptor_push;
    reg  [DESCRIPTOR_WIDTH-1:0] descriptor_in;
    wire        descriptor_room = descriptor_count <= 4'd6;
    wire        block_room = (slots_used < 3'd4) && descriptor_room;

    // Time-outs and drops
    // The first expiry marks the ports that never showed their HDR. After it the
    // timer runs only while the builder waits for the current port with room to
    // take its block, so back-pressure never times a port out, and each expiry
    // marks only that port.
    reg         open_timed_out;
    reg         late_timed_out;
    wire [11:0] dropped = open ? (pending & lost) : 12'h000;

    // A restart of a port that has not finished its transfer loses the
    // transfer, even when the port already left the sub-event at its drop
    wire [11:0] restart_lost = open ? ((pending | missing) & restarted) : 12'h000;
    wire        waiting = (state == STATE_BLOCK) && !late && block_room && !stage_valid;
    wire        starved = waiting && !head_valid && !parked[current];

    // Select the current port's drop and expiry from per-port terms
    // Combine the terms of every port first and select once, so the queues'
    // valid flags pass one select instead of a decode and a second select.
    wire [11:0] drop_terms      = pending & lost;
    wire [11:0] starve_terms    = pending & ~queue_valid & ~parked;
    wire [11:0] unchecked_terms = pending & ~checked;
    wire        dropped_current = open && drop_terms[current];
    wire        expired_current = open_timed_out &&
                                  (inactivity ? (waiting && starve_terms[current]) : unchecked_terms[current]);
    wire [11:0] expired = inactivity ? (current_bit & {12{expired_current}}) :
                          open_timed_out ? unchecked_terms : 12'h000;
    wire        abort_open = !late && (dropped_current || expired_current);
    wire        abort_late = late && (lost[current] || late_timed_out);
    wire        abort = late ? abort_late : abort_open;

    // Finish a block whose last packet is staged unless the port restarted
    wire        cut = abort && !(stage_close && !restarted[current]);
    wire [7:0]  cut_count = offset + {7'd0, stage_valid};

    // Copy a parked block back before taking the rest of it
    wire        restoring = (state == STATE_BLOCK) && parked[current] && block_room && !abort;
    wire        restore_last = restore_index == parked_count[current][6:0] - 7'd1;

    // Take packets only while the staged one does not end the block
    wire        reading = (state == STATE_BLOCK) && block_room && !stage_close && !abort && !parked[current];
    assign queue_ready = reading ? current_bit : 12'h000;
    wire        take = reading && head_valid;

    // Next port in rotation after the current one
    // Search the other ports on registered terms only and decide on the
    // current port last, so the expiry does not pass the priority search.
    wire [11:0] others_after = pending & ~dropped & ~current_bit &
                               ~((open_timed_out && !inactivity) ? ~checked : 12'h000);
    wire        current_stays = pending[current] && !dropped_current && !expired_current &&
                                !(stage_valid && stage_type == TYPE_TRM);
    reg  [11:0] above_mask;
    integer b;
    always @(*) begin
        for (b = 0; b < 12; b = b + 1)
            above_mask[b] = (b > current);
    end
    wire [11:0] above_current = others_after & above_mask;
    reg  [3:0]  other_port;
    integer n;
    always @(*) begin
        other_port = 4'd0;
        for (n = 11; n >= 0; n = n - 1)
            if (others_after[n])
                other_port = n[3:0];
        for (n = 11; n >= 0; n = n - 1)
            if (above_current[n])
                other_port = n[3:0];
    end
    wire        others_found = others_after != 12'h000;
    wire [3:0]  next_port  = others_found ? other_port : (current_stays ? current : 4'd0);
    wire        next_found = others_found || current_stays;

    // Compare every port's head with the open trigger number, one cycle behind
    reg  [11:0] head_match;
    reg  [11:0] head_other;
    reg         check_armed;
    integer h;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_match <= 12'h000;
            head_other <= 12'h000;
        end else begin
            for (h = 0; h < 12; h = h + 1) begin
                head_match[h] <= queue_valid[h] && queue_data[h*68+64 +: 4] == TYPE_HDR &&
                                 queue_data[h*68 +: 16] == open_number;
                head_other[h] <= queue_valid[h] && !(queue_data[h*68+64 +: 4] == TYPE_HDR &&
                                 queue_data[h*68 +: 16] == open_number);
            end
        end
    end

    // Compare the selected port's head with every queued readout that holds the port.
    // One port at a time, to avoid a comparator for every port and entry.
    reg         head_queued;
    integer     e;
    always @(*) begin
        head_queued = 1'b0;
        for (e = 0; e < STARTS; e = e + 1)
            if (e < start_count && start_ports[e][current] && head_data[15:0] == start_number[e])
                head_queued = 1'b1;
        head_queued = head_queued && head_valid && head_type == TYPE_HDR;
    end

    // Mark a port that answers a queued readout missing, and leave its head for that readout
    wire [11:0] unchecked = pending & ~checked & ~dropped & ~expired;
    wire [11:0] skipped = (state == STATE_CLASSIFY && head_queued) ? (current_bit & pending) : 12'h000;

    // Lowest pending port whose head is not the open readout's HDR
    wire [11:0] late_heads = unchecked & head_other & {12{check_armed}};
    reg  [3:0]  check_port;
    integer u;
    always @(*) begin
        check_port = 4'd0;
        for (u = 11; u >= 0; u = u - 1)
            if (late_heads[u])
                check_port = u[3:0];
    end

    // Lowest live port with data while idle
    wire [11:0] stray = queue_valid & ~lost;
    reg  [3:0]  waiting_port;
    integer w;
    always @(*) begin
        waiting_port = 4'd0;
        for (w = 11; w >= 0; w = w - 1)
            if (stray[w])
                waiting_port = w[3:0];
    end

    // Lowest pending port
    wire [11:0] live_pending = pending & ~dropped & ~expired;
    reg  [3:0]  lowest_pending;
    integer l;
    always @(*) begin
        lowest_pending = 4'd0;
        for (l = 11; l >= 0; l = l - 1)
            if (live_pending[l])
                lowest_pending = l[3:0];
    end

    // Compare the timers one cycle ahead, so no adder sits on the take path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_timed_out <= 1'b0;
            late_timed_out <= 1'b0;
        end else begin
            open_timed_out <= open && state != STATE_CLOSE && !open_timed_out && !(inactivity && take) &&
                              elapsed > readout_timeout_us;
            late_timed_out <= late && state != STATE_LATE_CLOSE && !late_timed_out &&
                              late_elapsed > readout_timeout_us;
        end
    end

    // Park memory, one block of 128 words for each port
    wire [63:0] park_word;
    lib_sram_sdp #(
        .WIDTH(64),
        .DEPTH(2048)
    ) park_memory (
        .clk     (clk),
        .wr_en   (stage_valid),
        .wr_addr ({current, offset[6:0]}),
        .wr_data (stage_data[63:0]),
        .rd_en   (restoring),
        .rd_addr ({current, restore_index}),
        .rd_data (park_word)
    );

    // Block memory, four slots of 128 words
    wire [63:0] block_word;
    wire        block_read;
    wire [8:0]  block_read_address;
    lib_sram_sdp #(
        .WIDTH(64),
        .DEPTH(512)
    ) block_memory (
        .clk     (clk),
        .wr_en   ((stage_valid && !cut) || restore_write),
        .wr_addr ({slots_written[1:0], restore_write ? restore_address : offset[6:0]}),
        .wr_data (restore_write ? park_word : stage_data[63:0]),
        .rd_en   (block_read),
        .rd_addr (block_read_address),
        .rd_data (block_word)
    );

    // Sum the half-words of a DAT payload
    wire [15:0] stage_sum = stage_data[63:48] + stage_data[47:32] + stage_data[31:16] + stage_data[15:0];

    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                 <= STATE_IDLE;
            current               <= 4'd0;
            open                  <= 1'b0;
            open_number           <= 16'h0000;
            open_type             <= 8'h00;
            pending               <= 12'h000;
            checked               <= 12'h000;
            missing               <= 12'h000;
            error                 <= 12'h000;
            session_lost          <= 12'h000;
            flag_restart          <= 1'b0;
            flag_timeout          <= 1'b0;
            flag_hung             <= 1'b0;
            inactivity            <= 1'b0;
            status                <= 16'h0000;
            elapsed               <= 16'h0000;
            late                  <= 1'b0;
            late_from_open        <= 1'b0;
            late_missing          <= 12'h000;
            late_error            <= 12'h000;
            late_restart          <= 1'b0;
            late_timeout          <= 1'b0;
            late_hung             <= 1'b0;
            late_elapsed          <= 16'h0000;
            first_block           <= 12'h000;
            parked                <= 12'h000;
            parked_first          <= 12'h000;
            restore_index         <= 7'd0;
            restore_write         <= 1'b0;
            restore_address       <= 7'd0;
            check_armed           <= 1'b0;
            stage_valid           <= 1'b0;
            stage_data            <= 68'h0;
            stage_end             <= 1'b0;
            stage_bad             <= 1'b0;
            offset                <= 8'd0;
            slots_written         <= 3'd0;
            descriptor_push       <= 1'b0;
            descriptor_in         <= {DESCRIPTOR_WIDTH{1'b0}};
            readout_done          <= 1'b0;
            readout_missing       <= 12'h000;
            readout_status        <= 16'h0000;
            readout_timeout_event <= 1'b0;
            late_event            <= 1'b0;
            for (i = 0; i < 12; i = i + 1) begin
                transfer_sum[i]    <= 16'h0000;
                transfer_number[i] <= 16'h0000;
                parked_count[i]    <= 8'd0;
            end
        end else begin
            descriptor_push       <= 1'b0;
            restore_write         <= restoring;
            restore_address       <= restore_index;
            parked                <= parked & ~restarted;
            readout_done          <= 1'b0;
            readout_timeout_event <= 1'b0;
            late_event            <= 1'b0;


            // Mark lost and timed-out ports missing
            if (open) begin
                if (open_timed_out || (inactivity && !starved))
                    elapsed <= 16'h0000;
                else if (tick_us && elapsed != 16'hFFFF)
                    elapsed <= elapsed + 1'b1;
                if (open_timed_out)
                    inactivity <= 1'b1;
                missing      <= missing | dropped | expired | skipped;
                pending      <= pending & ~dropped & ~expired & ~skipped;
                session_lost <= session_lost | restart_lost;
                flag_restart <= flag_restart | (restart_lost != 12'h000);
                flag_hung    <= flag_hung | (((missing | dropped) & hung) != 12'h000);
                flag_timeout <= flag_timeout | (expired != 12'h000);
                readout_timeout_event <= (expired != 12'h000) && !flag_timeout;
            end
            if (late && tick_us && late_elapsed != 16'hFFFF)
                late_elapsed <= late_elapsed + 1'b1;

            // Stage the taken packet
            stage_valid <= take;
            if (take) begin
                stage_data <= head_data;
                stage_end  <= head_end;
                stage_bad  <= head_bad;
            end

            case (state)
                STATE_IDLE: begin
                    // Open the next readout, with the ports whose session restarted missing
                    if (start_open) begin
                        open          <= 1'b1;
                        open_number   <= start_number[0];
                        open_type     <= start_type[0];
                        pending       <= start_ports[0] & ~open_restart;
                        checked       <= 12'h000;
                        check_armed   <= 1'b0;
                        missing       <= open_restart;
                        error         <= 12'h000;
                        session_lost  <= open_restart;
                        flag_restart  <= open_restart != 12'h000;
                        flag_timeout  <= 1'b0;
                        flag_hung     <= 1'b0;
                        inactivity    <= 1'b0;
                        status        <= 16'h0000;
                        elapsed       <= 16'h0000;
                        state         <= STATE_CHECK;
                    end else if (stray != 12'h000 && !readout_start) begin
                        current        <= waiting_port;
                        late_from_open <= 1'b0;
                        state          <= STATE_LATE_HEADER;
                    end
                end

                // Look at the first packet of every pending port before the header goes out.
                // Skip the first cycle, whose compare used the previous trigger number.
                STATE_CHECK: begin
                    check_armed <= 1'b1;
                    if (check_armed)
                        checked <= checked | (head_match & pending);
                    if (unchecked == 12'h000) begin
                        state <= STATE_OPEN_HEADER;
                    end else if (late_heads != 12'h000) begin
                        current <= check_port;
                        state   <= STATE_CLASSIFY;
                    end
                end

                // Leave a head that answers a queued readout in place, send anything else as late data
                STATE_CLASSIFY: begin
                    if (head_queued || !head_valid) begin
                        state <= STATE_CHECK;
                    end else begin
                        check_armed    <= 1'b0;
                        late_from_open <= 1'b1;
                        state          <= STATE_LATE_HEADER;
                    end
                end

                STATE_OPEN_HEADER: begin
                    if (descriptor_room) begin
                        descriptor_push <= 1'b1;
                        descriptor_in   <= {KIND_HEADER, 1'b0, open_number, 4'h0, open_type, 12'h000};
                        first_block     <= 12'hFFF;
                        current         <= lowest_pending;
                        state           <= (live_pending != 12'h000) ? STATE_BLOCK : STATE_CLOSE;
                    end
                end

                STATE_BLOCK: begin
                    // Store the staged packet
                    if (stage_valid) begin
                        offset <= offset + 1'b1;
                        if (stage_type == TYPE_HDR) begin
                            transfer_sum[current]    <= 16'h0000;
                            transfer_number[current] <= stage_data[15:0];
                        end else if (stage_type == TYPE_DAT) begin
                            transfer_sum[current] <= transfer_sum[current] + stage_sum;
                        end
                    end

                    // Copy the parked block back into the slot
                    if (restoring) begin
                        restore_index <= restore_index + 1'b1;
                        if (restore_last) begin
                            parked[current]      <= 1'b0;
                            first_block[current] <= parked_first[current];
                            offset               <= parked_count[current];
                            restore_index        <= 7'd0;
                        end
                    end

                    if (cut) begin
                        offset        <= 8'd0;
                        stage_valid   <= 1'b0;
                        restore_index <= 7'd0;

                        // Park the partial block unless the session is gone
                        if (!parked[current] && !restarted[current] && cut_count != 8'd0) begin
                            parked[current]       <= 1'b1;
                            parked_first[current] <= first_block[current];
                            parked_count[current] <= cut_count;
                        end
                        if (late) begin
                            late_missing <= late_missing | current_bit;
                            late_restart <= late_restart | restarted[current];
                            late_timeout <= late_timeout | late_timed_out;
                            late_hung    <= late_hung | hung[current];
                            state        <= STATE_LATE_CLOSE;
                        end else begin
                            current <= next_port;
                            state   <= next_found ? STATE_BLOCK : STATE_CLOSE;
                        end
                    end else if (stage_close) begin
                        descriptor_push <= 1'b1;
                        descriptor_in   <= {KIND_BLOCK, late, current + 4'd1, 1'b0, stage_bad,
                                            stage_type == TYPE_TRM, first_block[current],
                                            offset + 8'd1, 24'h000000};
                        slots_written <= slots_written + 1'b1;
                        offset        <= 8'd0;
                        first_block[current] <= 1'b0;

                        // Check the transfer at its TRM
                        if (stage_bad) begin
                            if (late)
                                late_error <= late_error | current_bit;
                            else
                                error <= error | current_bit;
                        end
                        if (stage_type == TYPE_TRM) begin
                            if (stage_data[15:0] != transfer_sum[current]) begin
                                if (late)
                                    late_error <= late_error | current_bit;
                                else
                                    error <= error | current_bit;
                            end
                            if (!late)
                                status <= status | stage_data[31:16];
                        end

                        if (late) begin
                            if (stage_type == TYPE_TRM)
                                state <= STATE_LATE_CLOSE;
                        end else begin
                            if (stage_type == TYPE_TRM)
                                pending[current] <= 1'b0;
                            current <= next_port;
                            state   <= next_found ? STATE_BLOCK : STATE_CLOSE;
                        end
                    end
                end

                STATE_CLOSE: begin
                    if (descriptor_room) begin
                        descriptor_push <= 1'b1;
                        descriptor_in   <= {KIND_TRAILER, 1'b0, 12'h000, flag_hung, flag_timeout, flag_restart,
                                            1'b0, missing, error | session_lost};
                        readout_done    <= 1'b1;
                        readout_missing <= missing;
                        readout_status  <= status | {missing != 12'h000, 15'h0000};
                        open            <= 1'b0;
                        pending         <= 12'h000;
                        state           <= STATE_IDLE;
                    end
                end

                STATE_LATE_HEADER: begin
                    if (descriptor_room) begin
                        descriptor_push <= 1'b1;
                        // Number a remainder with the HDR last taken or parked from the port
                        descriptor_in   <= {KIND_HEADER, 1'b1,
                                            (!parked[current] && head_valid && head_type == TYPE_HDR) ?
                                                head_data[15:0] : transfer_number[current],
                                            24'h000000};
                        first_block[current] <= head_valid && head_type == TYPE_HDR;
                        late          <= 1'b1;
                        late_missing  <= 12'h000;
                        late_error    <= 12'h000;
                        late_restart  <= 1'b0;
                        late_timeout  <= 1'b0;
                        late_hung     <= 1'b0;
                        late_elapsed  <= 16'h0000;
                        state         <= STATE_BLOCK;
                    end
                end

                default: begin
                    if (descriptor_room) begin
                        descriptor_push <= 1'b1;
                        descriptor_in   <= {KIND_TRAILER, 1'b1, 12'h000, late_hung, late_timeout, late_restart,
                                            1'b1, late_missing, late_error};
                        late_event      <= 1'b1;
                        late            <= 1'b0;
                        state           <= late_from_open ? STATE_CHECK : STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Descriptor queue
    wire                        descriptor_valid;
    wire                        descriptor_pop;
    wire [DESCRIPTOR_WIDTH-1:0] descriptor;
    core_reg_fifo #(
        .WIDTH(DESCRIPTOR_WIDTH),
        .DEPTH(8),
        .COUNT_WIDTH(4)
    ) descriptor_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (descriptor_push),
        .push_data (descriptor_in),
        .out_valid (descriptor_valid),
        .out_ready (descriptor_pop),
        .out_data  (descriptor),
        .count     (descriptor_count)
    );

    wire [1:0]  descriptor_kind  = descriptor[42:41];
    wire        descriptor_late  = descriptor[40];
    wire [15:0] field_a          = descriptor[39:24];
    wire [11:0] field_b          = descriptor[23:12];
    wire [11:0] field_c          = descriptor[11:0];
    wire [7:0]  block_count      = field_a[7:0];

    // Emit words through one landing stage so block memory words stay in order
    wire [2:0]  output_count;
    reg         land_valid;
    reg         land_from_memory;
    reg  [65:0] land_word;
    reg         land_late;
    reg  [7:0]  emit_index;
    reg  [31:0] word_count;
    reg  [31:0] issue_seq;
    wire        room  = (output_count + land_valid) <= 3'd2;
    wire        issue = descriptor_valid && room;

    assign block_read         = issue && descriptor_kind == KIND_BLOCK && emit_index != 8'd0;
    assign block_read_address = {slots_read[1:0], emit_index[6:0] - 7'd1};
    assign descriptor_pop     = issue && (descriptor_kind == KIND_HEADER ||
                                          (descriptor_kind == KIND_BLOCK && emit_index == block_count) ||
                                          (descriptor_kind != KIND_HEADER && descriptor_kind != KIND_BLOCK &&
                                           emit_index != 8'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            land_valid       <= 1'b0;
            land_from_memory <= 1'b0;
            land_word        <= 66'h0;
            land_late        <= 1'b0;
            emit_index       <= 8'd0;
            word_count       <= 32'd0;
            issue_seq        <= 32'd0;
            slots_read       <= 3'd0;
        end else begin
            land_valid       <= issue;
            land_from_memory <= block_read;
            if (issue) begin
                land_late  <= descriptor_late;
                word_count <= word_count + 1'b1;
                case (descriptor_kind)
                    KIND_HEADER: begin
                        land_word  <= {1'b0, descriptor_late, hub_address, field_a, field_b[7:0], 8'h01, 16'h0000};
                        word_count <= 32'd1;
                    end
                    KIND_BLOCK: begin
                        land_word <= {1'b0, descriptor_late, 16'hB10C, 4'h0, field_a[15:12],
                                      5'b00000, field_a[10:8], 8'h00, block_count, 16'h0000};
                        if (emit_index == block_count) begin
                            emit_index <= 8'd0;
                            slots_read <= slots_read + 1'b1;
                        end else begin
                            emit_index <= emit_index + 1'b1;
                        end
                    end
                    default: begin
                        if (emit_index == 8'd0) begin
                            land_word  <= {1'b0, descriptor_late, 16'hE0F5, 3'b000, field_b, 1'b0,
                                           3'b000, field_c, 1'b0, 12'h000, field_a[3:0]};
                            emit_index <= 8'd1;
                        end else begin
                            land_word  <= {1'b1, descriptor_late, word_count + 32'd1, issue_seq};
                            emit_index <= 8'd0;
                            issue_seq  <= issue_seq + 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    wire [65:0] output_word;
    core_reg_fifo #(
        .WIDTH(66),
        .DEPTH(4),
        .COUNT_WIDTH(3)
    ) output_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (land_valid),
        .push_data (land_from_memory ? {1'b0, land_late, block_word} : land_word),
        .out_valid (event_valid),
        .out_ready (event_ready),
        .out_data  (output_word),
        .count     (output_count)
    );

    assign event_last = output_word[65];
    assign event_late = output_word[64];
    assign event_data = output_word[63:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            event_seq <= 32'd0;
        else if (event_valid && event_ready && event_last)
            event_seq <= event_seq + 1'b1;
    end

endmodule
