// Reciprocity calibration: measures b_a = h(ref to a) / h(a to ref) per block and keeps the table.
module mac_calibration (
  input  logic          clk,
  input  logic          rst,

  // SAMPLE STREAM
  input  logic          smp_valid,
  input  logic [71:0]   smp_data,
  input  logic [17:0]   smp_index,
  input  logic [4:0]    smp_slot,

  // FRAME TIMING
  input  logic          pre_freeze,
  input  logic          pre_slot_start,
  input  logic [4:0]    pre_slot,
  input  logic [1:0]    pre_type,

  // FAULTS
  input  logic          rf_relock,        // pulse, synthesizer relock reported in the RX header
  input  logic          ref_lost,         // pulse, loss of the reference

  // HOST
  input  logic          cal_request,      // pulse, CAL_CMD written

  // FROZEN PAIR, stable from freeze_done to the next pre_freeze
  output logic          freeze_done,      // pulse 20 cycles after pre_freeze, starts the scale
  output logic          freeze_cal,
  output logic          freeze_valid,
  output logic          freeze_buffer,

  // BOUND READ (scale)
  input  logic [3:0]    coef_antenna,
  output logic [11:0]   coef_read,        // B_a of the frozen table, a cycle after coef_antenna

  // TABLE READ (correction)
  input  logic [11:0]   tab_addr,
  output logic [23:0]   tab_data,

  // WEIGHT STORE AND STATUS
  output logic          wset_invalidate,  // pulse
  output logic          wset_invalidate_copy, // the same pulse from a flip-flop of its own, for the estimator
  output logic          cal_valid,        // the active table holds coefficients measured after the last relock
  output logic          cal_capturing,
  output logic          cal_failed        // pulse, a capture ended without a table
);

  // COEFFICIENT TABLE
  // Two buffers of {block, antenna}; the active one is read by the correction, the other is
  // written by a calibration.
  logic [23:0] table_mem [4096];
  logic        table_we;
  logic [11:0] table_waddr;
  logic [23:0] table_wdata;

  always_ff @(posedge clk) begin
    if (table_we) table_mem[table_waddr] <= table_wdata;
    tab_data <= table_mem[tab_addr];
  end

  // STATE
  logic        active_buffer, table_valid, shadow_ready, swap_pending, outstanding;
  logic        host_request;              // a CAL_CMD waits for a downlink slot
  logic [4:0]  target_slot;
  logic [12:0] bound_active [16];
  logic [12:0] bound_shadow [16];
  logic [12:0] bound_now [16];            // bound_shadow after a pending clear
  logic [12:0] bound_now_q [16];          // bound_now a cycle later
  logic [191:0] coef_bound;               // B_a of the frozen table, antenna a in bits 12a+11:12a
  logic        shadow_offered;            // shadow_ready unless a capture starts now
  logic        shadow_ready_q;            // shadow_offered a cycle later
  (* keep *) logic [3:0] swap_copy;       // the swap a cycle later, antennas 4c to 4c + 3
  (* keep *) logic [2:0] freeze_copy;     // pre_freeze a cycle later, six antennas each
  (* keep *) logic [3:0] bound_clear_copy;  // antennas 4c to 4c + 3
  logic [15:0] bound_hit;                 // result_valid for antenna a
  logic        fault;
  logic [4:0]  freeze_wait;
  logic        capture_ok, capture_end;
  logic        capture_start_pulse;
  logic        capturing;
  logic [4:0]  capture_slot;              // slot of the running capture
  logic        capture_cut;               // the running capture was cut by a gap

  // Registered here, one cycle after the relock or the loss of the reference, because
  // fault clears most of this unit and its sources sit in the RX link and the top level.
  // Three copies, registered with it, clear the correlation and queue, the products and
  // divider, and the results and bounds, so that no one register reaches all of them.
  (* keep *) logic [2:0] fault_copy;

  always_ff @(posedge clk) begin
    fault      <= !rst && (rf_relock || ref_lost);
    fault_copy <= {3{!rst && (rf_relock || ref_lost)}};
  end

  // wset_invalidate is high exactly in the cycle after fault (the register block below).
  // The estimator gates every take with it, so it gets a copy that the placer can put
  // beside the estimator.
  always_ff @(posedge clk) wset_invalidate_copy <= !rst && fault;
  assign cal_valid = table_valid;

  // a downlink slot becomes a calibration slot while no valid table is in sight or the host
  // asks for one
  logic calibrate_next;
  assign calibrate_next = pre_type == 2'd3
                       || (pre_type == 2'd2 && (!(shadow_ready || table_valid) || host_request)
                           && !outstanding);

  always_ff @(posedge clk) if (pre_freeze && calibrate_next) target_slot <= pre_slot;

  // A capture that starts in the cycle of pre_freeze overwrites the waiting buffer, so the
  // freeze of that cycle must keep the active table.
  assign shadow_offered = shadow_ready && !capture_start_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_buffer   <= 1'b0;
      table_valid     <= 1'b0;
      shadow_ready    <= 1'b0;
      swap_pending    <= 1'b0;
      outstanding     <= 1'b0;
      host_request    <= 1'b0;
      freeze_done     <= 1'b0;
      freeze_wait     <= '0;
      freeze_cal      <= 1'b0;
      freeze_valid    <= 1'b0;
      freeze_buffer   <= 1'b0;
      wset_invalidate <= 1'b0;
      cal_failed      <= 1'b0;
    end else begin
      freeze_done     <= 1'b0;
      wset_invalidate <= 1'b0;
      cal_failed      <= 1'b0;

      // a new capture overwrites the waiting table, so that table is given up when it starts
      if (capture_start_pulse) shadow_ready <= 1'b0;
      // a calibration slot frozen during the capture keeps its own request
      if (capture_end) begin
        if (capture_slot == target_slot) outstanding <= 1'b0;
        if (capture_ok) shadow_ready <= 1'b1;
        else cal_failed <= 1'b1;
      end
      if (capture_cut) begin
        cal_failed <= 1'b1;
        if (!capturing && capture_slot == target_slot) outstanding <= 1'b0;
      end

      if (pre_freeze) begin
        logic valid_next;
        valid_next    = shadow_offered || table_valid;
        swap_pending  <= shadow_offered;
        freeze_buffer <= shadow_offered ? !active_buffer : active_buffer;
        freeze_valid  <= valid_next;
        if (calibrate_next) begin
          freeze_cal   <= 1'b1;
          outstanding  <= 1'b1;
          host_request <= 1'b0;
        end else begin
          freeze_cal <= 1'b0;
        end
        freeze_wait <= 5'd20;
      end else if (freeze_wait != '0) begin
        // the store's bounds of the frozen set are valid from the 17th cycle
        freeze_wait <= freeze_wait - 5'd1;
        freeze_done <= freeze_wait == 5'd1;
      end

      if (pre_slot_start && swap_pending) begin
        active_buffer <= !active_buffer;
        table_valid   <= 1'b1;
        shadow_ready  <= 1'b0;
        swap_pending  <= 1'b0;
      end

      // a request in the cycle of pre_freeze waits for the next slot
      if (cal_request) host_request <= 1'b1;

      // a relock drops the table, the weights and anything measured before it
      if (fault) begin
        table_valid     <= 1'b0;
        shadow_ready    <= 1'b0;
        swap_pending    <= 1'b0;
        outstanding     <= 1'b0;
        freeze_valid    <= 1'b0;
        wset_invalidate <= 1'b1;
      end
    end
  end

  // BOUNDS OF THE FROZEN PAIR
  // The swap and the freeze move the bounds one cycle after the frame timing's pulse, from
  // registered copies of the pulses and of the bounds, so neither pulse drives the 400
  // bound registers. bound_active and coef_bound take exactly the values that they would
  // take in the cycle of the pulse, one cycle later: bound_now_q and shadow_ready_q are
  // bound_now and shadow_offered of that cycle, and bound_active is read only through
  // coef_bound, whose load trails the swap's by the same cycle. The scale reads coef_bound
  // from freeze_done on, 20 cycles after pre_freeze. Both hold through a reset, because both
  // reach the read port.
  always_ff @(posedge clk) begin
    swap_copy      <= {4{!rst && pre_slot_start && swap_pending}};
    freeze_copy    <= {3{!rst && pre_freeze}};
    shadow_ready_q <= shadow_offered;
    for (int a = 0; a < 16; a++) begin
      bound_now_q[a] <= bound_now[a];
      if (swap_copy[a / 4]) bound_active[a] <= bound_now_q[a];
      if (freeze_copy[a / 6])
        coef_bound[12*a +: 12] <= 12'(shadow_ready_q ? bound_now_q[a] : bound_active[a]);
    end
  end

  always_ff @(posedge clk) coef_read <= coef_bound[12*coef_antenna +: 12];

  // CAPTURE
  // Symbol 0: the reference sends on every subcarrier and antennas 1 to 15 receive.
  // Symbols 1 to 5: antenna 3 (symbol - 1) + (subcarrier mod 3) + 1 sends and the reference
  // receives. The capture needs every word of the slot in order, and fails on a gap.
  logic        in_valid, in_first, in_word;
  logic        in_same, in_follows;       // same slot as the capture, as the word ahead
  logic [71:0] in_data;
  logic [17:0] in_index;
  logic [4:0]  in_slot;
  logic [17:0] expect_index;
  logic [2:0]  symbol;
  logic [10:0] subcarrier;
  logic [3:0]  sub12;
  logic [6:0]  block;
  logic [3:0]  antenna;                   // antenna of the word's first sample
  logic [14:0] lfsr;
  logic [1:0]  sign_now, sign_next;

  function automatic logic [16:0] lfsr_two(input logic [14:0] state);
    logic [14:0] s;
    logic        b0, b1;
    s  = state;
    b0 = s[14];
    s  = {s[13:0], s[14] ^ s[13]};
    b1 = s[14];
    s  = {s[13:0], s[14] ^ s[13]};
    return {b0, b1, s};
  endfunction

  assign cal_capturing = capturing;

  always_ff @(posedge clk) begin
    in_valid   <= smp_valid && !rst && outstanding && smp_slot == target_slot && !fault;
    in_word    <= smp_valid && !rst && !fault;
    in_same    <= smp_slot == capture_slot;
    in_follows <= smp_slot == in_slot;
    in_slot    <= smp_slot;
    in_first   <= smp_index == '0;
    in_data    <= smp_data;
    in_index   <= smp_index;
  end

  // word fields, one cycle after the input
  logic        word_valid;
  logic [71:0] word_data;
  logic [2:0]  word_symbol;
  logic [3:0]  word_antenna;
  logic [3:0]  word_sub12;
  logic [6:0]  word_block;
  logic [1:0]  word_sign [3];
  logic        start_fail;
  logic [6:0]  word_block_prev;

  // A gap cuts the capture at once. A word of another slot while the capture still takes
  // words is a gap, and that word can start the next capture in the same cycle. The slot
  // compares are registered, so in the cycle after a start the word is compared with the one
  // that started the capture.
  logic started, own, moved, start_now;
  assign own       = in_word && (started ? in_follows : in_same);
  assign moved     = in_word && capturing && symbol <= 3'd5 && !own;
  assign start_now = in_valid && outstanding && (!capturing || moved) && !capture_end
                   && !capture_cut;

  assign capture_start_pulse = start_now && in_first && !swap_pending;

  // The same start without the cut term loads the registers that only a started capture
  // reads. A cut leaves no capture running and no table waiting, so loading them then is
  // harmless.
  logic start_first;
  assign start_first = in_valid && outstanding && (!capturing || moved) && !capture_end && in_first
                     && !swap_pending;

  logic take_word;                        // the capture's next word, in order or not
  assign take_word = !start_now && own && capturing && symbol <= 3'd5;

  // capture control
  always_ff @(posedge clk) begin
    if (rst || fault) begin
      capturing    <= 1'b0;
      capture_cut  <= 1'b0;
      started      <= 1'b0;
      word_valid   <= 1'b0;
      start_fail   <= 1'b0;
    end else begin
      word_valid  <= 1'b0;
      start_fail  <= 1'b0;
      capture_cut <= moved;
      started     <= start_now;
      if (moved) capturing <= 1'b0;
      // a capture starts only on the slot's first word and while no swap is waiting
      if (start_now) begin
        if (!in_first || swap_pending) begin
          start_fail <= 1'b1;
        end else begin
          capturing  <= 1'b1;
          word_valid <= 1'b1;
        end
      end else if (take_word) begin
        if (in_index != expect_index) begin
          capturing   <= 1'b0;
          capture_cut <= 1'b1;
        end
        word_valid <= 1'b1;
      end
      if (capture_end) capturing <= 1'b0;
    end
  end

  // position and pilot of the capture
  always_ff @(posedge clk) begin
    word_data <= in_data;
    if (start_now) capture_slot <= in_slot;
    if (start_first) begin
      logic [16:0] first, second;
      first  = lfsr_two(15'h7FFF);
      second = lfsr_two(first[14:0]);
      expect_index    <= 18'd3;
      symbol          <= '0;
      subcarrier      <= '0;
      sub12           <= '0;
      block           <= '0;
      antenna         <= 4'd3;
      sign_now        <= first[16:15];
      sign_next       <= second[16:15];
      lfsr            <= second[14:0];
      word_symbol     <= '0;
      word_antenna    <= '0;
      word_sub12      <= '0;
      word_block      <= '0;
      for (int j = 0; j < 3; j++) word_sign[j] <= first[16:15];
    end else if (take_word) begin
      logic [4:0] after;
      expect_index <= expect_index + 18'd3;
      word_symbol  <= symbol;
      word_antenna <= antenna;
      word_sub12   <= sub12;
      word_block   <= block;
      for (int j = 0; j < 3; j++) begin
        word_sign[j] <= (5'(antenna) + 5'(j) >= 5'd16) ? sign_next : sign_now;
      end
      after   = 5'(antenna) + 5'd3;
      antenna <= after[3:0];
      if (after[4]) begin
        sub12 <= (sub12 == 4'd11) ? 4'd0 : sub12 + 4'd1;
        if (sub12 == 4'd11) block <= (block == 7'd99) ? 7'd0 : block + 7'd1;
        if (subcarrier == 11'd1199) begin
          logic [16:0] first, second;
          first      = lfsr_two(15'h7FFF);
          second     = lfsr_two(first[14:0]);
          subcarrier <= '0;
          sign_now   <= first[16:15];
          sign_next  <= second[16:15];
          lfsr       <= second[14:0];
          symbol     <= symbol + 3'd1;
        end else begin
          logic [16:0] step;
          step       = lfsr_two(lfsr);
          subcarrier <= subcarrier + 11'd1;
          sign_now   <= sign_next;
          sign_next  <= step[16:15];
          lfsr       <= step[14:0];
        end
      end
    end
  end

  // CORRELATION
  // y conj(p) for p = sI + j sQ with signs +-1: I = yI sI + yQ sQ, Q = yQ sI - yI sQ
  logic signed [13:0] corr_i [3], corr_q [3];   // -4096 to 4096
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [13:0] yi, yq, ni, nq;
      yi = 14'(signed'(word_data[24*j + 12 +: 12]));
      yq = 14'(signed'(word_data[24*j +: 12]));
      ni = word_sign[j][1] ? -yi : yi;    // yI sI
      nq = word_sign[j][1] ? -yq : yq;    // yQ sI
      corr_i[j] = ni + (word_sign[j][0] ? -yq : yq);
      corr_q[j] = nq - (word_sign[j][0] ? -yi : yi);
    end
  end

  // registered products and word fields
  logic               cw_valid;
  logic [2:0]         cw_symbol;
  logic [3:0]         cw_antenna, cw_sub12;
  logic [6:0]         cw_block;
  logic signed [13:0] cw_i [3], cw_q [3];

  always_ff @(posedge clk) begin
    cw_valid   <= word_valid && !rst && !fault_copy[0];
    cw_symbol  <= word_symbol;
    cw_antenna <= word_antenna;
    cw_sub12   <= word_sub12;
    cw_block   <= word_block;
    for (int j = 0; j < 3; j++) begin
      cw_i[j] <= corr_i[j];
      cw_q[j] <= corr_q[j];
    end
  end

  always_ff @(posedge clk) if (cw_valid) word_block_prev <= cw_block;

  // REFERENCE TO ANTENNA SUMS (symbol 0)
  // Sixteen sums rotate by three places a word, so the word's three antennas are always at
  // the head. After a block's last word, entry a holds antenna a.
  logic signed [16:0] rot_i [16], rot_q [16];
  logic signed [16:0] held_i [16], held_q [16];
  logic               drain_run;
  logic [3:0]         drain_antenna;
  logic [6:0]         drain_block;
  logic               block_done0;

  // A cut clears the stages behind the word fields, which hold the cut capture's last words
  // while the next capture's first word is in the word fields.
  always_ff @(posedge clk) begin
    if (rst || fault_copy[0] || capture_cut) begin
      drain_run   <= 1'b0;
      block_done0 <= 1'b0;
    end else begin
      block_done0 <= cw_valid && cw_symbol == 3'd0 && cw_sub12 == 4'd11 && cw_antenna == 4'd13;
      if (block_done0) drain_run <= 1'b1;
      else if (drain_run && drain_antenna == 4'd15) drain_run <= 1'b0;
    end
  end

  // Every block restarts its sixteen sums in its first sixteen samples, so a word taken in
  // the cycle of a clear is overwritten before the sums are held.
  always_ff @(posedge clk) begin
    if (cw_valid && cw_symbol == 3'd0) begin
      for (int i = 0; i < 13; i++) begin
        rot_i[i] <= rot_i[i + 3];
        rot_q[i] <= rot_q[i + 3];
      end
      for (int j = 0; j < 3; j++) begin
        logic restart;
        restart = cw_sub12 == 4'd0 && 5'(cw_antenna) + 5'(j) < 5'd16;
        rot_i[13 + j] <= (restart ? 17'sd0 : rot_i[j]) + 17'(cw_i[j]);
        rot_q[13 + j] <= (restart ? 17'sd0 : rot_q[j]) + 17'(cw_q[j]);
      end
    end
    if (block_done0) begin
      for (int i = 0; i < 16; i++) begin
        held_i[i] <= rot_i[i];
        held_q[i] <= rot_q[i];
      end
      drain_antenna <= '0;
      drain_block   <= word_block_prev;
    end else if (drain_run) begin
      drain_antenna <= drain_antenna + 4'd1;
    end
  end


  // H1 store, {block, antenna}
  logic [33:0] h1_mem [2048];
  logic [10:0] h1_raddr;
  logic [33:0] h1_q;
  always_ff @(posedge clk) begin
    if (drain_run) h1_mem[{drain_block, drain_antenna}] <= {held_i[drain_antenna], held_q[drain_antenna]};
    h1_q <= h1_mem[h1_raddr];
  end

  // ANTENNA TO REFERENCE SUMS (symbols 1 to 5)
  // The reference's sample is in lane 0, 1 or 2 when the word starts at antenna 0, 15 or 14.
  logic signed [16:0] h2_i [3], h2_q [3];   // up to 4 x 4096 = 16,384
  logic               queue_push;
  logic [6:0]         push_block;
  logic [2:0]         push_symbol;

  // the reference's sample, its subcarrier within the block and its comb, registered
  logic               rf_valid;
  logic [2:0]         rf_comb;            // one-hot
  logic               rf_restart;
  logic [3:0]         rf_sub12;
  logic [6:0]         rf_block;
  logic [2:0]         rf_symbol;
  logic signed [13:0] rf_i, rf_q;

  always_ff @(posedge clk) begin
    logic       has_ref, next_sub;
    logic [1:0] lane;
    logic [3:0] lane_sub12;
    has_ref    = cw_antenna == 4'd0 || cw_antenna == 4'd15 || cw_antenna == 4'd14;
    lane       = (cw_antenna == 4'd0) ? 2'd0 : (cw_antenna == 4'd15) ? 2'd1 : 2'd2;
    next_sub   = cw_antenna != 4'd0;
    lane_sub12 = next_sub ? ((cw_sub12 == 4'd11) ? 4'd0 : cw_sub12 + 4'd1) : cw_sub12;
    rf_valid   <= cw_valid && cw_symbol != 3'd0 && has_ref && !rst && !fault_copy[0] && !capture_cut;
    rf_sub12   <= lane_sub12;
    rf_block   <= (next_sub && cw_sub12 == 4'd11) ? ((cw_block == 7'd99) ? 7'd0 : cw_block + 7'd1)
                : cw_block;
    rf_symbol  <= cw_symbol;
    rf_comb[0] <= lane_sub12 == 4'd0 || lane_sub12 == 4'd3 || lane_sub12 == 4'd6 || lane_sub12 == 4'd9;
    rf_comb[1] <= lane_sub12 == 4'd1 || lane_sub12 == 4'd4 || lane_sub12 == 4'd7 || lane_sub12 == 4'd10;
    rf_comb[2] <= lane_sub12 == 4'd2 || lane_sub12 == 4'd5 || lane_sub12 == 4'd8 || lane_sub12 == 4'd11;
    rf_restart <= lane_sub12 < 4'd3;
    rf_i       <= cw_i[lane];
    rf_q       <= cw_q[lane];
  end

  always_ff @(posedge clk) begin
    if (rst || fault_copy[0] || capture_cut) queue_push <= 1'b0;
    else queue_push <= rf_valid && rf_sub12 == 4'd11;
  end

  // Each comb restarts its sums at the block's first three subcarriers. Every comb has
  // its own adder, so that no sum reaches another comb's register through the comb select.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rf_valid && rf_comb[k]) begin
        h2_i[k] <= (rf_restart ? 17'sd0 : h2_i[k]) + 17'(rf_i);
        h2_q[k] <= (rf_restart ? 17'sd0 : h2_q[k]) + 17'(rf_q);
      end
    end
    if (rf_valid) begin
      if (rf_sub12 == 4'd11) begin
        push_block  <= rf_block;
        push_symbol <= rf_symbol;
      end
    end
  end

  // BLOCK QUEUE, three antennas of one block an entry
  localparam int QUEUE_BITS = 7 + 3 + 6 * 17;
  logic [QUEUE_BITS-1:0] queue [4];
  logic [2:0]            queue_wp, queue_rp;
  logic                  queue_overrun;

  logic queue_full;
  assign queue_full = (queue_wp - queue_rp) == 3'd4;

  always_ff @(posedge clk) begin
    if (rst || fault_copy[0] || capture_cut || !capturing) begin
      queue_wp      <= '0;
      queue_overrun <= 1'b0;
    end else if (queue_push) begin
      if (queue_full) queue_overrun <= 1'b1;
      else queue_wp <= queue_wp + 3'd1;
    end
  end

  // A push is seen in a clear only just after a reset, relock or cut, which leaves both
  // pointers at zero, so the entry it writes is written again before it is read.
  always_ff @(posedge clk) begin
    if (queue_push && !queue_full)
      queue[queue_wp[1:0]] <= {push_block, push_symbol, h2_i[0], h2_q[0], h2_i[1], h2_q[1],
                               h2_i[2], h2_q[2]};
  end

  // PRODUCTS ON ONE MULTIPLIER
  // N = h1 conj(h2) and D = |h2|^2 in six products
  typedef enum logic [1:0] {P_IDLE, P_READ, P_MULTIPLY, P_HAND} product_state_t;
  product_state_t pstate;

  logic [QUEUE_BITS-1:0] entry;
  logic [1:0]            comb_now;
  logic [3:0]            pcount;
  logic signed [16:0]    a_i, a_q;
  logic signed [16:0]    d_i, d_q;
  logic signed [17:0]    mul_x, mul_y;
  logic signed [33:0]    mul_p;
  logic                  mul_on;
  logic [2:0]            mul_tag, prod_tag;
  logic                  prod_on;
  logic signed [33:0]    n_i, n_q;
  logic [32:0]           d_sum;

  // The magnitudes of N and 3 D are formed at the handoff, which leaves one add for the
  // divider's first cycle. With both in that cycle the unit reached 121.97 MHz on seed 1.
  logic        hand_valid;               // handoff to the divider
  logic [33:0] hand_mag_i, hand_mag_q;
  logic        hand_neg_i, hand_neg_q;
  logic [34:0] hand_d3;                  // also the dividers' divisor
  logic [10:0] hand_addr;
  logic        div_busy;
  logic        hand_free;                // no handoff waits and the dividers need no divisor

  function automatic logic [33:0] magnitude34(input logic signed [33:0] value);
    return value[33] ? 34'(-value) : 34'(value);
  endfunction

  logic [6:0]  entry_block;
  logic [2:0]  entry_symbol;
  logic [3:0]  entry_antenna;
  assign entry_block   = entry[QUEUE_BITS-1 -: 7];
  assign entry_symbol  = entry[QUEUE_BITS-8 -: 3];
  // antenna 3 (symbol - 1) + comb + 1
  always_comb begin
    case (entry_symbol)
      3'd1:    entry_antenna = 4'd1 + 4'(comb_now);
      3'd2:    entry_antenna = 4'd4 + 4'(comb_now);
      3'd3:    entry_antenna = 4'd7 + 4'(comb_now);
      3'd4:    entry_antenna = 4'd10 + 4'(comb_now);
      default: entry_antenna = 4'd13 + 4'(comb_now);
    endcase
  end

  // The product takes the MULT18X18D's input and output registers, one cycle more than
  // before, which the count to P_HAND already leaves free.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] mul_full;          // 34 bits hold every product
  /* verilator lint_on UNUSEDSIGNAL */
  logic               mul_on_q;
  logic [2:0]         mul_tag_q;
  mac_mult u_mult (.clk, .a(mul_x), .b(mul_y), .p(mul_full));
  assign mul_p = 34'(mul_full);
  always_ff @(posedge clk) begin
    mul_on_q  <= mul_on;
    mul_tag_q <= mul_tag;
    prod_on   <= mul_on_q;
    prod_tag  <= mul_tag_q;
  end

  // product control; the read pointer returns to zero with the write pointer after a capture
  always_ff @(posedge clk) begin
    if (rst || fault_copy[1] || capture_cut || !capturing) begin
      pstate     <= P_IDLE;
      queue_rp   <= '0;
      mul_on     <= 1'b0;
      hand_valid <= 1'b0;
    end else begin
      mul_on <= 1'b0;
      if (hand_valid && !div_busy) hand_valid <= 1'b0;
      case (pstate)
        P_IDLE: if (queue_rp != queue_wp) begin
          queue_rp <= queue_rp + 3'd1;
          pstate   <= P_READ;
        end
        P_READ: if (pcount == 4'd1) pstate <= P_MULTIPLY;
        P_MULTIPLY: begin
          if (pcount < 4'd6) mul_on <= 1'b1;
          if (pcount == 4'd8) pstate <= P_HAND;
        end
        P_HAND: if (hand_free) begin
          hand_valid <= 1'b1;
          if (comb_now == 2'd2) pstate <= P_IDLE;
          else pstate <= P_READ;
        end
        default: pstate <= P_IDLE;
      endcase
    end
  end

  // Operands, sums and handoff. A clear returns the state to P_IDLE, which loads the entry,
  // comb and count again before they are read.
  always_ff @(posedge clk) begin
    case (pstate)
      P_IDLE: if (queue_rp != queue_wp) begin
        entry    <= queue[queue_rp[1:0]];
        comb_now <= '0;
        pcount   <= '0;
      end
      P_READ: begin
        // h1 is read with the address below and arrives two cycles later
        logic [16:0] hi, hq;
        case (comb_now)
          2'd0:    begin hi = entry[101:85]; hq = entry[84:68]; end
          2'd1:    begin hi = entry[67:51];  hq = entry[50:34]; end
          default: begin hi = entry[33:17];  hq = entry[16:0];  end
        endcase
        d_i    <= hi;
        d_q    <= hq;
        pcount <= pcount + 4'd1;
        if (pcount == 4'd1) begin
          a_i    <= h1_q[33:17];
          a_q    <= h1_q[16:0];
          pcount <= '0;
        end
      end
      P_MULTIPLY: begin
        pcount <= pcount + 4'd1;
        if (pcount < 4'd6) begin
          mul_tag <= 3'(pcount);
          case (pcount)
            4'd0:    begin mul_x <= 18'(a_i); mul_y <= 18'(d_i); end
            4'd1:    begin mul_x <= 18'(a_q); mul_y <= 18'(d_q); end
            4'd2:    begin mul_x <= 18'(a_q); mul_y <= 18'(d_i); end
            4'd3:    begin mul_x <= 18'(a_i); mul_y <= 18'(d_q); end
            4'd4:    begin mul_x <= 18'(d_i); mul_y <= 18'(d_i); end
            default: begin mul_x <= 18'(d_q); mul_y <= 18'(d_q); end
          endcase
        end
      end
      P_HAND: if (hand_free) begin
        hand_mag_i <= magnitude34(n_i);
        hand_mag_q <= magnitude34(n_q);
        hand_neg_i <= n_i[33];
        hand_neg_q <= n_q[33];
        hand_d3    <= (35'(d_sum) << 1) + 35'(d_sum);
        hand_addr  <= {entry_block, entry_antenna};
        if (comb_now != 2'd2) begin
          comb_now <= comb_now + 2'd1;
          pcount   <= '0;
        end
      end
      default: ;
    endcase

    // products 0, 2 and 4 start the three sums
    if (prod_on) begin
      case (prod_tag)
        3'd0: n_i <= 34'(mul_p);
        3'd1: n_i <= n_i + 34'(mul_p);
        3'd2: n_q <= 34'(mul_p);
        3'd3: n_q <= n_q - 34'(mul_p);
        3'd4: d_sum <= 33'(mul_p);
        default: d_sum <= d_sum + 33'(mul_p);
      endcase
    end
  end

  assign h1_raddr = {entry_block, entry_antenna};

  // DIVISION
  // b = sign(N) min(2047, floor((1024 |N| + 3 D) / (6 D))) for I and Q, twelve quotient
  // bits; the top one marks an overflow
  //
  // Non-restoring division. The remainder shifts left past a fixed divisor of 6 D / 2, and
  // step k (div_step) subtracts 6 D << k while the remainder is zero or positive and adds
  // it while the remainder is negative. Registered copies of the remainder's sign make that
  // choice, so nothing is selected behind the carry chain. Every step leaves the trial
  // remainder of the restoring division, whose sign is the inverted quotient bit, so the
  // quotients are the same. The step's result lies within 6 D << k of zero, the
  // remainder's bits k + 1 and up within twice the divisor, and 36 bits with the sign hold
  // them. Only the dividend of step 11 can break that bound, and then the quotient is 4096
  // or more. The shift drops bit 35 of the result, which can differ from bit 34 only after
  // a top quotient bit of one. That clamps the part to 2047 whatever the lower bits are,
  // and with |h1| up to 49,152 the result stays below 0.76 of 2^34 anyway.
  logic        div_run;
  logic [3:0]  div_step;
  logic [35:0] rem_i, rem_q;               // remainder bits k + 35 to k + 1 in step k, signed
  logic [10:0] low_i, low_q;               // dividend bits below the remainder, bit k on top
  logic [35:0] addend_i, addend_q;         // the divisor, inverted to subtract
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] step_i, step_q;             // bit 0 only passes the subtraction's carry in
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] partial_i, partial_q;       // remainder bits k + 35 to k + 1 after step k
  logic [11:0] below_i, below_q;           // the steps' result signs, inverted quotient bits
  logic [11:0] quo_i, quo_q;               // bit 11 set means the quotient is 2048 or more
  logic        neg_i, neg_q, zero_d;
  logic [10:0] div_addr;
  logic        div_fail;
  logic        write_now;
  logic        div_clear, div_load;
  logic        div_load_next, div_run_next;
  // The copies' nets are marked keep, because the LUT mapper renames the copies' outputs
  // and the synthesis check would then not find them.
  (* keep *) logic [2:0] div_load_copy;   // rem_i, rem_q, quotients and step
  (* keep *) logic [2:0] div_run_copy;    // rem_i, rem_q, quotients and step
  // the remainder is zero or positive, one copy for bits 12c to 12c + 11 of the adder
  (* keep *) logic [2:0] subtract_i_copy, subtract_q_copy;

  assign div_busy  = div_run || write_now;

  // The divisor is read from hand_d3 (6 D / 2, 3 D is below 2^31) in every step, so the next
  // handoff waits for the last step. A separate divisor register was placed far from its
  // adders on the card, because nothing packs a plain copy beside its logic. The next load
  // comes no earlier than before, 14 cycles after the last.
  assign hand_free = !hand_valid && (!div_run || div_step == 4'd0);
  assign div_clear = rst || fault_copy[1] || capture_cut || (!capturing && !div_run && !write_now);
  assign div_load  = hand_valid && !div_busy;

  // Load and shift enables of the next cycle, from the next hand_valid, div_run and
  // write_now. Each group of the data registers takes its own registered copy, because a
  // single enable reached every bit of the divider.
  assign div_load_next = !(rst || fault_copy[1] || capture_cut) && !div_run
                       && (hand_valid ? write_now : pstate == P_HAND);
  assign div_run_next  = !div_clear && (div_load || (div_run && div_step != 4'd0));

  always_ff @(posedge clk) begin
    div_load_copy <= {3{div_load_next}};
    div_run_copy  <= {3{div_run_next}};
  end

  always_ff @(posedge clk) begin
    if (div_clear) begin
      div_run   <= 1'b0;
      write_now <= 1'b0;
      div_fail  <= 1'b0;
    end else begin
      write_now <= 1'b0;
      if (div_load) begin
        div_run <= 1'b1;
      end else if (div_run && div_step == 4'd0) begin
        div_run   <= 1'b0;
        write_now <= 1'b1;
      end
      if (write_now && zero_d) div_fail <= 1'b1;
    end
  end

  // one add or subtract a step
  // The subtraction's carry in enters below bit 0, so that each step maps to one carry
  // chain rather than two adders and a select.
  always_comb begin
    logic [35:0] wide;
    wide = 36'(hand_d3[33:0]);
    for (int j = 0; j < 36; j++) begin
      addend_i[j] = wide[j] ^ subtract_i_copy[j / 12];
      addend_q[j] = wide[j] ^ subtract_q_copy[j / 12];
    end
  end

  assign step_i    = {rem_i, 1'b1} + {addend_i, subtract_i_copy[0]};
  assign step_q    = {rem_q, 1'b1} + {addend_q, subtract_q_copy[0]};
  assign partial_i = step_i[36:1];
  assign partial_q = step_q[36:1];
  assign quo_i     = ~below_i;
  assign quo_q     = ~below_q;

  // A division runs only without a clear from its start to write_now, so its operands may
  // also move in the cycle of a clear.
  always_ff @(posedge clk) begin
    // the dividend's bit 0 meets only the zero low bit of 6 D, so half of it is loaded
    logic [45:0] half_i, half_q;
    half_i = (46'(hand_mag_i) << 9) + 46'(hand_d3 >> 1);
    half_q = (46'(hand_mag_q) << 9) + 46'(hand_d3 >> 1);

    if (div_load_copy[0]) begin
      rem_i           <= 36'(half_i[45:11]);
      low_i           <= half_i[10:0];
      neg_i           <= hand_neg_i;
      subtract_i_copy <= '1;
    end else if (div_run_copy[0]) begin
      rem_i           <= {partial_i[34:0], low_i[10]};
      low_i           <= low_i << 1;
      subtract_i_copy <= {3{!partial_i[34]}};
    end

    if (div_load_copy[1]) begin
      rem_q           <= 36'(half_q[45:11]);
      low_q           <= half_q[10:0];
      neg_q           <= hand_neg_q;
      subtract_q_copy <= '1;
    end else if (div_run_copy[1]) begin
      rem_q           <= {partial_q[34:0], low_q[10]};
      low_q           <= low_q << 1;
      subtract_q_copy <= {3{!partial_q[34]}};
    end

    // Twelve steps shift out every sign of the division before, so the signs need no clear.
    if (div_load_copy[2]) begin
      zero_d   <= hand_d3 == '0;
      div_addr <= hand_addr;
      div_step <= 4'd11;
    end else if (div_run_copy[2]) begin
      below_i  <= {below_i[10:0], partial_i[35]};
      below_q  <= {below_q[10:0], partial_q[35]};
      div_step <= div_step - 4'd1;
    end
  end

`ifndef SYNTHESIS
  // The restoring division of the 47-bit dividend, with the divisor shifting right, runs
  // beside the divider. The quotient bits made so far must agree after every step, and all
  // twelve when the division ends. The remainder must equal the restoring one, or that
  // less 6 D after a quotient bit of zero, and the 47-bit remainder must have no bit above
  // the window, so a response that needs a wider remainder stops the simulation.
  logic [46:0] check_rem_i, check_rem_q, check_part;
  logic [35:0] check_den;
  logic [11:0] check_quo_i, check_quo_q;

  always @(posedge clk) begin
    logic [34:0] den;
    logic [47:0] diff_i, diff_q;
    logic [35:0] owed_i, owed_q;
    logic [11:0] made;
    den    = hand_d3 << 1;
    diff_i = {1'b0, check_rem_i} - {1'b0, check_part};
    diff_q = {1'b0, check_rem_q} - {1'b0, check_part};
    owed_i = (div_step != 4'd11 && !check_quo_i[0]) ? check_den : '0;
    owed_q = (div_step != 4'd11 && !check_quo_q[0]) ? check_den : '0;
    made   = write_now ? 12'hFFF : ~(12'hFFF << (4'd11 - div_step));
    if ((div_run_copy[0] || write_now)
        && (((quo_i ^ check_quo_i) | (quo_q ^ check_quo_q)) & made) != '0)
      $fatal(1, "mac_calibration: a quotient differs from the 47-bit division's");
    if (div_run_copy[0] && 36'(hand_d3 << 1) != check_den)
      $fatal(1, "mac_calibration: the divisor moved during a division");
    if (div_load_copy[0]) begin
      check_rem_i <= (47'(hand_mag_i) << 10) + 47'(hand_d3);
      check_rem_q <= (47'(hand_mag_q) << 10) + 47'(hand_d3);
      check_part  <= 47'(den) << 11;
      check_den   <= 36'(den);
      check_quo_i <= '0;
      check_quo_q <= '0;
    end else if (div_run_copy[0]) begin
      if (rem_i != 36'(check_rem_i[6'(div_step) + 6'd35 -: 35]) - owed_i
          || rem_q != 36'(check_rem_q[6'(div_step) + 6'd35 -: 35]) - owed_q
          || (check_rem_i >> (6'(div_step) + 6'd36)) != '0
          || (check_rem_q >> (6'(div_step) + 6'd36)) != '0)
        $fatal(1, "mac_calibration: the remainder differs from the 47-bit division's");
      if (!diff_i[47]) check_rem_i <= diff_i[46:0];
      if (!diff_q[47]) check_rem_q <= diff_q[46:0];
      check_part  <= check_part >> 1;
      check_quo_i <= {check_quo_i[10:0], !diff_i[47]};
      check_quo_q <= {check_quo_q[10:0], !diff_q[47]};
    end
  end
`endif

  // The result is written two cycles after the division ends, with its magnitude bound taken
  // from the unsigned quotients.
  logic        result_valid;
  logic [11:0] b_i, b_q;
  // At most 2047 + 1024, so 12 bits; the bounds keep a 13th that stays zero.
  logic [3:0][11:0] b_mag_copy;           // antennas 4c to 4c + 3, for the bound compare
  logic [10:0] b_addr;

  logic        clamp_valid;
  logic [10:0] clamp_i, clamp_q;
  logic        clamp_i_high;              // clamp_i is the larger part
  logic        clamp_neg_i, clamp_neg_q;
  logic [10:0] clamp_addr;

  always_ff @(posedge clk) begin
    clamp_valid <= write_now && capturing && !rst && !fault_copy[2] && !capture_cut;
    clamp_i     <= zero_d ? 11'd0 : quo_i[11] ? 11'd2047 : quo_i[10:0];
    clamp_q     <= zero_d ? 11'd0 : quo_q[11] ? 11'd2047 : quo_q[10:0];
    // compared before the clamp, which only reorders parts that clamp to the same value
    clamp_i_high <= quo_i > quo_q;
    clamp_neg_i <= neg_i;
    clamp_neg_q <= neg_q;
    clamp_addr  <= div_addr;
  end

  always_ff @(posedge clk) begin
    logic [10:0] high, low;
    high = clamp_i_high ? clamp_i : clamp_q;
    low  = clamp_i_high ? clamp_q : clamp_i;
    result_valid <= clamp_valid && capturing && !rst && !fault_copy[2] && !capture_cut;
    b_i    <= clamp_neg_i ? -12'(clamp_i) : 12'(clamp_i);
    b_q    <= clamp_neg_q ? -12'(clamp_q) : 12'(clamp_q);
    for (int c = 0; c < 4; c++) b_mag_copy[c] <= 12'(high) + ((12'(low) + 12'd1) >> 1);
    b_addr <= clamp_addr;
  end

  // TABLE WRITE AND BOUNDS
  // Antenna 0 gets 1.0 (512 in Q3.9) while symbol 0 drains; the others as they are divided.
  // In the cycle after a start every write in flight belongs to the capture before it,
  // which a word of another slot has just cut, so started blocks the write. The cut
  // itself clears the stages behind it one cycle later.
  logic table_own;
  assign table_own = capturing && !started;

  always_comb begin
    table_we    = 1'b0;
    table_waddr = {!active_buffer, b_addr};
    table_wdata = {b_i, b_q};
    if (result_valid && table_own) begin
      table_we = 1'b1;
    end else if (drain_run && drain_antenna == 4'd0 && table_own) begin
      table_we    = 1'b1;
      table_waddr = {!active_buffer, drain_block, 4'd0};
      table_wdata = {12'd512, 12'd0};
    end
  end

  // The start of a capture clears the bounds one cycle late, from four registered copies of
  // start_first. Until then bound_now reads the cleared values, so every reader sees the
  // bounds of the cycle after the start. The result's antenna is decoded a cycle ahead.
  // A result whose bound_hit comes in the cycle of a clear belongs to the capture before
  // it: start_first is true while a capture runs only when a word of another slot cuts
  // that capture and starts the next (moved). The clear therefore takes priority over the
  // hit in the bound update below, which keeps that result out of the new capture's
  // bounds without taking moved, and the capture state behind it, into bound_hit.
  always_ff @(posedge clk) begin
    bound_clear_copy <= {4{start_first}};
    for (int a = 0; a < 16; a++) begin
      // capture_end keeps a result out that lands as a completed capture ends, whose
      // bounds are published. A result that lands as an index mismatch cuts the capture
      // may still update a bound: nothing reads the bounds of a cut capture (it never sets
      // shadow_ready, so neither coef_bound nor a swap takes them), and the next capture
      // clears them at its start, which comes no earlier than the cycle of that update.
      // The deep next-state logic of the capture therefore stays off this register. The
      // unit reset is left out as well: a hit in the first cycle of a reset updates a bound
      // of the capture that the reset ends, which is read no more than that of a cut one.
      bound_hit[a] <= clamp_valid && capturing && !capture_end && !fault_copy[2] && !capture_cut
                   && clamp_addr[3:0] == 4'(a);
    end
  end

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      bound_now[a] = bound_clear_copy[a / 4] ? ((a == 0) ? 13'd512 : 13'd0) : bound_shadow[a];
    end
  end

  // One comparator an antenna, so no entry is selected before the compare. Each group of
  // four antennas compares with its own copy of b_mag. The compare is registered and the
  // bound written a cycle later, so neither the compare nor its route is in series with the
  // bound's enable. The clear is written first, as a synchronous set or reset of the
  // flip-flops, and drops a hit of its own cycle or of the cycle before, which both belong
  // to the capture before it. Results come from one divider, at most one in 12 cycles, so
  // an antenna's bound never changes between its compare and its write; a simulation check
  // below watches for two hits in a row. The written bounds are read only from shadow_ready
  // on, which the last result's write precedes by a cycle.
  logic [15:0]      hit_q;                // bound_hit a cycle later, unless a clear came
  logic [15:0]      above_q;              // b_mag above the bound, a cycle later
  logic [3:0][11:0] mag_q;                // b_mag_copy a cycle later

  always_ff @(posedge clk) begin
    mag_q <= b_mag_copy;
    for (int a = 0; a < 16; a++) begin
      hit_q[a]   <= bound_hit[a] && !bound_clear_copy[a / 4];
      above_q[a] <= {1'b0, b_mag_copy[a / 4]} > bound_shadow[a];
      if (bound_clear_copy[a / 4]) bound_shadow[a] <= (a == 0) ? 13'd512 : 13'd0;
      else if (hit_q[a] && above_q[a]) bound_shadow[a] <= {1'b0, mag_q[a / 4]};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if ((hit_q & bound_hit) != '0)
      $error("mac_calibration: two bound hits of one antenna in consecutive cycles");
  end
`endif


  // END OF CAPTURE
  // Done when symbol 5 has been taken in and the queue, products and divider are empty. The
  // end is registered, so it is seen one cycle after these conditions.
  logic finish, finish_ok;
  always_ff @(posedge clk) begin
    capture_end <= finish && !capture_end && !rst && !fault;
    capture_ok  <= finish_ok;
  end

  always_comb begin
    finish    = 1'b0;
    finish_ok = 1'b0;
    if (start_fail) begin
      finish = 1'b1;
    end else if (capturing && symbol == 3'd6 && !word_valid && !cw_valid && !rf_valid && !queue_push && queue_rp == queue_wp
                 && pstate == P_IDLE && !hand_valid && !div_busy && !clamp_valid && !result_valid
                 && !drain_run) begin
      finish    = 1'b1;
      finish_ok = !div_fail && !queue_overrun;
    end
  end

endmodule
