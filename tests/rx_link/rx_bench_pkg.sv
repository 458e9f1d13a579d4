package rx_bench_pkg;

  // LINK NUMBERS
  localparam int  LANES          = 14;
  localparam int  BLOCKS_A_SLOT  = 3840;
  localparam int  SLOTS          = 20;
  localparam int  SAMPLES_A_SLOT = 134400;
  localparam real BIT_PS         = 1.0e6 / 491.52;
  localparam real BLOCK_PS       = 64.0 * BIT_PS;
  localparam real SCLK_PS        = 2.0 * 2.0 * BIT_PS;
  localparam real TAP_PS         = 25.0;
  localparam logic [59:0] TRAIN_LANE = 60'hCCC_CCCC_CCCC_CCCC;

  // POSITIONS
  // A bench position counts blocks from block 0 of slot 0 of frame 0.
  function automatic int slot_of(input int position);
    return (position / BLOCKS_A_SLOT) % SLOTS;
  endfunction

  function automatic int block_of(input int position);
    return position % BLOCKS_A_SLOT;
  endfunction

  function automatic int frame_of(input int position);
    return position / (BLOCKS_A_SLOT * SLOTS);
  endfunction

  // SAMPLE VALUES
  // Every sample differs with frame, slot and index, so a misplaced antenna or block shows.
  function automatic logic [23:0] sample_value(input int frame, input int slot, input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1 ^ 32'(slot) * 32'h85EB_CA6B ^ 32'(frame) * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[23:0];
  endfunction

  // HEADER CRC
  function automatic logic [3:0] crc4(input logic [23:0] field);
    logic [3:0] crc = 4'h0;
    logic       feedback;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[3] ^ field[i];
      crc = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  // EYE PREDICTION
  // Sampling point after the last data transition, for a lane delayed by delay_ps.
  function automatic real sample_offset(input real delay_ps);
    real offset;
    offset = BIT_PS / 2.0 - delay_ps;
    while (offset < 0.0) offset = offset + BIT_PS;
    while (offset >= BIT_PS) offset = offset - BIT_PS;
    return offset;
  endfunction

  // Bits by which the gearbox sees a lane late against the forwarded clock.
  function automatic int lane_lag(input real delay_ps);
    real lag;
    lag = (delay_ps - BIT_PS / 2.0) / BIT_PS;
    return int'($ceil(lag));
  endfunction

  // Centre of the longest run of good taps, the later run on a tie. Runs whose lengths differ
  // by two taps or less are a tie within the jitter, so the centre of either is returned.
  function automatic void predicted_centres(input real skew_ps, input real jitter_ps,
                                            output int centre, output int other);
    int  run_start [$];
    int  run_length [$];
    int  run = 0, best = 0;
    real offset;
    for (int tap = 0; tap <= 128; tap++) begin
      offset = tap < 128 ? sample_offset(skew_ps + TAP_PS * tap) : 0.0;
      if (tap < 128 && offset > jitter_ps && offset < BIT_PS - jitter_ps) begin
        run++;
      end else if (run > 0) begin
        run_start.push_back(tap - run);
        run_length.push_back(run);
        run = 0;
      end
    end
    centre = -1;
    other  = -1;
    foreach (run_length[i]) if (run_length[i] >= best) begin
      best   = run_length[i];
      centre = run_start[i] + run_length[i] / 2;
    end
    foreach (run_length[i]) begin
      if (run_start[i] + run_length[i] / 2 != centre && run_length[i] >= best - 2)
        other = run_start[i] + run_length[i] / 2;
    end
  endfunction

endpackage
