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
    output reg         decoded_error,
    output reg         decoded_comma,
    output wire        comma_misplaced
);

    localparam [7:0] SET_IDLE = 8'h3C;

    // Decode with the running disparity. After a probed slot the disparity is not checked until a symbol
    // with an unbalanced sub-block has set it again, because the probe may have left it wrong.
    reg        disparity;
    reg        disparity_free;
    wire [2:0] six_ones = {2'd0, symbol[0]} + {2'd0, symbol[1]} + {2'd0, symbol[2]} + {2'd0, symbol[3]} +
                          {2'd0, symbol[4]} + {2'd0, symbol[5]};
    wire [2:0] four_ones = {2'd0, symbol[6]} + {2'd0, symbol[7]} + {2'd0, symbol[8]} + {2'd0, symbol[9]};
    wire       disparity_known = (six_ones != 3'd3) || (four_ones != 3'd2);
    wire       probe_closing;
    wire [7:0] byte_now;
    wire       comma_now;
    wire       error_now;
    wire       code_error_now;
    wire       disparity_next;

    phy_decoder decoder (
        .code(symbol),
        .rd_in(disparity),
        .data(byte_now),
        .comma(comma_now),
        .error(error_now),
        .code_error(code_error_now),
        .rd_out(disparity_next)
    );

    reg [7:0] byte_late;
    reg       realign_late;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity <= 1'b0;
            disparity_free <= 1'b0;
            decoded_valid <= 1'b0;
            decoded_error <= 1'b0;
            decoded_comma <= 1'b0;
            realign_late <= 1'b0;
        end else begin
            if (symbol_valid)
                disparity <= disparity_next;
            if (symbol_valid && (disparity_known || comma_now))
                disparity_free <= 1'b0;
            else if (probe_closing)
                disparity_free <= 1'b1;
            decoded_valid <= symbol_valid;
            decoded_error <= symbol_valid && (disparity_free ? code_error_now : error_now);
            decoded_comma <= symbol_valid && comma_now;
            realign_late <= symbol_realign;
        end
    end

    always @(posedge clk)
        if (symbol_valid)
            byte_late <= byte_now;

    // Slot state
    reg        in_slot;
    reg [3:0]  index;
    reg        slot_is_set;
    reg        slot_bad;
    reg        first_copy_bad;
    reg        copy_bad;
    reg        slot_probed;
    reg [79:0] data;
    reg [7:0]  crc;

    wire [7:0] crc_next;
    phy_crc8 crc_step (
        .crc_in(index == 4'd0 ? 8'hFF : crc),
        .data(byte_late),
        .crc_out(crc_next)
    );

    assign rx_pkt = data;
    assign rx_os_type = data[79:72];
    assign rx_os_data = data[71:40];

    wire comma_out_of_place = decoded_comma && in_slot && (index != 4'd0 || realign_late);
    assign comma_misplaced = comma_out_of_place;

    // Start a set at a comma while searching, and while locked only at slot index 0 or at a comma the gearbox
    // realigned to. Any other comma is a code error in the slot it falls in.
    wire comma_start = decoded_comma && (!locked || !in_slot || index == 4'd0 || realign_late);
    wire symbol_error = decoded_error || (decoded_comma && !comma_start);
    assign probe_closing = decoded_valid && !comma_start && in_slot && index == 4'd10 && slot_is_set && slot_probed;

    wire copy_symbol = slot_is_set && (index >= 4'd6);
    wire copy_match = (byte_late == ~data[39:32]);
    wire packet_good = !slot_bad && !symbol_error && (byte_late == crc) && !force_bad;
    wire set_valid = !slot_bad && !first_copy_bad && !copy_bad && !symbol_error && copy_match && !force_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_slot <= 1'b0;
            index <= 4'd0;
            slot_is_set <= 1'b0;
            slot_bad <= 1'b0;
            first_copy_bad <= 1'b0;
            copy_bad <= 1'b0;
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
                    slot_is_set <= 1'b1;
                    slot_bad <= 1'b0;
                    first_copy_bad <= 1'b0;
                    copy_bad <= 1'b0;
                    slot_probed <= 1'b0;
                end else if (in_slot) begin
                    index <= (index == 4'd10) ? 4'd0 : index + 4'd1;
                    if (slot_is_set || index != 4'd10)
                        data <= {data[71:0], byte_late};

                    if (index == 4'd0) begin
                        // Start a packet
                        slot_is_set <= 1'b0;
                        slot_bad <= symbol_error;
                        slot_probed <= 1'b0;
                        crc <= crc_next;
                    end else if (slot_is_set) begin
                        if (copy_symbol)
                            copy_bad <= copy_bad || symbol_error || !copy_match;
                        else
                            first_copy_bad <= first_copy_bad || symbol_error;
                        if (index == 4'd1)
                            idle_first_copy <= !symbol_error && (byte_late == SET_IDLE);
                    end else begin
                        slot_bad <= slot_bad || symbol_error;
                        if (index != 4'd10)
                            crc <= crc_next;
                    end

                    // Close the slot
                    if (index == 4'd10) begin
                        if (slot_is_set) begin
                            if (slot_probed) begin
                                probe_done <= 1'b1;
                                probe_clean <= set_valid;
                                probe_void <= first_copy_bad;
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
