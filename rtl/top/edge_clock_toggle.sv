// Toggle at the rate of an edge clock, made from its divided fabric clock.
module edge_clock_toggle (
    input  logic clk,
    output logic toggle
);

  // An edge clock reaches only the I/O logic, so its activity is watched on the
  // divided clock. Toggling every 4 cycles of clk gives the edge count of a
  // clock_toggle on the edge clock itself.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) count <= count + 3'd1;

  assign toggle = count[2];

endmodule
