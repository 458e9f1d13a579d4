// Reset synchronizer: asserts at once, releases on the clock. With COPIES above one the
// last stage is built that many times, so that the reset reaches distant registers from
// flip-flops of its own; every copy asserts and releases in the same cycle as rst[0].
module reset_sync #(
    parameter int STAGES = 3,
    parameter int COPIES = 1,
    parameter bit CARRY  = 1'b0    // one more stage in each copy, for copies far apart
) (
    input  logic              clk,
    input  logic              arst,   // active high, any clock
    output logic [COPIES-1:0] rst,
    output logic              ahead   // the chain's end, released one edge before rst, two with CARRY
);

  // The chain powers up asserted, so a domain whose clock is not running yet
  // still starts in reset.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-2:0] chain = '1;
  // Some domains take their reset both as an asynchronous clear and into synchronous
  // copies (see the top level), so the last stage is flopped both ways.
  /* verilator lint_off SYNCASYNCNET */
  (* keep *) logic [COPIES-1:0] last_copy = '1;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  logic [COPIES-1:0] copy_source;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      chain     <= '1;
      last_copy <= '1;
    end else begin
      chain     <= chain << 1;
      last_copy <= copy_source;
    end
  end

  // The carry stage gives each copy a flip-flop between the chain and its own last stage,
  // so the placer can spread a copy's way across the die over two cycles.
  if (CARRY) begin : g_carry
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [COPIES-1:0] carry_copy = '1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge arst) begin
      if (arst) carry_copy <= '1;
      else carry_copy <= {COPIES{chain[STAGES-2]}};
    end

    assign copy_source = carry_copy;
  end else begin : g_direct
    assign copy_source = {COPIES{chain[STAGES-2]}};
  end

  assign rst   = last_copy;
  assign ahead = chain[STAGES-2];

endmodule
