`timescale 1ns / 1ps

module tb_calibration;

  `include "mac_check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.425 clk = ~clk;                     // core_clk, 92.16 MHz

  // DUT
  logic          smp_valid = 1'b0;
  logic [71:0]   smp_data = '0;
  logic [17:0]   smp_index = '0;
  logic [4:0]    smp_slot = '0;
  logic          pre_freeze = 1'b0, pre_slot_start = 1'b0;
  logic [4:0]    pre_slot = '0;
  logic [1:0]    pre_type = '0;
  logic          rf_relock = 1'b0, ref_lost = 1'b0;
  logic          cal_request = 1'b0;
  logic          freeze_done, freeze_cal, freeze_valid, freeze_buffer;
  logic [3:0]    coef_antenna = '0;
  logic [11:0]   coef_read;
  logic [11:0]   tab_addr = '0;
  logic [23:0]   tab_data;
  logic          wset_invalidate, wset_invalidate_copy, cal_valid, cal_capturing, cal_failed;

  mac_calibration dut (
    .clk(clk), .rst(rst),
    .smp_valid(smp_valid), .smp_data(smp_data), .smp_index(smp_index), .smp_slot(smp_slot),
    .pre_freeze(pre_freeze), .pre_slot_start(pre_slot_start), .pre_slot(pre_slot),
    .pre_type(pre_type), .rf_relock(rf_relock), .ref_lost(ref_lost), .cal_request(cal_request),
    .freeze_done(freeze_done), .freeze_cal(freeze_cal), .freeze_valid(freeze_valid),
    .freeze_buffer(freeze_buffer), .coef_antenna(coef_antenna), .coef_read(coef_read),
    .tab_addr(tab_addr), .tab_data(tab_data),
    .wset_invalidate(wset_invalidate), .wset_invalidate_copy(wset_invalidate_copy), .cal_valid(cal_valid), .cal_capturing(cal_capturing),
    .cal_failed(cal_failed)
  );

  // BOUND READ
  // The bench reads one antenna a cycle through the port, in a loop, and keeps what it
  // read in coef_bound, so coef_bound trails the unit's frozen bounds by at most 18
  // cycles. The planted fault "coef_late" takes each answer a cycle late, as from a port
  // with two register stages.
  logic [191:0]  coef_bound = '0;
  logic [3:0]    coef_last;
  logic [11:0]   coef_late_read;

  always @(posedge clk) begin
    coef_antenna   <= coef_antenna + 4'd1;
    coef_last      <= coef_antenna;
    coef_late_read <= coef_read;
    coef_bound[12*coef_last +: 12] <= fault("coef_late") ? coef_late_read : coef_read;
  end

  // MODEL DATA
  localparam int WORDS = 44800;
  logic [71:0]   rx_words [6 * WORDS];
  logic [23:0]   tables [6 * 1600];
  logic [191:0]  bounds [6];

  initial begin
    $readmemh(case_file("rx.hex"), rx_words);
    $readmemh(case_file("tables.hex"), tables);
    $readmemh(case_file("bounds.hex"), bounds);
    if (fault("bound")) bounds[1] ^= 192'h1;
    if (fault("rx")) rx_words[100] ^= 72'h100;
  end

  // EVENT COUNTERS
  int invalidates = 0, failures = 0, cycle = 0;

  // The estimator's copy of wset_invalidate must equal it in every cycle. The planted
  // fault "invalidate_copy" reads the copy a cycle late, as a copy loaded from
  // wset_invalidate itself would be.
  int copy_mismatches = 0;
  logic copy_late = 1'b0, copy_seen;
  bit   plant_copy_late;
  initial plant_copy_late = fault("invalidate_copy");
  assign copy_seen = plant_copy_late ? copy_late : wset_invalidate_copy;
  always @(posedge clk) begin
    copy_late <= wset_invalidate_copy;
    if (copy_seen !== wset_invalidate) copy_mismatches++;
  end

  logic capturing_before = 1'b0;
  always @(posedge clk) begin
    if ($test$plusargs("trace") && (cal_capturing != capturing_before || cal_failed || pre_freeze || pre_slot_start))
      $display("cycle %0d: cal_capturing %0b cal_failed %0b pre_freeze %0b pre_slot_start %0b smp_index %0d smp_slot %0d",
               cycle, cal_capturing, cal_failed, pre_freeze, pre_slot_start, smp_index, smp_slot);
    capturing_before <= cal_capturing;
    cycle <= cycle + 1;
    if (!rst) begin
      if (wset_invalidate) invalidates++;
      if (cal_failed) failures++;
    end
  end

  // TABLE WRITES
  // Every write must carry the model's entry of the capture whose slot the unit holds in
  // that cycle, so a result of a cut capture that lands after the next capture has started
  // fails here even when the new capture writes the entry again later.
  // The planted fault "own_write" lets every write of a running capture through, as the
  // unit did before the cycle after a start was blocked.
  int slot_rx [32];
  initial foreach (slot_rx[s]) slot_rx[s] = -1;
  bit plant_own_write;
  initial plant_own_write = fault("own_write");
  always @(dut.capturing) if (plant_own_write) force dut.table_own = dut.capturing;

  always @(posedge clk) begin
    int id, entry;
    id = slot_rx[dut.capture_slot];
    entry = 16 * int'(dut.table_waddr[10:4]) + int'(dut.table_waddr[3:0]);
    if (!rst && dut.table_we)
      check("cal.table_writes", id >= 0 && dut.table_wdata == tables[id * 1600 + entry],
            $sformatf("cycle %0d: slot %0d block %0d antenna %0d written %h, its capture's entry %h",
                      cycle, dut.capture_slot, entry / 16, entry % 16, dut.table_wdata,
                      id >= 0 ? tables[id * 1600 + entry] : 24'hx));
  end

  // CUT AND START
  // The cutting cycle is the one in which a word of another slot starts the next capture
  // while the last one runs. The X operation names where the cut capture's last result
  // lands against it (-1, 0 or +1 cycles), and Y checks that the stream made that alignment.
  // The planted fault "cut_shift" stops every truncated stream a word later.
  int  last_clamp = -100;
  int  cut_offset = -100;
  bit  cut_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst && cut_armed && dut.capture_start_pulse && dut.capturing) begin
      cut_offset = (dut.clamp_valid ? cycle : last_clamp) + 1 - cycle;
      cut_armed = 1'b0;
    end
    if (dut.clamp_valid) last_clamp = cycle;
  end

  // IDLE ENGINE
  // From the second cycle without a capture on, the product engine must not run. The
  // planted fault "idle_window" watches the cycles of captures instead, in which the
  // engine works.
  int  idle_work = 0;
  bit  plant_idle_window;
  initial plant_idle_window = fault("idle_window");

  always @(posedge clk) begin
    if (!rst && (plant_idle_window ? cal_capturing : !cal_capturing && !capturing_before)
        && (dut.pstate != dut.P_IDLE || dut.mul_on || dut.hand_valid || dut.queue_rp != dut.queue_wp))
      idle_work++;
  end

  // HELPERS
  bit relocked = 1'b0;                          // a relock since the last pre_freeze

  task automatic relock(input bit lost);
    int count_before;
    count_before = invalidates;
    relocked = 1'b1;
    if (lost) ref_lost <= !fault("no_relock");
    else rf_relock <= !fault("no_relock");
    @(posedge clk);
    rf_relock <= 1'b0;
    ref_lost <= 1'b0;
    repeat (2) @(posedge clk);
    check("cal.relock_invalid", !cal_valid, "cal_valid still high two cycles after the relock");
    repeat (6) @(posedge clk);
    check("cal.wset_invalidate", invalidates == count_before + 1,
          $sformatf("%0d wset_invalidate pulses for one %s", invalidates - count_before,
                    lost ? "ref_lost" : "rf_relock"));
    check("cal.wset_invalidate_copy", copy_mismatches == 0,
          $sformatf("the estimator's copy differed from wset_invalidate in %0d cycles", copy_mismatches));
  endtask

  // FREEZE INSIDE A STREAM
  // The G operation arms a freeze for the next stream. It is made in the cycle in which the
  // armed word is in the capture's input registers, which for word 0 is the cycle in which
  // the capture starts. The planted fault "freeze_late" moves it a cycle later. The planted
  // fault "freeze_early" moves it a cycle earlier, while the completed table still waits, so
  // the freeze takes that table and the start is refused.
  bit         armed = 1'b0;
  int         armed_word;
  logic [4:0] armed_slot;
  logic [1:0] armed_type;
  int         armed_bound;
  int         starts_in_freeze = 0;

  always @(posedge clk) if (!rst && pre_freeze && dut.capture_start_pulse) starts_in_freeze++;

  // 35 words in 36 cycles, with an optional gap and a relock at a word
  task automatic feed_slot(input int rx_id, input logic [4:0] slot, input int gap, input int relock_at,
                        input bit capture, input int stop = WORDS, input int reset_at = -1);
    for (int w = 0; w < WORDS; w++) begin
      if (w == stop + int'(fault("cut_shift")) || (fault("short_stream") && w == 30000)) break;
      if (w == relock_at) begin
        smp_valid <= 1'b0;
        relock(1'b0);
      end
      if (w == reset_at)
        fork
          begin
            rst <= 1'b1;
            repeat (40) @(posedge clk);
            rst <= 1'b0;
          end
        join_none
      if (w == 1000)
        check(capture ? "cal.capturing" : "cal.ignores_other_slots",
              (cal_capturing ^ (fault("capturing_flag") && !capture)) == capture,
              $sformatf("slot %0d: cal_capturing %0b at word 1000", slot, cal_capturing));
      if (armed && w == armed_word && fault("freeze_early")) start_armed_freeze();
      if (w == 0) slot_rx[slot] = fault("rx_cut") && rx_id == 0 ? 4 : rx_id;
      smp_valid <= w != gap;
      smp_index <= 18'(3 * w);
      smp_slot <= slot + 5'(fault("slot_tag"));
      smp_data <= rx_words[(fault("rx_cut") && rx_id == 0 ? 4 : rx_id) * WORDS + w];
      @(posedge clk);
      if (armed && w == armed_word) start_armed_freeze();
      if (w % 35 == 34) begin
        smp_valid <= 1'b0;
        @(posedge clk);
      end
    end
    smp_valid <= 1'b0;
  endtask

  // STIMULUS
  int   script_fd;
  bit   active_buffer = 1'b0;
  bit   frozen_valid = 1'b0;
  int   freeze_cycle = 0, done_cycle = 0;
  logic [3:0] frozen_flags;
  logic [191:0] frozen_bound;
  int   failures_seen = 0;

  task automatic freeze(input logic [4:0] slot, input logic [1:0] slot_type);
    pre_slot <= slot;
    pre_type <= fault("type") && slot_type == 2 ? 2'd0 : slot_type;
    pre_freeze <= 1'b1;
    relocked = 1'b0;
    @(posedge clk);
    pre_freeze <= 1'b0;
    freeze_cycle = cycle;
    done_cycle = 0;
    for (int k = 0; k < 40 && done_cycle == 0; k++) begin
      @(posedge clk);
      if (freeze_done) done_cycle = cycle;
    end
    if (fault("freeze_done")) done_cycle++;
    check("cal.freeze_done", done_cycle - freeze_cycle == 20,
          $sformatf("freeze_done %0d cycles after pre_freeze", done_cycle - freeze_cycle));
    @(posedge clk);
    frozen_flags = {freeze_cal, freeze_valid, freeze_buffer, 1'b0};
    frozen_bound = coef_bound;
    repeat (50) @(posedge clk);
    if (fault("double_freeze")) begin
      pre_type <= 2'd1;
      pre_freeze <= 1'b1;
      @(posedge clk);
      pre_freeze <= 1'b0;
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic slot_start();
    // a relock drops the frozen swap, so the frozen outputs may fall
    if (!relocked)
      check("cal.freeze_hold", {freeze_cal, freeze_valid, freeze_buffer, 1'b0} == frozen_flags
            && coef_bound == frozen_bound, "frozen outputs moved before pre_slot_start");
    pre_slot_start <= 1'b1;
    @(posedge clk);
    pre_slot_start <= 1'b0;
    if (frozen_valid && !relocked) active_buffer = freeze_buffer;
    repeat (4) @(posedge clk);
  endtask

  // A freeze while a capture runs or starts has no waiting table to take, so it keeps the
  // active buffer, its validity and its bounds, and the slot start swaps nothing.
  task automatic freeze_in_stream();
    bit buffer_before, valid_before;
    int starts_before;
    buffer_before = active_buffer;
    valid_before = cal_valid;
    starts_before = starts_in_freeze;
    if (fault("freeze_late")) @(posedge clk);
    freeze(armed_slot, armed_type);
    if (armed_word == 0)
      check("cal.start_in_freeze", starts_in_freeze == starts_before + 1,
            "no capture started in the cycle of pre_freeze");
    check("cal.freeze_start", freeze_buffer == buffer_before && freeze_valid == valid_before
          && !dut.swap_pending && cal_capturing,
          $sformatf("slot %0d: freeze_buffer %0b freeze_valid %0b swap_pending %0b cal_capturing %0b, active %0b valid %0b",
                    armed_slot, freeze_buffer, freeze_valid, dut.swap_pending, cal_capturing,
                    buffer_before, valid_before));
    if (armed_bound >= 0)
      check("cal.freeze_start", coef_bound == bounds[armed_bound],
            $sformatf("slot %0d: coef_bound %h, expected %h", armed_slot, coef_bound,
                      bounds[armed_bound]));
    frozen_valid = freeze_valid;
    slot_start();
    check("cal.freeze_start", cal_valid == valid_before && active_buffer == buffer_before
          && cal_capturing,
          $sformatf("slot %0d: after the slot start cal_valid %0b active %0b cal_capturing %0b",
                    armed_slot, cal_valid, active_buffer, cal_capturing));
  endtask

  task automatic start_armed_freeze();
    armed = 1'b0;
    fork
      freeze_in_stream();
    join_none
  endtask

  initial begin
    script_fd = open_case("script.txt");
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    while (!stop_early() && next_op(script_fd)) begin
      case (script_op)
        "F": freeze(arg_a[4:0], arg_b[1:0]);
        "C": begin
          logic want_buffer;
          check("cal.freeze_cal", freeze_cal == arg_a[0],
                $sformatf("slot %0d type %0d: freeze_cal %0b", pre_slot, pre_type, freeze_cal));
          check("cal.freeze_valid", freeze_valid == arg_b[0],
                $sformatf("slot %0d: freeze_valid %0b", pre_slot, freeze_valid));
          frozen_valid = freeze_valid;
          if (arg_c != 32'hffff) begin
            want_buffer = (arg_c == 2 ? !active_buffer : active_buffer) ^ fault("buffer");
            check("cal.freeze_buffer", freeze_buffer == want_buffer,
                  $sformatf("slot %0d: freeze_buffer %0b, active %0b", pre_slot, freeze_buffer,
                            active_buffer));
          end
          if (arg_d != 128'hffff)
            check("cal.bound", coef_bound == bounds[arg_d[2:0]],
                  $sformatf("slot %0d: coef_bound %h, expected %h", pre_slot, coef_bound,
                            bounds[arg_d[2:0]]));
        end
        "P": slot_start();
        "W": feed_slot(arg_a, arg_b[4:0], arg_c == 32'hffff || arg_c[31] ? -1 : int'(arg_c),
                       arg_d == 128'hffff || arg_d[31] ? -1 : int'(arg_d[31:0]), 1'b1,
                       arg_c[31] ? int'(arg_c[30:0]) : WORDS,
                       arg_d != 128'hffff && arg_d[31] ? int'(arg_d[30:0]) : -1);
        "G": begin
          armed = 1'b1;
          armed_slot = arg_a[4:0];
          armed_type = arg_b[1:0];
          armed_word = int'(arg_c);
          armed_bound = arg_d == 128'hffff ? -1 : int'(arg_d[2:0]);
        end
        "R": begin
          // the next operation comes in the first cycle after the reset
          smp_valid <= 1'b0;
          rst <= 1'b1;
          repeat (arg_a) @(posedge clk);
          rst <= 1'b0;
        end
        "U": feed_slot(arg_a, arg_b[4:0], -1, -1, 1'b0);
        "A": begin
          repeat (arg_a) @(posedge clk);
          check("cal.capture_end", !cal_capturing, "cal_capturing still high after the slot");
          check("cal.idle_engine", idle_work == 0,
                $sformatf("the product engine worked in %0d cycles without a capture", idle_work));
        end
        "K": begin
          check("cal.failed", (failures - failures_seen) == arg_a,
                $sformatf("%0d cal_failed pulses, expected %0d", failures - failures_seen, arg_a));
          failures_seen = failures;
        end
        "H": begin
          cal_request <= !fault("no_request");
          @(posedge clk);
          cal_request <= 1'b0;
          repeat (4) @(posedge clk);
        end
        "L": relock(arg_a[0]);
        "I": repeat (arg_a) @(posedge clk);
        "V": check("cal.valid", cal_valid == arg_a[0], $sformatf("cal_valid %0b", cal_valid));
        "T": begin
          int id, wrong;
          bit buffer;
          id = arg_a;
          buffer = arg_b[0] ? !active_buffer : active_buffer;
          wrong = 0;
          // the entry is read one cycle after its address
          for (int e = 0; e < 1600; e++) begin
            tab_addr <= {buffer, 7'(e / 16), 4'(e % 16)};
            @(posedge clk);
            @(posedge clk);
            if (tab_data != tables[id * 1600 + e]) begin
              if (wrong < 4)
                $display("table %0d entry block %0d antenna %0d: %h, expected %h", id, e / 16,
                         e % 16, tab_data, tables[id * 1600 + e]);
              wrong++;
            end
          end
          check("cal.table", wrong == 0,
                $sformatf("%0d of 1600 entries differ in buffer %0d (table %0d)", wrong, buffer, id));
        end
        "O": begin
          // One entry whose factor is out of range on a part: the model's entry in arg_c, the
          // parts before the clamp in arg_d (24 bits each). The planted fault "no_saturation"
          // expects those parts cut to 12 bits, as a unit without the clamp would write them.
          logic signed [23:0] raw_i, raw_q;
          logic [23:0] want;
          bit buffer;
          raw_i = arg_d[47:24];
          raw_q = arg_d[23:0];
          want = fault("no_saturation") ? {raw_i[11:0], raw_q[11:0]} : arg_c[23:0];
          buffer = arg_b[0] ? !active_buffer : active_buffer;

          // entry one cycle after its address
          tab_addr <= {buffer, 7'(arg_a / 16), 4'(arg_a % 16)};
          @(posedge clk);
          @(posedge clk);
          check("cal.saturation", tab_data == want,
                $sformatf("block %0d antenna %0d: entry %h, expected %h (%0d and %0d before the clamp)",
                          arg_a / 16, arg_a % 16, tab_data, want, raw_i, raw_q));
        end
        "X": begin
          cut_armed = 1'b1;
          cut_offset = -100;
        end
        "Y": check("cal.cut_offset", cut_offset == int'(arg_a),
                   $sformatf("the cut capture's last result landed %0d cycles from the cut, expected %0d",
                             cut_offset, int'(arg_a)));
        "E": ;
        default: check("script", 1'b0, script_op);
      endcase
    end
    repeat (100) @(posedge clk);
    finish_checks();
  end

  initial begin
    #200ms;
    check("timeout", 1'b0, "bench did not finish");
    finish_checks();
  end

endmodule
