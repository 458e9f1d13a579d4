// Watchdog on the TX side's own clock that mutes the TX payload when the sys_clk heartbeat stops.
module sys_clk_watch #(
    parameter int LIMIT  = 64,    // clk cycles without a heartbeat edge
    parameter int SETTLE = 32     // heartbeat edges before the mute lets go
) (
    input  logic clk,             // lane_clk
    input  logic rst,
    input  logic beat,            // asynchronous, sys_clk toggle
    output logic lost,            // timed out, until SETTLE edges have come back
    output logic mute
);

  logic beat_sync, beat_last, beat_edge, silent;

  // lost has no reset, so that a stop seen before PLL A lost lock is still reported after
  // lane_rst. Its initial value is the flop's power-up state.
  /* verilator lint_off PROCASSINIT */
  logic lost_held = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [$clog2(LIMIT + 1)-1:0]  silence;
  logic [$clog2(SETTLE + 1)-1:0] edges;

  sync_bit u_beat (.clk(clk), .rst(rst), .d(beat), .q(beat_sync));

  assign beat_edge = beat_sync ^ beat_last;
  assign silent    = silence == ($clog2(LIMIT + 1))'(LIMIT);

  // The mute starts set and stays set until SETTLE edges have come in a row, so a reset
  // of lane_clk while sys_clk is stopped never opens the payload.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_last <= 1'b0;
      silence   <= '0;
      edges     <= '0;
      mute      <= 1'b1;
    end else begin
      beat_last <= beat_sync;

      if (beat_edge) silence <= '0;
      else if (!silent) silence <= silence + 1'b1;

      if (silent) edges <= '0;
      else if (beat_edge && edges != ($clog2(SETTLE + 1))'(SETTLE)) edges <= edges + 1'b1;

      mute <= silent || edges != ($clog2(SETTLE + 1))'(SETTLE);
    end
  end

  always_ff @(posedge clk) begin
    if (silent) lost_held <= 1'b1;
    else if (edges == ($clog2(SETTLE + 1))'(SETTLE)) lost_held <= 1'b0;
  end

  assign lost = lost_held;

endmodule
