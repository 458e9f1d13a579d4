# Units out of context, run 1

`make units-ooc` (`flow/units_ooc.sh`) places and routes every core_clk unit at 123 MHz and the QR engine at 102 MHz, each alone with `flow/ooc.sh` (Yosys 0.69 `read_slang`, `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`), on seed 1 and side by side. `flow/ooc.sh` gives nextpnr one frequency, so a unit with a qr_clk side gets 123 MHz on it as well, and the script judges that side at 102 MHz.

The first run, on commit e55cd40, failed on the global scale alone:

```
mac_scale clk: 110.18 MHz against 123 FAIL
units-ooc: 1 failed
```

Its critical path ran from the multiplier's output register through the 44-bit sum of the two product halves and the compare with the running peak into the peak's enable. The sum is now registered and compared a cycle later. The last compare still ends at step 34, so `done` keeps its cycle (`mac-tb-scale`: 5 passed, and its four planted faults fail). `flow/ooc.sh mac_scale 123` then gave 138.93, 148.43 and 141.24 MHz on seeds 1 to 3.

The second run, on commit 32350b2, passed every unit:

| Unit | LUT4 | DFF | DP16KD | MULT18X18D | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|---|---|
| Detector (`mac_detector`) | 10,050 | 5,364 | 3 | 54 | 128.29 | 123 |
| Precoder (`mac_precoder`) | 10,128 | 3,889 | 3 | 24 | 125.22 | 123 |
| Correction (`mac_correction`) | 2,464 | 1,960 | 0 | 14 | 127.47 | 123 |
| Calibration (`mac_calibration`) | 3,488 | 3,178 | 10 | 1 | 124.12 | 123 |
| Global scale (`mac_scale`) | 1,218 | 858 | 0 | 1 | 138.93 | 123 |
| Estimator | 1,495 | 593 | 0 | 0 | 143.78 | 123 |
| Channel store, qr_clk | 654 | 340 | 38 | 0 | 131.58 | 102 |
| Weight store, core_clk / qr_clk | 2,957 | 2,070 | 39 | 1 | 125.33 / 122.12 | 123 / 102 |
| Handoff, core_clk / qr_clk | 156 | 117 | 0 | 0 | 186.22 / 246.97 | 123 / 102 |
| Capture | 953 | 1,468 | 25 | 0 | 149.23 | 123 |
| QR engine | 18,114 | 21,365 | 47 | 40 | 103.39 | 102 |

```
units-ooc: 0 failed
```

LUT4 is nextpnr's "Total LUT4s", which counts six for a LUT RAM cell and two for a carry cell. The precoder is 1,128 LUT4 over the plan's 9,000 and already uses 24 multipliers. The QR engine is 2,114 LUT4 and 37 block RAMs over its estimate.

The detector, precoder, correction, calibration and QR engine figures are the same to the last digit as in runs/mac-ooc-3, runs/mac-ooc-2 and runs/qr-ooc-10, because their RTL and the seed are unchanged.

## Not checked

- Seeds other than 1, except for the global scale (above), the detector (runs/mac-ooc-3) and the QR engine (runs/qr-ooc-10, where seeds 2 and 3 miss 102 MHz at 95.99 and 98.81 MHz).
- The channel store reports no core_clk figure. Its core_clk side is only the write ports of its 38 block RAMs, which the unit's inputs drive directly, and all 340 of its flip-flops are on qr_clk (read from the netlist), so alone it has no core_clk path to time.
- The link and host units, which have their own runs (runs/rx-ooc-1, runs/tx-ooc-1, runs/host-ooc-1).
