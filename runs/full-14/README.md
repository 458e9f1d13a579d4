# Full-size run 14: the release rule again on the path changes after release 1.0

Commit de66121 adds to the release RTL (7ef3fc8) the lane_clk changes of runs/lane-paths-1 (the TX link queue's output registers and registered pointer compares, the shadow steps as separate registers, the frame timing's mark window without carry chains, the up link's fill enables) and the core_clk and qr_clk changes of runs/core-paths-2 (the detector's outputs off the reset, the weight store's bound merge registered, the channel store's decode, the QR engine's fresh flag a cycle ahead, the calibration reset off `bound_hit`). `make test` passed on it (56 passed, two listed misses). `make top-full` ran on a fresh clone with an empty build folder, on the four seeds of the release rule, beside the routings of runs/release-1.

```
copy_check: 37 copies, 327 separate flip-flops PASS
resource LUT4: 64897 of 83640 (78%) PASS
resource TRELLIS_FF: 55812 of 83640 (67%) PASS
resource DP16KD: 181 of 208 (87%) PASS
resource MULT18X18D: 135 of 156 (87%) PASS
```

## Placement estimates

Estimated Fmax in MHz (`flow/path_estimate.py`), endpoints over the period in brackets, against the release placements of the same seeds (runs/release-1).

| Seed | core_clk | release | lane_clk | release | qr_clk | release |
|---|---|---|---|---|---|---|
| 5 | 78.02 | 72.20 | 94.95 | 75.18 | 75.26 | 70.22 |
| 7 | 60.16 | 76.98 | 92.46 | 85.19 | 69.29 | 59.76 |
| 2 | 85.99 | 78.97 | 85.19 | 91.85 | 73.41 | 69.02 |
| 9 | 61.22 | 81.05 | 89.60 | 94.86 | 71.97 | 72.53 |

The lane_clk endpoints over the period fell on every seed (TX link 46 to 97 against 105 to 143), and the paths the changes aimed at are gone, but the worst path of each seed is still the TX link's queue RAM, now from the read pointer into the parts' output registers (`queue_after_copy` into `part_out`, 2 levels and 9.7 to 10.9 ns of route): the placer puts those registers by the head, not by the RAM. core_clk is led on seeds 5, 7 and 9 by the calibration's restoring divider (`divisor` into `rem_i`, 10 to 37 levels, 12.8 to 16.6 ns estimated), which no change touched and which had been behind other paths before, and on seed 2 by the correction's slot into the calibration table's read address. qr_clk is led by the QR engine's column exponent write and its channel store read.

## Routing

The four routings ran beside those of runs/release-1 and were stopped at 07:25 UTC, after 2.3 hours, with 124,681, 143,946, 130,577 and 144,176 arcs left to route on seeds 5, 7, 2 and 9. None finished, so no clock, hold or crossing check ran on them and the release rule is not met on this commit either. The worst paths of the estimates led to commit ce8fff3 (runs/tx-queue-1, runs/cal-div-1).

## Placement of the next commit

Commit ce8fff3 moves the TX link's word queue into flip-flops and makes the calibration's dividers non-restoring, the two causes that lead above (runs/tx-queue-1, runs/cal-div-1). Its netlist (65,907 LUT4 positions, 57,333 flip-flops) was placed on the same four seeds with `make top-place` from a fresh clone of commit ede47fb, which has the same RTL, beside the routings. It was not routed.

| Seed | core_clk | lane_clk | qr_clk | osc_clk |
|---|---|---|---|---|
| 5 | 60.42 | 89.56 | 64.39 | 86.18 |
| 7 | 58.43 | 91.17 | 73.46 | 76.82 |
| 2 | 76.05 | 101.92 | 77.27 | 90.62 |
| 9 | 57.51 | 109.08 | 79.07 | 98.89 |

The queue and the dividers no longer appear among the worst paths. Against de66121, lane_clk rises on seeds 2 and 9 and falls on seeds 5 and 7, and core_clk falls on every seed. Its worst paths are now the detector's queue flag enables (`ld_done_seen` and `users_of` into `q_zero`, 15 ns of route on seeds 7 and 9), the precoder's `running` into its read antenna copies (seed 5) and the calibration's `wset_invalidate` into the weight store's readers (seed 2), and the endpoints over the period move between the scale, the user down link, the precoder, the weight store and the detector from seed to seed. On lane_clk the user up link's fill control has 318 and 461 endpoints over the period on seeds 5 and 7. On sys_clk the worst path of seeds 5, 2 and 9 is the lane reset request into the asynchronous set of the 14 TX lane clear copies (9 to 10.6 ns of route), a release that the clock and reset plan shows to be harmless but that nextpnr times within `sys_clk`, so the copies should take the request without a `sys_clk` path into their set. These are the causes for the next attempt.

`placed-seed5.png` is the placement of de66121 on seed 5 (`flow/placement_png.py`).
