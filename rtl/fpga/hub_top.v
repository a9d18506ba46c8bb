// Readout hub top level

module hub_top #(
    // PHY reset hold in gbe_tx_clk cycles, 10 ms at 125 MHz
    parameter integer PHY_RESET_CYCLES = 1250000
) (
    // reference and reset
    input  wire        ref_clk_p,
    input  wire        reset_n,

    // lanes
    input  wire [12:0] lane_rx_p,
    output wire [12:0] lane_tx_p,

    // Ethernet PHY
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,

    // FT232H FIFO
    input  wire        ft_clkout,
    inout  wire [7:0]  ft_data,
    input  wire        ft_rxf_n,
    input  wire        ft_txe_n,
    output wire        ft_rd_n,
    output wire        ft_wr_n,
    output wire        ft_oe_n,
    output wire        ft_siwu_n
);

    // lane PLLs, 125 MHz in, 250 MHz edge clock, 125 MHz and 125 MHz at 90 degrees
    wire [1:0] lane_fast_clk;
    wire [1:0] lane_word_clk;
    wire [1:0] lane_quadrature_clk;
    wire [1:0] lane_pll_locked;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : lane_plls
            // CLKOS2 runs one VCO cycle (2 ns) behind CLKOS, which is 90 degrees.
            EHXPLLL #(
                .CLKI_DIV      (1),
                .CLKFB_DIV     (2),
                .FEEDBK_PATH   ("CLKOP"),
                .CLKOP_ENABLE  ("ENABLED"),
                .CLKOP_DIV     (2),
                .CLKOP_CPHASE  (1),
                .CLKOP_FPHASE  (0),
                .CLKOS_ENABLE  ("ENABLED"),
                .CLKOS_DIV     (4),
                .CLKOS_CPHASE  (3),
                .CLKOS_FPHASE  (0),
                .CLKOS2_ENABLE (side == 0 ? "ENABLED" : "DISABLED"),
                .CLKOS2_DIV    (4),
                .CLKOS2_CPHASE (4),
                .CLKOS2_FPHASE (0)
            ) pll (
                .CLKI         (ref_clk_p),
                .CLKFB        (lane_fast_clk[side]),
                .PHASESEL1    (1'b0),
                .PHASESEL0    (1'b0),
                .PHASEDIR     (1'b0),
                .PHASESTEP    (1'b0),
                .PHASELOADREG (1'b0),
                .STDBY        (1'b0),
                .PLLWAKESYNC  (1'b0),
                .RST          (1'b0),
                .ENCLKOP      (1'b1),
                .ENCLKOS      (1'b1),
                .ENCLKOS2     (1'b1),
                .ENCLKOS3     (1'b0),
                .CLKOP        (lane_fast_clk[side]),
                .CLKOS        (lane_word_clk[side]),
                .CLKOS2       (lane_quadrature_clk[side]),
                .CLKOS3       (),
                .LOCK         (lane_pll_locked[side]),
                .INTLOCK      (),
                .REFCLK       (),
                .CLKINTFB     ()
            );
        end
    endgenerate

    // Ethernet transmit clocks from the left PLL
    wire gbe_tx_clk = lane_word_clk[0];
    wire gbe_tx_clk_90 = lane_quadrature_clk[0];

    // edge clocks and lane clocks
    wire [1:0] lane_eclk;
    wire [1:0] lane_clk;
    wire [1:0] gearing_ready;

    generate
        for (side = 0; side < 2; side = side + 1) begin : edge_clocks
            // Start the edge clock and its divider in order after lock: stop
            // the edge clock, release the divider, then restart the edge clock,
            // so the divider and every gearing cell start on the same edge.
            // The sequence runs on the PLL's 125 MHz output, which does not
            // pass through either cell.
            wire      locked;
            reg [4:0] start_count;
            reg       eclk_stop;
            reg       divider_reset;
            reg       ready;

            lib_reset_sync lock_sync (
                .clk       (lane_word_clk[side]),
                .rst_in_n  (lane_pll_locked[side] & reset_n),
                .rst_out_n (locked)
            );

            always @(posedge lane_word_clk[side] or negedge locked) begin
                if (!locked) begin
                    start_count   <= 5'd0;
                    eclk_stop     <= 1'b0;
                    divider_reset <= 1'b1;
                    ready         <= 1'b0;
                end else if (!ready) begin
                    start_count   <= start_count + 1'b1;
                    eclk_stop     <= (start_count >= 5'd8) && (start_count < 5'd24);
                    divider_reset <= (start_count < 5'd16);
                    ready         <= (start_count == 5'd31);
                end
            end

            assign gearing_ready[side] = ready;

            ECLKSYNCB sync (
                .ECLKI (lane_fast_clk[side]),
                .STOP  (eclk_stop),
                .ECLKO (lane_eclk[side])
            );

            CLKDIVF #(
                .DIV ("2.0")
            ) divider (
                .CLKI    (lane_eclk[side]),
                .RST     (divider_reset),
                .ALIGNWD (1'b0),
                .CDIVX   (lane_clk[side])
            );
        end
    endgenerate

    // core PLL, VCO 600 MHz: 100 MHz SDRAM, 60 MHz core, shifted SDRAM pin clock
    wire sdram_clk_internal;
    wire core_clk;
    wire sdram_clk_shifted;
    wire core_pll_locked;

    // CLKOS2 runs three VCO cycles (5 ns, 180 degrees) behind CLKOP, the
    // step that the SDRAM timing budget picks. Redo the budget before moving it.
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (4),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (6),
        .CLKOP_CPHASE  (5),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (10),
        .CLKOS_CPHASE  (9),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (6),
        .CLKOS2_CPHASE (8),
        .CLKOS2_FPHASE (0)
    ) core_pll (
        .CLKI         (ref_clk_p),
        .CLKFB        (sdram_clk_internal),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b0),
        .CLKOP        (sdram_clk_internal),
        .CLKOS        (core_clk),
        .CLKOS2       (sdram_clk_shifted),
        .CLKOS3       (),
        .LOCK         (core_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    wire gbe_rx_clk = rgmii_rxc;
    wire host_clk = ft_clkout;

    // Reset every domain from the pin, its PLL lock and its register request.
    wire [6:0] soft_reset;
    wire [1:0] lane_rst_n;
    wire       core_rst_n;
    wire       core_hard_rst_n;
    wire       gbe_tx_rst_n;
    wire       gbe_rx_rst_n;
    wire       sdram_rst_n;
    wire       host_rst_n;
    wire       host_hard_rst_n;

    lib_reset_sync lane_left_reset (
        .clk       (lane_clk[0]),
        .rst_in_n  (reset_n & gearing_ready[0] & ~soft_reset[0]),
        .rst_out_n (lane_rst_n[0])
    );

    lib_reset_sync lane_right_reset (
        .clk       (lane_clk[1]),
        .rst_in_n  (reset_n & gearing_ready[1] & ~soft_reset[1]),
        .rst_out_n (lane_rst_n[1])
    );

    lib_reset_sync core_reset (
        .clk       (core_clk),
        .rst_in_n  (reset_n & core_pll_locked & ~soft_reset[2]),
        .rst_out_n (core_rst_n)
    );

    lib_reset_sync core_hard_reset (
        .clk       (core_clk),
        .rst_in_n  (reset_n & core_pll_locked),
        .rst_out_n (core_hard_rst_n)
    );

    lib_reset_sync gbe_tx_reset (
        .clk       (gbe_tx_clk),
        .rst_in_n  (reset_n & lane_pll_locked[0] & ~soft_reset[3]),
        .rst_out_n (gbe_tx_rst_n)
    );

    lib_reset_sync gbe_rx_reset (
        .clk       (gbe_rx_clk),
        .rst_in_n  (reset_n & ~soft_reset[4]),
        .rst_out_n (gbe_rx_rst_n)
    );

    lib_reset_sync sdram_reset (
        .clk       (sdram_clk_internal),
        .rst_in_n  (reset_n & core_pll_locked & ~soft_reset[5]),
        .rst_out_n (sdram_rst_n)
    );

    // The host clock comes from the FT232H, so no PLL lock takes part.
    lib_reset_sync host_reset (
        .clk       (host_clk),
        .rst_in_n  (reset_n & ~soft_reset[6]),
        .rst_out_n (host_rst_n)
    );

    lib_reset_sync host_hard_reset (
        .clk       (host_clk),
        .rst_in_n  (reset_n),
        .rst_out_n (host_hard_rst_n)
    );

    // lanes
    wire [51:0] lane_rx_bits;
    wire [51:0] lane_tx_bits;
    wire [12:0] lane_delay_step;
    wire [12:0] lane_delay_up;
    wire [12:0] lane_delay_reset;
    wire [12:0] lane_delay_limit;

    genvar port;
    generate
        for (port = 0; port < 13; port = port + 1) begin : lanes
            localparam SIDE = (port < 7) ? 0 : 1;
            wire delayed;

            // Step the input delay. DELAYF adds delay while DIRECTION is low.
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (lane_rx_p[port]),
                .LOADN     (~lane_delay_reset[port]),
                .MOVE      (lane_delay_step[port]),
                .DIRECTION (~lane_delay_up[port]),
                .Z         (delayed),
                .CFLAG     (lane_delay_limit[port])
            );

            // deserialize, Q0 first on the wire
            IDDRX2F deserializer (
                .D       (delayed),
                .SCLK    (lane_clk[SIDE]),
                .ECLK    (lane_eclk[SIDE]),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .Q0      (lane_rx_bits[4*port]),
                .Q1      (lane_rx_bits[4*port + 1]),
                .Q2      (lane_rx_bits[4*port + 2]),
                .Q3      (lane_rx_bits[4*port + 3])
            );

            // serialize, D0 first on the wire
            ODDRX2F serializer (
                .SCLK (lane_clk[SIDE]),
                .ECLK (lane_eclk[SIDE]),
                .RST  (1'b0),
                .D0   (lane_tx_bits[4*port]),
                .D1   (lane_tx_bits[4*port + 1]),
                .D2   (lane_tx_bits[4*port + 2]),
                .D3   (lane_tx_bits[4*port + 3]),
                .Q    (lane_tx_p[port])
            );
        end
    endgenerate

    // RGMII transmit, both edges, and TXC from the 90 degree clock
    wire [3:0] rgmii_txd_rise;
    wire [3:0] rgmii_txd_fall;
    wire       rgmii_tx_ctl_rise;
    wire       rgmii_tx_ctl_fall;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rgmii_transmit
            ODDRX1F data (
                .SCLK (gbe_tx_clk),
                .RST  (1'b0),
                .D0   (rgmii_txd_rise[bit_index]),
                .D1   (rgmii_txd_fall[bit_index]),
                .Q    (rgmii_txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F rgmii_control_out (
        .SCLK (gbe_tx_clk),
        .RST  (1'b0),
        .D0   (rgmii_tx_ctl_rise),
        .D1   (rgmii_tx_ctl_fall),
        .Q    (rgmii_tx_ctl)
    );

    ODDRX1F rgmii_clock_out (
        .SCLK (gbe_tx_clk_90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    // RGMII receive, Q0 from the rising edge. RXC reaches the IDDRX1F cells
    // over the global clock network, so each input passes the centred-mode
    // delay that the receive budget in the gigabit chapter sets against it.
    wire [3:0] rgmii_rxd_rise;
    wire [3:0] rgmii_rxd_fall;
    wire       rgmii_rx_ctl_rise;
    wire       rgmii_rx_ctl_fall;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rgmii_receive
            wire delayed;

            DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(rgmii_rxd[bit_index]), .Z(delayed));
            IDDRX1F data (
                .D    (delayed),
                .SCLK (gbe_rx_clk),
                .RST  (1'b0),
                .Q0   (rgmii_rxd_rise[bit_index]),
                .Q1   (rgmii_rxd_fall[bit_index])
            );
        end
    endgenerate

    wire rgmii_rx_ctl_delayed;

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) rgmii_control_delay (.A(rgmii_rx_ctl), .Z(rgmii_rx_ctl_delayed));
    IDDRX1F rgmii_control_in (
        .D    (rgmii_rx_ctl_delayed),
        .SCLK (gbe_rx_clk),
        .RST  (1'b0),
        .Q0   (rgmii_rx_ctl_rise),
        .Q1   (rgmii_rx_ctl_fall)
    );

    // core
    wire         host_request_valid;
    wire         host_request_ready;
    wire [67:0]  host_request_data;
    wire         host_reply_valid;
    wire         host_reply_ready;
    wire [67:0]  host_reply_data;
    wire         sdram_cke_next;
    wire         sdram_cs_n_next;
    wire         sdram_ras_n_next;
    wire         sdram_cas_n_next;
    wire         sdram_we_n_next;
    wire [1:0]   sdram_ba_next;
    wire [12:0]  sdram_a_next;
    wire [3:0]   sdram_dqm_next;
    wire [31:0]  sdram_dq_next;
    wire         sdram_dq_enable;
    wire [31:0]  sdram_dq_sample;

    hub_core core (
        .lane_clk           (lane_clk),
        .lane_rst_n         (lane_rst_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .core_hard_rst_n    (core_hard_rst_n),
        .gbe_tx_clk         (gbe_tx_clk),
        .gbe_tx_rst_n       (gbe_tx_rst_n),
        .gbe_rx_clk         (gbe_rx_clk),
        .gbe_rx_rst_n       (gbe_rx_rst_n),
        .sdram_clk          (sdram_clk_internal),
        .sdram_rst_n        (sdram_rst_n),
        .lane_rx_bits       (lane_rx_bits),
        .lane_tx_bits       (lane_tx_bits),
        .lane_delay_step    (lane_delay_step),
        .lane_delay_up      (lane_delay_up),
        .lane_delay_reset   (lane_delay_reset),
        .lane_delay_limit   (lane_delay_limit),
        .rgmii_txd_rise     (rgmii_txd_rise),
        .rgmii_txd_fall     (rgmii_txd_fall),
        .rgmii_tx_ctl_rise  (rgmii_tx_ctl_rise),
        .rgmii_tx_ctl_fall  (rgmii_tx_ctl_fall),
        .rgmii_rxd_rise     (rgmii_rxd_rise),
        .rgmii_rxd_fall     (rgmii_rxd_fall),
        .rgmii_rx_ctl_rise  (rgmii_rx_ctl_rise),
        .rgmii_rx_ctl_fall  (rgmii_rx_ctl_fall),
        .host_request_valid (host_request_valid),
        .host_request_ready (host_request_ready),
        .host_request_data  (host_request_data),
        .host_reply_valid   (host_reply_valid),
        .host_reply_ready   (host_reply_ready),
        .host_reply_data    (host_reply_data),
        .sdram_cke          (sdram_cke_next),
        .sdram_cs_n         (sdram_cs_n_next),
        .sdram_ras_n        (sdram_ras_n_next),
        .sdram_cas_n        (sdram_cas_n_next),
        .sdram_we_n         (sdram_we_n_next),
        .sdram_ba           (sdram_ba_next),
        .sdram_a            (sdram_a_next),
        .sdram_dqm          (sdram_dqm_next),
        .sdram_dq_out       (sdram_dq_next),
        .sdram_dq_enable    (sdram_dq_enable),
        .sdram_dq_in        (sdram_dq_sample),
        .soft_reset         (soft_reset)
    );

    // SDRAM outputs, each in an I/O register with the controller's reset level
    wire        sdram_pin_reset = ~sdram_rst_n;
    wire [23:0] sdram_next_pins = {sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next,
                                   sdram_we_n_next, sdram_ba_next, sdram_a_next, sdram_dqm_next};
    wire [23:0] sdram_pins;
    localparam [23:0] SDRAM_RESET_LEVEL = {1'b0, 1'b1, 3'b111, 2'b00, 13'd0, 4'b1111};

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = sdram_pins;

    generate
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : sdram_output
            if (SDRAM_RESET_LEVEL[bit_index]) begin : high
                OFS1P3BX level (.PD(sdram_pin_reset), .D(sdram_next_pins[bit_index]), .SP(1'b1),
                                .SCLK(sdram_clk_internal), .Q(sdram_pins[bit_index]));
            end else begin : low
                OFS1P3DX level (.CD(sdram_pin_reset), .D(sdram_next_pins[bit_index]), .SP(1'b1),
                                .SCLK(sdram_clk_internal), .Q(sdram_pins[bit_index]));
            end
        end
    endgenerate

    // SDRAM data, registered each way with a registered output enable. The
    // input passes the zero-hold delay, as the interface budget assumes.
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : sdram_data
            wire driven;
            wire released;
            wire received;
            wire delayed;

            OFS1P3DX out (.CD(sdram_pin_reset), .D(sdram_dq_next[bit_index]), .SP(1'b1),
                          .SCLK(sdram_clk_internal), .Q(driven));
            OFS1P3BX enable (.PD(sdram_pin_reset), .D(~sdram_dq_enable), .SP(1'b1),
                             .SCLK(sdram_clk_internal), .Q(released));

            // Instantiate the buffer, so the tristate register drives its T pin.
            BB buffer (.I(driven), .T(released), .O(received), .B(sdram_dq[bit_index]));

            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(received), .Z(delayed));
            IFS1P3DX in (.CD(sdram_pin_reset), .D(delayed), .SP(1'b1), .SCLK(sdram_clk_internal),
                         .Q(sdram_dq_sample[bit_index]));
        end
    endgenerate

    ODDRX1F sdram_clock_out (
        .SCLK (sdram_clk_shifted),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    // host bridge, with one I/O register each way
    wire [7:0] ft_data_sample;
    wire [7:0] ft_data_out;
    wire       ft_data_out_enable;
    wire       ft_rxf_sample_n;
    wire       ft_txe_sample_n;
    wire [3:0] ft_strobes;

    host_bridge #(
        .PIN_STAGES (2)
    ) host (
        .host_clk           (host_clk),
        .host_rst_n         (host_rst_n),
        .host_hard_rst_n    (host_hard_rst_n),
        .ft_data_in         (ft_data_sample),
        .ft_data_out        (ft_data_out),
        .ft_data_out_enable (ft_data_out_enable),
        .ft_rxf_n           (ft_rxf_sample_n),
        .ft_txe_n           (ft_txe_sample_n),
        .ft_rd_n            (ft_strobes[3]),
        .ft_wr_n            (ft_strobes[2]),
        .ft_oe_n            (ft_strobes[1]),
        .ft_siwu_n          (ft_strobes[0]),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .host_request_valid (host_request_valid),
        .host_request_ready (host_request_ready),
        .host_request_data  (host_request_data),
        .host_reply_valid   (host_reply_valid),
        .host_reply_ready   (host_reply_ready),
        .host_reply_data    (host_reply_data)
    );

    // Preset the strobes from the host reset, so they are high from
    // configuration and throughout a reset even while CLKOUT is stopped.
    wire       host_pin_reset = ~host_rst_n;
    wire [3:0] ft_strobe_pins;

    assign {ft_rd_n, ft_wr_n, ft_oe_n, ft_siwu_n} = ft_strobe_pins;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : host_strobe
            OFS1P3BX level (.PD(host_pin_reset), .D(ft_strobes[bit_index]), .SP(1'b1), .SCLK(host_clk),
                            .Q(ft_strobe_pins[bit_index]));
        end
    endgenerate

    // FT232H flags through the zero-hold delay, not ready in reset
    wire ft_rxf_delayed;
    wire ft_txe_delayed;

    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) ft_rxf_delay (.A(ft_rxf_n), .Z(ft_rxf_delayed));
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) ft_txe_delay (.A(ft_txe_n), .Z(ft_txe_delayed));
    IFS1P3BX ft_rxf_in (.PD(host_pin_reset), .D(ft_rxf_delayed), .SP(1'b1), .SCLK(host_clk), .Q(ft_rxf_sample_n));
    IFS1P3BX ft_txe_in (.PD(host_pin_reset), .D(ft_txe_delayed), .SP(1'b1), .SCLK(host_clk), .Q(ft_txe_sample_n));

    // FT232H data, registered each way with a registered output enable
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : host_data
            wire driven;
            wire released;
            wire received;
            wire delayed;

            OFS1P3DX out (.CD(host_pin_reset), .D(ft_data_out[bit_index]), .SP(1'b1), .SCLK(host_clk), .Q(driven));
            OFS1P3BX enable (.PD(host_pin_reset), .D(~ft_data_out_enable), .SP(1'b1), .SCLK(host_clk), .Q(released));
            BB buffer (.I(driven), .T(released), .O(received), .B(ft_data[bit_index]));

            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(received), .Z(delayed));
            IFS1P3DX in (.CD(host_pin_reset), .D(delayed), .SP(1'b1), .SCLK(host_clk), .Q(ft_data_sample[bit_index]));
        end
    endgenerate

    // Keep MDC low and MDIO released
    assign mdio = 1'bz;

    OFS1P3DX management_clock_out (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(gbe_tx_clk), .Q(mdc));

    // Hold the PHY in reset for PHY_RESET_CYCLES after the reset pin and the
    // left lane PLL lock. No soft reset reaches this count, so a reset of the
    // Ethernet transmit domain alone leaves the PHY running.
    localparam integer                PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES);
    localparam [31:0]                 PHY_COUNT_LAST = PHY_RESET_CYCLES - 1;
    wire                              phy_hold_rst_n;
    reg        [PHY_COUNT_BITS-1:0]   phy_reset_count;
    reg                               phy_reset_done;

    lib_reset_sync phy_reset (
        .clk       (gbe_tx_clk),
        .rst_in_n  (reset_n & lane_pll_locked[0]),
        .rst_out_n (phy_hold_rst_n)
    );

    always @(posedge gbe_tx_clk or negedge phy_hold_rst_n) begin
        if (!phy_hold_rst_n) begin
            phy_reset_count <= 0;
            phy_reset_done  <= 1'b0;
        end else if (!phy_reset_done) begin
            phy_reset_count <= phy_reset_count + 1'b1;
            phy_reset_done  <= (phy_reset_count == PHY_COUNT_LAST[PHY_COUNT_BITS-1:0]);
        end
    end

    OFS1P3DX phy_reset_out (.CD(~phy_hold_rst_n), .D(phy_reset_done), .SP(1'b1), .SCLK(gbe_tx_clk),
                            .Q(phy_reset_n));

endmodule
