# Core paths 2: core_clk and qr_clk endpoints of the release placements

We listed every core_clk and qr_clk endpoint over the period on the four placements of the release netlist (RTL of 7ef3fc8, seeds 5, 7, 2 and 9), read back from their placed JSON with `flow/path_over.py` as in runs/paths-1, and sorted them by source register with `classify.py` of this folder. `causes.py` gives the sites of the leading paths. The causes that came back on two or more placements were changed in the RTL, the card was synthesized again and placed on seeds 5 and 7 with `PLACE_ONLY=1 flow/pnr_top.sh`, and the same listing was made on those placements.

```
PATHS_CLOCK=core_clk nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf \
  --json placed.json --no-pack --no-place --no-route -l DIR/log -q --run flow/path_over.py
python3 runs/core-paths-2/classify.py core_clk "release 5=DIR5/over_core_clk.tsv" ...
python3 runs/core-paths-2/causes.py --placed placed.json --unit u_detector --top 6 DIR/over_core_clk.tsv
```

## Causes on the release placements

| Cause (core_clk) | seed 5 | seed 7 | seed 2 | seed 9 |
|---|---|---|---|---|
| detector unit reset into output words and queue flags | 0 | 228 | 218 | 0 |
| detector loader decision into the queue flags | 35 | 1 | 0 | 2 |
| detector queue write enables | 0 | 44 | 0 | 0 |
| calibration divider | 0 | 74 | 0 | 25 |
| calibration unit reset into `bound_hit` | 16 | 4 | 0 | 0 |
| requests and set state into the weight store's readers | 68 | 6 | 0 | 17 |
| `core_rst` | 78 | 0 | 0 | 2 |
| weight store's block RAM reads, row and error count | 13 | 22 | 0 | 0 |
| channel store write address | 9 | 0 | 0 | 4 |
| down link release | 22 | 0 | 1 | 0 |
| other (precoder, scale, capture, correction, calibration, RX link) | 31 | 3 | 7 | 4 |
| all endpoints over 10.85 ns | 272 | 382 | 226 | 54 |

| Cause (qr_clk) | seed 5 | seed 7 | seed 2 | seed 9 |
|---|---|---|---|---|
| weight store bound merge (`t_antenna` into `bound_table`) | 0 | 96 | 0 | 0 |
| QR read address into the channel store's read enables | 12 | 0 | 6 | 0 |
| QR fresh flag into the row source | 0 | 2 | 17 | 0 |
| QR engine, other | 1 | 13 | 12 | 3 |
| all endpoints over 13.02 ns | 13 | 111 | 35 | 3 |

Every count equals the number of endpoints beyond the period in the placement's paths.txt. The release estimates core_clk at 72.20, 76.98, 78.97 and 81.05 MHz and qr_clk at 70.22, 59.76, 69.02 and 72.53 MHz on seeds 5, 7, 2 and 9.

- **Detector reset.** On seeds 7 and 2 the unit's reset copy (`u_detector.rst`, at X64/Y61 and X61/Y56) reached the three `hold` words, `soft_data` and the queue's `q_zero` and `q_buffer` flags across the array. The leading paths end at `hold` registers at X124/Y2 to X124/Y6 and X117/Y4, 2 LUT levels with 11.3 and 11.4 ns of route (12.52 and 12.66 ns). None of those registers was reset, but their loads were gated by the reset, which reached their enables and, through the clamp of `soft_round`, their set and reset inputs.
- **Detector loader.** On seed 5 `start_taken` (X43/Y31) ran through the loader decision into the `q_zero` enables at X70/Y41, 9 levels, 13.48 ns.
- **Weight store, core_clk.** On seed 5 `core_rst` reached the readers' plan and stored fields (78), and the detector's `det_req` (X62/Y9) and the handoff's `n_pre_valid` (X72/Y27) reached the read enable plan at X45/Y41 and the precoder's exponent register at X38/Y15 (13.22 and 12.87 ns). On seed 9 the requesters' block registers (`pre_block` at X63/Y60, the detector's `last_block` at X104/Y32) ran into the block start lookup at X45/Y8 to X57/Y29 (11.59 to 11.94 ns).
- **Weight store, qr_clk.** On seed 7 `t_antenna[7]` (X102/Y61) read the running bound from LUT RAM, compared it and wrote the merge into `bound_table` and `bound_work` at X116/Y41 and X79/Y54, 7 levels, 16.73 ns (14.63 ns route). runs/place-lock-1 found the same path at 18.38 ns on another placement.
- **Channel store.** The QR engine's `ch_rd_addr` ran through the subtraction of the odd-word map and the EBR compare into the read enables (the EBRs' RSTB), 19 to 20 levels, 14.24 ns on seed 5.
- **QR fresh flag.** The 36-way select of `fresh` by the row source's beat drove the set and reset of `row_src_re` and `row_src_im`, 6 levels, 14.49 ns on seed 2.

## Changes

| Unit | Change | Cause |
|---|---|---|
| detector | `hold`, `soft_data`, `soft_vec`, `soft_slot`, `out_base`, `out_slot`, `q_zero` and `q_buffer` in blocks without reset; `soft_valid` and `out_count` keep theirs | detector reset (seeds 7, 2) |
| calibration | the unit reset left out of `bound_hit` | calibration reset (seeds 5, 7) |
| weight store | the running bound read a stage early into `bound_old`, the merge registered, the write a stage late (pass of 9 stages) | bound merge (seed 7, runs/place-lock-1) |
| channel store | the odd word's EBR decoded by nine compares of the pair number with constants, the row still from the map | read enables (seeds 5, 2) |
| QR engine | the row source's fresh flag read a cycle ahead from `pipe[4]` into `row_fresh`, with that cycle's flag writes taken over | fresh flag (seeds 2, 7) |

No port changes its timing. The detector's output words can load in the first cycle of a reset while `soft_valid` is low. `qr_set_ready` comes one qr_clk edge later when the pass ends last (110 edges after `done` in `store-tb-handoff`, 109 before). The weight store, the channel store and the QR engine each have a simulation check of the new structure, and each was seen to fail on a planted copy (test plans of the store and the QR engine).

## Placements of the changed card

The RTL was synthesized twice with `flow/synth_top.sh`, once with the detector, calibration and weight store changes (commit 430497e) and once with all five (0826b9c), and each netlist was placed on seeds 5 and 7 with `PLACE_ONLY=1 flow/pnr_top.sh OUTDIR SEED`, two at a time beside other runs. The final netlist was also placed on seed 2. The release figures are those of its paths.txt.

| Placement | core_clk (MHz) | core_clk over | qr_clk (MHz) | qr_clk over |
|---|---|---|---|---|
| release, seed 5 | 72.20 | 272 | 70.22 | 13 |
| 430497e, seed 5 | 87.31 | 20 | 58.28 | 65 |
| 0826b9c, seed 5 | 72.96 | 80 | 70.53 | 95 |
| release, seed 7 | 76.98 | 382 | 59.76 | 111 |
| 430497e, seed 7 | 74.55 | 86 | 74.50 | 38 |
| 0826b9c, seed 7 | 71.50 | 154 | 75.41 | 2 |
| release, seed 2 | 78.97 | 226 | 69.02 | 35 |
| 0826b9c, seed 2 | 70.71 | 135 | 82.30 | 0 |

```
release 5  clock core_clk: 54819 endpoints, worst 13.85 ns = 72.20 MHz, 92.16 MHz required
0826b9c 5  clock core_clk: 54819 endpoints, worst 13.71 ns = 72.96 MHz, 92.16 MHz required
   13.71 ns   6 levels  route 12.00  logic  1.25  u_core.u_detector.ld_done_seen_TRELLIS_FF_Q.Q -> u_core.u_detector.q_buffer[11]_TRELLIS_FF_Q.CE
release 7  clock core_clk: 54819 endpoints, worst 12.99 ns = 76.98 MHz, 92.16 MHz required
0826b9c 7  clock core_clk: 54819 endpoints, worst 13.99 ns = 71.50 MHz, 92.16 MHz required
   13.99 ns   7 levels  route 12.07  logic  1.46  u_core.u_detector.slot_seen_TRELLIS_FF_Q.Q -> u_core.u_detector.q_group[8]_TRELLIS_FF_Q.CE
release 7  clock qr_clk: 34149 endpoints, worst 16.73 ns = 59.76 MHz, 76.80 MHz required
0826b9c 7  clock qr_clk: 34233 endpoints, worst 13.26 ns = 75.41 MHz, 76.80 MHz required
   13.26 ns  16 levels  route 10.15  logic  2.13  u_core.u_qr.ch_rd_addr_TRELLIS_FF_Q_2.Q -> u_core.u_chan_store.g_bank[0].g_ebr[13].mem.0.0.RSTB
0826b9c 5  clock qr_clk: 34233 endpoints, worst 14.18 ns = 70.53 MHz, 76.80 MHz required
   14.18 ns  15 levels  route 11.71  logic  2.00  u_core.u_qr.up_norm_TRELLIS_FF_Q_1.Q -> u_core.u_qr.col_exp.0.5$DPRAM_COMB2.WD
release 2  clock core_clk: 54819 endpoints, worst 12.66 ns = 78.97 MHz, 92.16 MHz required
0826b9c 2  clock core_clk: 54819 endpoints, worst 14.14 ns = 70.71 MHz, 92.16 MHz required
   14.14 ns   4 levels  route 12.85  logic  0.83  u_core.u_handoff.n_pre_valid_LUT4_C_D_TRELLIS_FF_DI.Q -> u_core.u_weight_store.g_bank[0].g_ebr[8].mem.0.0_RSTB_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI
0826b9c 2  clock qr_clk: 34233 endpoints, worst 12.15 ns = 82.30 MHz, 76.80 MHz required
```

The same listing on the new placements, with the release's placements of the same seeds:

| Cause | release 5 | 430497e 5 | 0826b9c 5 | release 7 | 430497e 7 | 0826b9c 7 | release 2 | 0826b9c 2 |
|---|---|---|---|---|---|---|---|---|
| detector unit reset into output words and queue flags | 0 | 0 | 0 | 228 | 0 | 0 | 218 | 4 |
| detector loader decision into the queue flags | 35 | 0 | 27 | 1 | 22 | 2 | 0 | 0 |
| detector queue write enables | 0 | 0 | 0 | 44 | 0 | 81 | 0 | 0 |
| calibration divider | 0 | 0 | 22 | 74 | 0 | 31 | 0 | 0 |
| calibration unit reset into bound_hit | 16 | 0 | 0 | 4 | 0 | 0 | 0 | 0 |
| requests and set state into the weight store's readers | 68 | 0 | 0 | 6 | 34 | 28 | 0 | 98 |
| core_rst | 78 | 0 | 0 | 0 | 0 | 0 | 0 | 5 |
| weight store's block RAM reads, row and error count | 13 | 0 | 0 | 22 | 0 | 0 | 0 | 4 |
| channel store write address | 9 | 0 | 4 | 0 | 8 | 4 | 0 | 10 |
| down link release | 22 | 2 | 0 | 0 | 0 | 0 | 1 | 0 |
| other (precoder, scale, capture, correction, calibration, RX link) | 31 | 18 | 27 | 3 | 22 | 8 | 7 | 14 |
| all core_clk endpoints over the period | 272 | 20 | 80 | 382 | 86 | 154 | 226 | 135 |

| Cause | release 5 | 430497e 5 | 0826b9c 5 | release 7 | 430497e 7 | 0826b9c 7 | release 2 | 0826b9c 2 |
|---|---|---|---|---|---|---|---|---|
| weight store bound merge | 0 | 0 | 0 | 96 | 0 | 0 | 0 | 0 |
| QR read address into the channel store's enables | 12 | 0 | 0 | 0 | 1 | 2 | 6 | 0 |
| QR fresh flag into the row source | 0 | 0 | 0 | 2 | 0 | 0 | 17 | 0 |
| QR engine, other | 1 | 65 | 95 | 13 | 37 | 0 | 12 | 0 |
| all qr_clk endpoints over the period | 13 | 65 | 95 | 111 | 38 | 2 | 35 | 0 |

Every cause that was changed is gone from the placements of the netlists that carry the change, except the channel store's read enables. They still have 2 endpoints on 0826b9c seed 7, at 16 levels against 19 to 20 before, because Yosys builds each constant compare as a carry chain (the endpoint on 430497e seed 7 is of the old map). The core_clk endpoints over the period fell on every new placement (272 to 20 and 80, 382 to 86 and 154, 226 to 135), but the worst core_clk path did not improve on the final netlist. Its estimate is about the release's on seed 5 (72.96 against 72.20 MHz) and lower on seeds 7 and 2 (71.50 against 76.98, 70.71 against 78.97 MHz). The 4 endpoints of the detector's reset left on seed 2 end in its weight cache (`from_lane1`), which the change did not touch. It is now in the detector's queue, 6 and 7 LUT levels with 12 ns of route: the load decision from `ld_done_seen` (X69/Y13) into the enables of `q_zero` and `q_buffer` (X93/Y26 to X112/Y38) on seed 5, and `slot_seen` (X84/Y36) into the queue's write enables (X55/Y47 and X90/Y31) on seed 7. The queue's flags lie 25 to 45 tiles from the logic that enables them. On seed 2 the worst path is the handoff's `n_pre_valid` into the weight store's read enable plan, 4 levels with 12.85 ns of route, among 98 endpoints of requests and set state into the store's readers. The detector is the same in both netlists, and none of these paths was over the period on 430497e seed 5 (87.31 MHz), so their route, and not their depth, decides the figure. On qr_clk the weight store's bound merge and the QR fresh flag are gone, seed 2 meets 76.8 MHz in the estimate (82.30 MHz, no endpoint over) and seed 7 is within 2% of it. Seed 5 instead shows 65 and 95 QR engine endpoints on paths that no change touched (`up_norm` into `col_exp`, `col_src_re` into the multipliers), so the qr_clk figure follows the QR engine's placement, which moves by 15 MHz between these netlists.

The estimate moves 20 to 40% between seeds of one netlist (runs/full-13), and each netlist here was placed on two or three seeds only, so the tables show which causes left, not a gain in frequency. `core_rst` into the weight store (78 on release seed 5) and the requests into its readers (68) vanished on seed 5 without a change of their RTL.

## Unit benches and out-of-context runs

| Unit | Clock | Before (MHz) | Run | After (MHz) | Worst path after |
|---|---|---|---|---|---|
| detector | core_clk | 133.80 | runs/units-ooc-7 | 135.46 | `ps_group` into `pw_block`, 2.47 ns logic, 4.91 ns route |
| calibration | core_clk | 150.90 | runs/units-ooc-8 | 155.40 | `word_data` into `cw_i`, 2.69 ns logic, 3.74 ns route |
| weight store | core_clk, qr_clk | 142.23, 130.72 | runs/units-ooc-7, again here | 137.36, 126.10 | block RAM into `group_or` (core_clk), `t_exp` into `mant_q` (qr_clk) |
| channel store | qr_clk | 131.80 | runs/units-ooc-7 | 131.63 | block RAM into the group OR |
| QR engine, seed 1 | qr_clk | 99.69 | runs/units-ooc-7, again here | 95.43 | `bcast_right` into `col_b_re`, 3.18 ns logic, 7.30 ns route |
| QR engine, seed 2 | qr_clk | 92.62 | RTL of 173ebbb, this run | 97.96 | |

Every unit ran with `flow/ooc.sh TOP MHZ OUTDIR SEED FILES` as in `flow/units_ooc.sh` (123 MHz, the QR engine at 102 MHz), seed 1 unless stated. The weight store and the QR engine on the RTL of 173ebbb were run again beside the changed ones and gave the figures of runs/units-ooc-7 exactly. The weight store lost 5 MHz on both clocks, on paths that the change did not touch, and the QR engine moved by -4.3 MHz on seed 1 and +5.3 MHz on seed 2, so we read both as placement noise of one seed. The QR engine still misses its 102 MHz out-of-context target, as before.

On the final tree the unit benches and their fault lists passed: `mac-tb-detector` (five runs, 14 planted faults), `mac-tb-calibration` (21 passed, 20 faults), `store-tb-est`, `store-tb-handoff` (from zero and from random start, every fault failing its check), `store-tb-relock` (every relock position of both variants, every fifth reset position, the three faults caught) and `qr-tb` (257 passed, 0 failed, four faults). `mac-tb-detector-overload` still fails as listed (`det.missing`, `det.no_overrun`). `make mac-lint top-lint` passed, and `make top-tb` gave 126 passed, 0 failed in the bench and 201 passed, 0 failed in its checks. `make synth-pack` passed with 44,090 LUT4, 7,855 CCU2C (64,870 LUT4 positions, 78%), 55,660 flip-flops, 181 DP16KD and 135 MULT18X18D, against 44,112 LUT4, 7,790 CCU2C and 55,588 flip-flops for the release netlist. The copy check gave `copy_check: 37 copies, 327 separate flip-flops PASS`, and the crossing recognition found all 1,975 endpoints with no reset hazard.

## Not done

- **Detector queue.** The loader decision into the `q_zero` and `q_buffer` enables recurs on release seed 5, 430497e seed 7 and 0826b9c seed 5, and the queue's write enables on release and 0826b9c seed 7. Both are in the loop that keeps the detector's loads within the store's 58-cycle bound. Writing the flags a cycle late would need a bypass into every reader of the flags, and was not tried.
- **Requests into the weight store's readers.** The requesters' block registers and `det_req` reach the block start lookup, the read enable plan and the error counts on six of the nine placements listed here (release seeds 5, 7 and 9, both new netlists on seed 7, and 0826b9c seed 2, where they lead with 98 endpoints). The lookup must finish in the cycle of the request to keep the load within 58 cycles, so a fix needs the block a cycle before `det_req` and `pre_req`, which changes the readers' interface. It was not made.
- **Calibration divider.** The restoring dividers (`rem_i`, `rem_q`, `divisor`, `n_q`) recur on release seeds 7 and 9 and on 0826b9c seeds 5 and 7. They need a new division schedule.
- **Channel store.** The read enables still have 16 levels on 0826b9c seed 7. A compare built from LUTs instead of a carry chain was not tried.
- `core_rst` into the weight store's readers and the down link release appeared on release seed 5 only and were not changed.
- Seed 9 of the new netlists and seed 2 of 430497e were not placed, and nothing was routed. The lane_clk figures of the new placements are in their paths.txt and were not studied here.
