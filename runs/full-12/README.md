# Full-size run 12: a table that Yosys moved, and four more route cuts

Three netlists, each synthesized with `flow/synth_top.sh` and placed with the static placer by `flow/pnr_top.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`, transmit FIFO block RAMs locked by `flow/place_lock.py`), each placement followed by its path estimate and timing-driven routing with router1.

| Netlist | Commit | Changes against the one before | LUT4 | LUT4 positions | Flip-flops | Copies (flip-flops) |
|---|---|---|---|---|---|---|
| X | bb283e4 | the RTL at the start of this run (the RTL of runs/full-11's W with a cleanup that does not change behaviour) | 43,617 | 64,183 (77%) | 54,694 | 33 (218) |
| Z | 92ec8f1 | weight store one-hot EBR decoded by compares; estimator queues cleared a cycle after a drop or start, counters on the registered pulses; user down release counters on registered events; TX link queue as four RAMs with four read pointers; frame timing tolerance as two compares and `on_step` against `expect_cycle_next - 1` | 43,853 | 64,443 (77%) | 54,720 | 34 (234) |
| AA | 5ae44a5 | the precoder reads its weight cache through six registered copies of the address | 43,975 | 64,561 (77%) | 54,747 | 36 (264) |

Every netlist has 178 DP16KD and 135 MULT18X18D.

## The table that Yosys moved

The worst core_clk path of runs/full-11's W seed 4 (18.53 ns) ran from the detector's `fetch` logic across the die into the weight store's `start_row`, although the RTL has a register at each end: the detector's `det_block` and the store's `start_row`, with the store's constant start table between them. In the synthesized netlist the table had moved in front of a register. `memory_bmux2rom` turns the table lookup into a ROM, and `memory_dff` merges a register into its read port. Because the store also formed its one-hot EBR as a shift of the looked-up EBR, the lookup's output was not a plain register, so `memory_dff` took the address register instead, the detector's `det_block` (merged by `opt_merge` with its equal `last_block`), and `memory_map` then built the ROM in front of a copy of that register. The copy's D input held the detector's next-state logic, the route across the die and the table, 8 to 9 levels. A small test module reproduced it, and a one-hot decoded by compares (commit 92ec8f1) keeps the register in front of the table: in netlist Z, `start_row` is 5 levels behind `last_block`. A second constant table for the one-hot, tried first, went to two block RAMs (180 DP16KD) and was dropped.

## Placement estimates

Estimated Fmax (MHz) from `flow/path_estimate.py` on each placement, with the core_clk and lane_clk endpoints over their period. rx_sclk and dn_sclk need 122.88 MHz, osc_clk (sys_clk) 125 MHz and qr_clk 76.8 MHz.

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|---|---|
| AA 1 | 68.32 | 435 | 100.30 | 471 | 130.45 | 154.80 | 107.11 | 79.50 | routing, 52,925 arcs left at 9,351 s |
| AA 2 | 75.55 | 162 | 77.67 | 704 | 135.26 | 129.82 | 98.15 | 48.53 | stopped, 197,927 arcs left at 1,669 s |
| AA 3 | 74.42 | 140 | 90.09 | 307 | 118.23 | 117.25 | 79.35 | 73.85 | stopped, 223,953 arcs left at 1,677 s |
| X 1 | 50.45 | 658 | 69.61 | 607 | 116.00 | 107.17 | 97.76 | 55.67 | stopped, 275,865 arcs left at 81 s |
| X 2 | 70.05 | 275 | 80.29 | 189 | 114.98 | 122.34 | 103.19 | 64.28 | stopped, 210,442 arcs left at 926 s |
| X 3 | 60.40 | 278 | 83.67 | 651 | 130.45 | 122.34 | 105.51 | 75.67 | stopped, 251,011 arcs left at 125 s |
| X 4 | 48.55 | 388 | 98.15 | 286 | 131.03 | 110.79 | 91.76 | 58.04 | stopped, 224,190 arcs left at 436 s |
| Z 1 | 79.55 | 143 | 91.80 | 308 | 140.57 | 122.41 | 107.11 | 72.15 | stopped, 59,625 arcs left at 10,335 s |
| Z 2 | 76.86 | 404 | 95.59 | 373 | 111.81 | 95.78 | 116.89 | 78.64 | routed in 13,960 s (233 min) |
| Z 3 | 68.00 | 417 | 87.84 | 523 | 116.43 | 108.24 | 92.97 | 70.92 | stopped, 285,554 arcs left at 82 s |
| Z 4 | 73.64 | 269 | 93.69 | 626 | 119.39 | 119.88 | 96.81 | 69.31 | stopped, 62,527 arcs left at 10,251 s |
| Z 5 | 73.33 | 25 | 87.30 | 632 | 130.45 | 163.67 | 92.97 | 55.70 | stopped, 149,361 arcs left at 4,246 s |
| Z 6 | 78.31 | 200 | 82.20 | 214 | 107.41 | 126.82 | 92.97 | 45.63 | stopped, 285,620 arcs left at 80 s |

Times are the router's own clock at its last report. At most four routings ran side by side after the first round of placements, beside the benches and out-of-context runs of three changes (runs/units-ooc-5) and one CI run (runs/ci-13). Seeds were stopped after their estimate where a clock was far behind the others, and during routing where the arcs left stopped falling or the machine was needed for a better seed. The X placements were stopped once Z's were placed.

Arcs left (of about 308,000) by routing time:

| Seed | 30 min | 60 min | 90 min | 120 min | 150 min | 180 min | Last report |
|---|---|---|---|---|---|---|---|
| AA 1 | 136,089 | 104,256 | 82,163 | 67,301 | 55,010 |  | 52,925 at 9,351 s |
| Z 1 | 169,699 | 132,005 | 104,449 | 81,701 | 66,801 |  | 59,625 at 10,335 s |
| Z 2 | 154,088 | 95,756 | 56,222 | 34,892 | 26,547 | 20,350 | 0 at 13,960 s |
| Z 4 | 161,649 | 125,980 | 100,632 | 82,179 | 68,601 |  | 62,527 at 10,251 s |
| Z 5 | 166,505 | 149,393 |  |  |  |  | 149,361 at 4,246 s |

AA 1 was still routing when this record was written, with about 52,000 arcs left.

## Routed: Z seed 2

Z seed 2 is the first routing of the card that meets core_clk. It routed in 13,960 s with router1, beside three to five other routings, and the clock, hold and crossing checks of `make top-full` and ecppack ran on it:

```
clock ref_clk_in: 211.73 MHz against 30.72 MHz PASS
clock osc_clk: 140.35 MHz against 125.00 MHz PASS
clock rgmii_rxc: 191.46 MHz against 125.00 MHz PASS
clock lane_clk: 122.13 MHz against 122.88 MHz FAIL
clock rx_sclk: 120.60 MHz against 122.88 MHz FAIL
clock dn_sclk: 120.89 MHz against 122.88 MHz FAIL
clock core_clk: 98.03 MHz against 92.16 MHz PASS
clock qr_clk: 86.21 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1933 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
```

Utilisation after packing: 68,154 of 83,640 TRELLIS_COMB (81%), 54,720 TRELLIS_FF (65%), 845 TRELLIS_RAMW, 178 of 208 DP16KD, 135 of 156 MULT18X18D. The bitstream packs (1,881,982 bytes). Routed over estimate: core_clk 1.28, lane_clk 1.28, osc_clk 1.20, qr_clk 1.10; rx_sclk 1.08, dn_sclk 1.26.

The routed netlist read with `flow/path_estimate.py` (`PATHS_WORST=30`) has no core_clk endpoint over the period, and one or two on each missing clock:

- lane_clk, 8.19 ns (122.13 MHz; 121.89 MHz in the path estimate's delay model): inside the frame timing, from the TX slot register through the slot increment and its compare with `expect_slot_next` into the TX counters' expected-position flag (8 levels, 6.27 ns of routing between (112,67), (117,62) and (113,71)). 2 endpoints.
- rx_sclk, 8.29 ns: inside receive lane 0 of the radio RX link, from the word alignment state through the link's `sync_now` decision and back into the lane's alignment registers (10 levels). 1 endpoint.
- dn_sclk, 8.27 ns: in the user down link, from a payload register through the data block decode into the enable of `window_slot` (6 levels, 6.56 ns of routing, 3.09 ns of it the first net from (47,92) to (24,64)). 1 endpoint.

The three misses are 0.6%, 1.9% and 1.6% of their periods, each on one or two endpoints. No other seed of this run routed, so whether another placement of Z meets all three is open.

![placement, Z seed 2](placed-Z2.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).

## What the estimates showed

- **The table move.** On X, as on W, the detector's and the precoder's request logic led core_clk through the weight store's start table. On Z it is gone from the lists, and Z seed 1 gave the best core_clk estimate so far (79.55 MHz, 143 endpoints over the period), where the best before was 73.39 MHz (runs/full-11 U seed 7).
- **core_clk on Z.** What is left over the period is spread: the calibration's division (94 endpoints on Z seed 1, 12.5 ns, changed after this run in 039b453), the weight store's read plan (13.01 ns on Z seed 2, changed in de6cac3), the detector's multiplier outputs into its accumulators, the precoder's weight cache address (Z seed 1, changed in 5ae44a5), the capture banks' block RAM reads and the global scale's step into its peak clear.
- **lane_clk.** The TX link's queue read no longer leads every list, but its RAM slices still sit up to 9.6 ns of route from the pointer copies on Z seed 2. The per-lane copies of `lane_rst` stay clustered near their synchronizer, up to 10 ns from the output registers beside the pins: their shared input net and asynchronous preset probably pull them together, which was not tested. Taking the reset off the output registers was tried and failed the TX link's `tx.lane_reset_zero` check (141 of 142 samples not zero during `lane_rst`), and was not kept.
- **Routing time.** Z seed 2 slowed from about 1,900 arcs a minute in its second half hour to about 120 a minute near 21,500 arcs left (9,594 to 10,200 s), as U seed 7 of runs/full-11 slowed near 51,000, and then routed the last 21,400 arcs at about 340 a minute after Z seeds 1 and 4 were stopped at 10,335 s. Whether stopping them is what sped it up was not tested. router2 with its alternate weights and 6 threads on the same placement came down to 40,730 overused wires in 14 iterations in 10 minutes and was stopped, as on earlier netlists.

## AB: the current RTL, placed only

After the record above, the RTL with all three merged changes (commit bbfbb5f, RTL of 7a5fad3: 64,428 LUT4 positions, 54,725 flip-flops, 36 copies in 264 flip-flops, 178 DP16KD) was placed on seeds 1 to 4 with the FIFO lock. Its routings were stopped after their estimates, because none could finish in the session:

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|---|---|
| AB 1 | 74.81 | 221 | 82.69 | 760 | 149.97 | 132.26 | 86.68 | 65.21 | placed; routing stopped after its estimate |
| AB 2 | 71.76 | 116 | 82.69 | 670 | 112.30 | 79.80 | 100.97 | 77.18 | placed; routing stopped after its estimate |
| AB 3 | 66.67 | 277 | 77.67 | 546 | 143.76 | 124.42 | 95.49 | 70.77 | placed; routing stopped after its estimate |
| AB 4 | 71.79 | 163 | 85.70 | 350 | 138.29 | 115.19 | 94.85 | 60.27 | placed; routing stopped after its estimate |

The estimates are within the spread of Z's. The worst core_clk paths now start at the frame timing's `pre_freeze` and end at the weight store's exponent register (12.3 to 12.9 ns of route on seeds 1 and 2), at the capture banks' block RAM reads and, on seed 4, at the detector's `ring_raddr` into its weight cache's `read_lane1`: the cache now takes one address a user, and the detector gives all six the same address, so its lane-flag select is the one that 5ae44a5 took apart for the precoder. On lane_clk the `lane_rst` copies of the TX lanes had 193 to 560 endpoints over the period, against 135 on Z seed 1. Four seeds of one netlist do not show whether either is a change or the spread.

## Not done

- Only one placement routed, so the release rule (every clock on the committed seed and on one of three others) is not met or tested, and the three link clocks miss by 0.6 to 1.9%.
- The changes merged after Z (5ae44a5, de6cac3, 039b453) were placed only as far as AA (the first of them), and the card was not placed with all three.
- The long bench variants, coverage and gate-level smoke test of `make full` were not run on Z.
