# Full-size run 9: three netlists of the timing changes

Three netlists, each synthesized with `flow/synth_top.sh` and placed with the static placer by `flow/pnr_top.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`), each placement followed by its path estimate and timing-driven routing with router1:

| Netlist | Commit | Changes against the one before | LUT4 positions | Flip-flops | Copies (flip-flops) |
|---|---|---|---|---|---|
| K | 432f253 | against d5a4411 (runs/full-8): per-block-RAM read enables and eight read-phase copies in the weight store, per-group `b_mag` copies at the calibration's bound compare, one hard-mute copy per TX lane clearing that lane's payload, registered jump and block-end terms behind the frame timing's `tx_first_early` | 65,182 (78%) | 54,439 | 27 (135) |
| M | 2657356 | registered scale start with load copies and a two-cycle division step, shift-in copy of the frozen bounds in the weight store, bound hits that take the next capture state, hard-mute lane copies loaded from `hard_mute`, four `lane_rst` copies for the TX lane groups, `pre_slot_start` copies for four core units; register copies mapped with `simplemap` | 65,035 (78%) | 54,552 | 30 (162) |
| N | 9909d4f | one `lane_rst` copy per TX lane, and the frame timing's `tx_on_expect` chosen last among three branch matches | 64,965 (78%) | 54,562 | 30 (172) |

Every netlist has 178 DP16KD and 135 MULT18X18D. K ran on seeds 1 to 8, M on seeds 1 to 4 and N on seeds 1 to 3, up to 13 routings side by side with a CI run (runs/ci-6).

## Placement estimates

Estimated Fmax (MHz) and core_clk and lane_clk endpoints over their period, from `flow/path_estimate.py` on each placement:

| Seed | core_clk | over | lane_clk | over | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|
| K 1 | 57.16 | 2,403 | 88.90 | 692 | 90.09 | 73.93 | stopped at 9,321 s, 116,210 arcs left |
| K 2 | 37.71 | 3,414 | 78.94 | 1,200 | 80.72 | 51.36 | stopped at 11,037 s, 88,564 arcs left |
| K 3 | 50.46 | 2,257 | 96.86 | 567 | 79.35 | 55.52 | stopped at 9,179 s, 113,907 arcs left |
| K 4 | 53.07 | 2,102 | 86.30 | 941 | 88.31 | 74.32 | routed in 12,666 s (211 min) |
| K 5 | 47.36 | 2,393 | 70.95 | 1,146 | 71.76 | 50.65 | stopped at 3,050 s, 239,787 arcs left |
| K 6 | 37.12 | 3,743 | 83.67 | 249 | 56.96 | 55.54 | stopped at 11,147 s, 78,019 arcs left |
| K 7 | 36.49 | 1,775 | 82.64 | 1,655 | 76.34 | 67.69 | stopped at 9,002 s, 137,122 arcs left |
| K 8 | 31.97 | 2,886 | 82.17 | 1,627 | 79.39 | 65.14 | stopped at 3,024 s, 197,821 arcs left |
| M 1 | 51.99 | 1,239 | 86.23 | 405 | 79.35 | 64.59 | routed in 10,896 s (182 min) |
| M 2 | 43.71 | 757 | 86.10 | 528 | 115.00 | 52.76 | stopped at 7,091 s, 108,808 arcs left |
| M 3 | 60.92 | 901 | 70.63 | 1,559 | 66.04 | 53.22 | stopped at 4,969 s, 164,669 arcs left |
| M 4 | 43.71 | 1,553 | 69.93 | 1,545 | 84.67 | 64.25 | stopped at 5,008 s, 186,671 arcs left |
| N 1 | 49.62 | 1,003 | 76.97 | 852 | 66.60 | 55.44 | stopped at 5,156 s, 106,024 arcs left |
| N 2 | 45.00 | 1,621 | 80.82 | 519 | 96.29 | 58.18 | stopped at 9,281 s, 21,059 arcs left |
| N 3 | 57.19 | 857 | 90.64 | 427 | 80.26 | 72.79 | stopped at 5,013 s, 95,103 arcs left |

Times are the router's own clock at its last report. Seeds were stopped in three rounds (after about 50, 150 and 185 minutes of K's routing) to leave the machine to the routings that were furthest on, so that they could finish in the time available for this run. N seed 2 was stopped so that this record could be written; it had routed about 100 arcs a minute over its last 15 minutes.

The core_clk endpoints over the period fell from 1,775 to 3,743 on the eight K placements to 757 to 1,621 on the seven M and N placements. The worst estimated paths moved:

- K: the global scale's 51-bit division step (52 carry levels into a `remainder` clear), the start and bounds fan-out from the handoff and calibration into the scale (up to 961 endpoints), the frozen-bound copy in the weight store (483), `lane_rst` into the TX link (659 lane_clk endpoints on seed 1), and a `pre_slot_start` register that Yosys had merged with the down-link release's local one.
- M and N: the calibration's bound registers (`bound_shadow`, `bound_active`), whose control inputs (`bound_hit` from the capture state, the clear copies, `swap_pending`) arrive over 14 to 20 ns of estimated routing; on lane_clk the `lane_rst` group copies (M, 10 to 13 ns estimated) and then, with one copy a lane (N), the frame timing's `pre_type` and `tx_slot_next` logic.

## Result: K seed 4 (commit 432f253)

```
clock ref_clk_in: 196.31 MHz against 30.72 MHz PASS
clock osc_clk: 121.85 MHz against 125.00 MHz FAIL
clock rgmii_rxc: 224.37 MHz against 125.00 MHz PASS
clock lane_clk: 111.58 MHz against 122.88 MHz FAIL
clock rx_sclk: 132.71 MHz against 122.88 MHz PASS
clock dn_sclk: 156.64 MHz against 122.88 MHz PASS
clock core_clk: 70.03 MHz against 92.16 MHz FAIL
clock qr_clk: 95.26 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 2355 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
```

Utilisation after packing: 69,105 of 83,640 TRELLIS_COMB (82%), 54,439 TRELLIS_FF (65%), 178 of 208 DP16KD, 135 of 156 MULT18X18D. The bitstream packs (1,876,977 bytes). Routed over estimate: core_clk 1.32, lane_clk 1.29, osc_clk 1.38.

The hard mute's 840 asynchronous clears are within their bound on this routing (the crossing check passes), where runs/full-8 seed 7 had 89 over.

Worst routed paths, from nextpnr's report:

- core_clk, 14.28 ns: the global scale's division step, `remainder` through the 51-bit compare chain into the `remainder` clear, with two routes of 4.09 and 4.23 ns between the register at (75,45) and the chain at (118,76). Netlist M replaces this step by two cycles a bit.
- lane_clk, 8.96 ns: the frame timing's TX counter logic (`tx_slot_next` and the compare behind `tx_on_expect`), nine LUT levels and 6.84 ns of routing. Netlist N moves the branch select behind the compares.
- sys_clk, 8.21 ns: the host port's `domain_ok` into the register block's write decode, two routes of 2.39 and 2.33 ns.

![placement, K seed 4](placed-K4.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).

## Result: M seed 1 (commit 2657356)

```
clock ref_clk_in: 175.90 MHz against 30.72 MHz PASS
clock osc_clk: 118.99 MHz against 125.00 MHz FAIL
clock rgmii_rxc: 215.15 MHz against 125.00 MHz PASS
clock lane_clk: 110.53 MHz against 122.88 MHz FAIL
clock rx_sclk: 131.89 MHz against 122.88 MHz PASS
clock dn_sclk: 156.79 MHz against 122.88 MHz PASS
clock core_clk: 66.97 MHz against 92.16 MHz FAIL
clock qr_clk: 77.56 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1879 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
```

Utilisation after packing: 68,962 of 83,640 TRELLIS_COMB (82%), 54,552 TRELLIS_FF (65%), 178 of 208 DP16KD, 135 of 156 MULT18X18D. The bitstream packs (1,884,879 bytes). Routed over estimate: core_clk 1.29, lane_clk 1.28, osc_clk 1.50. The 840 hard-mute clears (now from the lane copies loaded from `hard_mute`) are within bound; the crossing count fell from 2,355 to 1,879 with 480 fewer held endpoints (761 against 1,241): the weight store's frozen-bound copy now shifts in the bound table's output (a LUT RAM written on qr_clk) through 32 flip-flops instead of writing it into 512.

Worst routed paths:

- core_clk, 14.93 ns: the calibration's capture state. `in_index` through the eight LUT levels of `capturing_next` at (70,81), then a 4.10 ns route to (56,19) and two more LUTs into `bound_hit`, which commit 2657356 made take `capturing_next`. The bound registers sit at the other end of the die from the capture control, so folding the next capture state into the bound hits put that distance behind eight levels of logic; in netlist K the same signal reached the `capturing_copy` registers instead. This change made the worst path worse; commit c2d1fe9 takes the next state off `bound_hit` again (not placed or routed).
- lane_clk, 9.05 ns: the user up link's FIFO block RAM output (4.85 ns clock to output, no output register) over a 4.19 ns route from (31,22) to the link's register at (107,20).
- sys_clk, 8.40 ns: the fault monitor's window end into the clock-edge counters' enables, with a 4.06 ns route.

![placement, M seed 1](placed-M1.png)

No placement of netlist N (commit 9909d4f, CI's RTL in runs/ci-6) finished routing, so CI's RTL has no routed figures. N carries M's calibration change and differs from it only in the TX link's reset copies and the frame timing compare.


## Not done

- Only the seeds named above finished routing; the others were stopped unfinished to let those finish in the time available for this run.
- The out-of-context runs of the changed units (weight store, calibration, global scale, fault monitor, TX link, frame timing) were not repeated, so runs/units-ooc-2 still gives their figures before these changes.
