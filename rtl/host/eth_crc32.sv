// One byte step of the Ethernet CRC-32, least significant bit first.
module eth_crc32 (
    input  logic [31:0] crc_in,
    input  logic [7:0]  data,
    output logic [31:0] crc_out
);

  always_comb begin
    crc_out = crc_in ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      crc_out = {1'b0, crc_out[31:1]} ^ (crc_out[0] ? 32'hEDB8_8320 : 32'd0);
    end
  end

endmodule
