# core_clk units out of context, run 2

We placed and routed the precoder, the correction and the calibration unit alone again at 123 MHz on seed 1, with the commands of `make mac-ooc` (`flow/ooc.sh`, nextpnr-ecp5 0.11.1, `--out-of-context --placer static`), on a clean worktree of commit c09d2fd. Since runs/mac-ooc-1 the precoder has gained the zero flags, the pace to the TX link, the registered slot compares of its FIFO head and the relock give-up, and the correction the mute on a missing set. The detector was not run here, because its control nets were being changed at the same time.

| Unit | Run 1 Fmax (MHz) | Run 2 Fmax (MHz) | LUT4 | DFF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| mac_precoder | 130.0 | 125.22 | 10,128 | 3,889 | 3 | 24 |
| mac_correction | 131.1 | 127.47 | 2,464 | 1,960 | 0 | 14 |
| mac_calibration | 123.5 | 124.12 | 3,488 | 3,178 | 10 | 1 |

```
precoder     Info: Max frequency for clock 'clk': 125.22 MHz (PASS at 123.00 MHz)
precoder     Info: 2.00 ns logic, 5.99 ns routing
correction   Info: Max frequency for clock 'clk': 127.47 MHz (PASS at 123.00 MHz)
correction   Info: 3.31 ns logic, 4.54 ns routing
calibration  Info: Max frequency for clock 'clk': 124.12 MHz (PASS at 123.00 MHz)
calibration  Info: 3.57 ns logic, 4.49 ns routing
```

All three meet 123 MHz on seed 1, the precoder by 1.8% and the calibration unit by 0.9%. The precoder's critical path runs from the gated shifts into the carry chain of a partial sum (`part_im`), three quarters of it routing. The correction's and the calibration unit's run through carry chains of the rounding of t and of the remainder of a division. The precoder's 10,128 LUT4 (nextpnr's count, with carry and distributed-RAM cells) are above the plan's 9,000 and just above the 10,000 at which the plan moves part of it onto multipliers. It already uses 24, and 21 of the device's 156 are free.

![precoder placement](placed.png)

The picture is the precoder's placement, drawn by `flow/placement_png.py`.

Not run: seeds 2 and 3, the detector, and `mac_scale` alone.
