// Receive lane logic above the I/O wrapper: header search, bit slip, eye errors and word delay.
module lane_rx (
    input  logic       clk,
    input  logic       rst,

    // I/O WRAPPER
    input  logic [3:0] rx_q,
    output logic       alignwd,
    output logic       delay_loadn,
    output logic       delay_move,
    output logic       delay_direction,
    input  logic       delay_cflag,

    // TRAINING CONTROL
    input  logic [3:0] cycle,
    input  logic       ctl_load,
    input  logic       ctl_move,       // this lane only
    input  logic       ctl_clear_hunt,
    input  logic       ctl_hunt,
    input  logic       ctl_slip,
    input  logic       ctl_measure,
    input  logic       ctl_tap_done,
    input  logic       ctl_skew,
    input  logic [3:0] align_phase,

    // STATUS AND DATA
    output logic       found,
    output logic [3:0] phase,
    output logic       tap_error,
    output logic       skew_ok,
    output logic       at_end,
    output logic [6:0] tap,
    output logic [1:0] slip,
    output logic [1:0] word_delay,
    output logic [3:0] nibble
);

  localparam logic [3:0] TRAIN_NIBBLE = 4'hC;

  // INPUT REGISTERS
  logic [3:0] q, q_last, q_prev2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q       <= '0;
      q_last  <= '0;
      q_prev2 <= '0;
    end else begin
      q       <= rx_q;
      q_last  <= q;
      q_prev2 <= q_last;
    end
  end

  // TRAINING HEADER DETECT
  // A header is a sync nibble after fifteen training nibbles. Only the right bit
  // offset gives this, because every other offset turns 1100 into 1001, 0011 or 0110.
  logic [3:0] train_run;
  logic       header_seen;

  assign header_seen = q[3:2] == 2'b10 && train_run == 4'd15;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) train_run <= '0;
    else if (q != TRAIN_NIBBLE) train_run <= '0;
    else if (train_run != 4'd15) train_run <= train_run + 4'd1;
  end

  // SLIP SEARCH
  // The same header phase seen twice ends the search; otherwise every ctl_slip moves
  // the word boundary one bit.
  logic       candidate;
  logic [3:0] candidate_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found           <= 1'b0;
      phase           <= '0;
      candidate       <= 1'b0;
      candidate_phase <= '0;
      alignwd         <= 1'b0;
      slip            <= '0;
    end else begin
      alignwd <= ctl_slip && !found;

      if (ctl_clear_hunt) begin
        found     <= 1'b0;
        candidate <= 1'b0;
      end else if (ctl_slip && !found) begin
        candidate <= 1'b0;
        slip      <= slip + 2'd1;
      end else if (ctl_hunt && !found && header_seen) begin
        if (candidate && candidate_phase == cycle) begin
          found <= 1'b1;
          phase <= cycle;
        end
        candidate       <= 1'b1;
        candidate_phase <= cycle;
      end
    end
  end

  // EYE ERRORS
  // The payload repeats every nibble, so a change between neighbours is an error. The
  // nibbles next to the header are skipped because the sweep moves the data by up to two bits.
  logic [3:0] block_offset;
  logic       pattern_error;

  assign block_offset  = cycle - phase;
  assign pattern_error = q != q_last && block_offset != 4'd15 && block_offset != 4'd0
                         && block_offset != 4'd1 && block_offset != 4'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tap_error <= 1'b0;
    else if (ctl_tap_done) tap_error <= 1'b0;
    else if (ctl_measure && pattern_error) tap_error <= 1'b1;
  end

  // DELAY CONTROL
  assign delay_direction = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap         <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      at_end      <= 1'b0;
    end else begin
      delay_loadn <= !ctl_load;
      delay_move  <= ctl_move && !ctl_load && tap != 7'd127;
      if (ctl_load) begin
        tap    <= '0;
        at_end <= 1'b0;
      end else begin
        if (ctl_move && tap != 7'd127) tap <= tap + 7'd1;
        if (delay_cflag) at_end <= 1'b1;
      end
    end
  end

  // WORD DELAY
  logic [3:0] skew;

  assign skew = align_phase - phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_delay <= '0;
      skew_ok    <= 1'b0;
      nibble     <= '0;
    end else begin
      if (ctl_clear_hunt) begin
        skew_ok <= 1'b0;
      end else if (ctl_skew) begin
        word_delay <= skew[1:0];
        skew_ok    <= skew <= 4'd2;
      end

      case (word_delay)
        2'd0:    nibble <= q;
        2'd1:    nibble <= q_last;
        default: nibble <= q_prev2;
      endcase
    end
  end

endmodule
