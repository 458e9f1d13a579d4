# Full-size run 8: the card on commit d5a4411

Netlist J: synthesis of commit d5a4411 (the RTL that CI checked in runs/ci-5, plus the registered reader error counts) with `flow/synth_top.sh`: 64,977 LUT4 positions (78%), 54,360 flip-flops, 178 DP16KD, 135 MULT18X18D, 23 copy groups of 61 flip-flops. Eight seeds were placed with the static placer (`flow/pnr_top.sh`, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`), each followed by its path estimate and timing-driven routing with router1, all side by side with a CI run.

## Placement estimates and routing

| Seed | core_clk estimate (MHz) | lane_clk | osc_clk | Routing |
|---|---|---|---|---|
| 1 | 53.47 | 103.25 | 93.64 | stopped at 23,032 s, 22,004 arcs left |
| 2 | 44.94 | 104.28 | 116.97 | stopped at 3,178 s, 175,007 arcs left |
| 3 | 64.91 | 92.40 | 94.85 | stopped at 22,968 s, 10,514 arcs left |
| 4 | 45.38 | 112.42 | 67.90 | stopped at 3,097 s, 186,680 arcs left |
| 5 | 54.23 | 84.38 | 64.23 | stopped at 3,000 s, 169,838 arcs left |
| 6 | 33.98 | 67.01 | 90.71 | stopped at 2,971 s, 145,265 arcs left |
| 7 | 54.26 | 100.36 | 84.09 | routed in 16,642 s (277 min) |
| 8 | 46.42 | 97.58 | 75.93 | stopped at 3,240 s, 211,097 arcs left |

Seeds 2, 4, 5, 6 and 8 were stopped after 50 to 54 minutes of routing (the router's last reported time is given) to leave the machine to the three with the best core_clk estimates. Arcs left to route by the router's clock, seeds 1, 3 and 7: 142,913, 135,954 and 153,160 at 30 min; 58,972, 68,138 and 56,913 at 120 min; 36,718, 42,827 and 31,919 at 180 min; 30,524, 26,232 and 1,252 at 270 min. Seeds 1 and 3 were stopped unfinished so that this record could be written.

## Result: seed 7

```
clock ref_clk_in: 151.52 MHz against 30.72 MHz PASS
clock osc_clk: 131.86 MHz against 125.00 MHz PASS
clock rgmii_rxc: 227.27 MHz against 125.00 MHz PASS
clock lane_clk: 120.89 MHz against 122.88 MHz FAIL
clock rx_sclk: 135.41 MHz against 122.88 MHz PASS
clock dn_sclk: 133.44 MHz against 122.88 MHz PASS
clock core_clk: 83.35 MHz against 92.16 MHz FAIL
clock qr_clk: 86.27 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 2355 endpoints (routed), 0 unrecognised, 89 over bound, 0 unparsed cells, 0 unknown clocks: FAIL
```

Utilisation after packing: 68,904 of 83,640 TRELLIS_COMB (82%), 54,360 TRELLIS_FF (64%), 178 of 208 DP16KD, 135 of 156 MULT18X18D. The bitstream packs (1,881,390 bytes).

| Clock | Required (MHz) | Best before (runs/full-7) | Seed 7 | Estimate before routing | Routed over estimate |
|---|---|---|---|---|---|
| core_clk | 92.16 | 78.50 | 83.35 | 54.26 | 1.54 |
| sys_clk (osc_clk) | 125 | 118.65 | 131.86 | 84.09 | 1.57 |
| lane_clk | 122.88 | 125.45 | 120.89 | 100.36 | 1.20 |
| qr_clk | 76.8 | 87.98 | 86.27 | 66.05 | 1.31 |
| rx_sclk | 122.88 | 144.09 | 135.41 | 109.61 | 1.24 |
| dn_sclk | 122.88 | 163.08 | 133.44 | 114.98 | 1.16 |

sys_clk meets its frequency for the first time on a routed card. The routed-to-estimate ratio reached 1.54 to 1.57 here, above the 1.02 to 1.42 of runs/full-7, so the path estimate ranks placements only roughly.

Worst routed paths, from nextpnr's report:

- core_clk, 12.00 ns: the calibration's bound magnitude `b_mag` into the carry chain of the compare with `bound_shadow[0]` and on into that register's clock enable; 3.87 ns and 3.62 ns of it are two single routes across the die.
- lane_clk: the frame timing's early TX first-sample logic (`pre_slot`, `tx_cycle`, `tx_valid`) into the TX link's copies and the start event's acknowledge, 2.12 ns of logic and 5.37 ns of routing.

The 89 crossings over their bound are all the hard mute (sys_clk) into asynchronous clears on lane_clk: the TX link's payload registers (`lane_d`, cleared by the mute OR lane reset) and registers of the frame timing, 8.32 to 8.60 ns against the 8.14 ns lane_clk period. The same crossing was over its bound on one of the three routings of runs/full-7 (2 endpoints, by 0.01 ns); why this placement is worse was not examined.

![placement, seed 7](placed.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).

## Not done

- Only one seed of eight finished routing; seeds 1 and 3 were stopped after about 6.4 hours of routing with 22,004 and 10,514 arcs left.
- The weight store's read enables led the core_clk estimate (610 endpoints over the period on seed 3, from the read phase and plan registers into the EBR output clears). Per-group copies of the phase and of each reader's valid and bank were written and passed the unit and top-level benches, but the synthesis check found the bank copies merged (`copy_check: 25 copies, 79 separate flip-flops FAIL`), so the change was left out of the RTL.
- The crossing miss of the hard mute into lane_clk clears is not fixed: a registered copy of the mute on lane_clk beside the payload registers is the change to try; it was not written.
