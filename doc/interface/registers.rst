Registers
---------

Addresses are word addresses. Access is RW (read and write), RO (read only, writes ignored), W1C (write 1 to clear) or WO (write only, reads 0). A reset of a domain by the board reset or its ``DOMAIN_RESET`` bit returns its own registers to the values below and touches no other domain's registers. A loss of PLL lock resets ``lane_clk``, ``core_clk`` and ``qr_clk`` as well, but their RW registers keep their values through it. Counters have no clear. Some hold at their largest value, as given with each block below, and the others wrap. Bits not listed read 0.

sys_clk
~~~~~~~

==========  ==================  ======  ======  ============  ==========================================
Address     Name                Bits    Access  Reset         Meaning
==========  ==================  ======  ======  ============  ==========================================
0x0000      ``ID``              31:0    RO      0x4D494D4F    card identity ("MIMO")
0x0001      ``VERSION``         31:0    RO      0x00010000    register map version 1.0
0x0002      ``SCRATCH``         31:0    RW      0             no function
0x0004      ``FAULT_LIVE``      13:0    RO      0x1FFF        hard-mute sources now active, see below
\           \                   14      RO      1             ``HARD_MUTE``, the fault monitor's output
\           \                   15      RO      0             ``SYS_CLK_LOST``, the TX link's sys_clk
                                                              watchdog reports a stop, see below
\           \                   16      RO      0             ``SOFT_MUTE`` from core_clk
\           \                   19:17   RO      0             soft-mute sources: 17 coefficients
                                                              invalid, 18 no weight set, 19 host mute
0x0005      ``FAULT_STICKY``    13:0    W1C     0             sources seen active since the last clear
\           \                   15      W1C     0             ``SYS_CLK_LOST`` seen
\           \                   19:17   W1C     0             soft-mute sources seen active
0x0006      ``MUTE_CTRL``       0       RW      0             ``FORCE_HARD``, a hard-mute source
\           \                   1       RW      0             ``HOST_MUTE``, a soft-mute source
0x0007      ``DOMAIN_RESET``    5:0     RW      0             hold a domain in reset: 0 ref_clk,
                                                              1 lane_clk, 2 core_clk, 3 qr_clk,
                                                              4 rx_sclk, 5 dn_sclk
\           \                   6       RW      0             ``ETH_RX_RESET``: a 1 resets eth_rx_clk
                                                              for 64 sys_clk cycles (512 ns), then
                                                              the bit clears itself
0x0008      ``MAC_HI``          15:0    RW      0x024D        MAC address bits 47:32
0x0009      ``MAC_LO``          31:0    RW      0x49520001    MAC address bits 31:0
0x000A      ``IP_ADDR``         31:0    RW      0xC0A80A02    IPv4 address, 192.168.10.2
0x000B      ``UDP_PORT``        15:0    RO      50000         register port
0x000C      ``MDIO_CTRL``       4:0     RW      0             ``PHY_ADDR``, PHY address of the
                                                              next command
0x000D      ``MDIO_CMD``        15:0    WO      0             ``DATA`` to write to the PHY register
\           \                   20:16   WO      0             ``REG_ADDR``, PHY register
\           \                   29:28   WO      0             ``OP``: 1 write, 2 read, 0 and 3 start
                                                              nothing
0x000E      ``MDIO_STATUS``     0       RO      0             ``BUSY``, a frame is on the wire
\           \                   1       RO      0             ``DONE``, the last frame has ended
\           \                   2       RO      0             ``NO_PHY``, nothing drove the second
                                                              turnaround bit of the last read
\           \                   3       W1C     0             ``IGNORED``, a command arrived while
                                                              ``BUSY`` was set
0x000F      ``MDIO_DATA``       15:0    RO      0             data of the last read
0x0010      ``RX_FRAMES``       31:0    RO      0             frames that passed the receive checks
0x0011      ``RX_FCS_ERRORS``   31:0    RO      0             frames that failed them
0x0012      ``REQUESTS``        31:0    RO      0             requests executed, counted when a
                                                              request starts to execute
0x0013      ``REQ_DROPPED``     31:0    RO      0             requests dropped because one was waiting
0x0014      ``TIMEOUTS``        31:0    RO      0             replies with status ``TIMEOUT``
0x0015      ``ABORTS``          31:0    RO      0             replies with status ``ABORTED``
0x0016      ``ARP_REPLIES``     31:0    RO      0             ARP replies sent
0x0020+i    ``CLK_COUNT``\ i    9:0     RO      0             toggles of clock i in the last window
0x0028      ``CLK_WINDOW``      31:0    RO      2048          window length in sys_clk cycles
==========  ==================  ======  ======  ============  ==========================================

``FAULT_LIVE`` bits 13:0:

======  ================================================  ===========  ============
Bit     Source                                            Nominal      Limit
======  ================================================  ===========  ============
0       ``ref_clk`` toggles below the limit               62.9         47
1       ``rx_sclk`` toggles below the limit               251.7        188
2       ``dn_sclk`` toggles below the limit               251.7        188
3       ``lane_clk`` toggles below the limit              251.7        188
4       ``core_clk`` toggles below the limit              188.7        141
5       ``qr_clk`` toggles below the limit                157.3        117
6       ``tx_eclk`` toggles below the limit, seen on      503.3        377
        ``lane_clk``
7       copy of bit 6 (``tx_eclk90``)                     503.3        377
8       PLL A not locked
9       PLL B not locked
10      frame trigger missing
11      radio RX link not locked
12      far end (radio receiver) not locked
13      ``FORCE_HARD`` set
======  ================================================  ===========  ============

Every source reads active out of reset until its synchronizer has filled and the first window has ended, about 16.4 us. The sticky flags therefore need one clear after start-up.

``FAULT_LIVE`` bit i and ``CLK_COUNT``\ i (i = 0 to 7) both come from input i of ``clock_toggle`` at the host port. The nominal count is the number of toggles in one 2,048-cycle window. An edge clock cannot clock fabric, so bit 6 counts ``lane_clk`` through a toggle at the rate of ``tx_eclk``. ``lane_clk`` is divided from ``tx_eclk`` and stops with it. ``tx_eclk90`` has no fabric copy, and bit 7 repeats bit 6 to keep the register layout. A failure of PLL A, which makes both edge clocks, shows in bit 8. ``eth_rx_clk`` is not watched.

A loss of PLL lock sets bits 8 and 9 asynchronously, so a loss that comes and goes while ``sys_clk`` is stopped still reads active for two ``sys_clk`` cycles after it runs again and sets its sticky flag. ``sys_clk`` is watched from the TX link on ``lane_clk``. ``SYS_CLK_LOST`` reads 1 from three ``sys_clk`` cycles after ``sys_clk`` returns from a stop that the TX link saw, until 32 heartbeat edges (2 us) later, and it is a hard-mute source for that time. A stop that the TX link did not see, because PLL A had lost lock and ``lane_clk`` was stopped within 0.5 us of it, does not set it.

``ETH_RX_RESET`` clears itself because the host's own requests arrive on eth_rx_clk, so a reset held by the register could never be released by a later request. The domain leaves reset on the third eth_rx_clk edge after the pulse, which is before the last byte of the reply to the write has been sent, and a request sent after that reply is received normally. A frame being received during the pulse is lost without a count, like any frame cut by an eth_rx_clk reset, and that includes a request sent at the 12-byte gap behind the write. A write with bit 6 set restarts the pulse, and a write with bit 6 clear leaves a running pulse alone. The bit reads 1 while the pulse lasts. The length is our choice (parameter ``ETH_RESET`` of ``regs_sys``), kept short so that the reset is over before the reply to the write.

PHY management
^^^^^^^^^^^^^^

A write of ``MDIO_CMD`` with ``OP`` 1 or 2, while ``BUSY`` is clear, sends one management frame of IEEE 802.3 clause 22 (22.2.4.5) to the PHY at ``PHY_ADDR``. ``OP`` uses the frame's own codes. The frame is 32 ones of preamble, ST, OP, PHYAD, REGAD, the turnaround and 16 data bits, MSB first. In a read the card releases MDIO for both turnaround bits and the data, and the PHY drives the second turnaround bit low and then the data. In a write the card drives the turnaround as 1 then 0.

MDC runs only during a frame and is low between frames. Its period is 52 ``sys_clk`` cycles (416 ns, 2.40 MHz), high and low for 26 cycles each. The card changes MDIO in the cycle in which MDC falls and takes read data from the pin one cycle before MDC rises. After the last data bit MDIO stays released for one more bit time with MDC low, so that a PHY still driving the last read bit lets go before the next frame. ``BUSY`` is set from the cycle after the write for 65 bit times (3,380 cycles, 27.04 us). ``DONE`` then rises in the cycle in which ``BUSY`` falls, and a read also loads ``MDIO_DATA`` and ``NO_PHY`` in that cycle.

With no PHY at ``PHY_ADDR`` nothing drives MDIO, so the board pull-up makes a read return 0xFFFF with ``NO_PHY`` set. A write to an absent PHY looks like any other write. ``PHY_ADDR`` resets to 0, and the controller must write the board's PHY address before the first command.

Requests that meet:

- A command that arrives while ``BUSY`` is set is dropped whole and sets ``IGNORED``. The running frame goes on unchanged. This includes the last cycle of a frame, so a host that has read ``BUSY`` as 0 can always start the next command.
- A write of ``MDIO_CMD`` with ``OP`` 0 or 3 does nothing and sets no flag.
- A command takes ``PHY_ADDR`` when it starts, so a write of ``MDIO_CTRL`` during a frame applies from the next command.
- A command that starts clears ``DONE`` and ``NO_PHY``. ``MDIO_DATA`` keeps the previous read's data until ``DONE`` rises, so a read of ``MDIO_DATA`` after ``DONE`` has been seen returns the data of that frame. A write frame leaves ``MDIO_DATA`` alone and ends with ``NO_PHY`` clear.
- ``IGNORED`` set and cleared in the same cycle stays set.
- A sys_clk reset ends a frame at once, with MDC low and MDIO released. It can cut one MDC high time short. ``phy_rst_n`` resets the PHY in the same cycles, so the cut frame reaches no PHY register.

core_clk
~~~~~~~~

==========  ==================  ======  ======  ============  =========================================
Address     Name                Bits    Access  Reset         Meaning
==========  ==================  ======  ======  ============  =========================================
0x1000      ``SCHED0``          31:0    RW      0x801AA801    slot types of slots 0 to 15, slot s in
                                                              bits 2s+1:2s; staged until ``SCHED1``;
                                                              a read returns the word in force, not
                                                              a staged one
0x1001      ``SCHED1``          7:0     RW      0xAA          slot types of slots 16 to 19; a write
                                                              applies both words
0x1004      ``CAP_CTRL``        0       RW      0             ``SOURCE``: 0 sample stream ``smp``,
                                                              1 TX stream ``tx``
\           \                   8:4     RW      0             ``SLOT`` to capture
\           \                   14:12   RW      0             ``SYMBOL`` to capture
\           \                   23:16   RW      0             ``SKIP``: occurrences of the slot and
                                                              symbol to pass before capturing
0x1005      ``CAP_CMD``         0       WO      0             ``ARM``: latch ``CAP_CTRL`` and wait
\           \                   1       WO      0             ``CANCEL``: stop and go idle
0x1006      ``CAP_STATUS``      0       RO      0             ``ARMED``
\           \                   1       RO      0             ``WRITING``
\           \                   2       RO      0             ``DONE``
\           \                   28:16   RO      0             ``WORDS``: stream words stored (6,400
                                                              for a whole symbol)
0x1008      ``CAL_CMD``         0       WO      0             request a calibration slot
0x1009      ``CAL_STATUS``      0       RO      0             coefficients valid
\           \                   1       RO      0             calibration pending
\           \                   2       RO      0             detector weight set valid
\           \                   3       RO      0             precoder weight set valid
\           \                   4       RO      1             soft mute
0x1010      ``SMP_WORDS``       31:0    RO      0             ``smp`` words
0x1011      ``TX_WORDS``        31:0    RO      0             ``tx`` words
0x1012      ``SOFT_VECTORS``    31:0    RO      0             ``soft`` vectors
0x1013      ``QAM_VECTORS``     31:0    RO      0             ``qam`` vectors
0x1014      ``READER_ERRORS``   31:0    RO      0             weight-reader requests refused
0x1018      ``EST_PILOTS``      15:0    RO      0             pilots estimated
0x1019      ``EST_DROPS``       15:0    RO      0             pilots dropped without a channel set
0x101A      ``SETS_PUBLISHED``  15:0    RO      0             weight sets published
0x101B      ``SETS_DISCARDED``  15:0    RO      0             weight sets discarded (stale or cut
                                                              short by a qr_clk reset)
0x1020      ``DET_OVERRUNS``    31:0    RO      0             groups dropped by the detector because
                                                              its queue was full
0x1021      ``PRE_DROPPED``     31:0    RO      0             ``qam`` vectors dropped by the precoder
                                                              outside the active slot
0x1022      ``PRE_OVERFLOWS``   31:0    RO      0             ``qam`` vectors that met a full precoder
                                                              input FIFO
0x1023      ``TX_CLIPPED``      31:0    RO      0             ``tx`` words with a clamped component
0x1024      ``CAL_FAILURES``    31:0    RO      0             calibration captures that ended without
                                                              a table
0x1028      ``TX_FIFO_DROPS``   15:0    RO      0             ``tx`` words refused by the TX link FIFO
0x1029      ``UP_FIFO_DROPS``   15:0    RO      0             ``soft`` vectors refused by the user up
                                                              link FIFO
0x102A      ``QAM_MISSING``     15:0    RO      0             ``qam`` vectors released as zero because
                                                              they had not arrived
0x102B      ``QAM_LATE``        15:0    RO      0             down-link vectors dropped because they
                                                              arrived after their release
0x102C      ``QAM_UNMATCHED``   15:0    RO      0             downlink slots without a window,
                                                              released as zero
0x10000+n   ``CAPTURE``\ n      23:0    RO      none          sample n of the captured symbol,
                                                              n = 16 x subcarrier + antenna
==========  ==================  ======  ======  ============  =========================================

The reset schedule is ``sched_type[39:0] = 0xAA_801A_A801``: slots 0 and 10 are pilot slots (type 1), slots 1 to 4 and 11 to 14 uplink (type 0), and slots 5 to 9 and 15 to 19 downlink (type 2). The capture memory holds 19,200 samples at 0x10000 to 0x14AFF. Its contents are not cleared by reset, and a write to it ends ``BAD_ADDR``.

A 1 written to ``CAL_CMD`` makes the next downlink slot a calibration slot even while the coefficients are valid. The request waits while a calibration is outstanding, a scheduled calibration slot frozen before it takes it, and two requests before that slot give one calibration. The rule is given under Validity and swaps in the Reciprocity calibration section of the specification.

The 32-bit counters count pulses of the units in the register block. The 16-bit counters from 0x1018 are kept by the units themselves and only read here. ``QAM_MISSING``, ``QAM_LATE`` and ``QAM_UNMATCHED`` hold at 0xFFFF, and every other counter of the block wraps. Every counter of the block returns to 0 with a core_clk reset, also with the one that a loss of PLL lock causes.

A vector that the down-link release sends as zero counts once in ``QAM_MISSING``. If it arrives later, it counts in ``QAM_LATE`` as well, up to the start of the next slot's release, also after the release has sent its last vector. ``EST_PILOTS`` steps when a pilot's estimate is complete, and ``SETS_PUBLISHED`` only when the weight set made from it is published.

qr_clk
~~~~~~

==========  ================  ======  ======  ============  ==========================================
Address     Name              Bits    Access  Reset         Meaning
==========  ================  ======  ======  ============  ==========================================
0x2000      ``QR_MODE``       1:0     RW      0             0 MMSE, 1 ZF, 2 conjugate
0x2001      ``SIGMA2``        17:0    RW      295           regularizer sigma_e^2 (30 dB at the
                                                            nominal receive gain)
0x2002      ``GAIN``          17:0    RW      75527         weight gain
0x2004      ``SET_COUNT``     31:0    RO      0             weight sets completed
0x2005      ``SET_CYCLES``    31:0    RO      0             qr_clk cycles of the last set, from the
                                                            cycle of start to that of done, both
                                                            included (11,036 for a full set)
0x2006      ``QR_STATUS``     0       RO      0             set in progress
==========  ================  ======  ======  ============  ==========================================

The formats of ``SIGMA2`` and ``GAIN`` and the derivation of their reset values are in the QR engine's section of the specification.

lane_clk
~~~~~~~~

==========  ==================  ======  ======  ==========  ==========================================
Address     Name                Bits    Access  Reset       Meaning
==========  ==================  ======  ======  ==========  ==========================================
0x3000      ``L_TX``            15:0    RW      9830        TX link lead in lane_clk cycles (80 us)
0x3004      ``TRIG_STATUS``     0       RO      unit        frame counter synced to the trigger
\           \                   1       RO      unit        trigger missing seen
\           \                   2       RO      unit        frame timing valid
\           \                   3       RO      unit        slot event overrun (sticky in the unit)
0x3005      ``TRIG_COUNTS``     31:0    RO      unit        {tx_jumps, realigns, trig_misses,
                                                            trig_resyncs}, 8 bits each
0x3008      ``TX_STATUS``       0       RO      unit        TX link training
\           \                   1       RO      unit        TX payload muted
0x3009      ``TX_LATE``         15:0    RO      unit        late words dropped
0x300A      ``TX_MISSING``      15:0    RO      unit        words sent as zero
0x300B      ``TX_STRAY``        15:0    RO      unit        words that fit no position
0x3010      ``UP_STATUS``       0       RO      unit        user up link training
\           \                   1       RO      unit        window open
\           \                   12:8    RO      unit        slot of the open window
0x3011      ``UP_WINDOWS``      15:0    RO      unit        windows sent
0x3012      ``UP_LATE``         15:0    RO      unit        soft-symbol vectors too late
0x3013      ``UP_MISSING``      15:0    RO      unit        soft-symbol vectors sent as zero
==========  ==================  ======  ======  ==========  ==========================================

The status bits and counters of the lane_clk, rx_sclk and dn_sclk blocks are the owning units' outputs, read without a register of their own, so their reset values (marked unit) are given with the units. ``RX_RELOCKS`` is counted in the rx_sclk block itself and wraps like the lane_clk counters. The other rx_sclk and dn_sclk counters hold at 0xFFFF.

rx_sclk
~~~~~~~

==========  ==================  ======  ======  ==========  ==========================================
Address     Name                Bits    Access  Reset       Meaning
==========  ==================  ======  ======  ==========  ==========================================
0x4000      ``RX_STATUS``       0       RO      unit        ``LOCK``, our receiver locked
\           \                   1       RO      unit        far end reports ``LOCK``
\           \                   2       RO      unit        far-end ``LOCK`` in 64 headers in a row
\           \                   3       RO      unit        far end sends ``TRAIN``
\           \                   4       RO      unit        far end sends ``MUTE``
\           \                   9:8     RO      unit        ``EPOCH`` from the radio
\           \                   15:12   RO      unit        training state
0x4001      ``RX_POSITION``     11:0    RO      unit        block index of the last header
\           \                   20:16   RO      unit        slot index of the last header
0x4002      ``RX_CRC_ERRORS``   15:0    RO      unit        headers with a CRC error
0x4003      ``RX_LOCK_LOSSES``  15:0    RO      unit        losses of lock
0x4004      ``RX_FIFO_DROPS``   15:0    RO      unit        words refused by the core FIFO
0x4005      ``RX_RELOCKS``      15:0    RO      0           ``EPOCH`` changes, counting the first
                                                            header after a reset of rx_sclk
0x4010+l    ``RX_LANE``\ l      6:0     RO      0           DELAYF tap of lane l (0 to 13)
\           \                   9:8     RO      unit        bit slip
\           \                   13:12   RO      unit        word delay
\           \                   16      RO      unit        tap search reached the end
==========  ==================  ======  ======  ==========  ==========================================

dn_sclk
~~~~~~~

==========  ==================  ======  ======  ==========  ==========================================
Address     Name                Bits    Access  Reset       Meaning
==========  ==================  ======  ======  ==========  ==========================================
0x5000      ``DN_STATUS``       0       RO      unit        our user-down receiver locked
\           \                   1       RO      unit        L2 reports ``LOCK``
\           \                   2       RO      unit        L2 ``LOCK`` in 64 headers in a row
\           \                   3       RO      unit        L2 sends training
\           \                   4       RO      unit        window open
\           \                   8:5     RO      unit        training state
0x5001      ``DN_MISSING``      15:0    RO      unit        blocks of indices lost and sent as zero
0x5002      ``DN_PARITY``       15:0    RO      unit        blocks with a parity error
0x5003      ``DN_WINDOWS``      15:0    RO      unit        windows received
0x5004      ``DN_WINDOWS_CUT``  15:0    RO      unit        windows cut short
0x5005      ``DN_LOCK_LOSSES``  15:0    RO      unit        losses of lock
0x5006      ``DN_FIFO_DROPS``   15:0    RO      unit        words refused by the core FIFO
0x5010+l    ``DN_LANE``\ l      16:0    RO      0           as ``RX_LANE``, lanes 0 and 1
==========  ==================  ======  ======  ==========  ==========================================
