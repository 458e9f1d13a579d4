# Calibration dividers 1: non-restoring steps

On the release placements (RTL of de66121, seeds 5, 7 and 9) the worst core_clk path of the card was inside the calibration's dividers, from `divisor` into `rem_i` and `rem_q`. Each divider already made one quotient bit a cycle, but the cycle held the 36-bit subtraction, its borrow, and the borrow's select of all 35 remainder bits and the quotient bit, with the borrow reaching 36 loads after the end of the carry chain. Most of the 12.8 to 16.6 ns was route.

```
seed 5:   12.82 ns  33 levels  route  9.30  logic  3.06  u_core.u_calibration.divisor_TRELLIS_FF_Q_5.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_20.DI
seed 7:   16.62 ns  10 levels  route 14.56  logic  1.61  u_core.u_calibration.divisor_TRELLIS_FF_Q_28.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_8.DI
seed 9:   16.34 ns  37 levels  route 12.57  logic  3.31  u_core.u_calibration.divisor_TRELLIS_FF_Q_1.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_7.DI
```

The dividers are now non-restoring. A step subtracts the divisor while the remainder is zero or positive and adds it while it is negative. The choice comes from three registered copies of the remainder's sign a part, and the subtraction's carry in enters below bit 0, so a step is one 37-bit carry chain whose sum bits go straight to their own remainder flip-flops. The chain's sign goes to the quotient's shift register, which now holds the steps' signs and needs no clear, and to the sign copies. Each part has its own copy of the divisor. Every step leaves the restoring division's trial remainder, so the quotient bits are the same, and the schedule is the same cycle for cycle: load, 12 steps, result, 14 cycles an antenna and 42 a block, against at least 64 cycles a block at the input (margin 22 cycles, 34%). The table is still written 15 cycles after the dividers take the handoff. The specification's calibration section derives these figures. A copy of the unit with a monitor that prints the dividers' loads and the table writes, run once against the calibration testbench, showed them: loads at cycles 53,106, 53,120 and 53,134 and writes at 53,121, 53,135 and 53,149 for the first block, and the next block's first load at 53,172.

## Unit alone, seeds 1 and 2

The unit was placed and routed alone with `flow/ooc.sh mac_calibration 123 OUTDIR 1 ...` (the command of `make mac-ooc`), once for the tree before the change and once for each of the two RTL commits, one after the other. The netlists of the tree before and of 68eccf9 were also placed and routed on seed 2 with the same nextpnr options. Each seed 1 design was routed again with `--write` and the same seed, which gave the same Fmax, the seed 2 ones were written in their only run, and the endpoints of each above 4 ns were listed with `flow/path_over.py` (`CROSSINGS_CLOCKS=clk:250 PATHS_CLOCK=clk`). Divider endpoints are those ending in `rem`, `quo`, `below` or the sign copies.

| Tree | Fmax (MHz) | LUT4 | Flip-flops | Worst divider endpoint (ns) | Divider endpoints over 6 ns | over 5 ns |
|---|---|---|---|---|---|---|
| de66121, before | 155.40 | 3,652 | 3,466 | 6.77 (`divisor` into `quo_i`) | 49 | 70 |
| fc08772, non-restoring step | 154.25 | | | 6.86 (`rem_q` into `quo_q`) | 5 | 41 |
| 68eccf9, sign copies, signs kept | 149.84 | 3,683 | 3,508 | 6.65 (`subtract_q_copy` into itself) | 14 | 55 |
| de66121, before, seed 2 | 156.03 | | | 7.10 (`divisor` into `quo_i`) | 40 | 70 |
| 68eccf9, seed 2 | 153.14 | | | 7.06 (`divisor_copy` into `subtract_i_copy`) | 9 | 47 |

```
before:  Info: Max frequency for clock 'clk': 155.40 MHz (PASS at 123.00 MHz)
after:   Info: Max frequency for clock 'clk': 149.84 MHz (PASS at 123.00 MHz)
after:   Info: 2.75 ns logic, 3.92 ns routing   (word_data into cw_i[2], the correlation)
```

Nextpnr's worst path lies outside the divider in all five runs, in the correlation (`word_data` into `cw_i`) or in the `h1` store's read into `a_i` and `a_q`, so the fall from 155.40 to 149.84 MHz on seed 1 and from 156.03 to 153.14 MHz on seed 2 is placement of paths that the change did not touch (runs/core-paths-2 reads moves of this size the same way). Placed alone, the divider is compact, and the 37-bit carry chain, about 3.2 ns of logic, dominates its paths before and after. The change takes the select behind the chain and the borrow's net to 36 loads out of every step, but a unit placed alone cannot show what that does to the card's long routes.

## Checks

| Target | Result |
|---|---|
| `mac-tb-calibration` | 21 passed, 0 failed, its 20 planted faults failing as they must |
| `mac-div-proof` (new, CI) | `SAT proof finished - no model found: SUCCESS!`, and the step without its carry in fails with `model found: FAIL!` |
| `mac-lint`, `top-lint` | pass |
| `top-smoke` | 12 passed, 0 failed (Icarus, four-state) |
| `mac-model` | 23 passed (the model divides with integers and does not see the schedule) |
| `synth-pack` | pass in 6 min 46 s: 44,230 LUT4, 7,808 CCU2C, 845 TRELLIS_DPR16X4 (64,916 LUT4 positions, 78%), 55,854 flip-flops, 181 DP16KD, 135 MULT18X18D; `copy_check: 40 copies, 401 separate flip-flops PASS`; crossings 1,975 endpoints, 0 unrecognised, 0 reset hazards. The tree before, synthesized with `flow/synth_top.sh` in the same session, gave 44,215 LUT4, 7,806 CCU2C (64,897 positions), 55,812 flip-flops and 37 copies in 327 flip-flops. The 42 new flip-flops are the second divisor copy, the six sign copies and one more remainder bit in each part |
| `top-tb` | bench 126 passed, 0 failed, and its checks 201 passed, 0 failed, as on the tree before (runs/core-paths-2), in 9 min 27 s |

The unit's simulation check, which runs a 47-bit restoring division beside the dividers, now also compares the remainder with the restoring one. It stopped the calibration testbench on three planted copies of the unit: the middle sign copy of the I part inverted and the dividend bit not shifted in (`the remainder differs from the 47-bit division's` at 576,238 and 576,249 ns), and quotient bit 3 inverted (`a quotient differs from the 47-bit division's` at 576,314 ns). The MAC test plan lists these runs.

## Not done

- The card was neither placed nor routed, so whether the divider leaves the core_clk paths of the card's placements is not shown. That needs a placement of the card with the change.
- The handoff's magnitudes (`n_q` into `hand_mag_q`, 29 levels, 12.28 ns on seed 7) and the product sums (`u_mult` into `n_i`, 34 levels, 11.58 ns on seed 2) were not changed.
- The 37-bit carry chain stays in one cycle. A carry-save remainder or a divider that interleaves two divisions would shorten the cycle further, at the cost of more registers and a new schedule, and was not tried.
