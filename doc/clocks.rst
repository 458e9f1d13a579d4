Clocks and resets
-----------------

Every clock of the card follows from the 30.72 MHz reference, except the Ethernet receive clock from the PHY and the system clock from the local oscillator. Two PLLs make the core clocks. The LVDS links run their gearboxes on edge clocks at 245.76 MHz and their logic on the edge clocks divided by two. Pins and edge clock lines are given in the pin and bank plan, and the ports of the clock module in the interface note.

Clocks
~~~~~~

==============  ==========  ===================================================  ==================================================
Clock           MHz         Source                                               Logic
==============  ==========  ===================================================  ==================================================
``ref_clk``     30.72       reference pin W25, global network                    frame counter that catches the trigger
``tx_eclk``     245.76      PLL A CLKOP, bridge, ECLKSYNCB (banks 2 and 3)       TX gearboxes
``tx_eclk90``   245.76      PLL A CLKOS, ECLKSYNCB (bank 2)                      forwarded clock gearboxes
``lane_clk``    122.88      CLKDIVF of ``tx_eclk``                               frame timing, radio TX link, user up link
``core_clk``    92.16       PLL A CLKOS2                                         estimator, detector, precoder, correction, capture
``qr_clk``      76.8        PLL B CLKOP                                          QR engine
``rx_eclk``     245.76      radio forwarded clock, PCLKT6_0, ECLKSYNCB (bank 6)  radio RX gearboxes
``rx_sclk``     122.88      CLKDIVF of ``rx_eclk``                               radio RX link, deskew, antenna alignment
``dn_eclk``     245.76      L2 forwarded clock, PCLKT6_1, ECLKSYNCB (bank 6)     user down gearboxes
``dn_sclk``     122.88      CLKDIVF of ``dn_eclk``                               user down link
``eth_rx_clk``  125         PHY RXC, PCLKT1_0                                    RGMII receive
``sys_clk``     125         oscillator, PCLKT0_0                                 Ethernet transmit, host protocol, registers,
                                                                                 fault monitor, start-up sequences
==============  ==========  ===================================================  ==================================================

The PLL settings are:

======  ==========================  ========  =========  =======  ===================================
PLL     Site                        CLKI_DIV  CLKFB_DIV  VCO MHz  Outputs
======  ==========================  ========  =========  =======  ===================================
A       LRC, dedicated input        1         8          737.28   CLKOP /3, CLKOS /3 at 90 degrees,
                                                                  CLKOS2 /8
B       any, input from the global  2         5          768      CLKOP /10
        network
======  ==========================  ========  =========  =======  ===================================

Both PLLs take their feedback from CLKOP. PLL A must be a right-side PLL, because only the right PLLs and right PCLK pins reach the right edge clocks. Its CLKOS is delayed by 6/8 of a VCO cycle (``CLKOS_FPHASE`` 6), which is 1.017 ns or a quarter of the 245.76 MHz period. The forwarded clocks are made from this copy, so their edges fall half a bit after the data transitions. 76.8 MHz is not an integer fraction of 737.28 MHz, so the QR clock has its own PLL. In the I/O ring run (runs/io-ring-1) nextpnr placed PLL B at the URC site.

The x2 gearboxes need their divider and every gearbox of an interface to leave reset on the same edge clock cycle. A start-up sequence on ``sys_clk`` does this for each of the three interfaces (TX, radio RX, user down). It stops the edge clock at its ECLKSYNCB, resets the CLKDIVF and the gearboxes, releases the reset while the clock is stopped and then restarts the clock. Each step lasts 9 ``sys_clk`` cycles. The sequence registers its hold (the reset request, and for TX the lock) beside itself first, so it starts one cycle after the request. The TX sequence waits for PLL A lock. The RX sequences cannot see whether the far end is sending a clock, so they run after every board reset and after every reset request of their domain.

Resets
~~~~~~

Each domain has one reset, asserted asynchronously and released on the third rising edge of its own clock, and three of them have a second one for their register settings. The ``lane_clk`` and ``core_clk`` resets are released on the fourth edge, because their copies have a carry stage (below); their settings resets keep the third. The reset synchronizers power up asserted, so a domain whose clock is not running yet still starts in reset. A reset request bit on ``sys_clk`` (``domain_rst_req``) resets one domain alone. The host writes it in the ``sys_clk`` registers.

============  ================================================  ==================================================
Domain        Reset sources                                     Reset of this domain alone
============  ================================================  ==================================================
ref_clk       board reset, request                              The frame counter restarts and re-syncs at the
                                                                next trigger. The PLLs keep running, because they
                                                                take the reference before any logic.
lane_clk      board reset, request, PLL A unlocked, TX          The TX start-up sequence runs again, so
              start-up sequence not done                        ``lane_clk`` and the TX pins stop for about
                                                                0.3 us. The radio and the L2 lose lock and
                                                                retrain. Frame timing reloads from the ref_clk
                                                                frame counter.
core_clk      board reset, request, PLL A unlocked              Samples of the slot in progress are lost. The
                                                                TX link sends zeros in their positions and later
                                                                samples keep their indices. The weight readers
                                                                accept the next published set.
qr_clk        board reset, request, PLL B unlocked              The half-written set is never published.
                                                                The handoff retries the same pilot when the
                                                                domain returns, and publishes that complete
                                                                set. Readers keep the set they have until then.
rx_sclk       board reset, request, RX start-up sequence        The radio RX gearboxes restart, the link retrains
              not done                                          and realigns from the block and slot indices.
dn_sclk       board reset, request, user down start-up          As rx_sclk, for the user down link. Indices
              sequence not done                                 missing at their positions become zero symbols.
eth_rx_clk    board reset, request                              Frames being received are lost.
sys_clk       board reset                                       Everything, because every other reset and the
                                                                start-up sequences are held with it.
============  ================================================  ==================================================

The PLL lock sources do not wait for ``sys_clk``. Each PLL's lock feeds the asynchronous reset of a reset synchronizer on ``sys_clk`` (``u_lock_a``, ``u_lock_b``), so a loss of lock asserts its output at once and the output releases on the third ``sys_clk`` edge after the lock returns. PLL A's output resets the TX start-up sequence, whose registered outputs then stop ``tx_eclk``, reset the divider and the gearboxes and drop ``tx_ready``, which asserts ``lane_rst``. The same outputs are the PLL sources of the ``core_clk`` and ``qr_clk`` resets. A loss of lock while ``sys_clk`` is stopped therefore resets all three domains and holds them, with ``lane_clk`` stopped, until ``sys_clk`` runs again, and the TX start-up sequence then runs as after any loss of lock. A glitch on a lock output can only assert these resets, because every release goes through the synchronizer.

The host's RW register settings of ``lane_clk``, ``core_clk`` and ``qr_clk`` have a second reset (``lane_config_rst``, ``core_config_rst``, ``qr_config_rst``). It uses the same synchronizer on the same clock, but its sources are only the board reset and the request. The settings therefore keep their values while a lost PLL lock or an unfinished TX start-up sequence holds the domain in reset, and a board reset or a request still clears them. Its sources are a subset of those of the domain reset, so it is never released after it. No setting is written while the domain is in reset, because the register handshake, which makes the write strobe, stays on the domain reset. The faults section of the specification lists the registers kept.

The units of ``core_clk`` with synchronous resets (detector, precoder, calibration, global scale and correction) do not take ``core_rst`` itself. The core_clk reset synchronizer builds its last stage six times, each with a carry stage (``CARRY``), and gives one copy to each of the five units (``core_rst_unit``), so the placer can put a copy beside its unit and the reset does not cross the die to reach their registers. Every copy asserts and releases in the same cycle as ``core_rst``, so the whole domain leaves reset on one edge, one ``core_clk`` edge later than without the carry stage. Before, each unit took a copy registered from ``core_rst`` and left reset a cycle after the units with asynchronous clears. A copy asserts asynchronously, as ``core_rst`` does, and the five units take it as a synchronous reset. At the first edge after the assertion some of their flip-flops may take it and others not, but every unit they exchange data with is already cleared, and at the next edge all of them are in reset. ``tb_io_ring`` counts every sample in which a copy differs from ``core_rst``. The units with asynchronous clears keep ``core_rst``, because they must clear while the clock is stopped. The lock synchronizers of the radio TX link and the user up link have no reset, because the card places them beside the receive links, far from ``lane_rst``. The user up link carries each output across the die through two more flip-flops without reset and masks it for four ``lane_clk`` edges after its reset, so it reads exactly as a cleared chain of four would. The radio TX link masks its outputs for two edges. Yosys would merge the copies, so the synthesis script maps every register named ``*_copy`` to single bits and marks it keep, and ``flow/copy_check.py`` fails a netlist in which two copies share a flip-flop. The hard mute has one such copy for each TX lane, loaded from ``hard_mute`` two ``sys_clk`` cycles after it through one of two relay copies (one for each half of the lanes), which clears that lane's payload registers; the weight store has one copy of its read phase for each group of block RAMs. The lane_clk reset synchronizer builds its last stage four times: ``lane_rst`` for the frame timing and the rest of the domain, and one copy each for the TX link's control, the user up link and the lane registers (``lane_rst_unit``). Each copy has a carry stage of its own between the chain and its last flip-flop (``CARRY``), and all four assert and release in the same cycle, one ``lane_clk`` edge later than without the carry stage. The TX link's 14 lanes take no copy of ``lane_rst`` (TX lane resets, below). The radio RX and user down synchronizers likewise build one copy for each receive lane and one for each link's training sequencer (``rx_rst_front``, ``dn_rst_front``). ``tb_io_ring`` counts every sample in which a copy differs from its domain reset. The calibration gives the estimator its own copy of ``wset_invalidate``, registered from the same fault event, because the estimator gates every take with it; ``mac-tb-calibration`` checks in every cycle that the copy equals the pulse. The handoff, weight store and calibration take their own copies of ``pre_freeze`` in the same way (``pre_freeze_copy``), registered from the crossing's one-cycle-ahead pulse ``pre_freeze_early``. The handoff, precoder, calibration and correction each take their own copy of ``pre_slot_start``, registered from the frame timing's one-cycle-ahead pulse with ``core_rst``, as the down-link release already did; before, Yosys merged that register with the frame timing's ``pre_slot_start``. Both early pulses are output registers of their crossings (Crossings below). The synthesis script maps every ``*_copy`` register to single-bit flip-flops (``simplemap``), so a vector of copies that leaves its module whole is split as well. The TX link's block start and the user down release's slot start are copied in the same way (see the frame timing and link sections of the specification). The host port's blocks (receive FIFO, parser, executor, transmitter, the five register links, the system registers, the access result, the fault monitor and the MDIO master) take ``sys_rst`` from thirteen flip-flops of the port (``rst_copy``), which assert asynchronously with it and release one ``sys_clk`` cycle after it, so the port leaves reset one cycle after the RGMII cells and the PHY reset pin. The global scale keeps its weight bounds in LUT RAM, which has no reset. Its reset sets a flag instead, under which the bounds read as zero until the next set is taken, as the cleared registers did before. The calibration clears its correlation, divider and result stages from three copies of its registered fault event, loaded with it.

The FIFOs of the radio TX link and the user up link read their block RAMs through the RAM's own output register. The Trellis timing database gives 0.78 to 0.84 ns from clock to output with it against 4.80 to 5.05 ns without (speed grade 7), and these RAMs are locked beside the links' pins, far from the links' logic. Yosys does not infer the register, so ``async_fifo`` with ``OUTPUT_REG`` set keeps its words in ``ebr_ram``, which instantiates DP16KD blocks with 18-bit ports and 1,024 words. Port A writes on the write clock and port B reads on the read clock with ``REGMODE_B = OUTREG``. CEB is the read enable and OCEB is tied high, so a word read at one edge is at the output after the next edge, one read cycle after ``rd_valid``. Every other RAM of the card is inferred and read without the register.

The black-box file of Yosys's ECP5 library that the synthesis gives read_slang declares PDPW16KD, the 512 x 36 pseudo dual-port form, but not DP16KD, so the flow adds its own declaration of DP16KD (flow/dp16kd_bb.v) with the pins and the parameters that ``ebr_ram`` sets. The simulations take a model of DP16KD (rtl/sim/dp16kd_sim.sv) that covers those settings only and stops the run on any other. nextpnr turns a PDPW16KD into a DP16KD with data outputs 0 to 17 on DOB0 to DOB17 and 18 to 35 on DOA0 to DOA17 (read from the placed netlist of a one-RAM test design, which was not committed), while Yosys maps every 36-bit memory that it infers with outputs 0 to 17 on DOA0 to DOA17. Both cannot hold for the silicon. The inferred RAMs use Yosys's mapping throughout, the gate-level smoke test cannot tell them apart (DP16KD is a black box there), and no silicon was read. The two link FIFOs use 18-bit ports, where each port has its own data pins, so that order does not apply to them.

TX lane resets
^^^^^^^^^^^^^^

The payload and output registers of the 14 TX lanes lie beside their pins, across the die from the lane_clk reset synchronizer. They used to take 28 copies of ``lane_rst``, and the placer kept those copies by the chain even with a carry stage each. On netlist AE 291 to 609 ``lane_clk`` endpoints were over the period on them, with 9 to 10 ns of route and one LUT (runs/place-3). The lanes now take their resets from two other sources, and neither is a copy that must reach them within one ``lane_clk`` period.

=====================  =========  ==============================================================
Signal                 Clock      Use
=====================  =========  ==============================================================
``lane_clear_tx``      sys_clk    14 flip-flops (``lane_clear_copy``), set at once by the lane
                                  reset request and loaded from it, one for each lane's payload
                                  clear and output clear
``lane_rst_ahead``     lane_clk   the end of the lane_clk chain, released two edges before
                                  ``lane_rst``, for the lane output stages
=====================  =========  ==============================================================

The lane reset request is the source of ``lane_rst`` (board reset, ``domain_rst_req[1]`` or ``tx_ready`` low). Each copy is set by it asynchronously, so the payload clears still act with ``lane_clk`` and ``sys_clk`` stopped, as the hard mute copies do. In the TX link, lane l's copy is ORed with its hard mute copy and its watchdog copy into the asynchronous reset of its 60 payload flip-flops.

The copy lets go without a synchronizer on ``lane_clk``, which is safe because the payload's next value (D) is zero from before the request lets go until well after the copy does. We take t0 as the release of the request. It always comes from a ``sys_clk`` register, because a board reset also resets the TX start-up sequence and ``tx_ready`` stays low past it. The copy releases on the next ``sys_clk`` edge, at most 8 ns after t0, and reaches the lane within the crossing bound of 8.14 ns, so by t0 + 16.14 ns. The chain releases on the second ``lane_clk`` edge after t0 and ``lane_rst`` on the fourth, at least three periods (24.4 ns) after t0. D is held at zero as follows:

- While ``lane_rst`` is set, the lane load copies (``load_lanes0_copy`` to ``load_lanes3_copy``) are cleared, so a cleared payload only shifts in zeros.
- For two edges after ``lane_rst`` lets go, the synchronized mute (``mute_sync``) still holds its reset value 1, and a load takes zero.
- After that the header carries MUTE (``muted`` is set by ``lane_rst`` and lifts only at a slot start of valid timing), and a load still takes zero.

The copy therefore lets go at least 8.3 ns before ``lane_rst`` and 24.7 ns before the last edge of the second case. A copy later than its bound would still find D at zero up to a slot start, so the 8.14 ns bound is kept for the output clear below and not for the payload. The bench assertion tx.clear_zero checks D in every lane at each edge while the clear is set, at its release and at the first edge after.

The output registers load the header and the training pattern, so their D is not zero when the reset lets go and their release must be synchronous. The TX link registers ``lane_rst_ahead`` into four group flip-flops (``out_group_copy``, the lane groups of the load copies) and each group into one flip-flop for each of its lanes (``out_rst_copy``), whose only loads are that lane's four output flip-flops. Neither stage has a reset or logic in front of it, so each hop has a whole period of route. The output registers leave reset on the edge on which ``lane_rst`` releases, all 14 together, as before. Their clear is ``out_rst_copy`` ORed with the lane's copy of the request, which sets it at once while the stages have not yet taken the request. The copy lets go by t0 + 16.14 ns, and ``out_rst_copy`` holds the clear from the second ``lane_clk`` edge after the request was set until the fourth after t0, so the OR does not drop as long as the request lasts two ``lane_clk`` periods. Every source of the request does: ``domain_rst_req[1]`` is a register the host writes, ``tx_ready`` stays low for the start-up sequence, and the board reset is a pin driven by the board's supervisor, whose pulse length we have not measured. ``tb_io_ring`` checks that ``lane_rst_ahead`` releases exactly two edges before ``lane_rst`` and that the 14 copies agree.

A port never accepts a transfer while the logic behind it is in reset. Every crossing resets both of its sides when either domain is reset, so a FIFO whose other side is in reset shows full to its writer and empty to its reader.

Crossings
~~~~~~~~~

We treat every crossing as asynchronous, including the mesochronous ones between ``rx_sclk``, ``dn_sclk`` and ``lane_clk``, so the design does not depend on how nextpnr relates clocks. Streams cross in gray-coded FIFOs, events and register values in toggle or four-phase handshakes. In every case both sides are reset together.

==================  ==================  ======================================  ====================================
From                To                  Contents                                Method
==================  ==================  ======================================  ====================================
rx_sclk             core_clk            aligned antenna samples                 gray FIFO
rx_sclk             core_clk            relock event                            toggle
dn_sclk             core_clk            QAM indices                             gray FIFO
dn_sclk             core_clk            window slot table                       synchronizer per bit, static while
                                                                                read
dn_sclk             core_clk            window being written                    synchronizer
core_clk            lane_clk            TX samples, soft symbols                gray FIFO
core_clk            lane_clk            slot schedule                           toggle and held bus
core_clk            lane_clk            calibration conversion (freeze_cal)     synchronizer, held for the slot
lane_clk            core_clk            precoder freeze and slot start          toggle and held bus (slot, type)
core_clk            qr_clk              channel store bank handoff              handshake, set number and bank
qr_clk              core_clk            weight set publication                  handshake, set number and bank
qr_clk              core_clk            exponent and bound tables               LUT RAM read from a published bank
ref_clk             lane_clk            frame counter load                      toggle and held bus (mark fields)
ref_clk             core_clk, sys_clk   trigger missing                         synchronizer
PLL A lock          ref_clk, lane_clk   loss of the reference, PLL A unlocked   synchronizer, set by the unlock on
                                                                                ref_clk
rx_sclk, dn_sclk    lane_clk            receiver and far-end lock               synchronizer
eth_rx_clk          sys_clk             received RGMII bytes                    gray FIFO
sys_clk             every domain        register accesses                       four-phase handshake with time-out
sys_clk             core_clk            host mute                               synchronizer
sys_clk             every domain        reset requests, PLL lock                reset synchronizer
sys_clk             lane_clk            heartbeat for the TX watchdog           synchronizer
lane_clk            sys_clk             ``SYS_CLK_LOST``                        synchronizer
either side         the other side      reset of a crossing                     reset synchronizer
every domain        sys_clk             clock toggles, lock and mute levels     synchronizer
sys_clk             lane_clk            hard mute                               asynchronous clear and synchronizer
sys_clk             lane_clk            TX lane clears (lane reset request)     asynchronous clear
sys_clk             lane_clk, rx_sclk,  gearbox resets, edge clock stops        changed while the edge clock is
                    dn_sclk                                                     stopped
==================  ==================  ======================================  ====================================

The channel and weight stores are dual-port EBRs with one port in each domain, so their contents never cross in the fabric and only the handoff does. The exponent and bound tables of the weight store are LUT RAM, written on ``qr_clk`` and read on ``core_clk`` only from a bank that the handoff has published.

Resets of a crossing
^^^^^^^^^^^^^^^^^^^^

Each side of a crossing is cleared by its own domain's reset like the rest of that domain. It must also be cleared by the other domain's reset, and where its clock can stop while its own reset is released, that clear must be asynchronous, so that a pointer or a toggle still drops. A clear from the other domain is asynchronous to this side's clock, so the flip-flops it clears can change between two edges. If two registers take such a flip-flop's output, directly or through logic, one can see the change at an edge and the other not, and the units disagree on one slot start or freeze. This happened in ``pulse_sync`` before: a ``lane_clk`` reset alone (a host request) cleared the destination toggle and its last value asynchronously to ``core_clk``, and their compare, ``pre_slot_start_early``, went straight to the registers of five units.

The rule is therefore that a flip-flop cleared from the other domain's reset is taken by one register only (the capture register), which is cleared by its own domain's reset alone, and otherwise only by flip-flops cleared by the same net. Every user then takes the crossing's state from the capture register, which changes only at its own clock edges. An event caught in the clear is seen by every user or by none. The capture register can go metastable when the clear falls in its setup window, as the first flop of a synchronizer can, and it has a whole cycle to settle. The crossings meet the rule as follows:

- ``pulse_sync`` keeps the shared asynchronous clear of both toggles and their synchronizers, because the relock event starts on ``rx_sclk``, which stops with the radio's clock. Both outputs are now registers. ``dst_pulse`` is loaded from the compare of the synchronized toggle with its last value, and ``src_busy`` from the compare of the next toggle with the acknowledge. This adds one destination cycle to every event and one source cycle to ``src_busy`` after the acknowledge. The slot events reach ``core_clk`` 4 to 5 cycles after ``lane_clk`` raises them, and the precoder's lead keeps 365 ``lane_clk`` cycles of margin (timing section of the specification).
- ``async_fifo`` takes the write reset on its read side through a two-flop synchronizer, so the read side is asserted and released only at read edges. Every reader runs on ``core_clk`` or ``lane_clk``, which stop only while their own reset is held, or on ``sys_clk``, whose writer's reset comes from a ``sys_clk`` register or from the board reset, which clears the reader as well. A write reset clears the write pointer, which passes two synchronizer stages and one register before ``rd_empty`` and ``rd_level``, so its change reaches them at the fourth read edge at the earliest, and the synchronized reset has cleared the read side by the third. A write reset lasts at least two periods of its clock (16 ns at 125 MHz), longer than one read period (10.85 ns at most) plus setup, so the synchronizer cannot miss it.
- The write side of ``async_fifo`` keeps the asynchronous clear from the read reset, because the writers on ``rx_sclk``, ``dn_sclk`` and ``eth_rx_clk`` run on clocks from outside that stop without a reset of their own. Its pointers reach only ``wr_full`` and the storage, and its reset flip-flop only ``wr_full`` and ``wr_drop``. Both flags are now cleared by the write reset alone and take the read reset at a write edge. ``wr_drop`` stays low during a read reset, as before. A write that lands in the storage during the clear can change any entry, but both pointers are cleared before the reader runs again and every entry is written before it is read. ``wr_level`` is cleared with the pointers, so it is not a capture register, and no unit of the card uses it.

The crossing check below fails on any flip-flop cleared from the reset of another clock that reaches more than one register. A register counts as a capture register if the checker lists it (``src_busy`` and ``dst_pulse`` of ``pulse_sync``, ``wr_full`` and ``wr_drop`` of ``async_fifo``) or if it is the first flop of a synchronizer. The domain reset synchronizers (``reset_sync``) are left out. Their sources assert them at any time by design, and since the PLL locks are latched on ``sys_clk`` by ``reset_sync`` as well (faults section of the specification) the ``core_clk`` and ``qr_clk`` resets are cleared from a ``sys_clk`` reset synchronizer. Without the exception the check counted every register of those two domains (669 flip-flops on the merged netlist of commit dea278a). Yosys merges equal reset synchronizers of different crossings, so one cleared flip-flop may reach the capture registers of several crossings, and those together count once. On the netlist of ``make synth-pack`` before the change the check found 40 such flip-flops (18 in FIFOs, 22 in event crossings, among them the slot start's toggle reaching five units' registers and the freeze's reaching ten), and none after it.

Every crossing of the card, with the pattern as it was and what removes it:

====================================  ========  ===============================================================
Crossing                              Pattern   Removed by, or why harmless
====================================  ========  ===============================================================
radio RX samples (``rx_link`` FIFO)   yes       read side takes the write reset through a synchronizer
relock event (``rx_link``)            yes       registered ``dst_pulse`` (three calibration fault registers)
QAM indices (``dn_rx`` FIFO)          yes       as the radio RX FIFO
window slot table, window being       no        synchronizers cleared by ``core_rst`` alone
written (``dn_rx``)
TX samples, soft symbols              yes       read side synchronizer, ``wr_full`` and ``wr_drop`` as captures
(``tx_link``, ``up_tx`` FIFOs)
slot schedule (frame timing)          yes       registered ``dst_pulse`` (40 bits of ``sched_lane``) and
                                                ``src_busy`` (40 bits of ``sched_hold``)
calibration conversion                no        synchronizer cleared by ``lane_rst`` alone
(``freeze_cal``)
precoder freeze and slot start        yes       registered ``dst_pulse``
QR job go, set publication (handoff)  yes       registered ``dst_pulse`` and ``src_busy``. The handoff's own
                                                ``link_core`` and ``link_qr`` flags each reach one
                                                synchronizer (``qr_down``, ``core_down``) and were already safe
exponent and bound tables             no        LUT RAM without a reset, read only from a published bank
frame counter load (mark fields)      no        ``lane_clk`` flops cleared by ``lane_rst`` alone. A reference
                                                reset changes the mark fields with the toggle, at least two
                                                ``lane_clk`` edges before they are taken
trigger missing, host mute,           no        synchronizers cleared by the destination's own reset
clock toggles, lock and mute levels
receiver and far-end lock             no        synchronizers without a reset
RGMII bytes (``host_port`` FIFO)      yes       read side synchronizer, ``wr_full`` and ``wr_drop`` as captures
register accesses (register links)    yes       not removed. ``link_hold`` clears the target end
                                                asynchronously to its clock (see below)
hard mute                             no        each cleared payload bit of a lane is taken by one bit of
                                                its output register, the rest of the shift register is
                                                cleared with it
TX lane clears                        no        as the hard mute, and the output register is cleared by
                                                the same copy
reset requests, PLL lock              no        they reset the whole domain
gearbox resets, edge clock stops      no        changed while the edge clock is stopped
====================================  ========  ===============================================================

The register link's target end is cleared by ``link_hold`` from the host, which the check does not follow, because it is a register of the host and not a reset synchronizer. The host raises it after its own reset, after the far end reported not ready, or when an access was not answered within 4,096 ``sys_clk`` cycles (32.8 us). Only in the last case can the target still be working, and then a bus strobe in the cycle of the clear could be taken by some bits of a register and not by others. This needs the target to take the request in the very cycle that the host gives it up after 32.8 us, and it was not removed.

nextpnr 0.11 does not time paths between clocks, and its false-path constraint has no effect. Every full-size run therefore checks the crossings after routing. ``flow/pnr_top.sh`` runs ``flow/crossings.py`` in nextpnr (``--post-route``), which follows every path from a flip-flop, LUT RAM, EBR or gearbox output on one clock, through any LUTs, to a flip-flop, RAM or gearbox input on another clock. A PLL's lock pin counts as the source of a clock of its own (``async`` and the PLL's name), so every register that takes it must be a synchronizer. Each endpoint is given one of the kinds below. Its delay is the clock-to-out of the source, the routed delay of every net on the longest path, the LUT delays on it and the setup time of the sink, at the worst corner of the speed-grade 7 figures that nextpnr itself uses (the Trellis database). The periods come from the ``FREQUENCY`` statements of the constraints file.

===============  ==========================================================  ==========================
Kind             Recognised by                                               Bound
===============  ==========================================================  ==========================
sync             first flop of a synchronizer, fed straight from the source  destination period
                 or through a LUT with one input, with no clock enable and
                 only flops of its own clock behind it
sync bus         two or more such flops under one register name, from one    period of the faster clock
                 source clock
reset sync       asynchronous reset of a chain of flops fed by a constant    destination period
async clear      asynchronous reset from ``hard_mute``, its lane copies or   destination period
                 the TX lane clears
held             every source is a register or LUT RAM that the checker      destination period
                 lists as held by its handshake
gearbox reset    reset of an IDDRX2F or ODDRX2F                              source period
clock control    edge clock stop, divider or PLL reset                       listed, not bounded
unrecognised     anything else                                               fails the run
===============  ==========================================================  ==========================

The bits of a synchronized bus may be taken in different destination cycles. Each bit must arrive within one period of the faster clock, so that two successive values of a gray code cannot overtake each other on the way. A held register is named in the checker by its RTL file and by its own name or that of its data input. If Yosys renames it beyond recognition, its crossings turn up as unrecognised and fail, never the other way round.

The script writes ``crossings.csv`` next to ``report.json``, one row for each endpoint and source clock, with the kind, the delay split into clock-to-out, routing, logic and setup, the bound, the margin and the source and sink cells with their RTL files. ``crossings.txt`` lists every failure and the worst endpoint of each pair of clocks, and its last line ends in PASS or FAIL. It ends in FAIL on an unrecognised crossing, a crossing over its bound, a reset hazard (above), a cell type that the script does not model, a clock without a frequency, a clock statement it cannot read or an error of its own, and ``flow/pnr_top.sh`` then packs the bitstream and exits with an error.

The routed bounds of the card come from the full-size runs (runs/full-4 on, ``flow/pnr_top.sh`` runs the check after routing). On the unrouted netlist of ``make synth-pack`` it recognised all 1,975 crossing endpoints of the card and found no reset hazard (``make crossings-card``, on the merged tree of the reset change and the ``sys_clk`` watchdog, whose heartbeat and ``SYS_CLK_LOST`` add two endpoints of kind sync). After the TX lane clears were added it recognised all 1,975 endpoints again, 896 of them of kind async clear (840 payload and 56 lane output clears), and with the lane clear entry taken out of a copy of the checker the same netlist gave ``896 unrecognised`` and FAIL (runs/resets-1). The routed out-of-context runs of ``tx_link`` and ``host_port`` (``make crossings-ooc``, seed 1) gave worst crossings of 1.30 ns against 8.14 ns and 1.13 ns against 8.00 ns. ``make crossings-selftest`` routes a small design with a FIFO, an event, a register link, a PLL lock and their resets between two clocks, and requires the check to fail on a crossing without a synchronizer, a PLL lock taken by a register without a synchronizer, an event crossing built as ``pulse_sync`` was, whose pulse two registers take from flops that the source reset clears, a 2 GHz destination clock, a clock left out of the list, a ``PERIOD`` statement and a missing timing database.

On the first release candidate every crossing was within its bound after routing on seed 9 of runs/release-1 (commit 7ef3fc8), the one seed of that run that finished routing. On the candidate eb24f0b, seed 9 of runs/release-2 gave 1,990 endpoints, all recognised, with one over its bound: the ``rx_sclk`` reset synchronizer's release into lane 6 of the radio RX link, 8.15 ns of 8.14 ns. The table gives each pair of clocks, the number of endpoints, their kinds and the worst routed delay against the bound. The closest is a TX lane clear (6.71 ns), whose bound the TX lane resets above keep for the output clear only.

============  =============  =========  ====================================================  ==================
From          To             Ends       Kinds                                                 Worst / bound (ns)
============  =============  =========  ====================================================  ==================
core_clk      dn_sclk        12         reset sync, sync bus                                  5.44 / 8.14
core_clk      lane_clk       69         held, reset sync, sync, sync bus                      3.04 / 8.14
core_clk      sys_clk        42         held, sync, sync bus                                  2.68 / 8.00
core_clk      qr_clk         6          reset sync, sync                                      4.29 / 13.02
core_clk      rx_sclk        9          reset sync, sync, sync bus                            5.60 / 8.14
dn_sclk       core_clk       24         sync, sync bus                                        1.69 / 8.14
dn_sclk       lane_clk       2          sync                                                  1.84 / 8.14
dn_sclk       sys_clk        21         held, sync                                            2.21 / 8.00
lane_clk      core_clk       37         held, reset sync, sync, sync bus                      1.99 / 8.14
lane_clk      sys_clk        38         held, sync, sync bus                                  2.93 / 8.00
sys_clk       clock control  7          clock control                                         not bounded
sys_clk       core_clk       265        held, reset sync, sync, sync bus                      6.36 / 10.85
sys_clk       dn_sclk        21         gearbox reset, held, reset sync, sync                 5.69 / 8.14
sys_clk       lane_clk       978        async clear, gearbox reset, held, reset sync, sync    6.71 / 8.14
sys_clk       qr_clk         119        held, reset sync, sync                                5.83 / 13.02
sys_clk       ref_clk        3          reset sync                                            3.24 / 32.55
sys_clk       eth_rx_clk     10         reset sync, sync bus                                  2.74 / 8.00
sys_clk       rx_sclk        56         gearbox reset, held, reset sync, sync                 6.23 / 8.14
qr_clk        core_clk       39         held, reset sync, sync                                6.16 / 10.85
qr_clk        sys_clk        36         held, sync                                            2.05 / 8.00
ref_clk       core_clk       1          sync                                                  1.87 / 10.85
ref_clk       lane_clk       26         held, sync                                            1.60 / 8.14
ref_clk       sys_clk        2          sync                                                  2.18 / 8.00
eth_rx_clk    sys_clk        18         held, reset sync, sync, sync bus                      4.14 / 8.00
rx_sclk       core_clk       105        held, reset sync, sync, sync bus                      4.87 / 10.85
rx_sclk       lane_clk       2          sync                                                  1.64 / 8.14
rx_sclk       sys_clk        27         held, sync, sync bus                                  2.46 / 8.00
============  =============  =========  ====================================================  ==================

The check does not cover:

- hold and minimum delays across clocks; within one clock nextpnr's own minimum-delay analysis covers them after routing (below)
- the skew between the bits of a bus, which is bounded only through the latest arrival of each bit
- whether a held source really holds, which the handshake testbenches show
- the clock-control inputs, which are listed without a bound
- the window slot table of the user down link, which is bounded like a gray pointer although its safety rests on it being static while the release reads it

Fault monitor
~~~~~~~~~~~~~

A clock that stops cannot report its own loss, because the logic it clocks stops with it. The fault monitor therefore runs on ``sys_clk`` and counts the edges of every clock of the radio path that can clock fabric (``ref_clk``, ``rx_sclk``, ``dn_sclk``, ``lane_clk``, ``core_clk`` and ``qr_clk``). The edge clocks ``tx_eclk`` and ``tx_eclk90`` cannot clock fabric, so a counter on ``lane_clk`` (divided from ``tx_eclk``) that runs at the edge clock's rate and PLL A's lock stand for them. ``FAULT_LIVE`` gives them bits 6 and 7, and bit 7 is a copy of bit 6. ``eth_rx_clk`` is not watched, because its loss does not call for a mute. Each watched clock drives a counter that is not reset with its domain, so a domain reset alone never looks like a stopped clock. The window, the threshold and the detection bound are given in the host-port section of the specification (a stopped clock mutes within 32.8 us, well inside one symbol).

The monitor's level synchronizers (``u_levels`` and ``u_watch``) and its PLL lock chains lie beside their sources, and on the AD seed 5 placement its reset reached them over 10.86 ns of route with no logic (runs/full-13). They take no reset now (``sync_bit`` with ``CLEAR`` 0, and the lock chains only their lock clear). A two-flop register (``settle``), cleared by the monitor's reset, masks their outputs until the second ``sys_clk`` edge after the reset, which is the first edge at which a cleared synchronizer would show its input. Every output therefore reads as before from the reset on. The hard mute's relay and lane copies keep the reset, because they must mute at once when it asserts.

The monitor cannot watch its own clock, so the TX link watches ``sys_clk`` on ``lane_clk``. A ``clock_toggle`` on ``sys_clk`` is the heartbeat, and the link's watchdog mutes its payload after 64 ``lane_clk`` cycles without a heartbeat edge. The faults section of the specification gives the rule and the bounds. Each way to zero reaches the payload as follows:

- ``sys_clk`` stopped alone. ``lane_clk`` runs, and the watchdog's 14 lane registers (``watch_clear_copy``) clear the payload registers within 0.57 us. These are ``lane_clk`` registers on ``lane_clk`` flip-flops, so no crossing is added.
- ``sys_clk`` stopped with the reference lost. PLL A's lock sets ``u_lock_a`` asynchronously, which resets the TX start-up sequence, whose ``ready`` flop raises the lane reset request. The request asserts ``lane_rst`` and sets the 14 lane clears, which clear the payload and lane output registers. No ``sys_clk`` or ``lane_clk`` edge lies on the path.
- ``lane_clk`` stopped or running free. The path above needs no ``lane_clk`` edge, and ``lane_rst`` holds until ``sys_clk`` runs again. If PLL A locks again first, the TX start-up sequence is still held in reset, so ``tx_eclk`` stays stopped and the gearboxes stay cleared.

The heartbeat (``sys_clk`` to ``lane_clk``) and ``SYS_CLK_LOST`` (``lane_clk`` to ``sys_clk``) are plain synchronizers, of kind sync in the crossing check. The lock synchronizers on ``sys_clk`` and ``ref_clk`` and the fault monitor's lock chains take the PLL's lock pin as an asynchronous reset and are of kind reset sync. The frame timing's synchronizer on ``lane_clk`` and the LED synchronizer take it as data and are of kind sync. The paths from ``u_lock_a`` to the TX start-up sequence and the ``core_clk`` and ``qr_clk`` reset synchronizers keep their kinds (``sys_clk`` itself, and reset sync). No new kind was needed.

Timing of the whole card
~~~~~~~~~~~~~~~~~~~~~~~~

``make top-full`` (``flow/pnr_top.sh``) places the synthesized card with nextpnr-ecp5 (``--85k --package CABGA554 --speed 7``), writes the placement to JSON and routes it in a second nextpnr run, so that the same placement can be routed again (``PLACED``) with another router or setting. The placer is chosen with ``PLACER`` and its options with ``PLACER_ARGS``. The static placer is the default. HeAP with a timing weight of 100 (``PLACER=heap``, which adds ``--placer-heap-timingweight 100`` when ``PLACER_ARGS`` is unset) gives better estimates: on one netlist its four seeds left 60 to 657 core_clk endpoints over the period, against 1,382 and 2,365 for two seeds of the static placer (runs/place-2). Its placements route much more slowly, though, and none of the ten started finished, while two static placements of that netlist routed in under three hours (runs/full-7). Before placement, ``flow/place_lock.py`` binds the block RAMs of the two transmit FIFOs beside their pins (floorplan); ``LOCK=0`` leaves them to the placer.

nextpnr 0.11 does not apply the constraint file's ``FREQUENCY`` lines to the promoted clock nets of a design read back from JSON: without help the routing runs at its default 12 MHz target and is not timing-driven (runs/full-4). ``flow/route_clocks.py`` runs before routing and constrains every net of each fabric clock of ``flow/card_clocks.py`` (the eight clocks of the table above that clock fabric) to its frequency, scaled by ``ROUTE_CLOCK_SCALE`` (1.0 by default). It fails if a clock has no net. ``ROUTE_TIMING=0`` leaves the constraints out, as runs/full-4 routed.

After routing, three checks judge the card, and a failure of any of them fails the run after the bitstream is packed:

- ``flow/clock_check.py`` compares the achieved Fmax of every clock in nextpnr's report with the required frequency, whatever target the routing had. A clock missing from the report, or one that is not in the table, fails.
- ``flow/hold_check.py`` counts the hold (minimum-delay) violations of nextpnr's analysis after routing. nextpnr 0.11 checks hold with clock skew on the ECP5 and prints each violating path, but prints nothing about hold when there is none and gives no worst hold slack, so the figure is a count of violating paths. A log without ``Routing complete.`` and a final Fmax line fails. ``make hold-selftest`` routes a 256-stage shift register twice: on the global clock network it has no violation; with the clock left in the fabric (``--no-promote-globals``) the skew between neighbouring stages exceeds their data delay, nextpnr reports violations and the check must fail.
- ``flow/crossings.py``, the crossing check above, with the routed delays.

``flow/path_estimate.py`` lists the worst register-to-register paths of each clock of a placed card, before it is routed, so that a change can be judged from a placement (about 15 minutes) instead of a routing (hours). It runs inside nextpnr (``--no-pack --no-place --no-route --run``), takes each net delay from nextpnr (``getNetinfoRouteDelay``, the placer's estimate on an unrouted net) and each cell delay from the timing graph of the crossing check, and reproduces the placer's own Fmax figure of each clock. It also counts, for each pair of RTL files, the endpoints over the clock period, and ``PATHS_TRACE`` traces the worst paths cell by cell with their tile coordinates. Paths through a registered multiplier are not timed. Its figures are estimates: on the seed 4 placement of runs/full-4 the routed Fmax of each clock (routing not timing-driven) was 0.99 to 1.26 times the placer's estimate, the largest ratios on the clocks whose worst paths cross the die.
