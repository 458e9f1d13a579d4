# CI run 2

We ran `bash .ci/run` on a fresh clone of commit a35db6b with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), on this machine while one other job used part of its 15 cores. `make test` ran 45 check targets (one a listed miss), five at a time, in 500 s, and the planted-fault run followed. The whole run took 10 min 15 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 44 passed, 0 failed
ci: make test finished in 500 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:156 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 614 s
```

The longest targets were whole-design synthesis with packing and the crossing recognition (`synth-pack`, 408 s), the loss-of-reference run (`top-tb-ref`, 366 s) and the short-frame run with an RF relock (`top-tb`, 313 s). Against run 1 (runs/ci-1, 904 s and two failures) the top-level benches now pass, the up link's listed miss is gone, four targets are new (`crossings-selftest`, `top-smoke-x`, `host-spec-tb` and `top-tb-ref`), and `synth-pack` now also checks that every clock crossing of the card is recognised.

Planted fault 2 now follows the complex product's rewritten subtraction (`mutants/table.csv`, note of row 2). An earlier run the same day on commit 3bdef89 passed in 9 min 42 s with 43 targets.
