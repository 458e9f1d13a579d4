// Downlink precoder: s = W^T x for three subcarriers at a time, on multipliers and shift-and-add LUTs.
module mac_precoder #(
  parameter int SLOTS = 20                // slots a frame
) (
  input  logic          clk,
  // The QAM mapper clears its valid with this reset asynchronously, the rest of the unit
  // synchronously. Both act while core_rst is held.
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst,
  /* verilator lint_on SYNCASYNCNET */

  // QAM STREAM
  input  logic          qam_valid,
  input  logic [47:0]   qam_data,
  input  logic [5:0]    qam_zero,         // user u sends a zero symbol
  input  logic [13:0]   qam_vec,
  input  logic [4:0]    qam_slot,

  // FRAME TIMING
  input  logic          pre_slot_start,
  input  logic [4:0]    pre_slot,
  input  logic [1:0]    pre_type,

  // WEIGHT READER
  input  logic          pre_set_valid,
  output logic          pre_req,
  output logic [6:0]    pre_block,
  input  logic [1:0]    pre_ld_valid,
  input  logic [6:0]    pre_ld_addr0,
  input  logic [6:0]    pre_ld_addr1,
  input  logic [33:0]   pre_ld_data0,
  input  logic [33:0]   pre_ld_data1,
  // the exponent is at most 6
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    pre_ld_exp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          pre_ld_done,

  // PRECODED SUMS, one antenna of three subcarriers a cycle
  output logic          sum_valid,
  output logic [3:0]    sum_antenna,
  output logic [119:0]  sum_data,         // subcarrier j in bits 40j+39:40j as {I[19:0], Q[19:0]}
  output logic [11:0]   sum_group,        // vectors 3 sum_group to 3 sum_group + 2
  output logic [2:0]    sum_present,      // vector j of the group was in the window
  output logic [4:0]    sum_slot,
  output logic [6:0]    sum_block,
  output logic [2:0]    sum_exp,
  output logic          sum_zero,         // no weight set, the sums are zero

  // STATUS
  output logic          pre_dropped,      // pulse, a vector outside the active slot was dropped
  output logic          pre_overflow      // pulse, the input FIFO was full
);

  // SLOT
  logic [4:0] active_slot, following_slot;
  logic       active_data;                // the active slot is a downlink slot
  logic       set_zero;
  logic [1:0] settle;


  always_ff @(posedge clk) begin
    if (rst) begin
      active_slot    <= '0;
      following_slot <= 5'd1;
      active_data    <= 1'b0;
      set_zero    <= 1'b1;
      settle      <= '0;
    end else begin
      if (pre_slot_start) begin
        active_slot    <= pre_slot;
        following_slot <= (pre_slot == 5'(SLOTS - 1)) ? 5'd0 : pre_slot + 5'd1;
        active_data <= pre_type == 2'd2;
        settle      <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
        if (settle == 2'd1) set_zero <= !pre_set_valid;
      end else if (!pre_set_valid) begin
        set_zero <= 1'b1;
      end
    end
  end

  // INPUT POSITION
  logic        in_valid;
  logic [47:0] in_data;
  logic [5:0]  in_zero;
  logic [13:0] in_vec;
  logic [4:0]  in_slot;

  always_ff @(posedge clk) begin
    in_valid <= qam_valid && !rst;
    in_data  <= qam_data;
    in_zero  <= qam_zero;
    in_vec   <= qam_vec;
    in_slot  <= qam_slot;
  end

  // group = floor(vector / 3) = floor(10923 vector / 2^15), exact below 8,400, with
  // 10923 = 85 * 128 + 43 taken over two cycles
  logic        pt_valid, gr_valid;
  logic [47:0] pt_data, gr_data;
  logic [5:0]  pt_zero, gr_zero;
  logic [13:0] pt_vec, gr_vec;
  logic [4:0]  pt_slot, gr_slot;
  logic [20:0] pt_high, pt_low;
  logic [11:0] gr_group;

  always_ff @(posedge clk) begin
    logic [28:0] third;
    pt_valid <= in_valid && !rst;
    pt_data  <= in_data;
    pt_zero  <= in_zero;
    pt_vec   <= in_vec;
    pt_slot  <= in_slot;
    pt_high  <= (21'(in_vec) << 6) + (21'(in_vec) << 4) + (21'(in_vec) << 2) + 21'(in_vec);
    pt_low   <= (21'(in_vec) << 5) + (21'(in_vec) << 3) + (21'(in_vec) << 1) + 21'(in_vec);
    third    = (29'(pt_high) << 7) + 29'(pt_low);
    gr_valid <= pt_valid && !rst;
    gr_data  <= pt_data;
    gr_zero  <= pt_zero;
    gr_vec   <= pt_vec;
    gr_slot  <= pt_slot;
    gr_group <= 12'(third >> 15);
  end

  logic [11:0] in_group;
  logic [13:0] group_base;
  logic [1:0]  in_sub;
  assign in_group   = gr_group;
  assign group_base = (14'(in_group) << 1) + 14'(in_group);
  assign in_sub     = 2'(gr_vec - group_base);

  // place = {symbol, block, quarter of the block}, so later stages need no division
  logic        pl_valid, pl_same;
  logic [47:0] pl_data;
  logic [5:0]  pl_zero;
  logic [11:0] pl_place;
  logic [1:0]  pl_sub;
  logic [4:0]  pl_slot;
  logic [16:0] pl_last;                   // {slot, place} of the previous vector

  always_ff @(posedge clk) begin
    logic [9:0] quad;
    quad = 10'(in_group[11:2]);
    pl_valid <= gr_valid && !rst;
    pl_data  <= gr_data;
    pl_zero  <= gr_zero;
    pl_sub   <= in_sub;
    pl_slot  <= gr_slot;
    if      (quad >= 10'd600) pl_place <= {3'd6, 7'(quad - 10'd600), in_group[1:0]};
    else if (quad >= 10'd500) pl_place <= {3'd5, 7'(quad - 10'd500), in_group[1:0]};
    else if (quad >= 10'd400) pl_place <= {3'd4, 7'(quad - 10'd400), in_group[1:0]};
    else if (quad >= 10'd300) pl_place <= {3'd3, 7'(quad - 10'd300), in_group[1:0]};
    else if (quad >= 10'd200) pl_place <= {3'd2, 7'(quad - 10'd200), in_group[1:0]};
    else if (quad >= 10'd100) pl_place <= {3'd1, 7'(quad - 10'd100), in_group[1:0]};
    else                      pl_place <= {3'd0, 7'(quad), in_group[1:0]};
  end

  // INPUT FIFO
  // Holds the vectors of a slot that arrive before its pre_slot_start, up to 512.
  // A vector is stored with a flag that says it belongs to the same group as the vector
  // before it, so the head needs no compare.
  always_comb pl_same = {pl_slot, pl_place} == pl_last;

  always_ff @(posedge clk) begin
    if (rst) pl_last <= '1;
    else if (pl_valid) pl_last <= {pl_slot, pl_place};
  end

  localparam int FIFO_BITS = 1 + 48 + 6 + 12 + 2 + 5;
  logic [FIFO_BITS-1:0] fifo [512];
  logic [9:0]  fifo_wp, fifo_rp;
  logic        fifo_empty, fifo_full, fifo_pop, fifo_read;
  logic [FIFO_BITS-1:0] fifo_q;
  assign fifo_empty = fifo_wp == fifo_rp;
  assign fifo_full  = (fifo_wp - fifo_rp) == 10'd512;

  always_ff @(posedge clk) begin
    if (pl_valid && !fifo_full) fifo[fifo_wp[8:0]] <= {pl_same, pl_data, pl_zero, pl_place, pl_sub, pl_slot};
    if (fifo_read) fifo_q <= fifo[fifo_rp[8:0]];
  end

  // The RAM output is copied into a head register before any decision, because its
  // clock-to-output delay leaves no time for logic.
  logic        q_valid, head_valid, head_load, head_same;
  logic [47:0] head_data;
  logic [5:0]  head_zero;
  logic [11:0] head_place;
  logic [1:0]  head_sub;
  logic [4:0]  head_slot;
  assign head_load = q_valid && (!head_valid || fifo_pop);

  assign fifo_read = (!q_valid || head_load) && !fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wp      <= '0;
      fifo_rp      <= '0;
      q_valid      <= 1'b0;
      head_valid   <= 1'b0;
      pre_overflow <= 1'b0;
    end else begin
      pre_overflow <= pl_valid && fifo_full;
      if (pl_valid && !fifo_full) fifo_wp <= fifo_wp + 10'd1;
      if (fifo_read) begin
        fifo_rp <= fifo_rp + 10'd1;
        q_valid <= 1'b1;
      end else if (head_load) begin
        q_valid <= 1'b0;
      end
      if (head_load) begin
        head_valid <= 1'b1;
        {head_same, head_data, head_zero, head_place, head_sub, head_slot} <= fifo_q;
      end else if (fifo_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // RELEASE AND ASSEMBLY
  // Two group slots alternate; a vector enters the open slot of its group.
  logic [7:0]  x_level [2][3][6];          // {gI, gQ} of user u, gray-decoded
  logic        x_zero [2][3][6];           // zero symbol
  logic        slot_full [2];              // complete and waiting or running
  logic [11:0] slot_place [2];
  logic [4:0]  slot_slot [2];
  logic [2:0]  slot_present [2];
  logic        fill, open;
  logic        release_slot, release_index;

  // The head's slot compares are registered, so the pop decision and the RAM read behind it
  // start from flip-flops. A head therefore waits one cycle after it is loaded, while its
  // compares catch up, and a vector leaves the head at most every other cycle, still far
  // above the release's rate.
  logic       head_in_active, head_in_following, head_fresh, data_next;
  logic [4:0] active_next, following_next;    // the values of the next cycle

  assign active_next    = pre_slot_start ? pre_slot : active_slot;
  assign following_next = pre_slot_start ? ((pre_slot == 5'(SLOTS - 1)) ? 5'd0 : pre_slot + 5'd1) : following_slot;
  assign data_next      = pre_slot_start ? pre_type == 2'd2 : active_data;

  always_ff @(posedge clk) begin
    head_fresh        <= head_load;
    head_in_active    <= head_slot == active_next && data_next;
    head_in_following <= head_slot == following_next;
  end

  logic head_active, head_wait, head_take, switch_needed;
  logic dropped;
  assign head_active   = head_valid && !head_fresh && head_in_active;
  assign head_wait     = head_valid && (head_fresh || head_in_following);
  assign switch_needed = !open || !head_same;
  assign head_take     = head_active && (!switch_needed || !slot_full[open ? !fill : fill]);
  assign fifo_pop      = head_valid && (head_take || (!head_active && !head_wait));

  assign dropped = head_valid && !head_active && !head_wait;


  // QAM mapper, one cycle
  logic        map_valid;
  logic [29:0] map_i, map_q;
  qam_map #(.USERS(6)) u_map (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (head_take),
    .index     (head_data),
    .out_valid (map_valid),
    .level_i   (map_i),
    .level_q   (map_q)
  );

  logic       map_fill, map_close;
  logic [1:0] map_sub;
  logic [5:0] map_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill         <= 1'b0;
      open         <= 1'b0;
      slot_full[0] <= 1'b0;
      slot_full[1] <= 1'b0;
      pre_dropped  <= 1'b0;
    end else begin
      pre_dropped <= dropped;
      if (head_take) begin
        logic target;
        target = (open && switch_needed) ? !fill : fill;
        if (open && switch_needed) slot_full[fill] <= 1'b1;
        if (switch_needed) begin
          slot_place[target]   <= head_place;
          slot_slot[target]    <= head_slot;
          slot_present[target] <= 3'b001 << head_sub;
        end else begin
          slot_present[target][head_sub] <= 1'b1;
        end
        map_fill  <= target;
        map_sub   <= head_sub;
        map_zero  <= head_zero;
        map_close <= head_sub == 2'd2;
        if (head_sub == 2'd2) begin
          // the group closes once its last vector is mapped, and the next takes the other slot
          open <= 1'b0;
          fill <= !target;
        end else begin
          open <= 1'b1;
          fill <= target;
        end
      end
      if (map_valid && map_close) slot_full[map_fill] <= 1'b1;
      if (release_slot) slot_full[release_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_valid) begin
      for (int u = 0; u < 6; u++) begin
        // g = (level + 15) / 2, so level = 2 g - 15
        x_level[map_fill][map_sub][u] <= {4'((map_i[5*u +: 5] + 5'd15) >> 1),
                                          4'((map_q[5*u +: 5] + 5'd15) >> 1)};
        x_zero[map_fill][map_sub][u]  <= map_zero[u];
      end
    end
  end


  // LOADER
  // Blocks follow each other in every symbol, so the next block is fetched while the current
  // one runs. A group whose block is in neither buffer is fetched first.
  logic       head_slot_index;             // group slot the processor takes next
  logic       running, run_buffer;
  logic [6:0] tag_block [2];
  logic [4:0] tag_slot [2];
  logic [1:0] tag_valid, ready;
  logic [2:0] tag_exp [2];
  logic       newest, loading, load_target;
  logic [1:0]  mant_valid;
  logic [6:0]  mant_addr0, mant_addr1;
  logic [23:0] mant_data0, mant_data1;
  logic        mant_target;
  logic [2:0]  load_exp;
  logic       ld_done_seen, load_end;
  logic       load_free;

  // pre_ld_done is registered on entry, so neither the route from the store nor the store's
  // output logic is in series with the request decision. The next request can therefore
  // come two cycles after the done at the earliest.
  always_ff @(posedge clk) begin
    if (rst) ld_done_seen <= 1'b0;
    else     ld_done_seen <= pre_ld_done;
  end

  assign load_end = loading && ld_done_seen;

  // The head group's needs and the tag comparisons are registered, and the loader waits one
  // cycle after each request or group start so it never acts on comparisons older than a
  // tag or head change.
  logic [6:0] need_block, next_block;
  logic [4:0] need_slot;
  logic       need_valid, need_hit0, need_hit1, next_hit, last_of_slot, hold, hold_more;
  logic       need_hit1_next;              // also read by the cache's address copies
  logic [6:0] block_after;

  assign need_hit1_next = tag_valid[1] && tag_block[1] == slot_place[head_slot_index][8:2]
                       && tag_slot[1] == slot_slot[head_slot_index];

  always_ff @(posedge clk) begin
    logic [6:0] block_now, block_next;
    logic [4:0] slot_now;
    block_now    = slot_place[head_slot_index][8:2];
    slot_now     = slot_slot[head_slot_index];
    block_next   = block_after;
    block_after  <= (tag_block[newest] == 7'd99) ? 7'd0 : tag_block[newest] + 7'd1;
    need_valid   <= slot_full[head_slot_index] && !set_zero;
    need_block   <= block_now;
    need_slot    <= slot_now;
    need_hit0    <= tag_valid[0] && tag_block[0] == block_now && tag_slot[0] == slot_now;
    need_hit1    <= need_hit1_next;
    next_block   <= block_next;
    next_hit     <= (tag_valid[0] && tag_block[0] == block_next && tag_slot[0] == tag_slot[newest])
                 || (tag_valid[1] && tag_block[1] == block_next && tag_slot[1] == tag_slot[newest]);
    last_of_slot <= slot_place[head_slot_index][11:2] == {3'd6, 7'd99};
    hold         <= pre_req || release_slot || rst;
    hold_more    <= hold;
  end

  // block_after lags a tag change by one cycle more than the other comparisons
  assign load_free = (!loading || ld_done_seen) && !hold && !hold_more && !pre_req && !release_slot;

  logic spare;                             // buffer that may be overwritten
  assign spare = running ? !run_buffer : !newest;

  // A relock drops the set in mid-slot, and the store refuses a request made after that and
  // never ends it. The load is given up, and the rest of the slot runs as zero sums.
  logic set_dropped;
  assign set_dropped = !pre_set_valid && settle == 2'd0 && !pre_slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_req     <= 1'b0;
      pre_block   <= '0;
      tag_valid   <= '0;
      ready       <= '0;
      newest      <= 1'b0;
      loading     <= 1'b0;
      load_target <= 1'b0;
    end else begin
      pre_req <= 1'b0;

      // The last compressed word is written at the end of this cycle, so the buffer is ready
      // from the next. A request below into the same buffer clears it again.
      if (load_end) begin
        loading              <= 1'b0;
        tag_exp[load_target] <= load_exp;
        ready[load_target]   <= 1'b1;
      end

      // A block cached for this slot number can only be left from a frame before, a prefetch
      // after the last block, so it is dropped when the slot starts again.
      if (pre_slot_start)
        for (int b = 0; b < 2; b++) if (tag_slot[b] == pre_slot) tag_valid[b] <= 1'b0;
      if (set_dropped) begin
        loading   <= 1'b0;
        tag_valid <= '0;
        ready     <= '0;
      end else if (load_free && !set_zero && settle == 2'd0 && !pre_slot_start) begin
        // tags carry the slot, so groups of the previous slot keep their blocks after the switch
        if (need_valid && !need_hit0 && !need_hit1) begin
          pre_req               <= 1'b1;
          pre_block             <= need_block;
          loading               <= 1'b1;
          load_target           <= spare;
          newest                <= spare;
          tag_valid[spare]      <= 1'b1;
          tag_block[spare]      <= need_block;
          tag_slot[spare]       <= need_slot;
          ready[spare]          <= 1'b0;
        end else if (tag_valid[newest] && !next_hit && !(need_valid && last_of_slot)
                     && !(running && run_buffer == !newest)
                     && !(need_valid && (newest ? need_hit0 : need_hit1))) begin
          pre_req               <= 1'b1;
          pre_block             <= next_block;
          loading               <= 1'b1;
          load_target           <= !newest;
          newest                <= !newest;
          tag_valid[!newest]    <= 1'b1;
          tag_block[!newest]    <= next_block;
          tag_slot[!newest]     <= tag_slot[newest];
          ready[!newest]        <= 1'b0;
        end
      end
    end
  end

  // MANTISSAS
  // Load words are rounded to 12-bit mantissas on their way into the cache, with the block
  // exponent that the store holds from the cycle after the request:
  // m = sat12(floor((W + 2^(e-1)) / 2^e)) for e > 0, m = W for e = 0.
  // The exponent and its rounding term are registered here, because the store's first load
  // word comes five or more cycles after pre_req. The registered exponent of the done cycle
  // is also the one that load_end takes into the tag.
  logic signed [17:0] load_round;

  always_ff @(posedge clk) begin
    load_exp   <= pre_ld_exp[2:0];
    load_round <= (pre_ld_exp[2:0] == 3'd0) ? 18'sd0 : 18'sd1 <<< (pre_ld_exp[2:0] - 3'd1);
  end

  function automatic logic [11:0] mantissa(input logic signed [16:0] w);
    logic signed [17:0] shifted;
    shifted = (18'(w) + load_round) >>> load_exp;
    // out of the 12-bit range when bits 16 to 11 differ from the sign, tested without a compare
    if (!shifted[17] && shifted[16:11] != 6'h00)     return 12'h7FF;
    else if (shifted[17] && shifted[16:11] != 6'h3F) return 12'h800;
    else                                             return shifted[11:0];
  endfunction

  always_ff @(posedge clk) begin
    mant_valid  <= (loading && !rst) ? pre_ld_valid : 2'b00;
    mant_target <= load_target;
    mant_addr0  <= pre_ld_addr0;
    mant_addr1  <= pre_ld_addr1;
    mant_data0  <= {mantissa(pre_ld_data0[33:17]), mantissa(pre_ld_data0[16:0])};
    mant_data1  <= {mantissa(pre_ld_data1[33:17]), mantissa(pre_ld_data1[16:0])};
  end

  // WEIGHT CACHE
  // The read address reaches 144 RAM slices and 192 lane flags, so each user reads through
  // a registered copy of its own. The copies take the next values of the processor's fetch
  // registers, and the read keeps its cycle.
  logic [143:0] cache_q0, cache_q1;
  logic [5:0]   cache_lane1;
  logic [3:0]   antenna, fetch_antenna;
  logic         group_buffer;
  (* keep *) logic [5:0]  read_buffer_copy;
  (* keep *) logic [23:0] read_antenna_copy;   // user u in bits 4u+3:4u

  mac_weight_cache #(.WIDTH(24)) u_cache (
    .clk          (clk),
    .rst          (rst),
    .load_buffer  (mant_target),
    .ld_valid     (mant_valid),
    .ld_addr0     (mant_addr0),
    .ld_addr1     (mant_addr1),
    .ld_data0     (mant_data0),
    .ld_data1     (mant_data1),
    .read_buffer  (read_buffer_copy),
    .read_antenna (read_antenna_copy),
    .read_data0   (cache_q0),
    .read_data1   (cache_q1),
    .read_lane1   (cache_lane1)
  );

  // PACE
  // Group g of the active slot starts no earlier than 16 (g + g div 35) cycles after
  // pre_slot_start, the TX link's rate of 35 words in 36 cycles. The release feeds the FIFO
  // 2.8% faster, and passing that rate on would put the TX FIFO 13.9 us ahead by the end of
  // the slot, beyond its 1,024 words. Groups of an earlier slot are not held.
  logic [3:0]  pace_cycle;
  logic [5:0]  pace_period;
  logic [11:0] pace_place;                 // first place not yet allowed
  logic        pace_ok;

  function automatic logic [11:0] place_inc(input logic [11:0] place);
    if (place[1:0] != 2'd3)       return {place[11:2], place[1:0] + 2'd1};
    else if (place[8:2] != 7'd99) return {place[11:9], place[8:2] + 7'd1, 2'd0};
    else                          return {place[11:9] + 3'd1, 9'd0};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_cycle  <= '0;
      pace_period <= '0;
      pace_place  <= '0;
      pace_ok     <= 1'b0;
    end else begin
      if (pre_slot_start) begin
        pace_cycle  <= '0;
        pace_period <= '0;
        pace_place  <= 12'd1;
      end else begin
        pace_cycle <= pace_cycle + 4'd1;
        if (pace_cycle == 4'd15) begin
          pace_period <= pace_period == 6'd35 ? 6'd0 : pace_period + 6'd1;
          if (pace_period != 6'd34 && pace_place[11:9] != 3'd7) pace_place <= place_inc(pace_place);
        end
      end
      pace_ok <= slot_slot[head_slot_index] != active_slot || slot_place[head_slot_index] < pace_place;
    end
  end

  // PROCESSOR
  logic       can_start, hit_buffer;
  assign hit_buffer = need_hit1;
  assign can_start  = slot_full[head_slot_index] && pace_ok
                   && (set_zero || ((need_hit0 && ready[0]) || (need_hit1 && ready[1])));

  logic [7:0]  x_early [3][6];
  logic [7:0]  x_late [3][6];             // x_early a cycle later, in step with the mantissas
  logic        zero_early [3][6];
  logic signed [4:0] level0_i [6], level0_q [6];   // subcarrier 0 levels, in step with x_early
  logic signed [4:0] x0_i [6];
  logic signed [5:0] x0_diff [6], x0_sum [6];
  logic signed [5:0] x1_i [2], x1_diff [2], x1_sum [2];
  logic [11:0] run_place;
  logic [4:0]  run_slot;
  logic [2:0]  run_present;
  logic        fetch_first, word_zero;

  logic        issue_valid, issue_first;
  logic [3:0]  issue_antenna;

  // The next group starts in the cycle of the last antenna, so groups follow without a gap.
  // The window (!running || antenna == 15) is a register of its own, loaded with fetch_first,
  // so that running, with its many loads, stays out of the start's enables.
  logic        group_start;
  (* keep *) logic start_open_copy;
  assign group_start = start_open_copy && can_start;

  // The cache is read a cycle ahead of the antenna count, from fetch_antenna, so its words are
  // registered once more before the multipliers. In a cycle where a group may start, the read
  // takes antenna 0 of the head group's buffer, and it is used only if the group starts.
  logic       fetch_first_next, group_buffer_next;
  logic [3:0] fetch_antenna_next;

  always_comb begin
    fetch_antenna_next = '0;
    fetch_first_next   = 1'b1;
    group_buffer_next  = group_buffer;
    if (!rst && group_start) begin
      fetch_antenna_next = 4'd1;
      fetch_first_next   = 1'b0;
      group_buffer_next  = hit_buffer;
    end else if (!rst && running && antenna != 4'd15) begin
      fetch_antenna_next = fetch_antenna + 4'd1;
      fetch_first_next   = antenna == 4'd14;
    end
  end

  always_ff @(posedge clk) begin
    fetch_antenna   <= fetch_antenna_next;
    fetch_first     <= fetch_first_next;
    start_open_copy <= fetch_first_next;
    group_buffer    <= group_buffer_next;
  end

  // READ ADDRESS COPIES
  // Each user's copy of fetch_antenna counts on its own. The count is zero in exactly the
  // cycles in which a group may start, so the copies wait for can_start alone and neither
  // running nor the antenna count reaches them.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 6; u++) begin
      logic [3:0] count;
      count = read_antenna_copy[4*u +: 4];
      if (rst) begin
        read_antenna_copy[4*u +: 4] <= '0;
        read_buffer_copy[u]         <= need_hit1_next;
      end else if (count == 4'd0) begin
        read_antenna_copy[4*u +: 4] <= {3'd0, can_start};
        read_buffer_copy[u]         <= can_start ? hit_buffer : need_hit1_next;
      end else begin
        read_antenna_copy[4*u +: 4] <= count + 4'd1;
        read_buffer_copy[u]         <= count == 4'd15 ? need_hit1_next : group_buffer;
      end
    end
  end

`ifndef SYNTHESIS
  // Every user's copy must hold the address that the fetch registers give in the same cycle.
  always @(posedge clk) begin
    for (int u = 0; u < 6; u++) begin
      if (!rst && read_buffer_copy[u] != (fetch_first ? hit_buffer : group_buffer))
        $fatal(1, "mac_precoder: read_buffer_copy[%0d] differs from the fetch buffer", u);
      if (!rst && read_antenna_copy[4*u +: 4] != fetch_antenna)
        $fatal(1, "mac_precoder: read_antenna_copy[%0d] differs from fetch_antenna", u);
    end
    if (!rst && start_open_copy != (!running || antenna == 4'd15))
      $fatal(1, "mac_precoder: start_open_copy differs from the start window");
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= 1'b0;
      antenna         <= '0;
      word_zero       <= 1'b1;
      head_slot_index <= 1'b0;
      issue_valid     <= 1'b0;
      release_slot    <= 1'b0;
    end else begin
      issue_valid   <= 1'b0;
      release_slot  <= 1'b0;
      word_zero     <= fetch_first ? set_zero : word_zero;
      if (running) begin
        issue_valid   <= 1'b1;
        issue_first   <= antenna == 4'd0;
        issue_antenna <= antenna;
        antenna       <= antenna + 4'd1;
        if (antenna == 4'd15) running <= 1'b0;
      end
      if (group_start) begin
        running         <= 1'b1;
        antenna         <= 4'd0;
        run_buffer      <= hit_buffer;
        run_place       <= slot_place[head_slot_index];
        run_slot        <= slot_slot[head_slot_index];
        run_present     <= slot_present[head_slot_index];
        release_slot    <= 1'b1;
        release_index   <= head_slot_index;
        head_slot_index <= !head_slot_index;
      end
    end
  end

  // The x values are copied a cycle after the start, when release_slot frees the group slot.
  // The slot's first new vector is written two cycles later, so the copy is still whole.
  always_ff @(posedge clk) begin
    if (release_slot) begin
      for (int sc = 0; sc < 3; sc++)
        for (int u = 0; u < 6; u++) begin
          x_early[sc][u]    <= x_zero[release_index][sc][u] ? 8'd0 : x_level[release_index][sc][u];
          zero_early[sc][u] <= x_zero[release_index][sc][u];
        end
      for (int u = 0; u < 6; u++) begin
        logic [7:0] level;
        level = x_level[release_index][0][u];
        level0_i[u] <= x_zero[release_index][0][u] ? 5'sd0 : 5'({level[7:4], 1'b1}) - 5'sd16;
        level0_q[u] <= x_zero[release_index][0][u] ? 5'sd0 : 5'({level[3:0], 1'b1}) - 5'sd16;
      end
    end
  end

  // OPERANDS
  logic              op_valid, op_first;
  logic [3:0]        op_antenna;
  logic signed [11:0] m_i [6], m_q [6];
  logic signed [12:0] m_nq [6];
  logic signed [12:0] m_s [2][6], m_d [2][6];   // subcarriers 1 and 2, zero for a zero symbol
  logic signed [11:0] word_i [6], word_q [6];
  logic signed [12:0] word_s [6];

  // cache words, zero for a group without weights
  always_ff @(posedge clk) begin
    for (int u = 0; u < 6; u++) begin
      logic [23:0] word;
      word      = word_zero ? 24'd0 : cache_lane1[u] ? cache_q1[24*u +: 24] : cache_q0[24*u +: 24];
      word_i[u] <= word[23:12];
      word_q[u] <= word[11:0];
      word_s[u] <= 13'(signed'(word[23:12])) + 13'(signed'(word[11:0]));
    end
  end

  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 3; sc++)
      for (int u = 0; u < 6; u++) x_late[sc][u] <= x_early[sc][u];
    op_valid   <= issue_valid && !rst;
    op_first   <= issue_first;
    op_antenna <= issue_antenna;
    for (int u = 0; u < 6; u++) begin
      m_i[u]  <= word_i[u];
      m_q[u]  <= word_q[u];
      m_nq[u] <= -13'(word_q[u]);
      // a zero symbol leaves its user out of the correction terms of its subcarrier
      for (int j = 0; j < 2; j++) begin
        m_d[j][u] <= zero_early[j+1][u] ? 13'sd0 : 13'(word_i[u]) - 13'(word_q[u]);
        m_s[j][u] <= zero_early[j+1][u] ? 13'sd0 : word_s[u];
      end
    end
  end

  // multiplier operands, registered inside the multipliers in step with m_i and x_late
  always_comb begin
    for (int u = 0; u < 6; u++) begin
      x0_i[u]    = level0_i[u];
      x0_diff[u] = 6'(level0_q[u]) - 6'(level0_i[u]);
      x0_sum[u]  = 6'(level0_i[u]) + 6'(level0_q[u]);
    end
    for (int u = 0; u < 2; u++) begin
      logic signed [5:0] gi, gq;
      gi = 6'(x_early[1][u][7:4]);
      gq = 6'(x_early[1][u][3:0]);
      x1_i[u]    = gi;
      x1_diff[u] = gq - gi;
      x1_sum[u]  = gi + gq;
    end
  end

  // PRODUCTS AND FIRST SUMS
  // Subcarriers 1 and 2 use LUTs: re = 2 sum(mI gI - mQ gQ) - 15 sum(mI - mQ) and
  // im = 2 sum(mI gQ + mQ gI) - 15 sum(mI + mQ), with g = (level + 15) / 2, so every product
  // is four gated shifts of a mantissa. Subcarrier 0 uses three multipliers a user,
  // k1 = xI (mI + mQ), k2 = mI (xQ - xI), k3 = mQ (xI + xQ), to keep the LUT count down.
  // Users 0 and 1 of subcarrier 1 also use three multipliers each, on g in place of x, so
  // their results enter the gated sums unchanged.
  // A zero symbol cannot be written as 2 g - 15, so it is carried as g = 0, left out of its
  // subcarrier's correction sums, and taken as level 0 on subcarrier 0.
  function automatic logic signed [15:0] gate(input logic signed [12:0] value, input logic bit_on,
                                              input int shift);
    return bit_on ? 16'(value) <<< shift : 16'sd0;
  endfunction

  logic               ps_valid, ps_first;
  logic [3:0]         ps_antenna;
  logic signed [17:0] part_re [3][12], part_im [3][12];
  logic signed [16:0] k_re_pre [2], k_im_pre [2];
  logic signed [17:0] k1 [6], k2 [6], k3 [6];
  logic signed [17:0] g1 [2], g2 [2], g3 [2];

  for (genvar u = 0; u < 6; u++) begin : g_sub0
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] p1, p2, p3;       // 18 significant bits
    /* verilator lint_on UNUSEDSIGNAL */
    mac_mult u_k1 (.clk(clk), .a(18'(x0_i[u])),   .b(18'(word_s[u])), .p(p1));
    mac_mult u_k2 (.clk(clk), .a(18'(word_i[u])), .b(18'(x0_diff[u])), .p(p2));
    mac_mult u_k3 (.clk(clk), .a(18'(word_q[u])), .b(18'(x0_sum[u])),  .p(p3));
    assign k1[u] = 18'(p1);
    assign k2[u] = 18'(p2);
    assign k3[u] = 18'(p3);
  end

  for (genvar u = 0; u < 2; u++) begin : g_sub1
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] p1, p2, p3;
    /* verilator lint_on UNUSEDSIGNAL */
    mac_mult u_g1 (.clk(clk), .a(18'(x1_i[u])),   .b(18'(word_s[u])), .p(p1));
    mac_mult u_g2 (.clk(clk), .a(18'(word_i[u])), .b(18'(x1_diff[u])), .p(p2));
    mac_mult u_g3 (.clk(clk), .a(18'(word_q[u])), .b(18'(x1_sum[u])),  .p(p3));
    assign g1[u] = 18'(p1);
    assign g2[u] = 18'(p2);
    assign g3[u] = 18'(p3);
  end

  always_ff @(posedge clk) begin
    ps_valid   <= op_valid && !rst;
    ps_first   <= op_first;
    ps_antenna <= op_antenna;
    for (int sc = 1; sc < 3; sc++) begin
      for (int u = 0; u < 6; u++) if (sc != 1 || u >= 2) begin
        logic [3:0] gi, gq;
        gi = x_late[sc][u][7:4];
        gq = x_late[sc][u][3:0];
        for (int h = 0; h < 2; h++) begin
          // two shifts of the four per partial sum
          part_re[sc][2*u + h] <= 18'(gate(13'(m_i[u]), gi[2*h], 2*h) + gate(13'(m_i[u]), gi[2*h+1], 2*h+1))
                                + 18'(gate(m_nq[u], gq[2*h], 2*h) + gate(m_nq[u], gq[2*h+1], 2*h+1));
          part_im[sc][2*u + h] <= 18'(gate(13'(m_i[u]), gq[2*h], 2*h) + gate(13'(m_i[u]), gq[2*h+1], 2*h+1))
                                + 18'(gate(13'(m_q[u]), gi[2*h], 2*h) + gate(13'(m_q[u]), gi[2*h+1], 2*h+1));
        end
      end
    end
    for (int j = 0; j < 2; j++) begin
      k_re_pre[j] <= (17'(m_d[j][0]) + 17'(m_d[j][1])) + (17'(m_d[j][2]) + 17'(m_d[j][3]))
                   + (17'(m_d[j][4]) + 17'(m_d[j][5]));
      k_im_pre[j] <= (17'(m_s[j][0]) + 17'(m_s[j][1])) + (17'(m_s[j][2]) + 17'(m_s[j][3]))
                   + (17'(m_s[j][4]) + 17'(m_s[j][5]));
    end
  end

  // SECOND SUMS
  logic               ss_valid, ss_first;
  logic [3:0]         ss_antenna;
  logic signed [19:0] mid_re [3][3], mid_im [3][3];
  logic signed [21:0] k_re [2], k_im [2];

  always_ff @(posedge clk) begin
    ss_valid   <= ps_valid && !rst;
    ss_first   <= ps_first;
    ss_antenna <= ps_antenna;
    for (int j = 0; j < 3; j++) begin
      mid_re[0][j] <= 20'(k1[2*j]) - 20'(k3[2*j]) + 20'(k1[2*j+1]) - 20'(k3[2*j+1]);
      mid_im[0][j] <= 20'(k1[2*j]) + 20'(k2[2*j]) + 20'(k1[2*j+1]) + 20'(k2[2*j+1]);
    end
    mid_re[1][0] <= 20'(g1[0]) - 20'(g3[0]) + 20'(g1[1]) - 20'(g3[1]);
    mid_im[1][0] <= 20'(g1[0]) + 20'(g2[0]) + 20'(g1[1]) + 20'(g2[1]);
    for (int sc = 1; sc < 3; sc++) begin
      for (int j = 0; j < 3; j++) if (sc != 1 || j >= 1) begin
        mid_re[sc][j] <= 20'(part_re[sc][4*j]) + 20'(part_re[sc][4*j+1])
                       + 20'(part_re[sc][4*j+2]) + 20'(part_re[sc][4*j+3]);
        mid_im[sc][j] <= 20'(part_im[sc][4*j]) + 20'(part_im[sc][4*j+1])
                       + 20'(part_im[sc][4*j+2]) + 20'(part_im[sc][4*j+3]);
      end
    end
    for (int j = 0; j < 2; j++) begin
      k_re[j] <= (22'(k_re_pre[j]) <<< 4) - 22'(k_re_pre[j]);
      k_im[j] <= (22'(k_im_pre[j]) <<< 4) - 22'(k_im_pre[j]);
    end
  end

  // FINAL SUMS
  logic [11:0] out_place;
  logic [4:0]  out_slot;
  logic [2:0]  out_present;
  logic        out_zero;

  // Only sum_valid takes the reset, so the reset reaches no enable of the sums and
  // their fields. Nothing reads them while sum_valid is low.
  always_ff @(posedge clk) begin
    if (rst) sum_valid <= 1'b0;
    else sum_valid <= ss_valid;
  end

  always_ff @(posedge clk) begin
    if (ss_valid) begin
      sum_antenna <= ss_antenna;
      sum_data[39:0] <= {20'(22'(mid_re[0][0]) + 22'(mid_re[0][1]) + 22'(mid_re[0][2])),
                         20'(22'(mid_im[0][0]) + 22'(mid_im[0][1]) + 22'(mid_im[0][2]))};
      for (int sc = 1; sc < 3; sc++) begin
        sum_data[40*sc +: 40] <= {
          20'(((22'(mid_re[sc][0]) + 22'(mid_re[sc][1]) + 22'(mid_re[sc][2])) <<< 1) - k_re[sc-1]),
          20'(((22'(mid_im[sc][0]) + 22'(mid_im[sc][1]) + 22'(mid_im[sc][2])) <<< 1) - k_im[sc-1])};
      end
      if (ss_first) begin
        sum_group   <= (12'(out_place[11:9]) << 8) + (12'(out_place[11:9]) << 7)
                     + (12'(out_place[11:9]) << 4) + 12'(out_place[8:0]);
        sum_slot    <= out_slot;
        sum_present <= out_present;
        sum_zero    <= out_zero;
        sum_block   <= out_place[8:2];
        sum_exp     <= out_zero ? 3'd0 : tag_exp[run_buffer];
      end
    end
  end

  // group fields follow the pipeline, which is shorter than a group
  always_ff @(posedge clk) begin
    if (issue_valid && issue_first) begin
      out_place   <= run_place;
      out_slot    <= run_slot;
      out_present <= run_present;
      out_zero    <= word_zero;
    end
  end

endmodule
