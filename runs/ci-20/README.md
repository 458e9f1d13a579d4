# CI run 20

`bash .ci/run` on a fresh clone of commit ce8fff3, the RTL after the release candidate with the TX link's word queue in flip-flops and the calibration's non-restoring dividers, with an empty build folder and an empty `HOME` (`env -i PATH=$PATH HOME=`), beside seven routings (runs/release-1, runs/full-14). `make test` ran 59 check targets (two listed misses), five at a time, in 1,066 s, and the planted-fault run followed. The whole run took 19 min 16 s.

```
checks: 57 passed, 0 failed
ci: make test finished in 1066 s
CAUGHT 1: constraints/mimo.lpf:94 pin_moved by pincheck
CAUGHT 2: rtl/qr/qr_cmul.sv:47 minus_to_plus by qr-lint qr-smoke qr-tb
CAUGHT 3: rtl/regs/regs_core.sv:219 lor_to_land by host-lint host-port-tb host-link-reset
mutants: 3 passed, 0 failed
ci: finished in 1156 s
copy_check: 40 copies, 384 separate flip-flops PASS
resource LUT4: 65907 of 83640 (79%) PASS
resource TRELLIS_FF: 57333 of 83640 (69%) PASS
```

The two listed misses (`mac-tb-detector-overload`, `rx-link-tb-reset`) failed as listed. The longest checks were `top-tb-osc` (738 s), `top-tb-ref` (579 s), `top-tb-switch` (518 s) and `top-tb` (508 s). The new check `mac-div-proof` passed. Its planted step was taken as caught whenever Yosys failed, for any reason, so the target now also requires the failed proof's own line in the log; the changed target was run alone afterwards and passed.
