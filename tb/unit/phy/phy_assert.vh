// Lane PHY assertion hookup

// Connect a phy_assert instance to the internals of one lane_phy instance
`define PHY_ASSERT(NAME, PHY, LATENCY, FOUR) \
    phy_assert #(.DELAY_LATENCY(LATENCY), .FOUR_STATE(FOUR)) NAME ( \
        .clk(PHY.clk), .rst_n(PHY.rst_n), \
        .fill(PHY.align.fill), .emit(PHY.align.emit), .slot_index(PHY.align.slot_index), \
        .place_hit(PHY.align.place_hit), .candidate(PHY.align.candidate), \
        .candidate_valid(PHY.align.candidate_valid), .candidate_hit(PHY.align.candidate_hit), \
        .comma_now(PHY.align.comma_now), .align_hold(PHY.align.align_hold), .align_keep(PHY.align.align_keep), \
        .state(PHY.lock.state), .mode(PHY.lock.mode), .timer(PHY.lock.timer), .tap(PHY.lock.tap), \
        .measure_count(PHY.lock.measure_count), .scan_count(PHY.lock.scan_count), \
        .run_length(PHY.lock.run_length), .best_length(PHY.lock.best_length), .ring_top(PHY.lock.pass_ring[79]), \
        .steps_left(PHY.lock.steps_left), .settle_left(PHY.lock.settle_left), \
        .low_delta(PHY.lock.low_delta), .high_delta(PHY.lock.high_delta), \
        .settle_end(PHY.lock.settle_end), .measure_end(PHY.lock.measure_end), .count_end(PHY.lock.count_end), \
        .scan_end(PHY.lock.scan_end), .acquire_end(PHY.lock.acquire_end), .out_ready(PHY.lock.out_ready), \
        .align_end(PHY.lock.align_end), .wait_end(PHY.lock.wait_end), .tap_end(PHY.lock.tap_end), \
        .steps_pending(PHY.lock.steps_pending), .moving(PHY.lock.moving), \
        .rx_pkt_valid(PHY.rx_pkt_valid), .rx_pkt(PHY.rx_pkt), \
        .known_outputs({PHY.tx_bits, PHY.delay_step, PHY.delay_up, PHY.delay_reset, PHY.tx_pkt_take, \
                        PHY.tx_os_take, PHY.rx_pkt_valid, PHY.rx_pkt_valid ? PHY.rx_pkt : 80'd0, PHY.rx_os_valid, \
                        PHY.rx_os_valid ? {PHY.rx_os_type, PHY.rx_os_data} : 40'd0, PHY.rx_error, \
                        PHY.rx_locked, PHY.rx_tap}), \
        .known_lock({PHY.lock.state, PHY.lock.mode, PHY.lock.timer, PHY.lock.tap, PHY.lock.tap_target, \
                     PHY.lock.edge_low, PHY.lock.edge_high, PHY.lock.set_timer, PHY.lock.error_run, \
                     PHY.lock.idle_count, PHY.lock.settle_end, PHY.lock.measure_end, PHY.lock.count_end, \
                     PHY.lock.scan_end, PHY.lock.acquire_end, PHY.lock.out_ready, PHY.lock.align_end, \
                     PHY.lock.wait_end, PHY.lock.tap_end, PHY.lock.steps_pending, PHY.lock.moving}), \
        .known_align({PHY.align.fill, PHY.align.emit, PHY.align.slot_index, PHY.align.place_hit, \
                      PHY.align.candidate_valid, PHY.align.candidate_hit, PHY.align.symbol, \
                      PHY.align.symbol_valid, PHY.align.symbol_realign, PHY.align.comma_now}))
