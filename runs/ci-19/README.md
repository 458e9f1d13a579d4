# CI run 19

`bash .ci/run` on a fresh clone of commit fb9255b, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`). Its RTL is that of release commit 7ef3fc8; the commits after it add the DP16KD model bench and test-plan text. Four routings of the release run (runs/release-1) and two placements of other work ran at the same time, so the machine was loaded beyond its 15 cores for most of the run. `make test` ran 58 check targets (two listed misses), five at a time, in 1,265 s, and the planted-fault run followed. The whole run took 23 min 2 s, against 18 min 48 s in runs/ci-18 on a quieter machine.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
MISS  rx-link-tb-reset (listed: smp_valid carries words already in the sample FIFO for up to three core_clk cycles ...)
checks: 56 passed, 0 failed
ci: make test finished in 1265 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1382 s
```

The longest checks were `top-tb-osc` (754 s), `top-tb-ref` (618 s), `top-tb` (565 s), `top-tb-switch` (539 s) and `synth-pack` (526 s). The new checks of this release, `fifo-tb` and `dp16kd-model`, passed.
