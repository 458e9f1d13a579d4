`timescale 1ns / 1ps

module tb_relock;

  `include "store_check.svh"

  // CLOCKS AND RESETS
  logic core_clk = 1'b0, qr_clk = 1'b0;
  always #5.425 core_clk = ~core_clk;           // 92.16 MHz
  always #6.5104 qr_clk = ~qr_clk;              // 76.8 MHz

  logic core_rst = 1'b1, qr_rst = 1'b1;

  // The detector and precoder take a registered copy of core_rst, as in the core.
  logic unit_rst = 1'b1;
  always @(posedge core_clk) unit_rst <= core_rst;

  // BENCH TIMING
  localparam int SLOT_CYCLES = 4032;            // the precoder's pace of 245 groups
  localparam int FREEZE_LEAD = 192;
  localparam int MAX_SLOTS = 12;
  localparam int DET_GROUPS = 244;              // 16 words each, 35 in 36 cycles
  localparam int PRE_VECTORS = 735;             // the last group starts at the next slot start
  localparam int LOAD_LIMIT = 60;               // 58 cycles of the store and the registered done
  localparam int ZERO_LATENCY = 64;

  // HANDOFF
  logic       est_bank, est_start = 1'b0, est_done = 1'b0, wset_invalidate = 1'b0;
  logic       det_slot_start, pre_slot_start = 1'b0, pre_freeze = 1'b0;
  logic       det_load_busy, det_load_bank, pre_load_busy, pre_load_bank;
  logic       det_valid_next, det_bank_next, pre_valid_next, pre_bank_next;
  logic       det_set_valid, pre_set_valid, frozen_valid, frozen_bank;
  logic       det_set_valid_handoff, pre_set_valid_handoff;
  logic [3:0] det_set_num, pre_set_num;
  logic       qr_start, qr_done = 1'b0, qr_set_ready, qr_ch_bank, qr_w_bank, qr_w_grant;
  logic [3:0] qr_set_num;
  logic [15:0] sets_published, sets_discarded;

  handoff u_handoff (
      .core_clk, .core_rst, .qr_clk, .qr_rst, .est_bank, .est_start, .est_done,
      .est_drop(1'b0), .wset_invalidate, .det_slot_start, .pre_slot_start, .pre_freeze,
      .det_load_busy, .det_load_bank, .pre_load_busy, .pre_load_bank,
      .det_valid_next, .det_bank_next, .pre_valid_next, .pre_bank_next,
      .det_set_valid(det_set_valid_handoff), .det_set_num, .pre_set_valid(pre_set_valid_handoff),
      .pre_set_num, .frozen_valid, .frozen_bank, .sets_published, .sets_discarded,
      .qr_start, .qr_done, .qr_set_ready, .qr_ch_bank, .qr_w_bank, .qr_w_grant, .qr_set_num
  );

  // PLANTED READER FAULT
  // With no_give_up the readers keep seeing the set they had before the event, so a load that
  // the store refuses is waited for as by a reader without its give-up.
  logic event_seen = 1'b0;
  logic det_set_before = 1'b0, pre_set_before = 1'b0;

  always @(posedge core_clk) begin
    if (!event_seen) begin
      det_set_before <= det_set_valid_handoff;
      pre_set_before <= pre_set_valid_handoff;
    end
  end

  assign det_set_valid = fault("no_give_up") && event_seen ? det_set_before : det_set_valid_handoff;
  assign pre_set_valid = fault("no_give_up") && event_seen ? pre_set_before : pre_set_valid_handoff;

  // QR ENGINE STAND-IN
  // Writes the 9,600 weights of its job's pilot one a cycle in address order, with done on
  // the edge after the last word.
  logic        w_valid = 1'b0;
  logic [13:0] w_addr = '0;
  logic [33:0] w_data = '0;
  int          pilot_of_bank [2];
  int          pilot_of_set [16];
  int          job_pilot = -1, job_count = -1;

  function automatic logic [33:0] weight(input int pilot, input int address);
    logic [31:0] h;
    h = 32'(pilot * 9600 + address + 1) * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    return {17'(signed'(h[13:0])), 17'(signed'(h[29:16]))};
  endfunction

  always @(posedge qr_clk) begin
    w_valid <= 1'b0;
    qr_done <= 1'b0;
    if (qr_rst) begin
      job_count <= -1;
    end else if (qr_start) begin
      job_count <= 0;
      job_pilot <= pilot_of_bank[qr_ch_bank];
      pilot_of_set[qr_set_num] = pilot_of_bank[qr_ch_bank];
    end else if (job_count >= 0 && job_count < 9600) begin
      w_valid   <= 1'b1;
      w_addr    <= 14'(job_count);
      w_data    <= weight(job_pilot, job_count);
      job_count <= job_count + 1;
    end else if (job_count == 9600) begin
      qr_done   <= 1'b1;
      job_count <= -1;
    end
  end

  // WEIGHT STORE
  logic         det_req, pre_req, det_ld_done, pre_ld_done, pre_next_set_valid, pre_bound_write;
  logic [6:0]   det_block, pre_block, det_ld_addr0, det_ld_addr1, pre_ld_addr0, pre_ld_addr1;
  logic [1:0]   det_ld_valid, pre_ld_valid;
  logic [33:0]  det_ld_data0, det_ld_data1, pre_ld_data0, pre_ld_data1;
  logic [3:0]   pre_ld_exp, pre_bound_antenna;
  logic [31:0]  pre_bound_data;
  logic [15:0]  det_req_errors, pre_req_errors;

  weight_store u_store (
      .qr_clk, .qr_rst, .core_clk, .core_rst, .w_valid, .w_addr, .w_data, .qr_start, .qr_done,
      .qr_w_grant, .qr_w_bank, .qr_set_ready, .det_valid_next, .det_bank_next, .pre_valid_next,
      .pre_bank_next, .pre_freeze, .frozen_valid, .frozen_bank, .det_load_busy, .det_load_bank,
      .pre_load_busy, .pre_load_bank, .det_req, .det_block, .det_ld_valid, .det_ld_addr0,
      .det_ld_addr1, .det_ld_data0, .det_ld_data1, .det_ld_done, .pre_req, .pre_block,
      .pre_ld_valid, .pre_ld_addr0, .pre_ld_addr1, .pre_ld_data0, .pre_ld_data1, .pre_ld_exp,
      .pre_ld_done, .pre_next_set_valid, .pre_bound_write, .pre_bound_antenna, .pre_bound_data,
      .det_req_errors, .pre_req_errors
  );

  // DETECTOR
  logic         smp_valid = 1'b0;
  logic [71:0]  smp_data = '0;
  logic [17:0]  smp_index = '0;
  logic [4:0]   smp_slot = '0;
  logic         soft_valid, det_overrun;
  logic [95:0]  soft_data;
  logic [13:0]  soft_vec;
  logic [4:0]   soft_slot;

  mac_detector u_det (
      .clk(core_clk), .rst(unit_rst), .smp_valid, .smp_data, .smp_index, .smp_slot,
      .smp_type(2'd0), .det_slot_start, .det_set_valid, .det_req, .det_block, .det_ld_valid,
      .det_ld_addr0, .det_ld_addr1, .det_ld_data0, .det_ld_data1, .det_ld_done, .soft_valid,
      .soft_data, .soft_vec, .soft_slot, .det_overrun
  );

  // PRECODER
  logic         qam_valid = 1'b0;
  logic [47:0]  qam_data = '0;
  logic [13:0]  qam_vec = '0;
  logic [4:0]   qam_slot = '0;
  logic [4:0]   pre_slot = '0;
  logic         sum_valid, sum_zero, pre_dropped, pre_overflow;
  logic [3:0]   sum_antenna;
  logic [119:0] sum_data;
  logic [11:0]  sum_group;
  logic [2:0]   sum_present, sum_exp;
  logic [4:0]   sum_slot;
  logic [6:0]   sum_block;

  mac_precoder u_pre (
      .clk(core_clk), .rst(unit_rst), .qam_valid, .qam_data, .qam_zero(6'd0), .qam_vec,
      .qam_slot, .pre_slot_start, .pre_slot, .pre_type(2'd2), .pre_set_valid, .pre_req,
      .pre_block, .pre_ld_valid, .pre_ld_addr0, .pre_ld_addr1, .pre_ld_data0, .pre_ld_data1,
      .pre_ld_exp, .pre_ld_done, .sum_valid, .sum_antenna, .sum_data, .sum_group, .sum_present,
      .sum_slot, .sum_block, .sum_exp, .sum_zero, .pre_dropped, .pre_overflow
  );

  // RUN SETTINGS
  // In the plain variant the readers keep set A across the switch. In the variant "change"
  // they switch from set A to set B there, and set C comes from the pilot after the event.
  string event_kind, variant;
  int    event_offset, reset_cycles;
  bit    no_event, change;
  int    event_slot, first_new_slot, slots_run;
  int    slot_extra;                          // longer slots end both readers' work earlier

  initial begin
    if (!$value$plusargs("event=%s", event_kind)) event_kind = "none";
    if (!$value$plusargs("offset=%d", event_offset)) event_offset = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;
    if (!$value$plusargs("variant=%s", variant)) variant = "plain";
    if (!$value$plusargs("slot_extra=%d", slot_extra)) slot_extra = 0;
    no_event = event_kind == "none";
    change = variant == "change";
    event_slot = change ? 4 : 2;
    first_new_slot = change ? 8 : 6;
    slots_run = change ? 11 : 9;
    $display("event %s at offset %0d, variant %s, slots %0d cycles longer", event_kind, event_offset, variant,
             slot_extra);
  end

  // CYCLE COUNT AND SLOT STARTS
  int cycle = 0;
  int slot_start [MAX_SLOTS + 1];
  int event_cycle = -1;
  int det_switch [MAX_SLOTS + 1];

  always @(posedge core_clk) cycle <= cycle + 1;

  // LOAD WAITS
  // A load is open from the reader's request until its own flag falls or the next request,
  // so a load that the reader gives up ends there.
  int det_wait = 0, pre_wait = 0, det_wait_max = 0, pre_wait_max = 0;

  always @(posedge core_clk) begin
    if (!unit_rst) begin
      det_wait = det_req ? 1 : u_det.loading ? det_wait + 1 : 0;
      pre_wait = pre_req ? 1 : u_pre.loading ? pre_wait + 1 : 0;
      if (det_wait > det_wait_max) det_wait_max = det_wait;
      if (pre_wait > pre_wait_max) pre_wait_max = pre_wait;
      if (det_wait == LOAD_LIMIT + 1)
        check("relock.det_load_wait", 1'b0, $sformatf("detector load open for more than %0d cycles, from cycle %0d (event at %0d)",
                                                      LOAD_LIMIT, cycle - LOAD_LIMIT, event_cycle));
      if (pre_wait == LOAD_LIMIT + 1)
        check("relock.pre_load_wait", 1'b0, $sformatf("precoder load open for more than %0d cycles, from cycle %0d (event at %0d)",
                                                      LOAD_LIMIT, cycle - LOAD_LIMIT, event_cycle));
    end
  end

  // LOAD WORDS
  // Every word a reader receives must be the weight of the set it loads from: for the
  // detector the set it applies after the cycle of the request, for the precoder the set of
  // the slot that the load's buffer is tagged with, as applied at that slot's start. The
  // planted fault wrong_set expects the next pilot's weights.
  int det_load_pilot = -1, pre_load_pilot = -1, det_load_block, pre_load_block;
  bit det_req_last = 1'b0, pre_req_last = 1'b0;
  int slot_pilot [32];

  initial for (int s = 0; s < 32; s++) slot_pilot[s] = -1;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      det_req_last <= det_req;
      pre_req_last <= pre_req;
      if (det_req) det_load_block = det_block;
      if (pre_req) pre_load_block = pre_block;
      if (det_req_last) det_load_pilot = det_set_valid_handoff ? pilot_of_set[det_set_num] + int'(fault("wrong_set")) : -1;
      if (pre_req_last) pre_load_pilot = slot_pilot[u_pre.tag_slot[u_pre.load_target]];
      if (pre_req_last && pre_load_pilot >= 0 && fault("wrong_set")) pre_load_pilot++;
      if (u_pre.settle == 2'd3)
        slot_pilot[u_pre.active_slot] = pre_set_valid_handoff ? pilot_of_set[pre_set_num] : -1;
      for (int k = 0; k < 2; k++) begin
        if (det_ld_valid[k] && det_load_pilot >= 0)
          check("relock.det_load_words", (k == 0 ? det_ld_data0 : det_ld_data1)
                == weight(det_load_pilot, 96 * det_load_block + int'(k == 0 ? det_ld_addr0 : det_ld_addr1)),
                $sformatf("block %0d word %0d is not the weight of pilot %0d", det_load_block,
                          k == 0 ? det_ld_addr0 : det_ld_addr1, det_load_pilot));
        if (pre_ld_valid[k] && pre_load_pilot >= 0)
          check("relock.pre_load_words", (k == 0 ? pre_ld_data0 : pre_ld_data1)
                == weight(pre_load_pilot, 96 * pre_load_block + int'(k == 0 ? pre_ld_addr0 : pre_ld_addr1)),
                $sformatf("block %0d word %0d is not the weight of pilot %0d", pre_load_block,
                          k == 0 ? pre_ld_addr0 : pre_ld_addr1, pre_load_pilot));
      end
    end
  end

  // OUTPUTS
  // Every output is folded into a digest of its slot, so that a run can be compared with
  // the run without an event. Outputs later than ZERO_LATENCY cycles after the event must be
  // zero until the slot of the new set.
  logic [31:0] det_digest [32], pre_digest [32];
  int          det_count [32], pre_count [32];
  int          last_nonzero_det = -1, last_nonzero_pre = -1;

  initial
    for (int s = 0; s < 32; s++) begin
      det_digest[s] = '0;
      pre_digest[s] = '0;
      det_count[s] = 0;
      pre_count[s] = 0;
    end

  function automatic logic [31:0] fold(input logic [31:0] digest, input logic [159:0] value);
    logic [31:0] h;
    h = digest;
    for (int k = 0; k < 5; k++) begin
      h = (h ^ value[32*k +: 32]) * 32'h0100_0193;
      h = h ^ (h >> 16);
    end
    return h;
  endfunction

  function automatic bit in_dark(input int at);
    return !no_event && event_cycle >= 0 && at > event_cycle + ZERO_LATENCY
           && at < slot_start[first_new_slot];
  endfunction

  always @(posedge core_clk) begin
    if (!unit_rst && soft_valid) begin
      det_digest[soft_slot - 1] <= fold(det_digest[soft_slot - 1], {50'd0, soft_vec, soft_data});
      det_count[soft_slot - 1] <= det_count[soft_slot - 1] + 1;
      if (soft_data != '0 && event_cycle >= 0 && cycle < slot_start[first_new_slot]) last_nonzero_det = cycle;
      if (in_dark(cycle))
        check("relock.det_zero", soft_data == '0,
              $sformatf("slot %0d vector %0d not zero %0d cycles after the event", soft_slot, soft_vec,
                        cycle - event_cycle));
    end
    if (!unit_rst && sum_valid) begin
      pre_digest[sum_slot - 1] <= fold(pre_digest[sum_slot - 1],
                                   {sum_zero, sum_exp, sum_present, sum_block, sum_group, sum_antenna, sum_data});
      pre_count[sum_slot - 1] <= pre_count[sum_slot - 1] + 1;
      if (sum_data != '0 && event_cycle >= 0 && cycle < slot_start[first_new_slot]) last_nonzero_pre = cycle;
      if (in_dark(cycle))
        check("relock.pre_zero", sum_data == '0 && sum_zero,
              $sformatf("slot %0d group %0d antenna %0d not zero %0d cycles after the event", sum_slot,
                        sum_group, sum_antenna, cycle - event_cycle));
    end
    if (det_slot_start) begin
      for (int s = MAX_SLOTS; s >= 0; s--)
        if (slot_start[s] > 0 && cycle >= slot_start[s]) begin
          if (det_switch[s] == 0) det_switch[s] = cycle;
          break;
        end
    end
  end

  // STIMULUS
  function automatic logic [71:0] sample_word(input int slot, input int word);
    logic [31:0] h;
    logic [71:0] data;
    for (int k = 0; k < 3; k++) begin
      h = 32'(slot * 65536 + word * 3 + k + 7) * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      data[24*k +: 24] = h[23:0];
    end
    return data;
  endfunction

  function automatic logic [47:0] qam_word(input int slot, input int vec);
    logic [31:0] h1, h2;
    h1 = 32'(slot * 16384 + vec + 3) * 32'h9E37_79B1;
    h1 = h1 ^ (h1 >> 16);
    h2 = (h1 + 32'h7F4A_7C15) * 32'h85EB_CA77;
    h2 = h2 ^ (h2 >> 13);
    return {h1[23:0], h2[23:0]};
  endfunction

  task automatic wait_cycle(input int at);
    while (cycle < at) @(posedge core_clk);
  endtask

  task automatic pilot(input int id);
    @(posedge core_clk);
    pilot_of_bank[est_bank] = id;
    est_start <= 1'b1;
    @(posedge core_clk);
    est_start <= 1'b0;
    repeat (200) @(posedge core_clk);
    est_done <= 1'b1;
    @(posedge core_clk);
    est_done <= 1'b0;
  endtask

  // a detector slot: whole groups of the slot's first words at 35 in 36 cycles
  task automatic detector_slot(input int s);
    wait_cycle(slot_start[s]);
    for (int w = 0; w < 16 * DET_GROUPS; w++) begin
      smp_valid <= 1'b1;
      smp_index <= 18'(3 * w);
      smp_slot  <= 5'(s + 1);
      smp_data  <= sample_word(s, w);
      @(posedge core_clk);
      if (w % 35 == 34) begin
        smp_valid <= 1'b0;
        @(posedge core_clk);
      end
    end
    smp_valid <= 1'b0;
  endtask

  // precoder vectors of a slot, from 200 cycles before its start, one in five cycles
  task automatic precoder_slot(input int s);
    wait_cycle(slot_start[s] - 200);
    for (int v = 0; v < PRE_VECTORS; v++) begin
      qam_valid <= 1'b1;
      qam_vec   <= 14'(v);
      qam_slot  <= 5'(s + 1);
      qam_data  <= qam_word(s, v);
      @(posedge core_clk);
      qam_valid <= 1'b0;
      repeat (4) @(posedge core_clk);
    end
  endtask

  task automatic slot_events(input int s);
    wait_cycle(slot_start[s] - FREEZE_LEAD);
    pre_slot   <= 5'(s + 1);
    pre_freeze <= 1'b1;
    @(posedge core_clk);
    pre_freeze <= 1'b0;
    wait_cycle(slot_start[s]);
    pre_slot_start <= 1'b1;
    @(posedge core_clk);
    pre_slot_start <= 1'b0;
  endtask

  task automatic fire_event();
    wait_cycle(slot_start[event_slot] + event_offset);
    event_cycle = cycle;
    event_seen <= 1'b1;
    if (event_kind == "relock") begin
      wset_invalidate <= 1'b1;
      @(posedge core_clk);
      wset_invalidate <= 1'b0;
    end else if (event_kind == "reset") begin
      // a loss of the reference unlocks both PLLs, so both domains are held in reset
      #1 core_rst = 1'b1;
      qr_rst = 1'b1;
      repeat (reset_cycles) @(posedge core_clk);
      #1 core_rst = 1'b0;
      @(posedge qr_clk) #1 qr_rst = 1'b0;
    end
  endtask

  // RUN
  initial begin
    int first;
    repeat (4) @(posedge core_clk);
    #1 core_rst = 1'b0;
    @(posedge qr_clk) #1 qr_rst = 1'b0;
    repeat (20) @(posedge core_clk);

    // set A, published before the first freeze
    pilot(0);
    wait (sets_published == 16'd1);
    first = cycle + 400;
    for (int s = 0; s <= MAX_SLOTS; s++) begin
      slot_start[s] = first + FREEZE_LEAD + s * (SLOT_CYCLES + slot_extra);
      det_switch[s] = 0;
    end

    fork
      for (int s = 0; s < slots_run; s++) slot_events(s);
      for (int s = 0; s < slots_run; s++) detector_slot(s);
      for (int s = 0; s < slots_run; s++) precoder_slot(s);
      if (!no_event) fire_event();
      begin
        // Set B of the variant is published between the switches into slots 3 and 4, and the
        // pilot of the last set starts after every event position.
        if (change) begin
          wait_cycle(slot_start[0] + 1500);
          pilot(1);
        end
        wait_cycle(slot_start[event_slot] + 1000);
        pilot(change ? 2 : 1);
      end
    join
    wait_cycle(slot_start[slots_run] + 500);

    // END OF RUN
    check("relock.sets", sets_published == (event_kind == "reset" ? 16'd1 : change ? 16'd3 : 16'd2),
          $sformatf("%0d sets published", sets_published));
    check("relock.new_set", det_set_valid_handoff && pre_set_valid_handoff,
          "a reader has no set at the end of the run");
    // A reset loses the words and vectors in flight, and the precoder that missed a slot start
    // in it drops the early vectors of the slot after, so three slots are not complete.
    for (int s = 0; s < slots_run; s++) begin
      if (event_kind == "reset" && s >= event_slot - 1 && s <= event_slot + 1) continue;
      check("relock.det_complete", det_count[s] == 3 * DET_GROUPS,
            $sformatf("slot %0d: %0d soft vectors of %0d", s, det_count[s], 3 * DET_GROUPS));
      check("relock.pre_complete", pre_count[s] == 16 * (PRE_VECTORS / 3),
            $sformatf("slot %0d: %0d sums of %0d", s, pre_count[s], 16 * (PRE_VECTORS / 3)));
    end
    $display("COMPARE %0d %0d", first_new_slot, slots_run - 1);
    for (int s = 0; s < slots_run; s++)
      $display("DIGEST %0d det %08h %0d pre %08h %0d", s, det_digest[s], det_count[s],
               pre_digest[s], pre_count[s]);
    $display("SWITCH det %0d event %0d", det_switch[event_slot] - slot_start[event_slot],
             event_cycle < 0 ? 0 : event_cycle - slot_start[event_slot]);
    $display("WAITS det %0d pre %0d errors det %0d pre %0d last_nonzero det %0d pre %0d", det_wait_max,
             pre_wait_max, det_req_errors, pre_req_errors,
             last_nonzero_det < 0 || event_cycle < 0 ? -1 : last_nonzero_det - event_cycle,
             last_nonzero_pre < 0 || event_cycle < 0 ? -1 : last_nonzero_pre - event_cycle);
    check("relock.load_wait", det_wait_max <= LOAD_LIMIT && pre_wait_max <= LOAD_LIMIT,
          $sformatf("longest loads %0d (detector) and %0d (precoder) cycles", det_wait_max, pre_wait_max));
    finish_checks();
  end

  initial begin
    #5ms;
    check("relock.timeout", 1'b0, "bench did not finish");
    finish_checks();
  end

endmodule
