# Full-size run 3

Run 3 is the first full-size run of the card after the QR engine was narrowed (runs/qr-ooc-10). We ran `make top-full` on a clean worktree of commit 642fa5c: `flow/synth_top.sh`, then `flow/pnr_top.sh` on seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static --router router2 --lpf constraints/mimo.lpf`, no allow-fail or allow-unconstrained option, the crossing check as the post-route script). Commit 642fa5c does not yet have the precoder pacing, the detector's missing-word rule, the up-link entry check or the shallower handoff and register logic, which came later the same day. None of them changes the size of the card by more than a few hundred LUT4.

## Resources

The card now fits with room to spare.

| Resource | Run 2 (runs/full-2) | Run 3 | Device |
|---|---|---|---|
| LUT4 (nextpnr count) | 79,476 | 63,957 (76%) | 83,640 |
| TRELLIS_COMB | 83,521 | 67,976 (81%) | 83,640 |
| TRELLIS_FF | 56,955 | 53,156 (63%) | 83,640 |
| DP16KD | 153 | 178 (85%) | 208 |
| MULT18X18D | 135 | 135 (86%) | 156 |
| TRELLIS_IO | 61 | 61 | 365 |

Every seed placed in about 15 minutes. The legalised wirelength fell from 1.69 M (run 2) to 0.96 M on seed 1.

![placement, seed 4](placed.png)

Each square is one tile of seed 4, its red level the share of its logic sites in use. Blue squares hold a used block RAM or multiplier (`flow/placement_png.py` on nextpnr's `placed.svg`).

## Placer estimates

Before routing, in MHz:

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ref_clk_in | 30.72 | 146.0 | 117.9 | 152.3 | 155.6 |
| osc_clk (sys_clk) | 125 | 65.2 FAIL | 78.5 FAIL | 77.3 FAIL | 81.3 FAIL |
| rgmii_rxc (eth_rx_clk) | 125 | 229.9 | 186.7 | 230.0 | 139.1 |
| lane_clk | 122.88 | 73.6 FAIL | 85.8 FAIL | 83.1 FAIL | 80.7 FAIL |
| rx_sclk | 122.88 | 108.5 FAIL | 137.0 | 109.6 FAIL | 138.4 |
| dn_sclk | 122.88 | 129.5 | 145.0 | 78.5 FAIL | 145.0 |
| core_clk | 92.16 | 40.0 FAIL | 39.8 FAIL | 53.0 FAIL | 49.9 FAIL |
| qr_clk | 76.8 | 56.1 FAIL | 57.2 FAIL | 61.3 FAIL | 76.4 FAIL |

## Routing

router2 did not converge on any seed. Its overuse fell for four to eight iterations and then rose again:

```
seed 1  Info:     iter=6 wires=1522122 overused=58320 overuse=60986 archfail=NA
seed 2  Info:     iter=6 wires=1513598 overused=56601 overuse=59259 archfail=NA
seed 3  Info:     iter=7 wires=1549324 overused=63038 overuse=65767 archfail=NA
seed 4  Info:     iter=8 wires=1477530 overused=26836 overuse=27330 archfail=NA
seed 4  Info:     iter=17 wires=1562134 overused=45176 overuse=46309 archfail=NA
```

Seeds 1 to 3 were stopped after the iterations above so that their cores could run the diagnosis below. Seed 4 ran for 17 iterations, about 100 minutes of routing, and was stopped when its overuse had risen for nine iterations in a row. The later iterations took up to ten minutes each.

We routed seed 4 again with `--router2-heatmap` to see where the overuse lies. The placement was the same, and the heatmaps of iterations 1 to 5 show congestion spread over the whole die, with streaks along the block RAM and multiplier rows, not a few hot spots. By iteration 5 most overused wires are general interconnect (V02, H06, H02, H01) and the tile input wires. The nets with the most overuse are control nets that reach every MAC of the detector, whose 54 multipliers sit in every multiplier row of the die, and the reset and constant nets:

```
$PACKER_GND_NET,268
u_core.u_detector.mul_first,235
core_rst,189
qr_rst,171
u_core.u_detector.mul_valid,137
u_core.timing_first,103
u_core.u_detector.issue_antenna[0],101
```

`mul_first` and `mul_valid` each reach about 1,800 LUT and flip-flop inputs of the accumulators, `core_rst` 4,400 flip-flop resets and `timing_first` 1,800 inputs of the TX link. These nets are short only if every MAC has its own registered copy, as the QR lanes have had since qr-ooc-9.

If the overuse came from crowded tiles, a lower placement density would relieve it. We placed seed 1 once more with the HeAP placer at a density limit of 0.7 (`--placer heap --placer-heap-beta 0.7`, otherwise the same command). It placed in 24 minutes with much the same estimates (core_clk 49.0, qr_clk 73.0, lane_clk 95.8, osc_clk 77.2 MHz) and routed no better than the static placement of seed 4:

```
heap 0.7  Info:     iter=5 wires=1504056 overused=57351 overuse=59987 archfail=NA
static 4  Info:     iter=5 wires=1446740 overused=32773 overuse=33527 archfail=NA
```

It was stopped after iteration 5. Density is therefore not the cause, and the long control nets are the first suspect.

## Cause and next steps

The card no longer overfills the device, but its wiring demand is too high for the fabric at this placement. We expect these to help, in order:

- A registered copy of each detector control signal (`mul_first`, `mul_valid`, `acc_done`, the read addresses) for every MAC and cache, so that each copy stays beside its multipliers.
- The same for `timing_first` in the TX link and for the other nets above a few hundred loads, and no reset on datapath registers that do not need one, which shrinks the reset nets.
- Shallower logic on core_clk, lane_clk and sys_clk. The placer's core_clk estimate of 40 to 53 MHz is about half the clock, and the LUT mapper relaxes every path to the card's deepest one (11.5 levels in the QR engine), so the deepest paths must come down first.

## Not checked

- Routed Fmax, hold time, the routed crossing table and the bitstream: routing did not finish.
- The later RTL of the same day, which a run 4 should take.

## Congestion fix

We gave the widest detector and TX link control nets a registered copy for each group of their loads, on the tree of commit a35db6b with the change uncommitted. Every copy is loaded from the same source one stage earlier than the shared register it replaces, so the cycle timing is unchanged, and carries the keep attribute so that Yosys does not merge the copies again.

- Each of the 18 detector MACs has its own `mac_valid`, `mac_first` and `mac_done` in place of the shared `mul_valid`, `mul_first` and `acc_done`.
- Each user's weight cache RAMs take their own `read_buffer` and `read_antenna` registers. The detector builds one cache instance per user and uses that user's outputs, and Yosys removes the rest of every instance.
- Each user's weight select has its own copy of the zero flag (`rq_zero` before).
- Each of the 14 TX lanes loads its payload with its own copy of the mute bit (`next_header[19]` before).

`timing_first` is unchanged. It is a register in the frame timing (`tx_first` of `frame_lane`), and the TX link has no signal one cycle ahead of it, so exact copies must be made in the frame timing itself. In this netlist it still reaches 1,853 loads, about 840 of them the synchronous clear of the shadow block.

`flow/synth_top.sh build/congest/card` gave 64,388 LUT4 (77%), 53,636 flip-flops, 178 DP16KD and 135 MULT18X18D. The netlist holds all 18 copies of each MAC control (102 or 103 loads each, 36 to 55 for `mac_done`), six cache address sets (49 to 53 loads a bit), six zero flags (34 loads) and 14 mute copies (60 loads).

### Detector out of context

`flow/ooc.sh mac_detector 123` with the files of `make mac-ooc`, in MHz. The figure of 135.4 MHz in the detector specification came from an earlier tree, so the detector of commit a35db6b was run as well.

| Seed | a35db6b | With copies |
|---|---|---|
| 1 | 117.70 | 109.06 |
| 2 | 117.40 | 121.94 |
| 3 | 106.34 | 118.75 |

Neither version meets 123 MHz on any of the three seeds. Every critical path runs from the group queue (`q_group`, `cache_open`) through the start and load decisions, logic that the change does not touch. On seed 1 it ends at the reset of the antenna counter, which now also loads the six cache address registers. The copies add 81 flip-flops and 14 LUT4 (5,378 and 4,709).

### Partial routing of seed 4

We placed the new netlist on seed 4 with the command of `flow/pnr_top.sh` plus `--router2-heatmap build/congest/hm/hm` and stopped nextpnr after router2 iteration 5. This is a partial routing run. It does not show whether the card routes, and it gives no routed Fmax. The netlist differs from run 3 (commit 642fa5c) in the later RTL as well as in the copies, so the placement is not the same.

To separate the copies from the later RTL, we also synthesized and placed commit a35db6b without the change in the same way (build/congest/basecard, stopped after iteration 5).

| router2 iteration | Run 3 seed 4 | a35db6b | With copies |
|---|---|---|---|
| 1 | 105,063 | 108,121 | 111,224 |
| 2 | not recorded | 74,606 | 76,193 |
| 3 | not recorded | 56,381 | 58,116 |
| 4 | 39,625 | 46,262 | 48,573 |
| 5 | 32,773 | 41,592 | 44,072 |

The figures are router2's `overused=` count. On the same tree the copies raise it by 6% at iteration 5, so on this seed they do not relieve the routing. Most of the rise from run 3 comes with the later RTL.

Per-net congestion at iteration 5 (`hm_congestion_by_net_5.csv`). For a set of copies the table gives the number of copies with any overuse, their sum and the largest single copy.

| Net | Run 3 | a35db6b | With copies |
|---|---|---|---|
| `$PACKER_GND_NET` | 268 | 160 | 260 |
| `u_detector.mul_first` | 235 | 181 | 18 copies: sum 196, largest 25 |
| `core_rst` | 189 | 293 | 334 |
| `qr_rst` | 171 | 260 | 184 |
| `u_detector.mul_valid` | 137 | 125 | 16 copies: sum 90, largest 18 |
| `u_core.timing_first` | 103 | 26 | 216 |
| `u_detector.issue_antenna[0]` to `[3]` | 101, ?, 85, 77 | 51, 98, 90, 47 | 22, 17, 19, 18 (ring address only) |
| cache read address and buffer | (above) | above, and `issue_buffer` 73 | 26 nets: sum 476, largest 50 |
| `u_detector.rq_zero` | 81 | 65 | 6 copies: sum 47, largest 13 |
| `u_tx_link.next_header_LUT4_C_Z[2]` | 79 | 68 | 14 copies: sum 264, largest 33 |
| `u_detector.acc_done` | 54 | 81 | 14 copies: sum 42, largest 7 |
| `det_ld_addr0`, `det_ld_addr1` (8 bits) | up to 56 | sum 444, largest 67 | sum 411, largest 72 |

No detector net is among the 20 most congested nets any more, and no copy exceeds 50. The placement moved the overuse elsewhere, though, and `timing_first` rose from 26 to 216 on the same tree. The top of the list is now `core_rst`, the constants, `timing_first`, `qr_rst`, `lane_rst` and the antenna counters of `mac_scale` and `mac_precoder`. The cache address and mute copies carry more overuse in sum than the single nets they replace, because each copy still spans its own group of loads. Only seed 4 was placed, and the runs were not routed to the end.

The copies were not committed, since they raised the overuse on the same tree and made the detector's own seed 1 slower. The detector of a35db6b itself misses 123 MHz out of context on all three seeds (117.70, 117.40 and 106.34 MHz), on the group queue and loader start logic that the relock give-up and the missing-word rule added to, and the figure of 135.4 MHz in the detector section is out of date.
