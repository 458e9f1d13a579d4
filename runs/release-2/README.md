# Release 1.0, run 2

The release list of the requirements ran on commit eb24f0b from fresh clones with empty build folders (`git clone`, `build` a link to an empty folder under /var/cache). Commit eb24f0b holds the three recovery mends (the TX link's mute held while frame timing is invalid, the reference counter's loss of `synced` on a PLL A unlock, the down-link release's drop of an unclaimed window and the lapse of a claim with its window) and the path changes of runs/paths-3 without the lane clear relays. Later commits change documents and run records only. The tools were Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7`, static placer, router1), ecppack, Verilator 5.046 and Icarus 13.0.

```
make top-full          # synthesis, placement, path estimate, routing, checks and ecppack on seeds 5, 7, 2 and 9
make -j3 -k top-tb-full coverage top-smoke pincheck qr-tb-full model-evm-full
make top-smoke-x
make gate-smoke GATE_JSON=build/top/full/mimo_top.json    # the smoke test on the release netlist
```

The same `make top-full` ran beside it on commit 2e4e45d, the recovery mends without the path changes, so that the path changes were judged on the same four seeds and the same day (figures marked 2e4e45d below). CI ran on both (runs/ci-21, runs/ci-22). A first `make top-full` of the mends (commit a207397, before the claim lapse) was stopped after about 45 minutes of routing, when the claim lapse changed the RTL, with 108,923, 68,086, 51,690 and 161,366 arcs left on seeds 5, 7, 2 and 9.

## Synthesis

```
copy_check: 41 copies, 385 separate flip-flops PASS
resource LUT4: 66024 of 83640 (79%) PASS
resource TRELLIS_FF: 57362 of 83640 (69%) PASS
resource DP16KD: 181 of 208 (87%) PASS
resource MULT18X18D: 135 of 156 (87%) PASS
```

2e4e45d has 65,947 LUT4 positions and 57,352 flip-flops. `units.md` is the size of each unit against the requirements' estimates (`tools/unit_sizes.py`, written by `make top-full`).

## Placement estimates

Estimated Fmax in MHz from `flow/path_estimate.py`, eb24f0b first and 2e4e45d after the slash. core_clk needs 92.16 MHz, qr_clk 76.8, lane_clk, rx_sclk and dn_sclk 122.88, and osc_clk (sys_clk) 125.

| Seed | core_clk | lane_clk | qr_clk | osc_clk | rx_sclk | dn_sclk |
|---|---|---|---|---|---|---|
| 5 (committed) | 72.88 / 49.43 | 80.36 / 94.22 | 74.99 / 67.48 | 101.75 / 73.17 | 96.25 / 143.53 | 126.74 / 133.89 |
| 7 | 72.55 / 49.60 | 108.96 / 107.30 | 72.30 / 82.05 | 89.43 / 116.06 | 129.25 / 109.02 | 125.20 / 107.24 |
| 2 | 67.37 / 60.18 | 102.44 / 109.75 | 75.62 / 75.93 | 81.72 / 87.21 | 135.26 / 116.43 | 142.27 / 134.79 |
| 9 | 82.27 / 68.73 | 108.96 / 100.98 | 74.07 / 72.15 | 104.01 / 89.48 | 90.21 / 152.88 | 123.03 / 152.30 |

The path changes raise core_clk on every seed, by 7 to 23 MHz, and the other clocks move both ways. On eb24f0b core_clk is led by the weight store's `pre_freeze` into the bound data (seed 5), the detector's `step_pilot` into `start_taken` (seed 7), a capture bank's RAM output (seed 2) and the calibration's `wset_invalidate` copy (seed 9). lane_clk is led by the TX link's FIFO read enable on seed 5 (12.44 ns, 11.36 of them route) and by its load copy into the queue on the others, and rx_sclk on seeds 5 and 9 by the RX link's read and alignment logic, which no change touched.

## Routing

Seed 9 routed in 9,145 s with router1 on a machine loaded by seven other routings and the simulations below. It met every clock but rx_sclk, held 0 hold violations and packed its bitstream, and one crossing was over its bound by 0.01 ns, so it is not met:

```
clock ref_clk_in: 189.83 MHz against 30.72 MHz PASS
clock osc_clk: 129.28 MHz against 125.00 MHz PASS
clock rgmii_rxc: 198.37 MHz against 125.00 MHz PASS
clock lane_clk: 127.08 MHz against 122.88 MHz PASS
clock rx_sclk: 122.49 MHz against 122.88 MHz FAIL
clock dn_sclk: 149.12 MHz against 122.88 MHz PASS
clock core_clk: 96.69 MHz against 92.16 MHz PASS
clock qr_clk: 82.43 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
FAIL  over bound reset sync osc_clk -> rx_sclk  u_clocks.u_rx_rst.arst_LUT4_Z_C_TRELLIS_FF_Q.Q -> u_core.u_rx_link.u_front.g_lane[6].u_lane.rst_TRELLIS_FF_Q.LSR  8.15 ns of 8.14 ns
crossings: 1990 endpoints (routed), 0 unrecognised, 1 over bound, 0 unparsed cells, 0 unknown clocks, 0 reset hazards: FAIL
Info:           TRELLIS_FF:   57362/  83640    68%
Info:         TRELLIS_COMB:   69759/  83640    83%
-rw-r--r-- 1 root root 1905254 Dec 25 04:04 build/top/full/seed9/mimo_top.bit
```

| Clock | Fmax (MHz) | Worst path after routing | Logic / route (ns) |
|---|---|---|---|
| core_clk | 96.69 | precoder: `group_start` into `read_buffer_copy` | 2.08 / 7.80 |
| qr_clk | 82.43 | QR engine: `sigma2_q` into `sigma_m` | 2.64 / 9.03 |
| lane_clk | 127.08 | TX link `head` into the lane register block's read word | 1.93 / 5.48 |
| rx_sclk | 122.49 | RX link lane 0: the `alignwd` logic into itself | 1.04 / 6.66 |
| osc_clk | 129.28 | host port: receive FIFO output into `mac_differs` | 0.83 / 6.44 |

Both misses are in the radio RX link, which no change of this release touched: a path inside one lane's word alignment whose route took 6.66 ns, and the `rx_sclk` reset synchronizer's release into lane 6, one of the crossings the clock and reset plan bounds at one `lane_clk` period (8.14 ns). On release-1 seed 9 the same clock reached 152.07 MHz, so we read both as the routing's spread on a full die and not as a path the RTL makes long.

Seeds 5, 7 and 2 did not finish. After 3.6 hours they had 32,888, 21,640 and 137,556 arcs left to route when the run was stopped at 05:02 UTC, so no clock, hold or crossing check ran on them and each counts as not met. On 2e4e45d, without the path changes, seed 7 routed and missed core_clk (69.21 MHz against 92.16) with every other clock met, and seeds 5, 2 and 9 had 159,631, 19,827 and 56,624 arcs left at the same stop.

`placed-seed9.png` is the placement of seed 9 (`flow/placement_png.py`) and `floorplan.txt` the floorplan section of its path estimate.

## Simulations and checks

| Check | Result |
|---|---|
| `top-tb-full`: 20-slot frame, every clock at its rate, every domain reset in traffic | 211 passed, 0 failed, 10 ms simulated in 908 s of wall time |
| `qr-tb-full` | every mode 11,036 qr_clk cycles from start to done against 12,000; 503 passed, 0 failed |
| `model-evm-full` (10,000 blocks) | MMSE 0.18 to 0.19 dB from float64 against 0.5 dB; downlink 0.02 to 0.03 dB against 0.1 dB |
| `coverage` | 94.6% of 6,874 lines of the top-level bench against 90%; 97 passed, 0 failed; the empty and truncated files failed as they must |
| `gate-smoke` on the release netlist | RTL 12 passed, netlist 15 passed with the port trace compared, 0 failed |
| `top-smoke` (four-state, Icarus) | 12 passed, 0 failed; `top-smoke-x` failed on its planted register without reset, as it must |
| `pincheck` | 61 ports, 0 errors; the moved copy failed as it must |
| CI (runs/ci-22) | 59 passed, two listed misses, 3 of 3 planted faults caught, 33 min 31 s under load |

The same list passed on 2e4e45d (top-tb-full 211 passed, coverage 94.6% of 6,838 lines, gate-smoke 12 and 15 passed, the same qr-tb-full and model-evm-full figures, runs/ci-21). The whole-card benches check the 0.25 ms weight bar but print no time when it passes, so the weight times of runs/release-1 were not measured again.

## Not run or not met

The release rule is not met: no seed met every clock, and the committed seed 5 did not finish routing. This is the third full-size attempt on RTL changed to answer the paths of the one before (runs/release-1, runs/full-14, this run) to miss the rule. `make top-tb-faults-counters` (outside CI) was run on 2e4e45d and caught one of its two planted swaps, because `QAM_MISSING` and `QAM_LATE` now read the same in `top-tb`. The out-of-context runs of `make full` were not repeated on this commit except those of runs/paths-3.
