# QR engine out-of-context run 7

Run 7 placed and routed `qr_engine` with the fix named in run 6 (`runs/qr-ooc-6`) and two more on the shared scalar multiplier, on seeds 1, 2 and 3 side by side with the same `flow/ooc.sh` command at 102 MHz. The placement picture is seed 2.

- The set constants now load the first kappa multiplier's own input registers (`k3_m_re` and a new `kmul_b`) one cycle ahead, from a registered step decode. The multiplier sees flip-flops only. The second set-constant product moves from step 13 to step 14, and kappa is ready at step 17 instead of 16, long before the first dot product.
- The three operand sets of the shared scalar multiplier (g, row scalar, column scalar) are cleared in their own registers when unused, so the multiplier input is an OR of flip-flops instead of a three-way priority select. A row and a column scalar never meet, because their sources are read in opposite phases.
- The column broadcast source is taken from the antenna lanes' first operand register, which holds the same word one cycle after the block RAM output, instead of from the block RAM output itself.

`make qr-smoke` (6 passed) and `make qr-tb` (257 passed, 0 failed, clean and random start-up) ran on this RTL before the run.

## Result

```
Info:     Total LUT4s:     34040/83640    40%
Info:      Total DFFs:     25537/83640    30%
seed 1: ERROR: Max frequency for clock 'clk': 83.79 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 86.15 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 85.64 MHz (FAIL at 102.00 MHz)
```

| | Run 6, seed 1 | Run 6, seed 3 | Run 7, seed 1 | Run 7, seed 2 | Run 7, seed 3 |
|---|---|---|---|---|---|
| Fmax (MHz) | 88.70 | 79.56 | 83.79 | 86.15 | 85.64 |
| Total LUT4s (placer count) | 34,106 | 34,106 | 34,040 | 34,040 | 34,040 |
| DFFs | 25,535 | 25,535 | 25,537 | 25,537 | 25,537 |
| MULT18X18D | 40 | 40 | 40 | 40 | 40 |
| DP16KD | 23 | 23 | 23 | 23 | 23 |
| Critical path logic / routing (ns) | 4.54 / 6.28 | 4.54 / 7.57 | 2.08 / 9.39 | 2.08 / 9.07 | 2.08 / 9.14 |

The kappa path is gone from all three seeds. Seed 3 gains 6 MHz, and seed 1 loses 5 MHz, because the path that now limits it was already just below the kappa path in run 6.

## Cause

All three seeds fail on the broadcast scalar stage: from `bcast_right` (seeds 1 and 2) or `mul_p_im` (seed 3) to `col_b_re` / `col_b_im`, ten logic stages and about 9.1 ns of routing.

```
Info:   clk-to-q  0.46  0.46 Source bcast_right_TRELLIS_FF_Q.Q
...
Info:      logic  0.21 11.29 Source bcast_re_LUT4_Z_14.F
Info:                          Sink col_b_re_TRELLIS_FF_Q_7.M
```

The stage shifts (x << 18) >> r over 53 bits, then checks that bits 52 to 16 of the result all equal its sign, then selects the saturated value. The check waits for the shift, so six shift levels, three levels of the 37-bit compare and the final select are in series. The column scalar has no spare cycle: it is needed by the lower lanes at c + 5, the cycle after it is formed.

## Fix, taken into run 8

The saturation is decided beside the shift instead of after it. floor(x 2^(18 - r)) saturates exactly when the one's complement magnitude of x reaches 2^(r - 2), and for r below 2 when x is nonzero. A 35-bit mask of the bits r - 2 and up is decoded from r in parallel with the shift, and the check is an AND-OR of the magnitude with it. Only bits 16 to 0 of the shift are then needed. The rule was compared with the old check for every r from 0 to 52 over about 500 values of x, including every power of two and its neighbours, with no difference inside the 35-bit product range.

## Not checked

Hold time was not examined.
