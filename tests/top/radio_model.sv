`timescale 1ps / 1fs

module radio_model #(
    parameter real    TRIG_PS      = 0.0,
    parameter real    L_RX_PS      = 80.0e6,
    parameter real    L_TX_PS      = 80.0e6,
    parameter real    START_PS     = 20.0e3,     // first bit on the RX link
    parameter real    MAX_SKEW_PS  = 4069.0,
    parameter real    WANDER_PS    = 1500.0,
    parameter real    WANDER_PPM   = 20.0,
    parameter real    TX_SKEW_PS   = 0.0,        // sampling delays of the TX receiver, for loopback
    parameter bit     LOCK_INPUT   = 0           // take the card's lock from card_lock, not from TX headers
) (
    output logic        radio_rx_clk,
    output logic [13:0] radio_rx_data,
    input  logic        radio_tx_clk,
    input  logic [13:0] radio_tx_data,
    input  logic        card_lock
);

  import tb_link_pkg::*;

  localparam int     LANES       = 14;
  localparam real    ORIGIN_PS   = TRIG_PS + L_RX_PS;
  localparam longint FIRST_BLOCK = -longint'($floor((ORIGIN_PS - START_PS) / BLOCK_PS));
  localparam int     CAL_SLOT    = SLOTS;       // memory page of the calibration response
  localparam int     PAGES       = SLOTS + 1;   // pages of one set of radio factors
  localparam int     FACTOR_SETS = 2;

  // SCENARIO
  // Set f of the transmit and receive factors has pages f PAGES to f PAGES + SLOTS.
  logic [23:0] samples [FACTOR_SETS * PAGES * SAMPLES];
  bit          page_loaded [FACTOR_SETS * PAGES];
  string       scenario_dir, out_dir;

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  initial begin
    string name;
    if (!$value$plusargs("scenario=%s", scenario_dir)) scenario_dir = "";
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    for (int page = 0; page < FACTOR_SETS * PAGES; page++) begin
      string prefix;
      prefix = page < PAGES ? "rx" : $sformatf("rx_f%0d", page / PAGES);
      page_loaded[page] = 0;
      name = page % PAGES == CAL_SLOT ? $sformatf("%s/%s_cal.hex", scenario_dir, prefix)
                                      : $sformatf("%s/%s_s%02d.hex", scenario_dir, prefix, page % PAGES);
      if (scenario_dir != "" && file_exists(name)) begin
        $readmemh(name, samples, page * SAMPLES, page * SAMPLES + SAMPLES - 1);
        page_loaded[page] = 1;
      end
    end
  end

  // CONTROL FROM THE TESTBENCH
  // A synthesizer relock changes factors. EPOCH reports it, unless the relock
  // came with a loss of the reference that the card sees itself.
  logic [1:0] epoch = 2'd0;
  int         factors = 0;
  bit         mute  = 0;
  int         error_lane = 0;
  longint     error_first = -1;        // global RX block of the first corrupted header
  int         error_count = 0;
  bit         send_enable = 1;         // cleared to stop the RX link with its clock low

  // STATE
  bit  training = 1;
  int  card_lock_run = 0;
  bit  cal_applied [longint];          // global slot number, from CAL in TX headers
  int  rx_errors_sent = 0;
  int  rx_fd_errors, rx_fd_slots;
  int  slot_factors = -1;              // factors at the first block of the slot being sent

  initial begin
    rx_fd_errors = $fopen({out_dir, "/rx_errors.txt"}, "w");
    rx_fd_slots  = $fopen({out_dir, "/rx_slots.txt"}, "w");
  end

  // TX LINK RECEIVER
  logic        tx_locked;
  int          tx_blocks;
  logic [27:0] tx_field;
  logic [839:0] tx_payload;
  logic        tx_sync_ok, tx_check_ok;
  realtime     tx_time;
  int          tx_lock_losses;
  bit          card_lock_tx = 0;

  // RX LINK
  logic          source_clk;
  logic [13:0]   source_data;
  longint        block_number;
  logic [64*LANES-1:0] block_words;
  realtime       block_start;

  lane_source #(
      .LANES      (LANES),
      .ORIGIN_PS  (ORIGIN_PS),
      .FIRST_BLOCK(FIRST_BLOCK),
      .MAX_SKEW_PS(MAX_SKEW_PS),
      .WANDER_PS  (WANDER_PS),
      .WANDER_PPM (WANDER_PPM)
  ) u_source (
      .clk_pad     (source_clk),
      .data_pad    (source_data),
      .block_number(block_number),
      .block_words (block_words),
      .block_start (block_start)
  );

  assign radio_rx_clk  = send_enable && source_clk;
  assign radio_rx_data = send_enable ? source_data : '0;

  function automatic logic [23:0] sample_of(input longint global_slot, input int slot, input int n);
    int page;
    page = factors * PAGES + (cal_applied.exists(global_slot) ? CAL_SLOT : slot);
    if (page_loaded[page]) return samples[page * SAMPLES + n];
    return '0;
  endfunction

  always @(block_number) begin
    longint      global_slot;
    int          slot, block;
    logic [27:0] f;
    logic [1:0]  cal;
    logic [839:0] p;
    bit          lock_now;

    slot        = slot_of(block_number);
    block       = block_of(block_number);
    global_slot = (block_number + 64'(BLOCKS * SLOTS) * 1000) / BLOCKS - 64'(SLOTS) * 1000;
    cal         = cal_applied.exists(global_slot) ? 2'b01 : 2'b00;

    // each slot's factors at its first and last block, and whether it carried the response
    if (block == 0) slot_factors = factors;
    if (block == BLOCKS - 1 && slot_factors >= 0) begin
      $fdisplay(rx_fd_slots, "%0d %0d %0d %0d", global_slot, slot_factors, factors, cal != 2'b00);
      $fflush(rx_fd_slots);
    end

    // training ends after 64 blocks of far-end lock and restarts when it is lost
    lock_now = LOCK_INPUT ? card_lock : tx_locked && card_lock_tx;
    if (!lock_now) begin
      card_lock_run = 0;
      training      = 1;
    end else begin
      if (card_lock_run < 64) card_lock_run++;
      if (card_lock_run >= 64) training = 0;
    end

    f = radio_field(block, slot, training, LOCK_INPUT ? 1'b1 : tx_locked, mute, epoch, cal);
    `ifdef TB_FAULT_LOOPBACK_CRC
    if (block == 77 && !training) f[27] = !f[27];
    `endif
    if (block_number >= error_first && block_number < error_first + 64'(error_count)) begin
      f[2 * error_lane] = !f[2 * error_lane];
      rx_errors_sent++;
      $fdisplay(rx_fd_errors, "%0d %0d %0d %0d", global_slot / SLOTS, slot, block, training);
    end

    for (int j = 0; j < 35; j++) p[24*j +: 24] = training ? 24'd0 : sample_of(global_slot, slot, 35 * block + j);
    for (int l = 0; l < LANES; l++)
      block_words[64*l +: 64] = {2'b10, f[2*l +: 2], training ? TRAIN_PAYLOAD : p[60*l +: 60]};
  end

  // TX LINK RECEIVER
  lane_monitor #(
      .LANES      (LANES),
      .KIND       (KIND_RADIO),
      .MAX_SKEW_PS(TX_SKEW_PS)
  ) u_monitor (
      .clk_pad    (radio_tx_clk),
      .data_pad   (radio_tx_data),
      .enable     (1'b1),
      .locked     (tx_locked),
      .block_count(tx_blocks),
      .field      (tx_field),
      .payload    (tx_payload),
      .sync_ok    (tx_sync_ok),
      .check_ok   (tx_check_ok),
      .block_time (tx_time),
      .lock_losses(tx_lock_losses)
  );

  // TX HEADERS AND CAPTURE
  int      tx_bad_headers = 0, tx_position_errors = 0, tx_mute_errors = 0, tx_epoch_errors = 0;
  int      tx_data_blocks = 0, tx_training_blocks = 0, tx_muted_blocks = 0;
  bit      tx_timing_seen = 0;                  // an unmuted TX block has come
  real     tx_offset_min = 1.0e12, tx_offset_max = -1.0e12;
  real     air_shift_ps = 0.0;                  // the air timing moved with a late trigger

  // MUTE LIFT
  // MUTE may clear only at block 0 of a TX slot, after a muted block or a jump of the count.
  // Blocks the receiver missed are counted on from the last one it took, and a gap that
  // holds a block 0 leaves the lift unknown.
  int      tx_lift_errors = 0;
  bit      lift_known = 0, lift_open = 0;
  int      lift_slot, lift_block;
  realtime lift_time;
  int      first_open_slot = -1, first_open_block = -1;   // first unmuted block after first_open_from
  realtime first_open_from = 1.0e18, first_open_time = -1.0;
  logic [23:0] capture [SAMPLES];
  bit      captured [BLOCKS];
  longint  capture_slot = -1;
  int      capture_blocks, capture_nonzero, capture_muted, capture_cal;
  int      tx_fd_slots;

  initial begin
    tx_fd_slots = $fopen({out_dir, "/tx_slots.txt"}, "w");
  end

  task automatic flush_capture();
    int fd;
    if (capture_slot < 0) return;
    $fdisplay(tx_fd_slots, "%0d %0d %0d %0d %0d %0d", capture_slot / SLOTS, capture_slot % SLOTS,
              capture_blocks, capture_muted, capture_nonzero, capture_cal);
    $fflush(tx_fd_slots);
    if (capture_nonzero > 0 || capture_cal > 0) begin
      fd = $fopen($sformatf("%s/tx_f%0d_s%02d.hex", out_dir, capture_slot / SLOTS, capture_slot % SLOTS), "w");
      for (int n = 0; n < SAMPLES; n++) begin
        if (captured[n / 35]) $fdisplay(fd, "%06h", capture[n]);
        else $fdisplay(fd, "------");
      end
      $fclose(fd);
    end
    capture_slot = -1;
  endtask

  task automatic check_lift(input int slot, input int block, input bit closed);
    int  elapsed, next_block, next_slot;
    bit  steady;
    elapsed    = int'($floor((tx_time - lift_time) / BLOCK_PS + 0.5));
    next_block = (lift_block + elapsed) % BLOCKS;
    next_slot  = (lift_slot + (lift_block + elapsed) / BLOCKS) % SLOTS;
    steady     = lift_known && elapsed >= 1 && next_block == block && next_slot == slot;
    if (!closed && block != 0 && !(steady && lift_open) && !(steady && lift_block + elapsed >= BLOCKS)) begin
      if (tx_lift_errors < 5)
        $display("radio_model: MUTE clear at block %0d of TX slot %0d at %0t, %s", block, slot, tx_time,
                 !steady ? "after a jump of the count" : "after a muted block");
      tx_lift_errors++;
    end
    if (!closed && first_open_time < 0.0 && tx_time >= first_open_from) begin
      first_open_time  = tx_time;
      first_open_slot  = slot;
      first_open_block = block;
    end
    lift_known = 1;
    lift_open  = !closed;
    lift_slot  = slot;
    lift_block = block;
    lift_time  = tx_time;
  endtask

  // MUTED PAYLOAD
  // A muted block with a payload is judged at the next block. A block cut short where the
  // TX counter jumps carries the next header in its payload, and the receiver then loses
  // the framing, which the transmit-link section allows at a jump. Such a block is counted
  // apart and is not an error.
  bit      mute_pending = 0;
  int      pending_slot, pending_block, tx_cut_blocks = 0;
  realtime pending_time;

  task automatic judge_pending(input bit next_in_step);
    if (!mute_pending) return;
    if (next_in_step) begin
      if (tx_mute_errors < 5)
        $display("radio_model: MUTE with a payload at block %0d of TX slot %0d at %0t", pending_block,
                 pending_slot, pending_time);
      tx_mute_errors++;
    end else begin
      $display("radio_model: muted block %0d of TX slot %0d at %0t cut short, the framing lost after it",
               pending_block, pending_slot, pending_time);
      tx_cut_blocks++;
    end
    mute_pending = 0;
  endtask

  always @(tx_blocks) if (tx_blocks > 0) begin
    longint expected, global_slot;
    real    offset;
    int     slot, block;

    judge_pending(tx_check_ok && tx_time - pending_time > 0.75 * BLOCK_PS
                  && tx_time - pending_time < 1.25 * BLOCK_PS);
    slot  = int'(tx_field[16:12]);
    block = int'(tx_field[11:0]);
    if (!tx_check_ok) begin
      // before the card's TX timing is valid its block boundary may still move
      if (tx_timing_seen) tx_bad_headers++;
    end else begin
      card_lock_tx = tx_field[18];
      if (tx_field[21:20] != 2'd0) tx_epoch_errors++;

      // position against the radio's own air timing
      expected = longint'($floor((tx_time - BIT_PS / 2.0 - (TRIG_PS + air_shift_ps - L_TX_PS)) / BLOCK_PS + 0.5));
      offset   = tx_time - BIT_PS / 2.0 - (TRIG_PS + air_shift_ps - L_TX_PS + real'(expected) * BLOCK_PS);
      check_lift(slot, block, tx_field[17] || tx_field[19]);
      global_slot = (expected + 64'(BLOCKS * SLOTS) * 1000) / BLOCKS - 64'(SLOTS) * 1000;

      if (tx_field[17]) begin
        tx_training_blocks++;
      end else begin
        tx_data_blocks++;
        if (!tx_field[19]) tx_timing_seen = 1;
        if (!tx_field[19]) begin
          if (slot_of(expected) != slot || block_of(expected) != block) begin
            if (tx_position_errors < 5)
              $display("radio_model: TX block %0d slot %0d at %0t, expected block %0d slot %0d",
                       block, slot, tx_time, block_of(expected), slot_of(expected));
            tx_position_errors++;
          end
          if (offset < tx_offset_min) tx_offset_min = offset;
          if (offset > tx_offset_max) tx_offset_max = offset;
        end
        if (tx_field[23:22] == 2'b01) cal_applied[global_slot] = 1;

        if (global_slot != capture_slot) begin
          flush_capture();
          capture_slot    = global_slot;
          capture_blocks  = 0;
          capture_nonzero = 0;
          capture_muted   = 0;
          capture_cal     = 0;
          foreach (captured[i]) captured[i] = 0;
        end
        capture_blocks++;
        if (tx_field[19]) begin
          capture_muted++;
          tx_muted_blocks++;
          if (tx_payload != '0) begin
            mute_pending  = 1;
            pending_slot  = slot;
            pending_block = block;
            pending_time  = tx_time;
          end
        end
        if (tx_field[23:22] == 2'b01) capture_cal = 1;
        captured[block] = 1;
        for (int j = 0; j < 35; j++) begin
          capture[35 * block + j] = tx_payload[24*j +: 24];
          if (tx_payload[24*j +: 24] != 24'd0) capture_nonzero++;
        end
      end
    end
  end

  final begin
    judge_pending(1'b1);
    flush_capture();
  end

endmodule
