# Out-of-context run 8: capture, calibration, global scale and precoder after the core_clk path changes

The four units whose RTL changed for the core_clk causes of runs/paths-1 were synthesized, placed and routed alone with `flow/ooc.sh TOP 123 OUTDIR 1 ...` (the commands of `flow/units_ooc.sh`, seed 1), one unit a core. The whole card was synthesized with `make synth-pack` on the same tree. Figures are nextpnr's routed Fmax of the final timing report.

| Unit | Before (MHz, runs/units-ooc-7) | After (MHz) | LUT4 | Flip-flops | Worst path after |
|---|---|---|---|---|---|
| capture | 145.24 | 147.95 | 930 | 2,297 | `in_offset` into a bank's write enable, 2.14 ns logic, 4.62 ns route |
| calibration | 148.02 | 150.90 | 3,651 | 3,466 | `word_data` into `cw_q`, 2.73 ns logic, 3.90 ns route |
| global scale | 176.18 | 175.13 | 611 | 504 | `peak` into `above_peak`, 1.50 ns logic, 4.21 ns route |
| precoder | 135.74 | 137.04 | 10,046 | 3,992 | `m_i` into `part_re`, 2.02 ns logic, 5.27 ns route |

```
capture:         Info: Max frequency for clock 'clk': 147.95 MHz (PASS at 123.00 MHz)
mac_calibration: Info: Max frequency for clock 'clk': 150.90 MHz (PASS at 123.00 MHz)
mac_scale:       Info: Max frequency for clock 'clk': 175.13 MHz (PASS at 123.00 MHz)
mac_precoder:    Info: Max frequency for clock 'clk': 137.04 MHz (PASS at 123.00 MHz)
```

The capture's added bank registers (900 flip-flops, less the 72 of the halves it no longer holds) stay off its worst path, which is on the write side. A first version of the scale change, which loaded the divider at step 39 from the step compare, reached 155.42 MHz with `step` into the step-39 enables as its worst path. The version committed decodes steps 38 and 39 a cycle ahead.

Whole-card synthesis (`make synth-pack`) of the tree with all four changes passed: 44,076 LUT4, 7,796 CCU2C, 845 TRELLIS_DPR16X4 (64,738 LUT4 positions, 77%), 55,812 flip-flops, 178 DP16KD and 135 MULT18X18D, against 44,144 LUT4, 55,013 flip-flops and 64,734 LUT4 positions for netlist AF (runs/place-3). The copy check gave `copy_check: 34 copies, 351 separate flip-flops PASS`, as for AE. `make top-lint` passed and `make top-smoke` gave 12 passed, 0 failed.

Not run: the other units (their RTL did not change), more seeds, and any placement or routing of the card. A unit placed alone has no neighbours, so these runs cannot show the long routes of the card's placements that the changes address.
