Pilot estimator
---------------

The estimator watches the sample stream on core_clk and turns the pilot symbol of every pilot slot into 9,600 channel estimates, one per block, user and antenna. It correlates each received sample with the known QPSK pilot of its subcarrier and adds the two subcarriers that a user owns in a block. Every pilot value is ±1 ± j, so a product is a sum of signed sample components and the unit uses no multipliers. Nothing is rounded or scaled, and the reference model reproduces every store word exactly from the rules below.

Pilot symbol and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot symbol is symbol 0 of a slot whose ``smp_type`` is 1, that is samples ``n = 0`` to ``19199`` of that slot. Sample n belongs to subcarrier ``k = n div 16`` and antenna ``a = n mod 16``. Subcarrier k lies in block ``b = k div 12`` at offset ``r = k mod 12``, and user ``u = r mod 6`` owns it. Each user therefore owns the two subcarriers

    k1 = 12b + u  and  k2 = 12b + u + 6

of every block b. Every subcarrier of the symbol carries a pilot, and no subcarrier is shared.

Pilot sequence
~~~~~~~~~~~~~~

The pilot on subcarrier k (0 to 1199) is

    s_k = (1 - 2 c(2k)) + j (1 - 2 c(2k+1))

so ``sI = 1 - 2 c(2k)`` and ``sQ = 1 - 2 c(2k+1)`` are each +1 or -1. The bits c(i) come from the PRBS with polynomial x^15 + x^14 + 1:

    c(i) = 1                        for 0 <= i <= 14
    c(i) = c(i-14) xor c(i-15)      for i >= 15

As a shift register this is a 15-bit register ``r[14:0]`` loaded with ``15'h7FFF``. Its output is ``r[0]``, so c(0) = 1. One step shifts towards bit 0 and feeds back at the top: ``r <= {r[0] ^ r[1], r[14:1]}``. After i steps ``r[j] = c(i + j)``. The sequence restarts from the all-ones load at subcarrier 0 of every pilot symbol, and the RTL advances it by two steps a subcarrier.

The first bits are c(0..31) = ``1111 1111 1111 1110 0000 0000 0000 0100`` (c(0) leftmost), so s_0 to s_6 are ``-1-j`` and s_7 is ``-1+j``, and c(15) to c(28) are all 0.

Estimate
~~~~~~~~

A sample ``y = yI + j yQ`` with 12-bit components on subcarrier k gives the product

    p_k = y conj(s_k),  pI = yI sI + yQ sQ,  pQ = yQ sI - yI sQ

and the estimate for antenna a, user u and block b is the sum over the user's two subcarriers, both taken on antenna a:

    H[a, u, b] = p_k1 + p_k2

Each component lies in -8192 to 8192 and is held as a 15-bit two's complement value. It is written sign-extended to 17 bits in the store word ``{I[16:0], Q[16:0]}``, with bits 35:34 zero, at

    address = b * 96 + u * 16 + a

of the channel bank that the handoff gave the estimator for this pilot. The estimate is the sum, not the mean, of the two products, so one unit of channel gives 2 sqrt(2) G_rx, as the signal levels section states.

Acceptance of a pilot
~~~~~~~~~~~~~~~~~~~~~

The estimator takes a pilot symbol only when it arrives whole and in order. A pilot starts with a valid word whose ``smp_type`` is 1 and ``smp_index`` is 0. Every later valid word must carry the same ``smp_slot`` and the index of the previous word plus 3, up to the word with index 19197, which completes the pilot. Cycles without ``smp_valid`` between words are allowed.

The pilot is dropped, and no channel set comes out of it, in each of these cases:

- a valid word breaks the sequence (wrong index, other slot, or other type),
- the core_clk domain is reset while the pilot is in progress,
- ``wset_invalidate`` is asserted while the pilot is in progress.

A word with type 1 and index 0 that breaks the sequence drops the pilot in progress and starts a new one at once. A pilot whose last word has arrived but whose estimates are still being written counts as in progress until ``est_done``, so a new start or a relock in that time drops it. When ``wset_invalidate`` is asserted in the cycle after the word of index 0 is on the stream (the cycle in which the estimator decodes it), no pilot starts. A relock in the word's own cycle lets the pilot start, and the pilot is then dropped only if the relock is still asserted in a later cycle of it. Words of symbols 1 to 6 and of other slot types are ignored. A dropped pilot leaves the bank it had partly written free again, and the bank's contents are then undefined. The estimator counts completed and dropped pilots.

We drop the whole set rather than mark single missing samples, because a set with a gap would give the QR engine a wrong channel for one block without any sign of it, while a dropped pilot only keeps the previous weights for another pilot period.

Ports
~~~~~

=====================  =====  ===  ==========================================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``smp_*``              -      in   sample stream, as in the interface note
``wset_invalidate``    1      in   RF relock from calibration; drops a pilot in progress
``est_bank``           1      in   channel bank for the next pilot, from the handoff
``est_start``          1      out  pulse for the word of index 0; the handoff marks the bank
``est_done``           1      out  pulse two cycles after the last store write of the pilot
``est_drop``           1      out  pulse when a pilot in progress is dropped
``wr_valid``           2      out  even word, odd word valid
``wr_bank``            1      out  channel bank
``wr_pair``            13     out  address div 2
``wr_data_even/odd``   34     out  estimates at addresses 2 ``wr_pair`` and 2 ``wr_pair`` + 1
``est_pilots``         16     out  completed pilots, wraps
``est_drops``          16     out  dropped pilots, wraps
=====================  =====  ===  ==========================================================

``est_start`` and ``est_drop`` are high in the second cycle after the stream word that causes them, ``est_done`` as given under Timing, and the handoff acts on each in the cycle in which it is high (on ``est_start`` together with ``est_bank``). The three come from flip-flops, a cycle after the estimator decodes them, so that the handoff's table update starts at registers. The estimator takes ``est_bank`` in the cycle of ``est_start``, and its first store write comes after the first half block of 32 words.

The channel store takes two estimates a cycle, one at an even and one at an odd address, into two different block RAMs. The estimator therefore keeps a queue of 16 words for each of the three stream lanes and writes the estimates two a cycle in address order. Every sixteenth pair of blocks 96 to 99 has both words in one block RAM (see the channel store), and the estimator writes that pair over two cycles.

``wr_pair`` and ``wr_data_even/odd`` are valid only with their ``wr_valid`` bit. They have no reset and may change in a cycle in which a dropped or restarted pilot clears the queues while ``wr_valid`` stays low. The queues are cleared in the cycle after the estimator decodes the drop or start, so that the decode, next to the input registers, and the queues, next to the channel store, have a cycle of route between them. A pop in the decode cycle still writes up to two old words, in the cycle of ``est_drop``, to the bank of the dropped pilot, whose contents a drop leaves undefined anyway; a new pilot's first push comes three cycles after its start and its first write after the first half block. ``est_pilots`` and ``est_drops`` count ``est_done`` and ``est_drop``, a cycle after them. The channel store writes on ``wr_valid`` alone, without a term for ``core_rst``, so ``wr_valid`` must be low while core_clk is in reset, as it is here.

Timing
~~~~~~

The estimates of block b are complete with the sample of subcarrier 12b + 11, antenna 15, so writes come in bursts of 96 estimates over the second half of each block, 32 words of three. The first half of each block only stores its products. The unit keeps 32 products a stream lane, each 14 bits in I and Q, in distributed RAM addressed by the word's position in the half block, because the two pilot subcarriers of a user are exactly 96 samples (32 words) apart and a word never straddles a half block.

=====================================================  ============================
Event                                                  core_clk edge
=====================================================  ============================
last word (index 19197) taken from the stream          0
last three estimates enter the write queues            4
last estimates written into the channel store          25
channel set complete (``est_done`` taken by handoff)   27
=====================================================  ============================

Edge 0 is the core_clk edge at which ``smp_valid`` is high with index 19197. The write queues set the drain, and the figures are those for a stream that is valid in every cycle, which is the worst case; gaps in the stream only shorten the queues. We measured them in a simulation of the estimator and the channel store with one random pilot symbol, which also read back all 9,600 words and found them equal to the rules above. At 92.16 MHz the drain is 0.28 us.
