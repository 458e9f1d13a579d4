# Out-of-context run 4: global scale with streamed bounds, calibration with the freeze-cycle fix, registered load-done

Four units were synthesized, placed and routed alone with `flow/ooc.sh` (nextpnr-ecp5 0.11.1, `--out-of-context --placer static`), seed 1, at 123 MHz, each before and after its change, in worktrees of the branches that made the changes and beside six full-size routings (runs/full-11). The other units were not run again.

| Unit | Tree | Routed Fmax (MHz) | LUT4 | FF | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| global scale | ff06116, bounds in flip-flops | 171.53 | 946 | 1,163 | 0 | 0 | 1 |
| global scale | bounds streamed into LUT RAM (RTL as merged in 1876806) | 186.05 | 281 | 507 | 16 | 0 | 1 |
| calibration | c206fe8 | 153.37 | 3,580 | | | 10 | 1 |
| calibration | freeze-cycle fix (RTL as merged in 3b5fdaf) | 156.45 | 3,575 | 3,513 | | 10 | 1 |
| precoder | fefacfe | 132.12 | 9,998 | 3,965 | | | |
| precoder | load-done registered on entry (RTL as merged in 9cff50c) | 133.89 | 9,988 | 3,965 | | | |
| detector | fefacfe | 141.42 | 10,051 | 5,601 | | | |
| detector | load-done registered on entry (RTL as merged in 9cff50c) | 141.04 | 10,047 | 5,602 | | | |

```
mac_scale (ff06116):       Info: Max frequency for clock 'clk': 171.53 MHz (PASS at 123.00 MHz)
mac_scale (streamed):       Info: Max frequency for clock 'clk': 186.05 MHz (PASS at 123.00 MHz)
mac_calibration (c206fe8): Info: Max frequency for clock 'clk': 153.37 MHz (PASS at 123.00 MHz)
mac_calibration (fix):     Info: Max frequency for clock 'clk': 156.45 MHz (PASS at 123.00 MHz)
```

The precoder's worst path is the rounding of a load word (`load_round` into `mant_data0`, 7.57 and 7.47 ns) in both runs, and the detector's moved from `settling` into the `q_buffer` enable (7.07 ns, 7 levels) to `write_ptr` into the `q_pilot` enable (7.09 ns, 6 levels). A unit alone has no weight store beside it, so these runs cannot show the route from the store that the change takes out of the request decision. The precoder's and detector's LUT4 and flip-flop counts are nextpnr's.

The scale alone had met its target before; the change is for the card, where its 704 bound wires stretched it between the weight store and the calibration. In both calibration runs the worst path is in the correlation, not in the freeze logic that the fix changed. The LUT4 counts of the scale are Yosys's, those of the calibration nextpnr's. The calibration's flip-flop count before the change was not kept. One seed only.
