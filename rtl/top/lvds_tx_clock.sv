// Forwarded LVDS clock from a 4:1 gearbox on the shifted edge clock.
module lvds_tx_clock (
    output logic pad,
    input  logic eclk,      // tx_eclk90
    input  logic sclk,      // lane_clk
    input  logic gear_rst
);

  // The pattern is constant, so the lane_clk to tx_eclk90 transfer inside
  // the gearbox carries no data and has no timing to meet.
  ODDRX2F u_gearbox (
      .D0  (1'b1),
      .D1  (1'b0),
      .D2  (1'b1),
      .D3  (1'b0),
      .ECLK(eclk),
      .SCLK(sclk),
      .RST (gear_rst),
      .Q   (pad)
  );

endmodule
