// Complex product of 17-bit operands on three multipliers, x or conj(x) times y.
`default_nettype none

module qr_cmul (
    input  logic               clk,
    input  logic signed [16:0] x_re,
    input  logic signed [16:0] x_im,
    input  logic signed [16:0] y_re,
    input  logic signed [16:0] y_im,
    input  logic               conj_x,
    output logic signed [34:0] p_re,     // three cycles after the operands
    output logic signed [34:0] p_im
);

  // PRE-ADD
  // Each pre-added factor is 18 bits, so every product fits one MULT18X18D. A sign choice,
  // here and in the post-add, inverts one operand and carries in a one, so that it takes
  // one carry chain instead of two.
  logic signed [17:0] x_sum, y_diff, y_sum;
  logic signed [16:0] x_re_q, x_im_q, y_re_q;
  logic               conj_q;

  always_ff @(posedge clk) begin
    x_sum  <= 18'(x_re) + 18'($signed(x_im ^ {17{conj_x}})) + 18'(conj_x);
    y_diff <= y_im - y_re;
    y_sum  <= y_re + y_im;
    x_re_q <= x_re;
    x_im_q <= x_im;
    y_re_q <= y_re;
    conj_q <= conj_x;
  end

  // MULTIPLY
  logic signed [34:0] m1, m2, m3;
  logic               conj_m;

  always_ff @(posedge clk) begin
    m1     <= y_re_q * x_sum;
    m2     <= x_re_q * y_diff;
    m3     <= x_im_q * y_sum;
    conj_m <= conj_q;
  end

  // POST-ADD
  // The sums are exact products of 17-bit values, so 35 bits hold them.
  always_ff @(posedge clk) begin
    p_re <= m1 + $signed(m3 ^ {35{!conj_m}}) + 35'(!conj_m);
    p_im <= m1 + m2;
  end

endmodule

`default_nettype wire
