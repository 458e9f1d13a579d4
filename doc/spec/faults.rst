Faults, mute and recovery
-------------------------

The radio transmits whatever the card gives it, so the card must zero its downlink output whenever it cannot stand behind it. Two mutes do this. The hard mute zeroes every TX payload bit at the TX link while the headers keep running, and the soft mute zeroes downlink data in the correction while calibration pilots pass. The mechanisms are in the host-port, calibration, handoff and TX-link sections. This section collects the rules that join them and the times they must meet.

Hard mute
~~~~~~~~~

===============================  =========================  ===========================
Source                           Detected by                Worst detection time
===============================  =========================  ===========================
Stopped or slow clock            sys_clk edge counters      2 windows, 32.8 us
PLL A or PLL B unlocked          lock level, 2 flops        3 sys_clk cycles, 24 ns
Missing frame trigger            ref_clk frame counter      2.08 us after its time
RX link lock lost                rx_sclk, 4 bad syncs       0.52 us
Far-end lock lost                RX header ``LOCK``         one block and 3 sys_clk
Host force                       sys register               3 sys_clk cycles
sys_clk stopped                  ``SYS_CLK_LOST`` from the  3 sys_clk cycles after
                                 TX link's watchdog         sys_clk returns
===============================  =========================  ===========================

The hard mute asserts asynchronously at the TX link's payload registers, so it acts even when lane_clk has stopped or drifts. Every source stays within the one-symbol limit of 71.4 us. The worst measured latency in the fault testbench was 20.5 us, for a clock stopped at the worst phase of the counting window. Loss of the reference stops ref_clk and unlocks PLL A, and a stopped radio clock is seen by the edge counters, so each of the three losses that the requirements name (reference, trigger, radio link) has at least one source.

The hard mute lifts at the first TX slot start after every source reads clear. A clock reads clear at the end of its first full counting window at or above its limit. The fault monitor then holds the hard mute for 34 more ``sys_clk`` cycles (272 ns, two TX blocks), and the TX link keeps any mute it saw since its last block load, so a fault shorter than a block still mutes every header up to the slot start. The release therefore takes at most 16.8 us plus one slot after the last source clears.

Stopped sys_clk
~~~~~~~~~~~~~~~

The fault monitor and the lane copies of the hard mute run on ``sys_clk``, so a stopped oscillator (``osc_clk``) freezes the hard mute at its last value, which may be unmuted. The TX link therefore mutes itself. A 4-bit counter on ``sys_clk`` toggles its top bit every 8 cycles (the heartbeat), and the link's watchdog (``sys_clk_watch``) counts ``lane_clk`` cycles since the last heartbeat edge. After 64 cycles without one it mutes: one register for each lane clears that lane's payload registers through their asynchronous reset, and the next headers carry ``MUTE``. The watchdog lets go after 32 heartbeat edges in a row, and ``MUTE`` then lifts at the next TX slot start, as for the hard mute. The watchdog starts muted after every ``lane_rst``, so a lane reset during the stop never opens the payload.

A loss of PLL lock must also act without ``sys_clk``. The clock module takes each PLL's lock into a reset synchronizer on ``sys_clk`` (``u_lock_a``, ``u_lock_b``), which the loss sets at once and which releases three ``sys_clk`` edges after the lock returns. Its output resets the TX start-up sequence and feeds the ``core_clk`` and ``qr_clk`` resets, so all of them assert with no ``sys_clk`` edge and stay asserted until ``sys_clk`` runs again. The fault monitor latches the two locks the same way.

====================================  ============================================================  ================
Case                                  What zeroes the payload                                       Bound
====================================  ============================================================  ================
sys_clk stops, lane_clk runs          the watchdog                                                  70 lane_clk
                                                                                                    cycles, 0.57 us
sys_clk stops with the reference      PLL A unlocks, the lock synchronizer resets the TX start-up   gate and route
lost                                  sequence, whose ready flop raises the lane reset request,     delays only
                                      whose lane copies clear the payload and output registers; the
                                      sequence also stops ``tx_eclk`` and resets the gearboxes
                                      and the divider
lane_clk stopped or running free      as the case above: ``lane_rst`` does not need ``lane_clk``    gate and route
after PLL A unlocks                   to assert, and it holds while PLL A is unlocked               delays only
PLL A locks again while sys_clk is    the lock synchronizer holds the TX sequence in reset, so      no payload sent
stopped                               ``tx_eclk`` and ``lane_clk`` stay stopped until sys_clk
                                      runs
====================================  ============================================================  ================

The watchdog's bound is 64 cycles, two synchronizer stages, the edge register and the lane copy, from the last heartbeat edge before the stop. Its limit allows an 8-fold slower heartbeat before it fires, and its 32-edge release is long enough for the fault monitor to see ``SYS_CLK_LOST``, set its sticky flag and raise the hard mute before the watchdog lets go, so the mute hands over without a gap.

When ``sys_clk`` returns, ``SYS_CLK_LOST`` reports a stop that the TX link saw, and a loss of lock during the stop reads as PLL A or B unlocked for two cycles. Both set their sticky flags and the hard mute. After a loss of lock the TX start-up sequence runs again and the three PLL domains leave reset, and recovery then follows the steps below. A stop that ended before the watchdog fired (0.5 us) leaves no trace, and neither does a stop in which PLL A unlocked within 0.5 us of it, apart from the unlock itself.

The user up link (``up_tx``) carries soft symbols to the L2, not to the air, so it has neither the watchdog nor the hard mute.

``make top-tb-osc`` stops ``osc_clk`` for 150 us or more at three phases (runs/osc-stop-1):

====================================  ======================  ====================  ==========================
Stop                                  Last nonzero TX         Sticky flags after    First unmuted TX block
                                      payload after it        the return            after the return
====================================  ======================  ====================  ==========================
A, alone, 100 us into an unmuted      0.642 us                ``SYS_CLK_LOST``      168.7 us
downlink slot
B, with the reference, which          none                    PLL A and B, RX link  820.2 us, data
returns 1.4 ms later while                                    and far-end lock      bit-exact again in
osc_clk is still stopped                                                            slot 17
C, alone, 1 us before a TX slot       0.646 us                ``SYS_CLK_LOST``      349.7 us
start
====================================  ======================  ====================  ==========================

On the RTL before the watchdog the same bench saw the payload run through the whole of each stop, no sticky flag for A and C, and data on stale weights after B.

Soft mute
~~~~~~~~~

The soft mute is the OR of invalid reciprocity coefficients, no active precoder weight set, and the host's mute bit. It zeroes the data part of the correction's output, so a calibration slot still sends its pilots. Muting the pilots as well would deadlock, because the coefficients could never become valid again.

RF relock and loss of the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A synthesizer relock in the radio changes its transmit and receive factors, and loss of the reference makes the radio relock. The weights contain the inverse receive factors (1/r_a) of the pilot they came from, and the coefficients contain r_a/t_a. Both are therefore wrong after either event, and so is any pilot, set or calibration in progress. On an ``EPOCH`` change in the RX header or a loss of the reference the card

- marks the coefficient table invalid and drops a completed or frozen table,
- drops the active weight set of both readers, the newest and the frozen set, any set whose pilot started before the event, and a pilot in progress,
- aborts a calibration capture in progress.

Downlink data resumes only when the weights and the coefficients were both measured after the event. A set that the QR engine completes after the event from an older pilot is discarded. The directed tests are listed in the calibration and handoff sections.

An ``EPOCH`` change usually comes in the middle of a slot. The weight store then refuses every block load of the dropped set, so the precoder and the detector give up a load they are waiting for and send the rest of the slot as zeros, the precoder as zero sums and the detector as zero soft symbols. The TX link still gets every word of the slot. The correction zeroes the data as well, because the coefficients are invalid from the same cycle. Words that were already queued towards the TX link still go out.

The same holds at a slot switch. A relock between ``pre_freeze`` and ``pre_slot_start`` also clears the frozen set, so no reader can take a set back at that boundary, and a load refused just before or after the switch is given up by its reader. The store testbench sweeps the relock and a loss of the reference from 200 core_clk cycles before the switch to 93 after it, one cycle at a time, with and without a change of set at the switch. In every position no load stayed open past 59 cycles, no output later than 51 cycles after the event used the dropped set, and the slots of the next set were bit-exact with a run without the event (runs/relock-1).

A loss of the reference stops ``ref_clk`` and unlocks both PLLs. ``lane_clk``, ``core_clk`` and ``qr_clk`` stop, and their domains are held in reset until the PLLs lock again, which drops the table, the weights and any pilot, set or calibration in progress with everything else in those domains. Only the host's register settings survive, as given under Recovery. The frame counter on ``ref_clk`` is not reset. It stops with the reference, and when the reference returns it sees PLL A's unlock and clears ``synced``, so its marks keep lane timing invalid until the first trigger re-phases it (timing section, Reference counter).

The top-level benches measured (``make top-tb`` and ``make top-tb-ref``, frames of 4 slots, runs/top-tb-3):

============================================  ==========================================
Event                                         Result
============================================  ==========================================
``EPOCH`` change 40 us into a downlink slot   last nonzero TX vector 5.5 us after it,
                                              later vectors zero, data again bit-exact
                                              in the first downlink slot with a new
                                              table and a new set
Reference stopped for 399 us in a downlink    ``HARD_MUTE`` read back 31 us after the
slot                                          loss, last nonzero TX vector 0.1 us after
                                              it, TX unmuted 921 us after the return,
                                              data again bit-exact in the slot whose TX
                                              link starts 2.4 ms after the return
Relock 16 cycles after ``pre_slot_start``     the precoder's first request of the slot
                                              refused and given up, no nonzero sample
                                              in slot 7, data again bit-exact in slot
                                              11 (``make top-tb-switch``, runs/relock-1)
Relock 4 cycles after ``det_slot_start``      the detector's first request of the slot
                                              refused and given up, uplink slot 6 zero
                                              after it, data again bit-exact in slot 9
                                              (``make top-tb-switch``, runs/relock-1)
============================================  ==========================================

Recovery
~~~~~~~~

Recovery needs no host action. After the reference returns:

#. The ref_clk frame counter clears ``synced`` two ``ref_clk`` edges after the return and takes the first trigger as its new phase, whether PLL A is locked or not.
#. Lane_clk timing loads from the first mark after both that trigger and PLL A lock, at most 125 us after the later of the two, and ``tx_valid`` rises at the next air slot start.
#. Each link retrains. The radio RX link locked in 0.60 ms in the link's debug simulation.
#. The hard mute lifts at the next TX slot boundary, at most 0.5 ms after the last source clears, and never while ``tx_valid`` is low.

The requirement is that the card realigns within one frame (10 ms) of the link's return. The first trigger after the return (T) is the earliest moment at which the card can know the frame's phase, and it comes up to one frame after the return. The worst case, with PLL A locked and the links trained before T and ``L_TX`` at 9,830:

=====================================  ================================  ====================
Step                                   Rule                              Latest
=====================================  ================================  ====================
first trigger                          one a frame                       return + 10 ms
reference counter re-phased            two ``ref_clk`` edges             T + 65 ns
air counter loaded                     first mark after T                T + 125 us
``tx_valid`` rises                     first air slot start after load   T + 0.5 ms
first unmuted TX block                 next TX slot start                T + 1 ms - ``l_tx``
                                                                         = T + 0.92 ms
=====================================  ================================  ====================

The frame timing is back on the trigger's phase 10.125 ms after the return at the latest, and the first unmuted block goes out up to 10.92 ms after it. The one-frame bar therefore holds for the TX output only when the first trigger comes within 9.08 ms of the return. A faster load would not move the unmute, because ``tx_valid`` waits for the air slot start at T + 0.5 ms whether the load comes just after T or 125 us after it. No design can send on the trigger's timing before TX slot 1 of that frame (T + 0.5 ms - ``l_tx``), because TX slot 0 starts before the trigger. The PLL lock time of the data sheet (15 ms) exceeds a frame on its own. In simulation PLL A locks 2.1 us after the return. The figures for training are from simulation with the radio model, not from a radio.

The card comes back with the settings the host wrote. The RW registers of ``core_clk``, ``lane_clk`` and ``qr_clk`` have a reset of their own, whose sources are the board reset and the domain's ``DOMAIN_RESET`` bit only, so the loss of PLL lock does not reach them. What a loss of the reference keeps and clears:

==========  ============================================  ==================================================
Domain      Kept                                          Cleared
==========  ============================================  ==================================================
core_clk    ``SCHED0`` and ``SCHED1``, with a staged      counters, ``CAP_STATUS``, ``CAL_STATUS``, the
            ``SCHED0`` word, and ``CAP_CTRL``             capture control (an armed capture is dropped)
lane_clk    ``L_TX``                                      status and counters
qr_clk      ``QR_MODE``, ``SIGMA2``, ``GAIN``             ``SET_COUNT``, ``SET_CYCLES``
==========  ============================================  ==================================================

The register handshake, the commands ``CAP_CMD`` and ``CAL_CMD`` and every datapath and state register stay on the domain reset, so the handshake's two ends are still reset together and no access is replayed after the return. The ``rx_sclk`` and ``dn_sclk`` blocks hold only read-only registers. A board reset or a ``DOMAIN_RESET`` of one of the three domains still returns its settings to their reset values, and the host must then write them again.

The whole-card bench for this case (``make top-tb-ref``) writes the scenario's schedule at start-up and ``CAP_CTRL`` and ``QR_MODE`` before the loss. ``QR_MODE`` is set to 3, which runs as MMSE, so the model's weights still apply. The bench writes nothing after the return. It reads the four registers back once both domains answer again and then checks the data bit-exact as in the table above. With the lock sources put back into the settings' reset, in a copy of the clock module, the four read-backs fail and so does the data after the return. ``make top-tb`` writes ``QR_MODE`` before its ``qr_clk`` request and reads it back as 0 after it, and ``make top-tb-full`` reads the reset schedule after its ``core_clk`` request.

A downlink window whose slot start comes while frame timing is not valid is never released. The down-link release drops it 178 us after its first vector reached the head of the buffer, long before the next window opens, so the next window is sent whole (receive-link section, Buffer and release). The first TX block after a ``lane_clk`` reset carries ``MUTE`` and ``TRAIN``, because it goes out before any header is loaded.

Downlink data then waits for a calibration and a new set. The first downlink slot after the event becomes a calibration slot, and the new table is valid from the next precoder slot start. The next pilot slot gives a set within 0.25 ms of the pilot's end on air, and it applies from the next slot. Data therefore resumes at the first downlink slot that starts after both. With the reset schedule (pilots in slots 0 and 10, downlink in slots 5 to 9 and 15 to 19) the worst case is a hard mute that lifts at the start of slot 1 or 11. Slot 5 or 15 calibrates, slot 10 or 0 brings the set, and data resumes at slot 15 or 5, 7.0 ms after the hard mute lifts. For any schedule the wait is at most the longest gap between pilot slots plus the gap from a pilot slot to its second downlink slot after it, because the first downlink slot after a pilot may be the one that calibrates.

Register access during faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access to a domain in reset or with a stopped clock ends with ``TIMEOUT`` after 4,096 sys_clk cycles and has no effect, even when the clock returns later. An access that a reset of its domain interrupts ends with ``ABORTED``. The host-port section gives the handshake. A write to a setting that a loss of PLL lock interrupts can leave the register with some bits old and some new, because the domain reset clears the write strobe asynchronously while the setting itself stays out of reset. The host must write such a register again after an ``ABORTED`` write. While the domain is in reset the settings only reload their own values, so the irregular clock of a PLL losing lock should not change them. The benches' PLL model stops its outputs as soon as lock drops, so this has not been simulated.
