// Header CRC-4, x^4 + x + 1, initial value 0, most significant bit first.
module tx_crc4 #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] data,
    output logic [3:0]       crc
);

  function automatic logic [3:0] crc4(input logic [WIDTH-1:0] bits);
    logic [3:0] state;
    logic       feedback;
    state = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = state[3] ^ bits[i];
      state    = {state[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return state;
  endfunction

  assign crc = crc4(data);

endmodule
