// Symbol snapshot capture on core_clk into 25 block RAMs.
module capture (
    input  logic        clk,
    input  logic        rst,

    // STREAMS
    input  logic        smp_valid,
    input  logic [71:0] smp_data,
    input  logic [17:0] smp_index,
    input  logic [4:0]  smp_slot,
    input  logic        tx_valid,
    input  logic [71:0] tx_data,
    input  logic [17:0] tx_index,
    input  logic [4:0]  tx_slot,

    // CONTROL
    input  logic        cap_source,     // 0 smp, 1 tx
    input  logic [4:0]  cap_slot,
    input  logic [2:0]  cap_symbol,
    input  logic [7:0]  cap_frame,      // occurrences to skip
    input  logic        cap_arm,
    input  logic        cap_cancel,
    output logic        cap_armed,
    output logic        cap_writing,
    output logic        cap_done,
    output logic [12:0] cap_words,

    // READ
    input  logic        rd_req,
    input  logic [14:0] rd_addr,        // sample 0 to 19199
    output logic        rd_ack,
    output logic [23:0] rd_data,
    output logic        rd_busy
);

  localparam int SYMBOL_SAMPLES = 19200;
  localparam int LAST_OFFSET    = SYMBOL_SAMPLES - 3;
  localparam int BANKS          = 25;
  localparam int SPLIT          = 12;   // bank that holds both halves

  // PACKING
  // A stream word of three samples is split into a low half (bits 35:0) and a high half
  // (bits 71:36). Word w puts its low half at half-word w and its high half at w + 6400
  // of one 12,800 x 36 space, that is 25 banks of 512. The two halves of a word always
  // land in different banks, so both are written and read in one cycle.
  // value must be a multiple of 3. 0xAAB is the inverse of 3 modulo 2^13, and the
  // product is written as shifts so that it stays out of the multipliers.
  function automatic logic [12:0] div3_exact(input logic [12:0] value);
    return (value << 11) + (value << 9) + (value << 7) + (value << 5) + (value << 3)
           + (value << 1) + value;
  endfunction

  // -r / 3 modulo 2^13, so that div3_exact(a - r) = div3_exact(a) + minus_third(r)
  function automatic logic [12:0] minus_third(input logic [1:0] r);
    case (r)
      2'd1:    return 13'h1555;
      2'd2:    return 13'h0AAA;
      default: return 13'h0000;
    endcase
  endfunction

  function automatic logic [17:0] symbol_base(input logic [2:0] symbol);
    case (symbol)
      3'd0:    return 18'd0;
      3'd1:    return 18'd19200;
      3'd2:    return 18'd38400;
      3'd3:    return 18'd57600;
      3'd4:    return 18'd76800;
      3'd5:    return 18'd96000;
      default: return 18'd115200;
    endcase
  endfunction

  function automatic logic [13:0] high_half(input logic [12:0] word);
    return 14'(word) + 14'd6400;
  endfunction

  // SOURCE SELECT
  logic        source;                  // trigger settings latched at arm
  logic [4:0]  slot;
  logic [17:0] base;
  logic        sel_valid;
  logic [71:0] sel_data;
  logic [17:0] sel_index;
  logic [4:0]  sel_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sel_valid <= 1'b0;
      sel_index <= '0;
      sel_slot  <= '0;
    end else begin
      sel_valid <= source ? tx_valid : smp_valid;
      sel_index <= source ? tx_index : smp_index;
      sel_slot  <= source ? tx_slot : smp_slot;
    end
  end

  always_ff @(posedge clk) sel_data <= source ? tx_data : smp_data;

  // SYMBOL WINDOW
  logic        in_valid, in_symbol;
  logic [71:0] in_data;
  logic [14:0] in_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid  <= 1'b0;
      in_symbol <= 1'b0;
      in_offset <= '0;
    end else begin
      in_valid  <= sel_valid;
      in_symbol <= sel_slot == slot && sel_index >= base
                   && sel_index < base + 18'(SYMBOL_SAMPLES);
      in_offset <= 15'(sel_index - base);
    end
  end

  always_ff @(posedge clk) in_data <= sel_data;

  // CONTROL
  typedef enum logic [1:0] {C_IDLE, C_ARMED, C_WRITING, C_DONE} state_t;

  state_t     state;
  logic [7:0] skip;
  logic       was_in, write_word;

  assign cap_armed   = state == C_ARMED;
  assign cap_writing = state == C_WRITING;
  assign cap_done    = state == C_DONE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= C_IDLE;
      source     <= 1'b0;
      slot       <= '0;
      base       <= '0;
      skip       <= '0;
      was_in     <= 1'b1;
      write_word <= 1'b0;
      cap_words  <= '0;
    end else begin
      write_word <= 1'b0;
      if (in_valid) was_in <= in_symbol;

      case (state)
        C_ARMED: begin
          if (in_valid && in_symbol && !was_in) begin
            if (skip == '0) begin
              state      <= C_WRITING;
              write_word <= 1'b1;
              cap_words  <= 13'd1;
            end else begin
              skip <= skip - 8'd1;
            end
          end
        end

        C_WRITING: begin
          if (in_valid) begin
            if (in_symbol) begin
              write_word <= 1'b1;
              cap_words  <= cap_words + 13'd1;
              if (in_offset == 15'(LAST_OFFSET)) state <= C_DONE;
            end else begin
              state <= C_DONE;
            end
          end
        end

        default: ;
      endcase

      // Arming latches the trigger. was_in starts set, so a symbol already under way
      // is not taken.
      if (cap_arm) begin
        state     <= C_ARMED;
        source    <= cap_source;
        slot      <= cap_slot;
        base      <= symbol_base(cap_symbol);
        skip      <= cap_frame;
        was_in    <= 1'b1;
        cap_words <= '0;
      end else if (cap_cancel) begin
        state <= C_IDLE;
      end
    end
  end

  // WRITE ADDRESS
  logic        wr_valid;
  logic [12:0] wr_word;
  logic [71:0] wr_data, word_data;
  logic [12:0] word_offset;             // in step with write_word, modulo 2^13

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_offset <= '0;
      wr_valid    <= 1'b0;
      wr_word     <= '0;
    end else begin
      word_offset <= in_offset[12:0];
      wr_valid    <= write_word;
      wr_word     <= div3_exact(word_offset);
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
    wr_data   <= word_data;
  end

  // READ ADDRESS
  logic        rd_step1, rd_step2, rd_step3, rd_step4;
  logic [12:0] rd_low;                 // address modulo 2^13
  logic [1:0]  rd_lane1, rd_lane2, rd_lane3, rd_lane4;
  logic [12:0] rd_word;
  logic        rd_busy1, rd_busy2, rd_busy3, rd_busy4;
  logic [1:0]  rd_mod3;
  logic [1:0]  digit [8], pair [4], quad [2];

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // 4 is 1 modulo 3, so the address modulo 3 is its base-4 digit sum modulo 3. The digits
  // are reduced in a tree of residues, three LUTs deep. The residue is taken off in the next
  // stage, as one more term of the division.
  always_comb begin
    for (int i = 0; i < 7; i++) digit[i] = rd_addr[2*i +: 2];
    digit[7] = {1'b0, rd_addr[14]};
    for (int i = 0; i < 4; i++) pair[i] = add_mod3(digit[2*i], digit[2*i+1]);
    for (int i = 0; i < 2; i++) quad[i] = add_mod3(pair[2*i], pair[2*i+1]);
  end

  assign rd_mod3 = add_mod3(quad[0], quad[1]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_step1 <= 1'b0;
      rd_step2 <= 1'b0;
      rd_low   <= '0;
      rd_lane1 <= '0;
      rd_lane2 <= '0;
      rd_word  <= '0;
      rd_busy1 <= 1'b0;
      rd_busy2 <= 1'b0;
    end else begin
      rd_step1 <= rd_req;
      rd_low   <= rd_addr[12:0];
      rd_lane1 <= rd_mod3;
      rd_busy1 <= state == C_WRITING;
      rd_step2 <= rd_step1;
      rd_word  <= div3_exact(rd_low) + minus_third(rd_lane1);
      rd_lane2 <= rd_lane1;
      rd_busy2 <= rd_busy1;
    end
  end

  // BANKS
  logic [13:0] rd_high;
  logic [4:0]  wr_bank_low, rd_bank_low, rd_bank_high;
  logic [35:0] bank_data [BANKS];
  logic        low_in_split;            // the low half came from the shared bank

  // 6400 is twelve and a half banks, so the high half sits 12 banks above the low half,
  // or 13 when bit 8 is set, at the row with bit 8 inverted. The write side decodes this
  // directly, which keeps the adder off the block RAM enables.
  logic [8:0] wr_high_row;

  assign wr_high_row  = {~wr_word[8], wr_word[7:0]};
  assign rd_high      = high_half(rd_word);
  assign wr_bank_low  = 5'(wr_word[12:9]);
  assign rd_bank_low  = 5'(rd_word[12:9]);
  assign rd_bank_high = rd_high[13:9];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_low, write_high, read_low, read_high;
    logic       write, read_select;
    logic [8:0] write_addr, read_addr;
    logic [35:0] write_data;

    assign write_low   = b <= SPLIT && wr_bank_low == 5'(b);
    assign write_high  = b >= SPLIT && (wr_word[8] ? 5'(wr_word[12:9]) == 5'(b - 13)
                                                   : 5'(wr_word[12:9]) == 5'(b - 12));
    assign read_low    = b <= SPLIT && rd_bank_low == 5'(b);
    assign read_high   = b >= SPLIT && rd_bank_high == 5'(b);
    assign write       = wr_valid && (write_low || write_high);
    assign read_select = rd_step2 && (read_low || read_high);

    // only the shared bank needs a multiplexer
    if (b < SPLIT) begin : g_low
      assign write_addr = wr_word[8:0];
      assign write_data = wr_data[35:0];
      assign read_addr  = rd_word[8:0];
    end else if (b > SPLIT) begin : g_high
      assign write_addr = wr_high_row;
      assign write_data = wr_data[71:36];
      assign read_addr  = rd_high[8:0];
    end else begin : g_split
      assign write_addr = write_low ? wr_word[8:0] : wr_high_row;
      assign write_data = write_low ? wr_data[35:0] : wr_data[71:36];
      assign read_addr  = read_low ? rd_word[8:0] : rd_high[8:0];
    end

    capture_bank u_bank (
        .clk, .write, .write_addr, .write_data,
        .read_select, .read_addr, .read_data(bank_data[b])
    );
  end

  // READ DATA
  logic [35:0] low_word, high_word;

  always_comb begin
    low_word  = low_in_split ? bank_data[SPLIT] : '0;
    high_word = low_in_split ? '0 : bank_data[SPLIT];
    for (int b = 0; b < SPLIT; b++) low_word = low_word | bank_data[b];
    for (int b = SPLIT + 1; b < BANKS; b++) high_word = high_word | bank_data[b];
  end

  logic        rd_step3b, rd_busy3b, split_low3, split_low3b;
  logic [1:0]  rd_lane3b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_step3     <= 1'b0;
      rd_step3b    <= 1'b0;
      rd_step4     <= 1'b0;
      rd_lane3b    <= '0;
      rd_busy3b    <= 1'b0;
      split_low3   <= 1'b0;
      split_low3b  <= 1'b0;
      rd_lane3     <= '0;
      rd_lane4     <= '0;
      rd_busy3     <= 1'b0;
      rd_busy4     <= 1'b0;
      low_in_split <= 1'b0;
      rd_ack       <= 1'b0;
      rd_data      <= '0;
      rd_busy      <= 1'b0;
    end else begin
      rd_step3   <= rd_step2;
      rd_lane3   <= rd_lane2;
      rd_busy3   <= rd_busy2 || state == C_WRITING;
      split_low3 <= rd_bank_low == 5'(SPLIT);

      // The bank outputs pass two registers in the banks, so these stages only wait. The
      // OR of the banks and the sample select then share the last stage.
      rd_step3b   <= rd_step3;
      rd_lane3b   <= rd_lane3;
      rd_busy3b   <= rd_busy3 || state == C_WRITING;
      split_low3b <= split_low3;

      rd_step4     <= rd_step3b;
      rd_lane4     <= rd_lane3b;
      rd_busy4     <= rd_busy3b || state == C_WRITING;
      low_in_split <= split_low3b;

      rd_ack  <= rd_step4;
      rd_busy <= rd_busy4 || state == C_WRITING;
      case (rd_lane4)
        2'd0:    rd_data <= low_word[23:0];
        2'd1:    rd_data <= {high_word[11:0], low_word[35:24]};
        default: rd_data <= high_word[35:12];
      endcase
    end
  end

endmodule
