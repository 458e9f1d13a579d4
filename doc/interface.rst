Interfaces
==========

This note fixes what every unit of the card sees at its ports: the external links and their framing, the internal streams between units, the stores, and the register map. The specification gives the arithmetic behind each format. Where two requests can meet on one address or resource, the outcome is given beside the port.

All multi-bit values are two's complement unless marked unsigned. A complex value is written ``{I, Q}`` with I in the upper bits. Bit 0 is the least significant bit.

Numerology
----------

=========================  ==========================================
Quantity                   Value
=========================  ==========================================
Subcarriers a symbol       1,200 (index 0 to 1199)
Symbols a slot             7 (index 0 to 6)
Slots a frame              20 (index 0 to 19), 0.5 ms each
Resource blocks a symbol   100, block b holds subcarriers 12b to 12b+11
Antennas, users            16 (index a), 6 (index u)
Sample                     24 bits, ``{I[11:0], Q[11:0]}``
Samples a slot             134,400 = 7 x 1,200 x 16
=========================  ==========================================

Samples of a slot are numbered in slot order, symbol first, then subcarrier, then antenna::

    n = (symbol * 1200 + subcarrier) * 16 + antenna        (0 .. 134399)

User symbols of a slot (soft symbols up, QAM indices down) are numbered the same way with six users::

    m = (symbol * 1200 + subcarrier) * 6 + user             (0 .. 50399)

Link block
----------

Every LVDS link uses one block format. A lane carries 64 bits a block in 16 cycles of its 122.88 MHz clock, four bits a cycle through an x2 DDR gearbox, most significant bit first on the wire. Bits 63:60 of each lane word are the header nibble and bits 59:0 the payload.

============  =====================================================
Lane bits     Content
============  =====================================================
63:62         sync, always ``2'b10``
61:60         field bits ``F[2l+1:2l]`` of lane l
59:0          payload bits ``P[60l+59:60l]`` of lane l
============  =====================================================

The header field ``F`` of a block is the concatenation of the lanes' field bits, lane 0 in the least significant bits. The payload ``P`` of the block is the concatenation of the lanes' payloads in the same order.

Training
~~~~~~~~

While ``TRAIN`` is set in its header the payload of every lane is ``60'hCCC_CCCC_CCCC_CCCC`` (the bits ``1100`` repeated), which gives the receiver a transition every two bits for eye centring. Sync, field and CRC are sent as in data blocks, so header lock is found on training blocks. A sender keeps ``TRAIN`` set until the far end reports ``LOCK`` for 64 consecutive blocks, and sets it again whenever the far end reports loss of lock.

Radio link (radio RX and radio TX, 14 lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The field ``F`` has 28 bits.

=========  ========  =================================================================
Bits       Name      Meaning
=========  ========  =================================================================
11:0       BLOCK     block index in the slot, 0 to 3839
16:12      SLOT      slot index in the frame, 0 to 19
17         TRAIN     payload is the training pattern
18         LOCK      the sender's own receiver is locked (far-end lock for the reader)
19         MUTE      radio to card: radio transmitter muted; card to radio: payload zeroed
21:20      EPOCH     radio to card: RF epoch, incremented at every synthesizer relock;
                     card to radio: 0
23:22      CAL       card to radio: ``2'b01`` marks a calibration slot, else 0;
                     radio to card: echo of the CAL it applied to that slot
27:24      CRC       CRC-4, polynomial x^4 + x + 1, initial value 0, over F[23:0]
                     shifted in from bit 23 down
=========  ========  =================================================================

The 840 payload bits carry 35 samples. Block ``k`` of a slot carries samples ``n = 35k`` to ``35k + 34``, sample ``35k + j`` in payload bits ``P[24j+23:24j]``. 3,840 blocks fill a slot exactly, so a slot has no idle block.

A block whose CRC fails is counted and its samples are treated as missing. The indices of a slot are always taken from ``SLOT`` and ``BLOCK``, never from a count of received blocks.

User links (user up, 4 lanes; user down, 2 lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A user link carries one slot's user symbols in a window of 3,840 blocks, numbered k = 0 to 3839 from the window's first block. Every eighth block (k mod 8 = 7) is a spare block. The other 3,360 blocks are data blocks, and data block k carries the 15 user symbols of group ``g = 7 (k div 8) + (k mod 8)``, that is ``m = 15g`` to ``15g + 14``. The spare blocks bring the user link to the average rate of the detector and the precoder (15 x 7/8 = 13.125 user symbols a block), so a window runs at a fixed rate. A spare block carries the window's slot index in payload bits 4:0 and zeros elsewhere. Spare blocks are reserved for post-detection SINR reports in a later release.

User up field ``U`` (8 bits):

=========  ========  ==============================================================
Bits       Name      Meaning
=========  ========  ==============================================================
1:0        TYPE      0 idle (no window open), 1 data, 2 window start (k = 0, data),
                     3 training
2          LOCK      the card's user-down receiver is locked
3          SPARE     block is a spare block (k mod 8 = 7); TYPE is then 1
7:4        CRC       CRC-4 as for the radio link, over U[3:0]
=========  ========  ==============================================================

Up-link data payload: soft symbol ``m = 15g + j`` in ``P[16j+15:16j]`` as ``{I[7:0], Q[7:0]}``. A soft symbol that the detector did not produce in time is sent as zero and counted.

User down field ``D`` (4 bits):

=========  ========  ==============================================================
Bits       Name      Meaning
=========  ========  ==============================================================
1:0        TYPE      0 idle, 1 data, 2 window start (k = 0, data), 3 training
2          LOCK      the L2's user-up receiver is locked
3          PARITY    even parity over D[2:0]
=========  ========  ==============================================================

Down-link data payload: QAM index ``m = 15g + j`` in ``P[8j+7:8j]``. Indices are placed by block count from the window start, so a block lost to a parity error or a dropped lane becomes 15 zero symbols and every later index keeps its place. A window's slot index is taken from its first spare block (k = 7). The card releases a window's vectors to the precoder at three vectors every 16 core_clk cycles from the precoder's slot start, through a 512-vector buffer, so the L2 must open the window for downlink slot s between 19.5 us and 35 us before the TX link's start of slot s. The receive-link section derives the range. A window opened outside it loses vectors, which are counted.

QAM index
~~~~~~~~~

An 8-bit index ``x[7:0]`` maps to the 256-QAM point with I level ``2 gray2bin(x[7:4]) - 15`` and Q level ``2 gray2bin(x[3:0]) - 15``, where ``gray2bin`` decodes a 4-bit reflected Gray code. Levels are the odd integers -15 to 15. The model's unit-power symbol is the level divided by sqrt(170).

Internal streams
----------------

Units inside the card exchange position-tagged streams with a valid strobe and no backpressure. Producers are rate-matched to their consumers and every clock crossing is a FIFO whose two sides are reset together.

Sample stream (``smp``, core_clk, antenna alignment to estimator, detector, calibration and capture; ``tx``, core_clk, correction to the TX FIFO)

==============  =====  ================================================================
Signal          Width  Meaning
==============  =====  ================================================================
``*_valid``     1      word valid
``*_data``      72     samples n, n+1, n+2; sample n + k in bits 24k+23:24k
``*_index``     18     n, a multiple of 3
``*_slot``      5      slot index
``*_type``      2      slot type from the schedule (see Register map)
==============  =====  ================================================================

Soft-symbol stream (``soft``, core_clk, detector to user up link). The detector emits all 8,400 vectors of every uplink slot in order. In a pilot slot the vectors of symbol 0 carry zero soft symbols, so that the up-link window keeps its fixed rate from the slot's first vector.

==============  =====  ================================================================
``soft_valid``  1      vector valid
``soft_data``   96     six soft symbols; user u in bits 16u+15:16u as ``{I[7:0], Q[7:0]}``
``soft_vec``    14     symbol * 1200 + subcarrier (0 to 8399)
``soft_slot``   5      slot index
==============  =====  ================================================================

QAM stream (``qam``, core_clk, user down link to precoder): ``qam_valid``, ``qam_data[47:0]`` with user u's index in bits 8u+7:8u, ``qam_zero[5:0]``, ``qam_vec[13:0]`` and ``qam_slot[4:0]``, as for the soft-symbol stream. Bit u of ``qam_zero`` marks user u's symbol as a zero symbol (x_u = 0), and the precoder then ignores that user's index. Every index is valid, because ``8'h00`` is the point -15 - 15j, so a missing index is sent as a zero symbol with ``qam_valid`` set. The precoder therefore sees every vector of a window exactly once.

Stores
------

Channel store and weight store each hold two banks of 9,600 words, one word per antenna and user of each block::

    address = block * 96 + user * 16 + antenna              (0 .. 9599)

A word is ``{I[16:0], Q[16:0]}`` (34 bits) in a 36-bit EBR word, with bits 35:34 zero. The channel store holds channel estimates H[a, u], the weight store detection weights W[u, a].

QR engine ports (qr_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ===  ===========================================================
Signal                Width  Dir  Meaning
====================  =====  ===  ===========================================================
``start``             1      in   pulse; begin a set of 100 blocks, latch ``mode``, ``sigma2``, ``gain``
``mode``              2      in   0 MMSE, 1 ZF, 2 conjugate
``sigma2``            18     in   regularizer sigma^2, unsigned, format in the specification
``gain``              18     in   weight gain, unsigned, format in the specification
``ch_rd_en``          1      out  channel store read
``ch_rd_addr``        14     out  channel store address
``ch_rd_data``        34     in   word, valid two cycles after ``ch_rd_en``
``w_valid``           1      out  weight word valid
``w_addr``            14     out  weight store address
``w_data``            34     out  ``{I[16:0], Q[16:0]}``
``busy``, ``done``    1      out  set in progress; pulse when the last word of the set is written
====================  =====  ===  ===========================================================

The channel store drives ``ch_rd_data`` from the bank the handoff gave the QR engine; the weight store writes ``w_*`` into the bank it gave the engine. Bank selection, set numbers and resets are the handoff protocol's and are specified with it. The engine writes all 96 words of a block before the first word of the next block, and it registers ``ch_rd_data`` before any logic, because the store's last OR stage reaches the port unregistered.

Weight readers (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector and the precoder each own a double-buffered cache of one block's 96 weights. The weight store fills a cache on request at up to two words a cycle and 1.5 on average.

==================  =====  ===  ==============================================================
Signal              Width  Dir  Meaning (one set per reader; r = det or pre)
==================  =====  ===  ==============================================================
``r_slot_start``    1      in   pulse at the reader's own slot boundary; the store switches this
                                reader to the newest complete set, if any, here and only here
``r_set_valid``     1      out  a weight set is active for this reader
``r_req``           1      in   pulse; load block ``r_block`` of the active set
``r_block``         7      in   block number
``r_ld_valid``      2      out  word 0 and word 1 valid this cycle
``r_ld_addr0/1``    7      out  ``user * 16 + antenna`` of each word
``r_ld_data0/1``    34     out  weight words
``r_ld_exp``        4      out  block exponent, valid from the cycle after ``r_req`` to ``r_ld_done``
``r_ld_done``       1      out  pulse with the last word of the block
==================  =====  ===  ==============================================================

A request made before the previous block's ``r_ld_done`` is an error that the store counts and ignores.

- The words are full 17-bit weights. The precoder rounds them to its 12-bit mantissas with ``r_ld_exp`` (0 to 6) by the rule of the precoder section.
- A block load takes at most 58 cycles from ``r_req`` to ``r_ld_done``. The detector needs it within 63 cycles to keep its rate.
- ``r_set_valid`` comes from the handoff controller.
- A reader raises ``r_slot_start`` before it requests block 0 of its new slot, because a request before the boundary loads the old set.

Scale and freeze
~~~~~~~~~~~~~~~~

At ``pre_freeze`` the weight store freezes the precoder's next set and the calibration unit its next table. The store then streams the set's 16 antenna bounds (32 bits each) into the scale, one a cycle on ``pre_bound_write``, ``pre_bound_antenna`` and ``pre_bound_data``, and raises ``pre_next_set_valid`` in the 19th core_clk cycle after ``pre_freeze``, when the last bound is in the scale's RAM. Calibration holds the table's 16 bounds (12 bits each) from one cycle after ``pre_freeze`` and answers the scale's ``coef_antenna`` on ``coef_read`` one cycle later. The scale unit starts 20 cycles after ``pre_freeze`` and must finish before ``pre_slot_start``, so ``pre_freeze`` must lead ``pre_slot_start`` by more than the scale's latency. Frame timing gives 256 lane_clk cycles (2.08 us).

Register map
------------

The host reaches 32-bit registers through the host port. Bits 15:12 of a register address select the clock domain that owns it, and every access crosses into that domain by a handshake. An access to a domain that is in reset, or whose clock has stopped, ends with status ``TIMEOUT`` after 4,096 sys_clk cycles and has no effect.

=============  =========  =================================================
Addresses      Domain     Contents
=============  =========  =================================================
0x0000-0x0FFF  sys_clk    identity, status, faults, mute, clock monitor
0x1000-0x1FFF  core_clk   schedule, weight readers, calibration, correction,
                          capture control, stream counters
0x2000-0x2FFF  qr_clk     QR mode, sigma^2, gain, set counters and cycle count
0x3000-0x3FFF  lane_clk   frame timing, TX link, user up link
0x4000-0x4FFF  rx_sclk    radio RX link, per-lane eye and alignment
0x5000-0x5FFF  dn_sclk    user down link
0x10000-       core_clk   capture memory, 19,200 words, read by burst
=============  =========  =================================================

Slot types in the schedule registers are two bits a slot: 0 uplink, 1 uplink with pilot in symbol 0, 2 downlink, 3 calibration. The reset schedule runs the main path: slots 0 and 10 are pilot slots, slots 1 to 4 and 11 to 14 are uplink, and slots 5 to 9 and 15 to 19 are downlink.

The registers of each domain are listed in the sections below.

.. include:: interface/ports.rst
.. include:: interface/registers.rst
.. include:: interface/host.rst
