# mirach-mimo

Production image of a 16-antenna, six-user TDD massive MIMO baseband card on one Lattice ECP5-85 (LFE5U-85F, speed grade 7, CABGA554). The card computes QR-MMSE weights per resource block from uplink pilots, detects the uplink users, precodes the downlink users with reciprocity correction and a global scale, and talks to a site controller over Gigabit Ethernet.

## Release 1.0

The candidate for release 1.0 is the RTL of commit eb24f0b, and its ``VERSION`` register reads 0x00010000 (1.0). It adds to the first candidate (7ef3fc8, runs/release-1) the path changes of runs/lane-paths-1, runs/core-paths-2, runs/tx-queue-1, runs/cal-div-1 and runs/paths-3, and three mends of the card's recovery from timing events: the TX link holds its mute while frame timing is invalid, the reference counter loses `synced` when PLL A unlocks, and the down-link release drops a window that no release claimed, long before the next window opens. The release list of the requirements ran on it from fresh clones (runs/release-2), and CI on a fresh clone (runs/ci-22). The commits after it add documents, run records and a simulation check in the handoff, and CI passed on the last of them (runs/ci-23). Every simulation, coverage, netlist, four-state, pin and CI check of the list passed. Figures below are from eb24f0b unless a run says otherwise.

The full-size timing rule is not met. Seed 9 routed and met every clock but rx_sclk (122.49 MHz against 122.88), with 0 hold violations and the bitstream packed, and one crossing was over its bound by 0.01 ns (runs/release-2). Seeds 5, 7 and 2 did not finish routing: after 3.6 hours they had 32,888, 21,640 and 137,556 arcs left when the run was stopped at 05:02 UTC, so they count as not met. This is the third attempt to miss the rule, each on RTL changed to answer the paths of the one before (7ef3fc8, de66121 and eb24f0b), so the rule is listed as not met with its best figure, seed 9 of 7ef3fc8, which met every clock (runs/release-1), and its cause: at 79% of the LUT4 sites the seeds with poor placements did not finish routing in the 2.3 to 3.9 hours each attempt allowed, and the paths that lead move from seed to seed. The release goes on without it.

## Targets

| Target | Bar | Figure | Run | State |
|---|---|---|---|---|
| Full-size timing, release rule | every clock and hold met on the committed seed (5) and on one of seeds 7, 2 and 9, all four reported | seed 9: every clock met but rx_sclk (122.49 against 122.88 MHz), 0 hold violations; seeds 5, 7 and 2 did not finish routing (32,888, 21,640 and 137,556 arcs left after 3.6 hours); best of the three attempts seed 9 of 7ef3fc8, every clock met (runs/release-1) | runs/release-2 | not met after three attempts |
| Clock crossings listed and bounded after routing | every crossing | seed 9: all 1,990 endpoints recognised, one over its bound (the rx_sclk reset synchronizer into RX lane 6, 8.15 of 8.14 ns), no reset hazard | runs/release-2 | missed by 0.01 ns on seed 9 |
| Bitstream | packs | 1,905,254 bytes from seed 9 | runs/release-2 | met |
| Uplink EVM, MMSE at 30 dB, fixed point against float64 | within 0.5 dB, every user | 0.18 to 0.19 dB over 10,000 blocks | runs/release-2 (`model-evm-full`) | met |
| Downlink EVM after precoding, correction and scale | within 0.1 dB (the specification's bar) | 0.02 to 0.03 dB | runs/release-2 | met |
| QR set time with interleave rounding | 12,000 qr_clk cycles | 11,036 cycles in every mode | runs/release-2 (`qr-tb-full`) | met |
| Weights in place after the pilot's end on air | 0.25 ms | the 0.25 ms check passed in every whole-card run; 225.1 us (`top-tb`) and 225.1 to 243.4 us in the 20-slot run, measured on 7ef3fc8 and not printed since | runs/release-2, runs/release-1 | met in simulation |
| Full-length run at the stated rates | a 20-slot frame with every clock at its rate | 211 checks passed, 0 failed, every domain reset in traffic (`top-tb-full`) | runs/release-2 | met |
| Whole-card bench, uplink and downlink bit-exact through the pins | every check, short frames, stalls, late L2 data, link errors, resets | 202 checks with an RF relock (`top-tb`), 199 with the reference stopped (`top-tb-ref`), 179 with sys_clk stopped three times (`top-tb-osc`), 197 and 199 with a relock at a reader's switch (`top-tb-switch`), 172 with windows left unclaimed by a lane_clk and a ref_clk reset (`top-tb-unclaimed`), 158 with the reference back in mid-frame and a late trigger (`top-tb-ref-mid`), 0 failed | runs/ci-22 | met |
| Loss of the reference and of the radio's RF lock | downlink zero within one symbol, realigned within one frame of the return | TX zero 0.1 us after the loss, unmuted 921 us after the return (`top-tb-ref`) and 2,225.1 us after a return in mid-frame, on the first trigger's timing (`top-tb-ref-mid`), a hard mute of any length held to the next slot start; up to 10.92 ms when the first trigger comes a frame after the return (faults section of the specification) | runs/top-tb-3, runs/top-tb-4, runs/ci-22 | met in simulation, not in the worst case |
| Local oscillator (sys_clk) stopped | TX payload zero within one symbol, recovery within one frame, a sticky bit | last nonzero payload 0.642 us after the stop, none with the reference lost, unmuted 168.7 to 820.2 us after the return | runs/osc-stop-1 | met in simulation |
| Relock or loss of the reference at a slot switch | no load waits past the slot, bit-exact after | every cycle from 2.2 us before the switch to 1.0 us after at the weight store, longest load 59 cycles | runs/relock-1 | met in simulation |
| PHY management (MDIO) | clause 22 from registers, MDC at 2.5 MHz or less | 2.40 MHz, checked against a PHY model | doc/testplan_host.rst | met at the host port |
| Bank handoff model-checked before the RTL | ownership, data, order, deadlock, 5 minutes a model | three models pass, slowest 107 s | runs/store-model-2 | met |
| Pins | every port on its pin and standard | 61 ports, 0 errors (`pincheck`) | runs/release-2 | met |
| Line coverage of the top-level bench | 90% | 94.6% of 6,874 lines | runs/release-2, doc/coverage.rst | met |
| Smoke test on the synthesized netlist | passes | RTL 12 passed, netlist 15 passed, port trace compared, on the release netlist | runs/release-2 | met |
| Four-state run after reset (Icarus) | no unknown control output | 12 passed, 0 failed; fails on a register without reset | runs/release-2 | met |
| External interface timing budgets | every interface, assumed figures marked | written, every figure assumed | doc/io_timing.rst | written |
| CI | lint, top-level bench, synthesis and packing, three planted faults caught, about 20 minutes | 59 passed, two listed misses, 3 of 3 planted faults, 25 min 5 s beside seven routings; an unloaded run was not timed | runs/ci-23 | checks met; time over 20 minutes under load, not measured unloaded |
| QR engine out of context | 102 MHz | 99.69 MHz on seed 1 | runs/units-ooc-2 | missed by 2.3% |
| core_clk units out of context | 123 MHz | detector 145.54, precoder 133.83, correction 137.72, weight store 132.73 (qr side 125.72), handoff 192.64 MHz on seed 1 after the path changes; calibration 150.90, capture 147.95, scale 175.13, channel store 131.80 MHz before them | runs/paths-3, runs/units-ooc-7, runs/units-ooc-8 | met on seed 1 |
| Link units out of context | 164 MHz | up link 171.53, TX link 152.14 MHz on seed 1 of the release RTL; frame timing 189.25, radio RX 170.71, user down 177.02 MHz | runs/release-1, runs/units-ooc-7 | TX link missed |
| Host port out of context | 167 MHz | 166.09 MHz on seed 1 | runs/units-ooc-7 | missed by 0.5% |
| Unit sizes | the requirements' estimates, which are not a bar | card 66,024 LUT4 positions, 181 DP16KD, 135 MULT18X18D against 46,800, 147 and 110 (table below) | runs/release-2 | over the estimates |

## Unit sizes

From the synthesized netlist of the candidate (`tools/unit_sizes.py`, runs/release-2/units.md). LUT4 counts as nextpnr does (two a CCU2C, six a distributed-RAM cell). The MAC array row holds the detector and the precoder, and the calibration row the correction and the soft mute. The radio link row holds the TX link's word queue in flip-flops, about 1,100 LUT4 and 1,550 flip-flops more than the LUT RAM of release 1's first candidate. The SINR report of the next release may add a tenth to the QR engine and the weight store (about 2,200 LUT4, 9 DP16KD and 4 MULT18X18D at today's sizes), against 27 free block RAMs and 21 free multipliers.

| Unit | LUT4 | estimate | DP16KD | estimate | MULT18X18D | estimate | flip-flops |
|---|---|---|---|---|---|---|---|
| Radio link, lane deskew, antenna alignment (2) | 6,625 | 3,600 | 6 | 16 | 0 | 0 | 7,855 |
| Pilot estimator, double-buffered channel store | 1,567 | 4,200 | 38 | 38 | 0 | 0 | 338 |
| QR-MMSE systolic weight engine | 18,241 | 16,000 | 47 | 10 | 40 | 40 | 21,669 |
| Weight store, global power scaling | 3,858 | 2,200 | 39 | 38 | 2 | 4 | 2,353 |
| Complex MAC array, 16x6 per subcarrier | 20,096 | 10,000 | 6 | 4 | 78 | 54 | 9,441 |
| Reciprocity calibration, downlink correction | 6,590 | 3,000 | 10 | 4 | 15 | 12 | 5,707 |
| User link with QAM mapper (2) | 2,324 | 2,600 | 9 | 6 | 0 | 0 | 2,510 |
| Symbol snapshot capture | 886 | 1,200 | 25 | 25 | 0 | 0 | 2,289 |
| Ethernet host port, registers, frame timing | 5,602 | 4,000 | 1 | 6 | 0 | 0 | 4,984 |
| Clocks and domain resets | 200 | | 0 | | 0 | | 138 |
| Core glue between units | 31 | | 0 | | 0 | | 68 |
| Top level | 4 | | 0 | | 0 | | 10 |
| Card | 66,024 | 46,800 | 181 | 147 | 135 | 110 | 57,362 |
| Free on the LFE5U-85F | 17,616 | | 27 | | 21 | | 26,278 |

## Known issues

The detail of each is in doc/known_issues.rst or in the document named.

- **Release rule.** Not met after three attempts: seed 9 of the candidate missed rx_sclk by 0.3% and one crossing by 0.01 ns, and the committed seed 5 did not finish routing (runs/release-2, doc/known_issues.rst).
- **Placement estimates move 20 to 50% between seeds** of one netlist, and single long routes inside a unit decide each seed's worst paths, so a change is judged on few seeds. Locks of RAMs and multipliers beside their units did not help (runs/place-lock-1).
- **Synthesis relaxes every path to the card's deepest one** (11.5 levels in the QR engine), so shallow units grow deeper in the card than alone.
- **The QR engine is over its estimates** (18,313 LUT4 positions and 47 DP16KD against 16,000 and 10) and reaches 99.69 MHz alone against its 102 MHz target (runs/units-ooc-2).
- **The TX link and the host port miss their out-of-context targets** (152.14 and 166.09 MHz against 164 and 167) while clearing their real clocks.
- **Only the two transmit FIFOs use the block RAM's output register**, and Yosys and nextpnr disagree on the half order of a 36-bit read, which the inferred RAMs depend on (clock and reset plan).
- **Hold is counted, not measured as a slack** (`flow/hold_check.py`).
- **The TX lane clears assume a board reset pulse of two lane_clk periods or more**, the lane reset request reaches the set of their 14 `sys_clk` copies over a timed `sys_clk` path (up to 10.6 ns estimated, runs/full-14), and the fault monitor's hard-mute copies still take its reset (clock and reset plan, TX lane resets).
- **A FIFO write can be lost without a count** after the writer's clock stops through a read reset (design review R2). Not fixed.
- **The crossing check does not follow the register link's `link_hold`** and leaves the domain reset synchronizers out by design.
- **A settings write that a lock loss interrupts can leave a mix of old and new bits**, and a glitching PLL output is untested (faults section of the specification).
- **A relock at a slot switch is swept at the weight store only**; the whole card runs two positions (`top-tb-switch`).
- **A sys_clk stop shorter than 0.5 us leaves no trace**, and a PLL A unlock within 0.5 us of a stop leaves `SYS_CLK_LOST` clear (faults section of the specification).
- **The short-mute sweep through the real fault monitor is not written**; the link's unit bench checks each phase alone (design review R1).
- **Realignment can take up to 10.92 ms after the reference returns** when the first trigger comes a whole frame later, against one frame (faults section of the specification).
- **Two listed failing checks** (tests/known_misses.txt): the detector's over-bound load cases and `rx-link-tb-reset`.
- **The precoder keeps up with weight loads of 58 cycles and no more**, the store's own bound (MAC test plan).
- **Eleven event counters read zero in every CI run**, so a swap among them would pass, and with `QAM_MISSING` equal to `QAM_LATE` in `top-tb` the planted swap of the two is no longer caught (top-level test plan).
- **Two interface-note checks never failed on a fault of their own** (`rx.false_carrier*`, `ready.access`, host test plan).
- **The top-level bench has no PHY**, so the MDIO master is covered at the host port only.
- **Model checking leaves out** the two-block progress check and the registered `pulse_sync` cycle (bank handoff section of the specification).
- **The handoff's set numbers are unconnected** outside the store bench.
- **A capture start in the cycle of a freeze is checked at the calibration unit only.**
- **The ECP5 primitive models are our own reading** (IDDRX2F, ALIGNWD, DELAYF, DP16KD), not checked against silicon.
- **Gaps in unit checks**: the weight store's one-hot copies beyond block 113, `tb_scale`'s exponent for a zero divisor, and the capture's missing unit bench.
- **Not built yet**: the SINR report of the next release.

## Hand-off documents

| Document | Contents |
|---|---|
| doc/specification.rst, doc/spec/ | the specification of every unit, its interface timing, faults and recovery |
| doc/interface.rst, doc/interface/ | ports, registers and host protocol as seen from outside, with the outcome wherever requests meet |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan: clocks, resets, every crossing with its synchronizer and bound |
| doc/floorplan.rst | floorplan: where the units land, locked block RAMs, locks tried |
| doc/io_timing.rst | timing budgets of the external interfaces |
| doc/design_review.rst | design review of the plan and of later architecture changes |
| doc/testplan*.rst, doc/coverage.rst | test plans and coverage |
| doc/known_issues.rst | known issues of the release |


## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst` and `spec/`), interface note, pin and bank plan, clock and reset plan, floorplan, interface timing budgets, design review, test plans, known issues |
| `rtl/` | SystemVerilog of every unit; `rtl/top` holds the top level, clocks and I/O wrappers, `rtl/sim` the simulation models of the ECP5 primitives |
| `model/` | NumPy reference model, bit-exact with the RTL (`model/mimo`), and the Murphi models of the bank handoff (`model/murphi`) |
| `tests/` | unit and top-level testbenches, generated test inputs in `tests/cases`, the list of known failing checks |
| `constraints/` | the frozen LPF |
| `flow/` | synthesis, out-of-context and full-size place-and-route scripts |
| `runs/` | a record of each run that decided something, with report excerpts and a placement picture |
| `mutants/` | the planted-fault table and the checks that must catch each row |

## Commands

| Command | What it runs | Time |
|---|---|---|
| `make test` | lint, model tests, unit benches, top-level benches, whole-design synthesis and packing. This is what `.ci/run` calls, followed by the planted-fault run | about 17 minutes on 15 cores, and 19 minutes for the whole of `.ci/run` on a quiet machine (runs/ci-18), 23 minutes beside four routings (runs/ci-19, the longest check `top-tb-osc` at 754 s) |
| `make model` | the Murphi models of the bank handoff and their planted faults (rumur from apt, C compiled with `-O2 -mcx16`) | about 9 minutes beside other builds (runs/store-model-2) |
| `make full` | full-size place and route on four seeds with ecppack, the long bench variants and the out-of-context runs | hours |
| `make top-full` | the full-size run alone: synthesis, then placement (the static placer by default, `PLACER=heap` for HeAP with a timing weight of 100, `PLACER_ARGS` for other options) and its path estimate, the transmit FIFOs' block RAMs bound beside their pins before placement (`LOCK=0` to leave them free), timing-driven routing of the written placement with router1 (`ROUTE_TIMING=0` for routing without timing, `PLACED=` to route an earlier placement), clock, hold and crossing checks and ecppack on four seeds side by side (`TOP_SEEDS`, default 5, 7, 2 and 9, of which 5 is the committed seed) | two to five hours a seed: static placements that finished routed in 116 to 277 minutes (116 minutes for seed 9 of runs/release-1, 123, 214 and 233 minutes in runs/full-13), many seeds do not finish in six hours, and no HeAP placement finished routing (runs/full-7 to runs/full-13) |
| `make top-place` | synthesis, placement and path estimate on the seeds of `make top-full`, without routing (`PLACE_ONLY=1` in `flow/pnr_top.sh`) | about 20 minutes |
| `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf --json PLACED.json --no-pack --no-place --no-route -l DIR/log --run flow/path_estimate.py` | worst paths of each clock, endpoints over the clock by pair of RTL files and the spread of each unit, estimated on a placement before it is routed (doc/clocks.rst) | about a minute |
| `make coverage`, `make gate-smoke` | line coverage of the whole-card bench, and the smoke bench on the synthesized netlist (both part of `make full`) | 4 and 14 minutes |

`bash .ci/run` installs what the checks use (pytest) and checks that the tools are on the path: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus and Python with NumPy.

