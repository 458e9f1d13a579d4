`timescale 1ps / 1fs

module l2_model #(
    parameter real TRIG_PS     = 0.0,
    parameter real L_TX_PS     = 80.0e6,     // the card's TX lead, which the L2 knows
    parameter real DN_LEAD_PS  = 20.0e6,     // window start before the TX link slot start
    parameter real L_RX_PS     = 80.0e6,
    parameter real ORIGIN_PS   = 7.3e3,      // block grid of the down link
    parameter real MAX_SKEW_PS = 4069.0,
    parameter real WANDER_PS   = 1000.0,
    parameter real WANDER_PPM  = 15.0,
    parameter int  FRAMES      = 2,          // frames with windows
    parameter real UP_SKEW_PS  = 0.0,
    parameter bit  LOCK_INPUT  = 0
) (
    output logic       user_dn_clk,
    output logic [1:0] user_dn_data,
    input  logic       user_up_clk,
    input  logic [3:0] user_up_data,
    input  logic       card_lock
);

  import tb_link_pkg::*;

  localparam int LANES_DN = 2;
  localparam int LANES_UP = 4;
  localparam int SPARE    = 7;

  // SCENARIO
  logic [7:0] indices [SLOTS * SYMBOLS_UP];
  bit         slot_loaded [SLOTS];
  string      scenario_dir, out_dir;

  initial begin
    string name;
    int    fd;
    if (!$value$plusargs("scenario=%s", scenario_dir)) scenario_dir = "";
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    for (int s = 0; s < SLOTS; s++) begin
      slot_loaded[s] = 0;
      name = $sformatf("%s/dn_s%02d.hex", scenario_dir, s);
      fd = 0;
      if (scenario_dir != "") fd = $fopen(name, "r");
      if (fd != 0) begin
        $fclose(fd);
        $readmemh(name, indices, s * SYMBOLS_UP, s * SYMBOLS_UP + SYMBOLS_UP - 1);
        slot_loaded[s] = 1;
      end
    end
  end

  // CONTROL FROM THE TESTBENCH
  real    late_ps [SLOTS * FRAMES] = '{default: 0.0};   // extra delay of a global slot's window
  longint error_first = -1;               // down-link block of the first corrupted header
  int     error_count = 0;
  int     error_slot = -1;                 // or blocks error_k on of the window of this global slot
  int     error_k = 0;
  bit     send_enable = 1;

  // STATE
  bit  training = 1;
  int  card_lock_run = 0;
  int  fd_windows, fd_errors;

  initial begin
    fd_windows = $fopen({out_dir, "/dn_windows.txt"}, "w");
    fd_errors  = $fopen({out_dir, "/dn_errors.txt"}, "w");
  end

  // UP-LINK RECEIVER STATE, ahead of the down-link builder that reads it
  logic        up_locked;
  int          up_blocks;
  logic [27:0] up_field;
  logic [239:0] up_payload;
  logic        up_sync_ok, up_check_ok;
  realtime     up_time;
  int          up_lock_losses;
  bit          card_lock_up = 0;

  // DOWN LINK
  logic        source_clk;
  logic [1:0]  source_data;
  longint      block_number;
  logic [64*LANES_DN-1:0] block_words;
  realtime     block_start;

  lane_source #(
      .LANES      (LANES_DN),
      .ORIGIN_PS  (ORIGIN_PS),
      .FIRST_BLOCK(0),
      .MAX_SKEW_PS(MAX_SKEW_PS),
      .SKEW_STEP  (1),
      .WANDER_PS  (WANDER_PS),
      .WANDER_PPM (WANDER_PPM)
  ) u_source (
      .clk_pad     (source_clk),
      .data_pad    (source_data),
      .block_number(block_number),
      .block_words (block_words),
      .block_start (block_start)
  );

  assign user_dn_clk  = send_enable && source_clk;
  assign user_dn_data = send_enable ? source_data : '0;

  // Windows follow each other in slot order, and a late window pushes the next one back.
  longint window_first [SLOTS * FRAMES];
  longint window_slot_of [SLOTS * FRAMES];
  int     windows;
  bit     windows_planned = 0;

  task automatic plan_windows();
    longint previous_end, first;
    real    start;
    windows = 0;
    previous_end = -1;
    for (int g = 0; g < SLOTS * FRAMES; g++) begin
      if (!slot_loaded[g % SLOTS]) continue;
      start = TRIG_PS + real'(g) * SLOT_PS - L_TX_PS - DN_LEAD_PS + late_ps[g];
      first = longint'($ceil((start - ORIGIN_PS) / BLOCK_PS));
      if (first < previous_end) first = previous_end;
      window_first[windows]   = first;
      window_slot_of[windows] = g;
      previous_end = first + BLOCKS;
      $fdisplay(fd_windows, "%0d %0d %0d %0.0f", g / SLOTS, g % SLOTS, first,
                ORIGIN_PS + real'(first) * BLOCK_PS);
      windows++;
    end
    $fflush(fd_windows);
    windows_planned = 1;
  endtask

  int window_index = 0;

  always @(block_number) begin
    logic [3:0]   f;
    logic [119:0] p;
    int           k, slot, group;
    bit           open;
    logic [1:0]   kind;

    if (!windows_planned && block_number > 2) plan_windows();

    if (!(LOCK_INPUT ? card_lock : up_locked && card_lock_up)) begin
      card_lock_run = 0;
      training      = 1;
    end else begin
      if (card_lock_run < 64) card_lock_run++;
      if (card_lock_run >= 64) training = 0;
    end

    open = 0;
    k    = 0;
    slot = 0;
    if (windows_planned) begin
      while (window_index < windows && block_number >= window_first[window_index] + BLOCKS) window_index++;
      if (window_index < windows && block_number >= window_first[window_index]) begin
        open = 1;
        k    = int'(block_number - window_first[window_index]);
        slot = int'(window_slot_of[window_index] % SLOTS);
      end
    end

    p = '0;
    if (training) kind = 2'd3;
    else if (!open) kind = 2'd0;
    else if (k == 0) kind = 2'd2;
    else kind = 2'd1;
    if (!training && open) begin
      if (k % 8 == SPARE) begin
        p[4:0] = 5'(slot);
      end else begin
        group = 7 * (k / 8) + k % 8;
        for (int j = 0; j < 15; j++) p[8*j +: 8] = indices[slot * SYMBOLS_UP + 15 * group + j];
        `ifdef TB_FAULT_LOOPBACK_INDEX
        if (k == 300) p[15:0] = {p[7:0], p[15:8]};
        `endif
      end
    end

    f = down_field(kind, LOCK_INPUT ? 1'b1 : up_locked);
    if ((block_number >= error_first && block_number < error_first + 64'(error_count))
        || (open && window_slot_of[window_index] == error_slot && k >= error_k && k < error_k + error_count)) begin
      f[0] = !f[0];
      $fdisplay(fd_errors, "%0d %0d %0d %0d", open, open ? int'(window_slot_of[window_index]) : -1, k, training);
    end

    for (int l = 0; l < LANES_DN; l++)
      block_words[64*l +: 64] = {2'b10, f[2*l +: 2], training ? TRAIN_PAYLOAD : p[60*l +: 60]};
  end

  // UP-LINK RECEIVER
  lane_monitor #(
      .LANES      (LANES_UP),
      .KIND       (KIND_UP),
      .MAX_SKEW_PS(UP_SKEW_PS)
  ) u_monitor (
      .clk_pad    (user_up_clk),
      .data_pad   (user_up_data),
      .enable     (1'b1),
      .locked     (up_locked),
      .block_count(up_blocks),
      .field      (up_field),
      .payload    (up_payload),
      .sync_ok    (up_sync_ok),
      .check_ok   (up_check_ok),
      .block_time (up_time),
      .lock_losses(up_lock_losses)
  );

  // WINDOWS OF SOFT SYMBOLS
  int          up_bad_headers = 0, up_type_errors = 0, up_spare_errors = 0, up_cut_windows = 0;
  int          up_windows = 0, up_training_blocks = 0;
  int          up_lost_windows = 0;      // windows whose start went out as a training block
  bit          window_open = 0;
  int          window_k;
  int          window_slot;
  realtime     window_time;
  int          window_bad;
  int          window_spare_errors;
  logic [15:0] soft_symbols [SYMBOLS_UP];
  bit          soft_seen [BLOCKS];
  int          fd_up;

  initial fd_up = $fopen({out_dir, "/up_windows.txt"}, "w");

  // A lane_clk reset cuts the block on the lanes, whose header has gone out while the rest
  // of its payload is lost, and the payload has no check. Spare-block errors of a window cut
  // by a loss of lock are therefore dropped with the window.
  task automatic close_window(input bit complete, input bit at_end = 0, input bit lock_lost = 0);
    int     fd;
    longint global_slot;
    if (!window_open) return;
    window_open = 0;
    if (lock_lost && window_spare_errors > 0)
      $display("l2_model: %0d spare-block errors of a window cut by a loss of lock at %0t", window_spare_errors,
               $realtime);
    else up_spare_errors += window_spare_errors;
    if (!complete && !at_end) begin
      up_cut_windows++;
      $display("l2_model: window cut after %0d blocks at %0t", window_k + 1, $realtime);
    end
    global_slot = longint'($floor((window_time - TRIG_PS - L_RX_PS) / SLOT_PS));
    $fdisplay(fd_up, "%0d %0d %0d %0d %0d %0d %0.0f", up_windows, global_slot, window_slot,
              window_k + 1, window_bad, complete, window_time);
    $fflush(fd_up);
    fd = $fopen($sformatf("%s/up_w%03d.hex", out_dir, up_windows), "w");
    for (int m = 0; m < SYMBOLS_UP; m++) begin
      int g, block;
      g = m / 15;
      block = 8 * (g / 7) + g % 7;
      if (soft_seen[block]) $fdisplay(fd, "%04h", soft_symbols[m]);
      else $fdisplay(fd, "----");
    end
    $fclose(fd);
    up_windows++;
  endtask

  // The up link keeps a window's timing while it trains and sends the window's blocks as
  // training blocks, so a window that began during training arrives without its start.
  bit orphan_blocks = 0;
  bit after_training = 0;
  int losses_seen = 0;

  always @(up_blocks) if (up_blocks > 0) begin
    logic [1:0] kind;
    bit         spare;
    int         group;

    if (up_lock_losses != losses_seen) begin
      losses_seen   = up_lock_losses;
      orphan_blocks = 1;
      close_window(0, 0, 1);
    end

    kind  = up_field[1:0];
    spare = up_field[3];
    if (!up_check_ok) begin
      up_bad_headers++;
      if (window_open) begin
        window_k++;
        window_bad++;
        if (window_k == BLOCKS - 1) close_window(1);
      end
    end else begin
      card_lock_up = up_field[2];
      case (kind)
        2'd3: begin
          up_training_blocks++;
          after_training = 1;
          close_window(0);
        end
        2'd0: begin
          after_training = 0;
          close_window(0);
        end
        2'd2: begin
          orphan_blocks  = 0;
          after_training = 0;
          close_window(0);
          window_open = 1;
          window_k    = 0;
          window_bad  = 0;
          window_spare_errors = 0;
          window_slot = -1;
          window_time = up_time;
          foreach (soft_seen[i]) soft_seen[i] = 0;
        end
        default: begin
          // after a loss of lock the blocks of a window already running are not ours to count
          if (!window_open && !orphan_blocks && after_training) begin
            up_lost_windows++;
            orphan_blocks = 1;
            $display("l2_model: window without its start after training at %0t", up_time);
          end else if (!window_open && !orphan_blocks) begin
            up_type_errors++;
            if (up_type_errors <= 3 || up_type_errors % 500 == 0)
              $display("l2_model: data block outside a window at %0t (%0d so far)", up_time, up_type_errors);
          end else if (window_open) window_k++;
        end
      endcase

      if (window_open) begin
        if (spare != (window_k % 8 == SPARE)) begin
          window_spare_errors++;
          $display("l2_model: spare flag %0d in block %0d of a window at %0t", spare, window_k, up_time);
        end
        if (window_k % 8 == SPARE) begin
          if (kind != 2'd1 || up_payload[239:5] != '0) window_spare_errors++;
          if (window_slot < 0) window_slot = int'(up_payload[4:0]);
          else if (window_slot != int'(up_payload[4:0])) begin
            window_spare_errors++;
            $display("l2_model: spare block %0d carries slot %0d in a window of slot %0d at %0t", window_k,
                     up_payload[4:0], window_slot, up_time);
          end
        end else begin
          group = 7 * (window_k / 8) + window_k % 8;
          for (int j = 0; j < 15; j++) soft_symbols[15 * group + j] = up_payload[16*j +: 16];
          soft_seen[window_k] = 1;
        end
        if (window_k == BLOCKS - 1) close_window(1);
      end
    end
  end

  final close_window(0, 1);

endmodule
