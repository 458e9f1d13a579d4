# Link units out of context with the FIFOs read through the block RAM output register

The radio TX link's and the user up link's FIFOs now keep their words in `ebr_ram`, DP16KD blocks with 18-bit ports read through their output register (`REGMODE_B = OUTREG`). We placed and routed both units alone on seed 1 with the repository's targets:

```
make tx-ooc-tx_link TX_OOC_SEED=1
make tx-ooc-up_tx TX_OOC_SEED=1
```

(yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`, lane_clk at 164 MHz and core_clk at 123 MHz). The final figures are on commit fa99361. A first pass ran on the tree of commit 9fde70f with the links' changes not yet committed, in which the inferred memory of `async_fifo` was still declared inside its generate branch. That declaration is unused when `OUTPUT_REG` is set, so both netlists hold the same logic.

## Results

lane_clk Fmax in MHz, seed 1. The "before" figures are from runs/units-ooc-7.

| Unit | Before | Run | 9fde70f + links | fa99361 | DP16KD before | DP16KD now | LUT4 | DFF |
|---|---|---|---|---|---|---|---|---|
| tx_link | 148.88 (dea278a), 158.00 (fe182d9) | runs/units-ooc-7 | 160.72 | 156.32 | 6 | 6 | 2,419 | 2,968 |
| up_tx | 159.06 (dea278a) | runs/units-ooc-7 | 158.10 | 165.56 | 4 | 7 | 1,329 | 1,486 |

```
tx_link fa99361  ERROR: Max frequency for clock 'lane_clk': 156.32 MHz (FAIL at 164.02 MHz)
up_tx   fa99361  Info: Max frequency for clock 'lane_clk': 165.56 MHz (PASS at 164.02 MHz)
tx_link first    clk-to-q  0.84  0.84 Source u_fifo.g_ebr.u_ram.g_block[4].u_ram.DOB3
```

The two passes on equivalent logic differ by 4.4 MHz on the TX link and 7.5 MHz on the up link, so a single seed cannot show a gain of that size. What changed for certain is the FIFO read. The RAM's clock-to-output is 0.84 ns in place of 5.05 ns. On fa99361 the TX link's worst path is again the queue head into the entry stage's straddle logic (1.71 ns logic, 4.69 ns route), as in runs/units-ooc-7. The up link's worst path is the slot compare into the queue read (1.50 ns logic, 4.54 ns route). In the first pass the TX link's worst path started at the RAM's output register and ran through the index digit sums into `p2_octal_sum` (6.22 ns, 2.48 ns logic, 1.15 ns of it the route from the RAM).

## Card synthesis

`make synth-pack` on fa99361 gives 181 of 208 DP16KD (178 before: the up link's FIFO takes 7 blocks instead of 4), 64,700 LUT4 positions and 54,803 flip-flops. Every DP16KD of the two FIFOs keeps `REGMODE_B = OUTREG` and `DATA_WIDTH_B = 18` in the netlist, and nextpnr packs the card. `crossings-card` recognises every endpoint (1,975 endpoints, 0 unrecognised, 0 reset hazards).

flow/place_lock.py bound the 13 blocks on the card netlist (`u_core.u_up_tx.u_fifo.g_ebr.u_ram.g_block[0].u_ram -> X120/Y22/3` up to `X107/Y22/1`, and the TX link's from X120/Y70/3 to X109/Y70/2). That placement was stopped after the lock. On the TX link's own netlist, which has no `u_core` hierarchy, the script stopped with `place_lock: no block RAM named u_core.u_up_tx.u_fifo.g_ebr.u_ram.*`.

## Benches on fa99361

| Target | Result |
|---|---|
| `fifo-tb` | 4 passed, 0 failed in Verilator and in Icarus, both planted faults failed |
| `tx-tb-tx_link` | 32 passed, 0 failed, its six CI faults raised their checks |
| `tx-tb-up_tx` | 29 passed, 0 failed, its three CI faults raised their checks |
| `top-tb` | checker 201 passed, 0 failed |
| `top-tb-links` | 14 passed, 0 failed |
| `top-smoke` | 12 passed, 0 failed |
| `top-smoke-x` | the host_mute copy without reset failed as it must |
| `tx-lint`, `tx-synth`, `top-lint`, `crossings-selftest` (7 passed) | pass |

`crossings-ooc-tx_link` passed (22 endpoints routed, 0 unrecognised, 0 reset hazards). `tx-tb-faults`, the gate-level run and `coverage` were not run.

## Not checked

- Seeds 2 and 3, and the full-size placement and routing.
- In the TX link the RAM's output register now drives the entry stage's logic directly, where a fabric register took the RAM's output before. On the card the blocks sit between x = 107 and 120 beside the pins, so the route from them now adds to that logic. The first pass shows the path at 6.22 ns with a short route.
