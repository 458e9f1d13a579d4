# TOP-LEVEL TESTBENCH
TOP_TB_BUILD := $(BUILD)/top_tb
TOP_TB_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
TOP_TB_MODELS := tests/top/tb_link_pkg.sv tests/top/lane_source.sv tests/top/lane_monitor.sv \
	tests/top/radio_model.sv tests/top/l2_model.sv
TOP_TB_TOP_FILES := rtl/sim/ecp5_sim.sv rtl/sim/dp16kd_sim.sv $(shell cat rtl/files.f) $(TOP_TB_MODELS) \
	tests/top/ref_source.sv tests/top/rgmii_host.sv tests/top/tb_top.sv
TOP_TB_RX_FILES := rtl/sim/ecp5_sim.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
	rtl/common/pulse_sync.sv rtl/top/reset_sync.sv rtl/top/gear_sync.sv rtl/top/lvds_rx_lane.sv \
	rtl/link/lane_rx.sv rtl/link/lane_train.sv rtl/link/lane_front.sv rtl/link/rx_link.sv $(TOP_TB_MODELS) tests/top/tb_rx_link.sv
TOP_TB_SUMMARY = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1 | grep -q ' 0 failed$$'

# The CI benches run frames of four full-length slots, so that a run sees several frames.
TOP_TB_FRAME := +define+TB_SLOTS=4
TOP_TB_SHORT_ARGS := +slots=12 +crc_slot=10 +qr_clk_reset_slot=6 +late_slot=5 +relock_slot=7
TOP_TB_REF_ARGS := +slots=14 +crc_slot=10 +qr_clk_reset_slot=-1 +late_slot=-1 +ref_stop_slot=7
TOP_TB_OSC_ARGS := +slots=20 +crc_slot=2 +qr_clk_reset_slot=-1 +late_slot=-1 +osc_stop_slot=7
# Schedule P U D D with every window's lead drawn from 22 to 32 us. The unclaimed-window runs
# reset lane_clk in downlink TX slot 6 and ref_clk in slot 14, so that the windows of slots 10
# and 18 follow windows that no release claimed. The mid-frame run stops the reference 135 us
# into air slot 1 for 60 us, then leaves out the trigger of slot 12 and sends the next one late.
TOP_TB_UNCLAIMED_ARGS := +slots=20 +crc_slot=30 +qr_clk_reset_slot=-1 +late_slot=-1 +seed=22 +window_leads=1 \
	+lane_unclaimed_slot=6 +ref_unclaimed_slot=14
TOP_TB_REF_MID_ARGS := +slots=20 +crc_slot=30 +qr_clk_reset_slot=-1 +late_slot=-1 +seed=23 +window_leads=1 \
	+ref_gap_slot=1 +ref_gap_offset_us=135 +trigger_miss_slot=12

.PHONY: top-tb-models top-tb-rx-link top-tb-links top-tb-host top-tb-check top-tb top-tb-ref top-tb-full \
	top-tb-unclaimed top-tb-ref-mid top-tb-faults top-tb-faults-top top-tb-switch top-tb-switch-faults top-tb-faults-counters top-tb-osc

# MODELS IN LOOPBACK
top-tb-models:
	mkdir -p $(TOP_TB_BUILD)/models
	$(PYTHON) tests/top/scenario.py tests/cases/top/loopback.cfg $(TOP_TB_BUILD)/models/scenario
	verilator $(TOP_TB_VFLAGS) --top-module tb_models --Mdir $(TOP_TB_BUILD)/models/obj \
		$(TOP_TB_MODELS) tests/top/tb_models.sv -o tb_models > $(TOP_TB_BUILD)/models/build.log 2>&1
	cd $(TOP_TB_BUILD)/models && ./obj/tb_models +scenario=scenario +out=. | tee sim.log
	$(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/models/sim.log)

# RX LINK AND ANTENNA ALIGNMENT WITH TWO BIT PERIODS OF SKEW
top-tb-rx-link:
	mkdir -p $(TOP_TB_BUILD)/rx_link
	$(PYTHON) tests/top/scenario.py tests/cases/top/rx_link.cfg $(TOP_TB_BUILD)/rx_link/scenario
	verilator $(TOP_TB_VFLAGS) --top-module tb_rx_link --Mdir $(TOP_TB_BUILD)/rx_link/obj \
		$(TOP_TB_RX_FILES) -o tb_rx_link > $(TOP_TB_BUILD)/rx_link/build.log 2>&1
	cd $(TOP_TB_BUILD)/rx_link && ./obj/tb_rx_link +scenario=scenario +out=. | tee sim.log
	$(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/rx_link/sim.log)

# CLOCKS, FRAME TIMING AND THE FOUR LINKS WITH STAND-IN CORE STREAMS
TOP_TB_LINK_FILES := rtl/sim/ecp5_sim.sv rtl/sim/dp16kd_sim.sv rtl/common/sync_bit.sv rtl/common/ebr_ram.sv \
	rtl/common/async_fifo.sv \
	rtl/common/pulse_sync.sv rtl/top/reset_sync.sv rtl/top/gear_sync.sv rtl/top/clocks.sv \
	rtl/top/lvds_rx_lane.sv rtl/top/lvds_tx_lane.sv rtl/top/lvds_tx_clock.sv $(wildcard rtl/link/*.sv) rtl/fault/sys_clk_watch.sv \
	$(wildcard rtl/timing/*.sv) $(TOP_TB_MODELS) tests/top/ref_source.sv tests/top/tb_links.sv

top-tb-links:
	mkdir -p $(TOP_TB_BUILD)/links
	$(PYTHON) tests/top/scenario.py tests/cases/top/links.cfg $(TOP_TB_BUILD)/links/scenario
	verilator $(TOP_TB_VFLAGS) --top-module tb_links --Mdir $(TOP_TB_BUILD)/links/obj \
		$(TOP_TB_LINK_FILES) -o tb_links > $(TOP_TB_BUILD)/links/build.log 2>&1
	cd $(TOP_TB_BUILD)/links && ./obj/tb_links +scenario=scenario +out=. | grep -v 'lane_source' | tee sim.log
	$(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/links/sim.log)

# RGMII HOST DRIVER AGAINST THE HOST PORT
TOP_TB_HOST_FILES := rtl/sim/ecp5_sim.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
	rtl/common/pulse_sync.sv rtl/top/rgmii_io.sv $(wildcard rtl/host/*.sv) rtl/regs/regs_sys.sv \
	rtl/regs/reg_counter.sv $(wildcard rtl/fault/*.sv) tests/top/rgmii_host.sv tests/top/tb_host_driver.sv

top-tb-host:
	mkdir -p $(TOP_TB_BUILD)/host
	verilator $(TOP_TB_VFLAGS) --top-module tb_host_driver --Mdir $(TOP_TB_BUILD)/host/obj \
		$(TOP_TB_HOST_FILES) -o tb_host_driver > $(TOP_TB_BUILD)/host/build.log 2>&1
	$(TOP_TB_BUILD)/host/obj/tb_host_driver | tee $(TOP_TB_BUILD)/host/sim.log
	$(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/host/sim.log)

# CHECKER AGAINST MODEL-MADE RUNS
top-tb-check:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check.py

# WHOLE CARD, SHORT FRAMES
# The bench always reaches $$finish; the checker adds its own count and decides.
# Arguments: build folder, scenario in tests/cases/top, bench arguments.
define TOP_TB_RUN
	mkdir -p $(TOP_TB_BUILD)/$(1)/run
	rm -f $(TOP_TB_BUILD)/$(1)/run/*
	$(PYTHON) tests/top/scenario.py tests/cases/top/$(2).cfg $(TOP_TB_BUILD)/$(1)/scenario
	verilator $(TOP_TB_VFLAGS) $(TOP_TB_FRAME) --top-module tb_top --Mdir $(TOP_TB_BUILD)/$(1)/obj \
		$(TOP_TB_TOP_FILES) -o tb_top > $(TOP_TB_BUILD)/$(1)/build.log 2>&1 \
		|| { tail -20 $(TOP_TB_BUILD)/$(1)/build.log; echo "0 passed, 1 failed"; exit 1; }
	cd $(TOP_TB_BUILD)/$(1) && ./obj/tb_top +scenario=scenario +out=run $(3) \
		> run/sim.log 2>&1 || true
	grep -v 'lane_source' $(TOP_TB_BUILD)/$(1)/run/sim.log | tail -40
	$(PYTHON) tests/top/check.py tests/cases/top/$(2).cfg $(TOP_TB_BUILD)/$(1)/run \
		--log $(TOP_TB_BUILD)/$(1)/run/sim.log
endef

# Three frames of four slots with link errors, a late window, a qr_clk reset and an RF relock.
top-tb:
	$(call TOP_TB_RUN,short,frames,$(TOP_TB_SHORT_ARGS))

# WHOLE CARD, LOSS AND RETURN OF THE REFERENCE
top-tb-ref:
	$(call TOP_TB_RUN,ref,ref,$(TOP_TB_REF_ARGS))

# WHOLE CARD, TIMING RESETS BEFORE A DOWNLINK SLOT
top-tb-unclaimed:
	$(call TOP_TB_RUN,unclaimed,recover,$(TOP_TB_UNCLAIMED_ARGS))

# WHOLE CARD, REFERENCE BACK IN MID-FRAME AND A LATE TRIGGER
top-tb-ref-mid:
	$(call TOP_TB_RUN,ref_mid,recover,$(TOP_TB_REF_MID_ARGS))

# WHOLE CARD, OSC_CLK STOPPED AT THREE PHASES
top-tb-osc:
	$(call TOP_TB_RUN,osc,osc,$(TOP_TB_OSC_ARGS))

# WHOLE CARD, LONG RUN WITH EVERY DOMAIN RESET
top-tb-full:
	mkdir -p $(TOP_TB_BUILD)/full/run
	rm -f $(TOP_TB_BUILD)/full/run/*
	$(PYTHON) tests/top/scenario.py tests/cases/top/full.cfg $(TOP_TB_BUILD)/full/scenario
	verilator $(TOP_TB_VFLAGS) --top-module tb_top --Mdir $(TOP_TB_BUILD)/full/obj \
		$(TOP_TB_TOP_FILES) -o tb_top > $(TOP_TB_BUILD)/full/build.log 2>&1 \
		|| { tail -20 $(TOP_TB_BUILD)/full/build.log; echo "0 passed, 1 failed"; exit 1; }
	cd $(TOP_TB_BUILD)/full && ./obj/tb_top +scenario=scenario +out=run +slots=20 \
		+crc_slot=6 +late_slot=9 +qr_clk_reset_slot=7 +eth_rx_clk_reset_slot=3 \
		+core_clk_reset_slot=11 +lane_clk_reset_slot=14 +rx_sclk_reset_slot=16 \
		+dn_sclk_reset_slot=17 +ref_clk_reset_slot=19 +radio_stop_slot=12 > run/sim.log 2>&1 || true
	grep -v 'lane_source' $(TOP_TB_BUILD)/full/run/sim.log | tail -60
	$(PYTHON) tests/top/check.py tests/cases/top/full.cfg $(TOP_TB_BUILD)/full/run \
		--log $(TOP_TB_BUILD)/full/run/sim.log

# WHOLE CARD, RELOCK AT A READER'S SLOT SWITCH
# The two positions of the store's sweep where a relock refuses the first request after the
# switch, one for each reader, each run on its own from one build.
TOP_TB_SWITCH_ARGS := +slots=12 +crc_slot=10 +qr_clk_reset_slot=-1 +late_slot=-1
TOP_TB_SWITCH_RUNS := pre:7:16 det:6:4

top-tb-switch:
	mkdir -p $(TOP_TB_BUILD)/switch
	$(PYTHON) tests/top/scenario.py tests/cases/top/frames.cfg $(TOP_TB_BUILD)/switch/scenario
	verilator $(TOP_TB_VFLAGS) $(TOP_TB_FRAME) --top-module tb_top --Mdir $(TOP_TB_BUILD)/switch/obj \
		$(TOP_TB_TOP_FILES) -o tb_top > $(TOP_TB_BUILD)/switch/build.log 2>&1 \
		|| { tail -20 $(TOP_TB_BUILD)/switch/build.log; echo "0 passed, 1 failed"; exit 1; }
	for run in $(TOP_TB_SWITCH_RUNS); do \
	  IFS=: read reader slot offset <<< "$$run"; dir=$(TOP_TB_BUILD)/switch/$$reader; \
	  mkdir -p $$dir/run && rm -f $$dir/run/*; \
	  ( cd $$dir && ../obj/tb_top +scenario=../scenario +out=run $(TOP_TB_SWITCH_ARGS) +switch_reader=$$reader \
	      +switch_slot=$$slot +switch_offset=$$offset > run/sim.log 2>&1; \
	    $(PYTHON) $(CURDIR)/tests/top/check.py $(CURDIR)/tests/cases/top/frames.cfg run --log run/sim.log \
	      > run/check.log 2>&1 ) & \
	done; wait
	status=0; for run in $(TOP_TB_SWITCH_RUNS); do \
	  IFS=: read reader slot offset <<< "$$run"; dir=$(TOP_TB_BUILD)/switch/$$reader; \
	  grep -E '^(tb_top: relock|FAIL)' $$dir/run/sim.log; tail -n 3 $$dir/run/check.log; \
	  $(call TOP_TB_SUMMARY,$$dir/run/check.log) || status=1; \
	done; exit $$status

# The switch runs' own checks with a wrong distance and a one-cycle load limit must fail.
top-tb-switch-faults:
	mkdir -p $(TOP_TB_BUILD)/switch_fault/run && rm -f $(TOP_TB_BUILD)/switch_fault/run/*
	$(PYTHON) tests/top/scenario.py tests/cases/top/frames.cfg $(TOP_TB_BUILD)/switch_fault/scenario
	verilator $(TOP_TB_VFLAGS) $(TOP_TB_FRAME) +define+TB_FAULT_SWITCH --top-module tb_top \
		--Mdir $(TOP_TB_BUILD)/switch_fault/obj $(TOP_TB_TOP_FILES) -o tb_top \
		> $(TOP_TB_BUILD)/switch_fault/build.log 2>&1 || { tail -20 $(TOP_TB_BUILD)/switch_fault/build.log; exit 1; }
	cd $(TOP_TB_BUILD)/switch_fault && ./obj/tb_top +scenario=scenario +out=run +slots=8 +crc_slot=10 \
		+qr_clk_reset_slot=-1 +late_slot=-1 +switch_reader=det +switch_slot=6 +switch_offset=4 > run/sim.log 2>&1 || true
	status=0; for what in "cycles from it (wanted" "longest load"; do \
	  if grep -q "^FAIL relock at the det switch.*$$what" $(TOP_TB_BUILD)/switch_fault/run/sim.log; then \
	    echo "top-tb-switch-faults: '$$what' failed as it must"; \
	  else echo "top-tb-switch-faults: '$$what' did not fail"; status=1; fi; \
	done; exit $$status

# PLANTED FAULTS
# Each copy of a bench carries one fault by a define and must fail.
top-tb-faults:
	mkdir -p $(TOP_TB_BUILD)/faults
	$(PYTHON) tests/top/scenario.py tests/cases/top/loopback.cfg $(TOP_TB_BUILD)/faults/scenario
	$(PYTHON) tests/top/scenario.py tests/cases/top/rx_link.cfg $(TOP_TB_BUILD)/faults/scenario_rx
	status=0; for fault in LOOPBACK_SAMPLE LOOPBACK_CRC LOOPBACK_SPARE LOOPBACK_INDEX LOOPBACK_LATE; do \
	  verilator $(TOP_TB_VFLAGS) +define+TB_FAULT_$$fault --top-module tb_models \
	    --Mdir $(TOP_TB_BUILD)/faults/obj_$$fault $(TOP_TB_MODELS) tests/top/tb_models.sv -o tb \
	    > $(TOP_TB_BUILD)/faults/build_$$fault.log 2>&1 || status=1; \
	  (cd $(TOP_TB_BUILD)/faults && ./obj_$$fault/tb +scenario=scenario +out=. > $$fault.log 2>&1); \
	  if $(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/faults/$$fault.log); then \
	    echo "top-tb-faults: $$fault passed"; status=1; else echo "top-tb-faults: $$fault failed as it must"; fi; \
	done; \
	verilator $(TOP_TB_VFLAGS) +define+TB_FAULT_RX_OFFSET --top-module tb_rx_link \
	  --Mdir $(TOP_TB_BUILD)/faults/obj_rx $(TOP_TB_RX_FILES) -o tb > $(TOP_TB_BUILD)/faults/build_rx.log 2>&1 || status=1; \
	(cd $(TOP_TB_BUILD)/faults && ./obj_rx/tb +scenario=scenario_rx +out=. > RX_OFFSET.log 2>&1); \
	if grep -q 'samples differ from those sent' $(TOP_TB_BUILD)/faults/RX_OFFSET.log; then \
	  echo "top-tb-faults: RX_OFFSET failed as it must"; else echo "top-tb-faults: RX_OFFSET passed"; status=1; fi; \
	verilator $(TOP_TB_VFLAGS) +define+TB_FAULT_HOST_VALUE --top-module tb_host_driver \
	  --Mdir $(TOP_TB_BUILD)/faults/obj_host $(TOP_TB_HOST_FILES) -o tb > $(TOP_TB_BUILD)/faults/build_host.log 2>&1 || status=1; \
	$(TOP_TB_BUILD)/faults/obj_host/tb > $(TOP_TB_BUILD)/faults/HOST_VALUE.log 2>&1; \
	if $(call TOP_TB_SUMMARY,$(TOP_TB_BUILD)/faults/HOST_VALUE.log); then \
	  echo "top-tb-faults: HOST_VALUE passed"; status=1; else echo "top-tb-faults: HOST_VALUE failed as it must"; fi; \
	exit $$status

# The whole-card bench with a wrong weight bar, a radio L_tx one block off, a counter
# step expected at the switch and a wrong sigma^2 reset value; a relock that the radio does
# not report in EPOCH; and, for the loss of the reference, a one-microsecond mute limit, a
# 10 us realignment limit and the loss recorded 100 us early; for the osc_clk stops, a 0.3 us
# payload limit. Each named check must fail.
TOP_TB_FAULT_RUNS := TOP:frames:short RELOCK:frames:short REF:ref:ref OSC:osc:osc

top-tb-faults-top:
	mkdir -p $(TOP_TB_BUILD)/faults_top
	for run in $(TOP_TB_FAULT_RUNS); do \
	  IFS=: read fault cfg args <<< "$$run"; dir=$(TOP_TB_BUILD)/faults_top/$$fault; \
	  mkdir -p $$dir/run && rm -f $$dir/run/*; \
	  $(PYTHON) tests/top/scenario.py tests/cases/top/$$cfg.cfg $$dir/scenario || exit 1; \
	  verilator $(TOP_TB_VFLAGS) $(TOP_TB_FRAME) +define+TB_FAULT_$$fault --top-module tb_top --Mdir $$dir/obj \
	    $(TOP_TB_TOP_FILES) -o tb_top > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	done
	for run in $(TOP_TB_FAULT_RUNS); do \
	  IFS=: read fault cfg args <<< "$$run"; dir=$(TOP_TB_BUILD)/faults_top/$$fault; \
	  case $$args in short) plus="$(TOP_TB_SHORT_ARGS)" ;; osc) plus="$(TOP_TB_OSC_ARGS)" ;; *) plus="$(TOP_TB_REF_ARGS)" ;; esac; \
	  ( cd $$dir && ./obj/tb_top +scenario=scenario +out=run $$plus > run/sim.log 2>&1; \
	    $(PYTHON) $(CURDIR)/tests/top/check.py $(CURDIR)/tests/cases/top/$$cfg.cfg run --log run/sim.log \
	      > run/check.log 2>&1 ) & \
	done; wait
	status=0; while IFS='|' read fault what; do \
	  if cat $(TOP_TB_BUILD)/faults_top/$$fault/run/sim.log $(TOP_TB_BUILD)/faults_top/$$fault/run/check.log \
	    | grep -q "^FAIL.*$$what"; then \
	    echo "top-tb-faults-top: $$fault '$$what' failed as it must"; \
	  else echo "top-tb-faults-top: $$fault '$$what' did not fail"; status=1; fi; \
	done < tests/top/planted.txt; exit $$status

# Counters wired to the wrong event in a copy of the RTL. The top-tb scenario run on each
# copy must fail the counter check named in tests/top/counter_faults.txt.
top-tb-faults-counters:
	mkdir -p $(TOP_TB_BUILD)/faults_counters
	PYTHON=$(PYTHON) tests/top/run_counter_faults.sh tests/top/counter_faults.txt $(TOP_TB_BUILD)/faults_counters \
		tests/cases/top/frames.cfg "$(TOP_TB_VFLAGS) $(TOP_TB_FRAME)" "$(TOP_TB_SHORT_ARGS)" $(TOP_TB_TOP_FILES)

TEST_TARGETS += top-tb-models top-tb-rx-link top-tb-links top-tb-host top-tb-check top-tb top-tb-ref top-tb-switch top-tb-osc \
	top-tb-unclaimed top-tb-ref-mid
FULL_TARGETS += top-tb-full top-tb-switch-faults top-tb-faults-counters
