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

The four routings ran beside those of runs/release-1 and were stopped at 06:42 UTC, after 1.5 hours, with 142,893, 159,219, 148,710 and 152,368 arcs left to route on seeds 5, 7, 2 and 9. None finished, so no clock, hold or crossing check ran on them and the release rule is not met on this commit either. The worst paths of the estimates led to commit ce8fff3 (runs/tx-queue-1, runs/cal-div-1).
