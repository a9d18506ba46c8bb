// Readout hub core

module hub_core (
    input  wire [1:0]   lane_clk,
    input  wire [1:0]   lane_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_hard_rst_n,
    input  wire         gbe_tx_clk,
    input  wire         gbe_tx_rst_n,
    input  wire         gbe_rx_clk,
    input  wire         gbe_rx_rst_n,
    input  wire         sdram_clk,
    input  wire         sdram_rst_n,

    // Lanes, port p in bits [4*p +: 4] and [p]
    input  wire [51:0]  lane_rx_bits,
    output wire [51:0]  lane_tx_bits,
    output wire [12:0]  lane_delay_step,
    output wire [12:0]  lane_delay_up,
    output wire [12:0]  lane_delay_reset,
    input  wire [12:0]  lane_delay_limit,

    // RGMII nibbles
    output wire [3:0]   rgmii_txd_rise,
    output wire [3:0]   rgmii_txd_fall,
    output wire         rgmii_tx_ctl_rise,
    output wire         rgmii_tx_ctl_fall,
    input  wire [3:0]   rgmii_rxd_rise,
    input  wire [3:0]   rgmii_rxd_fall,
    input  wire         rgmii_rx_ctl_rise,
    input  wire         rgmii_rx_ctl_fall,

    // Host bridge, core clock
    input  wire         host_request_valid,
    output wire         host_request_ready,
    input  wire [67:0]  host_request_data,
    output wire         host_reply_valid,
    input  wire         host_reply_ready,
    output wire [67:0]  host_reply_data,

    // SDRAM pins, each from a register in the controller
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
    input  wire [31:0]  sdram_dq_in,

    // Domain reset requests: lane left, lane right, core, GbE transmit,
    // GbE receive, SDRAM, host
    output wire [6:0]   soft_reset
);

    // link layer core sides, port p channel c at p*3+c
    wire [38:0]      rx_valid;
    wire [38:0]      rx_credit;
    wire [39*68-1:0] rx_data;
    wire [12:0]      rx_block_end;
    wire [12:0]      rx_block_bad;
    wire [38:0]      tx_valid;
    wire [38:0]      tx_ready;
    wire [39*68-1:0] tx_data;
    wire [12:0]      port_up;
    wire [12:0]      port_restart;
    wire [12:0]      port_lock;
    wire [12:0]      port_hung;
    wire [12:0]      port_drop;
    wire [12:0]      port_left;

    // Hung-port status for HUNG_PORTS and HUNG_DROPS
    wire [12:0]      hung_ports;
    wire             hung_drop_event;

    wire [38:0]      crossbar_rx_credit;
    wire [11:0]      builder_credit;

    // PHY receive streams for the trace taps, in each side's lane clock
    wire [12:0]      phy_rx_valid;
    wire [13*80-1:0] phy_rx_packet;
    wire [12:0]      phy_rx_error;

    genvar port;
    generate
        for (port = 0; port < 13; port = port + 1) begin : ports
            localparam SIDE = (port < 7) ? 0 : 1;

            wire        tx_pkt_valid;
            wire [79:0] tx_pkt;
            wire        tx_pkt_take;
            wire [7:0]  tx_os_type;
            wire [31:0] tx_os_data;
            wire        tx_os_urgent;
            wire        tx_os_take;
            wire        rx_pkt_valid;
            wire [79:0] rx_pkt;
            wire        rx_os_valid;
            wire [7:0]  rx_os_type;
            wire [31:0] rx_os_data;
            wire        rx_error;
            wire        rx_locked;
            wire [6:0]  rx_tap;

            wire [2:0]      link_rx_valid;
            wire [2:0]      link_rx_ready;
            wire [3*68-1:0] link_rx_data;
            wire            link_block_end;
            wire            link_block_bad;
            wire [2:0]      link_tx_valid;
            wire [2:0]      link_tx_ready;
            wire [3*68-1:0] link_tx_data;
            wire            link_up;
            wire            link_restart;
            wire            link_lock;
            wire            link_hung;
            wire            link_drop;

            lane_phy phy (
                .clk          (lane_clk[SIDE]),
                .rst_n        (lane_rst_n[SIDE]),
                .rx_bits      (lane_rx_bits[4*port +: 4]),
                .tx_bits      (lane_tx_bits[4*port +: 4]),
                .delay_step   (lane_delay_step[port]),
                .delay_up     (lane_delay_up[port]),
                .delay_reset  (lane_delay_reset[port]),
                .delay_limit  (lane_delay_limit[port]),
                .tx_pkt_valid (tx_pkt_valid),
                .tx_pkt       (tx_pkt),
                .tx_pkt_take  (tx_pkt_take),
                .tx_os_type   (tx_os_type),
                .tx_os_data   (tx_os_data),
                .tx_os_urgent (tx_os_urgent),
                .tx_os_take   (tx_os_take),
                .rx_pkt_valid (rx_pkt_valid),
                .rx_pkt       (rx_pkt),
                .rx_os_valid  (rx_os_valid),
                .rx_os_type   (rx_os_type),
                .rx_os_data   (rx_os_data),
                .rx_error     (rx_error),
                .rx_locked    (rx_locked),
                .rx_tap       (rx_tap)
            );

            assign phy_rx_valid[port] = rx_pkt_valid;
            assign phy_rx_packet[80*port +: 80] = rx_pkt;
            assign phy_rx_error[port] = rx_error;

            // The uplink queue holds two blocks, a downstream queue four.
            link_layer #(
                .READOUT_DEPTH_LOG2 (port == 0 ? 8 : 9)
            ) link (
                .lane_clk          (lane_clk[SIDE]),
                .lane_rst_n        (lane_rst_n[SIDE]),
                .tx_pkt_valid      (tx_pkt_valid),
                .tx_pkt            (tx_pkt),
                .tx_pkt_take       (tx_pkt_take),
                .tx_os_type        (tx_os_type),
                .tx_os_data        (tx_os_data),
                .tx_os_urgent      (tx_os_urgent),
                .tx_os_take        (tx_os_take),
                .rx_pkt_valid      (rx_pkt_valid),
                .rx_pkt            (rx_pkt),
                .rx_os_valid       (rx_os_valid),
                .rx_os_type        (rx_os_type),
                .rx_os_data        (rx_os_data),
                .rx_error          (rx_error),
                .rx_locked         (rx_locked),
                .core_clk          (core_clk),
                .core_rst_n        (core_rst_n),
                .core_rx_valid     (link_rx_valid),
                .core_rx_ready     (link_rx_ready),
                .core_rx_data      (link_rx_data),
                .core_rx_block_end (link_block_end),
                .core_rx_block_bad (link_block_bad),
                .core_tx_valid     (link_tx_valid),
                .core_tx_ready     (link_tx_ready),
                .core_tx_data      (link_tx_data),
                .core_port_up      (link_up),
                .core_port_restart (link_restart),
                .core_port_hung    (link_hung),
                .core_port_drop    (link_drop)
            );

            // Bring lock to the core for status from a copy of the flag, so
            // the synchronizer does not pull the PHY's lock register away
            // from the slot logic that it drives.
            reg lock_status;
            always @(posedge lane_clk[SIDE])
                lock_status <= rx_locked;

            lib_sync lock_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (lock_status),
                .q     (link_lock)
            );

            // Register every stream at the port end, next to the link layer.
            // The crossbar, builder and endpoint register them again at their end.
            // The uplink's readout channel ends in a two-entry crossbar queue,
            // a downstream one in a four-entry builder queue.
            xbar_port #(
                .READOUT_CREDITS (port == 0 ? 2 : 4),
                .CLOSE_CHANNELS  (port == 0 ? 3'b111 : 3'b110)
            ) boundary (
                .clk               (core_clk),
                .rst_n             (core_rst_n),
                .link_rx_valid     (link_rx_valid),
                .link_rx_ready     (link_rx_ready),
                .link_rx_data      (link_rx_data),
                .link_rx_block_end (link_block_end),
                .link_rx_block_bad (link_block_bad),
                .link_tx_valid     (link_tx_valid),
                .link_tx_ready     (link_tx_ready),
                .link_tx_data      (link_tx_data),
                .link_up           (link_up),
                .link_restart      (link_restart),
                .link_lock         (link_lock),
                .link_hung         (link_hung),
                .link_drop         (link_drop),
                .core_rx_valid     (rx_valid[3*port +: 3]),
                .core_rx_credit    (rx_credit[3*port +: 3]),
                .core_rx_data      (rx_data[3*68*port +: 3*68]),
                .core_rx_block_end (rx_block_end[port]),
                .core_rx_block_bad (rx_block_bad[port]),
                .core_tx_valid     (tx_valid[3*port +: 3]),
                .core_tx_ready     (tx_ready[3*port +: 3]),
                .core_tx_data      (tx_data[3*68*port +: 3*68]),
                .port_up           (port_up[port]),
                .port_restart      (port_restart[port]),
                .port_lock         (port_lock[port]),
                .port_hung         (port_hung[port]),
                .port_drop         (port_drop[port]),
                .port_left         (port_left[port])
            );

            // Return downstream readout credits from the builder, all others from the crossbar.
            if (port == 0) begin : uplink
                assign rx_credit[2:0] = crossbar_rx_credit[2:0];
            end else begin : downstream
                assign rx_credit[3*port]     = crossbar_rx_credit[3*port];
                assign rx_credit[3*port + 1] = builder_credit[port - 1];
                assign rx_credit[3*port + 2] = crossbar_rx_credit[3*port + 2];
            end
        end
    endgenerate

    // readout channel of ports 1 to 12
    wire [11:0]      readout_valid;
    wire [12*68-1:0] readout_data;

    genvar downstream;
    generate
        for (downstream = 1; downstream < 13; downstream = downstream + 1) begin : readout
            assign readout_valid[downstream - 1] = rx_valid[3*downstream + 1];
            assign readout_data[68*(downstream - 1) +: 68] = rx_data[68*(3*downstream + 1) +: 68];
        end
    endgenerate

    // crossbar
    wire         local_request_valid;
    wire         local_request_ready;
    wire [67:0]  local_request_data;
    wire         local_reply_valid;
    wire         local_reply_ready;
    wire [67:0]  local_reply_data;

    wire         readout_start;
    wire [15:0]  readout_number;
    wire [7:0]   readout_type;
    wire [11:0]  readout_ports;
    wire         readout_done;
    wire [11:0]  readout_missing;
    wire [15:0]  readout_status;
    wire [11:0]  active_ports;

    wire [15:0]  hub_address;
    wire [7:0]   hub_group;
    wire [12:0]  port_enable;
    wire [15:0]  trigger_timeout_us;
    wire [15:0]  readout_timeout_us;
    wire [15:0]  slow_control_timeout_us;
    wire [11:0]  active_trigger;
    wire [11:0]  active_slow_control;
    wire         slow_control_idle;
    wire [3:0]   trigger_discard_increment;
    wire         trigger_timeout_event;
    wire         trigger_overlap_event;
    wire         trigger_lost_event;
    wire [3:0]   slow_control_discard_increment;
    wire         slow_control_timeout_event;
    wire         slow_control_overflow_event;
    wire         readout_timeout_event;
    wire         late_event;

    crossbar switch (
        .clk                            (core_clk),
        .rst_n                          (core_rst_n),
        .core_rx_valid                  (rx_valid),
        .core_rx_credit                 (crossbar_rx_credit),
        .core_rx_data                   (rx_data),
        .core_tx_valid                  (tx_valid),
        .core_tx_ready                  (tx_ready),
        .core_tx_data                   (tx_data),
        .port_up                        (port_up),
        .port_restart                   (port_restart),
        .port_hung                      (port_hung),
        .port_drop                      (port_drop),
        .port_left                      (port_left),
        .hung_ports                     (hung_ports),
        .hung_drop_event                (hung_drop_event),
        .host_request_valid             (host_request_valid),
        .host_request_ready             (host_request_ready),
        .host_request_data              (host_request_data),
        .host_reply_valid               (host_reply_valid),
        .host_reply_ready               (host_reply_ready),
        .host_reply_data                (host_reply_data),
        .local_request_valid            (local_request_valid),
        .local_request_ready            (local_request_ready),
        .local_request_data             (local_request_data),
        .local_reply_valid              (local_reply_valid),
        .local_reply_ready              (local_reply_ready),
        .local_reply_data               (local_reply_data),
        .readout_start                  (readout_start),
        .readout_number                 (readout_number),
        .readout_type                   (readout_type),
        .readout_ports                  (readout_ports),
        .readout_done                   (readout_done),
        .readout_missing                (readout_missing),
        .readout_status                 (readout_status),
        .active_ports                   (active_ports),
        .hub_address                    (hub_address),
        .port_enable                    (port_enable),
        .trigger_timeout_us             (trigger_timeout_us),
        .slow_control_timeout_us        (slow_control_timeout_us),
        .active_trigger                 (active_trigger),
        .active_slow_control            (active_slow_control),
        .slow_control_idle              (slow_control_idle),
        .trigger_discard_increment      (trigger_discard_increment),
        .trigger_timeout_event          (trigger_timeout_event),
        .trigger_overlap_event          (trigger_overlap_event),
        .trigger_lost_event             (trigger_lost_event),
        .slow_control_discard_increment (slow_control_discard_increment),
        .slow_control_timeout_event     (slow_control_timeout_event),
        .slow_control_overflow_event    (slow_control_overflow_event)
    );

    // sub-event builder
    wire         event_valid;
    wire         event_ready;
    wire [63:0]  event_data;
    wire         event_last;
    wire         event_late;
    wire [31:0]  event_seq;

    subevent_builder builder (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .readout_valid         (readout_valid),
        .readout_credit        (builder_credit),
        .readout_data          (readout_data),
        .readout_block_end     (rx_block_end[12:1]),
        .readout_block_bad     (rx_block_bad[12:1]),
        .port_up               (port_up),
        .port_restart          (port_restart),
        .port_hung             (port_hung),
        .readout_start         (readout_start),
        .readout_number        (readout_number),
        .readout_type          (readout_type),
        .readout_ports         (readout_ports),
        .readout_done          (readout_done),
        .readout_missing       (readout_missing),
        .readout_status        (readout_status),
        .hub_address           (hub_address),
        .readout_timeout_us    (readout_timeout_us),
        .readout_timeout_event (readout_timeout_event),
        .late_event            (late_event),
        .event_valid           (event_valid),
        .event_ready           (event_ready),
        .event_data            (event_data),
        .event_last            (event_last),
        .event_late            (event_late),
        .event_seq             (event_seq)
    );

    // slow-control endpoint and registers
    wire [47:0]  source_mac;
    wire [31:0]  source_ip;
    wire [15:0]  source_udp_port;
    wire [47:0]  dest_mac;
    wire [31:0]  dest_ip;
    wire [15:0]  dest_udp_port;
    wire         ethernet_enable;

    wire         trace_request_valid;
    wire         trace_request_ready;
    wire         trace_request_write;
    wire [3:0]   trace_request_address;
    wire [31:0]  trace_request_data;
    wire         trace_reply_valid;
    wire         trace_reply_ready;
    wire [31:0]  trace_reply_data;
    wire [1:0]   trace_reply_status;

    sc_endpoint #(
        .TRACE_REGISTERS (1)
    ) registers (
        .clk                            (core_clk),
        .rst_n                          (core_rst_n),
        .hard_rst_n                     (core_hard_rst_n),
        .request_valid                  (local_request_valid),
        .request_ready                  (local_request_ready),
        .request_data                   (local_request_data),
        .reply_valid                    (local_reply_valid),
        .reply_ready                    (local_reply_ready),
        .reply_data                     (local_reply_data),
        .port_up                        (port_up),
        .port_lock                      (port_lock),
        .active_trigger                 (active_trigger),
        .active_readout                 (active_ports),
        .active_slow_control            (active_slow_control),
        .slow_control_idle              (slow_control_idle),
        .hung_ports                     (hung_ports),
        .trigger_discard_increment      (trigger_discard_increment),
        .trigger_timeout_event          (trigger_timeout_event),
        .trigger_overlap_event          (trigger_overlap_event),
        .trigger_lost_event             (trigger_lost_event),
        .slow_control_discard_increment (slow_control_discard_increment),
        .slow_control_timeout_event     (slow_control_timeout_event),
        .slow_control_overflow_event    (slow_control_overflow_event),
        .readout_timeout_event          (readout_timeout_event),
        .late_event                     (late_event),
        .hung_drop_event                (hung_drop_event),
        .hub_address                    (hub_address),
        .hub_group                      (hub_group),
        .port_enable                    (port_enable),
        .trigger_timeout_us             (trigger_timeout_us),
        .readout_timeout_us             (readout_timeout_us),
        .slow_control_timeout_us        (slow_control_timeout_us),
        .source_mac                     (source_mac),
        .source_ip                      (source_ip),
        .source_udp_port                (source_udp_port),
        .dest_mac                       (dest_mac),
        .dest_ip                        (dest_ip),
        .dest_udp_port                  (dest_udp_port),
        .ethernet_enable                (ethernet_enable),
        .trace_request_valid            (trace_request_valid),
        .trace_request_ready            (trace_request_ready),
        .trace_request_write            (trace_request_write),
        .trace_request_address          (trace_request_address),
        .trace_request_data             (trace_request_data),
        .trace_reply_valid              (trace_reply_valid),
        .trace_reply_ready              (trace_reply_ready),
        .trace_reply_data               (trace_reply_data),
        .trace_reply_status             (trace_reply_status),
        .soft_reset                     (soft_reset)
    );

    // gigabit port
    wire [31:0]  frames_sent;
    wire [31:0]  pause_frames;
    wire [31:0]  fcs_errors;
    wire [31:0]  arp_replies;

    gbe_port ethernet (
        .core_clk                (core_clk),
        .core_rst_n              (core_rst_n),
        .event_valid             (event_valid),
        .event_ready             (event_ready),
        .event_data              (event_data),
        .event_last              (event_last),
        .event_late              (event_late),
        .event_seq               (event_seq),
        .config_source_mac       (source_mac),
        .config_source_ip        (source_ip),
        .config_source_port      (source_udp_port),
        .config_destination_mac  (dest_mac),
        .config_destination_ip   (dest_ip),
        .config_destination_port (dest_udp_port),
        .config_enable           (ethernet_enable),
        .status_frames_sent      (frames_sent),
        .status_pause_frames     (pause_frames),
        .status_fcs_errors       (fcs_errors),
        .status_arp_replies      (arp_replies),
        .gbe_tx_clk              (gbe_tx_clk),
        .gbe_tx_rst_n            (gbe_tx_rst_n),
        .rgmii_txd_rise          (rgmii_txd_rise),
        .rgmii_txd_fall          (rgmii_txd_fall),
        .rgmii_tx_ctl_rise       (rgmii_tx_ctl_rise),
        .rgmii_tx_ctl_fall       (rgmii_tx_ctl_fall),
        .gbe_rx_clk              (gbe_rx_clk),
        .gbe_rx_rst_n            (gbe_rx_rst_n),
        .rgmii_rxd_rise          (rgmii_rxd_rise),
        .rgmii_rxd_fall          (rgmii_rxd_fall),
        .rgmii_rx_ctl_rise       (rgmii_rx_ctl_rise),
        .rgmii_rx_ctl_fall       (rgmii_rx_ctl_fall)
    );

    // trace taps, one per side, and the ring writer
    wire [31:0]  time_gray;
    wire         time_running;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  right_time_gray;
    wire         right_time_running;
    wire [9:0]   left_level;
    wire [9:0]   right_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         settings_enable;
    wire [14:0]  settings_selectors;
    wire         settings_trigger_any;
    wire [15:0]  settings_trigger_number;
    wire         left_record_valid;
    wire         left_record_ready;
    wire [141:0] left_record_data;
    wire         right_record_valid;
    wire         right_record_ready;
    wire [141:0] right_record_data;

    trace_tap #(
        .FIRST_PORT  (0),
        .PORTS       (7),
        .TIME_SOURCE (1)
    ) trace_left (
        .clk                     (lane_clk[0]),
        .rst_n                   (lane_rst_n[0]),
        .rx_pkt_valid            (phy_rx_valid[6:0]),
        .rx_pkt                  (phy_rx_packet[7*80-1:0]),
        .rx_error                (phy_rx_error[6:0]),
        .time_gray               (time_gray),
        .time_running            (time_running),
        .time_gray_in            (32'd0),
        .time_running_in         (1'b1),
        .settings_enable         (settings_enable),
        .settings_selectors      (settings_selectors),
        .settings_trigger_any    (settings_trigger_any),
        .settings_trigger_number (settings_trigger_number),
        .sdram_clk               (sdram_clk),
        .sdram_rst_n             (sdram_rst_n),
        .record_valid            (left_record_valid),
        .record_ready            (left_record_ready),
        .record_data             (left_record_data),
        .record_level            (left_level)
    );

    trace_tap #(
        .FIRST_PORT  (7),
        .PORTS       (6),
        .TIME_SOURCE (0)
    ) trace_right (
        .clk                     (lane_clk[1]),
        .rst_n                   (lane_rst_n[1]),
        .rx_pkt_valid            (phy_rx_valid[12:7]),
        .rx_pkt                  (phy_rx_packet[13*80-1:7*80]),
        .rx_error                (phy_rx_error[12:7]),
        .time_gray               (right_time_gray),
        .time_running            (right_time_running),
        .time_gray_in            (time_gray),
        .time_running_in         (time_running),
        .settings_enable         (settings_enable),
        .settings_selectors      (settings_selectors),
        .settings_trigger_any    (settings_trigger_any),
        .settings_trigger_number (settings_trigger_number),
        .sdram_clk               (sdram_clk),
        .sdram_rst_n             (sdram_rst_n),
        .record_valid            (right_record_valid),
        .record_ready            (right_record_ready),
        .record_data             (right_record_data),
        .record_level            (right_level)
    );

    // The SDRAM controller sits inside the writer as trace.memory.
    trace_capture trace (
        .sdram_clk                (sdram_clk),
        .sdram_rst_n              (sdram_rst_n),
        .left_valid               (left_record_valid),
        .left_ready               (left_record_ready),
        .left_data                (left_record_data),
        .right_valid              (right_record_valid),
        .right_ready              (right_record_ready),
        .right_data               (right_record_data),
        .settings_enable          (settings_enable),
        .settings_selectors       (settings_selectors),
        .settings_trigger_any     (settings_trigger_any),
        .settings_trigger_number  (settings_trigger_number),
        .core_clk                 (core_clk),
        .core_rst_n               (core_rst_n),
        .register_request_valid   (trace_request_valid),
        .register_request_ready   (trace_request_ready),
        .register_request_write   (trace_request_write),
        .register_request_address (trace_request_address),
        .register_request_data    (trace_request_data),
        .register_reply_valid     (trace_reply_valid),
        .register_reply_ready     (trace_reply_ready),
        .register_reply_data      (trace_reply_data),
        .register_reply_status    (trace_reply_status),
        .sdram_cke                (sdram_cke),
        .sdram_cs_n               (sdram_cs_n),
        .sdram_ras_n              (sdram_ras_n),
        .sdram_cas_n              (sdram_cas_n),
        .sdram_we_n               (sdram_we_n),
        .sdram_ba                 (sdram_ba),
        .sdram_a                  (sdram_a),
        .sdram_dqm                (sdram_dqm),
        .sdram_dq_out             (sdram_dq_out),
        .sdram_dq_enable          (sdram_dq_enable),
        .sdram_dq_in              (sdram_dq_in)
    );

endmodule
