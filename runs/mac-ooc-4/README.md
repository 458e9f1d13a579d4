# Correction out of context after the multiplier change

The correction (`mac_correction`) with its 14 multipliers on their own registers, the saturation of cb decided beside the shift and the bounds as shifted constants (RTL of commit 0f70c85, unchanged since), placed and routed alone by `flow/ooc.sh mac_correction 123 OUT SEED` with `rtl/mac/mac_mult.sv` and the ECP5 cell black boxes, seeds 1 to 3, target 123 MHz (a third above core_clk).

| Seed | Fmax (MHz) |
|---|---|
| 1 | 133.98 |
| 2 | 125.88 |
| 3 | 127.21 |

```
Info: Max frequency for clock 'clk': 133.98 MHz (PASS at 123.00 MHz)
Info: 	        TRELLIS_COMB:    2757/  83640     3%
Info: 	          TRELLIS_FF:    1458/  83640     1%
Info: 	              DP16KD:       0/    208     0%
Info: 	          MULT18X18D:      14/    156     8%
```

Before the change the unit reached 127.47 MHz on seed 1 (runs/units-ooc-1) and 126.73 MHz with the registered table word alone. The steps in between, each on seed 1 and not kept as records: saturating after the shift limited the unit to 121.45 MHz (a carry-chain compare in series with the route to the multipliers); deciding saturation beside the shift with a negated lower bound, `x < -(2^17 << s)`, gave 127.94 MHz (commit abff01c, whose message gives the placer's 129.07), and 123.62 MHz once the `c_m b` multipliers moved onto their output registers, when the negation and the compare in series became the worst path; writing the lower bound as the shifted constant `-2^17 << s` removed the negation.
