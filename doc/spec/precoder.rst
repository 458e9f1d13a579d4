Precoder, correction and global scale
-------------------------------------

The downlink path turns the six users' QAM indices of every subcarrier into 16 antenna samples. The precoder forms ``s = W^T x`` from 12-bit weight mantissas, the correction multiplies each antenna by ``c b_a 2^e_b`` and rounds to the 12-bit TX format, and the global scale c keeps every antenna inside full scale for the whole slot. Like the detector, the precoder works on groups of three subcarriers of one block, one antenna of all three a cycle, so a group takes 16 core_clk cycles. It runs beside the detector with its own arithmetic, because the two paths overlap at every uplink-to-downlink switch.

Precoding convention
~~~~~~~~~~~~~~~~~~~~

The precoder uses the plain transpose of the detection weights, ::

    s_a = sum_u W[u, a] x_u

and not the Hermitian transpose that the requirement names. The requirement's wording is kept as the intent (precode with the weights that detect), and the arithmetic below shows why only the transpose meets it.

- The uplink channel is ``H_ul = D_r H D_p`` (card receive factors, air channel, user transmit factors), and the detector computes ``W = (H_ul^H H_ul + n I)^-1 H_ul^H``, so ``W H_ul`` is close to the identity.
- By reciprocity the downlink channel is ``G = D_q H^T D_t``: the air channel transposes, and per-user and per-antenna factors multiply it. No such factor can conjugate an entry of H.
- With ``b_a = r_a / t_a`` (relative to the reference antenna) the corrected precoder ``D_b W^T`` gives ``G D_b W^T = (1 / b_ref) D_q (W H_ul D_p^-1)^T``, which is diagonal up to the MMSE residue. Every user receives only its own symbol.
- With ``W^H`` the product is ``D_q H^T D_r conj(W)``, which is not diagonal, and each user receives a mix of all six.

We recomputed the effect with the model's ``downlink_sinr`` (run record ``runs/precoder-sinr-1``): 4,000 draws of 16 x 6 i.i.d. Rayleigh channels at 30 dB, radio factors of random phase and ±1 dB amplitude, MMSE weights, total power one per user.

=========  ==================  ===================
Precoder   Median user SINR    10th percentile
=========  ==================  ===================
W^T        +40.0 dB            +38.6 dB
W^H        -6.0 dB             -14.7 dB
=========  ==================  ===================

The references use the same form. "Argos: Practical Many-Antenna Base Stations" (section 2.1) precodes with ``H* (H^T H*)^-1``, which is ``W^T`` for the zero-forcing detector ``W = (H^H H)^-1 H^H``. "Serving 22 Users in Real-Time with a 128-Antenna Massive MIMO Testbed" (section II) calls the precoder the conjugate of the decoder, which is again ``W^T`` in our notation. The model's tests check the convention with random radio factors, so a conjugation error fails them.

Weight mantissas
~~~~~~~~~~~~~~~~

The precoder works on 12-bit mantissas with one exponent a block::

    e_b = the smallest e >= 0 with |W_I| < 2^(11+e) and |W_Q| < 2^(11+e) for every weight of block b
    m = sat12(floor((W + 2^(e-1)) / 2^e))    for e_b > 0,    m = W for e_b = 0

so ``e_b`` is at most 6. The weight store computes ``e_b`` as the set is written and holds it on ``pre_ld_exp`` from the cycle after ``pre_req`` to the end of the load, while the load words carry the full 17-bit weights. The precoder rounds each word to its mantissa on the way into the cache, one cycle after it arrives, and marks the buffer ready one cycle after ``pre_ld_done``. It registers ``pre_ld_exp`` before the rounding, which needs the first load word two or more cycles after ``pre_req``. The store sends it five or more cycles after the request.

``pre_ld_done`` is registered on entry (``ld_done_seen``), because on the best card placements of runs/full-11 (V seed 4) the route from the store's done register and the nine LUT levels behind it into ``pre_req`` and ``pre_block`` were the worst core_clk paths (13.69 ns estimated against 10.85 ns). The load ends in the cycle after the done. In that cycle the last mantissa is written, the buffer's tag takes the registered exponent of the done cycle, and the next request can be decided, so ``pre_req`` comes two cycles after ``pre_ld_done`` at the earliest.

Input and slot alignment
~~~~~~~~~~~~~~~~~~~~~~~~

QAM vectors enter a FIFO of 512 vectors (three block RAMs). A vector tagged with slot s leaves the FIFO only after ``pre_slot_start`` has made s the active slot and the slot's type is downlink (2). A vector of the slot after the active one waits. A vector of any other slot is dropped and counted on ``pre_dropped``. The head's slot compares take a register stage, so a vector leaves the head at most every other cycle, well above the release's three vectors in 16 cycles.

Vectors reach the precoder only through the down link's release, which starts a slot's window at ``pre_slot_start`` and hands on three vectors every 16 cycles (17.28 M vectors/s). The window timing that the L2 must keep follows from the release and is derived in the receive-link section. Every block of slot s is loaded from slot s's set, which the store switches in at ``pre_slot_start(s)``, and the pace below ends the slot's last load before ``pre_slot_start(s + 1)``.

``qam_vec`` carries the full vector index, 0 to 8,399. The zero flags ``qam_zero`` travel with the indices through the FIFO, whose 74-bit words no longer fit two block RAMs. A flagged user is taken as x_u = 0 whatever its index, so a symbol lost on the user down link adds nothing to any antenna.

Pace
~~~~

The precoder passes on the TX link's rate and not the release's. Group g of the active slot starts no earlier than ``16 (g + g div 35)`` cycles after ``pre_slot_start``, that is 35 groups in every 36 periods of 16 cycles, or 44,800 TX words in 46,080 cycles, which is the TX link's rate of 16.8 M vectors/s. A group waits in the FIFO and its group slot until then. Groups of an earlier slot are not held.

==============================================  ==============================================
Quantity                                        Value
==============================================  ==============================================
Release of a slot                               2,800 groups x 16 = 44,800 cycles (486.1 us)
TX link's fill of a slot                        46,080 cycles (500 us)
Output lead over the TX fill without the pace   480 cycles (5.21 us) at the slot start, growing
                                                by 1,280 cycles (13.9 us) to 19.1 us at its end
TX FIFO                                         1,024 words, 11.4 us
Output lead with the pace                       456 to 484 cycles (4.9 to 5.3 us) from a group's
                                                start to the fill of its first block, under 470
                                                TX words
Largest backlog in the FIFO                     about 240 vectors, at the end of the release
Last group's start                              2,878 x 16 = 46,048 cycles, 32 before the next
                                                ``pre_slot_start``
==============================================  ==============================================

Without the pace the TX FIFO fills in mid-slot and from then on refuses one word in 36. The top-level testbench showed this as 4,388 missing TX words in the first downlink slot (run record ``runs/top-tb-1``), and a debug run of it, not kept in the repository, saw the first refusal 267 us into that slot. The last group's vectors leave the FIFO when the group two ahead of it starts, at cycle 46,016, so no vector of a slot is still in the FIFO when the next ``pre_slot_start`` changes the active slot.

Groups and weight loads
~~~~~~~~~~~~~~~~~~~~~~~

Two group slots take turns. A vector goes through the QAM mapper (``qam_map``) into the open group, and the group closes with its third vector or when a vector of another group arrives. Whether a vector joins the open group is decided as it enters the FIFO, by comparing its slot and place with the vector before it. A dropped vector of a foreign slot between two vectors of one group therefore splits that group in two, and both halves are sent with the missing vectors as zeros. Each group records its place (symbol, block, quarter of the block) and which of its three vectors arrived. Vectors that did not arrive are sent as zero samples by the correction.

Blocks follow one another in each symbol, so the loader fetches block b + 1 into the idle cache buffer while block b runs, and fetches the block of a waiting group first if neither buffer holds it. Cache tags carry the slot, so groups of the previous slot keep their block after the set switches. The loader stops after block 99 of symbol 6 and waits three cycles after ``pre_slot_start`` before it samples ``pre_set_valid``. Without a valid set the groups run with zero mantissas and the correction mutes them. Each group takes the zero decision with its own early cache read, so when the set becomes valid or is dropped between two groups that run back to back, every antenna of the first group follows the first group's decision. The load time requirement is the detector's: at most 63 cycles from ``pre_req`` to ``pre_ld_done``. With the store's 58 cycles and the two cycles of turnaround a block costs 60 cycles, against 65.83 at the pace.

A block cached for a slot number can only be left from an earlier frame, a prefetch after the slot's last block, so it is dropped when that slot starts again and a block of an older set is never used. A relock drops the set in mid-slot, and the store then refuses a load request and never ends it. The precoder gives up the load, drops its cached blocks and runs the rest of the slot with zero mantissas, which the correction mutes. The give-up is held off in the cycle of ``pre_slot_start`` and the three settle cycles after it. No request is made in those cycles, and a relock clears the frozen set as well, so a load refused just before the boundary is given up when the settle ends.

Products
~~~~~~~~

Each cycle forms 18 complex products ``m x`` with 12-bit mantissas and odd levels up to 15, and sums them over the six users for three subcarriers. Levels are ``L = 2 g - 15`` with the Gray-decoded axis value ``g`` in 0 to 15, so for subcarriers 1 and 2 ::

    re = 2 sum_u (mI gI - mQ gQ) - 15 sum_u (mI - mQ)
    im = 2 sum_u (mI gQ + mQ gI) - 15 sum_u (mI + mQ)

Every ``m g`` is four gated shifts of the mantissa, summed in carry chains, and the two correction terms are formed once for each of subcarriers 1 and 2. The plain shift-and-add version of all 18 products took 12,343 LUT4s, above the plan's limit of 10,000, so part of it runs on multipliers:

- subcarrier 0: three multipliers a user, ``k1 = xI (mI + mQ)``, ``k2 = mI (xQ - xI)``, ``k3 = mQ (xI + xQ)``, 18 MULTs,
- users 0 and 1 of subcarrier 1: the same form on ``g`` in place of x, so the results join the gated sums unchanged, 6 MULTs.

These multipliers, like the detector's, use the MULT18X18D input and output registers (``mac_mult``), because a multiplier between two fabric registers took 10.1 ns with its routing.

A zero symbol has no Gray value, since ``2 g - 15`` is odd. A flagged user therefore gets g = 0, which clears its gated shifts and its subcarrier 1 products, and its mantissa is left out of that subcarrier's correction sums ``sum_u (mI - mQ)`` and ``sum_u (mI + mQ)``. On subcarrier 0 its levels are set to 0 before the multipliers. Each user's contribution to ``s`` is then exactly ``m x_u = 0``.

The sums are exact. ``|s_I|, |s_Q| <= 6 x 2 x 2048 x 15 = 368,640``, so s has 20 bits.

The precoder hands the correction one antenna of the three subcarriers a cycle, with the group's place, slot, block exponent and present mask.

Correction
~~~~~~~~~~

The correction computes for every antenna a of block b ::

    t_a = c b_a s_a 2^e_b

and rounds it once to the 12-bit TX format. The formats are:

=====================  ===================================================================
Value                  Format
=====================  ===================================================================
b                      12-bit I and Q in Q3.9 (1.0 is 512), from the coefficient table
c                      ``c = c_m 2^-z``, mantissa c_m in [2^16, 2^17), exponent z in 10 to 56
cb                     ``sat18(round(c_m b 2^(e_b + 19 - z)))``, 18-bit I and Q
s'                     s if ``|s_I|`` and ``|s_Q|`` are below 2^17, else ``floor((s + 2) / 4)``, k = 2
t                      ``sat12(floor((cb s' 2^k + 2^18) / 2^19))``, I and Q
=====================  ===================================================================

Rounding of cb is ``floor(v / 2^d + 1/2)`` for a right shift d > 0 and exact for d <= 0. ``c_m b`` takes two multipliers and ``cb s'`` four a subcarrier, 14 MULTs in all (the plan had 12 with c folded into b, but a table scaled by c would have to be rewritten at every freeze). Reducing s by 4 keeps it inside the 18-bit port, and its rounding error is at most 2 in 2^17.

All 14 multipliers of the correction use the MULT18X18D's own output register, and the 12 of ``cb s'`` its input registers too (``mac_mult``), so no route to or from a multiplier is in series with it. The operands of ``cb s'`` are therefore decided a stage ahead: the shift of cb takes a stage of its own, and in the stage after it ``s'`` and its reduction flag are formed from the sums and the saturation of cb to 18 bits is read from the top bits of the shifted value y (positive with a bit set from bit 17 up, or negative with a bit clear from bit 17 up), which ``mac-sat-proof`` proves equal to ``sat18(y)`` for every 46-bit x and shift d. The rounding half of the shift is formed a stage ahead of its sum, and the rounding of t to 12 bits takes two stages, the sum with 2^18 in the first and the saturation in the second.

The sums of the precoder are registered as they enter, before the set selection and the coefficient table's address, because the route from the precoder to the set selection limited core_clk on seed 1 of netlist M (runs/full-9). With the two stages above, the correction's latency is three cycles longer than it was on that run. Both sets of slot parameters are compared with the sum's slot and their shifts formed side by side, so the set selection is the last step before the stage 1 registers; on runs/full-10 P seed 1 the selection ahead of the subtraction took 13 levels from ``set_slot`` into ``s1_shift`` (11.11 ns).

The correction writes each subcarrier's samples into three banks of LUT RAM in the order of the detector's ring (bank ``(sc + k) mod 3``, word ``(16 sc + k) div 3``) and reads whole words in slot position order. A group leaves as 16 consecutive ``tx`` words with ``tx_index = 48 g + 3 w`` and ``tx_type`` 2. It holds two sets of slot parameters, so sums of the previous slot that are still in flight keep their own scale, table buffer and mute.

Soft mute zeroes the data samples of a slot whose frozen table is not valid, whose weights are zero (no valid set), or while ``host_mute`` or a drop of ``cal_valid`` is present. ``tx_muted`` is the OR of the same sources for the current slot. The correction has no port for the weight set and learns of a missing set from ``sum_zero``, so that source raises ``tx_muted`` two cycles after the slot's first sum enters (one for the entry register), before any data word of the slot leaves, and holds it until the next ``pre_slot_start``.

``host_mute`` and ``cal_valid`` act on ``tx_muted`` at once and on each sum as it leaves the entry register, so words already in the pipeline are sent as computed. A group's words leave 14 to 29 cycles after its last sum reaches the correction's port, and the precoder sends the 16 sums of a group in consecutive cycles. Every data word that leaves 38 or more cycles after ``cal_valid`` falls or ``host_mute`` rises is therefore zero: the two stages added after the mute is taken (the shift and the rounding) move this figure from 36 to 38, and the entry register moves the mute's sampling and the words' departure alike. In run mac-tb-1 of the unit testbench, four register stages earlier, the last unmuted word left 32 cycles after the fall. The stage added after that run registers the coefficient table's word on its way from the calibration unit's block RAM into the c_m b multipliers, because that path set the card's core_clk limit in runs/full-4.

Calibration pilots are generated here too and pass soft mute, as the calibration section describes. The pilot words of a calibration slot are paced at 35 of every 36 cycles from ``pre_slot_start``, which is the TX link's average rate (44,800 words in 46,080 cycles), and data words have priority over them.

Global scale
~~~~~~~~~~~~

Before each downlink slot, at ``pre_freeze`` (2.08 us before ``pre_slot_start``), the weight set and the coefficient table for the slot are frozen, and c is computed from exactly that pair:

- the store supplies ``S_a``, the max over the set's blocks of ``sum_u mag(m[u, a]) 2^e_b``, 32 bits unsigned,
- calibration supplies ``B_a``, the max over the table's blocks of ``mag(b_a)``,
- ``mag(v) = max(|vI|, |vQ|) + ceil(min(|vI|, |vQ|) / 2)``, which is never below ``|v|``.

For any levels, ``|b s 2^e| <= B_a 15 sqrt(2) S_a``, because ``|x_u| <= 15 sqrt(2)``. With ``A = 22`` (``15 sqrt(2) = 21.21`` rounded up) and ``P = max_a S_a B_a`` the scale is ::

    c = floor(2047 2^z / (A P)) 2^-z

with the smallest z that gives a 17-bit mantissa. Every antenna then stays at ``2047 x 21.21 / 22 = 1,974`` or below in magnitude before rounding. The 3.7% margin between 21.21 and 22 covers the rounding of cb and s', so the final clamp to 2047 cannot act unless a block's ``|cb|`` is below about 20, that is a block whose weights are 2^6 times below the slot's largest and whose antenna is also near the bound. The model counts clamped components.

A single part can come closest to full scale when every mantissa lies at -45 degrees, where the magnitude rule is loosest (``mag / |m| = 1.06``), and every level at +45 degrees. The model's directed case does exactly this and reaches ``2047 x 15 sqrt(2) / (1.06 x 22) = 1,861`` on the I part. This also shows why a smaller A would not be caught by random data: A = 20 still stays below 2047 in that case, and only the check that A is at least ``15 sqrt(2)`` rejects it.

The store sends the bounds of the frozen set to the scale one antenna a cycle after ``pre_freeze``, and they are in the scale's RAM from the 19th cycle after it, so calibration starts the scale 20 cycles after ``pre_freeze``. The scale keeps ``S_a`` in LUT RAM of two banks of 16 words (32 bits each). The stream always writes the bank that is not held, and a start with ``bound_valid`` high makes that bank the held one. When the store freezes no new set (``pre_next_set_valid`` low) the precoder keeps its set, and the scale keeps that set's bounds from its own freeze and recomputes c with the coefficient bounds of the coming table. ``B_a`` stays in calibration, and the scale reads it one antenna at a time through calibration's read port.

A stream never writes the bank that a computation reads. The held bank changes only at a start, after the last word of that freeze's stream is in the RAM, and the computation ends before ``pre_slot_start``. The next stream comes with the next freeze and writes the other bank.

The RTL takes the start one cycle after ``freeze_done`` and then computes c in at most 124 cycles from the start in the unit testbench (``mac-tb-scale``), inside the 172 cycles that remain before ``pre_slot_start``:

- 2 cycles to fetch the first operands, because ``B_a`` passes calibration's read register and the scale's entry register,
- 32 cycles for the 16 products ``S_a B_a`` on one multiplier (two 16-bit halves of ``S_a``),
- up to 50 cycles to normalize ``D = 22 P`` to ``D_n`` in [2^49, 2^50) by ``lz`` left shifts,
- 36 cycles for the restoring division ``Q = floor(2047 2^56 / D_n)``, two cycles a quotient bit.

The mantissa is Q with ``z = 56 - lz`` if Q is below 2^17, else ``Q / 2`` with ``z = 55 - lz``. P = 0 gives c = 0, and so does a start with ``bound_valid`` low after a reset of the scale, before any set was taken. Weights, table and scale switch together at ``pre_slot_start``.

Ports
~~~~~

Precoder ``mac_precoder``:

=====================  =====  ===  ==========================================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``qam_*``              -      in   QAM stream, including ``qam_zero[5:0]``
``pre_slot_start``     1      in   from frame timing; also the reader's slot boundary
``pre_slot``           5      in   slot that starts, valid with ``pre_slot_start``
``pre_type``           2      in   its scheduled type
``pre_set_valid``      1      in   a set is active for the precoder
``pre_req``            1      out  pulse, load ``pre_block``
``pre_block``          7      out  block number
``pre_ld_*``           -      in   load words and ``pre_ld_exp``
``sum_valid``          1      out  one antenna of three subcarriers
``sum_antenna``        4      out  antenna k
``sum_data``           120    out  subcarrier j in bits 40j+39:40j as ``{I[19:0], Q[19:0]}``
``sum_group``          12     out  group g, vectors 3g to 3g + 2
``sum_present``        3      out  vector j of the group arrived
``sum_slot``           5      out  slot index
``sum_block``          7      out  block
``sum_exp``            3      out  e_b of the block
``sum_zero``           1      out  no valid set; the sums are zero
``pre_dropped``        1      out  pulse, a vector outside the active slot was dropped
``pre_overflow``       1      out  pulse, the FIFO was full
=====================  =====  ===  ==========================================================

Correction ``mac_correction``:

=====================  =====  ===  ==========================================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``sum_*``              -      in   from the precoder
``pre_slot_start``     1      in   takes the frozen parameters below
``pre_slot``           5      in   slot that starts
``pre_type``           2      in   its scheduled type
``freeze_cal``         1      in   from calibration: the slot carries calibration pilots
``freeze_valid``       1      in   from calibration: the frozen table is valid
``freeze_buffer``      1      in   from calibration: table buffer of the slot
``scale_mantissa``     17     in   from ``mac_scale``
``scale_exponent``     6      in   from ``mac_scale``
``host_mute``          1      in   level, zeroes downlink data
``cal_valid``          1      in   level, low zeroes downlink data at once
``tab_addr``           12     out  ``{buffer, block, antenna}``
``tab_data``           24     in   ``{bI, bQ}``, one cycle after ``tab_addr``
``tx_*``               -      out  tx stream
``tx_muted``           1      out  data of the current slot are zeroed
``tx_clipped``         1      out  pulse, a present output component was clamped
=====================  =====  ===  ==========================================================

Scale ``mac_scale``:

=====================  =====  ===  ==========================================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``start``              1      in   pulse, from calibration's ``freeze_done``
``bound_valid``        1      in   the store's ``pre_next_set_valid``, sampled with ``start``
``bound_write``        1      in   the store's ``pre_bound_write``, one ``S_a`` a cycle
``bound_antenna``      4      in   the store's ``pre_bound_antenna``
``bound_data``         32     in   the store's ``pre_bound_data``, ``S_a`` unsigned
``coef_antenna``       4      out  to calibration, antenna whose ``B_a`` is read
``coef_read``          12     in   from calibration, ``B_a`` a cycle after ``coef_antenna``
``done``               1      out  pulse, a new c is on the outputs
``mantissa``           17     out  0 when every bound is 0
``exponent``           6      out  z
=====================  =====  ===  ==========================================================

Measured figures
~~~~~~~~~~~~~~~~

Out-of-context runs on seed 1 at 123 MHz. The correction's figures are those of ``runs/mac-ooc-1``. The precoder was placed again with the same command after the zero flags were added. That rerun is not yet recorded under ``runs/``, and ``runs/mac-ooc-1`` gave 130.0 MHz, 9,747 LUT4 and 2 DP16KD before the change.

=================  ==========  ======  ======  ==========  ============================
Unit               Fmax (MHz)  LUT4    DP16KD  MULT18X18D  Plan
=================  ==========  ======  ======  ==========  ============================
mac_precoder       126.1       10,042  3       24          about 9,000 LUT4, no MULT
mac_correction     131.1       2,424   0       14          12 MULT with calibration
=================  ==========  ======  ======  ==========  ============================

The zero flags added about 300 LUT4, most of them in the second pair of correction sums, and one EBR for the wider FIFO.

After the pace was added the precoder gave 118.5 MHz on seed 1, on the path from ``head_slot`` through the slot compares, ``fifo_pop`` and ``head_load`` into the head registers' enables. The pace does not touch that path, but it moved the placement. With the head's slot compares registered the same command gave 128.2 MHz with 10,081 LUT4, 3,889 flip-flops, 3 DP16KD and 24 MULT18X18D, and the critical path now runs through the gated shifts (``m_i`` into ``part_re``). Neither run is recorded under ``runs/``, and other seeds were not run.

The correction was placed again with the same command after ``tx_muted`` was made to follow a missing set, and gave 127.5 MHz with 2,464 LUT4 and 14 MULT18X18D. The critical path moved to the rounding of t, which the change does not touch. That rerun is not recorded under ``runs/`` either.

The precoder was placed alone again on seed 1 before and after ``pre_ld_done`` was registered on entry (runs/units-ooc-4). The worst path of both runs is the rounding of a load word (``load_round`` into ``mant_data0``).

=====================  ==========  =====  ==========  =============
Done                   Fmax (MHz)  LUT4   Flip-flops  Worst path
=====================  ==========  =====  ==========  =============
from the store         132.12      9,998  3,965       7.57 ns
registered on entry    133.89      9,988  3,965       7.47 ns
=====================  ==========  =====  ==========  =============

The unit alone has no store beside it, so these runs cannot show the route from the store. After the change ``pre_ld_done`` drives one flip-flop in the netlist, where it fed three LUTs before.

``mac_scale`` was placed alone with the same command (``flow/ooc.sh mac_scale 123``, seed 1), once with its bounds in flip-flops and once with them in LUT RAM. The cell counts are those of Yosys.

=======================  ==========  ====  =====  ==========  ===============
Bounds                   Fmax (MHz)  LUT4  CCU2C  TRELLIS_FF  TRELLIS_DPR16X4
=======================  ==========  ====  =====  ==========  ===============
704 flip-flops           171.5       946   124    1,163       0
two LUT RAM banks        186.1       281   129    507         16
=======================  ==========  ====  =====  ==========  ===============

The critical path of the second run is the peak compare into ``above_peak``. A unit placed alone has no neighbours, so neither run shows the routes across the die that the card's placements gave the bound registers. Neither run is recorded under ``runs/``.

The divider's registers are now loaded at step 38 of the multiply phase instead of at the end of the normalization, steps 38 and 39 are decoded a cycle ahead into single flip-flops, and a zero divisor is read from ``peak_zero`` rather than from a 50-bit compare, because ``22 P`` is zero exactly when P is and the normalization shifts no set bit out. ``divisor[49]`` then drives only the shift, ``leading`` and the state. In the path estimates of runs/place-3, ``divisor`` into the divider's registers and into ``exponent`` and ``step`` into ``read_step`` and ``leading`` gave 18, 16 and 29 endpoints over the core_clk period on AE seeds 5, 2 and 9 (runs/paths-1). c and its latency are unchanged, and ``mac-tb-scale`` and ``mac-tb-downlink`` pass with their faults caught. Alone on seed 1 the unit reached 175.13 MHz against 176.18 MHz before (runs/units-ooc-8). A first version that loaded the divider at step 39 from the step compare reached 155.42 MHz, its worst path being ``step`` into the step-39 enables. Note that ``mac-tb-scale`` does not check the exponent when c is 0, so a FINISH that ignored a zero divisor would still pass it.

The precoder's final sums and their group fields (``sum_data``, ``sum_block``, ``sum_exp`` and the others) no longer take the reset, which now clears ``sum_valid`` alone. The correction reads them only behind ``sum_valid``. In the path estimates of runs/place-3 the precoder's reset copy reached the enables of these registers on three placements, with 3 and 8 endpoints over the core_clk period on AE seeds 5 and 2 and 39 on AF seed 5 (runs/paths-1), 2 or 3 LUT levels after 10 to 12 ns of route. ``mac-tb-downlink`` passes with its 22 faults caught, among them the reset case ``tx.reset_data``. Alone on seed 1 the precoder reached 137.04 MHz against 135.74 MHz before (runs/units-ooc-8), with ``m_i`` into ``part_re`` as its worst path.

The card's synthesis (``make synth-pack``) changed as follows when the bounds moved.

=================  ===============  =============
Cell               Bound registers  LUT RAM banks
=================  ===============  =============
LUT4               44,214           43,712
TRELLIS_FF         55,781           54,664
TRELLIS_DPR16X4    827              843
=================  ===============  =============

The scale uses one MULT18X18D. With the detector's 54, the QR engine's 40 and the store's 4, the card uses 54 + 24 + 14 + 1 + 1 + 40 + 4 = 138 of 156 multipliers, which leaves 18 free against the 10 that must stay free. The precoder's FIFO adds three EBRs to the detector's three, two more than the four that the plan gives both.

Debug testbenches (not part of the repository) compared the RTL with the model: the precoder's sums for a full downlink slot of 8,400 vectors, again after the zero flags were added with 138 flagged symbols in 25 vectors, the correction's TX words for 360 vectors, the scale for 200 random bound sets, and a calibration slot's 44,800 pilot words, with no difference. The unit benches that the test plan calls for are not written yet.

Directed cases for the unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mantissas ``-2048 - 2048j`` with levels ``-15 + 15j``: ``s = 368,640`` on every antenna, and s' then takes the reduced path.
- A window that opens 40 vectors before ``pre_slot_start``, and one whose vectors arrive for a slot that is neither active nor next (dropped).
- A full slot of 8,400 vectors, including vectors 8,192 to 8,399.
- Zero flags in the patterns of the down link: all six users of a vector, users 0 to 2 and users 3 to 5, on each subcarrier of a group, with ``8'h00`` in unflagged vectors. The sums must equal ``precode`` with x_u = 0 for every flagged user.
- Worst-case levels that align every user's product on one antenna: no ``tx_clipped``.
- ``pre_set_valid`` low: zero data words with ``tx_muted`` high, and pilots still sent in a calibration slot.
- ``S_a`` all zero: c = 0.
- The pace: the first sum of group g leaves between ``16 (g + g div 35)`` and 160 cycles more after ``pre_slot_start``, in every slot.
