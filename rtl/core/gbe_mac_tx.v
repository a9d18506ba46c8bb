// Gigabit MAC transmitter

module gbe_mac_tx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enable,
    input  wire        pause_load,
    input  wire [15:0] pause_quanta,
    output wire        between_frames,

    input  wire        arp_valid,
    output wire        arp_start,
    output wire        arp_take,
    input  wire [7:0]  arp_byte,
    input  wire        arp_end,

    input  wire        datagram_valid,
    output wire        datagram_start,
    output wire        datagram_take,
    input  wire [7:0]  datagram_byte,
    input  wire        datagram_end,

    output reg  [3:0]  rgmii_txd_rise,
    output reg  [3:0]  rgmii_txd_fall,
    output reg         rgmii_tx_ctl_rise,
    output reg         rgmii_tx_ctl_fall
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] BODY     = 3'd2;
    localparam [2:0] PAD      = 3'd3;
    localparam [2:0] FCS      = 3'd4;
    localparam [2:0] GAP      = 3'd5;

    localparam [5:0]  MIN_BODY  = 6'd60;
    localparam [3:0]  GAP_BYTES = 4'd12;

    // Register the crossed pause request and the enable once more here, so
    // that no path runs from a synchronizer or the settings copy straight
    // into the start decision.
    reg        pause_load_seen;
    reg [15:0] pause_quanta_seen;
    reg        enable_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pause_load_seen <= 1'b0;
            enable_seen     <= 1'b0;
        end else begin
            pause_load_seen <= pause_load;
            enable_seen     <= enable;
        end
    end

    always @(posedge clk)
        pause_quanta_seen <= pause_quanta;

    // pause timer
    reg  [15:0] pause_left;
    reg  [5:0]  pause_slot;
    reg         paused;

    // One quantum is 512 bit times, 64 cycles of the byte clock. A new PAUSE
    // frame replaces whatever is left of the previous one. The paused flag is
    // kept in step with pause_left != 0 from the values before the update.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pause_left <= 16'h0;
            pause_slot <= 6'd0;
            paused     <= 1'b0;
        end else if (pause_load_seen) begin
            pause_left <= pause_quanta_seen;
            pause_slot <= 6'd0;
            paused     <= (pause_quanta_seen != 16'h0);
        end else if (paused) begin
            pause_slot <= pause_slot + 6'd1;
            if (pause_slot == 6'd63) begin
                pause_left <= pause_left - 16'h1;
                paused     <= (pause_left != 16'h1);
            end
        end
    end

    // frame sequencer
    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [5:0]  length;
    reg         long_enough;
    reg         use_arp;
    reg         in_body;
    reg         start_window;
    reg         allow_copy;

    reg  [7:0]  a_byte;
    reg         a_enable;
    reg         a_data;
    reg         a_fcs;
    reg  [1:0]  a_fcs_index;

    // Decide in the last gap cycle as well, so back-to-back frames keep
    // exactly twelve idle bytes. The source hears of it one cycle later,
    // which still leaves it seven preamble cycles before its first byte.
    // Every input of the decision is a register, and start_window is set one
    // cycle ahead of the idle state or the last gap cycle.
    wire go              = start_window && enable_seen && !paused;
    wire choose_arp      = go && arp_valid;
    wire choose_datagram = go && !arp_valid && datagram_valid;
    wire go_start        = choose_arp || choose_datagram;
    wire gap_ending      = (state == GAP) && (count == GAP_BYTES - 4'd2);
    reg  arp_chosen;
    reg  datagram_chosen;

    assign arp_start      = arp_chosen;
    assign datagram_start = datagram_chosen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arp_chosen      <= 1'b0;
            datagram_chosen <= 1'b0;
            start_window    <= 1'b1;
            allow_copy      <= 1'b1;
        end else begin
            arp_chosen      <= choose_arp;
            datagram_chosen <= choose_datagram;
            start_window    <= !go_start && (start_window || gap_ending);
            allow_copy      <= !go_start && (start_window || state == GAP ||
                                             (state == FCS && count == 4'd3));
        end
    end

    assign arp_take       = in_body && use_arp;
    assign datagram_take  = in_body && !use_arp;
    wire [7:0] source_byte = use_arp ? arp_byte : datagram_byte;
    wire       source_end  = use_arp ? arp_end  : datagram_end;

    // The configuration is read only from the preamble on, so it may change
    // in any idle or gap cycle. allow_copy is high exactly in those cycles
    // and drops in the cycle after a start is chosen.
    assign between_frames = allow_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= 4'd0;
            length      <= 6'd0;
            long_enough <= 1'b0;
            use_arp     <= 1'b0;
            in_body     <= 1'b0;
            a_byte      <= 8'h00;
            a_enable    <= 1'b0;
            a_data      <= 1'b0;
            a_fcs       <= 1'b0;
            a_fcs_index <= 2'd0;
        end else begin
            a_data      <= 1'b0;
            a_fcs       <= 1'b0;
            a_fcs_index <= 2'd0;

            case (state)
                PREAMBLE: begin
                    a_byte   <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    a_enable <= 1'b1;
                    count    <= count + 4'd1;
                    if (count == 4'd7) begin
                        state       <= BODY;
                        in_body     <= 1'b1;
                        length      <= 6'd0;
                        long_enough <= 1'b0;
                    end
                end

                BODY: begin
                    a_byte   <= source_byte;
                    a_enable <= 1'b1;
                    a_data   <= 1'b1;
                    length   <= length + 6'd1;
                    if (length == MIN_BODY - 6'd2)
                        long_enough <= 1'b1;
                    if (source_end) begin
                        state   <= long_enough ? FCS : PAD;
                        in_body <= 1'b0;
                        count   <= 4'd0;
                    end
                end

                PAD: begin
                    a_byte   <= 8'h00;
                    a_enable <= 1'b1;
                    a_data   <= 1'b1;
                    length   <= length + 6'd1;
                    if (length == MIN_BODY - 6'd2)
                        long_enough <= 1'b1;
                    if (long_enough) begin
                        state <= FCS;
                        count <= 4'd0;
                    end
                end

                FCS: begin
                    a_byte      <= 8'h00;
                    a_enable    <= 1'b1;
                    a_fcs       <= 1'b1;
                    a_fcs_index <= count[1:0];
                    count       <= count + 4'd1;
                    if (count == 4'd3) begin
                        state <= GAP;
                        count <= 4'd0;
                    end
                end

                default: begin
                    a_byte   <= 8'h00;
                    a_enable <= 1'b0;
                    if (state == GAP)
                        count <= count + 4'd1;
                    if (state == GAP && count == GAP_BYTES - 4'd1)
                        state <= IDLE;
                    if (go_start) begin
                        state   <= PREAMBLE;
                        count   <= 4'd0;
                        use_arp <= choose_arp;
                    end
                end
            endcase
        end
    end

    // frame check sequence
    reg  [7:0]  b_byte;
    reg         b_enable;
    reg         b_data;
    reg         b_fcs;
    reg  [1:0]  b_fcs_index;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    gbe_crc32 transmit_crc (
        .crc_in  (crc),
        .data    (b_byte),
        .crc_out (crc_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_byte      <= 8'h00;
            b_enable    <= 1'b0;
            b_data      <= 1'b0;
            b_fcs       <= 1'b0;
            b_fcs_index <= 2'd0;
            crc         <= 32'hFFFFFFFF;
        end else begin
            b_byte      <= a_byte;
            b_enable    <= a_enable;
            b_data      <= a_data;
            b_fcs       <= a_fcs;
            b_fcs_index <= a_fcs_index;
            if (b_data)
                crc <= crc_next;
            else if (!b_fcs)
                crc <= 32'hFFFFFFFF;
        end
    end

    // drive pins
    wire [31:0] fcs = ~crc;
    wire [7:0]  out_byte = b_fcs ? fcs[b_fcs_index * 8 +: 8] : b_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rgmii_txd_rise    <= 4'h0;
            rgmii_txd_fall    <= 4'h0;
            rgmii_tx_ctl_rise <= 1'b0;
            rgmii_tx_ctl_fall <= 1'b0;
        end else begin
            rgmii_txd_rise    <= out_byte[3:0];
            rgmii_txd_fall    <= out_byte[7:4];
            rgmii_tx_ctl_rise <= b_enable;
            rgmii_tx_ctl_fall <= b_enable;
        end
    end

endmodule
