`timescale 1ns / 1ps

module tb_est;

  `include "store_check.svh"

  localparam int PILOTS = 9;
  localparam int STREAM = 6400;
  localparam int WORDS = 9600;
  localparam int NOMINAL_A = 0, NOMINAL_B = 1, EXTREME_SUM = 2, EXTREME_RANDOM = 3;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0, qr_clk = 1'b0;
  logic core_rst = 1'b1, qr_rst = 1'b1;
  always #5.425 core_clk = ~core_clk;
  always #6.510 qr_clk = ~qr_clk;

  // DUT
  logic        smp_valid = 1'b0;
  logic [71:0] smp_data = '0;
  logic [17:0] smp_index = '0;
  logic [4:0]  smp_slot = '0;
  logic [1:0]  smp_type = '0;
  logic        wset_invalidate = 1'b0;
  logic        est_bank = 1'b0;
  logic        est_start, est_done, est_drop;
  logic [1:0]  wr_valid;
  logic        wr_bank;
  logic [12:0] wr_pair;
  logic [33:0] wr_data_even, wr_data_odd;
  logic [15:0] est_pilots, est_drops;
  logic        rd_bank = 1'b0, ch_rd_en = 1'b0;
  logic [13:0] ch_rd_addr = '0;
  logic [33:0] ch_rd_data;

  estimator u_estimator (
      .core_clk, .core_rst, .smp_valid, .smp_data, .smp_index, .smp_slot, .smp_type,
      .wset_invalidate, .est_bank, .est_start, .est_done, .est_drop, .wr_valid, .wr_bank,
      .wr_pair, .wr_data_even, .wr_data_odd, .est_pilots, .est_drops
  );

  chan_store u_chan_store (
      .core_clk, .core_rst, .qr_clk, .qr_rst, .wr_valid, .wr_bank, .wr_pair, .wr_data_even,
      .wr_data_odd, .rd_bank, .ch_rd_en, .ch_rd_addr, .ch_rd_data
  );

  // VECTORS
  logic [71:0] stream_words[PILOTS * STREAM];
  logic [33:0] estimates[PILOTS * WORDS];

  initial begin
    int fd;
    fd = $fopen(vector_file("est.hex"), "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", vector_file("est.hex"));
      $display("0 passed, 1 failed");
      exit(1);
    end
    $fclose(fd);
    $readmemh(vector_file("smp.hex"), stream_words);
    $readmemh(vector_file("est.hex"), estimates);
  end

  // WRITE MONITOR
  // Every store write is logged by address, so a test can ask for exactly one write of
  // each address and for no write at all.
  int  writes[2][WORDS];
  int  write_total = 0;
  int  start_count = 0, done_count = 0, drop_count = 0;
  longint core_edge = 0, done_edge = 0, start_edge = 0, drop_edge = 0;

  task automatic clear_log();
    foreach (writes[b, a]) writes[b][a] = 0;
    write_total = 0;
    start_count = 0;
    done_count = 0;
    drop_count = 0;
  endtask

  always @(posedge core_clk) begin : monitor
    int address;
    core_edge++;
    if (!core_rst) begin
      for (int k = 0; k < 2; k++) begin
        if (wr_valid[k]) begin
          address = 2 * int'(wr_pair) + k;
          if (address < WORDS) writes[wr_bank][address]++;

          write_total++;
        end
      end
      if (est_start) begin start_count++; start_edge = core_edge; end
      if (est_done) begin done_count++; done_edge = core_edge; end
      if (est_drop) begin drop_count++; drop_edge = core_edge; end
    end
  end

  // Inputs change 1 ns after the edge, so no input races the edge that samples it.
  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic qr_tick();
    @(posedge qr_clk);
    #1;
  endtask

  // STREAM
  longint last_word_edge = 0;

  // pilot words, gap in percent idle cycles
  task automatic play(input int pilot, input int first, input int last, input int slot,
                      input int kind, input int gap, input int index_offset = 0);
    for (int w = first; w <= last; w++) begin
      while (gap > 0 && $urandom_range(99) < gap) begin
        smp_valid <= 1'b0;
        core_tick();
      end
      smp_valid <= 1'b1;
      smp_data <= stream_words[pilot * STREAM + (w % STREAM)];
      smp_index <= 18'(3 * w + index_offset);
      smp_slot <= 5'(slot);
      smp_type <= 2'(kind);
      core_tick();
      if (3 * w + index_offset == 19197) last_word_edge = core_edge;
    end
    smp_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    smp_valid <= 1'b0;
    repeat (cycles) core_tick();
  endtask

  // READ BACK
  task automatic read_bank(input string name, input int bank, input int pilot);
    int bad = 0, first_bad = -1;
    logic [33:0] got, want, first_got = '0;
    int pending[$];
    qr_tick();
    rd_bank <= bank[0];
    for (int a = 0; a < WORDS + 1; a++) begin
      ch_rd_en <= a < WORDS;
      ch_rd_addr <= 14'(a < WORDS ? a : 0);
      qr_tick();
      if (a < WORDS) pending.push_back(a);
      if (a >= 1) begin
        int address = pending.pop_front();
        got = ch_rd_data;
        want = estimates[pilot * WORDS + address];
        if (fault("words") && address == 4321) want ^= 34'h1;
        if (got !== want) begin
          bad++;
          if (first_bad < 0) begin
            first_bad = address;
            first_got = got;
          end
        end
      end
    end
    ch_rd_en <= 1'b0;
    check({name, ".words"}, bad == 0,
          $sformatf("%0d of 9600 words differ from the model, first at %0d: %h, expected %h",
                    bad, first_bad, first_got,
                    first_bad < 0 ? 34'h0 : estimates[pilot * WORDS + first_bad]));
  endtask

  // one write an address, none in the other bank
  function automatic void check_cover(input string name, input int bank);
    int missing = 0, repeated = 0, other = 0;
    for (int a = 0; a < WORDS; a++) begin
      if (writes[bank][a] == 0) missing++;
      if (writes[bank][a] > 1) repeated++;
      if (writes[1 - bank][a] != 0) other++;
    end
    if (fault("cover")) repeated++;
    check({name, ".cover"}, missing == 0 && repeated == 0 && other == 0 && write_total == WORDS,
          $sformatf("%0d missing, %0d written twice, %0d in the other bank, %0d writes",
                    missing, repeated, other, write_total));
  endfunction

  task automatic wait_done(input string name, input int expect_edges);
    int waited = 0;
    while (done_count == 0 && waited < 200) begin
      core_tick();
      waited++;
    end
    if (fault("done")) expect_edges++;
    check({name, ".done"}, done_count == 1 && (expect_edges < 0 || done_edge - last_word_edge == expect_edges),
          $sformatf("est_done %0d times, %0d edges after the last word (%0d expected)",
                    done_count, done_edge - last_word_edge, expect_edges));
    repeat (40) core_tick();
  endtask

  // whole pilot and its checks
  task automatic whole_pilot(input string name, input int pilot, input int bank, input int gap);
    clear_log();
    est_bank <= bank[0];
    play(pilot, 0, STREAM - 1, 3, 1, gap);
    wait_done(name, gap == 0 ? 27 : -1);
    check({name, ".start"}, start_count == 1 && drop_count == 0 && !fault("start"),
          $sformatf("%0d starts, %0d drops", start_count, drop_count));
    check_cover(name, bank);
    read_bank(name, bank, pilot);
  endtask

  function automatic void check_quiet(input string name);
    check({name, ".quiet"}, write_total == 0 && start_count == 0 && done_count == 0
          && !fault("quiet"),
          $sformatf("%0d writes, %0d starts, %0d done", write_total, start_count, done_count));
  endfunction

  task automatic board_reset();
    core_rst = 1'b1;
    qr_rst = 1'b1;
    repeat (8) core_tick();
    @(posedge core_clk) #1 core_rst = 1'b0;
    @(posedge qr_clk) #1 qr_rst = 1'b0;
    repeat (4) core_tick();
  endtask

  // TESTS
  initial begin
    int pilots_before, drops_before;
    #1;
    board_reset();

    if (selected("nominal")) begin
      whole_pilot("nominal", NOMINAL_A, 0, 0);
      check("nominal.count", est_pilots == 1 && est_drops == 0,
            $sformatf("est_pilots %0d, est_drops %0d", est_pilots, est_drops));
    end

    if (selected("gaps")) whole_pilot("gaps", NOMINAL_B, 1, 30);
    if (selected("extreme_sum")) whole_pilot("extreme_sum", EXTREME_SUM, 0, 0);
    if (selected("extreme_random")) whole_pilot("extreme_random", EXTREME_RANDOM, 1, 5);

    // other slot types, late entry, data symbols
    if (selected("other_slots")) begin
      clear_log();
      play(NOMINAL_A, 0, STREAM - 1, 4, 0, 0);
      play(NOMINAL_A, 0, STREAM - 1, 5, 2, 0);
      play(NOMINAL_A, 0, STREAM - 1, 6, 3, 0);
      play(NOMINAL_A, 1, 2000, 7, 1, 0);
      idle(200);
      check_quiet("other_slots");
      whole_pilot("other_slots_pilot", NOMINAL_B, 0, 0);
      clear_log();
      play(NOMINAL_A, STREAM, 3 * STREAM - 1, 3, 1, 0);
      idle(200);
      check_quiet("other_slots_symbols");
    end

    // restart into the same bank, then the other
    if (selected("restart")) begin
      foreach (writes[b, a]) writes[b][a] = 0;
      drops_before = est_drops;
      pilots_before = est_pilots;
      clear_log();
      est_bank <= 1'b1;
      play(EXTREME_SUM, 0, 3000, 8, 1, 0);
      clear_log();
      play(NOMINAL_B, 0, 0, 8, 1, 0);
      repeat (2) core_tick();
      check("restart.drop", drop_count == 1 && start_count == 1 && drop_edge == start_edge
            && !fault("drop"),
            $sformatf("%0d drops and %0d starts, in one cycle", drop_count, start_count));
      clear_log();
      play(NOMINAL_B, 1, STREAM - 1, 8, 1, 0);
      wait_done("restart", 27);
      read_bank("restart", 1, NOMINAL_B);
      check("restart.count", est_drops == drops_before + 1 && est_pilots == pilots_before + 1
            && !fault("count"),
            $sformatf("est_pilots +%0d, est_drops +%0d", est_pilots - pilots_before,
                      est_drops - drops_before));

      clear_log();
      est_bank <= 1'b0;
      play(NOMINAL_A, 0, 5000, 9, 1, 0);
      est_bank <= 1'b1;
      play(EXTREME_RANDOM, 0, STREAM - 1, 9, 1, 0);
      wait_done("restart_other_bank", 27);
      read_bank("restart_other_bank", 1, EXTREME_RANDOM);
    end

    // breaks without a restart
    if (selected("breaks")) begin
      string names[4] = '{"break_skip", "break_slot", "break_type", "break_relock"};
      for (int k = 0; k < 4; k++) begin
        clear_log();
        est_bank <= 1'b0;
        play(NOMINAL_A, 0, 2500, 10, 1, 0);
        case (k)
          0: play(NOMINAL_A, 2502, 2600, 10, 1, 0);
          1: play(NOMINAL_A, 2501, 2501, 11, 1, 0);
          2: play(NOMINAL_A, 2501, 2501, 10, 0, 0);
          default: begin
            wset_invalidate <= 1'b1;
            core_tick();
            wset_invalidate <= 1'b0;
          end
        endcase
        play(NOMINAL_A, 2601, STREAM - 1, 10, 1, 0);
        idle(100);
        check({names[k], ".drop"}, drop_count == 1 && done_count == 0 && start_count == 1
              && !fault("drop"),
              $sformatf("%0d drops, %0d done, %0d starts", drop_count, done_count, start_count));
        whole_pilot({names[k], "_next"}, NOMINAL_B, 1, 0);
      end

      // A relock in the cycle after word 0 is on the stream, when the word is decoded,
      // starts no pilot. With word 0 itself the pilot may start, but then only whole.
      for (int late = 0; late < 2; late++) begin
        clear_log();
        est_bank <= 1'b0;
        smp_valid <= 1'b1;
        smp_data <= stream_words[0];
        smp_index <= '0;
        smp_slot <= 5'd12;
        smp_type <= 2'd1;
        wset_invalidate <= late == 0;
        core_tick();
        wset_invalidate <= late == 1;
        play(NOMINAL_A, 1, 1, 12, 1, 0);
        wset_invalidate <= 1'b0;
        play(NOMINAL_A, 2, STREAM - 1, 12, 1, 0);
        idle(100);
        if (late == 1) begin
          check_quiet("relock_at_decode");
        end else begin
          check("relock_with_word0.whole", start_count == done_count && drop_count == 0
                && (write_total == 0 || write_total == WORDS) && !fault("whole"),
                $sformatf("%0d starts, %0d done, %0d drops, %0d writes", start_count,
                          done_count, drop_count, write_total));
          if (done_count == 1) read_bank("relock_with_word0", 0, NOMINAL_A);
        end
      end
      check_quiet("relock_at_start");
    end

    // core_clk reset mid-pilot, next pilot at once
    if (selected("core_reset")) begin
      clear_log();
      est_bank <= 1'b1;
      play(NOMINAL_B, 0, 3000, 13, 1, 0);
      smp_valid <= 1'b1;
      smp_data <= stream_words[NOMINAL_B * STREAM + 3001];
      smp_index <= 18'(3 * 3001);
      #2 core_rst = 1'b1;
      core_tick();
      clear_log();
      repeat (5) core_tick();
      #1 core_rst = 1'b0;
      est_bank <= 1'b0;
      play(EXTREME_SUM, 0, STREAM - 1, 13, 1, 0);
      wait_done("core_reset", 27);
      check_cover("core_reset", 0);
      read_bank("core_reset", 0, EXTREME_SUM);
      check("core_reset.count", est_pilots == 1 && est_drops == 0 && start_count == 1,
            $sformatf("est_pilots %0d, est_drops %0d, %0d starts after the reset", est_pilots,
                      est_drops, start_count));
    end

    // reads in and after a qr_clk reset
    if (selected("qr_reset")) begin
      int bad = 0;
      logic [33:0] want;
      whole_pilot("qr_reset_pilot", NOMINAL_A, 1, 0);
      qr_tick();
      #2 qr_rst = 1'b1;
      rd_bank <= 1'b1;
      for (int k = 0; k < 8; k++) begin
        ch_rd_en <= 1'b1;
        ch_rd_addr <= 14'(100 + k);
        qr_tick();
        if (k >= 1 && ch_rd_data !== 34'h0) bad++;
      end
      ch_rd_en <= 1'b0;
      repeat (2) qr_tick();
      if (ch_rd_data !== 34'h0) bad++;
      check("qr_reset.zero", bad == 0 && !fault("zero"),
            $sformatf("%0d nonzero reads in reset", bad));
      #1 qr_rst = 1'b0;
      ch_rd_en <= 1'b1;
      ch_rd_addr <= 14'd4097;
      qr_tick();
      ch_rd_en <= 1'b0;
      qr_tick();
      want = estimates[NOMINAL_A * WORDS + 4097];
      if (fault("first_read")) want = ~want;
      check("qr_reset.first_read", ch_rd_data === want,
            $sformatf("read %h, expected %h", ch_rd_data, want));
    end

    finish_checks();
  end

  initial begin
    #80ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    exit(1);
  end

endmodule
