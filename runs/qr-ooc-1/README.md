# QR engine out-of-context run 1

We placed and routed the first bit-exact `qr_engine` alone at 102 MHz, a third above qr_clk (76.8 MHz), on seed 1. The RTL was the version that first passed the smoke sets against the model, before any timing or area work. Command: `flow/ooc.sh qr_engine 102 build/qr/ooc-1 1 rtl/qr/*.sv` (synth_ecp5 -nowidelut, nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static). Seeds 2 and 3 were started with it and stopped during synthesis, because the run's size already showed that the design had to change. The run took about 30 minutes, 12 of them in the annealing placer.

## Result

```
Info:     Total LUT4s:     44281/83640    52%
Info:      Total DFFs:     22558/83640    26%
Info: 	              DP16KD:      25/    208    12%
Info: 	          MULT18X18D:      40/    156    25%
ERROR: Max frequency for clock 'clk': 40.97 MHz (FAIL at 102.00 MHz)
```

The critical path from `report.json` runs from `k5_has_up` to `k6_x_im`, 69 logic stages, 8.92 ns of logic and 15.03 ns of routing.

## Causes

- The dot-product combine did its whole float add in one cycle (stage K6): the larger of two exponents, two bidirectional 52-bit shifts of both terms and the sum. That is the critical path.
- `bitlen` was written as a loop over 52 bits, which Yosys builds as a 52-deep priority chain. It sat in front of several registers (K2, K5, K8, g, the broadcast saturation).
- Every variable shift was a bidirectional 52-bit shift function. The engine had about 18 of them and every lane had four 37-bit ones, which is most of the 44,281 LUT4s.
- The broadcast source for a weight operation went from a lane's block RAM output through a multiplexer straight into a multiplier.
- Block RAM: each lane's data memory (72 words, two reads a cycle, registered) was inferred as two PDPW16KD, so the lanes take 22 of the 25 block RAMs.

## Fixes, taken into run 2

- The combine now normalizes both terms to bit 39 with one left shift each (K6), shifts only the smaller one right by the exponent gap (K7a) and adds in a stage of its own (K7).
- `bitlen` encodes eight-bit chunks side by side and picks the top nonzero chunk.
- The lane update uses one right shift of the moving operand, the other operand sits at a fixed position, and the normalizer is one right shift of R << 16. The scalar normalizers are one right shift of x << 16, and the broadcast saturation reads the top bits of one wide right shift.
- The loader shifts a column once, in a shared 18-cycle delay line, instead of a shift in every lane's queue.
- The lanes select their operands at c + 5 instead of c + 4, so the broadcast sources are registered before the shared multiplier, and the update shift amounts take two register stages.

Every change was run through `make qr-smoke` (six sets, bit-exact with the model) before run 2. One of them first broke two sets: a comparison of a signed exponent with an unsigned bit count in K6. The smoke sets caught it and it was fixed before the run.

## Not checked

Only seed 1 was placed and routed. Hold time was not examined for this run.
