`timescale 1ps / 1ps

`ifndef QR_TOP
`define QR_TOP qr_engine
`endif

module tb_qr;

  import "DPI-C" function void exit(input int code);

  localparam int PERIOD      = 13021;
  localparam int WORDS       = 9600;
  localparam int CYCLE_LIMIT = 12000;
  localparam int TIMEOUT     = 40000;
  localparam int IDLE_GAP    = 20;
  localparam int RESET_HOLD  = 4;
  localparam int TAIL        = 50;
  localparam int MAX_RUNS    = 256;
  localparam int FAULT_WORD  = 4711;      // word touched by the word faults
  localparam int FAULT_COUNT = 100;       // write touched by the write faults

  // CLOCK AND RESET
  logic   clk = 1'b0, rst = 1'b1;
  longint cycle = 0;

  // The count changes just after each rising edge, so monitors on that edge see the
  // number of the cycle that ends there and the sequencer sees it on the falling edge.
  always #(PERIOD / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // OPTIONS
  string runs_path, only, dump_dir, fault = "";
  int    fault_code = 0;
  int    cycle_limit = CYCLE_LIMIT;

  // ENGINE
  logic        start = 1'b0;
  logic [1:0]  mode = '0;
  logic [17:0] sigma2 = '0, gain = '0;
  logic        ch_rd_en;
  logic [13:0] ch_rd_addr;
  logic [33:0] ch_rd_data;
  logic        dut_w_valid, dut_busy, dut_done;
  logic [13:0] dut_w_addr;
  logic [33:0] dut_w_data;

  `QR_TOP dut (
      .clk       (clk),
      .rst       (rst),
      .start     (start),
      .mode      (mode),
      .sigma2    (sigma2),
      .gain      (gain),
      .ch_rd_en  (ch_rd_en),
      .ch_rd_addr(ch_rd_addr),
      .ch_rd_data(ch_rd_data),
      .w_valid   (dut_w_valid),
      .w_addr    (dut_w_addr),
      .w_data    (dut_w_data),
      .busy      (dut_busy),
      .done      (dut_done)
  );

  // CHANNEL STORE
  // Read data is random in every cycle except the second after the read, so an engine
  // that takes it a cycle early or late fails the compare.
  logic [33:0] channel [WORDS];
  logic [33:0] read_stage [3];
  logic [2:0]  read_valid = '0;
  logic [33:0] junk = '0;
  int          latency = 2;

  function automatic logic [33:0] random_word();
    return 34'({$urandom(), $urandom()});
  endfunction

  always @(posedge clk) begin
    junk          <= random_word();
    read_stage[2] <= read_stage[1];
    read_stage[1] <= read_stage[0];
    read_stage[0] <= ch_rd_en && ch_rd_addr < 14'(WORDS) ? channel[ch_rd_addr] : random_word();
    read_valid    <= {read_valid[1:0], ch_rd_en};
  end

  assign ch_rd_data = read_valid[latency - 1] ? read_stage[latency - 1] : junk;

  // FAULT SHIM
  // Planted faults act between the engine and the monitors, for the run under test only.
  bit          fault_on = 1'b0;
  int          fault_writes = 0;
  longint      fault_start = 0, fault_done_at = -1;
  logic [13:0] last_addr = '0;
  logic [33:0] last_data = '0;
  logic [3:0]  done_delay = '0;
  logic        w_valid, busy, done;
  logic [13:0] w_addr;
  logic [33:0] w_data;
  logic [13:0] read_addr;

  always @(posedge clk) begin
    done_delay <= {done_delay[2:0], dut_done};
    if (dut_w_valid) begin
      last_addr <= dut_w_addr;
      last_data <= dut_w_data;
    end
    if (fault_on && dut_w_valid) fault_writes++;
    if (fault_on && dut_done && fault_done_at < 0) fault_done_at = cycle;
  end

  // Faults 13 to 16 act in the sequencer and the store model, the others below.
  function automatic int fault_number(string name);
    string names [18] = '{"", "drop", "repeat", "addr", "done_late", "done_twice", "no_done",
                          "busy_drop", "busy_idle", "idle_write", "reset_write", "reset_done",
                          "read_addr", "flip", "mode", "latency", "limit", "order"};
    foreach (names[i]) if (names[i] == name) return i;
    return -1;
  endfunction

  always_comb begin
    w_valid   = dut_w_valid;
    w_addr    = dut_w_addr;
    w_data    = dut_w_data;
    busy      = dut_busy;
    done      = dut_done;
    read_addr = ch_rd_addr;
    if (fault_on) begin
      case (fault_code)
        1:  if (dut_w_valid && fault_writes == FAULT_COUNT) w_valid = 1'b0;
        2:  if (dut_w_valid && fault_writes == FAULT_COUNT) begin
              w_addr = last_addr;
              w_data = last_data;
            end
        3:  if (dut_w_valid && fault_writes == FAULT_COUNT) w_addr = 14'h3FFF;
        4:  done = done_delay[2];
        5:  done = dut_done || done_delay[3];
        6:  done = 1'b0;
        7:  if (cycle == fault_start + 500) busy = 1'b0;
        8:  if (fault_done_at >= 0 && cycle == fault_done_at + 4) busy = 1'b1;
        9:  if (fault_done_at >= 0 && cycle == fault_done_at + 3) w_valid = 1'b1;
        10: if (rst) w_valid = 1'b1;
        11: if (rst) done = 1'b1;
        12: if (ch_rd_en) read_addr = 14'(WORDS);
        17: if (dut_w_valid && fault_writes == FAULT_COUNT) w_addr = dut_w_addr + 14'd96;
        default: ;
      endcase
    end
  end

  // EXPECTED WEIGHTS
  logic [33:0] expected [WORDS];
  logic [33:0] model_words [WORDS];        // unfaulted copy, read by the replay stand-in

  // MONITORS
  typedef enum logic [1:0] {IDLE, RUNNING, RESETTING} phase_t;
  phase_t phase = RESETTING;

  bit     written [WORDS];
  logic [33:0] got [WORDS];
  int     words, mismatches, duplicates, out_of_range, dones, busy_gaps, bad_reads;
  int     block, block_words, order_errors;
  int     quiet_writes, quiet_dones, quiet_busy;
  int     reset_writes, reset_dones, reset_busy, reset_edges = 0;
  longint last_word_cycle, done_cycle, start_cycle;
  int     first_bad = -1;
  logic [33:0] first_got;

  // The first edge in reset still shows the cycle before it, which a synchronous reset
  // has not cleared yet, so the reset counts start at the second edge.
  always @(posedge clk) begin
    if (ch_rd_en && read_addr >= 14'(WORDS)) bad_reads++;
    reset_edges = rst ? reset_edges + 1 : 0;
    if (rst) begin
      if (reset_edges > 1 && w_valid) reset_writes++;
      if (reset_edges > 1 && done) reset_dones++;
      if (reset_edges > 1 && busy) reset_busy++;
    end else if (phase == IDLE) begin
      if (w_valid) quiet_writes++;
      if (done) quiet_dones++;
      if (busy) quiet_busy++;
    end else if (phase == RUNNING) begin
      if (!done && done_cycle < 0 && !busy) busy_gaps++;
      if (done) begin
        dones++;
        if (done_cycle < 0) done_cycle = cycle;
      end
      if (w_valid) begin
        words++;
        last_word_cycle = cycle;
        if (w_addr >= 14'(WORDS)) out_of_range++;
        else begin
          if (int'(w_addr) / 96 != block) begin
            if (block >= 0 && block_words != 96) order_errors++;
            block = int'(w_addr) / 96;
            block_words = 0;
          end
          if (!written[w_addr]) block_words++;
          if (written[w_addr]) duplicates++;
          written[w_addr] = 1'b1;
          got[w_addr] = w_data;
          if (w_data !== expected[w_addr]) begin
            mismatches++;
            if (first_bad < 0) begin
              first_bad = int'(w_addr);
              first_got = w_data;
            end
          end
        end
      end
    end
  end

  task automatic clear_run();
    foreach (written[i]) written[i] = 1'b0;
    words = 0; mismatches = 0; duplicates = 0; out_of_range = 0; dones = 0;
    busy_gaps = 0; bad_reads = 0; reset_writes = 0; reset_dones = 0; reset_busy = 0;
    last_word_cycle = -1; done_cycle = -1; first_bad = -1;
    block = -1; block_words = 0; order_errors = 0;
  endtask

  task automatic clear_quiet();
    quiet_writes = 0; quiet_dones = 0; quiet_busy = 0;
  endtask

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(string run, string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s %s: %s", ok ? "PASS" : "FAIL", run, name, detail);
  endtask

  function automatic string word_text(logic [33:0] word);
    return $sformatf("{%0d, %0d}", $signed(word[33:17]), $signed(word[16:0]));
  endfunction

  function automatic string place(int address);
    return $sformatf("address %0d (block %0d, user %0d, antenna %0d)", address,
                     address / 96, address % 96 / 16, address % 16);
  endfunction

  function automatic int missing_words();
    int count = 0;
    foreach (written[i]) if (!written[i]) count++;
    return count;
  endfunction

  // The words of a run that differs go to a file for the checker, missing words as x.
  task automatic dump_words(string run);
    int fd;
    if (dump_dir == "") return;
    fd = $fopen({dump_dir, "/", run, ".got"}, "w");
    if (fd == 0) return;
    foreach (got[i])
      if (written[i]) $fdisplay(fd, "%09h", got[i]);
      else $fdisplay(fd, "xxxxxxxxx");
    $fclose(fd);
  endtask

  task automatic check_words(string run, bit need_words);
    if (mismatches != 0) dump_words(run);
    if (mismatches == 0 && words == 0)
      check(run, "words", !need_words, "no words written");
    else if (mismatches == 0)
      check(run, "words", 1'b1, $sformatf("%0d words bit-exact", words));
    else
      check(run, "words", 1'b0, $sformatf("%0d of %0d words differ, first at %s: got %s, model %s",
            mismatches, words, place(first_bad), word_text(first_got),
            word_text(expected[first_bad])));
  endtask

  // The weight store rounds a block once all its words are in, so a block must be
  // complete before the next one starts.
  task automatic check_blocks(string run);
    check(run, "blocks", order_errors == 0,
          $sformatf("%0d blocks left before all 96 words were written", order_errors));
  endtask

  task automatic check_quiet(string run);
    check(run, "quiet", quiet_writes == 0 && quiet_dones == 0 && quiet_busy == 0,
          $sformatf("outside a set: %0d writes, %0d done cycles, %0d busy cycles",
                    quiet_writes, quiet_dones, quiet_busy));
    clear_quiet();
  endtask

  // FILES
  bit file_error = 1'b0;

  task automatic load(string path, ref logic [33:0] memory [WORDS]);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      file_error = 1'b1;
      return;
    end
    $fclose(fd);
    foreach (memory[i]) memory[i] = 34'h3_FFFF_FFFF;
    $readmemh(path, memory);
  endtask

  // SEQUENCER
  string  run_name [MAX_RUNS], channel_file [MAX_RUNS], weight_file [MAX_RUNS];
  string  start_kind [MAX_RUNS], event_kind [MAX_RUNS];
  int     run_mode [MAX_RUNS], run_sigma2 [MAX_RUNS], run_gain [MAX_RUNS];
  int     run_count = 0;
  int     mode_cycles [4] = '{-1, -1, -1, -1};
  int     mode_sets [4] = '{0, 0, 0, 0};
  int     last_cycles = -1;

  task automatic read_runs();
    int fd, fields, m, s, g, line_number = 0;
    string line, n, c, w, k, r;
    fd = $fopen(runs_path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open run list %s", runs_path);
      file_error = 1'b1;
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() <= 1) continue;
      fields = $sscanf(line, "%s %s %s %d %d %d %s %s", n, c, w, m, s, g, k, r);
      if (fields != 8) begin
        $display("FAIL unparsed line %0d of %s", line_number, runs_path);
        file_error = 1'b1;
        break;
      end
      if (only != "" && n != only) continue;
      if (run_count == MAX_RUNS) begin
        $display("FAIL more than %0d runs in %s", MAX_RUNS, runs_path);
        file_error = 1'b1;
        break;
      end
      run_name[run_count] = n;
      channel_file[run_count] = c;
      weight_file[run_count] = w;
      run_mode[run_count] = m;
      run_sigma2[run_count] = s;
      run_gain[run_count] = g;
      start_kind[run_count] = k;
      event_kind[run_count] = r;
      run_count++;
    end
    $fclose(fd);
  endtask

  task automatic hold_reset();
    #(PERIOD / 4);
    rst = 1'b1;
    phase = RESETTING;
    // Release just after a rising edge, as the reset synchronizer does.
    repeat (RESET_HOLD) @(posedge clk);
    #1 rst = 1'b0;
    @(negedge clk);
    phase = IDLE;
  endtask

  function automatic bit is_number(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_set(int index);
    string  name = run_name[index];
    int     reset_at = -1;
    logic [1:0] drive_mode = 2'(run_mode[index]);

    load(channel_file[index], channel);
    load(weight_file[index], expected);
    model_words = expected;
    if (file_error) return;

    if (event_kind[index] != "none" && event_kind[index] != "starts") begin
      if (event_kind[index].len() > 4 && event_kind[index].substr(0, 3) == "end-"
          && is_number(event_kind[index].substr(4, event_kind[index].len() - 1))) begin
        if (last_cycles < 0) begin
          check(name, "reset", 1'b0, "no completed set to time the reset from");
          return;
        end
        reset_at = last_cycles - event_kind[index].substr(4, event_kind[index].len() - 1).atoi();
      end else if (is_number(event_kind[index])) begin
        reset_at = event_kind[index].atoi();
      end else begin
        $display("FAIL %s: unknown event %s", name, event_kind[index]);
        file_error = 1'b1;
        return;
      end
    end
    if (start_kind[index] != "idle" && start_kind[index] != "back"
        && start_kind[index] != "after_reset" && start_kind[index] != "reset_first") begin
      $display("FAIL %s: unknown start %s", name, start_kind[index]);
      file_error = 1'b1;
      return;
    end

    // START
    // The sequencer changes inputs on the falling edge, so the engine takes start on the
    // next rising edge, which is the start cycle.
    case (start_kind[index])
      "idle":        repeat (IDLE_GAP) @(negedge clk);
      "reset_first": begin
                       repeat (IDLE_GAP) @(negedge clk);
                       hold_reset();
                     end
      default: ;
    endcase

    fault_on = fault != "" && index == 0;
    fault_writes = 0;
    fault_done_at = -1;
    fault_start = cycle;
    if (fault_on && fault == "flip") expected[FAULT_WORD] ^= 34'h1;
    if (fault_on && fault == "mode") drive_mode = run_mode[index] == 2 ? 2'd0 : 2'd2;
    if (fault_on && fault == "latency") latency = 3;
    if (fault_on && fault == "limit") cycle_limit = 100;

    start = 1'b1;
    mode = drive_mode;
    sigma2 = 18'(run_sigma2[index]);
    gain = 18'(run_gain[index]);
    @(negedge clk);
    check_quiet(name);
    clear_run();
    start_cycle = cycle - 1;
    start = 1'b0;
    mode = 2'($urandom());
    sigma2 = 18'($urandom());
    gain = 18'($urandom());
    phase = RUNNING;

    // RESET IN MID-SET
    if (reset_at >= 0) begin
      while (cycle < start_cycle + longint'(reset_at)) @(negedge clk);
      hold_reset();
      check_words(name, 1'b0);
      check(name, "busy", busy_gaps == 0,
            $sformatf("%0d cycles without busy before the reset at cycle %0d", busy_gaps, reset_at));
      check(name, "reset", dones == 0 && reset_writes == 0 && reset_dones == 0 && reset_busy == 0,
            $sformatf("reset at cycle %0d after %0d words: %0d done before it, %0d writes, %0d done and %0d busy cycles in reset",
                      reset_at, words, dones, reset_writes, reset_dones, reset_busy));
      check(name, "reads", bad_reads == 0, $sformatf("%0d reads outside the store", bad_reads));
      check_blocks(name);
      fault_on = 1'b0;
      latency = 2;
      return;
    end

    // STARTS WHILE BUSY
    // The last pulse falls in the cycle of done if the set is as long as the one before.
    if (event_kind[index] == "starts") begin
      int extra [4] = '{1, 2, 5000, last_cycles};
      foreach (extra[i]) begin
        while (done_cycle < 0 && cycle < start_cycle + longint'(extra[i])) @(negedge clk);
        if (done_cycle >= 0 || extra[i] <= 0) continue;
        start = 1'b1;
        mode = 2'($urandom());
        sigma2 = 18'($urandom());
        gain = 18'($urandom());
        @(negedge clk);
        start = 1'b0;
      end
    end

    // SET
    while (done_cycle < 0 && cycle < start_cycle + longint'(TIMEOUT)) @(negedge clk);
    phase = IDLE;
    if (done_cycle < 0) begin
      check(name, "done", 1'b0, $sformatf("no done in %0d cycles, %0d words written", TIMEOUT, words));
      check_words(name, 1'b1);
      check(name, "cover", 1'b0, $sformatf("no done, %0d addresses never written", missing_words()));
      check(name, "cycles", 1'b0, "no done");
      hold_reset();
      clear_quiet();
      fault_on = 1'b0;
      latency = 2;
      return;
    end

    begin
      int  cycles = int'(done_cycle - start_cycle);
      int  missing = missing_words();
      bit  done_ok = dones == 1 && last_word_cycle >= 0 && done_cycle == last_word_cycle;
      string note = "";
      check_words(name, 1'b1);
      check(name, "cover", missing == 0 && duplicates == 0 && out_of_range == 0,
            $sformatf("%0d missing, %0d written twice, %0d outside the store", missing,
                      duplicates, out_of_range));
      check(name, "done", done_ok,
            last_word_cycle < 0 ? $sformatf("%0d done cycles, no word before done at cycle %0d", dones, cycles)
            : $sformatf("%0d done cycles, last word at cycle %0d, done at cycle %0d", dones,
                        last_word_cycle - start_cycle, cycles));
      check(name, "busy", busy_gaps == 0, $sformatf("%0d cycles without busy before done", busy_gaps));
      check(name, "reads", bad_reads == 0, $sformatf("%0d reads outside the store", bad_reads));
      check_blocks(name);
      // A done that comes before the set is complete gives no cycle count.
      if (missing != 0) note = " with the set incomplete";
      check(name, "cycles", cycles <= cycle_limit && missing == 0,
            $sformatf("mode %0d, %0d cycles from start to done%s, limit %0d", run_mode[index], cycles,
                      note, cycle_limit));
      last_cycles = cycles;
      if (cycles > mode_cycles[run_mode[index]]) mode_cycles[run_mode[index]] = cycles;
      mode_sets[run_mode[index]]++;
    end
    if (index == 0) fault_on = fault == "idle_write" || fault == "busy_idle" || fault == "done_twice";
    latency = 2;
  endtask

  initial begin
    if (!$value$plusargs("runs=%s", runs_path)) runs_path = "build/qr-tb/vectors/runs.txt";
    if (!$value$plusargs("only=%s", only)) only = "";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    fault_code = fault_number(fault);
    if (fault_code < 0) begin
      $display("FAIL unknown fault %s", fault);
      file_error = 1'b1;
    end
    read_runs();
    if (run_count == 0) begin
      $display("FAIL no runs in %s", runs_path);
      file_error = 1'b1;
    end

    repeat (10) @(posedge clk);
    #1 rst = 1'b0;
    @(negedge clk);
    phase = IDLE;
    clear_quiet();

    for (int i = 0; i < run_count && !file_error; i++) run_set(i);

    repeat (TAIL) @(negedge clk);
    fault_on = 1'b0;
    check_quiet("tail");

    // CYCLE SUMMARY
    for (int m = 0; m < 4; m++)
      if (mode_sets[m] > 0)
        $display("mode %0d: longest set %0d cycles over %0d sets (limit %0d)", m, mode_cycles[m],
                 mode_sets[m], cycle_limit);

    if (file_error) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  end

endmodule
