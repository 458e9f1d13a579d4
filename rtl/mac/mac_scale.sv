// Global downlink scale c = floor(2047 2^z / (22 max_a S_a B_a)) with a 17-bit mantissa.
module mac_scale (
  input  logic          clk,
  input  logic          rst,

  input  logic          start,            // pulse, taken a cycle later
  input  logic          bound_valid,      // the last streamed set belongs to a newly frozen set

  // BOUND STREAM (weight store)
  input  logic          bound_write,
  input  logic [3:0]    bound_antenna,
  input  logic [31:0]   bound_data,       // S_a, unsigned

  // COEFFICIENT BOUND READ (calibration)
  output logic [3:0]    coef_antenna,
  input  logic [11:0]   coef_read,        // B_a, unsigned, a cycle after coef_antenna

  output logic          done,             // pulse
  output logic [16:0]   mantissa,         // 0 when every bound is 0
  output logic [5:0]    exponent
);

  typedef enum logic [2:0] {IDLE, MULTIPLY, NORMALIZE, DIVIDE, FINISH} state_t;
  state_t state;

  // MULTIPLY
  // S_a B_a as two 16-bit halves of S_a on one multiplier, two cycles an antenna. The
  // operands are fetched two steps ahead, so products start at step 2.
  logic [5:0]         step;
  logic [4:0]         read_step;          // antenna and half of the bound being fetched
  logic signed [17:0] mul_a, mul_b;
  logic signed [35:0] mul_p;
  logic               mul_valid, mul_half, prod_valid, prod_half;
  logic [27:0]        low_part;
  logic [43:0]        product, peak, candidate;
  logic               above_peak;         // candidate is a product above the peak
  logic               product_valid;

  // START ON ENTRY
  logic start_seen, valid_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      start_seen <= start;
      valid_seen <= bound_valid;
    end
  end

  // BOUND RAM
  // Two banks of 16 bounds in LUT RAM. The stream always writes the bank that is not held,
  // and a start with bound_valid makes that bank the held one. When no new set is frozen
  // the precoder keeps its set, so the held bank, with the bounds of the last frozen set,
  // stays as it is.
  //
  // The stream can therefore never write the bank that a computation reads. The held bank
  // changes only at a start, 20 cycles after pre_freeze, and the last word of that freeze's
  // stream is in the RAM from the 19th cycle. The computation ends within 124 cycles of the
  // start, inside the 172 cycles left before pre_slot_start, and the next stream comes with
  // the next freeze and writes the other bank.
  //
  // held_bank has no reset, like the RAM that it points into, so a reset between a stream
  // and its start keeps the streamed bank. A reset sets held_zero instead, which reads the
  // bounds as zero until a set is taken, so a start without a set after a reset gives c = 0.
  logic [31:0] bound_ram [32];            // {bank, antenna}
  logic [31:0] bound_word;
  logic        stream_write;
  logic [3:0]  stream_antenna;
  logic [31:0] stream_data;
  logic        held_zero, take_set;
  /* verilator lint_off PROCASSINIT */
  logic        held_bank = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign take_set = state == IDLE && start_seen && valid_seen;

  always_ff @(posedge clk) begin
    stream_write   <= bound_write;
    stream_antenna <= bound_antenna;
    stream_data    <= bound_data;
    if (take_set) held_bank <= !held_bank;
  end

  always_ff @(posedge clk) if (stream_write) bound_ram[{!held_bank, stream_antenna}] <= stream_data;

  always_ff @(posedge clk) begin
    if (rst) held_zero <= 1'b1;
    else if (take_set) held_zero <= 1'b0;
  end

  // OPERANDS
  // Both operands come from registers into the multiplier's input registers, so neither
  // the RAM read nor the route from the calibration is in series with the multiplier.
  logic [15:0] bound_half;
  logic [11:0] coef_seen;

  assign bound_word   = bound_ram[{held_bank, read_step[4:1]}];
  assign coef_antenna = step[4:1];

  always_ff @(posedge clk) begin
    if (held_zero) bound_half <= '0;
    else if (read_step[0]) bound_half <= bound_word[31:16];
    else bound_half <= bound_word[15:0];
    coef_seen <= coef_read;
  end

  assign mul_a = 18'(bound_half);
  assign mul_b = 18'(coef_seen);

  mac_mult u_mult (.clk, .a(mul_a), .b(mul_b), .p(mul_p));

  always_ff @(posedge clk) begin
    prod_valid <= mul_valid;
    prod_half  <= mul_half;
  end

  // NORMALIZE AND DIVIDE
  logic [49:0] divisor;
  logic [5:0]  leading;
  logic [50:0] remainder;
  logic [51:0] trial;                       // (remainder << 1) - divisor, sign on top
  logic        div_phase;
  logic [17:0] quotient;
  logic [4:0]  bit_count;

  // The control registers below take the reset; the data registers after them do not,
  // so the reset and the state decode reach no enable or clear of the 300 data bits.
  // Every data register is loaded before it is read in each run: the step counters and
  // first_product at the start, the product path from the multiplier, peak from the first
  // product on (no clear), part, peak_zero and the divider's registers at step 38, and
  // divisor at step 39. A zero divisor is read from peak_zero, because 22 P is zero
  // exactly when P is and the normalization never shifts a set bit out.
  logic [49:0] part;                        // 16 P + 4 P, the first half of 22 P
  logic        peak_zero, first_product;
  logic        at_step38, at_step39;        // decoded a cycle ahead, so step drives no wide enable

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      done       <= 1'b0;
      mantissa   <= '0;
      exponent   <= '0;
      mul_valid  <= 1'b0;
      above_peak <= 1'b0;
    end else begin
      done      <= 1'b0;
      mul_valid <= 1'b0;
      case (state)
        IDLE: if (start_seen) begin
          state      <= MULTIPLY;
          above_peak <= 1'b0;
        end

        MULTIPLY: begin
          if (step >= 6'd2 && step < 6'd34) mul_valid <= 1'b1;
          // The sum, the compare and the update of the peak take a cycle each, and
          // products come every second cycle, so a compare always sees the peak of the
          // products before it. The first product is taken as it is, so the peak needs
          // no clear. The last update ends at step 37.
          above_peak <= product_valid && (first_product || product > peak);
          if (at_step39) begin
            if (peak_zero) state <= FINISH;
            else state <= NORMALIZE;
          end
        end

        NORMALIZE: if (divisor[49]) state <= DIVIDE;

        DIVIDE: if (div_phase && bit_count == 5'd17) state <= FINISH;

        FINISH: begin
          if (peak_zero) begin
            mantissa <= '0;
            exponent <= '0;
          end else if (quotient[17]) begin
            mantissa <= quotient[17:1];
            exponent <= 6'd55 - leading;
          end else begin
            mantissa <= quotient[16:0];
            exponent <= 6'd56 - leading;
          end
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    product_valid <= 1'b0;
    case (state)
      IDLE: if (start_seen) begin
        step          <= '0;
        read_step     <= '0;
        first_product <= 1'b1;
        at_step38     <= 1'b0;
        at_step39     <= 1'b0;
      end

      MULTIPLY: begin
        // B_a takes a cycle through the calibration and one on entry, S_a one through the
        // operand register, so the coefficient is fetched a step before the bound
        if (step != 6'd0) read_step <= read_step + 5'd1;
        mul_half  <= step[0];
        step      <= step + 6'd1;
        if (prod_valid) begin
          if (!prod_half) begin
            low_part <= 28'(mul_p);
          end else begin
            product       <= (44'(mul_p) << 16) + 44'(low_part);
            product_valid <= 1'b1;
          end
        end
        candidate <= product;
        if (product_valid) first_product <= 1'b0;
        if (above_peak) peak <= candidate;
        // divisor 22 P in two additions, normalized below
        at_step38 <= step == 6'd37;
        at_step39 <= at_step38;
        // The divider starts here rather than at the end of the normalization, which
        // leaves divisor[49] on the shift and the state alone.
        if (at_step38) begin
          part      <= (50'(peak) << 4) + (50'(peak) << 2);
          peak_zero <= peak == '0;
          remainder <= 51'(2047) << 38;
          quotient  <= '0;
          bit_count <= '0;
          div_phase <= 1'b0;
        end
        if (at_step39) begin
          divisor <= part + (50'(peak) << 1);
          leading <= '0;
        end
      end

      NORMALIZE: begin
        if (!divisor[49]) begin
          divisor <= divisor << 1;
          leading <= leading + 6'd1;
        end
      end

      DIVIDE: begin
        // restoring division, Q = floor(2047 2^56 / divisor) over 18 quotient bits, two
        // cycles a bit: the trial difference is registered, then chosen by its sign
        div_phase <= !div_phase;
        if (!div_phase) begin
          trial <= {1'b0, remainder << 1} - 52'(divisor);
        end else begin
          if (!trial[51]) begin
            remainder <= trial[50:0];
            quotient  <= {quotient[16:0], 1'b1};
          end else begin
            remainder <= remainder << 1;
            quotient  <= {quotient[16:0], 1'b0};
          end
          bit_count <= bit_count + 5'd1;
        end
      end

      default: ;
    endcase
  end

endmodule
