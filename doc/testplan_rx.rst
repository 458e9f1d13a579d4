Radio RX link testbench from the specification
==============================================

The testbench ``tb_radio_rx`` (tests/rx_link) drives ``rx_link`` as the card builds it: the radio RX clock path of the clock module (``ECLKSYNCB``, ``CLKDIVF``, ``gear_sync`` and ``reset_sync`` with 16 copies), 14 receive lanes, and ``regs_rx`` behind a ``reg_link_host`` on sys_clk, so that every register is read through the handshake. Its expectations come from the link block, training and radio link parts of the interface note, its rx_sclk register table, and the receive-link section of the specification. We read the unit's RTL (``rx_link``, ``lane_rx``, ``lane_train``, ``lane_front``) only for its port list, and the testbench shares no file with the top-level receive-link bench in tests/top.

Each run ends with one line per check, ``PASS`` or ``FAIL`` with the number of evaluations, and a last line ``N passed, M failed`` that counts checks. Every step of a case names its checks when it starts, and a named check that was never evaluated counts as failed. A run that does not reach the end of its case file before the case's time limit fails ``rx.run_to_end``.

Set-up
------

The radio model sends 64-bit lane words at 491.52 Mb/s, most significant bit first, and a forwarded 245.76 MHz clock whose edges fall in the middle of each bit. It builds every header from the interface note (sync, 28-bit field with CRC-4) and fills data blocks with 35 samples, each a hash of frame, slot and sample index, so a sample in the wrong place never matches. It sends training blocks until it has seen our ``rx_lock`` in 64 consecutive blocks, read with a delay of two blocks as the TX link would carry it. Its slot and block follow time, so a clock gap skips blocks.

Every data transition of a lane is delayed by that lane's skew and moved by a uniform random jitter of up to the case's limit (250 or 300 ps). The jitter closes the eye to about 1.4 ns, so each lane has an eye centre of its own, and the testbench predicts it from the skew.

Under Verilator, the ``DELAYF`` model of ecp5_sim.sv waits out its delay inside its process and misses the pad changes made meanwhile. We first built the bench on ``lvds_rx_lane``. Lanes whose eye centre lay above tap 81 then lost header bits and ALIGN timed out after every sweep. A directed run (not committed) gave 13 wrong bits out of 64 at tap 100 and none at tap 60. The bench therefore builds each lane from its own delay line (tests/rx_link/bench_rx_lane.sv), which keeps every pad change in a queue and takes its taps and ``CFLAG`` from the model's rules, and from the model's ``IDDRX2F``, wired as ``lvds_rx_lane`` wires it.

sys_clk runs at 125 MHz and core_clk at 92.16 MHz. ``sched_type`` is the reset schedule. A domain reset sets ``domain_rst_req`` bit 4 of the clock module's gear sequence and reset synchronizer. Register accesses start from a driver clocked on sys_clk, because a bench process woken by a signal of another clock resumes one evaluation late under Verilator.

Samples are checked word by word at ``smp_valid``. A word must carry exactly what was sent in the blocks that its index names. All its blocks must have been sent as good data blocks, and consecutive ones where it spans two. Its key (block sent, index) must increase. A block is required when it was sent as data while we were locked, its own header and the next one were clean, and no injected disturbance covers it. Every word made only of required blocks must come out.

Cases
-----

Results are from ``make rx-link-tb`` and ``make rx-link-tb-reset`` on commit 9e944a5 (Verilator 5.046).

=============  ==============================================================================  ==========================
Case           Content                                                                          Result
=============  ==============================================================================  ==========================
skew_spread    skews rising with the lane from 0 to 4,060 ps, jitter 300 ps, from slot 19      36 passed, 0 failed
               through the frame wrap, registers after lock and 1,200 blocks later
header_fields  skews 0 to 4,060 ps in no order with lane 0 at 2,030 ps, 5 CRC errors, a BLOCK  37 passed, 0 failed
               of 3,900 and a SLOT of 25 with good CRC, EPOCH 0 to 1 to 2, CAL 1, MUTE
               cleared, the radio's own LOCK clear for 20 blocks
wander         every lane drifts in a 300 us triangle of 250 to 500 ps peak, alternate lanes   36 passed, 0 failed
               in opposite directions, over 4,500 blocks of traffic
slip           lane 5 one bit later from a block boundary in mid-traffic (400 to 2,434 ps)     37 passed, 0 failed
clock_gap      a 20 us stop at a block boundary, then a 5 us stop 30 bits into a block with    38 passed, 0 failed
               the return at a block boundary
domain_reset   rx_sclk reset alone for 40 us in mid-traffic, an access cut by the reset, one   41 passed, 1 failed
               while the domain is held, one in the first sys_clk cycle after the reset
=============  ==============================================================================  ==========================

Figures from these runs:

- Lock came 74,094 to 74,478 rx_sclk cycles after the reset release or the loss of lock, against 77,520.
- After the slip, lock fell 575.7 ns after the last good header. After the second clock gap, it fell 514.7 ns after the return. The bound is 618.5 ns.
- The link stayed locked over the block-aligned gap, and the relocks after the slip, the second gap and the reset came 74,336, 74,472 and 74,475 cycles after their start.
- The first access after the reset ended OK with ``RX_RELOCKS`` 0 after 39 sys_clk cycles.
- ``make rx-link-tb`` took 97 s of wall time and ``make rx-link-tb-reset`` 46 s, both with their builds.

Bounds
------

The figures that the checks use are derived here once.

- Lock: the sum of the step maxima of the lock procedure, 16 + 3,072 + 70,300 + 2,064 + 1,024 + 20 + 1,024 = 77,520 rx_sclk cycles from the release of rx_rst or the fall of ``rx_lock`` to its rise. Each step is also held to its own bound: eye search (LOAD to CENTRE) 75,452, aligning (ALIGN and DESKEW) 1,044 and LOCKING 1,024 cycles.
- Realignment: within one frame (10 ms) of the link's return, from the requirements.
- Loss of lock: four blocks (520.8 ns) after the last good header, plus 12 rx_sclk cycles (97.7 ns) of our own for the lane delay, the gearbox and the header pipeline, so 618.5 ns.
- First access after a reset: 160 sys_clk cycles, the host test plan's reading of "about 150".
- Eye centre: within 2 taps of the centre of the longest run of good taps that the skew and the jitter predict. Runs whose lengths differ by 2 taps or less are a tie within the jitter, and the centre of either is accepted.
- Status: a changed block position must name a good block that left the radio less than three blocks of line time earlier.

Checks
------

The CI list (tests/rx_link/faults.txt) runs in ``make rx-link-tb``. The full list (tests/rx_link/faults_full.txt) runs in ``make rx-link-tb-faults``, part of ``make full``. Each planted fault changes what the monitor sees of the unit, the stimulus against what the monitor expects, or the case itself, and must raise the failure count of its check above that of the clean run of the same case. Every fault of both lists was seen to do so on commit 9e944a5, the 35 of the full list in 295 s.

==========================  ===============================================================  ====================
Check                       Passes when                                                      Fault
==========================  ===============================================================  ====================
rx.lock_time                lock within 77,520 rx_sclk cycles of its restart                 slow_lock
rx.step_time                each training step within its own bound                          long_step
rx.train_step               ``train_step`` one-hot, bit 3 equal to ``rx_lock``               step_twohot
rx.realign_frame            lock within 10 ms of the start or the link's return              late_return
rx.loss_detect              ``rx_lock`` falls within 618.5 ns of the last good header        lock_stuck (CI)
rx.lock_kept_gap            no loss of lock over a block-aligned clock gap                   gap_unaligned
rx.lock_loss_events         falls of ``rx_lock`` outside resets equal the losses caused      extra_fall
rx.far_lock_cleared         ``far_lock`` clear from the second cycle of ``rx_lock`` clear    far_lock_stuck
rx.far_lock_stable          ``far_lock_stable`` equals the radio's LOCK once it trains no    stable_flip
                            more
rx.far_mute_reset           ``far_mute`` set in reset                                        mute_clear
rx.position                 a new ``last_slot``/``last_block`` names a good block sent       position_ahead
                            within three blocks
rx.header_status            ``far_lock``, ``far_train``, ``far_mute``, ``rf_epoch``,         header_cal
                            ``cal_echo`` equal that block's header
rx.relock_first_header      one ``rf_relock`` after the first lock out of reset              relock_missing
rx.relock_epoch             one ``rf_relock`` within 4 blocks of an EPOCH change             relock_missing (CI)
rx.relock_core              one ``core_rf_relock`` for each ``rf_relock``                    core_relock_missing
rx.relock_event             ``rf_relock`` count equals resets plus EPOCH changes             relock_missing
rx.samples_exact            every word equals the samples sent at its index                  data_bit (CI)
rx.samples_complete         every word of required blocks comes out                          drop_word (CI)
rx.samples_order            word keys increase                                               repeat_word
rx.bad_blocks_dropped       no word from a training, failed or cut block, or from a block    keep_bad_block (CI)
                            whose next header was bad
rx.word_blocks_consecutive  a word spanning two blocks took consecutive sent blocks          join_gap
rx.index_range              index a multiple of 3 below 134,400, slot below 20               index_range
rx.sample_type              ``smp_type`` equals the schedule's type of the slot              type_wrong
rx.no_samples_in_reset      ``smp_valid`` low at every core_clk edge in reset                valid_in_reset (CI)
rx.register_port_in_reset   ``link_ready`` low and ``link_ack`` still in reset               ready_in_reset
rx.reg_status               ``RX_STATUS`` bits against the radio's fields, LOCKED state,     status_bit
                            unused bits 0
rx.reg_position             ``RX_POSITION`` names a block sent during the read               position_old
rx.reg_crc_errors           ``RX_CRC_ERRORS`` equals the failed CRCs and indices sent        crc_uncounted (CI)
rx.reg_lock_losses          ``RX_LOCK_LOSSES`` equals the losses caused                      loss_uncounted
rx.reg_fifo_drops           ``RX_FIFO_DROPS`` 0                                              fifo_drop
rx.reg_relocks              ``RX_RELOCKS`` equals first headers after reset plus EPOCH       relock_count
                            changes
rx.reg_bad_address          0x4006 and 0x401E end ``BAD_ADDR``                               bad_address_ok
rx.reg_write_ignored        a write to ``RX_CRC_ERRORS`` ends OK and changes nothing         write_sticks
rx.lane_tap_register        ``RX_LANE`` tap equals the lane's delay tap                      tap_offset (CI)
rx.lane_tap_centre          tap at the predicted eye centre                                  skew_shift
rx.lane_slip_register       ``RX_LANE`` slip equals the gearbox's slip                       slip_off
rx.lane_deskew              every lane's header lands in the same cycle (slip, lag from      word_delay_off
                            skew and tap, and 4 x word delay agree)
rx.lane_unused_bits         ``RX_LANE`` bits not listed read 0                               lane_bit7
rx.access_aborted           an access cut by the reset ends ``ABORTED``                      late_cut
rx.access_in_reset          an access to the held domain ends ``TIMEOUT``                    short_hold
rx.access_after_reset       access in the first cycle after the reset ends OK, 0, within     access_in_reset (CI)
                            160 cycles
rx.status_after_reset       ``RX_STATUS`` after the reset: not locked, MUTE set, not LOCKED  status_locked
rx.counters_after_reset     ``RX_CRC_ERRORS`` and ``RX_LOCK_LOSSES`` 0 after the reset       counter_kept
rx.run_to_end               the case file ran to its end within its time limit               short_limit
rx.script                   every step of the case file is known                             bad_step
==========================  ===============================================================  ====================

Two failing lines from the fault runs, as examples::

    FAIL rx.samples_exact at 617.334 us: slot 1 index 2034: got 606b6e87763afc6d35, sent 606b6e87761afc6d35
    FAIL rx.loss_detect at 659.868 us: slip: lock held 20 blocks after the last good header

Listed miss
-----------

In the domain reset case, ``smp_valid`` is high at the first core_clk edge after rx_rst rises::

    FAIL rx.no_samples_in_reset at 644.808 us: smp_valid with slot 1 index 45819, 3.9 ns after rx_rst rose

The receive-link section says that a reset of rx_sclk alone holds the read side of the sample FIFO in reset as well, so that the words in flight are lost and ``smp_valid`` stays low. On the RTL of commit c70c2c5 one word still left in the first core_clk cycle of the reset. Since the FIFO's read side takes the write reset through a synchronizer (clock and reset plan), three words leave, 3.9, 14.8 and 25.6 ns after rx_rst rises, all of them words written before the reset. ``rx-link-tb-reset`` runs that case alone and is listed in tests/known_misses.txt. Every other check of the case passes.

Readings of the specification
-----------------------------

Where the documents are silent or loose, we chose the reading below.

- ``train_step`` and ``RX_STATUS`` bits 15:12 list eye search, aligning, LOCKING and LOCKED in that order, which we take as bits 0 to 3. The step times agree with it.
- ``far_lock`` is "cleared while ``rx_lock`` is clear". The unit clears it one rx_sclk cycle after ``rx_lock``. We allow that cycle, because every reader synchronizes the level.
- ``RX_POSITION`` gives the position of the last good header, since status is taken only from good blocks.
- The loss of lock is given as four blocks after the last good header, without the pipeline. The 12-cycle margin above is ours.
- When the forwarded clock stops, a lane that lags the clock by L bits loses the last L bits of the block before the stop and reads the held level in their place. The header after the gap is intact, so the unit takes that block with those bits wrong, and the specification says nothing about it. We do not compare that one block.
- The first cycle after a reset is the first sys_clk cycle in which rx_rst reads low.

Not covered
-----------

- The card's ``lvds_rx_lane`` and the ``DELAYF`` model are not in the bench (see Set-up). Other Verilator benches that use them can lose data whenever a lane's delay passes 81 taps.
- ``RX_LANE`` bit 16 (``lane_at_end``) is not checked, because the documents do not say whether CENTRE's return to tap 0 is a load.
- No training attempt fails. DESKEW and LOCKING failures, the ALIGN time-out, a lane without an eye and the restart after eight failed COARSE taps are not driven.
- FIFO drops are never provoked, and ``RX_FIFO_DROPS`` is only read as 0. A core_clk reset alone is not run.
- The wander stays inside the eye. Drift beyond it, which the unit does not follow until the next loss of lock, is not run.
- The jitter is uniform and independent for each transition, so the eye edges are sharper than on a board.
- The faults are planted in the bench. No mutant of the unit's RTL was run, because we did not read it.
