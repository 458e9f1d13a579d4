// Pilot correlation into per-block channel estimates, without multipliers.
module estimator (
    input  logic        core_clk,
    input  logic        core_rst,

    // SAMPLE STREAM
    input  logic        smp_valid,
    input  logic [71:0] smp_data,
    input  logic [17:0] smp_index,
    input  logic [4:0]  smp_slot,
    input  logic [1:0]  smp_type,

    input  logic        wset_invalidate,

    // HANDOFF
    input  logic        est_bank,
    output logic        est_start,
    output logic        est_done,
    output logic        est_drop,

    // CHANNEL STORE
    output logic [1:0]  wr_valid,
    output logic        wr_bank,
    output logic [12:0] wr_pair,
    output logic [33:0] wr_data_even,
    output logic [33:0] wr_data_odd,

    output logic [15:0] est_pilots,
    output logic [15:0] est_drops
);

  localparam logic [17:0] LAST_INDEX = 18'd19197;

  // INPUT REGISTER
  // The index compares are made on the way in, against the expected index for each of
  // the three things that can happen to the word ahead: taken, starting a pilot, or not.
  // The slot is compared there too, against the pilot slot that the word will see.
  logic        in_valid, in_pilot;
  logic [71:0] in_data;
  logic [4:0]  in_slot;
  logic        in_zero, in_last, in_match, in_match_next, in_match_start, in_slot_match;
  logic        took, started, starting;
  logic [4:0]  pilot_slot;
  logic [17:0] expect_index, expect_after;   // expect_after = expect_index + 3

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_valid       <= 1'b0;
      in_pilot       <= 1'b0;
      in_slot        <= '0;
      in_zero        <= 1'b0;
      in_last        <= 1'b0;
      in_match       <= 1'b0;
      in_match_next  <= 1'b0;
      in_match_start <= 1'b0;
      in_slot_match  <= 1'b0;
    end else begin
      in_valid       <= smp_valid;
      in_pilot       <= smp_valid && smp_type == 2'd1;
      in_slot        <= smp_slot;
      in_zero        <= smp_index == '0;
      in_last        <= smp_index == LAST_INDEX;
      in_match       <= smp_index == expect_index;
      in_match_next  <= smp_index == expect_after;
      in_match_start <= smp_index == 18'd3;
      in_slot_match  <= smp_slot == (starting ? in_slot : pilot_slot);
    end
  end

  always_ff @(posedge core_clk) in_data <= smp_data;

  // SEQUENCE
  logic        active, finishing, bank;
  logic        is_first, is_next, index_ok, take, dropping;

  assign index_ok = started ? in_match_start : took ? in_match_next : in_match;
  assign is_first = in_pilot && in_zero;
  assign is_next  = active && in_pilot && index_ok && in_slot_match;
  assign starting = is_first && !wset_invalidate;
  assign take     = starting || (is_next && !wset_invalidate);
  assign dropping = (active && (wset_invalidate || is_first || (in_valid && !is_next)))
                    || (finishing && (wset_invalidate || is_first));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      took    <= 1'b0;
      started <= 1'b0;
    end else begin
      took    <= take;
      started <= starting;
    end
  end

  // position of the word: half block, word in the half, sample in the subcarrier
  logic        half;
  logic [4:0]  word;
  logic [3:0]  sample;
  logic [14:0] prbs;

  // Two PRBS steps for one subcarrier.
  function automatic logic [14:0] prbs_step2(input logic [14:0] r);
    return {r[1] ^ r[2], r[0] ^ r[1], r[14:2]};
  endfunction

  logic [4:0] sample_next;
  assign sample_next = {1'b0, sample} + 5'd3;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      active       <= 1'b0;
      bank         <= 1'b0;
      expect_index <= '0;
      expect_after <= 18'd3;
      pilot_slot   <= '0;
      half         <= 1'b0;
      word         <= '0;
      sample       <= '0;
      prbs         <= '1;
    end else begin
      if (take) begin
        expect_index <= expect_after;
        expect_after <= expect_after + 18'd3;
        sample       <= sample_next[3:0];
        if (sample_next[4]) prbs <= prbs_step2(prbs);
        if (word == 5'd31) begin
          word <= '0;
          half <= !half;
        end else begin
          word <= word + 5'd1;
        end
      end

      if (est_start) bank <= est_bank;

      if (starting) begin
        active       <= 1'b1;
        pilot_slot   <= in_slot;
        expect_index <= 18'd3;
        expect_after <= 18'd6;
        half         <= 1'b0;
        word         <= 5'd1;
        sample       <= 4'd3;
        prbs         <= '1;
      end else if (dropping || (take && in_last)) begin
        active <= 1'b0;
      end
    end
  end

  // PILOT BITS
  // Lane k holds sample n + k, on the subcarrier after the word's first one once the
  // sample count passes 15; that subcarrier's pilot bits sit two steps up the register.
  // The pilot of the first word comes from the all-ones load, not from the register.
  logic        c_valid, c_half, c_last;
  logic [4:0]  c_word;
  logic [2:0]  c_i, c_q;
  logic [71:0] c_data;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      c_valid <= 1'b0;
      c_half  <= 1'b0;
      c_last  <= 1'b0;
      c_word  <= '0;
      c_i     <= '0;
      c_q     <= '0;
    end else begin
      c_valid <= take;
      c_half  <= starting ? 1'b0 : half;
      c_word  <= starting ? 5'd0 : word;
      c_last  <= take && in_last;
      for (int k = 0; k < 3; k++) begin
        logic [3:0] r;
        logic [3:0] s;
        logic       next_subcarrier;
        r = starting ? 4'hF : prbs[3:0];
        s = starting ? 4'd0 : sample;
        next_subcarrier = ({1'b0, s} + 5'(k)) >= 5'd16;
        c_i[k] <= next_subcarrier ? r[2] : r[0];
        c_q[k] <= next_subcarrier ? r[3] : r[1];
      end
    end
  end

  always_ff @(posedge core_clk) c_data <= in_data;

  // PRODUCTS
  logic              p_valid, p_half, p_last;
  logic [4:0]        p_word;
  logic signed [13:0] p_i [3], p_q [3];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      p_valid <= 1'b0;
      p_half  <= 1'b0;
      p_last  <= 1'b0;
      p_word  <= '0;
    end else begin
      p_valid <= c_valid && !dropping;
      p_half  <= c_half;
      p_word  <= c_word;
      p_last  <= c_last && !dropping;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      logic signed [13:0] y_i, y_q;
      y_i = 14'(signed'(c_data[24*k+12 +: 12]));
      y_q = 14'(signed'(c_data[24*k +: 12]));
      p_i[k] <= (c_i[k] ? -y_i : y_i) + (c_q[k] ? -y_q : y_q);
      p_q[k] <= (c_i[k] ? -y_q : y_q) + (c_q[k] ? y_i : -y_i);
    end
  end

  // FIRST HALF PRODUCTS
  logic              s_valid, s_last;
  logic signed [14:0] s_i [3], s_q [3];
  logic [27:0]       first_word [3];

  // WRITE BUFFER
  // Estimates leave three a cycle in bursts and enter the store two a cycle in address
  // order, so each stream lane gets its own queue and the drain takes the heads in turn.
  logic [3:0]  wr_ptr [3], rd_ptr [3];
  logic [4:0]  fill [3];
  logic [2:0]  ready;           // fill[k] != 0, kept beside the counts
  logic [29:0] head [3];
  logic [13:0] drain_addr;
  logic [1:0]  lane0, lane1;
  logic        pop0, pop1, flush, pair_clash;
  logic [12:0] drain_pair;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic [27:0] products [32];
    logic [29:0] queue [16];

    always_ff @(posedge core_clk) begin
      if (p_valid && !p_half) products[p_word] <= {p_i[k], p_q[k]};
    end

    assign first_word[k] = products[p_word];

    // A write in a flush cycle or the cycle before lands behind the cleared pointers and
    // is never read, so the flush is left out of the write enable.
    always_ff @(posedge core_clk) begin
      if (s_valid) queue[wr_ptr[k]] <= {s_i[k], s_q[k]};
    end

    assign head[k] = queue[rd_ptr[k]];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      s_valid <= 1'b0;
      s_last  <= 1'b0;
    end else begin
      s_valid <= p_valid && p_half && !dropping;
      s_last  <= p_last && !dropping;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      s_i[k] <= 15'(p_i[k]) + 15'(signed'(first_word[k][27:14]));
      s_q[k] <= 15'(p_q[k]) + 15'(signed'(first_word[k][13:0]));
    end
  end

  // The queues are cleared a cycle after a drop or start is decoded. The decode sits with
  // the input registers and the queues with the channel store's write port, and the route
  // between them then takes a cycle of its own. No word of the dropped or started pilot is
  // pushed in the cycle after the decode, because s_valid is cleared by the drop and a
  // new pilot's first push comes three cycles after its start.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) flush <= 1'b0;
    else flush <= dropping || starting;
  end

  assign drain_pair = drain_addr[13:1];
  assign lane1      = (lane0 == 2'd2) ? 2'd0 : lane0 + 2'd1;

  // Both words of the pair land in EBR 9 of the channel store every sixteenth pair of the
  // last four blocks, so the pair is split over two cycles.
  assign pair_clash = drain_pair[12:9] == 4'd9 && drain_pair[3:0] == 4'hF;
  // A pop in the cycle of a drop or start, or in the flush cycle after it, still writes an
  // old word to the old bank (wr_bank follows bank, which takes the new bank at the end of
  // the flush cycle), which is harmless because a new pilot writes every address again.
  assign pop0 = ready[lane0];
  assign pop1 = pop0 && !drain_addr[0] && !pair_clash && ready[lane1];

  function automatic logic [33:0] store_word(input logic [29:0] entry);
    return {{2{entry[29]}}, entry[29:15], {2{entry[14]}}, entry[14:0]};
  endfunction

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int k = 0; k < 3; k++) begin
        wr_ptr[k] <= '0;
        rd_ptr[k] <= '0;
        fill[k]   <= '0;
      end
      ready        <= '0;
      drain_addr   <= '0;
      lane0        <= '0;
      wr_valid     <= '0;
      wr_bank      <= 1'b0;
    end else begin
      wr_valid <= '0;
      wr_bank  <= bank;

      if (flush) begin
        for (int k = 0; k < 3; k++) begin
          wr_ptr[k] <= '0;
          rd_ptr[k] <= '0;
          fill[k]   <= '0;
        end
        ready      <= '0;
        drain_addr <= '0;
        lane0      <= '0;
      end else begin
        for (int k = 0; k < 3; k++) begin
          logic push, pop;
          push = s_valid;
          pop  = (pop0 && lane0 == k[1:0]) || (pop1 && lane1 == k[1:0]);
          if (push) wr_ptr[k] <= wr_ptr[k] + 4'd1;
          if (pop) rd_ptr[k] <= rd_ptr[k] + 4'd1;
          if (push && !pop) fill[k] <= fill[k] + 5'd1;
          if (pop && !push) fill[k] <= fill[k] - 5'd1;
          ready[k] <= push || fill[k] > 5'd1 || (ready[k] && !pop);
        end

        if (pop0) begin
          wr_valid   <= drain_addr[0] ? 2'b10 : {pop1, 1'b1};
          drain_addr <= drain_addr + (pop1 ? 14'd2 : 14'd1);
          lane0      <= pop1 ? (lane0 == 2'd0 ? 2'd2 : lane0 - 2'd1) : lane1;
        end
      end
    end
  end

  // The store takes the words only with wr_valid, which stays clear after a flush, so
  // the words and their address are loaded on every pop without the flush term.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) wr_pair <= '0;
    else if (pop0) wr_pair <= drain_pair;
  end

  always_ff @(posedge core_clk) begin
    if (pop0) begin
      if (drain_addr[0]) begin
        wr_data_odd <= store_word(head[lane0]);
      end else begin
        wr_data_even <= store_word(head[lane0]);
        wr_data_odd  <= store_word(head[lane1]);
      end
    end
  end

  // COMPLETION
  // Start, done and drop reach the handoff registered, a cycle after they are decoded, so
  // that the handoff's table update starts at flops. The handoff gives est_bank in the cycle
  // in which it sees the start, and the bank is taken then.
  logic drained, done;

  assign drained = fill[0] == '0 && fill[1] == '0 && fill[2] == '0 && !s_valid && !p_valid
                   && !c_valid;
  assign done    = finishing && !dropping && drained && wr_valid == '0;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      finishing  <= 1'b0;
      est_start  <= 1'b0;
      est_done   <= 1'b0;
      est_drop   <= 1'b0;
      est_pilots <= '0;
      est_drops  <= '0;
    end else begin
      if (dropping || done) finishing <= 1'b0;
      else if (s_last) finishing <= 1'b1;
      est_start  <= starting;
      est_done   <= done;
      est_drop   <= dropping;
      // The counters take the registered pulses, a cycle after the decode, so that the
      // decode's route to the register block's side of the die ends at est_done and
      // est_drop, not at sixteen count enables each.
      if (est_done) est_pilots <= est_pilots + 16'd1;
      if (est_drop) est_drops <= est_drops + 16'd1;
    end
  end

endmodule
