Top-level ports
---------------

The top level ``mimo_top`` has one port for each external signal. A differential input or output is a single port with I/O standard ``LVDS``. Its constraint names the true pin, and the complement pin follows from the pair. Pins, banks and VCCIO are given in the pin and bank plan.

========================  =====  ===  ========  =====================================================
Port                      Width  Dir  Standard  Meaning
========================  =====  ===  ========  =====================================================
``ref_clk_in``            1      in   LVDS      30.72 MHz reference from the radio, LRC PLL input
``frame_trig``            1      in   LVDS      frame trigger, sampled on ref_clk
``radio_rx_clk``          1      in   LVDS      radio's forwarded clock, 245.76 MHz, centred in the data eye
``radio_rx_data``         14     in   LVDS      radio RX lanes, 491.52 Mb/s each
``user_dn_clk``           1      in   LVDS      L2 forwarded clock, 245.76 MHz
``user_dn_data``          2      in   LVDS      user down lanes
``radio_tx_clk``          1      out  LVDS      forwarded clock to the radio, 245.76 MHz, 90 degrees after the data
``radio_tx_data``         14     out  LVDS      radio TX lanes
``user_up_clk``           1      out  LVDS      forwarded clock to the L2, as ``radio_tx_clk``
``user_up_data``          4      out  LVDS      user up lanes
``rgmii_rxc``             1      in   LVCMOS25  PHY receive clock, 125 MHz
``rgmii_rx_ctl``          1      in   LVCMOS25  RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
``rgmii_rxd``             4      in   LVCMOS25  receive nibbles
``rgmii_txc``             1      out  LVCMOS25  transmit clock, 125 MHz, delayed about 2 ns after the data
``rgmii_tx_ctl``          1      out  LVCMOS25  TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
``rgmii_txd``             4      out  LVCMOS25  transmit nibbles
``mdc``                   1      out  LVCMOS25  management clock
``mdio``                  1      io   LVCMOS25  management data
``phy_rst_n``             1      out  LVCMOS25  PHY reset, active low
``osc_clk``               1      in   LVCMOS33  local oscillator, 125 MHz
``board_rst_n``           1      in   LVCMOS33  board reset, active low, asynchronous
``led``                   4      out  LVCMOS33  status LEDs, active high
========================  =====  ===  ========  =====================================================

The LVDS inputs use the on-die 100 ohm differential termination.

Clocks and resets
-----------------

The clock module ``clocks`` makes every clock of the card and one reset for each clock domain. The clock and reset plan gives the sources, the crossings and what a reset of one domain does.

==================  ===  ===============================================================
Port                Dir  Meaning
==================  ===  ===============================================================
``ref_clk``         out  30.72 MHz reference after its input buffer
``tx_eclk``         out  245.76 MHz edge clock of the TX lanes (PLL A CLKOP, banks 2 and 3)
``tx_eclk90``       out  245.76 MHz edge clock of the forwarded TX clocks, 90 degrees after ``tx_eclk``
``lane_clk``        out  122.88 MHz, ``tx_eclk`` divided by 2
``core_clk``        out  92.16 MHz (PLL A CLKOS2)
``qr_clk``          out  76.8 MHz (PLL B)
``rx_eclk``         out  245.76 MHz edge clock of the radio RX lanes, from ``radio_rx_clk``
``rx_sclk``         out  122.88 MHz, ``rx_eclk`` divided by 2
``dn_eclk``         out  245.76 MHz edge clock of the user down lanes, from ``user_dn_clk``
``dn_sclk``         out  122.88 MHz, ``dn_eclk`` divided by 2
``eth_rx_clk``      out  125 MHz from ``rgmii_rxc``
``sys_clk``         out  125 MHz from ``osc_clk``
``pll_a_lock``      out  PLL A locked, asynchronous
``pll_b_lock``      out  PLL B locked, asynchronous
``*_rst``           out  one reset per domain (``ref_rst``, ``lane_rst``, ``core_rst``, ``qr_rst``,
                         ``rx_rst``, ``dn_rst``, ``eth_rx_rst``, ``sys_rst``), active high
``lane_rst_tx``     out  14 copies of ``lane_rst`` from flip-flops of their own, one a TX lane's
                         payload, asserted and released with it
``lane_rst_out``    out  14 more copies, one a TX lane's output register
``lane_rst_unit``   out  three more copies: the TX link's control, the user up link and the lane
                         registers
``rx_rst_front``    out  15 copies of ``rx_rst``: one a radio RX lane and one for its training
``dn_rst_front``    out  3 copies of ``dn_rst``: one a user down lane and one for its training
``core_rst_unit``   out  5 copies of ``core_rst``, asserted and released with it: detector,
                         precoder, calibration, global scale and correction
``*_config_rst``    out  reset of the host settings of ``lane_clk``, ``core_clk`` and ``qr_clk``
                         (``lane_config_rst``, ``core_config_rst``, ``qr_config_rst``), from the
                         board reset and the domain's ``DOMAIN_RESET`` bit only, active high
``tx_gear_rst``     out  reset of the TX gearboxes and the ``lane_clk`` divider
``rx_gear_rst``     out  reset of the radio RX gearboxes and the ``rx_sclk`` divider
``dn_gear_rst``     out  reset of the user down gearboxes and the ``dn_sclk`` divider
``domain_rst_req``  in   7 bits on ``sys_clk``, a set bit holds one domain in reset (bit 0
                         ref_clk, 1 lane_clk, 2 core_clk, 3 qr_clk, 4 rx_sclk, 5 dn_sclk,
                         6 eth_rx_clk, which ``regs_sys`` sets for 64 cycles only)
==================  ===  ===============================================================

Every ``*_rst`` is asserted asynchronously and released on the third rising edge of its own clock after its sources clear. It is asserted at power-up, also while its clock is not yet running. The ``*_gear_rst`` outputs come from a start-up sequence on ``sys_clk``, which stops the edge clock, releases the divider and the gearboxes together and then restarts the edge clock, so that every gearbox of an interface starts on the same edge clock cycle. They connect only to the ``gear_rst`` port of the lane wrappers. A unit that needs the reset of another domain, for example for one side of a FIFO, makes it with its own ``reset_sync``:

==============  =====  ===  =============================================================
Port            Width  Dir  Meaning
==============  =====  ===  =============================================================
``clk``         1      in   clock of the reset's destination
``arst``        1      in   asynchronous reset source, active high (the OR of the sources)
``rst``         var    out  reset on ``clk``, one bit a copy, asserted at once, released after
                            ``STAGES`` edges
``STAGES``      param       synchronizer length, default 3
``COPIES``      param       flip-flops of the last stage, each a copy of the reset, default 1
``CARRY``       param       1 puts a flip-flop of its own before each copy, which releases
                            one edge later, default 0
==============  =====  ===  =============================================================

Radio and user link lanes
-------------------------

Each lane of the radio and user links is one I/O wrapper. The wrappers place the gearbox in the pin's own I/O logic, so nothing else may sit between the port and the wrapper.

Receive lane ``lvds_rx_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is an LVDS input buffer, a DELAYF and an IDDRX2F. The radio RX lanes run on ``rx_eclk`` and ``rx_sclk``, the user down lanes on ``dn_eclk`` and ``dn_sclk``.

=====================  =====  ===  ==============================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==============================================================
``pad``                1      in   top-level LVDS port
``eclk``               1      in   edge clock of the link (``rx_eclk`` or ``dn_eclk``)
``sclk``               1      in   divided clock of the link (``rx_sclk`` or ``dn_sclk``)
``gear_rst``           1      in   gearbox reset (``rx_gear_rst`` or ``dn_gear_rst``)
``q``                  4      out  four bits a ``sclk`` cycle; ``q[3]`` is the earliest on the wire
``alignwd``            1      in   one-cycle pulse on ``sclk``, slips the word boundary by one bit
``delay_loadn``        1      in   low for one or more ``sclk`` cycles loads ``DELAY_VALUE``
``delay_move``         1      in   each rising edge moves the delay one tap
``delay_direction``    1      in   0 adds a tap, 1 removes a tap
``delay_cflag``        1      out  the delay is at its end (tap 127 moving up or tap 0 moving down)
``DELAY_VALUE``        param       delay after ``delay_loadn``, 0 to 127 taps, default 0
=====================  =====  ===  ==============================================================

Bit order. The link sends each lane word most significant bit first. Within one ``sclk`` cycle ``q[3]`` holds the bit that arrived first and ``q[0]`` the bit that arrived last, so a lane word is the concatenation of its 16 nibbles in order of arrival, first nibble in bits 63:60. The wrapper connects ``q[3]`` to the IDDRX2F output Q0, ``q[2]`` to Q1, ``q[1]`` to Q2 and ``q[0]`` to Q3.

Word alignment. After ``gear_rst`` the word boundary is arbitrary. Each ``alignwd`` pulse moves it one bit later in the stream, so the nibble that follows is made of the next four bits. The slip is modulo four, so four pulses restore the original boundary, and the link must take its lane latency from the sync bits and never from a count of slips. Pulses must be at least 8 ``sclk`` cycles apart, and ``q`` is not valid for the 4 cycles after a pulse.

The control inputs ``alignwd``, ``delay_loadn``, ``delay_move`` and ``delay_direction`` must come straight from flip-flops on ``sclk``. The path into the I/O logic at the pad is long, and a LUT in front of it failed timing in the I/O ring run (runs/io-ring-1).

Delay. The delay has 128 taps. The tap size is an assumed 25 ps (3.2 ns over the whole range), which is more than one 2.03 ns bit period and less than the two bit periods of allowed lane skew. ``delay_move`` and ``delay_direction`` are sampled on ``sclk``. A move needs ``delay_move`` high for one cycle and low for at least one cycle before the next move, and the data is not valid for 4 cycles after a move or a load.

Transmit lane ``lvds_tx_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is an ODDRX2F and an LVDS output buffer on an A/B pair of the right side.

=============  =====  ===  ==============================================================
Port           Width  Dir  Meaning
=============  =====  ===  ==============================================================
``pad``        1      out  top-level LVDS port
``eclk``       1      in   ``tx_eclk``
``sclk``       1      in   ``lane_clk``
``gear_rst``   1      in   ``tx_gear_rst``
``d``          4      in   four bits a ``lane_clk`` cycle; ``d[3]`` leaves first
=============  =====  ===  ==============================================================

The bit order matches the receive lane: ``d[3]`` drives ODDRX2F input D0 and is the first bit on the wire, and bits 63:60 of a lane word go out in the first cycle of the block. The output has a fixed latency from ``d`` to the pin, the same for every lane of both TX links.

Forwarded clock ``lvds_tx_clock``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``radio_tx_clk`` and ``user_up_clk`` come from an ODDRX2F with the constant pattern 1, 0, 1, 0 on D0 to D3, clocked by ``tx_eclk90`` and ``lane_clk``, with ``tx_gear_rst``. The result is a 245.76 MHz clock whose edges fall 1.02 ns (half a bit) after the data transitions, in the middle of the eye at the far end. Because the pattern is constant, the transfer from ``lane_clk`` into the 90 degree edge clock carries no data and needs no timing.

==============  =====  ===  ==============================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==============================================================
``pad``         1      out  top-level LVDS port
``eclk``        1      in   ``tx_eclk90``
``sclk``        1      in   ``lane_clk``
``gear_rst``    1      in   ``tx_gear_rst``
==============  =====  ===  ==============================================================

RGMII ``rgmii_io``
------------------

The RGMII pins pass through IDDRX1F and ODDRX1F cells on ``eth_rx_clk`` and ``sys_clk``. The host port sees single-rate nibble pairs and control bits. A byte goes out and comes in low nibble first, on the rising edge.

=====================  =====  ===  ===============================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ===============================================================
``rgmii_*``                   io   top-level RGMII ports, except ``rgmii_rxc``, which enters the
                                   clock module
``eth_rx_clk``         1      in   receive clock from the clock module
``rx_nibble_rise``     4      out  nibble of the rising edge
``rx_nibble_fall``     4      out  nibble of the falling edge that follows it, so
                                   ``{rx_nibble_fall, rx_nibble_rise}`` is one byte
``rx_ctl_rise``        1      out  RX_DV
``rx_ctl_fall``        1      out  RX_DV xor RX_ER
``sys_clk``            1      in   transmit clock
``tx_nibble_rise``     4      in   nibble for the rising edge (low nibble of the byte)
``tx_nibble_fall``     4      in   nibble for the falling edge
``tx_ctl_rise``        1      in   TX_EN
``tx_ctl_fall``        1      in   TX_EN xor TX_ER
``tx_rst``             1      in   ``sys_rst``
=====================  =====  ===  ===============================================================

The four outputs of a receive cycle change together on the rising edge of ``eth_rx_clk`` that follows the falling edge which completed them. Transmit inputs are sampled on a rising edge of ``sys_clk``, and the rising-edge nibble is on the pins for the high phase that follows, the falling-edge nibble for the low phase after it.

TXC is made by an ODDRX1F with the pattern 1, 0 on ``sys_clk`` and then a DELAYG of 80 taps, about 2.0 ns at the assumed 25 ps a tap, so the PHY sees TXC in the middle of the data eye without its own transmit delay. The PHY's receive delay must be enabled (RGMII-ID receive timing), so RXC arrives at the pin about 2 ns after the data changes. RXD and RX_CTL pass a DELAYG whose tap count is the parameter ``RX_DELAY_TAPS`` (0 by default), which trims the data against the insertion delay of the RXC clock tree. Both delays are assumed figures of the RGMII timing budget.

MDC, MDIO and the PHY reset are plain pins on ``sys_clk``. ``mdio`` is a tristate pin with a board pull-up, driven from ``mdio_out`` while ``mdio_oe`` is high and read on ``mdio_in``. Yosys makes a ``$_TBUF_`` of it and nextpnr packs that into a bidirectional ``TRELLIS_IO`` (a BB), with ``mdio_oe`` inverted into its T input by one LUT that nextpnr inserts. ``mdc``, ``mdio_out`` and ``mdio_oe`` come from flip-flops of the MDIO master in the host port, and ``mdio_in`` goes to one flip-flop there. MDC is low and MDIO released between frames. ``phy_rst_n`` follows ``sys_rst``.

Host port ``host_port``
-----------------------

The host port contains the receive MAC on ``eth_rx_clk`` and, on ``sys_clk``, the request parser and execution, the reply transmitter, the sys_clk registers, the fault monitor and the host ends of the five register handshakes. The datagrams are given in the host protocol below and the handshake sequence in the register transport of the host-port section of the specification.

=====================  ========  ===  ==========  =========================================================
Port                   Width     Dir  Clock       Meaning
=====================  ========  ===  ==========  =========================================================
``sys_clk``            1         in               125 MHz
``sys_rst``            1         in   sys_clk     reset of everything but the receive MAC
``eth_rx_clk``         1         in               receive clock
``eth_rx_rst``         1         in   eth_rx_clk  reset of the receive MAC and its FIFO
``rx_*``               4+4+1+1   in   eth_rx_clk  nibbles and control bits from ``rgmii_io``, same names
``tx_*``               4+4+1+1   out  sys_clk     nibbles and control bits to ``rgmii_io``, same names
``link_req``           5         out  sys_clk     request toggle
``link_we``            5         out  sys_clk     write
``link_addr``          5 x 17    out  sys_clk     word address, bits 16:0 of the request's ``ADDR``
``link_wdata``         5 x 32    out  sys_clk     write data
``link_hold``          5         out  sys_clk     resets the target end of the handshake
``link_ack``           5         in   domain d    acknowledge toggle
``link_ready``         5         in   domain d    target end ready
``link_status``        5 x 2     in   domain d    0 OK, 1 BAD_ADDR, 2 BUSY
``link_rdata``         5 x 32    in   domain d    read data
``clock_toggle``       8         in   none        activity of the watched clocks, see below
``pll_a_lock``         1         in   none        PLL A locked
``pll_b_lock``         1         in   none        PLL B locked
``trig_missing``       1         in   ref_clk     frame trigger missing, a level
``rx_lock``            1         in   rx_sclk     radio RX link locked, a level
``rx_far_lock``        1         in   rx_sclk     far end reports ``LOCK``, a level
``tx_watch_lost``      1         in   lane_clk    the TX link's ``sys_clk`` watchdog, a level, see ``SYS_CLK_LOST``
``soft_mute``          1         in   core_clk    soft mute of ``mute_soft``
``soft_sources``       3         in   core_clk    0 coefficients invalid, 1 no weight set, 2 host mute
``hard_mute``          1         out  sys_clk     hard mute, a flip-flop, set by ``sys_rst``
``hard_mute_lanes``    14        out  sys_clk     ``hard_mute`` two cycles later, one flip-flop a TX lane, set by ``sys_rst``
``host_mute``          1         out  sys_clk     ``HOST_MUTE`` of ``MUTE_CTRL``
``domain_rst_req``     7         out  sys_clk     ``DOMAIN_RESET`` bits 6:0, to the clock module
``mdc``                1         out  sys_clk     management clock, a flip-flop, low between frames
``mdio_out``           1         out  sys_clk     management data to the pin, a flip-flop
``mdio_oe``            1         out  sys_clk     drive enable of ``mdio``, a flip-flop, cleared by ``sys_rst``
``mdio_in``            1         in   none        ``mdio`` pin, sampled on every ``sys_clk`` edge
=====================  ========  ===  ==========  =========================================================

The fault and mute inputs pass two flip-flops on ``sys_clk``, which a loss of lock clears at once for the two lock inputs, and the handshake inputs are synchronized as the register transport gives. The parameters are ``UDP_PORT`` (50,000), ``TIMEOUT`` (4,096 sys_clk cycles), ``CLOCKS`` (8, the width of ``clock_toggle``) and ``PAIR_RESET`` (1). ``PAIR_RESET`` 0 gives the plain toggle handshake of the directed reset test and is never built into the card.

Handshake d uses bit d of the one-bit ports and bits w(d+1)-1:wd of a port of width w. ``link_hold``, ``link_req`` and the bundled fields go to the register block of the domain, and its answer comes back on the same index:

=====  ==========  ==============================  ===============
d      Domain      Addresses                       Register block
=====  ==========  ==============================  ===============
0      core_clk    0x1000-0x1FFF, 0x10000-0x1FFFF  ``regs_core``
1      qr_clk      0x2000-0x2FFF                   ``regs_qr``
2      lane_clk    0x3000-0x3FFF                   ``regs_lane``
3      rx_sclk     0x4000-0x4FFF                   ``regs_rx``
4      dn_sclk     0x5000-0x5FFF                   ``regs_dn``
=====  ==========  ==============================  ===============

``clock_toggle`` bit i feeds ``FAULT_LIVE`` bit i and ``CLK_COUNT``\ i. Each bit is the top bit of a counter that has no reset and runs whenever its clock does. ``clock_toggle`` changes every 8 cycles of its clock. ``edge_clock_toggle`` changes every 4 cycles of ``lane_clk``, which is the rate that a ``clock_toggle`` on ``tx_eclk`` would have:

=====  ==============  ===========================================================
Bit    Clock           Made by
=====  ==============  ===========================================================
0      ``ref_clk``     ``clock_toggle`` on ``ref_clk``
1      ``rx_sclk``     ``clock_toggle`` on ``rx_sclk``
2      ``dn_sclk``     ``clock_toggle`` on ``dn_sclk``
3      ``lane_clk``    ``clock_toggle`` on ``lane_clk``
4      ``core_clk``    ``clock_toggle`` on ``core_clk``
5      ``qr_clk``      ``clock_toggle`` on ``qr_clk``
6      ``tx_eclk``     ``edge_clock_toggle`` on ``lane_clk``
7      ``tx_eclk90``   copy of bit 6
=====  ==============  ===========================================================

Register bus
~~~~~~~~~~~~

The target end ``reg_link_target`` sits in each domain's register block and drives a register bus on that domain's clock. The block must answer every ``bus_req`` with exactly one ``bus_ack``, well inside the host's time-out of 4,096 sys_clk cycles.

===============  =====  ===  ==================================================================
Port             Width  Dir  Meaning
===============  =====  ===  ==================================================================
``bus_req``      1      out  one-cycle strobe, one per access
``bus_we``       1      out  write, constant for the whole access
``bus_addr``     17     out  word address, constant for the whole access
``bus_wdata``    32     out  write data, constant for the whole access
``bus_ack``      1      in   one-cycle strobe, one or more cycles after ``bus_req``
``bus_status``   2      in   0 OK, 1 BAD_ADDR, 2 BUSY, taken with ``bus_ack``
``bus_rdata``    32     in   read data, taken with ``bus_ack`` and ignored for a write
===============  =====  ===  ==================================================================

The link-side ports of ``reg_link_target`` are those of ``host_port`` for one index, with the directions reversed.
