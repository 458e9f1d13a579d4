RX_LINK_BUILD  := $(BUILD)/rx_link
RX_LINK_COMMON := rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
RX_LINK_LANES  := rtl/link/lane_rx.sv rtl/link/lane_train.sv rtl/link/lane_front.sv
RX_LINK_RADIO  := $(RX_LINK_COMMON) $(RX_LINK_LANES) rtl/link/rx_link.sv
RX_LINK_DOWN   := $(RX_LINK_COMMON) $(RX_LINK_LANES) rtl/link/dn_rx_release.sv rtl/link/dn_rx.sv
RX_LINK_SEED   ?= 1

.PHONY: rx_link_lint rx_link_synth rx_link_ooc

TEST_TARGETS += rx_link_lint rx_link_synth
FULL_TARGETS += rx_link_ooc

# LINT
rx_link_lint:
	@mkdir -p $(RX_LINK_BUILD)/lint
	verilator --lint-only -Wall rtl/common/sync_bit.sv --top-module sync_bit
	verilator --lint-only -Wall $(RX_LINK_COMMON) --top-module pulse_sync
	verilator --lint-only -Wall $(RX_LINK_COMMON) --top-module async_fifo
	verilator --lint-only -Wall $(RX_LINK_RADIO) --top-module rx_link
	verilator --lint-only -Wall $(RX_LINK_DOWN) --top-module dn_rx
	iverilog -g2012 -o $(RX_LINK_BUILD)/lint/rx_link.vvp -s rx_link $(RX_LINK_RADIO)
	iverilog -g2012 -o $(RX_LINK_BUILD)/lint/dn_rx.vvp -s dn_rx $(RX_LINK_DOWN)
	! iverilog -g2012 -Pasync_fifo.DEPTH=12 -o $(RX_LINK_BUILD)/lint/bad_depth.vvp -s async_fifo $(RX_LINK_COMMON) 2>/dev/null

# SYNTHESIS
# A unit that loses its logic or leaves a latch fails here.
rx_link_synth:
	@mkdir -p $(RX_LINK_BUILD)/synth
	yosys -q -l $(RX_LINK_BUILD)/synth/rx_link.log -p "read_slang -D SYNTHESIS $(RX_LINK_RADIO); synth_ecp5 -nowidelut -top rx_link; tee -q -o $(RX_LINK_BUILD)/synth/rx_link.stat stat"
	yosys -q -l $(RX_LINK_BUILD)/synth/dn_rx.log -p "read_slang -D SYNTHESIS $(RX_LINK_DOWN); synth_ecp5 -nowidelut -top dn_rx; tee -q -o $(RX_LINK_BUILD)/synth/dn_rx.stat stat"
	! grep -qi "latch" $(RX_LINK_BUILD)/synth/rx_link.stat $(RX_LINK_BUILD)/synth/dn_rx.stat
	test $$(awk '$$2 == "TRELLIS_FF" {print $$1}' $(RX_LINK_BUILD)/synth/rx_link.stat) -gt 2000
	test $$(awk '$$2 == "TRELLIS_FF" {print $$1}' $(RX_LINK_BUILD)/synth/dn_rx.stat) -gt 500
	test "$$(awk '$$2 == "DP16KD" {print $$1}' $(RX_LINK_BUILD)/synth/dn_rx.stat)" = "2"

# OUT-OF-CONTEXT TIMING
# Link clocks at 164 MHz and core_clk at 123 MHz, a third above 122.88 and 92.16 MHz.
# nextpnr fails the run if any clock misses its target.
.PHONY: rx_link_ooc_radio rx_link_ooc_down

rx_link_ooc: rx_link_ooc_radio rx_link_ooc_down
	grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" \
	  $(RX_LINK_BUILD)/ooc_rx/pnr.log $(RX_LINK_BUILD)/ooc_dn/pnr.log

rx_link_ooc_radio:
	@mkdir -p $(RX_LINK_BUILD)/ooc_rx
	printf 'ctx.addClock("rx_sclk", 164)\nctx.addClock("core_clk", 123)\n' > $(RX_LINK_BUILD)/ooc_rx/clocks.py
	yosys -q -l $(RX_LINK_BUILD)/ooc_rx/synth.log -p "read_slang -D SYNTHESIS $(RX_LINK_RADIO); script flow/copy_keep.ys; synth_ecp5 -nowidelut -top rx_link -json $(RX_LINK_BUILD)/ooc_rx/rx_link.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(RX_LINK_SEED) \
	  --pre-pack $(RX_LINK_BUILD)/ooc_rx/clocks.py --json $(RX_LINK_BUILD)/ooc_rx/rx_link.json \
	  --report $(RX_LINK_BUILD)/ooc_rx/report.json --placed-svg $(RX_LINK_BUILD)/ooc_rx/placed.svg \
	  -l $(RX_LINK_BUILD)/ooc_rx/pnr.log -q

rx_link_ooc_down:
	@mkdir -p $(RX_LINK_BUILD)/ooc_dn
	printf 'ctx.addClock("dn_sclk", 164)\nctx.addClock("core_clk", 123)\n' > $(RX_LINK_BUILD)/ooc_dn/clocks.py
	yosys -q -l $(RX_LINK_BUILD)/ooc_dn/synth.log -p "read_slang -D SYNTHESIS $(RX_LINK_DOWN); script flow/copy_keep.ys; synth_ecp5 -nowidelut -top dn_rx -json $(RX_LINK_BUILD)/ooc_dn/dn_rx.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(RX_LINK_SEED) \
	  --pre-pack $(RX_LINK_BUILD)/ooc_dn/clocks.py --json $(RX_LINK_BUILD)/ooc_dn/dn_rx.json \
	  --report $(RX_LINK_BUILD)/ooc_dn/report.json --placed-svg $(RX_LINK_BUILD)/ooc_dn/placed.svg \
	  -l $(RX_LINK_BUILD)/ooc_dn/pnr.log -q

# INDEPENDENT TESTBENCH
# Built once for each target, because run_checks.sh runs the targets side by side.
RX_LINK_TB_BUILD := $(BUILD)/rx_link_tb
RX_LINK_TB_FILES := rtl/sim/ecp5_sim.sv $(RX_LINK_RADIO) rtl/top/reset_sync.sv rtl/top/gear_sync.sv \
	rtl/host/reg_link_host.sv rtl/host/reg_link_target.sv rtl/regs/reg_counter.sv rtl/regs/regs_rx.sv \
	tests/rx_link/rx_bench_pkg.sv tests/rx_link/bench_rx_lane.sv tests/rx_link/radio_source.sv \
	tests/rx_link/tb_radio_rx.sv
RX_LINK_TB_SIM := timeout 900 verilator --binary --timing -j 3 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY --timescale 1ps/1fs -Itests/rx_link --top-module tb_radio_rx
RX_LINK_TB_CASES := skew_spread header_fields wander slip clock_gap

.PHONY: rx-link-tb rx-link-tb-reset rx-link-tb-faults

rx-link-tb:
	rm -rf $(RX_LINK_TB_BUILD)/main && mkdir -p $(RX_LINK_TB_BUILD)/main
	$(RX_LINK_TB_SIM) --Mdir $(RX_LINK_TB_BUILD)/main/obj $(RX_LINK_TB_FILES) -o tb_radio_rx \
		> $(RX_LINK_TB_BUILD)/main/build.log 2>&1 || { tail -n 30 $(RX_LINK_TB_BUILD)/main/build.log; exit 1; }
	status=0; \
	tests/rx_link/run_benches.sh $(RX_LINK_TB_BUILD)/main/obj/tb_radio_rx $(RX_LINK_TB_BUILD)/main/runs \
		$(patsubst %,tests/cases/rx_link/%.txt,$(RX_LINK_TB_CASES)) || status=1; \
	tests/rx_link/run_faults.sh $(RX_LINK_TB_BUILD)/main/obj/tb_radio_rx tests/cases/rx_link \
		$(RX_LINK_TB_BUILD)/main/runs $(RX_LINK_TB_BUILD)/main/faults tests/rx_link/faults.txt || status=1; \
	exit $$status

# An rx_sclk reset alone in mid-traffic, with register accesses around it.
rx-link-tb-reset:
	rm -rf $(RX_LINK_TB_BUILD)/reset && mkdir -p $(RX_LINK_TB_BUILD)/reset
	$(RX_LINK_TB_SIM) --Mdir $(RX_LINK_TB_BUILD)/reset/obj $(RX_LINK_TB_FILES) -o tb_radio_rx \
		> $(RX_LINK_TB_BUILD)/reset/build.log 2>&1 || { tail -n 30 $(RX_LINK_TB_BUILD)/reset/build.log; exit 1; }
	tests/rx_link/run_benches.sh $(RX_LINK_TB_BUILD)/reset/obj/tb_radio_rx $(RX_LINK_TB_BUILD)/reset/runs \
		tests/cases/rx_link/domain_reset.txt

# Every other check of the bench, each against a planted fault of its own.
rx-link-tb-faults:
	rm -rf $(RX_LINK_TB_BUILD)/faults && mkdir -p $(RX_LINK_TB_BUILD)/faults
	$(RX_LINK_TB_SIM) --Mdir $(RX_LINK_TB_BUILD)/faults/obj $(RX_LINK_TB_FILES) -o tb_radio_rx \
		> $(RX_LINK_TB_BUILD)/faults/build.log 2>&1 || { tail -n 30 $(RX_LINK_TB_BUILD)/faults/build.log; exit 1; }
	tests/rx_link/run_faults.sh $(RX_LINK_TB_BUILD)/faults/obj/tb_radio_rx tests/cases/rx_link \
		$(RX_LINK_TB_BUILD)/faults/no-clean-runs $(RX_LINK_TB_BUILD)/faults/runs tests/rx_link/faults_full.txt

TEST_TARGETS += rx-link-tb rx-link-tb-reset
FULL_TARGETS += rx-link-tb-faults
