# CI run 9

`bash .ci/run` on a fresh clone of commit c78579c, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`, which `.ci/run` replaces with /tmp/ci-home), beside four full-size routings (runs/full-10). `make test` ran 49 check targets (one a listed miss), five at a time, in 651 s, and the planted-fault run followed. The whole run took 12 min 27 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 651 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 747 s
```

The targets are those of runs/ci-8. Since runs/ci-8 only the correction's set selection changed (commit c78579c), with documents and run records.
