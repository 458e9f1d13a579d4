# CI run 1

We ran `bash .ci/run` on a fresh clone of commit b3a06ca, with an empty build folder, on this machine while other jobs used part of its 15 cores. `make test` ran 39 check targets, five at a time, in 15 minutes, and the planted-fault table followed. Whole-design synthesis and packing (`synth-pack`) was the longest target at 608 s.

The run failed on two top-level targets. Both benches opened the user-down window 8 us before the TX link's slot start, outside the 19.5 to 35 us that the interface note allows since the down-link release was paced at the precoder's rate. The window was late for the release, so vectors were missing and counted. The benches now open it 25 us ahead. Two listed misses failed as listed.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; the detector drops and counts whole groups as its sp
FAIL  top-tb-links (exit 2, 188 s), last lines of build/checks/top-tb-links.log:
FAIL  top-tb (exit 2, 380 s), last lines of build/checks/top-tb.log:
MISS  tx-tb-up_tx (listed: vectors written in time but queued behind late ones are dropped (up.in_time_after_late) and the late count differs for vectors split 
checks: 37 passed, 2 failed
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:45 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:112 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 904 s
```

| Target | Result | Seconds |
|---|---|---|
| host-lint | pass | 5 |
| host-link-reset | pass | 53 |
| host-port-tb | pass | 31 |
| host-fault-tb | pass | 35 |
| host-faults | pass | 91 |
| mac-model | pass | 3 |
| mac-lint | pass | 3 |
| mac-tb-detector | pass | 35 |
| mac-tb-detector-overload | listed miss | 26 |
| mac-tb-downlink | pass | 133 |
| mac-tb-scale | pass | 17 |
| mac-tb-calibration | pass | 31 |
| mac-tb-cases | pass | 0 |
| model-test | pass | 7 |
| qr-model-test | pass | 5 |
| qr-lint | pass | 3 |
| qr-generated | pass | 7 |
| qr-smoke | pass | 25 |
| qr-tb | pass | 74 |
| qr-tb-selftest | pass | 18 |
| rx_link_lint | pass | 2 |
| rx_link_synth | pass | 31 |
| store-tb-est | pass | 40 |
| store-tb-handoff | pass | 98 |
| pincheck | pass | 2 |
| synth-pack | pass | 608 |
| top-lint | pass | 7 |
| io-ring-sim | pass | 13 |
| top-smoke | pass | 19 |
| top-tb-models | pass | 52 |
| top-tb-rx-link | pass | 55 |
| top-tb-links | fail | 188 |
| top-tb-host | pass | 22 |
| top-tb-check | pass | 17 |
| top-tb | fail | 380 |
| tx-lint | pass | 1 |
| tx-synth | pass | 30 |
| tx-tb-qam_map | pass | 16 |
| tx-tb-tx_link | pass | 80 |
| tx-tb-up_tx | listed miss | 55 |
| tx-tb-frame_timing | pass | 106 |

The other 37 targets passed, among them every unit bench, the Murphi-derived directed cases of the store bench, and the top-level receive-link bench with zero sample offset at 4,069 ps of lane skew. The up-link window of slot 3 in `top-tb` had 6 of 50,340 soft symbols differ from the model, next to the four corrupted RX headers.
