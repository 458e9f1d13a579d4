`timescale 1ps / 1ps

module tb_up_tx;

  localparam int LANE_PERIOD = 8138;
  localparam int CORE_PERIOD = 10851;
  localparam int SLOT_CYCLES = 61440;
  localparam int WINDOW      = 3840;
  localparam int VECTORS     = 8400;
  localparam int SLOTS       = 10;              // slot q of the bench is slot index q
  localparam int FIRST_VEC   = 2000;            // lane cycle of slot 0's first vector

  `include "tb_check.svh"

  // CLOCKS AND RESETS
  logic lane_clk = 1'b0, core_clk = 1'b0;
  logic lane_rst = 1'b1, core_rst = 1'b1;

  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // DUT
  logic        soft_valid = 1'b0;
  logic [95:0] soft_data = '0;
  logic [13:0] soft_vec = '0;
  logic [4:0]  soft_slot = '0;
  logic [15:0] fifo_drops;
  logic        dn_lock = 1'b0, far_lock = 1'b0;
  logic [15:0] lane_d;
  logic        training, window_open;
  logic [4:0]  window_slot;
  logic [15:0] windows, late_vectors, missing_vectors;

  up_tx dut (
      .core_clk(core_clk), .core_rst(core_rst),
      .soft_valid(soft_valid), .soft_data(soft_data), .soft_vec(soft_vec), .soft_slot(soft_slot),
      .fifo_drops(fifo_drops),
      .lane_clk(lane_clk), .lane_rst(lane_rst), .dn_lock(dn_lock), .far_lock(far_lock),
      .lane_d(lane_d), .training(training), .window_open(window_open), .window_slot(window_slot),
      .windows(windows), .late_vectors(late_vectors), .missing_vectors(missing_vectors)
  );

  // SYMBOLS
  // A soft symbol is its own index m, masked by a tag of its slot above the largest m,
  // so it is never zero and names its own vector and user.
  function automatic logic [15:0] slot_tag(input int slot);
    return 16'hC500 | 16'((slot * 16'h2B7) & 16'h3AFF);
  endfunction

  function automatic logic [15:0] symbol(input int slot, input int m);
    return 16'(m) ^ slot_tag(slot);
  endfunction

  function automatic logic [3:0] crc4(input logic [3:0] bits);
    logic [3:0] state = '0;
    for (int i = 3; i >= 0; i--) state = {state[2:0], 1'b0} ^ ((state[3] ^ bits[i]) ? 4'b0011 : 4'b0000);
    return state;
  endfunction

  // first data block of a window that needs vector v
  function automatic int vector_block(input int v);
    int g = (6 * v) / 15;
    return 8 * (g / 7) + g % 7;
  endfunction

  // TIME
  longint now = -1;
  always @(posedge lane_clk) now++;

  // PRODUCER
  // Vector v of slot q is written one data block ahead of the block that needs it, plus a
  // small spread, in order and at most one a core_clk cycle.
  longint write_time [SLOTS][VECTORS];
  bit     maybe_lost [SLOTS][VECTORS];
  bit     after_late [SLOTS][VECTORS];      // written while a run of late vectors drains
  bit     recovering = 1'b0;
  int     prod_slot = 0, prod_vec = 0;
  int     skip_modulo = 0;                      // vectors v % 1000 == 7 are not written in slot 1
  bit     stall = 1'b0;
  bit     first_after_reset = 1'b0;
  int     first_slot = -1, first_vec = -1;
  int     written = 0;

  initial
    for (int q = 0; q < SLOTS; q++)
      for (int v = 0; v < VECTORS; v++) begin
        write_time[q][v] = -1;
        maybe_lost[q][v] = 1'b0;
        after_late[q][v] = 1'b0;
      end

  // slots 4 and 8 are downlink, so slots 5 and 9 open from an empty queue
  function automatic bit uplink(input int q);
    return q != 4 && q != 8;
  endfunction

  function automatic longint due(input int q, input int v);
    return longint'(FIRST_VEC) + longint'(q) * SLOT_CYCLES + 16 * vector_block(v) + (v * 37) % 120;
  endfunction

  always @(posedge core_clk) begin
    #200;
    soft_valid = 1'b0;
    while (prod_slot < SLOTS && !uplink(prod_slot)) prod_slot++;
    if (!core_rst && !stall && prod_slot < SLOTS && now >= due(prod_slot, prod_vec)) begin
      if (!(prod_slot == 1 && skip_modulo != 0 && prod_vec % skip_modulo == 7)) begin
        soft_valid = 1'b1;
        soft_slot  = 5'(prod_slot);
        soft_vec   = 14'(prod_vec);
        for (int u = 0; u < 6; u++) soft_data[16 * u +: 16] = symbol(prod_slot, 6 * prod_vec + u);
        write_time[prod_slot][prod_vec] = now + 1;
        after_late[prod_slot][prod_vec] = recovering;
        if (fault("producer_skip") && prod_slot == 3 && prod_vec == 4000) soft_valid = 1'b0;
        if (first_after_reset) begin
          first_slot = prod_slot;
          first_vec  = prod_vec;
          maybe_lost[prod_slot][prod_vec] = 1'b1;
          first_after_reset = 1'b0;
        end
        written++;
      end
      prod_vec++;
      if (prod_vec == VECTORS) begin
        prod_vec = 0;
        prod_slot++;
      end
    end
  end

  // LINK STATE HISTORY
  localparam int SETTLE = 48;
  longint change_lock = -1000, far_rise = -1;
  bit     prev_lock = 1'b0, prev_far = 1'b0;

  always @(posedge lane_clk) begin
    #50;
    if (dn_lock != prev_lock) change_lock = now;
    if (far_lock && !prev_far) far_rise = fault("far_early") ? now - 5000 : now;
    prev_lock = dn_lock;
    prev_far  = far_lock;
  end

  // MONITOR
  // The block phase is found from the sync bits after each lane_clk reset and then held.
  logic [63:0] lane_word [4];
  int          nibble = -1;
  longint      block_start;
  bit          phase_found = 1'b0;
  logic        pin_open, pin_training;
  logic [4:0]  pin_slot;
  longint      lane_rst_release = -1;

  // window model
  int      win_slot = -1, win_k = 0, win_count = 0;
  longint  win_start [SLOTS];
  int      windows_seen [SLOTS];
  longint  blocks_total = 0;
  bit      in_training = 1'b1;
  bit      win_unknown = 1'b0;
  longint  unseen_blocks = 0;

  initial for (int q = 0; q < SLOTS; q++) begin
    win_start[q] = -1;
    windows_seen[q] = 0;
  end

  always @(negedge lane_clk) begin
    if (lane_rst) begin
      check("up.lane_reset_zero", lane_d == '0 && !fault("lane_reset_zero"), $sformatf("lane_d %h during lane_rst", lane_d));
      phase_found = 1'b0;
      nibble = -1;
    end else if (now >= 0) begin
      if (!phase_found) begin
        bit sync_all;
        sync_all = 1'b1;
        for (int l = 0; l < 4; l++) if (lane_d[4 * l + 2 +: 2] != 2'b10) sync_all = 1'b0;
        if (sync_all) begin
          phase_found = 1'b1;
          nibble = 0;
        end
      end
      if (phase_found) begin
        if (nibble == 16) begin
          check_block();
          nibble = 0;
        end
        if (nibble == 0) block_start = now;
        for (int l = 0; l < 4; l++) lane_word[l][63 - 4 * nibble -: 4] = lane_d[4 * l +: 4];
        if (nibble == 8) begin
          pin_open     = window_open;
          pin_slot     = window_slot;
          pin_training = training;
        end
        nibble++;
      end
    end
  end

  typedef enum {EXACT, ZERO, EITHER} expect_e;

  // A vector is due at the fill of the block before the first block that holds it.
  // The training output is a level that leads the block type, so each block's pin is
  // checked only when the block after it has the same type.
  bit    last_train_type = 1'b0, last_train_pin = 1'b0;
  string last_where = "";
  function automatic void training_pin_check(input bit train_type, input string where);
    if (last_where != "" && train_type == last_train_type)
      check("up.training_pin", last_train_pin == last_train_type,
            $sformatf("%s: training output %b", last_where, last_train_pin));
    last_train_type = train_type;
    last_train_pin  = pin_training;
    last_where      = where;
  endfunction

  function automatic expect_e vector_expect(input int q, input int v, input int k);
    longint written_at = write_time[q][v];
    longint start      = win_start[q];
    int     first_k    = vector_block(v);
    if (written_at < 0) return maybe_lost[q][v] ? EITHER : ZERO;
    if (maybe_lost[q][v]) return EITHER;
    if (written_at <= start + 16 * (first_k - 1) - 16) return EXACT;
    if (written_at >= start + 16 * k) return ZERO;
    return EITHER;
  endfunction

  // zero and late vectors of the current counter segment
  int  zero_vectors [$];
  int  zero_pairs = 0;
  bit  planted = 1'b0;

  task automatic check_block();
    logic [7:0]   field;
    logic [239:0] payload;
    bit           sync_ok = 1'b1;
    logic [1:0]   want_type;
    bit           want_spare;
    string        where;
    int           k;

    for (int l = 0; l < 4; l++) begin
      if (lane_word[l][63:62] != 2'b10) sync_ok = 1'b0;
      field[2 * l +: 2]     = lane_word[l][61:60];
      payload[60 * l +: 60] = lane_word[l][59:0];
    end
    plant_output_faults(field, payload, sync_ok);
    blocks_total++;
    where = $sformatf("block at lane cycle %0d", block_start);

    check("up.sync", sync_ok, $sformatf("%s: sync bits", where));
    check("up.crc", field[7:4] == crc4(field[3:0]), $sformatf("%s: CRC %h want %h", where, field[7:4], crc4(field[3:0])));
    if (block_start - 2 - change_lock > SETTLE && (lane_rst_release < 0 || block_start - lane_rst_release > SETTLE))
      check("up.lock", field[2] == dn_lock, $sformatf("%s: LOCK %b", where, field[2]));

    // WINDOW STATE
    // A window start (TYPE 2) opens a window of the next slot in order, and blocks count on
    // through training, when the window is running but its blocks are lost.
    if (field[1:0] == 2'd2) begin
      int q = int'(pin_slot) + int'(fault("window_order") && pin_slot == 5'd3);
      if (win_slot >= 0 && !win_unknown)
        check("up.window_length", win_k >= WINDOW, $sformatf("%s: window start after %0d blocks of slot %0d", where, win_k, win_slot));
      if (lane_rst_release < 0 && win_slot >= 0)
        check("up.window_order", q == win_slot + 1 + !uplink(win_slot + 1), $sformatf("%s: window of slot %0d after slot %0d", where, q, win_slot));
      if (win_slot >= 0 && win_k >= WINDOW && !win_unknown && q < SLOTS && q == win_slot + 1 && uplink(q - 1) &&
          lane_rst_release < 0) begin
        longint gap = block_start - (win_start[win_slot] + 16 * WINDOW);
        if (fault("back_to_back")) gap = 16;
        check("up.back_to_back", gap == 0, $sformatf("%s: window of slot %0d starts %0d blocks after the end of slot %0d's",
                                                     where, q, gap / 16, win_slot));
      end
      $display("window start: slot %0d at lane cycle %0d, %0d cycles after its first vector was written", q, block_start,
               q < SLOTS ? block_start - write_time[q][0] : -1);
      if (q < SLOTS) begin
        win_start[q] = block_start;
        windows_seen[q]++;
      end
      win_count++;
      win_slot    = q;
      win_k       = 0;
      win_unknown = 1'b0;
    end
    k = win_slot >= 0 && win_k < WINDOW ? win_k : -1;

    // TRAINING
    if (field[1:0] == 2'd3) begin
      check("up.train_pattern", payload == {4{60'hCCC_CCCC_CCCC_CCCC}}, $sformatf("%s: training payload", where));
      check("up.train_wanted", !(dn_lock && far_lock && far_rise >= 0 && block_start > far_rise + 16 * 64 + 16 * 6),
            $sformatf("%s: training 64 blocks after LOCK from the far end", where));
      training_pin_check(1'b1, where);
      in_training = 1'b1;
      if (k >= 0) win_k++;
      return;
    end
    if (in_training) begin
      in_training = 1'b0;
      if (far_rise >= 0)
        check("up.train_release", block_start >= far_rise + 16 * 64 && block_start <= far_rise + 16 * 64 + 16 * 6,
              $sformatf("%s: training ended %0d cycles after far-end LOCK", where, block_start - far_rise));
    end
    training_pin_check(1'b0, where);

    // a window that opened during training is followed only from its next start
    if (k < 0 && pin_open && field[1:0] != 2'd0) win_unknown = 1'b1;
    if (win_unknown && !pin_open && field[1:0] == 2'd0) begin
      win_unknown = 1'b0;
      win_k = WINDOW;
      k = -1;
    end
    if (win_unknown) begin
      if (k >= 0) win_k++;
      unseen_blocks++;
      return;
    end

    if (k < 0) begin
      check("up.idle", field[1:0] == 2'd0 && !field[3] && payload == '0, $sformatf("%s: idle block U %h", where, field[3:0]));
      check("up.window_pins", !pin_open, $sformatf("%s: window_open outside a window", where));
      return;
    end

    // WINDOW BLOCK
    want_type  = k == 0 ? 2'd2 : 2'd1;
    want_spare = k % 8 == 7;
    check("up.type", field[1:0] == want_type, $sformatf("%s: slot %0d k %0d TYPE %0d", where, win_slot, k, field[1:0]));
    check("up.spare", field[3] == want_spare, $sformatf("%s: slot %0d k %0d SPARE %b", where, win_slot, k, field[3]));
    check("up.window_pins", pin_open && pin_slot == 5'(win_slot),
          $sformatf("%s: window_open %b window_slot %0d, want slot %0d", where, pin_open, pin_slot, win_slot));
    if (want_spare)
      check("up.spare_payload", payload == 240'(win_slot),
            $sformatf("%s: slot %0d k %0d spare payload %h", where, win_slot, k, payload[15:0]));
    else if (win_slot < SLOTS)
      check_data(win_slot, k, payload, where);
    win_k++;
  endtask

  task automatic check_data(input int q, input int k, input logic [239:0] payload, input string where);
    int g = 7 * (k / 8) + k % 8;
    for (int j = 0; j < 15; j++) begin
      int          m = 15 * g + j, v = m / 6;
      logic [15:0] got = payload[16 * j +: 16];
      expect_e     kind;
      if (fault("payload") && q == 3 && k == 1000 && j == 4) got ^= 16'h0040;
      if (fault("group") && q == 3 && k == 1001 && j == 4) got = payload[16 * 5 +: 16];
      kind = vector_expect(q, v, k);
      if (q == 7 && lane_rst_release >= 0) begin
        if (got == '0) slot7_zero++;
        continue;
      end
      if (fault("either") && !planted && kind == EITHER) begin
        got = 16'h0001;
        planted = 1'b1;
      end
      if (fault("missing_zero") && !planted && kind == ZERO) begin
        got = symbol(q, m);
        planted = 1'b1;
      end
      if (kind == EXACT && after_late[q][v])
        check("up.in_time_after_late", got == symbol(q, m),
              $sformatf("%s: slot %0d k %0d symbol %0d, written in time behind late vectors, got %h", where, q, k, m, got));
      else if (kind == EXACT)
        check("up.symbols", got == symbol(q, m), $sformatf("%s: slot %0d k %0d symbol %0d got %h want %h", where, q, k, m, got, symbol(q, m)));
      else if (kind == ZERO)
        check("up.missing_zero", got == '0, $sformatf("%s: slot %0d k %0d symbol %0d should be zero, got %h", where, q, k, m, got));
      else
        check("up.either", got == '0 || got == symbol(q, m), $sformatf("%s: slot %0d k %0d symbol %0d got %h", where, q, k, m, got));
      if (got != '0)
        check("up.index_kept", (got ^ slot_tag(q)) == 16'(m),
              $sformatf("%s: slot %0d k %0d position %0d holds symbol %0d", where, q, k, m, got ^ slot_tag(q)));
      if (q == 9 && kind == EXACT) slot9_exact++;
      if (q == first_slot && v == first_vec) begin
        if (got != '0) first_seen_sent = 1'b1;
        else first_seen_zero = 1'b1;
      end
      if (got == '0 && (zero_vectors.size() == 0 || zero_vectors[$] != q * VECTORS + v)) zero_vectors.push_back(q * VECTORS + v);
      if (got == '0 && (j == 0 || m % 6 == 0)) zero_pairs++;
    end
  endtask

  // PLANTED OUTPUT FAULTS
  task automatic plant_output_faults(inout logic [7:0] field, inout logic [239:0] payload, inout bit sync_ok);
    if (win_slot == 6 && win_k == 99) begin
      if (fault("sync"))  sync_ok = 1'b0;
      if (fault("crc"))   field[4] ^= 1'b1;
      if (fault("lock"))  field[2] ^= 1'b1;
      if (fault("type"))  field[1:0] = 2'd0;
      if (fault("spare")) field[3] ^= 1'b1;
      if (fault("window_pins")) pin_slot ^= 5'd1;
      if (fault("training_pin")) pin_training = 1'b1;
    end
    if (win_slot == 6 && win_k == 103 && fault("spare_payload")) payload[3] ^= 1'b1;
    if (fault("idle") && field[1:0] == 2'd0 && !pin_open && blocks_total > 5000 && !planted) begin
      payload[100] = 1'b1;
      planted = 1'b1;
    end
    if (fault("train_pattern") && field[1:0] == 2'd3 && !planted) begin
      payload[17] ^= 1'b1;
      planted = 1'b1;
    end
    if (fault("window_length") && win_slot == 6 && win_k == 2000) field[1:0] = 2'd2;
  endtask

  // COUNTER SEGMENTS
  // The interface note does not say whether a vector split over two blocks counts once or
  // in each block, so either count is accepted and the one seen is printed.
  logic [15:0] cnt_missing, cnt_late;

  task automatic segment_begin();
    cnt_missing = missing_vectors;
    cnt_late    = late_vectors;
    zero_vectors.delete();
    zero_pairs  = 0;
  endtask

  task automatic segment_end(input string name, input bit with_late);
    logic [15:0] got_missing = missing_vectors - cnt_missing;
    logic [15:0] got_late    = late_vectors - cnt_late;
    int          late_count = 0;
    foreach (zero_vectors[i]) begin
      int q = zero_vectors[i] / VECTORS, v = zero_vectors[i] % VECTORS;
      if (write_time[q][v] >= 0 && !maybe_lost[q][v]) late_count++;
    end
    if (fault("count") && name == "missing") got_missing++;
    if (fault("late") && name == "missing") got_late++;
    $display("segment %s: missing_vectors +%0d (%0d zero vectors, %0d zero vector parts), late_vectors +%0d (%0d written late)",
             name, got_missing, zero_vectors.size(), zero_pairs, got_late, late_count);
    check("up.missing_count", got_missing == 16'(zero_vectors.size()) || got_missing == 16'(zero_pairs),
          $sformatf("%s: missing_vectors +%0d, payload shows %0d vectors", name, got_missing, zero_vectors.size()));
    if (with_late)
      check("up.late_count", got_late == 16'(late_count),
            $sformatf("%s: late_vectors +%0d, %0d vectors written late", name, got_late, late_count));
  endtask

  // SCENARIO
  task automatic wait_window(input int q, input int k);
    wait (win_slot > q || (win_slot == q && win_k >= k));
    @(negedge lane_clk);
  endtask

  // window start against the first vector of its slot, which reaches the head of the
  // queue 8 to 10 cycles after its write
  task automatic check_start(input int q);
    longint delay;
    wait (win_slot >= q);
    delay = win_start[q] - write_time[q][0];
    if (fault("start_delay") && q == 5) delay = 400;
    $display("window of slot %0d: first header %0d lane_clk cycles after the first vector was written", q, delay);
    check("up.window_start", delay >= 277 && delay <= 292 + 10,
          $sformatf("slot %0d: first header %0d cycles after the first vector", q, delay));
  endtask

  logic [15:0] drops_before, drops_after, windows_before;
  int          count_before;
  longint      release_time;

  initial begin
    repeat (6) @(posedge lane_clk);
    #1300 core_rst = 1'b0;
    #2100 lane_rst = 1'b0;

    // slot 0's window is lost to training, LOCK from the far end comes in mid-window
    wait (now >= 20000);
    dn_lock = 1'b1;
    wait (now >= 30000);
    far_lock = 1'b1;

    // slot 1: missing vectors
    skip_modulo = 1000;
    wait_window(1, 10);
    segment_begin();
    wait_window(1, 3800);
    segment_end("missing", 1'b1);

    // slot 2: core_clk reset of 1 us, first write in the first cycle after it
    wait_window(2, 50);
    segment_begin();
    wait_window(2, 1500);
    @(posedge core_clk);
    #1000 core_rst = 1'b1;
    for (int v = 0; v < VECTORS; v++)
      if (write_time[2][v] >= now - 2000) maybe_lost[2][v] = 1'b1;
    #1000000;
    @(posedge core_clk);
    #100;
    drops_before = fifo_drops;
    core_rst = 1'b0;
    while (prod_slot == 2 && due(prod_slot, prod_vec) < now) prod_vec++;
    first_after_reset = 1'b1;
    repeat (30) @(posedge core_clk);
    drops_after = fifo_drops;
    if (fault("first_write")) drops_after++;
    wait_window(2, 3800);
    segment_end("core_reset", 1'b0);
    $display("first write after the core_clk reset (vector %0d): sent %b, zero %b, fifo_drops +%0d",
             first_vec, first_seen_sent, first_seen_zero, drops_after - drops_before);
    check("up.core_reset_first", first_seen_sent != first_seen_zero &&
          (first_seen_sent ? drops_after == drops_before : drops_after - drops_before == 16'd1),
          "first vector after the core_clk reset neither sent nor counted in fifo_drops");

    // slot 3 clean, slot 4 downlink, slot 5 opens from an empty queue and stalls for 3 us,
    // more than the margin of the window delay
    windows_before = windows;
    count_before = win_count;
    check_start(5);
    wait_window(5, 50);
    segment_begin();
    wait_window(5, 1200);
    #3100 stall = 1'b1;
    #3000000 stall = 1'b0;
    recovering = 1'b1;
    wait (due(prod_slot, prod_vec) > now);
    release_time = now;
    wait (now >= release_time + 800);
    recovering = 1'b0;
    wait_window(5, 3800);
    segment_end("stall", 1'b1);
    check("up.windows_count", 16'(windows - windows_before) == 16'(win_count - count_before) && !fault("windows_count"),
          $sformatf("windows +%0d, %0d window starts seen", 16'(windows - windows_before), win_count - count_before));

    // slot 6: lane_clk reset alone in mid-window
    wait_window(6, 1800);
    @(posedge lane_clk);
    #2900 lane_rst = 1'b1;
    far_lock = 1'b0;
    drops_before = fifo_drops;
    #1000000;
    @(posedge lane_clk);
    #50 lane_rst = 1'b0;
    release_time = now + 1;
    lane_rst_release = release_time;
    win_unknown = 1'b1;
    for (int v = 0; v < VECTORS; v++) maybe_lost[6][v] = 1'b1;
    wait (now >= release_time + 3000);
    far_lock = 1'b1;

    // slot 7 follows the reset, slot 8 is downlink, slot 9 opens from an empty queue
    wait (now >= FIRST_VEC + 9 * SLOT_CYCLES + 4000);
    drops_after = fifo_drops;
    wait (win_slot == 9 && win_k >= 3839 || now >= FIRST_VEC + 10 * SLOT_CYCLES + 4000);
    check_start(9);
    after_lane_reset();
    check("up.blocks_seen", blocks_total > (fault("blocks_seen") ? 100000 : 30000), $sformatf("%0d blocks seen", blocks_total));
    finish_checks();
  end

  // The remainder of slot 6 may open a window of its own after the reset. Slot 7, whose
  // vectors all come after the reset, and slot 9 must each get one clean window.
  task automatic after_lane_reset();
    $display("after the lane_clk reset: windows of slot 6 %0d, slot 7 %0d, slot 9 %0d, %0d blocks not followed, fifo_drops +%0d by slot 9",
             windows_seen[6], windows_seen[7], windows_seen[9], unseen_blocks, drops_after - drops_before);
    check("up.after_lane_reset", windows_seen[9] == 1 && !fault("after_lane_reset") && slot9_exact > 3000 * 15,
          $sformatf("slot 9: %0d windows, %0d symbols checked", windows_seen[9], slot9_exact));
    check("up.next_slot_after_reset", windows_seen[7] == 1 && slot7_zero == 0,
          $sformatf("slot 7: %0d windows, %0d zero symbols", windows_seen[7], slot7_zero));
  endtask

  function automatic int check_fail_of(input string name);
    return check_fail.exists(name) ? check_fail[name] : 0;
  endfunction

  int slot7_zero = 0, slot9_exact = 0;

  bit first_seen_sent = 1'b0, first_seen_zero = 1'b0;

  initial begin
    int stop_slot;
    if ($value$plusargs("until=%d", stop_slot)) begin
      wait (win_slot > stop_slot);
      finish_checks();
    end
  end

  initial begin
    if (fault("timeout")) #1000000000;
    else #6000000000;
    check("up.timeout", 1'b0, "scenario did not finish");
    finish_checks();
  end

endmodule
