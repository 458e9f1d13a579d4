# Lane paths 1: TX link queue, frame timing and user up link on lane_clk

The card netlist of commit 7ef3fc8 was placed on seeds 5, 7, 2 and 9 for routing, and its path estimates (flow/path_estimate.py) gave lane_clk 75.18, 85.19, 91.85 and 94.86 MHz against 122.88 MHz, with 224, 158, 122 and 87 endpoints over the period. This run traces where the cells of the leading paths were placed on seeds 5 and 7, changes the RTL of the TX link, the frame timing's lane side and the user up link to cut those paths, and places the changed card on seeds 5 and 7 again (`PLACE_ONLY=1 flow/pnr_top.sh`). Nothing here was routed.

## Where the leading paths were placed

The placements were read with flow/path_estimate.py (`PATHS_TRACE=60`), which gives the tile of every cell along each path, and the placed JSON for the spread of each register group. Coordinates are tiles (x, y).

| Path | Seed 5 | Seed 7 |
|---|---|---|
| TX link queue: read pointer copy | (124,81) | (119,84) |
| queue RAM slice (TRELLIS_DPR16X4) on the path | (96,51) | (85,57) |
| read mux LUT and `head` / `second` | (115,84) | (118,84) |
| all 96 RAM cells of the four parts | x 92-110, y 50-89 | x 80-88, y 57-92 |
| `head` and `second` flip-flops | x 112-124, y 77-91 | x 108-124, y 83-91 |
| frame_lane: `captured_index` | (109,20) | (118,59) |
| the mark window compare chains | (122-124, 90-92) | (121-122, 92-93) |
| `check_near` flip-flop | (106,77) | (105,67) |
| TX link: `slot_stage[3]` | (121,67) | (107,88) |
| first LUT after `slot_stage[3]` | (94,83), a carry chain | (101,85) |
| `next_slot_after`, `next_behind` | (115-117, 71-73) | (101-102, 84-89) |
| up link: `vec_data` clear LUT after `emit` | (120,45) | (115,48) |
| `vec_data` flip-flops | x 110-123, y 6-20 | x 113-123, y 11-30 |

What we read from this:

- The TX link's queue RAM was not placed with anything it connects to. Its read pointer copies, its write side (`p3_word`, `queue_write_at`) and the head registers all sit within about x 100-124, y 60-92, while the RAM cells went 20 to 35 tiles away, so both the pointer-to-RAM and the RAM-to-head hops of the 2-level path were long (5.5 and 5.0 ns with the RAM and LUT delays on seed 5). The four pointer copies did not help, because the RAM itself moved. We did not find out why the placer puts the slices there. The region next to the link is full of the 840 shadow and 1,620 payload cells, and a distributed RAM needs free slice pairs in RAM mode.
- In frame_lane `captured_index` was placed away from the counters (y 20 on seed 5), and it selected the constants of the window compare, so it drove two carry chains. Both seeds put those chains in the die's corner at x 121-124, y 90-93, away from both `captured_index` and `air_cycle`.
- `behind_of` and `slot_inc` of `slot_stage[3]` were built from a subtraction and a compare, so the path held a carry chain, which again landed away from both ends.
- The up link's data path (queue, head, `vec_data`, shadow) sits beside its FIFO's block RAMs at y 22, and part of its fill control (the group and fill block registers) was placed near y 45. `emit` and the group compare reached the 96 `vec_data` flip-flops and the queue read enables across 20 to 25 rows.

## Changes

- TX link queue: each of the four RAM parts reads the entry after the read pointer into an output register, and a word written to the entry the pointer reaches goes straight into that register. The output register always equals the entry at the read pointer, so the head registers take the same words in the same cycles. The pointer compares of the write-through are registered for both outcomes of `queue_read`, which only picks between them.
- TX link: `slot_inc` and the slots behind the fill are registered a stage earlier, the latter from a constant table, so stage 5 only copies them. The shadow steps are registers of their own instead of an array, because the memory mapper had put an OR of clear and write enable in a LUT in front of each 72-bit step.
- frame_lane: the window compare is registered for each of the four quarters and chosen by `check_index`, the slot compare is made from a registered `air_slot`, and the window is tested as one equality for each cycle of it, so no carry chain is left. `l_tx` is registered on entry, which makes a new value take effect one `lane_clk` cycle later (the specification's timing section now says three cycles). `tx_block_end` is formed without the increment's carry chain.
- up link: `vec_data` is enabled by `phase`, a flip-flop, instead of `emit`, and the third-vector share test in `pop` is taken from a register.

Every change except the `l_tx` entry register keeps the unit's ports exact. Simulation assertions in the RTL compare each new register with the expression it replaces, and each was seen to fail on a changed copy (transmit testplan, equivalence assertions). With them, the TX link, up link and frame timing benches gave logs identical to the same benches on the unit files of commit 173ebbb.

## Results

| Target | Result |
|---|---|
| `tx-tb-tx_link` | 33 passed, 0 failed, 7 of 7 CI faults caught, log identical to 173ebbb |
| `tx-tb-up_tx` | 29 passed, 0 failed, 3 of 3 CI faults caught, log identical to 173ebbb |
| `tx-tb-frame_timing` | 37 passed, 0 failed, 4 of 4 CI faults caught, log identical to 173ebbb |
| `tx-lint`, `top-lint` | pass |
| `synth-pack` | pass, `copy_check: 37 copies, 327 separate flip-flops PASS`, LUT4 64,787 and TRELLIS_FF 55,740 (64,762 and 55,588 on 7ef3fc8), crossings 0 unrecognised, 0 reset hazards |
| `top-tb` | 201 passed, 0 failed (12 slots) |

Every target above ran on the RTL of commit 5217e41. The commits after it change comments and documents only, and `tx-lint` was run again on them.

| Out of context, seed 1, lane_clk (MHz) | 173ebbb | this branch |
|---|---|---|
| `tx_link` | 152.14 | 153.82 |
| `up_tx` | 171.53 | 185.60 |
| `frame_timing` | 189.25 | 192.01 |

The 173ebbb figures are the `tx-ooc-<unit>` commands run on the unit files of that commit. The worst `tx_link` path out of context is in both the FIFO's block RAM output into `p2_octal_sum` (4.0 to 4.2 ns of route), which this branch did not change.

The card was placed twice. The first placement (netlist of commit 5c50e2d with the `behind_of` table of b675f70) showed the shadow enable LUTs and the frame_lane window carry chains as the new leaders, and the second placement has the fixes for both.

| Card, lane_clk estimate | Seed 5 | Seed 7 |
|---|---|---|
| 7ef3fc8 | 75.18 MHz, 224 over (tx_link 105, up_tx 89, timing 30) | 85.19 MHz, 158 over (tx_link 143, timing 14, up_tx 1) |
| first placement | 107.12 MHz, 66 over (tx_link 61, timing 4, up_tx 1) | 105.14 MHz, 43 over (tx_link 34, timing 9) |
| second placement | 92.46 MHz, 77 over (tx_link 74, timing 3) | 112.30 MHz, 28 over (tx_link 28) |

The paths this branch aimed at, worst estimate in ns (seed 5 / seed 7). A dash means the path is no longer among the twelve worst of lane_clk, whose last entry is about 8.0 ns.

| Path | 7ef3fc8 | first placement | second placement |
|---|---|---|---|
| TX link queue pointer, RAM, head | 10.96 / 11.74 | - / - | - / - |
| TX link queue pointer, RAM, output register | no such path | 8.54 / 8.62 | 10.82 / 8.26 |
| frame_lane `captured_index` to the window flag | 13.30 / 10.53 | - / - | - / - |
| frame_lane carry chain placed in the die corner | 9.53 / 8.89 | 8.48 / 9.51 | - / - |
| TX link `slot_stage[3]` to `next_behind`, `next_slot_after` | 10.62 / 8.34 | - / - | - / - |
| TX link load copy to the shadow enables | 9.97 / - | 9.33 / 9.26 | - / - |
| up link endpoints over the period | 89 / 1 | 1 / 0 | 0 / 0 |

```
7ef3fc8 seed 5:   13.30 ns   8 levels  route 11.36  logic  1.48  u_core.u_timing.u_lane.captured_index_TRELLIS_FF_Q_6.Q -> ...
7ef3fc8 seed 5:   10.96 ns   2 levels  route 10.08  logic  0.42  u_core.u_tx_link.queue_read_at_copy_TRELLIS_FF_Q_2.Q -> u_core.u_tx_link.second_TRELLIS_FF_Q_18.DI
second, seed 5:   10.82 ns   2 levels  route  9.94  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_12.Q -> u_core.u_tx_link.g_queue[3].part_out_TRELLIS_FF_Q_21.DI
second, seed 7:    8.91 ns   1 levels  route  7.88  logic  0.21  u_core.u_tx_link.watch_clear_copy_TRELLIS_FF_Q_12.Q -> u_core.u_tx_link.g_lane_out[12].nibble_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q_1.LSR
second, seed 7:    8.26 ns   2 levels  route  7.38  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_2.Q -> u_core.u_tx_link.g_queue[1].part_out_TRELLIS_FF_Q_19.DI
```

The queue output registers did not end up beside the RAM. On every placement of this branch the placer put them, and the pointer copies, next to the head registers (x 108-124), and the RAM cells again 15 to 30 tiles to the left (x 78-104 on seed 5 of the second placement, x 93-100 on seed 7). The head side of the queue is now a register-to-register hop and no longer shows, but the pointer-to-RAM-to-output-register path still holds both long hops in one cycle. On seed 5 of the second placement it is the worst lane_clk path, 10.82 ns, with the three other parts close behind (9.11 to 10.18 ns), and that seed got worse than the first placement (92.46 against 107.12 MHz). On seed 7 the remaining endpoints are the watchdog clear copies and `lane_rst` into the watchdog (15 endpoints), the lock synchronizer output into the header, and the queue path.

## Not done and open

- Nothing was routed. On the AD seed 5 placement the estimate gave lane_clk 99.53 MHz and the routing 128.82 MHz (runs/full-13), but whether lane_clk meets 122.88 MHz here is known only after routing.
- The queue RAM's read path. Registering the output was not enough, because the placer keeps the RAM cells away from the registers on both of its sides. Keeping the queue in flip-flops, or constraining the RAM cells and their output registers to one region, was not tried in the time of this run.
- The watchdog clear copies and `lane_rst` into the watchdog and lane outputs (seed 7, up to 8.91 ns) and a frame_lane air counter path (`air_slot`, 7 levels, 9.26 ns on seed 5) appeared in the second placement and were not looked at.
- The synchronizer outputs of the TX link's lock inputs (`u_far_lock`, `u_rx_lock`) and of the up link's `u_dn_lock` are placed beside the receive links, and their next flip-flop beside the transmit links, 8.1 to 10 ns of route with no logic. They were left as they are, because another stage would move the lock bits of the headers by a cycle.
- The frame timing's `tx_cycle` reaches the TX link's 840 payload shift enables through `cycle != 1` (7.9 to 8.0 ns on both placements). It was not changed.
- The other clocks changed from placement to placement, in units this branch did not touch (estimates in MHz below). On seed 5 of the first placement the osc_clk worst path ran from the TX gear hold into the lane clear copies of the clock module. dn_sclk on seed 7 of the second placement (108.06) is lower than on any placement of 7ef3fc8 read here. They were not looked at.

| Estimate (MHz) | core_clk | qr_clk | osc_clk | dn_sclk | rx_sclk |
|---|---|---|---|---|---|
| 7ef3fc8 seed 5 / 7 | 72.20 / 76.98 | 70.22 / 59.76 | 125.53 / 88.31 | 122.19 / 127.65 | 109.67 / 116.21 |
| first placement seed 5 / 7 | 69.70 / 70.83 | 70.38 / 81.03 | 72.84 / 106.30 | 119.95 / 120.25 | 128.98 / 156.27 |
| second placement seed 5 / 7 | 75.69 / 74.33 | 64.36 / 79.05 | 85.22 / 96.81 | 118.93 / 108.06 | 139.49 / 145.22 |
- The `make tx-tb-faults` lists, the RTL mutants of `make full` and the other top-level scenarios were not run.
