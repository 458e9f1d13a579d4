Bank handoff
------------

The channel store and the weight store each have two banks. The estimator fills a channel bank on core_clk, the QR engine reads it and fills a weight bank on qr_clk, and the detector and the precoder load weights from a weight bank on core_clk, each switching banks at its own slot boundary. One controller on core_clk owns every bank table and makes every decision. The QR side only executes a job that it is given and reports when the job is done. We chose this split because the readers, the estimator and the relock input all live on core_clk, so only one event has to cross for each direction of a set.

Channel banks
~~~~~~~~~~~~~

Each channel bank is in one of four states.

==============  ============================================================
State           Meaning
==============  ============================================================
FREE            no pilot that anyone will use
WRITING         the estimator is writing a pilot
FULL            a whole pilot that waits for the QR engine
READING         the QR engine computes a set from it
==============  ============================================================

- At the start of a pilot (``est_start``) the estimator takes a FREE bank, else the WRITING bank (a pilot in progress is given up), else the FULL bank. A READING bank is never taken, and with two banks one of the first three is always there.
- When a pilot completes (``est_done``) its bank becomes FULL. If the other bank was FULL, that older pilot is dropped, because the newer pilot gives better weights.
- A dropped pilot (``est_drop``) leaves its bank FREE.
- A job takes the FULL bank and makes it READING. The bank becomes FREE again when the job ends, whether its set was published or discarded.

A new pilot while the engine still reads the other bank is therefore normal. It goes to the free bank and waits there as FULL until the engine is idle.

Weight banks and sets
~~~~~~~~~~~~~~~~~~~~~

A weight set is published as a set number (4 bits) and a bank tag. The controller assigns the number when it starts the job, as the last published number plus one, and publishes it when the done event returns. A discarded job uses up no number, so numbers stay in sequence. A weight bank is held, and no job may write it, while any of these is true:

- the detector or the precoder applies a set in it, or applied one before a relock and has not yet reached its next boundary,
- the precoder has frozen the set in it for its next boundary,
- it holds the newest published set,
- a block load of either reader is in flight from it.

A job starts only when a channel bank is FULL, the engine is idle, and a weight bank is not held. When both weight banks are held the job stalls. We stall rather than skip, because the stall ends at the next slot boundary of the reader that still holds the older set, and a FULL pilot that waits is replaced by any newer pilot in the meantime. With two banks the stall is the only case in which the engine waits.

Readers
~~~~~~~

A reader switches only at its own slot boundary (``r_slot_start``), whatever the slot's type.

- A reader with an active set accepts the newest set only if its number is its own plus one. With two weight banks the newest set is never further ahead, so the check only guards against a fault.
- A reader without an active set (after a reset or a relock) accepts the newest set, whatever its number. It never compares numbers, because a reader without a bank does not hold back the engine and may have missed any number of sets.
- A set that is not complete at the boundary has not been published, so it is never applied, and the old set stays in use.
- A block load uses the set that is active in the cycle of ``r_req``. A switch in the same cycle takes effect first. The load keeps its bank held until its last word, even when the reader switches in the middle of it.

The reader's own duty is to raise ``r_slot_start`` before it requests block 0 of the new slot, because a request before the boundary loads the old set.

Precoder freeze
~~~~~~~~~~~~~~~

At ``pre_freeze``, a fixed time before ``pre_slot_start``, the store freezes the set that the precoder will switch to. This is the newest published set if the precoder would accept it, else none. At ``pre_slot_start`` the precoder switches to the frozen set, or keeps its set when none was frozen. A set that completes between the freeze and the slot start waits for the next boundary, even though it is newer, so the scale unit and the precoder always agree on the set. The frozen bank is held from the freeze to the slot start. A relock clears the frozen set.

The store streams the frozen set's bounds to the scale unit after the freeze (see the weight store). ``pre_next_set_valid`` is low when nothing was frozen, or after a relock.

RF relock
~~~~~~~~~

``wset_invalidate`` is asserted by calibration when the radio reports an RF relock. In that cycle:

- every FULL and WRITING channel bank becomes FREE, and the estimator drops a pilot in progress,
- a job in progress is marked stale, so its set is discarded when its done event returns,
- the newest set and the frozen set are cleared,
- both readers stop applying their sets (``r_set_valid`` falls in the next cycle), but keep their banks held until their next boundary, so that a load in flight finishes from an unchanged bank.

After the relock no reader can apply a set computed from a pilot received before it. The next set comes from the first pilot that starts after the relock.

A relock just before a reader's boundary needs no case of its own. A relock between ``pre_freeze`` and ``pre_slot_start`` clears the frozen set, so the precoder applies nothing at that boundary, and a detector boundary after the relock finds no newest set. A request in the cycle of the relock or later is refused, and its reader gives it up as soon as its ``r_set_valid`` is low outside its own settle cycles, because neither reader can get a set back before a pilot that started after the relock has given one. The store test plan sweeps the relock across both readers' boundaries one cycle at a time.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

Two events cross between the domains, each in a ``pulse_sync``: go (core to QR) and done (QR to core). The job fields (channel bank, weight bank, set number) follow the controller's next choice while no job runs and no go event is in flight. They are held from go until the job has ended and the go event is acknowledged, and the QR side samples them when the go pulse arrives, at least two qr_clk edges after they settled.

Either reset holds both ends of both crossings, asynchronously, and releases each end on its own clock. Each side also learns that the other side was reset, through two more flops (``qr_down`` on core_clk, ``core_down`` on qr_clk), because the reset chain's output asserts asynchronously.

==============================  ===================================================================
Event                           Result
==============================  ===================================================================
qr_clk reset alone              The engine and the QR side stop. When ``qr_down`` is seen, the
                                job is abandoned and its channel bank goes back to FULL, unless
                                the job was stale or a newer pilot is FULL. The weight bank it
                                wrote is not published, so half a set is never applied. Its
                                number is used again by the retry.
core_clk reset alone            Controller, estimator and readers restart empty and set numbers
                                restart at 1. When ``core_down`` is seen, the QR side drops the
                                write grant, and it waits for the engine's ``done`` before it
                                starts another job. The weight store ignores that ``done``,
                                which comes without the grant. Done events of the old job are
                                lost with the crossing.
go and ``core_down`` together   Cannot happen: after a core_clk reset the go flops leave reset
                                with the chain that drives ``core_down``, and a go needs two
                                more qr_clk edges, by which ``core_down`` has fallen again. The
                                QR side still takes ``core_down`` first.
==============================  ===================================================================

No port accepts a transfer while the logic behind it is in reset: the weight store ignores ``w_valid`` without the grant and during qr_clk reset, the readers' requests are ignored during core_clk reset, and the channel store reads give zero during qr_clk reset.

Clock crossings
~~~~~~~~~~~~~~~

Every path between core_clk and qr_clk in the handoff and the two stores is one of these. The data crossings need no synchronizer because the protocol keeps the source still while the destination reads, which the models check as ownership.

================================  ========  ========================================================
Crossing                          Kind      Why it is safe
================================  ========  ========================================================
go event (core to qr)             toggle    ``pulse_sync``, two flops, acknowledged
done event (qr to core)           toggle    ``pulse_sync``, two flops, acknowledged
job fields (core to qr)           level     held from go to the end of the job, sampled on the go
                                            pulse two or more qr_clk edges later
``qr_down``, ``core_down``        level     reset chain of the other side plus two flops
channel EBRs (core to qr)         data      the engine reads only a FULL bank, which the estimator
                                            never writes
weight EBRs (qr to core)          data      readers read only a published bank, which the engine
                                            never writes
exponents, bounds (qr to core)    data      written with their bank, read only for a published or
                                            frozen set
================================  ========  ========================================================

Order of one controller cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller updates all its tables in one cycle, in a fixed order, and each step sees the results of the steps before it. The go decision comes first and reads only flops, so it is not in series with the other steps. Requests that arrive in the same cycle therefore have the outcomes below.

=====  ===============================  ==========================================================
Step   Inputs                           Note
=====  ===============================  ==========================================================
1      go                               decided from the tables and the reader state as they
                                        were before the cycle, and from a registered copy of
                                        the load flags of the store
2      ``qr_down``, done                act only on a job started before the cycle, so never on
                                        the job of step 1; a done with ``qr_down`` is lost
3      estimator start, done or drop    ``est_bank`` is decoded from the tables before step 1
4      ``wset_invalidate``              a set published in step 2 is cleared again, and a job
                                        started in step 1 is marked stale at once
5      detector boundary                sees a set published in step 2 of the same cycle
6      freeze or precoder boundary      the two are never in one cycle
=====  ===============================  ==========================================================

A go therefore comes in the cycle after the event that allows it, such as the done of the previous job or a reader boundary that releases a weight bank. The bank it picks stays safe in that cycle, because a reader can only take the newest or the frozen bank, and both are held already. The load flags reach the go two cycles after ``r_req``. Until then the load's bank is held by the reader itself, because a load starts on the bank that the reader holds after the boundary of its cycle. A pilot that completes in the cycle of a go waits as FULL for the next job, and the go takes the older pilot.

The RTL applies the go after steps 2 to 4 in its code, with the stale mark and the READING state that step 1 would have given, so that the go decision stays out of the chain of the other steps. The result is the same as in the table.

Ports
~~~~~

The handoff controller (``handoff``) connects the estimator, the two stores and the readers. Reader inputs come from the weight-reader ports of the interface note.

=======================  =====  ========  =================================================
Signal                   Width  Clock     Meaning
=======================  =====  ========  =================================================
``est_bank``             1      core      channel bank for a pilot that starts now
``est_start/done/drop``  1      core      pilot events from the estimator
``wset_invalidate``      1      core      RF relock, from calibration
``det_slot_start``       1      core      detector boundary
``pre_freeze``           1      core      precoder freeze strobe
``pre_slot_start``       1      core      precoder boundary
``det/pre_set_valid``    1      core      a set is applied (``r_set_valid``)
``det/pre_set_num``      4      core      number of the applied set
``sets_published``       16     core      count of published sets
``sets_discarded``       16     core      count of stale or abandoned jobs
``qr_start``             1      qr        start pulse to the engine
``qr_done``              1      qr        engine done
``qr_set_ready``         1      qr        the weight store has scaled the last block
``qr_ch_bank``           1      qr        channel bank the engine reads
``qr_w_bank``            1      qr        weight bank the engine writes
``qr_w_grant``           1      qr        weight writes are accepted
=======================  =====  ========  =================================================

Only the store testbench reads ``det/pre_set_num`` and ``qr_set_num``, and the core leaves them open. The newest set stays inside the controller. Every other output must be connected in the core, which ``store-tb-handoff`` checks.

Channel store
~~~~~~~~~~~~~

Each bank is 19 EBRs of 512 x 36, written on core_clk and read on qr_clk. The estimator writes one even and one odd address a cycle (1.5 estimates a cycle on average, in bursts of three), so even and odd words live in different EBRs. For address A = 2j + p:

=====================  ================  ================
Word                   EBR               Row
=====================  ================  ================
even (p = 0)           j div 512         j mod 512
odd, j mod 16 = 15     9                 192 + j div 16
odd, other j           10 + c div 512    c mod 512
=====================  ================  ================

Here c = j - j div 16 numbers the odd words that stay in EBRs 10 to 18.

Even words fill EBRs 0 to 9 (EBR 9 up to row 191), and odd words EBRs 10 to 18. Nine EBRs hold only 4,608 of the 4,800 odd words, so one odd word in every 16 goes to rows 192 to 491 of EBR 9. This spreads the overflow over the whole set instead of the last four blocks, so the two words of a pair meet in EBR 9 only for every sixteenth pair of blocks 96 to 99 (12 pairs a set), which the estimator writes over two cycles. All 9,600 addresses map to different locations (checked by enumeration).

The QR engine's read decodes the address in the cycle of ``ch_rd_en`` and the EBR registers it at the next edge. Every EBR that is not read gives zero, so the output is an OR of the 38 EBR outputs. An EBR without output register takes 5 ns from clock to data at speed 7, so only one LUT level (groups of four EBRs) fits before the register at the second edge, and ``ch_rd_data`` is the OR of the ten group registers, valid two cycles after ``ch_rd_en``. The engine must register ``ch_rd_data`` before any other logic, because that last OR (two LUT levels) is in its input path. The group registers are cleared by the qr_clk reset, so ``ch_rd_data`` is zero while it is asserted. The reset is not in the read enable, which also drives the output reset of every EBR, because it would reach all 38 EBRs across the die. The engine clears ``ch_rd_en`` at the first edge of its own reset, so a read can only be started at that edge, and its word is never taken because the engine's load valids are cleared by the same reset.

Weight store
~~~~~~~~~~~~

Each bank is 19 EBRs of 512 x 36, written on qr_clk and read on core_clk. Word A lives in EBR A mod 19, row A div 19 (rows 0 to 505). The write side computes A div 19 as (A x 55189) div 2^20, exact for every address below 9,600. Because 96 = 5 x 19 + 1, block b starts in EBR b mod 19, row 5b + b div 19, and its 96 words run through every EBR.

Both readers load from the weight store at once, from one bank or from two. We share the read ports in time: the detector reads in even core_clk cycles and the precoder in odd ones. A read takes up to four consecutive words of a block, stops at EBR 18 so that it never wraps, and stops at the end of the block. EBR x drives lane x mod 4, and four consecutive EBRs without a wrap always fall in four different lanes, so each lane is the OR of ten zeroed EBR outputs (eight for lane 3) and needs no select. For timing the OR is registered after its first LUT level, in groups of up to four EBRs. The reader gets lanes 0 and 1 three cycles after its read and lanes 2 and 3 four cycles after it, with each word's ``user * 16 + antenna`` on ``r_ld_addr``. Each reader plans its next read in the cycle between its own read cycles, so the EBR enables and rows come from registers. The plan of each EBR's enable reads a one-hot copy of the read's first EBR and a thermometer copy of the words left, kept beside the binary fields, so each enable is two LUT levels behind registers; the block's start row and EBR are looked up from its number before the reader's entry register. The read's word count and its last and wrap flags come from the same copies, with the thermometer carrying a fifth bit (five or more words left), so they have no compare or carry chain behind the block start registers. A simulation check in the store compares every planned enable with the binary fields in every cycle in which the reader is busy, and a second one compares the thermometer, the word count and both flags with the binary fields in every cycle, in every bench that includes the store. The reads of block 0 (rows, EBRs) are:

==========  ======  ======  ======  ======  ======  ======  ======  =====
Read        1       2       3       4       5       6       7       ...
==========  ======  ======  ======  ======  ======  ======  ======  =====
row         0       0       0       0       0       1       1       ...
EBRs        0-3     4-7     8-11    12-15   16-18   0-3     4-7     ...
==========  ======  ======  ======  ======  ======  ======  ======  =====

A block needs 25 or 26 reads, one every two cycles, so a reader gets 96 words in at most 58 cycles from ``r_req`` to ``r_ld_done``, within the 64 cycles of one block at the detector's rate. The figure was measured in a simulation that loaded all 100 blocks into both readers at once from one bank and compared every word. ``r_ld_exp`` is valid from the cycle after the request to the end of the load. A request while a load is in flight, or while the reader has no set, is counted and ignored.

Scale inputs
~~~~~~~~~~~~

The weight store computes the precoder's block exponents and the antenna bounds as the engine writes a set. For block b:

- e_b is the smallest e >= 0 for which every ``|W_I|`` and ``|W_Q|`` of the block's 96 weights is below 2^(11+e). It lies in 0 to 6, because a 17-bit weight can be -65,536.
- The precoder's mantissa is m = sat12(floor((W + 2^(e-1)) / 2^e)) for e > 0 and m = W for e = 0, with sat12 clamping to -2048 to 2047.
- mag(m) = max(``|mI|``, ``|mQ|``) + ceil(min(``|mI|``, ``|mQ|``) / 2), which is never below ``|m|``.
- S_a = max over b of (sum over u of mag(m[u, a, b])) x 2^(e_b), 16 unsigned 32-bit values a set.

e_b needs the whole block before any word can be rounded, so every block is kept in one of four staging buffers in one extra EBR and read again once its exponent is known, six users of one antenna at a time. This requires the engine to write the 96 words of a block, in any order, before the first word of the next block. At one word a cycle the pass keeps pace with the writes. The running bound of an antenna is read from its LUT RAM a cycle before the compare, and the merged bound is written a cycle after it, so neither the read address nor the compare is in series with the write. The six users of an antenna pass one a cycle, so two writes of one antenna are at least six cycles apart and the early read never misses a write. A simulation check in the unit compares the early read with the bound as written. ``qr_set_ready`` follows the engine's ``done`` by 110 qr_clk edges in the store bench (``store-tb-handoff``, blocks in address order). Before the merge took its register the bench measured 109 edges, and a simulation with one set written at full rate in random block order measured 108 cycles. The exponents, checked on every load, and the 16 bounds matched a Python implementation of these rules exactly in that simulation.

After ``pre_freeze`` the store sends S_a of the frozen set to the scale, one antenna a cycle from antenna 0, on ``pre_bound_write``, ``pre_bound_antenna`` and ``pre_bound_data``. The words leave from registers in the 2nd to the 17th cycle after the cycle of ``pre_freeze``. It sends them whether or not a set was frozen, and the scale writes them into its bank that is not held. The scale registers each word on entry and writes it into its RAM one cycle later, so ``pre_next_set_valid`` rises two cycles after the last word, in the 19th cycle after ``pre_freeze``, and never before the last word is written. A freeze during a stream restarts it at antenna 0. ``pre_next_set_valid`` falls when the precoder applies the frozen set at ``pre_slot_start``, or at a relock. The freeze must therefore come at least 19 cycles before ``pre_slot_start``.

The load words, their addresses and the stream words have no reset and are defined only while their valids are high. After a core_clk reset ``r_ld_addr`` and ``r_ld_data`` can differ from zero during the reset and for two cycles after it.

Besides the QR engine's ``w_*`` ports and the weight-reader ports of the interface note, the weight store has these ports.

==========================  =====  ======  ====================================================
Signal                      Width  Clock   Meaning
==========================  =====  ======  ====================================================
``qr_w_grant``              1      qr      from the handoff, ``w_valid`` counts only with it
``qr_w_bank``               1      qr      from the handoff, bank the engine writes
``qr_start``                1      qr      engine start, restarts the scale pass
``qr_done``                 1      qr      engine done
``qr_set_ready``            1      qr      to the handoff, the last block is scaled
``det/pre_valid_next``      1      core    reader state after this cycle, from the handoff
``det/pre_bank_next``       1      core    bank latched by ``r_req``, from the handoff, defined
                                           while the valid after this cycle is high
``det/pre_load_busy``       1      core    a load is in flight, to the handoff
``det/pre_load_bank``       1      core    bank of that load, to the handoff
``pre_next_set_valid``      1      core    bounds of the frozen set are valid
``pre_bound_write``         1      core    a bound is sent in this cycle
``pre_bound_antenna``       4      core    antenna a of the bound
``pre_bound_data``          32     core    S_a of the frozen set, unsigned
``det/pre_req_errors``      16     core    requests counted and ignored, wraps
==========================  =====  ======  ====================================================

Models
~~~~~~

We model-checked the protocol in Murphi before writing the RTL, with two models in ``model/murphi``. Both have two channel banks, two weight banks, two blocks a set (the least that can be half written), one detector and one precoder with its freeze, the estimator's three events, the relock, and a reset of each domain alone at any time. ``make model`` runs them and fails unless each one passes.

- The message model (``handoff_msg.m``) sends go and done as messages. A message that a state does not expect is an error. A reset flushes both channels and tells the other side at once.
- The register model (``handoff_pipe.m``) has every flop of the controller, the two ``pulse_sync`` crossings with their toggles and acknowledges, the reset chains and the ``qr_down`` and ``core_down`` flops, and the QR side. A core_clk or qr_clk edge updates all flops of its domain from their values before the edge, in the order of the RTL, and the two clocks tick in any order. It decodes ``est_bank`` from the channel table before the edge, as the RTL does. The detector's block load is in the model, and the go decision sees the copy of its load flag that the handoff registers one cycle after the store.

Each model checks:

- ownership: no channel bank is written while the QR engine reads it, and no weight bank is written while it is held as listed above,
- data: a reader applies only a set whose blocks were all written by one job, from a pilot after the last relock, and the set stays unchanged while it is applied, frozen or newest (this covers a reset of either side in the middle of a job),
- order: sets are published in sequence, a reader with a set takes only the next number, and the detector takes only the newest set,
- progress: once resets, relocks and new pilots stop, the readers can reach the newest set and every FULL pilot can be consumed, from every state (Rumur liveness). The message model checks it, and the register model in its one-block form.

Progress is asked only of the states after a model rule that stops those three inputs. A reset or a relock clears the sets and banks, so without that rule it met both properties from any state, and a precoder that never applied a set passed. The rule doubles the states of a model that checks progress, because each state is reached once before and once after the inputs stop.

Results
~~~~~~~

================================  ==============  ===========  ======================
Model                             States          Time         Result
================================  ==============  ===========  ======================
message                           8,357,208       86 s         pass, progress proved
register, 2 blocks, any inputs    440,400         64 s         pass
register, 1 block, any inputs     469,170         107 s        pass, progress proved
================================  ==============  ===========  ======================

The figures are from ``runs/store-model-2``, on three threads (the default ``MODEL_THREADS=3``) while other builds ran, with a one-minute load average of 23 to 26 on the machine's 15 cores. ``model/murphi/run.sh`` allows 300 s a model, so the slowest run keeps a margin of 193 s. "Any inputs" means every combination of the five core inputs (estimator event, detector boundary, precoder event, relock, load request or end) in one cycle, together with done, ``qr_down`` and every crossing event.

State reduction
~~~~~~~~~~~~~~~

The register model ends every rule with ``forget_idle``, which makes states that behave alike equal.

- A field that no rule or property reads before it is written again is undefined. These are ``done_n`` and ``done_gen`` once the core has taken done, the QR job fields while the QR side is idle or orphaned (and ``q_n`` of an orphaned job, which never sends done), a reader's number and generation while it holds no set, and the ok and old flags of a FREE channel bank that the engine does not read. Rumur stops at a read of an undefined value, so a wrong entry fails the run.
- Set numbers and write generations are single bits that are only copied, inverted and compared. Inverting every number, or every generation that belongs to one weight bank, gives a state that behaves the same, and we keep the image with ``last_num`` and the bank's ``wgen`` false. For generations this holds only if a generation in flight belongs to a known bank, ``q_gen`` to ``q_w`` and ``done_gen`` to ``job_w``. Two invariants check this (the QR job is the core's job, and a done in flight belongs to the core's job).

Neither step removes a behaviour or a check. Together they took the one-block form from 6,422,756 to 234,585 states and the two-block form with one input a cycle from 11,093,462 to 439,684. With the time this freed, both forms now take any inputs. Three or more inputs in one cycle reach no state that two do not, in either form. The one-block form also proves progress. The same proof on two blocks passed once, in 165 s under load (``runs/store-model-2``), which is more than half the limit, so ``make model`` does not run it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Data values, the address map and the store RAMs. A bank is a list of block tags.
- The precoder's block loads, which use the same rule as the detector's.
- More than two blocks a set, and more than one pilot or set in flight beyond the two banks.
- The weight store's scale pass, its done flag and the bound copy. The register model folds them into the engine's last step and the freeze step, so a stale done flag in the store (counterexample 7) is outside it.
- Clock stop. A clock that stops is a reset of that domain for this protocol, and the fault monitor handles it.
- The output registers of the two ``pulse_sync`` crossings. ``dst_pulse`` and ``src_busy`` are registered so that a reset of the other side cannot reach the handoff's registers between edges (clock and reset plan), which delays the go and done events and the release of ``src_busy`` by one cycle each. The register model still takes them from the toggles, so the runs of runs/store-model-2 do not include the extra cycle. ``store-tb-handoff`` passes with it.
- Progress of the register model with two blocks a set, in ``make model``.
- Progress under fairness. Rumur's liveness asks for some path to the goal from every state, so it finds a state that cannot progress, but not a run that could progress and never does.

Decisions and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below is a directed test for the unit testbench. The first five came from the models, the sixth from writing the RTL against them and the seventh from a simulation of the RTL.

1. **Precoder freezes an older set.** The precoder has no set. It freezes set 1, set 2 completes in the other bank before ``pre_slot_start``, and the precoder applies set 1 although set 2 is newest. Our first order check (a reader takes only the newest set) failed here. The freeze rule is what we want, so the check became: numbers only grow, a reader with a set takes only its number plus one, and the detector takes only the newest. *Test:* precoder without a set, freeze with set 1 published, publish set 2, precoder boundary. The precoder must apply set 1 and the bounds of set 1, and apply set 2 at the next freeze and boundary.
2. **A reader without a set falls behind.** After a relock the detector has no set and releases its bank at its next boundary. Without a bank it holds nothing back, and the engine publishes more sets than a modular "is newer" test can tell apart. We therefore let a reader without a set take the newest set without comparing numbers. *Test:* relock, one detector and one precoder boundary right after it (so that neither reader still holds a bank), then no detector boundary while 17 sets are published (the 4-bit number wraps), then a boundary. The detector must apply the newest set. Without the two boundaries after the relock the engine stalls after one set, because the detector keeps its old bank until its next boundary.
3. **Crossing released while the other side is in reset.** Our first register model released the core end of the crossing when core_clk ran, although qr_clk was still in reset, and the core sent a go into a QR side in reset. The shared reset of ``pulse_sync`` holds both ends while either reset is asserted, and the model now does the same. *Test:* hold qr_clk in reset while two pilots complete (a pilot takes at least 6,400 core_clk cycles, so about 14,000 cycles). There must be no ``qr_start`` while it is held, exactly one after release, and one published set from the newer pilot.
4. **Core reset while the engine runs.** After a core_clk reset in mid-set, the next pilot is written into the channel bank that the orphaned engine still reads, in the cycles before the QR side sees ``core_down``. Nothing that job computes can be published, the grant drops when ``core_down`` is seen, and the QR side waits for the engine's ``done`` before it starts again, so we allow it and the ownership check exempts only that orphaned job. *Test:* core_clk reset at block 40 of a set, a pilot right after the release. No ``w_valid`` may be accepted after ``core_down``, the next ``qr_start`` must follow the orphaned engine's ``done``, and the next set must be bit-exact.
5. **Relock during a block load.** A detector load is in flight when ``wset_invalidate`` arrives. The load must finish from an unchanged bank, so the reader keeps its bank held until its next boundary although ``r_set_valid`` falls. *Test:* relock in the middle of a detector load. The load's words must be those of the old set, and no weight write may reach that bank before the detector's next boundary.
6. **Estimator bank on a restart.** Our first decode of ``est_bank`` looked for a FREE and then a FULL bank. When a pilot restarts (a word of index 0 in the middle of a pilot) while the engine reads the other bank, it found none, although the controller then took the WRITING bank, so the estimator would have written the wrong bank. Both the decode and the model now use FREE, WRITING, FULL. *Test:* restart a pilot while the engine reads the other bank. ``est_bank`` must equal the bank of the dropped pilot, and the engine's reads must stay unchanged.

7. **Orphaned engine completes the next job.** Found in a simulation of the RTL, not by the models. After a core_clk reset in mid-set, the orphaned engine's ``done`` set the weight store's done flag, the new job started when the engine went idle, and the store reported ``qr_set_ready`` at once, so a set was published before the new job had written a word (it held the weights of an older pilot). The weight store now takes ``qr_done`` only with the write grant. The register model folds the scale pass into the engine's last step, which is why it could not show this. *Test:* core_clk reset at block 40 of a set, a new pilot right after the release. The next published set must hold the new pilot's weights, and ``qr_set_ready`` must not come before the new job's last write.

Two further tests come from the planted faults below: a qr_clk reset at block 40 of set k + 1 while set k is applied (design review finding 8; readers stay on set k, ``sets_discarded`` counts one, and the retried job publishes set k + 1 whole), and a stall (detector on set k, newest set k + 1, precoder not yet switched, a new pilot complete: ``qr_start`` must wait for the precoder's boundary).

Planted faults
~~~~~~~~~~~~~~

``make model-mutants`` builds each model with one fault planted by a define and fails unless the named check reports it. The register model's faults run on the two-block form, except the progress faults, which run on the one-block form.

===========================  ========  =========================================================  ==========================
Define                       Model     Fault                                                      Caught by
===========================  ========  =========================================================  ==========================
``BUG_QR_RESET_PUBLISHES``   message   a qr_clk reset publishes the job in progress (finding 8)   newest set intact
``BUG_IGNORE_FROZEN``        message   a job may write the frozen bank                            weight bank written while held
``BUG_RELOCK_KEEPS_JOB``     both      a relock does not mark the job stale                       pre-relock set applied
``BUG_PILOT_OVER_READING``   message   a pilot may take the bank the engine reads                 one set in progress
``BUG_IGNORE_LOAD``          register  a job may write a bank with a load in flight               weight bank written while held
``BUG_ABORT_KEEPS_STALE``    register  an abandoned stale job's pilot is retried                  pre-relock set applied
``BUG_EARLY_DONE``           register  the core takes done from the first synchronizer flop       done in flight belongs to the core's job
``BUG_QR_OTHER_BANK``        register  the QR side writes the other weight bank                   QR job is the core's job
``BUG_FORGET_LIVE``          register  ``forget_idle`` undefines ``q_c`` while the engine runs    read of an undefined value
``BUG_PRE_IGNORES_FROZEN``   both      the precoder never applies its frozen set                  progress, readers reach the newest set
``BUG_GO_NEEDS_BOTH_FREE``   both      a job starts only while both weight banks are free         progress, channel sets are consumed
``BUG_SKIP_ORDER``           message   a reader with a set takes any other number                 not caught, equivalent
===========================  ========  =========================================================  ==========================

``BUG_SKIP_ORDER`` reaches exactly the same 8,357,208 states as the correct model (``runs/store-model-2``). With two weight banks the newest set is never more than one ahead of a reader that holds a set, so the number check cannot fire, and we keep it only as a guard.
