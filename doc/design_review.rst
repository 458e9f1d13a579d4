Design review
=============

The plan was reviewed twice by reading, against the requirements, before the RTL was written. The first review hunted failures in ordinary operation, at the limits and on errors and mode changes, and recomputed the budgets. The second worked three further cases through the fault, calibration and host-port parts of the plan. Every finding below held for the plan as reviewed, and each row gives the fix now in the specification and the test or run that covers it. A row whose test does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Precoding with W^H on a reciprocal downlink G = D_q H^T D_t gives the users H^T H (H^H H + sigma^2 I)^-1 x. On 16 x 6 Rayleigh channels at 30 dB the median SINR is about -6 dB against about +40 dB with W^T.
     - critical
     - The precoder uses W^T, the form of "Argos: Practical Many-Antenna Base Stations" (section 2.1) and of the Bristol testbed paper (section II). The precoder section records the arithmetic against the requirement's wording.
     - Model test ``test_system.py`` (the W^H run fails the downlink bar, runs/evm-1), runs/precoder-sinr-1 (+40.0 dB against -6.0 dB) and ``mac-tb-downlink`` (a W^H fault fails the sums). ``top-tb`` compares every downlink slot with the model bit-exact through the pins (runs/top-tb-3).
   * - 2
     - The radio stops its forwarded clock. Link lock freezes at "locked", nothing mutes, and a register read of the RX domain never completes.
     - critical
     - sys_clk counts edges of every incoming and PLL clock, a shortfall is a hard-mute source, and every register access times out with an error status.
     - ``host-fault-tb`` (each clock stopped at three phases of the window, mute within 20.5 us), ``host-link-reset`` (an access to a stopped domain ends with TIMEOUT and never executes later) ``top-tb-full`` (radio clock stopped, TX muted about 7 us later) and ``top-tb-ref`` (reference stopped, ``HARD_MUTE`` read 31 us later, the last nonzero TX vector 0.1 us after the loss).
   * - 3
     - After the reference returns the radio's synthesizers relock with new phases, and precoding with the old coefficients (or none, at start-up) beams at random. Muting until calibrated deadlocks, because mute also zeroes the calibration pilot.
     - critical
     - Invalid coefficients are a soft-mute source, which passes calibration pilots. They are invalid at start-up and after reference loss or an RF relock, and the card runs its own calibration slot.
     - ``mac-tb-calibration`` (start-up conversion, relock with a valid table, relock in mid-capture and between freeze and swap) and ``mac-model``. ``top-tb-ref`` stops the reference for 399 us and brings it back with new radio factors and no ``EPOCH`` change. No downlink sample is sent until a calibration and a set measured after the return, and the first slot with both is bit-exact with the model (runs/top-tb-3). The bench compares samples with the model rather than EVM at the users.
   * - 4
     - An uplink slot without a pilot followed by a downlink slot has detector and precoder on one weight bank. They need 12 words a cycle from 19 EBRs with one core_clk port each.
     - major
     - Each reader has its own double-buffered 96-word block cache, loaded at 1.5 words a cycle.
     - ``store-tb-handoff`` (both readers load 100 blocks from one bank at once, longest load 57 cycles) and ``mac-tb-detector`` (63-cycle loads at full rate). ``top-tb`` checks the FIFO and link counters across every uplink-to-downlink switch and the downlink slots after it bit-exact.
   * - 5
     - Timed from the last pilot sample on the link, the 0.25 ms bar could not be met, because the radio sends symbol 0 only after receiving all of it.
     - major
     - The bar is timed from the pilot's end on air (slot start + 71.875 us) by frame timing. With L_rx up to 80 us the QR set must fit in 156 us.
     - ``top-tb`` measures the set-complete time from the pilot's end on air with L_rx = 80 us (225.1 us against 250 us, runs/top-tb-1). Frame timing's ``weight_deadline`` pulse is checked in ``tx-tb-frame_timing``.
   * - 6
     - With P blocks in flight a set takes ceil(100/P) P T_b cycles. P = 24 and T_b = 160 give 19,200 cycles (250 us) before any handoff.
     - major
     - The set with its rounding must fit in 12,000 qr_clk cycles. The QR section derives P, T_b and the set time.
     - ``qr-tb`` measures every full set from start to done (11,036 qr_clk cycles in every mode against 12,000). The QR section derives P = 6 and T_b = 104.
   * - 7
     - Reference and trigger return together, the first trigger arrives while PLL A relocks and lane_clk timing misses it, and mute lifts 10.55 ms later, past one frame.
     - major
     - A ref_clk frame counter catches the first trigger and loads lane_clk timing when PLL A locks.
     - ``tx-tb-frame_timing`` (reference loss and return while PLL A relocks, the first trigger caught and lane timing loaded 74.9 us after PLL A lock) and ``top-tb-ref`` (the reference back 1 us before a trigger, lane timing loaded 125 us after that trigger, TX unmuted 921 us after the return, runs/top-tb-3).
   * - 8
     - A qr_clk reset alone in the middle of set k+1 returns its set-complete toggle to 0, and core_clk takes the edge as a new set of 40 new and 60 stale blocks.
     - major
     - A set is published as a set number and a bank tag that a reset of either side clears, readers accept sets only in sequence, and both sides of every crossing reset together. Model-checked before the RTL.
     - ``make model`` (Murphi message and register models with a reset of each side, runs/store-model-1), ``store-tb-handoff`` (a qr_clk reset at block 40 publishes no mix, and the seven counterexamples) and ``qr-tb`` (resets at the edges of a set never raise done).
   * - 9
     - L2 data 1 us late, or a 1 us core_clk reset, makes the TX link send about 269 samples it does not have, and every later sample leaves late, moving antenna and subcarrier indices for good.
     - major
     - Every stage carries or derives its slot position. The TX link fills each position from frame timing, sends zero for a missing sample and drops a late one. Down-link indices are placed by position.
     - ``tx-tb-tx_link`` (after a 1 us stall and a 1 us core_clk reset every later sample keeps its antenna and subcarrier index, and zeros and late words are counted). The top-level late-L2 case is in ``top-tb``.
   * - 10
     - One conj(w) x product with 18-bit weights costs about 714 LUT4s in LUTs, and 18 units about 12,900.
     - major
     - 12-bit precoder weights with a per-block exponent, and multipliers for part of the precoder above 10,000 LUTs, keeping 10 MULTs free.
     - runs/mac-ooc-1 (12,343 LUT4 in pure LUT arithmetic, 9,747 after moving part onto 24 MULTs, with 135 of 156 MULTs used in runs/full-1). The downlink bar of runs/evm-1 confirms the 12-bit width (0.02 dB against a 0.1 dB bar).
   * - 11
     - A three-multiplier complex product pre-adds one operand, and two 18-bit parts need 19 bits, which MULT18X18D cannot take.
     - minor
     - 17-bit I and Q for channel estimates, QR operands and weights.
     - ``mac-tb-detector`` extreme case (a copy of the multiplier with 17-bit operands failed it on 8,077 of 8,400 vectors) and ``qr-tb`` extreme operands at -65,536 and 65,535.
   * - 12
     - Right-side edge clocks can only be driven by the URC or LRC PLL or right-side PCLK pins, and the URC PLL input is one of the 20 output pairs.
     - minor
     - The reference enters on LRC_GPLL0T_IN (W25 with W24) and PLL A is the LRC PLL.
     - runs/io-ring-1 (PLL A placed at the LRC site on its dedicated input, every clock met on four seeds) and ``pincheck`` against the frozen table of the pin and bank plan.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pilot in slot 0 gives weights that contain 1/r_a. An RF relock in slot 2 changes the factors, slot 3 calibrates against the new factors, and soft mute lifts on the old weight set, so every antenna carries an error of r_a'/r_a. A set still being computed from the old pilot completes after the relock and is just as wrong.
     - critical
     - A relock or a loss of the reference invalidates the coefficients and the active weight set, and drops any pilot, set or calibration in progress. Downlink data resumes only when weights and coefficients were both measured after the relock.
     - ``mac-tb-calibration`` (relock with a valid table, in mid-capture, between freeze and swap), ``store-tb-handoff`` (relock during a block load, and stale jobs discarded) and ``mac-model`` (relock invalidation in the model). ``top-tb`` changes the radio factors with ``EPOCH`` 40 us into a downlink slot: the last nonzero TX vector left 5.5 us later, the next downlink slot calibrated, and data resumed bit-exact on the next set and table (runs/top-tb-3).
   * - S2
     - The active set has a peak bound of 1 and the next set 3, and a new coefficient table is pending. If the scale is computed for the new table with the old set, the new set drives an antenna to three times full scale. If it is computed when the set is written, it uses the old coefficients.
     - critical
     - At ``pre_freeze`` before each downlink slot the weight set and the coefficient table are frozen, the scale is computed from exactly that pair, and all three switch together at ``pre_slot_start``.
     - ``mac-tb-scale`` (a set with a larger bound and a new table at the same boundary, worst-case symbols reaching 1,861 of 2,047), ``store-tb-handoff`` (the precoder freeze counterexample) and the Murphi models, which check the freeze rule.
   * - S3
     - After an odd number of host accesses to core_clk registers the request toggle rests at 1. A core_clk reset alone returns the stored copy to 0, and the last write (a capture start) is replayed when reset ends. With an even count nothing happens, so a reset test can pass by parity.
     - major
     - Both ends of every register handshake are reset when either domain is reset, and an access that the reset interrupts returns an error status.
     - ``host-link-reset`` runs every case at three and four accesses with the last access a capture-arm write. It passes 82 checks with the shared reset, and the plain toggle variant fails 17, including the three-access replay.

Changes since the reviews
-------------------------

Four later changes alter the design that was reviewed. None of them has had a review of its own yet, and each is covered only by the checks named here.

- The QR engine's update grid went from 37 to 25 bits and its dot-product combine from 40 to 24 bits, and g is shifted before the product where a_j has the larger bound. The model changed with the RTL, the precision table of the QR section was measured again and the EVM bars still hold (``qr-model-test``, ``qr-tb``, runs/evm-2).
- The handoff takes its go decision first in its cycle, from flip-flops and a registered copy of the store's load flags, so a job starts one cycle after the event that allows it. The register model follows the new order and all three models pass with their planted faults (handoff section).
- The precoder paces its groups to the TX link's rate instead of the release's, and the detector drops a group with a missing word (``pre.pace``, ``det_gap``, runs/top-tb-2).
- Frames can have fewer than 20 slots in simulation (``SLOTS``), and the TX link and up link compare slots modulo the frame length (``top-tb``, runs/top-tb-3).

Review of the fault, crossing and PHY management changes
--------------------------------------------------------

Three later changes were reviewed by reading and with small simulations of copies of the RTL, by a reviewer who had no part in them and was given the requirements, the plan and the changed documents and RTL: the TX side's own mute when ``sys_clk`` stops (with the PLL locks latched on ``sys_clk``), the rule for resets of a crossing (registered ``pulse_sync`` outputs, the FIFO's read side on a synchronized write reset, the ``core_clk`` reset copies) and the MDIO master. The review found the three faults below. It recomputed and found sound the watchdog bound (70 ``lane_clk`` cycles, 0.57 us), the path that zeroes the payload with no clock edge when ``sys_clk`` stops and the reference is lost, the fault monitor's least toggle counts, the crossing rule for ``pulse_sync`` and the FIFO read side, the ``core_clk`` reset copies (no sample different from ``core_rst`` over 2,000 random reset pulses), the MDIO frame, MDC period and I/O margins, and the decode of 0x000C to 0x000F. It did not check how long the PLL's lock output takes to fall after a loss of the reference, runt pulses on ``osc_clk``, the handoff protocol or the frame timing margins.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hard mute shorter than one block is not held to the slot start. The TX link's header takes the mute level only in the one ``lane_clk`` cycle of 16 that feeds a block load. A 5 ns glitch of PLL B's lock (two ``sys_clk`` cycles of ``hard_mute``) or a trigger one ``ref_clk`` cycle past its window clears part of the block in flight through the asynchronous clear, and every later header of the slot reads ``MUTE`` = 0. The specification lifts the hard mute only at the next TX slot start.
     - major
     - The TX link keeps every cycle of the mute level in a register until a block load has taken it, so the header holds ``MUTE`` to the next slot start, and a load while the mute synchronizer is set loads zero. The fault monitor holds ``hard_mute`` for 34 ``sys_clk`` cycles (272 ns) after its sources clear, longer than two TX blocks (260 ns), so the payload clear lets go only after the header and the loads are muted.
     - ``tx-tb-tx_link`` (``tx.short_mute_held``: a two-cycle hard mute at each of the 16 phases of a block; it failed on the link before the change, first at ``seq 9 slot 8 block 1001: MUTE 0, 18 edges after a 2-cycle hard mute at phase 0``, and fails on the planted fault ``no_mute_latch``) and ``host-fault-tb`` (a 5 ns glitch of PLL B's lock must hold ``hard_mute`` 35 cycles; it held 3 before). The review's system-level sweep through the real fault monitor into the link was not written.
   * - R2
     - A FIFO writer whose clock is stopped through a read reset loses writes without a count. ``wr_full`` keeps its old value while the write clock is stopped, the first write after the clock returns is accepted into a pointer still held in reset, and the next refused write is not counted because ``wr_drop`` is held low during the write side's reset (9 words offered, 6 received, 1 drop counted in the review's simulation at 122.88 and 92.16 MHz). This applies to the radio RX link and the user down link, whose writers run on the far end's clocks. ``pulse_sync``'s ``src_busy`` has the same pattern by reading.
     - minor
     - Not fixed. It needs the far end's clock to stop, a ``core_clk`` reset during the stop and a write within two edges of the clock's return (the radio RX link's own bench saw the link stay locked over a 20 us stop, so the last is possible). The suggested fix, counting every write offered while the write side is in reset, would change the drop counters during every reset of the other side. It is listed in the README's known issues.
     - No bench yet. The review's case (stop the write clock with ``wr_en`` high, reset the read side, restart) is the test to write.
   * - R3
     - The clock and reset plan gave the third edge as the release of every domain reset, while ``lane_clk`` and ``core_clk``, whose copies have a carry stage, release on the fourth.
     - minor
     - The plan now gives the fourth edge for those two domains.
     - ``io-ring-sim`` counts every sample in which a copy differs from its domain reset. No bench checks the release edge itself.
