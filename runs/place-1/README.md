# Placements of the whole card and their path estimates

Run 4 routed one seed of the card, with the routing not timing-driven, and left core_clk, sys_clk and lane_clk missing. This record holds the twelve placements made since, compared on the placer's own Fmax estimate and on `flow/path_estimate.py`, before any of them was routed. Their routings are in runs/full-5 and runs/full-6.

All placements: nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf`, through `flow/pnr_top.sh` (`make top-full`) except heap-1, heap-tw40 and heap-tw100, which were started by hand with the same options, `--placer heap` and the timing weight named below (`PLACER_ARGS` now passes such options through `make top-full`). Synthesis by `flow/synth_top.sh`.

| Placement | RTL commit | Netlist (LUT4 / FF / DP16KD / MULT) | Placer | Seeds |
|---|---|---|---|---|
| A | dc63f9f (checked out at 03ecb0a) | 64,853 / 54,624 / 178 / 135 | static | 1 to 4 |
| B | abff01c | 64,960 / 53,987 / 178 / 135 | static | 1 to 3 |
| heap-1 | abff01c (netlist of B) | as B | heap | 1 |
| C | f834fa2 (checked out at e4418be) | 64,967 / 53,936 / 178 / 135 | heap | 1, 2 |
| heap-tw40, heap-tw100 | f834fa2 (netlist of C) | as C | heap, `--placer-heap-timingweight 40` and `100` (nextpnr's default is 10) | 1 |

Static placement took about 13 minutes a seed (549 s of it simulated-annealing refinement on A seed 1), heap about 17 minutes (338 s HeAP and 532 s refinement on heap-1).

## Placer estimates (MHz)

| Placement | core_clk (92.16) | sys_clk (125) | lane_clk (122.88) | qr_clk (76.8) | rx_sclk (122.88) | dn_sclk | eth_rx_clk | ref_clk |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 61.58 | 83.77 | 72.08 | 61.04 | 116.00 | 148.06 | 184.13 | 194.29 |
| A seed 2 | 54.76 | 103.52 | 81.69 | 67.37 | 156.37 | 143.84 | 143.10 | 180.12 |
| A seed 3 | 43.85 | 60.69 | 73.55 | 66.52 | 143.10 | 158.53 | 154.44 | 119.88 |
| A seed 4 | 42.53 | 80.26 | 95.54 | 59.75 | 133.60 | 180.12 | 218.39 | 91.17 |
| B seed 1 | 51.37 | 61.43 | 85.14 | 67.67 | 128.63 | 138.99 | 245.94 | 152.28 |
| B seed 2 | 46.78 | 64.28 | 87.80 | 74.10 | 127.55 | 148.50 | 240.85 | 109.61 |
| B seed 3 | 49.24 | 89.43 | 84.09 | 56.80 | 128.72 | 124.18 | 269.83 | 138.77 |
| heap-1 | 40.94 | 104.84 | 103.19 | 71.23 | 130.45 | 170.53 | 197.82 | 226.45 |
| C seed 1 | 49.71 | 85.78 | 87.76 | 73.22 | 126.41 | 170.53 | 191.83 | 233.97 |
| C seed 2 | 48.51 | 70.30 | 82.82 | 65.40 | 117.94 | 182.45 | 233.97 | 246.31 |
| heap-tw40 | 48.01 | 94.86 | 75.52 | 79.19 | 157.38 | 159.18 | 233.97 | 264.83 |
| heap-tw100 | 52.88 | 98.84 | 92.36 | 94.06 | 148.30 | 143.02 | 259.88 | 259.88 |

The seed moves every clock by 20 to 50%, more than any change between A, B and C. On run 4's seed 4 placement the routed Fmax (routing not timing-driven) was 0.99 to 1.26 times these estimates.

## What limits the estimates

`flow/path_estimate.py` on B seed 2 reproduces the placer's figures (46.78, 64.28, 87.80, 74.02 MHz for core, sys, lane and qr). Endpoints over their clock period, by the RTL files of the source and the sink cell (largest groups):

```
over 92.16 MHz:    561 endpoints  rtl/common/pulse_sync.sv -> rtl/mac/mac_calibration.sv
over 92.16 MHz:    479 endpoints  rtl/store/handoff.sv -> rtl/store/weight_store.sv
over 92.16 MHz:    165 endpoints  rtl/mac/mac_precoder.sv -> rtl/mac/mac_mult.sv
over 122.88 MHz:   881 endpoints  rtl/top/reset_sync.sv -> rtl/link/tx_link.sv
over 122.88 MHz:    96 endpoints  rtl/link/up_tx.sv -> rtl/link/up_tx.sv
over 125.00 MHz:   166 endpoints  rtl/host/host_exec.sv -> rtl/regs/regs_sys.sv
over 125.00 MHz:    86 endpoints  rtl/host/host_port.sv -> rtl/host/host_exec.sv
```

The worst core_clk path of B seed 2, traced (`PATHS_TRACE`), with the tile of each cell:

```
 21.37 ns   6 levels  route 19.67  logic  1.25  u_core.u_rx_link.u_relock.dst_seen -> u_core.u_calibration.part CE
        0.46  u_core.u_rx_link.u_relock.dst_seen_TRELLIS_FF_Q.Q (X59,Y77)
        1.38  u_core.u_calibration.fault_LUT4_Z.F (X61,Y77)
        4.28  u_core.u_calibration.fault_LUT4_D.F (X71,Y65)
        8.47  u_core.u_calibration.capture_cut_LUT4_C_1.F (X116,Y65)
       12.07  u_core.u_calibration.div_run_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_C.F (X122,Y53)
       21.37  u_core.u_calibration.part_TRELLIS_FF_Q_1.CE (X53,Y7)
```

The relock event and the unit's reset and fault decode fan out over a calibration unit that spans 35 x 43 tiles for its middle 80% of cells. The spread of the larger units on the same placement (cells, mean Manhattan distance from their centroid, and the width x height in tiles that holds the middle 80% in x and in y; the die is about 126 x 95 tiles):

```
rtl/mac/mac_detector.sv            4964 cells   33.1   62 x  46
rtl/qr/qr_lane.sv                  4073 cells   41.3   90 x  44
rtl/store/weight_store.sv          2785 cells   47.9   91 x  41
rtl/mac/mac_correction.sv          2117 cells   30.3   67 x  28
rtl/mac/mac_calibration.sv         2115 cells   27.4   35 x  43
rtl/mac/mac_precoder.sv            1467 cells   25.1   56 x  29
rtl/host/host_exec.sv               661 cells   27.8   33 x  57
```

The placements fill the die evenly (runs/full-6 shows static B seed 1; placed.png here shows heap C seed 1: each square one tile, its red level the share of its logic sites in use, blue squares used block RAMs and multipliers), so each unit is spread over a large part of it, and a control signal that leaves one unit, or drives many enables and clears in its own, crosses a third to a half of the die. The paths that fail are of that kind: a few levels of logic (1 to 10) and 10 to 20 ns of estimated routing. What was done about them between A, B and C, and what it changed:

- B: the correction's `cb s'` multipliers on their own registers (its stage-6 path of A seed 1, 16.24 ns, is gone from B).
- C: the correction's `c_m b` multipliers on their output registers, the calibration's fault registered, the user down release's slot decisions registered. On C seeds 1 and 2 the worst core_clk path is still `rtl/timing/frame_timing.sv -> rtl/link/dn_rx_release.sv` (20.12 and 20.61 ns), now with 2 levels of logic and 19.2 to 19.7 ns of estimated routing, because the release sits far from the frame timing; the largest group over the period is the calibration unit's reset (`rtl/top/reset_sync.sv -> rtl/mac/mac_calibration.sv`, 376 and 641 endpoints). A local copy of that reset was tried and taken out again: the calibration bench requires the unit to take an operation in the first cycle after its reset.

A timing weight of 100, on one seed only, gave the best qr_clk estimate of all twelve placements (94.06 MHz, above its clock), and sys_clk and lane_clk within 6 and 11% of the best (heap-1). Its worst core_clk path is still the frame timing to the user down release (18.91 ns, 18.03 ns of it routing); the next ones are at 14.8 ns and below (the global scale's multiplier, the release's own slot logic, the detector's weight cache).

No placement reaches an estimate from which all clocks could be expected to meet after routing. Registering each control signal where it enters a unit, a local copy of each domain reset in the larger units, and a floorplan that keeps each unit together are the changes that the estimates point to; none is made yet.

![placement, C seed 1 (heap)](placed.png)
