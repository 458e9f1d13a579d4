// Two banks of weights, written by the QR engine and loaded into both readers' caches.
module weight_store (
    input  logic         qr_clk,
    input  logic         qr_rst,
    input  logic         core_clk,
    input  logic         core_rst,

    // QR ENGINE (qr_clk)
    input  logic         w_valid,
    input  logic [13:0]  w_addr,
    input  logic [33:0]  w_data,
    input  logic         qr_start,
    input  logic         qr_done,
    input  logic         qr_w_grant,
    input  logic         qr_w_bank,
    output logic         qr_set_ready,

    // HANDOFF (core_clk)
    input  logic         det_valid_next,
    input  logic         det_bank_next,
    input  logic         pre_valid_next,
    input  logic         pre_bank_next,
    input  logic         pre_freeze,
    input  logic         frozen_valid,
    input  logic         frozen_bank,
    output logic         det_load_busy,
    output logic         det_load_bank,
    output logic         pre_load_busy,
    output logic         pre_load_bank,

    // DETECTOR
    input  logic         det_req,
    input  logic [6:0]   det_block,
    output logic [1:0]   det_ld_valid,
    output logic [6:0]   det_ld_addr0,
    output logic [6:0]   det_ld_addr1,
    output logic [33:0]  det_ld_data0,
    output logic [33:0]  det_ld_data1,
    output logic         det_ld_done,

    // PRECODER
    input  logic         pre_req,
    input  logic [6:0]   pre_block,
    output logic [1:0]   pre_ld_valid,
    output logic [6:0]   pre_ld_addr0,
    output logic [6:0]   pre_ld_addr1,
    output logic [33:0]  pre_ld_data0,
    output logic [33:0]  pre_ld_data1,
    output logic [3:0]   pre_ld_exp,
    output logic         pre_ld_done,
    output logic         pre_next_set_valid,
    output logic         pre_bound_write,      // one S_a a cycle after pre_freeze, to the scale
    output logic [3:0]   pre_bound_antenna,
    output logic [31:0]  pre_bound_data,

    output logic [15:0]  det_req_errors,
    output logic [15:0]  pre_req_errors
);

  localparam int EBRS = 19;

  // WRITE SIDE (qr_clk)

  // ADDRESS MAP
  // Word A lives in EBR A mod 19, row A div 19, so the 96 words of a block run across
  // every EBR and a load reads up to four neighbours at once. 55189 / 2^20 is above
  // 1/19 by less than 1/9600 of a unit, so the product gives A div 19 exactly.
  logic        v1, v2, v3;
  logic [13:0] a1, a2;
  logic [33:0] d1, d2;
  logic        bank1, bank2;
  logic [8:0]  row2;
  logic [6:0]  blk2;
  logic        bank3;
  logic [4:0]  ebr3;
  logic [8:0]  row3;
  logic [33:0] d3;
  logic [8:0]  row1;
  logic [6:0]  blk1;

  assign row1 = 9'((30'(a1) * 30'd55189) >> 20);
  // 171 = 128 + 32 + 8 + 2 + 1, in LUTs to keep the multipliers for the detector
  assign blk1 = 7'(({a1[13:5], 7'd0} + {2'd0, a1[13:5], 5'd0} + {4'd0, a1[13:5], 3'd0}
                   + {6'd0, a1[13:5], 1'b0} + {7'd0, a1[13:5]}) >> 9);

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
    end else begin
      v1 <= w_valid && qr_w_grant && !qr_start;
      v2 <= v1 && !qr_start;
    end
  end

  always_ff @(posedge qr_clk) begin
    a1    <= w_addr;
    d1    <= w_data;
    bank1 <= qr_w_bank;
    a2    <= a1;
    d2    <= d1;
    bank2 <= bank1;
    row2  <= row1;
    blk2  <= blk1;
  end

  logic [4:0] ebr2;
  logic [6:0] offset2;
  logic [13:0] row_times_19, blk_times_96;

  assign row_times_19 = {1'b0, row2, 4'd0} + {4'd0, row2, 1'b0} + {5'd0, row2};
  assign blk_times_96 = {1'b0, blk2, 6'd0} + {2'd0, blk2, 5'd0};
  assign ebr2    = 5'(a2 - row_times_19);
  assign offset2 = 7'(a2 - blk_times_96);

  // BLOCK EXPONENT
  // Blocks must arrive whole: the 96 words of a block before any word of the next.
  logic [16:0] block_or;
  logic [6:0]  block_count;
  logic [1:0]  fill_buffer;
  logic [16:0] word_or;
  logic [2:0]  block_exp;

  function automatic logic [16:0] magnitude(input logic [16:0] x);
    return x[16] ? 17'(-x) : x;
  endfunction

  // For -65536 the negation wraps to bit 16 alone, which still reads as 2^16.
  assign word_or = block_or | magnitude(d2[33:17]) | magnitude(d2[16:0]);

  always_comb begin
    block_exp = 3'd0;
    for (int i = 11; i <= 16; i++) if (word_or[i]) block_exp = 3'(i - 10);
  end

  logic       block_end;
  assign block_end = v2 && block_count == 7'd95;

  // STAGING AND PASS QUEUE
  // The scale pass needs e_b before it can round any word, so every block is kept in
  // one of four staging buffers and read again once its exponent is known.
  logic [33:0] staging [512];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_fill;
  logic [2:0]  queue_exp [4];
  logic        queue_bank [4];
  logic        first_block;

  always_ff @(posedge qr_clk) begin
    if (v2) staging[{fill_buffer, offset2}] <= d2;
  end

  // exponent table, read by the precoder loads on core_clk
  logic [3:0] exp_table [256];   // {bank, block}

  always_ff @(posedge qr_clk) begin
    if (block_end) exp_table[{bank2, blk2}] <= {1'b0, block_exp};
  end

  // PASS
  logic        pass_active;
  logic [1:0]  pass_buffer;
  logic [2:0]  pass_exp;
  logic        pass_bank, pass_first;
  logic [3:0]  pass_antenna;
  logic [2:0]  pass_user;
  logic        pass_take;

  logic pass_end;

  assign pass_end  = pass_active && pass_user == 3'd5 && pass_antenna == 4'd15;
  assign pass_take = (!pass_active || pass_end) && queue_fill != '0;

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      block_or     <= '0;
      block_count  <= '0;
      fill_buffer  <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_fill   <= '0;
      first_block  <= 1'b1;
      pass_active  <= 1'b0;
      pass_antenna <= '0;
      pass_user    <= '0;
    end else if (qr_start) begin
      block_or    <= '0;
      block_count <= '0;
      fill_buffer <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_fill  <= '0;
      first_block <= 1'b1;
      pass_active <= 1'b0;
    end else begin
      if (v2) begin
        block_or    <= block_end ? '0 : word_or;
        block_count <= block_end ? '0 : block_count + 7'd1;
      end
      if (block_end) begin
        queue_tail  <= queue_tail + 2'd1;
        fill_buffer <= fill_buffer + 2'd1;
      end
      queue_fill <= queue_fill + {2'd0, block_end} - {2'd0, pass_take};

      if (pass_take) begin
        pass_active  <= 1'b1;
        pass_antenna <= '0;
        pass_user    <= '0;
        queue_head   <= queue_head + 2'd1;
        first_block  <= 1'b0;
      end else if (pass_active) begin
        if (pass_user == 3'd5) begin
          pass_user    <= '0;
          pass_antenna <= pass_antenna + 4'd1;
          if (pass_end) pass_active <= 1'b0;
        end else begin
          pass_user <= pass_user + 3'd1;
        end
      end
    end
  end

  // queue entries and pass fields, read only behind queue_fill and pass_active
  always_ff @(posedge qr_clk) begin
    if (block_end && !qr_start) begin
      queue_exp[queue_tail]  <= block_exp;
      queue_bank[queue_tail] <= bank2;
    end
    if (pass_take && !qr_start) begin
      pass_buffer <= queue_head;
      pass_exp    <= queue_exp[queue_head];
      pass_bank   <= queue_bank[queue_head];
      pass_first  <= first_block;
    end
  end

  // the rounding term 2^(e-1) for e > 0, added a stage ahead of the shift
  function automatic logic signed [17:0] round_up(input logic signed [16:0] w, input logic [2:0] e);
    if (e == 3'd0) return 18'(w);
    return 18'(w) + (18'sd1 <<< (e - 3'd1));
  endfunction

  // For e = 0 every weight of the block is already within 12 bits.
  function automatic logic signed [11:0] mantissa(input logic signed [17:0] rounded, input logic [2:0] e);
    logic signed [17:0] shifted;
    shifted = rounded >>> e;
    if (shifted > 18'sd2047) return 12'sd2047;
    if (shifted < -18'sd2048) return -12'sd2048;
    return shifted[11:0];
  endfunction

  // max(|mI|, |mQ|) + ceil(min(|mI|, |mQ|) / 2), which never undershoots |m|
  function automatic logic [11:0] weight_mag(input logic [11:0] mag_i, input logic [11:0] mag_q);
    logic [11:0] larger, smaller;
    larger  = (mag_i > mag_q) ? mag_i : mag_q;
    smaller = (mag_i > mag_q) ? mag_q : mag_i;
    return larger + ((smaller + 12'd1) >> 1);
  endfunction

  // pass pipeline: staging read, register, rounding, mantissa, absolute values,
  // magnitude, sum over users, shift, merge
  localparam int STAGES = 9;

  logic [STAGES-1:0] t_valid;
  logic        t_last [STAGES], t_first [STAGES], t_bank [STAGES];
  logic [2:0]  t_exp [STAGES], t_user [STAGES];
  logic [3:0]  t_antenna [STAGES];
  logic [33:0] staged, word;
  logic signed [17:0] round_i, round_q;
  logic signed [11:0] mant_i, mant_q;
  logic [11:0] abs_i, abs_q, mag;
  logic [14:0] user_sum;
  logic [31:0] scaled;

  always_ff @(posedge qr_clk) begin
    staged <= staging[{pass_buffer, pass_user, pass_antenna}];
  end

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      t_valid <= '0;
    end else begin
      t_valid[0] <= pass_active && !qr_start;
      for (int i = 1; i < STAGES; i++) t_valid[i] <= t_valid[i-1] && !qr_start;
    end
  end

  // The sum starts again at user 0 of every antenna, so it needs no reset either.
  always_ff @(posedge qr_clk) begin
    t_last[0]    <= pass_user == 3'd5;
    t_first[0]   <= pass_first;
    t_bank[0]    <= pass_bank;
    t_exp[0]     <= pass_exp;
    t_user[0]    <= pass_user;
    t_antenna[0] <= pass_antenna;
    for (int i = 1; i < STAGES; i++) begin
      t_last[i]    <= t_last[i-1];
      t_first[i]   <= t_first[i-1];
      t_bank[i]    <= t_bank[i-1];
      t_exp[i]     <= t_exp[i-1];
      t_user[i]    <= t_user[i-1];
      t_antenna[i] <= t_antenna[i-1];
    end

    word    <= staged;
    round_i <= round_up(word[33:17], t_exp[1]);
    round_q <= round_up(word[16:0], t_exp[1]);
    mant_i  <= mantissa(round_i, t_exp[2]);
    mant_q  <= mantissa(round_q, t_exp[2]);
    abs_i   <= mant_i[11] ? 12'(-mant_i) : mant_i;
    abs_q   <= mant_q[11] ? 12'(-mant_q) : mant_q;
    mag     <= weight_mag(abs_i, abs_q);
    if (t_valid[5]) user_sum <= (t_user[5] == 3'd0 ? 15'd0 : user_sum) + {3'd0, mag};
    scaled  <= 32'(user_sum) << t_exp[6];
  end

  // BOUNDS
  // The running bound is read a cycle ahead and the merged bound written a cycle late,
  // so the LUT RAMs' read address, the compare and their write data are each one register
  // stage. The early read cannot miss a write, because the six users of an antenna put at
  // least six cycles between two writes of one antenna. A simulation check compares it.
  logic [31:0] bound_work [16];
  logic [31:0] bound_table [32];   // {bank, antenna}
  logic [31:0] bound_old, merged;
  logic        bound_write;
  logic [3:0]  bound_antenna;

  always_ff @(posedge qr_clk) begin
    bound_old <= bound_work[t_antenna[6]];
    merged    <= (t_first[7] || scaled > bound_old) ? scaled : bound_old;
  end

  assign bound_write   = t_valid[8] && t_last[8];
  assign bound_antenna = t_antenna[8];

  always_ff @(posedge qr_clk) begin
    if (bound_write) begin
      bound_work[bound_antenna] <= merged;
      bound_table[{t_bank[8], bound_antenna}] <= merged;
    end
  end

`ifndef SYNTHESIS
  always @(posedge qr_clk) begin
    if (!qr_rst && t_valid[7] && t_last[7] && !t_first[7]
        && bound_old != ((bound_write && bound_antenna == t_antenna[7]) ? merged : bound_work[t_antenna[7]]))
      $fatal(1, "weight_store: bound of antenna %0d read a cycle ahead as %0d, written as %0d",
             t_antenna[7], bound_old, bound_work[t_antenna[7]]);
  end
`endif

  // SET READY
  logic done_seen;

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      done_seen    <= 1'b0;
      qr_set_ready <= 1'b0;
    end else begin
      qr_set_ready <= 1'b0;
      if (qr_start) begin
        done_seen <= 1'b0;
      end else if (qr_done && qr_w_grant) begin
        // An engine that finishes an orphaned job after a core_clk reset has no grant,
        // and its done must not complete the next job.
        done_seen <= 1'b1;
      end else if (done_seen && !v1 && !v2 && !v3 && queue_fill == '0 && !pass_active
                   && t_valid == '0) begin
        done_seen    <= 1'b0;
        qr_set_ready <= 1'b1;
      end
    end
  end

  // BANKS
  // Each bank and lane (EBR e of bank b is in group 4b + e mod 4) has its own copy of the
  // read phase and its own read row select, so no register drives all 38 block RAMs.
  localparam int RD_GROUPS = 8;
  logic [8:0]  rd_row [RD_GROUPS];
  logic [2*EBRS-1:0] rd_en;
  logic [2*EBRS*36-1:0] rd_words;

  // one more register ahead of the 38 write enables
  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) v3 <= 1'b0;
    else v3 <= v2;
  end

  always_ff @(posedge qr_clk) begin
    bank3 <= bank2;
    ebr3  <= ebr2;
    row3  <= row2;
    d3    <= d2;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < EBRS; e++) begin : g_ebr
      logic [35:0] mem [512];
      logic [35:0] q;
      logic        we, re;

      assign we = v3 && bank3 == b[0] && ebr3 == e[4:0];
      assign re = rd_en[b*EBRS+e];

      always_ff @(posedge qr_clk) begin
        if (we) mem[row3] <= {2'b00, d3};
      end

      // Unread EBRs give zero, so each lane is a plain OR.
      always_ff @(posedge core_clk) begin
        if (re) q <= mem[rd_row[4*b + e%4]];
        else q <= '0;
      end

      assign rd_words[(b*EBRS+e)*36 +: 36] = q;
    end
  end

  // LANES
  // EBR x feeds lane x mod 4. A read never wraps past EBR 18, so the up to four words
  // of one read sit in four different lanes. An EBR without output register needs 5 ns
  // from clock to data, so the OR is registered after one LUT, in groups of up to four
  // EBRs of one bank and lane.
  localparam int GROUPS_PER_LANE = 2;

  logic [33:0] group_or [2][4][GROUPS_PER_LANE];
  logic [33:0] lane [4];

  // No reset, because the EBR outputs are zero while no read is planned, which holds
  // through every reset, and the group registers are loaded again in every cycle.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < 4; l++)
        for (int g = 0; g < GROUPS_PER_LANE; g++) begin
          logic [33:0] group_word;
          group_word = '0;
          for (int k = 0; k < 8; k++)
            if (k / 4 == g && l + 4 * k < EBRS) group_word |= rd_words[(b*EBRS + l + 4*k)*36 +: 34];
          group_or[b][l][g] <= group_word;
        end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane[l] = '0;
      for (int b = 0; b < 2; b++)
        for (int g = 0; g < GROUPS_PER_LANE; g++) lane[l] |= group_or[b][l][g];
    end
  end

  // READ SIDE (core_clk)
  // The detector reads in even cycles and the precoder in odd ones, up to four words
  // each time, and each gets them two a cycle, three and four cycles after its read.
  // The phase has one copy for the readers' slots and one for each group of block RAMs,
  // all toggling from the same reset.
  logic phase;
  (* keep *) logic [RD_GROUPS-1:0] phase_copy;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      phase      <= 1'b0;
      phase_copy <= '0;
    end else begin
      phase      <= !phase;
      phase_copy <= ~phase_copy;
    end
  end

  // Each reader plans its next read in the cycle between its own read cycles, with one
  // enable for each block RAM of either bank, so a block RAM's enable is one LUT behind
  // two registers and its row one LUT behind the readers' row registers.
  logic [2*EBRS-1:0] plan_en [2];
  logic [8:0]        plan_row [2];
  logic              plan_valid [2];

  for (genvar g = 0; g < RD_GROUPS; g++) begin : g_rd_row
    assign rd_row[g] = phase_copy[g] ? plan_row[1] : plan_row[0];
  end

  for (genvar i = 0; i < 2*EBRS; i++) begin : g_rd_en
    assign rd_en[i] = phase_copy[4*(i/EBRS) + (i%EBRS)%4] ? plan_en[1][i] : plan_en[0][i];
  end

  // START OF A BLOCK
  // Block b starts at word 96b = 19 (5b + b div 19) + b mod 19. Start row and EBR come from
  // a constant table of the 128 block numbers, a few LUT levels where the arithmetic took 21.
  function automatic logic [128*14-1:0] block_starts();
    logic [128*14-1:0] table_bits;
    for (int b = 0; b < 128; b++) begin
      int div19;
      div19 = (b / 19 > 5) ? 5 : b / 19;
      table_bits[14*b +: 14] = {9'(5 * b + div19), 5'(b - 19 * div19)};
    end
    return table_bits;
  endfunction

  localparam logic [128*14-1:0] BLOCK_START = block_starts();

  // The one-hot EBR of a block start is decoded from the block number by compares, not
  // by a shift of the looked-up EBR. With the shift, Yosys (memory_dff) could not take the
  // lookup's output registers into the table's read port and took the requester's block
  // register instead, and memory_map then rebuilt the table in front of that register: the
  // requester's next-state logic, the route across the die and the table fell in one
  // core_clk cycle (seen in the synthesized card, where copies of the block register had
  // the detector's fetch logic in their D cone). A second table for the one-hot went to a
  // block RAM. With the compares every use of the table is a plain register, and the
  // requester's block register stays in front of the table.
  function automatic logic [EBRS-1:0] block_onehot(input logic [6:0] block);
    logic [EBRS-1:0] onehot;
    for (int e = 0; e < EBRS; e++) begin
      onehot[e] = 1'b0;
      for (int k = 0; k < 6; k++) onehot[e] |= block == 7'(e + 19 * k);
    end
    return onehot;
  endfunction

  for (genvar r = 0; r < 2; r++) begin : g_reader
    logic        req, valid_next, bank_next;
    logic [6:0]  block;
    logic        busy, bank;
    logic [4:0]  ebr;
    logic [8:0]  row;
    logic [6:0]  pos, remain;
    logic        busy_stored, bank_stored;
    logic [4:0]  ebr_stored;
    logic [8:0]  row_stored;
    logic [6:0]  pos_stored, remain_stored;
    // the detector takes no exponent, so its copy stays zero and unconnected
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  exponent;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] errors, errors_stored, errors_plus_one;
    logic        tail_busy;   // words of the last load still on their way out

    if (r == 0) begin : g_det
      assign req        = det_req;
      assign block      = det_block;
      assign valid_next = det_valid_next;
      assign bank_next  = det_bank_next;
    end else begin : g_pre
      assign req        = pre_req;
      assign block      = pre_block;
      assign valid_next = pre_valid_next;
      assign bank_next  = pre_bank_next;
    end

    // REQUEST ON ENTRY
    // The request and the handoff's reader state are registered as they enter, and the
    // reader's fields are seen through them one cycle later. Every output keeps the timing
    // it had with the fields loaded at the request, and neither the handoff's next-state
    // logic nor the block number reaches an enable or a row register of the reader.
    logic       req_seen, start_seen, valid_seen, bank_seen;
    logic       accept, refuse;
    logic [4:0] block_mod19;
    logic [8:0] start_row;
    logic [EBRS-1:0] start_onehot;        // block_mod19 one-hot

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        req_seen   <= 1'b0;
        start_seen <= 1'b0;
        valid_seen <= 1'b0;
      end else begin
        req_seen   <= req;
        start_seen <= req && !busy && !tail_busy;
        valid_seen <= valid_next;
      end
    end

    // The block's start row and EBR are looked up before the entry register, so the table
    // is not in series with the read enables' plan.
    always_ff @(posedge core_clk) begin
      logic [13:0] start;
      start = BLOCK_START[14*block +: 14];
      {start_row, block_mod19} <= start;
      start_onehot <= block_onehot(block);
      bank_seen  <= bank_next;
    end

    assign accept = start_seen && valid_seen;
    assign refuse = req_seen && !accept;

    // A request that finds the reader idle loads the position fields, also one that the
    // set refuses. Nothing reads them until busy is set.
    assign busy   = busy_stored || accept;
    assign bank   = accept ? bank_seen : bank_stored;
    assign ebr    = start_seen ? block_mod19 : ebr_stored;
    assign row    = start_seen ? start_row : row_stored;
    assign pos    = start_seen ? 7'd0 : pos_stored;
    assign remain = start_seen ? 7'd96 : remain_stored;
    assign errors = refuse ? errors_plus_one : errors_stored;

    // ONE-HOT POSITION
    // The read enables are planned from a one-hot copy of the EBR and a thermometer copy of
    // the words left (bit k: at least k + 1), kept beside the binary fields, so that each
    // enable is two LUTs behind registers. An EBR never passes 18 and a read never wraps
    // inside a plan, so the copies are exact; a simulation check below compares them.
    // EBR e is read when it lies step = e - ebr (0 to 3) after the first and step < remain.
    logic [EBRS-1:0] ebr_onehot, ebr_onehot_stored;
    logic [4:0]      remain_ge, remain_ge_stored;

    assign ebr_onehot = start_seen ? start_onehot : ebr_onehot_stored;
    assign remain_ge  = start_seen ? 5'b11111 : remain_ge_stored;

    logic [EBRS-1:0] plan_hit;

    always_comb begin
      for (int e = 0; e < EBRS; e++) begin
        plan_hit[e] = 1'b0;
        for (int step = 0; step < 4; step++)
          if (e >= step) plan_hit[e] |= ebr_onehot[e - step] && remain_ge[step];
      end
    end

    // READ LENGTH
    // A read takes at most four words, up to EBR 18, and not past the block: the limit is
    // 19 - ebr from EBR 15 on and 4 below it. Limit and take are thermometers read off the
    // one-hot EBR and the words left, so no compare or carry chain of the binary fields
    // lies between the block start registers and the plan.
    logic [3:0] limit_ge, take_ge;        // bit k: at least k + 1
    logic       ebr_high;                 // ebr >= 15
    logic [2:0] take, plan_take;
    logic       last, wrap;
    logic       my_slot, plan_last, plan_wrap;
    logic [1:0] plan_first;
    logic [6:0] plan_pos;

    assign ebr_high = |ebr_onehot[18:15];
    assign limit_ge = {!(|ebr_onehot[18:16]), !(|ebr_onehot[18:17]), !ebr_onehot[18], 1'b1};
    assign take_ge  = limit_ge & remain_ge[3:0];
    assign take     = take_ge[3] ? 3'd4 : {1'b0, take_ge[1], take_ge[0] ^ take_ge[1] ^ take_ge[2]};
    assign last     = (remain_ge[4:1] & ~{1'b0, limit_ge[3:1]}) == '0;
    assign wrap     = ebr_high && (limit_ge & ~remain_ge[3:0]) == '0;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        plan_valid[r] <= 1'b0;
        plan_en[r]    <= '0;
        plan_take     <= '0;
        plan_last     <= 1'b0;
        plan_wrap     <= 1'b0;
        plan_first    <= '0;
        plan_pos      <= '0;
      end else begin
        plan_valid[r] <= busy;
        for (int e = 0; e < EBRS; e++) begin
          plan_en[r][e]        <= busy && plan_hit[e] && !bank;
          plan_en[r][EBRS + e] <= busy && plan_hit[e] && bank;
        end
        plan_take     <= take;
        plan_last     <= last;
        plan_wrap     <= wrap;
        plan_first    <= ebr[1:0];
        plan_pos      <= pos;
      end
    end

    // read address, used only behind an enable
    always_ff @(posedge core_clk) begin
      plan_row[r] <= row;
    end

    assign my_slot = plan_valid[r] && phase == r[0];

    // No read slot falls in the cycle after a request that found the reader idle, so a
    // read steps the stored fields.
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        busy_stored     <= 1'b0;
        bank_stored     <= 1'b0;
        ebr_stored      <= '0;
        ebr_onehot_stored <= EBRS'(1);
        remain_ge_stored  <= '0;
        row_stored      <= '0;
        pos_stored      <= '0;
        remain_stored   <= '0;
        errors_stored   <= '0;
        errors_plus_one <= 16'd1;
        exponent        <= '0;
      end else begin
        busy_stored   <= busy;
        bank_stored   <= bank;
        ebr_stored    <= ebr;
        row_stored    <= row;
        pos_stored    <= pos;
        remain_stored <= remain;
        ebr_onehot_stored <= ebr_onehot;
        remain_ge_stored  <= remain_ge;

        if (refuse) begin
          errors_stored   <= errors_plus_one;
          errors_plus_one <= errors_plus_one + 16'd1;
        end

        // The exponent is taken at the request itself, because r_ld_exp must hold it
        // from the next cycle on and a select behind its register would lengthen the
        // precoder's rounding path. Both banks are read and bank_next only picks one, and
        // a refused request loads it as well, so the handoff's relock and boundary logic
        // stays out of the table's address and the register's enable. Nothing reads the
        // exponent outside an accepted load, and the next accepted request loads it again.
        if (req && !busy && !tail_busy)
          exponent <= (r == 1) ? (bank_next ? exp_table[{1'b1, block}] : exp_table[{1'b0, block}]) : 4'd0;

        if (my_slot) begin
          logic [6:0] remain_after;
          remain_after  = remain_stored - 7'(plan_take);
          pos_stored    <= pos_stored + 7'(plan_take);
          remain_stored <= remain_after;
          for (int k = 0; k < 5; k++) remain_ge_stored[k] <= remain_after >= 7'(k + 1);
          if (plan_last) busy_stored <= 1'b0;
          if (plan_wrap) begin
            ebr_stored <= '0;
            ebr_onehot_stored <= EBRS'(1);
            row_stored <= row_stored + 9'd1;
          end else begin
            ebr_stored <= ebr_stored + 5'(plan_take);
            ebr_onehot_stored <= ebr_onehot_stored << plan_take;
          end
        end
      end
    end

`ifndef SYNTHESIS
    // The one-hot and thermometer copies must plan the same reads as the binary fields:
    // EBR e, step = e - ebr from 0 to 3, and step < remain.
    always @(posedge core_clk) begin
      if (!core_rst && busy) begin
        for (int e = 0; e < EBRS; e++) begin
          logic binary_hit;
          binary_hit = e >= int'(ebr) && e - int'(ebr) < 4 && e - int'(ebr) < int'(remain);
          if (binary_hit != plan_hit[e])
            $error("weight_store: reader %0d plans EBR %0d from its one-hot copy as %0d, from ebr %0d and remain %0d as %0d",
                   r, e, plan_hit[e], ebr, remain, binary_hit);
        end
      end
    end

    // The thermometers and the read length taken from them must match the binary fields
    // in every cycle, also while the reader is idle.
    always @(posedge core_clk) begin
      if (!core_rst) begin
        logic [2:0] binary_limit, binary_take;
        logic       binary_last, binary_wrap;
        binary_limit = (ebr >= 5'd15) ? 3'(5'd19 - ebr) : 3'd4;
        binary_take  = (remain < 7'(binary_limit)) ? remain[2:0] : binary_limit;
        binary_last  = remain <= 7'(binary_limit);
        binary_wrap  = remain >= 7'(binary_limit) && ebr >= 5'd15;
        for (int k = 0; k < 5; k++)
          if (remain_ge[k] != (remain >= 7'(k + 1)))
            $fatal(1, "weight_store: reader %0d has remain_ge[%0d] %0d with remain %0d", r, k, remain_ge[k], remain);
        for (int k = 0; k < 4; k++)
          if (limit_ge[k] != (binary_limit >= 3'(k + 1)))
            $fatal(1, "weight_store: reader %0d has limit_ge[%0d] %0d with ebr %0d", r, k, limit_ge[k], ebr);
        if (ebr_high != (ebr >= 5'd15) || take != binary_take || last != binary_last || wrap != binary_wrap)
          $fatal(1, "weight_store: reader %0d plans take %0d, last %0d, wrap %0d from its copies and %0d, %0d, %0d from ebr %0d and remain %0d",
                 r, take, last, wrap, binary_take, binary_last, binary_wrap, ebr, remain);
      end
    end
`endif

    // delivery: lanes 0 and 1 two cycles after the EBR read, lanes 2 and 3 one later
    logic       early_valid, early_last;
    logic [1:0] early_first;
    logic [2:0] early_count;
    logic [6:0] early_pos;
    logic       meta_valid, meta_last;
    logic [1:0] meta_first;
    logic [2:0] meta_count;
    logic [6:0] meta_pos;
    logic [3:0] lane_hit;
    logic [6:0] lane_addr [4];

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        early_valid <= 1'b0;
        early_last  <= 1'b0;
        early_first <= '0;
        early_count <= '0;
        early_pos   <= '0;
        meta_valid  <= 1'b0;
        meta_last   <= 1'b0;
        meta_first  <= '0;
        meta_count  <= '0;
        meta_pos    <= '0;
      end else begin
        early_valid <= my_slot;
        early_last  <= my_slot && plan_last;
        early_first <= plan_first;
        early_count <= plan_take;
        early_pos   <= plan_pos;
        meta_valid  <= early_valid;
        meta_last   <= early_last;
        meta_first  <= early_first;
        meta_count  <= early_count;
        meta_pos    <= early_pos;
      end
    end

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        logic [1:0] step;
        step = 2'(l) - meta_first;
        lane_hit[l]  = meta_valid && {1'b0, step} < meta_count;
        lane_addr[l] = meta_pos + {5'd0, step};
      end
    end

    logic [1:0]  out_valid, hold_valid;
    logic [6:0]  out_addr [2], hold_addr [2];
    logic [33:0] out_data [2], hold_data [2];
    logic        out_done, hold_done;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        out_valid  <= '0;
        hold_valid <= '0;
        out_done   <= 1'b0;
        hold_done  <= 1'b0;
      end else begin
        hold_valid <= lane_hit[3:2];
        hold_done  <= meta_last && lane_hit[3:2] != '0;
        if (meta_valid) begin
          out_valid <= lane_hit[1:0];
          out_done  <= meta_last && lane_hit[3:2] == '0;
        end else begin
          out_valid <= hold_valid;
          out_done  <= hold_done;
        end
      end
    end

    // Load words and addresses have no reset. They are read only behind r_ld_valid, and
    // differ from zero only while it is low, in a reset and up to two cycles after it.
    always_ff @(posedge core_clk) begin
      for (int k = 0; k < 2; k++) begin
        hold_addr[k] <= lane_addr[k+2];
        hold_data[k] <= lane[k+2];
        out_addr[k]  <= meta_valid ? lane_addr[k] : hold_addr[k];
        out_data[k]  <= meta_valid ? lane[k] : hold_data[k];
      end
    end

    assign tail_busy = early_valid || meta_valid || hold_valid != '0 || (out_valid != '0 && !out_done);

    if (r == 0) begin : g_det_out
      assign det_ld_valid   = out_valid;
      assign det_ld_addr0   = out_addr[0];
      assign det_ld_addr1   = out_addr[1];
      assign det_ld_data0   = out_data[0];
      assign det_ld_data1   = out_data[1];
      assign det_ld_done    = out_done;
      assign det_load_busy  = busy || early_valid || meta_valid || hold_valid != '0 || out_valid != '0;
      assign det_load_bank  = bank;
      assign det_req_errors = errors;
    end else begin : g_pre_out
      assign pre_ld_valid   = out_valid;
      assign pre_ld_addr0   = out_addr[0];
      assign pre_ld_addr1   = out_addr[1];
      assign pre_ld_data0   = out_data[0];
      assign pre_ld_data1   = out_data[1];
      assign pre_ld_exp     = exponent;
      assign pre_ld_done    = out_done;
      assign pre_load_busy  = busy || early_valid || meta_valid || hold_valid != '0 || out_valid != '0;
      assign pre_load_bank  = bank;
      assign pre_req_errors = errors;
    end
  end

  // BOUND OF THE FROZEN SET (core_clk)
  // The 16 bounds are sent to the scale one a cycle after the freeze strobe, from output
  // registers. The strobe is registered on entry and reads antenna 0 in the cycle after it.
  // A freeze during a copy starts it again at antenna 0.
  logic       freeze_seen, copying, copied, sent, written, copy_active;
  logic [3:0] copy_index, copy_antenna;

  assign copy_active  = freeze_seen || copying;
  assign copy_antenna = freeze_seen ? 4'd0 : copy_index;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      freeze_seen     <= 1'b0;
      copying         <= 1'b0;
      copied          <= 1'b0;
      sent            <= 1'b0;
      written         <= 1'b0;
      copy_index      <= '0;
      pre_bound_write <= 1'b0;
    end else begin
      freeze_seen     <= pre_freeze;
      pre_bound_write <= copy_active;
      sent            <= copied && !freeze_seen;
      written         <= sent && !freeze_seen;
      if (copy_active) begin
        copy_index <= copy_antenna + 4'd1;
        copying    <= copy_antenna != 4'd15;
        copied     <= copy_antenna == 4'd15;
      end
    end
  end

  // No reset on the stream words, which count only with pre_bound_write.
  always_ff @(posedge core_clk) begin
    if (copy_active) begin
      pre_bound_antenna <= copy_antenna;
      pre_bound_data    <= bound_table[{frozen_bank, copy_antenna}];
    end
  end

  // The scale registers each word on entry and writes its RAM a cycle later, so the valid
  // trails the last word by two cycles (sent, written) and rises in the 19th cycle after
  // pre_freeze.
  assign pre_next_set_valid = written && !freeze_seen && frozen_valid;

endmodule
