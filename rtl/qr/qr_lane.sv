// One row lane of the QR engine: two rows of every column, one complex multiplier.
`default_nettype none

module qr_lane #(
    parameter bit LOWER = 1'b0,          // lower (sigma) rows instead of antenna rows
    parameter int INDEX = 0,
    parameter int OUT_ADDR = 5,
    parameter int OUT_WIDTH = 24
) (
    input  logic                   clk,
    input  logic                   rst,

    // READ (beat cycle c)
    input  logic [6:0]             rd1_addr,
    input  logic [6:0]             rd2_addr,
    output logic [33:0]            rd2_q,        // c+1, row broadcast source
    output logic [33:0]            src_q,        // c+2, column broadcast source

    // OPERAND SELECT (c+4, registered here for c+5)
    input  logic                   sel_conj,
    input  logic                   sel_bcast,
    input  logic                   sel_fresh_x,
    input  logic                   sel_fresh_y,
    input  logic [2:0]             sel_col_x,
    input  logic [2:0]             sel_col_y,
    input  logic                   sel_phi,
    input  logic [16:0]            gain_m,
    input  logic signed [16:0]     bcast_re,
    input  logic signed [16:0]     bcast_im,

    // PRODUCT (c+8)
    output logic signed [34:0]     p_re,
    output logic signed [34:0]     p_im,

    // UPDATE
    input  logic [4:0]             upd_right,    // c+7, right shift of a
    output logic [24:0]            upd_mag,      // c+11
    input  logic [4:0]             upd_norm,     // c+14, right shift of (R << 16)
    input  logic                   upd_wr,       // c+15
    input  logic [6:0]             upd_addr,     // c+15

    // WEIGHT TERMS
    // Lower lanes store each term as it comes and leave the accumulate inputs open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                   w_acc,        // c+7, row operation accumulate
    input  logic                   w_first,      // c+7
    input  logic                   w_store,      // c+8 row store, c+7 column store
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [OUT_ADDR-1:0]    w_addr,
    input  logic [OUT_ADDR-1:0]    out_addr,
    input  logic                   out_en,       // one cycle after out_addr
    output logic [2*OUT_WIDTH-1:0] out_q,

    // LOAD
    input  logic                   ld_valid,
    input  logic [33:0]            ld_data,
    input  logic [6:0]             ld_addr,
    output logic                   ld_overflow
);

  localparam int TERM_SHIFT = 13;


  // DATA MEMORY
  // 72 words: slot x 12 + column x 2 + phase. Two reads and one write a cycle.
  logic [33:0] mem [0:71];
  logic        mem_wr;
  logic [6:0]  mem_wr_addr;
  logic [33:0] mem_wr_data;
  logic [33:0] rd1_q;

  always_ff @(posedge clk) begin
    if (mem_wr) mem[mem_wr_addr] <= mem_wr_data;
    rd1_q <= mem[rd1_addr];
    rd2_q <= mem[rd2_addr];
  end

  // OPERAND DELAY
  logic [33:0] x_d [0:3];
  logic [33:0] y_d [0:3];

  always_ff @(posedge clk) begin
    x_d[0] <= rd1_q;
    y_d[0] <= rd2_q;
    for (int i = 1; i < 4; i++) begin
      x_d[i] <= x_d[i-1];
      y_d[i] <= y_d[i-1];
    end
  end

  assign src_q = y_d[0];

  // LOCAL CONTROL
  // Every control input arrives one cycle early and is registered here, so that no shared
  // register fans out to all eleven lanes' datapaths. The keep attribute stops Yosys from
  // merging the eleven equal copies back into one.
  logic       conj_q, bcast_q, fresh_x_q, fresh_y_q, phi_q;
  logic [2:0] col_x_q, col_y_q;
  logic [4:0] right_q, norm_q;
  logic       wr_q;
  logic [6:0] wr_addr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       acc_q, first_q;                     // row lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  logic       store_q;
  logic [OUT_ADDR-1:0] waddr_q;

  (* keep *) always_ff @(posedge clk) begin
    conj_q    <= sel_conj;
    bcast_q   <= sel_bcast;
    fresh_x_q <= sel_fresh_x;
    fresh_y_q <= sel_fresh_y;
    phi_q     <= sel_phi;
    col_x_q   <= sel_col_x;
    col_y_q   <= sel_col_y;
    right_q   <= upd_right;
    norm_q    <= upd_norm;
    wr_addr_q <= upd_addr;
    acc_q     <= w_acc;
    first_q   <= w_first;
    store_q   <= w_store;
    waddr_q   <= w_addr;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) wr_q <= 1'b0;
    else wr_q <= upd_wr;
  end

  // OPERAND SELECT
  // A lower column that no update has written yet is gain x e_col, so it is never loaded.
  logic [2:0]         row;
  logic signed [16:0] x_re, x_im, a_re, a_im, y_re, y_im;

  assign row = 3'(2 * INDEX) + {2'b00, phi_q};

  always_comb begin
    x_re = x_d[3][33:17];
    x_im = x_d[3][16:0];
    a_re = y_d[3][33:17];
    a_im = y_d[3][16:0];
    if (LOWER && fresh_x_q) begin
      x_re = (row == col_x_q) ? gain_m : '0;
      x_im = '0;
    end
    if (LOWER && fresh_y_q) begin
      a_re = (row == col_y_q) ? gain_m : '0;
      a_im = '0;
    end
    y_re = bcast_q ? bcast_re : a_re;
    y_im = bcast_q ? bcast_im : a_im;
  end

  qr_cmul u_cmul (
      .clk(clk), .x_re(x_re), .x_im(x_im), .y_re(y_re), .y_im(y_im), .conj_x(conj_q),
      .p_re(p_re), .p_im(p_im)
  );

  // UPDATE
  // g x sits at >> 11 and a at << 7. Where g x has the larger bound, a is shifted right
  // onto it; otherwise the engine has already shifted g.
  logic signed [16:0] a_dly_re [0:2];
  logic signed [16:0] a_dly_im [0:2];
  logic signed [24:0] al_a_re, al_a_im, al_p_re, al_p_im;
  logic signed [24:0] diff_re, diff_im;
  logic signed [24:0] hold_re [0:4];
  logic signed [24:0] hold_im [0:4];

  always_ff @(posedge clk) begin
    a_dly_re[0] <= a_re;
    a_dly_im[0] <= a_im;
    for (int i = 1; i < 3; i++) begin
      a_dly_re[i] <= a_dly_re[i-1];
      a_dly_im[i] <= a_dly_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    al_a_re <= (25'(a_dly_re[2]) <<< 7) >>> right_q;
    al_a_im <= (25'(a_dly_im[2]) <<< 7) >>> right_q;
    al_p_re <= 25'(p_re >>> 11);
    al_p_im <= 25'(p_im >>> 11);
    diff_re <= al_a_re - al_p_re;
    diff_im <= al_a_im - al_p_im;
    upd_mag <= (diff_re ^ {25{diff_re[24]}}) | (diff_im ^ {25{diff_im[24]}});
    hold_re[0] <= diff_re;
    hold_im[0] <= diff_im;
    for (int i = 1; i < 5; i++) begin
      hold_re[i] <= hold_re[i-1];
      hold_im[i] <= hold_im[i-1];
    end
  end

  // bits 16 to 0 of (value << 16) >> n, widest step first, so that every step keeps only
  // the bits that the later ones can still reach
  function automatic logic [16:0] normalize(input logic signed [24:0] value,
                                            input logic [4:0] n);
    logic signed [40:0] s0;
    logic signed [31:0] s1;
    logic signed [23:0] s2;
    logic signed [19:0] s3;
    logic signed [17:0] s4;
    s0 = {value, 16'b0};
    s1 = n[4] ? 32'(s0 >>> 16) : 32'(s0);
    s2 = n[3] ? 24'(s1 >>> 8) : 24'(s1);
    s3 = n[2] ? 20'(s2 >>> 4) : 20'(s2);
    s4 = n[1] ? 18'(s3 >>> 2) : 18'(s3);
    return n[0] ? 17'(s4 >>> 1) : 17'(s4);
  endfunction

  logic [33:0] upd_data;

  always_ff @(posedge clk) begin
    upd_data <= {normalize(hold_re[4], norm_q), normalize(hold_im[4], norm_q)};
  end

  // LOAD QUEUE
  // Loaded words wait here for a cycle without an update write. A ring in distributed RAM
  // costs far fewer LUTs than a shift register with an indexed write.
  localparam int QUEUE = 4;
  (* ram_style = "distributed" *) logic [40:0] queue [0:QUEUE-1];
  logic [1:0]  queue_wr, queue_rd;
  logic [2:0]  queue_count;
  logic [40:0] head;
  logic        head_go;

  assign head     = queue[queue_rd];
  assign head_go  = (queue_count != 0) && !wr_q;

  always_ff @(posedge clk) begin
    if (ld_valid) queue[queue_wr] <= {ld_data, ld_addr};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      ld_overflow <= 1'b0;
    end else begin
      if (ld_valid) queue_wr <= queue_wr + 2'd1;
      if (head_go) queue_rd <= queue_rd + 2'd1;
      queue_count <= queue_count + {2'b00, ld_valid} - {2'b00, head_go};
      if (ld_valid && !head_go && queue_count == 3'(QUEUE)) ld_overflow <= 1'b1;
    end
  end

  // WRITE PORT
  always_comb begin
    mem_wr = wr_q | head_go;
    if (wr_q) begin
      mem_wr_addr = wr_addr_q;
      mem_wr_data = upd_data;
    end else begin
      mem_wr_addr = head[6:0];
      mem_wr_data = head[40:7];
    end
  end

  // WEIGHT TERMS
  // The partial sums sit in block RAM, read with an output register, so out_q follows
  // out_addr by two cycles. A lane that is not read gives zero, so the engine can OR the
  // lanes together instead of selecting one.
  logic signed [OUT_WIDTH-1:0] term_re, term_im;
  (* ram_style = "block" *) logic [2*OUT_WIDTH-1:0] out_mem [0:(1 << OUT_ADDR) - 1];
  logic [2*OUT_WIDTH-1:0]      out_rd;

  assign term_re = OUT_WIDTH'(p_re >>> TERM_SHIFT);
  assign term_im = OUT_WIDTH'(p_im >>> TERM_SHIFT);

  always_ff @(posedge clk) begin
    out_rd <= out_mem[out_addr];
    out_q  <= out_en ? out_rd : '0;
  end

  if (!LOWER) begin : g_rows
    // The phases alternate, so the sum of the other phase is always one register back.
    logic signed [OUT_WIDTH-1:0] acc_re [0:1];
    logic signed [OUT_WIDTH-1:0] acc_im [0:1];

    always_ff @(posedge clk) begin
      if (acc_q) begin
        acc_re[0] <= first_q ? term_re : acc_re[1] + term_re;
        acc_im[0] <= first_q ? term_im : acc_im[1] + term_im;
        acc_re[1] <= acc_re[0];
        acc_im[1] <= acc_im[0];
      end
      if (store_q) out_mem[waddr_q] <= {acc_re[0], acc_im[0]};
    end
  end else begin : g_columns
    always_ff @(posedge clk) begin
      if (store_q) out_mem[waddr_q] <= {term_re, term_im};
    end
  end

endmodule

`default_nettype wire
