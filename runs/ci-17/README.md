# CI run 17

`bash .ci/run` on a fresh clone of commit c6d0f64 (the README and run record after AD seed 5 of runs/full-13), with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), with no other long run on the machine. `make test` ran 49 check targets (one a listed miss), five at a time, in 653 s, and the planted-fault run followed. The whole run took 12 min 32 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 653 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 752 s
```

Since runs/ci-16 the floorplan note, the run records and the README changed. The commits after c6d0f64 change the README, the run records and the default seeds of `make top-full`, which CI does not run.
