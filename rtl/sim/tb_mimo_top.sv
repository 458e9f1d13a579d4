// Four-state smoke test of the top level with its links looped back.
`timescale 1ps / 1fs

module tb_mimo_top;

  // BOARD
  localparam real REF_PERIOD = 1.0e6 / 30.72;
  localparam real LVDS_PERIOD = REF_PERIOD / 8.0;     // tx_eclk90, 245.76 MHz
  localparam real RGMII_PERIOD = 8000.0;              // sys_clk, 125 MHz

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

  // WATCHED SIGNALS
  logic [10:0] port_controls;
  logic [21:0] port_data;
  logic [7:0]  resets;
  logic [19:0] strobes;
  logic [7:0]  mutes;

  assign port_controls = {radio_tx_clk, user_up_clk, rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_rst_n, led};
  assign port_data     = {radio_tx_data, user_up_data, rgmii_txd};
  assign resets        = {u_top.ref_rst, u_top.lane_rst, u_top.core_rst, u_top.qr_rst, u_top.rx_rst,
                          u_top.dn_rst, u_top.eth_rx_rst, u_top.sys_rst};

  // The flat netlist keeps core nets only under escaped names, and a two-state
  // simulator cannot see an unknown anyway, so the gate-level run skips them.
`ifdef GATE_LEVEL
  assign strobes = '0;
  assign mutes   = '0;
`else
  assign strobes = {u_top.u_core.frame_valid, u_top.u_core.timing_valid, u_top.u_core.smp_valid,
                    u_top.u_core.qam_valid, u_top.u_core.ch_wr_valid, u_top.u_core.w_valid,
                    u_top.u_core.det_ld_valid, u_top.u_core.pre_ld_valid, u_top.u_core.soft_valid,
                    u_top.u_core.sum_valid, u_top.u_core.cal_valid, u_top.u_core.freeze_valid,
                    u_top.u_core.tx_valid, u_top.u_core.det_set_valid, u_top.u_core.pre_set_valid,
                    u_top.u_core.tx_training, u_top.u_core.up_training};
  assign mutes   = {u_top.u_core.hard_mute, u_top.u_core.soft_mute, u_top.u_core.host_mute,
                    u_top.u_core.host_mute_core, u_top.u_core.tx_muted, u_top.u_core.rx_far_mute,
                    u_top.u_core.soft_sources[2], u_top.u_core.rx_far_train};
`endif

  // UNKNOWN VALUES AFTER RESET
  // Every change is looked at, so a glitch to X between two clock edges counts too.
  // The watch opens with a look at the current values in case one is stuck at X.
  bit       watching = 1'b0;
  int       unknown[5] = '{0, 0, 0, 0, 0};
  real      first_unknown[5];
  string    group_name[5] = '{"port control", "port data", "domain reset", "core valid strobe", "core mute"};

  task automatic note_unknown(input int group, input bit seen);
    if (watching && seen) begin
      if (unknown[group] == 0) first_unknown[group] = $realtime;
      unknown[group]++;
    end
  endtask

  always @(port_controls or watching) note_unknown(0, $isunknown(port_controls));
  always @(port_data or watching)     note_unknown(1, $isunknown(port_data));
  always @(resets or watching)        note_unknown(2, $isunknown(resets));
  always @(strobes or watching)       note_unknown(3, $isunknown(strobes));
  always @(mutes or watching)         note_unknown(4, $isunknown(mutes));

  // PORT TRACE
  // Lane outputs are taken on both edges of the forwarded clock, half a bit into
  // each bit, and the RGMII outputs on both edges of rgmii_txc. A trace written
  // by one run is the reference of another, which is how the netlist is held
  // against the RTL.
  string       trace_samples[$];
  int          edges_lvds = 0, edges_rgmii = 0;
  realtime     lvds_first, lvds_last, rgmii_first, rgmii_last;
  logic [13:0] radio_seen_high = '0, radio_seen_low = '0;
  logic [3:0]  up_seen_high = '0, up_seen_low = '0;

  always @(radio_tx_clk) begin
    if (watching) begin
      if (edges_lvds == 0) lvds_first = $realtime;
      lvds_last = $realtime;
      edges_lvds++;
      radio_seen_high |= radio_tx_data;
      radio_seen_low  |= ~radio_tx_data;
      up_seen_high    |= user_up_data;
      up_seen_low     |= ~user_up_data;
      trace_samples.push_back($sformatf("L %0d %b %h %h", $time, radio_tx_clk, radio_tx_data, user_up_data));
    end
  end

  always @(rgmii_txc) begin
    if (watching) begin
      if (edges_rgmii == 0) rgmii_first = $realtime;
      rgmii_last = $realtime;
      edges_rgmii++;
      trace_samples.push_back($sformatf("E %0d %b %b %h", $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd));
    end
  end

  always @(phy_rst_n or led or mdc) begin
    if (watching) trace_samples.push_back($sformatf("S %0d %b %b %b", $time, phy_rst_n, mdc, led));
  end

  task automatic write_trace(input string path);
    int fd;
    fd = $fopen(path, "w");
    if (fd == 0) begin
      check(1'b0, $sformatf("trace %s cannot be written", path));
      return;
    end
    foreach (trace_samples[i]) $fdisplay(fd, "%s", trace_samples[i]);
    $fclose(fd);
  endtask

  task automatic compare_trace(input string path);
    int fd, line = 0, differ = 0, first_differ = -1;
    string reference;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("reference trace %s cannot be read", path));
      return;
    end
    while ($fgets(reference, fd) != 0) begin
      reference = reference.substr(0, reference.len() - 2);     // newline
      if (line >= trace_samples.size() || trace_samples[line] != reference) begin
        if (first_differ < 0) begin
          first_differ = line;
          $display("reference line %0d: %s", line + 1, reference);
          if (line < trace_samples.size()) $display("this run:          %s", trace_samples[line]);
        end
        differ++;
      end
      line++;
    end
    $fclose(fd);
    check(line > 0, $sformatf("reference trace %s holds samples", path));
    check(line == trace_samples.size(),
          $sformatf("port trace has %0d samples, the reference %0d", trace_samples.size(), line));
    check(differ == 0, $sformatf("port trace matches the reference, %0d of %0d samples differ", differ, line));
  endtask

  // RUN
  initial begin
    string   path;
    int      sys_cycles;
    realtime lvds_period, rgmii_period;

    #(100000.0);
    board_rst_n = 1'b1;
    wait (u_top.pll_a_lock && u_top.pll_b_lock);
    wait (!u_top.lane_rst && !u_top.core_rst && !u_top.qr_rst && !u_top.rx_rst
          && !u_top.dn_rst && !u_top.eth_rx_rst && !u_top.sys_rst);

    // 2,000 sys_clk cycles after the last domain reset clears, unless +sys_cycles says otherwise
    if (!$value$plusargs("sys_cycles=%d", sys_cycles)) sys_cycles = 2000;
    watching = 1'b1;
    repeat (2 * sys_cycles) @(osc_clk);
    #(1000.0);
    watching = 1'b0;

    for (int group = 0; group < 5; group++)
      check(unknown[group] == 0, $sformatf("%s: unknown at %0d looks, first at %0.0f ps",
                                           group_name[group], unknown[group], first_unknown[group]));
    check(phy_rst_n === 1'b1, "PHY reset released");
    check(led[1:0] === 2'b11, "both PLL lock LEDs lit");
    check(mdc === 1'b0 && mdio === 1'b1, "MDC low and MDIO released to its pull-up");

    // Forwarded clocks, from the mean period over the window
    lvds_period  = (lvds_last - lvds_first) / ((edges_lvds - 1) / 2.0);
    rgmii_period = (rgmii_last - rgmii_first) / ((edges_rgmii - 1) / 2.0);
    check(edges_lvds > 1000 && lvds_period > LVDS_PERIOD - 1.0 && lvds_period < LVDS_PERIOD + 1.0,
          $sformatf("radio TX clock period %0.1f ps over %0d edges", lvds_period, edges_lvds));
    check(edges_rgmii > 1000 && rgmii_period > RGMII_PERIOD - 1.0 && rgmii_period < RGMII_PERIOD + 1.0,
          $sformatf("RGMII TX clock period %0.1f ps over %0d edges", rgmii_period, edges_rgmii));
    check(&radio_seen_high && &radio_seen_low, $sformatf("every radio TX lane toggles, %b high and %b low",
                                                         radio_seen_high, radio_seen_low));
    check(&up_seen_high && &up_seen_low, $sformatf("every user up lane toggles, %b high and %b low",
                                                   up_seen_high, up_seen_low));

    if ($value$plusargs("trace=%s", path)) write_trace(path);
    if ($value$plusargs("reference=%s", path)) compare_trace(path);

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
