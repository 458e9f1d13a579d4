QR engine testbench
===================

The testbench ``tb_qr`` (tests/qr) drives the QR engine's ports as the interface note gives them and compares every weight word with the reference model, bit for bit. It models the channel store read port from a vector file, so ``ch_rd_data`` carries the addressed word exactly two cycles after ``ch_rd_en`` and a random word in every other cycle. An engine that takes the data a cycle early or late therefore fails the compare. Each set is started with a one-cycle ``start`` pulse, and ``mode``, ``sigma2`` and ``gain`` are changed to random values in the next cycle, so the engine must use what it latched.

The expected weights come from ``qr_weights_blocks`` of the reference model. The generator (tests/qr/qr_vectors.py) writes them into the build folder at every run, and also computes every block with the scalar ``qr_weights`` and stops if the two forms differ. The channel sets are committed in tests/cases/qr:

- ``nominal_a`` and ``nominal_b``: 100 blocks each of estimator outputs for 16 x 6 Rayleigh channels at 30 dB with random radio factors, from the model's channel, radio quantizer and estimator (seeds 1 and 2)
- ``stress``: one case per block, named in the file, covering extreme operands (every entry at -65,536 or 65,535, mixes and random choices of the extremes, all zeros, uniform 17-bit values), zero columns, weak users down to 1/3000 of the nominal level, near-collinear and exactly collinear users, small levels (entries of -1 to 1) and a level sweep from 2^-6 to 2^6 of nominal

Checks
------

Every set gets the checks below. A set that is reset before it ends gets ``words``, ``busy``, ``reads``, ``blocks`` and ``reset`` instead.

==========  ================================================================================
Check       Passes when
==========  ================================================================================
words       every written word equals the model's word at its address
cover       each of the 9,600 addresses is written exactly once and no address is 9,600 or above
done        ``done`` is high for one cycle, in the cycle of the last word
busy        ``busy`` is high from the cycle after ``start`` until ``done``
cycles      the set takes at most 12,000 qr_clk cycles, counted as the rising edges after the one that
            takes ``start`` up to the one that takes ``done`` (the count of the QR cycle register)
reads       no read address is 9,600 or above
blocks      the 96 words of a block are all written before any word of the next block
quiet       outside a set (before its ``start`` and after the last set) there is no write, no ``done``
            and no ``busy``, including the cycle after ``done`` and the ``start`` cycle itself
reset       no ``done`` for the dropped set, and no write, ``done`` or ``busy`` from the second rising
            edge in reset
==========  ================================================================================

Every word must be written exactly once because the weight store accumulates the scale bound as the words arrive, so a repeated word would be counted twice. The block order comes from the weight store, which rounds a block to the precoder's format only when all 96 of its words are in.

A reset is asserted between clock edges and released just after a rising edge, as the reset synchronizer releases it. The clock and reset plan says that a qr_clk reset drops the set in progress and never publishes it. The testbench checks the engine's side of that: the dropped set never raises ``done``, and the engine stays idle until the next ``start``. The first rising edge in reset is not checked, because an engine with a synchronous reset still shows the cycle before the reset there, and the weight store ignores ``w_valid`` during a qr_clk reset.

The whole case list runs twice, once from registers that start at zero and once with every register of the engine at a random value before the first reset (Verilator ``--x-initial unique``, seed 2). The second run fails if a control output depends on power-up state rather than on the reset.

Cases
-----

Results are from ``make qr-tb``, ``make qr-tb-selftest`` and ``make qr-tb-full``, run on the tree of commit 671ac56fdfa4fc4ab339234244c99bb4e39cc303, whose engine and model files have the hashes below. Runs qr-tb-1 and qr-tb-2 had passed the same cases on earlier engines. Where the two runs of the case list differ, the result reads zero start / random start.

========================  ==================
File                      SHA-256 (first 16)
========================  ==================
rtl/qr/qr_cmul.sv         f4a19b612d55ec02
rtl/qr/qr_engine.sv       76260b12fe15c37f
rtl/qr/qr_lane.sv         49d39356f04a26c9
rtl/qr/qr_rsqrt_table.sv  e8f1d87020cbab5c
rtl/qr/qr_schedule.sv     227ced746148cd8c
model/mimo/qr.py          cba0ba4e453d8923
model/mimo/channel.py     f90ba8386df989f8
model/mimo/estimator.py   7dccdb9c51372fc8
model/mimo/pilots.py      1599ebac9254cc50
model/mimo/formats.py     bc8b6d2dce110722
========================  ==================

==============================================  ========================================================  =======  =======
Case                                            Checks                                                    Result   Run
==============================================  ========================================================  =======  =======
nominal_mmse                                    MMSE, sigma2 295, gain 75,527                             pass     qr-tb
nominal_zf                                      ZF with its internal sigma2 of 2^-8                       pass     qr-tb
nominal_conjugate                               conjugate mode                                            pass     qr-tb
nominal_mode3                                   mode 3 gives the MMSE words                               pass     qr-tb
back_mmse, back_conjugate, back_zf, back_mode3  four sets, each started in the cycle after the previous   pass     qr-tb
                                                ``done``, with other channels and sigma2 each time
busy_start                                      ``start`` pulses with random ``mode``, ``sigma2`` and     pass     qr-tb
                                                ``gain`` in cycles 1, 2 and 5,000 of a set and in its
                                                ``done`` cycle, all ignored
back_after_busy_start                           a set started in the cycle after that ``done``            pass     qr-tb
stress_mmse, stress_zf, stress_conjugate        ill-conditioned and extreme blocks in every mode          pass     qr-tb
stress_mmse_sigma0, _sigma1, _sigma_max         sigma2 of 0, 1 and 262,143 in MMSE                        pass     qr-tb
stress_zf_sigma_max                             ZF ignores the register                                   pass     qr-tb
stress_conjugate_sigma0, _sigma_max             sigma2 of 0 and 262,143 in conjugate mode, and the rank   pass     qr-tb
                                                rule for zero columns
stress_mode3_sigma0                             mode 3 with sigma2 0                                      pass     qr-tb
stress_mmse_gain_max, _gain_one                 gain 262,143 and 1                                        pass     qr-tb
nominal_mmse_gain_even, _gain_zero              gain 75,526 (the model gives the same words as for        pass     qr-tb
                                                75,527) and gain 0
reset_early                                     reset 2 cycles after ``start``                            pass     qr-tb
after_reset_zf                                  ``start`` in the first cycle after the reset ends         pass     qr-tb
reset_middle                                    reset 5,000 cycles after ``start``                        pass     qr-tb
after_reset_conjugate                           ``start`` in the first cycle after the reset ends         pass     qr-tb
reset_late                                      reset 2 cycles before the previous set's ``done`` cycle   pass     qr-tb
idle_after_reset                                20 idle cycles after a reset, then a set                  pass     qr-tb
reset_last_cycle                                reset 1 cycle before the previous set's ``done`` cycle    pass     qr-tb
after_late_reset                                ``start`` in the first cycle after that reset ends        pass     qr-tb
reset_in_idle                                   reset while idle, ``start`` in the first cycle after it   pass     qr-tb
tail                                            50 idle cycles after the last set (``quiet`` only)        pass     qr-tb
==============================================  ========================================================  =======  =======

The last lines of the two runs of ``make qr-tb`` were ``257 passed, 0 failed`` and ``257 passed, 0 failed``, and its four engine faults failed their checks. ``make qr-tb-full`` adds ten more estimator sets in every mode with random sigma2, resets at six points of a set and at each of the last seven cycles before ``done``, each followed by a ``start`` in the first cycle after the reset. It ended with ``503 passed, 0 failed``, and with the same count from random start with seeds 1, 3, 4 and 5.

Every set took the same time, 11,036 cycles, in every mode. The testbench prints the longest set of each mode:

====  =============  ====
Mode  Longest set    Sets
====  =============  ====
0     11,036 cycles  12
1     11,036 cycles  8
2     11,036 cycles  6
3     11,036 cycles  3
====  =============  ====

At 76.8 MHz 11,036 cycles are 143.7 us, 964 cycles inside the limit of 12,000.

Planted faults
--------------

Every check was seen to fail on a bad input. The faults are plusargs of the testbench (``+fault=NAME``), and make runs them after the clean run. A fault passes only if the named check fails under it and passed in the clean run. Faults in the engine's data path need the RTL and run in ``qr-tb``. Faults in the monitors run in ``qr-tb-selftest`` against a stand-in (tests/qr/qr_replay.sv) that reads every channel word through the port and writes the model's words, because the monitors do not depend on the arithmetic. In the run on 671ac56 the replay bench ended ``257 passed, 0 failed``, the 4 faults of ``qr-tb`` and the 15 of ``qr-tb-selftest`` all failed their checks, and the regenerated channel sets equalled the committed ones.

===========  ===========================================================  ======  ==============
Fault        Bad input                                                    Check   Target
===========  ===========================================================  ======  ==============
flip         bit 0 of expected word 4,711 inverted                        words   both
mode         ``mode`` 2 driven for an MMSE set (0 for a conjugate set)    words   qr-tb
latency      read data delivered three cycles after ``ch_rd_en``          words   qr-tb
limit        cycle limit of 100                                           cycles  both
drop         the 100th write hidden from the monitors                     cover   qr-tb-selftest
repeat       the 100th write given the previous write's address and data  cover   qr-tb-selftest
addr         the 100th write sent to address 16,383                       cover   qr-tb-selftest
order        the 100th write sent to the same word of the next block      blocks  qr-tb-selftest
done_late    ``done`` three cycles late                                   done    qr-tb-selftest
no_done      ``done`` never seen                                          done    qr-tb-selftest
busy_drop    ``busy`` low for one cycle 500 cycles into the set           busy    qr-tb-selftest
read_addr    every read address seen as 9,600                             reads   qr-tb-selftest
done_twice   a second ``done`` four cycles after the first                quiet   qr-tb-selftest
busy_idle    ``busy`` high four cycles after ``done``                     quiet   qr-tb-selftest
idle_write   a write three cycles after ``done``                          quiet   qr-tb-selftest
reset_write  ``w_valid`` high during the reset                            reset   qr-tb-selftest
reset_done   ``done`` high during the reset                               reset   qr-tb-selftest
===========  ===========================================================  ======  ==============

``qr-tb-selftest`` also regenerates the channel sets and fails if they differ from the committed files. We saw that fail once with one character of stress.hex changed, and saw the generator stop when the scalar form of the model was made to return one word 1 LSB off.

The engine itself failed the reset cases in an earlier version, which kept its last-word flags through a reset. A reset one or two cycles before ``done`` then raised ``done`` one or two cycles after the reset ended. With a ``start`` in the first cycle after the reset, that ``done`` also cleared ``busy`` in the second cycle of the new set, so the set looked complete with no word written (after_late_reset). We ran a copy of the engine of run qr-tb-1 with the same two flags left out of the reset and ``done`` taken from the flag alone. It failed idle_after_reset (``quiet``) and after_late_reset (``words``, ``cover``, ``done``, ``cycles``), 252 passed and 5 failed, and from random start also nominal_mmse (``quiet``, a ``done`` right after the power-up reset), 251 passed and 6 failed.

A copy of the same engine that takes ``start`` whatever ``busy`` is failed busy_start (``words``, ``cover``, ``blocks`` and ``cycles``, the set restarting at each pulse and taking 22,072 cycles), 253 passed and 4 failed.

The engine reads the row source's fresh flag a cycle ahead and stops the simulation if that register differs from the flag of the row source's beat. A copy with the register inverted stopped ``tb_qr`` with ``qr_engine: fresh flag of slot 0 column 0 read a cycle ahead as 0``. The register also takes over a write of the flag in the cycle of the early read. No run of the bench needs that, because copies without it, and with the flag read from the beat two stages ahead, passed all 257 checks.

When a set differs from the model, the testbench writes the words it saw into build/qr-tb/differ, and ``qr_vectors.py compare`` prints the first differing word, every block that differs with its case name, and the error of both sides against the float64 weights.

Not covered
-----------

- The testbench checks the measured time against 12,000 cycles, not against the specification's formula for the schedule. That formula gives the same 11,036 cycles.
- The weight store, the channel store and the bank handoff. The testbench stands in for the stores and has no handoff, and its channel store does not return zero during a reset.
- That the engine registers ``ch_rd_data`` before any other logic, which the channel store section asks for. This is structure, not behaviour at the ports.
