# Link units out of context, second pass

We placed and routed `tx_link`, `up_tx` and `dn_rx` alone on seeds 1, 2 and 3, before and after changes to the dual-clock FIFO, to the word queues of both transmit links and to the sync check of `lane_train`. `rx_link` shares the FIFO and `lane_train`, so it was placed again as well. The runs used the repository's own targets with a build folder and a seed:

```
make BUILD=build/links/final_s1 TX_OOC_SEED=1 tx-ooc-tx_link tx-ooc-up_tx
make BUILD=build/links/lt_s1 RX_LINK_SEED=1 rx_link_ooc_down rx_link_ooc_radio
```

and the same for seeds 2 and 3 (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`). The link clocks are constrained to 164 MHz and `core_clk` to 123 MHz. The "before" runs are the same commands on an export of commit d0a1030. The "after" runs are d0a1030 with the uncommitted changes to `rtl/common/async_fifo.sv`, `rtl/link/tx_link.sv`, `rtl/link/up_tx.sv` and `rtl/link/lane_train.sv`. No other file in the units' file lists differed from d0a1030.

## Results

Link clock and `core_clk` in MHz, LUT4 and DFF as nextpnr counts them (LUT4 includes carry and distributed-RAM cells). The block RAM count did not change (6, 4, 2 and 0 DP16KD).

| Unit | Seed | Link clock before | Link clock after | core_clk before | core_clk after | LUT4 before | LUT4 after | DFF before | DFF after |
|---|---|---|---|---|---|---|---|---|---|
| tx_link | 1 | 148.19 | 156.20 | 185.53 | 213.08 | 2,293 | 2,355 | 2,958 | 3,008 |
| tx_link | 2 | 141.84 | 155.26 | 190.15 | 225.12 | 2,293 | 2,355 | 2,958 | 3,008 |
| tx_link | 3 | 156.81 | 153.19 | 176.09 | 233.32 | 2,293 | 2,355 | 2,958 | 3,008 |
| up_tx | 1 | 157.78 | 162.81 | 172.21 | 253.04 | 1,360 | 1,308 | 1,426 | 1,476 |
| up_tx | 2 | 159.16 | 157.26 | 174.64 | 268.53 | 1,360 | 1,308 | 1,426 | 1,476 |
| up_tx | 3 | 160.00 | 156.89 | 200.16 | 240.10 | 1,360 | 1,308 | 1,426 | 1,476 |
| dn_rx | 1 | 169.92 | 188.39 | 151.75 | 160.23 | 1,357 | 1,389 | 1,197 | 1,236 |
| dn_rx | 2 | 162.23 | 189.11 | 152.28 | 165.48 | 1,357 | 1,389 | 1,197 | 1,236 |
| dn_rx | 3 | 164.12 | 186.57 | 154.70 | 162.79 | 1,357 | 1,389 | 1,197 | 1,236 |
| rx_link | 1 | 168.01 | 176.52 | 158.98 | 237.19 | 3,150 | 3,158 | 3,163 | 3,186 |
| rx_link | 2 | 168.04 | 171.32 | 193.20 | 213.90 | 3,150 | 3,158 | 3,163 | 3,186 |
| rx_link | 3 | 165.84 | 181.26 | 169.66 | 234.91 | 3,150 | 3,158 | 3,163 | 3,186 |

Both receive units now meet 164 MHz on their link clock on every seed, and every `core_clk` side passes with at least 30% to spare. Both transmit links still miss 164 MHz on `lane_clk`. `tx_link` gained 8 to 13 MHz on seeds 1 and 2 and lost 3.6 MHz on seed 3, and `up_tx` gained 5 MHz on seed 1 and lost 2 to 3 MHz on seeds 2 and 3. The before figures of this tool build differ from those in runs/tx-ooc-1 and runs/rx-ooc-1 (for example 148.19 against 145.37 MHz for `tx_link` on seed 1), so only the columns of this table should be compared.

```
tx_link seed 1   ERROR: Max frequency for clock 'lane_clk': 156.20 MHz (FAIL at 164.02 MHz)
tx_link seed 3   ERROR: Max frequency for clock 'lane_clk': 153.19 MHz (FAIL at 164.02 MHz)
up_tx seed 1     clk-to-q  5.05  5.05 Source u_fifo.mem.0.1.DOB17 ... 5.05 ns logic, 1.09 ns routing
dn_rx seed 3     Info: Max frequency for clock  'dn_sclk': 186.57 MHz (PASS at 164.02 MHz)
rx_link seed 2   Info: Max frequency for clock  'rx_sclk': 171.32 MHz (PASS at 164.02 MHz)
```

## Cause and fix

Before the change the worst path of every unit but `rx_link` ran through the FIFO's pointer logic. On the write side of `dn_rx` and on the read side of `up_tx` the enable went through the pointer's carry chain and then the full or empty compare against the Gray-to-binary conversion, six to eight LUT levels in all. In `tx_link` the read enable's room test added the queue count and four valid bits in a chain of adders.

- The FIFO keeps each pointer's successor in binary and Gray code as registers, and computes full and empty for both outcomes from registers. The enable only selects the result, one LUT after it. Full and empty compare Gray codes against a copy of the synchronized pointer that is delayed to the same cycle as the binary one, so the conversion is off the flag path. Flag, level and data timing are unchanged for every user.
- In both transmit links the queue count is a 16-bit thermometer that shifts on the registered queue write and read, and the room test selects one of its bits with the number of words in the pipeline. The queue's empty flag comes from the same thermometer, so neither the queue pointers' compare nor the pop decision reaches the FIFO read enable.
- In `tx_link` the straddle test (index mod 35 is 33 or 34) is split by the Chinese remainder theorem into a mod 5 and a mod 7 test. The index is reduced to the sums of its hex and octal digits in one stage and to the residues through 64-entry tables in the next, which replaced a 7-level compare against 26 constants in front of the queue RAM. The hold of the last straddling word is a registered flag.
- In `up_tx` the window-start table of new slots is a constant lookup by the last slot, which replaced 20 slot subtractions, and the empty-head timeout (cycle 9 or later) is registered.
- With the FIFO change alone `dn_rx` gave 179.86, 178.32 and 174.19 MHz, and `rx_link` dropped to 163.40 MHz on seed 1 with its worst path in the step-timer restart of `lane_train`, six LUTs from the sync check. The restart now takes a bad sync from one flip-flop (`sync_bad`, the registered sync check and result combined) instead of two.

The remaining limits of the transmit links are not logic depth alone. The FIFO's block RAM has a clock-to-output time of 5.05 ns without its output register, so any flip-flop behind it sees 5.05 ns plus 1.0 to 1.3 ns of routing against a period of 6.10 ns. This path is the worst one of `up_tx` on seed 1, and it was the worst one of `tx_link` in intermediate placements of the change (6.29 ns on seed 1 before the straddle test was split). The output register of the DP16KD (REGMODE OUTREG, 0.84 ns clock-to-output in the timing database) would remove it. Yosys does not infer that mode, so the FIFO would have to instantiate the DP16KD, and the unit targets would then need the ECP5 cell black boxes in their `read_slang` command and the unit benches a simulation model of the primitive. Besides that:

- `tx_link` (all three seeds, 6.40 to 6.53 ns): the fill position register, the 13-bit sign of the modulo-8,192 distance in the head comparison, then four LUTs of the emit, pop and load selection into `head_check`.
- `up_tx` (seeds 2 and 3, 6.36 ns): the fill state through the pop decision and the queue read into the queue read pointer, five LUTs of which 4.2 ns is routing.
- `dn_rx` and `rx_link` (5.3 to 5.8 ns): the block capture of `dn_rx`, the sequencer of `lane_train` and the payload read-out of `rx_link`, five or six LUTs each.

A registered variant of the `up_tx` pop decision (the "vector can be taken" terms a cycle ahead) gave 161.03 and 149.59 MHz on seeds 1 and 3 and was not kept.

## Checks

- On the changed RTL `make tx-lint tx-synth rx_link_lint rx_link_synth top-lint` pass. The unit benches give 28, 29, 5 and 32 passed, 0 failed (`tx-tb-tx_link`, `tx-tb-up_tx`, `tx-tb-qam_map`, `tx-tb-frame_timing`, planted faults caught). `make top-tb-links` gives 14 passed, 0 failed and `make top-tb` 111 passed, 0 failed on the final RTL. These two benches also compiled RTL of other units that differed from d0a1030 at the time.
- `make crossings-ooc-tx_link` and `make crossings-ooc-host_port` recognise every crossing through the changed FIFO (22 and 20 endpoints, PASS).
- The new FIFO was simulated against the previous one with random enables, two free-running clocks and random resets on both sides, for depths 2, 4, 16 and 512. Every output matched in every cycle over 200,000 read cycles each, and a wrong full mask made the comparison fail. The transmit units ran their unit benches with the previous RTL alongside, compared at every clock edge, with no difference. A planted error in the straddle test showed differences there. The straddle test was also compared with index mod 35 for every 18-bit index. These harnesses are not in the repository.
- The `lane_train` change was checked by the link and card benches only. The receive units have no unit bench of their own.

## Open

- Neither transmit link meets 164 MHz on `lane_clk`. Both clear 122.88 MHz by at least 24%.
- Paths between clocks and the hard-mute reset are not timed by nextpnr 0.11, as in the first run.
