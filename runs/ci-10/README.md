# CI run 10

`bash .ci/run` on a fresh clone of commit 1876806, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`, which `.ci/run` replaces with /tmp/ci-home), beside up to twelve full-size placements and routings (runs/full-11). `make test` ran 49 check targets (one a listed miss), five at a time, in 886 s, and the planted-fault run followed. The whole run took 16 min 10 s, longer than runs/ci-9 because the machine was loaded with more place-and-route processes.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 886 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 970 s
```

The targets are those of runs/ci-9. Since then the reset copies of lane_rst, rx_rst and dn_rst, the estimator's copy of `wset_invalidate`, the global scale's data registers and its streamed bounds (weight store, calibration and scale) changed, with their benches and planted faults (commits ff06116, 01b67d1, 1876806).
