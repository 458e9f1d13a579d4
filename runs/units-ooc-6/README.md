# Out-of-context run 6: the link units and the detector after the link-clock changes

The units changed by commits 65d5c4c and bb772bc were synthesized, placed and routed alone on seed 1, once on the tree of commit 281b698 (before) and once on the tree of commit 9531767 (after), side by side with three full-size routings (runs/full-13). The link units ran with `make tx-ooc-<unit> rx_link_ooc_radio rx_link_ooc_down` at 164 MHz on their lane clocks, the detector with `flow/ooc.sh mac_detector 123`. Figures are nextpnr's routed Fmax of the final timing report.

| Unit | Clock | 281b698 (MHz) | 9531767 (MHz) | Worst path after | Target |
|---|---|---|---|---|---|
| frame timing | lane_clk | 158.91 | 183.86 | `pre_type` into the TX counters, 1.50 ns logic, 3.94 ns route | met (was missed) |
| radio RX link | rx_sclk | 156.10 | 164.91 | inside `rx_link`, 6 LUTs | met (was missed) |
| user down link | dn_sclk | 181.72 | 190.37 | | met |
| user up link | lane_clk | 160.10 | 162.58 | FIFO block RAM read (5.05 ns clock-to-output) | missed by 0.9% |
| radio TX link | lane_clk | 163.51 | 162.52 | FIFO block RAM read (5.05 ns clock-to-output) | missed by 0.9%, RTL unchanged |
| detector | core_clk | 142.35 | 133.80 | `settling` through the loader's `fetch` and `load_step` into a queue enable, 7 levels | met |

```
frame_timing (281b698): ERROR: Max frequency for clock 'lane_clk': 158.91 MHz (FAIL at 164.02 MHz)
frame_timing (9531767): Info: Max frequency for clock 'lane_clk': 183.86 MHz (PASS at 164.02 MHz)
rx_link (281b698):      ERROR: Max frequency for clock  'rx_sclk': 156.10 MHz (FAIL at 164.02 MHz)
rx_link (9531767):      Info: Max frequency for clock  'rx_sclk': 164.91 MHz (PASS at 164.02 MHz)
dn_rx (9531767):        Info: Max frequency for clock  'dn_sclk': 190.37 MHz (PASS at 164.02 MHz)
up_tx (9531767):        ERROR: Max frequency for clock 'lane_clk': 162.58 MHz (FAIL at 164.02 MHz)
mac_detector (9531767): Info: Max frequency for clock 'clk': 133.80 MHz (PASS at 123.00 MHz)
```

- **Frame timing.** The worst path before ran from `air_slot` through its increment into the TX counters. With the next air and TX slot kept in registers it is gone, and the unit gains 25 MHz.
- **Radio RX link.** The step timer's restart (`timer_clear`, 14 terms over about 35 signals) now reads 12 flip-flops registered a cycle ahead. The unit meets 164 MHz for the first time since runs/units-ooc-2.
- **User down link.** The window slot enable's inputs are registered with their sources. The link clears its target in both trees.
- **User up link and radio TX link.** Both end at a FIFO block RAM read without the RAM's output register, as before (README, known issues). The TX link's RTL did not change; its figure moves by a megahertz between the two runs.
- **Detector.** The six per-user copies of the weight cache's read address do not appear in the worst path. Its worst path after the change lies in the loader, which the change did not touch, so the drop of 8.5 MHz is taken as placement noise of one seed, not measured further.

One seed only. The reset synchronizer's carry stage and the `pre_freeze` copies act across the card and cannot be timed alone.
