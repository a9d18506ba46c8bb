// Event count crossing

module gbe_event_cross (
    input  wire       source_clk,
    input  wire       source_rst_n,
    input  wire       source_event,

    input  wire       destination_clk,
    input  wire       destination_rst_n,
    output reg        destination_pulse,
    output reg  [1:0] destination_count
);

    // count in Gray code
    reg [1:0] source_binary;
    reg [1:0] source_gray;

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            source_binary <= 2'b00;
            source_gray   <= 2'b00;
        end else if (source_event) begin
            source_binary <= source_binary + 2'b01;
            source_gray   <= (source_binary + 2'b01) ^ ((source_binary + 2'b01) >> 1);
        end
    end

    wire [1:0] gray_seen;

    lib_sync #(.WIDTH(2)) gray_sync (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (source_gray),
        .q     (gray_seen)
    );

    // Skip the first three cycles after reset so that the synchronizer fills
    // before any difference is counted. The count and pulse leave from
    // registers, so the decode stays next to the synchronizer.
    reg [1:0] settle;
    reg [1:0] previous;
    wire [1:0] binary_seen = {gray_seen[1], gray_seen[1] ^ gray_seen[0]};
    wire [1:0] difference  = binary_seen - previous;

    always @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n) begin
            settle            <= 2'd0;
            previous          <= 2'b00;
            destination_count <= 2'b00;
            destination_pulse <= 1'b0;
        end else begin
            previous <= binary_seen;
            if (settle != 2'd3)
                settle <= settle + 2'd1;
            destination_count <= (settle == 2'd3) ? difference : 2'b00;
            destination_pulse <= (settle == 2'd3) && (difference != 2'b00);
        end
    end

endmodule
