Pin and bank plan
=================

The card uses one LFE5U-85F in the CABGA554 package. Samples enter on the left side and leave on the right, because only the left and right banks (2, 3, 6 and 7) have LVDS receivers with the x2 gearboxes, and only their A/B pairs have true LVDS drivers. The top banks carry the Ethernet PHY and the board signals.

Status: frozen. The plan placed and routed with its clock tree in the I/O ring run runs/io-ring-1, and no pin may move after this point. ``tools/pincheck.py`` compares ``constraints/mimo.lpf`` with the table below and with the device database on every CI run.

Plan
----

- Radio TX and user up use all 20 A/B pairs of the right side. The Trellis database for this package has 8 of them in bank 2 (rows 11 to 44) and 12 in bank 3 (rows 47 to 92). Bank 3 takes radio TX lanes 0 to 11. Bank 2 takes radio TX lanes 12 and 13, both forwarded clocks and the four user up lanes.
- Both forwarded clocks sit in bank 2, so the 90 degree edge clock ``tx_eclk90`` is needed in bank 2 only (bank 2 ECLK1). ``tx_eclk`` reaches both banks through the right ECLKBRIDGECS (bank 2 and bank 3 ECLK0), and the right CLKDIV0 divides it into ``lane_clk``.
- The reference enters on LRC_GPLL0T_IN (W25 with W24), the dedicated input of the LRC PLL, which is PLL A. The URC PLL input (C25 with C26) is one of the 20 output pairs and carries user up lane 3. The frame trigger uses the C/D pair next to the reference.
- Radio RX and user down share bank 6. The radio's forwarded clock is on PCLKT6_0 (H2) and the L2 forwarded clock on PCLKT6_1 (H3), so each drives a bank 6 edge clock through its own ECLKSYNCB. The edge clock promotion put ``dn_eclk`` on bank 6 ECLK0 and ``rx_eclk`` on ECLK1, which feed the left CLKDIV0 and CLKDIV1.
- Bank 7 has no signal. We first placed user down there, but nextpnr puts the first edge clock of every bank on ECLK0, and the left CLKDIV0 is reached only from the ECLK0 lines of banks 6 and 7, so the radio RX and user down dividers collided (runs/io-ring-1, attempt 1).
- The RGMII receive clock is on PCLKT1_0 (D13) and the oscillator on PCLKT0_0 (A12). Both drive the primary clock network without fabric routing.
- Every LVDS input has the on-die 100 ohm differential termination (``DIFFRESISTOR=100``), which needs VCCIO 2.5 V in its bank.
- A differential port is constrained by its true pin only, and its complement pin in the Pair column is reserved for it.

Pins
----

=================  ===  ====  =====  ===========  ========  =====  ===
Signal             Pin  Bank  PIO    Pair         Standard  VCCIO  Dir
=================  ===  ====  =====  ===========  ========  =====  ===
ref_clk_in         W25  3     PR92C  W24 (PR92D)  LVDS      2.5    in
frame_trig         U26  3     PR89C  T26 (PR89D)  LVDS      2.5    in
radio_rx_clk       H2   6     PL47C  H1 (PL47D)   LVDS      2.5    in
radio_rx_data[0]   L2   6     PL53A  M1 (PL53B)   LVDS      2.5    in
radio_rx_data[1]   K1   6     PL53C  L1 (PL53D)   LVDS      2.5    in
radio_rx_data[2]   N3   6     PL56C  M3 (PL56D)   LVDS      2.5    in
radio_rx_data[3]   P4   6     PL71A  P5 (PL71B)   LVDS      2.5    in
radio_rx_data[4]   P6   6     PL71C  N4 (PL71D)   LVDS      2.5    in
radio_rx_data[5]   R4   6     PL74A  T5 (PL74B)   LVDS      2.5    in
radio_rx_data[6]   R6   6     PL74C  T4 (PL74D)   LVDS      2.5    in
radio_rx_data[7]   V4   6     PL77A  U5 (PL77B)   LVDS      2.5    in
radio_rx_data[8]   U6   6     PL77C  U4 (PL77D)   LVDS      2.5    in
radio_rx_data[9]   W4   6     PL80A  V6 (PL80B)   LVDS      2.5    in
radio_rx_data[10]  W5   6     PL80C  W6 (PL80D)   LVDS      2.5    in
radio_rx_data[11]  T3   6     PL83A  U3 (PL83B)   LVDS      2.5    in
radio_rx_data[12]  R3   6     PL83C  P3 (PL83D)   LVDS      2.5    in
radio_rx_data[13]  P2   6     PL86A  P1 (PL86B)   LVDS      2.5    in
user_dn_clk        H3   6     PL47A  J3 (PL47B)   LVDS      2.5    in
user_dn_data[0]    K2   6     PL50A  J1 (PL50B)   LVDS      2.5    in
user_dn_data[1]    K3   6     PL50C  L3 (PL50D)   LVDS      2.5    in
radio_tx_clk       J21  2     PR38A  K21 (PR38B)  LVDS      2.5    out
radio_tx_data[0]   H24  3     PR47A  J24 (PR47B)  LVDS      2.5    out
radio_tx_data[1]   K25  3     PR50A  J26 (PR50B)  LVDS      2.5    out
radio_tx_data[2]   L25  3     PR53A  M26 (PR53B)  LVDS      2.5    out
radio_tx_data[3]   N26  3     PR56A  N25 (PR56B)  LVDS      2.5    out
radio_tx_data[4]   P23  3     PR71A  P22 (PR71B)  LVDS      2.5    out
radio_tx_data[5]   R23  3     PR74A  T22 (PR74B)  LVDS      2.5    out
radio_tx_data[6]   V23  3     PR77A  U22 (PR77B)  LVDS      2.5    out
radio_tx_data[7]   W23  3     PR80A  V21 (PR80B)  LVDS      2.5    out
radio_tx_data[8]   T24  3     PR83A  U24 (PR83B)  LVDS      2.5    out
radio_tx_data[9]   P25  3     PR86A  P26 (PR86B)  LVDS      2.5    out
radio_tx_data[10]  V26  3     PR89A  U25 (PR89B)  LVDS      2.5    out
radio_tx_data[11]  V24  3     PR92A  W26 (PR92B)  LVDS      2.5    out
radio_tx_data[12]  K23  2     PR44A  L23 (PR44B)  LVDS      2.5    out
radio_tx_data[13]  K22  2     PR41A  J23 (PR41B)  LVDS      2.5    out
user_up_clk        F22  2     PR35A  F23 (PR35B)  LVDS      2.5    out
user_up_data[0]    F25  2     PR20A  F26 (PR20B)  LVDS      2.5    out
user_up_data[1]    D25  2     PR17A  E26 (PR17B)  LVDS      2.5    out
user_up_data[2]    D23  2     PR14A  D24 (PR14B)  LVDS      2.5    out
user_up_data[3]    C25  2     PR11A  C26 (PR11B)  LVDS      2.5    out
rgmii_rxc          D13  1     PT71A  -            LVCMOS25  2.5    in
rgmii_rx_ctl       D14  1     PT71B  -            LVCMOS25  2.5    in
rgmii_rxd[0]       E13  1     PT69A  -            LVCMOS25  2.5    in
rgmii_rxd[1]       E14  1     PT69B  -            LVCMOS25  2.5    in
rgmii_rxd[2]       C13  1     PT74A  -            LVCMOS25  2.5    in
rgmii_rxd[3]       C14  1     PT74B  -            LVCMOS25  2.5    in
rgmii_txc          B13  1     PT76A  -            LVCMOS25  2.5    out
rgmii_tx_ctl       B14  1     PT76B  -            LVCMOS25  2.5    out
rgmii_txd[0]       A14  1     PT78A  -            LVCMOS25  2.5    out
rgmii_txd[1]       A15  1     PT78B  -            LVCMOS25  2.5    out
rgmii_txd[2]       D16  1     PT80A  -            LVCMOS25  2.5    out
rgmii_txd[3]       E16  1     PT80B  -            LVCMOS25  2.5    out
mdc                B16  1     PT83A  -            LVCMOS25  2.5    out
mdio               C16  1     PT83B  -            LVCMOS25  2.5    io
phy_rst_n          A16  1     PT85A  -            LVCMOS25  2.5    out
osc_clk            A12  0     PT65A  -            LVCMOS33  3.3    in
board_rst_n        E10  0     PT54A  -            LVCMOS33  3.3    in
led[0]             A10  0     PT58A  -            LVCMOS33  3.3    out
led[1]             A11  0     PT58B  -            LVCMOS33  3.3    out
led[2]             C10  0     PT56A  -            LVCMOS33  3.3    out
led[3]             B10  0     PT56B  -            LVCMOS33  3.3    out
=================  ===  ====  =====  ===========  ========  =====  ===

Banks
-----

=====  =====  ====================================================
Bank   VCCIO  Contents
=====  =====  ====================================================
0      3.3    oscillator, board reset, status LEDs
1      2.5    RGMII, MDC, MDIO, PHY reset
2      2.5    radio TX lanes 12 and 13, radio TX clock, user up
3      2.5    radio TX lanes 0 to 11, reference, frame trigger
4      -      no signal
6      2.5    radio RX, user down
7      -      no signal
8      -      configuration pins, not used by the design
=====  =====  ====================================================

A bank marked "-" has no signal of the design, and its VCCIO is the board's choice.

Rules
-----

``tools/pincheck.py`` fails on any of the following, reading the pin data from the Trellis database ``iodb.json`` of the LFE5U-85F:

- a port in the constraints that is missing from the table, or the reverse, or a different pin or I/O standard
- a pin that does not exist in CABGA554, or a bank, PIO name or complement pin that differs from the database
- two ports on one pin, or a port on the complement pin of a differential port
- an LVDS port outside banks 2, 3, 6 and 7, an LVDS port on a B or D pin, or an LVDS output on a C pin
- two VCCIO values in one bank, a VCCIO that does not match the standard, or an LVDS output or termination in a bank that is not at 2.5 V
- a clock with a ``FREQUENCY PORT`` constraint on a pin without a PCLK or PLL input function

The check does not cover board facts such as trace lengths, pair skew or the PHY's strapping, and it does not know which edge clock each pin reaches. The I/O ring run covers the edge clocks.
