# Path causes 1: the core_clk endpoints over the period on the placements of runs/place-3

We listed every core_clk endpoint over the 10.85 ns period on the five placements of runs/place-3 (netlist AE on seeds 5, 7, 2 and 9, netlist AF on seed 5) and sorted them by the cause of their source register. The placements were read back from their placed JSON, without placing again:

```
PATHS_CLOCK=core_clk nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf \
  --json placed.json --no-pack --no-place --no-route -l DIR/log -q --run flow/path_over.py
python3 runs/paths-1/classify.py "AE 5=DIR5/over_core_clk.tsv" "AE 7=..." "AE 2=..." "AE 9=..." "AF 5=..."
```

`flow/path_over.py` uses the timing of `flow/path_estimate.py`, and its counts equal the estimate's (223, 536, 327, 309 and 146 endpoints). `classify.py` takes the first of its rules that matches the source register, so the table below is its output.

| Cause | AE 5 | AE 7 | AE 2 | AE 9 | AF 5 |
|---|---|---|---|---|---|
| block RAM read without output register | 13 | 9 | 2 | 153 | 1 |
| reset copy | 24 | 84 | 46 | 16 | 39 |
| calibration comb select (h2) | 71 | 44 | 83 | 0 | 8 |
| scale divisor and step decode | 18 | 0 | 16 | 29 | 0 |
| register into a unit far off | 4 | 69 | 43 | 102 | 0 |
| other high-fanout enable or select | 70 | 319 | 24 | 9 | 6 |
| deep arithmetic (15 to 38 LUT levels) | 23 | 11 | 113 | 0 | 92 |
| unclassified | 0 | 0 | 0 | 0 | 0 |
| all endpoints over 10.85 ns | 223 | 536 | 327 | 309 | 146 |

- **Block RAM reads.** The capture's EBR outputs into their fabric registers (11, 9, 2, 153 and 1 endpoints), 0 LUT levels with 5 to 10 ns of route after the EBR's 5 ns, and two weight store reads on AE 5.
- **Reset copies.** `core_rst` into the weight store's readers (84 on AE 7) and the user down link's release (21 on AE 5), and the unit copies `u_precoder.rst` (3, 8 and 39 on AE 5, AE 2 and AF 5), `u_detector.rst` into its weight cache (37 on AE 2) and `u_calibration.rst` (16 on AE 9).
- **Calibration comb select.** The reference sums `h2_i` and `h2_q` through the 3:1 select by `rf_comb` into another comb's register, 3 to 19 levels and 9 to 12 ns of route.
- **Scale.** `divisor[49]` into the divider's registers and the 50-bit zero compare into `exponent`, and `step` into `read_step` and `leading`.
- **Far units.** The precoder's `pre_block` and the detector's `last_block` into the weight store's readers, the handoff's `n_pre_valid` and `n_det_valid` into the store's bank logic, `wset_invalidate`, `sched_type` and the capture's read into the register block.
- **Other selects.** The precoder's weight cache write enables from `mant_addr` (188 on AE 7), `load_round` (36) and `level0` into the multipliers (65 over three seeds), the detector's queue enables from `slot_zero` and `pw_slot` and its cache write enables (42 over two seeds), and the correction's `t_shift`, `s3_shift` and `pilot_comb`.
- **Deep arithmetic.** The calibration's restoring dividers (`rem`, `n`, `hand_mag`, up to 38 levels, 104 and 92 endpoints on AE 2 and AF 5) and the precoder's and detector's sums behind their multipliers.

The causes that recur on three or more placements and that a register or a local change of structure can remove, without changing the unit's interface timing, were changed in the RTL: the capture's bank reads (every placement), the calibration's comb select (four), the scale's divider control (three) and the precoder's reset into the enables of its final sums (three, 50 of the reset-copy endpoints). The out-of-context figures and the whole-card synthesis after the changes are in runs/units-ooc-8.

## Not done

- The other reset copies (`core_rst` into the weight store and the user down link's release, the detector's and the calibration's unit copies) were not changed. The copies themselves belong to the clock and reset plan.
- The far-unit paths into the weight store recur on three placements (AE 7, 2 and 9) but need a change of the store's reader interface or of the units that drive it, which was not made.
- The precoder's cache write enables lead only on AE 7, and the deep arithmetic of the calibration's dividers needs a new division schedule. Neither was changed.
- No placement of the changed RTL was made. Whether the counts fall is therefore not shown, and the estimate moves 20 to 40% between seeds of one netlist (runs/full-13).
