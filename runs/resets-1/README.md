# Resets 1: TX lane clears, up link header ahead of the load, fault monitor synchronizers without reset

This run checks the reset changes of the TX lanes, the user up link's header and the fault monitor against the unit benches, the top-level simulations, the synthesis of the card and one out-of-context placement of the TX link. The card itself was neither placed nor routed, so the effect on lane_clk and sys_clk at full size is not shown here.

The changes answer three path groups of the earlier placements. On netlist AE the `lane_rst` copies into the TX lanes' payload and output registers left 291 to 609 lane_clk endpoints over the period, with 9 to 10 ns of route (runs/place-3). AC seed 4 missed lane_clk by 0.7% in the up link's header CRC, 1.71 ns of logic and 6.49 ns of route, and the fault monitor's reset reached its level synchronizers over 10.86 ns of route on the AD seed 5 placement (runs/full-13).

- The payload registers are now cleared by 14 `sys_clk` copies of the lane reset request, which release a lane_clk period or more before `lane_rst` while every payload load is held at zero. The lane outputs leave reset from `lane_rst_ahead` through a stage for each load group and one for each lane. The clock and reset plan (TX lane resets) gives the argument.
- The up link registers its header field and CRC in the cycle before each load.
- The fault monitor's level synchronizers, watchdog synchronizer and lock chains take no reset, and their outputs are masked for two edges after it.

## Results

| Target | Result |
|---|---|
| `tx-tb-tx_link` | 33 passed, 0 failed, 7 of 7 CI faults caught, among them the new `clear_alone` (tx.clear_zero, 28 failures, 0 clean) |
| `tx-tb-up_tx` | 29 passed, 0 failed, 3 of 3 CI faults caught, up.crc 38,534 and up.lock 38,527 evaluations |
| `tx-lint`, `top-lint` | pass |
| `io-ring-sim` | 22 passed, 0 failed in Verilator and Icarus |
| `top-smoke`, `top-smoke-x` | 12 passed, 0 failed; the planted `host_mute` without reset failed as it must |
| `host-fault-tb` | 98 passed, 0 failed, with the new reset check |
| `host-faults` | 18 of 18 rows caught, the new one (settling mask removed) with `levels 11100 and watchdog 0 low at the first edge after a monitor reset` |
| `crossings-selftest` | 7 passed, 0 failed |
| `synth-pack`, `crossings-card` | see below |
| `tx-ooc-tx_link`, seed 1 | 159.52 MHz on lane_clk against the 164.02 MHz target |
| `tx-ooc-up_tx`, seed 1 | 155.40 MHz on lane_clk against the 164.02 MHz target |
| `top-tb-links` | 14 passed, 0 failed |
| `top-tb` | 201 passed, 0 failed (12 slots) |

```
copy_check: 37 copies, 327 separate flip-flops PASS
resource LUT4: 64703 of 83640 (77%) PASS
resource TRELLIS_FF: 54999 of 83640 (66%) PASS
kinds: 896 async clear, 7 clock control, 36 gearbox reset, 761 held, 98 reset sync, 58 sync, 119 sync bus
crossings: 1975 endpoints (not routed, so no bound was checked), 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks, 0 reset hazards: FAIL
ERROR: Max frequency for clock 'lane_clk': 159.52 MHz (FAIL at 164.02 MHz)
```

The card check ends in FAIL because the netlist is not routed, and `make crossings-card` passes on the counts. The 896 async clear endpoints are the 840 payload clears and the 56 lane output clears. With the lane clear entry removed from a copy of `flow/crossings.py` the same netlist gave `896 unrecognised`. The first synthesis merged the four group stages of the lane output resets into one flip-flop, and they were renamed as copies (`out_group_copy`, `out_rst_copy`), after which the copy check counts two more copies in 18 more flip-flops.

| TX link out of context, seed 1 | lane_clk (MHz) |
|---|---|
| fe182d9 (runs/units-ooc-7) | 158.00 |
| this tree | 159.52 |

| User up link out of context, seed 1 | lane_clk (MHz) |
|---|---|
| dea278a (runs/units-ooc-7) | 159.06 |
| this tree | 155.40 |

The up link lost 3.7 MHz on seed 1 with the header register ahead of the load. Its worst path is not in the header but runs from the block load through the queue's slot compare (`p2_same`, `same_slot`) into the queue read enable, 5 LUTs, 1.50 ns of logic and 4.93 ns of route, the path of runs/units-ooc-7, so the loss is taken to come from the placement. Seeds 2 and 3 were not run. The worst lane_clk path of the TX link alone is still in its position check (`slot_stage` into `next_behind`, through a carry chain), which this change did not touch. The lane copies act across the card and cannot be timed alone.

`io-ring-sim` was also run in Icarus with the carry stage removed from the lane_clk synchronizer in a copy of the clock module, so that `lane_rst_ahead` leads `lane_rst` by one edge. It ended `FAIL reset copies equal lane_rst, rx_rst and dn_rst (2 of 3080 samples not)`.

## Not run

- Placement and routing of the card, so neither the lane_clk and sys_clk estimates nor the 8.14 ns bound of the new crossing were checked.
- The full fault lists of the TX benches (`make tx-tb-faults`) and the other top-level scenarios.
- The fault monitor's relay and lane copies of the hard mute keep the monitor's reset, whose route reached 9.16 to 9.98 ns on the same placements.
