// SDR SDRAM model
`timescale 1ps/1ps

module sdram_model #(
  parameter integer T_RCD_PS      = 20000,
  parameter integer T_RP_PS       = 20000,
  parameter integer T_RAS_PS      = 42000,
  parameter longint T_RAS_MAX_PS  = 100000000,
  parameter integer T_RC_PS       = 63000,
  parameter integer T_WR_PS       = 20000,
  parameter integer T_RFC_PS      = 70000,
  parameter integer T_MRD_CYCLES  = 2,
  parameter longint T_REFI_PS     = 7800000,
  parameter longint POWER_UP_PS   = 100000000,
  parameter integer SETUP_PS      = 1500,
  parameter integer HOLD_PS       = 800,
  parameter integer SKEW_PS       = 800,
  parameter integer CLOCK_OUT_MIN_PS = 4100,
  parameter integer CLOCK_OUT_MAX_PS = 5600,
  parameter integer ACCESS_CL2_PS = 6000,
  parameter integer ACCESS_CL3_PS = 5400,
  parameter integer OUTPUT_HOLD_PS = 2500,
  parameter integer TRACE_PS      = 600
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);

  integer errors = 0, activates = 0, refreshes = 0, writes = 0, reads = 0, restarts = 0;
  longint longest_refresh_ps = 0;

  task automatic model_error(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t sdram: %0s", $time, text);
  endtask

  // ------------------------------------------------------------------
  // Part state
  // ------------------------------------------------------------------
  localparam integer NONE = 0, POWERED = 1, PRECHARGED = 2, READY = 3;
  integer    init_state = NONE;
  integer    init_refreshes = 0;
  longint    powered_ps = 0;
  integer    cas_latency = 2;
  longint    cycle = 0;

  reg        bank_open [0:3];
  reg [12:0] bank_row [0:3];
  longint    activate_ps [0:3];
  longint    precharge_ps [0:3];
  longint    last_write_data_ps = -1000000000;
  longint    refresh_ps = -1000000000;
  longint    last_refresh_ps = -1;
  longint    mode_cycle = -100;
  reg        cke_before = 1'b0;

  // Each word keeps the number of the power-up in which it was written, so a
  // restart forgets every word at once. Icarus gets a smaller store.
`ifdef VERILATOR
  localparam integer STORE_BITS = 24;
`else
  localparam integer STORE_BITS = 18;
`endif
  reg [31:0] memory [0:(1 << STORE_BITS) - 1];
  reg [7:0]  written_in [0:(1 << STORE_BITS) - 1];
  reg [7:0]  power_up = 8'd1;

  function automatic reg stored(input [23:0] address);
    stored = address < (1 << STORE_BITS) && written_in[address] == power_up;
  endfunction

  initial begin : clear_banks
    integer bank;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = 13'd0;
      activate_ps[bank] = -1000000000;
      precharge_ps[bank] = -1000000000;
    end
  end

  // The part starts again when CKE falls, which a reset of the hub's SDRAM domain does.
  task automatic restart_part();
    integer bank;
    init_state = NONE;
    init_refreshes = 0;
    last_refresh_ps = -1;
    power_up = power_up + 8'd1;
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_open[bank] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Input timing at the SDRAM pins
  // ------------------------------------------------------------------
  reg [63:0] last_edge_ps = 0;
  reg [63:0] control_first = 0, control_last = 0, data_first = 0, data_last = 0;
  reg        control_moved = 1'b0, data_moved = 1'b0;
  integer    worst_setup_ps = 1000000, worst_hold_ps = 1000000;

  always @(posedge cke or negedge cke or posedge cs_n or negedge cs_n or posedge ras_n or negedge ras_n
           or posedge cas_n or negedge cas_n or posedge we_n or negedge we_n or posedge ba[0] or negedge ba[0]
           or posedge ba[1] or negedge ba[1] or posedge a[0] or negedge a[0] or posedge a[1] or negedge a[1]
           or posedge a[2] or negedge a[2] or posedge a[3] or negedge a[3] or posedge a[4] or negedge a[4]
           or posedge a[5] or negedge a[5] or posedge a[6] or negedge a[6] or posedge a[7] or negedge a[7]
           or posedge a[8] or negedge a[8] or posedge a[9] or negedge a[9] or posedge a[10] or negedge a[10]
           or posedge a[11] or negedge a[11] or posedge a[12] or negedge a[12] or posedge dqm[0]
           or negedge dqm[0] or posedge dqm[1] or negedge dqm[1] or posedge dqm[2] or negedge dqm[2]
           or posedge dqm[3] or negedge dqm[3]) begin
    if (!control_moved)
      control_first = $time;
    control_last = $time;
    control_moved = 1'b1;
  end

  reg driving = 1'b0;

  generate
    genvar bit_index;
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_watch
      always @(posedge dq[bit_index] or negedge dq[bit_index])
        if (!driving) begin
          if (!data_moved)
            data_first = $time;
          data_last = $time;
          data_moved = 1'b1;
        end
    end
  endgenerate

  task automatic judge(input string name, input [63:0] first, input [63:0] last);
    longint setup, hold;
    setup = longint'($time) - SETUP_PS - (longint'(last) + SKEW_PS);
    hold = longint'(first) - SKEW_PS - (longint'(last_edge_ps) + HOLD_PS);
    if (setup < worst_setup_ps)
      worst_setup_ps = setup;
    if (hold < worst_hold_ps)
      worst_hold_ps = hold;
    if (setup < 0)
      model_error($sformatf("%0s setup violated by %0d ps", name, -setup));
    if (hold < 0)
      model_error($sformatf("%0s hold violated by %0d ps", name, -hold));
  endtask

  // ------------------------------------------------------------------
  // Read data, driven as it arrives at the hub's pins
  // ------------------------------------------------------------------
  reg [31:0] drive_value = 32'd0;
  assign dq = driving ? drive_value : 32'hzzzzzzzz;

  // Word i leaves after the clock pin's delay, the access time and the trace,
  // and the word before it stops being valid from the output hold on.
  task automatic present_word(input [31:0] value, input reg last);
    integer early, late;
    early = CLOCK_OUT_MIN_PS + OUTPUT_HOLD_PS + TRACE_PS;
    late = CLOCK_OUT_MAX_PS + (cas_latency == 2 ? ACCESS_CL2_PS : ACCESS_CL3_PS) + TRACE_PS;
    // Copy the arguments into the forked process, which outlives this call.
    fork
      begin
        automatic reg [31:0] word = value;
        automatic reg        final_word = last;
        automatic integer    valid_at = late;
        automatic integer    invalid_at = early;
        #(invalid_at);
        driving = 1'b1;
`ifdef VERILATOR
        drive_value = {16'hbad0, word[15:0] ^ 16'h5a5a};
`else
        drive_value = 32'hxxxxxxxx;
`endif
        #(valid_at - invalid_at);
        drive_value = word;
        #1;
        if (dq !== word)
          model_error($sformatf("data bus %h while the SDRAM drives %h", dq, word));
        if (final_word) begin
          #(10000 + invalid_at - valid_at - 1);
          driving = 1'b0;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Commands at each rising edge of the SDRAM clock pin
  // ------------------------------------------------------------------
  localparam [2:0] NOP = 3'b111, ACTIVATE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                   REFRESH = 3'b001, MODE = 3'b000;

  integer    write_left = 0;
  reg [23:0] burst_address = 0;
  longint    read_cycle = -100;
  longint    burst_busy_until = -1;
  reg [31:0] read_words [$];

  function automatic [23:0] location(input [1:0] bank, input [12:0] row, input [8:0] column);
    location = {row, bank, column};
  endfunction

  task automatic store_word(input [31:0] value, input [3:0] mask);
    if (mask != 4'b0000)
      model_error($sformatf("write word masked by DQM %b", mask));
    if ((^value) === 1'bx)
      model_error("unknown write data");
    if (burst_address >= (1 << STORE_BITS))
      model_error($sformatf("write to %h, outside the modelled store", burst_address));
    else begin
      memory[burst_address] = value;
      written_in[burst_address] = power_up;
    end
    burst_address[1:0] = burst_address[1:0] + 2'd1;
  endtask

  always @(posedge clk) begin : command
    reg [2:0]  code;
    reg [1:0]  bank;
    reg [12:0] address;
    reg [3:0]  mask;
    reg [31:0] value;
    reg        selected;
    longint    now;
    integer    index;
    now = $time;
    cycle = cycle + 1;
    code = {ras_n, cas_n, we_n};
    bank = ba;
    address = a;
    mask = dqm;
    value = dq;
    selected = cke === 1'b1 && cs_n === 1'b0 && code != NOP;

    // Judge pin timing once the clock runs. A reset of the hub's SDRAM domain clears the
    // output registers at any moment, so an edge that finds CKE low is not judged.
    if (control_moved && cycle > 4 && cke === 1'b1)
      judge("command", control_first, control_last);
    if (data_moved && (write_left > 0 || (selected && code == WRITE)))
      judge("write data", data_first, data_last);
    control_moved = 1'b0;
    data_moved = 1'b0;
    last_edge_ps = now;

    if ((^{cke, cs_n}) === 1'bx || (cs_n === 1'b0 && (^{code, bank, address, mask}) === 1'bx))
      model_error("unknown level on a command pin");

    // power and restart
    if (cke === 1'b1 && cke_before !== 1'b1) begin
      init_state = POWERED;
      powered_ps = now;
    end
    if (cke !== 1'b1 && cke_before === 1'b1) begin
      restarts = restarts + 1;
      $display("NOTE %0t sdram: CKE low, the part starts again and its contents are lost", $time);
      restart_part();
      write_left = 0;
    end
    cke_before = cke;

    // write words after the first
    if (write_left > 0) begin
      store_word(value, mask);
      write_left = write_left - 1;
      if (write_left == 0)
        last_write_data_ps = now;
    end

    // read words must not be masked (DQM acts two cycles ahead)
    if (cycle >= read_cycle + cas_latency - 2 && cycle <= read_cycle + cas_latency + 1 && mask != 4'b0000)
      model_error($sformatf("read word masked by DQM %b", mask));

    // refresh interval and row open time
    if (init_state == READY && last_refresh_ps >= 0 && now - last_refresh_ps > T_REFI_PS) begin
      model_error($sformatf("no refresh for %0d ns", (now - last_refresh_ps) / 1000));
      last_refresh_ps = now;
    end
    for (index = 0; index < 4; index = index + 1)
      if (bank_open[index] && now - activate_ps[index] > T_RAS_MAX_PS) begin
        model_error($sformatf("bank %0d open for more than tRAS maximum", index));
        activate_ps[index] = now;
      end

    if (selected) begin
      // rules for every command
      if (init_state == NONE)
        model_error("command before CKE is raised");
      if (cycle <= burst_busy_until)
        model_error($sformatf("command %b cuts a burst short", code));
      if (cycle < mode_cycle + T_MRD_CYCLES)
        model_error("command inside tMRD");
      if (now < refresh_ps + T_RFC_PS)
        model_error("command inside tRFC");

      case (code)
        ACTIVATE: begin
          activates = activates + 1;
          if (init_state != READY)
            model_error("ACTIVATE before the mode register is loaded");
          if (bank_open[bank])
            model_error($sformatf("ACTIVATE of bank %0d, which is open", bank));
          if (now < precharge_ps[bank] + T_RP_PS)
            model_error($sformatf("ACTIVATE of bank %0d inside tRP", bank));
          if (now < activate_ps[bank] + T_RC_PS)
            model_error($sformatf("ACTIVATE of bank %0d inside tRC", bank));
          bank_open[bank] = 1'b1;
          bank_row[bank] = address;
          activate_ps[bank] = now;
        end

        READ, WRITE: begin
          if (!bank_open[bank])
            model_error($sformatf("%0s to bank %0d, which is closed", code == READ ? "READ" : "WRITE", bank));
          else if (now < activate_ps[bank] + T_RCD_PS)
            model_error($sformatf("%0s inside tRCD", code == READ ? "READ" : "WRITE"));
          if (address[10])
            model_error("auto precharge is not modelled");
          burst_address = location(bank, bank_row[bank], address[8:0]);
          burst_busy_until = cycle + 3;
          if (code == READ) begin
            reads = reads + 1;
            read_cycle = cycle;
            for (index = 0; index < 4; index = index + 1) begin
              if (!stored(burst_address)) begin
                model_error($sformatf("read of bank %0d row %0d column %0d, never written", bank,
                                      bank_row[bank], burst_address[8:0]));
                read_words.push_back(32'd0);
              end else
                read_words.push_back(memory[burst_address]);
              burst_address[1:0] = burst_address[1:0] + 2'd1;
            end
          end else begin
            writes = writes + 1;
            if (cycle < read_cycle + cas_latency + 4)
              model_error("WRITE while read data is on the bus");
            store_word(value, mask);
            write_left = 3;
          end
        end

        PRECHARGE: begin
          if (init_state == POWERED) begin
            if (now - powered_ps < POWER_UP_PS)
              model_error($sformatf("first PRECHARGE %0d us after CKE, inside the power-up wait",
                                    (now - powered_ps) / 1000000));
            init_state = PRECHARGED;
          end
          if (now < last_write_data_ps + T_WR_PS)
            model_error("PRECHARGE inside tWR");
          for (index = 0; index < 4; index = index + 1)
            if ((address[10] || index == bank) && bank_open[index]) begin
              if (now < activate_ps[index] + T_RAS_PS)
                model_error($sformatf("PRECHARGE of bank %0d inside tRAS", index));
              bank_open[index] = 1'b0;
              precharge_ps[index] = now;
            end
        end

        REFRESH: begin
          refreshes = refreshes + 1;
          if (init_state == POWERED || init_state == NONE)
            model_error("REFRESH before the first PRECHARGE");
          for (index = 0; index < 4; index = index + 1) begin
            if (bank_open[index])
              model_error($sformatf("REFRESH with bank %0d open", index));
            if (now < precharge_ps[index] + T_RP_PS)
              model_error("REFRESH inside tRP");
          end
          if (init_state == PRECHARGED)
            init_refreshes = init_refreshes + 1;
          if (last_refresh_ps >= 0 && now - last_refresh_ps > longest_refresh_ps)
            longest_refresh_ps = now - last_refresh_ps;
          refresh_ps = now;
          last_refresh_ps = now;
        end

        MODE: begin
          if (init_state != PRECHARGED || init_refreshes < 2)
            model_error("mode register loaded before the precharge and two refreshes");
          for (index = 0; index < 4; index = index + 1)
            if (bank_open[index] || now < precharge_ps[index] + T_RP_PS)
              model_error("mode register loaded with a bank not idle");
          if (bank != 2'd0 || address[12:7] != 6'd0 || address[3] != 1'b0 || address[2:0] != 3'b010)
            model_error($sformatf("mode register %b %b is not a burst of four, sequential, write bursts as programmed",
                                  bank, address));
          if (address[6:4] != 3'd2 && address[6:4] != 3'd3)
            model_error($sformatf("CAS latency %0d", address[6:4]));
          else
            cas_latency = address[6:4];
          mode_cycle = cycle;
          init_state = READY;
          $display("NOTE %0t sdram: mode register loaded, CAS latency %0d, %0d us after CKE", $time, cas_latency,
                   (now - powered_ps) / 1000000);
        end

        default: model_error($sformatf("command %b is not used by the controller", code));
      endcase
    end

    // Put word i on the bus after edge READ + CAS latency - 1 + i.
    if (read_words.size() > 0 && cycle >= read_cycle + cas_latency - 1 + (4 - read_words.size())) begin
      value = read_words.pop_front();
      present_word(value, read_words.size() == 0);
    end
  end

  // The refresh must go on until the end of the run.
  final begin
    if (init_state == READY && last_refresh_ps >= 0 && $time - last_refresh_ps > T_REFI_PS)
      $display("ERROR sdram: no refresh in the last %0d ns", ($time - last_refresh_ps) / 1000);
    $display("STATS sdram activates=%0d writes=%0d reads=%0d refreshes=%0d restarts=%0d longest_refresh_ns=%0d worst_setup_ps=%0d worst_hold_ps=%0d errors=%0d",
             activates, writes, reads, refreshes, restarts, longest_refresh_ps / 1000, worst_setup_ps, worst_hold_ps,
             errors);
  end

endmodule
