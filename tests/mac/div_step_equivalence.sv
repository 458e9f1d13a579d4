// One step of the calibration's non-restoring divider against the restoring step, written for this project.
// The restoring division keeps the window R of its remainder and subtracts the divisor d
// when R >= d. The non-restoring divider of mac_calibration keeps r = R, or R - 2 d after
// a quotient bit of zero, and adds or subtracts d by the sign of r with the carry in below
// bit 0, copied from the RTL. make mac-div-proof proves with Yosys's SAT solver that for
// every 34-bit d, every window and every shifted-in bit the two steps give the same
// quotient bit and that the next r keeps the same relation to the next window. The first
// step may start from any 35-bit window, a later one from R < 2 d, which every step
// leaves behind except a first one with a quotient of 4096 or more. By induction the
// twelve quotient bits of the two divisions agree. It proves the copied expressions, not
// the RTL file itself, whose simulation check compares every step with a 47-bit division.
module div_step_equivalence (
  input  logic [33:0] d,
  input  logic [34:0] window,
  input  logic        first,
  input  logic        zero_before,            // the last quotient bit was zero
  input  logic        shift_in,
  output logic        ok
);
  logic [36:0] twice;
  logic        allowed;

  // restoring step
  logic [36:0] trial, kept, window_next;
  logic        bit_restoring;

  // non-restoring step
  logic [35:0] rem, addend, partial, rem_next, expected;
  logic [36:0] step;
  logic        subtract, bit_nonrestoring;

  always_comb begin
    twice   = 37'(d) << 1;
    allowed = first || 37'(window) < twice;

    trial         = 37'(window) - 37'(d);
    bit_restoring = !trial[36];
    kept          = bit_restoring ? trial : 37'(window);
    window_next   = (kept << 1) | 37'(shift_in);

    rem      = (first || !zero_before) ? 36'(window) : 36'(window) - 36'(twice);
    subtract = !rem[35];
`ifdef BAD_CARRY
    addend   = 36'(d) ^ {36{subtract}};
    step     = {rem, 1'b1} + {addend, 1'b0};
`else
    addend   = 36'(d) ^ {36{subtract}};
    step     = {rem, 1'b1} + {addend, subtract};
`endif
    partial          = step[36:1];
    bit_nonrestoring = !partial[35];
    rem_next         = {partial[34:0], shift_in};

    expected = bit_restoring ? 36'(window_next) : 36'(window_next) - 36'(twice);

    ok = !allowed
      || (bit_nonrestoring == bit_restoring
          && (first || window_next < twice)
          && (window_next >= twice || rem_next == expected));
  end
endmodule
