// Registered copies of one reset, each clearing its own output register. The last pair
// comes from a submodule that drives them out as one vector with an asynchronous set,
// which synthesis splits only when every bit is mapped on its own.
module copy_source (
    input  logic       clk,
    input  logic       arst,
    input  logic       d,
    output logic [1:0] q
);

  (* keep *) logic [1:0] port_rst_copy;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) port_rst_copy <= '1;
    else port_rst_copy <= {2{d}};
  end

  assign q = port_rst_copy;

endmodule

module copy_pair (
    input  logic       clk,
    input  logic       rst,
    input  logic       arst,
    input  logic [5:0] d,
    output logic [5:0] q
);

  logic       left_rst_copy, right_rst_copy;
  logic [1:0] pair_rst_copy;
  logic [1:0] port_rst;

  always_ff @(posedge clk) begin
    left_rst_copy  <= rst;
    right_rst_copy <= rst;
    pair_rst_copy  <= {2{rst}};
  end

  copy_source u_source (.clk, .arst, .d(rst), .q(port_rst));

  always_ff @(posedge clk) begin
    q[0] <= left_rst_copy ? 1'b0 : d[0];
    q[1] <= right_rst_copy ? 1'b0 : d[1];
    q[2] <= pair_rst_copy[0] ? 1'b0 : d[2];
    q[3] <= pair_rst_copy[1] ? 1'b0 : d[3];
    q[4] <= port_rst[0] ? 1'b0 : d[4];
    q[5] <= port_rst[1] ? 1'b0 : d[5];
  end

endmodule
