// Top level of the massive MIMO baseband card.
module mimo_top #(
    parameter int SLOTS = 20             // slots a frame, fewer only in simulation
) (
    // REFERENCE
    input  logic        ref_clk_in,
    input  logic        frame_trig,

    // RADIO RX
    input  logic        radio_rx_clk,
    input  logic [13:0] radio_rx_data,

    // USER DOWN
    input  logic        user_dn_clk,
    input  logic [1:0]  user_dn_data,

    // RADIO TX
    output logic        radio_tx_clk,
    output logic [13:0] radio_tx_data,

    // USER UP
    output logic        user_up_clk,
    output logic [3:0]  user_up_data,

    // RGMII AND MANAGEMENT
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_rst_n,

    // BOARD
    input  logic        osc_clk,
    input  logic        board_rst_n,
    output logic [3:0]  led
);

  // CLOCKS AND RESETS
  logic ref_clk, tx_eclk, tx_eclk90, lane_clk, core_clk, qr_clk;
  logic rx_eclk, rx_sclk, dn_eclk, dn_sclk, eth_rx_clk, sys_clk;
  logic pll_a_lock, pll_b_lock;
  logic ref_rst, lane_rst, eth_rx_rst, sys_rst;
  // The FIFOs' read sides take rx_rst and dn_rst through a synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic rx_rst, dn_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [13:0] lane_clear_tx;
  logic        lane_rst_ahead;
  logic [2:0]  lane_rst_unit;
  logic [14:0] rx_rst_front;
  logic [2:0]  dn_rst_front;

  // The QR engine resets synchronously and the stores asynchronously. qr_rst holds
  // for three qr_clk edges after its sources clear, so both kinds see it. core_rst
  // clears the core_clk units with asynchronous resets, and its copies reset the units
  // with synchronous resets.
  /* verilator lint_off SYNCASYNCNET */
  logic qr_rst, core_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [4:0] core_rst_unit;
  logic lane_config_rst, core_config_rst, qr_config_rst;
  logic tx_gear_rst, rx_gear_rst, dn_gear_rst;
  logic [6:0] domain_rst_req;

  clocks u_clocks (
      .ref_clk_in    (ref_clk_in),
      .radio_rx_clk  (radio_rx_clk),
      .user_dn_clk   (user_dn_clk),
      .rgmii_rxc     (rgmii_rxc),
      .osc_clk       (osc_clk),
      .board_rst_n   (board_rst_n),
      .ref_clk       (ref_clk),
      .tx_eclk       (tx_eclk),
      .tx_eclk90     (tx_eclk90),
      .lane_clk      (lane_clk),
      .core_clk      (core_clk),
      .qr_clk        (qr_clk),
      .rx_eclk       (rx_eclk),
      .rx_sclk       (rx_sclk),
      .dn_eclk       (dn_eclk),
      .dn_sclk       (dn_sclk),
      .eth_rx_clk    (eth_rx_clk),
      .sys_clk       (sys_clk),
      .pll_a_lock    (pll_a_lock),
      .pll_b_lock    (pll_b_lock),
      .domain_rst_req(domain_rst_req),
      .ref_rst       (ref_rst),
      .lane_rst      (lane_rst),
      .lane_clear_tx (lane_clear_tx),
      .lane_rst_ahead(lane_rst_ahead),
      .lane_rst_unit (lane_rst_unit),
      .core_rst      (core_rst),
      .core_rst_unit (core_rst_unit),
      .qr_rst        (qr_rst),
      .lane_config_rst(lane_config_rst),
      .core_config_rst(core_config_rst),
      .qr_config_rst (qr_config_rst),
      .rx_rst        (rx_rst),
      .rx_rst_front  (rx_rst_front),
      .dn_rst        (dn_rst),
      .dn_rst_front  (dn_rst_front),
      .eth_rx_rst    (eth_rx_rst),
      .sys_rst       (sys_rst),
      .tx_gear_rst   (tx_gear_rst),
      .rx_gear_rst   (rx_gear_rst),
      .dn_gear_rst   (dn_gear_rst)
  );

  // RADIO RX LANES
  logic [55:0] rx_q;
  logic [13:0] rx_cflag, rx_alignwd;
  logic [13:0] rx_delay_loadn, rx_delay_move, rx_delay_direction;

  for (genvar lane = 0; lane < 14; lane++) begin : g_rx
    lvds_rx_lane u_lane (
        .pad            (radio_rx_data[lane]),
        .eclk           (rx_eclk),
        .sclk           (rx_sclk),
        .gear_rst       (rx_gear_rst),
        .alignwd        (rx_alignwd[lane]),
        .delay_loadn    (rx_delay_loadn[lane]),
        .delay_move     (rx_delay_move[lane]),
        .delay_direction(rx_delay_direction[lane]),
        .delay_cflag    (rx_cflag[lane]),
        .q              (rx_q[4*lane +: 4])
    );
  end

  // USER DOWN LANES
  logic [7:0] dn_q;
  logic [1:0] dn_cflag, dn_alignwd;
  logic [1:0] dn_delay_loadn, dn_delay_move, dn_delay_direction;

  for (genvar lane = 0; lane < 2; lane++) begin : g_dn
    lvds_rx_lane u_lane (
        .pad            (user_dn_data[lane]),
        .eclk           (dn_eclk),
        .sclk           (dn_sclk),
        .gear_rst       (dn_gear_rst),
        .alignwd        (dn_alignwd[lane]),
        .delay_loadn    (dn_delay_loadn[lane]),
        .delay_move     (dn_delay_move[lane]),
        .delay_direction(dn_delay_direction[lane]),
        .delay_cflag    (dn_cflag[lane]),
        .q              (dn_q[4*lane +: 4])
    );
  end

  // RADIO TX LANES
  logic [55:0] tx_d;

  for (genvar lane = 0; lane < 14; lane++) begin : g_tx
    lvds_tx_lane u_lane (
        .pad     (radio_tx_data[lane]),
        .eclk    (tx_eclk),
        .sclk    (lane_clk),
        .gear_rst(tx_gear_rst),
        .d       (tx_d[4*lane +: 4])
    );
  end

  lvds_tx_clock u_tx_clock (
      .pad(radio_tx_clk), .eclk(tx_eclk90), .sclk(lane_clk), .gear_rst(tx_gear_rst)
  );

  // USER UP LANES
  logic [15:0] up_d;

  for (genvar lane = 0; lane < 4; lane++) begin : g_up
    lvds_tx_lane u_lane (
        .pad     (user_up_data[lane]),
        .eclk    (tx_eclk),
        .sclk    (lane_clk),
        .gear_rst(tx_gear_rst),
        .d       (up_d[4*lane +: 4])
    );
  end

  lvds_tx_clock u_up_clock (
      .pad(user_up_clk), .eclk(tx_eclk90), .sclk(lane_clk), .gear_rst(tx_gear_rst)
  );

  // RGMII
  logic [3:0] rx_nibble_rise, rx_nibble_fall, tx_nibble_rise, tx_nibble_fall;
  logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;

  rgmii_io u_rgmii (
      .eth_rx_clk    (eth_rx_clk),
      .rgmii_rx_ctl  (rgmii_rx_ctl),
      .rgmii_rxd     (rgmii_rxd),
      .rx_nibble_rise(rx_nibble_rise),
      .rx_nibble_fall(rx_nibble_fall),
      .rx_ctl_rise   (rx_ctl_rise),
      .rx_ctl_fall   (rx_ctl_fall),
      .sys_clk       (sys_clk),
      .tx_rst        (sys_rst),
      .tx_nibble_rise(tx_nibble_rise),
      .tx_nibble_fall(tx_nibble_fall),
      .tx_ctl_rise   (tx_ctl_rise),
      .tx_ctl_fall   (tx_ctl_fall),
      .rgmii_txc     (rgmii_txc),
      .rgmii_tx_ctl  (rgmii_tx_ctl),
      .rgmii_txd     (rgmii_txd)
  );

  // MANAGEMENT
  logic mdio_out, mdio_oe, mdio_in;

  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  // CORE
  mimo_core #(
      .SLOTS(SLOTS)
  ) u_core (
      .ref_clk           (ref_clk),
      .ref_rst           (ref_rst),
      .lane_clk          (lane_clk),
      .lane_rst          (lane_rst),
      .lane_clear_tx     (lane_clear_tx),
      .lane_rst_ahead    (lane_rst_ahead),
      .lane_rst_unit     (lane_rst_unit),
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .core_rst_unit     (core_rst_unit),
      .qr_clk            (qr_clk),
      .qr_rst            (qr_rst),
      .lane_config_rst   (lane_config_rst),
      .core_config_rst   (core_config_rst),
      .qr_config_rst     (qr_config_rst),
      .rx_sclk           (rx_sclk),
      .rx_rst            (rx_rst),
      .rx_rst_front      (rx_rst_front),
      .dn_sclk           (dn_sclk),
      .dn_rst            (dn_rst),
      .dn_rst_front      (dn_rst_front),
      .eth_rx_clk        (eth_rx_clk),
      .eth_rx_rst        (eth_rx_rst),
      .sys_clk           (sys_clk),
      .sys_rst           (sys_rst),
      .pll_a_lock        (pll_a_lock),
      .pll_b_lock        (pll_b_lock),
      .domain_rst_req    (domain_rst_req),
      .rx_q              (rx_q),
      .rx_cflag          (rx_cflag),
      .rx_alignwd        (rx_alignwd),
      .rx_delay_loadn    (rx_delay_loadn),
      .rx_delay_move     (rx_delay_move),
      .rx_delay_direction(rx_delay_direction),
      .dn_q              (dn_q),
      .dn_cflag          (dn_cflag),
      .dn_alignwd        (dn_alignwd),
      .dn_delay_loadn    (dn_delay_loadn),
      .dn_delay_move     (dn_delay_move),
      .dn_delay_direction(dn_delay_direction),
      .tx_d              (tx_d),
      .up_d              (up_d),
      .frame_trig        (frame_trig),
      .rx_nibble_rise    (rx_nibble_rise),
      .rx_nibble_fall    (rx_nibble_fall),
      .rx_ctl_rise       (rx_ctl_rise),
      .rx_ctl_fall       (rx_ctl_fall),
      .tx_nibble_rise    (tx_nibble_rise),
      .tx_nibble_fall    (tx_nibble_fall),
      .tx_ctl_rise       (tx_ctl_rise),
      .tx_ctl_fall       (tx_ctl_fall),
      .mdc               (mdc),
      .mdio_out          (mdio_out),
      .mdio_oe           (mdio_oe),
      .mdio_in           (mdio_in),
      .phy_rst_n         (phy_rst_n),
      .led               (led)
  );

endmodule
