# Detector out of context, run 3

We placed and routed the detector alone at 123 MHz (a third above core_clk) on seeds 1, 2 and 3, with the command of `make mac-ooc` and only the seed changed:

```
flow/ooc.sh mac_detector 123 build/det/ooc-sN N --empty-blackboxes -v $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv
```

The tree was the working tree of commit 3e35967 with the change to `rtl/mac/mac_detector.sv` described below, not yet committed. The tools were Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). The "before" column is the same command on commit 3e35967 unchanged, and it repeats the figures of runs/full-3.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 117.70 | 128.29 |
| 2 | 117.40 | 132.31 |
| 3 | 106.34 | 130.68 |

| | LUT4 | DFF | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| Before | 9,929 | 5,297 | 225 | 3 | 54 |
| After | 10,050 | 5,364 | 225 | 3 | 54 |

LUT4 is nextpnr's "Total LUT4s". It includes six LUTs for each LUT RAM cell and two for each carry cell, which leaves 4,822 plain LUT4 after the change (Yosys `stat`). The change costs 121 LUT4 and 67 flip-flops.

## Cause

Before the change the critical paths of seeds 1 and 2 began at the loader's queue entry. On seed 1 the path ran from the load pointer through the LUT RAM read of `q_block`, the compare with `last_block` and the load decision into `q_buffer[7]` (8.50 ns, 6.37 ns of it routing). On seed 2 it took the same read and decision into `users_of[0]` (8.52 ns). On seed 3 it ran from `cache_open` through the load-valid gate and the user decode into the cache's lane flags (9.40 ns, 7.90 ns of it routing, 3.30 ns on the first net alone), five LUTs that the placement had spread out. The processor's start decision also read `q_group` at the processor pointer and compared the processor and load pointers before it cleared the antenna counter.

## Fix

The cycle-level behaviour at the ports is unchanged.

- The loader's entry and the one after it are registered a cycle ahead, each with a valid flag and its block compare against the last block as it will be. The loader picks one with a registered flag that says whether it stepped on. An empty entry takes the word being queued. The decision therefore starts from flip-flops and one 2:1 select, with no pointer compare and no LUT RAM read in it.
- The two reads are registered apart. In a first version that selected between them before a single register, Yosys merged the two LUT RAM read ports of `q_block` into one and put the step decision in front of the read address (101.24 MHz on seed 1).
- `load_next` is a register of its own, so the read of the next entry has no adder before it.
- The processor starts an idle group from `head_ready` and `pointer_moved` alone. An entry that is ready and has not just moved is a group behind the loader, so the step over slot-start entries never applies to it. The step itself reads a copy of the group flag registered a cycle ahead.
- The queue-full test compares the pointers for equality with the top bit inverted, in place of a subtraction.

| Version | Seed 1 | Seed 2 | Seed 3 | Worst path after the change |
|---|---|---|---|---|
| entries selected before one register | 101.24 | not run | not run | step decision into the merged read address |
| entries registered apart, skip flag ahead | 123.43 | 120.21 | 117.38 | processor pointer into the antenna counter reset, queue-full subtraction into the write enables |
| start from `head_ready`, equality queue-full | 126.07 | 126.36 | 131.53 | `load_ptr + 1` into the `q_block` read, pointer compare into the decision |
| `load_next` register, valid flags | 136.84 | 134.07 | 133.00 | position arithmetic (`ps_block`) on seed 3 |
| final text | 128.29 | 132.31 | 130.68 | see below |

The final text has the logic of the fourth version, with the two block reads named as signals. The spread between the two is placement noise.

Lines from the logs of the final runs:

```
seed 1  Info: Max frequency for clock 'clk': 128.29 MHz (PASS at 123.00 MHz)
seed 1  Info: 1.71 ns logic, 6.09 ns routing      stay_match -> cache_open CE
seed 2  Info: Max frequency for clock 'clk': 132.31 MHz (PASS at 123.00 MHz)
seed 2  Info: 2.29 ns logic, 5.27 ns routing      proc_ptr -> run_buffer
seed 3  Info: Max frequency for clock 'clk': 130.68 MHz (PASS at 123.00 MHz)
seed 3  Info: 1.71 ns logic, 5.94 ns routing      cache_open -> u_cache.from_lane1 CE
        Info:     Total LUT4s:     10050/83640    12%
        Info:      Total DFFs:      5364/83640     6%
```

Every seed meets 123 MHz, the worst (seed 1) by 4.3%.

## Checks

- `make mac-lint mac-tb-detector mac-tb-cases mac-tb-downlink` passed. `make mac-tb-detector-overload` fails as listed in the known misses (712 `det_overrun` pulses at 65 cycles a load), and its two run logs are byte for byte those of the unchanged detector built from the same bench.
- `make top-tb` passed (`109 passed, 0 failed`) on an export of commit 3e35967 with only the new detector copied in. Its frames include an uplink slot cut by a relock and one with words of a corrupted RX header.
- A scratch testbench, not part of the repository, ran the old and the new detector side by side on the same random inputs and compared every output port in every cycle. The inputs had gaps, skipped words and groups, slot changes of every type, resets, relocks in mid-load and loads of 3 to 200 cycles, and in some runs `det_ld_done` and `det_set_valid` at random. 36 runs of 2,000,000 cycles each gave no difference, with up to 36,862 overruns in a run. With a fault planted in the new detector (the block compare made against the old last block after a request) the testbench found differences in two of four runs, the one with a random load handshake and the one with loads of up to 120 cycles.

## Not checked

- Seeds other than 1 to 3, and the detector inside the whole card, which was not placed.
- `make mac-ooc` itself, which also places the other three units. Its detector command is the seed 1 command above with another output folder.
- The path from `cache_open` into the cache's lane flags is still the worst on seed 3. Its logic did not change, and its length depends on where the placer puts the loader and the cache. On seed 1 the worst path runs from `stay_match` through the load decision into the enable of `cache_open` (7.80 ns, 6.09 ns of it routing).
- The scratch testbench is not committed, so the equivalence above cannot be repeated from the repository.
