// Reset synchronizer

module lib_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    (* async_reg = "true" *) reg meta;
    (* async_reg = "true" *) reg stable;

    // assert at once, release after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    assign rst_out_n = stable;

endmodule
