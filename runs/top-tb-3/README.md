# Top-level bench run 3

We ran the whole-card bench in frames of four slots (`make top-tb`, with an RF relock, and the new `make top-tb-ref`, with a loss of the reference), the long run `make top-tb-full` and `make top-tb-faults-top`, in Verilator 5.046. The tree was commit 3bdef89 with the working-tree changes described here. `up_tx` still counts slots modulo 20, so we ran each target twice: in the tree as it is, and in a copy that differs only by `SLOTS` in `up_tx` and its instance in `mimo_core` (a five-line change, described under "Up link"). The copy was taken from the working tree before 7308fcb and f44e8a3 were committed, and it equals 3bdef89 in every other file but for one comment in `up_tx`.

```
make top-tb       (copy)   PASS TX slot 7 (D): relock at 3840.0 us, last nonzero vector sent 5.5 us after it (limit 71.4 us), 0 vectors later
                           PASS downlink data after the relock at 3840.0 us resumed bit-exact in slot 11
                           109 passed, 0 failed
make top-tb       (tree)   FAIL up-link windows 1, 0 more lost to training, uplink slots from slot 1 5
                           FAIL uplink windows compared bit-exact: 0
                           92 passed, 6 failed
make top-tb-ref   (copy)   tb_top: FAULT_LIVE 000f43fb read 31.4 us after the loss of the reference
                           tb_top: reference lost at 3900.0 us, back at 4299.0 us, TX unmuted at 5220.3 us, links up at 5220.3 us
                           PASS TX slot 7 (D): ref_loss at 3900.0 us, last nonzero vector sent 0.1 us after it (limit 71.4 us), 0 vectors later
                           PASS downlink data after the ref_loss at 3900.0 us resumed bit-exact in slot 13
                           92 passed, 0 failed
make top-tb-ref   (tree)   FAIL up-link windows 2, 0 more lost to training, uplink slots from slot 1 5
                           81 passed, 4 failed
make top-tb-full  (copy)   l2_model: window without its start after training at 9619962597659
                           109 passed, 0 failed
make top-tb-faults-top     top-tb-faults-top: RELOCK 'downlink data after the relock' failed as it must
  (copy)                   ... every one of the ten named checks failed as it must, in 8 min 30 s
```

The simulations took 298 s (top-tb, 6.33 ms), 334 s (top-tb-ref, 7.33 ms) and 487 s (top-tb-full, 10.3 ms) on a shared machine, plus about 80 s for each build.

## Short frames

`SLOTS` now goes from `mimo_top` through `mimo_core` to frame timing (`frame_ref` counts 4 `SLOTS` marks), `tx_link`, `dn_rx` and `mac_precoder`. `tx_link` compared queued words by slot mod 4, which is exact only when the frame length is a multiple of 4, and its entry check split the frame at 10 slots. Queued words now carry a two-bit count of fill slots, and the split is at `SLOTS`/2. The models take the frame length from `TB_SLOTS`, the radio holds a second set of factors, and the checker follows the factors that the radio played in every RX slot.

## Up link

In frames of four slots `up_tx` opens no window after the first frame. Its test for a new slot takes the slots 1 to 9 after the last window modulo 20, and slot 0 follows slot 2 at a distance of 18. The vectors of the later slots are dropped as late. The copy changes `slot_ahead` to `SLOTS`, takes every other slot as new when `SLOTS` is below 20 and wraps `slot_before` at `SLOTS`. With 20 slots it is unchanged. `top-tb` and `top-tb-ref` are listed in tests/known_misses.txt until `up_tx` has the change.

## Relock in mid-slot

With the relock 40 us into downlink slot 7, the first run sent no TX word after it, and slot 11 was all zero although its set and table were new (`TX missing words across the switch into slot 11`, `resumed bit-exact in slot None`). The weight store refuses a block load once the relock has dropped the reader's set and never ends it. The precoder had issued such a request and waited for its end for good. It now gives up the load when its set is gone and sends the rest of the slot as zero sums. With the relock moved to the end of an uplink RX slot, the detector did the same. With the committed detector the run lost the rest of slot 6 and every later window (`up missing vectors across the switch into slot 7: 792`, `up-link windows 3`). The detector now gives up the load, marks its queued groups as zero and starts none in that cycle.

The precoder also drops a weight block cached for a slot number when that slot starts again. After the last block of a slot it prefetches block 0 under the same slot tag, and in a frame with one downlink slot the next frame would have used it with an older set.

## Loss of the reference

- The first block after a `lane_clk` reset went out with the reset value of the header register, all zeros, which passes its CRC as an unmuted block 0 of slot 0 (`TX blocks off their slot position 1`, and one block of slot 8 with 35 nonzero samples, the training pattern). The reset value now carries MUTE and TRAIN with their CRC.
- The reset of core_clk returns the schedule register to its reset value, so after the return the card ran slots 1 to 3 as uplink and never calibrated. The bench writes the schedule again. The same holds for `L_TX` and the QR settings, and the fault section now says so. It is a limit of "recovery without host action" that the register owners should look at.
- A downlink window that arrives while frame timing is not valid is never released. Its vectors filled the 512-entry buffer, and the next window lost its first 110 vectors (`down FIFO drops across the switch into slot 3: 110`, also after the return). The release now drops entries of the older window as soon as the next one opens, unless its own release is running.

A debug print, not kept, showed the trigger of 4.3 ms re-phasing the reference counter and lane timing loaded 125 us after it, as at start-up.

## Long run

Both failures of run 2 were the checker's. Run on 3bdef89 as it was, the long run reproduced them (`2021 type, 2 spare errors`).

- Slot 18's window began while the up link trained after the `dn_sclk` reset in slot 17. The transmit-link section says windows keep their timing during training and their blocks are lost, so the start went out as a training block and 2,021 data blocks followed without it. The L2 model now counts data blocks that follow training without a start as one window lost to training, and the bench expects every uplink slot's window received or lost.
- The two spare errors were block 903 of slot 14's window, which carried slot 12 instead of 14 at 7,500.7 us, as the `lane_clk` reset began. The block on the lanes was cut and its payload has no check. The L2 model now drops the spare errors of a window cut by a loss of lock.

| Check | Run 2 | Run 3 |
|---|---|---|
| Frames in `top-tb` | first 6 slots of one 20-slot frame | 3 frames of 4 slots |
| RF relock through the pins | not run | data off 5.5 us after it, bit-exact again in slot 11 |
| Loss of the reference | not run | off within 0.1 us, unmuted 921 us after the return, bit-exact again in slot 13 |
| Long run | 105 passed, 2 failed | 109 passed, 0 failed |
| `top-tb` summary | 69 passed, 0 failed | 109 passed, 0 failed (copy) |

## Other targets

On the tree: `tx-lint`, `mac-lint`, `rx_link_lint`, `top-lint`, `tx-synth`, `rx_link_synth`, `io-ring-sim` (20 passed), `top-smoke` (12 passed), `top-smoke-x`, `top-tb-links` (14 passed), `top-tb-models` (18 passed), `top-tb-rx-link` (9 passed), `top-tb-check` (12 passed), `tx-tb-tx_link` (28 passed), `tx-tb-frame_timing` (32 passed), `mac-tb-detector`, `mac-tb-downlink` and `mac-tb-cases` passed, and `mac-tb-detector-overload` failed as listed.

Not run: `top-tb-host`, `top-tb-faults`, `coverage`, synthesis and place and route of the whole card, the out-of-context runs of `tx_link`, `dn_rx` and the detector and precoder after these changes, and the routed crossing check of the new synchronizer of `dn_rx`. The unit benches of the precoder and detector have no relock in mid-slot; only `top-tb` shows it.

## The tree with SLOTS in up_tx

The five-line change went into `up_tx` and its instance, and the two targets left the listed misses. On the working tree of the commit that adds this record both passed: `make top-tb` with `109 passed, 0 failed` and `make top-tb-ref` with `92 passed, 0 failed`.
