// Trace unit for out-of-context builds

module trace_ooc_top (
    input  wire          lane_clk_left,
    input  wire          lane_rst_left_n,
    input  wire          lane_clk_right,
    input  wire          lane_rst_right_n,
    input  wire          sdram_clk,
    input  wire          sdram_rst_n,
    input  wire          core_clk,
    input  wire          core_rst_n,

    input  wire [12:0]   rx_pkt_valid,
    input  wire [1039:0] rx_pkt,
    input  wire [12:0]   rx_error,

    input  wire          register_request_valid,
    output wire          register_request_ready,
    input  wire          register_request_write,
    input  wire [3:0]    register_request_address,
    input  wire [31:0]   register_request_data,
    output wire          register_reply_valid,
    input  wire          register_reply_ready,
    output wire [31:0]   register_reply_data,
    output wire [1:0]    register_reply_status,

    output wire          sdram_cke,
    output wire          sdram_cs_n,
    output wire          sdram_ras_n,
    output wire          sdram_cas_n,
    output wire          sdram_we_n,
    output wire [1:0]    sdram_ba,
    output wire [12:0]   sdram_a,
    output wire [3:0]    sdram_dqm,
    output wire [31:0]   sdram_dq_out,
    output wire          sdram_dq_enable,
    input  wire [31:0]   sdram_dq_in
);

    wire [31:0]  time_gray;
    wire         time_running;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  right_time_gray;
    wire         right_time_running;
    wire         settings_enable;
    wire [14:0]  settings_selectors;
    wire         settings_trigger_any;
    wire [15:0]  settings_trigger_number;
    wire         left_valid;
    wire         left_ready;
    wire [141:0] left_data;
    wire         right_valid;
    wire         right_ready;
    wire [141:0] right_data;
    wire [9:0]   left_level;
    wire [9:0]   right_level;
    /* verilator lint_on UNUSEDSIGNAL */

    trace_tap #(
        .FIRST_PORT  (0),
        .PORTS       (7),
        .TIME_SOURCE (1)
    ) left_tap (
        .clk                     (lane_clk_left),
        .rst_n                   (lane_rst_left_n),
        .rx_pkt_valid            (rx_pkt_valid[6:0]),
        .rx_pkt                  (rx_pkt[559:0]),
        .rx_error                (rx_error[6:0]),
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
        .record_valid            (left_valid),
        .record_ready            (left_ready),
        .record_data             (left_data),
        .record_level            (left_level)
    );

    trace_tap #(
        .FIRST_PORT  (7),
        .PORTS       (6),
        .TIME_SOURCE (0)
    ) right_tap (
        .clk                     (lane_clk_right),
        .rst_n                   (lane_rst_right_n),
        .rx_pkt_valid            (rx_pkt_valid[12:7]),
        .rx_pkt                  (rx_pkt[1039:560]),
        .rx_error                (rx_error[12:7]),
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
        .record_valid            (right_valid),
        .record_ready            (right_ready),
        .record_data             (right_data),
        .record_level            (right_level)
    );

    trace_capture capture (
        .sdram_clk                (sdram_clk),
        .sdram_rst_n              (sdram_rst_n),
        .left_valid               (left_valid),
        .left_ready               (left_ready),
        .left_data                (left_data),
        .right_valid              (right_valid),
        .right_ready              (right_ready),
        .right_data               (right_data),
        .settings_enable          (settings_enable),
        .settings_selectors       (settings_selectors),
        .settings_trigger_any     (settings_trigger_any),
        .settings_trigger_number  (settings_trigger_number),
        .core_clk                 (core_clk),
        .core_rst_n               (core_rst_n),
        .register_request_valid   (register_request_valid),
        .register_request_ready   (register_request_ready),
        .register_request_write   (register_request_write),
        .register_request_address (register_request_address),
        .register_request_data    (register_request_data),
        .register_reply_valid     (register_reply_valid),
        .register_reply_ready     (register_reply_ready),
        .register_reply_data      (register_reply_data),
        .register_reply_status    (register_reply_status),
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
