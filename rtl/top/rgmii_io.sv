// RGMII pins through the single-rate DDR cells.
module rgmii_io #(
    parameter int TXC_DELAY_TAPS = 80,   // 2.0 ns at an assumed 25 ps a tap
    parameter int RX_DELAY_TAPS  = 0
) (
    // RECEIVE
    input  logic       eth_rx_clk,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,
    output logic [3:0] rx_nibble_rise,
    output logic [3:0] rx_nibble_fall,
    output logic       rx_ctl_rise,
    output logic       rx_ctl_fall,

    // TRANSMIT
    input  logic       sys_clk,
    input  logic       tx_rst,
    input  logic [3:0] tx_nibble_rise,
    input  logic [3:0] tx_nibble_fall,
    input  logic       tx_ctl_rise,
    input  logic       tx_ctl_fall,
    output logic       rgmii_txc,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd
);

  // RECEIVE CELLS
  logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYG #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(RX_DELAY_TAPS)
    ) u_delay (
        .A(rx_pins[i]),
        .Z(rx_delayed[i])
    );

    IDDRX1F u_ddr (
        .D   (rx_delayed[i]),
        .SCLK(eth_rx_clk),
        .RST (1'b0),
        .Q0  (rx_rise[i]),
        .Q1  (rx_fall[i])
    );
  end

  assign rx_nibble_rise = rx_rise[3:0];
  assign rx_nibble_fall = rx_fall[3:0];
  assign rx_ctl_rise    = rx_rise[4];
  assign rx_ctl_fall    = rx_fall[4];

  // TRANSMIT CELLS
  logic [4:0] tx_rise, tx_fall, tx_pins;

  assign tx_rise = {tx_ctl_rise, tx_nibble_rise};
  assign tx_fall = {tx_ctl_fall, tx_nibble_fall};

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F u_ddr (
        .D0  (tx_rise[i]),
        .D1  (tx_fall[i]),
        .SCLK(sys_clk),
        .RST (tx_rst),
        .Q   (tx_pins[i])
    );
  end

  assign rgmii_tx_ctl = tx_pins[4];
  assign rgmii_txd    = tx_pins[3:0];

  // TRANSMIT CLOCK
  logic txc_early;

  ODDRX1F u_txc (
      .D0  (1'b1),
      .D1  (1'b0),
      .SCLK(sys_clk),
      .RST (tx_rst),
      .Q   (txc_early)
  );

  // The delay line shifts TXC into the middle of the data eye, so the PHY
  // needs no transmit delay of its own.
  DELAYG #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(TXC_DELAY_TAPS)
  ) u_txc_delay (
      .A(txc_early),
      .Z(rgmii_txc)
  );

endmodule
