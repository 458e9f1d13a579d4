// Global downlink scale c = floor(2047 2^z / (22 max_a S_a B_a)) with a 17-bit mantissa.
module mac_scale (
  input  logic          clk,
  input  logic          rst,

  input  logic          start,            // pulse, bounds stable from here to done, taken a cycle later
  input  logic          bound_valid,      // weight_bound belongs to a newly frozen set
  input  logic [511:0]  weight_bound,     // S_a, antenna a in bits 32a+31:32a, unsigned
  input  logic [191:0]  coef_bound,       // B_a, antenna a in bits 12a+11:12a, unsigned

  output logic          done,             // pulse
  output logic [16:0]   mantissa,         // 0 when every bound is 0
  output logic [5:0]    exponent
);

  typedef enum logic [2:0] {IDLE, MULTIPLY, NORMALIZE, DIVIDE, FINISH} state_t;
  state_t state;

  // MULTIPLY
  // S_a B_a as two 16-bit halves of S_a on one multiplier, two cycles an antenna.
  logic [5:0]         step;
  logic               half;
  logic signed [17:0] mul_a, mul_b;
  logic signed [35:0] mul_p;
  logic               mul_valid, mul_half, prod_valid, prod_half;
  logic [27:0]        low_part;
  logic [43:0]        product, peak, candidate;
  logic               above_peak;         // candidate is a product above the peak
  logic               product_valid;

  // OPERAND ROTATION
  // The bounds turn by one operand in every multiplier step, so the operands always come
  // from the lowest bits and no selection by antenna stands in front of the multiplier.
  // The 32 steps turn the weight bounds by exactly 512 bits, which puts them back in order
  // for the next start. When no new set is frozen the precoder keeps its set, so the bounds
  // of the last frozen set are kept with it.
  logic [511:0] held_bound, bound_turned;
  logic [191:0] held_coef, coef_turned;    // B_a, copied at the start
  (* keep *) logic [7:0] bound_turn_copy;  // multiplier steps, one copy per 64 bits
  (* keep *) logic [2:0] coef_turn_copy;   // second step of each antenna

  // START ON ENTRY
  // start and bound_valid are registered as they enter, with one copy of each load for
  // every 64 bits of the bounds, so neither input net reaches the 704 bound registers.
  // The unit runs from start_seen, one cycle after start, while the bounds still hold.
  logic       start_seen;
  (* keep *) logic [7:0] bound_load_copy;  // start && bound_valid, one copy per 64 bits
  (* keep *) logic [2:0] coef_load_copy;   // start, one copy per 64 bits

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen      <= 1'b0;
      bound_load_copy <= '0;
      coef_load_copy  <= '0;
    end else begin
      start_seen      <= start;
      bound_load_copy <= {8{start && bound_valid}};
      coef_load_copy  <= {3{start}};
    end
  end

  assign bound_turned = {held_bound[15:0], held_bound[511:16]};
  assign coef_turned  = {held_coef[11:0], held_coef[191:12]};

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_turn_copy <= '0;
      coef_turn_copy  <= '0;
    end else begin
      bound_turn_copy <= {8{(state == IDLE && start_seen) || (state == MULTIPLY && step < 6'd31)}};
      coef_turn_copy  <= {3{state == MULTIPLY && step < 6'd31 && !half}};
    end
  end

  // The 512 weight bound registers are cleared by copies of rst, one for every 64 bits, one
  // cycle after rst, so that the reset net of the unit does not reach all of them. A copy is
  // high only in a cycle after rst, when the load and turn copies, which rst clears, are
  // low, so a clear never meets a load or a turn, and nothing reads the bounds before
  // start_seen.
  (* keep *) logic [7:0] bound_rst_copy;

  always_ff @(posedge clk) bound_rst_copy <= {8{rst}};

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (bound_rst_copy[g]) held_bound[64*g +: 64] <= '0;
      else if (bound_load_copy[g]) held_bound[64*g +: 64] <= weight_bound[64*g +: 64];
      else if (bound_turn_copy[g]) held_bound[64*g +: 64] <= bound_turned[64*g +: 64];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (coef_load_copy[g]) held_coef[64*g +: 64] <= coef_bound[64*g +: 64];
      else if (coef_turn_copy[g]) held_coef[64*g +: 64] <= coef_turned[64*g +: 64];
    end
  end

  // The operands go straight into the multiplier's input registers, which stand where the
  // operand registers stood, so the product keeps its cycle.
  assign mul_a = 18'(held_bound[15:0]);
  assign mul_b = 18'(held_coef[11:0]);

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
  // Every data register is loaded before it is read in each run: step, half and
  // first_product at the start, the product path from the multiplier, peak from the first
  // product on (no clear), part and divisor at steps 36 and 37, and the divider's registers
  // when the normalization ends.
  logic [49:0] part;                        // 16 P + 4 P, the first half of 22 P
  logic        peak_zero, first_product;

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
          if (step < 6'd32) mul_valid <= 1'b1;
          // The sum, the compare and the update of the peak take a cycle each, and
          // products come every second cycle, so a compare always sees the peak of the
          // products before it. The first product is taken as it is, so the peak needs
          // no clear. The last update ends at step 35.
          above_peak <= product_valid && (first_product || product > peak);
          if (step == 6'd37) begin
            if (peak_zero) state <= FINISH;
            else state <= NORMALIZE;
          end
        end

        NORMALIZE: if (divisor[49]) state <= DIVIDE;

        DIVIDE: if (div_phase && bit_count == 5'd17) state <= FINISH;

        FINISH: begin
          if (divisor == '0) begin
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
        half          <= 1'b0;
        first_product <= 1'b1;
      end

      MULTIPLY: begin
        if (step < 6'd32) begin
          mul_half <= half;
          half     <= !half;
        end
        step <= step + 6'd1;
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
        if (step == 6'd36) begin
          part      <= (50'(peak) << 4) + (50'(peak) << 2);
          peak_zero <= peak == '0;
        end
        if (step == 6'd37) begin
          divisor <= part + (50'(peak) << 1);
          leading <= '0;
        end
      end

      NORMALIZE: begin
        if (divisor[49]) begin
          remainder <= 51'(2047) << 38;
          quotient  <= '0;
          bit_count <= '0;
          div_phase <= 1'b0;
        end else begin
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
