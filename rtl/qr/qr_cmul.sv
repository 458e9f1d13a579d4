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
  // Each pre-added factor is 18 bits, so every product fits one MULT18X18D.
  logic signed [17:0] x_sum, y_diff, y_sum;
  logic signed [16:0] x_re_q, x_im_q, y_re_q;
  logic               conj_q;

  always_ff @(posedge clk) begin
    x_sum  <= conj_x ? x_re - x_im : x_re + x_im;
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
    p_re <= conj_m ? m1 + m3 : m1 - m3;
    p_im <= m1 + m2;
  end

endmodule

`default_nettype wire
