// Link layer

module link_layer #(
    parameter READOUT_DEPTH_LOG2 = 9,
    parameter TIMER_CYCLES = 512,
    parameter STALL_CYCLES = 2048,
    parameter HOLD_CYCLES = 12500
) (
    input  wire          lane_clk,
    input  wire          lane_rst_n,

    output wire          tx_pkt_valid,
    output wire [79:0]   tx_pkt,
    input  wire          tx_pkt_take,
    output reg  [7:0]    tx_os_type,
    output reg  [31:0]   tx_os_data,
    output reg           tx_os_urgent,
    input  wire          tx_os_take,
    input  wire          rx_pkt_valid,
    input  wire [79:0]   rx_pkt,
    input  wire          rx_os_valid,
    input  wire [7:0]    rx_os_type,
    input  wire [31:0]   rx_os_data,
    input  wire          rx_error,
    input  wire          rx_locked,

    input  wire          core_clk,
    input  wire          core_rst_n,
    output wire [2:0]    core_rx_valid,
    input  wire [2:0]    core_rx_ready,
    output wire [203:0]  core_rx_data,
    output wire          core_rx_block_end,
    output wire          core_rx_block_bad,
    input  wire [2:0]    core_tx_valid,
    output wire [2:0]    core_tx_ready,
    input  wire [203:0]  core_tx_data,
    output reg           core_port_up,
    output reg           core_port_restart,
    output reg           core_port_hung,
    input  wire          core_port_drop
);

    localparam [7:0] SET_IDL = 8'h3C;
    localparam [7:0] SET_RTR = 8'h5A;
    localparam [7:0] SET_RSM = 8'h96;
    localparam [7:0] SET_STU = 8'hC3;
    localparam       BLOCK_ENTRIES = 128;
    localparam       TIMER_WIDTH = $clog2(TIMER_CYCLES);

    // Restart the link on a core reset too, because the channel queues lose
    // their contents with it.
    wire lane_reset_n;
    lib_reset_sync lane_reset (
        .clk       (lane_clk),
        .rst_in_n  (lane_rst_n & core_rst_n),
        .rst_out_n (lane_reset_n)
    );

    // Hold the lane side of every queue in reset for a few cycles after the
    // sequence state is cleared, so a new session starts with empty queues.
    reg  [2:0] flush_count;
    reg        flushing;

    // queue resets
    // Give all three queues one reset per side instead of two synchronizers
    // each. The lane side takes a register that the lane reset clears and
    // the flush holds low, so no logic lies in front of its LSR net. The core
    // side synchronizes the core reset together with it, so either reset
    // still resets both sides of every queue.
    reg        queue_lane_rst_n;
    wire       queue_core_rst_n;

    lib_reset_sync queue_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n & queue_lane_rst_n),
        .rst_out_n (queue_core_rst_n)
    );

    // control state
    reg        up;
    reg  [7:0] session;
    reg        session_set;
    reg  [7:0] held;
    reg        valid;
    reg        agree;
    reg        session_up;
    reg  [7:0] cycle_count;
    reg        rtr_due;
    reg  [TIMER_WIDTH-1:0] repeat_count;
    reg        hung;
    reg  [$clog2(HOLD_CYCLES+1)-1:0] hold_count;
    reg        holding;
    wire       stalled;
    wire       drop_request;

    // register received ordered sets
    reg        set_idl;
    reg        set_rtr;
    reg        set_rsm;
    reg        set_stu;
    reg [31:0] set_data;
    reg        peer_agrees;
    reg        peer_differs;
    reg        peer_keeps;
    reg        peer_enters;

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            set_idl <= 1'b0;
            set_rtr <= 1'b0;
            set_rsm <= 1'b0;
            set_stu <= 1'b0;
            set_data <= 32'd0;
            peer_agrees <= 1'b0;
            peer_differs <= 1'b0;
            peer_keeps <= 1'b0;
            peer_enters <= 1'b0;
        end else begin
            set_idl <= rx_os_valid && rx_os_type == SET_IDL;
            set_rtr <= rx_os_valid && rx_os_type == SET_RTR;
            set_rsm <= rx_os_valid && rx_os_type == SET_RSM;
            set_stu <= rx_os_valid && rx_os_type == SET_STU;
            if (rx_os_valid)
                set_data <= rx_os_data;

            // Compare the sessions and decode the flags as the set is
            // registered. Held and own session change only on an STU, and
            // sets are a slot apart.
            peer_agrees <= rx_os_data[8] && rx_os_data[9] && rx_os_data[31:24] == held &&
                           rx_os_data[23:16] == session;
            peer_differs <= !rx_os_data[8] || rx_os_data[31:24] != held || rx_os_data[23:16] != session;
            peer_keeps <= rx_os_data[8] && rx_os_data[23:16] == session;
            peer_enters <= rx_os_data[8] && rx_os_data[9] && rx_os_data[23:16] == session;
        end
    end

    // Time the acknowledgments for the time-out
    // A far end sends a set at least every 10 slots (275 cycles), but the PHY
    // delivers no probed IDL and no damaged set, and an RSM in place of an
    // IDL carries no acknowledgment. While the next IDL or RTR is overdue, no
    // time-out fires until it has arrived and acted on the pointers. The wait
    // ends after 600 cycles, more than two set intervals, because a far end
    // that answers a stream of RTRs can send RSMs only, and its own stalled
    // triggers then need the RSM of this end's time-out.
    localparam SET_GAP_CYCLES = 290;
    localparam SET_LIMIT_CYCLES = 600;
    localparam SET_AGE_WIDTH = $clog2(SET_LIMIT_CYCLES + 1);
    reg [SET_AGE_WIDTH-1:0] set_age;
    reg                     sets_current;

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            set_age <= 0;
            sets_current <= 1'b0;
        end else begin
            if (rx_os_valid && (rx_os_type == SET_IDL || rx_os_type == SET_RTR))
                set_age <= 0;
            else if (set_age != SET_LIMIT_CYCLES[SET_AGE_WIDTH-1:0])
                set_age <= set_age + 1'b1;
            sets_current <= (set_age >= 3 && set_age < SET_GAP_CYCLES[SET_AGE_WIDTH-1:0]) ||
                            set_age == SET_LIMIT_CYCLES[SET_AGE_WIDTH-1:0];
        end
    end

    wire [7:0] peer_session = set_data[31:24];

    wire stu_agrees = valid && peer_agrees;
    wire stu_in_up  = set_stu && up;
    wire take_stu   = set_stu && !(up && stu_agrees);
    wire clear      = take_stu && valid && peer_differs;
    wire agree_next = peer_keeps;
    // A hung port stays down for the hold-off and answers no start-up
    // exchange meanwhile, so a front end that stays hung does not flap.
    wire hung_event = (up && stalled) || drop_request;
    wire enter_up   = !up && !flushing && !holding && !hung_event && rx_locked && session_set &&
                      ((set_stu && !clear && peer_enters) || (set_rsm && agree));
    wire leave_up   = up && (!rx_locked || take_stu || hung_event);
    wire resume     = enter_up || (stu_in_up && stu_agrees);
    // Use the registered state on the packet paths. A packet taken in the
    // cycle the lane is lost is replayed after the link comes back.
    wire link_up    = up;

    // transmit and receive paths
    wire [2:0]   transmit_queue_valid;
    wire [2:0]   transmit_queue_ready;
    wire [203:0] transmit_queue_data;
    wire         block_ack_request;
    wire         block_ack_loaded;
    wire         block_ack_received;
    wire         rsm_offered;
    wire [23:0]  rsm_point;

    // Register the set take and act on it a cycle later, like the packet
    // take, so no PHY output reaches the link state through logic.
    reg          set_taken;
    reg  [7:0]   set_taken_type;
    wire         rsm_taken = set_taken && set_taken_type == SET_RSM;
    wire         rtr_taken = set_taken && set_taken_type == SET_RTR;
    wire         idl_taken = set_taken && set_taken_type == SET_IDL;

    // Mark the IDL urgent after an RSM, which took the slot of an
    // acknowledgment. Without it, a far end whose RTRs come faster than the
    // set cadence gets RSMs only, and its own packets time out as hung.
    reg          ack_behind;
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            ack_behind <= 1'b0;
        else if (rsm_taken)
            ack_behind <= 1'b1;
        else if (idl_taken || rtr_taken)
            ack_behind <= 1'b0;
    end

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            set_taken <= 1'b0;
            set_taken_type <= 8'd0;
        end else begin
            set_taken <= tx_os_take;
            set_taken_type <= tx_os_type;
        end
    end

    wire [2:0]   dropping;
    wire         error_event;
    wire [23:0]  expect_point;
    wire         eob_received;
    wire [15:0]  eob_fields;
    reg  [15:0]  ack_fields;
    wire [2:0]   receive_valid;
    wire [2:0]   receive_ready;
    wire [67:0]  receive_data;
    wire [71:0]  readout_data;

    // slow-control hold
    // A receiver whose slow-control region is three quarters full sets D3
    // bit 6 of every IDL and RTR, and the transmitter that receives it stores
    // no new slow-control packet until a set clears it. A reply that waits
    // for its merge turn then stays in its far end instead of being refused
    // and replayed in a loop.
    wire         local_hold;
    reg          peer_hold;
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            peer_hold <= 1'b0;
        else if (!up || flushing)
            peer_hold <= 1'b0;
        else if (set_idl || set_rtr)
            peer_hold <= set_data[6];
    end

    link_transmit #(
        .TIMEOUT_CYCLES (TIMER_CYCLES),
        .STALL_CYCLES   (STALL_CYCLES)
    ) transmit (
        .clk                (lane_clk),
        .rst_n              (lane_reset_n),
        .link_up            (link_up),
        .link_leaving       (leave_up),
        .clear              (flushing),
        .queue_valid        ({transmit_queue_valid[2] && !peer_hold, transmit_queue_valid[1:0]}),
        .queue_ready        (transmit_queue_ready),
        .queue_data         (transmit_queue_data),
        .ack_valid          (set_idl && link_up),
        .ack_point          (set_data[31:8]),
        .rewind_valid       (set_rtr && link_up),
        .rewind_point       (set_data[31:8]),
        .rewind_mask        (set_data[2:0]),
        .resume             (resume),
        .sets_current       (sets_current),
        .block_ack_request  (block_ack_request),
        .block_ack_fields   (ack_fields),
        .block_ack_loaded   (block_ack_loaded),
        .block_ack_received (block_ack_received),
        .rsm_point          (rsm_point),
        .rsm_offered        (rsm_offered),
        .rsm_taken          (rsm_taken),
        .tx_pkt_valid       (tx_pkt_valid),
        .tx_pkt             (tx_pkt),
        .tx_pkt_take        (tx_pkt_take),
        .stalled            (stalled)
    );

    link_receive receive (
        .clk                (lane_clk),
        .rst_n              (lane_reset_n),
        .link_up            (link_up),
        .clear              (flushing),
        .rx_pkt_valid       (rx_pkt_valid),
        .rx_pkt             (rx_pkt),
        .rsm_received       (set_rsm && link_up),
        .dropping           (dropping),
        .error_event        (error_event),
        .expect_point       (expect_point),
        .eob_received       (eob_received),
        .eob_fields         (eob_fields),
        .block_ack_received (block_ack_received),
        .queue_valid        (receive_valid),
        .queue_ready        (receive_ready),
        .queue_data         (receive_data),
        .readout_data       (readout_data)
    );

    // channel queues
    wire [READOUT_DEPTH_LOG2:0] readout_level;
    // A discarded slot names no channel, so the receiver ignores it.
    wire [4:0] unused_set_data = {set_data[7], set_data[5:3], rx_error};

    // Keep the three transmit queues in one block RAM, a region each, in
    // place of three queues of distributed RAM.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] unused_transmit_high;
    /* verilator lint_on UNUSEDSIGNAL */
    link_region_queue #(
        .WIDTH      (68),
        .DEPTH_LOG2 (4),
        .REGIONS    (3),
        .OWN_HEADS  (1),
        .RESET_SYNC (0)
    ) transmit_queue (
        .wr_clk   (core_clk),
        .wr_rst_n (queue_core_rst_n),
        .wr_valid (core_tx_valid),
        .wr_ready (core_tx_ready),
        .wr_high  (unused_transmit_high),
        .wr_data  (core_tx_data),
        .rd_clk   (lane_clk),
        .rd_rst_n (queue_lane_rst_n),
        .rd_valid (transmit_queue_valid),
        .rd_ready (transmit_queue_ready),
        .rd_data  (transmit_queue_data)
    );

    // Keep the trigger and slow-control receive queues in one block RAM, a
    // region each, in place of two queues of distributed RAM.
    wire [1:0]   plain_ready;
    wire [1:0]   plain_high;
    wire [1:0]   plain_valid;
    wire [135:0] plain_data;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : channel
            if (c == 1) begin : readout
                wire [71:0] entry;
                wire [READOUT_DEPTH_LOG2:0] unused_readout_fill;
                wire [1:0] unused_spare = entry[71:70];

                lib_fifo_dc #(
                    .WIDTH      (72),
                    .DEPTH_LOG2 (READOUT_DEPTH_LOG2),
                    .RAM_STYLE  ("block"),
                    .RESET_SYNC (0)
                ) receive_queue (
                    .wr_clk   (lane_clk),
                    .wr_rst_n (queue_lane_rst_n),
                    .wr_valid (receive_valid[1]),
                    .wr_ready (receive_ready[1]),
                    .wr_data  (readout_data),
                    .wr_level (readout_level),
                    .rd_clk   (core_clk),
                    .rd_rst_n (queue_core_rst_n),
                    .rd_valid (core_rx_valid[1]),
                    .rd_ready (core_rx_ready[1]),
                    .rd_data  (entry),
                    .rd_level (unused_readout_fill)
                );

                assign core_rx_data[68 +: 68] = entry[67:0];
                assign core_rx_block_end = entry[68];
                assign core_rx_block_bad = entry[69];
            end else begin : plain
                // Place the shared queue under channel 0, and show its
                // channel 2 ready flag under the name the smoke testbench probes.
                // The core side takes these packets straight from the
                // memory's output word, which the two channels share, so a
                // shown slow-control packet can give way to a trigger.
                // Give each region 256 entries, so a slow-control reply
                // waits here until its merge turn, and hold the far end at
                // three quarters. The block RAM pair is the same at 16 entries.
                if (c == 0) begin : shared
                    link_region_queue #(
                        .WIDTH         (68),
                        .DEPTH_LOG2    (8),
                        .REGIONS       (2),
                        .SINGLE_WRITER (1),
                        .OWN_HEADS     (0),
                        .RESET_SYNC    (0),
                        .HIGH_EIGHTHS  (6)
                    ) receive_queue (
                        .wr_clk   (lane_clk),
                        .wr_rst_n (queue_lane_rst_n),
                        .wr_valid ({receive_valid[2], receive_valid[0]}),
                        .wr_ready (plain_ready),
                        .wr_high  (plain_high),
                        .wr_data  ({receive_data, receive_data}),
                        .rd_clk   (core_clk),
                        .rd_rst_n (queue_core_rst_n),
                        .rd_valid (plain_valid),
                        .rd_ready ({core_rx_ready[2], core_rx_ready[0]}),
                        .rd_data  (plain_data)
                    );
                end else begin : receive_queue
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire wr_ready = plain_ready[1];
                    wire trigger_high = plain_high[0];
                    /* verilator lint_on UNUSEDSIGNAL */
                    assign local_hold = plain_high[1];
                end
                assign receive_ready[c] = plain_ready[c / 2];
                assign core_rx_valid[c] = plain_valid[c / 2];
                assign core_rx_data[c*68 +: 68] = plain_data[(c / 2)*68 +: 68];
            end
        end
    endgenerate

    // block credit
    reg  [1:0] ack_owed;
    wire [1:0] ack_owed_more = ack_owed + 2'd1;
    wire [1:0] ack_owed_less = ack_owed - 2'd1;
    // Register the room check, and count an EOB two cycles late so the check
    // already includes the block's last packet, written as the EOB arrives.
    localparam [READOUT_DEPTH_LOG2:0] READOUT_LIMIT = (1 << READOUT_DEPTH_LOG2) - BLOCK_ENTRIES;
    reg readout_room;
    reg eob_counted;
    assign block_ack_request = ack_owed != 2'd0 && readout_room;

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            readout_room <= 1'b0;
            eob_counted <= 1'b0;
        end else begin
            readout_room <= receive_ready[1] && readout_level <= READOUT_LIMIT;
            eob_counted <= eob_received;
        end
    end

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            ack_owed <= 2'd1;
        else if (clear || flushing)
            ack_owed <= 2'd1;
        else if (eob_counted && !block_ack_loaded)
            ack_owed <= ack_owed_more;
        else if (block_ack_loaded && !eob_counted)
            ack_owed <= ack_owed_less;
    end

    // Answer each EOB with its block number and count. The sender waits for
    // every ACK before its next EOB, so one owed ACK at a time is held, and the
    // session's credit ACK carries zero.
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            ack_fields <= 16'd0;
        else if (clear || flushing)
            ack_fields <= 16'd0;
        else if (eob_received)
            ack_fields <= eob_fields;
    end

    // start-up exchange and link state
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            up <= 1'b0;
            session <= 8'd0;
            session_set <= 1'b0;
            held <= 8'd0;
            valid <= 1'b0;
            agree <= 1'b0;
            session_up <= 1'b0;
            cycle_count <= 8'd0;
            flush_count <= 3'd0;
            flushing <= 1'b0;
        end else begin
            cycle_count <= cycle_count + 1'b1;

            // take a session number when the lane first locks
            if (!session_set && rx_locked) begin
                session <= cycle_count;
                session_set <= 1'b1;
            end

            // keep the flush flag as a register beside its count
            if (clear)
                flush_count <= 3'd7;
            else if (flushing)
                flush_count <= flush_count - 1'b1;
            flushing <= clear || flush_count > 3'd1;

            if (take_stu && session_set) begin
                if (clear || !valid) begin
                    held <= peer_session;
                    valid <= 1'b1;
                end
                agree <= agree_next;
                if (clear)
                    session_up <= 1'b0;
            end

            if (leave_up) begin
                up <= 1'b0;
                if (!take_stu)
                    agree <= 1'b0;
            end else if (enter_up) begin
                up <= 1'b1;
                session_up <= 1'b1;
            end else if (!rx_locked) begin
                agree <= 1'b0;
            end
        end
    end

    // Release the lane side of the queues as the flush flag falls.
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            queue_lane_rst_n <= 1'b0;
        else
            queue_lane_rst_n <= !(clear || flush_count > 3'd1);
    end

    // hung port and its hold-off
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            hung <= 1'b0;
            hold_count <= 0;
            holding <= 1'b0;
        end else begin
            if (hung_event)
                hung <= 1'b1;
            else if (enter_up)
                hung <= 1'b0;

            if (hung_event)
                hold_count <= HOLD_CYCLES[$clog2(HOLD_CYCLES+1)-1:0];
            else if (holding)
                hold_count <= hold_count - 1'b1;
            holding <= hung_event || hold_count > 1;
        end
    end

    // retransmit request and its repeat

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            rtr_due <= 1'b0;
            repeat_count <= 0;
        end else if (!link_up || dropping == 3'b000) begin
            rtr_due <= 1'b0;
            repeat_count <= 0;
        end else if (error_event) begin
            rtr_due <= 1'b1;
            repeat_count <= 0;
        end else if (rtr_taken) begin
            rtr_due <= 1'b0;
            repeat_count <= 0;
        end else if (!rtr_due) begin
            repeat_count <= repeat_count + 1'b1;
            if (&repeat_count)
                rtr_due <= 1'b1;
        end
    end

    // ordered set to offer
    // Register the set, so it reaches the PHY a cycle after the state that
    // chose it. The acknowledgments it carries are cumulative, and an RSM is
    // shown only once its replay points are final.
    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            tx_os_type <= SET_STU;
            tx_os_data <= 32'd0;
            tx_os_urgent <= 1'b0;
        end else if (!up) begin
            tx_os_type <= SET_STU;
            tx_os_data <= {session, valid ? held : 8'd0, 6'd0, agree && !holding, valid, 8'd0};
            tx_os_urgent <= 1'b0;
        end else if (rsm_offered) begin
            tx_os_type <= SET_RSM;
            tx_os_data <= {rsm_point, 8'd0};
            tx_os_urgent <= 1'b1;
        end else if (rtr_due && dropping != 3'b000) begin
            tx_os_type <= SET_RTR;
            tx_os_data <= {expect_point, 1'b0, local_hold, 3'd0, dropping};
            tx_os_urgent <= 1'b1;
        end else begin
            tx_os_type <= SET_IDL;
            tx_os_data <= {expect_point, 1'b0, local_hold, 6'd0};
            tx_os_urgent <= ack_behind;
        end
    end

    // core-side status
    // Decide on a restart in the core domain, because a lane reset clears the
    // lane side. The session level rises at the first link-up of every new
    // session at this end, after a clear or a lane reset. A rise reports a
    // restart unless it is the first since the core reset, when the core
    // holds nothing of an older session.
    wire up_at_core;
    wire session_at_core;
    wire hung_at_core;
    reg  session_seen;
    reg  core_linked;
    reg  core_was_up;
    reg  drop_toggle;
    wire drop_at_lane;
    reg  drop_seen;

    lib_sync hung_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (hung),
        .q     (hung_at_core)
    );

    // Carry the drop pulse as a toggle, because the lane clock may miss a
    // one-cycle pulse of the core clock.
    lib_sync drop_sync (
        .clk   (lane_clk),
        .rst_n (lane_reset_n),
        .d     (drop_toggle),
        .q     (drop_at_lane)
    );

    always @(posedge lane_clk or negedge lane_reset_n) begin
        if (!lane_reset_n)
            drop_seen <= 1'b0;
        else
            drop_seen <= drop_at_lane;
    end
    assign drop_request = drop_at_lane != drop_seen;

    lib_sync port_up_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (up),
        .q     (up_at_core)
    );

    lib_sync session_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (session_up),
        .q     (session_at_core)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            session_seen <= 1'b0;
            core_linked <= 1'b0;
            core_port_up <= 1'b0;
            core_port_restart <= 1'b0;
            core_port_hung <= 1'b0;
            core_was_up <= 1'b0;
            drop_toggle <= 1'b0;
        end else begin
            // Raise the port only together with or after its restart, so the
            // core never takes old-session data from a port shown up.
            core_port_up <= up_at_core && session_at_core;
            session_seen <= session_at_core;
            // Report a restart also when the session level falls while the
            // port is up, so a lane reset reaches the open sub-event. The port
            // may fall a cycle before the level, since both cross apart.
            core_port_restart <= (session_at_core && !session_seen && core_linked) ||
                                 (!session_at_core && session_seen && (core_port_up || core_was_up));
            core_was_up <= core_port_up;
            core_port_hung <= hung_at_core;
            if (core_port_drop)
                drop_toggle <= !drop_toggle;
            if (session_at_core)
                core_linked <= 1'b1;
        end
    end

endmodule
