# CI run 21

`bash .ci/run` on a fresh clone of commit 2e4e45d, which holds the three recovery mends (the TX link's mute held while timing is invalid, the reference counter's loss of `synced` on a PLL A unlock, the down-link release's drop of an unclaimed window and the lapse of its claim) and the two new whole-card runs, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`). It ran beside eight full-size routings and the release list (runs/release-2), so the machine was loaded well past its 15 cores, and the whole run took 29 min 50 s. `make test` ran 61 check targets (two listed misses), five at a time, in 1,682 s.

```
checks: 59 passed, 0 failed
ci: make test finished in 1682 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1790 s
```

The two listed misses (`mac-tb-detector-overload`, `rx-link-tb-reset`) failed as listed. The longest checks were `top-tb-osc` (862 s), the new `top-tb-unclaimed` (738 s), `top-tb-ref` (729 s), `top-tb-switch` (704 s), the new `top-tb-ref-mid` (696 s) and `top-tb` (661 s). The two new runs add about 24 minutes of simulation to CI, so an unloaded run is expected to take several minutes longer than the 19 minutes of runs/ci-20. That was not measured.
