# CI run 23

`bash .ci/run` on a fresh clone of commit 6b1d022, the release candidate's RTL (eb24f0b) with the handoff's simulation check of `pre_bank_next`, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`). It ran beside seven full-size routings (runs/release-2) and one whole-card run, and took 25 min 5 s. `make test` ran 61 check targets (two listed misses), five at a time, in 1,396 s.

```
checks: 59 passed, 0 failed
ci: make test finished in 1396 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1505 s
```

The two listed misses (`mac-tb-detector-overload`, `rx-link-tb-reset`) failed as listed. The longest checks were `top-tb-ref-mid` (712 s), `top-tb-unclaimed` (641 s), `top-tb-osc` (603 s), `top-tb-ref` (459 s) and `top-tb-switch` (442 s). `top-tb-full` (outside CI) passed on the same commit with 211 passed, 0 failed.
