// Equivalence of the correction's saturation of c_m b, written for this project.
// Stage 4 of mac_correction decides saturation beside the shift (x >= 2^17 2^s, x < -2^17 2^s)
// instead of saturating the shifted value with sat18 after it. This module holds both forms,
// copied from the RTL before and after the change, and make mac-sat-proof proves with
// Yosys's SAT solver that they agree for every 46-bit x and 6-bit s. It proves the copied
// expressions, not the RTL file itself; the downlink benches compare the RTL with the model.
module sat_equivalence (input logic signed [45:0] x, input logic [5:0] s, output logic ok);
  function automatic logic signed [17:0] sat18(input logic signed [45:0] value);
    if (value > 46'sd131071)       return 18'sd131071;
    else if (value < -46'sd131072) return -18'sd131072;
    else                           return 18'(value);
  endfunction

  logic signed [17:0] sat_old, sat_new, low;
  logic               over, under;

  always_comb begin
    sat_old = sat18(x >>> s);
    low    = 18'(x >>> s);
`ifdef BAD_BOUND
    over   = s < 6'd29 && 48'(x) > (48'sd131072 <<< s);
`else
    over   = s < 6'd29 && 48'(x) >= (48'sd131072 <<< s);
`endif
    under  = s < 6'd29 && 48'(x) < (-48'sd131072 <<< s);
    sat_new  = over ? 18'sd131071 : under ? -18'sd131072 : low;
    ok     = sat_old == sat_new;
  end
endmodule
