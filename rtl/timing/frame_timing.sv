// Frame timing: reference counter, lane_clk slot timing and the precoder's slot events.
module frame_timing #(
    parameter int SLOTS       = 20,    // slots a frame, 2 to 20
    parameter int PRE_LEAD    = 640,
    parameter int FREEZE_LEAD = 256
) (
    // REF_CLK
    input  logic        ref_clk,
    input  logic        ref_rst,
    input  logic        frame_trig,
    output logic        trig_missing,      // hard-mute source, level on ref_clk

    // LANE_CLK
    input  logic        lane_clk,
    input  logic        lane_rst,
    input  logic        pll_a_lock,
    input  logic [15:0] l_tx,

    output logic        frame_valid,
    output logic [4:0]  air_slot,
    output logic [15:0] air_cycle,
    output logic [2:0]  air_symbol,
    output logic [1:0]  air_type,
    output logic        air_slot_start,
    output logic        air_symbol_start,
    output logic        pilot_end,
    output logic        weight_deadline,

    output logic        tx_valid,
    output logic [4:0]  tx_slot,
    output logic [15:0] tx_cycle,
    output logic [1:0]  tx_type,
    output logic        tx_first,
    output logic        tx_first_early,    // tx_first one cycle ahead
    output logic [1:0]  tx_next_type,      // type of the next TX slot, from its pre_freeze

    output logic        trig_synced,       // lane_clk copies, refreshed every mark
    output logic        trig_missing_seen,
    output logic [7:0]  trig_resyncs,
    output logic [7:0]  trig_misses,
    output logic [7:0]  realigns,
    output logic [7:0]  tx_jumps,
    output logic        event_overrun,     // sticky, a slot event met a busy crossing

    // CORE_CLK
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic [39:0] sched_type,        // schedule register
    output logic        pre_freeze,
    output logic        pre_freeze_early,      // pre_freeze one cycle ahead
    output logic        pre_slot_start,
    output logic        pre_slot_start_early,  // pre_slot_start one cycle ahead
    output logic [4:0]  pre_slot,
    output logic [1:0]  pre_type
);

  localparam logic [39:0] RESET_SCHEDULE = 40'hAA_801A_A801;

  // REFERENCE COUNTER
  logic       mark_toggle, mark_synced, mark_missing;
  logic [6:0] mark_index;
  logic [7:0] mark_resyncs, mark_misses;

  frame_ref #(
      .MARKS(4 * SLOTS)
  ) u_ref (
      .ref_clk     (ref_clk),
      .ref_rst     (ref_rst),
      .frame_trig  (frame_trig),
      .pll_a_lock  (pll_a_lock),
      .mark_toggle (mark_toggle),
      .mark_index  (mark_index),
      .mark_synced (mark_synced),
      .mark_missing(mark_missing),
      .mark_resyncs(mark_resyncs),
      .mark_misses (mark_misses),
      .trig_missing(trig_missing)
  );

  // MARK CROSSING
  // Only the toggle is synchronized. The mark fields are held by ref_clk for
  // 3,840 cycles after each toggle and are sampled on the lane_clk edge after
  // the synchronized toggle changes, three edges after the toggle itself.
  logic mark_toggle_sync, status_take;

  sync_bit u_mark (.clk(lane_clk), .rst(lane_rst), .d(mark_toggle), .q(mark_toggle_sync));

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      status_take       <= 1'b0;
      trig_synced       <= 1'b0;
      trig_missing_seen <= 1'b0;
      trig_resyncs      <= '0;
      trig_misses       <= '0;
    end else begin
      status_take <= mark_toggle_sync;
      if (status_take != mark_toggle_sync) begin
        trig_synced       <= mark_synced;
        trig_missing_seen <= mark_missing;
        trig_resyncs      <= mark_resyncs;
        trig_misses       <= mark_misses;
      end
    end
  end

  // SCHEDULE CROSSING
  // The copy is sent again whenever the crossing is idle, so lane_clk also
  // recovers the schedule after a reset of either side.
  logic [39:0] sched_hold, sched_lane;
  logic        sched_send, sched_busy, sched_take;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sched_hold <= RESET_SCHEDULE;
      sched_send <= 1'b0;
    end else begin
      sched_send <= !sched_busy && !sched_send;
      if (!sched_busy && !sched_send) sched_hold <= sched_type;
    end
  end

  pulse_sync u_sched_event (
      .src_clk  (core_clk),
      .src_rst  (core_rst),
      .src_pulse(sched_send),
      .src_busy (sched_busy),
      .dst_clk  (lane_clk),
      .dst_rst  (lane_rst),
      .dst_pulse(sched_take)
  );

  // sched_hold is held from the event until its acknowledge returns
  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) sched_lane <= RESET_SCHEDULE;
    else if (sched_take) sched_lane <= sched_hold;
  end

  // LANE TIMING
  logic       lane_freeze, lane_slot_start;
  logic [4:0] lane_pre_slot;
  logic [1:0] lane_pre_type;

  frame_lane #(
      .SLOTS      (SLOTS),
      .PRE_LEAD   (PRE_LEAD),
      .FREEZE_LEAD(FREEZE_LEAD)
  ) u_lane (
      .lane_clk        (lane_clk),
      .lane_rst        (lane_rst),
      .pll_a_lock      (pll_a_lock),
      .mark_toggle     (mark_toggle_sync),
      .mark_index      (mark_index),
      .mark_synced     (mark_synced),
      .l_tx            (l_tx),
      .sched_type      (sched_lane),
      .frame_valid     (frame_valid),
      .air_slot        (air_slot),
      .air_cycle       (air_cycle),
      .air_symbol      (air_symbol),
      .air_type        (air_type),
      .air_slot_start  (air_slot_start),
      .air_symbol_start(air_symbol_start),
      .pilot_end       (pilot_end),
      .weight_deadline (weight_deadline),
      .tx_valid        (tx_valid),
      .tx_slot         (tx_slot),
      .tx_cycle        (tx_cycle),
      .tx_type         (tx_type),
      .tx_first        (tx_first),
      .tx_first_early  (tx_first_early),
      .pre_freeze      (lane_freeze),
      .pre_slot_start  (lane_slot_start),
      .pre_slot        (lane_pre_slot),
      .pre_type        (lane_pre_type),
      .realigns        (realigns),
      .tx_jumps        (tx_jumps)
  );

  assign tx_next_type = lane_pre_type;

  // PRECODER EVENTS TO CORE_CLK
  logic freeze_core, start_core, freeze_busy, start_busy;

  pulse_sync u_freeze_event (
      .src_clk  (lane_clk),
      .src_rst  (lane_rst),
      .src_pulse(lane_freeze),
      .src_busy (freeze_busy),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_pulse(freeze_core)
  );

  pulse_sync u_start_event (
      .src_clk  (lane_clk),
      .src_rst  (lane_rst),
      .src_pulse(lane_slot_start),
      .src_busy (start_busy),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_pulse(start_core)
  );

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) event_overrun <= 1'b0;
    else if ((lane_freeze && freeze_busy) || (lane_slot_start && start_busy)) event_overrun <= 1'b1;
  end

  // The crossings register their pulses, so every copy that the units load from these
  // is loaded from one flip-flop and sees the same event.
  assign pre_slot_start_early = start_core;
  assign pre_freeze_early     = freeze_core;

  // lane_pre_slot and lane_pre_type hold from one cycle before the freeze
  // event until the next slot's freeze, 61,440 lane_clk cycles later
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pre_freeze     <= 1'b0;
      pre_slot_start <= 1'b0;
      pre_slot       <= '0;
      pre_type       <= '0;
    end else begin
      pre_freeze     <= freeze_core;
      pre_slot_start <= start_core;
      if (freeze_core) begin
        pre_slot <= lane_pre_slot;
        pre_type <= lane_pre_type;
      end
    end
  end

endmodule
