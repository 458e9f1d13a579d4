# I/O ring run 1

We placed and routed the top level with every external port, both PLLs, the edge clocks, the lane wrappers and the stand-in core (`rtl/top/standin_core.sv`), at the card's own clock frequencies. The run proves the pin and bank plan and the clock tree before the units are wired in. The stand-in core is small (513 LUT4 and 629 flip-flops), so the Fmax figures say nothing about the real core.

Seed 1 is the committed seed. Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack. Commands: `make top-full`, which runs `flow/synth_top.sh` once and `flow/pnr_top.sh` for seeds 1 to 4 (`--85k --package CABGA554 --speed 7 --placer static --lpf constraints/mimo.lpf`, no allow-fail or allow-unconstrained option), then ecppack.

## Attempts

| Attempt | Change | Result |
|---|---|---|
| 1 | first plan, user down in bank 7 | pack error: `failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI` |
| 2 | user down moved to bank 6 | pack error: `Unable to route edge clock source '$PACKER_GND_NET' to pin 'u_clocks.u_tx_bridge.CLK1'` |
| 3 | ECLKBRIDGECS CLK1 left open | routed, `rx_sclk` 121.76 MHz (FAIL at 122.94 MHz), the log still ended with `0 errors` |
| 4 | stand-in delay controls registered, DRIVE removed from the 2.5 V RGMII outputs | routed, every clock met |
| 5 | FREQUENCY NET for every internal clock, reset synchronizers power up asserted | routed on 4 seeds, every clock met, bitstream packed |

Attempt 1. nextpnr gives the first edge clock of a bank ECLK0. The left CLKDIV0 is reached only from the ECLK0 lines of banks 6 and 7, and CLKDIV1 only from their ECLK1 lines, so `rx_eclk` (bank 6 ECLK0) and `dn_eclk` (bank 7 ECLK0) both needed CLKDIV0. A `BEL` attribute on the ECLKSYNCB and CLKDIVF did not change the promotion. We moved user down into bank 6 on PCLKT6_1, so the two edge clocks of the left side are ECLK0 and ECLK1 of one bank and take CLKDIV0 and CLKDIV1 in either order. Bank 7 now has no signal.

Attempt 2. A bridge input tied to a constant is routed as an edge clock. Leaving CLK1 unconnected fixed it.

Attempt 3. The failing path was in the stand-in core, from the 14 `delay_cflag` outputs through three LUTs to the `MOVE` pins of the DELAYF cells (1.18 ns logic, 4.81 ns routing). Registering the delay controls fixed it. The link units must also drive `delay_move`, `delay_loadn` and `alignwd` from flip-flops. This attempt also showed that nextpnr 0.11 can end with `0 errors` and `Program finished normally` while a clock fails. The failing clock had only a derived constraint. With a user constraint that fails (rx_sclk at 400 MHz, a planted fault) it exited 1. `flow/pnr_top.sh` therefore judges every clock from `report.json` itself and also fails when a constraint in the report is below the specification's frequency (qr_clk constrained to 50 MHz, planted, failed the check).

## Results of attempt 5

Fmax in MHz from `report.json`, post-route:

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ref_clk_in | 30.72 | 263.6 | 260.8 | 261.4 | 266.1 |
| osc_clk (sys_clk) | 125 | 212.1 | 180.2 | 213.6 | 224.0 |
| rgmii_rxc (eth_rx_clk) | 125 | 233.8 | 228.7 | 250.6 | 243.6 |
| lane_clk | 122.88 | 188.3 | 142.3 | 155.4 | 173.7 |
| rx_sclk | 122.88 | 164.1 | 205.8 | 202.6 | 203.2 |
| dn_sclk | 122.88 | 200.8 | 233.9 | 229.7 | 225.4 |
| core_clk | 92.16 | 246.3 | 236.8 | 233.3 | 232.0 |
| qr_clk | 76.8 | 393.2 | 366.4 | 366.4 | 366.4 |

Some lines of the seed 1 log:

```
Info: placed PLL 'u_clocks.u_pll_a' at bel 'X124/Y94/EHXPLL_LR'
Info: placed PLL 'u_clocks.u_pll_b' at bel 'X125/Y4/EHXPLL_UR'
Info: Promoted 'tx_eclk' to bank 3 ECLK0.
Info: Promoted 'tx_eclk' to bank 2 ECLK0.
Info: Promoted 'tx_eclk90' to bank 2 ECLK1.
Info: Promoted 'dn_eclk' to bank 6 ECLK0.
Info: Promoted 'rx_eclk' to bank 6 ECLK1.
Info:            TRELLIS_IO:      61/    365    16%
Info:               IOLOGIC:      36/    224    16%
Info:               CLKDIVF:       3/      4    75%
Info:             ECLKSYNCB:       4/     10    40%
Info:          ECLKBRIDGECS:       1/      2    50%
Info:                  DCCA:       8/     56    14%
```

PLL A sits at the LRC site on its dedicated input. PLL B was placed at the URC site and takes ref_clk from the global network, so the URC input pair (C25, C26) stays free for user up lane 3. Eight of the global clock lines are used.

![placement, seed 1](placed.png)

The picture shows the placed cells of seed 1 (nextpnr `--placed-svg`, empty sites removed, converted with rsvg-convert). The TX lanes are on the right edge, the RGMII and board pins on the top edge, and the stand-in logic near the lanes it serves.

## Cross-domain paths

nextpnr 0.11 does not time paths between clocks. After routing it lists the longest path for each pair of domains (on seed 1, for example, `lane_clk -> rx_sclk` 4.82 ns and `rx_sclk -> lane_clk` 3.29 ns, from the gray pointer synchronizers of the stand-in FIFOs) and for `<async>` starts (reset synchronizers, up to 7.83 ns into core_clk), but it checks none of them. No false-path option was used and none would have an effect. The bound on each crossing must come from the design (two-flop synchronizers on gray pointers and handshakes) and from the routed delays, which the specification's crossing table will take from these log lines once the real core is in.

## Not checked

- Hold time. nextpnr-ecp5 0.11 reports no hold analysis.
- The edge clocks `tx_eclk`, `tx_eclk90`, `rx_eclk` and `dn_eclk` reach only the gearboxes, so nextpnr reports no Fmax for them. Their skew across banks 2 and 3 through the bridge was not analysed.
- I/O timing of the LVDS lanes and RGMII (pad to gearbox, clock insertion delay). The interface budgets rest on assumed figures.
- `--pack-only` accepted an LVDS output on a B pin and an LVDS input with termination in a top bank (both planted). Only `tools/pincheck.py` catches these.
