`timescale 1ps / 1ps

module tb_tx_link;

  localparam int LANE_PERIOD = 8138;
  localparam int CORE_PERIOD = 10851;
  localparam int SLOT_CYCLES = 61440;
  localparam int BLOCKS      = 3840;
  localparam int WORDS       = 44800;           // three samples a word
  localparam int SEQS        = 28;
  localparam int START_CYCLE = SLOT_CYCLES - 3000;
  localparam int START_SLOT  = 19;
  localparam int LEAD_BLOCKS = 6;               // producer lead over the block being sent

  `include "tb_check.svh"

  // CLOCKS AND RESETS
  logic lane_clk = 1'b0, core_clk = 1'b0;
  logic lane_rst = 1'b1, core_rst = 1'b1;
  logic lane_rst_ahead = 1'b1, lane_clear = 1'b1;   // the chain's end and the sys_clk lane clears

  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // SYS_CLK HEARTBEAT
  // A toggle every 8 cycles of a 125 MHz sys_clk, as the card's heartbeat. sys_run stops it.
  logic       sys_clk = 1'b0, sys_run = 1'b1;
  logic [3:0] sys_count = '0;
  logic       sys_beat, sys_clk_lost;

  always #4000 if (sys_run) sys_clk = ~sys_clk;
  always @(posedge sys_clk) sys_count <= sys_count + 4'd1;

  assign sys_beat = sys_count[3];

  // DUT
  logic        tx_valid = 1'b0;
  logic [71:0] tx_data = '0;
  logic [17:0] tx_index = '0;
  logic [4:0]  tx_slot = '0;
  logic [15:0] fifo_drops;
  logic        timing_valid = 1'b0;
  logic [4:0]  timing_slot = '0;
  logic [15:0] timing_cycle = '0;
  logic [1:0]  timing_type = '0;
  logic        timing_first_early = 1'b0;
  logic [1:0]  next_type = '0;
  logic        freeze_cal = 1'b0;
  logic        hard_mute = 1'b0;
  logic        rx_lock = 1'b0, far_lock_stable = 1'b0;
  logic [55:0] lane_d;
  logic        training, muted;
  logic [15:0] late_words, missing_words, stray_words;

  tx_link dut (
      .core_clk(core_clk), .core_rst(core_rst),
      .tx_valid(tx_valid), .tx_data(tx_data), .tx_index(tx_index), .tx_slot(tx_slot),
      .tx_type(2'd2), .freeze_cal(freeze_cal), .fifo_drops(fifo_drops),
      .lane_clk(lane_clk), .lane_rst(lane_rst),
      .timing_valid(timing_valid), .timing_slot(timing_slot), .timing_cycle(timing_cycle),
      .timing_type(timing_type), .timing_first_early(timing_first_early), .next_type(next_type),
      .lane_clear_lanes({14{lane_clear}}), .lane_rst_ahead(lane_rst_ahead), .hard_mute_lanes({14{hard_mute}}), .sys_beat(sys_beat), .rx_lock(rx_lock), .far_lock_stable(far_lock_stable),
      .lane_d(lane_d), .training(training), .muted(muted), .sys_clk_lost(sys_clk_lost),
      .late_words(late_words), .missing_words(missing_words), .stray_words(stray_words)
  );

  // SCHEDULE AND SAMPLE VALUES
  // Slot 1 is a calibration slot and slot 2 an uplink slot, every other slot is downlink.
  // The calibration unit converts the downlink slot of sequence 6 into a calibration slot.
  localparam int CONVERTED_SEQ = 6;

  function automatic logic [1:0] slot_type(input int slot);
    if (slot == 1) return 2'd3;
    if (slot == 2) return 2'd0;
    return 2'd2;
  endfunction

  function automatic int seq_slot(input int seq);
    return (START_SLOT + seq) % 20;
  endfunction

  // a sample carries its own index and a tag of the slot sequence, and is never zero
  function automatic logic [23:0] sample(input int seq, input int n);
    return {6'(1 + (seq * 5) % 63), 18'(n)};
  endfunction

  function automatic logic [3:0] crc4(input logic [23:0] bits);
    logic [3:0] state = '0;
    for (int i = 23; i >= 0; i--) state = {state[2:0], 1'b0} ^ ((state[3] ^ bits[i]) ? 4'b0011 : 4'b0000);
    return state;
  endfunction

  function automatic longint global_cycle(input int seq, input int cycle);
    return longint'(seq) * SLOT_CYCLES + cycle - START_CYCLE;
  endfunction

  // BENCH TIMING
  // The bench plays frame timing. Its counter never stops, and timing_valid models a
  // reload after a lane_clk reset.
  longint now = -1;
  int     now_seq, now_cycle;
  bit     valid_wanted = 1'b1;

  always @(posedge lane_clk) begin
    longint position;
    now++;
    position  = now + START_CYCLE;
    now_seq   = int'(position / SLOT_CYCLES);
    now_cycle = int'(position % SLOT_CYCLES);
    #100;
    timing_slot  = 5'(seq_slot(now_seq));
    timing_cycle = 16'(now_cycle);
    timing_first_early = now_cycle % 16 == 15;   // the next cycle starts a block
    timing_type  = slot_type(seq_slot(now_seq));
    next_type    = now_cycle >= SLOT_CYCLES - 897 ? slot_type(seq_slot(now_seq + 1)) : timing_type;
    timing_valid = valid_wanted && !lane_rst;
  end

  // FREEZE_CAL
  // As the calibration unit drives it: set from the freeze of a calibration slot, scheduled
  // or converted, 896 lane_clk cycles before its start, to the next freeze, and cleared by
  // core_rst.
  always @(posedge core_clk) begin
    int frozen;
    frozen = now_cycle >= SLOT_CYCLES - 896 ? now_seq + 1 : now_seq;
    #200;
    freeze_cal = !core_rst && (slot_type(seq_slot(frozen)) == 2'd3
                               || (frozen == CONVERTED_SEQ && !fault("no_convert")));
  end

  // PRODUCER RECORD
  // Per word, the lane cycle of its write (-1 if never written) and whether a reset may
  // have lost it or the FIFO may have refused it.
  longint write_time [SEQS][WORDS];
  bit     maybe_lost [SEQS][WORDS];
  int     prod_seq = 0, prod_word = ((START_CYCLE / 16 + 10) * 35) / 3;
  bit     stall = 1'b0;
  int     skip_modulo = 0;                      // words with w % 997 == 5 are not written in seq 1
  int     written = 0;

  initial begin
    for (int q = 0; q < SEQS; q++)
      for (int w = 0; w < WORDS; w++) begin
        write_time[q][w] = -1;
        maybe_lost[q][w] = 1'b0;
      end
  end

  // producer state is only moved by this process and by the reset scenario
  bit      first_after_reset = 1'b0;
  int      first_seq, first_word;
  longint  first_time = -1;
  int      stray_sent = 0;
  bit      stray_request = 1'b0;

  always @(posedge core_clk) begin
    #200;
    tx_valid = 1'b0;
    if (core_rst || stall || prod_seq >= SEQS) begin
    end else if (stray_request) begin
      // one word two slots ahead and one 6,000 samples ahead of the current block, which is
      // still more than 4,096 ahead when it reaches the head of the FIFO
      tx_valid = 1'b1;
      tx_slot  = 5'(seq_slot(now_seq + 2 * (stray_sent == 0)));
      tx_index = stray_sent == 0 ? 18'(3 * 100) : 18'(((now_cycle / 16) * 35 + 6000) / 3 * 3);
      tx_data  = {3{24'hABCDEF}};
      stray_sent++;
      if (stray_sent % 2 == 0) stray_request = 1'b0;
    end else begin
      while (prod_seq < SEQS && !(slot_type(seq_slot(prod_seq)) inside {2'd2, 2'd3})) begin
        prod_seq++;
        prod_word = 0;
      end
      if (prod_seq < SEQS &&
          now + 16 * LEAD_BLOCKS >= global_cycle(prod_seq, 16 * ((3 * prod_word) / 35))) begin
        if (!(prod_seq == 1 && skip_modulo != 0 && prod_word % skip_modulo == 5)) begin
          tx_valid = 1'b1;
          tx_slot  = 5'(seq_slot(prod_seq));
          tx_index = 18'(3 * prod_word);
          for (int i = 0; i < 3; i++) tx_data[24*i +: 24] = sample(prod_seq, 3 * prod_word + i);
          write_time[prod_seq][prod_word] = now + 1;
          if (fault("producer_skip") && prod_seq == 6 && prod_word == 20000) tx_valid = 1'b0;
          if (first_after_reset) begin
            if (first_count == 0) begin
              first_seq  = prod_seq;
              first_time = now;
            end
            first_words[first_count] = prod_word;
            maybe_lost[prod_seq][prod_word] = 1'b1;
            first_count++;
            if (first_count == FIRST_WRITES) first_after_reset = 1'b0;
          end
          written++;
        end
        prod_word++;
        if (prod_word == WORDS) begin
          prod_seq++;
          prod_word = 0;
        end
      end
    end
  end

  // LINK STATE HISTORY
  // Each level the header follows is remembered with the lane cycle of its last change,
  // and a block prepared within three blocks of a change may show either value.
  localparam int SETTLE = 48;
  longint change_rx_lock = -1000, change_train = -1000, change_mute = -1000;
  bit     mute_hold = 1'b1;                     // the link starts muted
  bit     mute_either = 1'b0;
  bit     prev_rx_lock = 1'b0, prev_train = 1'b1, prev_mute_src = 1'b1;

  // The watchdog mutes within WATCH_BOUND lane_clk cycles of the heartbeat's last edge. The
  // bench raises its own source at the stop and lets either MUTE value pass until then.
  localparam int WATCH_BOUND = 80;
  bit     watch_src = 1'b0;
  longint mute_either_until = -1;
  longint sys_stop_now = -1, sys_stop_edge = -1, sys_back_now = -1;

  always @(posedge lane_clk) begin
    bit train_src, mute_src;
    #50;
    train_src = !(rx_lock && far_lock_stable);
    mute_src  = hard_mute || !valid_wanted || lane_rst || watch_src;
    if (rx_lock != prev_rx_lock) change_rx_lock = now;
    if (train_src != prev_train) change_train = now;
    if (mute_src != prev_mute_src) change_mute = now;
    prev_rx_lock  = rx_lock;
    prev_train    = train_src;
    prev_mute_src = mute_src;
  end

  // MONITOR
  // Lane words are collected at the falling edge, when lane_d and the timing inputs of the
  // cycle are both stable. The header of block k is on lane_d while timing_cycle is 16k + 2.
  logic [63:0] lane_word [14];
  longint      block_start;
  int          block_seq, block_index, nibble = -1;
  longint      nibble_edge [16];
  longint      edge_count = 0;
  longint      lane_rst_release = -1;
  longint      first_check = 48;
  logic        pin_training, pin_muted;

  // mute edge count, to place the asynchronous assertion between lane_clk edges
  longint mute_edge = -1;
  always @(posedge lane_clk) edge_count++;
  always @(posedge hard_mute) mute_edge = edge_count;


  // short hard mute sweep
  localparam int SHORT_MUTE_LATENCY = 5;
  longint short_mute_edge = -1;
  int     short_mute_seq = -1, short_mute_phase = -1, short_mute_blocks = 0;

  // expected counter increments, gathered block by block
  longint expect_missing = 0, expect_late = 0;
  bit     counts_exact = 1'b1;
  int     blocks_checked = 0;

  typedef enum {EXACT, ZERO, EITHER} expect_e;
  bit planted = 1'b0;

  // PLANTED OUTPUT FAULTS
  // Each corrupts what the monitor sees of one block, to show that its check can fail.
  task automatic plant_output_faults();
    if (block_seq == 2 && block_index == 77) begin
      if (fault("sync"))        lane_word[3][63] = 1'b0;
      if (fault("block"))       lane_word[1][61] ^= 1'b1;
      if (fault("slot"))        lane_word[6][60] ^= 1'b1;
      if (fault("train"))       lane_word[8][61] ^= 1'b1;
      if (fault("lock"))        lane_word[9][60] ^= 1'b1;
      if (fault("mute"))        lane_word[9][61] ^= 1'b1;
      if (fault("epoch"))       lane_word[10][60] ^= 1'b1;
      if (fault("cal"))         lane_word[11][60] ^= 1'b1;
      if (fault("crc"))         lane_word[12][60] ^= 1'b1;
      if (fault("lane_order"))  {lane_word[0][59:0], lane_word[1][59:0]} = {lane_word[1][59:0], lane_word[0][59:0]};
      if (fault("status_pins")) pin_training = ~pin_training;
      if (fault("muted_pin"))   pin_muted = ~pin_muted;
    end
    if (fault("train_pattern") && block_seq == 0 && block_index == 3700) lane_word[5][7] ^= 1'b1;
    if (fault("mute_zero") && block_seq == 1 && block_index == 2100) lane_word[5][7] ^= 1'b1;
    if (fault("after_lane_reset") && lane_rst_release >= 0 && block_start < lane_rst_release + 32)
      lane_word[0][60] ^= 1'b1;
  endtask

  function automatic expect_e word_expect(input int seq, input int word, input int block);
    longint written_at = write_time[seq][word];
    if (written_at < 0) return maybe_lost[seq][word] ? EITHER : ZERO;
    if (maybe_lost[seq][word]) return EITHER;
    if (written_at <= global_cycle(seq, 16 * (block - 2))) return EXACT;
    if (written_at >= global_cycle(seq, 16 * block)) return ZERO;
    return EITHER;
  endfunction

  always @(negedge lane_clk) begin
    if (!lane_rst && now >= 0) begin
      if (now_cycle % 16 == 2) begin
        if (nibble == 16) check_block();
        nibble      = 0;
        block_start = now;
        block_seq   = now_seq;
        block_index = now_cycle / 16;
      end
      if (nibble >= 0 && nibble < 16) begin
        for (int l = 0; l < 14; l++) lane_word[l][63 - 4 * nibble -: 4] = lane_d[4 * l +: 4];
        nibble_edge[nibble] = edge_count;
        if (nibble == 8) begin
          pin_training = training;
          pin_muted    = muted;
        end
        nibble++;
      end
    end else if (lane_rst) begin
      nibble = -1;
      check("tx.lane_reset_zero", lane_d == '0 && !fault("lane_reset_zero"), $sformatf("lane_d %h during lane_rst", lane_d));
    end
  end

  task automatic check_block();
    logic [27:0]  field;
    logic [839:0] payload;
    logic [1:0]   sync_bits;
    bit           sync_ok = 1'b1, all_zero = 1'b1;
    bit           want_train, want_lock, want_cal;
    int           slot;
    longint       prepared = block_start - 2;   // lane cycle of the block boundary
    string        where;

    slot  = seq_slot(block_seq);
    where = $sformatf("seq %0d slot %0d block %0d", block_seq, slot, block_index);
    plant_output_faults();
    for (int l = 0; l < 14; l++) begin
      if (lane_word[l] != '0) all_zero = 1'b0;
      if (lane_word[l][63:62] != 2'b10) sync_ok = 1'b0;
      field[2 * l +: 2]    = lane_word[l][61:60];
      payload[60 * l +: 60] = lane_word[l][59:0];
    end

    // the first blocks after a lane_clk reset may be empty, never wrong
    if (lane_rst_release >= 0 && block_start < lane_rst_release + 32 && all_zero) begin
      check("tx.after_lane_reset", 1'b1, "");
      return;
    end
    if (block_start < first_check) return;
    if (lane_rst_release >= 0 && block_start < lane_rst_release + 32)
      check("tx.after_lane_reset", sync_ok && field[11:0] == 12'(block_index), $sformatf("%s: first block after lane_clk reset", where));

    // HEADER
    check("tx.sync", sync_ok, $sformatf("%s: sync bits", where));
    check("tx.block", field[11:0] == 12'(block_index), $sformatf("%s: BLOCK %0d", where, field[11:0]));
    check("tx.slot", field[16:12] == 5'(slot), $sformatf("%s: SLOT %0d", where, field[16:12]));
    check("tx.epoch", field[21:20] == 2'b00, $sformatf("%s: EPOCH %0d", where, field[21:20]));
    want_cal = slot_type(slot) == 2'd3 || block_seq == CONVERTED_SEQ;
    check("tx.cal", field[23:22] == (want_cal ? 2'b01 : 2'b00), $sformatf("%s: CAL %b", where, field[23:22]));
    check("tx.crc", field[27:24] == crc4(field[23:0]), $sformatf("%s: CRC %h, want %h", where, field[27:24], crc4(field[23:0])));
    want_train = !(rx_lock && far_lock_stable);
    if (prepared - change_train > SETTLE)
      check("tx.train", field[17] == want_train, $sformatf("%s: TRAIN %b", where, field[17]));
    want_lock = rx_lock;
    if (prepared - change_rx_lock > SETTLE)
      check("tx.lock", field[18] == want_lock, $sformatf("%s: LOCK %b", where, field[18]));
    check("tx.status_pins", pin_training == field[17] || prepared - change_train <= SETTLE,
          $sformatf("%s: training output %b", where, pin_training));

    // MUTE
    // Hold set by any source, lifted only at block 0 after the sources have settled low.
    if (prev_mute_src || prepared - change_mute <= SETTLE || prepared <= mute_either_until) begin
      mute_either = prepared - change_mute <= SETTLE || prepared <= mute_either_until;
      mute_hold   = 1'b1;
    end else if (block_index == 0) begin
      mute_either = 1'b0;
      mute_hold   = 1'b0;
    end
    if (!mute_either)
      check("tx.mute", field[19] == mute_hold, $sformatf("%s: MUTE %b, want %b", where, field[19], mute_hold));
    else
      mute_hold = field[19];
    check("tx.muted_pin", pin_muted == field[19] || mute_either, $sformatf("%s: muted output %b", where, pin_muted));

    // SYS_CLK STOPPED
    // A block that starts WATCH_BOUND cycles after the heartbeat stopped is muted and empty,
    // until the mute lifts at the first slot start after the heartbeat's return.
    if (sys_stop_now >= 0 && block_seq == 7 && block_start >= sys_stop_now + WATCH_BOUND && !field[17]) begin
      check("tx.sys_clk_stop", payload == '0 && (field[19] || block_start < sys_stop_now + WATCH_BOUND + SETTLE),
            $sformatf("%s: MUTE %b, payload %s, %0d cycles after the heartbeat stopped", where, field[19],
                      payload == '0 ? "zero" : "not zero", block_start - sys_stop_now));
    end

    // SHORT HARD MUTE
    // A header loaded five or more edges after the pulse carries MUTE, two for the
    // synchronizer and two for the header stages, and every nibble after the pulse is zero.
    if (short_mute_edge >= 0 && block_seq == short_mute_seq && nibble_edge[15] > short_mute_edge) begin
      if (nibble_edge[0] - 1 >= short_mute_edge + SHORT_MUTE_LATENCY)
        check("tx.short_mute_held", field[19] == 1'b1,
              $sformatf("%s: MUTE 0, %0d edges after a 2-cycle hard mute at phase %0d", where,
                        nibble_edge[0] - short_mute_edge, short_mute_phase));
      for (int i = 1; i < 16; i++)
        if (nibble_edge[i] > short_mute_edge)
          for (int l = 0; l < 14; l++)
            check("tx.short_mute_held", payload[60 * l + 63 - 4 * i -: 4] == 4'h0,
                  $sformatf("%s: nibble %0d lane %0d not zero %0d edges after a 2-cycle hard mute at phase %0d",
                            where, i, l, nibble_edge[i] - short_mute_edge, short_mute_phase));
      short_mute_blocks++;
      if (!field[19]) return;
    end

    // PAYLOAD
    if (field[17]) begin
      check("tx.train_pattern", payload == {14{60'hCCC_CCCC_CCCC_CCCC}}, $sformatf("%s: training payload", where));
      counts_exact &= !(slot_type(slot) inside {2'd2, 2'd3});
      return;
    end
    if (field[19]) begin
      check("tx.mute_zero", payload == '0, $sformatf("%s: payload of a muted block", where));
      if (slot_type(slot) inside {2'd2, 2'd3}) count_block(block_seq, block_index, payload, 1'b0);
      return;
    end
    check_payload(slot, where, payload);
  endtask

  // Per nibble against the hard-mute assertion, then per sample against the producer.
  task automatic check_payload(input int slot, input string where, input logic [839:0] payload);
    logic [839:0] want;
    bit           mute_cut [16];
    bit           cut_any = 1'b0;
    expect_e      kind;
    int           n, word;
    logic [23:0]  got_sample;

    // the block on the lanes when the watchdog fires is cut by its clear
    if (sys_stop_now >= 0 && block_start >= sys_stop_now && block_start < sys_stop_now + WATCH_BOUND + SETTLE
        && sys_back_now < 0) begin
      for (int i = 1; i < 16; i++)
        if (nibble_edge[i] >= sys_stop_edge + WATCH_BOUND)
          for (int l = 0; l < 14; l++)
            check("tx.sys_clk_stop", payload[60 * l + 63 - 4 * i -: 4] == 4'h0,
                  $sformatf("%s: nibble %0d lane %0d not zero %0d edges after the heartbeat stopped", where, i, l,
                            nibble_edge[i] - sys_stop_edge));
      return;
    end

    for (int i = 1; i < 16; i++) begin
      mute_cut[i] = hard_mute && mute_edge >= 0 && nibble_edge[i] >= mute_edge + 1;
      cut_any |= mute_cut[i];
    end
    if (cut_any) begin
      for (int j = 0; j < 35; j++) want[24 * j +: 24] = sample(block_seq, 35 * block_index + j);
      for (int i = 1; i < 16; i++)
        for (int l = 0; l < 14; l++) begin
          logic [3:0] got_nibble, want_nibble;
          got_nibble  = payload[60 * l + 63 - 4 * i -: 4];
          want_nibble = want[60 * l + 63 - 4 * i -: 4];
          if (fault("hard_mute_async") && i == 15 && l == 0) got_nibble = 4'h1;
          if (nibble_edge[i] >= mute_edge + 1)
            check("tx.hard_mute_async", got_nibble == 4'h0, $sformatf("%s: nibble %0d lane %0d not zero %0d edges after hard_mute",
                                                                 where, i, l, nibble_edge[i] - mute_edge));
        end
      return;
    end

    for (int j = 0; j < 35; j++) begin
      n          = 35 * block_index + j;
      word       = n / 3;
      got_sample = payload[24 * j +: 24];
      if (fault("payload") && block_seq == 6 && block_index == 1234 && j == 17) got_sample ^= 24'h000100;
      if (fault("placement") && block_seq == 6 && block_index == 1235 && j == 5) got_sample = payload[24 * 6 +: 24];
      if (fault("uplink_zero") && block_seq == 3 && block_index == 500 && j == 3) got_sample = 24'h000001;
      if (fault("missing_zero") && !planted && word_expect(block_seq, word, block_index) == ZERO) begin
        got_sample = sample(block_seq, n);
        planted = 1'b1;
      end
      if (fault("either") && !planted && word_expect(block_seq, word, block_index) == EITHER) begin
        got_sample = 24'h000001;
        planted = 1'b1;
      end
      if (!(slot_type(slot) inside {2'd2, 2'd3})) begin
        check("tx.uplink_zero", got_sample == '0, $sformatf("%s: sample %0d in an uplink slot", where, n));
        continue;
      end
      kind = word_expect(block_seq, word, block_index);
      if (block_seq == first_seq && first_count > 0 && n % 3 == 0)
        foreach (first_words[i])
          if (i < first_count && first_words[i] == word) begin
            if (got_sample == '0) first_zero++;
            else first_sent++;
          end
      if (kind == EXACT)
        check("tx.payload", got_sample == sample(block_seq, n),
              $sformatf("%s: sample %0d got %h want %h", where, n, got_sample, sample(block_seq, n)));
      else if (kind == ZERO)
        check("tx.missing_zero", got_sample == '0, $sformatf("%s: sample %0d should be zero, got %h", where, n, got_sample));
      else
        check("tx.either", got_sample == '0 || got_sample == sample(block_seq, n),
              $sformatf("%s: sample %0d got %h, neither zero nor %h", where, n, got_sample, sample(block_seq, n)));

      // design review 9: a nonzero sample names its own antenna and subcarrier
      if (got_sample != '0) begin
        int          sent_n = int'(got_sample[17:0]);
        logic [23:0] want_sample = sample(block_seq, n);
        check("tx.index_kept", sent_n % 16 == n % 16 && (sent_n / 16) % 1200 == (n / 16) % 1200 &&
                               got_sample[23:18] == want_sample[23:18],
              $sformatf("%s: position of antenna %0d subcarrier %0d holds antenna %0d subcarrier %0d",
                        where, n % 16, (n / 16) % 1200, sent_n % 16, (sent_n / 16) % 1200));
      end
    end
    if (slot_type(slot) inside {2'd2, 2'd3}) count_block(block_seq, block_index, payload, 1'b1);
    blocks_checked++;
  endtask

  // Missing and late words a block should have counted, per word and block. Whether a
  // zero word was late is only known at the end of the segment, when it may have been written.
  typedef struct {int seq; int word; int block;} pair_t;
  pair_t zero_pairs [$];

  task automatic count_block(input int seq, input int block, input logic [839:0] payload, input bit seen);
    int first_word = (35 * block) / 3, last_word = (35 * block + 34) / 3;
    for (int w = first_word; w <= last_word; w++) begin
      expect_e kind = word_expect(seq, w, block);
      bit      zero = 1'b1;
      if (kind == EITHER && !seen) begin
        counts_exact = 1'b0;
        continue;
      end
      for (int n = 3 * w; n < 3 * w + 3; n++)
        if (n >= 35 * block && n < 35 * block + 35 && payload[24 * (n - 35 * block) +: 24] != '0) zero = 1'b0;
      if (kind == EXACT || (kind == EITHER && !zero)) continue;
      expect_missing++;
      zero_pairs.push_back('{seq, w, block});
    end
  endtask

  // COUNTER SEGMENTS
  // Counters are compared over stretches that start and end in clean traffic.
  bit dump_pairs = $test$plusargs("dump_pairs");
  logic [15:0] cnt_missing, cnt_late, cnt_stray;

  task automatic segment_begin();
    cnt_missing  = missing_words;
    cnt_late     = late_words;
    cnt_stray    = stray_words;
    expect_missing = 0;
    expect_late    = 0;
    counts_exact   = 1'b1;
    zero_pairs.delete();
  endtask

  task automatic segment_end(input string name, input bit with_late, input int strays);
    logic [15:0] got_missing = missing_words - cnt_missing;
    logic [15:0] got_late    = late_words - cnt_late;
    logic [15:0] got_stray   = stray_words - cnt_stray;
    foreach (zero_pairs[i])
      if (write_time[zero_pairs[i].seq][zero_pairs[i].word] >= 0 && !maybe_lost[zero_pairs[i].seq][zero_pairs[i].word])
        expect_late++;
    if (dump_pairs) foreach (zero_pairs[i])
      $display("pair %s seq %0d word %0d block %0d written %0d block start %0d", name, zero_pairs[i].seq, zero_pairs[i].word,
               zero_pairs[i].block, write_time[zero_pairs[i].seq][zero_pairs[i].word],
               global_cycle(zero_pairs[i].seq, 16 * zero_pairs[i].block));
    if (fault("count") && name == "missing") got_missing++;
    if (fault("late") && name == "missing") got_late++;
    if (fault("count_exact") && name == "missing") counts_exact = 1'b0;
    check("tx.count_exact", counts_exact, $sformatf("%s: a block with an undecided word went unobserved", name));
    check("tx.missing_count", got_missing == 16'(expect_missing),
          $sformatf("%s: missing_words +%0d, payload shows %0d", name, got_missing, expect_missing));
    if (with_late)
      check("tx.late_count", got_late == 16'(expect_late),
            $sformatf("%s: late_words +%0d, payload shows %0d", name, got_late, expect_late));
    check("tx.stray_count", got_stray == 16'(strays), $sformatf("%s: stray_words +%0d, want %0d", name, got_stray, strays));
    $display("segment %s: missing +%0d, late +%0d, stray +%0d", name, got_missing, got_late, got_stray);
  endtask

  // SCENARIO
  task automatic wait_block(input int seq, input int block);
    wait (now_seq > seq || (now_seq == seq && now_cycle >= 16 * block + 5));
    @(negedge lane_clk);
  endtask

  // The card lets the lane clears go first, from sys_clk between lane_clk edges, then
  // lane_rst_ahead on an edge, and lane_rst two edges after it.
  task automatic release_lane_reset();
    lane_clear = 1'b0;
    @(posedge lane_clk);
    #50 lane_rst_ahead = 1'b0;
    repeat (2) @(posedge lane_clk);
    #50 lane_rst = 1'b0;
  endtask

  logic [15:0] drops_before;

  initial begin
    int writes_before;

    // start in training, neither lock
    repeat (6) @(posedge lane_clk);
    #1300 core_rst = 1'b0;
    #2100 release_lane_reset();

    wait_block(0, 3680);
    rx_lock = 1'b1;
    wait_block(0, 3720);
    far_lock_stable = 1'b1;

    // a lane clear without lane_rst, which opens no load gate
    if (fault("clear_alone")) begin
      wait_block(1, 100);
      #2300 lane_clear = 1'b1;
      #(40 * LANE_PERIOD) lane_clear = 1'b0;
    end

    // slot 0: missing words, two stray words, hard mute in mid-slot
    skip_modulo = 997;
    wait_block(1, 200);
    segment_begin();
    wait_block(1, 400);
    stray_request = !fault("stray");
    wait_block(1, 1800);
    segment_end("missing", 1'b1, 2);

    // hard mute between edges, held 2 us, released in mid-slot
    wait_block(1, 2000);
    #3300 hard_mute = 1'b1;
    #2000000 hard_mute = 1'b0;

    // calibration slot: a 1 us stall, then a 1 us core_clk reset
    wait_block(2, 100);
    segment_begin();
    wait_block(2, 1000);
    #2100 stall = 1'b1;
    #1000000 stall = 1'b0;
    wait_block(2, 1900);
    segment_end("stall", 1'b1, 0);

    wait_block(2, 2300);
    segment_begin();
    wait_block(2, 2500);
    #4700;
    @(posedge core_clk);
    #1000;
    core_rst = 1'b1;
    for (int w = 0; w < WORDS; w++)
      if (write_time[2][w] >= 0 && write_time[2][w] >= now - 4000) maybe_lost[2][w] = 1'b1;
    #1000000;
    @(posedge core_clk);
    #100;
    drops_before = fifo_drops;
    core_rst = 1'b0;
    // resume at the current position, first write in the first cycle after the reset
    prod_word = ((now_cycle / 16 + LEAD_BLOCKS) * 35) / 3 + 1;
    first_after_reset = 1'b1;
    repeat (40) @(posedge core_clk);
    #300;
    wait_block(2, 3700);
    segment_end("core_reset", 1'b0, 0);
    wait_block(3, 3000);

    // uplink slot, nothing sent and nothing counted
    segment_begin();
    wait_block(3, 3800);
    segment_end("uplink", 1'b0, 0);

    // lane_clk reset alone in mid-traffic; frame timing reloads in mid-slot 4
    wait_block(4, 1500);
    drops_before = fifo_drops;
    writes_before = written;
    @(posedge lane_clk);
    #2900;
    lane_rst = 1'b1;
    lane_rst_ahead = 1'b1;
    lane_clear = 1'b1;
    far_lock_stable = 1'b0;
    rx_lock = 1'b0;
    valid_wanted = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      maybe_lost[4][w] = 1'b1;
      maybe_lost[5][w] = 1'b1;
    end
    #1000000;
    // Release so that the second cycle after the reset starts a block. That is the first
    // block start the link can take, because it registers the early pulse under lane_rst.
    wait (now_cycle % 16 == 12);
    #2300 release_lane_reset();
    lane_rst_release = now + 1;
    wait_block(4, 1700);
    check("tx.lane_reset_drops", !fault("lane_reset_drops") && 16'(fifo_drops - drops_before) > 0 &&
          16'(fifo_drops - drops_before) <= 16'(written - writes_before),
          $sformatf("fifo_drops +%0d over the lane_clk reset", 16'(fifo_drops - drops_before)));
    rx_lock = 1'b1;
    wait_block(4, 1800);
    far_lock_stable = 1'b1;
    wait_block(5, 9830 / 16);
    valid_wanted = 1'b1;

    // after the reset: every sample at its position
    wait_block(6, 100);
    segment_begin();
    wait_block(6, 3800);
    segment_end("after_lane_reset", 1'b1, 0);
    wait_block(7, 8);

    // sys_clk stops between edges in unmuted traffic, with hard_mute left low as the
    // stopped fault monitor leaves it. A lane_clk reset in the stop must not open the payload.
    wait_block(7, 200);
    #1700;
    sys_run = 1'b0;
    watch_src = 1'b1;
    sys_stop_now  = now;
    sys_stop_edge = edge_count;
    mute_either_until = now + WATCH_BOUND + SETTLE;
    wait_block(7, 600);
    check("tx.sys_clk_lost", sys_clk_lost == 1'b1, "sys_clk_lost set while the heartbeat is stopped");
    @(posedge lane_clk);
    #2900;
    lane_rst = 1'b1;
    lane_rst_ahead = 1'b1;
    lane_clear = 1'b1;
    for (int w = 0; w < WORDS; w++) maybe_lost[7][w] = 1'b1;
    #1000000;
    wait (now_cycle % 16 == 12);
    #2300 release_lane_reset();
    lane_rst_release = now + 1;
    // the lock synchronizers read low for two edges after the reset
    change_train   = now;
    change_rx_lock = now;
    wait_block(7, 700);
    check("tx.sys_clk_lost", sys_clk_lost == 1'b1, "sys_clk_lost kept through the lane_clk reset");
    wait_block(7, 1000);
    #2300;
    sys_run = 1'b1;
    sys_back_now = now;
    repeat (400) @(posedge lane_clk);
    watch_src = 1'b0;
    wait_block(7, 1100);
    check("tx.sys_clk_lost", sys_clk_lost == 1'b0, "sys_clk_lost clear after the heartbeat returned");

    // the mute lifts at the next slot start and data flows again
    writes_before = blocks_checked;
    wait_block(8, 3000);
    check("tx.sys_clk_back", blocks_checked - writes_before > 2900,
          $sformatf("%0d unmuted blocks checked in the slot after the heartbeat returned", blocks_checked - writes_before));

    // A hard mute of two lane_clk cycles at each phase of a block, one downlink slot each.
    // It must hold MUTE and a zero payload until the next slot start.
    for (int seq = 9, phase = 0; phase < 16; seq++) begin
      if (slot_type(seq_slot(seq)) != 2'd2) continue;
      wait (now_seq == seq && now_cycle == 16 * 1000 + phase);
      #3300;
      short_mute_blocks = 0;
      short_mute_seq    = seq;
      short_mute_phase  = phase;
      short_mute_edge   = edge_count;
      hard_mute = 1'b1;
      #(2 * LANE_PERIOD) hard_mute = 1'b0;
      wait_block(seq + 1, 2);
      check("tx.short_mute_held", short_mute_blocks >= BLOCKS - 1000,
            $sformatf("%0d blocks checked after the hard mute at phase %0d", short_mute_blocks, phase));
      phase++;
    end

    check("tx.blocks_seen", blocks_checked > (fault("blocks_seen") ? 100 * BLOCKS : 15000), $sformatf("%0d unmuted blocks checked", blocks_checked));
    finish_checks();
  end

  // PAYLOAD AT THE LANE CLEAR
  // The lane clear lets go between lane_clk edges without a synchronizer, so each lane's
  // next payload value must be zero on every edge while it is set, when it lets go and on
  // the first edge after.
  for (genvar l = 0; l < 14; l++) begin : g_clear_check
    logic cleared = 1'b1;

    always @(posedge lane_clk) begin
      if (lane_clear || cleared)
        check("tx.clear_zero", dut.g_payload[l].payload_next == '0,
              $sformatf("lane %0d: next payload %h with the lane clear set", l, dut.g_payload[l].payload_next));
      cleared = lane_clear;
    end

    always @(negedge lane_clear)
      check("tx.clear_zero", dut.g_payload[l].payload_next == '0,
            $sformatf("lane %0d: next payload %h as the lane clear lets go", l, dut.g_payload[l].payload_next));
  end

  // FIRST WRITES AFTER THE CORE_CLK RESET
  // Each of the first eight writes is either sent at its position or refused and counted
  // in fifo_drops. They are undecided for the payload check and counted here instead.
  localparam int FIRST_WRITES = 8;
  int first_words [FIRST_WRITES];
  int first_count = 0;
  int first_zero = 0, first_sent = 0;

  initial begin
    logic [15:0] drops_after;
    wait (first_time >= 0);
    wait (first_count == FIRST_WRITES);
    repeat (20) @(posedge core_clk);
    drops_after = fifo_drops;
    wait (now_seq > first_seq || now_cycle >= 16 * ((3 * first_words[FIRST_WRITES - 1]) / 35 + 3));
    if (fault("first_write")) drops_after += 16'd1;
    $display("first %0d writes after the core_clk reset: %0d sent, %0d zero, fifo_drops +%0d",
             FIRST_WRITES, first_sent, first_zero, 16'(drops_after - drops_before));
    check("tx.core_reset_first", first_sent + first_zero == FIRST_WRITES &&
          16'(drops_after - drops_before) == 16'(first_zero),
          $sformatf("%0d of the first %0d writes not sent, fifo_drops +%0d", first_zero, FIRST_WRITES,
                    16'(drops_after - drops_before)));
  end

  // A planted-fault run may stop after slot sequence number +until, since its fault is
  // placed early. Checks that would come later then count as not run.
  initial begin
    int stop_seq;
    if ($value$plusargs("until=%d", stop_seq)) begin
      wait (now_seq > stop_seq);
      finish_checks();
    end
  end

  // OUTPUT TRACE
  // +trace=FILE writes every output of the link once a lane_clk cycle, so two builds of the
  // RTL can be compared cycle by cycle.
  string trace_name;
  int    trace_file = 0;

  initial if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");

  always @(posedge lane_clk)
    if (trace_file != 0)
      $fwrite(trace_file, "%h %b%b%b %h %h %h %h\n", lane_d, training, muted, sys_clk_lost,
              late_words, missing_words, stray_words, fifo_drops);

  // Guard against a hung scenario.
  initial if (fault("no_watchdog")) force dut.watch_mute = 1'b0;
  initial if (fault("no_mute_latch")) force dut.mute_seen = 1'b0;

  initial begin
    if (fault("timeout")) #1000000000;
    else #15000000000;
    check("tx.timeout", 1'b0, "scenario did not finish");
    finish_checks();
  end

endmodule
