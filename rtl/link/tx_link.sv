// Radio transmit link: 14 lanes, payload filled by slot position, hard mute on the payload registers.
module tx_link #(
    parameter int FIFO_DEPTH = 1024,
    parameter int SLOTS      = 20         // slots a frame, 4 to 20
) (
    // TX STREAM ON CORE_CLK
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         tx_valid,
    input  logic [71:0]  tx_data,
    input  logic [17:0]  tx_index,
    input  logic [4:0]   tx_slot,
    input  logic [1:0]   tx_type,
    input  logic         freeze_cal,        // the frozen slot carries calibration pilots, a level
    output logic [15:0]  fifo_drops,        // core_clk

    // FRAME TIMING ON LANE_CLK
    input  logic         lane_clk,
    input  logic         lane_rst,
    input  logic [13:0]  lane_clear_lanes,  // asynchronous, sys_clk copies of the lane reset request, one a lane
    input  logic         lane_rst_ahead,    // lane_rst released two edges early
    input  logic         timing_valid,
    input  logic [4:0]   timing_slot,
    input  logic [15:0]  timing_cycle,
    input  logic [1:0]   timing_type,
    input  logic         timing_first_early, // first cycle of a block, one cycle ahead
    input  logic [1:0]   next_type,         // type of the following slot

    // LINK STATE
    input  logic [13:0]  hard_mute_lanes,   // asynchronous, copies of the hard mute from sys_clk, one a lane
    input  logic         sys_beat,          // asynchronous, sys_clk heartbeat toggle
    input  logic         rx_lock,           // rx_sclk levels
    input  logic         far_lock_stable,

    // LANES
    output logic [55:0]  lane_d,            // lane l in bits 4l+3:4l, bit 3 first

    // STATUS ON LANE_CLK
    output logic         training,
    output logic         muted,
    output logic         sys_clk_lost,      // the heartbeat stopped, a level
    output logic [15:0]  late_words,
    output logic [15:0]  missing_words,
    output logic [15:0]  stray_words
);

  localparam int LANES        = 14;
  localparam int WORD         = 95;        // slot, index, three samples
  localparam int QUEUED       = 88;        // straddle flag, slot tag, index low bits, three samples
  localparam int SLOT_SAMPLES = 134400;
  localparam int BLOCKS       = 3840;
  localparam int WINDOW       = 4096;      // furthest accepted lead, in samples
  localparam int STEPS        = 12;        // three-sample steps a block

  localparam logic signed [18:0] REACH_OFFSET = 19'(WINDOW - SLOT_SAMPLES);

  // The first block after a reset goes out before any header is loaded. It carries MUTE and
  // TRAIN with their CRC, since an all-zero header passes its CRC as an unmuted block 0.
  localparam logic [27:0] RESET_HEADER = 28'h90A_0000;

  function automatic logic [4:0] slot_inc(input logic [4:0] slot);
    return slot == 5'(SLOTS - 1) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [4:0] slot_ahead(input logic [4:0] slot, input logic [4:0] base);
    return slot >= base ? slot - base : slot + 5'(SLOTS) - base;
  endfunction

  // Slots of the second half of the frame after base are behind it. Slot numbers of
  // SLOTS and above never come from the core and are left out.
  function automatic logic [19:0] behind_of(input logic [4:0] base);
    logic [19:0] behind;
    for (int slot = 0; slot < 20; slot++)
      behind[slot] = slot < SLOTS && slot_ahead(5'(slot), base) >= 5'(SLOTS / 2);
    return behind;
  endfunction

  // behind_of for every base, so the lookup has no subtraction or compare chain
  function automatic logic [639:0] behind_table();
    logic [639:0] table_bits;
    for (int base = 0; base < 32; base++) table_bits[20*base +: 20] = behind_of(5'(base));
    return table_bits;
  endfunction

  localparam logic [639:0] BEHIND = behind_table();

  // 35 b mod 3, looked up from the sum of the base-4 digits of b
  function automatic logic [63:0] offset_table();
    logic [63:0] table_bits;
    for (int digits = 0; digits < 32; digits++)
      table_bits[2*digits +: 2] = 2'((2 * digits) % 3);
    return table_bits;
  endfunction

  localparam logic [63:0] OFFSETS = offset_table();

  // A word straddles two blocks when its index mod 35 is 33 or 34, that is
  // when it is 3 mod 5 and 5 mod 7 or 4 mod 5 and 6 mod 7. With 16 = 1 (mod 5)
  // and 8 = 1 (mod 7) the index is first reduced to the sums of its hex and
  // octal digits, and each sum then to its residue through a small table, so
  // no stage holds more than a 6-input function.
  function automatic logic [191:0] residue_table(input int modulus);
    logic [191:0] table_bits;
    for (int sum = 0; sum < 64; sum++) table_bits[3*sum +: 3] = 3'(sum % modulus);
    return table_bits;
  endfunction

  localparam logic [191:0] MOD5 = residue_table(5);
  localparam logic [191:0] MOD7 = residue_table(7);

  // CORE_CLK SIDE
  logic             fifo_full, fifo_refused, fifo_read, fifo_empty, fifo_valid;
  logic [WORD-1:0]  fifo_data;

  // The stream's slot type is not needed here: CAL comes from the schedule and freeze_cal.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        unused_type;
  logic              unused_drop;
  logic [$clog2(FIFO_DEPTH):0] unused_wr_level, unused_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_type = tx_type;

  async_fifo #(
      .WIDTH(WORD),
      .DEPTH(FIFO_DEPTH),
      .OUTPUT_REG(1'b1)
  ) u_fifo (
      .wr_clk  (core_clk),
      .wr_rst  (core_rst),
      .wr_en   (tx_valid),
      .wr_data ({tx_slot, tx_index, tx_data}),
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
      fifo_refused <= tx_valid && fifo_full;
      if (fifo_refused) fifo_drops <= fifo_drops + 16'd1;
    end
  end

  // BLOCK TIMING
  // load is high in the first cycle of each block, and the boundary is its
  // end. The fill for block k+1 runs while block k is sent, and its position
  // is computed from the block that timing showed five cycles earlier, plus two.
  logic [3:0]  cycle;
  logic [11:0] block;
  logic        load;

  assign cycle = timing_cycle[3:0];
  assign block = timing_cycle[15:4];

  // LOAD COPIES
  // The block start comes one cycle ahead from the frame timing and is registered here
  // in one copy for each group of its loads, so no single net reaches the whole link.
  // The copies are high in the same cycle as the frame timing's tx_first. Their nets are
  // marked keep as well, because the LUT mapper renames the output of a flip-flop with an
  // asynchronous reset, and the synthesis check would then not find the copies.
  (* keep *) logic load_control_copy;                             // fill, check, gearbox, header
  (* keep *) logic load_shadow0_copy, load_shadow1_copy;          // shadow steps 0-3, 4-7
  (* keep *) logic load_shadow2_copy;                             // shadow steps 8-11
  (* keep *) logic load_lanes0_copy, load_lanes1_copy;            // payload lanes 0-3, 4-7
  (* keep *) logic load_lanes2_copy, load_lanes3_copy;            // payload lanes 8-10, 11-13

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      load_control_copy <= 1'b0;
      load_shadow0_copy <= 1'b0;
      load_shadow1_copy <= 1'b0;
      load_shadow2_copy <= 1'b0;
      load_lanes0_copy  <= 1'b0;
      load_lanes1_copy  <= 1'b0;
      load_lanes2_copy  <= 1'b0;
      load_lanes3_copy  <= 1'b0;
    end else begin
      load_control_copy <= timing_first_early;
      load_shadow0_copy <= timing_first_early;
      load_shadow1_copy <= timing_first_early;
      load_shadow2_copy <= timing_first_early;
      load_lanes0_copy  <= timing_first_early;
      load_lanes1_copy  <= timing_first_early;
      load_lanes2_copy  <= timing_first_early;
      load_lanes3_copy  <= timing_first_early;
    end
  end

  assign load = load_control_copy;

  // Five register stages, none of them timing-critical: every value is stable
  // for the 16 cycles of a block and is taken at the next block boundary.
  logic [11:0] ahead_block;
  logic [4:0]  ahead_digits, next_fill_slot, next_slot_after;
  logic [1:0]  next_tag;
  logic [4:0]  fill_slot, fill_slot_after;
  logic [1:0]  fill_tag;                  // counts fill slots modulo 4
  logic [19:0] next_behind;
  logic [17:0] ahead_partial, ahead_base, next_first, next_window;
  logic [12:0] next_first_plus3;
  logic signed [18:0] next_reach;
  logic [1:0]  ahead_offset, next_offset;
  logic [4:0]  ahead_wrapped;
  logic        ahead_wraps;
  logic [4:0]  slot_stage [4];
  logic [4:0]  slot_after_stage;        // slot_inc(slot_stage[3])
  logic [19:0] behind_stage;            // behind_of(slot_stage[3])

  assign ahead_wraps = block >= 12'(BLOCKS - 2);

  always_ff @(posedge lane_clk) begin
    // stage 1
    ahead_block   <= ahead_wraps ? block - 12'(BLOCKS - 2) : block + 12'd2;
    slot_stage[0] <= ahead_wraps ? slot_inc(timing_slot) : timing_slot;
    ahead_wrapped <= {ahead_wrapped[3:0], ahead_wraps};

    // stage 2
    ahead_partial <= 18'({ahead_block, 5'b0}) + 18'({ahead_block, 1'b0});
    ahead_digits  <= 5'(ahead_block[1:0]) + 5'(ahead_block[3:2]) + 5'(ahead_block[5:4])
                   + 5'(ahead_block[7:6]) + 5'(ahead_block[9:8]) + 5'(ahead_block[11:10]);
    slot_stage[1] <= slot_stage[0];

    // stage 3
    ahead_base    <= ahead_partial + 18'(ahead_block);
    ahead_offset  <= OFFSETS[2*ahead_digits +: 2];
    slot_stage[2] <= slot_stage[1];

    // stage 4
    next_first    <= ahead_base - 18'(ahead_offset);
    next_offset      <= ahead_offset;
    slot_stage[3]    <= slot_stage[2];
    slot_after_stage <= slot_inc(slot_stage[2]);
    behind_stage     <= BEHIND[20*slot_stage[2] +: 20];

    // stage 5
    next_first_plus3 <= next_first[12:0] + 13'd3;
    next_window      <= next_first + 18'(WINDOW);
    next_reach       <= $signed({1'b0, next_first}) + REACH_OFFSET;
    next_fill_slot   <= slot_stage[3];
    next_slot_after  <= slot_after_stage;
    next_behind      <= behind_stage;
    next_tag         <= slot_stage[3] == fill_slot ? fill_tag : fill_tag + 2'd1;
  end

  // FILL STATE
  logic        fill_active, fill_first, fill_counts, fill_straddle;
  logic [19:0] fill_behind;               // slots behind the fill
  logic [12:0] fill_next, fill_next_plus3;
  logic [17:0] floor_index, floor_window;
  logic signed [18:0] floor_reach;       // next-slot indices below this are accepted
  logic [1:0]  fill_offset;
  logic [3:0]  words_left;

  // FIFO OUTPUT PIPELINE
  // p1 is the block RAM's own output register, a read cycle after fifo_valid.
  // The two stages after it drop words behind the block being filled or too
  // far ahead of it, so a run of late words costs no fill cycles.
  logic              p1_valid, p2_valid, p3_valid, p3_late, p3_stray, p3_straddle, queue_write;
  logic [WORD-1:0]   p1_word;
  logic [84:0]       p2_word;              // index low bits and samples
  logic [QUEUED-2:0] p3_word;
  logic [5:0]        p2_hex_sum, p2_octal_sum;
  logic [2:0]        p3_mod5, p3_mod7;
  logic [1:0]        p2_tag;
  logic [4:0]        p1_slot;
  logic [17:0]       p1_index;
  logic              p2_same, p2_next, p2_behind, p2_below, p2_beyond, p2_out_of_reach;

  assign p1_word     = fifo_data;
  assign p1_slot     = p1_word[94:90];
  assign p1_index    = p1_word[89:72];

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p3_late  <= 1'b0;
      p3_stray <= 1'b0;
    end else begin
      p1_valid <= fifo_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p3_late  <= p2_behind || (p2_same && p2_below);
      p3_stray <= !p2_same && !p2_next && !p2_behind || (p2_same && p2_beyond)
                  || (p2_next && p2_out_of_reach);
    end
  end

  always_ff @(posedge lane_clk) begin
    p2_word         <= p1_word[84:0];
    p3_word         <= {p2_same ? p2_tag : p2_tag + 2'd1, p2_word};
    p2_hex_sum      <= 6'(p1_index[3:0]) + 6'(p1_index[7:4]) + 6'(p1_index[11:8])
                       + 6'(p1_index[15:12]) + 6'(p1_index[17:16]);
    p2_octal_sum    <= 6'(p1_index[2:0]) + 6'(p1_index[5:3]) + 6'(p1_index[8:6])
                       + 6'(p1_index[11:9]) + 6'(p1_index[14:12]) + 6'(p1_index[17:15]);
    p3_mod5         <= MOD5[3*p2_hex_sum +: 3];
    p3_mod7         <= MOD7[3*p2_octal_sum +: 3];
    p2_same         <= p1_slot == fill_slot;
    p2_tag          <= fill_tag;
    p2_next         <= p1_slot == fill_slot_after;
    p2_behind       <= fill_behind[p1_slot];
    p2_below        <= p1_index < floor_index;
    p2_beyond       <= p1_index >= floor_window;
    p2_out_of_reach <= $signed({1'b0, p1_index}) >= floor_reach;
  end

  assign queue_write = p3_valid && !p3_late && !p3_stray;
  assign p3_straddle = (p3_mod5 == 3'd3 && p3_mod7 == 3'd5) || (p3_mod5 == 3'd4 && p3_mod7 == 3'd6);

  // WORD QUEUE
  // Sixteen words in flip-flops, read into two head registers. The FIFO is read only
  // while the queue has room for every word in flight, and the read enable comes from
  // flip-flops because the FIFO's own empty logic follows it in the same cycle.
  // The entries are flip-flops and not distributed RAM, because the placer put the RAM
  // slices 20 to 35 tiles away from the pointers and the output registers on every card
  // placement.
  localparam int QUEUE_WORDS = 16;
  localparam int QUEUE_PARTS = 4;
  localparam int PART_BITS   = QUEUED / QUEUE_PARTS;
  localparam int QUEUE_LIMIT = 13;                  // most words the room test lets in
  logic [QUEUE_WORDS*QUEUED-1:0] queue_entry;      // entry e in bits QUEUED*e up
  logic [QUEUED-1:0] queue_in, queue_word;          // the word written, the word at the read pointer
  logic [3:0]      queue_write_at, queue_write_next;
  logic [3:0]      queue_read_at, queue_read_after, queue_read_second;   // pointer, plus one, plus two
  (* keep *) logic [QUEUE_WORDS*QUEUE_PARTS-1:0] queue_after_copy;   // queue_read_after a cycle ago, one-hot, one a part
  (* keep *) logic [QUEUE_PARTS-1:0] queue_taken_copy;               // queue_read a cycle ago, one a part
  logic            queue_read, queue_empty;
  logic            write_at_read, write_at_after;           // queue_write_at equals the pointer, plus one

  logic [QUEUED-1:0] head, second;
  logic            head_valid, second_valid, pop;
  logic [15:0]     queue_at_most;                   // bit c: at most c words queued a cycle ago
  logic            queue_written, queue_taken;
  logic [2:0]      pipe_words;
  logic            fifo_room;

  // The room test is queue count + words in the pipeline + fifo_read <= 11,
  // with the queue count a cycle old, so the limit leaves room for one write
  // and one read that it does not count yet. That count is kept as a
  // thermometer shifted by the registered queue events, so neither an adder
  // nor the pop decision sits in front of the read enable.
  assign pipe_words  = 3'(fifo_valid) + 3'(p1_valid) + 3'(p2_valid) + 3'(p3_valid);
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
      fifo_room <= fifo_read ? queue_at_most[4'd10 - 4'(pipe_words)] : queue_at_most[4'd11 - 4'(pipe_words)];
    end
  end

  assign queue_in = {p3_straddle, p3_word};

  always_ff @(posedge lane_clk)
    for (int entry = 0; entry < QUEUE_WORDS; entry++)
      if (queue_write && queue_write_at == 4'(entry)) queue_entry[QUEUED*entry +: QUEUED] <= queue_in;

  // The pointer compares of the write-through below are registered for both outcomes of
  // queue_read, which comes late, so it only picks between them.
  assign queue_write_next = queue_write ? queue_write_at + 4'd1 : queue_write_at;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      write_at_read  <= 1'b1;
      write_at_after <= 1'b0;
    end else begin
      write_at_read  <= queue_read ? queue_write_next == queue_read_after
                                   : queue_write_next == queue_read_at;
      write_at_after <= queue_read ? queue_write_next == queue_read_second
                                   : queue_write_next == queue_read_after;
    end
  end

  // READ REGISTERS
  // Each part registers the two words the read pointer can reach at the next edge, the
  // entry after the pointer through a 16:1 AND-OR and the word at the pointer. A word
  // written to either entry at the same edge goes straight into its register. The read
  // decision is registered and picks one of the two after the registers, and the one-hot
  // pointer copies step from that register too, so queue_read, which arrives late from the
  // position check, reaches only the D inputs of a few flip-flops here. The write-through
  // is the last LUT in front of part_after. queue_taken_copy has no reset, so a lane_clk
  // reset leaves the word at the read pointer as it was.
  always_ff @(posedge lane_clk)
    queue_taken_copy <= {QUEUE_PARTS{queue_read}};

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) queue_after_copy <= {QUEUE_PARTS{QUEUE_WORDS'(2)}};
    else
      for (int q = 0; q < QUEUE_PARTS; q++)
        if (queue_taken_copy[q])
          queue_after_copy[QUEUE_WORDS*q +: QUEUE_WORDS] <= {queue_after_copy[QUEUE_WORDS*q +: QUEUE_WORDS-1],
                                                            queue_after_copy[QUEUE_WORDS*(q+1) - 1]};

  for (genvar q = 0; q < QUEUE_PARTS; q++) begin : g_queue
    logic [QUEUE_WORDS-1:0] part_pointer;
    (* keep *) logic [QUEUE_WORDS-1:0] part_select;
    (* keep *) logic [7:0][PART_BITS-1:0] part_pair;    // entries 2p and 2p + 1
    (* keep *) logic [1:0][PART_BITS-1:0] part_half;    // pairs 4h to 4h + 3
    logic [PART_BITS-1:0] part_selected, part_after, part_at, part_word;

    assign part_pointer = queue_after_copy[QUEUE_WORDS*q +: QUEUE_WORDS];
    assign part_select  = queue_taken_copy[q] ? {part_pointer[QUEUE_WORDS-2:0], part_pointer[QUEUE_WORDS-1]}
                                              : part_pointer;

    // The pairs and halves are kept nets, because the LUT mapper otherwise chains the OR
    // four LUTs deep.
    always_comb begin
      part_pair = '0;
      for (int entry = 0; entry < QUEUE_WORDS; entry++)
        if (part_select[entry]) part_pair[entry / 2] |= queue_entry[QUEUED*entry + PART_BITS*q +: PART_BITS];
      part_half[0] = part_pair[0] | part_pair[1] | part_pair[2] | part_pair[3];
      part_half[1] = part_pair[4] | part_pair[5] | part_pair[6] | part_pair[7];
      part_selected = part_half[0] | part_half[1];
    end

    always_ff @(posedge lane_clk) begin
      part_after <= queue_write && write_at_after ? queue_in[PART_BITS*q +: PART_BITS] : part_selected;
      part_at    <= queue_write && write_at_read ? queue_in[PART_BITS*q +: PART_BITS] : part_word;
    end

    assign part_word = queue_taken_copy[q] ? part_after : part_at;
    assign queue_word[PART_BITS*q +: PART_BITS] = part_word;

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge lane_clk)
      if (!lane_rst && !queue_empty && part_word != queue_entry[QUEUED*queue_read_at + PART_BITS*q +: PART_BITS])
        $fatal(1, "tx_link: queue read part %0d differs from the entry at the read pointer", q);
      else if (!lane_rst && part_select != QUEUE_WORDS'(1) << queue_read_after)
        $fatal(1, "tx_link: queue read part %0d selects another entry than the one after the read pointer", q);
    /* verilator lint_on SYNCASYNCNET */
`endif
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge lane_clk)
    if (!lane_rst && (write_at_read != (queue_write_at == queue_read_at)
                      || write_at_after != (queue_write_at == queue_read_after)))
      $fatal(1, "tx_link: a registered queue pointer compare differs from the pointers");
    else if (!lane_rst && !queue_at_most[QUEUE_LIMIT])
      $fatal(1, "tx_link: the queue holds more than %0d words", QUEUE_LIMIT);
  /* verilator lint_on SYNCASYNCNET */
`endif

  assign queue_read  = !queue_empty && (pop || !head_valid || !second_valid);

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      queue_write_at    <= '0;
      queue_read_at     <= '0;
      queue_read_after  <= 4'd1;
      queue_read_second <= 4'd2;
      head_valid        <= 1'b0;
      second_valid      <= 1'b0;
    end else begin
      if (queue_write) queue_write_at <= queue_write_at + 4'd1;
      if (queue_read) begin
        queue_read_at     <= queue_read_after;
        queue_read_after  <= queue_read_second;
        queue_read_second <= queue_read_second + 4'd1;
      end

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
      head <= second_valid ? second : queue_word;
      if (second_valid) second <= queue_word;
    end else if (!head_valid) begin
      head <= queue_word;
    end else if (!second_valid) begin
      second <= queue_word;
    end
  end

  // POSITION CHECK
  // The head's comparison is registered. The outcomes for every possible next
  // head are prepared each cycle and one is kept, so a word is taken every
  // cycle. A queued word carries a two-bit tag that counts fill slots in place
  // of its slot, since slot mod 4 does not step by one at the end of a frame of
  // 6 slots. Comparing only tag and index mod 8,192 is exact, because the entry
  // check keeps queued words within 4,096 samples or one slot of the fill.
  // The result is {late, at the position}.
  function automatic logic [1:0] compare(input logic [1:0] word_tag, input logic [12:0] word_index,
                                         input logic [1:0] tag, input logic [12:0] index);
    logic same, behind, negative;
    same     = word_tag == tag;
    behind   = word_tag == tag - 2'd1;
    negative = 1'(13'(word_index - index) >> 12);   // sign of the modulo-8,192 distance
    return {behind || (same && negative), same && word_index == index};
  endfunction

  logic [1:0] head_now, head_on, second_now, second_on, head_new, head_check;
  logic       hold_last;              // one word left and it straddles, a cycle ahead
  logic       check_late, check_match;
  logic       check_valid, emit, emit_data, head_from_queue;

  assign {check_late, check_match} = head_check;

  assign head_now   = compare(head[86:85], head[84:72], fill_tag, fill_next);
  assign head_on    = compare(head[86:85], head[84:72], fill_tag, fill_next_plus3);
  assign second_now = compare(second[86:85], second[84:72], fill_tag, fill_next);
  assign second_on  = compare(second[86:85], second[84:72], fill_tag, fill_next_plus3);
  assign head_new   = compare(head[86:85], head[84:72], next_tag, next_first[12:0]);

  always_comb begin
    emit      = fill_active && !load && (!head_valid || (check_valid && !check_late));
    emit_data = head_valid && check_match;
    pop       = fill_active && !load && head_valid && check_valid
                && (check_late || (check_match && !hold_last));
    head_from_queue = pop ? !second_valid : !head_valid;
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      check_valid <= 1'b0;
      head_check  <= '0;
    end else begin
      check_valid <= !head_from_queue;
      if (load) head_check <= head_new;
      else if (pop) head_check <= emit ? second_on : second_now;
      else head_check <= emit ? head_on : head_now;
    end
  end

  // COUNTER EVENTS
  // Registered to keep the counters off the fill path. A late word counts once
  // for each block it belongs to. A straddling word that missed the end of one
  // block but is taken at the start of the next counts as late once.
  logic [1:0] late_entry, late_head;
  logic       late_carried, stray_entry, missing_word;
  logic       last_zero, straddle_missed;
  logic [3:0] missing_rest;             // words a fill did not reach by its boundary

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      late_entry   <= '0;
      late_head    <= '0;
      late_carried <= 1'b0;
      stray_entry  <= 1'b0;
      missing_word <= 1'b0;
      missing_rest <= '0;
    end else begin
      late_entry   <= p3_valid && p3_late ? 2'd1 + 2'(p3_straddle) : 2'd0;
      late_head    <= pop && check_late ? 2'd1 + 2'(head[87]) : 2'd0;
      late_carried <= emit && emit_data && fill_first && straddle_missed;
      stray_entry  <= p3_valid && p3_stray;
      missing_word <= emit && !emit_data && fill_counts;
      missing_rest <= load && fill_counts ? words_left : '0;
    end
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      fill_active      <= 1'b0;
      fill_first       <= 1'b0;
      last_zero        <= 1'b0;
      straddle_missed  <= 1'b0;
      fill_counts      <= 1'b0;
      fill_straddle    <= 1'b0;
      hold_last        <= 1'b0;
      fill_slot        <= '0;
      fill_slot_after  <= 5'd1;
      fill_tag         <= '0;
      fill_behind      <= behind_of(5'd0);
      fill_next        <= '0;
      fill_next_plus3  <= 13'd3;
      floor_index      <= '0;
      floor_window     <= 18'(WINDOW);
      floor_reach      <= REACH_OFFSET;
      fill_offset      <= '0;
      words_left       <= '0;
      late_words       <= '0;
      missing_words    <= '0;
      stray_words      <= '0;
    end else begin
      late_words    <= late_words + 16'(late_entry) + 16'(late_head) + 16'(late_carried);
      stray_words   <= stray_words + 16'(stray_entry);
      missing_words <= missing_words + 16'(missing_word) + 16'(missing_rest);

      if (load) begin
        fill_active      <= 1'b1;
        fill_first       <= 1'b1;
        last_zero        <= 1'b0;
        straddle_missed  <= fill_straddle && (words_left != '0 || last_zero);
        fill_slot        <= next_fill_slot;
        fill_slot_after  <= next_slot_after;
        fill_tag         <= next_tag;
        fill_behind      <= next_behind;
        fill_next        <= next_first[12:0];
        fill_next_plus3  <= next_first_plus3;
        floor_index      <= next_first;
        floor_window     <= next_window;
        floor_reach      <= next_reach;
        fill_offset      <= next_offset;
        fill_straddle    <= next_offset != 2'd1;
        hold_last        <= 1'b0;
        words_left       <= next_offset == 2'd2 ? 4'd13 : 4'd12;
        fill_counts      <= (ahead_wrapped[4] ? next_type : timing_type) >= 2'd2 && timing_valid;
      end else begin
        hold_last <= fill_straddle && words_left == (emit ? 4'd2 : 4'd1);
        if (emit) begin
          fill_first      <= 1'b0;
          fill_next       <= fill_next_plus3;
          fill_next_plus3 <= fill_next_plus3 + 13'd3;
          words_left      <= words_left - 4'd1;
          if (words_left == 4'd1) begin
            fill_active <= 1'b0;
            last_zero   <= !emit_data;
          end
        end

        // The last step must reach the shadow block in cycle 15, so the fill
        // stops after cycle 14, or after cycle 13 when only a flushed word is
        // left. The words it leaves are counted at the boundary.
        if (cycle == 4'd14
            || (cycle == 4'd13 && fill_offset == 2'd1 && words_left == (emit ? 4'd2 : 4'd1)))
          fill_active <= 1'b0;
      end
    end
  end

  // GEARBOX
  // Words start on multiples of three samples and blocks on multiples of 35,
  // so each word leaves 0, 2 or 1 samples for the next step, fixed for the
  // whole block by 35k mod 3 (0, 1 or 2). The first word of a block only fills
  // the residue when it starts before the block.
  logic [71:0] incoming, step_data;
  logic [47:0] residue, residue_next;
  logic [3:0]  step;
  logic        flush, step_write, word_in;

  assign word_in    = emit || flush;
  assign incoming   = head_valid && check_match && !flush ? head[71:0] : '0;
  assign step_write = word_in && !(emit && fill_first && fill_offset != 2'd0);

  always_comb begin
    case (fill_offset)
      2'd1: begin
        step_data    = {incoming[23:0], residue};
        residue_next = incoming[71:24];
      end
      2'd2: begin
        step_data    = {incoming[47:0], residue[23:0]};
        residue_next = {24'd0, incoming[71:48]};
      end
      default: begin
        step_data    = incoming;
        residue_next = residue;
      end
    endcase
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      step  <= '0;
      flush <= 1'b0;
    end else if (load) begin
      step  <= '0;
      flush <= 1'b0;
    end else begin
      flush <= emit && words_left == 4'd1 && fill_offset == 2'd1;
      if (step_write && step < 4'(STEPS)) step <= step + 4'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (word_in) residue <= residue_next;
  end

  // SHADOW BLOCK
  // Each step is a register of its own, not an array element, so that its clear and its
  // write enable reach the flip-flops straight from their registers. As an array it was
  // mapped as a memory, whose word enable ORs the two in a LUT in front of 72 flip-flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [863:0] shadow_flat;              // the last sample of step 11 is not sent
  /* verilator lint_on UNUSEDSIGNAL */

  // one register stage between the gearbox and the shadow block
  logic [71:0]      write_data;
  logic [STEPS-1:0] write_group, load_step;

  assign load_step = {{4{load_shadow2_copy}}, {4{load_shadow1_copy}}, {4{load_shadow0_copy}}};

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) write_group <= '0;
    else for (int g = 0; g < STEPS; g++) write_group[g] <= !load && step_write && step == 4'(g);
  end

  always_ff @(posedge lane_clk) write_data <= step_data;

  for (genvar g = 0; g < STEPS; g++) begin : g_shadow
    logic [71:0] step_bits;

    always_ff @(posedge lane_clk) begin
      if (load_step[g]) step_bits <= '0;
      else if (write_group[g]) step_bits <= write_data;
    end

    assign shadow_flat[72*g +: 72] = step_bits;
  end

  // LINK STATE
  logic mute_sync, rx_lock_sync, far_lock_sync, cal_sync;

  // The mute is taken from lane 0's copy, so it changes with the payload clears.
  sync_bit #(.RESET_VALUE(1'b1)) u_mute (
      .clk(lane_clk), .rst(lane_rst), .d(hard_mute_lanes[0]), .q(mute_sync)
  );

  // SYS_CLK WATCHDOG
  // The hard mute stops with sys_clk, so the link mutes itself when the heartbeat stops.
  logic watch_mute, mute_level;

  sys_clk_watch u_watch (
      .clk(lane_clk), .rst(lane_rst), .beat(sys_beat), .lost(sys_clk_lost), .mute(watch_mute)
  );

  assign mute_level = mute_sync || watch_mute;

  // MUTE SINCE THE LAST LOAD
  // A mute shorter than a block can miss the one cycle the header samples, so every cycle
  // of it is kept here until a load has taken it.
  logic mute_seen, mute_any;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) mute_seen <= 1'b1;
    else mute_seen <= mute_level || (mute_seen && !load);
  end

  assign mute_any = mute_seen || mute_level;

  // The card places the lock synchronizers beside the receive link, far from lane_rst, so
  // they have no reset. Their outputs read low until the second edge after lane_rst, as a
  // cleared synchronizer would.
  logic rx_lock_free, far_lock_free;
  logic [1:0] lock_settle;

  sync_bit #(.CLEAR(1'b0)) u_rx_lock (
      .clk(lane_clk), .rst(lane_rst), .d(rx_lock), .q(rx_lock_free)
  );
  sync_bit #(.CLEAR(1'b0)) u_far_lock (
      .clk(lane_clk), .rst(lane_rst), .d(far_lock_stable), .q(far_lock_free)
  );

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) lock_settle <= '0;
    else lock_settle <= {lock_settle[0], 1'b1};
  end

  assign rx_lock_sync  = rx_lock_free && lock_settle[1];
  assign far_lock_sync = far_lock_free && lock_settle[1];

  // freeze_cal changes about 890 lane_clk cycles before the slot it belongs to and then holds
  // for a slot, so one synchronizer is enough. It is taken in the last block before the slot
  // and held in slot_cal for the rest of the slot's headers.
  sync_bit u_cal (.clk(lane_clk), .rst(lane_rst), .d(freeze_cal), .q(cal_sync));

  // HEADER
  // The next block's header, its mute decision and its CRC are prepared in
  // three register stages during the block before it, and taken at the
  // boundary. Mute lifts only at a slot start.
  logic [11:0] next_block;
  logic [4:0]  next_slot;
  logic [1:0]  next_block_type;
  logic        next_slot_start, next_valid, next_muted, next_train, next_lock;
  logic        next_cal, slot_cal;
  logic [3:0]  next_cal_epoch;
  logic [18:0] next_rest;
  logic [3:0]  next_crc;
  logic [27:0] next_header, header;

  always_ff @(posedge lane_clk) begin
    // stage 1
    next_block      <= block == 12'(BLOCKS - 1) ? '0 : block + 12'd1;
    next_slot       <= block == 12'(BLOCKS - 1) ? slot_inc(timing_slot) : timing_slot;
    next_block_type <= block == 12'(BLOCKS - 1) ? next_type : timing_type;
    next_slot_start <= block == 12'(BLOCKS - 1);
    next_cal        <= block == 12'(BLOCKS - 1) ? cal_sync : slot_cal;
    next_valid      <= timing_valid;
    next_train      <= !(rx_lock_sync && far_lock_sync);
    next_lock       <= rx_lock_sync;

    // stage 2
    // Invalid timing is held like a mute source, so the first block after the TX counter
    // jumps at a realignment stays muted to the next slot start.
    next_muted     <= (next_slot_start ? mute_any : muted || mute_any) || !next_valid;
    next_cal_epoch <= {next_block_type == 2'd3 || next_cal ? 2'b01 : 2'b00, 2'b00};   // CAL, EPOCH
    next_rest      <= {next_lock, next_train, next_slot, next_block};
  end

  logic [23:0] muted_field;

  assign muted_field = {next_cal_epoch, next_muted, next_rest};

  tx_crc4 u_crc (.data(muted_field), .crc(next_crc));

  always_ff @(posedge lane_clk) begin
    // stage 3
    next_header <= {next_crc, muted_field};
  end

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      header      <= RESET_HEADER;
      muted       <= 1'b1;
      training    <= 1'b1;
      slot_cal    <= 1'b0;
    end else if (load) begin
      header      <= next_header;
      muted       <= next_header[19];
      training    <= next_header[17];
      slot_cal    <= next_cal;
    end
  end

  // PAYLOAD REGISTERS
  // Hard mute and lane reset clear these flip-flops through their asynchronous reset, so
  // the payload goes to zero even when lane_clk has stopped. Each lane is cleared by its
  // own copies of the hard mute and of the lane reset request, both from sys_clk. Neither
  // release is synchronized. The lane clear lets go while lane_rst still holds the load
  // copies low, and mute_sync keeps every load at zero for two edges after lane_rst and
  // after the hard mute, so D equals the reset value when the clear lets go.
  logic [LANES-1:0] payload_clear;
  logic [59:0]      lane_payload [LANES];
  logic [LANES-1:0] load_lane;
  (* keep *) logic [LANES-1:0] watch_clear_copy;   // watchdog mute, one a lane

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) watch_clear_copy <= '1;
    else watch_clear_copy <= {LANES{watch_mute}};
  end

  assign payload_clear = hard_mute_lanes | lane_clear_lanes | watch_clear_copy;
  assign load_lane     = {{3{load_lanes3_copy}}, {3{load_lanes2_copy}},
                          {4{load_lanes1_copy}}, {4{load_lanes0_copy}}};

  for (genvar l = 0; l < LANES; l++) begin : g_payload
    logic [59:0] payload, payload_next;

    always_comb begin
      payload_next = payload;
      if (load_lane[l]) payload_next = next_header[19] || mute_sync ? '0 : shadow_flat[60*l +: 60];
      else if (cycle != 4'd1) payload_next = {payload[55:0], 4'd0};
    end

    always_ff @(posedge lane_clk or posedge payload_clear[l]) begin
      if (payload_clear[l]) payload <= '0;
      else payload <= payload_next;
    end

    assign lane_payload[l] = payload;
  end

  // LANE OUTPUT RESETS
  // lane_rst_ahead reaches each lane's output through a stage for its load group and one
  // for the lane, so the output registers leave reset in the same edge as lane_rst and the
  // last stage sits beside them. The lane clear sets the reset at once, before the stages
  // have taken it, and lets go while they still hold it.
  (* keep *) logic [3:0] out_group_copy;   // lanes 0-3, 4-7, 8-10, 11-13, as the load copies

  always_ff @(posedge lane_clk) out_group_copy <= {4{lane_rst_ahead}};

  // LANE OUTPUT
  // The header leaves in the cycle after the load and payload nibble j in the
  // cycle after that plus j, so a block reaches lane_d two cycles after timing.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_out
    (* keep *) logic out_rst_copy;
    logic out_clear;
    logic [3:0] nibble;

    always_ff @(posedge lane_clk) out_rst_copy <= out_group_copy[l < 4 ? 0 : l < 8 ? 1 : l < 11 ? 2 : 3];

    assign out_clear = out_rst_copy || lane_clear_lanes[l];

    always_ff @(posedge lane_clk or posedge out_clear) begin
      if (out_clear) nibble <= '0;
      else if (cycle == 4'd1) nibble <= {2'b10, header[2*l +: 2]};
      else if (training) nibble <= 4'hC;
      else nibble <= lane_payload[l][59:56];
    end

    assign lane_d[4*l +: 4] = nibble;
  end

endmodule
