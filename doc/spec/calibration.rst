Reciprocity calibration
-----------------------

The card measures its own relative reciprocity coefficients against antenna 0, the reference. In a calibration slot the reference sends a known pilot that the other 15 antennas receive, then the other antennas send in turn and the reference receives. For antenna a and block b ::

    b_a = h(ref to a) / h(a to ref) = (t_ref r_a c) / (t_a r_ref c) = (t_ref / r_ref) (r_a / t_a)

where c is the reciprocal air path between the two antennas and r, t are the card's receive and transmit factors. The common factor cancels in the precoder, so ``b_ref = 1`` and the correction multiplies antenna a by ``b_a``. The radio's behaviour in a calibration slot (which antennas transmit or receive in each symbol) is commanded by the ``CAL`` field of the TX header.

Slot pattern and pilots
~~~~~~~~~~~~~~~~~~~~~~~

==========  ====================================================  ==============================
Symbol      Sender on subcarrier k                                Receivers
==========  ====================================================  ==============================
0           antenna 0 on every subcarrier                         antennas 1 to 15
1 to 5      antenna ``3 (symbol - 1) + (k mod 3) + 1``            antenna 0
6           none                                                  none
==========  ====================================================  ==============================

Every antenna other than the reference therefore sends on 400 subcarriers, four in each block. The pilot on subcarrier k is ``1024 (sI + j sQ)``, where ``sI`` and ``sQ`` are the signs of the uplink pilot sequence of the estimator section (bits 2k and 2k + 1 of the PRBS, restarted at subcarrier 0 of every symbol). The amplitude is 6 dB below full scale on each part. All other TX samples of the slot are zero. The correction generates these words, and they pass soft mute because a table can only be measured while data is muted.

Measurement
~~~~~~~~~~~

The calibration unit captures the slot's samples from the ``smp`` stream. It correlates each used sample with its pilot, ``y conj(s) = (yI sI + yQ sQ) + j (yQ sI - yI sQ)``, and sums per block:

- ``h1[b, a]``: symbol 0 at antenna a over the 12 subcarriers of block b (reference to a),
- ``h2[b, a]``: the reference's sample over the four subcarriers that antenna a sends on in block b (a to reference).

A correlated sample lies in -4096 to 4096 (14 bits). The parts of ``h1`` are at most 12 x 4096 = 49,152 in magnitude and those of ``h2`` at most 16,384, and both are held in 17 bits. Since ``h1`` sums 12 terms and ``h2`` four, ``b = (h1 / 12) / (h2 / 4) = h1 / (3 h2)``. With ``N = h1 conj(h2)`` and ``D = |h2|^2`` each part of the Q3.9 coefficient is ::

    b = sign(N) min(2047, floor((1024 |N| + 3 D) / (6 D)))

that is ``512 N / (3 D)`` rounded half away from zero and clamped to 12 bits. One multiplier forms the six products of N and D in six cycles, and two non-restoring dividers, one for each part, give twelve quotient bits, the top one marking an overflow that clamps to 2047. ``D = 0`` marks the capture as failed.

Each divider makes one quotient bit a cycle. Its remainder shifts left past the fixed divisor ``3 D``, and a step subtracts the divisor while the remainder is zero or positive and adds it while the remainder is negative. The choice is taken from registered copies of the remainder's sign, so a cycle holds one add or subtract of 37 bits (the 36-bit remainder and a carry in below it) and nothing behind its carry chain. Every step leaves the trial remainder of the restoring division, so the quotient bit is the inverted sign of the step's result and the quotients are those of a restoring division.

The remainder is held in 36 bits with its sign. Because a correlated sample has a magnitude of at most 4096, ``|h1|`` is at most 49,152, and the step's result then stays below 0.76 of 2^34 in magnitude. A larger result could only follow a top quotient bit of one, which clamps the part to 2047 whatever the lower bits are, so the dividers carry no overflow flag. The unit's simulation check runs a 47-bit restoring division beside both dividers and stops when a quotient bit differs, when the remainder differs from the restoring one (less ``6 D`` after a quotient bit of zero), or when the restoring remainder needs more bits.

The division schedule sets the unit's rate. A handoff is taken by the dividers in its own cycle, they run 12 steps and mark the result in one more cycle, so a divider takes a new antenna every 14 cycles. The products of the next antenna take 12 cycles and overlap the division. The dividers read ``3 D`` from the handoff register in every step, so the next handoff waits for the last step. It then lands in the cycle in which the dividers mark their result, and the load that follows comes at the same cycle as with a separate divisor register. The table is written 15 cycles after the dividers take the handoff, behind the clamp and sign stages. In the calibration testbench (runs/cal-div-1) the dividers took three antennas of a block at cycles 53,106, 53,120 and 53,134, wrote them at 53,121, 53,135 and 53,149, and took the next block's first antenna 66 cycles after the first.

============================================  ==============  ================================
Quantity                                      Cycles          Source
============================================  ==============  ================================
division, handoff to the next handoff         14              1 load, 12 steps, 1 result
three antennas of one block                   42              3 x 14
input block of symbols 1 to 5 (64 words)      64 at least     one word a cycle at most
input block at the link's rate                65.83           89.6 M words/s at 92.16 MHz
margin a block                                22 (34%)        64 - 42
dividers' load to table write                 15              13 + clamp + sign
============================================  ==============  ================================

The block queue holds four entries of three antennas. It absorbs jitter but not a steady shortfall, so the division must stay within 21 cycles an antenna. Symbol 6 carries no measurement, so the last results of symbol 5 reach the table while its 6,400 words arrive.

The products and the dividers run only while a capture runs. The block queue's read and write pointers both return to zero when a capture ends, so the engine stops with the capture.

Symbol 0's sums are kept in a 2,048 x 34-bit store until the matching ``h2`` arrives. They are collected in 16 sums that rotate by three places a word, so the three antennas of a word are always at the head of the rotation.

Table and bounds
~~~~~~~~~~~~~~~~

The table holds two buffers of ``{block, antenna}`` entries of ``{bI[11:0], bQ[11:0]}``. The correction reads the active buffer and a calibration writes the other. A capture sets antenna 0 of every block to 512 and keeps, for every antenna, ``B_a = max over blocks of mag(b)`` with the magnitude rule of the global scale.

Two buffers of 1,600 entries of 24 bits are 76,800 bits, more than the four EBRs (73,728 bits) that the plan gives calibration and correction, so the table alone takes six EBRs (4,096 x 24) and the ``h1`` store four.

Validity and swaps
~~~~~~~~~~~~~~~~~~

The coefficients are invalid after reset, after loss of the reference (``ref_lost``) and after an RF relock (``rf_relock``, from the ``EPOCH`` field of the RX header). The rules:

- At ``pre_freeze`` the unit chooses the table for the coming slot. If a completed capture waits, that buffer and its bounds are frozen and the buffers swap at ``pre_slot_start``. Otherwise the active buffer stays, with ``freeze_valid`` equal to the table's validity. ``freeze_done`` starts the scale 20 cycles later, once the store's bounds are valid. The frozen bounds reach ``coef_bound``, the register behind the scale's read port, one cycle after ``pre_freeze``, and the swap moves the waiting bounds into the active ones one cycle after ``pre_slot_start``, both from registered copies of the pulse and of the bounds, so neither pulse from frame timing drives the bound registers. Both take exactly the values of the pulse's cycle, and nothing reads ``coef_bound`` before ``freeze_done``.
- A scheduled calibration slot (type 3) is always a calibration slot. A downlink slot (type 2) becomes one when no calibration is outstanding and either no valid table would be in use or the host has asked for a calibration. The unit then captures the RX samples of that slot index.
- The host asks with ``CAL_CMD``, which pulses ``cal_request``. The request is held until a slot is frozen as a calibration slot of either kind, and that slot clears it. A request in the cycle of ``pre_freeze`` is held for the next freeze. The table in use stays valid, so only the converted slot loses its downlink data, and the new table takes over at a later ``pre_slot_start`` as after any capture.
- ``freeze_cal`` is set at ``pre_freeze`` for either kind of calibration slot and holds until the next ``pre_freeze``. The correction takes it at ``pre_slot_start`` and sends pilots, and the radio TX link takes it in the last block before the slot and sets ``CAL`` in every header of the slot (transmit-link section). The radio therefore runs its calibration pattern in a converted slot as in a scheduled one, which the start-up calibration and the calibration after a relock need.
- A capture starts only at the slot's first word (index 0) and needs every later word in order. A gap, a missing first word or ``D = 0`` fails it, and the next downlink slot is converted again.
- A gap is a word whose index is not the next one, or a word of another slot while the capture still needs words of symbols 0 to 5. The capture is cut at that word and the results in flight are dropped. A result that lands in the cycle of an index gap may still raise the running bound of its antenna, which nothing reads before the next capture clears the bounds at its start. ``cal_failed`` pulses three cycles after the word is on the ``smp`` input. A stream that stops in mid-slot is therefore failed by the next slot's first word at the latest, and that word starts the next capture if its slot is to be captured.
- When the word of another slot cuts a capture and starts the next one, a result of the cut capture that lands in the cycle of the start is still written, and the new capture writes that entry again. From the next cycle on the table takes only results of the new capture, whose bounds start cleared, so the new table and its bounds always come from the same results.
- A calibration slot frozen while a capture still runs keeps its own request. The running capture takes the remaining words of its own slot, and the new slot is captured after it.
- A capture does not start between ``pre_freeze`` and ``pre_slot_start`` of a swap. A capture that starts while a completed table waits for its swap replaces that table, which is then no longer offered at ``pre_freeze``. This includes a start in the cycle of ``pre_freeze`` itself. That freeze keeps the active buffer with its validity and bounds and sets no swap, the capture runs on, and its table waits for a later freeze as after any capture. A completed table is therefore never swapped in while a capture writes its buffer.

Relock rule
~~~~~~~~~~~

An RF relock or a loss of the reference changes the radio's transmit and receive phases, so anything measured before it is wrong afterwards. The unit registers the two events once on arrival, because they come from the RX link and the top level and clear most of the unit, so it acts one cycle after the event. On either event the unit

- marks the active table invalid at once (``cal_valid`` falls and the correction zeroes data in the current slot),
- drops a completed capture that waits for its swap, and a frozen swap,
- aborts a capture in progress,
- pulses ``wset_invalidate`` to the weight store, which drops the active set and any set whose pilot started before the pulse, and to the estimator, which drops a pilot in progress.

Downlink data therefore resumes only when both the weights and the coefficients were measured after the relock. The first downlink slot after the relock becomes a calibration slot, the table becomes valid at the following ``pre_slot_start``, and data flows from the first slot that also has a set from a pilot received after the relock. The model (class ``Reciprocity`` in the calibration model) follows the same rule, and its ``request`` method gives the host's request.

Because the response of a calibration slot is complete only L_rx after the slot ends on air, the table is never ready for the downlink slot straight after it, whose ``pre_freeze`` comes about L_tx before that slot. Data resumes at the second downlink slot after the calibration slot at the earliest. The top-level benches show the whole sequence through the pins, a relock with new radio factors in ``top-tb`` and a loss of the reference in ``top-tb-ref``.

Ports
~~~~~

=========================  =====  ===  ==========================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  ==========================================================
``smp_valid``              1      in   sample stream (data, index, slot)
``pre_freeze``             1      in   from frame timing
``pre_slot_start``         1      in   from frame timing
``pre_slot``               5      in   slot that is frozen and then starts
``pre_type``               2      in   its scheduled type
``rf_relock``              1      in   pulse, core_clk, from the RX link
``ref_lost``               1      in   pulse, core_clk, from the fault monitor
``cal_request``            1      in   pulse, core_clk, ``CAL_CMD`` written by the host
``freeze_done``            1      out  pulse 20 cycles after ``pre_freeze``, starts the scale
``freeze_cal``             1      out  the coming slot is a calibration slot, to the correction
                                       and the radio TX link
``freeze_valid``           1      out  the frozen table is valid
``freeze_buffer``          1      out  table buffer of the coming slot
``coef_antenna``           4      in   the scale's read address, antenna a
``coef_read``              12     out  ``B_a`` of the frozen table, one cycle after ``coef_antenna``
``tab_addr``               12     in   correction's read address ``{buffer, block, antenna}``
``tab_data``               24     out  entry, one cycle later
``wset_invalidate``        1      out  pulse on a relock or a loss of the reference
``wset_invalidate_copy``   1      out  the same pulse from a flip-flop of its own, for the estimator
``cal_valid``              1      out  the active table is valid
``cal_capturing``          1      out  a capture is in progress
``cal_failed``             1      out  pulse, a capture ended without a table
=========================  =====  ===  ==========================================================

Measured figures
~~~~~~~~~~~~~~~~

The out-of-context run ``runs/mac-ooc-1`` gives 123.5 MHz at a 123 MHz target with 3,478 LUT4, 10 DP16KD and one MULT18X18D. After the gap handling was added we placed the unit again with the same command on seed 1 and got 124.1 MHz with 3,488 LUT4, 10 DP16KD and one MULT18X18D. That rerun is not yet recorded under ``runs/``. Two earlier tries missed the target: 119.5 MHz with the slot compare inside the start decision, which is now registered at the input, and 122.2 MHz on the bound path, where the magnitude rule now takes the order of the two parts from the quotients one cycle earlier. A debug testbench (not part of the repository) ran four sets of radio factors through the model's radio loop. Each run cut a first calibration slot with a relock halfway and then captured a whole one, and every table entry and bound equalled the model's. The first of these runs to use a second seed found two overflows, both fixed: a correlated sample can reach 4096, which needs 14 bits, and ``h2`` can reach 16,384.

The host request was placed with the same command (``flow/ooc.sh mac_calibration 123``, as in ``make mac-ooc``) and reached 121.97 MHz on seed 1 and 115.65 MHz on seed 2. The tree before it gave 122.40 MHz on seed 2. The worst path on seed 1 ran from ``hand_n_q`` through the magnitude and the dividend sum into ``rem_q``, so the magnitudes of N and 3 D are now formed in the handoff cycle. The unit then reached 144.20 MHz on seed 1 and 134.50 MHz on seed 2, with 3,382 LUT4, 3,183 flip-flops, 10 DP16KD and one MULT18X18D. These runs are not recorded under ``runs/``.

When a capture start in the cycle of ``pre_freeze`` began to withdraw the waiting table from that freeze, we placed the unit again with the same command on seed 1. It reached 156.45 MHz after routing with 3,575 LUT4, 3,513 flip-flops, 10 DP16KD and one MULT18X18D. The tree before the change gave 153.37 MHz and 3,580 LUT4 in the same session. The worst path of both lies in the correlation (``word_data`` into ``cw_i`` before the change, ``cw_sub12`` into ``rf_valid`` after it). These runs are not recorded under ``runs/`` either.

Every comb now has its own adder for ``h2_i`` and ``h2_q``, enabled by a one-hot comb flag, and the restart of the sums at the block's first three subcarriers is registered with the comb. Before, one adder per part took its sum through the 3:1 select by ``rf_comb`` and wrote the result back by the same index. In the path estimates of runs/place-3 the paths through that select were over the core_clk period on four of the five placements, with 71, 44, 83 and 0 endpoints on AE seeds 5, 7, 2 and 9 and 8 on AF seed 5 (runs/paths-1), 3 to 19 LUT levels and 9 to 12 ns of route. The sums take the same values in the same cycles. ``mac-tb-calibration`` passes with its 20 faults caught, and a copy of the RTL whose third comb misses subcarrier 11 fails ``cal.table`` on all 17 entries. The unit alone reached 150.90 MHz on seed 1 against 148.02 MHz before (runs/units-ooc-8). The calibration's restoring dividers (``rem``, ``n``, ``hand_mag``) were the other large group on AE 2 and AF 5 (104 and 92 endpoints, up to 38 LUT levels) and were not changed.

The dividers were then made non-restoring (runs/cal-div-1). On the release placements the worst core_clk path of seeds 5, 7 and 9 ran from ``divisor`` through the subtraction's borrow and its select of every remainder bit into ``rem_i`` and ``rem_q``, 10 to 37 LUT levels and 12.8 to 16.6 ns in the estimate, most of it route. On all three placements the adders sat in a band of four rows, but the ``divisor`` flip-flops that fed them lay a median of 45 to 67 tiles away and the remainder flip-flops 18 to 49 tiles, while ``hand_d3``, which is packed with the carry chain that forms it, lay a median of 4 to 7 tiles from them. A step now ends in flip-flops only. The carry chain's sum bits go to their own remainder bits, and its sign goes to the quotient's shift register and to three sign copies a part, which choose the next step's add or subtract. The divisor register is gone, and the adders read ``hand_d3``. The quotient bits and the schedule are the same in every cycle. ``mac-tb-calibration`` passes with its 20 faults caught and the cut alignment unchanged, and ``mac-div-proof`` proves the step for every operand. The out-of-context figures are in runs/cal-div-1. The card was not placed with the change.

Directed cases for the unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Relock between a pilot and its set's completion. A pilot slot is received, ``rf_relock`` pulses before the QR engine publishes the set, the set completes: the store must not apply it, data stays muted, the next downlink slot is a calibration slot, and data resumes only after the following pilot's set.
- Relock in the middle of a capture: no table, ``cal_failed`` stays low, the next downlink slot calibrates again.
- Relock between ``pre_freeze`` and ``pre_slot_start`` of a swap: the swap does not happen.
- A capture whose slot has a gap in its indices: ``cal_failed``.
- A stream that stops at word 30,000 of a scheduled calibration slot, followed by a second one: ``cal_failed`` at the second slot's first word, and the second slot is captured.
- A reference path that is cut for one antenna (``h2 = 0``): ``cal_failed``.
- Table contents after a capture equal the model's ``coefficients`` of the same RX samples, and the bounds read through ``coef_read`` equal its bounds.
- A host request while the table is valid. A pilot slot frozen next stays a pilot slot, the following downlink slot is a calibration slot with ``freeze_valid`` high, the table of its capture is swapped in at the downlink slot after it, and no further slot is converted.
- A host request made while a scheduled calibration is outstanding. The next downlink slot is not converted, and the first downlink slot after that capture has ended is.
- A capture that starts in the cycle of ``pre_freeze`` while a completed table waits. The waiting table comes from a capture during which the next calibration slot was frozen, and the freeze and slot start fall inside the new capture. The new capture must complete without ``cal_failed``, and its table must be swapped in at the next downlink slot.
- A capture cut by the first word of a calibration slot that was frozen during it, with the cut capture's last result landing one cycle before the start, in its cycle and one cycle after it. Every table write must carry the entry of the capture whose slot the unit holds in that cycle, and the new table and its bounds must equal the model's.
- The product engine must be idle from the second cycle without a capture on.
