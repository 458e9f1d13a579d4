// Receive lanes of one link with their shared training sequencer.
module lane_front #(
    parameter int LANES = 14
) (
    input  logic                 clk,
    input  logic [LANES:0]       rst,      // copies of the domain reset, one a lane, the last for training

    // LANE WRAPPERS
    input  logic [4*LANES-1:0]   lane_q,
    output logic [LANES-1:0]     lane_alignwd,
    output logic [LANES-1:0]     lane_delay_loadn,
    output logic [LANES-1:0]     lane_delay_move,
    output logic [LANES-1:0]     lane_delay_direction,
    input  logic [LANES-1:0]     lane_delay_cflag,

    // ALIGNED NIBBLES AND LOCK
    output logic [4*LANES-1:0]   lane_nibble,
    output logic                 header,
    output logic                 lock,
    output logic                 lock_lost,
    output logic [3:0]           train_step,

    // LANE STATUS
    output logic [7*LANES-1:0]   lane_tap,
    output logic [2*LANES-1:0]   lane_slip,
    output logic [2*LANES-1:0]   lane_word_delay,
    output logic [LANES-1:0]     lane_at_end
);

  logic [3:0]         cycle, align_phase;
  logic               ctl_load, ctl_clear_hunt, ctl_hunt, ctl_slip;
  logic               ctl_measure, ctl_tap_done, ctl_skew;
  logic [LANES-1:0]   ctl_move, lane_found, lane_tap_error, lane_skew_ok;
  logic [4*LANES-1:0] lane_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_rx u_lane (
        .clk            (clk),
        .rst            (rst[lane]),
        .rx_q           (lane_q[4*lane +: 4]),
        .alignwd        (lane_alignwd[lane]),
        .delay_loadn    (lane_delay_loadn[lane]),
        .delay_move     (lane_delay_move[lane]),
        .delay_direction(lane_delay_direction[lane]),
        .delay_cflag    (lane_delay_cflag[lane]),
        .cycle          (cycle),
        .ctl_load       (ctl_load),
        .ctl_move       (ctl_move[lane]),
        .ctl_clear_hunt (ctl_clear_hunt),
        .ctl_hunt       (ctl_hunt),
        .ctl_slip       (ctl_slip),
        .ctl_measure    (ctl_measure),
        .ctl_tap_done   (ctl_tap_done),
        .ctl_skew       (ctl_skew),
        .align_phase    (align_phase),
        .found          (lane_found[lane]),
        .phase          (lane_phase[4*lane +: 4]),
        .tap_error      (lane_tap_error[lane]),
        .skew_ok        (lane_skew_ok[lane]),
        .at_end         (lane_at_end[lane]),
        .tap            (lane_tap[7*lane +: 7]),
        .slip           (lane_slip[2*lane +: 2]),
        .word_delay     (lane_word_delay[2*lane +: 2]),
        .nibble         (lane_nibble[4*lane +: 4])
    );
  end

  lane_train #(.LANES(LANES)) u_train (
      .clk           (clk),
      .rst           (rst[LANES]),
      .cycle         (cycle),
      .ctl_load      (ctl_load),
      .ctl_move      (ctl_move),
      .ctl_clear_hunt(ctl_clear_hunt),
      .ctl_hunt      (ctl_hunt),
      .ctl_slip      (ctl_slip),
      .ctl_measure   (ctl_measure),
      .ctl_tap_done  (ctl_tap_done),
      .ctl_skew      (ctl_skew),
      .align_phase   (align_phase),
      .lane_found    (lane_found),
      .lane_phase    (lane_phase),
      .lane_tap_error(lane_tap_error),
      .lane_skew_ok  (lane_skew_ok),
      .lane_nibble   (lane_nibble),
      .header        (header),
      .lock          (lock),
      .lock_lost     (lock_lost),
      .step_code     (train_step)
  );

endmodule
