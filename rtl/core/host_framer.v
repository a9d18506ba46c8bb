// Host packet framer

module host_framer #(
    parameter RESYNC_CYCLES_LOG2 = 16,
    parameter CUT_QUIET_CYCLES_LOG2 = 9
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hard_rst_n,

    // bytes from the host
    input  wire        rx_valid,
    input  wire [7:0]  rx_byte,
    output wire [4:0]  rx_space,
    input  wire        rx_empty,
    input  wire        rx_pending,

    // requests toward the core
    output reg         request_valid,
    input  wire        request_ready,
    output reg  [67:0] request_data,

    // replies from the core
    input  wire        reply_valid,
    output wire        reply_ready,
    input  wire [67:0] reply_data,

    // bytes to the host
    output wire        tx_valid,
    output wire [7:0]  tx_byte,
    output wire        tx_flush,
    input  wire        tx_taken
);

    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;
    localparam CHANNEL_SLOW_CONTROL = 4'd2;

    // Remainder of a cut request
    reg running;
    reg cut;
    reg dropping;
    reg request_open;
    reg [CUT_QUIET_CYCLES_LOG2-1:0] drop_quiet;

    wire drop_quiet_full = &drop_quiet;
    wire accepting       = !dropping || drop_quiet_full;
    wire rx_taken        = rx_valid && accepting;

    // Receive assembly. The channel and sequence bytes are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [79:0] assembly;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [3:0]  assembly_count;
    reg [RESYNC_CYCLES_LOG2-1:0] quiet_count;

    wire assembly_full = (assembly_count == 4'd10);
    wire move = assembly_full && (!request_valid || request_ready);
    wire partial = (assembly_count != 4'd0) && !assembly_full;
    wire quiet_limit = &quiet_count;
    wire host_busy = request_open || (assembly_count != 4'd0) || rx_pending || dropping;

    // Count free byte places in the assembly and the request register.
    assign rx_space = 5'd20 - {1'b0, assembly_count} - (request_valid ? 5'd10 : 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_count <= 4'd0;
            quiet_count    <= {RESYNC_CYCLES_LOG2{1'b0}};
        end else begin
            if (move)
                assembly_count <= rx_taken ? 4'd1 : 4'd0;
            else if (rx_taken)
                assembly_count <= assembly_count + 1'b1;
            else if (partial && quiet_limit)
                assembly_count <= 4'd0;

            // Drop a partial packet after a long silence so the host can
            // regain packet alignment.
            if (rx_taken || !partial)
                quiet_count <= {RESYNC_CYCLES_LOG2{1'b0}};
            else
                quiet_count <= quiet_count + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rx_taken)
            assembly <= {assembly[71:0], rx_byte};
    end

    // Keep HDR, DAT and TRM packets and drop reserved types.
    wire [3:0] assembly_type = assembly[79:76];
    wire       assembly_kept = (assembly_type <= TYPE_TRM);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else if (move)
            request_valid <= assembly_kept;
        else if (request_ready)
            request_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (move)
            request_data <= {assembly_type, assembly[63:0]};
    end

    // Follow the host's request from its HDR to its TRM.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_open <= 1'b0;
        else if (move && assembly_type == TYPE_HDR)
            request_open <= 1'b1;
        else if (move && assembly_type == TYPE_TRM)
            request_open <= 1'b0;
    end

    // Keep through a host reset whether it cut a request, a packet or a
    // byte on its way. The flag can go metastable when the reset falls just
    // after it changed. Either value is safe then, because a strobe issued in
    // that cycle never reaches the FT232H and a needless drop costs no
    // framing, and it settles long before it is read at the end of the reset.
    always @(posedge clk or negedge hard_rst_n) begin
        if (!hard_rst_n)
            cut <= 1'b0;
        else if (running)
            cut <= host_busy;
    end

    // After a cut, drop every byte until the FT232H has held none for
    // 2^CUT_QUIET_CYCLES_LOG2 cycles, so that framing starts again between
    // two writes of the host and never inside the cut request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            dropping <= 1'b0;
        end else begin
            running <= 1'b1;
            if (!running)
                dropping <= cut;
            else if (drop_quiet_full)
                dropping <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_quiet <= {CUT_QUIET_CYCLES_LOG2{1'b0}};
        else if (!dropping || !rx_empty)
            drop_quiet <= {CUT_QUIET_CYCLES_LOG2{1'b0}};
        else
            drop_quiet <= drop_quiet + 1'b1;
    end

    // Transmit serializer
    reg        sending;
    reg [3:0]  send_index;
    reg [67:0] send_word;

    assign reply_ready = !sending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            send_index <= 4'd0;
        end else if (!sending) begin
            sending    <= reply_valid;
            send_index <= 4'd0;
        end else if (tx_taken) begin
            send_index <= send_index + 1'b1;
            if (send_index == 4'd9)
                sending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!sending && reply_valid)
            send_word <= reply_data;
    end

    // Pick the byte, header first, payload most significant byte first.
    reg [7:0] send_byte;

    always @(*) begin
        case (send_index)
            4'd0:    send_byte = {send_word[67:64], CHANNEL_SLOW_CONTROL};
            4'd1:    send_byte = 8'h00;
            4'd2:    send_byte = send_word[63:56];
            4'd3:    send_byte = send_word[55:48];
            4'd4:    send_byte = send_word[47:40];
            4'd5:    send_byte = send_word[39:32];
            4'd6:    send_byte = send_word[31:24];
            4'd7:    send_byte = send_word[23:16];
            4'd8:    send_byte = send_word[15:8];
            default: send_byte = send_word[7:0];
        endcase
    end

    assign tx_valid = sending;
    assign tx_byte  = send_byte;
    assign tx_flush = (send_index == 4'd9) && (send_word[67:64] == TYPE_TRM);

endmodule
