`timescale 1ns / 1ps

module tb_downlink;

  `include "mac_check.svh"

  // CLOCK
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.425 clk = ~clk;                     // core_clk, 92.16 MHz

  // PRECODER
  logic          qam_valid = 1'b0;
  logic [47:0]   qam_data = '0;
  logic [13:0]   qam_vec = '0;
  logic [4:0]    qam_slot = '0;
  logic          pre_slot_start = 1'b0;
  logic [4:0]    pre_slot = '0;
  logic [1:0]    pre_type = '0;
  logic          pre_set_valid, pre_req, pre_ld_done;
  logic [6:0]    pre_block, pre_ld_addr0, pre_ld_addr1;
  logic [1:0]    pre_ld_valid;
  logic [33:0]   pre_ld_data0, pre_ld_data1, store_data0, store_data1;
  logic [3:0]    pre_ld_exp;
  logic          sum_valid, sum_zero, pre_dropped, pre_overflow;
  logic [3:0]    sum_antenna;
  logic [119:0]  sum_data;
  logic [11:0]   sum_group;
  logic [2:0]    sum_present, sum_exp;
  logic [4:0]    sum_slot;
  logic [6:0]    sum_block;
  logic [1:0]    pending = 2'd3;
  int            req_errors, loads, longest;

  mac_precoder precoder (
    .clk(clk), .rst(rst),
    .qam_valid(qam_valid), .qam_data(qam_data), .qam_vec(qam_vec), .qam_slot(qam_slot),
    .pre_slot_start(pre_slot_start), .pre_slot(pre_slot), .pre_type(pre_type),
    .pre_set_valid(pre_set_valid), .pre_req(pre_req), .pre_block(pre_block),
    .pre_ld_valid(pre_ld_valid), .pre_ld_addr0(pre_ld_addr0), .pre_ld_addr1(pre_ld_addr1),
    .pre_ld_data0(pre_ld_data0), .pre_ld_data1(pre_ld_data1), .pre_ld_exp(pre_ld_exp),
    .pre_ld_done(pre_ld_done),
    .sum_valid(sum_valid), .sum_antenna(sum_antenna), .sum_data(sum_data),
    .sum_group(sum_group), .sum_present(sum_present), .sum_slot(sum_slot),
    .sum_block(sum_block), .sum_exp(sum_exp), .sum_zero(sum_zero),
    .pre_dropped(pre_dropped), .pre_overflow(pre_overflow)
  );

  // A planted conjugation turns W^T into W^H.
  always_comb begin
    pre_ld_data0 = store_data0;
    pre_ld_data1 = store_data1;
    if (fault("conjugate")) begin
      pre_ld_data0[16:0] = -store_data0[16:0];
      pre_ld_data1[16:0] = -store_data1[16:0];
    end
  end

  mac_store_model #(.ODD(1'b1)) store (
    .clk(clk), .rst(rst), .slot_start(pre_slot_start), .pending(pending),
    .set_valid(pre_set_valid), .req(pre_req), .block(pre_block),
    .ld_valid(pre_ld_valid), .ld_addr0(pre_ld_addr0), .ld_addr1(pre_ld_addr1),
    .ld_data0(store_data0), .ld_data1(store_data1), .ld_exp(pre_ld_exp),
    .ld_done(pre_ld_done), .req_errors(req_errors), .loads(loads), .longest(longest)
  );

  // SCALE
  logic          scale_start = 1'b0, bound_valid = 1'b0, scale_done;
  logic [511:0]  weight_bound = '0;
  logic [191:0]  coef_bound = '0;
  logic          bound_write = 1'b0;
  logic [3:0]    bound_antenna = '0;
  logic [31:0]   bound_data = '0;
  logic [3:0]    coef_antenna;
  logic [11:0]   coef_read;
  logic [16:0]   scale_mantissa;
  logic [5:0]    scale_exponent;

  mac_scale scale (
    .clk(clk), .rst(rst), .start(scale_start), .bound_valid(bound_valid),
    .bound_write(bound_write), .bound_antenna(bound_antenna), .bound_data(bound_data),
    .coef_antenna(coef_antenna), .coef_read(coef_read), .done(scale_done),
    .mantissa(scale_mantissa), .exponent(scale_exponent)
  );

  // The calibration's read port answers from coef_bound a cycle after the address, and the
  // store streams weight_bound one antenna a cycle after a freeze.
  always @(posedge clk) coef_read <= coef_bound[12*coef_antenna +: 12];

  task automatic stream_bounds();
    for (int a = 0; a < 16; a++) begin
      @(posedge clk);
      bound_write   <= 1'b1;
      bound_antenna <= 4'(a);
      bound_data    <= weight_bound[32*a +: 32];
    end
    @(posedge clk);
    bound_write <= 1'b0;
  endtask

  // CORRECTION AND TABLE
  logic          freeze_cal = 1'b0, freeze_valid = 1'b0, freeze_buffer = 1'b0;
  logic          host_mute = 1'b0, cal_valid = 1'b1;
  logic [11:0]   tab_addr;
  logic [23:0]   tab_data;
  logic [23:0]   table_words [4096];
  logic          tx_valid, tx_muted, tx_clipped;
  logic [71:0]   tx_data;
  logic [17:0]   tx_index;
  logic [4:0]    tx_slot;
  logic [1:0]    tx_type;

  logic          dut_cal_valid;
  assign dut_cal_valid = cal_valid | fault("cal_valid_stuck");

  always @(posedge clk) tab_data <= table_words[tab_addr];

  mac_correction correction (
    .clk(clk), .rst(rst),
    .sum_valid(sum_valid), .sum_antenna(sum_antenna), .sum_data(sum_data),
    .sum_group(sum_group), .sum_present(sum_present), .sum_slot(sum_slot),
    .sum_block(sum_block), .sum_exp(sum_exp), .sum_zero(sum_zero),
    .pre_slot_start(pre_slot_start), .pre_slot(pre_slot), .pre_type(pre_type),
    .freeze_cal(freeze_cal), .freeze_valid(freeze_valid | fault("table_valid")),
    .freeze_buffer(freeze_buffer),
    .scale_mantissa(scale_mantissa), .scale_exponent(scale_exponent - 6'(fault("clip"))),
    .host_mute(host_mute), .cal_valid(dut_cal_valid),
    .tab_addr(tab_addr), .tab_data(tab_data),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_index(tx_index), .tx_slot(tx_slot),
    .tx_type(tx_type), .tx_muted(tx_muted), .tx_clipped(tx_clipped)
  );

  // EXPECTED SUMS AND WORDS
  logic [119:0] sum_expected [logic [31:0]];
  logic [71:0]  tx_expected [logic [31:0]];
  logic [3:0]   tx_flags [logic [31:0]];
  int           tx_seen [logic [31:0]];
  logic [511:0] bound_s [4];
  logic [191:0] bound_b [4];

  initial begin
    int fd, n;
    string line;
    logic [31:0] slot, place, antenna, flag;
    logic [127:0] data;
    logic [511:0] ws;
    logic [191:0] cs;
    string path;
    if (!$value$plusargs("case=%s", path)) path = ".";
    $readmemh({path, "/table.hex"}, table_words);
    fd = open_case("expect_sum.txt");
    while (!$feof(fd)) begin
      n = $fgets(line, fd);
      if (n <= 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h", slot, place, antenna, data) != 4) continue;
      sum_expected[{slot[4:0], place[11:0], antenna[3:0]}] = data[119:0];
    end
    $fclose(fd);
    fd = open_case("expect_tx.txt");
    while (!$feof(fd)) begin
      n = $fgets(line, fd);
      if (n <= 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h", slot, place, data, flag) != 4) continue;
      tx_expected[{slot[4:0], place[17:0]}] = data[71:0];
      tx_flags[{slot[4:0], place[17:0]}] = flag[3:0];
    end
    $fclose(fd);
    fd = open_case("bounds.txt");
    n = 0;
    while (!$feof(fd) && n < 4) begin
      void'($fgets(line, fd));
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h", ws, cs) != 2) continue;
      bound_s[n] = ws;
      bound_b[n] = cs;
      n++;
    end
    $fclose(fd);
    $display("%0d expected sums, %0d expected words", sum_expected.num(), tx_expected.num());
  end

  // PACE MONITOR
  // The first sum of group g of a slot leaves between 16 (g + g div 35) and 160 cycles more
  // after the slot's pre_slot_start, the TX link's rate of 35 groups in 36 periods of 16.
  localparam int PACE_SLACK = 160;
  int cycle = 0, slot_start_cycle = -1;
  logic [4:0] pace_slot;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) slot_start_cycle = -1;
    else if (pre_slot_start) begin
      slot_start_cycle = cycle + (fault("pace") ? 40 : 0);
      pace_slot = pre_slot;
    end
    if (!rst && sum_valid && sum_antenna == 4'd0 && slot_start_cycle >= 0 && sum_slot == pace_slot) begin
      int earliest;
      earliest = slot_start_cycle + 16 * (int'(sum_group) + int'(sum_group) / 35);
      check("pre.pace", cycle >= earliest && cycle <= earliest + PACE_SLACK,
            $sformatf("slot %0d group %0d: first sum %0d cycles after pre_slot_start, paced at %0d",
                      sum_slot, sum_group, cycle - slot_start_cycle, earliest - slot_start_cycle));
    end
  end

  // SUM MONITOR
  int zero_sums = 0;
  int sum_words = 0;

  always @(posedge clk) begin
    if (!rst && sum_valid) begin
      logic [31:0] key;
      logic [119:0] data;
      logic [2:0] present;
      data = sum_data;
      present = sum_present;
      sum_words++;
      if (fault("zero_sums") && sum_zero) data[5] = 1'b1;
      if (fault("present") && sum_words == 500) present[1] = 1'b0;
      key = {sum_slot, sum_group, sum_antenna};
      if (fault("sum_place") && sum_words == 700) key[15:4] = 12'd4000;
      if (sum_zero) begin
        zero_sums++;
        check("pre.zero_sums", data == '0, $sformatf("slot %0d group %0d: sums not zero",
                                                        sum_slot, sum_group));
      end else if (!sum_expected.exists(key)) begin
        check("pre.sum_place", 1'b0, $sformatf("slot %0d group %0d antenna %0d not expected",
                                               sum_slot, sum_group, sum_antenna));
      end else begin
        logic [119:0] want;
        want = sum_expected[key];
        check("pre.sum_place", 1'b1, "");
        for (int j = 0; j < 3; j++)
          if (present[j])
            check("pre.sum", data[40*j +: 40] == want[40*j +: 40],
                  $sformatf("slot %0d group %0d antenna %0d subcarrier %0d: %h, expected %h",
                            sum_slot, sum_group, sum_antenna, j, data[40*j +: 40],
                            want[40*j +: 40]));
        check("pre.present", present == 3'b111,
              $sformatf("slot %0d group %0d present %b", sum_slot, sum_group, present));
      end
    end
  end

  // TX MONITOR
  int   cal_valid_low = 0;
  int   clipped = 0, dropped = 0, overflows = 0, tx_words = 0, resets = 0;
  int   reset_words = 0, reset_zero = 0;
  logic [4:0]  last_slot = 5'h1f;
  logic [17:0] last_index = '0;

  always @(posedge clk) begin
    cal_valid_low <= cal_valid ? 0 : cal_valid_low + 1;
    if (!rst) begin
      if (tx_clipped) clipped++;
      if (pre_dropped && resets == 0) dropped++;
      if (pre_overflow) overflows++;
    end
    if (rst) last_slot = 5'h1f;
    if (!rst && tx_valid && !(fault("drop_tx") && tx_words == 1000)) begin
      logic [31:0] key;
      logic [71:0] got;
      logic [17:0] index;
      logic [4:0]  slot;
      logic [1:0]  word_type;
      index = tx_index;
      slot = tx_slot;
      word_type = tx_type;
      tx_words++;
      if (fault("tx_order") && tx_words == 2000) index = index - 18'd3;
      if (fault("tx_place") && tx_words == 3000) slot = 5'd31;
      if (fault("tx_type") && tx_words == 4000) word_type = 2'd1;
      if (fault("tx_once") && tx_words == 5000) index = last_index;
      key = {slot, index};
      got = tx_data;
      if (fault("pilot_data") && slot == 5'd9) got[30] = ~got[30];
      if (fault("round") && got[11:0] != 12'h7ff) got[11:0] = got[11:0] + 12'd1;
      if (slot == last_slot)
        check("tx.order", index > last_index,
              $sformatf("slot %0d index %0d after %0d", slot, index, last_index));
      last_slot = slot;
      last_index = index;
      if (!tx_expected.exists(key)) begin
        check("tx.place", 1'b0, $sformatf("slot %0d index %0d not expected", slot, index));
      end else begin
        logic [71:0] want;
        want = tx_expected[key];
        check("tx.place", 1'b1, "");
        tx_seen[key] = tx_seen.exists(key) ? tx_seen[key] + 1 : 1;
        check("tx.once", tx_seen[key] == 1,
              $sformatf("slot %0d index %0d sent %0d times", slot, index, tx_seen[key]));
        case (tx_flags[key])
          4'd0: begin
            check("tx.data", got == want, $sformatf("slot %0d index %0d: %h, expected %h",
                                                    slot, index, got, want));
            check("tx.type", word_type == 2'd2, $sformatf("tx_type %0d", word_type));
          end
          4'd1: check("tx.host_mute", got == '0, $sformatf("slot %0d index %0d: %h under host_mute",
                                                          slot, index, got));
          4'd3: check("tx.table_mute", got == '0, $sformatf("slot %0d index %0d: %h without a valid table",
                                                           slot, index, got));
          4'd5: begin
            reset_words++;
            if (got == '0) reset_zero++;
            if (fault("reset_data")) got = got ^ 72'h1;
            check("tx.reset_data", got == want || got == '0,
                      $sformatf("slot %0d index %0d after a reset: %h, expected %h or zero",
                                slot, index, got, want));
          end
          4'd2: check("cal.pilot", got == want, $sformatf("slot %0d index %0d: %h, expected %h",
                                                         slot, index, got, want));
          default:
            if (cal_valid_low == 0)
              check("tx.data", got == want, $sformatf("slot %0d index %0d: %h, expected %h",
                                                      slot, index, got, want));
            else if (cal_valid_low >= 48)
              check("tx.cal_valid_mute", got == '0,
                    $sformatf("slot %0d index %0d: %h, %0d cycles after cal_valid fell",
                              slot, index, got, cal_valid_low));
        endcase
      end
    end
  end

  // SCALE MONITOR
  logic [16:0] want_mantissa;
  logic [5:0]  want_exponent;
  int          scale_runs = 0;

  always @(posedge clk) begin
    if (!rst && scale_done) begin
      scale_runs++;
      check("scale.pair", scale_mantissa == want_mantissa && scale_exponent == want_exponent,
            $sformatf("slot %0d: c = %0d 2^-%0d, expected %0d 2^-%0d", pre_slot, scale_mantissa,
                      scale_exponent, want_mantissa, want_exponent));
    end
  end

  // STIMULUS
  int   script_fd;
  int   freezes = 0;
  bit   want_muted;

  initial begin
    script_fd = open_case("script.txt");
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    while (!stop_early() && next_op(script_fd)) begin
      case (script_op)
        "Q": if (!(fault("no_foreign") && arg_b[4:0] != pre_slot)) begin
          qam_valid <= 1'b1;
          qam_vec <= arg_a[13:0];
          qam_slot <= arg_b[4:0];
          qam_data <= arg_d[47:0];
          @(posedge clk);
          qam_valid <= 1'b0;
        end
        "I": repeat (arg_a) @(posedge clk);
        "S": pending <= arg_a[1:0];
        "r": begin
          resets++;
          fork
            begin
              rst <= 1'b1;
              repeat (arg_a) @(posedge clk);
              rst <= 1'b0;
            end
          join_none
        end
        "R": begin
          // the next operation comes in the first cycle after the reset
          resets++;
          rst <= 1'b1;
          repeat (arg_a) @(posedge clk);
          rst <= 1'b0;
        end
        "M": begin
          host_mute <= arg_a[0] & !fault("host_mute");
          cal_valid <= arg_b[0];
        end
        "F": begin
          freezes++;
          pre_slot <= arg_a[4:0];
          pre_type <= arg_b[1:0];
          freeze_cal <= arg_c[0];
          freeze_valid <= arg_c[1];
          freeze_buffer <= arg_c[2];
          bound_valid <= arg_c[3];
          want_mantissa <= arg_c[24:8];
          want_exponent <= arg_c[30:25];
          weight_bound <= bound_s[arg_d[1:0]];
          coef_bound <= bound_b[arg_d[1:0]];
          if (fault("pair")) weight_bound <= bound_s[2];
          fork
            stream_bounds();
            begin
              repeat (20) @(posedge clk);
              scale_start <= !(fault("no_start") && freezes == 3);
              @(posedge clk);
              scale_start <= 1'b0;
            end
          join_none
          @(posedge clk);
        end
        "P": begin
          if (fault("flood") && pre_slot == 5'd7)
            for (int k = 0; k < 600; k++) begin
              qam_valid <= 1'b1;
              qam_vec <= 14'(k);
              qam_slot <= pre_slot;
              @(posedge clk);
            end
          qam_valid <= 1'b0;
          want_muted = arg_c[0];
          pre_slot_start <= 1'b1;
          @(posedge clk);
          pre_slot_start <= 1'b0;
          fork
            begin
              repeat (2000) @(posedge clk);
              check("tx.muted", tx_muted == want_muted,
                    $sformatf("slot %0d: tx_muted %0b", pre_slot, tx_muted));
            end
          join_none
        end
        "E": ;
        default: check("script", 1'b0, script_op);
      endcase
    end
    repeat (3000) @(posedge clk);

    // END OF RUN
    begin
      int missing = 0;
      logic [31:0] first = '0;
      foreach (tx_expected[key])
        if (!tx_seen.exists(key) && tx_flags[key] != 4'd5) begin
          if (missing == 0) first = key;
          missing++;
        end
      check("tx.complete", missing == 0,
            $sformatf("%0d expected words not sent, first slot %0d index %0d", missing,
                      first[22:18], first[17:0]));
    end
    check("tx.no_clip", clipped == 0, $sformatf("%0d tx_clipped pulses", clipped));
    check("pre.dropped", dropped == 1, $sformatf("%0d pre_dropped pulses for one foreign vector",
                                                 dropped));
    check("pre.no_overflow", overflows == 0, $sformatf("%0d pre_overflow pulses", overflows));
    check("scale.runs", scale_runs == freezes, $sformatf("%0d scale results for %0d freezes",
                                                         scale_runs, freezes));
    check("store.requests", req_errors == 0,
          $sformatf("%0d requests while a load was in flight or no set was active", req_errors));
    $display("%0d loads, longest %0d cycles, %0d zero sum words, %0d words after the reset (%0d zero)",
             loads, longest, zero_sums, reset_words, reset_zero);
    finish_checks();
  end

  initial begin
    #50ms;
    check("timeout", 1'b0, "bench did not finish");
    finish_checks();
  end

endmodule
