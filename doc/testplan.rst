Top-level test plan
===================

The top-level testbench ``tb_top`` (tests/top) puts ``mimo_top`` between models of everything the card is wired to: the radio with its reference and frame trigger, the L2 processor and an RGMII host. Python makes the radio's samples and the L2's QAM indices from the reference model, the SystemVerilog models play them at the pins, and Python compares what the card sends back with the model chain, bit for bit. Smaller benches bring up the models, the host driver and the radio receive link alone.

Models
------

- Radio (``radio_model``). Sends 14 lanes and a forwarded 245.76 MHz clock in the link block of the interface note: training until the card reports ``LOCK`` in 64 TX headers in a row, then blocks with ``BLOCK``, ``SLOT``, ``LOCK``, ``EPOCH``, ``CAL`` echo and CRC-4, 35 samples a block in slot order. RX link slot s starts L_rx = 80 us after air slot s. Lane l is delayed by (5 l mod 14) / 13 of two bit periods, so one lane carries 0 ps, one 4,069 ps and the others lie between. Clock and data share a phase wander, a triangle of 1.5 ns peak and a 20 ppm slope, against the reference. The receiver locks on the card's TX lanes by sync, CRC and the training pattern, checks every header's slot and block against the radio's own air timing minus L_tx = 80 us, and records each slot's samples. A slot whose TX headers carried ``CAL`` gets the model's calibration response on the RX link, as the radio would measure it. The radio holds two sets of transmit and receive factors and plays the samples of the set in use. A relock changes the set from the next RX block, with ``EPOCH`` or without it, and the radio records the set of every RX slot it sent.
- L2 (``l2_model``). Sends the user down link on 2 lanes with the same skew rule and its own wander: training until the card reports ``LOCK``, then a window of 3,840 blocks for every downlink slot, opened 25 us before the slot's TX link start (the interface allows 19.5 to 35 us), with data blocks by group and spare blocks carrying the slot. Its receiver takes the user up link, checks the block types, the spare blocks and the window length, and records each window's soft symbols. Data blocks that follow the up link's training without a window start belong to a window whose start went out as a training block, as the transmit-link section allows, and are counted as one window lost to training. Spare-block errors of a window cut by a loss of lock are left out, since the block on the lanes when ``lane_clk`` is reset is cut and its payload has no check.
- Reference (``ref_source``). 30.72 MHz and one trigger a frame, the first at 300 us. The bench can stop the clock and the triggers and start them again on the same grid.
- Host (``rgmii_host``). Register reads and writes in UDP frames at the RGMII pins, with RXC 2 ns after the data as an RGMII-ID PHY sends it.
- Scenario (``scenario.py``). Draws the channel, radio factors, user data and noise with the model's own functions (``channel``, ``qam``, ``pilots``), quantizes the samples to 12 bits and writes one file a slot of the frame, and for a relock a second set of factors with its own uplink samples and calibration response. Every frame repeats the samples and indices of its slot numbers. The checker (``check.py``) repeats the draw from the same seed and runs estimator, ``qr_weights_blocks``, detector, precoder, scale and correction.

Short frames
------------

The CI benches build the card with ``SLOTS`` = 4 (``+define+TB_SLOTS=4``, which the models and the bench take as the frame length) and run three frames or more of four full-length slots, a trigger every 2 ms. The specification's timing section defines the short frame. ``top-tb``, ``top-tb-ref``, ``top-tb-osc`` and ``top-tb-switch`` use the schedule P D U D after a first trigger at 300 us, and the two recovery runs below use P U D D.

``make top-tb`` plays 12 slots (6.33 ms of simulated time):

=====  ====  ===================================================================================
Slot   Type  Purpose
=====  ====  ===================================================================================
0      P     links train and lock, the pilot is lost
1      D     no frame timing at its freeze, so not used, and its window is dropped
2      U     no weights, every soft symbol zero
3      D     converted to calibration, TX pilots compared with the model, response played back
4      P     weight set timed against the 0.25 ms bar
5      D     precoded with the set of slot 4 and the table of slot 3, window 12 us late and three
             down-link blocks with a parity error
6      U     detected with the set of slot 4, ``qr_clk`` reset in traffic, relock 40 us before
             its RX slot ends
7      D     relock 40 us into the slot with ``EPOCH`` and new factors: data before it bit-exact,
             zero from one symbol after it
8      P     no weights, the first pilot with the new factors
9      D     converted to calibration with the new factors
10     U     detected bit-exact with the set of slot 8, four RX headers of lane 5 corrupted
11     D     data again, bit-exact with the set of slot 8 and the table of slot 9
=====  ====  ===================================================================================

``make top-tb-ref`` plays 14 slots (7.33 ms) with the reference lost in slot 7:

=====  ====  ===================================================================================
Slot   Type  Purpose
=====  ====  ===================================================================================
0-6          as in ``top-tb`` without the errors, the late window and the resets, slot 5 and 6
             bit-exact
7      D     reference, trigger and the radio's link stopped 100 us into the slot, back 1 us
             before the trigger of slot 8 with new radio factors and no ``EPOCH`` change
8      P     the trigger arrives while PLL A relocks, the pilot is lost
9      D     frame timing not yet valid, not used
10     U     no weights, every soft symbol zero, four RX headers corrupted
11     D     converted to calibration with the new factors
12     P     weight set with the new factors
13     D     data again, bit-exact with the set of slot 12 and the table of slot 11
=====  ====  ===================================================================================

``make top-tb-osc`` plays 20 slots (10.33 ms) and stops ``osc_clk``, the ``sys_clk`` pin, three times. The bench holds the host port off during each stop, because no reply can come.

=====  ====  ===================================================================================
Slot   Type  Purpose
=====  ====  ===================================================================================
0-6          as in ``top-tb-ref``, slot 5 and up window 6 bit-exact
7      D     A: ``osc_clk`` stopped high 100 us into the slot, with TX unmuted, for 150 us
9      D     B: ``osc_clk`` stopped low 100 us into the slot in the same instant as the reference,
             the trigger and the radio's link. The reference returns 1 us before the trigger of
             slot 12 with new radio factors, so PLL A locks again while ``osc_clk`` is stopped,
             and ``osc_clk`` returns 100 us into slot 12
13     D     muted, no weights or table measured after the loss
15     D     C: ``osc_clk`` stopped 1 us before the slot's TX link start for 150 us, in the slot
             that calibrates with the new factors
16     P     weight set with the new factors
17     D     data again, bit-exact with the set of slot 16 and the table of slot 15
19     D     as slot 17
=====  ====  ===================================================================================

The loss of the reference resets the ``core_clk``, ``lane_clk`` and ``qr_clk`` domains through the PLLs, but not their host settings. Before the loss the bench writes a capture setting and ``QR_MODE`` = 3 on top of its own schedule, and after the return it reads the schedule, the capture setting and ``QR_MODE`` back without writing anything. The card realigns with no host action.

``make top-tb-switch`` runs the ``top-tb`` scenario twice without its late window and ``qr_clk`` reset, each time with a relock at a reader's slot switch. ``EPOCH`` reaches the core only with an RX header, once a block of 1.14 us, so the bench forces the RX link's relock output in the core high for one core_clk cycle, counted from the reader's switch a slot before, while the radio changes to its second factors. The two positions are those where the store sweep found the relock refusing the first request after the switch:

- precoder, ``wset_invalidate`` 16 cycles after its ``pre_slot_start`` into slot 7, one cycle before its first request of the slot (15 before the crossings registered their pulses, which moved the first request from 16 to 17 cycles after the copy of ``pre_slot_start`` that the bench watches; at 15 the set was dropped before the request and nothing was refused),
- detector, ``wset_invalidate`` 4 cycles after ``det_slot_start`` into uplink slot 6, one cycle before its first request.

The bench checks that ``wset_invalidate`` came at that distance, that the reader's request was refused and that no load of that reader stayed open over 60 cycles to the end of the slot. The counter checks take the forced relock as no ``EPOCH`` change (``RX_RELOCKS``) and its refused request as the one ``READER_ERRORS`` count of the run; before they did, both runs failed on those two counters. The checker's relock, stale data and resume checks apply as in ``top-tb``.

Recovery runs
~~~~~~~~~~~~~

Two runs of 20 slots (10.33 ms) on the schedule P U D D check how the card comes back from timing events. The L2 opens every window 22 to 32 us before its TX slot, drawn from the bench's seed (``+seed``), and the bench prints every time it draws. The first table below is ``make top-tb-unclaimed`` (seed 22):

=====  ====  ===================================================================================
Slot   Type  Purpose
=====  ====  ===================================================================================
2      D     converted to calibration
4      P     weight set
6      D     data; ``DOMAIN_RESET`` = 0x2 (``lane_clk``) written 117 to 222 us into the TX slot
             and 0 written 2 to 10 us later
7      D     frame timing invalid at the TX slot start, the window is not claimed
8-9    P, U  no window
10     D     its window must be sent whole, with no ``QAM_MISSING`` or ``DN_FIFO_DROPS`` count
             between slot 9 and the end of its release
14     D     ``DOMAIN_RESET`` = 0x1 (``ref_clk``) 117 to 222 us into the TX slot, 0 written 1 to 6 us
             later
15     D     window not claimed
16     P     the trigger re-phases the frame counter, the pilot may be lost
17     U     the TX counter jumps at the air slot start, in the middle of the TX slot
18     D     as slot 10, and its block 0 is the first unmuted TX block after the reset
=====  ====  ===================================================================================

``make top-tb-ref-mid`` (seed 23):

=====  ====  ===================================================================================
Slot   Type  Purpose
=====  ====  ===================================================================================
1      U     the reference and the radio's link stop 135 us into the air slot for 60 us, while
             the trigger keeps its own time, so the first trigger after the return comes
             1,305 us later. The radio returns with new factors.
4      P     the first trigger after the return
6-7    D     calibration with the new factors, then no weights
8      P     weight set with the new factors
10-11  D     data again, bit-exact
12     P     trigger left out (hard mute)
16     P     the next trigger 1 to 5 us late, a whole number of reference cycles, and the grid
             stays there. The radio moves its air timing with it while the card is muted
17     U     the TX counter jumps at the air slot start
18     D     its block 0 must be the first unmuted TX block since the missing trigger
=====  ====  ===================================================================================

The slots from each event to the realignment are left out of the data, counter and switch comparisons, as around a domain reset.

The long run (``make top-tb-full``, 20-slot frames) plays the 20 slots of one frame: corrupted headers in slot 6, a ``qr_clk`` reset during the set of pilot slot 7, a late window in slot 9, ``core_clk`` in slot 11, the radio's link clock stopped for 100 us in slot 12, ``lane_clk`` in 14, ``rx_sclk`` in 16, ``dn_sclk`` in 17 and ``ref_clk`` in 19, and ``eth_rx_clk`` in slot 3.

Checks
------

==================  ====================================================================================  ==========
Check               Passes when                                                                           Bench
==================  ====================================================================================  ==========
lock                the card reports radio RX lock, leaves TX training and reports user-down lock         tb_top
                    before RX slot 1
registers           identity, schedule write and read-back, ``L_TX`` reset value 9,830                    tb_top
soft symbols        every soft symbol of an uplink window equals the model's detector output on the       check.py
                    weights of the latest pilot whose set was complete before the slot, from the
                    factors the radio played; vectors that touch a corrupted RX header are left out
                    and counted
no weights          an uplink window without a valid set is all zero                                      check.py
TX samples          every sample of a downlink slot equals the model's precoder, scale and correction     check.py
                    on that set and the measured table
calibration         the TX samples of a calibration slot equal the model's pilots                         check.py
lost indices        indices of a block with a parity error are sent as zero symbols in their place        check.py
late window         a window 12 us late loses its vectors from the predicted one on, as zero symbols      check.py
zero offset         bit-exact samples and soft symbols with the lane skew up to 4,069 ps                  check.py,
                                                                                                          tb_rx_link
frames              all of the above in the second and third frame, with slot numbers that wrap after     check.py
                    slot 3
relock              in the slot of an ``EPOCH`` change the vectors sent before it are bit-exact and no    check.py
                    vector is nonzero from one symbol (71.4 us) after it; in the uplink slot the soft
                    symbols 10 us before it are bit-exact and those 10 us after it zero. A relock
                    from the precoder's slot start on belongs to that TX slot, and one before the
                    slot's first vector leaves nothing to compare before it
switch relock       the forced relock lands at its distance from the reader's switch, refuses the         tb_top
                    reader's first request after it, and no load of the reader is open over 60 cycles
stale data          after a relock or a loss of the reference a downlink slot without a set and a table   check.py
                    both measured after it sends no nonzero sample, and the first slot with both is
                    bit-exact
reference loss      ``FAULT_LIVE`` shows ``HARD_MUTE`` and PLL A unlocked within one symbol of the        tb_top,
                    loss, no nonzero TX vector one symbol after it, unmuted TX blocks at their            check.py
                    positions within one frame (10 ms) of the return, the first of them a block 0
osc_clk stop        after each stop no TX block with a nonzero payload reaches the radio and no payload   tb_top,
                    register of the TX link reads nonzero (sampled every 20 ns), from one symbol          check.py
                    (71.4 us) after the stop to the return; an unmuted TX block within one frame
                    (10 ms) of the return; ``FAULT_STICKY`` shows ``SYS_CLK_LOST`` after A and C and
                    PLL A unlocked after B; the slot of B is checked as for a loss of the reference
set time            the QR set counter steps within 250 us of the pilot's end on air (slot start plus     tb_top
                    71.875 us), polled over the host port, so the time is late by up to one poll
switch              TX late and missing words, up late and missing vectors, RX and down FIFO drops        tb_top
                    and lock losses do not change across the TX slot of a downlink slot after an
                    uplink slot
TX position         every TX header's slot and block match the radio's air timing minus L_tx, and the      tb_top
                    offset varies by less than 1 ns (4.5 ns with a link reset)
mute                a TX block with ``MUTE`` carries a zero payload, except one cut short at a jump of    tb_top
                    the TX count (counted apart)
mute lift           ``MUTE`` clears only at block 0 of a TX slot: an unmuted block other than block 0     tb_top
                    must follow an unmuted block with the next count. A block after a jump of the
                    count or after a muted one must be a block 0. Blocks the radio missed are counted
                    on from the last one it took, and a gap that holds a block 0 is not judged
unclaimed window    after a ``lane_clk`` or ``ref_clk`` reset that leaves a downlink window unclaimed,    tb_top,
                    the next downlink window is sent bit-exact in full, ``QAM_MISSING`` and               check.py
                    ``DN_FIFO_DROPS`` do not step over it, and the first unmuted TX block after the
                    reset is a block 0 at its position
reference gap       after a 60 us stop of the reference in mid-frame no TX block is unmuted before the    tb_top
                    first trigger after the return, the first unmuted block is a block 0 at the
                    trigger's timing within one frame (10 ms) of the return, and no unmuted block
                    is off its position
late trigger        after a missing trigger and one 1 to 5 us late, the first unmuted TX block is a       tb_top
                    block 0 at the new timing
up-link format      block types, spare blocks, slot index, window length 3,840, every uplink slot's       tb_top
                    window received or lost to training
counters            4 RX CRC errors and 3 down-link parity errors counted                                 tb_top
event counters      each of the 20 counters below reads as expected once the links are up and at the      tb_top,
                    end, and ``EST_PILOTS`` and ``SETS_PUBLISHED`` after each pilot's estimate             check.py
domain reset        a read while the domain is held gives ``TIMEOUT``, the read straight after the        tb_top
                    release gives OK with the reset value or ``TIMEOUT``, and the next read gives OK
                    with the reset value; a QR set in progress is not published
==================  ====================================================================================  ==========

The bench ends every run with ``$finish`` and its own count. ``check.py`` adds that count to its own and prints the last line, ``N passed, M failed``, and its exit status decides the make target.

Domain resets go through the ``DOMAIN_RESET`` register (0x0007), held for 5 us. The release is a write of 0 followed in the next frame by a read of the domain, and the card executes that read straight after the write, so it meets the domain in the cycles after its reset ends. It is not aimed at one chosen cycle. ``ref_clk`` has no register block, so its reset is followed by a ``lane_clk`` read. ``eth_rx_clk`` is not held through ``DOMAIN_RESET`` (its bit only pulses the reset for 64 ``sys_clk`` cycles), so the bench forces the domain's reset synchronizer chain (``u_top.u_clocks.u_eth_rx_rst.chain``) and lets the clock shift it out.

We first forced ``u_top.domain_rst_req`` instead. In Verilator the forced value stayed on that net after the release, because its driver (a register of ``regs_sys``) is written only by the host, so the domain stayed in reset. We replaced that method, and no result in this plan comes from it.

Event counters
--------------

The bench reads 20 counters of the real register blocks over the host port. Fifteen are the event counters of the units: ``EST_PILOTS``, ``EST_DROPS``, ``SETS_PUBLISHED``, ``SETS_DISCARDED``, ``DET_OVERRUNS``, ``PRE_DROPPED``, ``PRE_OVERFLOWS``, ``TX_CLIPPED``, ``CAL_FAILURES``, ``TX_FIFO_DROPS``, ``UP_FIFO_DROPS``, ``QAM_MISSING``, ``QAM_LATE``, ``QAM_UNMATCHED`` and ``RX_RELOCKS``. The other five are the stream and reader counters at 0x1010 to 0x1014. Each is read once the links are up, just before the traffic starts, and again at the end of the run. ``EST_PILOTS`` and ``SETS_PUBLISHED`` are also read 70 us after each pilot's RX slot has carried the pilot, when the estimate is complete and its weight set is not yet. ``check.py`` derives the expected counts from the scenario, the radio's record of the TX link and the model. Once the links are up every counter reads 0, except ``SMP_WORDS`` (1 to 44,800) and ``RX_RELOCKS`` (1, the first header).

==================  =======  ==========================================================================
Counter             Address  Expected at the end of a run without resets
==================  =======  ==========================================================================
``SMP_WORDS``       0x1010   between the words of the RX slots wholly inside the run, less 140 words for
                             each corrupted header, and those of every RX slot that overlaps it
``TX_WORDS``        0x1011   44,800 for each downlink or calibration slot that the radio received
                             unmuted
``SOFT_VECTORS``    0x1012   8,400 for each uplink and pilot slot after the lock, less the vectors of
                             the detector groups that meet a corrupted RX header
``QAM_VECTORS``     0x1013   8,400 for each downlink or calibration slot sent
``READER_ERRORS``   0x1014   0
``EST_PILOTS``      0x1018   the pilot slots received whole after the lock
``EST_DROPS``       0x1019   0
``SETS_PUBLISHED``  0x101A   the weight sets that the QR set counter showed
``SETS_DISCARDED``  0x101B   the ``qr_clk`` resets during a set
``DET_OVERRUNS``    0x1020   0
``PRE_DROPPED``     0x1021   0
``PRE_OVERFLOWS``   0x1022   0
``TX_CLIPPED``      0x1023   0 when the model clamps no component of the compared slots, else 1 to the
                             model's count
``CAL_FAILURES``    0x1024   0
``TX_FIFO_DROPS``   0x1028   0
``UP_FIFO_DROPS``   0x1029   0
``QAM_MISSING``     0x102A   the late window's vectors sent as zero, none in calibration slots
``QAM_LATE``        0x102B   the late window's vectors sent as zero, less those that the model has
                             arriving after the next slot's release starts (none at the L2's timing)
``QAM_UNMATCHED``   0x102C   0
``RX_RELOCKS``      0x4005   1 and one for each ``EPOCH`` change after the last ``rx_sclk`` reset
==================  =======  ==========================================================================

A core_clk reset, also the one of a loss of the reference, clears the core_clk counters. In a run with such a reset, a domain reset other than ``qr_clk`` or ``eth_rx_clk``, or a link stop, the checker counts only events after the reset, gives the pilot, set and stream counts as bounds from the events that are certain and those that are possible, and leaves the counts of FIFO drops, overruns, clipping, calibration failures and the down-link release with an upper bound of 2^32 - 1. ``top-tb-ref`` and ``top-tb-full`` are such runs. ``QAM_MISSING`` keeps its exact count when nothing but a ``qr_clk`` or ``eth_rx_clk`` reset or a relock follows the last such reset or loss, as in ``top-tb-ref``, because a release after the return must find every vector of its window.

A counter wired to another event fails when the two events have different counts in the run. In ``top-tb`` the nonzero counts are ``SMP_WORDS``, ``TX_WORDS``, ``SOFT_VECTORS``, ``QAM_VECTORS``, ``EST_PILOTS`` (2), ``SETS_PUBLISHED`` (2), ``QAM_MISSING`` (3,770), ``QAM_LATE`` (3,768) and ``RX_RELOCKS`` (2). The read after each pilot's estimate tells ``EST_PILOTS`` from ``SETS_PUBLISHED``, and the read once the links are up tells ``RX_RELOCKS`` from both. The other eleven counters read 0 in every CI run, so two of them swapped, or one of them wired to another event that never occurs, would not fail. ``make top-tb-faults-counters`` (``make full``) plants two swaps from tests/top/counter_faults.txt in copies of ``regs_core`` and runs the ``top-tb`` scenario on each:

==================  ==================================================  ==========================================================
Fault               Planted change                                      Failing line
==================  ==================================================  ==========================================================
pilots_as_sets      ``EST_PILOTS`` and ``SETS_PUBLISHED`` swapped       ``FAIL counter EST_PILOTS and SETS_PUBLISHED after the
                                                                        estimate of pilot slot 4: 0 and 1, expected 1 and 0``
missing_as_late     ``QAM_MISSING`` and ``QAM_LATE`` swapped            ``FAIL counter QAM_LATE at the end: 3770, expected 3768``
==================  ==================================================  ==========================================================

The ``missing_as_late`` swap is caught only while ``QAM_MISSING`` and ``QAM_LATE`` differ in ``top-tb``. With no vector missing outside the late window, and no late vector arriving after the next slot's release has started, the two read the same.

The ``TB_FAULT_RELOCK`` run of ``make top-tb-faults-top``, in which the radio changes its factors without changing ``EPOCH``, also fails ``RX_RELOCKS`` (1 read, 2 expected), and tests/top/planted.txt now names that check. ``test_check.py`` also fails the checker on a model-made run with ``QAM_LATE`` and ``QAM_UNMATCHED`` swapped, with two vectors missing in a calibration slot, with the two pilot-time counts swapped, with ``DET_OVERRUNS`` reading the soft-vector count, with ``TX_CLIPPED`` counting before the traffic and with a counter read missing. On the card, only the checks named above and the end checks of ``SETS_PUBLISHED``, ``TX_WORDS``, ``QAM_VECTORS`` and ``QAM_LATE`` (under ``TB_FAULT_TOP``, whose radio misplaces the TX slots) were seen to fail. The checks once the links are up and the end checks of the other counters were seen to fail only in model-made runs, with ``DET_OVERRUNS`` at the end and ``TX_CLIPPED`` once the links are up reading the sample-word count.

A calibration slot releases its vectors but sends pilots, so a vector missing there shows only in ``QAM_MISSING``. The first downlink slot released after a window that no release claimed is such a slot in ``top-tb`` (slot 3, after slot 1) and in ``top-tb-ref`` (slot 11, after slot 9), and the exact count covers it there. ``top-tb-unclaimed`` puts data slots in that place and compares them in full.

Unit benches
------------

==============  ================================================================================================
Bench           Content
==============  ================================================================================================
tb_models       The radio's RX link, skewed and wandering, read back by its own receiver with the skew undone:
                every sample of four slots, 5 corrupted headers counted exactly, header timing within the
                wander. The L2's down link read by a monitor: two windows, a 3 us late window, indices,
                spare blocks, 3 parity errors. The L2's up-link receiver fed with two windows of known soft
                symbols and one corrupted header.
tb_rx_link      ``rx_link`` with 14 ``lvds_rx_lane`` wrappers, the ECP5 models and ``gear_sync``, at skews up to
                4,069 ps and with the wander: lock time, every sample at its index, the words lost around 5
                corrupted headers and no others, CRC count, FIFO drops, an RF epoch change.
tb_links        The clock module, frame timing, ``rx_link``, ``tx_link``, ``up_tx`` and ``dn_rx`` with their lane
                wrappers, and stand-in streams on core_clk where the core would be: TX words of each downlink
                slot from ``pre_slot_start`` at 35 words in 36 cycles, soft-symbol vectors of each received slot
                at the sample rate. Checks lock both ways on both links, TX header positions and timing, every
                TX sample of two downlink slots, ``CAL`` and its echo, RX samples, QAM vectors against the
                L2's indices, soft symbols at the L2, and the links' counters.
tb_host_driver  ``rgmii_host`` against ``rgmii_io`` and ``host_port``: identity, scratch write and read, a
                time-out, the request count.
test_check.py   ``check.py`` on runs made by the model itself: passes the clean run and fails a flipped soft
                symbol, a flipped TX sample, TX samples one position late, a wrong calibration pilot, lost
                indices sent as index 8'h00, a zero prefix without a late window, a failed bench, a
                missing summary line, and a window after an unclaimed window that lost its first two
                vectors.
==============  ================================================================================================

Planted faults
--------------

``make top-tb-faults`` builds each bench again with one fault and requires it to fail: a wrong expected sample in the radio loopback, a wrong CRC on one radio header, a wrong spare flag and a swapped pair of QAM indices in the L2 streams, a late window that is not late, the RX link's samples compared one position early, and a flipped read value in the host driver.

``make top-tb-faults-top`` builds ``tb_top`` four more times, runs the four copies side by side and requires every check named in tests/top/planted.txt to fail:

- ``TB_FAULT_TOP`` (``top-tb`` scenario): a 1 us weight bar, the radio's L_tx one block off, a counter step expected across the switch and a wrong sigma^2 reset value.
- ``TB_FAULT_RELOCK`` (``top-tb`` scenario): the radio changes its factors without changing ``EPOCH``, so the card keeps its weights and table. The relock checks of TX slot 7 and uplink slot 6 and the resume check fail.
- ``TB_FAULT_REF`` (``top-tb-ref`` scenario): a 1 us mute limit for the ``FAULT_LIVE`` read, a 10 us realignment limit, and the loss recorded 100 us before it happened, so that data sent before the loss counts as sent after it.
- ``TB_FAULT_OSC`` (``top-tb-osc`` scenario): a 0.3 us limit for the payload after an ``osc_clk`` stop, shorter than the watchdog's 0.57 us, so the stop check of phase A must fail. Run alone with the same commands as the target, it failed ``FAIL osc_clk stopped (phase A): last nonzero TX payload 0.6 us after the stop (limit 0.3 us), 3 blocks and 12 register samples later``, and phase C likewise. The whole target was not run again with the fourth copy.

The ``osc_clk`` checks were also run on the RTL before the TX link's watchdog (commit c70c2c5, runs/osc-stop-1), where all six stop and sticky checks failed, for example ``FAIL osc_clk stopped (phase A): last nonzero TX payload 150.0 us after the stop (limit 71.4 us), 604 blocks and 3930 register samples later``, and the card sent data on stale weights after B.

``make top-tb-switch-faults`` (part of ``make full``) builds ``tb_top`` with ``TB_FAULT_SWITCH``, which expects the relock one cycle later than it is made and loads of one cycle, and requires both switch checks of the detector position to fail. The refused-request check failed on the precoder position with the relock 5 cycles after the switch, before the first request of the slot (runs/relock-1). The two changes of the checker for a relock at the switch were made after both positions failed on them (``up window 2 (slot 6): ... 0 after it not zero`` with no vector before the relock, and ``TX slot 7 (D): downlink data expected with weights of pilot slot 4, but the slot was all zero``). With the changed checker the three named checks of ``TB_FAULT_RELOCK`` still fail (runs/relock-1).

``test_check.py`` plants the checker's faults. The lock, register, mute, up-link format and final counter checks of ``tb_top`` were seen to fail only against the stand-in core, before the core was integrated. The relock and reference-loss checks also failed on the design before the fixes listed in runs/top-tb-3. The L2 model's count of windows lost to training was seen only in the long run, where it replaced 2,021 type errors.

Reset and crossing checks
-------------------------

Two checks cover the resets of the clock and reset plan. Both run in CI.

====================  ===========================================================  ======================
Check                 Passes when                                                  Target
====================  ===========================================================  ======================
reset hazards         no flip-flop cleared from the reset synchronizer of another  ``crossings-card``
                      clock reaches more than one register besides flops on the    (in ``synth-pack``),
                      same clear and one capture register per crossing             ``crossings-selftest``
core_rst copies       each of the five copies (``core_rst_unit``) equals           ``io-ring-sim``
                      ``core_rst`` in every ``core_clk`` sample and at every
                      change, through a core reset alone and a loss of the
                      reference
lane_rst copies       each of the three copies (``lane_rst_unit``) equals          ``io-ring-sim``
                      ``lane_rst``, the 14 TX lane clears equal each other, and
                      ``lane_rst_ahead`` released two ``lane_clk`` edges before
                      ``lane_rst``, in every sample and at every change
====================  ===========================================================  ======================

Each was seen to fail:

- The crossing check, on the netlist of ``make synth-pack`` before the crossings registered their outputs, reported 40 hazards, among them ``FAIL  reset hazard lane_clk -> core_clk  u_core.u_timing.u_start_event.u_dst_toggle.q_TRELLIS_FF_Q (rtl/common/sync_bit.sv) cleared from lane_rst_TRELLIS_FF_Q feeds 5 registers: u_core.u_calibration.pre_slot_start_TRELLIS_FF_Q, ...``. After the change it reports none on 1,973 crossing endpoints. ``crossings-selftest`` keeps the old event crossing in ``crossing_pair`` (``FAULT`` = 2), on which the check must report ``feeds 2 registers``.
- The copy count, with the old wiring planted in ``clocks.sv`` (each copy registered from ``core_rst``), ended ``FAIL core_rst copies equal core_rst (5 of 828 samples not)`` and 21 passed, 1 failed. With the copies built by the synchronizer it gives 22 passed, 0 failed.
- The lane copy count, with the carry stage of the lane_clk synchronizer removed in a copy of ``clocks.sv`` (so ``lane_rst_ahead`` leads ``lane_rst`` by one edge), ended ``FAIL reset copies equal lane_rst, rx_rst and dn_rst (2 of 3080 samples not)`` and 21 passed, 1 failed in Icarus. The committed clock module gives 22 passed, 0 failed in both simulators.

Block RAM model
---------------

``tb_dp16kd`` (tests/sim_models) checks the simulation model of the DP16KD block RAM in its 18-bit mode against our own reading of the primitive, taken from the true dual-port RAM section of Lattice's ECP5 and ECP5-5G Memory Usage Guide, as we recall it (the guide was not at hand), and from the DP16KD mapping in Yosys's Lattice block RAM library, which was read. The bench was written and committed before the model's code was read. ``make dp16kd-model`` runs it in Verilator and Icarus against the file named by ``DP16KD_MODEL`` (``rtl/sim/dp16kd_sim.sv``), and it runs in CI.

Three RAMs share every port input. Port A writes and port B reads, as in the FIFO RAM:

==========  =========  ============================  ==================
Instance    REGMODE_B  CSDECODE_A, CSDECODE_B        Chip select pins
==========  =========  ============================  ==================
u_noreg     NOREG      ``0b000``, ``0b000``          tied low
u_outreg    OUTREG     ``0b000``, ``0b000``          tied low
u_select    NOREG      ``0b011``, ``0b110``          driven
==========  =========  ============================  ==================

Inputs change at a falling edge of the port's clock. The outputs are taken at the next falling edge, and also 100 ps after the inputs change, to show that nothing arrives before the rising edge. The sequence runs twice: first with both ports on one 100 MHz clock, then with port B on a 7.37 ns clock whose edges never coincide with port A's. Writes carry random bits on AD[3:2] and reads random bits on AD[3:0]. Every check must compare at least one word in each run, so a check that ran nothing fails.

=========================  ========================================================================  ==========================
Check                      Passes when                                                               Planted fault
=========================  ========================================================================  ==========================
power_up                   every output reads zero before the first clock edge (Icarus only can      ``no_power_up``
                           see an unset output)
address                    all 1,024 words read back through NOREG, OUTREG and the selected RAM      ``address_shifted``
noreg_latency              NOREG DOB holds its word until the rising edge and shows the new word     ``comb_read`` (stand-in)
                           after it
outreg_latency             OUTREG DOB shows a word two edges after its read and not after one        ``outreg_as_noreg``
outreg_oce                 with OCEB low the output register holds over two reads, and the first     ``oceb_ignored``
                           edge with OCEB loads the word of the latest read
noreg_ce_hold              NOREG DOB holds over edges with CEB low                                   ``ceb_ignored``
outreg_ce_hold             OUTREG DOB holds over edges with CEB low and OCEB high                    ``ceb_ignored`` (stand-in)
byte_enable                AD[0] writes DI[8:0], AD[1] writes DI[17:9], neither writes nothing       ``byte_enable_ignored``
write_enable               no write with CEA high and WEA low, or CEA low and WEA high               ``cea_ignored`` (stand-in)
csdecode_write             a write with any of the seven other CSA codes leaves the selected RAM     ``cs_ignored`` (stand-in)
                           unchanged while the others take it
csdecode_read              a read with any of the seven other CSB codes leaves the selected DOB      ``csdecode_ignored``
                           as it was
noreg_reset                RSTB clears NOREG DOB at the edge and not before it, the clear holds      ``reset_async``
                           over an idle edge, and the next read returns the word
noreg_reset_without_ce     RSTB clears NOREG DOB with CEB low                                        ``reset_gated_by_ce``
outreg_reset               as noreg_reset for the output register, and the word returns two reads    ``reset_ignored`` (stand-in)
                           after the reset
read_after_write           48 words in a row, each read at the first CLKB edge after its write       ``write_late`` (stand-in)
normal_write               DOA keeps the word of the last port A read through writes to that word    ``write_reads_port_a``
                           and to another
=========================  ========================================================================  ==========================

Four of these readings are not spelled out for every case in the sources, and we took them as follows. A chip select mismatch acts as a low clock enable, so the output holds. RSTB clears the output whatever CEB is, as the Yosys library takes the synchronous reset as not gated by the clock enable. The output register loads with OCEB, which was checked only with CEB high. A NORMAL write leaves its own port's output unchanged. None of them was compared with silicon.

Not checked: other data widths, ``INITVAL``, the asynchronous reset, ``WRITETHROUGH`` and ``READBEFOREWRITE``, writes through port B, reads and resets of port A beyond ``normal_write``, a reset and a write at the same edge, and a read of a word at the edge that writes it (a collision the primitive does not define).

Each check was seen to fail. Before the model was read, the bench ran against a stand-in model of our own in the build folder (not committed), which passed with 31 passed, 0 failed, and in Icarus against 17 copies of it with one fault each. Every copy failed, each check failed on at least one copy, and the stand-in faults in the table failed the check of their row, for example ``FAIL  dp16kd.one_clock.read_after_write`` on a write that lands 12 ns late. The target then plants the ten faults of tests/sim_models/dp16kd_faults.txt (``NAME|CHECK|SED``) in copies of the model, runs each in Icarus and fails unless every copy fails its named check. It also runs the bench with a 20 us limit (``+limit_ns=20000``), which must end with ``FAIL  dp16kd.time_out``.

``make dp16kd-model`` on commit c998d77, with ``DP16KD_MODEL`` set to a copy of the model of commit 9fde70f, Verilator 5.046 and Icarus 13.0 (not recorded under runs/):

==========================  ===========================================================================
Run                         Result
==========================  ===========================================================================
Verilator                   31 passed, 0 failed, 43 us simulated
Icarus                      31 passed, 0 failed
time-out                    ``FAIL  dp16kd.time_out: the sequence did not end in 20000 ns``
planted faults              10 of 10 failed their checks, for example ``fault outreg_as_noreg: FAIL
                            dp16kd.one_clock.outreg_latency: 10 of 12 words wrong``
==========================  ===========================================================================

The same target on a tree that merges commit c2100b1 with commit fa99361, which carries the model at its default path, gave the same four results.

Status
------

Runs of this plan on the integrated ``mimo_top`` (with ``mimo_core``), Verilator 5.046, one thread each, recorded in runs/top-tb-3:

=================  ===================  =================================================================
Target             Status               Result
=================  ===================  =================================================================
top-tb-models      run                  18 passed, 0 failed
top-tb-rx-link     run                  9 passed, 0 failed
top-tb-links       run                  14 passed, 0 failed
top-tb-host        not rerun            11 passed, 0 failed in runs/top-tb-2
top-tb-check       run                  12 passed
top-tb             run, listed miss     109 passed, 0 failed with ``SLOTS`` in ``up_tx``, 92 passed,
                                        6 failed without it (6.33 ms simulated in 298 s)
top-tb-ref         run, listed miss     92 passed, 0 failed with ``SLOTS`` in ``up_tx``, 81 passed,
                                        4 failed without it (7.33 ms simulated in 334 s)
top-tb-osc         run                  83 passed, 0 failed (10.33 ms simulated in 646 s), in
                                        runs/osc-stop-1
top-tb-full        run                  109 passed, 0 failed with ``SLOTS`` in ``up_tx`` (10.3 ms
                                        simulated in 487 s)
top-tb-faults      not rerun            every planted fault failed its bench in runs/top-tb-2
top-tb-faults-top  run                  the ten planted checks failed (8 min 30 s with the builds)
top-tb-switch      run                  106 passed, 0 failed (precoder position), 108 passed, 0 failed
                                        (detector position), in runs/relock-1
=================  ===================  =================================================================

The event-counter checks were run on commit 35bc465 (RTL unchanged since c70c2c5), with Verilator 5.046, one thread each. These runs were not recorded under runs/:

========================  ==========================================================================
Target                    Result
========================  ==========================================================================
top-tb                    201 passed, 0 failed (bench 126), 6.33 ms simulated in 552 s
top-tb-ref                197 passed, 0 failed (bench 125), 7.33 ms simulated in 615 s
top-tb-check              17 passed
top-tb-host               11 passed, 0 failed
top-tb-faults-counters    both planted swaps failed their checks (199 passed, 2 failed and 200 passed,
                          1 failed, on commit a81fd90)
top-tb-faults-top         the ten planted checks and ``counter RX_RELOCKS at the end`` failed (on
                          commit a81fd90)
top-tb-full               210 passed, 0 failed (bench 126) on commit 8feb4d4, 10.3 ms simulated in
                          673 s, with ``UP_FIFO_DROPS`` 606 and ``CAL_FAILURES`` 1 after the
                          resets, which its bounds allow
========================  ==========================================================================

What the short runs show:

- The links lock at 609.7 us, with the radio's lanes skewed 0 to 4,069 ps and wandering 1.5 ns.
- Soft symbols and TX samples are bit-exact in every frame, across the wrap from slot 3 to slot 0.
- After the relock the card sends no data on the old weights or table. The last nonzero TX vector left 5.5 us after the relock, the next downlink slot calibrated with the new factors, and slot 11 was bit-exact with the set of pilot 8 and the table of slot 9.
- After the loss of the reference ``FAULT_LIVE`` showed ``HARD_MUTE`` 31 us after the loss, the TX link stopped within 0.1 us, TX blocks were unmuted 921 us after the return, and slot 13 was bit-exact with a set and a table measured after the return.

Open failures
-------------

``up_tx`` counts slots modulo 20: its new-window test takes the slots 1 to 9 after the last window and wraps 0 to 19. In frames of four slots slot 0 follows slot 2 at a distance of 18, so no window opens after the first frame and its vectors are dropped as late. ``top-tb`` and ``top-tb-ref`` fail on that alone and are listed in tests/known_misses.txt until ``up_tx`` takes ``SLOTS``. With the change that the runs record, every check passes.

Recovery checks
---------------

The recovery checks pass on the mended RTL: ``top-tb-unclaimed`` 172 passed, ``top-tb-ref-mid`` 158 passed, ``top-tb`` 202 passed and ``top-tb-ref`` 199 passed, 0 failed each. Each was seen to fail on the RTL before the mends (commit e7c5156, Verilator 5.046, not recorded under runs/):

- ``top-tb`` ended 201 passed, 1 failed, ``top-tb-ref`` 198 passed, 1 failed and both runs of ``top-tb-switch`` 196 and 198 passed, 1 failed, each on ``QAM_MISSING`` alone, for example ``FAIL counter QAM_MISSING at the end: 3766, expected 3764``. The two vectors fell in the calibration slot after the unclaimed window.
- ``top-tb-unclaimed`` ended 163 passed, 9 failed. After the ``lane_clk`` reset the window of slot 10 lost its first two vectors (``FAIL window of slot 10 after the unclaimed window of slot 7 (lane_clk reset in TX slot 6): QAM_MISSING +2, DN_FIFO_DROPS +2``). After the ``ref_clk`` reset the window of slot 18 lost its first 292 vectors, and ``MUTE`` cleared at the jump (``FAIL MUTE after the ref_clk reset in TX slot 14: first unmuted TX block 615 of TX slot 1, 1366.5 us after the event``). With the unclaimed-window drop alone, slot 18 still lost its first 438 vectors, which the release took as leftovers of the claim of slot 14 until a claim lapsed with its window.
- ``top-tb-ref-mid`` ended 149 passed, 8 failed. After the reference returned, ``MUTE`` cleared at block 0 of TX slot 3 785.0 us after the return, before the trigger 1,305.0 us after it, and 4,955 unmuted blocks went out 60 us late, off their position. After the late trigger ``MUTE`` cleared at block 615 of TX slot 1 (slot 17), at the jump.

At the TX counter's jump a muted block can be cut short, so that the next header and payload fall in its last nibbles and the radio loses the framing after it, as the transmit-link section allows. The radio model judges a muted block's payload at the next block and counts such a block apart (``radio_model: muted block 3207 of TX slot 0 at 3800025042579 cut short, the framing lost after it`` in ``top-tb-unclaimed``). Before it did, both recovery runs failed ``muted TX blocks with payload 1`` on that block, on the RTL before and after the mends.
