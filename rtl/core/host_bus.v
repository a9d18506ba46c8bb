// FT232H synchronous FIFO bus

module host_bus #(
    parameter PIN_STAGES = 0
) (
    input  wire       clk,
    input  wire       rst_n,

    // pins
    input  wire [7:0] ft_data_in,
    output reg  [7:0] ft_data_out,
    output reg        ft_data_out_enable,
    input  wire       ft_rxf_n,
    input  wire       ft_txe_n,
    output reg        ft_rd_n,
    output reg        ft_wr_n,
    output reg        ft_oe_n,
    output reg        ft_siwu_n,

    // received bytes
    output wire       rx_valid,
    output wire [7:0] rx_byte,
    input  wire [4:0] rx_space,
    output wire       rx_empty,
    output wire       rx_pending,

    // bytes to send, held until taken
    input  wire       tx_valid,
    input  wire [7:0] tx_byte,
    input  wire       tx_flush,
    output wire       tx_taken
);

    localparam IDLE      = 3'd0;
    localparam READ_OPEN = 3'd1;
    localparam READ      = 3'd2;
    localparam WRITE     = 3'd3;
    localparam TURN      = 3'd4;

    // Bytes that can still arrive after a decision to stop reading: one per
    // cycle of the strobe round trip, plus the one being delivered now.
    localparam integer READ_MARGIN = PIN_STAGES + 3;
    localparam integer TURN_CYCLES = PIN_STAGES + 2;

    // input registers
    reg [7:0] data_sample;
    reg       rxf_sample_n;
    reg       txe_sample_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_sample  <= 8'h00;
            rxf_sample_n <= 1'b1;
            txe_sample_n <= 1'b1;
        end else begin
            data_sample  <= ft_data_in;
            rxf_sample_n <= ft_rxf_n;
            txe_sample_n <= ft_txe_n;
        end
    end

    // Delay each strobe by the pin round trip, so that it lines up with the
    // RXF_N or TXE_N sample of the same clock edge at the FT232H.
    reg  [PIN_STAGES:0] read_line;
    reg  [PIN_STAGES:0] write_line;
    wire [PIN_STAGES:0] read_line_next;
    wire [PIN_STAGES:0] write_line_next;

    generate
        if (PIN_STAGES == 0) begin : short_line
            assign read_line_next  = !ft_rd_n;
            assign write_line_next = !ft_wr_n;
        end else begin : long_line
            assign read_line_next  = {read_line[PIN_STAGES-1:0], !ft_rd_n};
            assign write_line_next = {write_line[PIN_STAGES-1:0], !ft_wr_n};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_line  <= {(PIN_STAGES + 1){1'b0}};
            write_line <= {(PIN_STAGES + 1){1'b0}};
        end else begin
            read_line  <= read_line_next;
            write_line <= write_line_next;
        end
    end

    wire read_seen  = read_line[PIN_STAGES];
    wire write_seen = write_line[PIN_STAGES];

    // transfers at the FT232H
    assign rx_valid = read_seen && !rxf_sample_n;
    assign rx_byte  = data_sample;
    assign tx_taken = write_seen && !txe_sample_n;

    // receive state for the framer
    assign rx_empty   = rxf_sample_n;
    assign rx_pending = !ft_rd_n || (|read_line);

    // sequencer
    reg [2:0] state;
    reg [2:0] turn_count;
    reg       write_pending;

    wire read_room    = rx_space >= READ_MARGIN[4:0];
    wire write_wanted = tx_valid && !txe_sample_n;
    wire write_quiet  = !write_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            turn_count         <= 3'd0;
            write_pending      <= 1'b0;
            ft_data_out        <= 8'h00;
            ft_data_out_enable <= 1'b0;
            ft_rd_n            <= 1'b1;
            ft_wr_n            <= 1'b1;
            ft_oe_n            <= 1'b1;
            ft_siwu_n          <= 1'b1;
        end else begin
            ft_wr_n   <= 1'b1;
            ft_siwu_n <= 1'b1;

            // Send the buffer to the host once the last byte of a TRM is in.
            if (tx_taken && tx_flush)
                ft_siwu_n <= 1'b0;

            if (write_seen)
                write_pending <= 1'b0;

            case (state)
                IDLE: begin
                    if (write_wanted) begin
                        state              <= WRITE;
                        ft_data_out_enable <= 1'b1;
                    end else if (!rxf_sample_n && read_room) begin
                        state   <= READ_OPEN;
                        ft_oe_n <= 1'b0;
                    end
                end

                // Keep OE_N low one cycle before the first RD_N.
                READ_OPEN: begin
                    state   <= READ;
                    ft_rd_n <= !(read_room && !rxf_sample_n);
                end

                READ: begin
                    if (write_wanted || rxf_sample_n || !read_room) begin
                        state      <= TURN;
                        turn_count <= TURN_CYCLES[2:0];
                        ft_rd_n    <= 1'b1;
                        ft_oe_n    <= 1'b1;
                    end else begin
                        ft_rd_n <= 1'b0;
                    end
                end

                // Strobe one byte at a time and wait for its outcome, because
                // a byte refused while TXE_N was high must go again before
                // any later byte.
                WRITE: begin
                    if (write_quiet && write_wanted) begin
                        ft_wr_n       <= 1'b0;
                        ft_data_out   <= tx_byte;
                        write_pending <= 1'b1;
                    end else if (write_quiet && !write_wanted) begin
                        state              <= TURN;
                        turn_count         <= TURN_CYCLES[2:0];
                        ft_data_out_enable <= 1'b0;
                    end
                end

                // Let the bus turn round and the last strobes come back.
                default: begin
                    if (turn_count == 3'd0)
                        state <= IDLE;
                    else
                        turn_count <= turn_count - 1'b1;
                end
            endcase
        end
    end

endmodule
