# CI run 13

`bash .ci/run` on a fresh clone of commit 8fb4d7a, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), beside two full-size routings (runs/full-12). `make test` ran 49 check targets (one a listed miss), five at a time, in 549 s, and the planted-fault run followed. The whole run took 10 min 12 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 549 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 612 s
```

Since runs/ci-12 the RTL changed in commits 92ec8f1 (weight store one-hot decode, estimator queue clear and counters, user down release counters, TX link queue split, frame timing compares, with two new simulation checks in the frame timing), 5ae44a5 (precoder weight cache address copies), de6cac3 (weight store read plan from the one-hot fields) and 039b453 (calibration division against a fixed divisor), each with its own simulation check.
