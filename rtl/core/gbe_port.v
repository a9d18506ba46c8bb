// Gigabit event-builder port

module gbe_port (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        event_valid,
    output wire        event_ready,
    input  wire [63:0] event_data,
    input  wire        event_last,
    input  wire        event_late,
    input  wire [31:0] event_seq,

    input  wire [47:0] config_source_mac,
    input  wire [31:0] config_source_ip,
    input  wire [15:0] config_source_port,
    input  wire [47:0] config_destination_mac,
    input  wire [31:0] config_destination_ip,
    input  wire [15:0] config_destination_port,
    input  wire        config_enable,

    output reg  [31:0] status_frames_sent,
    output reg  [31:0] status_pause_frames,
    output reg  [31:0] status_fcs_errors,
    output reg  [31:0] status_arp_replies,

    input  wire        gbe_tx_clk,
    input  wire        gbe_tx_rst_n,
    output wire [3:0]  rgmii_txd_rise,
    output wire [3:0]  rgmii_txd_fall,
    output wire        rgmii_tx_ctl_rise,
    output wire        rgmii_tx_ctl_fall,

    input  wire        gbe_rx_clk,
    input  wire        gbe_rx_rst_n,
    input  wire [3:0]  rgmii_rxd_rise,
    input  wire [3:0]  rgmii_rxd_fall,
    input  wire        rgmii_rx_ctl_rise,
    input  wire        rgmii_rx_ctl_fall
);

    localparam [1:0] TAG_DATA  = 2'b00;
    localparam [1:0] TAG_LAST  = 2'b01;
    localparam [1:0] TAG_START = 2'b10;

    localparam CONFIG_WIDTH = 48 + 32 + 16 + 48 + 32 + 16 + 1;

    // Put a start word carrying the sequence number and late flag ahead of
    // every sub-event, so the framer has them before the first datagram.
    reg         in_subevent;
    wire        fifo_write_ready;
    wire [65:0] fifo_write_data = in_subevent ? {(event_last ? TAG_LAST : TAG_DATA), event_data}
                                              : {TAG_START, 31'h0, event_late, event_seq};

    assign event_ready = in_subevent && fifo_write_ready;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            in_subevent <= 1'b0;
        else if (event_valid && fifo_write_ready)
            in_subevent <= in_subevent ? !event_last : 1'b1;
    end

    // bridge to transmit clock
    wire        fifo_read_valid;
    wire        fifo_read_ready;
    wire [65:0] fifo_read_data;
    wire        word_ready;
    wire [9:0]  write_level_unused;
    wire [9:0]  read_level_unused;

    lib_fifo_dc #(
        .WIDTH      (66),
        .DEPTH_LOG2 (9),
        .RAM_STYLE  ("block")
    ) bridge (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (event_valid),
        .wr_ready (fifo_write_ready),
        .wr_data  (fifo_write_data),
        .wr_level (write_level_unused),
        .rd_clk   (gbe_tx_clk),
        .rd_rst_n (gbe_tx_rst_n),
        .rd_valid (fifo_read_valid),
        .rd_ready (fifo_read_ready),
        .rd_data  (fifo_read_data),
        .rd_level (read_level_unused)
    );

    // Register the FIFO output, because the block RAM read data arrives late
    // in the cycle and the framer decodes the tag of every word. The FIFO is
    // read only into an empty register, so its read handshake comes from a
    // register and not through the framer. That halves the read rate to one
    // word in two cycles, four times the line rate.
    reg         word_valid;
    reg  [65:0] word_data;

    assign fifo_read_ready = !word_valid;

    always @(posedge gbe_tx_clk or negedge gbe_tx_rst_n) begin
        if (!gbe_tx_rst_n)
            word_valid <= 1'b0;
        else if (fifo_read_ready)
            word_valid <= fifo_read_valid;
        else if (word_ready)
            word_valid <= 1'b0;
    end

    always @(posedge gbe_tx_clk) begin
        if (fifo_read_ready && fifo_read_valid)
            word_data <= fifo_read_data;
    end

    // copy configuration
    wire                    between_frames;
    wire [CONFIG_WIDTH-1:0] tx_config;

    gbe_config_sync #(
        .WIDTH       (CONFIG_WIDTH),
        .RESET_WIDTH (1)
    ) config_crossing (
        .source_clk        (core_clk),
        .source_rst_n      (core_rst_n),
        .source_data       ({config_source_mac, config_source_ip, config_source_port,
                             config_destination_mac, config_destination_ip,
                             config_destination_port, config_enable}),
        .destination_clk   (gbe_tx_clk),
        .destination_rst_n (gbe_tx_rst_n),
        .destination_allow (between_frames),
        .destination_data  (tx_config)
    );

    wire [47:0] source_mac       = tx_config[192:145];
    wire [31:0] source_ip        = tx_config[144:113];
    wire [15:0] source_port      = tx_config[112:97];
    wire [47:0] destination_mac  = tx_config[96:49];
    wire [31:0] destination_ip   = tx_config[48:17];
    wire [15:0] destination_port = tx_config[16:1];
    wire        enable           = tx_config[0];

    // receive
    wire        rx_arp_seen;
    wire [47:0] rx_arp_sender_mac;
    wire [31:0] rx_arp_sender_ip;
    wire [31:0] rx_arp_target_ip;
    wire        rx_pause_seen;
    wire [15:0] rx_pause_quanta;
    wire        rx_frame_error;

    gbe_mac_rx receiver (
        .clk               (gbe_rx_clk),
        .rst_n             (gbe_rx_rst_n),
        .rgmii_rxd_rise    (rgmii_rxd_rise),
        .rgmii_rxd_fall    (rgmii_rxd_fall),
        .rgmii_rx_ctl_rise (rgmii_rx_ctl_rise),
        .rgmii_rx_ctl_fall (rgmii_rx_ctl_fall),
        .arp_seen          (rx_arp_seen),
        .arp_sender_mac    (rx_arp_sender_mac),
        .arp_sender_ip     (rx_arp_sender_ip),
        .arp_target_ip     (rx_arp_target_ip),
        .pause_seen        (rx_pause_seen),
        .pause_quanta      (rx_pause_quanta),
        .frame_error       (rx_frame_error)
    );

    // The ARP and PAUSE fields stay unchanged for at least one minimum frame
    // after their event, far longer than the six transmit cycles the event
    // needs to cross and be registered, so they are sampled without
    // synchronizers.
    wire       arp_request;
    wire       pause_load;
    wire [1:0] arp_request_count_unused;
    wire [1:0] pause_load_count_unused;

    gbe_event_cross arp_crossing (
        .source_clk        (gbe_rx_clk),
        .source_rst_n      (gbe_rx_rst_n),
        .source_event      (rx_arp_seen),
        .destination_clk   (gbe_tx_clk),
        .destination_rst_n (gbe_tx_rst_n),
        .destination_pulse (arp_request),
        .destination_count (arp_request_count_unused)
    );

    gbe_event_cross pause_crossing (
        .source_clk        (gbe_rx_clk),
        .source_rst_n      (gbe_rx_rst_n),
        .source_event      (rx_pause_seen),
        .destination_clk   (gbe_tx_clk),
        .destination_rst_n (gbe_tx_rst_n),
        .destination_pulse (pause_load),
        .destination_count (pause_load_count_unused)
    );

    // transmit sources
    wire       arp_valid;
    wire       arp_start;
    wire       arp_take;
    wire [7:0] arp_byte;
    wire       arp_end;
    wire       arp_sent;

    gbe_arp responder (
        .clk                (gbe_tx_clk),
        .rst_n              (gbe_tx_rst_n),
        .local_mac          (source_mac),
        .local_ip           (source_ip),
        .request            (arp_request),
        .request_sender_mac (rx_arp_sender_mac),
        .request_sender_ip  (rx_arp_sender_ip),
        .request_target_ip  (rx_arp_target_ip),
        .frame_valid        (arp_valid),
        .frame_start        (arp_start),
        .frame_take         (arp_take),
        .frame_byte         (arp_byte),
        .frame_end          (arp_end),
        .reply_sent         (arp_sent)
    );

    wire       datagram_valid;
    wire       datagram_start;
    wire       datagram_take;
    wire [7:0] datagram_byte;
    wire       datagram_end;
    wire       datagram_sent;

    gbe_framer framer (
        .clk              (gbe_tx_clk),
        .rst_n            (gbe_tx_rst_n),
        .enable           (enable),
        .source_mac       (source_mac),
        .source_ip        (source_ip),
        .source_port      (source_port),
        .destination_mac  (destination_mac),
        .destination_ip   (destination_ip),
        .destination_port (destination_port),
        .word_valid       (word_valid),
        .word_ready       (word_ready),
        .word_data        (word_data),
        .frame_valid      (datagram_valid),
        .frame_start      (datagram_start),
        .frame_take       (datagram_take),
        .frame_byte       (datagram_byte),
        .frame_end        (datagram_end),
        .datagram_sent    (datagram_sent)
    );

    gbe_mac_tx transmitter (
        .clk               (gbe_tx_clk),
        .rst_n             (gbe_tx_rst_n),
        .enable            (enable),
        .pause_load        (pause_load),
        .pause_quanta      (rx_pause_quanta),
        .between_frames    (between_frames),
        .arp_valid         (arp_valid),
        .arp_start         (arp_start),
        .arp_take          (arp_take),
        .arp_byte          (arp_byte),
        .arp_end           (arp_end),
        .datagram_valid    (datagram_valid),
        .datagram_start    (datagram_start),
        .datagram_take     (datagram_take),
        .datagram_byte     (datagram_byte),
        .datagram_end      (datagram_end),
        .rgmii_txd_rise    (rgmii_txd_rise),
        .rgmii_txd_fall    (rgmii_txd_fall),
        .rgmii_tx_ctl_rise (rgmii_tx_ctl_rise),
        .rgmii_tx_ctl_fall (rgmii_tx_ctl_fall)
    );

    // status counters
    wire [1:0] frames_sent_count;
    wire [1:0] arp_replies_count;
    wire [1:0] pause_frames_count;
    wire [1:0] fcs_errors_count;
    wire [3:0] status_pulse_unused;

    gbe_event_cross frames_sent_crossing (
        .source_clk        (gbe_tx_clk),
        .source_rst_n      (gbe_tx_rst_n),
        .source_event      (datagram_sent),
        .destination_clk   (core_clk),
        .destination_rst_n (core_rst_n),
        .destination_pulse (status_pulse_unused[0]),
        .destination_count (frames_sent_count)
    );

    gbe_event_cross arp_replies_crossing (
        .source_clk        (gbe_tx_clk),
        .source_rst_n      (gbe_tx_rst_n),
        .source_event      (arp_sent),
        .destination_clk   (core_clk),
        .destination_rst_n (core_rst_n),
        .destination_pulse (status_pulse_unused[1]),
        .destination_count (arp_replies_count)
    );

    gbe_event_cross pause_frames_crossing (
        .source_clk        (gbe_rx_clk),
        .source_rst_n      (gbe_rx_rst_n),
        .source_event      (rx_pause_seen),
        .destination_clk   (core_clk),
        .destination_rst_n (core_rst_n),
        .destination_pulse (status_pulse_unused[2]),
        .destination_count (pause_frames_count)
    );

    gbe_event_cross fcs_errors_crossing (
        .source_clk        (gbe_rx_clk),
        .source_rst_n      (gbe_rx_rst_n),
        .source_event      (rx_frame_error),
        .destination_clk   (core_clk),
        .destination_rst_n (core_rst_n),
        .destination_pulse (status_pulse_unused[3]),
        .destination_count (fcs_errors_count)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_frames_sent  <= 32'h0;
            status_pause_frames <= 32'h0;
            status_fcs_errors   <= 32'h0;
            status_arp_replies  <= 32'h0;
        end else begin
            status_frames_sent  <= status_frames_sent  + {30'h0, frames_sent_count};
            status_pause_frames <= status_pause_frames + {30'h0, pause_frames_count};
            status_fcs_errors   <= status_fcs_errors   + {30'h0, fcs_errors_count};
            status_arp_replies  <= status_arp_replies  + {30'h0, arp_replies_count};
        end
    end

endmodule
