`timescale 1ps / 1fs

module lane_monitor #(
    parameter int  LANES       = 14,
    parameter int  KIND        = 0,          // tb_link_pkg KIND_*
    parameter real MAX_SKEW_PS = 0.0,        // sampling delay per lane, as lane_source
    parameter int  SKEW_STEP   = 5,
    parameter int  HUNT_BLOCKS = 8           // good blocks at one phase for lock
) (
    input  logic               clk_pad,
    input  logic [LANES-1:0]   data_pad,
    input  logic               enable,

    output logic               locked,
    output int                 block_count,   // changes once per delivered block
    output logic [27:0]        field,
    output logic [60*LANES-1:0] payload,      // lane l in bits 60l+59:60l
    output logic               sync_ok,
    output logic               check_ok,
    output realtime            block_time,     // clock edge of the first bit
    output int                 lock_losses
);

  import tb_link_pkg::*;

  localparam int LAG   = 8;        // bits between the newest bit and the word checked
  localparam int DEPTH = 16;
  localparam int FIELD_LANE = 2;

  real delay_ps [LANES];

  initial begin
    for (int l = 0; l < LANES; l++)
      delay_ps[l] = LANES > 1 ? MAX_SKEW_PS * real'((SKEW_STEP * l) % LANES) / real'(LANES - 1) : 0.0;
  end

  // LANE SAMPLING
  // Each lane keeps its 64 newest bits after every bit, in a short history, so
  // that a word ending at one bit number can be read on every lane.
  logic [63:0] history [LANES][DEPTH];
  longint      lane_bits [LANES];

  // A lane samples at each clock edge plus its own delay. The edges wait in a
  // queue, because a delay can span more than one edge. Without delays every
  // lane is sampled at the edge itself.
  if (MAX_SKEW_PS > 0.0) begin : g_delayed
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [63:0] shift = '0;
      realtime     edges [$];
      event        edge_seen;

      initial lane_bits[l] = 0;

      always @(clk_pad) begin
        edges.push_back($realtime);
        ->edge_seen;
      end

      initial begin
        forever begin
          if (edges.size() == 0) @(edge_seen);
          if (edges[0] + delay_ps[l] > $realtime) #(edges[0] + delay_ps[l] - $realtime);
          void'(edges.pop_front());
          shift = {shift[62:0], data_pad[l]};
          history[l][int'(lane_bits[l] % DEPTH)] = shift;
          lane_bits[l] = lane_bits[l] + 1;
        end
      end
    end
  end else begin : g_direct
    logic [63:0] shift [LANES];
    longint      count = 0;

    initial foreach (shift[l]) shift[l] = '0;

    always @(clk_pad) begin
      for (int l = 0; l < LANES; l++) begin
        shift[l] = {shift[l][62:0], data_pad[l]};
        history[l][int'(count % DEPTH)] = shift[l];
      end
      count++;
    end
  end

  // WORD CHECK
  longint  master_bits = 0;
  realtime edge_time [128];
  int      run [64];
  int      phase;
  int      bad_syncs, blocks_locked;

  initial begin
    locked      = 1'b0;
    block_count = 0;
    lock_losses = 0;
    phase       = 0;
    foreach (run[i]) run[i] = 0;
  end

  function automatic logic [63:0] word_at(input int lane, input longint last_bit);
    return history[lane][int'(last_bit % DEPTH)];
  endfunction

  always @(clk_pad) begin
    longint last;
    int     p;
    logic [27:0] f;
    logic [60*LANES-1:0] pay;
    bit     syncs, check, nonzero, pattern;

    edge_time[int'(master_bits % 128)] = $realtime;
    master_bits = master_bits + 1;
    last = master_bits - 1 - LAG;
    p = int'(last % 64);

    if (enable && last >= 64 && (!locked || p == phase)) begin
      syncs   = 1;
      pattern = 1;
      f       = '0;
      for (int l = 0; l < LANES; l++) begin
        logic [63:0] w;
        w = word_at(l, last);
        if (w[63:62] != 2'b10) syncs = 0;
        f[FIELD_LANE*l +: FIELD_LANE] = w[61:60];
        pay[60*l +: 60] = w[59:0];
        if (w[59:0] != TRAIN_PAYLOAD) pattern = 0;
      end
      check   = field_ok(KIND, f);
      nonzero = f != '0;

      if (!locked) begin
        if (syncs && check && nonzero && (pattern || !field_training(KIND, f))) run[p]++;
        else run[p] = 0;
        if (run[p] >= HUNT_BLOCKS) begin
          locked        = 1'b1;
          $display("lane_monitor %m: locked at phase %0d, %0t", p, $realtime);
          phase         = p;
          bad_syncs     = 0;
          blocks_locked = 0;
          foreach (run[i]) run[i] = 0;
        end
      end else begin
        blocks_locked++;
        if (blocks_locked % 64 == 0) bad_syncs = 0;
        if (!syncs) begin
          bad_syncs++;
          if (bad_syncs >= 4) begin
            locked = 1'b0;
            lock_losses++;
            $display("lane_monitor %m: lock lost, %0t", $realtime);
          end
        end
        if (locked) begin
          field      = f;
          payload    = pay;
          sync_ok    = syncs;
          check_ok   = syncs && check;
          block_time = edge_time[int'((last - 63) % 128)];
          block_count++;
        end
      end
    end else if (!enable) begin
      locked = 1'b0;
      foreach (run[i]) run[i] = 0;
    end
  end

endmodule
