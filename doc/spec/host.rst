Host port, registers, faults and capture
-----------------------------------------

The site controller talks to the card over Gigabit Ethernet. Frames arrive on ``eth_rx_clk`` from the PHY and are checked there, then cross to ``sys_clk``, where requests are parsed and executed and replies are built and sent. Every register lives in the clock domain of the unit it belongs to, and each access crosses into that domain through its own handshake. The fault monitor also runs on ``sys_clk`` and drives the hard mute, and an MDIO master on ``sys_clk`` gives the controller the PHY's management registers. The symbol capture runs on ``core_clk`` and is read by burst reads. The datagram format and the register tables are in the interface note.

Ethernet
~~~~~~~~

- ``eth_rx`` takes the ``IDDRX1F`` outputs of ``rgmii_io``. A byte is ``{rx_nibble_fall, rx_nibble_rise}``, RX_DV is ``rx_ctl_rise`` and RX_ER is ``rx_ctl_rise xor rx_ctl_fall``. After the preamble and SFD every byte goes through the CRC-32 and into a 16-entry ``async_fifo`` as ``{last, good, byte}``. The last byte of a frame carries the verdict: FCS residue 0xDEBB20E3, no RX_ER, at least 64 bytes and no byte refused by a full FIFO.
- ``host_parse`` reads one byte a cycle, so the FIFO only absorbs the frequency offset of the two 125 MHz clocks (200 ppm is 0.3 bytes in a 1,518-byte frame). It checks the headers on the fly and hands a request or an ARP request on at the frame's end, only if the verdict is good.
- ``host_exec`` runs one request and holds one more. Read data goes into a 256 x 32 reply buffer (one EBR), so the reply length is known before its first byte is sent.
- ``eth_tx`` sends the ARP reply or the UDP reply: seven preamble bytes, SFD, the frame padded to 60 bytes, the FCS and a 12-byte gap. Its nibbles go to the ``ODDRX1F`` cells, the low nibble on the rising edge. The IPv4 header checksum is summed and folded over eleven cycles before the preamble starts.

A burst read of 256 capture words takes about 8,000 ``sys_clk`` cycles in the host port testbench, including the request and the 1,078-byte reply, so a whole symbol of 75 bursts is read in about 4.8 ms (601,033 cycles measured).

Register transport
~~~~~~~~~~~~~~~~~~

An access to the sys_clk registers is a one-cycle bus access. An access to any other domain goes through ``reg_link_host`` on sys_clk and ``reg_link_target`` in the owning domain, which is built into that domain's register block. The pair uses a toggle handshake with bundled data, plus a ready level and a hold level for the shared reset:

==================  ======  =============  =====================================================
Signal              Width   Driven on      Meaning
==================  ======  =============  =====================================================
``link_req``        1       sys_clk        request toggle
``link_we``         1       sys_clk        write, constant while a toggle is in flight
``link_addr``       17      sys_clk        word address, constant while a toggle is in flight
``link_wdata``      32      sys_clk        write data, constant while a toggle is in flight
``link_hold``       1       sys_clk        resets the target end asynchronously
``link_ack``        1       far domain     acknowledge toggle, copy of the last request seen
``link_ready``      1       far domain     the target end is out of reset and has seen a hold
``link_status``     2       far domain     0 OK, 1 BAD_ADDR, 2 BUSY, constant after the toggle
``link_rdata``      32      far domain     read data, constant after the toggle
==================  ======  =============  =====================================================

The far end samples ``link_req`` through two flip-flops and then takes the bundled fields, which have been constant for at least one sys_clk cycle and two of its own clock edges. It answers on its register bus, stores the result and then toggles ``link_ack``. The host samples ``link_ack`` through three flip-flops and ``link_ready`` through two.

Both ends reset together. Every reset of either domain takes the pair through a hold:

- A reset of the far domain clears the target's state and its ``link_ready`` asynchronously. The host sees ``link_ready`` fall, ends a pending access with ``ABORTED``, clears its request toggle and drives ``link_hold`` for 16 cycles. The target leaves reset not ready and becomes ready only after it has seen that hold, so it never meets a request toggle that was raised before its reset.
- A reset of sys_clk sets ``link_hold`` asynchronously, which resets the target end even if its clock has stopped. The far domain's registers keep their values.
- An access that gets no acknowledge within 4,096 sys_clk cycles ends with ``TIMEOUT``, and the host then drives a hold. The hold clears the pending toggle at the target asynchronously, so a domain whose clock comes back later never executes the timed-out access.
- The host launches an access only while the link is up. An access that finds the far domain in reset waits for it and ends with ``TIMEOUT`` if it is still down after 4,096 cycles in all, with no effect.

The acknowledge has one synchronizer stage more than the ready level. A far-end reset clears both at once, so the host sees the ready level fall no later than the cleared toggle and never takes a cleared toggle for an acknowledge.

A plain toggle handshake, whose ends reset only with their own domains, repeats the last access after a reset of the far domain alone whenever the host has made an odd number of accesses since the pair was last reset together. The far end's copy returns to 0 while the host's toggle rests at 1, and the far end takes the difference for a new request. After an even number nothing happens, so a test with one count can pass by parity. The directed test ``tests/host/tb_link_reset.sv`` therefore runs every case at three and at four accesses, with the last access a write to the capture arm address, and also builds a plain toggle variant (``PAIR_RESET = 0``, used only there) to show that the cases fail without the shared reset:

=======================================================  ===================  =============
Case                                                     Shared reset         Plain toggle
=======================================================  ===================  =============
core_clk reset at idle, 3 accesses                       pass                 fails (repeat)
core_clk reset at idle, 4 accesses                       pass                 passes
core_clk reset before the far end sees the request       ``ABORTED``, pass    fails
core_clk reset after the far strobe, before the ack      ``ABORTED``, pass    fails
write in the first sys_clk cycle after core_clk reset    pass                 fails (3)
sys_clk reset at idle, read in its first cycle after     pass                 fails (3)
sys_clk reset in mid-access                              pass                 pass
core_clk stopped, access, clock back                     ``TIMEOUT``, pass    fails
core_clk held in reset longer than the timeout           ``TIMEOUT``, pass    fails
core_clk reset ending just before a hold ends, 12 tries  launch within 155    not run
                                                         cycles, pass
Totals (``make host-link-reset``)                        95 passed, 0 failed  65 passed, 17 failed
=======================================================  ===================  =============

The ready case fails when the host's wait between holds is made 136 cycles, one of the planted faults of ``make host-faults`` (83 passed, 12 failed).

Per-domain resets
~~~~~~~~~~~~~~~~~

=============  ==================================================================================
Reset alone    Effect on the host port, registers and capture
=============  ==================================================================================
sys_clk        The request in progress and the waiting one are lost without a reply. The FIFO
               from eth_rx_clk is emptied, every handshake is held, the sys registers return to
               their reset values (including the MAC and IP address) and the hard mute is set.
               A management frame on the wire stops with MDC low and MDIO released, and the
               PHY is reset with it through ``phy_rst_n``. The other domains' registers keep
               their values.
eth_rx_clk     The FIFO is emptied on both sides and the parser drops its partial frame. The MAC
               waits for the end of a frame that was already running, and a frame that starts
               in the first cycle after the reset is received. Requests already parsed are
               executed and answered.
core_clk       Core registers return to reset values, including the schedule. A pending core
               access ends ``ABORTED`` and the next one waits until the pair is up again. The
               capture stops and its control returns to idle, and the memory keeps its contents.
qr_clk         QR registers return to reset values. A pending access ends ``ABORTED``.
lane_clk       ``L_TX`` returns to 9,830. A pending access ends ``ABORTED``.
rx_sclk        A pending access ends ``ABORTED``. The RX link lock drops, which sets the hard
               mute through the monitor.
dn_sclk        A pending access ends ``ABORTED``.
ref_clk        No register lives here. The frame timing raises trigger missing or loses sync,
               as given in the timing section.
=============  ==================================================================================

The directed handshake test covers the core_clk and sys_clk rows, and the host port testbench covers eth_rx_clk (a reset 30 bytes into a request, the next request in the first cycle after it, and only that one answered). The other rows were not run.

A domain in reset accepts no access, because its target end is held not ready until the reset ends and a hold has been seen. The target end becomes ready on the third edge of its own clock after the first hold that it sees out of reset has ended. The host repeats the hold every 144 cycles (a 16-cycle hold and a 128-cycle wait) while the far end is not ready. A far end that leaves reset less than one period of its clock before a hold ends never samples that hold and waits for the next one. From the end of the reset the wait is then at most 144 sys_clk cycles, plus less than four periods of the far clock (the rest of the missed hold, the first edge after the next hold and the target's two synchronizer stages), plus at most four sys_clk cycles (the host's synchronizer, its link state and the launch). For qr_clk (76.8 MHz), the slowest far clock, that is below 154.5 cycles:

- The host launches an access to a domain within 155 sys_clk cycles of the end of the domain's reset.
- An access that starts earlier waits until then and completes. It ends ``TIMEOUT`` only if the domain is still in reset 4,096 cycles after the access started.

Faults and mute
~~~~~~~~~~~~~~~

Every monitored clock drives a free-running 4-bit counter (``clock_toggle``), whose top bit toggles every eight cycles. The fault monitor samples the eight toggles through two flip-flops and counts their changes over a window of 2,048 sys_clk cycles (16.384 us). A clock is short when its count in a window falls below three quarters of nominal. The counters are not reset with their domains, so a domain reset alone never looks like a stopped clock.

The hard mute is the OR of the clock shortfalls, PLL A and PLL B lock, trigger missing (a ``ref_clk`` level from the frame timing), RX link lock and far-end lock (``rx_sclk`` levels) and ``FORCE_HARD``, registered once on sys_clk. The level sources pass through two flip-flops and one more register beside the mute and beside the register block. ``hard_mute`` is set by the sys_clk reset.

- Path. ``hard_mute`` is a sys_clk flip-flop, copied into one more sys_clk flip-flop for each of the 14 TX lanes a cycle later. The TX link ORs each lane's copy with its own reset into the asynchronous reset of that lane's payload flip-flops, as its section specifies, so no lane_clk edge lies on the path, and the payload is zero within one sys_clk cycle and the routing delay even with lane_clk stopped.
- Bound for a stopped clock. The count of the window in which a clock stops may still pass, so the window after it is the first that fails. The mute is set at most two windows plus three cycles after the clock stops: 32.8 us. The fault testbench stopped each of the eight clocks at three phases of the window and measured at most 20.5 us.
- Bound for a level source. Four sys_clk cycles (32 ns) after the level changes. Trigger missing rises 2.1 us after the trigger's expected time, so the mute follows within 2.2 us. The testbench measured below 100 ns for a PLL unlock.
- Both bounds are inside one symbol (71.4 us).
- The fault testbench raises the TX link's watchdog level and requires the mute and ``SYS_CLK_LOST`` within 100 ns, then drops PLL A lock for 1 us while ``sys_clk`` is stopped and requires the mute within 100 ns of its return. Two planted faults of tests/host/faults.txt, the watchdog input tied low and the PLL A chain without its asynchronous clear, each failed two of these checks (92 passed, 2 failed, before the glitch case below was added).
- The monitor's level synchronizers, watchdog synchronizer and lock chains have no reset. The fault testbench resets the monitor with every source good and requires the levels and the watchdog low at the first ``sys_clk`` edge after the reset and the levels high at the second, as cleared synchronizers would read.
- The fault testbench also drops PLL B lock for 5 ns and requires ``hard_mute`` to read set for at least 35 cycles, the one of the source and the 34 of the hold. Without the hold it read 3 (``PLL B lock glitch of 5 ns: hard_mute held 3 sys_clk cycles, at least 35``). The planted fault of tests/host/faults.txt that sets the hold to 0 fails this one check (95 passed, 1 failed).
- Release. ``hard_mute`` falls 35 cycles after the last source reads clear, because it is held 34 cycles (two TX blocks) so that a fault shorter than a block still reaches the TX link's headers. A clock clears at the end of its first full window at or above the limit. The TX link lifts its payload mute at the next TX slot start after its synchronized copy falls, so the mute always lifts at a slot boundary. From the moment the last source clears, that takes at most 16.8 us plus one slot.

The soft mute (``mute_soft``, core_clk) is the OR of invalid reciprocity coefficients, no active precoder weight set and ``HOST_MUTE``, which is synchronized from sys_clk. It is set by the core_clk reset. The correction unit has its own inputs for coefficient validity and the weight set and takes ``host_mute_core``, the synchronized host source, for the third. The combined ``soft_mute`` and its three sources are reported in ``FAULT_LIVE`` and ``CAL_STATUS``.

A stopped ``sys_clk`` freezes the monitor with ``hard_mute`` at its last value. The TX link then mutes itself from its own watchdog on a ``sys_clk`` heartbeat and reports the stop through ``tx_watch_lost``, which the monitor synchronizes into ``SYS_CLK_LOST`` (``FAULT_LIVE`` bit 15) and adds to the hard mute. PLL A and PLL B lock pass through two flip-flops that the loss of lock clears asynchronously, so a loss that comes and goes while ``sys_clk`` is stopped still reads for two cycles when it runs again. The faults section gives the whole rule.

PHY management
~~~~~~~~~~~~~~

``mdio_master`` sends the clause 22 management frames of IEEE 802.3 (22.2.4.5) that the controller asks for through ``MDIO_CMD``. The register fields, the frame and what happens when commands meet are given in the interface note. It lets the controller read the PHY's link status and set its RGMII delays, which the RGMII timing budget assumes to be receive delay on and transmit delay off.

- A 6-bit phase counter runs from 0 to 51 while a frame is on the wire. Phase 0 drops MDC and puts the next bit on MDIO, and phase 26 raises MDC. A 7-bit counter numbers the bits, 0 to 63 for the frame and 64 for the released bit time that ends it.
- The frame is loaded into a 64-bit shift register when the command is taken, with ones in the read's turnaround and data bits, so one register feeds ``mdio_out`` for both operations. The drive enable is low from bit 46 of a read and in bit 64.
- ``mdio_in`` is taken into one flip-flop on every ``sys_clk`` edge. In the cycle that raises MDC, the value that flip-flop took one cycle earlier is shifted into the read register, and bit 47 (the second turnaround bit) is kept as ``NO_PHY``.
- ``mdc``, ``mdio_out`` and ``mdio_oe`` are flip-flops, so the pins never see a decode glitch.

We run MDC at 52 cycles rather than the 50 that give exactly 2.5 MHz, because 400 ns is the shortest period that clause 22 allows and the oscillator's tolerance would take 50 cycles below it. The read data come back from the PHY up to 300 ns after MDC rises, and the card takes them 408 ns after that edge, so no synchronizer is used on ``mdio_in``. Its flip-flop can only go metastable if the PHY breaks its own output timing. The budget is in the I/O timing note.

The commands go through the sys_clk register bus like every other sys_clk register, so ``BUSY`` is seen by the next read. The master has its own copy of ``sys_rst`` in the host port's reset copies. Synthesized alone with ``synth_ecp5``, ``mdio_master`` takes 108 LUT4, 10 CCU2C and 119 flip-flops. It was not placed out of context.

Symbol capture
~~~~~~~~~~~~~~

The capture stores one symbol of one stream, 19,200 samples of 24 bits, which is 460,800 bits, exactly the capacity of 25 EBRs of 18,432 bits. The streams deliver three samples (72 bits) a cycle, and an EBR takes at most 36 bits a cycle on its write port, so every word needs two EBRs at once. We split each stream word ``w`` (0 to 6,399) into a low half (bits 35:0) and a high half (bits 71:36) and place them in one 12,800 x 36 space:

- low half of word ``w`` at half-word ``w``, high half at ``w + 6,400``;
- half-word ``h`` lives in bank ``h div 512`` at address ``h mod 512``, with 25 banks of 512 x 36 in pseudo-dual-port mode.

6,400 is 12.5 banks, so the two halves of a word always fall in different banks, and bank 12 holds the last 256 low halves and the first 256 high halves. Only bank 12 needs a multiplexer on its ports. The word of a stream position is ``w = (index - 1200 x 16 x symbol) / 3``, computed exactly as a product with 0xAAB modulo 2^13, the inverse of 3. A read of sample ``n`` takes ``n mod 3`` from the base-4 digit sum of ``n``, then the word from the same product. The EBR output takes 5 ns after the clock, because the synthesis does not use the EBR's own output register, so each bank's output goes straight into a fabric register that has no other load and can sit beside its EBR. That register is cleared when the bank is not selected. A second register per bank carries the word towards the OR of the banks, and the low and high halves (ORs of 13 banks each) and the choice of the sample share the last stage. A read takes six core_clk cycles from ``rd_req`` to ``rd_ack``.

The second bank register came from the path estimates of runs/place-3, where the EBR output into its fabric register was the worst core_clk path of AE seeds 5, 2 and 9 (15.13 ns on seed 9, 10.08 ns of it route). Endpoints over the 10.85 ns period on these reads (runs/paths-1) numbered 11, 9, 2 and 153 on AE seeds 5, 7, 2 and 9 and 1 on AF seed 5. The stage it adds was taken out after the OR, where the two halves were held for a cycle, so the read still takes six cycles.

Control:

- ``ARM`` latches source, slot, symbol and ``SKIP`` and clears ``DONE``. The capture starts on the first word that enters the chosen slot and symbol, so a symbol already under way when the capture is armed is not taken. The first ``SKIP`` entries are passed over, one a frame.
- While writing, every word of the symbol is stored at its own position, so a missing word leaves the old content and never shifts the others. ``WORDS`` counts the stored words.
- The capture ends at the symbol's last word (offset 19,197) or at the first word outside the symbol, whichever comes first.
- Reads while writing end with ``BUSY``. The memory has no collision logic, so a read that meets a write of the same word in the same cycle returns undefined data, and that read is always flagged ``BUSY``.

Timing and size
~~~~~~~~~~~~~~~

Out-of-context runs at a third above the clocks. The host port was placed on seeds 1 to 3 (OOC run runs/host-ooc-2) and the capture on seed 1 (OOC run runs/host-ooc-1, where seed 2 gave 143.18 MHz). The cross-domain paths of the handshakes and the FIFO are not constrained in these runs.

=================  ==============  ===========================  ======  =====  ====  ====
Top                Target          Fmax, seeds 1, 2, 3          LUT4    FF     EBR   MULT
=================  ==============  ===========================  ======  =====  ====  ====
``host_port``      167 MHz         sys_clk 165.02, 166.78,      3,279   3,156  1     0
                                   167.03, eth_rx_clk 230.63,
                                   227.84, 223.91
``capture``        123 MHz         141.62                       975     1,468  25    0
=================  ==============  ===========================  ======  =====  ====  ====

The capture meets its target. The host port misses 167 MHz on sys_clk by 1.2% and 0.1% on seeds 1 and 2 and meets it on seed 3. Every seed stops on the reply buffer, whose EBR gives its data 5.05 ns after the clock without its own output register, which Yosys does not infer. The logic in front of and behind it is at most five LUTs deep. sys_clk itself (125 MHz) is met by 32%. The register blocks of the other domains were not run out of context. These runs were made before the MDIO master was added, and they have not been repeated since.
