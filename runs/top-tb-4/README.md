# Top-level bench run 4: the card after the fault, crossing and host-port changes

The whole-card benches ran in `make test` on the tree of commit fe182d9 (every change of this round merged, the short hard mute held included), six checks side by side, in Verilator 5.046; `make top-tb-full` ran beside it on the same tree. Each bench's own summary is followed by the checker's, which adds the model comparisons and the counter checks.

| Target | Scenario | Bench | Checker | Time |
|---|---|---|---|---|
| top-tb | three frames of four slots, RF relock, late window, CRC errors, qr_clk reset | 126 passed, 0 failed | 201 passed, 0 failed | 440 s |
| top-tb-ref | reference stopped for 399 us | 125 passed, 0 failed | 197 passed, 0 failed | 490 s |
| top-tb-osc | osc_clk stopped at three phases, once with the reference lost | 102 passed, 0 failed | 178 passed, 0 failed | 641 s |
| top-tb-switch | relock forced at the detector's and the precoder's switch | 123 and 123 passed | 198 and 196 passed, 0 failed | 439 s |
| top-tb-full | 20-slot frame with every domain reset | 126 passed, 0 failed | 210 passed, 0 failed | |

```
tb_top: osc_clk back at 4051.452 us (phase A), last nonzero TX payload 0.642 us after the stop
tb_top: osc_clk back at 6400.000 us (phase B), last nonzero TX payload 0.000 us after the stop
tb_top: osc_clk back at 7870.459 us (phase C), last nonzero TX payload 0.646 us after the stop
tb_top: phase B, FAULT_STICKY 000e1b00 after the return
tb_top: relock at the pre switch into slot 7: wset_invalidate 16 cycles from the switch, first request after the switch at 17, 1 refused, longest load 59 cycles
tb_top: relock at the det switch into slot 6: wset_invalidate 4 cycles from the switch, first request after the switch at 5, 1 refused, longest load 2 cycles
```

Three failures of the merged tree were mended before this run, each in the bench or checker:

- The counter checks did not take the reference loss of an osc_clk stop as a core reset, and top-tb-osc failed ``TX_WORDS``, ``QAM_VECTORS``, ``SOFT_VECTORS`` and ``SMP_WORDS`` at the end (for example ``TX_WORDS at the end: 134400, expected 224000 to 403200``).
- The registered crossing outputs moved the precoder's first request after its switch from 16 to 17 cycles, so a relock at 15 dropped the set before any request (``a request refused at the switch (0)``). The position is now 16, found with a probe run at 40.
- The forced relock has no ``EPOCH`` change and refuses one request, which the counter checks took as a missing ``RX_RELOCKS`` count and an unexpected ``READER_ERRORS`` count.

The smoke test on the synthesized netlist (`make gate-smoke`) passed on the tree of commit 69e8815 (RTL of dea278a, before the held short mute): 12 passed on the RTL, 15 passed on the netlist with the trace compared. It was not run again after the mute change.
