# Out-of-context run 3: the units changed by the timing work of runs/full-10

Each unit changed since runs/units-ooc-2 was synthesized, placed and routed alone with `flow/ooc.sh` (the command of `make units-ooc`, `make host-ooc` and `make tx-ooc-up_tx`), nextpnr-ecp5 0.11.1 with `--out-of-context --placer static`, seed 1, on the RTL of commit 714df83, beside 13 full-size routings. The targets are a third above the card's clocks: 123 MHz for core_clk units, 167 MHz for the host port's sys_clk and 164 MHz for the user up link's lane_clk. The other units were not run again.

| Unit | Routed Fmax (MHz) | Target | Before (runs/units-ooc-2) | LUT4 (TRELLIS_COMB) | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| detector | 141.42 | 123 | 129.55 | 10,753 | 5,601 | 3 | 54 |
| correction | 134.35 | 123 | 133.98 | 2,513 | 2,046 | 0 | 14 |
| calibration | 140.79 | 123 | 144.84 | 3,662 | 3,500 | 10 | 1 |
| global scale | 174.55 | 123 | 137.06 | 1,280 | 1,117 | 0 | 1 |
| weight store | 125.03 core_clk, 123.24 qr_clk | 123 (qr_clk judged at 102) | 129.02 / 125.72 | 3,100 | 2,217 | 39 | 1 |
| host port | 163.29 sys_clk (FAIL), 236.80 eth_rx_clk | 167 | 167.20 | 3,533 | 3,245 | 1 | 0 |
| user up link | 162.73 lane_clk (FAIL), 237.30 core_clk | 164 | 160.98 | 1,399 | 1,595 | 4 | 0 |

```
mac_detector:    Info: Max frequency for clock 'clk': 141.42 MHz (PASS at 123.00 MHz)
mac_correction:  Info: Max frequency for clock 'clk': 134.35 MHz (PASS at 123.00 MHz)
mac_calibration: Info: Max frequency for clock 'clk': 140.79 MHz (PASS at 123.00 MHz)
mac_scale:       Info: Max frequency for clock 'clk': 174.55 MHz (PASS at 123.00 MHz)
weight_store:    Info: Max frequency for clock 'core_clk': 125.03 MHz (PASS at 123.00 MHz)
                 Info: Max frequency for clock   'qr_clk': 123.24 MHz (PASS at 123.00 MHz)
host_port:       ERROR: Max frequency for clock    'sys_clk': 163.29 MHz (FAIL at 167.00 MHz)
up_tx:           ERROR: Max frequency for clock 'lane_clk': 162.73 MHz (FAIL at 164.02 MHz)
```

- The user up link's worst path is no longer the FIFO block RAM read, which now has a register at each end of its route (commit 11c3d65), but the entry check's slot compare into the queue read (`same_slot` to `emit` to `queue_read`, 6.14 ns to the last LUT).
- The host port missed on this seed where runs/units-ooc-2 met: its worst path runs from the system registers' `sys_next` through the host mute decode into a group counter (six LUT levels, 4.62 ns of routing), a path that commit 714df83 did not touch. That commit gave the port twelve reset copies; whether they moved the placement this way was not examined. One seed only.
- The weight store is the nearest to its target on core_clk (1.6%), with its one-hot read plan.
