Store and estimator testbenches
===============================

Two unit testbenches in tests/store drive the pilot estimator, the channel store, the weight store and the bank handoff at their real ports and compare what comes out with the reference model, word for word. Python (``store_vectors.py``) makes every input and expected value from the model at each run: the pilot symbol of a slot from the model's channel, radio factors, noise and 12-bit quantizer, the store words from ``estimator.py``, the weights from ``qr_weights_blocks``, and the exponents, mantissas and antenna bounds S_a from ``compress`` and ``weight_bound``. The pilot table with a digest of each pilot's estimates and weights is committed in tests/cases/store, and ``make store-tb-est`` fails if the generator no longer reproduces it.

- ``tb_est`` puts the estimator in front of the channel store. Pilots enter on the ``smp`` stream at core_clk (92.16 MHz), a monitor logs every store write by bank and address, and the bench reads all 9,600 words of the bank back through ``ch_rd_*`` at qr_clk (76.8 MHz).
- ``tb_handoff`` connects the estimator, both stores and the handoff as the core does, with a behavioural engine (``qr_standin.sv``) in place of the QR engine. The stand-in follows the engine's ports and control: it takes ``start`` only while idle, reads block b in period b (104 cycles) with the antennas in the order 0, 2, ..., 14, 1, ..., 15, and writes the block's 96 weights user-major in period b + 6, one a cycle, with ``done`` on the last word, so that a set takes 11,036 cycles counted as ``SET_CYCLES`` counts them. It recognises the pilot from the first word it reads, checks every later word against that pilot's estimates, and writes that pilot's model weights. The bench plays both weight readers as the detector and the precoder do, with ``r_slot_start``, ``pre_freeze`` 192 cycles before ``pre_slot_start``, and each request in the cycle of the previous ``r_ld_done``. A scale stand-in takes the store's bound stream as the global scale does. It registers each word on entry and writes it into a 512-bit bank a cycle later.

Stimulus changes 1 ns after a clock edge. A reset is asserted between edges and released just after an edge of its own clock, as the reset synchronizers do.

Checks
------

A check is named ``case.check``. It passes when it ran at least once and never failed. Every test case of ``tb_handoff`` also runs ``ready_order``, ``start_idle`` and ``stream_complete``.

================  ================================================================================
Check             Passes when
================  ================================================================================
words (est)       all 9,600 words read back equal ``store_words(estimate_symbol(...))`` of the model
cover             each of the 9,600 addresses of the bank was written exactly once and the other bank
                  not at all
done              one ``est_done``, 26 core_clk edges after the edge that takes word 19197 (full-rate
                  stream)
start, drop       one ``est_start`` a pilot; a restart gives ``est_drop`` and ``est_start`` in one cycle
quiet             no store write, ``est_start`` or ``est_done``
count             ``est_pilots`` and ``est_drops`` moved by the expected amounts
zero, first_read  ``ch_rd_data`` is zero for reads in a qr_clk reset, and the addressed word for a read
                  in the first cycle after it
det/pre_words     each loaded block holds exactly one word at each of its 96 addresses, all equal to
                  the model weights of the named pilot, so a mixed or partly written set fails
pre_exponent      ``pre_ld_exp`` equals the model's e_b and stays constant from the cycle after
                  ``pre_req`` to ``pre_ld_done``
load_time         every load ends with ``r_ld_done`` at most 58 cycles after ``r_req``
rate              100 blocks into both readers at once, with turnaround, take at most 6,400 cycles each
                  (1.5 words a cycle)
req_errors        ``r_req_errors`` did not move
det/pre_set       ``r_set_valid`` and ``r_set_num`` name the expected set (none where stated)
freeze, bounds    ``pre_next_set_valid`` as expected and all 16 bounds in the scale stand-in equal the
                  model's S_a of the frozen set, 19 cycles after ``pre_freeze``
stream_complete   ``pre_next_set_valid`` is never high before the bounds of all 16 antennas have reached
                  the scale stand-in's bank since the last ``pre_freeze``
published         ``sets_published`` reaches the expected count
job_pilot         the stand-in computed its set from the expected pilot
engine_reads      every channel word the engine read equals the pilot it started on
ready_latency     ``qr_set_ready`` follows ``done`` closely enough for 11,036 plus the latency to fit
                  12,000 cycles
ready_order       no ``qr_set_ready`` before the ``done`` of the job that the last ``qr_start`` began
start_idle        no ``qr_start`` while the engine is busy
================  ================================================================================

The checks specific to one case are listed with the case.

Cases
-----

Results are from ``make store-tb-est`` and ``make store-tb-handoff`` and from the mutant builds of ``store-tb-mutants``, run on the tree of commit 671ac56fdfa4fc4ab339234244c99bb4e39cc303, whose RTL and model files have the hashes below. Each bench runs twice, once from registers that start at zero and once with every register at a random value before the first reset (Verilator ``--x-initial unique``, seed 2). ``tb_est`` ended with ``63 passed, 0 failed`` in both runs and ``tb_handoff`` with ``246 passed, 0 failed`` in both. From an empty build folder the two CI targets, with their planted faults, took 20 s and 53 s.

==========================  ==================
File                        SHA-256 (first 16)
==========================  ==================
rtl/est/estimator.sv        0c95f0722c098c38
rtl/store/chan_store.sv     722b04f10dfc94d6
rtl/store/handoff.sv        3f05542f0c71445f
rtl/store/weight_store.sv   90e644b98c816a18
rtl/common/pulse_sync.sv    98f9e9a0239eeba1
rtl/common/sync_bit.sv      7925631039a6c77c
model/mimo/estimator.py     7dccdb9c51372fc8
model/mimo/qr.py            cba0ba4e453d8923
model/mimo/precoder.py      3b1f6cd733d10b24
model/mimo/scale.py         c340405fef5f9013
model/mimo/channel.py       f90ba8386df989f8
model/mimo/formats.py       bc8b6d2dce110722
model/mimo/pilots.py        1599ebac9254cc50
==========================  ==================

Estimator and channel store (``tb_est``):

====================  ==================================================================  ======  ============
Case                  What it checks                                                      Result  Run
====================  ==================================================================  ======  ============
nominal               Rayleigh pilot at 30 dB, full-rate stream, bank 0                   pass    store-tb-est
gaps                  another pilot with 30% idle cycles, bank 1                          pass    store-tb-est
extreme_sum           samples of -2048 and 2047 chosen against the pilot signs, so the    pass    store-tb-est
                      15-bit sums reach -8,192 and 8,192
extreme_random        samples of -2048 and 2047 at random                                 pass    store-tb-est
other_slots           symbol 0 of uplink, downlink and calibration slots, a pilot slot    pass    store-tb-est
                      entered at word 1, and symbols 1 and 2 after a whole pilot write
                      nothing (``quiet``)
restart               word 0 in the middle of a pilot, same bank and other bank           pass    store-tb-est
breaks                a skipped word, another slot, another type and a relock each drop   pass    store-tb-est
                      a pilot, and the next pilot is whole
relock_at_decode      relock in the cycle after word 0 is on the stream: no pilot         pass    store-tb-est
relock_with_word0     relock in the cycle of word 0: the pilot is whole or absent         pass    store-tb-est
core_reset            core_clk reset at word 3,001, word 0 of the next pilot in the       pass    store-tb-est
                      first cycle after the reset
qr_reset              reads in a qr_clk reset, and a read in the first cycle after it     pass    store-tb-est
====================  ==================================================================  ======  ============

Weight store and handoff (``tb_handoff``). Sets A to D are model weights of four Rayleigh pilots. The edge set pairs a pilot with weights made to walk the exponent rule (e_b of 0 to 6, peaks at 2^(11+e) - 1, -2^(11+e), halves, all-zero blocks, -65,536 and 65,535, mantissas that saturate at 2047), because the engine's weights for nominal channels only reach e_b of 2 and 3.

========================  =======================================================================  ======  ================
Case                      What it checks                                                           Result  Run
========================  =======================================================================  ======  ================
sets                      set A published, detector and precoder switch at their boundaries, S_a   pass    store-tb-handoff
                          at the freeze; both readers load all 100 blocks from one bank at once
                          (5,658 cycles, longest load 57); a detector boundary during the next
                          job keeps set 1 (``switch_incomplete``); loads before the boundary
                          still give set A; readers on two banks at once; the edge set's
                          exponents and bounds
ce1_freeze_older          counterexample 1: the precoder freezes set 1, set 2 completes before     pass    store-tb-handoff
                          its boundary, it applies set 1 with the bounds of set 1
                          (``bounds_held``), then set 2 at the next freeze and boundary
ce2_wrap                  counterexample 2: relock (``r_set_valid`` low in the next cycle), 17     pass    store-tb-handoff
                          sets published without a detector boundary, then a boundary applies
                          the newest (number 2 after the wrap)
ce3_qr_reset_hold         counterexample 3: qr_clk reset held while two pilots complete; no        pass    store-tb-handoff
                          ``qr_start`` in reset, one after, set from the newer pilot
ce4_core_reset            counterexample 4: core_clk reset at block 40, next pilot's word 0 in     pass    store-tb-handoff
                          the first cycle after; grant low 4 qr_clk edges after the reset, no
                          write accepted up to the next start, which follows the orphan's
                          ``done``; next set bit-exact in all 100 blocks
ce5_relock_load           counterexample 5: relock 20 cycles into a detector load; the load        pass    store-tb-handoff
                          gives set A, the next job stalls while the detector holds its bank,
                          and no write reaches that bank before the detector's boundary
ce6_restart               counterexample 6: a pilot restarts while the engine reads the other      pass    store-tb-handoff
                          bank; ``est_bank`` repeats the dropped pilot's bank, the engine's reads
                          stay equal to its pilot, the restarted pilot gives the next set
ce7_orphan_done           counterexample 7: as ce4, the new pilot 1,000 cycles after the release,  pass    store-tb-handoff
                          so it waits as FULL for the orphan's ``done``; ``ready_order`` and a
                          bit-exact set
ce7_late                  as ce7 with the reset at block 80 and the pilot in the first cycle       pass    store-tb-handoff
qr_reset_block40          design review finding 8: qr_clk reset at block 40 of set k + 1 for 300   pass    store-tb-handoff
                          cycles while set k is applied; both readers keep set k and load it
                          during the reset, ``sets_discarded`` is 1, the retry publishes set
                          k + 1 whole (all blocks, bounds)
stall                     detector and precoder on set k, set k + 1 newest, a new pilot: no start  pass    store-tb-handoff
                          until the precoder's boundary, one start after it
freeze                    a freeze with nothing new keeps the precoder's set; a relock after a     pass    store-tb-handoff
                          freeze clears ``pre_next_set_valid`` and the precoder applies nothing
relock_pilots             relock with a job running, a pilot FULL and a pilot in progress:         pass    store-tb-handoff
                          nothing published, one discard, next set from the first pilot after
core_reset_load           core_clk reset during loads of both readers; a request in the first      pass    store-tb-handoff
                          cycle after it is refused and counted; set numbers restart at 1
========================  =======================================================================  ======  ================

``qr_set_ready`` came 109 qr_clk edges after the edge that takes ``done`` in every set, 11,144 cycles in all against 12,000.

Relock at the slot switch
-------------------------

``tb_relock`` puts the detector and the precoder themselves on the weight store and the handoff, so their weight loads run as in the core, and sweeps a relock or a loss of the reference across the slot switch one core_clk cycle (10.85 ns) at a time. A QR stand-in writes each set's 9,600 weights one a qr_clk cycle in address order, with words drawn from a hash of the pilot and the address, and the bench pulses ``est_start`` and ``est_done`` itself for each pilot. The bench slot is 4,032 cycles. The detector gets 244 whole groups of uplink words at 35 in 36 cycles from each slot start, so it loads a block about every 66 cycles up to its switch. The precoder gets 735 vectors of a downlink slot from 200 cycles before its ``pre_slot_start``, one in five cycles, which its pace spreads over the whole slot, so its last group starts at the next switch. ``pre_freeze`` comes 192 cycles before ``pre_slot_start``, as in the card.

An event at offset d is ``wset_invalidate`` sampled high d cycles after ``pre_slot_start`` of the swept slot (bench slot 2), which is also the cycle in which the detector's words of that slot begin. The detector's own switch (``det_slot_start``) follows 6 cycles later. A relock is the one-cycle pulse of ``wset_invalidate``. A loss of the reference is a reset of both domains for 40 core_clk cycles, with the detector and precoder on a copy of the reset one cycle late, as in the core. The pilot of the next set starts 1,000 cycles after the switch, later than every event, and its set applies at bench slot 6. The variant ``change`` sweeps the switch into slot 4, at which both readers go from set A to set B, and takes set C from the pilot after the event, applied at slot 8. Each position is compared with a run without an event.

``tests/store/relock_sweep.py`` runs the positions three at a time. ``make store-tb-relock`` (CI) sweeps the relock at every cycle from -200 to +93 in both variants, the reset every 5 cycles in both, and the planted faults below. ``make store-tb-relock-full`` takes every cycle for all of them, and repeats the relock in both variants with the bench slot made 5 to 63 cycles longer (``+slot_extra``, ten lengths). A longer slot ends both readers' work earlier against the switch, so the last loads of the slot meet the switch at other phases.

==================  ===========================================================================
Check               Passes when
==================  ===========================================================================
load_wait           no load of either reader is open for more than 60 cycles, from its request to
                    the reader's own flag falling or its next request (58 cycles of the store and
                    the registered done), checked at the end and as ``det_load_wait`` and
                    ``pre_load_wait`` in every cycle
det/pre_zero        every soft vector and every precoder sum that leaves more than 64 cycles after
                    the event is zero, and every sum carries ``sum_zero``, until the slot of the
                    set from the pilot after the event
det/pre_complete    every slot gives 732 soft vectors and 3,920 sums. After a reset the two slots at
                    the event and the one after are left out, because the reset drops the words and
                    vectors in flight and the precoder then misses a slot start
det/pre_load_words  every word the store delivers is the weight of the set it must come from: for the
                    detector the set it applies after the cycle of its request, for the precoder the
                    set applied at the start of the slot that the loaded buffer is tagged with
sets, new_set       two sets (three in ``change``, one after a reset) published, and both readers
                    hold a set at the end
digests             (sweep script) the soft vectors and sums of every slot from the new set's slot on
                    fold to the same digest as in the run without an event
==================  ===========================================================================

Results of ``make store-tb-relock`` and ``make store-tb-relock-full`` on commit 9cd9a3f, recorded in runs/relock-1:

=======================  ==========  ================================================================
Sweep                    Positions   Result
=======================  ==========  ================================================================
relock                   294         all pass, longest load 59 cycles for both readers, 22 positions
                                     with a refused request, last nonzero output 51 cycles after the
                                     event (detector, offset +4)
relock, change           294         all pass, same figures
reset                    294         all pass
reset, change            294         all pass
relock, longer slots     5,880       all pass (slots 5 to 63 cycles longer, ten lengths, both
                                     variants, 16 min beside other runs, by the loop of
                                     ``store-tb-relock-full`` before it was committed)
=======================  ==========  ================================================================

No position of the current RTL leaves a load waiting. A request that the relock refuses is given up by its reader well inside the 60-cycle limit. The refusals fall wherever a request meets the event, about every 64 cycles, and at the switch itself where the relock meets the first request of the new slot: 3 to 5 cycles after ``det_slot_start`` for the detector, and 32 to 33 cycles after ``pre_slot_start`` for the precoder, whose load in flight across the switch ended there.

Planted faults, each required to fail:

=======================  =========================================================  ===========================================
Fault                    What it breaks                                             Seen failing
=======================  =========================================================  ===========================================
``no_give_up`` (bench)   the readers keep the ``r_set_valid`` they saw before the   ``load_wait`` at every position (34 of 34 in
                         event, so a refused load is waited for                     CI), for example a detector load open for
                                                                                    28,587 cycles
``wrong_set`` (bench)    the load words are expected from the next pilot            ``det_load_words``, ``pre_load_words``
``frozen_kept`` (RTL)    a copy of the handoff whose relock leaves the frozen set   ``pre_zero`` at 64 of the 99 CI positions of
                         in place, made by ``tests/store/plant.py``                 the variant ``change``, all from -191 to 0,
                                                                                    the window from the freeze to the switch
=======================  =========================================================  ===========================================

``frozen_kept`` is the mechanism that the switch could have had: a relock after the freeze would let the precoder apply the dropped set at the switch. It fails only in the variant ``change``, where a set is frozen at all.

Not covered by ``tb_relock``:

- the calibration and its table, which the whole-card runs cover,
- the real QR engine,
- a detector stream with gaps or a pilot slot at the switch,
- another distance between the two readers' switches than the 6 cycles of the bench, since both follow the bench slot start,
- more than one slot length for the reset, and more than one for the relock in CI.

The readers' loads repeat every 64 to 66 cycles and the sweep moves the event over 294 cycles, so the event meets every phase of a load. The switch meets the last loads of a slot at eleven phases in the full run.

Where the specification is silent or ambiguous
----------------------------------------------

- Relock at the start of a pilot. The estimator section says that no pilot starts when ``wset_invalidate`` comes "in the cycle in which the word of index 0 is decoded". The RTL reads this as the cycle after the word is on the stream (the cycle of ``est_start``). A relock in the cycle of the word itself lets the pilot start and complete. The section should name the cycle. The bench checks the first reading and accepts either a whole pilot or none for the second.
- Counterexample 3 asks for a qr_clk reset of 1,000 core_clk cycles while two pilots complete. A pilot takes at least 6,400 cycles, so we hold the reset from before the first pilot to 1,000 cycles after the second (about 14,000 cycles).
- Counterexample 2 asks for no detector boundary after the relock. The detector keeps its old bank held until its next boundary, so the engine stalls after one set. A copy of the case without any boundary after the relock published one set and then nothing (``sets_published`` stayed at 2 for the rest of the case). We give each reader one boundary right after the relock, before any new set exists, and then none while 17 sets are published.
- Counterexample 4 says that no write may be accepted "after ``core_down``", which is internal. We require the grant low from the fourth qr_clk edge after the core_clk reset asserts (the reset chain asserts at once, then two flops). The specification gives no number.
- ``qr_set_ready`` comes 110 qr_clk edges after the edge that takes ``done``, one more than before the bound merge took its register. The bench checks the 12,000-cycle budget rather than the figure.
- The interface note gives ``r_ld_exp`` as valid with the last word. The handoff section gives it from the cycle after the request to the end of the load. The bench checks the longer interval.
- Whether ``est_pilots``, ``est_drops`` and ``r_req_errors`` clear on a core_clk reset is not stated. The RTL clears them, and the ``core_reset`` and ``core_reset_load`` cases expect that.
- A freeze long before the boundary (counterexample 1 needs a set to complete between them, about 15,000 cycles) is not excluded by the specification and works.

Planted faults
--------------

Every check was seen to fail on a bad input. The faults are plusargs (``+fault=NAME``) that corrupt what a check expects or observes, for example bit 0 of one expected word, one expected exponent or bound, the expected set number or count, or a load time limit. Make runs each after the clean run, on the one case named, and the fault counts only if its check passed in the clean run and fails under it. All 10 faults of ``tb_est`` and all 34 of ``tb_handoff`` failed their check in this run. The lists are in mk/store_tb.mk.

Two faults were added when the bounds became a stream to the scale. ``stream_late`` writes each word into the scale stand-in a cycle later, as if the store raised ``pre_next_set_valid`` a cycle early, and fails ``sets.stream_complete``. ``stream_shift`` writes the bound of antenna a + 1 at address a and fails ``sets.bounds``. The clean run of that tree gave ``tb_handoff`` 246 passed, 0 failed from zero and from random start values, and all 34 faults of ``tb_handoff`` failed their check. A copy of the weight store that raised ``pre_next_set_valid`` a cycle early failed ``sets.stream_complete`` in the sets case.

Two simulation checks sit in the RTL and stop the bench on any mismatch. The weight store compares the running bound that it reads a cycle ahead with the bound as written, and the channel store compares each block RAM's read enable, decoded by compares of the pair number, with the EBR that the address map gives. Each was seen to fail on a copy of its unit. A weight store that reads the bound from stage 5 of the pass stopped ``tb_handoff`` with ``weight_store: bound of antenna 0 read a cycle ahead as 18320, written as 11340``, and a channel store whose thresholds start one pair late stopped ``tb_est`` with ``chan_store: address 1093 decoded to EBR 10 by compares and 11 by the map``.

``make store-tb-mutants`` (outside CI, four builds of about a minute) breaks one connection at a unit's port by a define, so the RTL stays as it is. The disk of this machine was too full for the target to keep its four builds, so its loop was run with the same commands one define at a time, against the vectors of ``store-tb-handoff``, and each build was removed after its run. Every mutant failed its named check.

=========================  ===============================================================  ==================================================
Define                     Fault                                                            Failed in this run
=========================  ===============================================================  ==================================================
``EST_BANK_FIXED``         the estimator writes bank 0 whatever ``est_bank`` says           ce6_restart ``engine_reads``, ``det_words``,
                                                                                            ce6_restart_next ``job_pilot``
``HANDOFF_NO_QR_RESET``    the handoff does not see the qr_clk reset                        qr_reset_block40 ``published`` and 9 more
``DET_BOUNDARY_EARLY``     the detector boundary also fires when a set is published         sets_before ``det_set``, switch_before_boundary
                                                                                            ``det_words``
``HANDOFF_READY_EARLY``    the handoff sees ``qr_set_ready`` at the first word of block 90  sets_one_bank ``det_words`` (blocks 90 to 99),
                                                                                            ``bounds``, ``pre_exponent`` and more
=========================  ===============================================================  ==================================================

Two more port faults failed no check, and we dropped them from the list. With the weight store's write grant tied high, ce7_orphan_done still passed: the orphan's writes and ``done`` reach the store, but the new job rewrites the bank and the published set is whole. With the store's ``qr_done`` pulsed at the first word of block 90, the sets case passed and ``qr_set_ready`` still came after the last block. So the bench does not show that the store needs the grant on ``done`` (the fix of counterexample 7) in these sequences, and the store evidently does not publish on ``done`` alone.

The Murphi models of the handoff carry their own planted faults, listed in the specification (Bank handoff, Planted faults). ``make model-mutants`` runs them outside CI, and in ``runs/store-model-2`` each of its 14 builds was reported by its named check, the two progress faults in both models included.

Handoff outputs
---------------

The handoff had four outputs that the core left open: ``frozen_next_valid``, ``frozen_next_bank``, ``newest_num`` and ``newest_valid``. We removed them. ``newest_num`` and ``newest_valid`` stay as registers inside the handoff, and ``tb_handoff`` now reads them through the hierarchy for ce2_wrap's ``count`` and ``det_newest`` and qr_reset_block40's ``discarded``. The Murphi models keep a newest set of their own and never modelled the ports, so they are unchanged and were not run again.

``store-tb-handoff`` now starts with tests/store/handoff_outputs.py, which fails unless every handoff output is connected in ``mimo_core``. The set numbers ``det_set_num``, ``pre_set_num`` and ``qr_set_num`` are exempt, because only this bench reads them. On the tree before the change the script printed ``handoff_outputs: frozen_next_valid is left open in the core FAIL`` and the same line for each of the three other ports. It also fails when it cannot find the port list or the instance. On 1d9794d it passed with 18 outputs, ``tb_handoff`` ended with 246 passed, 0 failed from zero and from random start values, and all 34 faults failed their check.

Not tested
----------

- The real QR engine. The stand-in writes every block in address order at the engine's documented rate. Other word orders within a block, which the weight store allows, are not driven.
- A general monitor of every bank-hold rule. Holds are checked through their effects: loads that must keep giving one set, the held-bank count of ce5, and the stalls of ce5 and stall.
- One seed of random start. The planted faults and the mutants run from zero start only.
- The ``+fault`` faults corrupt the bench's expectation or observation, so they show that each check can fail and reaches the summary. Only the four port faults above show checks failing on a broken design.
- On the qr_clk side the only access after a qr_clk reset is the engine's, which the handoff starts. The bench checks a channel store read in the first cycle after the reset (``tb_est``) and that the retried job reads and writes a whole set, not a weight write in that cycle.
