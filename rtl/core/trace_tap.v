// Trace tap of one lane side

module trace_tap #(
    parameter FIRST_PORT = 0,
    parameter PORTS = 7,
    parameter TIME_SOURCE = 1,
    parameter FIFO_DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // receive streams of this side's PHYs
    input  wire [PORTS-1:0]      rx_pkt_valid,
    input  wire [PORTS*80-1:0]   rx_pkt,
    input  wire [PORTS-1:0]      rx_error,

    // time base, driven by the left tap and taken by the right one
    output wire [31:0]           time_gray,
    output wire                  time_running,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]           time_gray_in,
    input  wire                  time_running_in,
    /* verilator lint_on UNUSEDSIGNAL */

    // settings from sdram_clk, stable while settings_enable is high
    input  wire                  settings_enable,
    input  wire [14:0]           settings_selectors,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  settings_trigger_any,
    input  wire [15:0]           settings_trigger_number,
    /* verilator lint_on UNUSEDSIGNAL */

    // records in sdram_clk
    input  wire                  sdram_clk,
    input  wire                  sdram_rst_n,
    output wire                  record_valid,
    input  wire                  record_ready,
    output wire [141:0]          record_data,
    output wire [FIFO_DEPTH_LOG2:0] record_level
);

    // settings enable
    wire enabled;

    lib_sync enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (settings_enable),
        .q     (enabled)
    );

    // time base
    wire [31:0] stamp;
    wire        stamp_unknown;
    wire        source_running;

    // Gray to binary in two steps. Each bit first takes the parity of the
    // Gray bits above it within its byte, then the parities of the bytes above.
    function [31:0] byte_parities;
        input [31:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                byte_parities[bit_index] = ^((gray[8*(bit_index/8) +: 8]) >> (bit_index % 8));
        end
    endfunction

    function [31:0] gray_to_binary;
        input [31:0] partial;
        integer bit_index;
        integer byte_index;
        begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                gray_to_binary[bit_index] = partial[bit_index];
                for (byte_index = bit_index / 8 + 1; byte_index < 4; byte_index = byte_index + 1)
                    gray_to_binary[bit_index] = gray_to_binary[bit_index] ^ partial[8*byte_index];
            end
        end
    endfunction

    generate
        if (TIME_SOURCE) begin : time_source
            reg  [31:0] time_count;
            reg  [31:0] gray_count;
            reg         counting;
            wire [31:0] time_next = time_count + 1'b1;

            // count left lane cycles
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    time_count <= 32'd0;
                    counting   <= 1'b0;
                end else begin
                    time_count <= time_next;
                    counting   <= 1'b1;
                end
            end

            // The Gray copy has no reset and holds its value through a reset,
            // so it changes in one bit per cycle or only after the reset ends,
            // when the right side is already ignoring it.
            always @(posedge clk) begin
                if (counting)
                    gray_count <= time_next ^ (time_next >> 1);
            end

            assign time_gray = gray_count;
            assign time_running = counting;
            assign stamp = time_count;
            assign stamp_unknown = 1'b0;
            assign source_running = 1'b1;
        end else begin : time_copy
            wire [31:0] gray_synced;
            reg  [31:0] time_partial;
            reg  [31:0] time_copied;
            reg  [2:0]  hold;

            lib_sync #(.WIDTH(32)) gray_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (time_gray_in),
                .q     (gray_synced)
            );

            lib_sync #(.RESET_VALUE(1'b1)) source_reset_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (time_running_in),
                .q     (source_running)
            );

            // ignore the count until four cycles after the left reset ends
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    hold <= 3'd4;
                else if (!source_running)
                    hold <= 3'd4;
                else if (hold != 3'd0)
                    hold <= hold - 1'b1;
            end

            assign time_gray = 32'd0;
            assign time_running = 1'b0;

            // Convert and correct in registers of their own, so the count is
            // four cycles old: two in the synchronizer and two here.
            always @(posedge clk) begin
                time_partial <= byte_parities(gray_synced);
                time_copied  <= gray_to_binary(time_partial) + 32'd4;
            end

            assign stamp_unknown = !source_running || (hold != 3'd0);
            assign stamp = stamp_unknown ? 32'd0 : time_copied;
        end
    endgenerate

    // Register the PHY outputs and the stamp of their cycle together, so the
    // PHYs along the edge reach only these registers.
    reg [PORTS-1:0]    input_valid;
    reg [PORTS-1:0]    input_error;
    reg [PORTS*80-1:0] input_packet;
    reg [31:0]         input_stamp;
    reg                input_unknown;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            input_unknown <= 1'b1;
        else
            input_unknown <= stamp_unknown;
    end

    // packet fields, read only with an arrival
    always @(posedge clk) begin
        input_valid  <= rx_pkt_valid;
        input_error  <= rx_error;
        input_packet <= rx_pkt;
        input_stamp  <= stamp;
    end

    // chosen ports and trigger candidates
    reg  [PORTS-1:0] chosen;
    reg  [3:0]       local_number;
    wire [PORTS-1:0] candidate;
    wire [PORTS-1:0] candidate_now;
    wire [PORTS-1:0] arrival;
    reg  [PORTS-1:0] input_arrival;

    integer selector_port;
    integer selector;

    always @(*) begin
        for (selector_port = 0; selector_port < PORTS; selector_port = selector_port + 1) begin
            chosen[selector_port] = 1'b0;
            local_number = FIRST_PORT[3:0] + selector_port[3:0];
            for (selector = 0; selector < 3; selector = selector + 1)
                if (settings_selectors[5*selector+4] && settings_selectors[5*selector +: 4] == local_number)
                    chosen[selector_port] = 1'b1;
        end
    end

    // Register the chosen ports. The settings are stable long before the
    // synchronized enable rises, so the copy is never a cycle late.
    reg [PORTS-1:0] watching;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            watching <= {PORTS{1'b0}};
        else
            watching <= chosen & {PORTS{enabled}};
    end

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : ports
            // Watch port 0 for HDR packets on the trigger channel, compared
            // on the way into the input register.
            if (FIRST_PORT + port == 0) begin : trigger_watch
                wire [7:0]  header_high = rx_pkt[80*port+72 +: 8];
                wire [15:0] number = rx_pkt[80*port +: 16];
                wire header_match = header_high == 8'h10;
                wire number_match = settings_trigger_any || number == settings_trigger_number;
                reg  trigger_seen;

                assign candidate_now[port] = rx_pkt_valid[port] && header_match && number_match;

                always @(posedge clk) begin
                    trigger_seen <= candidate_now[port];
                end

                assign candidate[port] = trigger_seen;
            end else begin : no_trigger
                assign candidate_now[port] = 1'b0;
                assign candidate[port] = 1'b0;
            end

            // decide on the way into the input register
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    input_arrival[port] <= 1'b0;
                else
                    input_arrival[port] <= ((rx_pkt_valid[port] || rx_error[port]) && watching[port]) ||
                                           (enabled && candidate_now[port]);
            end

            assign arrival[port] = input_arrival[port];
        end
    endgenerate


    // one waiting record per port
    reg [PORTS-1:0]    slot_valid;
    reg [31:0]         slot_time      [0:PORTS-1];
    reg [79:0]         slot_packet    [0:PORTS-1];
    reg [PORTS-1:0]    slot_error;
    reg [PORTS-1:0]    slot_restart;
    reg [PORTS-1:0]    slot_candidate;
    reg [PORTS-1:0]    slot_chosen;
    reg [PORTS*PORTS-1:0] older;
    reg [PORTS-1:0]    grant;
    reg [PORTS-1:0]    slot_lost;
    reg [PORTS-1:0]    port_lost;
    reg [PORTS-1:0]    dropped;
    reg [3:0]          dropped_count;
    reg [11:0]         lost_count;

    wire fifo_ready;
    reg  out_valid;
    reg  picked;
    reg  [PORTS-1:0] picked_slot;

    // Pick a slot in one cycle and copy it out in the next, and refill the
    // output register and the slots only when they are empty, so the FIFO's
    // full flag reaches no wide enable. The picked slot stays valid until the
    // copy, so the grant never reaches the valid flags, but it counts as free
    // in the copy cycle, where an arrival refills it after the copy has read
    // it. A slot still full at its port's next packet has waited a whole slot
    // time, so its FIFO is full and the record is lost either way.
    wire pick = (|slot_valid) && !picked && !out_valid;
    wire push = picked;
    wire [PORTS-1:0] held = slot_valid & ~(picked_slot & {PORTS{push}});
    wire [PORTS-1:0] load = arrival & ~held;
    wire [PORTS-1:0] drop = arrival & held;

    // Keep this cycle's loads for the restart flags, which are written a
    // cycle after their slot. A loaded slot is copied out two cycles later at
    // the earliest (pick, then push), so the copy always sees the flag.
    reg [PORTS-1:0] loaded;
    reg [PORTS-1:0] loaded_chosen;
    reg             loaded_unknown;
    reg             loaded_running;

    // The time restart still to be flagged is kept one cycle behind, from
    // the registered loads, so it holds the pending state of the loads that
    // the flags below are written for.
    reg restart_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded          <= {PORTS{1'b0}};
            loaded_chosen   <= {PORTS{1'b0}};
            loaded_running  <= 1'b1;
            restart_pending <= (TIME_SOURCE != 0);
        end else begin
            loaded         <= load & {PORTS{enabled}};
            loaded_chosen  <= load & watching;
            loaded_running <= source_running;
            if (!loaded_running)
                restart_pending <= 1'b1;
            else if ((|loaded_chosen) && !loaded_unknown)
                restart_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        loaded_unknown <= input_unknown;
    end

    // Flag only the lowest chosen port of a cycle after a time restart,
    // because that record is written first and the others follow it.
    reg [PORTS-1:0] restart_flag;
    reg             lower_chosen;
    integer flag_port;

    always @(*) begin
        lower_chosen = 1'b0;
        for (flag_port = 0; flag_port < PORTS; flag_port = flag_port + 1) begin
            restart_flag[flag_port] = restart_pending && !(loaded_chosen[flag_port] && lower_chosen);
            lower_chosen = lower_chosen || loaded_chosen[flag_port];
        end
    end

    // grant the oldest waiting record, lower port first on a tie
    integer grant_port;

    always @(*) begin
        for (grant_port = 0; grant_port < PORTS; grant_port = grant_port + 1)
            grant[grant_port] = slot_valid[grant_port] &&
                                !(|(slot_valid & older[PORTS*grant_port +: PORTS]));
    end

    integer i;
    integer j;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_valid <= {PORTS{1'b0}};
        else if (!enabled)
            slot_valid <= {PORTS{1'b0}};
        else
            slot_valid <= held | load;
    end

    // Slot contents and age order, no reset. Each holds a defined value
    // whenever its slot is valid. The writer zeroes an error slot's packet.
    always @(posedge clk) begin
        for (i = 0; i < PORTS; i = i + 1) begin
            if (load[i]) begin
                slot_time[i]      <= input_stamp;
                slot_packet[i]    <= input_packet[80*i +: 80];
                slot_error[i]     <= input_error[i] && !input_valid[i];
                slot_candidate[i] <= candidate[i];
                slot_chosen[i]    <= watching[i];
                slot_lost[i]      <= port_lost[i];
            end

            if (loaded[i])
                slot_restart[i] <= restart_flag[i] || loaded_unknown;

            // age order
            for (j = 0; j < PORTS; j = j + 1) begin
                if (load[i])
                    older[PORTS*i+j] <= (j != i) && (held[j] || (load[j] && j < i));
                else if (load[j])
                    older[PORTS*i+j] <= 1'b0;
            end
        end
    end

    // A dropped record marks its port, and the port's next record that is
    // loaded carries the lost flag. Records already waiting in a slot or the
    // FIFO arrived before the loss, so they never take the flag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_lost <= {PORTS{1'b0}};
        else if (!enabled)
            port_lost <= {PORTS{1'b0}};
        else
            port_lost <= (port_lost & ~load) | drop;
    end

    // Count the dropped records two cycles late, so the count and its
    // adder are registered apart from the slot logic.
    function [3:0] ones;
        input [PORTS-1:0] bits;
        integer bit_index;
        begin
            ones = 4'd0;
            for (bit_index = 0; bit_index < PORTS; bit_index = bit_index + 1)
                ones = ones + {3'd0, bits[bit_index]};
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped       <= {PORTS{1'b0}};
            dropped_count <= 4'd0;
        end else begin
            dropped       <= drop & {PORTS{enabled}};
            dropped_count <= ones(dropped);
        end
    end

    // records lost since the last one passed on, held at all ones
    wire [12:0] lost_sum = {1'b0, push ? 12'd0 : lost_count} + {9'd0, dropped_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lost_count <= 12'd0;
        else if (!enabled)
            lost_count <= 12'd0;
        else
            lost_count <= lost_sum[12] ? 12'hFFF : lost_sum[11:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            picked <= 1'b0;
        else
            picked <= pick;
    end

    always @(posedge clk) begin
        if (pick)
            picked_slot <= grant;
    end

    // form the picked record
    reg [127:0] record;
    reg         record_candidate;
    reg         record_chosen;
    reg [3:0]   port_number;

    integer record_port;

    always @(*) begin
        record = 128'd0;
        record_candidate = 1'b0;
        record_chosen = 1'b0;
        port_number = 4'd0;
        for (record_port = 0; record_port < PORTS; record_port = record_port + 1) begin
            if (picked_slot[record_port]) begin
                port_number = FIRST_PORT[3:0] + record_port[3:0];
                record = record | {slot_time[record_port], 4'd0, port_number,
                                   4'd0, slot_restart[record_port], slot_lost[record_port],
                                   slot_error[record_port], 1'b0, slot_packet[record_port]};
                record_candidate = record_candidate | slot_candidate[record_port];
                record_chosen = record_chosen | slot_chosen[record_port];
            end
        end
    end

    // register the record ahead of the FIFO
    reg [141:0] out_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (push)
            out_valid <= 1'b1;
        else if (fifo_ready)
            out_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (push)
            out_data <= {lost_count, record_candidate, record_chosen, record};
    end

    // cross into sdram_clk
    /* verilator lint_off UNUSEDSIGNAL */
    wire [FIFO_DEPTH_LOG2:0] read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    lib_fifo_dc #(
        .WIDTH      (142),
        .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
    ) records (
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_valid (out_valid),
        .wr_ready (fifo_ready),
        .wr_data  (out_data),
        .wr_level (record_level),
        .rd_clk   (sdram_clk),
        .rd_rst_n (sdram_rst_n),
        .rd_valid (record_valid),
        .rd_ready (record_ready),
        .rd_data  (record_data),
        .rd_level (read_level)
    );

endmodule
