# Placements of the whole card after the reset and fan-out changes

runs/place-1 showed that every placement of the card missed core_clk by 40 to 55% and that the failing paths were control signals spread over the die. This record compares the placements made while the resets, clears and wide strobes were taken off data registers and replaced by registered copies beside their loads. Every figure is the path estimate (`flow/path_estimate.py`, run by `flow/pnr_top.sh` after each placement) of an unrouted placement, in MHz, with the number of endpoints over the clock period in brackets. The routings of these placements are in runs/full-7.

All placements: nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf`, `flow/synth_top.sh` then `flow/pnr_top.sh`. HeAP means `--placer heap --placer-heap-timingweight 100`.

| Netlist | RTL | LUT4 / FF |
|---|---|---|
| heap-tw100 (runs/place-1) | f834fa2 | 64,967 / 53,936 |
| I | fe0b34c with the core reset copies of 06c34f7 | 64,940 / 53,941 |
| P | 6b6fc97 | 64,742 / 53,962 |
| F | 1ced747 | 64,956 / 54,002 |
| G | 27a4162 | 65,138 / 54,328 |

| Placement | core_clk (92.16) | sys_clk (125) | lane_clk (122.88) | qr_clk (76.8) | rx_sclk (122.88) | dn_sclk (122.88) |
|---|---|---|---|---|---|---|
| heap-tw100 (place-1) | 52.88 (2,354) | 98.84 (121) | 92.36 (28) | 92.89 (0) | 148.30 | 143.02 |
| I static seed 1 | 50.29 (3,514) | 65.17 (287) | 76.79 (1,632) | 72.23 (17) | 130.45 | 134.99 |
| I static seed 2 | 53.29 (1,743) | 73.34 (394) | 92.36 (1,145) | 68.86 (5) | 136.18 | 170.88 |
| I static seed 3 | 48.23 (5,862) | 55.22 (911) | 76.02 (221) | 64.37 (150) | 110.47 (254) | 144.57 |
| I static seed 4 | 49.76 (3,349) | 71.40 (793) | 101.02 (864) | 66.32 (12) | 154.58 | 146.52 |
| P static seed 1 | 45.11 (3,140) | 63.16 (310) | 85.14 (1,239) | 58.51 (78) | 96.19 (100) | 159.95 |
| P HeAP seed 1 | 75.30 (243) | 92.36 (214) | 91.76 (164) | 63.55 (33) | 149.16 | 112.63 (10) |
| F HeAP seed 1 | 61.68 (453) | 99.55 (83) | 87.76 (119) | 74.50 (5) | 175.90 | 157.38 |
| F HeAP seed 2 | 74.68 (469) | 88.87 (118) | 88.87 (43) | 71.23 (6) | 168.83 | 147.49 |
| F HeAP seed 3 | 67.59 (657) | 97.48 (91) | 93.59 (22) | 82.92 (0) | 141.66 | 144.70 |
| F HeAP seed 4 | 69.86 (60) | 88.39 (79) | 90.00 (46) | 78.75 (0) | 153.94 | 138.77 |
| F static seed 1 | 58.88 (1,382) | 82.69 (406) | 96.81 (753) | 67.98 (4) | 103.95 (859) | 159.69 |
| F static seed 2 | 59.90 (2,365) | 78.03 (164) | 94.99 (70) | 67.33 (45) | 127.55 | 142.09 |
| G HeAP seed 1 | 62.90 (433) | 90.59 (104) | 90.67 (108) | 78.75 (0) | 96.25 (14) | 147.60 |
| G HeAP seed 3 | 69.27 (318) | 92.46 (132) | 73.71 (207) | 86.63 (0) | 94.85 (1,281) | 171.35 |
| G HeAP seed 4 | 66.02 (362) | 107.11 (91) | 108.28 (53) | 78.34 (0) | 170.74 | 155.91 |
| G static seed 1 | 37.83 (1,726) | 88.35 (279) | 91.26 (1,128) | 63.81 (63) | 141.98 | 149.75 |
| G static seed 2 | 42.64 (2,576) | 71.04 (1,154) | 88.35 (1,486) | 54.59 (172) | 129.82 | 144.80 |

A HeAP placement of G seed 4 with `--placer-heap-beta 0.8` added gave a path estimate identical to the one without it. The placer's own Fmax figures differ from the estimate by a few per cent (F HeAP seed 4: 71.86 MHz core_clk against 69.86), and on P HeAP by more for qr_clk (84.63 against 63.55), because the estimate also times the block RAM output resets that the channel store drove from qr_rst.

## What changed between the netlists

- I: five units with synchronous resets (detector, precoder, calibration, global scale, correction) take a registered copy of core_rst.
- P: the calibration's reset, relock clear and capture cut reach only its control registers (from 2,388, 1,987 and 2,170 flip-flops to 421, 25 and 21), resets and clears off the data registers of the estimator, channel store, capture, handoff, host parser and user down release, the precoder's and detector's multiplier inputs straight from registers, the store's exponent registered at the precoder, the global scale's product on the multiplier's registers.
- F: the slot start and the TX block start one cycle early and registered at their consumers (the TX block start in eight copies instead of one net on 3,997 flip-flops), the weight store's resets (1,506 to 239 on core_rst, 485 to 44 on qr_rst) and its readers' inputs registered on entry, the host's register writes from registered strobes, the receive link's payload strobes in seven copies, the QR engine's qr_rst on 396 flip-flops instead of 1,618.

- G: the user down release's window match registered a cycle ahead, qr_rst off the channel store's block RAM output resets, the calibration's divider and bound enables in registered copies, the detector's cache writes through one more register stage, the global scale's operands from rotating registers, the TX links' lock synchronizers without lane_rst, and the gearbox sequencers' hold and the fault monitor's levels registered beside their users.

Over the same period core_rst went from 4,719 flip-flops reached directly and 5,723 through logic (netlist of f834fa2) to 2,817 and 18 (netlist of 2ce7132).

## Result

On the F netlist the four HeAP seeds leave 60 to 657 core_clk endpoints over the period, against 1,382 and 2,365 for the static placer, and its six placements estimate core_clk at 58.88 to 74.68 MHz, where those of runs/place-1 ranged from 41 to 62 MHz. The static placer did worse on the later G netlist (37.83 and 42.64 MHz). No placement reaches 92.16 MHz: the highest core_clk estimate is 75.30 MHz (P HeAP seed 1) and the fewest endpoints over are F HeAP seed 4's 60, at 69.86 MHz. Its worst paths are the user down release's head vector compare (7 levels, 12 ns of routing), the global scale's operand selection in front of the multiplier and the release's registered slot start, and on lane_clk the lane reset reaching the synchronizers of the user up link and the TX link at opposite ends of the right edge (0 levels, 10.3 ns of routing). On the F netlist the static placer's placements still estimated lane_clk best (94.99 to 96.81 MHz); on G the HeAP seed 4 placement has the best lane_clk and sys_clk estimates of all (108.28 and 107.11 MHz), while G's core_clk estimates (62.90 to 69.27 MHz on HeAP) are no better than F's. On G the worst paths of each seed are mostly single long routes of 0 to 1 logic level, such as the radio RX reset placed far from the receive link (HeAP seed 3: 1,281 rx_sclk endpoints over) or a FIFO block RAM of the user up link placed far from it. HeAP placements route much more slowly than static ones (runs/full-7), so `flow/pnr_top.sh` keeps the static placer as its default and gives HeAP a timing weight of 100 when it is chosen.

The estimates move between seeds by up to 13% on core_clk and by a factor of ten in endpoints over, so each netlist is compared on several seeds here, but the I, P and F netlists differ in many changes at once and are not separated change by change.

![placement, F HeAP seed 4](placed.png)

Each square is one tile, its red level the share of its logic sites in use; blue squares hold a used block RAM or multiplier (`flow/placement_png.py`).
