# QR engine out-of-context run 6

Run 6 placed and routed the committed `qr_engine`, with the two fixes of run 5 (`runs/qr-ooc-5`), on seeds 1 and 3 side by side with the same `flow/ooc.sh` command at 102 MHz. Seed 2 was not started, to leave a core for the unit bench on the same RTL.

## Result

```
Info:     Total LUT4s:     34106/83640    40%
Info:      Total DFFs:     25535/83640    30%
seed 1: ERROR: Max frequency for clock 'clk': 88.70 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 79.56 MHz (FAIL at 102.00 MHz)
```

| | Run 5, seed 1 | Run 5, seed 3 | Run 6, seed 1 | Run 6, seed 3 |
|---|---|---|---|---|
| Fmax (MHz) | 73.11 | 79.32 | 88.70 | 79.56 |
| Total LUT4s (placer count) | 34,122 | 34,122 | 34,106 | 34,106 |
| DFFs | 25,508 | 25,508 | 25,535 | 25,535 |
| MULT18X18D | 40 | 40 | 40 | 40 |
| DP16KD | 23 | 23 | 23 | 23 |
| Critical path logic / routing (ns) | 5.31 / 7.91 | 3.55 / 8.60 | 4.54 / 6.28 | 4.54 / 7.57 |

Both seeds pass qr_clk (76.8 MHz), the committed seed with 15% to spare, and both miss the 102 MHz target.

## Cause

Both seeds: `init_step` to `k4_p_re`, six logic stages. The set constants borrow the first kappa multiplier, and the borrow is decoded from the step counter (`init_step == 10`, `== 13`) and selects the multiplier's operands in the same cycle as the product. This path is live only in the first 15 cycles of a set, but it is a real single-cycle path as written.

## Next fix, not run

Register the borrow decode and both operands one cycle ahead (steps 9 and 12), so that the multiplier sees flip-flops behind a two-way select, as the lanes' multipliers do.

## Not checked

Seed 2 was not run. Hold time was not examined.
