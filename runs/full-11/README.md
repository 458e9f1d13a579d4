# Full-size run 11: reset copies, locked transmit FIFOs and streamed scale bounds

Four netlists, each synthesized with `flow/synth_top.sh` and placed with the static placer by `flow/pnr_top.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`), each placement followed by its path estimate and timing-driven routing with router1. Each netlist's changes came from reading the path estimates of the one before.

| Netlist | Commit | Changes against the one before | LUT4 | LUT4 positions | Flip-flops | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| S | f04f8e0 | the RTL at the start of this run, never placed before (runs/full-10 placed the RTL of c2d1fe9, 11c3d65 and 714df83) | 44,285 | 64,729 (77%) | 55,705 | 827 |
| T | ff06116 | `lane_rst` built 32 times: one copy each for the TX link's control, the user up link and the lane registers, and two for every TX lane, one for its payload and one for its output register; the estimator's own copy of `wset_invalidate`; the global scale's data registers out of its reset block, its peak without a clear and 22 P in two additions | 44,214 | 64,682 (77%) | 55,781 | 827 |
| U | 01b67d1 | `rx_rst` and `dn_rst` built 16 and 4 times, one copy a receive lane and one for each link's training sequencer; placement with `flow/place_lock.py`, which binds the user up link's and the TX link's FIFO block RAMs beside their pins | 44,171 | 64,665 (77%) | 55,815 | 827 |
| V | 1876806 | the global scale takes its bounds as a stream from the weight store and through a read port of the calibration, and keeps them in LUT RAM instead of 704 flip-flops | 43,670 | 64,248 (77%) | 54,698 | 843 |

Every netlist has 178 DP16KD and 135 MULT18X18D. One more placement, "T 1, lock", is the T netlist on seed 1 with the FIFO lock, which tested the lock before U.

## Placement estimates

Estimated Fmax (MHz) from `flow/path_estimate.py` on each placement, with the core_clk and lane_clk endpoints over their period. rx_sclk and dn_sclk need 122.88 MHz, osc_clk (sys_clk) 125 MHz and qr_clk 76.8 MHz.

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|---|---|
| S 1 | 55.61 | 383 | 82.64 | 1,387 | 110.47 | 115.33 | 94.95 | 64.29 | stopped at 5,012 s, 148,457 arcs left |
| S 2 | 55.44 | 600 | 83.04 | 694 | 136.09 | 156.03 | 96.81 | 62.95 | stopped at 4,938 s, 176,432 arcs left |
| S 3 | 54.98 | 1,414 | 82.27 | 1,497 | 133.60 | 148.50 | 96.81 | 43.26 | stopped after its estimate at 61 s, 290,228 arcs left |
| S 4 | 62.80 | 1,973 | 63.90 | 1,482 | 125.28 | 157.78 | 93.07 | 62.03 | stopped after its estimate at 27 s, 298,211 arcs left |
| S 5 | 59.80 | 546 | 81.25 | 1,270 | 156.49 | 148.06 | 85.62 | 53.98 | stopped at 3,601 s, 202,354 arcs left |
| S 6 | 57.29 | 1,571 | 76.51 | 972 | 150.76 | 128.98 | 86.19 | 43.85 | stopped after its estimate at 64 s, 296,817 arcs left |
| S 7 | 60.17 | 569 | 70.27 | 2,198 | 90.58 | 69.29 | 82.13 | 57.86 | stopped at 3,412 s, 202,076 arcs left |
| S 8 | 65.54 | 618 | 69.69 | 1,361 | 153.14 | 170.01 | 98.90 | 61.22 | stopped at 7,211 s, 116,181 arcs left |
| T 1 | 63.18 | 1,226 | 81.65 | 1,122 | 123.03 | 156.15 | 105.01 | 60.43 | stopped at 5,152 s, 212,203 arcs left |
| T 2 | 58.62 | 734 | 63.04 | 1,195 | 107.99 | 109.67 | 84.60 | 50.65 | stopped after its estimate at 879 s, 252,566 arcs left |
| T 3 | 53.75 | 1,289 | 91.80 | 927 | 111.41 | 96.29 | 82.13 | 50.18 | stopped at 2,040 s, 214,139 arcs left |
| T 4 | 58.15 | 1,490 | 61.18 | 1,733 | 132.26 | 171.76 | 97.48 | 61.71 | stopped after its estimate at 891 s, 206,450 arcs left |
| T 5 | | | | | | | | | placement stopped in strict legalisation after 40 minutes |
| T 6 | 54.02 | 711 | 60.14 | 2,003 | 102.49 | 181.79 | 97.48 | 62.30 | stopped after its estimate at 858 s, 249,379 arcs left |
| U 1 | 66.95 | 420 | 82.16 | 734 | 112.37 | 116.00 | 106.30 | 67.37 | stopped at 5,136 s, 154,027 arcs left |
| U 2 | 65.66 | 403 | 78.54 | 378 | 111.81 | 123.41 | 107.46 | 69.99 | stopped at 4,977 s, 131,840 arcs left |
| U 3 | 63.41 | 954 | 96.25 | 652 | 129.25 | 124.18 | 114.98 | 74.10 | stopped after its estimate at 230 s, 262,814 arcs left |
| U 4 | 47.27 | 601 | 60.34 | 455 | 142.09 | 134.99 | 114.05 | 68.30 | stopped after its estimate at 90 s, 264,851 arcs left |
| U 5 | 65.54 | 454 | 88.39 | 257 | 141.66 | 136.09 | 107.94 | 54.28 | stopped at 1,646 s, 216,545 arcs left |
| U 6 | 57.47 | 365 | 62.76 | 996 | 122.03 | 125.61 | 110.47 | 78.51 | stopped after its estimate at 250 s, 249,216 arcs left |
| U 7 | 73.39 | 155 | 99.65 | 244 | 58.90 | 110.79 | 128.63 | 72.95 | stopped at 9,395 s, 50,991 arcs left |
| U 8 | 58.20 | 306 | 78.06 | 751 | 121.83 | 131.48 | 100.97 | 74.10 | stopped at 373 s, 224,427 arcs left |
| V 1 | 56.32 | 369 | 80.79 | 450 | 125.28 | 151.24 | 94.22 | 62.26 | stopped after its estimate at 63 s, 288,059 arcs left |
| V 2 | 67.93 | 237 | 77.24 | 1,317 | 129.90 | 143.53 | 86.15 | 73.33 | stopped at 663 s, 250,949 arcs left |
| V 3 | 66.32 | 625 | 87.84 | 429 | 149.63 | 132.71 | 107.18 | 70.75 | stopped at 3,671 s, 177,866 arcs left |
| V 4 | 73.04 | 259 | 93.69 | 398 | 112.70 | 128.98 | 94.22 | 71.47 | stopped at 6,415 s, 125,627 arcs left |
| V 5 | 44.56 | 231 | 91.77 | 153 | 134.88 | 139.28 | 90.58 | 78.24 | stopped after its estimate at 43 s, 290,507 arcs left |
| V 6 | 72.46 | 328 | 84.10 | 283 | 116.96 | 125.61 | 98.15 | 65.14 | stopped at 3,682 s, 191,709 arcs left |
| T 1, lock | 59.20 | 502 | 85.70 | 449 | 78.47 | 78.06 | 85.62 | 70.74 | placement only |

Times are the router's own clock at its last report. Seeds were stopped in rounds, after their estimate where a clock was far behind the other seeds, and during routing where a better placement of a newer netlist had taken its place; at most fourteen nextpnr processes ran side by side, with three CI runs (runs/ci-10 to runs/ci-12) and the benches of three changes beside them. The static placer did not finish its strict legalisation of T seed 5 in 40 minutes, and that seed was stopped.

## What the estimates showed

- **lane_clk, S and T.** 600 to 1,100 endpoints a placement were register clears from `lane_rst` or its per-lane copies, with 0 or 1 logic levels and 9 to 12 ns of route. On S the single `lane_rst` reached the TX link, the user up link and the frame timing; on T, with a copy for each unit and each lane's output register, the user up link's copy still had 11 ns routes on seeds 1 and 3, because the placer had spread the link's four FIFO block RAMs over the die (x = 4, 84, 96 and 118 on T seed 1, x = 13 to 26 on seed 6, with its pins at x = 126), and the link's lane_clk logic stretched from them to its pins.
- **The FIFO lock.** On T seed 1 the lock moved the user up link from 517 lane_clk endpoints over the period to 5 and the TX link from 333 reset endpoints to 440 endpoints of any kind, while rx_sclk went from 123.03 to 78.47 MHz: with everything else moved, `rx_rst`, one flip-flop for the 14 receive lanes along the left edge, had 12 ns routes to 1,073 endpoints. U gives those lanes their own copies.
- **core_clk.** The estimator's gating by `wset_invalidate` (153 and 133 endpoints on S seeds 2 and 5) is no longer among the file pairs listed over the period on T, U and V. The global scale had the most endpoints over the period on S seeds 1 and 2 (133 and 143, with routes up to 16.5 ns from its start register to its peak) and 76 on T seed 1, and has 3 on V seed 4. On V seed 4 the worst paths run from the weight store's load-done register through the precoder's request logic into the store's reader (9 levels, routes across 30 rows, 13.69 ns) and from the detector's load control into the reader (13.20 ns). On U seed 7 they run from the precoder's slot start into the same reader fields (13.63 ns) and through the estimator's reads (65 endpoints).
- **The TX link** keeps 241 to 365 lane_clk endpoints over the period on the best placements, now from its queue read and shadow registers and the remaining clears, with the FIFO beside the pins.
- **Spread.** The spread between seeds of one netlist (44.56 to 73.04 MHz on core_clk for V) is still larger than any change between netlists. U seed 7 (73.39 MHz) and V seed 4 (73.04 MHz) are the best core_clk estimates of the project so far, where the best before was 72.20 MHz (runs/full-10 R seed 4); the best lane_clk estimate is still 103.31 MHz (runs/full-10 P seed 2). U seed 7's rx_sclk figure (58.90 MHz) comes from one path inside receive lane 3 whose cells the placer put 15 ns of route apart; its next path is at 10.03 ns.

## Routing

No routing finished, so this run has no routed figure, and the hold, crossing and clock checks of `make top-full` did not run on any of its netlists.

- **U seed 7**, the best placement, was routed with router1, beside at most four other nextpnr processes for its last two hours. It had 192,444 arcs left at 988 s, 98,053 at 5,064 s and 52,924 at 7,709 s, and then stayed between 50,979 and 52,747 from 7,709 s to 9,395 s, with steps of a thousand arcs that took up to 186 s: the router kept ripping up one congested region. It was stopped at 9,395 s with 50,991 arcs left, when this record had to be written. runs/full-10 P seed 1, which routed in 9,366 s beside fourteen other processes, had 59,413 arcs left at 4,848 s.
- **router2 on the placement of U seed 7**, with 10 threads, brought the overused wires from 114,778 to 41,708 in seven iterations and then back up to 51,391 by the eleventh, in 12 minutes, as on earlier netlists (runs/full-3, runs/full-4). It was stopped.
- **V seed 4** had 125,627 arcs left at 6,414 s, at half the rate of U seed 7, and was stopped to leave the machine to U seed 7.

Path estimate of U seed 7 and the last router1 lines before it was stopped (columns: arcs routed, ripped up, the last thousand's split, arcs left, seconds for the last thousand, total seconds):

```
clock core_clk: 56935 endpoints, worst 13.63 ns = 73.39 MHz, 92.16 MHz required
clock lane_clk: 12748 endpoints, worst 10.03 ns = 99.65 MHz, 122.88 MHz required
clock osc_clk: 6626 endpoints, worst 7.77 ns = 128.63 MHz, 125.00 MHz required
clock qr_clk: 34145 endpoints, worst 13.71 ns = 72.95 MHz, 76.80 MHz required
clock rx_sclk: 7557 endpoints, worst 16.98 ns = 58.90 MHz, 122.88 MHz required
   13.63 ns   8 levels  route 11.50  logic  1.66  u_core.u_precoder.pre_slot_start_TRELLIS_FF_Q.Q -> u_core.u_weight_store.g_reader[1].start_row_...
Info:    1024000 |   389090     627781 |  500   500 |     50979|       6.59    9171.82|
Info:    1025000 |   389742     628129 |  652   348 |     51056|     141.92    9313.74|
Info:    1026000 |   390323     628548 |  581   419 |     50991|      81.59    9395.33|
```

The placements of U seed 7 and V seed 4 are kept outside the repository for routing again with `PLACED=`; they are not needed to rebuild anything.

## W: the RTL at the end of this run

After V, the calibration's freeze-cycle fix (commit 3b5fdaf) and the registered load-done of the precoder and detector (commit 9cff50c) were merged. Their netlist W (commit 9d539cd: 43,643 LUT4, 64,237 LUT4 positions, 54,699 flip-flops, 843 TRELLIS_DPR16X4, 33 copies in 218 flip-flops) was placed on three seeds with the FIFO lock and not routed:

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|---|---|
| W 4 | 53.98 | 545 | 88.35 | 666 | 110.93 | 131.04 | 87.76 | 70.02 | placed only |
| W 6 | 70.05 | 315 | 75.59 | 187 | 130.45 | 141.56 | 110.47 | 62.13 | placed only |
| W 7 | 64.85 | 321 | 86.76 | 777 | 135.46 | 143.10 | 96.14 | 71.44 | placed only |

On W seeds 4 and 7 the worst core_clk paths include the detector's request into the store's reader (`last_buffer` to `start_row` on seed 4, 8 levels with 16.40 ns of route, 18.53 ns): the reader looks a block's start row up before its entry register, so the requester's logic, the route across the die and the lookup fall in one cycle. Registering the block on entry and looking it up after would move the load by a cycle, which the detector's 63-cycle requirement leaves room for only once (0.8 cycles a block). On seed 6 the precoder's slot start still reaches its next request block through 7 levels (13.35 ns). On all three seeds the estimator's read pointer and the user down release reach the register block's capture source selection and the soft mute with 13 to 15 ns, a path that was not examined. Three seeds are too few to judge the registered load-done.

![placement, U seed 7](placed-U7.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`). The FIFO RAMs of the two transmit links are the blue squares at the right end of rows 22 and 70.

## Not done

- No netlist of this run was routed to the end, so the card's full-size figures remain those of runs/full-10 P seed 1 (RTL of commit c2d1fe9).
- The FIFO lock was compared on one seed (T seed 1 with and without it); the estimates of U and V mix it with RTL changes.
- Seeds were not repeated, and the spread between seeds is larger than the changes.
- The extended reset-copy check of `tb_io_ring` was seen to fail once, on a copy of the bench that forced one `rx_rst_front` copy low (8 of 3,081 samples), which is not committed.
