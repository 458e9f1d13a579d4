Written by `tools/unit_sizes.py` from the synthesized netlist of commit eb24f0b (`make top-full`).

| Unit | LUT4 | estimate | DP16KD | estimate | MULT18X18D | estimate | flip-flops |
|---|---|---|---|---|---|---|---|
| Radio link, lane deskew, antenna alignment (2) | 6,625 | 3,600 | 6 | 16 | 0 | 0 | 7,855 |
| Pilot estimator, double-buffered channel store | 1,567 | 4,200 | 38 | 38 | 0 | 0 | 338 |
| QR-MMSE systolic weight engine | 18,241 | 16,000 | 47 | 10 | 40 | 40 | 21,669 |
| Weight store, global power scaling | 3,858 | 2,200 | 39 | 38 | 2 | 4 | 2,353 |
| Complex MAC array, 16x6 per subcarrier | 20,096 | 10,000 | 6 | 4 | 78 | 54 | 9,441 |
| Reciprocity calibration, downlink correction | 6,590 | 3,000 | 10 | 4 | 15 | 12 | 5,707 |
| User link with QAM mapper (2) | 2,324 | 2,600 | 9 | 6 | 0 | 0 | 2,510 |
| Symbol snapshot capture | 886 | 1,200 | 25 | 25 | 0 | 0 | 2,289 |
| Ethernet host port, registers, frame timing | 5,602 | 4,000 | 1 | 6 | 0 | 0 | 4,984 |
| Clocks and domain resets | 200 | | 0 | | 0 | | 138 |
| Core glue between units | 31 | | 0 | | 0 | | 68 |
| Top level | 4 | | 0 | | 0 | | 10 |
| Card | 66,024 | 46,800 | 181 | 147 | 135 | 110 | 57,362 |
| Free on the LFE5U-85F | 17,616 | | 27 | | 21 | | 26,278 |
