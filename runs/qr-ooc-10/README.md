# QR engine out-of-context run 10

Run 10 placed and routed `qr_engine` after its datapath was narrowed to cut its LUT count. Seeds 1, 2 and 3 ran side by side with `make qr-ooc` (`flow/ooc.sh` at 102 MHz). The placement picture is seed 1.

Three of the changes alter the arithmetic, and the model (`model/mimo/qr.py`, both forms) changed with them:

- The update grid is 25 bits instead of 37, with a at << 7 and g a at >> 11.
- Where a has the larger bound, g is shifted right in the scalar unit before the broadcast, so the lanes shift only a and never the product.
- The dot-product combine works on a grid 24 bits below the larger top instead of 40. An upper sum of -1, which has no top bit, is now left out of the model as the RTL already did.

The others keep every word the same:

- g is normalized by a four-way select, because s and 1/d are normalized and the product's top bit can only be 28 to 31. The combine's kappa product likewise has its top bit at 30 or 31 and needs a two-way select. A simulation assertion guards each range.
- The reciprocal and exponent files share read ports (one copy of the reciprocals instead of three, three of the exponents instead of six).
- The antenna lanes keep their two phase sums as a rotating pair instead of an indexed array, the engine ORs the lanes' partial sums (a lane that is not read gives zero) instead of selecting one, and the load word address is formed once in the engine.
- Each sign choice of the complex product is one carry chain with an inverted operand and a carry-in, instead of two chains and a multiplexer.
- The normalizers shift by the widest step first and keep only the bits that later steps can reach.
- The dot-product store is block RAM, with the word that is written in the cycle of its read passed around the RAM.

`make qr-model-test` (33 passed), `make qr-smoke` (6 passed), `make qr-tb` (257 passed, 0 failed, clean and random start-up) and `make qr-tb-full` (503 passed, 0 failed, clean and random start-up with seeds 1, 3, 4 and 5) ran on this RTL. The first run was built from RTL that differed from the final files only in comments and in the range of one simulation assertion. We repeated the run on the final files, and it gave the same netlist and the same three figures.

## Size, from synthesis

Each step was synthesized alone (`read_slang` of the five QR files, `synth_ecp5 -nowidelut -top qr_engine`, `stat`). LUT4 positions count a CCU2C as two and a DPR16X4 as six, as nextpnr does.

| RTL | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | LUT4 positions |
|---|---|---|---|---|---|---|
| Run 9 | 22,252 | 2,556 | 330 | 45 | 24,261 | 29,344 |
| Update grid of 25 bits | 18,160 | 2,415 | 330 | 45 | 21,945 | 24,970 |
| Combine grid of 24 bits | 16,796 | 2,381 | 330 | 45 | 21,523 | 23,538 |
| g by a four-way select | 16,486 | 2,376 | 330 | 45 | 21,489 | 23,218 |
| Shared register-file reads | 16,189 | 2,391 | 230 | 45 | 21,434 | 22,351 |
| g shifted in the scalar unit | 15,025 | 2,380 | 230 | 45 | 21,265 | 21,165 |
| Phase sums, lane OR, load address | 14,003 | 2,366 | 230 | 45 | 21,249 | 20,115 |
| One carry chain per sign choice, lane normalizer | 13,529 | 2,067 | 230 | 45 | 21,249 | 19,043 |
| Engine normalizers | 13,153 | 2,043 | 230 | 45 | 21,249 | 18,619 |
| Dot-product store in block RAM (run 10) | 13,080 | 2,043 | 158 | 47 | 21,365 | 18,114 |

The three steps that change the arithmetic took 6,992 of the 11,230 positions. An antenna lane alone (all ports on pins) now takes 798 LUT4, 113 CCU2C and 11 DPR16X4, 1,090 positions. The two block RAMs of the dot-product store saved about 500 positions, and the card's block RAM count rises by two.

Removing pieces of the final engine one at a time, before the last two steps, showed where the rest goes: the broadcast shift and saturation about 650 positions, the combine's K3 normalizers about 860, its K7 alignment and K9 normalizer about 480, the set-constant normalizers about 340, and the load shift about 140. These were measurements only and are not in the RTL.

## Precision

The model's tests give the error of W against float64 (same channels and seeds as `tests/model/test_qr_model.py`):

| Case | Run 9 model | 25 and 24-bit grids | Run 10 model |
|---|---|---|---|
| Rayleigh, MMSE at 30 dB | -65.18 dB | -65.19 dB | -65.20 dB |
| Rayleigh, ZF | -65.24 dB | -65.26 dB | -65.27 dB |
| Rayleigh, conjugate | -68.85 dB | -68.85 dB | -68.85 dB |
| Near-collinear, condition ~9 | -66.18 dB | -66.16 dB | -66.13 dB |
| Near-collinear, condition ~90 | -49.65 dB | -49.57 dB | -49.33 dB |
| Near-collinear, condition ~900 | -29.25 dB | -29.20 dB | -29.06 dB |

The grids alone cost under 0.1 dB. The g shift costs up to 0.24 dB more where two users nearly coincide, because g loses its low bits in updates where a dominates. A 21-bit update grid was 0.5 dB worse at condition 90 and a 19-bit grid 2.6 dB worse, while a 20-bit combine grid gave the same table as 24 bits. The whole chain on 10,000 blocks is in `runs/evm-2`.

## Result

```
Info:     Total LUT4s:     18114/83640    21%
Info:      Total DFFs:     21365/83640    25%
Info: 	              DP16KD:      47/    208    22%
seed 1: Info: Max frequency for clock 'clk': 103.39 MHz (PASS at 102.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 95.99 MHz (FAIL at 102.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 98.81 MHz (FAIL at 102.00 MHz)
1 of 3 seeds meet 102 MHz
```

| | Run 9, seed 1 | Run 9, seed 2 | Run 9, seed 3 | Run 10, seed 1 | Run 10, seed 2 | Run 10, seed 3 |
|---|---|---|---|---|---|---|
| Fmax (MHz) | 86.39 | 95.79 | 94.86 | 103.39 | 95.99 | 98.81 |
| Total LUT4s (placer count) | 29,344 | 29,344 | 29,344 | 18,114 | 18,114 | 18,114 |
| DFFs | 24,261 | 24,261 | 24,261 | 21,365 | 21,365 | 21,365 |
| MULT18X18D | 40 | 40 | 40 | 40 | 40 | 40 |
| DP16KD | 45 | 45 | 45 | 47 | 47 | 47 |
| Critical path logic / routing (ns, nextpnr) | 3.31 / 7.45 | 3.69 / 5.94 | 2.75 / 7.33 | 4.16 / 5.51 | 2.91 / 7.51 | 5.88 / 4.24 |

The engine takes 38% fewer LUT4 positions. Seed 1 meets 102 MHz for the first time, and `make qr-ooc` passes. Each run of the three seeds took 6 to 7.5 minutes.

![placed cells, seed 1](placed.png)

`placed.png` shows the used sites of seed 1, block RAMs and multipliers in blue. It was drawn from nextpnr's `placed.svg` by `placed_svg.py` (empty sites removed, used ones enlarged, cropped to the used area) and `rsvg-convert -w 800`.

## Causes

None of the three critical paths is in the combine, where runs 7 to 9 ended. Each lies in logic that this run did not change:

- Seed 1: `col_src_im` through the OR in front of the shared multiplier and the multiplier itself (3.50 ns of logic) into the flip-flops behind it. The column source sits 53 columns away from the multiplier.
- Seed 2: `bcast_right` through the broadcast saturation check and its carry chain into `col_b_re`, with 7.5 ns of routing.
- Seed 3: the block RAM of lower lane 0 (5.05 ns clock to output) through the lane select and the fresh-column override into `row_src_re`.

```
Info:   clk-to-q  5.05  5.05 Source g_lo[0].u_lane.mem.1.0.DOB0
Info:    routing  1.71  7.91 Net lo_rd2_q[86] (99,47) -> (98,64)
Info:      setup  0.00 10.12 Source row_src_re_TRELLIS_FF_Q_16.DI
```

The seed-3 path shows what a block RAM output costs without its output register. The dot-product store has the same shape (RAM, pass-around select and clear, flip-flop) and was not critical on any seed.

## Not checked

Hold time was not examined. Seeds 2 and 3 still miss 102 MHz by 6% and 3%. The spread between seeds (7.4 MHz) is as large as the gain, so three seeds cannot show whether the narrower datapath itself raised Fmax. The card has not been run with this engine.
