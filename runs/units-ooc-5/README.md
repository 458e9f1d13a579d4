# Out-of-context run 5: weight cache address copies, weight store read plan, narrow calibration division

Three units were synthesized, placed and routed alone with `flow/ooc.sh` (nextpnr-ecp5 0.11.1, `--out-of-context --placer static`), seed 1, at 123 MHz, on the base commit ae4894e and on the branch of each change, beside four full-size routings (runs/full-12). Each change came from a path of the card's placement estimates that a unit alone cannot show in full, because the route it shortens runs across the card.

| Unit | Tree | Routed Fmax (MHz) | LUT4 | FF | Worst path alone |
|---|---|---|---|---|---|
| precoder | ae4894e | 133.89 | 9,988 | 3,965 | `load_round[1]` to `mant_data0`, 7.47 ns |
| precoder | weight cache read through six address copies (5ae44a5) | 135.74 | 10,039 | 3,992 | `load_round[0]` to `mant_data0`, 7.37 ns |
| weight store | ae4894e | 127.29 (qr_clk 122.76, fails 123) | 2,426 | 1,744 | `start_seen` through the `ebr` select, the limit and the `take` compare into `plan_take`, 7.86 ns |
| weight store | read plan from the one-hot EBR and the words-left thermometer (de6cac3) | 142.23 (qr_clk 130.72) | 2,369 | 1,734 | read phase through a read slot's step into the stored fields, 7.03 ns, no carry chain |
| calibration | ae4894e | 156.45 | 3,575 | 3,513 | correlation `cw_sub12` to `rot_i[1]`, 6.39 ns |
| calibration | remainder shifted against a fixed divisor, 36-bit subtraction (039b453) | 156.54 | 3,589 | 3,501 | correlation `word_data` to `cw_i[2]`, 6.39 ns |

```
mac_precoder (ae4894e):   Info: Max frequency for clock 'clk': 133.89 MHz (PASS at 123.00 MHz)
mac_precoder (5ae44a5):   Info: Max frequency for clock 'clk': 135.74 MHz (PASS at 123.00 MHz)
weight_store (de6cac3):   Info: Max frequency for clock 'core_clk': 142.23 MHz (PASS at 123.00 MHz)
mac_calibration (ae4894e): Info: Max frequency for clock 'clk': 156.45 MHz (PASS at 123.00 MHz)
mac_calibration (039b453): Info: Max frequency for clock 'clk': 156.54 MHz (PASS at 123.00 MHz)
```

The weight store's log of the base run was not kept; its figure is the one read from that run's report before its folder was removed. LUT4 and flip-flop counts of the store are Yosys's of the store alone, the others nextpnr's.

- **Precoder.** The read address of the weight cache drove 384 LUT inputs from one LUT (`fetch_buffer`) and 154 to 170 from each `fetch_antenna` bit. With one registered copy a user, each copy bit drives 25 to 50. Read alone with `flow/path_estimate.py`, the path into `read_lane1` went from 6 levels and 6.63 ns to 5 levels and 6.27 ns. The copies' own inputs are now 7 levels deep (7.29 ns alone), one more than before, to 6 sinks.
- **Weight store.** Two carry chains left the read plan. The check in the store compares the new one-hot forms with the binary fields in every cycle and was seen to fail on two planted errors.
- **Calibration.** The division path, read with the path estimate, went from 48 levels and 7.82 ns to 36 levels and 6.51 ns, but the unit's worst path alone is in the correlation both times, so its Fmax is unchanged. A check runs the old division beside the new and was seen to fail on two planted errors. The unit bench never reaches the new overflow flags. Their logic was compared with the old division on 877,813 operand pairs in a model outside the repository, not in the RTL bench.

One seed only. The card was not placed with these changes together; the precoder change alone is in netlist AA of runs/full-12.
