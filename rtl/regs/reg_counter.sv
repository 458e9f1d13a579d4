// Free-running event counter for a status register.
module reg_counter #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             event_in,
    output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else if (event_in) count <= count + 1'b1;
  end

endmodule
