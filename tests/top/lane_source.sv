`timescale 1ps / 1fs

module lane_source #(
    parameter int     LANES        = 14,
    parameter real    ORIGIN_PS    = 0.0,       // first bit of global block 0, before wander
    parameter longint FIRST_BLOCK  = 0,
    parameter real    MAX_SKEW_PS  = 0.0,
    parameter int     SKEW_STEP    = 5,         // lane l gets (SKEW_STEP l mod LANES) / (LANES - 1) of the maximum
    parameter real    WANDER_PS    = 0.0,       // peak phase wander
    parameter real    WANDER_PPM   = 0.0        // slope of the wander
) (
    output logic                  clk_pad,
    output logic [LANES-1:0]      data_pad,

    // BLOCK SUPPLY
    output longint                block_number,   // block whose words are wanted next
    input  logic [64*LANES-1:0]   block_words,    // lane l in bits 64l+63:64l, MSB first
    output realtime               block_start     // first bit of block_number, before wander
);

  import tb_link_pkg::*;

  real skew_ps [LANES];
  logic [64*LANES-1:0] ring [4];
  bit  started = 0;

  initial begin
    clk_pad  = 1'b0;
    for (int l = 0; l < LANES; l++)
      skew_ps[l] = LANES > 1 ? MAX_SKEW_PS * real'((SKEW_STEP * l) % LANES) / real'(LANES - 1) : 0.0;
    if (MAX_SKEW_PS > 0.0)
      for (int l = 0; l < LANES; l++) $display("lane_source %m: lane %0d skew %0.1f ps", l, skew_ps[l]);
  end

  // WANDER
  // A triangle of the given peak and slope, shared by the clock and every lane.
  function automatic real wander(input longint bit_number);
    real period, x;
    if (WANDER_PS <= 0.0 || WANDER_PPM <= 0.0) return 0.0;
    period = 4.0 * WANDER_PS / (WANDER_PPM * 1.0e-6 * BIT_PS);
    x = real'(bit_number) - period * $floor(real'(bit_number) / period);
    if (x < period / 4.0) return x * WANDER_PPM * 1.0e-6 * BIT_PS;
    if (x < 3.0 * period / 4.0) return WANDER_PS - (x - period / 4.0) * WANDER_PPM * 1.0e-6 * BIT_PS;
    return -WANDER_PS + (x - 3.0 * period / 4.0) * WANDER_PPM * 1.0e-6 * BIT_PS;
  endfunction

  // The wander is taken once a block, so it moves in steps of at most 3 ps.
  real block_wander [4];

  function automatic real bit_time(input longint bit_number);
    return ORIGIN_PS + real'(bit_number) * BIT_PS + block_wander[int'((bit_number >>> 6) & 3)];
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // BLOCK SUPPLY
  // The parent fills block_words in the same time step as block_number changes,
  // and the words are taken half a block later.
  initial begin
    longint b;
    b = FIRST_BLOCK;
    block_number = b;
    block_start  = ORIGIN_PS + real'(b) * BLOCK_PS;
    #(1.0);
    ring[int'(b & 3)] = block_words;
    block_wander[int'(b & 3)] = wander(b * 64);
    started = 1;
    forever begin
      b++;
      block_number = b;
      block_start  = ORIGIN_PS + real'(b) * BLOCK_PS;
      #(BLOCK_PS / 2.0);
      ring[int'(b & 3)] = block_words;
      block_wander[int'(b & 3)] = wander(b * 64);
      wait_until(bit_time(b * 64));
    end
  end

  // CLOCK
  // Edges fall in the middle of each bit, rising in even bits.
  initial begin
    longint n;
    wait (started);
    n = FIRST_BLOCK * 64;
    forever begin
      wait_until(bit_time(n) + BIT_PS / 2.0);
      clk_pad = (n & 1) == 0;
      n++;
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_bit = 1'b0;

    assign data_pad[l] = lane_bit;

    initial begin
      longint n;
      wait (started);
      n = FIRST_BLOCK * 64;
      forever begin
        wait_until(bit_time(n) + skew_ps[l]);
        lane_bit = ring[int'((n >>> 6) & 3)][64 * l + 63 - int'(n & 63)];
        n++;
      end
    end
  end

endmodule
