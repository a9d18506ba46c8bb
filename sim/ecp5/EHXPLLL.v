// EHXPLLL PLL model

`timescale 1ps / 1ps

module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // Model settings. The input period is measured over LOCK_CYCLES input
    // cycles, and LOCK rises with the first output edge after that.
    parameter LOCK_CYCLES = 64;

    // Take the feedback divider from the output named by FEEDBK_PATH, so the
    // VCO runs at f(CLKI) * CLKFB_DIV / CLKI_DIV * feedback divider.
    localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV :
                              (FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                              (FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    realtime vco_period;
    realtime start_time;
    reg      running = 1'b0;
    reg      locked = 1'b0;

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // measure the input and lock
    integer  edges;
    realtime first_edge;
    realtime last_edge;

    initial edges = 0;

    always @(posedge CLKI or posedge RST) begin
        if (RST === 1'b1) begin
            edges = 0;
            running = 1'b0;
            locked = 1'b0;
        end else if (!running) begin
            if (edges == 0)
                first_edge = $realtime;
            last_edge = $realtime;
            edges = edges + 1;
            if (edges == LOCK_CYCLES) begin
                vco_period = (last_edge - first_edge) / (LOCK_CYCLES - 1) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = last_edge + (last_edge - first_edge) / (LOCK_CYCLES - 1);
                running = 1'b1;
                $display("%m: input %0.3f MHz, VCO %0.3f MHz, CLKOP %0.3f MHz, CLKOS %0.3f MHz, CLKOS2 %0.3f MHz, CLKOS3 %0.3f MHz",
                         1.0e6 * (LOCK_CYCLES - 1) / (last_edge - first_edge), 1.0e6 / vco_period,
                         1.0e6 / (vco_period * CLKOP_DIV), 1.0e6 / (vco_period * CLKOS_DIV),
                         1.0e6 / (vco_period * CLKOS2_DIV), 1.0e6 / (vco_period * CLKOS3_DIV));
            end
        end
    end

    always @(posedge running) begin
        #(start_time - $realtime);
        if (running)
            locked = 1'b1;
    end

    // Delay each output by its phase setting. A CPHASE of DIV - 1 is zero
    // phase and each further step is one VCO period, FPHASE adds eighths.
    reg [3:0] clocks = 4'b0;

    assign CLKOP  = clocks[0];
    assign CLKOS  = clocks[1];
    assign CLKOS2 = clocks[2];
    assign CLKOS3 = clocks[3];

    // Schedule every edge from the start time so no rounding accumulates.
    task automatic run_output;
        input integer index;
        input integer divide;
        input integer cphase;
        input integer fphase;
        input         enabled;
        realtime half;
        realtime shift;
        realtime next_edge;
        begin
            half = vco_period * divide / 2.0;
            shift = vco_period * ((cphase - (divide - 1)) + fphase / 8.0);
            while (shift < 0.0)
                shift = shift + 2.0 * half;
            next_edge = start_time + shift;
            while (running && enabled) begin
                #(next_edge - $realtime);
                if (running)
                    clocks[index] = output_enable(index);
                next_edge = next_edge + half;
                #(next_edge - $realtime);
                clocks[index] = 1'b0;
                next_edge = next_edge + half;
            end
            clocks[index] = 1'b0;
        end
    endtask

    function output_enable;
        input integer index;
        begin
            case (index)
                0: output_enable = (ENCLKOP !== 1'b0);
                1: output_enable = (ENCLKOS !== 1'b0);
                2: output_enable = (ENCLKOS2 !== 1'b0);
                default: output_enable = (ENCLKOS3 !== 1'b0);
            endcase
        end
    endfunction

    always @(posedge running) run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_ENABLE == "ENABLED");
    always @(posedge running) run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_ENABLE == "ENABLED");
    always @(posedge running) run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE == "ENABLED");
    always @(posedge running) run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE == "ENABLED");

endmodule
