// Clock generation, edge clocks and per-domain resets of the card.
module clocks (
    // PADS
    input  logic       ref_clk_in,
    input  logic       radio_rx_clk,
    input  logic       user_dn_clk,
    input  logic       rgmii_rxc,
    input  logic       osc_clk,
    input  logic       board_rst_n,

    // CLOCKS
    output logic       ref_clk,
    output logic       tx_eclk,
    output logic       tx_eclk90,
    output logic       lane_clk,
    output logic       core_clk,
    output logic       qr_clk,
    output logic       rx_eclk,
    output logic       rx_sclk,
    output logic       dn_eclk,
    output logic       dn_sclk,
    output logic       eth_rx_clk,
    output logic       sys_clk,
    output logic       pll_a_lock,
    output logic       pll_b_lock,

    // RESETS
    input  logic [6:0] domain_rst_req,   // sys_clk; ref, lane, core, qr, rx, dn, eth_rx
    output logic       ref_rst,
    output logic       lane_rst,
    output logic [13:0] lane_clear_tx,   // sys_clk, the lane reset request for the TX payload clears, one a lane
    output logic       lane_rst_ahead,   // lane_rst released two lane_clk edges early, for the TX lane outputs
    output logic [2:0]  lane_rst_unit,   // copies of lane_rst: TX link control, user up link, lane registers
    output logic       core_rst,
    output logic [4:0] core_rst_unit,   // copies of core_rst: detector, precoder, calibration, scale, correction
    output logic       qr_rst,
    output logic       lane_config_rst,  // host settings of lane, core and qr
    output logic       core_config_rst,
    output logic       qr_config_rst,
    output logic       rx_rst,
    output logic [14:0] rx_rst_front,    // copies of rx_rst for the RX lanes and their training
    output logic       dn_rst,
    output logic [2:0]  dn_rst_front,    // copies of dn_rst for the user down lanes and their training
    output logic       eth_rx_rst,
    output logic       sys_rst,
    output logic       tx_gear_rst,
    output logic       rx_gear_rst,
    output logic       dn_gear_rst
);

  // Unused primitive outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  assign ref_clk    = ref_clk_in;
  assign eth_rx_clk = rgmii_rxc;
  assign sys_clk    = osc_clk;

  // SYSTEM RESET
  logic board_rst;

  assign board_rst = !board_rst_n;

  reset_sync u_sys_rst (.clk(sys_clk), .arst(board_rst), .rst(sys_rst), .ahead());

  // PLL A
  // LRC PLL on its dedicated input. VCO 737.28 MHz. CLKOS is CLKOP delayed
  // by 6/8 of a VCO cycle (1.017 ns), a quarter of the 245.76 MHz period.
  logic pll_a_op, pll_a_os, pll_a_os2;

  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "245.76",
     FREQUENCY_PIN_CLKOS = "245.76", FREQUENCY_PIN_CLKOS2 = "92.16",
     ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .PLLRST_ENA      ("ENABLED"),
      .INTFB_WAKE      ("DISABLED"),
      .STDBY_ENABLE    ("DISABLED"),
      .DPHASE_SOURCE   ("DISABLED"),
      .OUTDIVIDER_MUXA ("DIVA"),
      .OUTDIVIDER_MUXB ("DIVB"),
      .OUTDIVIDER_MUXC ("DIVC"),
      .OUTDIVIDER_MUXD ("DIVD"),
      .CLKI_DIV        (1),
      .CLKFB_DIV       (8),
      .FEEDBK_PATH     ("CLKOP"),
      .CLKOP_ENABLE    ("ENABLED"),
      .CLKOP_DIV       (3),
      .CLKOP_CPHASE    (2),
      .CLKOP_FPHASE    (0),
      .CLKOS_ENABLE    ("ENABLED"),
      .CLKOS_DIV       (3),
      .CLKOS_CPHASE    (2),
      .CLKOS_FPHASE    (6),
      .CLKOS2_ENABLE   ("ENABLED"),
      .CLKOS2_DIV      (8),
      .CLKOS2_CPHASE   (7),
      .CLKOS2_FPHASE   (0),
      .CLKOS3_ENABLE   ("DISABLED"),
      .CLKOS3_DIV      (1)
  ) u_pll_a (
      .CLKI        (ref_clk_in),
      .CLKFB       (pll_a_op),
      .RST         (board_rst),
      .STDBY       (1'b0),
      .PHASESEL0   (1'b0),
      .PHASESEL1   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .PLLWAKESYNC (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (pll_a_op),
      .CLKOS       (pll_a_os),
      .CLKOS2      (pll_a_os2),
      .CLKOS3      (),
      .LOCK        (pll_a_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  assign core_clk = pll_a_os2;

  // PLL B
  // Fed from the global copy of ref_clk. VCO 768 MHz.
  logic pll_b_op;

  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "76.8",
     ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .PLLRST_ENA      ("ENABLED"),
      .INTFB_WAKE      ("DISABLED"),
      .STDBY_ENABLE    ("DISABLED"),
      .DPHASE_SOURCE   ("DISABLED"),
      .OUTDIVIDER_MUXA ("DIVA"),
      .OUTDIVIDER_MUXB ("DIVB"),
      .OUTDIVIDER_MUXC ("DIVC"),
      .OUTDIVIDER_MUXD ("DIVD"),
      .CLKI_DIV        (2),
      .CLKFB_DIV       (5),
      .FEEDBK_PATH     ("CLKOP"),
      .CLKOP_ENABLE    ("ENABLED"),
      .CLKOP_DIV       (10),
      .CLKOP_CPHASE    (9),
      .CLKOP_FPHASE    (0),
      .CLKOS_ENABLE    ("DISABLED"),
      .CLKOS2_ENABLE   ("DISABLED"),
      .CLKOS3_ENABLE   ("DISABLED")
  ) u_pll_b (
      .CLKI        (ref_clk),
      .CLKFB       (pll_b_op),
      .RST         (board_rst),
      .STDBY       (1'b0),
      .PHASESEL0   (1'b0),
      .PHASESEL1   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .PLLWAKESYNC (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (pll_b_op),
      .CLKOS       (),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (pll_b_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  assign qr_clk = pll_b_op;

  // LOCK ON SYS_CLK
  // A loss of lock sets these synchronizers asynchronously and holds them until sys_clk
  // runs again, so the domain resets and the TX start-up sequence act on it even while
  // sys_clk is stopped. PLL A's also resets the TX sequence, which stops tx_eclk and
  // lane_clk and clears the gearboxes without a sys_clk edge.
  logic pll_a_unlocked, pll_b_unlocked, pll_a_locked, pll_b_locked;

  reset_sync u_lock_a (.clk(sys_clk), .arst(!pll_a_lock), .rst(pll_a_unlocked), .ahead());
  reset_sync u_lock_b (.clk(sys_clk), .arst(!pll_b_lock), .rst(pll_b_unlocked), .ahead());

  assign pll_a_locked = !pll_a_unlocked;
  assign pll_b_locked = !pll_b_unlocked;

  // TX EDGE CLOCKS
  // The TX lanes span banks 2 and 3, so tx_eclk goes through the bridge. CLK1
  // stays open, because nextpnr routes a constant there as an edge clock and fails.
  logic tx_bridge, tx_stop, tx90_stop, tx_ready;

  ECLKBRIDGECS u_tx_bridge (
      .CLK0  (pll_a_op),
      .CLK1  (),
      .SEL   (1'b0),
      .ECSOUT(tx_bridge)
  );

  ECLKSYNCB u_tx_sync (.ECLKI(tx_bridge), .STOP(tx_stop), .ECLKO(tx_eclk));

  ECLKSYNCB u_tx90_sync (.ECLKI(pll_a_os), .STOP(tx90_stop), .ECLKO(tx_eclk90));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) u_tx_div (
      .CLKI   (tx_eclk),
      .RST    (tx_gear_rst),
      .ALIGNWD(1'b0),
      .CDIVX  (lane_clk)
  );

  gear_sync u_tx_gear (
      .clk      (sys_clk),
      .rst      (sys_rst || pll_a_unlocked),
      .hold     (!pll_a_locked || domain_rst_req[1]),
      .eclk_stop(tx_stop),
      .gear_rst (tx_gear_rst),
      .ready    (tx_ready)
  );

  assign tx90_stop = tx_stop;

  // RADIO RX EDGE CLOCK
  logic rx_stop, rx_ready;

  ECLKSYNCB u_rx_sync (.ECLKI(radio_rx_clk), .STOP(rx_stop), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) u_rx_div (
      .CLKI   (rx_eclk),
      .RST    (rx_gear_rst),
      .ALIGNWD(1'b0),
      .CDIVX  (rx_sclk)
  );

  gear_sync u_rx_gear (
      .clk      (sys_clk),
      .rst      (sys_rst),
      .hold     (domain_rst_req[4]),
      .eclk_stop(rx_stop),
      .gear_rst (rx_gear_rst),
      .ready    (rx_ready)
  );

  // USER DOWN EDGE CLOCK
  logic dn_stop, dn_ready;

  ECLKSYNCB u_dn_sync (.ECLKI(user_dn_clk), .STOP(dn_stop), .ECLKO(dn_eclk));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) u_dn_div (
      .CLKI   (dn_eclk),
      .RST    (dn_gear_rst),
      .ALIGNWD(1'b0),
      .CDIVX  (dn_sclk)
  );

  gear_sync u_dn_gear (
      .clk      (sys_clk),
      .rst      (sys_rst),
      .hold     (domain_rst_req[5]),
      .eclk_stop(dn_stop),
      .gear_rst (dn_gear_rst),
      .ready    (dn_ready)
  );

  // DOMAIN RESETS
  reset_sync u_ref_rst (
      .clk(ref_clk), .arst(board_rst || domain_rst_req[0]), .rst(ref_rst), .ahead()
  );
  // lane_rst has copies for the larger units, each with a carry stage of its own. The TX
  // lanes take their clears from the request and their output resets from the chain's
  // end, so no copy has to reach across the die to the pins.
  logic lane_request;

  assign lane_request = board_rst || domain_rst_req[1] || !tx_ready;

  reset_sync #(.COPIES(4), .CARRY(1'b1)) u_lane_rst (
      .clk(lane_clk), .arst(lane_request), .rst({lane_rst_unit, lane_rst}), .ahead(lane_rst_ahead)
  );

  // TX LANE CLEARS
  // The request is registered on sys_clk once for each lane and sets the copies at once,
  // so the payload clears also act with lane_clk and sys_clk stopped. A copy lets go on
  // the sys_clk edge after the request, a lane_clk period or more before lane_rst, while
  // the TX link still holds every payload load at zero.
  (* keep *) logic [13:0] lane_clear_copy;

  always_ff @(posedge sys_clk or posedge lane_request) begin
    if (lane_request) lane_clear_copy <= '1;
    else lane_clear_copy <= {14{lane_request}};
  end

  assign lane_clear_tx = lane_clear_copy;

  // The core_clk units with synchronous resets take copies that assert and release with
  // core_rst, each with a carry stage so that it can be placed beside its unit.
  reset_sync #(.COPIES(6), .CARRY(1'b1)) u_core_rst (
      .clk(core_clk), .arst(board_rst || domain_rst_req[2] || !pll_a_locked),
      .rst({core_rst_unit, core_rst}), .ahead()
  );
  reset_sync u_qr_rst (
      .clk(qr_clk), .arst(board_rst || domain_rst_req[3] || !pll_b_locked), .rst(qr_rst), .ahead()
  );
  // The receive links' lanes and training sequencers take copies, all released with
  // rx_rst and dn_rst, because the lanes span the left side of the die.
  reset_sync #(.COPIES(16)) u_rx_rst (
      .clk(rx_sclk), .arst(board_rst || domain_rst_req[4] || !rx_ready), .rst({rx_rst_front, rx_rst}), .ahead()
  );
  reset_sync #(.COPIES(4)) u_dn_rst (
      .clk(dn_sclk), .arst(board_rst || domain_rst_req[5] || !dn_ready), .rst({dn_rst_front, dn_rst}), .ahead()
  );
  reset_sync u_eth_rx_rst (
      .clk(eth_rx_clk), .arst(board_rst || domain_rst_req[6]), .rst(eth_rx_rst), .ahead()
  );

  // HOST SETTING RESETS
  // The register values of the PLL domains leave out the lock and start-up sources, so
  // they keep what the host wrote through a loss of the reference. Their release never
  // comes after that of the domain reset on the same clock.
  reset_sync u_lane_config_rst (
      .clk(lane_clk), .arst(board_rst || domain_rst_req[1]), .rst(lane_config_rst), .ahead()
  );
  reset_sync u_core_config_rst (
      .clk(core_clk), .arst(board_rst || domain_rst_req[2]), .rst(core_config_rst), .ahead()
  );
  reset_sync u_qr_config_rst (
      .clk(qr_clk), .arst(board_rst || domain_rst_req[3]), .rst(qr_config_rst), .ahead()
  );

endmodule
