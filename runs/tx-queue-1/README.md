# TX queue 1: the TX link's word queue in flip-flops

On every card placement since runs/place-3 the worst `lane_clk` path ran through the TX link's 16-word queue in distributed RAM, because the placer put the RAM cells 15 to 35 tiles away from the pointers, the write side and the head registers (runs/lane-paths-1). Commit de66121 gave each 22-bit part of the queue an output register, but the placer put those registers beside the head as well. In the path estimates of the card placement of de66121 on seeds 5, 7, 2 and 9, which we read and did not make, the pointer copy through the RAM into the output register was still the worst queue path on every seed:

```
seed 5:   10.53 ns   2 levels  route  9.66  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_5.Q -> u_core.u_tx_link.g_queue[1].part_out_TRELLIS_FF_Q_3.DI
seed 7:   10.82 ns   2 levels  route  9.94  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_15.Q -> u_core.u_tx_link.g_queue[1].part_out_TRELLIS_FF_Q_6.DI
seed 2:   11.74 ns   2 levels  route 10.86  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_6.Q -> u_core.u_tx_link.g_queue[2].part_out_TRELLIS_FF_Q_9.DI
seed 9:   10.60 ns   2 levels  route  9.73  logic  0.42  u_core.u_tx_link.queue_after_copy_TRELLIS_FF_Q_14.Q -> u_core.u_tx_link.g_queue[0].part_out_TRELLIS_FF_Q_21.DI
```

## Change

The 16 entries are now flip-flops. Each of the four 22-bit parts registers the two words that can be at the read pointer after the next edge: the entry after the pointer through a 16:1 AND-OR (`part_after`) and the word at the pointer (`part_at`). A word written to either entry at that edge goes into its register directly. The read decision is registered (`queue_taken_copy`, one a part, no reset) and picks one of the two after the registers, and the one-hot pointer copies step from that register as well. `queue_read`, which comes late from the position check, now drives only the D inputs of the pointers, the two pointer compares and the read decision copies. The select and the pairs and halves of the AND-OR are kept as nets, so the read is a tree of three LUTs behind the select with the write-through last. Without them the mapper built the OR as a chain of four LUTs with the write-through at its start.

By construction the word at the read pointer is the same in every cycle as before, also for entries that hold no valid word and across a `lane_clk` reset. The simulation checks it against the entry whenever the queue is not empty, and the link's outputs were compared cycle by cycle (below). The depth stays at 16. The room test lets at most 13 words into the queue and the stages in front of it, and the unit bench reaches 13 (below).

## Forms tried

`tx_link` alone, `make tx-ooc-tx_link` or the same commands on a copy of the file, `lane_clk` in MHz against 164 MHz. LUT4 and flip-flops are Yosys counts. Runs marked t1 used `--threads 1`.

| Form | LUT4 / FF | Seed 1 | Seed 2 | Seed 3 | Worst `lane_clk` path |
|---|---|---|---|---|---|
| de66121, distributed RAM (24 DPR16X4) | 1,962 / 3,113 | 153.82 | 152.60 | 151.84 | FIFO EBR to `p2_octal_sum` on seed 1 |
| flip-flops, binary pointer, one output register | 3,161 / 4,521 | 136.41 | | | pointer copy through a 6-LUT chain |
| two read registers, one-hot copies stepped by `queue_read` | 3,016 / 4,661 | 145.18 | 151.56 t1 | 133.80 t1 | `queue_read` to the one-hot copies |
| two read registers, binary copies decoded | 3,292 / 4,613 | 147.51 | 145.52 | 141.52 | pointer copy, decode and a 5-LUT chain |
| two read registers, copies stepped by the registered read | 3,245 / 4,661 | 153.73 t1 | 149.03 t1 | 150.58 t1 | `queue_write` into the start of the AND-OR chain |
| the same with the select and the AND-OR output kept | 3,169 / 4,661 | 155.71 | 141.28 | 152.02 | registered read through a 4-LUT chain into `part_after` |
| the same with the AND-OR kept as a tree (committed) | 3,079 / 4,661 | 155.33 | 151.86 | 148.43 | outside the queue on seeds 1 and 2 (below) |

A single output register with one-hot copies stepped by `queue_read` gave 150.72 and 104.11 MHz on seeds 1 and 2 with the tx_link file list alone, and its worst paths ran from the load copy through the pop decision into the output registers. The same commands on de66121 gave 152.60 and 151.84 MHz on seeds 2 and 3, with the head compare and the pop decision into the queue's output registers as the worst paths, so out of context the change is within the spread of the seeds.

The committed form's worst `lane_clk` paths are the head compare (`second` through the carry chain of the index compare into the registered result, seed 1), the index residue stage (`p2_octal_sum` to `p3_mod7`, seed 2) and the pop decision into the registered read decision (seed 3):

```
seed 1: Info: 2.18 ns logic, 4.25 ns routing   second_TRELLIS_FF_Q_73.Q -> head check register (CCU2C chain)
seed 2: Info: 1.71 ns logic, 4.88 ns routing   p2_octal_sum_TRELLIS_FF_Q.Q -> p3_mod7_TRELLIS_FF_Q.DI
seed 3: Info: 1.29 ns logic, 5.45 ns routing   load_control_copy_TRELLIS_FF_Q.Q -> queue_taken_copy_TRELLIS_FF_Q_3.M
```

The seed 3 path is the late read decision, which reached the output registers through a LUT before and now ends at the D input of the read decision copies. nextpnr counts 3,467 LUT4 and 4,661 DFF for the committed form, against 2,494 and 3,113 on de66121. `core_clk` reached 228.89, 249.94 and 248.51 MHz.

## Results

Every target ran on commit 985bff0, and the planted copies were copies of its tx_link.sv.

| Target | Result |
|---|---|
| `tx-tb-tx_link` | 33 passed, 0 failed, 7 of 7 CI faults caught, log identical to de66121 |
| `tb_tx_link +trace=FILE` | 1,600,478 cycles of `lane_d`, status and counters identical to the bench built on the de66121 tx_link.sv |
| queue assertions | each stopped the bench on its planted copy (transmit testplan), and the depth bound set to 12 fired, so the bench reaches 13 words |
| `tx-lint`, `top-lint` | pass |
| `synth-pack` | pass, `copy_check: 38 copies, 379 separate flip-flops PASS`, `resource LUT4: 65879 of 83640 (79%)`, `resource TRELLIS_FF: 57360 of 83640 (69%)`, crossings 0 unrecognised, 0 reset hazards, no TRELLIS_DPR16X4 left in the TX link (821 on the card) |
| `tx-ooc-tx_link`, seed 1 | `lane_clk` 155.33 MHz (153.82 on de66121, 152.14 on 7ef3fc8) |
| `top-tb` | 201 passed, 0 failed |

The card netlist that the integrator placed for de66121 has 44,215 LUT4, 845 TRELLIS_DPR16X4 and 55,812 TRELLIS_FF in Yosys, and this one 45,345, 821 and 57,360.

## Not done

- The card was not placed or routed, so whether the queue's flip-flops stay together beside the link on the card is not known. They add about 1,100 LUT4 and 1,550 flip-flops in the region that runs/lane-paths-1 found full of the shadow and payload registers.
- The read decision copies have 38 loads each. On seed 3 the pop decision reached them with 5.45 ns of route, which on the card could again be long if the queue is placed away from the position check.
- `make tx-tb-faults`, the RTL mutants of `make full` and the top-level fault lists were not run. The user up link's queue is still distributed RAM (29 TRELLIS_DPR16X4 on `lane_clk`) and was not changed.
