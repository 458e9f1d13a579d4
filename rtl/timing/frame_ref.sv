// Frame counter on the reference clock, locked to the radio's frame trigger.
module frame_ref #(
    parameter int MARK_CYCLES = 3840,   // ref_clk cycles between marks
    parameter int MARKS       = 80,     // marks a frame, 307,200 cycles
    parameter int MISS_WINDOW = 64      // ref_clk cycles after the expected trigger
) (
    input  logic        ref_clk,
    input  logic        ref_rst,
    input  logic        frame_trig,
    input  logic        pll_a_lock,      // asynchronous

    // MARKS TO LANE_CLK
    output logic        mark_toggle,
    output logic [6:0]  mark_index,
    output logic        mark_synced,
    output logic        mark_missing,
    output logic [7:0]  mark_resyncs,
    output logic [7:0]  mark_misses,

    // HARD-MUTE SOURCE
    output logic        trig_missing     // level on ref_clk
);

  localparam int TRIG_LOAD = 2;   // trigger edge to counter load

  // TRIGGER EDGE
  (* async_reg = "true" *) logic trig_meta;
  logic trig_q, trig_prev, trig_rise;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      trig_meta <= 1'b0;
      trig_q    <= 1'b0;
      trig_prev <= 1'b0;
    end else begin
      trig_meta <= frame_trig;
      trig_q    <= trig_meta;
      trig_prev <= trig_q;
    end
  end

  assign trig_rise = trig_q && !trig_prev;

  // REFERENCE LOSS
  // ref_clk simply stops while the reference is lost, so the loss is taken from PLL A's
  // lock. The unlock sets the synchronizer asynchronously, so it is seen at the first
  // ref_clk edges after the return. Only lock_lost samples it, and the counter acts on
  // its rising edge alone, so a trigger that comes while PLL A still relocks is taken.
  logic unlock_sync, lock_lost, lock_lost_prev, loss;

  sync_bit #(.RESET_VALUE(1'b1)) u_unlock (.clk(ref_clk), .rst(!pll_a_lock), .d(1'b0), .q(unlock_sync));

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      lock_lost      <= 1'b0;
      lock_lost_prev <= 1'b0;
    end else begin
      lock_lost      <= unlock_sync;
      lock_lost_prev <= lock_lost;
    end
  end

  assign loss = lock_lost && !lock_lost_prev;

  // FRAME COUNTER
  // The count is kept as mark index and cycle within the mark so that a mark
  // needs no comparison against a multiple of 3,840.
  logic [11:0] mark_cycle;
  logic [6:0]  index, index_next;
  logic        in_phase, mark_wrap, seen, synced;
  logic [7:0]  resyncs, misses;

  assign in_phase   = index == '0 && mark_cycle == 12'(TRIG_LOAD - 1);
  assign mark_wrap  = mark_cycle == 12'(MARK_CYCLES - 1);
  assign index_next = index == 7'(MARKS - 1) ? '0 : index + 7'd1;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      mark_cycle   <= '0;
      index        <= '0;
      mark_toggle  <= 1'b0;
      synced       <= 1'b0;
      seen         <= 1'b0;
      trig_missing <= 1'b0;
      resyncs      <= '0;
      misses       <= '0;
    end else begin
      if (trig_rise) begin
        mark_cycle <= 12'(TRIG_LOAD);
        index      <= '0;
      end else if (mark_wrap) begin
        mark_cycle  <= '0;
        index       <= index_next;
        mark_toggle <= !mark_toggle;
      end else begin
        mark_cycle <= mark_cycle + 12'd1;
      end

      // trigger status
      // A loss of the reference leaves the counter as after a ref_clk reset, so the first
      // trigger after it sets synced and is no re-sync. The missing check is decided one
      // cycle early, so the flag is high from cycle MISS_WINDOW itself.
      if (trig_rise) begin
        synced       <= 1'b1;
        seen         <= 1'b1;
        trig_missing <= 1'b0;
        if (synced && !in_phase) resyncs <= resyncs + 8'd1;
      end else if (loss) begin
        synced       <= 1'b0;
        seen         <= 1'b0;
        trig_missing <= 1'b0;
      end else begin
        if (synced && index == '0 && mark_cycle == 12'(MISS_WINDOW - 1) && !seen) begin
          trig_missing <= 1'b1;
          misses       <= misses + 8'd1;
        end
        if (index == 7'(MARKS / 2)) seen <= 1'b0;
      end
    end
  end

  // MARK DATA
  // Changes only with the toggle and is then held for a whole mark period, so
  // lane_clk samples it after the toggle has passed its synchronizer. A trigger
  // that re-phases the counter does not touch it.
  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      mark_index   <= '0;
      mark_synced  <= 1'b0;
      mark_missing <= 1'b0;
      mark_resyncs <= '0;
      mark_misses  <= '0;
    end else if (mark_wrap && !trig_rise) begin
      mark_index   <= index_next;
      mark_synced  <= synced && !loss;
      mark_missing <= trig_missing && !loss;
      mark_resyncs <= resyncs;
      mark_misses  <= misses;
    end
  end

endmodule
