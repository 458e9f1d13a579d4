MAC unit testbenches
====================

Four Verilator testbenches in tests/mac drive the detector, the downlink path (precoder, correction and global scale together), the global scale alone and the calibration unit at their ports, and compare what comes out with the reference model bit for bit. Each one prints a line per check and ends with ``N passed, M failed``. The generator (tests/mac/mac_vectors.py) draws every case from the model's own functions with fixed seeds: channels and radio factors from ``channel``, weights from the pilot estimate and ``qr_weights_blocks``, soft symbols from ``detect``, TX samples from ``compress``, ``precode``, ``slot_scale`` and ``correct``, and tables from ``calibration.coefficients``. It writes the cases into the build folder at every run. Only the scale runs are committed (tests/cases/mac/scale_runs.txt), and ``mac-tb-cases`` fails if the generator no longer reproduces them.

Both weight readers see a stand-in for the weight store (``mac_store_model``). It switches the reader's set only at the reader's own slot boundary, latches the set in the cycle of the request, counts a request made during a load or without a set, and delivers a block in one of three ways:

- ``ebr``: the read schedule of the weight store section, a read of up to four words every second cycle (even cycles for the detector, odd for the precoder), stopping at EBR 18, lanes 0 and 1 three cycles and lanes 2 and 3 four cycles after the read. Loads took at most 57 cycles.
- ``pace``: ``ld_done`` a fixed number of cycles after the request, the 96 words spread evenly over the cycles between.
- ``pairs``: two words of one user in each cycle, and every third cycle one word on port 1 alone (60 cycles).

The scale takes its bounds from testbench adapters. The downlink and scale testbenches stream ``S_a`` from their 512-bit bound vector into the scale, one antenna a cycle, as the weight store does after a freeze, and answer ``coef_antenna`` from their 192-bit ``B_a`` vector a cycle later, as calibration does. The scale testbench streams each run's bounds before its start, a decoy when ``bound_valid`` is low, and the complement of the bounds during the computation, which must land in the other bank. After its runs it resets the scale, streams a decoy and starts it without a set, which must give c = 0 (``scale.reset_zero``) although the RAM still holds the last set's bounds. The calibration testbench reads ``coef_read`` for one antenna a cycle in a loop and checks the bounds that it collects.

Sample streams enter at the links' average rate, 35 valid words in 36 cycles, and QAM vectors at three every 16 cycles from ``pre_slot_start``, as the interface note gives for the down-link release.

Runs
----

Results are from ``make mac-tb-cases mac-tb-scale mac-tb-calibration mac-tb-detector mac-tb-downlink mac-tb-detector-overload``, run on the tree of commit 671ac56fdfa4fc4ab339234244c99bb4e39cc303, whose RTL and model files have the hashes below. Together the six targets took 118 s, one after the other. ``mac-tb-cases`` reproduced the committed scale runs.

===============================  ==================
File                             SHA-256 (first 16)
===============================  ==================
rtl/mac/mac_calibration.sv       98f202c84a2c8552
rtl/mac/mac_correction.sv        cf22c5e06e6be16f
rtl/mac/mac_detector.sv          c95d4334f0bda152
rtl/mac/mac_mult.sv              758e17cda4f84a6a
rtl/mac/mac_precoder.sv          bdf8311cdd7bc1c1
rtl/mac/mac_scale.sv             4c55b1c1880bd7c4
rtl/mac/mac_weight_cache.sv      13767a06ceca5456
rtl/link/qam_map.sv              073d18afafa0822d
model/mimo/detector.py           f8553d60b87dde15
model/mimo/precoder.py           3b1f6cd733d10b24
model/mimo/scale.py              c340405fef5f9013
model/mimo/calibration.py        ace572cf3c1eb73b
model/mimo/channel.py            f90ba8386df989f8
model/mimo/qr.py                 cba0ba4e453d8923
model/mimo/estimator.py          7dccdb9c51372fc8
model/mimo/formats.py            bc8b6d2dce110722
model/mimo/pilots.py             1599ebac9254cc50
model/mimo/qam.py                f0cd5987502793fd
===============================  ==================

=====================  ================================================================================  ============  =========================
Case                   What it checks                                                                    Result        Run
=====================  ================================================================================  ============  =========================
detector slots         uplink slot on set 0, pilot slot on set 1 (switch at the boundary, symbol 0 as    pass          mac-tb-detector
                       zero soft symbols), a downlink slot that is not detected, an uplink slot without
                       a set (all zero); every one of 25,200 vectors in order with its 14-bit index,
                       one ``det_slot_start`` a slot within 70 cycles of the first word, no overrun,
                       store at its real schedule
detector extreme       17-bit corner weights and 12-bit corner samples of both signs, the worked         pass          mac-tb-detector
                       extreme (0 + 127j), 94,407 saturated components, and pairs of full-scale
                       samples that cancel to a few LSB so the products run at their extremes while
                       the soft symbols stay below 17; two words of one user a cycle, port 1 alone
detector reset         core_clk reset for 40 cycles in mid-slot with the stream running, then a reset    pass          mac-tb-detector
                       that ends in the cycle before the next slot's first word; that slot complete
detector load 63       full slot, every load 63 cycles (the detector's requirement): no overrun          pass          mac-tb-detector
detector gap           four RX blocks lost as in a CRC burst, one word in mid-group, the last word of a  pass          mac-tb-detector
                       group with the first of the next, and a first word alone: each group that misses
                       a word is dropped whole (24 vectors), the other 8,376 vectors are sent and right
detector load 65       full slot at 1.5 words a cycle and one cycle of latency                           **fail**      mac-tb-detector-overload
detector load 66       ``det_overrun`` must appear; vectors that are still sent must be right            **fail**      mac-tb-detector-overload
downlink               seven downlink slots and two after a reset: W^T x for 8,400 vectors a slot, sums
                       and TX words bit for bit, block exponents 0 to 6, tx positions once each and in
                       order, the -2048 - 2048j mantissa with -15 + 15j levels (reduced sum), a
                       40-vector early window and a dropped vector of a foreign slot, host mute, a
                       frozen table that is not valid, ``cal_valid`` falling in mid-slot, a converted
                       calibration slot without a set (44,800 pilot words, data muted), a data slot
                       without a set, ``tx_muted``                                                       pass          mac-tb-downlink
scale pair             the scale from exactly the frozen pair: a set with a larger bound and a new       pass          mac-tb-downlink
                       table at the same boundary, then a slot without a new set whose bound input
                       moves; worst-case levels (15 + 15j, signs aligned to b m on one antenna a
                       subcarrier) reach 1,861 with no clamp and no ``tx_clipped``
scale                  211 bound sets against ``slot_scale``: zero bounds (c = 0), the largest           pass          mac-tb-scale
                       bounds, one antenna, 200 random sets, held bounds with moving inputs; done
                       within 172 cycles (longest 124), result held until the next start
calibration            start-up conversion, tables of four captures equal to ``coefficients``            pass          mac-tb-calibration
                       (1,600 entries each) with their bounds, swap at ``pre_slot_start``, old buffer
                       kept, scheduled slots, relock with a valid table, relock in mid-capture,
                       relock between freeze and swap, a gap, a cut reference path (h2 = 0), a
                       truncated stream, a core_clk reset in mid-capture and a freeze in the first
                       cycle after a reset
calibration freeze     a capture that starts in the cycle of ``pre_freeze`` while a completed table      pass          mac-tb-calibration
start                  waits: the freeze keeps the active buffer, its validity and bounds, nothing is
                       swapped at the slot start, the capture completes without ``cal_failed`` and its
                       table is swapped in at the next freeze (``cal.freeze_start``), and the start
                       falls in the freeze's cycle (``cal.start_in_freeze``)
calibration out of     a sixth capture whose 30 directed responses put the factor out of range on        pass          mac-tb-calibration
range                  either part and in either sign (2048, 2047.5, 4053, 4096 and up to 1,048,064
                       before the clamp): each entry is the model's, 2047 of the right sign on that
                       part, with its bound and no ``cal_failed`` (``cal.saturation``)
calibration cut and    three captures cut by the first word of a calibration slot frozen during them,    pass          mac-tb-calibration
start                  whose last result lands one cycle before the cutting cycle, in it and one cycle
                       after it (``cal.cut_offset``), and the new table and bounds equal the model's
                       (``cal.table``, ``cal.bound``)
calibration table      every table write of the run carries the model's entry of the capture whose       pass          mac-tb-calibration
writes                 slot the unit holds in that cycle (``cal.table_writes``)
calibration idle       no product engine activity from the second cycle without a capture on             pass          mac-tb-calibration
engine                 (``cal.idle_engine``, at every end-of-slot check)
calibration divider    one step of the non-restoring divider against the restoring step for every        pass          mac-div-proof
step                   34-bit divisor, 35-bit window and shifted-in bit: the same quotient bit, and
                       the next remainder equal to the restoring one or 6 D below it (SAT proof)
=====================  ================================================================================  ============  =========================

Global scale on streamed bounds
-------------------------------

When the scale's bounds moved from two wide inputs to the store's stream and calibration's read port, we ran ``make mac-lint mac-tb-scale mac-tb-downlink mac-tb-calibration``. The results:

=====================  ==========================================================================
Target                 Result
=====================  ==========================================================================
mac-tb-scale           6 passed, 0 failed; 211 runs, longest 124 cycles from start to done
mac-tb-downlink        23 passed, 0 failed
mac-tb-calibration     15 passed, 0 failed
planted faults         every fault of the three lists failed its checks
=====================  ==========================================================================

A full ``make test`` on the same tree passed 48 checks, counting the listed miss of ``mac-tb-detector-overload``, which still fails as listed. The latency grows from 122 to 124 cycles because the first operands are fetched two cycles ahead of the first product. Two copies of the scale with a fault in the RTL were also run against the scale testbench, and neither passed. With the stream writing the held bank, ``scale.value`` failed on all 211 runs. Without the zero flag that a reset sets, ``scale.reset_zero`` failed with c = 125,614.

Capture start in the cycle of a freeze
--------------------------------------

A capture that started in the cycle of ``pre_freeze`` while a completed table waited used to withdraw that table too late. The freeze of the same cycle still set the swap, and the slot start then swapped in the buffer that the new capture was writing. We added the case above to the calibration testbench before changing the unit. Its script freezes the next scheduled calibration slot in the middle of a capture, so that a table waits while a calibration is outstanding, and then freezes a downlink slot in the cycle in which that calibration's capture starts. The testbench makes both freezes and slot starts from inside the stream (script operation ``G``).

On the unit before the change the case failed with ``FAIL cal.freeze_start at 10516194000: slot 17: freeze_buffer 1 freeze_valid 1 swap_pending 1 cal_capturing 1, active 0 valid 1``, and the bench ended with 14 passed, 3 failed (``cal.freeze_start``, ``cal.bound``, ``cal.table``). With the change ``mac-tb-calibration`` gives 17 passed, 0 failed, and its 16 planted faults fail as they must. We also ran the bench once on a copy of the unit in which the start does not withdraw the table from the freeze (``shadow_offered`` equal to ``shadow_ready``), and it failed in the same way as the unit before the change. On the changed tree ``make mac-lint mac-tb-calibration mac-tb-downlink top-lint top-smoke`` passed (downlink 23 passed, 0 failed, smoke 12 passed, 0 failed), and a full ``make test`` passed 48 checks in 14 min 24 s, with the listed miss of ``mac-tb-detector-overload`` still failing as listed.

Capture cut with a result in flight, and the idle engine
--------------------------------------------------------

A word of another slot can cut a capture and start the next one in the same cycle. A result of the cut capture that was one cycle from the table was then written in the cycle after the start, into the buffer that the new capture had just taken, while the new capture's cleared bounds left it out. The unit now blocks table writes in the cycle after a start (``table_own``), because every write in flight then belongs to the capture before it. The cut clears the stages behind it one cycle later. A second fault was that after a normal capture end the queue's write pointer returned to zero and its read pointer did not, so the product engine worked through four stale entries (500 entries a capture) while idle. The engine now clears with the queue when no capture runs.

We added three cut cases to the calibration script before changing the unit. Each freezes the next scheduled calibration slot in the middle of a capture, stops that capture's stream at word 29,993, 29,992 or 29,991, and starts the new slot's stream at once, so that the cut capture's last result lands one cycle before the cutting cycle, in it or one cycle after it. The stop words were found by running the unit, and ``cal.cut_offset`` fails if the alignment drifts. The new table is then swapped in, read whole and its bounds checked. The bench also compares every table write with the model (``cal.table_writes``) and counts engine activity outside captures (``cal.idle_engine``).

On the unit before the change the bench ended with 19 passed, 2 failed. The lines were ``FAIL cal.table_writes at 13881582000: cycle 1279408: slot 28 block 67 antenna 11 written 571f8d, its capture's entry 0eae05`` in the +1 case and ``FAIL cal.idle_engine at 1047302000: the product engine worked in 149 cycles without a capture`` at the first capture's end. ``cal.table`` and ``cal.bound`` passed, because the new capture writes the stale entry again long before its table can be offered. The fault is therefore a window in which the table holds a result that its own bounds leave out. It is not a wrong final table.

The divider's ``over_i`` and ``over_q`` were removed in the same change. They could only be set after a top quotient bit of one, which clamps the part on its own, and no response within the specified ranges sets them. The 47-bit division check in the unit compared the remainder only inside the narrowed window, so it could not see a dropped top bit. It now also requires that the 47-bit remainder has no bit above that window. A copy of the unit that doubles ``|N|`` at the handoff, as a response with ``|h1|`` of about 98,000 would, stopped with ``mac_calibration: the remainder differs from the 47-bit division's`` in the out-of-range capture. The same copy ran to the end of the bench before the check was extended.

============================  =======================  =======================
Check                         Before (c70c2c5)         After (2f7d77d)
============================  =======================  =======================
``cal.table_writes``          1 of 36,284 failed       pass, 36,284 writes
``cal.idle_engine``           20 of 20 failed          pass
``cal.cut_offset``            pass                     pass
``cal.table``, ``cal.bound``  pass                     pass
bench total                   19 passed, 2 failed      21 passed, 0 failed
planted faults                17 of 17 failed          20 of 20 failed
============================  =======================  =======================

On 2f7d77d ``make mac-lint mac-tb-calibration mac-tb-cases mac-tb-scale mac-tb-downlink top-lint top-smoke`` passed, with downlink 23 passed, 0 failed, scale 6 passed, 0 failed, and smoke 12 passed, 0 failed. On the tree of 1d9794d, with only the notes of 56b6f11 changed beside it, ``make synth-pack`` passed with 43,913 LUT4 from synthesis (64,467 positions), 54,813 flip-flops and 38 copies in 328 flip-flops, one fewer than the 329 of netlist AD in runs/full-13 because the divider's run enable lost the copy of the overflow flags. ``make top-tb`` ended with 111 passed, 0 failed. We did not place the unit out of context after this change.

Unit reset left out of the detector's output and the calibration's bound hits
------------------------------------------------------------------------------

The detector's soft output words and its queue's zero and buffer flags lost their reset, and the calibration's ``bound_hit`` no longer takes the unit reset (runs/core-paths-2). No check was added, because the ports keep their behaviour outside a reset. On the changed tree ``make mac-tb-detector`` passed its five runs (slots, extreme and load63 7 passed, reset and gap 8 passed, 0 failed each) and its 14 planted faults failed as they must, and ``make mac-tb-calibration`` gave 21 passed, 0 failed, with its 20 planted faults failing. ``make mac-lint`` passed.

Non-restoring dividers in the calibration
-----------------------------------------

The calibration's two dividers moved from a restoring step, in which the borrow of the subtraction selected every remainder bit, to a non-restoring step whose add or subtract is chosen by registered copies of the remainder's sign (runs/cal-div-1). The quotient is kept as the steps' signs and needs no clear at the load. The divisor is read from the handoff register ``hand_d3``, whose next load waits for the dividers' last step. The schedule is the same in every cycle, so the bench's cut cases, whose stop words depend on the cycle in which the last result lands, pass unchanged.

Two checks cover the new step:

- The unit's simulation check runs a 47-bit restoring division beside the dividers. It now also requires the remainder to equal the restoring one, or that less 6 D after a quotient bit of zero, compares the quotient bits made so far after every step, and requires ``hand_d3`` to hold from the load to the last step. It runs in every division of ``mac-tb-calibration`` and of the top-level benches.
- ``mac-div-proof`` (CI) proves with Yosys's SAT solver that one non-restoring step, copied from the RTL, gives the restoring step's quotient bit and keeps the remainder relation for every operand. By induction the twelve bits agree. The same step without the subtraction's carry in must fail, and does (``SAT proof finished - model found: FAIL!``).

We saw the simulation check fail on four copies of the final unit, each run once against the calibration testbench:

==========================================  ===================================================================================
Planted fault                               First failure
==========================================  ===================================================================================
middle sign copy of the I part inverted     ``mac_calibration: the remainder differs from the 47-bit division's`` at 576,238 ns
dividend bit not shifted into ``rem_i``     ``mac_calibration: the remainder differs from the 47-bit division's`` at 576,249 ns
quotient bit 3 of the I part inverted       ``mac_calibration: a quotient differs from the 47-bit division's`` at 576,314 ns
next handoff taken before the last step     ``mac_calibration: the divisor moved during a division`` at 576,336 ns
==========================================  ===================================================================================

With the simulation check taken out, the first, third and fourth copies still failed ``cal.table_writes``, ``cal.table``, ``cal.bound``, ``cal.saturation`` and ``cal.freeze_start`` (16 passed, 5 failed). The second also ended with 16 passed, 5 failed, but every failure came from a single entry of the fifth capture (``FAIL cal.table_writes at 11471450000: cycle 1057276: slot 19 block 75 antenna 11 written 1aa801, its capture's entry 1ab801``), because a dropped dividend bit changes a quotient only near a rounding boundary. The remainder comparison finds it at the first division.

On the changed tree ``make mac-lint mac-model mac-div-proof mac-tb-calibration top-lint top-smoke`` passed (smoke 12 passed, 0 failed), with the calibration bench at 21 passed, 0 failed and its 20 planted faults failing as they must, and ``mac-model`` at 23 passed. The results of ``make synth-pack`` and ``make top-tb`` are in runs/cal-div-1.

Load done on entry
------------------

The detector and the precoder now take the weight store's load done through an entry register, and each asks for its next block in the cycle after that register. We ran the detector's rate case at 63 to 66 cycles a load on three versions of the detector built from the same bench.

=========================================  ==========  ==========  ==========  ==========
Detector                                   63 cycles   64 cycles   65 cycles   66 cycles
=========================================  ==========  ==========  ==========  ==========
done from the store                        no overrun  318         710         1,033
done registered, start on the ready flag   318         not run     not run     not run
done registered, start on the early ready  no overrun  448         934         1,446
=========================================  ==========  ==========  ==========  ==========

The figures are groups not sent, each one counted by ``det_overrun``. The second version delays the first group of every block by a cycle and breaks the 63-cycle requirement, which is why the start registers take a buffer as ready in the cycle in which its load ends. The committed RTL is the third version.

The store stand-in's ``store_busy`` fault stayed busy three cycles after ``ld_done``. The readers now request in the third cycle after it, which the stand-in takes, so ``store.requests`` no longer failed on the detector, and the fault now holds the store busy four cycles. The new fault ``done_late`` passes the done through one more register, as a second entry register would, and fails ``det.no_overrun`` with 448 ``det_overrun`` pulses and ``det.missing`` at 63 cycles a load.

The downlink testbench with the ``pace`` store passes at 58 cycles a load on the precoder before and after the change, and fails on both from 59 cycles on. At 59 and 60 cycles ``tx.data`` and ``tx.host_mute`` fail on the last group of slots 7 and 8, and from 61 cycles on ``pre.pace``, ``tx.complete`` and others fail as well. The precoder therefore meets the store's 58 cycles but not the 63 cycles that its section takes from the detector. The committed runs use the ``ebr`` store.

On the changed tree we ran ``make mac-lint mac-tb-detector mac-tb-detector-overload mac-tb-downlink top-lint top-smoke`` and then ``make test``.

============================  ==========================================================================
Target                        Result
============================  ==========================================================================
mac-lint, top-lint            pass
mac-tb-detector               slots 7, extreme 7, reset 8, load63 7 and gap 8 passed, 0 failed each; its
                              14 planted faults failed as they must
mac-tb-detector-overload      fails as listed, load65 6 passed, 2 failed and load66 5 passed, 1 failed
mac-tb-downlink               23 passed, 0 failed; its 22 planted faults failed as they must
top-smoke                     12 passed, 0 failed
make test                     48 passed, 0 failed in 14 min 16 s, with the listed miss still failing
============================  ==========================================================================

Listed misses
-------------

The two load cases run in their own target, ``mac-tb-detector-overload``, which is listed in tests/known_misses.txt.

- **Detector load 65.** At 1.5 words a cycle and one cycle of latency the load takes 65 cycles, above the 63 that the detector section requires and the 58 that the interface note now bounds a load by. In mac-tb-1 the queue overflowed and 245 vectors were wrong. With the detector's overrun rule (a refused group is dropped whole and counted) no sent vector is wrong in ci-1, and the case failed on ``det.missing``, ``det.complete`` and ``det.no_overrun``: 2,136 vectors, exactly 712 counted groups, were not sent. With the load done registered on entry 2,802 vectors, exactly 934 counted groups, are not sent. The last group of the slot is now sent, so the case fails on ``det.missing`` and ``det.no_overrun`` alone. The case is outside the contract, and we keep it as a listed miss rather than change its expectation. In the run on 671ac56 the case ended ``6 passed, 2 failed``, with 5,598 of 8,400 vectors sent and 934 ``det_overrun`` pulses.
- **Detector load 66, data after an overrun.** In mac-tb-1, 59 of the 1,392 vectors sent differed from the model (first slot 1 vector 1,296, ``cf3228a90cdc5ef01435253c`` against ``e6787cc7e8b72ae6382a2536``), and the detector then deadlocked. The detector was fixed (groups queued only at word 0, ring addressed by queue entry, slot starts retried), and in ci-1 every sent vector matches. The run still fails ``det.missing``, which the bench applies even with ``+expect_overrun``: the missing vectors are exactly three times the ``det_overrun`` pulses. With the load done registered on entry 4,338 vectors are not sent, against 3,099 on the tree before. In the run on 671ac56 the case ended ``5 passed, 1 failed``, on ``det.missing`` alone, with 4,062 of 8,400 vectors sent and ``det.data_after_overrun`` passing on all of them.

Two misses of mac-tb-1 were design faults and are fixed: ``tx_muted`` stayed low in a slot without a weight set (the correction now flags such a slot), and a truncated calibration stream failed one slot late and kept the next scheduled calibration slot from being captured (a capture is now cut at the gap). Both cases pass in ci-1 and in the run on 671ac56.

Unclear in the specification
----------------------------

- ``cal_valid`` low "zeroes downlink data at once" gives no latency. The correction still sent 26 data words, the last 32 cycles after ``cal_valid`` fell, so the testbench accepts either value for 48 cycles and requires zero after.
- The detector section says a reset "ignores the stream until it ends". The RTL sends nothing more of the slot in which the reset came (3,735 vectors of slot 1, then the next slot complete), so the interface's rule that every vector of an uplink slot is sent does not hold around a reset. The testbench accepts any prefix of that slot.
- What the precoder does with vectors that arrive after a reset and before the next ``pre_slot_start`` is not specified, so ``pre_dropped`` is counted only before the first reset.
- The type of the calibration pilot words on ``tx_type`` is not specified and is not checked.
- The scale's exponent for c = 0 is not specified, so only the mantissa is compared there.
- The detector section still gives 13-bit ``soft_vec`` and 6,000 vectors in a pilot slot (it is 7,200 data vectors), and the precoder section a window from 1 us to 30 us before ``pre_slot_start``. The testbenches follow the interface note.

Planted faults
--------------

Every check was seen to fail on a bad input. The faults are plusargs (``+fault=NAME``), and each target runs its list after the clean runs (tests/mac/faults_*.txt). A fault passes when the bench exits non-zero and every named check fails. All 48 did in mac-tb-1. The lists now hold 63 (detector 14, downlink 22, scale 7, calibration 20). All 60 of the lists at the time failed as they must in the run on 671ac56, and the three calibration faults added since failed in the run on 2f7d77d. Most downlink fault runs stop 100 us after their first failure, and the downlink target took 57 s in that run.

- Detector: a weight bit flipped on the load port (``det.data``, also with an overrun), the 100th and the last vector hidden (``det.missing``, ``det.complete``), a vector given slot 30 (``det.unexpected``), bit 13 of ``soft_vec`` set (``det.vec_width``), a changed soft symbol after the reset (``det.reset_data``), one ``det_slot_start`` not counted, a store that stays busy four cycles after ``ld_done``, one past the detector's first request (``store.requests``), the store's ``ld_done`` delayed by one more register (``done_late``, ``det.no_overrun``, ``det.missing``), a 70-cycle store (``det.no_overrun``), a 63-cycle store where an overrun is required (``det.overrun_seen``), ``det_slot_start`` seen 100 cycles late (``det.slot_start_time``) and the withheld words of the gap case driven as valid (``gap_fill``, ``det.gap``).
- Downlink: conjugated weights, that is W^H (``pre.sum``, ``tx.data``), an output LSB changed, a bit in a zero sum, a present bit cleared, a sum word sent to group 4,000, a TX word hidden, moved back, given slot 31, type 1 or a repeated index, a pilot bit flipped, ``host_mute`` never driven (``tx.host_mute``, ``tx.muted``), ``freeze_valid`` forced high, ``cal_valid`` held high at the correction, the scale exponent lowered by one (``tx.no_clip``), the foreign vector not sent, 600 extra vectors before a slot start (``pre.no_overflow``), a scale start left out, the bound of another set (``scale.pair``), a store busy four cycles after ``ld_done`` and a changed word after the reset.
- Scale: an expected mantissa off by one, a start left out (``scale.done``, ``scale.latency``), non-zero bounds where zero was expected, a second start during the hold, the bound of antenna a + 1 streamed with address a (``stream_shift``, ``scale.value``), the coefficient port answering a cycle late (``coef_late``, ``scale.value``) and the reset left out before a start without a set (``no_reset``, ``scale.reset_zero``).
- Calibration: one RX word changed (``cal.table``), an expected bound changed, relocks not driven (``cal.relock_invalid``, ``cal.wset_invalidate``, ``cal.valid``), the estimator's copy of ``wset_invalidate`` read a cycle late (``cal.wset_invalidate_copy``), ``coef_read`` taken a cycle late (``coef_late``, ``cal.bound``), the slot tag moved by one (``cal.capturing``), ``cal_capturing`` inverted in an uplink slot, ``freeze_done`` seen a cycle late, type 0 in place of 2 (``cal.freeze_cal``), a cut reference path in the first capture (``cal.freeze_valid``, ``cal.failed``), the expected buffer inverted, a second ``pre_freeze`` before the slot start (``cal.freeze_hold``), a stream cut at word 30,000 (``cal.capture_end``), and the freeze of the start case made a cycle early, where it still finds the table waiting and takes it (``freeze_early``, ``cal.freeze_start``, ``cal.start_in_freeze``), or a cycle late (``freeze_late``, ``cal.start_in_freeze``), and the out-of-range entries expected without the clamp (``no_saturation``, ``cal.saturation``). Since 2f7d77d also: every write of a running capture let through, as before the fix below (``own_write``, ``cal.table_writes``), every truncated stream stopped a word later (``cut_shift``, ``cal.cut_offset``), and the engine watched during captures instead of outside them (``idle_window``, ``cal.idle_engine``).

We also built a copy of ``mac_mult`` that drops bit 17 of both operands, as a pre-add that needs 19 bits would. It passed the detector slots case and failed the extreme case with 8,077 of 8,400 vectors wrong. A changed line of the committed scale runs made ``mac-tb-cases`` fail.

Not covered
-----------

- The weight store and the handoff. The stand-in follows their reader rules, but the relock case (a set completed after ``wset_invalidate`` must not be applied) needs the store and is left to the top-level testbench. The calibration testbench checks the unit's part: ``wset_invalidate`` pulses once, ``cal_valid`` falls, the frozen swap is dropped and the next downlink slot calibrates.
- Power-up state. The benches start from zero registers only.
- Inputs driven between clock edges. Under Verilator 5.046 ``mac_scale`` missed a ``start`` pulse that a testbench process raised a nanosecond after one edge and dropped after the next, while Icarus took it. The unit's ``start`` logic is a plain clocked state machine, so we take this for a scheduling effect of the simulator, and every testbench drives its inputs at the clock edge.
- The up-link window after a detector reset and the TX FIFO after a correction reset, which belong to the links.
