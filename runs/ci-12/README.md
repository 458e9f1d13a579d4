# CI run 12

`bash .ci/run` on a fresh clone of commit c0bfbd3, after the registered load-done was merged, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), beside two full-size routings (runs/full-11). `make test` ran 49 check targets (one a listed miss), five at a time, in 621 s, and the planted-fault run followed. The whole run took 11 min 47 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 621 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 707 s
```

Since runs/ci-11 the precoder and the detector take the weight store's load-done from an entry register (commit 9cff50c), with a new planted fault in the detector bench, and run records and documents changed.
