// User up link: soft symbols in typed blocks, one window of 3,840 blocks a detected slot.
module up_tx #(
    parameter int FIFO_DEPTH   = 512,
    parameter int WINDOW_DELAY = 256,    // lane_clk cycles from a slot's first vector
    parameter int VEC_WIDTH    = 14,     // vector 8,399 needs 14 bits
    parameter int SLOTS        = 20      // slots a frame
) (
    // SOFT STREAM ON CORE_CLK
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         soft_valid,
    input  logic [95:0]  soft_data,
    input  logic [VEC_WIDTH-1:0] soft_vec,
    input  logic [4:0]   soft_slot,
    output logic [15:0]  fifo_drops,        // core_clk

    // LINK STATE
    input  logic         lane_clk,
    input  logic         lane_rst,
    input  logic         dn_lock,           // dn_sclk levels: our down receiver,
    input  logic         far_lock,          // and LOCK from the L2 in the down header

    // LANES
    output logic [15:0]  lane_d,            // lane l in bits 4l+3:4l, bit 3 first

    // STATUS ON LANE_CLK
    output logic         training,
    output logic         window_open,
    output logic [4:0]   window_slot,
    output logic [15:0]  windows,
    output logic [15:0]  late_vectors,
    output logic [15:0]  missing_vectors
);

  localparam int WORD       = 115;        // slot, vector, six soft symbols
  localparam int BLOCKS     = 3840;
  localparam int LOCK_RUN   = 64;
  localparam int VECTORS    = 8400;

  function automatic logic [4:0] slot_ahead(input logic [4:0] slot, input logic [4:0] base);
    return slot >= base ? slot - base : slot + 5'(SLOTS) - base;
  endfunction

  // Slots one to nine after each possible last slot. The table keeps 20 slot
  // subtractions out of the new_slots path.
  function automatic logic [639:0] new_slot_table();
    logic [639:0] table_bits;
    for (int base = 0; base < 32; base++)
      for (int slot = 0; slot < 20; slot++)
        table_bits[20*base + slot] = slot_ahead(5'(slot), 5'(base)) != 5'd0
                                     && slot_ahead(5'(slot), 5'(base)) < 5'(SLOTS < 20 ? SLOTS : 10);
    return table_bits;
  endfunction

  localparam logic [639:0] NEW_SLOTS = new_slot_table();

  // CORE_CLK SIDE
  logic             fifo_full, fifo_refused, fifo_read, fifo_empty, fifo_valid;
  logic [WORD-1:0]  fifo_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              unused_drop;
  logic [$clog2(FIFO_DEPTH):0] unused_wr_level, unused_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
      .WIDTH(WORD),
      .DEPTH(FIFO_DEPTH),
      .OUTPUT_REG(1'b1)
  ) u_fifo (
      .wr_clk  (core_clk),
      .wr_rst  (core_rst),
      .wr_en   (soft_valid),
      .wr_data ({soft_slot, 14'(soft_vec), soft_data}),
      .wr_full (fifo_full),
      .wr_drop (unused_drop),
      .wr_level(unused_wr_level),
      .rd_clk  (lane_clk),
      .rd_rst  (lane_rst),
      .rd_en   (fifo_read),
      .rd_empty(fifo_empty),
      .rd_valid(fifo_valid),
      .rd_data (fifo_data),
      .rd_level(unused_rd_level)
  );

  // Refused writes are counted from the full flag, which the FIFO holds high
  // through its own reset while its wr_drop stays low. lane_rst raises the
  // flag asynchronously, so the event is registered once before the counter.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      fifo_refused <= 1'b0;
      fifo_drops   <= '0;
    end else begin
      fifo_refused <= soft_valid && fifo_full;
      if (fifo_refused) fifo_drops <= fifo_drops + 16'd1;
    end
  end

  // ENTRY CHECK
  // p0 is the block RAM's own output register, a read cycle after fifo_valid,
  // and p1 a fabric register, so that the route from a block RAM that the card
  // places far from this logic has a register of its own at each end. The stage
  // after p1 drops vectors of the open window that the fill has already
  // passed, and vectors of the slot before it, so a run of late vectors costs
  // no fill cycles.
  logic [WORD-1:0] p0_word, p1_word, p2_word;
  logic            p0_valid;
  logic            p1_valid, p2_valid, p2_same, p2_below, p2_behind, p2_late, queue_write;
  logic [4:0]      p1_slot;
  logic [13:0]     p1_vec;
  logic [13:0]     floor_vec;        // lowest vector of the open window a fill can still use
  logic [4:0]      slot_before;      // the slot before the open window's

  logic            fill_open;
  logic [4:0]      fill_slot;

  assign p0_word = fifo_data;
  assign p1_slot = p1_word[WORD-1 -: 5];
  assign p1_vec  = p1_word[WORD-6 -: 14];

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p0_valid <= fifo_valid;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p1_word   <= p0_word;
    p2_word   <= p1_word;
    p2_same   <= fill_open && p1_slot == fill_slot;
    p2_below  <= p1_vec < floor_vec;
    p2_behind <= fill_open && p1_slot == slot_before;
  end

  assign p2_late     = p2_behind || (p2_same && p2_below);
  assign queue_write = p2_valid && !p2_late;

  // VECTOR QUEUE
  // Sixteen words in distributed RAM, read into two head registers. The FIFO
  // is read only while the queue has room for every word in flight, and the
  // read enable comes from flip-flops because the FIFO's empty logic follows
  // it in the same cycle.
  logic [WORD-1:0] queue [16];
  logic [3:0]      queue_write_at, queue_read_at;
  logic            queue_read, queue_empty;
  logic [15:0]     queue_at_most;                   // bit c: at most c words queued a cycle ago
  logic            queue_written, queue_taken;
  logic [2:0]      pipe_words;
  logic            fifo_room;

  logic [WORD-1:0] head, second;
  logic            head_valid, second_valid, pop;

  // The room test is queue count + words in the pipeline + fifo_read <= 12,
  // with the queue count a cycle old, so the limit leaves room for one write
  // and one read that it does not count yet. That count is kept as a
  // thermometer shifted by the registered queue events, so neither an adder
  // nor the pop decision sits in front of the read enable.
  assign pipe_words  = 3'(fifo_valid) + 3'(p0_valid) + 3'(p1_valid) + 3'(p2_valid);
  assign fifo_read   = !fifo_empty && fifo_room;
  assign queue_empty = !queue_written && (queue_taken ? queue_at_most[1] : queue_at_most[0]);

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      queue_written <= 1'b0;
      queue_taken   <= 1'b0;
      queue_at_most <= '1;
      fifo_room     <= 1'b0;
    end else begin
      queue_written <= queue_write;
      queue_taken   <= queue_read;
      if (queue_written && !queue_taken) queue_at_most <= {queue_at_most[14:0], 1'b0};
      else if (queue_taken && !queue_written) queue_at_most <= {1'b1, queue_at_most[15:1]};
      fifo_room <= fifo_read ? queue_at_most[4'd11 - 4'(pipe_words)] : queue_at_most[4'd12 - 4'(pipe_words)];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (queue_write) queue[queue_write_at] <= p2_word;
  end

  assign queue_read  = !queue_empty && (pop || !head_valid || !second_valid);

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      queue_write_at <= '0;
      queue_read_at  <= '0;
      head_valid     <= 1'b0;
      second_valid   <= 1'b0;
    end else begin
      if (queue_write) queue_write_at <= queue_write_at + 4'd1;
      if (queue_read) queue_read_at <= queue_read_at + 4'd1;

      if (pop) begin
        head_valid   <= second_valid || !queue_empty;
        second_valid <= second_valid && !queue_empty;
      end else if (!head_valid) begin
        head_valid   <= !queue_empty;
      end else if (!second_valid) begin
        second_valid <= !queue_empty;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pop) begin
      head <= second_valid ? second : queue[queue_read_at];
      if (second_valid) second <= queue[queue_read_at];
    end else if (!head_valid) begin
      head <= queue[queue_read_at];
    end else if (!second_valid) begin
      second <= queue[queue_read_at];
    end
  end

  logic [4:0]  head_slot;
  logic [13:0] head_vec;
  logic [95:0] head_data;

  assign {head_slot, head_vec, head_data} = head;

  // BLOCK CYCLE
  logic [3:0] cycle;
  logic       load;          // first cycle of a block
  logic       wait_over;     // cycle 9 or later

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      cycle     <= '0;
      load      <= 1'b1;
      wait_over <= 1'b0;
    end else begin
      cycle     <= cycle + 4'd1;
      load      <= cycle == 4'd15;
      wait_over <= cycle >= 4'd8 && cycle != 4'd15;
    end
  end

  // WINDOW START
  // A window opens WINDOW_DELAY cycles after vector 0 of a new slot is at the
  // head of the queue, at the next block boundary and never before the
  // previous window has ended. A slot that directly follows the open window's
  // slot has no delay and opens as that window ends, because its vectors
  // queue behind the open window's and would otherwise add the delay again.
  logic        pending, have_last;
  logic [4:0]  pending_slot, last_slot;
  logic [8:0]  pending_timer;
  logic        pending_ready;

  logic        fill_active, fill_last, window_goes_on, window_starts;
  logic [11:0] fill_block;

  // The head is classified in one cycle and acted on in the next, and only
  // if nothing it depends on changed in between. new_slots lists the slots one
  // to nine after the last one seen and lags it by a cycle.
  logic        class_valid, class_new, class_keep, class_follows, take_new, take_new_before;
  logic [19:0] new_slots;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      class_valid     <= 1'b0;
      class_new       <= 1'b0;
      class_keep      <= 1'b0;
      class_follows   <= 1'b0;
      take_new_before <= 1'b0;
      new_slots       <= '1;
    end else begin
      new_slots <= have_last ? NEW_SLOTS[20*last_slot +: 20] : '1;
      take_new_before <= take_new;
      class_valid <= head_valid && !pop && !load && !take_new && !take_new_before;
      class_new   <= !pending && new_slots[head_slot] && head_vec == '0;
      class_follows <= fill_open && slot_ahead(head_slot, fill_slot) == 5'd1;
      class_keep  <= (fill_open && head_slot == fill_slot) || (pending && head_slot == pending_slot);
    end
  end

  assign take_new      = class_valid && class_new;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      pending       <= 1'b0;
      pending_ready <= 1'b0;
      pending_slot  <= '0;
      pending_timer <= '0;
      have_last     <= 1'b0;
      last_slot     <= '0;
    end else begin
      pending_ready <= pending && pending_timer == '0 && !(load && window_starts);
      if (take_new) begin
        pending       <= 1'b1;
        pending_slot  <= head_slot;
        pending_timer <= class_follows ? '0 : 9'(WINDOW_DELAY - 1);
        have_last     <= 1'b1;
        last_slot     <= head_slot;
      end else if (pending && pending_timer != '0) begin
        pending_timer <= pending_timer - 9'd1;
      end
      if (load && window_starts) pending <= 1'b0;
    end
  end

  // FILL TARGET
  // The block being filled is sent after the next boundary.
  logic [12:0] group;           // data group of the block being filled
  logic [13:0] first_vector;
  logic        data_block, odd_group;

  assign window_goes_on = fill_open && !fill_last;
  assign window_starts  = !window_goes_on && pending_ready;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      fill_open    <= 1'b0;
      fill_last    <= 1'b0;
      fill_block   <= '0;
      fill_slot    <= '0;
      slot_before  <= 5'(SLOTS - 1);
      group        <= '0;
      first_vector <= '0;
      windows      <= '0;
    end else if (load) begin
      fill_open  <= window_goes_on || window_starts;
      fill_block <= window_goes_on ? fill_block + 12'd1 : '0;
      fill_last  <= window_goes_on && fill_block == 12'(BLOCKS - 2);
      if (window_starts) begin
        fill_slot   <= pending_slot;
        slot_before <= pending_slot == '0 ? 5'(SLOTS - 1) : pending_slot - 5'd1;
        windows     <= windows + 16'd1;
      end
      // group 7 (k div 8) + k mod 8 advances on every block but the spare one
      if (!window_goes_on) group <= '0;
      else if (fill_block[2:0] != 3'd7) group <= group + 13'd1;
    end else begin
      first_vector <= 14'({group, 1'b0}) + 14'(group[12:1]);   // floor(5 g / 2)
    end
  end

  assign data_block = fill_open && fill_block[2:0] != 3'd7;
  assign odd_group  = group[0];

  // VECTOR SEQUENCER
  // Three vectors a data block, at most one every other cycle. The position
  // check of the head takes two register stages and is used only if neither
  // the head nor the expected vector changed while it was made. The fill
  // starts two cycles after the boundary, once first_vector has settled.
  logic [13:0] expect_vec;
  logic [1:0]  taken;
  logic        phase, fill_started, fill_start, fill_closed;
  logic        same_slot, slot_behind;
  logic        third_shared;     // taken == 2 && !odd_group, a cycle old
  logic        check_valid, check_match, check_late, stale;
  logic        raw_valid, raw_same, raw_behind, raw_equal, raw_less;
  logic        emit, emit_data;

  assign fill_start    = !load && !fill_started && cycle == 4'd2;
  // Slot mod 4 is enough here: 20 slots are a multiple of 4, and a vector two
  // or more slots old is dropped between fills.
  assign same_slot     = head_slot[1:0] == fill_slot[1:0];
  assign slot_behind   = head_slot[1:0] == fill_slot[1:0] - 2'd1;
  assign stale         = class_valid && !class_keep && !class_new;

  // taken and group never change in the edge before a cycle with phase high, and pop
  // needs phase, so the share test is taken from a register.
  always_ff @(posedge lane_clk) third_shared <= taken == 2'd2 && !odd_group;

  // A vector taken after cycle 13 would reach the shadow block after the
  // boundary, so nothing is taken from cycle 14. Late vectors are still
  // dropped, and the vectors not taken are counted at the boundary.
  always_comb begin
    // an empty head is waited for until there is just time to send zeros
    emit      = fill_active && phase && !fill_closed
                && (head_valid ? check_valid && !check_late : wait_over);
    emit_data = head_valid && check_match;
    if (fill_active) begin
      // the third vector of an even group is shared with the next group
      pop = phase && head_valid && check_valid
            && (check_late || (check_match && !fill_closed && !third_shared));
    end else begin
      pop = !load && stale;
    end
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      raw_valid   <= 1'b0;
      raw_same    <= 1'b0;
      raw_behind  <= 1'b0;
      raw_equal   <= 1'b0;
      raw_less    <= 1'b0;
      check_valid <= 1'b0;
      check_match <= 1'b0;
      check_late  <= 1'b0;
    end else begin
      raw_valid   <= head_valid && !pop && !emit && !load && !fill_start;
      raw_same    <= same_slot;
      raw_behind  <= slot_behind;
      raw_equal   <= head_vec == expect_vec;
      raw_less    <= head_vec < expect_vec;
      check_valid <= raw_valid && !pop && !emit && !load && !fill_start;
      check_match <= raw_same && raw_equal;
      check_late  <= raw_behind || (raw_same && raw_less);
    end
  end

  // COUNTER EVENTS
  // Registered to keep the counters off the fill path. A late vector counts
  // once. A split vector whose lower half went out as zero and whose upper
  // half is sent by the next data block counts as late there.
  logic       missing_event, late_entry, late_head, late_carried, fill_due;
  logic       third_zero, split_missed;
  logic [1:0] missing_rest;             // vectors a fill did not reach by cycle 13

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      missing_event <= 1'b0;
      missing_rest  <= '0;
      late_entry    <= 1'b0;
      late_head     <= 1'b0;
      late_carried  <= 1'b0;
    end else begin
      missing_event <= emit && !emit_data;
      missing_rest  <= load && fill_due ? 2'd3 - taken : '0;
      late_entry    <= p2_valid && p2_late;
      late_head     <= pop && (fill_active ? check_late : stale);
      late_carried  <= emit && emit_data && taken == 2'd0 && split_missed;
    end
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      late_vectors    <= '0;
      missing_vectors <= '0;
    end else begin
      missing_vectors <= missing_vectors + 16'(missing_event) + 16'(missing_rest);
      late_vectors    <= late_vectors + 16'(late_entry) + 16'(late_head) + 16'(late_carried);
    end
  end

  // FLOOR
  // No fill takes a vector below the floor again. The floor stops on the third
  // vector of an even group, because the next group starts with that vector.
  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) floor_vec <= '0;
    else if (load && !window_goes_on) floor_vec <= '0;
    else if (fill_start) floor_vec <= first_vector;
    else if (emit && !(taken == 2'd2 && !odd_group)) floor_vec <= expect_vec + 14'd1;
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      fill_active     <= 1'b0;
      fill_started    <= 1'b0;
      fill_closed     <= 1'b0;
      fill_due        <= 1'b0;
      expect_vec      <= '0;
      taken           <= '0;
      phase           <= 1'b0;
      third_zero      <= 1'b0;
      split_missed    <= 1'b0;
    end else if (load) begin
      fill_active  <= 1'b0;
      fill_started <= 1'b0;
      fill_closed  <= 1'b0;
      fill_due     <= 1'b0;
      taken        <= '0;
      phase        <= 1'b0;
      if (fill_due) split_missed <= !odd_group && (taken != 2'd3 || third_zero);
      else if (!window_goes_on) split_missed <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_started <= 1'b1;
        fill_active  <= data_block && first_vector < 14'(VECTORS);
        fill_due     <= data_block && first_vector < 14'(VECTORS);
        expect_vec   <= first_vector;
        phase        <= 1'b1;
      end else if (fill_active) begin
        if (emit) begin
          phase      <= 1'b0;
          expect_vec <= expect_vec + 14'd1;
          taken      <= taken + 2'd1;
          if (taken == 2'd2) begin
            fill_active <= 1'b0;
            third_zero  <= !emit_data;
          end
        end else if (!phase) begin
          phase <= 1'b1;
        end
      end

      fill_closed <= cycle == 4'd13 || fill_closed;
    end
  end

  // HALF-VECTOR WRITES
  // An odd group starts with the upper half of its first vector.
  logic        vec_valid, half;
  logic [95:0] vec_data;
  logic [2:0]  half_position;
  logic [47:0] shadow [5];

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      vec_valid     <= 1'b0;
      half          <= 1'b0;
      half_position <= '0;
    end else if (load) begin
      vec_valid     <= 1'b0;
      half          <= 1'b0;
      half_position <= '0;
    end else begin
      if (emit) begin
        vec_valid <= 1'b1;
        half      <= 1'b0;
        if (taken == 2'd0) half_position <= odd_group ? 3'd7 : 3'd0;
      end else if (vec_valid) begin
        half <= !half;
        if (half) vec_valid <= 1'b0;
      end
      if (vec_valid) half_position <= half_position + 3'd1;
    end
  end

  // vec_data is loaded in every cycle with phase high, not only on emit, so that its
  // enable comes straight from a flip-flop. Every emit has phase high, and the cycle
  // after it has phase low, so the vector holds for both of its half writes.
  always_ff @(posedge lane_clk) begin
    if (phase) vec_data <= emit_data ? head_data : '0;
  end

`ifndef SYNTHESIS
  logic [95:0] vec_emitted;

  always @(posedge lane_clk) begin
    if (emit) vec_emitted <= emit_data ? head_data : '0;
    if (vec_valid && vec_data != vec_emitted)
      $fatal(1, "up_tx: vec_data differs from the vector of the last emit");
    if (phase && third_shared != (taken == 2'd2 && !odd_group))
      $fatal(1, "up_tx: the registered share test differs from taken and group");
  end
`endif

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 5; p++) begin
      if (load) shadow[p] <= '0;
      else if (vec_valid && half_position == 3'(p)) shadow[p] <= half ? vec_data[95:48] : vec_data[47:0];
    end
  end

  // LINK STATE
  logic dn_lock_sync, far_lock_sync, far_lock_near;
  logic dn_lock_free, far_lock_free;
  logic [1:0] dn_lock_carry, far_lock_carry;
  logic [3:0] lock_settle;
  logic [6:0] lock_run;

  // The card places the synchronizers beside the down link, far from lane_rst, so they
  // have no reset. Each output is carried across the die by two more flip-flops without
  // reset, and reads low until the fourth edge after lane_rst, as a cleared chain would.
  sync_bit #(.CLEAR(1'b0)) u_dn_lock (
      .clk(lane_clk), .rst(lane_rst), .d(dn_lock), .q(dn_lock_free)
  );
  sync_bit #(.CLEAR(1'b0)) u_far_lock (
      .clk(lane_clk), .rst(lane_rst), .d(far_lock), .q(far_lock_free)
  );

  always_ff @(posedge lane_clk) begin
    dn_lock_carry  <= {dn_lock_carry[0], dn_lock_free};
    far_lock_carry <= {far_lock_carry[0], far_lock_free};
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) lock_settle <= '0;
    else lock_settle <= {lock_settle[2:0], 1'b1};
  end

  assign dn_lock_sync  = dn_lock_carry[1] && lock_settle[3];
  assign far_lock_sync = far_lock_carry[1] && lock_settle[3];

  // The synchronizer output is registered once more beside the lock count, which the card
  // places far from it. The count samples the lock once a block, so the extra cycle only
  // moves a change that lands in the last cycle before a boundary to the next block.
  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) far_lock_near <= 1'b0;
    else far_lock_near <= far_lock_sync;
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      lock_run <= '0;
      training <= 1'b1;
    end else if (load) begin
      if (!far_lock_near) lock_run <= '0;
      else if (lock_run != 7'(LOCK_RUN)) lock_run <= lock_run + 7'd1;
      training <= !(dn_lock_sync && far_lock_near && lock_run >= 7'(LOCK_RUN - 1));
    end
  end

  // HEADER AND PAYLOAD
  logic [1:0]   block_type;
  logic         spare;
  logic [3:0]   field, field_crc;
  logic [7:0]   header;
  logic [239:0] payload;
  logic [59:0]  lane_payload [4];

  always_comb begin
    spare = fill_open && fill_block[2:0] == 3'd7;
    if (!fill_open) block_type = 2'd0;
    else if (fill_block == '0) block_type = 2'd2;
    else block_type = 2'd1;
    for (int p = 0; p < 5; p++) payload[48*p +: 48] = shadow[p];
    if (spare) payload = {235'd0, fill_slot};
  end

  // HEADER FIELD AHEAD
  // The field and its CRC are registered in the cycle before each load, so the CRC is off
  // the header's path. Between loads only the lock bit changes, and it is taken from the
  // synchronizer stage before dn_lock_sync, which holds the value dn_lock_sync will have at
  // the load. The reset value is the field of the first load after lane_rst (TRAIN, no lock).
  localparam logic [7:0] TRAIN_HEADER = 8'h53;

  logic       dn_lock_ahead;
  logic [7:0] header_ahead;

  assign dn_lock_ahead = dn_lock_carry[0] && lock_settle[2];
  assign field         = {spare && !training, dn_lock_ahead, training ? 2'd3 : block_type};

  tx_crc4 #(.WIDTH(4)) u_crc (.data(field), .crc(field_crc));

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) header_ahead <= TRAIN_HEADER;
    else header_ahead <= {field_crc, field};
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      header      <= '0;
      window_open <= 1'b0;
      window_slot <= '0;
      for (int l = 0; l < 4; l++) lane_payload[l] <= '0;
    end else if (load) begin
      header      <= header_ahead;
      window_open <= fill_open;
      window_slot <= fill_slot;
      for (int l = 0; l < 4; l++) lane_payload[l] <= payload[60*l +: 60];
    end else if (cycle != 4'd1) begin
      for (int l = 0; l < 4; l++) lane_payload[l] <= {lane_payload[l][55:0], 4'd0};
    end
  end

  // LANE OUTPUT
  logic train_block;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) train_block <= 1'b1;
    else if (load) train_block <= training;
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      lane_d <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (cycle == 4'd1) lane_d[4*l +: 4] <= {2'b10, header[2*l +: 2]};
        else if (train_block) lane_d[4*l +: 4] <= 4'hC;
        else lane_d[4*l +: 4] <= lane_payload[l][59:56];
      end
    end
  end

endmodule
