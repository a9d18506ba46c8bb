// Clock divider views compared

`timescale 1ps / 1ps

module tb_lib_clock_divider;

    parameter DIVIDE = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    wire chip_clk;
    wire chip_en;
    wire fpga_clk;
    wire fpga_en;

    lib_clock_divider #(.DIVIDE(DIVIDE)) chip (.clk(clk), .rst_n(rst_n), .clk_out(chip_clk), .clk_en(chip_en));
    lib_clock_divider_fpga #(.DIVIDE(DIVIDE)) fpga (.clk(clk), .rst_n(rst_n), .clk_out(fpga_clk), .clk_en(fpga_en));

    always #5000 clk = ~clk;

    // count divided logic updates in both views
    integer chip_count = 0;
    integer fpga_count = 0;
    integer errors = 0;
    integer high_cycles = 0;

    always @(posedge chip_clk or negedge rst_n)
        if (!rst_n) chip_count <= 0;
        else if (chip_en) chip_count <= chip_count + 1;

    always @(posedge fpga_clk or negedge rst_n)
        if (!rst_n) fpga_count <= 0;
        else if (fpga_en) fpga_count <= fpga_count + 1;

    // compare after each input edge settles
    always @(negedge clk) begin
        if (rst_n && chip_count != fpga_count) begin
            errors = errors + 1;
            $display("%0t chip view %0d updates, FPGA view %0d", $time, chip_count, fpga_count);
        end
        if (chip_clk)
            high_cycles = high_cycles + 1;
    end

    initial begin
        $display("tb_lib_clock_divider: DIVIDE %0d", DIVIDE);
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (20 * DIVIDE) @(posedge clk);
        if (fpga_count < 19 || (DIVIDE > 1 && high_cycles != (DIVIDE / 2) * fpga_count && high_cycles != (DIVIDE / 2) * (fpga_count + 1)))
            errors = errors + 1;
        if (errors == 0) begin
            $display("PASS tb_lib_clock_divider (DIVIDE %0d, %0d updates)", DIVIDE, fpga_count);
            $finish;
        end else begin
            $display("FAIL tb_lib_clock_divider (DIVIDE %0d, %0d updates, %0d high cycles)", DIVIDE, fpga_count, high_cycles);
            $fatal(1);
        end
    end

endmodule
