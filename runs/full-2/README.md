# Full-size run 2

Run 2 placed and routed the card with router2, after router1 could not route it in run 1 (runs/full-1). The netlist was synthesized by `flow/synth_top.sh` from the RTL at that time, with the TX link's `next_type` now taken from frame timing's `tx_next_type`. Seeds 1 and 2 ran side by side with `flow/pnr_top.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static --router router2 --lpf constraints/mimo.lpf`, no allow-fail or allow-unconstrained option). Seeds 3 and 4 were not started, because the machine's three cores for this work were taken by seeds 1 and 2 and by run 3 (below).

## Resources

| Resource | Run 1 | Run 2 | Device |
|---|---|---|---|
| LUT4 (nextpnr count) | 79,570 | 79,476 | 83,640 |
| TRELLIS_COMB | 83,605 | 83,521 | 83,640 |
| TRELLIS_FF | 56,898 | 56,955 | 83,640 |
| DP16KD | 153 | 153 | 208 |
| MULT18X18D | 135 | 135 | 156 |
| TRELLIS_IO | 61 | 61 | 365 |

The netlist is the same size as run 1 to within 0.1%, and the placement behaved as in run 1. The static placer's COMB overlap again stopped near 14% and legalisation moved the cells by about as much as in run 1:

```
Info: ⌁   group COMB pre-spacer utilisation 99.86% (target 70.00%)
Info: HPWL after legalise: 1694539.000000 (delta: 1042807.187500)
```

![placed cells, seed 1](placed.png)

The used sites of seed 1, drawn as in run 1 (empty sites removed from `placed.svg`, used ones enlarged, `rsvg-convert -w 800`). The die is full apart from the EBR and DSP rows.

## Timing

Placer estimates before routing (MHz):

| Clock | Required | Seed 1 | Seed 2 |
|---|---|---|---|
| ref_clk_in | 30.72 | 163.5 | 105.8 |
| osc_clk (sys_clk) | 125 | 83.6 FAIL | 69.9 FAIL |
| rgmii_rxc (eth_rx_clk) | 125 | 147.8 | 142.0 |
| lane_clk | 122.88 | 80.7 FAIL | 87.3 FAIL |
| rx_sclk | 122.88 | 115.8 FAIL | 98.0 FAIL |
| dn_sclk | 122.88 | 140.2 | 104.2 FAIL |
| core_clk | 92.16 | 49.0 FAIL | 39.0 FAIL |
| qr_clk | 76.8 | 56.9 FAIL | 56.4 FAIL |

router2 had not finished when this record was written. The overuse fell by about a fifth in each of its first three iterations and then by only 4% an iteration, at about 4.5 minutes each, so we do not expect either seed to converge in useful time while the device is this full:

```
seed 1  Info:     iter=1 wires=1601316 overused=141100 overuse=175362 archfail=NA
seed 1  Info:     iter=3 wires=1696035 overused=91350 overuse=97367 archfail=NA
seed 1  Info:     iter=5 wires=1743339 overused=84165 overuse=88348 archfail=NA
seed 2  Info:     iter=5 wires=1738551 overused=82439 overuse=86573 archfail=NA
```

Both seeds were left running in `build/top/full2/seed1` and `seed2`. `flow/pnr_top.sh` writes each clock's routed Fmax against its frequency at the end of `run.out`, and packs the bitstream only if every clock passes.

No critical path is reported before routing, so we measured the logic depth of the flat netlist instead: the longest chain of LUT4, CCU2C, LUT RAM read and MULT18X18D cells between two flip-flops of one clock, counting a carry step as 0.15 of a level. The script (kept with the build, not in the repository) ran on the run 3 netlist. The deepest chains are:

| Clock | Levels | Start | End | Where |
|---|---|---|---|---|
| core_clk | 14 | `handoff` n_busy | `handoff` n_ch_state | handoff next state: done event, newest set number, freeze, reader holds, channel state |
| core_clk | 13.2 | `regs_core` capture read strobe | `capture` rd_mod3 | capture read address divided by three in carry chains |
| qr_clk | 13.3 | `qr_engine` k7_x_re | `qr_engine` k8_top | eleven LUT levels and a carry chain in one pipeline stage |
| lane_clk | 10 | `tx_link` FIFO write-pointer synchronizer | `tx_link` FIFO read side | `async_fifo` gray-to-binary conversion at depth 1,024, a chain of XORs |
| lane_clk | 9 | `frame_timing` (frame_lane) | `tx_link` next_block_type | `tx_next_type` leaves frame timing without a register |
| rx_sclk | 11 | `lane_train` centre_check | `lane_train` lock | the training sequencer's lock decision |
| osc_clk (sys_clk) | 8 | `host_exec` buf_rd_addr | `host_exec` count_bad | reply counter logic |

At speed 7 a LUT level costs about 0.4 ns plus its routing, so 13 or 14 levels leave no room at 92.16 or 76.8 MHz even on an empty die, and the congestion of a 95% full device adds to every one of them. The handoff met 132.84 MHz alone (runs/store-ooc-1), which 14 levels cannot do, so part of this chain comes from logic that Yosys merged across the unit's ports in the flat netlist. We have not found which. The capture chain starts in the register block, so it exists only in context. These depths are a ranking, not routed delays, and the routed critical paths in `report.json` must confirm them. frame_lane.sv changed after this netlist was built, so the `tx_next_type` row may already be out of date.

## Run 3

Run 3 (seed 1, `build/top/full3/seed1`) took the netlist that `make synth-pack` built from the RTL after the precoder and down link moved to 14-bit vector numbers and `qam_zero`. It is smaller in LUT4 but larger in block RAM:

| Resource | Run 3 | Device |
|---|---|---|
| LUT4 (nextpnr count) | 77,485 (92%) | 83,640 |
| TRELLIS_COMB | 81,518 (97%) | 83,640 |
| TRELLIS_FF | 55,575 | 83,640 |
| TRELLIS_DPR16X4 | 1,408 | - |
| DP16KD | 176 (85%) | 208 |
| MULT18X18D | 135 | 156 |

Its placer estimates were qr_clk 72.7, core_clk 41.1, lane_clk 80.3, rx_sclk 119.7, dn_sclk 153.2, osc_clk 85.8, rgmii_rxc 83.6 and ref_clk_in 101.0 MHz, so it fails the same clocks and rgmii_rxc as well. It was still routing when this record was written (`iter=4 ... overused=79092`) and was left running.

## Not checked

- Hold time. nextpnr-ecp5 0.11 reports no hold analysis.
- Seeds 3 and 4.
- The crossing delays after routing, and I/O timing of the LVDS lanes and RGMII.
