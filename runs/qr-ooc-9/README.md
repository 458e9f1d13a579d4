# QR engine out-of-context run 9

Run 9 placed and routed `qr_engine` with the two fixes of run 8 (`runs/qr-ooc-8`): the `keep` attribute on the lane control registers, so that every lane has its own copy, and the scalar unit's read addresses registered a cycle ahead. Seeds 1, 2 and 3 ran side by side with the same `flow/ooc.sh` command at 102 MHz. The placement picture is seed 2. This is the committed RTL.

`make qr-smoke` (6 passed) and `make qr-tb` (257 passed, 0 failed, clean and random start-up) ran on this RTL before the run. The netlist now has eleven copies of each lane control register (for example `g_up[0]` to `g_up[7]` and `g_lo[0]` to `g_lo[2]` of `right_q`), against one per lane group in runs 4 to 8.

## Result

```
Info:     Total LUT4s:     29344/83640    35%
Info:      Total DFFs:     24261/83640    29%
seed 1: ERROR: Max frequency for clock 'clk': 86.39 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 95.79 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 94.86 MHz (FAIL at 102.00 MHz)
```

| | Run 8, seed 1 | Run 8, seed 2 | Run 8, seed 3 | Run 9, seed 1 | Run 9, seed 2 | Run 9, seed 3 |
|---|---|---|---|---|---|---|
| Fmax (MHz) | 90.69 | 89.06 | 91.67 | 86.39 | 95.79 | 94.86 |
| Total LUT4s (placer count) | 29,271 | 29,271 | 29,271 | 29,344 | 29,344 | 29,344 |
| DFFs | 23,834 | 23,834 | 23,834 | 24,261 | 24,261 | 24,261 |
| MULT18X18D | 40 | 40 | 40 | 40 | 40 | 40 |
| DP16KD | 45 | 45 | 45 | 45 | 45 | 45 |
| Critical path logic / routing (ns) | 2.49 / 8.07 | 1.66 / 9.11 | 1.25 / 9.20 | 3.31 / 7.45 | 3.69 / 5.94 | 2.75 / 7.33 |

The lane fan-out paths and the scalar unit's read path are gone from every seed. The kept registers cost 73 LUT4 positions and 427 flip-flops. Seeds 2 and 3 gain 6.7 and 3.2 MHz, while seed 1 loses 4.3 MHz on a path whose logic did not change, so the spread between seeds (about 9 MHz) is now as large as the gain of a single fix.

## Causes

Seeds 1 and 2: `k5_top_up` to `k6_shift`, the alignment stage of the dot-product combine, 21 to 27 logic stages counting the carry cells:

```
Info:   clk-to-q  0.46  0.46 Source k5_top_up_TRELLIS_FF_Q_5.Q
...
Info:      logic  0.21 11.04 Source k6_shift_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.36 11.57 Source k6_shift_TRELLIS_FF_Q_1.LSR
```

K6 compares the product's top with the upper sum's top (a 12-bit carry chain), picks the gap from one of two 12-bit subtractions, and clamps it at 41 with a third chain, all in one cycle and ending in the set input of `k6_shift`.

Seed 3: `k1_up_im` to `k2_top_up`, 15 logic stages. The bit count of the upper sum (`bitlen` of a 52-bit magnitude) ends in a 6-bit increment on a carry chain.

## Next fix, not run

Register the unclamped gap in K6 and decide the clamp in K7a, beside the shift: a gap of 41 or more (any of bits 11 to 6 set, or bits 5 to 0 at 41 or above) selects the sign fill instead of the shifted value. The shifted result is the same integer, and K6 loses one of its three carry chains. The combine's latency does not change. For K2, the increment at the end of `bitlen` can be folded into each chunk's encoder (chunk c gives 8c + top + 1 directly), which leaves the chunk select as the last step.

## Not checked

Hold time was not examined. With a seed spread of about 9 MHz, three seeds are too few to rank two RTL versions that differ by less than that.
