`timescale 1ps / 1fs
module tb_radio_rx;
  import rx_bench_pkg::*;

  `include "checks.svh"

  localparam int         MAX_BLOCKS  = 131072;
  localparam int         NEVER       = 1 << 30;
  localparam logic [39:0] SCHEDULE   = 40'hAA_801A_A801;
  localparam int         LOCK_CYCLES = 16 + 3072 + 70300 + 2064 + 1024 + 20 + 1024;
  localparam real        FRAME_PS    = 10.0e9;

  // CLOCKS AND RESETS
  logic sys_clk = 1'b0, core_clk = 1'b0;
  logic board_rst = 1'b1;
  logic rx_request = 1'b0;                  // DOMAIN_RESET bit 4

  always #4000.0 sys_clk = ~sys_clk;
  always #5425.347 core_clk = ~core_clk;

  logic sys_rst, core_rst;

  reset_sync u_sys_rst (.clk(sys_clk), .arst(board_rst), .rst(sys_rst));
  reset_sync u_core_rst (.clk(core_clk), .arst(board_rst), .rst(core_rst));

  // RADIO RX CLOCK
  logic             radio_clock;
  logic [LANES-1:0] radio_data;
  logic             rx_stop, rx_gear_rst, rx_ready, rx_eclk, rx_sclk, rx_rst;
  logic [LANES:0]   rx_rst_front;

  ECLKSYNCB u_rx_sync (.ECLKI(radio_clock), .STOP(rx_stop), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) u_rx_div (
      .CLKI(rx_eclk), .RST(rx_gear_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
  );

  gear_sync u_rx_gear (
      .clk(sys_clk), .rst(sys_rst), .hold(rx_request),
      .eclk_stop(rx_stop), .gear_rst(rx_gear_rst), .ready(rx_ready)
  );

  reset_sync #(.COPIES(16)) u_rx_rst (
      .clk(rx_sclk), .arst(board_rst || rx_request || !rx_ready), .rst({rx_rst_front, rx_rst})
  );

  // LANES
  logic [4*LANES-1:0] lane_q;
  logic [LANES-1:0]   lane_alignwd, lane_loadn, lane_move, lane_direction, lane_cflag;
  int                 model_taps [LANES];    // the delay line and gearbox as the bench set them
  logic [1:0]         model_slips [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bench_rx_lane u_lane (
        .pad            (radio_data[lane]),
        .eclk           (rx_eclk),
        .sclk           (rx_sclk),
        .gear_rst       (rx_gear_rst),
        .alignwd        (lane_alignwd[lane]),
        .delay_loadn    (lane_loadn[lane]),
        .delay_move     (lane_move[lane]),
        .delay_direction(lane_direction[lane]),
        .delay_cflag    (lane_cflag[lane]),
        .q              (lane_q[4*lane +: 4])
    );

    assign model_taps[lane]  = u_lane.tap;
    assign model_slips[lane] = u_lane.u_gearbox.slip;
  end

  // UNIT
  logic        rx_lock, far_lock, far_lock_stable, far_train, far_mute, rf_relock;
  logic [1:0]  rf_epoch, cal_echo;
  logic [4:0]  last_slot;
  logic [11:0] last_block;
  logic [15:0] crc_errors, lock_losses, fifo_drops;
  logic [3:0]  train_step;
  logic [7*LANES-1:0] lane_tap;
  logic [2*LANES-1:0] lane_slip, lane_word_delay;
  logic [LANES-1:0]   lane_at_end;
  logic        smp_valid, core_rf_relock;
  logic [71:0] smp_data;
  logic [17:0] smp_index;
  logic [4:0]  smp_slot;
  logic [1:0]  smp_type;

  rx_link u_rx_link (
      .rx_sclk, .rx_rst, .rx_rst_front,
      .lane_q, .lane_alignwd,
      .lane_delay_loadn    (lane_loadn),
      .lane_delay_move     (lane_move),
      .lane_delay_direction(lane_direction),
      .lane_delay_cflag    (lane_cflag),
      .rx_lock, .far_lock, .far_lock_stable, .far_train, .far_mute, .rf_epoch, .rf_relock,
      .cal_echo, .last_slot, .last_block, .crc_errors, .lock_losses, .fifo_drops, .train_step,
      .lane_tap, .lane_slip, .lane_word_delay, .lane_at_end,
      .core_clk, .core_rst,
      .sched_type(SCHEDULE),
      .smp_valid, .smp_data, .smp_index, .smp_slot, .smp_type, .core_rf_relock
  );

  // REGISTER PORT
  logic        link_req, link_we, link_hold, link_ack, link_ready;
  logic [16:0] link_addr;
  logic [31:0] link_wdata, link_rdata;
  logic [1:0]  link_status;

  regs_rx u_regs_rx (
      .clk(rx_sclk), .rst(rx_rst),
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold, .link_ack, .link_ready,
      .link_status, .link_rdata,
      .rx_lock, .far_lock, .far_lock_stable, .far_train, .far_mute, .rf_epoch,
      .train_state(train_step),
      .last_slot, .last_block, .crc_errors, .lock_losses, .fifo_drops, .rf_relock,
      .lane_tap, .lane_slip, .lane_word_delay, .lane_at_end
  );

  logic        host_start = 1'b0, host_we = 1'b0;
  logic [16:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_busy, host_done;
  logic [2:0]  host_status;
  logic [31:0] host_rdata;

  reg_link_host u_host (
      .clk(sys_clk), .rst(sys_rst),
      .start(host_start), .we(host_we), .addr(host_addr), .wdata(host_wdata),
      .busy(host_busy), .done(host_done), .status(host_status), .rdata(host_rdata),
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold, .link_ack, .link_ready,
      .link_status, .link_rdata
  );

  localparam logic [2:0] ST_OK = 3'd0, ST_TIMEOUT = 3'd1, ST_BADADDR = 3'd2, ST_ABORTED = 3'd4;

  // RADIO
  radio_source #(.MAX_BLOCKS(MAX_BLOCKS)) u_radio (
      .card_lock(rx_lock), .clock_pad(radio_clock), .data_pad(radio_data)
  );

  // BENCH VIEW OF THE UNIT
  // Planted faults change only what the checks see.
  logic seen_lock, seen_relock, seen_valid;
  bit   locked_once = 1'b0;
  int   observed_words = 0;
  bit   verbose = 1'b0;

  initial verbose = $test$plusargs("verbose");

  always @(posedge rx_lock) locked_once = 1'b1;

  assign seen_lock   = rx_lock || (fault("lock_stuck") && locked_once);
  assign seen_relock = rf_relock && !fault("relock_missing");

  logic       seen_far_lock, seen_far_mute, seen_core_relock;
  logic [1:0] seen_cal;
  logic [3:0] seen_step;
  logic [11:0] seen_block;

  assign seen_far_lock    = far_lock || (fault("far_lock_stuck") && locked_once);
  assign seen_far_mute    = far_mute && !fault("mute_clear");
  assign seen_core_relock = core_rf_relock && !fault("core_relock_missing");
  assign seen_cal         = cal_echo ^ {1'b0, fault("header_cal")};
  assign seen_step        = train_step | (fault("step_twohot") ? 4'b0001 : 4'b0000);
  assign seen_block       = last_block + (fault("position_ahead") ? 12'd2 : 12'd0);

  // EXPECTED STATE
  int exp_crc_errors = 0;
  int exp_lock_losses = 0;
  int exp_relocks = 0;
  int lock_falls = 0;                       // falls of rx_lock outside a reset
  int relock_pulses = 0, core_relock_pulses = 0;
  int expected_relock_pulses = 0;
  int resets_seen = 0;

  // Blocks from disturb_from up to disturb_until may be lost. Blocks from drop_from on
  // must be dropped until the next lock.
  int disturb_from = NEVER, disturb_until = NEVER;
  int drop_from = NEVER;
  bit must_drop [MAX_BLOCKS];
  bit unchecked [MAX_BLOCKS];               // payload cut by a clock stop, see step_clock_gap
  bit required [MAX_BLOCKS];

  function automatic bit disturbed(input int number);
    return number >= disturb_from && number < disturb_until;
  endfunction

  // RX_SCLK MONITOR
  longint  sclk_count = 0;
  longint  restart_count = 0;               // sclk count at the last reset release or lock loss
  realtime lock_rise_time = 0, lock_fall_time = 0, reset_end_time = 0;
  longint  lock_rise_count = 0;
  int      relock_at_rise = 0;
  logic    lock_last = 1'b0;
  logic    lock_was_clear = 1'b0;            // far_lock may follow rx_lock one cycle late
  logic [3:0] step_last = 4'd0;
  longint  step_entry = 0;
  logic [16:0] position_last = '1;
  int      header_check_due = -1;
  logic    ack_last = 1'b0;

  function automatic longint step_bound(input logic [3:0] step);
    case (step)
      4'b0001: return 16 + 3072 + 70300 + 2064;
      4'b0010: return 1024 + 20;
      4'b0100: return 1024;
      default: return 0;
    endcase
  endfunction

  always @(negedge rx_rst) begin
    restart_count  = sclk_count;
    reset_end_time = $realtime;
  end

  always @(posedge rx_sclk) begin
    sclk_count++;

    if (fault("slow_lock") && sclk_count == restart_count + 1) restart_count = restart_count - 5000;
    if (seen_lock && !lock_last) begin
      lock_rise_time  = $realtime;
      lock_rise_count = sclk_count;
      relock_at_rise  = relock_pulses;
      check("rx.lock_time", sclk_count - restart_count <= LOCK_CYCLES,
            $sformatf("lock after %0d rx_sclk cycles, bound %0d", sclk_count - restart_count, LOCK_CYCLES));
    end
    if (!seen_lock && lock_last && !rx_rst) begin
      lock_fall_time = $realtime;
      restart_count  = sclk_count;
      lock_falls++;
      if (fault("extra_fall")) lock_falls++;
    end
    lock_last = seen_lock;

    if (seen_relock) relock_pulses++;

    if (!rx_lock && !lock_was_clear) lock_was_clear = 1'b1;
    else if (!rx_lock) check("rx.far_lock_cleared", !seen_far_lock, "far_lock set a cycle after rx_lock cleared");
    if (rx_lock) lock_was_clear = 1'b0;
    if (rx_rst) check("rx.far_mute_reset", seen_far_mute === 1'b1, "far_mute clear in reset");

    check("rx.train_step", $onehot(seen_step) && (seen_step[3] == rx_lock),
          $sformatf("train_step %b with rx_lock %b", seen_step, rx_lock));
    if (!rx_rst && train_step != step_last) begin
      if (step_last != 4'b1000 && $onehot(step_last))
        check("rx.step_time", sclk_count - step_entry + (fault("long_step") ? 1100 : 0) <= step_bound(step_last),
              $sformatf("step %b lasted %0d cycles, bound %0d", step_last, sclk_count - step_entry,
                        step_bound(step_last)));
      step_entry = sclk_count;
      if (verbose) $display("%0.3f us: train_step %b, taps %h, slips %h, word delays %h", $realtime / 1.0e6,
                            train_step, lane_tap, lane_slip, lane_word_delay);
    end
    if (rx_rst) step_entry = sclk_count;
    step_last = train_step;

    // Status from the header whose position was just taken, two cycles later
    if (header_check_due == 0 && rx_lock && !rx_rst) check_header_status();
    if (header_check_due >= 0) header_check_due--;
    if (!rx_rst && rx_lock && {last_slot, seen_block} != position_last) header_check_due = 1;
    position_last = {last_slot, seen_block};
  end

  task automatic check_header_status();
    int number;
    logic [27:0] field;
    if (last_slot >= 5'(SLOTS) || seen_block >= 12'(BLOCKS_A_SLOT)) begin
      check("rx.position", 1'b0, $sformatf("status took slot %0d block %0d", last_slot, seen_block));
      return;
    end
    number = u_radio.last_sent[int'(last_slot) * BLOCKS_A_SLOT + int'(seen_block)];
    check("rx.position", number >= 0 && !u_radio.sent_bad[number] && u_radio.line_age(number) < 3.0 * BLOCK_PS,
          $sformatf("status at slot %0d block %0d, sent as block %0d", last_slot, seen_block, number));
    if (number < 0) return;
    field = u_radio.sent_field[number];
    check("rx.header_status",
          far_lock == field[18] && far_train == field[17] && far_mute == field[19]
          && rf_epoch == field[21:20] && seen_cal == field[23:22],
          $sformatf("lock %b train %b mute %b epoch %0d cal %0d against header %07h",
                    far_lock, far_train, far_mute, rf_epoch, seen_cal, field));
  endtask

  // SYS_CLK MONITOR
  // The register port accepts nothing while rx_sclk is in reset.
  logic reset_last = 1'b1;

  always @(posedge sys_clk) begin
    if (rx_rst && reset_last) begin
      check("rx.register_port_in_reset", !(link_ready || fault("ready_in_reset")) && link_ack == ack_last,
            $sformatf("link_ready %b, link_ack %b after %b in reset", link_ready, link_ack, ack_last));
    end
    ack_last   = link_ack;
    reset_last = rx_rst;
  end

  // CORE_CLK MONITOR
  typedef struct {
    longint  key;
    realtime pushed;
  } word_entry_t;

  word_entry_t pending[$];
  longint      last_key = -1;

  realtime reset_start_time = 0;

  always @(posedge rx_rst) begin
    reset_start_time = $realtime;
    pending.delete();
    last_key = -1;
  end

  always @(posedge core_clk) begin
    seen_valid = smp_valid || (fault("valid_in_reset") && rx_rst);
    if (rx_rst || core_rst)
      check("rx.no_samples_in_reset", !seen_valid,
            $sformatf("smp_valid with slot %0d index %0d, %0.1f ns after rx_rst rose", smp_slot, smp_index,
                      ($realtime - reset_start_time) / 1.0e3));
    if (seen_core_relock) core_relock_pulses++;
    if (seen_valid && !(rx_rst || core_rst)) begin
      observed_words++;
      if (!(fault("drop_word") && observed_words == 300)) take_word(smp_slot, smp_index, smp_data, smp_type);
      if (fault("repeat_word") && observed_words == 120) take_word(smp_slot, smp_index, smp_data, smp_type);
    end
  end

  task automatic take_word(input logic [4:0] slot, input logic [17:0] index, input logic [71:0] data,
                           input logic [1:0] kind);
    int     number [3];
    logic [71:0] expected;
    longint key;
    bit     bad = 1'b0;
    bit     known = 1'b1;

    if (fault("data_bit") && observed_words == 200) data[29] = !data[29];
    if (fault("index_range") && observed_words == 150) index = 18'd134403;
    if (fault("type_wrong") && observed_words == 100) kind = kind ^ 2'd1;

    check("rx.index_range", index % 3 == 0 && index < SAMPLES_A_SLOT && slot < SLOTS,
          $sformatf("word at slot %0d index %0d", slot, index));
    if (index >= SAMPLES_A_SLOT || slot >= SLOTS) return;
    check("rx.sample_type", kind == SCHEDULE[2*slot +: 2], $sformatf("type %0d in slot %0d", kind, slot));

    for (int i = 0; i < 3; i++) begin
      int n = int'(index) + i;
      number[i] = u_radio.last_sent[int'(slot) * BLOCKS_A_SLOT + n / 35];
      if (number[i] < 0) begin
        known = 1'b0;
      end else begin
        expected[24*i +: 24] = sample_value(frame_of(u_radio.start_position + number[i]), slot, n);
        bad = bad || u_radio.sent_bad[number[i]] || !u_radio.sent_data[number[i]] || must_drop[number[i]];
      end
    end

    if (!known || !(unchecked[number[0]] || unchecked[number[2]]))
    check("rx.samples_exact", known && data == expected,
          known ? $sformatf("slot %0d index %0d: got %018h, sent %018h", slot, index, data, expected)
                : $sformatf("slot %0d index %0d: no such block was sent", slot, index));
    if (!known) return;
    check("rx.bad_blocks_dropped", !bad,
          $sformatf("slot %0d index %0d comes from block %0d, which is not good", slot, index, number[2]));
    if (fault("join_gap") && observed_words > 250 && number[2] != number[0]) number[0] = number[0] - 1;
    check("rx.word_blocks_consecutive", number[2] - number[0] == (int'(index + 2) / 35 - int'(index) / 35),
          $sformatf("slot %0d index %0d joins sent blocks %0d and %0d", slot, index, number[0], number[2]));

    key = (longint'(number[2]) << 18) | longint'(index);
    check("rx.samples_order", key > last_key, $sformatf("slot %0d index %0d after key %0h", slot, index, last_key));
    last_key = key;

    while (pending.size() > 0 && pending[0].key < key) begin
      check("rx.samples_complete", 1'b0,
            $sformatf("word %0d of block %0d missing", pending[0].key & 18'h3ffff, pending[0].key >> 18));
      void'(pending.pop_front());
    end
    if (pending.size() > 0 && pending[0].key == key) begin
      check("rx.samples_complete", 1'b1, "");
      void'(pending.pop_front());
    end
  endtask

  // REQUIRED WORDS
  // A block is required when it was sent as data while we were locked, its header and the
  // next one were clean and no disturbance covers it. Every word made only of required
  // blocks must come out.
  always @(u_radio.block_start) begin
    int number = u_radio.current_block;
    if (number >= drop_from) must_drop[number] = 1'b1;
    if (number >= 1) mark_required(number - 1);
  end

  task automatic mark_required(input int number);
    int position, block, first;
    position = u_radio.start_position + number;
    block    = block_of(position);
    required[number] = u_radio.sent_data[number] && !u_radio.sent_bad[number] && !must_drop[number]
                       && u_radio.sent_locked[number] && u_radio.sent_locked[number + 1]
                       && !disturbed(number) && !disturbed(number + 1) && !rx_rst;
    if (!required[number]) return;
    first = 35 * block - 2;
    if (first < 0) first = 0;
    first = ((first + 2) / 3) * 3;
    for (int n = first; n + 2 <= 35 * block + 34; n += 3) begin
      if (n / 35 < block && (number == 0 || !required[number - 1])) continue;
      pending.push_back('{key: (longint'(number) << 18) | longint'(n), pushed: $realtime});
    end
  endtask

  task automatic flush_required(input string context_name);
    while (pending.size() > 0 && $realtime - pending[0].pushed > 4.0 * BLOCK_PS) begin
      check("rx.samples_complete", 1'b0,
            $sformatf("%s: word %0d of block %0d never came", context_name,
                      pending[0].key & 18'h3ffff, pending[0].key >> 18));
      void'(pending.pop_front());
    end
  endtask

  // REGISTER ACCESS
  // Accesses are launched from a clocked driver, because a bench process woken by a
  // signal of another clock resumes one evaluation late under Verilator.
  typedef enum int {PLAIN, WITH_RESET, AFTER_RESET} access_kind_t;

  bit           access_pending = 1'b0, access_issued = 1'b0;
  access_kind_t access_kind = PLAIN;
  bit           access_write;
  int           access_address;
  logic [31:0]  access_value, access_data;
  logic [2:0]   access_status;
  int           access_cycles;

  always @(posedge sys_clk) begin
    host_start <= 1'b0;
    if (access_pending && !access_issued && !host_busy && (access_kind != AFTER_RESET || !rx_rst)) begin
      host_start    <= 1'b1;
      host_we       <= access_write;
      host_addr     <= 17'(access_address);
      host_wdata    <= access_value;
      access_issued = 1'b1;
      access_cycles = 0;
      if (access_kind == WITH_RESET && !fault("late_cut")) rx_request <= 1'b1;
    end else if (access_issued) begin
      access_cycles++;
      if (access_kind == PLAIN && fault("short_hold") && rx_request && access_cycles == 600) rx_request <= 1'b0;
      if (access_kind == AFTER_RESET && fault("access_in_reset") && access_cycles == 20) rx_request <= 1'b1;
      if (access_kind == AFTER_RESET && fault("access_in_reset") && access_cycles == 40) rx_request <= 1'b0;
      if (host_done) begin
        access_status  = host_status;
        access_data    = host_rdata;
        access_issued  = 1'b0;
        access_pending = 1'b0;
      end
    end
  end

  task automatic reg_access(input bit write, input int address, input logic [31:0] value,
                            input access_kind_t kind, output logic [2:0] status, output logic [31:0] data,
                            output int cycles);
    access_write   = write;
    access_address = address;
    access_value   = value;
    access_kind    = kind;
    access_pending = 1'b1;
    while (access_pending) @(posedge sys_clk);
    status = access_status;
    data   = access_data;
    cycles = access_cycles;
  endtask

  function automatic logic [31:0] read_value_fault(input int address, input logic [31:0] data);
    if (fault("tap_offset") && address == 32'h4013) data[6:0] = data[6:0] + 7'd1;
    if (fault("slip_off") && address == 32'h4012) data[9:8] = data[9:8] + 2'd1;
    if (fault("word_delay_off") && address == 32'h4015) data[13:12] = data[13:12] ^ 2'd1;
    if (fault("lane_bit7") && address == 32'h4011) data[7] = 1'b1;
    if (fault("status_bit") && address == 32'h4000) data[4] = !data[4];
    if (fault("position_old") && address == 32'h4001) data[11:0] = data[11:0] - 12'd10;
    if (fault("fifo_drop") && address == 32'h4004) data = data + 1;
    if (fault("relock_count") && address == 32'h4005) data = data + 1;
    return data;
  endfunction

  task automatic read_register(input int address, output logic [31:0] data, output logic [2:0] status);
    int cycles;
    reg_access(1'b0, address, '0, PLAIN, status, data, cycles);
    data = read_value_fault(address, data);
    if (fault("bad_address_ok") && address == 32'h4006) status = ST_OK;
  endtask

  // REGISTER CHECKS
  // Counters and status against the bench's own record of what it sent.
  int  far_lock_blocks = 0;                // blocks sent with LOCK set while we were locked

  always @(u_radio.block_start) begin
    int number = u_radio.current_block;
    if (u_radio.sent_field[number][18] && u_radio.sent_locked[number] && !u_radio.sent_bad[number])
      far_lock_blocks++;
    else
      far_lock_blocks = 0;
  end

  task automatic check_registers(input string context_name);
    logic [31:0] data;
    logic [2:0]  status;
    int          first_block, last_block_seen, number;
    int          deskew [LANES];

    expect_checks({"rx.reg_status rx.reg_position rx.reg_crc_errors rx.reg_lock_losses rx.reg_fifo_drops ",
                   "rx.reg_relocks rx.reg_bad_address rx.reg_write_ignored rx.lane_tap_register ",
                   "rx.lane_tap_centre rx.lane_slip_register rx.lane_unused_bits rx.lane_deskew"});

    read_register(32'h4000, data, status);
    check("rx.reg_status", status == ST_OK && data[0] == 1'b1 && data[1] == u_radio.radio_lock
          && (far_lock_blocks < 62 || far_lock_blocks > 70 || data[2] == (far_lock_blocks >= 64))
          && data[3] == u_radio.train_now && data[4] == u_radio.mute && data[9:8] == u_radio.epoch
          && data[15:12] == 4'b1000 && data[31:16] == 0 && data[11:10] == 0 && data[7:5] == 0,
          $sformatf("%s: RX_STATUS %08h status %0d", context_name, data, status));

    first_block = u_radio.current_block;
    read_register(32'h4001, data, status);
    last_block_seen = u_radio.current_block;
    number = data[20:16] < SLOTS && data[11:0] < BLOCKS_A_SLOT
             ? u_radio.last_sent[int'(data[20:16]) * BLOCKS_A_SLOT + int'(data[11:0])] : -1;
    check("rx.reg_position", status == ST_OK && number >= first_block - 3 && number <= last_block_seen
          && data[31:21] == 0 && data[15:12] == 0,
          $sformatf("%s: RX_POSITION %08h is block %0d, sent %0d to %0d", context_name, data, number,
                    first_block, last_block_seen));

    read_register(32'h4002, data, status);
    check("rx.reg_crc_errors", status == ST_OK && data == 32'(exp_crc_errors),
          $sformatf("%s: RX_CRC_ERRORS %0d, expected %0d", context_name, data, exp_crc_errors));
    read_register(32'h4003, data, status);
    check("rx.reg_lock_losses", status == ST_OK && data == 32'(exp_lock_losses),
          $sformatf("%s: RX_LOCK_LOSSES %0d, expected %0d", context_name, data, exp_lock_losses));
    read_register(32'h4004, data, status);
    check("rx.reg_fifo_drops", status == ST_OK && data == 0,
          $sformatf("%s: RX_FIFO_DROPS %0d", context_name, data));
    read_register(32'h4005, data, status);
    check("rx.reg_relocks", status == ST_OK && data == 32'(exp_relocks),
          $sformatf("%s: RX_RELOCKS %0d, expected %0d", context_name, data, exp_relocks));

    for (int lane = 0; lane < LANES; lane++) begin
      int tap, model_tap, centre, other_centre, model_slip;
      real skew;
      read_register(32'h4010 + lane, data, status);
      tap = int'(data[6:0]);
      model_tap  = model_taps[lane];
      model_slip = int'(model_slips[lane]);
      skew   = u_radio.lane_skew(lane, 64 * longint'(u_radio.current_block))
               + (fault("skew_shift") && lane == 4 ? 500.0 : 0.0);
      predicted_centres(skew, u_radio.jitter_ps, centre, other_centre);
      check("rx.lane_tap_register", status == ST_OK && tap == model_tap,
            $sformatf("%s: RX_LANE%0d tap %0d, DELAYF at %0d", context_name, lane, tap, model_tap));
      check("rx.lane_tap_centre", (tap >= centre - 2 && tap <= centre + 2)
            || (other_centre >= 0 && tap >= other_centre - 2 && tap <= other_centre + 2),
            $sformatf("%s: lane %0d at tap %0d, eye centre %0d (or %0d) for %0.0f ps of skew", context_name,
                      lane, tap, centre, other_centre, skew));
      check("rx.lane_slip_register", int'(data[9:8]) == model_slip,
            $sformatf("%s: RX_LANE%0d slip %0d, gearbox at %0d", context_name, lane, data[9:8], model_slip));
      check("rx.lane_unused_bits", data[31:17] == 0 && data[15:14] == 0 && data[11:10] == 0 && data[7] == 0,
            $sformatf("%s: RX_LANE%0d %08h", context_name, lane, data));
      deskew[lane] = model_slip - lane_lag(skew + TAP_PS * model_tap) - 4 * int'(data[13:12]);
    end
    foreach (deskew[lane])
      check("rx.lane_deskew", deskew[lane] == deskew[0],
            $sformatf("%s: lane %0d lands %0d bits from lane 0", context_name, lane, deskew[lane] - deskew[0]));

    read_register(32'h4006, data, status);
    check("rx.reg_bad_address", status == ST_BADADDR, $sformatf("%s: 0x4006 status %0d", context_name, status));
    read_register(32'h401E, data, status);
    check("rx.reg_bad_address", status == ST_BADADDR, $sformatf("%s: 0x401E status %0d", context_name, status));
    begin
      int cycles;
      reg_access(1'b1, 32'h4002, 32'h0000_1234, PLAIN, status, data, cycles);
      read_register(32'h4002, data, status);
      if (fault("write_sticks")) data = 32'h0000_1234;
      check("rx.reg_write_ignored", status == ST_OK && data == 32'(exp_crc_errors),
            $sformatf("%s: RX_CRC_ERRORS %0d after a write", context_name, data));
    end
  endtask

  // SCENARIO STEPS
  // Each step names its checks first, so that one it never reaches fails.
  function automatic void expect_checks(input string names);
    string name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == " ") begin
        if (name != "") expect_check(name);
        name = "";
      end else begin
        name = {name, names[i]};
      end
    end
  endfunction

  task automatic wait_blocks(input int count);
    int target = u_radio.current_block + count;
    while (u_radio.current_block < target) @(u_radio.block_start);
  endtask

  task automatic wait_lock(input string context_name, input realtime since, input bit after_reset);
    realtime started = $realtime;
    while (!seen_lock && $realtime - started < FRAME_PS) @(posedge sys_clk);
    check("rx.realign_frame", seen_lock && $realtime - since <= FRAME_PS,
          $sformatf("%s: no lock %0.1f us after the link returned", context_name, ($realtime - since) / 1.0e6));
    if (!seen_lock) return;
    drop_from = NEVER;
    @(posedge rx_sclk);
    #1;
    $display("%s: locked at %0.3f us, %0d rx_sclk cycles after the restart", context_name,
             lock_rise_time / 1.0e6, lock_rise_count - restart_count);

    // far end sees LOCK, stops training after 64 blocks, status follows
    while (u_radio.train_now) @(u_radio.block_start);
    wait_blocks(4);
    check("rx.far_lock_stable",
          (far_lock_stable ^ fault("stable_flip")) == u_radio.radio_lock,
          $sformatf("%s: far_lock_stable %b with LOCK %b from the radio", context_name, far_lock_stable,
                    u_radio.radio_lock));
    if (after_reset) begin
      check("rx.relock_first_header", relock_pulses == relock_at_rise + 1,
            $sformatf("%s: %0d rf_relock pulses since lock, 1 expected", context_name, relock_pulses - relock_at_rise));
    end
    disturb_until = u_radio.current_block;
  endtask

  task automatic wait_fall(input string context_name, input realtime last_good);
    realtime started = $realtime;
    int      falls = lock_falls;
    while (lock_falls == falls && $realtime - started < 20.0 * BLOCK_PS) @(posedge sys_clk);
    if (lock_falls == falls) begin
      check("rx.loss_detect", 1'b0, $sformatf("%s: lock held 20 blocks after the last good header", context_name));
      return;
    end
    $display("%s: lock fell %0.1f ns after the last good header", context_name, (lock_fall_time - last_good) / 1.0e3);
    check("rx.loss_detect", lock_fall_time - last_good <= 4.0 * BLOCK_PS + 12.0 * SCLK_PS,
          $sformatf("%s: lock fell %0.1f ns after the last good header, bound %0.1f ns", context_name,
                    (lock_fall_time - last_good) / 1.0e3, (4.0 * BLOCK_PS + 12.0 * SCLK_PS) / 1.0e3));
  endtask

  task automatic step_slip(input int lane);
    int first;

    expect_checks("rx.loss_detect");
    first = u_radio.current_block + 2;
    u_radio.slip_lane  = lane;
    u_radio.slip_block = first;
    must_drop[first - 1] = 1'b1;
    drop_from     = first;
    disturb_from  = first - 1;
    disturb_until = NEVER;
    if (!fault("loss_uncounted")) exp_lock_losses++;
    while (u_radio.current_block <= first) @(u_radio.block_start);
    wait_fall("slip", u_radio.sent_time[first - 1]);
    wait_lock("slip", u_radio.sent_time[first], 1'b0);
  endtask

  task automatic step_clock_gap(input real length_us, input int aligned);
    int first, blocks;
    realtime returned;

    expect_checks(aligned ? "rx.lock_kept_gap" : "rx.loss_detect");
    first  = u_radio.current_block + 2;
    blocks = int'($ceil(length_us * 1.0e6 / BLOCK_PS));
    u_radio.gap_first_bit = 64 * longint'(first) + (aligned ? (fault("gap_unaligned") ? 1 : 0) : 30);
    u_radio.gap_end_bit   = 64 * longint'(first + blocks);
    disturb_from  = first - 1;
    disturb_until = aligned ? first + blocks + 2 : NEVER;

    // A lane that lags the clock by L bits loses the last L bits before the clock stops and
    // reads the held level in their place. The header after the gap is intact, so the block
    // before it is taken with those bits wrong and is not compared.
    if (aligned) unchecked[first - 1] = 1'b1;
    if (!aligned) begin
      drop_from = first;
      exp_lock_losses++;
    end
    while (u_radio.current_block < first + blocks) @(u_radio.block_start);
    returned = u_radio.sent_time[first + blocks];
    if (aligned) begin
      wait_blocks(40);
      check("rx.lock_kept_gap", seen_lock && lock_rise_time < returned - length_us * 1.0e6,
            "lock lost over a block-aligned clock gap");
    end else begin
      wait_fall("clock gap", returned);
      wait_lock("clock gap", returned - (fault("late_return") ? 9.8e9 : 0.0), 1'b0);
    end
  endtask

  task automatic step_crc(input int count);
    int first = u_radio.current_block + 3;
    for (int i = 0; i < count; i++) begin
      u_radio.crc_fault[first + 7 * i] = 1'b1;
      exp_crc_errors++;
    end
    u_radio.index_fault[first + 7 * count] = 8'd1;
    u_radio.index_fault[first + 7 * count + 9] = 8'd2;
    exp_crc_errors += 2;
    if (fault("crc_uncounted")) u_radio.crc_fault[first + 7 * count + 20] = 1'b1;
    wait_blocks(7 * count + 30);

    // A word of the first failed block, as a unit that kept the block would emit it
    if (fault("keep_bad_block")) begin
      int          position, slot, index;
      logic [71:0] data;
      position = u_radio.start_position + first;
      slot     = slot_of(position);
      index    = ((35 * block_of(position) + 2) / 3) * 3;
      for (int i = 0; i < 3; i++) data[24*i +: 24] = sample_value(frame_of(position), slot, index + i);
      take_word(5'(slot), 18'(index), data, SCHEDULE[2*slot +: 2]);
    end
  endtask

  task automatic step_epoch(input int value);
    int count_before = relock_pulses, core_count_before = core_relock_pulses, first;
    u_radio.epoch = 2'(value);
    first = u_radio.current_block + 1;
    exp_relocks++;
    expected_relock_pulses++;
    wait_blocks(5);
    check("rx.relock_epoch", relock_pulses == count_before + 1,
          $sformatf("%0d rf_relock pulses within 4 blocks of EPOCH %0d", relock_pulses - count_before, value));
    wait_blocks(2);
    check("rx.relock_core", core_relock_pulses == core_count_before + 1,
          $sformatf("%0d core_rf_relock pulses for one EPOCH change", core_relock_pulses - core_count_before));
  endtask

  task automatic step_domain_reset(input real hold_us);
    logic [2:0]  status;
    logic [31:0] data;
    int          cycles;
    realtime     released, asserted;

    expect_checks({"rx.access_aborted rx.access_in_reset rx.access_after_reset rx.status_after_reset ",
                   "rx.counters_after_reset"});

    // access in flight when the reset hits
    reg_access(1'b0, 32'h4002, '0, WITH_RESET, status, data, cycles);
    if (fault("late_cut")) rx_request <= 1'b1;
    while (!rx_request) @(posedge sys_clk);
    asserted = $realtime;
    check("rx.access_aborted", status == ST_ABORTED, $sformatf("access cut by the reset ended %0d", status));
    disturb_from  = u_radio.current_block - 2;
    disturb_until = NEVER;
    resets_seen++;

    // access while the domain is held
    reg_access(1'b0, 32'h4000, '0, PLAIN, status, data, cycles);
    check("rx.access_in_reset", status == ST_TIMEOUT,
          $sformatf("access to the held domain ended %0d after %0d cycles", status, cycles));
    while ($realtime < asserted + hold_us * 1.0e6) @(posedge sys_clk);
    rx_request <= 1'b0;

    // access in the first cycle after the reset ends
    exp_crc_errors  = 0;
    exp_lock_losses = 0;
    exp_relocks     = 1;
    expected_relock_pulses++;
    reg_access(1'b0, 32'h4005, '0, AFTER_RESET, status, data, cycles);
    released = reset_end_time;
    $display("first access after the reset: status %0d, %0d sys_clk cycles", status, cycles);
    check("rx.access_after_reset", status == ST_OK && data == 0 && cycles <= 160,
          $sformatf("first access after the reset: status %0d, RX_RELOCKS %0d, %0d sys_clk cycles",
                    status, data, cycles));
    read_register(32'h4000, data, status);
    if (fault("status_locked")) data[0] = 1'b1;
    check("rx.status_after_reset", status == ST_OK && data[0] == 1'b0 && data[1] == 1'b0 && data[2] == 1'b0
          && data[4] == 1'b1 && data[15:12] != 4'b1000,
          $sformatf("RX_STATUS %08h after the reset", data));
    read_register(32'h4002, data, status);
    check("rx.counters_after_reset", status == ST_OK && data == 0, $sformatf("RX_CRC_ERRORS %0d", data));
    read_register(32'h4003, data, status);
    if (fault("counter_kept")) data = data + 1;
    check("rx.counters_after_reset", status == ST_OK && data == 0, $sformatf("RX_LOCK_LOSSES %0d", data));
    wait_lock("domain reset", released, 1'b1);
  endtask

  // SCENARIO
  int      script;
  string   line, operation;
  real     value_a, value_b;
  real     limit_us = 5000.0;
  int      seed = 1;

  initial begin
    string path;
    if (!$value$plusargs("case=%s", path)) path = "case.txt";
    script = $fopen(path, "r");
    if (script == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      exit(1);
    end
  end

  // A run that does not reach the end of its script fails.
  initial begin
    #1;
    while ($realtime < limit_us * 1.0e6 && !stop_early()) #(1.0e6);
    if (stop_early()) $display("stopped %0.1f us after the first failure", stop_after_fail_us);
    else check("rx.run_to_end", 1'b0, $sformatf("time limit of %0.0f us reached at block %0d, step %b, %0d rx_sclk cycles",
                                                limit_us, u_radio.current_block, train_step, sclk_count));
    finish_checks();
  end

  function automatic real next_real(input string text, inout int position);
    string word = "";
    while (position < text.len() && (text[position] == " " || text[position] == "\t")) position++;
    while (position < text.len() && text[position] != " " && text[position] != "\t"
           && text[position] != "\n") begin
      word = {word, text[position]};
      position++;
    end
    return word.atoreal();
  endfunction

  initial begin
    int position;
    #2;
    while (!$feof(script)) begin
      if ($fgets(line, script) <= 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      position = 0;
      while (position < line.len() && line[position] != " " && line[position] != "\n") position++;
      operation = line.substr(0, position - 1);
      if (fault("bad_step") && operation == "end") operation = "ending";
      $display("%0.3f us: %s", $realtime / 1.0e6, line.substr(0, line.len() - 2));

      case (operation)
        "limit": limit_us = fault("short_limit") ? 300.0 : next_real(line, position);
        "seed": begin
          seed = int'(next_real(line, position));
          void'($urandom(seed));
        end
        "start": begin
          value_a = next_real(line, position);
          value_b = next_real(line, position);
          u_radio.start_position = int'(value_a) * BLOCKS_A_SLOT + int'(value_b);
        end
        "jitter": u_radio.jitter_ps = next_real(line, position);
        "skews": for (int lane = 0; lane < LANES; lane++) u_radio.skew_ps[lane] = next_real(line, position);
        "power_up": begin
          expect_checks({"rx.lock_time rx.step_time rx.train_step rx.realign_frame rx.far_lock_stable ",
                         "rx.relock_first_header rx.relock_event rx.relock_core rx.lock_loss_events ",
                         "rx.samples_exact rx.samples_complete rx.samples_order rx.bad_blocks_dropped ",
                         "rx.word_blocks_consecutive rx.index_range rx.sample_type rx.position ",
                         "rx.header_status rx.no_samples_in_reset rx.register_port_in_reset ",
                         "rx.far_lock_cleared rx.far_mute_reset rx.run_to_end"});
          repeat (4) @(posedge sys_clk);
          board_rst = 1'b0;
          expected_relock_pulses = 1;
          exp_relocks = 1;
        end
        "lock": wait_lock("power-up", 0.0, 1'b1);
        "blocks": wait_blocks(int'(next_real(line, position)));
        "registers": check_registers(line.substr(0, line.len() - 2));
        "crc": step_crc(int'(next_real(line, position)));
        "epoch": step_epoch(int'(next_real(line, position)));
        "mute": u_radio.mute = next_real(line, position) != 0.0;
        "cal": u_radio.cal = 2'(int'(next_real(line, position)));
        "far_lock": u_radio.radio_lock = next_real(line, position) != 0.0;
        "wander": begin
          value_a = next_real(line, position);
          value_b = next_real(line, position);
          for (int lane = 0; lane < LANES; lane++)
            u_radio.wander_ps[lane] = value_a * (lane % 2 == 1 ? 1.0 : -1.0) * (0.5 + 0.5 * lane / (LANES - 1.0));
          u_radio.wander_period_us = value_b;
          u_radio.wander_start_ps = $realtime;
        end
        "slip": step_slip(int'(next_real(line, position)));
        "clock_gap": begin
          value_a = next_real(line, position);
          value_b = next_real(line, position);
          step_clock_gap(value_a, int'(value_b));
        end
        "domain_reset": step_domain_reset(next_real(line, position));
        "end": break;
        default: begin
          check("rx.script", 1'b0, $sformatf("unknown step: %s", line));
          finish_checks();
        end
      endcase
    end

    // END OF RUN
    wait_blocks(6);
    flush_required("end of run");
    check("rx.lock_loss_events", lock_falls == exp_lock_losses,
          $sformatf("rx_lock fell %0d times outside resets, %0d losses caused", lock_falls, exp_lock_losses));
    check("rx.relock_event", relock_pulses == expected_relock_pulses,
          $sformatf("%0d rf_relock pulses, %0d expected", relock_pulses, expected_relock_pulses));
    check("rx.relock_core", core_relock_pulses == relock_pulses,
          $sformatf("%0d core_rf_relock pulses for %0d rf_relock", core_relock_pulses, relock_pulses));
    check("rx.run_to_end", 1'b1, "");
    finish_checks();
  end

endmodule
