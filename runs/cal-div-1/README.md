# Calibration dividers 1: non-restoring steps on the handoff's divisor

On the release placements (RTL of de66121, seeds 5, 7 and 9) the worst core_clk path of the card was inside the calibration's dividers, from `divisor` into `rem_i` and `rem_q`. Each divider already made one quotient bit a cycle, but the cycle held the 36-bit subtraction, its borrow, and the borrow's select of all 35 remainder bits and the quotient bit. Most of the 12.8 to 16.6 ns was route.

```
seed 5:   12.82 ns  33 levels  route  9.30  logic  3.06  u_core.u_calibration.divisor_TRELLIS_FF_Q_5.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_20.DI
seed 7:   16.62 ns  10 levels  route 14.56  logic  1.61  u_core.u_calibration.divisor_TRELLIS_FF_Q_28.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_8.DI
seed 9:   16.34 ns  37 levels  route 12.57  logic  3.31  u_core.u_calibration.divisor_TRELLIS_FF_Q_1.Q -> u_core.u_calibration.rem_i_TRELLIS_FF_Q_7.DI
```

We read the sites of the divider's cells from the three placed netlists (read only, with a short Python script over the placed JSON). The 70 adder cells that `divisor` fed sat in a band of four rows on each seed, but the registers around them did not. Distances are in tiles from the adders' median site:

| Seed | Adders | `divisor` (median, max) | `rem_i` | `rem_q` | `hand_d3` |
|---|---|---|---|---|---|
| 5 | x 100-119, y 89-92 | 45, 52 | 28, 39 | 18, 44 | 4, 40 |
| 7 | x 101-124, y 85-89 | 61, 97 | 49, 64 | 41, 60 | 6, 9 |
| 9 | x 105-122, y 73-75 | 66, 92 | 39, 45 | 38, 41 | 7, 31 |

`divisor` is a plain copy of `hand_d3` with an enable, and nothing packs such flip-flops beside the logic they feed. `hand_d3` is packed with the carry chain that forms it and lay beside the adders.

## Changes

- The dividers are non-restoring. A step subtracts the divisor while the remainder is zero or positive and adds it while it is negative. Three registered copies of the remainder's sign a part make that choice, and the subtraction's carry in enters below bit 0, so a step is one 37-bit carry chain with nothing selected behind it. The chain's sign goes to the quotient's shift register, which holds the steps' signs and needs no clear, and to the sign copies. Every step leaves the restoring division's trial remainder, so the quotient bits are the same.
- The divisor register is gone. The adders read `hand_d3`, and the product engine's next handoff waits for the last step so that `hand_d3` holds through the division.

The schedule is the same cycle for cycle: load, 12 steps, result, 14 cycles an antenna and 42 a block, against at least 64 cycles a block at the input (margin 22 cycles, 34%). The table is still written 15 cycles after the dividers take the handoff. The specification's calibration section derives these figures. A copy of the final unit with a monitor that prints the dividers' loads and the table writes, run once against the calibration testbench, showed loads at cycles 53,106, 53,120 and 53,134, writes at 53,121, 53,135 and 53,149, and the next block's first load at 53,172, the same cycles as on the unit before the change.

## Unit alone, seeds 1 and 2

The unit was placed and routed alone with `flow/ooc.sh mac_calibration 123 OUTDIR 1 ...` (the command of `make mac-ooc`) for the tree before the change and for each RTL commit, and the netlists of the tree before and of the last two commits again on seed 2 with the same nextpnr options. Each design was routed with `--write`, which gave the same Fmax as the first run where there was one, and its endpoints above 4 ns were listed with `flow/path_over.py` (`CROSSINGS_CLOCKS=clk:250 PATHS_CLOCK=clk`). Divider endpoints are those ending in `rem`, `quo`, `below` or the sign copies.

| Tree | Seed | Fmax (MHz) | LUT4 | Flip-flops | Worst divider endpoint (ns) | Divider endpoints over 6 ns | over 5 ns |
|---|---|---|---|---|---|---|---|
| de66121, before | 1 | 155.40 | 3,652 | 3,466 | 6.77 (`divisor` into `quo_i`) | 49 | 70 |
| fc08772, non-restoring step | 1 | 154.25 | | | 6.86 (`rem_q` into `quo_q`) | 5 | 41 |
| 68eccf9, sign copies, divisor copies | 1 | 149.84 | 3,683 | 3,508 | 6.65 (`subtract_q_copy` into itself) | 14 | 55 |
| 14a17c0, divisor from `hand_d3` | 1 | 151.38 | 3,694 | 3,439 | 6.90 (`subtract_i_copy` into itself) | 16 | 50 |
| de66121, before | 2 | 156.03 | | | 7.10 (`divisor` into `quo_i`) | 40 | 70 |
| 68eccf9 | 2 | 153.14 | | | 7.06 (`divisor_copy` into `subtract_i_copy`) | 9 | 47 |
| 14a17c0 | 2 | 151.19 | | | 7.26 (`hand_d3` into `below_i`) | 11 | 52 |

```
before, seed 1:  Info: Max frequency for clock 'clk': 155.40 MHz (PASS at 123.00 MHz)
after, seed 1:   Info: Max frequency for clock 'clk': 151.38 MHz (PASS at 123.00 MHz)
after, seed 2:   Info: Max frequency for clock 'clk': 151.19 MHz (PASS at 123.00 MHz)
```

Nextpnr's worst path lies outside the divider in every run, in the correlation (`word_data` into `cw_i` or `cw_q`) or in the `h1` store's read into `a_i` and `a_q`, so the Fmax moves are placement of paths that the change did not touch (runs/core-paths-2 reads moves of this size the same way). Placed alone, the divider is compact, and its worst endpoint stays within 0.2 ns of the tree before on both seeds, because the 37-bit carry chain, about 3.2 ns of logic, dominates it before and after. Fewer divider endpoints come near it (over 6 ns: 49 and 40 before, 16 and 11 after). The change removes the select behind the chain and the far `divisor` register from every step, but a unit placed alone cannot show what that does to the card's routes.

## Checks

| Target | Result |
|---|---|
| `mac-tb-calibration` | 21 passed, 0 failed, its 20 planted faults failing as they must |
| `mac-div-proof` (new, CI) | `SAT proof finished - no model found: SUCCESS!`, and the step without its carry in fails with `model found: FAIL!` |
| `mac-lint`, `top-lint` | pass |
| `top-smoke` | 12 passed, 0 failed (Icarus, four-state; run on 68eccf9) |
| `mac-model` | 23 passed (the model divides with integers and does not see the schedule) |
| `synth-pack` | pass in 6 min 45 s: 44,222 LUT4, 7,809 CCU2C, 845 TRELLIS_DPR16X4 (64,910 LUT4 positions, 78%), 55,785 flip-flops, 181 DP16KD, 135 MULT18X18D; `copy_check: 39 copies, 332 separate flip-flops PASS`; crossings 1,975 endpoints, 0 unrecognised, 0 reset hazards (the netlist is not routed, so no bound was checked and the line ends in FAIL, and the target checks recognition only). The tree before, synthesized with `flow/synth_top.sh` in the same session, gave 44,215 LUT4, 7,806 CCU2C (64,897 positions), 55,812 flip-flops and 37 copies in 327 flip-flops. The 34 divisor flip-flops are gone, and the six sign copies and one more remainder bit in each part are new |
| `top-tb` | bench 126 passed, 0 failed, and its checks 201 passed, 0 failed, as on the tree before (runs/core-paths-2); run on 68eccf9 and again on 14a17c0 with the same result |

The unit's simulation check, which runs a 47-bit restoring division beside the dividers, now also compares the remainder with the restoring one and stops when `hand_d3` moves during a division. It stopped the calibration testbench on four planted copies of the unit, listed in the MAC test plan.

## Not done

- The card was neither placed nor routed, so whether the divider leaves the core_clk paths of the card's placements is not shown. That needs a placement of the card with the change.
- The remainder flip-flops lay 18 to 64 tiles from the adders on the release placements. Their load from the dividend adder (`half_i`, `half_q`) may pull them away again, and nothing in this change keeps them beside the chain.
- The handoff's magnitudes (`n_q` into `hand_mag_q`, 29 levels, 12.28 ns on seed 7) and the product sums (`u_mult` into `n_i`, 34 levels, 11.58 ns on seed 2) were not changed.
- The 37-bit carry chain stays in one cycle. A carry-save remainder or a divider that interleaves two divisions would shorten the cycle further, at the cost of more registers and a new schedule, and was not tried.
