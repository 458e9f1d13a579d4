# Store and handoff OOC run 1

We placed and routed the channel store, the weight store and the handoff controller, each alone and out of context, with `flow/ooc.sh TOP 123 <out> SEED FILES` (Yosys 0.69 read_slang, `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`). The script gives nextpnr one frequency, so both clocks of each unit were constrained to 123 MHz: a third above core_clk, and stricter than the 102 MHz that qr_clk logic needs.

## Results

| Unit | Seed | LUT4 | DFF | EBR | MULT | LUT RAM | core_clk (MHz) | qr_clk (MHz) |
|---|---|---|---|---|---|---|---|---|
| chan_store | 1 | 654 | 340 | 38 | 0 | 0 | no register path | 131.58 |
| weight_store | 1 | 2,957 | 2,070 | 39 | 1 | 40 | 125.33 | 122.12 |
| weight_store | 2 | 2,957 | 2,070 | 39 | 1 | 40 | 126.04 | 115.29 |
| weight_store | 3 | 2,957 | 2,070 | 39 | 1 | 40 | 131.91 | 124.05 |
| handoff | 1 | 158 | 113 | 0 | 0 | 0 | 132.84 | 232.67 |

Every core_clk figure meets 123 MHz and every qr_clk figure meets 102 MHz. Seeds 1 and 2 of the weight store miss the 123 MHz that the script asked of qr_clk (`ERROR: Max frequency for clock 'qr_clk': 122.12 MHz (FAIL at 123.00 MHz)` on seed 1), so those runs end with an error, although qr_clk needs only 102 MHz. The weight store figures are for the final RTL, after the fix in the model record (runs/store-model-1) that takes the engine's done only with the write grant. The run before that fix reached 131.39 and 126.82 MHz on seed 1 with 2,944 LUT4.

```
chan_store   Info: Max frequency for clock 'qr_clk': 131.58 MHz (PASS at 123.00 MHz)
weight_store Info: Max frequency for clock 'core_clk': 125.33 MHz (PASS at 123.00 MHz)
weight_store ERROR: Max frequency for clock   'qr_clk': 122.12 MHz (FAIL at 123.00 MHz)
handoff      Info: Max frequency for clock 'core_clk': 132.84 MHz (PASS at 123.00 MHz)
handoff      Info: Max frequency for clock   'qr_clk': 232.67 MHz (PASS at 123.00 MHz)
```

Against the architecture's estimates: estimator and channel store take 2,114 LUT4 and 38 EBRs (estimate 4,200 and 38). Weight store and handoff take 3,115 LUT4, 39 EBRs and one multiplier (estimate 2,200, 38 and 4). The extra EBR holds the staging buffers of the scale pass, and the LUTs over the estimate are mostly the four read lanes, their group registers and the 512-bit bound register.

## Attempts

| Attempt | Unit | Change | Fmax (MHz) |
|---|---|---|---|
| 1 | chan_store, weight_store | first RTL | stopped in synthesis (ABC had 136,819 AND gates with 45,206 inputs for the channel store), because the EBR read registers were one two-dimensional array written from 38 processes |
| 2 | chan_store | each EBR's read register in its own generate block | qr 91.56 |
| 3 | chan_store | OR of four EBRs registered, last OR to the port | qr 144.47, 1,482 LUT4 |
| 4 | chan_store | write data multiplexers only where both lanes can reach the EBR | qr 131.58, 654 LUT4 |
| 2 | weight_store | as attempt 2 of the channel store | core 100.72, qr 40.35 |
| 3 | weight_store | lanes registered in groups, reads planned a cycle ahead, scale pass in six stages | core 95.80, qr 86.30 |
| 4 | weight_store | third write stage without multiplier, simpler read limits | core 122.47, qr 97.83 |
| 5 | weight_store | exponent and bound tables one-dimensional (distributed RAM), rounding and absolute values in stages of their own, remaining constant multiplies in LUTs | core 131.39, qr 126.82 |
| 6 | weight_store | engine done taken only with the write grant (a logic fix) | core 125.33, qr 122.12 |

Attempt 2. An EBR without output register needs about 5 ns from clock to data at speed 7 (`clk-to-q 5.05` in the report), and the OR of 38 EBR outputs added three LUT levels and 4.3 ns of routing. The fix registers the OR after one LUT level, which keeps the channel store's two-cycle read latency because the last OR of ten group registers is left to the engine's input register. That path is not timed here.

Attempts 3 to 5 of the weight store. The qr_clk paths ran through the scale pass (EBR read, rounding, shift, saturation, absolute value, compare and add in one or two cycles) and, once that was split, through a product with 19 on a multiplier (3.5 ns) ahead of the write enables. The core_clk paths ran from the read planner into the EBR reset pins, and from the two-dimensional bound and exponent tables, which Yosys had built from 2,048 flip-flops, into the bound copy.

## Not checked

- Paths from and to the ports, which in context are the engine's input register for `ch_rd_data` and the handoff's combinational outputs to the weight store.
- The clock-crossing paths that nextpnr lists between core_clk and qr_clk (EBR ports and the exponent and bound tables). They are quasi-static by the protocol (specification, Bank handoff, Clock crossings) and need no timing.
- Seeds other than those in the table, and a qr_clk constraint of 102 MHz on its own, which `flow/ooc.sh` cannot set.
