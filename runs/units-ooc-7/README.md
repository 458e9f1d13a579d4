# Out-of-context run 7: the units after the fault, crossing and host-port changes

Every unit that the fault, crossing and host-port changes touched was synthesized, placed and routed alone on the tree of commit dea278a, on one core each beside the card's placements: the core_clk units and the QR engine with `make units-ooc` (123 MHz, qr_clk 102 MHz), the link units with `make tx-ooc-<unit>` and `make rx_link_ooc` (164 MHz on the link clocks), the host port with `make host-ooc` (167 MHz). The TX link and the user up link, which missed, were run again on seeds 2 and 3, and the TX link on seeds 1 to 3 of commit c70c2c5 (before the changes) in the same hour. Figures are nextpnr's routed Fmax of the final timing report, seed 1 unless stated.

| Unit | Clock | Before (MHz) | Run | dea278a (MHz) | Target | Worst path on dea278a |
|---|---|---|---|---|---|---|
| radio TX link | lane_clk | 162.52, 162.36, 157.73 (seeds 1 to 3) | c70c2c5, this run | 148.88, 154.04, 147.49 | missed | queue head into the entry stage's straddle logic, 8 LUTs, 1.71 ns logic and 4.8 to 5.1 ns route |
| user up link | lane_clk | 162.58 | runs/units-ooc-6 | 159.06, 161.94, 160.64 | missed | slot compare into the queue read, 7 LUTs, 1.50 ns logic |
| frame timing | lane_clk | 183.86 | runs/units-ooc-6 | 189.25 | met | `tx_first_early` inputs, 7 LUTs |
| radio RX link | rx_sclk | 164.91 | runs/units-ooc-6 | 170.71 | met | |
| user down link | dn_sclk | 190.37 | runs/units-ooc-6 | 177.02 | met | |
| host port | sys_clk | 163.29 | runs/units-ooc-3 | 166.09 | missed by 0.5% | register block `group_count` |
| calibration | core_clk | 156.54 | runs/units-ooc-5 | 148.02 | met | `symbol` into a `word_sign` enable, 8 LUTs |
| handoff | core_clk, qr_clk | 179.50, 261.99 | runs/units-ooc-2 | 203.00, 324.04 | met | |
| global scale | core_clk | 186.05 | runs/units-ooc-4 | 176.18 | met | |
| correction | core_clk | 134.35 | runs/units-ooc-3 | 156.54 | met | |
| estimator | core_clk | 158.25 | runs/units-ooc-2 | 159.03 | met | |
| detector | core_clk | 133.80 | runs/units-ooc-6 | 133.80 | met | RTL unchanged |
| precoder | core_clk | 135.74 | runs/units-ooc-5 | 135.74 | met | RTL unchanged |
| weight store | core_clk, qr_clk | 142.23, 130.72 | runs/units-ooc-5 | 142.23, 130.72 | met | RTL unchanged |
| channel store | qr_clk | 131.80 | runs/units-ooc-2 | 131.80 | met | RTL unchanged |
| capture | core_clk | 145.24 | runs/units-ooc-2 | 145.24 | met | RTL unchanged |
| QR engine | qr_clk | 99.69 | runs/units-ooc-2 | 99.69 | missed by 2.3% | RTL unchanged |

```
tx_link (c70c2c5, seed 1): ERROR: Max frequency for clock 'lane_clk': 162.52 MHz (FAIL at 164.02 MHz)
tx_link (dea278a, seed 1): ERROR: Max frequency for clock 'lane_clk': 148.88 MHz (FAIL at 164.02 MHz)
tx_link (dea278a, seed 2): ERROR: Max frequency for clock 'lane_clk': 154.04 MHz (FAIL at 164.02 MHz)
host_port (dea278a):       ERROR: Max frequency for clock    'sys_clk': 166.09 MHz (FAIL at 167.00 MHz)
mac_calibration:           Info: Max frequency for clock 'clk': 148.02 MHz (PASS at 123.00 MHz)
```

- **TX link.** It lost 8 to 14 MHz on each of three seeds. The worst path no longer ends at the FIFO block RAM read but runs from the queue head through the entry stage's straddle decision, 8 LUT levels, which the watchdog and the FIFO change did not touch. The mapper now builds that cone deeper, most likely because the unit's deepest path changed (README, synthesis relaxes every path to the deepest one), but this was not traced. The unit still clears its real 122.88 MHz by 20%.
- **Calibration.** The table-write guard and the engine clear cost 8.5 MHz, still 20% above the target.
- **Host port.** With the MDIO master and the watchdog's lost flag it reaches 166.09 MHz on seed 1 against 163.29 before; seeds 2 and 3 were not run.
- Units whose RTL did not change give the same figures as their last run, so the runs are repeatable on this machine.

After the short hard mute was held to the slot start (commit fe182d9, a mute latch and a zero load under the synchronized mute), the TX link reached 158.00 MHz on seed 1, against 148.88 MHz on dea278a, so its seed-1 figure moves by 9 MHz with a change of one LUT input. Seeds 2 and 3 were not run on fe182d9.

One seed for all units but the two transmit links. The `lane_rst` and `core_rst` copies, the PLL lock latches and the watchdog's lane copies act across the card and cannot be timed alone (runs/place-3).
