Transmit links and frame timing testbenches
===========================================

Four Verilator testbenches in tests/tx drive the radio TX link, the user up link, the QAM mapper and frame timing through their ports only. Every expectation is derived from the interface note and the transmit link and frame timing sections of the specification, never from the RTL. Each testbench ends with one line per check, ``PASS`` or ``FAIL`` with the number of evaluations, and a last line ``N passed, M failed`` that counts checks. A check that was never evaluated counts as failed. ``make tx-tb`` builds and runs all four, and ``make tx-tb-faults`` (part of ``make full``) runs every planted fault and the RTL mutants.

Stimulus values make misplacement visible. A radio sample carries its own index n and a six-bit tag of its slot, so a non-zero sample names its antenna and subcarrier. A soft symbol is its index m masked by a slot tag above 50,399, so it is never zero. The QAM levels come from ``index_to_levels`` of the reference model, written to tests/cases/tx/qam_levels.hex by tests/tx/qam_cases.py, and CI checks that the committed table matches the generator.

Resets are asserted between clock edges and released just after a rising edge, as the reset synchronizers do. Each reset is applied alone, in mid-traffic, with a transfer in the first cycle after it ends.

Cases
-----

Results are from ``make tx-tb`` and ``make tx-tb-faults``, run on the tree of commit 671ac56fdfa4fc4ab339234244c99bb4e39cc303, whose RTL and model files have the hashes below.

==========================  ==================
File                        SHA-256 (first 16)
==========================  ==================
rtl/link/tx_link.sv         43bff8071573896c
rtl/link/tx_crc4.sv         4186075d84305261
rtl/link/up_tx.sv           dc3044a73eeff654
rtl/link/qam_map.sv         073d18afafa0822d
rtl/timing/frame_ref.sv     6b32c34de3551497
rtl/timing/frame_lane.sv    605c0b62ae66430f
rtl/timing/frame_timing.sv  303ac4a9f7e1bfd5
rtl/common/async_fifo.sv    6f1246f686e85ec4
rtl/common/sync_bit.sv      7925631039a6c77c
rtl/common/pulse_sync.sv    98f9e9a0239eeba1
model/mimo/qam.py           f0cd5987502793fd
model/mimo/formats.py       bc8b6d2dce110722
==========================  ==================

QAM mapper (``tb_qam_map``, 5 checks, all pass):

=====================  ===============================================================  ======  ===========
Check                  What it checks                                                   Result  Run
=====================  ===============================================================  ======  ===========
qam.levels             every user's I and Q level against the model, 1,710 symbols      pass    tx-tb-qam_map
qam.all_indices        each of the 256 indices reached every user                       pass    tx-tb-qam_map
qam.valid              ``out_valid`` one cycle after ``in_valid``                       pass    tx-tb-qam_map
qam.reset              ``out_valid`` low during a reset in mid-traffic                  pass    tx-tb-qam_map
qam.after_reset        an index in the first cycle after the reset is mapped            pass    tx-tb-qam_map
=====================  ===============================================================  ======  ===========

Radio TX link (``tb_tx_link``, 32 checks, all pass). The testbench plays frame timing with a free-running TX counter, starts in slot 19 and runs eight slots: slot 0 downlink with missing and stray words and a hard mute, slot 1 calibration with a 1 us stall and a 1 us core_clk reset, slot 2 uplink, slot 3 downlink with a 1 us lane_clk reset, two slots after it, slot 6 downlink with the ``sys_clk`` heartbeat stopped for 103 us and a 1 us lane_clk reset inside the stop, and slot 7, in which the mute lifts. Header fields are checked on every block, payload samples on every unmuted block. ``hard_mute`` stays low through the stop, as a stopped fault monitor would leave it.

It then runs 19 more slots for the short hard mute. Each of the 16 downlink slots among them (slots 8 to 19, 0 and 3 to 5) takes a ``hard_mute`` pulse of two ``lane_clk`` cycles, raised between edges in cycle 16,000 + p of the slot, where p counts 0 to 15 from slot to slot, so the pulse meets every phase of a block.

=====================  ===============================================================  ======  ===========
Check                  What it checks                                                   Result  Run
=====================  ===============================================================  ======  ===========
tx.sync                sync ``2'b10`` on all 14 lanes, header while ``tx_cycle`` is     pass    tx-tb-tx_link
                       16k + 2
tx.block, tx.slot      BLOCK and SLOT from the TX counter                               pass    tx-tb-tx_link
tx.epoch, tx.cal       EPOCH 0, CAL ``2'b01`` only in the slot of type 3                pass    tx-tb-tx_link
tx.crc                 CRC-4 over F[23:0], x^4 + x + 1, computed in the testbench       pass    tx-tb-tx_link
tx.train, tx.lock      TRAIN until ``rx_lock`` and ``far_lock_stable``, LOCK from       pass    tx-tb-tx_link
                       ``rx_lock``, three blocks of settling after a change
tx.train_pattern       payload ``60'hCCC_CCCC_CCCC_CCCC`` on every lane while TRAIN     pass    tx-tb-tx_link
tx.mute, tx.mute_zero  MUTE held from any source until block 0 after it clears,         pass    tx-tb-tx_link
                       payload zero under MUTE
tx.hard_mute_async     hard mute raised between edges, payload nibbles zero from the    pass    tx-tb-tx_link
                       first edge after it while the headers run on
tx.sys_clk_stop        from 80 ``lane_clk`` cycles after the heartbeat stops to the     pass    tx-tb-tx_link
                       end of the slot every payload nibble is zero, and every block
                       from 48 cycles later carries MUTE, across the lane_clk reset
tx.short_mute_held     after a 2-cycle hard mute at each of the 16 phases of a block,   pass    tx-tb-tx_link
                       every header loaded five or more edges after it carries MUTE
                       and every payload nibble after it is zero, to the next slot
                       start, and each pulse's slot has at least 2,840 blocks checked
tx.clear_zero          each lane's next payload value is zero at every edge while the   pass    tx-tb-tx_link
                       lane clear is set, when it lets go between edges and at the
                       first edge after
tx.sys_clk_lost        ``sys_clk_lost`` set 51 us into the stop, still set after the    pass    tx-tb-tx_link
                       lane_clk reset, clear 13 us after the heartbeat returns
tx.sys_clk_back        more than 2,900 unmuted blocks checked in the slot after the     pass    tx-tb-tx_link
                       heartbeat returned
tx.payload             sample 35k + j in P[24j+23:24j], lane l in P[60l+59:60l]         pass    tx-tb-tx_link
tx.missing_zero        a word never written is sent as zero                             pass    tx-tb-tx_link
tx.either              words written inside the spec's either-way window                pass    tx-tb-tx_link
tx.index_kept          every non-zero sample after the stall and both resets holds      pass    tx-tb-tx_link
                       its own antenna and subcarrier (TX underflow, design review)
tx.uplink_zero         zero payload in the uplink slot                                  pass    tx-tb-tx_link
tx.missing_count       ``missing_words`` against the zero word positions of each        pass    tx-tb-tx_link
                       segment, per word and block
tx.late_count          ``late_words`` against the words written after their block       pass    tx-tb-tx_link
                       had passed, per word and block
tx.stray_count         one word two slots ahead and one 6,000 samples ahead             pass    tx-tb-tx_link
tx.core_reset_first    each of the first eight writes after the core_clk reset is       pass    tx-tb-tx_link
                       sent or counted in ``fifo_drops``
tx.lane_reset_zero     ``lane_d`` zero during the lane_clk reset                        pass    tx-tb-tx_link
tx.lane_reset_drops    writes during the lane_clk reset counted in ``fifo_drops``       pass    tx-tb-tx_link
tx.after_lane_reset    the block starting in the second cycle after the reset, the      pass    tx-tb-tx_link
                       earliest the frame timing allows, is empty or correct
tx.status_pins,        ``training`` and ``muted`` outputs equal to the block's TRAIN    pass    tx-tb-tx_link
tx.muted_pin           and MUTE
tx.count_exact,        bookkeeping: no undecided word in an unobserved block, more      pass    tx-tb-tx_link
tx.blocks_seen         than 15,000 unmuted blocks checked
=====================  ===============================================================  ======  ===========

User up link (``tb_up_tx``, 29 checks, all pass). The detector is modelled as writing vector v of a slot one data block ahead of the block that needs it, with up to 120 cycles of spread. Slots 0 to 3, 5 to 7 and 9 are uplink. Slot 0's window is lost to training, slot 1 has missing vectors, slot 2 a 1 us core_clk reset, slot 5 opens from an empty queue and has a 3 us stall, slot 6 a 1 us lane_clk reset.

=========================  ===========================================================  ======  ===========
Check                      What it checks                                               Result  Run
=========================  ===========================================================  ======  ===========
up.sync, up.crc, up.lock   sync bits, CRC-4 over U[3:0], LOCK from ``dn_lock``          pass    tx-tb-up_tx
up.type, up.spare          TYPE 2 at k = 0, TYPE 1 elsewhere, SPARE at k mod 8 = 7      pass    tx-tb-up_tx
up.spare_payload           slot index in P[4:0] of a spare block, zeros elsewhere       pass    tx-tb-up_tx
up.symbols                 data block k carries m = 15g + j, where                      pass    tx-tb-up_tx
                           g = 7 (k div 8) + k mod 8, symbol j in P[16j+15:16j]
up.missing_zero,           a vector never written, or written after its block, is       pass    tx-tb-up_tx
up.either, up.index_kept   zero, every non-zero symbol holds its own index
up.idle                    TYPE 0 and zero payload outside windows                      pass    tx-tb-up_tx
up.window_length,          3,840 blocks a window, windows in slot order, the            pass    tx-tb-up_tx
up.window_order,           ``windows`` counter and ``window_open``/``window_slot``
up.windows_count,
up.window_pins
up.window_start            first header 277 to 300 cycles after the first vector is     pass    tx-tb-up_tx
                           written, from an empty queue (293 and 294 seen)
up.back_to_back            back-to-back uplink slots give back-to-back windows          pass    tx-tb-up_tx
up.train_pattern,          TYPE 3 with the training pattern while TRAIN is wanted,      pass    tx-tb-up_tx
up.train_wanted,           released 64 to 70 blocks after far-end LOCK, ``training``
up.train_release,          output
up.training_pin
up.missing_count           ``missing_vectors`` against zero vectors (either count of    pass    tx-tb-up_tx
                           a split vector accepted)
up.late_count              ``late_vectors`` against vectors written but not sent        pass    tx-tb-up_tx
up.in_time_after_late      vectors written in time behind a run of late ones            pass    tx-tb-up_tx
up.core_reset_first        first write after the core_clk reset sent or counted         pass    tx-tb-up_tx
up.lane_reset_zero         ``lane_d`` zero during the lane_clk reset                    pass    tx-tb-up_tx
up.next_slot_after_reset   slot 7, whose vectors all come after the reset, gets a       pass    tx-tb-up_tx
                           clean window
up.after_lane_reset        slot 9, after a downlink slot, gets one clean window         pass    tx-tb-up_tx
up.blocks_seen             more than 30,000 blocks checked                              pass    tx-tb-up_tx
=========================  ===========================================================  ======  ===========

Frame timing (``tb_frame_timing``, 37 checks, all pass). ref_clk and lane_clk are locked 1 to 4, lane_clk edges half a cycle after ref_clk edges, over 35 ms with triggers at four phases. A trigger moves the marks in steps of four lane_clk cycles, so after the late trigger lane_clk drops or adds whole cycles in mid-mark, on the same grid, and the next mark comes at a distance of -2, +2, -3 or +3 cycles from the air counter.

===========================  =========================================================  ======  ================
Check                        What it checks                                             Result  Run
===========================  =========================================================  ======  ================
ft.air_position              air counter within one cycle of the count from T, the      pass    tx-tb-frame_timing
                             same offset for the whole alignment (seen: +1)
ft.first_load, ft.synced,    load at the first mark after T, ``tx_valid`` at the next   pass    tx-tb-frame_timing
ft.tx_valid_rise             air slot start
ft.symbol, ft.symbol_start   symbol 0 of 8,832 cycles, symbols 1 to 6 of 8,768, the     pass    tx-tb-frame_timing
                             start pulses
ft.tx_position, ft.tx_first  TX counter ``l_tx`` ahead of the air counter, block        pass    tx-tb-frame_timing
                             boundary every 16 cycles
ft.tx_first_early,           ``tx_first_early`` and ``pre_slot_start_early``, each      pass    tx-tb-frame_timing
ft.pre_slot_start_early      registered as its consumer does, equal ``tx_first`` and
                             ``pre_slot_start`` in every cycle
ft.l_tx                      65,000 taken as 61,439, the TX counter moves at the next   pass    tx-tb-frame_timing
                             air slot start, ``tx_jumps`` counts it
ft.air_type, ft.tx_type,     slot types from the schedule at their sampling points      pass    tx-tb-frame_timing
ft.next_type
ft.pilot_end,                pulses at air cycles 8,832 and 39,552 of type 1 slots and  pass    tx-tb-frame_timing
ft.weight_deadline           nowhere else
ft.schedule_update           slot 12 made a pilot slot in mid-frame gets its pulse      pass    tx-tb-frame_timing
ft.pre_freeze_time,          events 896 and 640 cycles before the TX slot start plus    pass    tx-tb-frame_timing
ft.pre_slot_start_time,      2 to 5 core_clk cycles (seen 7.259 and 5.176 us), slot
ft.pre_slot                  and type of the slot that follows
ft.trig_missing              trigger skipped, ``trig_missing`` 63 to 66 ref_clk cycles  pass    tx-tb-frame_timing
                             after the expected T
ft.trig_missing_2us1         ``trig_missing`` within the spec's 2.1 us                  pass    tx-tb-frame_timing
ft.trig_misses,              counters and status after the next mark, cleared by the    pass    tx-tb-frame_timing
ft.trig_missing_clear,       next trigger, a trigger 777 cycles late reloads once
ft.resync
ft.lane_slip                 a lane_clk slip in mid-mark moves the air counter by       pass    tx-tb-frame_timing
                             exactly as many cycles against the count from T
ft.mark_distance_2           marks at distances -2 and +2 (+2 is two cycles late): no   pass    tx-tb-frame_timing
                             reload, the air counter keeps its offset
ft.mark_distance_3           marks at distances -3 and +3: one reload each, the air     pass    tx-tb-frame_timing
                             counter back at the offset of its alignment
ft.lane_reset_valid,         lane_clk reset alone, released just before a mark and      pass    tx-tb-frame_timing
ft.lane_reset_load           twice in mid-mark, load within 125 us plus 8 cycles
ft.air_position_after_reset  the air counter is right whenever ``frame_valid`` is high  pass    tx-tb-frame_timing
                             in the 130 us after a lane_clk reset
ft.core_reset,               core_clk reset alone: no reload, a schedule write in the   pass    tx-tb-frame_timing
ft.core_reset_first,         first cycle after it reaches slot 16, no overrun before
ft.event_overrun
ft.ref_reset_load            ref_clk reset alone with the trigger high in the first     pass    tx-tb-frame_timing
                             cycle after it, aligned to that trigger
ft.realign_after_loss        reference lost for 2 ms, PLL A unlocked, trigger at a new  pass    tx-tb-frame_timing
                             phase 300 us before lock: load 74.8 us after PLL A lock,
                             aligned to that first trigger (design review)
ft.events_seen               at least 40 TX slot starts with both events checked        pass    tx-tb-frame_timing
===========================  =========================================================  ======  ================

FIFO read through the block RAM's output register
-------------------------------------------------

``make fifo-tb`` (CI) runs tests/sim_models/tb_fifo_output_reg.sv in Verilator and in Icarus with the DP16KD model. It builds ``async_fifo`` with ``OUTPUT_REG`` set in the two links' shapes (95 bits by 1,024 words and 115 bits by 512 words), each once with ``core_clk`` writing and ``lane_clk`` reading, as on the card, and once the other way round, which fills the FIFO and holds it full. Writes come about two cycles in three and reads in random bursts. In the cycle after every ``rd_valid`` the bench compares ``rd_data`` with the next word in write order. A case passes when all 3,000 words arrived, in order, each exactly one read cycle after its ``rd_valid``. Both simulators gave ``4 passed, 0 failed``.

The target then builds two planted faults from copies of ``ebr_ram``, and both must fail:

==============================  ===================================================================
Planted fault                   Seen in this run
==============================  ===================================================================
``REGMODE_B`` = ``NOREG``       every word a cycle early, 1,414 to 2,283 of 3,000 words wrong in
                                each case (first line ``FAIL  case 0 word 9: ...``), ``0 passed,
                                4 failed``
``DATA_WIDTH_B`` = 36           the build stops at the model's check (``DP16KD model: only 18-bit
                                ports, NOREG or OUTREG, ...``)
==============================  ===================================================================

The model's other checks (write mode, reset mode, chip-select decode) were not planted. The model covers the settings the wrapper uses: 18-bit ports, byte enables on AD[1:0], a synchronous RST that clears the output latch and register, NORMAL writes that leave the output unchanged, and the chip-select decode. A read and a write of one address at the same time on the two clocks is not modelled, because the FIFO never reads a word before the write pointer that covers it has crossed.

Equivalence assertions in the RTL
---------------------------------

Some timing changes keep a unit's ports exact by holding a value in a register that a direct expression used to give. Each such register has a simulation assertion in the RTL (outside ``SYNTHESIS``) that stops the bench with ``$fatal`` when the register and the expression it stands for differ. The benches run them on every cycle.

=================================================  ============================================================
Assertion                                          Stands for
=================================================  ============================================================
tx_link queue read                                 whenever the queue is not empty, each part's word at the read
                                                   pointer (``part_word``, one of its two read registers picked by
                                                   the registered read) equals the queue entry at the read pointer
tx_link queue read select                          each part's select, its one-hot pointer copy stepped by the
                                                   registered read, equals the pointer after the read pointer
tx_link queue pointer compares                     ``write_at_read`` and ``write_at_after`` equal the write
                                                   pointer's compares with the read pointer and the one after it
up_tx ``vec_data``                                 while ``vec_valid``, ``vec_data`` holds the vector of the last
                                                   emit
up_tx ``third_shared``                             while ``phase`` is high it equals ``taken == 2 && !odd_group``
frame_lane mark tolerance                          ``check_near`` agrees with the distance of ``air_cycle`` to the
                                                   mark (it now reads the per-quarter compares)
frame_lane counter flags                           also ``tx_block_end`` equals ``tx_cycle[3:0] == 15``
=================================================  ============================================================

Each was seen to fail once on a changed copy of its file, built and run as tests/tx/run_mutants.sh builds the RTL mutants. The bench run stops at the assertion, so these copies are not in the mutant list, which needs a failing check line. The first line of each run:

- tx_link with no word written through into ``part_at`` (``write_at_read`` replaced by 0): ``tx_link: queue read part 0 differs from the entry at the read pointer``.
- tx_link with the one-hot pointer copies reset to entry 2 instead of 1: ``tx_link: queue read part 0 selects another entry than the one after the read pointer``.
- tx_link with ``write_at_after`` compared with the read pointer when no word is read: ``tx_link: a registered queue pointer compare differs from the pointers``.
- up_tx with ``vec_data`` loaded in every cycle: ``up_tx: vec_data differs from the vector of the last emit``.
- up_tx with the share test on ``taken == 1``: ``up_tx: the registered share test differs from taken and group``.
- frame_lane with ``check_near`` read from quarter 0: ``frame_lane: the mark tolerance compares disagree with the distance``.
- frame_lane with ``tx_block_end`` taken from ``tx_cycle[3:0] == 13``: ``frame_lane: a registered slot or cycle flag disagrees with its counter``.

With the assertions in place, ``make tx-tb-tx_link``, ``make tx-tb-up_tx`` and ``make tx-tb-frame_timing`` gave the same log, line for line, as the same benches built on the unit files of commit 173ebbb, which came before these changes (every check's evaluation count and the missing, late and stray figures of each segment). The logs hold counts, not the lanes cycle by cycle.

TX link queue in flip-flops
---------------------------

The TX link's word queue moved from distributed RAM to flip-flops, and its read registers moved with it (the specification's fill path). The link's outputs stay the same cycle for cycle. We checked this as follows on commit 985bff0.

- ``make tx-tb-tx_link`` passed (33 checks, and each of the 7 CI faults failed its check). Its log was identical, line for line, to the log of the same target on commit de66121, whose queue was distributed RAM.
- The bench option ``+trace=FILE`` writes ``lane_d``, ``training``, ``muted``, ``sys_clk_lost`` and the four counters on every ``lane_clk`` edge. The bench built on this RTL and on the tx_link.sv of de66121 wrote identical traces of 1,600,478 cycles. A copy without the write-through into ``part_after``, with the queue read assertion turned into a message, wrote a trace that first differed in the 143rd cycle (``late_words`` 1 against 0), and the bench failed tx.payload, tx.late_count and tx.core_reset_first (``30 passed, 3 failed``).
- A simulation assertion stops the run when the queue holds more than 13 words, the bound of the room test. It fired on a copy with the room test's limit raised by two (``tx_link: the queue holds more than 13 words``). With the bound set to 12 in a copy it fired as well, so the unit bench fills the queue to exactly 13 words.

The planted copies were built and run as tests/tx/run_mutants.sh builds the RTL mutants. They are not in the mutant list, because a run that stops at an assertion prints no failing check line. The top-level bench (``make top-tb``) was run once on this commit and gave ``201 passed, 0 failed``. ``make tx-tb-faults`` and the top-level fault lists were not run.

The window compare of frame_lane is now one equality for each cycle of the window. The RTL mutant ``TOLERANCE`` = 3 was run again on it with tests/tx/run_mutants.sh's build and failed ft.mark_distance_3 on both marks (``36 passed, 1 failed``).

Misses
------

No check failed in this run. The ten checks that earlier versions of this plan listed as misses all pass on this tree. The bench prints the figures behind them, and this run gave the following.

==============================  ================================================================================
Check                           Seen in this run
==============================  ================================================================================
tx.missing_count,               After the 1 us stall ``missing_words`` and ``late_words`` both rose by 1,383,
tx.late_count                   as the payload showed.
tx.core_reset_first             Of the first eight writes after the core_clk reset, five were sent and three
                                were sent as zero, and ``fifo_drops`` rose by three.
up.back_to_back                 The windows of the back-to-back slots 1, 2 and 3 opened 241, 242 and 242
                                cycles after each slot's first vector.
up.missing_count,               After the 3 us stall ``missing_vectors`` rose by 36 (30 zero vectors in 36
up.late_count,                  parts) and ``late_vectors`` by 30, all 30 of them written late.
up.in_time_after_late
up.next_slot_after_reset        Slot 7, after the lane_clk reset in slot 6, opened its window 289 cycles after
                                its first vector.
ft.trig_missing_2us1            ``trig_missing`` rose 2.083 us after the expected trigger.
ft.air_position_after_reset     After a release in mid-mark, with either toggle, ``frame_valid`` rose
                                65.043 us after the release, at the next mark.
==============================  ================================================================================

Where the specification is silent
---------------------------------

- The TX link's ``lane_d`` for the first block after a lane_clk reset is not given. We accept an empty block or a correct one.
- Whether counters keep their value through a lane_clk reset is not given. No counter is compared across one.
- The up link has no deadline for a vector, unlike the TX link's table. We take a vector written one block before the fill of the block before its own as due, and a vector written after its block started as late.
- Whether a vector split over two blocks counts once or in each block is not given. ``missing_vectors`` was compared with both, and the RTL counts each block.
- The training pattern under hard mute is not zeroed, as the mute path describes. The testbench expects the pattern.
- "4,096 or more samples ahead" does not say of which point at which time. The stray word is placed 6,000 samples ahead of the block being sent when it is written.

Planted faults
--------------

Every check that a fault or mutant aims at was seen to fail on a bad input. The testbenches take ``+fault=NAME``, which corrupts what the monitor sees of one block or cycle (a header bit, a payload bit, a swapped sample or lane, an output pin), changes the stimulus against what the monitor expects (a skipped trigger or word, a missing PLL lock, a stray request dropped), or shortens the scenario's time-out. tests/tx/run_faults.sh runs each fault and requires its check to fail more often than in a clean run of the same length. CI runs 19 faults in ``make tx-tb``, and ``make tx-tb-faults`` runs the other 82 (``far_early`` counts twice, as it aims at two checks). All 99 raised their check's failures in this run. The eighteenth, ``no_watchdog``, was added later and forces the link's watchdog output low, as a link without the watchdog would behave. In ``make tx-tb-tx_link`` it failed tx.sys_clk_stop 1,057 times, none in the clean run (first line ``FAIL tx.sys_clk_stop at 3051253582 ps: seq 7 slot 6 block 205: nibble 3 lane 0 not zero 80 edges after the heartbeat stopped``).

The nineteenth, ``no_mute_latch``, forces the link's ``mute_seen`` low, so the header samples the mute in one cycle of 16 as before the fix. Run to slot sequence 10, it failed tx.short_mute_held 1,145,912 times, none in the clean run (first line ``FAIL tx.short_mute_held at 4154896590 ps: seq 9 slot 8 block 1001: MUTE 0, 18 edges after a 2-cycle hard mute at phase 0``). The check was also run on the link before the fix, where it failed 7,831,523 of its 9,586,577 evaluations with the same first line. A copy of the fixed link whose loads ignore the synchronized mute, built by hand and not kept as a fault, failed it 416 times, all in the slot of phase 13 (first line ``seq 24 slot 3 block 1001: nibble 1 lane 0 not zero 6 edges after a 2-cycle hard mute at phase 13``). That is the block loaded in the gap between the payload clear letting go and MUTE reaching the header.

The twentieth, ``clear_alone``, raises the lane clear for 40 ``lane_clk`` cycles in unmuted traffic without ``lane_rst``, as a clear taken from a source that does not also reset the link would. Run to slot sequence 1, it failed tx.clear_zero 28 times, none in the clean run (first line ``FAIL tx.clear_zero at 37577215 ps: lane 0: next payload dd1180dd0180dcf with the lane clear set``). In the clean run the check was evaluated 3,920 times over the three lane resets of the scenario, whose lane clears the bench lets go between edges one edge before ``lane_rst_ahead`` and three before ``lane_rst``, as the clock module orders them.

The 99 above were counted before the short mute case made the bench longer. After it, the 28 tx_link faults of the full list were run again with tests/tx/run_faults.sh on the new bench, and each raised its check's failures. The up_tx and frame_timing lists and the mutants were not run again, because their benches and RTL did not change.

Eight RTL mutants in copies (mapper level offset, CRC polynomial, window delay 200, late vectors queued as if in time, late count without the carried vectors, precoder lead 600, pilot end 8,833, mark tolerance 3) are built by tests/tx/run_mutants.sh, and each failed its check. In ``make tx-tb-faults`` the mapper mutant ran and failed ``qam.levels``, and the other seven did not build because the disk was full. Those seven were then run with tests/tx/run_mutants.sh one at a time, with each build removed after its run.

==================================  ========================  ===========================
Mutant                              Check                     Bench result
==================================  ========================  ===========================
``- 5'd16`` made ``- 5'd14``        qam.levels                3 passed, 2 failed
CRC polynomial ``4'b0101``          tx.crc                    27 passed, 1 failed
``WINDOW_DELAY`` = 200              up.window_start           28 passed, 1 failed
late vectors queued                 up.in_time_after_late     27 passed, 2 failed
no ``late_carried`` in the count    up.late_count             28 passed, 1 failed
``PRE_LEAD`` = 600                  ft.pre_slot_start_time    35 passed, 2 failed
``PILOT_END`` = 8833                ft.pilot_end              34 passed, 3 failed
``TOLERANCE`` = 3                   ft.mark_distance_3        36 passed, 1 failed
==================================  ========================  ===========================

The time-out guards are evaluated only when they fire and were seen to fail under a shortened limit. In the fault ``mark_distance`` the marks meant for a distance of 3 come at 2, as a tolerance one cycle too wide would keep them, and the RTL mutant ``TOLERANCE`` = 3 lets both pass without a reload. The fault failed ft.mark_distance_3 on both marks, the mutant failed the same check, and CI runs the fault.

Four checks have no fault or mutant in either list: up.next_slot_after_reset, ft.lane_slip, ft.mark_distance_2 and ft.air_position_after_reset. The bench faults ``back_to_back``, ``tx_first_early`` and ``pre_slot_start_early`` were added to the ``make full`` lists after the run above. Run alone through ``tests/tx/run_faults.sh`` on the benches of that tree, each failed its check (up.back_to_back 3 failures, ft.tx_first_early 1, ft.pre_slot_start_early 41, none clean).

Not checked
-----------

- A TX counter that jumps while the TX link runs, and the broken first block the specification allows there.
- Hard mute while lane_clk is stopped.
- The schedule crossing with core_clk held in reset across a slot event, so ``event_overrun`` was only checked to stay low.
- The up link's write in the first cycle after the lane_clk reset. It falls in the rest of slot 6, whose window is lost anyway.
- Four-state behaviour after reset (Icarus) and line coverage.
