Frame timing
------------

Frame timing runs in two places. A counter on ``ref_clk`` catches the radio's frame trigger, because ``ref_clk`` is the reference itself and keeps running while PLL A relocks. A second set of counters on ``lane_clk`` gives the air timing, the TX link timing and the slot events, and is loaded from the reference counter. The RTL is ``rtl/timing``: ``frame_ref`` (ref_clk), ``frame_lane`` (lane_clk) and ``frame_timing``, which joins them and holds the crossings.

=====================  ===================  ==========================================
Quantity               Value                Derivation
=====================  ===================  ==========================================
Frame                  307,200 ref_clk      10 ms x 30.72 MHz
                       1,228,800 lane_clk   four lane_clk cycles a ref_clk cycle
Slot                   61,440 lane_clk      0.5 ms x 122.88 MHz
Link block             16 lane_clk          3,840 blocks a slot
Mark                   3,840 ref_clk        80 marks a frame, four a slot, 125 us
Air symbol 0           8,832 lane_clk       2,208 samples at 30.72 MHz, 71.875 us
Air symbols 1 to 6     8,768 lane_clk       2,192 samples, 71.354 us
=====================  ===================  ==========================================

Symbol s > 0 starts at air cycle 8,832 + 8,768 (s - 1), so the starts are 0, 8,832, 17,600, 26,368, 35,136, 43,904 and 52,672, and the seven symbols fill the slot exactly.

Short frames
~~~~~~~~~~~~

The card is built with frames of 20 slots. For simulation ``mimo_top`` and ``mimo_core`` take a parameter ``SLOTS`` from 4 to 20, and a frame is then ``SLOTS`` full-length slots, numbered 0 to ``SLOTS`` - 1. The radio sends its trigger every ``SLOTS`` x 0.5 ms, the reference counter counts 4 ``SLOTS`` marks, and slot ``SLOTS`` - 1 is followed by slot 0. Slots and symbols keep their length, the schedule register keeps its 40 bits and only slots 0 to ``SLOTS`` - 1 of it are used. Every rule of this section holds with 10 ms read as one frame.

Every unit that counts slots must take the parameter. ``frame_timing`` (``frame_ref`` and ``frame_lane``), ``tx_link``, ``dn_rx`` (the slot index of a window) and ``mac_precoder`` (the slot that follows) do. ``up_tx`` does not yet and opens no window after the first short frame, as the top-level test plan records under open failures. The TX link's entry check takes the slots of the second half of the frame after the fill as behind it and the next one as ahead, which needs at least 4 slots. Its queued words carry a two-bit count of fill slots in place of the slot's low bits, since slot mod 4 does not step by one across the end of a frame of 6 slots.

A unit must not keep anything keyed by slot number into the next frame, because the same number comes back after ``SLOTS`` slots. The precoder therefore drops a weight block cached for a slot number when that slot starts again. This also holds in frames of 20 slots with a single downlink slot.

Reference counter
~~~~~~~~~~~~~~~~~

The trigger is sampled on ``ref_clk`` through two flip-flops, and its rising edge defines the frame. We call T the first ``ref_clk`` edge that samples the trigger high. The count is held as a mark index (0 to 79) and a cycle within the mark (0 to 3,839), so that a mark needs no comparison against a multiple of 3,840. At T + 2 edges the counter holds 2, so the count at any edge E equals E - T.

- Every trigger reloads the counter. A trigger that finds the counter anywhere other than its expected position is a re-sync and is counted (``trig_resyncs``). The first trigger after a ``ref_clk`` reset or a loss of the reference sets ``synced`` and is not counted as a re-sync.
- A loss of the reference clears ``synced``, ``trig_missing`` and the record of the frame's trigger, as a ``ref_clk`` reset does, and keeps the two counters. ``ref_clk`` simply stops during the loss, so the counter takes it from PLL A's lock. ``pll_a_lock`` sets a two-flop chain on ``ref_clk`` asynchronously, one more flip-flop samples the chain's end, and the counter acts on the first cycle in which that flip-flop is high. The unlock is therefore seen two ``ref_clk`` edges after the reference returns, before a trigger can be (three edges), and a trigger that comes while PLL A still relocks is taken. A mark on the same edge as the loss already carries ``synced`` low. A PLL A unlock with the reference running is handled the same way.
- The trigger is missing if none has come by cycle 63 of mark 0. ``trig_missing`` is then high from cycle 64 (64 ``ref_clk`` cycles or 2.08 us after the expected trigger), ``trig_misses`` counts, and the next trigger clears it. The decision is registered, so it is made one cycle before the flag must be high. ``trig_missing`` is a level on ``ref_clk`` and one of the hard-mute sources of the fault monitor. It is raised within 2.1 us, well inside the one-symbol limit.
- At the end of every mark the counter toggles ``mark_toggle`` and, on the same edge, updates the mark fields: the new mark index, ``synced``, ``trig_missing`` and the two 8-bit counters. The fields then hold for 3,840 cycles. A trigger that re-phases the counter leaves them alone, so they never change while lane_clk may be sampling them.

Because the counter runs on the reference, it takes the first trigger after the reference returns, whether PLL A is locked or not. Until then its marks carry ``synced`` low.

Loading lane_clk timing
~~~~~~~~~~~~~~~~~~~~~~~

Only ``mark_toggle`` is synchronized into ``lane_clk`` (``sync_bit``). The mark fields are sampled on the edge after the synchronized toggle changes, three ``lane_clk`` edges after the toggle itself, by which time they have been stable for at least two ``lane_clk`` cycles. One cycle later the air counter is compared with the position that the mark implies, 15,360 i + 3 for mark i, and in the cycle after that the load is decided. A load puts mark i's position plus 6 into the air counter.

After a ``lane_clk`` reset the synchronized toggle restarts low, while the source may have been left high by the last mark. A change of the toggle is therefore taken only from the third edge after the reset, when the synchronizer first shows the source and the previous value has been copied from it. A mark whose toggle changed before the reset ended is never taken, because its position lies up to a whole mark in the past. The first load after a ``lane_clk`` reset comes at the next mark, and ``frame_valid`` is never high with an air counter loaded from a stale mark.

- The air counter is loaded when it is invalid, or when it is off by more than two ``lane_clk`` cycles, so the one-cycle uncertainty of the synchronizer never causes a reload. ``realigns`` counts the loads.
- ``frame_valid`` rises with a load. It falls while PLL A is unlocked (``pll_a_lock`` through a synchronizer) and on a mark that carries ``synced`` low.
- The air counter starts the slot on the first ``lane_clk`` edge after T, within one ``lane_clk`` cycle. In a debug simulation (not kept in the repository), whose ``lane_clk`` edges fall half a cycle after the ``ref_clk`` edges, air cycle 0 of a slot began 36.6 ns after the trigger changed, that is 4.1 ns after T.

After the reference returns, the marks carry ``synced`` low and keep ``frame_valid`` low until the first trigger. That trigger re-phases the reference counter, and the first mark after it, 125 us later, loads the air counter once PLL A is locked. No load is ever taken from the phase that the counter held before the loss. A ``lane_clk`` reset ends within one mark (125 us plus six cycles) of its release, because the counter keeps its phase through it. A PLL A relock with the reference running waits for the next trigger like a loss of the reference. Realignment therefore takes at most 125 us after both the first trigger and PLL A lock, against the 10.55 ms of a trigger-only load. The worst case after a loss of the reference is derived in the faults section.

Air and TX link timing
~~~~~~~~~~~~~~~~~~~~~~

The air counter gives ``air_slot``, ``air_cycle`` (0 to 61,439), ``air_symbol`` and ``air_type``, the slot's type from the schedule. The TX link for air slot s starts ``l_tx`` ``lane_clk`` cycles before the air slot starts, so the TX counter (``tx_slot``, ``tx_cycle``) runs ``l_tx`` ahead of the air counter. Block k of the TX slot is ``tx_cycle[15:4]``.

- ``l_tx`` is a ``lane_clk`` register in ``lane_clk`` cycles, 9,830 for the specification's largest radio lead of 80 us. Values above 61,439 are taken as 61,439. The frame timing registers it on entry, because the register map is placed away from the counters, clamps it in the next register stage and registers the clamped value and the expected TX position derived from it (the position and that position minus one) together in the one after, so a new ``l_tx`` is in force three ``lane_clk`` cycles after it is written and every compare of the TX counter starts at registers.
- At every air slot start the TX counter is checked against ``tx_slot = air slot``, ``tx_cycle = l_tx``, and set to it if different. A new ``l_tx`` or a realignment therefore moves the TX link's block boundary only at an air slot start, and ``tx_jumps`` counts each move. The radio sees a broken block there and relocks, which is acceptable because the card is muted when it realigns. ``l_tx`` should only be changed while muted.
- ``tx_first_early`` is the value that ``tx_first`` takes at the next edge, so it is high one cycle before every block start. It is low while ``lane_rst`` is high. The radio TX link registers it on entry under ``lane_rst``, and its copies then equal ``tx_first`` in every cycle. This keeps the block start, which loads about 4,000 of the link's flip-flops, off a single net from frame timing.
- ``tx_valid`` rises at the first air slot start after a load, so the TX link and the slot events follow at most 0.5 ms after the air counter.

Schedule
~~~~~~~~

The schedule register ``sched_type[39:0]`` lives on ``core_clk`` (two bits a slot, slot s in bits 2s+1:2s: 0 uplink, 1 uplink with pilot, 2 downlink, 3 calibration). ``core_clk`` copies it whenever the ``pulse_sync`` crossing is idle and sends an event, on which ``lane_clk`` takes the copy. The copy holds until the event is acknowledged, so ``lane_clk`` samples a stable value, and a new schedule reaches ``lane_clk`` within about 12 ``core_clk`` cycles. Because the copy is sent again and again, a reset of either side needs no special case. Both copies reset to the reset schedule (``40'hAA_801A_A801``: slots 0 and 10 pilot, 1 to 4 and 11 to 14 uplink, 5 to 9 and 15 to 19 downlink).

A slot's type is sampled once on each path, so a schedule change never splits a slot:

- TX link and precoder: one cycle before the slot's ``pre_freeze`` (``pre_type``), and the TX link takes the same value at its slot start.
- Air timing: at the air slot start (``air_type``), for the pilot events below.

Slot events
~~~~~~~~~~~

Two events reach ``core_clk`` through ``pulse_sync``, each 4 to 5 ``core_clk`` cycles after ``lane_clk`` raises it. Slot and type change one ``lane_clk`` cycle before ``pre_freeze`` and then hold for a slot, and ``core_clk`` registers them with ``pre_freeze``.

==================  ===============================  ==============================================
Event (core_clk)    Time on the TX link              Use
==================  ===============================  ==============================================
``pre_freeze``      TX slot start - 896 cycles       weight set and coefficient table frozen,
                    (7.29 us)                        scale computed (2.08 us before the slot start)
``pre_slot_start``  TX slot start - 640 cycles       precoder's slot boundary, weight reader switch
                    (5.21 us)
``pre_slot[4:0]``   with ``pre_freeze``              slot that follows
``pre_type[1:0]``   with ``pre_freeze``              its type
==================  ===============================  ==============================================

``pre_slot_start_early`` is the slot start crossing's output register, ahead of the register that drives ``pre_slot_start``, so it is high exactly one ``core_clk`` cycle before it and is low while ``core_rst`` is high. ``pre_freeze_early`` is the freeze crossing's output register in the same way. Because each is one flip-flop on ``core_clk``, every copy taken from it sees the same events, also when a ``lane_clk`` reset clears the crossing (clock and reset plan). The user down link's release registers it on entry under ``core_rst``, which gives its control registers a local copy that is high in the same cycle as ``pre_slot_start``. The precoder, the handoff, calibration and the correction take ``pre_slot_start`` itself.

In ``tx-tb-frame_timing`` the first ``pre_slot_start`` reached ``core_clk`` 5.165 us before the TX slot start and ``pre_freeze`` 7.248 us before it. Before the crossings registered their outputs the same bench gave 5.176 and 7.259 us, so each event now comes one ``core_clk`` cycle later. ``event_overrun`` is a sticky flag for an event that met a busy crossing, which only happens while ``core_clk`` is held in reset.

Precoder lead
~~~~~~~~~~~~~

The precoder must deliver sample n of a slot before the TX link starts filling block n/35, which it does during the block before. We budget the chain from ``pre_slot_start`` to that point, assuming the L2 opens the down-link window exactly one lead ahead of the TX slot start. Figures marked (a) are assumed for units not built here and must be confirmed by their owners.

================================================  =========  =====
Step                                              lane_clk   us
================================================  =========  =====
Event crossing to core_clk, 5 core_clk cycles     7          0.05
Down-link worst vector against the TX blocks      32         0.26
Down-link receive, deskew and crossing (a)        48         0.39
Weight cache, first block, 72 core_clk cycles     96         0.78
Precoder, correction and scale, 48 core_clk (a)   64         0.52
TX FIFO (five edges), entry stages and queue      11         0.09
Fill during the block before, plus one cycle      17         0.14
Total                                             275        2.24
================================================  =========  =====

The weight cache row is 96 words at 1.5 a cycle plus 8 cycles of request. The down-link row is the worst case over all 8,400 vectors of a slot of the time at which a vector's last index has arrived (end of its down-link block, with one spare block in eight) minus the start of the TX block that holds its first sample. We set the lead to 640 ``lane_clk`` cycles (40 link blocks, 5.21 us), which leaves 365 cycles (2.97 us) of margin. The L2 must therefore open the window for a downlink slot at least 5.21 us before that slot's TX link start.

The TX FIFO holds 1,024 words (3,072 samples, 11.4 us of the TX rate). A precoder that runs further ahead of the TX link than that loses words at the FIFO (``fifo_drops``), so the window may open up to about 6 us before the lead.

Weight timing reference
~~~~~~~~~~~~~~~~~~~~~~~

The 0.25 ms bar runs from the end of the pilot symbol on air, at air cycle 8,832 of a pilot slot (71.875 us). The set must be complete by air cycle 8,832 + 30,720 = 39,552 (321.875 us). The bar holds for a radio receive latency (air to the RX pins) of up to 80 us. ``frame_lane`` raises ``pilot_end`` and ``weight_deadline`` for one ``lane_clk`` cycle at exactly these air cycles in every slot of type 1, and ``air_slot`` with ``air_cycle`` serve as the time stamp. The top-level testbench compares the QR engine's set-complete time with ``weight_deadline``. In the same simulation the event came at air cycle 39,552.

The set is next needed when it is frozen for a downlink slot that follows the pilot slot, at ``pre_freeze``, which is at air cycle 61,440 - ``l_tx`` - 896 of the pilot slot. With ``l_tx`` at its 80 us limit that is air cycle 50,714, so the bar leaves 11,162 cycles (90.8 us) before the freeze and 11,418 cycles (92.9 us) before ``pre_slot_start``.

Size and timing
~~~~~~~~~~~~~~~

In OOC run runs/tx-ooc-1 ``frame_timing`` took 557 LUT4s and 375 flip-flops and met every target: ``lane_clk`` 168.9 MHz against 164, ``core_clk`` 406.8 MHz against 123 and ``ref_clk`` 228.4 MHz against 41.

Ports
~~~~~

``frame_timing`` has the parameters ``SLOTS`` (20), ``PRE_LEAD`` (640) and ``FREEZE_LEAD`` (256), the last two in ``lane_clk`` cycles.

========================  =====  ===  ==========  ===================================================
Signal                    Width  Dir  Clock       Meaning
========================  =====  ===  ==========  ===================================================
``frame_trig``            1      in   ref_clk     frame trigger, rising edge
``trig_missing``          1      out  ref_clk     no trigger at its expected time, hard-mute source
``pll_a_lock``            1      in   async       PLL A locked
``l_tx``                  16     in   lane_clk    TX link lead register
``frame_valid``           1      out  lane_clk    air counter loaded from the reference
``air_slot``              5      out  lane_clk    air slot
``air_cycle``             16     out  lane_clk    cycle in the air slot, 0 to 61,439
``air_symbol``            3      out  lane_clk    air symbol
``air_type``              2      out  lane_clk    type of the air slot
``air_slot_start``        1      out  lane_clk    pulse while ``air_cycle`` is 0
``air_symbol_start``      1      out  lane_clk    pulse at each symbol start
``pilot_end``             1      out  lane_clk    pulse at air cycle 8,832 of a pilot slot
``weight_deadline``       1      out  lane_clk    pulse at air cycle 39,552 of a pilot slot
``tx_valid``              1      out  lane_clk    TX counter valid
``tx_slot``               5      out  lane_clk    TX link slot
``tx_cycle``              16     out  lane_clk    cycle in the TX slot, block in bits 15:4
``tx_type``               2      out  lane_clk    type of the TX slot
``tx_first``              1      out  lane_clk    ``tx_cycle`` is the first cycle of a block
``tx_first_early``        1      out  lane_clk    ``tx_first`` one cycle ahead, for the radio TX link
``tx_next_type``          2      out  lane_clk    type of the next TX slot, set one cycle before
                                                  its ``pre_freeze``
``trig_synced``           1      out  lane_clk    reference counter synced (from the last mark)
``trig_missing_seen``     1      out  lane_clk    ``trig_missing`` at the last mark
``trig_resyncs``          8      out  lane_clk    re-syncs, from the last mark
``trig_misses``           8      out  lane_clk    missing triggers, from the last mark
``realigns``              8      out  lane_clk    loads of the air counter
``tx_jumps``              8      out  lane_clk    moves of the TX block boundary
``event_overrun``         1      out  lane_clk    sticky, an event was lost
``sched_type``            40     in   core_clk    schedule register
``pre_freeze``            1      out  core_clk    event
``pre_freeze_early``      1      out  core_clk    ``pre_freeze`` one cycle ahead, for the copies
``pre_slot_start``        1      out  core_clk    event
``pre_slot_start_early``  1      out  core_clk    ``pre_slot_start`` one cycle ahead, for the release
``pre_slot``              5      out  core_clk    slot of the events
``pre_type``              2      out  core_clk    its type
========================  =====  ===  ==========  ===================================================

Crossings
~~~~~~~~~

Frame timing and the transmit links cross clock domains in these places, all with the modules of ``rtl/common`` and both sides reset together:

==========  ==========  ==============================================  ===============================
From        To          Contents                                        Method
==========  ==========  ==============================================  ===============================
ref_clk     lane_clk    mark index, synced flag, trigger status         toggle through ``sync_bit``,
                                                                        fields held 3,840 ref_clk cycles
core_clk    lane_clk    schedule                                        ``pulse_sync``, copy held until
                                                                        acknowledged
lane_clk    core_clk    ``pre_freeze``, ``pre_slot_start``              ``pulse_sync``, slot and type
                                                                        held for a slot
core_clk    lane_clk    TX samples, soft symbols                        ``async_fifo``
core_clk    lane_clk    ``freeze_cal`` for the TX header's CAL          ``sync_bit``, level held for
                                                                        a slot from ``pre_freeze``
rx_sclk     lane_clk    ``rx_lock``, ``far_lock_stable``                ``sync_bit``
dn_sclk     lane_clk    down receiver lock, LOCK from the L2            ``sync_bit``
async       lane_clk    ``pll_a_lock``                                  ``sync_bit``
async       ref_clk     ``pll_a_lock``                                  two-flop chain set by the
                                                                        unlock, one flip-flop after it
sys_clk     lane_clk    ``hard_mute`` (its 14 lane copies)              asynchronous reset of the
                                                                        payload registers and ``sync_bit``
==========  ==========  ==============================================  ===============================

The held fields are multi-bit values that change only with their toggle or event, and they are sampled at least one destination cycle after it. Their routed delay must stay below one ``lane_clk`` or ``core_clk`` period, which the top-level run has to confirm.

Resets
~~~~~~

- ``ref_clk`` alone: the counter restarts unsynced and ``trig_missing`` clears. Marks resume 3,840 cycles later with ``synced`` low, which drops ``frame_valid`` and mutes the TX payload until the first trigger and the mark after it.
- ``lane_clk`` alone: ``frame_valid`` and ``tx_valid`` fall, the schedule copy holds the reset schedule until the next copy arrives from ``core_clk``, a few cycles after the reset ends, and the events stop. The air counter reloads at the next mark and the TX counter at the next air slot start.
- ``core_clk`` alone: the events in flight are lost, and the schedule copy resumes after the reset. Lane timing is not affected.
