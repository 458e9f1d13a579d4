// Testbench of the clock module and the LVDS lane wrappers in loopback.
`timescale 1ps / 1fs

module tb_io_ring;

  // STIMULUS CLOCKS
  localparam real REF_PERIOD = 1.0e6 / 30.72;
  localparam real OSC_PERIOD = 8000.0;

  logic ref_clk_in = 1'b0, osc_clk = 1'b0, rgmii_rxc = 1'b0, board_rst_n = 1'b0;

  always #(REF_PERIOD / 2) ref_clk_in = !ref_clk_in;
  always #(OSC_PERIOD / 2) osc_clk = !osc_clk;
  always #(OSC_PERIOD / 2 + 13.0) rgmii_rxc = !rgmii_rxc;

  // DEVICE UNDER TEST
  logic ref_clk, tx_eclk, tx_eclk90, lane_clk, core_clk, qr_clk;
  logic rx_eclk, rx_sclk, dn_eclk, dn_sclk, eth_rx_clk, sys_clk;
  logic pll_a_lock, pll_b_lock;
  logic ref_rst, lane_rst, core_rst, qr_rst, rx_rst, dn_rst, eth_rx_rst, sys_rst;
  logic [13:0] lane_clear_tx;
  logic        lane_rst_ahead;
  logic [2:0]  lane_rst_unit;
  logic [4:0]  core_rst_unit;
  logic [14:0] rx_rst_front;
  logic [2:0]  dn_rst_front;
  logic tx_gear_rst, rx_gear_rst, dn_gear_rst;
  logic [6:0] domain_rst_req = '0;
  logic forwarded_clk, wire_data;

  clocks u_clocks (
      .ref_clk_in, .radio_rx_clk(forwarded_clk), .user_dn_clk(forwarded_clk), .rgmii_rxc,
      .osc_clk, .board_rst_n, .ref_clk, .tx_eclk, .tx_eclk90, .lane_clk, .core_clk, .qr_clk,
      .rx_eclk, .rx_sclk, .dn_eclk, .dn_sclk, .eth_rx_clk, .sys_clk, .pll_a_lock, .pll_b_lock,
      .domain_rst_req, .ref_rst, .lane_rst, .lane_clear_tx, .lane_rst_ahead, .lane_rst_unit, .core_rst, .core_rst_unit, .qr_rst, .rx_rst, .rx_rst_front, .dn_rst, .dn_rst_front, .eth_rx_rst,
      .sys_rst, .tx_gear_rst, .rx_gear_rst, .dn_gear_rst,
      .lane_config_rst(), .core_config_rst(), .qr_config_rst()
  );

  // Every copy of lane_rst must assert and release with it, and lane_rst_ahead release two
  // edges earlier. The lane clears must agree with each other.
  int lane_copy_mismatches = 0, lane_copy_samples = 0;
  logic [1:0] ahead_delay = '1;

  always @(posedge lane_clk) ahead_delay <= {ahead_delay[0], lane_rst_ahead};

  always @(posedge lane_clk or lane_rst or lane_rst_ahead or lane_clear_tx or lane_rst_unit) begin
    #0.1;
    lane_copy_samples++;
    if (lane_rst_unit != {3{lane_rst}} || (lane_clear_tx != '0 && lane_clear_tx != '1))
      lane_copy_mismatches++;
    if (!lane_rst_ahead && ahead_delay[1] != lane_rst)
      lane_copy_mismatches++;
  end

  always @(posedge rx_sclk or rx_rst or rx_rst_front) begin
    #0.1;
    lane_copy_samples++;
    if (rx_rst_front != {15{rx_rst}}) lane_copy_mismatches++;
  end

  always @(posedge dn_sclk or dn_rst or dn_rst_front) begin
    #0.1;
    lane_copy_samples++;
    if (dn_rst_front != {3{dn_rst}}) lane_copy_mismatches++;
  end

  // The core_clk units with synchronous resets must leave reset with the rest of the domain.
  int core_copy_mismatches = 0, core_copy_samples = 0;
  always @(posedge core_clk or core_rst or core_rst_unit) begin
    #0.1;
    core_copy_samples++;
    if (core_rst_unit != {5{core_rst}}) core_copy_mismatches++;
  end

  // LOOPBACK LANE
  // The forwarded clock and one data lane return to the radio RX inputs, as
  // the radio would send them.
  localparam logic [63:0] WORD = 64'h8C3A_5F17_02E9_B46D;

  logic [3:0] tx_nibble, rx_nibble;
  logic [3:0] tx_index;
  logic       alignwd = 1'b0, delay_loadn = 1'b0, delay_move = 1'b0, delay_direction = 1'b0;
  logic       delay_cflag;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) tx_index <= '0;
    else tx_index <= tx_index + 1'b1;
  end

  assign tx_nibble = WORD[63 - 4 * tx_index -: 4];

  lvds_tx_lane u_tx_lane (
      .pad(wire_data), .eclk(tx_eclk), .sclk(lane_clk), .gear_rst(tx_gear_rst), .d(tx_nibble)
  );

  lvds_tx_clock u_tx_clock (
      .pad(forwarded_clk), .eclk(tx_eclk90), .sclk(lane_clk), .gear_rst(tx_gear_rst)
  );

  lvds_rx_lane u_rx_lane (
      .pad(wire_data), .eclk(rx_eclk), .sclk(rx_sclk), .gear_rst(rx_gear_rst), .alignwd,
      .delay_loadn, .delay_move, .delay_direction, .delay_cflag, .q(rx_nibble)
  );

  // RGMII LOOPBACK
  // Transmit pins return to the receive pins, and the delayed TXC clocks the
  // receive cells as RXC would.
  logic [7:0] tx_byte = '0, rx_byte;
  logic       txc, tx_ctl;
  logic [3:0] txd, rx_rise, rx_fall;
  logic       rx_ctl_rise, rx_ctl_fall;

  always_ff @(posedge sys_clk) tx_byte <= tx_byte + 8'd37;

  rgmii_io u_rgmii (
      .eth_rx_clk(txc), .rgmii_rx_ctl(tx_ctl), .rgmii_rxd(txd),
      .rx_nibble_rise(rx_rise), .rx_nibble_fall(rx_fall), .rx_ctl_rise, .rx_ctl_fall,
      .sys_clk, .tx_rst(sys_rst), .tx_nibble_rise(tx_byte[3:0]), .tx_nibble_fall(tx_byte[7:4]),
      .tx_ctl_rise(1'b1), .tx_ctl_fall(tx_byte[0]), .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl),
      .rgmii_txd(txd)
  );

  assign rx_byte = {rx_fall, rx_rise};

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Mean period over 64 cycles, within 1 ps of the expected value.
  `define MEASURE(clock, expected_ps, name) \
    begin \
      realtime first; \
      @(posedge clock); \
      first = $realtime; \
      repeat (64) @(posedge clock); \
      check(($realtime - first) / 64 > (expected_ps) - 1.0 \
            && ($realtime - first) / 64 < (expected_ps) + 1.0, \
            $sformatf("%s period %.1f ps, expected %.1f ps", name, \
                      ($realtime - first) / 64, expected_ps)); \
    end

  // A rotation of WORD in nibbles, read MSB first, matches the received nibbles.
  function automatic bit matches_word(input logic [63:0] received);
    for (int shift = 0; shift < 16; shift++) begin
      if (received == ((WORD << (4 * shift)) | (WORD >> (64 - 4 * shift)))) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic collect(output logic [63:0] received);
    for (int k = 0; k < 16; k++) begin
      @(posedge rx_sclk);
      received = {received[59:0], rx_nibble};
    end
  endtask

  initial begin
    logic [63:0] received;
    int          aligned_slips;
    realtime     eclk_edge;

    // RESET AND LOCK
    #(200000.0);
    board_rst_n = 1'b1;
    wait (pll_a_lock && pll_b_lock);
    wait (!lane_rst && !core_rst && !qr_rst && !rx_rst && !dn_rst);
    check(!sys_rst && !ref_rst && !eth_rx_rst, "every domain leaves reset");

    // FREQUENCIES
    `MEASURE(tx_eclk, 1.0e6 / 245.76, "tx_eclk")
    `MEASURE(lane_clk, 1.0e6 / 122.88, "lane_clk")
    `MEASURE(core_clk, 1.0e6 / 92.16, "core_clk")
    `MEASURE(qr_clk, 1.0e6 / 76.8, "qr_clk")
    `MEASURE(rx_sclk, 1.0e6 / 122.88, "rx_sclk")
    `MEASURE(dn_sclk, 1.0e6 / 122.88, "dn_sclk")

    @(posedge tx_eclk);
    eclk_edge = $realtime;
    @(posedge tx_eclk90);
    check($realtime - eclk_edge > 1015.0 && $realtime - eclk_edge < 1020.0,
          $sformatf("tx_eclk90 lags tx_eclk by %.1f ps", $realtime - eclk_edge));

    // BIT ORDER
    // Exactly one of the four slips gives the word, and only if q[3] is the
    // earliest bit on the wire.
    delay_loadn = 1'b1;
    aligned_slips = 0;
    for (int slip = 0; slip < 4; slip++) begin
      repeat (8) @(posedge rx_sclk);
      collect(received);
      if (matches_word(received)) aligned_slips++;
      @(negedge rx_sclk) alignwd = 1'b1;
      @(negedge rx_sclk) alignwd = 1'b0;
    end
    check(aligned_slips == 1, $sformatf("%0d of 4 slips give the word", aligned_slips));

    // RGMII BYTE ORDER
    // The transmitted bytes step by 37, so consecutive received bytes must too,
    // and the falling-edge control bit must match the low bit of its byte.
    begin
      int         good;
      logic [7:0] last_byte;
      good = 0;
      @(posedge txc);
      #1 last_byte = rx_byte;
      repeat (64) begin
        @(posedge txc);
        #1;
        if (rx_byte == last_byte + 8'd37 && rx_ctl_rise && rx_ctl_fall == rx_byte[0]) good++;
        last_byte = rx_byte;
      end
      check(good == 64, $sformatf("%0d of 64 RGMII bytes in order", good));
    end

    // DELAY LINE
    delay_direction = 1'b1;
    repeat (2) @(posedge rx_sclk);
    check(delay_cflag, "cflag at tap 0 moving down");
    delay_direction = 1'b0;
    for (int tap = 0; tap < 127; tap++) begin
      @(negedge rx_sclk) delay_move = 1'b1;
      @(negedge rx_sclk) delay_move = 1'b0;
    end
    @(posedge rx_sclk);
    check(delay_cflag, "cflag at tap 127 moving up");
    @(negedge rx_sclk) delay_loadn = 1'b0;
    @(negedge rx_sclk) delay_loadn = 1'b1;
    @(posedge rx_sclk);
    check(!delay_cflag, "load returns to tap 0");

    // ONE DOMAIN RESET
    @(negedge sys_clk) domain_rst_req[2] = 1'b1;
    repeat (8) @(posedge sys_clk);
    check(core_rst && !lane_rst && !qr_rst && !rx_rst, "core reset alone");
    @(negedge sys_clk) domain_rst_req[2] = 1'b0;
    repeat (8) @(posedge core_clk);
    check(!core_rst, "core leaves reset");

    // RADIO RX RESTART
    @(negedge sys_clk) domain_rst_req[4] = 1'b1;
    repeat (8) @(posedge sys_clk);
    check(rx_rst && rx_gear_rst && !lane_rst, "radio RX reset alone");
    @(negedge sys_clk) domain_rst_req[4] = 1'b0;
    wait (!rx_rst);
    `MEASURE(rx_sclk, 1.0e6 / 122.88, "rx_sclk after restart")

    // REFERENCE LOSS
    force ref_clk_in = 1'b0;
    #(10.0 * REF_PERIOD);
    check(!pll_a_lock && !pll_b_lock, "PLLs lose lock without the reference");
    repeat (8) @(posedge sys_clk);
    check(lane_rst && core_rst && qr_rst, "PLL domains held in reset");
    release ref_clk_in;
    wait (pll_a_lock && pll_b_lock);
    wait (!lane_rst && !core_rst && !qr_rst);
    `MEASURE(lane_clk, 1.0e6 / 122.88, "lane_clk after relock")
    check(lane_copy_mismatches == 0 && lane_copy_samples > 0,
          $sformatf("reset copies equal lane_rst, rx_rst and dn_rst (%0d of %0d samples not)",
                    lane_copy_mismatches, lane_copy_samples));
    check(core_copy_mismatches == 0 && core_copy_samples > 0,
          $sformatf("core_rst copies equal core_rst (%0d of %0d samples not)",
                    core_copy_mismatches, core_copy_samples));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_io_ring failed");
    $finish;
  end

  initial begin
    #(5.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_io_ring timed out");
  end

endmodule
