`timescale 1ps / 1ps

module tb_frame_timing;

  localparam longint REF_PERIOD  = 32552;
  localparam longint LANE_PERIOD = 8138;        // four lane_clk cycles a ref_clk cycle
  localparam longint LANE_OFFSET = 4069;        // lane_clk edges half a cycle after ref_clk edges
  localparam longint CORE_PERIOD = 10851;
  localparam int     SLOT_CYCLES = 61440;
  localparam int     FRAME       = 20 * SLOT_CYCLES;
  localparam longint US          = 1000000;
  localparam longint MS          = 1000 * US;
  localparam longint FRAME_PS    = 307200 * REF_PERIOD;
  localparam logic [39:0] RESET_SCHEDULE = 40'hAA_801A_A801;

  `include "tb_check.svh"

  // CLOCKS
  // ref_clk can be stopped to model a lost reference. lane_clk keeps its phase to the
  // reference throughout, as if PLL A came back on the same grid.
  logic ref_clk = 1'b0, lane_clk = 1'b0, core_clk = 1'b0;
  bit   ref_running = 1'b1;

  // A lane_clk slip drops or adds whole cycles and leaves the edges on the same grid, so
  // the air counter moves against the reference by exactly that many cycles.
  int lane_slip_request = 0;    // cycles still to add (positive) or drop (negative)
  int lane_slipped = 0;         // edges gained on the reference grid

  initial forever begin
    #(REF_PERIOD / 2);
    if (ref_running) ref_clk = ~ref_clk;
    else ref_clk = 1'b0;
  end
  initial begin
    #(LANE_OFFSET);
    forever begin
      if (lane_slip_request < 0) begin
        lane_slip_request++;
        lane_slipped--;
        #(LANE_PERIOD);
      end else if (lane_slip_request > 0) begin
        lane_slip_request--;
        lane_slipped++;
        repeat (2) begin
          lane_clk = 1'b1;
          #(LANE_PERIOD / 4);
          lane_clk = 1'b0;
          #(LANE_PERIOD / 2 - LANE_PERIOD / 4);
        end
      end else begin
        lane_clk = 1'b1;
        #(LANE_PERIOD / 2);
        lane_clk = 1'b0;
        #(LANE_PERIOD / 2);
      end
    end
  end
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // DUT
  logic        ref_rst = 1'b1, lane_rst = 1'b1, core_rst = 1'b1;
  logic        frame_trig = 1'b0, pll_a_lock = 1'b1;
  logic [15:0] l_tx = 16'd9830;
  logic [39:0] sched_type = RESET_SCHEDULE;
  logic        trig_missing, frame_valid, air_slot_start, air_symbol_start, pilot_end, weight_deadline;
  logic [4:0]  air_slot, tx_slot, pre_slot;
  logic [15:0] air_cycle, tx_cycle;
  logic [2:0]  air_symbol;
  logic [1:0]  air_type, tx_type, tx_next_type, pre_type;
  logic        tx_valid, tx_first, trig_synced, trig_missing_seen, event_overrun, pre_freeze, pre_slot_start;
  logic        tx_first_early, pre_slot_start_early;
  logic [7:0]  trig_resyncs, trig_misses, realigns, tx_jumps;

  frame_timing dut (
      .ref_clk(ref_clk), .ref_rst(ref_rst), .frame_trig(frame_trig), .trig_missing(trig_missing),
      .lane_clk(lane_clk), .lane_rst(lane_rst), .pll_a_lock(pll_a_lock), .l_tx(l_tx),
      .frame_valid(frame_valid), .air_slot(air_slot), .air_cycle(air_cycle), .air_symbol(air_symbol),
      .air_type(air_type), .air_slot_start(air_slot_start), .air_symbol_start(air_symbol_start),
      .pilot_end(pilot_end), .weight_deadline(weight_deadline),
      .tx_valid(tx_valid), .tx_slot(tx_slot), .tx_cycle(tx_cycle), .tx_type(tx_type), .tx_first(tx_first),
      .tx_first_early(tx_first_early), .tx_next_type(tx_next_type), .trig_synced(trig_synced), .trig_missing_seen(trig_missing_seen),
      .trig_resyncs(trig_resyncs), .trig_misses(trig_misses), .realigns(realigns), .tx_jumps(tx_jumps),
      .event_overrun(event_overrun),
      .core_clk(core_clk), .core_rst(core_rst), .sched_type(sched_type),
      .pre_freeze(pre_freeze), .pre_slot_start(pre_slot_start), .pre_slot_start_early(pre_slot_start_early),
      .pre_slot(pre_slot), .pre_type(pre_type)
  );

  // NUMEROLOGY
  function automatic int symbol_of(input int cycle);
    return cycle < 8832 ? 0 : 1 + (cycle - 8832) / 8768;
  endfunction

  function automatic bit symbol_start(input int cycle);
    return cycle == 0 || (cycle >= 8832 && (cycle - 8832) % 8768 == 0);
  endfunction

  // SCHEDULE HISTORY
  // The type a slot should carry is the schedule at its sampling point. A write less than
  // 40 core_clk cycles before that point may or may not be seen, so that slot is skipped.
  longint      sched_change = -1;
  logic [39:0] sched_old = RESET_SCHEDULE;

  function automatic int sched_at(input longint t, input int slot);
    if (sched_change >= 0 && t > sched_change && t <= sched_change + 40 * CORE_PERIOD) return -1;
    if (sched_change >= 0 && t > sched_change) return int'(sched_type[2 * slot +: 2]);
    return int'(sched_old[2 * slot +: 2]);
  endfunction

  task automatic write_schedule(input logic [39:0] value);
    sched_old    = sched_type;
    sched_type   = value;
    sched_change = $time;
  endtask

  // TRIGGER AND ALIGNMENT
  // T is the first ref_clk edge that samples the trigger high. The trigger changes at the
  // falling edge, so T is the next rising edge. Until the design reloads, the air counter
  // may still run on the previous trigger's phase.
  longint t_align = -1, t_previous = -1, t_new_at = -1;
  longint lane_edge = -1;                       // index of the last lane_clk rising edge

  always @(posedge lane_clk) lane_edge++;

  // Counted on the reference grid, so a lane_clk slip shows as an offset of the air counter.
  function automatic longint lane_edges_after(input longint t, input longint now_edge);
    longint first = (t - LANE_OFFSET) / LANE_PERIOD + 1;   // first lane edge strictly after t
    if (LANE_OFFSET + first * LANE_PERIOD <= t) first++;
    return now_edge - lane_slipped - first;
  endfunction

  function automatic int frame_offset(input longint t, input int position);
    longint expected = lane_edges_after(t, lane_edge) % FRAME;
    longint diff = (longint'(position) - expected) % FRAME;
    if (diff < 0) diff += FRAME;
    if (diff > FRAME / 2) diff -= FRAME;
    return int'(diff);
  endfunction

  task automatic trigger();
    @(negedge ref_clk);
    frame_trig = 1'b1;
    t_previous = t_align;
    @(posedge ref_clk);
    t_align  = $time;
    t_new_at = $time;
    repeat (8) @(negedge ref_clk);
    frame_trig = 1'b0;
  endtask

  // AIR AND TX MONITOR
  longint freeze_time = -1, start_time = -1;
  int     freeze_slot, freeze_type;
  longint freeze_for [20];
  int     pilot_ends [20];
  initial for (int i = 0; i < 20; i++) begin
    freeze_for[i] = -1;
    pilot_ends[i] = 0;
  end
  always @(negedge lane_clk) if (!lane_rst && pilot_end) pilot_ends[air_slot]++;
  int     events_checked = 0;
  logic [15:0] l_tx_now = 16'd9830;
  longint l_tx_change = -1;
  bit     pilot_seen_end, pilot_seen_deadline;

  always @(negedge lane_clk) monitor_lane();

  task automatic monitor_lane();
    int position, expect_type, tx_expect, lead;
    if (!lane_rst && frame_valid && t_align >= 0) begin
      position = int'(air_slot) * SLOT_CYCLES + int'(air_cycle);
      if (fault("air_position") && lane_edge == 2000000) position++;
      if (fault("air_position") && lane_edge == 2000000) position++;

      // position against the trigger
      begin
        int off = frame_offset(t_align, position);
        if (!slip_window) bool_check_position(off, position);
      end

      // symbols and starts
      `FAST_CHECK(0, "ft.symbol", air_symbol == 3'(symbol_of(int'(air_cycle))) && !(fault("symbol") && lane_edge == 1500000),
            $sformatf("air cycle %0d symbol %0d", air_cycle, air_symbol))
      `FAST_CHECK(1, "ft.symbol_start", air_symbol_start == symbol_start(int'(air_cycle)) && air_slot_start == (air_cycle == 16'd0) &&
                  !(fault("symbol_start") && lane_edge == 1500000),
            $sformatf("air cycle %0d symbol_start %b slot_start %b", air_cycle, air_symbol_start, air_slot_start))

      // pilot events at air cycles 8,832 and 39,552 of pilot slots only
      expect_type = sched_at($time - int'(air_cycle) * LANE_PERIOD, int'(air_slot));
      if (expect_type >= 0) begin
        `FAST_CHECK(2, "ft.air_type", air_type == 2'(expect_type) && !(fault("air_type") && lane_edge == 1500000),
              $sformatf("air slot %0d type %0d, want %0d", air_slot, air_type, expect_type))
        `FAST_CHECK(3, "ft.pilot_end", pilot_end == (expect_type == 1 && air_cycle == 16'd8832) &&
              !(fault("pilot_end") && air_cycle == 16'd8832 && expect_type == 1),
              $sformatf("air slot %0d cycle %0d pilot_end %b", air_slot, air_cycle, pilot_end))
        `FAST_CHECK(4, "ft.weight_deadline", weight_deadline == (expect_type == 1 && air_cycle == 16'd39552) &&
                    !(fault("weight_deadline") && air_cycle == 16'd39552 && expect_type == 1),
              $sformatf("air slot %0d cycle %0d weight_deadline %b", air_slot, air_cycle, weight_deadline))
      end
    end

    // TX counter runs l_tx ahead of the air counter
    if (!lane_rst && frame_valid && tx_valid) begin
      int air_pos = int'(air_slot) * SLOT_CYCLES + int'(air_cycle);
      int tx_pos = int'(tx_slot) * SLOT_CYCLES + int'(tx_cycle);
      lead = l_tx_now > 16'd61439 ? 61439 : int'(l_tx_now);
      tx_expect = (air_pos + lead) % FRAME;
      if (fault("tx_position") && lane_edge == 1500000) tx_pos++;
      if (l_tx_change < 0 || $time > l_tx_change + longint'(SLOT_CYCLES + 16) * LANE_PERIOD)
        `FAST_CHECK(5, "ft.tx_position", tx_pos == tx_expect, $sformatf("TX %0d:%0d, air %0d:%0d, l_tx %0d", tx_slot, tx_cycle,
                                                              air_slot, air_cycle, lead))
      `FAST_CHECK(6, "ft.tx_first", tx_first == (tx_cycle[3:0] == 4'd0) && !(fault("tx_first") && lane_edge == 1500000), $sformatf("tx_cycle %0d tx_first %b", tx_cycle, tx_first))
      expect_type = freeze_for[tx_slot] >= 0 ? sched_at(freeze_for[tx_slot], int'(tx_slot)) : -1;
      if (tx_cycle > 16'd0 && expect_type >= 0)
        `FAST_CHECK(7, "ft.tx_type", tx_type == 2'(expect_type) && !(fault("tx_type") && lane_edge == 1500000),
              $sformatf("TX slot %0d type %0d want %0d", tx_slot, tx_type, expect_type))
      if (tx_cycle == 16'd100 || tx_cycle == 16'(SLOT_CYCLES - 10)) begin
        int next_expect = tx_cycle == 16'd100 ? int'(tx_type) : sched_at($time, (int'(tx_slot) + 1) % 20);
        if (next_expect >= 0)
          `FAST_CHECK(8, "ft.next_type", tx_next_type == 2'(next_expect) && !(fault("next_type") && tx_cycle == 16'd100),
                $sformatf("TX slot %0d cycle %0d next_type %0d want %0d", tx_slot, tx_cycle, tx_next_type, next_expect))
      end

      // slot events against the TX slot start
      if (tx_cycle == 16'd0) begin
        longint slot_edge = $time - LANE_PERIOD / 2;
        if (freeze_time >= 0 && start_time >= 0 && slot_edge - freeze_time < 2 * 896 * LANE_PERIOD) begin
          longint freeze_lead = slot_edge - freeze_time, start_lead = slot_edge - start_time;
          if (fault("pre_slot_start")) start_lead += 10 * LANE_PERIOD;
          if (fault("pre_freeze")) freeze_lead -= 10 * LANE_PERIOD;
          if (fault("pre_slot")) freeze_slot++;
          `FAST_CHECK(9, "ft.pre_freeze_time", freeze_lead >= 896 * LANE_PERIOD - 5 * CORE_PERIOD - LANE_PERIOD &&
                freeze_lead <= 896 * LANE_PERIOD - 2 * CORE_PERIOD + LANE_PERIOD,
                $sformatf("pre_freeze %0d ps before TX slot %0d start", freeze_lead, tx_slot))
          `FAST_CHECK(10, "ft.pre_slot_start_time", start_lead >= 640 * LANE_PERIOD - 5 * CORE_PERIOD - LANE_PERIOD &&
                start_lead <= 640 * LANE_PERIOD - 2 * CORE_PERIOD + LANE_PERIOD,
                $sformatf("pre_slot_start %0d ps before TX slot %0d start", start_lead, tx_slot))
          `FAST_CHECK(11, "ft.pre_slot", freeze_slot == int'(tx_slot) && (freeze_type == int'(tx_type) || sched_at(freeze_time, freeze_slot) < 0),
                $sformatf("events named slot %0d type %0d, TX slot %0d type %0d", freeze_slot, freeze_type, tx_slot, tx_type))
          if (events_checked == 0)
            $display("slot events: pre_freeze %0.3f us and pre_slot_start %0.3f us before the TX slot start",
                     real'(freeze_lead) / 1e6, real'(start_lead) / 1e6);
          events_checked++;
        end
      end
    end
  endtask

  // A ±1 cycle offset is allowed, but it must be the same for every later cycle of that
  // alignment, so a slip of one cycle is caught.
  int     align_offset = 99;
  longint lane_released = -1000000000;
  longint align_of = -2;
  bit     slip_window = 1'b0;           // the mark distance cases check the position themselves

  task automatic bool_check_position(input int off, input int position);
    int off_previous = t_previous >= 0 ? frame_offset(t_previous, position) : 99;
    bit settled = $time > t_new_at + 130 * US;
    if (align_of != t_align && settled && off >= -1 && off <= 1) begin
      align_of = t_align;
      align_offset = off;
      $display("alignment to the trigger at %0.3f ms: air counter %0d lane_clk cycles from the first edge after T",
               real'(t_align) / 1e9, off);
    end
    if (settled && longint'($time) < lane_released + 130 * US)
      `FAST_CHECK(13, "ft.air_position_after_reset", (off == align_offset || align_of != t_align) && off >= -1 && off <= 1,
                  $sformatf("air %0d:%0d is %0d cycles from the trigger's count, %0.3f us after a lane_clk reset",
                            air_slot, air_cycle, off, real'($time - lane_released) / 1e6))
    else if (settled)
      `FAST_CHECK(12, "ft.air_position", (off == align_offset || align_of != t_align) && off >= -1 && off <= 1,
            $sformatf("air %0d:%0d is %0d cycles from the trigger's count", air_slot, air_cycle, off))
    else
      `FAST_CHECK(12, "ft.air_position", (off >= -1 && off <= 1) || (off_previous >= -1 && off_previous <= 1),
            $sformatf("air %0d:%0d matches neither the new nor the previous trigger", air_slot, air_cycle))
  endtask

  always @(negedge core_clk) begin
    if (!core_rst && pre_freeze) begin
      freeze_time = $time - CORE_PERIOD / 2;
      freeze_slot = int'(pre_slot);
      freeze_type = int'(pre_type);
      freeze_for[pre_slot] = freeze_time;
    end
    if (!core_rst && pre_slot_start) start_time = $time - CORE_PERIOD / 2;
  end

  // EARLY PULSES
  // Each early pulse is registered as its consumer does, on the reset of its clock, and the
  // copy must equal the pulse it replaces in every cycle, resets included.
  logic tx_first_registered, pre_slot_start_registered;

  always @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) tx_first_registered <= 1'b0;
    else tx_first_registered <= tx_first_early;
  end

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) pre_slot_start_registered <= 1'b0;
    else pre_slot_start_registered <= pre_slot_start_early;
  end

  always @(negedge lane_clk)
    `FAST_CHECK(14, "ft.tx_first_early", tx_first_registered == tx_first && !(fault("tx_first_early") && lane_edge == 1500000),
                $sformatf("tx_first %b, registered tx_first_early %b", tx_first, tx_first_registered))

  always @(negedge core_clk)
    `FAST_CHECK(15, "ft.pre_slot_start_early",
                pre_slot_start_registered == pre_slot_start && !(fault("pre_slot_start_early") && pre_slot_start),
                $sformatf("pre_slot_start %b, registered pre_slot_start_early %b", pre_slot_start, pre_slot_start_registered))

  // TRIGGER MISSING
  longint missing_rise = -1, missing_fall = -1;
  always @(posedge trig_missing) missing_rise = $time;
  always @(negedge trig_missing) missing_fall = $time;

  // SCENARIO
  longint t0, expect_time, lock_time;
  logic [7:0] count_before, misses_before, realigns_before, jumps_before;

  task automatic wait_until(input longint t);
    if ($time < t) #(t - $time);
  endtask

  // next mark edge on ref_clk, 3,840 ref_clk cycles apart from T
  function automatic longint next_mark();
    return t_align + (($time - t_align) / (3840 * REF_PERIOD) + 1) * 3840 * REF_PERIOD;
  endfunction

  task automatic lane_reset(input longint assert_at, input longint release_at, input string what);
    longint released;
    wait_until(assert_at);
    @(posedge lane_clk);
    #100 lane_rst = 1'b1;
    #(1000);
    check("ft.lane_reset_valid", !frame_valid && !tx_valid && !fault("lane_reset_valid"), "frame_valid or tx_valid high in a lane_clk reset");
    wait_until(release_at);
    @(posedge lane_clk);
    #100 lane_rst = 1'b0;
    if (fault("lane_reset_load")) pll_a_lock = 1'b0;
    released = $time;
    lane_released = $time;
    wait_frame_valid("ft.lane_reset_load", released + 125 * US + 6 * LANE_PERIOD + 2 * LANE_PERIOD);
    $display("lane_clk reset released %s: frame_valid %0.3f us after the release", what, real'($time - released) / 1e6);
    pll_a_lock = 1'b1;
  endtask

  // MARK DISTANCE
  // Distance is the air counter at the compare minus the position the mark implies, so a
  // positive distance is a mark that comes late. A trigger moves in steps of four lane_clk
  // cycles, so each case slips lane_clk in mid-mark and the next mark decides.
  task automatic air_offset(output int off);
    @(negedge lane_clk);
    off = frame_offset(t_align, int'(air_slot) * SLOT_CYCLES + int'(air_cycle));
  endtask

  task automatic slip_lane(input int cycles);
    lane_slip_request = cycles;
    wait (lane_slip_request == 0);
    repeat (2) @(posedge lane_clk);
  endtask

  task automatic mark_distance(input int distance);
    int         applied, off_before, off_slipped, off_after, left, index;
    bit         kept;
    longint     mark;
    logic [7:0] realigns_start;

    // a distance of 3 presented as 2 is what a bound one cycle too wide would keep
    applied = distance;
    if (fault("mark_distance") && (distance == 3 || distance == -3)) applied = distance / 3 * 2;

    // slip in mid-mark
    wait_until(next_mark() + 20 * US);
    slip_window = 1'b1;
    air_offset(off_before);
    realigns_start = realigns;
    slip_lane(applied);
    air_offset(off_slipped);
    check("ft.lane_slip", align_of == t_align && off_before == align_offset && off_slipped == off_before + applied,
          $sformatf("air counter %0d cycles from the trigger's count before a slip of %0d, %0d after, alignment %0d",
                    off_before, applied, off_slipped, align_offset));

    // next mark decides
    mark = next_mark();
    index = int'(((mark - t_align) / (3840 * REF_PERIOD)) % 80);
    wait_until(mark + 5 * US);
    air_offset(off_after);
    kept = distance >= -2 && distance <= 2;
    if (kept)
      check("ft.mark_distance_2", frame_valid && realigns == realigns_start && off_after == off_slipped,
            $sformatf("mark %0d at distance %0d: realigns +%0d, air counter %0d cycles from the trigger's count, want %0d",
                      index, distance, realigns - realigns_start, off_after, off_slipped));
    else
      check("ft.mark_distance_3", frame_valid && realigns == realigns_start + 8'd1 && off_after == align_offset,
            $sformatf("mark %0d at distance %0d: realigns +%0d, air counter %0d cycles from the trigger's count, want %0d",
                      index, distance, realigns - realigns_start, off_after, align_offset));
    $display("mark distance %0d at mark %0d (slot %0d, quarter %0d): realigns +%0d, air counter %0d cycles from the first edge after T",
             distance, index, index / 4, index % 4, realigns - realigns_start, off_after);

    // back on the reference
    wait_until(mark + 20 * US);
    left = off_after - align_offset;
    if (left != 0) begin
      slip_lane(-left);
      air_offset(off_after);
      check("ft.lane_slip", off_after == align_offset,
            $sformatf("air counter %0d cycles from the trigger's count after a slip of %0d back", off_after, -left));
    end
    slip_window = 1'b0;
  endtask

  task automatic wait_frame_valid(input string what, input longint limit);
    longint from = $time;
    while (!frame_valid && $time < limit) @(negedge lane_clk);
    check(what, frame_valid, $sformatf("frame_valid still low %0.3f us after %0.3f ms", real'($time - from) / 1e6, real'(from) / 1e9));
    $display("%s: frame_valid at %0.3f ms", what, real'($time) / 1e9);
  endtask

  initial begin
    int     stop_ms;
    longint late, mark, from;
    if (!$value$plusargs("until=%d", stop_ms)) stop_ms = 1000;

    #(200 * US);
    @(posedge ref_clk);
    #1000 ref_rst = 1'b0;
    @(posedge lane_clk);
    #1000 lane_rst = 1'b0;
    @(posedge core_clk);
    #1000 core_rst = 1'b0;

    // FIRST TRIGGER AND LOAD
    wait_until(300 * US);
    t0 = $time;
    if (fault("first_load")) wait_until(600 * US);
    trigger();
    wait_frame_valid("ft.first_load", t0 + 125 * US + 6 * LANE_PERIOD + 2 * REF_PERIOD);
    check("ft.synced", trig_synced && !fault("synced"), "trig_synced low after the first trigger and mark");
    wait (tx_valid);
    check("ft.tx_valid_rise", (air_slot_start || air_cycle < 16'd4) && !fault("tx_valid_rise"), $sformatf("tx_valid rose at air cycle %0d", air_cycle));

    // SCHEDULE UPDATE in mid-frame: slot 12 becomes a pilot slot, slot 15 calibration
    wait_until(t_align + 5 * MS + 1234567);
    write_schedule({RESET_SCHEDULE[39:32], 2'd3, RESET_SCHEDULE[29:26], 2'd1, RESET_SCHEDULE[23:0]});
    if (fault("schedule_update")) sched_type = RESET_SCHEDULE;
    pilot_ends[12] = 0;
    wait (air_slot == 5'd13);
    check("ft.schedule_update", pilot_ends[12] == 1, $sformatf("%0d pilot_end pulses in slot 12 after it became a pilot slot", pilot_ends[12]));

    // MISSING TRIGGER at the second frame
    wait_until(t_align + FRAME_PS - 50 * US);
    misses_before = trig_misses;
    expect_time = t_align + FRAME_PS;
    wait_until(expect_time + 20 * US);
    check("ft.trig_missing", missing_rise >= 0, "trig_missing never rose");
    if (missing_rise >= 0) begin
      late = missing_rise - expect_time;
      if (fault("trig_missing")) late += 10 * REF_PERIOD;
      $display("trig_missing rose %0.3f us after the expected trigger", real'(late) / 1e6);
      check("ft.trig_missing", late >= 63 * REF_PERIOD && late <= 66 * REF_PERIOD,
            $sformatf("trig_missing %0d ps after the expected trigger, want 64 ref_clk cycles", late));
      check("ft.trig_missing_2us1", late <= 2100 * 1000,
            $sformatf("trig_missing %0d ps after the expected trigger, the specification gives 2.1 us", late));
    end
    wait_until(expect_time + 400 * US);
    check("ft.trig_misses", trig_misses == misses_before + 8'd1 + 8'(fault("trig_misses")) && trig_missing_seen,
          $sformatf("trig_misses %0d, was %0d, trig_missing_seen %b", trig_misses, misses_before, trig_missing_seen));

    // L_TX CHANGE, clamped above 61,439, moves the TX counter at the next air slot start
    jumps_before = tx_jumps;
    l_tx_change = $time;
    if (!fault("l_tx")) begin
      l_tx = 16'd65000;
      l_tx_now = 16'd65000;
    end
    wait_until(l_tx_change + 600 * US);
    check("ft.l_tx", tx_jumps == jumps_before + 8'd1, $sformatf("tx_jumps +%0d after an l_tx change", tx_jumps - jumps_before));
    l_tx_change = $time;
    l_tx = 16'd9830;
    l_tx_now = 16'd9830;
    wait_until(l_tx_change + 600 * US);

    // RESYNC: the third trigger comes 777 ref_clk cycles late, which also clears trig_missing
    wait_until(expect_time + FRAME_PS + (fault("resync") ? REF_PERIOD : 777 * REF_PERIOD) - 2 * REF_PERIOD);
    count_before = trig_resyncs;
    realigns_before = realigns;
    trigger();
    check("ft.trig_missing_clear", !trig_missing && !fault("trig_missing_clear"), "trig_missing still high after a trigger");
    wait_until(t_align + 300 * US);
    check("ft.resync", trig_resyncs == count_before + 8'd1 && realigns == realigns_before + 8'd1,
          $sformatf("trig_resyncs +%0d, realigns +%0d", trig_resyncs - count_before, realigns - realigns_before));

    // MARK DISTANCE: kept within two lane_clk cycles, reloaded at three
    mark_distance(-2);
    mark_distance(2);
    mark_distance(-3);
    mark_distance(3);

    // LANE_CLK RESET ALONE
    // Released just before a mark, then twice in mid-mark one mark apart, so that the
    // synchronized mark toggle leaves reset once equal and once opposite to the source.
    wait_until(t_align + 2 * MS + 1000 * 1000);
    if (stop_ms <= 25) finish_checks();
    mark = next_mark();
    lane_reset(mark - 20 * US, mark - 2 * LANE_PERIOD, "just before a mark");
    mark = next_mark();
    lane_reset(mark + 10 * US, mark + 60 * US, "in mid-mark");
    mark += 3840 * REF_PERIOD;
    lane_reset(mark + 10 * US, mark + 60 * US, "in mid-mark, opposite toggle");
    wait (tx_valid);

    // CORE_CLK RESET ALONE: lane timing runs on, events resume, a schedule write in the
    // first cycle after the reset reaches lane_clk
    realigns_before = realigns;
    wait_until($time + 1 * MS + 333333);
    check("ft.event_overrun", !event_overrun && !fault("event_overrun"), "event_overrun set before any core_clk reset");
    @(posedge core_clk);
    #100 core_rst = 1'b1;
    #(1 * US);
    @(posedge core_clk);
    #100 core_rst = 1'b0;
    write_schedule({RESET_SCHEDULE[39:34], 2'd1, RESET_SCHEDULE[31:0]});   // slot 16 pilot
    pilot_ends[16] = 0;
    wait_until($time + 2 * MS);
    wait (air_slot == 5'd17);
    check("ft.core_reset_first", pilot_ends[16] == 1 && !fault("core_reset_first"),
          $sformatf("%0d pilot_end pulses in slot 16 after a schedule write in the first cycle after the core_clk reset", pilot_ends[16]));
    check("ft.core_reset", realigns == realigns_before && frame_valid && tx_valid && !fault("core_reset"),
          $sformatf("realigns +%0d after a core_clk reset", realigns - realigns_before));

    // REF_CLK RESET ALONE: unsynced until the next trigger and the mark after it, and a
    // trigger edge in the first ref_clk cycle after the reset
    wait_until(t_align + FRAME_PS - 500 * US);
    @(posedge ref_clk);
    #100 ref_rst = 1'b1;
    #(1 * US);
    @(negedge ref_clk);
    frame_trig = !fault("ref_reset_load");        // already high when the reset ends
    t_previous = t_align;
    @(posedge ref_clk);
    #100 ref_rst = 1'b0;
    @(posedge ref_clk);
    t_align  = $time;
    t_new_at = $time;
    repeat (8) @(negedge ref_clk);
    frame_trig = 1'b0;
    from = $time;
    while (frame_valid && $time < from + 130 * US) @(negedge lane_clk);
    if (frame_valid) $display("ref_clk reset: frame_valid still high at %0.3f ms", real'($time) / 1e9);
    else $display("ref_clk reset: frame_valid low at %0.3f ms", real'($time) / 1e9);
    wait_frame_valid("ft.ref_reset_load", t_align + 260 * US);

    // REFERENCE LOSS AND RETURN (design review 7)
    // The reference stops, PLL A unlocks and holds lane_clk and core_clk in reset. The
    // reference returns with a trigger at a new phase while PLL A is still relocking.
    wait_until($time + 2 * MS);
    ref_running = 1'b0;
    pll_a_lock = 1'b0;
    lane_rst = 1'b1;
    core_rst = 1'b1;
    #(2 * MS);
    ref_running = 1'b1;
    #(50 * US + 12345 * REF_PERIOD);
    trigger();
    #(300 * US);
    pll_a_lock = !fault("realign_after_loss");
    lock_time = $time;
    repeat (3) @(posedge lane_clk);
    #100 lane_rst = 1'b0;
    lane_released = $time;
    repeat (3) @(posedge core_clk);
    #100 core_rst = 1'b0;
    wait_frame_valid("ft.realign_after_loss", lock_time + 125 * US + 6 * LANE_PERIOD + 4 * LANE_PERIOD);
    $display("reference return: frame_valid %0.3f us after PLL A lock, %0.3f us after the first trigger",
             real'($time - lock_time) / 1e6, real'($time - t_align) / 1e6);
    wait_until($time + 800 * US);

    check("ft.events_seen", events_checked >= 40 && !fault("events_seen"), $sformatf("%0d slot starts with events checked", events_checked));
    finish_checks();
  end

  initial begin
    if (fault("timeout")) #(10 * MS);
    else #(100 * MS);
    check("ft.timeout", 1'b0, "scenario did not finish");
    finish_checks();
  end

endmodule
