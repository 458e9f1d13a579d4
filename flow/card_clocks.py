# The card's fabric clocks and their required frequencies in MHz, as the constraint file
# sets them (doc/clocks.rst). Shared by the routing step's clock script and the clock check.
# The edge clocks (tx_eclk, rx_eclk, dn_eclk and the forwarded 245.76 MHz clocks) drive
# I/O cells only, so nextpnr reports no fabric Fmax for them.
REQUIRED = {
    "ref_clk_in": 30.72,
    "osc_clk": 125.0,
    "rgmii_rxc": 125.0,
    "lane_clk": 122.88,
    "rx_sclk": 122.88,
    "dn_sclk": 122.88,
    "core_clk": 92.16,
    "qr_clk": 76.8,
}


def base_name(net):
    """The constraint-file name of a clock net: nextpnr prefixes a promoted clock with
    $glbnet$ and the I/O buffer adds a $TRELLIS_IO_IN suffix."""
    return net.replace("$glbnet$", "").split("$")[0]
