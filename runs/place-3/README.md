# Placement 3: the card after the fault, crossing and host-port changes

Netlist AE is the RTL of commit dea278a, which holds the sys_clk-stop mute, the registered crossing outputs and FIFO read reset, the core_clk reset copies, the calibration and handoff changes and the MDIO master. Later commits up to this record change no synthesized RTL (a lint waiver and test files). It was synthesized with `flow/synth_top.sh` and placed with `make top-place` (the static placer, transmit FIFO block RAMs locked, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`) on the four seeds of `make top-full`, side by side with the merged CI run. No seed was routed.

Synthesis: 44,117 LUT4, 7,757 CCU2C, 845 TRELLIS_DPR16X4 (64,701 LUT4 positions, 77%), 55,006 flip-flops, 178 DP16KD, 135 MULT18X18D; copy check 34 copies in 351 flip-flops.

## Estimates against the previous netlist

Estimated Fmax (MHz) from `flow/path_estimate.py`, with the core_clk and lane_clk endpoints over their period. AD is the RTL of bb772bc (runs/full-13), on which seed 5 met every clock after routing.

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk |
|---|---|---|---|---|---|---|---|---|
| AD 5 | 80.85 | 188 | 99.53 | 313 | 130.01 | 134.81 | 85.62 | 77.17 |
| AD 7 | 70.33 | 52 | 108.06 | 102 | 139.28 | 137.72 | 99.54 | 68.85 |
| AD 2 | 75.91 | 130 | 90.93 | 208 | 138.87 | 120.98 | 114.98 | 71.12 |
| AD 9 | 75.61 | 217 | 93.17 | 503 | 131.03 | 152.28 | 99.54 | 68.35 |
| AE 5 | 66.73 | 223 | 90.62 | 703 | 124.67 | 116.21 | 106.30 | 71.47 |
| AE 7 | 73.30 | 536 | 91.80 | 662 | 98.15 | 123.33 | 90.58 | 69.51 |
| AE 2 | 69.70 | 327 | 88.39 | 557 | 91.76 | 118.86 | 97.48 | 65.64 |
| AE 9 | 66.10 | 309 | 73.58 | 858 | 105.92 | 135.17 | 126.33 | 70.51 |

```
AE5 clock core_clk: 54112 endpoints, worst 14.99 ns = 66.73 MHz, 92.16 MHz required
AE5 clock lane_clk: 13045 endpoints, worst 11.04 ns = 90.62 MHz, 122.88 MHz required
AE5    over 122.88 MHz:    471 endpoints  rtl/top/reset_sync.sv -> rtl/link/tx_link.sv
AE7    over 122.88 MHz:    572 endpoints  rtl/top/reset_sync.sv -> rtl/link/tx_link.sv
AE9    over 122.88 MHz:    609 endpoints  rtl/top/reset_sync.sv -> rtl/link/tx_link.sv
AE7    10.89 ns   1 levels  route  9.87  logic  0.21  u_clocks.u_lane_rst.last_copy_TRELLIS_FF_Q_7.Q -> u_core.u_tx_link.g_lane_out[6]...
```

The estimates of AE are below AD's on every seed for lane_clk (73.58 to 91.80 against 90.93 to 108.06 MHz) and on three of four for core_clk. The lane_clk endpoints over the period are mostly the `lane_rst` copies into the TX lanes' payload and output registers (291 to 609 endpoints, 9 to 10 ns of route with one LUT, the payload clear's OR, which now also takes the watchdog's copy), then the TX link's own queue head. The core_clk worst paths are spread over the calibration's correlation, the capture's block RAM reads, the precoder, the scale and the correction, each a long route of 0 to 16 levels. The cause of the drop was not isolated: the change set is large and the estimate moves 20 to 40% between seeds of one netlist. The TX link alone also fell (runs/units-ooc-7), with its worst path in the entry stage's straddle logic from the queue head.

After the short hard mute was held to the slot start (netlist AF, commit fe182d9: 44,144 LUT4, 55,013 flip-flops, 64,734 LUT4 positions), seed 5 alone was placed with `make top-place TOP_SEEDS=5`:

| Seed | core_clk | over | lane_clk | over | rx_sclk | dn_sclk | osc_clk | qr_clk |
|---|---|---|---|---|---|---|---|---|
| AF 5 | 73.76 | 146 | 86.76 | 247 | 136.57 | 144.80 | 85.66 | 61.47 |

```
AF5 clock lane_clk: 13047 endpoints, worst 11.53 ns = 86.76 MHz, 122.88 MHz required
AF5    over 122.88 MHz:    117 endpoints  rtl/link/tx_link.sv -> rtl/link/tx_link.sv
AF5    over 122.88 MHz:     57 endpoints  rtl/timing/frame_lane.sv -> rtl/link/tx_link.sv
AF5    over 122.88 MHz:     47 endpoints  rtl/top/reset_sync.sv -> rtl/link/tx_link.sv
```

The same seed now puts most lane_clk endpoints over the period inside the TX link and from the frame timing into it, and only 47 from the `lane_rst` copies, against 471 on AE 5, so which paths lead changes from netlist to netlist with the placement. qr_clk fell to 61.47 MHz on this seed.

`placed-AE7.png` is the placement of seed 7 (`flow/placement_png.py`).

Not run: routing, the clock, hold and crossing checks after routing, and ecppack, which need a routed card.
