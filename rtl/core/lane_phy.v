// Lane PHY

module lane_phy #(
    parameter integer DELAY_LATENCY = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  rx_bits,
    output wire [3:0]  tx_bits,
    output wire        delay_step,
    output wire        delay_up,
    output wire        delay_reset,
    input  wire        delay_limit,
    input  wire        tx_pkt_valid,
    input  wire [79:0] tx_pkt,
    output wire        tx_pkt_take,
    input  wire [7:0]  tx_os_type,
    input  wire [31:0] tx_os_data,
    input  wire        tx_os_urgent,
    output wire        tx_os_take,
    output wire        rx_pkt_valid,
    output wire [79:0] rx_pkt,
    output wire        rx_os_valid,
    output wire [7:0]  rx_os_type,
    output wire [31:0] rx_os_data,
    output wire        rx_error,
    output wire        rx_locked,
    output wire [6:0]  rx_tap
);

    // Transmit
    phy_tx transmit (
        .clk(clk),
        .rst_n(rst_n),
        .tx_bits(tx_bits),
        .tx_pkt_valid(tx_pkt_valid),
        .tx_pkt(tx_pkt),
        .tx_pkt_take(tx_pkt_take),
        .tx_os_type(tx_os_type),
        .tx_os_data(tx_os_data),
        .tx_os_urgent(tx_os_urgent),
        .tx_os_take(tx_os_take)
    );

    // Receive gearbox
    wire       align_hold;
    wire       align_keep;
    wire       set_overdue;
    wire       slip_skip;
    wire       slip_repeat;
    wire [9:0] symbol;
    wire       symbol_valid;
    wire       symbol_realign;

    phy_rx_align align (
        .clk(clk),
        .rst_n(rst_n),
        .rx_bits(rx_bits),
        .align_hold(align_hold),
        .align_keep(align_keep),
        .set_overdue(set_overdue),
        .slip_skip(slip_skip),
        .slip_repeat(slip_repeat),
        .symbol(symbol),
        .symbol_valid(symbol_valid),
        .symbol_realign(symbol_realign)
    );

    // Receive slots
    wire probe_mark;
    wire force_bad;
    wire set_good;
    wire idle_first_copy;
    wire probe_done;
    wire probe_clean;
    wire probe_void;
    wire decoded_valid;
    wire decoded_error;
    wire decoded_comma;
    wire comma_misplaced;

    phy_rx_slot slot (
        .clk(clk),
        .rst_n(rst_n),
        .symbol(symbol),
        .symbol_valid(symbol_valid),
        .symbol_realign(symbol_realign),
        .locked(rx_locked),
        .probe_mark(probe_mark),
        .force_bad(force_bad),
        .rx_pkt_valid(rx_pkt_valid),
        .rx_pkt(rx_pkt),
        .rx_os_valid(rx_os_valid),
        .rx_os_type(rx_os_type),
        .rx_os_data(rx_os_data),
        .rx_error(rx_error),
        .set_good(set_good),
        .idle_first_copy(idle_first_copy),
        .probe_done(probe_done),
        .probe_clean(probe_clean),
        .probe_void(probe_void),
        .decoded_valid(decoded_valid),
        .decoded_error(decoded_error),
        .decoded_comma(decoded_comma),
        .comma_misplaced(comma_misplaced)
    );

    // Eye search, tracking and lock
    phy_lock #(
        .DELAY_LATENCY(DELAY_LATENCY)
    ) lock (
        .clk(clk),
        .rst_n(rst_n),
        .delay_step(delay_step),
        .delay_up(delay_up),
        .delay_reset(delay_reset),
        .delay_limit(delay_limit),
        .rx_locked(rx_locked),
        .rx_tap(rx_tap),
        .decoded_valid_in(decoded_valid),
        .decoded_error_in(decoded_error),
        .decoded_comma_in(decoded_comma),
        .comma_misplaced_in(comma_misplaced),
        .set_good(set_good),
        .idle_first_copy(idle_first_copy),
        .probe_done(probe_done),
        .probe_clean(probe_clean),
        .probe_void(probe_void),
        .align_hold(align_hold),
        .align_keep(align_keep),
        .set_overdue(set_overdue),
        .slip_skip(slip_skip),
        .slip_repeat(slip_repeat),
        .probe_mark(probe_mark),
        .force_bad(force_bad)
    );

endmodule
