// One LVDS transmit lane: 4:1 gearbox.
module lvds_tx_lane (
    output logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       gear_rst,
    input  logic [3:0] d            // d[3] leaves first
);

  ODDRX2F u_gearbox (
      .D0  (d[3]),
      .D1  (d[2]),
      .D2  (d[1]),
      .D3  (d[0]),
      .ECLK(eclk),
      .SCLK(sclk),
      .RST (gear_rst),
      .Q   (pad)
  );

endmodule
