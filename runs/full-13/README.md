# Full-size run 13: every clock met, on the current RTL too

Two netlists, each synthesized with `flow/synth_top.sh` and placed with the static placer (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`, transmit FIFO block RAMs locked by `flow/place_lock.py`), with the commands of `flow/pnr_top.sh`. Each placement was followed by its path estimate, and the chosen ones by timing-driven routing with router1 and the clock, hold and crossing checks of `flow/pnr_top.sh` and ecppack. Seed 7 of runs/full-12's netlist AB (RTL of 281b698) was routed for 52 minutes at the start of this run and then stopped.

| Netlist | Commit | Changes against the one before | LUT4 | LUT4 positions | Flip-flops | Copies (flip-flops) |
|---|---|---|---|---|---|---|
| AB | 281b698 | (runs/full-12) | 43,888 | 64,428 (77%) | 54,725 | 36 (264) |
| AC | 65d5c4c | frame timing keeps the next air and TX slot in registers; user down link registers its field, payload and block count flags with their sources; user up link carries its lock synchronizer outputs through two free flip-flops; a carry stage in each `lane_rst` copy; `pre_freeze` copies for the handoff, weight store and calibration; per-user copies of the detector's weight cache address | 43,938 | 64,504 (77%) | 54,806 | 38 (329) |
| AD | bb772bc | the training sequencer's step timer restarts from flags registered a cycle ahead | 43,946 | 64,486 (77%) | 54,816 | 38 (329) |

Every netlist has 178 DP16KD and 135 MULT18X18D. The changes came from the misses of runs/full-12 Z seed 2 and from the worst paths of the AB estimates. Out of context the frame timing went from 158.91 to 183.86 MHz and the radio RX link from 156.10 to 164.91 MHz (runs/units-ooc-6).

## Placement estimates

Estimated Fmax (MHz) from `flow/path_estimate.py`, with the core_clk and lane_clk endpoints over their period. rx_sclk and dn_sclk need 122.88 MHz, osc_clk (sys_clk) 125 MHz and qr_clk 76.8 MHz.

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk | Routing |
|---|---|---|---|---|---|---|---|---|---|
| AB 7 | 78.69 | 68 | 97.52 | 320 | 132.91 | 113.47 | 113.15 | 65.64 | stopped, 190,859 arcs left at 3,147 s |
| AC 1 | 62.33 | 713 | 93.64 | 981 | 139.49 | 122.19 | 98.84 | 60.39 | not routed |
| AC 2 | 71.23 | 133 | 78.10 | 225 | 113.61 | 139.18 | 99.54 | 64.83 | not routed |
| AC 3 | 71.42 | 219 | 89.52 | 539 | 131.13 | 91.17 | 88.87 | 72.79 | not routed |
| AC 4 | 78.60 | 79 | 101.08 | 409 | 122.03 | 142.49 | 98.84 | 70.05 | routed in 13,987 s (233 min), lane_clk missed |
| AC 5 | 69.22 | 146 | 103.24 | 625 | 118.39 | 121.95 | 96.81 | 77.93 | not routed |
| AC 6 | 75.67 | 143 | 111.48 | 43 | 109.75 | 124.12 | 131.22 | 70.58 | routed in 7,374 s (123 min) |
| AD 1 | 67.93 | 142 | 89.47 | 803 | 134.79 | 161.00 | 93.59 | 71.85 | not routed |
| AD 2 | 75.91 | 130 | 90.93 | 208 | 138.87 | 120.98 | 114.98 | 71.12 | not routed |
| AD 3 | 68.02 | 143 | 95.59 | 269 | 119.88 | 83.63 | 107.11 | 68.69 | not routed |
| AD 4 | 70.85 | 399 | 95.55 | 342 | 132.91 | 131.04 | 89.43 | 72.20 | not routed |
| AD 5 | 80.85 | 188 | 99.53 | 313 | 130.01 | 134.81 | 85.62 | 77.17 | routed in 12,832 s (214 min), every clock met |
| AD 6 | 73.49 | 367 | 85.14 | 848 | 132.26 | 164.88 | 90.58 | 64.59 | not routed |
| AD 7 | 70.33 | 52 | 108.06 | 102 | 139.28 | 137.72 | 99.54 | 68.85 | not routed |
| AD 8 | 69.24 | 451 | 80.79 | 937 | 123.18 | 146.07 | 91.76 | 63.98 | not routed |
| AD 9 | 75.61 | 217 | 93.17 | 503 | 131.03 | 152.28 | 99.54 | 68.35 | not routed |
| AD 10 | 74.10 | 233 | 85.19 | 212 | 143.00 | 143.10 | 102.44 | 70.41 | not routed |

Seeds were routed where core_clk and lane_clk both stood high. At most three routings ran side by side, beside placements, benches, out-of-context runs and one CI run (runs/ci-15). AB seed 7 was stopped once AC seed 4 was placed, because its RTL had been superseded. AD seed 5's low osc_clk estimate comes from the fault monitor's reset into its level synchronizers, a 0-level route of 10.86 ns across the die.

Arcs left (of about 308,000) by routing time:

| Seed | 30 min | 60 min | 90 min | 120 min | 150 min | 180 min | Last report |
|---|---|---|---|---|---|---|---|
| AC 4 | 135,622 | 90,970 | 60,678 | 42,054 | 29,177 | 17,834 | 0 at 13,987 s |
| AC 6 | 98,822 | 40,917 | 20,184 | 3,260 |  |  | 0 at 7,374 s |
| AD 5 | 131,649 | 78,563 | 55,602 | 42,166 | 25,393 | 20,523 | 0 at 12,832 s |

## Routed: AD seed 5, the current RTL

AD seed 5 (RTL of commit bb772bc) meets every clock, with 0 hold violations, all 1,965 crossings within bound and the bitstream packed (1,876,856 bytes). It routed in 12,832 s with router1, beside one to two other routings.

```
clock ref_clk_in: 203.33 MHz against 30.72 MHz PASS
clock osc_clk: 132.91 MHz against 125.00 MHz PASS
clock rgmii_rxc: 189.14 MHz against 125.00 MHz PASS
clock lane_clk: 128.82 MHz against 122.88 MHz PASS
clock rx_sclk: 137.99 MHz against 122.88 MHz PASS
clock dn_sclk: 154.13 MHz against 122.88 MHz PASS
clock core_clk: 99.17 MHz against 92.16 MHz PASS
clock qr_clk: 92.95 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1965 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
Info: Router1 time 12831.89s
```

| Clock | Fmax (MHz) | Worst path | Logic / route (ns) |
|---|---|---|---|
| core_clk | 99.17 | detector: `start_taken` into a queue entry's enable | 2.33 / 7.75 |
| qr_clk | 92.95 | QR engine: `sigma2_q` into `sigma_m` | 3.10 / 7.66 |
| lane_clk | 128.82 | frame timing's `tx_valid` into the TX link's block start copy | 1.71 / 6.05 |
| rx_sclk | 137.99 | radio RX link's register block: read word | 2.12 / 5.12 |
| dn_sclk | 154.13 | user down lane 0: alignment logic | 1.71 / 4.78 |
| osc_clk | 132.91 | fault monitor's reset into its level synchronizers, 0 levels | 0.82 / 6.71 |

The estimate's worst sys_clk path (10.86 ns of route on the placement) routed in 7.53 ns, within the 8 ns period. The crossing closest to its bound is a held value from sys_clk into rx_sclk (7.23 of 8.14 ns), and all 840 hard-mute clears lie within 8.14 ns (`osc_clk -> lane_clk`, worst 6.15 ns). `placed-AD5.png` is the placement (`flow/placement_png.py`), and `floorplan.txt` the floorplan section that `flow/path_estimate.py` wrote for it, which the floorplan note includes.

## Routed: AC seeds 6 and 4

AC seed 6 (RTL of commit 65d5c4c) was the first routing of the card to meet every clock. It routed in 7,374 s with router1, beside two other routings, and the checks of `flow/pnr_top.sh` ran on it:

```
clock ref_clk_in: 207.13 MHz against 30.72 MHz PASS
clock osc_clk: 154.49 MHz against 125.00 MHz PASS
clock rgmii_rxc: 216.31 MHz against 125.00 MHz PASS
clock lane_clk: 126.57 MHz against 122.88 MHz PASS
clock rx_sclk: 139.53 MHz against 122.88 MHz PASS
clock dn_sclk: 144.43 MHz against 122.88 MHz PASS
clock core_clk: 99.19 MHz against 92.16 MHz PASS
clock qr_clk: 93.34 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 1965 endpoints (routed), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: PASS
Info: Router1 time 7373.92s
Info:     Total LUT4s:     64504/83640    77%
Info:      Total DFFs:     54806/83640    65%
Info: 	              DP16KD:     178/    208    85%
Info: 	          MULT18X18D:     135/    156    86%
```

ecppack packed the bitstream (1,874,654 bytes). The worst path of each clock after routing:

| Clock | Fmax (MHz) | Worst path | Logic / route (ns) |
|---|---|---|---|
| core_clk | 99.19 | correction: `pilot_symbol` into `tx_data` | 2.54 / 7.54 |
| qr_clk | 93.34 | QR engine: `sigma2_q` into `sigma_m` | 3.10 / 7.61 |
| lane_clk | 126.57 | radio TX link: `head` into the straddle decision | 2.12 / 5.78 |
| rx_sclk | 139.53 | radio RX lane 2: alignment logic | 1.29 / 5.88 |
| dn_sclk | 144.43 | user down link: FIFO write accept | 1.50 / 5.42 |
| osc_clk | 154.49 | host port: `sys_next` into a register group count | 1.50 / 4.97 |

The three link clocks that runs/full-12 Z seed 2 missed now clear by 3.0 to 17.5%, and none of Z's missed paths (the frame timing's slot increment, the training sequencer's restart, the window slot enable) is the worst of its clock. The crossing closest to its bound is a reset synchronizer input from core_clk into dn_sclk (6.88 of 8.14 ns), and all 840 hard-mute clears lie within 8.14 ns (`osc_clk -> lane_clk`, 977 endpoints, worst 5.68 ns).

AC seed 4 routed in 13,987 s and met every clock but lane_clk, 121.97 against 122.88 MHz (core_clk 99.02, qr_clk 93.12, rx_sclk 133.21, dn_sclk 126.26, sys_clk 137.76 MHz), with 0 hold violations and all crossings within bound. Its lane_clk path runs inside the user up link from its header field's CRC logic, 1.71 ns of logic and 6.49 ns of route.

## What this run does not show

- The release rule (every clock on the committed seed and on one of three others, all four reported) is not met. The current RTL met every clock on one seed, 5, and no other seed of it was routed. After this run `make top-full` commits seed 5, with seeds 7, 2 and 9 (the next best estimates) as the other three. Of AC, two seeds were routed and one met every clock.
- The estimates still move 20 to 40% between seeds (AC core_clk 62.33 to 78.60 MHz), so seeds were chosen for routing by their estimates.
- The placements were made with the commands of `flow/pnr_top.sh` run by hand on seeds 1 to 10, not by `make top-full`. The commits after bb772bc, up to the one that adds this record, change no RTL file.
