# CI run 3

`bash .ci/run` on a fresh clone of commit fa0caa7 with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), on this machine with no other job running. `make test` ran 48 check targets (one a listed miss), five at a time, in 593 s, and the planted-fault run followed. The whole run took 11 min 24 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 47 passed, 0 failed
ci: make test finished in 593 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 683 s
```

The longest targets were `synth-pack` (442 s), `top-tb-ref` (432 s) and `top-tb` (399 s). Against run 2 (runs/ci-2, 44 passing targets) three targets are new, each with a bad input it must fail on: `hold-selftest` (a shift register clocked through the fabric must fail the hold check, and a log cut before routing must too), `mac-sat-proof` (the correction's saturation rewrite proven for all inputs, and a wrong bound must fail the proof) and `release-hold-selftest` (the user down release's check must stop a run in which `pre_slot` changes at the slot start). Earlier clean-clone runs the same day passed on 03ecb0a (44 targets, 9 min 6 s) and on 032e945 (47 targets, 9 min 46 s).
