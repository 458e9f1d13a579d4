# CI run 18

`bash .ci/run` on a fresh clone of commit 5fb3dd5 (every change of the fault, crossing and host-port round merged), with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), beside one placement of the card. `make test` ran 56 check targets (two listed misses), five at a time, in 1,027 s, and the planted-fault run followed. The whole run took 18 min 48 s, against 12 min 32 s in runs/ci-17: the new whole-card runs `top-tb-osc` (704 s) and `top-tb-switch` (510 s) now set the length.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
MISS  rx-link-tb-reset (listed: smp_valid carries words already in the sample FIFO for up to three core_clk cycles ...)
checks: 54 passed, 0 failed
ci: make test finished in 1027 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1128 s
```

The commits after 5fb3dd5 change only the README and runs/place-3, which CI does not read.
