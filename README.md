# mirach-mimo

Production image of a 16-antenna, six-user TDD massive MIMO baseband card on one Lattice ECP5-85 (LFE5U-85F, speed grade 7, CABGA554). The card computes QR-MMSE weights per resource block from uplink pilots, detects the uplink users, precodes the downlink users with reciprocity correction and a global scale, and talks to a site controller over Gigabit Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst` and `spec/`), interface note, pin and bank plan, clock and reset plan, floorplan, design review, test plans |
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
| `make test` | lint, model tests, unit benches, top-level benches, whole-design synthesis and packing. This is what `.ci/run` calls, followed by the planted-fault run | about 17 minutes on 15 cores, and 19 minutes for the whole of `.ci/run` (runs/ci-18, the longest check `top-tb-osc` at 704 s) |
| `make model` | the Murphi models of the bank handoff and their planted faults (rumur from apt, C compiled with `-O2 -mcx16`) | about 9 minutes beside other builds (runs/store-model-2) |
| `make full` | full-size place and route on four seeds with ecppack, the long bench variants and the out-of-context runs | hours |
| `make top-full` | the full-size run alone: synthesis, then placement (the static placer by default, `PLACER=heap` for HeAP with a timing weight of 100, `PLACER_ARGS` for other options) and its path estimate, the transmit FIFOs' block RAMs bound beside their pins before placement (`LOCK=0` to leave them free), timing-driven routing of the written placement with router1 (`ROUTE_TIMING=0` for routing without timing, `PLACED=` to route an earlier placement), clock, hold and crossing checks and ecppack on four seeds side by side (`TOP_SEEDS`, default 5, 7, 2 and 9, of which 5 is the committed seed) | two to five hours a seed: static placements that finished routed in 123 to 277 minutes (123, 214 and 233 minutes in runs/full-13), many seeds do not finish in six hours, and no HeAP placement finished routing (runs/full-7 to runs/full-13) |
| `make top-place` | synthesis, placement and path estimate on the seeds of `make top-full`, without routing (`PLACE_ONLY=1` in `flow/pnr_top.sh`) | about 20 minutes |
| `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf --json PLACED.json --no-pack --no-place --no-route -l DIR/log --run flow/path_estimate.py` | worst paths of each clock, endpoints over the clock by pair of RTL files and the spread of each unit, estimated on a placement before it is routed (doc/clocks.rst) | about a minute |
| `make coverage`, `make gate-smoke` | line coverage of the whole-card bench, and the smoke bench on the synthesized netlist (both part of `make full`) | 4 and 14 minutes |

`bash .ci/run` installs what the checks use (pytest) and checks that the tools are on the path: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus and Python with NumPy.

## Status

Figures below come from the runs named beside them. Each run record names the commit or RTL it ran on. The README was last brought up to date after runs/top-tb-4, runs/units-ooc-7, runs/place-3 and runs/ci-18, in which CI ran clean on a fresh clone of commit 5fb3dd5 in 18 min 48 s. The current RTL (commit fe182d9) holds the fault, crossing and host-port changes: the TX side mutes without sys_clk, a short hard mute is held to the slot start, crossings register their outputs, the core_clk units leave reset together, the calibration and handoff lost their dead and idle logic, and the host port has an MDIO master. All of its benches pass (runs/top-tb-4), but it has only been placed, not routed (runs/place-3, on dea278a), and its placement estimates are below those of the RTL that met every clock (runs/full-13 AD seed 5, commit bb772bc). The release rule is not met.

| Target | Bar | Best figure | Run | State |
|---|---|---|---|---|
| Uplink EVM, MMSE at 30 dB, fixed point against float64 | within 0.5 dB, every user, 2,000 blocks or more | 0.18 to 0.19 dB over 10,000 blocks | runs/evm-2 | met |
| Downlink EVM after precoding, correction and scale | within 0.1 dB (the specification's bar) | 0.02 to 0.03 dB; the W^H run fails by 41 to 48 dB (runs/evm-1) | runs/evm-2 | met |
| QR set time with interleave rounding | 12,000 qr_clk cycles | 11,035 cycles in every mode | `qr-smoke`, runs/qr-ooc-10 | met |
| Weights in place after the pilot's end on air | 0.25 ms | 225.1 us with L_rx = 80 us | runs/top-tb-2 | met in simulation |
| Whole-card bench, uplink and downlink bit-exact through the pins | every check, short frames, stalls, late L2 data, link errors, resets | checker 201 passed in three frames of four slots with an RF relock (top-tb), 197 with the reference stopped (top-tb-ref), 178 with osc_clk stopped three times (top-tb-osc), 198 and 196 with a relock at a reader's switch (top-tb-switch), 210 in the 20-slot run with every domain reset (top-tb-full), 0 failed in each, event counters read through the register blocks | runs/top-tb-4 | met |
| Relock or loss of the reference at a slot switch | no load waits past the slot, downlink zero until a new set and table, bit-exact after | every cycle from 2.2 us before the switch to 1.0 us after, with and without a set change: longest load 59 cycles, outputs on the dropped set up to 51 cycles after the event, later slots equal to a run without the event; through the pins a relock refusing each reader's first request after its switch, data bit-exact again in slots 11 and 9 | runs/relock-1, runs/top-tb-4 | met in simulation |
| Loss of the reference and of the radio's RF lock | downlink zero within one symbol, realigned within one frame of the return | TX zero 0.1 us after the loss and 5.5 us after a relock, unmuted 921 us after the return, bit-exact again after a new calibration and pilot (runs/top-tb-3); a hard mute of any length held to the next slot start (`tx.short_mute_held`) | runs/top-tb-3, runs/top-tb-4 | met, with the limits below |
| Local oscillator (sys_clk) stopped | TX payload zero within one symbol at any phase, also with the reference lost, recovery within one frame without the host, a sticky bit | last nonzero payload 0.642 and 0.646 us after the stop alone, none with the reference lost; unmuted 168.7 to 820.2 us after the return; ``SYS_CLK_LOST`` and the unlock bits sticky | runs/osc-stop-1, runs/top-tb-4 | met in simulation |
| PHY management (MDIO) | clause 22 read and write from registers, MDC at 2.5 MHz or less | 2.40 MHz, every frame bit, turnaround and timing checked against a PHY model (`host-mdio-tb`, 36 passed) and a round trip over UDP (`host-port-tb`) | doc/testplan_host.rst | met at the host port |
| Bank handoff model-checked before the RTL | ownership, data, order, deadlock | three models pass, two of them with progress after the inputs stop, slowest 107 s of 300 s under load; 14 planted-fault builds caught | doc/spec/handoff.rst, runs/store-model-2 | met |
| Pin and bank plan frozen, I/O ring placed | every port on its pin and standard | routed on seeds 1-4, every clock met | runs/io-ring-1 | met |
| QR engine out of context | 102 MHz | 99.69 MHz on the committed seed after its reset change (runs/units-ooc-2); 103.39, 95.99 and 98.81 MHz on seeds 1 to 3 before it (runs/qr-ooc-10) | runs/units-ooc-2 | missed by 2.3% on seed 1 |
| QR engine size | plan 16,000 LUT4, 10 EBR, 40 MULT | 18,120 LUT4 positions, 47 DP16KD, 40 MULT18X18D | runs/units-ooc-2 | over the estimate |
| core_clk units and QR engine out of context | 123 MHz (core_clk), 102 MHz (qr_clk) | seed 1 on dea278a: calibration 148.02, handoff 203.00/324.04, scale 176.18, correction 156.54, estimator 159.03, detector 133.80, precoder 135.74, weight store 142.23/130.72, channel store 131.80, capture 145.24, QR engine 99.69 MHz | runs/units-ooc-7 | met on seed 1 except the QR engine |
| Precoder LUT cost | about 9,000 LUT4, part onto multipliers above 10,000 | 9,998 LUT4 with 24 MULT18X18D | runs/units-ooc-2 | over |
| Link units out of context (lane_clk, rx_sclk, dn_sclk) | 164 MHz | on dea278a: frame timing 189.25, rx_link 170.71, dn_rx 177.02 MHz on seed 1; up_tx 159.06, 161.94, 160.64 and tx_link 148.88, 154.04, 147.49 MHz on seeds 1 to 3 (162.52, 162.36, 157.73 on c70c2c5); tx_link 158.00 MHz on seed 1 of fe182d9 | runs/units-ooc-7 | frame timing and the receive links met; tx_link and up_tx missed |
| Host port out of context (sys_clk) | 167 MHz | 166.09 MHz on seed 1 of dea278a with the MDIO master (163.29 before, runs/units-ooc-3) | runs/units-ooc-7 | missed by 0.5% on seed 1 |
| Whole card at full size | every clock, hold, four seeds | runs/full-13 AD seed 5 on the RTL of bb772bc, routed in 214 minutes: core_clk 99.17 against 92.16, qr_clk 92.95 against 76.80, lane_clk 128.82, rx_sclk 137.99 and dn_sclk 154.13 against 122.88, sys_clk 132.91 against 125 MHz, all met, 0 hold violations, all 1,965 crossings within bound, bitstream packed. The current RTL is placed only: estimates on dea278a of core_clk 66.10 to 73.30 and lane_clk 73.58 to 91.80 MHz on seeds 5, 7, 2 and 9, below AD's on lane_clk on every seed; fe182d9 on seed 5: core_clk 73.76, lane_clk 86.76, qr_clk 61.47 MHz (runs/place-3) | runs/full-13, runs/place-3 | met on one seed of an earlier RTL; not routed on the current RTL; release rule not met |
| Line coverage of the top-level bench | 90% | 94.6% of 6,695 lines on eae302e (RTL of dea278a) | doc/coverage.rst | met |
| Smoke test on the synthesized netlist | passes | RTL 12 passed, netlist 15 passed with the port trace compared, on 69e8815 (RTL of dea278a) | runs/top-tb-4, doc/coverage.rst | met on dea278a |
| Four-state run after reset | no unknown control output | 12 passed, 0 failed; fails on a register without reset | `top-smoke`, `top-smoke-x` | met |
| Clock crossings listed and bounded after routing | every crossing | unrouted netlist of dea278a: all 1,975 endpoints recognised, no reset hazard (`crossings-card`, which failed with 40 hazards on c70c2c5); routed: runs/full-13 AD seed 5 (bb772bc) and AC seeds 6 and 4 (65d5c4c): all 1,965 within bound on each; runs/full-12 Z seed 2 (RTL of 92ec8f1): all 1,933 within bound; runs/full-10 P seed 1 (RTL of c2d1fe9): all 1,889 within bound; runs/full-9 K seed 4 (432f253, one hard-mute copy a TX lane) and M seed 1 (2657356): all 2,355 and 1,879 within bound; runs/full-8 seed 7 (d5a4411): 89 over, the single hard mute into lane_clk clears, 8.32 to 8.60 ns against 8.14 ns | runs/full-13, runs/full-12, runs/full-10, runs/full-9, runs/full-8 | met on every routing since 432f253; the current RTL is not routed |
| External interface timing budgets | every interface | written, every figure assumed | doc/io_timing.rst | written |


## Known issues

Each item is also in the specification or run record that it names.

- **The release rule for full-size timing is not met, and the current RTL has not been routed.** runs/full-13 AD seed 5 met every clock on the RTL of commit bb772bc, with 0 hold violations and all crossings within bound (core_clk 99.17 against 92.16, lane_clk 128.82 against 122.88 MHz), and AC seed 6 did the same on the RTL one change before. The fault, crossing and host-port changes since then (commits up to dea278a) were placed once on the four seeds of `make top-full` and not routed (runs/place-3): their estimates are below AD's on lane_clk on every seed (73.58 to 91.80 against 90.93 to 108.06 MHz) and on core_clk on three of four (66.10 to 73.30 MHz). Most lane_clk endpoints over the period are the `lane_rst` copies into the TX lanes' payload and output registers (291 to 609 endpoints, 9 to 10 ns of route through the payload clear's OR), then the TX link's queue head; the core_clk worst paths are long routes in the calibration, capture, precoder, scale and correction. The current RTL (fe182d9, with the short hard mute held) was placed on seed 5 only: core_clk 73.76, lane_clk 86.76 and qr_clk 61.47 MHz estimated, with the TX link's own paths leading on lane_clk. The cause of the drop was not isolated. AC seed 4 missed lane_clk by 0.7% (121.97 MHz, in the user up link's header CRC logic). The placer's estimates move 20 to 40% between seeds of one netlist, and a routing takes two to four hours.
- **The hard mute's crossing bound has been met on every routing since commit 432f253.** With one `sys_clk` copy of the mute a TX lane (commit 432f253), all 840 payload clears were within the 8.14 ns bound on runs/full-9 K seed 4 and M seed 1 and on runs/full-10 P seed 1, where the single mute register of runs/full-8 had 89 over. With the lane copies loaded through two relay copies (commit 714df83), all 840 were within it on runs/full-12 Z seed 2 and on the three routings of runs/full-13 (worst 6.15 ns on AD seed 5).
- **Changes are judged on a few seeds and in batches.** The placer's estimates move 20 to 50% between seeds of one netlist (runs/place-1) and by up to 13% on core_clk and a factor of ten in endpoints over between the HeAP seeds of one netlist (runs/place-2). The netlists of runs/place-2 each carry many changes at once, so no single change's effect on the card is measured. After the last changes, single long routes of 0 to 1 logic level decide the worst paths of each seed (a domain reset or a FIFO block RAM placed far from its unit), and which ones differs from seed to seed.
- **Synthesis relaxes every path to the card's deepest one.** The LUT mapper recovers area on all paths that are shorter than the card's critical path (11.5 levels in the QR engine), so units that are 5 to 8 levels deep alone reach 8 to 9 levels in the card. The deepest paths must come down together, or the mapper be given a delay target.
- **The QR engine is over its estimates and misses its out-of-context target**: 18,120 LUT4 positions against 16,000 and 47 DP16KD against 10, which brings the card to 181 of 208 block RAMs with the link FIFOs (runs/tx-ooc-3). Alone it reaches 99.69 MHz on seed 1 against 102 MHz since its reset was taken off most data registers (103.39 MHz before; the change gave 92.62 and 97.93 MHz on seeds 2 and 3, against 95.99 and 98.81), with the worst path unchanged in the broadcast-scalar saturate and normalize logic (runs/units-ooc-2). It clears the card's 76.8 MHz by 30%.
- **The transmit links and the host port miss their out-of-context targets** (a third above their clocks) while clearing their real clocks. After the fault and crossing changes the TX link reaches 148.88, 154.04 and 147.49 MHz on seeds 1 to 3 against 162.52, 162.36 and 157.73 MHz on commit c70c2c5 (runs/units-ooc-7). Its worst path now runs from the queue head through the entry stage's straddle decision, 8 LUT levels, which the changes did not touch, so the mapper is taken to have built that cone deeper; this was not traced. The user up link reaches 159.06 to 161.94 MHz on seeds 1 to 3 against 164 MHz, and the host port 166.09 MHz on seed 1 against 167 MHz. Both links now read their FIFO block RAMs through the RAM's output register (next item). Alone on seed 1 the TX link then reached 156.32 MHz and the up link 165.56 MHz, and an earlier pass on the same logic gave 160.72 and 158.10 MHz (runs/tx-ooc-3).
- **Only the two transmit links' FIFOs use the block RAM's output register, and the two tools disagree on a 36-bit read.** The Trellis timing database gives 0.78 to 0.84 ns from clock to output with the output register against 4.80 to 5.05 ns without. The two links' FIFOs instantiate DP16KD with 18-bit ports and the register, and every other RAM is inferred without it. The black-box file that the flow gives `read_slang` (cells_bb.v of Yosys's ECP5 library) declares PDPW16KD but not DP16KD, and nextpnr turns a PDPW16KD into a DP16KD with its outputs 0 to 17 on DOB and 18 to 35 on DOA (seen in the placed netlist of a one-RAM test design, not committed), while Yosys maps every 36-bit memory it infers (all of this design's) with outputs 0 to 17 on DOA. Both cannot be right for the silicon. The inferred RAMs use Yosys's mapping throughout and no PDPW16KD was committed, and the 18-bit ports of the two link FIFOs do not depend on it; the gate-level smoke test cannot show the difference, because DP16KD is a black box there, and no silicon was read (clock and reset plan).
- **Host settings across a loss of the reference** are kept (schedule, capture setting, ``L_TX``, QR mode, sigma2 and gain) and read back unchanged in `top-tb-ref`, but a settings write that a lock loss interrupts ends ABORTED and can leave a mix of old and new bits, and the bench's PLL model stops its outputs cleanly, so a glitching PLL output is untested (faults section of the specification).
- **A relock at a slot switch is swept at the weight store only.** The store bench moves a relock or a reset of both domains across the readers' switch one core_clk cycle at a time (10.85 ns), from 200 cycles before to 93 after, and no load waits in any position, so the earlier concern of a load waiting for good did not reproduce and no RTL changed (runs/relock-1). The whole card runs two positions only, each the cycle before a reader's first request after its switch, placed by forcing the core's relock input, because `EPOCH` arrives once an RX block (`top-tb-switch`). The precoder's position moved from 15 to 16 cycles when the crossings registered their outputs. The store bench has no calibration, no real QR engine and a fixed distance between the readers' switches, and CI sweeps the reset every fifth cycle only.
- **PHY management is tested against a PHY model at the host port only.** The MDIO master (registers 0x000C to 0x000F, MDC at 2.40 MHz) is checked bit by bit against a PHY model in `host-mdio-tb` and through the Ethernet path in `host-port-tb`, but the top-level bench has no PHY on the card's pins and checks only that MDC is low and MDIO at its pull-up after reset, so the top-level line coverage does not reach the master. ``VERSION`` still reads 1.0.
- **Event counters that read zero in every run cannot show a swap.** The top-level bench reads all 15 event counters and the five stream counters through the register blocks and compares them with counts from the scenario, exactly in runs without resets and within bounds otherwise. Eleven of them (``READER_ERRORS``, ``EST_DROPS``, ``SETS_DISCARDED``, ``DET_OVERRUNS``, ``PRE_DROPPED``, ``PRE_OVERFLOWS``, ``TX_CLIPPED``, ``CAL_FAILURES``, ``TX_FIFO_DROPS``, ``UP_FIFO_DROPS``, ``QAM_UNMATCHED``) read 0 in every CI run, so a swap among them, or one wired to an event that never happens, would pass. In runs with resets several counters are only bounded above by 2^32 - 1. In the 4-slot frames of `top-tb` and `top-tb-ref`, ``QAM_MISSING`` counts two vectors beyond the late window in the first downlink slot released, a calibration slot that follows a window nothing claimed; the cause was not confirmed, and a data slot in that place would lose them (top-level test plan).
- **Interface note checks that never failed on their own.** The gaps of the note are settled, each with a check (host test plan). Three of the new checks were not seen to fail on a fault of their own: ``rx.false_carrier*`` failed only beside other planted faults, and ``ready.access`` was never reached by a fault, because the time-out stops the bench first. No check aims a frame at the few cycles in which an address write lands while that frame's destination passes the parser; the note tells the host to wait for the write's reply.
- **The precoder keeps up with weight loads of 58 cycles but not more.** Its specification takes the detector's 63-cycle load requirement, but the downlink bench with a paced store passes at 58 cycles and fails from 59 (`tx.data` and `tx.host_mute` on the last group of slots 7 and 8, and from 61 cycles also `pre.pace` and `tx.complete`), before and after the load-done was registered on entry (MAC test plan). The weight store's own bound is 58 cycles, so the precoder meets it with no margin.
- **Listed failing checks** (tests/known_misses.txt, still run by CI): the detector's over-bound load cases, whose weight loads of 65 and 66 cycles lie outside the interface's 58-cycle bound, and `rx-link-tb-reset`, in which ``smp_valid`` carries words already in the sample FIFO for up to three core_clk cycles (25.6 ns) after an rx_sclk reset alone asserts, where the receive-link section says it stays low. That was one cycle before the FIFO's read side took the write reset through a synchronizer.
- **Model checking leaves two things out.** The register model of the handoff now runs in 107 s of its 300 s with any core inputs in one cycle (runs/store-model-2), but its progress check with two blocks a set (165 s once under load) is not in `make model`, Rumur's progress check finds a state that cannot progress but not a run that never does, and the model still takes the crossing events from the toggles, without the cycle that the registered ``pulse_sync`` outputs add (bank handoff section of the specification).
- **Not built yet:** the SINR report of the next release.
- **Hold is counted, not measured as a slack.** nextpnr 0.11 checks hold with clock skew on the ECP5 (it reports violations on a shift register clocked through the fabric), and `flow/hold_check.py` counts them after every routing of `make top-full` and fails on any (`make hold-selftest` sees it fail). The three routings of runs/full-7 had 0 violations. The check gives a count of violating paths, not a worst hold slack, and covers paths within a clock only.
- **A reset of the other side reaches a crossing between clock edges, but only one register takes it.** Every crossing's outputs that such a clear can change (``dst_pulse`` and ``src_busy`` of ``pulse_sync``, ``wr_full`` and ``wr_drop`` of ``async_fifo``) are registers on their own side's reset, and the FIFO's read side takes the write reset through a synchronizer, so the units that copy ``pre_slot_start_early`` or ``pre_freeze_early`` can no longer disagree on one event after a ``lane_clk`` reset alone (clock and reset plan). Every event arrives one cycle later than before. `make crossings-card` fails on the pattern and found 40 such flip-flops on the netlist of c70c2c5 and none on the current one. The check leaves the domain reset synchronizers out, because the PLL locks latched on ``sys_clk`` clear the ``core_clk`` and ``qr_clk`` resets by design. The register link's ``link_hold`` still clears the target end between its clock edges and is not followed by the check.
- **A FIFO writer whose clock stops through a reset of the read side can lose a write without a count** (design review R2). ``wr_full`` keeps its old value while the write clock is stopped, so the first write after the clock returns goes into a pointer still held in reset, and the next refused write is not counted. This concerns the radio RX link and the user down link, whose writers run on the far end's clocks, and by reading the relock event of ``pulse_sync``. It needs the far end's clock to stop, a ``core_clk`` reset during the stop and a write within two edges of the clock's return. It was shown in a simulation of a copy of the FIFO outside the repository and is not fixed or covered by a bench.
- **The handoff's set numbers are still unconnected.** ``det_set_num``, ``pre_set_num`` and ``qr_set_num`` are read only by the store bench, and the structural check of the handoff's outputs exempts them by name. The calibration and handoff changes (capture cut, idle engine, removed outputs) were placed alone on one seed.
- **A capture start in the cycle of a freeze is checked at the unit only.** Such a start withdraws a waiting table from that freeze, which keeps the active table (calibration section of the specification). The case "calibration freeze start" of `mac-tb-calibration` checks it (`cal.freeze_start`), and it failed on the unit before the change. No top-level bench starts a capture in that cycle, and the changed unit was placed alone on one seed only.
- **Simulation models of the ECP5 I/O primitives are our own reading** of their behaviour (IDDRX2F bit order, ALIGNWD slip, DELAYF tap of 25 ps, assumed) and were not checked against silicon. Until this change the DELAYF and DELAYG models lost pad edges under Verilator whenever their delay was longer than a bit (81 taps), because an intra-assignment delay ran as a wait; each edge is now scheduled on its own (`delay-model` fails on the old form). The top-level benches that passed before with the old model pass with the new one. The radio RX link's independent bench builds its lanes on a delay line of its own and does not exercise `lvds_rx_lane`. The gate-level smoke test uses a multiplier model of our own, because Yosys has none.
- **A stopped sys_clk is caught on the TX side, with limits.** The TX link's watchdog on a sys_clk heartbeat zeroes the payload within 0.57 us, and a loss of PLL lock resets the TX start-up sequence and the PLL domains without a sys_clk edge (faults section of the specification, `top-tb-osc`, runs/osc-stop-1: last nonzero payload 0.642 us after the stop, none with the reference lost at the same time). A stop shorter than the watchdog's 0.5 us leaves no trace, a PLL A unlock within 0.5 us of the stop leaves ``SYS_CLK_LOST`` clear (the unlock bits show it), the bench's PLL model stops its outputs cleanly on unlock, and the watchdog's lost flag relies on the flip-flop's power-up value. None of these paths has been routed.
- **A hard mute is now held to the next slot start however short its fault** (design review R1). The TX link keeps every cycle of the mute until a block load has taken it and loads zero while the mute synchronizer is set, and the fault monitor holds ``hard_mute`` 272 ns after its sources clear (`tx.short_mute_held`, `host-fault-tb`). A mute seen in the last block before a slot start now holds through the whole next slot. The review's sweep of a lock glitch and a late trigger through the real fault monitor into the link over the 16 phases of a block is not written, and the unit bench checks each phase with the link alone. The added load gating shares the payload registers' load multiplexer with the header's mute bit and was placed on the card once (runs/place-3).
- **A reference that returns in the middle of a frame leaves the frame counter off by the outage until the next trigger**, and the TX link then sends blocks at the wrong positions (3,879 blocks off their slot position in a version of the stopped-oscillator scenario, faults section of the specification). The committed scenarios return the reference 1 us before a trigger, as `top-tb-ref` does, so no bench fails on it.
- **The TX lanes take no copy of `lane_rst`.** Their payload clears come from `sys_clk` copies of the lane reset request, released while the link holds every load at zero (`tx.clear_zero`), and their output resets from the end of the lane_clk chain through a group and a lane stage (clock and reset plan, TX lane resets). The up link's header CRC is registered ahead of the load, and the fault monitor's level synchronizers take no reset. The card was not placed with these changes, so their effect on the paths of runs/place-3 and runs/full-13 is not known (runs/resets-1).
- **Gaps in the checks added with the earlier timing changes.** The weight store's one-hot copies are exact for blocks 0 to 113 only, and its check would stop a simulation on any request for blocks 114 to 127, which neither requester makes (they ask for 0 to 99). The precoder's weight cache address copies take their inputs through 7 levels (7.29 ns in the unit alone), one more than before (runs/units-ooc-5). The QR engine reads the row source's fresh flag a cycle ahead and takes over a flag write of that cycle, but no bench run reaches such a write, so that part is not exercised (runs/core-paths-2).
- **The detector's queue and the weight store's readers decide the card's core_clk figure.** After the reset and store changes of runs/core-paths-2 the worst estimated core_clk path on seeds 5 and 7 runs from the loader decision or the queue's write side into the enables of the queue's flags, 6 and 7 LUT levels with 12 ns of route (72.96 and 71.50 MHz estimated). On seed 2 it runs from the handoff's ``n_pre_valid`` into the weight store's read plan (70.71 MHz). The changed card was placed on those three seeds only and was not routed.
