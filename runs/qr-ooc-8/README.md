# QR engine out-of-context run 8

Run 8 placed and routed `qr_engine` with the broadcast fix of run 7 (`runs/qr-ooc-7`) and four changes for size, on seeds 1, 2 and 3 side by side with the same `flow/ooc.sh` command at 102 MHz. The placement picture is seed 3.

The size changes do not touch the arithmetic:

- Each antenna lane's load queue is a ring of four words in distributed RAM with two pointers, instead of a shift register with an indexed write.
- The weight partial sums of every lane are block RAM (two PDPW16KD a lane), read through an output register. The output counter starts at cycle 15 instead of 16 and the output pipeline has one more stage, so `w_valid`, `w_addr` and `done` keep their cycles.
- The reciprocals and the column exponents are distributed RAM with one copy per read address, addressed by {slot, column}. The exponents needed one write port, so the load's exponent write is held one cycle into phase 0, because an update writes in phase 1 only. A simulation assertion in the engine checks that the two never meet.
- The broadcast fix of run 7 drops bits 52 to 17 of both broadcast shifters.

`make qr-smoke` (6 passed) and `make qr-tb` (257 passed, 0 failed, clean and random start-up) ran on this RTL before the run. The first version of the exponent port wrote the load's exponent without the hold, and the assertion stopped five of the six smoke sets (all but conjugate, which has no updates).

## Size, from synthesis

Each step was synthesized alone (`synth_ecp5 -nowidelut`, then `stat`) before the run. LUT4 positions count a CCU2C as two and a DPR16X4 as six, as nextpnr does.

| RTL | LUT4 | CCU2C | DPR16X4 | DP16KD | LUT4 positions |
|---|---|---|---|---|---|
| Run 7 | 26,602 | 2,489 | 410 | 23 | 34,040 |
| + load queue ring | 25,592 | 2,489 | 498 | 23 | 33,558 |
| + register files in distributed RAM, two-index arrays | 22,560 | 2,490 | 1,103 | 23 | 34,158 |
| + partial sums in block RAM | 22,256 | 2,489 | 767 | 45 | 31,836 |
| + {slot, column} addressing and the broadcast check (run 8) | 22,181 | 2,555 | 330 | 45 | 29,271 |

Yosys mapped the two-index arrays `[0:5][0:5]` with several read ports to far more RAM cells than a flat 64-word array (a stand-alone test of the exponent file: 432 DPR16X4 against 72), so the register files were rewritten with one index before the run. As flip-flops with multiplexer reads, the same stand-alone exponent file took 2,218 LUT4s.

## Result

```
Info:     Total LUT4s:     29271/83640    34%
Info:      Total DFFs:     23834/83640    28%
Info: 	              DP16KD:      45/    208    21%
seed 1: ERROR: Max frequency for clock 'clk': 90.69 MHz (FAIL at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 89.06 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 91.67 MHz (FAIL at 102.00 MHz)
```

| | Run 7, seed 1 | Run 7, seed 2 | Run 7, seed 3 | Run 8, seed 1 | Run 8, seed 2 | Run 8, seed 3 |
|---|---|---|---|---|---|---|
| Fmax (MHz) | 83.79 | 86.15 | 85.64 | 90.69 | 89.06 | 91.67 |
| Total LUT4s (placer count) | 34,040 | 34,040 | 34,040 | 29,271 | 29,271 | 29,271 |
| DFFs | 25,537 | 25,537 | 25,537 | 23,834 | 23,834 | 23,834 |
| MULT18X18D | 40 | 40 | 40 | 40 | 40 | 40 |
| DP16KD | 23 | 23 | 23 | 45 | 45 | 45 |
| Critical path logic / routing (ns) | 2.08 / 9.39 | 2.08 / 9.07 | 2.08 / 9.14 | 2.49 / 8.07 | 1.66 / 9.11 | 1.25 / 9.20 |

The broadcast path is gone from all three seeds.

## Causes

- Seeds 2 and 3: `g_up[7].u_lane.dom_a_q` and `g_up[7].u_lane.right_q` drive the align shifter of another lane (`g_up[4]`, `g_up[1]`). The first net alone takes 4.5 to 5.8 ns. The netlist has one copy of each lane control register for the eight antenna lanes and one for the three lower lanes: Yosys (`opt_merge`) merged the equal per-lane registers of run 2's fix back into one. The netlists of runs 4, 6 and 7 show the same single copies, so the fan-out problem of run 2 had come back unnoticed.

```
Info:   clk-to-q  0.46  0.46 Source g_up[7].u_lane.right_q_TRELLIS_FF_Q_1.Q
Info:                          Sink g_up[1].u_lane.moved_re_LUT4_Z_2_D_LUT4_Z_C_LUT4_Z_1_C_LUT4_Z.B
Info:      logic  0.21  6.30 Source g_up[1].u_lane.moved_re_LUT4_Z_2_D_LUT4_Z_C_LUT4_Z_1_C_LUT4_Z.F
```

- Seed 1: `pipe[1]` to `gs_sum_e`. The read address of the dot-product store and the reciprocals was decoded from the beat (`pair_index`) in the read cycle, then came the distributed RAM, its bank select and the 12-bit exponent sum.

## Fixes, taken into run 9

- The lane control registers carry the `keep` attribute on their `always_ff`, which stops the merge. In a stand-alone test, three instances of a 6-bit register kept 18 flip-flops with the attribute on the `always_ff`. With the attribute on the signal only, or without it, the instances shared 6.
- The scalar unit's read addresses (`g_dot_addr`, `g_recip_addr`) are registered from the beat one cycle ahead.

## Not checked

Hold time was not examined. The register-file and broadcast changes were synthesized only together, so their separate shares of the last step are not known.
