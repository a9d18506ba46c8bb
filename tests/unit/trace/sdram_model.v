// SDR SDRAM model with timing checks

module sdram_model #(
    parameter NAME = "sdram-model",
    parameter CAS_LATENCY = 2,
    parameter ROW_BITS = 4,
    parameter INIT_CYCLES = 10000,
    parameter T_RCD = 2,
    parameter T_RP = 2,
    parameter T_RAS = 5,
    parameter T_RAS_MAX = 10000,
    parameter T_RC = 7,
    parameter T_RRD = 2,
    parameter T_WR = 2,
    parameter T_RFC = 7,
    parameter T_MRD = 2,
    parameter T_REFI = 781
) (
    input  wire        clk,
    input  wire        restart,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_in,
    input  wire        dq_in_enable,
    output reg  [31:0] dq_out,
    output reg         dq_out_enable
);

    localparam WORDS = 4 * (1 << ROW_BITS) * 512;

    reg [31:0] memory [0:WORDS-1];
    reg        known  [0:WORDS-1];

    integer errors = 0;
    integer cycle = 0;
    integer refreshes = 0;
    integer activates = 0;
    integer writes = 0;
    integer reads = 0;
    integer data_beats = 0;
    integer longest_refresh_gap = 0;

    // state per bank
    reg        bank_open      [0:3];
    reg [12:0] bank_row       [0:3];
    integer    last_activate  [0:3];
    integer    last_precharge [0:3];
    integer    last_write_end [0:3];

    integer power_start = 0;
    integer last_any_activate = -1000;
    integer last_refresh = -1000;
    integer last_mode = -1000;
    integer init_refreshes = 0;
    reg     init_precharged = 0;
    reg     mode_set = 0;
    reg     powered = 0;

    // write burst in flight
    integer burst_beat = 4;
    integer burst_address;
    integer burst_bank;

    // read data pipeline
    reg [31:0] read_pipe_data  [0:7];
    reg        read_pipe_valid [0:7];
    integer    read_address;

    integer k;

    initial begin
        for (k = 0; k < 8; k = k + 1)
            read_pipe_valid[k] = 0;
        for (k = 0; k < 4; k = k + 1) begin
            bank_open[k] = 0;
            bank_row[k] = 0;
            last_activate[k] = -1000;
            last_precharge[k] = -1000;
            last_write_end[k] = -1000;
        end
        for (k = 0; k < WORDS; k = k + 1)
            known[k] = 0;
        dq_out = 32'd0;
        dq_out_enable = 0;
    end

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0s: ERROR at cycle %0d: %0s", NAME, cycle, message);
        end
    endtask

    function integer word_index;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  column;
        begin
            word_index = ((bank * (1 << ROW_BITS)) + row[ROW_BITS-1:0]) * 512 + column;
        end
    endfunction

    // A restart stands for a controller reset: the part keeps power but has
    // missed refreshes, so its contents and mode are taken as lost.
    always @(posedge restart) begin
        init_precharged = 0;
        init_refreshes = 0;
        mode_set = 0;
        burst_beat = 4;
        for (k = 0; k < 4; k = k + 1)
            bank_open[k] = 0;
        for (k = 0; k < WORDS; k = k + 1)
            known[k] = 0;
    end

    wire [2:0] command = {ras_n, cas_n, we_n};
    integer index;
    integer bank;

    always @(posedge clk) begin
        cycle = cycle + 1;

        // drive read data for this edge
        dq_out_enable <= read_pipe_valid[0];
        dq_out <= read_pipe_data[0];
        for (k = 0; k < 7; k = k + 1) begin
            read_pipe_valid[k] = read_pipe_valid[k+1];
            read_pipe_data[k] = read_pipe_data[k+1];
        end
        read_pipe_valid[7] = 0;

        if (cke && !powered) begin
            powered = 1;
            power_start = cycle;
        end

        if (dq_in_enable && dq_out_enable)
            fail("data bus driven from both ends");

        // take write data
        if (burst_beat < 4) begin
            if (!dq_in_enable)
                fail("write burst beat without data driven");
            index = burst_address + burst_beat;
            if (dqm != 4'b0000)
                fail("write beat masked");
            memory[index] = dq_in;
            known[index] = 1;
            data_beats = data_beats + 1;
            burst_beat = burst_beat + 1;
            if (burst_beat == 4)
                last_write_end[burst_bank] = cycle;
        end

        if (mode_set && cycle - last_refresh > T_REFI) begin
            fail("refresh interval exceeded");
            last_refresh = cycle;
        end

        if (cke && !cs_n && command != 3'b111) begin
            if (powered && cycle - power_start < INIT_CYCLES)
                fail("command inside the power-up wait");
            if (cycle - last_refresh < T_RFC)
                fail("command inside tRFC");
            if (cycle - last_mode < T_MRD)
                fail("command inside tMRD");
            if (burst_beat < 4 && command != 3'b100)
                fail("write burst interrupted");
            if (burst_beat < 4 && command == 3'b100)
                fail("write burst interrupted by a write");

            case (command)
                3'b011: begin
                    bank = ba;
                    if (!mode_set)
                        fail("activate before the mode register");
                    if (bank_open[bank])
                        fail("activate of an open bank");
                    if (cycle - last_precharge[bank] < T_RP)
                        fail("activate inside tRP");
                    if (cycle - last_activate[bank] < T_RC)
                        fail("activate inside tRC");
                    if (cycle - last_any_activate < T_RRD)
                        fail("activate inside tRRD");
                    if (a >= (1 << ROW_BITS))
                        fail("row outside the model");
                    bank_open[bank] = 1;
                    bank_row[bank] = a;
                    last_activate[bank] = cycle;
                    last_any_activate = cycle;
                    activates = activates + 1;
                end
                3'b100, 3'b101: begin
                    bank = ba;
                    if (!bank_open[bank])
                        fail("access to a closed bank");
                    if (cycle - last_activate[bank] < T_RCD)
                        fail("access inside tRCD");
                    if (a[1:0] != 2'b00 || a[10])
                        fail("access column not burst-aligned or auto precharge");
                    if (command == 3'b100) begin
                        burst_beat = 0;
                        burst_bank = bank;
                        burst_address = word_index(bank, bank_row[bank], a[8:0]);
                        writes = writes + 1;
                        // first beat comes with the command
                        if (!dq_in_enable)
                            fail("write without data driven");
                        if (dqm != 4'b0000)
                            fail("write beat masked");
                        memory[burst_address] = dq_in;
                        known[burst_address] = 1;
                        data_beats = data_beats + 1;
                        burst_beat = 1;
                    end else begin
                        reads = reads + 1;
                        read_address = word_index(bank, bank_row[bank], a[8:0]);
                        for (k = 0; k < 4; k = k + 1) begin
                            read_pipe_valid[CAS_LATENCY - 2 + k] = 1;
                            read_pipe_data[CAS_LATENCY - 2 + k] =
                                known[read_address + k] ? memory[read_address + k] : 32'hxxxxxxxx;
                        end
                    end
                end
                3'b010: begin
                    for (k = 0; k < 4; k = k + 1) begin
                        if ((a[10] || ba == k) && bank_open[k]) begin
                            if (cycle - last_activate[k] < T_RAS)
                                fail("precharge inside tRAS");
                            if (cycle - last_write_end[k] < T_WR)
                                fail("precharge inside tWR");
                            bank_open[k] = 0;
                        end
                        if (a[10] || ba == k)
                            last_precharge[k] = cycle;
                    end
                    if (a[10] && !mode_set)
                        init_precharged = 1;
                end
                3'b001: begin
                    for (k = 0; k < 4; k = k + 1) begin
                        if (bank_open[k])
                            fail("refresh with a bank open");
                        if (cycle - last_precharge[k] < T_RP)
                            fail("refresh inside tRP");
                    end
                    if (!mode_set && !init_precharged)
                        fail("refresh before the first precharge");
                    if (!mode_set)
                        init_refreshes = init_refreshes + 1;
                    if (mode_set && cycle - last_refresh > longest_refresh_gap)
                        longest_refresh_gap = cycle - last_refresh;
                    if (mode_set)
                        refreshes = refreshes + 1;
                    last_refresh = cycle;
                end
                3'b000: begin
                    for (k = 0; k < 4; k = k + 1)
                        if (bank_open[k])
                            fail("mode register set with a bank open");
                    if (init_refreshes < 2)
                        fail("mode register set before two refreshes");
                    if (a[2:0] != 3'b010 || a[3] != 1'b0 || a[6:4] != CAS_LATENCY || a[9] != 1'b0)
                        fail("mode register value");
                    mode_set = 1;
                    last_mode = cycle;
                    refreshes = 0;
                end
                default:
                    fail("unexpected command");
            endcase
        end

        // row open too long
        for (k = 0; k < 4; k = k + 1)
            if (bank_open[k] && cycle - last_activate[k] > T_RAS_MAX)
                fail("row open beyond tRAS maximum");
    end

endmodule
