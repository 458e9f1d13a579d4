// One LVDS receive lane: input delay and 1:4 gearbox.
module lvds_rx_lane #(
    parameter int DELAY_VALUE = 0
) (
    input  logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       gear_rst,
    input  logic       alignwd,
    input  logic       delay_loadn,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic       delay_cflag,
    output logic [3:0] q              // q[3] arrived first
);

  logic delayed;

  DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(DELAY_VALUE)
  ) u_delay (
      .A        (pad),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move),
      .DIRECTION(delay_direction),
      .Z        (delayed),
      .CFLAG    (delay_cflag)
  );

  // Q0 of the gearbox is the oldest bit, so the nibble is reversed here
  // to give the link a most-significant-first word.
  IDDRX2F u_gearbox (
      .D      (delayed),
      .ECLK   (eclk),
      .SCLK   (sclk),
      .RST    (gear_rst),
      .ALIGNWD(alignwd),
      .Q0     (q[3]),
      .Q1     (q[2]),
      .Q2     (q[1]),
      .Q3     (q[0])
  );

endmodule
