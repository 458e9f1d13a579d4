# Paths 3: core_clk, lane_clk and sys_clk paths of the ce8fff3 placements

We read the path estimates (`flow/path_estimate.py`) of a card placement of commit e7c5156, whose RTL is that of ce8fff3, on seeds 5, 7, 2 and 9 (`make top-place` on a clean checkout, run beside this work and not by it). They equal the figures of runs/full-14 to the last digit. The leading paths were these:

```
seed 5  16.55 ns  5 levels  route 15.05  u_precoder.running -> u_precoder.read_antenna_copy (core_clk)
seed 5  15.56 ns  4 levels  route 14.27  u_precoder.running -> u_precoder.run_present CE (core_clk)
seed 7  17.12 ns  6 levels  route 15.41  u_detector.ld_done_seen -> u_detector.q_zero[8] CE (core_clk)
seed 9  17.39 ns  8 levels  route 15.26  u_detector.users_of[0] -> u_detector.q_zero[5] CE (core_clk)
seed 2  13.15 ns  4 levels  route 11.86  u_calibration.wset_invalidate -> u_weight_store.g_reader[1].exponent (core_clk)
seed 5  11.60 ns  1 level   route 10.58  regs_sys (lane request) -> u_clocks.lane_clear_copy LSR (osc_clk)
seed 7  460 lane_clk endpoints over the period from the up link's lane_rst copy into up_tx (0 levels, up to 10.15 ns)
seed 5  239 lane_clk endpoints over the period inside up_tx, from its queue pointer block into head and second
```

The changes were made as a series of commits on a work branch and then cherry-picked, each with a note of its original commit, which is the commit that this record names. Every change below went into the RTL of the full-size run runs/release-2 except the lane clear relays (Clocks), which were left out because they leave the output clear a release margin of 0.28 ns, so the clock and reset plan keeps the single stage of copies.

## Causes and changes

Detector. The queue flags `q_zero` and `q_buffer` were written only when the loader decided on a group, so their 32 enables waited for `fetch`, which needs `ld_done_seen` and the count of `users_of` the other buffer. The loader's entry is now written in every cycle in which it holds a group that the loader may decide on, with the value that a step would leave, so the enable is `scan && head_group` and the value comes from `slot_zero`, `head_pilot` and the block match. The write also comes while the entry's slot start waits, because later writes come before the step, so `start_taken` is out of the enable as well. The entry is ahead of the processor, which reads only entries that the loader has passed, so the extra writes are never seen.

Precoder. `running` reached the 24 read antenna copies and six buffer copies through the start decision. Each user's copy now counts by itself, zero exactly in the cycles in which a group may start, so its only outside input is `can_start`. The start decision's own enables (`run_present`, `run_slot`, `run_place`, `release_index`) take the window from `start_open_copy`, a register loaded like `fetch_first`, instead of `!running || antenna == 15`. Simulation checks compare both against the registers they replace in every cycle.

Correction. `tx_data` took the pilot word through the sender compare of `pilot_antenna`. The pilot word is now a register, loaded at the slot start and at each take with the word of the pilot registers' next values, so `tx_data` loads from flip-flops. A first form had the subcarrier compare and two adders in front of that register and fell to 111 MHz out of context, so `last_subcarrier` and `antenna_third` are registered with the counters and the lane compare reads a table of the sender less the lane offset.

Weight store. The precoder reader's exponent was enabled by `pre_valid_next` and read with `pre_bank_next`, both from the handoff's next-state logic behind `wset_invalidate`. It now reads both banks and `pre_bank_next` only picks one, and it is loaded by every request that finds the reader idle. A refused request ends no load, and nothing reads the exponent outside a load, so the precoder's port is unchanged for every accepted request. The placement below still showed `wset_invalidate` reaching the exponent through `pre_bank_next`, the handoff's next bank, which followed the relock at a slot start. The handoff now gives the bank without the relock, which changes it only in cycles where `pre_valid_next` is low and the store ignores it.

Clocks. The 14 TX lane clear copies were set by the lane reset request itself, a `sys_clk` path that nextpnr times and that had 9 to 10.6 ns of route. Two relay registers (`lane_request_copy`), one for lanes 0 to 6 and one for lanes 7 to 13, are now set and loaded by the request, and each relay sets and loads its seven copies. Both hops are asynchronous on the way in, so the clears still act with the clocks stopped, and each hop is a timed `sys_clk` path of its own. On the placement below no `osc_clk` endpoint in the clock unit is over the period on any seed, although on seed 7 both relays sat at X99/Y61, beside neither the request (X100/Y37) nor most copies (Y8 to Y30). A copy now lets go on the second `sys_clk` edge after the request, and the clock and reset plan (TX lane resets) derives the release again: the copy's release reaches the lane by t0 + 24.14 ns, against `lane_rst` no earlier than t0 + 24.42 ns. The 0.28 ns is the whole margin of the output clear, so the lane clears' crossing bound must stay at one `lane_clk` period.

Up link. Not changed. The seed 7 endpoints are the asynchronous clears of the up link's `lane_rst` copy, and the seed 5 ones run from the queue's pointer block through the LUT RAM into `head` and `second`. We took the reset off the header and the 240 lane payload flip-flops, which are never seen before they are loaded (bench log identical to e7c5156), but out of context the unit then lost 17 to 36 MHz after routing on each of three seeds and missed its 164 MHz on seed 1 (table below), with its worst paths in the fill control that the change did not touch, so it was reverted. The queue in LUT RAM is the same form that runs/tx-queue-1 replaced with flip-flops in the TX link.

## Out of context

Seed 1 unless given, 123 MHz for the core_clk units and 164 MHz for the up link's `lane_clk`, after placement / after routing in MHz (`flow/ooc.sh` with the file lists of `make mac-ooc` and `flow/units_ooc.sh`, `make tx-ooc-up_tx`). Before is commit e7c5156.

| Unit | Before | After | Worst path after |
|---|---|---|---|
| `mac_detector` | 129.02 / 135.46 | 123.37 / 145.54, then 119.19 / 141.62, final 126.69 / 145.54 | `pw_word` into the queue's push enables on the first form |
| `mac_precoder` | 127.62 / 137.04 | 135.26 / 133.83 | mantissa rounding (`load_round`), unchanged logic |
| `mac_correction` | 158.15 / 156.54 | 135.35 / 137.72 | `antenna_third` into the pilot word, 6 LUTs |
| `weight_store` core_clk | 131.63 / 137.36 | 125.75 / 132.73 | block RAM output into `group_or`, unchanged logic |
| `weight_store` qr_clk | 133.48 / 126.10 | 132.63 / 125.72 | |
| `handoff` core_clk | 238.21 / 203.00 | 198.02 / 192.64 | far above the target |
| `up_tx` lane_clk, seeds 1, 2, 3, the form without reset (reverted) | 186.60, 193.57, 188.57 | 150.40, 171.91, 164.50 | fill control (`third_shared`, `same_slot`) |

Every unit stays above its target after routing. The correction loses 19 MHz out of context, because the pilot word's next value is now in front of a register of the unit; its path is local to the pilot counters, where the one it replaces ran from them to `tx_data` beside the bank RAMs (7.24 ns of route on release-1 seed 9).

## Placement estimates

`make top-place TOP_BUILD=build/top` ran on the RTL of commit 84d7f32 (detector, both correction steps, the precoder's read copies, the lane clear relays and the weight store's exponent), beside the placement of e7c5156. The precoder's start window, the handoff's bank and the detector's second step came after its synthesis and are in the second placement below. Estimated Fmax in MHz from `flow/path_estimate.py`, endpoints over the period in brackets, e7c5156 first.

| Seed | core_clk | lane_clk | qr_clk | osc_clk | rx_sclk | dn_sclk |
|---|---|---|---|---|---|---|
| 5 | 60.42 (570) / 73.56 (116) | 89.56 (356) / 86.88 (46) | 64.39 (244) / 82.75 (0) | 86.18 (87) / 107.24 (43) | 118.02 (9) / 143.00 (0) | 80.39 (343) / 132.26 (0) |
| 7 | 58.43 (362) / 72.16 (211) | 91.17 (644) / 100.31 (165) | 73.46 (21) / 69.64 (3) | 76.82 (41) / 100.51 (162) | 116.43 (8) / 113.61 (8) | 112.37 (1) / 115.93 (58) |
| 2 | 76.05 (75) / 55.42 (291) | 101.92 (46) / 96.96 (390) | 77.27 (0) / 65.49 (23) | 90.62 (111) / 100.44 (5) | 110.06 (48) / 61.72 (5) | 118.16 (10) / 114.98 (60) |
| 9 | 57.51 (185) / 81.39 (20) | 109.08 (51) / 108.12 (268) | 79.07 (0) / 76.19 (3) | 98.89 (19) / 100.25 (24) | 132.54 (0) / 143.53 (0) | 98.26 (1) / 141.56 (0) |

The paths from `ld_done_seen` and `users_of` into the detector's queue flags, from `running` into the precoder's read copies and from the lane request into the lane clear copies' set are gone from the lists. The worst paths are now these:

```
seed 5  13.60 ns  0 levels  route 13.14  u_core.reader_error -> u_regs_core counter enables (core_clk)
seed 7  13.86 ns  4 levels  route 12.57  u_calibration.wset_invalidate -> u_weight_store.g_reader[1].exponent DI (core_clk)
seed 2  18.04 ns  5 levels  route 16.19  u_dn_rx.u_release.head_vector -> qam_zero, qam_data LSR (core_clk)
seed 2  16.20 ns  4 levels  route 14.91  u_rx_link lane 4 q_last -> lane 0 alignwd (rx_sclk)
seed 9  12.29 ns  6 levels  route 10.58  u_detector.start_taken -> u_detector.q_zero[5] CE (core_clk)
seed 5  11.51 ns  7 levels  route  9.09  u_up_tx.head -> slot_behind (lane_clk)
```

On seed 7 `wset_invalidate` still reached the exponent through `pre_bank_next`, which is why the handoff now leaves the relock out of that bank (commit 8a57309, not placed). `start_taken` reached the flag enables through `at_start`, which the detector's second commit (c4d17c3, not placed) takes out. Seed 2's `core_clk` and `rx_sclk` losses are in the user down release and the RX link's lane alignment, which this work did not change, so we read them as placement spread. `core_clk` rose on three seeds and fell on one, and `osc_clk` rose on every seed. No `lane_clk` change was placed, and `lane_clk` moved by a few MHz either way, with fewer endpoints over the period on seeds 5 and 7 and more on seeds 2 and 9, led by the TX link's queue and lock paths and on seed 5 by the up link's head compare.

### Second placement

A second `make top-place` (`TOP_BUILD=build/top2`) ran on the RTL of commit c4d17c3, which adds the precoder's start window, the handoff's bank and the detector's second step to 84d7f32.

| Seed | core_clk | lane_clk | qr_clk | osc_clk | rx_sclk | dn_sclk |
|---|---|---|---|---|---|---|
| 5 | 58.17 (311) | 72.55 (72) | 74.55 (1) | 83.63 (188) | 133.62 (0) | 149.16 (0) |
| 7 | 58.71 (368) | 104.18 (133) | 68.09 (18) | 111.35 (10) | 73.20 (43) | 115.26 (30) |
| 2 | 52.19 (259) | 109.02 (106) | 71.62 (10) | 108.84 (19) | 145.96 (0) | 140.67 (0) |
| 9 | 71.92 (413) | 102.71 (206) | 82.49 (0) | 98.36 (156) | 130.45 (0) | 101.97 (9) |

`core_clk` is worse than on the first placement on every seed, by 8 to 16 MHz, although the RTL between them only took logic out of enables. On seeds 7, 2 and 9 the worst paths were the detector's queue push, from `last_slot` and `pw_slot` through `new_slot` into the enables of the entry fields (13.9 to 19.2 ns, 8 and 9 levels), and on seed 5 `start_taken` into its own reset (17.19 ns). The fields are now written by every word while the queue has room, so the slot compare is out of their enables (commit 4cf70d8, not placed). `start_taken` is still open. The other leading paths of this placement (the scale's divider, the frame timing's `tx_cycle_next`, a synchronizer in the TX link, the weight cache's reset on seed 9) are in units this work did not change. The spread between the two placements is as large as any change here, so the estimates show that the named paths are gone and not that the card is nearer its clocks.

## Checks

| Target | Result |
|---|---|
| `mac-tb-detector` | 37 passed in 5 runs, 14 planted faults failed as they must, on each of the three detector commits |
| `mac-tb-detector-overload` | fails as listed, the same lines as on e7c5156 |
| `mac-tb-downlink` | 23 passed, 22 planted faults failed as they must, on the final precoder and correction |
| `store-tb-handoff` | 246 passed, 34 planted faults failed as they must, on the final weight store and handoff |
| `store-tb-relock` | every relock and reset position passed (294, 294, 60, 60), every planted fault failed; the bench also holds the detector and precoder, and ran again on 4cf70d8 |
| `tx-tb-up_tx` on the reverted form | 29 passed, 3 faults caught, log identical to e7c5156 |
| `mac-lint`, `top-lint`, `tx-lint` | pass |
| `io-ring-sim` | 22 passed, 0 failed in Verilator and Icarus |
| `top-tb` (12 slots) | 201 passed, 0 failed on commit 8a57309, c4d17c3 and 4cf70d8 |
| `top-smoke` (Icarus, four-state) | 12 passed, 0 failed on c4d17c3 and 4cf70d8 |
| `make top-place` synthesis | 84d7f32: `copy_check: 41 copies, 386 separate flip-flops PASS`, LUT4 65,976 of 83,640 (65,907 on e7c5156), TRELLIS_FF 57,345 (57,333); c4d17c3: 42 copies, 387 flip-flops PASS, LUT4 65,981, TRELLIS_FF 57,345 |
| `make crossings-card` on that netlist | 1,975 endpoints, 896 async clear, 0 unrecognised, 0 unparsed cells, 0 unknown clocks, 0 reset hazards (not routed, so no bound checked) |

## Not run

- No routing, so no clock, hold or crossing bound was checked after routing. The lane clears' derivation rests on the crossing bound, which only a routed run checks.
- The detector's third step (commit 4cf70d8) was in neither placement. Its benches and out-of-context run are above.
- `make crossings-card` ran on the netlist of 84d7f32 only. The later RTL commits touch no crossing.
- The up link's fill control and its reset fanout are not fixed (see Up link above). A queue in flip-flops, as the TX link has, is the next step we see.
- The detector's `start_taken` still reaches its own reset through the loader's step (12.57 and 17.19 ns on seed 5 of the two placements).
- The out-of-context runs used seed 1 only, except the up link (seeds 1 to 3); their spread between seeds is several MHz (runs/tx-queue-1).
- The long top-level runs (`top-tb-full`, `top-tb-ref`, `top-tb-osc`, `top-tb-switch`), `mac-tb-calibration`, `mac-tb-scale` and the CI list as a whole were not run. The calibration and the scale were not changed.
