# QR engine out-of-context run 2

Run 2 placed and routed `qr_engine` with the fixes listed in run 1 (`runs/qr-ooc-1`), at 102 MHz on seeds 1 and 2 side by side, with the same `flow/ooc.sh` command. Two runs between 1 and 2 were stopped during placement, each time because a further change had already superseded them, and they left no figures.

## Result

```
Info:     Total LUT4s:     33635/83640    40%
Info:      Total DFFs:     24648/83640    29%
seed 1: ERROR: Max frequency for clock 'clk': 62.72 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 60.82 MHz (FAIL at 102.00 MHz)
```

| | Run 1 | Run 2, seed 1 | Run 2, seed 2 |
|---|---|---|---|
| Fmax (MHz) | 40.97 | 62.72 | 60.82 |
| Total LUT4s (placer count) | 44,281 | 33,635 | 33,635 |
| TRELLIS_COMB | 45,245 | 34,567 | 34,567 |
| DFFs | 22,558 | 24,648 | 24,648 |
| MULT18X18D | 40 | 40 | 40 |
| DP16KD | 25 | 25 | 25 |
| Critical path logic / routing (ns) | 8.92 / 15.03 | 2.85 / 12.64 | 4.11 / 11.87 |

## Causes

- Seed 1: `ed_amt_up[4]` to `g_up[4].u_lane.al_p_im`, 18 logic stages and 12.64 ns of routing. The update shift amount is one register in the engine that drives the align shifter of all eight antenna lanes, about 600 loads spread over the die.
- Seed 2: `mul_e_q` to `col_b_re`. The broadcast shift amount was computed from the exponent in the same cycle as the 53-bit shift and the saturation check.

Both are fan-out and depth problems in control paths, not in the arithmetic.

## Fixes, taken into run 3

- Every lane registers its own copy of the operand-select, update and weight-phase controls. The engine issues them one cycle earlier, so the lane timing is unchanged, except that the normalize shift and the write of an update move one cycle later (the schedule's update latency goes from 16 to 18 cycles; the weight phase stays at age 5).
- The broadcast right shift is computed before the multiplier and registered with the product.
- The operand-select controls are registered in the engine from the beat two cycles ahead.
- `bitlen` returns the top chunk and its bit as one 6-bit value and adds one at the end.

The smoke sets (`make qr-smoke`) ran on the RTL of run 3 before it started. The unit bench (`make qr-tb`) ran on the RTL of run 2 and failed 5 of its checks on a stale `done` after a reset. `o1_last` and `o3_last` now reset too, and the bench then reported 241 passed, 0 failed.

## Not checked

Seed 3 was not run. Hold time was not examined.
