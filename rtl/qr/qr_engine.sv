// QR-MMSE weight engine: modified Gram-Schmidt on [H; sigma I] for 100 blocks a set.
`default_nettype none

module qr_engine (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [1:0]  mode,
    input  logic [17:0] sigma2,
    input  logic [17:0] gain,

    output logic        ch_rd_en,
    output logic [13:0] ch_rd_addr,
    input  logic [33:0] ch_rd_data,

    output logic        w_valid,
    output logic [13:0] w_addr,
    output logic [33:0] w_data,

    output logic        busy,
    output logic        done
);

  localparam int PERIOD = 104;
  localparam int BLOCKS = 100;
  localparam int W_AGE = 5;
  localparam int LAST_PERIOD = BLOCKS + W_AGE;       // output of the last block
  localparam logic signed [11:0] EZERO = -12'sd512;
  localparam int PIPE = 24;

  // HELPERS

  // Chunks of eight bits are encoded side by side, so the depth is two small encoders
  // instead of a 52-deep priority chain.
  function automatic logic [5:0] bitlen(input logic [51:0] value);
    logic [55:0] padded;
    logic [2:0]  local_top [0:6];
    logic [6:0]  nonzero;
    logic [5:0]  result;
    padded = {4'b0000, value};
    for (int c = 0; c < 7; c++) begin
      nonzero[c] = |padded[8*c +: 8];
      local_top[c] = '0;
      for (int i = 0; i < 8; i++) if (padded[8*c + i]) local_top[c] = 3'(i);
    end
    result = '0;
    for (int c = 0; c < 7; c++) if (nonzero[c]) result = {3'(c), local_top[c]};
    return (nonzero != '0) ? result + 6'd1 : 6'd0;
  endfunction

  function automatic logic [51:0] mag52(input logic signed [51:0] value);
    return value ^ {52{value[51]}};
  endfunction

  // value x 2^(16 - top), floored. Both normalizers shift by the widest step first and keep
  // only the bits that the later steps can still reach, which Yosys does not do by itself.
  function automatic logic signed [16:0] norm17(input logic signed [51:0] value,
                                                input logic [5:0] top);
    logic signed [67:0] s0;
    logic signed [47:0] s1;
    logic signed [31:0] s2;
    logic signed [23:0] s3;
    logic signed [19:0] s4;
    logic signed [17:0] s5;
    s0 = {value, 16'b0};
    s1 = top[5] ? 48'(s0 >>> 32) : 48'(s0);
    s2 = top[4] ? 32'(s1 >>> 16) : 32'(s1);
    s3 = top[3] ? 24'(s2 >>> 8) : 24'(s2);
    s4 = top[2] ? 20'(s3 >>> 4) : 20'(s3);
    s5 = top[1] ? 18'(s4 >>> 2) : 18'(s4);
    return top[0] ? 17'(s5 >>> 1) : 17'(s5);
  endfunction

  // value x 2^(23 - top), floored, for a 39-bit value
  function automatic logic signed [23:0] norm24(input logic signed [38:0] value,
                                                input logic [5:0] top);
    logic signed [61:0] s0;
    logic signed [54:0] s1;
    logic signed [39:0] s2;
    logic signed [31:0] s3;
    logic signed [27:0] s4;
    logic signed [25:0] s5;
    s0 = {value, 23'b0};
    s1 = top[5] ? 55'(s0 >>> 32) : 55'(s0);
    s2 = top[4] ? 40'(s1 >>> 16) : 40'(s1);
    s3 = top[3] ? 32'(s2 >>> 8) : 32'(s2);
    s4 = top[2] ? 28'(s3 >>> 4) : 28'(s3);
    s5 = top[1] ? 26'(s4 >>> 2) : 26'(s4);
    return top[0] ? 24'(s5 >>> 1) : 24'(s5);
  endfunction

  function automatic logic [6:0] word_addr(input logic [2:0] slot, input logic [2:0] col,
                                           input logic phi);
    return 7'({slot, 3'b000}) + 7'({slot, 2'b00}) + 7'({col, 1'b0}) + 7'(phi);
  endfunction

  function automatic logic [3:0] pair_index(input logic [2:0] k, input logic [2:0] j);
    case ({k, j})
      6'o01: return 4'd0;
      6'o02: return 4'd1;
      6'o03: return 4'd2;
      6'o04: return 4'd3;
      6'o05: return 4'd4;
      6'o12: return 4'd5;
      6'o13: return 4'd6;
      6'o14: return 4'd7;
      6'o15: return 4'd8;
      6'o23: return 4'd9;
      6'o24: return 4'd10;
      6'o25: return 4'd11;
      6'o34: return 4'd12;
      6'o35: return 4'd13;
      6'o45: return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [2:0] slot_back(input logic [2:0] slot, input logic [2:0] age);
    logic [3:0] value;
    value = {1'b0, slot} + 4'd6 - {1'b0, age};
    return (value >= 4'd6) ? 3'(value - 4'd6) : value[2:0];
  endfunction

  function automatic logic signed [16:0] sat17(input logic signed [51:0] value);
    if (value > 52'sd65535) return 17'sd65535;
    if (value < -52'sd65536) return -17'sd65536;
    return value[16:0];
  endfunction

  // SET CONTROL
  logic        running;
  logic [1:0]  mode_q;
  logic [17:0] sigma2_q, gain_q;
  logic [6:0]  cyc;                 // cycle of the beat being prepared
  logic [6:0]  period;
  logic [2:0]  pslot;               // period mod 6
  logic        last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      busy    <= 1'b0;
      cyc     <= '0;
      period  <= '0;
      pslot   <= '0;
    end else begin
      if (start && !busy) begin
        running  <= 1'b1;
        busy     <= 1'b1;
        cyc      <= '0;
        period   <= '0;
        pslot    <= '0;
      end else if (running) begin
        if (cyc == 7'(PERIOD - 1)) begin
          cyc    <= '0;
          period <= period + 7'd1;
          pslot  <= (pslot == 3'd5) ? 3'd0 : pslot + 3'd1;
          if (period == 7'(LAST_PERIOD + 1)) running <= 1'b0;
        end else begin
          cyc <= cyc + 7'd1;
        end
      end
      if (last_word) busy <= 1'b0;
    end
  end

  // Taken again at every start, and read only while running.
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      mode_q   <= mode;
      sigma2_q <= sigma2;
      gain_q   <= gain;
    end
  end

  logic conj_mode, zf_mode;
  assign conj_mode = (mode_q == 2'd2);
  assign zf_mode   = (mode_q == 2'd1);

  // BEAT PIPELINE
  // pipe[n + 4] holds the beat issued n cycles ago; pipe[0] is issued four cycles from now.
  // Every stage taps the whole beat word and uses only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int CW = 30;
  logic [CW-1:0] pipe [0:PIPE-1];

  // beat fields
  `define B_DU(x)     x[0]
  `define B_UPD(x)    x[1]
  `define B_K(x)      x[4:2]
  `define B_J(x)      x[7:5]
  `define B_SLOT(x)   x[10:8]
  `define B_PHI(x)    x[11]
  `define B_W(x)      x[12]
  `define B_ROW(x)    x[13]
  `define B_WU(x)     x[16:14]
  `define B_WK(x)     x[19:17]
  `define B_FIRST(x)  x[20]
  `define B_LAST(x)   x[21]
  `define B_WA(x)     x[25:22]
  `define B_WSLOT(x)  x[28:26]
  `define B_WPAR(x)   x[29]

  logic       rom_valid, rom_update;
  logic [2:0] rom_k, rom_j, rom_age;
  logic [5:0] slot_now;

  assign slot_now = cyc[6:1];

  qr_schedule u_schedule (
      .slot(slot_now), .valid(rom_valid), .update(rom_update), .k(rom_k), .j(rom_j),
      .age(rom_age)
  );

  logic [CW-1:0] beat;
  logic [3:0]    w_index;
  logic [2:0]    row_u, row_k;
  logic          row_valid;

  always_comb begin
    w_index = 4'(slot_now - 6'd36);
    row_valid = 1'b1;
    if (w_index < 4'd5) begin
      row_u = 3'd0; row_k = 3'(w_index);
    end else if (w_index < 4'd9) begin
      row_u = 3'd1; row_k = 3'(w_index - 4'd4);
    end else if (w_index < 4'd12) begin
      row_u = 3'd2; row_k = 3'(w_index - 4'd7);
    end else if (w_index < 4'd14) begin
      row_u = 3'd3; row_k = 3'(w_index - 4'd9);
    end else begin
      row_u = 3'd4; row_k = 3'd4;
      row_valid = (w_index == 4'd14);
    end

    beat = '0;
    `B_PHI(beat) = cyc[0];
    if (running && slot_now < 6'd36 && rom_valid && period >= 7'(rom_age)
        && period - 7'(rom_age) < 7'(BLOCKS)) begin
      `B_DU(beat)   = 1'b1;
      `B_UPD(beat)  = rom_update;
      `B_K(beat)    = rom_k;
      `B_J(beat)    = rom_j;
      `B_SLOT(beat) = slot_back(pslot, rom_age);
    end
    if (running && slot_now >= 6'd36 && period >= 7'(W_AGE)
        && period - 7'(W_AGE) < 7'(BLOCKS)) begin
      `B_W(beat)     = 1'b1;
      `B_ROW(beat)   = row_valid;
      `B_WU(beat)    = row_u;
      `B_WK(beat)    = row_k;
      `B_FIRST(beat) = (row_k == row_u);
      `B_LAST(beat)  = (row_k == 3'd4);
      `B_WA(beat)    = w_index;
      `B_WSLOT(beat) = slot_back(pslot, 3'(W_AGE));
      `B_WPAR(beat)  = ~period[0];
    end
  end

  // Only the three flags that start work are reset. Every other field is read under one
  // of them, or feeds data registers alone.
  always_ff @(posedge clk) begin
    pipe[0] <= beat;
    for (int i = 1; i < PIPE; i++) pipe[i] <= pipe[i-1];
    if (rst) begin
      for (int i = 0; i < PIPE; i++) begin
        `B_DU(pipe[i])  <= 1'b0;
        `B_UPD(pipe[i]) <= 1'b0;
        `B_W(pipe[i])   <= 1'b0;
      end
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

  // EXPONENTS AND FRESH COLUMNS
  // f is the exponent of a column's lower rows against its upper rows. A fresh lower
  // column has never been updated and reads as gain x e_col.
  (* ram_style = "distributed" *) logic signed [11:0] col_exp [0:63];   // slot, column
  logic               fresh [0:5][0:5];

  // Two read ports serve both the update alignment and the dot-product combine. The
  // alignment reads at the issue of phase 0 and holds through phase 1. The combine takes
  // f_k + f_j a cycle before its phase-1 beat reaches K1, which always falls in the other
  // phase.
  logic               ex_dot;
  logic [5:0]         ex_addr_k, ex_addr_j;
  logic signed [11:0] ex_fk, ex_fj;

  always_comb begin
    ex_dot = `B_PHI(pipe[4]);
    if (ex_dot) begin
      ex_addr_k = {`B_SLOT(pipe[14]), `B_K(pipe[14])};
      ex_addr_j = {`B_SLOT(pipe[14]), `B_J(pipe[14])};
    end else begin
      ex_addr_k = {`B_SLOT(pipe[4]), `B_K(pipe[4])};
      ex_addr_j = {`B_SLOT(pipe[4]), `B_J(pipe[4])};
    end
    ex_fk = col_exp[ex_addr_k];
    ex_fj = col_exp[ex_addr_j];
  end

  // READ ADDRESSES
  logic [6:0] up_rd1, up_rd2, lo_rd1, lo_rd2;

  always_ff @(posedge clk) begin
    if (`B_W(pipe[3])) begin
      up_rd1 <= word_addr(`B_WSLOT(pipe[3]), `B_WK(pipe[3]), `B_PHI(pipe[3]));
      up_rd2 <= word_addr(`B_WSLOT(pipe[3]), 3'd5, pipe[3][22]);
      lo_rd1 <= word_addr(`B_WSLOT(pipe[3]), 3'd5, `B_PHI(pipe[3]));
      lo_rd2 <= word_addr(`B_WSLOT(pipe[3]), `B_WK(pipe[3]), pipe[3][14]);
    end else begin
      up_rd1 <= word_addr(`B_SLOT(pipe[3]), `B_K(pipe[3]), `B_PHI(pipe[3]));
      up_rd2 <= word_addr(`B_SLOT(pipe[3]), `B_J(pipe[3]), `B_PHI(pipe[3]));
      lo_rd1 <= word_addr(`B_SLOT(pipe[3]), `B_K(pipe[3]), `B_PHI(pipe[3]));
      lo_rd2 <= word_addr(`B_SLOT(pipe[3]), `B_J(pipe[3]), `B_PHI(pipe[3]));
    end
  end

  // SET CONSTANTS
  logic signed [16:0] gain_m;
  logic signed [11:0] gain_e;
  logic [16:0]        kappa_m;
  logic signed [11:0] kappa_e;
  logic [4:0]         init_step;

  // LANES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        up_rd2_q [0:7];
  logic [33:0]        lo_src_q [0:2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]        up_src_q [0:7];
  logic [33:0]        lo_rd2_q [0:2];
  logic signed [34:0] up_p_re [0:7];
  logic signed [34:0] up_p_im [0:7];
  logic signed [34:0] lo_p_re [0:2];
  logic signed [34:0] lo_p_im [0:2];
  logic [24:0]        up_mag [0:7];
  logic [24:0]        lo_mag [0:2];
  logic [47:0]        up_out_q [0:7];
  logic [47:0]        lo_out_q [0:2];
  logic [7:0]         up_overflow;
  logic [2:0]         lo_overflow;

  logic signed [16:0] up_bcast_re, up_bcast_im, lo_bcast_re, lo_bcast_im;
  logic [4:0]         up_right, lo_right;
  logic [4:0]         up_norm, lo_norm;
  logic               upd_wr;
  logic [6:0]         upd_addr;
  logic [4:0]         row_store_addr, out_up_addr;
  logic [5:0]         col_store_addr, out_lo_addr;
  logic               ld_valid;
  logic [2:0]         pslot_load;
  logic [33:0]        ld_data;
  logic [2:0]         ld_lane, ld_col;
  logic               ld_phi;
  logic [6:0]         ld_addr;
  logic [7:0]         up_out_en;
  logic [2:0]         lo_out_en;

  // operand select controls
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0] sel_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          sel_conj_up, sel_conj_lo, sel_bcast, sel_fresh_x, sel_fresh_y, sel_phi;
  logic [2:0]    sel_col_x, sel_col_y;

  // registered from the beat two cycles ahead; each lane registers them once more
  always_ff @(posedge clk) begin
    sel_beat    <= pipe[8];
    sel_bcast   <= `B_UPD(pipe[7]) | `B_W(pipe[7]);
    sel_conj_up <= `B_DU(pipe[7]) ? ~`B_UPD(pipe[7]) : 1'b1;
    sel_conj_lo <= `B_DU(pipe[7]) ? ~`B_UPD(pipe[7]) : 1'b0;
    sel_phi     <= `B_PHI(pipe[7]);
    if (`B_W(pipe[7])) begin
      sel_fresh_x <= fresh[`B_WSLOT(pipe[7])][5];
      sel_fresh_y <= 1'b0;
      sel_col_x   <= 3'd5;
      sel_col_y   <= 3'd5;
    end else begin
      sel_fresh_x <= fresh[`B_SLOT(pipe[7])][`B_K(pipe[7])];
      sel_fresh_y <= fresh[`B_SLOT(pipe[7])][`B_J(pipe[7])];
      sel_col_x   <= `B_K(pipe[7]);
      sel_col_y   <= `B_J(pipe[7]);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0] acc_beat, store_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          row_acc, row_first, row_store, col_store;

  always_comb begin
    acc_beat   = pipe[11];
    store_beat = pipe[12];
    row_acc    = `B_W(acc_beat) & `B_ROW(acc_beat);
    row_first  = `B_FIRST(acc_beat);
    row_store  = `B_W(store_beat) & `B_ROW(store_beat) & `B_LAST(store_beat);
    row_store_addr = 5'({`B_WPAR(store_beat), 3'b000}) + 5'({`B_WPAR(store_beat), 1'b0})
                   + 5'({`B_WU(store_beat), 1'b0}) + 5'(`B_PHI(store_beat));
    col_store  = `B_W(acc_beat);
    col_store_addr = {`B_WPAR(acc_beat), `B_WA(acc_beat), `B_PHI(acc_beat)};
  end

  for (genvar l = 0; l < 8; l++) begin : g_up
    qr_lane #(.LOWER(1'b0), .INDEX(l), .OUT_ADDR(5), .OUT_WIDTH(24)) u_lane (
        .clk(clk), .rst(rst),
        .rd1_addr(up_rd1), .rd2_addr(up_rd2), .rd2_q(up_rd2_q[l]), .src_q(up_src_q[l]),
        .sel_conj(sel_conj_up), .sel_bcast(sel_bcast), .sel_fresh_x(1'b0),
        .sel_fresh_y(1'b0), .sel_col_x(sel_col_x), .sel_col_y(sel_col_y),
        .sel_phi(sel_phi), .gain_m(gain_m),
        .bcast_re(up_bcast_re), .bcast_im(up_bcast_im),
        .p_re(up_p_re[l]), .p_im(up_p_im[l]),
        .upd_right(up_right), .upd_mag(up_mag[l]),
        .upd_norm(up_norm), .upd_wr(upd_wr), .upd_addr(upd_addr),
        .w_acc(row_acc), .w_first(row_first), .w_store(row_store),
        .w_addr(row_store_addr),
        .out_addr(out_up_addr), .out_en(up_out_en[l]), .out_q(up_out_q[l]),
        .ld_valid(ld_valid && ld_lane == 3'(l)), .ld_data(ld_data), .ld_addr(ld_addr),
        .ld_overflow(up_overflow[l])
    );
  end

  for (genvar l = 0; l < 3; l++) begin : g_lo
    qr_lane #(.LOWER(1'b1), .INDEX(l), .OUT_ADDR(6), .OUT_WIDTH(24)) u_lane (
        .clk(clk), .rst(rst),
        .rd1_addr(lo_rd1), .rd2_addr(lo_rd2), .rd2_q(lo_rd2_q[l]), .src_q(lo_src_q[l]),
        .sel_conj(sel_conj_lo), .sel_bcast(sel_bcast), .sel_fresh_x(sel_fresh_x),
        .sel_fresh_y(sel_fresh_y), .sel_col_x(sel_col_x), .sel_col_y(sel_col_y),
        .sel_phi(sel_phi), .gain_m(gain_m),
        .bcast_re(lo_bcast_re), .bcast_im(lo_bcast_im),
        .p_re(lo_p_re[l]), .p_im(lo_p_im[l]),
        .upd_right(lo_right), .upd_mag(lo_mag[l]),
        .upd_norm(lo_norm), .upd_wr(upd_wr), .upd_addr(upd_addr),
        .w_acc(1'b0), .w_first(1'b0), .w_store(col_store),
        .w_addr(col_store_addr),
        .out_addr(out_lo_addr), .out_en(lo_out_en[l]), .out_q(lo_out_q[l]),
        .ld_valid(1'b0), .ld_data('0), .ld_addr('0), .ld_overflow(lo_overflow[l])
    );
  end

  // DOT PRODUCT TREE
  logic signed [38:0] up_l1 [0:3];
  logic signed [38:0] up_l2 [0:1];
  logic signed [38:0] up_l3, up_l3_prev;
  logic signed [37:0] lo_l1 [0:1];
  logic signed [37:0] lo_l2, lo_l3, lo_l3_prev;
  logic signed [38:0] up_im_l1 [0:3];
  logic signed [38:0] up_im_l2 [0:1];
  logic signed [38:0] up_im_l3, up_im_l3_prev;
  logic signed [37:0] lo_im_l1 [0:1];
  logic signed [37:0] lo_im_l2, lo_im_l3, lo_im_l3_prev;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      up_l1[i]    <= 39'(up_p_re[2*i]) + 39'(up_p_re[2*i+1]);
      up_im_l1[i] <= 39'(up_p_im[2*i]) + 39'(up_p_im[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      up_l2[i]    <= up_l1[2*i] + up_l1[2*i+1];
      up_im_l2[i] <= up_im_l1[2*i] + up_im_l1[2*i+1];
    end
    up_l3         <= up_l2[0] + up_l2[1];
    up_im_l3      <= up_im_l2[0] + up_im_l2[1];
    up_l3_prev    <= up_l3;
    up_im_l3_prev <= up_im_l3;
    lo_l1[0]      <= 38'(lo_p_re[0]) + 38'(lo_p_re[1]);
    lo_l1[1]      <= 38'(lo_p_re[2]);
    lo_im_l1[0]   <= 38'(lo_p_im[0]) + 38'(lo_p_im[1]);
    lo_im_l1[1]   <= 38'(lo_p_im[2]);
    lo_l2         <= lo_l1[0] + lo_l1[1];
    lo_im_l2      <= lo_im_l1[0] + lo_im_l1[1];
    lo_l3         <= lo_l2;
    lo_im_l3      <= lo_im_l2;
    lo_l3_prev    <= lo_l3;
    lo_im_l3_prev <= lo_im_l3;
  end

  // COMBINE
  // s = S_up + kappa 2^(f_k + f_j) S_lo, as a float with a 17-bit mantissa.
  logic               k1_valid, k2_valid, k3_valid, k4_valid, k5_valid, k6_valid, k7_valid,
                      k8_valid, s_valid;
  logic [8:0]         k1_tag, k2_tag, k3_tag, k4_tag, k5_tag, k6_tag, k7_tag, k8_tag, s_tag;
  logic signed [38:0] k1_up_re, k1_up_im;
  logic signed [37:0] k1_lo_re, k1_lo_im;
  logic signed [11:0] k1_fsum;
  logic [5:0]         k2_top_up, k2_top_lo;
  logic signed [38:0] k2_up_re, k2_up_im;
  logic signed [37:0] k2_lo_re, k2_lo_im;
  logic signed [11:0] k2_fsum;
  logic signed [16:0] k3_m_re, k3_m_im;
  logic signed [11:0] k3_e;
  logic               k3_zero;
  logic [5:0]         k3_top_up, k4_top_up;
  logic signed [23:0] k3_up_re, k3_up_im, k4_up_re, k4_up_im, k5_up_re, k5_up_im;
  logic signed [34:0] k4_p_re, k4_p_im;
  logic signed [23:0] k5_p_re, k5_p_im;
  logic signed [11:0] k4_e, k4_du;
  logic               k4_zero, k5_has_p, k5_has_up;
  logic signed [11:0] k5_d, k5_nd, k5_grid_up, k5_grid_p;
  logic               k7a_valid, k7a_none;
  logic [8:0]         k7a_tag;
  logic signed [11:0] k7a_grid;
  logic signed [23:0] k7a_big_re, k7a_big_im, k7a_small_re, k7a_small_im;
  logic signed [23:0] k6_big_re, k6_big_im, k6_small_re, k6_small_im;
  logic [4:0]         k6_shift;
  logic signed [11:0] k6_grid, k7_grid, k8_grid;
  logic               k6_none, k7_none, k8_none;
  logic signed [24:0] k7_x_re, k7_x_im, k8_x_re, k8_x_im;
  logic [5:0]         k8_top;
  logic signed [16:0] s_re, s_im;
  logic signed [11:0] s_e;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0] pair_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  assign pair_beat = pipe[15];

  // The set constants borrow the first kappa multiplier before any dot product arrives.
  // Their operands are loaded into the multiplier's own input registers a cycle ahead.
  logic [16:0]        kmul_b;
  logic               init_load;
  logic signed [16:0] init_a;
  logic [16:0]        init_b;

  logic [34:30] k4_mag;
  logic         p_high;
  assign k4_mag = (k4_p_re[34:30] ^ {5{k4_p_re[34]}}) | (k4_p_im[34:30] ^ {5{k4_p_im[34]}});
  assign p_high = k4_mag[31];

  always_ff @(posedge clk) begin
    // K1: pair sum of the two phases
    k1_valid <= `B_DU(pair_beat) & ~`B_UPD(pair_beat) & `B_PHI(pair_beat);
    k1_tag   <= {`B_SLOT(pair_beat), `B_K(pair_beat), `B_J(pair_beat)};
    k1_up_re <= up_l3 + up_l3_prev;
    k1_up_im <= up_im_l3 + up_im_l3_prev;
    k1_lo_re <= lo_l3 + lo_l3_prev;
    k1_lo_im <= lo_im_l3 + lo_im_l3_prev;
    if (ex_dot) k1_fsum <= ex_fk + ex_fj;

    // K2: tops
    k2_valid  <= k1_valid;
    k2_tag    <= k1_tag;
    k2_top_up <= bitlen(mag52(52'(k1_up_re)) | mag52(52'(k1_up_im)));
    k2_top_lo <= bitlen(mag52(52'(k1_lo_re)) | mag52(52'(k1_lo_im)));
    k2_up_re  <= k1_up_re;
    k2_up_im  <= k1_up_im;
    k2_lo_re  <= k1_lo_re;
    k2_lo_im  <= k1_lo_im;
    k2_fsum   <= k1_fsum;

    // K3: lower sum to a float
    k3_valid  <= k2_valid;
    k3_tag    <= k2_tag;
    k3_m_re   <= init_load ? init_a : norm17(52'(k2_lo_re), k2_top_lo);
    kmul_b    <= init_load ? init_b : kappa_m;
    k3_m_im   <= norm17(52'(k2_lo_im), k2_top_lo);
    k3_e      <= 12'(k2_top_lo) - 12'sd16 + kappa_e + k2_fsum;
    k3_zero   <= (k2_top_lo == 6'd0) || (kappa_m == 17'd0);
    k3_top_up <= k2_top_up;
    k3_up_re  <= norm24(k2_up_re, k2_top_up);
    k3_up_im  <= norm24(k2_up_im, k2_top_up);

    // K4: times kappa
    k4_valid  <= k3_valid;
    k4_tag    <= k3_tag;
    k4_p_re   <= k3_m_re * $signed({1'b0, kmul_b});
    k4_p_im   <= k3_m_im * $signed({1'b0, kappa_m});
    k4_e      <= k3_e;
    k4_du     <= k3_e - 12'(k3_top_up) + 12'sd31;
    k4_zero   <= k3_zero;
    k4_top_up <= k3_top_up;
    k4_up_re  <= k3_up_re;
    k4_up_im  <= k3_up_im;

    // K5: the product to 24 bits. Both factors are normalized, so its top bit is 30 or 31.
    k5_valid   <= k4_valid;
    k5_tag     <= k4_tag;
    k5_has_p   <= !k4_zero;
    k5_has_up  <= (k4_top_up != 6'd0);
    k5_p_re    <= p_high ? 24'(k4_p_re >>> 9) : 24'(k4_p_re >>> 8);
    k5_p_im    <= p_high ? 24'(k4_p_im >>> 9) : 24'(k4_p_im >>> 8);
    k5_d       <= k4_du + 12'(p_high);
    k5_nd      <= ~k4_du + 12'(!p_high);
    k5_grid_up <= 12'(k4_top_up) - 12'sd23;
    k5_grid_p  <= k4_e + 12'sd31 - 12'sd23 + 12'(p_high);
    k5_up_re   <= k4_up_re;
    k5_up_im   <= k4_up_im;

    // K6: the larger term sets the grid, 24 bits below its top plus one
    begin : k6_stage
      logic up_big;
      logic signed [11:0] gap;
      up_big = k5_has_up && !(k5_has_p && !k5_d[11] && k5_d != '0);
      gap    = up_big ? k5_nd : k5_d;
      k6_valid    <= k5_valid;
      k6_tag      <= k5_tag;
      k6_none     <= !k5_has_up && !k5_has_p;
      k6_grid     <= up_big ? k5_grid_up : k5_grid_p;
      k6_big_re   <= up_big ? k5_up_re : k5_p_re;
      k6_big_im   <= up_big ? k5_up_im : k5_p_im;
      k6_small_re <= up_big ? (k5_has_p ? k5_p_re : '0) : (k5_has_up ? k5_up_re : '0);
      k6_small_im <= up_big ? (k5_has_p ? k5_p_im : '0) : (k5_has_up ? k5_up_im : '0);
      k6_shift    <= (gap[11:5] != '0) ? 5'd31 : gap[4:0];
    end

    // K7: alignment of the smaller term, then the sum, K8: top of the sum
    k7a_valid <= k6_valid;
    k7a_tag   <= k6_tag;
    k7a_none  <= k6_none;
    k7a_grid  <= k6_grid;
    k7a_big_re   <= k6_big_re;
    k7a_big_im   <= k6_big_im;
    k7a_small_re <= k6_small_re >>> k6_shift;
    k7a_small_im <= k6_small_im >>> k6_shift;

    k7_valid <= k7a_valid;
    k7_tag   <= k7a_tag;
    k7_none  <= k7a_none;
    k7_grid  <= k7a_grid;
    k7_x_re  <= 25'(k7a_big_re) + 25'(k7a_small_re);
    k7_x_im  <= 25'(k7a_big_im) + 25'(k7a_small_im);

    k8_valid <= k7_valid;
    k8_tag   <= k7_tag;
    k8_none  <= k7_none;
    k8_grid  <= k7_grid;
    k8_x_re  <= k7_x_re;
    k8_x_im  <= k7_x_im;
    k8_top   <= bitlen(mag52(52'(k7_x_re)) | mag52(52'(k7_x_im)));

    // K9: mantissa
    s_valid <= k8_valid;
    s_tag   <= k8_tag;
    if (k8_none || k8_top == 6'd0) begin
      s_re <= '0;
      s_im <= '0;
      s_e  <= EZERO;
    end else begin
      s_re <= norm17(52'(k8_x_re), k8_top);
      s_im <= norm17(52'(k8_x_im), k8_top);
      s_e  <= k8_grid + 12'(k8_top) - 12'sd16;
    end
  end

  // DOT STORE
  // Block RAM, read at the address of the beat a cycle ahead. Its output goes to the
  // flip-flops in front of the shared multiplier, never to the multiplier itself, and the
  // exponent of s joins g after the product, which keeps an adder off the RAM output.
  // An update can read its s in the cycle that s is written, which the RAM does not return,
  // so that word is passed around it.
  (* ram_style = "block" *) logic [45:0] dot_store [0:95];
  logic [45:0] dot_q, dot_word, dot_written;
  logic [6:0]  dot_rd_addr;
  logic        dot_pass;
  logic        s_is_norm;
  logic [6:0]  s_store_addr;

  assign s_is_norm = (s_tag[5:3] == s_tag[2:0]);
  assign s_store_addr = 7'({s_tag[8:6], 4'b0000}) + 7'(pair_index(s_tag[5:3], s_tag[2:0]));

  always_ff @(posedge clk) begin
    if (s_valid && !s_is_norm) dot_store[s_store_addr] <= {s_re, s_im, s_e};
  end

  assign dot_rd_addr = {`B_SLOT(pipe[0]), pair_index(`B_K(pipe[0]), `B_J(pipe[0]))};

  always_ff @(posedge clk) begin
    dot_q       <= dot_store[dot_rd_addr];
    dot_pass    <= s_valid && !s_is_norm && s_store_addr == dot_rd_addr;
    dot_written <= {s_re, s_im, s_e};
  end

  assign dot_word = dot_pass ? dot_written : dot_q;

  // RECIPROCAL
  // y0 from the table, one Newton step for 1/sqrt(x), and 1/d = y1^2.
  logic               q1_valid, q1_init, q2_valid, q2_init, q3_valid, q3_init, q4_valid,
                      q4_init, q5_valid, q5_init;
  logic               q1_zero, q2_zero, q3_zero, q4_zero, q5_zero;
  logic [5:0]         q1_tag, q2_tag, q3_tag, q4_tag, q5_tag;
  logic signed [17:0] q1_x;
  logic signed [11:0] q1_e, q2_e, q3_e, q4_e, q5_e;
  logic [33:0]        table_data, qt_data;
  logic               qt_valid, qt_init, qt_zero;
  logic [5:0]         qt_tag;
  logic signed [17:0] qt_x;
  logic signed [11:0] qt_e;
  logic signed [35:0] q2_t;
  logic signed [17:0] q2_y0, q3_y0, q3_h;
  logic signed [35:0] q4_y;
  logic signed [35:0] q5_r;
  logic [16:0]        recip_value;
  logic signed [11:0] recip_exp;
  // Both register files are addressed by {slot, column}. Yosys maps a two-index array
  // with several read ports to about six times as many RAM cells.
  (* ram_style = "distributed" *) logic [16:0]        recip_m [0:63];
  (* ram_style = "distributed" *) logic signed [11:0] recip_e [0:63];

  always_comb begin
    if (q5_zero) begin
      recip_value = '0;
      recip_exp   = EZERO;
    end else begin
      recip_value = ((q5_r >>> 16) > 36'sd65535) ? 17'd65535 : 17'(q5_r >>> 16);
      recip_exp   = -12'sd14 - q5_e;
    end
  end
  logic [16:0]        rq_m;
  logic signed [11:0] rq_e;

  logic               rin_valid, rin_init;
  logic [16:0]        rin_m;
  logic signed [11:0] rin_e;
  logic [5:0]         rin_tag;
  logic signed [11:0] rin_big;
  logic [7:0]         table_index;
  logic signed [17:0] rin_x;

  always_comb begin
    rin_big = rin_e + 12'sd16;
    rin_x   = rin_big[0] ? 18'(rin_m) : 18'({rin_m, 1'b0});
    table_index = rin_x[16:9];
  end

  qr_rsqrt_table u_table (.clk(clk), .index(table_index), .data(table_data));

  always_ff @(posedge clk) begin
    q1_valid <= rin_valid;
    q1_init  <= rin_init;
    q1_tag   <= rin_tag;
    q1_zero  <= (rin_m == 17'd0);
    q1_x     <= rin_x;
    q1_e     <= rin_big[0] ? rin_big + 12'sd1 : rin_big;

    qt_valid <= q1_valid;
    qt_init  <= q1_init;
    qt_tag   <= q1_tag;
    qt_zero  <= q1_zero;
    qt_e     <= q1_e;
    qt_x     <= q1_x;
    qt_data  <= table_data;

    q2_valid <= qt_valid;
    q2_init  <= qt_init;
    q2_tag   <= qt_tag;
    q2_zero  <= qt_zero;
    q2_e     <= qt_e;
    q2_t     <= qt_x * $signed({1'b0, qt_data[16:0]});
    q2_y0    <= $signed({1'b0, qt_data[33:17]});

    q3_valid <= q2_valid;
    q3_init  <= q2_init;
    q3_tag   <= q2_tag;
    q3_zero  <= q2_zero;
    q3_e     <= q2_e;
    q3_h     <= 18'((36'sd3 <<< 31) - q2_t >>> 16);
    q3_y0    <= q2_y0;

    q4_valid <= q3_valid;
    q4_init  <= q3_init;
    q4_tag   <= q3_tag;
    q4_zero  <= q3_zero;
    q4_e     <= q3_e;
    q4_y     <= q3_y0 * q3_h;

    q5_valid <= q4_valid;
    q5_init  <= q4_init;
    q5_tag   <= q4_tag;
    q5_zero  <= q4_zero;
    q5_e     <= q4_e;
    q5_r     <= 18'(q4_y >>> 16) * 18'(q4_y >>> 16);

    rq_m     <= recip_value;
    rq_e     <= recip_exp;
    if (q5_valid && !q5_init) begin
      recip_m[q5_tag] <= recip_value;
      recip_e[q5_tag] <= recip_exp;
    end
  end

  // SHARED SCALAR MULTIPLIER
  // One complex-by-real product a cycle: g = s r for an update, and the two broadcast
  // scalars of a weight operation. The schedule keeps updates out of the slots whose g
  // would meet a weight operation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0] g_mul_beat, row_src_beat, col_src_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] gs_re, gs_im;
  logic signed [11:0] gs_e, gs_e_q;

  assign g_mul_beat   = pipe[2];
  assign row_src_beat = pipe[5];
  assign col_src_beat = pipe[6];

  // The three sources of the multiplier's first factor are cleared when unused, so that its
  // input is an OR of flip-flops and not a priority select. A row and a column scalar never meet,
  // because their sources are read in opposite phases.
  logic row_take, col_take, row_next, col_next;

  assign row_take = `B_W(row_src_beat) && !`B_PHI(row_src_beat) && `B_ROW(row_src_beat);
  assign col_take = `B_W(col_src_beat) && !`B_PHI(col_src_beat);
  assign row_next = `B_W(pipe[4]) && !`B_PHI(pipe[4]) && `B_ROW(pipe[4]);
  assign col_next = `B_W(pipe[5]) && !`B_PHI(pipe[5]);

  // The read address is decoded from the beats a cycle ahead, so the distributed RAMs read
  // from flip-flops. The reciprocals and exponents have one read address for g and both
  // broadcast scalars. A weight source and a g read never fall in the same cycle, because
  // updates stay out of slots 0 and 1.
  logic [5:0]         rf_addr;
  logic [16:0]        rf_m;
  logic signed [11:0] rf_e, rf_f;

  always_ff @(posedge clk) begin
    if (row_next) rf_addr <= {`B_WSLOT(pipe[4]), `B_WK(pipe[4])};
    else if (col_next) rf_addr <= {`B_WSLOT(pipe[5]), 3'd5};
    else rf_addr <= {`B_SLOT(pipe[0]), `B_K(pipe[0])};
  end

  assign rf_m = recip_m[rf_addr];
  assign rf_e = recip_e[rf_addr];
  assign rf_f = col_exp[rf_addr];

  // broadcast sources
  // The row source is the lower lanes' block RAM output, the column source the antenna
  // lanes' first operand register, which holds the same word one cycle later.
  logic signed [16:0] row_src_re, row_src_im, col_src_re, col_src_im;
  logic               row_go, col_go;
  logic signed [16:0] mul_a_re, mul_a_im;
  logic [16:0]        mul_r;
  logic signed [17:0] mul_r_im;
  logic signed [11:0] mul_e, mul_e_q;

  logic row_fresh;                         // see the fresh flags below

  always_ff @(posedge clk) begin
    logic [33:0] row_word;
    row_word = lo_rd2_q[row_src_beat[16:15]];
    if (row_fresh) begin
      row_word = (`B_WU(row_src_beat) == `B_WK(row_src_beat)) ? {gain_m, 17'd0} : '0;
    end
    row_go <= row_take;
    col_go <= col_take;
    if (row_take) {row_src_re, row_src_im} <= row_word;
    else {row_src_re, row_src_im} <= '0;
    if (col_take) {col_src_re, col_src_im} <= up_src_q[col_src_beat[25:23]];
    else {col_src_re, col_src_im} <= '0;
    if (row_take || col_take) {gs_re, gs_im} <= '0;
    else {gs_re, gs_im} <= dot_word[45:12];
    gs_e <= dot_word[11:0];

    // conj(U_5[a]) r multiplies the imaginary part by -r, which fits the 18-bit port.
    mul_r    <= rf_m;
    mul_r_im <= col_take ? -$signed({1'b0, rf_m}) : $signed({1'b0, rf_m});
    mul_e    <= (row_take || col_take) ? rf_e + rf_f + 12'sd15 : rf_e;
  end

  logic signed [17:0] mul_b_re, mul_b_im;
  logic signed [34:0] mul_p_re, mul_p_im;
  logic [1:0]         mul_use, mul_use_q;       // 1 g, 2 row scalar, 3 column scalar

  always_comb begin
    mul_use = 2'd0;
    if (row_go) mul_use = 2'd2;
    else if (col_go) mul_use = 2'd3;
    else if (`B_DU(g_mul_beat) && `B_UPD(g_mul_beat) && !`B_PHI(g_mul_beat)) mul_use = 2'd1;
    mul_a_re = row_src_re | col_src_re | gs_re;
    mul_a_im = row_src_im | col_src_im | gs_im;
  end

  logic [5:0] bcast_right;

  assign mul_b_re = $signed({1'b0, mul_r});
  assign mul_b_im = mul_r_im;

  always_ff @(posedge clk) begin
    bcast_right  <= (mul_e > 12'sd18) ? 6'd0 : (mul_e < -12'sd34) ? 6'd52 : 6'(12'sd18 - mul_e);
    mul_p_re     <= mul_a_re * mul_b_re;
    mul_p_im     <= mul_a_im * mul_b_im;
    mul_use_q    <= mul_use;
    mul_e_q      <= mul_e;
    gs_e_q       <= gs_e;
  end

  logic signed [34:0] mul_im_fixed;
  assign mul_im_fixed = mul_p_im;

  // g normalize
  // s and 1/d are both normalized, and the table keeps 1/d between 16,383 and 65,532, so a
  // nonzero s r has its top bit at 28, 29, 30 or 31 and g needs only a four-way select.
  logic [34:0]        g_mag;
  logic [1:0]         g_sel;                     // top - 29
  logic               g_zero, g_use;
  logic signed [34:0] g_p_re, g_p_im;
  logic signed [11:0] g_pe;
  logic signed [16:0] g_re, g_im;
  logic signed [11:0] g_e;

  assign g_mag = (mul_p_re ^ {35{mul_p_re[34]}}) | (mul_im_fixed ^ {35{mul_im_fixed[34]}});

  always_ff @(posedge clk) begin
    g_sel  <= g_mag[31] ? 2'd3 : g_mag[30] ? 2'd2 : g_mag[29] ? 2'd1 : 2'd0;
    g_zero <= (g_mag == '0);
    g_p_re <= mul_p_re;
    g_p_im <= mul_im_fixed;
    g_pe   <= mul_e_q + gs_e_q;
    g_use  <= (mul_use_q == 2'd1);
    if (!g_use) begin
      // hold g for both phases of its update
    end else if (g_zero) begin
      g_re <= '0;
      g_im <= '0;
      g_e  <= EZERO;
    end else begin
      case (g_sel)
        2'd0: begin g_re <= 17'(g_p_re >>> 13); g_im <= 17'(g_p_im >>> 13); end
        2'd1: begin g_re <= 17'(g_p_re >>> 14); g_im <= 17'(g_p_im >>> 14); end
        2'd2: begin g_re <= 17'(g_p_re >>> 15); g_im <= 17'(g_p_im >>> 15); end
        default: begin g_re <= 17'(g_p_re >>> 16); g_im <= 17'(g_p_im >>> 16); end
      endcase
      g_e <= g_pe + 12'sd13 + 12'(g_sel);
    end
  end

  // broadcast scalars
  // floor(x 2^(18 - r)) is bits 16 to 0 of (x << 18) >> r. It saturates exactly when the
  // one's complement magnitude of x reaches 2^(r - 2), and for r below 2 when x is nonzero.
  // The check runs beside the shift instead of on its upper bits, so the stage stays shallow.
  logic signed [16:0] bcast_low_re, bcast_low_im;
  logic [34:0]        bcast_mask;                // bits r - 2 and up
  logic               bcast_small, sat_re, sat_im;
  logic signed [16:0] bcast_re, bcast_im;
  logic signed [16:0] row_c_re, row_c_im, row_c2_re, row_c2_im, col_b_re, col_b_im;

  always_comb begin
    for (int i = 0; i < 35; i++) bcast_mask[i] = (7'(i) + 7'd2 >= {1'b0, bcast_right});
    bcast_small = (bcast_right < 6'd2);
    sat_re = ((mul_p_re ^ {35{mul_p_re[34]}}) & bcast_mask) != '0 || (mul_p_re[34] && bcast_small);
    sat_im = ((mul_im_fixed ^ {35{mul_im_fixed[34]}}) & bcast_mask) != '0
             || (mul_im_fixed[34] && bcast_small);
    bcast_low_re = norm17(52'(mul_p_re) <<< 2, bcast_right);
    bcast_low_im = norm17(52'(mul_im_fixed) <<< 2, bcast_right);
    bcast_re = sat_re ? (mul_p_re[34] ? -17'sd65536 : 17'sd65535) : bcast_low_re;
    bcast_im = sat_im ? (mul_im_fixed[34] ? -17'sd65536 : 17'sd65535) : bcast_low_im;
  end

  always_ff @(posedge clk) begin
    if (mul_use_q == 2'd2) begin
      row_c_re <= bcast_re;
      row_c_im <= bcast_im;
    end
    if (mul_use_q == 2'd3) begin
      col_b_re <= bcast_re;
      col_b_im <= bcast_im;
    end
    row_c2_re <= row_c_re;
    row_c2_im <= row_c_im;
  end

  // UPDATE ALIGNMENT
  // On the 25-bit grid a sits at << 7 and g x at >> 11. Where a has the larger bound, g is
  // shifted right here before the broadcast; otherwise each lane shifts its a.
  logic signed [16:0] g_d_re [0:2];
  logic signed [16:0] g_d_im [0:2];
  logic               e1_dom_up;
  logic signed [11:0] e1_amt_up, e1_grid_up;

  always_ff @(posedge clk) begin
    g_d_re[0] <= g_re;
    g_d_im[0] <= g_im;
    for (int i = 1; i < 3; i++) begin
      g_d_re[i] <= g_d_re[i-1];
      g_d_im[i] <= g_d_im[i-1];
    end
  end

  // With delta = f_j - f_k - e_g, a dominates the lower rows when delta >= 18, and g or a
  // shifts right by |delta - 18|. The upper rows are the same with f_j = f_k = 0.
  logic signed [11:0] e0_fjk, e0_fj, e1_delta, e1_fj;
  logic               e2_dom_up, e2_dom_lo;
  logic signed [11:0] e2_amt_up, e2_amt_lo, e2_grid_up, e2_grid_lo;

  always_ff @(posedge clk) begin
    if (!ex_dot) begin
      e0_fj  <= ex_fj;
      e0_fjk <= ex_fj - ex_fk;
    end

    e1_delta   <= e0_fjk - g_e;
    e1_fj      <= e0_fj;
    e1_dom_up  <= (g_e <= -12'sd18);
    e1_amt_up  <= (g_e <= -12'sd18) ? -12'sd18 - g_e : 12'sd18 + g_e;
    e1_grid_up <= (g_e <= -12'sd18) ? -12'sd7 : g_e + 12'sd11;

    e2_dom_up  <= e1_dom_up;
    e2_amt_up  <= e1_amt_up;
    e2_grid_up <= e1_grid_up;
    e2_dom_lo  <= (e1_delta >= 12'sd18);
    e2_amt_lo  <= (e1_delta >= 12'sd18) ? e1_delta - 12'sd18 : 12'sd18 - e1_delta;
    e2_grid_lo <= (e1_delta >= 12'sd18) ? e1_fj - 12'sd7 : e1_fj - e1_delta + 12'sd11;
  end

  // The amounts are never negative, and a shift of 31 leaves only the sign of g or of a.
  function automatic logic [4:0] clamp31(input logic signed [11:0] value);
    return (value[11:5] != '0) ? 5'd31 : value[4:0];
  endfunction

  localparam int ED = 4;
  logic [4:0]         ed_right_up [0:ED-1];
  logic [4:0]         ed_right_lo [0:ED-1];
  logic [4:0]         g_shift_up, g_shift_lo;
  logic signed [16:0] g_up_re, g_up_im, g_lo_re, g_lo_im;
  localparam int GD = 11;
  logic signed [11:0] gd_up [0:GD-1];
  logic signed [11:0] gd_lo [0:GD-1];

  always_ff @(posedge clk) begin
    ed_right_up[0] <= e2_dom_up ? 5'd0 : clamp31(e2_amt_up);
    ed_right_lo[0] <= e2_dom_lo ? 5'd0 : clamp31(e2_amt_lo);
    g_shift_up     <= e2_dom_up ? clamp31(e2_amt_up) : 5'd0;
    g_shift_lo     <= e2_dom_lo ? clamp31(e2_amt_lo) : 5'd0;
    for (int i = 1; i < ED; i++) begin
      ed_right_up[i] <= ed_right_up[i-1];
      ed_right_lo[i] <= ed_right_lo[i-1];
    end
    gd_up[0] <= e2_grid_up;
    gd_lo[0] <= e2_grid_lo;
    for (int i = 1; i < GD; i++) begin
      gd_up[i] <= gd_up[i-1];
      gd_lo[i] <= gd_lo[i-1];
    end
    g_up_re <= g_d_re[2] >>> g_shift_up;
    g_up_im <= g_d_im[2] >>> g_shift_up;
    g_lo_re <= g_d_re[2] >>> g_shift_lo;
    g_lo_im <= g_d_im[2] >>> g_shift_lo;
  end

  assign up_right = ed_right_up[ED-1];
  assign lo_right = ed_right_lo[ED-1];

  always_comb begin
    if (`B_UPD(sel_beat) && `B_DU(sel_beat)) begin
      up_bcast_re = g_up_re;
      up_bcast_im = g_up_im;
      lo_bcast_re = g_lo_re;
      lo_bcast_im = g_lo_im;
    end else begin
      up_bcast_re = row_c2_re;
      up_bcast_im = row_c2_im;
      lo_bcast_re = col_b_re;
      lo_bcast_im = col_b_im;
    end
  end

  // UPDATE NORMALIZE
  logic [24:0]        up_or, lo_or, up_or_prev, lo_or_prev;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0]      norm_beat, write_beat, exp_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  assign norm_beat  = pipe[16];
  assign write_beat = pipe[19];
  assign exp_beat   = pipe[17];

  always_ff @(posedge clk) begin : or_stage
    logic [24:0] up_acc, lo_acc;
    up_acc = '0;
    lo_acc = '0;
    for (int i = 0; i < 8; i++) up_acc |= up_mag[i];
    for (int i = 0; i < 3; i++) lo_acc |= lo_mag[i];
    up_or      <= up_acc;
    lo_or      <= lo_acc;
    up_or_prev <= up_or;
    lo_or_prev <= lo_or;
  end

  logic [5:0] up_top, lo_top;
  assign up_top = bitlen(52'(up_or | up_or_prev));
  assign lo_top = bitlen(52'(lo_or | lo_or_prev));

  always_ff @(posedge clk) begin
    if (`B_DU(norm_beat) && `B_UPD(norm_beat) && `B_PHI(norm_beat)) begin
      up_norm <= (up_top == 6'd0) ? 5'd16 : up_top[4:0];
      lo_norm <= (lo_top == 6'd0) ? 5'd16 : lo_top[4:0];
    end
  end

  assign upd_wr   = `B_DU(write_beat) & `B_UPD(write_beat) & ~conj_mode;
  assign upd_addr = word_addr(`B_SLOT(write_beat), `B_J(write_beat), `B_PHI(write_beat));

  // LOAD
  logic [6:0]  load_count;
  logic        load_active;
  logic [6:0]  load_block;
  logic        ldp_valid [0:2];
  logic [3:0]  ldp_index [0:2];
  logic [2:0]  ldp_col [0:2];
  logic [2:0]  load_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      for (int i = 0; i < 3; i++) ldp_valid[i] <= 1'b0;
      ch_rd_en <= 1'b0;
    end else begin
      ch_rd_en <= 1'b0;
      if (running && cyc == 7'd0 && period < 7'(BLOCKS)) begin
        load_active <= 1'b1;
        load_count  <= '0;
        load_block  <= period;
        load_slot_q <= pslot;
      end else if (load_active) begin
        load_count <= load_count + 7'd1;
        if (load_count == 7'd95) load_active <= 1'b0;
      end
      if (load_active) begin
        ch_rd_en   <= 1'b1;
        ch_rd_addr <= 14'({load_block, 6'b000000}) + 14'({load_block, 5'b00000})
                    + 14'({load_count[6:4], 4'b0000})
                    + 14'({load_count[2:0], load_count[3]});
      end
      ldp_valid[0] <= load_active;
      for (int i = 1; i < 3; i++) ldp_valid[i] <= ldp_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    ldp_index[0] <= load_count[3:0];
    ldp_col[0]   <= load_count[6:4];
    for (int i = 1; i < 3; i++) begin
      ldp_index[i] <= ldp_index[i-1];
      ldp_col[i]   <= ldp_col[i-1];
    end
  end

  // Words wait 18 cycles for their column's largest part, then take the column's shift.
  localparam int LOAD_DELAY = 18;
  logic [33:0] delay_data [0:LOAD_DELAY-1];
  logic        delay_valid [0:LOAD_DELAY-1];
  logic [9:0]  delay_tag [0:LOAD_DELAY-1];       // slot, column, index
  logic [16:0] col_or;
  logic        col_end;
  logic [2:0]  col_end_col;
  logic [4:0]  col_shift, col_shift_q;
  logic        col_end_q;
  logic [2:0]  col_end_col_q;
  logic [4:0]  shift_table [0:5];
  logic [10:0] out_tag;
  logic [4:0]  out_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LOAD_DELAY; i++) delay_valid[i] <= 1'b0;
      col_end <= 1'b0;
    end else begin
      delay_valid[0] <= ldp_valid[2];
      for (int i = 1; i < LOAD_DELAY; i++) delay_valid[i] <= delay_valid[i-1];
      col_end <= ldp_valid[2] && ldp_index[2] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= ch_rd_data;
    delay_tag[0]  <= {load_slot_q, ldp_col[2], ldp_index[2]};
    for (int i = 1; i < LOAD_DELAY; i++) begin
      delay_data[i] <= delay_data[i-1];
      delay_tag[i]  <= delay_tag[i-1];
    end
    col_end_col <= ldp_col[2];
  end

  always_ff @(posedge clk) begin
    if (ldp_valid[2]) begin
      col_or <= ((ldp_index[2] == 4'd0) ? 17'd0 : col_or)
              | 17'(mag52(52'($signed(ch_rd_data[33:17]))) | mag52(52'($signed(ch_rd_data[16:0]))));
    end
    col_end_q     <= col_end;
    col_end_col_q <= col_end_col;
    col_shift_q   <= col_shift;
    if (col_end_q) shift_table[col_end_col_q] <= col_shift_q;
  end

  assign col_shift  = (bitlen(52'(col_or)) == 6'd0) ? 5'd0 : 5'(6'd16 - bitlen(52'(col_or)));
  assign out_tag    = {delay_valid[LOAD_DELAY-1], delay_tag[LOAD_DELAY-1]};
  assign out_shift  = shift_table[out_tag[6:4]];
  assign ld_valid   = out_tag[10];
  assign pslot_load = out_tag[9:7];
  assign ld_col     = out_tag[6:4];
  assign ld_phi     = out_tag[3];
  assign ld_addr    = word_addr(pslot_load, ld_col, ld_phi);
  assign ld_lane    = out_tag[2:0];
  assign ld_data    = {17'($signed(delay_data[LOAD_DELAY-1][33:17]) <<< out_shift),
                       17'($signed(delay_data[LOAD_DELAY-1][16:0]) <<< out_shift)};

  // column exponents and fresh flags
  logic signed [11:0] f_new;
  assign f_new = gd_lo[GD-1] + 12'(lo_norm) - gd_up[GD-1] - 12'(up_norm);   // the 16s cancel

  // An update writes its exponent in phase 1 only. The load's write is held one cycle,
  // into phase 0, so the two never meet and the exponents take one write port in
  // distributed RAM. The load's exponent is still written long before its words.
  logic               exp_upd, exp_load;
  logic [2:0]         exp_load_slot, exp_load_col, exp_slot, exp_col;
  logic signed [11:0] exp_load_value, exp_value;

  always_ff @(posedge clk) begin
    if (rst) exp_load <= 1'b0;
    else exp_load <= col_end_q;
    exp_load_slot  <= load_slot_q;
    exp_load_col   <= col_end_col_q;
    exp_load_value <= gain_e + 12'sd8 + 12'(col_shift_q);
  end

  always_comb begin
    exp_upd = `B_DU(exp_beat) && `B_UPD(exp_beat) && `B_PHI(exp_beat) && !conj_mode;
    if (exp_upd) begin
      exp_slot  = `B_SLOT(exp_beat);
      exp_col   = `B_J(exp_beat);
      exp_value = f_new;
    end else begin
      exp_slot  = exp_load_slot;
      exp_col   = exp_load_col;
      exp_value = exp_load_value;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_load || exp_upd) col_exp[{exp_slot, exp_col}] <= exp_value;
    if (col_end_q) fresh[load_slot_q][col_end_col_q] <= 1'b1;
    if (exp_upd) fresh[`B_SLOT(exp_beat)][`B_J(exp_beat)] <= 1'b0;
  end

  // The row source's fresh flag is read a cycle ahead, from the beat before it in the pipe,
  // so the 36-way select is not in front of the source registers' set and reset. A write of
  // the flag in that cycle is taken over, the clear last as in the flags themselves.
  always_ff @(posedge clk) begin
    logic fresh_next;
    fresh_next = fresh[`B_WSLOT(pipe[4])][`B_WK(pipe[4])];
    if (col_end_q && load_slot_q == `B_WSLOT(pipe[4]) && col_end_col_q == `B_WK(pipe[4]))
      fresh_next = 1'b1;
    if (exp_upd && `B_SLOT(exp_beat) == `B_WSLOT(pipe[4]) && `B_J(exp_beat) == `B_WK(pipe[4]))
      fresh_next = 1'b0;
    row_fresh <= fresh_next;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && row_take && row_fresh !== fresh[`B_WSLOT(row_src_beat)][`B_WK(row_src_beat)])
      $fatal(1, "qr_engine: fresh flag of slot %0d column %0d read a cycle ahead as %0d",
             `B_WSLOT(row_src_beat), `B_WK(row_src_beat), row_fresh);
`endif

  // SET CONSTANTS
  // gain to a 17-bit mantissa, 1/gain through the reciprocal unit, then
  // kappa = sigma^2 / (gain 2^8)^2 with two real products.
  logic signed [11:0] sigma_e;
  logic signed [16:0] inv2_m, sigma_m;
  logic signed [11:0] inv_e, inv2_e;
  logic signed [35:0] init_p;
  logic [5:0]         init_top;

  always_comb begin
    rin_valid = 1'b0;
    rin_init  = 1'b0;
    rin_m     = s_re;
    rin_e     = s_e;
    rin_tag   = s_tag[8:3];
    if (s_valid && s_is_norm) rin_valid = 1'b1;
    if (init_step == 5'd2) begin
      rin_valid = 1'b1;
      rin_init  = 1'b1;
      rin_m     = gain_m;
      rin_e     = gain_e;
    end
  end

  // 1/gain squared at step 10, sigma^2 times that at step 14
  logic init_first;

  always_ff @(posedge clk) begin
    init_load  <= (init_step == 5'd8) || (init_step == 5'd12);
    init_first <= (init_step == 5'd8);
  end

  assign init_a = init_first ? rq_m : sigma_m;
  assign init_b = init_first ? rq_m : inv2_m;

  always_ff @(posedge clk) begin : init_seq
    logic [5:0] top;
    if (rst) begin
      init_step <= '0;
    end else if (start && !busy) begin
      init_step <= 5'd1;
    end else if (init_step != 5'd0 && init_step != 5'd20) begin
      init_step <= init_step + 5'd1;
    end
    case (init_step)
      5'd1: begin
        top = bitlen(52'(gain_q));
        gain_m <= (top == 6'd0) ? '0 : norm17(52'(gain_q), top);
        gain_e <= (top == 6'd0) ? EZERO : 12'(top) - 12'sd16;
        top = bitlen(52'(sigma2_q));
        if (zf_mode) begin
          sigma_m <= 17'd32768;
          sigma_e <= -12'sd23;
        end else begin
          sigma_m <= (top == 6'd0) ? '0 : norm17(52'(sigma2_q), top);
          sigma_e <= (top == 6'd0) ? EZERO : 12'(top) - 12'sd16;
        end
      end
      5'd9: inv_e <= rq_e;
      5'd11: init_top <= bitlen(52'(k4_p_re));
      5'd12: begin
        inv2_m <= (init_top == 6'd0) ? '0 : norm17(52'(init_p), init_top);
        inv2_e <= (init_top == 6'd0) ? EZERO : (inv_e <<< 1) + 12'(init_top) - 12'sd16;
      end
      5'd15: init_top <= bitlen(52'(k4_p_re));
      5'd16: begin
        kappa_m <= (init_top == 6'd0) ? '0 : norm17(52'(init_p), init_top);
        kappa_e <= (init_top == 6'd0) ? EZERO
                 : sigma_e + inv2_e - 12'sd16 + 12'(init_top) - 12'sd16;
      end
      default: ;
    endcase
    if (init_step == 5'd11 || init_step == 5'd15) init_p <= 36'(k4_p_re);
  end

  // OUTPUT
  logic        out_active;
  logic [6:0]  out_count;
  logic [6:0]  out_block;
  logic        out_par;
  logic        o0_valid, o1_valid;
  logic [2:0]  o0_u, o1_u;
  logic [3:0]  o0_a, o1_a;
  logic [6:0]  o0_block, o1_block;
  logic        o0_last, o1_last, o3_last;
  logic signed [24:0] o3_re, o3_im;
  logic        o3_valid;
  logic [13:0] o3_addr;

  // The data of this path keeps the reset in its enable, because w_addr and w_data show
  // it while w_valid is low, also in the cycles after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
      o0_valid   <= 1'b0;
      o0_last    <= 1'b0;
      o1_valid   <= 1'b0;
      o1_last    <= 1'b0;
      o3_valid   <= 1'b0;
      o3_last    <= 1'b0;
      w_valid    <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (running && cyc == 7'd15 && period >= 7'(W_AGE + 1)
          && period - 7'(W_AGE + 1) < 7'(BLOCKS)) begin
        out_active <= 1'b1;
        out_count  <= '0;
        out_block  <= period - 7'(W_AGE + 1);
        out_par    <= period[0];
      end else if (out_active) begin
        out_count <= out_count + 7'd1;
        if (out_count == 7'd95) out_active <= 1'b0;
      end

      // read both partial sums, two cycles in the lanes
      o0_valid <= out_active;
      o0_u     <= 3'(out_count[6:4]);
      o0_a     <= out_count[3:0];
      o0_block <= out_block;
      o0_last  <= out_active && out_count == 7'd95 && out_block == 7'(BLOCKS - 1);
      o1_valid <= o0_valid;
      o1_u     <= o0_u;
      o1_a     <= o0_a;
      o1_block <= o0_block;
      o1_last  <= o0_last;

      // sum
      o3_valid <= o1_valid;
      o3_last  <= o1_last;
      o3_addr  <= 14'({o1_block, 6'b000000}) + 14'({o1_block, 5'b00000})
                + 14'({o1_u, 4'b0000}) + 14'(o1_a);
      begin : sum_stage
        logic [47:0] low, up;
        low = '0;
        up  = '0;
        for (int i = 0; i < 3; i++) low |= lo_out_q[i];
        for (int i = 0; i < 8; i++) up |= up_out_q[i];
        o3_re <= 25'($signed(up[47:24])) + 25'($signed(low[47:24]));
        o3_im <= 25'($signed(up[23:0])) + 25'($signed(low[23:0]));
      end

      // round and saturate
      w_valid <= o3_valid;
      w_addr  <= o3_addr;
      w_data  <= {sat17(52'(o3_re + 25'sd2) >>> 2), sat17(52'(o3_im + 25'sd2) >>> 2)};
      done    <= o3_valid && o3_last;
    end
  end

  assign last_word = done;

  // Only the lanes that hold the word being read pass it on.
  always_comb begin
    for (int i = 0; i < 8; i++) up_out_en[i] = (o0_a[3:1] == 3'(i)) && (o0_u != 3'd5);
    for (int i = 0; i < 3; i++) lo_out_en[i] = (o0_u[2:1] == 2'(i));
  end

  always_comb begin
    out_up_addr = 5'({out_par, 3'b000}) + 5'({out_par, 1'b0})
                + 5'({out_count[6:4], 1'b0}) + 5'(out_count[0]);
    out_lo_addr = {out_par, out_count[3:0], out_count[4]};
  end

`ifndef SYNTHESIS
  // A load word that finds its queue full is lost, which the schedule must never allow.
  always @(posedge clk) begin
    if (!rst && (up_overflow != '0 || lo_overflow != '0)) $error("qr_engine: load queue overflow");
    if (!rst && exp_load && exp_upd) $error("qr_engine: exponent write collision");
    if (!rst && mul_use_q == 2'd1 && g_mag != '0 && (g_mag[34:32] != '0 || g_mag[31:28] == '0))
      $error("qr_engine: g product top bit outside 28 to 31");
    if (!rst && k4_valid && !k4_zero && (k4_mag[34:32] != '0 || k4_mag[31:30] == '0))
      $error("qr_engine: kappa product top bit outside 30 and 31");
  end
`endif

  `undef B_DU
  `undef B_UPD
  `undef B_K
  `undef B_J
  `undef B_SLOT
  `undef B_PHI
  `undef B_W
  `undef B_ROW
  `undef B_WU
  `undef B_WK
  `undef B_FIRST
  `undef B_LAST
  `undef B_WA
  `undef B_WSLOT
  `undef B_WPAR

endmodule

`default_nettype wire
