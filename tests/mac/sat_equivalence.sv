// Equivalence of the correction's saturation of c_m b, written for this project.
// Stage 4B of mac_correction saturates the shifted value y = x >>> s from its top bits
// (positive with a bit set from bit 17 up, negative with a bit clear from bit 17 up)
// instead of comparing y with the 18-bit limits. This module holds both forms, the second
// copied from the RTL, and make mac-sat-proof proves with Yosys's SAT solver that they
// agree for every 46-bit x and 6-bit s. It proves the copied expression, not the RTL file
// itself; the downlink benches compare the RTL with the model.
module sat_equivalence (input logic signed [45:0] x, input logic [5:0] s, output logic ok);
  function automatic logic signed [17:0] sat18(input logic signed [45:0] value);
    if (value > 46'sd131071)       return 18'sd131071;
    else if (value < -46'sd131072) return -18'sd131072;
    else                           return 18'(value);
  endfunction

  logic signed [45:0] y;
  logic signed [17:0] sat_old, sat_new;
  logic               over, under;

  always_comb begin
    y       = x >>> s;
    sat_old = sat18(y);
`ifdef BAD_BOUND
    over    = !y[45] && y[44:18] != '0;
`else
    over    = !y[45] && y[44:17] != '0;
`endif
    under   = y[45] && y[44:17] != '1;
    sat_new = over ? 18'sd131071 : under ? -18'sd131072 : 18'(y);
    ok      = sat_old == sat_new;
  end
endmodule
