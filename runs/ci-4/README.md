# CI run 4

`bash .ci/run` on a fresh clone of commit 10787ae with an empty build folder and a new, empty `HOME` (`env -i PATH=$PATH HOME=...`), on this machine while four full-size routings and three placements ran beside it. `make test` ran 49 check targets (one a listed miss), five at a time, in 556 s, and the planted-fault run followed. The whole run took 10 min 42 s.

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 556 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 642 s
```

The longest targets were `top-tb-ref` (404 s), `synth-pack` (391 s) and `top-tb` (362 s). Against run 3 one target is new, `copy-check-selftest`: a small design with two single-bit and one two-bit register copy must pass the copy check when synthesized with the split and keep steps and fail without them. `synth-pack` now also fails if the card's register copies are merged (23 copies in 61 separate flip-flops on this commit).
