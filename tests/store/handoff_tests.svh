  // EVENT LOGS
  int est_start_banks[$];
  int starts_in_reset = 0;

  always @(posedge core_clk) if (!core_rst && est_start) est_start_banks.push_back(int'(est_bank));
  always @(posedge qr_clk) if (qr_rst && qr_start) starts_in_reset++;

  task automatic wait_starts(input int count);
    int waited = 0;
    while (qr_starts < count && waited < 3 * SET_CYCLES) begin
      core_tick();
      waited++;
    end
  endtask

  function automatic void check_job(input string name, input int index, input int want);
    int got = index < job_pilot.size() ? job_pilot[index] : -2;
    check({name, ".job_pilot"}, got == want && !fault("job_pilot"),
          $sformatf("job %0d computed pilot %0d, expected %0d", index, got, want));
  endfunction

  // NOMINAL SETS, SWITCHING AND RATE
  task automatic test_sets();
    string n = "sets";
    pilot(SET_A);
    wait_published(n, 1);
    check_job(n, 0, SET_A);
    check("sets.engine_reads", u_qr.read_mismatches == 0 && !fault("engine_reads"),
          $sformatf("%0d channel words differ from the pilot's estimates", u_qr.read_mismatches));
    // scale pass inside the 12,000-cycle budget
    check("sets.ready_latency", ready_latency > 0 && 11035 + ready_latency <= 12000
          && !fault("ready_latency"),
          $sformatf("qr_set_ready %0d qr_clk cycles after done", ready_latency));
    $display("sets: qr_set_ready %0d qr_clk edges after the edge that takes done", ready_latency);
    expect_set("sets_before", DET, -1);
    pulse_det_boundary();
    expect_set(n, DET, 1);
    freeze_and_check(n, SET_A);
    core_tick(175);
    pulse_pre_boundary();
    expect_set(n, PRE, 1);
    check("sets.freeze_clear", !pre_next_set_valid, "pre_next_set_valid high after the boundary");
    load_both("sets_one_bank", SET_A, SET_A);

    // boundary during the next job
    play(SET_EDGE, 0, STREAM - 1, 11);
    wait_starts(2);
    core_tick(3000);
    pulse_det_boundary();
    expect_set("switch_incomplete", DET, 1);
    sample_loads("switch_incomplete", DET, SET_A);
    wait_published("switch", 2);
    sample_loads("switch_before_boundary", DET, SET_A);
    pulse_det_boundary();
    expect_set("switch", DET, 2);
    expect_set("switch", PRE, 1);
    load_both("switch_two_banks", SET_EDGE, SET_A);
    freeze_and_check("switch_edge", SET_EDGE);
    core_tick(175);
    pulse_pre_boundary();
    expect_set("switch_edge", PRE, 2);
    load_both("switch_edge", SET_EDGE, SET_EDGE);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLE 1
  task automatic test_ce1();
    string n = "ce1_freeze_older";
    int bad = 0;
    pilot(SET_A);
    wait_published(n, 1);
    freeze_and_check(n, SET_A);
    pilot(SET_B);
    wait_published(n, 2);
    for (int a = 0; a < 16; a++) if (pre_next_bound[32 * a +: 32] !== bounds[SET_A * 16 + a]) bad++;
    check({n, ".bounds_held"}, bad == 0 && !fault("bounds_held"),
          $sformatf("%0d bounds of the frozen set changed when set 2 was published", bad));
    pulse_pre_boundary();
    expect_set(n, PRE, 1);
    sample_loads(n, PRE, SET_A);
    freeze_and_check({n, "_next"}, SET_B);
    core_tick(175);
    pulse_pre_boundary();
    expect_set({n, "_next"}, PRE, 2);
    sample_loads({n, "_next"}, PRE, SET_B);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLE 2
  task automatic test_ce2();
    string n = "ce2_wrap";
    int first_job;
    pilot(SET_A);
    wait_published(n, 1);
    pulse_det_boundary();
    pulse_freeze();
    core_tick(191);
    pulse_pre_boundary();
    expect_set({n, "_before"}, DET, 1);
    expect_set({n, "_before"}, PRE, 1);
    relock();
    check({n, ".relock_valid"}, !det_set_valid && !pre_set_valid && !fault("relock_valid"),
          "r_set_valid still high in the cycle after the relock");
    // Release the banks held from before the relock, or the engine stalls after one set.
    pulse_det_boundary();
    pulse_pre_boundary();
    expect_set({n, "_released"}, DET, -1);
    first_job = job_pilot.size();
    play(SET_A + 1, 0, STREAM - 1, 1);
    for (int k = 0; k < 17; k++) begin
      wait_starts(2 + k);
      if (k < 16) play(SET_A + (k + 2) % 4, 0, STREAM - 1, 1);
      wait_published(n, 2 + k);
    end
    check({n, ".count"}, sets_published == 18 && newest_valid && newest_num == 4'd2 && !fault("count"),
          $sformatf("sets_published %0d, newest %0d (valid %0d)", sets_published, newest_num,
                    newest_valid));
    pulse_det_boundary();
    check({n, ".det_newest"}, det_set_valid && det_set_num == newest_num && !fault("det_newest"),
          $sformatf("detector applies %0d (valid %0d), newest %0d", det_set_num, det_set_valid,
                    newest_num));
    sample_loads(n, DET, job_pilot[job_pilot.size() - 1]);
    check_job(n, first_job + 16, SET_A + 17 % 4);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLE 3
  task automatic test_ce3();
    string n = "ce3_qr_reset_hold";
    core_tick();
    #2 qr_rst = 1'b1;
    starts_in_reset = 0;
    pilot(SET_A);
    pilot(SET_B);
    core_tick(1000);
    @(posedge qr_clk) #1 qr_rst = 1'b0;
    wait_published(n, 1);
    core_tick(2000);
    check({n, ".starts"}, starts_in_reset == 0 && qr_starts == 1 && !fault("starts"),
          $sformatf("%0d qr_start in reset, %0d after the release", starts_in_reset, qr_starts));
    check_job(n, 0, SET_B);
    pulse_det_boundary();
    expect_set(n, DET, 1);
    sample_loads(n, DET, SET_B);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLES 4 AND 7
  task automatic test_core_reset_mid_set(input string n, input int block, input int delay);
    int accepted_at_grant[2], dones_at_reset, total;
    pilot(SET_A);
    wait_starts(1);
    wait_write_block(block);
    #2 core_rst = 1'b1;
    dones_at_reset = engine_dones;
    qr_tick(4);
    accepted_at_grant = accepted;
    check({n, ".grant"}, !qr_w_grant && !fault("grant"),
          "qr_w_grant still high 4 qr_clk edges after the core_clk reset");
    core_tick(10);
    @(posedge core_clk) #1 core_rst = 1'b0;
    core_tick(delay);
    play(SET_B, 0, STREAM - 1, 1);
    wait_starts(2);
    check({n, ".orphan_writes"}, accepted == accepted_at_grant && !fault("orphan_writes"),
          $sformatf("%0d weight writes accepted between the reset and the next start",
                    accepted[0] + accepted[1] - accepted_at_grant[0] - accepted_at_grant[1]));
    check({n, ".start_after_done"}, engine_dones == dones_at_reset + 1
          && last_start_edge > last_done_edge && !fault("start_after_done"),
          $sformatf("next start at qr edge %0d, orphan done at %0d (%0d dones)", last_start_edge,
                    last_done_edge, engine_dones - dones_at_reset));
    wait_published(n, 1);
    check_job(n, 1, SET_B);
    check({n, ".engine_reads"}, u_qr.read_mismatches == 0,
          $sformatf("%0d channel words differ from the new pilot", u_qr.read_mismatches));
    pulse_det_boundary();
    expect_set(n, DET, 1);
    load_blocks(n, DET, 0, 99, SET_B, total);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLE 5
  task automatic test_ce5();
    string n = "ce5_relock_load";
    int found, cycles, exp_seen, bank_x, accepted_x, starts;
    bit exp_ok;
    pilot(SET_A);
    wait_published(n, 1);
    pulse_det_boundary();
    bank_x = int'(det_bank_next);
    fork
      load(DET, 50, found, cycles, exp_ok, exp_seen);
      begin
        core_tick(20);
        relock();
      end
    join
    check({n, ".load"}, found == SET_A && cycles > 0 && !fault("load"),
          $sformatf("load in flight at the relock gave pilot %0d after %0d cycles", found, cycles));
    expect_set({n, "_after"}, DET, -1);
    accepted_x = accepted[bank_x];
    pilot(SET_C);
    wait_published(n, 2);
    pilot(SET_D);
    starts = qr_starts;
    core_tick(3000);
    check({n, ".stall"}, qr_starts == starts && !fault("stall"),
          "a job started while the detector held one bank and the newest set the other");
    check({n, ".held_bank"}, accepted[bank_x] == accepted_x && !fault("held_bank"),
          $sformatf("%0d writes reached the detector's bank before its boundary",
                    accepted[bank_x] - accepted_x));
    pulse_det_boundary();
    expect_set(n, DET, 2);
    sample_loads(n, DET, SET_C);
    wait_published({n, "_after_boundary"}, 3);
    check_job(n, 2, SET_D);
    end_of_test(n);
  endtask

  // COUNTEREXAMPLE 6
  task automatic test_ce6();
    string n = "ce6_restart";
    int dropped_bank;
    pilot(SET_A);
    wait_starts(1);
    core_tick(2000);
    est_start_banks.delete();
    play(SET_B, 0, 3000, 1);
    play(SET_C, 0, STREAM - 1, 1);
    core_tick(30);
    check({n, ".est_bank"}, est_start_banks.size() == 2 && est_start_banks[0] == est_start_banks[1]
          && est_start_banks[0] != int'(qr_ch_bank) && !fault("est_bank"),
          $sformatf("%0d starts, banks %p, engine reads bank %0d", est_start_banks.size(),
                    est_start_banks, qr_ch_bank));
    wait_published(n, 1);
    check_job(n, 0, SET_A);
    check({n, ".engine_reads"}, u_qr.read_mismatches == 0 && !fault("engine_reads"),
          $sformatf("%0d channel words changed under the engine", u_qr.read_mismatches));
    wait_published(n, 2);
    check_job({n, "_next"}, 1, SET_C);
    pulse_det_boundary();
    expect_set(n, DET, 2);
    sample_loads(n, DET, SET_C);
    end_of_test(n);
  endtask

  // QR_CLK RESET AT BLOCK 40
  task automatic test_qr_reset_mid_set();
    string n = "qr_reset_block40";
    pilot(SET_A);
    wait_published(n, 1);
    pulse_det_boundary();
    freeze_and_check({n, "_k"}, SET_A);
    core_tick(175);
    pulse_pre_boundary();
    pilot(SET_B);
    wait_starts(2);
    wait_write_block(40);
    #2 qr_rst = 1'b1;
    fork
      begin
        sample_loads({n, "_in_reset"}, DET, SET_A);
        sample_loads({n, "_in_reset"}, PRE, SET_A);
      end
      begin
        qr_tick(300);
        @(posedge qr_clk) #1 qr_rst = 1'b0;
      end
    join
    expect_set({n, "_in_reset"}, DET, 1);
    expect_set({n, "_in_reset"}, PRE, 1);
    wait_published(n, 2);
    check({n, ".discarded"}, sets_discarded == 1 && qr_starts == 3 && newest_num == 4'd2
          && !fault("discarded"),
          $sformatf("sets_discarded %0d, %0d starts, newest %0d", sets_discarded, qr_starts,
                    newest_num));
    check_job(n, 1, SET_B);
    pulse_det_boundary();
    expect_set(n, DET, 2);
    freeze_and_check(n, SET_B);
    core_tick(175);
    pulse_pre_boundary();
    expect_set(n, PRE, 2);
    load_both(n, SET_B, SET_B);
    end_of_test(n);
  endtask

  // STALL
  task automatic test_stall();
    string n = "stall";
    int starts;
    longint boundary_edge;
    pilot(SET_A);
    wait_published(n, 1);
    pulse_det_boundary();
    pulse_freeze();
    core_tick(191);
    pulse_pre_boundary();
    pilot(SET_B);
    wait_published(n, 2);
    pilot(SET_C);
    starts = qr_starts;
    core_tick(3000);
    pulse_det_boundary();
    expect_set(n, DET, 2);
    core_tick(3000);
    check({n, ".wait"}, qr_starts == starts && !fault("wait"),
          "a job started before the precoder left the older set");
    freeze_and_check(n, SET_B);
    core_tick(175);
    boundary_edge = qr_edge;
    pulse_pre_boundary();
    core_tick(200);
    check({n, ".go"}, qr_starts == starts + 1 && last_start_edge > boundary_edge && !fault("go"),
          $sformatf("%0d starts after the precoder boundary", qr_starts - starts));
    wait_published(n, 3);
    check_job(n, 2, SET_C);
    pulse_det_boundary();
    expect_set({n, "_next"}, DET, 3);
    sample_loads(n, DET, SET_C);
    end_of_test(n);
  endtask

  // FREEZE RULES
  task automatic test_freeze();
    string n = "freeze";
    pilot(SET_A);
    wait_published(n, 1);
    freeze_and_check(n, SET_A);
    core_tick(175);
    pulse_pre_boundary();
    expect_set(n, PRE, 1);
    freeze_and_check({n, "_nothing_new"}, -1);
    core_tick(175);
    pulse_pre_boundary();
    expect_set({n, "_nothing_new"}, PRE, 1);
    sample_loads({n, "_nothing_new"}, PRE, SET_A);
    pilot(SET_B);
    wait_published(n, 2);
    freeze_and_check({n, "_relock"}, SET_B);
    relock();
    core_tick();
    check({n, "_relock.cleared"}, !pre_next_set_valid && !pre_set_valid && !fault("cleared"),
          $sformatf("pre_next_set_valid %0d, pre_set_valid %0d after the relock",
                    pre_next_set_valid, pre_set_valid));
    core_tick(150);
    pulse_pre_boundary();
    expect_set({n, "_relock"}, PRE, -1);
    pilot(SET_C);
    wait_published(n, 3);
    freeze_and_check({n, "_after_relock"}, SET_C);
    core_tick(175);
    pulse_pre_boundary();
    expect_set({n, "_after_relock"}, PRE, 3);
    sample_loads({n, "_after_relock"}, PRE, SET_C);
    end_of_test(n);
  endtask

  // RELOCK WITH PILOTS IN FLIGHT
  task automatic test_relock_pilots();
    string n = "relock_pilots";
    pilot(SET_A);
    wait_starts(1);
    pilot(SET_B);
    play(SET_C, 0, 2000, 1);
    relock();
    play(SET_C, 2001, STREAM - 1, 1);
    while (engine_dones < 1) core_tick();
    core_tick(2000);
    check({n, ".nothing"}, sets_published == 0 && sets_discarded == 1 && qr_starts == 1
          && !fault("nothing"),
          $sformatf("sets_published %0d, sets_discarded %0d, %0d starts", sets_published,
                    sets_discarded, qr_starts));
    pilot(SET_D);
    wait_published(n, 1);
    check_job(n, 1, SET_D);
    pulse_det_boundary();
    expect_set(n, DET, 1);
    sample_loads(n, DET, SET_D);
    end_of_test(n);
  endtask

  // CORE_CLK RESET DURING LOADS
  task automatic test_core_reset_load();
    string n = "core_reset_load";
    int f0, c0, e0, f1, c1, e1, valid_seen = 0;
    bit k0, k1;
    pilot(SET_A);
    wait_published(n, 1);
    pulse_det_boundary();
    pulse_freeze();
    core_tick(191);
    pulse_pre_boundary();
    fork
      load(DET, 10, f0, c0, k0, e0);
      load(PRE, 10, f1, c1, k1, e1);
      begin
        core_tick(20);
        #2 core_rst = 1'b1;
      end
    join
    core_tick(10);
    @(posedge core_clk) #1 core_rst = 1'b0;
    det_req <= 1'b1;
    det_block <= 7'd0;
    core_tick();
    det_req <= 1'b0;
    for (int k = 0; k < 80; k++) begin
      if (det_ld_valid != 0 || det_ld_done) valid_seen++;
      core_tick();
    end
    check({n, ".first_request"}, valid_seen == 0 && det_req_errors == 1 && !fault("first_request"),
          $sformatf("%0d load cycles, det_req_errors %0d after a request with no set",
                    valid_seen, det_req_errors));
    expect_set(n, DET, -1);
    expect_set(n, PRE, -1);
    pilot(SET_B);
    wait_published(n, 1);
    pulse_det_boundary();
    expect_set({n, "_next"}, DET, 1);
    sample_loads(n, DET, SET_B);
    end_of_test(n);
  endtask

  // TEST LIST
  task automatic run_tests();
    if (selected("sets")) begin board_reset(); test_sets(); end
    if (selected("ce1")) begin board_reset(); test_ce1(); end
    if (selected("ce2")) begin board_reset(); test_ce2(); end
    if (selected("ce3")) begin board_reset(); test_ce3(); end
    if (selected("ce4")) begin board_reset(); test_core_reset_mid_set("ce4_core_reset", 40, 0); end
    if (selected("ce5")) begin board_reset(); test_ce5(); end
    if (selected("ce6")) begin board_reset(); test_ce6(); end
    if (selected("ce7")) begin board_reset(); test_core_reset_mid_set("ce7_orphan_done", 40, 1000); end
    if (selected("ce7_late")) begin board_reset(); test_core_reset_mid_set("ce7_late", 80, 0); end
    if (selected("qr_reset")) begin board_reset(); test_qr_reset_mid_set(); end
    if (selected("stall")) begin board_reset(); test_stall(); end
    if (selected("freeze")) begin board_reset(); test_freeze(); end
    if (selected("relock")) begin board_reset(); test_relock_pilots(); end
    if (selected("core_reset_load")) begin board_reset(); test_core_reset_load(); end
  endtask
