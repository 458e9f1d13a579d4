// Air and TX link slot timing on lane_clk, loaded from the reference frame counter.
module frame_lane #(
    parameter int SLOT_CYCLES = 61440,   // lane_clk cycles a slot
    parameter int SLOTS       = 20,
    parameter int MARK_CYCLES = 15360,   // lane_clk cycles between reference marks
    parameter int PRE_LEAD    = 640,     // precoder lead before the TX link slot start
    parameter int FREEZE_LEAD = 256,     // pre_freeze before pre_slot_start
    parameter int PILOT_END   = 8832,    // symbol 0 on air, 2,208 samples
    parameter int WEIGHT_BAR  = 39552    // pilot end plus 0.25 ms
) (
    input  logic        lane_clk,
    input  logic        lane_rst,
    input  logic        pll_a_lock,      // asynchronous

    // MARKS FROM REF_CLK
    input  logic        mark_toggle,     // already synchronized
    input  logic [6:0]  mark_index,      // held by the source, sampled after the toggle
    input  logic        mark_synced,

    // SETTINGS
    input  logic [15:0] l_tx,            // TX link lead in lane_clk cycles
    input  logic [39:0] sched_type,      // lane_clk copy of the schedule

    // AIR TIMING
    output logic        frame_valid,
    output logic [4:0]  air_slot,
    output logic [15:0] air_cycle,
    output logic [2:0]  air_symbol,
    output logic [1:0]  air_type,
    output logic        air_slot_start,
    output logic        air_symbol_start,
    output logic        pilot_end,
    output logic        weight_deadline,

    // TX LINK TIMING
    output logic        tx_valid,
    output logic [4:0]  tx_slot,
    output logic [15:0] tx_cycle,
    output logic [1:0]  tx_type,
    output logic        tx_first,        // tx_cycle is the first cycle of a block
    output logic        tx_first_early,  // tx_first one cycle ahead

    // PRECODER EVENTS
    output logic        pre_freeze,
    output logic        pre_slot_start,
    output logic [4:0]  pre_slot,
    output logic [1:0]  pre_type,

    // STATUS
    output logic [7:0]  realigns,
    output logic [7:0]  tx_jumps
);

  localparam int CHECK_OFFSET  = 3;   // mark toggle to the compare cycle
  localparam int LOAD_OFFSET   = 6;   // mark toggle to the load edge
  localparam logic signed [15:0] TOLERANCE = 16'sd2;
  localparam int SYMBOL_CYCLES = 8768;

  localparam logic [15:0] SLOT_LAST = 16'(SLOT_CYCLES - 1);
  localparam logic [15:0] PRE_AT    = 16'(SLOT_CYCLES - PRE_LEAD);
  localparam logic [15:0] FREEZE_AT = 16'(SLOT_CYCLES - PRE_LEAD - FREEZE_LEAD);

  function automatic logic [4:0] slot_inc(input logic [4:0] slot);
    return slot == 5'(SLOTS - 1) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [15:0] mark_base(input logic [1:0] quarter);
    case (quarter)
      2'd0:    return 16'd0;
      2'd1:    return 16'(MARK_CYCLES);
      2'd2:    return 16'(2 * MARK_CYCLES);
      default: return 16'(3 * MARK_CYCLES);
    endcase
  endfunction

  // air_cycle lies within TOLERANCE of the compare cycle of a mark of this quarter. The
  // window is a few cycles wide, so it is tested as one equality for each cycle of it,
  // which maps to LUTs. Two range compares would need two carry chains, and the placer
  // put those in a corner of the die, far from air_cycle and the flags.
  function automatic logic near_mark(input logic [15:0] cycle, input logic [1:0] quarter);
    logic near;
    near = 1'b0;
    for (int distance = -int'(TOLERANCE); distance <= int'(TOLERANCE); distance++)
      near |= 19'(cycle) == 19'(mark_base(quarter)) + 19'(CHECK_OFFSET) + 19'(distance);
    return near;
  endfunction

  function automatic logic [1:0] type_of(input logic [39:0] sched, input logic [4:0] slot);
    return sched[2*slot +: 2];
  endfunction

  // PLL LOCK
  logic lock_sync;

  sync_bit u_lock (.clk(lane_clk), .rst(lane_rst), .d(pll_a_lock), .q(lock_sync));

  // MARK CAPTURE
  // A toggle change is taken only from the third edge after reset, once the
  // synchronizer shows the source. A toggle left high by a mark before the
  // reset would otherwise load the air counter from a stale mark.
  logic        toggle_prev, mark_seen, check_valid, check_slot_ok, check_synced;
  logic [2:0]  toggle_ready;
  logic [6:0]  captured_index, check_index;
  logic        check_near;
  logic [3:0]  near_quarter;     // air_cycle near the compare cycle of each quarter's mark
  logic [4:0]  slot_seen;        // air_slot in the cycle before
  logic        in_tolerance, do_load;
  logic [6:0]  load_index;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      toggle_prev    <= 1'b0;
      toggle_ready   <= '0;
      mark_seen      <= 1'b0;
      captured_index <= '0;
      check_valid    <= 1'b0;
      check_index    <= '0;
      near_quarter   <= '0;
      slot_seen      <= '0;
      check_synced   <= 1'b0;
    end else begin
      toggle_prev  <= mark_toggle;
      toggle_ready <= {toggle_ready[1:0], 1'b1};
      mark_seen    <= toggle_ready[2] && (mark_toggle ^ toggle_prev);
      if (mark_toggle ^ toggle_prev) begin
        captured_index <= mark_index;
        check_synced   <= mark_synced;
      end

      check_valid   <= mark_seen;
      check_index   <= captured_index;
      slot_seen     <= air_slot;
      for (int quarter = 0; quarter < 4; quarter++)
        near_quarter[quarter] <= near_mark(air_cycle, 2'(quarter));
    end
  end

  // The window is registered for all four quarters and chosen by check_index, so that
  // captured_index, which the card places far from the counters, drives no compare.
  assign check_near    = near_quarter[check_index[1:0]];
  assign check_slot_ok = slot_seen == 5'(check_index >> 2);
  assign in_tolerance  = check_near;

`ifndef SYNTHESIS
  // The window equalities stand for the modulo-65,536 distance air_cycle - mark -
  // CHECK_OFFSET within +-TOLERANCE, which a subtraction and a signed compare after it
  // formed until the compare's carry chains followed the subtraction's in one lane_clk
  // cycle (10 levels). They agree while no distance wraps; this check compares them in
  // every cycle.
  logic [15:0] check_diff;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge lane_clk) begin
    check_diff <= air_cycle - mark_base(captured_index[1:0]) - 16'(CHECK_OFFSET);
    if (!lane_rst && check_valid
        && check_near != ($signed(check_diff) >= -TOLERANCE && $signed(check_diff) <= TOLERANCE))
      $fatal(1, "frame_lane: the mark tolerance compares disagree with the distance");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      do_load    <= 1'b0;
      load_index <= '0;
    end else begin
      do_load    <= check_valid && check_synced && lock_sync
                    && !(frame_valid && check_slot_ok && in_tolerance);
      load_index <= check_index;
    end
  end

  // AIR COUNTERS
  logic [15:0] symbol_end;    // last cycle of the current symbol
  logic        air_wrap;      // air_cycle is the last of the slot
  logic [4:0]  air_slot_after;  // slot_inc(air_slot)

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      frame_valid <= 1'b0;
      air_slot       <= '0;
      air_slot_after <= 5'd1;
      air_cycle      <= '0;
      air_symbol     <= '0;
      symbol_end     <= 16'(PILOT_END - 1);
      air_type       <= '0;
      air_wrap       <= 1'b0;
      realigns       <= '0;
    end else begin
      air_wrap <= !do_load && !air_wrap && air_cycle == SLOT_LAST - 16'd1;

      if (!lock_sync || (check_valid && !check_synced)) frame_valid <= 1'b0;
      else if (do_load) frame_valid <= 1'b1;

      if (do_load) begin
        realigns       <= realigns + 8'd1;
        air_slot       <= 5'(load_index >> 2);
        air_slot_after <= slot_inc(5'(load_index >> 2));
        air_cycle      <= mark_base(load_index[1:0]) + 16'(LOAD_OFFSET);
        air_type       <= type_of(sched_type, 5'(load_index >> 2));
        case (load_index[1:0])
          2'd0:    begin air_symbol <= 3'd0; symbol_end <= 16'(PILOT_END - 1); end
          2'd1:    begin air_symbol <= 3'd1; symbol_end <= 16'(PILOT_END + SYMBOL_CYCLES - 1); end
          2'd2:    begin air_symbol <= 3'd3; symbol_end <= 16'(PILOT_END + 3 * SYMBOL_CYCLES - 1); end
          default: begin air_symbol <= 3'd5; symbol_end <= 16'(PILOT_END + 5 * SYMBOL_CYCLES - 1); end
        endcase
      end else if (air_wrap) begin
        air_cycle      <= '0;
        air_slot       <= air_slot_after;
        air_slot_after <= slot_inc(air_slot_after);
        air_type       <= type_of(sched_type, air_slot_after);
        air_symbol     <= '0;
        symbol_end     <= 16'(PILOT_END - 1);
      end else begin
        air_cycle <= air_cycle + 16'd1;
        if (air_cycle == symbol_end) begin
          air_symbol <= air_symbol + 3'd1;
          symbol_end <= symbol_end + 16'(SYMBOL_CYCLES);
        end
      end
    end
  end

  // AIR EVENTS
  // Registered one cycle ahead, so each pulse is high while air_cycle holds its position.
  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      air_slot_start   <= 1'b0;
      air_symbol_start <= 1'b0;
      pilot_end        <= 1'b0;
      weight_deadline  <= 1'b0;
    end else begin
      air_slot_start   <= frame_valid && !do_load && air_wrap;
      air_symbol_start <= frame_valid && !do_load && (air_wrap || air_cycle == symbol_end);
      pilot_end        <= frame_valid && !do_load && air_type == 2'd1
                          && air_cycle == 16'(PILOT_END - 1);
      weight_deadline  <= frame_valid && !do_load && air_type == 2'd1
                          && air_cycle == 16'(WEIGHT_BAR - 1);
    end
  end

  // TX LINK COUNTERS
  // The TX link runs l_tx ahead of air time and is re-phased at every air slot
  // start, so a new l_tx or a realignment takes effect there.
  logic [15:0] l_tx_taken, l_tx_clamped, l_tx_limited, expect_cycle_next, expect_cycle_before;
  logic [4:0]  expect_slot_next;
  logic        tx_wrap, tx_load, tx_jump;
  logic        l_tx_zero;                   // l_tx_limited == 0
  logic        expect_cycle_zero;           // expect_cycle_next == 0
  logic        l_tx_block_start;            // l_tx_limited[3:0] == 0
  logic        l_tx_block_last;             // l_tx_limited[3:0] == 15

  // l_tx is registered on entry, because its register sits far away with the other
  // settings, then clamped in one register stage, and its derived values are registered
  // from the clamped value in the next, beside l_tx_limited, so that they agree with it
  // in every cycle and no subtraction sits in front of the counters' compares.
  // expect_cycle_before is expect_cycle_next - 1 modulo 65,536, which on_step compares
  // with tx_cycle in place of tx_cycle + 1 with expect_cycle_next (two carry chains and a
  // compare in one cycle).
  assign expect_slot_next = l_tx_zero ? air_slot : air_slot_after;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      l_tx_taken          <= '0;
      l_tx_clamped        <= '0;
      l_tx_limited        <= '0;
      l_tx_zero           <= 1'b1;
      expect_cycle_next   <= SLOT_LAST;
      expect_cycle_before <= SLOT_LAST - 16'd1;
      expect_cycle_zero   <= 1'b0;
      l_tx_block_start    <= 1'b1;
      l_tx_block_last     <= 1'b0;
    end else begin
      l_tx_taken          <= l_tx;
      l_tx_clamped        <= l_tx_taken > SLOT_LAST ? SLOT_LAST : l_tx_taken;
      l_tx_limited        <= l_tx_clamped;
      l_tx_zero           <= l_tx_clamped == '0;
      expect_cycle_next   <= l_tx_clamped == '0 ? SLOT_LAST : l_tx_clamped - 16'd1;
      expect_cycle_before <= l_tx_clamped == '0 ? SLOT_LAST - 16'd1 : l_tx_clamped - 16'd2;
      expect_cycle_zero   <= l_tx_clamped == 16'd1;
      l_tx_block_start    <= l_tx_clamped[3:0] == 4'd0;
      l_tx_block_last     <= l_tx_clamped[3:0] == 4'd15;
    end
  end

  // tx_jump and the block position of tx_cycle are registered from the next values of
  // the counters, so tx_first_early is two LUTs behind registers. The expected position
  // is where the counters stand one air slot start after a load with the l_tx now in
  // force. tx_on_expect equals tx_cycle == expect_cycle && tx_slot == expect_slot of the
  // registered expect_cycle_next and expect_slot_next, and tx_block_end equals
  // tx_cycle[3:0] == 15, in every cycle.
  logic [15:0] tx_cycle_next, tx_cycle_step;
  logic [4:0]  tx_slot_next, tx_slot_after, tx_slot_after_next;
  logic        tx_on_expect, tx_block_end;
  logic        on_jump, on_wrap, on_step;   // tx_on_expect after each branch of the counters

  // Each branch's match is formed from data registers alone, and the branch conditions
  // choose among them last, so the load and wrap terms stay two LUTs from the register.
  // The slot after air_slot and after tx_slot is kept in registers of its own, so no
  // increment sits in front of the slot compares or the schedule reads.
  assign tx_cycle_step = tx_cycle + 16'd1;
  assign on_jump = l_tx_limited == expect_cycle_next && air_slot_after == expect_slot_next;
  assign on_wrap = expect_cycle_zero && tx_slot_after == expect_slot_next;
  assign on_step = tx_cycle == expect_cycle_before && tx_slot == expect_slot_next;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge lane_clk)
    if (!lane_rst && on_step != (tx_cycle_step == expect_cycle_next && tx_slot == expect_slot_next))
      $fatal(1, "frame_lane: on_step disagrees with tx_cycle + 1 == expect_cycle_next");
    else if (!lane_rst && (air_slot_after != slot_inc(air_slot) || tx_slot_after != slot_inc(tx_slot)
                           || expect_cycle_zero != (expect_cycle_next == '0)
                           || tx_block_end != (tx_cycle[3:0] == 4'd15)))
      $fatal(1, "frame_lane: a registered slot or cycle flag disagrees with its counter");
  /* verilator lint_on SYNCASYNCNET */
`endif

  assign tx_load = frame_valid && !do_load && air_wrap;
  assign tx_jump = !tx_on_expect;

  // The TX link registers tx_first_early on entry in place of taking tx_first across the die.
  assign tx_first_early = tx_load && tx_jump ? l_tx_block_start : tx_wrap || tx_block_end;

  always_comb begin
    if (tx_load && tx_jump) begin
      tx_cycle_next      = l_tx_limited;
      tx_slot_next       = air_slot_after;
      tx_slot_after_next = slot_inc(air_slot_after);
    end else if (tx_wrap) begin
      tx_cycle_next      = '0;
      tx_slot_next       = tx_slot_after;
      tx_slot_after_next = slot_inc(tx_slot_after);
    end else begin
      tx_cycle_next      = tx_cycle_step;
      tx_slot_next       = tx_slot;
      tx_slot_after_next = tx_slot_after;
    end
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      tx_valid      <= 1'b0;
      tx_slot       <= '0;
      tx_slot_after <= 5'd1;
      tx_cycle      <= '0;
      tx_type      <= '0;
      tx_wrap      <= 1'b0;
      tx_first     <= 1'b0;
      tx_jumps     <= '0;
      tx_on_expect <= 1'b0;         // tx_cycle 0 against expect_cycle SLOT_LAST
      tx_block_end <= 1'b0;
    end else begin
      if (!frame_valid || do_load) tx_valid <= 1'b0;
      else if (tx_load) tx_valid <= 1'b1;

      tx_first     <= tx_first_early;
      tx_cycle     <= tx_cycle_next;
      tx_slot       <= tx_slot_next;
      tx_slot_after <= tx_slot_after_next;
      tx_on_expect <= tx_load && tx_jump ? on_jump : tx_wrap ? on_wrap : on_step;
      // tx_cycle_next[3:0] == 15, without the increment's carry chain in front of it
      tx_block_end <= tx_load && tx_jump ? l_tx_block_last : !tx_wrap && tx_cycle[3:0] == 4'd14;

      if (tx_load && tx_jump) begin
        tx_type  <= type_of(sched_type, air_slot_after);
        tx_wrap  <= l_tx_limited == SLOT_LAST;
        tx_jumps <= tx_jumps + 8'd1;
      end else if (tx_wrap) begin
        tx_type  <= pre_type;
        tx_wrap  <= 1'b0;
      end else begin
        tx_wrap  <= tx_cycle == SLOT_LAST - 16'd1;
      end
    end
  end

  // PRECODER EVENTS
  // Slot and type change one cycle before pre_freeze and hold until the next
  // one, so the core_clk side samples them on either event. The TX link takes
  // the same type at its slot start.
  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      pre_freeze     <= 1'b0;
      pre_slot_start <= 1'b0;
      pre_slot       <= '0;
      pre_type       <= '0;
    end else begin
      pre_freeze     <= tx_valid && tx_cycle == FREEZE_AT - 16'd1;
      pre_slot_start <= tx_valid && tx_cycle == PRE_AT - 16'd1;
      if (tx_cycle == FREEZE_AT - 16'd2) begin
        pre_slot <= tx_slot_after;
        pre_type <= type_of(sched_type, tx_slot_after);
      end
    end
  end

endmodule
