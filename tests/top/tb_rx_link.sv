`timescale 1ps / 1fs

module tb_rx_link;

  import tb_link_pkg::*;

  localparam real TRIG_PS  = 40.0e6;
  localparam real L_RX_PS  = 80.0e6;
  localparam real MAX_SKEW = 2.0 * BIT_PS;
  localparam real CORE_PS  = 1.0e6 / 92.16;
  localparam real SYS_PS   = 8000.0;
  localparam int  CHECK_SLOTS = `ifdef TB_LONG 4 `else 2 `endif;
  localparam logic [39:0] SCHEDULE = 40'hAA_801A_A801;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // RADIO
  logic        radio_clk, rx_lock;
  logic [13:0] radio_data;

  radio_model #(
      .TRIG_PS    (TRIG_PS),
      .L_RX_PS    (L_RX_PS),
      .MAX_SKEW_PS(MAX_SKEW),
      .LOCK_INPUT (1)
  ) u_radio (
      .radio_rx_clk (radio_clk),
      .radio_rx_data(radio_data),
      .radio_tx_clk (1'b0),
      .radio_tx_data(14'd0),
      .card_lock    (rx_lock)
  );

  // CLOCKS AND RESETS
  logic sys_clk = 0, core_clk = 0, sys_rst = 1, core_rst = 1, rx_rst;
  logic eclk_stop, gear_rst, gear_ready, rx_eclk, rx_sclk;

  always #(SYS_PS / 2.0) sys_clk = !sys_clk;
  always #(CORE_PS / 2.0) core_clk = !core_clk;

  gear_sync u_gear (
      .clk(sys_clk), .rst(sys_rst), .hold(1'b0),
      .eclk_stop(eclk_stop), .gear_rst(gear_rst), .ready(gear_ready)
  );

  ECLKSYNCB u_eclk (.ECLKI(radio_clk), .STOP(eclk_stop), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(rx_eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  reset_sync u_rx_rst (.clk(rx_sclk), .arst(sys_rst || !gear_ready), .rst(rx_rst));

  initial begin
    #(200.0e3);
    @(posedge sys_clk) sys_rst = 0;
    repeat (20) @(posedge core_clk);
    core_rst = 0;
  end

  // LANES
  logic [55:0] lane_q;
  logic [13:0] alignwd, loadn, move, direction, cflag;

  for (genvar l = 0; l < 14; l++) begin : g_lane
    lvds_rx_lane u_lane (
        .pad(radio_data[l]), .eclk(rx_eclk), .sclk(rx_sclk), .gear_rst(gear_rst),
        .alignwd(alignwd[l]), .delay_loadn(loadn[l]), .delay_move(move[l]),
        .delay_direction(direction[l]), .delay_cflag(cflag[l]), .q(lane_q[4*l +: 4])
    );
  end

  // DUT
  logic        core_rf_relock;
  logic [1:0]  rf_epoch;
  logic [4:0]  last_slot;
  logic [11:0] last_block;
  logic [15:0] crc_errors, lock_losses, fifo_drops;
  logic [97:0] lane_tap;
  logic [27:0] lane_slip, lane_word_delay;
  logic        smp_valid;
  logic [71:0] smp_data;
  logic [17:0] smp_index;
  logic [4:0]  smp_slot;
  logic [1:0]  smp_type;

  // Status outputs that the bench does not read are left open.
  rx_link u_dut (
      .rx_sclk(rx_sclk), .rx_rst(rx_rst), .rx_rst_front({15{rx_rst}}),
      .lane_q(lane_q), .lane_alignwd(alignwd), .lane_delay_loadn(loadn), .lane_delay_move(move),
      .lane_delay_direction(direction), .lane_delay_cflag(cflag),
      .rx_lock(rx_lock), .rf_epoch(rf_epoch), .crc_errors(crc_errors), .lock_losses(lock_losses),
      .fifo_drops(fifo_drops), .lane_tap(lane_tap), .lane_slip(lane_slip), .lane_word_delay(lane_word_delay),
      .last_slot(last_slot), .last_block(last_block),
      .core_clk(core_clk), .core_rst(core_rst), .sched_type(SCHEDULE),
      .smp_valid(smp_valid), .smp_data(smp_data), .smp_index(smp_index), .smp_slot(smp_slot),
      .smp_type(smp_type), .core_rf_relock(core_rf_relock)
  );

  // SAMPLE STREAM CHECK
  // Every word must carry the samples that the radio sent at its index. Words
  // are counted per slot to find those lost around a corrupted header.
  int words [longint];
  int word_errors = 0, type_errors = 0, order_errors = 0, relocks = 0;
  longint global_slot = -1;
  int last_index = -3;
  realtime lock_time = 0;

  always @(posedge core_clk) begin
    if (core_rf_relock) relocks++;
    if (smp_valid) begin
      int slot;
      slot = int'(smp_slot);
      if (int'(smp_index) == 0 || global_slot < 0 || int'(smp_index) < last_index) begin
        // a new slot: the radio's global slot follows from the time
        global_slot = longint'($floor(($realtime - TRIG_PS - L_RX_PS) / SLOT_PS));
        if (global_slot % SLOTS != slot) order_errors++;
      end else if (int'(smp_index) <= last_index) order_errors++;
      last_index = int'(smp_index);
      if (!words.exists(global_slot)) words[global_slot] = 0;
      words[global_slot]++;
      if (smp_type != SCHEDULE[2*slot +: 2]) type_errors++;
      for (int k = 0; k < 3; k++) begin
        logic [23:0] expected;
        int n;
        n = int'(smp_index) + k;
        expected = u_radio.page_loaded[slot] ? u_radio.samples[slot * SAMPLES + n] : 24'd0;
        `ifdef TB_FAULT_RX_OFFSET
        if (n > 0) expected = u_radio.samples[slot * SAMPLES + n - 1];
        `endif
        if (smp_data[24*k +: 24] != expected) begin
          if (word_errors < 5) $display("rx_link: slot %0d sample %0d is %h, radio sent %h", slot, n,
                                        smp_data[24*k +: 24], expected);
          word_errors++;
        end
      end
    end
  end

  always @(crc_errors) if (crc_errors != 0) $display("rx_link: CRC error %0d at %0.3f us, last slot %0d block %0d", crc_errors, $realtime / 1.0e6, last_slot, last_block);

  always @(posedge rx_lock) begin
    lock_time = $realtime;
    $display("rx_link locked at %0.1f us", $realtime / 1.0e6);
  end

  // SCENARIO
  // Five headers of lane 3 are corrupted in the first checked slot, and the RF
  // epoch changes in the second.
  longint first_slot;
  int     lost;

  initial begin
    wait (rx_lock);
    first_slot = longint'($floor(($realtime - TRIG_PS - L_RX_PS) / SLOT_PS)) + 2;
    u_radio.error_first = first_slot * BLOCKS + 1000;
    u_radio.error_count = 5;
    u_radio.error_lane  = 3;
    #(TRIG_PS + L_RX_PS + real'(first_slot + 1) * SLOT_PS + 100.0e6 - $realtime);
    u_radio.epoch = 2'd1;
    #(TRIG_PS + L_RX_PS + real'(first_slot + CHECK_SLOTS) * SLOT_PS + 30.0e6 - $realtime);

    check(lock_time > 0 && lock_time < 1.5e9, $sformatf("lock after %0.1f us", lock_time / 1.0e6));
    check(lock_losses == 0, $sformatf("lock losses %0d", lock_losses));
    check(word_errors == 0, $sformatf("%0d samples differ from those sent (zero sample offset)", word_errors));
    check(order_errors == 0 && type_errors == 0,
          $sformatf("word order errors %0d, slot type errors %0d", order_errors, type_errors));
    lost = (35 * 1005 - 1) / 3 - 35 * 1000 / 3 + 1;
    check(words.exists(first_slot) && words[first_slot] == SAMPLES / 3 - lost,
          $sformatf("slot with 5 bad headers: %0d words, expected %0d",
                    words.exists(first_slot) ? words[first_slot] : 0, SAMPLES / 3 - lost));
    for (longint s = first_slot + 1; s < first_slot + CHECK_SLOTS; s++)
      check(words.exists(s) && words[s] == SAMPLES / 3,
            $sformatf("slot %0d: %0d words of %0d", s, words.exists(s) ? words[s] : 0, SAMPLES / 3));
    check(crc_errors == 5, $sformatf("CRC errors counted %0d of 5", crc_errors));
    check(fifo_drops == 0, $sformatf("FIFO drops %0d", fifo_drops));
    check(rf_epoch == 2'd1 && relocks == 2, $sformatf("RF epoch %0d, relock events %0d", rf_epoch, relocks));
    for (int l = 0; l < 14; l++)
      $display("lane %2d skew %6.1f ps: tap %3d slip %0d word delay %0d", l, u_radio.u_source.skew_ps[l],
               lane_tap[7*l +: 7], lane_slip[2*l +: 2], lane_word_delay[2*l +: 2]);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_rx_link failed");
    $finish;
  end

  initial begin
    #(5.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_rx_link timed out");
  end

endmodule
