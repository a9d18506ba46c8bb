// hub_top start-up at the pins

`timescale 1ps / 1ps

module tb_hub_top_start;

    reg ref_clk = 1'b0;
    reg reset_n = 1'b0;
    reg rgmii_rxc = 1'b0;

    always #4000 ref_clk = ~ref_clk;
    always #4000 rgmii_rxc = ~rgmii_rxc;

    wire [12:0] lane_tx;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire [7:0]  ft_data;
    wire        ft_rd_n;
    wire        ft_wr_n;
    wire        ft_oe_n;
    wire        ft_siwu_n;

    // PHY reset hold, shortened from the 10 ms of the build
    localparam integer PHY_HOLD = 200;

    hub_top #(
        .PHY_RESET_CYCLES (PHY_HOLD)
    ) dut (
        .ref_clk_p    (ref_clk),
        .reset_n      (reset_n),
        .lane_rx_p    (13'd0),
        .lane_tx_p    (lane_tx),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (4'd0),
        .rgmii_rx_ctl (1'b0),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .ft_clkout    (1'b0),
        .ft_data      (ft_data),
        .ft_rxf_n     (1'b1),
        .ft_txe_n     (1'b1),
        .ft_rd_n      (ft_rd_n),
        .ft_wr_n      (ft_wr_n),
        .ft_oe_n      (ft_oe_n),
        .ft_siwu_n    (ft_siwu_n)
    );

    integer errors = 0;

    // Note the start of the PHY reset hold, the later of the reset pin and
    // the left lane PLL lock, and the release of the PHY reset.
    realtime hold_start = 0.0;
    realtime phy_release = 0.0;

    always @(posedge dut.lane_pll_locked[0] or posedge reset_n) hold_start = $realtime;

    // count PHY reset pulses and transmit domain resets while watched
    reg     phy_watch = 1'b0;
    reg     gbe_tx_reset_seen = 1'b0;
    reg     phy_reset_last = 1'b0;
    integer phy_reset_pulses = 0;

    // Sample every nanosecond rather than wait on edges of the pins.
    always #1000 begin
        if (phy_release == 0.0 && phy_reset_n === 1'b1)
            phy_release = $realtime;
        if (phy_watch && phy_reset_last === 1'b1 && phy_reset_n !== 1'b1)
            phy_reset_pulses = phy_reset_pulses + 1;
        if (phy_watch && dut.gbe_tx_rst_n !== 1'b1)
            gbe_tx_reset_seen = 1'b1;
        phy_reset_last = phy_reset_n;
    end

    // Check the idle pins at every nanosecond from time zero.
    always #1000 begin
        if ({ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n} !== 4'b1111) begin
            errors = errors + 1;
            $display("%0t ERROR FT232H strobes %b", $time, {ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n});
        end
        // Check the SDRAM pins only while its domain is in reset, because the
        // controller raises CKE and issues NOPs once the reset ends.
        if ((dut.sdram_rst_n !== 1'b1 && (sdram_cke !== 1'b0 ||
             {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} !== 4'b1111 ||
             sdram_dqm !== 4'b1111 || sdram_dq !== 32'bz)) || ft_data !== 8'bz || mdc !== 1'b0) begin
            errors = errors + 1;
            $display("%0t ERROR idle level: cke %b, command %b, dqm %b, mdc %b", $time, sdram_cke,
                     {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, sdram_dqm, mdc);
        end
    end

    // measure a clock's period over ten cycles
    task measure;
        input [8*16-1:0] name;
        input integer which;
        input integer expected;
        realtime start;
        begin
            case (which)
                0: begin @(posedge dut.lane_clk[0]); start = $realtime; repeat (10) @(posedge dut.lane_clk[0]); end
                1: begin @(posedge dut.lane_clk[1]); start = $realtime; repeat (10) @(posedge dut.lane_clk[1]); end
                2: begin @(posedge dut.core_clk); start = $realtime; repeat (10) @(posedge dut.core_clk); end
                3: begin @(posedge sdram_clk); start = $realtime; repeat (10) @(posedge sdram_clk); end
                default: begin @(posedge rgmii_txc); start = $realtime; repeat (10) @(posedge rgmii_txc); end
            endcase
            $display("%0s: period %0.1f ps", name, ($realtime - start) / 10.0);
            if (($realtime - start) / 10.0 < expected - 2 || ($realtime - start) / 10.0 > expected + 2) begin
                errors = errors + 1;
                $display("ERROR %0s period, expected %0d ps", name, expected);
            end
        end
    endtask

    initial begin
        $display("tb_hub_top_start: PLL lock, gearing start, reset release and idle pins");
        #200000;
        reset_n = 1'b1;

        // wait for every domain to leave reset
        fork
            begin
                wait (dut.lane_rst_n === 2'b11 && dut.core_rst_n === 1'b1 && dut.gbe_tx_rst_n === 1'b1 &&
                      dut.gbe_rx_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1);
                $display("%0t every domain out of reset", $time);
            end
            begin
                #20000000;
                errors = errors + 1;
                $display("%0t ERROR resets still asserted: lane %b, core %b, gbe %b%b, sdram %b", $time,
                         dut.lane_rst_n, dut.core_rst_n, dut.gbe_tx_rst_n, dut.gbe_rx_rst_n, dut.sdram_rst_n);
            end
        join_any
        disable fork;

        measure("lane_clk[0]", 0, 8000);
        measure("lane_clk[1]", 1, 8000);
        measure("core_clk", 2, 16667);
        measure("sdram_clk", 3, 10000);
        measure("rgmii_txc", 4, 8000);

        // check the PHY reset hold
        fork
            wait (phy_reset_n === 1'b1);
            #((PHY_HOLD + 100) * 8000);
        join_any
        disable fork;
        #1000;
        if (phy_reset_n !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR PHY reset not released");
        end else begin
            $display("PHY reset held %0.1f ns", (phy_release - hold_start) / 1000.0);
            if (phy_release - hold_start < PHY_HOLD * 8000.0) begin
                errors = errors + 1;
                $display("ERROR PHY reset hold shorter than %0d gbe_tx_clk cycles", PHY_HOLD);
            end
        end

        // reset the Ethernet transmit domain alone for 32 core cycles, as a
        // SOFT_RESET write of bit 3 does, and watch the PHY reset
        $display("%0t soft reset of the Ethernet transmit domain", $time);
        phy_watch = 1'b1;
        @(posedge dut.core_clk);
        force dut.soft_reset = 7'b0001000;
        repeat (32) @(posedge dut.core_clk);
        release dut.soft_reset;
        #2000000;
        phy_watch = 1'b0;
        if (!gbe_tx_reset_seen) begin
            errors = errors + 1;
            $display("ERROR the Ethernet transmit domain did not enter reset");
        end
        if (phy_reset_pulses != 0) begin
            errors = errors + 1;
            $display("ERROR PHY reset pulsed low %0d times by the domain reset", phy_reset_pulses);
        end else begin
            $display("%0t PHY reset stayed high through the domain reset", $time);
        end
        if (^lane_tx === 1'bx) begin
            errors = errors + 1;
            $display("ERROR lane outputs unknown: %b", lane_tx);
        end

        if (errors == 0) begin
            $display("PASS tb_hub_top_start");
            $finish;
        end else begin
            $display("FAIL tb_hub_top_start (%0d errors)", errors);
            $fatal(1);
        end
    end

endmodule
