// Reset synchronizer: asserts at once, releases on the clock.
module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic arst,   // active high, any clock
    output logic rst
);

  // The chain powers up asserted, so a domain whose clock is not running yet
  // still starts in reset.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
