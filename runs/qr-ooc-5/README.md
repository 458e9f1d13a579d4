# QR engine out-of-context run 5

Run 5 placed and routed `qr_engine` with the fixes of run 4 (`runs/qr-ooc-4`) on seeds 1, 2 and 3 side by side, with the same `flow/ooc.sh` command at 102 MHz. The placement picture is seed 3.

## Result

```
Info:     Total LUT4s:     34122/83640    40%
Info:      Total DFFs:     25508/83640    30%
seed 1: ERROR: Max frequency for clock 'clk': 73.11 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 78.34 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 79.32 MHz (FAIL at 102.00 MHz)
```

| | Run 1 | Run 4, seed 1 | Run 5, seed 1 | Run 5, seed 2 | Run 5, seed 3 |
|---|---|---|---|---|---|
| Fmax (MHz) | 40.97 | 73.80 | 73.11 | 78.34 | 79.32 |
| Total LUT4s (placer count) | 44,281 | 34,129 | 34,122 | 34,122 | 34,122 |
| DFFs | 22,558 | 25,521 | 25,508 | 25,508 | 25,508 |
| MULT18X18D | 40 | 40 | 40 | 40 | 40 |
| DP16KD | 25 | 23 | 23 | 23 | 23 |
| Critical path logic / routing (ns) | 8.92 / 15.03 | 3.81 / 9.28 | 5.31 / 7.91 | 4.87 / 7.43 | 3.55 / 8.60 |

Two seeds pass the card's own qr_clk (76.8 MHz), none passes the 102 MHz target of the out-of-context runs, and the committed seed 1 misses both.

## Causes

- Seeds 1 and 2: `col_go` to `mul_p_im`, the select of the shared scalar multiplier's second operand. The negated reciprocal of run 4's fix (-r for the column broadcast) was formed in front of the multiplier, so an 18-bit negation and the three-way select feed the multiplier input in the same cycle.
- Seed 3: `col_or` to `col_exp[1]`, the load path. The column's shift (a bit count of the column's largest part) and the column exponent gain_e + 8 + shift were formed and written to the exponent registers in one cycle.

In every seed routing is 60 to 70% of the path. The engine spreads over 40% of the device's LUTs, and its shared units (the scalar multiplier, the exponent registers, the dot-product tree) sit far from some of the eleven lanes.

## Fixes, in the committed RTL

- -r is registered with the column broadcast's source, one cycle before the multiplier.
- The column shift is registered before the shift table and the exponent registers are written. The shift is still in place when the first word of the column leaves the 18-cycle load delay.

Both passed `make qr-smoke` (six sets) and went into run 6 (`runs/qr-ooc-6`).

## Not checked

Hold time was not examined. No floorplan constraint was tried; grouping each lane with its block RAMs and keeping the scalar unit central is the next step if the routing share stays this high.
