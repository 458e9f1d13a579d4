// Two banks of channel estimates, written in pairs on core_clk and read on qr_clk.
module chan_store (
    input  logic        core_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        core_rst,    // writes are gated by wr_valid alone
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        qr_clk,
    input  logic        qr_rst,

    // ESTIMATOR WRITES (core_clk)
    input  logic [1:0]  wr_valid,    // even word, odd word
    input  logic        wr_bank,
    input  logic [12:0] wr_pair,     // address div 2
    input  logic [33:0] wr_data_even,
    input  logic [33:0] wr_data_odd,

    // QR ENGINE READS (qr_clk)
    input  logic        rd_bank,
    input  logic        ch_rd_en,
    input  logic [13:0] ch_rd_addr,
    output logic [33:0] ch_rd_data
);

  localparam int EBRS = 19;

  // ADDRESS MAP
  // Even words fill EBRs 0 to 9 in order. Odd words fill EBRs 10 to 18, except every
  // sixteenth pair, whose odd word goes to rows 192 and up of EBR 9. This spreads the
  // 192 words that do not fit in nine EBRs over the whole set, so a pair never meets
  // itself in EBR 9 more than once every 16 pairs.
  function automatic logic [13:0] map_odd(input logic [12:0] pair);
    logic [12:0] packed_index;
    if (pair[3:0] == 4'hF) return {5'd9, 9'd192 + pair[12:4]};
    packed_index = pair - {4'd0, pair[12:4]};
    return {5'd10 + {1'b0, packed_index[12:9]}, packed_index[8:0]};
  endfunction

  function automatic logic [13:0] map_even(input logic [12:0] pair);
    return {1'b0, pair[12:9], pair[8:0]};
  endfunction

  // WRITE DECODE
  logic [13:0] wr_even_loc, wr_odd_loc;

  assign wr_even_loc = map_even(wr_pair);
  assign wr_odd_loc  = map_odd(wr_pair);

  // READ DECODE
  // qr_rst is kept out of the read enable, which is also the EBR output reset (RSTB). The
  // engine clears ch_rd_en with the same reset, so only the first reset edge can still read
  // a word, and the group registers below hold zero for as long as qr_rst is high.
  logic [13:0] rd_loc;

  assign rd_loc = ch_rd_addr[0] ? map_odd(ch_rd_addr[13:1]) : map_even(ch_rd_addr[13:1]);

  // The odd word's EBR is decoded from compares of the pair with constants, so that the read
  // enables do not wait for the subtraction that gives its row. The packed index grows with
  // the pair, so it reaches 512 k from the pair 16 q + r with 15 q + r = 512 k (r < 15) on.
  function automatic logic [12:0] odd_start(input int k);
    return 13'(16 * (512 * k / 15) + 512 * k % 15);
  endfunction

  logic [9:0] odd_reach;                // bit k: packed index at least 512 k
  logic       odd_spill;
  logic [EBRS-1:0] rd_hit;

  always_comb begin
    odd_reach[0] = 1'b1;
    for (int k = 1; k < 10; k++) odd_reach[k] = ch_rd_addr[13:1] >= odd_start(k);
    odd_spill = ch_rd_addr[4:1] == 4'hF;
    for (int e = 0; e < EBRS; e++) begin
      if (!ch_rd_addr[0])
        rd_hit[e] = {1'b0, ch_rd_addr[13:10]} == 5'(e);
      else if (odd_spill)
        rd_hit[e] = e == 9;
      else if (e >= 10)
        rd_hit[e] = odd_reach[e - 10] && !odd_reach[e - 9];
      else
        rd_hit[e] = 1'b0;
    end
  end

  // BANKS
  logic [2*EBRS*36-1:0] rd_words;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < EBRS; e++) begin : g_ebr
      logic [35:0] mem [512];
      logic [35:0] q;
      logic        we, re;
      logic [8:0]  wrow;
      logic [33:0] wdata;

      // EBRs 0 to 8 only ever take even words and 10 to 18 only odd ones
      logic even_hit, odd_hit;

      assign even_hit = e <= 9 && wr_valid[0] && wr_even_loc[13:9] == e[4:0];
      assign odd_hit  = e >= 9 && wr_valid[1] && wr_odd_loc[13:9] == e[4:0];

      // wr_valid comes from a flop of the same reset, so the reset is not in the write enable
      always_comb begin
        we    = wr_bank == b[0] && (even_hit || odd_hit);
        wrow  = wr_even_loc[8:0];
        wdata = wr_data_even;
        if (e >= 10 || (e == 9 && !even_hit)) begin
          wrow  = wr_odd_loc[8:0];
          wdata = wr_data_odd;
        end
      end

      assign re = ch_rd_en && rd_bank == b[0] && rd_hit[e];

`ifndef SYNTHESIS
      always @(posedge qr_clk)
        if (rd_hit[e] != (rd_loc[13:9] == e[4:0]))
          $fatal(1, "chan_store: address %0d decoded to EBR %0d by compares and %0d by the map",
                 ch_rd_addr, e, rd_loc[13:9]);
`endif

      always_ff @(posedge core_clk) begin
        if (we) mem[wrow] <= {2'b00, wdata};
      end

      // Unread EBRs give zero, so the output is a plain OR of all 38.
      always_ff @(posedge qr_clk) begin
        if (re) q <= mem[rd_loc[8:0]];
        else q <= '0;
      end

      assign rd_words[(b*EBRS+e)*36 +: 36] = q;
    end
  end

  // OUTPUT
  // An EBR without output register needs 5 ns from clock to data at speed 7, so only one
  // LUT of the OR fits before a register. The last OR of ten groups is left to the
  // engine's input register, which keeps the two-cycle latency.
  localparam int GROUPS = (2 * EBRS + 3) / 4;

  logic [33:0] group_or [GROUPS];

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      for (int g = 0; g < GROUPS; g++) group_or[g] <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [33:0] merged;
        merged = '0;
        for (int i = 0; i < 2 * EBRS; i++) if (i / 4 == g) merged |= rd_words[i*36 +: 34];
        group_or[g] <= merged;
      end
    end
  end

  always_comb begin
    ch_rd_data = '0;
    for (int g = 0; g < GROUPS; g++) ch_rd_data |= group_or[g];
  end

endmodule
