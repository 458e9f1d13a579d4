# TRANSMIT LINKS, QAM MAPPER AND FRAME TIMING

TX_RTL := rtl/common/sync_bit.sv rtl/common/ebr_ram.sv rtl/common/async_fifo.sv rtl/common/pulse_sync.sv \
          rtl/link/tx_crc4.sv rtl/fault/sys_clk_watch.sv rtl/link/tx_link.sv rtl/link/up_tx.sv rtl/link/qam_map.sv \
          rtl/timing/frame_ref.sv rtl/timing/frame_lane.sv rtl/timing/frame_timing.sv
TX_TOPS := tx_link up_tx frame_timing qam_map
TX_SIM_MODELS := rtl/sim/dp16kd_sim.sv
TX_BLACK_BOXES := --empty-blackboxes -v flow/dp16kd_bb.v
TX_BUILD := $(BUILD)/tx_link

# out-of-context clock targets in MHz, a third above each clock
TX_OOC_CLOCKS_tx_link ?= lane_clk:164 core_clk:123
TX_OOC_CLOCKS_up_tx ?= lane_clk:164 core_clk:123
TX_OOC_CLOCKS_frame_timing ?= lane_clk:164 core_clk:123 ref_clk:41
TX_OOC_CLOCKS_qam_map ?= clk:123
TX_OOC_SEED ?= 1

.PHONY: tx-lint tx-synth tx-ooc

# LINT
tx-lint:
	@mkdir -p $(TX_BUILD)/lint
	@for top in $(TX_TOPS); do \
	  echo "tx-lint: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(TX_SIM_MODELS) $(TX_RTL) || exit 1; \
	  iverilog -g2012 -o $(TX_BUILD)/lint/$$top.vvp -s $$top $(TX_SIM_MODELS) $(TX_RTL) || exit 1; \
	done

# SYNTHESIS
tx-synth:
	@mkdir -p $(TX_BUILD)/synth
	@for top in $(TX_TOPS); do \
	  echo "tx-synth: $$top"; \
	  yosys -q -l $(TX_BUILD)/synth/$$top.log \
	    -p "read_slang -D SYNTHESIS $(TX_BLACK_BOXES) $(TX_RTL); synth_ecp5 -nowidelut -top $$top; tee -q -o $(TX_BUILD)/synth/$$top.stat stat" \
	    || exit 1; \
	  grep -q "TRELLIS_FF" $(TX_BUILD)/synth/$$top.stat || { echo "tx-synth: no cells in $$top"; exit 1; }; \
	  ! grep -q "MULT18X18D" $(TX_BUILD)/synth/$$top.stat || { echo "tx-synth: $$top uses a multiplier"; exit 1; }; \
	done

# OUT-OF-CONTEXT PLACE AND ROUTE
# Each clock gets its own target through a pre-pack script, and nextpnr exits
# non-zero when one is missed. qam_map has no register-to-register path, so
# only its utilisation is reported.
tx-ooc: $(foreach top,$(TX_TOPS),tx-ooc-$(top))

tx-ooc-%:
	@mkdir -p $(TX_BUILD)/ooc/$*
	@rm -f $(TX_BUILD)/ooc/$*/clocks.py
	@for clock in $(TX_OOC_CLOCKS_$*); do \
	  echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})" >> $(TX_BUILD)/ooc/$*/clocks.py; \
	done
	yosys -q -l $(TX_BUILD)/ooc/$*/synth.log \
	  -p "read_slang -D SYNTHESIS $(TX_BLACK_BOXES) $(TX_RTL); script flow/copy_keep.ys; synth_ecp5 -nowidelut -top $* -json $(TX_BUILD)/ooc/$*/$*.json; tee -q -o $(TX_BUILD)/ooc/$*/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --seed $(TX_OOC_SEED) --pre-pack $(TX_BUILD)/ooc/$*/clocks.py \
	  --json $(TX_BUILD)/ooc/$*/$*.json --report $(TX_BUILD)/ooc/$*/report.json \
	  --placed-svg $(TX_BUILD)/ooc/$*/placed.svg -l $(TX_BUILD)/ooc/$*/pnr.log -q
	@grep -q "Program finished normally" $(TX_BUILD)/ooc/$*/pnr.log || { echo "tx-ooc: $* did not finish"; exit 1; }
	@[ "$*" = qam_map ] || grep -q "Max frequency for clock" $(TX_BUILD)/ooc/$*/pnr.log \
	  || { echo "tx-ooc: no timing report for $*"; exit 1; }
	@grep -E "Max frequency for clock|Total LUT4s|Total DFFs" $(TX_BUILD)/ooc/$*/pnr.log | tail -6

TEST_TARGETS += tx-lint tx-synth
FULL_TARGETS += tx-ooc
