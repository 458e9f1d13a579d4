# Top-level bench run 1

We ran `make top-tb` on the integrated card (commit b663fdb) in Verilator 5.046: six slots of a full-length frame after a trigger at 300 us, with the radio's lanes skewed 0 to 4,069 ps and wandering 1.5 ns, L_rx = L_tx = 80 us, and the user-down window 25 us ahead of the TX slot start. The run took 216 s of simulation after the build.

The uplink works end to end. The links locked at 609.7 us, the TX headers sat 47.7 ns after the radio's air timing minus L_tx, and the calibration slot's TX pilots were bit-exact. The weight set of pilot slot 1 was seen complete 225.1 us after the pilot's end on air, against the 0.25 ms bar. The bench polls the QR set counter over RGMII about every microsecond, so the figure can be a few microseconds late.

```
lock 609703511
set 1 871875000 1096931100
PASS TX slot 2 (C): calibration pilots bit-exact, 3840 blocks, 0 samples differ
FAIL up window 1 (slot 3): soft symbols bit-exact with the model on weights of pilot slot 1, 6 of 50340 differ
FAIL TX slot 4 (D): TX samples bit-exact with the model on weights of pilot slot 1, 2333 of 8400 vectors differ
FAIL TX slot 5 (D): TX samples bit-exact with the model on weights of pilot slot 1, 3768 of 8400 vectors differ
FAIL TX missing words across the switch into slot 4: 4388
52 passed, 5 failed
```

The downlink fails. 4,388 TX words went missing in slot 4, the first downlink slot after the uplink-to-downlink switch, and the TX samples of slots 4 and 5 differ from the model. We have not found the cause yet. Six soft symbols of slot 3 differ next to the four corrupted RX headers, where the detector keeps old ring data for a word missing in mid-group. The bench stays in CI as a listed miss.

Not run here: reference loss and return, an RF epoch change, and line coverage.
