// 256-QAM index to odd I and Q levels, Gray-decoded per axis.
module qam_map #(
    parameter int USERS = 6
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 in_valid,
    input  logic [8*USERS-1:0]   index,     // user u in bits 8u+7:8u
    output logic                 out_valid,
    output logic [5*USERS-1:0]   level_i,   // signed, -15 to 15
    output logic [5*USERS-1:0]   level_q
);

  function automatic logic [3:0] gray2bin(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // level = 2 b - 15, where b is the decoded axis value
  function automatic logic [4:0] level(input logic [3:0] gray);
    return {gray2bin(gray), 1'b1} - 5'd16;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      level_i[5*u +: 5] <= level(index[8*u+4 +: 4]);
      level_q[5*u +: 5] <= level(index[8*u +: 4]);
    end
  end

endmodule
