`timescale 1ns / 1ps

module tb_handoff;

  `include "store_check.svh"

  localparam int PILOTS = 9;
  localparam int STREAM = 6400;
  localparam int WORDS = 9600;
  localparam int SET_A = 4, SET_B = 5, SET_C = 6, SET_D = 7, SET_EDGE = 8;
  localparam int DET = 0, PRE = 1;
  localparam int SET_CYCLES = 16000;       // core_clk cycles, pilot end to set

  // CLOCKS AND RESETS
  logic core_clk = 1'b0, qr_clk = 1'b0;
  logic core_rst = 1'b1, qr_rst = 1'b1;
  always #5.425 core_clk = ~core_clk;
  always #6.510 qr_clk = ~qr_clk;

  // SAMPLE STREAM AND ESTIMATOR
  logic        smp_valid = 1'b0;
  logic [71:0] smp_data = '0;
  logic [17:0] smp_index = '0;
  logic [4:0]  smp_slot = '0;
  logic [1:0]  smp_type = '0;
  logic        wset_invalidate = 1'b0;
  logic        est_bank, est_start, est_done, est_drop;
  logic [1:0]  ch_wr_valid;
  logic        ch_wr_bank;
  logic [12:0] ch_wr_pair;
  logic [33:0] ch_wr_data_even, ch_wr_data_odd;

  logic est_bank_in, det_boundary_in, qr_rst_handoff, handoff_ready;

  estimator u_estimator (
      .core_clk, .core_rst, .smp_valid, .smp_data, .smp_index, .smp_slot, .smp_type,
      .wset_invalidate, .est_bank(est_bank_in), .est_start, .est_done, .est_drop,
      .wr_valid(ch_wr_valid), .wr_bank(ch_wr_bank), .wr_pair(ch_wr_pair),
      .wr_data_even(ch_wr_data_even), .wr_data_odd(ch_wr_data_odd),
      .est_pilots(), .est_drops()
  );

  logic        qr_ch_bank, ch_rd_en;
  logic [13:0] ch_rd_addr;
  logic [33:0] ch_rd_data;

  chan_store u_chan_store (
      .core_clk, .core_rst, .qr_clk, .qr_rst, .wr_valid(ch_wr_valid), .wr_bank(ch_wr_bank),
      .wr_pair(ch_wr_pair), .wr_data_even(ch_wr_data_even), .wr_data_odd(ch_wr_data_odd),
      .rd_bank(qr_ch_bank), .ch_rd_en, .ch_rd_addr, .ch_rd_data
  );

  // HANDOFF
  logic       det_slot_start = 1'b0, pre_slot_start = 1'b0, pre_freeze = 1'b0;
  logic       det_load_busy, det_load_bank, pre_load_busy, pre_load_bank;
  logic       det_valid_next, det_bank_next, pre_valid_next, pre_bank_next;
  logic       det_set_valid, pre_set_valid, frozen_valid, frozen_bank;
  logic [3:0] det_set_num, pre_set_num, newest_num, qr_set_num;
  logic       newest_valid;
  logic [15:0] sets_published, sets_discarded;
  logic       qr_start, qr_done, qr_busy, qr_set_ready, qr_w_bank, qr_w_grant;

  handoff u_handoff (
      .core_clk, .core_rst, .qr_clk, .qr_rst(qr_rst_handoff), .est_bank, .est_start, .est_done,
      .est_drop, .wset_invalidate, .det_slot_start(det_boundary_in), .pre_slot_start,
      .pre_freeze, .det_load_busy, .det_load_bank, .pre_load_busy, .pre_load_bank,
      .det_valid_next, .det_bank_next, .pre_valid_next, .pre_bank_next, .det_set_valid,
      .det_set_num, .pre_set_valid, .pre_set_num, .frozen_valid, .frozen_bank, .sets_published,
      .sets_discarded, .qr_start, .qr_done, .qr_set_ready(handoff_ready), .qr_ch_bank,
      .qr_w_bank, .qr_w_grant, .qr_set_num
  );

  // the newest set is internal to the handoff, and only the bench looks at it
  assign newest_num   = u_handoff.newest_num;
  assign newest_valid = u_handoff.newest_valid;

  // QR ENGINE STAND-IN
  logic        w_valid;
  logic [13:0] w_addr;
  logic [33:0] w_data;

  qr_standin #(.PILOTS(PILOTS)) u_qr (
      .clk(qr_clk), .rst(qr_rst), .start(qr_start), .ch_rd_en, .ch_rd_addr, .ch_rd_data,
      .w_valid, .w_addr, .w_data, .busy(qr_busy), .done(qr_done)
  );

  // WEIGHT STORE
  logic         det_req = 1'b0, pre_req = 1'b0;
  logic [6:0]   det_block = '0, pre_block = '0;
  logic [1:0]   det_ld_valid, pre_ld_valid;
  logic [6:0]   det_ld_addr0, det_ld_addr1, pre_ld_addr0, pre_ld_addr1;
  logic [33:0]  det_ld_data0, det_ld_data1, pre_ld_data0, pre_ld_data1;
  logic [3:0]   pre_ld_exp;
  logic         det_ld_done, pre_ld_done;
  logic         pre_next_set_valid;
  logic         pre_bound_write;
  logic [3:0]   pre_bound_antenna;
  logic [31:0]  pre_bound_data;
  logic [15:0]  det_req_errors, pre_req_errors;

  weight_store u_weight_store (
      .qr_clk, .qr_rst, .core_clk, .core_rst, .w_valid, .w_addr, .w_data, .qr_start, .qr_done,
      .qr_w_grant, .qr_w_bank, .qr_set_ready, .det_valid_next, .det_bank_next, .pre_valid_next,
      .pre_bank_next, .pre_freeze, .frozen_valid, .frozen_bank, .det_load_busy, .det_load_bank,
      .pre_load_busy, .pre_load_bank, .det_req, .det_block, .det_ld_valid, .det_ld_addr0,
      .det_ld_addr1, .det_ld_data0, .det_ld_data1, .det_ld_done, .pre_req, .pre_block,
      .pre_ld_valid, .pre_ld_addr0, .pre_ld_addr1, .pre_ld_data0, .pre_ld_data1, .pre_ld_exp,
      .pre_ld_done, .pre_next_set_valid, .pre_bound_write, .pre_bound_antenna, .pre_bound_data, .det_req_errors,
      .pre_req_errors
  );

  // SCALE STAND-IN
  // The scale registers each stream word on entry and writes it into its bank a cycle
  // later. pre_next_bound is that bank, and streamed marks the antennas written since the
  // last freeze. The planted fault "stream_late" writes a cycle later still, as if the
  // store raised pre_next_set_valid a cycle early, and "stream_shift" writes the bound of
  // antenna a + 1 at address a.
  logic         entry_write = 1'b0, late_write = 1'b0;
  logic [3:0]   entry_antenna, late_antenna;
  logic [31:0]  entry_data, late_data;
  logic [511:0] pre_next_bound;
  logic [15:0]  streamed = '0;

  always @(posedge core_clk) begin
    logic       write;
    logic [3:0] antenna;
    entry_write   <= pre_bound_write;
    entry_antenna <= pre_bound_antenna;
    entry_data    <= pre_bound_data;
    late_write    <= entry_write;
    late_antenna  <= entry_antenna;
    late_data     <= entry_data;
    write   = fault("stream_late") ? late_write : entry_write;
    antenna = fault("stream_late") ? late_antenna : entry_antenna;
    if (fault("stream_shift")) antenna -= 4'd1;
    if (write) begin
      pre_next_bound[32 * antenna +: 32] <= fault("stream_late") ? late_data : entry_data;
      streamed[antenna] <= 1'b1;
    end
    if (pre_freeze) streamed <= '0;
  end

  // The scale may take the set once pre_next_set_valid is high, so all 16 words must be in.
  int stream_early = 0;

  always @(posedge core_clk)
    if (!core_rst && pre_next_set_valid && !(&streamed)) stream_early++;

  // PORT FAULT WIRING
  // Each define breaks one connection at a unit's port, for the mutant runs.
  logic [15:0] published_last = '0;
  always @(posedge core_clk) published_last <= sets_published;
`ifdef EST_BANK_FIXED
  assign est_bank_in = 1'b0;
`else
  assign est_bank_in = est_bank;
`endif
`ifdef DET_BOUNDARY_EARLY
  assign det_boundary_in = det_slot_start | (sets_published != published_last);
`else
  assign det_boundary_in = det_slot_start;
`endif
`ifdef HANDOFF_NO_QR_RESET
  assign qr_rst_handoff = 1'b0;
`else
  assign qr_rst_handoff = qr_rst;
`endif
`ifdef HANDOFF_READY_EARLY
  assign handoff_ready = qr_set_ready | (w_valid && qr_w_grant && w_addr == 14'd8640);
`else
  assign handoff_ready = qr_set_ready;
`endif

  // VECTORS
  logic [71:0] stream_words[PILOTS * STREAM];
  logic [33:0] weights[PILOTS * WORDS];
  logic [3:0]  exponents[PILOTS * 100];
  logic [31:0] bounds[PILOTS * 16];

  initial begin
    int fd;
    fd = $fopen(vector_file("w.hex"), "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", vector_file("w.hex"));
      $display("0 passed, 1 failed");
      exit(1);
    end
    $fclose(fd);
    $readmemh(vector_file("smp.hex"), stream_words);
    $readmemh(vector_file("w.hex"), weights);
    $readmemh(vector_file("exp.hex"), exponents);
    $readmemh(vector_file("bound.hex"), bounds);
  end

  // Inputs change 1 ns after the edge, so no input races the edge that samples it.
  task automatic core_tick(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic qr_tick(input int cycles = 1);
    repeat (cycles) @(posedge qr_clk);
    #1;
  endtask

  // QR SIDE MONITOR
  longint qr_edge = 0, core_edge = 0;
  int     qr_starts = 0, accepted[2] = '{0, 0}, ready_count = 0, ready_early = 0;
  int     engine_dones = 0;
  longint last_start_edge = 0, last_done_edge = 0, last_ready_edge = 0, last_write_edge = 0;
  int     ready_latency = 0;
  int     job_pilot[$];

  always @(posedge qr_clk) begin
    qr_edge++;
    if (!qr_rst) begin
      if (qr_start) begin
        qr_starts++;
        last_start_edge = qr_edge;
      end
      if (w_valid && qr_w_grant) begin
        accepted[qr_w_bank]++;
        last_write_edge = qr_edge;
      end
      if (qr_done) begin
        engine_dones++;
        last_done_edge = qr_edge;
        job_pilot.push_back(u_qr.pilot);
      end
      if (qr_set_ready) begin
        ready_count++;
        last_ready_edge = qr_edge;
        ready_latency = int'(qr_edge - last_done_edge);
        // the set is ready only after the last write of the job that the last start began
        if (last_done_edge < last_start_edge || fault("ready")) ready_early++;
      end
    end
  end

  always @(posedge core_clk) core_edge++;

  // STREAM
  task automatic play(input int pilot, input int first, input int last, input int slot);
    for (int w = first; w <= last; w++) begin
      smp_valid <= 1'b1;
      smp_data <= stream_words[pilot * STREAM + w];
      smp_index <= 18'(3 * w);
      smp_slot <= 5'(slot);
      smp_type <= 2'd1;
      core_tick();
    end
    smp_valid <= 1'b0;
  endtask

  // whole pilot and its drain
  task automatic pilot(input int p, input int slot = 1);
    play(p, 0, STREAM - 1, slot);
    core_tick(30);
  endtask

  // READER CONTROL
  task automatic pulse_det_boundary();
    det_slot_start <= 1'b1;
    core_tick();
    det_slot_start <= 1'b0;
    core_tick(3);
  endtask

  task automatic pulse_pre_boundary();
    pre_slot_start <= 1'b1;
    core_tick();
    pre_slot_start <= 1'b0;
    core_tick(3);
  endtask

  task automatic pulse_freeze();
    pre_freeze <= 1'b1;
    core_tick();
    pre_freeze <= 1'b0;
  endtask

  task automatic relock();
    wset_invalidate <= 1'b1;
    core_tick();
    wset_invalidate <= 1'b0;
  endtask

  function automatic int set_num(input int reader);
    return reader == DET ? (det_set_valid ? int'(det_set_num) : -1)
                         : (pre_set_valid ? int'(pre_set_num) : -1);
  endfunction

  // wait for a published count
  task automatic wait_published(input string name, input int count);
    int waited = 0;
    while (int'(sets_published) < count && waited < 3 * SET_CYCLES) begin
      core_tick();
      waited++;
    end
    if (fault("published")) count++;
    check({name, ".published"}, int'(sets_published) == count,
          $sformatf("sets_published %0d, %0d expected", sets_published, count));
    core_tick(4);
  endtask

  // BLOCK LOADS
  // One block into one reader. The request goes out in the current cycle, so a call
  // right after the previous load returns asks in the cycle of its r_ld_done.
  int load_cycles_max[2] = '{0, 0};
  int loads_done[2] = '{0, 0};

  task automatic load(input int reader, input int block, output int pilot_found,
                      output int cycles, output bit exp_ok, output int exp_seen);
    logic [33:0] got[96];
    int          seen[96];
    bit          done_seen = 1'b0;
    foreach (seen[k]) seen[k] = 0;
    exp_ok = 1'b1;
    exp_seen = -1;
    cycles = 0;
    if (reader == DET) begin
      det_req <= 1'b1;
      det_block <= 7'(block);
    end else begin
      pre_req <= 1'b1;
      pre_block <= 7'(block);
    end
    while (!done_seen && cycles < 200) begin
      logic [1:0]  valid;
      logic [6:0]  address[2];
      logic [33:0] data[2];
      core_tick();
      if (reader == DET) det_req <= 1'b0;
      else pre_req <= 1'b0;
      cycles++;
      valid = reader == DET ? det_ld_valid : pre_ld_valid;
      address[0] = reader == DET ? det_ld_addr0 : pre_ld_addr0;
      address[1] = reader == DET ? det_ld_addr1 : pre_ld_addr1;
      data[0] = reader == DET ? det_ld_data0 : pre_ld_data0;
      data[1] = reader == DET ? det_ld_data1 : pre_ld_data1;
      for (int k = 0; k < 2; k++) begin
        if (valid[k] && address[k] < 96) begin
          got[address[k]] = data[k];
          seen[address[k]]++;
        end
      end
      if (reader == PRE) begin
        if (exp_seen < 0) exp_seen = int'(pre_ld_exp);
        else if (int'(pre_ld_exp) != exp_seen) exp_ok = 1'b0;
      end
      done_seen = reader == DET ? det_ld_done : pre_ld_done;
    end
    pilot_found = -1;
    if (done_seen) begin
      bit whole = 1'b1;
      foreach (seen[k]) if (seen[k] != 1) whole = 1'b0;
      for (int p = 0; p < PILOTS && whole && pilot_found < 0; p++) begin
        bit same = 1'b1;
        for (int k = 0; k < 96; k++)
          if (got[k] !== weights[p * WORDS + 96 * block + k]) same = 1'b0;
        if (same) pilot_found = p;
      end
    end else begin
      cycles = -1;
    end
    if (cycles > load_cycles_max[reader]) load_cycles_max[reader] = cycles;
    loads_done[reader]++;
  endtask

  // back-to-back loads against one pilot
  task automatic load_blocks(input string name, input int reader, input int first,
                             input int last, input int want, output int total_cycles);
    int bad = 0, bad_exp = 0, slow = 0, first_bad = -1, found_first = -1, errors_before;
    string who = reader == DET ? "det" : "pre";
    errors_before = reader == DET ? det_req_errors : pre_req_errors;
    if (fault("req_errors")) errors_before--;
    total_cycles = 0;
    for (int b = first; b <= last; b++) begin
      int found, cycles, exp_seen;
      bit exp_ok;
      load(reader, b, found, cycles, exp_ok, exp_seen);
      total_cycles += cycles;
      if (fault("words") && b == first) found = -2;
      if (found != want) begin
        bad++;
        if (first_bad < 0) begin
          first_bad = b;
          found_first = found;
        end
      end
      if (cycles < 0 || cycles > 58 || fault("load_time")) slow++;
      if (reader == PRE && want >= 0) begin
        int e = exponents[want * 100 + b];
        if (fault("exponent") && b == last) e++;
        if (!exp_ok || exp_seen != e) begin
          bad_exp++;
          if (bad_exp <= 4) $display("%s %s block %0d: r_ld_exp %0d (steady %0d), model e_b %0d", name, who, b, exp_seen, exp_ok, e);
        end
      end
    end
    check({name, ".", who, "_words"}, bad == 0,
          $sformatf("%0d of %0d blocks not the weights of pilot %0d, first block %0d (pilot %0d)",
                    bad, last - first + 1, want, first_bad, found_first));
    check({name, ".", who, "_load_time"}, slow == 0,
          $sformatf("%0d loads over 58 cycles or without r_ld_done", slow));
    check({name, ".", who, "_req_errors"},
          (reader == DET ? det_req_errors : pre_req_errors) == errors_before,
          $sformatf("%0d requests refused", (reader == DET ? det_req_errors : pre_req_errors)
                                             - errors_before));
    if (reader == PRE && want >= 0)
      check({name, ".pre_exponent"}, bad_exp == 0,
            $sformatf("%0d blocks with a wrong or moving r_ld_exp", bad_exp));
  endtask

  // Both readers load blocks 0 to 99 at once. Each must average 1.5 words a cycle with
  // its one-cycle turnaround, 6,400 cycles for the set.
  task automatic load_both(input string name, input int det_want, input int pre_want);
    int det_total, pre_total;
    fork
      load_blocks(name, DET, 0, 99, det_want, det_total);
      load_blocks(name, PRE, 0, 99, pre_want, pre_total);
    join
    if (fault("rate")) det_total = 7000;
    check({name, ".rate"}, det_total + 100 <= 6400 && pre_total + 100 <= 6400,
          $sformatf("100 blocks took %0d (detector) and %0d (precoder) cycles with turnaround",
                    det_total + 100, pre_total + 100));
    $display("%s: 100 blocks in %0d and %0d cycles, longest load %0d and %0d", name,
             det_total + 100, pre_total + 100, load_cycles_max[DET], load_cycles_max[PRE]);
  endtask

  // four blocks into one reader
  task automatic sample_loads(input string name, input int reader, input int want);
    int total;
    load_blocks(name, reader, 37, 40, want, total);
  endtask

  // bounds 19 cycles after the freeze, in the scale stand-in
  task automatic freeze_and_check(input string name, input int want);
    int bad = 0;
    pulse_freeze();
    core_tick(18);
    if (want < 0) begin
      check({name, ".freeze"}, !pre_next_set_valid && !fault("freeze"),
            "pre_next_set_valid set although nothing should be frozen");
    end else begin
      for (int a = 0; a < 16; a++) begin
        logic [31:0] want_bound = bounds[want * 16 + a];
        if (fault("bound") && a == 5) want_bound++;
        if (pre_next_bound[32 * a +: 32] !== want_bound) begin
          bad++;
          if (bad <= 4) $display("%s: S_%0d %0d, model %0d", name, a, pre_next_bound[32 * a +: 32], want_bound);
        end
      end
      check({name, ".freeze"}, pre_next_set_valid && !fault("freeze"),
            "pre_next_set_valid low 19 cycles after the freeze");
      check({name, ".bounds"}, bad == 0,
            $sformatf("%0d of 16 bounds differ from the model's S_a of pilot %0d, S_0 %0d, expected %0d",
                      bad, want, pre_next_bound[31:0], bounds[want * 16]));
    end
  endtask

  // applied set, -1 for none
  function automatic void expect_set(input string name, input int reader, input int want);
    int got = set_num(reader);
    if (fault("set_num")) want = want + 1;
    check({name, ".", reader == DET ? "det" : "pre", "_set"}, got == want,
          $sformatf("%s applies set %0d, expected %0d", reader == DET ? "detector" : "precoder",
                    got, want));
  endfunction

  task automatic board_reset();
    core_rst = 1'b1;
    qr_rst = 1'b1;
    smp_valid <= 1'b0;
    core_tick(10);
    @(posedge core_clk) #1 core_rst = 1'b0;
    @(posedge qr_clk) #1 qr_rst = 1'b0;
    core_tick(10);
    qr_starts = 0;
    accepted = '{0, 0};
    ready_count = 0;
    ready_early = 0;
    stream_early = 0;
    engine_dones = 0;
    job_pilot.delete();
    u_qr.starts_while_busy = 0;
  endtask

  // checks of every test
  function automatic void end_of_test(input string name);
    check({name, ".ready_order"}, ready_early == 0,
          $sformatf("%0d qr_set_ready before the last write of the current job", ready_early));
    check({name, ".start_idle"}, u_qr.starts_while_busy == 0 && !fault("start_idle"),
          $sformatf("%0d qr_start pulses while the engine was busy", u_qr.starts_while_busy));
    check({name, ".stream_complete"}, stream_early == 0,
          $sformatf("%0d cycles of pre_next_set_valid before all 16 bounds reached the scale",
                    stream_early));
  endfunction

  // first write of a block
  task automatic wait_write_block(input int block);
    int waited = 0;
    while (!(w_valid && int'(w_addr) == 96 * block) && waited < 20000) begin
      @(posedge qr_clk);
      waited++;
    end
  endtask

  `include "handoff_tests.svh"

  initial begin
    #1;
    run_tests();
    finish_checks();
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    exit(1);
  end

endmodule
