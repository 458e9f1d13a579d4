# Full-size run 4

Run 3 left the question of whether the router or the design stops the card from routing. Run 4 keeps the netlist and the placement fixed and changes only the router and its settings.

The netlist is commit 3e35967 through `flow/synth_top.sh`: 64,335 LUT4 positions, 53,542 flip-flops, 178 DP16KD and 135 MULT18X18D. nextpnr-ecp5 0.11.1 placed it with `--85k --package CABGA554 --speed 7 --placer static --lpf constraints/mimo.lpf` as in `flow/pnr_top.sh`:

```
Info: 	        TRELLIS_COMB:   68370/  83640    81%
Info: 	          TRELLIS_FF:   53542/  83640    64%
Info: 	              DP16KD:     178/    208    85%
Info: 	          MULT18X18D:     135/    156    86%
```

Two placements were written to JSON with `--no-route --write` and routed again with `--no-pack --no-place`: seed 4 timing-driven (the seed that routed best in run 3), and seed 1 with `--no-tmdriv`. router2's parameters were set through the `settings` of the placed JSON, which nextpnr reads back (`router2/alt-weights`, `router2/bbMargin/x` and `/y`, `router2/currCongWeightMult`, `router2/histCongWeight`). A JSON setting `router` overrides the command line, so it was set in the file as well.

![placement, seed 4](placed.png)

Each square is one tile of the seed 4 placement, its red level the share of its logic sites in use. Blue squares hold a used block RAM or multiplier (`flow/placement_png.py` on nextpnr's `placed.svg`).

## Placer estimates

| Clock | Required (MHz) | Seed 4, timing-driven | Seed 1, `--no-tmdriv` |
|---|---|---|---|
| ref_clk_in | 30.72 | 177.84 | 144.91 |
| osc_clk (sys_clk) | 125 | 91.26 FAIL | 77.36 FAIL |
| rgmii_rxc (eth_rx_clk) | 125 | 200.56 | 130.17 |
| lane_clk | 122.88 | 99.15 FAIL | 60.89 FAIL |
| rx_sclk | 122.88 | 122.64 FAIL | 111.04 FAIL |
| dn_sclk | 122.88 | 148.06 | 145.22 |
| core_clk | 92.16 | 47.38 FAIL | 38.14 FAIL |
| qr_clk | 76.8 | 80.72 | 53.40 FAIL |

## router2

router2's `overused=` count per iteration:

| Run | Placement | Settings | Iteration 5 | Best | Last | Trend |
|---|---|---|---|---|---|---|
| e1 | seed 4 | `--no-tmdriv` | 40,027 | 39,136 (6) | 45,850 (10) | rising, stopped |
| e4 | seed 1 | `--no-tmdriv` | 41,636 | 40,716 (6) | 50,068 (10) | rising, stopped |
| e2 | seed 4 | alt weights | 46,175 | 32,493 (27) | 32,813 (30) | flat, stopped |
| r1 | seed 1 no-tmdriv | bounding-box margin 8 | 37,403 | 35,843 (6) | 36,218 (7) | stopped |
| r2 | seed 1 no-tmdriv | congestion multiplier 1.5, history weight 2 | 45,992 | 44,302 (6) | 44,302 (6) | stopped |
| r3 | seed 1 no-tmdriv | alt weights, margin 6 | 40,172 | 29,976 (24) | 30,231 (26) | flat, stopped |
| r4 | seed 4 | alt weights, margin 8 | 42,617 | 42,617 (5) | 42,617 (5) | stopped |
| r5 | seed 4 | alt weights, margin 8, multiplier 1.5, history 2 | 38,142 | 38,142 (5) | 42,849 (8) | rising, stopped |

The default weights fall for five or six iterations and then rise, with or without timing-driven placement and routing, so the critical nets of the failing clocks are not what keeps them from converging (run 3 suspected that router2 ignores the congestion cost of critical arcs). The alternate weights do not blow up but level off at about 30,000 overused wires, 2% of the 1.47 million wires in use, and fell by less than 1% an iteration after iteration 20.

## Wire supply

The heatmap of run e1 at iteration 5 against the device's wire count by type (counted with nextpnr's Python API over `ctx.getWires()`):

| Wire type | Used | Device | Share | Overused |
|---|---|---|---|---|
| V02 | 148,734 | 192,000 | 77% | 9,613 |
| H02 | 145,278 | 191,008 | 76% | 5,995 |
| H06 | 68,202 | 95,504 | 71% | 7,455 |
| V06 | 57,330 | 96,000 | 60% | 2,462 |
| V01 | 33,506 | 47,500 | 71% | 2,152 |
| H01 | 39,971 | 68,604 | 58% | 3,415 |
| H00 | 31,111 | 47,000 | 66% | 1,636 |
| V00 | 29,275 | 47,000 | 62% | 565 |

Three quarters of the length-2 wires are taken before any detour, and by iteration 10 of the same run 85% are. The overuse is spread over the whole die (run 3's heatmaps), so no setting of the router can find room for the last 2%.

## Where the connections are

Input pins of the netlist by unit (the unit of the cell that owns the pin) and half-perimeter wire length of the seed 4 placement by unit (the unit of the net's name):

| Unit | Input pins | Share | HPWL | Share | Mean HPWL a net |
|---|---|---|---|---|---|
| QR engine | 101,827 | 30.7% | 227,549 | 30.6% | 4.8 |
| Precoder | 39,645 | 12.0% | 68,612 | 9.2% | 4.1 |
| Detector | 38,846 | 11.7% | 111,601 | 15.0% | 5.4 |
| Calibration | 18,251 | 5.5% | 32,157 | 4.3% | 4.2 |
| Radio RX link | 17,298 | 5.2% | 15,970 | 2.1% | 2.4 |
| Radio TX link | 17,287 | 5.2% | 22,385 | 3.0% | 4.0 |
| Weight store | 13,797 | 4.2% | 46,266 | 6.2% | 7.6 |
| Correction | 10,536 | 3.2% | 39,111 | 5.3% | 7.1 |
| Capture | 10,241 | 3.1% | 31,825 | 4.3% | 7.9 |
| Channel store | 4,138 | 1.2% | 30,410 | 4.1% | 16.3 |

The units whose nets are longest are those with many block RAMs or multipliers for little logic. With 86% of the multipliers and 85% of the block RAMs in use, each of them takes sites wherever they are left in its row, and its operands cross the die (the correction's `s4_cb_q` bits reach seven pins over 134 tiles).

## router1

router1 was started on the same two placements and, as full runs from placement, on seeds 2 and 3. It never allows overuse, so it either ends with a legal routing or runs on ripping up. Remaining arcs of 305,403, by routing time:

| Run | Placement | 30 min | 60 min | 90 min | 120 min | 150 min | 180 min | Last reading |
|---|---|---|---|---|---|---|---|---|
| e3 | seed 4 | 169,327 | 114,360 | 81,092 | 62,866 | 49,403 | 35,185 | 27,518 at 225 min, 379 s per 1,000 arcs, stopped |
| q4 | seed 4, read back | 142,314 | 103,463 | 76,621 | 54,900 | 34,491 | 0 at 199 min | routed |
| q1 | seed 1, `--no-tmdriv` | 161,762 | 137,975 | 122,635 | | | | 113,774 at 114 min, 215 s per 1,000 arcs, stopped |
| s3 | seed 3 | | | | | | | 185,119 at 23 min, 77 s per 1,000 arcs, stopped |
| s2 | seed 2 | | | | | | | 305,077 at 6 min, 181 s per 1,000 arcs, stopped |

e3 and q4 route the same seed 4 placement (their placer estimates agree to the last digit). q4 read the placement back from the JSON that the placer wrote, and nextpnr 0.11 then no longer applies the constraint file's clock frequencies to the promoted clock nets, so q4 was routed at nextpnr's default target of 12 MHz on every clock (`PASS at 12.00 MHz` in its report). Its routing was therefore not timing-driven, and router1 finished it. e3, with the real frequencies, stalled at 27,000 arcs with every batch ripping up most of what it routed.

## The routed card (q4)

```
Info: Routing complete.
Info: Router1 time 11948.78s
Info: 	        TRELLIS_COMB:   68370/  83640    81%
Info: 	          TRELLIS_FF:   53542/  83640    64%
Info: 	              DP16KD:     178/    208    85%
Info: 	          MULT18X18D:     135/    156    86%
```

Routed Fmax from its report, judged against the clocks of the constraint file:

| Clock | Required (MHz) | Routed (MHz) | State | Critical path |
|---|---|---|---|---|
| ref_clk_in | 30.72 | 188.57 | met | frame counter index to resync count |
| osc_clk (sys_clk) | 125 | 115.43 | missed | host FIFO output through 17 steps to the LED logic, 6.75 of 8.66 ns routing |
| rgmii_rxc (eth_rx_clk) | 125 | 203.29 | met | |
| lane_clk | 122.88 | 122.71 | missed by 0.1% | frame timing `pre_type` to `tx_valid`, 5.59 of 8.15 ns routing |
| rx_sclk | 122.88 | 125.23 | met | training eye logic |
| dn_sclk | 122.88 | 146.91 | met | |
| core_clk | 92.16 | 59.36 | missed | see below |
| qr_clk | 76.8 | 85.70 | met | QR gain normalisation, 31 steps, 8.22 of 11.67 ns routing |

The core_clk path runs between two units, so no out-of-context run could see it:

```
Info:   clk-to-q  5.05  5.05 Source u_core.u_calibration.table_mem.0.0.DOB0
Info:    routing  1.22  6.27 Net u_core.u_calibration.table_mem.0.0_DOB0[2] (116,70) -> (116,59)
Info:      logic  0.21  6.48 Source u_core.u_calibration.tab_data_LUT4_Z_5.F
Info:    routing  3.09  9.57 Net u_core.tab_data[0] (116,59) -> (63,58)
Info:      logic  3.50  13.07 Source u_core.u_correction.s1_mantissa_MULT18X18D_A9_1.P6
Info:    routing  3.78  16.84 Net u_core.u_correction.s1_mantissa_MULT18X18D_A9_1_P9[6] (63,58) -> (120,45)
Info: 8.75 ns logic, 8.09 ns routing
```

The coefficient table's block RAM, read without its output register, feeds the correction's table-select LUT and its combinational multiplier for c_m b in one cycle, and the path crosses half the die twice. The table word must be registered on its way into the correction, and the multiplier given its input and output registers, before any other core_clk path matters. The routing was not timing-driven, so the other figures are an upper bound on the delay that a timing-driven routing would reach.

The bitstream packs (`ecppack --compress`, 1,871,148 bytes). nextpnr printed no hold report. Whether nextpnr 0.11 checks hold time on the ECP5 was not established, so no hold figure is claimed.

The crossing check ran after routing (`--post-route flow/crossings.py`):

```
crossings: 2353 endpoints (routed), 866 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: FAIL
```

The 1,487 endpoints that it recognised are all within their bounds. The 866 others were two faults of the checker on a placement read back from JSON, not of the card. The read-back JSON keeps one name a net, so the held registers of the handshakes, the frame timing and the hard mute lost the names that the checker matches. And the packer ties the clock pin of a multiplier without registers (the weight store's row computation) to the clock of the other multiplier in its block, so the checker took it for a core_clk register. The checker now reads the other names of each net from the synthesized netlist (`CROSSINGS_NETLIST`) and treats a multiplier without registers as combinational. On the same seed 4 placement, unrouted (`--run`), the fixed checker recognises every endpoint:

```
crossings: 2330 endpoints (not routed, so no bound was checked), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks: FAIL
```

The routed delays of the 866 endpoints were not checked, because q4 did not write its routed design.

## Flow after this run

`flow/pnr_top.sh` now places, writes the placement, and routes it in a second run with router1, as q4 did. The route step writes `routed.json`, so the crossing check can be run again on a routed card, and the clock check judges each clock's routed Fmax against the required frequency rather than against the 12 MHz that the route step itself uses.

## Cause

The card asks for nearly all of the short wires within reach of its placement. router2 cannot find room for the last 2% with any of its settings. router1, which never overuses a wire, finishes only when timing does not steer it: the read-back seed 4 placement routed in 199 minutes at the default 12 MHz target, and the same placement with the real frequencies stalled. Seeds 1 (placed without timing), 2 and 3 slowed to minutes per thousand arcs and were stopped. A card that routes on any seed and with timing needs fewer or shorter connections, above all in the QR engine, the precoder and the detector, which hold 54% of the input pins, and in the block RAM and multiplier units whose nets cross the die.

## Not checked

- Routing on any seed but 4, timing-driven routing, hold time, and the routed delays of the 866 crossings that the checker did not recognise in q4.
- The RTL after 3e35967 (the detector's loader, the global scale's peak compare, the retained host settings, the link FIFO flags, the host port and the event counters). At commit a5ea80e the card synthesizes to 64,860 LUT4 positions and 54,429 flip-flops (`synth-pack` of the CI run), 525 LUT4 and 887 flip-flops more than the netlist routed here.
- A floorplan. The seed 4 placement already bands the units by row (the QR engine's multipliers in the top row, the detector's and the precoder's in the lower two, the capture in the bottom block RAM row), but within a row each unit's multipliers and block RAMs spread over the whole width. We gave nine units full-width bands with a pre-place script (`ctx.createRectangularRegion` and `ctx.constrainCellToRegion`, which both placers honour on a small design). The static placer did not finish its strict legalisation of 444 cells in 15 minutes, and HeAP stopped with `Unable to find legal placement for cell '$nextpnr_CCU2C_1365$CCU2_COMB0'`, a carry chain. Neither placement was routed.


