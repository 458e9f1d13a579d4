# CI run 22

`bash .ci/run` on a fresh clone of commit eb24f0b, which adds the path changes of runs/paths-3 (detector, precoder, correction, weight store and handoff, without the lane clear relays) to the RTL of runs/ci-21, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`). It ran at `nice 10` beside eight full-size routings and the release list (runs/release-2), and the whole run took 33 min 31 s. `make test` ran 61 check targets (two listed misses), five at a time, in 1,898 s.

```
checks: 59 passed, 0 failed
ci: make test finished in 1898 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 2011 s
copy_check: 41 copies, 385 separate flip-flops PASS
resource LUT4: 66024 of 83640 (79%) PASS
resource TRELLIS_FF: 57362 of 83640 (69%) PASS
```

The two listed misses (`mac-tb-detector-overload`, `rx-link-tb-reset`) failed as listed. The longest checks were `top-tb-osc` (821 s), `top-tb-ref` (775 s), `synth-pack` (771 s), `top-tb-switch` (746 s), `top-tb` (712 s) and `top-tb-unclaimed` (613 s). Later commits change documents and run records only.
