# Stopped osc_clk, run 1

We added a whole-card scenario that stops `osc_clk`, the pin of `sys_clk`, three times (`make top-tb-osc`, 20 slots of four-slot frames, Verilator 5.046), and ran it first on the RTL of commit c70c2c5 and then on the RTL with the TX link's `sys_clk` watchdog and the asynchronous lock latches. The scenario and its checks are described in the top-level test plan. The bench was the same in both runs apart from the way it detects the first unmuted block after a return, which changed between them and which no check of the first run depended on.

## Before

On c70c2c5 every stop check failed. With `sys_clk` stopped the fault monitor held the hard mute low, so the TX link sent data for the whole stop, and after B, where PLL A locked again while `sys_clk` was stopped, nothing reset the `core_clk` domain and the card sent data on the weights and table of before the loss.

```
FAIL osc_clk stopped (phase A): last nonzero TX payload 150.0 us after the stop (limit 71.4 us), 604 blocks and 3930 register samples later
FAIL osc_clk back (phase A): FAULT_STICKY 00000000, bits 00008000 set
FAIL osc_clk stopped (phase B): last nonzero TX payload 1408.2 us after the stop (limit 71.4 us), 66 blocks and 68464 register samples later
FAIL osc_clk back (phase B): FAULT_STICKY 00001800, bits 00000100 set
FAIL osc_clk stopped (phase C): last nonzero TX payload 150.0 us after the stop (limit 71.4 us), 604 blocks and 3930 register samples later
FAIL osc_clk back (phase C): FAULT_STICKY 00000000, bits 00008000 set
FAIL TX blocks off their slot position 65
FAIL TX slot 15 (D): muted without weights measured after the fault, 134399 nonzero
FAIL TX slot 17 (D): muted without coefficients measured after the fault, 134400 nonzero
FAIL downlink data after the osc_ref_loss at 4901.5 us resumed bit-exact in slot None
67 passed, 12 failed
```

## Fix

- A 4-bit counter on `sys_clk` is the heartbeat, and the TX link's watchdog (`sys_clk_watch`) mutes the payload after 64 `lane_clk` cycles without a heartbeat edge. It clears the payload through one register for each lane and sets `MUTE`. It lets go after 32 edges, and the fault monitor turns its level into `SYS_CLK_LOST` and a hard-mute source.
- Each PLL lock now sets a reset synchronizer on `sys_clk` asynchronously. PLL A's resets the TX start-up sequence, which stops `tx_eclk`, clears the gearboxes and asserts `lane_rst`, and both feed the `core_clk` and `qr_clk` resets. They release only once `sys_clk` runs again. The fault monitor latches the two locks the same way.

## After

```
tb_top: osc_clk back at 4051.452 us (phase A), last nonzero TX payload 0.642 us after the stop
tb_top: phase A, first unmuted TX block 168.7 us after the return, header b040000
tb_top: phase A, FAULT_STICKY 00008000 after the return
tb_top: osc_clk back at 6400.000 us (phase B), last nonzero TX payload 0.000 us after the stop
tb_top: phase B, first unmuted TX block 820.2 us after the return, header f042000
tb_top: phase B, FAULT_STICKY 000e1b00 after the return
tb_top: osc_clk back at 7870.459 us (phase C), last nonzero TX payload 0.646 us after the stop
tb_top: phase C, first unmuted TX block 349.7 us after the return, header b040000
tb_top: phase C, FAULT_STICKY 00068000 after the return
PASS downlink data after the osc_ref_loss at 4901.5 us resumed bit-exact in slot 17
83 passed, 0 failed
```

| Phase | Last nonzero payload after the stop, before | after | `FAULT_STICKY` after the return, before | after | First unmuted block after the return, after |
|---|---|---|---|---|---|
| A, alone, unmuted | 150.0 us (the whole stop) | 0.642 us | 0x00000000 | 0x00008000 | 168.7 us |
| B, with the reference | 1,408 us, stale registers and data after the return | 0.0 us | 0x00001800 | 0x000E1B00 | 820.2 us |
| C, alone, 1 us before a TX slot | 150.0 us | 0.646 us | 0x00000000 | 0x00068000 | 349.7 us |

The last run took 646 s of wall time for 10.33 ms on a shared machine (1,101 s for the one before it, under more load). The three returns were followed by unmuted TX blocks at the next TX slot starts, well inside the frame (10 ms) that the requirements allow.

In the first run of the fixed RTL, the first unmuted block after B arrived 0.3 us after the return, with the header of block 1,393 of slot 9, the block on the lanes when `osc_clk` stopped. The radio model's receiver had kept the cut block and completed it with the first bits after the restart, and its payload was zero. The bench now counts unmuted blocks from 10 us after a return.

Not checked: the heartbeat or lock paths after routing (no full-size run was made), a PLL whose outputs run free or glitch while it is unlocked (the model stops them), and a stop shorter than the watchdog's 0.5 us.
