// Link transmit path

module link_transmit #(
    parameter WINDOW = 32,
    parameter TIMEOUT_CYCLES = 512,
    parameter STALL_CYCLES = 1024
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
    output reg  [79:0]   tx_pkt,
    input  wire          tx_pkt_take,

    output reg           stalled
);

    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [3:0] TYPE_EOB = 4'd3;
    localparam [3:0] TYPE_ACK = 4'd4;

    integer j, k, m, n, p, q, r, t, u, v, w, x, y;

    reg        rsm_pending;

    // sequence pointers
    reg  [7:0] oldest [0:2];
    reg  [7:0] next   [0:2];
    reg  [7:0] write  [0:2];

    // Keep the pending flags as registers updated with the pointers, so the
    // offer enable never waits for a pointer compare.
    reg  [2:0] pending;

    // Register the window check one packet early to shorten the load path.
    // At most one packet is stored per cycle, so the window still holds.
    reg  [2:0] room;
    reg  [7:0] stored [0:2];
    always @(*) begin
        for (j = 0; j < 3; j = j + 1)
            stored[j] = write[j] - oldest[j];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            room <= 3'b111;
        else
            for (k = 0; k < 3; k = k + 1)
                room[k] <= clear || stored[k] < WINDOW[7:0] - 8'd1;
    end

    // block state
    reg        counted;
    reg  [67:0] counted_data;
    reg        block_wait;
    reg        eob_due;
    reg  [7:0] block_count;
    reg  [7:0] block_number;
    reg  [31:0] block_sum;

    // choose the packet to store
    reg        load;
    reg  [1:0] load_chan;
    reg  [67:0] load_data;
    reg        load_block_ack;
    reg        load_eob;
    always @(*) begin
        load = 1'b0;
        load_chan = 2'd0;
        load_block_ack = 1'b0;
        load_eob = 1'b0;
        queue_ready = 3'b000;
        if (link_up && !clear) begin
            if (queue_valid[0] && room[0]) begin
                load = 1'b1;
                load_chan = 2'd0;
                queue_ready[0] = 1'b1;
            end else if (block_ack_request && room[1]) begin
                load = 1'b1;
                load_chan = 2'd1;
                load_block_ack = 1'b1;
            end else if (eob_due && room[1]) begin
                load = 1'b1;
                load_chan = 2'd1;
                load_eob = 1'b1;
            end else if (queue_valid[1] && room[1] && !block_wait && !eob_due && !counted) begin
                load = 1'b1;
                load_chan = 2'd1;
                queue_ready[1] = 1'b1;
            end else if (queue_valid[2] && room[2]) begin
                load = 1'b1;
                load_chan = 2'd2;
                queue_ready[2] = 1'b1;
            end
        end
    end

    // Choose the stored data without the link state and the last condition,
    // which only matter when a packet is stored at all.
    always @(*) begin
        if (queue_valid[0] && room[0])
            load_data = queue_data[0 +: 68];
        else if (block_ack_request && room[1])
            load_data = {TYPE_ACK, block_ack_fields, 48'd0};
        else if (eob_due && room[1])
            load_data = {TYPE_EOB, block_number, block_count, 16'd0, block_sum};
        else if (queue_valid[1] && room[1] && !block_wait && !eob_due && !counted)
            load_data = queue_data[68 +: 68];
        else
            load_data = queue_data[136 +: 68];
    end

    assign block_ack_loaded = load_block_ack;

    // Drop the offer whenever an acknowledgment or a rewind may move a
    // pointer, so a valid offer always holds the next packet of its channel.
    wire rewind_event;
    wire ack_event;

    // Send a trigger straight from its queue when the trigger channel has
    // nothing older to send, so it never waits for a buffer read. An
    // acknowledgment cannot move the pointer of a channel with nothing to send.
    wire bypass = link_up && !clear && queue_valid[0] && room[0] && !pending[0] && !rewind_event;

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
            store_data <= 72'd0;
        end else begin
            store_valid <= load;
            store_address <= {load_chan, write[load_chan][5:0]};
            store_data <= {4'd0, load_data};
        end
    end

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
    reg        select_fresh;
    reg        read_match;

    wire hold  = offer_valid && !(take && taken_chan == offer_chan) && first[offer_chan];
    wire ready = read_valid && read_match && !take && first[read_chan];

    // The channel to read is chosen a cycle before its pointer is read, and
    // the read counts only if that channel still has a packet to send.
    reg  [1:0] choice;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice <= 2'd0;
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
            direct_data <= 68'd0;
            direct <= 1'b0;
        end else begin
            choice <= wanted;
            select_fresh <= !moved[choice];
            read_match <= select_valid && select_fresh && !moved[select_chan];
            select_valid <= pending[choice];
            select_chan <= choice;
            select_seq <= next[choice];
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
                direct_data <= queue_data[0 +: 68];
                direct <= 1'b1;
            end else if (ack_event) begin
                offer_valid <= 1'b0;
            end else if (hold) begin
                offer_valid <= 1'b1;
            end else if (ready) begin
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
    // so the enable needs none of the clearing conditions.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offer_data <= 68'd0;
        else if (ready && !(hold && !direct))
            offer_data <= read_data[67:0];
    end

    // acknowledgment checks
    reg [2:0] ack_inside;
    reg [2:0] rewind_inside;
    always @(*) begin
        for (m = 0; m < 3; m = m + 1) begin
            ack_inside[m] = (ack_point[23 - 8*m -: 8] - oldest[m]) <= (write[m] - oldest[m]);
            rewind_inside[m] = (rewind_point[23 - 8*m -: 8] - oldest[m]) <= (write[m] - oldest[m]);
        end
    end

    // Decide on an acknowledgment or a rewind in the cycle it arrives and act
    // on it in the next. Ordered sets come at least a slot apart, so the
    // pointers it was checked against can only have grown in between.
    // An RTR rewinds only the channels in its mask and acknowledges the
    // others, so its points share the acknowledgment's value register. An
    // empty mask comes only from a far end that sends none, so it rewinds
    // every channel as such an end expects.
    reg [2:0]  ack_use;
    reg [23:0] ack_value;
    reg        rewind_accept;
    reg [2:0]  rewind_chans;
    reg        resume_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_use <= 3'b000;
            ack_value <= 24'd0;
            rewind_accept <= 1'b0;
            rewind_chans <= 3'b000;
            resume_taken <= 1'b0;
        end else begin
            ack_use <= (ack_valid && !clear) ? ack_inside : 3'b000;
            ack_value <= rewind_valid ? rewind_point : ack_point;
            rewind_accept <= rewind_valid && !clear && rewind_inside == 3'b111;
            rewind_chans <= (rewind_mask == 3'b000) ? 3'b111 : rewind_mask;
            resume_taken <= resume && !clear;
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
    wire                              timeout_any = timeout != 3'b000;
    assign rewind_event = rewind_accept || resume_taken || timeout_any;
    assign ack_event = ack_use != 3'b000;

    always @(*) begin
        for (n = 0; n < 3; n = n + 1) begin
            progress[n] = (ack_use[n] || freed[n]) && ack_value[23 - 8*n -: 8] != oldest[n];
            in_flight[n] = oldest[n] != next[n];
        end
    end

    // Fire a time-out a cycle after its count is complete, from a register.
    // A complete count waits while the far end's sets are overdue, because
    // a probed or damaged IDL would otherwise end a count that its
    // acknowledgment should have restarted, and the rewind then sends again
    // packets that the far end holds, ahead of every new trigger.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            timeout <= 3'b000;
        else
            for (v = 0; v < 3; v = v + 1)
                timeout[v] <= !timeout_any && !clear && link_up && !rsm_pending && in_flight[v] &&
                              &timeout_count[v] && !progress[v] && !rewind_accept && !resume_taken &&
                              sets_current;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (y = 0; y < 3; y = y + 1)
                timeout_count[y] <= 0;
        end else begin
            for (y = 0; y < 3; y = y + 1)
                if (clear || !link_up || !in_flight[y] || progress[y] || rewound[y] || resume_taken || timeout[y])
                    timeout_count[y] <= 0;
                else if (!rsm_pending && !(&timeout_count[y]))
                    timeout_count[y] <= timeout_count[y] + 1'b1;
        end
    end

    // pointer updates
    // A take moves a pointer that lies behind the acknowledgment at most up to
    // it, so the window test can use the pointer before the take.
    reg  [7:0] next_after_take [0:2];
    reg  [7:0] next_plus [0:2];
    reg  [7:0] write_plus [0:2];

    // Increment the pointers ahead of the take and store decisions, which
    // then only select.
    always @(*) begin
        for (x = 0; x < 3; x = x + 1) begin
            next_plus[x] = next[x] + 8'd1;
            write_plus[x] = write[x] + 8'd1;
        end
    end

    reg  [7:0] ack_next [0:2];
    reg  [7:0] ack_ahead [0:2];

    // Test the sign of next minus the acknowledgment. Both lie inside a
    // window of at most 32 packets, so the difference is within +-32.
    always @(*) begin
        for (p = 0; p < 3; p = p + 1) begin
            next_after_take[p] = (take && taken_chan == p[1:0]) ? next_plus[p] : next[p];
            ack_ahead[p] = next[p] - ack_value[23 - 8*p -: 8];
            if (ack_ahead[p][7])
                ack_next[p] = ack_value[23 - 8*p -: 8];
            else
                ack_next[p] = next_after_take[p];
        end
    end

    // Test a cycle early whether an acknowledgment will move a next pointer.
    // A take in between moves the pointer at most up to the acknowledgment,
    // and a rewind or acknowledgment in between marks the channel, so the
    // mark never misses.
    reg  [2:0] ack_moves;
    reg  [7:0] early_ahead [0:2];
    always @(*) begin
        for (r = 0; r < 3; r = r + 1)
            early_ahead[r] = next[r] - ack_point[23 - 8*r -: 8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_moves <= 3'b000;
        else
            for (w = 0; w < 3; w = w + 1)
                ack_moves[w] <= rewind_event || ack_use[w] || early_ahead[w][7];
    end

    // next pointer moves
    always @(*) begin
        for (t = 0; t < 3; t = t + 1)
            moved[t] = clear || rewind_event || (ack_use[t] && ack_moves[t]) || (take && taken_chan == t[1:0]);
    end

    // Derive each pending flag from the registered pointers and this cycle's
    // take and store. A rewind or an acknowledgment compares its point with
    // the write pointer and its successor, both known before the store. An
    // acknowledgment that lies ahead of the next pointer but short of the
    // write pointer leaves a packet to send, so only one of every stored
    // packet changes the flag.
    reg  [2:0] pending_next;
    reg  [7:0] jump [0:2];
    reg  [2:0] acknowledged;
    reg  [2:0] loads;
    reg  [2:0] takes;
    always @(*) begin
        for (u = 0; u < 3; u = u + 1) begin
            loads[u] = load && load_chan == u[1:0];
            takes[u] = take && taken_chan == u[1:0];
            jump[u] = rewound[u] ? ack_value[23 - 8*u -: 8] :
                      (resume_taken || timeout[u]) ? oldest[u] : next[u];
            acknowledged[u] = loads[u] ? ack_value[23 - 8*u -: 8] == write_plus[u] :
                                         ack_value[23 - 8*u -: 8] == write[u];

            // An RTR that only frees a channel acts on its flag as an
            // acknowledgment, which keeps the window compare off this path.
            if (rewind_event && !freed[u])
                pending_next[u] = loads[u] ? jump[u] != write_plus[u] : jump[u] != write[u];
            else if (loads[u] && !takes[u])
                pending_next[u] = 1'b1;
            else if (takes[u] && !loads[u])
                pending_next[u] = next_plus[u] != write[u];
            else
                pending_next[u] = pending[u];

            // clear on an acknowledgment of every stored packet
            if (!(rewind_event && !freed[u]) && (ack_use[u] || freed[u]) && acknowledged[u])
                pending_next[u] = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 3; q = q + 1) begin
                oldest[q] <= 8'd0;
                next[q] <= 8'd0;
                write[q] <= 8'd0;
            end
            pending <= 3'b000;
            rsm_pending <= 1'b0;
        end else if (clear) begin
            for (q = 0; q < 3; q = q + 1) begin
                oldest[q] <= 8'd0;
                next[q] <= 8'd0;
                write[q] <= 8'd0;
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
                if (load && load_chan == q[1:0])
                    write[q] <= write_plus[q];
            end

            // resend marker
            if (rewind_event) begin
                rsm_pending <= 1'b1;
            end else if (rsm_taken && rsm_kept) begin
                rsm_pending <= 1'b0;
            end
        end
    end

    // offer to the PHY
    // Drive the PHY from registers only. A packet is shown a cycle after the
    // offer register holds it, and not at all when its channel's next
    // pointer moves in that cycle, an RSM waits or the link goes down.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_pkt_valid <= 1'b0;
            tx_pkt <= 80'd0;
            taken <= 1'b0;
            taken_chan <= 2'd0;
            kept <= 1'b0;
            rsm_kept <= 1'b0;
        end else begin
            tx_pkt_valid <= offer_valid && link_up && !link_leaving && !rsm_pending && !moved[offer_chan];
            tx_pkt <= {offered[67:64], 2'b00, offer_chan, offer_seq, offered[63:0]};

            // register the take
            taken <= tx_pkt_take;
            taken_chan <= tx_pkt[73:72];
            // A channel that an RTR only acknowledges keeps its take like an IDL.
            kept <= !clear && !(rewind_event && !freed[tx_pkt[73:72]]) &&
                    !((ack_use[tx_pkt[73:72]] || freed[tx_pkt[73:72]]) && ack_ahead[tx_pkt[73:72]][7]);
            rsm_kept <= !rewind_event && !ack_event;
        end
    end

    // The RSM carries the next pointers, which no take moves while it waits.
    // An acknowledgment can still move them, so the RSM is hidden for the
    // cycle after a rewind or an acknowledgment, and one taken in such a
    // cycle is sent again. The set the PHY takes then always carries the
    // points from which each channel goes on.
    assign rsm_point = {next[0], next[1], next[2]};
    assign rsm_offered = rsm_pending && !rewind_event && !ack_event;

    // trigger stall
    // Time the oldest unacknowledged trigger apart from the time-out count,
    // which RTRs restart, so a far end that refuses triggers while more
    // follow is still found.
    localparam STALL_WIDTH = $clog2(STALL_CYCLES);
    reg [STALL_WIDTH-1:0] stall_count;
    reg [7:0]             stall_oldest;
    wire                  stall_run = link_up && !clear && oldest[0] != write[0] && oldest[0] == stall_oldest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_count <= 0;
            stall_oldest <= 8'd0;
            stalled <= 1'b0;
        end else begin
            stall_oldest <= oldest[0];
            if (!stall_run)
                stall_count <= 0;
            else if (!(&stall_count))
                stall_count <= stall_count + 1'b1;
            stalled <= stall_run && &stall_count;
        end
    end

    // block handshake

    // Count a readout packet in the cycle after it is stored, and store no
    // other readout packet in that cycle, so a due EOB is seen in time.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 1'b0;
            counted_data <= 68'd0;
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
            counted_data <= load_data;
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
