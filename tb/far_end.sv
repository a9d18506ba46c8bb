// Far-end lane model
`timescale 1ps/1ps

module far_end #(
  parameter integer PORT = 1,
  parameter integer PHASE_PS = 0,
  parameter integer DRIFT_PS_PER_MS = 2500,
  parameter integer DRIFT_SPAN_PS = 6000,
  parameter integer SESSION = 1,
  parameter integer READOUT_DEPTH = 512,
  parameter integer DRAIN_NS = 0,
  parameter integer LOCK_LOSS_NS = 6000,
  parameter integer RTR_REPEAT_NS = 3000,
  parameter integer ACK_TIMEOUT_NS = 5000,
  parameter integer RESTART_SILENCE_NS = 0,
  parameter integer CREDIT_AT_START = 1
) (
  input  wire ref_clk,
  input  wire start,
  input  wire rx,
  output reg  tx
);

`include "far_end_code.sv"

  localparam integer APP_DEPTH = 16384;
  localparam integer WINDOW = 32;
  localparam integer BLOCK_PACKETS = 128;

  localparam [3:0] DAT = 4'd0, HDR = 4'd1, TRM = 4'd2, EOB = 4'd3, ACK = 4'd4;
  localparam [7:0] IDL = 8'h3C, RTR = 8'h5A, RSM = 8'h96, STU = 8'hC3;

  reg trace = 1'b0;
  initial trace = $test$plusargs("trace_lanes");

  // statistics
  integer sent_packets = 0, replayed_packets = 0, received_packets = 0;
  integer slot_errors = 0, rtr_sent = 0, rsm_sent = 0, rtr_received = 0, rsm_received = 0;
  integer blocks_sent = 0, acks_received = 0, acks_sent = 0, acks_deferred = 0;
  integer ack_timeouts = 0, new_sessions = 0, resumed_sessions = 0, link_ups = 0;
  integer protocol_errors = 0, duplicates = 0, corruptions = 0, garbled_symbols = 0;
  integer hold_starts = 0, hold_longest_ns = 0;

  // cable to the hub, each way. Every logged time is moved to the hub's pin.
  reg [63:0] cable_ps = 0;

  // Times are logged in whole nanoseconds, rounded to widen a measured latency.
  task automatic observe_time(input [63:0] time_ps, input reg round_up);
    $write("OBS %0d %0d ", round_up ? (time_ps + 999) / 1000 : time_ps / 1000, PORT);
  endtask

  task automatic protocol_error(input string text);
    protocol_errors = protocol_errors + 1;
    $display("ERROR %0t far_end %0d: %0s", $time, PORT, text);
  endtask

  // ------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------
  reg        link_up = 1'b0;
  reg  [7:0] own_session = SESSION[7:0];
  reg  [7:0] held_session = 8'd0;
  reg        held_valid = 1'b0;
  reg        agree = 1'b0;
  reg        cleared_in_start = 1'b0;

  // transmit queues and retransmit buffers, per channel
  reg [67:0] app_queue [0:3*APP_DEPTH-1];
  integer    app_head [0:2];
  integer    app_tail [0:2];
  reg        app_in_transfer [0:2];
  reg [67:0] retransmit [0:3*256-1];
  reg  [7:0] next_seq [0:2];
  reg  [7:0] acked_seq [0:2];
  reg  [7:0] send_seq [0:2];
  reg  [7:0] sent_high [0:2];
  reg        rsm_pending = 1'b0;
  reg [63:0] ack_progress_time = 0;

  // slow-control hold from the peer, D3 bit 6 of its IDL and RTR
  reg        peer_hold = 1'b0;
  reg [63:0] hold_start_time = 0;

  // block handshake, transmit side
  integer    tx_block_count = 0;
  reg [31:0] tx_block_sum = 0;
  reg  [7:0] tx_block_number = 0;
  reg        tx_eob_due = 1'b0;
  reg        tx_waiting_ack = 1'b0;
  reg [15:0] tx_ack_fields = 16'd0;

  // block handshake, receive side
  integer    rx_block_count = 0;
  reg [31:0] rx_block_sum = 0;
  reg  [7:0] rx_block_number = 0;
  integer    queue_level = 0;
  reg  [7:0] ack_queue [0:7];
  reg  [7:0] ack_queue_count [0:7];
  integer    ack_ready = 0;
  integer    ack_deferred_count = 0;

  // receive sequence state
  reg  [7:0] expected_seq [0:2];
  reg  [2:0] dropping = 3'b000;
  reg        idl_urgent = 1'b0;
  reg [63:0] rtr_time = 0;
  reg        rtr_due = 1'b0;

  // stimulus controls
  integer    drop_mode = 0;       // 0 none, 1 noise, 2 low
  reg [63:0] silent_until = 0;
  reg        hung = 1'b0;
  // planted errors per slot kind: pkt0, pkt1, pkt2, IDL, RTR, RSM, STU
  integer    corrupt_in [0:6];
  integer    corrupt_out [0:6];
  // Planted errors by sequence number in the hub's packets. Each claim takes the next packet of its channel
  // that is not yet taken and damages that many of its copies, replays included.
  integer    copy_claims [0:2][0:63];
  integer    copy_claim_count [0:2];
  integer    copies_left [0:3*256-1];
  reg        copy_claimed [0:3*256-1];
  integer    copies_dropped = 0;
  reg        stimulus_done = 1'b0;

  // code-error runs of garble lines, in symbols
  integer    garble_pending = 0;
  integer    garble_left = 0;
  reg        slot_garbled = 1'b0;
  reg        last_slot_packet = 1'b0;
  reg        trigger_seen [0:65535];
  reg        reply_seen [0:65535];
  reg        request_seen [0:2*65536-1];

  // Answer readout requests in their order, each no sooner than the response time after its
  // request arrived and after the transfer before it left (0: send at the stimulus times only).
  integer    respond_ns = 0;
  reg [63:0] request_time [0:65535];
  reg        request_whole [0:65535];
  reg [63:0] readout_done_time = 0;

  integer c0;
  initial begin
    for (c0 = 0; c0 < 3; c0 = c0 + 1) begin
      app_head[c0] = 0;
      app_tail[c0] = 0;
      app_in_transfer[c0] = 1'b0;
    end
    for (c0 = 0; c0 < 7; c0 = c0 + 1) begin
      corrupt_in[c0] = 0;
      corrupt_out[c0] = 0;
    end
    for (c0 = 0; c0 < 3; c0 = c0 + 1)
      copy_claim_count[c0] = 0;
    for (c0 = 0; c0 < 3 * 256; c0 = c0 + 1) begin
      copies_left[c0] = 0;
      copy_claimed[c0] = 1'b0;
    end
    for (c0 = 0; c0 < 65536; c0 = c0 + 1) begin
      trigger_seen[c0] = 1'b0;
      reply_seen[c0] = 1'b0;
      request_whole[c0] = 1'b0;
    end
    for (c0 = 0; c0 < 2 * 65536; c0 = c0 + 1)
      request_seen[c0] = 1'b0;
    clear_sequence_state();
  end

  // Clear every sequence, buffer and block state of the session.
  task automatic clear_sequence_state;
    integer c;
    // a new session never replays a claimed packet, so its copies still owed are counted as never used
    for (c = 0; c < 3 * 256; c = c + 1) begin
      copies_dropped = copies_dropped + copies_left[c];
      copies_left[c] = 0;
      copy_claimed[c] = 1'b0;
    end
    for (c = 0; c < 3; c = c + 1) begin
      next_seq[c] = 0;
      acked_seq[c] = 0;
      send_seq[c] = 0;
      sent_high[c] = 0;
      expected_seq[c] = 0;
      // drop the rest of a transfer cut by the new session
      if (app_in_transfer[c]) begin
        while (app_head[c] != app_tail[c] && app_queue[c*APP_DEPTH + app_head[c]][67:64] != TRM)
          app_head[c] = (app_head[c] + 1) % APP_DEPTH;
        if (app_head[c] != app_tail[c])
          app_head[c] = (app_head[c] + 1) % APP_DEPTH;
        app_in_transfer[c] = 1'b0;
      end
    end
    rsm_pending = 1'b0;
    tx_block_count = 0;
    tx_block_sum = 0;
    tx_block_number = 0;
    tx_eob_due = 1'b0;
    tx_waiting_ack = CREDIT_AT_START != 0;
    tx_ack_fields = 16'd0;
    rx_block_count = 0;
    rx_block_sum = 0;
    rx_block_number = 0;
    ack_ready = 0;
    ack_deferred_count = 0;

    // owe the peer one block credit at the start of a session
    if (CREDIT_AT_START != 0) begin
      ack_queue[0] = 8'd0;
      ack_queue_count[0] = 8'd0;
      ack_deferred_count = 1;
    end
    dropping = 3'b000;
    rtr_due = 1'b0;
    idl_urgent = 1'b0;
  endtask

  task automatic go_down;
    if (link_up)
      $display("LINK %0t %0d down", $time, PORT);
    set_peer_hold(1'b0);
    link_up = 1'b0;
    agree = 1'b0;
    dropping = 3'b000;
    rsm_pending = 1'b0;
    cleared_in_start = 1'b0;
  endtask

  // Follow the peer's slow-control hold and time each hold for the statistics.
  task automatic set_peer_hold(input reg hold);
    if (hold && !peer_hold) begin
      hold_starts = hold_starts + 1;
      hold_start_time = $time;
    end
    if (!hold && peer_hold && ($time - hold_start_time) / 1000 > hold_longest_ns)
      hold_longest_ns = ($time - hold_start_time) / 1000;
    peer_hold = hold;
  endtask

  // ------------------------------------------------------------------
  // Transmit packet choice
  // ------------------------------------------------------------------
  function automatic integer window_used(input integer c);
    window_used = (next_seq[c] - acked_seq[c]) & 8'hFF;
  endfunction

  // Take a new packet of channel c into the retransmit buffer, returns 1 if one was taken.
  function automatic integer take_new_packet(input integer c);
    reg [67:0] packet;
    take_new_packet = 0;
    if (window_used(c) >= WINDOW) return 0;

    if (c == 1 && ack_ready > 0) begin
      packet = {ACK, ack_queue[0], ack_queue_count[0], 48'd0};
      for (int i = 0; i < 7; i = i + 1) begin
        ack_queue[i] = ack_queue[i + 1];
        ack_queue_count[i] = ack_queue_count[i + 1];
      end
      ack_ready = ack_ready - 1;
      acks_sent = acks_sent + 1;
    end else if (c == 1 && tx_eob_due) begin
      packet = {EOB, tx_block_number, tx_block_count[7:0], 16'd0, tx_block_sum};
      tx_waiting_ack = 1'b1;
      tx_ack_fields = {tx_block_number, tx_block_count[7:0]};
      tx_block_number = tx_block_number + 1;
      tx_block_count = 0;
      tx_block_sum = 0;
      tx_eob_due = 1'b0;
      blocks_sent = blocks_sent + 1;
    end else if (c == 1 && tx_waiting_ack) begin
      return 0;
    end else if (c == 1 && respond_ns > 0 && PORT != 0 && app_head[c] != app_tail[c] && !readout_due()) begin
      return 0;
    end else if (c == 2 && peer_hold) begin
      // stored packets still go out and are replayed, new ones wait
      return 0;
    end else if (app_head[c] != app_tail[c]) begin
      packet = app_queue[c*APP_DEPTH + app_head[c]];
      app_head[c] = (app_head[c] + 1) % APP_DEPTH;
      // a trigger is a lone HDR, every other transfer ends with TRM
      if (packet[67:64] == HDR)
        app_in_transfer[c] = !(c == 0 && packet[47:32] == 16'hFFFF);
      if (packet[67:64] == TRM) begin
        app_in_transfer[c] = 1'b0;
        if (c == 1)
          readout_done_time = $time;
      end
      if (c == 1) begin
        tx_block_count = tx_block_count + 1;
        tx_block_sum = tx_block_sum + packet[63:32] + packet[31:0];
        if (packet[67:64] == TRM || tx_block_count == BLOCK_PACKETS)
          tx_eob_due = 1'b1;
      end
    end else begin
      return 0;
    end

    if (next_seq[c] == acked_seq[c])
      ack_progress_time = $time;
    retransmit[c*256 + next_seq[c]] = packet;
    next_seq[c] = next_seq[c] + 1;
    take_new_packet = 1;
  endfunction

  // Hold a readout transfer until its request is in and the response time has passed.
  function automatic reg readout_due;
    reg [67:0] head;
    reg [63:0] ready;
    head = app_queue[APP_DEPTH + app_head[1]];
    readout_due = 1'b1;
    if (head[67:64] != HDR) return 1'b1;
    if (!request_whole[head[15:0]]) return 1'b0;
    ready = request_time[head[15:0]] > readout_done_time ? request_time[head[15:0]] : readout_done_time;
    readout_due = $time >= ready + respond_ns * 64'd1000;
  endfunction

  // Pick the channel of the next packet, -1 when none can go.
  function automatic integer pick_channel;
    integer c;
    pick_channel = -1;
    for (c = 0; c < 3; c = c + 1) begin
      if (send_seq[c] != next_seq[c]) return c;
      if (take_new_packet(c)) return c;
    end
  endfunction

  // ------------------------------------------------------------------
  // Transmit slots
  // ------------------------------------------------------------------
  reg  [7:0] slot_byte [0:10];
  reg        slot_comma;
  integer    slot_index = 11;
  integer    run_length = 0;
  reg        slot_corrupt = 1'b0;
  reg        slot_trigger = 1'b0;
  reg [15:0] slot_trigger_number = 0;
  reg        slot_reply = 1'b0;
  reg [15:0] slot_reply_number = 0;
  reg        tx_disparity = 1'b0;
  reg  [9:0] tx_code = 0;
  integer    tx_code_bits = 0;

  task automatic build_ordered_set(input [7:0] set_type, input [31:0] data);
    integer i;
    slot_comma = 1'b1;
    slot_byte[0] = 8'hBC;
    slot_byte[1] = set_type;
    slot_byte[2] = data[31:24];
    slot_byte[3] = data[23:16];
    slot_byte[4] = data[15:8];
    slot_byte[5] = data[7:0];
    for (i = 0; i < 5; i = i + 1)
      slot_byte[6 + i] = ~slot_byte[1 + i];
  endtask

  function automatic [31:0] expected_word;
    expected_word = {expected_seq[0], expected_seq[1], expected_seq[2], 8'd0};
  endfunction

  task automatic build_slot;
    integer c;
    integer kind;
    reg [67:0] packet;
    reg [79:0] bits;
    c = -1;
    slot_trigger = 1'b0;
    slot_reply = 1'b0;
    slot_comma = 1'b0;

    // choose packet or ordered set, none while hung
    if (link_up && !rsm_pending && !hung) begin
      c = pick_channel();
      if (c >= 0 && !(run_length < 8 && !rtr_due && !idl_urgent) && !(c == 0 && run_length < 9))
        c = -1;
    end

    if (c >= 0) begin
      packet = retransmit[c*256 + send_seq[c]];
      bits = {packet[67:64], c[3:0], send_seq[c], packet[63:0]};
      if (c == 0 && packet[67:64] == HDR) begin
        slot_trigger = 1'b1;
        slot_trigger_number = packet[15:0];
      end
      if (c == 0 && packet[67:64] == TRM) begin
        slot_reply = 1'b1;
        slot_reply_number = packet[47:32];
      end
      if (send_seq[c] == sent_high[c]) begin
        sent_high[c] = sent_high[c] + 1;
        sent_packets = sent_packets + 1;
        // time a slow-control reply for the runner
        if (c == 2 && PORT != 0 && packet[67:64] == TRM)
          $display("NOTE %0t far_end %0d: slow-control TRM %0d first sent", $time + cable_ps, PORT, packet[47:32]);
      end else begin
        replayed_packets = replayed_packets + 1;
      end
      send_seq[c] = send_seq[c] + 1;
      for (int i = 0; i < 10; i = i + 1)
        slot_byte[i] = bits[79 - 8*i -: 8];
      slot_byte[10] = crc8(bits);
      run_length = run_length + 1;
      kind = c;
    end else begin
      run_length = 0;
      if (!link_up) begin
        build_ordered_set(STU, {own_session, held_session, 6'd0, agree, held_valid, 8'd0});
        kind = 6;
      end else if (hung) begin
        build_ordered_set(IDL, expected_word());
        kind = 3;
      end else if (rsm_pending) begin
        build_ordered_set(RSM, {send_seq[0], send_seq[1], send_seq[2], 8'd0});
        rsm_pending = 1'b0;
        rsm_sent = rsm_sent + 1;
        idl_urgent = 1'b1;
        kind = 5;
      end else if (rtr_due) begin
        build_ordered_set(RTR, {expected_word() | {29'd0, dropping}});
        rtr_due = 1'b0;
        rtr_time = $time;
        rtr_sent = rtr_sent + 1;
        kind = 4;
      end else begin
        build_ordered_set(IDL, expected_word());
        idl_urgent = 1'b0;
        kind = 3;
      end
    end

    if (trace)
      $display("TRACE %0t %0d send %h %h %h %h %h %h %h %h %h %h %h", $time, PORT, slot_byte[0], slot_byte[1], slot_byte[2],
        slot_byte[3], slot_byte[4], slot_byte[5], slot_byte[6], slot_byte[7], slot_byte[8], slot_byte[9], slot_byte[10]);

    // mark the slot for a planted error
    slot_corrupt = 1'b0;
    if (corrupt_in[kind] > 0) begin
      slot_corrupt = 1'b1;
      corrupt_in[kind] = corrupt_in[kind] - 1;
      corruptions = corruptions + 1;
    end
  endtask

  // Produce the next line bit, pin_time is when it appears at the pin.
  task automatic next_tx_bit(input [63:0] pin_time, output reg bit_value);
    reg [10:0] encoded;
    if (tx_code_bits == 0) begin
      if (slot_index == 11) begin
        // Start a garbled run only behind a packet slot, because the hub's PHY may still hold its
        // alignment for the first symbols after a probed idle set and would not count them.
        if (garble_pending > 0 && last_slot_packet) begin
          garble_left = garble_pending;
          garble_pending = 0;
          if (trace) $display("TRACE %0t %0d garble %0d symbols", $time, PORT, garble_left);
        end
        build_slot();
        slot_index = 0;
        last_slot_packet = !slot_comma;
        slot_garbled = garble_left > 0;

        // log a trigger the first time it reaches the pin, which is after a drop or a garbled run for one sent into it
        if (slot_trigger && PORT == 0 && drop_mode == 0 && $time >= silent_until && !slot_garbled
            && !trigger_seen[slot_trigger_number]) begin
          trigger_seen[slot_trigger_number] = 1'b1;
          observe_time(pin_time + cable_ps, 1'b0);
          $display("trig_first %0d", slot_trigger_number);
        end
        if (slot_reply && PORT != 0 && drop_mode == 0 && $time >= silent_until && !slot_garbled
            && !reply_seen[slot_reply_number]) begin
          reply_seen[slot_reply_number] = 1'b1;
          observe_time(pin_time + cable_ps, 1'b0);
          $display("reply_first %0d", slot_reply_number);
        end
        check_link_timers();
      end
      encoded = encode_symbol(slot_byte[slot_index], slot_comma && slot_index == 0, tx_disparity);
      if (garble_left > 0) begin
        // Send a balanced word that is in neither column and forms no comma with itself or a valid
        // neighbour. Its sub-blocks lead to the running disparity it started from, so the far end
        // keeps its own and the symbol after the run decodes cleanly.
        tx_code = tx_disparity ? 10'b1100001110 : 10'b0011110001;
        garble_left = garble_left - 1;
        garbled_symbols = garbled_symbols + 1;
      end else begin
        tx_disparity = encoded[10];
        tx_code = encoded[9:0];
        if (slot_corrupt && slot_index == 4)
          tx_code[6] = ~tx_code[6];
      end
      slot_index = slot_index + 1;
      tx_code_bits = 10;
    end
    bit_value = tx_code[tx_code_bits - 1];
    tx_code_bits = tx_code_bits - 1;
  endtask

  // ------------------------------------------------------------------
  // Serializer
  // ------------------------------------------------------------------
  function automatic integer phase_now(input [63:0] now);
    reg [63:0] travel;
    if (DRIFT_SPAN_PS == 0 || DRIFT_PS_PER_MS == 0) begin
      phase_now = PHASE_PS;
    end else begin
      travel = (now / 1000) * DRIFT_PS_PER_MS / 1000000;
      travel = travel % (2 * DRIFT_SPAN_PS);
      if (travel > DRIFT_SPAN_PS) travel = 2 * DRIFT_SPAN_PS - travel;
      phase_now = PHASE_PS + travel;
    end
  endfunction

  // Four bits follow every reference clock edge, each edge delayed by the drifting phase.
  // Edge times are queued because the phase can exceed one clock period.
  reg [63:0] edge_time [0:15];
  integer    edges_written = 0;
  integer    edges_read = 0;

  always @(posedge ref_clk) begin
    edge_time[edges_written % 16] = $time;
    edges_written = edges_written + 1;
  end

  initial begin : serializer
    integer i;
    integer phase;
    reg [63:0] base;
    reg [63:0] bit_time;
    reg bit_value;
    tx = 1'b0;
    forever begin
      wait (edges_read != edges_written);
      base = edge_time[edges_read % 16];
      edges_read = edges_read + 1;
      phase = phase_now(base);
      for (i = 0; i < 4; i = i + 1) begin
        bit_time = base + phase + i * 2000;
        if (bit_time > $time) #(bit_time - $time);
        next_tx_bit($time, bit_value);
        if ($time < silent_until || drop_mode == 2)
          bit_value = 1'b0;
        else if (drop_mode == 1)
          bit_value = $random;
        tx = bit_value;
      end
    end
  end

  // ------------------------------------------------------------------
  // Deserializer with ideal sampling
  // ------------------------------------------------------------------
  reg [63:0] last_edge = 0;
  reg [63:0] next_sample = 1000;
  reg [63:0] last_comma_time = 0;
  reg  [9:0] rx_shift = 0;
  integer    rx_bits = 0;
  reg        aligned = 1'b0;
  reg        rx_disparity = 1'b0;
  integer    code_error_run = 0;

  always @(posedge rx or negedge rx) last_edge = $time;

  initial begin : sampler
    forever begin
      #(next_sample - $time);
      receive_bit(rx === 1'b1);
      if (last_edge + 2000 > $time)
        next_sample = last_edge + 3000;
      else
        next_sample = $time + 2000;
    end
  end

  reg  [7:0] rx_byte [0:10];
  integer    rx_index = 0;
  reg        rx_slot_os = 1'b0;
  reg        rx_slot_bad = 1'b0;
  reg        rx_synced = 1'b0;
  integer    packets_since_set = 0;
  reg        error_since_set = 1'b0;

  // A locked receiver keeps its boundaries at a stray comma and discards the slot. It moves
  // them only when two stray commas in a row agree on the new position.
  reg        stray_bit_seen = 1'b0;
  integer    stray_bit_position = 0;
  reg        stray_slot_seen = 1'b0;
  integer    stray_slot_index = 0;

  task automatic receive_bit(input reg bit_value);
    reg comma;
    rx_shift = {rx_shift[8:0], bit_value};
    rx_bits = rx_bits + 1;
    comma = rx_shift == 10'b0011111010 || rx_shift == 10'b1100000101;
    if (comma && $time >= silent_until && aligned && rx_bits != 10) begin
      if (stray_bit_seen && stray_bit_position == rx_bits) begin
        slot_error_found();
        stray_bit_seen = 1'b0;
        rx_synced = 1'b0;
        rx_bits = 0;
        receive_symbol(rx_shift);
      end else begin
        stray_bit_seen = 1'b1;
        stray_bit_position = rx_bits;
        rx_slot_bad = 1'b1;
      end
    end else if (comma && $time >= silent_until) begin
      if (!aligned) last_comma_time = $time;
      aligned = 1'b1;
      stray_bit_seen = 1'b0;
      rx_bits = 0;
      receive_symbol(rx_shift);
    end else if (aligned && rx_bits == 10) begin
      rx_bits = 0;
      receive_symbol(rx_shift);
    end
  endtask

  // decode table built from the encoder
  reg  [7:0] decode_value [0:1023];
  reg  [1:0] decode_allowed [0:1023];
  reg  [1:0] decode_next [0:1023];

  initial begin : decode_table
    integer value, disparity;
    reg [10:0] encoded;
    for (value = 0; value < 1024; value = value + 1) begin
      decode_allowed[value] = 2'b00;
      decode_next[value] = 2'b00;
      decode_value[value] = 8'h00;
    end
    for (value = 0; value < 256; value = value + 1)
      for (disparity = 0; disparity < 2; disparity = disparity + 1) begin
        encoded = encode_symbol(value[7:0], 1'b0, disparity[0]);
        decode_value[encoded[9:0]] = value[7:0];
        decode_allowed[encoded[9:0]][disparity] = 1'b1;
        decode_next[encoded[9:0]][disparity] = encoded[10];
      end
  end

  // ------------------------------------------------------------------
  // Receive slots
  // ------------------------------------------------------------------

  task automatic slot_error_found;
    if (hung) return;
    if (trace) $display("TRACE %0t %0d slot error index %0d link %0d", $time, PORT, rx_index, link_up);
    slot_errors = slot_errors + 1;
    error_since_set = 1'b1;
  endtask

  // Take one planted copy error of this packet's sequence number. A claim takes a number not yet accepted
  // and not claimed before, so neither an old replay nor the whole copy of a claimed packet is claimed again.
  function automatic reg damage_copy(input integer c, input [7:0] seq);
    integer i;
    damage_copy = 1'b0;
    if (!copy_claimed[c*256 + seq] && copy_claim_count[c] > 0 && ((seq - expected_seq[c]) & 8'hFF) < WINDOW) begin
      copy_claimed[c*256 + seq] = 1'b1;
      copies_left[c*256 + seq] = copy_claims[c][0];
      for (i = 1; i < copy_claim_count[c]; i = i + 1)
        copy_claims[c][i - 1] = copy_claims[c][i];
      copy_claim_count[c] = copy_claim_count[c] - 1;
    end
    if (copies_left[c*256 + seq] > 0) begin
      copies_left[c*256 + seq] = copies_left[c*256 + seq] - 1;
      damage_copy = 1'b1;
    end
  endfunction

  task automatic receive_symbol(input [9:0] code);
    reg comma;
    reg bad;
    integer kind;
    reg [7:0] value;
    comma = code == 10'b0011111010 || code == 10'b1100000101;
    bad = 1'b0;
    value = 8'hBC;

    // plant an error in the hub's slot
    if (rx_synced && rx_index == 4 && !comma) begin
      if (rx_slot_os)
        kind = rx_byte[1] == IDL ? 3 : rx_byte[1] == RTR ? 4 : rx_byte[1] == RSM ? 5 : rx_byte[1] == STU ? 6 : 7;
      else
        kind = rx_byte[0][3:0] < 3 ? rx_byte[0][3:0] : 7;
      if (kind < 7 && corrupt_out[kind] > 0) begin
        code[6] = ~code[6];
        corrupt_out[kind] = corrupt_out[kind] - 1;
        corruptions = corruptions + 1;
      end else if (kind < 3 && damage_copy(kind, rx_byte[1])) begin
        code[6] = ~code[6];
        corruptions = corruptions + 1;
      end
    end

    // decode with disparity check
    if (comma) begin
      rx_disparity = code == 10'b0011111010;
      code_error_run = 0;
    end else if (decode_allowed[code][rx_disparity]) begin
      value = decode_value[code];
      rx_disparity = decode_next[code][rx_disparity];
      code_error_run = 0;
    end else begin
      bad = 1'b1;
      if (decode_allowed[code] != 2'b00) begin
        value = decode_value[code];
        rx_disparity = decode_next[code][~rx_disparity];
      end else if (count_ones(code) > 5)
        rx_disparity = 1'b1;
      else if (count_ones(code) < 5)
        rx_disparity = 1'b0;
      code_error_run = code_error_run + 1;
      if (code_error_run >= 16) begin
        aligned = 1'b0;
        rx_synced = 1'b0;
        code_error_run = 0;
        go_down();
      end
    end

    // treat a comma inside a slot as a bad symbol unless the one before was in the same place
    if (comma && rx_synced && rx_index != 11) begin
      if (stray_slot_seen && stray_slot_index == rx_index) begin
        stray_slot_seen = 1'b0;
        slot_error_found();
      end else begin
        stray_slot_seen = 1'b1;
        stray_slot_index = rx_index;
        comma = 1'b0;
        bad = 1'b1;
      end
    end else if (comma) begin
      stray_slot_seen = 1'b0;
    end

    // frame slots on commas
    if (comma) begin
      packets_since_set = 0;
      error_since_set = 1'b0;
      rx_synced = 1'b1;
      rx_slot_os = 1'b1;
      rx_slot_bad = 1'b0;
      rx_index = 0;
    end else if (!rx_synced) begin
      return;
    end else if (rx_index == 11) begin
      packets_since_set = packets_since_set + 1;
      if (packets_since_set > 9 && !error_since_set && link_up)
        protocol_error("more than nine packets between ordered sets");
      rx_slot_os = 1'b0;
      rx_slot_bad = 1'b0;
      rx_index = 0;
    end
    rx_byte[rx_index] = value;
    if (bad) rx_slot_bad = 1'b1;
    rx_index = rx_index + 1;
    if (rx_index == 11) begin
      if (trace)
        $display("TRACE %0t %0d receive %0d%0d %h %h %h %h %h %h %h %h %h %h %h", $time, PORT, rx_slot_os, rx_slot_bad, rx_byte[0], rx_byte[1], rx_byte[2],
          rx_byte[3], rx_byte[4], rx_byte[5], rx_byte[6], rx_byte[7], rx_byte[8], rx_byte[9], rx_byte[10]);
      if (rx_slot_bad)
        slot_error_found();
      else if (rx_slot_os)
        receive_ordered_set();
      else
        receive_packet();
    end
  endtask

  task automatic receive_ordered_set;
    integer i;
    reg [31:0] data;
    for (i = 1; i < 6; i = i + 1)
      if (rx_byte[5 + i] != ~rx_byte[i]) begin
        slot_error_found();
        return;
      end
    last_comma_time = $time;
    if (hung) return;
    data = {rx_byte[2], rx_byte[3], rx_byte[4], rx_byte[5]};
    case (rx_byte[1])
      STU: receive_startup(data[31:24], data[23:16], data[15:8]);
      IDL: if (link_up) begin
        set_peer_hold(data[6]);
        receive_acknowledge(data);
      end
      RTR: if (link_up) begin
        set_peer_hold(data[6]);
        receive_retransmit_request(data);
      end
      RSM: begin
        // a resend marker from a peer that is already up ends the start-up
        if (!link_up && agree)
          enter_up();
        if (link_up) receive_resend_marker(data);
      end
      default: protocol_error("unknown ordered set");
    endcase
  endtask

  function automatic reg in_window(input integer c, input [7:0] point);
    in_window = ((point - acked_seq[c]) & 8'hFF) <= window_used(c);
  endfunction

  task automatic release_packets(input integer c, input [7:0] point);
    if (point != acked_seq[c])
      ack_progress_time = $time;
    if (((send_seq[c] - acked_seq[c]) & 8'hFF) < ((point - acked_seq[c]) & 8'hFF))
      send_seq[c] = point;
    acked_seq[c] = point;
  endtask

  // Cumulative acknowledgment, each channel on its own
  task automatic receive_acknowledge(input [31:0] data);
    integer c;
    for (c = 0; c < 3; c = c + 1)
      if (in_window(c, data[31 - 8*c -: 8]))
        release_packets(c, data[31 - 8*c -: 8]);
  endtask

  // Replay the channels of the RTR's mask from their points and take the others as an IDL, ignoring the
  // RTR whole if any point is outside its window. An empty mask, which ends before the masked RTR sent,
  // rewinds every channel.
  task automatic receive_retransmit_request(input [31:0] data);
    integer c;
    reg all_inside;
    reg [2:0] mask;
    rtr_received = rtr_received + 1;
    mask = data[2:0] == 3'b000 ? 3'b111 : data[2:0];
    all_inside = 1'b1;
    for (c = 0; c < 3; c = c + 1)
      if (!in_window(c, data[31 - 8*c -: 8])) all_inside = 1'b0;
    if (all_inside) begin
      for (c = 0; c < 3; c = c + 1) begin
        release_packets(c, data[31 - 8*c -: 8]);
        if (mask[c])
          send_seq[c] = data[31 - 8*c -: 8];
      end
      rsm_pending = 1'b1;
    end
  endtask

  task automatic receive_resend_marker(input [31:0] data);
    integer c;
    rsm_received = rsm_received + 1;
    // Judge only the channels that wait for a replay, because the marker names the next packet of the others
    for (c = 0; c < 3; c = c + 1)
      if (dropping[c] && ((expected_seq[c] - data[31 - 8*c -: 8]) & 8'hFF) > WINDOW)
        protocol_error("resend marker skips packets");
    dropping = 3'b000;
  endtask

  // Keep or clear the session state against the peer's start-up set.
  task automatic take_startup(input [7:0] session, input [7:0] peer_held, input [7:0] flags);
    if (held_valid && (held_session != session || !flags[0] || peer_held != own_session)) begin
      clear_sequence_state();
      held_valid = 1'b0;
    end
    if (!held_valid) begin
      held_valid = 1'b1;
      held_session = session;
      new_sessions = new_sessions + 1;
      cleared_in_start = 1'b1;
    end
    agree = flags[0] && peer_held == own_session;
  endtask

  task automatic receive_startup(input [7:0] session, input [7:0] peer_held, input [7:0] flags);
    integer c;
    // a ready set that matches both sessions only asks for a replay
    if (link_up) begin
      if (flags[0] && flags[1] && held_valid && held_session == session && peer_held == own_session) begin
        for (c = 0; c < 3; c = c + 1)
          send_seq[c] = acked_seq[c];
        rsm_pending = 1'b1;
        return;
      end
      go_down();
    end

    take_startup(session, peer_held, flags);
    if (agree && flags[1])
      enter_up();
  endtask

  // Go up and replay every channel from its oldest unacknowledged packet.
  task automatic enter_up;
    integer c;
    link_up = 1'b1;
    link_ups = link_ups + 1;
    if (!cleared_in_start)
      resumed_sessions = resumed_sessions + 1;
    dropping = 3'b000;
    for (c = 0; c < 3; c = c + 1)
      send_seq[c] = acked_seq[c];
    rsm_pending = 1'b1;
    ack_progress_time = $time;
    $display("LINK %0t %0d up", $time, PORT);
  endtask

  task automatic receive_packet;
    reg [79:0] bits;
    integer i;
    reg [3:0] kind;
    integer c;
    reg [7:0] seq;
    reg [7:0] ahead;
    if (hung) return;
    for (i = 0; i < 10; i = i + 1)
      bits[79 - 8*i -: 8] = rx_byte[i];
    if (crc8(bits) != rx_byte[10]) begin
      slot_error_found();
      return;
    end
    // log the first good copy of a trigger
    if (bits[79:72] == {HDR, 4'd0} && PORT != 0 && link_up && !trigger_seen[bits[15:0]]) begin
      trigger_seen[bits[15:0]] = 1'b1;
      observe_time($time + 1000 - cable_ps, 1'b1);
      $display("trig_last %0d", bits[15:0]);
    end
    if (!link_up) return;

    kind = bits[79:76];
    c = bits[75:72];
    seq = bits[71:64];
    if (c > 2 || kind > ACK || ((kind == EOB || kind == ACK) && c != 1)) begin
      protocol_error("reserved type or channel");
      return;
    end

    // Take a packet with its channel's expected number, also while dropping, so a channel that lost
    // nothing goes on while the one with a gap waits for its replay.
    ahead = seq - expected_seq[c];
    if (ahead != 0) begin
      if (ahead >= WINDOW) begin
        duplicates = duplicates + 1;
      end else if (!dropping[c]) begin
        dropping[c] = 1'b1;
        rtr_due = 1'b1;
      end
      return;
    end
    copy_claimed[c*256 + expected_seq[c]] = 1'b0;
    expected_seq[c] = expected_seq[c] + 1;
    received_packets = received_packets + 1;
    if (kind == EOB) receive_end_of_block(bits[63:0]);
    else if (kind == ACK) receive_block_ack(bits[63:0]);
    else begin
      if (c == 1) begin
        rx_block_count = rx_block_count + 1;
        rx_block_sum = rx_block_sum + bits[63:32] + bits[31:0];
        if (DRAIN_NS > 0) queue_level = queue_level + 1;
        if (rx_block_count > BLOCK_PACKETS)
          protocol_error("block longer than 128 packets");
      end
      if (kind == HDR && c > 0)
        request_seen[(c - 1) * 65536 + bits[15:0]] = 1'b1;
      if (kind == TRM && c == 1) begin
        request_whole[bits[47:32]] = 1'b1;
        request_time[bits[47:32]] = $time;
      end
      observe_time($time + 1000 - cable_ps, 1'b0);
      $display("rx %0d %0s %016h", c, kind == HDR ? "HDR" : kind == TRM ? "TRM" : "DAT", bits[63:0]);
    end
  endtask

  task automatic receive_end_of_block(input [63:0] payload);
    if (payload[63:56] != rx_block_number)
      protocol_error("EOB block number out of order");
    if (payload[55:48] != rx_block_count[7:0] || rx_block_count == 0)
      protocol_error("EOB packet count wrong");
    if (payload[31:0] != rx_block_sum)
      protocol_error("EOB checksum wrong");
    if (payload[47:32] != 16'd0)
      protocol_error("EOB reserved field not zero");
    if (ack_ready + ack_deferred_count >= 8) begin
      protocol_error("more than eight blocks unacknowledged");
      return;
    end
    ack_queue[ack_ready + ack_deferred_count] = payload[63:56];
    ack_queue_count[ack_ready + ack_deferred_count] = payload[55:48];
    ack_deferred_count = ack_deferred_count + 1;
    rx_block_number = rx_block_number + 1;
    rx_block_count = 0;
    rx_block_sum = 0;
    release_acks();
  endtask

  // Acknowledge a block only while a whole further block still fits.
  task automatic release_acks;
    while (ack_deferred_count > 0 && queue_level + BLOCK_PACKETS <= READOUT_DEPTH) begin
      ack_deferred_count = ack_deferred_count - 1;
      ack_ready = ack_ready + 1;
    end
    if (ack_deferred_count > 0)
      acks_deferred = acks_deferred + 1;
  endtask

  // An ACK names the block it answers, and the credit ACK of a session has zero fields.
  task automatic receive_block_ack(input [63:0] payload);
    acks_received = acks_received + 1;
    if (!tx_waiting_ack) begin
      protocol_error("ACK with no block waiting");
      return;
    end
    tx_waiting_ack = 1'b0;
    if (payload[63:48] != tx_ack_fields)
      protocol_error($sformatf("ACK block and count %04h, expected %04h", payload[63:48], tx_ack_fields));
    if (payload[47:0] != 48'd0)
      protocol_error("ACK reserved or checksum field not zero");
  endtask

  // readout queue drain
  initial begin : drain
    if (DRAIN_NS > 0)
      forever begin
        #(DRAIN_NS * 1000);
        if (queue_level > 0) queue_level = queue_level - 1;
      end
  end

  // ------------------------------------------------------------------
  // Timers
  // ------------------------------------------------------------------
  task automatic check_link_timers;
    integer c;
    reg pending;
    if (hung) begin
      if (aligned && $time - last_comma_time > LOCK_LOSS_NS * 1000) begin
        aligned = 1'b0;
        rx_synced = 1'b0;
      end
      return;
    end
    release_acks();

    // lock loss
    if (aligned && $time - last_comma_time > LOCK_LOSS_NS * 1000) begin
      aligned = 1'b0;
      rx_synced = 1'b0;
      go_down();
    end

    // repeat the retransmit request
    if (link_up && dropping != 3'b000 && !rtr_due && $time - rtr_time > RTR_REPEAT_NS * 1000)
      rtr_due = 1'b1;

    // replay on acknowledgment time-out
    pending = 1'b0;
    for (c = 0; c < 3; c = c + 1)
      if (acked_seq[c] != next_seq[c]) pending = 1'b1;
    if (link_up && pending && $time - ack_progress_time > ACK_TIMEOUT_NS * 1000) begin
      ack_timeouts = ack_timeouts + 1;
      for (c = 0; c < 3; c = c + 1)
        send_seq[c] = acked_seq[c];
      rsm_pending = 1'b1;
      ack_progress_time = $time;
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  task automatic queue_packet(input integer c, input [3:0] kind, input [63:0] payload);
    if (((app_tail[c] + 1) % APP_DEPTH) == app_head[c]) begin
      protocol_error("transmit queue overflow");
      return;
    end
    app_queue[c*APP_DEPTH + app_tail[c]] = {kind, payload};
    app_tail[c] = (app_tail[c] + 1) % APP_DEPTH;
  endtask

  task automatic power_cycle(input integer silence_ns);
    integer c;
    for (c = 0; c < 3; c = c + 1) begin
      app_head[c] = app_tail[c];
      app_in_transfer[c] = 1'b0;
    end
    clear_sequence_state();
    go_down();
    own_session = own_session + 1;
    held_valid = 1'b0;
    held_session = 0;
    aligned = 1'b0;
    rx_synced = 1'b0;
    silent_until = $time + silence_ns * 1000;
  endtask

  function automatic [3:0] type_code(input [8*8-1:0] name);
    case (name)
      "DAT", "0": type_code = DAT;
      "HDR", "1": type_code = HDR;
      "TRM", "2": type_code = TRM;
      "EOB", "3": type_code = EOB;
      "ACK", "4": type_code = ACK;
      default: type_code = 4'hF;
    endcase
  endfunction

  function automatic integer corrupt_kind(input [8*8-1:0] name);
    case (name)
      "pkt0": corrupt_kind = 0;
      "pkt1": corrupt_kind = 1;
      "pkt2": corrupt_kind = 2;
      "IDL": corrupt_kind = 3;
      "RTR": corrupt_kind = 4;
      "RSM": corrupt_kind = 5;
      "STU": corrupt_kind = 6;
      default: corrupt_kind = -1;
    endcase
  endfunction

  // Stimulus times count from the rise of start.
  reg [63:0] zero_ps = 0;

  reg [8*1024-1:0] stim_path;
  initial begin : stimulus
    integer file, fields, time_ns, channel, count, copies;
    string line;
    reg [8*16-1:0] port_name, event_name, word1, word2, word3;
    reg [63:0] payload;
    reg [63:0] at;
    reg [8*16-1:0] own_name;
    $sformat(own_name, "%0d", PORT);
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("ERROR far_end %0d: no +stim= file given", PORT);
      protocol_errors = protocol_errors + 1;
      stimulus_done = 1'b1;
    end else begin
      file = $fopen(stim_path, "r");
      if (file == 0) begin
        $display("ERROR far_end %0d: cannot open %0s", PORT, stim_path);
        protocol_errors = protocol_errors + 1;
        stimulus_done = 1'b1;
      end else begin
        while (!stimulus_done && $fgets(line, file) > 0) begin
          port_name = 0; event_name = 0; word1 = 0; word2 = 0; word3 = 0;
          fields = $sscanf(line, "%d %s %s %s %s %s", time_ns, port_name, event_name, word1, word2, word3);
          // Judge a line by its fields, because $sscanf returns -1 on a short line in one simulator
          if (port_name == 0 || event_name == 0 || port_name != own_name) continue;

          // Apply a drop at time 0 before the start, so the port is absent from the beginning.
          if (time_ns == 0 && event_name == "drop" && !start) begin
            drop_mode = (word1 == "low") ? 2 : 1;
            continue;
          end

          // take the cable length, which hub_tb applies to the lane from the power-on reset
          if (time_ns == 0 && event_name == "cable" && !start) begin
            if ($sscanf(line, "%d %s %s %d", time_ns, port_name, event_name, count) != 4 || count < 0) begin
              $display("ERROR far_end %0d: bad cable line: %0s", PORT, line);
              protocol_errors = protocol_errors + 1;
            end else
              cable_ps = count * 64'd1000;
            continue;
          end

          // wait for time zero of the scenario
          if (!start) begin
            wait (start);
            zero_ps = $time;
          end
          at = time_ns;
          at = at * 1000 + zero_ps;
          if (at > $time) #(at - $time);

          case (event_name)
            "send": begin
              fields = $sscanf(line, "%d %s %s %d %s %h", time_ns, port_name, event_name, channel, word2, payload);
              if (fields != 6 || channel > 2 || type_code(word2) > TRM) begin
                $display("ERROR far_end %0d: bad send line: %0s", PORT, line);
                protocol_errors = protocol_errors + 1;
              end else begin
                // Note a reply offered before its request arrived, which means the hub was slower than the stimulus assumes.
                if (PORT != 0 && type_code(word2) == HDR && !(channel == 1 && respond_ns > 0)
                    && !(channel == 0 ? trigger_seen[payload[15:0]] : request_seen[(channel - 1) * 65536 + payload[15:0]]))
                  $display("NOTE %0t far_end %0d: reply %0d on channel %0d offered before its request", $time, PORT,
                           payload[15:0], channel);
                queue_packet(channel, type_code(word2), payload);
              end
            end
            "corrupt": begin
              count = corrupt_kind(word1);
              copies = 0;
              if (word3 != 0 && $sscanf(line, "%d %s %s %s %s %d", time_ns, port_name, event_name, word1, word2,
                                        copies) != 6)
                copies = -1;
              if (count < 0 || !(word2 == 0 || word2 == "in" || word2 == "out")
                  || (word3 != 0 && (copies <= 0 || word2 != "out" || (count != 0 && count != 2)
                                    || copy_claim_count[count] == 64))) begin
                $display("ERROR far_end %0d: bad corrupt line: %0s", PORT, line);
                protocol_errors = protocol_errors + 1;
              end else if (copies > 0) begin
                copy_claims[count][copy_claim_count[count]] = copies;
                copy_claim_count[count] = copy_claim_count[count] + 1;
              end else if (word2 == "out")
                corrupt_out[count] = corrupt_out[count] + 1;
              else
                corrupt_in[count] = corrupt_in[count] + 1;
            end
            "drop": drop_mode = (word1 == "low") ? 2 : 1;
            "garble": begin
              if ($sscanf(line, "%d %s %s %d", time_ns, port_name, event_name, count) != 4 || count <= 0) begin
                $display("ERROR far_end %0d: bad garble line: %0s", PORT, line);
                protocol_errors = protocol_errors + 1;
              end else
                garble_pending = garble_pending + count;
            end
            "respond": begin
              if ($sscanf(line, "%d %s %s %d", time_ns, port_name, event_name, respond_ns) != 4 || respond_ns <= 0) begin
                $display("ERROR far_end %0d: bad respond line: %0s", PORT, line);
                protocol_errors = protocol_errors + 1;
              end
            end
            "hang": begin
              hung = 1'b1;
              $display("LINK %0t %0d hung", $time, PORT);
            end
            "resume": begin
              drop_mode = 0;
              hung = 1'b0;
            end
            "restart": begin
              drop_mode = 0;
              hung = 1'b0;
              power_cycle(RESTART_SILENCE_NS);
            end
            "cable": begin
              $display("ERROR far_end %0d: a cable is given at time 0 only: %0s", PORT, line);
              protocol_errors = protocol_errors + 1;
            end
            default: begin
              $display("ERROR far_end %0d: unknown event: %0s", PORT, line);
              protocol_errors = protocol_errors + 1;
            end
          endcase
        end
        $fclose(file);
        stimulus_done = 1'b1;
      end
    end
  end

  // Report counters at the end of the run, and fail a planted error that never found its slot.
  final begin
    // close a hold that lasts to the end, so its length counts
    if (peer_hold)
      set_peer_hold(1'b0);
    for (int k = 0; k < 7; k = k + 1)
      if (corrupt_in[k] > 0 || corrupt_out[k] > 0)
        protocol_error($sformatf("%0d planted errors of slot kind %0d left unused", corrupt_in[k] + corrupt_out[k], k));
    for (int k = 0; k < 3; k = k + 1) begin
      if (copy_claim_count[k] > 0)
        protocol_error($sformatf("%0d planted copy errors of channel %0d never found their packet", copy_claim_count[k], k));
      for (int s = 0; s < 256; s = s + 1)
        if (copies_left[k*256 + s] > 0)
          protocol_error($sformatf("%0d planted copy errors of channel %0d sequence %0d left unused", copies_left[k*256 + s], k, s));
    end
    if (copies_dropped > 0)
      protocol_error($sformatf("%0d planted copy errors dropped with their packets by a new session", copies_dropped));
    if (garble_pending > 0) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR %0t far_end %0d: garbled run of %0d symbols never started", $time, PORT, garble_pending);
    end
    $display("STATS %0d sent=%0d replayed=%0d received=%0d slot_errors=%0d rtr_sent=%0d rtr_received=%0d rsm_sent=%0d rsm_received=%0d blocks_sent=%0d acks_sent=%0d acks_received=%0d acks_deferred=%0d ack_timeouts=%0d new_sessions=%0d resumed=%0d link_ups=%0d duplicates=%0d corruptions=%0d hold_starts=%0d hold_longest_ns=%0d garbled=%0d protocol_errors=%0d",
      PORT, sent_packets, replayed_packets, received_packets, slot_errors, rtr_sent, rtr_received,
      rsm_sent, rsm_received, blocks_sent, acks_sent, acks_received, acks_deferred, ack_timeouts,
      new_sessions, resumed_sessions, link_ups, duplicates, corruptions, hold_starts, hold_longest_ns,
      garbled_symbols, protocol_errors);
  end

endmodule
