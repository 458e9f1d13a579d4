// Registered copies of one reset, each clearing its own output register.
module copy_pair (
    input  logic       clk,
    input  logic       rst,
    input  logic [3:0] d,
    output logic [3:0] q
);

  logic       left_rst_copy, right_rst_copy;
  logic [1:0] pair_rst_copy;

  always_ff @(posedge clk) begin
    left_rst_copy  <= rst;
    right_rst_copy <= rst;
    pair_rst_copy  <= {2{rst}};
  end

  always_ff @(posedge clk) begin
    q[0] <= left_rst_copy ? 1'b0 : d[0];
    q[1] <= right_rst_copy ? 1'b0 : d[1];
    q[2] <= pair_rst_copy[0] ? 1'b0 : d[2];
    q[3] <= pair_rst_copy[1] ? 1'b0 : d[3];
  end

endmodule
