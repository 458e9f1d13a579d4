# Release 1.0 run

The release list of the requirements was run on commit 7ef3fc8 from a fresh clone with an empty build folder (`git clone`, `build` a link to an empty folder under /var/cache). Commit 7ef3fc8 holds the link FIFOs on DP16KD blocks with their output register, the TX lane clears from `sys_clk`, the lane output reset stages, the up link's header ahead of the load, the fault monitor's synchronizers without reset and the core_clk path changes of runs/paths-1. The tools were Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7`, static placer, router1), ecppack, Verilator 5.046 and Icarus 13.0.

```
make top-full          # synthesis, placement, path estimate, routing, checks and ecppack on seeds 5, 7, 2 and 9
make top-tb-full coverage top-smoke top-smoke-x pincheck qr-tb-full model-evm-full
make gate-smoke GATE_JSON=build/top/full/mimo_top.json    # the smoke test on the release netlist
```

CI ran on a fresh clone of commit fb9255b, whose RTL is that of 7ef3fc8 (runs/ci-19).

## Synthesis

```
44112 LUT4, 7790 CCU2C, 845 TRELLIS_DPR16X4, 55588 TRELLIS_FF, 181 DP16KD, 135 MULT18X18D
copy_check: 37 copies, 327 separate flip-flops PASS
resource LUT4: 64762 of 83640 (77%) PASS
resource DP16KD: 181 of 208 (87%) PASS
resource MULT18X18D: 135 of 156 (87%) PASS
```

`units.md` is the size of each unit against the requirements' estimates (`tools/unit_sizes.py`, written by `make top-full`).

## Placement estimates

Estimated Fmax in MHz from `flow/path_estimate.py`, with the endpoints over the period in brackets. core_clk needs 92.16 MHz, qr_clk 76.8, lane_clk, rx_sclk and dn_sclk 122.88, and osc_clk (sys_clk) 125.

| Seed | core_clk | lane_clk | qr_clk | osc_clk | rx_sclk | dn_sclk |
|---|---|---|---|---|---|---|
| 5 (committed) | 72.20 (272) | 75.18 (224) | 70.22 (13) | 125.53 (0) | 109.67 (6) | 122.19 (1) |
| 7 | 76.98 (382) | 85.19 (158) | 59.76 (111) | 88.31 | 116.21 | 127.65 |
| 2 | 78.97 (226) | 91.85 (122) | 69.02 (35) | 96.14 | 156.54 | 133.51 |
| 9 | 81.05 | 94.86 | 72.53 | 92.40 | 131.67 | 131.39 |

The `lane_rst` copies into the TX lanes, which led lane_clk on the placements of runs/place-3, no longer appear. lane_clk is led by the TX link's queue (read pointer copy, LUT RAM, head registers, 2 levels and 10 ns of route), the frame timing's mark window (`captured_index` into `mark_seen`) and the up link's fill control; core_clk by the detector's unit reset into its output registers (seeds 7 and 2), the weight store (seed 5) and the calibration; qr_clk by the weight store's bound merge (seed 7).

## Routing

Seed 9 finished first. Seeds 5, 7 and 2 did not finish: after 3.9 hours they had 61,638, 64,012 and 111,350 arcs left to route when the run was stopped at 07:25 UTC. Their progress was slow from the start (99,303, 94,122 and 133,362 arcs left at 05:41 UTC), and no clock, hold or crossing check ran on them, so each counts as not met.

Seed 9 routed in 6,934 s with router1 and met every clock, with 0 hold violations, every crossing within its bound and the bitstream packed:

```
clock ref_clk_in: 194.06 MHz against 30.72 MHz PASS
clock osc_clk: 133.19 MHz against 125.00 MHz PASS
clock rgmii_rxc: 197.67 MHz against 125.00 MHz PASS
clock lane_clk: 127.05 MHz against 122.88 MHz PASS
clock rx_sclk: 152.07 MHz against 122.88 MHz PASS
clock dn_sclk: 158.10 MHz against 122.88 MHz PASS
clock core_clk: 98.55 MHz against 92.16 MHz PASS
clock qr_clk: 92.28 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1975 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks, 0 reset hazards: PASS
pair osc_clk -> lane_clk: 978 endpoints (async clear, gearbox reset, held, reset sync, sync), worst 6.71 of 8.14 ns (async clear)
Info:           TRELLIS_FF:   55588/  83640    66%
Info:         TRELLIS_COMB:   68493/  83640    81%
Info:               DP16KD:     181/    208    87%
Info:           MULT18X18D:     135/    156    86%
-rw-r--r-- 1 root root 1885245 Dec 24 05:28 build/top/full/seed9/mimo_top.bit
```

| Clock | Fmax (MHz) | Worst path after routing | Logic / route (ns) |
|---|---|---|---|
| core_clk | 98.55 | correction: `pilot_antenna` into `tx_data` | 2.91 / 7.24 |
| qr_clk | 92.28 | QR engine: `sigma2_q` into `sigma_m` | 2.97 / 7.86 |
| lane_clk | 127.05 | frame timing: `captured_index` into `mark_seen` | 1.50 / 6.37 |
| osc_clk | 133.19 | host port: `sys_next` into a register group count | 1.50 / 6.01 |

The crossing closest to its bound is a TX lane clear (6.71 of 8.14 ns), a bound that the clock and reset plan keeps for the lane output clear and does not need for the payload. `placed-seed9.png` is the placement of seed 9 (`flow/placement_png.py`) and `floorplan.txt` the floorplan section of its path estimate, which the floorplan note includes.

## Simulations and checks

| Check | Result |
|---|---|
| `top-tb-full`: 20-slot frame (schedule U P C U D D U P U D P U D P U D U D P U), every clock at its rate, every domain reset in traffic | 210 passed, 0 failed, in 802 s. Weight sets complete 225.1 us after the pilot's end on air for pilot slots 1, 10, 13 and 18 and 243.4 us for pilot slot 7 (polled over the host port, so late by up to one poll), against 250 us |
| `top-tb` (CI, runs/ci-19): weight deadline | 225.1 us for pilot slots 4 and 8, against 250 us |
| `qr-tb-full` | every mode 11,036 qr_clk cycles from start to done against 12,000; 503 passed, 0 failed on each of four random starts |
| `model-evm-full` (10,000 blocks) | MMSE 0.18 to 0.19 dB from float64 against 0.5 dB; downlink 0.02 to 0.03 dB against 0.1 dB |
| `coverage` | 94.6% of 6,716 lines of the top-level bench against 90% |
| `gate-smoke` on the release netlist | RTL 12 passed, netlist 15 passed with the port trace compared, 0 failed |
| `top-smoke` (four-state, Icarus) | 12 passed, 0 failed; `top-smoke-x` failed on its planted register without reset, as it must |
| `pincheck` | 61 ports, 0 errors; the moved copy failed as it must |
| CI (runs/ci-19) | 56 passed, two listed misses, 3 of 3 planted faults caught, 23 min 2 s |

## Not run or not met

The release rule is not met: seed 9 met every clock, but the committed seed 5 did not finish routing. The next RTL was placed and routed in runs/full-14.

The out-of-context runs of `make full` were not repeated on this commit except the two links (seed 1: TX link 152.14 MHz against 164, up link 171.53 MHz). The others are in runs/units-ooc-7 and runs/units-ooc-8.
