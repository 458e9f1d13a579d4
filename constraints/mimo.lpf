# REFERENCE AND PLL CLOCKS
FREQUENCY PORT "ref_clk_in" 30.72 MHZ;
FREQUENCY NET "tx_eclk" 245.76 MHZ;
FREQUENCY NET "tx_eclk90" 245.76 MHZ;
FREQUENCY NET "lane_clk" 122.88 MHZ;
FREQUENCY NET "core_clk" 92.16 MHZ;
FREQUENCY NET "qr_clk" 76.8 MHZ;

# FORWARDED CLOCKS
FREQUENCY PORT "radio_rx_clk" 245.76 MHZ;
FREQUENCY NET "rx_eclk" 245.76 MHZ;
FREQUENCY NET "rx_sclk" 122.88 MHZ;
FREQUENCY PORT "user_dn_clk" 245.76 MHZ;
FREQUENCY NET "dn_eclk" 245.76 MHZ;
FREQUENCY NET "dn_sclk" 122.88 MHZ;

# ETHERNET AND BOARD CLOCKS
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY PORT "osc_clk" 125 MHZ;

# REFERENCE AND TRIGGER
LOCATE COMP "ref_clk_in" SITE "W25";
IOBUF PORT "ref_clk_in" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_trig" SITE "U26";
IOBUF PORT "frame_trig" IO_TYPE=LVDS DIFFRESISTOR=100;

# RADIO RX
LOCATE COMP "radio_rx_clk" SITE "H2";
IOBUF PORT "radio_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[0]" SITE "L2";
IOBUF PORT "radio_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[1]" SITE "K1";
IOBUF PORT "radio_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[2]" SITE "N3";
IOBUF PORT "radio_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[3]" SITE "P4";
IOBUF PORT "radio_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[4]" SITE "P6";
IOBUF PORT "radio_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[5]" SITE "R4";
IOBUF PORT "radio_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[6]" SITE "R6";
IOBUF PORT "radio_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[7]" SITE "V4";
IOBUF PORT "radio_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[8]" SITE "U6";
IOBUF PORT "radio_rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[9]" SITE "W4";
IOBUF PORT "radio_rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[10]" SITE "W5";
IOBUF PORT "radio_rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[11]" SITE "T3";
IOBUF PORT "radio_rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[12]" SITE "R3";
IOBUF PORT "radio_rx_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "radio_rx_data[13]" SITE "P2";
IOBUF PORT "radio_rx_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;

# USER DOWN
LOCATE COMP "user_dn_clk" SITE "H3";
IOBUF PORT "user_dn_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "user_dn_data[0]" SITE "K2";
IOBUF PORT "user_dn_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "user_dn_data[1]" SITE "K3";
IOBUF PORT "user_dn_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# RADIO TX
LOCATE COMP "radio_tx_data[0]" SITE "H24";
IOBUF PORT "radio_tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[1]" SITE "K25";
IOBUF PORT "radio_tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[2]" SITE "L25";
IOBUF PORT "radio_tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[3]" SITE "N26";
IOBUF PORT "radio_tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[4]" SITE "P23";
IOBUF PORT "radio_tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[5]" SITE "R23";
IOBUF PORT "radio_tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[6]" SITE "V23";
IOBUF PORT "radio_tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[7]" SITE "W23";
IOBUF PORT "radio_tx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[8]" SITE "T24";
IOBUF PORT "radio_tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[9]" SITE "P25";
IOBUF PORT "radio_tx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[10]" SITE "V26";
IOBUF PORT "radio_tx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[11]" SITE "V24";
IOBUF PORT "radio_tx_data[11]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[12]" SITE "K23";
IOBUF PORT "radio_tx_data[12]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_data[13]" SITE "K22";
IOBUF PORT "radio_tx_data[13]" IO_TYPE=LVDS;
LOCATE COMP "radio_tx_clk" SITE "J21";
IOBUF PORT "radio_tx_clk" IO_TYPE=LVDS;

# USER UP
LOCATE COMP "user_up_clk" SITE "F22";
IOBUF PORT "user_up_clk" IO_TYPE=LVDS;
LOCATE COMP "user_up_data[0]" SITE "F25";
IOBUF PORT "user_up_data[0]" IO_TYPE=LVDS;
LOCATE COMP "user_up_data[1]" SITE "D25";
IOBUF PORT "user_up_data[1]" IO_TYPE=LVDS;
LOCATE COMP "user_up_data[2]" SITE "D23";
IOBUF PORT "user_up_data[2]" IO_TYPE=LVDS;
LOCATE COMP "user_up_data[3]" SITE "C25";
IOBUF PORT "user_up_data[3]" IO_TYPE=LVDS;

# RGMII RECEIVE
LOCATE COMP "rgmii_rxc" SITE "D13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "D14";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "E13";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "E14";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "C13";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "C14";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;

# RGMII TRANSMIT
LOCATE COMP "rgmii_txc" SITE "B13";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B14";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "A14";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "A15";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D16";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E16";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# MANAGEMENT
LOCATE COMP "mdc" SITE "B16";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "C16";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rst_n" SITE "A16";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25;

# BOARD
LOCATE COMP "osc_clk" SITE "A12";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "board_rst_n" SITE "E10";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "A10";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "A11";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "C10";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "B10";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
