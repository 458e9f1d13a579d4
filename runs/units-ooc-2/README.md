# Units out of context, run 2

`make units-ooc` on commit 27a4162, seed 1, the same flow as runs/units-ooc-1 except that `flow/ooc.sh` now splits and keeps the registers named `*_copy` as the card's synthesis does. Every unit changed since run 1: resets and clears came off data registers and wide enables went into registered copies, so that the whole card places better (runs/place-2).

| Unit | LUT4 | DFF | DP16KD | MULT18X18D | Fmax (MHz) | Run 1 (MHz) | Target (MHz) |
|---|---|---|---|---|---|---|---|
| Detector (`mac_detector`) | 10,056 | 5,599 | 3 | 54 | 129.55 | 128.29 | 123 |
| Precoder (`mac_precoder`) | 9,998 | 3,965 | 3 | 24 | 132.12 | 125.22 | 123 |
| Correction (`mac_correction`) | 2,591 | 1,458 | 0 | 14 | 133.98 | 127.47 | 123 |
| Calibration (`mac_calibration`) | 3,438 | 3,182 | 10 | 1 | 144.84 | 124.12 | 123 |
| Global scale (`mac_scale`) | 1,295 | 1,001 | 0 | 1 | 137.06 | 138.93 | 123 |
| Estimator | 1,492 | 593 | 0 | 0 | 158.25 | 143.78 | 123 |
| Channel store, qr_clk | 653 | 340 | 38 | 0 | 131.80 | 131.58 | 102 |
| Weight store, core_clk / qr_clk | 3,052 | 2,089 | 39 | 1 | 129.02 / 125.72 | 125.33 / 122.12 | 123 / 102 |
| Handoff, core_clk / qr_clk | 159 | 117 | 0 | 0 | 179.50 / 261.99 | 186.22 / 246.97 | 123 / 102 |
| Capture | 953 | 1,468 | 25 | 0 | 145.24 | 149.23 | 123 |
| QR engine | 18,120 | 21,323 | 47 | 40 | 99.69 | 103.39 | 102 |

```
qr_engine clk: 99.69 MHz against 102 FAIL
units-ooc: 1 failed
```

The QR engine now misses its out-of-context target on seed 1 as well. Its reset was taken off most data registers (qr_rst on 396 flip-flops instead of 1,618, commit 75b307b), and the same change measured 99.69, 92.62 and 97.93 MHz on seeds 1 to 3 against 103.39, 95.99 and 98.81 MHz before. The worst path before and after is in the broadcast-scalar saturate and normalize logic, which the change did not touch. The card's qr_clk is 76.8 MHz, so the engine alone still clears it by 30%, a little under the third that the out-of-context target asks.

The precoder is 998 LUT4 over the plan's 9,000 and uses 24 multipliers. The QR engine is 2,120 LUT4 and 37 block RAMs over its estimate.

## Links and host port

`make host-ooc tx-ooc rx_link_ooc` on the same commit and seed, at the targets a third above their clocks (routed figures):

| Unit | Clock | Fmax (MHz) | Before (MHz) | Target (MHz) |
|---|---|---|---|---|
| Host port | sys_clk | 167.20 | 165.02 (runs/host-ooc-2) | 167 |
| TX link | lane_clk | 157.33 | 156.20 (runs/tx-ooc-2) | 164 |
| User up link | lane_clk | 160.98 | 162.81 (runs/tx-ooc-2) | 164 |
| Radio RX link | rx_sclk / core_clk | 172.65 / 223.51 | 176.52 | 164 / 123 |
| User down link | dn_sclk / core_clk | 180.77 / 151.88 | 188.39 | 164 / 123 |

```
ERROR: Max frequency for clock 'lane_clk': 157.33 MHz (FAIL at 164.02 MHz)
ERROR: Max frequency for clock 'lane_clk': 160.98 MHz (FAIL at 164.02 MHz)
Info: Max frequency for clock    'sys_clk': 167.20 MHz (PASS at 167.00 MHz)
```

The TX link and the user up link still miss their out-of-context targets while clearing lane_clk by 28% and 31%, as in run 1 of those units.

## Not checked

- Seeds other than 1 for every unit but the QR engine.
