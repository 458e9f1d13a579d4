Transmit links
--------------

Both transmit links run on ``lane_clk`` and send the link block of the interface note, one block every 16 cycles, four bits a lane a cycle to ``lvds_tx_lane`` (``d[3]`` first). The radio TX link takes its block timing from the TX counter of frame timing. The user up link has its own free-running block counter, because the L2 takes its timing from the window start. Both links fill the payload by position, so a sample or soft symbol that is missing or late never moves the ones after it.

Radio TX link
~~~~~~~~~~~~~

Block k of TX slot s carries samples 35k to 35k + 34 of slot s. The header is built at the block boundary from frame timing and the link state:

==========  ====================================================================
Field       Source
==========  ====================================================================
BLOCK       ``tx_cycle[15:4]``
SLOT        ``tx_slot``
TRAIN       set unless our RX link is locked and the radio has reported LOCK in
            64 consecutive headers (``rx_lock`` and ``far_lock_stable`` of the
            RX link, synchronized)
LOCK        ``rx_lock``
MUTE        the payload of this block is zeroed: hard mute or TX timing not
            valid, either held until a slot start
EPOCH       0
CAL         ``2'b01`` in a slot of type 3, and in a downlink slot that calibration
            converts (``freeze_cal``, synchronized and taken in the last block
            before the slot)
CRC         CRC-4 over F[23:0] (``tx_crc4``)
==========  ====================================================================

The header, the mute decision and the CRC of a block are prepared in three register stages during the block before it. The first block after the TX counter moves (a realignment or a new ``l_tx``) therefore carries a header made for the old count, and the radio relocks there. The header of block k is on ``lane_d`` while ``tx_cycle`` is 16k + 2, and payload nibble j (lane bits 59 - 4j to 56 - 4j) one cycle later plus j, so the link lags its timing by two ``lane_clk`` cycles plus the fixed latency of the gearbox. While TRAIN is set every payload nibble is ``4'hC``. The first block after a reset leaves before any header has been prepared, so it carries a fixed header with MUTE and TRAIN set and its CRC. An all-zero header would pass its CRC and read as an unmuted block 0.

The block start loads about 950 flip-flops of the link directly and about 3,000 more through logic, most of them the shadow and payload registers of the 14 lanes. Frame timing therefore sends it one cycle early (``timing_first_early``, its ``tx_first_early``), and the link registers it on entry, under ``lane_rst``, into one copy for each group of loads below. Every copy is high in exactly the cycle in which frame timing's ``tx_first`` is high, resets included, so the link's ports behave as they did with ``tx_first``. The earliest block start after a ``lane_rst`` is the second cycle after it, as with ``tx_first``, which is a register on the same reset.

=====================  ==========================================================
Copy                   Loads
=====================  ==========================================================
``load_control_copy``  fill state, position check, gearbox, counter events, header
``load_shadow0_copy``  shadow steps 0 to 3 (288 flip-flops)
``load_shadow1_copy``  shadow steps 4 to 7
``load_shadow2_copy``  shadow steps 8 to 11
``load_lanes0_copy``   payload registers of lanes 0 to 3 (240 flip-flops)
``load_lanes1_copy``   lanes 4 to 7
``load_lanes2_copy``   lanes 8 to 10 (180 flip-flops)
``load_lanes3_copy``   lanes 11 to 13
=====================  ==========================================================

Synthesis marks every register named ``*_copy`` keep, so the copies are not merged back into one flip-flop, and the synthesis check fails on a copy that is missing or merged.

Fill path
^^^^^^^^^

- The ``tx`` stream enters an ``async_fifo`` of 1,024 words of 95 bits (slot, index, three samples), 6 EBRs with 18-bit ports. A write refused because the FIFO is full or in reset is counted in ``fifo_drops`` on ``core_clk``. The count is taken from the FIFO's full flag, which is high from the start of either reset until the FIFO's own synchronizer releases its write side, so every write after ``core_rst`` falls is either accepted or counted. Writes while ``core_rst`` is high are not counted, because the counter is held in reset with it.
- The FIFO is read through the EBRs' own output register, which holds a word from one read cycle after ``rd_valid`` and stands in for a fabric register, so the link's latency is that of a register behind an EBR without one. The next stage checks each word against the block being filled and drops it as late when it lies behind that block or in the slot before, and as stray when it is 4,096 or more samples ahead of the block (across the slot boundary too) or two or more slots ahead. A run of late words therefore costs no fill cycles.
- The words that pass wait in a 16-word queue of flip-flops and two head registers. The FIFO is read only while the queue has room for every word in flight, so its read enable depends on registers alone. The read side is four parts of 22 bits. Each part registers the two words that can be at the read pointer after the next edge, the entry after the pointer (through a 16:1 AND-OR) and the word at the pointer, and a word written to either entry at that edge goes straight into its register. The read decision is registered and selects one of the two after the registers, so the head registers take the same words in the same cycles as from a direct read. Each part's one-hot copy of the pointer also steps from the registered decision, and the late read decision itself drives only the pointers and a few flip-flops.
- The fill of block k starts at the boundary of block k - 1. It walks the words from index 35k - (35k mod 3), 12 words, or 13 when 35k mod 3 is 2. The result of comparing the head with the expected index is registered. The four possible results for the next cycle, and at a boundary the result for the new block's first word, are prepared in parallel, so a word is taken every cycle. A head that arrives into an empty head register costs one cycle to compare.
- For each expected word, a head at that index is taken, and a head further on (or in the next slot) leaves zeros in the word's place. A head behind it is dropped as late and the same index is checked again. The last word of a block stays in the queue when it also holds samples of the next block.
- A gearbox aligns the words to the block, because words start on multiples of three samples and blocks on multiples of 35. Its shift (0, 2 or 1 samples carried to the next step) is fixed for the block by 35k mod 3. It writes twelve three-sample steps, through one register stage, into the shadow registers, which are cleared at every boundary and then loaded into the payload registers.

The queue's depth follows from the room test. The FIFO is read when the queue count of the previous cycle, the words in the four stages between the FIFO read and the queue (``rd_valid`` and the three pipeline registers) and the read of this cycle add up to at most 11. The count the test uses lacks the write of the previous cycle, so it can be one short, and the queue and the stages in front of it never hold more than 13 words together. The queue holds 13 when the head stops taking words. The unit testbench reaches 13, and a simulation assertion stops a run in which the queue holds more. The three spare entries keep the pointers at four bits without a wrap compare. Thirteen entries would save 264 flip-flops and a few read LUTs a bit, with no margin left for a change in the FIFO's read latency.

The queue used to be distributed RAM. On every card placement the placer put its RAM cells 15 to 35 tiles away from the pointers, the write side and the head registers (runs/lane-paths-1), and the path from the pointer through the RAM into its output register kept 9.7 to 10.9 ns of route on the last placement of that form (runs/tx-queue-1). In flip-flops the queue takes 1,408 flip-flops for the entries, 176 for the two read registers of each part and 64 for the one-hot pointer copies. Its read multiplexers, write-through and entry enables take about 1,100 LUT4 more than the RAM, 13 a bit, because the card's synthesis does not use the wide multiplexers (``-nowidelut``). The link alone grew from 1,962 to 3,079 LUT4 and from 3,113 to 4,661 flip-flops in Yosys (runs/tx-queue-1).

The fill takes words in the 14 cycles after the boundary, for at most 13 words, so one late word at the head in a block costs nothing. The last three-sample step must reach the shadow registers in cycle 15, so a word is taken in cycle 14 at the latest, or in cycle 13 when it is the last word of a block with 35k mod 3 = 1, whose flush step follows it. Word positions the fill has not reached by then are sent as zero. A longer run of late words at the head, which the entry check does not catch when the boundary passes them in the queue, leaves the rest of that block zero. The cases a testbench can check are:

========================================================  ====================================
Sample n of slot s (in a word of three)                   Result
========================================================  ====================================
written to the FIFO by ``tx_cycle`` 16(k - 2)             sent in block k = n div 35
not written                                               zero, counted in ``missing_words``
written after the fill of block k has passed its index    dropped, counted in ``late_words``
4,096 or more samples ahead, or two or more slots ahead   dropped, counted in ``stray_words``
========================================================  ====================================

The fill of block k starts at ``tx_cycle`` 16(k - 1) + 1. A word more than 1,024 words ahead of the fill finds the FIFO full and is counted in ``fifo_drops``. Counts are per word and per block. A word that straddles two blocks (index mod 35 of 33 or 34) counts in each, and ``missing_words`` counts only in slots of type 2 and 3, because nothing is sent in uplink slots. The counts follow from that rule:

- ``missing_words`` counts every word position sent as zero, whether the fill emitted it as zero or did not reach it by its last cycle.
- ``late_words`` counts the positions a word missed because it was written after the fill had passed them. A word dropped as late counts once for each block it belongs to, and a straddling word that missed the end of one block but is taken at the start of the next counts once. The link classifies the index of each word in two register stages behind the EBR output, as a residue mod 5 from the sum of its hex digits and a residue mod 7 from the sum of its octal digits.

A word written between ``tx_cycle`` 16(k - 2) and the moment the fill reaches its index may go either way, because the FIFO shows a word three to five cycles after its write and the pipeline behind it adds six.

Mute
^^^^

Hard mute zeroes the payload registers directly. The path is:

- ``hard_mute_lanes`` are 14 ``sys_clk`` flip-flops of the fault monitor, active high, each loaded from ``hard_mute`` two ``sys_clk`` cycles after it, through one of two relay registers (``mute_relay_copy``, one for lanes 0 to 6 and one for lanes 7 to 13), so that the route across the card has a register halfway. In the link lane l's copy is ORed with lane l's copy of the lane reset request (``lane_clear_lanes``) and drives the asynchronous reset of that lane's 60 payload flip-flops. The output flip-flops of a lane are cleared by its copy of the request and, until ``lane_rst`` releases, by a stage of their own registered from ``lane_rst_ahead`` through a stage for the lane group. The clock and reset plan derives both releases (TX lane resets). Nothing else lies on the path, so the payload goes to zero within the routing delay, with or without ``lane_clk``.
- The header and the training pattern do not pass through these flip-flops, so the headers keep running. The lane output register takes the zero payload on the next edge, and the gearbox holds at most one further cycle, so the pins carry a zero payload within three ``lane_clk`` cycles (24 ns) while the clock runs. If ``lane_clk`` stops, the pins stop too.
- A synchronized copy of lane 0's mute (``sync_bit``, reset value 1) loads every block as zero and sets MUTE. Every cycle in which the copy or the watchdog is high sets ``mute_seen``, which is cleared only by the next load, so the header sees a mute of any length and not only the one cycle of 16 that feeds the load. A header loaded five or more edges after the mute rises carries MUTE (two edges for the synchronizer and two for the header stages). The link lifts mute only at a TX slot start (block 0) once the copy has been low since the load before it, and never while TX timing is invalid. Invalid timing is held in the same way, so the blocks after the TX counter jumps at a realignment stay muted up to the next slot start.
- The release of the asynchronous reset is not synchronized. It is safe because a load in any cycle in which the synchronized copy is high takes zero, and the copy stays high for two edges after the reset lets go, so every payload flip-flop sees D equal to its reset value at the release.
- The fault monitor holds ``hard_mute`` for 34 ``sys_clk`` cycles (272 ns) after its sources clear. That is longer than two blocks (260 ns), so by the time the payload clear lets go the header pipeline already carries MUTE and the clear never opens a block with an unmuted header.
- The link's own ``sys_clk`` watchdog (``sys_clk_watch``) is a third input of each lane's OR, through a ``lane_clk`` register for each lane (``watch_clear_copy``), and it is ORed with the synchronized hard mute for ``MUTE``. It mutes after 64 ``lane_clk`` cycles without an edge of ``sys_beat`` and lets go after 32 edges in a row. It starts muted after ``lane_rst``. Its ``lost`` level has no reset, so a stop seen before a lane reset is still reported after it. The faults section gives the rule.

The fault monitor owns the sources and the one-symbol limit. On this path the delay is a few nanoseconds, which we have not measured in a routed design.

User up link
~~~~~~~~~~~~

The up link sends idle blocks (TYPE 0, zero payload) until a window opens. A window is 3,840 blocks for one slot, with a spare block (TYPE 1, SPARE set, slot index in payload bits 4:0) at every k mod 8 = 7. Block 0 has TYPE 2 and the other data blocks TYPE 1. Data block k carries group g = 7 (k div 8) + k mod 8, soft symbols 15g to 15g + 14, which come from vectors 5g/2 (rounded down) to that plus 2. An odd group starts with the upper half of its first vector, and an even group leaves the upper half of its third vector to the next group. LOCK is the synchronized lock of our user down receiver.

Window start
^^^^^^^^^^^^

A window opens a fixed delay after vector 0 of a new slot reaches the head of the link's queue. A slot is new if it lies one to nine slots after the last one seen. The link then counts 256 cycles. At the next block boundary at which no window is running, or the running one ends, that slot becomes the fill target, and the block is sent 16 cycles later. Classifying the head takes two cycles and the timer's end one more, so the window's first header is on ``lane_d`` 277 to 292 ``lane_clk`` cycles (2.25 to 2.38 us) after the first vector reached the head. A debug simulation, which is not kept in the repository, measured 285.

Back-to-back uplink slots give back-to-back windows. Vector 0 of the second slot waits in the queue behind the last vectors of the open window, so timing it from the head would add the delay once a slot. A slot that directly follows the open window's slot therefore becomes pending without the delay and opens at the boundary where the open window ends. Its vectors keep the margin of the open window, because a window lasts exactly one slot.

A slot whose vector 0 never reaches the head, because a reset or a full FIFO lost it, gets no window, and its vectors are dropped as late. Opening a window from a later vector would place every vector of the slot behind its position, and the queue would then hold up the next slot as well.

The delay must cover the time by which any later vector of the slot can arrive later, relative to the first one, than its block needs it:

=========================================================  =========  =====
Step                                                       lane_clk   us
=========================================================  =========  =====
RX blocks and detector groups, worst vector of a slot      32         0.26
Detector processing jitter, one group of 16 core_clk (a)   21         0.17
Soft FIFO pointer crossing, up to five edges               5          0.04
Output and entry registers, queue, head, two compares      7          0.06
Fill during the block before, from its third cycle         18         0.15
Total                                                      83         0.68
=========================================================  =========  =====

The first row is the largest difference over the 8,400 vectors of a slot between the time a vector is complete on the RX link (end of the RX block holding its last sample, rounded to its group of three) and the start of the up-link block holding its first symbol, both taken from the first vector. (a) is assumed for the detector. With 256 cycles the margin is at least 173 cycles (1.41 us). The soft FIFO holds 512 vectors (30 us), far more than the 35 vectors of the delay.

Fill
^^^^

- The ``soft`` stream enters an ``async_fifo`` of 512 words of 115 bits, 7 EBRs with 18-bit ports, each half used. The depth stays at 512, because the FIFO needs to hold only the 35 vectors of the delay above, and a 1,024-word FIFO would take the same 7 EBRs but change the point at which writes are refused. The EBRs' own output register holds a word from one read cycle after ``rd_valid``, and one fabric register follows before any logic, so that a block RAM placed far from the link has a register at each end of its route.
- The next stage checks each vector against the open window and drops it as late when it lies below the floor, the lowest vector a fill can still take, or belongs to the slot before the window's. The floor is the first vector of the block being filled and then follows the fill, but stays on the third vector of an even group until the next group has taken it. The check drops one vector a cycle, so a run of late vectors costs no fill cycles and never holds back the vectors behind it.
- The vectors that pass wait in a 16-word queue in distributed RAM and two head registers. The FIFO is read only while the queue has room for every word in flight, so its read enable depends on registers alone.
- A data block takes its three vectors at most one every other cycle, from the third cycle after the boundary. The position check of the head takes two register stages and is used only if neither the head nor the expected vector changed while it was made. While the head is empty the link waits until cycle 9 of the block and then sends the vectors still due as zeros. A vector is taken in cycle 13 at the latest, so that its second half reaches the shadow registers before the boundary. Late vectors are still dropped in cycles 14 and 15.
- A vector at its position is taken, a missing one leaves zeros and counts in ``missing_vectors``, and one behind its position is dropped and counts in ``late_vectors``. Outside a fill, a head vector of a slot that is neither the open window's nor the pending one, nor a new slot, is dropped as late.
- ``missing_vectors`` counts per block, so a vector split over two blocks counts in each block where its part is zero. The vectors of a data block not taken by cycle 13 count there too.
- ``late_vectors`` counts once every vector that was written but missed at least one of its positions. That is a vector dropped as late, at the entry check or at the head, and a split vector whose lower half was sent as zero and whose upper half is sent by the next data block. The split case counts as late because the vector reached the link after the fill had passed its first position. This is the radio TX link's rule for straddling words, and it lets a testbench take the count from the payload alone, as the written vectors that show a zero part.
- A vector is sent if it is written to the FIFO at least 16 ``lane_clk`` cycles before the fill of its first block starts, whatever was late ahead of it. A vector that the fill passes while it is already in the queue is dropped at the head, at most one every other cycle and only while a fill runs. In the unit testbench (``make tx-tb-up_tx``) a 3 us stall with a producer that then writes one vector a ``core_clk`` cycle left 30 vectors late, 29 dropped at the entry check and one split vector, and every vector written in time after the stall was sent.
- While TRAIN is wanted (our down receiver unlocked, or LOCK from the L2 not yet seen in 64 consecutive down headers, counted here per up block) every block goes out as TYPE 3 with the training pattern. Windows keep their timing, and their blocks are lost. LOCK from the L2 passes a two-flop synchronizer and one more flip-flop before the count, which is taken at each block boundary.
- The header (SPARE, LOCK, TYPE and their CRC-4) is registered in every cycle from the values it will have at the next boundary and taken at the boundary, so its CRC is not on the path into the header register. Between boundaries only LOCK can change, and it is taken from the synchronizer stage before the one the link uses, which holds the value that stage will have one edge later. The first header after ``lane_rst`` is TYPE 3 without LOCK, as before.

The interface note gives ``soft_vec`` 13 bits, which cannot hold vectors 8,192 to 8,399. ``up_tx`` takes a ``VEC_WIDTH`` parameter, 14 by default, and stores 14 bits in its FIFO.

What the links expect of their sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The precoder starts a slot's samples at ``pre_slot_start`` at the earliest and stays within 1,024 words (11.4 us) of the TX fill. It paces its groups at this link's rate (precoder section), so its words run about 5 us ahead of the fill, under 470 words, however early the down-link window opens.
- The detector sends all 8,400 vectors of every uplink slot in order, including symbol 0 of a pilot slot, whatever it holds. The window is timed from vector 0 when it reaches the link. A detector that began a pilot slot at vector 1,200 would get no window for that slot.
- Both streams keep the slot and position of every word exact. A word more than one slot away from the fill is dropped.

Reset of lane_clk alone
~~~~~~~~~~~~~~~~~~~~~~~

- Both FIFOs reset on both sides and their words are lost. ``core_clk`` writes are refused (counted in ``fifo_drops``) until the reset ends.
- ``lane_d`` of both links is zero during the reset. The radio and the L2 lose lock, so both links come back in training.
- The radio TX payload is cleared and MUTE is set. Frame timing reloads at the next mark and the TX counter at the next air slot start (at most 0.625 ms), and mute lifts at the first TX slot start after that once ``hard_mute`` is clear. Until frame timing is valid the headers carry the free-running counter, while the payload is zero and MUTE is set.
- The up link closes any window and forgets the last slot seen. Its next window opens for the first slot whose vector 0 reaches the queue after the reset. The rest of a slot cut by the reset is dropped as late.

A ``core_clk`` reset alone resets the same FIFOs. The radio TX link keeps sending blocks and fills the lost positions with zeros, and later samples keep their indices. The up link sends zeros for the vectors lost and opens the next window as usual. The reset also clears ``freeze_cal``, so a converted slot whose freeze came before the reset is sent without ``CAL``. The correction, reset with it, sends no pilots in that slot either.

Ports
~~~~~

``tx_link`` (parameter ``FIFO_DEPTH``, 1,024):

======================  =====  ===  ==========  ===================================================
Signal                  Width  Dir  Clock       Meaning
======================  =====  ===  ==========  ===================================================
``tx_valid``            1      in   core_clk    ``tx`` stream, as in the interface note
``tx_data``             72     in   core_clk
``tx_index``            18     in   core_clk
``tx_slot``             5      in   core_clk
``tx_type``             2      in   core_clk    not used
``freeze_cal``          1      in   core_clk    calibration's level for the slot frozen last
``fifo_drops``          16     out  core_clk    writes refused
``timing_valid``        1      in   lane_clk    ``tx_valid`` of frame timing
``timing_slot``         5      in   lane_clk    ``tx_slot``
``timing_cycle``        16     in   lane_clk    ``tx_cycle``
``timing_type``         2      in   lane_clk    ``tx_type``
``timing_first_early``  1      in   lane_clk    ``tx_first_early``, first cycle of a block one
                                                cycle ahead, registered on entry
``next_type``           2      in   lane_clk    ``tx_next_type`` of frame timing
``hard_mute_lanes``     14     in   async       the fault monitor's copies of the hard mute, one a lane
``sys_beat``            1      in   async       ``sys_clk`` heartbeat, a toggle every 8 ``sys_clk`` cycles
``sys_clk_lost``        1      out  lane_clk    the watchdog saw the heartbeat stop, until 32 edges return
``rx_lock``             1      in   rx_sclk     RX link locked
``far_lock_stable``     1      in   rx_sclk     radio's LOCK seen in 64 consecutive headers
``lane_clear_lanes``    14     in   async       ``sys_clk`` copies of the lane reset request, one a lane,
                                                for its payload and output clears
``lane_rst_ahead``      1      in   lane_clk    ``lane_rst`` released two edges early, for the lane
                                                output stages
``lane_d``              56     out  lane_clk    lane l in bits 4l+3:4l
``training``            1      out  lane_clk    TRAIN of the current block
``muted``               1      out  lane_clk    MUTE of the current block
``late_words``          16     out  lane_clk    words dropped as late
``missing_words``       16     out  lane_clk    word positions sent as zero (types 2 and 3)
``stray_words``         16     out  lane_clk    words dropped as too far ahead
======================  =====  ===  ==========  ===================================================

``up_tx`` (parameters ``FIFO_DEPTH``, 512, ``WINDOW_DELAY``, 256, ``VEC_WIDTH``, 14):

====================  =====  ===  ==========  ===================================================
Signal                Width  Dir  Clock       Meaning
====================  =====  ===  ==========  ===================================================
``soft_*``                   in   core_clk    ``soft`` stream, ``soft_vec`` ``VEC_WIDTH`` bits
``fifo_drops``        16     out  core_clk    writes refused
``dn_lock``           1      in   dn_sclk     our user down receiver locked
``far_lock``          1      in   dn_sclk     LOCK in the L2's down header
``lane_d``            16     out  lane_clk    lane l in bits 4l+3:4l
``training``          1      out  lane_clk    TRAIN wanted
``window_open``       1      out  lane_clk    the current block belongs to a window
``window_slot``       5      out  lane_clk    its slot
``windows``           16     out  lane_clk    windows opened
``late_vectors``      16     out  lane_clk    vectors dropped as late
``missing_vectors``   16     out  lane_clk    vector positions sent as zero
====================  =====  ===  ==========  ===================================================

All counters wrap. The ``lane_clk`` counters and flags of both links and of frame timing, and ``l_tx``, belong in the ``lane_clk`` block of the register map. ``fifo_drops`` of both links belongs in the ``core_clk`` block.

Size and timing
~~~~~~~~~~~~~~~

Out-of-context results from OOC run runs/tx-ooc-2 on seeds 1 to 3, targets a third above each clock (``lane_clk`` 164 MHz, ``core_clk`` 123 MHz). The ``qam_map`` row is from runs/tx-ooc-1.

==========  ======  =====  ===  ==================  =================
Unit        LUT4    DFF    EBR  lane_clk, 3 seeds   core_clk, worst
==========  ======  =====  ===  ==================  =================
tx_link     2,355   3,008  6    153.2 to 156.2 MHz  213.1 MHz
up_tx       1,308   1,476  4    156.9 to 162.8 MHz  240.1 MHz
qam_map     48      49     0    no internal path    no internal path
==========  ======  =====  ===  ==================  =================

With the word queue in flip-flops (runs/tx-queue-1) ``tx_link`` takes 3,467 LUT4 and 4,661 DFF, and ``lane_clk`` reached 155.33, 151.86 and 148.43 MHz on seeds 1 to 3, against 153.82, 152.60 and 151.84 MHz with the queue in distributed RAM.

Both links miss the 164 MHz target on every seed and run at least 24% above 122.88 MHz. The FIFO's block RAM is read without its output register, and its 5.05 ns clock-to-output leaves about 1 ns of routing to the first register in a 6.10 ns period. That path alone limits ``up_tx`` on seed 1 and was the worst path of ``tx_link`` in intermediate placements of the same change (6.2 to 6.3 ns), so logic changes alone cannot bring either link reliably to 164 MHz. The other worst paths are the head comparison of ``tx_link`` and the pop decision of ``up_tx``. The run record gives the details.

The requirements' estimate for the two radio links with deskew and alignment is 3,600 LUTs and 16 EBRs, and the transmit side alone takes 3,467 LUT4s (nextpnr's count, carry cells included, runs/tx-queue-1) and 6 EBRs, against 2,355 with the queue in distributed RAM. The payload shift registers alone need a load-or-shift multiplexer on each of their 840 bits, one LUT each. The user up link and the mapper take 1,356 LUT4s and 4 EBRs of the 2,600 LUTs and 6 EBRs estimated for both user links.

QAM mapper
~~~~~~~~~~

``qam_map`` (``core_clk``, parameter ``USERS``, 6) registers, for each user u, index bits 8u+7:8u into 5-bit signed levels ``level_i`` and ``level_q`` (bits 5u+4:5u), with ``out_valid`` one cycle after ``in_valid``. It implements the interface note's mapping, 2 gray2bin(x[7:4]) - 15 for I and the same of x[3:0] for Q.
