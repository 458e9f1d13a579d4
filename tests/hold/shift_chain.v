// A 256-stage shift register. Routed with its clock off the global network
// (--no-promote-globals), the clock skew between neighbouring stages exceeds the
// clock-to-output and routing delay, so nextpnr reports hold violations. On the global
// network it has none. Input of make hold-selftest, written for this project.
module shift_chain (input clk, input d, output q);
  (* keep *) reg [255:0] s;
  always @(posedge clk) s <= {s[254:0], d};
  assign q = s[255];
endmodule
