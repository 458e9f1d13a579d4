Known issues
============

These are the missed targets, listed failing checks, untested cases and weaknesses of release 1.0. The README lists each in a line or two and names this note or the specification section that holds its detail.

Timing closure
--------------

Release rule
  The requirements' release rule asks for every clock and hold met on the committed seed (5) and on at least one of seeds 7, 2 and 9 of ``make top-full``. Three attempts have missed it, each on RTL changed to answer the leading paths of the one before. The best figure is seed 9 of the first candidate, commit 7ef3fc8, which met every clock after 6,934 s of routing, with core_clk at 98.55, qr_clk at 92.28, lane_clk at 127.05 and sys_clk at 133.19 MHz, 0 hold violations and every crossing within its bound (runs/release-1).

  - Commit 7ef3fc8 (runs/release-1): seed 9 met every clock. Seeds 5, 7 and 2 had 61,638, 64,012 and 111,350 arcs left after 3.9 hours of routing.
  - Commit de66121 (runs/full-14): no seed finished, with 124,681 to 144,176 arcs left after 2.3 hours.
  - Commit eb24f0b, the candidate (runs/release-2): seed 9 met every clock but rx_sclk (122.49 against 122.88 MHz) and had one crossing 0.01 ns over its bound, both in the radio RX link, which reached 152.07 MHz on release-1 seed 9. Seeds 5, 7 and 2 had 32,888, 21,640 and 137,556 arcs left after 3.6 hours of routing.

  The cause is the routing of a full die. The card uses 79% of the LUT4 sites, the placement estimates move 20 to 50% between seeds, and the seeds whose estimates lie far under the clocks leave tens of thousands of arcs after 2.3 to 3.9 hours of router1, while the one seed with the best estimates routes in two to three hours. Each attempt removed the paths that led its predecessor's placements, and other single long routes then led. Routing takes most of a working day for an attempt.

Placement estimates move between seeds
  The placer's estimates move 20 to 50% between seeds of one netlist (runs/place-1) and by up to 13% on core_clk and a factor of ten in endpoints over the period between the HeAP seeds of one netlist (runs/place-2). Single long routes of 0 to 2 logic levels inside a unit decide the worst paths of each seed, and which ones differs from seed to seed. The netlists since runs/place-2 each carry several changes, so no single change's effect on the card is measured. Locks of the precoder's multipliers, the capture's block RAMs or the channel store's block RAMs beside their logic did not improve the estimate on both seeds they were tried on and were not adopted (runs/place-lock-1, floorplan).

Synthesis relaxes every path to the card's deepest one
  The LUT mapper recovers area on every path shorter than the card's critical path (11.5 levels in the QR engine), so units that are 5 to 8 levels deep alone reach 8 to 9 levels in the card. The deepest paths must come down together, or the mapper be given a delay target.

QR engine over its estimates and its out-of-context target
  It takes 18,313 LUT4 positions against 16,000 and 47 DP16KD against 10 (unit table of the README). Alone it reaches 99.69 MHz on seed 1 against 102 MHz, with the worst path in the broadcast-scalar saturate and normalize logic (runs/units-ooc-2). It clears the card's 76.8 MHz by 30% alone.

Links and host port out of context
  The out-of-context targets are a third above each clock. On the release candidate the TX link reached 152.14 MHz on seed 1 and the up link 171.53 MHz (runs/release-1). Before the merge of the lane reset changes the TX link reached 156.32 MHz on seed 1 with its FIFO read through the block RAM's output register (runs/tx-ooc-3) and 159.52 MHz with the lane reset changes (runs/resets-1), against 164 MHz; its worst path is the queue head into the entry stage's straddle logic or the position check. The user up link reached 165.56 MHz with the output register and 155.40 MHz after its header change, on the same path (block load into the queue's slot compare), so the difference is taken to come from the placement. The host port reaches 166.09 MHz against 167 MHz (runs/units-ooc-7). Each was run on seed 1 only.

Block RAM output register and the 36-bit half order
  Only the two transmit links' FIFOs use the block RAM's output register, on instantiated DP16KD blocks with 18-bit ports (0.84 ns from clock to output against 5.05 ns without it). Every other RAM is inferred without it. Yosys maps every 36-bit memory it infers with outputs 0 to 17 on DOA, while nextpnr turns a PDPW16KD into a DP16KD with outputs 0 to 17 on DOB (seen on a one-RAM design, not committed). Both cannot be right for the silicon. The inferred RAMs use Yosys's mapping, and the two FIFOs do not depend on it. The gate-level smoke test reads DP16KD as a black box, so it cannot show the difference, and no silicon was read (clock and reset plan).

Hold is counted, not measured as a slack
  nextpnr 0.11 checks hold with clock skew on the ECP5, and ``flow/hold_check.py`` counts the violations after every routing and fails on any (``make hold-selftest`` sees it fail). It gives a count of violating paths within a clock, not a worst hold slack.

Clock crossings and resets
--------------------------

TX lane clears from sys_clk
  The TX lanes' payload registers are cleared by 14 ``sys_clk`` copies of the lane reset request, released without a synchronizer while the link holds every payload load at zero (``tx.clear_zero``, clock and reset plan). The argument assumes the request lasts at least two ``lane_clk`` periods. That holds for the host request and ``tx_ready``, but the board reset pin's pulse length comes from the board's supervisor and is assumed. The request sets the 14 copies asynchronously, and nextpnr times that set as a ``sys_clk`` path. Its release is harmless either way, but on the placements of commit ce8fff3 it was the worst ``sys_clk`` path of three seeds (9 to 10.6 ns of route, runs/full-14), so the copies should take the request without such a path. The fault monitor's relay and lane copies of the hard mute still take the monitor's reset, whose route reached 9.2 to 10.0 ns on earlier placements.

A reset of the other side reaches a crossing between clock edges
  Every crossing output that such a clear can change is a register on its own side's reset, and the FIFO's read side takes the write reset through a synchronizer (clock and reset plan). ``make crossings-card`` fails on the pattern. It leaves out the domain reset synchronizers, because the PLL locks latched on ``sys_clk`` clear the ``core_clk`` and ``qr_clk`` resets by design, and it does not follow the register link's ``link_hold``, which still clears the target end between its clock edges.

A FIFO write can be lost after the writer's clock stops through a read reset
  ``wr_full`` keeps its old value while the write clock is stopped, so the first write after the clock returns goes into a pointer still held in reset, and the next refused write is not counted (design review R2). This concerns the radio RX link and the user down link, whose writers run on the far end's clocks. It needs the far end's clock to stop, a ``core_clk`` reset during the stop and a write within two edges of the clock's return. It was shown on a copy of the FIFO outside the repository and is neither fixed nor covered by a bench.

Faults and recovery
-------------------

Host settings across a loss of the reference
  The schedule, capture setting, ``L_TX``, QR mode, sigma2 and gain are kept and read back unchanged in ``top-tb-ref``. A settings write that a lock loss interrupts ends ABORTED and can leave a mix of old and new bits. The bench's PLL model stops its outputs cleanly, so a glitching PLL output is untested (faults section of the specification).

Relock at a slot switch
  The store bench moves a relock or a reset of both domains across the readers' switch one ``core_clk`` cycle at a time, from 200 cycles before to 93 after, and no load waits in any position (runs/relock-1). The whole card runs two positions only (``top-tb-switch``). The store bench has no calibration and no real QR engine, and CI sweeps the reset every fifth cycle only.

Stopped sys_clk
  The TX link's watchdog zeroes the payload within 0.57 us of a ``sys_clk`` stop (runs/osc-stop-1). A stop shorter than the watchdog's 0.5 us leaves no trace, a PLL A unlock within 0.5 us of the stop leaves ``SYS_CLK_LOST`` clear (the unlock bits show it), and the watchdog's lost flag relies on the flip-flop's power-up value (faults section of the specification).

Short hard mute
  A hard mute of any length is held to the next slot start (design review R1, ``tx.short_mute_held``). The review's sweep of a lock glitch and a late trigger through the real fault monitor into the link over the 16 phases of a block is not written. The unit bench checks each phase with the link alone.

Realignment after a late first trigger
  The card cannot take the frame's phase before the first trigger after the reference returns, and that trigger can come up to one frame later. The first unmuted TX block then follows up to 0.92 ms after the trigger, 10.92 ms after the return, against the requirement of one frame (faults section of the specification, Recovery). The data sheet's PLL lock time of 15 ms is longer than a frame as well. The frame counter takes the loss from PLL A's lock, so a PLL A unlock with the reference running also waits for the next trigger, and a gap in the reference too short to unlock PLL A leaves the counter off by the gap until a trigger re-syncs it. No bench has either case.

Checks and models
-----------------

Listed failing checks
  ``tests/known_misses.txt`` lists two, which CI still runs: the detector's over-bound load cases, whose weight loads of 65 and 66 cycles lie outside the interface's 58-cycle bound, and ``rx-link-tb-reset``, in which ``smp_valid`` carries words already in the sample FIFO for up to three ``core_clk`` cycles after an ``rx_sclk`` reset alone asserts, where the receive-link section says it stays low.

Precoder load margin
  The precoder keeps up with weight loads of 58 cycles and fails from 59, and the weight store's own bound is 58 cycles, so there is no margin (MAC test plan).

Event counters that read zero
  Eleven of the 15 event counters read 0 in every CI run, so a swap among them would pass. In runs with resets several counters are only bounded above. ``QAM_MISSING`` and ``QAM_LATE`` read the same in ``top-tb``, so the planted swap of the two in ``top-tb-faults-counters`` (outside CI) is no longer caught and that target fails.

Interface note checks that never failed alone
  ``rx.false_carrier*`` failed only beside other planted faults, and ``ready.access`` was never reached by a fault, because the time-out stops the bench first. No check aims a frame at the cycles in which an address write lands while that frame's destination passes the parser (host test plan).

PHY management
  The MDIO master is checked against a PHY model in ``host-mdio-tb`` and through the Ethernet path in ``host-port-tb``. The top-level bench has no PHY on the card's pins, so the top-level line coverage does not reach the master.

Model checking
  The register model of the handoff runs in 107 s of its 300 s (runs/store-model-2), but its progress check with two blocks a set is not in ``make model``. Rumur's progress check finds a state that cannot progress but not a run that never does, and the model takes the crossing events without the cycle that the registered ``pulse_sync`` outputs add (bank handoff section of the specification).

Handoff set numbers
  ``det_set_num``, ``pre_set_num`` and ``qr_set_num`` are read only by the store bench, and the structural check of the handoff's outputs exempts them by name.

Capture start in the cycle of a freeze
  It is checked at the calibration unit only (``cal.freeze_start``). No top-level bench starts a capture in that cycle.

Simulation models of the ECP5 primitives
  The models of IDDRX2F, ALIGNWD, DELAYF (a 25 ps tap, assumed) and DP16KD are our own reading of the primitives and were not checked against silicon or the vendor's models. The DP16KD model and its bench (``dp16kd-model``) were written separately from the same sources, so a shared misreading would pass both. Where the sources are silent the model assumes that OCE alone enables the output register, that a chip-select mismatch holds the output and that RST clears the output with CE low. The gate-level smoke test uses a multiplier model of our own, because Yosys has none.

Gaps in unit checks
  - The weight store's one-hot copies are exact for blocks 0 to 113 only, and its check would stop a simulation on any request for blocks 114 to 127, which neither requester makes.
  - The precoder's weight cache address copies take their inputs through 7 levels (7.29 ns alone, runs/units-ooc-5).
  - ``tb_scale`` does not check the exponent when the divisor is zero, so a scale that ignored a zero divisor would pass.
  - The capture has no unit bench. ``tb_host_port`` reads it and checks the read latency of 6 ``core_clk`` cycles.

Not built
---------

The SINR report of the next release.
