# Host port and capture, out-of-context run 1

We placed and routed the two units out of context with `flow/ooc.sh` (Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`), seed 1, at a third above their clocks: `host_port` (Ethernet receive, parser, execution, transmit, sys registers, fault monitor, the five handshake host ends) at 167 MHz on both `sys_clk` and `eth_rx_clk`, and `capture` at 123 MHz. `make host-ooc` repeats the final runs on seed 1. The final netlists were also run once on seed 2. The cross-domain paths are not constrained in these runs.

## host_port

| Attempt | Change | sys_clk Fmax (MHz) |
|---|---|---|
| 1 | first version | 102.30 |
| 2 | second read register after the reply buffer | 121.60 |
| 3 | parser header verdicts and execution last-word compare registered | 120.34 |
| 4 | IP and UDP lengths registered in the transmitter | 123.76 |
| 5 | header sent from 8-byte groups with registered selects | 126.18 |
| 6 | look-ahead byte counter for the group select | 125.87 |
| 7 | access result registered between the handshakes and the execution | 135.78 |
| 8 | sys register reads in two steps | 139.53 |
| 9 | parser position flags, registered address decode, case selects instead of index arithmetic | 139.88 |
| 10 | checksum folds in two steps in parser and transmitter | 143.39 |
| 11 | checksum sum without enable, frame verdicts registered | 137.91 |

`eth_rx_clk` passed in every attempt (186 to 265 MHz). The target of 167 MHz is not met. The best figure is 143.39 MHz (attempt 10), and the committed RTL is attempt 11 at 137.91 MHz, which is above the 125 MHz of `sys_clk` by 10%.

Attempt 1 failed on the reply buffer. The EBR output without its output register comes 5.05 ns after the clock and then went through the byte multiplexer into the output register (9.77 ns in all). Yosys does not use the DP16KD output register, so we added a fabric register and read the buffer two bytes ahead. The later attempts each removed the path that the previous one reported. These were all logic depth in sys_clk, three to seven LUTs with one or two carry chains, and never a single long path. The last path (attempt 11) has 2.20 ns of logic and 5.05 ns of routing, so the remaining shortfall is mostly wire delay between the parser, the execution and the transmitter. Attempts 10 and 11 differ by placement noise more than by logic.

Report lines of attempt 11:

```
Info:     Total LUT4s:      3404/83640     4%
Info:      Total DFFs:      2894/83640     3%
Info: 	              DP16KD:       1/    208     0%
Info: Max frequency for clock 'eth_rx_clk': 185.98 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock    'sys_clk': 137.91 MHz (FAIL at 167.00 MHz)
```

Seed 2 of the same netlist gave sys_clk 136.00 MHz (FAIL at 167 MHz).

The LUT count (3,404) includes the seven 32-bit event counters, the 2,048-cycle clock monitor and the five handshake host ends. It uses most of the 4,000 LUTs that the estimate gives the host port, registers and frame timing together.

## capture

| Attempt | Change | clk Fmax (MHz) | LUT4 | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| 1 | first version, seed 1 | no result | | | 25 | |
| 2 | same, seed 2 | no result | | | 25 | |
| - | same, heap placer (diagnostic only) | 99.64 | 788 | 543 | 25 | 0 |
| 3 | fabric register after every bank | 143.51 | | | 25 | 3 |
| 4 | products as shifts, symbol base from a table | 141.62 | 975 | 1468 | 25 | 0 |

Attempts 1 and 2 never finished placement. The static placer kept the block RAM overlap at 32% and 36% (`overlap: COMB=0.0%, FF=0.0%, RAM=32.0%`) for 10,900 and 3,400 iterations, and we stopped them after 11 and 10 minutes. A heap placement of the same netlist, outside the project flow, showed the real problem: the read path ran from the EBR output (5.05 ns) through the OR tree of 13 banks. With a fabric register after each bank (900 flip-flops) the static placer converged at once and the path closed. That netlist had mapped the two constant products (the exact division by 3 and the symbol base) onto three MULT18X18D, which the capture may not use, so attempt 4 writes them as shifts and a table.

Report lines of attempt 4:

```
Info:     Total LUT4s:       975/83640     1%
Info:      Total DFFs:      1468/83640     1%
Info: 	              DP16KD:      25/    208    12%
Info: 	          MULT18X18D:       0/    156     0%
Info: Max frequency for clock 'clk': 141.62 MHz (PASS at 123.00 MHz)
```

Seed 2 of the same netlist gave 143.18 MHz (PASS at 123 MHz).

`capture_placed.png` shows the placed cells of attempt 4, the 25 block RAMs in blue. It was made from nextpnr's `--placed-svg` by `placement_png.py` and `rsvg-convert -w 800`.

## Not checked

- Seeds 3 and 4.
- The register blocks on core_clk, qr_clk, lane_clk, rx_sclk and dn_sclk (`regs_*`) were not placed out of context.
- The static placer's behaviour with 25 or more tightly coupled block RAMs in the full design. If it stalls there as it did here, the top-level flow is affected too.
