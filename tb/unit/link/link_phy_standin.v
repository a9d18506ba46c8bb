// Slot-level lane stand-in

module link_phy_standin #(
    parameter SLOT_CYCLES = 28
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] seed,
    input  wire [4:0]  start_phase,
    input  wire [7:0]  stretch_every,
    input  wire [9:0]  error_per_1024,
    input  wire [9:0]  loss_per_1024,
    input  wire        lane_down,
    input  wire        ack_os_valid,
    input  wire [7:0]  ack_os_type,
    input  wire [31:0] ack_os_data,
    input  wire        fault_arm,
    input  wire        fault_repeat,
    input  wire        fault_lose,
    input  wire        fault_set,
    input  wire [7:0]  fault_match,
    input  wire [1:0]  fault_next,
    input  wire [4:0]  fault_copies,
    input  wire        fault_one_seq,
    input  wire [7:0]  cable_cycles,

    input  wire        tx_pkt_valid,
    input  wire [79:0] tx_pkt,
    output reg         tx_pkt_take,
    input  wire [7:0]  tx_os_type,
    input  wire [31:0] tx_os_data,
    input  wire        tx_os_urgent,
    output reg         tx_os_take,

    output wire        rx_pkt_valid,
    output wire [79:0] rx_pkt,
    output wire        rx_os_valid,
    output wire [7:0]  rx_os_type,
    output wire [31:0] rx_os_data,
    output wire        rx_error,
    output reg         rx_locked
);

    integer    random_state;
    integer    rtr_count;
    integer    lost_count;
    integer    order_errors;
    reg [2:0]  replay_check;
    reg [23:0] replay_point;
    integer    slot_count;
    integer    slot_last;
    integer    slots_to_stretch;
    integer    since_set;
    integer    lock_wait;
    reg        first_slot;
    reg        flight_valid;
    reg        flight_packet;
    reg [79:0] flight_pkt;
    reg [7:0]  flight_type;
    reg [31:0] flight_data;
    reg        near_pkt_valid;
    reg [79:0] near_pkt;
    reg        near_os_valid;
    reg [7:0]  near_os_type;
    reg [31:0] near_os_data;
    reg        near_error;

    // Hit one chosen slot once per rise of fault_arm, or every such slot
    // while fault_repeat is set as well: a packet of channel fault_match or
    // an ordered set of type fault_match, either discarded with rx_error or
    // lost unseen. fault_next 1 waits for a trigger taken in the cycle of
    // the delivery, 2 for a packet of the same channel, and 3 for a TRM with
    // a packet of its channel taken behind it. A nonzero fault_copies hits
    // each packet sequence number at most that often while fault_arm is set,
    // and fault_one_seq limits the hits to the sequence number of the first.
    integer    fault_count;
    reg        fault_used;
    reg [79:0] fault_pkt;
    reg [79:0] fault_taken_pkt;
    reg        fault_taken_valid;
    reg        follow_wait;
    reg        follow_valid;
    reg [79:0] follow_pkt;
    reg        arm_before;
    reg [4:0]  copy_hits [0:255];
    reg        hit_seq_valid;
    reg [7:0]  hit_seq;
    wire       copies_left = fault_copies == 5'd0 || fault_set || copy_hits[flight_pkt[71:64]] < fault_copies;
    wire       seq_chosen = !fault_one_seq || fault_set || !hit_seq_valid || flight_pkt[71:64] == hit_seq;
    wire       fault_slot = fault_set ? (!flight_packet && flight_type == fault_match) :
                                        (flight_packet && flight_pkt[75:72] == fault_match[3:0]);
    wire       fault_context = fault_next == 2'd0 ||
                               (fault_next == 2'd1 && tx_pkt_take && tx_pkt[75:72] == 4'd0) ||
                               (fault_next[1] && tx_pkt_take && tx_pkt[75:72] == flight_pkt[75:72] &&
                                (!fault_next[0] || flight_pkt[79:76] == 4'd2));
    wire       fault_now = fault_arm && (!fault_used || fault_repeat) && fault_slot && fault_context && copies_left &&
                           seq_chosen;
    wire       trigger = tx_pkt[75:72] == 4'd0;
    wire       send_set = first_slot || !tx_pkt_valid || since_set >= 9 ||
                          ((since_set >= 8 || tx_os_urgent) && !trigger);

    // decide at the slot start from the offer of that cycle
    always @(*) begin
        tx_pkt_take = rst_n && slot_count == 0 && !send_set;
        tx_os_take = rst_n && slot_count == 0 && send_set;
    end

    initial begin
        random_state = 0;
        rtr_count = 0;
        lost_count = 0;
        order_errors = 0;
        replay_check = 3'b000;
        replay_point = 24'd0;
        fault_count = 0;
        arm_before = 1'b0;
        hit_seq_valid = 1'b0;
    end

    // Count the hits of each sequence number while fault_arm is set, note
    // the first one hit, and clear both as fault_arm falls.
    integer copy_seq;
    initial
        for (copy_seq = 0; copy_seq < 256; copy_seq = copy_seq + 1)
            copy_hits[copy_seq] = 5'd0;
    always @(posedge clk) begin
        if (!fault_arm && arm_before) begin
            for (copy_seq = 0; copy_seq < 256; copy_seq = copy_seq + 1)
                copy_hits[copy_seq] <= 5'd0;
            hit_seq_valid <= 1'b0;
        end
        if (rst_n && slot_count == 0 && flight_valid && rx_locked && !lane_down && fault_now && flight_packet) begin
            copy_hits[flight_pkt[71:64]] <= copy_hits[flight_pkt[71:64]] + 5'd1;
            hit_seq_valid <= 1'b1;
            hit_seq <= flight_pkt[71:64];
        end
        arm_before <= fault_arm;
    end

    // After an RSM the first packet of each channel must lie between its
    // replay point and the highest acknowledgment the sender got since.
    reg [23:0] replay_limit;
    reg [7:0]  first_seq;
    reg [7:0]  offset;
    reg [7:0]  allowed;
    integer    chan;
    always @(posedge clk) begin
        if (tx_os_take && tx_os_type == 8'h5A)
            rtr_count = rtr_count + 1;
        if (ack_os_valid && ack_os_type == 8'h3C) begin
            for (chan = 0; chan < 3; chan = chan + 1)
                if (replay_check[chan] && ack_os_data[31 - 8*chan -: 8] - replay_limit[23 - 8*chan -: 8] < 8'd32)
                    replay_limit[23 - 8*chan -: 8] = ack_os_data[31 - 8*chan -: 8];
        end
        if (tx_os_take && tx_os_type == 8'h96) begin
            replay_check = 3'b111;
            replay_point = tx_os_data[31:8];
            replay_limit = tx_os_data[31:8];
        end
        if (tx_pkt_take && tx_pkt[75:72] < 4'd3 && replay_check[tx_pkt[73:72]]) begin
            chan = tx_pkt[73:72];
            first_seq = tx_pkt[71:64];
            offset = first_seq - replay_point[23 - 8*chan -: 8];
            allowed = replay_limit[23 - 8*chan -: 8] - replay_point[23 - 8*chan -: 8];
            if (offset > allowed) begin
                $display("FAIL %m: channel %0d replay starts at %0d, RSM said %0d, acknowledged up to %0d at %0t",
                         chan, first_seq, replay_point[23 - 8*chan -: 8], replay_limit[23 - 8*chan -: 8], $time);
                order_errors = order_errors + 1;
            end
            replay_check[chan] = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            random_state <= seed;
            slot_count <= start_phase;
            slot_last <= SLOT_CYCLES - 1;
            slots_to_stretch <= stretch_every;
            since_set <= 0;
            lock_wait <= 200;
            first_slot <= 1'b1;
            flight_valid <= 1'b0;
            flight_packet <= 1'b0;
            near_pkt_valid <= 1'b0;
            near_os_valid <= 1'b0;
            near_error <= 1'b0;
            rx_locked <= 1'b0;
            fault_used <= 1'b0;
            follow_wait <= 1'b0;
            follow_valid <= 1'b0;
        end else begin
            if (!fault_arm)
                fault_used <= 1'b0;
            near_pkt_valid <= 1'b0;
            near_os_valid <= 1'b0;
            near_error <= 1'b0;

            // follow the far end's lock
            if (lane_down) begin
                rx_locked <= 1'b0;
                lock_wait <= 200;
            end else if (lock_wait > 0) begin
                lock_wait <= lock_wait - 1;
            end else begin
                rx_locked <= 1'b1;
            end

            // Stretch one slot by a cycle every stretch_every slots, so the
            // slot phase of this lane drifts against the other lane's.
            if (slot_count >= slot_last) begin
                slot_count <= 0;
                slot_last <= SLOT_CYCLES - 1;
                if (stretch_every != 0) begin
                    if (slots_to_stretch <= 1) begin
                        slot_last <= SLOT_CYCLES;
                        slots_to_stretch <= stretch_every;
                    end else begin
                        slots_to_stretch <= slots_to_stretch - 1;
                    end
                end
            end else begin
                slot_count <= slot_count + 1;
            end

            if (slot_count == 0) begin
                // deliver the previous slot
                if (flight_valid && rx_locked && !lane_down) begin
                    random_state = random_state * 1103515245 + 12345;
                    if (fault_now) begin
                        // record the chosen slot and the packet taken behind it
                        fault_used <= 1'b1;
                        fault_count = fault_count + 1;
                        fault_pkt <= flight_pkt;
                        fault_taken_valid <= tx_pkt_take;
                        fault_taken_pkt <= tx_pkt;
                        follow_wait <= 1'b1;
                        follow_valid <= 1'b0;
                        if (!fault_lose)
                            near_error <= 1'b1;
                        else if (flight_packet)
                            lost_count = lost_count + 1;
                    end else if (((random_state >>> 8) & 32'h3ff) < error_per_1024) begin
                        if (flight_packet)
                            near_error <= 1'b1;
                    end else if (flight_packet && ((random_state >>> 18) & 32'h3ff) < loss_per_1024) begin
                        // lose the packet without a discarded slot, so the next one leaves a gap
                        lost_count = lost_count + 1;
                    end else if (flight_packet) begin
                        near_pkt_valid <= 1'b1;
                    end else begin
                        near_os_valid <= 1'b1;
                        near_os_type <= flight_type;
                        near_os_data <= flight_data;
                    end
                end
            end

            // Show the packet two cycles before its valid flag and hold it
            // through the valid cycle, as the PHY's packet register does.
            if (slot_count == slot_last - 1 && flight_valid && flight_packet)
                near_pkt <= flight_pkt;

            // note the slot taken one slot after a chosen fault
            if (slot_count == 0 && follow_wait && !fault_now) begin
                follow_wait <= 1'b0;
                follow_valid <= tx_pkt_take;
                follow_pkt <= tx_pkt;
            end

            // latch the slot in the cycle of the take
            if (tx_pkt_take) begin
                flight_valid <= 1'b1;
                flight_packet <= 1'b1;
                flight_pkt <= tx_pkt;
                since_set <= since_set + 1;
                first_slot <= 1'b0;
            end else if (tx_os_take) begin
                flight_valid <= 1'b1;
                flight_packet <= 1'b0;
                flight_type <= tx_os_type;
                flight_data <= tx_os_data;
                since_set <= 0;
                first_slot <= 1'b0;
            end
        end
    end

    // Delay every delivery by cable_cycles lane cycles. A slot that entered
    // the line before the last change of the delay is not delivered, so a
    // longer delay leaves a quiet gap and a shorter one loses the slots in
    // flight instead of delivering them twice.
    localparam CABLE_BITS = 1 + 80 + 1 + 8 + 32 + 1;
    reg [CABLE_BITS-1:0] cable_line [0:255];
    reg [7:0]            cable_at = 8'd0;
    reg [7:0]            cable_before = 8'd0;
    integer              cable_since = 0;
    always @(posedge clk) begin
        cable_line[cable_at] <= {near_pkt_valid, near_pkt, near_os_valid, near_os_type, near_os_data, near_error};
        cable_at <= cable_at + 8'd1;
        cable_before <= cable_cycles;
        if (cable_cycles != cable_before)
            cable_since <= 0;
        else if (cable_since < 256)
            cable_since <= cable_since + 1;
    end
    wire [CABLE_BITS-1:0] cable_out = cable_line[cable_at - cable_cycles];
    wire                  cable_settled = cable_since >= cable_cycles && cable_cycles == cable_before;

    assign rx_pkt_valid = (cable_cycles == 8'd0) ? near_pkt_valid : cable_settled && cable_out[CABLE_BITS-1];
    assign rx_pkt       = (cable_cycles == 8'd0) ? near_pkt : cable_out[CABLE_BITS-2 -: 80];
    assign rx_os_valid  = (cable_cycles == 8'd0) ? near_os_valid : cable_settled && cable_out[41];
    assign rx_os_type   = (cable_cycles == 8'd0) ? near_os_type : cable_out[40:33];
    assign rx_os_data   = (cable_cycles == 8'd0) ? near_os_data : cable_out[32:1];
    assign rx_error     = (cable_cycles == 8'd0) ? near_error : cable_settled && cable_out[0];

endmodule
