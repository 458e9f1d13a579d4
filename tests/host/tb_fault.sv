`timescale 1ps / 1ps

// Hard mute latency of the fault monitor and its release once the sources clear.
module tb_fault;

  import "DPI-C" function void exit(input int code);

  localparam realtime SYMBOL_US = 71.4;
  localparam int      SLOT_LANE_CYCLES = 61440;

  // CLOCKS
  // Monitored clocks in the order ref, rx_sclk, dn_sclk, lane, core, qr, tx_eclk, tx_eclk90.
  localparam int PERIOD [8] = '{32552, 8138, 8138, 8138, 10851, 13021, 4069, 4069};

  logic       sys_clk = 0;
  logic [7:0] clocks = '0;
  bit   [7:0] running = '1;
  bit         sys_run = 1;

  always #4000 if (sys_run) sys_clk = ~sys_clk;

  for (genvar i = 0; i < 8; i++) begin : g_clock
    always begin
      #(PERIOD[i] / 2);
      if (running[i]) clocks[i] = ~clocks[i];
    end
  end

  logic lane_clk;
  assign lane_clk = clocks[3];

  // DUT
  logic [7:0] toggles;
  logic       sys_rst = 1, lane_rst = 1;
  logic       pll_a_lock = 1, pll_b_lock = 1, trig_missing = 0, rx_lock = 1, rx_far_lock = 1;
  logic       force_mute = 0, tx_watch_lost = 0, sys_clk_lost;
  logic       hard_mute, tx_mute, slot_start;
  logic [13:0] hard_mute_lanes;
  logic [79:0] clock_count;
  logic [13:0] fault_live;

  for (genvar i = 0; i < 8; i++) begin : g_toggle
    clock_toggle u_toggle (.clk(clocks[i]), .toggle(toggles[i]));
  end

  fault_monitor u_monitor (
      .clk(sys_clk), .rst(sys_rst), .clock_toggle(toggles), .pll_a_lock, .pll_b_lock,
      .trig_missing, .rx_lock, .rx_far_lock, .force_mute, .tx_watch_lost, .clock_count, .fault_live,
      .sys_clk_lost, .hard_mute, .hard_mute_lanes
  );

  // Every lane copy of the hard mute must equal it two sys_clk cycles later, and be set
  // in reset.
  int lane_copy_mismatches = 0;
  logic hard_mute_last = 1'b1, hard_mute_before = 1'b1;
  always @(posedge sys_clk or posedge sys_rst) begin
    #1;
    if (sys_rst ? hard_mute_lanes != '1 : hard_mute_lanes != {14{hard_mute_before}}) lane_copy_mismatches++;
    hard_mute_before = sys_rst ? 1'b1 : hard_mute_last;
    hard_mute_last = hard_mute;
  end

  // TX LINK MUTE MODEL
  // The TX link clears its payload asynchronously on hard_mute and lifts the mute at a
  // TX slot start once its synchronized copy is low. This is that behaviour, not its RTL.
  logic mute_set, mute_sync;

  assign mute_set = hard_mute | lane_rst;

  sync_bit #(.RESET_VALUE(1'b1)) u_release (
      .clk(lane_clk), .rst(mute_set), .d(1'b0), .q(mute_sync)
  );

  always_ff @(posedge lane_clk or posedge mute_set) begin
    if (mute_set) tx_mute <= 1'b1;
    else if (slot_start && !mute_sync) tx_mute <= 1'b0;
  end

  // SLOT TIMING
  int slot_cycle = 0;
  always @(posedge lane_clk) slot_cycle <= slot_cycle == SLOT_LANE_CYCLES - 1 ? 0 : slot_cycle + 1;
  assign slot_start = slot_cycle == 0;

  // The release must happen on the lane_clk edge that samples slot_start.
  int bad_releases = 0;
  logic tx_mute_last = 1;
  always @(posedge lane_clk) begin
    #1;
    if (tx_mute_last && !tx_mute && slot_cycle != 1) bad_releases++;
    tx_mute_last = tx_mute;
  end

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  task automatic wait_unmuted(input string what);
    realtime t0 = $realtime;
    while (tx_mute && $realtime - t0 < 2.5ms) @(posedge lane_clk);
    check(!tx_mute, $sformatf("%s: mute lifts (after %0.1f us)", what, ($realtime - t0) / 1us));
  endtask

  task automatic measure_mute(input string what, output realtime latency);
    realtime t0 = $realtime;
    while (!tx_mute && $realtime - t0 < 200us) #1ns;
    latency = $realtime - t0;
    check(tx_mute && latency < SYMBOL_US * 1us,
          $sformatf("%s: mute within one symbol (%0.3f us)", what, latency / 1us));
  endtask

  // SEQUENCE
  initial begin
    realtime latency, worst = 0;
    int      glitch_cycles;

    #100ns sys_rst = 0;
    lane_rst = 0;
    check(tx_mute, "muted out of reset");
    wait_unmuted("start-up");

    // stopped clocks at several phases of the monitor window
    for (int c = 0; c < 8; c++) begin
      for (int phase = 0; phase < 3; phase++) begin
        #(phase * 5.3us + 1.1us);
        running[c] = 0;
        measure_mute($sformatf("clock %0d stopped, phase %0d", c, phase), latency);
        if (latency > worst) worst = latency;
        #20us;
        check(tx_mute, $sformatf("clock %0d stopped: mute holds", c));
        running[c] = 1;
        wait_unmuted($sformatf("clock %0d back", c));
      end
    end
    $display("worst clock-stop mute latency %0.3f us", worst / 1us);

    // level sources
    #3us pll_a_lock = 0;
    measure_mute("PLL A unlock", latency);
    check(latency < 100ns, "PLL unlock mutes within 100 ns");
    #100ns pll_a_lock = 1;
    wait_unmuted("PLL A relock");

    #7us trig_missing = 1;
    measure_mute("trigger missing", latency);
    #1us trig_missing = 0;
    wait_unmuted("trigger back");

    #2us rx_lock = 0;
    measure_mute("RX link lock lost", latency);
    #1us rx_lock = 1;
    wait_unmuted("RX link relocked");

    #2us rx_far_lock = 0;
    measure_mute("far-end lock lost", latency);
    #1us rx_far_lock = 1;
    wait_unmuted("far end relocked");

    #2us force_mute = 1;
    measure_mute("forced mute", latency);
    #1us force_mute = 0;
    wait_unmuted("force cleared");

    // the TX side's sys_clk watchdog, as it reports after sys_clk returns
    #2us tx_watch_lost = 1;
    measure_mute("TX sys_clk watchdog", latency);
    check(latency < 100ns && sys_clk_lost, $sformatf("SYS_CLK_LOST set and muted within 100 ns (%0.3f us)", latency / 1us));
    #2us tx_watch_lost = 0;
    wait_unmuted("TX sys_clk watchdog released");
    check(!sys_clk_lost, "SYS_CLK_LOST clear after the watchdog lets go");

    // A 5 ns loss of PLL B lock must hold hard_mute for two TX blocks after the source clears,
    // so 34 sys_clk cycles beyond its own.
    #2us;
    @(negedge sys_clk);
    #1000 pll_b_lock = 0;
    #5000 pll_b_lock = 1;
    glitch_cycles = 0;
    for (int c = 0; c < 100 && (glitch_cycles == 0 || hard_mute); c++) begin
      @(posedge sys_clk);
      #1;
      if (hard_mute) glitch_cycles++;
    end
    check(glitch_cycles >= 35, $sformatf("PLL B lock glitch of 5 ns: hard_mute held %0d sys_clk cycles, at least 35",
                                         glitch_cycles));
    wait_unmuted("PLL B glitch over");

    // a loss of PLL A lock that comes and goes while sys_clk is stopped
    #2us sys_run = 0;
    #100ns pll_a_lock = 0;
    #1us pll_a_lock = 1;
    #1us sys_run = 1;
    measure_mute("PLL A unlock while sys_clk stopped", latency);
    check(latency < 100ns, $sformatf("PLL A unlock while sys_clk stopped mutes within 100 ns of the return (%0.3f us)",
                                     latency / 1us));
    wait_unmuted("PLL A relocked while sys_clk stopped");

    // A monitor reset with every source good. The levels must read low at the first edge
    // after it, as cleared synchronizers would, and show the sources from the second.
    @(negedge sys_clk) sys_rst = 1;
    #20ns;
    @(negedge sys_clk) sys_rst = 0;
    @(posedge sys_clk);
    #1;
    check(u_monitor.level_sync == '0 && !u_monitor.watch_sync,
          $sformatf("levels %b and watchdog %b low at the first edge after a monitor reset",
                    u_monitor.level_sync, u_monitor.watch_sync));
    @(posedge sys_clk);
    #1;
    check(u_monitor.level_sync == '1 && !u_monitor.watch_sync,
          $sformatf("levels %b and watchdog %b from the sources at the second edge after a monitor reset",
                    u_monitor.level_sync, u_monitor.watch_sync));

    check(bad_releases == 0, $sformatf("every release on a slot start (%0d not)", bad_releases));
    check(lane_copy_mismatches == 0,
          $sformatf("lane copies of the hard mute follow it a cycle later (%0d edges not)", lane_copy_mismatches));
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

endmodule
