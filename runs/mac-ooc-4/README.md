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

Before the change the unit reached 127.47 MHz on seed 1 (runs/units-ooc-1) and 126.73 MHz with the registered table word alone. Along the way, deciding saturation beside the shift with a negated bound (`x < -(2^17 << s)`) put a negation and a compare in series and fell to 121.45, then 123.62 MHz; writing the lower bound as the shifted constant `-2^17 << s` removed the negation.
