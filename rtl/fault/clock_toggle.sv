// Divide-by-16 toggle of a monitored clock for the edge counters on sys_clk.
module clock_toggle (
    input  logic clk,
    output logic toggle
);

  // No reset, so the toggle runs whenever the clock does, even in a domain reset.
  // The initial value is the flop's power-up state.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) count <= count + 4'd1;

  assign toggle = count[3];

endmodule
