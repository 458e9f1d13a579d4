# Receive links out-of-context run 1

We placed and routed `rx_link` (14 radio lanes) and `dn_rx` (2 user down lanes) alone, each with its core_clk side, against the targets of the architecture: the link clocks at 164 MHz and core_clk at 123 MHz, a third above 122.88 and 92.16 MHz. The down link meets its targets on seeds 1 and 2 and misses dn_sclk on seed 3 (158.5 MHz). The radio link misses rx_sclk on all three seeds (146 to 158 MHz), which is above the card's 122.88 MHz but short of the margin asked for. core_clk passes on both units and every seed.

Tools: Yosys 0.69 with read_slang (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). Command: `make -k rx_link_ooc RX_LINK_SEED=N` for seeds 1 to 3 (`-k` so that the down link runs after the radio link fails), with the clocks given to nextpnr as `ctx.addClock` in a pre-pack file, so every clock has a user constraint and a miss ends the run with exit status 1. No allow-fail option was used. Seed 1 is the committed seed.

## Attempts

| Attempt | Change | rx_sclk | dn_sclk | core_clk | rx_link LUTs |
|---|---|---|---|---|---|
| 1 | first RTL, `flow/ooc.sh` at 164 MHz on every clock | 75.6 | 132.6 | 98.6 (dn) | 4,467 |
| 2 | header arithmetic spread over three cycles, lane nibble and sync check registered, release reads only into an empty head | 127.8 | 157.6 | 162.8 (dn) | 4,490 |
| 3 | eye statistics moved from the lanes into one distributed RAM in the sequencer | 134.7 | 140.5 | 152.1 (dn) | 3,305 |
| 4 | per-clock constraints, FIFO write registered, centring moves and CRC pipelined, one-hot sequencer, scan index from the timer | 142.5 | 141.8 | 157.4 (dn) | 3,339 |
| 5 | sequencer step timer compares registered a cycle ahead from one restart condition | 147.7 | 151.5 | 159.9 (dn) | 3,330 |
| 6 | centre sum pipelined, step compares and scan ends as registered flags | 153.6 | 171.0 | 140.3 (dn) | 3,325 |

Figures in MHz for seed 1. Attempt 1 failed on the sample arithmetic (35k and 2k mod 3 from the header in one cycle, 13.2 ns) and, on core_clk, on the EBR clock-to-output (5.05 ns) of the down-link FIFO, which only the 164 MHz constraint on every clock made critical. Attempt 3 cut the per-lane logic from 151 to 77 LUT-equivalents (LUT4 plus two for each CCU2C, from a synthesis of `lane_rx` alone). The design then failed on the sequencer. Attempt 4 shortened several paths, but the worst path stayed in the `lane_train` next-state logic on every seed: 7 LUT levels, about 1.9 ns of logic and 5.1 ns of routing, from the step timer and the lane flags to the state, step and scan registers. Attempt 5 took the step decisions from registered timer flags, which gained 5 to 16 MHz on five of the six clock-seed pairs and lost 4 MHz on dn_sclk with seed 2. Attempt 6 took the adder out of the eye RAM read path and turned the remaining step and scan compares into flags. The down link then passed on two seeds. The radio link's worst path is now the step restart condition, mapped as a chain of six LUTs from the state and flag registers to the step timer (1.9 ns logic, 4.6 ns routing on seed 1). The same logic passes in the down link, probably because 14 lanes spread the sequencer's loads wider than 2 do.

## Results of attempt 6

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| rx_link | rx_sclk | 164 | 153.6 | 157.8 | 146.5 |
| rx_link | core_clk | 123 | 200.5 | 217.8 | 160.8 |
| dn_rx | dn_sclk | 164 | 171.0 | 168.0 | 158.5 |
| dn_rx | core_clk | 123 | 140.3 | 160.2 | 162.9 |

| Unit | TRELLIS_COMB | of them RAM | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| rx_link | 3,325 | 112 | 3,162 | 0 |
| dn_rx | 1,493 | 16 | 1,185 | 2 |

From the seed 1 logs:

```
ERROR: Max frequency for clock  'rx_sclk': 153.59 MHz (FAIL at 164.02 MHz)
Info: Max frequency for clock 'core_clk': 140.27 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock  'dn_sclk': 171.00 MHz (PASS at 164.02 MHz)
Info: 	        TRELLIS_COMB:    3325/  83640     3%
Info: 	        TRELLIS_COMB:    1493/  83640     1%
```

The dn_rx netlist of attempt 4, placed with seed 1 and dn_sclk constrained to 120 MHz, passed and exited 0, so the run judges the constraint and not a fixed outcome.

The radio link takes about 1.9 times the half of the "radio link" row of the resource estimate (1,800 LUTs for one direction). About 1,080 LUTs are the 14 lanes, about 840 the load-or-shift multiplexers of the 840-bit payload register that turns lane order into sample order, and about 100 the two-sample word queue. The down link adds 2 EBRs for its 512-vector buffer.

## Fix planned

The restart condition must itself come from a register. Each of its terms is already a registered flag ANDed with a state bit, so the terms can be formed a cycle ahead, like the timer flags, and ORed in one level. The procedure does not change.

## Not checked

Cross-domain paths are not constrained in these runs; their routed delay (Gray pointers, toggles, the slot table) was not read from the reports. Hold is reported by nextpnr only as met or failed in the routed design and was not examined separately. The placement picture shows seed 1 of `rx_link` (attempt 6) only.

![rx_link seed 1 placement](placed_rx.png)

`placed_rx.png` was made from nextpnr's `placed.svg` by `crop_svg.py` (placed cells enlarged, cropped to the used area) and `rsvg-convert -w 900`.
