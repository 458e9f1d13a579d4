# Relock and loss of the reference at the slot switch, run 1

We swept a relock and a loss of the reference across the weight readers' slot switch at the weight store (`make store-tb-relock` and `make store-tb-relock-full`, bench `tb_relock`), and ran the two positions where the relock refuses the first request after a switch through the whole card (`make top-tb-switch`, `make top-tb-switch-faults`). The store runs used the bench of commit 9cd9a3f and the whole-card runs that of 0e01769. The RTL is unchanged from c70c2c5. Verilator 5.046.

## Cause

The known issue said that a relock less than about 1 us before a slot switch could leave a load of the precoder or detector waiting for good. No position of the sweep does. Both readers hold off their give-up around their own switch (the detector while it settles after `det_slot_start`, the precoder in the cycle of `pre_slot_start` and the three settle cycles after it), but neither makes a request in those cycles, and a load that the store refuses just before them is given up once they end. The give-up is final because neither reader can get a set back at that switch: a relock clears the newest and the frozen set, and a job still running is marked stale. Every refused load ended well inside the 60-cycle limit of the load check, and in the whole-card detector run it was open for 2 cycles.

The mechanism that would leave a load waiting is a set that comes back at the switch after the relock. A copy of the handoff whose relock keeps the frozen set (`frozen_kept`, made by `tests/store/plant.py`) shows it: with a new set frozen for the switch, every relock from the freeze to the switch lets the precoder apply the dropped set, and its outputs after the relock are not zero.

```
fault frozen_kept: relock.pre_zero failed at 192 of 294 positions, first at offset -191
FAIL relock.pre_zero at 311183000: slot 5 group 0 antenna 0 not zero 264 cycles after the event
```

No RTL was changed.

## Store sweep

Offsets are core_clk cycles from `pre_slot_start` of the swept slot to the cycle in which `wset_invalidate` (or the reset) is sampled. The detector's `det_slot_start` follows 6 cycles after `pre_slot_start`. The loss of the reference is a 40-cycle reset of both domains.

```
relock, plain: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
relock, change: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
reset, plain: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
reset, change: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
fault no_give_up: relock.load_wait failed at 294 of 294 positions, first at offset -200
fault wrong_set: relock.det_load_words failed at 1 of 1 positions, first at offset 0
fault wrong_set: relock.pre_load_words failed at 1 of 1 positions, first at offset 0
```

| Figure | Relock | Reset |
|---|---|---|
| Longest load, either reader | 59 cycles | 59 cycles |
| Positions with a refused request | 22 of 294 | not counted, the reset clears the count |
| Last output on the dropped set after the event | 51 cycles (detector, offset +4) | 1 cycle |
| Slots of the next set equal to the run without an event | all | all |

The loop of `store-tb-relock-full` over ten longer slots (5 to 63 cycles), run by hand with the same commands before it was committed, passed every position in both variants (5,880 positions, 16 min 17 s beside other runs):

```
relock, plain, slots 5 cycles longer: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
...
relock, change, slots 63 cycles longer: 294 of 294 positions passed, offsets -200 to 93 cycles in steps of 1
```

Refusals fall where a request meets the event, about every 64 cycles, and at the switch where the relock meets the first request of the new slot: offsets +9 to +11 for the detector (3 to 5 after `det_slot_start`) and +32 to +33 for the precoder, whose load in flight across the switch ended at +31. `make store-tb-relock` took 3 min 50 s and `make store-tb-relock-full` 8 min 16 s, both beside other runs.

## Whole card

`EPOCH` reaches the core once an RX block (1.14 us), so the bench forces the RX link's relock output in the core for one cycle at a counted core_clk cycle, while the radio changes to its second factors. A trial run with the precoder's relock 300 cycles after its switch into slot 7 found its first request of the slot 16 cycles after the switch, and a run at 5 cycles made no request before the relock and failed the refused-request check (`FAIL relock at the pre switch into slot 7: a request refused at the switch (0)`), so the position is 15.

```
tb_top: relock at the pre switch into slot 7: wset_invalidate 15 cycles from the switch, first request after the switch at 16, 1 refused, longest load 59 cycles
PASS TX slot 7 (D): no TX data before the relock in the slot
PASS downlink data after the relock at 3715.0 us resumed bit-exact in slot 11
106 passed, 0 failed
tb_top: relock at the det switch into slot 6: wset_invalidate 4 cycles from the switch, first request after the switch at 5, 1 refused, longest load 2 cycles
PASS up window 2 (slot 6): relock at 3380.4 us in the slot, 0 soft symbols before it differ from the model, 0 after it not zero
PASS downlink data after the relock at 3380.4 us resumed bit-exact in slot 9
108 passed, 0 failed
```

Both runs first failed in the checker, not the card. With the relock at the detector's switch no soft symbol came before it, which the checker required (`FAIL up window 2 (slot 6): relock at 3380.4 us in the slot, 0 soft symbols before it differ from the model, 0 after it not zero`). With the relock after the precoder's slot start but 5 us before the TX slot, the checker did not count it in slot 7 and expected data (`FAIL TX slot 7 (D): downlink data expected with weights of pilot slot 4, but the slot was all zero`). The checker now counts a fault from the precoder's slot start in that TX slot and accepts no vector before a relock at the slot start. The same checker gives 111 passed, 0 failed on the output of `make top-tb`, and `make top-tb-check` passes (12 passed).

With the changed checker the planted relock without `EPOCH` (`TB_FAULT_RELOCK`, the RELOCK run of `top-tb-faults-top`, built and run alone with the same commands) still fails its three named checks (102 passed, 6 failed):

```
RELOCK 'TX slot 7 (D): relock at' failed as it must
RELOCK 'up window 2 (slot 6): relock at' failed as it must
RELOCK 'downlink data after the relock' failed as it must
```

The build and both simulations of `make top-tb-switch` took 15 min 15 s beside the store sweeps. `make top-tb-switch-faults` took 12 min 37 s:

```
FAIL relock at the det switch into slot 6: wset_invalidate 4 cycles from it (wanted 4)
FAIL relock at the det switch into slot 6: longest load 2 cycles (limit 1)
top-tb-switch-faults: 'cycles from it (wanted' failed as it must
top-tb-switch-faults: 'longest load' failed as it must
```

The first line printed the distance without the planted error. The message now adds it, a change made after this run.

## Other targets

On this branch between 88bb14a and 0e01769, with the RTL of c70c2c5: `make top-tb` 111 passed, 0 failed with the changed checker (80 passed in the bench), `make top-tb-ref` 105 passed, 0 failed, `store-tb-handoff` 246 passed and all 34 faults caught, `store-tb-est` 63 passed and all 10 faults caught, `mac-tb-detector` (five runs passed, faults caught), `mac-tb-downlink` (23 passed, faults caught), `mac-tb-cases`, `mac-lint`, `top-lint`, `top-tb-check` (12 passed) and `synth-pack` (10 min 40 s, crossings 1,965 endpoints, 0 unrecognised) all passed.

## Not run or not covered

- The switch meets the readers' last loads at eleven phases in the full run and at one in CI. The reset was swept at one phase only.
- The store bench has no calibration, no real QR engine and no pilot slot or gaps at the switch. The whole-card runs cover two positions only, each placed by a forced relock input, not by `EPOCH` at the pins.
- The loss of the reference in the store bench is the reset alone. In the card the reference loss is first seen as a missing trigger, which pulses `wset_invalidate` like a relock, and the reset follows when the PLLs unlock; each of the two was swept, not the pair.
