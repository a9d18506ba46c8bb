// Trace writer, registers and readback

module trace_capture #(
    parameter RING_LOG2 = 22,
    parameter CAS_LATENCY = 2,
    parameter READ_LATENCY = CAS_LATENCY + 3,
    parameter INIT_CYCLES = 10000,
    parameter REFRESH_INTERVAL = 760
) (
    input  wire         sdram_clk,
    input  wire         sdram_rst_n,

    // records from the left (ports 0 to 6) and right taps
    input  wire         left_valid,
    output wire         left_ready,
    input  wire [141:0] left_data,
    input  wire         right_valid,
    output wire         right_ready,
    input  wire [141:0] right_data,

    // settings to the taps
    output reg          settings_enable,
    output wire [14:0]  settings_selectors,
    output wire         settings_trigger_any,
    output wire [15:0]  settings_trigger_number,

    // register port, one access outstanding
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         register_request_valid,
    output wire         register_request_ready,
    input  wire         register_request_write,
    input  wire [3:0]   register_request_address,
    input  wire [31:0]  register_request_data,
    output wire         register_reply_valid,
    input  wire         register_reply_ready,
    output wire [31:0]  register_reply_data,
    output wire [1:0]   register_reply_status,

    // SDRAM pins, each from a register
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [3:0]   sdram_dqm,
    output wire [31:0]  sdram_dq_out,
    output wire         sdram_dq_enable,
    input  wire [31:0]  sdram_dq_in
);

    localparam [3:0] REGISTER_CONTROL       = 4'd0;
    localparam [3:0] REGISTER_PORTS         = 4'd1;
    localparam [3:0] REGISTER_PRE_WINDOW    = 4'd2;
    localparam [3:0] REGISTER_POST_WINDOW   = 4'd3;
    localparam [3:0] REGISTER_STATUS        = 4'd4;
    localparam [3:0] REGISTER_WRITE_POINTER = 4'd5;
    localparam [3:0] REGISTER_READ_ADDRESS  = 4'd6;
    localparam [3:0] REGISTER_READ_DATA     = 4'd7;
    localparam [3:0] REGISTER_READ_DATA_1   = 4'd8;
    localparam [3:0] REGISTER_READ_DATA_2   = 4'd9;
    localparam [3:0] REGISTER_READ_DATA_3   = 4'd10;
    localparam [3:0] REGISTER_COMMAND       = 4'd11;
    localparam [3:0] REGISTER_TRIGGER_INDEX = 4'd12;
    localparam [3:0] REGISTER_WRITTEN       = 4'd13;
    localparam [3:0] REGISTER_LOST          = 4'd14;

    localparam [2:0] STATE_STOPPED = 3'd0;
    localparam [2:0] STATE_RING    = 3'd1;
    localparam [2:0] STATE_PRE     = 3'd2;
    localparam [2:0] STATE_ARMED   = 3'd3;
    localparam [2:0] STATE_POST    = 3'd4;
    localparam [2:0] STATE_DONE    = 3'd5;

    localparam [21:0] RING_MASK = (22'd1 << RING_LOG2) - 1'b1;

    // core side: one access at a time
    wire        request_fifo_ready;
    wire        reply_fifo_valid;
    wire [33:0] reply_fifo_data;
    reg         outstanding;
    reg         reply_lost;

    assign register_request_ready = request_fifo_ready && !outstanding;
    assign register_reply_valid = reply_fifo_valid || reply_lost;
    assign register_reply_data = reply_lost ? 32'd0 : reply_fifo_data[31:0];
    assign register_reply_status = reply_lost ? 2'b00 : reply_fifo_data[33:32];

    // Answer with zero when the SDRAM side resets under an access. The request
    // FIFO never fills with one access outstanding, so its ready only drops in
    // a reset, which also clears the reply FIFO.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            outstanding <= 1'b0;
            reply_lost  <= 1'b0;
        end else begin
            if (register_request_valid && register_request_ready)
                outstanding <= 1'b1;
            else if (register_reply_valid && register_reply_ready)
                outstanding <= 1'b0;

            if (register_reply_valid && register_reply_ready)
                reply_lost <= 1'b0;
            else if (outstanding && !request_fifo_ready && !reply_fifo_valid)
                reply_lost <= 1'b1;
        end
    end

    wire        request_valid;
    wire [36:0] request_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  request_write_level;
    wire [2:0]  request_read_level;
    wire [2:0]  reply_write_level;
    wire [2:0]  reply_read_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        request_take;
    wire        reply_push;
    wire        reply_room;
    reg  [33:0] reply_word;

    lib_fifo_dc #(
        .WIDTH      (37),
        .DEPTH_LOG2 (2),
        .RAM_STYLE  ("reg")
    ) requests (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (register_request_valid && !outstanding),
        .wr_ready (request_fifo_ready),
        .wr_data  ({register_request_write, register_request_address, register_request_data}),
        .wr_level (request_write_level),
        .rd_clk   (sdram_clk),
        .rd_rst_n (sdram_rst_n),
        .rd_valid (request_valid),
        .rd_ready (request_take),
        .rd_data  (request_word),
        .rd_level (request_read_level)
    );

    lib_fifo_dc #(
        .WIDTH      (34),
        .DEPTH_LOG2 (2),
        .RAM_STYLE  ("reg")
    ) replies (
        .wr_clk   (sdram_clk),
        .wr_rst_n (sdram_rst_n),
        .wr_valid (reply_push),
        .wr_ready (reply_room),
        .wr_data  (reply_word),
        .wr_level (reply_write_level),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (reply_fifo_valid),
        .rd_ready (register_reply_ready && !reply_lost),
        .rd_data  (reply_fifo_data),
        .rd_level (reply_read_level)
    );

    // settings and status
    reg         mode_triggered;
    reg         trigger_any;
    reg  [15:0] trigger_number;
    reg  [14:0] selectors;
    reg  [21:0] pre_window;
    reg  [21:0] post_window;
    reg  [2:0]  state;
    reg         triggered;
    reg         stopped;
    reg         refused;
    reg  [21:0] write_index;
    reg  [21:0] trigger_index;
    reg  [21:0] window_count;
    reg  [31:0] records_written;
    reg         written_full;
    reg  [31:0] records_lost;
    reg  [21:0] read_address;
    reg  [95:0] readback;

    // The windows count down, so their end is a compare with one.
    wire window_last = (window_count == 22'd1);
    wire post_empty = (post_window == 22'd0);

    wire running = (state == STATE_RING) || (state == STATE_PRE) ||
                   (state == STATE_ARMED) || (state == STATE_POST);

    assign settings_selectors = selectors;
    assign settings_trigger_any = trigger_any;
    assign settings_trigger_number = trigger_number;

    // hold one record of each side in a register after its FIFO
    reg          left_held;
    reg  [141:0] left_record;
    reg          right_held;
    reg  [141:0] right_record;
    wire         left_taken;
    wire         right_taken;

    // Refill a holding register only once it is empty, which keeps the
    // SDRAM side out of the FIFO read path. A side then gives a record every
    // second cycle, twice the rate the SDRAM takes them.
    assign left_ready = !left_held;
    assign right_ready = !right_held;

    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            left_held  <= 1'b0;
            right_held <= 1'b0;
        end else begin
            if (left_taken)
                left_held <= 1'b0;
            else if (left_ready)
                left_held <= left_valid;
            if (right_taken)
                right_held <= 1'b0;
            else if (right_ready)
                right_held <= right_valid;
        end
    end

    always @(posedge sdram_clk) begin
        if (left_ready && left_valid)
            left_record <= left_data;
        if (right_ready && right_valid)
            right_record <= right_data;
    end

    // Merge the two sides, older timestamp first. The compare is registered,
    // so a merge waits one cycle after either holding register changes.
    wire [31:0] time_difference = left_record[127:96] - right_record[127:96];
    reg         left_first;
    reg         compare_fresh;
    wire        take_left = left_held && (!right_held || left_first);
    reg         merged_valid;
    reg  [141:0] merged;
    wire        take;
    wire        merge_take = (left_held || right_held) && !merged_valid && compare_fresh;
    wire        holds_change = left_taken || right_taken || (left_ready && left_valid) ||
                               (right_ready && right_valid);

    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            left_first    <= 1'b0;
            compare_fresh <= 1'b0;
        end else begin
            left_first    <= time_difference[31] || time_difference == 32'd0;
            compare_fresh <= !holds_change;
        end
    end

    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n)
            merged_valid <= 1'b0;
        else if (merge_take)
            merged_valid <= 1'b1;
        else if (take)
            merged_valid <= 1'b0;
    end

    always @(posedge sdram_clk) begin
        if (merge_take)
            merged <= take_left ? left_record : right_record;
    end

    wire        offer_candidate = merged[129];
    wire        offer_chosen = merged[128];
    wire [11:0] offer_lost = merged[141:130];
    reg  [11:0] lost_step;
    wire [32:0] lost_sum = {1'b0, records_lost} + {21'd0, lost_step};

    reg          capture_valid;
    reg  [127:0] capture_record;
    reg  [21:0]  capture_index;
    reg          read_pending;
    reg          serving_read;
    wire         memory_ready;
    wire         memory_read_valid;
    wire [127:0] memory_read_data;
    wire         memory_initialized;

    wire capture_accept = memory_ready && !serving_read;
    wire read_accept = memory_ready && serving_read;
    wire room = !capture_valid;
    assign take = merged_valid && (!running || room);
    wire fire = offer_candidate && state == STATE_ARMED;
    wire keep = running && (!offer_candidate || offer_chosen || fire);
    wire store = take && keep;

    assign left_taken = merge_take && take_left;
    assign right_taken = merge_take && !take_left;

    // register access decode
    wire        access_write = request_word[36];
    wire [3:0]  access_address = request_word[35:32];
    wire [31:0] access_data = request_word[31:0];
    reg         register_busy;
    reg         reply_pending;
    reg         fetch_wait;
    reg         path_reset_seen;

    reg [2:0] settle_count;
    reg       settling;
    wire settings_access = access_write && access_address <= REGISTER_POST_WINDOW;

    // Hold a settings write until the taps have seen the enable fall, so the
    // settings never change under a synchronized enable.
    assign request_take = request_valid && !register_busy && reply_room &&
                          !(settings_access && !running && settling);
    assign reply_push = reply_pending && reply_room && !path_reset_seen;

    wire command_start = request_take && access_write && access_address == REGISTER_COMMAND && access_data[0];
    wire command_stop = request_take && access_write && access_address == REGISTER_COMMAND && access_data[1];
    wire settings_write = request_take && settings_access;

    reg [31:0] read_value;
    reg        unknown_address;
    reg        read_only;

    always @(*) begin
        read_value = 32'd0;
        unknown_address = 1'b0;
        read_only = 1'b0;
        case (access_address)
            REGISTER_CONTROL:       read_value = {trigger_number, 14'd0, trigger_any, mode_triggered};
            REGISTER_PORTS:         read_value = {8'd0, 3'd0, selectors[14:10], 3'd0, selectors[9:5], 3'd0, selectors[4:0]};
            REGISTER_PRE_WINDOW:    read_value = {10'd0, pre_window};
            REGISTER_POST_WINDOW:   read_value = {10'd0, post_window};
            REGISTER_STATUS: begin
                read_value = {23'd0, memory_initialized, (records_lost != 32'd0), refused, stopped, triggered, 1'b0, state};
                read_only = 1'b1;
            end
            REGISTER_WRITE_POINTER: begin
                read_value = {10'd0, write_index};
                read_only = 1'b1;
            end
            REGISTER_READ_ADDRESS:  read_value = {10'd0, read_address};
            REGISTER_READ_DATA: read_only = 1'b1;
            REGISTER_READ_DATA_1: begin
                read_value = readback[95:64];
                read_only = 1'b1;
            end
            REGISTER_READ_DATA_2: begin
                read_value = readback[63:32];
                read_only = 1'b1;
            end
            REGISTER_READ_DATA_3: begin
                read_value = readback[31:0];
                read_only = 1'b1;
            end
            REGISTER_COMMAND: ;
            REGISTER_TRIGGER_INDEX: begin
                read_value = {10'd0, trigger_index};
                read_only = 1'b1;
            end
            REGISTER_WRITTEN: begin
                read_value = records_written;
                read_only = 1'b1;
            end
            REGISTER_LOST: begin
                read_value = records_lost;
                read_only = 1'b1;
            end
            default: unknown_address = 1'b1;
        endcase
    end

    // serve register accesses
    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            register_busy   <= 1'b0;
            reply_pending   <= 1'b0;
            fetch_wait      <= 1'b0;
            path_reset_seen <= 1'b0;
            read_pending    <= 1'b0;
            read_address    <= 22'd0;
            readback        <= 96'd0;
        end else begin
            if (register_busy && !reply_room)
                path_reset_seen <= 1'b1;

            if (reply_pending) begin
                reply_pending <= 1'b0;
                register_busy <= 1'b0;
            end

            if (request_take) begin
                register_busy   <= 1'b1;
                path_reset_seen <= 1'b0;
                if (!access_write && access_address == REGISTER_READ_DATA) begin
                    fetch_wait   <= 1'b1;
                    read_pending <= 1'b1;
                end else begin
                    reply_pending <= 1'b1;
                end
                if (access_write && access_address == REGISTER_READ_ADDRESS)
                    read_address <= access_data[21:0];
                if (!access_write && access_address == REGISTER_READ_DATA_3)
                    read_address <= read_address + 1'b1;
            end

            if (read_accept)
                read_pending <= 1'b0;

            // fetched record
            if (memory_read_valid) begin
                readback <= memory_read_data[95:0];
                if (fetch_wait) begin
                    fetch_wait    <= 1'b0;
                    reply_pending <= 1'b1;
                end
            end
        end
    end

    // reply word, no reset
    always @(posedge sdram_clk) begin
        if (request_take && !(!access_write && access_address == REGISTER_READ_DATA))
            reply_word <= {access_write && read_only, unknown_address, access_write ? access_data : read_value};
        else if (memory_read_valid && fetch_wait)
            reply_word <= {2'b00, memory_read_data[127:96]};
    end

    // settings, taken only while stopped
    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            mode_triggered <= 1'b0;
            trigger_any    <= 1'b0;
            trigger_number <= 16'd0;
            selectors      <= 15'd0;
            pre_window     <= 22'd0;
            post_window    <= 22'd0;
            refused        <= 1'b0;
        end else begin
            if (settings_write && running)
                refused <= 1'b1;
            else if (request_take && access_write && access_address == REGISTER_COMMAND && access_data[2])
                refused <= 1'b0;

            if (settings_write && !running) begin
                case (access_address)
                    REGISTER_CONTROL: begin
                        mode_triggered <= access_data[0];
                        trigger_any    <= access_data[1];
                        trigger_number <= access_data[31:16];
                    end
                    REGISTER_PORTS:
                        selectors <= {access_data[20:16], access_data[12:8], access_data[4:0]};
                    REGISTER_PRE_WINDOW:
                        pre_window <= access_data[21:0];
                    default:
                        post_window <= access_data[21:0];
                endcase
            end
        end
    end

    // capture state and ring writer
    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            state           <= STATE_STOPPED;
            settings_enable <= 1'b0;
            triggered       <= 1'b0;
            stopped         <= 1'b0;
            write_index     <= 22'd0;
            trigger_index   <= 22'd0;
            window_count    <= 22'd0;
            records_written <= 32'd0;
            records_lost    <= 32'd0;
            lost_step       <= 12'd0;
            capture_valid   <= 1'b0;
            written_full    <= 1'b0;
        end else begin
            if (capture_accept)
                capture_valid <= 1'b0;

            // count records lost in the taps, one cycle later
            lost_step <= (take && running) ? offer_lost : 12'd0;
            if (lost_sum[32])
                records_lost <= 32'hFFFF_FFFF;
            else
                records_lost <= lost_sum[31:0];

            // write one record
            if (store) begin
                capture_valid  <= 1'b1;
                write_index    <= (write_index + 1'b1) & RING_MASK;
                if (!written_full)
                    records_written <= records_written + 1'b1;
                if (records_written == 32'hFFFF_FFFE)
                    written_full <= 1'b1;

                case (state)
                    STATE_PRE: begin
                        window_count <= window_count - 1'b1;
                        if (window_last)
                            state <= STATE_ARMED;
                    end
                    STATE_ARMED: begin
                        if (fire) begin
                            triggered     <= 1'b1;
                            trigger_index <= write_index;
                            window_count  <= post_window;
                            state         <= post_empty ? STATE_DONE : STATE_POST;
                        end
                    end
                    STATE_POST: begin
                        window_count <= window_count - 1'b1;
                        if (window_last)
                            state <= STATE_DONE;
                    end
                    default: ;
                endcase
            end

            // start and stop
            if (command_start && !running) begin
                state           <= !mode_triggered ? STATE_RING :
                                   (pre_window == 22'd0) ? STATE_ARMED : STATE_PRE;
                triggered       <= 1'b0;
                stopped         <= 1'b0;
                write_index     <= 22'd0;
                trigger_index   <= 22'd0;
                window_count    <= pre_window;
                records_written <= 32'd0;
                written_full    <= 1'b0;
                records_lost    <= 32'd0;
            end else if (command_stop && (running || state == STATE_DONE)) begin
                state   <= STATE_STOPPED;
                stopped <= 1'b1;
            end

            settings_enable <= running && !command_stop &&
                               !(store && state == STATE_POST && window_last) &&
                               !(store && fire && post_empty);
        end
    end

    // Let the capture register follow the merge and the write index while it
    // is empty. A store needs it empty, so it then holds exactly the stored
    // record until the controller takes it. The packet of an error record is
    // zeroed here rather than in the taps, where it would load every slot.
    always @(posedge sdram_clk) begin
        if (!capture_valid) begin
            capture_record <= merged[127:0] | {47'd0, fire, 80'd0};
            capture_index  <= write_index;
            if (merged[81])
                capture_record[79:0] <= 80'd0;
        end
    end

    // count down after the enable falls
    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            settle_count <= 3'd0;
            settling     <= 1'b0;
        end else begin
            if (settings_enable)
                settle_count <= 3'd7;
            else if (settle_count != 3'd0)
                settle_count <= settle_count - 1'b1;
            settling <= settings_enable || settle_count[2:1] != 2'd0;
        end
    end

    // hold a readback once it is chosen, so capture cannot starve it
    always @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n)
            serving_read <= 1'b0;
        else if (read_accept)
            serving_read <= 1'b0;
        else if (read_pending && !capture_valid)
            serving_read <= 1'b1;
    end

    sdram_ctrl #(
        .CAS_LATENCY      (CAS_LATENCY),
        .READ_LATENCY     (READ_LATENCY),
        .INIT_CYCLES      (INIT_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL)
    ) memory (
        .clk             (sdram_clk),
        .rst_n           (sdram_rst_n),
        .request_valid   (serving_read || capture_valid),
        .request_ready   (memory_ready),
        .request_write   (!serving_read),
        .request_address (serving_read ? {read_address, 2'b00} : {capture_index, 2'b00}),
        .request_data    (capture_record),
        .read_valid      (memory_read_valid),
        .read_data       (memory_read_data),
        .initialized     (memory_initialized),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_enable (sdram_dq_enable),
        .sdram_dq_in     (sdram_dq_in)
    );

endmodule
