# Full-size run 7: routings of the placements of runs/place-2

## Netlists and placements

The placements are those of runs/place-2 (netlists I, P, F and G; HeAP means `--placer heap --placer-heap-timingweight 100`), each routed by `flow/pnr_top.sh` right after its placement: router1, timing-driven through `flow/route_clocks.py`, on nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7`), followed by the clock, hold and crossing checks and ecppack. The heap-tw100 and heap-tw40 placements of runs/place-1 (netlist of f834fa2) were routed first the same way. Up to nine routings ran side by side, and those that fell far behind were stopped to leave the machine to the others.

## Routing progress

Arcs still to route, by routing time (the router's own clock):

| Placement | Arcs | 30 min | 60 min | 90 min | 120 min | 150 min | End |
|---|---|---|---|---|---|---|---|
| heap-tw100 (place-1) | 308,686 | | | | | | stopped, 231,802 at 26 min |
| heap-tw40 (place-1) | | | | | | | stopped, 239,785 at 26 min |
| I static seed 1 | | 155,189 | | | | | stopped, 144,041 at 45 min |
| I static seed 2 | | | | | | | stopped, 199,946 at 28 min |
| I static seed 3 | | | | | | | stopped, 298,329 at 7 min |
| I static seed 4 | 308,846 | 126,125 | 80,142 | 57,723 | 40,947 | 31,143 | routed in 236 min |
| P static seed 1 | | | | | | | stopped, 258,829 at 5 min |
| P HeAP seed 1 | | 233,492 | | | | | stopped, 220,946 at 40 min |
| F HeAP seed 1 | | | | | | | stopped, 228,418 at 25 min |
| F HeAP seed 2 | | | | | | | stopped, 248,276 at 22 min |
| F HeAP seed 3 | | 193,076 | | | | | stopped, 189,421 at 36 min |
| F HeAP seed 4 | | 179,419 | 153,743 | | | | stopped, 149,678 at 66 min |
| F static seed 1 | 306,579 | 118,661 | 57,988 | 29,773 | 18,209 | 3,571 | routed in 160 min |
| F static seed 2 | | 128,691 | 84,911 | 48,416 | 28,561 | 15,398 | routed in 177 min |
| G HeAP seed 1 | | | | | | | stopped, 234,875 at 16 min |
| G HeAP seed 3 | | | | | | | stopped, 242,629 at 12 min |
| G HeAP seed 4 | 308,022 | 197,001 | | | | | stopped, 179,150 at 42 min |
| G static seeds 1, 2 | | | | | | | stopped, 224,055 and 217,143 at 26 and 28 min |

The best routing of runs/full-6 (B seed 1, static) had 146,780 arcs left at 30 minutes and 101,201 at 60, and was stopped with 21,409 left after 229 minutes. Every static placement of the F netlist routed faster than that, and every HeAP placement slower, in line with runs/full-6, where both heap placements also fell behind.

## Result: F static seed 1

The first routing of the card since run 4 that finished, and the first that was timing-driven. Netlist F (RTL of commit 1ced747): 64,956 LUT4 positions (77%), 54,002 flip-flops, 178 DP16KD, 135 MULT18X18D. Placement 15 minutes, routing 160 minutes.

```
clock ref_clk_in: 195.31 MHz against 30.72 MHz PASS
clock osc_clk: 117.26 MHz against 125.00 MHz FAIL
clock rgmii_rxc: 210.00 MHz against 125.00 MHz PASS
clock lane_clk: 119.67 MHz against 122.88 MHz FAIL
clock rx_sclk: 124.92 MHz against 122.88 MHz PASS
clock dn_sclk: 163.08 MHz against 122.88 MHz PASS
clock core_clk: 78.22 MHz against 92.16 MHz FAIL
clock qr_clk: 87.98 MHz against 76.80 MHz PASS
hold: 0 hold/min-delay violations after routing: PASS
crossings: 2355 endpoints (routed), 0 unrecognised, 2 over bound, 0 unparsed cells, 0 unknown clocks: FAIL
```

| Clock | Required (MHz) | Run 4 seed 4 (MHz) | F static seed 1 (MHz) | Path estimate before routing (MHz) |
|---|---|---|---|---|
| core_clk | 92.16 | 59.36 | 78.22 | 58.88 |
| sys_clk (osc_clk) | 125 | 115.43 | 117.26 | 82.69 |
| lane_clk | 122.88 | 122.71 | 119.67 | 96.81 |
| qr_clk | 76.8 | 85.70 | 87.98 | 67.98 |
| rx_sclk | 122.88 | 125.23 | 124.92 | 103.95 |
| dn_sclk | 122.88 | 146.91 | 163.08 | 159.69 |

Run 4's routing was not timing-driven; these routings were. Across the three routings here the routed Fmax is 1.02 to 1.42 times the path estimate of the placement, higher than on run 4 (0.99 to 1.26). The bitstream packs (`ecppack --compress`, 1,870,860 bytes).

Worst paths after routing, from nextpnr's report:

- core_clk, 12.78 ns (2.33 ns logic, 10.45 ns routing): the handoff's next detector set valid, through the weight store reader's refusal and the 16-bit compare of the detector's refused-request count with its last value (`det_req_errors` in the core), into `reader_error`. Registering the count before the compare takes the compare off the path.
- lane_clk: the TX link's `next_tag` carry chain.
- sys_clk, 8.53 ns (0.88 ns logic, 7.65 ns routing): a bit of the fault monitor's level synchronizer into the register block's `group_config`, through logic of the qr_clk reset source that Yosys shares with it (Yosys merges the PLL lock synchronizers of the clock module with the fault monitor's). The G netlist reads the levels through copies beside their users, but the shared synchronizer remains.

The two crossings over their bound are the hard mute (sys_clk) into the asynchronous clear of two TX link data registers, 8.15 ns against the 8.14 ns lane_clk period. Every other of the 2,355 crossing endpoints is recognised and within its bound.

![placement, F static seed 1](placed.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).

## Results: F static seed 2 and I static seed 4

Both routed to the end, timing-driven, with the same checks. The machine that ran them was replaced before their logs were copied into this record, so only the check lines' figures, written down while the runs ended, are kept; the placement picture above is that of F static seed 1.

| Clock | Required (MHz) | F static seed 1 | F static seed 2 | I static seed 4 |
|---|---|---|---|---|
| core_clk | 92.16 | 78.22 FAIL | 78.50 FAIL | 66.02 FAIL |
| sys_clk (osc_clk) | 125 | 117.26 FAIL | 118.65 FAIL | 94.60 FAIL |
| lane_clk | 122.88 | 119.67 FAIL | 125.45 PASS | 123.00 PASS |
| qr_clk | 76.8 | 87.98 | 84.77 | 81.27 |
| rx_sclk | 122.88 | 124.92 | 136.52 | 144.09 |
| dn_sclk | 122.88 | 163.08 | 136.91 | 144.91 |
| ref_clk | 30.72 | 195.31 | 211.64 | 184.33 |
| rgmii_rxc | 125 | 210.00 | 211.15 | 192.12 |
| Hold violations | 0 | 0 PASS | 0 PASS | 0 PASS |
| Crossings over bound | 0 | 2 FAIL | 0 PASS | 0 PASS |
| Router time | | 9,576 s | 10,617 s | 14,183 s |
| Bitstream (bytes) | | 1,870,860 | 1,877,753 | 1,889,624 |

I static seed 4 routes the I netlist (commit fe0b34c with the core reset copies of 06c34f7). The worst core_clk path of F static seed 2 lies in the calibration's symbol counter, 2.48 ns of logic and 10.26 ns of routing: a placement spread, not logic depth.

The best routed card so far is F static seed 2: every clock but core_clk (78.50 against 92.16 MHz) and sys_clk (118.65 against 125 MHz) meets its frequency, hold has no violation and every crossing is within its bound. It is not closed.

## Not done

- The G netlist (commit 27a4162, the RTL that CI checks with the calibration fix of 1ebef1f on top) was placed but none of its routings finished; its static placements estimate core_clk at 37.83 and 42.64 MHz and its HeAP placements route slowly.
- No HeAP placement finished routing; ten were started. `flow/pnr_top.sh` keeps the static placer as its default for that reason. `--placer-heap-beta 0.8` did not change the placement.
- The routed worst paths above were not changed in this run.
- The logs, routed netlists and bitstreams of the three routings were not kept: the build folder lived on a machine that has since been replaced. `make top-full` rebuilds them from committed files.
