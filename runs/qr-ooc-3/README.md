# QR engine out-of-context run 3

Run 3 placed and routed `qr_engine` with the fixes of run 2 (`runs/qr-ooc-2`): lane-local control registers, the broadcast shift computed before the multiplier, the operand-select controls registered a cycle ahead. Seeds 1 and 2 ran side by side with the same `flow/ooc.sh` command at 102 MHz. Seed 3 was started and stopped during synthesis to free a core for the smoke sets of the next change.

## Result

```
Info:     Total LUT4s:     33555/83640    40%
Info:      Total DFFs:     25502/83640    30%
seed 1: ERROR: Max frequency for clock 'clk': 68.07 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 66.28 MHz (FAIL at 102.00 MHz)
```

| | Run 2, seed 1 | Run 3, seed 1 | Run 3, seed 2 |
|---|---|---|---|
| Fmax (MHz) | 62.72 | 68.07 | 66.28 |
| Total LUT4s (placer count) | 33,635 | 33,555 | 33,555 |
| DFFs | 24,648 | 25,502 | 25,502 |
| MULT18X18D | 40 | 40 | 40 |
| DP16KD | 25 | 25 | 25 |
| Critical path logic / routing / clock-to-out and setup (ns) | 2.85 / 12.64 / 0.46 | 3.32 / 6.17 / 5.21 | 3.41 / 6.47 / 5.21 |

## Cause

Both seeds fail on the same path, from the dot-product store to the broadcast shift amount: `dot_store.0.0` (a block RAM, 4.85 ns clock to output) through the exponent sum of g (`mul_e`) and the shift-amount compare into `bcast_right`. The lane fan-out paths of run 2 are gone from the top of the report.

## Fix, taken into run 4

- The dot-product store is distributed RAM, so its read ends in a flip-flop and the 4.85 ns block RAM output is gone from the path.
- The reciprocal table's block RAM output is registered before the Newton multiply, one more cycle in the normalize node. The schedule absorbs it (the reciprocal latency goes from 28 to 29 cycles, the weight phase stays at age 5).

`make qr-smoke` passed all six sets on the changed RTL before run 4.

## Not checked

Seed 3 was not run. Hold time was not examined.
