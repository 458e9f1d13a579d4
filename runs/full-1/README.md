# Full-size run 1

This was the first placement of the whole card: every unit wired into `mimo_top` through `rtl/top/mimo_core.sv`, each clock constrained at its own frequency in `constraints/mimo.lpf`. The netlist came from `flow/synth_top.sh` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) on the RTL as it stood when synthesis started, and seeds 1 and 2 ran side by side with the `flow/pnr_top.sh` of that time (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static --lpf constraints/mimo.lpf`, default router, no allow-fail or allow-unconstrained option). Seeds 3 and 4 were never started, because the first two showed that neither could finish routing.

The run decided two things. The card fills the device, so every fabric clock misses its frequency in the placer's estimate. And router1 cannot route the card in useful time, so the flow now uses router2 (run 2, `runs/full-2`).

## Resources

From `stat` after synthesis, with LUT4 counted as nextpnr does (a CCU2C as two, a TRELLIS_DPR16X4 as six):

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 | 79,570 | 83,640 | 95% |
| TRELLIS_COMB (slice halves) | 83,605 | 83,640 | 99.96% |
| TRELLIS_FF | 56,898 | 83,640 | 68% |
| DP16KD | 153 | 208 | 74% |
| MULT18X18D | 135 | 156 | 87% |
| TRELLIS_IO | 61 | 365 | 16% |

The requirements estimate about 56,000 LUT4 with the separate precoder. Three quarters of the excess is in the QR engine. A synthesis with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`, started a few minutes after this netlist's synthesis) gave the figures below. Kept apart, the units lose the optimization across their ports and total 3% more LUT4 than the flat netlist.

| Unit | LUT4 est. | LUT4 | FF | EBR est. | EBR | MULT est. | MULT |
|---|---|---|---|---|---|---|---|
| Radio links (rx_link, tx_link) | 3,600 | 5,567 | 6,133 | 16 | 6 | 0 | 0 |
| Estimator, channel store | 4,200 | 2,113 | 910 | 38 | 38 | 0 | 0 |
| QR engine | 16,000 | 35,377 | 26,372 | 10 | 23 | 40 | 40 |
| Weight store, scale | 2,200 | 4,148 | 2,883 | 38 | 39 | 4 | 2 |
| Detector | 10,000 | 9,795 | 5,203 | 4 | 3 | 54 | 54 |
| Precoder with QAM mapper | 9,000 | 9,864 | 3,545 | 0 | 2 | 0 | 24 |
| Calibration, correction | 3,000 | 5,844 | 5,042 | 4 | 10 | 12 | 15 |
| User links (dn_rx, up_tx) | 2,600 | 2,569 | 2,491 | 6 | 6 | 0 | 0 |
| Capture | 1,200 | 980 | 1,468 | 25 | 25 | 0 | 0 |
| Host port, registers, frame timing, handoff | 4,000 | 5,567 | 4,199 | 6 | 1 | 0 | 0 |
| Top-level glue, clocks, soft mute, toggles | - | 169 | 246 | - | 0 | - | 0 |
| Total | 55,800 | 81,993 | 58,492 | 147 | 153 | 110 | 135 |

Every unit keeps its logic in the flat netlist, and `flow/synth_top.sh` now checks that each unit file still has flip-flops after synthesis. With the QR engine's outputs left open (a planted fault) the engine and the channel store disappeared, the total fell to 40,890 LUT4 and the check failed on `chan_store.sv`, `qr_cmul.sv`, `qr_lane.sv` and `qr_engine.sv`.

## Placement

The static placer could not spread the logic. Its COMB overlap stopped near 14% and stayed there until the iteration limit, while FF, RAM and MUL overlap reached 2%, 0% and 0%. Block RAM did not stall the placer in this run. Strict legalisation then moved the cells far from their places, and the simulated annealing refinement took 35 minutes.

```
Info: ⌁   group COMB pre-spacer utilisation 99.96% (target 70.00%)
Info: overlap: COMB=13.6%, FF=1.9%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 87881 cells...
Info: HPWL after legalise: 1575660.000000 (delta: 874518.187500)
Info: SA placement time 2091.13s
```

The placer's timing estimate after placement (MHz, before routing):

| Clock | Required | Seed 1 | Seed 2 |
|---|---|---|---|
| ref_clk_in | 30.72 | 169.2 | 163.4 |
| osc_clk (sys_clk) | 125 | 85.1 FAIL | 73.6 FAIL |
| rgmii_rxc (eth_rx_clk) | 125 | 186.0 | 136.4 |
| lane_clk | 122.88 | 89.4 FAIL | 86.2 FAIL |
| rx_sclk | 122.88 | 106.3 FAIL | 107.7 FAIL |
| dn_sclk | 122.88 | 99.8 FAIL | 138.6 |
| core_clk | 92.16 | 54.8 FAIL | 49.3 FAIL |
| qr_clk | 76.8 | 49.7 FAIL | 57.6 FAIL |

These are estimates, not routed figures, and no critical path was reported before routing. Every fabric clock misses on at least one seed, including sys_clk and the link clocks whose units met their frequencies alone. We read this as the cost of a full device rather than of a single unit's logic depth: the same units placed alone reached 137.9 MHz on sys_clk (runs/host-ooc-1), 145 to 160 MHz on the link clocks (runs/rx-ooc-1, runs/tx-ooc-1) and 123 to 131 MHz on core_clk (runs/mac-ooc-1) in their own out-of-context runs, and the QR engine reached 88.7 MHz alone (runs/qr-ooc-6).

![placed cells, seed 2](placed.png)

The picture shows the used sites of seed 2 (nextpnr `--placed-svg`, empty sites removed and the used ones enlarged, `rsvg-convert -w 800`). Every slice column is full, and the gaps are the EBR and DSP rows.

## Routing

router1 routed the first arcs slowly and slowed down further as congestion grew:

```
seed 1  Info:      44000 |    11265      32734 |  438   562 |    347791|     258.57    1014.11|
seed 2  Info:     286000 |    52909     233090 |  227   773 |    270047|       8.95    1507.64|
```

Seed 1 needed 259 s for its last 1,000 iterations with 347,791 of 363,636 arcs still to route. Seed 2 had routed 26% of the arcs in 25 minutes, and its rate had fallen to about 30 arcs a second. We stopped both and moved the flow to router2, the other router of nextpnr 0.11.

## Not checked

- No clock has a routed figure, so pass or fail above is the placer's estimate only.
- Hold time. nextpnr-ecp5 0.11 reports no hold analysis.
- Seeds 3 and 4 were not run on this netlist, and seeds 1 and 2 were stopped during routing, so no bitstream was packed.
- Cross-domain delays were listed by the placer's estimate only (for example `qr_clk -> core_clk` 12.63 ns on seed 2). They are not routed figures.
