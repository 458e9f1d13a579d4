# Transmit links and frame timing, out of context

We placed and routed `tx_link`, `up_tx`, `frame_timing` and `qam_map` alone with `make tx-ooc` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`). Each clock has its own target, a third above its frequency: `lane_clk` 164 MHz, `core_clk` 123 MHz, `ref_clk` 41 MHz. Frame timing meets every target. Both links miss 164 MHz on `lane_clk` on every seed tried, while their `core_clk` sides pass.

| Unit | Seed | lane_clk MHz | core_clk MHz | ref_clk MHz | LUT4 | DFF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| tx_link | 1 | 145.37 | 196.16 | | 2,210 | 2,919 | 6 | miss |
| tx_link | 2 | 145.10 | 184.47 | | 2,210 | 2,919 | 6 | miss |
| tx_link | 3 | 155.96 | 191.53 | | 2,210 | 2,919 | 6 | miss |
| up_tx | 1 | 154.77 | 176.99 | | 1,051 | 1,264 | 4 | miss |
| up_tx | 2 | 160.44 | 170.71 | | 1,078 | 1,264 | 4 | miss |
| up_tx | 3 | 152.79 | 185.56 | | 1,078 | 1,264 | 4 | miss |
| frame_timing | 1 | 168.89 | 406.83 | 228.41 | 557 | 375 | 0 | met |
| qam_map | 1 | | | | 48 | 49 | 0 | no register-to-register path |

LUT4 and DFF are nextpnr's totals (LUT4 includes carry and distributed-RAM cells). `tx_link` also uses 22 distributed-RAM cells for its word queue.

```
tx_link seed 3   ERROR: Max frequency for clock 'lane_clk': 155.96 MHz (FAIL at 164.02 MHz)
up_tx seed 2     ERROR: Max frequency for clock 'lane_clk': 160.44 MHz (FAIL at 164.02 MHz)
frame_timing     Info: Max frequency for clock 'lane_clk': 168.89 MHz (PASS at 164.02 MHz)
                 Info: Max frequency for clock 'core_clk': 406.83 MHz (PASS at 123.00 MHz)
                 Info: Max frequency for clock  'ref_clk': 228.41 MHz (PASS at 41.00 MHz)
qam_map          Info: No Fmax available; no interior timing paths found in design.
```

## Cause and fix

The first placement, with one 164 MHz target for every clock, gave 67.5 MHz for `tx_link`, 82.2 MHz for `up_tx` and 107.7 MHz for `frame_timing` on `lane_clk`. Three things set those figures.

- The position check sat behind the FIFO's EBR output, whose clock-to-output is 5.05 ns at speed grade 7, and in front of the FIFO's own read-pointer and empty logic. We now register the EBR output before any logic, derive the read enable from flip-flops only, and hold the words in a 16-entry distributed-RAM queue with two head registers. The comparison of the head with the expected position is registered, and the results for every possible next head are prepared in parallel. It compares slot mod 4 and index mod 8,192, which the entry check makes exact.
- Block arithmetic ran in one cycle: 35k, 35k mod 3 (which yosys built as a divider from `%`), the next window group, the header CRC and the mute decision. These now come from register pipelines that work one block ahead, and the mod 3 is a table.
- In frame timing the mark tolerance check, the slot wrap and the TX phase check were each one long path. Each now has a register stage.

| Unit, seed 1, lane_clk | First run | Final |
|---|---|---|
| tx_link | 67.5 MHz | 145.4 MHz (156.0 on seed 3) |
| up_tx | 82.2 MHz | 154.8 MHz (160.4 on seed 2) |
| frame_timing | 107.7 MHz | 168.9 MHz |

## Open

- The `lane_clk` target of 164 MHz is not met by either link. Both run at least 18% above the real 122.88 MHz. In `up_tx` the worst paths are now inside `async_fifo`: the EBR output into our first register (5.05 ns plus 1.2 to 1.4 ns of routing) and the read enable through the FIFO's pointer increment and empty compare (6.55 ns). Registering the EBR output inside the FIFO (output register mode) and precomputing the read pointer's successor would remove both. In `tx_link` the worst paths run through the fill control, the head-comparison select and the emit and pop decisions, 7 to 11 LUT levels of which two thirds is routing. Synthesis renames these nets, so we have not yet traced each one to its source line.
- Paths between clocks are not timed by nextpnr 0.11, and these runs do not bound them. The hard-mute path (an asynchronous reset) is not timed either.
- `qam_map` has no register-to-register path out of context, so only its size is reported.
- The debug simulations used while changing the RTL are not part of the repository. The unit benches are written separately from the specification.

`tx_link_placed.png` is the placement of `tx_link` on seed 3, made from nextpnr's `placed.svg`. We kept only the used cells, drawn as 14-unit squares on the whole die, and rendered the result with `rsvg-convert -w 1000`.
