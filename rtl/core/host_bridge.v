// Host FIFO bridge

module host_bridge #(
    parameter PIN_STAGES = 0,
    parameter RESYNC_CYCLES_LOG2 = 16,
    parameter CUT_QUIET_CYCLES_LOG2 = 9,
    parameter REPLY_DEPTH_LOG2 = 9
) (
    // FT232H, host clock
    input  wire        host_clk,
    // The host reset also reaches the core port through a synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        host_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        host_hard_rst_n,
    input  wire [7:0]  ft_data_in,
    output wire [7:0]  ft_data_out,
    output wire        ft_data_out_enable,
    input  wire        ft_rxf_n,
    input  wire        ft_txe_n,
    output wire        ft_rd_n,
    output wire        ft_wr_n,
    output wire        ft_oe_n,
    output wire        ft_siwu_n,

    // crossbar host port, core clock
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        host_request_valid,
    input  wire        host_request_ready,
    output wire [67:0] host_request_data,
    input  wire        host_reply_valid,
    output wire        host_reply_ready,
    input  wire [67:0] host_reply_data
);

    // pins
    wire       rx_valid;
    wire [7:0] rx_byte;
    wire [4:0] rx_space;
    wire       rx_empty;
    wire       rx_pending;
    wire       tx_valid;
    wire [7:0] tx_byte;
    wire       tx_flush;
    wire       tx_taken;

    host_bus #(.PIN_STAGES(PIN_STAGES)) bus (
        .clk                (host_clk),
        .rst_n              (host_rst_n),
        .ft_data_in         (ft_data_in),
        .ft_data_out        (ft_data_out),
        .ft_data_out_enable (ft_data_out_enable),
        .ft_rxf_n           (ft_rxf_n),
        .ft_txe_n           (ft_txe_n),
        .ft_rd_n            (ft_rd_n),
        .ft_wr_n            (ft_wr_n),
        .ft_oe_n            (ft_oe_n),
        .ft_siwu_n          (ft_siwu_n),
        .rx_valid           (rx_valid),
        .rx_byte            (rx_byte),
        .rx_space           (rx_space),
        .rx_empty           (rx_empty),
        .rx_pending         (rx_pending),
        .tx_valid           (tx_valid),
        .tx_byte            (tx_byte),
        .tx_flush           (tx_flush),
        .tx_taken           (tx_taken)
    );

    // packets
    wire        host_side_request_valid;
    wire        host_side_request_ready;
    wire [67:0] host_side_request_data;
    wire        host_side_reply_valid;
    wire        host_side_reply_ready;
    wire [67:0] host_side_reply_data;

    host_framer #(
        .RESYNC_CYCLES_LOG2    (RESYNC_CYCLES_LOG2),
        .CUT_QUIET_CYCLES_LOG2 (CUT_QUIET_CYCLES_LOG2)
    ) framer (
        .clk           (host_clk),
        .rst_n         (host_rst_n),
        .hard_rst_n    (host_hard_rst_n),
        .rx_valid      (rx_valid),
        .rx_byte       (rx_byte),
        .rx_space      (rx_space),
        .rx_empty      (rx_empty),
        .rx_pending    (rx_pending),
        .request_valid (host_side_request_valid),
        .request_ready (host_side_request_ready),
        .request_data  (host_side_request_data),
        .reply_valid   (host_side_reply_valid),
        .reply_ready   (host_side_reply_ready),
        .reply_data    (host_side_reply_data),
        .tx_valid      (tx_valid),
        .tx_byte       (tx_byte),
        .tx_flush      (tx_flush),
        .tx_taken      (tx_taken)
    );

    // clock crossings
    wire        queue_request_valid;
    wire        queue_request_ready;
    wire [67:0] queue_request_data;
    wire        queue_reply_valid;
    wire        queue_reply_ready;
    wire [67:0] queue_reply_data;

    /* verilator lint_off PINCONNECTEMPTY */
    lib_fifo_dc #(
        .WIDTH      (68),
        .DEPTH_LOG2 (4),
        .RAM_STYLE  ("reg")
    ) request_queue (
        .wr_clk   (host_clk),
        .wr_rst_n (host_rst_n),
        .wr_valid (host_side_request_valid),
        .wr_ready (host_side_request_ready),
        .wr_data  (host_side_request_data),
        .wr_level (),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (queue_request_valid),
        .rd_ready (queue_request_ready),
        .rd_data  (queue_request_data),
        .rd_level ()
    );

    lib_fifo_dc #(
        .WIDTH      (68),
        .DEPTH_LOG2 (REPLY_DEPTH_LOG2),
        .RAM_STYLE  ("block")
    ) reply_queue (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (queue_reply_valid),
        .wr_ready (queue_reply_ready),
        .wr_data  (queue_reply_data),
        .wr_level (),
        .rd_clk   (host_clk),
        .rd_rst_n (host_rst_n),
        .rd_valid (host_side_reply_valid),
        .rd_ready (host_side_reply_ready),
        .rd_data  (host_side_reply_data),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // core side
    host_core_port core_port (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .host_rst_n          (host_rst_n),
        .queue_request_valid (queue_request_valid),
        .queue_request_ready (queue_request_ready),
        .queue_request_data  (queue_request_data),
        .queue_reply_valid   (queue_reply_valid),
        .queue_reply_ready   (queue_reply_ready),
        .queue_reply_data    (queue_reply_data),
        .host_request_valid  (host_request_valid),
        .host_request_ready  (host_request_ready),
        .host_request_data   (host_request_data),
        .host_reply_valid    (host_reply_valid),
        .host_reply_ready    (host_reply_ready),
        .host_reply_data     (host_reply_data)
    );

endmodule
