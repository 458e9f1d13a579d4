# CI run 5

`bash .ci/run` on a fresh clone of commit 1ebef1f, the last RTL change of the day, with an empty build folder and a new, empty `HOME` (`env -i PATH=$PATH HOME=...`), while three full-size routings ran beside it. `make test` ran 49 check targets (one a listed miss), five at a time, in 569 s, and the planted-fault run followed. The whole run took 10 min 54 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 569 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 653 s
```

The longest targets were `top-tb-ref` (438 s), `top-tb` (391 s) and `synth-pack` (371 s). The targets are those of runs/ci-4; the commits since changed the calibration's bound update, documents and the full-size flow, which CI does not run.
