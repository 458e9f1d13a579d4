# Estimator OOC run 1

We placed and routed the pilot estimator (`rtl/est/estimator.sv`) alone, out of context, at 123 MHz, a third above core_clk. Command: `flow/ooc.sh estimator 123 <out> 1 rtl/est/estimator.sv` (Yosys 0.69 read_slang, `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`). Attempts 1 to 3 ran seed 1 only, and attempt 4 ran seeds 1 to 3.

## Attempts

| Attempt | Change | LUT4 | DFF | LUT RAM cells | core_clk Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | first RTL | 5,668 | 4,624 | 0 | 90.25 (FAIL) |
| 2 | product and queue RAMs in one generate block a lane | 1,423 | 496 | 66 | 101.83 (FAIL) |
| 3 | pilot bits registered a stage ahead of the products | - | - | 66 | 103.95 (FAIL) |
| 4 | index compares made in the input register, drain pops no longer gated by the flush | 1,460 | 570 | 66 | 123.58 (PASS) |

Attempt 1. The per-lane RAMs were written as two-dimensional arrays (`[3][32]`, `[3][16]`), which Yosys did not map to distributed RAM, so 4,128 of them became flip-flops with their read multiplexers. One memory a lane in a generate block mapped to `TRELLIS_DPR16X4` (66 cells).

Attempts 2 and 3. The critical path ran from the 18-bit index compare (`smp_index == 0`, then `== expect_index`) through the start decision and the pilot-bit select into the product adders, and after that through the drop decision into the queue pointers.

Attempt 4. The index is compared on the way in against the three values the expected index can take in the next cycle (unchanged, plus 3, or 3 after a start), and a pop in the cycle of a flush is no longer suppressed. Report lines:

```
Info:     Total LUT4s:      1460/83640     1%
Info:      Total DFFs:       570/83640     0%
Info: 	        TRELLIS_RAMW:      66/  10455     0%
Info: Max frequency for clock 'core_clk': 123.58 MHz (PASS at 123.00 MHz)
```

The margin is 0.05 ns on seed 1. The worst path is the queue read pointer's clock enable (8.09 ns). Seeds 2 and 3 of the same netlist reached 125.47 and 134.05 MHz.

| Seed | core_clk Fmax (MHz) |
|---|---|
| 1 | 123.58 |
| 2 | 125.47 |
| 3 | 134.05 | The architecture's estimate for estimator and channel store together is 4,200 LUT4; with the channel store (runs/store-ooc-1) they take about 2,110.

Not checked here: the paths from and to the sample stream and the handoff, which are ports in this run.
