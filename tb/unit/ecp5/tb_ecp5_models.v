// ECP5 model smoke test

`timescale 1ps / 1ps

module tb_ecp5_models;

    reg reference = 1'b0;
    reg pll_reset = 1'b1;
    integer errors = 0;

    always #4000 reference = ~reference;

    // lane PLL
    wire lane_fast;
    wire lane_slow;
    wire lane_quadrature;
    wire lane_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS2_DIV(4),
        .CLKOP_CPHASE(1), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
    ) lane_pll (
        .CLKI(reference), .CLKFB(lane_fast), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(lane_fast), .CLKOS(lane_slow), .CLKOS2(lane_quadrature), .CLKOS3(), .LOCK(lane_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // core PLL
    wire core_sdram;
    wire core_clock;
    wire core_sdram_shifted;
    wire core_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOS_DIV(10), .CLKOS2_DIV(6),
        .CLKOP_CPHASE(5), .CLKOS_CPHASE(9), .CLKOS2_CPHASE(8),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
    ) core_pll (
        .CLKI(reference), .CLKFB(core_sdram), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(core_sdram), .CLKOS(core_clock), .CLKOS2(core_sdram_shifted), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // measure period and phase
    // Measure against the PLL input for the lane PLL and against CLKOP for the
    // core PLL, whose 100 MHz meets the 125 MHz input only every 40 ns.
    task measure;
        input [8*24-1:0] name;
        input integer expected_period;
        input integer expected_delay;
        input integer which;
        realtime first;
        realtime second;
        realtime reference_edge;
        realtime delay;
        begin
            if (which < 3)
                @(posedge reference);
            else
                @(posedge core_sdram);
            reference_edge = $realtime;
            case (which)
                0: begin @(posedge lane_fast); first = $realtime; @(posedge lane_fast); second = $realtime; end
                1: begin @(posedge lane_slow); first = $realtime; @(posedge lane_slow); second = $realtime; end
                2: begin @(posedge lane_quadrature); first = $realtime; @(posedge lane_quadrature); second = $realtime; end
                3: begin @(posedge core_sdram); first = $realtime; @(posedge core_sdram); second = $realtime; end
                4: begin @(posedge core_clock); first = $realtime; @(posedge core_clock); second = $realtime; end
                default: begin @(posedge core_sdram_shifted); first = $realtime; @(posedge core_sdram_shifted); second = $realtime; end
            endcase
            delay = first - reference_edge;
            while (delay >= expected_period - 2)
                delay = delay - expected_period;
            $display("%0s: period %0.1f ps, edge %0.1f ps after the reference", name, second - first, delay);
            if ((second - first) < expected_period - 2 || (second - first) > expected_period + 2) begin
                errors = errors + 1;
                $display("ERROR %0s period, expected %0d ps", name, expected_period);
            end
            if (expected_delay >= 0 && (delay < expected_delay - 2 || delay > expected_delay + 2)) begin
                errors = errors + 1;
                $display("ERROR %0s phase, expected %0d ps", name, expected_delay);
            end
        end
    endtask

    // edge clock, lane clock and gearing
    wire edge_clock;
    wire lane_clock;
    reg  divider_reset = 1'b1;

    ECLKSYNCB edge_sync (.ECLKI(lane_fast), .STOP(1'b0), .ECLKO(edge_clock));
    CLKDIVF #(.DIV("2.0")) lane_divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(lane_clock));

    reg  [3:0] send_word = 4'b0;
    wire       line;
    wire       delayed_line;
    wire [3:0] received;
    reg        delay_move = 1'b0;
    reg        delay_direction = 1'b0;
    reg        delay_load_n = 1'b1;
    wire       delay_limit;

    ODDRX2F serializer (.SCLK(lane_clock), .ECLK(edge_clock), .RST(1'b0),
                        .D3(send_word[3]), .D2(send_word[2]), .D1(send_word[1]), .D0(send_word[0]), .Q(line));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(line), .LOADN(delay_load_n), .MOVE(delay_move),
                        .DIRECTION(delay_direction), .Z(delayed_line), .CFLAG(delay_limit));
    IDDRX2F deserializer (.D(delayed_line), .SCLK(lane_clock), .ECLK(edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
                          .Q3(received[3]), .Q2(received[2]), .Q1(received[1]), .Q0(received[0]));

    // send a known pattern and find it back
    reg  [31:0] pattern = 32'b0;
    reg  [31:0] history = 32'b0;
    integer     cycle = 0;

    always @(posedge lane_clock) begin
        cycle <= cycle + 1;
        send_word <= cycle[2:0] == 0 ? 4'b0001 : 4'b0000;
        history <= {received, history[31:4]};
    end

    // single data rate
    reg  ddr_data_rise = 1'b0;
    reg  ddr_data_fall = 1'b0;
    wire ddr_line;
    wire ddr_q0;
    wire ddr_q1;

    ODDRX1F ddr_out (.SCLK(lane_slow), .RST(1'b0), .D0(ddr_data_rise), .D1(ddr_data_fall), .Q(ddr_line));
    IDDRX1F ddr_in (.D(ddr_line), .SCLK(lane_slow), .RST(1'b0), .Q0(ddr_q0), .Q1(ddr_q1));

    // output registers start at their configured level
    reg  register_data = 1'b0;
    wire set_register;
    wire clear_register;

    OFS1P3BX set_out (.PD(1'b0), .D(register_data), .SP(1'b1), .SCLK(lane_slow), .Q(set_register));
    OFS1P3DX clear_out (.CD(1'b0), .D(register_data), .SP(1'b1), .SCLK(lane_slow), .Q(clear_register));

    initial begin
        #1;
        if (set_register !== 1'b1 || clear_register !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR output registers start at %b and %b", set_register, clear_register);
        end
    end

    // check the DDR pair comes back in order
    integer ddr_seen_rise = 0;
    integer ddr_seen_fall = 0;

    always @(posedge lane_slow) begin
        if (ddr_q0 && !ddr_q1) ddr_seen_rise = ddr_seen_rise + 1;
        if (ddr_q1 && !ddr_q0) ddr_seen_fall = ddr_seen_fall + 1;
    end

    integer i;
    integer position;
    integer taps;

    initial begin
        $display("tb_ecp5_models: PLL, edge clock, gearing and delay models");
        #100000;
        pll_reset = 1'b0;
        @(posedge lane_lock);
        if (!core_lock)
            @(posedge core_lock);
        $display("%0t both PLLs locked", $time);

        measure("lane CLKOP 250 MHz", 4000, 0, 0);
        measure("lane CLKOS 125 MHz", 8000, 0, 1);
        measure("lane CLKOS2 90 degrees", 8000, 2000, 2);
        measure("core CLKOP 100 MHz", 10000, 0, 3);
        measure("core CLKOS 60 MHz", 16667, -1, 4);
        measure("core CLKOS2 180 degrees", 10000, 5000, 5);

        // gearing round trip
        repeat (4) @(posedge edge_clock);
        divider_reset = 1'b0;
        repeat (40) @(posedge lane_clock);
        position = -1;
        for (i = 0; i < 32; i = i + 1)
            if (history[i])
                position = (position < 0) ? i : position;
        $display("gearing: single 1 every 32 bits found at history bit %0d, received word %b", position, history);
        if (position < 0 || history != (32'b1 << position)) begin
            errors = errors + 1;
            $display("ERROR gearing round trip lost the pattern");
        end

        // walk the delay to its end
        taps = 0;
        while (!delay_limit && taps < 200) begin
            @(posedge lane_clock) delay_move <= 1'b1;
            @(posedge lane_clock) delay_move <= 1'b0;
            taps = taps + 1;
        end
        $display("delay: CFLAG after %0d moves up", taps);
        if (taps != 127) begin
            errors = errors + 1;
            $display("ERROR delay range");
        end
        delay_load_n = 1'b0;
        #1000;
        delay_load_n = 1'b1;
        delay_direction = 1'b1;
        #1000;
        if (!delay_limit) begin
            errors = errors + 1;
            $display("ERROR LOADN did not return to tap 0");
        end

        // double data rate order
        @(posedge lane_slow) begin ddr_data_rise <= 1'b1; ddr_data_fall <= 1'b0; end
        @(posedge lane_slow) begin ddr_data_rise <= 1'b0; ddr_data_fall <= 1'b0; end
        repeat (4) @(posedge lane_slow);
        @(posedge lane_slow) begin ddr_data_rise <= 1'b0; ddr_data_fall <= 1'b1; end
        @(posedge lane_slow) begin ddr_data_rise <= 1'b0; ddr_data_fall <= 1'b0; end
        repeat (4) @(posedge lane_slow);
        $display("DDR: %0d words with only Q0 set, %0d with only Q1 set", ddr_seen_rise, ddr_seen_fall);
        if (ddr_seen_rise != 1 || ddr_seen_fall != 1) begin
            errors = errors + 1;
            $display("ERROR DDR order");
        end
        $display("output registers: %b and %b after clocking a low level", set_register, clear_register);
        if (set_register !== 1'b0 || clear_register !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR output registers did not load");
        end

        if (errors == 0) begin
            $display("PASS tb_ecp5_models");
            $finish;
        end else begin
            $display("FAIL tb_ecp5_models (%0d errors)", errors);
            $fatal(1);
        end
    end

endmodule
