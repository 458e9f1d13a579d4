// Downlink correction: t = c b s 2^e rounded to 12 bits, reordered into slot position order.
module mac_correction (
  input  logic          clk,
  input  logic          rst,

  // PRECODED SUMS
  input  logic          sum_valid,
  input  logic [3:0]    sum_antenna,
  input  logic [119:0]  sum_data,
  input  logic [11:0]   sum_group,
  input  logic [2:0]    sum_present,
  input  logic [4:0]    sum_slot,
  input  logic [6:0]    sum_block,
  input  logic [2:0]    sum_exp,
  input  logic          sum_zero,

  // SLOT PARAMETERS, frozen at pre_freeze and taken at pre_slot_start
  input  logic          pre_slot_start,
  input  logic [4:0]    pre_slot,
  input  logic [1:0]    pre_type,
  input  logic          freeze_cal,       // the coming slot carries calibration pilots
  input  logic          freeze_valid,     // the frozen table holds valid coefficients
  input  logic          freeze_buffer,    // table buffer of the coming slot
  input  logic [16:0]   scale_mantissa,
  input  logic [5:0]    scale_exponent,
  input  logic          host_mute,
  input  logic          cal_valid,        // low from a relock until the next valid table

  // COEFFICIENT TABLE
  output logic [11:0]   tab_addr,         // {buffer, block, antenna}
  input  logic [23:0]   tab_data,         // {bI[11:0], bQ[11:0]}, one cycle after tab_addr

  // TX STREAM
  output logic          tx_valid,
  output logic [71:0]   tx_data,
  output logic [17:0]   tx_index,
  output logic [4:0]    tx_slot,
  output logic [1:0]    tx_type,

  // STATUS
  output logic          tx_muted,         // downlink data of the current slot is zeroed
  output logic          tx_clipped        // pulse, an output component was saturated
);

  // ENTRY
  // The precoder's sums are registered as they enter, so the route from the precoder is
  // not in series with the set selection and the table address.
  logic          e_valid;
  logic [3:0]    e_antenna;
  logic [119:0]  e_data;
  logic [11:0]   e_group;
  logic [2:0]    e_present;
  logic [4:0]    e_slot;
  logic [6:0]    e_block;
  logic [2:0]    e_exp;
  logic          e_zero;

  always_ff @(posedge clk) begin
    e_valid   <= sum_valid && !rst;
    e_antenna <= sum_antenna;
    e_data    <= sum_data;
    e_group   <= sum_group;
    e_present <= sum_present;
    e_slot    <= sum_slot;
    e_block   <= sum_block;
    e_exp     <= sum_exp;
    e_zero    <= sum_zero;
  end

  // SLOT PARAMETERS
  // Two sets, so sums of the previous slot that are still in flight keep their own.
  logic        set_used [2];
  logic [4:0]  set_slot [2];
  logic        set_cal [2];
  logic        set_mute [2];
  logic        set_zero [2];          // sums of the set came without weights
  logic        set_buffer [2];
  logic [16:0] set_mantissa [2];
  logic [5:0]  set_exponent [2];
  logic        newest;
  logic        sel, sel_hit;

  // Both sets are compared with the sum's slot, and their hits and shifts are formed side by
  // side, so the selection is the last step before the stage 1 registers (the card's
  // routing of the RTL before this gave 13 levels from set_slot into s1_shift, runs/full-10).
  logic [1:0]        set_match, set_hit;
  logic signed [6:0] set_shift [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_match[k] = set_used[k] && set_slot[k] == e_slot;
      set_hit[k]   = set_match[k] && !set_cal[k];
      // cb = round(c_m b 2^-(z - 19 - e)); shifted by z - 19 - e + 15 from b c_m 2^15
      set_shift[k] = 7'(set_exponent[k]) - 7'd4 - 7'(e_exp);
    end
  end

  assign sel     = set_match[newest] ? newest : !newest;
  assign sel_hit = set_hit[sel];

  // The precoder reports a missing weight set only through sum_zero, so the set's flag rises
  // with the slot's first sum, before any word of the slot leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_used[0] <= 1'b0;
      set_used[1] <= 1'b0;
      newest      <= 1'b0;
    end else begin
      if (e_valid && e_zero && sel_hit) set_zero[sel] <= 1'b1;
      if (pre_slot_start) begin
        set_used[!newest]     <= pre_type == 2'd2 || freeze_cal;
        set_slot[!newest]     <= pre_slot;
        set_cal[!newest]      <= freeze_cal;
        set_mute[!newest]     <= !freeze_valid;
        set_zero[!newest]     <= 1'b0;
        set_buffer[!newest]   <= freeze_buffer;
        set_mantissa[!newest] <= scale_mantissa;
        set_exponent[!newest] <= scale_exponent;
        newest                <= !newest;
      end
    end
  end

  assign tx_muted = !set_used[newest] || set_mute[newest] || set_zero[newest] || host_mute
                  || !cal_valid;

  // STAGE 1: TABLE READ
  logic               s1_valid, s1_first, s1_mute;
  logic [3:0]         s1_antenna;
  logic [119:0]       s1_data;
  logic [11:0]        s1_group;
  logic [2:0]         s1_present;
  logic [4:0]         s1_slot;
  logic [16:0]        s1_mantissa;
  logic signed [6:0]  s1_shift;

  assign tab_addr = {set_buffer[sel], e_block, e_antenna};

  always_ff @(posedge clk) begin
    s1_valid    <= e_valid && sel_hit && !rst;
    s1_first    <= e_antenna == 4'd0;
    s1_antenna  <= e_antenna;
    s1_data     <= e_data;
    s1_group    <= e_group;
    s1_present  <= e_present;
    s1_slot     <= e_slot;
    s1_mute     <= e_zero || set_mute[sel] || host_mute || !cal_valid;
    s1_mantissa <= set_mantissa[sel];
    s1_shift    <= set_shift[sel];
  end

  // STAGE 1B: TABLE WORD
  // The table word comes from a block RAM of the calibration unit, which sits apart from
  // the multipliers, so it is registered before them.
  logic               t_valid, t_first, t_mute;
  logic [3:0]         t_antenna;
  logic [119:0]       t_data;
  logic [11:0]        t_group;
  logic [2:0]         t_present;
  logic [4:0]         t_slot;
  logic [16:0]        t_mantissa;
  logic signed [6:0]  t_shift;
  logic [23:0]        t_table;

  always_ff @(posedge clk) begin
    t_valid    <= s1_valid && !rst;
    t_first    <= s1_first;
    t_antenna  <= s1_antenna;
    t_data     <= s1_data;
    t_group    <= s1_group;
    t_present  <= s1_present;
    t_slot     <= s1_slot;
    t_mute     <= s1_mute;
    t_mantissa <= s1_mantissa;
    t_shift    <= s1_shift;
    t_table    <= tab_data;
  end

  // STAGE 2: c_m b ON TWO MULTIPLIERS
  logic               s2_valid, s2_first, s2_mute;
  logic [3:0]         s2_antenna;
  logic [119:0]       s2_data;
  logic [11:0]        s2_group;
  logic [2:0]         s2_present;
  logic [4:0]         s2_slot;
  logic [5:0]         s2_shift;
  logic signed [45:0] s2_half;            // rounding half of the shift, 0 for no shift
  logic signed [29:0] s2_cb_i, s2_cb_q;

  always_ff @(posedge clk) begin
    s2_valid   <= t_valid && !rst;
    s2_first   <= t_first;
    s2_antenna <= t_antenna;
    s2_data    <= t_data;
    s2_group   <= t_group;
    s2_present <= t_present;
    s2_slot    <= t_slot;
    s2_mute    <= t_mute;
    s2_shift   <= (t_shift < 0) ? 6'd0 : 6'(t_shift);
    s2_half    <= (t_shift <= 0) ? 46'sd0 : 46'sd1 <<< (6'(t_shift) - 6'd1);
  end

  // The products leave from the multipliers' output registers, so the route to the
  // rounding stage is not in series with the multiplier.
  // The product of a 17-bit magnitude and a 12-bit signed part fits 30 bits; the top six
  // bits repeat the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] cb_i_full, cb_q_full;
  /* verilator lint_on UNUSEDSIGNAL */

  mac_mult #(.INPUT_REGS(1'b0)) u_cb_i (
      .clk, .a(18'({1'b0, t_mantissa})), .b(18'(signed'(t_table[23:12]))), .p(cb_i_full));
  mac_mult #(.INPUT_REGS(1'b0)) u_cb_q (
      .clk, .a(18'({1'b0, t_mantissa})), .b(18'(signed'(t_table[11:0]))), .p(cb_q_full));

  assign s2_cb_i = 30'(cb_i_full);
  assign s2_cb_q = 30'(cb_q_full);

  // STAGE 3: ROUNDING HALF
  logic               s3_valid, s3_first, s3_mute;
  logic [3:0]         s3_antenna;
  logic [119:0]       s3_data;
  logic [11:0]        s3_group;
  logic [2:0]         s3_present;
  logic [4:0]         s3_slot;
  logic [5:0]         s3_shift;
  logic signed [45:0] s3_cb_i, s3_cb_q;

  always_ff @(posedge clk) begin
    s3_valid   <= s2_valid && !rst;
    s3_first   <= s2_first;
    s3_antenna <= s2_antenna;
    s3_data    <= s2_data;
    s3_group   <= s2_group;
    s3_present <= s2_present;
    s3_slot    <= s2_slot;
    s3_mute    <= s2_mute;
    s3_shift   <= s2_shift;
    s3_cb_i    <= (46'(s2_cb_i) <<< 15) + s2_half;
    s3_cb_q    <= (46'(s2_cb_q) <<< 15) + s2_half;
  end

  // STAGE 4A: SHIFT
  // The whole shifted value is registered, and the saturation is read from its top bits in
  // the next stage.
  logic               b_valid, b_first, b_mute;
  logic [3:0]         b_antenna;
  logic [119:0]       b_data;
  logic [11:0]        b_group;
  logic [2:0]         b_present;
  logic [4:0]         b_slot;
  logic signed [45:0] b_cb_i, b_cb_q;

  always_ff @(posedge clk) begin
    b_valid   <= s3_valid && !rst;
    b_first   <= s3_first;
    b_antenna <= s3_antenna;
    b_data    <= s3_data;
    b_group   <= s3_group;
    b_present <= s3_present;
    b_slot    <= s3_slot;
    b_mute    <= s3_mute;
    b_cb_i    <= s3_cb_i >>> s3_shift;
    b_cb_q    <= s3_cb_q >>> s3_shift;
  end

  // STAGE 4B: SATURATION
  logic               sh_valid, sh_first, sh_mute;
  logic [3:0]         sh_antenna;
  logic [11:0]        sh_group;
  logic [2:0]         sh_present;
  logic [4:0]         sh_slot;
  logic signed [17:0] sh_cb_i, sh_cb_q;   // low bits of the shifted value
  logic               sh_over_i, sh_over_q, sh_under_i, sh_under_q;
  logic signed [17:0] sh_r_i [3], sh_r_q [3];
  logic [2:0]         sh_reduced;

  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 3; sc++) begin
      // s is reduced by 4 when a part reaches 2^17, and the product is shifted back later
      logic signed [19:0] si, sq;
      logic               reduced;
      si = b_data[40*sc + 20 +: 20];
      sq = b_data[40*sc +: 20];
      reduced = si >= 20'sd131072 || si <= -20'sd131072 || sq >= 20'sd131072 || sq <= -20'sd131072;
      sh_reduced[sc] <= reduced;
      sh_r_i[sc]     <= reduced ? 18'((si + 20'sd2) >>> 2) : 18'(si);
      sh_r_q[sc]     <= reduced ? 18'((sq + 20'sd2) >>> 2) : 18'(sq);
    end
    sh_valid   <= b_valid && !rst;
    sh_first   <= b_first;
    sh_antenna <= b_antenna;
    sh_group   <= b_group;
    sh_present <= b_present;
    sh_slot    <= b_slot;
    sh_mute    <= b_mute;
    sh_cb_i    <= 18'(b_cb_i);
    sh_cb_q    <= 18'(b_cb_q);
    // Saturation of the shifted value: above 2^17 - 1 when it is positive with a bit set
    // from bit 17 up, below -2^17 when it is negative with a bit clear from bit 17 up.
    sh_over_i  <= !b_cb_i[45] && b_cb_i[44:17] != '0;
    sh_over_q  <= !b_cb_q[45] && b_cb_q[44:17] != '0;
    sh_under_i <= b_cb_i[45] && b_cb_i[44:17] != '1;
    sh_under_q <= b_cb_q[45] && b_cb_q[44:17] != '1;
  end

  // STAGE 5: SATURATE, REDUCE THE SUMS
  logic               s4_valid, s4_first, s4_mute;
  logic [3:0]         s4_antenna;
  logic [11:0]        s4_group;
  logic [2:0]         s4_present;
  logic [4:0]         s4_slot;
  logic [2:0]         s4_reduced;

  // The multiplier operands go straight into the input registers of the twelve
  // MULT18X18D (mac_mult), which stand in for the stage 5 operand registers, and the
  // products come out of the multipliers' own output registers in stage 6. So neither
  // the route to a multiplier nor the one from it is in series with the multiplier.
  logic signed [17:0] op_cb_i, op_cb_q;

  always_comb begin
    op_cb_i = sh_over_i ? 18'sd131071 : sh_under_i ? -18'sd131072 : sh_cb_i;
    op_cb_q = sh_over_q ? 18'sd131071 : sh_under_q ? -18'sd131072 : sh_cb_q;
  end

  always_ff @(posedge clk) begin
    s4_valid   <= sh_valid && !rst;
    s4_first   <= sh_first;
    s4_antenna <= sh_antenna;
    s4_group   <= sh_group;
    s4_present <= sh_present;
    s4_slot    <= sh_slot;
    s4_mute    <= sh_mute;
    s4_reduced <= sh_reduced;
  end

  // STAGE 6: cb s' ON TWELVE MULTIPLIERS
  logic               s5_valid, s5_first, s5_mute;
  logic [3:0]         s5_antenna;
  logic [11:0]        s5_group;
  logic [2:0]         s5_present;
  logic [4:0]         s5_slot;
  logic [2:0]         s5_reduced;
  logic signed [35:0] p_ii [3], p_qq [3], p_iq [3], p_qi [3];

  always_ff @(posedge clk) begin
    s5_valid   <= s4_valid && !rst;
    s5_first   <= s4_first;
    s5_antenna <= s4_antenna;
    s5_group   <= s4_group;
    s5_present <= s4_present;
    s5_slot    <= s4_slot;
    s5_mute    <= s4_mute;
    s5_reduced   <= s4_reduced;
  end

  for (genvar sc = 0; sc < 3; sc++) begin : g_cbs
    mac_mult u_ii (.clk, .a(op_cb_i), .b(sh_r_i[sc]), .p(p_ii[sc]));
    mac_mult u_qq (.clk, .a(op_cb_q), .b(sh_r_q[sc]), .p(p_qq[sc]));
    mac_mult u_iq (.clk, .a(op_cb_i), .b(sh_r_q[sc]), .p(p_iq[sc]));
    mac_mult u_qi (.clk, .a(op_cb_q), .b(sh_r_i[sc]), .p(p_qi[sc]));
  end

  // STAGE 7: ROUND TO 12 BITS
  // The rounded value (value + 2^18) >>> 19 takes one cycle and its saturation to 12 bits
  // the next. round12 returns {clipped, value}.
  function automatic logic signed [19:0] round_top(input logic signed [38:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [38:0] top;              // the sign repeats from bit 19 up
    /* verilator lint_on UNUSEDSIGNAL */
    top = (value + 39'sd262144) >>> 19;
    return top[19:0];
  endfunction

  function automatic logic [12:0] round12(input logic signed [19:0] top);
    if (top > 20'sd2047)       return {1'b1, 12'h7FF};
    else if (top < -20'sd2048) return {1'b1, 12'h800};
    else                       return {1'b0, top[11:0]};
  endfunction

  // complex sums first, rounding in the next cycle
  logic               sp_valid, sp_first, sp_mute;
  logic [3:0]         sp_antenna;
  logic [11:0]        sp_group;
  logic [2:0]         sp_present;
  logic [4:0]         sp_slot;
  logic signed [38:0] sp_i [3], sp_q [3];   // already shifted back by 4 for a reduced s

  always_ff @(posedge clk) begin
    sp_valid   <= s5_valid && !rst;
    sp_first   <= s5_first;
    sp_antenna <= s5_antenna;
    sp_group   <= s5_group;
    sp_present <= s5_present;
    sp_slot    <= s5_slot;
    sp_mute    <= s5_mute;
    for (int sc = 0; sc < 3; sc++) begin
      logic signed [38:0] sum_i, sum_q;
      sum_i = 39'(p_ii[sc]) - 39'(p_qq[sc]);
      sum_q = 39'(p_iq[sc]) + 39'(p_qi[sc]);
      sp_i[sc] <= s5_reduced[sc] ? sum_i <<< 2 : sum_i;
      sp_q[sc] <= s5_reduced[sc] ? sum_q <<< 2 : sum_q;
    end
  end

  logic               rd_valid, rd_first, rd_mute;
  logic [3:0]         rd_antenna;
  logic [11:0]        rd_group;
  logic [2:0]         rd_present;
  logic [4:0]         rd_slot;
  logic signed [19:0] rd_i [3], rd_q [3];

  always_ff @(posedge clk) begin
    rd_valid   <= sp_valid && !rst;
    rd_first   <= sp_first;
    rd_antenna <= sp_antenna;
    rd_group   <= sp_group;
    rd_present <= sp_present;
    rd_slot    <= sp_slot;
    rd_mute    <= sp_mute;
    for (int sc = 0; sc < 3; sc++) begin
      rd_i[sc] <= round_top(sp_i[sc]);
      rd_q[sc] <= round_top(sp_q[sc]);
    end
  end

  logic               s6_valid, s6_first;
  logic [3:0]         s6_antenna;
  logic [11:0]        s6_group;
  logic [4:0]         s6_slot;
  logic [23:0]        s6_t [3];
  logic [2:0]         s6_clip;
  logic               s6_clipped;

  always_ff @(posedge clk) begin
    s6_valid   <= rd_valid && !rst;
    s6_first   <= rd_first;
    s6_antenna <= rd_antenna;
    s6_group   <= rd_group;
    s6_slot    <= rd_slot;
    for (int sc = 0; sc < 3; sc++) begin
      logic [12:0] ti, tq;
      ti = round12(rd_i[sc]);
      tq = round12(rd_q[sc]);
      s6_clip[sc] <= rd_valid && !rd_mute && rd_present[sc] && (ti[12] || tq[12]);
      s6_t[sc] <= (rd_mute || !rd_present[sc]) ? 24'd0 : {ti[11:0], tq[11:0]};
    end
    s6_clipped <= |s6_clip;
  end

  assign tx_clipped = s6_clipped;

  // REORDER
  // Antenna k of subcarrier sc is sample 16 sc + k of the group: bank (sc + k) mod 3, word
  // (16 sc + k) / 3. Two groups alternate in each bank.
  function automatic logic [11:0] bank_words(input logic [3:0] k);
    case (k)
      4'd0:  return {4'd10, 4'd5, 4'd0};
      4'd1:  return {4'd5, 4'd0, 4'd11};
      4'd2:  return {4'd0, 4'd11, 4'd6};
      4'd3:  return {4'd11, 4'd6, 4'd1};
      4'd4:  return {4'd6, 4'd1, 4'd12};
      4'd5:  return {4'd1, 4'd12, 4'd7};
      4'd6:  return {4'd12, 4'd7, 4'd2};
      4'd7:  return {4'd7, 4'd2, 4'd13};
      4'd8:  return {4'd2, 4'd13, 4'd8};
      4'd9:  return {4'd13, 4'd8, 4'd3};
      4'd10: return {4'd8, 4'd3, 4'd14};
      4'd11: return {4'd3, 4'd14, 4'd9};
      4'd12: return {4'd14, 4'd9, 4'd4};
      4'd13: return {4'd9, 4'd4, 4'd15};
      4'd14: return {4'd4, 4'd15, 4'd10};
      4'd15: return {4'd15, 4'd10, 4'd5};
      default: return '0;
    endcase
  endfunction

  function automatic logic [1:0] mod3(input logic [3:0] k);
    case (k)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
      default:                              return 2'd2;
    endcase
  endfunction

  logic        write_half, read_half;
  logic [11:0] words;
  logic [1:0]  rotation;
  assign words    = bank_words(s6_antenna);
  assign rotation = mod3(s6_antenna);

  logic [11:0] group_of [2];
  logic [4:0]  slot_of [2];
  logic [1:0]  groups_ready;
  logic        emitting;
  logic [3:0]  word;
  logic [23:0] bank_q [3];

  for (genvar j = 0; j < 3; j++) begin : g_bank
    logic [23:0] bank [32];
    logic [23:0] value;
    // bank j takes subcarrier (j - k) mod 3
    always_comb begin
      case ({2'(j), rotation})
        {2'd0, 2'd0}, {2'd1, 2'd1}, {2'd2, 2'd2}: value = s6_t[0];
        {2'd1, 2'd0}, {2'd2, 2'd1}, {2'd0, 2'd2}: value = s6_t[1];
        default:                                  value = s6_t[2];
      endcase
    end
    always_ff @(posedge clk) begin
      if (s6_valid) bank[{write_half, words[4*j +: 4]}] <= value;
    end
    assign bank_q[j] = bank[{read_half, word}];
  end

  // EMIT
  // Pilot words of a calibration slot are paced at 35 of every 36 cycles, the TX link's
  // average rate. Data words go first.
  logic        pilot_run;
  logic [5:0]  pace;
  logic [17:0] pilot_index;
  logic [4:0]  pilot_slot;
  logic [71:0] pilot_data;
  logic        pilot_take;

  assign pilot_take = pilot_run && pace != 6'd35 && !emitting && !groups_ready[read_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half   <= 1'b0;
      read_half    <= 1'b0;
      groups_ready <= '0;
      emitting     <= 1'b0;
      word         <= '0;
      tx_valid     <= 1'b0;
    end else begin
      tx_valid <= 1'b0;
      if (s6_valid && s6_first) begin
        group_of[write_half] <= s6_group;
        slot_of[write_half]  <= s6_slot;
      end
      if (s6_valid && s6_antenna == 4'd15) begin
        groups_ready[write_half] <= 1'b1;
        write_half <= !write_half;
      end

      // a group is sent in 16 cycles, and the next follows without a gap
      if (emitting || groups_ready[read_half]) begin
        tx_valid <= 1'b1;
        tx_data  <= {bank_q[2], bank_q[1], bank_q[0]};
        tx_index <= (18'(group_of[read_half]) << 5) + (18'(group_of[read_half]) << 4)
                  + (18'(word) << 1) + 18'(word);
        tx_slot  <= slot_of[read_half];
        tx_type  <= 2'd2;
        word     <= word + 4'd1;
        emitting <= 1'b1;
        if (word == 4'd15) begin
          emitting <= groups_ready[!read_half];
          groups_ready[read_half] <= 1'b0;
          read_half <= !read_half;
        end
      end else if (pilot_take) begin
        tx_valid <= 1'b1;
        tx_data  <= pilot_data;
        tx_index <= pilot_index;
        tx_slot  <= pilot_slot;
        tx_type  <= 2'd3;
      end
    end
  end

  // PILOTS
  // Symbol 0: antenna 0 on every subcarrier. Symbols 1 to 5: antenna 3 (symbol - 1) +
  // (subcarrier mod 3) + 1. The sign pair of subcarrier k is bits 2k and 2k + 1 of the
  // uplink pilot sequence, restarted every symbol. The register holds the next 15 bits.
  logic [14:0] lfsr;
  logic [1:0]  sign_now, sign_next;       // subcarrier of the word's first sample and the next
  logic [2:0]  pilot_symbol;
  logic [10:0] pilot_subcarrier;
  logic        last_subcarrier;           // pilot_subcarrier is 1199
  logic [1:0]  pilot_comb;                // subcarrier mod 3

  function automatic logic [16:0] lfsr_two(input logic [14:0] state);
    logic [14:0] s;
    logic        b0, b1;
    s  = state;
    b0 = s[14];
    s  = {s[13:0], s[14] ^ s[13]};
    b1 = s[14];
    s  = {s[13:0], s[14] ^ s[13]};
    return {b0, b1, s};
  endfunction

  function automatic logic [3:0] sender(input logic [2:0] symbol, input logic [1:0] comb);
    case (symbol)
      3'd0:    return 4'd0;
      3'd1:    return 4'd1 + 4'(comb);
      3'd2:    return 4'd4 + 4'(comb);
      3'd3:    return 4'd7 + 4'(comb);
      3'd4:    return 4'd10 + 4'(comb);
      3'd5:    return 4'd13 + 4'(comb);
      default: return 4'd15;               // symbol 6 is silent, no match below
    endcase
  endfunction

  // The sender less the lane offset j, mod 16, as a table of symbol and comb, so the lane
  // compare needs no adder.
  function automatic logic [3:0] sender_less(input logic [2:0] symbol, input logic [1:0] comb,
                                             input int j);
    logic [3:0] result;
    result = 4'(15 - j);
    for (int s = 0; s < 6; s++)
      for (int c = 0; c < 3; c++)
        if (symbol == 3'(s) && comb == 2'(c)) result = 4'(sender(3'(s), 2'(c)) - 4'(j));
    return result;
  endfunction

  // The word is registered from the values that the pilot registers take, so tx_data is
  // loaded from flip-flops. It changes only where those registers do.
  function automatic logic [71:0] pilot_word(input logic [3:0] antenna, input logic [1:0] comb,
                                             input logic [2:0] symbol, input logic [1:0] now,
                                             input logic [1:0] next);
    logic [71:0] data;
    for (int j = 0; j < 3; j++) begin
      logic        next_sub;
      logic [1:0]  comb_j, sign_j;
      next_sub = j > 0 && antenna >= 4'(16 - j);
      comb_j   = next_sub ? ((comb == 2'd2) ? 2'd0 : comb + 2'd1) : comb;
      sign_j   = next_sub ? next : now;
      if (symbol != 3'd6 && sender_less(symbol, comb_j, j) == antenna)
        data[24*j +: 24] = {sign_j[1] ? 12'hC00 : 12'h400, sign_j[0] ? 12'hC00 : 12'h400};
      else
        data[24*j +: 24] = '0;
    end
    return data;
  endfunction

  // next values of the pilot registers after a take
  logic [4:0]  antenna_after;
  logic [4:0]  antenna_third;              // antenna of the word's first sample, plus 3
  logic [2:0]  symbol_after;
  logic [1:0]  comb_after, now_after, next_after;
  logic [14:0] lfsr_after;
  logic [10:0] subcarrier_after;
  logic        slot_end;

  always_comb begin
    logic [16:0] first, second, step;
    first            = lfsr_two(15'h7FFF);
    second           = lfsr_two(first[14:0]);
    step             = lfsr_two(lfsr);
    antenna_after    = antenna_third;
    slot_end         = antenna_after[4] && last_subcarrier;
    symbol_after     = pilot_symbol;
    comb_after       = pilot_comb;
    subcarrier_after = pilot_subcarrier;
    now_after        = sign_now;
    next_after       = sign_next;
    lfsr_after       = lfsr;
    if (slot_end) begin
      subcarrier_after = '0;
      comb_after       = '0;
      now_after        = first[16:15];
      next_after       = second[16:15];
      lfsr_after       = second[14:0];
      symbol_after     = pilot_symbol + 3'd1;
    end else if (antenna_after[4]) begin
      subcarrier_after = pilot_subcarrier + 11'd1;
      comb_after       = (pilot_comb == 2'd2) ? 2'd0 : pilot_comb + 2'd1;
      now_after        = sign_next;
      next_after       = step[16:15];
      lfsr_after       = step[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_run <= 1'b0;
      pace      <= '0;
    end else begin
      if (pre_slot_start && freeze_cal) begin
        logic [16:0] first, second;
        first            = lfsr_two(15'h7FFF);
        second           = lfsr_two(first[14:0]);
        pilot_run        <= 1'b1;
        pace             <= '0;
        pilot_slot       <= pre_slot;
        pilot_index      <= '0;
        pilot_symbol     <= '0;
        pilot_subcarrier <= '0;
        last_subcarrier  <= 1'b0;
        pilot_comb       <= '0;
        antenna_third    <= 5'd3;
        sign_now         <= first[16:15];
        sign_next        <= second[16:15];
        lfsr             <= second[14:0];
        pilot_data       <= pilot_word(4'd0, 2'd0, 3'd0, first[16:15], second[16:15]);
      end else if (pilot_run) begin
        pace <= (pace == 6'd35) ? 6'd0 : pace + 6'd1;
        if (pilot_take) begin
          pilot_index      <= pilot_index + 18'd3;
          antenna_third    <= 5'(antenna_after[3:0]) + 5'd3;
          pilot_subcarrier <= subcarrier_after;
          last_subcarrier  <= subcarrier_after == 11'd1199;
          pilot_comb       <= comb_after;
          pilot_symbol     <= symbol_after;
          sign_now         <= now_after;
          sign_next        <= next_after;
          lfsr             <= lfsr_after;
          pilot_data       <= pilot_word(antenna_after[3:0], comb_after, symbol_after, now_after,
                                         next_after);
          if (slot_end && pilot_symbol == 3'd6) pilot_run <= 1'b0;
        end
      end
    end
  end

endmodule
