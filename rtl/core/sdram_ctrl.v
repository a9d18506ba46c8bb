// SDR SDRAM controller

module sdram_ctrl #(
    parameter CAS_LATENCY = 2,
    parameter READ_LATENCY = CAS_LATENCY + 3,
    parameter INIT_CYCLES = 10000,
    parameter REFRESH_INTERVAL = 760,
    parameter T_RCD = 2,
    parameter T_RP = 2,
    parameter T_RAS = 5,
    parameter T_WR = 2,
    parameter T_RFC = 7,
    parameter T_MRD = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // one 4-word burst per request, address {row, bank, column}
    input  wire         request_valid,
    output wire         request_ready,
    input  wire         request_write,
    input  wire [23:0]  request_address,
    input  wire [127:0] request_data,
    output reg          read_valid,
    output reg  [127:0] read_data,
    output reg          initialized,

    // pins, each from a register
    output reg          sdram_cke,
    output reg          sdram_cs_n,
    output reg          sdram_ras_n,
    output reg          sdram_cas_n,
    output reg          sdram_we_n,
    output reg  [1:0]   sdram_ba,
    output reg  [12:0]  sdram_a,
    output reg  [3:0]   sdram_dqm,
    output reg  [31:0]  sdram_dq_out,
    output reg          sdram_dq_enable,
    input  wire [31:0]  sdram_dq_in
);

    // commands as {ras_n, cas_n, we_n}
    localparam [2:0] COMMAND_NOP       = 3'b111;
    localparam [2:0] COMMAND_ACTIVATE  = 3'b011;
    localparam [2:0] COMMAND_READ      = 3'b101;
    localparam [2:0] COMMAND_WRITE     = 3'b100;
    localparam [2:0] COMMAND_PRECHARGE = 3'b010;
    localparam [2:0] COMMAND_REFRESH   = 3'b001;
    localparam [2:0] COMMAND_MODE      = 3'b000;

    // Burst of four, sequential, programmed write bursts.
    localparam [2:0] MODE_LATENCY = CAS_LATENCY;
    localparam [12:0] MODE_VALUE = {3'b000, 1'b0, 2'b00, MODE_LATENCY, 1'b0, 3'b010};

    localparam [2:0] INIT_WAIT      = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH_1 = 3'd2;
    localparam [2:0] INIT_REFRESH_2 = 3'd3;
    localparam [2:0] INIT_DONE      = 3'd5;

    localparam READ_SHIFT = READ_LATENCY + 3;
    localparam [3:0] READ_WAIT = READ_LATENCY[3:0] + 4'd3;

    reg [2:0]            init_step;
    reg [13:0]           init_count;
    reg [3:0]            command_wait;
    reg                  command_idle;
    reg [3:0]            precharge_wait;
    reg                  precharge_allowed;
    reg [9:0]            refresh_count;
    reg                  refresh_due;
    reg                  row_open;
    reg [14:0]           open_row;
    reg                  row_hit_seen;
    reg                  row_miss_seen;
    reg [1:0]            burst_left;
    reg [95:0]           burst_words;
    reg [READ_SHIFT-1:0] read_shift;

    // Compare the requested row a cycle ahead. A request holds its address
    // until it is taken, so the registered compare is valid from its second
    // cycle on, and the cycle after an activate waits out tRCD anyway.
    wire [14:0] request_row = request_address[23:9];
    wire        row_same = open_row == request_row;
    wire        row_hit = row_open && row_hit_seen;
    wire        can_issue = initialized && command_idle;
    wire        refresh_first = refresh_due;

    // decide this cycle's command
    wire issue_burst     = can_issue && !refresh_first && row_hit;
    wire issue_activate  = can_issue && !refresh_first && request_valid && !row_open;
    wire close_for_row   = row_open && row_miss_seen;
    wire issue_precharge = can_issue && precharge_allowed && row_open && (refresh_first || close_for_row);
    wire issue_refresh   = can_issue && refresh_first && !row_open;
    wire init_command    = (init_step != INIT_DONE) && (init_step != INIT_WAIT) && (command_wait == 4'd0);

    assign request_ready = issue_burst;

    // refresh timer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_count <= 10'd0;
            refresh_due   <= 1'b0;
        end else begin
            if (init_step != INIT_DONE || refresh_count == REFRESH_INTERVAL - 1)
                refresh_count <= 10'd0;
            else
                refresh_count <= refresh_count + 1'b1;

            if (init_step == INIT_DONE && refresh_count == REFRESH_INTERVAL - 1)
                refresh_due <= 1'b1;
            else if (issue_refresh)
                refresh_due <= 1'b0;
        end
    end

    // Keep the wait counts' zero tests in flags of their own. Every command
    // loads a wait of at least one, so the flag only needs the count's low end.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_idle      <= 1'b1;
            precharge_allowed <= 1'b1;
            row_hit_seen      <= 1'b0;
            row_miss_seen     <= 1'b0;
        end else begin
            command_idle      <= !(init_command || issue_precharge || issue_refresh || issue_activate || issue_burst) &&
                                 (command_wait <= 4'd1);
            precharge_allowed <= !(issue_activate || (issue_burst && request_write)) && (precharge_wait <= 4'd1);
            row_hit_seen      <= request_valid && !issue_burst && !issue_activate && row_same;
            row_miss_seen     <= request_valid && !issue_burst && !issue_activate && !row_same;
        end
    end

    // command sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_step       <= INIT_WAIT;
            init_count      <= 14'd0;
            initialized     <= 1'b0;
            command_wait    <= 4'd0;
            precharge_wait  <= 4'd0;
            row_open        <= 1'b0;
            burst_left      <= 2'd0;
            sdram_cke       <= 1'b0;
            sdram_cs_n      <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;
            sdram_ba        <= 2'd0;
            sdram_a         <= 13'd0;
            sdram_dqm       <= 4'b1111;
            sdram_dq_enable <= 1'b0;
        end else begin
            sdram_cke  <= 1'b1;
            sdram_cs_n <= 1'b0;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;

            if (command_wait != 4'd0)
                command_wait <= command_wait - 1'b1;
            if (precharge_wait != 4'd0)
                precharge_wait <= precharge_wait - 1'b1;

            // Drive the data bus at all times except around a read, so the
            // enable never changes next to a write burst.
            sdram_dq_enable <= initialized && !(issue_burst && !request_write) &&
                               (read_shift[READ_SHIFT-2:0] == {(READ_SHIFT-1){1'b0}});

            if (burst_left != 2'd0)
                burst_left <= burst_left - 1'b1;

            // power-up wait, precharge, two refreshes, mode register
            if (init_step != INIT_DONE && command_wait == 4'd0) begin
                case (init_step)
                    INIT_WAIT: begin
                        if (init_count == INIT_CYCLES - 1)
                            init_step <= INIT_PRECHARGE;
                        init_count <= init_count + 1'b1;
                    end
                    INIT_PRECHARGE: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                        sdram_a[10]  <= 1'b1;
                        command_wait <= T_RP - 1;
                        init_step    <= INIT_REFRESH_1;
                    end
                    INIT_REFRESH_1, INIT_REFRESH_2: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                        command_wait <= T_RFC - 1;
                        init_step    <= init_step + 1'b1;
                    end
                    default: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_MODE;
                        sdram_ba     <= 2'd0;
                        sdram_a      <= MODE_VALUE;
                        sdram_dqm    <= 4'b0000;
                        command_wait <= T_MRD - 1;
                        init_step    <= INIT_DONE;
                        initialized  <= 1'b1;
                    end
                endcase
            end

            // close the row for a refresh or another row
            if (issue_precharge) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                sdram_a[10]  <= 1'b1;
                row_open     <= 1'b0;
                command_wait <= T_RP - 1;
            end

            if (issue_refresh) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                command_wait <= T_RFC - 1;
            end

            // open the requested row
            if (issue_activate) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_ACTIVATE;
                sdram_ba       <= request_address[10:9];
                sdram_a        <= request_address[23:11];
                row_open       <= 1'b1;
                command_wait   <= T_RCD - 1;
                precharge_wait <= T_RAS - 1;
            end

            // Issue the burst with its first word. A write blocks the precharge
            // until tWR after its last word, a read blocks every command until
            // its last word is in, so the bus never turns round under a burst.
            if (issue_burst) begin
                sdram_ba      <= request_address[10:9];
                sdram_a       <= {4'b0000, request_address[8:0]};
                if (request_write) begin
                    {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_WRITE;
                    burst_left      <= 2'd3;
                    command_wait    <= 4'd3;
                    if (precharge_wait < 2 + T_WR)
                        precharge_wait <= 2 + T_WR;
                end else begin
                    {sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_READ;
                    command_wait <= READ_WAIT;
                end
            end
        end
    end

    // Open row and write words, no reset. Between bursts the data register
    // follows the request, so a WRITE finds its first word on the bus and the
    // rest waiting without a wide load on the issue decision. The bus carries
    // no write data outside a burst, so what it shows there does not matter.
    always @(posedge clk) begin
        if (issue_activate)
            open_row <= request_row;

        if (burst_left != 2'd0) begin
            sdram_dq_out <= burst_words[95:64];
            burst_words  <= {burst_words[63:0], burst_words[95:64]};
        end else begin
            sdram_dq_out <= request_data[127:96];
            burst_words  <= request_data[95:0];
        end
    end

    // capture read words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_shift <= {READ_SHIFT{1'b0}};
            read_valid <= 1'b0;
        end else begin
            read_shift <= {read_shift[READ_SHIFT-2:0], issue_burst && !request_write};
            read_valid <= read_shift[READ_LATENCY+2];
        end
    end

    always @(posedge clk) begin
        if (read_shift[READ_LATENCY-1] | read_shift[READ_LATENCY] |
            read_shift[READ_LATENCY+1] | read_shift[READ_LATENCY+2])
            read_data <= {read_data[95:0], sdram_dq_in};
    end

endmodule
