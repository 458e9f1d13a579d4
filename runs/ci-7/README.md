# CI run 7

`bash .ci/run` on a fresh clone of commit 287971a (RTL of commit c2d1fe9), with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`, which `.ci/run` replaces with /tmp/ci-home), on an otherwise idle machine. `make test` ran 49 check targets (one a listed miss), five at a time, in 484 s, and the planted-fault run followed. The whole run took 9 min 21 s. The longest targets were `top-tb-ref` (373 s), `top-tb` (331 s) and `synth-pack` (301 s).

```
MISS  mac-tb-detector-overload (listed: weight loads of 65 and 66 cycles exceed the store's 58-cycle bound; ...)
checks: 48 passed, 0 failed
ci: make test finished in 484 s
mutants: 3 passed, 0 failed
ci: finished in 561 s
```

The targets are those of runs/ci-6. Since runs/ci-6 the calibration's bound hits no longer take the capture's next state (commit c2d1fe9), and documents and run records changed.
