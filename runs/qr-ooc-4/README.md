# QR engine out-of-context run 4

Run 4 placed and routed `qr_engine` with the fixes of run 3 (`runs/qr-ooc-3`): the dot-product store in distributed RAM and the reciprocal table's output registered. Only seed 1 ran, with the same `flow/ooc.sh` command at 102 MHz, started while run 3 was still routing.

## Result

```
Info:     Total LUT4s:     34129/83640    40%
Info:      Total DFFs:     25521/83640    30%
ERROR: Max frequency for clock 'clk': 73.80 MHz (FAIL at 102.00 MHz)
```

| | Run 3, seed 1 | Run 4, seed 1 |
|---|---|---|
| Fmax (MHz) | 68.07 | 73.80 |
| Total LUT4s (placer count) | 33,555 | 34,129 |
| DFFs | 25,502 | 25,521 |
| DPR16X4 write ports (TRELLIS_RAMW) | 338 | 410 |
| MULT18X18D | 40 | 40 |
| DP16KD | 25 | 23 |
| Critical path logic / routing (ns) | 3.32 / 6.17 | 3.81 / 9.28 |

## Cause

The path runs from the shared scalar multiplier's imaginary product to `col_b_im`, 43 logic stages. For the column broadcast the product was negated after the multiplier (a 35-bit carry chain), then shifted by up to 52 places and checked for saturation, all in one cycle.

## Fix, taken into run 5

- conj(U_5[a]) r is formed as U_im x (-r): the multiplier's second operand is 18-bit signed, so -r fits and the negation after the product is gone. The integers are the same as the model's (-U_im) r.
- The exponent of g (dot-product exponent plus reciprocal exponent) is added when the operands are read, one cycle before the multiplier, so the broadcast shift amount no longer starts from an adder.

`make qr-smoke` passed all six sets on the changed RTL before run 5.

## Not checked

Seeds 2 and 3 were not run. Hold time was not examined.
