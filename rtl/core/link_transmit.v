// Link transmit path

module link_transmit #(
    parameter WINDOW = 32,
    parameter TIMEOUT_CYCLES = 512,
    parameter STALL_CYCLES = 2048
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          link_up,
    input  wire          link_leaving,
    input  wire          clear,

    input  wire [2:0]    queue_valid,
    output reg  [2:0]    queue_ready,
    input  wire [203:0]  queue_data,

    input  wire          ack_valid,
    input  wire [23:0]   ack_point,
    input  wire          rewind_valid,
    input  wire [23:0]   rewind_point,
    input  wire [2:0]    rewind_mask,
    input  wire          resume,
    input  wire          sets_current,

    input  wire          block_ack_request,
    input  wire [15:0]   block_ack_fields,
    output wire          block_ack_loaded,
    input  wire          block_ack_received,

    output wire [23:0]   rsm_point,
    output wire          rsm_offered,
    input  wire          rsm_taken,

    output reg           tx_pkt_valid,
    output wire [79:0]   tx_pkt,
    input  wire          tx_pkt_take,

    output reg           stalled
);

    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [3:0] TYPE_EOB = 4'd3;
    localparam [3:0] TYPE_ACK = 4'd4;

    integer g, h, i, j, k, m, n, p, q, r, t, u, v, w, x, y, z;

    reg        rsm_pending;

    // sequence pointers
    reg  [7:0] oldest [0:2];
    reg  [7:0] next   [0:2];
    reg  [7:0] write  [0:2];

    // Keep the pending flags as registers updated with the pointers, so the
    // offer enable never waits for a pointer compare.
    reg  [2:0] pending;

    // set point equal to the oldest pointer
    reg  [2:0] point_at_oldest;

    // successors of the next and write pointers
    reg  [7:0] next_succ  [0:2];
    reg  [7:0] write_succ [0:2];

    // Register the window check. A packet is chosen a cycle before it is
    // stored and a channel stores at most every second cycle, so no more
    // than 32 packets of a channel are ever stored.
    reg  [2:0] room;
    reg  [7:0] stored [0:2];
    always @(*) begin
        for (j = 0; j < 3; j = j + 1)
            stored[j] = write[j] - oldest[j];
    end

    // Test the window with two equalities on the low six bits in place of
    // a subtraction and a compare, which the LUT mapping of short adders
    // makes eight levels deep. At most 32 packets are stored, so fewer than
    // 31 are stored unless the write pointer or its successor lies 32
    // beyond the oldest.
    localparam [5:0] WINDOW_LOW = WINDOW;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            room <= 3'b111;
        else
            for (k = 0; k < 3; k = k + 1)
                room[k] <= clear || !(write[k][5:0] == (oldest[k][5:0] ^ WINDOW_LOW) ||
                                      write_succ[k][5:0] == (oldest[k][5:0] ^ WINDOW_LOW));
    end

    // block state
    reg        counted;
    reg  [67:0] counted_data;
    reg        block_wait;
    reg        eob_due;
    reg  [7:0] block_count;
    reg  [7:0] block_number;
    reg  [31:0] block_sum;

    // Choose the packet to store a cycle ahead, from registers only, and
    // store it in the next cycle. A channel that stores in this cycle is not
    // chosen again, because its queue head and room flag are a cycle old.
    reg  [2:0] pick;
    reg  [2:0] pull;
    reg        pick_ack;
    reg        pick_eob;
    reg  [2:0] choose;
    reg  [2:0] choose_pull;
    reg        choose_ack;
    reg        choose_eob;
    always @(*) begin
        choose = 3'b000;
        choose_pull = 3'b000;
        choose_ack = 1'b0;
        choose_eob = 1'b0;
        if (link_up && !clear) begin
            if (queue_valid[0] && room[0] && !pick[0]) begin
                choose[0] = 1'b1;
                choose_pull[0] = 1'b1;
            end else if (block_ack_request && room[1] && !pick[1]) begin
                choose[1] = 1'b1;
                choose_ack = 1'b1;
            end else if (eob_due && room[1] && !pick[1]) begin
                choose[1] = 1'b1;
                choose_eob = 1'b1;
            end else if (queue_valid[1] && room[1] && !block_wait && !counted && !pick[1]) begin
                choose[1] = 1'b1;
                choose_pull[1] = 1'b1;
            end else if (queue_valid[2] && room[2] && !pick[2]) begin
                choose[2] = 1'b1;
                choose_pull[2] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick <= 3'b000;
            pull <= 3'b000;
            pick_ack <= 1'b0;
            pick_eob <= 1'b0;
        end else begin
            pick <= choose;
            pull <= choose_pull;
            pick_ack <= choose_ack;
            pick_eob <= choose_eob;
        end
    end

    // store the chosen packet unless the link left meanwhile
    wire       store_now = link_up && !clear;
    wire [2:0] loads = store_now ? pick : 3'b000;
    wire       load = loads != 3'b000;
    wire [1:0] load_chan = {pick[2], pick[1]};
    wire       load_block_ack = store_now && pick_ack;
    wire       load_eob = store_now && pick_eob;
    always @(*) begin
        queue_ready = store_now ? pull : 3'b000;
    end

    // Merge the stored data from one-hot terms, since at most one is chosen.
    wire [67:0] load_data = ({68{pull[0]}} & queue_data[0 +: 68]) |
                            ({68{pull[1]}} & queue_data[68 +: 68]) |
                            ({68{pull[2]}} & queue_data[136 +: 68]) |
                            ({68{pick_ack}} & {TYPE_ACK, block_ack_fields, 48'd0}) |
                            ({68{pick_eob}} & {TYPE_EOB, block_number, block_count, 16'd0, block_sum});

    assign block_ack_loaded = load_block_ack;

    // Drop the offer whenever a rewind acts, or an acknowledgment may move
    // the next pointer of its channel, so a valid offer always holds the next
    // packet of its channel. An acknowledgment that moves no next pointer
    // leaves the offer alone, since a cleared offer at a slot start makes the
    // PHY send an ordered set instead of the waiting packet.
    reg  rewind_event;

    // Send a trigger straight from its queue when the trigger channel has
    // nothing older to send, so it never waits for a buffer read. It enters
    // the offer register in the cycle it is chosen and the buffer a cycle
    // later. A trigger chosen while an older one waited takes the same path
    // as it leaves its queue, if the older one has gone meanwhile. An
    // acknowledgment cannot move the pointer of a channel with nothing to
    // send.
    reg  direct_early;
    wire bypass = !pending[0] && !rewind_event && (choose[0] || (loads[0] && !direct_early));

    // retransmit buffer
    reg         select_valid;
    reg  [1:0]  select_chan;
    reg  [7:0]  select_seq;
    reg         read_valid;
    reg  [1:0]  read_chan;
    reg  [7:0]  read_seq;
    wire [71:0] read_data;
    wire [3:0]  unused_read = read_data[71:68];

    // Write a stored packet into the buffer a cycle after it is taken from
    // its queue. It cannot be selected for a read before that cycle.
    reg         store_valid;
    reg  [7:0]  store_address;
    reg  [71:0] store_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            store_address <= 8'd0;
        end else begin
            store_valid <= load;
            store_address <= {load_chan, write[load_chan][5:0]};
        end
    end

    always @(posedge clk)
        store_data <= {4'd0, load_data};

    // Read in every cycle the packet chosen in the cycle before. A read whose
    // pointer has moved meanwhile fails the check below and is not used.
    lib_sram_sdp #(
        .WIDTH (72),
        .DEPTH (256)
    ) buffer (
        .clk     (clk),
        .wr_en   (store_valid),
        .wr_addr (store_address),
        .wr_data (store_data),
        .rd_en   (1'b1),
        .rd_addr ({select_chan, select_seq[5:0]}),
        .rd_data (read_data)
    );

    // offer register
    reg         offer_valid;
    reg  [1:0]  offer_chan;
    reg  [7:0]  offer_seq;
    reg  [67:0] offer_data;
    reg  [67:0] direct_data;
    reg         direct;

    // Keep the direct-path packet in its own register, so the buffer output
    // reaches the offer register without a multiplexer.
    wire [67:0] offered = direct ? direct_data : offer_data;

    // Register the take and act on it a cycle later. The PHY takes at most
    // once per slot, so the packet it took is shown for one more cycle but
    // never taken twice. A take counts only if no rewind and no
    // acknowledgment moved that channel's next pointer in the cycle of the
    // take, because the packet is then sent again after the RSM or was
    // already acknowledged.
    reg        taken;
    reg  [1:0] taken_chan;
    reg        kept;
    reg        rsm_kept;
    wire       take = taken && kept;

    // channel of the next packet to send
    reg  [1:0] wanted;
    always @(*) begin
        if (pending[0])
            wanted = 2'd0;
        else if (pending[1])
            wanted = 2'd1;
        else
            wanted = 2'd2;
    end

    // No channel of higher priority had a packet to send in the cycle before.
    // The priority check may lag by a cycle, because the offer is correct
    // for its own channel whatever the other channels do.
    reg  [2:0] first;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            first <= 3'b111;
        else
            first <= {!pending[0] && !pending[1], !pending[0], 1'b1};
    end

    // Mark a read as current when no take, acknowledgment or rewind has moved
    // its channel's next pointer since the pointer was registered. This
    // replaces the sequence compare in front of the offer enable.
    reg  [2:0] moved;
    wire [2:0] ack_moved;
    reg        select_fresh;
    reg        read_match;

    wire hold  = offer_valid && !(take && taken_chan == offer_chan) && first[offer_chan];
    wire ready = read_valid && read_match && !take && first[read_chan];

    // Select the next packet of the highest-priority channel from the
    // registered pending flags, and read it in the next cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_fresh <= 1'b0;
            read_match <= 1'b0;
            select_valid <= 1'b0;
            select_chan <= 2'd0;
            select_seq <= 8'd0;
            read_valid <= 1'b0;
            read_chan <= 2'd0;
            read_seq <= 8'd0;
            offer_valid <= 1'b0;
            offer_chan <= 2'd0;
            offer_seq <= 8'd0;
            direct <= 1'b0;
            direct_early <= 1'b0;
        end else begin
            direct_early <= bypass && choose[0];
            select_fresh <= !moved[wanted];
            read_match <= select_valid && select_fresh && !moved[select_chan];
            select_valid <= pending != 3'b000;
            select_chan <= wanted;
            select_seq <= next[wanted];
            read_valid <= select_valid;
            read_chan <= select_chan;
            read_seq <= select_seq;

            // update the offer
            if (clear || rewind_event) begin
                offer_valid <= 1'b0;
            end else if (bypass) begin
                offer_valid <= 1'b1;
                offer_chan <= 2'd0;
                offer_seq <= write[0];
                direct <= 1'b1;
            end else if (offer_valid && ack_moved[offer_chan]) begin
                offer_valid <= 1'b0;
            end else if (hold) begin
                offer_valid <= 1'b1;
            end else if (ready && !ack_moved[read_chan]) begin
                offer_valid <= 1'b1;
                offer_chan <= read_chan;
                offer_seq <= read_seq;
                direct <= 1'b0;
            end else begin
                offer_valid <= 1'b0;
            end
        end
    end

    // Load the buffer data on every current read unless a held offer still
    // uses it. The data matters only while the offer is valid and not direct,
    // so the enable needs none of the clearing conditions, and an offer that
    // an acknowledgment clears may be overwritten.
    always @(posedge clk) begin
        if (ready && !(hold && !direct))
            offer_data <= read_data[67:0];
        if (bypass)
            direct_data <= queue_data[0 +: 68];
    end

    // Measure each point from the oldest packet in the cycle a set arrives,
    // test it against the window in the next and act on it in the cycle
    // after. Ordered sets come at least a slot apart, so the oldest pointers
    // hold meanwhile and the write pointers can only have grown. A point
    // beyond the write pointer of the cycle before cannot be valid, because
    // a packet stored since has not reached the far end.
    reg        heard_ack;
    reg        heard_rewind;
    reg  [7:0] ack_offset [0:2];
    reg  [7:0] rewind_offset [0:2];
    reg  [7:0] span [0:2];
    wire [23:0] point = heard_rewind ? rewind_point : ack_point;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heard_ack <= 1'b0;
            heard_rewind <= 1'b0;
            for (m = 0; m < 3; m = m + 1) begin
                ack_offset[m] <= 8'd0;
                rewind_offset[m] <= 8'd0;
                span[m] <= 8'd0;
            end
        end else begin
            heard_ack <= ack_valid && !clear;
            heard_rewind <= rewind_valid && !clear;
            for (m = 0; m < 3; m = m + 1) begin
                ack_offset[m] <= ack_point[23 - 8*m -: 8] - oldest[m];
                rewind_offset[m] <= rewind_point[23 - 8*m -: 8] - oldest[m];
                span[m] <= stored[m];
            end
        end
    end

    reg [2:0] ack_inside;
    reg [2:0] rewind_inside;
    always @(*) begin
        for (h = 0; h < 3; h = h + 1) begin
            ack_inside[h] = ack_offset[h] <= span[h];
            rewind_inside[h] = rewind_offset[h] <= span[h];
        end
    end

    // An RTR rewinds only the channels in its mask and acknowledges the
    // others, so its points share the acknowledgment's value register. An
    // empty mask comes only from a far end that sends none, so it rewinds
    // every channel as such an end expects.
    reg [2:0]  ack_use;
    reg [23:0] ack_value;
    reg        rewind_accept;
    reg [2:0]  rewind_chans;
    reg        resume_taken;
    wire [2:0] ack_use_next = (heard_ack && !clear) ? ack_inside : 3'b000;
    wire       rewind_accept_next = heard_rewind && !clear && rewind_inside == 3'b111;
    wire       resume_next = resume && !clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_use <= 3'b000;
            ack_value <= 24'd0;
            rewind_accept <= 1'b0;
            rewind_chans <= 3'b000;
            resume_taken <= 1'b0;
        end else begin
            ack_use <= ack_use_next;
            ack_value <= point;
            rewind_accept <= rewind_accept_next;
            rewind_chans <= (rewind_mask == 3'b000) ? 3'b111 : rewind_mask;
            resume_taken <= resume_next;
        end
    end

    // channels that an accepted RTR rewinds and those it acknowledges
    wire [2:0] rewound = rewind_accept ? rewind_chans : 3'b000;
    wire [2:0] freed   = rewind_accept ? ~rewind_chans : 3'b000;

    // acknowledgment time-out, one count per channel
    // Progress on one channel must not restart the count of another, or a
    // channel whose last packet was refused is never replayed while other
    // traffic flows. A count runs only while the channel has sent packets
    // that are not acknowledged, so a channel held back by higher priority
    // traffic never times out. It waits while an RSM is pending and restarts
    // on its own time-out, on a rewind of every channel and on an RTR that
    // rewinds it.
    reg [$clog2(TIMEOUT_CYCLES)-1:0] timeout_count [0:2];
    reg [2:0]                         progress;
    reg [2:0]                         in_flight;
    reg [2:0]                         timeout;
    reg [2:0]                         timeout_due;
    wire                              timeout_any = timeout != 3'b000;

    always @(*) begin
        for (n = 0; n < 3; n = n + 1) begin
            progress[n] = (ack_use[n] || freed[n]) && !point_at_oldest[n];
            in_flight[n] = oldest[n] != next[n];
        end
    end

    // Fire a time-out a cycle after its count is complete, from a register.
    // A complete count waits while the far end's sets are overdue, because
    // a probed or damaged IDL would otherwise end a count that its
    // acknowledgment should have restarted, and the rewind then sends again
    // packets that the far end holds, ahead of every new trigger.
    // A complete count implies packets in flight, because whatever empties
    // the channel restarts its count in the same cycle.
    reg [2:0] complete;
    always @(*) begin
        for (v = 0; v < 3; v = v + 1)
            timeout_due[v] = !timeout_any && !clear && link_up && !rsm_pending && complete[v] &&
                             !progress[v] && !rewind_accept && !resume_taken && sets_current;
    end

    // Keep the rewind event in a register of its own, since nearly every
    // decision of the pipeline reads it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout <= 3'b000;
            rewind_event <= 1'b0;
        end else begin
            timeout <= timeout_due;
            rewind_event <= rewind_accept_next || resume_next || timeout_due != 3'b000;
        end
    end

    // Keep the complete count as a flag beside the count.
    localparam COUNT_LAST = TIMEOUT_CYCLES - 2;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (y = 0; y < 3; y = y + 1)
                timeout_count[y] <= 0;
            complete <= 3'b000;
        end else begin
            for (y = 0; y < 3; y = y + 1)
                if (clear || !link_up || !in_flight[y] || progress[y] || rewound[y] || resume_taken || timeout[y]) begin
                    timeout_count[y] <= 0;
                    complete[y] <= 1'b0;
                end else if (!rsm_pending && !complete[y]) begin
                    timeout_count[y] <= timeout_count[y] + 1'b1;
                    complete[y] <= timeout_count[y] == COUNT_LAST[$clog2(TIMEOUT_CYCLES)-1:0];
                end
        end
    end

    // pointer updates
    // A take moves a pointer that lies behind the acknowledgment at most up to
    // it, so the window test can use the pointer before the take.
    reg  [7:0] next_after_take [0:2];
    reg  [7:0] next_plus [0:2];

    always @(*) begin
        for (x = 0; x < 3; x = x + 1)
            next_plus[x] = next[x] + 8'd1;
    end

    // Register the successor of each next pointer a cycle behind the
    // pointer, so a take only selects. A take counts only if its pointer
    // held in the cycle of the take, and the PHY shows a packet only if its
    // pointer held in the cycle before, so the successor is current whenever
    // a take acts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            for (x = 0; x < 3; x = x + 1)
                next_succ[x] <= 8'd1;
        else
            for (x = 0; x < 3; x = x + 1)
                next_succ[x] <= next[x] + 8'd1;
    end

    // Test in the cycle before a set acts whether its point will lie ahead of
    // the next pointer, from the sign of next minus the point as the pointer
    // stands or as a take leaves it. Both lie inside a window of at most 32
    // packets, so the difference is within +-32 and seven bits hold it. A
    // start-up rewind or a time-out in that cycle moves the pointer to the
    // oldest packet, which lies behind every point but its own, and drops
    // the take of every channel.
    reg  [6:0] early_ahead [0:2];
    reg  [2:0] succ_at_point;
    always @(*) begin
        for (r = 0; r < 3; r = r + 1) begin
            early_ahead[r] = next[r][6:0] - point[22 - 8*r -: 7];
            succ_at_point[r] = next_succ[r] == point[23 - 8*r -: 8];
        end
    end

    reg  [2:0] behind;
    reg  [2:0] ack_moves;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            behind <= 3'b000;
            ack_moves <= 3'b000;
        end else begin
            for (w = 0; w < 3; w = w + 1) begin
                if (resume_taken || timeout[w])
                    behind[w] <= point[23 - 8*w -: 8] != oldest[w];
                else if (take && taken_chan == w[1:0] && !timeout_any)
                    behind[w] <= early_ahead[w][6] && !succ_at_point[w];
                else
                    behind[w] <= early_ahead[w][6];

                // Mark a channel whose next pointer an acknowledgment may
                // move. A take in between moves the pointer at most up to
                // the point, and a rewind or acknowledgment in between marks
                // the channel, so the mark never misses.
                ack_moves[w] <= rewind_event || ack_use[w] || early_ahead[w][6];
            end
        end
    end

    reg  [7:0] ack_next [0:2];
    always @(*) begin
        for (p = 0; p < 3; p = p + 1) begin
            next_after_take[p] = (take && taken_chan == p[1:0]) ? next_succ[p] : next[p];
            ack_next[p] = behind[p] ? ack_value[23 - 8*p -: 8] : next_after_take[p];
        end
    end

    // next pointer moves
    assign ack_moved = ack_use & ack_moves;
    always @(*) begin
        for (t = 0; t < 3; t = t + 1)
            moved[t] = clear || rewind_event || ack_moved[t] || (take && taken_chan == t[1:0]);
    end

    // Compare the set's point and the oldest pointer with the write pointer
    // a cycle ahead, so a rewind or an acknowledgment finds its pending flag
    // in a register. Sets arrive a slot apart, and no rewind or
    // acknowledgment moves an oldest pointer in the cycle before a start-up
    // rewind or a time-out. Neither an accepted point nor the oldest pointer
    // lies beyond the write pointer, so after a store neither equals it.
    reg  [2:0] point_at;
    reg  [2:0] oldest_at;
    reg  [2:0] grown;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_at <= 3'b000;
            oldest_at <= 3'b000;
            point_at_oldest <= 3'b000;
            grown <= 3'b000;
        end else begin
            grown <= loads;
            for (z = 0; z < 3; z = z + 1) begin
                point_at[z] <= point[23 - 8*z -: 8] == write[z];
                oldest_at[z] <= oldest[z] == write[z];
                point_at_oldest[z] <= point[23 - 8*z -: 8] == oldest[z];
            end
        end
    end

    wire [2:0] point_at_write = ~grown & point_at;
    wire [2:0] oldest_at_write = ~grown & oldest_at;

    // Decide a cycle ahead whether a channel still has a packet to send after
    // a take. The PHY takes at most once per slot, and a take counts only if
    // no rewind or acknowledgment moved its pointer in the cycle before, so
    // the next pointer holds until the take acts.
    reg  [2:0] left_after_take;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            left_after_take <= 3'b000;
        else
            for (i = 0; i < 3; i = i + 1)
                left_after_take[i] <= loads[i] ? next[i] != write[i] : next_plus[i] != write[i];
    end

    // Derive each pending flag from the registered compares and this cycle's
    // take and store. An acknowledgment that lies ahead of the next pointer
    // but short of the write pointer leaves a packet to send, so only one of
    // every stored packet changes the flag. A channel that a time-out passes
    // over keeps its flag, since its next pointer stays.
    reg  [2:0] pending_next;
    reg  [7:0] jump [0:2];
    reg  [2:0] jump_pending;
    reg  [2:0] takes;
    always @(*) begin
        for (u = 0; u < 3; u = u + 1) begin
            takes[u] = take && taken_chan == u[1:0];
            jump[u] = (resume_taken || timeout[u]) ? oldest[u] : next[u];
            jump_pending[u] = rewound[u] ? !point_at_write[u] :
                              (resume_taken || timeout[u]) ? !oldest_at_write[u] : pending[u];

            // An RTR that only frees a channel acts on its flag as an
            // acknowledgment, which keeps the window compare off this path.
            if (rewind_event && !freed[u])
                pending_next[u] = loads[u] || jump_pending[u];
            else if (loads[u] && !takes[u])
                pending_next[u] = 1'b1;
            else if (takes[u] && !loads[u])
                pending_next[u] = left_after_take[u];
            else
                pending_next[u] = pending[u];

            // clear on an acknowledgment of every stored packet
            if (!(rewind_event && !freed[u]) && (ack_use[u] || freed[u]) && !loads[u] && point_at_write[u])
                pending_next[u] = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 3; q = q + 1) begin
                oldest[q] <= 8'd0;
                next[q] <= 8'd0;
                write[q] <= 8'd0;
                write_succ[q] <= 8'd1;
            end
            pending <= 3'b000;
            rsm_pending <= 1'b0;
        end else if (clear) begin
            for (q = 0; q < 3; q = q + 1) begin
                oldest[q] <= 8'd0;
                next[q] <= 8'd0;
                write[q] <= 8'd0;
                write_succ[q] <= 8'd1;
            end
            pending <= 3'b000;
            rsm_pending <= 1'b0;
        end else begin
            pending <= pending_next;
            for (q = 0; q < 3; q = q + 1) begin
                if (rewind_accept) begin
                    oldest[q] <= ack_value[23 - 8*q -: 8];
                    next[q] <= rewind_chans[q] ? ack_value[23 - 8*q -: 8] : ack_next[q];
                end else if (resume_taken || timeout_any) begin
                    next[q] <= jump[q];
                end else if (ack_use[q]) begin
                    oldest[q] <= ack_value[23 - 8*q -: 8];
                    next[q] <= ack_next[q];
                end else begin
                    next[q] <= next_after_take[q];
                end
                if (load && load_chan == q[1:0]) begin
                    write[q] <= write_succ[q];
                    write_succ[q] <= write_succ[q] + 8'd1;
                end
            end

            // resend marker
            if (rewind_event) begin
                rsm_pending <= 1'b1;
            end else if (rsm_taken && rsm_kept) begin
                rsm_pending <= 1'b0;
            end
        end
    end

    // acknowledgment slot after a trigger replay
    // A trigger goes ahead of the urgent IDL that follows an RSM. A far end
    // that refuses triggers while more follow sends an RTR every few slots,
    // and each RSM is then followed by replayed triggers only, so the far end
    // gets no acknowledgment and takes this end for hung. Hide a replayed
    // trigger for 31 lane cycles after the RSM is taken, more than one slot
    // and less than two, so the IDL takes the next slot. A trigger that has
    // not been sent before is never held back.
    localparam [4:0] ACK_SLOT_CYCLES = 5'd31;
    reg       replay_due;
    reg [4:0] ack_slot_count;
    wire      ack_slot = ack_slot_count != 5'd0;
    wire      trigger_rewound = (rewind_accept && rewind_chans[0] && ack_value[23:16] != next[0]) ||
                                ((resume_taken || timeout[0]) && in_flight[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_due <= 1'b0;
            ack_slot_count <= 5'd0;
        end else if (clear) begin
            replay_due <= 1'b0;
            ack_slot_count <= 5'd0;
        end else begin
            if (ack_slot)
                ack_slot_count <= ack_slot_count - 5'd1;
            if (trigger_rewound) begin
                replay_due <= 1'b1;
            end else if (rsm_pending && rsm_taken && rsm_kept) begin
                replay_due <= 1'b0;
                if (replay_due)
                    ack_slot_count <= ACK_SLOT_CYCLES;
            end
        end
    end

    // offer to the PHY
    // Drive the PHY from registers only. A packet is shown a cycle after the
    // offer register holds it, and not at all when its channel's next
    // pointer moves in that cycle, an RSM waits, the link goes down or a
    // replayed trigger gives its slot to the IDL.
    reg  [1:0]  shown_chan;
    reg  [7:0]  shown_seq;

    // A channel that an RTR only acknowledges keeps its take like an IDL.
    reg  [3:0]  keeps;
    always @(*) begin
        keeps[3] = 1'b0;
        for (g = 0; g < 3; g = g + 1)
            keeps[g] = !(rewind_event && !freed[g]) && !((ack_use[g] || freed[g]) && behind[g]);
    end

    reg  [67:0] shown_data;
    assign tx_pkt = {shown_data[67:64], 2'b00, shown_chan, shown_seq, shown_data[63:0]};

    always @(posedge clk)
        shown_data <= offered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_pkt_valid <= 1'b0;
            shown_chan <= 2'd0;
            shown_seq <= 8'd0;
            taken <= 1'b0;
            taken_chan <= 2'd0;
            kept <= 1'b0;
            rsm_kept <= 1'b0;
        end else begin
            tx_pkt_valid <= offer_valid && link_up && !link_leaving && !rsm_pending && !moved[offer_chan] &&
                            !(ack_slot && offer_chan == 2'd0);
            shown_chan <= offer_chan;
            shown_seq <= offer_seq;

            // register the take
            taken <= tx_pkt_take;
            taken_chan <= shown_chan;
            kept <= !clear && keeps[shown_chan];
            rsm_kept <= !rewind_event && ack_moved == 3'b000;
        end
    end

    // The RSM carries the next pointers, which no take moves while it waits.
    // An acknowledgment can still move them, so the RSM is hidden for the
    // cycle after a rewind or an acknowledgment that may move a next
    // pointer, and one taken in such a cycle is sent again. The set the PHY
    // takes then always carries the points from which each channel goes on.
    assign rsm_point = {next[0], next[1], next[2]};
    assign rsm_offered = rsm_pending && !rewind_event && ack_moved == 3'b000;

    // trigger stall
    // Time the oldest unacknowledged trigger from its last move, from the
    // trigger channel's last time-out or from the last RTR that rewound the
    // trigger channel to it. Each damaged copy of a trigger is recovered by
    // one of the two, a time-out when no later trigger shows the gap and an
    // RTR when one does, so each counts as one try, and a far end that takes
    // nothing is given up at the seventeenth try without a move. The
    // sixteenth can still come before the acknowledgment of a sixteenth copy
    // that arrived whole. The limit must be a power of two because the count
    // ends when every bit is set.
    localparam STALL_WIDTH = $clog2(STALL_CYCLES);
    reg [STALL_WIDTH-1:0] stall_count;

    // Count in two halves, the upper one stepped by the carry of the lower,
    // so neither increment spans the whole count.
    localparam STALL_LOW = STALL_WIDTH / 2;
    wire                  stall_carry = &stall_count[STALL_LOW-1:0];
    wire                  stall_full = stall_carry && &stall_count[STALL_WIDTH-1:STALL_LOW];
    reg                   oldest_held;
    wire                  stall_run = link_up && !clear && !oldest_at_write[0] && oldest_held;

    // count tries without a move: the trigger channel's time-outs and the
    // RTRs that rewind it while its oldest trigger stays where it is
    reg [4:0]             stall_tries;
    wire                  stall_retry = rewind_accept && rewind_chans[0] && ack_value[23:16] != next[0] &&
                                        point_at_oldest[0];
    wire                  stall_try = timeout[0] || stall_retry;
    wire                  stall_last_try = stall_try && stall_tries[4];

    // Note the oldest trigger's move from the registered compare of its
    // point, as the progress of the time-out does.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_count <= 0;
            stall_tries <= 5'd0;
            oldest_held <= 1'b0;
            stalled <= 1'b0;
        end else begin
            oldest_held <= !clear && !((ack_use[0] || rewind_accept) && !point_at_oldest[0]);
            if (!stall_run || stall_try)
                stall_count <= 0;
            else if (!stall_full)
                stall_count <= {stall_count[STALL_WIDTH-1:STALL_LOW] + {{(STALL_WIDTH-STALL_LOW-1){1'b0}}, stall_carry},
                                stall_count[STALL_LOW-1:0] + 1'b1};
            if (!stall_run)
                stall_tries <= 5'd0;
            else if (stall_try)
                stall_tries <= stall_tries + 5'd1;
            stalled <= stall_run && (stall_full || stall_last_try);
        end
    end

    // block handshake
    always @(posedge clk)
        counted_data <= queue_data[68 +: 68];

    // Count a readout packet in the cycle after it is stored, and store no
    // other readout packet in that cycle, so a due EOB is seen in time.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 1'b0;
            block_wait <= 1'b1;
            eob_due <= 1'b0;
            block_count <= 8'd0;
            block_number <= 8'd0;
            block_sum <= 32'd0;
        end else if (clear) begin
            counted <= 1'b0;
            block_wait <= 1'b1;
            eob_due <= 1'b0;
            block_count <= 8'd0;
            block_number <= 8'd0;
            block_sum <= 32'd0;
        end else begin
            counted <= queue_ready[1];
            if (block_ack_received)
                block_wait <= 1'b0;
            if (load_eob) begin
                eob_due <= 1'b0;
                block_wait <= 1'b1;
                block_count <= 8'd0;
                block_sum <= 32'd0;
                block_number <= block_number + 1'b1;
            end else if (counted) begin
                block_count <= block_count + 1'b1;
                block_sum <= block_sum + counted_data[63:32] + counted_data[31:0];
                if (counted_data[67:64] == TYPE_TRM || block_count == 8'd127)
                    eob_due <= 1'b1;
            end
        end
    end

endmodule
