# Placement locks 1: unit multipliers and block RAMs on netlist AF

Netlist AF is the RTL of commit fe182d9, the synthesized netlist of runs/place-3. Every run placed it with `flow/pnr_top.sh` and `PLACE_ONLY=1` (the static placer, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`), on seeds 5 and 7, with the transmit FIFO locks of `flow/place_lock.py` in every run. No placement was routed. The figures are from `flow/path_estimate.py`, which writes the path estimate after every placement.

## Trial locks

Each trial added one group to the pre-place script, after the transmit FIFOs. The group binds every cell of one type whose name starts with the unit's prefix, taking free sites in the row nearest the target first and the column nearest the target second, and lays the sorted names along the chosen sites in row order, so that the three multipliers of one precoder product sit side by side. The script stopped with an error if a group found no cell. The targets come from the unit centroids in the placements of netlists AE (seeds 2, 5, 7, 9) and AF (seed 5). The precoder's is its mean centroid x (53) on the nearest multiplier row, the capture's its mean centroid (85, 74) moved to midway between rows 70 and 82, and the channel store's, whose centroid moves across the die from seed to seed, a point between the QR engine's lower edge and the estimator.

| Trial | Cells | Target (x, y) | Sites taken | Motive on AE |
|---|---|---|---|---|
| mult | `u_core.u_precoder.` MULT18X18D, 24 | 53, 58 | row 58, x 26 to 79 | AE 5 had 12 of the 24 in rows 10 and 34, and 15 to 17 core_clk endpoints over the period ran from `level0_q` into the multipliers (AE 2, 5, 7) |
| cap | `u_core.u_capture.` DP16KD, 25 | 85, 76 | rows 70 and 82, x 71 to 98 | a bank's block RAM output into its `read_data` register was the worst core_clk path on AE 2, 5 and 9 (14.35 to 15.13 ns, 0 levels, 7.3 to 10.1 ns of route), with the RAMs across x 46 to 118 |
| chan | `u_core.u_chan_store.` DP16KD, 38 | 40, 58 | rows 46 and 70, x 19 to 60 | the QR engine's `ch_rd_addr` into the channel store's RAM read enables was the worst qr_clk path on AE 2, 7 and 9 (14.18 to 15.23 ns, 17 to 19 levels), with the RAMs in rows 70 and 82 or on the right |

The lock lines were the same on both seeds of each trial.

## Estimates

Estimated Fmax (MHz) with the endpoints beyond the period. The baseline is the flow as committed.

| Run | core_clk | over | lane_clk | over | qr_clk | over |
|---|---|---|---|---|---|---|
| base 5 | 73.76 | 146 | 86.76 | 247 | 61.47 | 156 |
| mult 5 | 79.64 | 104 | 85.19 | 183 | 62.99 | 54 |
| cap 5 | 69.36 | 204 | 91.26 | 271 | 63.59 | 93 |
| chan 5 | 69.33 | 78 | 87.30 | 167 | 54.40 | 190 |
| base 7 | 70.01 | 173 | 75.15 | 683 | 72.92 | 10 |
| mult 7 | 78.56 | 204 | 72.85 | 414 | 58.39 | 113 |
| cap 7 | 74.10 | 349 | 79.87 | 689 | 70.77 | 56 |
| chan 7 | 70.44 | 230 | 93.01 | 614 | 71.08 | 25 |

The baseline of seed 5 gives the same path estimate as AF 5 in runs/place-3, line for line.

No trial improves the estimate on both seeds, so none is adopted and `flow/place_lock.py` is unchanged.

- mult: the placer already puts 22 (seed 5) and 23 (seed 7) of the precoder's multipliers in row 58 on AF, and no path into or out of a precoder multiplier is over the period in either baseline. core_clk gains on both seeds, but the gain is in paths without a multiplier (the calibration's divider leaves the worst list on seed 5, and the detector's `start_taken` heads it), while qr_clk falls from 72.92 to 58.39 MHz on seed 7 and core_clk has more endpoints over the period there.
- cap: the capture's RAMs sit at x 71 to 98, yet on seed 5 a bank's RAM output into `read_data` becomes the worst core_clk path (`g_bank[13]`, 14.42 ns, 0 levels, route 9.37). That bank's RAM is at x 80, y 70, while the median of its 36 `read_data` registers is at x 81, y 49, pulled towards the OR of the banks and the capture's reader, so a compact set of RAMs does not shorten that route. core_clk loses on seed 5 and doubles its endpoints over on seed 7.
- chan: the channel store's 8 qr_clk endpoints over the period on seed 5 are gone, but the QR engine's own rise from 52 to 94 there, the weight store's `t_antenna` paths into `bound_table` stretch to 18.38 ns (route 16.05) and qr_clk falls to 54.40 MHz. On seed 7 the QR engine's read of the channel store barely moves (12.77 to 12.61 ns) and its own endpoints over rise from 10 to 25.

```
base-7 clock lane_clk: 13047 endpoints, worst 13.31 ns = 75.15 MHz, 122.88 MHz required
mult-7 clock lane_clk: 13047 endpoints, worst 13.73 ns = 72.85 MHz, 122.88 MHz required
mult-7 clock qr_clk: 34149 endpoints, worst 17.13 ns = 58.39 MHz, 76.80 MHz required
cap-5     14.42 ns   0 levels  route  9.37  logic  0.00  u_core.u_capture.g_bank[13].u_bank.mem.0.0.DOA3 -> u_core.u_capture.g_bank[13].u_bank.read_data_TRELLIS_FF_Q_33.M
chan-5    18.38 ns  13 levels  route 16.05  logic  1.88  u_core.u_weight_store.t_antenna[1]_TRELLIS_FF_Q_11.Q -> u_core.u_weight_store.bound_table.0.10$DPRAM_COMB0.WD
```

The trials also show how far the estimate moves when a few cells are pinned. No trial touches the TX link, which holds nearly all lane_clk endpoints over the period (628 of 683 in the baseline of seed 7), yet that count ranges from 414 to 689 on seed 7. A lock whose own paths are not among the worst on AF therefore cannot be judged on two seeds.

Not run: routing, the clock, hold and crossing checks after routing, seeds other than 5 and 7, and the three trials together.
