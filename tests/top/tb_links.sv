`timescale 1ps / 1fs

module tb_links;

  import tb_link_pkg::*;

  localparam real TRIG_PS  = 9216.0 * REF_PS;
  localparam real L_RX_PS  = 80.0e6;
  localparam real L_TX_PS  = 80.0e6;
  localparam real MAX_SKEW = 2.0 * BIT_PS;
  localparam int  RUN_SLOTS = 6;
  localparam logic [39:0] SCHEDULE = 40'h00_0000_0A34;   // U P C U D D, then uplink

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic real air_start(input int global_slot);
    return TRIG_PS + real'(global_slot) * SLOT_PS;
  endfunction

  function automatic logic [23:0] tx_pattern(input int slot, input int n);
    return 24'((n * 2654435 + slot * 40503 + 77) & 24'hFFFFFF);
  endfunction

  function automatic logic [15:0] soft_pattern(input int slot, input int m);
    return 16'((m * 40503 + slot * 77 + 5) & 16'hFFFF);
  endfunction

  // MODELS
  logic osc_clk = 1'b0, board_rst_n = 1'b0, rgmii_rxc = 1'b0;
  logic ref_clk_in, frame_trig;
  logic radio_rx_clk, radio_tx_clk, user_dn_clk, user_up_clk;
  logic [13:0] radio_rx_data, radio_tx_data;
  logic [1:0]  user_dn_data;
  logic [3:0]  user_up_data;

  always #(4000.0) osc_clk = !osc_clk;
  always #(4001.0) rgmii_rxc = !rgmii_rxc;

  ref_source #(.TRIG_PS(TRIG_PS)) u_ref (.ref_clk_in(ref_clk_in), .frame_trig(frame_trig));

  radio_model #(.TRIG_PS(TRIG_PS), .L_RX_PS(L_RX_PS), .L_TX_PS(L_TX_PS), .MAX_SKEW_PS(MAX_SKEW)) u_radio (
      .radio_rx_clk(radio_rx_clk), .radio_rx_data(radio_rx_data),
      .radio_tx_clk(radio_tx_clk), .radio_tx_data(radio_tx_data), .card_lock(1'b0)
  );

  l2_model #(.TRIG_PS(TRIG_PS), .L_TX_PS(L_TX_PS), .DN_LEAD_PS(25.0e6), .L_RX_PS(L_RX_PS),
             .MAX_SKEW_PS(MAX_SKEW)) u_l2 (
      .user_dn_clk(user_dn_clk), .user_dn_data(user_dn_data),
      .user_up_clk(user_up_clk), .user_up_data(user_up_data), .card_lock(1'b0)
  );

  // CLOCKS
  logic ref_clk, tx_eclk, tx_eclk90, lane_clk, core_clk, qr_clk, rx_eclk, rx_sclk, dn_eclk, dn_sclk;
  logic eth_rx_clk, sys_clk, pll_a_lock, pll_b_lock;
  logic ref_rst, lane_rst, core_rst, qr_rst, rx_rst, dn_rst, eth_rx_rst, sys_rst;
  logic [13:0] lane_clear_tx;
  logic        lane_rst_ahead;
  logic [2:0]  lane_rst_unit;
  logic [14:0] rx_rst_front;
  logic [2:0]  dn_rst_front;
  logic tx_gear_rst, rx_gear_rst, dn_gear_rst;

  clocks u_clocks (
      .ref_clk_in(ref_clk_in), .radio_rx_clk(radio_rx_clk), .user_dn_clk(user_dn_clk),
      .rgmii_rxc(rgmii_rxc), .osc_clk(osc_clk), .board_rst_n(board_rst_n),
      .ref_clk(ref_clk), .tx_eclk(tx_eclk), .tx_eclk90(tx_eclk90), .lane_clk(lane_clk),
      .core_clk(core_clk), .qr_clk(qr_clk), .rx_eclk(rx_eclk), .rx_sclk(rx_sclk), .dn_eclk(dn_eclk),
      .dn_sclk(dn_sclk), .eth_rx_clk(eth_rx_clk), .sys_clk(sys_clk), .pll_a_lock(pll_a_lock),
      .pll_b_lock(pll_b_lock), .domain_rst_req(7'd0), .ref_rst(ref_rst), .lane_rst(lane_rst), .lane_clear_tx(lane_clear_tx),
      .lane_rst_ahead(lane_rst_ahead), .lane_rst_unit(lane_rst_unit),
      .rx_rst_front(rx_rst_front), .dn_rst_front(dn_rst_front),
      .core_rst(core_rst), .core_rst_unit(), .qr_rst(qr_rst), .rx_rst(rx_rst), .dn_rst(dn_rst), .eth_rx_rst(eth_rx_rst),
      .sys_rst(sys_rst), .tx_gear_rst(tx_gear_rst), .rx_gear_rst(rx_gear_rst), .dn_gear_rst(dn_gear_rst)
  );

  // LANES
  logic [55:0] rx_q, tx_d;
  logic [13:0] rx_alignwd, rx_loadn, rx_move, rx_direction, rx_cflag;
  logic [7:0]  dn_q;
  logic [15:0] up_d;
  logic [1:0]  dn_alignwd, dn_loadn, dn_move, dn_direction, dn_cflag;

  for (genvar l = 0; l < 14; l++) begin : g_rx
    lvds_rx_lane u_lane (
        .pad(radio_rx_data[l]), .eclk(rx_eclk), .sclk(rx_sclk), .gear_rst(rx_gear_rst),
        .alignwd(rx_alignwd[l]), .delay_loadn(rx_loadn[l]), .delay_move(rx_move[l]),
        .delay_direction(rx_direction[l]), .delay_cflag(rx_cflag[l]), .q(rx_q[4*l +: 4])
    );
    lvds_tx_lane u_tx (.pad(radio_tx_data[l]), .eclk(tx_eclk), .sclk(lane_clk), .gear_rst(tx_gear_rst),
                       .d(tx_d[4*l +: 4]));
  end

  for (genvar l = 0; l < 2; l++) begin : g_dn
    lvds_rx_lane u_lane (
        .pad(user_dn_data[l]), .eclk(dn_eclk), .sclk(dn_sclk), .gear_rst(dn_gear_rst),
        .alignwd(dn_alignwd[l]), .delay_loadn(dn_loadn[l]), .delay_move(dn_move[l]),
        .delay_direction(dn_direction[l]), .delay_cflag(dn_cflag[l]), .q(dn_q[4*l +: 4])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : g_up
    lvds_tx_lane u_up (.pad(user_up_data[l]), .eclk(tx_eclk), .sclk(lane_clk), .gear_rst(tx_gear_rst),
                       .d(up_d[4*l +: 4]));
  end

  lvds_tx_clock u_tx_clock (.pad(radio_tx_clk), .eclk(tx_eclk90), .sclk(lane_clk), .gear_rst(tx_gear_rst));
  lvds_tx_clock u_up_clock (.pad(user_up_clk), .eclk(tx_eclk90), .sclk(lane_clk), .gear_rst(tx_gear_rst));

  // FRAME TIMING
  logic        frame_valid, tx_valid_t, tx_first_early, pre_freeze, pre_slot_start, pre_slot_start_early;
  logic        trig_missing;
  logic [4:0]  tx_slot_t, pre_slot;
  logic [15:0] tx_cycle;
  logic [1:0]  tx_type_t, pre_type;

  /* verilator lint_off PINCONNECTEMPTY */
  frame_timing u_timing (
      .ref_clk(ref_clk), .ref_rst(ref_rst), .frame_trig(frame_trig), .trig_missing(trig_missing),
      .lane_clk(lane_clk), .lane_rst(lane_rst), .pll_a_lock(pll_a_lock), .l_tx(16'd9830),
      .frame_valid(frame_valid), .air_slot(), .air_cycle(), .air_symbol(), .air_type(), .air_slot_start(),
      .air_symbol_start(), .pilot_end(), .weight_deadline(),
      .tx_valid(tx_valid_t), .tx_slot(tx_slot_t), .tx_cycle(tx_cycle), .tx_type(tx_type_t), .tx_first(),
      .tx_first_early(tx_first_early),
      .trig_synced(), .trig_missing_seen(), .trig_resyncs(), .trig_misses(), .realigns(), .tx_jumps(),
      .event_overrun(), .core_clk(core_clk), .core_rst(core_rst), .sched_type(SCHEDULE),
      .pre_freeze(pre_freeze), .pre_slot_start(pre_slot_start), .pre_slot_start_early(pre_slot_start_early),
      .pre_slot(pre_slot), .pre_type(pre_type)
  );

  // RADIO LINKS
  logic        rx_lock, far_lock_stable, core_rf_relock, smp_valid;
  logic [1:0]  cal_echo, smp_type;
  logic [71:0] smp_data;
  logic [17:0] smp_index;
  logic [4:0]  smp_slot;
  logic [15:0] rx_crc_errors, rx_fifo_drops;

  rx_link u_rx_link (
      .rx_sclk(rx_sclk), .rx_rst(rx_rst), .rx_rst_front(rx_rst_front),
      .lane_q(rx_q), .lane_alignwd(rx_alignwd), .lane_delay_loadn(rx_loadn), .lane_delay_move(rx_move),
      .lane_delay_direction(rx_direction), .lane_delay_cflag(rx_cflag),
      .rx_lock(rx_lock), .far_lock_stable(far_lock_stable), .cal_echo(cal_echo),
      .crc_errors(rx_crc_errors), .fifo_drops(rx_fifo_drops),
      .core_clk(core_clk), .core_rst(core_rst), .sched_type(SCHEDULE),
      .smp_valid(smp_valid), .smp_data(smp_data), .smp_index(smp_index), .smp_slot(smp_slot),
      .smp_type(smp_type), .core_rf_relock(core_rf_relock)
  );

  logic        tx_valid = 1'b0, tx_training, tx_muted;
  logic [71:0] tx_data = '0;
  logic [17:0] tx_index = '0;
  logic [4:0]  tx_slot = '0;
  logic [15:0] tx_fifo_drops, tx_late, tx_missing, tx_stray;

  // sys_clk heartbeat, as the card's toggle makes it
  logic [3:0] sys_count = '0;
  logic       sys_beat;

  always @(posedge sys_clk) sys_count <= sys_count + 4'd1;

  assign sys_beat = sys_count[3];

  tx_link u_tx_link (
      .core_clk(core_clk), .core_rst(core_rst), .tx_valid(tx_valid), .tx_data(tx_data), .tx_index(tx_index),
      .tx_slot(tx_slot), .tx_type(2'd2), .freeze_cal(1'b0), .fifo_drops(tx_fifo_drops),
      .lane_clk(lane_clk), .lane_rst(lane_rst), .timing_valid(tx_valid_t), .timing_slot(tx_slot_t),
      .timing_cycle(tx_cycle), .timing_type(tx_type_t), .timing_first_early(tx_first_early),
      .next_type(SCHEDULE[2 * (tx_slot_t == 5'd19 ? 0 : int'(tx_slot_t) + 1) +: 2]),
      .lane_clear_lanes(lane_clear_tx), .lane_rst_ahead(lane_rst_ahead), .hard_mute_lanes(14'd0), .sys_beat(sys_beat), .rx_lock(rx_lock), .far_lock_stable(far_lock_stable),
      .lane_d(tx_d), .training(tx_training), .muted(tx_muted), .sys_clk_lost(),
      .late_words(tx_late), .missing_words(tx_missing), .stray_words(tx_stray)
  );

  // USER LINKS
  logic        dn_lock, dn_far_lock, soft_valid = 1'b0, qam_valid, up_training;
  logic [95:0] soft_data = '0;
  logic [13:0] soft_vec = '0;
  logic [4:0]  soft_slot = '0, qam_slot;
  logic [47:0] qam_data;
  logic [13:0] qam_vec;
  logic [15:0] dn_parity, dn_lost, dn_missing, dn_late, up_late, up_missing, up_fifo_drops, dn_fifo_drops;

  dn_rx u_dn_rx (
      .dn_sclk(dn_sclk), .dn_rst(dn_rst), .dn_rst_front(dn_rst_front),
      .lane_q(dn_q), .lane_alignwd(dn_alignwd), .lane_delay_loadn(dn_loadn), .lane_delay_move(dn_move),
      .lane_delay_direction(dn_direction), .lane_delay_cflag(dn_cflag),
      .dn_lock(dn_lock), .far_lock(dn_far_lock), .parity_errors(dn_parity), .lost_blocks(dn_lost),
      .fifo_drops(dn_fifo_drops),
      .core_clk(core_clk), .core_rst(core_rst), .sched_type(SCHEDULE),
      .pre_slot_start_early(pre_slot_start_early), .pre_slot(pre_slot),
      .qam_valid(qam_valid), .qam_data(qam_data), .qam_vec(qam_vec), .qam_slot(qam_slot),
      .missing_vectors(dn_missing), .late_vectors(dn_late)
  );

  up_tx u_up_tx (
      .core_clk(core_clk), .core_rst(core_rst), .soft_valid(soft_valid), .soft_data(soft_data),
      .soft_vec(soft_vec), .soft_slot(soft_slot), .fifo_drops(up_fifo_drops),
      .lane_clk(lane_clk), .lane_rst(lane_rst), .dn_lock(dn_lock), .far_lock(dn_far_lock),
      .lane_d(up_d), .training(up_training), .late_vectors(up_late), .missing_vectors(up_missing)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TX STREAM
  // Words of a downlink slot start at the precoder's slot start and are paced at
  // 35 of every 36 core_clk cycles, the TX link's average rate.
  int tx_queue [$], soft_queue [$];

  always @(posedge core_clk) begin
    if (pre_slot_start && pre_type == 2'd2) tx_queue.push_back(int'(pre_slot));
    if (smp_valid && smp_index == 18'd0) soft_queue.push_back(int'(smp_slot));
  end

  // Stimulus changes on the falling edge, away from the edge that samples it.
  initial begin
    forever begin
      int slot;
      @(negedge core_clk);
      if (tx_queue.size() != 0) begin
        slot = tx_queue.pop_front();
        for (int w = 0; w < SAMPLES / 3; w++) begin
          tx_valid = 1'b1;
          tx_slot  = 5'(slot);
          tx_index = 18'(3 * w);
          tx_data  = {tx_pattern(slot, 3*w+2), tx_pattern(slot, 3*w+1), tx_pattern(slot, 3*w)};
          @(negedge core_clk);
          if (w % 35 == 34) begin
            tx_valid = 1'b0;
            @(negedge core_clk);
          end
        end
        tx_valid = 1'b0;
      end
    end
  end

  // SOFT STREAM
  // A slot's vectors follow its first sample at the sample rate.
  initial begin
    forever begin
      int      slot;
      realtime start;
      @(negedge core_clk);
      if (soft_queue.size() != 0) begin
        slot  = soft_queue.pop_front();
        start = $realtime;
        for (int v = 0; v < 8400; v++) begin
          while ($realtime < start + real'(v) * (SLOT_PS / 8400.0)) @(negedge core_clk);
          soft_valid = 1'b1;
          soft_slot  = 5'(slot);
          soft_vec   = 14'(v);
          for (int u = 0; u < 6; u++) soft_data[16*u +: 16] = soft_pattern(slot, 6 * v + u);
          @(negedge core_clk);
          soft_valid = 1'b0;
        end
      end
    end
  end

  // RADIO CHECKS
  int tx_compared = 0, tx_wrong = 0, smp_wrong = 0, smp_words = 0, cal_echoes = 0;

  always @(u_radio.tx_blocks) if (u_radio.tx_blocks > 0) begin
    int slot, block;
    slot  = int'(u_radio.tx_field[16:12]);
    block = int'(u_radio.tx_field[11:0]);
    if (u_radio.tx_check_ok && !u_radio.tx_field[17] && SCHEDULE[2*slot +: 2] == 2'd2
        && u_radio.tx_time > air_start(4) - L_TX_PS) begin
      for (int j = 0; j < 35; j++) begin
        if (u_radio.tx_payload[24*j +: 24] != tx_pattern(slot, 35 * block + j)) begin
          if (tx_wrong < 5) $display("TX slot %0d block %0d sample %0d: %h, expected %h", slot, block, j,
                                     u_radio.tx_payload[24*j +: 24], tx_pattern(slot, 35 * block + j));
          tx_wrong++;
        end
      end
      tx_compared++;
    end
  end

  always @(posedge core_clk) begin
    if (smp_valid) begin
      smp_words++;
      for (int k = 0; k < 3; k++)
        if (smp_data[24*k +: 24] != (u_radio.page_loaded[smp_slot] ?
                                     u_radio.samples[int'(smp_slot) * SAMPLES + int'(smp_index) + k] : 24'd0))
          smp_wrong++;
    end
  end

  always @(posedge rx_sclk) if (cal_echo == 2'b01) cal_echoes++;

  // QAM CHECKS
  int qam_vectors = 0, qam_wrong = 0, qam_zero = 0;

  always @(posedge core_clk) begin
    if (qam_valid) begin
      automatic bit zero = qam_data == '0;
      automatic bit right = 1;
      for (int u = 0; u < 6; u++)
        if (qam_data[8*u +: 8] != u_l2.indices[int'(qam_slot) * SYMBOLS_UP + 6 * int'(qam_vec) + u]) right = 0;
      qam_vectors++;
      if (!right && zero) qam_zero++;
      else if (!right) qam_wrong++;
    end
  end

  // UP-LINK CHECKS
  int up_right = 0, up_wrong = 0, up_missing_symbols = 0;

  always @(u_l2.up_windows) if (u_l2.up_windows > 0) begin
    int slot;
    slot = u_l2.window_slot;
    for (int m = 0; m < SYMBOLS_UP; m++) begin
      int g, block;
      g = m / 15;
      block = 8 * (g / 7) + g % 7;
      if (!u_l2.soft_seen[block]) up_missing_symbols++;
      else if (u_l2.soft_symbols[m] != soft_pattern(slot, m)) up_wrong++;
      else up_right++;
    end
  end

  // SEQUENCE
  initial begin
    #(1.0e6);
    board_rst_n = 1'b1;
    #(air_start(RUN_SLOTS) - L_TX_PS + 20.0e6 - $realtime);

    check(rx_lock && !tx_training && u_radio.training == 0, "radio links locked both ways");
    check(dn_lock && !up_training && u_l2.training == 0, "user links locked both ways");
    check(u_radio.tx_bad_headers == 0 && u_radio.tx_position_errors == 0,
          $sformatf("TX headers: %0d bad, %0d off position", u_radio.tx_bad_headers, u_radio.tx_position_errors));
    check(u_radio.tx_offset_max - u_radio.tx_offset_min < 1000.0,
          $sformatf("TX block timing against air minus L_tx: %0.1f to %0.1f ns", u_radio.tx_offset_min / 1.0e3,
                    u_radio.tx_offset_max / 1.0e3));
    check(tx_compared == 2 * BLOCKS && tx_wrong == 0,
          $sformatf("downlink TX blocks %0d of %0d, %0d samples wrong", tx_compared, 2 * BLOCKS, tx_wrong));
    // the calibration slot gets no words here, 12 or 13 a block
    check(tx_late == 0 && tx_missing == 47360 && tx_stray == 0 && tx_fifo_drops == 0,
          $sformatf("TX late %0d, missing %0d (47,360 in the calibration slot), stray %0d, FIFO drops %0d",
                    tx_late, tx_missing, tx_stray, tx_fifo_drops));
    check(u_radio.cal_applied.exists(2) && cal_echoes > 0, "CAL sent in TX slot 2 and echoed by the radio");
    check(smp_wrong == 0 && smp_words > 4 * SAMPLES / 3, $sformatf("RX samples %0d words, %0d wrong", smp_words,
                                                                   smp_wrong));
    check(rx_crc_errors == 0 && rx_fifo_drops == 0, "no RX CRC errors or FIFO drops");
    check(qam_vectors == 2 * 8400 && qam_wrong == 0 && qam_zero == 0,
          $sformatf("QAM vectors %0d, %0d wrong, %0d zero", qam_vectors, qam_wrong, qam_zero));
    check(dn_parity == 0 && dn_lost == 0 && dn_missing == 0 && dn_late == 0 && dn_fifo_drops == 0,
          $sformatf("down link: parity %0d, lost %0d, missing %0d, late %0d, drops %0d", dn_parity, dn_lost,
                    dn_missing, dn_late, dn_fifo_drops));
    check(u_l2.up_windows >= 4 && up_wrong == 0 && up_missing_symbols == 0,
          $sformatf("up windows %0d: %0d soft symbols right, %0d wrong, %0d missing", u_l2.up_windows, up_right,
                    up_wrong, up_missing_symbols));
    check(up_late == 0 && up_missing == 0 && up_fifo_drops == 0,
          $sformatf("up link: late %0d, missing %0d, drops %0d", up_late, up_missing, up_fifo_drops));
    check(u_l2.up_type_errors == 0 && u_l2.up_spare_errors == 0 && u_l2.up_cut_windows == 0,
          $sformatf("up blocks: %0d type, %0d spare errors, %0d cut windows", u_l2.up_type_errors,
                    u_l2.up_spare_errors, u_l2.up_cut_windows));

    $display("tb_links: TX offset %0.1f ns", u_radio.tx_offset_min / 1.0e3);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_links failed");
    $finish;
  end

endmodule
