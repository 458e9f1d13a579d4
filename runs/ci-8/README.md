# CI run 8

`bash .ci/run` on a fresh clone of commit 714df83, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`, which `.ci/run` replaces with /tmp/ci-home), beside 13 full-size routings (runs/full-10). `make test` ran 49 check targets (one a listed miss), five at a time, in 746 s, and the planted-fault run followed. The whole run took 14 min 3 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 746 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 843 s
```

The targets are those of runs/ci-7. Since runs/ci-7 the RTL took the two rounds of timing changes of commits 11c3d65 and 714df83 (runs/full-10), `mac-sat-proof` proves the correction's new saturation form, and `host-fault-tb` checks that the lane copies of the hard mute follow it by two cycles.
