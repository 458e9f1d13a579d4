`timescale 1ps / 1fs

module tb_models;

  import tb_link_pkg::*;

  localparam real TRIG_PS   = 60.0 * 1.0e6 / 30.72 * 30.72;   // 60 us
  localparam real L_RX_PS   = 80.0e6;
  localparam real MAX_SKEW  = 2.0 * BIT_PS;
  localparam real END_PS    = `ifdef TB_SHORT 300.0e6 `else TRIG_PS + L_RX_PS + 4.0 * SLOT_PS + 20.0e6 `endif;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // RADIO IN LOOPBACK
  // The radio's TX receiver reads the radio's own RX link, undoing the lane
  // skew, so its header timing is expected L_rx after air.
  logic        rx_clk;
  logic [13:0] rx_data;

  radio_model #(
      .TRIG_PS    (TRIG_PS),
      .L_RX_PS    (L_RX_PS),
      .L_TX_PS    (-L_RX_PS),
      .MAX_SKEW_PS(MAX_SKEW),
      .TX_SKEW_PS (MAX_SKEW)
  ) u_radio (
      .radio_rx_clk (rx_clk),
      .radio_rx_data(rx_data),
      .radio_tx_clk (rx_clk),
      .radio_tx_data(rx_data),
      .card_lock    (1'b0)
  );

  // every data block against the played samples
  int radio_blocks = 0, radio_mismatches = 0, radio_error_blocks_seen = 0;

  always @(u_radio.tx_blocks) if (u_radio.tx_blocks > 0) begin
    int slot, block, page;
    if (u_radio.tx_check_ok && !u_radio.tx_field[17]) begin
      slot  = int'(u_radio.tx_field[16:12]);
      block = int'(u_radio.tx_field[11:0]);
      radio_blocks++;
      for (int j = 0; j < 35; j++) begin
        logic [23:0] expected;
        expected = u_radio.page_loaded[slot] ? u_radio.samples[slot * SAMPLES + 35 * block + j] : 24'd0;
        `ifdef TB_FAULT_LOOPBACK_SAMPLE
        if (slot == 1 && block == 7 && j == 3) expected = expected ^ 24'h1;
        `endif
        if (u_radio.tx_payload[24*j +: 24] != expected) begin
          if (radio_mismatches < 5)
            $display("radio loopback: slot %0d block %0d sample %0d %h, sent %h", slot, block, j,
                     u_radio.tx_payload[24*j +: 24], expected);
          radio_mismatches++;
        end
      end
    end
  end

  // L2 DOWN LINK INTO A MONITOR
  logic       dn_clk, up_clk;
  logic [1:0] dn_data;
  logic [3:0] up_data;

  l2_model #(
      .TRIG_PS    (TRIG_PS),
      .MAX_SKEW_PS(MAX_SKEW)
  ) u_l2 (
      .user_dn_clk (dn_clk),
      .user_dn_data(dn_data),
      .user_up_clk (up_clk),
      .user_up_data(up_data),
      .card_lock   (1'b0)
  );

  logic        dn_locked, dn_sync_ok, dn_check_ok;
  int          dn_blocks, dn_lock_losses;
  logic [27:0] dn_field;
  logic [119:0] dn_payload;
  realtime     dn_time;

  lane_monitor #(
      .LANES      (2),
      .KIND       (KIND_DOWN),
      .MAX_SKEW_PS(MAX_SKEW),
      .SKEW_STEP  (1)
  ) u_dn_monitor (
      .clk_pad    (dn_clk),
      .data_pad   (dn_data),
      .enable     (1'b1),
      .locked     (dn_locked),
      .block_count(dn_blocks),
      .field      (dn_field),
      .payload    (dn_payload),
      .sync_ok    (dn_sync_ok),
      .check_ok   (dn_check_ok),
      .block_time (dn_time),
      .lock_losses(dn_lock_losses)
  );

  int dn_windows = 0, dn_k = -1, dn_slot = -1, dn_bad = 0, dn_index_errors = 0, dn_frame_errors = 0;
  int dn_window_length [$];
  realtime dn_window_time [$];

  always @(dn_blocks) if (dn_blocks > 0) begin
    logic [1:0] kind;
    kind = dn_field[1:0];
    if (!dn_check_ok) begin
      dn_bad++;
      if (dn_k >= 0) dn_k++;
    end else if (kind == 2'd2) begin
      if (dn_k >= 0) dn_window_length.push_back(dn_k + 1);
      dn_windows++;
      dn_k = 0;
      dn_slot = -1;
      dn_window_time.push_back(dn_time);
    end else if (kind == 2'd1) begin
      if (dn_k < 0) dn_frame_errors++;
      else dn_k++;
    end else begin
      if (dn_k >= 0) dn_window_length.push_back(dn_k + 1);
      dn_k = -1;
    end

    if (dn_check_ok && dn_k >= 0) begin
      if (dn_k % 8 == 7) begin
        if (dn_slot < 0) dn_slot = int'(dn_payload[4:0]);
        if (dn_payload[119:5] != '0 || int'(dn_payload[4:0]) != dn_slot) dn_frame_errors++;
      end else if (dn_slot >= 0 || dn_k < 7) begin
        int group, slot;
        group = 7 * (dn_k / 8) + dn_k % 8;
        // the window's slot is known from block 7, so the first seven blocks are
        // checked against the slot the window was planned for
        slot = dn_windows == 1 ? 2 : 3;
        for (int j = 0; j < 15; j++)
          if (dn_payload[8*j +: 8] != u_l2.indices[slot * SYMBOLS_UP + 15 * group + j]) dn_index_errors++;
      end
    end
  end

  // UP-LINK SOURCE AS THE CARD WOULD SEND IT
  localparam longint UP_WINDOW0 = 400;
  localparam longint UP_WINDOW1 = UP_WINDOW0 + BLOCKS + 50;
  localparam longint UP_BAD     = UP_WINDOW1 + 21;

  longint      up_number;
  logic [255:0] up_words;
  realtime     up_start;

  lane_source #(.LANES(4), .ORIGIN_PS(5.0e3)) u_up_source (
      .clk_pad     (up_clk),
      .data_pad    (up_data),
      .block_number(up_number),
      .block_words (up_words),
      .block_start (up_start)
  );

  function automatic logic [15:0] soft_pattern(input int slot, input int m);
    return 16'((m * 40503 + slot * 77 + 5) & 16'hFFFF);
  endfunction

  always @(up_number) begin
    logic [7:0]   f;
    logic [239:0] p;
    longint       k;
    int           slot, group;
    bit           open, train;
    train = up_number < 40;
    open  = 0;
    slot  = 0;
    k     = 0;
    if (up_number >= UP_WINDOW0 && up_number < UP_WINDOW0 + BLOCKS) begin
      open = 1;
      k    = up_number - UP_WINDOW0;
      slot = 7;
    end else if (up_number >= UP_WINDOW1 && up_number < UP_WINDOW1 + BLOCKS) begin
      open = 1;
      k    = up_number - UP_WINDOW1;
      slot = 8;
    end
    p = '0;
    if (open && k % 8 == 7) p[4:0] = 5'(slot);
    else if (open) begin
      group = int'(7 * (k / 8) + k % 8);
      for (int j = 0; j < 15; j++) p[16*j +: 16] = soft_pattern(slot, 15 * group + j);
    end
    f = up_field(train ? 2'd3 : !open ? 2'd0 : k == 0 ? 2'd2 : 2'd1, up_number >= 10,
                 open && k % 8 == 7);
    if (up_number == UP_BAD) f[5] = !f[5];
    `ifdef TB_FAULT_LOOPBACK_SPARE
    if (up_number == UP_WINDOW0 + 15) f = up_field(2'd1, 1'b1, 1'b0);
    `endif
    for (int l = 0; l < 4; l++) up_words[64*l +: 64] = {2'b10, f[2*l +: 2], train ? TRAIN_PAYLOAD : p[60*l +: 60]};
  end

  int up_checked = 0, up_soft_errors = 0, up_missing = 0;

  always @(u_l2.up_windows) if (u_l2.up_windows > 0) begin
    int slot;
    slot = u_l2.up_windows == 1 ? 7 : 8;
    for (int m = 0; m < SYMBOLS_UP; m++) begin
      int g, block;
      g = m / 15;
      block = 8 * (g / 7) + g % 7;
      if (!u_l2.soft_seen[block]) up_missing++;
      else if (u_l2.soft_symbols[m] != soft_pattern(slot, m)) up_soft_errors++;
      else up_checked++;
    end
  end

  // SCENARIO
  initial begin
    u_radio.error_first = longint'(2 * BLOCKS + 100);     // slot 2, block 100
    u_radio.error_count = 5;
    u_radio.error_lane  = 3;
    u_l2.late_ps[3]     = 3.0e6;
    `ifdef TB_FAULT_LOOPBACK_LATE
    u_l2.late_ps[3]     = 0.0;
    `endif
    u_l2.error_first    = 0;
    u_l2.error_count    = 0;
    #(TRIG_PS + 1.0e9 - 80.0e6 - 20.0e6 + 40.0 * BLOCK_PS);
    u_l2.error_first = u_l2.block_number + 30;
    u_l2.error_count = 3;
  end

  initial begin
    #(END_PS);
    $display("radio training %0d blocks %0d bad %0d up windows %0d", u_radio.training, u_radio.tx_blocks, u_radio.tx_bad_headers, u_l2.up_windows);

    // radio
    check(u_radio.tx_locked && u_radio.tx_lock_losses == 0, "radio loopback receiver locked without loss");
    check(u_radio.training == 0 && u_radio.tx_training_blocks > 64, "radio trained, then sent data");
    check(radio_blocks >= 4 * BLOCKS - 5, $sformatf("radio loopback data blocks %0d", radio_blocks));
    check(radio_mismatches == 0, $sformatf("radio loopback sample mismatches %0d", radio_mismatches));
    check(u_radio.tx_bad_headers == 5 && u_radio.rx_errors_sent == 5,
          $sformatf("radio CRC errors sent %0d, seen %0d", u_radio.rx_errors_sent, u_radio.tx_bad_headers));
    check(u_radio.tx_position_errors == 0, $sformatf("radio header positions, %0d wrong", u_radio.tx_position_errors));
    check(u_radio.tx_offset_max - u_radio.tx_offset_min < 2.0 * 1500.0 + 2.0 && u_radio.tx_offset_max < 1502.0
          && u_radio.tx_offset_min > -1502.0,
          $sformatf("radio block timing %0.1f to %0.1f ps", u_radio.tx_offset_min, u_radio.tx_offset_max));
    u_radio.judge_pending(1'b1);
    check(u_radio.tx_mute_errors == 0 && u_radio.tx_epoch_errors == 0, "radio mute and epoch fields");

    // L2 down link
    check(dn_locked && dn_lock_losses == 0, "L2 down-link monitor locked without loss");
    check(dn_windows == 2, $sformatf("L2 down windows %0d", dn_windows));
    check(dn_window_length.size() == 2 && dn_window_length[0] == BLOCKS && dn_window_length[1] == BLOCKS,
          "L2 down windows of 3,840 blocks");
    if (dn_window_time.size() == 2)
      check(dn_window_time[1] - dn_window_time[0] > SLOT_PS + 3.0e6 - BLOCK_PS
            && dn_window_time[1] - dn_window_time[0] < SLOT_PS + 3.0e6 + BLOCK_PS,
            $sformatf("late window 3 us after its slot, %0.3f us", (dn_window_time[1] - dn_window_time[0]) / 1.0e6));
    else check(0, "two window start times");
    check(dn_index_errors == 0 && dn_frame_errors == 0,
          $sformatf("L2 down indices and spare blocks, %0d and %0d errors", dn_index_errors, dn_frame_errors));
    check(dn_bad == 3, $sformatf("L2 down parity errors %0d", dn_bad));

    // L2 up link
    check(u_l2.up_windows == 2 && u_l2.up_cut_windows == 0, $sformatf("L2 up windows %0d, cut %0d",
          u_l2.up_windows, u_l2.up_cut_windows));
    check(up_soft_errors == 0 && up_checked == 2 * SYMBOLS_UP - 15 && up_missing == 15,
          $sformatf("L2 up soft symbols %0d right, %0d wrong, %0d missing", up_checked, up_soft_errors, up_missing));
    check(u_l2.up_bad_headers == 1 && u_l2.up_type_errors == 0 && u_l2.up_spare_errors == 0,
          $sformatf("L2 up headers: %0d bad, %0d type, %0d spare errors", u_l2.up_bad_headers,
                    u_l2.up_type_errors, u_l2.up_spare_errors));
    check(u_l2.training == 0, "L2 down link left training");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_models failed");
    $finish;
  end

endmodule
