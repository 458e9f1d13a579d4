Receive links
-------------

The radio RX link (14 lanes on ``rx_sclk``) and the user down link (2 lanes on ``dn_sclk``) share one lane design. Every lane has a ``lane_rx`` above its ``lvds_rx_lane`` wrapper, and each link has one ``lane_train`` sequencer that drives all of its lanes through training, centring, alignment and lock. ``rx_link`` then checks the header field F, cuts the payload into antenna samples and crosses them to ``core_clk``. ``dn_rx`` checks field D, places QAM indices by block count from the window start and buffers them, and ``dn_rx_release`` hands them to the precoder at the precoder's own slot start and rate.

Lane logic
~~~~~~~~~~

Each lane holds only what must be per lane: a three-nibble history of ``q``, the training-header detector, the header phase, a tap counter, an error flag for the tap being measured, a slip counter and the word delay. The sequencer keeps the eye statistics of all lanes in a 16-entry distributed RAM and visits one lane a cycle, so the adders and comparators exist once per link.

* Header detect. A nibble whose two upper bits are the sync ``10`` and that follows fifteen ``4'hC`` nibbles is a training header. Only the correct bit offset produces it, because every other offset turns ``1100`` into ``1001``, ``0011`` or ``0110``. A plain search for ``10`` would lock at offset one, where every payload nibble reads ``1001``.
* Phase. A lane records the value of the link's free-running block cycle (0 to 15) at its header. It is found when the same phase is seen in two successive blocks.
* Slip. While any lane is unfound the sequencer issues ``ctl_slip`` every 64 cycles. An unfound lane answers with one ``alignwd`` pulse and ignores headers for the next 8 cycles, which covers the 4 invalid cycles of the wrapper. Four slips try every bit offset.
* Word delay. After alignment every lane delays its nibbles by 0, 1 or 2 cycles so that all headers appear in one cycle. The output nibble is registered.

Lock procedure
~~~~~~~~~~~~~~

``lane_train`` runs the steps below after reset and after every loss of lock. The far end sends training blocks while our LOCK bit is clear.

============  ==============================================================  ==================
Step          Action                                                          Cycles, at most
============  ==============================================================  ==================
LOAD          ``delay_loadn`` low on every lane (tap 0), clear hunt results   16
COARSE        hunt with slips at taps 0, 16, ... 112 until every lane has a   3,072
              header phase; all eight taps failing restarts at LOAD
SWEEP         taps 0 to 127 on all lanes together, 8 settle cycles and        70,300
              32 blocks measured at each tap, then 29 cycles of eye update
CENTRE        tap 0, then one move per lane every 16 cycles while the tap     2,064
              is below that lane's centre
ALIGN         hunt with slips at the centre tap                               1,024
DESKEW        common header phase and per-lane word delay                     20
LOCKING       64 consecutive blocks with a good sync on every lane            1,024
LOCKED        LOCK set; monitored for loss of lock
============  ==============================================================  ==================

The whole procedure takes about 77,500 cycles (0.63 ms at 122.88 MHz), so a link that returns realigns well within one frame even after several failed attempts. A failure in DESKEW or LOCKING returns to ALIGN, and the fourth such failure, a lane with no eye, or an ALIGN time-out returns to LOAD.

Loss of lock is four blocks with a bad sync on any lane within a window of 64 blocks. LOCK then clears at once, ``lock_lost`` pulses, the lock-loss counter counts and the sequencer starts again at LOAD. A link whose lanes die completely drops lock 4 blocks (0.52 us) after the last good header. A stopped ``rx_sclk`` or ``dn_sclk`` freezes this logic, and only the clock monitor on ``sys_clk`` can see it.

Eye centring
~~~~~~~~~~~~

The training payload changes every two bits and repeats every nibble, so with a sampling point inside the eye each payload nibble equals the one before it. At every tap each lane counts a mismatch between neighbouring nibbles as an error. The comparisons that touch the header nibble or its neighbours (block offsets 15, 0, 1 and 2 from the lane's phase) are skipped, since the sweep moves the data by up to two bits against the phase found in COARSE. That leaves 12 comparisons a block and 384 at every tap.

A tap is good when it shows no error. For every lane the sequencer tracks the current run of good taps and the longest run, and the centre is the start of the longest run plus half its length. A lane whose longest run is shorter than 16 taps (0.4 ns at the assumed 25 ps a tap) has no usable eye and the link restarts. The 128 taps cover 3.2 ns, more than the 2.03 ns bit period, so every lane sees at least one whole eye. Where two runs tie, the later one is taken.

The tap is not tracked after lock. Drift of the eye with temperature is therefore not followed until the next loss of lock.

Skew budget
~~~~~~~~~~~

The specification allows two bit periods (4.07 ns) of lane-to-lane skew. The coarse part is taken by bit slip and word delay, because it exceeds the DELAYF range.

==========================================  ============  ====================
Contribution                                Bits          Taken by
==========================================  ============  ====================
lane-to-lane skew at the pins               up to 2.0     slip and word delay
difference of centre taps between lanes     up to 1.6     slip and word delay
gearbox boundary after slips (modulo 4)     up to 1 word  word delay
==========================================  ============  ====================

The first two add to less than one 4-bit word, so after slip alignment the headers of all lanes fall in at most two neighbouring cycles, and the modulo-4 rotation of the gearbox can spread them by one more. The word delay covers 0 to 2 cycles. DESKEW takes lane 0 as the reference, reads every lane's phase as a signed offset from it (so phases 15 and 0 are neighbours), takes the latest lane as the common phase and gives every other lane the difference as its word delay. A lane that would need more than 2 fails DESKEW.

Radio link
~~~~~~~~~~

Header and block acceptance
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Field F is gathered from the field bits of all 14 lanes in the header cycle. CRC-4 (x^4 + x + 1, initial value 0) is computed over F[23:0] from bit 23 down, each bit XORed into the register's top bit, and is compared with F[27:24]. A block is good when the link is locked, the sync is good on every lane in its own header and in the header that follows it, the CRC matches, BLOCK is below 3,840 and SLOT below 20. The second sync is required because the payload itself has no check, and a lane that fails inside a block shows up at the next header. Training blocks (TRAIN set) are checked but carry no samples.

Status is taken only from good blocks:

===================  ======  ===================================================================
Signal (rx_sclk)     Width   Meaning
===================  ======  ===================================================================
``rx_lock``          1       our receiver is locked; the radio TX header sends it as LOCK
``far_lock``         1       LOCK of the last good header; cleared while ``rx_lock`` is clear
``far_lock_stable``  1       LOCK seen in 64 consecutive good headers; ends our TRAIN
``far_train``        1       TRAIN of the last good header
``far_mute``         1       MUTE of the last good header, set after reset
``rf_epoch``         2       EPOCH of the last good header
``rf_relock``        1       pulse when EPOCH changes, and at the first good header after reset
``cal_echo``         2       CAL of the last good header
``last_slot``        5       SLOT of the last good header
``last_block``       12      BLOCK of the last good header
``crc_errors``       16      locked blocks with good syncs whose CRC or indices fail, saturating
``lock_losses``      16      losses of lock, saturating
``fifo_drops``       16      words refused by the crossing FIFO, saturating
``train_step``       4       one-hot: eye search (LOAD to CENTRE), aligning (ALIGN to DESKEW),
                             LOCKING, LOCKED
``lane_tap``         7/lane  DELAYF tap of each lane
``lane_slip``        2/lane  ``alignwd`` pulses modulo 4
``lane_word_delay``  2/lane  word delay of each lane
``lane_at_end``      1/lane  ``delay_cflag`` was seen since the last load
===================  ======  ===================================================================

``rf_relock`` also pulses at the first good header after a reset of ``rx_sclk``, because an EPOCH change during the reset would otherwise go unseen. ``core_rf_relock`` is the same event crossed to ``core_clk``.

Antenna alignment
^^^^^^^^^^^^^^^^^

All positions come from the header. Block k of slot s carries samples n = 35k + j (j = 0 to 34), sample j in payload bits 24j+23:24j. A word of the sample stream holds samples n, n+1 and n+2 with n a multiple of 3. Since 35k mod 3 = 2k mod 3, a block starts r = 2k mod 3 samples into a word, and r samples of the word come from the previous block.

* The payload is captured in 14 lane shift registers and copied after the next header into an 840-bit register, which then shifts out one 72-bit group of three samples a cycle for 12 cycles. The last group holds samples 33 and 34 only. The copy is made one cycle after the header by seven registered strobes, one for each pair of lanes, so no single strobe reaches all 840 bits, and the first group is taken from the lane words of the header cycle, which a 56-bit spill register keeps for that cycle.
* A two-sample queue joins the groups into words that start at multiples of 3. Blocks with r = 0 give 11 words and keep 2 samples, r = 1 and r = 2 give 12 words.
* Every word is tagged with its own n and the block's slot. Its type is read from ``sched_type`` on ``core_clk``.

A block that is not good is skipped. Its samples are missing, and missing samples are never emitted as zeros. A word is written only if all three of its samples came from good blocks that follow each other (block k+1 after block k in one slot, or block 0 of slot s+1 after block 3839 of slot s). So a lost block removes its own 11 or 12 words and the word that it shares with the next block, and every other word keeps its index. Consumers see a gap in ``smp_index``.

Rates. The link delivers 35 samples in 16 ``rx_sclk`` cycles, 268.8 M samples/s, or 89.6 M words/s. The FIFO is read whenever it is not empty, one word per ``core_clk`` cycle (92.16 M words/s, 276.5 M samples/s). A block writes at most 12 words in 12 consecutive cycles. With the pointer-crossing delay the FIFO then holds about 8 of its 32 words before the reader catches up, and it empties before the next block. ``smp_valid`` therefore follows the link with gaps and never stalls.

User down link
~~~~~~~~~~~~~~

Windows and placement
^^^^^^^^^^^^^^^^^^^^^

Field D is TYPE from lane 0 and ``{PARITY, LOCK}`` from lane 1. A block is good when the link is locked, the syncs of its own and the following header are good and the even parity holds. A good block of TYPE 2 opens a window at k = 0. Every later block counts, good or not, so a lost block keeps its place. The window closes after k = 3839, at a good block of TYPE 0 or 3, or when lock is lost. A new window start inside an open window restarts it at k = 0 and counts as a cut window.

Data blocks (k mod 8 not 7) give group g = 7 (k div 8) + (k mod 8) and indices m = 15g to 15g+14. A data block that is not good counts in ``lost_blocks`` and gives 15 zero symbols. Its indices are set to 0 and its users are marked in ``qam_zero``, because index 0 is itself a QAM point. Groups with even g start a vector, so an even group gives two vectors and holds users 0 to 2 of a third, and the next data block completes it. The window's slot index is taken from its first good spare block (k = 7, then 15, and so on) in payload bits 4:0. Vectors are numbered from 0 at the window start and written with a one-bit window tag into the crossing FIFO. A lost block marks all six users of two vectors and one half (users 0 to 2 or 3 to 5) of a third, so the FIFO carries one zero flag for each half of a vector, and ``dn_rx_release`` widens them to the six bits of ``qam_zero``.

Buffer and release
^^^^^^^^^^^^^^^^^^

The precoder consumes a slot's 8,400 vectors in order, starting at its own slot start (``pre_slot_start`` with ``pre_slot``, on ``core_clk``). We take its rate to be three vectors every 16 ``core_clk`` cycles (17.28 M vectors/s), the same as the detector. ``dn_rx_release`` emits exactly that cadence in every downlink slot (type 2 in ``sched_type``), so the precoder sees every vector once, at fixed times. Frame timing sends the slot start one ``core_clk`` cycle early (``pre_slot_start_early``), and the release registers it on entry under ``core_rst``. The copy is high in exactly the cycle of frame timing's ``pre_slot_start``, and it enables the release's counters and state (about 45 flip-flops) from a local register in place of a net across the die. In this section ``pre_slot_start`` means that cycle. The release takes the slot's type, its window match and its slot index from registers loaded in the cycle before ``pre_slot_start``, because ``pre_slot`` comes from the frame timing across the die. ``pre_slot`` itself is registered on entry, and the type and the match are decoded from that copy, so ``pre_slot`` must hold for the two cycles before the slot start. It is set at the freeze event, 256 ``lane_clk`` cycles (about 192 ``core_clk`` cycles) before the slot start, so both registers equal it, and simulation checks in ``dn_rx_release`` stop any run in which they do not (``release-hold-selftest`` shows the check of the last cycle firing). A window table or schedule that changes in that last cycle is seen one cycle later, as if its crossing had taken a cycle longer. At each release tick the vector of the claimed window with the expected number is emitted. If it has not arrived, it is emitted with all six ``qam_zero`` bits set and zero indices, and ``missing_vectors`` counts. A vector that arrives after its tick is dropped and ``late_vectors`` counts. Whether the head of the buffer belongs to the claimed window is registered a cycle ahead, from the window bit that the head and the claim take at the end of that cycle. The compare of its vector number with the expected one is made on the head register, because a compare of the FIFO output would follow the 5 ns clock-to-output of its EBR. ``qam_data``, ``qam_zero`` and ``qam_vec`` are valid only with ``qam_valid``. They have no reset and also load at a tick that falls in the cycle of ``pre_slot_start``, which sends nothing. The window is claimed at ``pre_slot_start`` by its slot index; if neither buffered window carries that slot, the slot is released as zero symbols and ``unmatched_slots`` counts. Entries of the previous window still ahead of the claimed one are dropped. A claim lapses once its release has ended and the link writes another window, so that a later window with the same window bit is never taken for it when frame timing has given no slot start in between. Entries of a window are dropped as soon as the link starts to write the next window, unless a release is running on them. The window number that the link is writing crosses into ``core_clk`` through ``sync_bit``. A window that no release claims (a wrong slot index, a window for a slot that is not a downlink slot, or one whose slot start came while frame timing was invalid) is dropped earlier, once an entry of it has waited 16,384 ``core_clk`` cycles (178 us) at the head of the buffer, and its later vectors are dropped as they arrive. A window in range waits at most 30 us for its claim, so only one opened more than about 180 us early is dropped this way. The unclaimed window has left the buffer within about 195 us of its opening (the 513 entries drain at one every three cycles in 16.7 us), while the next window opens 484.5 us after it at the earliest, so it never costs the next window a vector.

The link delivers 8,400 vectors in 3,840 blocks (500 us, 16.8 M vectors/s on average), and the release takes 486.1 us, so the release gains on the link. The window must open early enough that vector v has arrived by its tick, and late enough that the buffer holds everything that arrives before it is taken.

* Vector v is complete when its last index arrives, at most about (v/17.5) x 8 blocks x 130.2 ns after the window start, plus one block for the spare blocks and the pipeline. Its tick is lead + v/17.28 M. The margin shrinks all through the slot and is smallest at v = 8,399, which needs a lead of 500 - 486.1 = 13.9 us plus about 0.5 us of granularity and latency: **at least 14.5 us** before the precoder's slot start.
* At the precoder's slot start the buffer holds lead x 16.8 M vectors, and from then on it drains. With 512 entries the lead must stay **below 30 us**, with a few entries spare for the block bursts.
* The precoder's slot start is about 5 us before the TX link's slot start, so the L2 must open the window for slot s between 19.5 us and 35 us before the TX link's start of slot s. A window opened outside this range loses vectors at its end (too late) or at the FIFO (too early). Both are counted.

The buffer is the crossing FIFO itself, 512 entries of 65 bits in 2 EBRs (72 bits wide in their 512-word mode). No whole-slot buffer is needed as long as the precoder consumes at about the link's rate. A precoder that took a slot in a burst at one vector a cycle would need the L2 to lead by about 409 us, and then a buffer of about 6,900 vectors (roughly 24 EBRs), so the rate above is part of the contract.

Status on ``dn_sclk``: ``dn_lock``, ``far_lock`` and ``far_lock_stable`` (the L2's up-link receiver, for our user-up TRAIN), ``far_train``, ``window_open``, and saturating 16-bit counters ``parity_errors``, ``lost_blocks``, ``windows``, ``windows_cut``, ``lock_losses`` and ``fifo_drops``, with the lane status as for the radio link. On ``core_clk``: ``missing_vectors``, ``late_vectors`` and ``unmatched_slots``.

Unit ports
~~~~~~~~~~

Both units connect to their lane wrappers through per-lane vectors, lane l in bits ``4l+3:4l`` of ``lane_q`` and in bit l of ``lane_alignwd``, ``lane_delay_loadn``, ``lane_delay_move``, ``lane_delay_direction`` and ``lane_delay_cflag``. Every lane has its own delay controls, because each lane is centred on its own eye. All of them leave flip-flops. The streams and status are listed in the sections above. The remaining ports are:

========================  ======  =========  ==========================================================
Port                      Width   Clock      Meaning
========================  ======  =========  ==========================================================
``rx_sclk``               1       --         radio RX divided clock, with ``rx_rst``
``dn_sclk``               1       --         user down divided clock, with ``dn_rst``
``rx_rst_front``          15      rx_sclk    copies of ``rx_rst``, one a lane, the last for training
``dn_rst_front``          3       dn_sclk    copies of ``dn_rst``, one a lane, the last for training
``core_clk``              1       --         core clock, with ``core_rst``
``sched_type``            40      core_clk   slot types, two bits a slot (both units)
``pre_slot_start_early``  1       core_clk   dn_rx: the precoder's slot boundary one cycle ahead
``pre_slot``              5       core_clk   dn_rx: slot that starts with ``pre_slot_start``
``core_rf_relock``        1       core_clk   rx_link: ``rf_relock`` crossed to core_clk
========================  ======  =========  ==========================================================

``pre_slot_start_early`` and ``pre_slot`` are not in the interface note. The release needs them, because the QAM stream has no other way to learn when the precoder starts a slot.

Clock crossings
~~~~~~~~~~~~~~~

===========  ============  ===========================  ==================================
From         To            Content                      Method
===========  ============  ===========================  ==================================
``rx_sclk``  ``core_clk``  sample words, index, slot    ``async_fifo`` 95 bits x 32
``rx_sclk``  ``core_clk``  EPOCH change                 ``pulse_sync``
``dn_sclk``  ``core_clk``  vectors, number, window tag  ``async_fifo`` 65 bits x 512 (EBR)
``dn_sclk``  ``core_clk``  slot index of both windows   ``sync_bit``, 12 bits (see below)
===========  ============  ===========================  ==================================

The slot table changes once a window, at k = 7, and is read at ``pre_slot_start``, at least 13 us later within the lead range above. Its bits are synchronized separately. The status outputs are levels and counters on the link clocks. Their readers synchronize them (``rx_lock`` and ``far_lock_stable`` into ``lane_clk`` for the TX header, the lock bits into ``sys_clk`` for mute), and the counters are read through the register handshake of the owning domain.

Resets
~~~~~~

``rx_rst``, ``dn_rst`` and ``core_rst`` are asserted asynchronously, as every domain reset of the card. Each crossing takes the resets of both its sides. The lanes and the training sequencer of each link take their own copies of the link's reset (``rx_rst_front``, ``dn_rst_front``), which the clock module builds in the same synchronizer, so they assert and release in the same cycle as ``rx_rst`` and ``dn_rst``. The lanes lie along the left edge, and a single flip-flop could not reach all of them within a period.

* ``rx_sclk`` alone. Lanes, sequencer, counters and the write side of the sample FIFO reset, and the read side is held in reset as well, so the words in flight are lost and ``smp_valid`` stays low. Our LOCK clears, the radio goes back to training, and the link retrains from tap 0 in about 0.63 ms. Samples resume at the first good block after lock, at the positions in its header, with ``rf_relock`` pulsing once.
* ``dn_sclk`` alone. The down link retrains in the same way, and the open window and the buffered vectors are lost. The release on ``core_clk`` keeps its cadence and emits zero symbols for the vectors that no longer arrive, so the precoder still sees every vector of the slot.
* ``core_clk`` alone. The read sides and the release reset, and the write sides of both FIFOs are held, so the links stay locked but no word or vector is accepted. Refused writes while held are not counted. Samples resume with the first word written after the reset, at its own index. The release restarts at the next ``pre_slot_start``.

After the last of the two resets is released, ``wr_full`` falls at the third write-clock edge, and a write is accepted from that cycle on. ``rd_empty`` falls once the first word has crossed, at least three read-clock edges after it was written.

Clock-crossing modules
~~~~~~~~~~~~~~~~~~~~~~

Every clock crossing in the card is built from three modules in ``rtl/common``. Their resets are asserted asynchronously and released synchronously inside the module, so a reset reaches a side whose clock has stopped. A crossing with two sides takes both resets. Either one holds both sides in reset, and each side leaves reset two of its own clock edges after the last of the two resets is released. The read side of ``async_fifo`` is the exception: it takes the write reset through a synchronizer, so it is asserted at a read edge. The outputs that users take from state the other side's reset can clear (``wr_full``, ``wr_drop``, ``src_busy``, ``dst_pulse``) are registers cleared by their own side's reset alone, which take the other reset at their next edge (clock and reset plan).

``async_fifo`` (parameters ``WIDTH``, default 72, and ``DEPTH``, a power of two of at least 2, default 16; ``A = log2(DEPTH)``):

==============  =========  ===  ===========================================================
Signal          Width      Dir  Meaning
==============  =========  ===  ===========================================================
``wr_clk``      1          in   write clock
``wr_rst``      1          in   write-side reset, active high
``wr_en``       1          in   write ``wr_data`` unless ``wr_full``
``wr_data``     WIDTH      in   word
``wr_full``     1          out  no write is accepted; set during reset (a read reset sets it at the next write edge)
``wr_drop``     1          out  a write was refused in the previous cycle (not during reset)
``wr_level``    A+1        out  words held, as seen by the write side (may read high)
``rd_clk``      1          in   read clock
``rd_rst``      1          in   read-side reset, active high
``rd_en``       1          in   read one word unless ``rd_empty``
``rd_empty``    1          out  no word to read; set during reset
``rd_valid``    1          out  ``rd_data`` holds the word read in the previous cycle
``rd_data``     WIDTH      out  word, registered
``rd_level``    A+1        out  words held, as seen by the read side (may read low)
==============  =========  ===  ===========================================================

Pointers cross as Gray code through two flip-flops and pass one further register, where they are also converted to binary for the levels, so full and empty are seen three to four cycles late and are always conservative. Each side keeps its own pointer's successor and compares both with the other side's Gray pointer, so the enable only selects one of two finished flags. A word written is readable after at most five read-clock edges. Words in the FIFO when either side is reset are lost. A ``DEPTH`` that is not a power of two stops elaboration.

``sync_bit`` (parameters ``WIDTH``, default 1, and ``RESET_VALUE``, default 0) is a two-flip-flop synchronizer with ports ``clk``, ``rst``, ``d[WIDTH-1:0]`` and ``q[WIDTH-1:0]``. Its bits are synchronized independently, so a vector must change at most one bit at a time (a Gray code or independent levels) or be stable when it is read.

``pulse_sync`` carries single-cycle events:

==============  =====  ===  ==============================================================
Signal          Width  Dir  Meaning
==============  =====  ===  ==============================================================
``src_clk``     1      in   source clock
``src_rst``     1      in   source reset, active high
``src_pulse``   1      in   event; ignored while ``src_busy``
``src_busy``    1      out  previous event not yet acknowledged, or in reset; registered
``dst_clk``     1      in   destination clock
``dst_rst``     1      in   destination reset, active high
``dst_pulse``   1      out  one-cycle event, registered
==============  =====  ===  ==============================================================

An event toggles a source flip-flop, the destination marks each change with one ``dst_pulse``, and the toggle returns to the source as the acknowledge. ``dst_pulse`` rises at the third or fourth destination edge after the source toggle changes, and ``src_busy`` lasts about three destination and four source cycles. An event in flight when either side is reset is lost.

The Gray pointers and the toggles are the only multi-bit or event paths between domains. Their routed delay must stay below one period of the faster of the two clocks so that a Gray code never presents two changed bits at once.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below come from the out-of-context run runs/rx-ooc-1 (attempt 6, seed 1 of three, link clocks constrained to 164 MHz and core_clk to 123 MHz). The dn_rx row is a rerun of ``make rx_link_ooc_down`` on seed 1 after the zero flags were added, not yet recorded under ``runs/``. Before the change runs/rx-ooc-1 gave 1,493 TRELLIS_COMB, 1,185 TRELLIS_FF, 171.0 MHz on dn_sclk and 140.3 MHz on core_clk.

=========  ============  ==========  ======  ====================  ====================
Unit       TRELLIS_COMB  TRELLIS_FF  DP16KD  link clock (MHz)      core_clk (MHz)
=========  ============  ==========  ======  ====================  ====================
rx_link    3,325         3,162       0       153.6 (target 164)    200.5 (target 123)
dn_rx      1,505         1,194       2       167.7 (target 164)    159.2 (target 123)
=========  ============  ==========  ======  ====================  ====================

The down link met both targets on seeds 1 and 2 of runs/rx-ooc-1 and missed dn_sclk on seed 3 (158.5 MHz). Its worst dn_sclk path is also in ``lane_train``, so it moves with the placement. Three earlier placements of the zero-flag change gave 155.2 to 157.0 MHz on dn_sclk. The version above carries the flags as two half-vector bits and keeps them out of the reset. Seeds 2 and 3 were not rerun. The radio link misses rx_sclk on all three seeds (146 to 158 MHz). It clears the card's own 122.88 MHz, but without the margin that the target asks for. Its worst path is the step restart condition of ``lane_train``, which must be formed a cycle ahead from its registered terms. The radio receive link alone uses about 3,300 LUTs against 1,800 for one direction in the resource estimate. The payload register that turns lane order into sample order costs about 840 LUTs of load-or-shift multiplexers, and the 14 lanes about 1,080.

We then changed how the sequencer writes its state. A transition clears its own state bit and sets the next one, so each bit depends only on its own state and the states that lead to it, and the check for an empty state vector (after an upset) is registered, which restarts training one cycle later. Both units were placed and routed again on seeds 1 to 3, with the previous sequencer on the same tool build for comparison, because the figures above did not reproduce on it (seed 1 of the radio link gave 161.1 MHz on rx_sclk). Seed 1 of the new version is ``make rx_link_ooc_radio`` and ``make rx_link_ooc_down``, and the other runs used the same Yosys and nextpnr commands with another seed.

=========  ========  ==========  ======  ======  ======  ============
Unit       Clock     Sequencer   Seed 1  Seed 2  Seed 3  TRELLIS_COMB
=========  ========  ==========  ======  ======  ======  ============
rx_link    rx_sclk   previous    161.1   152.8   150.3   3,321
rx_link    rx_sclk   new         168.0   168.0   165.8   3,296
dn_rx      dn_sclk   previous    155.9   160.5   157.4   1,504
dn_rx      dn_sclk   new         149.0   163.5   173.3   1,471
=========  ========  ==========  ======  ======  ======  ============

Figures in MHz against the 164 MHz target. The radio link now meets rx_sclk on every seed, and on seed 1 its worst path is no longer in ``lane_train``. core_clk passes on every run (138 to 207 MHz). The down link still misses dn_sclk on two seeds, with its worst path in ``lane_train`` on seed 1 (six LUT levels from a centring register, 1.7 ns logic and 5.0 ns routing), and it spreads by 24 MHz between seeds.

Two more changes followed (OOC run runs/tx-ooc-2, ``make rx_link_ooc_down`` and ``make rx_link_ooc_radio`` on seeds 1 to 3, with the unchanged RTL placed again on the same tool build for comparison). The dual-clock FIFO keeps each pointer's successor and selects its full or empty flag from two compares made ahead, on Gray codes, because the down link's worst ``dn_sclk`` path had been the FIFO's write pointer and full flag. That change alone gave 179.9, 178.3 and 174.2 MHz for ``dn_rx``, but the radio link dropped to 163.4 MHz on seed 1 with its worst path in the step-timer restart of ``lane_train``, six LUTs from the sync check. The sequencer now takes a bad sync for that restart from one flip-flop, the registered sync check and result combined.

=========  ========  ======  ======  ======  ======  ============
Unit       Clock     RTL     Seed 1  Seed 2  Seed 3  LUT4
=========  ========  ======  ======  ======  ======  ============
dn_rx      dn_sclk   before  169.9   162.2   164.1   1,357
dn_rx      dn_sclk   after   188.4   189.1   186.6   1,389
dn_rx      core_clk  after   160.2   165.5   162.8
rx_link    rx_sclk   before  168.0   168.0   165.8   3,150
rx_link    rx_sclk   after   176.5   171.3   181.3   3,158
rx_link    core_clk  after   237.2   213.9   234.9
=========  ========  ======  ======  ======  ======  ============

Figures in MHz against targets of 164 MHz for the link clocks and 123 MHz for ``core_clk``. Both receive units now meet every target on every seed. Their worst paths are five or six LUTs deep (5.3 to 5.8 ns), in the block capture of ``dn_rx``, the sequencer of ``lane_train`` and the payload read-out of ``rx_link``.
