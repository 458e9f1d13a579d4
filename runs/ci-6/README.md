# CI run 6

`bash .ci/run` on a fresh clone of commit 9909d4f, the last RTL change of the day, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`, which `.ci/run` replaces with /tmp/ci-home), at `nice 5` while 13 full-size routings (runs/full-9) held 13 of the machine's 15 cores. `make test` ran 49 check targets (one a listed miss), five at a time, in 1,023 s, and the planted-fault run followed. The whole run took 18 min 41 s, against 10 min 54 s for runs/ci-5 on a lightly loaded machine.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 1023 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1121 s
```

The longest targets were `synth-pack` (697 s), `top-tb-ref` (662 s) and `top-tb` (615 s). The targets are those of runs/ci-5. Since then the commits changed the weight store, calibration, global scale, fault monitor, TX link, frame timing, reset synchronizer, core wiring and their benches (runs/full-9), and the synthesis flow now maps register copies with `simplemap`; `copy-check-selftest` gained a vector of copies that leaves its module whole, and `io-ring-sim` and `host-fault-tb` gained checks on the new reset and mute copies.
