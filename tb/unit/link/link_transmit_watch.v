// Link transmit watch

module link_transmit_watch #(
    parameter [8*8-1:0] NAME = "end A"
) (
    input  wire         clk,

    // PHY side
    input  wire         tx_pkt_valid,
    input  wire [79:0]  tx_pkt,
    input  wire         tx_pkt_take,
    input  wire         tx_os_take,
    input  wire [7:0]   tx_os_type,
    input  wire [31:0]  since_set,
    input  wire         first_slot,

    // transmitter state
    input  wire         link_up,
    input  wire         link_leaving,
    input  wire         clear,
    input  wire         rewind_event,
    input  wire         rsm_pending,
    input  wire [2:0]   pending,
    input  wire         room_trigger,
    input  wire         queue_valid_trigger,
    input  wire         queue_ready_trigger,
    input  wire [67:0]  queue_data_trigger,
    input  wire [23:0]  next_pointers,
    input  wire [23:0]  write_pointers,
    input  wire [23:0]  oldest_pointers,
    input  wire [2:0]   ack_use,
    input  wire [2:0]   freed,
    input  wire [23:0]  ack_value,
    input  wire [23:0]  ack_next,
    input  wire [2:0]   ack_moves,
    input  wire         take,
    input  wire [1:0]   taken_chan,
    input  wire [2:0]   left_after_take
);

    localparam [7:0] SET_RSM = 8'h96;
    localparam SHOWN_LIMIT = 10;

    integer shown_failures = 0;
    integer gave_way = 0;
    integer trigger_failures = 0;
    integer ack_next_failures = 0;
    integer ack_moves_failures = 0;
    integer left_failures = 0;
    time    shown_first = 0;
    time    trigger_first = 0;
    integer triggers_checked = 0;
    integer triggers_late_allowed = 0;
    integer acknowledgment_slots = 0;
    integer acks_checked = 0;
    integer ack_moves_seen = 0;

    reg [8*32-1:0] stop_tag;
    initial
        if (!$value$plusargs("stop_on=%s", stop_tag))
            stop_tag = "";

    // stop a planted-fault run at the first failure of its check
    task stop_if;
        input [8*32-1:0] tag;
        begin
            if (tag == stop_tag) begin
                $display("link-smoke: stopping at the first failure of %0s", tag);
                $finish;
            end
        end
    endtask

    // pointer history
    reg [23:0] next_before = 24'd0;
    reg [23:0] next_before2 = 24'd0;
    reg [23:0] next_before3 = 24'd0;
    reg [23:0] next_before4 = 24'd0;
    reg [23:0] next_before5 = 24'd0;
    reg        rewind_before = 1'b0;
    reg        rewind_before2 = 1'b0;
    reg        quiet_before = 1'b0;
    reg [2:0]  pending_before = 3'b000;
    reg [2:0]  pending_before2 = 3'b000;
    reg [2:0]  pending_before3 = 3'b000;
    wire [2:0] pending_recent = pending_before | pending_before2 | pending_before3;
    reg        take_before2 = 1'b0;

    // A packet shown and not taken stays shown in the next cycle, unless a
    // rewind acted, its channel's next pointer moved, the PHY took it a
    // cycle earlier or the link is leaving. It may give way to a channel of
    // higher priority that has a packet to send, at once through the direct
    // path or a few cycles later through a buffer read, and such gaps are
    // counted apart.
    reg        shown_before = 1'b0;
    reg        take_before = 1'b0;
    reg [1:0]  chan_before = 2'd0;
    reg [7:0]  seq_before = 8'd0;
    wire [1:0] chan_now = tx_pkt[73:72];
    wire [7:0] seq_now = tx_pkt[71:64];

    reg        shown_lost;
    always @(posedge clk) begin
        shown_lost = shown_before && !take_before && !take_before2 && !rewind_before && !rewind_before2 &&
                     quiet_before && next_before[23 - 8*chan_before -: 8] == next_pointers[23 - 8*chan_before -: 8] &&
                     !(tx_pkt_valid && (chan_now == chan_before ? seq_now == seq_before : chan_now < chan_before));
        if (shown_lost && chan_before != 2'd0 && (pending_recent[0] || (chan_before == 2'd2 && pending_recent[1]))) begin
            gave_way = gave_way + 1;
        end else if (shown_lost) begin
            if (shown_failures < SHOWN_LIMIT)
                $display("FAIL [r39-shown] %0s: packet %0d of channel %0d shown and not taken, then %0s at %0t",
                         NAME, seq_before, chan_before, tx_pkt_valid ? "replaced" : "hidden", $time);
            if (shown_failures == 0)
                shown_first = $time;
            shown_failures = shown_failures + 1;
            stop_if("r39-shown");
        end
        shown_before = tx_pkt_valid;
        take_before2 = take_before;
        take_before = tx_pkt_take;
        chan_before = chan_now;
        seq_before = seq_now;
    end

    // A trigger leaves at the first slot start, two lane cycles or more
    // after its queue presents it, at which no older trigger is taken, no
    // RSM is due and the PHY does not force an ordered set. A slot start
    // from one cycle before to three cycles after an acknowledgment that
    // moves a next pointer also passes, because the RSM is then hidden on
    // purpose and the offer takes three cycles to refill from the buffer
    // and one more to be shown. So does the IDL in the slot after an RSM
    // while the trigger waits behind an older one, which is then a replay.
    // A rewind, the link leaving or a full window ends the watch.
    localparam DEPTH = 8;
    localparam PIPELINE = 2;
    reg [63:0] wait_payload [0:DEPTH-1];
    time       wait_since [0:DEPTH-1];
    reg        wait_behind [0:DEPTH-1];
    integer    waiting = 0;
    integer    slot_index;
    integer    lane_cycle = 0;
    reg        head_before = 1'b0;
    reg        ready_before = 1'b0;
    reg        slot_before = 1'b0;
    reg        slot_taken = 1'b0;
    reg [79:0] slot_pkt;
    reg        slot_set = 1'b0;
    reg        slot_forced = 1'b0;
    reg        slot_rsm = 1'b0;
    reg        slot_rsm_pending = 1'b0;
    reg        slot_after_rsm = 1'b0;
    reg        start_rsm = 1'b0;
    integer    slot_cycle = 0;
    reg        moved_near;

    always @(posedge clk) begin
        lane_cycle = lane_cycle + 1;

        // judge the slot start of the cycle before, now that its pointer
        // moves are known
        if (slot_before && waiting > 0 && slot_cycle >= wait_since[0] + PIPELINE) begin
            moved_near = next_pointers != next_before || next_before != next_before2 || next_before2 != next_before3 ||
                         next_before3 != next_before4 || next_before4 != next_before5;
            if (slot_taken && slot_pkt[75:72] == 4'd0 && slot_pkt[63:0] == wait_payload[0]) begin
                triggers_checked = triggers_checked + 1;
                for (slot_index = 1; slot_index < DEPTH; slot_index = slot_index + 1) begin
                    wait_payload[slot_index - 1] = wait_payload[slot_index];
                    wait_since[slot_index - 1] = wait_since[slot_index];
                    wait_behind[slot_index - 1] = wait_behind[slot_index];
                end
                waiting = waiting - 1;
            end else if (slot_taken && slot_pkt[75:72] == 4'd0 && waiting > 1 && slot_pkt[63:0] == wait_payload[1]) begin
                if (trigger_failures < SHOWN_LIMIT)
                    $display("FAIL [r39-trigger-slot] %0s: trigger %h taken ahead of trigger %h at %0t",
                             NAME, slot_pkt[63:0], wait_payload[0], $time);
                trigger_failures = trigger_failures + 1;
                stop_if("r39-trigger-slot");
                waiting = 0;
            end else if ((slot_taken && slot_pkt[75:72] == 4'd0) || (slot_set && (slot_forced || slot_rsm)) ||
                         moved_near) begin
                triggers_late_allowed = triggers_late_allowed + 1;
            end else if (slot_set && slot_after_rsm && wait_behind[0]) begin
                acknowledgment_slots = acknowledgment_slots + 1;
            end else begin
                if (trigger_failures < SHOWN_LIMIT)
                    $display("FAIL [r39-trigger-slot] %0s: trigger %h presented %0d lane cycles before a free slot start not taken, %0s %h at %0t",
                             NAME, wait_payload[0], slot_cycle - wait_since[0], slot_taken ? "packet" : "ordered set",
                             slot_taken ? slot_pkt[79:64] : 16'd0, $time);
                if (trigger_failures == 0)
                    trigger_first = $time;
                trigger_failures = trigger_failures + 1;
                stop_if("r39-trigger-slot");
                waiting = 0;
            end
        end

        // note this cycle's slot start
        if (tx_pkt_take || tx_os_take) begin
            slot_after_rsm = start_rsm;
            start_rsm = tx_os_take && tx_os_type == SET_RSM;
        end
        slot_before = tx_pkt_take || tx_os_take;
        slot_taken = tx_pkt_take;
        slot_pkt = tx_pkt;
        slot_set = tx_os_take;
        slot_forced = first_slot || since_set >= 9;
        slot_rsm = tx_os_type == SET_RSM;
        slot_rsm_pending = rsm_pending;
        slot_cycle = lane_cycle;

        // watch each trigger from the cycle its queue presents it
        if (rewind_event || !link_up || link_leaving || clear || !room_trigger) begin
            waiting = 0;
        end else if (queue_valid_trigger && (!head_before || ready_before)) begin
            if (waiting < DEPTH) begin
                wait_payload[waiting] = queue_data_trigger[63:0];
                wait_since[waiting] = lane_cycle;
                wait_behind[waiting] = pending[0];
                waiting = waiting + 1;
            end
        end
        head_before = queue_valid_trigger;
        ready_before = queue_ready_trigger;
    end

    // Compare each acknowledgment's next pointer with the point or the
    // pointer after the take, whichever lies further from the oldest, and
    // require ack_moves on every move. Check the registered flag of a packet
    // left after a take whenever the next pointer held for a cycle.
    integer    chan;
    reg [7:0]  point;
    reg [7:0]  after_take;
    reg [7:0]  expect_next;
    reg [7:0]  oldest;
    reg [7:0]  next_held;
    always @(posedge clk) begin
        for (chan = 0; chan < 3; chan = chan + 1) begin
            point = ack_value[23 - 8*chan -: 8];
            oldest = oldest_pointers[23 - 8*chan -: 8];
            after_take = next_pointers[23 - 8*chan -: 8] + ((take && taken_chan == chan) ? 8'd1 : 8'd0);
            expect_next = (point - oldest > after_take - oldest) ? point : after_take;
            if (((ack_use[chan] && !rewind_event) || freed[chan]) && !clear) begin
                acks_checked = acks_checked + 1;
                if (ack_next[23 - 8*chan -: 8] != expect_next) begin
                    if (ack_next_failures < SHOWN_LIMIT)
                        $display("FAIL [r45-ack-next] %0s: channel %0d acknowledged at %0d with next %0d leaves %0d, expected %0d at %0t",
                                 NAME, chan, point, after_take, ack_next[23 - 8*chan -: 8], expect_next, $time);
                    ack_next_failures = ack_next_failures + 1;
                    stop_if("r45-ack-next");
                end
            end
            if (ack_use[chan] && !rewind_event && !clear && expect_next != after_take) begin
                ack_moves_seen = ack_moves_seen + 1;
                if (!ack_moves[chan]) begin
                    if (ack_moves_failures < SHOWN_LIMIT)
                        $display("FAIL [r45-ack-moves] %0s: channel %0d next pointer moved from %0d to %0d without ack_moves at %0t",
                                 NAME, chan, after_take, expect_next, $time);
                    ack_moves_failures = ack_moves_failures + 1;
                    stop_if("r45-ack-moves");
                end
            end
            next_held = next_before[23 - 8*chan -: 8];
            if (!clear && quiet_before && next_held == next_pointers[23 - 8*chan -: 8] &&
                left_after_take[chan] != (next_held + 8'd1 != write_pointers[23 - 8*chan -: 8])) begin
                if (left_failures < SHOWN_LIMIT)
                    $display("FAIL [r45-left-after-take] %0s: channel %0d flag %0b with next %0d and write %0d at %0t",
                             NAME, chan, left_after_take[chan], next_held, write_pointers[23 - 8*chan -: 8], $time);
                left_failures = left_failures + 1;
                stop_if("r45-left-after-take");
            end
        end
    end

    // Keep the history with nonblocking updates, so every check above reads
    // the values of the cycles before.
    always @(posedge clk) begin
        next_before5 <= next_before4;
        next_before4 <= next_before3;
        next_before3 <= next_before2;
        next_before2 <= next_before;
        next_before <= next_pointers;
        rewind_before2 <= rewind_before;
        rewind_before <= rewind_event;
        quiet_before <= link_up && !link_leaving && !clear;
        pending_before3 <= pending_before2;
        pending_before2 <= pending_before;
        pending_before <= pending;
    end

endmodule
