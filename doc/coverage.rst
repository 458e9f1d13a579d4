Coverage, gate-level smoke test and four-state run
==================================================

Three checks stand beside the functional benches at a release. The whole-card bench must reach 90% of the RTL's lines, the smoke bench must pass on the synthesized netlist, and a short four-state run must show no unknown control signal after reset. All three are make targets:

=================  ==============================================================  =====  ============
Target             What it runs                                                    List   Time
=================  ==============================================================  =====  ============
``coverage``       ``tb_top`` with the short scenario and line coverage            full   about 4 min
``gate-smoke``     synthesis, then ``tb_mimo_top`` on the RTL and on the netlist   full   about 15 min
``top-smoke``      ``tb_mimo_top`` on the RTL in Icarus                            CI     10 s
``top-smoke-x``    the same with an unknown planted in a copy of the RTL           CI     10 s
=================  ==============================================================  =====  ============

Line coverage
-------------

``make coverage`` builds the whole-card bench exactly as ``top-tb`` does (tests/top/tb_top.sv, scenario tests/cases/top/short.cfg, six slots), adds ``--coverage-line`` and runs it. verilator_coverage turns the counts into an lcov file and annotated sources (build/coverage/annotated), and tools/coverage.py sums the lines of every file under rtl/, leaving out the primitive models in rtl/sim. A line is covered when it has at least one hit. No other bench is merged in and no line is excluded.

The script fails, rather than report a figure, on an empty file, a file that ends inside a record, a line it cannot parse, or a file of rtl/files.f that has processes but no coverage points. Files with neither processes nor points hold only instances and I/O cells, and they are listed as having no line points. The target feeds the script an empty file and a file cut in half on every run, and both must fail. A run of the bench that does not reach its summary line also fails the target, because its counts would be partial. The pass count of the bench itself is left to ``top-tb``.

We ran ``make coverage`` in Verilator 5.046 on release candidate eb24f0b from a fresh clone (runs/release-2). The bench passed (97 passed, 0 failed) and the RTL reached the bar:

.. code-block:: text

   total                            6502   6874   94.6
   coverage: 94.6% of 6874 lines, bar 90%: met

The first candidate (7ef3fc8, runs/release-1) gave 94.6% of 6,716 lines, and commit eae302e (RTL of dea278a) 94.6% of 6,695 lines. The ten files below the total, from that earlier run (the candidate's run has the same five lowest files, with the capture at 126 of 165 lines):

=============================  =======  =====  =====  ==========================================================
File                           Covered  Lines  %      Lines not reached
=============================  =======  =====  =====  ==========================================================
rtl/host/mdio_master.sv        21       49     42.9   every frame, because the bench has no PHY on the pins and
                                                      issues no MDIO command (host-mdio-tb covers it)
rtl/regs/regs_sys.sv           66       105    62.9   writes and reads of the settings, MDIO and counter groups,
                                                      the ``ETH_RX_RESET`` pulse
rtl/capture/capture.sv         128      167    76.6   the armed and writing states and their read-back
rtl/regs/regs_core.sv          74       92     80.4   capture window and settings, calibration request
rtl/regs/regs_qr.sv            30       37     81.1   mode, gain, last cycle count, busy
rtl/host/reg_link_host.sv      73       85     85.9   abort, busy, bad address and time-out answers
rtl/fault/sys_clk_watch.sv     15       17     88.2   the lost flag, because sys_clk never stops in this run
rtl/link/lane_train.sv         266      296    89.9   further coarse passes, align retries, lock loss
rtl/mac/mac_correction.sv      296      326    90.8   return lines of functions (see below)
rtl/host/eth_rx.sv             50       55     90.9   frames cut short, a full FIFO, RX_ER
=============================  =======  =====  =====  ==========================================================

The register blocks and the capture unit are low because the short run reads only the registers it checks, never an unused address, and never arms a capture. The answers of the register handshake other than a normal acknowledge need a bad address, a busy target or a domain reset during a host access, and the short run makes none of them. Its lanes never need a further coarse pass of the eye search, an align retry or a relock.

Note that Verilator 5.046 reports no hits on a ``return`` inside an ``if`` or ``case`` of a function, even when the function runs. ``sat18`` in mac_correction is entered 619,564 times in the run and its three return lines show zero. A ten-line module with one such function shows the same. In the run on ce91614, all 33 missed lines of mac_correction were of this kind, as were 23 of mac_detector, 16 of qr_engine, 10 of capture, 6 of mac_precoder, 4 of frame_lane and 1 of tx_link (93 in all); they were not counted again on eae302e. We count them as missed.

verilator_coverage flags a line in its annotation when it has fewer than 10 hits. By that rule the total was 71.5% in the run on ce91614. The bar is read as at least one hit.

Gate-level smoke test
---------------------

``make gate-smoke`` synthesizes the card with flow/synth_top.sh into build/gate/synth (``GATE_JSON`` names an existing netlist of the same tree instead), writes it as Verilog with Yosys and runs ``tb_mimo_top`` twice in Verilator, first on the RTL and then on the netlist. The RTL run writes a trace of the ports, and the netlist run must match it sample for sample. Each run passes on its own summary line.

The netlist is simulated with these models:

- Yosys ``ecp5/cells_sim.v`` (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, DP16KD), read in place with ``NO_INCLUDES`` set because its files include each other.
- Yosys ``simcells.v`` for the one ``$_TBUF_`` of the MDIO pad.
- rtl/sim/ecp5_sim.sv for the PLLs, clock dividers, edge clock cells, delays and DDR cells, as in the RTL runs.
- tests/gate/mult18x18d_sim.sv for MULT18X18D, which Yosys has no model of. It covers the two settings in the netlist (every register off for inferred products, input and output registers on CLK0 in ``mac_mult``) and stops the run at time 0 on any other.

The PLL model lacks nine parameters of EHXPLLL that synthesis writes at their defaults (trim, lock mode and delay, sticky lock, reference reset, sync). They are removed from the netlist before simulation.

Icarus did not finish elaborating a flat netlist of 118,369 cells in 40 minutes, so the gate-level runs are in Verilator. Verilator is a two-state simulator, so the unknown-value checks cannot fail at gate level, and the core signals of the four-state run are not probed there (``GATE_LEVEL``). The run lasts 1 ms (125,000 sys_clk cycles) after the last domain reset clears, long enough for both links in loopback to train and lock, which takes the hard mute LED off at 601.6 us.

==============================================  ==================================================================
Check                                           Pass condition
==============================================  ==================================================================
reset release                                   both PLLs lock and every domain reset clears
PHY reset, LEDs, management                     ``phy_rst_n`` high, both lock LEDs lit, MDC low, MDIO at its pull-up
forwarded clocks                                mean period of ``radio_tx_clk`` 4,069 ps and of ``rgmii_txc`` 8,000 ps, within 1 ps
lane activity                                   every radio TX and user up lane is seen both high and low
port trace                                      every sample equal to the reference trace, same count
==============================================  ==================================================================

The port trace holds the 14 radio TX lanes and 4 user up lanes on both edges of the forwarded clock, the RGMII control and data on both edges of ``rgmii_txc``, and every change of ``phy_rst_n``, ``mdc`` and the LEDs, each with its time.

The smoke test does not carry frame data. The radio loopback returns the card's own training and idle blocks, the RGMII loopback is idle and the run ends before the weights or the detector have work, so the QR engine and the MAC units see no traffic. The netlist has no delays, so nothing about timing is checked.

We ran ``make gate-smoke`` with Yosys 0.69 and Verilator 5.046 on the working tree based on commit 4b22bf1, with RTL changes not yet committed. Synthesis gave 105,691 cells (43,218 LUT4) in about 6 minutes. Verilator built the netlist in 379 s and ran the millisecond in 18 s, against 12 s for the RTL. Both runs passed, and the 741,518 samples of the netlist trace equal those of the RTL trace:

.. code-block:: text

   rtl.log   12 passed, 0 failed
   gate.log  15 passed, 0 failed

The netlist run has three checks more than the RTL run, on the reference trace.

To see the trace comparison fail, we inverted one LUT4 (INIT ``fffc`` to ``0003``) on the word path of radio lane 0 in a copy of an earlier netlist and ran the default window of 2,000 sys_clk cycles. The clock and lane checks still passed, and the trace failed:

.. code-block:: text

   FAIL port trace matches the reference, 1965 of 11862 samples differ
   14 passed, 1 failed

A reference with one lane bit changed in one sample, a reference cut to 100 lines and a missing reference file also fail the run.

Four-state run
--------------

``make top-smoke`` runs ``tb_mimo_top`` on the RTL in Icarus 13. After the PLLs lock and every domain reset clears, the bench watches five groups of signals for 2,000 sys_clk cycles. Every change of a group is tested with ``$isunknown``, so a glitch to X between clock edges counts, and the watch opens with a look at the values already present in case one is stuck.

=================  =====================================================================================
Group              Signals
=================  =====================================================================================
port control       ``radio_tx_clk``, ``user_up_clk``, ``rgmii_txc``, ``rgmii_tx_ctl``, ``mdc``, ``mdio``,
                   ``phy_rst_n``, ``led``
port data          ``radio_tx_data``, ``user_up_data``, ``rgmii_txd``
domain reset       ``ref_rst``, ``lane_rst``, ``core_rst``, ``qr_rst``, ``rx_rst``, ``dn_rst``, ``eth_rx_rst``,
                   ``sys_rst``
core valid strobe  ``frame_valid``, ``timing_valid``, ``smp_valid``, ``qam_valid``, ``ch_wr_valid``,
                   ``w_valid``, ``det_ld_valid``, ``pre_ld_valid``, ``soft_valid``, ``sum_valid``,
                   ``cal_valid``, ``freeze_valid``, ``tx_valid``, ``det_set_valid``, ``pre_set_valid``,
                   ``tx_training``, ``up_training``
core mute          ``hard_mute``, ``soft_mute``, ``host_mute``, ``host_mute_core``, ``tx_muted``,
                   ``rx_far_mute``, ``soft_sources[2]``, ``rx_far_train``
=================  =====================================================================================

The same bench also runs the clock, lane and LED checks of the gate-level table. ``make top-smoke`` gave ``12 passed, 0 failed``.

``make top-smoke-x`` removes the reset of ``host_mute`` from a copy of rtl/regs/regs_sys.sv and runs the same bench on it. The register then holds X until the host writes it, and the run must fail on the core mute group:

.. code-block:: text

   FAIL core mute: unknown at 1 looks, first at 2503459 ps
   11 passed, 1 failed

The ECP5 primitive models in rtl/sim start every register at zero, so an unknown cannot come from the I/O cells themselves, and the run covers the first 16 us after reset only.
