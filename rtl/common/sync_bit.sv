// Two-flop synchronizer for levels that change one bit at a time.
module sync_bit #(
    parameter int   WIDTH       = 1,
    parameter logic RESET_VALUE = 1'b0,
    parameter bit   CLEAR       = 1'b1    // 0: no reset on the two flops, rst unused
) (
    input  logic             clk,
    input  logic             rst,    // asynchronous assert
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        meta <= {WIDTH{RESET_VALUE}};
        q    <= {WIDTH{RESET_VALUE}};
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else begin : g_free
    // The user masks q until two clk edges after its own reset, so the flops can sit
    // beside a distant source without a reset net reaching them.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_rst;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_rst = rst;

    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
