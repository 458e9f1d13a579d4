// Four-state smoke test of the top level with its links looped back.
`timescale 1ps / 1fs

module tb_mimo_top;

  // BOARD
  localparam real REF_PERIOD = 1.0e6 / 30.72;

  logic ref_clk_in = 1'b0, frame_trig = 1'b0, osc_clk = 1'b0, board_rst_n = 1'b0;

  always #(REF_PERIOD / 2) ref_clk_in = !ref_clk_in;
  always #(4000.0) osc_clk = !osc_clk;

  initial begin
    forever begin
      repeat (3000) @(posedge ref_clk_in);
      frame_trig = 1'b1;
      @(posedge ref_clk_in);
      frame_trig = 1'b0;
    end
  end

  // LOOPBACKS
  // Radio TX returns to radio RX and user up to user down, as a radio and an
  // L2 in loopback would. RGMII transmit returns to receive.
  logic        radio_tx_clk, user_up_clk, rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n;
  logic [13:0] radio_tx_data;
  logic [3:0]  user_up_data, rgmii_txd, led;
  wire         mdio;

  pullup (mdio);

  mimo_top u_top (
      .ref_clk_in   (ref_clk_in),
      .frame_trig   (frame_trig),
      .radio_rx_clk (radio_tx_clk),
      .radio_rx_data(radio_tx_data),
      .user_dn_clk  (user_up_clk),
      .user_dn_data (user_up_data[1:0]),
      .radio_tx_clk (radio_tx_clk),
      .radio_tx_data(radio_tx_data),
      .user_up_clk  (user_up_clk),
      .user_up_data (user_up_data),
      .rgmii_rxc    (rgmii_txc),
      .rgmii_rx_ctl (rgmii_tx_ctl),
      .rgmii_rxd    (rgmii_txd),
      .rgmii_txc    (rgmii_txc),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .rgmii_txd    (rgmii_txd),
      .mdc          (mdc),
      .mdio         (mdio),
      .phy_rst_n    (phy_rst_n),
      .osc_clk      (osc_clk),
      .board_rst_n  (board_rst_n),
      .led          (led)
  );

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic [31:0] outputs;
  logic [7:0]  resets;

  assign outputs = {radio_tx_clk, radio_tx_data, user_up_clk, user_up_data, rgmii_tx_ctl,
                    rgmii_txd, mdc, mdio, phy_rst_n, led};
  assign resets  = {u_top.ref_rst, u_top.lane_rst, u_top.core_rst, u_top.qr_rst, u_top.rx_rst,
                    u_top.dn_rst, u_top.eth_rx_rst, u_top.sys_rst};

  initial begin
    int unknown;

    #(100000.0);
    board_rst_n = 1'b1;
    wait (u_top.pll_a_lock && u_top.pll_b_lock);
    wait (!u_top.lane_rst && !u_top.core_rst && !u_top.qr_rst && !u_top.rx_rst
          && !u_top.dn_rst && !u_top.eth_rx_rst && !u_top.sys_rst);

    // Outputs are sampled on both phases of sys_clk for 2,000 cycles.
    unknown = 0;
    repeat (4000) begin
      @(osc_clk);
      #(1000.0);
      if ($isunknown(outputs)) unknown++;
    end
    check(unknown == 0, $sformatf("%0d samples with an unknown output", unknown));
    check(!$isunknown(resets), "every domain reset is known");
    check(phy_rst_n === 1'b1, "PHY reset released");
    check(led[1:0] === 2'b11, "both PLL lock LEDs lit");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mimo_top failed");
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_mimo_top timed out");
  end

endmodule
