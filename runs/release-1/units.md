Written by `tools/unit_sizes.py` from the synthesized netlist of commit 7ef3fc8 (`make top-full`).

| Unit | LUT4 | estimate | DP16KD | estimate | MULT18X18D | estimate | flip-flops |
|---|---|---|---|---|---|---|---|
| Radio link, lane deskew, antenna alignment (2) | 5,798 | 3,600 | 6 | 16 | 0 | 0 | 6,226 |
| Pilot estimator, double-buffered channel store | 1,473 | 4,200 | 38 | 38 | 0 | 0 | 338 |
| QR-MMSE systolic weight engine | 18,313 | 16,000 | 47 | 10 | 40 | 40 | 21,727 |
| Weight store, global power scaling | 3,703 | 2,200 | 39 | 38 | 2 | 4 | 2,283 |
| Complex MAC array, 16x6 per subcarrier | 20,055 | 10,000 | 6 | 4 | 78 | 54 | 9,442 |
| Reciprocity calibration, downlink correction | 6,579 | 3,000 | 10 | 4 | 15 | 12 | 5,681 |
| User link with QAM mapper (2) | 2,350 | 2,600 | 9 | 6 | 0 | 0 | 2,533 |
| Symbol snapshot capture | 889 | 1,200 | 25 | 25 | 0 | 0 | 2,291 |
| Ethernet host port, registers, frame timing | 5,233 | 4,000 | 1 | 6 | 0 | 0 | 4,772 |
| Clocks and domain resets | 332 | | 0 | | 0 | | 217 |
| Core glue between units | 32 | | 0 | | 0 | | 68 |
| Top level | 5 | | 0 | | 0 | | 10 |
| Card | 64,762 | 46,800 | 181 | 147 | 135 | 110 | 55,588 |
| Free on the LFE5U-85F | 18,878 | | 27 | | 21 | | 28,052 |
