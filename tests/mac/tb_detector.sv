`timescale 1ns / 1ps

module tb_detector;

  `include "mac_check.svh"

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.425 clk = ~clk;                     // core_clk, 92.16 MHz

  logic         smp_valid = 1'b0;
  logic [71:0]  smp_data = '0;
  logic [17:0]  smp_index = '0;
  logic [4:0]   smp_slot = '0;
  logic [1:0]   smp_type = '0;
  logic         det_slot_start, det_set_valid, det_req, det_ld_done, det_overrun;
  logic [6:0]   det_block, det_ld_addr0, det_ld_addr1;
  logic [1:0]   det_ld_valid;
  logic [33:0]  det_ld_data0, det_ld_data1;
  logic         soft_valid;
  logic [95:0]  soft_data;
  logic [13:0]  soft_vec;
  logic [4:0]   soft_slot;
  logic [1:0]   pending = 2'd3;
  logic [3:0]   unused_exp;
  int           req_errors, loads, longest;

  mac_detector dut (
    .clk(clk), .rst(rst),
    .smp_valid(smp_valid), .smp_data(smp_data), .smp_index(smp_index), .smp_slot(smp_slot),
    .smp_type(smp_type),
    .det_slot_start(det_slot_start), .det_set_valid(det_set_valid), .det_req(det_req),
    .det_block(det_block), .det_ld_valid(det_ld_valid), .det_ld_addr0(det_ld_addr0),
    .det_ld_addr1(det_ld_addr1), .det_ld_data0(det_ld_data0), .det_ld_data1(det_ld_data1),
    .det_ld_done(det_ld_done),
    .soft_valid(soft_valid), .soft_data(soft_data), .soft_vec(soft_vec), .soft_slot(soft_slot),
    .det_overrun(det_overrun)
  );

  logic [33:0] store_data0, store_data1;
  assign det_ld_data0 = fault("weight") ? store_data0 ^ 34'h1_0000_0000 : store_data0;
  assign det_ld_data1 = store_data1;

  // A planted second register on the done, one cycle more than the detector's budget.
  logic store_done, store_done_late = 1'b0;
  always @(posedge clk) store_done_late <= store_done;
  assign det_ld_done = fault("done_late") ? store_done_late : store_done;

  mac_store_model #(.ODD(1'b0)) store (
    .clk(clk), .rst(rst), .slot_start(det_slot_start), .pending(pending),
    .set_valid(det_set_valid), .req(det_req), .block(det_block),
    .ld_valid(det_ld_valid), .ld_addr0(det_ld_addr0), .ld_addr1(det_ld_addr1),
    .ld_data0(store_data0), .ld_data1(store_data1), .ld_exp(unused_exp),
    .ld_done(store_done), .req_errors(req_errors), .loads(loads), .longest(longest)
  );

  // EXPECTED SOFT SYMBOLS
  typedef struct {
    logic [4:0]  slot;
    logic [13:0] vec;
    logic [95:0] data;
    bit          optional;
    bit          absent;                      // a group with a missing word, never sent
  } soft_t;

  soft_t expected [$];
  int    next_expected = 0;
  bit    expect_overrun = 1'b0;

  initial begin
    int fd, n;
    string line;
    soft_t e;
    logic [31:0] slot, vec, flag;
    logic [95:0] data;
    expect_overrun = $test$plusargs("expect_overrun");
    fd = open_case("expect.txt");
    while (!$feof(fd)) begin
      n = $fgets(line, fd);
      if (n <= 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h", slot, vec, data, flag) != 4) continue;
      e.slot = slot[4:0];
      e.vec = vec[13:0];
      e.data = data;
      e.optional = flag[0];
      e.absent = flag[1];
      expected.push_back(e);
    end
    $fclose(fd);
    $display("%0d expected vectors", expected.size());
  end

  // MONITOR
  // Outputs are sampled at the edge, so a value is seen in the cycle it was driven for.
  int  slot_starts = 0;
  int  cycle = 0;
  int  first_word_cycle = 0;
  bit  ignored_start = 1'b0;
  int  overruns = 0;
  int  emitted = 0;
  int  raw_outputs = 0;
  int  optional_seen = 0;
  int  optional_zero = 0;
  bit  sent [int];

  function automatic bit same_place(input soft_t e, input logic [4:0] slot, input logic [13:0] vec);
    return e.slot == slot && e.vec == vec;
  endfunction

  // the low 13 bits, for a soft_vec that is narrower than the interface's
  function automatic bit same_low(input soft_t e, input logic [4:0] slot, input logic [13:0] vec);
    return e.slot == slot && e.vec[12:0] == vec[12:0] && e.vec != vec;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (det_slot_start && !expect_overrun)
        check("det.slot_start_time", cycle - first_word_cycle + (fault("late_start") ? 100 : 0) <= 70,
              $sformatf("det_slot_start %0d cycles after the slot's first word",
                        cycle - first_word_cycle));
      if (det_slot_start && !(fault("slot_start") && !ignored_start)) slot_starts++;
      else if (det_slot_start) ignored_start = 1'b1;
      if (det_overrun) overruns++;
      if (soft_valid) raw_outputs++;
      if (soft_valid && !(fault("drop") && raw_outputs == 100)
          && !(fault("drop_last") && raw_outputs == expected.size())) begin
        int k;
        logic [95:0] got;
        logic [4:0]  got_slot;
        logic [13:0] got_vec;
        got = soft_data;
        got_slot = soft_slot;
        got_vec = soft_vec;
        if (fault("round") && got[7:0] != 8'h7f) got[7:0] = got[7:0] + 8'd1;
        if (fault("extra") && emitted == 200) got_slot = 5'd30;
        if (fault("vec_width") && got_vec < 8192) got_vec[13] = 1'b1;
        emitted++;
        // optional and absent entries may be skipped, required ones may not
        k = next_expected;
        while (k < expected.size() && !same_place(expected[k], got_slot, got_vec)
               && !same_low(expected[k], got_slot, got_vec)
               && (expected[k].optional || expected[k].absent)) k++;
        if (!(k < expected.size() && (same_place(expected[k], got_slot, got_vec)
                                      || same_low(expected[k], got_slot, got_vec)))) begin
          int found = -1;
          for (int j = next_expected; j < expected.size() && j < next_expected + 20000; j++)
            if (same_place(expected[j], got_slot, got_vec) || same_low(expected[j], got_slot, got_vec)) begin
              found = j;
              break;
            end
          if (found < 0) begin
            check("det.unexpected", 1'b0, $sformatf("slot %0d vector %0d not expected here",
                                                    got_slot, got_vec));
            k = -1;
          end else begin
            int skipped = 0, first = -1;
            for (int j = next_expected; j < found; j++)
              if (!expected[j].optional && !expected[j].absent) begin
                skipped++;
                if (first < 0) first = j;
              end
            check("det.missing", skipped == 0,
                  $sformatf("%0d vectors not emitted, from slot %0d vector %0d", skipped,
                            expected[first].slot, expected[first].vec));
            k = found;
          end
        end
        if (k >= 0) begin
          sent[k] = 1'b1;
          check("det.vec_width", expected[k].vec == got_vec,
                $sformatf("got_vec %0d for vector %0d", got_vec, expected[k].vec));
          if (expected[k].absent) begin
            check("det.gap", 1'b0, $sformatf("slot %0d vector %0d sent, but its group misses a word",
                                             got_slot, expected[k].vec));
          end else if (expected[k].optional) begin
            optional_seen++;
            if (got == '0) optional_zero++;
            if (fault("reset_data")) got = got ^ 96'h1;
            check("det.reset_data", got == expected[k].data || got == '0,
                  $sformatf("slot %0d vector %0d after a reset: %h, expected %h or zero",
                            got_slot, expected[k].vec, got, expected[k].data));
          end else begin
            check(expect_overrun ? "det.data_after_overrun" : "det.data", got == expected[k].data,
                  $sformatf("slot %0d vector %0d: %h, expected %h", got_slot, expected[k].vec,
                            got, expected[k].data));
          end
          next_expected = k + 1;
        end
      end
    end
  end

  // STIMULUS
  int script_fd;
  int slots_sent = 0;
  logic [4:0] last_slot = 5'h1f;

  initial begin
    script_fd = open_case("script.txt");
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    while (!stop_early() && next_op(script_fd)) begin
      case (script_op)
        "W": begin
          if (arg_b[4:0] != last_slot || arg_a == 0) begin
            slots_sent++;
            first_word_cycle = cycle + 1;
          end
          last_slot = arg_b[4:0];
          smp_valid <= 1'b1;
          smp_index <= arg_a[17:0];
          smp_slot <= arg_b[4:0];
          smp_type <= arg_c[1:0];
          smp_data <= arg_d[71:0];
          @(posedge clk);
        end
        "w": begin
          // a word lost on the link keeps its cycle, so the stream keeps its rate
          smp_valid <= fault("gap_fill");
          smp_index <= arg_a[17:0];
          smp_slot <= arg_b[4:0];
          smp_type <= arg_c[1:0];
          smp_data <= arg_d[71:0];
          @(posedge clk);
        end
        "I": begin
          smp_valid <= 1'b0;
          repeat (arg_a) @(posedge clk);
        end
        "S": pending <= arg_a[1:0];
        "r": fork
          begin
            rst <= 1'b1;
            repeat (arg_a) @(posedge clk);
            rst <= 1'b0;
          end
        join_none
        "R": begin
          // the next word is presented in the first cycle after the reset
          smp_valid <= 1'b0;
          rst <= 1'b1;
          repeat (arg_a) @(posedge clk);
          rst <= 1'b0;
        end
        "E": ;
        default: begin
          $display("FAIL unknown script operation %s", script_op);
          check("script", 1'b0, script_op);
        end
      endcase
    end
    smp_valid <= 1'b0;
    repeat (3000) @(posedge clk);

    // END OF RUN
    if (expect_overrun) begin
      check("det.overrun_seen", overruns > 0, "no det_overrun with the slow store");
    end else begin
      int missing = 0;
      for (int k = next_expected; k < expected.size(); k++)
        if (!expected[k].optional && !expected[k].absent) missing++;
      check("det.complete", missing == 0, $sformatf("%0d vectors not emitted at the end", missing));
      foreach (expected[k]) if (expected[k].absent && !sent.exists(k)) check("det.gap", 1'b1, "");
      check("det.no_overrun", overruns == 0, $sformatf("%0d det_overrun pulses", overruns));
    end
    check("det.slot_start", slot_starts == slots_sent,
          $sformatf("%0d det_slot_start pulses for %0d slots", slot_starts, slots_sent));
    check("store.requests", req_errors == 0,
          $sformatf("%0d requests while a load was in flight or no set was active", req_errors));
    $display("%0d vectors emitted, %0d after a reset (%0d zero), %0d loads, longest %0d cycles",
             emitted, optional_seen, optional_zero, loads, longest);
    finish_checks();
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    check("timeout", 1'b0, "bench did not finish");
    finish_checks();
  end

endmodule
