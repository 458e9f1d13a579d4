# CI run 14

`bash .ci/run` on a fresh clone of commit 9b993d9, the README after runs/full-12, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), beside one full-size routing (runs/full-12 AA seed 1). `make test` ran 49 check targets (one a listed miss), five at a time, in 546 s, and the planted-fault run followed. The whole run took 10 min 12 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 546 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 611 s
```

Since runs/ci-13 only run records and the README changed.
