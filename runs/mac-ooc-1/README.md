# MAC units, out-of-context run 1

We placed and routed the detector, the precoder, the correction and the calibration unit alone, each at 123 MHz (a third above core_clk's 92.16 MHz), seed 1, with `flow/ooc.sh` (Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`). The detector and precoder runs also read the ECP5 cell library as black boxes (`--empty-blackboxes -v cells_bb.v`), because `mac_mult` places MULT18X18D itself. `make mac-ooc` repeats the final runs; run once end to end after the last change, it gave the same four figures and exited 0.

## Final figures

| Unit | Fmax (MHz) | LUT4 | DFF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| mac_detector | 124.08 | 9,800 | 5,203 | 3 | 54 |
| mac_precoder | 130.02 | 9,747 | 3,546 | 2 | 24 |
| mac_correction | 131.08 | 2,424 | 1,958 | 0 | 14 |
| mac_calibration | 123.46 | 3,478 | 3,163 | 10 | 1 |

LUT4 is nextpnr's "Total LUT4s". The units also hold LUT RAM (TRELLIS_DPR16X4: 224 in the detector, 147 in the precoder, 46 in the correction). `mac_scale` (one MULT18X18D) was not placed alone.

Lines from the detector's log:

```
Info:     Total LUT4s:      9800/83640    11%
Info:      Total DFFs:      5203/83640     6%
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:      54/    156    34%
Info: Max frequency for clock 'clk': 124.08 MHz (PASS at 123.00 MHz)
```

`detector-placed.png` shows the detector's used cells, drawn from nextpnr's `placed.svg` with only the occupied bels kept.

## Attempts

| Unit | Fmax (MHz) | Cause | Fix |
|---|---|---|---|
| detector | 55.8 | ring addresses from `%` and `/` in a function | table of word addresses |
| detector | 69.3 | position arithmetic and queue push in one cycle; ring in LUT RAM | extra input stage |
| detector | none | `ram_style` forced block RAM and synthesis stopped (`no valid mapping`), because the ring output was an unpacked array | packed output, 3 EBRs without the attribute |
| detector | 72.2 | a dynamic part-select `24*((sc+rot)%3)` became three multipliers (57 MULTs); EBR output into the pre-adders | case multiplexer, register after the EBR |
| detector | 98.0 | start decision through the 16-entry queue into the RAM addresses | readiness registered a cycle ahead, group fields held while a group runs |
| detector | 99.1 | fabric register, MULT18X18D, fabric register: 3.4 + 3.5 + 2.7 ns | `mac_mult` with the DSP's input and output registers |
| detector | 96.8 | LUT RAM read, buffer select and lane select in one cycle | lane select after the register |
| detector | 103.3 | start decision into the EBR address register | RAMs read from the issue registers |
| detector | 119.9 | EBR output (4.85 ns) into the subcarrier select | plain register after the EBR |
| precoder | 74.7 | FIFO EBR output into the head decision; 12,343 LUT4 without multipliers | head register; subcarrier 0 on 18 MULTs |
| precoder | 74.9 | block and tag compare chain (10,291 LUT4) | place fields instead of a group number; users 0 and 1 of subcarrier 1 on 6 MULTs |
| precoder | 84.2 | divide by 3 as eight shifted terms | two cycles |
| precoder | 99.3, 104.1 | pre-added levels into a MULT; correction sums as a chain | registered operands, balanced tree, `mac_mult` |
| precoder | 107.5, 103.1 | tag compares and next-block adder into the loader | registered needs, one more cycle of hold |
| precoder | 111.2 | cache read as in the detector | lane select after the register |
| precoder | 105.2 | active slot through the drop decision into the join flag | following slot registered at `pre_slot_start` |
| precoder | 100.3 | the join flag compared straight from the FIFO's EBR output | flag computed at the FIFO input and stored with the vector |
| correction | 82.7 | 37-bit sum, rounding and clamp in one stage | split |
| correction | 94.4 | barrel shift and clamp of cb | split |
| correction | 115.6 | OR of clamp flags | registered |
| calibration | 58.0 | divider result, magnitude and bound in one cycle | result registered |
| calibration | 89.7, 85.5 | correlation and lane select into the sums; capture end into the capture control | registered products, registered end |
| calibration | 88.9 | variable shift of the divisor | divisor shifted one place a step |
| calibration | 108.2 | clamp, magnitude rule and bound | one more stage |
| calibration | 105.6 | bound update through a 16-way select | one comparator an antenna |
| calibration | 93.1 | divider compare built from LUTs | subtraction on the carry chain |
| calibration | 112.0 | overflow test beside the dividend in one cycle | twelfth quotient bit as the test |
| calibration | 77.9 | a variable part-select became a second multiplier | case multiplexer |
| calibration | 123.7, 120.2 | passed, then failed after a one-term change (the waiting table is dropped when a capture starts): the reference's lane and comb selection feeds the sums in the same cycle | selection registered, 123.46 |

Each log has two "Max frequency" lines; the first is nextpnr's estimate before routing (for example 118.62 MHz for the correction) and the second the routed figure, which the tables give.

## Not covered

- One seed only. The release runs of the top level cover seeds. The calibration unit's margin is 0.4%, and a netlist that differed from it in one enable term missed by 2.3%, so it may fail on other seeds.
- The runs are out of context, so the paths into and out of each unit (the weight store's load words, the stream FIFOs) are not timed here.
- The calibration unit takes 10 EBRs against 4 planned for calibration and correction; the calibration section of the specification derives the figure.
