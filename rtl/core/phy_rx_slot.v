// Receive decoding and slot framing

module phy_rx_slot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [9:0]  symbol,
    input  wire        symbol_valid,
    input  wire        symbol_realign,
    input  wire        locked,
    input  wire        probe_mark,
    input  wire        force_bad,
    output reg         rx_pkt_valid,
    output wire [79:0] rx_pkt,
    output reg         rx_os_valid,
    output wire [7:0]  rx_os_type,
    output wire [31:0] rx_os_data,
    output reg         rx_error,
    output reg         set_good,
    output reg         idle_first_copy,
    output reg         probe_done,
    output reg         probe_clean,
    output reg         probe_void,
    output reg         decoded_valid,
    output wire        decoded_error,
    output reg         decoded_comma,
    output wire        comma_misplaced
);

    localparam [7:0] SET_IDLE = 8'h3C;

    // Decode for both running disparities, and choose with the running disparity in the next cycle, so that
    // the disparity loop stays off the decoder. A disparity error alone does not discard a slot, because one
    // flipped bit can leave it to the next slot, or a probe to the slot after the probed set, and the CRC or
    // the inverted copy covers every byte. It still counts toward lock loss and fails a tap or a probe.
    wire [7:0] byte_now;
    wire       comma_now;
    wire       code_error_now;
    wire       disparity_error_negative;
    wire       disparity_error_positive;
    wire       disparity_after_negative;
    wire       disparity_after_positive;

    /* verilator lint_off PINCONNECTEMPTY */
    phy_decoder decoder (
        .code(symbol),
        .rd_in(1'b0),
        .data(byte_now),
        .comma(comma_now),
        .code_error(code_error_now),
        .disparity_error(disparity_error_negative),
        .rd_out(disparity_after_negative)
    );

    phy_decoder decoder_positive (
        .code(symbol),
        .rd_in(1'b1),
        .data(),
        .comma(),
        .code_error(),
        .disparity_error(disparity_error_positive),
        .rd_out(disparity_after_positive)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Slot state
    reg        in_slot;
    reg [3:0]  index;
    reg        index_first;
    reg        index_last;
    reg        slot_is_set;
    reg        slot_bad;
    reg        first_copy_bad;
    reg        copy_bad;
    reg        first_copy_disparity;
    reg        copy_disparity;
    reg        slot_probed;
    reg [79:0] data;
    reg [7:0]  crc;

    reg       disparity;
    reg [7:0] byte_late;
    reg       realign_late;
    reg       decoded_code_error;
    reg       mismatch_negative;
    reg       mismatch_positive;
    reg       after_negative;
    reg       after_positive;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity <= 1'b0;
            decoded_valid <= 1'b0;
            decoded_code_error <= 1'b0;
            decoded_comma <= 1'b0;
            mismatch_negative <= 1'b0;
            mismatch_positive <= 1'b0;
            realign_late <= 1'b0;
        end else begin
            if (decoded_valid)
                disparity <= disparity ? after_positive : after_negative;
            decoded_valid <= symbol_valid;
            decoded_code_error <= symbol_valid && code_error_now;
            decoded_comma <= symbol_valid && comma_now;
            mismatch_negative <= symbol_valid && disparity_error_negative;
            mismatch_positive <= symbol_valid && disparity_error_positive;
            realign_late <= symbol_realign;
        end
    end

    always @(posedge clk)
        if (symbol_valid) begin
            byte_late <= byte_now;
            after_negative <= disparity_after_negative;
            after_positive <= disparity_after_positive;
        end

    wire decoded_disparity_error = disparity ? mismatch_positive : mismatch_negative;
    assign decoded_error = decoded_code_error || decoded_disparity_error;

    wire [7:0] crc_next;
    phy_crc8 crc_step (
        .crc_in(index_first ? 8'hFF : crc),
        .data(byte_late),
        .crc_out(crc_next)
    );

    assign rx_pkt = data;
    assign rx_os_type = data[79:72];
    assign rx_os_data = data[71:40];

    wire comma_out_of_place = decoded_comma && in_slot && (!index_first || realign_late);
    assign comma_misplaced = comma_out_of_place;

    // Start a set at a comma while searching, and while locked only at slot index 0 or at a comma the gearbox
    // realigned to. Any other comma is a code error in the slot it falls in.
    wire comma_start = decoded_comma && (!locked || !in_slot || index_first || realign_late);
    wire symbol_error = decoded_error || (decoded_comma && !comma_start);
    wire symbol_code_error = decoded_code_error || (decoded_comma && !comma_start);
    wire symbol_disparity = decoded_disparity_error;

    wire copy_symbol = slot_is_set && (index >= 4'd6);
    wire copy_match = (byte_late == ~data[39:32]);
    wire packet_good = !slot_bad && !symbol_code_error && (byte_late == crc) && !force_bad;
    wire set_valid = !slot_bad && !first_copy_bad && !copy_bad && !symbol_code_error && copy_match && !force_bad;
    wire probe_valid = set_valid && !first_copy_disparity && !copy_disparity && !symbol_disparity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_slot <= 1'b0;
            index <= 4'd0;
            index_first <= 1'b1;
            index_last <= 1'b0;
            slot_is_set <= 1'b0;
            slot_bad <= 1'b0;
            first_copy_bad <= 1'b0;
            copy_bad <= 1'b0;
            first_copy_disparity <= 1'b0;
            copy_disparity <= 1'b0;
            slot_probed <= 1'b0;
            rx_pkt_valid <= 1'b0;
            rx_os_valid <= 1'b0;
            rx_error <= 1'b0;
            set_good <= 1'b0;
            idle_first_copy <= 1'b0;
            probe_done <= 1'b0;
            probe_clean <= 1'b0;
            probe_void <= 1'b0;
        end else begin
            rx_pkt_valid <= 1'b0;
            rx_os_valid <= 1'b0;
            rx_error <= 1'b0;
            set_good <= 1'b0;
            idle_first_copy <= 1'b0;
            probe_done <= 1'b0;

            // Mark the slot for a probe or a damaging slip
            if (probe_mark)
                slot_probed <= 1'b1;
            if (force_bad && !slot_probed)
                slot_bad <= 1'b1;

            if (decoded_valid) begin
                if (comma_start) begin
                    // Start a set, discarding any slot cut short
                    rx_error <= locked && comma_out_of_place && !slot_probed;
                    in_slot <= 1'b1;
                    index <= 4'd1;
                    index_first <= 1'b0;
                    index_last <= 1'b0;
                    slot_is_set <= 1'b1;
                    slot_bad <= 1'b0;
                    first_copy_bad <= 1'b0;
                    copy_bad <= 1'b0;
                    first_copy_disparity <= 1'b0;
                    copy_disparity <= 1'b0;
                    slot_probed <= 1'b0;
                end else if (in_slot) begin
                    index <= index_last ? 4'd0 : index + 4'd1;
                    index_first <= index_last;
                    index_last <= index == 4'd9;
                    if (slot_is_set || !index_last)
                        data <= {data[71:0], byte_late};

                    if (index_first) begin
                        // Start a packet
                        slot_is_set <= 1'b0;
                        slot_bad <= symbol_code_error;
                        slot_probed <= 1'b0;
                        crc <= crc_next;
                    end else if (slot_is_set) begin
                        if (copy_symbol) begin
                            copy_bad <= copy_bad || symbol_code_error || !copy_match;
                            copy_disparity <= copy_disparity || symbol_disparity;
                        end else begin
                            first_copy_bad <= first_copy_bad || symbol_code_error;
                            first_copy_disparity <= first_copy_disparity || symbol_disparity;
                        end
                        if (index == 4'd1)
                            idle_first_copy <= !symbol_error && (byte_late == SET_IDLE);
                    end else begin
                        slot_bad <= slot_bad || symbol_code_error;
                        if (!index_last)
                            crc <= crc_next;
                    end

                    // Close the slot
                    if (index_last) begin
                        if (slot_is_set) begin
                            if (slot_probed) begin
                                probe_done <= 1'b1;
                                probe_clean <= probe_valid;
                                probe_void <= first_copy_bad || first_copy_disparity;
                            end else begin
                                set_good <= set_valid;
                                rx_os_valid <= locked && set_valid;
                                rx_error <= locked && !set_valid;
                            end
                        end else begin
                            rx_pkt_valid <= locked && packet_good;
                            rx_error <= locked && !packet_good;
                        end
                    end
                end
            end
        end
    end

endmodule
