# Full-size run 10: three netlists, the RTL before and after two rounds of timing changes

Three netlists, each synthesized with `flow/synth_top.sh` and placed with the static placer by `flow/pnr_top.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`), each placement followed by its path estimate and timing-driven routing with router1:

| Netlist | Commit | Changes against the one before | LUT4 positions | Flip-flops | Copies (flip-flops) |
|---|---|---|---|---|---|
| P | d38c8bd (RTL of c2d1fe9) | the RTL of runs/ci-7, never placed before | 64,896 (78%) | 54,562 | 30 (172) |
| Q | 11c3d65 (synthesized from its tree before its lint waiver, a comment with no logic) | calibration clear before hit and bound moves a cycle after the swap and freeze pulses from registered copies; correction entry register, early rounding half, shift stage and two-stage rounding to 12 bits; detector `det_set_valid` registered; weight store block table before the entry register; user up link second register behind its FIFO block RAM; fault monitor window end copies | 64,750 (77%) | 55,476 | 33 (187) |
| R | 714df83 | weight store one-hot read plan; calibration compare registered and fault copies; global scale reset copies for its 512 bound registers; host port reset copies; hard-mute relay copies | 64,708 (77%) | 55,694 | 37 (212) |

Every netlist has 178 DP16KD and 135 MULT18X18D. The changes of Q came from reading the routed netlists of runs/full-9 (K seed 4, M seed 1) with `flow/path_estimate.py` and `PATHS_WORST=40`, which gives the routed delay of every net: M seed 1 had only 86 core_clk endpoints over the period, in the detector, correction, calibration, weight store and precoder. The changes of R came from the estimates of Q's ten placements.

P ran on seeds 1 to 4, Q on seeds 1 to 10 and R on seeds 1 to 10, at most 15 processes side by side, with a CI run (runs/ci-8) and the out-of-context runs of runs/units-ooc-3 beside them.

## Placement estimates

Estimated Fmax (MHz) and core_clk and lane_clk endpoints over their period, from `flow/path_estimate.py` on each placement:

| Seed | core_clk | over | lane_clk | over | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|
| P 1 | 61.02 | 372 | 84.71 | 785 | 93.01 | 76.52 | routed in 9,366 s (156 min) |
| P 2 | 67.42 | 729 | 103.31 | 339 | 86.15 | 55.78 | stopped at 6,998 s, 176,842 arcs left |
| P 3 | 54.76 | 1,072 | 68.35 | 1,625 | 78.95 | 61.71 | stopped at 621 s, 202,663 arcs left |
| P 4 | 41.34 | 1,558 | 84.63 | 1,392 | 62.12 | 65.14 | stopped at 423 s, 235,883 arcs left |
| Q 1 | 36.76 | 961 | 81.32 | 1,526 | 67.88 | 63.71 | stopped at 113 s, 266,439 arcs left |
| Q 2 | 50.21 | 1,171 | 79.38 | 1,153 | 94.22 | 57.10 | stopped at 30 s, 289,828 arcs left |
| Q 3 | 48.07 | 2,282 | 74.65 | 1,249 | 78.91 | 49.93 | stopped at 309 s, 244,168 arcs left |
| Q 4 | 54.34 | 848 | 79.94 | 615 | 88.91 | 59.16 | stopped at 14,729 s, 49,467 arcs left |
| Q 5 | 66.98 | 306 | 86.23 | 307 | 81.18 | 67.80 | stopped at 6,798 s, 183,408 arcs left |
| Q 6 | 62.10 | 677 | 89.03 | 425 | 90.67 | 64.16 | stopped at 14,720 s, 80,070 arcs left |
| Q 7 | 69.73 | 262 | 86.72 | 635 | 83.59 | 52.66 | stopped at 6,654 s, 171,250 arcs left |
| Q 8 | 50.66 | 996 | 66.35 | 1,883 | 70.25 | 51.93 | stopped at 142 s, 286,411 arcs left |
| Q 9 | 59.63 | 663 | 59.38 | 2,655 | 95.12 | 57.69 | stopped at 14,781 s, 70,778 arcs left |
| Q 10 | 42.55 | 1,409 | 74.81 | 818 | 75.56 | 73.01 | stopped at 163 s, 272,264 arcs left |
| R 1 | 50.43 | 2,102 | 64.19 | 2,445 | 75.13 | 67.34 | stopped at 70 s, 284,049 arcs left |
| R 2 | 59.87 | 354 | 73.98 | 2,877 | 74.76 | 50.60 | stopped at 12,957 s, 126,100 arcs left |
| R 3 | 58.67 | 1,036 | 74.75 | 1,600 | 98.85 | 55.65 | stopped at 4,911 s, 168,072 arcs left |
| R 4 | 72.20 | 439 | 71.28 | 795 | 83.10 | 43.59 | stopped at 6,375 s, 160,619 arcs left |
| R 5 | 64.59 | 993 | 69.98 | 1,952 | 97.48 | 51.65 | stopped at 5,068 s, 176,099 arcs left |
| R 6 | 66.21 | 901 | 67.25 | 1,478 | 81.18 | 65.18 | stopped at 6,322 s, 151,236 arcs left |
| R 7 | 43.61 | 816 | 89.51 | 922 | 87.34 | 57.47 | stopped at 95 s, 269,074 arcs left |
| R 8 | 64.10 | 431 | 77.63 | 1,615 | 86.18 | 50.72 | stopped at 5,156 s, 190,460 arcs left |
| R 9 | 67.30 | 113 | 75.09 | 1,515 | 88.35 | 69.47 | stopped at 4,269 s, 218,678 arcs left |
| R 10 | 65.12 | 216 | 73.58 | 1,600 | 94.90 | 54.58 | stopped at 4,075 s, 206,842 arcs left |

Times are the router's own clock at its last report. Seeds were stopped in rounds: after their estimate where core_clk or lane_clk was far behind the others, then, 60 to 130 minutes into routing, where the rate of routed arcs left no chance of finishing before this record had to be written, and the last four when it was written. With 15 routings side by side the routers went about half as fast as the two that finished in runs/full-9 (M seed 1 had 189,007 arcs left after 932 s and R seed 2 139,142 after 6,568 s), so no placement of Q or R finished. The placements of R seeds 4 and 9 (the best core_clk estimate, 72.20 MHz, and the fewest core_clk endpoints over the period, 113) are kept outside the repository for routing again with `PLACED=`; they are not needed to rebuild anything.

The estimates of Q and R are not better than P's as a set: the best core_clk estimate moved from 67.42 (P) to 69.73 (Q) and 72.20 MHz (R), but the spread between seeds of one netlist (36.76 to 69.73 MHz on Q) is larger than any change. The units with the most endpoints over the period moved between seeds: on the Q placements the calibration (up to 465), the detector's weight cache flags (up to 406), the global scale, whose 512-bit weight bounds span the die (the middle 80% of its cells span 111 tiles in x on R seed 4), the capture's block RAM reads and the estimator. lane_clk endpoints over the period rose from 307 to 2,655 on Q to 795 to 2,877 on R, on R seed 2 mostly from the user up link's entry logic into its half-vector registers (1,021) and the lane_rst copies into the TX link (1,150); the other seeds were not read for it and the cause was not examined.

## Result: P seed 1 (RTL of commit c2d1fe9)

```
clock ref_clk_in: 207.68 MHz against 30.72 MHz PASS
clock osc_clk: 134.43 MHz against 125.00 MHz PASS
clock rgmii_rxc: 127.28 MHz against 125.00 MHz PASS
clock lane_clk: 106.43 MHz against 122.88 MHz FAIL
clock rx_sclk: 135.19 MHz against 122.88 MHz PASS
clock dn_sclk: 138.91 MHz against 122.88 MHz PASS
clock core_clk: 76.53 MHz against 92.16 MHz FAIL
clock qr_clk: 88.26 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1889 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
```

Utilisation after packing: 68,803 of 83,640 TRELLIS_COMB (82%), 54,562 TRELLIS_FF (65%), 178 of 208 DP16KD, 135 of 156 MULT18X18D. The bitstream packs (1,876,067 bytes). Routed over estimate: core_clk 1.25, lane_clk 1.26, osc_clk 1.45. sys_clk meets its clock on this routing, where runs/full-9 K seed 4 and M seed 1 missed it.

The routed netlist read with `flow/path_estimate.py` (`PATHS_WORST=30`) has 18 core_clk endpoints over the period, all in the correction, and 9 on lane_clk (6 in the TX link, 3 in the frame timing):

- core_clk, 13.12 ns: the correction's rounding to 12 bits, from `sp_q` through the 39-bit add and the saturation compare into `s6_t` and `s6_clip` (19 to 20 levels), with a 5.45 ns route from the register at (8,61) to the carry chain at (114,62). Netlists Q and R round in two stages.
- core_clk, 11.11 ns: the correction's set selection, `set_slot` compared with the sum's slot and the selected exponent's subtraction into `s1_shift` (13 levels). Q and R register the precoder's sums on entry, but this path from the set registers remains in them.
- core_clk, 10.3 to 10.6 ns, below the period: the detector's slot compare into its queue entry enables, the precoder's cache lane flags (`fetch_antenna`, `group_buffer` into `read_lane1`), a precoder multiplier output into its sum.
- lane_clk, 9.42 ns: the frame timing's TX type logic (`pre_type`) into `tx_valid` and into the TX link's `next_block_type` (8 levels, 7.05 ns of routing), then the TX link's straddle logic (8.73 ns).
- sys_clk, 7.44 ns: the host executor's error count into the register write decode.

![placement, P seed 1](placed-P1.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).

## Not done

- No placement of Q or R finished routing, so the effect of the two rounds on the routed card is not measured. The rounding and entry changes of Q address the worst core_clk path of P seed 1; commit c78579c, after this run, forms both sets' hits and shifts ahead of the correction's set selection for the second, and was not placed.
- The out-of-context runs of the changed units are in runs/units-ooc-3.
