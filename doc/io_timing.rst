I/O timing budgets
==================

Every fast interface of the card is source-synchronous. The four LVDS links forward a 245.76 MHz clock with their lanes and train the sampling point of each lane, so their budget is the width of the eye that the training must find, not a fixed setup and hold window. RGMII forwards a 125 MHz clock with a delay on one side of the link, and its budget is a setup and hold window at the pins. The reference, the frame trigger, the oscillator and the board signals are slow or static.

The budgets are at the pins of the device. A figure marked (a) is assumed, that is, not taken from a run or a measurement. Card figures marked (a) come from the Lattice ECP5 family data sheet for speed grade 7 or from the speed-grade 7 file of the Trellis timing database that nextpnr uses, as the source column says. Far-end and board figures marked (a) stand in until the radio, the L2, the PHY and the board give their own. nextpnr 0.11 does not analyse pad-to-register paths or clock insertion delays, so no margin below has been confirmed by a run.

LVDS links
----------

The card receives radio RX (14 lanes) and user down (2 lanes), and sends radio TX (14 lanes) and user up (4 lanes), each with its forwarded clock, at 491.52 Mb/s on a 245.76 MHz edge clock. A receiving lane passes a DELAYF and an IDDRX2F, and a sending lane an ODDRX2F. The forwarded clocks of the card come from ODDRX2F cells on ``tx_eclk90``, a quarter of the edge clock period (1.017 ns, half a bit) after the data.

Static offsets between a lane and its clock do not enter the eye budget. Each lane's DELAYF searches its own eye over more than one bit, and bit slip and word delay take up to two bit periods of lane skew (specification, Receive links, Eye centring and Skew budget). This covers board skew, the 90 degree clock of the far end and the different paths of clock and data inside the receiver. For the card's outputs the far end is assumed to train its lanes in the same way (a), so the bank 2 and bank 3 edge clock bridge skew of radio TX lanes 0 to 11 and the phase error of the 90 degree clock are static offsets too.

Eye of one lane after training, in ns:

=========================================  ==========  ==========  ==============================================
Item                                       Receives    Sends       Source
=========================================  ==========  ==========  ==============================================
bit period                                 2.035       2.035       491.52 Mb/s
transmitter data jitter, both edges        0.32        0.32        GDDRX2 aligned output, 0.16 before and after
                                                                   the clock, data sheet (a); the radio and L2
                                                                   assumed equal (a)
clock jitter not common to the data        0.05        0.05        PLL A and edge clock tree (a)
board eye closure (ISI, crosstalk)         0.15        0.15        (a)
receiver aperture                          0.42        0.42        IDDRX2F setup 0.365 and hold 0.055 to ECLK,
                                                                   Trellis database (a); far end assumed equal (a)
centring step, half a tap each side        0.025       0.025       25 ps a tap (a)
drift after lock, not followed             0.30        0.30        temperature and supply (a)
margin                                     0.77        0.77        derived
=========================================  ==========  ==========  ==============================================

The eye that the training sees is the bit period less the transmitter, clock and board rows, 1.52 ns, or 1.10 ns (44 taps) once the aperture is taken off. That is well above the 16 taps below which ``lane_train`` restarts. The drift row is the least certain, because the tap is not tracked after lock. The rate is below the GDDRX2 limit of the data sheet for the slowest speed grade, 624 Mb/s (a).

RGMII
-----

RGMII runs at 125 MHz with data on both edges, 4 ns a half period. The PHY is assumed to run with its receive delay on and its transmit delay off (a), set by its straps or by the controller through the MDIO registers.

Receive. RXC arrives at the pins about 2 ns after the data changes (RGMII-ID timing). The data enter IDDRX1F cells through DELAYG cells of ``RX_DELAY_TAPS`` taps (0), and RXC reaches the cells through PCLKT1_0 and the primary clock network.

===========================================  =====  =====  ===========================================
Item (ns)                                    Setup  Hold   Source
===========================================  =====  =====  ===========================================
data valid around RXC at the PHY pins        1.20   1.20   RGMII v2.0, internal delay (a)
board skew between RXC and data              0.10   0.10   (a)
input buffers, RXC against data              0.08   0.08   LVCMOS25 PAD to PADDI spread, Trellis
                                                           database (a)
IDDRX1F setup and hold                       0.353  0.215  Trellis database (a)
margin, clock and data delays equal          0.67   0.81   derived
===========================================  =====  =====  ===========================================

Inside the card RXC is later than the data by its insertion delay less the DELAYG delay. That difference moves margin from hold to setup, and the budget holds while it lies between -0.67 ns and +0.81 ns. Neither delay is reported by nextpnr or has been measured, so this is the open item of the interface, and ``RX_DELAY_TAPS`` is the adjustment.

Transmit. TXC comes from an ODDRX1F like the data and then passes a DELAYG of 80 taps (``TXC_DELAY_TAPS``), so it reaches the PHY 2.0 ns after the data change at the assumed 25 ps a tap. The ODDRX1F and pad delays of clock and data are equal and cancel.

===========================================  =====  =====  ===========================================
Item (ns)                                    Setup  Hold   Source
===========================================  =====  =====  ===========================================
data valid around TXC at the card pins       1.80   1.40   80 taps of 25 ps +-10 % (a), shortest half
                                                           period 3.6 ns at 45 to 55 % duty (a)
output skew between TXC and data, bank 1     0.10   0.10   (a)
board skew between TXC and data              0.10   0.10   (a)
PHY setup and hold                           1.00   1.00   RGMII v2.0, transmit delay off (a)
margin                                       0.60   0.20   derived
===========================================  =====  =====  ===========================================

Hold is the tight side. It closes at a tap of 30 ps, or at a shorter half period of ``sys_clk``.

``phy_rst_n`` follows ``sys_rst``. It is low while ``board_rst_n`` is low and for three ``sys_clk`` cycles after, so the PHY sees the board reset's own width, which must reach the PHY's minimum (10 ms assumed (a)).

MDIO
----

MDC and MDIO run from ``sys_clk`` flip-flops at 2.40 MHz, so the budget is in tens of nanoseconds and the card's own delays are loose bounds. MDC is 52 ``sys_clk`` cycles (416 ns), high and low for 26 cycles each, and the card changes MDIO in the cycle in which MDC falls. The PHY figures are those of IEEE 802.3 clause 22 and are assumed (a) until the board's PHY gives its own. The first row of each table below is what the MDIO testbench (``make host-mdio-tb``) checks at the pins of its PHY model, where no pin or board delay is modelled.

MDC at the PHY pins:

===========================================  ======  ========  ===========================================
Item (ns)                                    Period  High/low  Source
===========================================  ======  ========  ===========================================
card, at its flip-flop                       416     208       52 and 26 ``sys_clk`` cycles
oscillator at +50 ppm                        0.02    0.01      (a)
duty distortion of pad and board             0       2.0       (a)
PHY minimum                                  400     160       clause 22 (a)
margin                                       16.0    46.0      derived
===========================================  ======  ========  ===========================================

Write data and the card's part of every frame, MDIO against MDC rising at the PHY pins:

===========================================  =====  =====  ===========================================
Item (ns)                                    Setup  Hold   Source
===========================================  =====  =====  ===========================================
MDIO change to MDC rising and back, card     208    208    26 ``sys_clk`` cycles each side
output skew between ``mdc`` and ``mdio``     2.0    2.0    fabric routing to two pads of bank 1 (a)
board skew                                   0.5    0.5    (a)
PHY setup and hold                           10     10     clause 22 (a)
margin                                       195.5  195.5  derived
===========================================  =====  =====  ===========================================

Read data. The PHY drives MDIO 0 to 300 ns after MDC rises at its pin. The card takes the pin into a flip-flop on every ``sys_clk`` edge and uses the value taken one cycle before the edge that raises MDC for the next bit, so the sampling edge comes 408 ns after the MDC edge that launched the data and 8 ns before the MDC edge that may change it. Both flip-flops are on the global ``sys_clk`` network, and its skew is taken as zero.

===========================================  =====  =====  ===========================================
Item (ns)                                    Setup  Hold   Source
===========================================  =====  =====  ===========================================
MDC edge to the sampling edge                408    8      51 cycles after the launch, one cycle before
                                                           the next edge
MDC flip-flop to the pin                     6.0    2.0    clock to output, routing and LVCMOS25 output (a)
board, to the PHY and back                   2.0    1.0    (a)
PHY, MDC rising to MDIO                      300    0      clause 22 (a)
pin to the input flip-flop                   4.0    1.0    LVCMOS25 input and routing (a)
flip-flop setup and hold                     0.00   0.27   Trellis database (a)
margin                                       96.0   11.7   derived
===========================================  =====  =====  ===========================================

The testbench's PHY model answers 0 ns and 312 ns after MDC rises, the earliest and the latest arrival of this table with the card's delays moved into the PHY, and every read of its 32 registers is checked at both. nextpnr does not analyse these pad paths, and no figure of the card side has been taken from a run.

Reference and frame trigger
---------------------------

The reference enters PLL A on its dedicated input and the global network for PLL B and the frame counter.

==========================  ==================  ==================  ======================================
Item                        Card                Limit               Source
==========================  ==================  ==================  ======================================
input frequency             30.72 MHz           8 to 400 MHz        data sheet (a)
phase detector, PLL A / B   30.72 / 15.36 MHz   3.125 to 400 MHz    data sheet (a)
VCO, PLL A / B              737.28 / 768 MHz    400 to 800 MHz      data sheet (a), 62.72 and 32 MHz below
                                                                    the top
lock time                                       15 ms               data sheet (a)
==========================  ==================  ==================  ======================================

The reference's jitter against the PLL input tolerance is not budgeted.

The trigger is an LVDS input sampled by a fabric flip-flop on ``ref_clk`` and then by a second one, and its first high sample defines the frame (T). The synchronizer keeps the logic safe in any case, and only the exactness of T is at stake. The radio is assumed to change the trigger 2 to 8 ns after a reference rising edge at its pins (a).

===========================================  =====  =====  ===========================================
Item (ns)                                    Setup  Hold   Source
===========================================  =====  =====  ===========================================
trigger change against the reference edge    24.55  2.00   32.55 ns period less 8 ns, and 2 ns (a)
board skew between the two pairs             0.50   0.50   (a)
flip-flop setup and hold                     0.00   0.27   Trellis database (a)
margin, equal insertion delays               24.05  1.23   derived
===========================================  =====  =====  ===========================================

In the card the reference reaches the flip-flop through the global network and the trigger through fabric routing. If the reference arrives more than 1.23 ns later, T can come one ``ref_clk`` cycle (32.55 ns) early. nextpnr does not report the difference.

Board signals
-------------

``osc_clk`` is assumed to be 125 MHz within 50 ppm and 45 to 55 % duty (a), and the PHY's RXC within 100 ppm (a). The 16-entry receive FIFO then gains less than one byte over a 1,522-byte frame. The duty cycle enters the RGMII transmit budget above.

``board_rst_n`` is asynchronous. It asserts every domain reset and both PLL resets at once, and each domain releases on the third edge of its own clock, so it has no setup or hold. A glitch on it resets the card, so the board must drive it clean, and its width must meet the PHY reset minimum above.

The LEDs are outputs of a synchronizer on ``sys_clk`` and change at most once a cycle. They have no timing.
