// Training and lock sequencer shared by the lanes of one receive link.
module lane_train #(
    parameter int LANES          = 14,
    parameter int MEASURE_BLOCKS = 32,   // blocks measured at every tap
    parameter int LOCK_BLOCKS    = 64,   // consecutive good syncs for lock
    parameter int MIN_EYE        = 16    // taps
) (
    input  logic               clk,
    input  logic               rst,

    // LANE CONTROL
    output logic [3:0]         cycle,
    output logic               ctl_load,
    output logic [LANES-1:0]   ctl_move,
    output logic               ctl_clear_hunt,
    output logic               ctl_hunt,
    output logic               ctl_slip,
    output logic               ctl_measure,
    output logic               ctl_tap_done,
    output logic               ctl_skew,
    output logic [3:0]         align_phase,

    // LANE STATUS
    input  logic [LANES-1:0]   lane_found,
    input  logic [4*LANES-1:0] lane_phase,
    input  logic [LANES-1:0]   lane_tap_error,
    input  logic [LANES-1:0]   lane_skew_ok,
    input  logic [4*LANES-1:0] lane_nibble,

    // LINK STATUS
    output logic               header,       // header nibble on every lane
    output logic               lock,
    output logic               lock_lost,    // pulse
    output logic [3:0]         step_code     // locked, locking, aligning, eye search
);

  // STATES
  // One-hot, so that the next-state logic stays shallow at the link clock. A transition
  // clears its own bit and sets the next one, so a bit depends only on its own state and
  // the states that lead to it.
  localparam int STATES = 14;
  localparam int S_LOAD = 0, S_COARSE = 1, S_COARSE_MOVE = 2, S_SWEEP_LOAD = 3, S_SETTLE = 4;
  localparam int S_MEASURE = 5, S_SCAN = 6, S_CENTRE = 7, S_CENTRE_MOVE = 8, S_ALIGN = 9;
  localparam int S_DESKEW = 10, S_SKEW_CHECK = 11, S_LOCKING = 12, S_LOCKED = 13;

  logic [STATES-1:0] state;
  logic              state_lost;

  function automatic logic [STATES-1:0] one_hot(input int index);
    return STATES'(1) << index;
  endfunction

  assign step_code = {state[S_LOCKED], state[S_LOCKING],
                      state[S_ALIGN] || state[S_DESKEW] || state[S_SKEW_CHECK],
                      !state[S_LOCKED] && !state[S_LOCKING] && !state[S_ALIGN]
                      && !state[S_DESKEW] && !state[S_SKEW_CHECK]};

  // BLOCK CYCLE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) cycle <= '0;
    else cycle <= cycle + 4'd1;
  end

  // SYNC CHECK
  // Lane nibbles leave a register one cycle after the header phase, and the sync
  // result is registered once more before the sequencer uses it.
  logic sync_good, sync_check, sync_bad;
  logic sync_all;

  always_comb begin
    sync_all = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_nibble[4*lane+3 -: 2] != 2'b10) sync_all = 1'b0;
  end

  // sync_bad is sync_check && !sync_good as one flip-flop, for the step timer restart
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header     <= 1'b0;
      sync_check <= 1'b0;
      sync_good  <= 1'b0;
      sync_bad   <= 1'b0;
    end else begin
      header     <= cycle == align_phase;
      sync_check <= header;
      sync_good  <= sync_all;
      sync_bad   <= header && !sync_all;
    end
  end

  logic [9:0] timer;

  // LANE SCAN
  // One lane a cycle, for the eye runs after every tap, the centring moves and the deskew.
  logic [4:0]  scan_lane;   // from the timer, which restarts at 0 in every scanning step
  logic [3:0]  scan_index, scan_phase, phase_read, scan_offset, latest_offset;
  logic        scan_error;
  logic [15:0] tap_errors, error_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] moves;   // lanes above LANES are never connected
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] phases;

  assign scan_lane   = state[S_SCAN] ? timer[5:1]
                     : state[S_CENTRE_MOVE] ? {1'b0, timer[3:0]} : timer[4:0];
  assign tap_errors  = 16'(lane_tap_error);
  assign phases      = 64'(lane_phase);
  assign scan_index  = scan_lane[3:0];
  assign scan_phase  = phases[4*scan_index +: 4];
  assign scan_offset = phase_read - lane_phase[3:0];
  assign scan_error  = error_shift[0];
  assign ctl_move    = moves[LANES-1:0];

  // EYE RUNS
  // Each lane keeps its current run of error-free taps and its longest run. An entry
  // is read in one cycle and written back in the next.
  logic [29:0] eye [16];
  logic [29:0] eye_entry, eye_read, eye_next;
  logic [6:0]  run_start, sweep_tap, centre, centre_read;
  logic [7:0]  run_length, best_length;
  logic        error_read, scan_second, eye_write, eye_clear;

  assign scan_second = timer[0];

  assign eye_entry = eye[scan_index];
  assign eye_clear = state[S_SWEEP_LOAD];
  assign centre    = eye_read[14:8] + eye_read[7:1];
  assign run_start   = eye_read[29:23];
  assign run_length  = eye_read[22:15];
  assign best_length = eye_read[7:0];

  always_comb begin
    eye_next = eye_read;
    if (eye_clear) begin
      eye_next = '0;
    end else if (error_read) begin
      eye_next[22:15] = '0;
    end else begin
      eye_next[22:15] = run_length + 8'd1;
      if (run_length == 8'd0) eye_next[29:23] = sweep_tap;
      if (run_length >= best_length) begin
        eye_next[7:0]  = run_length + 8'd1;
        eye_next[14:8] = run_length == 8'd0 ? sweep_tap : run_start;
      end
    end
  end

  assign eye_write = scan_lane < 5'(LANES)
                     && (state[S_SWEEP_LOAD] || (state[S_SCAN] && scan_second));

  always_ff @(posedge clk) begin
    if (eye_write) eye[scan_index] <= eye_next;
  end

  // CENTRING MOVES
  // Read, add, compare and move take one cycle each, so lane 13 moves in the first
  // cycles of the next 16-cycle step. The last step moves no lane.
  logic [6:0] step, step_read;
  logic       step_is_15, step_is_127;
  logic       centre_check, sum_check, eye_short, move_check, move_wanted;
  logic [3:0] centre_lane, sum_lane, move_lane;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eye_read     <= '0;
      error_read   <= 1'b0;
      phase_read   <= '0;
      error_shift  <= '0;
      centre_read  <= '0;
      centre_lane  <= '0;
      sum_lane     <= '0;
      sum_check    <= 1'b0;
      step_read    <= '0;
      step_is_15   <= 1'b0;
      step_is_127  <= 1'b0;
      centre_check <= 1'b0;
      eye_short    <= 1'b0;
      move_check   <= 1'b0;
      move_lane    <= '0;
      move_wanted  <= 1'b0;
    end else begin
      eye_read     <= eye_entry;
      error_read   <= scan_error;
      phase_read   <= scan_phase;
      if (state[S_MEASURE]) error_shift <= tap_errors;
      else if (state[S_SCAN] && scan_second) error_shift <= error_shift >> 1;
      centre_lane  <= scan_index;
      centre_check <= state[S_CENTRE_MOVE] && scan_lane < 5'(LANES);
      eye_short    <= eye_entry[7:0] < 8'(MIN_EYE);
      centre_read  <= centre;
      sum_lane     <= centre_lane;
      sum_check    <= centre_check;
      move_check   <= sum_check;
      move_lane    <= sum_lane;
      move_wanted  <= step_read < centre_read;
      step_read    <= step;
      step_is_15   <= step == 7'd15;
      step_is_127  <= step == 7'd127;
    end
  end

  // SEQUENCER
  logic [2:0] coarse_index;
  logic [6:0] blocks;
  logic [2:0] align_tries;
  logic [1:0] bad_syncs;
  logic       bad_three;   // bad_syncs == 3
  logic       hunting, all_found, all_skew_ok;

  assign hunting = state[S_COARSE] || state[S_ALIGN];

  // all-lane flags one cycle late, which only delays the step that waits on them
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      all_found   <= 1'b0;
      all_skew_ok <= 1'b0;
    end else begin
      all_found   <= &lane_found;
      all_skew_ok <= &lane_skew_ok;
    end
  end

  // STEP TIMER
  // Every step restarts the timer. The compares are registered a cycle ahead from the
  // restart condition, which keeps the step decisions two or three LUTs deep.
  logic timer_clear;
  logic t_zero, t_3, t_7, t_15, t_31, t_255, t_measure_off, t_measure_end, t_last;
  logic t_eighth, t_sixteenth, t_scan_end, t_deskew_end;

  // RESTART TERMS A CYCLE AHEAD
  // Each flag is a state bit and its timer compare, registered from the same compare that
  // sets the t_* flag. That holds because a state bit changes only on a restart, with two
  // exceptions: S_LOCKING to S_LOCKED, whose terms stay direct, and the S_LOAD set after a
  // lost state, which end_short takes from state_lost.
  logic end_short, end_scan, end_long, end_move, found_wait, short_check;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      end_short   <= 1'b0;
      end_scan    <= 1'b0;
      end_long    <= 1'b0;
      end_move    <= 1'b0;
      found_wait  <= 1'b0;
      short_check <= 1'b0;
    end else begin
      end_short   <= !timer_clear
                     && (((state[S_LOAD] || state_lost || state[S_CENTRE]) && timer == 10'd14)
                         || (state[S_SETTLE] && timer == 10'd6)
                         || (state[S_SKEW_CHECK] && timer == 10'd2));
      end_scan    <= !timer_clear
                     && ((state[S_SWEEP_LOAD] && timer == 10'd30)
                         || (state[S_SCAN] && timer == 10'(2 * LANES - 1))
                         || (state[S_DESKEW] && timer == 10'(LANES - 1)));
      end_long    <= !timer_clear
                     && ((state[S_MEASURE] && timer == 10'(16 * MEASURE_BLOCKS - 2))
                         || (state[S_COARSE] && timer == 10'd254)
                         || (state[S_ALIGN] && timer == 10'd1022));
      end_move    <= !timer_clear
                     && ((state[S_COARSE_MOVE] && timer[2:0] == 3'd6 && step == 7'd15)
                         || (state[S_CENTRE_MOVE] && timer[3:0] == 4'd14 && step == 7'd127));
      found_wait  <= !timer_clear && timer >= 10'd2 && (state[S_COARSE] || state[S_ALIGN]);
      short_check <= !timer_clear && state[S_CENTRE_MOVE] && scan_lane < 5'(LANES)
                     && step == 7'd0;
    end
  end

  assign timer_clear = end_short || end_scan || end_long || end_move
                       || (found_wait && all_found) || (short_check && eye_short)
                       || (sync_bad && (state[S_LOCKING]
                                        || (state[S_LOCKED] && bad_three)));

`ifndef SYNTHESIS
  // Each flag must equal its form from the state bits and t_* flags in every cycle.
  logic t_after2, step_zero, timer_clear_direct;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      t_after2  <= 1'b0;
      step_zero <= 1'b1;
    end else begin
      t_after2  <= !timer_clear && timer >= 10'd2;
      step_zero <= step == 7'd0;
    end
  end

  assign timer_clear_direct =
      (state[S_LOAD] && t_15)
      || (state[S_COARSE] && ((all_found && t_after2) || t_255))
      || (state[S_COARSE_MOVE] && t_eighth && step_is_15)
      || (state[S_SWEEP_LOAD] && t_31)
      || (state[S_SETTLE] && t_7)
      || (state[S_MEASURE] && t_measure_end)
      || (state[S_SCAN] && t_scan_end)
      || (state[S_CENTRE] && t_15)
      || (state[S_CENTRE_MOVE] && ((t_sixteenth && step_is_127)
                                   || (centre_check && step_zero && eye_short)))
      || (state[S_ALIGN] && ((all_found && t_after2) || t_last))
      || (state[S_DESKEW] && t_deskew_end)
      || (state[S_SKEW_CHECK] && t_3)
      || (state[S_LOCKING] && sync_bad)
      || (state[S_LOCKED] && sync_bad && bad_syncs == 2'd3);

  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      if (end_short != (((state[S_LOAD] || state[S_CENTRE]) && t_15)
                        || (state[S_SETTLE] && t_7) || (state[S_SKEW_CHECK] && t_3)))
        $fatal(1, "lane_train: end_short differs from its direct form in state %b", state);
      if (end_scan != ((state[S_SWEEP_LOAD] && t_31) || (state[S_SCAN] && t_scan_end)
                       || (state[S_DESKEW] && t_deskew_end)))
        $fatal(1, "lane_train: end_scan differs from its direct form in state %b", state);
      if (end_long != ((state[S_MEASURE] && t_measure_end) || (state[S_COARSE] && t_255)
                       || (state[S_ALIGN] && t_last)))
        $fatal(1, "lane_train: end_long differs from its direct form in state %b", state);
      if (end_move != ((state[S_COARSE_MOVE] && t_eighth && step_is_15)
                       || (state[S_CENTRE_MOVE] && t_sixteenth && step_is_127)))
        $fatal(1, "lane_train: end_move differs from its direct form in state %b", state);
      if (found_wait != ((state[S_COARSE] || state[S_ALIGN]) && t_after2))
        $fatal(1, "lane_train: found_wait differs from its direct form in state %b", state);
      if (short_check != (state[S_CENTRE_MOVE] && centre_check && step_zero))
        $fatal(1, "lane_train: short_check differs from its direct form in state %b", state);
      if (bad_three != (bad_syncs == 2'd3))
        $fatal(1, "lane_train: bad_three differs from bad_syncs %0d", bad_syncs);
      if (timer_clear != timer_clear_direct)
        $fatal(1, "lane_train: timer_clear %b differs from its direct form %b in state %b",
               timer_clear, timer_clear_direct, state);
    end
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      t_zero        <= 1'b1;
      t_3           <= 1'b0;
      t_7           <= 1'b0;
      t_15          <= 1'b0;
      t_31          <= 1'b0;
      t_255         <= 1'b0;
      t_measure_off <= 1'b0;
      t_measure_end <= 1'b0;
      t_last        <= 1'b0;
      t_eighth      <= 1'b0;
      t_sixteenth   <= 1'b0;
      t_scan_end    <= 1'b0;
      t_deskew_end  <= 1'b0;
    end else begin
      t_zero        <= timer_clear || timer == 10'd1023;
      t_3           <= !timer_clear && timer == 10'd2;
      t_7           <= !timer_clear && timer == 10'd6;
      t_15          <= !timer_clear && timer == 10'd14;
      t_31          <= !timer_clear && timer == 10'd30;
      t_255         <= !timer_clear && timer == 10'd254;
      t_measure_off <= !timer_clear && timer == 10'(16 * MEASURE_BLOCKS - 3);
      t_measure_end <= !timer_clear && timer == 10'(16 * MEASURE_BLOCKS - 2);
      t_last        <= !timer_clear && timer == 10'd1022;
      t_eighth      <= !timer_clear && timer[2:0] == 3'd6;
      t_sixteenth   <= !timer_clear && timer[3:0] == 4'd14;
      t_scan_end    <= !timer_clear && timer == 10'(2 * LANES - 1);
      t_deskew_end  <= !timer_clear && timer == 10'(LANES - 1);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= one_hot(S_LOAD);
      timer          <= '0;
      step           <= '0;
      sweep_tap      <= '0;
      coarse_index   <= '0;
      blocks         <= '0;
      align_tries    <= '0;
      bad_syncs      <= '0;
      bad_three      <= 1'b0;
      latest_offset  <= '0;
      align_phase    <= '0;
      lock           <= 1'b0;
      lock_lost      <= 1'b0;
      ctl_load       <= 1'b0;
      moves          <= '0;
      ctl_clear_hunt <= 1'b0;
      ctl_hunt       <= 1'b0;
      ctl_slip       <= 1'b0;
      ctl_measure    <= 1'b0;
      ctl_tap_done   <= 1'b0;
      ctl_skew       <= 1'b0;
    end else begin
      ctl_load       <= 1'b0;
      moves          <= '0;
      ctl_clear_hunt <= 1'b0;
      ctl_tap_done   <= 1'b0;
      ctl_skew       <= 1'b0;
      lock_lost      <= 1'b0;
      timer          <= timer_clear ? '0 : timer + 10'd1;

      // slip windows of 64 cycles; headers are ignored for 8 cycles after a slip
      ctl_slip <= hunting && timer[5:0] == 6'd63;
      ctl_hunt <= hunting && timer[5:0] >= 6'd8;

        // tap 0 and a fresh hunt on every lane
        if (state[S_LOAD]) begin
          lock         <= 1'b0;
          ctl_measure  <= 1'b0;
          coarse_index <= '0;
          align_tries  <= '0;
          if (t_zero) begin
            ctl_load       <= 1'b1;
            ctl_clear_hunt <= 1'b1;
          end
          if (t_15) begin
            {state[S_LOAD], state[S_COARSE]} <= 2'b01;
          end
        end

        // block phase of each lane at coarse taps 16 apart
        if (state[S_COARSE]) begin
          if (all_found && found_wait) begin
            {state[S_COARSE], state[S_SWEEP_LOAD]} <= 2'b01;
          end else if (t_255) begin
            step  <= '0;
            if (coarse_index == 3'd7) begin
              {state[S_COARSE], state[S_LOAD]} <= 2'b01;
            end else begin
              coarse_index <= coarse_index + 3'd1;
              {state[S_COARSE], state[S_COARSE_MOVE]} <= 2'b01;
            end
          end
        end

        if (state[S_COARSE_MOVE]) begin
          if (t_eighth) begin
            moves <= '1;
            step     <= step + 7'd1;
            if (step_is_15) begin
              {state[S_COARSE_MOVE], state[S_COARSE]} <= 2'b01;
            end
          end
        end

        // every tap from 0 to 127, with the eye runs cleared first
        if (state[S_SWEEP_LOAD]) begin
          sweep_tap <= '0;
          if (t_zero) ctl_load <= 1'b1;
          if (t_31) begin
            {state[S_SWEEP_LOAD], state[S_SETTLE]} <= 2'b01;
          end
        end

        if (state[S_SETTLE]) begin
          if (t_7) begin
            {state[S_SETTLE], state[S_MEASURE]} <= 2'b01;
            ctl_measure <= 1'b1;
          end
        end

        if (state[S_MEASURE]) begin
          if (t_measure_off) ctl_measure <= 1'b0;
          if (t_measure_end) begin
            {state[S_MEASURE], state[S_SCAN]} <= 2'b01;
          end
        end

        if (state[S_SCAN]) begin
          if (t_scan_end) begin
            ctl_tap_done <= 1'b1;
            if (sweep_tap == 7'd127) begin
              {state[S_SCAN], state[S_CENTRE]} <= 2'b01;
            end else begin
              {state[S_SCAN], state[S_SETTLE]} <= 2'b01;
              moves     <= '1;
              sweep_tap <= sweep_tap + 7'd1;
            end
          end
        end

        // back to tap 0, then up to each lane's own centre, one lane a cycle
        if (state[S_CENTRE]) begin
          step      <= '0;
          if (t_zero) ctl_load <= 1'b1;
          if (t_15) begin
            {state[S_CENTRE], state[S_CENTRE_MOVE]} <= 2'b01;
          end
        end

        if (state[S_CENTRE_MOVE]) begin
          if (move_check && move_wanted) moves[move_lane] <= 1'b1;
          if (short_check && eye_short) begin
            {state[S_CENTRE_MOVE], state[S_LOAD]} <= 2'b01;
          end
          if (t_sixteenth) begin
            step <= step + 7'd1;
            if (step_is_127) begin
              {state[S_CENTRE_MOVE], state[S_ALIGN]} <= 2'b01;
              ctl_clear_hunt <= 1'b1;
            end
          end
        end

        // bit slip and block phase at the centre tap
        if (state[S_ALIGN]) begin
          if (all_found && found_wait) begin
            {state[S_ALIGN], state[S_DESKEW]} <= 2'b01;
            latest_offset <= '0;
          end else if (t_last) begin
            {state[S_ALIGN], state[S_LOAD]} <= 2'b01;
          end
        end

        // the latest lane sets the common header phase
        if (state[S_DESKEW]) begin
          if (scan_lane != 5'd0 && $signed(scan_offset) > $signed(latest_offset))
            latest_offset <= scan_offset;
          if (t_deskew_end) begin
            {state[S_DESKEW], state[S_SKEW_CHECK]} <= 2'b01;
          end
        end

        if (state[S_SKEW_CHECK]) begin
          if (t_zero) begin
            align_phase <= lane_phase[3:0] + latest_offset;
            ctl_skew    <= 1'b1;
          end
          if (t_3) begin
            blocks    <= '0;
            bad_syncs <= '0;
            bad_three <= 1'b0;
            if (all_skew_ok) begin
              {state[S_SKEW_CHECK], state[S_LOCKING]} <= 2'b01;
            end else begin
              if (align_tries == 3'd3) {state[S_SKEW_CHECK], state[S_LOAD]} <= 2'b01;
              else {state[S_SKEW_CHECK], state[S_ALIGN]} <= 2'b01;
              align_tries    <= align_tries + 3'd1;
              ctl_clear_hunt <= 1'b1;
            end
          end
        end

        if (state[S_LOCKING]) begin
          if (sync_check) begin
            if (!sync_good) begin
              if (align_tries == 3'd3) {state[S_LOCKING], state[S_LOAD]} <= 2'b01;
              else {state[S_LOCKING], state[S_ALIGN]} <= 2'b01;
              align_tries    <= align_tries + 3'd1;
              ctl_clear_hunt <= 1'b1;
            end else if (blocks == 7'(LOCK_BLOCKS - 1)) begin
              {state[S_LOCKING], state[S_LOCKED]} <= 2'b01;
              lock   <= 1'b1;
              blocks <= '0;
            end else begin
              blocks <= blocks + 7'd1;
            end
          end
        end

        // four bad syncs within 64 blocks drop lock
        if (state[S_LOCKED]) begin
          if (sync_check) begin
            blocks <= blocks + 7'd1;
            if (blocks[5:0] == 6'd63) begin
              bad_syncs <= '0;
              bad_three <= 1'b0;
            end
            if (!sync_good) begin
              bad_syncs <= bad_syncs + 2'd1;
              bad_three <= bad_syncs == 2'd2;
              if (bad_syncs == 2'd3) begin
                {state[S_LOCKED], state[S_LOAD]} <= 2'b01;
                lock      <= 1'b0;
                lock_lost <= 1'b1;
              end
            end
          end
        end

        // An upset that clears every state bit restarts training. The check is registered,
        // so the restart comes a cycle later, when the vector is still empty, and only the
        // S_LOAD bit needs setting.
        if (state_lost) state[S_LOAD] <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_lost <= 1'b0;
    else state_lost <= state == '0;
  end

endmodule
