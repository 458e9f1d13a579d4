# Top-level bench run 2

We ran `make top-tb` on the working tree on top of 642fa5c in Verilator 5.046, with the scenario of run 1 except for slot 2, which is now a downlink slot that the card itself turns into its start-up calibration slot. Other units were being changed in the same tree at the time. We therefore also ran the same target on a copy of e6c6a35 with only the changes below, before the QR engine's narrower grids, and both runs gave the same result. The simulation took 142 s after the build.

```
lock 609703511
set 1 871875000 1096931100
PASS TX slot 2 (D): calibration pilots bit-exact, 3840 blocks, 0 samples differ
PASS up window 1 (slot 3): soft symbols bit-exact with the model on weights of pilot slot 1, 0 of 50328 differ
PASS up window 1 (slot 3): 12 vectors in groups with a word of a corrupted RX header, 72 of their 72 soft symbols sent as zero
PASS TX slot 4 (D): TX samples bit-exact with the model on weights of pilot slot 1, 0 of 8400 vectors differ
PASS TX slot 5 (D): TX samples bit-exact with the model on weights of pilot slot 1, 0 of 4632 vectors differ
PASS TX slot 5 (D): late window, vectors from 4602 on sent as zero symbols (expected from 4042 to 4637), edge of 70 vectors (limit 200)
69 passed, 0 failed
```

## Missing TX words

The down-link release hands the precoder three vectors every 16 core_clk cycles, so a slot reaches the precoder in 486.1 us, and the precoder passed that rate on. The TX link takes a slot in 500 us. The precoder's words therefore started 5.21 us ahead of the TX fill and gained 13.9 us over the slot, while the TX FIFO holds 11.4 us. A debug probe, not kept, saw the correction write sample 13,440 k of a slot every 48.6 us, where the TX link takes 50 us, and the TX FIFO refuse its first write 267 us into slot 4 (index 74,874). From there on one word in 36 was refused, 8,170 over slots 4 and 5, and these were the 4,388 missing words and the zero samples of slot 4. The uplink-to-downlink switch itself played no part.

The fix is in the precoder, the unit that the TX link's section holds to 1,024 words. Group g of a slot now starts no earlier than 16 (g + g div 35) cycles after `pre_slot_start`, which is the TX link's 35 words in 36 cycles. The release, its window timing for the L2 and the interface note stay as they are. The precoder section gives the arithmetic. The unit bench checks the pace on every group (`pre.pace`), and the committed precoder fails it on 24,305 of 26,195 groups. Four script timings of the unit bench relied on the precoder keeping the release's rate and were changed with it: the slot period after an early window, the return of host mute and of `cal_valid`, and the words still queued at a reset. Out of context on seed 1 the paced precoder first gave 118.5 MHz against 123 MHz, on the FIFO head's pop path, which the pace had only moved in the placement. Its slot compares are now registered, and the unit gave 128.2 MHz. The detector gave 135.4 MHz after its change below.

## Late window

Slot 5's window opens 13 us before its TX slot, 7.8 us before the precoder's slot start. The checker expected the first vectors of such a window to be lost. The release gains on the link, so the receive-link section says that a late window loses vectors at its end, and this slot did so from vector 4,602 on. The checker now predicts the first lost vector from the window's start for a down-link latency of 0 to 1 us and allows a ragged edge of 200 vectors.

## Soft symbols next to corrupted headers

The six symbols were vector 1,103, sent as zero. Its group (367) lost its word 0 with RX blocks 500 to 503, and the detector section drops such a group whole, so the checker was wrong. Groups 364 to 366 were worse than the checker showed: a group that missed a later word ran on the ring's stale samples, and a later group's words went into its ring entry. The detector now ends a group at the first word that does not follow the last one and sends none of its vectors, and the detector section says so. The checker leaves out and expects as zero every vector of such a group. The unit bench case `det_gap` fails on the committed detector (`det.gap`, 9 failures).

## Card-initiated calibration

`freeze_cal` now also goes to the TX link, through `sync_bit` into lane_clk. The link takes it in the last block before the slot and sets CAL in the slot's headers. With the link's input tied low in a copy of the tree, the run ended with `calibration slots seen on the TX link: 0` and both data slots muted (59 passed, 4 failed). `tb_tx_link` converts one downlink slot, and its planted fault `no_convert` fails `tx.cal` on the 3,840 blocks of that slot.

| Check | Run 1 | Run 2 |
|---|---|---|
| Up window 1, soft symbols | 6 of 50,340 differ | 0 of 50,328 differ |
| TX slot 4 | 2,333 of 8,400 vectors differ | 0 |
| TX slot 5 | 3,768 of 8,400 vectors differ | 0 of 4,632, lost tail from vector 4,602 |
| TX missing words across the switch into slot 4 | 4,388 | 0 |
| Calibration slot | scheduled (C) | converted by the card (D) |
| Summary | 52 passed, 5 failed | 69 passed, 0 failed |

The bench now checks every uplink-to-downlink switch without a data-path reset nearby (slots 2 and 4 here), and reads the TX and up-link FIFO refusals from the design at the end, since no register holds them yet.

## Long run

`make top-tb-full` (20 slots, every domain reset, 448 s of simulation), run with these changes before the latest changes of other units in the tree, gave 105 passed, 2 failed. The bench used to expect no set after the qr_clk reset during pilot slot 7. The clocks and resets note says that the handoff retries the same pilot, and the set came 243.3 us after the pilot's end, so the bench now expects it. Slots 8 and 10 were detected and slot 9 precoded bit-exact with its weights. The core_clk reset in slot 11 left the table invalid, and the card converted slots 12 and 17 into calibration slots with CAL set. Both lie next to a reset or the radio's link stop, so the checker no longer compares their pilots, as it already did for data slots.

```
FAIL up-link blocks: 2021 type, 2 spare errors
FAIL up-link windows 10, uplink slots from slot 1 11
PASS TX slot 9 (D): late window, vectors from 4602 on sent as zero symbols (expected from 4042 to 4637), edge of 70 vectors (limit 200)
105 passed, 2 failed
```

The two failures are the up-link findings of the earlier long run and were not analysed here. The missing window is slot 18's, whose start fell in the up link's training after the dn_sclk reset in slot 17. The bench expects every window whatever the resets.

Not run here: synthesis of the whole design, other seeds of the out-of-context runs, the out-of-context run of the TX link, reference loss and return, and line coverage.
