// Clock activity and lock monitor that drives the hard mute.
module fault_monitor #(
    parameter int CLOCKS = 8,
    parameter int WINDOW = 2048,
    parameter int MUTE_COPIES = 14,   // one for each TX lane
    // Least toggle count a window, three quarters of nominal, in the order ref_clk,
    // rx_sclk, dn_sclk, lane_clk, core_clk, qr_clk, tx_eclk, tx_eclk90.
    parameter logic [10*CLOCKS-1:0] MIN_COUNT = {10'd377, 10'd377, 10'd117, 10'd141,
                                                 10'd188, 10'd188, 10'd188, 10'd47}
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [CLOCKS-1:0]     clock_toggle,   // asynchronous
    input  logic                  pll_a_lock,     // asynchronous
    input  logic                  pll_b_lock,
    input  logic                  trig_missing,   // ref_clk level
    input  logic                  rx_lock,        // rx_sclk levels
    input  logic                  rx_far_lock,
    input  logic                  force_mute,     // sys_clk
    input  logic                  tx_watch_lost,  // lane_clk level, the TX side's sys_clk watchdog

    output logic [10*CLOCKS-1:0]  clock_count,    // toggles in the last window
    output logic [CLOCKS+5:0]     fault_live,
    output logic                  sys_clk_lost,   // tx_watch_lost on sys_clk
    output logic                  hard_mute,
    output logic [MUTE_COPIES-1:0] hard_mute_lanes  // hard_mute two cycles later, one a TX lane
);

  localparam int WINDOW_BITS = $clog2(WINDOW);

  // SETTLING AFTER RESET
  // The level synchronizers and lock chains sit by their sources across the die, so they
  // take no reset. Their outputs read low until the second edge after rst, as cleared
  // ones would.
  logic [1:0] settle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) settle <= '0;
    else settle <= {settle[0], 1'b1};
  end

  // LEVEL SOURCES
  logic [4:0] level_sync;
  logic [2:0] level_free;

  sync_bit #(.WIDTH(3), .CLEAR(1'b0)) u_levels (
      .clk(clk), .rst(rst),
      .d({rx_far_lock, rx_lock, ~trig_missing}),
      .q(level_free)
  );

  assign level_sync[4:2] = level_free & {3{settle[1]}};

  // A loss of PLL lock clears these chains asynchronously, so one that comes and goes while
  // sys_clk is stopped still shows for two cycles when it runs again.
  logic       unlock_a, unlock_b;
  logic [1:0] lock_a_chain, lock_b_chain;

  assign unlock_a = !pll_a_lock;
  assign unlock_b = !pll_b_lock;

  always_ff @(posedge clk or posedge unlock_a) begin
    if (unlock_a) lock_a_chain <= '0;
    else lock_a_chain <= {lock_a_chain[0], 1'b1};
  end

  always_ff @(posedge clk or posedge unlock_b) begin
    if (unlock_b) lock_b_chain <= '0;
    else lock_b_chain <= {lock_b_chain[0], 1'b1};
  end

  assign level_sync[1:0] = {lock_b_chain[1], lock_a_chain[1]} & {2{settle[1]}};

  // A sys_clk stop is seen on lane_clk, so it can only be reported once sys_clk runs again.
  // The TX side holds it for 32 heartbeat edges after the return, long enough to set
  // the sticky bit and raise the hard mute before the watchdog lets go.
  logic watch_free, watch_sync;

  sync_bit #(.CLEAR(1'b0)) u_watch (.clk(clk), .rst(rst), .d(tx_watch_lost), .q(watch_free));

  assign watch_sync = watch_free && settle[1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sys_clk_lost <= 1'b0;
    else sys_clk_lost <= watch_sync;
  end

  // EDGE COUNTERS
  logic [CLOCKS-1:0]       toggle_sync, toggle_last, clock_short;
  logic [10*CLOCKS-1:0]    running;
  logic [WINDOW_BITS-1:0]  window_count;
  // The window's last cycle, registered from the cycle before it, one copy for each
  // counter, so that the compare and one net across the card stay off the counters' enables.
  (* keep *) logic [CLOCKS-1:0] window_end_copy;

  sync_bit #(.WIDTH(CLOCKS)) u_toggles (
      .clk(clk), .rst(rst), .d(clock_toggle), .q(toggle_sync)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_count <= '0;
      window_end_copy <= '0;
      toggle_last  <= '0;
      running      <= '0;
      clock_count  <= '0;
      clock_short  <= '1;
    end else begin
      window_count <= window_count + 1'b1;
      window_end_copy <= {CLOCKS{window_count == WINDOW_BITS'(WINDOW - 2)}};
      toggle_last  <= toggle_sync;
      for (int i = 0; i < CLOCKS; i++) begin
        if (window_end_copy[i]) begin
          clock_count[10*i +: 10] <= running[10*i +: 10];
          clock_short[i]          <= running[10*i +: 10] < MIN_COUNT[10*i +: 10];
          running[10*i +: 10]     <= {9'd0, toggle_sync[i] ^ toggle_last[i]};
        end else if (toggle_sync[i] ^ toggle_last[i] && running[10*i +: 10] != 10'h3FF) begin
          running[10*i +: 10] <= running[10*i +: 10] + 10'd1;
        end
      end
    end
  end

  // LEVEL COPIES
  // The synchronized levels are registered once more, beside the mute and beside the
  // register block, because the card places the synchronizer far from both.
  (* keep *) logic [4:0] level_mute_copy;
  (* keep *) logic [4:0] level_live_copy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      level_mute_copy <= '0;
      level_live_copy <= '0;
    end else begin
      level_mute_copy <= level_sync;
      level_live_copy <= level_sync;
    end
  end

  // HARD MUTE
  // hard_mute is a register, so the asynchronous set that it drives in the TX link
  // never sees a glitch from the OR of the sources.
  assign fault_live = {force_mute, ~level_live_copy, clock_short};

  // Each TX lane's payload registers are cleared by a copy of their own, so that no one
  // register drives the clears of all 14 lanes across the card. The copies are loaded
  // two cycles after hard_mute, through two relay registers, one for each half of the
  // lanes, so that the route from this unit to the TX lanes has a register halfway and no
  // logic in front of it. The copies hold the inverted mute, whose inverter joins the
  // lane's OR with its reset in the TX link.
  logic                   mute_next;
  (* keep *) logic [1:0]  mute_relay_copy;
  (* keep *) logic [MUTE_COPIES-1:0] unmute_copy;

  assign mute_next = force_mute || !(&level_mute_copy) || |clock_short || sys_clk_lost;

  assign hard_mute_lanes = ~unmute_copy;

  // hard_mute stays set for 34 cycles (272 ns) after the sources clear, longer than two TX
  // blocks (260 ns), so the TX link has muted its header and loads before the payload clear
  // lets go, however short the fault was.
  localparam logic [5:0] MUTE_STRETCH = 6'd34;

  logic [5:0] stretch_left;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hard_mute    <= 1'b1;
      stretch_left <= MUTE_STRETCH;
    end else begin
      hard_mute    <= mute_next || stretch_left != '0;
      stretch_left <= mute_next ? MUTE_STRETCH : stretch_left - 6'(stretch_left != '0);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mute_relay_copy <= '1;
    else mute_relay_copy <= {2{hard_mute}};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) unmute_copy <= '0;
    else
      for (int l = 0; l < MUTE_COPIES; l++) unmute_copy[l] <= !mute_relay_copy[2 * l / MUTE_COPIES];
  end

endmodule
