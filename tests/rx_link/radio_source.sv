`timescale 1ps / 1fs
module radio_source
  import rx_bench_pkg::*;
#(
    parameter int MAX_BLOCKS = 131072
) (
    input  logic             card_lock,     // our LOCK, as the radio reads it from the TX headers
    output logic             clock_pad,
    output logic [LANES-1:0] data_pad
);

  localparam int  LOCK_DELAY = 2;          // blocks from our rx_lock to the radio's view of it
  localparam real LINE_PS    = 1000.0;     // common delay of clock and data, keeps jittered delays positive

  // SETTINGS
  real  skew_ps [LANES];
  real  jitter_ps      = 0.0;
  real  wander_ps [LANES];                 // peak of each lane's triangle
  real  wander_period_us = 200.0;
  real  wander_start_ps  = -1.0;
  int   start_position   = 0;
  logic radio_lock       = 1'b1;
  logic mute             = 1'b1;
  logic [1:0] epoch      = 2'd0;
  logic [1:0] cal        = 2'd0;

  // INJECTIONS
  // Keyed by block number (0 is the first block sent).
  bit   crc_fault [MAX_BLOCKS];
  byte  index_fault [MAX_BLOCKS];          // 1 BLOCK out of range, 2 SLOT out of range
  int   slip_lane  = -1;
  int   slip_block = -1;
  longint gap_first_bit = -1;              // forwarded clock and data stopped for these bits
  longint gap_end_bit   = -1;

  // RECORD OF WHAT WAS SENT
  bit      sent_train [MAX_BLOCKS];
  bit      sent_data [MAX_BLOCKS];
  bit      sent_bad [MAX_BLOCKS];
  bit      sent_locked [MAX_BLOCKS];       // our rx_lock when the header left
  realtime sent_time [MAX_BLOCKS];
  logic [27:0] sent_field [MAX_BLOCKS];
  int      last_sent [SLOTS * BLOCKS_A_SLOT];
  int      current_block = -1;
  bit      train_now = 1'b1;
  event    block_start;

  // TIMING
  realtime origin = 100_000.0;

  function automatic real lane_delay(input int lane, input longint bit_number);
    real phase, shape;
    if (wander_start_ps < 0.0 || $realtime < wander_start_ps) return lane_skew(lane, bit_number);
    phase = ($realtime - wander_start_ps) / (wander_period_us * 1.0e6);
    phase = phase - $floor(phase);
    shape = phase < 0.25 ? 4.0 * phase : phase < 0.75 ? 2.0 - 4.0 * phase : 4.0 * phase - 4.0;
    return lane_skew(lane, bit_number) + wander_ps[lane] * shape;
  endfunction

  // Time on the line since block number left, without the clock gap.
  function automatic real line_age(input int number);
    real gap_start, gap_end, overlap;
    gap_start = origin + real'(gap_first_bit) * BIT_PS;
    gap_end   = origin + real'(gap_end_bit) * BIT_PS;
    overlap   = ($realtime < gap_end ? $realtime : gap_end)
                - (sent_time[number] > gap_start ? sent_time[number] : gap_start);
    return $realtime - sent_time[number] - (gap_first_bit >= 0 && overlap > 0.0 ? overlap : 0.0);
  endfunction

  function automatic real jitter();
    return jitter_ps * (real'($urandom_range(0, 20000)) / 10000.0 - 1.0);
  endfunction

  // BLOCK CONTENTS
  logic [63:0] lane_word [LANES];
  int          lock_blocks = 0;
  logic [LOCK_DELAY-1:0] lock_history = '0;

  task automatic build_block(input int number);
    int          position, slot, block, frame;
    logic [27:0] field;
    logic [839:0] payload;
    logic [11:0] block_field;
    logic [4:0]  slot_field;
    longint      first_bit;
    bit          skipped, cut;

    position = start_position + number;
    slot     = slot_of(position);
    block    = block_of(position);
    frame    = frame_of(position);

    lock_history = {lock_history[LOCK_DELAY-2:0], card_lock};
    if (lock_history[LOCK_DELAY-1]) begin
      if (lock_blocks < 64) lock_blocks++;
    end else begin
      lock_blocks = 0;
    end
    train_now = lock_blocks < 64;

    block_field = 12'(block);
    slot_field  = 5'(slot);
    if (index_fault[number] == 1) block_field = 12'd3900;
    if (index_fault[number] == 2) slot_field = 5'd25;
    field[23:0] = {cal, epoch, mute, radio_lock, train_now, slot_field, block_field};
    field[27:24] = crc4(field[23:0]) ^ (crc_fault[number] ? 4'b0101 : 4'b0000);

    for (int j = 0; j < 35; j++) payload[24*j +: 24] = sample_value(frame, slot, 35 * block + j);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = {2'b10, field[2*lane +: 2], train_now ? TRAIN_LANE : payload[60*lane +: 60]};
    end

    // A block inside a clock gap is not sent, and one cut by it is sent broken.
    first_bit = 64 * longint'(number);
    skipped   = first_bit >= gap_first_bit && first_bit + 64 <= gap_end_bit;
    cut       = !skipped && first_bit + 64 > gap_first_bit && first_bit < gap_end_bit;

    sent_train[number]  = train_now && !skipped;
    sent_data[number]   = !train_now && !skipped;
    sent_bad[number]    = crc_fault[number] || index_fault[number] != 0 || cut;
    sent_locked[number] = card_lock;
    sent_time[number]   = $realtime;
    sent_field[number]  = field;
    if (!skipped) last_sent[slot * BLOCKS_A_SLOT + block] = number;
    current_block = number;
  endtask

  // LINE
  // The blocks are built on the radio's own bit grid. Each lane drives its pin from a
  // process of its own, because its transitions lag the grid by its own delay.
  localparam int RING = 8;

  logic [63:0] ring_word [RING][LANES];

  function automatic bit in_gap(input longint bit_number);
    return bit_number >= gap_first_bit && bit_number < gap_end_bit;
  endfunction

  function automatic real lane_skew(input int lane, input longint bit_number);
    return skew_ps[lane] + (lane == slip_lane && slip_block >= 0 && bit_number >= 64 * longint'(slip_block)
                            ? BIT_PS : 0.0);
  endfunction

  initial begin
    foreach (last_sent[i]) last_sent[i] = -1;
    foreach (skew_ps[i]) skew_ps[i] = 0.0;
    foreach (wander_ps[i]) wander_ps[i] = 0.0;
    #(origin);
    for (int number = 0; number < MAX_BLOCKS; number++) begin
      realtime due;
      due = origin + real'(64 * longint'(number)) * BIT_PS;
      if (due > $realtime) #(due - $realtime);
      build_block(number);
      for (int lane = 0; lane < LANES; lane++) ring_word[number % RING][lane] = lane_word[lane];
      ->block_start;
    end
  end

  initial begin
    clock_pad = 1'b0;
    #(origin);
    for (longint bit_number = 0; ; bit_number++) begin
      realtime due;
      due = origin + real'(bit_number) * BIT_PS + LINE_PS + BIT_PS / 2.0;
      if (due > $realtime) #(due - $realtime);
      clock_pad = in_gap(bit_number) ? 1'b0 : bit_number[0] == 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_line
    logic pin = 1'b0;

    assign data_pad[lane] = pin;

    initial begin
      #(origin);
      for (longint bit_number = 0; ; bit_number++) begin
        int      number;
        logic    value;
        realtime due;
        number = int'(bit_number / 64);
        while (current_block < number) @(block_start);
        value = ring_word[number % RING][lane][63 - int'(bit_number % 64)];
        if (!in_gap(bit_number) && value != pin) begin
          due = origin + real'(bit_number) * BIT_PS + LINE_PS + lane_delay(lane, bit_number) + jitter();
          if (due > $realtime) #(due - $realtime);
          pin = value;
        end
      end
    end
  end

endmodule
