# Host port out of context, run 2

We placed and routed `host_port` alone at 167 MHz (a third above sys_clk and eth_rx_clk) on seeds 1, 2 and 3, with the command of `make host-ooc` and only the seed changed:

```
flow/ooc.sh host_port 167 build/hostooc/ooc-sN N rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
  rtl/host/*.sv rtl/regs/reg_counter.sv rtl/regs/regs_sys.sv rtl/fault/fault_monitor.sv
```

The tree was commit d0a1030 with the change to `rtl/host/*.sv` described below, not yet committed. The working tree also held an uncommitted change of `rtl/common/async_fifo.sv` from other work, so the files outside `rtl/host` were taken from d0a1030 for every run recorded here. The tools were Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). The "before" column is the same command on d0a1030 unchanged. It is faster than the 137.91 MHz of runs/host-ooc-1, because later commits had already changed the host port and the sys registers.

| Seed | sys_clk before (MHz) | sys_clk after (MHz) | eth_rx_clk before (MHz) | eth_rx_clk after (MHz) |
|---|---|---|---|---|
| 1 | 149.34 | 165.02 FAIL | 195.96 | 230.63 |
| 2 | 155.79 | 166.78 FAIL | 222.07 | 227.84 |
| 3 | 150.65 | 167.03 | 192.94 | 223.91 |

| | LUT4 | DFF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| Before | 3,434 | 2,909 | 1 | 0 |
| After | 3,279 | 3,156 | 1 | 0 |

LUT4 and DFF are nextpnr's totals, the same on every seed. The "after" runs were made on the committed host files with the working tree's `rtl/common/async_fifo.sv`, which carried a change of the link units that lands in the same commit.

sys_clk still misses 167 MHz by 1.2% and 0.1% on seeds 1 and 2, against 11% before. Every seed now stops on the reply buffer's block RAM (5.05 ns logic, 1.01 ns routing on seed 1).

## Cause

Before the change the worst paths were logic depth in sys_clk, five or six LUTs each:

- seeds 1 and 2, from the transmitter's byte index through the 8:1 byte select of the header group, the lane select of the reply word and the state select into `tx_byte` (6.70 and 6.42 ns, about three quarters of it routing);
- seed 3, from `reply_opcode` through the opcode and count decode of `E_CHECK` into the execution state (6.64 ns).

`tools/logic_depth.py` on the seed 1 netlist found six levels in the transmitter, the execution and the parser. The parser's deepest paths ran from the FIFO output and the flush synchronizer through the byte compares into its flags. With those paths cut, every seed stopped on the reply buffer. The EBR without its output register gives its data 5.05 ns after the clock, and the route to the fabric register behind it took 0.95 to 1.15 ns, so sys_clk ended between 161.5 and 166.9 MHz whatever the logic did.

## Fix

The Ethernet pins and the register handshakes keep their cycle timing, except that every reply and every ARP reply leaves one sys_clk cycle later, because the parser registers its input. No document gives that cycle. The capture read-back of the host port testbench (75 bursts of 256 words) now takes 601,031 sys_clk cycles, against the 600,817 that the specification quotes.

- Transmitter. The header group and the reply word are loaded into shift registers, so the byte to send is the top byte of one of them. The group is chosen two bytes ahead with a one-hot pick for each frame type, and the reply buffer is addressed three bytes ahead from a register. Registered copies of the state pick the source of `tx_byte`. The CRC is split, since its step is linear. The byte term is computed from `frame_byte` and registered with `tx_byte`, and the CRC register adds only its own shift. The checksum terms are picked by a one-hot register in place of the step decode.
- Execution. The opcode class and the write flag are registered when the request is taken. The last-word compare is registered in the cycles before the access. The target is a one-hot select with one start strobe per target.
- Access result. The six answers are combined by an AND-OR on the one-hot select.
- Parser. Each FIFO byte is registered once together with its compares against the constants and the own addresses. The index saturates at 63 rather than 2047, the target IP compare is registered, and the second checksum fold is a compare with 0xFFFF or 0xFFFE.
- Handshake host end. The time-out compare is registered a cycle ahead.
- Reply buffer. The EBR's own output register would take it off the critical path, but Yosys does not infer that register. A version that instantiated the DP16KD for synthesis only (last row below) met 167 MHz on every seed, but it was not kept, because no bench simulates that instance and the card would carry an unverified block RAM. The buffer stays an inferred memory with two fabric read registers.

| Version | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| d0a1030 | 149.34 | 155.79 | 150.65 | see above |
| shift registers, registered execution decisions, one-hot result, parser input stage | 165.95 | 158.10 | not run | EBR on seed 1, transmitter state on seed 2 |
| CRC byte term registered, one-hot group pick | 157.98 | 161.47 | 166.69 | checksum term select on seed 1, EBR on seeds 2 and 3 |
| one-hot checksum term, start strobes, time-out compare ahead | 166.89 | 161.89 | 166.09 | EBR on all seeds |
| EBR instantiated for synthesis only, not kept | 183.52 | 185.12 | 177.68 | `regs_sys` write decode, `fault_monitor` window counters |
| inferred EBR, final | 165.02 | 166.78 | 167.03 | EBR clock-to-output on every seed |

Lines from the logs of the final runs:

```
seed 1  ERROR: Max frequency for clock    'sys_clk': 165.02 MHz (FAIL at 167.00 MHz)
seed 1  Info: 5.05 ns logic, 1.01 ns routing      reply buffer EBR -> buf_rd_data
seed 2  ERROR: Max frequency for clock    'sys_clk': 166.78 MHz (FAIL at 167.00 MHz)
seed 3  Info: Max frequency for clock    'sys_clk': 167.03 MHz (PASS at 167.00 MHz)
        Info:     Total LUT4s:      3279/83640     3%
        Info:      Total DFFs:      3156/83640     3%
```

## Not checked

- An EBR with its output register that a bench also simulates, for example through the Yosys simulation model of DP16KD, which would let the host port meet 167 MHz.
- `make crossings-ooc-host_port` on the final netlist (it passed on the version with the instantiated EBR).
- The cross-domain paths of the handshakes and the FIFO are not constrained in these runs.
- The capture, which `make host-ooc` also runs, was placed only once, in that make run (149.23 MHz at 123 MHz on seed 1, with the working tree's capture files). Its figures in the specification still come from runs/host-ooc-1.
