# mirach-mimo

Production image of a 16-antenna, six-user TDD massive MIMO baseband card on one Lattice ECP5-85 (LFE5U-85F, speed grade 7, CABGA554). The card computes QR-MMSE weights per resource block from uplink pilots, detects the uplink users, precodes the downlink users with reciprocity correction and a global scale, and talks to a site controller over Gigabit Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst` and `spec/`), interface note, pin and bank plan, clock and reset plan, design review, test plans |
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
| `make test` | lint, model tests, unit benches, top-level benches, whole-design synthesis and packing. This is what `.ci/run` calls, followed by the planted-fault run | about 10 minutes on 15 cores |
| `make model` | the Murphi models of the bank handoff and their planted faults (rumur from apt, C compiled with `-O2 -mcx16`) | about 10 minutes |
| `make full` | full-size place and route on four seeds with ecppack, the long bench variants and the out-of-context runs | hours |

`bash .ci/run` installs what the checks use (pytest) and checks that the tools are on the path: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus and Python with NumPy.

## Status

Figures below come from the runs named beside them. Each run record names the commit or RTL it ran on. The README was last brought up to date at the commit that added runs/top-tb-1.

| Target | Bar | Best figure | Run | State |
|---|---|---|---|---|
| Uplink EVM, MMSE at 30 dB, fixed point against float64 | within 0.5 dB, every user, 2,000 blocks or more | 0.18 to 0.19 dB over 10,000 blocks | runs/evm-1 | met |
| Downlink EVM after precoding, correction and scale | within 0.1 dB (the specification's bar) | 0.02 dB; the W^H run fails by 41 to 48 dB | runs/evm-1 | met |
| QR set time with interleave rounding | 12,000 qr_clk cycles | 11,036 cycles in every mode | `qr-tb` | met |
| Weights in place after the pilot's end on air | 0.25 ms | 225.1 us with L_rx = 80 us | runs/top-tb-1 | met in simulation |
| Bank handoff model-checked before the RTL | ownership, data, order, deadlock | three models pass, seven planted faults caught | runs/store-model-1 | met |
| Pin and bank plan frozen, I/O ring placed | every port on its pin and standard | routed on seeds 1-4, every clock met | runs/io-ring-1 | met |
| QR engine out of context | 102 MHz | 86.4 MHz on the committed seed, 95.8 MHz best seed | runs/qr-ooc-9 | missed |
| core_clk units out of context | 123 MHz | detector 128.2, precoder 126.1, correction 127.5, calibration 124.1 MHz | runs/mac-ooc-1 and the unit sections | met on seed 1 |
| Link units out of context (lane_clk, rx_sclk) | 164 MHz | tx_link 150.5, up_tx 158.6, rx_link 157.8 MHz | runs/tx-ooc-1, runs/rx-ooc-1 | missed |
| Host port out of context (sys_clk) | 167 MHz | 143.4 MHz | runs/host-ooc-1 | missed |
| Precoder LUT cost | about 9,000, multipliers above 10,000 | 10,042 LUT4 with 24 MULTs | detector and precoder sections | over |
| Whole card at full size | every clock, hold, four seeds | does not fit: 95% LUT4, 99.96% slice halves, routing did not finish | runs/full-1 | missed |
| Line coverage of the top-level bench | 90% | not measured | none | open |


## Known issues

Each item is also in the specification or run record that it names.

- **The card does not fit the device at full size.** Synthesis gives about 80,000 LUT4 (95%) against the plan's 56,000, and the static placer could not spread the slices (runs/full-1). The QR engine is the main cause: 29,344 LUT4 after runs 7-9 against the plan's 16,000, mostly barrel shifters of its block-floating arithmetic. The precoder, calibration, links and host port are each somewhat over their estimates. A smaller QR datapath is the next step. No full-size Fmax, hold or bitstream figure exists yet.
- **QR engine misses its 102 MHz out-of-context target** after nine runs and more than three distinct, well-founded fixes. Best committed-seed figure 90.69 MHz (run 8), committed RTL 86.39 MHz on seed 1 and 95.79 MHz on seed 2 (runs/qr-ooc-9). Routing is 55 to 70% of each critical path. Every seed passes the real qr_clk (76.8 MHz).
- **QR engine uses 45 DP16KD** against the plan's 10, which brings the card to about 182 of 208.
- **Link and host units miss their out-of-context targets** (a third above their clocks) while clearing their real clocks by 18% or more: tx_link 150.5 MHz, up_tx 158.6 MHz, rx_link 157.8 MHz against 164 MHz, host port 143.4 MHz against 167 MHz.
- **Top-level downlink comparison fails.** The uplink is bit-exact through the pins apart from six soft symbols next to corrupted RX headers, but 4,388 TX words go missing across the uplink-to-downlink switch and the TX samples of downlink slots 4 and 5 differ from the model (``top-tb``, a listed miss, runs/top-tb-1). The cause is not found yet.
- **Card-initiated calibration is not told to the radio.** A downlink slot that calibration converts into a calibration slot is not marked ``CAL`` in the TX header, because the TX link takes ``CAL`` from the schedule only. The host's calibration request register has no input on the calibration unit, and several unit counters (TX and up-link FIFO drops, down-link missing and late vectors, clipping) have no register yet. The host port has no MDIO master.
- **Listed failing checks** (tests/known_misses.txt, still run by CI): ``top-tb`` as above, the detector's over-bound load cases (outside the interface's 58-cycle load bound), and two up-link cases (vectors queued behind late ones, and the late count of split vectors).
- **Whole-design synthesis takes about 10 minutes** of the CI run (runs/ci-1), above the plan for that step.
- **Not built yet:** top-level tests of reference loss and return and of an RF epoch change, short frames with fewer slots (frame timing has no slots-per-frame parameter, so the bench runs the first slots of a full frame), line coverage, the gate-level smoke test on the synthesized netlist, routed cross-domain delay bounds, external interface timing budgets, the SINR report of the next release.
- **nextpnr 0.11 does not report hold time** and does not time paths between clocks. No hold figure is claimed.
- **Simulation models of the ECP5 I/O primitives are our own reading** of their behaviour (IDDRX2F bit order, ALIGNWD slip, DELAYF tap of 25 ps, assumed) and were not checked against silicon.
- **Nothing watches sys_clk itself**, so a stopped sys_clk leaves the hard mute at its last value.
- **Independent benches** were written for every unit except the radio RX link (covered by the top-level receive-link bench) and the host port, whose bench was written by its designer.

