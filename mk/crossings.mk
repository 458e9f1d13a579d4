# CLOCK CROSSINGS
CROSS_BUILD := $(BUILD)/crossings

.PHONY: crossings-selftest crossings-ooc crossings-card

crossings-selftest:
	tests/crossings/selftest.sh $(CROSS_BUILD)/selftest

# OUT-OF-CONTEXT UNITS
# Each unit is routed at the card's clock frequencies and its crossings checked.
# Ports of the unit are unclocked here, so only crossings inside it are seen.
CROSS_CLOCKS_tx_link := lane_clk:122.88 core_clk:92.16
CROSS_CLOCKS_host_port := sys_clk:125 eth_rx_clk:125
CROSS_RTL_tx_link := --empty-blackboxes -v flow/dp16kd_bb.v rtl/common/sync_bit.sv rtl/common/ebr_ram.sv \
	rtl/common/async_fifo.sv rtl/common/pulse_sync.sv \
	rtl/link/tx_crc4.sv rtl/fault/sys_clk_watch.sv rtl/link/tx_link.sv
CROSS_RTL_host_port := rtl/common/sync_bit.sv rtl/common/async_fifo.sv $(sort $(wildcard rtl/host/*.sv)) \
	rtl/regs/reg_counter.sv rtl/regs/regs_sys.sv rtl/fault/fault_monitor.sv

crossings-ooc: crossings-ooc-tx_link crossings-ooc-host_port

crossings-ooc-%:
	rm -rf $(CROSS_BUILD)/ooc/$*
	mkdir -p $(CROSS_BUILD)/ooc/$*
	for clock in $(CROSS_CLOCKS_$*); do echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})"; done \
		> $(CROSS_BUILD)/ooc/$*/clocks.py
	yosys -q -l $(CROSS_BUILD)/ooc/$*/synth.log -p "read_slang -D SYNTHESIS $(CROSS_RTL_$*); \
		synth_ecp5 -nowidelut -top $* -json $(CROSS_BUILD)/ooc/$*/$*.json"
	CROSSINGS_CLOCKS="$(CROSS_CLOCKS_$*)" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
		--placer static --seed 1 --pre-pack $(CROSS_BUILD)/ooc/$*/clocks.py --json $(CROSS_BUILD)/ooc/$*/$*.json \
		--report $(CROSS_BUILD)/ooc/$*/report.json -l $(CROSS_BUILD)/ooc/$*/pnr.log -q \
		--post-route flow/crossings.py
	tail -n 1 $(CROSS_BUILD)/ooc/$*/crossings.txt | grep -q ': PASS$$'

# WHOLE CARD, UNROUTED
# Recognition only, on the netlist of synth-pack: every endpoint must be recognised,
# and the bounds wait for a full-size run.
CROSS_CARD_JSON ?= $(BUILD)/top/ci/mimo_top.json

crossings-card:
	test -f $(CROSS_CARD_JSON)
	mkdir -p $(CROSS_BUILD)/card
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mimo.lpf --json $(CROSS_CARD_JSON) \
		-l $(CROSS_BUILD)/card/pack.log -q --run flow/crossings.py
	tail -n 1 $(CROSS_BUILD)/card/crossings.txt | grep -q ' 0 unrecognised, 0 over bound, 0 unparsed cells, 0 unknown clocks, 0 reset hazards: '

TEST_TARGETS += crossings-selftest
FULL_TARGETS += crossings-ooc
